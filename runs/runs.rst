Runs
====

Each row is one run of the flow on the full-size ``sge``. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, the locked uncertainty and ideal
clocks until the clock tree is built. Hold is not judged before the tree.
Area is the standard-cell area without taps and fill, with the SRAMs'
area given once below the table. A dash means that the run did not measure
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-e2
     - 07b96ec
     - synthesis, ``ENGINES`` = 2
     - 
     - 
     - 
     - 
     - 
     - 29,882
     - 3,914
     - synthesis_engines.rst
   * - place-e2
     - 914a5e0
     - detailed placement, ``ENGINES`` = 2
     - +31.6
     - 0
     - 
     - 0 (trial global route)
     - 0 (router checker, no signal routing)
     - 29,894
     - 4,184 at synthesis
     - placement.rst
   * - synth-e3
     - 28a064b
     - synthesis, ``ENGINES`` = 3
     - 
     - 
     - 
     - 
     - 
     - 35,196
     - 4,857
     - synthesis_engines.rst
   * - place-e3
     - 28a064b
     - detailed placement, ``ENGINES`` = 3
     - +19.9
     - 0
     - 
     - 
     - 
     - 35,639
     - 5,544
     - placement.rst
   * - cts-e3
     - not committed at run time
     - clock trees, setup and hold repair at SS and FF
     - -216.3
     - -218.4
     - +3.6 at FF, +13.8 at SS
     - 
     - 
     - 43,213
     - 6,483
     - clock_tree.rst
   * - groute-e3
     - 960db35
     - global route, stopped with overflow
     - 
     - 
     - 
     - 108 (M6 87)
     - 
     - 43,213
     - 6,483
     - clock_tree.rst
   * - groute-f1
     - 90600ea
     - global route with 0.25 kept free on every layer, stopped after 32 congestion iterations
     - +1.0 after the tree
     - 
     - +5.4 at FF after the tree
     - 155 after three iterations (trial)
     - 
     - 43,084 after the tree
     - 
     - routing.rst
   * - groute-f2
     - 2cf17bd
     - global route, 0.05 kept free on M6 and M7
     - -15.2
     - -22.6
     - -34.0 at FF, +12.1 at SS
     - 0
     - 
     - 44,235
     - 6,589
     - routing.rst
   * - groute-f4
     - not committed at run time
     - global route, 18 clock leaves split
     - -19.4
     - -48.9
     - -37.6 at FF, -8.4 at SS
     - 0
     - 
     - 43,618
     - 6,512
     - routing.rst
   * - route-f5
     - 790752f
     - detailed route, fill, GDS and the first whole sign-off run
     - -56.4 (+0.3 at global route)
     - -415.7
     - -26.4 at FF, -5.9 at SS
     - 0
     - 0 router violations; 281 deck markers in the grid's stacked vias
     - 43,610
     - 6,513
     - routing.rst, signoff_route_f5.rst
   * - groute-f6
     - not committed at run time
     - global route, 49 clock leaves split with 115 buffers
     - -18.3
     - -307.0
     - -27.5 at FF, +3.5 at SS
     - 0
     - 
     - 43,650
     - 6,516
     - routing.rst
   * - cts-c1a
     - not committed at run time
     - clock trees with 657 gate copies, gated branches moved up without limit; stopped in repair
     - -397 before repair
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - groute-c1
     - 7f7cb93
     - global route, grid with M7 straps, gate copies, chains by clock leaf
     - -1.0
     - -2.7
     - +10.0 at FF, +2.8 at SS
     - 0
     - 
     - 40,718
     - 6,225
     - closure.rst
   * - cts-c2
     - not committed at run time
     - clock trees as c1, the nets below small gates skipped by the tree builder
     - -42.4
     - -4,031.9
     - +9.7 at FF, +10.8 at SS
     - 
     - 
     - 
     - 
     - closure.rst
   * - cts-c3
     - 9a1d866
     - clock trees as c1, every clock gate given ICGx5
     - +0.3
     - 0
     - +3.5 at FF, +11.0 at SS
     - 
     - 
     - 40,702
     - 6,237
     - closure.rst
   * - groute-c3
     - 9a1d866
     - global route of cts-c3
     - -7.9
     - -13.3
     - +4.5 at FF, +11.2 at SS
     - 0
     - 
     - 41,140
     - 6,289
     - closure.rst
   * - route-c3
     - 9a1d866 to detailed routing, db4c1e3 for the final stage
     - detailed route, final stage from it (the timing ECO stopped), GDS and a whole sign-off run
     - -56.5 (-7.9 at global route)
     - -3,119
     - -33.2 at FF, -6.1 at SS
     - 0
     - 0 router violations, 0 deck markers judged
     - 41,140
     - 6,289
     - closure.rst, signoff_c3.rst
   * - cts-c4
     - 89ded06
     - clock gates clustered with the registers, capped nets above moved gates, every leaf balanced, scan enable repaired after the tree
     - -0.2
     - -0.4
     - +9.1 at FF, +16.5 at SS
     - 
     - 
     - 41,205
     - 6,283
     - closure.rst
   * - groute-c4
     - 89ded06
     - global route of cts-c4, M2 and M3 kept freer (0.55 and 0.45)
     - +0.9
     - 0
     - +3.0 at FF, +18.4 at SS
     - 0
     - 
     - 41,467
     - 6,313
     - closure.rst
   * - route-c4
     - 89ded06
     - detailed route of groute-c4; the database was lost with its machine before the timing ECO
     - -27.3
     - -209.4
     - -9.0 at FF, -3.9 at SS
     - 0
     - 0 router violations, 0 antenna
     - 41,467
     - 6,313
     - closure.rst
   * - cts-c5
     - d6a8da1
     - clock trees with every gate of more than 16 registers copied (trial j), from scratch
     - +0.2
     - 0
     - +9.5 at FF, +11.9 at SS
     - 
     - 
     - 41,002
     - 6,274
     - closure.rst
   * - groute-c5
     - e2788af
     - global route of cts-c5, repaired again with 30 ps setup, 20 ps hold and 15% slew margins
     - +11.7
     - 0
     - +11.1 at FF, +27.6 at SS
     - 0
     - 
     - 45,802
     - 6,766
     - closure.rst
   * - route-c5
     - e2788af to detailed routing, cc60408 for the timing ECO and final stage
     - detailed route, timing ECO, final stage, GDS and whole sign-off runs
     - +17.5 after the timing ECO (+1.1 at detailed route)
     - 0
     - +11.4 at FF, +31.1 at SS after the timing ECO
     - 0
     - 0 router violations, 0 antenna
     - 45,811
     - 6,767
     - closure.rst, signoff_c5.rst
   * - groute-c6
     - 30ec24e
     - global route of cts-c5 with the clock-pin slew repaired first (23 clock buffers resized) and the ports timed on the estimated parasitics
     - +22.1
     - 0
     - +8.9 at FF, +27.0 at SS
     - 0
     - 
     - 45,751
     - 6,762
     - closure.rst
   * - route-c6
     - 30ec24e
     - detailed route, timing ECO, final stage and one whole sign-off run, whose reports were lost with the machine that held the build; only the figures recorded in runs/signoff.csv survived
     - +11.4 at sign-off
     - 
     - +3.2 at sign-off
     - 0
     - not known
     - 
     - 6,762
     - closure.rst
   * - groute-c7
     - 928ec97
     - synthesis to global route from an empty build, with a hold margin of 10 ps
     - +29.7
     - 0
     - +9.9 at FF, +15.1 at SS
     - 0
     - 
     - 41,376
     - 6,316
     - closure.rst
   * - route-c7
     - 928ec97 to detailed routing, 0765bba for the timing ECO and final stage, babb07f for the IR-drop ECO
     - detailed route, timing ECO, final stage, GDS, IR-drop ECO, views and whole sign-off runs of ``sge`` and ``sge_eco`` (SIGNOFF PASS)
     - +10.5 at sign-off (-3.9 at detailed route)
     - 0
     - +2.2 at FF, +7.8 at TT, +12.9 at SS at sign-off
     - 0
     - 0 router violations, 0 antenna, sign-off DRC clean
     - 41,376
     - 6,316
     - closure.rst, signoff_c7.rst, ir_eco.rst
   * - whole-c7
     - 6e4f639
     - ``make signoff`` from a clean checkout with an empty build/, to its end (exit 0, 3 h 58 min), both levels SIGNOFF PASS
     - +10.5 at sign-off
     - 0
     - +2.2 at FF, +7.8 at TT, +12.9 at SS at sign-off
     - 0
     - 0 router violations, 0 antenna, sign-off DRC clean; final DEF equal to route-c7's
     - 41,376
     - 6,316
     - signoff_c7.rst
   * - probe-c7
     - 820e4d3
     - IR-drop ECO on route-c7's database with the limit lowered to 2.0% (``make eco-probe``); sign-off of its database
     - +10.5 at sign-off
     - 0
     - +2.5 at FF, +7.8 at TT at sign-off
     - 
     - 0 router violations, sign-off DRC clean; region DRC 1 new V1.S.4 marker
     - 41,376
     - 6,316
     - ir_eco.rst
   * - eco-t1
     - cc6e75f
     - IR-drop ECO on route-c7's database to the design target of 2.0% (one pass, 12 M7 and 9 M8 straps, 3 clock buffers moved), views, whole ``sge_eco`` sign-off run (SIGNOFF PASS), own checks
     - +10.5 at sign-off
     - 0
     - +2.1 at FF, +7.8 at TT, +12.9 at SS at sign-off
     - 
     - 0 router violations, sign-off DRC clean; region DRC 1 V1.S.4 marker added and repaired in one round
     - 41,376
     - 6,316
     - ir_eco.rst
   * - whole-1.1
     - 93282cb for the flow, 39a9bff for ``make signoff``
     - the flow from a clean checkout with an empty build/, then ``make signoff`` to its end (exit 0, 4 h 24 min in all), both levels SIGNOFF PASS, then ``--release`` of ``sge_eco``
     - +10.5 at sign-off
     - 0
     - +2.1 at FF, +7.8 at TT, +12.9 at SS at sign-off
     - 0
     - 0 router violations, 0 antenna, sign-off DRC clean; final and ECO DEFs equal to c7's and eco-t1's
     - 41,376
     - 6,316
     - signoff_c7.rst
   * - reset-r1
     - 3c7e6e7 less the sweep fix
     - functional ECO of release 1.2 on eco-t1's database, stopped by hand after the sweep had removed clock-tree delay cells and dummy loads
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - reset_eco.rst
   * - reset-r2
     - 3c7e6e7
     - functional ECO of release 1.2: 174 gates and 11 flops in, 9 flops and 145 cells out, 89 hold buffers, changed nets routed; stopped by hand in the third marker round
     - +10.5 before routing
     - 0
     - +10.0 at FF, +17.8 at SS before routing
     - 
     - 0 router violations after routing; the checker's markers went 138, 64, 120
     - 
     - 
     - reset_eco.rst
   * - reset-r4
     - working tree after 65ff6c0
     - functional ECO, first patch: changed nets routed in the router's incremental mode with no net held; stopped in the first iteration
     - +10.5 before routing
     - 0
     - +10.0 at FF before routing
     - 
     - 12,810 violations at 80% of the first iteration
     - 
     - 
     - reset_eco.rst
   * - reset-r5
     - working tree after 65ff6c0
     - functional ECO, second patch: nets held as special wires, nets within 2 um of violations routed again in the same session; stopped with DRT-0218
     - +10.5 before routing
     - 0
     - +10.0 at FF before routing
     - 
     - 2 router violations after the first pass
     - 
     - 
     - reset_eco.rst
   * - reset-r6
     - commit of this record
     - functional ECO, second patch: rounds in sessions of their own on the flagged nets and the ECO's nets within 1 um; not converging
     - +10.5 before routing
     - 0
     - +10.0 at FF before routing
     - 
     - 191 checker markers after round 1, 8 and 7 router violations in rounds 2 and 3
     - 
     - 
     - reset_eco.rst
   * - reset-r7
     - commit of this record
     - functional ECO, second patch: new cells off other nets' M1 and V1 shapes, 574 nets in the first pass, rounds as reset-r6
     - +10.5 before routing
     - 0
     - +10.0 at FF before routing
     - 
     - checker markers 77, 63, 53 and 57 over four rounds; stopped
     - 
     - 
     - reset_eco.rst
   * - reset-r8
     - 99a4f4d
     - functional ECO, second patch: held nets with their patches, 574 nets in the first pass, repair rounds with the nets near the markers live
     - +10.5 before routing
     - 0
     - +10.0 at FF before routing
     - 
     - 68 checker markers after the first pass; round 1 (10,515 live nets) stopped before it ended
     - 
     - 
     - reset_eco.rst
   * - r12-1
     - 7e1ce80, timing ECO at b67d3a8
     - release 1.2's RTL from an empty build at 14 threads: synthesis to detailed route and timing ECO; ``sge`` sign-off fails electrical and clock-pin slew
     - +29.1 at global route, +10.9 after the timing ECO
     - 0
     - +1.1 at FF, +13.9 at SS after the timing ECO
     - 0
     - 0 router violations, 0 antenna
     - 41,454 at global route
     - 6,338 at global route
     - release_1_2.rst
   * - r12-2
     - 46f5f78 RTL, 3676d4c flow; timing ECO fce3cf4
     - release 1.2's RTL with the writes taken in each engine's own slot, at 8 threads and detailed routing at 14: synthesis to GDS, the timing ECO's seventh version clean after three marker rounds (release_1_2.rst, The timing ECO of r12-2)
     - +14.6 at global route, -5.1 after detailed route, +14.6 after the timing ECO
     - 0
     - +6.8 at FF, +19.5 at SS at global route; -4.3 at FF after detailed route; +2.1 at FF, +14.3 at SS after the timing ECO
     - 0
     - 0 router violations, 0 antenna after detailed route; 0 checker markers after the ECO's third marker round; ``sge`` sign-off: every judging check passed (SIGNOFF FAIL on three stale pending rows only), then SIGNOFF PASS with the rows removed; rebuilt from an empty build with the same figures (``sge`` SIGNOFF PASS, record equal); IR-drop ECO VDD 2.105% to 1.943%, VSS 1.652% to 1.495%; ``sge_eco`` SIGNOFF PASS with ``--record`` and ``--release``: release 1.2
     - 41,662 at global route
     - 6,358 at global route
     - release_1_2.rst

The attempt to hold each engine in a region beside its memories stopped in
global placement (GPL-0305) and is recorded in engine_regions.rst.

The SRAMs take 12,253 um2 with two engines and 13,236 um2 with three, from
their LEF sizes. Cell counts include the SRAMs at synthesis and exclude
them after placement.
