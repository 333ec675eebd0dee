Bedrock-MLSE integration notes
==============================

``mlse_top`` is a hard macro of 875.232 x 159.840 um at 16 tiles, closed at
900 MHz at SS. Its latency is 140 cycles from a segment's last sample beat to
its last LLR beat. It is delivered as GDS, LEF, Liberty at SS, TT and FF, the
netlist, the SDC of each mode and the pin order. These notes give what the chip needs to
array it from those views alone. Ports and formats are in the interface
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

.. list-table:: Clock of the first routed macro
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - latest register arrival
     - 471.8 ps
     - 354.2 ps
     - 287.3 ps
   * - mean register arrival
     - 424.4 ps
     - 319.0 ps
     - 257.9 ps
   * - skew over the macro
     - 23.6 ps
     - 17.2 ps
     - 13.0 ps

The port budgets (445 ps input delay, 555 ps output delay) count from the mean
clock arrival at the macro's port registers, not from the clock pin. The chip
must balance each instance's ``clk`` pin to that instance's insertion delay, so
that the demux and the decoder see the mean register clock. The views are
written with no driving cell on ``clk``, and the budgets assume a BUFx4 driving
each input and 10 fF on each output.

Power
-----

The supply pins are the M9 straps. The macro's static IR drop limit is 2% per
rail at TT, shared as 0.5% in the tile and 1.5% in the top. The top's share
holds only under this bump model:

* each bump is a pad placed on the macro's M9 straps, not a point source;
* bumps of each rail are at a pitch of at most 50 um over the macro;
* the chip's grid above the bumps is not included.

With one point source a bump the top would read about 1.7% at 1 W/mm\ :sup:`2`.
We estimate about 140 mW a macro at that density. The measured power at the
sustained rate will come from the sign-off power check, which has not run yet.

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
