Release 1.5: spare cells for metal-only changes
===============================================

Release 1.5 is commit 51577c2. It is release 1.4 with spare cells in the
base layers of both levels, so that a later functional or timing fix can be
made by rewiring spares in the metal layers alone. It is a drop-in for 1.4:
the same RTL, bench and model, pins, pin order, outlines, 1.000 ns grade,
latency of 140 cycles and LLRs. Three further changes came with the new
layout:

* the tile's spare stage runs the flow's global placement and sets 31 spare
  groups off the forward recursion's footprint, and the strip gets 16
  groups every 50 um (specification, section Spare cells);
* the timing repair after the clock tree and at global routing changes only
  the cells of failing paths, which takes the tile's SLVT share from 13.4%
  to 1.9% (``slvt_1_5``);
* the tile's tree takes the tree builder's own slew aim again, after both
  trees were compared on the release placement (``tree_1_5``).

One call of ``make signoff SIGNOFF_ARGS=--release RUN=release_1_5`` in a
clean clone of that commit, from an empty ``build/``, built both levels and
ran the whole sign-off on both configurations on the release bars, then the
project's checks, the hand-off and the array trial. It started at 01:19 and
ended at 02:17 (58 min on 15 cores), with a CI run beside it for its first 15 minutes::

    SIGNOFF PASS mlse_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SPARES PASS: 31 groups, 434 spares
    SPARES PASS: 16 groups, 224 spares
    SCAN SHIFT PASS: 65 chains, 108068 flops, 512 spare flops on none
    make signoff: every level signed off, every own check passed

In the same call every own check passed: the spare check of both levels on
the routed databases, flat timing, clocks, Liberty agreement, scan shift,
four-state reset, pins, floorplan, SLVT and utilization; the hand-off folder,
whose ``MANIFEST`` names release 1.5, commit 51577c2, this run and both verdicts; the array trial and its routed column;
the routed tile's proof against the RTL; the proof of the tile against the
folded 1.3.1 RTL in three steps, with its bad copy failing; and the power
assertions with their changed copies. The macro's goal on ``power_mw`` (at
most 120.0) passed at 112.90 mW, and both levels' fault checks caught every
fault. The figures were recorded first by the same call with ``--record``
in run ``record_1_5`` at 6dc361a, whose layouts the release repeats
(the final DEFs of both levels and the tile's GDS are equal byte for byte, and every sign-off figure is equal but the simulation times).

The same call ran again on 2026-12-25, from 03:10 to 04:01 (51 min), in a
clean clone of 51577c2 on a new machine of the same kind with the same tool
versions, with a CI run beside it. It gave the same two verdicts on the
same checks, and every own check, the hand-off and the array trial passed
again. The 31 figures that ``signoff.csv`` records came out equal to their
recorded rounding, and so did the own checks' figures that were compared
(neighbour skew, Liberty gaps, flat hold).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (``release_1_5``)
     - 1.4 (``release_1_4``)
   * - macro power, sign-off's check, TT
     - 112.90 mW (8.23 pJ a symbol)
     - 113.18 mW (8.25 pJ)
   * - tile power, same basis, and its leakage
     - 6.8785 mW, 0.043 mW
     - 6.898 mW, 0.067 mW
   * - tile setup SS, hold SS and FF
     - +35.8 ps, +10.1 and +10.2 ps
     - +44.1 ps, +9.2 and +9.7 ps
   * - forward tail and ACS classes, router's extraction, SS
     - +24.8 and +36.5 ps
     - +35.0 and +66.7 ps
   * - macro setup and hold by views
     - +106.0 ps, +6.6 ps (shift, FF)
     - +85.0 ps, +11.9 ps
   * - macro flat setup SS, hold FF (func, shift)
     - +30.1 ps, +9.5 and +8.3 ps
     - +49.2 ps, +10.3 ps
   * - chain hops, flat hold at FF, between tiles and into tile 0
     - +36.8 and +23.2 ps
     - +31.0 and +28.6 ps
   * - insertion SS, TT, FF
     - 419.4, 317.4, 260.4 ps
     - 411.4, 311.0, 254.7 ps
   * - skew SS, TT, FF
     - 29.6, 21.8, 22.5 ps
     - 26.0, 20.2, 18.1 ps
   * - neighbour skew at FF (SS)
     - 5.3 ps (7.6 ps)
     - 2.7 ps (4.0 ps)
   * - SLVT share, tile and macro
     - 1.9%, 1.9%
     - 13.4%, 13.3%
   * - IR drop, tile and macro (VDD, VSS)
     - 0.18%, 0.23%; 0.82%, 0.65%
     - 0.19%, 0.24%; 0.82%, 0.66%
   * - Liberty against flat, widest gap
     - 1.7 ps tile, 2.4 ps macro
     - 1.4 ps, 2.1 ps
   * - tile cells, synthesized and functional placed
     - 19,432 and 22,828
     - 19,432 and 23,037
   * - macro functional cells
     - 368,634
     - 372,006
   * - array trial through the views, setup SS and hold FF
     - +122.8 ps, +33.1 ps
     - +90.6 ps, +33.1 ps

Every target of 1.4 holds at every corner and mode. Setup and the forward
classes read lower than in 1.4 because the repair after the tree no longer
sizes the whole tile up when one path fails. That sizing had bought slack
on paths that did not need it, with SLVT cells (``slvt_1_5``). The
macro's worst hold through the views fell to +6.6 ps, and the neighbour
skew at FF rose to 5.3 ps. Both are within their bounds. This record first
placed that hold path in a shift hop of the input stage, beside the strip's
first spare group, without a trace. The trace (``hold_skew_1_5``) found the
scan enable's path from its pin to ``overrun_q``, with no spare on it or
next to it, and strip repair wires beside the trunk's west half for the
skew.

Spares
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Strip
   * - groups (x1, x2)
     - 31 (19, 12)
     - 16 (8, 8)
   * - cells and area
     - 434, 58.15 um2
     - 224, 30.33 um2
   * - share of the functional cell area
     - 1.47% of 3,966 um2 (cap 1.5%)
     - not judged
   * - starting utilization
     - 60.8% functional, 61.7% with the spares
     -
   * - farthest functional cell outside the recursion from a group
     - 19.7 um (a clock buffer), none beyond 20 um
     -
   * - nearest group of the other drive class
     - within 28.9 um (bound 40 um)
     - drive classes in turn along the strip
   * - widest step between groups
     -
     - 50.3 um
   * - distance from a group's clock gate to the nearest free-clock root leaf
     - 0.1 to 27.0 um, mean 6.5 um, over 44 root leaves
     - 6.0 to 181.6 um, over 13 root leaves
   * - that leaf's latency against the mean of the registers, SS
     - -87.7 to +4.1 ps
     - -101.2 to +6.5 ps
   * - leakage at TT (mean over input states)
     - 0.33 uW
     - 0.18 uW

The macro holds 7,168 spares, 960.7 um2 and 5.5 uW of leakage, none of them
counted in its functional cells. The spare check compared every spare of
the routed databases with the spare stage's record and found each one in
place, unresized, tied and fixed.

The nearest root leaf of 26 of the 31 tile groups runs early against the
register mean, by up to 88 ps, because the root tree's leaves sit above the
clock gates, whose delay the gated registers add. A used spare flop on
such a leaf would need the hold check of its change, and a flop in the
strip may need a long tap. This is reported, as the specification asks, and
judged by the change that uses a spare.

The tile's spare stage went through three versions on the way
(``spares_layout``). A second global placement round fixed groups moved the
recursion over three of them, a placement region round the recursion cost
10.6% of wire, and a group set on the footprint's edge ended inside the
routed footprint, which the spare check caught. The stage now
keeps a bin of margin round the footprint, lets a group added for a single
cell stand in that ring only where nothing else reaches the cell, and counts
each signal pin as the port buffer that placement puts there.

Tree and SLVT
-------------

Both trees were built from one placement of the 1.5 tile and held every
target. The stock slew aim drew 6.8785 mW a tile at sign-off's check and
the 45 ps aim of 1.4 drew 6.9324 mW, outside the 0.02 mW band, so 1.5 takes
the stock aim. The 45 ps aim kept more hold (+20.8 against +10.1 ps in the
tile at SS). Sign-off's clock class read the same within 0.002 mW, so the
difference lies in the repair after the tree. The root leaves' reach did not
separate the trees (``tree_1_5``).

The SLVT trace found every 1.4 SLVT cell chosen by the repair after the
tree, which sized every cell of the tile once one endpoint failed and took
SLVT where that gained, on paths that met too. 2,590 of the 3,083 SLVT cells
went back to LVT with every path above +30 ps. The repair now changes only
the cells of failing paths, and the tile's leakage at TT fell from 0.067 to
0.043 mW (``slvt_1_5``).

Operating points and glitches
-----------------------------

``make power-points`` and ``make power-glitch`` ran on the build of the
repeated release call (51577c2), with the power scripts of 79d8f42. Those
had stopped at the first spare flop, whose clock is tied off, and now count
the spares as a unit of their own. The tile's tables add up to sign-off's
6.8785 mW, of which the 434 spares hold 0.6 uW of leakage. The operating
points are estimates on the bench's workload at each rate, without glitch
power, with the macro counted as sixteen times tile 0 as sign-off counts it:

.. list-table:: Macro power at TT by operating point (mW)
   :header-rows: 1

   * - Point
     - 1.5
     - 1.4
   * - sign-off's own activity (check's basis)
     - 112.90
     - 113.18
   * - full rate, 48 beats in 56 cycles
     - 120.00
     - 120.2
   * - chip feed, 46.48 beats
     - 117.64
     - 117.9
   * - half rate, 24 beats
     - 67.86
     - 68.3
   * - idle, clock running
     - 14.69
     - 15.6

The timed replay of tile 0 over cycles 448 to 1,791 of seed 1, the window
and draw of the 1.4 glitch rule, matched the recorded outputs in every
cycle, and its settled changes equal the run without delays on all 24,486
nets::

    REPLAY cycles 448 to 1791 dumped, 1344 cycles compared, 0 output bits differ
    NETS 24486, settled changes differ from the run without delays on 0
    GLITCH total               24486   7149.16   4427.21    61.5%   7.3105   9.6849  +2.3745

Glitch power is 2.374 mW on the window's zero-delay 7.311 mW (1.4: 2.237 on
7.327 mW), an estimate. Read against the rule that 1.4 was held to, it may
be at most 2.505 + (8.835 - 7.311) / 10 = 2.658 mW, so it keeps 0.283 mW of
room. The rise of 0.137 mW is mostly in the two recursions (forward 1.506
against 1.423 mW, backward 0.506 against 0.456 mW). The repair after the
tree now sizes far fewer of their cells (``slvt_1_5``), which is the likely
cause, but we did not trace the rise to cells.

``make power-stages`` on the same build gives tile 0 at each stage of the
1.5 layout on the harness's draw (estimates, mW), beside 1.4's
(``power_1_4``):

.. list-table:: Tile 0 by stage, 1.5 against 1.4 (whole workload, mW)
   :header-rows: 1

   * - Class
     - ``3_place_detail``
     - ``4_cts``
     - ``6_final``
   * - clock network
     - 0.2267 (0.2267)
     - 1.1197 (1.1046)
     - 1.0917 (1.0698)
   * - flop clock pins
     - 0.8393 (0.8393)
     - 0.8266 (0.8222)
     - 0.8260 (0.8222)
   * - flop data
     - 0.9384 (0.9384)
     - 0.9486 (0.9474)
     - 0.9420 (0.9377)
   * - combinational
     - 3.8352 (3.8350)
     - 3.8777 (3.9327)
     - 3.8988 (3.9231)
   * - leakage
     - 0.0360 (0.0354)
     - 0.0401 (0.0668)
     - 0.0426 (0.0671)
   * - tile
     - 5.8757 (5.8748)
     - 6.8126 (6.8737)
     - 6.8011 (6.8198)

The placed tiles draw the same, spares included (0.6 uW). From the tree on,
the stock tree's network costs 0.015 to 0.022 mW more than 1.4's, and the
repair on failing paths alone saves 0.055 mW of combinational power and
0.027 mW of leakage at the tree stage, which is where 1.5 gains.

What was not run
----------------

* No spare was used. The first metal-only change and its base-layer check
  are the next job.
* Sign-off's antenna check does not apply, since the kit's technology rules
  hold no antenna figures, and ASAP7 has no LVS deck.
* The tree comparison ran sign-off's power, slack and clock groups on each
  tree, not the whole sign-off of the tree that was not kept.
