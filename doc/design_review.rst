Buru-TLAS design review
=======================

The Buru-TLAS plan was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries, the clock and power plans, and the design's own hazards.
Each row below is a fault that was shown with a failing case, with the fix
that the plan and the interface specification now carry and the run that
covers it. DR-1 to DR-13 come from the first review, R2-1 to R2-4 from a second
reading of the fixed plan. Each entry names the run that covers it and the
commit at which it passed, and says what has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The tile schedule assumed records exactly 12 cycles apart. One missing
       L2 beat puts 13 cycles between two records of a tile, and the second
       record's second lower-sum add then meets the first record's centroid
       add in the lane's one adder.
     - high
     - A free-running slot counter gives cycle c to tile c mod
       ``TILE_COUNT``, and the next ready record goes to the tile that owns
       the cycle, so a tile's records are always whole frames apart. Each
       unit's operation offsets are distinct modulo ``TILE_COUNT``.
     - Bench run gaps (random L2 latency and gaps, so tiles see records one and
       more frames apart), checked leaf by leaf, passes at commit f1ffd83. The
       tile schedule check proves the offsets for every count from 12 to 16.
   * - DR-2
     - A write-port stall relied on SRAM read data holding. The bin unit
       reads result slot 100 and freezes, the fill side writes slots 101 and
       102, and the single-port result SRAM's output then shows another word
       or X. The bin register file's output is not held either.
     - high
     - The result read is captured in a register that survives the freeze.
       The bin register file keeps reading the frozen stage's address while
       no bin is written, and the bypass register holds the whole updated
       word. The SRAM models give X after a cycle without a read.
     - Bench runs stalls (write stalls of 900 cycles while results fill),
       onebin (back-to-back results in one bin under stalls) and clash pass at
       commit f1ffd83, with SRAM models that give X after a cycle without a
       read.
   * - DR-3
     - The configuration was sampled late and word by word. Software moves
       the x bounds from [0, 100] to [200, 300] while a build waits, the
       build latches minimum 200 with maximum 100, and every x code is 0. An
       APB reset between accept and start also left a waiting build
       disabled and without a DONE.
     - high
     - A COMMIT write moves the whole configuration to the core in one
       handshake, and its ``apb_ready`` stays low until the core has it. Each
       accepted BUILD takes a snapshot of cluster id and scene bounds.
     - Bench runs apb (writes and COMMIT during a build with one waiting) and
       apbreset (APB reset with one running and one waiting build) pass at
       commit f1ffd83.
   * - DR-4
     - Registered readies stayed high in the cycle that a reset asserted.
       ``rst_n`` falls between edges, ``ring_in_ready`` stays high to the next
       edge, and the west neighbour retires a flit that the reset then
       clears. ``apb_ready`` had the same fault under ``presetn``.
     - medium-high
     - Each handshake output is gated by its domain's asynchronously
       asserted reset, so it falls with the reset pin.
     - Bench runs corereset and apbreset (each reset between clock edges under
       traffic, every handshake output checked low 50 ps after the pin falls,
       and an access in the first cycle after each reset) pass at commit
       f1ffd83.
   * - DR-5
     - Degenerate scene bounds overflowed. zmin = zmax gave a scale of 256/0
       and NaN codes, x bounds of -2e38 and 2e38 overflowed max - min to
       infinity and put every code at 0, and a box from 2e38 to 2.2e38
       overflowed lower + upper.
     - medium
     - The scale is 128/h with h = max/2 - min/2, and +0 unless h is a
       positive finite normal number. Codes clamp to 0 to 255, and a NaN
       gives 0. R2-4 completes the fix for the centroid.
     - Model tests (degenerate scene axis, code boundaries, half ranges of
       2^-127 and 2^-126) pass, and the bench run arith (degenerate, NaN,
       infinite and overflowing scene bounds, and half ranges that are tiny
       or the least normal number) passes at commit f395b73 (run
       scene-tiny-1).
   * - DR-6
     - A core reset of one cluster in mid-traffic clears its ring stage, so a
       BUILD for another cluster and a DONE of another cluster that were
       passing through are lost.
     - medium
     - Kept as a stated limit. The interface specification says that up to
       four flits held in the ring stage are lost and gives the drain rule
       that the GPU follows before such a reset (see R2-3). The bound became
       six when the ring stage gained its centre skid buffer.
     - Bench run corereset counts the flits lost at a core reset under ring
       traffic (1 lost, against the bound of 4) and passes at commit f1ffd83.
   * - DR-7
     - The spine's 24 um hold about 875 M4 and M6 tracks, and about 1,150
       wires pass each tile column.
     - high
     - The spine carries only the OR bus and short control wires. The
       broadcast runs in two halves on M6 over the two tile rows and the ring
       over the north row, dropping on M7 between the crossbar's blockages.
       The power vias from M8 to M5 are counted in the track budget.
     - Track budget in the plan (Buru-TLAS design plan, Tracks). The global-
       route congestion record of the top is in runs/track_budget.rst.
   * - DR-8
     - Tiles of 56 x 70 um at 60% gave 0.102 um2 a cell, against 0.122 for a
       comparable ASAP7 block with plain flops, while scan flops and
       floating-point arrays need more.
     - medium
     - The tile area is derived from its flop share and cell mix, 4,731 um2
       in the first cut (0.123 um2 a cell at 60%), and resized from the first
       synthesis.
     - Run tile-place-1: 24,120 placed cells of 3,533.8 um2 (0.147 um2 a cell)
       at 59.3% utilization in a 69.98 x 90.18 um tile, larger than the first
       cut.
   * - DR-9
     - Ring budgets did not add up between abutted copies. Each side could
       spend 620 ps inside, so one copy's ring output and its neighbour's
       ring input took 1,240 ps of a 1,000 ps period.
     - medium
     - Ring outputs are budgeted at 650 ps outside (at most 350 ps inside)
       and ring inputs at 350 ps, so each abutted pair adds to one period.
     - The port budgets pass the sdc check of the early sign-off runs at both
       levels. Not yet run: timing at sign-off, and flat timing of two abutted
       copies from the delivered Liberty models.
   * - DR-10
     - A registered ring output ready lost a flit. The neighbour lowers
       ``ring_out_ready`` while the east register holds flit A, and the next
       edge loads flit B over it. Using the raw ready instead left about
       55 ps across the die.
     - medium
     - Two-entry skid buffers at both ring ends, with a registered
       ``ring_in_ready`` at the west and a registered ``ring_out_ready`` at
       the east, and at most 3 cycles pin to pin.
     - Bench run ring (random, saturated and periodic ring_out_ready stalls,
       every flit checked in order) passes at commit f1ffd83.
   * - DR-11
     - Setting ``TILE_COUNT`` nearest to 292,000 cells adds tiles that add no
       throughput and widen the die (13 tiles in rows of 7 and 6 gave 576 um).
     - medium
     - No change to the rule, which the requirements set. The tiles are
       placed by query in two rows of ``ceil(TILE_COUNT/2)``, and the tile's
       shape is chosen for a die near 2:1.
     - Run top-place-2: 568.08 x 282.42 um (2.01:1) with 12 tiles in two rows
       of six. Not yet recorded at RTL freeze.
   * - DR-12
     - The plan linked leaves by position, while the requirements keep each
       bin's last index. With record indices 1000 + i and records 3 and 7 in
       one bin, leaf 7 must show 1003, and the plan wrote 3.
     - medium
     - The bin word and the leaf carry the record's 24-bit index.
       0xFFFFFF means no previous leaf and is reserved.
     - Model tests (previous-index links) pass, and the bench run onebin
       (indices 1000 + i, every previous index and the bin table checked)
       passes at commit f1ffd83.
   * - DR-13
     - The kit's SRAM models OR new data into the stored word, and the
       register file's model has single-port pins, so the sustained run
       fails at the 513th result with them.
     - medium
     - Each SRAM wrapper has a behavioural model of its own that matches its
       Liberty pins.
     - Bench run workload (20,000 leaves, past the 513th result) passes on the
       project's SRAM models at commit f1ffd83. Not yet run: gate-level
       simulation.
   * - R2-1
     - A core reset alone refreshes the core's copy after the reset ends.
       If software has written new x bounds but not yet COMMIT, a refresh
       from the working registers makes the half-written bounds live for the
       next BUILD.
     - high
     - A committed set in the ``pclk`` domain changes only on a COMMIT write
       or an APB reset, and every refresh sends it (Buru-TLAS interface
       specification, Configuration transfer).
     - Bench run corereset writes only the x minimum, without COMMIT, before a
       core reset, and checks that the next build uses the last committed set;
       it passes at commit c81feaf and fails (200 leaf errors) on a copy of the
       APB block that reloads the committed set from the working registers.
   * - R2-2
     - An empty root box (lower +inf, upper -inf) under a rotation with no
       zero terms gives only infinite products of matching sign, so the sums
       are +inf and -inf without a NaN. The leaf was not empty, its centroid
       was NaN, and it entered bin 0.
     - medium
     - A lower sum of +inf or an upper sum of -inf makes the leaf empty.
     - Model tests (empty root box under a rotation) pass, and the bench run
       arith, which includes an empty root box under a general rotation, passes
       at commit f1ffd83.
   * - R2-3
     - The GPU resets one cluster's core after the ring looks empty. Another
       cluster finishes its build at that moment and sends its DONE, which is
       caught in the reset cluster's ring stage and lost, so the builder
       waits for it forever.
     - medium
     - Before resetting one cluster alone, the GPU stops sending commands
       and waits until every build that any cluster accepted has returned
       its DONE (Buru-TLAS interface specification, Resets).
     - The drain rule is stated in the interface specification (Resets) and
       binds the GPU. Bench run corereset counts the flits lost in the reset
       cluster's ring stage and passes at commit f1ffd83.
   * - R2-4
     - With the centroid formed as lower/2 + upper/2 and the offset as
       centroid - min, a scene of -2e38 to 2e38 and a centroid of 1.5e38 give
       1.5e38 + 2e38, which overflows to infinity, so the code is 255 where
       224 is correct.
     - medium
     - Work in halves: centre_half = lower/4 + upper/4, d = centre_half -
       origin_half, q = d x scale, and the code from 2q.
     - Model tests (1.5e38 in a scene of -2e38 to 2e38 gives 224, with every
       intermediate bit pattern) pass, and the bench run arith checks the same
       vector on the RTL and passes at commit f1ffd83.

Closure review of the routed top
--------------------------------

The whole sign-off run of the first routed top (run top-signoff-2) failed in
nine classes. Each row gives the failing case as that run measured it, the
fix made so far and what covers it. None of these fixes has been routed and
signed off yet.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - 243 router markers, 13 LVS shorts and 131 DRC markers, all in one
       spine window (x = 181.7 to 225.1 um, y = 168.2 to 181.7 um) where
       the broadcast registers, the west result bus and a clock trunk meet.
     - high
     - A 50% partial placement blockage over 50 um of spine either side of
       the centre block during global placement, then a spine of 30 um
       instead of 24, taken from the south band, since M2, M4 and M6 in the
       window were all above 80%, and the ring pins on every fourth M6 track.
     - Run top-grt-4: overflow 404 to 128, M4 in the window 87.8% against
       the 85% gate (``make window-congestion``). Run top-cts-7: on the
       placed database the window passes (M4 83.2%); the ring pins' spread
       took the first-pass overflow from 239 to 47 (run top-cts-8). On the
       repaired global route M4 in the window is at 86.7% and 12 overflows
       remain (run top-grt-7). Routed in detail from that global route with
       the gate unmet: no router violation after 8 iterations in 49 min
       (run top-route-4), and again from the resistance-aware global route
       after 9 iterations in 68 min (run top-route-5). On the top of run
       top-route-6 sign-off's routing and LVS items pass (run
       top-signoff-3), and so does its DRC (run top-drc-1).
   * - C-2
     - 77,429 V6.S and 1,294 M6.W.2 markers over the whole die from the
       grid's M5 to M8 via stacks.
     - high
     - M8 straps of 0.544 um every 5.4 um and an 80 nm cut pitch on every
       M5 to M8 connection.
     - Sign-off's drc group on the clock-tree database of run top-grt-4
       with fill: no V6.S or M6.W.2 marker and no rule beyond the stock
       ones on 337 windows. On the routed top of run top-eco-2 the drc
       group finds no marker beyond the stock rules either (run
       top-drc-1).
   * - C-3
     - Static drop of 4.72% on VDD against the top's 2%, in rows between the
       staging SRAMs and the south tile row that had no strap.
     - high
     - The core straps run to 0.5 um from an SRAM's top and bottom.
     - Run top-signoff-3: 1.93% on VDD and 1.69% on VSS, and the ir item
       passes.
   * - C-4
     - Flat insertion 646.6 ps against 595 and skew 269.5 ps against 100:
       the tile registers' clock arrives about 111 ps after the top's.
     - high
     - The tile's views now carry its wires (insertion 210.8 ps at SS, not
       159.7), the tile clock pins are padded with BUFx12f, ``clk`` stands
       at the tile pins' mean x, and each tile pair's pins hang on a tap of
       their own.
     - Runs tile-views-1 and top-cts-7: on the placement estimate the latest
       register is at 536.4 ps and skew 39.3 ps at SS (54.0 at FF); 522.4
       and 37.4 ps in run top-cts-8. On the extracted route of run
       top-route-5 the trunk stages came out longer than the estimate, and
       branches 129 ps apart at FF broke hold between neighbours; 42 clock
       pins were over 60 ps of slew at TT, 37 after the threshold swaps
       (run top-eco-1). The tree now uses ICGx4 gates, BUFx8 group buffers
       and smaller leaf clusters. Routed with them, flat timing gives an
       insertion of 586.1 ps at SS, and skew of 124.9 ps at SS and 96.8 ps
       at FF, between ``u_bin/capture_morton[10]`` at 461.2 ps and the
       broadcast registers at up to 586.1 ps, all within the top's own
       tree (run flat-timing-2); 125.0 ps after the closing ECO (run
       flat-timing-3). A repeater stage that took 14 balancing pads out of
       the latest gated branches and put 3 ahead of the earliest registers
       narrowed the spread in its own session from 132.3 to 91.6 ps, but its
       route left 117 violations and it wrote no database (run top-eco-4).
       124.8 ps on the layout of run top-eco-6 (run flat-timing-4). The same
       pad changes, part of a trial whose routed layout missed setup at the
       top, gave 501.3 to 593.5 ps in its plan (run top-eco-7). On the
       layout rebuilt for the crossing change, 119.0 ps at SS and 92.1 ps at
       FF (run flat-timing-5). Open.
   * - C-5
     - Setup -45.0 ps at SS on ``rsp_data`` into ``u_stage/return_data`` and
       -6.6 ps on ``req_addr[46]``.
     - medium
     - None yet beyond the views of C-4. The routed ECO stage now sizes
       cells for setup before its hold repair.
     - On the extracted route of run top-route-5, ``rsp_data`` into
       ``u_stage`` misses by 14.0 ps and ``req_addr`` by 30.6 ps at SS
       (run top-eco-1). After the ECO stage of run top-eco-2, sign-off
       finds -1.7 ps at SS on 2 endpoints, ``rsp_data[38]`` into
       ``u_stage`` (run top-signoff-3), behind two hold cells that the ECO
       had put in with 69 ps of hold to spare. The closing ECO sizes for
       setup with a 15 ps margin and keeps 10 ps of setup in its hold
       repair; sign-off's slack item then passes at +5.6 ps (runs
       top-eco-3 and top-signoff-5), and at +7.9 ps after the repeater
       stages, where the whole run gives SIGNOFF PASS (run top-signoff-8).
       On the layout rebuilt for the crossing change sign-off first found
       -6.7 ps on three ``rsp_data`` bits (run top-signoff-9): every ECO
       session had chosen its port budget reference register before reading
       its extraction. A budget stage that reads the constraints after the
       extraction swaps 53 cells (run top-eco-12), and the slack item then
       passes at +9.9 ps (run top-signoff-10).
   * - C-6
     - Hold -29.1 ps at FF on 44 endpoints between the dispatcher's broadcast
       register and its centre copy.
     - medium
     - Hold repaired with 10 ps of margin at the clock tree and global route
       (25 ps put 8,381 delay cells into the tree's database, run top-cts-7),
       and in the routed ECO stage with delay cells and an incremental route.
     - The ECO stage's trial on the routed tile (run eco-hold-1). At global
       route the top misses hold by 40.9 ps at FF on scan links whose clock
       branches, balanced at SS, lie 108 ps apart at FF (run top-grt-7).
       On the extracted route of run top-route-5 hold misses by 39.2 ps at
       FF on 225 endpoints; the ECO inserted 303 cells, and its route
       stopped twice on DRT-1231 at pins of untouched cells beside new ones
       (run top-eco-1). The ECO now keeps a site free beside each new cell,
       and on the next top its route ended clean (run top-eco-2); sign-off
       finds -4.6 ps at FF on 1 endpoint (run top-signoff-3). The closing
       ECO repairs hold with 8 ps of margin and its threshold swaps take the
       last two misses after its route; sign-off's slack item passes with
       +0.2 ps at FF (runs top-eco-3 and top-signoff-5), and with +2.6 ps
       after the repeater stages (run top-signoff-8). On the layout rebuilt
       for the crossing change, hold repair left one input path at -2.3 ps
       (RSZ-0064); the last repair stage puts a delay cell beside each such
       register pin (run top-eco-11), and sign-off's slack item passes with
       +8.3 ps at FF (run top-signoff-10).
   * - C-7
     - 766 slew misses at SS on buffer chains of long nets.
     - medium
     - Slew and capacitance repaired at global route with a 25% margin.
     - Run top-grt-4 found 1,771 slew misses at global route and inserted 818
       buffers. On the routed top of run top-eco-2, 53 pins miss at SS, all
       on the broadcast's long nets into the tiles (run top-signoff-3). The
       closing ECO sizes up the drivers of every net over 290 ps at SS
       (run top-eco-3), and 4 pins remain at up to 365.4 ps, inputs of
       buffers at the far end of long wires (run top-signoff-5). The tile
       pins on those nets see up to 580 ps, which no view limits; see C-9.
       A repeater midway along each of the 20 wires over 290 ps was part of
       run top-eco-4, whose route failed (117 violations in the spine band).
       The same 20 repeaters alone, with the wires of the one result SRAM
       whose pins had stopped the router twice cleared ahead of the route,
       routed clean (run top-eco-5); sign-off then found one new pin at
       324.7 ps, a scan link that the stage's own hold repair had given a
       delay cell at its driver's end (run top-signoff-7). A last stage put
       a repeater on it and on three more wires over 290 ps, with no hold
       repair of its own (run top-eco-6), and sign-off's electrical item
       passes in all 13 items, worst 291.2 ps at SS (run top-signoff-8).
       Closed.
   * - C-8
     - The ring's port registers stand about 290 um from their pins, and
       ``ring_out_valid`` missed by 54.5 ps at placement.
     - medium
     - The ring stage as three modules, its skid buffers at the edges in the
       RTL (commit 02b67bb). The clock-tree stage moves the skid buffers and
       edge reset copies beside their pins, with repeaters in the tile
       channels on the wires to the centre.
     - Bench run ringpath passes. Fences stop global placement (run
       top-place-10), so placement still misses (-48.2 ps, run top-place-13);
       after the tree every ring port register stands within 9.4 um of its
       pin and the ring paths pass at SS (run top-cts-9). Routed (run
       top-route-5), the one-cycle path from the west buffer through the
       centre's take and merge to the east buffer missed by 133.1 ps at SS
       (run top-eco-1), so the centre got a skid buffer of its own and a
       flit now crosses in 3 cycles (run ring-centre-1, bench run
       ringmerge). Routed with it, the ring paths pass with +37.2 ps at SS
       on the extracted wires (run top-route-6), and sign-off's slack item
       passes on the delivered layouts (runs top-signoff-8 and top-signoff-10). Placement alone
       still misses (``top_place_setup``). Open at placement only.
   * - C-9
     - Flat timing gave -147.4 ps on a path that sign-off timed at -45.0 ps.
     - medium
     - Flat timing reads sign-off's own constraints; its budgets had counted
       from a mean arrival over the tile registers too.
     - Run flat-timing-1: the same path now reads -45.0 ps in both. On the
       top of run top-eco-2, flat timing reads sign-off's effective
       constraints and the same -1.7 ps on ``rsp_data[38]``, but misses
       setup by 125.1 ps at SS on 142 broadcast bits into the tiles, which
       sign-off times at +59.8 ps. The broadcast reaches the tiles' input
       hold buffers at up to 580 ps of slew, which the tile views, with
       scalar input arcs, do not model and no limit catches (run
       flat-timing-2). After the closing ECO the miss is -124.1 ps (run
       flat-timing-3). Repeater trees on the 92 broadcast nets whose tile
       pins' slack less a third of their slew was under 30 ps (187
       repeaters) were part of run top-eco-4, whose route failed in the
       spine band. On the layout of run top-eco-6 the miss is -123.7 ps
       (run flat-timing-4), and on the layout rebuilt for the crossing
       change -73.5 ps (run flat-timing-5). Sizing the 91 drivers of those nets to
       ``BUFx16f`` took the estimate's pins under zero from 147 to 26 in
       its plan, but once routed that trial missed setup at the top by
       75.6 ps at SS: each sized driver's input slowed the long wire before
       it (run top-eco-7). Open.

Configuration and status crossing
---------------------------------

Bench cases written from the interface specification's rules for the
configuration transfer and STATUS failed on the RTL of commit 6ce5a1c
(run config-crossing-1).

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X-1
     - The copy changes valid, enable, cluster id and bounds at one edge,
       while the ring's match flags were registered against the id of one
       or two cycles earlier. In the two cycles after each change a BUILD
       for the old id was taken and built with the new bounds: after every
       core reset (id 0 to the block's own) and at a COMMIT that changes the
       id.
     - high
     - The copy stages the new id two cycles ahead, and every match flag is
       set against the id of the cycle in which it is used. The ring loses
       no cycle.
     - Bench runs apb, corereset and ring (seven COMMITs under saturated
       traffic, at most 3 cycles a flit) fail on commit 6ce5a1c and pass on
       the changed RTL. Layout and sign-off of the changed RTL have not run
       to their end.
   * - X-2
     - A CTRL write served just after an APB reset was committed by the
       refresh, which loaded the working registers two or more ``pclk``
       edges after the release.
     - high
     - A refresh without a COMMIT loads the reset values.
     - Bench run apbreset fails on commit 6ce5a1c and passes on the changed
       RTL.
   * - X-3
     - STATUS read 0 during a core reset that fell while a status transfer
       was open, and read a 13-cycle-old word after an APB reset.
     - medium
     - A core reset lets an open transfer finish and starts none until it
       ends. The ``pclk`` side leaves an APB reset acknowledging, so the
       first word after it is fresh.
     - Bench runs corereset and apbreset fail on commit 6ce5a1c and pass on
       the changed RTL.
