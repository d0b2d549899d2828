Hand-off views and scan shift on the last repair's layout (run top-handoff-2)
============================================================================

Both ran one after the other after the whole sign-off run top-signoff-8, at
commit f508880 with the working tree's records and documents changed (none
of which either reads), on the top of run top-eco-6, from 14:39 to 14:47 on
2026-12-25::

  make handoff
  make signoff-scan-shift

Hand-off
--------

``make handoff`` wrote the timing views again from sign-off's extraction
(``build/signoff/buru_tlas/parasitics``), then ran the pin order, ring pin
and crossbar checks on the LEF and copied the deliverables::

  pin order: PASS, all 2183 shapes of 2131 pins match
  ring pins: PASS, all 258 pairs match in edge, direction, layer, offset and width
  crossbar: PASS, all 107 stripes free in build/buru_tlas/buru_tlas.lef
  handoff: PASS, 12 files in build/handoff, listed in manifest.csv

The rebuilt LEF and SS, TT and FF views are byte for byte the files
committed in ``views/`` (compared with ``cmp``). The manifest (sizes in
bytes)::

  buru_tlas.gds            174,493,926  from build/buru_tlas/6_final.gds
  buru_tlas.lef              3,797,605  from build/buru_tlas/buru_tlas.lef
  buru_tlas.v                8,949,938  from build/buru_tlas/6_final.v
  buru_tlas_{SS,TT,FF}.lib   1,389,272 to 1,392,012
  buru_tlas_{SS,TT,FF}.spef  127,496,872 each, one checksum for all three
  buru_tlas_pin_order.csv       97,168
  buru_tlas_{func,shift}.sdc     5,788 and 5,781

Scan shift
----------

``make signoff-scan-shift`` flushed the chains of both levels' sign-off
netlists in Verilator::

  scan shift: xform_tile 4 chains, 0 failures
  scan shift: buru_tlas has 51140 cell instances, 8788 scan flops, 34 other flops or latches and 56 chains
  scan shift: buru_tlas, 3701 cycles at 10 ns, 0011 pattern for 1255, then PRBS31
  scan shift: buru_tlas 56 chains, 0 failures
  scan shift: PASS

Not run
-------

Neither ran from a clean checkout, and ``make signoff`` as a whole was not
run end to end: its flat timing and target check fail on this layout (run
flat-timing-4).
