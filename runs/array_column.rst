Array column: the chip's wires routed from the hand-off folder
==============================================================

The placed trial (``array_trial``) finds every south pin free from below and
every bus straight by pin place, but routes no chip wire, so the 8.64 um
channel under each instance was sized by track count alone. We now route a
column of five from a copy of the hand-off folder and the kit's own files,
as the chip team's router would. ``checks/array_column.tcl`` builds and routes
the column, the macro's own merge script (``flow/top/gds.py``) puts the
column's wires and the folder's ``mlse_top.gds`` into one GDS, and
``checks/column_drc.py`` runs the kit's DRC deck on windows of it. ``make
array-trial`` runs all three after the placed trial (``make
array-column``), and ``make array-trial-bad`` routes a channel far too narrow,
which must fail.

The column
----------

Five ``mlse_top`` instances stand at R0 in one column at the pitch of the
integration notes, 164.160 um, with a channel of 8.640 um under each, the
lowest included. The macros stand 4.320 um in from the column's west and east
edges, on the macro's own 0.432 um grid, which leaves room for a real wire on
every bus. The column is 819.072 x 820.800 um and has a pin of its own for
every signal pin of every instance:

- each ``in_*`` pin to a pin on the column's west edge and each ``out_*``
  pin to one on the east edge, on the macro pin's layer (M4) at its height,
  1,615 nets in all;
- each of the 134 south nets of each instance (``clk``, ``rst_n``,
  ``scan_en``, 65 ``scan_in``, 65 ``scan_out``, ``err_overrun``) to a pin on
  the west edge, on the M2, M4 and M6 tracks nearest the middle of the
  channel under it, 670 nets in all.

The router routes globally, then in detail, on M2 to M7 with four threads.
Global routing is held to the kit's tracks, so an overfull channel fails
instead of routing on extra tracks. The column passes on the router's own
counts alone: no overflow, no violation and no wiring fault (open, dead end,
ring or joint).

Run ``column_1`` used the scripts of 133b472 and the hand-off folder of the
run ``base12`` (its MANIFEST names commit 9b7239a and SIGNOFF PASS on both
levels). That folder's GDS and LEF files are identical to those of
``release_1_2``, and only its SPEF files differ, which the column does not
read. An earlier run of the same routing on the ``release_1_2`` folder gave
the same figures at 8.64, 6.48 and 4.32 um.

Results
-------

::

    column: 5 rows of mlse_top, 819.072 x 820.800 um, pitch 164.160 um, channel 8.640 um, margins 4.320 um
    nets: 1615 on straight buses, 670 south nets through 5 channels, 2285 pins
    [INFO GRT-9038] Overflow of the first routes: 1984 tracks on 1984 gcell edges, 1984 edges short of tracks.
    Total          9148022        498045            5.44%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    router: overflow in 0 gcells, 0 violations, 0 wiring faults
    straight buses: 1615 of 1615 nets are one wire on their pin's layer
    cut at x 19.278 um; longest south net: row_1/scan_out[62], 790.294 um of wire
    ARRAY COLUMN PASS: 5 instances routed from the hand-off folder, 2285 nets, channel 8.640 um

.. list-table:: Column at the 8.64 um channel (``column_1``)
   :header-rows: 1

   * - Figure
     - Value
   * - nets
     - 2,285 (1,615 on straight buses, 670 south nets)
   * - overflow after global routing
     - 0 (1,984 gcell edges short of tracks after the first routes)
   * - router violations
     - 0 (125 after the first pass, 0 after the second)
   * - wiring faults
     - 0
   * - bus nets routed as one M4 wire without a via
     - 1,615 of 1,615
   * - longest south net
     - 790.3 um (``row_1/scan_out[62]``)
   * - wire by layer
     - M2 79,118 um, M3 1,664, M4 124,374, M5 1,783, M6 77,521, M7 36,
       none on M1, M8 or M9
   * - run time
     - routing 3.0 s; ``make array-trial`` 21.6 s in all, the placed
       trial, the GDS merge and the deck included; ``make array-trial-bad``
       35.3 s

Track use is counted where all 134 south nets of an instance run side by
side: under the macro, half way from its west edge to its westmost south pin
(``scan_in[0]``), at x = 19.278 um. A track counts as the channel's if it lies
strictly between the two macro edges.

.. list-table:: South nets crossing the cut, against the channel's tracks, 8.64 um
   :header-rows: 1

   * - Channel under
     - M2 (223)
     - M4 (180)
     - M6 (135)
     - All (538)
   * - ``row_0``
     - 50
     - 51
     - 33
     - 134 (24.9%)
   * - ``row_1``
     - 46
     - 53
     - 35
     - 134 (24.9%)
   * - ``row_2``
     - 46
     - 51
     - 37
     - 134 (24.9%)
   * - ``row_3``
     - 46
     - 50
     - 38
     - 134 (24.9%)
   * - ``row_4``
     - 48
     - 54
     - 32
     - 134 (24.9%)

The busiest layer is M4, at 30.0% under ``row_4``. M3, M5 and M7 carry
only the drops from the pins and the layer changes.

Narrowest channel
-----------------

The chip stacks the macros on its 2.16 um grid, the least common multiple of
its 0.27 um rows and the 0.048 um M4 pitch, so that every macro pin stays on
one of its tracks. A channel is therefore a whole number of 2.16 um steps.
Each step holds about 135 horizontal tracks (56 on M2, 45 on M4, 34 on M6),
one for each south net. We routed one, two, three and four steps
with the same script and threads (``make array-column COLUMN_CHANNEL=...``),
and half a step in ``make array-trial-bad``.

.. list-table:: Channel height against routing (``column_1``)
   :header-rows: 1

   * - Channel
     - Tracks
     - Use at the cut
     - Global routing
     - Detailed routing
     - Result
   * - 8.64 um
     - 538
     - 24.9%
     - no overflow
     - 0 violations after 2 passes (125, 0)
     - routes
   * - 6.48 um
     - 403
     - 33.3%
     - no overflow
     - 0 violations after 3 passes (126, 7, 0)
     - routes
   * - 4.32 um
     - 268 to 269
     - 49.8 to 50.0%, M4 and M6 up to 56.7%
     - no overflow
     - 0 violations after 6 passes (99, 6, 5, 1, 1, 0)
     - routes
   * - 2.16 um
     -
     -
     - overflow on 1,434 gcell edges, 863 gcells reported
     - not run
     - fails
   * - 1.08 um
     -
     -
     - overflow on 159,925 gcell edges
     - not run
     - fails (bad case)

At 4.32 um every channel routes, the longest south net is 788.1 um and every
bus stays straight. At 2.16 um the router reports the west ends of the
channels too narrow::

    [WARNING GRT-1285] 670 nets must cross the edge of the area from (0.0, 0.0) to (4.6, 788.4) um, but at these settings the router counts 644 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The 1.08 um channel is off the 2.16 um grid, so the pins of three rows lie
half a track off the column's M4 tracks. It fails in the same way with 308 tracks for
the 670 nets, and ``make array-trial-bad`` passes only on the router's
``GRT-0116`` line.

The narrowest channel that routes is thus 4.32 um, at half the channel's
tracks. The integration notes keep 8.64 um, at a quarter, so that the chip's
own wires along the channel (the distribution of ``clk``, ``rst_n`` and
``scan_en`` to the five instances, and its grid) have room beside the 134
nets.

DRC of the chip's wires
-----------------------

The deck runs on 15 windows, 40,632 um2 in all: each channel over the whole
width of the column, and the ends of each bus, each reaching 0.5 um into the
macros beside it. The windows are cut out flat, with every layer, so that
each marker comes out once. Every shape of the chip's wires lies in a window.
The deck ran from a copy whose thread count is set to 4, and took 10.2 s.
Markers are counted by rule and by where they lie: wholly in the chip's wires
(chip), across a macro's edge (across), in the macro's strip (macro), and in
that strip on the window's own cut, where the cut leaves shapes that are not
drawn so (cut).

.. list-table:: Markers of the kit's deck at the 8.64 um channel (``column_1``)
   :header-rows: 1

   * - Rule
     - Chip
     - Across
     - Macro
     - Cut
   * - V5.M6.AUX.2
     - 834
     - 0
     - 570
     - 0
   * - M4.S.5
     - 18
     - 0
     - 0
     - 0
   * - M4.W.5, M5.W.5, M6.W.5
     - 0
     - 0
     - 90
     - 0
   * - M5.S.5
     - 0
     - 0
     - 10
     - 0
   * - M8.S.8
     - 0
     - 0
     - 0
     - 110
   * - width, area and enclosure rules of M2 to M7 and V2 to V6
     - 0
     - 0
     - 0
     - 300
   * - all
     - 852
     - 0
     - 670
     - 410

No marker lies across a macro's edge, so the deck finds nothing between the
chip's wires and the macro's own shapes. V5.M6.AUX.2 marks all 834 V5 cuts
of the chip's wires, one for each M5 to M6 via that the router placed, and
570 of the macro's own in its strips. The rule wants each V5 flush with its
M6 on its vertical sides, which a horizontal M6 wire (the kit's M6 direction)
does not give, so every stock via of that layer pair is marked. M4.S.5 (a
parallel run under 44 nm between M4 wires on adjacent tracks) marks 9 places,
an edge on each side: three among the pins at the west edge and six in the
channels. The
technology LEF has no such rule, so the router does not avoid it. At 4.32 um
the chip's markers are 674 of V5.M6.AUX.2, 10 of M4.S.5 and 4 of M5.S.5, and
the macro's are unchanged. The markers are reported, not judged.

Bad inputs
----------

``make array-trial-bad`` now also routes the column at 1.08 um and passes
only where that fails with the router's own line::

    array_column_narrow: fails as it should
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``column_drc.py`` was run once by hand on a deck path that does not exist and
once on a GDS cut short, and ended with exit 1 both times. It fails as well
when the deck exits with an error or writes no report.

Not checked
-----------

The trial ends at the column's edges. Outside its scope are:

- the chip's clock tree and its timing to the five ``clk`` pins;
- scan compression, which would take fewer scan nets through the channel;
- the timing of the chip's wires, none of which is buffered or extracted;
- the chip's power grid, over the channel and elsewhere, and its own cells.

Each south net has a pin of its own, so no net is shared between
instances. The router checks its own rules and the deck checks the windows,
and neither LVS nor the antenna rules were run on the column.
