Power of release 1.3: the tile by unit, clock gating and glitches
=================================================================

Sign-off gives the routed 1.3 tile 8.44 mW and the macro 137.8 mW at TT on
the sustained workload, but only as totals and as three classes. We split
the tile's figure by RTL unit and by class, traced every register's clock
back to its gate, counted the clock edges at which a register keeps its
value, and measured the glitch power that the zero-delay activity leaves
out. The measured build is release 1.3, commit e485a7e, the build folder of
run ``release_1_3``. Every figure is at TT (0.70 V, 25 C) with a 1.000 ns
clock, on the layout, TT parasitics and activity that sign-off's power check
read in that run.

``make power-tile POWER_FROM=FOLDER`` writes the tables of the first sections
from the sign-off outputs in ``FOLDER/signoff/mlse_tile_eco`` (by default the
project's own ``build/``). ``make power-glitch`` adds the timed replay. Both
write under ``build/power/tile/``. The scripts are in ``flow/power/`` and the
simulator's options in ``tools/power.mk``. The figures below come from the
scripts as committed with this record, run on the ``release_1_3`` folder.

How the tile was measured
-------------------------

- **Power by cell.** ``tile_power.tcl`` repeats the power check's steps in
  OpenROAD: the TT libraries, the check's own database, its TT parasitics,
  its port loads and drivers, and its activity file, which sets the density
  and duty of every pin from the check's zero-delay run of the bench's
  workload on the routed netlist (tile 0 of the macro bench, 2,199 cycles
  from time 0). The power of each cell is read with ``sta::instance_power``,
  as the check reads it. The check read the RVT libraries too, which no cell
  of the tile uses.
- **Flop clock pins.** A second pass sets the density of every register pin
  but ``CLK`` to zero and keeps its duty, so that the state conditions of the
  Liberty tables keep their weights. What is left of the register's internal
  power is the part drawn by its clock pin. The rest of its internal power
  and the switching of its output net is the data part.
- **Classes.** Clock network: every cell on the clock tree from the ``clk``
  port through buffers and clock gates to the register clock pins, with its
  internal power and the switching of the net it drives. Flop clock pins and
  flop data as above. Combinational: internal and switching power of every
  other cell. Leakage of every cell stands apart.
- **Units.** The netlist is flat. A cell is mapped in this order:
  instance names that synthesis kept (``u_forward_acs.*`` and the like, with
  the flops and the clock gates), the ECO's cells (``scale_*``, and the
  ``u_llr_scale`` flops) to ``llr_scale``, the reset register ``reset_q`` to
  ``mlse_tile``, the clock tree and the clock gates to rows of their own,
  then every other cell by its cones. A cell whose inputs are reached only
  from registers of one unit takes that unit. Otherwise it takes the unit of
  the register data inputs, gate enables and output ports that it reaches,
  when they are of one unit, and else the unit that it reaches most often.
  The buffers of ``scan_en`` form a row of their own.
- **Clock gates.** Each register's clock pin is traced back through buffers
  to the first clock gate or to the ``clk`` port. A gate's open fraction is
  the toggle rate of its gated clock over that of its clock input.
- **Edges at which D equals Q.** A register sees ``density(CLK) / 2`` rising
  edges a second and changes its output ``density(QN)`` times. Without cell
  delays an output changes at most once an edge and only at an edge, so the
  difference is exactly the rate of edges at which D equals Q. The clock pin
  power at those edges is the register's clock pin power times that share.
  The leaf net's share (the power of the buffer driving the register's clock
  net, split evenly over the cells on that net) is given beside it, as an
  estimate.
- **Glitches.** The bench's workload runs on the patched RTL in the
  simulator, and ``tile_trace.sv`` records tile 0's ports every cycle. The
  routed netlist, with the kit's cell models and an SDF that OpenSTA writes
  from the check's TT parasitics, replays them (``tile_replay.sv``) and
  compares its outputs with the recorded ones in every cycle. A window of
  1,344 cycles (24 periods of 56, cycles 448 to 1,791, all in the steady
  full rate) is dumped. ``vcd_activity.py`` counts every transition of each
  net in the window, and separately the changes of the value each net holds
  as the next edge comes, which is what a run without delays counts. The
  same replay without delays is run too, and its transitions must equal the
  settled changes on every net. Both activities go through
  ``tile_power.tcl`` again, and the difference is the glitch power.

Tile by unit and class
----------------------

Sign-off's activity, in mW. Cells are the tile's 22,307 cells, fill, decap
and tap cells left out (they draw nothing in the check's table).

.. list-table:: Routed tile at TT, sign-off's workload activity (``release_1_3``)
   :header-rows: 1

   * - Unit
     - Cells
     - Clock network
     - Flop clock pins
     - Flop data
     - Combinational
     - Leakage
     - Total
     - Share
   * - ``sample_chain``
     - 822
     -
     - 0.126
     - 0.122
     - 0.538
     - 0.001
     - 0.787
     - 9.3%
   * - ``tap_control``
     - 1,073
     -
     - 0.356
     - 0.000
     - 0.005
     - 0.002
     - 0.363
     - 4.3%
   * - ``sample_store``
     - 3,004
     -
     - 0.026
     - 0.367
     - 0.127
     - 0.006
     - 0.527
     - 6.2%
   * - ``branch_precompute``
     - 285
     -
     - 0.085
     - 0.130
     - 0.138
     - 0.000
     - 0.353
     - 4.2%
   * - ``forward_acs``
     - 4,794
     -
     - 0.155
     - 0.163
     - 1.979
     - 0.009
     - 2.306
     - 27.3%
   * - ``metric_store``
     - 2,353
     -
     - 0.058
     - 0.356
     - 0.044
     - 0.005
     - 0.463
     - 5.5%
   * - ``tail_store``
     - 3,101
     -
     - 0.073
     - 0.403
     - 0.125
     - 0.007
     - 0.609
     - 7.2%
   * - ``backward_acs``
     - 1,582
     -
     - 0.133
     - 0.131
     - 0.584
     - 0.001
     - 0.850
     - 10.1%
   * - ``llr_unit``
     - 309
     -
     - 0.029
     - 0.018
     - 0.136
     - 0.001
     - 0.184
     - 2.2%
   * - ``llr_scale`` (the ECO's cells)
     - 317
     -
     - 0.013
     - 0.000
     - 0.055
     - 0.003
     - 0.071
     - 0.8%
   * - ``reversal_buffer``
     - 642
     -
     - 0.011
     - 0.109
     - 0.056
     - 0.003
     - 0.179
     - 2.1%
   * - ``llr_chain``
     - 1,534
     -
     - 0.012
     - 0.011
     - 0.036
     - 0.002
     - 0.060
     - 0.7%
   * - ``tile_sequencer``
     - 1,342
     -
     - 0.154
     - 0.062
     - 0.262
     - 0.002
     - 0.480
     - 5.7%
   * - ``mlse_tile`` (reset register and its buffers)
     - 24
     -
     - 0.001
     - 0.000
     - 0.002
     - 0.000
     - 0.003
     - 0.0%
   * - ``scan_en`` buffers
     - 267
     -
     -
     -
     - 0.000
     - 0.005
     - 0.005
     - 0.1%
   * - clock gates (167 ICGx1)
     - 167
     - 0.098
     -
     -
     -
     - 0.001
     - 0.098
     - 1.2%
   * - clock tree buffers
     - 691
     - 1.099
     -
     -
     -
     - 0.003
     - 1.103
     - 13.1%
   * - **tile**
     - **22,307**
     - **1.197**
     - **1.232**
     - **1.874**
     - **4.085**
     - **0.051**
     - **8.439**
     - 100%

The forward recursion is over a quarter of the tile, almost all of it
combinational. The clock network and the flop clock pins together take
2.43 mW, 29% of the tile. Three findings stand out:

- The 276 tap registers in ``tap_control`` sit on the free clock and draw
  0.356 mW at their clock pins, although they change only when a segment
  loads its taps.
- The flop arrays' data power (``sample_store``, ``metric_store``,
  ``tail_store``, ``reversal_buffer``: 1.23 mW) is nearly all D-pin internal
  power. Each store's write bus reaches the D pin of every entry, and the
  pins of all entries see the bus toggle, written or not: the metric
  store's 1,536 D pins toggle 0.36 times a cycle on average, its outputs
  0.007 times. The data part of the arrays' flops is 0.346 (sample), 0.327
  (metric), 0.346 (tail) and 0.108 mW (reversal) in internal power alone.
- The sample chain's combinational power (0.54 mW) is mostly buffers that
  carry the chain across the tile: its input and output port buffers
  (0.21 mW), 131 repair buffers (0.15 mW) and 130 hold buffers (0.06 mW).

Reconciliation with sign-off
----------------------------

The cells add up to 8.4394 mW, sign-off's tile figure to the fourth decimal,
and each of the 46,601 cells of the check's cell table is within 1.5e-12 W
of ours. Sign-off's three classes follow from ours without a remainder:

.. list-table:: Sign-off's classes (``release_1_3``, mW)
   :header-rows: 1

   * - Sign-off's class
     - Sign-off
     - Ours
   * - clock
     - 1.2009
     - clock network 1.1970 plus its leakage 0.0039
   * - sequential
     - 3.1255
     - flop clock pins 1.2319, flop data 1.8741, flop leakage 0.0195
   * - combinational
     - 4.1130
     - combinational 4.0852 plus its leakage 0.0278

``tile_tables.py`` fails when the units add up to more than 2% off
sign-off's figure, when a cell has no unit, or when a pin lacks the check's
activity. It was seen to fail on a copy of the check's report with the tile
figure raised by 5%::

    TOTAL 8.4394 mW, sign-off 8.8614 mW, -4.762%
    FAIL units add up to 8.4394 mW, sign-off's tile figure is 8.8614 mW

How cells were mapped
---------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells
   * - instance name kept by synthesis (flops, clock gates), the ECO's
       ``scale_*`` cells and ``reset_q``
     - 7,026
   * - clock tree buffers, traced from ``clk``
     - 691
   * - clock gates
     - 167
   * - reached only from registers of one unit
     - 3,780
   * - reaching registers, gate enables or ports of one unit
     - 10,369
   * - reaching several units, the one reached most often
     - 7
   * - buffers of ``scan_en``
     - 267
   * - **mapped**
     - **22,307**

The cone rules follow connections, not the RTL's module borders, and a few
groups land in the neighbour of their RTL module:

- The reversal buffer's beat read multiplexer is reached from the buffer's
  entries and from the sequencer's beat counter, so it counts by what it
  reaches, the LLR chain register. Of the 770 cells that ``llr_chain``
  takes by that rule, 576 are reached from the buffer's entries: this
  multiplexer and the chain's insert multiplexer behind it.
- The decode of the store write slots and of the gate enables is reached
  only from the sequencer's registers, so it counts to ``tile_sequencer``,
  while the RTL writes the enables in each store.
- The fanout buffers of each LLR bit into the reversal buffer (47 cells)
  count to ``reversal_buffer``.

``build/power/tile/signoff/mapping.csv`` lists the unit and the rule of every
cell.

Clock gating
------------

Of the 6,725 registers, 6,288 sit behind one of the 167 clock gates and 437
on the free clock. No gate sits behind another. The open fractions are
given for the steady full rate (the replay's window without delays) and, in
brackets, over the check's whole run, which holds reset, fill and drain.

.. list-table:: Registers and clock power by unit, sign-off's activity (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - Free clock
     - Gates
     - Gates open, steady (whole run)
     - Gates and their buffers
     - Flop clock pins
     - At edges with D = Q
   * - ``sample_chain``
     - 137
     - 128 (``data_q``)
     - 9
     - 1
     - 85.7% (78.6%)
     - 0.061
     - 0.126
     - 0.066
   * - ``tap_control``
     - 276
     - 0
     - 276
     - 0
     -
     - 0
     - 0.356
     - 0.356
   * - ``sample_store``
     - 1,552
     - 1,552
     - 0
     - 14
     - rows 0.5%, read registers 100% and 98.2%
     - 0.031
     - 0.026
     - 0.013
   * - ``branch_precompute``
     - 80
     - 80
     - 0
     - 2
     - 100% forward, 98.2% backward
     - 0.044
     - 0.085
     - 0.047
   * - ``forward_acs``
     - 121
     - 112
     - 9 (``start_q``, ``tail_valid_q``)
     - 1
     - 100% (91.7%)
     - 0.082
     - 0.155
     - 0.096
   * - ``metric_store``
     - 1,568
     - 1,568
     - 0
     - 49
     - entries 1.8%, read register 85.7%
     - 0.062
     - 0.058
     - 0.034
   * - ``tail_store``
     - 1,920
     - 1,920
     - 0
     - 48
     - entries 1.8%, read register 85.7%
     - 0.085
     - 0.073
     - 0.049
   * - ``backward_acs``
     - 128
     - 128
     - 0
     - 2
     - 98.2% (90.1%)
     - 0.083
     - 0.133
     - 0.082
   * - ``llr_unit``
     - 32
     - 32
     - 0
     - 1
     - 85.7% (78.6%)
     - 0.014
     - 0.029
     - 0.020
   * - ``llr_scale``
     - 10
     - 0
     - 10
     - 0
     -
     - 0
     - 0.013
     - 0.013
   * - ``reversal_buffer``
     - 576
     - 576
     - 0
     - 48
     - 1.8% (1.6%)
     - 0.030
     - 0.011
     - 0.007
   * - ``llr_chain``
     - 193
     - 192 (``data_q``)
     - 1
     - 1
     - 5.4% (4.9%) in tile 0
     - 0.006
     - 0.012
     - 0.007
   * - ``tile_sequencer``
     - 131
     - 0
     - 131
     - 0
     -
     - 0
     - 0.154
     - 0.131
   * - ``mlse_tile``
     - 1
     - 0
     - 1
     - 0
     -
     - 0
     - 0.001
     - 0.001
   * - root tree (buffers above every gate)
     -
     -
     -
     -
     -
     - 0.703
     -
     -

The sample store's rows open for 4 beats in every 56 cycles (0.5% each), and
each of the 48 metric, 47 tail and 48 reversal entries once a segment. The
gated part of the tree is small: the 155 entry and row gates and their
buffers draw 0.14 mW together. The root tree, which also clocks the 437
free-running flops and the 167 gate inputs, draws 0.70 mW.

Registers clocked in every cycle at the full rate, and why the RTL does so:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Clocked
     - Reason in the RTL
   * - ``tap_control``: pending, captured, forward and backward tap sets
     - 276
     - free clock
     - written through an enable in the data path with a synchronous reset
       to the default taps; only the flop arrays use clock gates
   * - ``tile_sequencer``: pass counters, pipeline valid and index, banks,
       time, insertion and overrun registers
     - 91
     - free clock
     - they advance every cycle while a segment is in flight, which is
       always at the full rate, and reset synchronously
   * - ``tile_sequencer``: insertion queue (entry times, erase and valid
       bits, pointers)
     - 40
     - free clock
     - written once a segment through an enable, with a synchronous reset
   * - ``llr_scale``: pending, captured, forward, backward and LLR copies
     - 10
     - free clock
     - the ECO added them with an enable and a synchronous reset, as the taps
   * - ``sample_chain``: valid, type, tile, beat, waiting
     - 9
     - free clock
     - the chain's tags follow every cycle and reset synchronously
   * - ``forward_acs``: ``start_q``, ``tail_valid_q``
     - 9
     - free clock
     - the segment start select is registered every cycle
   * - ``llr_chain.valid_q``, ``reset_q``
     - 2
     - free clock
     - chain valid and the reset register
   * - ``forward_acs`` loop (alpha, G, history), ``branch_precompute``
       forward P, ``sample_store`` forward read
     - 160
     - 56 of 56 cycles
     - the forward pass takes one step a cycle, and at the full rate a new
       segment starts as the last one ends
   * - ``backward_acs`` (beta, branch metrics), backward P, backward read
     - 176
     - 55 of 56 cycles
     - the backward pass, likewise

The clock power at edges where D equals Q is 0.920 mW of flop clock pins,
21.3% of the tile's clock and sequential power (4.323 mW), or 1.320 mW and
30.5% with the leaf nets' share (0.400 mW, an estimate). Over the steady
full rate (the replay's window without delays, seed 1 of our simulator) it
is 0.964 mW and 1.385 mW of 4.476 mW, 21.5% and 30.9%. The count is exact
for a run without delays. The two windows bound the effect of reset, fill
and drain in the check's run, and both count a different channel draw from
the other (see Not measured). The largest single part is the tap registers'
0.356 mW, idle at 99.98% of their edges. The datapath registers that are
clocked every step keep their value at 49% to 66% of their edges (forward
history 49%, alpha 61%, G 66%, branch metrics 61%, beta 62%, P 55%).
``arrays.csv`` gives every flop array.

Glitches
--------

The routed netlist replayed tile 0's ports with the TT delays of its layout
and with none. In both runs all 1,344 cycles of outputs equal the recorded
RTL outputs, and the settled changes of the timed run equal the transitions
of the run without delays on all 23,895 nets. The simulator annotated all
22,307 cells and every cell delay of the SDF, and reported one timing check,
a setup check 65 ps after time 0, before reset and long before the window::

    REPLAY cycles 448 to 1791 dumped, 1344 cycles compared, 0 output bits differ
    NETS 23895, settled changes differ from the run without delays on 0

Both checks were seen to fail on a bad input. A trace with one output bit
changed in cycle 500 gave ``1 output bits differ``, which stops the make
rule, and the timed run's transitions given in place of the run without
delays gave ``settled changes differ from the run without delays on 9421``
and exit 1.

.. list-table:: Tile 0 over 1,344 cycles at the full rate, with and without delays (estimate)
   :header-rows: 1

   * - Unit
     - Nets
     - Transitions a cycle, timed
     - without delays
     - Extra
     - Power without delays, mW
     - with delays, mW
     - Glitch power, mW
   * - ``forward_acs``
     - 5,374
     - 3,739.5
     - 1,960.4
     - 90.8%
     - 2.488
     - 4.072
     - 1.584
   * - ``backward_acs``
     - 2,112
     - 1,587.4
     - 848.0
     - 87.2%
     - 0.904
     - 1.426
     - 0.522
   * - ``metric_store``
     - 2,353
     - 147.0
     - 78.3
     - 87.7%
     - 0.497
     - 0.563
     - 0.066
   * - ``llr_unit``
     - 352
     - 181.9
     - 124.4
     - 46.2%
     - 0.201
     - 0.262
     - 0.062
   * - ``tile_sequencer``
     - 1,342
     - 160.2
     - 137.0
     - 17.0%
     - 0.508
     - 0.550
     - 0.041
   * - ``sample_store``
     - 3,004
     - 188.0
     - 144.0
     - 30.6%
     - 0.567
     - 0.606
     - 0.038
   * - ``reversal_buffer``
     - 642
     - 21.9
     - 18.9
     - 15.6%
     - 0.196
     - 0.225
     - 0.030
   * - ``llr_scale``
     - 317
     - 51.9
     - 38.1
     - 36.2%
     - 0.076
     - 0.096
     - 0.020
   * - ``tail_store``
     - 3,101
     - 147.3
     - 126.8
     - 16.2%
     - 0.550
     - 0.569
     - 0.019
   * - ``branch_precompute``
     - 345
     - 164.5
     - 141.0
     - 16.7%
     - 0.379
     - 0.395
     - 0.016
   * - ``llr_chain``
     - 1,534
     - 41.2
     - 37.9
     - 8.6%
     - 0.065
     - 0.068
     - 0.003
   * - ``tap_control``
     - 1,108
     - 3.6
     - 1.8
     - 100%
     - 0.363
     - 0.366
     - 0.002
   * - clock gates
     - 167
     - 26.1
     - 26.1
     - 0
     - 0.100
     - 0.102
     - 0.001
   * - ``sample_chain``
     - 822
     - 342.6
     - 342.4
     - 0.1%
     - 0.858
     - 0.858
     - 0.000
   * - clock tree, ``mlse_tile``, ``scan_en`` buffers, input ports
     - 1,322
     - 271.8
     - 271.8
     - 0
     - 1.146
     - 1.146
     - 0.000
   * - **tile**
     - **23,895**
     - **7,074.9**
     - **4,296.8**
     - **64.7%**
     - **8.898**
     - **11.303**
     - **2.405**

Glitches add 2.40 mW, 27% over the window's zero-delay 8.90 mW. Nets count
to the unit of the cell that drives them. Almost all of it (2.11 mW) is in
the two recursions, whose carry-save compares and select decodes see their
operands arrive at different times within each step. The backward recursion
registers its 16 branch metrics and still shows 87% extra transitions,
against 91% in the forward loop, which computes them within the step, so the
extra transitions come from the add, compare and select behind the branch
metrics rather than from the metrics themselves. By cell the forward unit's
glitch power is led by its full adders (0.28 mW), inverters (0.20 mW) and
XOR and XNOR gates (0.24 mW).

The figure is an estimate. The cell models pass a pulse only when it is at
least as wide as the delay of the gate's path (inertial delay), so narrower
glitches are dropped, and OpenSTA charges every transition that passes with
the full energy of a transition at the timer's slew, so partial swings are
overcharged. The delays are TT alone, without IR drop or crosstalk. The SDF
holds the late values of the timer's delays, which are up to about 5% above
its early values, and 334 of its 76,537 wire delays carry no late value and
were taken as zero. The inputs change 350 ps after each edge at the tile's
pins, where a neighbour's chain register would drive them, so glitches that
arrive on the tile's inputs are not modelled. The window is tile 0 at seed 1
of our simulator, whose channel draw differs from the check's (see Not
measured). Its zero-delay power, 8.898 mW, agrees with the 8.896 mW that
the operating points give for the same simulator, seed and rate.

Operating points
----------------

We measured the routed 1.3 tile and the macro at four operating points
besides the power check's own run: the full rate in steady state, the chip's
feed rate, half the full rate, and idle. Every figure is at TT (0.70 V,
25 C) with a 1.000 ns clock, on the routed databases of release 1.3 and the
power check's own TT parasitics. The activity comes from simulations without
cell delays, so glitch power is left out, as in the signed-off figure, and
every figure here is an estimate in that sense.

Method
~~~~~~

- **Activity.** The patched bench's ``workload`` run, with the routed tile
  netlist in all sixteen tile places as in the power check, built through the
  simulator's Verilator front end (``SIM_VERILATE``) with a main of our own
  (``flow/power/activity_main.cpp``). The main writes SAIF for the nets of
  each tile instance, one level deep, so the ports inside the cell models are
  left out. A second build runs the routed top netlist over the tiles' RTL
  and records the top's own nets. The bench's seed and the simulator's are 1
  unless another is named.
- **Window.** Two runs of the same seed stop at the start and at the end of
  the window, and ``saif_window.py`` takes their difference, so the fill
  after reset and the drain are left out. The running points use 30 input
  periods (1,680 cycles) from cycle 283, when tile 0 has taken five segments.
  The idle window is 448 cycles long and starts 200 cycles after the last
  beat of a full-rate run, to which the bench appends 12 periods without a
  beat (``+idle_periods=12``). The point "whole run" is one run from time 0
  to the bench's end, the power check's own basis.
- **Power.** ``point_power.tcl`` reads every TT library that the power check
  reads, the final DEF, the check's TT SPEF and the functional SDC with the
  clock propagated. Each net's density and duty go to every pin on it, and
  ``report_power`` gives OpenSTA's clock, sequential and combinational groups,
  which are the check's classes. Each group holds its own leakage, which is
  also given alone. Every pin was annotated at every point (99,758 in a tile,
  19,078 in the top).
- **Macro.** The power check scales the tile: its note on the macro reads
  "each mlse_tile counts with the 8.439 mW of its own run", and that run
  records tile 0 of the macro bench. Its cell table of the top gives the tile
  instances no power, because their Liberty view carries none, so the
  macro's 137.8 mW is the top's own 2.72 mW plus sixteen times 8.439 mW. We
  keep that basis, with the top's own cells from a run of the routed top
  netlist at each point, and also give the sixteen tiles each from its own
  activity ("flat").
- ``make power-points`` runs all of it and writes
  ``build/power/points/points.tsv``, with each point's reports under
  ``build/power/points/POINT/``.

.. list-table:: Operating points
   :header-rows: 1

   * - Point
     - Bench plusargs
     - Sample beats per 56 cycles in the window
     - Symbols into the macro
     - Window (cycles)
   * - full rate
     - ``+beats=48`` (the default)
     - 48.00
     - 13.71 GSym/s
     - 283 to 1963
   * - chip feed
     - ``+beats=46.48``
     - 46.50
     - 13.29 GSym/s
     - 283 to 1963
   * - half rate
     - ``+beats=24``
     - 24.00
     - 6.86 GSym/s
     - 283 to 1963
   * - idle
     - ``+beats=48 +idle_periods=12``
     - 0
     - none
     - 2219 to 2667
   * - whole run
     - ``+beats=48``, one run to the end
     - 44.06
     - 12.59 GSym/s
     - 0 to 2199

The bench spreads 46.48 beats a period as periods of 46 and 47, and the 30
periods of the window hold 1,395 beats, which is 46.50 a period, 0.04% above
the chip's feed rate.

Tile by class
~~~~~~~~~~~~~

Tile 0, in mW. The energy per symbol is the tile's power over its sixteenth
of the symbol rate.

.. list-table::
   :header-rows: 1

   * - Point
     - Clock
     - Sequential
     - Combinational
     - of which leakage
     - Total
     - pJ a symbol
   * - power check, whole run (``release_1_3``)
     - 1.201
     - 3.126
     - 4.113
     - 0.051
     - 8.439
     - 10.73
   * - whole run
     - 1.201
     - 3.029
     - 4.070
     - 0.051
     - 8.300
     - 10.55
   * - full rate
     - 1.239
     - 3.241
     - 4.416
     - 0.051
     - 8.896
     - 10.38
   * - chip feed
     - 1.225
     - 3.161
     - 4.331
     - 0.051
     - 8.717
     - 10.50
   * - half rate
     - 1.009
     - 1.924
     - 2.243
     - 0.051
     - 5.176
     - 12.08
   * - idle
     - 0.774
     - 0.590
     - 0.051
     - 0.064
     - 1.415
     - none

At idle a tile still draws 16% of its full-rate power: the ungated part of
its clock tree (0.77 mW) and the clock pins of the registers that no gate
holds (most of the 0.59 mW). Tile power is close to linear in the rate: the
line through idle and the full rate gives 5.16 mW at half rate, against 5.18
measured, and 8.66 mW at the feed rate, against 8.72.

By unit we use the tile tables' own mapping of cells to units (their
``mapping.csv``, copied from their run on the power check's activity), which
``make power-points-units`` applies to tile 0 at every point
(``build/power/points/units.tsv``). ``clock_tree`` and ``clock_gates`` are
the tile's clock network. The forward recursion is the largest unit at every
running point. At idle, ``tap_control`` keeps its 0.36 mW, because its tap
registers run on the free clock, and with the clock network it makes up most
of the idle figure.

.. list-table:: Tile 0 by unit (mW)
   :header-rows: 1

   * - Unit
     - Check's activity, whole run
     - Whole run
     - Full rate
     - Chip feed
     - Half rate
     - Idle
   * - ``sample_chain``
     - 0.787
     - 0.789
     - 0.857
     - 0.830
     - 0.442
     - 0.018
   * - ``tap_control``
     - 0.363
     - 0.364
     - 0.363
     - 0.363
     - 0.361
     - 0.359
   * - ``sample_store``
     - 0.527
     - 0.522
     - 0.566
     - 0.553
     - 0.288
     - 0.006
   * - ``branch_precompute``
     - 0.353
     - 0.349
     - 0.379
     - 0.368
     - 0.190
     - 0.001
   * - ``forward_acs``
     - 2.306
     - 2.294
     - 2.489
     - 2.454
     - 1.275
     - 0.032
   * - ``metric_store``
     - 0.463
     - 0.459
     - 0.497
     - 0.487
     - 0.255
     - 0.006
   * - ``tail_store``
     - 0.609
     - 0.506
     - 0.550
     - 0.528
     - 0.272
     - 0.007
   * - ``backward_acs``
     - 0.850
     - 0.832
     - 0.903
     - 0.878
     - 0.455
     - 0.003
   * - ``llr_unit``
     - 0.184
     - 0.185
     - 0.200
     - 0.195
     - 0.100
     - 0.003
   * - ``llr_scale``
     - 0.071
     - 0.071
     - 0.076
     - 0.074
     - 0.046
     - 0.016
   * - ``reversal_buffer``
     - 0.179
     - 0.179
     - 0.195
     - 0.189
     - 0.100
     - 0.003
   * - ``llr_chain``
     - 0.060
     - 0.061
     - 0.065
     - 0.063
     - 0.033
     - 0.004
   * - ``tile_sequencer``
     - 0.480
     - 0.482
     - 0.508
     - 0.503
     - 0.343
     - 0.178
   * - ``mlse_tile``
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.002
   * - ``scan_enable``
     - 0.005
     - 0.005
     - 0.005
     - 0.005
     - 0.005
     - 0.005
   * - ``clock_gates``
     - 0.098
     - 0.098
     - 0.100
     - 0.100
     - 0.086
     - 0.068
   * - ``clock_tree``
     - 1.103
     - 1.103
     - 1.139
     - 1.125
     - 0.922
     - 0.707
   * - **total**
     - **8.440**
     - **8.300**
     - **8.896**
     - **8.717**
     - **5.176**
     - **1.415**

Macro by point
~~~~~~~~~~~~~~

In mW. "Check's basis" is sixteen times tile 0 plus the top's own cells, as
the power check counts it. "Flat" takes every tile from its own activity.
"Flat, wired" also takes off each tile's port load of 10 fF, which its SDC
puts on every output, and adds the top's nets that the tiles drive (see
Reconciliation).

.. list-table::
   :header-rows: 1

   * - Point
     - Clock
     - Sequential
     - Combinational
     - of which leakage
     - Check's basis
     - pJ a symbol
     - Flat
     - Flat, wired
     - pJ a symbol, flat, wired
     - Tiles, lowest and highest
   * - power check, whole run
     - 19.8
     - 50.9
     - 67.1
     - 0.8
     - 137.8
     - 10.94
     - not counted
     - not counted
     - none
     - not counted
   * - whole run
     - 19.8
     - 49.3
     - 66.4
     - 0.8
     - 135.5
     - 10.77
     - 141.6
     - 138.7
     - 11.02
     - 8.30 (tile 0), 9.06 (tile 14)
   * - full rate
     - 20.4
     - 52.8
     - 72.1
     - 0.8
     - 145.2
     - 10.59
     - 152.1
     - 149.0
     - 10.87
     - 8.90 (tile 0), 9.80 (tile 15)
   * - chip feed
     - 20.2
     - 51.5
     - 70.6
     - 0.8
     - 142.3
     - 10.71
     - 148.4
     - 145.3
     - 10.94
     - 8.72 (tile 1), 9.51 (tile 15)
   * - half rate
     - 16.7
     - 31.4
     - 36.7
     - 0.8
     - 84.8
     - 12.37
     - 88.5
     - 86.9
     - 12.67
     - 5.18 (tile 0), 5.64 (tile 14)
   * - idle
     - 12.8
     - 9.7
     - 1.0
     - 1.0
     - 23.5
     - none
     - 23.5
     - 23.5
     - none
     - 1.41, 1.41

The tiles differ by up to 10% at the full rate, and the spread grows with the
tile's place in the row. Tile ``t`` forwards the LLR beats of tiles 0 to
``t`` on its LLR chain, so its chain register and its east outputs toggle
about ``t + 1`` times as often as tile 0's. At the full rate the LLR chain
flops take 0.025 mW in tile 0, 0.176 mW in tile 7 and 0.340 mW in tile 15.
The sample chain carries every beat in every tile and adds no spread. Tile 0
is therefore the least loaded tile, and sixteen times tile 0 is 4.6% below the
sixteen tiles counted flat (142.3 against 149.2 mW at the full rate). At idle
all tiles are equal.

We ran every point at the macro level rather than scaling it. The runs show
that a scaling would have served: the line through idle and the full rate
gives 84.4 mW at half rate (84.8 measured) and 141.4 mW at the feed rate
(142.3 measured), on the check's basis.

Macro by part
~~~~~~~~~~~~~

The top's own cells are mapped to parts by ``top_parts.py``, from the routed
top netlist: registers by name, the clock tree from the clock port through
buffers and clock gates, and every other cell by the registers, tile pins and
ports that it reaches and is reached from. In mW, on the check's basis.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Full rate
     - Chip feed
     - Half rate
     - Idle
   * - input stage (input and tag registers, tile and beat counters, port
       and hold buffers)
     - 1,291
     - 0.845
     - 0.824
     - 0.530
     - 0.208
   * - output stage (output registers, port buffers)
     - 1,343
     - 1.464
     - 1.406
     - 0.941
     - 0.245
   * - reset distribution
     - 45
     - 0.003
     - 0.003
     - 0.003
     - 0.003
   * - overrun collection
     - 32
     - 0.002
     - 0.002
     - 0.002
     - 0.001
   * - trunk and clock tree of the top, clock gates included
     - 68
     - 0.578
     - 0.574
     - 0.514
     - 0.449
   * - chain hops
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan and tie cells (leakage)
     - 665
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - **top's own cells**
     - 3,444
     - **2.893**
     - **2.810**
     - **1.991**
     - **0.908**
   * - tiles, sixteen times tile 0
     - 16
     - 142.338
     - 139.477
     - 82.810
     - 22.637
   * - **macro, check's basis**
     -
     - **145.230**
     - **142.288**
     - **84.801**
     - **23.545**
   * - not in the check's basis: chain hop wires (tiles 0 to 14 driving their
       east neighbours)
     -
     - 0.359
     - 0.348
     - 0.182
     - 0.002
   * - not in the check's basis: wires from tile 15 to the output stage
     -
     - 0.244
     - 0.235
     - 0.123
     - 0.000

The top has no cell between tiles. Every chain hop is a plain wire from a
tile's east pin to its neighbour's west pin, driven by the tile's own output
cell, so the hops appear only as switching power on the tiles' outputs. The
power check's cell table gives the tile instances no power, and the check's
figure leaves these nets out. Each tile's own figure instead carries 10 fF on
every output, 0.152 mW in tile 0 at the full rate and 3.72 mW over the
sixteen tiles, where the routed nets take 0.60 mW.

The output stage is the top's largest part. Its 193 registers are clocked
every cycle, and its port buffers drive the output load of the macro's SDC.
At idle the bench still drives random data and type bits on the input port,
which the design ignores without a valid beat, so the input stage's idle
figure (0.21 mW, mostly its port and hold buffers) is a bound for a feed
that holds its data.

Energy per symbol
~~~~~~~~~~~~~~~~~

At the full rate in steady state the macro takes 10.59 pJ a symbol on the
check's basis and 10.87 pJ flat and wired. At the chip's feed rate it is
10.71 pJ and 10.94 pJ. Half the rate costs about 17% more a symbol (12.37 pJ),
because the clock tree and the ungated registers draw the same power with
half the symbols.

The released 10.04 pJ a symbol divides the whole run's average power
(137.8 mW) by the full rate (13.71 GSym/s). That run averages only 44.06
beats per 56 cycles, because it holds about 140 cycles of fill after reset
and 180 cycles of drain in its 2,199 cycles. On the run's own rate
(12.59 GSym/s) the same 137.8 mW gives 10.94 pJ a symbol, and at the steady
full rate the macro takes 145.2 mW and 10.59 pJ.

Reconciliation
~~~~~~~~~~~~~~

.. list-table:: From the power check's figure to the steady full rate (mW)
   :header-rows: 1

   * - Step
     - Tile 0
     - Macro
   * - power check, ``release_1_3``
     - 8.439
     - 137.754
   * - our power script on the check's own activity of that run
     - 8.439
     - 137.756
   * - our activity of the same run (whole run)
     - 8.300 (-1.65%)
     - 135.523 (-1.62%)
   * - the same harness built with Verilator, whole run
     - 8.453 (+0.17%)
     - not run
   * - steady window at the full rate
     - 8.896
     - 145.230
   * - sixteen tiles flat
     -
     - 152.125
   * - less the tiles' 10 fF port loads, plus the top's nets that tiles drive
     -
     - 149.007

- **The power script.** On the check's own pin activity (converted to nets by
  ``signoff_activity.py``) the script gives the tile's 8.4395 mW (check
  8.4394), its clock 1.2010, sequential 3.1255 and combinational 4.1130 mW,
  and the top's own 2.7237 mW, all equal to the check's to the last digit
  reported. The layout read from DEF, the functional SDC and the propagated
  clock change nothing.
- **The activity.** Our run of the same bench and seed gives 1.65% less, which
  is inside the 2% asked of the method, but the cause is the stimulus and not
  the counting. The bench's random source is called several times within one
  expression (the arguments of ``tap_set`` in ``channel_taps``, and
  ``{next(), next()}`` in ``wide``), and the language leaves the order of such
  calls open. Verilator, which the power check runs, takes them right to left
  and our simulator left to right: a probe that passes two ``range(0, 99)``
  draws to one function gets 69 and 44 in the first and 44 and 69 in the
  second. The two runs therefore use other taps and other samples from the
  same seed. Both pass the bench, and the nets that do not depend on data
  agree (clock 1.99955 against 1.99977 transitions per ns, sample valid
  0.229195 against 0.229221), but 6,771 of the tile's 23,895 nets differ in
  density by more than 0.01 per ns. The 1.65% is thus the spread of the
  tile's power between two channel draws, not an error of either run.
  To see that the counting is sound, we built the same harness once with
  Verilator 5.046 in place of our simulator (``POINTS_VERILATE=verilator``,
  with ``--output-groups 4 --output-split-cfuncs 1000`` and a tracing
  configuration to shorten its build, about 20 minutes) and ran it by hand
  for tile 0. It draws the power check's stimulus (the bench's own corner
  counts equal the check's, such as 205,727 metrics at 63), every one of the
  23,895 nets is within 0.003 transitions per ns of the check's activity, and
  the tile comes to 8.453 mW, 0.17% above the check. On that stimulus tile 0
  takes 9.066 mW at the steady full rate, 1.9% above our simulator's 8.896.
- **Window.** The check's whole run holds fill and drain, so its average is
  6.7% under the steady full rate, at the tile and at the macro alike.
- **Tile 0 for all.** Tile 0 forwards the fewest LLR beats (see Macro by
  point). Counting the sixteen tiles flat adds 4.7% at the full rate.
- **Port loads and hops.** Each tile's own figure carries 10 fF on all 334
  outputs, 3.72 mW over the sixteen tiles at the full rate, while the routed
  nets that the tiles drive in the top take 0.60 mW. Replacing the one with
  the other takes 3.1 mW off the flat macro.

Not measured
~~~~~~~~~~~~

- Glitch power. Every activity comes from runs without cell delays, so every
  figure here is a zero-delay estimate, as the signed-off one is.
- Corners other than TT, and the static IR drop at these points.
- Other seeds and channels at the other points. Every point is one run of
  seed 1. At the full rate alone we also ran seeds 2 and 3 (``POINTS_SEED``),
  which draw other taps and samples: tile 0 took 8.950 and 8.993 mW against
  8.896 mW for seed 1, and the top's own cells 2.859 and 2.856 mW against
  2.893 mW. With Verilator's draw of seed 1 (9.066 mW) the spread of tile 0
  over four channels is 1.9%. The Verilator build was run for tile 0 at the
  whole run and the full rate only.
- The top's activity comes from its routed netlist over the tiles' RTL, which
  without cell delays has the same port values as the tile netlists.
- The idle input stage with a feed that holds its data (see Macro by part).

Candidate measures for a power-recovery spin
--------------------------------------------

Every saving below is an estimate from the tables above (tile 0, sign-off's
activity unless named), not a measured result. The macro figure is sixteen
tiles, as sign-off counts the macro, and the energy is that power over the
macro's 13.71 GSym/s (768 symbols per 56 ns), so 1 mW a tile is 16 mW and
1.17 pJ a symbol. Slacks are the release 1.3 figures at SS at 1.000 ns: tile
setup +45.5 ps and hold +9.7 ps at FF by sign-off, and the path classes of
the routed tile on the router's extraction (forward ACS +39.8, tail +32.7,
reversal writes +31.1, backward step +82.4, store reads +88.4, chain in
+284.7, chain out +146.1 ps). None of the measures changes a pin, the pin
order, the latency or the LLRs.

.. list-table:: Ranked by estimated saving
   :header-rows: 1

   * - Measure
     - Tile, mW
     - Macro, mW
     - pJ a symbol
     - Paths touched
     - Area
     - Spin
   * - isolate the stores' write buses: the sample banks see the chain data
       only on the tile's own beats, the metric and tail stores get a bus
       for each bank of 12 entries
     - 0.73
     - 11.7
     - 0.85
     - chain register to the sample banks, loop registers to the metric and
       tail entries; in no class, so at least +45.5 ps
     - 416 AND2 and the bank decode, about 40 um2
     - RTL
   * - tap sets behind clock gates (276 flops, enable = load or reset)
     - 0.49
     - 7.8
     - 0.57
     - tap registers into the forward tail half and G (+32.7 ps) and into
       both P stages; new gate enables from the sequencer and the chain tags
     - 12 ICGx1 (3.1 um2)
     - RTL
   * - a clock tree of less capacitance (planning figure: a fifth of the
       tree buffers' 1.10 mW)
     - 0.22
     - 3.5
     - 0.26
     - every class through skew; hold +9.7 ps at FF, chain hops +42.1 ps
       flat at FF
     - fewer buffers
     - layout from the tree on
   * - smaller or fewer repair buffers where slack allows (planning figure:
       a third of the 0.34 mW of repair buffers in the sample chain,
       sequencer, P stages, backward unit and stores)
     - 0.11
     - 1.8
     - 0.13
     - chain in and out, store reads (+88.4 ps), backward step (+82.4 ps);
       chain hop hold +42.1 ps limits the sample chain
     - less
     - ECO
   * - the insertion queue (40 flops) and the ECO's code copies (10 flops)
       behind clock gates
     - 0.08
     - 1.3
     - 0.10
     - queue to the insert multiplexer (chain out +146.1 ps); code copy to
       the scaler (reversal writes +31.1 ps)
     - 9 ICGx1
     - RTL
   * - finer gating of the registers clocked every step
     - about 0 (ceiling 0.55)
     - 0
     - 0
     - the loop's select (+32.7 and +39.8 ps) would take the enables
     - an XOR and a gate for each group
     - not advised
   * - stopping the recursions and chain registers with nothing in flight
     - 0 at the full rate
     - 0
     - 0
     - none
     - none
     - already built
   * - holding the LLR chain's data while its valid is low
     - 0
     - 0
     - 0
     - none
     - none
     - already built
   * - fewer glitches in the two recursions
     - ceiling 2.11, not estimated
     - ceiling 33.8
     - ceiling 2.46
     - forward ACS and tail halves, backward step
     - unknown
     - RTL

Notes on each:

- **Write buses.** The arrays' D pins draw 1.13 mW of internal power because
  every entry sees its store's write bus move. In the sample store the bus is
  the chain itself, which moves with every beat (48 of 56 cycles) while the
  tile writes 4 beats a segment, so holding the banks' copy of the bus on the
  other beats removes about 44/48 of 0.346 mW. The metric and tail stores
  write one entry a step from the loop outputs, so a bus for each quarter of
  the entries removes about 3/4 of 0.673 mW. The added gates' inputs toggle
  with the buses and cost about 0.03 and 0.07 mW, taken off above. The
  buffer trees of the buses, which draw part of the stores' combinational
  power, would also move less and are not counted. The reversal buffer
  (0.108 mW) is left out, because its writes carry the +31.1 ps class. It
  could be an ECO only with some 420 cells and the bus trees re-buffered,
  against the 430 cells that the 1.3 ECO's bounds allow, so an RTL spin fits
  it better.
- **Tap sets.** The 276 tap registers change once a segment but take every
  clock edge, 0.356 mW at their pins and an estimated 0.138 mW in the leaf
  nets that drive them. At idle they are most of what the tile draws (see
  Operating points). Their synchronous reset needs an edge, so each gate's
  enable holds the load strobe or the reset. Twelve gates (one for each of
  the eight pending taps, whose write masks differ, and one each for the
  captured set, the forward h0, the forward loop taps and the backward h0)
  open about once a segment and draw about 0.5 uW each, like the store
  entries' gates, which is taken off above.
  The registers' clock moves behind a gate, and the tree builder balances
  gated branches only coarsely, so the skew between the taps and the loop
  registers can eat into the tail half's 32.7 ps. As an ECO the gates and
  276 moved clock pins would change the frozen clock tree.
- **Clock tree.** The tree has 691 buffers for 6,725 registers and 167
  gates; the root part draws 0.70 mW. No figure in the tables says how much a
  different tree saves, so the fifth is a planning figure only. The tap
  gating above also takes 276 sinks off the root tree, which overlaps this
  measure. The Liberty views' insertion figures change, not the pins.
- **Repair buffers.** The tile holds 1,337 repair buffers (0.79 mW), 373 of
  them in the forward unit (0.32 mW), where the classes leave no room. Of the
  rest, 0.34 mW sit on paths with at least +82 ps. Resizing to a cell of the
  same footprint needs no new routing. Leakage is only 0.05 mW of the tile,
  so a change of threshold voltage saves little.
- **Registers clocked every step.** They keep their value at 49% to 66% of
  their edges, but on random data a group of bits is rarely idle all at once,
  and a bit-level enable costs more than the 1.3 uW of a clock pin.
- **Recursions, chains and the LLR chain.** The forward and backward units
  already stop with their step gates, and at the full rate they run 56 and
  55 cycles of 56. The sample chain's data is gated by its valid (open
  85.7%, exactly the beats) and the LLR chain's by its valid or an insert.
  These measures save nothing on the sustained workload. At lower rates the
  existing gates close (see Operating points).
- **Glitches.** The backward unit, which registers its branch metrics, shows
  nearly the forward loop's share of extra transitions, so registering the
  forward metrics (the look-ahead held in reserve in release 1.2) is not
  expected to remove much. What would (balancing the compare's inputs,
  holding the select until the compares settle) lengthens a loop with 32.7
  to 39.8 ps of room. The tables give only the ceiling.

What was not measured
---------------------

- Only tile 0, whose activity sign-off's check records, is split by unit and
  replayed with delays. Tile 0 forwards the fewest LLR beats (see Operating
  points), so its ``llr_chain`` row is the smallest of the sixteen tiles.
- Glitch power was measured for tile 0 in one window at TT, on one channel
  draw. The macro's glitch power was not measured. If every tile glitched
  as tile 0 does, the macro would draw about 38 mW more than its zero-delay
  figures, which is an extrapolation, not a measurement.
- The glitch figure rests on the cell models' inertial delays and on
  OpenSTA's full-swing energy for each transition, as said under Glitches.
- The leaf nets' share of the clock power at idle edges splits each leaf
  buffer's power evenly over the cells on its net, and is an estimate.
- The mapping of unnamed cells to units follows cones, not module borders;
  the known differences are listed under How cells were mapped.
- None of the candidate measures was built, synthesized or timed. Their
  savings, areas and path effects are estimates from these tables.
- Corners other than TT, shift mode, and the static IR drop at the
  operating points were not measured.

The tables are in ``build/power/tile/signoff/`` (``tables.txt``,
``units.csv``, ``mapping.csv``, ``gates.csv``, ``arrays.csv``,
``clock_units.csv``), the steady window's in ``build/power/tile/settled/``,
and the glitch table in ``build/power/tile/glitch.csv``, with the replay's
logs in ``build/power/tile/replay/``.
