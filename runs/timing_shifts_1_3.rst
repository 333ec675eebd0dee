Timing shifts of release 1.3
============================

Release 1.3 left two timing shifts untraced (``release_1_3``). On the tile,
the forward step's ACS half (class ``forward_acs``, endpoints ``alpha_q`` of
the forward unit) went from +48.6 to +39.8 ps at SS and 1.000 ns, though the
ECO changed none of its cells. On the macro, the flat output paths
(``out_*`` at SS) went from +105.5 to +116.4 ps, though the ECO changed
nothing in the top. We traced both on the layouts of that release run
(commit e485a7e), read from its build folder as they stand, with ``make
trace-shifts SHIFT_FROM=<build folder>`` at the commit of this record.

Both shifts are settled:

* The ACS half lost its 8.8 ps because a different path became its worst.
  The start-bypass path from ``start_q[0]`` lost 17.1 ps, and 1.2's worst
  path lost 0.8 ps. The 17.1 ps are in the data path, on nets whose wires the
  detailed router moved while it routed the ECO's own nets, and on nets that
  kept their wires but gained coupling to the scaler's new wires. No cell of
  the path changed, and the clocks moved by under 0.5 ps.
* The output paths gained 10.9 ps without any change to a cell, a wire or a
  delay of the top or the tiles. The output budget counts from the clock
  arrival at one register, which the constraints pick in each layout as the
  one nearest the mean arrival. The ECO moved the mean by 0.14 ps, so a
  register in another half of the clock tree was picked. That register
  shares more of the tree with the output registers, and clock reconvergence
  pessimism removal credits 10.6 ps more.

How the figures were timed
--------------------------

The path-class figures come from ``flow/tile/path_classes.tcl`` on the final
database (``6_final.odb``), with the SS libraries, the tile's functional
constraints, propagated clocks and the parasitics that the final stage writes
with the layout tool's own extraction, ``mlse_tile.router.spef``. They use
neither the flow's ``mlse_tile.spef`` (OpenROAD's extraction, which equals
sign-off's ``parasitics/SS.spef`` but for its date line) nor sign-off's files.
``checks/path_trace.tcl`` reads the same files in the same order, and its
worst paths give exactly the class figures (+48.61 and +39.76 ps).

The flat figures come from ``checks/flat_timing.tcl``: the final netlists as
sign-off exported them, sign-off's SS parasitics for every tile copy and for
the top, the macro's functional constraints with propagated clocks, and the
SS libraries with the clock gate's conditional arc removed.
``checks/path_trace.tcl`` links the macro through the same
``checks/flat_design.tcl``, and its worst output paths give the check's
figures (+105.51 and +116.42 ps).

Each worst path is also timed in the other layout along exactly its own pins
and edges. The tables below set each path side by side, stage by stage, in
both layouts: the wire delay into a cell's input pin, the cell's delay, the
slew and load at its output, and the arrival, for the launch clock, the data
and the capture clock, in ps and fF. A stage is named by its input and output
pins. The tables are the output of ``make trace-shifts``, with the kit's cell
names shortened (``BUFx12f_L`` for ``BUFx12f_ASAP7_75t_L``).

Forward step, ACS half
----------------------

.. table:: Worst paths of the class, router's extraction, SS, slack in ps

   ===================================================  ======  ======  ======
   Path                                                 1.2     1.3     Change
   ===================================================  ======  ======  ======
   ``g_q[0][2]`` to ``alpha_q[0][6]`` (worst in 1.2)    +48.6   +47.9   -0.8
   ``start_q[0]`` to ``alpha_q[1][0]`` (worst in 1.3)   +56.9   +39.8   -17.1
   class ``forward_acs``                                +48.6   +39.8   -8.8
   ===================================================  ======  ======  ======

The start-bypass path of 1.3 lost 17.4 ps of arrival and gained 0.3 ps of
required time. Of the arrival, 0.4 ps is in the launch clock and 17.0 ps in
the data path, from ``_21047_`` to ``_27807_``. The rest of the data path and
the capture clock moved by under 0.5 ps a stage.

.. table:: forward_acs, worst path of 1.3, summary

   ====================================================  ======  ======  ======
   Figure                                                1.2     1.3     Change
   ====================================================  ======  ======  ======
   launch clock at the register                          238.2   238.6   +0.4
   data path                                             871.8   888.8   +17.0
   data arrival                                          1110.0  1127.4  +17.4
   capture clock at the capturing or reference register  198.9   199.2   +0.2
   clock reconvergence pessimism                         20.0    20.0    +0.0
   library setup time                                    -19.0   -19.0   +0.0
   data required                                         1166.9  1167.2  +0.3
   slack                                                 56.9    39.8    -17.1
   ====================================================  ======  ======  ======

.. table:: forward_acs, worst path of 1.3, launch clock and data

   ==============================================  ==========  ========  ====  ====  =====  =======  ========  ====  ====  =====  =======  ======
   Pin                                             Cell        1.2 wire  cell  slew  load   arrival  1.3 wire  cell  slew  load   arrival  Change
   ==============================================  ==========  ========  ====  ====  =====  =======  ========  ====  ====  =====  =======  ======
   clock clk (rise edge)                                                 0.0                0.0                0.0                0.0
   clock source latency                                                  0.0                0.0                0.0                0.0
   clk ^                                           in                    9.8   28.6  6.42   9.8                9.8   28.6  6.42   9.8
   clkbuf_0_clk/A > Y ^                            BUFx12f_L   3.2       24.5  19.5  10.61  37.5     3.2       24.5  19.5  10.63  37.5
   clkbuf_1_0_0_clk/A > Y ^                        BUFx12f_L   6.8       28.1  25.6  17.13  72.3     6.8       28.1  25.7  17.15  72.3
   clkbuf_2_1__f_clk/A > Y ^                       BUFx12f_L   2.5       30.6  34.5  25.02  105.4    2.5       30.6  34.5  25.02  105.5
   clkbuf_leaf_7_clk/A > Y ^                       BUFx12f_L   6.6       29.6  23.2  14.69  141.6    6.6       29.7  23.4  14.89  141.7    +0.1
   clkbuf_leaf_15_clk/A > Y ^                      BUFx6f_L    2.7       30.7  32.1  12.77  174.9    2.7       30.8  32.2  12.81  175.2    +0.1
   clkbuf_4_0__f_clk/A > Y ^                       BUFx6f_L    3.3       26.6  16.5  5.23   204.8    3.3       26.6  16.6  5.24   205.2
   clkbuf_leaf_26_clk/A > Y ^                      BUFx6f_L    0.6       30.6  32.9  13.69  236.0    0.6       30.6  33.0  13.73  236.4
   u_forward_acs.start_q[0]$_SDFF_PP0_/CLK > QN v  SDFHx4_L    2.2       74.7  40.8  9.76   312.9    2.2       74.8  40.9  9.81   313.4    +0.1
   rebuffer1659/A > Y ^                            INVx5_SL    0.7       18.7  28.3  8.11   332.3    0.7       18.8  28.5  8.17   332.9    +0.1
   _21047_/A2 > Y ^                                AO22x2_SL   0.3       45.0  55.4  9.33   377.5    0.3       46.8  60.0  10.20  380.0    +1.9
   _27749_/A > Y ^                                 OR2x2_L     2.9       35.7  17.8  1.77   416.1    3.2       36.8  18.6  1.87   420.0    +1.5
   _27750_/A > Y v                                 INVx2_L     0.1       9.6   11.1  1.50   425.8    0.1       9.9   11.6  1.57   430.1    +0.3
   _27751_/CI > CON ^                              FAx1_L      0.1       41.4  84.1  2.35   467.3    0.1       43.1  88.2  2.50   473.3    +1.7
   _27754_/A1 > Y ^                                AO21x1_L    0.1       35.1  30.4  1.99   502.4    0.1       37.1  34.4  2.33   510.5    +2.1
   _27765_/A2 > Y ^                                AO32x1_L    0.3       35.5  26.3  1.49   538.2    0.4       36.2  26.5  1.50   547.1    +0.8
   _27766_/CI > CON v                              FAx1_L      0.0       24.8  48.5  1.07   563.0    0.0       24.9  49.8  1.08   572.0    +0.1
   remap2699/A > Y ^                               XOR2x2_L    0.1       45.4  12.9  0.62   608.5    0.1       45.8  13.2  0.67   617.9    +0.4
   remap3356/A > Y ^                               AND5x1_SL   0.0       50.5  57.8  4.57   659.0    0.0       55.1  68.2  5.58   673.0    +4.6
   _27805_/A1 > Y ^                                AO22x2_SL   1.1       39.1  40.6  6.47   699.2    1.4       40.1  41.6  6.58   714.6    +1.3
   _27806_/A > Y v                                 INVx3_L     0.4       16.6  22.5  3.98   716.2    0.4       17.5  23.9  4.34   732.5    +0.9
   _27807_/CI > CON ^                              FAx1_L      0.7       38.0  74.7  1.74   755.0    0.8       38.5  74.7  1.74   771.7    +0.5
   _27807_/SN v                                    FAx1_L                26.4  48.3  1.15   781.4              26.4  48.3  1.15   798.1
   _27825_/A > Y v                                 OR2x2_L     0.1       34.7  15.1  1.33   816.1    0.1       34.7  15.1  1.33   832.8
   _27850_/A1 > Y v                                AO32x1_L    0.1       33.3  16.7  0.72   849.5    0.1       33.3  16.7  0.72   866.2
   _27851_/A > Y v                                 MAJx2_L     0.1       31.6  15.0  0.81   881.2    0.1       31.6  15.0  0.81   897.9
   _27852_/C > Y v                                 AO331x1_SL  0.1       39.8  23.7  1.63   921.0    0.1       39.8  23.7  1.63   937.7
   _27853_/B > Y ^                                 XNOR2x1_SL  0.1       17.1  36.4  1.72   938.3    0.1       17.1  36.4  1.73   955.0
   _27955_/A > Y v                                 NOR2x1_SL   0.1       15.9  22.3  1.01   954.3    0.1       15.9  22.4  1.01   971.0
   _28166_/B > Y v                                 AND2x4_SL   0.0       26.2  21.3  7.19   980.6    0.0       26.6  22.1  7.62   997.6    +0.4
   rebuffer823/A > Y v                             BUFx2_L     0.3       37.3  33.2  6.15   1018.2   0.3       37.6  33.2  6.16   1035.6   +0.3
   _28183_/B > Y v                                 OA211x2_L   1.8       47.9  17.5  0.58   1068.0   1.8       48.0  17.5  0.58   1085.3
   _28193_/B > Y v                                 OR4x1_L     0.0       42.0  17.6  0.68   1110.0   0.0       42.0  17.6  0.68   1127.4
   u_forward_acs.alpha_q[1][0]$_DFF_P_/D v         SDFHx1_L    0.1             17.6         1110.0   0.1             17.6         1127.4
   ==============================================  ==========  ========  ====  ====  =====  =======  ========  ====  ====  =====  =======  ======

.. table:: forward_acs, worst path of 1.3, capture clock

   =============================================  =========  ========  ======  ====  =====  =======  ========  ======  ====  =====  =======  ======
   Pin                                            Cell       1.2 wire  cell    slew  load   arrival  1.3 wire  cell    slew  load   arrival  Change
   =============================================  =========  ========  ======  ====  =====  =======  ========  ======  ====  =====  =======  ======
   clock clk (rise edge)                                               1000.0               1000.0             1000.0               1000.0
   clock source latency                                                0.0                  1000.0             0.0                  1000.0
   clk ^                                          in                   8.3     26.8  5.89   1008.3             8.3     26.8  5.89   1008.3
   clkbuf_0_clk/A > Y ^                           BUFx12f_L  2.5       21.7    18.8  10.08  1032.5   2.5       21.7    18.8  10.10  1032.5
   clkbuf_1_0_0_clk/A > Y ^                       BUFx12f_L  5.7       24.7    24.1  15.87  1062.8   5.7       24.7    24.1  15.88  1062.8
   clkbuf_2_1__f_clk/A > Y ^                      BUFx12f_L  2.0       26.4    31.6  22.08  1091.2   2.0       26.4    31.6  22.08  1091.2
   clkbuf_leaf_7_clk/A > Y ^                      BUFx12f_L  5.1       25.3    20.8  12.78  1121.6   5.1       25.4    21.0  12.99  1121.7   +0.1
   u_forward_acs.u_clock_gate.u_icg/CLK > GCLK ^  ICGx1_L    1.6       22.8    27.0  1.91   1146.0   1.6       22.8    27.0  1.91   1146.2
   clkbuf_0__06820_/A > Y ^                       BUFx12f_L  0.1       25.3    24.5  16.39  1171.5   0.1       25.3    24.6  16.45  1171.6
   clkbuf_leaf_0__06820_/A > Y ^                  BUFx12f_L  3.3       23.0    18.2  10.78  1197.7   3.3       23.0    18.3  10.85  1197.9   +0.1
   u_forward_acs.alpha_q[1][0]$_DFF_P_/CLK ^      SDFHx1_L   1.2               18.5         1198.9   1.2               18.6         1199.2
   clock uncertainty                                                   -33.0                1165.9             -33.0                1166.2
   clock reconvergence pessimism                                       20.0                 1185.9             20.0                 1186.2
   library setup time                                                  -19.0                1166.9             -19.0                1167.2
   =============================================  =========  ========  ======  ====  =====  =======  ========  ======  ====  =====  =======  ======

Every cell on the path has the same master and place in both layouts. The
loss comes from load, and from the slew that a slower stage hands on to the
next (``_27765_`` and ``_27807_`` lost time with their own loads unchanged).
Six of the nets on the path were moved by the router, and four kept their
wires but gained coupling to new wires beside them:

.. table:: forward_acs, worst path of 1.3, launch stages that changed

   ==================  ======  =============  ==========  ===================  =======  =======  ================================  ================================
   Stage               Change  Load, fF       Net driven  Net                  1.2, fF  1.3, fF  Wires 1.2, um                     Wires 1.3, um
   ==================  ======  =============  ==========  ===================  =======  =======  ================================  ================================
   _21047_/A2 > Y ^    +1.9    9.33 to 10.20  _07923_     moved by the router  3.340    4.214    M2 1.55 M3 7.82 M4 10.26          M2 2.07 M3 6.72 M4 10.15 M5 1.10
   _27749_/A > Y ^     +1.5    1.77 to 1.87   _15500_     moved by the router  0.228    0.332    M2 0.59 M3 0.43                   M2 0.59 M3 0.50
   _27750_/A > Y v     +0.3    1.50 to 1.57   _15501_     moved by the router  0.047    0.112    M3 0.16                           M2 0.22 M3 0.20
   _27751_/CI > CON ^  +1.7    2.35 to 2.50   _15502_     moved by the router  0.362    0.513    M2 0.38 M3 2.09                   M2 0.38 M3 2.16
   _27754_/A1 > Y ^    +2.1    1.99 to 2.33   _15506_     moved by the router  0.589    0.924    M2 1.52 M3 2.32                   M2 1.13 M3 2.36 M4 0.40
   _27765_/A2 > Y ^    +0.8    1.49 to 1.50   _15517_     same wires           0.038    0.052    M2 0.23                           M2 0.23
   remap2699/A > Y ^   +0.4    0.62 to 0.67   net2672     same wires           0.103    0.161    M2 0.54                           M2 0.54
   remap3356/A > Y ^   +4.6    4.57 to 5.58   _15544_     moved by the router  1.061    2.066    M2 1.24 M3 4.91 M4 0.43           M2 1.60 M3 3.85 M4 0.14 M5 2.98
   _27805_/A1 > Y ^    +1.3    6.47 to 6.58   _15566_     same wires           1.824    1.936    M2 0.40 M3 11.03 M4 1.40          M2 0.40 M3 11.03 M4 1.40
   _27806_/A > Y v     +0.9    3.98 to 4.34   _15567_     same wires           1.070    1.430    M2 1.01 M3 2.91 M4 2.99           M2 1.01 M3 2.91 M4 2.99
   _27807_/CI > CON ^  +0.5    1.74 to 1.74   _15568_     same wires           0.286    0.286    M2 0.25 M3 0.27 M4 0.47           M2 0.25 M3 0.27 M4 0.47
   _28166_/B > Y v     +0.4    7.19 to 7.62   _15991_     same wires           4.537    4.970    M2 0.13 M3 0.20 M4 7.37 M5 23.33  M2 0.13 M3 0.20 M4 7.37 M5 23.33
   all stages          +17.3
   ==================  ======  =============  ==========  ===================  =======  =======  ================================  ================================

The largest single loss is ``remap3356`` (+4.6 ps), whose net ``_15544_``
now runs up to M5 for 2.98 um, with four more vias, and gained 1.0 fF. Its
new neighbours are the scaler's ``scale_191`` and ``net3570``, the output of
a repair buffer of the ECO, which add 0.21 and 0.15 fF of coupling. The next
is ``_21047_`` (+1.9 ps), whose ``_07923_`` gained a piece of M5, six vias and
0.87 fF. ``_15567_`` and ``_15991_`` kept their wires and gained 0.36 and 0.43 fF,
as coupling to the rerouted ``net1482``, the repair buffer net ``net3576``
and the scaler's ``scale_136``.

1.2's worst path crosses one moved net, ``_07914_`` (+0.41 fF), and lost
0.8 ps:

.. table:: forward_acs, worst path of 1.2, launch stages that changed

   ================  ======  =============  ==========  ===================  =======  =======  =======================  =======================
   Stage             Change  Load, fF       Net driven  Net                  1.2, fF  1.3, fF  Wires 1.2, um            Wires 1.3, um
   ================  ======  =============  ==========  ===================  =======  =======  =======================  =======================
   _21038_/A > Y v   +0.4    9.71 to 10.12  _07914_     moved by the router  2.710    3.121    M2 3.19 M3 3.62 M4 8.17  M2 4.16 M3 3.65 M4 7.20
   _25153_/B2 > Y v  +0.3    0.63 to 0.63   _12471_     same wires           0.247    0.248    M2 0.59 M3 0.43          M2 0.59 M3 0.43
   all stages        +1.0
   ================  ======  =============  ==========  ===================  =======  =======  =======================  =======================

.. table:: forward_acs, worst path of 1.2, summary

   ====================================================  ======  ======  ======
   Figure                                                1.2     1.3     Change
   ====================================================  ======  ======  ======
   launch clock at the register                          238.8   239.0   +0.2
   data path                                             890.9   891.7   +0.8
   data arrival                                          1129.7  1130.7  +1.0
   capture clock at the capturing or reference register  198.5   198.7   +0.2
   clock reconvergence pessimism                         31.3    31.3    +0.0
   library setup time                                    -18.4   -18.4   +0.0
   data required                                         1178.3  1178.6  +0.3
   slack                                                 48.6    47.9    -0.8
   ====================================================  ======  ======  ======

The stage tables of 1.2's worst path are in ``build/shifts`` after ``make
trace-shifts`` (``forward_acs_1_2_path.rst``). Every stage there moved by
0.4 ps or less.

Why the router moved those wires
--------------------------------

``checks/net_compare.py`` compares every net of the two final DEFs. A net is
the ECO's own when it is new, when a pin moved to or from it, or when a cell
on it was resized or moved. Any other net whose wires differ was moved by the
router:

=========================================  ======
Nets of the ECO'd tile against 1.2         Count
=========================================  ======
same wires                                 22,995
new                                        385
a pin moved to or from it                  77
on a resized or moved cell                 31
moved by the router, same pins and cells   407
=========================================  ======

The nets that differ add up to the 900 that the frozen check counts as
rerouted. The ECO's log counts 499 nets that it destroyed and routed again,
and these counts put 493 of them in the first three rows. Six of the ECO's nets therefore came
back on the same tracks, or were counted otherwise, which we did not resolve
net by net. The six moved nets of the path are among the 407: none lost a
pin, and none lies on a changed cell.

``flow/tile_eco/eco.tcl`` destroys the wires of exactly the nets that it
touched and leaves the rest to the router. The ECO's log shows that the
incremental global route took off only the wires of nets whose pins changed
in it, so the neighbours were moved by the detailed router, while it cleared
the faults between the new wires and the old ones. Each route started with
such faults: 506 at the first pass of the first route, after the added cells,
36 in repair round 1 (121 cells resized) and 606 in repair round 2 (72
buffers inserted, 195 cells resized).

``make trace-shifts-eco-rounds`` runs the tile ECO again on the 1.2 tile with
its own script, wrapping the detailed router so that the layout is written
after each route. It ended on the ECO's ``5_3_eco.def`` byte for byte, so its
routes are those of the release. The table gives, for each route, the faults
at its first pass, how many of the 407 moved nets it changed and how many it
changed first, and the moved nets of the two paths that it changed:

==============  ======  =======  =====  ========================================
Route           Faults  Changed  First  Nets of the paths moved
==============  ======  =======  =====  ========================================
first route     506     254      254    ``_07914_``, ``_07923_``, ``_15506_``,
                                        ``_15544_`` (M5 0.96 um)
repair round 1  36      117      40     ``_15506_``
repair round 2  606     287      113    ``_07914_``, ``_07923_``, ``_15500_``,
                                        ``_15501_``, ``_15502_``, ``_15506_``,
                                        ``_15544_`` (M5 2.98 um)
after fill      none    0        0      none
==============  ======  =======  =====  ========================================

The two routes with most faults did the moving, and round 2, whose 72 repair
buffers and 195 resized cells were all in the scaler and the LLR trees, did
most of it. None of the moved nets is a clock net, and none was in the ECO's
rerouted set. The clock nets of both paths kept their wires, and the 0.4 ps of
the launch clock come from coupling (``clknet_leaf_7_clk`` gained 0.2 fF
next to ``scale_228``) and smaller changes on the path's other clock nets.

The scaler stands in the forward step's area. 176 of the 385 added cells lie
within the 15 by 21 um box of the 1.3 path (x 8 to 23 um, y 76 to 97 um),
and 248 in the rows from y = 80 to 90 um. The ECO draws each added cell to the
drivers and loads of its nets, which are the LLR unit's saturation gates (y
101 to 104 um) and the roots of the reversal buffer's trees (entries at x
1.2 to 12.5 um, y 32 to 85 um). The forward unit's registers span x 8 to 28
um and y 48 to 100 um, so the scaler and its repair buffers were placed and
routed among the forward step's cells.

The same nets cost the class of the other forward registers its 8.9 ps (+46.7
to +37.8 ps). Its 1.3 worst path, ``start_q[0]`` to ``history_q[1][8]``,
has +55.0 ps on 1.2 and crosses the same six moved nets.

On sign-off's extraction (``mlse_tile.spef``) the shift is the same in kind:
the start-bypass path goes from +65.8 to +50.0 ps (-15.8) and the class from
+56.6 to +50.0 ps. The tile's sign-off setup figure (+45.6 and +45.5 ps) is
set by the tail half and is not moved by this class.

A later ECO on this tile can avoid this loss by keeping its added cells and
its repair buffers out of the forward step's area, or by holding the forward
step's nets while it routes, and it should time the forward classes before it
is accepted. Neither way was tried here, so this is our reading of the cause,
not a result. The specification's ECO targets now say so.

Flat output paths of the macro
------------------------------

The worst output path is the same in both releases, from the output register
``output_llr_q[20]`` in the control strip to ``out_llr[20]``. Its launch
clock and data path agree to 0.01 ps at every stage, as they must: the top's
netlist is the same file and its parasitics differ in the date line alone.
The whole change is on the capture side:

.. table:: flat_outputs, worst path of 1.3, summary

   ====================================================  ======  ======  ======
   Figure                                                1.2     1.3     Change
   ====================================================  ======  ======  ======
   launch clock at the register                          438.9   438.9   +0.0
   data path                                             247.9   247.9   +0.0
   data arrival                                          686.8   686.8   +0.0
   capture clock at the capturing or reference register  375.8   376.2   +0.4
   clock reconvergence pessimism                         4.5     15.1    +10.6
   output external delay                                 -555.0  -555.0  +0.0
   data required                                         792.3   803.2   +10.9
   slack                                                 105.5   116.4   +10.9
   ====================================================  ======  ======  ======

The launch clock and data stages, equal in both layouts:

.. table:: flat_outputs, worst path of 1.3, launch clock and data

   ===============================================  =========  ========  ====  =====  =====  =======  ========  ====  =====  =====  =======  ======
   Pin                                              Cell       1.2 wire  cell  slew   load   arrival  1.3 wire  cell  slew   load   arrival  Change
   ===============================================  =========  ========  ====  =====  =====  =======  ========  ====  =====  =====  =======  ======
   clock clk (rise edge)                                                 0.0                 0.0                0.0                 0.0
   clock source latency                                                  0.0                 0.0                0.0                 0.0
   clk ^                                            in                   4.0   15.7   2.36   4.0                4.0   15.7   2.36   4.0
   clock_root/A > Y ^                               BUFx16f_L  0.2       27.1  30.2   26.17  31.2     0.2       27.1  30.2   26.17  31.2
   clock_half1_repeat/A > Y ^                       BUFx16f_L  12.0      31.3  18.1   13.26  74.5     12.0      31.3  18.1   13.26  74.5
   clock_half1/A > Y ^                              BUFx16f_L  9.9       32.8  31.4   26.60  117.2    9.9       32.8  31.4   26.60  117.2
   clock_quarter3/A > Y ^                           BUFx12f_L  10.4      29.4  20.9   12.59  157.0    10.4      29.4  20.9   12.59  157.0
   clock_pair7/A > Y ^                              BUFx8_L    3.3       39.4  41.0   19.37  199.7    3.3       39.4  41.0   19.37  199.7
   clock_tap_registers_7/A > Y ^                    BUFx4_L    1.8       34.6  12.1   0.57   236.1    1.8       34.6  12.1   0.57   236.1
   clock_tap_registers_7_delay1004/A > Y ^          BUFx4_L    0.1       25.7  11.1   0.54   261.8    0.1       25.7  11.1   0.54   261.8
   clock_tap_registers_7_delay1006/A > Y ^          BUFx4_L    0.0       25.5  11.2   0.61   287.3    0.0       25.5  11.2   0.61   287.3
   clock_tap_registers_7_delay1008/A > Y ^          BUFx4_L    0.1       25.6  11.3   0.61   312.9    0.1       25.6  11.3   0.61   312.9
   clock_tap_registers_7_delay1010/A > Y ^          BUFx4_L    0.1       25.5  11.2   0.59   338.5    0.1       25.5  11.2   0.59   338.5
   clock_tap_registers_7_delay1012/A > Y ^          BUFx4_L    0.1       34.1  27.6   6.17   372.6    0.1       34.1  27.6   6.17   372.6
   clkbuf_0_clock_tap_registers_7_out/A > Y ^       BUFx12f_L  2.7       28.6  26.0   17.50  403.9    2.7       28.6  26.0   17.50  403.9
   clkbuf_leaf_2_clock_tap_registers_7_out/A > Y ^  BUFx12f_L  2.2       30.3  28.7   20.66  436.5    2.2       30.3  28.7   20.66  436.5
   output_llr_q[20]$_SDFF_PP0_/CLK > QN v           SDFHx1_L   2.4       69.2  33.6   1.65   508.1    2.4       69.2  33.6   1.65   508.1
   _06271_/A > Y ^                                  INVx1_L    0.1       36.2  57.6   4.26   544.4    0.1       36.2  57.6   4.26   544.4
   output560/A > Y ^                                BUFx2_L    1.3       31.4  14.9   1.30   577.0    1.3       31.4  14.9   1.30   577.0
   load_slew1726/A > Y ^                            BUFx2_L    0.2       23.3  14.4   1.53   600.5    0.2       23.3  14.4   1.53   600.5
   load_slew1897/A > Y ^                            BUFx2_L    0.2       22.1  12.5   1.21   622.9    0.2       22.1  12.5   1.21   622.9
   load_slew2091/A > Y ^                            BUFx3_L    0.2       48.5  100.1  21.90  671.6    0.2       48.5  100.1  21.90  671.6
   out_llr[20] ^                                    out        15.2            107.5         686.8    15.2            107.5         686.8
   ===============================================  =========  ========  ====  =====  =====  =======  ========  ====  =====  =====  =======  ======

The output delay of 555 ps counts from the clock arrival at a reference
register, which the sign-off command's constraint procedures, sourced by
``constraints/mlse_top.func.sdc``, picks as the register whose arrival is
nearest the mean of all registers. With the ECO'd tiles, which hold ten more
flops each on three clock leaves that were routed again, the mean moved from
407.47 to 407.61 ps, and the pick moved:

===================================  =============================================================  ===============================================================
Figure                               1.2                                                            1.3
===================================  =============================================================  ===============================================================
reference register                   ``gen_tile[5]`` ``u_metric_store.gen_entry[8].value_q[22]``    ``gen_tile[10]`` ``u_sample_store.gen_bank[2].gen_row[2].value_q[37]``
clock branch below ``clock_root``    ``clock_half0``, ``clock_quarter1``, ``clock_pair2``           ``clock_half1``, ``clock_quarter2``, ``clock_pair5``
arrival at the reference             375.8 ps                                                       376.2 ps
reconvergence pessimism removed      4.5 ps                                                         15.1 ps
===================================  =============================================================  ===============================================================

The output register hangs on ``clock_half1`` too, behind ``clock_quarter3``.
The new reference therefore shares ``clock_root``, ``clock_half1_repeat``
and ``clock_half1`` with the launch, where the old one shared only
``clock_root``, and removing the pessimism of that common clock path credits
10.6 ps more. With 0.4 ps of arrival, that is the whole 10.9 ps. The capture
clock stages side by side:

.. table:: flat_outputs, worst path of 1.3, capture clock

   =======================================================================================  =========  ========  ======  ====  =====  =======  ========  ======  ====  =====  =======  ======
   Pin                                                                                      Cell       1.2 wire  cell    slew  load   arrival  1.3 wire  cell    slew  load   arrival  Change
   =======================================================================================  =========  ========  ======  ====  =====  =======  ========  ======  ====  =====  =======  ======
   clock clk (rise edge)                                                                                         1000.0               1000.0             1000.0               1000.0
   clock source latency                                                                                          0.0                  1000.0             0.0                  1000.0
   clk ^                                                                                    in                   2.7     14.1  1.75   1002.7             2.7     14.1  1.75   1002.7
   clock_root/A > Y ^                                                                       BUFx16f_L  0.1       23.9    29.0  24.95  1026.7   0.1       23.9    29.0  24.95  1026.7
   clock_half0_repeat/A > Y ^                                                               BUFx16f_L  10.4      28.0    17.7  12.88  1065.2                                  absent
   clock_half0/A > Y ^                                                                      BUFx16f_L  8.6       30.1    34.4  29.75  1103.9                                  absent
   clock_quarter1/A > Y ^                                                                   BUFx12f_L  11.4      27.3    21.4  12.71  1142.6                                  absent
   clock_pair2/A > Y ^                                                                      BUFx8_L    3.5       34.5    37.4  17.09  1180.7                                  absent
   gen_tile[5].u_tile/clkbuf_0_clk/A > Y ^                                                  BUFx12f_L  6.9       24.1    19.0  9.79   1211.6                                  absent
   gen_tile[5].u_tile/clkbuf_1_0_0_clk/A > Y ^                                              BUFx12f_L  6.5       24.8    23.7  15.44  1242.9                                  absent
   gen_tile[5].u_tile/clkbuf_2_0__f_clk/A > Y ^                                             BUFx8_L    4.0       33.6    29.2  12.65  1280.5                                  absent
   gen_tile[5].u_tile/clkbuf_leaf_2_clk/A > Y ^                                             BUFx12f_L  2.4       26.6    25.2  17.28  1309.5                                  absent
   gen_tile[5].u_tile/u_metric_store.gen_entry[8].u_entry_gate.u_icg/CLK > GCLK ^           ICGx1_L    1.7       22.4    25.0  1.73   1333.6                                  absent
   gen_tile[5].u_tile/clkbuf_0__06809_/A > Y ^                                              BUFx12f_L  0.1       20.1    11.4  4.86   1353.7                                  absent
   gen_tile[5].u_tile/clkbuf_leaf_1__06809_/A > Y ^                                         BUFx6f_L   0.6       20.9    19.5  7.10   1375.2                                  absent
   gen_tile[5].u_tile/u_metric_store.gen_entry[8].value_q[22]$_DFF_P_/CLK ^                 SDFHx1_L   0.6               19.5         1375.8                                  absent
   clock_half1_repeat/A > Y ^                                                               BUFx16f_L                                 absent   10.1      27.9    17.6  12.65  1064.7
   clock_half1/A > Y ^                                                                      BUFx16f_L                                 absent   8.4       29.1    30.4  25.54  1102.1
   clock_quarter2/A > Y ^                                                                   BUFx12f_L                                 absent   9.8       26.5    20.8  12.44  1138.4
   clock_pair5/A > Y ^                                                                      BUFx8_L                                   absent   3.4       34.8    38.9  17.96  1176.6
   gen_tile[10].u_tile/clkbuf_0_clk/A > Y ^                                                 BUFx12f_L                                 absent   7.2       24.3    19.1  9.81   1208.1
   gen_tile[10].u_tile/clkbuf_1_0_0_clk/A > Y ^                                             BUFx12f_L                                 absent   6.5       24.8    23.8  15.45  1239.4
   gen_tile[10].u_tile/clkbuf_2_2__f_clk/A > Y ^                                            BUFx12f_L                                 absent   3.8       25.8    29.4  20.04  1268.9
   gen_tile[10].u_tile/clkbuf_leaf_13_clk/A > Y ^                                           BUFx12f_L                                 absent   5.3       25.3    19.9  12.51  1299.5
   gen_tile[10].u_tile/u_sample_store.gen_bank[2].gen_row[2].u_row_gate.u_icg/CLK > GCLK ^  ICGx1_L                                   absent   1.4       22.0    25.4  1.78   1323.0
   gen_tile[10].u_tile/clkbuf_0__06872_/A > Y ^                                             BUFx12f_L                                 absent   0.1       25.0    24.1  16.16  1348.1
   gen_tile[10].u_tile/clkbuf_leaf_5__06872_/A > Y ^                                        BUFx6f_L                                  absent   2.1       25.5    23.1  8.77   1375.7
   gen_tile[10].u_tile/u_sample_store.gen_bank[2].gen_row[2].value_q[37]$_DFF_P_/CLK ^      SDFHx1_L                                  absent   0.5               23.1         1376.2
   clock uncertainty                                                                                             -33.0                1342.8             -33.0                1343.2
   clock reconvergence pessimism                                                                                 4.5                  1347.3             15.1                 1358.2   +10.6
   output external delay                                                                                         -555.0               792.3              -555.0               803.2
   =======================================================================================  =========  ========  ======  ====  =====  =======  ========  ======  ====  =====  =======  ======

So neither the tile's views, nor its netlist or parasitics, nor the tile's
east side, nor the top made the difference. The output paths have exactly
the margin they had in 1.2. The ECO could not have avoided this, since any
change of any register's clock arrival can move the pick. It is a property
of the constraints: a flat port figure can move by about 10 ps between two
layouts with no physical change, and sign-off reads the same constraints. A
comparison of port figures between layouts must read the reference register
and its pessimism credit, which ``checks/path_trace.tcl`` prints.

The overrun port (-15.6 ps of setup, -15.9 ps of hold) and the scan outputs
(+10.9 ps of setup, -6.8 ps of hold) moved in the same flat runs, and the
same pick is the likely cause. We did not trace them.

Another shift, seen on the way
------------------------------

The sample hops between tiles lost about 24 ps of setup at SS and gained
about 16 ps of hold in the same flat runs, and keep over 560 ps of setup. We
timed the worst one, from tile 0's
``u_sample_chain.valid_q`` to tile 1's data clock gate, with
``checks/path_trace.tcl``: +589.3 ps on 1.2 and +565.0 ps on 1.3, of which
+16.9 ps is the register's own clock-to-output. The ECO's logic reads
``valid_q``, ``type_q``, ``tile_q``, ``beat_q``, bits 64 to 66 of ``data_q``
and ``reset_q`` from their QN outputs, and those nets gained the scaler's
pins and wires (``valid_q``: 8.64 to 12.50 fF of load, ``data_q[65]``: 0.16 to
4.89 fF of net). The ECO reads kept registers so that a resynthesis keeps
their names (the design review, finding E5). A buffer at each tap would take
most of that load off the chain registers. It was not tried.

Before and after
----------------

==========================================================  ========  ========
Figure, SS, 1.000 ns                                        1.2       1.3
==========================================================  ========  ========
class ``forward_acs``, router's extraction                  +48.6     +39.8
``start_q[0]`` to ``alpha_q[1][0]``, router's extraction    +56.9     +39.8
``g_q[0][2]`` to ``alpha_q[0][6]``, router's extraction     +48.6     +47.9
class ``forward_acs``, sign-off's extraction                +56.6     +50.0
``start_q[0]`` to ``alpha_q[1][0]``, sign-off's extraction  +65.8     +50.0
class of the other forward registers, router's extraction   +46.7     +37.8
path-net capacitance, ``_15544_`` / ``_07923_``             1.06 /    2.07 /
                                                            3.34 fF   4.21 fF
flat, worst output path, ``out_llr[20]``                    +105.5    +116.4
flat, its data arrival                                      686.8     686.8
flat, its pessimism credit at the reference register        4.5       15.1
flat, mean clock arrival of all registers                   407.47    407.61
flat, worst sample hop, tile 0 to tile 1                    +589.3    +565.0
==========================================================  ========  ========

Runs and data
-------------

* ``make trace-shifts SHIFT_FROM=<build folder>``: eight timing sessions at 4
  threads and the net comparison, 83 s. Its reports, pin lists, tables and
  logs are in ``build/shifts``.
* ``make trace-shifts-eco-rounds SHIFT_FROM=<build folder>``: the tile ECO
  again with each route's layout kept, 57 s, in ``build/shifts/eco_rounds``,
  and the route-by-route comparison in ``build/shifts/forward_acs_rounds.txt``.
* ``checks/path_trace.tcl`` by hand: the ACS class and the start-bypass path
  on ``mlse_tile.spef``, the class of the other forward registers on the
  router's extraction, and the sample hop flat.
* Read from the release build: the final databases, DEFs and both
  extractions of the 1.2 and the ECO'd tile, the ECO's ``eco.log`` and
  ``5_3_eco.changes.txt``, the logic netlist and register record that the ECO
  read, and sign-off's exported netlists and SS parasitics of all four
  configurations. Nothing was written there.

The scripts fail on what they cannot read. A pin list naming a cell that is
not in the layout stops ``path_trace.tcl`` with ``PATH TRACE FAIL: scale_999/Y
is not in this layout``, and two reports of different paths stop
``path_table.py`` with ``PATH TABLE FAIL: the reports time different paths``.
We saw both once.

Not checked
-----------

* Hold, and the TT and FF corners, for either shift.
* Whether keeping the added cells out of the forward step's area, or holding
  its nets, would have kept the 17.1 ps. Neither was tried.
* The six nets between the ECO's 499 and the 493 that the comparison gives
  it, net by net.
* The overrun port and the scan outputs' shifts, beyond their likely cause.
* No sign-off run was made, because nothing in the design changed.
