Macro ECO of release 1.3 (top_eco_1)
====================================

The LLR scale of release 1.3 changes the tile alone, so the macro keeps its
routed 1.2 layout and only takes the ECO'd tile in place of the 1.2 tile.
``flow/top_eco/eco.tcl`` reads the 1.2 macro's ``final.def`` with the kit's
LEFs and the ECO'd tile's abstract, checks that all 16 tiles bind to that
abstract with every signal pin connected, and writes ``build/top_eco/``
``final.odb``, ``final.def``, ``final.v`` and ``final_pg.v``. The GDS, the
parasitics, the abstract, the Liberty views, the hand-off SDCs, the pin list
and the flat timing then come from the 1.2 scripts with the ECO'd tile's
views. ``make top-eco`` takes 45 s.

The ECO'd tile keeps the 1.2 abstract byte for byte, so no wire of the top
had to move. Its netlist holds 10 more flops (6,725) and 385 more cells.

Frozen start
------------

The first sign-off run of the frozen check stopped before it compared
anything::

    ERROR frozen       0 of 1 items passed, 1 s
            error run: frozen.start is the final layout itself

The DEF that the ECO writes equals the 1.2 macro's ``final.def`` byte for
byte, because no cell, net or shape of the top changes and a DEF does not
carry the abstracts of the macros it places. The check compares the two files
by content. Sign-off therefore reads a database that OpenROAD writes from that
DEF with the ECO'd tile's abstract in it (``final_openroad.odb``, named as
``files.odb``). The layout tool's own database cannot serve there, since
OpenROAD does not read it (``incompatible database schema revision 0.139 >
0.129``). With the 1.2 ``final.def`` as the start, the check then compared all
that it keeps::

    PASS  frozen       23 of 23 items passed, 26 s

The kept kinds are netlist, placement, clock tree, pins, pin order and
outline, with the layers M1 to M9 and the vias V1 to V8. Each reports no
change, and every figure of the check is 0 (cells added, removed, resized and
moved, nets rerouted), so ``except`` lists nothing.

Runs
----

.. list-table::
   :header-rows: 1

   * - Tile
     - Run
     - Result
   * - 1.2 tile's views as a stand-in
     - sign-off groups logic, timing, layout, lvs, function and project, each
       with its own ``--out``
     - logic, timing and lvs passed. layout passed but for power and ir, and
       function failed, because the design file then ran the 1.2 bench on the
       patched RTL (below). project can judge goals and record only in a
       whole run.
   * - 1.2 tile's views as a stand-in
     - ``make checks-eco``, with the 1.2 tile's run and the top's timing run
       as the sign-off runs
     - every check passed, with the 1.2 release's figures (flat setup +40.9
       ps at SS, hold +9.8 ps at FF)
   * - a first ECO'd tile of the tile ECO's build
     - groups logic, timing, layout, lvs, function, and ``make checks-eco``
       with a timing run of that tile
     - all passed but power and ir, which need the tile's own whole run
   * - the ECO'd tile of the tile's sign-off run (``final.def`` 7afef2f6)
     - ``make signoff-top-eco SIGNOFF_ARGS=--record``, then ``make checks-eco
       handoff-eco array-trial-eco handoff-eco-bad RUN=top_eco_1``
     - SIGNOFF PASS, and every own check passed

The stand-in runs failed the bench in every run, for instance::

    fail run/test=workload: BENCH FAIL, after: MISS cycle 146: LLR segment 0
    beat 0, symbol 0 (stream symbol 8) expected 7df got 5d7

The 1.2 bench fills bits 127:64 of a configuration beat at random, so the
patched RTL took random scale codes (31 left as 23, code 2). The patched bench,
which holds bit 64 low in the 1.2 runs, came with the bench's own change, and
with it the function group passed on the first ECO'd tile.

The top's design file names the patched tile RTL, and the levels check holds
it to the RTL of the tile's own run. That run was made on the tile ECO's
restructured scaler, so this branch takes that change of ``llr_scale.v``
(e75aaa4) as it stands.

The whole run, with the ECO'd tile's run PASS in its ``report`` folder::

    PASS  frozen       23 of 23 items passed, 26 s
    PASS  ir           2 of 2 items passed, 408 s
    PASS  drc          3 of 3 items passed, 2762 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

One call
--------

Once the tile ECO's targets had joined this branch, ``make eco-levels
THREADS=4 SIGNOFF_JOBS=4 RUN=top_eco_2`` ran every 1.3 step in one call on the
same 1.2 build, in 83 minutes. The 1.2 tile's last stage was named as made
(``-o``), because ``tools/tools.mk``, which the 1.2 synthesis stamp sums,
had gained a line since that build and would have rebuilt the 1.2 tile
first. The call rebuilt the
ECO'd tile byte for byte as the copy above (``final.def``, ``final.v`` and
GDS), and both runs compared their figures with the record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mlse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make eco-levels: both ECO levels signed off, every own check passed

The macro's figures equal those of the first whole run, and the tile ECO's own
proof in the same call ended ``Verdict: EQUIVALENT (exit 0)``.

Figures
-------

The 1.2 column is the 1.2 build of 9b7239a (the same layouts as
``release_1_2``), with its own sign-off runs and its own checks. Flat timing is
the own check on sign-off's netlists and parasitics, in functional mode; TT
was run for both releases with ``check-flat-timing-func-TT``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - macro setup slack by views, SS / TT / FF
     - +81.6 / +197.9 / +259.1 ps
     - +81.6 / +197.9 / +259.1 ps
   * - macro hold slack by views, SS / TT / FF
     - +34.3 / +19.2 / +11.5 ps
     - +34.3 / +19.2 / +11.5 ps
   * - flat timing, all paths, setup at SS / TT / FF
     - +40.9 / +192.0 / +244.9 ps
     - +40.2 / +192.0 / +247.6 ps
   * - flat timing, all paths, hold at SS / TT / FF
     - +27.5 / +17.2 / +9.8 ps
     - +27.8 / +17.2 / +9.8 ps
   * - macro input and output paths, flat, setup at SS
     - +239.3 / +105.5 ps
     - +239.4 / +116.4 ps
   * - worst chain hop between tiles, flat, hold at FF
     - +42.1 ps (LLR hop, tile 7 to tile 8)
     - +42.1 ps (the same hop)
   * - input stage to tile 0 / tile 15 to the output stage, flat, hold at FF
     - +29.6 / +64.9 ps
     - +29.5 / +65.0 ps
   * - clock insertion, latest register, SS / TT / FF
     - 418.6 / 317.3 / 260.5 ps
     - 418.7 / 317.4 / 260.5 ps
   * - macro skew, SS / TT / FF
     - 23.4 / 20.0 / 21.0 ps
     - 22.3 / 18.7 / 21.1 ps
   * - neighbour skew at the tile clock pins, SS / TT / FF
     - 5.7 / 4.5 / 3.9 ps
     - 5.7 / 4.5 / 3.9 ps
   * - static IR drop at the top, VDD / VSS (share 1.5%)
     - 0.98% / 0.79%
     - 1.00% / 0.80%
   * - static IR drop in the tile, VDD / VSS (share 0.5%)
     - 0.20% / 0.23%
     - 0.20% / 0.21%
   * - power at TT, workload, macro / tile
     - 135.0 / 8.27 mW
     - 137.8 / 8.44 mW
   * - Liberty view against flat timing, widest gap, both modes
     - macro 1.9 ps, tile 1.8 ps
     - macro 1.9 ps, tile 1.8 ps
   * - DRC, windows drawn at the macro, judged markers
     - 263 of 1,312, none (596,025 in stock rules)
     - 263 of 1,312, none (597,292 in stock rules)
   * - SLVT share, tile / macro
     - 4.0% / 3.9%
     - 5.4% / 5.3%
   * - scan chains of a tile, flops
     - 1,709 / 1,696 / 1,682 / 1,628
     - 1,711 / 1,704 / 1,682 / 1,628
   * - frozen check of the macro, cells added, removed, moved / nets rerouted
     - not applicable
     - 0, 0, 0 / 0
   * - array trial, worst slack through the views
     - setup +105.1 ps at SS (outputs; inputs +154.5), hold +29.0 ps at FF
     - setup +106.2 ps at SS (outputs; inputs +153.2), hold +29.0 ps at FF

Slack by views at the macro did not change at any corner. Flat, the output
paths read 10.9 ps more setup slack at SS, and the rest moved by under 3 ps;
the output paths' gain is a new port reference register, not a change of
the layout (traced in ``timing_shifts_1_3``). The macro's power rose by 2.8
mW, 16 tiles at 0.17 mW each, and the VDD drop with it by 0.02 points. The 1.3
hand-off folder names release 1.3, the ECO and four verdicts, all SIGNOFF
PASS, and the routed column of the array trial passed on it too.

Not checked
-----------

- ``make signoff`` was not run. The 1.2 levels came from a build of 9b7239a,
  and ``eco-levels`` ran on it.
- The runs were on the project bars, not ``--release``.
- The sign-off command's notes are those of ``release_1_2``. DRC ran on 263 of
  the macro's 1,312 windows, ir is static with ideal supplies at the bump model,
  and lvs traces metal and vias to the tile's pins without looking inside.
- Mutants at the macro: 28 of 30 and 16 of 20, with a survivor in the scaler
  (``scaled`` bit 3 of one tile stuck at 0), which the tile's own runs judge.
