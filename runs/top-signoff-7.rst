Whole sign-off run on the repeater stage's layout (run top-signoff-7)
====================================================================

``make signoff-buru_tlas SIGNOFF_JOBS=5`` ran every item of
``signoff/buru_tlas.toml`` on the top of run top-eco-5 (the repeater stage
in its electrical scope), after ``make top-final``, the extraction by
``signoff run --only parasitics`` and ``make top-views`` with
``make top-views-copy``. It took 83 minutes, from 11:06 to 12:29 on
2026-12-25, with DRC last at 4,977 s; from 11:27 on it shared the machine
with the detailed route of run top-eco-6 (about 30 GB).

Verdict::

  SIGNOFF FAIL buru_tlas (not signed off): 29 passed; failed: faults; open: electrical; not applicable: frozen, antenna, record

Electrical
----------

One pin is left over the 320 ps slew limit, at SS only, in both modes::

  fail slew/func/SS: 1 pins over; worst u_dispatcher/u_broadcast/out_data[586]$_DFF_P_/SI 0.3247 ns (at most 0.32)
  pass slew/func/TT: 0 pins over; worst place12771/A 0.2647 ns (at most 0.32)
  pass slew/func/FF: 0 pins over; worst u_ring/u_west/g_entry[0].stored[255]$_DFF_P_/SE 0.259 ns (at most 0.32)

The four pins of run top-signoff-6 (worst ``place12783/A`` at 365.4 ps) are
gone. The new one is a scan link of 75 um whose driver is ``hold26769``, a
delay cell that the repeater stage's own hold repair put at the driver's end
of the wire (its neighbour ``out_data[564]`` on ``hold26766`` is the same
case, under the limit). The stage's session saw neither over its 290 ps
target before the route, since the hold repair came after the slew search.
Run top-eco-6 gives both a repeater.

Faults
------

The two model arc faults (``model_arc_moved``, ``model_arc_removed``) ended
in error, since the command failed on the clean copy too: the block timing
that ``top-model-compare`` reads (``build/timing/model_check/block_*.tsv``)
was still that of the closing ECO's layout, while the views were new. The
stage's hold repair added 38 delay cells, most of them on ``rsp_data`` into
``u_stage/return_data``, and the stale figures differ from the new views by
up to 76.2 ps (setup of ``rsp_data[427]`` at FF). ``make signoff`` runs
``make top-model-timing`` before the checks; the sequence used here left it
out. The other three faults passed. The next run (run top-signoff-8) times
the block again first.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Run top-signoff-6 (layout of run top-eco-3)
   * - Setup at SS, func (ps)
     - +7.9 (``rsp_data[23]`` into ``u_stage/return_data[23]``)
     - +5.6
   * - Hold at FF (ps)
     - +2.6
     - +0.2
   * - Hold at SS (ps)
     - +10.9
     - +6.5
   * - Port register skew at SS (ps)
     - 39.6
     - 39.5
   * - Cell area (um2)
     - 7,541.0
     - 7,534.8
   * - Power (mW)
     - 308.7
     - 308.7
   * - Static IR drop, VDD and VSS
     - 1.93% and 1.69%
     - 1.93%
   * - Wire length (um)
     - 1,421,511
     - 1,420,138

Every other item passes as in run top-signoff-6: lock, rebuilt (4 of 4),
size, structure, placement, equiv, crossings, design, grid, rtl,
parasitics, slack (42 of 42), corners, bench (16 of 16), lvs, power,
coverage, macros, clocks, constrained, exceptions, sdc, ir, gatesim (24 of
24), routing, mutants, drc (no marker beyond the stock rules), levels and
goals (3 of 3). Sign-off's unjudged ``clock_skew_ns`` reads 124.8 ps.
``runs/signoff.csv`` holds this run's figures.
