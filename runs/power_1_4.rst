Power of release 1.4: the baseline and the figures that judge each measure
===========================================================================

Release 1.4 recovers power without changing the tile's or the macro's
function, pins or timing budgets. Its target of at most 120.0 mW a macro is
judged against release 1.3.1 (137.8 mW, sixteen times the tile's 8.439 mW
plus the top's 2.72 mW), but each measure's gain is judged against the
**baseline**: main's folded RTL, which has release 1.3.1's function in
``rtl/``, laid out unchanged at both levels by the project's own flow. A fresh
synthesis and layout of the same function differ from the ECO'd 1.3 layout,
so the baseline and not 1.3 is the reference for a measure.

The baseline was built at commit 780d586 (main after the fold). The routed
tile with its stage checkpoints, the routed top and the sign-off runs of
both levels were copied into ``build/baseline/`` of the run that made these
figures, and every figure below comes from that copy through the scripts of
``flow/power/`` as committed with this record. Every figure is at TT (0.70 V, 25 C) with a
1.000 ns clock, on the bench's ``workload`` run, unless another basis is
named. Figures from a simulation without cell delays leave glitch power out,
as sign-off's power check does.

Power by layout stage
---------------------

Each measure of 1.4 shows up at a different stage of the layout. The write-bus
isolation changes the stores' data power, which placement already shows. The
new clock gates and the clock tree exist only after the tree is built, and the
power recovery of repair buffers only after routing.
``make power-stage STAGE_FROM=FOLDER STAGE=NAME STAGE_TAG=LAYOUT`` measures
the tile at one checkpoint of a tile build folder, and ``make power-stages``
runs the four used here and puts them side by side
(``build/power/stage/LAYOUT/stages.txt``).

- **Netlist.** The stage's own netlist where the stage wrote one
  (``3_place_detail.v``, ``final.v``). The clock tree and routing stages
  write none, so ``stage_netlist.tcl`` writes it from the stage's DEF with
  OpenROAD, without fill, decap and tap cells.
- **Activity.** The operating points' harness (``runs/power_1_3.rst``,
  Operating points) with the
  stage's netlist in all sixteen tile places runs the bench's whole
  ``workload`` from time 0 to its end (2,198.75 ns, which must end in
  ``BENCH PASS``), and tile 0's nets give the activity. This is the window of
  sign-off's power check.
- **Parasitics.** Before routing, the wires are estimated from the placement
  with the kit's layer figures, and after the tree the clock nets are priced
  as M5, as the tree stage prices them. Routed stages are extracted by
  OpenROAD with the same rules and via resistances as the views and the
  hand-off (``flow/extract.tcl``).
- **Power.** ``stage_power.tcl`` reads every TT library that the power check
  reads, the stage's DEF, the functional constraints (10 fF on every output
  and the BUFx4 driver on every input, as in sign-off) and the parasitics,
  puts each net's density and duty on every pin of the net, and writes the
  same cell, pin and register tables as the routed tile's own analysis.
  ``tile_tables.py`` then splits them by unit and class, with the same
  mapping rules (see Tile by unit and class). The run fails when a net has
  no activity, when a pin is left without one, or when the bench fails.

What the stage figure leaves out:

- At ``3_place_detail`` there is no clock tree. The clock is ideal for
  timing, but no clock buffer exists to draw power, the switching of the
  ``clk`` net counts nowhere because the port drives it, and the power of
  the clock pins is read at the slews of unbuffered nets: 0.83 to 1.14 ns at
  the gates and free-running registers, which the port's BUFx4 drives
  directly, and 0.10 to 0.46 ns behind the gates. The placed stage's clock
  figures therefore judge nothing, and it is read for data and
  combinational power.
- Placement-estimated wires are not extracted ones. The hold buffers and
  repairs of later stages are missing before they are made.
- The harness draws the bench's random taps and samples in the simulator's
  order, which differs from that of the Verilator build that sign-off runs
  (``runs/power_1_3.rst``, Reconciliation). Every stage of every layout uses
  the same draw, so stages and layouts compare with each other, but a stage
  figure is not sign-off's figure.
- Eight full-adder outputs of the baseline tile are connected to no net.
  A net table cannot carry their activity, so the timer propagates one
  itself. This adds 0.002 mW.
- Glitch power, as in every zero-delay figure.
- Only tile 0 is measured, as sign-off counts the macro.

Check against sign-off
~~~~~~~~~~~~~~~~~~~~~~

On the routed baseline the stage figure at ``6_final`` must come near
sign-off's tile figure of the same layout. With ``STAGE_SIGNOFF`` set to a
tile sign-off report, the target fails when the two differ by more than 2%,
and ``STAGE_ACTIVITY`` and ``STAGE_SPEF`` replace the harness's activity and
the extraction, which tells the causes of a difference apart. Sign-off's own
pin activity goes through ``signoff_activity.py`` into a net table first.

.. list-table:: Routed baseline tile at ``6_final``, TT (mW)
   :header-rows: 1

   * - Basis
     - Clock network
     - Flop clock pins
     - Flop data
     - Combinational
     - Leakage
     - Total
     - Against sign-off
   * - sign-off's power check (``mlse_tile`` run of the baseline)
     -
     -
     -
     -
     -
     - 8.3873
     -
   * - stage target with sign-off's activity and sign-off's TT parasitics
     - 1.1946
     - 1.2003
     - 1.8369
     - 4.1010
     - 0.0563
     - 8.3891
     - +0.022%
   * - stage target with sign-off's activity and its own extraction
     - 1.1946
     - 1.2003
     - 1.8369
     - 4.1010
     - 0.0563
     - 8.3891
     - +0.022%
   * - stage target as it runs (own activity, own extraction)
     - 1.1949
     - 1.2008
     - 1.7454
     - 4.0501
     - 0.0559
     - 8.2471
     - -1.67%

The extraction changes nothing, because the stage's SPEF and sign-off's TT
SPEF of the baseline are equal but for their date line. The 0.0018 mW that remains
with sign-off's own activity is the eight full-adder outputs without a net,
whose activity the timer propagates (1.37 GHz on one of them, where
sign-off's run counted 33 MHz). The -1.67% is the harness's channel draw.
Flop data power takes most of it, the tail store alone 0.078 mW, because the
stores' data depend on the samples and taps drawn. The same draw difference
gave -1.65% on the 1.3 tile.

The check was seen to fail on a bad input. A copy of the baseline's sign-off
report with its power figure raised by 5% gave::

    TOTAL 8.2471 mW, sign-off 8.8067 mW, -6.354%
    FAIL units add up to 8.2471 mW, sign-off's tile figure is 8.8067 mW

A net table with one net taken out (``_17135_``, a full adder's carry)
stopped the power step::

    ANNOTATED pins 99988 nets_without_activity 1

The tables also fail when a cell maps to no unit, which a new clock gate
outside every named unit would cause for the logic of its enable, whose
power would then drop out of every row. The routed stage's tables with one
sample store row gate renamed out of its unit gave::

    FAIL cell _20826_ (AND3x1_ASAP7_75t_L) maps to no unit by rule 'drives one unit'

Baseline by stage
~~~~~~~~~~~~~~~~~

``make power-stages STAGE_FROM=build/baseline/tile STAGE_TAG=baseline``, in
mW. The ECO stage of the baseline changed nothing (``5_3_eco.def`` and
``final.def`` equal ``5_2_route_detail.def`` byte for byte), so
``5_2_route_detail`` and ``6_final`` are the same layout. Every figure is an
estimate on the harness's draw, the placed one without a clock tree.

.. list-table:: Baseline tile by stage (``make power-stages``, tile 0, whole workload)
   :header-rows: 1

   * - Unit
     - ``3_place_detail``
     - ``4_cts``
     - ``5_2_route_detail``
     - ``6_final``
   * - ``sample_chain``
     - 0.7322
     - 0.7663
     - 0.8299
     - 0.8299
   * - ``tap_control``
     - 0.3871
     - 0.3542
     - 0.3527
     - 0.3527
   * - ``sample_store``
     - 0.5125
     - 0.5136
     - 0.5156
     - 0.5156
   * - ``branch_precompute``
     - 0.3289
     - 0.3374
     - 0.3173
     - 0.3173
   * - ``forward_acs``
     - 2.3416
     - 2.3738
     - 2.2907
     - 2.2907
   * - ``metric_store``
     - 0.4615
     - 0.4573
     - 0.4584
     - 0.4584
   * - ``tail_store``
     - 0.5047
     - 0.5047
     - 0.5034
     - 0.5034
   * - ``backward_acs``
     - 0.8728
     - 0.8699
     - 0.8548
     - 0.8548
   * - ``llr_unit``
     - 0.1705
     - 0.1666
     - 0.1639
     - 0.1639
   * - ``llr_scale``
     - 0.0129
     - 0.0126
     - 0.0126
     - 0.0126
   * - ``reversal_buffer``
     - 0.1835
     - 0.1833
     - 0.1811
     - 0.1811
   * - ``llr_chain``
     - 0.0564
     - 0.0593
     - 0.0620
     - 0.0620
   * - ``tile_sequencer``
     - 0.4886
     - 0.4906
     - 0.4967
     - 0.4967
   * - ``mlse_tile``
     - 0.0030
     - 0.0030
     - 0.0030
     - 0.0030
   * - ``scan_en`` buffers
     - 0.0011
     - 0.0071
     - 0.0071
     - 0.0071
   * - clock gates
     - 0.2175
     - 0.0948
     - 0.0943
     - 0.0943
   * - clock tree buffers
     - 0
     - 1.1393
     - 1.1038
     - 1.1038
   * - clock network
     - 0.2170
     - 1.2310
     - 1.1949
     - 1.1949
   * - flop clock pins
     - 1.2767
     - 1.2275
     - 1.2008
     - 1.2008
   * - flop data
     - 1.7621
     - 1.7863
     - 1.7454
     - 1.7454
   * - combinational
     - 3.9837
     - 4.0308
     - 4.0501
     - 4.0501
   * - leakage
     - 0.0352
     - 0.0582
     - 0.0559
     - 0.0559
   * - **tile**
     - **7.2747**
     - **8.3339**
     - **8.2471**
     - **8.2471**
   * - cells (without fill, decap and tap cells)
     - 21,312
     - 21,956
     - 22,246
     - 22,246

From placement to the tree the tile gains 1.06 mW, the tree's 532 buffers
(1.14 mW) less what the clock gates and the free-running registers lose once
their clock has the slew of a real buffer (the gates 0.218 against
0.095 mW, the tap registers' clock pins 0.380 against 0.347 mW). The tree
stage's timing repair puts SLVT cells on the forward loop, so the leakage
grows by two thirds (0.035 to 0.058 mW). Routing moves the sample chain
(+0.064 mW, its repair and hold buffers on real wires) and the forward
recursion (-0.083 mW) most. The stores, which measure 1 changes, move by
less than 0.005 mW each from placement to routing, so placement judges them
well.

Release 1.4 by stage
~~~~~~~~~~~~~~~~~~~~

``make power-stages STAGE_FROM=RUN/tile STAGE_TAG=release_1_4``, where
``RUN`` is the build folder of run ``record_1_4`` (commit 4968c5c), then
``make power-stages-against STAGE_TAG=release_1_4 STAGE_BASE=baseline``, in
mW. Its ECO stage changed nothing either (``5_3_eco.def`` and ``final.def``
equal ``5_2_route_detail.def`` byte for byte), so only ``6_final`` is shown
of the routed stages. Every figure is an estimate on the harness's draw, and
the difference is 1.4 less the baseline at the same stage.

.. list-table:: Release 1.4 tile by stage, against the baseline (``make power-stages-against``, tile 0, whole workload)
   :header-rows: 1

   * - Unit
     - ``3_place_detail``
     - against baseline
     - ``4_cts``
     - against baseline
     - ``6_final``
     - against baseline
   * - ``sample_chain``
     - 0.5994
     - -0.1328
     - 0.6238
     - -0.1425
     - 0.6316
     - -0.1983
   * - ``tap_control``
     - 0.0383
     - -0.3488
     - 0.0397
     - -0.3145
     - 0.0393
     - -0.3134
   * - ``sample_store``
     - 0.2550
     - -0.2575
     - 0.2569
     - -0.2567
     - 0.2580
     - -0.2576
   * - ``branch_precompute``
     - 0.3646
     - +0.0357
     - 0.3570
     - +0.0196
     - 0.3585
     - +0.0412
   * - ``forward_acs``
     - 2.1732
     - -0.1684
     - 2.2381
     - -0.1357
     - 2.2158
     - -0.0749
   * - ``metric_store``
     - 0.2523
     - -0.2092
     - 0.2594
     - -0.1979
     - 0.2583
     - -0.2001
   * - ``tail_store``
     - 0.3251
     - -0.1796
     - 0.3352
     - -0.1695
     - 0.3349
     - -0.1685
   * - ``backward_acs``
     - 0.8496
     - -0.0232
     - 0.8490
     - -0.0209
     - 0.8384
     - -0.0164
   * - ``llr_unit``
     - 0.1707
     - +0.0002
     - 0.1667
     - +0.0001
     - 0.1645
     - +0.0006
   * - ``llr_scale``
     - 0.0015
     - -0.0114
     - 0.0018
     - -0.0108
     - 0.0018
     - -0.0108
   * - ``reversal_buffer``
     - 0.0825
     - -0.1010
     - 0.0848
     - -0.0985
     - 0.0835
     - -0.0976
   * - ``llr_chain``
     - 0.0566
     - +0.0002
     - 0.0587
     - -0.0006
     - 0.0618
     - -0.0002
   * - ``tile_sequencer``
     - 0.4741
     - -0.0145
     - 0.4817
     - -0.0089
     - 0.4872
     - -0.0095
   * - ``mlse_tile``
     - 0.0036
     - +0.0006
     - 0.0034
     - +0.0004
     - 0.0034
     - +0.0004
   * - ``scan_en`` buffers
     - 0.0010
     - -0.0001
     - 0.0092
     - +0.0021
     - 0.0092
     - +0.0021
   * - clock gates
     - 0.2273
     - +0.0098
     - 0.1081
     - +0.0133
     - 0.1070
     - +0.0127
   * - clock tree buffers
     - 0.0000
     - 0
     - 1.0003
     - -0.1390
     - 0.9665
     - -0.1373
   * - clock network
     - 0.2267
     - +0.0097
     - 1.1046
     - -0.1264
     - 1.0698
     - -0.1251
   * - flop clock pins
     - 0.8393
     - -0.4374
     - 0.8222
     - -0.4053
     - 0.8222
     - -0.3786
   * - flop data
     - 0.9384
     - -0.8237
     - 0.9474
     - -0.8389
     - 0.9377
     - -0.8077
   * - combinational
     - 3.8350
     - -0.1487
     - 3.9327
     - -0.0981
     - 3.9231
     - -0.1270
   * - leakage
     - 0.0354
     - +0.0002
     - 0.0668
     - +0.0086
     - 0.0671
     - +0.0112
   * - **tile**
     - **5.8748**
     - **-1.3999**
     - **6.8737**
     - **-1.4602**
     - **6.8198**
     - **-1.4273**
   * - cells (without fill, decap and tap cells)
     - 21,486
     - +174
     - 22,819
     - +863
     - 23,037
     - +791

The routed tile draws 1.427 mW (17.3%) less than the baseline on the
harness's draw. The four stores draw 0.72 to 0.75 mW less at every stage,
their flop data 0.82 mW less and the isolation gates 0.10 mW more, as
measure 1 intends. The units that drive the isolated buses
fall too (``sample_chain`` by 0.13 to 0.20 mW and ``forward_acs`` by 0.07 to
0.17 mW), because the buffers that fanned their registers out to every
entry now sit behind the isolation gates and stay quiet. At placement the
cells that these two units drive alone (rule 'driven by one unit') fall by
0.143 and 0.229 mW. The tap registers' clock pins and their leaf nets leave
with measure 2 (``tap_control`` -0.31 mW after the tree). The scan enable
tree grows by 60 buffers (+0.002 mW) with the 22 new gates' test enables.
Leakage grows by 0.011 mW, 0.005 mW of it in the forward recursion's
repaired cells.

On sign-off's activity the stage figure of the routed 1.4 tile reads
6.8198 mW against sign-off's 6.8982 mW (-1.14%), inside the 2% of the
check against sign-off (-1.67% on the baseline)::

    TOTAL 6.8198 mW, sign-off 6.8982 mW, -1.137%

Tile by unit and class
----------------------

``make power-tile POWER_FROM=build/baseline`` splits sign-off's own figure of
the routed baseline tile, on sign-off's activity, layout and parasitics
(``runs/power_1_3.rst`` gives the method). The cells add up to 8.3873 mW,
sign-off's figure to the fourth decimal, and every one of the 22,246 cells is
within 1.6e-12 W of sign-off's cell table. The 1.3 columns are the routed
1.3 tile of that record, and the last column is left for the 1.4 layout.

.. list-table:: Routed tile at TT, sign-off's workload activity (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Clock network
     - Flop clock pins
     - Flop data
     - Combinational
     - Leakage
     - Total
     - Cells, 1.3
     - Total, 1.3
     - Total, 1.4
   * - ``sample_chain``
     - 956
     -
     - 0.126
     - 0.126
     - 0.576
     - 0.001
     - 0.829
     - 822
     - 0.787
     - 0.631
   * - ``tap_control``
     - 1,067
     -
     - 0.345
     - 0.000
     - 0.004
     - 0.002
     - 0.352
     - 1,073
     - 0.363
     - 0.038
   * - ``sample_store``
     - 3,005
     -
     - 0.026
     - 0.371
     - 0.117
     - 0.006
     - 0.520
     - 3,004
     - 0.527
     - 0.264
   * - ``branch_precompute``
     - 293
     -
     - 0.084
     - 0.121
     - 0.116
     - 0.001
     - 0.321
     - 285
     - 0.353
     - 0.363
   * - ``forward_acs``
     - 4,805
     -
     - 0.135
     - 0.115
     - 2.037
     - 0.015
     - 2.302
     - 4,794
     - 2.306
     - 2.206
   * - ``metric_store``
     - 2,284
     -
     - 0.058
     - 0.357
     - 0.042
     - 0.005
     - 0.462
     - 2,353
     - 0.463
     - 0.258
   * - ``tail_store``
     - 3,065
     -
     - 0.073
     - 0.400
     - 0.126
     - 0.007
     - 0.606
     - 3,101
     - 0.609
     - 0.397
   * - ``backward_acs``
     - 1,588
     -
     - 0.133
     - 0.139
     - 0.599
     - 0.001
     - 0.873
     - 1,582
     - 0.850
     - 0.858
   * - ``llr_unit``
     - 327
     -
     - 0.029
     - 0.018
     - 0.117
     - 0.001
     - 0.165
     - 309
     - 0.184
     - 0.166
   * - ``llr_scale``
     - 45
     -
     - 0.013
     -
     -
     - 0.000
     - 0.013
     - 317
     - 0.071
     - 0.002
   * - ``reversal_buffer``
     - 849
     -
     - 0.011
     - 0.113
     - 0.056
     - 0.002
     - 0.181
     - 642
     - 0.179
     - 0.084
   * - ``llr_chain``
     - 1,628
     -
     - 0.012
     - 0.011
     - 0.036
     - 0.002
     - 0.060
     - 1,534
     - 0.060
     - 0.060
   * - ``tile_sequencer``
     - 1,340
     -
     - 0.154
     - 0.066
     - 0.272
     - 0.002
     - 0.495
     - 1,342
     - 0.480
     - 0.485
   * - ``mlse_tile``
     - 25
     -
     - 0.001
     -
     - 0.002
     -
     - 0.003
     - 24
     - 0.003
     - 0.003
   * - ``scan_en`` buffers
     - 270
     -
     -
     -
     -
     - 0.007
     - 0.007
     - 267
     - 0.005
     - 0.009
   * - clock gates (167 ICGx1)
     - 167
     - 0.094
     -
     -
     -
     - 0.001
     - 0.094
     - 167
     - 0.098
     - 0.107
   * - clock tree buffers
     - 532
     - 1.101
     -
     -
     -
     - 0.003
     - 1.103
     - 691
     - 1.103
     - 0.966
   * - **tile**
     - **22,246**
     - **1.194**
     - **1.200**
     - **1.837**
     - **4.099**
     - **0.056**
     - **8.387**
     - **22,307**
     - **8.439**
     - **6.898**

The baseline draws 0.052 mW (0.6%) less than the 1.3 tile. Its tree has 159
buffers fewer (532 against 691) for the same 6,725 registers and 167 gates,
and draws the same 1.10 mW, because the root part is a little larger
(0.758 against 0.703 mW, see Clock gating). The scaler is now RTL in
``llr_scale``, so its 10 code registers keep that unit's name, while its
logic, which no longer has the ECO's ``scale_*`` names, counts by cones to
the units it reaches, chiefly ``reversal_buffer`` (849 cells against 642).
The sample chain grew by 134 cells and 0.042 mW of repair and hold buffers.
The findings of the 1.3 record hold unchanged: the 276 tap registers on the
free clock draw 0.345 mW at their clock pins, and the units of the four
flop arrays draw 1.24 mW of flop data power, which the 1.3 record traced to
write buses that move whether an entry is written or not.

The 1.4 tile of run ``record_1_4`` (commit 4968c5c), split by
``make power-tile POWER_FROM=RUN`` on its own sign-off run, draws 6.898 mW,
1.489 mW (17.8%) under the baseline and 1.541 mW (18.3%) under 1.3.1. Its
cells add up to sign-off's 6.8982 mW to the fourth decimal, and each of its
23,037 cells is within 1.5e-12 W of sign-off's cell table. By class it draws
1.070 mW in the clock network (baseline 1.194), 0.822 mW at the flop clock
pins (1.200), 0.979 mW of flop data (1.837), 3.961 mW of combinational power
(4.099) and 0.067 mW of leakage (0.056). The 791 cells that it adds are
chiefly 203 tree buffers, 22 gates and 60 scan enable buffers, and the
isolation gates and slot decodes of the stores (+582 in the four store
units), while the sample chain and the tap control have 164 and 126 cells
fewer (the tap registers lost their hold multiplexers). The four stores draw 0.369 mW of flop data
against 1.241 mW, and the sample chain's and forward recursion's
combinational power falls by 0.188 and 0.152 mW with the fanout of their
write buses.

Sign-off's classes follow from ours, as in 1.3:

.. list-table:: Sign-off's classes, baseline and 1.4 (mW)
   :header-rows: 1

   * - Sign-off's class
     - Sign-off
     - Ours
     - Sign-off, 1.4
     - Ours, 1.4
   * - clock
     - 1.1976
     - clock network 1.1945 plus its leakage 0.0031
     - 1.0732
     - clock network 1.0695 plus its leakage 0.0037
   * - sequential
     - 3.0565
     - flop clock pins 1.2003, flop data 1.8369, flop leakage 0.0193
     - 1.8199
     - flop clock pins 0.8215, flop data 0.9787, flop leakage 0.0197
   * - combinational
     - 4.1332
     - combinational 4.0993 plus its leakage 0.0339
     - 4.0051
     - combinational 3.9611 plus its leakage 0.0440

Clock gating
------------

Of the 6,725 registers, 6,288 sit behind one of the 167 clock gates and 437
on the free clock, as in 1.3. Open fractions are given for the steady full
rate (the timed replay's window without delays, see Glitches) and, in
brackets, over sign-off's whole run. In mW, on sign-off's activity.

.. list-table:: Registers and clock power by unit, sign-off's activity (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - Gates
     - Gates open, steady (whole run)
     - Gates and their buffers
     - 1.3
     - Flop clock pins
     - 1.3
     - At edges with D = Q
     - 1.3
   * - ``sample_chain``
     - 137
     - 128
     - 1
     - 85.7% (78.6%)
     - 0.065
     - 0.061
     - 0.126
     - 0.126
     - 0.066
     - 0.066
   * - ``tap_control``
     - 276
     - 0
     - 0
     -
     - 0
     - 0
     - 0.345
     - 0.356
     - 0.345
     - 0.356
   * - ``sample_store``
     - 1,552
     - 1,552
     - 14
     - rows 0.60% (0.55%), read registers 100% and 98.2% (91.7% and 90.1%)
     - 0.032
     - 0.031
     - 0.026
     - 0.026
     - 0.013
     - 0.013
   * - ``branch_precompute``
     - 80
     - 80
     - 2
     - 100% forward, 98.2% backward (91.7%, 90.1%)
     - 0.036
     - 0.044
     - 0.084
     - 0.085
     - 0.046
     - 0.047
   * - ``forward_acs``
     - 121
     - 112
     - 1
     - 100% (91.7%)
     - 0.066
     - 0.082
     - 0.135
     - 0.155
     - 0.085
     - 0.096
   * - ``metric_store``
     - 1,568
     - 1,568
     - 49
     - entries 1.8% (1.6%), read register 85.7% (78.6%)
     - 0.054
     - 0.062
     - 0.058
     - 0.058
     - 0.034
     - 0.034
   * - ``tail_store``
     - 1,920
     - 1,920
     - 48
     - entries 1.8% (1.6%), read register 85.7% (78.6%)
     - 0.076
     - 0.085
     - 0.073
     - 0.073
     - 0.049
     - 0.049
   * - ``backward_acs``
     - 128
     - 128
     - 2
     - 98.2% (90.1%)
     - 0.062
     - 0.083
     - 0.133
     - 0.133
     - 0.082
     - 0.082
   * - ``llr_unit``
     - 32
     - 32
     - 1
     - 85.7% (78.6%)
     - 0.015
     - 0.014
     - 0.029
     - 0.029
     - 0.020
     - 0.020
   * - ``llr_scale``
     - 10
     - 0
     - 0
     -
     - 0
     - 0
     - 0.013
     - 0.013
     - 0.013
     - 0.013
   * - ``reversal_buffer``
     - 576
     - 576
     - 48
     - 1.8% (1.6%)
     - 0.029
     - 0.030
     - 0.011
     - 0.011
     - 0.006
     - 0.007
   * - ``llr_chain``
     - 193
     - 192
     - 1
     - 5.4% (4.9%) in tile 0
     - 0.005
     - 0.006
     - 0.012
     - 0.012
     - 0.007
     - 0.007
   * - ``tile_sequencer``
     - 131
     - 0
     - 0
     -
     - 0
     - 0
     - 0.154
     - 0.154
     - 0.131
     - 0.131
   * - ``mlse_tile``
     - 1
     - 0
     - 0
     -
     - 0
     - 0
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - root tree (buffers above every gate)
     -
     -
     -
     -
     - 0.758
     - 0.703
     -
     -
     -
     -

The clock pin power at edges where D equals Q is 0.898 mW, 21.1% of the
tile's clock and sequential power (4.251 mW), or 1.275 mW and 30.0% with the
leaf nets' share (0.377 mW, an estimate). Over the steady window it is
0.942 mW and 1.338 mW of 4.401 mW, 21.4% and 30.4% (1.3: 21.3% and 30.5% on
the whole run, 21.5% and 30.9% steady). The tap registers are idle at
99.97% to 99.98% of their edges, as in 1.3, and are still the largest single
part (0.345 mW at their pins, 0.139 mW in their leaf nets, an estimate).
The gated parts of the tree draw less than in 1.3 (the gates and their
buffers 0.44 against 0.50 mW) and the root tree more (0.76 against 0.70 mW),
so that the whole clock network is unchanged at 1.20 mW.
``build/power/tile/signoff/arrays.csv`` gives every flop array.

Glitches
--------

``make power-glitch POWER_FROM=build/baseline`` replays tile 0's ports,
recorded from the bench's ``workload`` on the RTL, into the routed baseline
netlist, once with the TT delays of its layout (an SDF that OpenSTA writes
from sign-off's TT parasitics) and once without delays. The window and the
draw are those of the 1.3 record: cycles 448 to 1,791 (1,344 cycles, 24
periods of 56, all at the steady full rate) of the simulator's run of seed
1. The 1.4 layout must be replayed on this same window and draw, with the
same command.

In both runs all 1,344 cycles of outputs equal the recorded RTL outputs, and
the settled changes of the timed run equal the transitions of the run
without delays on all 23,822 nets. The simulator matched all 22,247 cells of
the SDF (the tile's 22,246 and the top entry), applied every cell delay and
76,508 of 76,842 wire delays (334 carry no late value and are left at zero,
as in 1.3), and reported two setup checks, 78 and 79 ps after time 0, on
two branch precompute registers before reset and long before the window::

    REPLAY cycles 448 to 1791 dumped, 1344 cycles compared, 0 output bits differ
    NETS 23822, settled changes differ from the run without delays on 0

.. list-table:: Tile 0 over 1,344 cycles at the full rate, with and without delays (estimate, mW)
   :header-rows: 1

   * - Unit
     - Transitions a cycle, timed
     - without delays
     - Extra
     - Without delays
     - With delays
     - Glitch power, baseline
     - Glitch power, 1.3
     - Without delays, 1.4
     - Glitch power, 1.4
   * - ``forward_acs``
     - 3,808.5
     - 1,979.1
     - 92.4%
     - 2.484
     - 4.148
     - 1.664
     - 1.584
     - 2.402
     - 1.423
   * - ``backward_acs``
     - 1,568.3
     - 856.2
     - 83.2%
     - 0.929
     - 1.437
     - 0.508
     - 0.522
     - 0.911
     - 0.456
   * - ``metric_store``
     - 147.7
     - 76.0
     - 94.3%
     - 0.496
     - 0.565
     - 0.069
     - 0.066
     - 0.279
     - 0.081
   * - ``reversal_buffer``
     - 47.5
     - 28.0
     - 69.4%
     - 0.198
     - 0.267
     - 0.069
     - 0.030
     - 0.091
     - 0.035
   * - ``tile_sequencer``
     - 163.7
     - 135.7
     - 20.6%
     - 0.525
     - 0.582
     - 0.057
     - 0.041
     - 0.518
     - 0.042
   * - ``llr_unit``
     - 175.7
     - 120.8
     - 45.4%
     - 0.178
     - 0.230
     - 0.052
     - 0.062
     - 0.178
     - 0.064
   * - ``sample_store``
     - 187.5
     - 142.3
     - 31.8%
     - 0.561
     - 0.600
     - 0.040
     - 0.038
     - 0.280
     - 0.056
   * - ``tail_store``
     - 161.2
     - 132.2
     - 21.9%
     - 0.547
     - 0.573
     - 0.025
     - 0.019
     - 0.364
     - 0.044
   * - ``branch_precompute``
     - 170.8
     - 144.3
     - 18.3%
     - 0.345
     - 0.363
     - 0.018
     - 0.016
     - 0.390
     - 0.018
   * - ``tap_control``
     - 2.1
     - 1.0
     - 115%
     - 0.352
     - 0.354
     - 0.002
     - 0.002
     - 0.041
     - 0.000
   * - ``llr_chain``
     - 42.4
     - 41.2
     - 2.7%
     - 0.066
     - 0.067
     - 0.001
     - 0.003
     - 0.066
     - 0.000
   * - clock gates
     - 26.1
     - 26.1
     - 0
     - 0.096
     - 0.098
     - 0.001
     - 0.001
     - 0.109
     - 0.001
   * - ``llr_scale``, ``sample_chain``, clock tree, ``mlse_tile``,
       ``scan_en`` buffers, input ports
     - 700.5
     - 700.4
     - 0.0%
     - 2.059
     - 2.060
     - 0.000
     - 0.020 (``llr_scale`` of the ECO)
     - 1.700
     - 0.018 (``sample_chain`` 0.018)
   * - **tile**
     - **7,201.8**
     - **4,383.4**
     - **64.3%**
     - **8.835**
     - **11.341**
     - **2.505**
     - **2.405**
     - **7.327**
     - **2.237**

Glitches add 2.505 mW to the baseline window's zero-delay 8.835 mW (28.4%),
against 2.405 mW on 8.898 mW (27.0%) in the 1.3 layout. The two recursions
hold 2.17 mW of it (1.3: 2.11 mW). The glitch power of ``reversal_buffer``
doubles against 1.3. Its cells now include the scaler's logic, which we
take to be the cause, though it was not traced cell by cell.

The rule for 1.4 is written on this window and draw: 1.4's glitch power may
exceed the baseline's 2.505 mW by at most a tenth of the zero-delay saving
that 1.4 shows in the same window, that is by at most
(8.835 mW - 1.4's zero-delay figure) / 10. The figure is an estimate for the
reasons given in the 1.3 record: inertial delays in the cell models, the
full energy of a transition charged for every pulse that passes, TT delays
without IR drop or crosstalk, the late values of the timer's delays, and
inputs that change 350 ps after each edge. The window's zero-delay figure
(8.835 mW) is on the simulator's draw and is 5.3% above sign-off's whole
run, which holds fill and drain.

Glitch rule for 1.4
~~~~~~~~~~~~~~~~~~~

``make power-glitch POWER_FROM=RUN`` replayed the 1.4 tile of run
``record_1_4`` (commit 4968c5c) on the same window and draw. The port trace
recorded from the 1.4 RTL equals the baseline's byte for byte, because the
function is unchanged cycle by cycle, so both layouts see the same inputs.
Both runs again matched the recorded outputs in every cycle, and the timed
run's settled changes equal the run without delays on all 24,663 nets. The
simulator matched all 23,038 cells of the SDF, applied every cell delay and
76,848 of 77,182 wire delays (334 without a late value, as before), and
reported seven setup checks 80 to 97 ps after time 0, on seven forward P
registers of ``branch_precompute`` before reset::

    REPLAY cycles 448 to 1791 dumped, 1344 cycles compared, 0 output bits differ
    NETS 24663, settled changes differ from the run without delays on 0
    GLITCH total               24663   6999.74   4465.93    56.7%   7.3273   9.5643  +2.2371

.. list-table:: Glitch rule, tile 0, cycles 448 to 1,791 of seed 1 (estimate, mW)
   :header-rows: 1

   * - Figure
     - Baseline
     - 1.4
   * - without delays
     - 8.835
     - 7.327
   * - with delays
     - 11.341
     - 9.564
   * - glitch power
     - 2.505
     - 2.237
   * - zero-delay saving in the window
     -
     - 1.508
   * - highest glitch power the rule allows (2.505 + 1.508 / 10)
     -
     - 2.656

The rule holds. The 1.4 tile's glitch power is 0.268 mW under the
baseline's, where the rule allows 0.151 mW over it, so it keeps 0.419 mW of
room. Its share of the window's zero-delay power rises from 28.4% to 30.5%,
because the zero-delay figure falls further than the glitches. The two
recursions glitch 0.293 mW less (forward 1.423 against 1.664 mW, backward
0.456 against 0.508 mW), which no measure set out to do and which we did not
trace to its cells. The isolated stores glitch a little more (sample, metric
and tail stores 0.180 against 0.134 mW together), as each AND gate passes
the pulses of its enable and its data, and the sample chain now glitches
0.018 mW. The reversal buffer's glitch power halves (0.035 against
0.069 mW), with its 48-entry fanout now behind four bank gates.

Timing by class
---------------

The power measures spend slack, so the baseline's slack by class is the
reference for what they cost. Path classes of the routed baseline tile at SS
on the router's extraction (``make path-classes-tile`` on a copy of the
baseline's ``6_final.odb`` and ``mlse_tile.router.spef``), in ps, with the
1.3 figures of the 1.3 record:

.. list-table:: Worst setup slack by path class, SS, 1.000 ns (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Baseline
     - 1.3
     - 1.4
   * - forward ACS half (metric registers)
     - 32
     - +41.0
     - +39.8
     - (1.4 layout)
   * - forward tail half (history, tail into G)
     - 40
     - +34.9
     - +32.7
     - (1.4 layout)
   * - forward G
     - 40
     - +34.9
     -
     - (1.4 layout)
   * - forward other (history, tail, start registers)
     - 49
     - +53.2
     -
     - (1.4 layout)
   * - backward step
     - 128
     - +80.4
     - +82.4
     - (1.4 layout)
   * - LLR unit
     - 32
     - +148.5
     -
     - (1.4 layout)
   * - reversal writes (LLR minima through the scaler to every entry)
     - 576
     - +123.3
     - +31.1
     - (1.4 layout)
   * - store reads (from every store register, scan outputs included)
     - 5,336
     - +68.7
     - +88.4
     - (1.4 layout)
   * - chain in
     - 331
     - +274.9
     - +284.7
     - (1.4 layout)
   * - chain out
     - 329
     - +150.5
     - +146.1
     - (1.4 layout)

No class has a failing endpoint. Two figures moved against 1.3:

- The reversal writes have +123.3 ps, where 1.3 had +31.1 ps and 1.2,
  without the scaler, +149.7 ps (``runs/release_1_3.rst``). The 1.3 ECO put
  the scaler behind the LLR bits' fanout trees and cost the class 118.6 ps.
  Synthesized with the rest of the RTL, it costs 26.4 ps against 1.2, and the
  worst path runs from ``msb_one_q`` through the subtraction, the saturation
  and the scale to an entry in 20 cells. The reversal buffer's write bus is
  to be isolated only if this class keeps room, and on the baseline it
  does.
- The store reads have +68.7 ps, against +88.4 ps. The three worst paths of
  the class run from sample store rows into ``scan_out[1]`` to
  ``scan_out[3]``, which count here because the class is named by its start
  points alone. The worst path into a register was not read apart.

Sign-off's worst slacks of the baseline tile (``report.json``, every mode and
corner, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - 1.3.1 (the released tile)
     - 1.4
   * - setup, SS, functional mode
     - +30.5 ps
     - +45.5 ps
     - (1.4 layout)
   * - setup, TT and FF, functional mode
     - +90.3 ps and +123.1 ps
     -
     - (1.4 layout)
   * - hold, FF (worst of all corners and both modes)
     - +11.2 ps
     - +9.7 ps
     - (1.4 layout)
   * - hold, SS and TT
     - +24.3 ps and +18.2 ps
     -
     - (1.4 layout)
   * - clock skew, slew at the clock pins
     - 25.5 ps, 31.4 ps
     -
     - (1.4 layout)
   * - clock arrival at SS, TT, FF
     - 226.0, 168.5, 135.7 ps
     -
     - (1.4 layout)
   * - static IR drop, TT
     - 0.20%
     - 0.21%
     - (1.4 layout)

The baseline's worst setup path at SS (+30.5 ps, 15 ps below the released
tile's) is not a loop path. It is the gating check of the LLR chain's data
gate, from the ``llr_in_valid`` port through its input buffer and one OR2
into the gate's enable, whose input delay counts from the mean clock arrival
at the port registers::

    Startpoint: llr_in_valid (input port clocked by clk)
    Endpoint: u_llr_chain.u_data_gate.u_icg
                                            0.0305   slack (MET)

The path-class script counts the chain inputs from the clock source edge,
not from the mean arrival, and gives
them +274.9 ps, so its chain figures compare only with its own 1.3 figures.
The next paths of sign-off's report are the forward tail half into G, from
+46.7 ps (+34.9 ps on the router's extraction). The tap gates of measure 2
launch into that half, and their cost is judged from these baseline figures,
not from 1.3's.

Operating points and the macro
------------------------------

The top of the baseline was signed off as well. Sign-off gives the macro
136.94 mW (sixteen times the tile's 8.387 mW plus the top's own 2.748 mW),
0.9 mW under release 1.3.1's 137.8 mW, and 9.99 pJ a symbol at
13.71 GSym/s (1.3.1: 10.04 pJ). The 1.4 target of 120.0 mW is 16.9 mW
under the baseline.

``make power-points POINTS_FROM=build/baseline`` measured tile 0 and the
top's own cells at the four operating points and over the whole run, with
the windows, plusargs and method of the 1.3 record, on the baseline's routed
netlists and sign-off's TT parasitics of both levels. Every pin was annotated
at every point. Each figure is a zero-delay estimate on the simulator's
draw, as in 1.3. On sign-off's own activity the same script gives the top
2.7480 mW, sign-off's figure, and tile 0 8.3891 mW, 0.002 mW above it for
the eight full-adder outputs without a net.

.. list-table:: Tile 0 by class (mW)
   :header-rows: 1

   * - Point
     - Clock
     - Sequential
     - Combinational
     - of which leakage
     - Total
     - pJ a symbol
     - Total, 1.3
   * - power check's activity, whole run
     - 1.198
     - 3.057
     - 4.135
     - 0.056
     - 8.389
     - 10.66
     - 8.439
   * - whole run
     - 1.198
     - 2.966
     - 4.084
     - 0.056
     - 8.247
     - 10.48
     - 8.300
   * - full rate
     - 1.231
     - 3.173
     - 4.430
     - 0.056
     - 8.834
     - 10.31
     - 8.896
   * - chip feed
     - 1.218
     - 3.095
     - 4.345
     - 0.056
     - 8.658
     - 10.43
     - 8.717
   * - half rate
     - 1.030
     - 1.883
     - 2.252
     - 0.056
     - 5.166
     - 12.05
     - 5.176
   * - idle
     - 0.826
     - 0.577
     - 0.062
     - 0.073
     - 1.465
     - none
     - 1.415

The tile's full-rate and half-rate figures are within 0.7% of 1.3's, and
the idle tile draws 0.05 mW more (1.465 against 1.415 mW), almost all of it
in the root of the clock tree, which runs at idle too.

.. list-table:: Tile 0 by unit, baseline beside 1.3 (mW)
   :header-rows: 1

   * - Unit
     - Full rate
     - 1.3
     - Chip feed
     - 1.3
     - Half rate
     - 1.3
     - Idle
     - 1.3
   * - ``sample_chain``
     - 0.901
     - 0.857
     - 0.873
     - 0.830
     - 0.464
     - 0.442
     - 0.018
     - 0.018
   * - ``tap_control``
     - 0.352
     - 0.363
     - 0.352
     - 0.363
     - 0.350
     - 0.361
     - 0.348
     - 0.359
   * - ``sample_store``
     - 0.560
     - 0.566
     - 0.546
     - 0.553
     - 0.285
     - 0.288
     - 0.006
     - 0.006
   * - ``branch_precompute``
     - 0.344
     - 0.379
     - 0.335
     - 0.368
     - 0.173
     - 0.190
     - 0.001
     - 0.001
   * - ``forward_acs``
     - 2.485
     - 2.489
     - 2.450
     - 2.454
     - 1.275
     - 1.275
     - 0.043
     - 0.032
   * - ``metric_store``
     - 0.496
     - 0.497
     - 0.486
     - 0.487
     - 0.255
     - 0.255
     - 0.006
     - 0.006
   * - ``tail_store``
     - 0.547
     - 0.550
     - 0.525
     - 0.528
     - 0.271
     - 0.272
     - 0.007
     - 0.007
   * - ``backward_acs``
     - 0.928
     - 0.903
     - 0.902
     - 0.878
     - 0.467
     - 0.455
     - 0.003
     - 0.003
   * - ``llr_unit``
     - 0.178
     - 0.200
     - 0.173
     - 0.195
     - 0.088
     - 0.100
     - 0.001
     - 0.003
   * - ``llr_scale``
     - 0.013
     - 0.076
     - 0.013
     - 0.074
     - 0.013
     - 0.046
     - 0.013
     - 0.016
   * - ``reversal_buffer``
     - 0.198
     - 0.195
     - 0.192
     - 0.189
     - 0.101
     - 0.100
     - 0.003
     - 0.003
   * - ``llr_chain``
     - 0.066
     - 0.065
     - 0.064
     - 0.063
     - 0.034
     - 0.033
     - 0.004
     - 0.004
   * - ``tile_sequencer``
     - 0.525
     - 0.508
     - 0.518
     - 0.503
     - 0.352
     - 0.343
     - 0.179
     - 0.178
   * - ``mlse_tile``
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.002
     - 0.002
   * - ``scan_enable``
     - 0.007
     - 0.005
     - 0.007
     - 0.005
     - 0.007
     - 0.005
     - 0.007
     - 0.005
   * - ``clock_gates``
     - 0.096
     - 0.100
     - 0.096
     - 0.100
     - 0.083
     - 0.086
     - 0.065
     - 0.068
   * - ``clock_tree``
     - 1.135
     - 1.139
     - 1.123
     - 1.125
     - 0.948
     - 0.922
     - 0.761
     - 0.707
   * - **total**
     - **8.834**
     - **8.896**
     - **8.658**
     - **8.717**
     - **5.166**
     - **5.176**
     - **1.465**
     - **1.415**

.. list-table:: Macro by point (mW)
   :header-rows: 1

   * - Point
     - Clock
     - Sequential
     - Combinational
     - of which leakage
     - Check's basis
     - 1.3
     - pJ a symbol
     - Flat
     - Flat, wired
     - pJ a symbol, flat, wired
     - Tiles, lowest and highest
     - Check's basis, 1.4
   * - power check's activity, whole run
     - 19.7
     - 49.8
     - 67.5
     - 0.9
     - 137.0
     - 137.8
     - 10.88
     - not counted
     - not counted
     - none
     - not counted
     - (1.4 layout)
   * - whole run
     - 19.7
     - 48.3
     - 66.6
     - 0.9
     - 134.7
     - 135.5
     - 10.70
     - 140.8
     - 138.0
     - 11.19
     - 8.25 (tile 0), 9.02 (tile 14)
     - (1.4 layout)
   * - full rate
     - 20.3
     - 51.7
     - 72.3
     - 0.9
     - 144.3
     - 145.2
     - 10.52
     - 151.2
     - 148.1
     - 11.03
     - 8.83 (tile 0), 9.74 (tile 15)
     - (1.4 layout)
   * - chip feed
     - 20.1
     - 50.4
     - 70.9
     - 0.9
     - 141.4
     - 142.3
     - 10.64
     - 147.5
     - 144.5
     - 11.10
     - 8.66 (tile 1), 9.46 (tile 15)
     - (1.4 layout)
   * - half rate
     - 17.0
     - 30.8
     - 36.9
     - 0.9
     - 84.7
     - 84.8
     - 12.35
     - 88.4
     - 86.8
     - 12.89
     - 5.17 (tile 0), 5.63 (tile 14)
     - (1.4 layout)
   * - idle
     - 13.7
     - 9.5
     - 1.1
     - 1.2
     - 24.4
     - 23.5
     - none
     - 24.3
     - 24.3
     - none
     - 1.46 (tile 4), 1.47 (tile 7)
     - (1.4 layout)

"Check's basis" is sixteen times tile 0 plus the top's own cells, as the
power check counts the macro. The first row uses the power check's own
activity of both levels. On that basis the baseline is below 1.3 at the full
rate (144.3 against 145.2 mW), the chip's feed rate (141.4 against 142.3)
and half rate (84.7 against 84.8), but above it at idle (24.4 against
23.5 mW), where the larger root tree of every tile adds up. Release 1.4 must
be lower than 1.3 at every point, so idle is the point where the baseline
itself gives no margin.

.. list-table:: Macro by part, top's own cells on the check's basis (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Full rate
     - 1.3
     - Chip feed
     - 1.3
     - Half rate
     - 1.3
     - Idle
     - 1.3
   * - input stage
     - 1197
     - 0.835
     - 0.845
     - 0.815
     - 0.824
     - 0.526
     - 0.530
     - 0.209
     - 0.208
   * - output stage
     - 1269
     - 1.497
     - 1.464
     - 1.436
     - 1.406
     - 0.962
     - 0.941
     - 0.245
     - 0.245
   * - reset distribution
     - 43
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
   * - overrun
     - 35
     - 0.002
     - 0.002
     - 0.002
     - 0.002
     - 0.002
     - 0.002
     - 0.001
     - 0.001
   * - trunk and clock tree
     - 69
     - 0.581
     - 0.578
     - 0.577
     - 0.574
     - 0.516
     - 0.514
     - 0.451
     - 0.449
   * - scan and ties
     - 664
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - top's own
     - 3277
     - 2.919
     - 2.893
     - 2.835
     - 2.810
     - 2.010
     - 1.991
     - 0.911
     - 0.908
   * - tiles, sixteen times tile 0
     - 16
     - 141.342
     - 142.338
     - 138.526
     - 139.477
     - 82.658
     - 82.810
     - 23.438
     - 22.637
   * - **macro, check's basis**
     -
     - 144.261
     - 145.230
     - 141.361
     - 142.288
     - 84.668
     - 84.801
     - 24.350
     - 23.545
   * - not in the check's basis: chain hop wires
     -
     - 0.346
     - 0.359
     - 0.335
     - 0.348
     - 0.175
     - 0.182
     - 0.002
     - 0.002
   * - not in the check's basis: wires from the last tile
     -
     - 0.240
     - 0.244
     - 0.232
     - 0.235
     - 0.121
     - 0.123
     - 0.000
     - 0.000

The top has 3,277 own cells, 167 fewer than the 1.3 top, and draws about
the same at every point. Its output stage is still its largest part.

Measures against the baseline
-----------------------------

Each measure is judged against the baseline at the first stage that shows
it, with ``make power-stage`` on the same harness and draw: the write-bus
isolation at placement, the new clock gates and the clock tree after the
tree, and the power recovery of repair buffers after routing. The planned
gains are the estimated macro savings of release 1.4 over sixteen tiles, on
sign-off's basis: 11.7 mW for measure 1, 7.8 and 1.3 mW for measure 2, 1.0
and 1.8 mW for measures 3 and 4. The 1.4 columns are empty until the 1.4
layout is measured, and ``power-stages-against`` then prints it against the
baseline at every stage, unit by unit, with the difference
(``build/power/stage/release_1_4/against_baseline.txt``)::

    make power-stages STAGE_FROM=build/tile STAGE_TAG=release_1_4
    make power-stages-against STAGE_TAG=release_1_4 STAGE_BASE=baseline

.. list-table:: Per-measure figures of tile 0 (mW, estimates on the harness's draw)
   :header-rows: 1

   * - Measure
     - Stage
     - Read in
     - Baseline figure
     - Figure with the measure
     - Gain
     - Planned gain
   * - 1. store write-bus isolation
     - ``3_place_detail``
     - ``sample_store``, ``metric_store``, ``tail_store`` (and
       ``reversal_buffer`` if it is isolated), tile total
     - stores 1.4787 (flop data 1.0442), tile 7.2747
     - (1.4 layout)
     - (1.4 layout)
     - 0.731
   * - 2. tap sets, code copies and insertion queue behind clock gates
     - ``4_cts``
     - ``tap_control``, ``llr_scale``, ``tile_sequencer``, clock gates,
       tile total
     - 0.3542, 0.0126, 0.4906, 0.0948; tile 8.3339
     - (1.4 layout)
     - (1.4 layout)
     - 0.569
   * - 3. clock tree of less capacitance
     - ``4_cts``
     - clock tree buffers, tile total
     - 1.1393; tile 8.3339
     - (1.4 layout)
     - (1.4 layout)
     - 0.063
   * - 4. power recovery of repair buffers
     - ``5_2_route_detail``
     - tile total
     - 8.2471
     - (1.4 layout)
     - (1.4 layout)
     - 0.113
   * - all, sign-off's figure
     - sign-off run
     - tile, and the macro on sign-off's basis
     - tile 8.3873, macro 136.94
     - (1.4 sign-off)
     - (1.4 sign-off)
     - 1.475 a tile, 23.6 a macro

When one 1.4 layout holds all the measures, the stage figures cannot tell
measures 2 and 3 apart by total. The units that each measure touches can:
the tap, code and queue registers' clock pins and their new gates belong to
measure 2, and the change of the clock tree buffers' power to measure 3,
less the leaf nets of the newly gated sinks, which count to measure 2. A
gain read in units is an estimate of the measure's share, and the tile total
at the stage shows what the measure costs elsewhere.

What was not measured
---------------------

- Every stage figure rests on the simulator's channel draw, which reads the
  routed baseline 1.67% under sign-off. A Verilator build of the harness
  draws sign-off's stimulus (``POINTS_VERILATE=verilator``, about 20
  minutes to build in 1.3) and was not run for the stages.
- The placed stage has no clock tree, its clock pins see the slews of
  unbuffered nets, and its wires are estimates. Its clock figures do not
  judge anything.
- The 1.4 layout. Every 1.4 column and the per-measure table are open.
- Glitch power was measured for tile 0 in one window at TT, on one draw.
- The mapping of unnamed cells to units follows cones, as in 1.3. The
  scaler's logic counts to the units it reaches, chiefly
  ``reversal_buffer``, so 1.3's ``llr_scale`` row and the baseline's do not
  compare.
- Corners other than TT, shift mode and the static IR drop at the operating
  points.

The tables are in ``build/power/tile/signoff/`` (sign-off's activity),
``build/power/tile/settled/`` and ``build/power/tile/glitch.csv`` (the
replay), and ``build/power/stage/baseline/`` (the stages), with the
check against sign-off in ``build/power/stage/baseline_signoff_activity/``
and ``build/power/stage/baseline_signoff_inputs/``.
