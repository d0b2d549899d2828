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
     - Three two-entry skid buffers: one at the west edge with a registered
       ``ring_in_ready``, one in the centre that offers BUILD flits to the
       command queue and merges the DONE flit, and one at the east edge with
       a registered ``ring_out_ready`` (see Ring stage). A flit passes three
       registers from pin to pin. A BUILD for this cluster is copied into the
       command queue, and every other flit passes unchanged and in order.
     -
   * - ``build_ctrl``
     - Two-entry command queue (one running build, one waiting). Each entry
       holds the command and a snapshot of the core's configuration copy
       (cluster id, scene bounds). It sequences scene setup, fetch, dispatch,
       binning, the bin table and the DONE flit.
     -
   * - ``scene_setup``
     - At build start, halves the scene bounds, forms ``h`` and divides 128 by
       it in round-to-nearest with a small iterative divider. The setup takes
       about 130 cycles, and the build's first read request waits for it.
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
       centre. Each half of the tiles has one bus, which starts at the
       outermost tile and passes each tile in a link of its own
       (``collect_link``), so that one bus a side reaches the centre.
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

Ring stage
~~~~~~~~~~

The ring stage is three skid buffers in a row, each a module of its own, so
that the floorplan can hold the west and east buffers at their pins while the
placer puts the centre buffer beside the command queue. A flit takes one
cycle in each, so it crosses in 3 cycles at full rate.

The west buffer takes ``ring_in_*`` straight into its two entries, drives
``ring_in_ready`` from its own register, and keeps a BUILD match flag for its
head entry, set in every cycle against the cluster id that the core's copy
will hold in the cycle after the next, when the centre uses the flag. It
passes its head to the centre when the centre's registered ready is high.

The centre buffer loads either the west head or the DONE flit. The DONE flit
takes a cycle in which the west buffer offers nothing. While it waits, the
centre counts the flits that it takes from the west. On the 16th it holds
the ring input for one cycle (a registered request that the west buffer
applies when it passes a flit), which frees a slot in the usual case. After
the 17th it lowers its ready to the west buffer until the DONE flit is in,
because under back-pressure the west buffer stays full and the hold frees
nothing. The centre keeps a match flag for its port entry, loaded from the
west buffer's flag and compared again with the next cluster id while the
flit waits, and offers a matching flit to the command queue from these two
registers. A taken flit leaves the centre, and every other flit goes on to
the east buffer.

Each flag therefore holds the match against the copy of the cycle in which
it is used, and the take joins it to the copy's valid, enable and scene
bounds of that same cycle. For that, the copy stages a new cluster id two
cycles before it takes the whole set, and gives the ring stage the id of
the next cycle and of the cycle after it. A change of the copy costs the
ring no cycle.

The east buffer drives ``ring_out_*`` from its port register and takes
``ring_out_ready`` into its own registers and clock gate enables only, and it
gives the centre a registered ready. Each edge's copy of the core reset gates
that edge's handshake output inside the buffer.

.. list-table::
   :header-rows: 1
   :widths: 20 18 42 20

   * - Instance
     - Module
     - Registers
     - Place
   * - ``u_ring/u_west``
     - ``ring_west_buffer``
     - ``g_entry[0].stored`` and ``g_entry[1].stored`` (256 bits each,
       behind ``g_entry[0].u_gate`` and ``g_entry[1].u_gate``),
       ``entry_valid``, ``write_entry``, ``read_entry``, ``ready``,
       ``head_valid``, ``head_build``
     - west edge
   * - ``u_ring/u_centre``
     - ``ring_centre_buffer``
     - ``main_data`` and ``skid_data`` (256 bits each, behind ``u_main_gate``
       and ``u_skid_gate``), ``main_valid``, ``skid_valid``, ``main_build``,
       ``ready``, ``hold``, ``done_wait``, ``done_priority``
     - centre block, placed freely
   * - ``u_ring/u_east``
     - ``ring_east_buffer``
     - ``main_data`` and ``skid_data`` (256 bits each, behind ``u_main_gate``
       and ``u_skid_gate``), ``main_valid``, ``skid_valid``
     - east edge
   * - ``u_core_reset_west``, ``u_core_reset_east``
     - ``reset_sync``
     - ``stage1``, ``stage2``
     - west and east edge

The stage holds at most six flits, which is the bound that the interface
specification gives for a core reset. At one flit a cycle every flit register
on the path holds a flit, and each registered ready needs one more entry for
the flit that arrives in the cycle after the ready falls, so three flit
registers need six entries. The centre register was added because the single
cycle across the die, from the west buffer through the take and the merge
into the east buffer, missed setup by 133 ps at SS in the routed top of run
top-route-5.

Every path between an edge and the centre now starts and ends at a register,
with a little logic at either end, and no path goes from an edge to the centre
and back within one cycle:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Logic on the way
   * - west ``head_valid``, ``head_build``, entries
     - centre entries, ``main_build``, control
     - head mux at the west, merge mux at the centre
   * - centre ``ready``, ``hold``
     - west control and ``ring_in_ready`` register
     - AND with ``head_valid`` at the west
   * - centre ``main_data``, ``main_valid``
     - east entries and clock gates
     - skid mux and gate enables at the east
   * - centre ``main_valid``, ``main_build`` and the command queue's state
     - east ``main_valid``, ``skid_valid``
     - the take masks the valid at the centre
   * - east ``skid_valid``
     - centre control and clock gates
     - gate enables and valid update at the centre

The take stays in the centre otherwise: it frees the centre's port entry and
reaches no data mux.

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
       s[6:1], lane L holding used record bits [152L+151:152L] in the low
       152 bits of its word, with the upper 104 bits written 0. Fill and drain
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
synchronous release), bypassed by ``test_mode``. The core reset has three more
copies, one for each port edge (west, east and south), so that each edge's
handshake gates take their reset from a synchronizer of their own. Logic
behind a synchronizer uses synchronous resets, because no ASAP7 scan flop has
an asynchronous reset. The handshake outputs (``ring_in_ready``, ``rsp_ready``,
``ring_out_valid``, ``req_valid``, ``wr_valid`` and ``apb_ready``) are the AND
of their register and the asynchronously asserted output of their edge's core
reset copy, or of the APB synchronizer for ``apb_ready``, so they fall with
the reset pin. Each tile takes its reset from a synchronizer of its own,
which the placer puts beside the tile, so a tile's reset asserts with the pin
like the edge copies. What a reset
of one domain does at the ports is given in the
interface specification (Buru-TLAS interface specification, Resets).

Two transfers cross between the domains, each by a request and an
acknowledge through two-stage synchronizers: the configuration transfer from
``pclk`` to ``clk`` and the status transfer back. The data of each transfer is
held stable in the sending domain from request to acknowledge, so it needs no
synchronizer of its own. The
``pclk`` side sends the committed set, which changes only on a COMMIT write or
an APB reset, so a core reset alone can never make half-written bounds live.
The committed set is loaded only while no transfer is open. After an APB
reset it is loaded with the registers' reset values, unless a COMMIT is
already waiting, so a write served between the release and the refresh is
never committed without a COMMIT.

Both handshakes hold under a reset of either side. The core copy drops its
acknowledge at a core reset, and the ``pclk`` side leaves an APB reset only
once that acknowledge is low. A status request is never withdrawn before it
is acknowledged: a core reset lets an open status transfer finish and starts
no new one until the reset ends, so the word is not reloaded in reset and
STATUS keeps the last word sent. The ``pclk`` side is held acknowledging
during an APB reset, so a request raised before it is withdrawn unread, and
the first word taken after the release is loaded after it.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clock pins run at 100 MHz. Clock gates are the
kit's ICG cell behind one wrapper, on every register group with an enable,
with SE driven by ``scan_en``.

Scan
----

Every flop of the tile, and every flop of the top except the reset
synchronizers, is the kit's SDFH scan flop. It has only a QN output, so each
stage inverts, and ``scan_out`` is ``scan_in`` delayed by the chain's length,
inverted when the length is odd. There are K = 4 x ``TILE_COUNT`` + 8 chains
(56 at 12 tiles). The flop counts below were measured by the floorplan check on
the placed databases of runs tile-place-1 and top-place-2.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Domain
     - Flops, measured
   * - four in each tile t
     - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - ``clk``
     - 973 each (3,892 a tile)
   * - seven of the top
     - ``scan_in[4N+6:4N]``, ``scan_out[4N+6:4N]``
     - ``clk``
     - 1,116 or 1,117 each (7,818 in all)
   * - one of the top
     - ``scan_in[4N+7]``, ``scan_out[4N+7]``
     - ``pclk``
     - 454

N is ``TILE_COUNT``. Each chain holds at most 2,000 flops and stays in one
clock domain, so no chain needs a lockup latch. The stitch orders the flops of
each domain row by row, west to east and east to west in turn, and cuts the
order into chains of equal length. No chain may end on a synchronizer's first
stage, so the stitch moves such a flop one place up its chain. The tile's scan
ports stand in its RTL so that its LEF and RTL agree.

The 34 flops of the 17 reset synchronizers (the core reset, its west, east
and south copies, one copy for each tile, and the APB reset) stay out of the
chains. They need an
asynchronous clear, which no ASAP7 scan flop has, so they are the kit's
``DFFASRHQNx1``, and ``test_mode`` bypasses them.

The first cut estimated 2,700 flops a tile and 6,700 on the top's ``clk``
chains. The tile came out at 3,892 because each lane keeps its operands and
partial sums through the 48-cycle schedule.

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
clock, reset, ``scan_en`` and four scan chains in and out, 878 pins in all,
on M3 and M5 (see Pins).

Floorplan
---------

The floorplan is designed from the data flow. Records enter at the south edge
under the staging memories, the dispatcher sends them up through the centre
block, the broadcast fans out west and east to the tiles, and results come
back along the spine to the centre and down to the write port on the south
edge. The ring crosses the die over the north tile row.

The floorplan scripts derive every size from the synthesized cell area and the
macros' abstracts, and they find the tiles, SRAMs and pins by query. They fix
only the macros and the pins. No fence or guide holds the top's units in a
region, so the placer puts each unit's cells near the macros and pins that it
connects to, and the Regions table says where they came out.

The first cut (tile 56.16 x 84.24 um, die 509.76 x 257.04 um) assumed 23,000
cells a tile with 2,700 flops. Run tile-place-1 placed 24,120 cells with 3,892
flops, so the tile and the die were resized from that synthesis.

Tile size
~~~~~~~~~

The tile's core follows from its cell area and the 60% utilization, and its
shape from the 2:1 rule for the die. The floorplan script sums the synthesized
cell area with every flop counted as its scan flop, divides it by 0.60 and
solves for the shape. All figures below are from run tile-place-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, synthesized and placed
     - 24,454 and 24,120
   * - Flops (SDFH, 0.3645 um2 each)
     - 3,892, covering 1,418.6 um2
   * - Other placed cells
     - 20,228, covering 2,115.2 um2 (0.105 um2 on average)
   * - Cell area with scan flops, at the floorplan
     - 3,576.6 um2
   * - Core for 60%
     - 5,961 um2
   * - Core as built
     - 68.256 x 88.020 um (6,007.9 um2)
   * - Die
     - 69.984 x 90.180 um
   * - Placed cell area and utilization
     - 3,533.8 um2, 59.3% with the well taps

The mean placed cell is 0.147 um2, against the first cut's 0.113 to
0.131 um2, mainly because of the extra flops.

The script takes the die as ``columns`` x w + 164 um wide and 2h + 110 um
tall, with w and h the tile core's width and height. The constants hold the
edges, the spine, the south band, the centre block and the channels as first
planned, and a 2:1 die then needs ``columns`` x w = 4h + 56. With six columns
and w x h = 5,961 um2 this gives::

  h = (-56 + sqrt(56 x 56 + 16 x 6 x 5,961)) / 8 = 87.82 um
  w = 5,961 / h = 67.88 um

The script rounds h up to 326 rows of 0.27 um (88.020 um) and w up to 158
steps of 0.432 um (68.256 um). That step is 8 sites of 0.054 um, 12 M3 pitches
and 9 M5 pitches. A margin of four rows above and below and 0.864 um at each
side keeps the outer rails and their vias inside the die. The top built from
this tile comes out at 2.01:1 (see Regions).

For another tile count the tile script takes ceil(``TILE_COUNT``/2) columns.
At this cell area, seven columns give a core of 62.64 x 95.58 um and eight
columns 58.32 x 102.60 um (derived, after rounding). Note that the top's
script places each half of the tiles in columns of two, so at 14 tiles it
places eight columns where the tile script assumes seven, and the die would
come out at about 675 x 297 um (2.27:1, derived). At 12, 13, 15 and 16 tiles
the two scripts agree.

Regions
~~~~~~~

For ``TILE_COUNT`` = 12 the die is 574.992 x 282.420 um (162,389 um2,
2.04:1), as the top's floorplan script builds it from the tile's abstract
(run top-place-5). The first cut (568.080 x 282.420 um, run top-place-2) left
20 um logic columns between the staging SRAMs of a pair and 19.2 um between
the staging SRAMs and the south tile row, over the 12 um that channels may
take; the script now derives every gap from that limit and stops when one
exceeds it.

The script lays the macros on the supply lattice. The grid draws VSS and VDD
strap pairs on M5 every 5.4 um from 1.35 um into the core, and every 2.7 um
from 1.0 um into each SRAM; a tile's pairs are its own supply pins. The tile
columns are therefore stepped in whole strap pitches (75.6 um), so the tiles'
pairs fall on the core's, and each SRAM stands a quarter pitch off them, so
that the drops from M8 to all three kinds of strap stay out of the M7 stripes
that the crossbar keeps (see Power grid).

The width is the west edge column (12 um, aligned to the lattice at
12.096 um), three tile columns at a 75.6 um pitch, the centre block of
108.288 um, three more tile columns and the east edge column, rounded up to
574.992 um on the 0.432 um step. The height is
2 x 6 + 54 + 6 + 2 x 90.180 + 30 = 282.360 um, rounded up to 1,046 rows
(282.420 um). The rows lie inside an eight-row margin (2.16 um). Coordinates
are in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Region
     - x
     - y
     - Contents
   * - South band
     - 0 to 574.992
     - 0 to 66.000
     - Staging SRAMs at y = 16.224 to 63.024 as four mirrored pairs, lanes 0
       and 1 at x = 76.760 to 231.510 and lanes 2 and 3 at x = 341.360 to
       496.110, each pair with a 9.95 um logic column between its pin edges.
       Fetch, dispatcher, the bin unit's pipeline and the write-port skid
       buffer in the rows below and between them
   * - South tile row
     - 12.096 to 562.752
     - 66.000 to 156.180
     - Tiles 1, 3, 5, 7, 9 and 11, mirrored (MX), pins on their north edge
   * - Spine
     - 0 to 574.992
     - 156.180 to 186.180
     - Result OR bus links, broadcast registers and the tiles' reset
       synchronizers
   * - North tile row
     - 12.096 to 562.752
     - 186.180 to 276.360
     - Tiles 0, 2, 4, 6, 8 and 10, R0, pins on their south edge
   * - Centre block
     - 233.280 to 341.568, between the tile columns
     - 66.000 to 282.420
     - Result SRAMs at y = 66.0 to 150.0 (x = 241.460 to 331.080), bin
       register files at y = 154.032 to 187.632 (x = 263.060 to 309.220),
       ``build_ctrl``, ``scene_setup``, the reset synchronizers and the APB
       block
   * - Edge columns
     - 0 to 12.096 and 562.752 to 574.992
     - whole height
     - Ring pins, and beside them the ring's edge skid buffers
       (``u_ring/u_west`` and ``u_ring/u_east``) and each edge's reset copy
   * - Tile channels
     - 5.616 wide, between the tile columns of a row
     - tile rows
     - Buffers on the long wires

The columns start at x = 12.096, 87.696, 163.296, 341.568, 417.168 and
492.768. In the west half, column c holds tile 2c at R0 in the north row and
tile 2c + 1 in the south row, and the east half goes on with tiles 6 to 11.
The west broadcast register serves tiles 0 to 5 and the east one tiles 6 to
11.

The gaps between macros, each at most 12 um:

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
   * - between tile columns
     - 5.616
   * - logic column of a staging pair (pin edge to pin edge)
     - 9.950
   * - between neighbouring staging pairs (halo to halo)
     - 1.850
   * - staging SRAMs to the south tile row
     - 2.976
   * - logic column of a result pair
     - 10.280
   * - west tile column to the first result SRAM, last result SRAM to the
       east tile column
     - 8.180 and 10.488

The spine and the centre block are regions of the plan, not channels. The
spine was 24 um and the south band 60 um up to run top-place-11. On the
global route of run top-grt-4, M2, M4 and M6 in the spine beside the centre
block were all above 80% of their free tracks (M4 87.8%), where the router
had left every marker of run top-route-3, so the spine now takes 6 um from
the south band (run top-place-12); the die's outline and the north tile row
stay where they were. Every macro has a halo, 2 um around an SRAM and 1 um around a tile,
and stands at R0, MX or MY, never rotated, so that the SRAMs' M4 pins stay on
vertical edges.

Timing-driven global placement pulls the ring's port registers towards the
logic that feeds them. In run top-place-4 the register of
``ring_out_data[51]`` stood 190 um south of its pin, at -58.6 ps against its
650 ps output budget, and the east reset copy in the centre block (-8.8 ps
on ``ring_out_valid``). Exclusive fences for the edge cells, moving them
after global placement, and holding them during the timing-driven placement
all failed at this size (runs top-place-3, -5 and -6), so the ring's skid
buffers and the edge reset copies stay where the placer puts them, and the
ring outputs are left to the later repairs. This is open. Those runs had the
ring stage as one module, in which the west entries fed both the command queue
and the east buffer. Each skid buffer is now a module of its own (see Ring
stage), but a fence of the edge column's width still stopped global
placement (run top-place-10), and without one the placer puts both buffers in
the centre block (run top-place-11, -48.6 ps on ``ring_out_valid``).

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Share of the die
   * - Twelve tiles
     - 75,733.9
     - 47.2%
   * - Fourteen SRAMs
     - 18,628.5
     - 11.6%
   * - Top's placed cells (40,538)
     - 6,045.2
     - 3.8%
   * - Top's well taps and end caps (18,098)
     - 527.7
     - 0.3%
   * - Halos, channels and empty rows
     - 59,501.9
     - 37.1%
   * - Die
     - 160,437.2
     -

The areas are those of the placed database of run top-place-2. The top's own
cells hold 8,282 flops (3,024.8 um2) and 11,355 buffers (1,239.5 um2), and they
fill about 9% of the 66,075 um2 that the macros leave. The floorplan check's
utilization of 64.4% counts the macros with them. The top's rows are lightly
filled because the outline is set by the tile rows and the 2:1 rule, not by the
top's logic.

The SRAMs' 2,952 data and control inputs still need hold buffers, which the
clock tree stage adds. At about five a pin for the macros' 50 ps of hold, that
is about 15,000 cells of about 0.058 um2, or about 900 um2 (estimate).

Pins
~~~~

The counts and places below were read from the placed database of run
top-place-2. The floorplan check found all 2,129 signal pins on their edges and
layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and place
   * - West
     - 258 (ring in data, valid and ready)
     - M6, every fourth track (0.256 um), y = 198.288 to 264.080, centred on
       the north row
   * - East
     - 258 (ring out)
     - M6, at exactly the offsets of the matching west pins
   * - South
     - 1,414 (read return 1,026, request 66, leaf write 322)
     - M5. ``rsp_data`` in four groups of 256 under the staging pairs,
       ``req_*`` at x = 246.7 to 269.1, ``wr_*`` at x = 264.1 to 317.9
   * - North
     - 199 (APB 81, clocks and resets 4, ``scan_en``, ``test_mode``, scan
       112)
     - M5. APB, clocks and resets over the centre block (x = 236.6 to
       331.3), each tile's eight scan pins over its column, the top's 16 over
       the centre block

The ring's 258 pins on every fourth M6 track take 65.8 um. Pin k of the west
edge and pin k of the east edge carry matching signals (``ring_in_valid`` and
``ring_out_valid`` at y = 198.288, the readies at 198.544, and
``ring_in_data[k]`` and ``ring_out_data[k]`` at 198.800 + 0.256k) at the same
y and layer, so that two copies abut pin for pin. On every second track
(32.9 um, y = 214.800 to 247.696) the global route of run top-cts-7 left 239
overflows on M6, all on ring wires over the north tile row just above the
pins, so the pins were spread (run top-cts-8). The floorplan check compares
all 258 pairs in the placed database. The hand-off check, which compares the
two edges of the LEF and fails on any difference in layer, offset or width, is
not written yet.

The ``rsp_data`` groups follow the port's 256-bit lanes, group L holding
``rsp_data[256L+255:256L]`` within the x range of staging pair L. The staging
lanes store 152 bits each (see Memories), so the groups do not match them.
Only ``rsp_data[607:0]`` has loads. The 416 pins of ``rsp_data[1023:608]``,
among them the whole group under lane 3, are unconnected, and bits 304 to 511
enter under lane 1's pair in the west and are stored in lanes 2 and 3, 110 to
340 um further east. Grouping the pins by the stored lanes would shorten every
return wire.

Each tile has 878 pins on its 69.984 um spine edge, spread over x = 0.585 to
58.284 um of it. The pin placer puts 465 of them on M5 and 413 on M3, and the
broadcast is split between the two (267 on M5, 341 on M3). The pins take 32%
of the edge's 1,458 M5 tracks and 21% of its 1,944 M3 tracks (run
tile-place-1).

Tracks
~~~~~~

About 1,120 wires pass an inner tile column from west to east. They are the
608 broadcast bits, at least the 241 used bits of the result OR bus, the
258-bit ring and about ten strobes, valids and resets (counted from the RTL).
The tile's other 15 result bits are constant 0 and are not used at the
top. The tile's abstract blocks M1 to M5 over the tile rows, so only M6 runs
west to east there and M7 north to south. In the spine, M2, M4 and M6 run
west to east.

The table gives the tracks of each layer over one tile (or one tile column of
the spine), counted in the placed database of run top-place-2. A track counts
as broken when a supply via pad on its layer comes within half a wire and one
spacing of it, because a wire on that track must then leave it every 2.7 or
5.4 um. The M5-to-M8 stacks break the M6 and M7 tracks, and the rails' M2-to-M5
stacks break the M4 tracks.

.. list-table::
   :header-rows: 1

   * - Layer and region
     - Tracks
     - Under the crossbar's blockages
     - Broken by supply vias
     - Free
   * - M6 over the north row
     - 1,409
     - 0
     - 442
     - 967
   * - M6 over the south row
     - 1,409
     - 0
     - 420
     - 989
   * - M7 over one tile
     - 1,093
     - 344 to 375
     - 48 to 55
     - about 670
   * - M4 in the spine
     - 500
     - 0
     - 193
     - 307
   * - M6 in the spine
     - 375
     - 0
     - 106
     - 269

The supply vias take about 30% of the M6 tracks over the tile rows, where the
first cut counted 78 of 1,316 (6%). The M8 straps now stand at 10.8 um instead
of 21.6 um, and each stack's M6 pad is 1.572 um tall, under the whole width of
its strap.

The plan routes the ring and one half of the broadcast (304 bits) on M6 over
the north row, and the other half on M6 over the south row. At each column a
half drops on M7 over the tile under it to the tile's spine edge. The OR bus
and the short control wires run in the spine. No script steers a wire to a
layer, so this is what the global router is expected to find, not what it is
told. Against the free tracks above, the plan's use is as follows
(estimate):

.. list-table::
   :header-rows: 1

   * - Layer and region
     - Wires
     - Free tracks
     - Use
   * - M6 over the north row
     - ring 258, broadcast half 304
     - 967
     - 58%
   * - M6 over the south row
     - broadcast half 304
     - 989
     - 31%
   * - M7 over one tile
     - broadcast drops 304, scan and control about 10
     - about 670
     - 47%
   * - M4 in the spine
     - OR bus 241
     - 307
     - 79%
   * - M6 in the spine
     - strobes, resets and valids about 20, clock about 8
     - 269
     - 10%

The M4 in the spine is the tightest layer. If the global route finds it
congested, part of the OR bus can move to M6 over the south row. The first
top-level global route gives the measured use and congestion, which replace
this table.

Clock tree
----------

``clk`` enters on the north edge over the centre block. The pin placer had
put it at x = 331.116, the east end of that range (run top-place-2), about
315 um from the west tiles' clock pins and 165 um from the east ones. The pin
script now places it at the mean x of the twelve tile clock pins, kept within
the centre block: x = 253.74 um, about 240 um from the farthest tile pin on
either side (run top-place-12). The top's tree
is built by the stock tree builder from LVT buffers (``BUFx4`` to
``BUFx16f``, with ``BUFx16f`` at the root), with sinks clustered by up to 30
within 40 um, and clock wires estimated on M5. The tiles are macro sinks. The
builder reads each tile's insertion from its Liberty view and reaches its
clock pin that much earlier, so that a tile's registers see the same arrival
as the top's. The tile's views must therefore be written from its clock tree
database, because those of the placed tile (run tile-place-1) give a clock
tree path of 1,804.6 ps at the slow corner, taken before any tree was built.

The SRAMs' clock pins are taken off before the tree is built and hung on the
nearest leaf buffer of the register tree afterwards. Otherwise the builder
puts them on the tiles' macro tree, which clocks them well before the flops
that they talk to. Every clock gate becomes the LVT ``ICGx2``, so that the
gated branches start sooner. The tile's own tree uses ``BUFx4`` to
``BUFx12f`` and the same clock gate cell.

Every register in the macro, tiles included, must see at most 595 ps of
insertion from the pin and at most 100 ps of skew. The top's clock tree
script reports both over the top's registers and the tiles' registers (the
top's arrival at each tile's clock pin plus the tile's own insertion). The
top's tree has not been built yet. The tile's tree was built in run
tile-cts-1, whose record is still to be written:

.. list-table::
   :header-rows: 1

   * - Tile, run tile-cts-1
     - Slow corner
     - Fast corner
   * - Mean insertion (ps)
     - 246.7
     - 153.8
   * - Range over the registers (ps)
     - 227.2 to 261.4
     - 138.3 to 164.2
   * - Setup WNS (ps)
     - +107.8
     - +210.7
   * - Hold WNS (ps)
     - +22.6
     - +5.1

The tile's tree takes up to 261 ps, more than the 220 ps that the first cut
allowed it. The farthest tiles are now 0 and 1, whose clock pins lie about
420 um from ``clk`` (324 um west and 96 um south), where the first cut
counted about 350 um. The budget below is at the slow corner, with that
segment scaled from the first cut's 200 ps for 350 um:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - Basis
   * - Clock pin to the root buffer
     - 40
     - estimate
   * - Root to the farthest tile column (about 420 um, repeated)
     - 240
     - estimate
   * - Tap to a tile clock pin
     - 20
     - estimate
   * - Tile's own tree, pin to registers
     - 261
     - measured, run tile-cts-1
   * - Farthest tile register
     - 561
     - sum
   * - Margin to 595
     - 34
     -

Taps of the tiles nearer ``clk``, and the top's leaf trees, must be delayed to
within 100 ps of the farthest tile's registers, which leaves a window of 461
to 561 ps at the slow corner (estimate). ``pclk`` serves only the APB block,
with its own small tree, and is not balanced against ``clk``.

The routed top of run top-route-3 put its own registers at a mean of
485.7 ps at SS, and flat timing found the tile registers 111 ps later
(run flat-timing-1). Of that, about 50 ps was the tile's views, which had
been written without the tile's wires and gave 159.7 ps of insertion where
the tile takes 210.8 ps at SS and 129.9 ps at FF (run tile-views-1), and
about 60 ps the routed trunk, which arrived later than its placement
estimate. The sink groups' targets, with the port budgets counting from the
top's register mean as sign-off's do:

.. list-table::
   :header-rows: 1

   * - Sink group
     - SS (ps)
     - FF (ps)
   * - Top registers, port registers of ring, L2, write and scan, SRAM
       clock pins
     - 485.7, within 50 either way
     - 296.9, within 50 either way
   * - Tile clock pins (register mean less the tile's insertion)
     - 274.9
     - 167.0
   * - APB registers (``pclk``)
     - 199.4
     - 123.1

The SRAM clock pins must not arrive later than the registers that launch
into them. A tile pin is padded only with the trunk's buffer (BUFx12f),
since the tile's views count from a sharp edge; BUFx2 pads left 60 to 110 ps
of slew at eight tile pins in run top-route-3.

Power grid
----------

Each tile has its own grid, and the top joins to the tiles' M5 straps from M8.
The straps of each net stand at the pitch given, VDD and VSS side by side.

.. list-table::
   :header-rows: 1

   * - Level and layer
     - Width (um)
     - Pitch for each net (um)
     - Joined to
   * - Tile M1 and M2 rails
     - 0.018
     - 0.54, the nets alternating row by row
     - each other and the M5 straps
   * - Tile M5 straps, the tile's supply pins (13 a net)
     - 0.12, 0.072 apart
     - 5.4
     - the rails and the top's M8
   * - Top M1 and M2 rails, M5 straps in its own rows
     - as in the tile
     - as in the tile
     - M8
   * - Top M5 over each SRAM
     - 0.12
     - 2.7
     - the macro's M4 supply stripes and M8
   * - Top M8, horizontal
     - 0.544, 2.156 apart
     - 5.4
     - every M5 strap of the top, the tiles and the SRAMs that it crosses
   * - Top M9, vertical, the top's supply pins (26 a net)
     - 1.6
     - 21.6
     - M8, with cuts at a 0.114 um pitch

The M8-to-M9 cuts take an explicit pitch in the grid script, because the
generator's default array breaks the kit's via spacing there. Each M8 strap
drops by a stacked via to every M5 strap of its net that it crosses. Run
top-place-2 has 2,811 full stacks on VDD, 104 of them over each tile.
A stack's M6 pad was 0.12 x 1.572 um and its M7 pad 0.098 x 1.592 um with
1.6 um M8 straps (see Tracks), and the deck allows no M6 shape taller than
640 nm (M6.W.2). The M8 straps are therefore 0.544 um wide at half the former
pitch, which keeps M8's share, and every M5-to-M8 connection takes an 80 nm
cut pitch, since the default arrays stood V6 cuts 34 nm apart against the
deck's 45 (run top-grt-4). The core straps stop 0.5 um from an SRAM's top and
bottom (2 um at its pin sides), so that the rows in the 3 um strip between the
staging SRAMs and the south tile row get vias; in run top-signoff-2 those rows
had none for tens of microns and dropped 4.7%.

The crossbar's M7 blockages are stripes 4 um wide at a 12 um pitch from
x = 0, 48 over the die, which the floorplan check measures as 33.8% of the
die's width. They are laid after the grid, because the generator refuses vias
through them and leaves the straps unconnected. The stacks therefore stand
under the stripes as well: 1,017 of the 2,912 VDD M7 pads and 980 of the 2,901
VSS M7 pads lie inside a stripe (run top-place-2). The plan's rule that no
stack or wire of the block stands in the crossbar's tracks is therefore not
met yet.

The static drop is at most 3% of the supply on each rail (VDD and VSS), shared
as 1% inside a tile and 2% at the top, because the two levels' drops add.
These are the sign-off limits of the two levels. Each SRAM counts as 3 mW.
The sign-off check feeds each net over its supply pins on their highest layer,
the tile's over its M5 straps and the top's over its M9 straps, with the power
of the workload run at the typical corner.

No drop has been analysed yet at either level. The first cut estimated 0.7 mV
in a tile and 5.8 mV at a bin register file, the densest load at about
15 uA/um2, for a grid with tile straps at 4.32 um, M8 at 21.6 um and straps at
1.08 um over the register files. In the grid as built, the tile straps at
5.4 um raise the rail part of the tile's drop by about (5.4/4.32)^2 = 1.6
times at the same current density, to about 1.1 mV against 7 mV (estimate).
At the top, the M8 straps at half the pitch lower the M8 part, but the straps
over the register files at 2.7 um carry 2.5 times the current each, so the
top's figure has to come from the analysis.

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

Inside the macro, the tile has budgets of its own at its pins. The broadcast,
its strobes and the tile reset reach a tile's pins at most 400 ps after the
clock, which leaves 600 ps inside the tile. A tile's result leaves its pins
within 350 ps, so that the OR chain and the merge register have the other
650 ps.

Budgets
-------

Figures that name a run are measured in that run's placed database or
reports. The others are targets or estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells
     - Tile 24,120 and top 40,538 placed (runs tile-place-1 and top-place-2),
       329,978 in all with 12 tiles, against the requirements' estimate of
       about 292,000. The sign-off configurations carry 46,000 (tile) and
       32,000 (top) as planned sizes. The top's placed count is already above
       its figure, and the SRAMs' hold buffers (about 15,000 cells,
       estimate) are still to come.
   * - SLVT cells
     - At most 32% at each level. Tile 30.0% placed (34.7% synthesized),
       top 13.5% placed (22.2% synthesized).
   * - Tile utilization
     - 60%, with 59.3% placed (run tile-place-1)
   * - Channels
     - At most 12 um. Tiles of a row stand 5.904 or 6.048 um apart and SRAM
       pairs 4 um apart (run top-place-2). The rows between the staging SRAMs
       and the south tile row are 19.2 um tall.
   * - Ring latency
     - at most 3 cycles pin to pin
   * - Tile latency
     - fixed, 48 cycles from ``ld_rec`` to ``res_valid``, plus up to
       ``TILE_COUNT`` - 1 cycles of slot wait
   * - Staging cover
     - 128 slots for up to 100 cycles of L2 latency at one record a cycle,
       with 28 to spare for the read pipeline and bank clashes
   * - Result buffer
     - 512 slots. At full rate about 53 are reserved between a record's
       issue and its merge (staging read 1, broadcast registers 3, tile 48,
       merge register 1, from the RTL), plus the few that wait for the bin
       unit's read. The rest absorb write-port stalls before the dispatcher
       stops.
   * - Between builds
     - Builds do not overlap. After a build's last leaf the bin table takes
       128 cycles (64 records, one every two cycles), then the DONE flit is
       queued. Only then does the next build's scene setup start, which takes
       about 130 cycles, and its first record then waits for the L2 latency.
   * - Clock
     - Insertion at most 595 ps and skew at most 100 ps over all registers.
       The tile's own tree takes 227.2 to 261.4 ps at the slow corner (run
       tile-cts-1). The top's tree is not built yet.
   * - Static IR drop
     - 3% per rail, 1% inside a tile and 2% at the top. Not analysed yet.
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
top both came out above their planned 23,000 and 16,000 cells. The tile
holds 3,892 flops where 2,700 were planned, because each lane keeps its
operands and partial sums for 48 cycles. The top holds 8,282 flops, of which
the ring stage, the centre, west and east broadcast registers and the merge
register hold 3,132 and the bin unit 1,670 (run top-place-2).

RTL freeze
----------

The RTL was frozen at commit fd52247 ("Gate each edge's handshake outputs
from its own reset synchronizer"). From there an RTL change needs a reason
from a report, a review or a failing test, named in its commit and its run
record. Five changes of the top have been made since, the first two in run
top-route-2 (``runs/top-route-2.rst``), and the tile's RTL is unchanged:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``collect`` merges the results in one chain of links a side, from the
       outermost tile to the centre, in place of one OR over all twelve
       tiles.
     - The global router left 16,953 overflows on M6 over the tile rows
       after 10 iterations (run top-route-1): synthesis built the OR as one
       block, which the placer put in the centre block, so all 3,072 result
       wires ran from the tiles to the centre.
   * - Each tile's reset comes from a reset synchronizer of its own, in
       place of a register that follows the core reset.
     - Gate-level simulation of the synthesized top failed in all 11 runs
       (run top-signoff-1): the register starts at an arbitrary value, so at
       the first clock edge the tile's schedule check judged a tile that had
       not been reset. A synchronizer clears at once from the reset pin.
   * - ``ring_stage`` holds its west and east skid buffers as modules of
       their own (``ring_west_buffer``, ``ring_east_buffer``), with the same
       function cycle for cycle.
     - In run top-place-9 the placer left both skid buffers and the edge
       reset copies in the centre block, so ``ring_out_valid`` missed by
       54.5 ps at placement, and the east clock gate's enable crossed the
       north tile row twice (-67.1 ps at global route, run top-route-3).
   * - ``ring_stage`` has a third skid buffer in the centre
       (``ring_centre_buffer``) that offers BUILD flits and merges the DONE
       flit. A flit now crosses in 3 cycles instead of 2, and the stage holds
       six flits instead of four.
     - In the extracted timing of the routed top of run top-route-5 at SS,
       the flit path from the west buffer through the take and the merge
       select into the east buffer missed setup by 133 ps, with about 940 ps
       of data path alone, and the path from the west head's match through
       the take back to the west buffer's pop had +0.3 ps.
   * - The ring stage's match flags are set against the cluster id that
       the core copy will hold when each flag is used, which the copy
       stages two cycles ahead. A refresh without a COMMIT sends the reset values. The
       status handshake finishes a transfer open at a reset of either side.
     - Testbench cases of the interface specification's rules failed
       (``runs/config-crossing-1.rst``): a BUILD for another cluster was
       accepted for two cycles after each change of the copy's id, a write
       served just after an APB reset was committed without a COMMIT, and
       STATUS read 0 during a core reset and a stale word after an APB
       reset.

The outline at the freeze, for ``TILE_COUNT`` = 12: 574.992 x 282.420 um,
162,389 um2, 2.04:1 (see Regions). It holds twelve tiles of
69.984 x 90.180 um placed at 59.4% utilization (run tile-route-2), the
fourteen SRAMs, the top's cells and channels of at most 12 um.
