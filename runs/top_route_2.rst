Macro routed, timing met by views and flat
==========================================

This run carries the fixes of the first routed run: hold repair in shift mode,
hold repair on global routes just under zero, decap fill and 10% of the upper
layers' tracks in hand. It read the routed tile's netlist, views, SPEF and
GDS. Global routing ended without overflow, detailed routing without markers,
and the ECO rounds found nothing to mend on extracted wires.

Sign-off's slack, electrical and clock groups pass, with the tiles by their
views::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=1.111 setup_slack_ns=0.094744 hold_slack_ns=0.010386

============================  ==========  ==========  ==========
Sign-off figure               SS          TT          FF
============================  ==========  ==========  ==========
setup slack, func             +94.7 ps    +248.5 ps   +331.7 ps
hold slack, func              +32.5 ps    +17.7 ps    +10.4 ps
hold slack, shift             +32.5 ps    +17.7 ps    +10.4 ps
mean register arrival         424.4 ps    319.0 ps    257.9 ps
============================  ==========  ==========  ==========

Sign-off also gives 23.6 ps of skew over the top's registers, 15.5 ps at the
port registers, and 22.9 ps of clock slew at TT.

The flow's own report counts the tiles' registers as the arrival at the tile
pin plus the tile's own insertion from its views:

=========================================  ==========  ==========  ==========
Clock, extracted                           SS          TT          FF
=========================================  ==========  ==========  ==========
tile clk pins, late                        213-216 ps  165-168 ps  138-140 ps
neighbour skew at the tile pins            1.6 ps      1.3 ps      1.1 ps
insertion, latest late arrival             471.8 ps    354.2 ps    287.3 ps
skew between midpoints, whole macro        23.6 ps     17.2 ps     13.0 ps
=========================================  ==========  ==========  ==========

Flat timing links both routed netlists, reads the tile's SPEF into each of the
16 copies and the top's own SPEF, and times every chain hop. The worst hop
for hold at FF is the sample hop from the input stage into the first tile,
and between tiles the LLR hop 7 to 8, whose paths part at the trunk's root:

==========================  ==========  ==========
Flat hop                    setup SS    hold FF
==========================  ==========  ==========
sample top -> tile 0        +753.3 ps   +41.1 ps
sample tile 0 -> tile 1     +667.1 ps   +78.1 ps
LLR tile 3 -> tile 4        +678.2 ps   +65.0 ps
sample tile 7 -> tile 8     +644.9 ps   +64.4 ps
LLR tile 7 -> tile 8        +664.0 ps   +58.6 ps
LLR tile 11 -> tile 12      +676.4 ps   +66.5 ps
LLR tile 15 -> top          +647.2 ps   +82.6 ps
==========================  ==========  ==========

The other hops lie between these. Over the whole flat macro the worst setup at
SS is +51.3 ps (inside the tiles, ``u_forward_acs.g_q[2][7]``), and the worst
hold is +30.5 ps at SS and +10.3 ps at FF. The sampled register arrivals in
flat timing span 32.5 ps at SS and 16.8 ps at FF between midpoints, with the
mean arrivals of neighbouring tiles at most 2.3 ps apart.

==============================  =======================
Layout                          Value
==============================  =======================
die                             875.232 x 159.840 um
top cells (no fill or taps)     3,405 (427.9 um2)
of which hold delay cells       845
router markers, check_drc       0, 0
antenna violations              0
==============================  =======================

Sign-off's layout and deck groups were run on the same layout, each on its
own:

- placement, macros, grid, routing, sdc, constrained, exceptions, parasitics
  and corners pass (antenna is not applicable on the kit);
- lvs passes, with the tiles traced to their pins;
- drc passes on 282 of the die's 1,408 windows, in 38 minutes. The 440,720
  markers that it counts lie in the 13 rules that stock blocks break too;
- power and ir pass, but the tiles count with no power of their own, since the
  tile's own sign-off run, whose power the top takes, had not been made. The
  2.48 mW and 0.51% of drop are therefore the top's own cells alone and say
  nothing yet about the 1.5% share.

Not run: the function and logic groups, levels, goals and record, and drc on
the other windows.
