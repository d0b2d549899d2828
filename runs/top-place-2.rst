Top placement with a reset synchronizer at each port edge
=========================================================

Run ``make top-place top-check NUM_CORES=6`` on commit 6ac9ec9 (RTL of
fd52247), with the tile's placed views. Synthesis to placement took
35 minutes, 15 of them in global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Synthesized cells
     - 30,093
     - 30,109
   * - Placed cells (tiles and SRAMs not counted)
     - 40,443
     - 40,538
   * - Flops
     - 8,287
     - 8,282
   * - Cell area (um2)
     - 6,054.3
     - 6,045.2
   * - SLVT share, placed
     - 14.3%
     - 13.5%
   * - Utilization (cells, taps and macros over the core)
     - 64.4%
     - 64.4%
   * - Setup WNS at SS, func (ps)
     - -131.3
     - -15.5
   * - Setup TNS at SS, func (ps)
     - -1,192
     - -30.2

The handshake outputs now start at their own edge's synchronizer copy, and
the worst paths are the two ring handshakes, which still cross from the
copy's place near the centre to the edge through two long BUFx12 wires::

  Startpoint: u_core_reset_east/stage2$_DFF_PN0_
  Endpoint: ring_out_valid (output port clocked by clk)
     1   29.1   25.0   92.0  233.5 v place20573/Y (BUFx12f_ASAP7_75t_SL)
     1    4.6   20.7  101.4  334.9 v output28634/Y (BUFx12f_ASAP7_75t_SL)
                               -15.5   slack (VIOLATED)

  Startpoint: u_core_reset_west/stage2$_DFF_PN0_
  Endpoint: ring_in_ready (output port clocked by clk)
                               -14.7   slack (VIOLATED)

This is within the -50 ps allowed at placement. The placer leaves each copy
between the north reset pin and the ports it gates, so the next floorplan
places the copies and the handshake gates beside their edge's pins. The
``ring_out_data`` paths of top-place-1 now meet.

With 12 tiles of 24,120 placed cells and the top's 40,538, the macro holds
329,978 placed cells.
