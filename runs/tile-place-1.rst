Tile placement at the first full RTL
====================================

Run ``make tile-place`` on the tile RTL of commit 5c120d1, with the flow as
committed in 6ac9ec9, four threads. It synthesized, swapped every flop for a
scan flop, stitched four chains and placed the tile at the slow corner with
ideal clocks.

Synthesis with the adder map turned off and LVT, RVT and SLVT allowed gave
24,454 cells, 3,892 flops and 34.7% SLVT, over the 32% cap. Placement buffered
the ports with LVT cells and repaired timing, which brought the share under the
cap:

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 24,454
     - 24,120
   * - Cell area (um2)
     - 3,292.9
     - 3,533.8
   * - SLVT share
     - 34.7%
     - 30.0%
   * - Utilization
     -
     - 59.3%
   * - Setup WNS at SS (ps)
     -
     - +131.0
   * - Setup TNS at SS (ps)
     -
     - 0

The worst path is each lane's multiplier round stage, from
``stage3_product[25]`` through the rounding incrementer to ``result[*]``,
17 levels::

  Startpoint: g_lane[0].u_lane/u_multiply/stage3_product[25]$_DFF_P_
  Endpoint: g_lane[0].u_lane/u_multiply/result[22]$_SDFF_PP1_
                               131.0   slack (MET)

An earlier synthesis of the tile's first draft (20,666 cells, 38.2% SLVT)
placed at 68.3% utilization missed by 34.8 ps; the RTL was reworked into the
present 4-stage multiplier and adder before this run. An LVT and RVT
synthesis of that draft placed with 0% SLVT and +46.2 ps, so the Vt mix has
margin to give back if the synthesized share must also stay under 32%.

This run decided the tile count. Twelve tiles of 24,120 placed cells with the
top's placed cells already pass 292,000, so 12, the least count allowed, is
the nearest (see the plan, Cell count and tile count).
