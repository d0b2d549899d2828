Flat timing on the closing ECO's layout (run flat-timing-3)
===========================================================

Flat timing times the routed top of run top-eco-3 with each of the twelve
tile copies as the tile's own netlist and parasitics, as run flat-timing-2
did on the layout before it. The top's netlist, parasitics and effective
constraints are those of the partial sign-off run top-signoff-5 on that
layout, and the tile's those of run tile-signoff-7. The four sessions ran
one after another at two threads each::

  S=build/exp/signoff-eco3
  make flat-timing FLAT_TOP_NETLIST=$S/layout/final.v FLAT_TOP_SPEF=$S/parasitics/%.spef \
    FLAT_SDC=$S/timing/{mode}/%/effective.sdc FLAT_OUT=build/exp/flat-eco3

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func, SS
     - -124.1 (TNS -4,313.0)
     - +6.5
     - 585.7
     - 125.0 (fail)
   * - shift, SS
     - +4,740.1
     - +6.5
     - 585.7
     - 125.0 (fail)
   * - func, FF
     - +158.7
     - +0.2
     - 369.6
     - 96.7
   * - shift, FF
     - +5,068.1
     - +0.2
     - 369.6
     - 96.7

Hold at FF (+0.2 ps) is sign-off's figure on this layout. The closing ECO
moved neither class that flat timing fails on:

- Setup at SS still misses on the broadcast into the tiles' ``ld_data``
  pins, whose edges reach the tiles' input hold buffers slowly (run
  flat-timing-2 gives the cause).
- Skew at SS is 125.0 ps, from ``u_bin/capture_morton[10]`` at 460.7 ps to
  ``u_broadcast_west/out_data[573]`` at 585.7 ps, both top registers. The
  tiles' registers lie within 506.4 to 558.6 ps.

The top's own session (the closing ECO's database, its extraction, the
functional SDC at SS) counted 3,823 tile input pins over 320 ps, and 247
whose slack less a third of their slew is under 30 ps, on 92 nets. Of
these, 161 pins lie under zero. Flat timing counted 142 failing endpoints
on the layout before (run flat-timing-2); this run's reports give the worst
paths and the totals, not the count. Each such net runs from a placement buffer in the spine channel
to the ``ld_data`` pins of up to six tiles, as far as 173 um away.

``make check-targets`` on these four reports and the final databases
(``FLAT_OUT=build/exp/flat-eco3``) fails only on the skew::

  PASS clock insertion 585.7 ps at the latest register, at most 595 (4 of 4 flat timing reports)
  FAIL clock skew 125.0 ps over every register, at most 100 (4 of 4 flat timing reports)
  targets: 1 failed

The repeater stage (run top-eco-4) works on these figures.
