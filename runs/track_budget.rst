Top track budget at global route
================================

This run checks the spine and tile-row track budget of the plan (Buru-TLAS
design plan, Tracks) against the global router, as design review finding
DR-7 asks. The top was not routed yet, so ``make track-budget`` routed a copy
of the placed top (``build/buru_tlas/5_place.odb``: 40,538 cells, 64.4%
utilization, die 568.08 x 282.42 um, tiles of 69.984 x 90.180 um) with the
flow's settings: signals on M2 to M7, clocks on M4 to M7, the layer
adjustment of 0.10 that ``flow/common/route.tcl`` sets, ``pin_access``, and
``global_route -allow_congestion`` on four threads. The top's clock tree was
not built yet, so the router saw no clock nets, and no timing was loaded.

The router's default of 50 congestion iterations slowed to about five minutes
an iteration and had not finished when this record was written, so the
figures below come from the same run stopped after five iterations::

  make track-budget TRACK_OUT=build/timing/track_budget_quick TRACK_ITERATIONS=5

The router's own summary::

  [INFO GRT-0053] Routing resources analysis:
            Routing      Original      Derated      Resource
  Layer     Direction    Resources     Resources    Reduction (%)
  M6         Horizontal    3162878       2684812          15.11%
  M7         Vertical      2852642       2514923          11.84%

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2225495        703966           31.63%             7 /  0 / 21327
  M3             2779074        706251           25.41%             0 / 10 / 110
  M4             2038166        661970           32.48%             9 /  0 / 28198
  M5             2190651        421326           19.23%             1 /  6 / 255
  M6             2684812        947860           35.30%            11 /  1 / 100741
  M7             2514923        280044           11.14%             2 /  6 / 163
  Total         14433121       3721417           25.78%            30 / 23 / 150794
  [WARNING GRT-0115] Global routing finished with congestion.

How the figures are counted
---------------------------

The router stores each GCell's capacity and usage in the database, and it
counts blocked and derated tracks as used. The script therefore routes the
design a second time with every signal net removed, and takes that usage as
the tracks lost to macros, the crossbar stripes, power and the adjustment.
Wires are the difference between the two. A horizontal layer is cut at every
GCell column over a tile column and summed over the region's height. A
vertical layer over a row or the spine is summed over one tile's width at
every GCell row. The table gives the mean over the cuts, and the most wires at
any one cut as the peak. Overflow is summed over the region's GCells. The
rows and the spine leave out the centre block, so the M6 overflow adds up to
the router's 100,741.

.. list-table::
   :header-rows: 1

   * - Region and layer
     - Tracks
     - Lost
     - Free
     - Wires (mean)
     - Use of free
     - Wires (peak)
     - Overflow
   * - North row, M6
     - 1,407
     - 925
     - 482
     - 339
     - 70%
     - 671
     - 50,717
   * - North row, M7 over one tile
     - 1,094
     - 463
     - 631
     - 68
     - 11%
     - 506
     - 11
   * - Spine, M2
     - 614
     - 184
     - 430
     - 389
     - 90%
     - 550
     - 16,376
   * - Spine, M4
     - 498
     - 100
     - 398
     - 357
     - 90%
     - 469
     - 11,354
   * - Spine, M5 over one tile
     - 1,466
     - 331
     - 1,135
     - 412
     - 36%
     - 564
     - 40
   * - Spine, M6
     - 374
     - 57
     - 317
     - 275
     - 87%
     - 390
     - 13,610
   * - Spine, M7 over one tile
     - 1,094
     - 462
     - 633
     - 75
     - 12%
     - 533
     - 28
   * - South row, M6
     - 1,417
     - 929
     - 488
     - 223
     - 46%
     - 532
     - 34,842
   * - South row, M7 over one tile
     - 1,094
     - 462
     - 632
     - 138
     - 22%
     - 572
     - 77
   * - Centre block, M6
     - 3,291
     - 485
     - 2,806
     - 1,100
     - 39%
     - 1,571
     - 1,570
   * - South band, M6
     - 1,122
     - 167
     - 955
     - 83
     - 9%
     - 212
     - 2

Over the tile rows M2 to M5 belong to the tiles, whose abstract blocks about
97% of their tracks. The router still put some of the top's wires there and
overflows most on M4 (9,509 in the north row, 6,907 in the south row) and M2
(2,473 and 2,233). The whole table, every layer of every region, is written
to ``build/timing/track_budget_quick/track_budget.txt``.

.. image:: pictures/buru_tlas_congestion.png

The picture, which ``make track-budget`` draws, shows each GCell's usage over
its capacity on M2 to M7, with the macros outlined. Grey GCells are blocked and carry no wire.

What it means for DR-7
----------------------

The budget does not hold at global route. The plan counts 1,316 M6 tracks
over each row with 78 lost to power. The router gives 1,407 and takes 925 of
them away, most of them because it halves the capacity of a transition layer
over a macro that obstructs the layer below (``adjustTransitionLayers`` in
its global router), and the tile's abstract obstructs all of M5. Only 482 M6
tracks are left over a tile column, against a peak of 671 wires over the tile
column next to the centre block. The spine was planned for the OR bus on M4
(256 wires, 52%) and about 28 control wires on M6. It carries 357 and 275 on
average, and its M2 overflows as well. M7 between the crossbar stripes,
planned at 62% of its free tracks for the broadcast drops, is used at 11 to
22%.

Two changes follow, and neither was tried here. An abstract of the tile that
obstructs M5 only where the tile has M5 shapes would give the router back the
M6 capacity over the rows. The spine then has to be checked again, since part
of its load is likely to be wires that found no room on M6 over the rows.
The full run with 50 iterations, the detailed route and the clock nets that
the tree will add are not counted yet.

On the globally routed top of run top-route-3
---------------------------------------------

The same count was made on the top's globally routed database of run
top-route-3 (RTL of commit 5f4a2b9, after the clock tree and the repair at
global route), which holds its global route, so the script only routed it a
second time without signal nets::

  make track-budget TRACK_SOURCE=build/buru_tlas/6_2_grt.odb \
    TRACK_OUT=build/timing/track_budget TRACK_PICTURE=build/timing/track_budget/buru_tlas_congestion.png

That route keeps the full capacity of M6 and M7 (no layer adjustment
there) and ran five congestion iterations, which left 412 overflows, 392 of
them on M6, before repair. The script applies the same adjustments.

.. list-table::
   :header-rows: 1

   * - Region and layer
     - Tracks
     - Lost
     - Free
     - Wires (mean)
     - Use of free
     - Wires (peak)
     - Overflow
   * - North row, M6
     - 1,407
     - 189
     - 1,218
     - 256
     - 21%
     - 334
     - 296
   * - North row, M7 over one tile
     - 1,094
     - 384
     - 710
     - 28
     - 4%
     - 230
     - 0
   * - Spine, M2
     - 614
     - 192
     - 422
     - 297
     - 70%
     - 395
     - 6
   * - Spine, M4
     - 498
     - 100
     - 398
     - 286
     - 72%
     - 379
     - 6
   * - Spine, M6
     - 374
     - 15
     - 359
     - 196
     - 55%
     - 324
     - 27
   * - Spine, M7 over one tile
     - 1,094
     - 382
     - 712
     - 34
     - 5%
     - 316
     - 0
   * - South row, M6
     - 1,417
     - 190
     - 1,227
     - 77
     - 6%
     - 253
     - 86
   * - Centre block, M6
     - 3,291
     - 120
     - 3,171
     - 749
     - 24%
     - 971
     - 18

.. image:: pictures/buru_tlas_congestion_route3.png

With the result OR bus in links, the spine's M2 and M4 fell from 389 and 357
wires to 297 and 286, and the north row's M6 from 339 to 256. The database
holds the route after repair, whose incremental pass ended with congestion,
so the overflow here (427 on M6 over the regions) is not the 392 of the route
before repair. Most of it lies on M6 in the north row, where the record of
run top-route-2 found the overflowing GCells under the M8 stripes, whose
supply vias down to the tiles' M5 straps leave no M6 track, carrying the
ring's data to the east ring registers.
