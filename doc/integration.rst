Bedrock-MLSE integration notes
==============================

``mlse_top`` is a hard macro of 810.432 x 155.520 um holding 16 tiles, closed
at 1.000 GHz at SS in release 1.2 and at 900 MHz in release 1.1. One instance takes a fifth of a 53.125 GBd lane on its west
edge and returns two LLRs a symbol on its east edge, 140 cycles after a
segment's last sample beat (``release_1_2``). The chip arrays it from the files
that ``make handoff`` collects. Ports, beat formats and the reset sequence are
given in the interface description, and these notes add what the chip needs
around them.

Pins
----

.. list-table:: Pins of the macro in the hand-off LEF (``release_1_2``, the same as ``release_1_1``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position
   * - west
     - M4
     - ``in_valid``, ``in_type``, ``in_data`` (130)
     - 22.800 to 48.744 um above the south edge
   * - east
     - M4
     - ``out_valid``, ``out_llr`` (193)
     - 49.680 to 86.568 um above the south edge
   * - south
     - M3
     - ``clk``, ``rst_n``, ``scan_en``, ``err_overrun``, ``scan_in``,
       ``scan_out`` (134)
     - 29.916 to 779.454 um from the west edge, ``clk`` at 405.216 um
   * - north
     -
     - none
     -
   * - supply
     - M9
     - ``VDD`` (102 straps), ``VSS`` (102 straps)
     - 1.6 um wide, one strap of each rail every 8 um, from 0.531 to
       154.989 um above the south edge

The west and east pins sit at a pitch of 0.192 um (four M4 tracks).
``in_data[k]`` is at the height of the tiles' ``sample_in_data[k]`` and
``out_llr[k]`` at that of ``llr_out_data[k]``. The pin order file lists the
west and east pins with offsets from the tile's south edge. The tile row
stands 10.800 um above the macro's south edge, so a macro pin is at its listed
offset plus 10.800 um (``in_valid`` is listed at 12.012 um and its centre is at
22.812 um in the LEF). In release 1.0 the row stood 15.120 um high, and every
west and east pin was 4.320 um higher. The south pins are not in the pin order file, and the
LEF gives them. Each tile's scan pins lie under that tile, and ``clk``,
``rst_n``, ``scan_en``, ``err_overrun`` and the top's chain stand together at
the middle of the edge.

Placement in the array
----------------------

Five instances serve one lane. We stack them north to south in one column, all
in orientation R0 and at the same x origin. Every ``in_*`` bus then leaves the
demux and every ``out_*`` bus reaches the decoder on straight horizontal
tracks, and the M9 straps of the column line up. The die holds four such
columns, twenty instances in all.

The instances of a column must not abut. The south edge carries 134 pins on
M3, and the abstract obstructs every layer over the outline, so the chip can
reach them only from below the macro. An instance directly below would cover
them. Each instance therefore needs a channel along its south edge for the
chip's wires to ``clk``, ``rst_n``, ``scan_en``, ``err_overrun`` and the scan
ports. We size it for all 134 nets running along the channel on the chip's M4
and M6 tracks (0.048 and 0.064 um pitch)::

   134 / (1 / 0.048 + 1 / 0.064) = 3.68 um at full track use
   3.68 / 0.5                    = 7.35 um at half the tracks, for vias and the chip's grid
   rounded up to the 2.16 um grid  = 8.64 um

The column pitch is then 155.520 + 8.640 = 164.160 um, and a column of five
with its channels is 820.8 um high (842.4 um in release 1.0). The north edge has no pins and may touch
the channel of the instance above.

``make array-trial`` places five instances from the hand-off folder at this
pitch. It finds every south pin free from below, no pin or obstruction of one
instance over another's, every ``in_*`` pin of the column on one north-south
line at the west edge and every ``out_*`` pin on one at the east edge, and
each pin at its pin-order offset in every row (``array_trial``). At
abutment, the same trial finds the five instances' shapes clear of each other
but every south pin of the upper four facing the instance below, and fails.

The router confirms the channel. ``make array-trial`` also routes a
column of five from the hand-off folder alone, with a pin of the column for
every macro pin. Each ``in_*`` and ``out_*`` pin goes on a straight M4 wire
to the column's west or east edge, and the 134 south nets of each instance
run through the channel under it to the west edge, all on M2 to M7. At
8.64 um the column routes with no overflow, no router violation and no open,
every bus is one straight wire, and the longest south net is 790 um. Where
all 134 nets of an instance run side by side, they take a quarter of the
channel's horizontal tracks (``array_column``):

.. list-table:: South nets against the tracks of the 8.64 um channel, the most of the five channels on each layer
   :header-rows: 1

   * - Layer
     - Tracks
     - South nets
     - Use
   * - M2
     - 223
     - 50
     - 22%
   * - M4
     - 180
     - 54
     - 30%
   * - M6
     - 135
     - 38
     - 28%
   * - all
     - 538
     - 134
     - 25%

The channel comes in steps of the 2.16 um grid, each with about 135
horizontal tracks on M2, M4 and M6. Routed a step at a time, 4.32 um is the
narrowest channel that routes, at half the tracks, and 2.16 um overflows in
global routing. We keep 8.64 um, so that the chip's own wires along the
channel (``clk``, ``rst_n`` and ``scan_en`` to the five instances, and its
grid) have room beside the 134 nets. A chip that needs the height can stack
at 4.32 um, a pitch of 159.840 um, and one that shares ``clk``, ``rst_n`` and
``scan_en`` across a column or takes fewer scan chains out needs less.

The macro needs no halo of its own. Every shape of the routed macro, supply
straps and pins included, lies inside its outline (``top_route_3``), and the
M9 straps stop 0.531 um short of the north and south edges (``release_1_2``).

The LEF obstructs M1 to M9 and the threshold-voltage layers over the whole
outline, apart from the pins. The chip routes no signal and no wire of its own
over the macro. Inside, the macro routes its signals on M1 to M7 and carries
its power mesh on M8 and M9. Its supply pins are the M9 straps alone, where
the chip's bumps land, and M8 is internal.

The M8 straps are 1.70 um wide with 1.00 um gaps, which the kit's spacing
table for wide M8 requires. Macro GDS handed over from commits before
1de16c8 drew them 1.80 um wide with 0.90 um gaps, which breaks that rule
along every gap, in every instance. The macro built from 1de16c8 on differs
from such a GDS of the same release only in its power mesh, so a chip that
holds the earlier GDS changes these masks:

* V7, M8 and V8, the straps and the via arrays onto them;
* M7, by 153 slivers of 0.544 x 0.05 um at the north ends of the M7 straps,
  where the enclosures of the old via arrays reached past the strap.

M9 changes only by via enclosures drawn inside its straps, so its merged
shapes, the supply pins and the bump model are unchanged, and so are every
other layer, the cells, the pins and the abstract (``release_1_5_1b``).

Rate and instances per lane
---------------------------

The lane demux gives each instance a continuous stream of its own. The macro
keeps up with any input in which sample beats ``n`` and ``n + 3*TILES`` are at
least 56 cycles apart. At 16 tiles that is 48 beats in any 56 cycles, or 768
symbols, which the sustained testbench run delivers (``release_1_2``). A fifth
of a 53.125 GBd lane is 10.625 GSym/s, or 0.738 beats a cycle at 900 MHz.
The table is for the 900 MHz grade.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Beats a cycle, sustained
     - Instances per lane
     - Beats a cycle, fed
     - Margin
   * - 16
     - 0.857
     - 5
     - 0.738
     - 16%
   * - 15
     - 0.804
     - 5
     - 0.738
     - 8.9%
   * - 14
     - 0.750
     - 5
     - 0.738
     - 1.6%
   * - 13
     - 0.696
     - 6
     - 0.615
     - 13%
   * - 12
     - 0.643
     - 6
     - 0.615
     - 4.6%

Five instances a lane need 14 tiles or more, and at 12 or 13 tiles the chip
must use six a lane. The built macro has 16 tiles, so the die holds twenty
instances for four lanes.

At 1.000 GHz (release 1.2) the 16 tiles sustain 0.857 beats a cycle, 13.71
GSym/s, and a quarter lane needs 13.28 GSym/s, 0.830 beats a cycle. The chip
may then split each lane across four instances, with 3.3% margin, and the
die holds sixteen. Fifteen tiles (0.804) would not serve a quarter lane. Fed
a fifth of a lane, the 1.000 GHz macro has 29% margin.

Speed grades
~~~~~~~~~~~~

Releases 1.1 and 1.2 are the same RTL and the same macro in functional mode:
pins, supply pins, pin order, outline, latency and the LLRs at the ports
cycle by cycle. No flop was added, so each tile still has 6,715 scan flops
in four chains, but the chains are stitched by location, so their split and
order follow the new placement (see Scan). The layouts differ, so the GDS, LEF, Liberty views, netlists,
SPEF and SDC of 1.2 replace those of 1.1 as one folder, and the chip times
1.2 at 1.000 ns with the same port budgets. The top's power mesh inside the
macro is denser in 1.2, which the chip does not see.

Power respin (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a drop-in for 1.3.1 at the pins and in function. Signal and
supply pins, pin order, outline, the 1.000 ns grade, the latency of 140
cycles and the LLRs at every scale code are those of 1.3.1, cycle by cycle,
and the configuration beat is unchanged. What the chip sees change:

* power: the macro draws 113.2 mW at TT on the workload, against 137.8
  mW in 1.3.1 (see Power, with each operating point);
* the GDS, LEF obstructions, Liberty views, netlists, SPEF and hand-off SDC,
  because both levels are laid out again. The clock insertion that the views
  give moves (see Clock);
* in shift mode, the chain lengths: each tile still has 6,725 scan flops, 22
  more clock gates take ``scan_en`` as their test enable, and the chains are
  stitched again by location (see Scan).

Spare cells (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a drop-in for 1.4 at the pins and in function. Signal and
supply pins, pin order, outline, the 1.000 ns grade, the latency of 140
cycles, the LLRs and the configuration beat are those of 1.4, and nothing
changes at the pins. Both levels carry spare cells in their base layers, so
the macro takes metal-only changes: a later functional or timing fix rewires
spares in the metal layers and leaves the base layers as they are.

.. list-table:: Spare cells of release 1.5 (``release_1_5``)
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Leakage at TT
   * - each tile
     - 31 (19 at x1, 12 at x2)
     - 434
     - 58.2 um2
     - 0.33 uW
   * - strip
     - 16 (8 at x1, 8 at x2)
     - 224
     - 30.3 um2
     - 0.18 uW
   * - macro
     - 512
     - 7,168
     - 960.7 um2
     - 5.5 uW

Every group holds one each of: inverter, buffer, NAND2, NOR2, AO21, OA21,
AO22, XOR2, XNOR2, majority, the scan flop SDFHx1, the clock gate ICGx1, a
tie-low and a tie-high cell, all LVT (specification, section Spare cells).
Every spare input is tied low by its group's tie cell, every output is
open, and the flops are on no scan chain and draw no clock power. The
leakage is the mean over input states from the TT Liberty. Spares are
named ``spare_*`` in the delivered netlists and GDS. They add no pin and no
arc to the abstracts and the Liberty views. What the chip sees change:

* the GDS, LEF obstructions, Liberty views, netlists, SPEF and hand-off SDC,
  because both levels are laid out again;
* power: 112.9 mW at TT on the workload, against 113.2 mW in 1.4 (see
  Power);
* the clock insertion that the views give (see Clock);
* in shift mode, the chain lengths (see Scan). The number of scan flops and
  chains is that of 1.4, since no spare flop is on a chain.

A segment that breaks the spacing rule is dropped. Its three LLR beats still
leave in their own slot at the normal latency, with ``out_valid`` high and
every LLR at 0, so the decoder reads erasures and its symbol count holds.
``err_overrun`` rises and stays high until reset, or in release 1.5.1 until
a clear (see Overrun clear). The LLRs of each instance
begin at stream symbol 8 of its own stream after reset, and symbols 0 to 7 get
none.

Overrun clear (release 1.5.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5.1 lets the chip clear ``err_overrun`` in service, without a
reset that would drop the link. A configuration beat with bit 67 of
``in_data`` high clears the flag two cycles after the beat is on the west
pins, and a drop whose flag pulse has not reached the flag by then still
sets it. The interface description gives the rule in cycles (section Rate
rule and overrun). Bit 67 writes no tap and no code, so the clear can ride
on a tap or scale write or go in a beat of its own with a zero mask and
bit 64 low.

Release 1.5.1 is not a drop-in for software that sets bit 67. The 1.5
interface called the bit ignored, and the 1.5 testbench filled it at
random, so software that fills the upper bits with other data clears the
flag on a 1.5.1 macro whenever bit 67 happens to be high. Software that
keeps bits 127:67 at 0 sees no change. Everything else is 1.5's: signal and
supply pins, pin order, outline, the 1.000 ns grade, the latency of 140
cycles, the LLRs, the scale code, the taps and their rules.

The clear is a metal-only change on the routed 1.5 macro. It is built from
seven spare cells of the strip and new wires, and the base layers, every
cell and its place, the clock tree and the tile are those of 1.5. The tile's
files in the hand-off folder are 1.5's.

.. list-table:: Spare cells used and left in release 1.5.1
   :header-rows: 1

   * - Level
     - Spares in 1.5
     - Used
     - Left
   * - strip
     - 224
     - 7 (``spare_g01_nor2``, ``spare_g01_inv``, ``spare_g01_nand2``,
       ``spare_g03_buf``, ``spare_g05_buf``, ``spare_g07_buf``,
       ``spare_g08_oa21``)
     - 217
   * - each tile
     - 434
     - 0
     - 434
   * - macro
     - 7,168
     - 7
     - 7,161

No spare flop or clock gate is used, so the chain lengths and the clock
sinks are those of 1.5. The masks that change are M1, V1, M2, V2, M3, V3
and M4. M1 changes only by via enclosures on the cells' pins. The base
layers and M5 to M9 with V4 to V8 are those of 1.5. The macro's files in
the hand-off folder are written again from the ECO'd layout (see Hand-off
files).

Clock
-----

``clk`` enters at the middle of the south edge. Inside the macro a balanced
trunk takes it to every tile and to the top's own registers. The chip treats
each instance's ``clk`` pin as a sink with the insertion delay that the views
give, and balances it against its own registers. The views carry the
insertion minimum and maximum as tables over the slew at the pin.

.. list-table:: Clock of the routed macro, rising edge, flat (``release_1_5``)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - earliest register arrival
     - 389.8 ps
     - 295.5 ps
     - 237.9 ps
   * - latest register arrival (the insertion)
     - 419.4 ps
     - 317.4 ps
     - 260.4 ps
   * - skew over the tiles' 107,600 registers
     - 29.6 ps
     - 21.8 ps
     - 19.1 ps
   * - the top level's own 468 registers
     - 397.5 to 413.8 ps
     - 296.3 to 310.4 ps
     - 237.9 to 250.6 ps
   * - neighbour skew at the tile clock pins
     - 7.6 ps
     - 6.2 ps
     - 5.3 ps

Release 1.4 had 411.4, 311.0 and 254.7 ps of insertion and 26.0, 20.2 and
18.1 ps of skew, with 2.7 ps of neighbour skew at FF. The 1.5 tile tree
takes the tree builder's own slew aim again, with more, less loaded leaf
buffers, so the insertion rose by about 6 ps.

Insertion and skew stay within the specification's 595 ps and 100 ps at every
corner. The port budgets (445 ps input delay, 555 ps output delay) count from
the mean clock arrival at the top level's own registers, as sign-off defines
it, and not from the ``clk`` pin. Once the chip has balanced ``clk`` to the
insertion, that edge is the clock of the demux and decoder registers, and the
macro's insertion does not eat into the budgets. The port registers lie within
6.7 ps of the mean (``release_1_2``). The hand-off SDC names one register near
the mean at every corner (``tag_data_q[121]`` in ``release_1_2``) as the
reference pin of every port delay, so that it needs no script of ours. The
budgets assume a BUFx4 driving each input and 10 fF on each output. The views
are written with no driving cell on ``clk``. Time the macro with a
propagated clock. With an ideal clock, OpenSTA moves the macro's ``clk`` pin
by the view's minimum insertion for setup and its maximum for hold, which
reads about 52 ps optimistic at SS setup and 39 ps at FF hold
(``array_trial``).

Timing views
------------

There is one Liberty view per corner, each written with that corner alone.
The chip must derate each kind of arc as follows, or the macro's variation is
counted twice or not at all.

.. list-table::
   :header-rows: 1

   * - Arcs
     - In the view
     - At the chip
   * - setup and hold checks, minimum period and pulse width
     - derated by 5%, with the macro's own clock path inside
     - used as given, never derated again
   * - clock to output
     - without derates
     - derated once, with the chip's own OCV
   * - clock insertion, minimum and maximum
     - without derates
     - derated once, with the chip's own OCV

On every boundary path the slack through a view must agree with flat timing of
the routed macro within 10 ps. We compare them with both routed netlists and
sign-off's parasitics at each corner.

.. list-table:: Widest gap of view against flat timing, setup and hold
   :header-rows: 1

   * - View
     - Paths
     - SS
     - TT
     - FF
     - Run
   * - ``mlse_top``
     - 325 port paths
     - -2.2 and 1.5 ps
     - -2.4 and 1.9 ps
     - -2.1 and 1.7 ps
     - ``release_1_5``
   * - ``mlse_tile``
     - 10,231 tile boundary paths
     - -1.7 and 1.1 ps
     - -1.4 and 0.8 ps
     - -1.0 and -0.7 ps
     - ``release_1_5``

Power
-----

Static IR drop is limited to 2% per rail at TT (14 mV of 0.70 V), shared as
0.5% in the tile and 1.5% in the top.
The top's share holds only if the chip's bumps land on the M9 straps at most
50 um apart on each rail. Sign-off models them as follows
(``signoff/mlse_top.bumps.toml``):

* each bump is a 16 um pad landing on the macro's M9 straps, not a point
  source;
* VDD bumps stand on a 50 um grid from (17, 15) um and VSS bumps on the same
  grid from (42, 40) um, so each rail has one bump every 50 um (48 of each on
  the macro). The grid is centred on the outline and every pad lies inside
  it. Release 1.0 had its grid from (25, 25) and (50, 50) um, with 54 VDD and
  51 VSS bumps;
* a pad feeds its net at four points on each of the net's M9 straps under it;
* the chip's grid above the bumps is not included.

The power grid stage writes the feed points from the straps as built.

.. list-table:: Power and static IR drop at TT, sustained workload
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Run
   * - macro, under the bump model (share 1.5%)
     - 0.82% (5.73 mV)
     - 0.65% (4.58 mV)
     - ``release_1_5``
   * - tile (share 0.5%)
     - 0.18% (1.27 mV)
     - 0.23% (1.58 mV)
     - ``release_1_5``
   * - both levels
     - 1.00%
     - 0.88%
     - ``release_1_5``
   * - left of the 2% for the chip's grid
     - 1.00% (7.0 mV)
     - 1.12% (7.8 mV)
     - ``release_1_5``

Release 1.5 draws 112.9 mW at TT on the workload at 1.000 GHz, 110.1 mW of
it in the tiles (``release_1_5``), without glitch power, against 113.2 mW in
release 1.4. About 5.5 uW of it is the spares' leakage. The operating points
below are estimates of the project's power scripts on the bench's workload
at each rate, without glitch power (``runs/release_1_5.rst``).

.. list-table:: Macro power at TT by operating point, release 1.5
   :header-rows: 1

   * - Point
     - Input
     - Macro
     - 1.4
   * - full rate
     - 48 sample beats in 56 cycles, steady
     - 120.0 mW
     - 120.2 mW
   * - chip feed
     - a fifth of a lane, 46.48 beats in 56 cycles
     - 117.6 mW
     - 117.9 mW
   * - half rate
     - 24 beats in 56 cycles
     - 67.9 mW
     - 68.3 mW
   * - idle
     - no beats, clock running
     - 14.7 mW
     - 15.6 mW

The timed replay of one 1.5 tile puts glitch power at about a third on top
of its zero-delay figure (2.37 mW on 7.31 mW in one window, an estimate).

Release 1.4 drew 113.2 mW at TT on the workload at 1.000 GHz, 110.4 mW of
it in the tiles (``release_1_4``), without glitch power, against 137.8 mW in
release 1.3.1. Its power by unit, operating point and glitch is in
``runs/power_1_4.rst``.

Release 1.2 drew 135.0 mW at TT on the workload, 132.3 mW of it in
the tiles (``release_1_2``), and 120.6 mW at 900 MHz
(``release_1_1``). Release 1.5's 112.9 mW is about 0.90 W/mm\ :sup:`2`, so
sixteen instances at 1.000 GHz, four a lane, draw about 1.8 W on the
workload.
In release 1.1 the macro's drop was 1.40% on VDD and 0.72% on VSS. The mesh
inside the macro is denser in 1.2, with the same bump model.

Reset and taps
--------------

``rst_n`` is synchronous and active low, with no synchronizer in the macro, so
the chip drives it from ``clk``'s domain. Its minimum length is one cycle at
the pin. A beat on the west pins in the first cycle with ``rst_n`` high is
accepted, and a sample beat in that cycle is sample beat 0. Reset clears every
segment in flight, ``out_valid`` and ``err_overrun``, and returns every tile's
taps to the default (``h0 = 32``, the others 0). A configuration beat still in
flight is lost, so the chip must write the channel's taps again after every
reset, ahead of the first sample beat that should use them. Until the first
reset after power-up the state of the macro is undefined.

LLR scale (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 scales both bit LLRs by 8, 7, 6 or 5 eighths, chosen by a code in
bits 66:65 of a configuration beat and written when bit 64 is set. Reset sets
the code to 0, which gives the LLRs of release 1.2 exactly. The code follows
the segments as the taps do, so a write applies from the first segment that
starts after it, in every tile, and the chip writes it again after every
reset, with the taps. The interface description gives the field and the
rounding.

Release 1.2 ignored bits 127:64 of a configuration beat. Software that leaves
them at 0 sees no change with 1.3 until it writes a code. Software that writes
bit 64 as 1, for instance by filling the upper half with other data, gets
scaled LLRs from 1.3, so 1.3 is not a drop-in for it. Latency, throughput,
pins and timing budgets are unchanged.


Scan
----

The macro has ``4*TILES + 1`` chains, 65 at 16 tiles. Chain ``c`` of tile
``t`` runs from ``scan_in[4t + c]`` to ``scan_out[4t + c]``, and the top's own
chain uses bit 64. Every scan flop shifts through its inverting output, so a
chain of odd length returns its input inverted.

.. list-table:: Chains, traced by the scan shift simulation (``release_1_5``)
   :header-rows: 1

   * - Chain
     - Flops
     - Output
   * - ``4t``
     - 1,687
     - inverted
   * - ``4t + 1``
     - 1,700
     - not inverted
   * - ``4t + 2``
     - 1,689
     - inverted
   * - ``4t + 3``
     - 1,649
     - inverted
   * - 64 (top)
     - 468
     - not inverted

In release 1.4 the tile's chains held 1,689, 1,688, 1,694 and 1,654 flops.
The spare flops of 1.5 (31 a tile, 16 in the strip) are on no chain; a
metal change that uses one joins it to a chain's end.
In release 1.2 (and 1.3.1) the tile's chains held 1,709, 1,696, 1,682 and
1,628 flops, and the 22 clock gates of 1.4 add no scan flop.
In release 1.1 the tile's chains held 1,685, 1,680, 1,683 and 1,667 flops.
Scan shift runs at 100 MHz, with ``scan_en`` timed as an input in the shift
mode's constraints. With all 65 chains shifting together the longest takes
1,700 cycles, so a load takes 17.0 us. ``scan_en`` is held at 0 in functional
mode and is also the test enable of every clock gate. The chains are stitched
in the layout, and the RTL ties ``scan_out`` low, so only the delivered
netlist gives the chain order.

Hand-off files
--------------

``make handoff`` collects the views in ``build/handoff``, 18 files with a
manifest, and a checksum list that covers both (``release_1_2``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``mlse_top.gds``
     - layout, merged with the kit's cells and the tile
   * - ``mlse_top.lef``
     - abstract, with the pins, the M9 supply straps and the obstructions
   * - ``mlse_top_SS.lib``, ``mlse_top_TT.lib``, ``mlse_top_FF.lib``
     - timing views
   * - ``mlse_top.v``, ``mlse_top.spef``
     - routed netlist and parasitics, with the tile as a cell
   * - ``mlse_top.func.sdc``, ``mlse_top.shift.sdc``
     - constraints of each mode, with the reference register named
   * - ``pin_order.csv``
     - the committed pin order of the tile and of the macro's west and east
       edges, with the macro's offsets counted from the tile row
   * - ``mlse_top.pins.csv``
     - every signal pin of the macro's abstract, with its edge, layer and
       place from the macro's own origin
   * - ``mlse_tile.gds``, ``mlse_tile.lef``, ``mlse_tile_*.lib``,
       ``mlse_tile.v``, ``mlse_tile.spef``
     - the tile, which the macro's netlist and SPEF name as a cell
   * - ``SHA256SUMS``
     - SHA-256 checksums of the files
   * - ``MANIFEST``
     - the commit and the run that built the folder, and the verdict of the
       sign-off run of each level

Release 1.3 is handed over the same way. ``make handoff-eco`` collects the
same 18 files in ``build/handoff_eco`` from the ECO'd tile and the macro ECO,
and its manifest adds the release, the ECO and the verdicts of the two ECO
runs to those of the 1.2 levels it started from. Release 1.3.1 changes only
the bench, so its folder holds the layout of 1.3 and its manifest names
1.3.1. The macro's pins, pin order,
outline, supply straps and abstract are those of 1.2, so a chip that arrays
1.2 takes 1.3 in the same place. The GDS, the Liberty views, the netlists and
the SPEF change with the tile, and so do the tile's chain lengths
(``top_eco_1``). ``make array-trial-eco`` runs the array trial on that folder.

Release 1.5.1 is handed over in the same files, from the ECO'd macro and
the 1.5 tile. Its ``MANIFEST`` names release 1.5.1, the spares that the
change uses and the masks that change, beside the commit, the run and the
verdicts.

``make array-trial`` tries the folder as the chip team gets it. A script reads
nothing but the hand-off folder, places five instances as one lane's column,
and times the ports of one instance through the views. Its record is
``array_trial``. A second script routes the chip's wires to every pin of the
column and runs the kit's DRC deck on them, and its record is
``array_column``.

Not checked
-----------

* The routed column ends at its own edges. The chip's clock tree and its
  timing to the ``clk`` pins, scan compression, the timing of the chip's
  wires and the chip's power grid are not part of it.
* The kit's DRC deck marks every M5 to M6 via of the chip's wires, as it
  does the macro's own (rule V5.M6.AUX.2), and a few short parallel runs of
  M4 on adjacent tracks (M4.S.5), a rule that the technology LEF does not
  give the router. The markers are counted in ``array_column`` and not
  judged.
* IR drop was run with the bumps where the model puts them. A chip bump grid
  at another offset from the macro's origin was not run.
* DRC is judged on the windows that sign-off draws, and ASAP7 has no LVS deck,
  so LVS traces the metal to the pins only.
* Antennas are not checked. The kit's technology rules hold no antenna
  figures, so sign-off's antenna check does not apply, the flow inserts no
  diode, and the abstracts carry no antenna areas on the macro's pins.
* Release 1.5.1 uses seven gates of the strip's spares and no spare flop.
  A used spare flop is clocked from its group's spare clock gate on a
  free-clock root leaf of the tile's tree, which the farthest groups reach
  over about 27 um in the tile and up to 182 um in the strip. No change has
  tried this yet.
