Release 1.5.1, M8 strap spacing
===============================

The top grid drew the macro's M8 straps 1.80 um wide with 0.90 um gaps,
every 5.40 um across the whole width of 810.432 um. The technology LEF's
spacing table for M8 asks for 1.0 um beside a strap of 1.0 um or more over
a parallel run of 1.8 um or more, so every gap between neighbouring straps
was 0.10 um short along its whole length. The router's check of the final
wires reported one marker along each gap, 56 in all, on the 1.5 macro and
on the ECO'd 1.5.1 macro. The final stages stored that count without
testing it, so the flow ended normally, and sign-off's DRC passed the
layout. The tile draws no M8 and its check reported no marker.

Fix
---

* ``flow/top/pdn.tcl`` draws the M8 straps 1.70 um wide with 1.00 um gaps
  at the same pitch and offset (ed9c16d).
* The final stages of the tile, the macro and the macro's ECO run the
  router's check and stop on any marker, on a report that was not written
  and on a line of the report that is no marker (``flow/router_check.tcl``,
  1361dfd). ``make check-selftest`` holds three bad reports for that rule
  (3d411f5).

Seen to fail
------------

The 1.5.1 layout of commit f27eb84 was built in a clone of that commit,
and the final stages of 1361dfd were then run on it (``make final-top`` and
``make build/top_eco/final.odb``, with the final-stage scripts and make
files of 1361dfd checked out over it). Both stopped::

    router check: 56 markers
    Error: final.tcl, 35 router check: 56 markers in .../build/top/final_drc.rpt
    router check: 56 markers
    Error: final.tcl, 38 router check: 56 markers in .../build/top_eco/final_drc.rpt

The report's first marker::

    violation type: Metal Spacing
            srcs: net:VDD net:VSS
            bbox = (0.0000, 2.9000) - (810.4320, 3.8000) on Layer M8

The tile's final stage ran on the same build and passed with 0 markers.

What the change moves
---------------------

The macro was laid out again from its sources with the new grid. Outside
the supply nets, its final DEF equals that of f27eb84 line for line apart
from the two via definitions between M7 and M8 (22 by 7 cuts in place of
23 by 7) and between M8 and M9 (15 by 14 in place of 16 by 14). The ECO
touches the same 16 nets, the tile's GDS is the same byte for byte, and
the macro's abstract is the same. The mask comparison of the ECO'd macro's
GDS of f27eb84 with that of 1de16c8 (``flow/top_eco/masks.py``)::

    changed  M7: 8703 shapes added, 8703 removed, of 30397; merged geometry differs over 4.162 um2
    changed  V7: 1316700 shapes added, 1376550 removed, of 1376550; merged geometry differs over 2757.888 um2
    changed  M8: 14364 shapes added, 14364 removed, of 14364; merged geometry differs over 4619.462 um2
    changed  V8: 1208970 shapes added, 1289568 removed, of 1289568; merged geometry differs over 3997.661 um2
    changed  M9: 5757 shapes added, 5757 removed, of 5959; merged geometry the same
    geometry M7 V7 M8 V8
    masks M7 V7 M8 V8 M9

Every other layer is the same. M7 differs by 153 slivers of 0.544 x
0.05 um at the north ends of its straps (y = 151.35 um and 154.05 um),
where the enclosures of the old arrays reached past the strap. M9 changes
only by enclosures drawn inside its straps.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release RUN=release_1_5_1b`` ran from an
empty ``build/`` in a clean clone of 1de16c8, 17:03 to 20:05 (other runs
shared the machine). It gave SIGNOFF PASS on ``mlse_tile`` (29 checks),
``mlse_top`` (31) and ``mlse_top_eco`` (32), passed every own check, and
built the 1.5 and 1.5.1 hand-off folders with their array trials and routed
columns. The router's check of the final wires reported no marker at any
level. The run ``record_1_5_1b`` (``--record``, a clean clone of 1361dfd,
which has the same layout scripts) gave the same verdicts and figures and
wrote ``signoff.csv``, where the macro's setup moved by 0.003 ps and its
power by 0.001 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5.1 of 65a09fc (``release_1_5_1``)
     - 1.5.1 of 1de16c8 (``release_1_5_1b``)
   * - Router markers, tile / macro / ECO'd macro
     - 0 / 56 / 56
     - 0 / 0 / 0
   * - Static IR drop at TT, macro
     - 0.82% VDD, 0.65% VSS
     - 0.84% VDD, 0.67% VSS
   * - Static IR drop at TT, tile
     - 0.23%
     - 0.23%
   * - Macro setup at SS, by views
     - +106.0 ps
     - +106.0 ps
   * - Macro worst hold, by views (shift, FF)
     - +6.3 ps
     - +6.3 ps
   * - Macro power at TT
     - 112.90 mW
     - 112.90 mW
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 16
     - 0, 0, 0, 0; 16

The narrower straps have a little more resistance, so each rail's drop
rose by 0.02 points, well within the top's 1.5% share. Every other figure
of the README's results table is unchanged.

Not run or not checked
----------------------

* Besides its markers, the router's check gives a count, for information,
  of line ends and via cuts that a stricter reading of its end-of-line
  rules would question: 105 line ends and 92 cuts at the macro, 2,351 line
  ends at the tile, the same before and after the change. They are not
  markers, sign-off's DRC passes the layout, and they were not traced.
* The markers come from the router's own reading of the technology LEF.
  Sign-off's DRC passed the layout before and after the change, so its
  verdict does not tell the two apart, and the kit's deck was not run apart
  from sign-off.
