Top with the ring's centre register, through detailed route (runs top-place-18 to top-route-6)
============================================================================================

The top ran again from synthesis on the RTL of run ring-centre-1, whose
ring stage has a skid buffer in the centre, with the clock tree's ICGx4
gates, BUFx8 group buffers and leaf clusters of 20 registers within 30 um
(run top-eco-1 gives the reasons). It ran in a build folder of its own,
with the tile's current databases copied in, so its tile stages were skipped
by their signatures. ``make build/buru_tlas/6_2_grt.odb`` took 69 min from
synthesis to global route (placement 26 min, clock tree 5 min, global route
33 min), and ``make build/buru_tlas/6_2_route.odb`` 59 min 38 s.

Synthesis gave 33,339 cells with 8,822 flops (4,606.5 um2; LVT 30.3%, RVT
39.8%, SLVT 29.9%).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-18
     - top-cts-12
     - top-grt-10
   * - Setup WNS at SS (ps)
     - -9.3
     - -3.4
     - +7.5
   * - Setup TNS (ps)
     - -17.2
     - -3.4
     - 0
   * - Hold WNS at SS / FF (ps)
     -
     - +4.9 / -2.0
     - +8.6 / -0.8
   * - Clock insertion at SS, mean and range over the top's registers (ps)
     -
     - 505.9 (490.7 to 524.6)
     -
   * - Skew over every register at SS / FF, tree estimate (ps)
     -
     - 33.9 / 62.3
     -

Placement utilization is 63.7%. The global route's first pass left 6
overflows (``1 / 0 / 6``) and read -155.3 ps of setup before repair, which
resized 781 cells, inserted 557 buffers for slew and capacitance and 598
hold buffers, and ended with ``GRT-0115`` (congestion left) on its
incremental route.

Detailed route (run top-route-6)
--------------------------------

The router's violations after each iteration were 34,333, 6,144, 4,834,
340, 54, 11, 6, 4, 4 and 0, on 14 threads with a peak of 30.7 GB. The
routed top has 1,418,457 um of wire and 758,208 vias.

.. image:: pictures/buru_tlas_6_2_route.png

The picture leaves out filler and decap cells: tiles are the white boxes,
SRAMs green, and the top's cells coloured by threshold voltage.

Extracted timing before the ECO
-------------------------------

The ECO stage's extraction of this route (``make
build/buru_tlas/6_3_eco.odb``)::

  clock_pins_over_limit_before 18
  clock_pins_over_limit_after 17
  hold_wns_before_slow_ps -40.2
  setup_wns_before_slow_ps -63.9
  hold_wns_before_fast_ps -44.1
  setup_wns_before_fast_ps 169.9

The worst clock pins read 68.2 ps of slew at TT (BUFx16f leaves of
``u_broadcast_centre``), against 103.9 ps on run top-route-5. Timed at SS
alone in a session of its own on the same database and SPEF, the ring's
worst path through the centre buffer has +37.2 ps (``u_ring/u_west/read_entry``
to ``u_ring/u_centre/cmd_flit[207]``), where run top-route-5 missed by
133.1 ps. That session found 22 endpoints missing setup, against the
stage's two-corner session's -63.9 ps, a difference that was not looked
into:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``rsp_data`` inputs
     - ``u_stage/return_data``
     - 3
     - -47.0
   * - tile results
     - ``u_collect/merge_fields``
     - 14
     - -40.6
   * - ``u_dispatcher``
     - ``u_broadcast_centre``
     - 5
     - -15.7

Spine window
------------

``make track-budget`` on the routed database and ``make
window-congestion`` read M4 at 92.3% and M6 at 95.3% of their free tracks
in the spine window (x = 181.7 to 225.1 um, y = 168.2 to 181.7 um), against
the 85% gate, with M2 at 52.4%; the router still ended with no violation.

.. image:: pictures/buru_tlas_congestion_route6.png

ECO stage (run top-eco-2)
-------------------------

``make build/buru_tlas/6_3_eco.odb`` then ran to its end in 67 min 12 s.
The setup sizing took the worst setup on the extracted wires from -63.9 to
+5.8 ps (35 cells resized, 11 of them up and 24 in threshold). The hold
repair inserted 291 cells and ended at +0.3 ps on its estimate
(``RSZ-0064``, short of the 5 ps margin). With a free site beside each new
or changed cell, the incremental route of 1,056 nets (394 of them on
abutting cells) ended clean without ``DRT-1231``: 2,105, 113, 47, 2, 2 and
0 violations, in 52 min 57 s at a peak of 33.4 GB. From its report::

  hold_wns_after_slow_ps 5.7
  setup_wns_after_slow_ps 5.3
  hold_wns_after_fast_ps -5.6
  setup_wns_after_fast_ps 169.8
  eco timing: round 1, 0 setup and 9 hold endpoints missed, 0 and 12 cells swapped
  eco timing: after setup 5.3 ps, hold -4.6 ps

One hold endpoint at FF stays at -4.6 ps after the threshold swaps. The
clock-slew phase swapped four BUFx16f leaves and left 17 clock pins over
60 ps at TT, up to 67.2 ps, which sign-off will count.
