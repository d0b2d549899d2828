Tile rebuilt with its routing settings set in the build (runs tile-route-6 and tile-signoff-6)
==============================================================================================

The global-route script reads its slew and hold margins, congestion
iterations and upper-layer setting from the environment. Until commit
413b6c6 the tile took whatever the calling shell held, and its signatures
did not count those settings, so the signed-off tile of run tile-signoff-5
was most likely built with the top's 25 ps hold margin (`runs/top-place-16.rst`).

The build now sets every routing and ECO setting per level and keeps a
shell's own values out of every stage (an ``unexport`` list in the Makefile).
The stages from global route on count these settings in their signatures.
The tile repairs hold at global route with 25 ps. That is the margin its
signed-off route most likely had, and it leaves room for the 4 to 6 ps by
which hold inside a block reads worse in flat timing than in the block alone.
A dry run with ``GRT_SLEW_MARGIN=9`` in the environment showed that the value
reached neither the tile's signature nor its stage.

``make build/xform_tile/6_views.log build/xform_tile/6_final.gds`` rebuilt
the tile from its global route to its views and GDS in 30 min 31 s on
eight threads (run tile-route-6). The detailed route ended with no
violation after 17 min 8 s. ``make signoff-xform_tile`` then ran
``signoff run signoff/xform_tile.toml -j 4 --record`` in 15 min 22 s
(run tile-signoff-6)::

  PASS  lvs          7 of 7 items passed, 80 s
  PASS  slack        30 of 30 items passed, 227 s
  PASS  drc          3 of 3 items passed, 872 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS xform_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-5
     - tile-signoff-6
   * - Hold slack at SS after global-route repair (ps)
     - +49.4
     - +48.1
   * - Setup slack at SS, sign-off (ps)
     - +40.2
     - +34.4
   * - Hold slack, sign-off (ps)
     - +18.2
     - +17.5
   * - Cell area (um2)
     - 4,064.4
     - 4,064.2
   * - Power (mW)
     - 14.9
     - 14.9
   * - Clock insertion of the views at SS, TT, FF (ps)
     - 211.3 at SS
     - 212.1, 160.1, 130.8

The two tiles are close but not equal. The 1.3 ps of hold at global route,
and the 5.8 ps of setup at sign-off that follow from it, were not explained.
The shell that built tile-signoff-5 may have held other settings as well,
which can no longer be found. The figures in `runs/signoff.csv` are now this
run's.
