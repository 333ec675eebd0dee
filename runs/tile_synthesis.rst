First synthesis of the tile and the top
=======================================

The first complete RTL was synthesized at SS for 1111 ps, with registers kept
under their RTL names and polarity, LVT flops and SLVT priced at 20% more area
than its LVT twin. The top was synthesized for 16 tiles with ``mlse_tile`` as a
black box. The counts below decide the tile count.

=========================================  ==========  ==========
Count                                      mlse_tile   mlse_top
=========================================  ==========  ==========
cells                                      18,415      1,163
registers                                  6,710       468
clock gates                                167         0
buffers                                    4           1
ties                                       1           2
inverters                                  2,329       469
logic cells without buffers and ties       18,410      1,160
SLVT cells                                 454         0
area                                       3,378 um2   177 um2
=========================================  ==========  ==========

With every flop counted as SDFHx1 the tile needs 3,867 um2 of cells.

Tile count
----------

=======  ===========================  ===================================
TILES    macro cells, synthesized     macro cells, tiles as placed (19,555)
=======  ===========================  ===================================
12       222,143                      235,823
13       240,558                      255,378
14       258,973                      274,933
15       277,388                      294,488
16       295,803                      314,043
=======  ===========================  ===================================

We propose ``TILES = 16``. It comes nearest the 490,000 cells of the
requirements, and it keeps five instances per lane. The macro still falls
short of that size by about a third, because the tile is 18,400 cells where
the plan estimated 30,000. Logic is not added to make up the difference.

Not counted: clock tree and hold buffers, which the tile flow does not yet
build.
