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

The design is **not signed off**. The transform tile is routed, streamed to
GDS and signed off (SIGNOFF PASS, run tile-signoff-6), rebuilt from the
committed flow with its routing settings set in the build
(`runs/tile-signoff-6.rst`). The last top with a sign-off run, on the RTL of commit 5f4a2b9, had
243 router violations left and failed it (runs top-route-3 and
top-signoff-2). Routed again on the RTL of commit 8d265d9, the top
missed setup by 133.1 ps at SS on its extracted wires, on the ring's
one-cycle crossing of the die from the west skid buffer through the centre
to the east one (run top-eco-1). The ring stage now has a third skid buffer
in the centre (run ring-centre-1). The top with it routes clean and its
ECO stage ends clean (runs top-route-6 and top-eco-2,
`runs/top-route-6.rst`). Its sign-off run (run top-signoff-3,
`runs/top-signoff-3.rst`) passes LVS, routing and static IR drop (1.93% on
VDD against 2%), and misses setup by 1.7 ps on 2 endpoints, hold by 4.6 ps
on 1, clock slew at TT on 15 pins (67.2 ps against 60) and signal slew at
SS on 53 pins; its DRC and the later items had not finished when this
was written. See Status.

![Routed top level (run top-route-6), filler and decap cells left out: tiles in white, SRAMs in green, the top's cells coloured by threshold voltage](runs/pictures/buru_tlas_6_2_route.png)

## Targets and measured results

Figures name the run that made them; run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 instance a cycle over 20,000 | 20,000 leaves in 20,000 cycles | bench `test=workload`, commit f1ffd83 |
| Clock, tile | 1.0 GHz at SS | +34.4 ps setup at SS, +17.5 ps hold, routed and extracted; SIGNOFF PASS | `runs/tile-signoff-6.rst` |
| Clock, top | 1.0 GHz at SS | -1.7 ps setup at SS on 2 endpoints and -4.6 ps hold at FF on 1, routed and extracted | `runs/top-signoff-3.rst` |
| SLVT share | at most 32% of cells | tile 27.2% routed, top 17.6% routed | `runs/tile-route-2.rst`, `runs/top-route-3.rst` |
| Tile utilization | 60% | 59.4% placed, 64.3% routed with the clock tree and 1,847 hold buffers | `runs/tile-route-2.rst`, `runs/tile-signoff-2.rst` |
| Cells | about 292,000 placed | 12 x 24,120 + 40,538 = 329,978 with `TILE_COUNT` = 12, the least allowed | `runs/top-place-2.rst` |
| Outline | about 2:1, channels at most 12 um | 574.992 x 282.420 um = 162,389 um2 (2.04:1), channels 1.85 to 10.49 um | `runs/top-place-3.rst` |
| Die area (goal at RTL freeze) | top at most 162,390 um2, tile 6,312 um2 | top 162,389 um2 (run top-signoff-2), tile 6,311.2 um2 (`goals` passes, run tile-signoff-6) | `runs/signoff.csv` |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `signoff --only coverage`, commit 02b67bb (top), f1ffd83 (tile) |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; tile 30 and 20 | `signoff --only mutants`, commit 02b67bb (top), f1ffd83 (tile) |
| Clock insertion and skew | at most 595 ps and 100 ps | 646.6 ps at the latest register and 269.5 ps of skew at SS, 192.8 ps of skew at FF, in flat timing of the routed top with its tiles under sign-off's constraints | `runs/flat-timing-1.rst` |
| Macro timing views | port arcs within 10 ps of the block's timing | 5,352 arcs a corner at SS, TT and FF, worst 5.2 ps, on the layout of run top-route-3 | `runs/top-models-1.rst` |
| Ring pins | west and east pins matched | 258 pairs matched in the LEF; two abutted copies meet setup and hold on every ring path with at least 127.7 ps | `runs/top-models-1.rst` |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile passed in sign-off's ir check; top 1.93% on VDD and 1.69% on VSS, passing | `runs/tile-signoff-2.rst`, `runs/top-signoff-3.rst` |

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
  testbench, with all ten runs passing at both levels; 100% line and branch
  coverage; mutants caught above their bars.
- RTL frozen at commit fd52247 (design plan, RTL freeze). Outline at the
  freeze: 574.992 x 282.420 um, 162,389 um2, 2.04:1, with every channel
  between macros at most 12 um. Four top-level changes since, each with its
  reason in the plan's RTL freeze section: the result OR bus runs as one
  chain of links a side and each tile has its own reset synchronizer
  (commit 5f4a2b9), the ring stage is three modules (commit 02b67bb), and
  the ring stage has a third skid buffer in the centre (commit 0422440).
- `TILE_COUNT` set to 12 from the placed cell counts.
- Transform tile through every stage: scan (4 chains of 973 flops), clock
  tree (235.7 ps insertion at SS with the tile's own port driver), routing
  on M2 to M5 with no router violation, a clock-slew change on the routed
  database, GDS, abstract and one timing view a corner, and a whole
  `signoff run` with SIGNOFF PASS (`runs/tile-route-2.rst`,
  `runs/tile-signoff-2.rst`, figures in `runs/signoff.csv`), again on the
  current file list with the die-area goal (run tile-signoff-3), and again
  rebuilt from an empty build folder (run tile-signoff-5), and rebuilt from
  its global route with its routing settings set in the build (run
  tile-signoff-6). Its timing
  views were rewritten with its wires and derates (run tile-views-1).
- Top level on the RTL of 5f4a2b9 through every stage: hand-built clock
  tree, global routing with repair (412 overflows left before repair),
  20 detailed-routing iterations, the clock-slew change, threshold swaps
  for the last setup and hold misses, GDS with the tile's GDS, and a whole
  `signoff run` (`runs/top-route-3.rst`, `runs/top-signoff-2.rst`). In that
  run the gate-level simulation, equivalence, structure, power and
  parasitics items pass. Crossings failed for want of `[[crossing]]`
  entries; with the five entries added, `signoff run --only crossings`
  passes on the same layout.
- Top floorplan within the 12 um channel limit, laid on the supply lattice,
  with no supply shape in the M7 crossbar stripes and a drop from M8 on
  every macro strap (`runs/top-place-3.rst`).
- Track budget of the spine and tile rows on the top's repaired global
  route (`runs/track_budget.rst`).
- Four-state simulation in Icarus: no control output unknown after reset
  (`scripts/fourstate.sh`, run again in this state).
- Scan shift on sign-off's final netlists: every chain of both levels
  flushed (tile 4 chains of 973 flops, top 56 chains through the tiles),
  `make signoff-scan-shift`.
- The ring stage as three modules (commit 02b67bb): west and east skid
  buffers of their own around the centre's merge, with a directed
  `ringpath` bench run of the three-cycle bound, back-pressure and DONE
  merging (`runs/top-place-10.rst`).
- A centre skid buffer in the ring stage (commit 0422440), which offers BUILD
  flits and merges the DONE flit between registers of its own, so that no
  ring path crosses the die in one cycle. A flit now crosses in 3 cycles and
  the stage holds six flits. The bench run `ringmerge` checks each flit's
  pin-to-pin latency under back-pressure and the DONE's hold and priority.
  Function checks only: this RTL has not been through the flow.
- Flow stages rebuild on a change of their inputs' content, not their dates,
  so a new checkout beside a kept build folder skips unchanged stages
  (`runs/build-signatures.rst`).
- Flat timing applies sign-off's own constraints; the 102.3 ps between its
  former -147.4 ps and sign-off's -45.0 ps on `rsp_data[143]` was its port
  budgets counting from a mean over the tile registers too
  (`runs/flat-timing-1.rst`).
- Hand-off: the macro's Liberty views at SS, TT and FF with the OCV derates
  folded in, their arc check against the block's timing, the abutted ring
  timing, the pin order file and its check, the ring pin check, the crossbar
  check of the abstract, `make handoff` and `doc/integration.rst`, each
  check shown failing on a planted error (`[[fault]]` entries,
  `runs/top-models-1.rst`). These ran on the layout of run top-route-3.
Open, with what was measured:
- The top on the current RTL (runs top-place-18 to top-route-6,
  `runs/top-route-6.rst`): global route +7.5 ps setup at SS and -0.8 ps
  hold at FF after repair, 6 overflows in the first pass; detailed route
  with no router violation after 10 iterations. Its ECO stage found 18
  clock pins over 60 ps of slew at TT (42 on run top-route-5) and 17 after
  the threshold swaps, setup -63.9 ps and hold -44.1 ps at FF before its
  repairs. Without the ring, the setup misses are the `rsp_data` inputs
  into `u_stage` (-47.0 ps), the tiles' results into `u_collect` (-40.6 ps,
  14 endpoints) and the dispatcher's broadcast into its centre copy
  (-15.7 ps). Its M4 and M6 in the spine window hold 92.3% and 95.3% of
  their free tracks against the 85% gate (`make window-congestion`),
  though it routed clean
  ([congestion map](runs/pictures/buru_tlas_congestion_route6.png)).
- The ECO stage on run top-route-5 (run top-eco-1) stopped twice in its
  incremental route on `DRT-1231` at pins of cells that it had not touched,
  after about 45 minutes each; its hold misses came from clock branches
  129 ps apart at FF, with routed trunk stages longer than the tree's
  estimate. The stage now keeps a site free beside each new cell.
- The top fails sign-off (run top-signoff-2, every failing item in
  `signoff/pending`): setup -45.0 ps at SS on 84 endpoints, hold -29.1 ps
  at FF on 44, 766 slew misses at SS, clock slew up to 129.9 ps at TT on 91
  pins against 60, port register skew up to 68.1 ps against 50, static IR
  drop 4.72% on VDD against the top's 2%, 13 shorts, the router's 243
  markers, and 77,429 V6 spacing and 1,294 M6 width markers from the supply
  grid's M5 to M8 via stacks. On the corrected grid, sign-off's drc group
  finds no rule beyond the stock ones on the clock-tree database with fill
  (run top-grt-4); no top with that grid has been routed yet. Its `levels` item failed because the tile's
  sign-off report predated commit 5f4a2b9; the tile signed off again after
  the run (SIGNOFF PASS) and `--only levels` then passes.
- In run top-route-3 the detailed router left 243 violations after 20 iterations, all in one
  window of the spine just west of the centre block (x = 181.7 to 225.1 um,
  y = 168.2 to 181.7 um), where the dispatcher's broadcast registers, the
  west result bus and a clock trunk meet. Its last eight iterations took 20
  to 38 minutes each on one thread. The next pass needs less cell density
  there before routing.
- The remaining hold misses need inserted delay on the routed top, which
  the threshold swaps cannot give. The top's ECO stage now inserts delay
  cells with an incremental route before the swaps; it routed clean on a
  copy of the routed tile (`runs/eco-hold-1.rst`) and has not run on a
  routed top. The clock pins over the slew limit need stronger tree
  branches than a threshold swap gives.
- The ring gate trial (`make top-ring-trial`), which moves the east ring
  gate's enable logic to its gate, took that enable from -67.1 to +271.8 ps
  at global route, but its detailed route on the routed top was killed for
  lack of memory beside the sign-off run, so it is not in the final
  database.
- At placement the ring's port registers stay about 290 um from their pins:
  placement puts both skid buffers in the centre block, and fences of the edge
  column's width stop global placement (GPL-0305, run top-place-10).
  `ring_out_valid` misses by 48.2 ps at placement (run top-place-13), the
  `top_place_setup` pending row. The clock-tree stage now moves both skid
  buffers and the edge reset copies beside their pins, and the ring paths
  then pass at SS (run top-cts-9); no top with them has been routed.
- Flat timing of the routed top of run top-route-3 under sign-off's
  constraints (`make signoff-flat-timing`) fails: setup -122.9 ps at SS on a
  tile result into `u_collect`, hold -53.2 ps at FF into the tiles' first
  scan flops, insertion 646.6 ps at SS against 595, and skew 269.5 ps at SS
  and 192.8 ps at FF against 100. The tile clock pins arrive 83 to 143 ps
  later than would balance them, about 50 ps of it inside the tiles, which
  the tile's views understated (next item). BUFx2 pad stages also left 60
  to 110 ps of slew at eight tile pins; those pads are now BUFx12f (run
  top-cts-5, not routed). The top's own registers also spread over 182.5 ps
  at SS (`runs/flat-timing-1.rst`).
- The tile's timing views of run tile-route-2, which the top's flow and
  sign-off read for all twelve tiles, were written without the tile's wires:
  the view writer extracted them but never read them back, and
  `write_timing_model` drops the OCV derates. Their arcs were off by up to
  195 ps and their clock insertion was 159.7 ps at SS where the tile takes
  210.8 ps (`runs/tile-views-1.rst`). The writer now reads its extraction
  back and folds the derates in, and on the routed tile its views agree with
  sign-off's timing of the tile on all 2,952 port arcs within 4.9 ps. Every
  top figure of runs top-route-3 and top-signoff-2 at a tile boundary, and
  the tree's allowance for the tiles' insertion, came from the former
  views; the top has not been run again on the new ones.
- The closure pass of this state is routed in detail (run top-route-4,
  `runs/top-place-16.rst`): from the global route of run top-grt-7, the
  router ended with no violation after 8 iterations in 49 min 11 s, where
  run top-route-3 left 243 in the spine window after 5 h 5 min. The global
  route it started from missed the gate set for it: 12 overflows after
  repair and M4 at 86.7% of its free tracks in that window (M2 71.6%, M6
  74.2%); the three layers there hold about 83% together on every global
  route tried, so no layer choice brings each below 85%. Two changes were
  tried and taken out again: placement regions that hold the west and east
  broadcast registers on their own side of the spine, and resistance-aware
  layer assignment. With both, timing at global route came out at -11.7 ps
  setup and -1.2 ps hold, but the window filled to M4 96.2% and M6 98.4%
  with 104 overflows (run top-grt-8); the layer weights alone gave +0.7 ps
  and -0.8 ps with 13 overflows and M4 89.1%, M6 94.9% (run grt-layers-3).
  Neither has been routed in detail.
- On the routed top's extracted wires (after the clock-slew change, before
  the hold ECO), setup misses by 113.5 ps at SS on the ring's flit path from
  the west skid buffer through the centre merge to the east skid buffer
  (four repeaters over the north tile row at 80 to 98 ps each, and the west
  launch clock 100 ps later than the east capture clock), and by 99.0 ps on
  `u_stage/return_data`; hold misses by 61.6 ps at SS and 63.8 ps at FF,
  worst on the scan link into `u_bin/bypass_key[2]`; 99 pins exceed the
  320 ps slew limit at SS, most of them in `u_stage`; the clock-slew change
  left 72 of 83 clock pins above 60 ps at TT. Some routed clock stages came
  out at twice the tree's estimate: `clock_pad_25` took 89.2 ps at SS where
  the estimate of run top-cts-9 gave it 43.7 ps. The hold ECO inserted 533
  delay cells; its incremental route ended after 20 iterations with 94
  violations (17 of them in the spine window, 28 in the east tile channels),
  so the stage failed and no final layout, GDS or sign-off run of this top
  exists.
- `make signoff-check-targets` on the final databases fails on the two
  clock targets above and passes the rest: tile utilization 59.4% placed,
  SLVT 27.2% (tile) and 17.6% (top), a third of M7 free with no wire or
  supply in its stripes, all 258 ring pin pairs matched, channels at most
  9.950 um, die aspect 2.04.
- `make signoff` end to end (both levels from a clean checkout) has not run
  to its end. Started in a new clone of commit 8d265d9, it built the tile
  from synthesis to its views in 40 min 38 s, with views equal byte for
  byte to those of run tile-signoff-6, and was stopped in the top's
  placement when the ring stage's RTL changed (`runs/build-signatures.rst`).
  With the tile's views rewritten (run tile-views-1), every stage of the top
  is out of date and reruns from synthesis; the tile's routed
  stages are current by their signatures. The target now also runs
  sign-off's extraction alone (`--only parasitics`) before the top's views,
  which adds several minutes of timing sessions.
- The top holds 47,474 cells after routing against its planned 16,000 and
  its sign-off setting of 32,000; the tile 26,648 routed against 23,000.
- The 34 reset synchronizer flops (17 synchronizers) are not scan flops,
  since they need an asynchronous clear that no ASAP7 scan flop has.
- Two mutants survive at the top (`fp32_mul.sv:251` in the quantize
  multiply, `scene_setup.sv:449`); both were shown by reasoning to change no
  port in any cycle, and the tool left them undecided.
