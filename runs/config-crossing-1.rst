Configuration and status crossing (run config-crossing-1)
=========================================================

Six bench cases written from the interface specification's rules for the
configuration transfer, the ring flits and STATUS failed on the RTL of
commit 6ce5a1c, in three faults of ``apb_regs``, ``build_ctrl`` and the ring
stage.

Faults
------

A BUILD matched against the old cluster id was taken under the new
configuration. The west buffer registered its head's match flag against the
copy's cluster id, and the centre loaded its own flag from that register or
from its compare of the cycle before, so ``cmd_valid`` reflected the id of
one or two cycles earlier. ``build_ctrl`` joined that flag to ``cfg_valid``,
``cfg_enable`` and ``cfg_scene`` of the current cycle, and the copy changes
all four at one edge. For up to two cycles after each change of the copy, a
BUILD for the old id was taken and built with the new bounds: at the refresh
after every core reset (from id 0 to the block's own), and at a COMMIT that
changes the id.

A register write just after an APB reset was committed without a COMMIT.
The APB reset left ``refresh_pending`` set, and the refresh loaded the
committed set from the working registers as it left ``TRANSFER_IDLE``, two
or more ``pclk`` edges after the release. A write served before then was
committed, and stayed committed across later core resets.

STATUS lost its value during a core reset and showed a stale word after an
APB reset. A core reset cleared ``status_request`` whether or not the
``pclk`` side had taken the word, and ``status_hold`` was reloaded with the
reset state from the next edge, so a transfer open at the reset delivered 0.
Under an APB reset the core kept its request open and the ``pclk`` side took
that old word after the release.

RTL change
----------

- ``apb_regs`` stages the committed cluster id (``staged_cluster``) two
  cycles before the copy takes the whole set (``arm``, ``armed``,
  ``capture``), and gives the ring stage the id that the copy holds after
  the next edge (``cfg_cluster_next``) and after the edge following
  (``cfg_cluster_after_next``). The west buffer sets its head flag against
  the second, the centre its own flags against the first, so every flag
  matches the copy of the cycle in which it is used and the take joins it
  to the valid, enable and scene bounds of that same cycle. The ring loses
  no cycle at a change of the copy.
- A refresh without a COMMIT loads the committed set with the reset values
  (the working registers masked by ``commit_pending``).
- A core reset puts the status sender in its acknowledge wait, where it
  lets an open request finish and starts none until the reset ends, so the
  word is never reloaded in reset. The ``pclk`` side leaves an APB reset
  acknowledging, so a request raised before it is withdrawn unread.

A first version of the change lowered the centre's ready in the cycle
before each change of the copy and staged nothing. The ring run's check of
copy changes under saturated traffic (below) failed on it::

  ERROR cycle 9711: ring_in_ready low under saturated traffic with ring_out_ready high and no DONE waiting
  ERROR cycle 9713: flit 200828e2...dd783944 took 4 cycles west to east with ring_out_ready high

which breaks the 3-cycle bound of the requirements, so the id is now staged
two cycles ahead instead.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - RTL of 6ce5a1c
   * - ``apb``
     - 100 BUILDs for d0 across a COMMIT that enables the block as e0
     - ``2 of 100 BUILDs that must pass on were taken across the COMMIT that
       replaced cluster d0 with e0``
   * - ``apb``
     - a BUILD for the old id at 20 down to 12 cycles after a COMMIT of
       0xAB (or 0xAA) with other bounds
     - ``BUILD for cluster ab offered 13 cycles after the COMMIT's setup edge
       was taken, but 8 of its records differ from those of the old bounds``
   * - ``apbreset``
     - CTRL written with 0xB901 in the synchronizer's window and in the first
       cycle after an APB reset, no COMMIT
     - ``BUILD tag 2713 for cluster b9 was taken; it must pass on unchanged
       (CTRL written after the APB reset, never committed)``
   * - ``apbreset``
     - STATUS after an APB reset 0.3 to 5.3 ns after a BUILD entered
     - ``read 0 at 13.6 ns 3 at 28.7 ns 3 at 43.7 ns 7 at 58.7 ns``
   * - ``corereset``
     - 64 BUILDs for cluster 0 from the release of core resets of 10.6 to
       16.6 ns, block enabled as d7
     - ``1 of 64 BUILDs that must pass on were taken across the refresh after
       a core reset of 10.6 ns``
   * - ``ring``
     - saturated traffic with ``ring_out_ready`` high while seven COMMITs
       change the id and the enable, BUILDs for the old, the new and an
       unused id mixed in; every BUILD judged against the copy of its cycle,
       every flit within 3 cycles, ``ring_in_ready`` high without a DONE
     - ``BUILD tag 0ef0 for cluster 09 entered at cycle 10019 was taken; the
       copy (cluster 09, enable 0 or cluster 0a, enable 1) with 0 builds
       queued passes it on``
   * - ``corereset``
     - STATUS read three times during core resets falling 0.3 to 12.0 ns
       after a ``pclk`` edge
     - ``STATUS during a core reset 1.6 ns after a pclk edge read 7 0 0``

On the RTL of 6ce5a1c the bench failed ``apb`` (35 errors), ``apbreset`` (9),
``corereset`` (15) and ``ring`` (5). On the changed RTL all 16 items pass
(58 s) and coverage is 990 of 990 lines and 483 of 483 branches. The ring
run judged 430 BUILDs (8 taken, 422 passed on, 26 of them placing a change
of the copy) with a longest latency of 3 cycles, and passed with 12 other
seeds as well. It assumes a valid copy, since no reset falls in that phase,
and its BUILDs count no instance, so the snapshot's bounds are checked in
the apb run alone.
``scripts/fourstate.sh`` passes with no unknown value.

The first mutant run of the changed RTL left one new survivor::

  survivor 91 (control): rtl/ring_west_buffer.sv:62: u_ring.u_west.held_build[0] stuck at 0 in 'load[0] ? in_build : held_build[0]'

No bench case had a BUILD for this cluster wait in the west buffer's entry
0 across a stall with the queue free. The ring run now stalls
``ring_out_ready`` for 10 to 16 cycles in seven rounds, with 0 to 6 foreign
flits ahead of two BUILDs that must be taken and a third that must pass
on, so that the BUILDs wait at every place of the stage in both west
entries. With the flag stuck at 0 by hand in either entry, the run fails::

  ERROR cycle 11022: BUILD tag e528 for cluster 05 passed on; the copy was enabled for it and the queue had room (4 flits ahead, ring_out_ready low 10 cycles)

and on the changed RTL it reports 14 of 14 such BUILDs taken. The mutant
run then catches 29 of 30 mutants and 19 of 20 control mutants (bars 26 and
14), with the two known survivors ``fp32_mul.sv:251`` and
``scene_setup.sv:449`` left.

The case with 64 BUILDs after a core reset depends on the reset's length:
with resets of 16.6 ns and more the old RTL often passed, because the
refresh landed before the first BUILD entered, so the case uses four
lengths from 10.6 ns. The STATUS case after an APB reset depends on the
clock phase that the seed sets: on the old RTL it failed with seeds 1, 2, 3
and 8 and passed with seed 4, and the run uses seed 8.

Not yet run
-----------

The changed RTL is being laid out anew; sign-off of that layout, flat
timing and the target check have not run on it. The layout of the whole
sign-off run that passed (run top-signoff-8) is of commit 6ce5a1c's RTL.
