r30: release 1.4 rebuilt and signed off from its commit in a worktree
=====================================================================

Once rtl/ holds both ECO patches, the release 1.4 chain (release 1.2 from
rtl/, then the two ECOs on its database) can no longer run on main. ``make
signoff-r14`` checks commit 1f2a833, the commit that run r29 built, out in a
git worktree under ``build/release-1.4``, runs ``make final eco-final
eco2-final`` there (``make r14-build``), compares the final DEF with run
r29's, and then runs that commit's own ``make signoff``. The worktree's make
runs without this make's variables.

The run started at 02:58 on the main checkout's build folder, with the
worktree empty, and exited 0 after 79 min 18 s: 14 minutes of build, the
sign-off command, and the own checks.

::

    r14-build: PASS, release 1.4 final DEF a7edc9aabe89457d7c879d498c11a4eca0e9ed231a6c6215f62e6ae786e47011
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS nqs-eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    lane timing at SS: PASS
    lane timing at FF: PASS
    clock check at SS: PASS
    clock check at FF: PASS
    design_stats: PASS (0 misses)
    scan_shift: PASS (simulator exit 0, log build/checks/scan_shift/simulation.log)
    reset_xcheck: PASS
    credit-loop: PASS

The final DEF has run r29's checksum, and the lane report, the clock check
(core_clk 76.7 ps of skew at SS, 63.8 ps at FF), the design statistics
(15,877 um2 of standard cells with taps) and every sign-off figure that the
log shows equal run r29's. lock is not applicable for the same reason as in
run r29: nothing beside the worktree holds a copy of the locked limits.

Not run: the hand-off of release 1.4 in the worktree (its views and the
integrator's check are those of run r28, from the same DEF).
