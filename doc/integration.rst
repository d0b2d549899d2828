Buru-TLAS integration guide
===========================

Buru-TLAS is an ASAP7 hard macro, ``buru_tlas``, that transforms and bins the
instances of a top-level acceleration structure build. The GPU carries eight
copies, one for each graphics cluster, placed in a row along the front-end
command ring. Each copy takes build commands from its west neighbour on the
ring, passes every other flit east, reads instance records from the L2 and
writes leaf records back. What is seen at the ports and in the registers is defined in the Buru-TLAS interface specification, and the
reasons behind the layout are in the Buru-TLAS design plan.

The macro is not signed off. Every figure below names the run that produced
it. Layout figures come from the final database of run top-route-3, and
timing, power and IR-drop figures from its whole sign-off run, top-signoff-2.
The supply grid and the clock tree are being reworked, so figures on them
hold for that layout only.

Outline and orientation
-----------------------

The macro is a rectangle of 574.992 x 282.420 um (162,389 um2), long axis west
to east, with its origin at the south-west corner. It contains twelve
transform tiles in two rows and fourteen SRAMs. Place every copy at R0. The
ring pins sit in the upper part of the west and east edges, so a copy mirrored
about the x axis (MX) would no longer meet an R0 neighbour, and one mirrored
about the y axis (MY) would put the ring input on the east edge.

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
     - under the logic that uses them
   * - Over the area
     - 27 straps each of ``VDD`` and ``VSS``
     - M9
     - see Supply

The ring pins are 0.032 um wide and reach 0.3 um into the macro. The north and
south pins are 0.024 um wide. The place of every pin shape is in the pin order
file (see Deliverables), which lists name, direction, edge, layer, offset and
width.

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
7 to the ring outside the row. A flit takes at most 3 cycles from
``ring_in_data`` to ``ring_out_data`` of one copy, so at most 24 cycles
through the row while every ``ring_out_ready`` is high.

Ring pin matching is checked on the abstract by ``make top-ring-pin-check``,
which fails on any west pin whose east partner differs in edge, direction,
layer, offset or width. On an abstract written from the final database of run
top-route-3 all 258 pairs match.

Supply
------

The supply pins are the macro's M9 straps, 1.6 um wide, running north to south
from y = 2.151 to 280.269 um. Each net has 27 straps at a 21.6 um pitch, with
centres at x = 6.16 + 21.6k um for ``VSS`` and x = 9.36 + 21.6k um for
``VDD`` (k = 0 to 26). These are the straps of run top-route-3. The macro is
574.992 um wide, which is not a whole number of 21.6 um pitches, so the straps
of copy k + 1 stand 13.392 um further along the lattice than those of copy k.
Your grid must therefore follow each copy's own straps instead of one lattice
through the row.

Static IR drop is limited to 3% of the supply on each rail inside the macro,
shared as 1% inside a tile and 2% at the top level. The macro's analysis holds
every M9 strap at the ideal supply and feeds each net over all 27 of its pin
shapes. Your grid must therefore:

- connect every one of the 54 straps, for example by carrying each strap on M9
  across the north and south edges into your own grid,
- keep its own drop up to the straps out of the macro's 3%, since the two add,
- carry the macro's current, 304.8 mW at the typical corner in the workload
  run of sign-off (run top-signoff-2), which is about 435 mA at 0.7 V, or about
  16 mA a strap, and about 3.5 A for the row of eight (derived).

Of the 304.8 mW, 261.8 mW is in the tiles and SRAMs, with every SRAM counted
at 3 mW as the specification sets for IR analysis. In run top-signoff-2 the
top level's drop was 4.72% on ``VDD`` (33 mV at a clock buffer of the bin unit
at x = 287.7, y = 69.9 um) and 2.48% on ``VSS``, both over the 2% share, so
the macro itself does not meet its IR limit yet.

Crossbar tracks on M7
---------------------

A third of the M7 tracks over the macro are left to the GPU's cluster
crossbar. They are 107 stripes, each 1.8 um wide and running the full height
of the macro, at a 5.4 um pitch from x = 0.006 um (stripe k covers x = 0.006 +
5.4k to 1.806 + 5.4k um). They lie in the middle third between two of the
macro's M5 strap pairs, where the floorplan keeps the tiles' and SRAMs' straps
out too, so no supply via of the macro stands in them (Buru-TLAS design plan,
Power grid). The stripes cover 33.5% of the macro's width. On the final
database of run top-route-3 the target check found no signal wire and no
supply shape of the macro on M7 inside them (run top-signoff-2).

The abstract obstructs M7 with the macro's own shapes only: its signal
wires, its supply shapes and the M7 pads of its vias, 46,033 rectangles on
the layout of run top-route-3, none of them inside a stripe. ``make
top-crossbar-check`` reads the stripes from the database and fails on any
M7 shape of an abstract that overlaps one (run top-models-1). Check an
abstract that you receive the same way before you route the crossbar.

Route the crossbar's north-to-south wires on M7 inside the stripes. Because
574.992 um is not a whole number of 5.4 um pitches, the stripes of copy k + 1
stand 2.592 um further along the lattice than those of copy k, so the tracks
you use change from copy to copy.

Clocks
------

``clk`` is the 1.0 GHz core clock, shared with the L2 crossbar. It enters on
the north edge at x = 253.74 um on the current floorplan (run top-place-12;
x = 330.060 um on the layout of run top-signoff-2, whose figures follow). The macro's port budgets count from the mean
clock arrival at its port registers, so treat the ``clk`` pin of each copy as
a sink whose registers lie that far inside. Sign-off measured the mean over
the 1,818 ``clk`` port registers (run top-signoff-2):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, mean port register arrival
     - 485.7
     - 365.1
     - 296.9
   * - ``pclk``, mean port register arrival
     - 199.4
     - 150.4
     - 123.1

Balance the ``clk`` pins of the eight copies to one another as closely as
your tree allows. The ring budgets of two neighbours add to exactly one
period, so skew between their ``clk`` pins is covered only by the 30 ps setup
and 8 ps hold uncertainty that each copy's timing already includes.

These figures belong to the clock tree of run top-route-3, which is being
rebuilt. On that tree the tile registers take their clock later than the top
level's: the latest register sees 646.6 ps at SS against the specification's
595 ps, and the skew over all registers is 269.5 ps at SS and 192.8 ps at FF
against 100 ps (flat timing, run top-signoff-2).

``pclk`` is the 200 MHz APB clock, asynchronous to ``clk``, and serves only
the APB block. It enters on the north edge at x = 249.036 um and needs no
balance against ``clk``. In the scan shift mode both clock pins run at
100 MHz.

Port budgets
------------

Each budget is the delay spent outside the macro, counted from the mean clock
arrival at the port registers. The macro has the rest of the period less the
30 ps setup uncertainty. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to drive 4 fF.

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
   * - ``scan_in``, ``scan_out``, functional mode
     - ``clk`` or ``pclk``
     - 400 ps
     - 400 ps
   * - ``scan_in``, ``scan_out``, scan shift
     - ``clk`` or ``pclk``
     - 4.0 ns
     - 4.0 ns

The ring's outputs take 650 ps outside because each one drives the abutted
neighbour's ring input, whose own budget is 350 ps. Note that the ports are not
met yet in every case: run top-signoff-2 missed setup by 45.0 ps on the
``rsp_data`` inputs and by 6.6 ps on the ``req_addr[46]`` output at SS.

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
are 56 chains, each in one clock domain (run top-signoff-2, scan shift on the
final netlist):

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
   * - seven of the top level
     - ``scan_in[54:48]``, ``scan_out[54:48]``
     - ``clk``
     - 1,117 (chains 48 to 53), 1,115 (chain 54)
     - inverted
   * - one of the top level
     - ``scan_in[55]``, ``scan_out[55]``
     - ``pclk``
     - 454
     - true

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run ``clk`` and
``pclk`` at 100 MHz. Each ``scan_out`` shows its ``scan_in`` after as many
cycles as the chain has flops, inverted when that count is odd, because the
kit's scan flop has only an inverting output. 1,117 shift cycles load or
unload every chain. ``make scan-shift`` flushes every chain of both levels'
netlists in simulation, and ``make signoff-scan-shift`` does so on sign-off's
final netlists, where all 56 chains passed in run top-signoff-2.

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
timing view, and no layout. In the GDS of run top-route-3 their cells are
empty, while each of the twelve tiles carries its full layout. Timing through
them is an estimate with a 10% derate, and each counts as 3 mW in the IR
analysis.

Deliverables
------------

``make handoff`` collects the views from the final databases into
``build/handoff``. It first checks the abstract against the pin order file
and the ring pins against each other, and it stops on any difference.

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
abstract. The pin order file was written from the final database of run
top-route-3, and the pins of that database and of an abstract written from it
match it in all 2,183 shapes of 2,131 pins.

``make top-views`` writes the abstract and the three timing models from the
final database and sign-off's extraction. The timing models carry the
macro's on-chip variation derates as annotated delays. ``make
top-model-check`` compares every setup, hold and clock-to-output arc of each
model with the macro's own timing and allows 10 ps. On the layout of run
top-route-3 all 5,352 arcs of each corner agree, within 5.2 ps at SS, 3.6 ps
at TT and 2.7 ps at FF (run top-models-1). A model holds one clock to output
figure, the latest arrival, so hold at your level is optimistic by up to
207.3 ps at SS on a path that the macro launches. ``make handoff`` has run
only once, on that layout, before these checks were in place.

Known limits
------------

- The macro is not signed off. Every open item stands in ``signoff/pending``
  with its figure, summarized below.
- The three SPEF files are identical, because sign-off extracts with the kit's
  single rule set at every corner.
- The constraints refer the port budgets to the mean register arrival through
  ``at_mean_arrival``, a procedure that the sign-off command's own SDC file
  provides, so reading them needs that file. Use them to time the macro
  alone, and the timing models for the chip.
- The flat timing of two abutted copies has run only with timing models
  of an earlier pass (run top-models-1).

.. list-table::
   :header-rows: 1

   * - Pending item
     - Figure (run top-signoff-2 unless named)
   * - ``buru_tlas:slack``
     - setup -45.0 ps at SS on 84 endpoints, hold -29.1 ps at FF on 44
   * - ``buru_tlas:electrical``
     - 766 slew misses at SS, worst 552 ps against 320
   * - ``buru_tlas:clocks``
     - clock slew up to 129.9 ps at TT against 60, port register skew up to
       68.1 ps at SS against 50
   * - ``buru_tlas:ir``
     - 4.72% on ``VDD`` and 2.48% on ``VSS`` against 2%
   * - ``buru_tlas:routing``
     - 243 router markers in one spine window
   * - ``buru_tlas:lvs``
     - 13 shorts in the same window
   * - ``buru_tlas:drc``
     - 77,429 V6 spacing and 1,294 M6 width markers from the supply grid's
       via arrays, and 131 markers in the spine window
   * - ``flat_timing``
     - setup -147.4 ps at SS, hold -53.8 ps at SS and -42.3 ps at FF,
       insertion 646.6 ps and skew 269.5 ps at SS
   * - ``check_targets``
     - clock insertion and skew as above, every other target met
   * - ``top_place_setup``
     - ``ring_out_valid`` -54.5 ps at placement (run top-place-9)
