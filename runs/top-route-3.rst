Top routed in detail with repair at global route, threshold swaps and a ring-gate trial (run top-route-3)
=========================================================================================================

This pass takes the top of commit 5f4a2b9 from its clock tree (run
top-cts-3) through global routing with repair, detailed routing, the
clock-slew change, threshold swaps, the final database and GDS. Its whole
sign-off run is recorded in ``runs/top-signoff-2.rst``.

Global routing with repair
--------------------------

Five congestion iterations, M6 and M7 at full capacity, then repair at both
corners and an incremental route with congestion allowed
(``flow/common/route.tcl``, commit 87ac381). The stage ended in 35
minutes::

  Total         17103976       2493308           14.58%             4 /  0 / 412
  worst slack max -112.3
  worst slack min -44.4
  [INFO RSZ-0039] Resized 283 instances.
  [INFO RSZ-0038] Inserted 341 buffers in 417 nets.
  [INFO RSZ-0032] Inserted 864 hold buffers.
  grt_setup_wns_slow_ps -67.1
  grt_hold_wns_fast_ps -4.9

Setup repair left one endpoint of note, the enable of the east ring
buffer's clock gate (``u_ring/u_east_main_gate/u_icg/ENA``), which it could
not improve past -138.2 ps on its own estimates. At global route the path
runs from ``ring_out_ready`` at the east pin (x = 574.7 um) to the enable's
OA21 in the centre block (x = 270.5 um) and back to the gate at the east
edge (x = 567.0 um), where its last wire takes 102.1 ps with a 306 ps slew.
The gate takes its clock 138 ps ahead of the input's reference register, so
the enable also has that much less time.

Detailed routing
----------------

Fourteen threads, at most 20 iterations (``DRT_END_ITERATION`` = 19). The
violation count after each iteration (``DRT-0199``) and its elapsed time::

  iteration      0       1      2      3      4      5      6      7      8      9
  violations 36,587  11,331  9,691  4,711  3,653  3,077  2,695  2,283  2,096  1,900
  minutes        18      21     10     11      9      7      7      7      8      6

  iteration     10      11     12     13     14     15     16     17     18     19
  violations  1,286   1,035    731    464    356    338    336    460    274    243
  minutes        9      14     22     13     20     38     35     14     23     16

The stage took 5 hours 5 minutes and left 243 violations
(``route_violations 243``), against 289 after 14 iterations without repair
in run top-route-2. From the 12th iteration on, one worker at a time ran for
20 minutes or more while the other threads waited (a load of about 1). All
243 markers lie in one window of the spine, x = 181.7 to 225.1 um and
y = 168.2 to 181.7 um, just west of the centre block, where the dispatcher's
broadcast registers, the west result bus and a clock trunk meet on M2 to M4:
107 on M4, 76 on M2, 49 on M3, 9 on V3 and 2 on M6 (87 end-of-line
keep-out, 63 shorts, 62 metal spacing, 22 end-of-line spacing, 9 cut
spacing). The next pass needs lower cell density in that window, for
example a partial placement blockage, before routing.

Clock-slew change and final database
------------------------------------

At TT, 108 clock pins were over the 60 ps limit on the extracted wires. The
change swapped 15 clock drivers to SLVT, a clock gate among them, and 96
pins stayed over (worst 221.2 ps at ``u_stage/gen_bank[1].gen_lane[2]``'s
SRAM clock pin), which ``ECO_ALLOW_REMAINING`` lets through. The final
report (``build/buru_tlas/6_final.rpt``), with the extracted wires read at
each corner::

  clock_insertion_slow_ps 485.7
  setup_wns_slow_ps -31.1
  hold_wns_slow_ps -12.2
  clock_insertion_fast_ps 296.9
  setup_wns_fast_ps 120.0
  hold_wns_fast_ps -39.1
  setup_tns_ps -238.8

The final top holds 47,474 cells (8,305 flops) of 7,065.4 um2, 38.0% LVT,
44.4% RVT and 17.6% SLVT. The worst setup path at SS is the ``req_addr[46]``
output (-31.1 ps), whose register the hold swaps had made RVT, with a 223.5
ps clock-to-output. The worst hold paths at FF run from the dispatcher's
broadcast registers to the centre copy (-29.1 ps) and from ``scan_in`` ports
into the tiles (-27.5 ps).

.. image:: pictures/buru_tlas_6_final.png

Threshold swaps
---------------

``flow/common/eco_timing.tcl`` runs after the clock-slew change, on the
same extracted wires, with the slow and fast corners loaded. It swaps the
cells on each path that misses setup to the next faster threshold, and those
on each path that misses hold to the next slower one, where the cell's
output keeps 25 ps of slack on the other check. It never makes a hold
buffer faster, and it leaves the clock tree, clock gates, latches and tie
cells alone. A
swap keeps the footprint, so no wire changes. The swaps are kept only if
neither worst slack got worse.

The first trial, on the globally routed database with the router's
estimates, made hold at FF 67 ps worse. A path's pins run back through the
clock tree to ``clk``, and the swaps had made clock buffers faster. With the
clock tree left out, the trial swapped 11 cells in two rounds: four input
buffers on the ``rsp_data`` paths into ``u_stage``, which had missed setup
by up to 1.6 ps, and seven cells (four of them flops) on paths that had
missed hold by up to 4.9 ps. Hold came to 0.0 ps and only the ring gate's
enable still missed setup.

On the routed top, after the clock-slew change and with the extracted
wires::

  eco timing: before setup -63.1 ps, hold -44.3 ps
  eco timing: round 1, 51 setup and 178 hold endpoints missed, 58 and 230 cells swapped
  eco timing: after round 1 setup -22.9 ps, hold -39.1 ps
  eco timing: round 2, 23 setup and 61 hold endpoints missed, 10 and 9 cells swapped
  eco timing: after round 2 setup -35.4 ps, hold -39.1 ps
  eco timing: round 3, 23 setup and 55 hold endpoints missed, 5 and 0 cells swapped
  eco timing: after round 3 setup -31.1 ps, hold -39.1 ps
  eco timing: after setup -31.1 ps, hold -39.1 ps

It kept 302 swaps (211 to RVT, 36 to LVT, 55 to SLVT). Setup improved by
32.0 ps and hold by 5.2 ps. The second round made setup worse again (-22.9
to -35.4 ps), and the stage keeps the last round's result, not the best one.
In the last rounds 55 hold endpoints still missed and no cell on their paths
met the rule, so they need inserted delay.

Ring gate trial
---------------

``flow/buru_tlas/ring_eco.tcl`` (``make top-ring-trial``) finds each ring
clock gate whose enable logic stands more than 50 um from the gate, moves
that cell beside the gate, feeds its port input straight from the port's
net, drops the buffers that carried its output back, and puts a BUFx12f
beside the far registers' logic on each input that now crosses the die. It
then routes the changed nets globally and in detail. On the globally routed
database (no detailed routing) it found only the east main gate, whose OA21
stood 307.8 um away, and the enable went from -67.1 to +271.8 ps at SS, with
its hold at +27.4 ps at FF::

  ring eco: u_ring/u_east_main_gate/u_icg enable from u_ring/_3911_, 307.8 um away, through 2 buffers
  ring eco: remove u_ring/u_east_main_gate/wire24516
  ring eco: remove u_ring/u_east_main_gate/wire18699
  ring eco: u_ring/_3911_/A2 from port net ring_out_ready
  ring eco: u_ring/eco_enable_A125644 drives u_ring/_3911_/A1 from place14984
  ring eco: u_ring/eco_enable_B25645 drives u_ring/_3911_/B from u_ring/_3910_
  ring eco: u_ring/_3911_ at 566.352 231.390

Without the buffers the OR3 in the centre drove the 55 fF wire to the east
edge with an 862 ps slew, and the enable still missed by 36.8 ps.

On the routed top the trial ran beside the threshold swaps and the sign-off
run. Its incremental detailed route reached 40% of its first iteration with
152 violations after 11 minutes, at 28.7 GB, and the kernel then killed it
for lack of memory (``Out of memory: Killed process ... (openroad.bin)``,
30.2 GB resident), so no routed database of it exists. The ring gate's
enable did not appear among the worst paths of the final report, whose
worst setup path is an output port.

Not done in this pass
---------------------

- The ring gate trial on the routed top, which needs the memory of a
  machine to itself. It is not part of the chain to the final database.
- A detailed route without violations: the 243 markers in the spine window
  above.
- Hold repair by inserted delay on the routed top, and the 96 clock pins
  over the slew limit, whose drivers are already SLVT or need a new tree
  branch.
