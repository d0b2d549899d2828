Whole sign-off run on the last repair's layout (run top-signoff-8)
=================================================================

``make signoff-buru_tlas SIGNOFF_JOBS=5`` ran every item of
``signoff/buru_tlas.toml`` on the top of run top-eco-6 (the database that
``6_final`` reads), with the views and block timing of run top-models-3,
from 13:25 to 14:38 on 2026-12-25 (73 minutes, DRC last at 4,346 s). From
13:54 on it shared the machine with the flat-scope trial of run top-eco-7.
The tile's own run (run tile-signoff-8) gave SIGNOFF PASS with 27 checks on
the same tile.

A first start of this run at 13:03 gave electrical as failing on a single
item: ``nothing fails under the pending row buru_tlas:electrical: remove
the row``. Every slew and capacitance item passed. The row went from
``signoff/pending`` and the run started again.

Verdict::

  SIGNOFF PASS buru_tlas: 31 passed; not applicable: frozen, antenna, record

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Seconds
   * - lock, rebuilt (4 of 4), size, structure, placement, equiv, crossings,
       design, grid
     - pass
     - 0 to 98
   * - bench (16 of 16), coverage, lvs, parasitics, electrical (13 of 13),
       slack (42 of 42), corners, rtl, power
     - pass
     - 495 to 685
   * - ir, clocks (16 of 16), exceptions, constrained, sdc, routing, macros,
       gatesim (24 of 24), mutants
     - pass
     - 1,420 to 2,827
   * - drc (no marker beyond the stock rules; ``gds/wires`` and
       ``gds/cells`` pass)
     - pass
     - 4,346
   * - levels, goals (3 of 3), faults (5 of 5)
     - pass
     - 0 to 11

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Run top-signoff-6 (layout of run top-eco-3)
   * - Setup at SS, func (ps)
     - +7.9 (``rsp_data[23]`` into ``u_stage/return_data[23]``)
     - +5.6
   * - Hold at FF, SS, TT (ps)
     - +2.6, +10.9, +12.4
     - +0.2, +6.5, +7.8
   * - Worst slew at SS (limit 320 ps)
     - 291.2 ps (``u_broadcast_east/_0915_/Y``)
     - 365.4 ps, 4 pins over
   * - Clock slew at TT (limit 60 ps)
     - 53.5 ps
     - 53.5 ps
   * - Port register skew at SS (limit 50 ps)
     - 39.6 ps
     - 39.5 ps
   * - Static IR drop, VDD and VSS (limit 2%)
     - 1.93% (13.5 mV) and 1.69%
     - 1.93%
   * - Cell area (um2)
     - 7,541.4
     - 7,534.8
   * - Power (mW), of it the SRAMs'
     - 308.7, 266.6
     - 308.7, 266.6
   * - Wire length (um)
     - 1,421,490
     - 1,420,138
   * - Die area (goal at most 162,390 um2)
     - 162,389
     - 162,389

Sign-off's report also gives ``clock_skew_ns`` = 0.124826 ns, which no
item of this configuration judges; the specification's skew target is
judged by ``make check-targets`` on flat timing, which fails it at 124.8 ps
(run flat-timing-4). Flat timing also misses setup at SS by 123.7 ps on
the broadcast into the tiles, which sign-off, timing the tiles by their
views, passes. Both stay in ``signoff/pending``, so ``make signoff`` as a
whole still fails.

``runs/signoff.csv`` holds this run's figures for the top.
