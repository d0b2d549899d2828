Last repair stage, electrical scope, on the repeater stage's layout (run top-eco-6)
=================================================================================

The stage ``$(TOP)/6_6_eco.odb`` (``flow/buru_tlas/eco_repair.tcl``) works
on the database of run top-eco-5 and that stage's extraction. In its
``electrical`` scope, which ``make`` runs and the finishing stage reads, it
gives a repeater midway to each wire whose far pin is over the 290 ps slew
target at SS, and repairs no hold, so that it puts no delay cell of its own
on a long wire. Its ``flat`` scope (driver sizing on the broadcast into the
tiles, clock pads and hold repair) is a trial, run on its own (run
top-eco-7).

It ran as ``make build/buru_tlas/6_6_eco.odb`` at eight threads, from 11:27
to 12:25 on 2026-12-25 (58 min, 47 min of it in the detailed route), beside
the sign-off run of the layout before it (run top-signoff-7).

Cause
-----

Sign-off of the repeater stage's layout (run top-signoff-7) left one pin
over 320 ps at SS: ``u_dispatcher/u_broadcast/out_data[586]$_DFF_P_/SI`` at
324.7 ps, at the far end of a 75 um scan link driven by ``hold26769``, one
of the 38 delay cells that the repeater stage's hold repair inserted at the
driver's end of the wire. That stage searched for slew before its hold
repair, so it did not see the pin.

What the stage did
------------------

From its report (``6_6_repair.rpt``), in the session's figures (SS with the
late derate; the repeater stage's SPEF before routing, its own extraction
after):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Pins over 290 ps at SS
     - 4, each given a ``BUFx4f`` repeater midway to its driver: the scan
       links into ``out_data[586]`` and ``out_data[564]`` of
       ``u_dispatcher/u_broadcast`` (75.0 and 74.8 um from ``hold26769`` and
       ``hold26766``), and two pins on ``u_broadcast_west/_0056_``
       (``eco_repeat_1426744/A`` at 37.5 um, ``u_broadcast_west/_0680_/A``
       at 3.1 um from the driver, the flop ``out_data[558]``)
   * - Cells inserted; nets rerouted (beside the changed cells)
     - 4; 11 (4), and the 267 nets of the result SRAM cleared ahead of the
       route, as in run top-eco-5
   * - Router violations after each iteration
     - 388, 15, 3, 0
   * - Setup at SS, hold at FF, before and after the route and extraction
     - +15.2 ps and +0.7 ps, both unchanged

The report's ``slew_pins_over_limit_routed`` line counts 3,823 pins, but
these are the tile input pins, to which the session's design-wide limit
applies and sign-off's electrical item does not; the line says nothing of
the standard cells' pins. Sign-off's own figures are in run top-signoff-8.
The ``tile_*`` lines count the broadcast pins' estimate (slack less a third
of the slew) as the flat scope would act on it; this scope sizes nothing.
