Compact outline 1: the 1.1 floorplan judged at global routing, then routed
==========================================================================

Release 1.1 keeps the tile as built and redoes only the top on a smaller
outline: 1.08 um channels (a 49.680 um pitch), the built end margins of
8.208 um and 8.424 um, a 10.80 um strip and a 2.16 um north margin, which
gives 810.432 x 155.520 um (126,038.4 um2). The floorplan script now sets the
channel and margins and stops on a pitch or outline off the tile-corner grid,
and the power stage lays the bump model out afresh, centred on the outline
with every pad inside it.

We judged the floorplan at global routing first. ``make groute-top`` runs the
routing stage on the placed macro with its clock trunk and stops after the
first global route, before any repair. We ran the same scripts on the 1.0
outline for comparison (a scratch copy at 53943e9 with only the routing stage's
guide output and this target added)::

    1.0 floorplan: 16 tiles, die 875.232 x 159.840 um, channel 5.400 um, strip 15.120 um
    1.1 floorplan: 16 tiles, die 810.432 x 155.520 um, channel 1.080 um, strip 10.800 um

    1.0 [INFO GRT-9038] Overflow of the first routes: 12165 tracks on 4429 gcell edges, 3817 edges short of tracks.
    1.1 [INFO GRT-9038] Overflow of the first routes: 8074 tracks on 3238 gcell edges, 2798 edges short of tracks.
    1.0 [INFO GRT-9011] Tightest area (4.6, 28.5) (6.8, 30.8) um: 115% of what detailed routing can fill; 0.1% of the die is above 100%.
    1.1 [INFO GRT-9011] Tightest area (5.7, 10.3) (8.0, 12.5) um: 115% of what detailed routing can fill; 0.1% of the die is above 100%.

Both end with no overflow after six extra rounds. The tightest area of both
lies in the west margin just above the strip, where the input wires come down
from the ``in_*`` pins, and not at the east cut that sets the strip height.
We counted the nets whose guides cross a vertical cut inside the strip on the
horizontal layers:

.. list-table:: Nets across the strip at the first global route
   :header-rows: 1

   * - Cut
     - 1.0: M2 / M4 / M6, nets
     - 1.1: M2 / M4 / M6, nets
   * - west margin, 7.0 um from the edge
     - 115 / 122 / 47, 245
     - 109 / 116 / 55, 245
   * - inner edge of the east margin
     - 54 / 91 / 46, 159
     - 63 / 98 / 51, 188
   * - middle of the strip
     - 3 / 5 / 5, 13
     - 4 / 4 / 4, 12

At 40.3 kept tracks per um the 10.80 um strip holds about 413 tracks above
its first row, so the east cut uses under half of them at this stage. The
12.96 um fallback was therefore not needed and was not run. The worst slack
at this stage was +73.6 ps setup at SS (1.0: +77.0 ps) and -4.2 ps hold on
scan-in paths, which the repair on global routes takes.

We then ran the whole top flow on the 1.1 floorplan (``make views-top``, one
minute). After repair the incremental route left 20 gcell edges over the
adjusted capacity, all with free tracks, and detailed routing ended with no
violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0910] Routed: setup slack 166.333, total 0.000, hold slack 11.841, pins at or over limits 0.

The flow's own hop table at the final stage read +63.0 ps of hold at FF
between tiles and +38.1 ps from the input stage to tile 0. The flat timing
check on sign-off's parasitics, which gave the 1.0 figures, later read +60.3
and +36.0 ps on this layout (1.0: +57.1 and +28.2 ps), so the shorter channel
did not cost hop hold.

The sign-off command's ir check on this layout gave 1.40% on VDD and 0.72% on
VSS, against 1.12% and 1.28% in 1.0 and the top's share of 1.5%. The worst
point of each rail is at the middle of a tile (82.08 um high), where the
tile's current enters. We tried the bump rows centred on the middle of the
tile row instead of the outline (``--only power,ir`` in a scratch copy), so
that both rails' rows stand 12.5 um from it. VDD fell only to 1.35% and VSS
to 0.66%, so we kept the grid centred on the outline. The mesh was not
strengthened, and VDD keeps 0.10% of the share in hand.

.. list-table:: Figures at the routing and ECO stages, against 1.0
   :header-rows: 1

   * - Figure
     - 1.0 (``release_1_0b``)
     - 1.1 (this run)
   * - outline
     - 875.232 x 159.840 um, 139,897.08 um2
     - 810.432 x 155.520 um, 126,038.4 um2
   * - overflow after global routing
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - worst chain hop, flat, hold at FF
     - 57.1 ps
     - 60.3 ps
   * - input stage to tile 0, flat, hold at FF
     - 28.2 ps
     - 36.0 ps
   * - static IR drop, VDD / VSS
     - 1.12% / 1.28%
     - 1.40% / 0.72%

The layout went on to the whole sign-off, recorded in ``signoff_4``.
