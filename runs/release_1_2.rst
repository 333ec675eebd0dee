Release 1.2: clean make signoff at 130742a, the 1.000 GHz grade
================================================================

Release 1.2 closes the same RTL as 1.1 at 1.000 ns instead of 1.111 ns, on the
same outlines and pins. ``speed_trial`` timed the 1.1 tile at the new period by
path class and found that the unchanged RTL closes once synthesized and
repaired for it, so no RTL change was made. ``mesh_1`` strengthened the top's
grid for the higher current, ``signoff_5`` and ``signoff_6`` recorded both
levels' new figures, and ``neighbour_skew`` traced the neighbour skew that
rose in 1.1.

We ran ``make signoff SIGNOFF_ARGS=--release RUN=release_1_2`` once, in the
project's own checkout at 130742a, from a clean working tree and an empty
``build/``. The one call rebuilt both levels from the RTL, ran the whole
sign-off on the tile and then on the macro on the release bars, with the lock
and the record compared, then the project's checks on the routed levels, the
hand-off folder and the array trial (39 minutes)::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: every level signed off, every own check passed

The record check passed at both levels (17 of 17 and 18 of 18 figures, against
the rows of ``signoff_5`` and ``signoff_6``), and the lock check passed on the
macro bound of 126,038.4 um2. Every own check passed in the same call::

    PIN MATCH PASS
    RESET X PASS
    SCAN SHIFT PASS: 65 chains, 107908 flops
    UTILIZATION PASS
    SLVT PASS
    FLAT TIMING PASS: func at SS
    FLAT TIMING PASS: func at FF
    CLOCK PASS: FF
    LIBERTY PASS: macro view at FF in shift
    HANDOFF PASS: 19 files in build/array_trial/good/handoff, each in SHA256SUMS
    ARRAY TRIAL PASS: 5 stacked instances, views at SS, TT, FF, port budgets met

The hand-off folder names the commit, the run and both verdicts, and its SDC
carries the new period::

    commit 130742a4948edaafc077a762da4cfc055a65302b
    run release_1_2
    create_clock -name clk -period 1000.000 [get_ports {clk}]

Figures, 1.1 against 1.2
------------------------

The 1.1 column is ``release_1_1`` (88765b3). Path classes of the tile are read
by ``flow/tile/path_classes.tcl`` on the routed tile with the layout tool's
extraction (1.1 at its own period, ``speed_trial``). Power parts are the
sign-off command's groups, each tile's from its own run, summed over sixteen
tiles and the top; for 1.1 they come from ``--only power`` runs on the 1.1
layouts rebuilt from 4f392f9, which gave the same totals as ``release_1_1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - period, func, SS
     - 1.111 ns
     - 1.000 ns
   * - throughput, 768 symbols per 56 cycles
     - 12.34 GSym/s
     - 13.71 GSym/s
   * - tile setup slack, SS / TT / FF
     - +64.3 ps at SS
     - +45.6 / +101.9 / +132.8 ps
   * - tile hold slack, SS / TT / FF
     - +10.3 ps at FF
     - +21.7 / +17.1 / +9.7 ps
   * - macro setup slack by views, SS / TT / FF
     - +153.3 / +281.6 / +350.5 ps
     - +81.6 / +197.9 / +259.1 ps
   * - macro hold slack by views, SS / TT / FF
     - +34.6 / +19.2 / +11.5 ps
     - +34.3 / +19.2 / +11.5 ps
   * - flat timing of the routed macro, all paths, func
     - setup +60.8 ps at SS, hold +10.3 ps at FF
     - setup +40.9 ps at SS, hold +9.8 ps at FF
   * - forward step, tail half / ACS half
     - +51.3 / +69.7 ps
     - +32.7 / +48.6 ps
   * - other forward registers, backward step
     - +75.6 / +133.4 ps
     - +46.7 / +82.7 ps
   * - LLR unit, store reads
     - +203.2 / +177.5 ps
     - +153.2 / +88.4 ps
   * - tile chain ports, west in / east out
     - +328.2 / +212.3 ps (800 / 311 ps outside)
     - +284.7 / +146.4 ps (720 / 280 ps outside)
   * - macro input and output paths, flat, setup at SS
     - not recorded
     - +239.3 / +105.5 ps (522 / 412 ps inside)
   * - worst chain hop between tiles, flat, hold at FF
     - +60.3 ps
     - +42.1 ps (LLR hop, tile 7 to tile 8)
   * - input stage to tile 0, flat, hold at FF
     - +36.0 ps
     - +29.6 ps
   * - clock insertion, latest register, SS / TT / FF
     - 430.6 / 326.0 / 267.4 ps
     - 418.6 / 317.3 / 260.5 ps
   * - macro skew, SS / TT / FF
     - 35.3 / 23.4 / 21.7 ps
     - 23.4 / 20.0 / 21.0 ps
   * - neighbour skew at the tile clock pins, SS / TT / FF
     - 5.1 / 4.2 / 3.6 ps
     - 5.7 / 4.5 / 3.9 ps (tiles 7 and 8)
   * - port registers from the mean arrival
     - 14.3 ps
     - 6.7 ps
   * - static IR drop at the top, VDD / VSS (share 1.5%)
     - 1.40% / 0.72%
     - 0.98% / 0.79%
   * - static IR drop in the tile, VDD / VSS (share 0.5%)
     - 0.19% / 0.19%
     - 0.20% / 0.23%
   * - power at TT, workload, macro
     - 120.6 mW: clock 17.2, sequential 45.6, combinational 57.8 (leakage 0.64 of it)
     - 135.0 mW: clock 19.7, sequential 50.6, combinational 64.7 (leakage 0.75 of it)
   * - power at TT, tile
     - 7.38 mW
     - 8.27 mW
   * - energy per symbol
     - 9.77 pJ
     - 9.84 pJ
   * - SLVT share, tile / macro
     - 1.8% / 1.8% (6,240 of 349,366)
     - 4.0% / 3.9% (13,872 of 354,196)
   * - tile cells, synthesized / placed
     - 18,503 / 21,634
     - 18,808 / 21,922
   * - top cells, synthesized / placed
     - 1,165 / 3,222
     - 1,165 / 3,444
   * - tile utilization, floorplan / routed
     - 59.5% / 65.4%
     - 59.9% / 66.0%
   * - die area, tile / macro
     - 6,928.4 / 126,038.4 um2
     - 6,928.4 / 126,038.4 um2
   * - DRC, windows drawn at the macro, judged markers
     - 263 of 1,312, none
     - 263 of 1,312, none
   * - Liberty view against flat timing, widest gap, both modes
     - macro 2.7 ps, tile 1.7 ps
     - macro 1.9 ps, tile 1.8 ps
   * - scan chains of a tile, flops
     - 1,685 / 1,680 / 1,683 / 1,667
     - 1,709 / 1,696 / 1,682 / 1,628
   * - array trial, pitch and worst slack through the views
     - 164.16 um, setup +216.4 ps at SS, hold +16.6 ps at FF
     - 164.16 um, setup +105.1 ps at SS (outputs; inputs +154.5), hold +29.0 ps at FF

Both grades keep 6,715 scan flops a tile and the top's chain of 468. The
longest chain is now 1,709 flops, so a load at 100 MHz takes 17.1 us. The
macro's 1.0 GHz power is 12% above 1.1 for 11% more symbols, so the energy
per symbol rose by 0.7%.

The tightest hop hold fell from +60.3 to +42.1 ps. It is the LLR hop from
tile 7 to tile 8, where the neighbour skew of 5.7 ps at SS (3.9 ps at FF) sits
(``neighbour_skew``). The other hops between tiles read +45.2 to +56.9 ps at
FF, so the
resynthesized tile's chain paths also lost some hold margin against 1.1. We
did not trace that further; every hop keeps over 40 ps at FF.

Not checked
-----------

The sign-off command's notes are those of ``release_1_0b``, which lists each
with what covers it, with these figures for 1.2:

- rtl, tile: 40 of 20,475 compare points rest on 20,000 random cycles (48 in
  1.1). ``make equiv-tile-final`` on this run's ``build/tile/final.v``, run
  after the release at the same commit, ended ``Verdict: EQUIVALENT (exit
  0)``, with registers free and ``scan_en`` at 0. It proves equality at the
  tile's outputs, not point by point.
- ir, macro: static, with ideal supplies at the 384 VDD and 432 VSS points of
  the bump model, which is that of 1.1. The analysis reports each tile at its
  centre, and the mesh was shaped with that in view (``mesh_1``).
- power: the activity comes from a run without cell delays, so glitch power
  is left out.
- drc: the deck ran on 36 of the tile's 75 windows and 263 of the macro's
  1,312, and 15,146 and 596,025 markers in rules that stock blocks also break
  were not judged.
- lvs: ASAP7 has no LVS deck, so metal and vias were traced to the cells' and
  tiles' pins, and no device was extracted.
- Mutants: 30 of 30 and 17 of 20 at the tile, 29 of 30 and 16 of 20 at the
  macro. The survivors are those listed in ``mutants``. The RTL did not
  change, so neither mutants nor coverage were run on new RTL.
- No RTL change was made, so no equivalence proof against the 1.1 RTL was
  needed or run.
- The array trial routes no chip wire, so the channel under each instance is
  still sized by track count only.
