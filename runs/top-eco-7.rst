Last repair stage, flat scope, on the repeater stage's layout (run top-eco-7, failed)
===================================================================================

The trial scope of ``flow/buru_tlas/eco_repair.tcl``
(``ECO_REPAIR_SCOPE=flat``) ran by hand at eight threads in a build folder
of its own (``build/exp/s7/flatplan``, with the repeater stage's database
and SPEF linked in), on the database and extraction of run top-eco-5. It
aims at flat timing's two misses (run flat-timing-3), which sign-off does
not see: setup at SS on the broadcast into the tiles' ld_data pins, and the
skew over every register.

Two starts on 2026-12-25:

- 12:39: stopped at 13:08, 15 minutes into the first route iteration, by a
  memory guard script that ran beside it, when the route (about 29 GB) and the first
  start of the sign-off run top-signoff-8 left 1 GB free.
- 13:54 to 14:59, beside the second start of that sign-off run: routed
  clean, then missed setup in its own timing after extraction and stopped
  on it without a database of its own (the routed database stays as
  ``6_6_repair_unchecked.odb`` in that folder).

Plan
----

In the session's figures (SS with the late derate, the repeater stage's
SPEF):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Repeaters on pins over 290 ps
     - 4, the same as run top-eco-6
   * - Broadcast nets with a tile pin whose slack less a third of its slew
       is under 30 ps
     - 91 nets (244 pins)
   * - Their drivers sized to ``BUFx16f``
     - 91 (78 ``BUFx3``, 13 ``BUFx4``)
   * - Tile pins whose estimate is under zero, before and after the sizing
     - 147 and 26; worst -136.1 and -65.2 ps
   * - Clock pads taken out of the latest branches, put ahead of the
       earliest registers
     - 14 and 3, as in run top-eco-4; 84 registers stay over the 590 ps
       ceiling, since only pads above 2,904 registers lie over them and the
       setup slack into those is 19.1 ps
   * - Register clock arrival, before and after, before routing
     - 493.7 to 625.9 ps, then 501.3 to 593.5 ps
   * - Hold at FF after the edits, then after repair (18 delay cells)
     - +0.1 ps, +0.7 ps
   * - Cells inserted, changed; nets rerouted (beside the changed cells)
     - 25, 116; 383 (139), and the result SRAM's 267

Route and timing
----------------

Router violations after each iteration: 7857, 113, 2, 0. After extraction
the session read::

  hold_wns_routed_slow_ps 12.4
  setup_wns_routed_slow_ps -75.6
  hold_wns_routed_fast_ps -2.5
  setup_wns_routed_fast_ps 162.5

Setup TNS at SS is -586.0 ps, and the worst endpoints are tile pins
(``gen_tile[0].u_tile/ld_data[539]`` at -75.6 ps, ``ld_data[504]`` at
-73.2 ps). Sign-off, which passes the layout before at +7.9 ps, would fail
this one. Hold misses at FF by up to 2.5 ps on a scan link and on
``u_stage/return_data``.

Cause, from the worst path (a probe session on the routed database and its
SPEF)::

  place12753/Y (BUFx3)       slew 101.7   944.9
  place12752/A (BUFx16f)     slew 495.8  1110.0   wire 165.1 ps
  place12752/Y (BUFx16f)     slew  39.1  1202.7
  gen_tile[0].u_tile/ld_data[539]  slew 461.4  1356.0   wire 153.2 ps

The sized driver ``place12752`` is itself the far end of a wire of the same
length from the ``BUFx3`` before it, whose slew its larger input then took
to 495.8 ps: sizing moved the slow edge one stage up the chain and added
its delay. The wire from the sized driver to the tile pins still takes
153.2 ps, so the drive at the near end was not what limited those pins.

What the next attempt needs
---------------------------

Not sizing at the ends of the chain: repeaters placed along each long
broadcast wire at even spacing, both the placement buffers' own input wires
and the wires to the tile pins, or the tile views' input limit of the
branch ``tile-slew`` (runs tile-slew-1 and tile-slew-2), which makes the
top's flow buffer those wires itself. No flat timing ran on this trial.
