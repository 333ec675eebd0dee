Mesh 1: the top's grid for 1.000 ns
===================================

At 1.000 ns the macro draws 135.0 mW at TT on the workload (1.1: 120.6 mW),
and on the 1.1 grid the sign-off command's ir check read 1.567% on VDD,
over the top's 1.5% share::

    fail drop/VDD: 1.5666 % (at most 1.5), 11 mV at gen_tile[6].u_tile (330.66, 82.08)
    pass drop/VSS: 0.80914 %, 5.66 mV at gen_tile[14].u_tile (727.908, 82.08)

The worst point of each rail is the middle of a tile (82.08 um is the tile's
centre height). The analysis reports each tile at that one point, and the
variants below behave as if the tile's whole current, 8.27 mW or 11.8 mA,
entered there and ran along the tile's 0.12 um M5 straps (about 3.9 ohm per
um) to the nearest M6 strap of its rail.
On the 1.1 grid the nearest VSS strap lies 0.27 um from the centre and the
nearest VDD strap 2.43 um, which is why VDD reads twice the drop of VSS. The
M9 straps are the macro's supply pins and stay as they are, so we changed
M6 over the tiles and M8.

Each variant was laid out in a scratch copy of 85f44bb with the tile of that
commit (8.27 mW, 1.000 ns) and the top flow through routing, and read with
``signoff run signoff/mlse_top.toml --only power,ir`` alone.

.. list-table:: Static drop at TT, 1.000 ns workload
   :header-rows: 1

   * - Grid over the tiles
     - VDD
     - VSS
   * - 1.1 grid (M6 every 5.4 um a rail, M8 1.6 um every 8 um)
     - 1.567%
     - 0.809%
   * - M6 from a grid of the tile's own, same density, straps moved
     - 1.494%
     - 1.271%
   * - the same, with M8 1.8 um every 5.4 um
     - 1.451%
     - 1.070%
   * - M6 every 2.7 um a rail, first VDD strap 1.35 um up the tile
     - 0.892%
     - 1.091%
   * - M6 every 2.7 um a rail, pairs centred on the tile's middle
     - 1.072%
     - 1.051%
   * - the same, with M8 1.8 um every 5.4 um
     - 0.984%
     - 0.785%

A grid of the tile's own replaces the top's M6 over each tile instead of
adding to it, so the second row only moved the straps, and VSS lost its near
strap. Doubling the M6 straps over each tile doubled the M5 to M6 and M6 to
M7 via arrays with them (VDD from 3,926 to 7,670 M5 to M6 arrays over the
tiles), and centring the pairs on the tile's middle put both rails' nearest
strap 0.675 um from the feed point. The denser M8 took another 0.09 points
off VDD and 0.27 off VSS. We took the last row, which meets the 1.35% planned
for VDD with both rails under 1%.

The first record run on this grid then failed DRC on V6 spacing in the
channels, which a halo on the tiles' grid cured (``signoff_6``). The drop
stayed at 0.98% on VDD and 0.79% on VSS there and in ``release_1_2``.

The change keeps the M9 straps, the supply pins and the bump model of 1.1.
M6 over the tiles carries no signal of the top, so the denser straps cost
no routing. M8 carries only power. The release run gives the drop of the
built macro; these figures are from scratch copies and are not the release's.

Not checked here: DRC on the new via arrays (the release run's drc check
covers it), and the drop of a current spread over the tile, which the
analysis does not model.
