Buru-TLAS interface specification
=================================

Buru-TLAS takes build commands from the front-end command ring, reads the
instance records of a top-level acceleration structure from the L2, and writes
one 256-bit leaf record per instance followed by a table of 256 bins. This page
gives everything that is visible at the ports and in the registers, so that you
can verify the block from it. All multi-bit fields are little-endian: bit 0 of
a field is its least significant bit, and field tables give bit ranges of the
containing word.

Ports
-----

Every port is registered at the block boundary. Handshakes are valid/ready: a
transfer happens on a rising edge of ``clk`` where both are high. A valid,
once raised, stays high with stable data until the transfer, unless the reset
of its domain asserts (see Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 1.0 GHz, shared with the L2 crossbar
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - 1
     - in
     - 
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - 1, 1, 256
     - in, out, in
     - ``clk``
     - ring flits from the west neighbour
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - 1, 1, 256
     - out, in, out
     - ``clk``
     - ring flits to the east neighbour
   * - ``req_valid``, ``req_ready``, ``req_addr``
     - 1, 1, 64
     - out, in, out
     - ``clk``
     - read requests, one 128-byte record each
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - 1, 1, 1024
     - in, out, in
     - ``clk``
     - read returns, in request order
   * - ``wr_valid``, ``wr_ready``, ``wr_addr``, ``wr_data``
     - 1, 1, 64, 256
     - out, in, out, out
     - ``clk``
     - 32-byte writes of leaves and bin table records
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - 1, 1, 1, 12, 32
     - in
     - ``pclk``
     - APB requester side
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - 32, 1, 1
     - out
     - ``pclk``
     - APB completer side
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - K, K
     - in, out
     - ``clk`` or ``pclk``
     - scan chains, K = 4 x TILE_COUNT + 8 (four a tile, seven of the
       top's ``clk`` registers, one of its ``pclk`` registers)

Every read request holds a staging slot, so ``rsp_ready`` is high whenever
the core is out of reset, and the L2 can return records at one a cycle.

Ring flits
----------

A flit is 256 bits. It passes through three buffers of two entries each
(west, centre and east), so the block holds up to six flits. The block decodes
only the fields below, and passes every other flit unchanged and in order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - BUILD (opcode 0x01)
     - DONE (opcode 0x02)
   * - [7:0]
     - opcode
     - 0x01
     - 0x02
   * - [15:8]
     - cluster
     - target cluster id
     - cluster id of the sender
   * - [31:16]
     - tag
     - chosen by the builder
     - the tag of the build
   * - [55:32]
     - count
     - number of instances, 0 to 16,777,215
     - number of leaves written (equal to the count)
   * - [63:56]
     - reserved
     - ignored
     - 0
   * - [127:64]
     - instance base
     - byte address of record 0
     - 0
   * - [191:128]
     - output base
     - byte address of leaf 0
     - 0
   * - [255:192]
     - reserved
     - ignored
     - 0

A BUILD whose cluster field equals the cluster id in the core's copy of the
configuration is accepted when that copy is valid, the block is enabled and
the command queue has a free entry. A BUILD is judged in every cycle in which
it waits at the head of the centre buffer, against the queue and the copy of
that cycle. An accepted BUILD leaves the ring. A BUILD for this cluster that
finds the queue full (one build running and one waiting), the copy invalid or
the block disabled passes on unchanged, so the builder sees it return.

When a build has written its last bin table record, the block puts a DONE flit
on the ring. The DONE becomes ready one clock edge after that record's write
transfer. It enters the centre buffer in the first cycle in which that buffer
has room and takes no passing flit from the west buffer. It then takes one
cycle there and one in the east buffer, like any flit, so on an idle ring it
is on ``ring_out_data`` two edges after it became ready. While it waits, the
block counts the passing flits that move from the west buffer to the centre
buffer, in cycles that need not be consecutive. After the 16th,
``ring_in_ready`` is held low for one cycle to make room. After the 17th, the
centre buffer takes no more passing flits until the DONE is in, so at most 17
flits that enter after the DONE became ready leave ahead of it.
The cluster field of the DONE flit is the cluster id of the build's snapshot,
which equals the cluster field of the BUILD.

The block holds one DONE at a time. A finished build counts as running, in
the queue and in STATUS, until its DONE becomes ready. When an earlier DONE is
still held, that is one edge after the ring stage takes it.

A flit takes at most 3 cycles from ``ring_in_data`` to ``ring_out_data``
when ``ring_out_ready`` is high. In general, a flit leaves by the first rising
edge with ``ring_out_ready`` high that is at least 3 cycles after it entered
and after the flit ahead of it has left. A DONE is ahead of every flit that
enters the centre buffer after it, and an accepted BUILD counts as a flit that
leaves at the first edge at which it could have.

Instance records
----------------

Each read request asks for 128 bytes at ``instance base + 128 * i`` for
instance ``i`` of the build, and the L2 returns them in request order on
``rsp_data``. Only the low 608 bits are used.
Request and write addresses are taken modulo 2^64. Neither base needs any
alignment.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [32*(4*r+c)+31 : 32*(4*r+c)]
     - matrix term M[r][c], row r = 0 to 2 (x, y, z), column c = 0 to 3;
       column 3 is the translation T[r]
   * - [407:384]
     - index (24 bits; 0xFFFFFF is reserved)
   * - [415:408]
     - mask (8 bits)
   * - [447:416], [479:448], [511:480]
     - root box minimum x, y, z
   * - [543:512], [575:544], [607:576]
     - root box maximum x, y, z
   * - [1023:608]
     - not used

Leaf records
------------

Leaf ``p`` of a build (``p`` is the instance's position, 0 to count - 1) is
written at ``output base + 32 * p``. Leaves are written in position order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0], [63:32], [95:64]
     - world box lower x, y, z
   * - [127:96], [159:128], [191:160]
     - world box upper x, y, z
   * - [215:192]
     - the record's index
   * - [239:216]
     - index of the previous leaf in the same bin, 0xFFFFFF for none
   * - [255:240]
     - Morton code bits [15:0]

Bin table
---------

After the last leaf, 64 records follow at ``output base + 32 * (count + k)``
for k = 0 to 63, in order of k. Record k holds bins 4k to 4k+3, bin 4k+j in
bits [64j+63 : 64j].

.. list-table::
   :header-rows: 1

   * - Bits of a bin word
     - Field
   * - [23:0]
     - index of the last leaf placed in the bin, 0xFFFFFF for an empty bin
   * - [47:24]
     - number of leaves placed in the bin
   * - [63:48]
     - 0

Every bin starts empty at the start of each build.
A BUILD with a count of 0 issues no read request and writes only the 64 bin
table records, all of empty bins, before its DONE flit.

Arithmetic
----------

Operations are on IEEE 754 binary32 values, with these rules in every
operation, including those of the scene setup.

- An input whose exponent field is 0 is read as a zero of the same sign.
- A NaN result is the quiet NaN 0x7FC00000. Any NaN input, infinity times
  zero, and the sum of infinities of opposite sign give a NaN.
- The exact result is rounded to 24 significant bits in the operation's
  mode: toward minus infinity (RD), toward plus infinity (RU) or to nearest
  even (RN). Overflow gives what IEEE 754 gives in that mode: in RD a positive
  overflow gives the largest finite value and a negative one minus infinity,
  and in RU the reverse. In RN it gives an infinity.
- Tininess is decided before rounding. A non-zero exact result of magnitude
  below 2^-126 gives, in RD, +0 when positive and -2^-126 when negative; in
  RU, +2^-126 when positive and -0 when negative; in RN a zero of its sign.
- An exact zero sum is +0 in RN and RU and -0 in RD, unless both inputs are
  zeros of the same sign, which give that zero. A product's sign is the
  exclusive OR of the input signs.
- A difference ``a - b`` is the sum ``a + (-b)``, with the sign bit of b
  inverted, so the rules above apply to a and -b.
- Halving or quartering a value lowers its exponent by 1 or 2. A result whose
  exponent would fall below 1 is a zero of the value's sign. Zeros,
  infinities and NaNs are unchanged.

World box
~~~~~~~~~

For each axis r, each product ``M[r][c] * B`` takes the box bound ``B`` of
axis c chosen by the sign bit of ``M[r][c]``:

.. list-table::
   :header-rows: 1

   * - Sum
     - Bound for sign bit 0
     - Bound for sign bit 1
     - Rounding of products and sums
   * - lower[r]
     - minimum
     - maximum
     - RD
   * - upper[r]
     - maximum
     - minimum
     - RU

The sums are formed in the order ``((P0 + P1) + P2) + T[r]``, where ``Pc``
is the product for column c.

The leaf is empty when the mask is 0, when any of the six sums is a NaN, when
any lower sum is plus infinity, or when any upper sum is minus infinity. An
empty leaf holds lower bounds of +infinity (0x7F800000), upper bounds of
-infinity (0xFF800000), Morton bits 0 and previous index 0xFFFFFF, and its
instance enters no bin.

Morton code
~~~~~~~~~~~

The scene bounds are the six FP32 values of the configuration (minimum and
maximum per axis). For each axis, at the start of a build:

- ``h = max/2 - min/2`` in RN, with the halving rule above.
- ``scale = 128 / h`` in RN when h is a positive, finite, normal number, and
  +0 otherwise.
  When h is at most 2^-121, the quotient overflows and scale is +infinity.
- ``origin_half = min/2``.

For a non-empty leaf, on each axis:

- ``centre_half = lower/4 + upper/4`` in RN, with the quartering rule above.
- ``d = centre_half - origin_half`` in RN.
- ``q = d * scale`` in RN.
- The code is 0 when q is a NaN or q < 0.5, 255 when q >= 127.5, and
  floor(2q) otherwise.
  An infinite q compares as a value, so +infinity gives 255 and -infinity
  gives 0.

Working with halves keeps every intermediate value finite for scene bounds
up to the largest finite magnitude, so a centroid near the edge of a scene of
-2e38 to 2e38 still gets its proper code (1.5e38 gives 224).

The 24-bit Morton code interleaves the codes x, y and z from the most
significant end: bit 3k+2 is x[k], bit 3k+1 is y[k] and bit 3k is z[k], for
k = 0 to 7. The bin of a leaf is Morton bits [23:16].

Binning
~~~~~~~

Leaves are binned in position order. For a non-empty leaf, the previous index
is the bin's last index (0xFFFFFF when the bin is empty), then the bin's last
index becomes the leaf's index and its count grows by one. The next leaf of
the same bin, even in the next cycle, sees the updated values.

APB registers
-------------

The APB completer follows AMBA APB with ``apb_ready`` and ``apb_slverr``.
Addresses are byte addresses of 32-bit registers, and ``apb_addr[1:0]`` is
ignored. ``apb_ready`` and ``apb_rdata`` are registered, and a plain access
completes in its first access cycle. A plain access under way when the APB
reset ends completes in the second ``pclk`` cycle after that.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable, [15:8] cluster id, other bits read 0
   * - 0x004
     - COMMIT
     - WO
     - 
     - a write of any value sends the configuration to the core; reads 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] the core's copy is valid, [1] a build is running, [2] a build is
       waiting
   * - 0x010, 0x014, 0x018
     - SCENE_MIN_X, _Y, _Z
     - RW
     - 0
     - FP32 scene minimum
   * - 0x01C, 0x020, 0x024
     - SCENE_MAX_X, _Y, _Z
     - RW
     - 0
     - FP32 scene maximum
   * - 0x0FC
     - ID
     - RO
     - 0x42555255
     - block identifier

STATUS is sent from the core by a handshake, so it shows the core's state of
up to 10 ``pclk`` cycles earlier. During a core reset it keeps the last value
sent before the reset. After an APB reset it reads 0 until the first status
transfer after the reset, within 7 ``pclk`` cycles of the release of
``presetn``.

A write to STATUS or ID, or any access to another address, completes with
``apb_slverr`` high and changes nothing; a read then returns 0.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Writes to CTRL and the scene registers change only the working registers. A
write to COMMIT copies them into the committed set in the ``pclk`` domain and
sends that set to the core as a whole. ``apb_ready`` of the COMMIT write stays
low until the core has taken the set. A COMMIT completes within 16 ``pclk``
cycles of its setup cycle, or of the release of a reset pin if that is later.
The committed set changes only on a COMMIT write or an APB reset, which
returns it to the reset values, and never while a transfer is running.

The core's copy is refreshed from the committed set after a COMMIT, after an
APB reset ends, and after a core reset ends. The refresh after a reset
reaches the core within 10 ``pclk`` cycles of the release of the last reset
pin. While the core's copy is invalid, the block accepts no BUILD. A COMMIT
written while the core is in reset completes after the core leaves reset and
takes the set. A COMMIT whose set the core took before a core reset can
complete during that reset, and the refresh after the reset takes the set
again.

Each accepted BUILD takes a snapshot of the cluster id and scene bounds of the
core's copy. Later register writes, commits or an APB reset do not change a
build that was already accepted.

Resets
------

Each reset pin is synchronized in its own domain (asserted asynchronously,
released on the second rising edge). While a domain is in reset, its ports
accept no transfer: ``ring_in_ready``, ``rsp_ready`` and ``apb_ready`` are
low, and ``ring_out_valid``, ``req_valid`` and ``wr_valid`` are low. These
outputs fall as the reset pin falls, not at the next edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset alone
     - The running and the waiting build are abandoned without a DONE flit,
       and so is a finished build whose DONE flit has not yet left the ring
       stage. Flits held in the ring stage (at most six) are lost. The core's
       configuration copy becomes invalid and is refreshed after the reset.
       The L2 shares the core reset, so no read return from before the reset
       arrives after it.
   * - APB reset alone
     - The registers return to their reset values (the block is disabled)
       and the core's copy is refreshed with these values once the APB reset
       ends. A register written after the reset reaches the core only with a
       COMMIT. Until that refresh the core keeps its previous copy and can
       still accept a BUILD. Running and waiting builds finish with their
       snapshots and send their DONE flits.
   * - both
     - The block returns to its reset state.

Before you reset one cluster's core alone, stop sending commands to the ring
and wait until every build accepted by any cluster has returned its DONE flit
to the builder. An empty ring is not enough, because another cluster may put
a DONE flit on the ring at any time while it has a build, and a flit held in
the reset cluster's ring stage is lost.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two results for the same bin in consecutive cycles
     - The second sees the first's update (previous index and count).
   * - Record write and record read on the same staging bank
     - The read waits one cycle; no record is lost or reordered.
   * - Result write and bin unit read on the same result bank
     - The bin unit waits one cycle.
   * - ``wr_ready`` low
     - The bin pipeline freezes with nothing lost; the result buffer goes on
       filling, and the dispatcher stops issuing records when no result slot
       is free.
   * - BUILD while a build runs
     - It waits in the queue and starts after the running build's DONE
       becomes ready, and a third passes on.
   * - APB write during a build
     - No effect on accepted builds; only a COMMIT changes the core's copy,
       and only later BUILDs use it.
   * - COMMIT during a transfer
     - Waits for the running transfer, then starts its own.
   * - DONE ready while the ring is busy
     - It enters the centre buffer in the first cycle in which no passing
       flit moves there. After 16 passing flits, ``ring_in_ready`` is held
       low for one cycle, and after the 17th the DONE goes ahead of the flits
       still waiting.
