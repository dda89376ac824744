run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r01-early-grid,2026-12-22,uncommitted,floorplan,-,-,-,-,-,-
r02-channel-blockages,2026-12-22,uncommitted,place,-,-,-,0.0996,-,13415
r03-place-290x145,2026-12-22,uncommitted,place,-63.6,-4949.2,19.8,0.0998,-,26663
r04-place-326x164,2026-12-22,uncommitted,place,-1.7,-1.7,24.5,0.0991,-,26508
r05-equiv-moving-rtl,2026-12-22,uncommitted,place,-,-,-,-,-,-
r06-num-ns-sweep,2026-12-22,uncommitted,synth,-,-,-,-,-,23670
r07-place-committed-sdc,2026-12-22,uncommitted,place,11.5,0.0,20.2,0.0984,-,26466
r08-place-320x162,2026-12-22,uncommitted,place,-29.7,-29.7,23.6,0.0983,-,25591
r09-cts-scenes-and-lane-trees,2026-12-22,8bb9c54,cts,-11.6,-988.9,-17.0,-,-,26830
r10-first-route-and-signoff,2026-12-22,8bb9c54,signoff,-130.1,-485.3,-17.0,358,0,27206
r11-eco-and-core-pin-net,2026-12-22,86e0ab2,final,-9.2,-699.4,-18.7,382,0,-
r12-macro-clock-buffers-and-aim,2026-12-22,86e0ab2,final,4.5,0.0,-12.7,-,0,-
r13-whole-signoff,2026-12-22,9935e5e,signoff,18.7,0.0,-4.2,-,0,27065
r14-grid-and-one-corner-timing,2026-12-22,766ac55,ir,-,-,-,-,-,-
r15-rebuild-grid-tree-routing,2026-12-22,2dd382d,signoff,-7.5,-760.1,6.1,30,-,-
r16-protocol-models,2026-12-22,5327e26,model,-,-,-,-,-,-
r17-lane-aim,2026-12-22,dd7b5af,signoff,2.5,0.0,6.1,30,-,27630
r18-release-signoff,2026-12-23,d5fdebd,signoff,2.5,0.0,6.1,30,0,27413
r20-sram-clock-balance,2026-12-23,a9ff2b9,signoff,3.1,0.0,4.0,20,-,27555
r21-release-signoff,2026-12-23,c496c82,signoff,3.1,0.0,4.0,20,0,27555
r22-release-signoff,2026-12-23,5bd2ffd,signoff,3.1,0.0,4.0,20,0,27555
r23-release-signoff,2026-12-23,62f66ba,signoff,3.1,0.0,4.0,20,0,27555
r24-release-signoff,2026-12-23,d148cbb,signoff,3.1,0.0,4.0,20,0,27555
r25-bench-cases-release-rtl,2026-12-23,62d18f7,bench,-,-,-,-,-,-
r26-functional-eco,2026-12-23,74da703,signoff,3.1,0.0,4.0,-,0,-
r27-refill-behind-pick,2026-12-23,a8bd7b2,bench,-,-,-,-,-,-
r28-refill-eco,2026-12-23,c8e8023,eco,3.1,0.0,4.0,-,0,-
r29-release-signoff,2026-12-24,1f2a833,signoff,3.1,0.0,4.0,-,0,27566
r30-release-1.4-worktree,2026-12-24,1f2a833,signoff,3.1,0.0,4.0,-,0,27566
r31-release-1.4-breakdown,2026-12-24,40417f0,breakdown,3.1,0.0,4.0,20,0,27566
r32-release-2.0-trials,2026-12-24,d04dc18,grt,-5.0,-502,-6.6,2,-,-
r33-release-2.0-first-run,2026-12-24,901c850,signoff,-54.4,-117.7,-42.5,17,-,-
r34-release-2.0-candidate,2026-12-24,1187e21,signoff,5.1,0.0,8.4,4,0,26651
r35-release-2.0-power-and-shift,2026-12-24,4524352,signoff-partial,5.4,0.0,8.9,8,-,26613
r36-release-2.0-tap-delay,2026-12-24,uncommitted,signoff-partial,-0.9,-3.1,4.9,-,-,-
r37-release-2.0-transmit-root,2026-12-24,uncommitted,signoff-partial,7.0,0.0,9.0,4,-,26696
r38-release-2.0-held-trees-and-trunk-slew,2026-12-24,uncommitted,signoff,3.6,0.0,8.8,1,0,26705
r39-release-2.0-transmit-duty,2026-12-24,e35d2b3,signoff-partial,8.0,0.0,9.6,3,-,26697
r40-release-2.0-release-run,2026-12-24,82994f3,signoff,8.0,0.0,9.6,3,0,26697
r41-release-2.1-rtl-repairs,2026-12-25,ff3b80c,final,-8.8,-,-8.6,4,-,26835
r42-release-2.1-transmit-stage-loads,2026-12-25,544a670,final,1.7,-,-0.7,4,-,-
r43-release-2.1-transmit-stage-loads,2026-12-25,544a670,signoff-partial,9.5,0.0,0.1,4,-,-
r44-release-2.1-release-run,2026-12-25,cf7e3ed,signoff-partial,11.4,0.0,7.6,4,-,-
r45-release-2.1-release-run,2026-12-25,8ac48be,signoff,10.0,0.0,6.0,1,0,-
r46-release-2.2-drr-shares-and-debt,2026-12-25,8aab788,signoff-partial,10.1,0.0,3.7,3,-,-
r47-release-2.2-release-run,2026-12-25,8aab788,signoff,10.1,0.0,3.7,3,0,15010.3
r48-release-2.3-borrowed-picks,2026-12-25,da4a4b6,signoff-partial,6.6,0.0,7.4,822,-,-
r49-release-2.3-main-build,2026-12-25,d45d8db,signoff-partial,21.5,0.0,10.7,7,0,-
r50-release-2.3-release-run,2026-12-25,c0f76e6,signoff,21.5,0.0,10.7,7,0,15154.3
