Flat timing on the centre-stage top (run flat-timing-2)
=======================================================

Flat timing times the routed top of run top-eco-2 with each of the twelve
tile copies as the tile's own netlist and parasitics. Its inputs are the
final netlists and extractions of sign-off runs top-signoff-3 (top) and
tile-signoff-6 (tile), and the top's constraints as sign-off read them,
as the ``signoff`` target gives them. Run flat-timing-1, on the layout of run top-route-3, failed on
the tiles' late clock. The four sessions took 14 minutes at two threads
each::

  make flat-timing FLAT_TRACE='rsp_data[38]'
  make check-targets TARGETS_TILE_DB=build/xform_tile/6_final.odb TARGETS_TOP_DB=build/buru_tlas/6_final.odb

Constraints
-----------

Flat timing reads sign-off's ``effective.sdc`` of each mode and corner, so
every port delay counts from the register that sign-off chose. On this top
those registers arrive at the same time in both sessions, and the
``rsp_data[38]`` path that misses in sign-off reads the same to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Sign-off arrival (ps)
     - Flat arrival (ps)
   * - SS
     - ``clk``
     - ``u_apb_regs/cfg_scene[27]``
     - 507.4
     - 507.4
   * - SS
     - ``pclk``
     - ``u_apb_regs/commit_scene[184]``
     - 203.2
     - 203.2
   * - FF
     - ``clk``
     - ``u_bin/u_write/skid_data[119]``
     - 303.2
     - 303.2
   * - FF
     - ``pclk``
     - ``u_apb_regs/commit_scene[152]``
     - 124.7
     - 124.7

Sign-off at SS, then flat timing::

                    0.0189    0.0007    0.5463 ^ u_apb_regs/cfg_scene[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.5500    1.0963 v input external delay
                                       -0.0017   slack (VIOLATED)

         18.9    0.7  546.3 ^ u_apb_regs/cfg_scene[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
               550.0 1096.3 v input external delay
                       -1.7   slack (VIOLATED)

Each session also gives sign-off's worst figure wherever a port or the
top's own paths set it: setup +165.2 ps at FF (``req_ready``), +4,740.0
and +5,068.1 ps in shift, and hold +5.7 ps at SS and -4.6 ps at FF. The
session's analysis settings match sign-off's as well. Its reports take off
clock reconvergence pessimism, so it runs on-chip variation, and recovery,
removal and clock gating checks are on by OpenSTA's default, where
sign-off sets them. No constraint mismatch was found, so the script is unchanged.
The 100 ps that ``rsp_data`` lost in run top-signoff-2 came from the
project's SDC read in the flat session, which run flat-timing-1 replaced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Insertion (ps)
     - Skew (ps)
     - Sign-off setup, hold (ps)
     - Run flat-timing-1 setup, hold, insertion, skew (ps)
   * - func, SS
     - -125.1 (TNS -4,927.2)
     - +5.7
     - 586.1
     - 124.9 (fail)
     - -1.7, +5.7
     - -122.9, -22.5, 646.6, 269.5
   * - shift, SS
     - +4,740.0
     - +5.7
     - 586.1
     - 124.9 (fail)
     - +4,740.0, +5.7
     - +4,915.8, -22.5, 646.6, 269.5
   * - func, FF
     - +165.2
     - -4.6
     - 369.9
     - 96.8
     - +165.2, -4.6
     - +135.2, -53.2, 420.6, 192.8
   * - shift, FF
     - +5,068.1
     - -4.6
     - 369.9
     - 96.8
     - +5,068.1, -4.6
     - +5,157.2, -53.2, 420.6, 192.8

Insertion is taken at the latest register and skew over every register of
the macro, SRAMs aside, against 595 ps and 100 ps. Every session passed
``parasitics``, ``clocked`` and ``reference``. ``make check-targets`` fails
only on the skew::

  FAIL clock skew 124.9 ps over every register, at most 100 (4 of 4 flat timing reports)
  targets: 1 failed

The tiles' clock now meets its targets. Their registers arrive at 506.6 to
558.8 ps at SS (311.7 to 362.2 ps at FF), inside the window of 457.4 to
557.4 ps around the top's mean but for 1.4 ps, and the hold misses on the
scan inputs into the tiles are gone.

Setup at SS
-----------

Of the 144 endpoints that miss setup at SS, 142 are broadcast registers
into the tiles' input registers (58 record bits, each into up to four
tiles), and the other two are sign-off's own ``rsp_data`` misses. The worst,
with slews::

   Cap   Slew  Delay   Time   Description
  56.2  169.9   65.9 1038.5 v place12746/Y (BUFx3_ASAP7_75t_L)
        576.3  190.4 1228.9 v gen_tile[0].u_tile/hold2491/A (HB4xp67_ASAP7_75t_R)
   1.1   62.6  288.6 1517.4 v gen_tile[0].u_tile/hold2491/Y (HB4xp67_ASAP7_75t_R)
   2.0   17.5   38.4 1556.0 v gen_tile[0].u_tile/input1256/Y (BUFx2_ASAP7_75t_L)
         17.5    0.7 1556.6 v gen_tile[0].u_tile/input_data[537]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                     -125.1   slack (VIOLATED)

Sign-off gives the same path +59.8 ps. A BUFx3 of the top drives
``ld_data[537]`` of six tiles over 48.8 fF of wire, and the edge reaches
the tile's pin at 576 ps. The tile's first cell behind the pin is a hold
buffer (HB4xp67), whose delay grows steeply with input slew. Timed alone
in the tile, the same cell takes 107.5 ps at a sharp edge, 167.7 ps at
170 ps and 288.7 ps at 576 ps. The tile's views are written without port
drivers, so their setup arcs are single figures for a sharp edge. The slew adds 185.4 ps inside the tile (181.2 ps in the hold
buffer and 4.2 ps in the input buffer behind it), which is the 184.9 ps
between sign-off and flat timing.

The views also give the tile's input pins no ``max_transition``, and the
SDC sets none, so neither the top's repair nor sign-off's electrical check
limits the slew at them. In the flat session 4,105 pins inside the tiles
exceed the kit's 320 ps, up to 755.1 ps (``gen_tile[0].u_tile/hold2612/A``, on
``ld_data[358]``). Every one is the input of a hold buffer that sits
directly on a tile input (604 ``ld_data`` bits and ``ld_cfg``). Sign-off
reports 53 pins over the limit, all in the top. The end tiles take most of
them:

.. list-table::
   :header-rows: 1

   * - Tiles
     - Pins over 320 ps
   * - 0, 1
     - 574, 572
   * - 2, 3
     - 451, 452
   * - 4 to 7
     - 51, 46, 65, 57
   * - 8, 9
     - 411, 416
   * - 10, 11
     - 504, 506

Skew
----

The skew at SS lies within the top's own tree. Its registers arrive from
461.2 ps (``u_bin/capture_morton[10]``) to 586.1 ps
(``u_broadcast_west/out_data[573]``), both in sign-off's sink list and in
flat timing. 573 of them lie above the window's 557.4 ps, nearly all in the
broadcast's gated branches (306 in ``u_broadcast_east``, 151 in
``u_broadcast_centre`` and 76 in ``u_broadcast_west``), and none below it.
At FF the spread is 96.8 ps, 3.2 ps inside the limit.

What would change
-----------------

The flow scripts and the design's SDC are left as they are in this run.
The setup miss would go with a slew limit at the tile pins and views that
hold at it:

- Give the tile views' input pins a ``max_transition``, or set one in the
  top's SDC (``set_max_transition`` on the design), so that the top's
  repair buffers the broadcast to it and sign-off's electrical check
  judges it.
- Write the tile's views with the input transition that the top
  delivers (``set_input_transition`` in ``flow/xform_tile/model.sdc``), so
  that their setup arcs hold at it.
- In the tile, put the input buffer ahead of the hold buffer, so that the
  slow edge meets a cell whose delay depends little on it.

The skew needs the latest broadcast registers about 25 ps earlier at SS,
or the ``u_bin`` capture registers that much later.

Not run
-------

- TT was not timed flat.
- ``make flat-timing-estimate`` was not run.
- The pin slews were counted in a diagnostic session of ``flat_timing.tcl``
  with ``report_check_types -max_slew`` added, and the tile's hold buffer
  was timed alone at three input slews under ``flow/xform_tile/model.sdc``.
  Neither is part of the project's scripts.
