Bedrock-MLSE integration notes
==============================

``mlse_top`` is a hard macro of 875.232 x 159.840 um at 16 tiles, closed at
900 MHz at SS. Its latency is 140 cycles from a segment's last sample beat to
its last LLR beat. It is delivered as GDS, LEF, Liberty at SS, TT and FF, the
netlist, the SDC of each mode and the pin order. These notes give what the
chip needs to array it from those views alone. Ports and formats are in the interface
description.

Arraying
--------

Samples enter on the west edge and LLRs leave on the east edge, on M4 at
matched offsets, so the lane demux and the FEC decoder reach a stack of
instances on straight buses. Instances are stacked north to south, unmirrored,
so that the sample pins of the stack face the demux and the LLR pins face the
decoder.

The macro routes signals on M1 to M7, and M8 and M9 carry only its power
straps. The chip should route nothing but power over it.

Every shape of the routed macro, supply straps and pins included, lies inside
its outline (run ``top_route_3``, commit 84762c0), so instances can abut.

Instances per lane
------------------

A fifth of a 53.125 GBd lane is 10.625 GSym/s, which is 0.738 sample beats a
cycle at 900 MHz. The macro sustains ``3*TILES/56`` beats a cycle.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Beats per cycle
     - Instances per lane
     - Margin
   * - 16
     - 0.857
     - 5
     - 16%
   * - 14 or 15
     - 0.750 or 0.804
     - 5
     - 1.6% or 9%
   * - 12 or 13
     - 0.643 or 0.696
     - 6
     - too slow for 5

Five instances a lane need 14 tiles or more. At 12 or 13 tiles the chip must use
six a lane, or every tile drops every second segment. The built macro has 16
tiles, so the die holds twenty instances for four lanes.

Each instance sees its own continuous stream. Its LLRs begin at stream symbol 8
of that stream after reset, and symbols 0 to 7 get none. The demux must keep
sample beats ``n`` and ``n + 3*TILES`` at least 56 cycles apart. A faster input
drops segments, which come out as erasure beats (every LLR at 0)
and set ``err_overrun``.

Clock
-----

``clk`` enters at the middle of the south edge. Insertion to any register of the
macro is at most 595 ps and skew across the macro at most 100 ps, at every
corner. The Liberty views carry the clock insertion minimum and maximum.
Inside the macro a balanced trunk takes ``clk`` to every tile, and the
figures below are those of the project's clock check on the routed macro in
the clean sign-off run (``release_2``, commit b2644ac).

.. list-table:: Clock of the routed macro
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - latest register arrival
     - 440.3 ps
     - 334.3 ps
     - 274.8 ps
   * - earliest register arrival
     - 407.4 ps
     - 304.7 ps
     - 245.3 ps
   * - skew over the macro
     - 32.8 ps
     - 26.6 ps
     - 22.2 ps

The port budgets (445 ps input delay, 555 ps output delay) count from the mean
clock arrival at the macro's port registers, not from the clock pin. The chip
must balance each instance's ``clk`` pin to that instance's insertion delay, so
that the demux and the decoder see the mean register clock. The views are
written with no driving cell on ``clk``, and the budgets assume a BUFx4 driving
each input and 10 fF on each output.

Timing views
------------

There is one Liberty view per corner (SS, TT and FF), each written with that
corner alone. The arcs are derated in two ways, and the chip must derate them
to match:

.. list-table::
   :header-rows: 1

   * - Arcs
     - In the view
     - At the chip
   * - setup and hold checks
     - derated by 5%, with the macro's clock path inside
     - used as given, never derated again
   * - clock to output
     - without derates
     - derated once, with the chip's own OCV
   * - clock insertion (minimum and maximum)
     - without derates
     - derated once, with the chip's own OCV

The tile's views are built this way, and on two routed tiles joined by their
chains they agree with flat timing within 4.6 ps on every hop at SS and FF
(run ``tile_route_2``, commit 6f98232). The macro's views are written the same
way, and agree with flat timing of the routed macro within 2.2 ps on every
port path at SS, TT and FF (commit d9a3c58, which has no run record).

Power
-----

The supply pins are the M9 straps, 1.6 um wide with one strap of each rail
every 8 um. The macro's static IR drop limit is 2% per rail at TT, shared as
0.5% in the tile and 1.5% in the top. The top's share holds only under this
bump model, which sign-off uses for the IR drop of the macro:

* each bump is a 16 um pad landing on the macro's M9 straps, not a point
  source;
* VDD bumps stand on a 50 um grid from (25, 25) um and VSS bumps on the same
  grid from (50, 50) um, so each rail has one bump every 50 um;
* a pad feeds its net at four points on each of the net's M9 straps under it;
* the chip's grid above the bumps is not included.

The feed points are written by the power grid stage from the straps as built.
With one point source a bump the top would read about 1.7% at
1 W/mm\ :sup:`2`.

The macro draws 120.6 mW at TT on the sustained workload, 118.1 mW of it in
the tiles, and its static IR drop under this model is 1.15% on VDD and 1.28%
on VSS, against the top's 1.5% share (run ``top_signoff_1``). The tile's own
drop is 0.19% against its 0.5% (run ``tile_route_2``, commit 6f98232).

Pin order
---------

The pin order is committed with its generator and delivered with the views. It
lists each pin's edge, layer and offset. The ``in_*`` pins share the offsets of
the tiles' sample band and the ``out_*`` pins those of the LLR band, above it,
all at a pitch of 0.192 um (four M4 tracks). ``in_data[k]`` is at the height of
the tiles' ``sample_in_data[k]`` and ``out_llr[k]`` at that of ``llr_out_data[k]``.
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and ``err_overrun`` are on
the south edge.

Reset and taps
--------------

``rst_n`` is synchronous and active low, with no synchronizer in the macro. The
chip must drive it from ``clk``'s domain and hold it low for at least one
cycle. Reset clears every segment in flight, ``out_valid`` and ``err_overrun``,
and returns every tile's taps to the default (``h0 = 32``, the others 0). A
configuration write still in flight at reset is lost. The channel's taps must
therefore be written again after every reset, before the first sample beat
that should use them. A beat in the first cycle after ``rst_n`` rises is
accepted.

Scan
----

There are ``4*TILES + 1`` chains: four in each tile of about 1,680 flops, on
``scan_in[4t+3:4t]`` and ``scan_out[4t+3:4t]`` for tile ``t``, and one of 468 flops
in the top on bit ``4*TILES``. A load takes about 17 us at 100 MHz. ``scan_en``
is held low in functional mode and is also the test enable of every clock
gate. The chains
are stitched in the layout, so the RTL's ``scan_out`` is tied low and only the
delivered netlist gives the chain order.
