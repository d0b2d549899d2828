ECO stage on the routed top of run top-route-5 (run top-eco-1)
=============================================================

``make build/buru_tlas/6_3_eco.odb`` ran on the routed top of run
top-route-5 (commit 8d265d9) from 16:14. Its extraction is the first timing
of that route on extracted wires. The stage did not finish: its incremental
route stopped twice on ``DRT-1231``, and no final database, GDS or sign-off
run of this top exists.

Extracted timing before the ECO
-------------------------------

From the stage's reports (``6_3_eco.rpt``, ``6_3_hold.rpt``)::

  clock_pins_over_limit_before 42
  clock_pins_over_limit_after 37
  hold_wns_before_slow_ps -43.4
  setup_wns_before_slow_ps -133.1
  hold_wns_before_fast_ps -39.2
  setup_wns_before_fast_ps 169.3

Global route had read +6.9 ps of setup and -1.0 ps of hold after repair
(run top-grt-9). The setup misses at SS on the same extraction, grouped by
start and end (``find_timing_paths``, one path an endpoint):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_ring/u_west``
     - ``u_ring/u_east``
     - 222
     - -133.1
   * - tile ``res_valid``
     - ``u_collect/merge_fields``
     - 12
     - -64.3
   * - ``u_fetch``
     - ``req_addr`` outputs
     - 4
     - -30.6
   * - ``rsp_data`` inputs
     - ``u_stage/return_data``
     - 13
     - -14.0
   * - ``u_bin``
     - ``u_bin``
     - 1
     - -9.1

The ring path runs in one cycle from the west skid buffer through the
command take and the merge select (83 loads on one buffer) to the east skid
buffer, about 575 um. Its data path took 984.7 ps after a launch clock of
577.3 ps, and the capture clock came at 470.2 ps early at the east edge. The
two clock paths part after ``clock_clk_trunk_1``, so the 5% derates act on
about 470 ps of each; the late and early arrivals at the east registers were
545 and 470 ps. Without any clock difference the data path alone still
misses by about 40 ps, so the ring stage got a register stage in the centre
(run ring-centre-1).

The result links from the tiles to ``u_collect`` are a chain of AO21x1 cells
whose routed wires gave them 200 to 280 ps of slew. The ECO stage now sizes
cells for setup on the top before its hold repair
(``flow/buru_tlas/eco_setup.tcl``); that has not run yet.

Clock slew at TT
----------------

The threshold swaps took 42 clock pins over 60 ps at TT down to 37. Gates
(ICGx2) that drive up to 8 registers without a tree gave 63.9 to 103.9 ps,
a BUFx4 group buffer 80.0 ps, and BUFx16f leaves of clusters of 30
registers within 40 um 64.8 to 80.2 ps. The clock-tree stage now uses ICGx4
gates, BUFx8 group buffers and clusters of 20 registers within 30 um.

Hold
----

The worst hold misses are between neighbours on different clock branches.
At FF, ``u_collect/merge_fields[218]`` launched at 271.8 ps and
``u_broadcast_centre/out_data[514]`` captured at 400.6 ps, -39.2 ps. The
branch to ``u_broadcast_centre`` passes trunk stages of 66.2 and 48.4 ps at
FF. The routed trunk wires lie on M6 and M7, but they are long:
``clock_clk_trunk_12`` drives 5 loads over 263 um of wire,
``clock_clk_trunk_16`` 4 loads over 174 um and ``clock_clk_trunk_13`` 7
loads over 157 um, more than the tree's placement estimate, by which the
tree pads its branches. 225 endpoints missed hold at FF and 32 at SS. At
FF, 63 of them are from ``u_dispatcher`` and ``u_collect`` into
``u_broadcast_centre``, and 86 are the result SRAMs' write data pins.

The hold repair inserted 303 cells and ended at -12.7 ps
(``RSZ-0064``, ``u_stage/return_data[450]``), then routed 1,027 nets again,
428 of them on abutting cells:

.. list-table::
   :header-rows: 1

   * - Route attempt
     - Iteration 0
     - Iteration 1
     - End
   * - 1
     - 1,541 violations, 24 min 20 s
     - 67, 22 min 12 s
     - ``DRT-1231`` at the start of iteration 2, pin
       ``u_apb_regs/cfg_scene[36]$_DFF_P_/SE``
   * - 2, without that net's wires
     - 1,610, 23 min 40 s
     - 131, 24 min 23 s
     - ``DRT-1231`` at the start of iteration 2, pin
       ``u_results/gen_bank[1].gen_lane[0].u_ram/u_ram/wd_in[28]``
   * - 3
     - stopped in iteration 0
     -
     -

Neither pin's net had been touched by the repair. Each iteration covered the
whole die at 28 to 31 GB. The stage now keeps a site free beside every new
or changed cell while it legalizes them; that has not run yet.

The make that ran the stage was stopped at 17:18 by a command meant for
another build, and make then deleted ``6_3_eco.odb``, the clock-slew phase's
database. The hold session went on alone until its third route was stopped
by hand. No threshold swap phase, final database or sign-off run followed.
