Whole sign-off run on the closing ECO's layout (run top-signoff-6)
==================================================================

``make signoff-buru_tlas SIGNOFF_JOBS=5`` at commit 2d971fa ran every item
of ``signoff/buru_tlas.toml`` on the top of run top-eco-3 (the database that
``6_final`` reads; the repeater stage of run top-eco-4 wrote none). It took
72 minutes, from 07:44 to 08:56, with DRC last at 3,800 s, beside the
clock-tree and global-route stages of run tile-slew-2 in another build. The
tile's own run at commit dfe777e (run tile-signoff-8) gave SIGNOFF PASS with
27 checks, as run tile-signoff-7 did on the same tile.

Verdict::

  SIGNOFF OPEN buru_tlas (not signed off): 30 passed; open: electrical; not applicable: frozen, antenna, record

Every item but ``electrical`` passes, and ``electrical`` is open only on the
``buru_tlas:electrical`` row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Seconds
   * - lock, rebuilt (4 of 4), size, structure, placement, equiv, crossings,
       design, grid
     - pass
     - 0 to 100
   * - rtl, parasitics, slack (42 of 42), corners, bench (16 of 16)
     - pass
     - 291 to 427
   * - electrical
     - open, 7 of 13 items
     - 294
   * - lvs, power, coverage, macros, clocks, constrained, exceptions, sdc
     - pass
     - 503 to 971
   * - ir, gatesim (24 of 24), routing, mutants
     - pass
     - 1,227 to 2,540
   * - drc (no marker beyond the 19 stock rules, 203,544 markers in those,
       337 of 1,682 windows)
     - pass
     - 3,800
   * - levels, goals (3 of 3), faults (5 of 5)
     - pass
     - 0 to 8

The six failing electrical items are slew in both modes at each corner::

  fail slew/func/SS: 4 pins over; worst place12783/A 0.3654 ns (at most 0.32), place13688/A 0.36 ns (at most 0.32)
  fail slew/func/TT: 3 pins over; worst place12783/A 0.3463 ns (at most 0.32), place13688/A 0.3389 ns (at most 0.32)
  fail slew/func/FF: 2 pins over; worst place12783/A 0.3366 ns (at most 0.32), place13688/A 0.3281 ns (at most 0.32)

with the same figures in the shift mode.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Run top-signoff-4 (layout of top-eco-2), where recorded
   * - Setup at SS, func (ps)
     - +5.6
     - -1.7
   * - Hold at FF (ps)
     - +0.2
     - -4.6
   * - Hold at SS, TT (ps)
     - +6.5, +7.8
     -
   * - Port register skew (ps)
     - 39.5
     -
   * - Clock slew, worst (ps)
     - 53.5
     -
   * - Cell area (um2)
     - 7,534.8
     - 7,521.4
   * - Power (mW), of it the SRAMs' (mW)
     - 308.7, 266.6
     - 308.8
   * - Static IR drop on VDD
     - 1.93% (13.5 mV)
     - 1.93%
   * - Wire length (um)
     - 1,420,138
     - 1,419,020
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     -

Sign-off's report also gives a ``clock_skew_ns`` figure of 0.124971 ns
(125.0 ps), which no item of this configuration judges; the
specification's skew target is judged by ``make check-targets`` on flat
timing, which fails it at 125.0 ps (run flat-timing-3).

The surviving mutants are the two listed in the README
(``rtl/fp32_mul.sv:251`` and ``rtl/scene_setup.sv:449``).

``runs/signoff.csv`` holds this run's figures for the top and those of run
tile-signoff-8 for the tile.
