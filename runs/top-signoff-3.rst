Sign-off of the top with the ring's centre register (run top-signoff-3)
=====================================================================

``make build/buru_tlas/6_final.gds`` finished the routed top of run
top-eco-2 (commit 348b935 in effect, in a build folder of its own with the
tile's current databases and sign-off report copied in), and ``make
signoff-buru_tlas`` ran on it from 21:01. The clone it ran in has no
specification lock beside it, so the lock item read N/A there; ``signoff
run --only lock`` in the project's own checkout passes (2 of 2).

Items, in the order the run reported them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Against run top-signoff-2
   * - size, structure, placement, equiv, design, grid, crossings, rtl,
       power, parasitics, corners, bench, coverage, exceptions,
       constrained, sdc, macros, gatesim, mutants
     - PASS
     - as before
   * - lvs
     - 7 of 8; the eighth only says that the pending row
       ``buru_tlas:lvs`` has nothing left to cover
     - 13 shorts
   * - routing
     - 6 of 7; the seventh only says that the pending row
       ``buru_tlas:routing`` has nothing left to cover
     - 243 router markers
   * - ir
     - 2 of 3; the third only says that the pending row ``buru_tlas:ir``
       has nothing left to cover. VDD 1.93% (13.5 mV), VSS 1.69%
       (11.8 mV) against the top's 2%
     - 4.72% and 2.48%
   * - slack
     - 39 of 42: setup -1.7 ps at SS on 2 of 27,049 endpoints
       (``rsp_data[38]`` into ``u_stage/return_data[38]``), hold -4.6 ps
       at FF on 1 of 26,835 (``u_broadcast_centre/out_data[462]`` into
       ``u_broadcast_east/out_data[462]``), in both modes
     - -45.0 ps on 84 and -29.1 ps on 44
   * - clocks
     - 14 of 16: clock slew 67.2 ps at TT on 15 of 8,822 pins
       (``u_broadcast_centre/out_data[485]``) against 60, in both modes;
       port register skew passes
     - 129.9 ps on 91 pins; port skew 68.1 ps on 432
   * - electrical
     - 11 of 13: 53 pins over 320 ps of slew at SS in both modes, worst
       ``u_broadcast_west/_0754_/Y`` at 368.7 ps
     - 766 pins, worst 552 ps

The removed pending rows (lvs, routing, ir) are the ones that this run
found nothing under. The slack, clocks and electrical rows now give this
run's figures.

From the run's own lines::

  FAIL  lvs          7 of 8 items passed, 756 s
          fail pending/*: nothing fails under the pending row buru_tlas:lvs: remove the row
  OPEN  slack        39 of 42 items passed, 787 s
          fail setup/func/SS: -0.001685 ns (at least 0), rsp_data[38] to u_stage/return_data[38]$_DFF_P_/D; 2 of 27049 endpoints miss, by 0.003293 ns in all
          fail hold/func/FF: -0.004615 ns (at least 0), u_broadcast_centre/out_data[462]$_DFF_P_/QN to u_broadcast_east/out_data[462]$_DFF_P_/D; 1 of 26835 endpoints miss, by 0.004615 ns in all
  FAIL  ir           2 of 3 items passed, 1131 s
  OPEN  clocks       14 of 16 items passed, 1486 s
          fail slew/func/TT: 67.198 ps (at most 60), u_broadcast_centre/out_data[485]$_DFF_P_/CLK; 15 of 8822 pins over
  FAIL  routing      6 of 7 items passed, 2583 s
  PASS  gatesim      24 of 24 items passed, 2680 s
  PASS  mutants      2 of 2 items passed, 3821 s

Not finished when this record was written (at 64 minutes into the run):
drc, levels, goals, faults and record, and so the run's verdict.
Flat timing, the target check, the model views and the hand-off checks
were not run on this top.

DRC of the same layout (run top-drc-1)
--------------------------------------

The session that ran top-signoff-3 ended before its drc item did, so the
drc group ran again by itself on the same GDS (``6_final.gds`` of run
top-eco-2), at six jobs::

  signoff run signoff/buru_tlas.toml --only drc --out build/exp/drc-route6 -j 6

It found no marker outside the rules that stock blocks break too, on the
same 337 of 1,682 windows. The grid's V6.S and M6.W.2 markers and the
spine window's markers of run top-signoff-2 are gone::

  FAIL  drc          3 of 4 items passed, 2570 s
          fail pending/*: nothing fails under the pending row buru_tlas:drc: remove the row
          note: the deck ran on 337 of the die's 1682 windows; --seed draws others
          note: 203928 markers lie in 19 rules that stock blocks break too, and are not judged

The drc pending row is removed. Levels, goals, faults and the record item
of top-signoff-3 were not run on this layout.
