Whole sign-off run on the crossing change's layout (run top-signoff-10)
=======================================================================

``make signoff-buru_tlas SIGNOFF_JOBS=8`` ran every item of
``signoff/buru_tlas.toml`` on the top of run top-eco-12 (the budget stage,
the database that ``6_final`` now reads; ``runs/top-route-7.rst``), on the
RTL of run config-crossing-1, with the views and block timing that ``make
top-views`` and ``make top-model-timing`` wrote from sign-off's extraction
(``signoff run signoff/buru_tlas.toml --only parasitics``). It ran from
10:14 to 11:03 on 2026-12-26 (49 min 25 s, peak 17.6 GB). The tile's run on
the tile of the same build is run tile-signoff-9 (SIGNOFF PASS, 27
checks). Sign-off's output::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 35 s
  PASS  placement    4 of 4 items passed, 38 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  design       14 of 14 items passed, 78 s
  PASS  equiv        6 of 6 items passed, 83 s
  PASS  crossings    7 of 7 items passed, 84 s
  PASS  grid         7 of 7 items passed, 97 s
  PASS  coverage     6 of 6 items passed, 129 s
  PASS  rtl          6 of 6 items passed, 148 s
  PASS  bench        16 of 16 items passed, 148 s
  PASS  parasitics   3 of 3 items passed, 259 s
  PASS  electrical   13 of 13 items passed, 259 s
  PASS  slack        42 of 42 items passed, 260 s
  PASS  corners      11 of 11 items passed, 260 s
  PASS  power        4 of 4 items passed, 457 s
  PASS  macros       19 of 19 items passed, 576 s
  PASS  lvs          7 of 7 items passed, 601 s
  PASS  gatesim      24 of 24 items passed, 769 s
  PASS  ir           2 of 2 items passed, 891 s
  PASS  clocks       16 of 16 items passed, 966 s
  PASS  exceptions   3 of 3 items passed, 966 s
  PASS  constrained  19 of 19 items passed, 966 s
  PASS  sdc          21 of 21 items passed, 967 s
  PASS  routing      6 of 6 items passed, 1934 s
  PASS  mutants      2 of 2 items passed, 1954 s
  PASS  drc          3 of 3 items passed, 2944 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 8 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS buru_tlas: 31 passed; not applicable: frozen, antenna, record

Notes that sign-off gave with these items: DRC ran its deck on 337 of the
die's 1,682 windows, and 201,943 markers lie in 19 rules that stock blocks
break too, which it does not judge; the SRAMs are black boxes taken as
their LEF pins in LVS and DRC; the IR drop is static, with ideal supplies
at VDD's and VSS's 27 pin shapes each on M9; ``rtl`` compared only with
``scan_en`` and ``test_mode`` at 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Run top-signoff-8 (layout of commit 6ce5a1c)
   * - Setup at SS, func (ps)
     - +9.9 (``rsp_data[7]`` into ``u_stage/return_data[7]``)
     - +7.9
   * - Hold at FF, SS, TT (ps)
     - +8.3, +8.2, +11.6
     - +2.6, +10.9, +12.4
   * - Worst slew at SS (limit 320 ps)
     - 295 ps (``u_broadcast_west/_0980_/Y``)
     - 291.2 ps
   * - Clock slew at TT (limit 60 ps)
     - 54.6 ps
     - 53.5 ps
   * - Port register skew at SS (limit 50 ps)
     - 36.1 ps
     - 39.6 ps
   * - Static IR drop, VDD and VSS (limit 2%)
     - 1.93% (13.5 mV) and 1.68% (11.8 mV)
     - 1.93% and 1.69%
   * - Cell area (um2)
     - 7,519.9
     - 7,541.4
   * - Placed cells, utilization
     - 50,910, 64.5%
     -
   * - Power (mW), of it the SRAMs'
     - 308.3, 266.4
     - 308.7, 266.6
   * - Wire length (um), vias
     - 1,412,930, 760,291
     - 1,421,490
   * - Coverage; mutants caught, all and control
     - 100% lines and branches; 96.7% and 95.0%
     -
   * - Die area (goal at most 162,390 um2)
     - 162,389
     - 162,389

Sign-off's report also gives ``clock_skew_ns`` = 0.104912 ns, which no
item of this configuration judges; the specification's skew target is
judged by ``make check-targets`` on flat timing (below).
``runs/signoff.csv`` holds this run's figures for the top.

The project's own checks on this layout
---------------------------------------

Beside the run, on its final netlists, extraction and effective
constraints, and on the views it checked:

- ``make signoff-model-arcs``: 5,352 view arcs a corner agree with the
  block's own timing; the largest differences are 4.6 ps at SS, 3.1 ps at
  TT and 2.3 ps at FF (clock to ``wr_data[235]``), against 10.
- ``make signoff-ring-pins``: all 258 ring pin pairs match.
- ``make signoff-pin-order``: before the pin order file was written again,
  848 of its 2,183 shapes differed from the new abstract. The pin placer
  put the pins of the new floorplan within the same regions but in another
  order: on the north edge ``pclk`` moved and the APB pins after it
  shifted by one 96 nm slot, and on the south edge the L2 request, response
  and write pins were reordered. ``make top-pin-order`` wrote the file again
  from this layout (``flow/buru_tlas/pin_order.csv``), as after run
  top-eco-2, and the check then passes on all 2,183 shapes. An integrator
  who placed against the earlier file must take the new one; the ring
  pins, which abutment needs, did not move.
- ``make signoff-crossbar``: all 107 M7 stripes free in the abstract.
- ``make signoff-track-budget`` and ``make signoff-fourstate`` pass.
- ``make top-abut``: two abutted copies meet setup on every ring path with
  at least 261.4 ps at SS and hold with at least 135.8 ps at FF (run
  top-signoff-8's layout: 329.1 and 130.0 ps).
- ``make signoff-scan-shift``: all 56 top chains and 4 tile chains flush
  without a failure.
- ``make handoff``: PASS, 12 files, and the views it writes again from
  sign-off's extraction equal those committed in ``views/`` byte for byte.

Flat timing (run flat-timing-5)
-------------------------------

``make signoff-flat-timing`` timed the top and its twelve tiles flat on
both levels' sign-off netlists and extraction, under sign-off's effective
constraints, one corner a session::

  flat timing: func slow FAIL (setup, skew)
  FAIL setup WNS -73.5 ps, TNS -848.3 ps
  FAIL skew 119.0 ps, from 441.3 (u_bin/u_write/skid_data[275]$_DFF_P_/CLK) to 560.4, at most 100
  PASS insertion 560.4 ps at the latest register (gen_tile[11].u_tile/g_lane[2].u_lane/upper_hold[25]$_DFF_P_/CLK), at most 595
  flat timing: shift slow FAIL (skew)
  flat timing: func fast PASS
  PASS hold WNS 8.3 ps, TNS 0.0 ps
  PASS skew 92.1 ps, from 269.4 (u_ring/u_centre/skid_data[69]$_DFF_P_/CLK) to 361.5, at most 100
  flat timing: shift fast PASS

The worst setup paths end at the tiles' input registers
(``gen_tile[10].u_tile/input_data[215]`` at -73.5 ps), as on the earlier
layouts, where the broadcast reaches the tile pins with a slew that the
tile views do not model. Against run flat-timing-4 (-123.7 ps, TNS
-4,203.2 ps, skew 124.8 ps) the miss is smaller, but it is still a miss.
``make signoff-check-targets`` then passes every target but the skew::

  PASS xform_tile SLVT share 24.6% of cells, at most 32%
  PASS buru_tlas SLVT share 16.7% of cells, at most 32%
  PASS clock insertion 560.4 ps at the latest register, at most 595 (4 of 4 flat timing reports)
  FAIL clock skew 119.0 ps over every register, at most 100 (4 of 4 flat timing reports)
  PASS 0 of 22 channels between macros wider than 12 um, widest 9.950 um
  PASS die 574.992 x 282.420 um, aspect 2.04, 1.8 to 2.2

Both stay in ``signoff/pending``, so ``make signoff`` as a whole still
fails.
