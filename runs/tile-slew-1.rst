Slew limit at the tile inputs (run tile-slew-1)
===============================================

Flat timing of the routed top (run flat-timing-2) missed setup by 125.1 ps
at SS on 142 broadcast endpoints, where sign-off, which times the top against
the tile's views, read +59.8 ps on the same path. The top's broadcast nets
reach the tiles' ``ld_data`` pins with up to 576 ps of slew, and the first
cell behind each pin is an HB4xp67 hold buffer whose delay grows with it. The
views were written without any input transition, so their setup arcs are
single figures for a sharp edge, and neither the views nor the top's SDC limit
the slew at a tile pin. The top's repair therefore never saw these nets. This
run puts a slew limit into the tile's views, writes their setup arcs at that
limit, and places the top again with them.

Tile inputs against slew
------------------------

A scratch ``sta`` session timed the routed tile alone at SS (``6_final.v``,
the flow's ``6_final.spef``, ``model.sdc`` with its derates, and the 400 ps
spine budget) with ``set_input_transition`` on ``rst_n``, ``ld_cfg``,
``ld_rec`` and ``ld_data``. The loss is the drop in each input's worst setup
slack from its figure at a sharp edge.

.. list-table::
   :header-rows: 1

   * - Input slew (ps)
     - HB4xp67 behind ``ld_data[537]`` (ps)
     - Largest loss over the inputs (ps)
     - Median loss over ``ld_data`` (ps)
   * - 0
     - 107.5
     - 0
     - 0
   * - 50
     - 122.7
     - 17.9
     - 15.2
   * - 100
     - 141.2
     - 33.9
     - 33.8
   * - 150
     - 160.8
     - 53.7
     - 53.5
   * - 300
     - 206.5
     - 101.9
     - 100.6
   * - 320
     - 212.4
     - 108.2
     - 106.8
   * - 450
     - 251.2
     - 149.6
     - 146.9
   * - 576
     - 288.7
     - 189.4
     - 185.8

The tile alone passes at every slew, since its 400 ps budget leaves at least
45.6 ps (``rst_n`` at 576 ps). What goes wrong is the view. Each input loses
about a third of its input slew, so an arc written at a sharp edge is 15 ps
optimistic at 50 ps of slew, which is already more than the 10 ps to which
run tile-views-1 holds the views. A scalar arc written at the limit instead
holds for every slew up to the limit, and costs the loss at the limit on a
sharp edge. That cost is 34 ps at 100 ps, 54 ps at 150 ps and 108 ps at the
kit's 320 ps. Sign-off's worst broadcast path had +59.8 ps, so 150 ps would
take nearly all of it and 320 ps more than all of it. The limit is 100 ps.

Fix
---

This change was tried in a build of its own and is not yet part of the
flow that builds the top on the main line, whose tile views still have no
limit. It is kept on the branch ``tile-slew`` (commit cda3520).

The trial's ``flow/common/fold_views.tcl`` sets ``set_input_transition -max`` to the
limit and ``-min 0`` on every input but the clock before it writes the SDF,
so setup arcs are written at the limit and hold arcs at a sharp edge. After
``write_timing_model`` it adds ``max_transition`` to each input pin of the
view. The limit is ``TILE_INPUT_SLEW`` in ``mk/backend.mk``, which counts in
the views' stage signature. It is kept out of the tile's SDC files on
purpose, since every one of them counts in each tile stage's signature, and
``make -n tile-views-final`` with the limit in ``model.sdc`` listed the tile's
whole flow from synthesis. ``make tile-views-final`` took 2 min 52 s::

  views: max_transition 100 ps on 616 input pins
  views: wrote build/xform_tile/xform_tile_SS.lib
  clock insertion at the slow corner: 212.1 ps

Against the views of run tile-views-1, the ``ld_data`` setup arcs grew by 33.7
to 38.8 ps at SS and by 29.3 to 33.0 ps at FF. Hold arcs, clock to output,
the clock tree paths, the insertion (212.1, 160.1 and 130.8 ps) and the LEF
are unchanged.

Top placement
-------------

``make build/buru_tlas/5_place.odb`` ran ``synth_stats``, floorplan, scan,
power grid and placement, because the top's cell statistics depend on the
views. The floorplan and grid databases came out equal byte for byte to those
of run top-place-18. Placement took 25 minutes on the rule's eight threads.
The top's repair now sees the tile pins::

  [INFO RSZ-0034] Found 423 slew violations.
  [INFO RSZ-0039] Resized 345 instances.
  [INFO RSZ-0038] Inserted 1023 buffers in 423 nets.

Most of the new repeaters are cells named ``place*``, from the repair that
timing-driven global placement runs, which inserted 8,997 and 6,385 buffers in
its two rounds against 3,436 and 3,184 before. The figures below
were taken in a scratch OpenROAD session at SS on placement estimates, with
the new views for both databases unless noted. The before column is the placed
top of run top-place-18.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-18
     - tile-slew-1
   * - Tile input pins over 100 ps (of 7,392)
     - 7,380
     - 15
   * - Tile pins that ``report_check_types -max_slew`` lists
     - 0 with the old views, 7,380 with the new
     - 15 (12 ``scan_en``, 3 ``rst_n``)
   * - Broadcast pin slew (``ld_*``), median and worst (ps)
     - 345.4, 646.3
     - 55.0, 97.3
   * - Cells from the placer's repair (``place*``)
     - 2,763
     - 7,875
   * - Buffers from ``repair_design``
     - 974 in 394 nets
     - 1,023 in 423 nets
   * - Cells, cell area (um2)
     - 39,998, 6,142.0
     - 45,158, 6,545.5
   * - Utilization
     - 63.7%
     - 63.9%
   * - Legalized HPWL (um)
     - 1,206,451
     - 1,277,284
   * - Setup WNS, TNS (ps)
     - -9.3, -17.2
     - -43.0, -43.0
   * - Worst setup into a tile pin (ps)
     - +222.4 with the old views, +188.6 with the new
     - +109.8
   * - Flat, worst setup from the top into the tiles' registers (ps)
     - +270.1
     - +300.3
   * - Flat, HB4xp67 delay on that path at its input slew (ps)
     - 227.4 at 366.1
     - 118.7 at 41.5

The worst path into a tile now runs through four BUFx2 repeaters behind the
BUFx3 and reaches ``gen_tile[0].u_tile/ld_data[511]`` at 674.0 ps, against
597.8 ps for the worst path before. Against the views the top lost 78.8 ps to
the repeaters and 33.8 ps to the new setup arcs, while the worst flat figure
rose by 30.2 ps, because the hold buffer behind the pin takes 118.7 ps
instead of 227.4 ps.
Utilization rose by 0.2 points only, so neither the placement picture nor
the congestion was looked at.

``make flat-timing-estimate FLAT_MODES=func FLAT_CORNERS=slow`` ran in 3.5
minutes on each placement and failed on both in the same way, because a placed
top has no clock tree and its unbuffered clock net puts the top's registers at
7,475 ps (7,767.6 ps before)::

  FAIL setup WNS -7741.6 ps, TNS -75489246.2 ps
  Error: flat_timing.tcl, 353 flat timing: no clock arrival at the driver or inside gen_tile[0].u_tile

The flat rows above therefore come from a scratch ``sta`` session on the same
estimated netlists and parasitics, with the top's clock ideal, a clock on the
root buffers of each tile's tree (20 ps of slew assigned there) propagated
through the tile, the 30 ps uncertainty and the 5% derates. Its figures are
estimates and are comparable between the two columns only.

What is left
------------

- Setup at placement is -43.0 ps on ``ring_out_valid``, against -9.3 ps
  before. The path runs from ``u_core_reset_east`` to the east ring pin and
  does not touch a tile pin. The east reset synchronizer and the ring's
  output gate were placed 33 um further west (x = 303.0 um against 335.9 um),
  270 um from the pin, and the wire buffer between them now takes 138.4 ps.
  Why the placer moved them was not looked into.
- Three ``rst_n`` pins end at 101.4 to 105.5 ps after legalization and setup
  repair. The routing stage repairs slew with a 25% margin, but it was not
  run.
- ``scan_en`` is held by case analysis at placement, so repair leaves its
  net alone (138.6 ns at the tile pins). Its slew at the tile pins was not
  checked after the clock tree.
- Clock tree, routing, sign-off and flat timing on the routed top were not
  run, and neither were TT and FF or hold at the top.
- The views' own arc check of run tile-views-1 would now find the setup arcs
  34 to 39 ps above the block's timing without an input transition. It was
  not run again with the limit in the reference.
- The placed-tile views of ``flow/xform_tile/views.tcl`` are unchanged.

Clock tree and global route (run tile-slew-2)
---------------------------------------------

The same build (branch ``tile-slew``, commit 795a2ac, its own clone and build
folder) was taken on through the clock-tree and global-route stages with
``make build/buru_tlas/6_2_grt.odb``, from 07:50 to about 08:45, beside a
sign-off run of the main line's top. Stage reports (``6_1_cts.rpt``,
``6_1_cts.cells``, ``6_2_route.rpt``), against the same reports of the
main line's build of those stages, the top of run top-route-6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile views with the limit
     - Main line
   * - Setup at SS after the tree (ps)
     - +1.4
     - -3.4
   * - Hold at FF after the tree (ps)
     - +2.1
     - -2.0
   * - Register insertion at SS (ps)
     - 472.5 to 517.7
     - 490.7 to 524.6
   * - Cells and cell area after the tree
     - 54,309, 7,701.0 um2
     - 49,503, 7,340.6 um2
   * - Setup at SS, hold at FF at global route (ps)
     - +7.4, -5.1
     - +7.5, -0.8
   * - Hold buffers inserted at global route
     - 847
     - 598
   * - Global-route overflow
     - 5 (M6)
     - 6

``ring_out_valid``, which missed by 43.0 ps at placement, no longer limits
setup after the tree, since the clock-tree stage moves the ring's port
registers beside their pins as it does on the main line. The build stops
at global route; it has no detailed route, and hold at FF (-5.1 ps) would
fall to the routed ECO stages as on the main line. Neither flat timing nor
the tile pins' slew were measured on it after the tree.
