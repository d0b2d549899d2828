Repeater stage on the closing ECO's layout (run top-eco-4, failed)
==================================================================

The stage ``$(TOP)/6_5_eco.odb`` (``flow/buru_tlas/eco_repeat.tcl``, commit
dfe777e) works on the database of run top-eco-3 and its extraction. It
aims at the three misses left on that layout:

- sign-off's electrical item: 4 pins over 320 ps at SS (run top-signoff-5);
- flat timing's setup at SS: -124.1 ps on the broadcast into the tiles
  (run flat-timing-3);
- flat timing's skew at SS: 125.0 ps against 100 (run flat-timing-3).

It ran as ``make build/buru_tlas/6_5_eco.odb`` at eight threads, from 04:58
to 07:39, and stopped with 117 router violations left. No database was
written, and the finishing stage still reads the closing ECO's database.

What the stage did
------------------

Its report (``6_5_repeat.rpt``), in this session's figures (SS with the
late derate, the closing ECO's SPEF):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Pins over 290 ps at SS on standard cells
     - 20, each given a repeater midway to its driver (110 to 130 um wires)
   * - Tile input pins over 320 ps at SS
     - 3,823
   * - Tile input pins whose slack less a third of their slew is under 30 ps
     - 247, on 92 nets
   * - Repeaters in all
     - 207 (``BUFx4f``), 187 of them in trees on the 92 tile nets
   * - Clock pads taken out of the latest branches
     - 14, 20.1 to 34.4 ps each
   * - Clock pads put ahead of the earliest registers
     - 3 (21 ``u_bin`` capture registers)
   * - Register clock arrival, before and after, before routing
     - 493.9 to 626.2 ps, then 501.7 to 593.3 ps (85 registers stay over the
       590 ps ceiling, since only the root's pads lie above them)
   * - Setup at SS, hold at FF after the edits
     - +12.6 ps, +0.1 ps
   * - After setup sizing (5 threshold swaps) and hold repair (45 buffers)
     - +15.0 ps, +0.8 ps
   * - Cells inserted, changed; nets rerouted (beside the changed cells)
     - 255, 260; 538 (102)

A tile net typically runs from one ``BUFx3`` placement buffer in the spine
channel (y = 156 to 186 um) to the ``ld_data`` pins of six tiles, whose pairs
face each other across the channel 75.6 um apart. The stage gives each pair
beyond 30 um a repeater between its two pins, fed from the nearer repeater or
the driver, so that a tile pair 170 um away sits behind two repeaters.

Route
-----

The detailed route of the changed nets went as follows (violations after
each iteration)::

  first try:  4947 196                   stopped on DRT-1231 at u_results/gen_bank[1].gen_lane[0].u_ram/u_ram/wd_in[80]
  second try: 5343 327 212 122 118 118 118 117 ... 117 (21 iterations)
  rip-up of the 95 nets in violations:   2177 221 158 119 117 ... 117

The first try lost about 35 minutes to DRT-1231 at the same SRAM as the
closing ECO's first try. The stage's retry then dropped the wires of all
267 nets of that SRAM and went on. Both later routes settled at 117
violations within eight iterations and did not move for the rest:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
   * - Short
     - 44 (25 of all violations involve VDD or VSS)
   * - Lef58EolKeepOut
     - 28
   * - Metal Spacing
     - 20
   * - Lef58CutSpacingTable
     - 19
   * - Lef58SpacingEndOfLine
     - 6

They lie on M2 to M7, all in the spine band (y = 150 to 190 um) at x = 100
to 460 um, where the broadcast, the west and east data buses and the clock
trunk run side by side. 17 involve a repeater's net. The stage's 207
repeaters and 45 hold buffers all went into that band, on top of the 538
rerouted nets.

Cause and next step
-------------------

The likely cause, read from the locations and not tested: the edits put
too much new wiring into the band whose crowding the closure work had
cleared, and the router found no way through where a repeater's pins, the
supply rails and the bus wires meet. What the next run of this stage
needs, from these figures:

- Put each tile repeater off the channel's centre line, next to the pair's
  pins, and hold the repair to the pins that flat timing actually fails
  (161 pins under zero rather than 247 under 30 ps).
- Keep the 20 electrical repeaters, which lie in the same band.
- The script now writes the database with its violations
  (``6_5_repeat_violations.odb``) before it stops, so that a scripted
  repair can start from the routed state, not from scratch.

The stage stays in the make file as ``top-repeat-trial``; ``6_final`` does
not read it.

Not run
-------

- No extraction, threshold swap, sign-off or flat timing ran on this stage's
  result, since it wrote none.
- The clock arrivals above are from the session's own timing before the
  changed nets were routed, not from an extraction.
