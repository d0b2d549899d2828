Buru-TLAS integration guide
===========================

Buru-TLAS is an ASAP7 hard macro, ``buru_tlas``, that transforms and bins the
instances of a top-level acceleration structure build. The GPU carries eight
copies, one for each graphics cluster, placed in a row along the front-end
command ring. Each copy takes build commands from its west neighbour on the
ring, passes every other flit east, reads instance records from the L2 and
writes leaf records back. What is seen at the ports and in the registers is
defined in the Buru-TLAS interface specification, and the reasons behind the
layout are in the Buru-TLAS design plan.

Both levels give SIGNOFF PASS from the sign-off command: the top in run
top-signoff-10 and the tile in run tile-signoff-9. The macro still misses two
of its targets, in the project's own flat timing of the top with its tiles
(setup at SS on the broadcast into the tiles, and the skew over every
register, run flat-timing-5), so no release is stated; see Known limits.
Every figure below names the run that produced it. The delivered layout is
that of run top-eco-12, on the RTL of run config-crossing-1, rebuilt from
synthesis with the floorplan, pin regions, clock tree scripts and supply
grid of the layout before it (runs top-route-7 to top-eco-12): the views in
``views/`` were written from it, and its sign-off run is top-signoff-10.
Figures that name older runs (top-route-6 and top-eco-2 to top-eco-6, and
the runs that timed them) come from that earlier layout of commit 6ce5a1c's
RTL and were not measured again on the delivered one.

Outline and orientation
-----------------------

The macro is a rectangle of 574.992 x 282.420 um (162,389 um2), long axis west
to east, with its origin at the south-west corner (abstract of run
top-models-2). It contains twelve transform tiles in two rows and fourteen
SRAMs. Place every copy at R0. The ring pins sit in the upper part of the west
and east edges, so a copy mirrored about the x axis (MX) would no longer meet
an R0 neighbour, and one mirrored about the y axis (MY) would put the ring
input on the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place (centres, um from the south-west corner)
   * - West
     - 258: ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[255:0]``
     - M6
     - y = 198.288 to 264.080 at a 0.256 um pitch
   * - East
     - 258: ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[255:0]``
     - M6
     - the same y as the matching west pin
   * - North
     - 199: APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in[55:0]``, ``scan_out[55:0]``
     - M5
     - x = 12.876 to 528.684
   * - South
     - 1,414: ``req_*``, ``rsp_*``, ``wr_*``
     - M5
     - x = 106.764 to 444.204, under the logic that uses them
   * - Over the area
     - 27 straps each of ``VDD`` and ``VSS``
     - M9
     - see Supply

The ring pins are 0.032 um wide and reach 0.3 um into the macro. The north and
south pins are 0.024 um wide and reach 0.084 um into it, except ``clk``, which
reaches 0.3 um. The place of every pin shape is in the pin order file (see
Deliverables), which lists name, direction, edge, layer, offset and width.

Placement in the row
--------------------

Place the eight copies side by side at the same y, each at x = x0 + k x
574.992 um for copy k = 0 to 7, so the row is 4,599.936 um long. Neighbours
abut with no gap. The east ring pins of copy k then touch the west ring pins
of copy k + 1 at the same y, on the same layer and with the same width, so the
ring needs no wire between copies. The ring's data and valid run east and its
ready runs west: ``ring_in_ready`` is an output on the west edge and
``ring_out_ready`` an input on the east edge.

You connect only the west ring pins of copy 0 and the east ring pins of copy
7 to the ring outside the row. Each copy's ring stage is three skid buffers
in a row (west, centre and east), and a flit spends one cycle in each. A flit
therefore takes exactly 3 cycles from ``ring_in_data`` to ``ring_out_data`` of
one copy when ``ring_out_ready`` is high and no flit waits ahead of it, and 24
cycles through the row while every ``ring_out_ready`` is high. A copy holds up
to six flits while its ``ring_out_ready`` is low. How a DONE flit takes its
slot among passing flits is given in the Buru-TLAS interface specification,
section Ring flits.

Ring pin matching is checked on the abstract by ``make top-ring-pin-check``,
which fails on any west pin whose east partner differs in edge, direction,
layer, offset or width. On the abstract written from the routed top of run
top-eco-2 all 258 pairs match (run top-models-2), and the target check finds
the same on that database (run flat-timing-2). Two abutted copies, timed from
the macro's timing models with both ``clk`` pins switching at once, meet setup
at SS with at least 328.9 ps and hold at FF with at least 76.1 ps on every
ring path, counting the earliest clock to output for hold (run
top-models-2).

Supply
------

The supply pins are the macro's M9 straps, 1.6 um wide, running north to south
from y = 2.151 to 280.269 um. Each net has 27 straps at a 21.6 um pitch, with
centres at x = 6.16 + 21.6k um for ``VSS`` and x = 9.36 + 21.6k um for
``VDD`` (k = 0 to 26). These are the straps in the abstract of run
top-models-2. The macro is 574.992 um wide, which is not a whole number of
21.6 um pitches, so the straps of copy k + 1 stand 13.392 um further along the
lattice than those of copy k. Your grid must therefore follow each copy's own
straps instead of one lattice through the row.

Static IR drop is limited to 3% of the supply on each rail inside the macro,
shared as 1% inside a tile and 2% at the top level. The macro's analysis holds
every M9 strap at the ideal supply and feeds each net over all 27 of its pin
shapes. Your grid must therefore:

- connect every one of the 54 straps, for example by carrying each strap on M9
  across the north and south edges into your own grid,
- keep its own drop up to the straps out of the macro's 3%, since the two add,
- carry the macro's current, 308.9 mW at the typical corner in sign-off's IR
  analysis of the workload run (run top-signoff-3), which is about 441 mA at
  0.7 V, or about 16 mA a strap, and about 3.5 A for the row of eight
  (derived).

Of the 308.9 mW, 179.2 mW is in the twelve tiles (14.9 mW each, from the
tile's sign-off, run tile-signoff-6), 87.5 mW in the fourteen SRAMs and
42.2 mW in the top level's own cells. The SRAMs' figure is their own 45.5 mW
from their typical views plus the 3 mW each that the specification adds for IR
analysis, so the figure is on the safe side. In run top-signoff-3 the top
level's drop was 1.93% on ``VDD`` (13.5 mV, worst at tile 2, x = 122.5,
y = 231.3 um) and 1.69% on ``VSS`` (11.8 mV, worst at tile 11, x = 527.4,
y = 111.1 um), both within the top level's 2% share.

Crossbar tracks on M7
---------------------

A third of the M7 tracks over the macro are left to the GPU's cluster
crossbar. They are 107 stripes, each 1.8 um wide and running the full height
of the macro, at a 5.4 um pitch from x = 0.006 um (stripe k covers x = 0.006 +
5.4k to 1.806 + 5.4k um). They lie in the middle third between two of the
macro's M5 strap pairs, where the floorplan keeps the tiles' and SRAMs' straps
out too, so no supply via of the macro stands in them. The stripes cover
33.5% of the macro's width. On the routed database of run top-eco-2 the
target check found no signal wire and no supply shape of the macro on M7
inside them (run flat-timing-2), and again on the delivered layout (run
flat-timing-3).

The abstract obstructs M7 with the macro's own shapes only. These are its
signal wires, its supply shapes and the M7 pads of its vias, 78,387
rectangles (54,987 signal and 23,400 supply) in the abstract of run
top-models-2, none of them inside a stripe. ``make top-crossbar-check`` reads
the stripes from the database and fails on any M7 shape of an abstract that
overlaps one. It passed on that abstract with all 107 stripes free (run
top-models-2). Check an abstract that you receive the same way before you
route the crossbar.

Route the crossbar's north-to-south wires on M7 inside the stripes. Because
574.992 um is not a whole number of 5.4 um pitches, the stripes of copy k + 1
stand 2.592 um further along the lattice than those of copy k, so the tracks
you use change from copy to copy.

Clocks
------

``clk`` is the 1.0 GHz core clock, shared with the L2 crossbar. It enters on
the north edge at x = 253.740 um (abstract of run top-models-2). The macro's
port budgets count from the mean clock arrival over the top level's own
registers (8,366 on ``clk`` and 456 on ``pclk``, tiles and SRAMs aside), taken
at the register nearest that mean, so treat the ``clk`` pin of each copy as a
sink whose registers lie that far inside. The arrivals below were read from
sign-off's timing of the routed top (run top-signoff-3). The port registers
are the 1,820 ``clk`` and 238 ``pclk`` registers on port paths.

.. list-table::
   :header-rows: 1

   * - Clock and registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, register that the budgets count from
     - 507.4
     - 377.2
     - 303.2
   * - ``clk``, port registers, mean
     - 480.8
     - 362.6
     - 295.5
   * - ``clk``, port registers, range
     - 467.8 to 541.6
     - 348.3 to 402.5
     - 275.9 to 324.2
   * - ``pclk``, register that the budgets count from
     - 203.2
     - 153.0
     - 124.7
   * - ``pclk``, port registers, mean
     - 201.6
     - 151.4
     - 123.1

Balance the ``clk`` pins of the eight copies to one another as closely as
your tree allows. The ring budgets of two neighbours add to exactly one
period, so skew between their ``clk`` pins is covered only by the 30 ps setup
and 8 ps hold uncertainty that each copy's timing already includes, and by
the ring margins given under Placement in the row.

Inside the macro, flat timing of the delivered top with its twelve tiles
puts the latest register at 560.4 ps at SS, within the specification's
595 ps (run flat-timing-5). The skew over every register is 119.0 ps at SS
against 100 ps, all of it within the top level's own tree
(``u_bin/u_write/skid_data[275]`` at 441.3 ps to the latest register at
560.4 ps), and 92.1 ps at FF.

``pclk`` is the 200 MHz APB clock, asynchronous to ``clk``, and serves only
the APB block. It enters on the north edge at x = 242.316 um (abstract of run
top-models-2) and needs no balance against ``clk``. In the scan shift mode
both clock pins run at 100 MHz.

Port budgets
------------

Each budget is the delay spent outside the macro, counted from the mean clock
arrival given under Clocks. The macro has the rest of the period less the
30 ps setup uncertainty. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to drive 4 fF. These are the
constraints that sign-off applied in run top-signoff-3.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ring_*``
     - ``clk``
     - 350 ps
     - 650 ps
   * - ``req_*``, ``rsp_*``
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``wr_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``apb_*``
     - ``pclk``
     - 45% of the period (2,250 ps)
     - 45% of the period (2,250 ps)
   * - ``scan_in[54:0]``, ``scan_out[54:0]``, functional mode
     - ``clk``
     - 40% of the period (400 ps)
     - 40% of the period (400 ps)
   * - ``scan_in[55]``, ``scan_out[55]``, functional mode
     - ``pclk``
     - 40% of the period (2,000 ps)
     - 40% of the period (2,000 ps)
   * - ``scan_in``, ``scan_out``, scan shift
     - ``clk`` or ``pclk``
     - 4.0 ns
     - 4.0 ns

The ring's outputs take 650 ps outside because each one drives the abutted
neighbour's ring input, whose own budget is 350 ps. Note that the ports are not
all met yet. Run top-signoff-3 missed setup by 1.7 ps at SS on 2 endpoints,
from ``rsp_data[38]`` into its staging register
(``u_stage/return_data[38]``), and met every other port budget in both modes.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB block. Both are active low,
asserted asynchronously and released inside the macro through a two-stage
synchronizer of their own clock, so you may release them at any time. While a
domain is in reset its ports accept no transfer, and ``ring_in_ready``,
``rsp_ready``, ``apb_ready``, ``ring_out_valid``, ``req_valid`` and
``wr_valid`` fall as the reset pin falls. The L2 crossbar must share the core
reset, so that no read return from before a core reset arrives after it.

A core reset of one copy alone clears its ring stage, and up to six flits
held there are lost. Before you reset one cluster's core alone, stop sending
commands on the ring and wait until every build accepted by any cluster has
returned its DONE flit to the builder. An empty ring is not enough, because
another cluster may put a DONE flit on the ring while it has a build. The
effect of each reset alone is given in the Buru-TLAS interface specification,
section Resets.

Scan
----

Every flop except the 34 of the 17 reset synchronizers is a scan flop. The
synchronizers stay out of the chains, and ``test_mode`` bypasses them. There
are 56 chains, each in one clock domain. The tile's chains were measured on
the placed tile (run tile-place-1), and the top level's come from the scan
stitch of the current top's placement (run top-place-18), which has 8,788
scan flops:

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops a chain
     - ``scan_out``
   * - four through each tile t = 0 to 11
     - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - ``clk``
     - 973
     - inverted
   * - six of the top level
     - ``scan_in[53:48]``, ``scan_out[53:48]``
     - ``clk``
     - 1,191
     - inverted
   * - one of the top level
     - ``scan_in[54]``, ``scan_out[54]``
     - ``clk``
     - 1,188
     - true
   * - one of the top level
     - ``scan_in[55]``, ``scan_out[55]``
     - ``pclk``
     - 454
     - true

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run ``clk`` and
``pclk`` at 100 MHz. Each ``scan_out`` shows its ``scan_in`` after as many
cycles as the chain has flops, inverted when that count is odd, because the
kit's scan flop has only an inverting output. 1,191 shift cycles load or
unload every chain. ``make scan-shift`` flushes every chain of both levels'
netlists in simulation, and ``make signoff-scan-shift`` does so on sign-off's
final netlists. Neither has been run on the netlist of the current top.

Registers
---------

The APB registers (control, commit, status, scene bounds and identifier)
are defined in the Buru-TLAS interface specification, section APB registers,
with the configuration transfer in its subsection Configuration transfer.
Software must write COMMIT after changing the control or scene registers,
because a BUILD uses only the configuration that the core took at the last
commit.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
   * - Record staging
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 8
   * - Results
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4
   * - Bins
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2

These are the kit's example SRAMs. They have an abstract and a typical-only
timing view, and no layout. In the GDS of the routed top of run top-eco-2
their cells are therefore empty, while each of the twelve tiles carries its
full layout. Timing through them is an estimate with a 10% derate, and the IR
analysis adds 3 mW to each.

Deliverables
------------

``make handoff`` collects the views from the final databases into
``build/handoff``. It first checks the abstract against the pin order file,
the ring pins against each other and the crossbar stripes against the
abstract, and it stops on any difference.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Built by
   * - ``buru_tlas.gds``
     - layout with the tiles' layout merged
     - ``make top-final``
   * - ``buru_tlas.lef``
     - abstract
     - ``make top-views``
   * - ``buru_tlas_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models
     - ``make top-views``
   * - ``buru_tlas.v``
     - netlist of the final database
     - ``make top-final``
   * - ``buru_tlas_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of sign-off's extraction
     - ``make signoff-buru_tlas``
   * - ``buru_tlas_func.sdc``, ``buru_tlas_shift.sdc``
     - constraints of each mode, with their sourced files inlined
     - ``make handoff``
   * - ``buru_tlas_pin_order.csv``
     - every pin shape, from ``flow/buru_tlas/pin_order.csv``
     - ``make top-pin-order``
   * - ``manifest.csv``, ``SHA256SUMS``
     - source, size and checksum of each file
     - ``make handoff``

``make top-pin-check`` compares the pins of an abstract or a database with the
pin order file, and ``make top-ring-pin-check`` checks the ring pins of an
abstract. The pin order file was written again from the delivered layout,
since the pin placer of its rebuilt floorplan put 848 of the 2,183 shapes
in another order within their regions: ``pclk`` and the APB pins after it
on the north edge, and the L2 request, response and write pins on the south
edge (run top-signoff-10). The ring pins did not move. The abstract of the
delivered layout matches it in all 2,183 shapes of 2,131 pins.

``make top-views`` writes the abstract and the three timing models from the
final database and sign-off's extraction. The timing models carry the
macro's on-chip variation derates as annotated delays. ``make
top-model-check`` compares every setup, hold and clock-to-output arc of each
model with the macro's own timing and allows 10 ps. On the delivered layout
(run top-eco-12) all 5,352 arcs of each corner agree, within 4.6 ps at SS,
3.1 ps at TT and 2.3 ps at FF (run top-signoff-10). A model holds one clock to output
figure, the latest arrival, so hold at your level is optimistic by up to
273.7 ps at SS, 209.5 ps at TT and 171.0 ps at FF on a path that the macro
launches (``rsp_ready``, run top-models-2). On the delivered layout ``make
handoff`` passes the pin order, ring pin and crossbar checks and collects
its 12 files, and the views that it rebuilds equal those in ``views/`` byte
for byte (run top-signoff-10); it ran in this project's build folder, not on
a clean checkout.

Known limits
------------

- The macro passes sign-off at both levels, but flat timing and the skew
  target fail. Every open item stands in ``signoff/pending`` with its
  figure, listed below.
- The three SPEF files are identical, because sign-off extracts with the kit's
  single rule set at every corner (run top-signoff-3).
- The constraints refer the port budgets to the mean register arrival through
  ``at_mean_arrival``, a procedure that the sign-off command's own SDC file
  provides, so reading them needs that file. Use them to time the macro
  alone, and the timing models for the chip.
- The flat timing of two abutted copies (run top-models-2) gives the two
  copies' ``clk`` pins no skew.
- Inside the macro, the broadcast reaches the hold buffers behind the tiles'
  input pins with up to 755 ps of slew, which neither the tiles' timing views
  nor the constraints limit. Sign-off therefore reads +59.8 ps on a path that
  flat timing misses by 125.1 ps (run flat-timing-2), and by 73.5 ps on the
  delivered layout (run flat-timing-5). A 100 ps slew limit at the tile
  inputs has been tried on a top taken to global route only (runs
  tile-slew-1 and tile-slew-2), repeater trees on those nets failed to route
  (run top-eco-4), and a trial that sizes their drivers up missed setup at
  the top by 75.6 ps once routed (run top-eco-7); the delivered layout and views
  have none of them. These paths do not reach a port.

.. list-table::
   :header-rows: 1

   * - Pending item
     - Figure
     - Run
   * - ``top_place_setup``
     - placement puts the ring's skid buffers and edge reset copies in the
       centre block, about 290 um from their pins, with -48.2 ps on
       ``ring_out_valid`` and -6.7 ps on ``ring_in_ready`` at SS, and fences
       of the edge column stop global placement (``GPL-0305``). The clock
       tree stage moves them to within 9.4 um of their pins, and the ring
       paths then pass at SS. On the routed top, sign-off finds no miss on a
       ring port (run top-signoff-3).
     - top-place-13, top-place-10, top-cts-9
   * - ``flat_timing``
     - setup -73.5 ps at SS from the broadcast registers into the tiles'
       input registers, and skew 119.0 ps at SS against 100 within the top
       level's own tree; FF passes, with hold +8.3 ps
     - flat-timing-5, on the layout of top-eco-12
   * - ``check_targets``
     - clock skew 119.0 ps at SS against 100 over every register of the
       macro. Clock insertion (560.4 ps) and every other target pass.
     - flat-timing-5
