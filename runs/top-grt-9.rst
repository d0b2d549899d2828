Top through global route with resistance-aware layers (runs top-place-17, top-cts-11 and top-grt-9)
====================================================================================================

The tile's rebuild (run tile-signoff-6) gave the top new views, so the top
ran again from its synthesis statistics. Its one change is the routing
stage's resistance-aware layer assignment (``flow/buru_tlas/route.tcl``).
In the routed top of run top-route-4, the ring's flit path missed setup by
113.5 ps at SS. Its eight repeater nets ran 60 to 130 um each, and most of
that wire lay on M2 to M4. For example, ``ring_east_repeater_1565_net`` had
63.0 um on M2, and ``ring_east_repeater_1568_net`` had 76.0 um on M2 and
52.4 um on M3. The repeaters took 80 to 98 ps each.

``make build/buru_tlas/6_2_grt.odb`` ran from synthesis statistics to
global route in 64 min 25 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-17
     - top-cts-11
     - top-grt-9
   * - Setup WNS at SS (ps)
     - -47.9
     - -24.0
     - +6.9
   * - Setup TNS (ps)
     - -74.4
     - -167.7
     - 0
   * - Hold WNS at SS / FF (ps)
     -
     - +11.2 / +0.3
     - +3.9 / -1.0
   * - Clock insertion at SS, mean over the top's registers (ps)
     -
     - 501.8 (486.3 to 523.8)
     -
   * - Skew over every register at SS / FF, tree estimate (ps)
     -
     - 37.5 / 47.9
     -

The first pass of the global route left 5 overflows (``Max H / Max V /
Total Overflow`` reads ``1 / 0 / 5``) and read -152.6 ps of setup and
-46.1 ps of hold before repair. Repair resized 806 cells and inserted 470
buffers for slew and capacitance, then fixed setup and inserted 753 hold
buffers (its last line ``final | 0 | 753 | ... | 10.003 | 0.000``). The
incremental route after repair ended with ``GRT-0115`` (congestion left);
it printed no overflow count, and no congestion report was written for it.

Not run on this database: the spine window check (``make
track-budget``), the detailed route, the ECO stage, GDS and sign-off. So it
is not known yet whether this global route routes clean in detail, or
whether the ring path's setup survives the route.

The hold ECO now also routes again the nets of cells that abut a new or
changed cell, and routes once more without the wires of every net in a
violation that the router leaves. Its neighbour search was run once, on the
tile's final database with eleven cells taken as changed (32 nets found in
341 ms), but the stage itself has not run on a top with these steps.

Detailed route (run top-route-5)
--------------------------------

``make build/buru_tlas/6_2_route.odb`` then routed top-grt-9 in detail on
14 threads in 67 min 58 s. The router's violations after each iteration
were 34,496, 5,493, 4,519, 359, 86, 26, 9, 9 and 0. So this global route,
with congestion left after repair, also routes clean, 19 min slower than
top-route-4. The routed database has not been extracted or timed, and the
ECO stage, GDS and sign-off have not run on it.
