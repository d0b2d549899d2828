Top views, abstract checks and the abutted ring on the last repair's layout (run top-models-3)
=============================================================================================

This run wrote the macro's abstract and timing views from the routed top of
run top-eco-6, the database that ``6_final`` now reads, and ran the checks
on them, on 2026-12-25 between 12:25 and 13:40. The commands, from the
project's root::

  make top-final
  signoff run signoff/buru_tlas.toml --only parasitics --out build/timing/extraction
  make top-views MODEL_SPEF='build/timing/extraction/parasitics/%.spef'
  make top-model-timing MODEL_SPEF='build/timing/extraction/parasitics/%.spef'
  make top-views-copy
  make top-model-compare
  make top-ring-pin-check RING_PIN_LEF=build/buru_tlas/buru_tlas.lef
  make top-pin-check PIN_CHECK_SOURCE=build/buru_tlas/buru_tlas.lef
  make top-crossbar-check CROSSBAR_LEF=build/buru_tlas/buru_tlas.lef CROSSBAR_DB=build/buru_tlas/6_final.odb
  make top-abut

The block timing took 349 to 407 s a corner at two threads. The copies in
``views/`` are these views; sign-off's ``rebuilt`` item compares them with
its own rebuild (run top-signoff-8).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run top-models-2 (layout of run top-eco-2)
   * - Views
     - written, 0 SDF entries unmatched and 0 arcs without a folded delay
       at each corner; the abstract's M7 is obstructed by 54,888 signal and
       23,400 supply shapes
     - written
   * - Model arcs
     - PASS, 5,352 arcs at each of SS, TT and FF, largest difference 3.8 ps
       (clock to ``wr_data[176]`` at SS)
     - PASS, worst 3.8 ps
   * - Ring pins
     - PASS, 258 pairs
     - PASS, 258 pairs
   * - Pin order
     - PASS, all 2,183 shapes of 2,131 pins
     - FAIL (since written again from the layout)
   * - Crossbar stripes
     - PASS, 107 stripes free
     - PASS
   * - Abutted ring, setup at SS
     - PASS, worst +329.1 ps (``ring_in_valid``; data +410.8, ready +423.8)
     - +328.9 ps
   * - Abutted ring, hold at FF
     - PASS, worst +130.0 ps (``ring_out_ready``; data +153.7, valid
       +169.5)
     - +76.1 ps

The tool's lines::

  model check: PASS, every arc within 10 ps at 3 corners
  ring pins: PASS, all 258 pairs match in edge, direction, layer, offset and width
  pin order: PASS, all 2183 shapes of 2131 pins match
  crossbar: PASS, all 107 stripes free in build/buru_tlas/buru_tlas.lef
  abut timing: PASS at the SS corner
  abut timing: PASS at the FF corner

On the layout of run top-eco-5 the same views without new block timing
made sign-off's two model arc faults end in error (run top-signoff-7): the
block figures then still came from the closing ECO's layout and differed
by up to 76.2 ps, since that stage's hold cells sit on the ``rsp_data``
inputs.
