Top result bus in links, tile reset synchronizers and a second routing pass (runs top-place-8 to top-route-2)
============================================================================================================

Cause
-----

After ten overflow iterations of the first routing pass (run top-route-1)
the global router still held 18,988 overflows, 16,953 of them on M6 over
the tile rows. The layout picture of that run shows why: synthesis had built
the valid-gated OR of all twelve tile results as one block, which the placer
put in the centre block, so all 3,072 result wires ran from the tiles' spine
edges to the centre, on top of the 608-bit broadcast and the 258-bit ring.
The design plan has the OR run as a bus along the spine (Buru-TLAS design
plan, Units).

The synthesized top's gate-level simulation failed in all 11 runs on the
tile's schedule check (run top-signoff-1). Each tile took its reset from a
plain register that followed the core reset. Sign-off's gate-level runs start
every register at a random value or at one, so at the first clock edge the
tile saw its reset released and its schedule registers full, and its check
fired before any reset had reached it.

Fix
---

Two RTL changes, both in commit 5f4a2b9 and in the design plan's RTL
freeze section:

- ``collect`` runs one bus a side, from the outermost tile to the centre.
  Each tile joins it in a ``collect_link`` of its own, which hierarchical
  synthesis keeps, so each link is placed beside its tile and one 241-bit
  bus a side reaches the merge register.
- Each tile takes its reset from a ``reset_sync`` of its own, which clears at
  once from the reset pin, like the edge copies.

The bench passed on both changes, with coverage and mutants
(``make test-function``). The tile's RTL and layout did not change.

Two flow changes came from the routing trials below: the global router keeps
the full capacity of M6 and M7 at the top (``GRT_UPPER_LAYERS``), and the
top stops after five overflow iterations.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed setup (ps)
     - Latest register, skew at SS (ps)
     - Setup after the tree (ps)
     - Hold at FF (ps)
   * - top-place-7, top-cts (top-route-1)
     - OR in one block
     - -85.2
     - 542.5, 91.7
     - -154.0
     - -11.9
   * - top-place-8, top-cts-2
     - OR in links, tile reset registers
     - -16.9
     - 502.0, 48.3
     - -58.1
     - +7.1
   * - top-place-9, top-cts-3
     - OR in links, tile reset synchronizers (5f4a2b9)
     - -54.5
     - 515.9, 86.3
     - -102.1
     - +3.8

In top-place-9 two endpoints miss at placement, both at the ring's edges:
``ring_out_valid`` from the east reset copy (-54.5 ps) and ``ring_in_ready``
from the west copy (-4.2 ps). The east copy stands next to the ring's AND
gate in the centre block, and the wire from there to the east pin takes 194
ps through two BUFx12f::

  u_ring/_3850_/Y (AND2x4_ASAP7_75t_SL)         34.2  158.0 v
  place11790/Y (BUFx12f_ASAP7_75t_SL)           21.7  179.7 v
  place11789/Y (BUFx12f_ASAP7_75t_SL)           88.8  268.5 v
  output16342/Y (BUFx12f_ASAP7_75t_SL)         105.4  373.9 v
  -54.5   slack (VIOLATED)

After the tree the worst path runs from ``ring_out_ready`` into the enable
of the east main buffer's clock gate (``u_ring/u_east_main_gate/u_icg``):
the gate's registers stand at the east edge, but the logic that forms its
enable stands in the centre, so the path crosses the north tile row twice,
and the gate takes its clock about 180 ps before its registers.

Global routing
--------------

Trials from the placed and clock-tree databases, each routed globally
with congestion allowed (``global_route -congestion_iterations N
-allow_congestion``) and no repair:

.. list-table::
   :header-rows: 1

   * - Database
     - Iterations
     - M6 and M7 derating
     - Overflow (M6)
   * - top-cts (top-route-1)
     - 3
     - 10%
     - 92,730 (80,268)
   * - top-cts-2
     - 2
     - 10%
     - 11,452 (10,295)
   * - top-cts-3
     - 2
     - 10%
     - 10,964 (10,037)
   * - top-cts-3
     - 2
     - none
     - 6,174 (5,823)
   * - top-cts-3
     - 5
     - none
     - 412 (392)

With the OR bus in links the M6 demand fell from 1,192,917 to 615,313
tracks. In the 2-iteration trial with derating, two thirds of the remaining
overflow lay over the north tile row, and 54% of it in GCells that the
supply vias from M8 to the tiles' M5 straps leave with no M6 capacity. The
wires there were the ring's data, 373 nets across x = 450 um between the
centre and the east ring registers. M6 and M7 over the tile rows carry no
pin access, so the derating meant for it was taken off them.

Runs with 30 overflow iterations slowed from about one minute an iteration
to over 20 minutes at the 16th (derated) and to two minutes at the 12th (not
derated), and both were stopped. Five iterations left 412 overflows::

  M2             2287428        494213           21.61%             1 /  0 /  9
  M4             2101523        443693           21.11%             1 /  0 / 11
  M6             4077744        615313           15.09%             2 /  0 / 392
  Total         17103976       2493308           14.58%             4 /  0 / 412

Setup at global route before repair was -112.3 ps at SS, hold -44.4 ps at
FF. In one run the repair at global route then inserted 341 buffers and
resized 283 gates for slew, left the clock gate's enable at -138.2 ps and
inserted 864 hold buffers for 704 endpoints, in 28 minutes, but the
incremental global route after it had not ended 25 minutes later, so that
run was stopped. The detailed route of this record was started from the
same database without repair (``GRT_REPAIR`` = 0). A later run of the stage
with congestion allowed on the incremental route (``flow/common/route.tcl``)
ended in 35 minutes, with setup at -67.1 ps at SS and hold at -4.9 ps at FF
at global route, but too late to be routed in detail in this pass.

Detailed routing
----------------

The detailed router ran from the globally routed database without repair,
on fourteen threads, with at most 20 iterations (``DRT_END_ITERATION`` =
19). Its violation count after each iteration (``DRT-0199``)::

  iteration      0       1      2      3      4      5      6
  violations 33,902  10,308  8,770  3,629  2,574  2,097  1,687

  iteration      7       8      9     10     11     12     13
  violations  1,518   1,244  1,051    761    523    389    289

against 184,719 violations after the single iteration of the first pass.
The first iteration took about 19 minutes and the later ones 5 to 14 each.
The run was stopped in its 15th iteration, with the count still falling by
about a quarter an iteration, before it wrote its database. The routed top,
its clock-slew change, final database, GDS, layout picture and a sign-off
run of this pass therefore do not exist yet. The
picture in the README is still that of run top-route-1.

Not done in this pass
---------------------

- Detailed routing to its end, the clock-slew change, final, GDS and a
  whole sign-off run of the top on the RTL of 5f4a2b9.
- Repair at global route before detailed routing, which the later run of
  the stage showed to end in 35 minutes.
- The ring's east clock-gate enable (-102.1 ps after the tree) and
  ``ring_out_valid`` (-54.5 ps placed), which need the ring's edge logic
  beside its pins.
- Flat timing, ``make check-targets`` and ``make scan-shift`` on final
  netlists, and ``make signoff`` end to end.
