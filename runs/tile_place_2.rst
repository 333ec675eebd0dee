Tile through detailed placement, repair with a margin
=====================================================

After the first run the RTL changed the segment-start bypass of the forward
loop, which had led the worst path. The tile grew to 18,623 cells. Repair
after placement still aimed at a slack of 0, so the tile came out of detailed
placement with a few picoseconds to spare, which the clock tree and routed
wires would take back.

We gave timing repair a margin. Three settings were tried on the same global
placement:

=====================================  ==========  ======  ===========
Repair                                 WNS         SLVT    Cell area
=====================================  ==========  ======  ===========
few cells, no margin                   +7.9 ps     0.5%    4,037 um2
few cells, 40 ps margin                +46.0 ps    1.0%    4,037 um2
few cells, 80 ps margin                -3.5 ps     0.5%    4,037 um2
all cells, 80 ps margin                +111.0 ps   12.4%   4,016 um2
=====================================  ==========  ======  ===========

With an 80 ps margin the few-cell repair changed nothing and left the miss
that detailed placement makes, so that setting is not robust. Repair of all
cells reaches the most slack but turns an eighth of the cells into SLVT, most
of them on paths that already met. The flow takes the few-cell repair with a
40 ps margin.

Result on the current RTL, SS with scan flops, clock gates, 5% OCV and 33 ps
of uncertainty, ideal clock:

====================  ===========
Figure                Value
====================  ===========
setup WNS             +41.4 ps
setup TNS             0
hold WNS (ideal)      -10.3 ps (scan inputs only)
cells (no taps)       19,861
SLVT                  1.0%
utilization           62%
====================  ===========

The worst path now runs from a survivor history bit through the tail sums into
``u_forward_acs.g_q[0][3]``::

    u_forward_acs.g_q[0][3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1054.51 1013.15   41.36 (MET)

Not checked: the clock tree and routing, which will show how much of the
margin is real.
