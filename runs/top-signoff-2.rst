Top whole sign-off on the routed top (run top-signoff-2)
=======================================================

``make signoff-buru_tlas SIGNOFF_JOBS=10``, that is ``signoff run
signoff/buru_tlas.toml --out build/signoff/buru_tlas -j 10 --record``
(signoff 1.6d), on the top of run top-route-3 (RTL of commit 5f4a2b9, 243
router violations left, threshold swaps applied, GDS merged with the routed
tile's). It took 52 minutes, and drc was the last check to end (3,097 s).
The verdict::

  SIGNOFF FAIL buru_tlas (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, power, parasitics, levels; open: crossings, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Items, as the run printed them, without its notes and with the pending
rows' text cut off (lines cut to 200 characters)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 49 s
  PASS  placement    4 of 4 items passed, 60 s
  PASS  design       14 of 14 items passed, 71 s
  FAIL  structure    7 of 8 items passed, 94 s
          fail pending/*: nothing fails under the pending row buru_tlas:structure: remove the row
  PASS  bench        14 of 14 items passed, 120 s
  FAIL  equiv        6 of 7 items passed, 130 s
          fail pending/*: nothing fails under the pending row buru_tlas:equiv: remove the row
  OPEN  crossings    1 of 2 items passed, 141 s
          fail unlisted/func: 243 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.stage2 (pclk), rst_n (asynchronous) to u_core_reset_west.stage2 (clk), u_apb_regs.acknowledg
  PASS  grid         7 of 7 items passed, 152 s
  PASS  coverage     6 of 6 items passed, 267 s
  FAIL  rtl          6 of 7 items passed, 411 s
          fail pending/*: nothing fails under the pending row buru_tlas:rtl: remove the row
  FAIL  parasitics   3 of 4 items passed, 420 s
          fail pending/*: nothing fails under the pending row buru_tlas:parasitics: remove the row
  OPEN  electrical   7 of 13 items passed, 430 s
          fail slew/func/SS: 766 pins over; worst place10629/A 0.5516 ns (at most 0.32), place11019/A 0.5401 ns (at most 0.32)
          fail slew/func/TT: 34 pins over; worst place10629/A 0.4949 ns (at most 0.32), place11019/A 0.4862 ns (at most 0.32)
          fail slew/func/FF: 24 pins over; worst place10629/A 0.4641 ns (at most 0.32), place11019/A 0.4569 ns (at most 0.32)
          fail slew/shift/SS: 766 pins over; worst place10629/A 0.5516 ns (at most 0.32), place11019/A 0.5401 ns (at most 0.32)
          fail slew/shift/TT: 34 pins over; worst place10629/A 0.4949 ns (at most 0.32), place11019/A 0.4862 ns (at most 0.32)
          fail slew/shift/FF: 24 pins over; worst place10629/A 0.4641 ns (at most 0.32), place11019/A 0.4569 ns (at most 0.32)
  FAIL  gatesim      20 of 21 items passed, 434 s
          fail pending/*: nothing fails under the pending row buru_tlas:gatesim: remove the row
  OPEN  slack        34 of 42 items passed, 435 s
          fail setup/func/SS: -0.045012 ns (at least 0), rsp_data[143] to u_stage/return_data[143]$_DFF_P_/D; 84 of 26011 endpoints miss, by 1.108 ns in all
          fail output_setup/func/SS: -0.006613 ns (at least 0), u_fetch/req_addr[46]$_DFF_P_/QN to req_addr[46]; 2 of 735 endpoints miss, by 0.01087 ns in all
          fail hold/func/SS: -0.006727 ns (at least 0), u_broadcast_centre/out_data[301]$_DFF_P_/QN to u_broadcast_west/out_data[301]$_DFF_P_/D; 4 of 25797 endpoints miss, by 0.01293 ns in all
          fail hold/func/TT: -0.017197 ns (at least 0), u_dispatcher/u_broadcast/out_data[293]$_DFF_P_/QN to u_broadcast_centre/out_data[293]$_DFF_P_/D; 11 of 25797 endpoints miss, by 0.09024 ns in all
          fail hold/func/FF: -0.029093 ns (at least 0), u_dispatcher/u_broadcast/out_data[293]$_DFF_P_/QN to u_broadcast_centre/out_data[293]$_DFF_P_/D; 44 of 25797 endpoints miss, by 0.4074 ns in all
          fail hold/shift/SS: -0.006727 ns (at least 0), u_broadcast_centre/out_data[301]$_DFF_P_/QN to u_broadcast_west/out_data[301]$_DFF_P_/D; 4 of 25784 endpoints miss, by 0.01293 ns in all
          fail hold/shift/TT: -0.017197 ns (at least 0), u_dispatcher/u_broadcast/out_data[293]$_DFF_P_/QN to u_broadcast_centre/out_data[293]$_DFF_P_/D; 11 of 25784 endpoints miss, by 0.09024 ns in all
          fail hold/shift/FF: -0.029093 ns (at least 0), u_dispatcher/u_broadcast/out_data[293]$_DFF_P_/QN to u_broadcast_centre/out_data[293]$_DFF_P_/D; 44 of 25784 endpoints miss, by 0.4074 ns in all
  PASS  corners      11 of 11 items passed, 437 s
  PASS  macros       19 of 19 items passed, 504 s
  FAIL  power        4 of 5 items passed, 543 s
          fail pending/*: nothing fails under the pending row buru_tlas:power: remove the row
  OPEN  lvs          6 of 7 items passed, 917 s
          fail shorts: 13 shorts: VDD to dispatch_config[153] to east_data[118] to east_data[273], VSS to dispatch_config[92] to east_data[154] to east_data[180], gen_tile[0].tile_load_data[12] to job_o
  PASS  mutants      2 of 2 items passed, 943 s
  OPEN  ir           0 of 2 items passed, 1239 s
          fail drop/VDD: 4.7163 % (at most 2), 33 mV at clkbuf_0_u_bin/bin_clk_part1 (287.712, 69.93)
          fail drop/VSS: 2.484 % (at most 2), 17.4 mV at gen_tile[3].u_tile (122.31, 117.09)
  PASS  exceptions   3 of 3 items passed, 1278 s
  OPEN  clocks       13 of 16 items passed, 1279 s
          fail port_skew/func/SS/clk: 0.068144 ns (at most 0.05), u_stage/return_data[67]$_DFF_P_/CLK at 0.4175, mean 0.4857; 432 of 1818 port registers over
          fail slew/func/TT: 129.86 ps (at most 60), u_bin/bin_known[212]$_SDFFE_PP0P_/CLK; 91 of 8305 pins over
          fail slew/shift/TT: 129.86 ps (at most 60), u_bin/bin_known[212]$_SDFFE_PP0P_/CLK; 91 of 8305 pins over
  PASS  constrained  19 of 19 items passed, 1279 s
  PASS  sdc          21 of 21 items passed, 1281 s
  OPEN  routing      4 of 19 items passed, 2386 s
          fail rules/Lef58CutSpacingTable/V3: 9 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: VDD and net12956 at 214.340 174.663 um, VDD and u_build_ctrl/u_scene_setup/_0461_ at 19
          fail rules/Lef58EolKeepOut/M2: 42 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: clknet_2_0__leaf_u_job_queue/entry_clk_part2 and inst:u_job_queue/dispatch_config[88]$_DFF_
          fail rules/Lef58EolKeepOut/M3: 12 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: VDD and job_origin_half[56] at 214.347 178.446 um, VDD and net13140 at 208.947 176.826 um, 
          fail rules/Lef58EolKeepOut/M4: 33 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: VDD and u_build_ctrl/u_scene_setup/_0461_ at 198.144 174.675 um, VDD and u_build_ctrl/u_sce
          fail rules/Lef58SpacingEndOfLine/M2: 13 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: clknet_2_0__leaf_u_job_queue/entry_clk_part2 and inst:u_job_queue/dispatch_config[88]
          fail rules/Lef58SpacingEndOfLine/M3: 4 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: VDD and job_origin_half[56] at 214.346 178.446 um, VSS and net21657 at 214.070 178.224
          fail rules/Lef58SpacingEndOfLine/M4: 5 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: clknet_4_11__leaf_u_broadcast_centre/data_clk_part10 and net14162 at 214.692 177.516 u
          fail rules/Metal_Spacing/M2: 6 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: clock_clk_trunk_10_net and inst:u_dispatcher/u_broadcast/out_data[85]$_DFF_P_ at 214.335 177.2
          fail rules/Metal_Spacing/M3: 21 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: VDD and dispatch_config[94] at 219.656 179.010 um, VDD and east_data[154] at 203.456 176.867 
          fail rules/Metal_Spacing/M4: 33 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: VDD and centre_data[289] at 214.302 168.765 um, VDD and east_data[178] at 208.902 176.289 um,
          fail rules/Metal_Spacing/M6: 2 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: VSS and net12930 at 214.110 177.769 um, VSS and net14015 at 214.110 176.167 um
          fail rules/Short/M2: 16 in /var/cache/buru-build/signoff/buru_tlas/routing/violations.txt: broadcast_data[22] and net21657 at 213.813 178.317 um, broadcast_data[56] and net21657 at 213.957 178
          and 3 more in report.json
  OPEN  drc          3 of 11 items passed, 3097 s
          fail rule/M4.AUX.3: 56 of 'M4 may not bend' at (214.25, 175.78) in buru_tlas, (214.35, 175.78) in buru_tlas, (214.25, 176.30) in buru_tlas and 53 more; stock blocks have none
          fail rule/M4.S.1: 58 of 'Min. vertical spacing between M4 : 24nm' at (208.90, 176.30) in buru_tlas, (208.90, 176.28) in buru_tlas, (208.71, 176.05) in buru_tlas and 55 more; stock blocks have 
          fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (215.84, 179.34) in buru_tlas, (215.84, 179.34) in buru_tlas, (213.72, 179.82) in buru_tlas and 7 more; stock blocks have
          fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (214.11, 176.17) in buru_tlas, (214.11, 176.16) in buru_tlas; stock blocks have none
          fail rule/M6.W.2: 1294 of 'Max. vertical width of M6 : 640nm' at (208.71, 176.96) in buru_tlas, (214.11, 176.96) in buru_tlas, (208.90, 180.16) in buru_tlas and 1291 more; stock blocks have no
          fail rule/V3.S.1: 1 of 'Min. spacing between V3 instances on parallel M4 tracks, if they are not aligned with each other : 27nm' at (198.14, 174.69) in buru_tlas; stock blocks have none
          fail rule/V3.S.2: 4 of 'Min. corner-to-corner spacing between two V3 instances—both with a 5 nm M4 end-cap : 23nm' at (225.06, 180.07) in buru_tlas, (225.06, 180.07) in buru_tlas, (198.14, 174
          fail rule/V6.S.1-2-3: 77429 of 'Min. spacing between V6 : 45nm' at (214.30, 179.86) in buru_tlas, (214.33, 179.83) in buru_tlas, (214.33, 179.76) in buru_tlas and 77426 more; stock blocks have
  FAIL  levels       0 of 1 items passed, 0 s
          fail xform_tile: build/signoff/xform_tile/report.json says PASS, but changed since: rtl/buru_tlas.sv, rtl/collect.sv
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared

What changed against run top-signoff-1
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-1 (bounded first route)
     - top-signoff-2
   * - Router violations
     - 184,719
     - 243, in one spine window
   * - Setup at SS
     - -528.2 ps, 742 endpoints
     - -45.0 ps, 84 endpoints
   * - Hold at FF
     - -109.7 ps, 302 endpoints
     - -29.1 ps, 44 endpoints
   * - Slew misses at SS
     - 5,290
     - 766
   * - Clock slew at TT
     - 349 ps, 403 pins
     - 129.9 ps, 91 pins
   * - Port register skew at SS
     - 95.4 ps, 287 registers
     - 68.1 ps, 432 registers
   * - LVS shorts
     - 1,169
     - 13
   * - Gate-level simulation
     - 0 of 11 runs
     - every run passes
   * - equiv, rtl, structure, power, ir
     - could not run
     - pass, except ir: 4.72% on VDD, 2.48% on VSS

The items marked FAIL other than ``levels`` fail only because their pending
rows have nothing left to hold: gatesim, equiv, rtl, structure, power and
parasitics pass, and their rows were taken out of ``signoff/pending``.

``levels`` fails because the tile's sign-off report (run tile-signoff-2) is
older than commit 5f4a2b9, which changed ``rtl/buru_tlas.sv`` and
``rtl/collect.sv`` in the design's file list. The tile's RTL and layout did
not change. A new tile run was started and stopped again, since it empties
``build/signoff/xform_tile``, which the scan shift and flat timing read.
After those checks the tile ran again (``make signoff-xform_tile``,
SIGNOFF PASS, 26 passed), and ``signoff run --only levels`` on the top then
failed only on its pending row, which was taken out.

``crossings`` found 243 crossings with no ``[[crossing]]`` entry: the
top's configuration had none. Five entries were added from the drafts that
the run wrote (the two resets, the five handshake levels as synchronizers,
and the committed set and the status as qualified data), and::

  signoff run signoff/buru_tlas.toml --only crossings --out build/signoff/buru_tlas.crossings -j 2
  FAIL  crossings    7 of 8 items passed, 84 s
          fail pending/*: nothing fails under the pending row buru_tlas:crossings: remove the row

so crossings passes on the same layout and its row was taken out as well.

The drc check ran its deck on 337 of the die's 1,682 windows. Apart from
the spine window's markers it found 77,429 V6 spacing and 1,294 M6 width
markers spread over the whole die, which the check puts down to the
supply grid's via arrays. ``flow/buru_tlas/pdn.tcl`` connects M5 to M8
without a cut pitch, so the next pass needs the cut pitch on the V6 arrays
that the kit's rules ask for, and M6 pads no wider than 640 nm.

The IR drop is judged against the top's 2% share with the supplies fed
over their 27 pin shapes on M9. The worst VDD point is a clock buffer of
the bin unit in the south band below the centre block (287.7, 69.9 um).

Own checks on the same layout
-----------------------------

After the run, ``make -k signoff-scan-shift signoff-flat-timing
signoff-check-targets`` read its final netlists and parasitics. The
four-state simulation (``make signoff-fourstate``) passed earlier in this
state, since it reads the RTL only.

The scan shift flushed every chain: the tile's 4 chains of 973 flops, and
the top's 56 chains, 48 of them through the tiles::

  scan shift: buru_tlas has 47500 cell instances, 8271 scan flops, 34 other flops or latches and 56 chains
  scan shift: buru_tlas 56 chains, 0 failures
  scan shift: PASS

Flat timing of both levels (12 tile copies, 367,276 instances, every net
annotated) fails in all four sessions::

  func slow   setup -147.4 ps   hold -53.8 ps   insertion 646.6 ps   skew 269.5 ps
  shift slow  setup met         hold -53.8 ps   insertion 646.6 ps   skew 269.5 ps
  func fast   setup +86.6 ps    hold -42.3 ps   insertion 420.6 ps   skew 192.8 ps
  shift fast  setup met         hold -42.3 ps

  clock arrival, tile         46704 pins, min 556.7, max 646.6, mean 596.8 ps
  clock arrival, top           7849 pins, min 377.1, max 559.6, mean 485.7 ps
  clock arrival, tile_pin        12 pins, min 357.9, max 422.0, mean 387.0 ps
  clock arrival, tile_inside  46704 pins, min 194.7, max 229.3, mean 209.7 ps

The tile's registers take their clock 111 ps after the top's on average at
SS. The top's tree brings the tile clock pins to 387.0 ps, where 485.7 less
the tile's own 209.7 ps, about 276 ps, would balance the two, so the tree's
allowance for the tile's insertion falls short by about 110 ps. The worst
setup path in flat timing is the same ``rsp_data[143]`` input that
sign-off's own timing gives at -45.0 ps; the 102 ps between the two were not
traced in this pass.

``make check-targets`` passes every target but the two clock targets, which
it takes from the flat reports::

  PASS tile utilization 59.4% placed, 58 to 62% (64.8% in build/xform_tile/6_final.odb)
  PASS xform_tile SLVT share 27.2% of cells, at most 32%
  PASS buru_tlas SLVT share 17.6% of cells, at most 32%
  FAIL clock insertion 646.6 ps at the latest register, at most 595 (4 of 4 flat timing reports)
  FAIL clock skew 269.5 ps over every register, at most 100 (4 of 4 flat timing reports)
  PASS M7 blockages over 33.5% of the die width (107 stripes), at least a third
  PASS 0 signal wire shapes on M7 inside the blockages, over 52731 routed nets
  PASS 0 supply shapes on M7 inside the blockages
  PASS 0 of 258 ring pin pairs differ west to east in offset, layer or size, 258 pairs expected
  PASS 0 of 22 channels between macros wider than 12 um, widest 9.950 um
  PASS die 574.992 x 282.420 um, aspect 2.04, 1.8 to 2.2

The track budget was counted on the globally routed database instead of
the routed one (``runs/track_budget.rst``), and ``make signoff-track-budget``
did not run.

Not done
--------

- Tracing the difference between flat and sign-off setup on the
  ``rsp_data`` inputs, and the top tree's allowance for the tile's
  insertion.
- Any fix of the items above; each stands in ``signoff/pending`` with its
  figure.
