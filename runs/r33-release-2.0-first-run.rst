r33: the first whole release 2.0 run
====================================

Build r20 ran every stage of release 2.0 from the folded RTL to GDS on the
main checkout (commits d04dc18 to 901c850: chains after the tree, scripted
core tree, no hold margin before the one-corner ECO sessions, M6 straps of
0.16 um), first with no global-routing reserve on M6 and then, after the
detailed router failed, with the 10% of release 1.4. The sign-off command
then ran on the second layout (``signoff run signoff/nqs.toml -D build=r20``,
8 jobs), with the lane report and the clock check beside it.

Detailed routing without the M6 reserve
---------------------------------------

With M6's reserve at 0, global routing ended with 2 tracks of overflow after
repair, but detailed routing stopped after 7 rounds with 997 violations,
nearly all on M6 and its vias over u_bank0::

    Violations left: 338 Lef58EolKeepOut on M6, 251 Short on M6, 134 Lef58SpacingEndOfLine on M6,
      73 Cut Spacing on V6, 71 Metal Spacing on M6, 58 DeadEnd, 34 Cut Spacing on V5, 9 Min Area on M2.

The ECO stage's extraction then refused the layout (328 nets touching
another net's metal). The reserve is what the detailed router needs for its
end-of-line and via rules on a full layer, so it came back: with 10%, and
equally with 5%, which rounds to the same capacity per gcell, global routing
ended with 18 tracks of overflow before repair and 17 after it, and detailed
routing with no violation.

Sign-off and the own checks
---------------------------

::

    FAIL  parasitics   0 of 3 items passed, 716 s
            fail SS: 453 of 79598 loaded nets have no or partial parasitics (unrouted or open?): core_leaf_0, core_leaf_1, ...
    FAIL  slack        40 of 48 items passed, 721 s
            fail output_hold/func/SS: -0.00897 ns (at least 0), u_tx0/rise_q[32]$_DFF_P_/QN to tx0_data[32]; 106 of 401 endpoints miss

The 453 nets are the trunk and leaf nets of the scripted core tree. Each bore
the name of the buffer that drives it, and the SPEF's name map then held
that name twice, so the reader took those nets for the instances and found
them without parasitics. Every slack that passes through them is therefore
wrong, and the other slack failures (hold inside u_tx0 and u_tx1 at SS, TT
and FF) are read on those clock nets without wires. The nets now end in
``_net``.

The transmit pins miss hold by their own cause, which the lane report shows
on extracted wires at SS:

::

    tx0   rise  ... SDC setup/hold  27.9/  -3.6  MISS
    tx0   fall  ...                 22.0/  -9.8  MISS
    tx1   rise  ...                 26.5/   3.5  ok
    tx1   fall  ...                 21.3/  -3.1  MISS

The sums of the two sides are 24.3 and 12.2 ps on tx0's edges and 30.0 and
18.2 ps on tx1's (release 1.4: 11.6 and 22.3, 16.1 and 44.6), so each lane's
worse edge keeps more than release 1.4's, but the forwarded edge lands too
late: the tree stage aimed at 42 ps after the
data registers and reached 50.5 and 52.9 ps with five delay cells, against
44.1 and 43.6 ps in release 1.4. With no hold cells left on the rise
registers' nets, the data of those pins is about 22 ps earlier, and the aim
stage can only add delay. The target goes back to the plan's 30 ps.

The receive captures keep 226.8 to 240.3 ps of setup and 136.0 to 140.7 ps of
hold at SS, with no hold cell on the receive inputs. The clock check on
extracted wires gives core_clk insertion of 185.2 to 217.7 ps and 32.5 ps of
skew at SS (release 1.4: 249.3 to 326.0 ps, 76.7 ps), and 113.7 to 134.1 ps
and 20.5 ps at FF. The bump list equals release 1.4's.
