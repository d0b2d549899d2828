Centre skid buffer in the ring stage (run ring-centre-1)
========================================================

In the extracted timing of the routed top of run top-route-5 (its ECO
stage's extraction) at SS, with 5% derates and 30 ps of
uncertainty, the ring's flit path missed setup by 133 ps. It ran in one cycle
from the west skid buffer's entries (``u_ring/u_west``) through the command
take and the merge select, which fanned out to 256 muxes in the centre, to the
east skid buffer's registers (``u_ring/u_east``), about 575 um of wire. Its
data path alone took about 940 ps, so no clock or wire fix could close it. A
second path, from the west head's match flag through the take back to the west
buffer's pop, crossed to the centre and back in one cycle with +0.3 ps.

RTL change
----------

``ring_stage`` now holds a third two-entry skid buffer, ``u_ring/u_centre``
(``ring_centre_buffer``), between the two edge buffers (see the design plan,
Ring stage). It loads the west head or the DONE flit, counts passing flits
while the DONE waits, and offers a BUILD for this cluster from its own port
entry and match flag. Its ready to the west buffer and the ring input hold
are registers, and the east buffer's registered ready steers it. The take
frees the centre's port entry and masks the valid to the east buffer, and it
reaches no data mux. The west buffer now passes its head on its own
``head_valid`` and the centre's ready.

A flit crosses in exactly 3 cycles at full rate, which is the specification's
bound, and the stage holds up to six flits instead of four. The interface
specification now gives six as the flits lost at a core reset, states the
edge at which the DONE becomes ready, and adds the latency rule after
back-pressure and the DONE's priority after 17 flits.

Verification
------------

``signoff run signoff/buru_tlas.toml --only lock,design,bench,coverage,mutants``
on commit c53803b, with the RTL, bench and design files of this change:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items
   * - bench, 12 runs with the new ``ringmerge`` run
     - 16 of 16 items
   * - coverage
     - 6 of 6 items, nothing left uncovered beyond the three exclusions
   * - mutants
     - 2 of 2 items; the two survivors are the known ``fp32_mul.sv:251`` and
       ``scene_setup.sv:449``
   * - ``scripts/fourstate.sh``
     - pass, no unknown control output
   * - ``signoff run signoff/xform_tile.toml --only design,bench``
     - 14 of 14 and 13 of 13 items

Figures from the bench:

.. list-table::
   :header-rows: 1

   * - Run and figure
     - Result
   * - ``ringmerge``: edges on which the head flit was due and left
     - 2,151, with 2,146 flits passed
   * - ``ringmerge``: most flits held
     - 6 (bound 6)
   * - ``ringmerge``: DONE with ``ring_out_ready`` high and no free slot
     - ring input held once after 17 flits taken; DONE 21 cycles after its
       last bin record
   * - ``ringmerge``: five DONE flits under back-pressure
     - 15 or 16 flits taken after the DONE became ready left ahead of it
       (bound 17)
   * - ``ring``: DONE under saturated traffic
     - 21 cycles after the last bin record, the bound of 1 + 17 + 3
   * - ``corereset``: flits lost
     - 2 (bound 6)

The DONE bound of the ``ring`` run used to be 17 + 3 cycles from the last bin
record. It left out the edge at which the DONE becomes ready, which the
``ringpath`` run already counted, and the old stage met it only because its
flits crossed in 2 cycles. It is now 1 + 17 + 3.

With six entries the four DONE flits of the ``ring`` run's stalled phase no
longer filled the stage, so no build finished while ``build_ctrl`` held a
DONE, and its FINISH branches went uncovered. A phase was added in which two
accepted builds finish behind six passing flits with ``ring_out_ready`` low.

With the centre's priority removed (``done_priority_next`` held at 0 in a
copy of the RTL that was not kept), ``ringmerge`` failed and every other run
passed::

  ERROR cycle 4096: DONE of build tag 6b6f left at cycle 4096 behind 207 flits taken after it became ready, more than the 17 that precede its priority
  BENCH FAIL: build tag 7a6c: no DONE after 6000 cycles (4 of 4 reads, 68 of 68 writes)

Not run
-------

The physical flow has not been run on this RTL. The new registers (about 520
flops in the centre block) and the moved take are not yet placed, routed or
timed, and scan chains are not rebuilt. ``flow/buru_tlas/ring_eco.tcl``
matches the centre buffer's clock gates too (``u_ring/*/u_icg``), and moves
an enable cell that stands more than 50 um from its gate. In the centre the
placer should keep both together, so no move is expected there.
