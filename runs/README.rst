Runs
====

``runs.csv`` holds one row per run and stage (stage reached, WNS, TNS, hold,
overflow, DRC count, area). ``signoff.csv`` holds the figures that the tile's
whole sign-off run recorded. Each run that decided something has a record of
its own:

.. list-table::
   :header-rows: 1

   * - Record
     - Decided
     - Commit
   * - ``forward_acs_place``
     - the forward loop closes alone at placement, with SLVT held down
     - f027123
   * - ``tile_synthesis``
     - 16 tiles, from the first cell counts
     - f027123
   * - ``tile_place_1``
     - first tile placement, the segment-start bypass leads the worst path
     - f027123
   * - ``tile_place_2``
     - timing repair after placement with a 40 ps margin
     - f027123
   * - ``mutants``
     - two new bench tests, and why the remaining survivors change no output
     - d6fbd40
   * - ``tile_route_1``
     - scan chains stitched again by clock leaf after the tree
     - 6f98232
   * - ``tile_route_2``
     - a buffer on every tile port, SIGNOFF PASS on the tile
     - 6f98232
   * - ``top_cts_1``
     - the macro's clock trunk and register taps, delay cells for hold
     - 88cf8fa
   * - ``top_route_1``
     - hold repair in shift mode, decap fill, less routing reserve
     - 88cf8fa
   * - ``top_route_2``
     - macro timing met by views and flat, every chain hop timed
     - 88cf8fa
   * - ``top_signoff_1``
     - the whole sign-off run on the routed macro
     - not yet committed

The pictures are drawn from the placed and routed DEF of each level.
