# Buru-TLAS

Buru-TLAS is the instance-transform and binning stage of a GPU's top-level
acceleration-structure builder, built as an ASAP7 hard macro for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C). A build command arrives on the front-end
command ring. The block reads the build's 128-byte instance records from the
L2, transforms each root box into world space with outward-rounded FP32
arithmetic in twelve transform tiles, quantizes the box centroid to a 24-bit
Morton code, bins it on the top eight Morton bits, and writes one 256-bit leaf
record per cycle, then a 256-bin table and a DONE flit. Fourteen SRAMs stage
records, hold results and keep the bin table.

![Routed transform tile, cells coloured by threshold voltage (SLVT red, LVT orange, RVT blue), M5 straps and spine-edge pins in green](runs/pictures/xform_tile_6_final.png)

The transform tile is routed, streamed to GDS and signed off (runs
tile-signoff-6 to tile-signoff-9). The top is signed off on the current
RTL, in which bench cases of the interface specification's rules led to
three fixes of the configuration and status crossing (run
config-crossing-1, `runs/config-crossing-1.rst`). Its layout was rebuilt
from synthesis and closed in five ECO stages on the routed database (runs
top-route-7 to top-eco-12, `runs/top-route-7.rst`), and the whole sign-off
run gave SIGNOFF PASS with 31 items: DRC, LVS, routing, slack (+9.9 ps
setup at SS, +8.3 ps hold at FF), clocks, electrical, static IR drop
(1.93% on VDD), bench, coverage, mutants, goals and faults among them (run
top-signoff-10, `runs/top-signoff-10.rst`). On that layout the project's
own flat timing of the top with its tiles misses setup by 73.5 ps at SS on
the broadcast into the tiles, whose input slew the tile views do not
model, and the skew over every register is 119.0 ps against 100 (run
flat-timing-5), so `make signoff` as a whole fails and no release is
stated. See Status.

![Routed top level after the last repair stage (run top-eco-11; the budget stage after it swaps the threshold of 53 cells and moves none), filler and decap cells left out: tiles in white, SRAMs in green, the top's cells coloured by threshold voltage](runs/pictures/buru_tlas_top-eco-11.png)

## Targets and measured results

Figures name the run that made them; run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 instance a cycle over 20,000 | 20,000 leaves in 20,000 cycles | bench `test=workload`, commit f1ffd83 |
| Clock, tile | 1.0 GHz at SS | +40.2 ps setup at SS, +16.4 ps hold, routed and extracted, on the tile rebuilt from synthesis with the top of run top-route-7; SIGNOFF PASS (run tile-signoff-9) | `runs/top-route-7.rst` |
| Clock, top | 1.0 GHz at SS | +9.9 ps setup at SS and +8.3 ps hold at FF after the budget stage, routed and extracted; SIGNOFF PASS (run top-signoff-10) | `runs/top-signoff-10.rst` |
| SLVT share | at most 32% of cells | tile 24.6%, top 16.7% on the final databases (`make check-targets`, run flat-timing-5) | `runs/top-signoff-10.rst` |
| Tile utilization | 60% | 59.4% placed, 64.3% routed with the clock tree and 1,847 hold buffers | `runs/tile-route-2.rst`, `runs/tile-signoff-2.rst` |
| Cells | about 292,000 placed | 12 x 24,120 + 40,538 = 329,978 with `TILE_COUNT` = 12, the least allowed | `runs/top-place-2.rst` |
| Outline | about 2:1, channels at most 12 um | 574.992 x 282.420 um = 162,389 um2 (2.04:1), channels 1.85 to 10.49 um | `runs/top-place-3.rst` |
| Die area (goal at RTL freeze) | top at most 162,390 um2, tile 6,312 um2 | top 162,389 um2 (`goals` passes, run top-signoff-10), tile 6,311.2 um2 (`goals` passes, run tile-signoff-9) | `runs/signoff.csv` |
| Coverage | 90% lines and branches | 100% and 100% at both levels (top 990 lines, 483 branches) | `signoff --only coverage`, run scene-tiny-1 (top), commit f1ffd83 (tile) |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; tile 30 and 20 | `signoff --only mutants`, run scene-tiny-1 (top), commit f1ffd83 (tile) |
| Clock insertion and skew | at most 595 ps and 100 ps | 560.4 ps at the latest register, 119.0 ps of skew at SS (fails) and 92.1 ps at FF, in flat timing of the layout of run top-eco-12 with its tiles (run flat-timing-5) | `runs/top-signoff-10.rst` |
| Macro timing views | port arcs within 10 ps of the block's timing | 5,352 arcs a corner at SS, TT and FF, worst 4.6 ps, on the layout of run top-eco-12 | `runs/top-signoff-10.rst` |
| Ring pins | west and east pins matched | 258 pairs matched in the LEF; two abutted copies meet setup with at least 261.4 ps at SS and hold with 135.8 ps at FF on every ring path (layout of run top-eco-12) | `runs/top-signoff-10.rst` |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile passed in sign-off's ir check; top 1.93% on VDD and 1.68% on VSS, passing (layout of run top-eco-12, run top-signoff-10) | `runs/tile-signoff-2.rst`, `runs/top-signoff-10.rst` |

## Test command

    make test

This runs the reference model's tests and the tile schedule check, the
bench and mutants of both levels through `signoff`, the tile's flow through
placement with its floorplan and scan check, and `signoff run --early` on
the placed tile and the synthesized top. `.ci/run` installs what is missing
and calls it.

## Required tools

- `signoff`, the sign-off command installed on the machine (`signoff help`).
  Only its SIGNOFF PASS signs the design off.
- OpenROAD with OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
  platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, and
  KLayout's Python module (`$PYTHON_EXE`) for the layout pictures.

## Repository

| Path | Content |
|---|---|
| `doc/plan.rst` | the specification: units, memories, clocks, resets, floorplan, clocking, power, budgets |
| `doc/interface.rst` | ports, formats, arithmetic, registers and resets, enough to verify from |
| `doc/design_review.rst` | the review table and what covers each finding |
| `doc/integration.rst` | placing, feeding, clocking and testing the macro, and the hand-off views (`make handoff`) |
| `rtl/` | hand-written SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, SRAM models and the four-state bench |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | directed vectors generated by `model/gen_cases.py` |
| `flow/` | constraints by mode, synthesis settings and the OpenROAD stages of each level |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run records and pictures |

## Status

Closed:
- Specification, reference model, RTL of every unit at full size, and the
  testbench, with every run passing at both levels; 100% line and branch
  coverage; mutants caught above their bars.
- RTL frozen at commit fd52247 (design plan, RTL freeze). Outline at the
  freeze: 574.992 x 282.420 um, 162,389 um2, 2.04:1, with every channel
  between macros at most 12 um. Five top-level changes since, each with its
  reason in the plan's RTL freeze section: the result OR bus runs as one
  chain of links a side and each tile has its own reset synchronizer
  (commit 5f4a2b9), the ring stage is three modules (commit 02b67bb), the
  ring stage has a third skid buffer in the centre (commit 0422440), and
  the configuration and status crossing was corrected (commit 94d2bdd, run
  config-crossing-1): the ring's match flags use the copy's id of their own
  cycle, a refresh after an APB reset sends the reset values, and the
  status handshake stays closed under either reset.
- `TILE_COUNT` set to 12 from the placed cell counts.
- Transform tile through every stage, signed off (SIGNOFF PASS, runs
  tile-signoff-2 to tile-signoff-6, and again on this state with 27 checks
  passing, runs tile-signoff-7 to tile-signoff-9), with views rewritten with its wires and
  derates (run tile-views-1).
- Top sign-off on the current RTL: the whole sign-off run of the layout
  after the budget stage gives SIGNOFF PASS with 31 items (run
  top-signoff-10, `runs/top-signoff-10.rst`): setup +9.9 ps at SS, hold
  +8.3 ps at FF, slew at most 295 ps at SS against 320, clock slew 54.6 ps
  at TT, port register skew 36.1 ps, IR drop 1.93% and 1.68%, DRC with no
  marker beyond the stock rules, LVS, routing, bench, coverage, mutants,
  goals and the five faults. The layout ran from synthesis through the
  detailed route (clean after 9 iterations, run top-route-7) and five ECO
  stages, four of them with an incremental route that ended clean: hold cells and
  threshold swaps (top-eco-8), slew sizing and clock drivers (top-eco-9),
  11 repeaters (top-eco-10), a delay cell beside each register pin whose
  hold the earlier rounds left under 3 ps (top-eco-11), and threshold
  swaps against the port budgets as counted on the extracted wires
  (top-eco-12, no wire changed), which closed the -6.7 ps at SS that the
  first sign-off run read on three L2 response inputs (run top-signoff-9).
  The stages' scripts are those of the earlier layout of commit 6ce5a1c
  (last signed off in run top-signoff-8), with the delay cells added to the
  last repair stage and the budget stage new; none became unneeded.
- The ring stage with its centre skid buffer: a flit crosses in 3 cycles,
  the bench run `ringmerge` checks latency under back-pressure and the
  DONE's hold and priority (run ring-centre-1), and on the routed top's
  extracted wires the ring paths pass with +37.2 ps at SS (run
  top-route-6).
- Hand-off checks on the delivered layout of run top-eco-12
  (`runs/top-signoff-10.rst`): 5,352 model arcs a corner agree with the
  block's timing within 4.6 ps, all 258 ring pin pairs match, all 2,183
  pin shapes match the pin order file, all 107 crossbar stripes are free,
  and two abutted copies pass setup (+261.4 ps at SS) and hold (+135.8 ps
  at FF) on every ring path. The pin order file was written again from
  this layout, since the pin placer of the rebuilt floorplan put 848 of the
  2,183 shapes in another order within their regions (the ring pins did
  not move). The views in `views/` are these.
- Top floorplan within the 12 um channel limit, laid on the supply lattice,
  with no supply shape in the M7 crossbar stripes (`runs/top-place-3.rst`).
- Four-state simulation in Icarus: no control output unknown after reset
  (`scripts/fourstate.sh`).
- Flow stages rebuild on a change of their inputs' content, not their dates
  (`runs/build-signatures.rst`).
- Flat timing reads sign-off's own effective constraints, and reads the
  same -1.7 ps as sign-off on `rsp_data[38]` (runs flat-timing-1 and
  flat-timing-2).

Open, with what was measured:
- Flat timing misses setup by 73.5 ps at SS (TNS -848.3 ps) on the
  delivered layout (run flat-timing-5, `runs/top-signoff-10.rst`), by
  123.7 ps on the layout of commit 6ce5a1c (`runs/flat-timing-4.rst`), and by 125.1 ps on 142
  broadcast bits into the tiles on an earlier layout
  (`runs/flat-timing-2.rst`), which sign-off times at +59.8 ps. On that
  layout the broadcast reached the tiles' input hold buffers at up to 687 ps
  of slew;
  the tile views' input arcs are characterised at a sharp edge, and no
  view or constraint limits slew at a tile pin. A trial that writes the
  views' setup arcs at a 100 ps input limit and sets that limit on the
  tile pins was taken through the clock tree and global route (runs
  tile-slew-1 and tile-slew-2, on the branch `tile-slew`), not routed in
  detail. Repeater trees on those nets failed in detailed route (run
  top-eco-4), and a trial that sizes their 91 drivers to `BUFx16f` (147
  pins under the estimate's zero down to 26 in its plan) routed clean but
  missed setup by 75.6 ps at SS in its own timing, since each sized
  driver's input slowed the long wire before it (run top-eco-7). On the
  delivered layout flat skew is 119.0 ps at SS against 100, between
  `u_bin/u_write/skid_data[275]` at 441.3 ps and the latest register at
  560.4 ps, within the top's own tree; insertion passes at 560.4 ps (run
  flat-timing-5). Clock pad changes that narrowed the spread
  in the stage's own session before routing, from 132.3 to 91.6 ps (run
  top-eco-4) and from 132.2 to 92.2 ps (run top-eco-7), were part of those
  two trials; neither gave a layout that sign-off would pass.
- `make signoff-check-targets` fails on that skew (119.0 ps) and passes the
  rest (run flat-timing-5).
- Bench run arith gained a case after run top-signoff-10: scene axes whose
  half range is 2^-127 (tiny, scale +0) and 2^-126 (the least normal
  number, scale +infinity), which catches a tininess test moved from
  exponent 0 to exponent 1 (run scene-tiny-1, `runs/scene-tiny-1.rst`).
  Bench, coverage and mutants pass on the RTL with it; gate-level
  simulation of the new case on the synthesized and final netlists has not
  run, since the whole sign-off run is older than the case.
- At placement the ring's port registers stay about 290 um from their pins
  (`top_place_setup`); the clock-tree stage moves them beside their pins.
- `make signoff` end to end from a clean checkout has not run to its end on
  this flow. The whole top pipeline, from synthesis through the detailed
  route (about 70 min), five ECO stages (about 4 h 20 min in all) and the
  final stage to sign-off (about 50 min at eight jobs), takes longer than
  one working session; it ran for this layout over two, in one build
  folder. The tile was rebuilt from synthesis to its views in 40 min 38 s
  with views equal byte for byte to those of run tile-signoff-6
  (`runs/build-signatures.rst`); the tile rebuilt with this top signs off
  at slightly different figures (run tile-signoff-9).
- Release 1.0 is not stated, since flat timing and the skew target fail.
  On the delivered layout `make handoff` passes (12 files, with the pin
  order, ring pin and crossbar checks) and rebuilds views byte for byte
  equal to those committed in `views/`, and the scan shift simulation
  flushes all 56 top and 4 tile chains without a failure (run
  top-signoff-10, `runs/top-signoff-10.rst`); both ran on this checkout's
  build, not on a clean checkout.
- The top holds 50,910 placed cells after its ECO stages (run
  top-signoff-10), about 48,000 on earlier layouts, against its planned 16,000
  and its sign-off setting of 32,000; the tile 26,648 routed against 23,000.
- The 34 reset synchronizer flops (17 synchronizers) are not scan flops,
  since they need an asynchronous clear that no ASAP7 scan flop has.
- Two mutants survive at the top (`fp32_mul.sv:251` in the quantize
  multiply, `scene_setup.sv:449`); both were shown by reasoning to change no
  port in any cycle, and the tool left them undecided.
