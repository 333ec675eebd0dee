Tile clock tree on the 1.5 placement
====================================

In release 1.4 the tile's tree aims its leaves at a slew of 45 ps. The power
record of 1.4 read that tree as a cost of 0.026 mW a tile once the gated
leaf nets are counted to the gates, while the trial in the specification
(section Tile tree) read 0.196 mW of clock network saved on another build.
We built both trees from one placement at a time, on two placements of the
1.5 tile with its spare cells and on the placement of release 1.4, and
judged them with the figures that the release takes from sign-off and from
the project's own checks.

Both trees move every clock gate to the centroid of its sinks and bound the
skew at 30 ps. They differ in one setting, ``TREE_SLEW_AIM``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaf slew aim
     - Setting
   * - 45 (release 1.4)
     - 45 ps at SS
     - ``TREE_SLEW_AIM=45``
   * - stock (the flow's default from release 1.5)
     - the tree builder's own, 32.6 ps from the libraries
     - ``TREE_SLEW_AIM=stock``

How the trees were built and measured
-------------------------------------

``make tree-compare-tile`` takes the tile's placement from ``build/tile``
and copies stages 1 to 3, their stamps, the spare record and both
synthesized netlists into ``build/tree_<other>`` (``build/tree_45`` now that stock is the default). There it builds the other
tree, routing, the ECO, the final stage, the extraction, the views and the
top, with the copied placement taken as it stands. The setting enters the
tree stage's stamp, so the tree and every later stage are built again
exactly when it changes. A second call with the placement unchanged ran no
stage. Each tree is then measured in ``build/tree_compare/<tree>``:

- the tile's power, slack and clocks by sign-off (``signoff run
  signoff/mlse_tile.toml -j 4 --only power,slack,clocks``, with ``-D
  layout=`` naming the tree's folder, each run in its own ``--out`` folder);
- the macro's insertion, skew and neighbour skew (``check-clock-SS``,
  ``check-clock-FF``) and the chain hops' hold (``check-flat-timing-func-SS``,
  ``check-flat-timing-func-FF``), both with ``FLAT_SOURCE=flow`` on that
  tree's tile and top;
- the free clock's root leaves (``flow/tile/root_leaves.tcl``). A root leaf
  is a net driven by a tree buffer with no clock gate above it that reaches
  a register's or a gate's clock pin. Its reach is the worst Manhattan
  distance to the nearest pin of a root leaf, from a 0.5 um grid over the
  core and from each spare flop and spare clock gate.

``flow/tile/tree_table.py`` then tables both trees and applies the rule. A
tree qualifies when sign-off's power, slack and clocks checks pass, setup
and hold are positive at SS, TT and FF in both modes, insertion is at most
595 ps and macro skew at most 100 ps at SS and FF, neighbour skew is at
most 10 ps at FF, and the clock and flat timing checks pass at SS and FF. Of two trees that
qualify, the one with less power is kept, unless they lie within 0.02 mW a
tile, where the one with the larger worst hold slack of the table is kept.

Results on the release placement
--------------------------------

Run ``tree_1_5_release``: commit b082109 with the manifest commit on top
(bbdbc49), the placement that release 1.5 ships, with the spare stage's
keep-out round the footprint and the few-cell repair of ``runs/slvt_1_5.rst``,
built in ``build/`` by ``make -j 2 tree-compare-tile`` (log lines below).
Both trees hold every target that the table judges, and both final stages
pass the spare comparison, the footprint and the 20 um rule.

.. list-table:: The two trees on the release placement of the 1.5 tile
   :header-rows: 1

   * - Figure
     - 45
     - stock
   * - tile power, sign-off, TT, the workload (clock class)
     - 6.9324 mW (1.0940)
     - 6.8785 mW (1.0955)
   * - tile skew, sign-off, and clock arrival at SS
     - 27.0 ps, 215.4 ps
     - 20.1 ps, 214.5 ps
   * - tile setup SS, TT, FF (worst of both modes)
     - +34.3, +94.1, +126.9 ps
     - +35.8, +95.6, +127.8 ps
   * - tile hold SS, TT, FF (worst of both modes)
     - +20.8, +18.1, +10.1 ps
     - +10.1, +10.3, +10.2 ps
   * - macro insertion, latest register, SS and FF
     - 423.9, 261.1 ps
     - 419.4, 260.4 ps
   * - macro skew, SS and FF
     - 37.7, 23.8 ps
     - 29.6, 22.5 ps
   * - neighbour skew at the tile clock pins, FF (SS)
     - 5.9 ps (8.1 ps)
     - 5.3 ps (7.6 ps)
   * - chain hops between tiles, flat hold, FF and SS
     - +44.5, +94.4 ps
     - +36.8, +83.7 ps
   * - input stage into tile 0, flat hold, FF and SS
     - +35.7, +94.1 ps
     - +23.2, +77.9 ps
   * - root leaves, clock pins on them
     - 68, 300
     - 44, 300
   * - worst reach to a root leaf from the core
     - 31.05 um
     - 31.21 um
   * - worst reach from a spare flop or gate
     - 28.81 um
     - 28.97 um

The table's own verdict::

    worst hold slack of the above (ps)                                +10.1                     +10.1
    targets missed                                                     none                      none
    kept: stock (stock draws 0.054 mW a tile less, outside the 0.02 mW band)

Choice
------

The rule keeps the stock tree on the release placement: it draws 0.054 mW a
tile less (0.86 mW a macro) with every target held, outside the 0.02 mW
band, so hold does not decide. The flow's default is now
``TREE_SLEW_AIM=stock``, and ``make tree-compare-tile`` builds the 45 ps tree
as the other one. The tile that the default builds equals the comparison's
stock tile, DEF for DEF. The 45 ps tree keeps more hold inside the tile at SS
(+20.8 against +10.1 ps) and on the chain hops at FF (+44.5 against +36.8 ps
between tiles, +35.7 against +23.2 ps into tile 0). Every one of these stays
above the flow's own hold margins and sign-off's bound.

The saving is not in the tree: sign-off's clock class reads the same within
0.002 mW. It comes from the combinational power of the repair that follows
the tree, as on the earlier placements, and the difference between the
trees moved from -0.043 to +0.013 to -0.054 mW a tile over three placements
of the same RTL. The choice is therefore one of this placement.

The root leaves do not separate the trees. Both leave the core's far corner
about 31 um from the nearest root leaf and the farthest spare flop or gate
about 29 um from one, farther than the 20 um that the spare rule allows
between a functional cell and a group. A change that uses such a flop takes
the group's spare clock gate on a longer tap, or a leaf at balanced latency,
as the specification says (section Spare cells).

Results on the spare branch's last placement
-------------------------------------------

Run ``tree_1_5``: commit f2e9199, whose spare stage (commit 74d65e0) keeps
the flow's global placement and sets the 25 groups off the forward
recursion where it stands, built with ``BUILD=build/r15c``.

The 45 ps tree holds every target. The stock tree did not reach the final
stage. There the spare check found the 14 cells of group g08 on the final
footprint of ``u_forward_acs`` and stopped the stage::

    spares: spare_g08_inv stands on the final footprint of u_forward_acs
    spares: 25 groups, 47.30 um2, footprint 39 bins, worst distance from a cell outside u_forward_acs 17.3 um (clkbuf_leaf_10_clk)
    Error: final.tcl, 56 spares: 0 differences from the record, 14 cells on the footprint, worst distance 17.307 um

The 45 ps tree on the same placement passes that check with a footprint of
40 bins. With the stock tree, the repair after the tree and the detailed
placement that follows it moved cells of the recursion into a bin next to
g08. The stock tree therefore has no routed tile and no sign-off figure on
this placement.

.. list-table:: The 45 ps tree on the 1.5 placement of commit f2e9199
   :header-rows: 1

   * - Figure
     - 45
   * - tile power, sign-off, TT, the workload (clock class)
     - 7.0198 mW (1.0949 mW)
   * - tile skew, sign-off, and clock arrival at SS
     - 22.3 ps, 209.0 ps
   * - tile setup SS, TT, FF (worst of both modes)
     - +42.8, +99.2, +130.8 ps
   * - tile hold SS, TT, FF (worst of both modes)
     - +19.4, +17.7, +9.2 ps
   * - macro insertion, latest register, SS and FF
     - 414.7, 257.3 ps
   * - macro skew, SS and FF
     - 29.2, 27.0 ps
   * - neighbour skew at the tile clock pins, FF (SS)
     - 4.1 ps (6.1 ps)
   * - chain hops between tiles, flat hold, FF and SS
     - +54.0, +120.7 ps
   * - input stage into tile 0, flat hold, FF and SS
     - +27.7, +70.8 ps
   * - root leaves, clock pins on them
     - 50, 300
   * - worst reach to a root leaf from the core
     - 29.70 um
   * - worst reach from a spare flop or gate, and the mean
     - 27.46 um (``spare_g20_flop``), 8.43 um

On that placement the rule kept the 45 ps tree, because the stock tree broke
the spare rule there. The spare stage now keeps its groups one bin clear of
the footprint, which removes that case.

Results on an earlier 1.5 placement
-----------------------------------

Run ``tree_1_5_early``: commit 1433d36, whose tile spare stage (commit
6fff797) placed the design a second time round the fixed groups and held the
recursion to its first footprint, with the top strip's spares (commit
cd37bb0), built with ``BUILD=build/r15b``. Both trees hold every target
that the table judged.

.. list-table:: The two trees on the earlier placement of the 1.5 tile
   :header-rows: 1

   * - Figure
     - 45
     - stock
   * - tile power, sign-off, TT, the workload
     - 7.0722 mW
     - 7.0850 mW
   * - of which sign-off's clock class
     - 1.1259 mW
     - 1.1717 mW
   * - of which combinational
     - 4.0690 mW
     - 4.0415 mW
   * - tile skew, sign-off
     - 17.3 ps
     - 19.3 ps
   * - tile clock arrival, sign-off, SS
     - 223.9 ps
     - 230.4 ps
   * - tile setup SS, TT, FF (worst of both modes)
     - +44.1, +99.0, +130.1 ps
     - +43.7, +101.2, +131.4 ps
   * - tile hold SS, TT, FF (worst of both modes)
     - +19.5, +16.5, +10.0 ps
     - +21.1, +18.5, +10.7 ps
   * - macro insertion, latest register, SS and FF
     - 428.6, 266.0 ps
     - 435.8, 270.3 ps
   * - macro skew, SS and FF
     - 31.2, 26.9 ps
     - 30.6, 27.6 ps
   * - neighbour skew at the tile clock pins, FF (SS)
     - 5.8 ps (8.7 ps)
     - 5.2 ps (7.7 ps)
   * - chain hops between tiles, flat hold, FF and SS
     - +47.9, +109.6 ps
     - +51.5, +114.3 ps
   * - input stage into tile 0, flat hold, FF and SS
     - +24.4, +77.7 ps
     - +24.8, +77.9 ps
   * - root leaves, clock pins on them
     - 54, 300
     - 62, 300
   * - worst reach to a root leaf from the core
     - 28.94 um
     - 28.94 um
   * - worst reach from a spare flop or gate, and the mean
     - 26.70 um (``spare_g20_flop``), 8.38 um
     - 26.43 um (``spare_g20_flop``), 8.72 um

The table's own verdict::

    worst hold slack of the above (ps)             +10.0        +10.7
    targets missed                                  none         none
    kept: stock (the powers lie within 0.02 mW (0.013), and stock has the larger worst hold slack)

In this run and the one before it the clock check failed at SS and FF on
the tiles' spare flops alone, whose clock pins are tied and have no
arrival, and the table did not yet read the check's verdict. The check now
leaves the spare flops out (commit 03bfdc2) and the table counts a failed
clock check as a miss (commit 368f3d2). The insertion, skew and neighbour
skew figures above were printed by the same runs and leave those pins out
as well.

The top's figures move as much with the top's own layout as with the tree.
The same run at commit 34f3552, on the same tile placement but with a strip
without spares, gave the same tile figures and, for the 45 ps and the stock
tree, neighbour skew at FF of 3.0 and 4.4 ps, hop hold between tiles of
+44.7 and +50.9 ps and into tile 0 of +27.1 and +19.5 ps at FF. The rule
kept the stock tree there too.

Results on the 1.4 placement
----------------------------

Run ``tree_1_4``: the first run of the target, on main's head (release 1.4)
with the setting made a variable (commit 20d2b94). The 45 ps build gives
the release's figures again: sign-off reads 6.8982 mW, +44.1 ps setup and
+9.2 ps hold, and the macro's checks read 411.4 ps of insertion at SS,
2.7 ps of neighbour skew and hop hold of +31.0 and +28.6 ps at FF.

.. list-table:: The two trees on one placement of the 1.4 tile
   :header-rows: 1

   * - Figure
     - 45
     - stock
   * - tile power, sign-off, TT (clock class)
     - 6.8982 mW (1.0732)
     - 6.8554 mW (1.1387)
   * - tile skew, sign-off
     - 20.5 ps
     - 16.7 ps
   * - tile setup SS, hold SS and FF
     - +44.1, +9.2, +9.7 ps
     - +44.0, +13.8, +10.6 ps
   * - macro insertion SS and FF, skew SS and FF
     - 411.4, 254.7 ps, 26.0, 18.1 ps
     - 418.1, 261.6 ps, 26.4, 22.0 ps
   * - neighbour skew FF (SS)
     - 2.7 ps (4.0 ps)
     - 5.7 ps (7.6 ps)
   * - hops between tiles, flat hold FF and SS
     - +31.0, +70.1 ps
     - +51.2, +109.9 ps
   * - input stage into tile 0, flat hold FF and SS
     - +28.6, +82.2 ps
     - +29.7, +85.2 ps
   * - root leaves, worst reach from the core
     - 48, 30.83 um
     - 54, 30.75 um

Here too both trees hold every target, and the rule keeps the stock tree,
which draws 0.043 mW a tile less, outside the band.

Checks of the comparison
------------------------

- The table stopped when a tree's sign-off report or one of its flat timing
  logs was missing. With one tree's neighbour skew at FF edited to 12.7 ps
  it listed the miss and kept the other tree, and with the powers edited to
  lie 0.010 mW apart it chose by hold.
- The root leaf script stopped on the floorplan's database, which has no
  tree.
- The clock check, with the spare flops left out, still fails its own bad
  case (``CLOCK FAIL: 3 faults at FF`` on the mini macro with a late tile
  clock).
- The tree stage stops when ``TREE_SLEW_AIM`` is unset or is neither a
  number nor ``stock``.

What was not run
----------------

- The stock tree on the latest 1.5 placement stopped at the final stage, so
  none of its figures exist there. The 45 ps tree was measured alone and the
  table, which needs both trees, was not written for that run.
- No whole sign-off run of either tree. Only the power, slack and clocks
  checks ran, so electrical limits, routing, DRC, LVS and IR drop of the
  stock tree are unchecked.
- No sign-off of the top on either tree. Flat timing and the clock check
  used the flow's extraction, not sign-off's, in the functional mode only,
  at SS and FF. The Liberty agreement was not run.
- Three placements (one of 1.4, two of 1.5) and one build of each tree on
  each. The spread of the tile's power between builds that differ only in
  the tree was not measured beyond them.
- Sign-off's power comes from a workload run without cell delays, so glitch
  power is left out of both trees' figures.

The reports are in ``build/r15c/tree_compare/45/`` and
``build/r15c/tree_stock/tile/final.log`` (run ``tree_1_5``),
``build/r15b/tree_compare/`` (run ``tree_1_5_early``),
``build/r15/tree_compare/`` (the run at commit 34f3552) and
``build/tree_compare/`` (run ``tree_1_4``), with ``table.txt`` where both
trees were measured, and per tree ``signoff/report.json``, ``checks/`` and
``root_leaves.txt``.
