Buru-TLAS design plan
=====================

Buru-TLAS is the instance-transform and binning stage of a GPU's top-level
acceleration-structure builder, hardened as an ASAP7 macro that runs at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Eight copies sit in a row
along the GPU's front-end command ring, one for each graphics cluster. A build
command arrives on the ring, and the block reads the build's instance records
from the L2, transforms each root box into world space with outward rounding,
quantizes its centroid to a 24-bit Morton code, bins it on the top eight Morton
bits and writes one 256-bit leaf record per cycle. What you see at the ports and
registers is defined in the Buru-TLAS interface specification. This page
describes how the block is built to meet it: the units, memories, clocks,
partitions, floorplan, clock tree and power grid, and the budgets that hold
them together.

The block has two levels. The top level ``buru_tlas`` holds the ring stage,
the command and fetch logic, the staging and result memories, the bin unit and
the APB registers. The transform tile ``xform_tile`` is hardened once and placed
``TILE_COUNT`` times (12 to 16, default 12).

Units and pipeline
------------------

A record moves through the units below in order, one record per cycle in the
steady state.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Unit
     - Function
     - Memories
   * - ``ring_stage``
     - Two-entry skid buffer at the west edge with a registered
       ``ring_in_ready``, the command match register at the centre block, and
       a two-entry skid buffer at the east edge with a registered
       ``ring_out_ready``. A flit passes three registers from pin to pin. A
       BUILD for this cluster is copied into the command queue, and every other
       flit passes unchanged and in order.
     -
   * - ``build_ctrl``
     - Two-entry command queue (one running build, one waiting). Each entry
       holds the command and a snapshot of the core's configuration copy
       (cluster id, scene bounds). It sequences scene setup, fetch, dispatch,
       binning, the bin table and the DONE flit.
     -
   * - ``scene_setup``
     - At build start, halves the scene bounds, forms ``h`` and divides 128 by
       it in round-to-nearest with a small iterative divider. The setup
       overlaps the first fetch latency.
     -
   * - ``fetch``
     - Issues one read request a cycle at instance base + 128 x i, and only
       when a staging slot is free, so ``rsp_ready`` stays high outside reset.
     -
   * - ``stage_buffer``
     - 128 record slots that hide up to 100 cycles of L2 latency.
     - 8 x ``fakeram7_64x256``
   * - ``dispatcher``
     - Reads one record a cycle, extracts its 608 used bits and broadcasts
       them with a load strobe. A free-running slot counter gives cycle c to
       tile c mod ``TILE_COUNT``, and the next ready record goes to the tile
       that owns the cycle. A config beat (scene origin and scale) goes to all
       tiles before a build's first record. A record leaves only when a
       result slot is reserved for it.
     -
   * - ``xform_tile``
     - Three axis lanes, each with one pipelined FP32 multiplier and one FP32
       adder whose rounding mode is chosen per operation. A lane does seven
       multiplies and eight adds per record, at fixed offsets within the frame
       of ``TILE_COUNT`` cycles that are distinct modulo ``TILE_COUNT``. The
       latency from load to result is fixed and equal in every tile.
     -
   * - ``collect``
     - Valid-gated OR bus of the tiles' 256-bit results along the spine, one
       cycle from a tile's output register to the merge register at the
       centre.
     -
   * - ``result_buffer``
     - 512 result slots. The fill side never stalls.
     - 4 x ``fakeram_256x128``
   * - ``bin_unit``
     - Four stages: result read, key register, bin read with forward and
       update, output buffer. Then the bin table readout.
     - 2 x ``fakeregfile_128x64``
   * - ``apb_regs``
     - Working registers, the committed set, status, and the transfer of the
       committed set to the core's copy by a four-phase handshake.
     -

The tile count does not change throughput, because each tile takes one record
every ``TILE_COUNT`` cycles. A lane needs 8 adder slots and 7 multiplier slots
in each frame, so any count from 12 to 16 leaves free slots. The tile is
hardened once and does not know the count, so each unit's operation offsets
are chosen to differ modulo every count from 12 to 16. With one 4-stage adder
a lane, eight dependent sums cannot be packed tighter than a 31-cycle span
under that rule, and the tile latency is 48 cycles from ``ld_rec`` to
``res_valid``, plus up to ``TILE_COUNT`` - 1 cycles of waiting for the
tile's slot.

Memories
--------

All SRAMs are the kit's fake macros. Their signal pins are on the left edge on
M4, their supply pins are M4 stripes across the macro, and they block M1 to M4,
so M5 and above pass over them. Each sits behind a wrapper with a behavioural
model of its own that matches its Liberty pins and gives X on the read port
after a cycle without a read, because the kit's models OR new data into the
stored word and the register file's model has single-port pins.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 8 48

   * - Use
     - Macro
     - Size (um)
     - Count
     - Organization and bank rule
   * - Staging
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 8
     - Two banks of four 256-bit lanes. Slot s lives in bank s[0] at address
       s[6:1], lane L holding record bits [256L+255:256L]. Fill and drain
       alternate banks. When a returned record and the dispatcher's read need
       the same bank, the read waits one cycle.
   * - Results
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 4
     - Two banks of two 128-bit lanes, one with the lower corner, index and
       empty flag, the other with the upper corner and Morton code. Slot r
       lives in bank r[0] at address r[8:1]. On a clash the bin unit waits,
       because the fill side cannot.
   * - Bins
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2
     - Bin k lives in register file k[0] at address k[7:1], as one 64-bit
       word (last index, count). One read and one write port, both on
       ``clk``. A 256-bit valid vector in flops, cleared at build start, makes
       every bin start empty.

The Liberty views of these macros are typical only (218 ps clock to output,
50 ps setup and hold), so every figure on a path through them is an estimate
and carries the 10% derate for a typical-only view.

The bin unit's loop closes in one cycle. The register file's read (218 ps, or
240 ps with the derate), the compare of the key against the previous cycle's
key, the forward mux (30 ps), the 24-bit increment (80 ps), the write data mux
and wire (70 ps) and the write setup (55 ps) add to about 475 ps against the
970 ps left after the setup uncertainty. The compare itself runs in parallel
with the read, from two registered keys.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``clk``
     - 1.0 ns (L2 clock)
     - every unit except the APB block, tiles and SRAMs included
   * - ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - APB registers and the ``pclk`` side of the configuration transfer
   * - both, in ``shift``
     - 10 ns
     - scan shift

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock.

Each reset pin has its own two-stage synchronizer (asynchronous assert,
synchronous release), bypassed by ``test_mode``. Logic behind a synchronizer
uses synchronous resets, because no ASAP7 scan flop has an asynchronous reset.
The handshake outputs (``ring_in_ready``, ``rsp_ready``, ``apb_ready``,
``ring_out_valid``, ``req_valid``, ``wr_valid``) are the AND of their register
and the synchronizer's asynchronously asserted output, so they fall with the
reset pin. Each tile takes a synchronous reset from a register in the spine
beside it. What a reset of one domain does at the ports is given in the
interface specification (Buru-TLAS interface specification, Resets).

Two transfers cross between the domains, each by a request and an
acknowledge through two-stage synchronizers: the configuration transfer from
``pclk`` to ``clk`` and the status transfer back. The data of each transfer is
held stable in the sending domain from request to acknowledge, so it needs no
synchronizer of its own. The
``pclk`` side sends the committed set, which changes only on a COMMIT write or
an APB reset, so a core reset alone can never make half-written bounds live.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clock pins run at 100 MHz. Clock gates are the
kit's ICG cell behind one wrapper, on every register group with an enable,
with SE driven by ``scan_en``.

Scan
----

Every flop is the kit's SDFH scan flop. It has only a QN output, so each stage
inverts, and ``scan_out`` is ``scan_in`` delayed by the chain's length,
inverted when the length is odd. There are K = 4 x ``TILE_COUNT`` + 8 chains
(56 at 12 tiles).

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Domain
     - Flops, estimated
   * - four in each tile t
     - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - ``clk``
     - about 675 each (2,700 a tile)
   * - seven of the top
     - ``scan_in[4N+6:4N]``, ``scan_out[4N+6:4N]``
     - ``clk``
     - about 960 each (6,700 in all)
   * - one of the top
     - ``scan_in[4N+7]``, ``scan_out[4N+7]``
     - ``pclk``
     - about 450

N is ``TILE_COUNT``. Each chain holds at most 2,000 flops and stays in one
clock domain, so no chain needs a lockup latch. No chain may end on a
synchronizer's first stage. The stitch places each synchronizer's stages next
to each other in chain order, first stage ahead of the second, which also keeps
the first stage away from the chain's end. The tile's scan ports stand in its
RTL so that its LEF and RTL agree. The flop estimates count the registers of
the plan. In a tile these are the record register, the lane pipelines and the
result register. In the top they are the port registers, skid buffers, staging
and result write registers, broadcast registers and the bin pipeline. The first
synthesis's figures replace them.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Contents
   * - ``xform_tile``
     - M1 to M5, supply pins on M5
     - one transform tile at 60% utilization
   * - ``buru_tlas``
     - M1 to M7 for signals, M8 and M9 for power
     - everything else, with ``TILE_COUNT`` tile instances

The tile's pins are all on one edge, the spine edge. They are the 608-bit
broadcast with its load and config strobes, the 256-bit result with its valid,
clock, reset, ``scan_en`` and four scan chains in and out, about 878 pins in
all. The 608 broadcast pins are on M5 and the rest on M3.

Floorplan
---------

The floorplan is designed from the data flow. Records enter at the south edge
under the staging memories, the dispatcher sends them up through the centre
block, the broadcast fans out west and east to the tiles, and results come
back along the spine to the centre and down to the write port on the south
edge. The ring crosses the die over the north tile row.

Tile size
~~~~~~~~~

The tile's area follows from its cell count, its flop share and the 60%
utilization. The plan puts 23,000 placed cells in a tile, of which about 2,700
are flops (the 608-bit record register, three lanes of multiplier and adder
pipeline registers, and the result register). An SDFH flop covers
1.35 x 0.27 = 0.3645 um2. The remaining cells are a datapath mix of full
adders, XORs, AND-ORs, inverters and buffers, whose mean lies between 0.08 and
0.10 um2 on this kit.

.. list-table::
   :header-rows: 1

   * - Mean of the other cells (um2)
     - Mean cell (um2)
     - Tile area at 60% (um2)
   * - 0.080
     - 0.113
     - 4,347
   * - 0.090
     - 0.122
     - 4,685
   * - 0.100
     - 0.131
     - 5,024

The first cut takes 4,731 um2, which holds a mean of up to 0.123 um2 a cell
(other cells up to 0.091 um2). That is about the figure of a comparable ASAP7
block with plain flops, so it leaves no margin if the datapath cells come out
at the upper end. The first synthesis
gives the real cell area, and the tile is resized from it.

The tile's shape is chosen so that the die comes out near 2:1 (DR-11). With W
and H the tile's width and height, the die is 172.8 + 6W wide and
88.56 + 2H tall for six tile columns (see the table of regions below), and the
2:1 condition with W x H = 4,731 um2 gives a tile of about 56 x 84 um. On the
kit's grids this is:

- width 56.160 um, which is 1,040 sites of 0.054 um and a whole number of M3
  (0.036 um) and M5 (0.048 um) pitches,
- height 84.240 um, which is 312 rows of 0.27 um (an even count, so a mirrored
  tile keeps its rails in step with the top's rows).

A wider, shorter tile of the same area (62 x 76 um) gives a 546 um die that
is only 241 um tall, and reaching 2:1 then needs about 32 um of empty rows.

For another tile count, the number of tile columns is ``ceil(TILE_COUNT/2)``,
and the same condition gives the shape. At 4,731 um2 a tile, 14 tiles (seven
columns) give about 52 x 92 um and a 543 x 272 um die, and 16 tiles (eight
columns) about 48 x 99 um and a 573 x 286 um die. The floorplan script places
the tiles by query in two rows, so it needs only the tile's size.

Regions
~~~~~~~

For ``TILE_COUNT`` = 12 the die is 509.760 x 257.040 um (0.131 mm2), 1.98:1.
Coordinates are in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Region
     - x
     - y
     - Contents
   * - South band
     - 0 to 509.76
     - 0 to 60.48
     - Staging SRAMs as four mirrored pairs, fetch, dispatcher, bin unit with
       its register files, write port skid buffer
   * - South tile row
     - six tile sites
     - 62.64 to 146.88
     - Tiles 0 to 5, mirrored (MX), pins on their north edge
   * - Spine
     - 0 to 509.76
     - 146.88 to 170.64
     - Result OR gates, tile reset registers, clock trunk
   * - North tile row
     - six tile sites
     - 170.64 to 254.88
     - Tiles 6 to 11, R0, pins on their south edge
   * - Centre block
     - 204.768 to 304.992
     - 60.48 to 257.04
     - Result SRAMs, merge register and second broadcast register at spine
       height, ``build_ctrl``, ``scene_setup``, ring match register, APB block
       at its north end
   * - Edge columns
     - 0 to 10.368 and 499.392 to 509.76
     - 62.64 to 254.88
     - Ring skid buffers and their pins at the north row's height
   * - Tile channels
     - 8.64 wide, between any two tile sites or a tile site and the centre
       block
     - tile rows
     - Repeaters of the wires that run over the tiles

The tile sites in each row start at x = 10.368, 75.168, 139.968, 313.632,
378.432 and 443.232. The south band is 2.16 um of pin access and port
buffering at the edge, 8.64 um of port registers and hold buffers, the 46.8 um
staging SRAMs and a 2.88 um halo. The spine is 88 rows (23.76 um), set by the
result OR bus that runs in it on M4 (see Tracks).

The centre block is 100.224 um wide, set by its two mirrored pairs of result
SRAMs side by side: four macros of 16.72 um, two shared logic columns of
11.232 um, 4.32 um between the backs of the pairs and 3.28 um of halo at each
side. The pairs stand at the height of the south tile row and are as tall as a
tile (84 um). The bin unit and its two register files, as one mirrored pair
with a shared logic column, sit in the south band directly under them, beside
the write port.

Each staging pair holds bank 0 and bank 1 of one lane, with their pin edges
facing a shared logic column of 11.232 um. A pair is 77.732 um wide. Lanes 0
and 1 stand at the west end of the band and lanes 2 and 3, mirrored, at the
east end, which leaves 190 um in the middle for fetch, dispatcher and bin unit.
The logic column is as wide as it is because every SRAM input needs hold
buffers at the pin (about five a pin at 50 ps of hold), and a lane's column
holds its 256 return-data port registers, about 2,650 such buffers and the
bank read mux at about 52% utilization.

All macros stand on the M4 track grid, at R0 or mirrored, never rotated, so
that their M4 pins stay on vertical edges. Every channel between two macros or
partitions is at most 12 um.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Share of the die
   * - Twelve tiles
     - 56,771
     - 43%
   * - Fourteen SRAMs
     - 18,629
     - 14%
   * - Top rows, halos and channels
     - 55,629
     - 43%

The top's own cells (16,000 planned, with about 42% flops at 0.3645 um2) need
about 3,300 um2. The hold buffers at the SRAMs' 2,968 input pins, about 15,000
cells of 0.058 um2, need about 900 um2 more. The top's rows are therefore
lightly filled, because the outline is set by the tile rows and the 2:1 rule,
not by the top's logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and place
   * - West
     - 258 (ring in data, valid and ready)
     - M6, every second track (0.128 um), in a 35 um band centred on the
       north row (about y = 195 to 230)
   * - East
     - 258 (ring out)
     - M6, at exactly the offsets of the matching west pins
   * - South
     - 1,414 (read return 1,026, request 66, leaf write 322)
     - M5, ``rsp_data`` lane by lane under its staging pair, ``req_*``
       beside fetch, ``wr_*`` under the centre block
   * - North
     - about 200 (APB 81, clocks and resets 4, ``scan_en``, ``test_mode``,
       scan 2K)
     - M5, APB, clocks and resets at the centre block, each tile's scan pins
       above its column

The ring's 258 pins on every second M6 track take 33.0 um, and the 35 um band
leaves room for the power vias that cross it. Pin k of the west edge and pin
k of the east edge carry matching signals (``ring_in_data[k]`` and
``ring_out_data[k]``, the valids, the readies) at the same y, so that two
copies abut pin for pin. A short check compares the two edges of the LEF and
fails on any difference in layer, offset or width.

Each tile has 878 pins on its 56.16 um spine edge. The 608 broadcast pins take
52% of the edge's 1,170 M5 tracks (62% of the 988 left by the tile's M5 straps),
and the remaining 270 pins take 17% of its 1,560 M3 tracks.

Tracks
~~~~~~

About 1,150 wires pass each tile column from west to east: the 608-bit
broadcast, the 256-bit result OR bus, the 258-bit ring and about 20 strobes,
resets and enables. The spine's 23.76 um give only 495 M4 and 371 M6 tracks, so
the spine carries the OR bus and the short control wires, and the broadcast
and ring run on M6 over the tile rows, where the tiles leave M6 and M7 free.

The broadcast is split into two halves of 304 bits, one over each tile row.
At each column a half drops on M7 over the tile under it to the tile's spine
edge, and then crosses the spine on M5 to the pins of both tiles, which stand
at the same x because the south tile is mirrored. The split is what keeps M7
within budget, because all 608 drops over one tile would exceed the 585 M7
tracks that the crossbar leaves.

The power vias from M8 down to the tile's M5 straps land on M7 and M6 pads.
Each M8 strap takes about 10 M6 tracks (a 0.544 um landing pad and spacing),
and the stacks take about 3 M7 tracks at each of the tile's 26 strap
positions. No stack or wire of the block stands inside the crossbar's M7
blockages, which are stripes of 4.608 um (72 tracks) at a 13.824 um pitch over
the whole die, one third of the M7 tracks.

.. list-table::
   :header-rows: 1

   * - Layer and region
     - Tracks
     - Lost to power or crossbar
     - Used by
     - Use
   * - M6 over the north row
     - 1,316
     - 78
     - ring 258, broadcast half 304
     - 45%
   * - M6 over the south row
     - 1,316
     - 78
     - broadcast half 304
     - 25%
   * - M7 over one tile
     - 877
     - 292 crossbar, 78 power
     - broadcast drops 304, scan and control 10
     - 62% of the free tracks
   * - M4 in the spine
     - 495
     - 0
     - OR bus 256
     - 52%
   * - M6 in the spine
     - 371
     - 20
     - strobes, resets and enables 20, clock trunk about 8
     - 8%
   * - M5 across the spine, per column
     - 1,350
     - 210
     - broadcast 608
     - 53%

Both tile rows keep more than half their M6 tracks free, so the broadcast
halves can be rebalanced if the first global route shows congestion. The ring
and broadcast are repeated in the tile channels, where each wire drops to a
buffer in the channel rows under its own track. A channel of the north row
takes 562 such buffers, 8% of its area.

Clock tree
----------

``clk`` enters on the north edge at the centre block and runs as a trunk down
the centre block to the spine, then west and east along the spine to the end
columns. Each tile column takes a tap from the trunk to its two tiles' clock
pins. The top's tree delivers each tile's clock pin early by the tile's own
insertion delay, which the tile's Liberty view gives and the tree builder reads
by default, so that a tile's registers see the same arrival as the top's. The
SRAMs' clock pins are taken off before the tree is built and hung on the
register tree afterwards, so that the tree builder does not put them on a
macro tree of their own.

Every register in the macro, tiles included, must see at most 595 ps of
insertion from the pin and at most 100 ps of skew. The budget below is at the
slow corner and is an estimate until the tile's and the top's trees are built.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - Clock pin to trunk root
     - 40
   * - Trunk to the farthest tile column (about 350 um on M6 and M7,
       repeated)
     - 200
   * - Tap to a tile clock pin
     - 20
   * - Tile's own tree, pin to registers
     - at most 220
   * - Top leaf trees, trunk to registers
     - about 150, padded to the window
   * - Target arrival at every register
     - 470, within a window of 420 to 520
   * - Margin to 595
     - 75

The farthest tile's registers land at 40 + 200 + 20 + 220 = 480 ps. Taps of
tiles nearer the centre, and the top's leaf trees, are delayed into the same
window, which keeps the skew within 100 ps. ``pclk`` serves only the APB
block, with its own small tree, and is not balanced against ``clk``.

Power grid
----------

The tile has its own grid. M1 and M2 rails run along every row, and M5 straps
0.24 um wide stand at a 4.32 um pitch for each net, joined to the rails at
every crossing. The straps are the tile's supply pins. The top runs the same
rails and M5 straps in its own rows. Over each SRAM it runs M5 straps 0.24 um
wide, joined by V4 to the macro's M4 supply stripes, at a 2.16 um pitch for
each net over the staging and result SRAMs and at 1.08 um over the bin
register files. Over the whole die, M8 straps (horizontal) and M9 straps
(vertical), 1.6 um wide at a 21.6 um pitch for each net, carry the supply.
The M8 straps drop by stacked vias to every M5 strap of the tiles and the top
that they cross, outside the crossbar's M7 blockages. The via arrays from M6
upward take explicit cut pitches in the grid script, because the generator's
defaults break the kit's via spacing there. For the drop analysis, M8 and M9
take the extraction rules' resistance (8.4 and 8.9 ohm/um at the minimum width
of 0.04 um), and the supply is taken as fed into every M9 strap at points
43.2 um apart, the pitch at which the GPU's grid above joins it. That feed
pitch is an integration rule.

The static drop is at most 3% of the supply on each rail (VDD and VSS), shared
as 1% inside a tile and 2% at the top, because the two levels' drops add. Each
SRAM counts as 3 mW. The estimate below is at 0.7 V with an activity of 0.15
on logic and clock gating on half the flop cycles, about 92 mW in all (30 mW
of logic, 20 mW of clock, 42 mW of SRAMs), or 4 mW a tile.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimated drop (mV)
     - Budget (mV)
   * - Tile: rails and M5 straps
     - 0.7
     - 7 (1%)
   * - Top, at a bin register file (the densest load, 15 uA/um2): M9, M8, via
       stacks, M5 over the macro
     - 5.8
     - 14 (2%)
   * - Top, over a tile: M9, M8, via stacks
     - 3.2
     - 14 (2%)

The register files set the top's grid, because each one draws 4.3 mA in
281 um2, five times the density of the other SRAMs. The denser M5 straps over
them are there for that reason.

Port budgets
------------

Every port is registered at the boundary, and every budget counts from the
mean clock arrival at the registers. A port's budget is the delay spent
outside, and the block has the rest of the 1,000 ps period less the 30 ps
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Inside for inputs / outputs (ps)
   * - ``ring_*``
     - 350
     - 650
     - 620 / 320
   * - ``req_*``, ``rsp_*``
     - 550
     - 550
     - 420 / 420
   * - ``wr_*``
     - 500
     - 500
     - 470 / 470
   * - ``apb_*``
     - 45% of 5 ns (2,250)
     - 45% of 5 ns (2,250)
     - 2,720 / 2,720

The ring's budget follows from abutment. A ring output of one copy (data and
valid east, ready west) drives the matching ring input of its neighbour with no
wire between the pins. The driving copy may spend at most 350 ps inside and the
receiving copy at most 650 ps, which adds to one period. A flat check of two
abutted copies from the delivered Liberty views confirms it (DR-9).

Inside the macro, the tile has budgets of its own at its pins. The broadcast
reaches a tile's pins at most 500 ps after the clock (about 270 ps from the
second broadcast register to the farthest tile), and a tile's result leaves its
pins within 350 ps so that the OR chain and the merge register have the rest.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells
     - Tile 23,000 and top 16,000 planned, about 292,000 placed in all.
       Synthesized cells stay within 1.5 times the sign-off setting of each
       level (46,000 for the tile, 32,000 for the top). The SRAMs' hold
       buffers add about 15,000 placed cells to the top at the clock tree
       stage.
   * - SLVT cells
     - at most 32% at each level
   * - Tile utilization
     - 60%
   * - Channels
     - at most 12 um
   * - Ring latency
     - at most 3 cycles pin to pin
   * - Tile latency
     - fixed, 48 cycles, plus up to ``TILE_COUNT`` - 1 cycles of slot
       wait
   * - Staging cover
     - 128 slots for up to 100 cycles of L2 latency at one record a cycle,
       with 28 to spare for the read pipeline and bank clashes
   * - Result buffer
     - 512 slots, of which about 45 are in flight at full rate (tile
       latency, slot wait, collect). The rest absorb write-port stalls before
       the dispatcher stops.
   * - Clock
     - insertion at most 595 ps, skew at most 100 ps, over all registers
   * - Static IR drop
     - 3% per rail, 1% inside a tile and 2% at the top
   * - Throughput
     - one instance per cycle over a 20,000-instance build

Cell count and tile count
~~~~~~~~~~~~~~~~~~~~~~~~~

``TILE_COUNT`` is set once, after the first synthesis and placement of the
tile and the top. You take the placed cell count of one tile (C_tile) and of
the top (C_top), and choose the count N from 12 to 16 for which N x C_tile + C_top is
nearest 292,000. On a tie you take the smaller N, which gives the smaller die.
The tile's shape then follows from its measured area as described under Tile
size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized
     - Placed
   * - Tile cells (C_tile)
     - 24,454
     - 24,120
   * - Top cells (C_top), tiles and SRAMs not counted
     - 30,109
     - 40,538
   * - 12 tiles and the top
     - 323,557
     - 329,978
   * - Chosen ``TILE_COUNT``
     - 12
     - 12
   * - Runs
     - tile-place-1, top-place-2
     - tile-place-1, top-place-2

Twelve tiles already exceed 292,000 cells, so 12, the least count allowed,
is the nearest, and every larger count moves further away. The tile and the
top both came out above their planned 23,000 and 16,000 cells: the tile
holds 3,892 flops where 2,700 were planned, because each lane keeps its
operands and partial sums for 48 cycles, and the top holds 8,282 flops, most
of them in the ring, broadcast and result registers of the spine.
