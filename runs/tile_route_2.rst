Tile through routing, port buffers and views
============================================

The first routed tile failed sign-off on ports that met logic directly
(``port_buffers``, 209 ports). Global placement now puts a BUFx2 on each of
the 339 switching inputs and 334 outputs, after the chains are stitched. The
reorder after the clock tree keeps each chain behind the buffers of its scan
ports. All 6,715 flops were traced through the four chains from the scan
inputs to the scan outputs, with an even number of inversions between flops.

The port buffers took some hold repair off the chain ports, so the tile has
fewer hold buffers than before, at the price of 673 buffer cells.

========================  ===============  ===============
Figure                    First run        Port buffers
========================  ===============  ===============
cells (no fill or taps)   21,411           21,634
hold buffers              1,212            980
SLVT share                1.5%             1.8%
cell area                 4,243 um2        4,266 um2
utilization               65%              65%
router violations         0                0
global route overflow     0                0
========================  ===============  ===============

Sign-off
--------

The whole run on this layout passed::

    PASS  electrical   13 of 13 items passed, 77 s
    PASS  slack        30 of 30 items passed, 78 s
    PASS  clocks       10 of 10 items passed, 293 s
    PASS  drc          3 of 3 items passed, 508 s
    PASS  ir           2 of 2 items passed, 796 s
    SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It was run with ``--record``, which wrote runs/signoff.csv. ``make
signoff-tile`` then rebuilt the layout from the clock tree on (the same DEF,
netlist, LEF and views, byte for byte) and ran the whole sign-off again in its
default folder, where the top's run finds it::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

===========================  ==========  ==========  ==========
Sign-off figure              SS          TT          FF
===========================  ==========  ==========  ==========
setup slack, func            +64.3 ps    +133.4 ps   +160.7 ps
hold slack, func             +21.9 ps    +17.7 ps    +10.3 ps
setup slack, shift           +8,953 ps   +9,022 ps   +9,050 ps
hold slack, shift            +21.9 ps    +17.7 ps    +10.3 ps
===========================  ==========  ==========  ==========

Setup TNS is 0. The clock reaches the registers 228 ps after the clock pin on
average at SS (the views give 192 to 235 ps at SS, 147 to 175 ps at TT and
121 to 143 ps at FF), with 28.9 ps of skew and 16.8 ps of port skew. The
clock slew at the registers is 30.5 ps at TT. IR drop is 0.19% against the
tile's share of 0.5%, at 7.4 mW. The router's own slack was about 13 ps more
pessimistic than sign-off's at SS setup (+51.3 ps) and equal at FF hold.

Views against flat timing
-------------------------

The views take setup and hold arcs with the 5% derates and the tile's clock
path, and clock-to-output arcs and the insertion without derates, for the
top to derate once. We timed the hop from one tile to the next in a netlist
of two tiles on one ideal clock, once flat (both routed netlists with their
SPEF) and once with the view, each with 5% derates at the level above:

===========================  ==========  ==========  ==========
Worst hop                    Flat        View        View-flat
===========================  ==========  ==========  ==========
SS setup, sample chain       +676.6 ps   +672.0 ps   -4.6 ps
SS setup, LLR chain          +693.8 ps   +690.5 ps   -3.4 ps
SS hold, sample chain        +161.7 ps   +162.4 ps   +0.7 ps
SS hold, LLR chain           +148.3 ps   +150.4 ps   +2.1 ps
FF setup, sample chain       +870.0 ps   +867.5 ps   -2.5 ps
FF hold, sample chain        +77.8 ps    +78.1 ps    +0.3 ps
FF hold, LLR chain           +70.7 ps    +72.2 ps    +1.6 ps
===========================  ==========  ==========  ==========

Every hop agrees within 5 ps, against the specification's 10 ps. The hop
meets hold at FF by 70 ps before the top's wire and clock skew between
neighbours.

Not checked here: the views against the top's own flat timing with its
clock tree, and the tile inside the macro's sign-off.
