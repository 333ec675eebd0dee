SLVT share of the tile: where the cells are chosen, and the repair that chose them
==================================================================================

Synthesis reads the LVT and SLVT libraries, prices an SLVT cell at 20% more
area than its twin and keeps flops and clock gates in LVT. Global placement
and its design repair bar SLVT. Every later repair (detailed placement,
after the clock tree, at global routing and the timing ECO) may choose it,
and the clock tree itself is built from LVT buffers. Sign-off counted 5.4%
of the tile's cells in SLVT in release 1.3.1 and 13.4% in release 1.4,
within the cap of 25%. We traced where the 1.4 cells come from and changed
the stage that chose them.

How it was measured
-------------------

``make slvt-trace-tile`` reads the synthesized netlist and the DEF of every
stage, and writes:

- ``slvt_stages.txt``: SLVT cells at each stage's output (tap, fill and
  decap cells left out, as in the SLVT check), with the cells that the stage
  turned into SLVT or back and the SLVT cells that it added, by kind and by
  unit. A cell's kind comes from the name that the adding step gives
  (``rebuffer`` and ``remap`` for timing repair, ``hold`` for hold buffers,
  ``input`` and ``output`` for port buffers, ``clkbuf`` for the tree). A
  cell of the netlist that was only resized stays ``logic``. Units follow
  the rule of the power tables: a named cell keeps its unit, any other takes
  the unit of the registers that drive it when they are of one unit, else
  that of what it reaches.
- ``slvt_slack.txt``: the worst setup slack at SS through each SLVT cell of
  the routed tile, on the router's extraction, and the class of that path.
  The cells then go to their LVT twins one at a time in the session, from
  the most slack down, and a swap is taken back when the tile's worst slack
  falls under 30 ps (or the worst slack as built, where that is less). A
  second pass goes on to a floor of 0. The database is not written.
- ``slvt_leakage.txt``: the leakage at TT of the SLVT cells and of their LVT
  twins in the same places, with the tile's total, on the libraries' default
  state probabilities.

Release 1.4 was measured on main's head (7c994b3) built in a build folder
of its own. Its synthesized netlist and ``final.def`` equal those of run
``release_1_4`` byte for byte. Release 1.3.1 was rebuilt from commit
257b554 in a worktree of its own. Its make target
``build/tile_eco/6_final.odb`` builds the 1.2 tile through its final stage
and then the 1.3 ECO on it, which is the 1.3.1 tile. The rebuilt
ECO tile has 22,307 cells and 1,202 in SLVT (5.4%), as in sign-off's
release run. For 1.3.1 the stages are therefore those of the 1.2 layout,
followed by the ECO.

Counts by stage
---------------

.. list-table:: SLVT cells at each stage's output (to SLVT, to LVT: cells of the stage before that the stage swapped; added: new SLVT cells)
   :header-rows: 1

   * - Stage
     - 1.4 SLVT
     - share
     - to SLVT
     - to LVT
     - added
     - 1.3.1 SLVT
     - share
     - to SLVT
     - to LVT
     - added
   * - synthesis
     - 714
     - 3.7%
     -
     -
     -
     - 730
     - 3.9%
     -
     -
     -
   * - 2_place_global
     - 132
     - 0.6%
     - 0
     - 541
     - 0
     - 140
     - 0.7%
     - 0
     - 546
     - 0
   * - 3_place_detail
     - 132
     - 0.6%
     - 0
     - 0
     - 0
     - 315
     - 1.5%
     - 175
     - 0
     - 0
   * - 4_cts
     - 3,083
     - 13.5%
     - 2,852
     - 2
     - 118
     - 2,279
     - 10.5%
     - 1,932
     - 48
     - 100
   * - 5_1_route_global
     - 3,083
     - 13.4%
     - 0
     - 0
     - 0
     - 867
     - 4.0%
     - 129
     - 1,474
     - 59
   * - 5_2_route_detail to final
     - 3,083
     - 13.4%
     - 0
     - 0
     - 0
     - 867
     - 4.0%
     - 0
     - 0
     - 0
   * - 1.3 ECO (1.3.1 final)
     -
     -
     -
     -
     -
     - 1,202
     - 5.4%
     - 37
     - 0
     - 298

The floorplan equals synthesis in both. Global placement sizes with SLVT
barred, so it turns most of synthesis's SLVT cells into LVT. The ECO stage
of the flow changed nothing in either layout.

By kind and unit
----------------

In the 1.4 tile 2,211 of the SLVT cells are cells of the netlist that the
tree stage resized, 821 are its timing repair buffers and rebuilt gates,
47 are port buffers and 4 are design repair buffers. No hold buffer and no
clock tree buffer is SLVT in either release.

.. list-table:: SLVT cells of the routed tile by kind (SLVT of cells)
   :header-rows: 1

   * - Kind
     - 1.3.1
     - 1.4
     - fixed flow
   * - netlist cells, resized
     - 855 of 11,725
     - 2,211 of 12,184
     - 406 of 12,412
   * - timing repair (buffers, inverters, rebuilt gates)
     - 343 of 1,691
     - 821 of 1,727
     - 27 of 1,484
   * - design repair buffers
     - 2 of 2
     - 4 of 4
     - 0 of 3
   * - port buffers
     - 2 of 673
     - 47 of 673
     - 1 of 673
   * - hold buffers
     - 0 of 633
     - 0 of 800
     - 0 of 696
   * - clock tree buffers
     - 0 of 691
     - 0 of 735
     - 0 of 735

.. list-table:: SLVT cells by unit, routed tile (SLVT of cells)
   :header-rows: 1

   * - Unit
     - 1.3.1
     - 1.4
   * - forward_acs
     - 650 of 4,795
     - 2,174 of 4,904
   * - scan enable tree
     - 111 of 267
     - 269 of 330
   * - sample_chain
     - 1 of 823
     - 171 of 793
   * - tap_control
     - 62 of 1,073
     - 133 of 956
   * - backward_acs
     - 20 of 1,584
     - 89 of 1,572
   * - branch_precompute
     - 5 of 287
     - 70 of 343
   * - llr_unit
     - 67 of 310
     - 70 of 344
   * - tile_sequencer
     - 6 of 1,342
     - 41 of 1,438
   * - reversal_buffer
     - 47 of 690
     - 34 of 936
   * - sample_store, tail_store, llr_chain
     - 1
     - 32
   * - llr_scale
     - 232 of 317
     - 0 of 47

In 1.3.1 the scale ECO brought 335 SLVT cells, 232 of them in
``llr_scale`` and 47 in the reversal buffer. In 1.4 the scaler is synthesized with the rest, and the
forward recursion holds 71% of the SLVT cells.

By slack and path class
-----------------------

Every SLVT cell of the routed 1.4 tile lies on a path with more than 30 ps
of setup slack at SS, because the tile's worst slack is +35.0 ps on the
router's extraction. The 269 cells of the scan enable tree are on no
functional path at all, since the functional mode holds ``scan_en`` at 0
and shift runs at 10 ns.

.. list-table:: SLVT cells of the routed tile by the class of their worst setup path at SS
   :header-rows: 1

   * - Class
     - 1.3.1
     - 1.4
     - 1.4, kept by the swap at 30 ps
   * - forward_tail
     - 373
     - 817
     - 247
   * - forward_g
     - 130
     - 665
     - 107
   * - forward_other
     - 121
     - 521
     - 61
   * - forward_acs
     - 79
     - 373
     - 78
   * - reversal_write
     - 335
     - 87
     - 0
   * - backward_step
     - 20
     - 97
     - 0
   * - chain_in
     - 2
     - 43
     - 0
   * - ends in the sample store (chain data)
     - 3
     - 171
     - 0
   * - other
     - 28
     - 40
     - 0
   * - scan enable tree (untimed)
     - 111
     - 269
     - 0
   * - **total**
     - **1,202**
     - **3,083**
     - **493**

Slack through the 1.4 SLVT cells: 1,678 between 30 and 100 ps, 1,136 over
100 ps, 269 untimed. Swapped one at a time, 2,590 of the 3,083 went to LVT
with every path kept at +30 ps or more (the worst slack then read +30.2 ps),
and a further 259, all in the forward classes, with every path kept
positive. All 3,083 in LVT miss by 96.2 ps at 106 endpoints, every one in
the forward recursion. On the rebuilt 1.3.1 tile the same test sent 769 of
1,202 to LVT at +30 ps, so 1.3.1 also carried about two thirds of its SLVT
cells where slack did not need them. The swaps were timed at SS only.
Because an LVT cell is slower, hold can only gain from them, but it was not
timed.

Leakage at TT
-------------

.. list-table:: Leakage of the tile at TT (mW)
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.4
     - Source
   * - SLVT cells
     - 0.0115 (1,202 cells)
     - 0.0273 (3,083 cells)
     - ``slvt_leakage.txt``
   * - the same cells as LVT twins
     - 0.0011
     - 0.0027
     - ``slvt_leakage.txt``
   * - tile, default state probabilities
     - 0.0475
     - 0.0616
     - ``slvt_leakage.txt``
   * - tile, every cell LVT
     - 0.0371
     - 0.0369
     - ``slvt_leakage.txt``
   * - tile, sign-off's power check on the workload
     - 0.0512
     - 0.0673
     - 1.3.1: run ``release_1_3`` (the 1.3 layout, which 1.3.1 keeps),
       by class in the 1.3 power record; 1.4: run ``release_1_4``

An SLVT cell leaks about ten times its LVT twin. The SLVT cells of 1.4 cost
0.0246 mW a tile over LVT (0.39 mW a macro), 1.4 leaks 0.0161 mW more than
1.3.1 on sign-off's check, and the trace's own figures give 0.0141 mW. The
SLVT cells' cost over LVT grew by 0.0142 mW (0.0104 to 0.0246), while the
tile with every cell in LVT leaks the same in both (0.037 mW), so the rise
is the SLVT alone. Leakage is under 1% of the tile's power.

Cause
-----

The clock tree stage repairs setup with a margin of 25 ps. Without the
option ``-few_cells``, which detailed placement already uses, the repair
sizes every cell for slack and area as soon as one endpoint fails, paths
that met included, and it takes SLVT wherever that gains. In 1.4 the tile
left the tree 50.7 ps short at 113 endpoints of the forward recursion, and
the repair resized 5,019 cells (``RSZ-0051 Resized 5019 instances: 614 up,
0 up match, 929 down, 3476 VT``), which turned 2,852 cells into SLVT. The
1.2 layout under 1.3.1 went through the same repair (+19.8 ps against the
25 ps margin, 1,932 cells to SLVT), but there the global routing repair
found the tile short of its own aim and sized every cell once more, which
took 1,474 of them back to LVT. In 1.4 that repair found no violation and
left the tree stage's choice as it stood. The rise from 5.4% to 13.4% is
therefore not a change of settings for SLVT. The tree of 1.4 left the
tile short of its margin, and no later stage happened to undo the full
sizing.

Fix
---

The repairs after the tree and at global routing now take ``-few_cells``
from the tool hooks, as detailed placement does, so SLVT goes only on paths
that still fail. Margins are unchanged. The tree stage now ends 37.1 ps
short at its own checkpoint, and the global routing repair closes the
forward recursion from -40.2 ps to +24.1 ps. It resized 320 cells (275 by
their threshold alone), and the stage turned 302 cells into SLVT.

The timing ECO after routing repairs only when setup or hold fails there,
which happened in neither layout, and the layout tool sizes every cell only
before detailed routing (``RSZ-9969``), so that stage is left as it is.

Other forms were tried on the same placement and not kept:

- ``repair_timing -recover_power 100`` after the tree's full repair: 10.1%
  SLVT after the tree, 12.2% routed, setup +32.1 ps.
- ``set_opt_config -spend_slack 1`` ahead of the tree's full repair: 10.7%
  after the tree, 13.1% routed, setup +33.1 ps.
- ``improve_placement`` after the tree stage's detailed placement, to win
  back some of the full repair's second placement: 1.9% less wire than the
  fix, 1.8% SLVT, setup +24.5 ps.
- With ``-few_cells`` at both stages, a global routing margin of 25 ps in
  place of 15 gave 2.3% SLVT and +27.7 ps, less slack than the margin of 15
  (+28.6 ps), so the margin stays.

With ``-few_cells`` after the tree only, the full sizing at global routing
put 1,065 cells into SLVT (5.2% routed, setup +37.2 ps), 886 of them over
30 ps by the swap test, so both stages take the option.

Before and after
----------------

The figures of the flow and of the trace are on the router's extraction,
SS for setup and FF for hold in the path classes, from
``make path-classes-tile`` and ``make slvt-trace-tile``.

.. list-table:: Tile, release 1.4 flow against the fixed flow
   :header-rows: 1

   * - Figure
     - 1.4
     - fixed
   * - cells, placed
     - 23,037
     - 22,917
   * - SLVT cells, share
     - 3,083, 13.4%
     - 434, 1.9%
   * - SLVT cells swapped to LVT with every path at the built worst slack
     - 2,590 (floor 30 ps)
     - 175 (floor 28.6 ps)
   * - worst setup at SS, flow's last report
     - +35.0 ps
     - +28.6 ps
   * - worst hold at SS, flow's last report
     - +7.1 ps
     - +12.1 ps
   * - forward_tail, forward_g, forward_acs, forward_other at SS
     - +35.0, +35.0, +66.7, +78.8 ps
     - +28.6, +28.6, +34.8, +45.0 ps
   * - backward_step, reversal_write, store_reads, chain_in at SS
     - +104.5, +152.9, +136.0, +43.4 ps
     - +60.7, +81.7, +117.1, +35.1 ps
   * - worst hold by class at FF (store_reads, chain_in, chain_out)
     - +10.6, +10.6, +10.9 ps
     - +10.3, +14.4, +11.1 ps
   * - leakage of the SLVT cells at TT
     - 0.0273 mW
     - 0.0037 mW
   * - tile leakage at TT, default states
     - 0.0616 mW
     - 0.0405 mW

The slack that SLVT had given to paths which met is gone: the forward
recursion keeps +28.6 ps at the router's extraction, and the backward step
and reversal writes lose about 44 and 71 ps that no target asked for.

Sign-off and the project's checks on the fixed tile
---------------------------------------------------

The fixed tile was signed off in part with
``signoff run signoff/mlse_tile.toml -j 4 --only power,slack,clocks,electrical
--out build/signoff_fix``, which passed all four groups (SIGNOFF PARTIAL, 3 of
3 power items, 30 of 30 slack, 10 of 10 clocks, 13 of 13 electrical). The
macro was laid out again on the fixed tile's views (``make final-top``,
``make views-top``), and sign-off extracted it with ``--only parasitics
--out build/signoff_top_fix``. The project's flat timing, clock and Liberty
checks then read both runs (``FLAT_TILE_RUN`` and ``FLAT_TOP_RUN``), and
``make checks`` passed on the routed levels (pins, floorplan, four-state
reset, scan shift through the tile's 4 chains and the macro's 65,
utilization and SLVT share). The 1.4 figures are those of run
``release_1_4``.

.. list-table:: Release 1.4 against the fixed flow
   :header-rows: 1

   * - Figure
     - 1.4 (``release_1_4``)
     - fixed
   * - tile power at TT, sign-off's check
     - 6.898 mW
     - 6.871 mW
   * - clock, sequential, combinational
     - 1.073, 1.820, 4.005 mW
     - 1.098, 1.827, 3.946 mW
   * - leakage
     - 0.0673 mW
     - 0.0418 mW
   * - tile setup at SS, TT, FF (func)
     - +44.1, +100.1, +129.1 ps
     - +36.4, +94.3, +127.4 ps
   * - tile hold at SS, TT, FF (func)
     - +9.2, +12.6, +9.7 ps
     - +13.5, +12.7, +9.6 ps
   * - tile clock arrival at SS, skew, port skew
     - 207.0, 20.5, 12.9 ps
     - 210.2, 20.8, 11.7 ps
   * - SLVT share, tile and macro (project's check)
     - 13.4%, 13.3%
     - 1.9%, 1.9%
   * - macro insertion at SS, TT, FF
     - 411.4, 311.0, 254.7 ps
     - 412.6, 312.4, 256.2 ps
   * - macro skew at SS, TT, FF
     - 26.0, 20.2, 18.1 ps
     - 25.7, 18.7, 19.6 ps
   * - neighbour skew at the tile clock pins, FF
     - 2.7 ps
     - 1.6 ps
   * - macro flat, setup at SS and hold at FF
     - +49.2, +10.3 ps
     - +33.3, +9.6 ps
   * - chain hops, flat hold at FF, between tiles and into tile 0
     - +31.0, +28.6 ps
     - +34.4, +26.9 ps
   * - Liberty views against flat timing, widest gap
     - 1.4 ps tile, 2.1 ps macro
     - 1.6 ps tile, 2.5 ps macro
   * - macro power at TT, sign-off's check
     - 113.18 mW
     - 112.71 mW
   * - macro setup at SS and hold at FF by views
     - +85.0, +11.9 ps
     - +61.4, +10.7 ps
   * - equivalence of the final netlist with the RTL
     - proved
     - proved (``make equiv-tile-final``)

Every 1.4 target still holds. The tile draws 0.028 mW less, 0.026 mW of it
leakage. The clock class rose by 0.025 mW with the same tree cells (209,
346, 12 and 168 buffers and 189 gates in both). In 1.4 the full repair
after the tree also placed the cells again (``DPL-9527 The cells were
placed again: wire -5.9%``), which shortened the leaf nets. The few-cell
repair does not, and ``make clock-power-tile STAGE=4_cts`` reads the store
entries' leaf nets at 12,407 um of half-perimeter against 10,630 um in 1.4
(2,548 fF of wire against 2,140 fF). Sign-off's power check of the macro
(``--only power,slack,clocks,electrical --out build/signoff_top_power``,
each tile counted with the whole tile run's 6.871 mW) reads 112.71 mW
against 113.18 mW in 1.4. The same run gives the macro's setup by views as
+61.4 ps against +85.0 ps, on a path of the top's own from ``rst_n`` to an
output register. The top was laid out again on the new views, and that path
does not pass through a tile.

Whole sign-off of the fixed tile
--------------------------------

``make signoff-tile THREADS=4`` (not on the release bars) then ran every
check on the fixed tile in 33 minutes::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 1.7955e+05, recorded as 1.7021e+05 (within 3.4e+03)
    SIGNOFF FAIL mlse_tile (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels

Every check of the design passed, the bench, mutants (30 of 30 and 17 of
20 control, the same survivors), DRC, LVS, IR drop (0.21%) and the faults
included. The record check compares the run with the figures that
``runs/signoff.csv`` holds for 1.4, and the fixed tile has 5.5% more wire
(179,549 um against 170,207 um, 280,862 vias against 265,629). That is the
second placement that the fix gives up. The tile's row of ``runs/signoff.csv``
must be recorded again (``SIGNOFF_ARGS=--record``) with the fix, or the
record check fails at every run.

``make signoff-top SIGNOFF_JOBS=4`` then ran the macro's whole sign-off on
the fixed tile's views in 53 minutes::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mlse_tile: build/signoff/mlse_tile/report.json says FAIL
    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: 0.061417, recorded as 0.084996 (within 0.02)
            fail wire_length_um: 78716, recorded as 80960 (within 1.62e+03)
    SIGNOFF FAIL mlse_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt

The macro fails only on the tile's record miss and on its own record, whose
setup and wire figures are those of the top laid out again (the path from
``rst_n`` above). Every other check passed, DRC, LVS, IR drop, the bench,
mutants, the power goal and the scale-table faults included.

In release 1.5
--------------

The fix went into release 1.5 with the spare cells and the stock tree. In
``release_1_5`` the tile holds 439 SLVT cells among its 22,828 functional
cells (1.9%) and the macro 7,024 of 368,634 (1.9%). Sign-off's tile leakage
at TT is 0.043 mW, against 0.067 mW in ``release_1_4``, and the tile draws
6.8785 mW in all. The forward tail and ACS classes read +24.8 and +36.5 ps
on the router's extraction, the tile's setup by sign-off +35.8 ps.

What was not run
----------------

- The release bars at either level, and a run after the records of
  ``runs/signoff.csv`` are written again. The fixed layouts are therefore
  not signed off by this record.
- The array trial and the routed column on the fixed views.
- Hold after the swap test. The swaps were timed at SS for setup only.
- The leakage figures of the trace use the libraries' default state
  probabilities. Sign-off's figures use the workload's activity.

Weaknesses
----------

- The clock tree stage now ends 37.1 ps short at its own checkpoint, and
  global routing closes the forward recursion. A figure read at
  ``4_cts``, as the power record reads the tree's measures, is taken on a
  tile that misses setup there.
- The repair on few cells still leaves SLVT that a path does not need: on
  the fixed tile 175 of the 434 SLVT cells went to LVT with every path kept
  at the built +28.6 ps.
- The full repair's second placement, which the fix gives up, had also
  shortened the wires by 5.9% and the clock leaf nets with them. The routed
  tile has 5.5% more wire, and the clock class costs 0.025 mW more a tile.
- The fix spends slack that SLVT had given. The tile's setup at SS falls
  from +44.1 to +36.4 ps at sign-off, the forward tail from +35.0 to
  +28.6 ps on the router's extraction, and the macro's flat setup from
  +49.2 to +33.3 ps.
- 1.3.1's lower share came from a repair at global routing that happened to
  run a full sizing again. Nothing in the 1.4 flow held the share down once
  the tree stage had chosen SLVT, and only the SLVT check at 25% would have
  caught a larger rise.

