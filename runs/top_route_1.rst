Macro routed, first run against sign-off
========================================

The first routed macro read the routed tile's views and went through the clock
stage, global and detailed routing, three ECO rounds on extracted wires and
fill. The router ended with no markers, and the flow's own timing met setup
and hold at SS and FF in the functional mode. Sign-off's slack, electrical and
clock groups then failed on hold in the shift mode alone::

    FAIL  slack        33 of 36 items passed
          fail hold/shift/SS: -0.045556 ns (at least 0), scan_en to overrun_q$_SDFFE_PP0P_/SE; 2 of 6575 endpoints miss
          fail hold/shift/FF: -0.031942 ns (at least 0), scan_en to overrun_q$_SDFFE_PP0P_/SE; 2 of 6575 endpoints miss

The flow had repaired hold only under the functional constraints, where
``scan_en`` is held at 0 and its tree has no timing. In shift it is a free
input whose minimum delay counts from the mean register arrival, and the two
nearest flops of the output stage saw it too early. The clock stage now
repairs hold once more under the shift constraints, and the ECO stage adds a
round in shift mode.

The run also showed two costs that had no use:

- Hold repair on global routes added 844 cells, although only 36 endpoints
  missed, by at most 1.4 ps. With a margin of 0 or more the repair pads every
  endpoint that meets hold narrowly (RSZ-9495), here some 330 scan hops of the
  top's chain. That stage and the shift round now aim just under zero
  (-0.1 ps), and the ECO rounds mend what extraction shows.
- Plain fillers took 372,480 instances to fill the strip. Decap cells now
  take the wide gaps.

Global routing also ended 13 tracks over the adjusted capacity on 12 gcell
edges, all with free tracks, at the west margin where the input pins go down
to the strip and the tagged samples go up to the first tile. The upper layers
now keep 10% of their tracks in hand instead of 20%.

=========================================  ============  ============
Figure                                     first run     after fixes
=========================================  ============  ============
sign-off hold, shift, SS                   -45.6 ps      +32.5 ps
sign-off hold, shift, FF                   -31.9 ps      +10.4 ps
hold cells added on global routes          844           250
fill instances (fill, decap, taps)         374,562       38,241
global route overflow, final               13 tracks     0
router markers after detailed route        0             0
=========================================  ============  ============

Not checked in these runs: the whole sign-off (drc, lvs, ir, levels), which
needs the tile's own sign-off run.
