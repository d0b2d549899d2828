Flat timing on the last repair's layout (run flat-timing-4)
==========================================================

Flat timing times the routed top of run top-eco-6 with each of the twelve
tile copies as the tile's own netlist and parasitics. The top's netlist,
parasitics and effective constraints are those of the whole sign-off run
top-signoff-8 on that layout, read while that run went on (they were
written in its first eleven minutes), and the tile's those of run
tile-signoff-8. The four sessions ran one after another at two threads
each, from 13:36 to 13:48 on 2026-12-25::

  make flat-timing FLAT_OUT=build/exp/flat-eco6

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func, SS
     - -123.7 (TNS -4,203.2)
     - +10.9
     - 585.3
     - 124.8 (fail)
   * - shift, SS
     - +4,740.1
     - +10.9
     - 585.3
     - 124.8 (fail)
   * - func, FF
     - +159.4
     - +2.6
     - 369.4
     - 96.6
   * - shift, FF
     - +5,068.1
     - +2.6
     - 369.4
     - 96.6

The two repair stages (runs top-eco-5 and top-eco-6) aimed at sign-off's
slew item and moved neither class that flat timing fails on, against run
flat-timing-3 (-124.1 ps, 125.0 ps):

- Setup at SS still misses on the broadcast into the tiles' ``ld_data``
  pins (run flat-timing-2 gives the cause).
- Skew at SS is 124.8 ps, from ``u_bin/capture_morton[10]`` at 460.5 ps to
  ``u_broadcast_west/out_data[573]`` at 585.3 ps, both top registers. The
  tiles' registers lie within 505.4 to 558.7 ps, the SRAMs' clock pins
  within 471.5 to 557.8 ps.

``make check-targets`` on these four reports and the final databases
(``FLAT_OUT=build/exp/flat-eco6``) fails only on the skew::

  PASS clock insertion 585.3 ps at the latest register, at most 595 (4 of 4 flat timing reports)
  FAIL clock skew 124.8 ps over every register, at most 100 (4 of 4 flat timing reports)
  targets: 1 failed

All other targets of that check pass (utilization, SLVT shares of 24.6%
and 17.2%, the M7 crossbar stripes, the ring pin pairs, channels and the
outline). The trial of run top-eco-7, which aims at both misses, routed
clean but missed setup at the top by 75.6 ps at SS, so no flat timing ran
on it.
