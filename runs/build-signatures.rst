Stage signatures: rebuilding on content, not dates
===================================================

A fresh checkout gives every file the date of the checkout, so make used to
find every script newer than the kept build folder and reran the whole flow
of both levels, which cost hours of each session. Each flow stage of both
levels now depends on a signature file beside its database
(``build/LEVEL/STAGE.sig``). ``scripts/signature.py`` hashes the names and
content of the stage's scripts, sources and constraints, and the level's
settings that the Makefile exports, and rewrites the file only when that hash
changes. A stage therefore reruns when its inputs change in content, and the
stages after it follow by date as before.

A prerequisite inherits the settings of the target that asks for it, so the
tile's stages saw the top's global-route settings and eight threads when make
built them for the top, and four threads when built alone. The tile now sets
its own thread count (four, as its databases were built), and each level's
signature counts only the settings that the level itself sets.

Demonstration
-------------

The kept build folder got its signature files once with ``make -t`` on the
tile's final GDS and views, whose scripts and sources had not changed in
effect (``flow/common/route.tcl`` gained the top's margins with defaults equal
to the former values). Then, in a new clone of commit 5747e0e with the same
build folder linked, a dry run of ``make -n tile-final tile-views-final``
printed only the signature commands, and no stage ran. With one comment line
appended to ``flow/common/finish.tcl`` in that clone, the same dry run
printed::

  signature: build/xform_tile/6_final.sig changed, so its stage runs
  NUM_CORES=4 openroad -exit -no_init -threads 4 flow/common/finish.tcl 2>&1 | tee build/xform_tile/6_final.log
  python3 /opt/orfs/flow/util/generate_klayout_tech.py --template ...
  klayout -zz -rd design_name=xform_tile -rd in_def=build/xform_tile/6_final.def ...
  for corner in slow typical fast; do \
    CORNERS=$corner NUM_CORES=4 openroad -exit -no_init -threads 4 flow/common/views.tcl ...

that is the final stage, the GDS and the views after it, and nothing before
it. The signature rule runs under ``make -n`` as well, so a dry run rewrites
a changed signature file. The clone's change was reverted and the signature
file given back its former content and date.

Later in the same session ``flow/common/route.tcl`` gained, and then lost
again, a top-only bound on setup iterations that the tile does not set. Each
time the tile's global route and the stages after it were marked current
with ``make -t`` on its final GDS and views; the script is now as at commit
5747e0e. The tile's views were rewritten for real (``make
tile-views-final``, run tile-views-1), since their script changed in effect,
and marked current again after the last of those touches.

Limits
------

- A change of the Makefile's own recipes, such as a stage's thread count
  written into its rule, is not in any signature.
- Kit files are counted where a stage lists them (the SRAM views through the
  level settings, by path only); a changed kit installation is not detected.
- The checks under ``make signoff`` are not flow stages and always run.

Clean checkout
--------------

``make signoff`` was started in a new clone of commit 8d265d9 with an empty
build folder of its own. The tile ran from synthesis to its timing views in
40 min 38 s, at four threads, beside the top's ECO stage in the kept folder:

.. list-table::
   :header-rows: 1

   * - Tile stage
     - Wall time
   * - Synthesis
     - 2 min 17 s
   * - Floorplan, scan, supply grid
     - 54 s
   * - Placement
     - 2 min 17 s
   * - Clock tree
     - 1 min 48 s
   * - Global route
     - 8 min 36 s
   * - Detailed route
     - 19 min 52 s
   * - ECO, final stage and GDS
     - 1 min 59 s
   * - Timing views, one corner a session
     - 2 min 55 s

Its Liberty views at SS and FF, its LEF and its insertion report came out
byte for byte equal to those of the kept folder (run tile-signoff-6), so the
tile's flow repeats exactly at its pinned thread count. The top's synthesis
with its statistics took 1 min 26 s, its floorplan and scan 30 s and its
supply grid 2 min 34 s.
The run was stopped in the top's placement, since the ring stage's RTL was
about to change, so it gave no sign-off verdict and no top stage times past
the supply grid.
