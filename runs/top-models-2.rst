Top views, abstract checks and the abutted ring on the centre-stage top (run top-models-2)
==========================================================================================

This run wrote the macro's abstract and timing views from the routed top of
run top-eco-2 (the layout that run top-signoff-3 signs off) and ran every
check on them in the order of the ``signoff`` target. The last such run,
top-models-1, was on the layout of run top-route-3, before the ring stage
gained its centre register. The commands, from the project's root::

  signoff run signoff/buru_tlas.toml --only parasitics --out build/timing/extraction
  make top-views MODEL_SPEF='build/timing/extraction/parasitics/%.spef'
  make top-model-timing MODEL_SPEF='build/timing/extraction/parasitics/%.spef'
  make top-model-check MODEL_SPEF='build/timing/extraction/parasitics/%.spef'
  make top-ring-pin-check RING_PIN_LEF=build/buru_tlas/buru_tlas.lef
  make top-pin-check PIN_CHECK_SOURCE=build/buru_tlas/buru_tlas.lef
  make top-crossbar-check CROSSBAR_LEF=build/buru_tlas/buru_tlas.lef CROSSBAR_DB=build/buru_tlas/6_final.odb
  make top-abut
  make handoff

The extraction took 3 minutes and passed (3 of 3 items). Its SS, TT and FF
files equal those of run top-signoff-3 line for line apart from the
``*DATE`` line, so the views and the block timing rest on sign-off's own
parasitics. The views took 4 minutes in all and the block timing 21
minutes, at two threads each. The SRAMs have typical views only, so every
arc through an SRAM pin is an estimate, as it is in sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run top-models-1
   * - Views (``make top-views``)
     - written, 0 SDF entries unmatched and 0 arcs without a folded delay at each corner
     - written
   * - Model arcs (``make top-model-check``)
     - PASS, 5,352 arcs at each of SS, TT and FF, none over 10 ps
     - PASS, 5,352 arcs
   * - Ring pins
     - PASS, 258 pairs
     - PASS, 258 pairs
   * - Pin order
     - FAIL, 878 of 2,131 pins moved
     - PASS
   * - Crossbar stripes
     - PASS, 107 stripes free
     - PASS, 107 stripes free
   * - Abutted ring
     - PASS at SS and FF
     - PASS at SS and FF
   * - Hand-off (``make handoff``)
     - stopped at the pin order check, nothing copied
     - not run

The views' own lines::

  abstract: M7 obstructed by 54987 signal and 23400 supply shapes
  fold_derates: scaled 114407 cell delays, 33097 of them conditional, and 114183 wire delays into build/buru_tlas/buru_tlas_SS_derated.sdf
  views: 0 SDF entries matched to no arc
  views: 0 delay arcs without a folded delay

The centre stage added 5,750 cell delays to the views against run
top-models-1, and the abstract's M7 obstruction grew from 46,033 to 78,387
shapes.

Model arcs
----------

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Failures
     - Largest difference (ps)
     - Earliest clock to output before the latest (ps)
   * - SS
     - 5,352
     - 0
     - clock to output -3.8 (``wr_data[176]``), setup and hold 0.0
     - 273.7 (``rsp_ready``)
   * - TT
     - 5,352
     - 0
     - clock to output -2.7 (``wr_data[176]``), setup and hold 0.0
     - 209.5 (``rsp_ready``)
   * - FF
     - 5,352
     - 0
     - clock to output -2.0 (``wr_data[176]``), setup -0.4 (``ring_in_data[11]``)
     - 171.0 (``rsp_ready``)

::

  model check: FF: largest setup difference -0.4 ps at setup ring_in_data[11] rise against clk rise
  model check: FF: note: the view's clock to output is the latest arrival; the earliest is up to 171.0 ps sooner (clk rise -> rsp_ready fall)
  model check: PASS, every arc within 10 ps at 3 corners

The last column bounds how optimistic a view is for hold at the integrating
level on a path that it launches. It was 207.3 ps at SS on the older top.

Abstract checks
---------------

The ring pins and the crossbar stripes pass::

  ring pins: PASS, all 258 pairs match in edge, direction, layer, offset and width
  crossbar: 107 M7 stripes in build/crossbar_check/stripes.txt, 33.5% of the width
  crossbar: PASS, all 107 stripes free in build/buru_tlas/buru_tlas.lef

The pin order check fails::

  pin order: 2183 shapes in flow/buru_tlas/pin_order.csv, 2183 shapes of 2131 pins of buru_tlas in build/buru_tlas/buru_tlas.lef
  FAIL rsp_data[0]: input,south,M5,106.7640,0.024 against input,south,M5,106.9560,0.024 in the pin order
  FAIL wr_data[90]: output,south,M5,306.9240,0.024 against output,south,M5,271.9800,0.024 in the pin order
  FAIL pclk: input,north,M5,242.3160,0.024 against input,north,M5,249.0360,0.024 in the pin order
  pin order: FAIL, 878 differences

The routed database (``6_final.odb``) and this top's placed database
(``5_place.odb``) give the same 878 differences as the abstract, so the
abstract is true to the layout. The ring pins, ``clk`` and every pin's edge
and layer are unchanged. What moved are pins inside the regions that
``flow/buru_tlas/pins.tcl`` gives the pin placer: 400 ``rsp_data`` bits,
the ``req_*``, ``wr_*`` and APB buses, ``rst_n``, ``pclk``, ``scan_en``,
``test_mode`` and 16 scan ports, by up to 39.4 um (``wr_data[91]``). The placer puts them by the
cells that they connect to, so every new placement moves them, and the pin
order file was written from an earlier top's ``5_place.odb``.

The file was not rewritten here, since that would hand integration a new
pin order. Either the new order is accepted (``make top-pin-order
PIN_ORDER_DB=build/buru_tlas/6_final.odb``), or ``pins.tcl`` places the
south and north pins from the file with ``place_pin``, so that a new
placement keeps them.

Faults
------

``signoff run --only faults`` on this top caught 3 of 5 planted faults
before the change below::

  pass model_arc_moved: the command exited with 2 and printed 'FF: setup ring_in_data[0] rise against clk rise: view'
  pass model_arc_removed: the command exited with 2 and printed 'FF: arc missing from the view: clk rise -> ring_out_valid'
  error pin_order_moved: the command fails without the fault: make: *** [mk/handoff.mk:45: top-pin-check] Error 1
  fail ring_pin_moved: the command exited with 2 and did not print 'ring_out_data[7] at M6 offset 216.0160 um width 0.032 um differs from ring_in_data[7]'
  pass crossbar_stripe_obstructed: the command exited with 2 and printed 'stripe x = 270.006 to 271.806 um is obstructed by 1 shapes'

The ring pin check did catch its fault, and printed
``FAIL ring_out_data[7] at M6 offset 200.6560 um width 0.032 um differs
from ring_in_data[7] at M6 offset 200.5920 um width 0.032 um``. The
expected message still held the pin's offset from before the ring pins were
spread. The ring pin and pin order faults now match their messages without
the offset, and the run catches 4 of 5. The pin order fault stays an error
until the pin order check passes on the clean copy. With a pin order
written from this top into a scratch file, that check passed on the
abstract (2,183 shapes of 2,131 pins) and then caught the planted move::

  FAIL ring_out_data[7]: output,east,M6,200.6560,0.032 against output,east,M6,200.5920,0.032 in the pin order

Abutted ring
------------

The views hold the macro's derates, and the clock reaches both copies' pins
at once::

  abut timing: SS east_valid setup   1 paths, worst slack   328.9 ps at u_east/ring_in_valid (clock to output 660.5 ps, setup -19.4 ps)
  abut timing: FF west_ready hold    1 paths, worst slack   129.8 ps at u_west/ring_out_ready (clock to output 377.9 ps, hold 240.1 ps)

.. list-table::
   :header-rows: 1

   * - Direction
     - Paths
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Hold FF, earliest clock to output (ps)
     - Setup SS, run top-models-1 (ps)
   * - ``ring_out_data`` to ``ring_in_data``
     - 256
     - +410.6
     - +294.8
     - +671.2
     - +153.8
     - +102.4
     - +270.5
   * - ``ring_out_valid`` to ``ring_in_valid``
     - 1
     - +328.9
     - +321.0
     - +623.9
     - +169.7
     - +111.7
     - +153.1
   * - ``ring_in_ready`` to ``ring_out_ready``
     - 1
     - +423.9
     - +250.7
     - +681.7
     - +129.8
     - +76.1
     - +162.0

The seventh column takes off the largest spread between the block's latest
and earliest clock to output among that direction's ports at FF (51.4,
58.0 and 53.7 ps). Every ring path across the boundary meets setup at SS
with at least 328 ps to spare, 175 ps more than on the older top, and hold
at FF with at least 76 ps once the earliest clock to output is counted.

Views for the rebuilt check
---------------------------

``make top-views-copy`` copies the four built views into ``views/`` as they
are. Each keeps its writer's first line, which names ``make top-views``,
for example ``/* Written by make top-views (flow/buru_tlas/views.tcl) from
the routed top; do not edit */``. A copy with a first line of its own
failed sign-off's rebuilt check on the LEF (``differs from
build/buru_tlas/buru_tlas.lef``), since the LEF is compared line by line,
while the Liberty views passed with it. The copies were read by sta (2,140
pins in each view), Yosys's Liberty reader and OpenROAD's LEF reader
(574.992 x 282.42 um, 2,131 pins). With ``[[rebuilt]]`` entries for them,
``signoff run --only rebuilt`` passed 4 of 4, and a setup arc moved by
15 ps in the FF copy failed it::

  fail views/buru_tlas_FF.lib: 1 entries differ from build/buru_tlas/buru_tlas_FF.lib: buru_tlas/bus/ring_in_data[0]/timing/rise_constraint/values (-96.02002 against -111.02002)

The views themselves are not committed yet.

Not checked
-----------

- The hand-off folder was not written, because ``make handoff`` stops at
  the pin order check.
- The ``shift`` mode has no view, and the views' clock tree arcs are not
  compared.
- The abutted ring has no clock skew between the two copies' pins.
- No router has been run over the abstract, and its M7 shapes are not
  compared with the GDS.
