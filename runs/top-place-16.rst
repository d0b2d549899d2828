Top closure pass: the spine window's wires, resistance-aware layers and broadcast strips (runs grt-layers-1 to top-grt-8)
=========================================================================================================================

This pass starts from the build folder of runs top-place-13 to top-grt-7,
which the machine kept. Its aim is the gate before detailed routing (class 1
of the closure work): no overflow after global route, and the spine window
beside the centre block (x = 181.7 to 225.1 um, y = 168.2 to 181.7 um) below
85% of its free tracks on M2 to M4. Run top-grt-7 had 12 overflows after
repair and M4 at 86.7% there.

Layer assignment at global route (grt-layers-1, grt-layers-2)
--------------------------------------------------------------

A scratch script ran the routing stage's first pass (the stage's layer
ranges and deratings, five congestion iterations, no repair) on the clock
tree database of run top-cts-9, once as the flow does (grt-layers-1) and once
with ``global_route -resistance_aware`` (grt-layers-2), four threads each.
Each result went through ``make track-budget`` and ``make window-congestion``:

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-layers-1 (stock)
     - grt-layers-2 (resistance-aware)
   * - Overflow after the first pass
     - 21 (20 on M6, 1 on M4)
     - 5 (all on M6)
   * - Wire on M4, M5 (um, router demand in tracks)
     - 459,146, 304,212
     - 450,507, 297,598
   * - Wire on M6, M7
     - 518,474, 117,108
     - 524,831, 129,902
   * - Setup WNS and TNS at SS before repair (ps)
     - -147.4, -14,719.7
     - -132.5, -7,415.6
   * - Hold WNS before repair (ps)
     - -50.6
     - -22.9
   * - Window M2, M4, M6 (% of free tracks)
     - 72.1, 86.3, 72.9
     - 72.5, 86.7, 72.0
   * - Router run time
     - 1 min 40 s
     - 2 min 12 s

Weighing the layers by resistance moves wire up and halves the setup TNS
before repair. It leaves the window where it was: M4 there holds what has to
pass, not what the router chose to put low. The top's routing stage took it
at commit 62b9482 (``flow/buru_tlas/route.tcl``, a wrapper that adds
``-resistance_aware`` to each ``global_route`` of the common script, so that
the signed-off tile keeps its own) together with the strips below, and gave
it up with them (see top-grt-8).

What fills the window
---------------------

A script read the global-route guides of grt-layers-1 and summed, net by
net, the length of each M4 guide inside the window (9,426 um in all):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - M4 in the window (um)
   * - ``u_collect/west_bus`` (result bus links)
     - 145
     - 2,677
   * - repeater nets of the broadcast and the bus
     - 163
     - 2,010
   * - ``east_data`` (east broadcast copy's outputs)
     - 85
     - 1,587
   * - ``tile_load_data`` of the west tiles
     - 91
     - 844
   * - ``centre_data`` (centre copy's outputs)
     - 32
     - 575
   * - dispatcher nets
     - 55
     - 301

The east copy's outputs have no business west of the centre block. The
placement of run top-place-13 spread all three broadcast copies along the
spine: the x of the west copy's flops ran from 47.6 to 442.9 um (tenth and
ninetieth percentiles 168.5 and 412.7 um), the east copy's from 160.5 to
493.7 um (184.2 and 419.0), the centre copy's from 160.2 to 457.6 um. Each
copy is one link of a two-pin chain, so the placer finds no pull along it.
A west flop at x = 364 um took its input from the centre copy at 375 um and
sent its output back across the whole spine to the west tiles.

Broadcast strips (top-place-14 to top-place-16)
-----------------------------------------------

At commit 62b9482 the west and east copies got a placement region each: a
strip of the spine's middle rows on their own side of the centre block
(``flow/buru_tlas/regions.tcl`` of that commit).

- top-place-14, a strip of 20 rows made at the floorplan: global placement
  stopped with GPL-0305 (divergence). The placer counted 1,404.1 um2 of fixed
  cells into the strip of 1,194.4 um2 (``Utilization: -13.499 %``), and it
  counts the same 1,404.1 um2 into any region wherever it lies (three trial
  regions of 907, 1,194 and 6,193 um2).
- top-place-15, a strip of 40 rows made at the floorplan: placement ran, but
  the flops were free. Scan insertion replaces every flop with a new cell, so
  after it each group held 625 of its 1,240 cells and none of its flops; the
  placed west flops ran from 152.8 to 343.2 um. The run was stopped before
  its last repair.
- top-place-16: the regions are made after scan insertion, at the end of the
  supply grid stage. A trial global placement of the grid database with them
  kept every west flop at x = 49.2 to 232.0 um and every east flop at 341.6 to
  480.5 um, all within the strip's rows (y = 165.8 to 176.6 um). The
  placement stage took 24 min 55 s on eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-13 (no strips)
     - top-place-16 (strips)
   * - West copy flops, x, tenth to ninetieth percentile (um)
     - 168.5 to 412.7
     - 158.1 to 218.4
   * - East copy flops, x (um)
     - 184.2 to 419.0
     - 374.4 to 455.5
   * - Centre copy flops, x (um)
     - 183.0 to 443.6
     - 166.4 to 445.5
   * - Setup WNS at SS (ps)
     - -48.2 (``ring_out_valid``)
     - -57.8 (``ring_out_valid``)
   * - Cells, area (um2)
     -
     - 39,152, 6,098.5

On the placed database the window passed (``make track-budget
TRACK_ITERATIONS=5`` then ``make window-congestion``): M2 79.1%, M4 83.0%,
M6 73.3%; M4 wire in the window fell from 9,426 to 8,978 um, with
``east_data`` gone from it, but ``centre_data`` rose to 1,012 um (58 nets):
the centre copy stayed spread along the spine.

Tree and global route with the strips (top-cts-10, top-grt-8)
-------------------------------------------------------------

``make top-cts`` (10 min 51 s) and the routing stage with resistance-aware
layers (55 min 20 s, eight threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-9 / top-grt-7 (no strips, stock layers)
     - top-cts-10 / top-grt-8 (strips, resistance-aware)
   * - Tree: setup WNS, TNS at SS (ps)
     - -8.1, -29.8
     - -5.8, -6.8
   * - Tree: hold WNS at FF (ps)
     - +1.9
     - -1.2
   * - Tree: latest register at SS, skew at SS and FF (ps)
     - 524.2, 36.5, 51.3
     - 520.5, 34.7, 44.7
   * - Global route, first pass: overflow, wire (um)
     - 21, not recorded
     - 133, 1,588,909
   * - Before repair: setup, hold (ps)
     - -147.4, -50.6
     - -192.7, -15.9
   * - After repair: setup WNS and TNS at SS, hold at FF (ps)
     - -19.1, -52.7, -40.9
     - -11.7, -11.7, -1.2
   * - Overflow entries after repair
     - 12
     - 104
   * - Window M2, M4, M6 (%)
     - 71.6, 86.7, 74.2
     - 48.9, 96.2, 98.4
   * - Spine M6 use, peak against free tracks
     - 43.6%, 358 of 458
     - 76.5%, 467 of 458

Timing came out far better, but routing far worse. With the strips the
first pass carried about 100,000 um more wire, and the layer weights moved
the spine's horizontal wire from M2 onto M4 and M6, which filled both in the
window. The 104 overflows lie in the east tile channels (x = 381 to 430 um),
where ``east_data`` nets run down between the south tiles and the ring's
repeater nets between the north tiles, on gcells of 0 to 4 tracks.

The strips and the layer weights were taken out of the flow again: the gate
is further away with them than without, and the window figure is what the
detailed route of run top-route-3 failed on. The global route of run
top-grt-7 (no strips, stock layers, commit fceae61) is what the flow
rebuilds, and the detailed route of this pass starts from it.

Resistance-aware layers without the strips (grt-layers-3)
---------------------------------------------------------

While the route below ran, the routing stage of commit 62b9482 (with
repair) ran at low priority on the tree of top-cts-9, which
``flow/buru_tlas/cts.tcl`` rebuilt from the placement of top-place-13 in a
folder of its own (the same report as top-cts-9, figure for figure). After
repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-7 (stock layers)
     - grt-layers-3 (resistance-aware)
   * - Setup WNS and TNS at SS (ps)
     - -19.1, -52.7
     - +0.7, 0
   * - Hold WNS at SS and FF (ps)
     - -24.3, -40.9
     - +8.2, -0.8
   * - Overflow entries after repair
     - 12
     - 13
   * - Window M2, M4, M6 (%)
     - 71.6, 86.7, 74.2
     - 47.9, 89.1, 94.9

The layer weights alone meet timing at global route but move the window's
wire from M2 onto M4 and M6. Which of the two spreads routes clean in detail
is not known: only top-grt-7's is being routed in this pass.

Detailed route with the gate unmet (top-route-4)
------------------------------------------------

The route was started on the global route of run top-grt-7 although that
route misses the gate: 12 overflows after repair and M4 at 86.7% in the
window (M2 71.6%, M6 74.2%). The three horizontal layers there together
hold about 83% of their free tracks on every global route of this pass, so
no choice of layers brings each below 85%; only fewer wires through the
window would, and the one change that took wires out of it (the strips) put
more into it elsewhere. Run top-route-3 failed at M4 87.8% with M2 and M6
above 80%; this route is the measurement of whether the spread of top-grt-7
routes clean. It runs ``make top-route`` (fourteen threads, at most 20
iterations).

The stage took 49 min 11 s and ended with no violation
(``route_violations 0``). The violation count after each iteration
(``DRT-0199``) and the iteration's elapsed time::

  iteration      0      1      2      3      4      5      6      7
  violations 28,841  4,821  3,911    273     41     13     13      0
  minutes        15     16      6      4      1      1      1      1

Run top-route-3 took 5 h 5 min and left 243 violations in the spine window
after 20 iterations. The peak memory was 28.5 GB.

Routed top before its ECO
-------------------------

The ECO stage (``make top-final``) started at once. Its clock-slew change at
TT found 83 clock pins over 60 ps, swapped eight clock drivers to SLVT and
left 72 over (``6_3_eco.rpt``). A separate session then read the database
of that change with the hold step's extraction
(``build/buru_tlas/6_3_hold_source.spef``) at SS and FF:

- Setup, SS: -113.5 ps at ``u_ring/u_east/ring_out_data[43]`` from
  ``u_ring/u_west/read_entry``, the flit path from the west skid buffer
  through the centre merge to the east skid buffer. Its four repeaters over
  the north tile row take 80 to 98 ps each, and the west launch clock
  arrives at 561.1 ps against 460.8 ps at the east capture register. Next
  come ``u_stage/return_data[376]`` (-99.0 ps) and more of both kinds.
- Hold, FF: -63.8 ps on the scan link into ``u_bin/bypass_key[2]`` (the
  same link as in top-grt-7), then -34.2 ps into ``u_broadcast_centre``
  and -32.3 ps into a bin register file's write data.
- Slew: 99 pins over the 320 ps limit at SS, most of them the ``A1`` inputs
  in ``u_stage``, the worst 379.9 ps at ``u_stage/return_data[75]`` SI.
- Some clock stages took twice their estimate: ``clock_pad_25`` 89.2 ps at
  SS (43.7 ps on the tree's estimate), ``clock_clk_trunk_13`` 85.3 ps.

The hold step (``flow/common/eco_hold.tcl``) read -61.6 ps at SS and
-63.8 ps at FF, inserted 533 delay cells and rerouted 1,062 nets. Its
incremental route had 804 violations after its first iteration, then
stopped on a pin without an access point (``u_dispatcher/beat_data[561]``)
and began again without that net's wires, as the step provides. An earlier
version of this record said the stage was stopped unfinished after
1 h 26 min. Its log shows instead that the second route ended on its own
at that time: 898, 197, 180, 105 and 95 violations after its first five
iterations, then 94 from the sixth to the last (the 20th). The step then
failed as designed (``eco hold: the router left 94 violations``). The 94
are 43 shorts, 21 end-of-line keep-outs, 13 metal spacings, 10 cut
spacings, 6 end-of-line spacings and a cut short, 28 of them in
x = 400 to 450 um, y = 150 to 200 um (east tile channels) and 17 in
x = 200 to 250 um, y = 150 to 200 um (the spine window). Each of the first
two iterations of each route covered the whole die and took 17 to 19 min.
No ECO result, final layout, GDS or sign-off of this top exists; the
stage's database was moved out of the build folder so that the stage runs
whole next time.

Tile's intermediate stages rebuilt by mistake
---------------------------------------------

A ``make`` call for a layout picture carried ``NUM_CORES=2`` on its command
line. ``NUM_CORES`` is one of the stage signatures' settings and a command
line overrides the levels' own thread counts, so every signature changed and
the call rebuilt the top's synthesis (its netlist came out identical,
byte for byte) and the tile's stages from synthesis to global route before
it was stopped at the tile's detailed route. The tile's routed, final, view
and GDS files were not touched. Rebuilt again with the flow's own settings,
the tile's global route reads::

  grt_setup_wns_slow_ps 14.5
  grt_hold_wns_slow_ps 19.6
  grt_setup_wns_fast_ps 232.2
  grt_hold_wns_fast_ps 7.3

where the build behind run tile-signoff-5 had read 14.2, 49.4, 239.4 and
20.5. The same stage with ``GRT_HOLD_MARGIN=25`` in the environment reads
14.2, 48.1, 239.4 and 20.5. The likely cause is a shell that exported the
top's former settings (a hold margin of 25 ps) when that tile was built: the
tile takes its margin from the environment and the setting is not part of
its signature. Not confirmed: the 1.3 ps left on hold at SS. So the signed-off
tile is not what the committed flow rebuilds; the flow gives the tile a
10 ps hold margin at global route. The build folder now holds the committed
flow's tile stages up to global route (the 25 ps trial's database was
replaced by the committed flow's again), older routed stages, and make will
rebuild the tile
from its route onwards, then the top from its synthesis statistics.

