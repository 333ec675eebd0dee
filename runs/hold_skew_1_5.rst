Macro hold and neighbour skew in release 1.5
============================================

Release 1.5 left two macro figures lower than 1.4 without a trace: the worst
hold through the views fell from +11.9 to +6.6 ps (shift mode, FF), and the
neighbour skew at FF rose from 2.7 to 5.3 ps. Both stay within their bounds.
We traced them on two builds from clean clones: release 1.5 (51577c2, the
``release_1_5`` build of 2026-12-25) and release 1.4 (1cdbc60, rebuilt through
``make signoff-top-quick``, which read +85.0 / +11.9 ps, the figures of
``release_1_4``). The flat traces read each build's netlists with the top's
parasitics from sign-off's extraction and the tile's from the flow's, at FF
(on 1.5 the flow's parasitics of both levels gave the same arrivals).

The release record had put the new worst hold in a shift hop of the input
stage, beside the strip's first spare group. The trace shows otherwise: the
path is the scan enable's, and no spare is on it or next to it.

Worst hold
----------

In 1.4 the worst hold through the views was the input stage's scan hop
``input_data_q[124]`` to ``input_data_q[71]/SI`` (+11.9 ps). In 1.5 it is
the scan enable from its pin to ``overrun_q``'s scan enable pin::

    0.0066 scan_en -> overrun_q$_SDFFE_PP0P_     (1.5, sign-off, shift FF)
    0.0096 scan_en -> reset_late_q$_DFF_P_
    0.0095 tag_data_q[68]$_DFF_P_ -> tag_valid_q$_SDFF_PP0_

The same path read flat (``checks/path_trace.tcl`` with ``FROM=scan_en``,
``PATH_DELAY=min``, shift constraints):

.. list-table::
   :header-rows: 1

   * - Flat, shift, FF
     - 1.4
     - 1.5
   * - port reference register, clock arrival
     - tile 8, 227.4 ps
     - tile 9, 232.5 ps
   * - pin to scan enable pin
     - 73.8 ps
     - 51.7 ps
   * - cells on the way
     - port buffer (6 loads, 18.2 fF), HB3 hold cell 44.3 ps
     - HB1 hold cell 10.4 ps, port buffer (5 loads, 9.3 fF), HB1 hold cell 20.6 ps
   * - capture clock at ``overrun_q``
     - 261.8 ps
     - 265.1 ps
   * - slack (uncertainty 8 ps)
     - +29.0 ps
     - +8.3 ps

The flop sits at x = 397 um in the strip, 10 um from the ``scan_en`` pin.
The nearest spare groups of the strip stand 21 um west (g08) and 27 um east
(g09), and none of their cells is on the path.

The path lost 20.6 ps. Its data path is 22.1 ps shorter and the capture
clock arrives 3.3 ps later. The port reference register's clock arrives
5.1 ps later, in the path's favour, since the constraints pick that register
anew in every layout as the one nearest the mean arrival.

The shorter data path comes from the hold repair. In 1.4 the repair at the
clock stage put a hold cell on the branch to ``overrun_q`` that ended as an
HB3 (44.3 ps), and the path ended 29 ps above its bound. In 1.5 the same
repair put a small hold cell at the pin, ahead of the port buffer, and the
routed top then read -7.5 ps in shift mode at the ECO stage (``eco.log``:
``hold slack -7.539``, two endpoints). The ECO's shift round added one HB1
on the branch, after which the flow read the top's worst shift hold at
+10.1 ps, on another endpoint. Sign-off reads the repaired path at +8.3 ps
flat and +6.6 ps through the views, a few ps under the flow's quicker
extraction. The strip's placement of the scan enable tree changed between
the two builds (the strip's spare groups and the new tile views are the
changed inputs of the top), so the repair met a different tree.

Neighbour skew
--------------

``make trunk-trace-top`` reads the arrival at every trunk buffer and tile
clock pin on the flat macro, with the wire capacitance of each trunk net,
and ``make trunk-neighbours-top`` reads the trunk nets' routes and the
signal wires beside and under them from the final DEF. Both ran on both
builds (the 1.4 build with the scripts copied in).

The widest step is again between tiles 7 and 8, the one pair whose clock
paths part at the root (``neighbour_skew``). Arrivals at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Level, west against east
     - 1.4
     - 1.5
   * - half buffer outputs
     - 71.6 / 70.6
     - 73.0 / 70.6
   * - quarter 1 / quarter 2 outputs
     - 99.3 / 96.8
     - 100.1 / 96.3
   * - pair 3 / pair 4 outputs
     - 122.0 / 119.1
     - 123.7 / 118.3
   * - tile 7 / tile 8 clock pins
     - 126.3 / 123.6
     - 129.2 / 123.9

The trunk's cells are the same, and every trunk net has the same route, to
0.1 um on each layer, in both builds. What changed is the wire beside them.
The west half's repeater net carries 12.72 fF against 11.23 fF, because a
slew repair chain of a strip signal (``net932``) now runs beside it on M6
for 14.9 um and above M4 wires for 56.5 um. That gives 1.4 ps at the half
buffers. The scan enable's repair chain (``net884``) now runs beside the
quarter 1 net for 46.8 um. Pair 3's net rose from 10.07 to 12.40 fF and
pair 4's from 8.84 to 10.54 fF, which adds 1.2 ps more on the west side.
For pair 4 and two other pair nets (1 and 6) no top wire lies beside or
under the run, so that part is not explained by the top's wires, and the
tile's abstract under the pair nets was not examined.

Both effects follow from where the strip's repair buffers and their wires
landed. The 1.1 record found the same mechanism (``neighbour_skew``). No
change was made: both figures are within their bounds with room (10 ps of
neighbour skew, hold at least 0), and keeping the strip's signal wires off
the trunk's tracks would be a routing rule for a later release.

Not run
-------

* The 1.4 build was taken only to ``make signoff-top-quick`` (slack,
  electrical and clock groups), not through a whole sign-off.
* The repair's choice of hold cell at the clock stage was read from the
  databases of each stage, and not traced inside the repair.
