Bedrock-MLSE design review
==========================

Before design work began, the plan went through a review that worked only from
the requirements and the plan. Each finding below comes with the case that
fails, and each fix is now part of the specification. A second round looked at
three cases that the fixes left open.

Each row names the test or run that covers it on the design as built, and the
run in which that last passed. A bench run is named by its ``+test=`` argument
and its task in ``tb/mlse_tb.sv``. Every bench run compares each LLR beat with
the model, erasures included, holds each beat to its fixed delay and fails on
any design assertion. The sign-off command runs all seven on the RTL, and on
the synthesized and final netlists from three random start states and from all
ones. A project check is named by its make target and script under
``checks/``.

``release_1_4`` is the clean ``make signoff`` of release 1.4, at commit
1cdbc60 with the release bars, in which both levels gave SIGNOFF PASS and
every named bench run, project check and sign-off check passed.
``release_1_3`` is the clean ``make signoff`` of release 1.3, at commit
e485a7e with the release bars, which built and signed off release 1.2 and
then the 1.3 ECO levels in one call, with the patched bench of 1.3 on the ECO
configurations. ``release_1_2`` is the clean ``make signoff`` of release 1.2, at commit
130742a with the release bars. Every named bench run, project check and
sign-off check ran in that one call and passed, and both levels gave SIGNOFF
PASS. The same held for release 1.1 in ``release_1_1`` (88765b3) and for
release 1.0 in ``release_1_0b`` (cf6f447). Where a test is weaker than the
finding, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - R1
     - At 16 tiles with beats ``n`` and ``n+48`` exactly 56 cycles apart, the next
       segment's last beat reaches a tile while its forward unit is on step 54.
       A "forward unit busy" test drops every second segment at a legal rate,
       halving the output and setting ``err_overrun``.
     - serious
     - A tile accepts a segment whose last beat comes at least 56 cycles after
       the last beat of its previous accepted segment.
     - ``+test=workload`` (``test_workload``) sends 48 beats in every 56 cycles
       on one repeating pattern, so each tile's segments end 56 cycles apart.
       It fails on any drop and unless 768 symbols leave per 56 cycles.
       ``+test=overrun`` (``test_overrun``) sends 49 beats in every 56 cycles,
       so every second segment of a tile ends 55 cycles or less after the last
       accepted one and must be dropped.
     - ``release_1_2``
   * - R2
     - With ``h0 = h1 = 63``, tail taps at 30, six older decisions at +3, the
       transition -3 to -3 and ``x = 127``, the format gives BM 35 but a tail
       saturated on its own gives 6. With every tap at +63 the two give 63
       and 6.
     - serious
     - Carry ``G = sat10(h1*L(s') + tail)`` in the loop and in ``tail_store``, and
       ``P = x - h0*L(s)``. Any ``|G| >= 512`` gives BM 63 either way, so the
       saturation is exact. The store holds 47 entries of 40 bits (1,880 bits).
     - ``+test=saturation`` (``test_saturation``) runs every tap at +63, every
       tap at -64, tails of exactly +512 and -512 and this case's taps. It
       fails unless both tails, both saturations of ``G`` and branches where
       clipping the tail alone would change the metric are reached. The exact
       case cannot arise with these taps, because no survivor holds six older
       +3 decisions (the 3 to 3 metric saturates first and ties go to the
       lower index).
     - ``release_1_2``
   * - R3
     - At the full rate the next forward pass leads the backward pass by about
       two cycles. With one write stage and no prefetch the tail store entry is
       overwritten one cycle before it is read, and the metric store has zero
       slack.
     - minor
     - Each store has a stated write delay and read prefetch (specification,
       section Store timing), and an assertion checks on every write that the
       entry was read.
     - The store checks in ``tile_sequencer`` assert on every metric and tail
       write during a backward pass that the slot has been read. They fire
       with the store direction held fixed. Every bench run is held to them,
       and ``+test=workload`` keeps every tile at the full rate, where the
       metric store has zero slack.
     - ``release_1_2``
   * - R4
     - One beat too fast (49 beats in 56 cycles), each tile drops every second
       segment. A drop looks like an input gap at the east pins, so from then
       on the decoder counts every LLR 48 symbols early until reset.
     - serious
     - A dropped segment's three beats leave in its own slot with ``out_valid``
       high and every LLR at 0. The slot is always free because last beats are
       at least three cycles apart. ``err_overrun`` still flags the drop.
     - ``+test=overrun`` (``test_overrun``). Each erasure beat must leave at
       the segment's fixed delay with ``err_overrun`` high. The flag must not
       rise without a drop or fall before reset, and the run fails if nothing
       is dropped.
     - ``release_1_2``
   * - R5
     - A tap write is in tile 6's chain register at reset. Tiles 0 to 5 have it
       and tiles 6 to 15 do not, so segments run on different taps by tile.
       After power-up or scan each tile holds random taps, and a masked write
       leaves the rest different.
     - serious
     - Reset returns every tap set of every tile to one default in the same
       cycle as it clears the chain valid bits. A write on the chain at reset
       is lost, and taps are written again after reset.
     - ``+test=reset`` (``test_reset``) sends a write 0 to 20 cycles before a
       one-cycle reset, so that it is in each tile's chain register in turn
       when reset acts, and holds the LLRs after it to the default taps. The
       random start states of sign-off's gate simulation cover power-up.
       In the rounds where the first access after reset is a write, that
       write sets the main tap alone, so a tile that kept the lost write
       still shows it in its other taps. An RTL copy that keeps the write in
       tile 5 alone fails the run (``bench_cases``).
     - ``release_1_2``
   * - R6
     - A fifth of a lane is 0.738 beats a cycle. At 13 tiles the macro sustains
       0.696, so every tile drops every second segment.
     - minor
     - Five instances a lane need 14 tiles or more (1.6% margin at 14). At 12
       or 13 tiles the chip uses six a lane. The integration notes say so.
     - Integration notes, section Rate and instances per lane, and
       ``+test=workload`` at 16 tiles (768 symbols per 56 cycles). The bench
       and the build have 16 tiles only, so no run covers 12 to 15 tiles.
     - ``release_1_2``
   * - R7
     - Views written by default fold the tile's clock path of about 300 ps into
       the check arcs, where the top's 5% derate does not reach. The hop from
       tile 7 to tile 8 then reads about 14 ps optimistic at SS setup and 13 to
       15 ps off at FF hold. Views written with derates loaded are derated twice
       on the output arcs (about 21 ps pessimistic).
     - serious
     - Each corner's view is written in its own session, with no driving cell
       on ``clk``, and every path is derated exactly once.
     - ``make check-liberty`` (``checks/liberty_agreement.tcl``) holds the top
       with the tile's views, and the macro's own views, to flat timing of the
       routed macro within 10 ps, setup and hold, at SS, TT and FF, in the
       functional and the shift mode, scan pins included in shift. Widest
       gaps 1.6 ps and 1.2 ps for the tile's views, 2.7 ps and 2.1 ps for the
       macro's. It failed at 10.9 ps in ``release_1``.
     - ``release_1_2``
   * - R8
     - At FF the chain hop from tile 7 to tile 8 has about 310 ps of clock not
       shared on each side if the paths part at the root. OCV, hold uncertainty
       and hold time need 44 ps against a data path of 55 to 64 ps, leaving 11
       to 20 ps for neighbour skew.
     - minor
     - Chain registers stay LVT at the west pins so the hop crosses a whole
       tile. The top tree is a balanced trunk whose pair buffers each drive
       two tiles, so neighbours share it down to their branch point, and
       neighbour skew at the tile clock pins is at most 10 ps at FF.
     - ``make check-flat-timing`` (``checks/flat_timing.tcl``) times every
       sample and LLR hop flat, setup and hold, at SS and FF in both modes.
       ``make check-clock`` (``checks/clock_insertion.tcl``) holds neighbour
       skew to 10 ps at FF. Worst hold at FF 57.1 ps between tiles and
       28.2 ps from the input stage to tile 0, neighbour skew 2.5 ps.
     - ``release_1_2``
   * - R9
     - One point source a bump at 50 um a rail gives about 1.7% drop at
       1 W/mm\ :sup:`2`, over the top's 1.5% share.
     - minor
     - Each bump is modelled as its pad on the M9 straps (about 0.8%), at a
       pitch of at most 50 um a rail. The integration notes state the model.
     - Sign-off's static IR drop check on both levels, with the pads of
       ``signoff/mlse_top.bumps.toml`` as sources and the limits at 0.5% in the
       tile and 1.5% in the top. 0.19% in the tile and 1.28% on the worse rail
       of the top.
     - ``release_1_2``
   * - R10
     - Holding ``scan_en`` by case analysis in both modes leaves its port and
       tree untimed, and sign-off rejects an inserted enable that keeps one
       value in every mode.
     - serious
     - Shift mode leaves ``scan_en`` free and times it as an input at 10 ns, with
       its own buffer tree.
     - Sign-off's timing in the ``shift`` mode of both levels, which also fails
       an enable held in every mode, and ``make check-flat-timing`` in shift,
       which fails without timed paths from ``scan_en`` and ``scan_in``. Worst
       hold over both modes at FF 8.9 ps on the macro and 10.3 ps on the
       tile. The first routed macro failed hold in shift by 45.6 ps at SS
       (``top_route_1``).
     - ``release_1_2``
   * - R11
     - Planned cell counts of 60,000 and 20,000 would pass a tile of up to
       90,000 synthesized cells.
     - minor
     - None. The planned figure is a ceiling for synthesis settings, which
       alone move the count by half. Size is held by the tile count, set from
       the first synthesis (``tile_synthesis``), and from RTL freeze by the
       fixed outlines.
     - ``make check-utilization`` (``checks/utilization.tcl``) holds the tile's
       functional cells to 60% of its fixed outline within 1 point, and
       within 2 points with the spares of release 1.5 (row Q5). The
       ``die_area_um2`` goals of the locked limits hold both outlines, and
       both passed in ``release_1_0b``, ``release_1_1`` and ``release_1_2``. Nothing holds the top's own cells
       below the 30,000 synthesized cells that sign-off allows.
     - ``release_1_2``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - R12
     - At the full rate the tile's next segment starts its forward pass, and
       takes its own main tap, while the backward pass of the current segment
       still forms ``P`` with ``h0``.
     - serious
     - The backward ``h0`` is held in its own register, loaded at the end of the
       forward pass.
     - ``+test=config`` (``test_config``), second part. It sends 48 beats in
       every 56 cycles and writes a new ``h0``, sometimes with ``h1``, in each
       of the eight free slots, so every tile loads new forward taps while its
       backward pass runs.
     - ``release_1_2``
   * - R13
     - The output budget of 555 ps does not say which clock edge it counts
       from. Against the clock pin, the macro's insertion of up to 595 ps would
       eat the whole budget.
     - serious
     - Port delays count from the mean clock arrival at the registers, as
       sign-off defines them. The macro's 555 ps is against the mean register
       clock, and the chip balances each instance to its insertion delay,
       which the Liberty views carry.
     - Sign-off's timing of the routed macro in both modes, with the port
       delays of ``constraints/mlse_top.func.sdc`` and
       ``constraints/mlse_top.shift.sdc`` counted from the mean register
       arrival. Its clock item holds the port registers within 30 ps of that
       mean at every corner. They were within 6.7 ps in ``release_1_2``.
     - ``release_1_2``
   * - R14
     - Derates in the views are either missing on the check arcs or applied
       twice on the output arcs.
     - serious
     - Output arcs are written without derates and derated at the level above.
       Setup and hold arcs are written with the derates included. Model and
       flat slack are compared at all three corners.
     - ``make check-liberty`` at SS, TT and FF in both modes, as for R7, with
       the same widest gaps.
     - ``release_1_2``

Review of the array
-------------------

Placing five instances as one lane's column, as the integration notes ask,
showed one fault that the plan had not stated.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - A1
     - Five instances stacked north to south at abutment. The south edge
       carries ``clk``, ``rst_n``, ``scan_en``, ``err_overrun`` and the 130
       scan pins on M3, and the abstract obstructs every layer over the
       outline, so the instance below covers every south pin of the one
       above and the chip cannot reach them.
     - serious
     - No change to the macro, whose south pins the plan fixes. The
       integration notes give a channel of 8.64 um under each instance, for
       all 134 nets on the chip's M4 and M6 at half the tracks, so the column
       pitch is 164.16 um in release 1.1 (168.48 um in 1.0).
     - ``make array-trial`` (``checks/array_trial.tcl``) places five instances
       from the hand-off folder at that pitch and requires every south pin
       free from below. ``make array-trial-bad`` runs it at abutment, where
       it must fail on the south pins (``array_trial``). ``make
       array-trial`` also routes the chip's wires of the column in that
       channel, on a quarter of its tracks (``array_column``).
     - ``release_1_2``


Review of the compact outline
-----------------------------

Release 1.1 moves only the top's floorplan, grid, clock trunk and routing to a
smaller outline. The plan for it was reviewed in the same way, from the
requirements, the plan and the 1.0 specification, by working its figures
through.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - C1
     - A 1.296 um channel gives a 49.896 um pitch, 115.5 steps of 0.432 um.
       Every second tile then sits 0.216 um off the grid, half an M5 track
       off the top's tracks, and rounding the pitch up turns the plan into a
       1.512 um channel and an 816.912 um width.
     - serious
     - Channel 1.080 um, pitch 49.680 um (115 steps), width 810.432 um. The
       floorplan script sets the channel and margins and stops on a pitch or
       outline off the grid instead of rounding.
     - ``make check-floorplan-top`` (``checks/floorplan.tcl``) holds every
       tile corner of the placed macro to the grid and the row to one pitch,
       and fails on ``tests/cases/floorplan_top_grid_bad.def``
       (``selftest_floorplan_grid``, ``selftest_floorplan_pitch``).
       ``make check-pins`` matches the routed macro's chain pins with the
       tiles'.
     - ``release_1_2``
   * - C2
     - The 1.0 width formula, 2 x 8.208 + 15 x 54 + 48.6, gives 875.016 um and
       not the built 875.232 um. The script rounded the width up, so the
       built east margin was 8.424 um. Planning 8.208 um would narrow the
       margin that the LLR nets come down with no derivation.
     - minor
     - Margins kept at 8.208 um west and 8.424 um east. The specification's
       width formula gives both and adds up to the built width in both
       releases.
     - ``make check-floorplan-top`` reports both margins and fails on one
       under 8.208 um (``selftest_floorplan_margin``).
     - ``release_1_2``
   * - C3
     - The tile row is 8.7% denser and the smaller outline holds fewer bumps.
       The VSS pads at 150 um of 1.0 would overhang a 155.52 um edge, and
       scaling 1.0's 1.28% gives about 1.39% against the top's 1.5% share.
     - minor
     - The power stage lays the bump model out afresh on each outline,
       centred on it, with every pad inside it and one bump every 50 um per
       rail. The share is not changed. The drop came to 1.40% on VDD, 0.10%
       under the share, and the mesh was not strengthened (``compact_1``).
     - The sign-off command's ir check of the 1.1 macro, on the sources that
       the power stage writes to ``signoff/mlse_top.bumps.toml``.
     - ``release_1_2``


Review of the speed grade
-------------------------

Release 1.2 closes the design at 1.000 ns. The plan for it was reviewed from
the requirements, the whole plan, the locked limits and the built design of
release 1.1 (specification, constraints, forward step RTL, bench, design and
sign-off files, run records).

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - S1
     - The alpha endpoints of the forward step at SS and 1.000 ns. The plan's
       changes for the ACS half (both differences at once, saturation from
       the high bits, an all-pairs compare) are already in the 1.1 RTL, so the
       margin it counted on does not exist.
     - serious
     - The ACS half was measured alone on the routed 1.1 tile at 1.000 ns
       (-41.3 ps) before any RTL work. Closed by the RTL alone, that would have
       meant a period of about 1.042 ns, over the 1.0326 ns of a quarter
       lane. The unchanged RTL, synthesized and repaired
       against 1.000 ns, then closed with both halves positive, so no RTL
       change was made and the look-ahead was not built.
     - ``flow/tile/path_classes.tcl`` on the trial layouts (``speed_trial``),
       then the sign-off command's slack check on the 1.000 ns tile.
     - ``release_1_2``
   * - S2
     - The design files keep ``period_ns`` and ``target_ns`` at 1.111, so
       sign-off runs the workload at 1.111 ns, fails the power check against
       a 1.000 ns constraint and judges IR drop at 900 MHz activity.
     - serious
     - Both SDCs and both design files moved to 1.000 ns in one commit, and
       both levels' rows of ``runs/signoff.csv`` were written again.
     - The sign-off command's power check, which reports the workload's
       clock and the mode's period (tile: 8.267 mW, both at 1 ns).
     - ``release_1_2``
   * - S3
     - The plan widened or re-pitched M8 and M9, but the M9 straps are the
       macro's only supply pins, so the LEF and integration notes would
       change. The worst point is mid-tile, so the drop sits in M6, M7 and
       the vias to the tiles' M5.
     - serious
     - M9 and the bump model stay. M6 over each tile is doubled and centred
       on the tile's middle, and M8 went to 1.8 um every 5.4 um (now 1.70 um
       with 1.00 um gaps, for the kit's M8 spacing rule), planned to at most
       1.35% on VDD. Tried first with the power and IR checks alone in
       scratch copies (``mesh_1``: 0.98% VDD, 0.79% VSS).
     - The sign-off command's ir check of the 1.000 ns macro, and ``make
       check-pins`` against the committed pin order.
     - ``release_1_2``
   * - S4
     - The plan gave 555 and 445 ps as left inside at 1.000 ns. The right
       figures are 522 ps (1,000 - 445 - 33) on inputs and 412 ps
       (1,000 - 555 - 33) on outputs, and the output register sits 39 to
       76 um from the ``out_*`` pins.
     - minor
     - The specification's port budget table gives 522 and 412 ps, and the
       port paths are measured, not assumed.
     - The sign-off command's slack check at SS on the macro's port paths,
       and ``make array-trial`` on five instances at 1.000 ns.
     - ``release_1_2``
   * - S5
     - Flops added for a carried partial tail or a look-ahead lengthen the scan
       chains and change ``scan_out`` in shift mode, and the Liberty views
       change with the netlist.
     - minor
     - The drop-in is stated for functional mode. No flop was added, so the
       chains keep 6,715 flops a tile. The integration notes say which views
       changed.
     - ``make check-scan-shift`` through every chain, and ``make
       array-trial`` on the new hand-off.
     - ``release_1_2``
   * - S6
     - The lock held release 1.0's macro bound of 139,897.1 um2 while the plan
       called both outlines locked.
     - minor
     - The locked limits now bound the macro at 126,038.4 um2, copied into
       the project, and ``signoff lock`` passes.
     - The sign-off command's goals and lock checks in every macro run.
     - ``release_1_2``


Review of the LLR scale ECO and the routed column
-------------------------------------------------

Release 1.3 adds the LLR scale as a functional ECO on the routed release 1.2
databases, and the array trial routes the column from the hand-off folder.
Both plans were reviewed from the requirements, the whole plan, the earlier
reviews, the locked limits and the built design of release 1.2
(specification, interface, RTL of the tap, sequencer, LLR and reversal units,
bench, sign-off files, run records, and the sign-off command's help on frozen
designs, equivalence and ECOs).

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - E1
     - The plan loaded the LLR copy of the code at the first reversal write
       (``L+70``), so it holds the new code only from ``L+71`` and the
       ``t = 55`` entry is scaled with the previous segment's code. With
       segment 0 at code 0 and code 3 written before sample beat 48, symbol
       823 of segment 16 with an LLR of +31 leaves as 31, not 19. After every
       reset the first segment's ``t = 55`` LLR takes code 0.
     - serious
     - The LLR copy loads from the backward copy at ``L+69``, the cycle in
       which the LLR unit takes ``t = 55`` (the sequencer's ``llr_load``).
     - Bench runs ``+test=scale_overlap`` and ``+test=scale_reset`` of the
       patched bench, which compare every LLR with the model, ``t = 55``
       included. Each fails on a copy of the RTL with the load moved to
       ``L+70`` (``tests/cases/scale_faults.sh``).
     - ``release_1_3``
   * - E2
     - One beat a cycle carries 48 sample and 16 configuration beats in 64
       cycles, so a planned full-rate test with a write per segment spaces
       sample beats ``n`` and ``n + 48`` 64 cycles apart. The next backward
       copy then changes after the last write, and a design with no LLR copy
       passes, as does a mutant that holds the copy's enable at 1.
     - serious
     - The overlap run sends exactly 48 sample beats in every 56 cycles, and
       the bench checks that spacing. Configuration beats in the free cycles
       write codes so that a tile's segments ``k`` and ``k + 16`` differ.
     - ``+test=scale_overlap``, which fails on copies without the LLR copy
       and with its load held, and the mutant run on the patched RTL.
     - ``release_1_3``
   * - E3
     - At the tile, the placement comparison covers only the start's cells,
       so an ``except`` entry for new clock sinks under placement names no
       change and fails. At the top nothing changes, and a frozen start that
       is the final layout itself is refused. A timing fix that re-buffers
       the LLR fanout removes 1.2 cells, which kept placement rejects.
     - serious
     - The tile ECO also keeps the clock tree, with the new sinks under
       ``except`` and a reason. The macro ECO writes a database of its own
       with the ECO'd tile's abstract and names the routed 1.2 macro as its
       start. Any removed 1.2 cell is listed with its reason.
     - The sign-off command's frozen check in ``signoff/mlse_tile_eco.toml``
       and ``signoff/mlse_top_eco.toml``.
     - ``release_1_3``
   * - E4
     - The scaler's margin was quoted from the LLR class (+153.2 ps), which
       ends at the LLR unit's minimum registers. The path the scaler
       lengthens runs on to the 576 reversal buffer entries and was in no
       class.
     - minor
     - A reversal write class, timed on the routed 1.2 tile at 1.000 ns
       before the scaler's form was chosen: +149.7 ps (``reversal_trial``).
     - ``make path-classes-tile`` on both tiles, and the sign-off command's
       slack check on the ECO'd tile.
     - ``release_1_3``
   * - E5
     - Resynthesis keeps register names but not gate or net names, and each
       LLR bit reaches its 48 entries through buffers and inverters, so the
       enables and LLR nets may not exist by name. A rerouted-net bound from
       the patch alone is exceeded, because the router moves neighbouring
       wires. A macro ECO on the 1.2 design file runs the 1.2 tile RTL, and
       the locked bench's random upper bits write random codes.
     - minor
     - The ECO's own logic decodes its enables from kept registers, and each
       LLR bit is cut at its saturation gate with its whole tree moved to the
       scaler. The ECO's targets come from a trial ECO run. The macro ECO
       has a design file of its own with the patched RTL, model and bench.
     - The ECO's run record and its frozen figures, and the bench runs of
       ``signoff/mlse_top_eco.toml``.
     - ``release_1_3``
   * - E6
     - The array trial places five instances but routes no chip wire, so the
       channel under each instance is sized by track count alone. The kit's
       DRC deck may not pass on windows that take in the macro's edge, where
       stock blocks break some of its rules.
     - minor
     - The trial routes the column from the hand-off folder: straight buses
       to the column's edges and every south net through its channel, on M2
       to M7. The pass rule is the router's (no overflow, violation or open).
       The deck's markers on the channel windows are reported by rule, those
       in chip wires apart from those at the macro's edge, and no project
       script judges them.
     - ``make array-trial`` and ``make array-trial-bad``.
     - ``release_1_3``

Review of the power recovery spin
---------------------------------

Release 1.4 respins both levels for power, as a drop-in for 1.3.1, with the
LLR scale folded into the RTL. The plan for it was reviewed from the
requirements, the whole plan, the earlier reviews, the lock and the power
record of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - P1
     - Rows 0 to 2 of a sample bank are written on the tile's own beats, but
       row 3 (samples 48 to 63) comes on the next sample beat on the chain,
       which is tagged as beat 0 of the next segment for the next tile. Bank
       isolation on the capture strobe or on the tile's own tags writes rows
       1 to 3, or row 3, as zeros, so symbols 48 to 55 and the backward
       warm-up are wrong from the first segment.
     - serious
     - The sample banks' bus is opened by the OR of the four row-write
       strobes that open the row gates (specification, section Power
       measures).
     - Every locked bench run on the 1.4 RTL, which fails in all twelve runs
       on a copy that leaves row 3 out of the enable, and the sample bus
       check of ``make check-power-assertions`` with its changed copies in
       ``make check-power-selftest`` (``runs/power_assertions.rst``).
     - ``release_1_4``
   * - P2
     - The insertion queue's valid bits and read pointer change on release,
       117 cycles after booking, when no segment ends. Gated on segment end
       or reset, entry 0 stays valid, entry 1 is never released, the tile's
       second segment is never inserted, and the fifth segment end overfills
       the queue.
     - serious
     - Each entry's gate opens on booked, released or reset, and the
       pointers' gate on segment end, release or reset. The time counter
       stays on the free clock.
     - Every locked bench run, which fails through the sequencer's
       queue-full assertion on a copy gated on segment end alone; the entry
       and pointer gate checks of ``make check-power-assertions``; the mutant
       draw on the 1.4 RTL.
     - ``release_1_4``
   * - P3
     - The tap gating's 7.8 mW already held the gated registers' leaf-net
       power, and the tree's planning fifth (3.5 mW) counted the same 326
       sinks again. At placement there is no tree and no post-route repair,
       so measures 2 to 4 cannot be judged there.
     - serious
     - The tree counts 1.0 mW net of those leaf nets, for a planned total of
       23.6 mW. Measure 1 is judged at placement, measures 2 and 3 after the
       tree and measure 4 after routing.
     - The per-measure table of ``runs/power_1_4.rst``, from ``make
       power-stage`` on the baseline and 1.4 layouts at those stages.
     - ``release_1_4``
   * - P4
     - The 2.40 mW glitch reference was measured on the ECO'd 1.3 layout in
       one window on the simulator's draw, while the zero-delay saving sits
       on sign-off's whole-run basis. A resynthesis of the untouched
       recursions moving their glitch power by 5% would already exceed the
       allowed growth.
     - serious
     - The baseline and 1.4 layouts are both replayed on the same window and
       draw, and 1.4's glitch power may exceed the baseline's by at most a
       tenth of the zero-delay saving in that window.
     - The timed replays of both layouts (``make power-glitch``) in
       ``runs/power_1_4.rst``.
     - ``release_1_4``
   * - P5
     - The lock now holds the 1.3.1 bench and model, so a sign-off at the
       1.3.1 commit (whose ``tb/`` and ``model/`` hold the 1.2 files) fails
       the lock at every configuration, and retiring the ECO configurations
       drops the two one-tile scale-table faults.
     - serious
     - Release 1.3.1 is rebuilt from its own commit (257b554), whose
       sign-off compared that commit's own ``tb/`` and ``model/`` with the
       unchanged limits. The two faults are faults of the macro's own
       configuration with a build on ``rtl/``, and the six scaler faults of
       the tile ECO are faults of the tile's.
     - The fault check of both levels (``signoff/mlse_top.toml``,
       ``signoff/mlse_tile.toml``).
     - ``release_1_4``

Review of the spare cells
-------------------------

Release 1.5 adds spare cells to both levels for metal-only changes, with the
RTL, pins and outlines of 1.4. The plan for it was reviewed from the
requirements, the whole plan, the earlier reviews and the lock.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - Q1
     - A spare scan flop with its clock tied and no chain is counted by the
       scan-shift check, reported by the floorplan check as a flop on no
       chain, and listed as unclocked by the CI check. The tree stage reads
       the output net of every clock gate, and a spare gate has none, so the
       stage stops. Tie-fanout repair at the top splits a tie cell that is
       not ``dont_touch``.
     - serious
     - Every script that selects cells by master or kind skips exactly the
       spare query (``spare_*``). Spares and their tie nets are
       ``dont_touch``. The spare check fails on a spare flop whose clock,
       scan enable or scan input is not tied, and each changed check's
       self-test has a bad case with a spare.
     - CI on the placed levels (``ci-flow``, ``ci-checks`` with
       ``check-spares``, ``check-selftest``) and the release run's own
       checks on the routed ones (``runs/spare_check_1.rst``).
     - ``release_1_5``
   * - Q2
     - A three-by-eight grid on the 46.44 x 140.40 um core leaves a corner
       16.5 um from its group's centre, over a 15 um rule, and 27 groups of
       one cell a function take 49.6 um2 against the 47.6 um2 of 1.2%.
     - serious
     - The distance is Manhattan from a functional cell to a group's centre,
       at most 20 um, on a staggered grid. Drive strengths alternate
       between neighbouring groups. The cap is 1.5% of the tile's cell
       area.
     - The spare check's distance, neighbour and area figures on the placed
       and routed tile (specification, section Spare cells).
     - ``release_1_5``
   * - Q3
     - Spares fixed after the floorplan see no cell locations, and
       ``forward_acs`` covers more than three grid cells, so about three
       groups land inside it.
     - serious
     - The spare stage runs the flow's global placement and sets the groups
       off the recursion's footprint, with a bin's margin. The recursion's
       cells are exempt from the distance rule. The spare check fails on a
       group inside the final footprint.
     - The spare check on the placed and routed tile, and the forward
       classes' slack against 1.4 (``runs/release_1_5.rst``).
     - ``release_1_5``
   * - Q4
     - Most leaf nets of the tile's tree sit behind clock gates, so a flop on
       the nearest leaf loads only when an unrelated gate opens, and gated
       branches differ by 41 ps at SS against hold margins of +9.2 ps. In the
       strip the nearest clock net feeds tiles' clock pins. A used flop left
       off the chains gives up full scan.
     - serious
     - A used flop takes its group's spare clock gate on a free-clock root
       leaf, or a free-clock leaf at balanced latency. The check reports each
       group's distance to that leaf and its latency. Nets into the tiles'
       clock pins are never tapped, and a used flop joins a chain's end by
       metal.
     - The spare check's clock-source report on the routed levels, and the
       tree comparison's root-leaf reach (``runs/tree_1_5.rst``). The first
       metal-only change is the next job and is not run here.
     - ``release_1_5``
   * - Q5
     - The outline's rule allows one point around 60%, the project's check
       allowed two, and both read the floorplan's DEF, written before the
       spare step, so no check saw the spares.
     - minor
     - The one-point rule stays on the functional cells at the floorplan.
       With the spares the start stays within 60 +/- 2%, with the spares read
       from the spare stage's database.
     - ``check-utilization`` in CI and in the release run.
     - ``release_1_5``

Review of the overrun clear (release 1.5.1)
-------------------------------------------

Release 1.5.1 adds a clear of ``err_overrun`` on bit 67 of the configuration
beat as a metal-only ECO on the routed 1.5 macro, built from strip spares.
The plan for it was reviewed in the same way as the earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 29 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Last pass
   * - K1
     - The plan offered tile 15's chain outputs as the clear's source, about
       19 cycles after the pins. Drop pulses do not travel the chain, and
       each tile's ``overrun`` reaches the flag's D pin at ``W + 4 + t``. A
       clear beat at ``C`` with tile 0 dropping the segment whose last beat
       is at ``C + 1`` raises ``err_overrun`` at ``C + 6`` and clears it at
       ``C + 19``, so every drop with ``C < W <= C + 13 - t`` is lost.
     - serious
     - The clear is decoded from the input register alone and taken at the
       end of ``C + 1``, with the flag low from ``C + 2``. It removes the
       drops with ``W <= C - 4 - t``, and a drop pulse in the clear's cycle
       keeps the flag high (specification, section Overrun clear).
     - The patched bench's ``overrun`` run with its clear cases (a drop
       pulse in the clear's cycle, one cycle before and one after, a drop in
       flight), and the fault ``clear_after_chain``, which takes the clear
       from the last tile's chain outputs and must fail that run.
     - ``release_1_5_1``
   * - K2
     - The plan placed ``overrun_q`` with the output stage. The 1.5 hold
       trace puts it at x = 397 um beside the clock root and ``scan_en``,
       with spare groups g08 and g09 about 21 and 27 um away. The "short"
       east source was about 405 um and the west source about 370 um, not
       the strip's length.
     - serious
     - The specification gives the flag's place and the groups near it, and
       a trial routed the clear's nets on the 1.5 DEF before the patch was
       written. The path closed combinationally with +349.9 ps at SS on the
       flow's extraction.
     - The trial in the 1.5.1 run record.
     - ``eco_trial_1_5_1``
   * - K3
     - The clock trunk runs on M4 to M7 under a spacing rule, and its
       buffers' pins reach down through V1, M2 and M3. A frozen layer list
       with the trunk's layers forbids every change on M2 to M7, so the
       clear has no legal route.
     - serious
     - The trunk is held by its nets, as special wiring in the ECO's route
       stage, and by the frozen check's clock-tree kind. The layer list
       holds only the layers that the trial's routes do not take, M5 to M9
       and V4 to V8.
     - The ECO's frozen check (clock-tree kind and held layers), and the
       masks that change as listed in the release record and the hand-off
       ``MANIFEST``.
     - ``release_1_5_1``
   * - K4
     - Sign-off runs at most twelve bench runs within 40 s together, and the
       macro already lists twelve at 40 s. The bench's monitor, common to
       every run, reports "err_overrun fell before reset" on any clear of a
       high flag, and "left without err_overrun" when a dropped segment's
       zero beats leave after a clear.
     - serious
     - The clear's cases go into the existing ``overrun`` and ``random``
       runs, and the monitor's flag rule becomes "a segment was dropped
       since the later of reset and the last clear taken", checked against
       the model in every cycle of every run.
     - The patched bench's ``overrun`` and ``random`` runs, and the ten
       faults of the clear in the ECO's sign-off configuration.
     - ``release_1_5_1``
   * - K5
     - A used spare flop behind its group's spare clock gate adds sinks, and
       the clock-tree kind compares cells, places and sinks, so the frozen
       check fails with no ``except`` entry.
     - serious in that branch
     - Branch not taken. The path closed combinationally (+349.9 ps), so no
       spare flop or gate is used and no ``except`` entry is needed.
     - The trial in the 1.5.1 run record.
     - ``eco_trial_1_5_1``

One minor item needs no row. The patched bench of 1.3.1 with its coverage
and mutants took about 6 minutes and the CI of 1.5 about 15, so CI runs the
clear's faults on the patched RTL in place of the mutant draw, and ``make
signoff`` runs the full draw. The review also looked for the following and
found them absent. The tile's drop signal is a one-cycle pulse, so it does
not set the flag again after a clear. A clear in reset or in the first
cycles after it does nothing, because the output reset holds the flag low
through ``c + 3``. A stale ``input_data_q[67]`` with ``in_valid`` low clears
nothing. A combinational change touches only the flag's D side, not the
scan enable or the clock of its hold path. The strip groups' mix builds the
clear, and setup on a buffered 370 um wire was estimated near 0.5 ns of the
1.000 ns period.
