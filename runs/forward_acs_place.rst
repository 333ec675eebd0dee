forward_acs placed alone
========================

The forward loop was the first unit written, and the plan names it the
critical path of the design, so we timed it alone at placement before the rest
of the tile existed. The run used the synthesis script of the project and the
tile's floorplan and placement scripts, on a small outline sized the same way
as the tile (60% utilization, 1:3). Pins were placed by the pin placer, since
the unit has no pin order of its own.

Conditions were those of sign-off setup: SS library (0.63 V, 100 C), every
flop swapped to SDFHx1, the instantiated clock gate in place, 5% early and
late derates, 33 ps setup uncertainty and a period of 1111 ps. The clock was
ideal. Inputs arrived 60 ps after the edge, as from the registers of the
precompute and the sequencer, and outputs were due 100 ps before it.

Results
-------

====================  ==============  ============================
Figure                Synthesis       Detailed placement
====================  ==============  ============================
cells                 3,755           3,919
registers             117             117 (SDFHx1, one SDFHx4)
area                  461.9 um2       498 um2 (62% of the core)
setup WNS             0 ps (estimate) +42.0 ps
setup TNS                             0
hold WNS                              +29.5 ps
SLVT share                            43%
====================  ==============  ============================

The worst endpoints are the G registers and the top bits of alpha::

    g_q[0][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)        1054.84 1012.82   42.02 (MET)
    alpha_q[2][7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1053.70 1009.35   44.34 (MET)

The worst register path runs from a survivor history bit through the tail sum
(a chain of about twelve full adders, half of them SLVT) to the saturation and
the select of the next G. The path from the ``first`` input takes the same
adder chain. Both have about 45 ps to spare.

Findings
--------

- The loop closes at placement with 42 ps of slack, so no RTL change is asked
  for now. The clock tree will take part of that margin through skew.
- The unit needed 43% SLVT cells to get there. Most of them came from timing
  driven global placement, which turned 325 SLVT cells of the netlist into
  1,795. The tile's cap is 25% of all cells.
- The unit is 3,900 cells, larger than planned for one loop. The tail sums of
  the four survivors are most of it.

Second run, SLVT held down
--------------------------

Synthesis now prices the leakier twin of a cell at 20% more area (it was 4%),
placement and design repair size in LVT alone, and timing repair after
placement may use SLVT only on paths that miss (``-few_cells``).

====================  ==============  ==============
Figure                First run       Second run
====================  ==============  ==============
SLVT in the netlist   27%             9%
WNS after global      +65.4 ps        -36.8 ps
WNS after detailed    +42.0 ps        +14.9 ps
SLVT after detailed   43%             9.2%
cells after detailed  3,919           3,937
====================  ==============  ==============

The worst path is the same adder chain from a survivor bit into G. The loop
still closes, with less margin, at a fifth of the SLVT. The tile flow takes
the settings of the second run.

Not checked: the clock tree, routing and the hold corner. Equivalence was not
run on this unit, because its scan inputs stay open without the tile's chain
ports.
