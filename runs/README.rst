Runs
====

``runs.csv`` holds one row per run and stage (stage reached, WNS, TNS, hold,
overflow, DRC count, area). ``signoff.csv`` holds the figures that the whole
sign-off runs of both levels recorded, which later runs are compared with.
Each run that decided something has a record of its own:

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
     - two new bench tests, and why the remaining survivors change no output;
       release 1.3 on the patched RTL, and the macro's scaler survivor,
       which changes no output; the new draws of 1.3.1 with ``scale_table``
     - d6fbd40, 1.3 at ab90625 and 8dd9c00, 1.3.1 at 800ef7d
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
     - 88cf8fa
   * - ``release_1``
     - clean ``make signoff``; the tile's views disagree with flat timing by
       10.9 ps, so views come from an OpenROAD extraction
     - 84762c0
   * - ``release_2``
     - clean ``make signoff``, SIGNOFF PASS on both levels, figures recorded
     - b2644ac
   * - ``equivalence_strength``
     - the tile's equivalence proof fails on one changed forward-loop gate
     - 72d42b0
   * - ``signoff_3``
     - clean ``make signoff`` with the record compared, on a new machine;
       the macro fails its die-area goal alone
     - 72d42b0
   * - ``bench_cases``
     - bench steps for requests that meet on one resource, and for a write
       that one tile keeps through reset; the five scale runs of release
       1.3, each failing on a fault it targets; the slow build of
       ``scale_values`` traced to unrolled report loops, and ``scale_table``
       on a stream planned with the model, catching both one-tile table
       faults at the macro (1.3.1)
     - a5e5b0f RTL, bench of this record's commit; 1.3 at ab90625, af4585b
       and 8dd9c00; 1.3.1 at 1112847, 800ef7d and db7435b
   * - ``array_trial``
     - five instances from the hand-off folder need a channel under each
     - hand-off of ``signoff_3``
   * - ``release_1_0``
     - release 1.0 on the release bars: tile signed off, macro open on its
       die-area goal alone
     - 8caa8b4
   * - ``release_1_0b``
     - release 1.0 on the corrected die-area bound: SIGNOFF PASS on both
       levels, the lock compared, the figures unchanged
     - cf6f447
   * - ``compact_1``
     - the 1.1 outline (1.08 um channels, 10.80 um strip) judged at global
       routing against 1.0, with no overflow, then routed clean
     - f35d19c
   * - ``signoff_4``
     - the 1.1 macro's figures written to ``signoff.csv`` in a run of its own
     - f35d19c
   * - ``release_1_1``
     - release 1.1 on the compact outline: SIGNOFF PASS on both levels, 1.0
       and 1.1 figures side by side
     - 88765b3
   * - ``speed_trial``
     - the 1.1 tile at 1.000 ns by path class; the unchanged RTL closes when
       synthesized and repaired for 1.000 ns, so no RTL change
     - 4f392f9, 85f44bb
   * - ``reversal_trial``
     - the reversal writes of the routed 1.2 tile at 1.000 ns leave +149.7 ps
       for the LLR scaler, which stays combinational
     - 2f26c9a on the tile of 9b7239a
   * - ``signoff_5``
     - the 1.000 ns tile's figures written to ``signoff.csv``, SIGNOFF PASS
     - 85f44bb
   * - ``mesh_1``
     - the top's M6 over the tiles doubled and centred, and M8 denser, for
       the VDD drop at 1.000 ns
     - 85f44bb with each variant
   * - ``signoff_6``
     - the 1.000 ns macro's figures written to ``signoff.csv``, after the
       tiles' grid was given a halo over the channels for V6 spacing
     - 3d6396a
   * - ``neighbour_skew``
     - the 1.1 neighbour skew sits between tiles 7 and 8, from the trunk's
       west half carrying more wire capacitance
     - cf6f447 and 4f392f9, rebuilt
   * - ``release_1_2``
     - release 1.2 at 1.000 ns: SIGNOFF PASS on both levels, 1.1 and 1.2
       figures side by side
     - 130742a
   * - ``array_column``
     - a column of five routes from the hand-off folder at the 8.64 um
       channel, on a quarter of its tracks, and down to 4.32 um; 2.16 um
       overflows, so the integration notes keep 8.64 um (run ``column_1``)
     - 133b472, hand-off of ``base12``
   * - ``tile_eco_1``
     - the LLR scale as an ECO on the routed 1.2 tile: the scaler selects
       among every LLR value scaled at the current code, the 40 buffers and
       inverters of the moved LLR trees take larger cells, and the frozen
       check's exceptions and the ECO's bounds come from this run
     - f5b3ec5 on the tile of ``base12``
   * - ``top_eco_1``
     - the macro ECO of release 1.3: the 1.2 macro with the ECO'd tile, a
       database of OpenROAD's for sign-off because the DEF equals its frozen
       start, SIGNOFF PASS with the frozen check showing no change
     - 7ffbc76 for sign-off and e6ace68 for the own checks, with the
       tile ECO's build
   * - ``release_1_3``
     - release 1.3: one clean ``make signoff`` on the release bars builds 1.2
       and the LLR scale ECO on it, SIGNOFF PASS at all four configurations,
       every own check, both hand-offs and array trials pass
     - e485a7e
   * - ``release_1_3_1``
     - release 1.3.1: the layout of 1.3 with the ``scale_table`` bench, one
       clean ``make signoff`` on the release bars, SIGNOFF PASS at all four
       configurations with both scaler table faults caught; layouts, views
       and figures equal to 1.3's
     - 257b554
   * - ``power_1_3``
     - the power of release 1.3 by unit and class, clock gating, a glitch
       estimate from a timed replay, four operating points, the macro by
       part, and candidate measures for a power-recovery spin
     - e485a7e build, scripts at the record's commit
   * - ``timing_shifts_1_3``
     - the ACS half's 8.8 ps in release 1.3 is its start-bypass path losing
       17.1 ps on wires that the detailed router moved around the scaler,
       which the ECO placed among the forward step's cells; the flat
       outputs' 10.9 ps is a new port reference register (10.6 ps more
       pessimism credit), not a change of the layout
     - 133fd02
   * - ``power_assertions``
     - assertions bound into every tile see the 14 faults of the 1.4
       isolation and gate enables that pass every locked run; the 1.4 tile
       is proved against the folded 1.3.1 RTL in three steps (one job was
       undecided); tile mutant 99 and macro mutant 96 are power-only
       survivors that only the assertions kill
     - f16c0a2, RTL at 07c943b
   * - ``power_1_4``
     - the baseline of release 1.4 and the 1.4 layout beside it, by stage,
       unit and class, clock gating, glitches on one window and draw (the
       rule holds), timing by class and operating points; isolation met its
       plan, the gates and the tree fell short, recovery taken out
     - baseline 780d586 build, 1.4 at 4968c5c
   * - ``release_1_4``
     - release 1.4 signed off at both levels on the release bars, with the
       macro at 113.2 mW against the 120.0 mW target
     - 1cdbc60
   * - ``spares_layout``
     - the tile's spare stage keeps the flow's global placement and sets the
       groups off the forward recursion where it stands (a second placement
       moved the recursion over three groups, a region cost 10.6% of wire),
       and the strip's groups every 50 um
     - d300eb6
   * - ``spare_check_1``
     - the project's spare check and the spare skips of its other checks,
       each seen to fail on its bad inputs
     - 335fd97 build, check at a5b9edd
   * - ``slvt_1_5``
     - the tile's SLVT cells are chosen by the full sizing of the repair after
       the clock tree; repair on few cells after the tree and at global
       routing takes the share from 13.4% to 1.9%
     - bcf11e5
   * - ``tree_1_5``
     - the tile's two trees on the release placement: the stock slew aim draws
       0.054 mW a tile less with every target held, so 1.5 takes it
     - bbdbc49 build, default at bc03bda
   * - ``release_1_5``
     - release 1.5, the spare cells, signed off at both levels on the release
       bars with the spare check and every own check
     - 51577c2
   * - ``hold_skew_1_5``
     - the macro's new worst hold through the views is the scan enable's
       path, left with smaller hold cells by the repair, and the neighbour
       skew comes from strip wires beside the trunk; no spare is involved and
       nothing is changed
     - 51577c2 build, scripts at f4dd347
   * - ``eco_trial_1_5_1``
     - the overrun clear's nets routed through seven strip spares on the
       routed 1.5 macro with every other net held: the clear closes
       combinationally (+349.9 ps at SS) on M2 to M4, and seven masks change
     - 51577c2 build, scripts at 58b2225
   * - ``record_1_5_1``
     - the ECO'd macro's first whole sign-off run, with its figures recorded:
       SIGNOFF PASS, no cell added, removed, resized or moved, 16 nets
       rerouted, every 1.5 figure held
     - 51577c2 build, scripts at 14385f7
   * - ``release_1_5_1``
     - release 1.5.1, the overrun clear as a metal-only change on 1.5,
       signed off on the tile, the 1.5 macro and the ECO'd macro on the
       release bars with every own check
     - 65a09fc
   * - ``m8_check_1_5_1``
     - the final stages that stop on router markers, run on the 1.5.1
       layout of f27eb84: both macro stages stop on its 56 M8 markers
     - f27eb84 build, scripts at 1361dfd
   * - ``record_1_5_1b``
     - the macro laid out again with M8 straps of 1.70 um and 1.00 um gaps,
       a whole sign-off with its figures recorded: no router marker at any
       level, IR 0.84% VDD and 0.67% VSS, every other figure held
     - 1361dfd
   * - ``release_1_5_1b``
     - release 1.5.1 with the M8 straps mended, signed off on the tile, the
       1.5 macro and the ECO'd macro on the release bars with every own check
     - 1de16c8

The pictures are drawn from the placed and routed DEF of each level.
