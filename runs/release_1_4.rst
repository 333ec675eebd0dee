Release 1.4: the power recovery spin
====================================

Release 1.4 is commit 1cdbc60. It respins both levels for power as a
drop-in for release 1.3.1: the same pins, pin order, outlines, 1.000 ns
grade, latency of 140 cycles and LLRs at every code, with the 1.3.1 bench
and model, which the lock holds, unchanged. The LLR scale that 1.3 added as
an ECO is folded into the RTL, and three measures cut the power:

* the stores' write buses are isolated, so that the entries' D pins follow
  them only when their bank is written (the sample rows on the OR of their
  four row strobes, the metric, tail and reversal entries per bank of 12);
* 22 new clock gates take the 276 tap flops, the 10 scale code flops and
  the 40 insertion queue flops off the free clock, each open on its load,
  release or reset;
* the tile's clock tree places each gate at the centroid of its registers
  and aims its leaves at 45 ps of slew, so it has fewer buffers.

A fourth measure, power recovery of repair buffers after routing, was built
and taken out, because it saved 0.003 mW a tile against 0.113 mW planned
(specification, section Power recovery after routing).

One call of ``make signoff SIGNOFF_ARGS=--release RUN=release_1_4`` in a
clean clone of that commit, from an empty ``build/``, built both levels and
ran the whole sign-off on both configurations on the release bars, then the
project's checks, the hand-off and the array trial. It started at 19:48 and
ended at 20:46 (58 min on 15 cores), with a CI run beside it for its first 15 minutes::

    SIGNOFF PASS mlse_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt
    make signoff: every level signed off, every own check passed

In the same call every own check passed: flat timing, clocks, Liberty
agreement, scan shift, four-state reset, pins, floorplan, SLVT and
utilization on the routed levels; the hand-off folder, whose ``MANIFEST``
names release 1.4, commit 1cdbc60, this run and both verdicts; the array
trial and its routed column; the routed tile's proof against the RTL; the
proof of the tile against the folded 1.3.1 RTL in three steps, with its bad
copy failing; and the power assertions over the twelve bench runs with their
changed copies. The macro's goal on ``power_mw`` (at most 120.0) passed at
113.18 mW, and both levels' fault checks caught every fault (six scaler
faults at the tile, the two table faults of tile 3 at the macro).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (``release_1_4``)
     - Baseline (``baseline_1_4``)
     - 1.3.1 (``release_1_3_1``)
   * - macro power, sign-off's check, TT
     - 113.18 mW (8.25 pJ a symbol)
     - 136.94 mW
     - 137.8 mW (10.04 pJ)
   * - tile power, same basis
     - 6.898 mW
     - 8.387 mW
     - 8.439 mW
   * - the top's own cells
     - 2.81 mW
     - 2.75 mW
     - 2.72 mW
   * - tile setup at SS, hold (worst corner)
     - +44.1 ps, +9.2 ps at SS (+9.7 ps at FF)
     - +30.5 ps, +11.2 ps at FF
     - +45.5 ps, +9.7 ps at FF
   * - macro setup and hold by views
     - +85.0 ps, +11.9 ps at FF
     - +126.3 ps, +10.3 ps
     - +81.6 ps, +11.5 ps
   * - macro flat, setup at SS and hold at FF
     - +49.2 ps, +10.3 ps
     - not run
     - +40.2 ps, +9.8 ps
   * - chain hops, flat hold at FF
     - +31.0 ps between tiles, +28.6 ps into tile 0
     - not run
     - +42.1 ps, +29.5 ps
   * - clock insertion, skew (SS)
     - 411.4 ps, 26.0 ps
     - not run
     - 418.7 ps, 22.3 ps
   * - neighbour skew at FF
     - 2.7 ps
     - not run
     - 3.9 ps
   * - SLVT share, tile
     - 13.4%
     - not run
     - 5.4%
   * - IR drop, tile and macro
     - 0.24%, 0.82%
     - 0.20%, 1.00%
     - 0.21%, 1.00%
   * - tile cells, synthesized and placed
     - 19,432 and 23,037
     - 19,169 and 22,246
     - 19,169 and 22,307
   * - Liberty against flat, widest gap
     - 1.4 ps tile, 2.1 ps macro
     - not run
     - 1.8 ps, 1.9 ps
   * - array trial through the views, setup SS and hold FF
     - +90.6 ps, +33.1 ps
     - not run
     - +106.2 ps, +29.0 ps

The per-measure gains, the clock gating, glitch and operating-point figures
are in ``runs/power_1_4.rst``. The measures together saved 23.76 mW on the
macro against the baseline, against 23.6 mW planned. Store isolation met
its plan, the clock gates fell 15% short of theirs, the tree's own saving
read as a small cost once the gated leaf nets are counted to measure 2, and
power recovery after routing was taken out.

What the power cost
-------------------

* Hold: the tile's worst hold moved from +9.7 ps at FF to +9.2 ps at SS (a
  chain input into a sample row register, whose gate now sits at its rows'
  centroid), and the chain hops' flat hold at FF from +42.1 to +31.0 ps,
  because the new tree has fewer, more loaded leaves and 4 ps more skew at
  SS. Every hold target is still met.
* SLVT: the tile's share rose from 5.4% to 13.4%, within the 25% cap. Its
  cause was not traced.
* Setup: the tile's worst setup is +44.1 ps against +45.5 ps in 1.3.1, and
  the macro's views read +85.0 ps against +81.6 ps.

Mutants and coverage
--------------------

The sign-off draws on the 1.4 RTL: tile 30 of 30 and 17 of 20 control
mutants, macro 28 of 30 and 18 of 20; lines 100% at both levels, branches
99.5%. The survivors are those of the 1.3 draws with the same reasons
(``runs/mutants.rst``), with new numbers: tile 93, 97 and 111, macro 18, 27,
95 and 105. The branch left is the sequencer's implicit else of a released
entry, which the entry gates make unreachable and the power assertions check
(``runs/power_assertions.rst``).

Not run or not judged here
--------------------------

* Glitch power is not in sign-off's figure; the timed replay of tile 0 puts
  it at 2.24 mW on 7.33 mW in one window (an estimate, ``runs/power_1_4.rst``).
* The baseline's flat timing, clocks, Liberty agreement and array trial were
  not run, because the baseline stopped at sign-off's power check.
* The full-rate operating point of the macro reads 120.2 mW on the project's
  draw (an estimate over a steady window); the target is judged on sign-off's
  whole run.
