Repeater stage, electrical scope, on the closing ECO's layout (run top-eco-5)
==========================================================================

The stage ``$(TOP)/6_5_eco.odb`` (``flow/buru_tlas/eco_repeat.tcl``) ran
again on the database of run top-eco-3 and its extraction, this time in its
``electrical`` scope: repeaters only on the wires whose far pin is over the
290 ps slew target at SS, no repeater trees on the tile nets and no clock
pad changes. Its first run in the wider scope (run top-eco-4) left 117
router violations in the spine band. The finishing stage now reads this
stage's database.

It ran as ``make build/buru_tlas/6_5_eco.odb`` at eight threads, from 09:39
to 10:41 on 2026-12-25 (about 62 min, 49 min of it in the detailed route,
with a peak of about 30 GB).

Changes from run top-eco-4
--------------------------

- Scope ``electrical`` (the default; ``ECO_REPEAT_SCOPE=all`` in a shell of
  one's own brings back the tile trees and the clock pads).
- Before the first route, the wires of the 267 nets of the result SRAM
  ``u_results/gen_bank[1].gen_lane[0].u_ram/u_ram`` go. The router had
  stopped on DRT-1231 at its write-data pins in the closing ECO's first try
  (run top-eco-3) and in run top-eco-4, on nets that no edit touched, and
  routed each time once those wires were gone, about 35 minutes later.

What the stage did
------------------

From its report (``6_5_repeat.rpt``), in the session's figures (SS with
the late derate, the closing ECO's SPEF before routing, its own extraction
after):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Pins over 290 ps at SS on standard cells
     - 20, each given a ``BUFx4f`` repeater midway to its driver
   * - Tile input pins whose slack less a third of their slew is under 30 ps
     - 247 (counted, not repaired in this scope)
   * - Setup at SS, hold at FF before the stage
     - +12.6 ps, +0.2 ps
   * - After setup sizing and hold repair (38 hold buffers, margin 8 ps)
     - +15.0 ps, +0.8 ps
   * - Cells inserted, changed; nets rerouted (beside the changed cells)
     - 58, 63; 209 (85), and the SRAM's 267
   * - Router violations after each iteration
     - 1645, 72, 26, 8, 7, 3, 3, 0
   * - Setup at SS, hold at FF after the route and extraction
     - +15.2 ps, +0.7 ps
   * - Threshold swaps after it (``eco_timing.tcl``)
     - 0 (nothing to swap)

The 20 wires are those of run top-eco-4: 13 placement buffers at the far
end of 103 to 146 um spine wires, three scan links into the east broadcast
copies (76 to 92 um; two from the west copies, one from ``u_scene_setup``),
two west result bus bits in ``u_collect`` (111 um) and two pins on one hold
buffer's net in ``u_bin``.

Sign-off and what came after
----------------------------

- The sign-off run of this layout (run top-signoff-7) took the four slew
  pins of run top-signoff-6 away but found one new pin at 324.7 ps at SS:
  the scan link into ``u_dispatcher/u_broadcast/out_data[586]``, 75 um
  long, which one of this stage's 38 hold delay cells drives from the
  driver's end. The stage searches for slew before its hold repair, so it could not
  see it. The next stage (run top-eco-6) gives that wire a repeater.
- The repeater trees on the tile nets and the clock pad changes, which aim
  at flat timing's setup and skew, were not part of this run.
