Sign-off of the top after its first ECO round (run top-signoff-4)
=================================================================

``make signoff-buru_tlas`` ran the whole sign-off of the top on the layout
of run top-eco-2 (the same GDS and database as runs top-signoff-3 and
top-drc-1), at four jobs, in about 91 minutes with drc last at 5,410 s,
beside the closing ECO's route. It
is the first run on this layout with every item finished. Before it, the
transform tile signed off again in the same state
(``make signoff-xform_tile``, run tile-signoff-7)::

  SIGNOFF PASS xform_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's verdict::

  SIGNOFF FAIL buru_tlas (not signed off): 26 passed; failed: faults; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - pass, 3 of 3 items, no marker beyond the stock rules on 337 of 1,682
       windows, 5,410 s
   * - lvs, routing, ir, grid, macros, power
     - pass (IR drop 1.93% on VDD and 1.69% on VSS, power 308.8 mW)
   * - levels, goals
     - pass (the die-area goal among them, 162,390 um2)
   * - faults
     - all five planted faults caught; the item failed only on the
       ``pin_order_moved`` pending row, which the pin order file written
       again during the run had made stale. The row is removed.
   * - slack
     - open: setup -1.7 ps at SS on 2 of 27,049 endpoints
       (``rsp_data[38]`` into ``u_stage/return_data[38]``), hold -4.6 ps
       at FF on 1 of 26,835 (``u_broadcast_centre/out_data[462]`` into
       ``u_broadcast_east/out_data[462]``), in both modes
   * - clocks
     - open: clock slew 67.2 ps at TT on 15 of 8,822 pins
       (``u_broadcast_centre/out_data[485]``) against 60; port register
       skew passes
   * - electrical
     - open: 53 pins over 320 ps of slew at SS, worst
       ``u_broadcast_west/_0754_/Y`` at 368.7 ps
   * - every other check
     - pass, as in run top-signoff-3

The three open items are the ones that the closing ECO (run top-eco-3)
repairs. The run's figures are in ``runs/signoff.csv``: 33,339 cells after
synthesis, 7,521.4 um2 of the top's own cell area, 1,419,020 um of wire and
55,619 timed endpoints.
