Tile detailed routing on M2 to M5
=================================

The tile's clock tree (tile-cts-1) came out at 248 ps of insertion at SS
(230 to 261 ps over the registers), +106 ps of setup at SS and +6.5 ps of hold
at FF. Global routing on M2 to M5 then finished without overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total           795754        235314           29.57%             0 /  0 /  0

Detailed routing, eight threads, did not converge. After three optimization
iterations of about ten minutes each it still held 13,617 violations:

.. code-block:: text

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0    495      0    432      0
  EOL                  0    465      0    414      0    369      0    103
  Metal Spacing        5    295      0    601      0    280      0    105
  Short                0   1219    110   1157     40   1005     48    156
  eolKeepOut           0   1950      0   1392      0   2337      0    482

The placement picture showed cells packed at the placement density of 0.72
with empty corners, so the next run placed the same database at a density of
0.62, which spreads the cells evenly over the tile (setup +120.6 ps placed,
+106.4 ps after the tree, hold +6.5 ps). Its global route again had no
overflow, but the first detailed-routing iteration ended with 15,800
violations, no better, and the run was stopped there. Cell density is
therefore not the cause. The violations are spread over every layer from M2
to M5 at a global-route usage under 30%, which points at the router's rules
on this layer stack (end-of-line keep-out and cut spacing) rather than at
track supply; this is open.
