Top on the RTL of run config-crossing-1 (runs top-place-19 to top-eco-8)
========================================================================

The top runs again from synthesis on the RTL of run config-crossing-1, whose
configuration copy stages its cluster id for the ring stage, with the flow
and settings of run top-route-6 unchanged. It runs in a build folder
that began empty, so the tile was rebuilt first from synthesis to its views
(``make tile-views-final tile-final``). From the start of the top's
floorplan, placement ended after 27 min, the clock tree after 5.5 min and
global route after 32.7 min.

Synthesis gave 33,440 cells with 8,832 flops (4,622.7 um2; LVT 30.2%, RVT
40.9%, SLVT 28.9%), against 33,339 cells and 8,822 flops for run
top-route-6.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-19
     - top-cts-13
     - top-grt-11
   * - Setup WNS at SS (ps)
     - -13.3
     - +1.3
     - +9.1
   * - Setup TNS (ps)
     - -13.3
     - 0
     - 0
   * - Hold WNS at SS / FF (ps)
     -
     - +15.3 / +0.4
     - -11.9 / +2.9
   * - Clock insertion at SS, mean and range (ps)
     -
     - 501.4 (472.8 to 524.9)
     -

Placement utilization is 63.7%. The global route left 7 overflows
(``1 / 2 / 7``, against ``1 / 0 / 6`` in run top-route-6), resized 761
cells, inserted 467 buffers for slew and capacitance and 360 hold buffers,
and ended with ``GRT-0115`` (congestion left) on its incremental route.
Hold at SS reads -11.9 ps after global route, where run top-route-6 read
+8.6 ps, and is left to the ECO stages' hold repair.

Detailed route (run top-route-7)
--------------------------------

The router's violations after each iteration were 28,665, 5,618, 4,722,
458, 57, 29, 26, 26 and 0, on 14 threads in 68 min 42 s with a peak of
31.1 GB (run top-route-6: 0 after 10 iterations in 59 min 38 s). The routed
top has 1,410,530 um of wire and 753,965 vias.

.. image:: pictures/buru_tlas_top-route-7.png

The picture of the routed database leaves out filler and decap cells:
tiles are the white boxes, SRAMs green, and the top's cells coloured by
threshold voltage. It was drawn by the commands of the ``pictures`` target
(``flow/common/write_def.tcl`` with ``PICTURE_FILLERS=off``, then
``scripts/layout_picture.py --width 900``) into a file named after the run,
so that the picture of run top-route-6 stays as it was.

First ECO stage (run top-eco-8)
-------------------------------

``make build/buru_tlas/6_3_eco.odb`` ran its unchanged scripts on the routed
top. On the extracted wires before the stage, setup read -64.6 ps at SS and
hold -29.3 ps at SS and -21.5 ps at FF. Sizing took setup to +5.4 ps, and
hold repair with a 5 ps margin inserted 325 delay cells, so 1,208 nets were
routed again. The incremental route's violations after each iteration
were 1,886, 102, 74, 9, 9 and 0, in 53 min 53 s with a peak of 34.1 GB.
From the stage's report::

  eco timing: before setup -3.1 ps, hold -9.9 ps
  eco timing: round 1, 2 setup and 8 hold endpoints missed, 5 and 14 cells swapped
  eco timing: after setup 0.5 ps, hold -2.3 ps
  eco timing: 19 swaps written to build/buru_tlas/6_3_eco.odb

Run top-eco-2, the same stage on the layout of run top-route-6, ended at
+5.3 ps of setup and -4.6 ps of hold. The closing stage (``6_4_eco``) works
on these misses next.

Closing stage (run top-eco-9, not ended)
----------------------------------------

``make build/buru_tlas/6_4_eco.odb`` moved 3 clock drivers toward their
sinks (9 clock pins over 60 ps at TT before), sized 192 drivers for slew
in four rounds, with 4 left over the target (three ``AO21x2`` cells in
``u_collect/gen_west[5].u_link`` that have no stronger cell, and one
``BUFx10``), and inserted 167 cells. In its own timing setup went from
+5.4 to +15.0 ps at SS, hold read +4.2 ps at SS and -2.3 ps at FF, and
1,274 nets were to be routed again. Its incremental route left 9,075, 759 and 460
violations after its first 3 iterations (1,886 after the first in run
top-eco-8), and had not ended when this record was written.

Tile sign-off on the rebuilt tile (run tile-signoff-9)
-------------------------------------------------------

The tile was rebuilt from synthesis in the same build folder as this top
(its RTL did not change). ``make signoff-xform_tile SIGNOFF_JOBS=4`` ran
``signoff run signoff/xform_tile.toml -j 4 --record`` on it in 19 min 9 s
(peak 5.7 GB), beside the closing stage's route::

  PASS  slack        30 of 30 items passed, 211 s
  PASS  drc          3 of 3 items passed, 1097 s
  PASS  mutants      2 of 2 items passed, 1143 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS xform_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +40.2 ps at SS and hold +16.4 ps, against +34.4 and +17.5 ps in
run tile-signoff-8; the rebuilt tile is therefore not the same layout as
that run's, though its inputs' content is. Wire length is 136,847 um and
power 14.91 mW. ``runs/signoff.csv`` holds these figures.

Not yet run
-----------

The closing stage's route, the two repeater stages after it, the final
stage, sign-off, the views, flat timing, the target check and the hand-off
checks had not run to their end on this RTL when this record was written.
