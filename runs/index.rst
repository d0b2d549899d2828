Runs
====

Every run that decided something, in order. Slack is setup at SS in the
functional mode with the 30 ps uncertainty and 5% derates, hold at FF;
figures before the clock tree use ideal clocks. Area is the placed cell area
without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-draft
     - tile
     - before 5c120d1
     - placement
     - -34.8
     - -237.8
     -
     -
     -
     - 2,644.7 (synthesis)
     - tile-place-1
   * - tile-place-1
     - tile
     - 5c120d1 (flow 6ac9ec9)
     - placement
     - +131.0
     - 0
     -
     -
     -
     - 3,533.8
     - tile-place-1
   * - tile-cts-1
     - tile
     - 5c120d1
     - clock tree, global route, detailed route stopped
     - +40.0 (global route)
     - 0
     - -1.6 (global route)
     - 0
     - 13,617 router markers
     - 3,817.3
     - tile-route-1
   * - tile-density-62
     - tile
     - 5c120d1
     - clock tree, first detailed-route iteration
     - +106.4 (clock tree)
     - 0
     - +6.5 (clock tree)
     - 0
     - 15,800 router markers
     - 3,819.4
     - tile-route-1
   * - top-place-1
     - top
     - 5431f94
     - placement
     - -131.3
     - -1,192
     -
     -
     -
     - 6,054.3
     - top-place-1
   * - top-place-2
     - top
     - fd52247 (flow 6ac9ec9)
     - placement
     - -15.5
     - -30.2
     -
     -
     -
     - 6,045.2
     - top-place-2
   * - tile-signoff-1
     - tile
     - 5c120d1
     - whole sign-off on a trial route
     - +15.2
     - 0
     - -1.8
     - 0
     - 13,176 router, 1,346 DRC
     - 3,821.6
     - tile-signoff-1
   * - tile-route-2
     - tile
     - 48d6cd3
     - clock tree, routing, final, GDS and views
     - +43.8 (final, extracted)
     - 0
     - +5.5 (final, extracted)
     - 0
     - 0 router violations
     - 3,861.9
     - tile-route-2
   * - tile-signoff-2
     - tile
     - the commit that adds its record
     - whole sign-off, SIGNOFF PASS
     - +43.8
     - 0
     - +5.5
     - 0
     - drc passed
     - 3,861.9
     - tile-signoff-2
   * - top-place-3
     - top
     - f0faabf, with fences
     - global placement, stopped as diverging
     -
     -
     -
     -
     -
     -
     - top-place-3
   * - top-place-4
     - top
     - f0faabf
     - placement
     - -58.6
     - -67.4
     -
     -
     -
     -
     - top-place-3
   * - top-place-5
     - top
     - f0faabf, edge cells moved
     - placement, legalization failed (DPL-0036)
     -
     -
     -
     -
     -
     -
     - top-place-3
   * - top-place-6
     - top
     - f0faabf, edge cells held
     - global placement, stopped as diverging
     -
     -
     -
     -
     -
     -
     - top-place-3
   * - top-cts-1
     - top
     - f0faabf, on top-place-4
     - clock tree
     - -119.6
     - -2,001.0
     - -4.2
     -
     -
     - 7,344.9 (final)
     - top-route-1
   * - top-place-7
     - top
     - f0faabf
     - placement and clock tree (rebuild)
     - -85.2 placed, -154.0 clock tree
     - -109.9 placed
     - -11.9 (clock tree)
     -
     -
     - 6,179.1 (placed)
     - top-route-1
   * - top-route-1
     - top
     - the commit that adds its record, on top-cts-1
     - bounded routing, final, GDS
     - -528.2 (final, extracted)
     - -93,216.7
     - -109.7
     - 92,730 (global route)
     - 184,719 router violations
     - 7,344.9
     - top-route-1
   * - top-signoff-1
     - top
     - the commit that adds its record
     - whole sign-off, SIGNOFF FAIL
     - -528.2
     - -93,740 (742 endpoints)
     - -109.7
     - 92,730
     - see record
     - 7,344.9
     - top-signoff-1
   * - top-place-8
     - top
     - the OR bus in links before 5f4a2b9
     - placement
     - -16.9
     - -16.9
     -
     -
     -
     - 5,789.5 (placed)
     - top-route-2
   * - top-cts-2
     - top
     - the same, on top-place-8
     - clock tree
     - -58.1
     - -96.4
     - +7.1
     -
     -
     - 5,789.5 (placed)
     - top-route-2
   * - top-place-9
     - top
     - 5f4a2b9
     - placement
     - -54.5
     - -58.7
     -
     -
     -
     - 5,800.9 (placed)
     - top-route-2
   * - top-cts-3
     - top
     - 5f4a2b9, on top-place-9
     - clock tree
     - -102.1
     - -326.0
     - +3.8
     -
     -
     - 5,800.9 (placed)
     - top-route-2
   * - top-route-2
     - top
     - 5f4a2b9 (flow: the commit that adds its record), on top-cts-3
     - global route; detailed route stopped in its 15th iteration
     - -112.3 (global route)
     - -2,296.8 (global route)
     - -44.4 (global route)
     - 412 (global route)
     - 289 router violations after iteration 13
     - 5,800.9 (placed)
     - top-route-2
   * - top-route-3
     - top
     - 5f4a2b9 (flow: the commit that adds its record), on top-cts-3
     - final and GDS, after 20 detailed-routing iterations and threshold swaps
     - -31.1
     - -238.8
     - -39.1
     - 412 (global route, before repair)
     - 243 router violations
     - 7,065.4 (routed)
     - top-route-3
   * - top-signoff-2
     - top
     - 5f4a2b9, on top-route-3
     - whole sign-off run, SIGNOFF FAIL
     - -45.0
     -
     - -29.1
     -
     - 243 router markers; V6.S and M6.W.2 over the die
     - 7,065.4
     - top-signoff-2
   * - tile-signoff-3
     - tile
     - 02b67bb (file list with the ring modules)
     - whole sign-off, SIGNOFF PASS, die-area goal included
     - +43.8
     - 0
     - +5.5
     - 0
     - drc passed
     - 3,861.9
     - tile-signoff-2
   * - top-models-1
     - top
     - 954cdcf and 99b372e, on top-route-3
     - timing views, arc check, abutted ring
     -
     -
     -
     -
     -
     -
     - top-models-1
   * - flat-timing-1
     - top and tile
     - 884f1b7, on top-signoff-2
     - flat timing under sign-off's constraints
     - -122.9
     -
     - -53.2
     -
     -
     -
     - flat-timing-1
   * - top-place-10
     - top
     - 02b67bb with ring fences
     - global placement, stopped (GPL-0305)
     -
     -
     -
     -
     -
     -
     - top-place-10
   * - top-place-11
     - top
     - 02b67bb
     - placement
     - -48.6
     - -80.0
     -
     -
     -
     - 5,798.6 (placed)
     - top-place-10
   * - top-cts-4
     - top
     - 5747e0e and 02b67bb, on top-place-11
     - clock tree
     - -41.8
     - -176.0
     - +2.3
     - 128 (five congestion iterations, no repair)
     -
     - 5,798.6 (placed)
     - top-grt-4
   * - top-grt-4
     - top
     - as top-cts-4
     - global route with repair, stopped after 70 minutes
     - -45.8 (in repair)
     -
     - -79.1 (before repair)
     - 308 (first pass)
     -
     - 5,798.6 (placed)
     - top-grt-4
   * - tile-views-1
     - tile
     - 23c18ae, on tile-route-2
     - timing views rewritten with wires and derates
     -
     -
     -
     -
     -
     -
     - tile-views-1
   * - top-cts-5
     - top
     - e1b7830, on top-place-11
     - clock tree (trial), then global route
     - -21.8
     - -44.5
     - -10.7
     -
     -
     - 5,798.6 (placed)
     - top-grt-4
   * - tile-signoff-5
     - tile
     - df07d4c, rebuilt from an empty build folder
     - sign-off, SIGNOFF PASS (tile-signoff-4 before it lacked the GDS)
     - +40.2
     - 0
     - +18.2
     -
     - 0
     - 4,064.4 (final)
     - tile-signoff-5
   * - top-place-12
     - top
     - 04af829
     - placement
     - -13.2
     - -15.9
     -
     - 187 (placed, five congestion iterations)
     -
     - 5,788.9 (placed)
     - top-cts-7
   * - top-cts-7
     - top
     - 04af829, on top-place-12
     - clock tree, then a first global-route pass
     - -63.5
     - -347.1
     - -3.4
     - 239 (first pass)
     -
     - 5,788.9 (placed)
     - top-cts-7
   * - top-place-13
     - top
     - df07d4c
     - placement
     - -48.2
     - -54.9
     -
     -
     -
     - 5,910.0 (placed)
     - top-cts-7
   * - top-cts-8
     - top
     - df07d4c, on top-place-13
     - clock tree
     - -56.7
     - -390.9
     - +3.8
     -
     -
     -
     - top-cts-7
   * - top-grt-6
     - top
     - df07d4c, on top-cts-8
     - global route with repair
     - -14.3
     - -36.3
     - -3.0
     - 47 (first pass), 23 after repair
     -
     -
     - top-cts-7
   * - top-cts-9
     - top
     - ff03c18, on top-place-13
     - clock tree with the ring's edge cells moved
     - -8.1
     - -29.8
     - +1.9
     -
     -
     -
     - top-cts-7
   * - top-grt-7
     - top
     - ff03c18, on top-cts-9
     - global route with repair
     - -19.1
     - -52.7
     - -40.9
     - 21 (first pass), 12 after repair
     -
     -
     - top-cts-7
   * - eco-hold-1
     - tile
     - 80be50a, on a copy of the routed tile
     - hold repair with an incremental route (trial)
     - +40.5
     -
     - +23.0
     -
     - 0
     -
     - eco-hold-1
   * - grt-layers-1
     - top
     - fceae61, on top-cts-9
     - global route, first pass only (trial)
     - -147.4
     - -14,719.7
     - -50.6
     - 21
     -
     -
     - top-place-16
   * - grt-layers-2
     - top
     - fceae61, on top-cts-9, resistance-aware layers
     - global route, first pass only (trial)
     - -132.5
     - -7,415.6
     - -22.9
     - 5
     -
     -
     - top-place-16
   * - top-place-14
     - top
     - broadcast strips of 20 rows at the floorplan (not committed)
     - global placement, stopped (GPL-0305)
     -
     -
     -
     -
     -
     -
     - top-place-16
   * - top-place-15
     - top
     - broadcast strips of 40 rows at the floorplan (not committed)
     - global placement; flops left out of the strips by scan insertion, stopped
     -
     -
     -
     -
     -
     -
     - top-place-16
   * - top-place-16
     - top
     - 62b9482 (broadcast strips, later taken out)
     - placement
     - -57.8
     - -62.4
     -
     -
     -
     - 6,098.5
     - top-place-16
   * - top-cts-10
     - top
     - 62b9482, on top-place-16
     - clock tree with repair
     - -5.8
     - -6.8
     - -1.2
     -
     -
     -
     - top-place-16
   * - top-grt-8
     - top
     - 62b9482, on top-cts-10, resistance-aware layers
     - global route with repair
     - -11.7
     - -11.7
     - -1.2
     - 133 (first pass), 104 after repair
     -
     -
     - top-place-16
   * - grt-layers-3
     - top
     - 62b9482's routing stage (resistance-aware) on top-cts-9
     - global route with repair (trial)
     - +0.7
     - 0
     - -0.8
     - 5 (first pass), 13 after repair
     -
     -
     - top-place-16
   * - top-route-4
     - top
     - b7d7be3, on top-grt-7
     - detailed route
     -
     -
     -
     -
     - 0
     -
     - top-place-16
   * - tile-route-6
     - tile
     - 413b6c6, on the committed flow's tile through its tree
     - global route with a 25 ps hold margin set in the build, detailed route, ECO, views and GDS
     - +14.2 (global route)
     - 0
     - +20.5 (global route)
     - 0
     - 0
     - 4,064.2 (final)
     - tile-signoff-6
   * - tile-signoff-6
     - tile
     - 413b6c6, on tile-route-6
     - sign-off, SIGNOFF PASS
     - +34.4
     - 0
     - +17.5
     -
     - 0
     - 4,064.2 (final)
     - tile-signoff-6
   * - top-place-17
     - top
     - 413b6c6, with the views of tile-route-6
     - placement
     - -47.9
     - -74.4
     -
     -
     -
     -
     - top-grt-9
   * - top-cts-11
     - top
     - 413b6c6, on top-place-17
     - clock tree
     - -24.0
     - -167.7
     - +0.3
     -
     -
     -
     - top-grt-9
   * - top-grt-9
     - top
     - 413b6c6, on top-cts-11
     - global route with repair, resistance-aware
     - +6.9
     - 0
     - -1.0
     - 5 (first pass), congestion left after repair (count not reported)
     -
     -
     - top-grt-9
   * - top-route-5
     - top
     - 413b6c6, on top-grt-9
     - detailed route
     -
     -
     -
     -
     - 0
     -
     - top-grt-9
   * - top-eco-1
     - top
     - 8d265d9, on top-route-5
     - ECO stage, extraction and hold repair; incremental route stopped on DRT-1231
     - -133.1 (extracted)
     -
     - -39.2 (extracted)
     -
     -
     -
     - top-eco-1
   * - ring-centre-1
     - top
     - c53803b
     - RTL function checks (bench, coverage, mutants)
     -
     -
     -
     -
     -
     -
     - ring-centre-1
   * - top-place-18
     - top
     - 348b935
     - placement
     - -9.3
     - -17.2
     -
     -
     -
     - 4,606.5 (synthesis)
     - top-route-6
   * - top-cts-12
     - top
     - 348b935
     - clock tree
     - -3.4
     - -3.4
     - -2.0
     -
     -
     -
     - top-route-6
   * - top-grt-10
     - top
     - 348b935
     - global route with repair
     - +7.5
     - 0
     - -0.8
     - 6 (first pass)
     -
     -
     - top-route-6
   * - top-route-6
     - top
     - 348b935, on top-grt-10
     - detailed route; ECO stage's extraction
     - -63.9 (extracted, before ECO)
     -
     - -44.1 (extracted, before ECO)
     -
     - 0
     -
     - top-route-6
   * - top-eco-2
     - top
     - 348b935, on top-route-6
     - ECO stage: setup sizing, hold repair, incremental route, threshold swaps
     - +5.3 (extracted)
     -
     - -4.6 (extracted)
     -
     - 0
     -
     - top-route-6
   * - top-signoff-3
     - top
     - 348b935, on top-eco-2
     - sign-off run (drc and later items unfinished at the time of the record)
     - -1.7
     - -3.3
     - -4.6
     -
     -
     -
     - top-signoff-3
   * - top-drc-1
     - top
     - 2fe5c4c, on top-eco-2
     - sign-off's drc group alone, 337 of 1,682 windows
     -
     -
     -
     -
     - 0 beyond the stock rules
     -
     - top-signoff-3
   * - top-models-2
     - top
     - 2fe5c4c and 5009bd0, on top-eco-2
     - timing views, arc check, abstract checks, abutted ring (pin order fails)
     -
     -
     -
     -
     -
     -
     - top-models-2
   * - flat-timing-2
     - top and tile
     - 2fe5c4c, on top-signoff-3 and tile-signoff-6
     - flat timing under sign-off's constraints
     - -125.1
     - -4,927.2
     - -4.6
     -
     -
     -
     - flat-timing-2
   * - tile-slew-1
     - tile views and top
     - cda3520, on tile-signoff-6 and the floorplan of top-place-18
     - tile views with a 100 ps input slew limit, top placement
     - -43.0
     - -43.0
     -
     -
     -
     - 6,545.5
     - tile-slew-1
   * - tile-signoff-7
     - tile
     - 93a14f5
     - sign-off run, SIGNOFF PASS (27 checks)
     - +34.4
     - 0
     - +17.5
     -
     - 0
     -
     - top-signoff-4
   * - top-signoff-4
     - top
     - 93a14f5, on top-eco-2
     - whole sign-off run; open on slack, clocks and electrical
     - -1.7
     - -3.3
     - -4.6
     -
     - 0 beyond the stock rules
     - 7,521.4
     - top-signoff-4
   * - top-eco-3
     - top
     - b8914df, on top-eco-2
     - closing ECO stage, incremental route clean after 7 iterations
     - +12.6 (extracted)
     -
     - +0.2 (extracted)
     -
     - 0
     -
     - top-eco-3
   * - top-signoff-5
     - top
     - b8914df, on top-eco-3
     - sign-off's parasitics, slack, clocks, electrical, LVS and routing
     - +5.6
     - 0
     - +0.2
     -
     -
     -
     - top-signoff-5
   * - flat-timing-3
     - both
     - dfe777e, on top-eco-3
     - flat timing; setup and skew fail at SS
     - -124.1
     - -4,313.0
     - +0.2
     -
     -
     -
     - flat-timing-3
   * - tile-signoff-8
     - tile
     - dfe777e
     - sign-off run, SIGNOFF PASS (27 checks)
     - +34.4
     - 0
     - +17.5
     -
     - 0
     -
     - top-signoff-6
   * - top-eco-4
     - top
     - dfe777e, on top-eco-3
     - repeater stage; detailed route left 117 violations, no database
     - +15.0 (before routing)
     -
     - +0.8 (before routing)
     -
     - 117 router violations
     -
     - top-eco-4
   * - tile-slew-2
     - top
     - 795a2ac (branch ``tile-slew``)
     - clock tree and global route with the tile views' input limit
     - +7.4 (global route)
     - 0
     - -5.1 (global route)
     - 5
     -
     - 7,701.0 (clock tree)
     - tile-slew-1
   * - top-signoff-6
     - top
     - 2d971fa, on top-eco-3
     - whole sign-off run, SIGNOFF OPEN (30 pass; open on electrical)
     - +5.6
     - 0
     - +0.2
     -
     - 0 beyond the stock rules
     - 7,534.8
     - top-signoff-6
   * - top-handoff-1
     - top
     - 856c14c, on top-eco-3
     - hand-off views and checks, scan shift; both pass
     -
     -
     -
     -
     -
     -
     - top-handoff-1
   * - top-eco-5
     - top
     - f508880, on top-eco-3
     - repeater stage, electrical scope; routed clean
     - +15.2
     - 0
     - +0.7
     -
     - 0 router violations
     -
     - top-eco-5
   * - top-signoff-7
     - top
     - f508880, on top-eco-5
     - whole sign-off run, SIGNOFF FAIL (29 pass; faults on stale block timing, electrical 1 pin)
     - +7.9
     - 0
     - +2.6
     -
     - 0 beyond the stock rules
     - 7,541.0
     - top-signoff-7
   * - top-eco-6
     - top
     - f508880, on top-eco-5
     - last repair stage, electrical scope; routed clean
     - +15.2
     - 0
     - +0.7
     -
     - 0 router violations
     -
     - top-eco-6
   * - top-models-3
     - top
     - f508880, on top-eco-6
     - views, model arcs, pin, crossbar and abutment checks; all pass
     -
     -
     -
     -
     -
     -
     - top-models-3
   * - flat-timing-4
     - top
     - f508880, on top-eco-6
     - flat timing; setup and skew fail at SS
     - -123.7
     - -4,203.2
     - +2.6
     -
     -
     -
     - flat-timing-4
   * - top-eco-7
     - top
     - f508880, on top-eco-5
     - last repair stage, flat scope (trial); routed clean, setup missed
     - -75.6
     - -586.0
     - -2.5
     -
     - 0 router violations
     -
     - top-eco-7
   * - top-signoff-8
     - top
     - f508880, on top-eco-6
     - whole sign-off run, SIGNOFF PASS (31 items)
     - +7.9
     - 0
     - +2.6
     -
     - 0 beyond the stock rules
     - 7,541.4
     - top-signoff-8
   * - top-handoff-2
     - top
     - f508880, on top-eco-6
     - hand-off views and checks, scan shift; both pass
     -
     -
     -
     -
     -
     -
     - top-handoff-2
   * - config-crossing-1
     - top
     - the commit that adds its record
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - config-crossing-1
   * - top-place-19
     - top
     - the commit that adds its record
     - placement
     - -13.3
     - -13.3
     -
     -
     -
     - 4,622.7 (synthesis)
     - top-route-7
   * - top-cts-13
     - top
     - the commit that adds its record, on top-place-19
     - clock tree
     - +1.3
     - 0
     - +0.4
     -
     -
     -
     - top-route-7
   * - top-grt-11
     - top
     - the commit that adds its record, on top-cts-13
     - global route
     - +9.1
     - 0
     - +2.9 (SS -11.9)
     - 7
     -
     -
     - top-route-7
   * - top-route-7
     - top
     - the commit that adds its record, on top-grt-11
     - detailed route
     -
     -
     -
     -
     - 0 router violations
     -
     - top-route-7
   * - top-eco-8
     - top
     - the commit that adds its record, on top-route-7
     - first ECO stage (hold cells, incremental route, threshold swaps)
     - +0.5
     -
     - -2.3
     -
     - 0 router violations
     -
     - top-route-7
   * - top-eco-9
     - top
     - the commit that adds its record, on top-eco-8
     - closing stage (slew sizing, clock drivers, incremental route, threshold swaps)
     - +13.8
     - 0
     - -2.3
     -
     - 0 router violations
     -
     - top-route-7
   * - top-eco-10
     - top
     - the commit that adds its record, on top-eco-9
     - repeater stage (11 repeaters, 21 delay cells, incremental route, threshold swaps)
     - +2.7
     - 0
     - -2.3
     -
     - 0 router violations
     -
     - top-route-7
   * - top-eco-11
     - top
     - 34191da, on top-eco-10
     - last repair stage (setup sizing, 4 delay cells beside hold pins, incremental route)
     - +16.4
     - 0
     - +3.6
     -
     - 0 router violations
     -
     - top-route-7
   * - tile-signoff-9
     - tile
     - the commit that adds its record, on the tile rebuilt in the build of top-route-7
     - sign-off run, SIGNOFF PASS (27 checks)
     - +40.2
     - 0
     - +16.4
     -
     - 0
     -
     - top-route-7
   * - top-signoff-9
     - top
     - 34191da, on top-eco-11
     - sign-off run, stopped after its slack item failed (-6.7 ps at SS on three L2 response inputs)
     - -6.7
     - -16.6
     -
     -
     -
     -
     - top-route-7
   * - top-eco-12
     - top
     - 3c0de50, on top-eco-11
     - budget stage (53 threshold swaps, constraints read after the extraction)
     - +11.1
     - 0
     - +8.3
     -
     - 0 router violations
     -
     - top-route-7
   * - top-signoff-10
     - top
     - the commit that adds its record, on top-eco-12
     - sign-off run, SIGNOFF PASS (31 checks)
     - +9.9
     - 0
     - +8.3
     -
     - 0
     - 7,519.9 (cell area)
     - top-signoff-10
   * - flat-timing-5
     - top and tiles, flat
     - the commit that adds its record, on top-signoff-10
     - flat timing at SS and FF; setup and skew fail at SS
     - -73.5
     - -848.3
     - +8.3
     -
     -
     -
     - top-signoff-10
   * - scene-tiny-1
     - top
     - f395b73
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - scene-tiny-1

The tile-draft row is the tile's first RTL, placed at 68.3% utilization
before its multiplier and adder were reworked; its record is part of
tile-place-1.
