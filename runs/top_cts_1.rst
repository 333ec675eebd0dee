Macro clock tree, first runs
============================

The top tree is built by hand in the clock stage. A balanced binary trunk runs
along the strip from a root buffer at the clock pin: a repeater half way to
each half's centre, then buffers at the centres of the halves, quarters and
pairs, each pair buffer driving the clock pins of its two tiles. Every branch
of a level has the same cell and the same wire length, so the tiles' arrivals
track across corners. The top's registers hang on taps of the nearest pair
buffer (one tap for the free registers at each end, one for each clock gate),
and the tree builder makes only the small subtrees below the taps. Each tap
then gets delay buffers at its head until its registers' mean arrival at SS
is within half a buffer of the tiles' register arrival, which is the arrival
at the tile pin plus the tile's ``max_clock_tree_path``.

The first run had no tile views yet and took the planned 300 ps of tile
insertion. The second read the routed tile's views (238 ps at SS for the
slew at the pin).

=======================================  ==================  ==================
Figure (placement estimates)             without tile views  with tile views
=======================================  ==================  ==================
tile clk pins at SS                      229.6 to 233.0 ps   284.0 to 288.8 ps
neighbour skew at tile pins, SS / FF     2.1 / 1.2 ps        2.3 / 1.2 ps
taps off the target at SS                -11.5 to +4.5 ps    -11.2 to +9.7 ps
delay buffers in the taps                35                  24
hold WNS before repair, SS / FF          -53.2 / -39.2 ps    -62.1 / -42.0 ps
=======================================  ==================  ==================

The hold misses were all at the macro's inputs, for example::

    input_data_q[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  554.27  501.09  -53.18 (VIOLATED)

The port budgets count from the mean register arrival, and the input's minimum
delay is 0. The input register and the reference register share only the
first levels of the tree, so the 5% derates on some 500 ps of clock at SS take
about 50 ps from every input path, which a port buffer and a short wire cannot
give. This is a property of the budgets, not of the tree, and it is paid with
delay on the input paths.

The first hold repair stopped at its default cap of 20% new buffers (691
cells) with -41.1 ps left. The flow now frees the kit's delay cells (HB1 to
HB4) for hold repair alone and lifts the cap:

=====================================  ============  ============
Hold repair after the tree             cells added   hold WNS
=====================================  ============  ============
buffers only, 20% cap                  691           -41.1 ps
delay cells, no cap                    403           +5.3 ps
=====================================  ============  ============

Not checked here: extracted wires, the shift mode and the flat macro, which
the routed runs cover.
