Sign-off 5: the 1.000 ns tile, figures recorded
===============================================

The tile's period and slack move with the 1.000 ns grade, so we wrote its
rows of ``runs/signoff.csv`` in a run of its own. In the project's checkout,
with the content of commit 85f44bb (period 1.000 ns in both SDCs and design
files, chain budgets of 720 and 280 ps, the tile outline set by the floorplan
script), we ran ``make tile`` and then ``make signoff-tile
SIGNOFF_ARGS=--record``::

    PASS  slack        30 of 30 items passed
    PASS  power        3 of 3 items passed
        period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns
    PASS  ir           2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A first run of the same tile, before the outline fix, failed the die-area
goal and the record (the outline was 48.816 um wide, see ``speed_trial``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``release_1_1``)
     - 1.2 (this run)
   * - period
     - 1.111 ns
     - 1.000 ns
   * - setup slack, worst mode and corner
     - +64.3 ps
     - +45.6 ps (SS)
   * - hold slack, worst mode and corner
     - +10.3 ps
     - +9.7 ps (FF)
   * - synthesized cells
     - 18,503
     - 18,808
   * - placed cells
     - 21,634
     - 21,922
   * - cell area, routed utilization
     - 4,228.0 um2, 65.4%
     - 4,265.1 um2, 66.0%
   * - wire length
     - 147,233 um
     - 157,493 um
   * - power at TT, workload
     - 7.38 mW
     - 8.27 mW (clock 1.20, sequential 3.11, combinational 3.96, leakage 0.05)
   * - IR drop at TT
     - 0.19%
     - 0.23%

The bench figures (768 symbols per 56 cycles, latency 140, spread 0), the
die and core area and the timed endpoints are unchanged. Sign-off reads the
tile's clock at 218.2 ps of insertion at SS, with 16.5 ps of skew. The bench and the
workload ran at 1.000 ns, as the power check reports. Mutants: 100% of the
draw at the tile and 17 of 20 control mutants, which is a time-bounded
figure of this machine.
