Neighbour skew: where the 1.1 figure doubled
============================================

Release 1.1 read 5.1 ps of neighbour skew at the tile clock pins at SS (3.6 ps
at FF), against 2.8 ps (2.5 ps) in 1.0, still under the 10 ps bound. We
rebuilt both macros from their commits (cf6f447 for 1.0, and 4f392f9, whose
top scripts are those of 1.1) and ran the clock check on them with the
flow's own extraction (``make check-clock-SS check-clock-FF
FLAT_SOURCE=flow``). It gave the same neighbour skew as the sign-off runs of
those releases, 2.8 and 2.5 ps for 1.0 and 5.1 and 3.6 ps for 1.1.

At SS, each tile's clock pin against its west neighbour::

    1.0   tiles 3-4  2.8 ps   tiles 7-8  0.6 ps   others 1.5 ps at most
    1.1   tiles 3-4  3.0 ps   tiles 7-8  5.1 ps   others 2.2 ps at most

    1.1   gen_tile[7].u_tile     clock pin    193.0 ps,    0.1 ps from its west neighbour
          gen_tile[8].u_tile     clock pin    187.9 ps,    5.1 ps from its west neighbour

The whole rise is between tiles 7 and 8, the one pair whose clock paths part
at the trunk's root. Tiles 0 to 7 arrive at 189.9 to 193.0 ps and tiles 8 to
15 at 187.1 to 189.3 ps. We
then read the arrival at every trunk buffer and the wire capacitance of every
trunk net on the 1.1 layout (SS, flow extraction):

.. list-table::
   :header-rows: 1

   * - Level
     - West half
     - East half
   * - repeater input (root net)
     - 43.7 ps
     - 43.3 ps
   * - half buffer input, output
     - 85.4, 119.0 ps
     - 84.5, 117.3 ps
   * - half net, wire length and capacitance
     - 199.5 um, 24.5 fF
     - 199.5 um, 21.4 fF
   * - quarter buffer next to the centre, input, output
     - 131.2, 161.6 ps (quarter 1)
     - 128.3, 157.7 ps (quarter 2)
   * - quarter net next to the centre, capacitance
     - 11.6 fF
     - 10.8 fF
   * - pair buffer next to the centre, loads, output
     - pair 3: two tiles and one register tap, 202.0 ps
     - pair 4: two tiles, 196.9 ps

The two halves have the same cells and, to within 2.3 um, the same wire
lengths. The west half's nets carry more wire capacitance for the same
length, and pair buffer 3 drives one register tap that pair buffer 4 does not
have. Each level adds 0.2 to 1.2 ps to the west half, and the sum shows
between tiles 7 and 8 because they share only the root. In 1.0 the halves
came out within about 1 ps of each other at each level. We did not find which wires next to the
west half's trunk add the capacitance. The strip's signal wires beside the
trunk are the likely cause in the narrower 10.80 um strip, and the trunk was
not changed for 1.2.

The release 1.2 figure is in ``release_1_2``.
