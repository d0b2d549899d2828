Last repair stage, flat scope, on the repeater stage's layout (run top-eco-7, stopped)
====================================================================================

The trial scope of ``flow/buru_tlas/eco_repair.tcl``
(``ECO_REPAIR_SCOPE=flat``) ran by hand at eight threads in a build folder
of its own, on the database and extraction of run top-eco-5, from 12:39 on
2026-12-25. It aims at flat timing's two misses (run flat-timing-3), which
sign-off does not see: setup at SS on the broadcast into the tiles' ld_data
pins, and the skew over every register.

It was stopped at 13:08, 15 minutes into the first iteration of its
detailed route, by a memory guard of this session: the route held about
29 GB beside the whole sign-off run of the main line (run top-signoff-8),
and the machine's free memory had fallen to 1 GB. No database was written
and no timing after routing exists. What follows is the stage's own plan,
before routing.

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

The first route iteration stood at 4,807 violations at 70% when it was
stopped, against 1,645 at the end of the same iteration in run top-eco-5;
whether it would have converged is not known.

Next
----

Run the scope again alone on the machine, then time the result flat. The
26 pins left under the estimate's zero after sizing need more than a
stronger driver.
