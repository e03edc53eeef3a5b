Runs
====

Each row is one implementation run of ``yawl_dlog`` at full size. Timing is at
the SS corner in mode ``func`` with 5% OCV and 30 ps uncertainty; hold is at FF.
A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cell area (um2)
     - record
   * - trial-place-ch20
     - not committed
     - trial global route
     - +1.9
     - 0
     - not repaired
     - 469
     - \-
     - \-
     - trial-place.rst
   * - trial-place
     - 0f021cb
     - detailed placement, trial global route
     - +15.7
     - 0
     - -7.4 (not repaired)
     - 0
     - \-
     - 7,416
     - trial-place.rst
   * - first-pass
     - b32e7b0
     - detailed route stopped at pass 10
     - +1.4
     - 0
     - +11.1
     - 0
     - 271 router markers
     - 8,986
     - first-pass.rst
   * - first-pass (second route)
     - after b32e7b0, thinned macro stacks
     - GDS
     - -45.1
     - -1151.8
     - -0.5
     - 0
     - 0 router markers
     - 8,974
     - first-pass.rst
   * - first-pass, whole sign-off
     - 3d45e41
     - sign-off on the GDS
     - -45.1
     - -1158
     - -0.5
     - 0
     - 94 in two classes beyond a stock block's (M7.W.2, M8.L.1)
     - 8,834
     - first-pass-signoff.rst
   * - second-pass
     - f20574b to fbf55eb, RTL 1a2ee57
     - whole sign-off on the GDS
     - -18.1
     - -18.1
     - +0.5
     - 0
     - 282 in one class beyond a stock block's (M5.W.3); router 0 markers
     - 9,270
     - second-pass.rst
   * - third-pass trial
     - RTL 855dce0, flow not committed
     - global route failed (GRT-0116)
     - \-
     - \-
     - \-
     - 143
     - \-
     - \-
     - third-pass-trial.rst
   * - third-pass
     - aa549f3, RTL 855dce0, ``make signoff`` from a clean checkout
     - whole sign-off on the GDS
     - -6.8
     - -19.9
     - -10.2 at SS, -7.4 at FF
     - 0
     - none beyond a stock block's; router 0 markers
     - 9,109
     - third-pass.rst
   * - route-eco-trial
     - 78b4fcc to 8aea21c on run third-pass's database
     - post-route stage and ECO stages, routing stopped
     - +3.3 (flow's view)
     - 0
     - +5.3 at SS, +5.0 at FF (flow's view)
     - \-
     - 2,392 router markers, stopped
     - \-
     - route-eco-trial.rst
   * - fourth-pass
     - 78b4fcc, then e0f91ac and 8aea21c pulled in; ``make signoff`` from a clean checkout; RTL 855dce0
     - whole sign-off on the GDS; ECO in its route stage
     - -6.8
     - -41.4
     - +7.3 at SS, +4.9 at FF
     - 0
     - none beyond a stock block's; router 0 markers
     - 9,351
     - fourth-pass.rst
   * - clock-trim-trial
     - 2867794 on run fourth-pass's databases
     - post-route stage up to its clock trim, no database written
     - +2.1 (flow's view)
     - 0
     - -23.4 at SS, -45.7 at FF (flow's view, before hold repair)
     - \-
     - \-
     - \-
     - clock-trim-trial.rst
   * - fifth-pass
     - 05fcd34, ``make signoff`` from a clean checkout (6fe759c pulled in for the ECO); RTL 855dce0
     - whole sign-off on the GDS, SIGNOFF PASS; ECO in its route stage
     - +14.5
     - 0
     - +9.0 at SS, +1.0 at FF
     - 0
     - none beyond a stock block's; router 0 markers
     - 9,360
     - fifth-pass.rst
   * - sixth-pass
     - 8450ac0, ``make signoff`` from a clean checkout on an empty build folder (ECO commits 4eb3631 to 32463f2 pulled in); RTL 855dce0
     - frozen: whole sign-off, SIGNOFF PASS and ``--release`` PASS; ECO: routed twice, sign-off FAIL
     - +14.5 (ECO +2.9)
     - 0 (ECO 0)
     - +1.0 at FF (ECO +2.8 at FF, +0.2 at SS)
     - 0
     - frozen none; ECO 1 routing marker against VSS, 2 slew pins
     - 9,360 (ECO 9,539)
     - sixth-pass.rst, eco.rst
   * - seventh-pass
     - 0fef398, ``make signoff`` from a clean checkout on an empty build folder (ECO commits bddb053 and 4cceb2d pulled in); RTL 855dce0
     - frozen: whole sign-off, SIGNOFF PASS and ``--release`` PASS; ECO: SIGNOFF PASS with ``--record`` and ``--release`` PASS
     - +14.5 (ECO +2.9)
     - 0 (ECO 0)
     - +1.0 at FF (ECO +2.8 at FF, +0.2 at SS)
     - 0
     - none beyond a stock block's; ECO 0 routing markers after its wire edit
     - 9,360 (ECO 9,539)
     - eco.rst
   * - scan-restitch-trial
     - a669835 on a tree stage of 78871d7's flow
     - global route, release 1.0's tree with the chains stitched again
     - -75.0 (flow's view)
     - -1,398
     - -6.6 at FF (flow's view)
     - 0
     - \-
     - \-
     - scan-restitch-trial.rst
   * - clock-tree-trial
     - 301554b's flow on a placement of 78871d7's
     - final stage with the new tree and chains, no sign-off
     - -16.4 (flow's final report; +0.7 at global route)
     - -53.8
     - -19.5 at FF (flow's final report; +8.7 at global route)
     - 0
     - router 0 markers
     - \-
     - clock-tree-trial.rst
   * - eighth-pass
     - c41c901, with commits up to 665defe pulled in
     - whole sign-off on the GDS; ECO unfinished
     - -14.8
     - -14.8
     - -0.2 at SS, +1.0 at FF
     - 0
     - none beyond a stock block's; router 0 markers
     - 8,431
     - eighth-pass.rst
   * - ninth-pass
     - d447436 to the detailed route, then 28c2869 on the same build
     - whole sign-off on the GDS; ECO and its sign-off
     - +13.7
     - 0
     - +3.5 at FF (+7.5 at SS)
     - 0
     - none beyond a stock block's; router 1 marker after detailed route, 0 after the post-route stage
     - 8,467
     - ninth-pass.rst
   * - tenth-pass
     - 57dc5c4 to the clock tree, then d24899b from global route on the same build; ECO at 5bfa7b7 and 74cbae5
     - whole sign-off on the GDS; ECO and its sign-off
     - +13.3
     - 0
     - +5.2 at FF (+8.6 at SS)
     - 0
     - none beyond a stock block's; router 0 markers
     - 8,460
     - tenth-pass.rst
   * - eleventh-pass
     - 0c49854; ECO at 2d99e98, abef735 and 4bb8940
     - whole sign-off on the GDS; ECO and its sign-off
     - +12.3
     - 0
     - +5.2 at FF (+7.9 at SS)
     - 0
     - none beyond a stock block's; router 0 markers
     - 8,461
     - eleventh-pass.rst
   * - twelfth-pass
     - 9ad22c2 to the post-route stage, then 24a80e1 on the same build; ECO at 24a80e1, from its second route at d33d78d with 14 threads
     - whole sign-off on the GDS; ECO to its third route, not finished
     - +12.3
     - 0
     - +5.2 at FF (+7.9 at SS)
     - 0
     - none beyond a stock block's; router 0 markers
     - 8,461
     - twelfth-pass.rst
