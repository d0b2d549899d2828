Hand-off views and scan shift on the closing ECO's layout (run top-handoff-1)
=============================================================================

Both ran at commit 856c14c after the whole sign-off run top-signoff-6, on
the top of run top-eco-3, whose views are the ones committed in ``views/``.
The working tree had one file changed at the time (``README.md``), which
neither reads. Wall time: about five minutes each, side by side.

Hand-off
--------

``make handoff`` wrote the timing views again from sign-off's new extraction
(``build/signoff/buru_tlas/parasitics``), since the extraction was newer than
the views, then ran the pin order, ring pin and crossbar checks on the LEF and
copied the deliverables::

  pin order: PASS, all 2183 shapes of 2131 pins match
  ring pins: PASS, all 258 pairs match in edge, direction, layer, offset and width
  crossbar: PASS, all 107 stripes free in build/buru_tlas/buru_tlas.lef
  handoff: PASS, 12 files in build/handoff, listed in manifest.csv

The rebuilt LEF and the SS, TT and FF views are byte for byte the files
committed in ``views/``. The manifest (sizes in bytes)::

  buru_tlas.gds            174,435,940  from build/buru_tlas/6_final.gds
  buru_tlas.lef              3,780,155  from build/buru_tlas/buru_tlas.lef
  buru_tlas.v                8,941,579  from build/buru_tlas/6_final.v
  buru_tlas_{SS,TT,FF}.lib   1,389,272 to 1,392,013
  buru_tlas_{SS,TT,FF}.spef  127,392,074 each, one checksum for all three
  buru_tlas_pin_order.csv       97,168
  buru_tlas_func.sdc, buru_tlas_shift.sdc

The three SPEF files are identical because sign-off extracts with the kit's
single rule set at every corner.

Scan shift
----------

``make signoff-scan-shift`` flushed every chain of sign-off's final netlists
of both levels in Verilator::

  scan shift: xform_tile 4 chains, 0 failures        (3,892 scan flops, 3,047 cycles)
  scan shift: buru_tlas 56 chains, 0 failures        (8,788 scan flops, 34 other flops or latches, 3,701 cycles)
  scan shift: PASS

Not run
-------

- ``make handoff`` ran on this checkout's build, not on a clean checkout.
- ``signoff run --release`` was not run, since the top is not signed off.
