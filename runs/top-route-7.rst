Top on the RTL of run config-crossing-1 (runs top-place-19 to top-route-7)
==========================================================================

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

Not yet run
-----------

The ECO stages after detailed route, the final stage, sign-off, flat timing
and the target check had not ended when this record was written.
