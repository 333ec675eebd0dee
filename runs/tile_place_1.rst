Tile through detailed placement, first run
==========================================

The first tile flow ran from the synthesized netlist through floorplan, scan
swap, timing driven global placement, chain stitching, design repair, timing
repair and detailed placement, in 6 s at 8 threads. Equivalence of the netlist
after global placement with the RTL took 12 s and passed.

The outline came from 3,867 um2 of cells (6,710 flops as SDFHx1) at 60%: a
die of 48.600 x 142.560 um. Four chains of 1,676 to 1,678 flops were stitched
by location.

Timing at SS with scan flops, 167 clock gates, 5% OCV and 33 ps of setup
uncertainty, on an ideal clock and estimated wires:

==========================  ===================  ===================
Figure                      Global placement     Detailed placement
==========================  ===================  ===================
setup WNS                   +23.1 ps             +14.9 ps
setup TNS                   0                    0
hold WNS (ideal clock)      -10.2 ps             -10.2 ps
cells (no taps)                                  19,555
SLVT share                                       0.6%
utilization                 60%                  62%
==========================  ===================  ===================

The worst path leaves ``u_tile_sequencer.p_valid_q``, fans out through the
segment-start bypass of the forward loop to about 60 loads, and ends in the
tail adder chain at ``u_forward_acs.g_q[1][1]``::

    u_forward_acs.g_q[1][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1054.41 1039.46   14.94 (MET)

The target (WNS -56 ps or better) is met. The bypass select costs about 180 ps
before the first adder, so a registered copy of it in the forward unit is the
first RTL change to ask for if the clock tree takes the margin. The only hold
misses are the scan inputs into the first flop of each chain (input delay 0),
which hold repair after the clock tree will mend.

The CI checks of the stage passed: no unconstrained endpoint, every query of
both constraint files in every mode matched, no macro, every supply pin on the
grid and both supplies with pins on M5. The constraint check was seen to fail
on a file with an unknown port, the endpoint check on a netlist with open scan
inputs, and the supply check on a cell whose VDD pin was taken off the grid.
The macro check has had no macro to judge, since the tile holds none.

Not checked: clock tree, routing, hold at FF, the sign-off port budgets of the
tile (the tile's sign-off configuration has no port entries yet).
