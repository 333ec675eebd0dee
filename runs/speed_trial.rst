Speed trial: the 1.1 tile at 1.000 ns
=====================================

Before any change for the 1.000 ns grade we timed the release 1.1 tile at the
new period, to find which path classes bind and by how much. Three
layouts were read, all at SS (0.63 V, 100 C) with every flop a scan flop, the
clock gates in place, 5% derates and 33 ps of setup uncertainty:

* the 1.1 tile as routed for 1.111 ns (the tile flow at 4f392f9, whose RTL and
  tile scripts are those of 1.1), timed with a 1.000 ns clock, propagated
  clocks and the layout tool's extraction;
* the same RTL synthesized and placed with a 1.000 ns clock (ideal clock at
  placement);
* the same RTL through the whole tile flow with a 1.000 ns clock, which became
  commit 85f44bb.

The classes are read by ``flow/tile/path_classes.tcl``. It names a class by
its endpoints, and where two classes end on the same registers, by their
startpoints too. The forward step's ACS half is read at the alpha registers
alone, and its tail half from the survivor history into G, so the ACS half
is measured on its own. The 1.000 ns columns were read with the final chain
budgets of 720 and 280 ps (the placed trial was built with 700 and 300 ps),
and the 1.111 ns column with those of 1.1, 800 and 311 ps.

Results
-------

.. list-table:: Worst setup slack by class, ps (failing endpoints of all)
   :header-rows: 1

   * - Class
     - 1.1 tile, 1.111 ns
     - 1.1 tile, 1.000 ns
     - placed at 1.000 ns
     - routed at 1.000 ns
   * - forward step, tail half
     - +51.3
     - -59.7 (39 of 40)
     - +45.3
     - +32.7
   * - forward step, ACS half
     - +69.7
     - -41.3 (23 of 32)
     - +54.5
     - +48.6
   * - other forward registers
     - +75.6
     - -35.4 (31 of 49)
     - +55.0
     - +46.7
   * - backward step
     - +133.4
     - +22.4
     - +97.7
     - +82.7
   * - LLR unit
     - +203.2
     - +92.2
     - +148.3
     - +153.2
   * - store reads (5,336 endpoints)
     - +177.5
     - +66.5
     - +171.3
     - +88.4
   * - chain, west inputs
     - +328.2 (800 ps budget)
     - +297.2
     - +131.0
     - +284.7
   * - chain, east outputs
     - +212.3 (311 ps budget)
     - +132.3
     - +399.1
     - +146.4

On the 1.1 tile at 1.000 ns only the forward unit fails. The worst path of
the tail half runs from a survivor history bit through the tail sum into G::

    Startpoint: u_forward_acs.history_q[2][7]$_DFF_P_
    Endpoint: u_forward_acs.g_q[2][7]$_DFF_P_
      248.01  clock network delay (propagated)
       82.83  history_q[2][7]/QN (SDFHx4)
      ... ten full adders, half of them SLVT, then the saturation and select
     1257.85  data arrival time
     1198.13  data required time
      -59.72  slack (VIOLATED)

The ACS half, measured alone, is -41.3 ps, from a G register through the
branch metric and compare into alpha::

    Startpoint: u_forward_acs.g_q[1][2]$_DFF_P_
    Endpoint: u_forward_acs.alpha_q[0][6]$_DFF_P_
      -41.26  slack (VIOLATED)

Had nothing but the RTL moved these paths, the ACS half alone would have set
the period to about 1.042 ns, over the 1.0326 ns that still serves a quarter
lane. So we ran the unchanged RTL through synthesis and the tile flow at
1.000 ns first, since the 1.1 tile had only been repaired to its own period.

Decision
--------

Synthesized, placed and repaired against 1.000 ns, the unchanged RTL closes:
+45.3 ps at placement, +32.7 ps on the routed tile by the layout tool's
extraction, and +45.6 ps setup and +9.7 ps hold by sign-off (``signoff_5``).
The tile grew from 21,634 to 21,922 cells, SLVT from 1.8% to 4.0% of cells
and routed utilization from 65.4% to 66.0%. The tail half is still the worst
class and the ACS half is 16 ps behind it.

No RTL change is needed, so none was made: the carried partial tail and the
branch-metric look-ahead stay unbuilt, the locked bench and model need no
new equivalence proof against 1.1, and the scan chains keep their lengths.
The fallback period was not needed. The grade's own margin is the +45.6 ps
above, about 4.5% of the period.

The trial also found that the tile's floorplan script sized the outline from
the synthesized area. The 1.000 ns netlist is 0.7% larger, and rounding
turned that into a 48.816 um width, off the frozen outline, the tile die-area
goal and the top's tile pitch (the top's floorplan stopped on its grid
check). The script now sets the frozen 48.600 x 142.560 um outline and stops
if the starting utilization in it is more than a point from 60%. It was
59.9%. The stop was seen once, on a copy of the netlist with 400 flops
added::

    outline: 7115 flops, cell area with scan 4051.1 um2, die 48.600 x 142.560 um, utilization 62.1%
    Error: floorplan.tcl, 49 starting utilization of 62.1% is more than a point from 60% in the fixed outline

Not checked here: hold at FF (the sign-off run covers it), and the
backward step, LLR unit and store reads were not changed, since all had
margin at placement.
