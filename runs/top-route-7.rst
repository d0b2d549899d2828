Top on the RTL of run config-crossing-1 (runs top-place-19 to top-eco-12)
=========================================================================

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

First ECO stage (run top-eco-8)
-------------------------------

``make build/buru_tlas/6_3_eco.odb`` ran its unchanged scripts on the routed
top. On the extracted wires before the stage, setup read -64.6 ps at SS and
hold -29.3 ps at SS and -21.5 ps at FF. Sizing took setup to +5.4 ps, and
hold repair with a 5 ps margin inserted 325 delay cells, so 1,208 nets were
routed again. The incremental route's violations after each iteration
were 1,886, 102, 74, 9, 9 and 0, in 53 min 53 s with a peak of 34.1 GB.
From the stage's report::

  eco timing: before setup -3.1 ps, hold -9.9 ps
  eco timing: round 1, 2 setup and 8 hold endpoints missed, 5 and 14 cells swapped
  eco timing: after setup 0.5 ps, hold -2.3 ps
  eco timing: 19 swaps written to build/buru_tlas/6_3_eco.odb

Run top-eco-2, the same stage on the layout of run top-route-6, ended at
+5.3 ps of setup and -4.6 ps of hold. The closing stage (``6_4_eco``) works
on these misses next.

Closing stage (run top-eco-9)
-----------------------------

``make build/buru_tlas/6_4_eco.odb`` moved 3 clock drivers toward their
sinks (9 clock pins over 60 ps at TT before), sized 192 drivers for slew
in four rounds, with 4 left over the target (three ``AO21x2`` cells in
``u_collect/gen_west[5].u_link`` that have no stronger cell, and one
``BUFx10``), and inserted 167 cells. In its own timing setup went from
+5.4 to +15.0 ps at SS, hold read +4.2 ps at SS and -2.3 ps at FF, and
1,274 nets (487 of them beside changed cells) were routed again. A first
start of this stage was stopped by the end of a session after its third
iteration; the stage ran again from its start in the next session, from
05:52 to 07:31 on 2026-12-26. The incremental route's violations after
each iteration were 10,514, 844, 517, 58, 21, 19 and 0 (1 h 6 min 37 s,
peak 34.0 GB). After it, on the stage's extraction::

  eco close: hold_wns_routed_slow_ps 0.2
  eco close: setup_wns_routed_slow_ps 13.8
  eco close: hold_wns_routed_fast_ps -5.0
  eco timing: after setup 13.8 ps, hold -2.3 ps
  eco timing: 1 swaps written to build/buru_tlas/6_4_swaps/6_3_eco.odb

The one hold miss left is ``u_stage/return_data[359]`` at FF: the input
buffer of ``rsp_data[359]`` drives a wire with 27.5 ps of delay to the
register, with 204.0 ps of setup slack at SS. ``repair_timing -hold``
stopped on it with ``RSZ-0064`` (Unable to repair all hold checks within
margin) after 190 iterations that did not move it, and the threshold swaps
have no slower cell for its RVT input buffer.

Repeater stage (run top-eco-10)
-------------------------------

``make build/buru_tlas/6_5_eco.odb`` (07:31 to 08:14) found 11 pins over
the 290 ps slew target at SS and put a ``BUFx4f`` repeater midway on each
wire, sized for setup (+13.8 to +19.3 ps), and its hold repair inserted 21
delay cells (32 cells in all, 33 changed, 116 nets routed again, 49 of
them beside changed cells, and the 267 nets of the result SRAM cleared
ahead of the route, as in runs top-eco-5 and top-eco-6). The violations
after each iteration were 1,048, 63, 34, 5, 5 and 0. After the route setup
read -12.6 ps at SS, and the threshold swaps took it to +2.7 ps with 4
cells; hold stayed at -2.3 ps at FF on the same register.

Last repair stage (run top-eco-11)
----------------------------------

The last repair stage (``6_6_eco``) first ran with its script unchanged,
from 08:14; it was stopped during its route, since its script changed (run top-eco-11 is
the second start). From commit 34191da the stage also puts a delay cell
(``HB1xp67`` RVT) beside each pin whose hold slack is under 3 ps at either
corner, where the pin's setup slack is at least 40 ps. A probe of the
changed script on the closing stage's database (``ECO_REPAIR_STOP=plan``,
in a build folder of its own, no route) put in 14 cells and read hold at
FF from -2.3 to +3.6 ps. ``make top-final`` then ran the stage again from
08:22 to 09:12. It found no pin over the slew target, sized for setup
(+2.7 to +16.4 ps at SS), and put in 4 delay cells::

  eco repair: u_stage/return_data[359]$_DFF_P_/D, hold -2.3 ps and setup 204.0 ps, gets eco_repair_hold_126412, hold now -13.8 ps
  eco repair: u_stage/return_data[304]$_DFF_P_/D, hold 1.0 ps and setup 200.5 ps, gets eco_repair_hold_226413, hold now 31.0 ps
  eco repair: u_stage/return_data[359]$_DFF_P_/D, hold -13.8 ps and setup 208.6 ps, gets eco_repair_hold_326414, hold now -1.7 ps
  eco repair: u_stage/return_data[359]$_DFF_P_/D, hold -1.7 ps and setup 180.2 ps, gets eco_repair_hold_426415, hold now 10.1 ps

The timer drops the extracted wire of a net whose pins change, so
``return_data[359]`` read 11.5 ps worse after its first cell, without the
27.5 ps wire, and got three cells in all. Its setup slack at SS, 180.2 ps
before the last cell, covers them. 7 cells changed, 23 nets (8 beside
changed cells) and the result SRAM's 267 nets were routed again; the
violations after each iteration were 478, 15, 2 and 0 (44 min 36 s, peak
31.7 GB). After the route and extraction::

  eco repair: route_violations 0
  eco repair: hold_wns_routed_slow_ps 6.5
  eco repair: setup_wns_routed_slow_ps 16.4
  eco repair: hold_wns_routed_fast_ps 3.6
  eco repair: setup_wns_routed_fast_ps 202.6

The ``slew_pins_over_limit_routed`` line counts 3,749 pins, all of them
tile input pins, to which the session's design-wide limit applies and
sign-off's electrical item does not (as in run top-eco-6).

First sign-off run (run top-signoff-9, stopped)
-----------------------------------------------

``make top-final`` ended at 09:20. From sign-off's extraction (``signoff
run signoff/buru_tlas.toml --only parasitics``), ``make top-views`` and
``make top-model-timing`` wrote the views and block timing, ``make
top-views-copy`` copied the views, and ``make signoff-buru_tlas
SIGNOFF_JOBS=5`` started at 09:33. Every item that ended passed but one::

  FAIL  slack        41 of 42 items passed, 348 s
        fail setup/func/SS: -0.006655 ns (at least 0), rsp_data[317] to u_stage/return_data[317]$_DFF_P_/D; 3 of 27075 endpoints miss, by 0.0166 ns in all

Sign-off counts the input budget of ``rsp_data[317]`` at SS from
``u_ring/u_east/ring_out_data[202]``, whose clock arrives at 532.5 ps; the
last repair stage had counted it from ``u_stage/return_data[346]`` at
506.5 ps, and read +16.4 ps. The path runs from the port through
``hold20566`` (``HB4xp67`` RVT, 185.9 ps at SS, put in at global route)
and ``wire10045`` (``BUFx6f``) to the register. Every ECO session reads the
constraints before its extraction, so ``at_mean_arrival`` chose its
reference register on arrivals without wires.

Items that passed before the run was stopped at 10:02, for the layout
with the budget stage below: lock, rebuilt, size, structure, placement,
crossings, design, grid, equiv, parasitics, bench (16 of 16), electrical
(13 of 13), rtl, corners, coverage, lvs, power, clocks (16 of 16),
exceptions, constrained, sdc, macros, ir (static, VDD and VSS over 27 pin
shapes each on M9) and gatesim (24 of 24). DRC, routing, mutants, levels,
goals and faults had not ended.

Budget stage (run top-eco-12)
-----------------------------

A stage of its own (``6_7_eco``, ``flow/buru_tlas/eco_budget.tcl``,
commit 3c0de50) now runs between the last repair stage and the final
stage. It reads the last repair stage's extraction first and the
constraints after it, so that the port budgets count from the register
whose clock arrives nearest the mean on the extracted wires, and swaps
cells to a faster threshold of the same footprint on each path under
10 ps of setup, where the cell's output keeps 25 ps of hold (and the
reverse for hold under 3 ps). No wire changes. It ran from 09:55 to
10:00::

  eco budget: reference_register clk,u_results/read_bank$_DFF_P_/CLK
  eco budget: setup_wns_before_slow_ps -5.4
  eco budget: round 1: 23 setup and 0 hold endpoints under their margins, 53 and 0 cells swapped, setup 11.1 ps, hold 8.2 ps
  eco budget: swaps_kept 53
  eco budget: hold_wns_after_slow_ps 8.2
  eco budget: setup_wns_after_slow_ps 11.1
  eco budget: hold_wns_after_fast_ps 8.3

The 53 swaps are 30 ``HB4xp67`` delay cells from RVT to LVT, 14
``BUFx6f`` and 7 ``BUFx2`` from LVT to SLVT, and 2 ``BUFx16f`` from RVT
to LVT. The final stage then ran again (to 10:02).

Tile sign-off on the rebuilt tile (run tile-signoff-9)
-------------------------------------------------------

The tile was rebuilt from synthesis in the same build folder as this top
(its RTL did not change). ``make signoff-xform_tile SIGNOFF_JOBS=4`` ran
``signoff run signoff/xform_tile.toml -j 4 --record`` on it in 19 min 9 s
(peak 5.7 GB), beside the closing stage's route::

  PASS  slack        30 of 30 items passed, 211 s
  PASS  drc          3 of 3 items passed, 1097 s
  PASS  mutants      2 of 2 items passed, 1143 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS xform_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +40.2 ps at SS and hold +16.4 ps, against +34.4 and +17.5 ps in
run tile-signoff-8; the rebuilt tile is therefore not the same layout as
that run's. Wire length is 136,847 um and
power 14.91 mW. ``runs/signoff.csv`` holds these figures.

Sign-off
--------

The whole sign-off run on the budget stage's layout gave SIGNOFF PASS with
31 items (run top-signoff-10, ``runs/top-signoff-10.rst``), which also
holds the project's own checks, flat timing (run flat-timing-5) and the
hand-off on this layout.
