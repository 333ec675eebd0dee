Spare cells in the layout of both levels
========================================

The tile and the top now carry spare groups for metal-only changes. Each
group holds one cell of each of 14 functions, every input on the group's own
low tie net, no output on a net, with the cells and the net dont_touch and
the cells fixed. The tile's spare stage (``flow/tile/spares.tcl``, between
the floorplan and ``2_place_global``) places the design globally, finds the
forward recursion and its footprint, sets the groups off it on a staggered
grid and writes ``spares.tsv``. The top sets 16 groups along the strip in
its placement stage. Both final stages compare every spare with the record
and stop on a difference. Every script that selects cells by master or kind
skips ``spare_*``.

We built both levels to their views in one build folder (``make tile``,
``make top views-top``, ``make timing-top-flat``, ``make
path-classes-tile``) and compared them with release 1.4.

Where the groups stand
----------------------

The netlist is flat, so only the 122 registers of the forward recursion
carry its name. The stage counts a logic cell to a unit when every register
that its outputs reach belongs to that unit, which gives the recursion 5,133
cells (615.7 um2) after global placement. Its footprint by the 5 um bin rule
is 42 bins (925.4 um2) in two blocks on the east side of the tile.

The plan placed the design twice: a first placement for the footprint, then
the groups fixed, then a second placement round them. We built that first.
The second placement put the recursion elsewhere, and three groups stood on
its final footprint (the final stage stopped on 40 cells). Holding the
recursion's cells to the first footprint with a placement region kept the
groups clear, but cost 10.6% of routed wire, and the sign-off record check
failed on wire length and power. We also tried starting the second
placement from the first one's places. The stage now keeps the flow's own
global placement and sets the groups off the recursion where it stands, so
the placement equals release 1.4's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routed wire
     - Groups on the final footprint
   * - release 1.4, rebuilt here
     - 170,207 um
     - (no spares)
   * - second placement, free
     - 171,817 um
     - 3 (g07, g11, g21)
   * - second placement, recursion held by a region
     - 188,211 um
     - 0
   * - second placement from the first one's places
     - 181,107 um
     - 2 (g12, g14)
   * - one placement, groups set off the recursion (kept)
     - 178,672 um
     - 0

The grid has a design radius of 16 um. Sites on the footprint are dropped
when their cells are within that radius of another site, and are otherwise
moved to the nearest free point that serves them best. A site is then added
for any cell still farther than 18 um. The stage's log::

    spares: 25 sites, worst distance from a cell outside u_forward_acs to a site 16.7 um (_23878_), global placement
    spares: 25 groups, 47.30 um2 of spares against a cap of 59.49 um2 (1.5% of 3966.0 um2 of functional cells)
    spares: starting utilization 61.55% with spares (60.83% without), taps not counted

and the final stage's::

    spares: 350 recorded, 0 differences
    spares: 25 groups, 47.30 um2, footprint 40 bins, worst distance from a cell outside u_forward_acs 17.3 um (input1983)

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (rebuilt here)
     - with spares
   * - tile setup, hold at the ECO stage (SS and FF)
     - +35.2 ps, +10.6 ps
     - +36.3 ps, +10.2 ps
   * - tile setup, hold at the final stage (SS, router's extraction)
     - +35.0 ps, +7.1 ps
     - +34.5 ps, +23.9 ps
   * - forward loop worst class (``forward_tail``), forward ACS
     - +35.0 ps, +66.7 ps
     - +38.0 ps, +63.9 ps
   * - tile cells placed, functional (SLVT share)
     - 23,037 (13.4%)
     - 23,050 (13.4%)
   * - tile spares
     - none
     - 350 cells in 25 groups, 47.3 um2
   * - top spares
     - none
     - 224 cells in 16 groups, 30.3 um2
   * - top setup, hold (final stage)
     - +74.1 ps, +12.2 ps
     - +93.3 ps, +7.6 ps
   * - flat chain hops, hold at FF (1.4 from its release record)
     - +31.0 ps between tiles, +28.6 ps into tile 0
     - +54.0 ps between tiles, +27.7 ps into tile 0

The top's worst hold is a scan hop at FF in the input stage
(``input_valid_q/SI``), where group g01 stands among the input stage's
cells.

Sign-off
--------

``signoff run signoff/mlse_tile.toml -j 4`` on the routed tile with spares
failed on the record alone::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 1.7867e+05, recorded as 1.7021e+05 (within 3.4e+03)
    SIGNOFF FAIL mlse_tile (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels

Every other check passed, among them structure, constrained, equiv, rtl,
gatesim, bench and mutants, with the spare flops and gates and their tied
clocks in the netlist. The routed wire is 5.0% over release 1.4's and the
record allows 2%. The placement before legalization is 1.4's to the
micron, legalized HPWL is 0.1% over it and HPWL after the clock tree 2.1%,
so the growth comes in the tree and repair stages, which run on a layout
that the groups have moved by a fraction of a micron. It is not mended.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, tile
     - 1.4 (release)
     - with spares
   * - setup, hold
     - +44.1 ps, +9.2 ps
     - +42.8 ps, +9.2 ps
   * - power at TT
     - 6.898 mW
     - 7.020 mW (leakage 0.069 mW)
   * - placed cells (spares counted)
     - 23,037
     - 23,400
   * - wire length
     - 170,207 um
     - 178,672 um

The top's ``--only slack,electrical,clocks`` run passed, with setup
+92.8 ps and hold +5.9 ps (1.4 through the views: +85.0 ps, +11.9 ps).

What was not run or is open
---------------------------

* The top's whole sign-off was not run, only its slack, electrical and
  clock checks (below).
* The project's checks in ``checks/`` (scan shift, floorplan chain rule,
  clock insertion, utilization) were not changed or run with spares. The
  clock insertion check reads every register clock pin and will meet the
  spare flops' tied pins.
* The power tables (``flow/power``) count every scan flop as a register on
  the clock tree, and were not changed or run with spares.
* The tie-fanout repair at the top left the spare ties alone (RSZ-9924 and
  RSZ-9918 name ``spare_g16_low`` and ``spare_g01_tielo``), and the final
  comparison found every spare input still on its low net.
