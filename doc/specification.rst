Bedrock-MLSE specification
==========================

Bedrock-MLSE is the sequence detector of our 400G PAM4 receiver. One instance
takes a fifth of a 53.125 GBd lane after the equalizer and returns two Gray bit
LLRs for every symbol. The detector is a reduced-state max-log BCJR with four
states, where the state is the previous symbol. Each survivor cancels the six
older post-cursor taps from its own decisions.

We harden it in the ASAP7 PDK as one arrayable macro, ``mlse_top``, closed at
1.000 GHz (1.000 ns) at SS, 0.63 V and 100 C. This is the speed grade of
release 1.2. Release 1.1 is the same design closed at 900 MHz (1.111 ns), the
longest period the specification allows. The macro holds ``TILES`` copies of
one hardened tile, ``mlse_tile``, and a strip of top control. ``TILES`` is 16 and
may be set from 12 to 16. There are no SRAM macros. Every store is a flop array.

Ports, beat formats and the outcome of colliding requests are given once, in
the interface description, and are not repeated here.

.. list-table:: Main parameters
   :header-rows: 1

   * - Item
     - Value
   * - Levels
     - ``mlse_tile`` (hardened partition), ``mlse_top`` (the macro)
   * - Tiles
     - 16 (12 to 16 allowed)
   * - Clock
     - ``clk``, 1.000 ns in functional mode (1.111 ns in release 1.1), 10 ns in scan shift
   * - Reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - Corners
     - setup at SS, hold at SS and FF, power and IR drop at TT
   * - Segment
     - 64 symbols, one started every 48 symbols, 48 decided
   * - Accepted rate
     - one segment per tile per 56 cycles
   * - Latency
     - 124 + ``TILES`` cycles, 140 at 16 tiles (limit 160)
   * - Minimum reset
     - 1 cycle

Detector arithmetic
-------------------

The model and the RTL must agree bit for bit. Everything below is in integers.

Symbols and states
~~~~~~~~~~~~~~~~~~

Symbol index ``i`` (0 to 3) stands for the level ``L = 2i - 3``. The state of the
trellis is the previous symbol's index, so every state can follow every state.

.. list-table:: Symbol map
   :header-rows: 1

   * - Index
     - Level
     - Gray bits (MSB, LSB)
   * - 0
     - -3
     - 00
   * - 1
     - -1
     - 01
   * - 2
     - +1
     - 11
   * - 3
     - +3
     - 10

Taps are 7-bit two's complement: ``h0`` is the main cursor, ``h1`` the first
post-cursor and ``h2`` to ``h7`` the tail. Samples are 8-bit two's complement.

Forward recursion
~~~~~~~~~~~~~~~~~

The forward pass runs over segment symbols ``t = 0 .. 55`` from
``alpha_{-1}(s') = 0`` for every state. For the transition ``s' -> s`` at
symbol ``t``::

   E        = sat10(h0*L(s) + h1*L(s') + tail_t(s'))
   tail_t(s') = sum over k = 2..7 with t-k >= 0 of h_k * L(a_{t-k})
   BM       = min(63, |x_t - E|)
   alpha_t(s) = min over s' of (alpha_{t-1}(s') + BM)

``a_{t-k}`` are the decisions along the survivor that ends in ``s'`` at ``t-1``.
Decisions before segment symbol 0 count as zero. The detector is therefore
not maximum-likelihood. On a channel whose tail taps are large against
``h0``, the warm-up can settle on wrong survivors, and decided symbols can be
wrong even without noise. Only agreement with the model is specified.
``sat10`` saturates to [-512, 511]. A tie goes to the lowest ``s'``, and the
winning ``s'`` is the survivor's predecessor.

The hardware carries two terms in place of the tail::

   G_t(s') = sat10(h1*L(s') + tail_t(s'))
   P_t(s)  = x_t - h0*L(s)
   BM      = min(63, |P_t(s) - G_t(s')|)

This form is exact. Since ``|h0*L(s)| <= 192`` and ``|x_t| <= 128``, any
``|h1*L(s') + tail| >= 512`` puts ``E`` at 319 or more in magnitude whether or not
it saturates, and the branch metric is 63 either way. The same holds for the outer
saturation of ``E``. Saturating the tail alone would not be exact (see the
design review, finding R2).

``P`` comes registered from the precompute stage, one stage ahead of the loop.
The tail of the next step depends only on the predecessor, so the four next
tails are formed from the survivor registers in the same cycle, off the compare
path. The loop that must close in one cycle is then:

#. 16 branch metrics ``min(63, |P(s) - G(s')|)``;
#. 16 candidate sums ``alpha(s') + BM``, 8-bit modulo;
#. for each new state, the least of four candidates by modulo compare, which
   selects ``alpha``, the survivor and the next ``G``.

Backward recursion and LLRs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The backward pass starts from ``beta_63(s) = 0`` and runs for ``t = 63`` down to
``9``::

   beta_{t-1}(s') = min over s of (beta_t(s) + BM_t(s' -> s))

``BM_t`` uses ``P_t`` formed with the backward copy of ``h0`` and ``G_t(s')`` from
the forward pass. For ``t = 57 .. 63`` it uses ``G_56``, the value the forward
pass forms after symbol 55. For ``t <= 56`` it uses the stored ``G_t``.

For ``t = 8 .. 55`` the cost of the decision ``a_t = s`` is
``alpha_t(s) + beta_t(s)``. Each bit LLR is the least cost with the bit at 1
minus the least cost with the bit at 0, saturated to [-31, +31] and sent as
6-bit two's complement. A positive LLR therefore favours the bit at 0.

Metric width
~~~~~~~~~~~~

State metrics are 8 bits, modulo 256. In a fully connected trellis with branch
metrics of at most 63, the spread of ``alpha`` over the four states is at most
63, and likewise for ``beta``. The candidates of one compare differ by at most
126 and the costs ``alpha + beta`` by at most 126, so every modulo compare and
every cost difference is exact. The model uses plain integers.

Segment schedule
----------------

Sample beats are numbered from reset, and configuration beats are not numbered.
Beat ``n`` holds stream symbols ``16n .. 16n+15``. Segment ``k`` is beats
``3k .. 3k+3``, so it holds stream symbols ``48k .. 48k+63`` and two neighbouring
segments share one beat. Segment symbol ``t`` is stream symbol ``48k + t``.
Segment ``k`` goes to tile ``k mod TILES`` and decides stream symbols
``48k+8 .. 48k+55``, so the LLR stream is continuous from stream symbol 8.

The input stage tags every sample beat with its tile ``(n div 3) mod TILES`` and
its beat number ``n mod 3``. The sample chain has one register per tile, placed
at the tile's west pins. Tile ``t`` captures its beats 0, 1 and 2, and then the
next sample beat with beat tag 0, which is beat 0 of segment ``k+1`` and the last
beat of its own segment.

Each tile runs the forward pass, then the backward pass, and writes the LLRs in
reverse order into its reversal buffer. It inserts the 48 symbols as three beats
onto the LLR chain at a fixed delay after its segment's last beat. The last
beats of two successive segments are at least three cycles apart, so
insertions never collide and segments leave in order. The output stage
registers the end of the LLR chain at the east pins.

.. list-table:: Tile units
   :header-rows: 1

   * - Unit
     - Contents
   * - ``sample_chain``
     - chain register at the west pins, tag decode, capture strobes
   * - ``tap_control``
     - configuration decode, pending, captured, forward and backward taps
   * - ``sample_store``
     - three banks of 64 x 8 bits (1,536 bits in total)
   * - ``branch_precompute``
     - ``P(s)`` for the four states, one stage ahead of each recursion
   * - ``forward_acs``
     - four-state loop with survivors and tail estimates
   * - ``metric_store``
     - ``alpha_t`` for ``t = 8 .. 55``, 48 x 32 bits (1,536 bits)
   * - ``tail_store``
     - ``G_t`` for ``t = 9 .. 55``, 47 x 40 bits (1,880 bits), and ``G_56`` in its read register
   * - ``backward_acs``
     - the ``beta`` recursion
   * - ``llr_unit``
     - ``alpha + beta`` and two bit LLRs a symbol
   * - ``reversal_buffer``
     - 48 x 12 bits (576 bits), written in reverse, read as three beats
   * - ``llr_chain``
     - insert multiplexer and the LLR chain register
   * - ``tile_sequencer``
     - schedule, counters, store addresses, overrun

Every flop array is under 2,000 bits, has no reset and is written through clock
gates (``clock_gate`` wrapper around ICGx1, test enable on ``scan_en``).

The sample store needs three banks. With two, the first beat of the tile's
segment after next could overwrite samples 0 to 15 about 109 cycles after this
segment's last beat, while the backward pass reads them until cycle ``L+112``. The
banks rotate on every accepted segment, and a dropped segment's bank is used
again by the next candidate. A bank is then rewritten at least 33 cycles after
its last backward read.

Tap sets
~~~~~~~~

Each tile keeps four sets, and every one of them resets to the default. The
pending set takes a configuration beat at the end of the cycle in which the beat
is in the tile's chain register. The captured set copies the pending set at the
end of the cycle in which the segment's own beat 0 is there. The forward pass
loads ``h0`` from the captured set one cycle after the last beat, and ``h1`` with
the tail taps one cycle later. The backward pass needs only ``h0``, which is
copied into a register of its own at the end of the forward pass, because at
the full rate the tile's next segment starts its forward pass, with its own
taps, while the backward pass still runs.

Rate rule and overrun
---------------------

The forward pass takes 56 steps (8 warm-up and 48 decided) and the backward
pass 55 (t = 63 down to 9), one step a cycle, on separate hardware. A tile
accepts a segment when its last beat arrives at least 56 cycles after the last
beat of the tile's previous accepted segment. The first segment after reset is
always accepted. Because every delay is fixed, the rule holds equally on the
cycles at which the last beats are at the macro's west pins.

The macro sustains any input in which sample beats ``n`` and ``n + 3*TILES`` are at
least 56 cycles apart, which is ``3*TILES`` beats in 56 cycles.

.. list-table:: Sustained rate
   :header-rows: 1

   * - Tiles
     - Beats per cycle
     - Symbols per 56 cycles
     - GSym/s at 900 MHz
     - GSym/s at 1.000 GHz
   * - 16
     - 0.857
     - 768
     - 12.34
     - 13.71
   * - 14
     - 0.750
     - 672
     - 10.80
     - 12.00
   * - 12
     - 0.643
     - 576
     - 9.26
     - 10.29

A fifth of a lane is 10.625 GSym/s, or 0.738 beats a cycle at 900 MHz, so five
instances per lane need 14 tiles or more (1.6% margin at 14). At 1.000 GHz a
quarter lane, 13.28 GSym/s, needs all 16 tiles (see Speed grade).

A segment that breaks the rule is dropped. The tile still inserts its three
beats in the segment's own slot, with ``out_valid`` high and every LLR at 0, so
that the decoder's symbol count holds. The tile raises ``overrun`` and the top
holds ``err_overrun`` until reset, or in release 1.5.1 until a clear (see
Overrun clear). A dropped segment does not count as accepted.

Latency
-------

Latency runs from the cycle ``W`` in which a segment's last sample beat is on the
west pins to the cycle in which its last LLR beat is on the east pins. The
beat passes the input register and the tag stage and reaches tile ``t``'s chain
register in cycle ``L = W + 3 + t``. Every later step of the tile has a fixed
delay from ``L``.

.. list-table:: Schedule of one segment in tile ``t``
   :header-rows: 1

   * - Step
     - Cycles
   * - last beat in the chain register, acceptance decided
     - ``L``
   * - ``overrun`` pulse if dropped, forward ``h0`` loaded
     - ``L+1``
   * - forward steps ``t = 0 .. 55``
     - ``L+3`` to ``L+58``
   * - backward steps ``t = 63 .. 9``
     - ``L+61`` to ``L+115``
   * - LLRs of ``t = 55 .. 8`` written to the reversal buffer
     - ``L+70`` to ``L+117``
   * - three beats in the tile's LLR chain register
     - ``L+119`` to ``L+121``
   * - last beat at the east pins, after ``TILES - 1 - t`` hops and the output register
     - ``L + 121 + TILES - t``

The hops to and from tile ``t`` add up to ``TILES + 2`` for every tile, so::

   latency = 3 + 121 + TILES = 124 + TILES

which is 140 cycles at 16 tiles and 136 at 12, against the limit of 160. The
latency does not depend on the input rate, and
beat ``b`` of a segment is on the east pins in cycle ``W + 122 + TILES + b``.

Store timing
------------

The next segment's forward pass starts no earlier than the current backward
pass, because of the rate rule. It writes each entry of ``metric_store`` and
``tail_store`` into the address that the backward pass has just read, and the
address direction alternates from one segment to the next, so one copy of each
store is enough.

At the full rate (the next accepted segment 56 cycles later) the new forward
pass leads the backward pass by about two cycles. ``alpha_t`` is written from
the loop register at the end of the cycle after its step, and ``G_j`` at the end
of cycle ``L+3+j``. Their slots follow the address direction::

   metric slot of alpha_t = 55 - t if the direction is 1, else t - 8   (t = 8 .. 55)
   tail slot of G_j       = 55 - j if the direction is 1, else j - 9   (j = 9 .. 55)

The direction is 0 after reset and toggles on every accepted segment.

.. list-table:: Store write delays and read prefetches
   :header-rows: 1

   * - Store
     - Write delay
     - Read prefetch
     - Slack at full rate
   * - ``metric_store``
     - 0 cycles
     - 1 cycle before the step
     - 0 cycles
   * - ``tail_store``
     - 0 cycles
     - 2 cycles before the step
     - 1 cycle
   * - ``reversal_buffer``
     - 0 cycles
     - not applicable
     - 5 cycles

Zero slack on the metric store means that the next segment overwrites a slot at
the end of the same cycle in which the backward pass reads it, which is legal.
An assertion in the sequencer checks on every metric and tail write that the
backward pass is at or past that slot, and it was seen to fire once with the
direction held fixed.

Reset
-----

``rst_n`` is active low and synchronous. The top registers it once and every
tile registers it once more, so every tile's logic sees it two cycles after the
pin and every tile leaves reset in the same cycle. If ``rst_n`` is low at the pin
in cycle ``c``:

* the input register is cleared at the end of ``c``;
* the tag stage and its counters are cleared at the end of ``c+1``;
* every tile clears its chain valid bits, sequencer, insertion queue and
  ``overrun``, and returns its four tap sets to the default (``h0 = 32``, every
  other tap 0), at the end of ``c+2``;
* the output register and ``err_overrun`` are held clear at the ends of ``c``,
  ``c+1`` and ``c+2``, so ``out_valid`` and ``err_overrun`` are low from cycle
  ``c+1`` and no beat or overrun from before the reset reaches the pins.

Flop arrays and data registers have no reset and are qualified by valid bits.
A configuration beat still on the chain is lost.

The minimum reset length is one cycle at the pin. A single low cycle reaches
every control flop through the distribution registers, and nothing else needs
clearing. The input register follows the pin directly, so a beat in the first
cycle with ``rst_n`` high is accepted and is sample beat 0 if it is a sample beat.
It reaches the tiles after they have left reset. There is one clock domain, so
there is no partial reset.

Floorplan
---------

The tiles stand in one row, west to east, with plain 1.08 um channels and no logic
in them. The top control strip runs along the south edge under the row, with
the input stage at its west end and the output stage at its east end. Tiles
route on M1 to M5, the top up to M7, and M8 and M9 carry only power.

Tile outline
~~~~~~~~~~~~

The tile's outline is set from its cell area ``A``, with every flop counted as
the SDFHx1 scan flop that replaces it, at 60% starting utilization and an
aspect of 1:3::

   core width = sqrt(A / (0.6 * 3)), rounded up to 0.216 um
   die width  = core width + 2 * 1.08 um
   die height = 3 * core width + 2 * 1.08 um, rounded up to 2.16 um

Heights are whole multiples of 2.16 um, where the 0.270 um rows and the
0.048 um M4 tracks meet again, so that every tile copy keeps its pins on the
top's tracks. The frozen RTL synthesizes to 18,503 cells with 6,715 flops and
``A = 3,878 um2``, which gives the outline below. It is fixed at RTL freeze,
and the floorplan script now sets it directly. A later netlist must still
start within one point of 60% in it. Synthesized at 1.000 ns the same RTL
has ``A = 3,905 um2``, 59.9% of the core, which the old formula would have
rounded up to a 48.816 um width.

.. list-table:: Tile outline
   :header-rows: 1

   * - Box
     - Size
     - Area
   * - die
     - 48.600 x 142.560 um
     - 6,928.4 um2
   * - core (1.08 um margin on every side)
     - 46.440 x 140.400 um
     - 6,520.2 um2

The routed tile fills 66.0% of its core at 1.000 ns, by sign-off
(``release_1_2``), and filled 65.4% at 1.111 ns (``release_1_1``).

Macro size
~~~~~~~~~~

Tile corners sit on a grid of 0.432 x 2.16 um, the least common multiple of the
site, the row and the M3 to M5 track pitches, so that every tile copy sees the
same tracks. The outline is built from what each part must hold:

* The channel between two tiles holds no cell and no strap. Only the chain
  wires cross it, straight on M4 from pin to pin, and each tile keeps its own
  cells, rails and straps 1.08 um inside its outline. The tile is 112.5 grid
  steps wide, so the pitch stays on the grid only with a channel of an odd
  multiple of 0.216 um. We take 1.080 um, the tile's own margin, which gives
  a pitch of 49.680 um (115 steps). The narrower choices (0.216 and 0.648 um)
  were not tried.
* The west margin, 8.208 um, carries the input wires from the ``in_*`` pins
  down to the input stage and the tagged samples back up to tile 0.
* The east margin, 8.424 um, carries the LLR bus from tile 15 down to the
  output stage and back up to the ``out_*`` pins. It is the west margin plus
  half a grid step, because the tile's width is not a whole number of steps.
* The strip is 10.80 um high (see Strip height below).
* The 2.16 um north margin keeps the top's rails and straps inside the
  outline.

::

   width  = 8.208 + (TILES - 1) * 49.680 + 48.600 + 8.424 = 810.432 um at 16 tiles
   height = 10.800 + 142.560 + 2.160                       = 155.520 um

The macro is 810.432 x 155.520 um, 126,038 um2 at 16 tiles. The core starts
one row pair (0.54 um) inside the south and north edges, so that no rail or
strap reaches past the outline, and standard-cell rows fill only the strip.
The tile row's channels and margins are kept free by placement blockages. The
floorplan check holds the placed macro to this grid, to one pitch along the
row and to end margins of at least 8.208 um.

Release 1.0 had a 5.4 um channel (a 54.000 um pitch, the tile width plus 5 um
rounded up to the grid) and a 15.12 um strip. Its width adds up as
2 x 8.208 + 15 x 54.000 + 48.600 = 875.016 um only with equal margins. The
floorplan script rounded the width up to the grid, so the built east margin was
8.424 um and the outline 875.232 x 159.840 um (139,897.08 um2). Release 1.1 keeps
both built margins.

.. list-table:: Outline of the two releases
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - channel
     - 5.400 um
     - 1.080 um
   * - tile pitch
     - 54.000 um
     - 49.680 um
   * - end margins, west and east
     - 8.208 and 8.424 um
     - 8.208 and 8.424 um
   * - strip
     - 15.120 um
     - 10.800 um
   * - north margin
     - 2.160 um
     - 2.160 um
   * - outline
     - 875.232 x 159.840 um, 139,897.08 um2
     - 810.432 x 155.520 um, 126,038.4 um2

Strip height
~~~~~~~~~~~~

The strip holds the top's own cells, the clock trunk and the supply grid
under the tile row, and every wire between the macro's south pins and the
tiles' south pins crosses it. Over most of its length it carries little. The
input stage and the output stage sit at its two ends, between the macro's edge
pins and the end tiles, and the ends set the height.

The figures below come from the routed 1.0 macro of run ``signoff_3`` (commit
72d42b0), read from its placed and final DEF. At 15.12 um the strip has 54 rows
(12,760.9 um2). The top's cells without taps and fill take 410.5 um2 of them,
or 3.2%.

We size each item with these margins:

* an end stage is placed at 60% utilization within 54 um of its edge (the 1.0
  tile pitch), so that it stays under the end margin and the end tile;
* the router keeps half of M2 and a tenth of M3 to M7 in hand, as the routing
  stage sets it, and the M6 tracks under or beside the supply straps are not
  counted;
* the core starts 0.54 um above the south edge;
* every height is rounded up to the 2.16 um grid of the tile corners.

With these margins the strip keeps 40.3 horizontal tracks per um of height:
11.1 on M2 (six signal tracks a 0.27 um row, half kept), 18.8 on M4 (0.048 um
pitch, nine tenths kept) and 10.5 on M6 (176 of the 236 tracks in 15.12 um are
clear of the straps, nine tenths kept).

.. list-table:: What the strip holds
   :header-rows: 1

   * - Item
     - Content
     - Need
     - Height alone (um)
   * - supply grid
     - M1 and M2 rails on every row, an M5 pair every 2.16 um, M6 straps
       0.544 um wide at 1.35 um (VSS) and 4.05 um (VDD) and every 2.7 um above
     - one M6 strap of each net over the strip's M5 straps
     - 4.32
   * - clock trunk
     - 17 buffers (five BUFx16f, four BUFx12f, eight BUFx8, 4.05 um2) on
       three rows, at most three trunk nets side by side on M6 at double
       spacing (0.032 um wide, 0.064 um apart)
     - three rows and 10 M6 tracks (0.64 um), with the pair net beside them
     - 2.16
   * - reset and ``scan_en``
     - ``reset_q`` reaches the 16 tile ``rst_n`` pins and the tag stage
       through 23 buffers.
       ``scan_en`` reaches 16 tile pins, 468 flops and 2 clock gates through
       40 buffers and delay cells
     - at most 17 nets cross the strip anywhere between the ends
     - 2.16
   * - ``tile_index`` ties
     - 32 TIEHIx1 and 32 TIELOx1 (2.80 um2) on one row under the tile pins
     - one row
     - 2.16
   * - south pins
     - 130 scan pins and ``clk``, ``rst_n``, ``scan_en``, ``err_overrun`` on M3
       (0.036 um pitch), each scan pin under its tile pin
     - straight M3 columns and one row of port buffers (8.75 um2)
     - 2.16
   * - west end
     - 272 flops of the input and tag registers with their logic (123.4 um2),
       193 ties and 170 buffers for tile 0's ``llr_in`` pins (38.2 um2), 28.3 um2
       of hold delay cells
     - 22 rows within 54 um, and 197 nets across the strip at x = 7.0 um
       (5.03 um of tracks)
     - 6.48
   * - east end
     - 194 flops of the output register and ``err_overrun`` with their logic
       and port drivers (180.4 um2)
     - 21 rows within 54 um, and 398 nets across the strip at x = 866.5 um
       (10.01 um of tracks)
     - 10.80

The macro's ``in_*`` and ``out_*`` pins follow the tile's chain pins, so they
stand 12.0 to 38.0 um (west) and 38.9 to 75.8 um (east) above the strip at any
strip height. Both stages sit in the strip, so their wires come down the end
margins and spread along the strip to their registers.

The east end sets the height. The LLR bus comes down the east margin from
tile 15 and goes back up to the ``out_*`` pins, and the output register sits
mostly under tile 15 (127 of its 193 data and valid flops), so about two nets
per bit cross the margin's inner edge inside the strip. The routed macro has
398 there, and the one gcell edge that global routing left at full capacity
lies at that edge (x 866.97 to 867.54 um, 10.83 to 11.40 um high). At 40.3
tracks per um, with no M2 track counted below the first row, the 398 nets need
10.01 um, which rounds up to 10.80 um.

The derivation therefore gives 10.80 um, 4.32 um less than the 15.12 um of
release 1.0. The east cut then fills about 93% of the kept tracks, against
66% at 15.12 um, and 12.96 um would leave it at 77%. The clock stage places the
trunk at 7.56 um and its taps from 4.32 um upward, which a strip of 10.80 um
still holds.

Cells and the supply grid alone would allow 6.48 um. That height keeps 255
tracks at the east cut, so 143 of the 398 nets would have to run over tile 15
on M6 and M7. No layout at that height was run.

Release 1.1 takes 10.80 um. We judged it at global routing on the placed
macro with its clock trunk, before any repair, against the 1.0 outline routed
by the same scripts (run ``compact_1``). Both end with no overflow, and the
tightest area of both lies in the west margin, where the input wires come
down, not at the east cut. The guides give these nets across the strip on
M2, M4 and M6:

.. list-table:: Nets across the strip at global routing (``compact_1``)
   :header-rows: 1

   * - Cut
     - Release 1.0, 15.12 um
     - Release 1.1, 10.80 um
   * - west margin, 7.0 um from the edge
     - 245
     - 245
   * - inner edge of the east margin
     - 159
     - 188
   * - overflow after global routing
     - 0
     - 0
   * - tightest area
     - 115% of what detailed routing can fill, in the west margin
     - 115% of what detailed routing can fill, in the west margin

The 12.96 um fallback was therefore not needed and was not run.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Count
     - ``mlse_tile``
     - ``mlse_top`` (own cells)
     - Macro at 16 tiles
   * - synthesized cells, release 1.2 (1.000 ns)
     - 18,808
     - 1,165
     - 302,093
   * - placed cells, routed (no fill or taps), release 1.2
     - 21,922
     - 3,444
     - 354,196
   * - synthesized cells, releases 1.0 and 1.1
     - 18,503
     - 1,165
     - 297,213
   * - placed cells, routed (no fill or taps), release 1.1
     - 21,634
     - 3,222
     - 349,366
   * - placed cells, routed, release 1.0
     - 21,634
     - 3,045
     - 349,189
   * - registers
     - 6,715
     - 468
     - 107,908

Every count is sign-off's (``synth_cells``, ``placed_cells`` and
``registers`` of each level's report in ``signoff_3``, commit 72d42b0, and
for the 1.1 top in ``release_1_1``, for 1.2 in ``release_1_2``), and the
macro column adds sixteen tiles to the top. The 1.1 top places 177 more cells than 1.0. We did not break the
difference down by kind of cell.

The requirements estimate about 490,000 placed cells. The tile came to about
21,600 placed cells against the 30,000 estimated, and 16 is the most tiles
allowed, so the tile count cannot make up the difference. Every unit and flop
array is at its full size, and no logic is added to reach a size, so the
planned size is corrected to these figures and the shortfall stays listed in
``signoff/pending``. Sixteen tiles also keep five instances per lane with
margin.

Pins
~~~~

Both chains enter each tile on its west edge and leave on its east edge on M4,
at identical offsets, so a neighbour's wires cross the channel straight. The
sample band (136 pins) sits lowest and the LLR band (193 pins) above it, at a
pitch of four M4 tracks (0.192 um). The 329 pins of one edge span 12.0 to
75.8 um of the 142.56 um edge. ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
``scan_out``, ``tile_index`` and ``overrun`` enter on the south edge on M3, with
``clk`` on the track nearest the middle.

The macro's ``in_*`` pins on the west and ``out_*`` pins on the east use the same
layer, offsets and pitch as the tile's sample and LLR bands, so ``in_data[k]`` is
at the height of ``sample_in_data[k]`` and ``out_llr[k]`` at that of
``llr_out_data[k]``. The pin order is committed with its
generator, and a project script checks that the chain pins match in offset and
layer on the tile and the macro.

Clocking
--------

There is one clock, ``clk``, entering at the middle of the macro's south edge.
Flops and clock buffers are LVT. SLVT is used only where a path needs it (the
forward loop) and stays at or under 25% of cells. Insertion to any register
must be at most 595 ps and skew across the macro at most 100 ps, at every
corner, so that the chip can balance twenty instances.

Figures in this section come from release 1.2 (run ``release_1_2``, commit
130742a) unless another run is named. The first top runs are in ``top_cts_1``
(commit 88cf8fa).

Macro tree
~~~~~~~~~~

The top's tree is laid out by the clock stage's own script rather than by the
tree builder, so that every tile sees the same path. It is a balanced binary
trunk along the strip, 7.56 um above the south edge:

* a root buffer (BUFx16f) at the clock pin;
* a repeater (BUFx16f) half way to the centre of each half, and a half buffer
  (BUFx16f) at that centre;
* a quarter buffer (BUFx12f) at the centre of each group of four tiles;
* a pair buffer (BUFx8) at the centre of each pair, driving the ``clk`` pins of
  its two tiles.

Every branch of one level has the same cell and the same wire length, so the
tiles' arrivals track across corners. Neighbours share the trunk down to their
branch point. Tiles ``2k`` and ``2k+1`` share everything but the last wire,
and the only neighbours that part at the root are tiles 7 and 8. The trunk
nets keep double spacing on M4 to M7 against coupling.

The top's own registers hang on taps off the nearest pair buffer, one tap for
the free registers near each pair and one for each clock gate. The tree
builder makes only the small subtrees below the taps. Each tap then gets BUFx4
delay buffers at its head until the mean arrival of its registers at SS is
within half a buffer of the tiles' register arrival. That arrival is the
arrival at the tile's ``clk`` pin plus the tile's own insertion, read from
``max_clock_tree_path`` in the tile's SS Liberty view at the slew on the pin.
The taps ended between 11.2 ps short and 9.7 ps past that target (``top_cts_1``),
so the top's registers sit within about 11 ps of the tiles' registers.

Tile tree
~~~~~~~~~

The tile's tree is built by the tree builder from LVT buffers (BUFx4 to
BUFx12f, a BUFx12f at the root) with a skew bound of 30 ps, with its wires
estimated as M5. Before the tree is built, every clock gate is moved to the
centroid of the registers it drives and legalized there. From release 1.5
the tree's leaves aim at the tree builder's own slew, from the libraries
(release 1.4 aimed at 45 ps at SS; see the end of this section). The scan chains are stitched again by clock
leaf right after the tree is built (see Test), which keeps hold repair small.

Most of the tree's power is drawn by the root tree, the part above the
gates, which runs at the full clock. It drives the registers on the free
clock and the clock pins of every gate. An ICGx1 clock pin loads the tree
with 2.27 fF against 0.49 fF for a register, so the 167 gates are more than
half of the root tree's sink capacitance. A branch behind a store entry or
sample row gate runs 1 or 4 cycles in 56 and costs little, however many
buffers it has.

We price the tree of the clock tree stage at TT on its placement-estimated
wires (``make clock-power-tile``). The clock runs at 1 GHz and each gated
branch at the open cycles of its gate in 56 at the steady full rate:

* 4 for the sample rows and 1 for the metric, tail and reversal entries;
* 56 for the forward units and 55 for the backward units;
* 48 for the sample chain, the store read registers and the LLR minima;
* 3 for the LLR chain, and 1 for tap, code copy and 2 for queue gates.

The enables and data nets keep the timer's own activity. These are
assumptions, not a simulation, and the whole tile is judged by the power
scripts on the bench's workload.

The settings were chosen from the tree's own figures, each trial on the same
placement of main's folded RTL (4 threads):

* The root tree's leaves drove 8.2 sinks and 11.0 fF on average. They were
  bound by the tree builder's slew aim of 32.6 ps, not by the cluster size,
  which allows 64. Aiming at 45 ps lets a leaf drive 9.9 sinks and takes the
  root tree from 88 to 67 buffers. A register's clock pin energy grows by
  about 2% from a slew of 20 ps to 40 ps (Liberty), and the registers'
  clock pin power rose by 0.003 mW. An aim of 55 ps saved 0.018 mW more but
  left 26.9 ps of skew at SS, too close to the bound of 30 ps.
* Without BUFx12f in the list the builder used 808 buffers, many BUFx6f in
  the root tree, and drew 0.24 mW more. BUFx2 and BUFx3 in the list split
  the root leaves to 5.4 sinks and 135 buffers. Both were dropped.
* A cluster size of 24 with a diameter of 40 um changed the root tree by
  less than 0.04 mW, since the slew aim binds first.
* Moving the gates to their registers did not lower the tree's power. It
  read 0.027 mW more with the stock settings and 0.009 mW more at a 45 ps
  aim. It is kept, because each gate then sits at its branch and the root
  tree reaches it where its registers are.
* The builder always balances the branches behind gates against the rest
  of the tree. This is kept, because the tap registers launch into the
  forward tail half and both P stages and must stay near the forward
  loop's registers.

.. list-table:: Tile tree at the clock tree stage, main's folded RTL
   :header-rows: 1

   * - Figure
     - Stock settings
     - Release 1.4 settings
   * - tree buffers, of which on the root tree
     - 532, 88
     - 580, 67
   * - root tree leaves, mean fanout and load
     - 74, 8.2 sinks, 11.0 fF
     - 61, 9.9 sinks, 13.9 fF
   * - root tree wire per sink
     - 0.45 fF, 2.23 um
     - 0.44 fF, 2.13 um
   * - root tree buffers, TT, assumed activity
     - 0.783 mW
     - 0.691 mW
   * - clock network (tree buffers and gates), TT, assumed activity
     - 1.387 mW
     - 1.271 mW
   * - clock network, TT, the bench's workload (power scripts)
     - 1.231 mW
     - 1.121 mW
   * - tile at the clock tree stage, the bench's workload
     - 8.334 mW
     - 8.249 mW
   * - register latency at SS, mean
     - 224.6 to 246.7 ps, 237.6 ps
     - 206.4 to 229.0 ps, 220.2 ps
   * - skew between registers, SS and FF
     - 22.2 ps, 14.3 ps
     - 22.6 ps, 15.6 ps
   * - chain registers against the mean, SS
     - -2.3 ps (-11.7 to +0.6 ps)
     - +1.0 ps (-5.4 to +3.7 ps)
   * - tap registers against the forward loop's, SS
     - -2.7 ps
     - -8.2 ps
   * - setup and hold after the tree and repair
     - +29.0 ps, +9.9 ps
     - +33.6 ps, +11.5 ps
   * - setup and hold of the routed tile, before power recovery
     - +33.6 ps, +11.6 ps
     - +29.8 ps, +10.7 ps
   * - the same by sign-off's slack check
     - +30.5 ps, +11.2 ps
     - +36.6 ps, +10.3 ps
   * - routed tile, the bench's workload (power scripts)
     - 8.247 mW
     - 8.068 mW

The clock network falls by 0.110 mW a tile on the bench's workload, 9%,
or 1.8 mW at the macro, against the plan's 1.0 mW for this measure. The
port registers stay within 5.4 ps of the mean arrival, well inside the
30 ps that sign-off allows. The tap registers are clocked 8 ps ahead of
the forward loop at SS, which gives their paths into the tail half and the
P stages setup slack and takes hold slack that those paths have in plenty
(+44.8 ps at FF into G). The routed forward tail half reads +29.8 ps
against +34.9 ps with the stock tree. Figures on the assumed activity come
from the clock tree stage's report (``4_cts.clock_power.txt``), the latency
figures from ``4_cts.clock.txt``, and the workload figures from the power
scripts on the ``4_cts`` checkpoint. The stock settings are those of commit
da4e13e and the release 1.4 settings those of commit a0ac4cd.

The release 1.4 RTL puts the tap sets, the code copies and the insertion
queue behind 22 more gates, so the root tree keeps 300 sinks (111 registers
and 189 gates) of the 604 it had. With the stock settings its leaves then
drive only 3.5 sinks each, because the gates' clock pins fill the slew aim,
and the 45 ps aim gains more than on the folded RTL. Both trees below were
built on the same placement of that RTL, the stock one by main's flow at
commit ba555f1 and the other by this flow at commit 318fde6.

.. list-table:: Tile tree at the clock tree stage, release 1.4 RTL
   :header-rows: 1

   * - Figure
     - Stock settings
     - Release 1.4 settings
   * - tree buffers, of which on the root tree
     - 681, 102
     - 641, 49
   * - root tree leaves, mean fanout and load
     - 85, 3.5 sinks, 7.6 fF
     - 34, 8.8 sinks, 19.3 fF
   * - root tree buffers, TT, assumed activity
     - 0.751 mW
     - 0.572 mW
   * - clock network, TT, assumed activity
     - 1.424 mW
     - 1.221 mW
   * - clock network, TT, the bench's workload (power scripts)
     - 1.250 mW
     - 1.054 mW
   * - tile at the clock tree stage, the bench's workload
     - 7.008 mW
     - 6.841 mW
   * - register latency at SS, mean
     - 216.4 to 232.8 ps, 223.6 ps
     - 213.8 to 237.8 ps, 224.7 ps
   * - skew between registers, SS and FF
     - 16.4 ps, 13.2 ps
     - 24.1 ps, 17.6 ps
   * - chain registers against the mean, SS
     - -1.0 ps (-5.6 to +4.3 ps)
     - -1.4 ps (-7.0 to +7.9 ps)
   * - tap registers against the forward loop's, SS
     - +2.3 ps
     - -8.0 ps
   * - setup and hold after the tree and repair
     - +41.3 ps, +11.2 ps
     - +32.3 ps, +11.7 ps
   * - setup and hold of the routed tile, before power recovery
     - +36.7 ps, +11.1 ps
     - +35.0 ps, +10.0 ps
   * - routed tile, the bench's workload (power scripts)
     - 6.981 mW
     - 6.787 mW

The clock network falls by 0.196 mW a tile, 16%, or 3.1 mW at the macro,
and the registers' clock pins draw 0.010 mW more. The price is skew: 24.1
against 16.4 ps at SS, and the routed tile's setup by sign-off is +36.7 ps
after power recovery against +41.2 ps for the stock tree (hold +10.6 and
+10.9 ps). The gated tap registers are clocked 8 ps ahead of the forward
loop's registers, where the stock tree had them 2.3 ps behind.

Release 1.5 compared both trees again, like for like, on the placement that
it ships (``runs/tree_1_5.rst``). Both held every target. The whole tile
drew 6.879 mW at sign-off's power check with the stock aim against 6.932 mW
with the 45 ps aim, while sign-off's clock class read the same within 0.002
mW, so the difference lies in the repair after the tree. The rule keeps the
tree with less power where every target holds, and takes the one with more
hold margin only within 0.02 mW a tile, so 1.5 takes the stock aim. The 45 ps
aim keeps more hold, +20.8 against +10.1 ps in the tile at SS and +44.5
against +36.8 ps on the chain hops at FF. The gap between the two trees moved
by more than 0.02 mW from one placement of the same RTL to the next.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The top's tree reaches the tile pins in about 190 ps at SS and the tile adds a
mean of 228 ps, against the plan's 250 ps and 300 ps. The tile's insertion
and skew are written into its Liberty views as the minimum and maximum
insertion of its clock pin.

.. list-table:: Clock of the routed macro, release 1.2 (``release_1_2``)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - top tree, ``clk`` pin to tile ``clk`` pins
     - 195 to 202 ps
     - 151 to 156 ps
     - 126 to 131 ps
   * - neighbour skew at the tile ``clk`` pins
     - 5.7 ps
     - 4.5 ps
     - 3.9 ps
   * - tile clock, ``clk`` pin to registers, mean (sign-off, ``signoff_5``)
     - 218 ps
     - 162 ps
     - 130 ps
   * - macro insertion, earliest to latest register arrival
     - 395.2 to 418.6 ps
     - 297.3 to 317.3 ps
     - 239.5 to 260.5 ps
   * - macro skew, latest less earliest register arrival
     - 23.4 ps
     - 20.0 ps
     - 21.0 ps

The latest arrival leaves 176 ps of the 595 ps at SS. Inside the tile the
skew is 16.5 ps at SS, by sign-off (``signoff_5``). Release 1.1 had a macro
insertion of 430.6, 326.0 and 267.4 ps, a skew of 35.3, 23.4 and 21.7 ps and a
neighbour skew of 5.1, 4.2 and 3.6 ps (``release_1_1``). On the 1.0 outline the
macro's insertion was 440.3, 334.3 and 274.8 ps, its skew 32.9, 29.7 and
29.4 ps and the neighbour skew 2.8, 2.7 and 2.5 ps (``release_1_0b``).

In 1.1 the neighbour skew rose to 5.1 ps at SS. All of it sits between tiles 7
and 8, the one pair whose clock paths part at the root: the west half of the
trunk reaches its tiles about 5 ps after the east half, while every other
pair differs by at most 3 ps, as in 1.0 (tiles 3 and 4). Both halves have the
same cells and wire lengths (199.5 um from each half buffer), but the west
half's nets carry more wire capacitance for the same length (24.5 against
21.4 fF on the half nets, 11.6 against 10.8 fF on the quarter nets next to the
centre), and pair buffer 3 drives one register tap more than pair buffer 4.
Each level adds 0.2 to 1.2 ps to the west half, and since tiles 7 and 8 share
only the root, the sum shows between them. The west nets' extra capacitance
is most likely coupling to the strip's signal wires beside the trunk, which
we did not change. We read this on layouts rebuilt from the 1.0 and 1.1
commits with the flow's extraction, which give the same neighbour skew as
their sign-off runs (run ``neighbour_skew``). In 1.2 the same pair carries
5.7 ps at SS and 3.9 ps at FF, and every other pair at most 1.6 ps
(``release_1_2``).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the macro's port registers,
as sign-off defines them. The chip balances each instance's clock pin to that
instance's insertion delay, so the edge that the demux and the decoder see is
the mean register clock, and the macro's insertion does not consume the port
budgets. The port registers must stay close to the mean arrival (within the
tighter of 5% of the period and 30 ps). On the routed macro they are within
19.6 ps of it (``signoff_3``).

.. list-table:: Port budgets at SS
   :header-rows: 1

   * - Path
     - Outside (ps)
     - Inside (ps)
     - Basis
   * - input to first register
     - 445
     - 522, less setup time
     - 1,000 - 445 - 33
   * - last register to output
     - 555
     - 412
     - 1,000 - 555 - 33

The outside shares are the same in every grade. At 1.111 ns the inside
shares were 633 ps (less setup) and 523 ps.

The tile's budgets follow the chain hop. The chain registers sit at the west
pins, so most of a hop is spent in the launching tile, which crosses its whole
width to its east pins. The west and east setup budgets add up to one period,
and the hold budgets of 30 ps on either side meet likewise.

.. list-table:: Tile port budgets at SS
   :header-rows: 1

   * - Ports
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside (ps)
   * - ``sample_in_*``, ``llr_in_*``
     - 720
     - 30
     - 247, less setup time
   * - ``sample_out_*``, ``llr_out_*``
     - 280
     - -30
     - 687
   * - ``rst_n``, ``tile_index``, ``scan_en``, ``scan_in``
     - 500
     - 0
     - 467, less setup time
   * - ``overrun``, ``scan_out``
     - 500
     - 0
     - 467

The chain budgets were 800 and 311 ps at 1.111 ns. For 1.000 ns both are
scaled with the period (720 and 280 ps), so they still add up to one period
and each side keeps its share of it. The south budgets stay at 500 ps.

Chain hop
~~~~~~~~~

A hop launches at tile ``t``'s chain register, crosses the whole tile and a
channel, and is captured at tile ``t+1``'s chain register. Setup has about 860 ps
of slack, so the hop is bound by hold at FF. If the two tiles' clock paths parted
at the root, each would have about 310 ps of clock not shared with the other.
OCV on that, the 8 ps hold uncertainty and the hold time need about 44 ps,
against a data path of 55 to 64 ps, which leaves only 11 to 20 ps for neighbour
skew. We therefore keep the chain registers LVT at the west pins, let
neighbours share the trunk down to their branch point, and hold neighbour skew
at the tile clock pins to 10 ps at FF. The hop is timed flat at FF on every top
run.

On the routed macro (``top_route_2``) the neighbour skew is 1.1 ps at FF. The
worst hold at FF between tiles is +58.6 ps on the LLR hop from tile 7 to tile
8, whose clock paths part at the root, and +41.1 ps on the sample hop from the
input stage into tile 0. In release 1.2 the same hops read +42.1 and +29.6 ps
at FF (``release_1_2``).

Timing views
~~~~~~~~~~~~

Liberty views of the tile and the macro are written at SS, TT and FF, each in
its own session with one corner loaded and no driving cell on ``clk``. They
carry the clock path inside their check and output arcs and the clock
insertion minimum and maximum. Each corner's view is written twice, once with
the 5% derates and once without, and the two are joined:

* setup and hold arcs come from the derated model, so the tile's own clock
  path enters them as flat timing sees it;
* clock-to-output arcs and the insertion come from the model without derates,
  and are derated once at the level above.

On every boundary path the view's slack must match flat timing of the routed
design within 10 ps at all three corners. On two routed tiles joined by their
chains, the tile's views agree with flat timing within 4.6 ps on every hop at
SS and FF (``tile_route_2``). On the routed macro of ``top_route_2`` the
project's agreement script passes at SS, TT and FF: the tile's views within
1.7 ps on 10,231 boundary paths and the macro's views within 2.2 ps on 325
port paths (commit d9a3c58, which has no run record). In release 1.2 the
widest gaps are 1.8 ps for the tile's views and 1.9 ps for the macro's, in
both modes (``release_1_2``).

Power
-----

The tile has M1 and M2 rails and straps up to M5, and its supply pins are its
M5 straps. The top joins those straps with an M6 and M7 mesh, and an M8 and M9
mesh carries only power, with the supply pins on M9.

Static IR drop is limited to 2% per rail at TT, which is 14 mV of 0.70 V. The
drops of the two levels add, so we share it out as 0.5% (3.5 mV) in the tile and
1.5% (10.5 mV) in the top. At the top each bump is modelled as its pad on the M9
straps, at a pitch of at most 50 um per rail. One point source a bump at that
pitch would read about 1.7% at 1 W/mm\ :sup:`2`, which is over the top's share.
The integration notes give the bump model in full.

.. list-table:: Power and static IR drop at TT, on the sustained workload
   :header-rows: 1

   * - Level
     - Power
     - IR drop
     - Share
     - Run
   * - ``mlse_tile``
     - 7.4 mW
     - 0.19%
     - 0.5%
     - ``tile_route_2`` (commit 6f98232)
   * - ``mlse_top``, tiles included, release 1.0
     - 120.6 mW (0.86 W/mm\ :sup:`2`)
     - 1.12% VDD, 1.28% VSS
     - 1.5%
     - ``release_1_0b``
   * - ``mlse_top``, tiles included, release 1.1
     - 120.6 mW (0.96 W/mm\ :sup:`2`)
     - 1.40% VDD, 0.72% VSS
     - 1.5%
     - ``release_1_1``
   * - ``mlse_tile`` at 1.000 ns
     - 8.27 mW
     - 0.20% VDD, 0.23% VSS
     - 0.5%
     - ``release_1_2``
   * - ``mlse_top``, tiles included, release 1.2
     - 135.0 mW (1.07 W/mm\ :sup:`2`)
     - 0.98% VDD, 0.79% VSS
     - 1.5%
     - ``release_1_2``

Power leaves out glitch power, because the activity comes from a simulation
without cell delays. The two levels add to about 1.59% on the worse rail of
1.1 and 1.18% in 1.2, against 2%. In 1.1 the top's VDD drop kept 0.10% of its share in hand,
with the mesh of 1.0 (``compact_1``).

Top mesh at 1.000 ns
~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so at 1.000 ns the macro draws about
135 mW (1.1: 120.6 mW) and each tile 8.27 mW. On the 1.1 grid the top's VDD
drop then reads 1.57%, over its share (run ``mesh_1``). The worst point is
the middle of a tile, where sign-off's analysis takes the tile's current
into the grid. From there the current runs along the tile's 0.12 um M5
straps, about 3.9 ohm per um, to the nearest M6 strap of its rail, so the
drop follows that distance. On the 1.1 grid the nearest VDD
strap was 2.43 um away and the nearest VSS strap 0.27 um, which is why VDD
read twice the drop of VSS.

The M9 straps are the macro's supply pins and the bump model lands on them,
so they stay. We plan the top's drop at 1.35% at most and change two layers:

* Over each tile the M6 mesh is doubled, a strap of each rail every 2.7 um
  instead of 5.4 um, which doubles the M5 to M6 and M6 to M7 via arrays with
  it. The pairs are centred on the tile's middle, so both rails' nearest
  straps lie 0.675 um from it.
* M8 straps are 1.70 um wide every 5.4 um (1.1: 1.6 um every 8 um), nearly a
  third of the layer for each rail instead of a fifth. Every gap between
  neighbouring straps is 1.00 um, because the technology LEF's M8 spacing
  table asks for 1.0 um beside a strap of 1.0 um or more over a parallel run
  of 1.8 um or more.

In scratch copies with the power and IR checks alone, this grid read 0.98% on
VDD and 0.79% on VSS with 1.8 um M8 straps (``mesh_1``), and the release read
the same (``release_1_2``). With the 1.70 um straps, the 1.5.1 macro reads
0.84% on VDD and 0.67% on VSS (``release_1_5_1b``). The grid of the tiles also has a 0.54 um halo to the west
and east, which covers the channels, so that the top's M6 leaves no stub
there whose via arrays would crowd the tiles' (``signoff_6``). The tile row's M6 carries no signal of the
top, and M8 carries only power, so neither change costs routing.

Power recovery after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 does not recover power after routing. The stage described here
was built and tried on both RTLs, and it is out of the flow because it did
not pay: on the release 1.4 RTL it saved 0.003 mW a tile (6.787 to 6.784
mW, about 0.05 mW a macro against the 1.8 mW planned) and spent setup slack
in three classes (backward step +80.6 to +28.8 ps, reversal writes +138.7
to +67.2 ps, store reads +141.4 to +92.8 ps). Repair buffers that drive
register data pins cannot shrink without raising the registers' internal
power by more than they save, and nearly every other buffer is needed for a
slew limit, so little is left to recover. The stage's script stands at
commit 9a62566 (``flow/tile/power_recovery.tcl``).

The stage (``5_4_power_recovery``) ran on the routed tile after the ECO
stage. It removes repair buffers and makes cells one size
smaller where every path through them keeps setup and hold slack to spare,
routes only the nets of the changed cells again, and puts the fill back.

The stage spends setup slack down to a bound of 16 ps at SS on the router's
extraction. The bound is built up as follows:

* The 33 ps of setup uncertainty is already inside every slack, so the
  bound adds nothing for clock jitter and spends none of it.
* Sign-off's extraction reads the routed tile better than the router's. On
  the tile of these settings, before recovery, every path class read 1.4 to
  9.7 ps better by sign-off's parasitics. The bound takes no credit for it.
* Flat timing at the top reads paths inside a tile 4 to 6 ps worse than the
  tile alone, so 6 ps are kept.
* The top times the tile's boundary paths through its Liberty views, which
  may differ from flat timing by 10 ps, so 10 ps are kept for them.

The two kept amounts add up to the bound of 16 ps. Hold is held to 10 ps at
FF on every path through a changed cell and through the cells that drive
it. That keeps the 4 to 6 ps that flat timing takes from hold inside a
block, and no touched path falls under the tile's +9.7 ps of release 1.3.1.

Some cells are never changed:

* the data cones of the forward step and P stage registers (5,136 cells),
  so the forward classes keep their slack;
* the cells between a port and its first or last register (1,975 cells).
  The chain hops are bound by hold at FF at the top, and the port budgets
  count from a reference register that a session with one corner picks
  differently from this stage's two. A trial that resized port buffers
  read +10.65 ps of hold in the stage and +9.0 ps at SS alone;
* cells that drive register data pins. A weaker driver slows the edges at
  those pins, and the registers' internal power grows with that slew;
* clock cells, registers, tie cells and fill.

Repair buffers are taken first. A buffer is removed where its driver then
keeps both bounds and drives the buffer's loads with edges at most 5 ps
slower than the buffer did. Then cells are made smaller one size at a time,
in passes, each change timed at once and taken back if a path through the
cell or its drivers falls under a bound, or if a pin newly breaks a slew or
capacitance limit (slews held 20 ps under the libraries' 320 ps at SS). The
changed cells' nets are routed again, the new wires are extracted, and every
changed cell is timed once more. A cell that then misses gets its old size
back and its nets are routed again.

The layout tool's own power recovery in repair timing took back every move
on the routed tile, so the stage makes its changes itself.

On main's folded RTL with the release 1.4 tree (commit 5454949), the stage
removed 1 repair buffer and made 433 cells smaller (233 of them repair and
hold buffers, mostly BUFx3 and BUFx4 to BUFx2, OR2x4 to OR2x2 and INVx2 to
INVx1). It routed 841 nets again and gave back nothing after routing. The
power scripts read the routed tile on the bench's workload.

.. list-table:: Routed tile before and after power recovery, main's folded RTL
   :header-rows: 1

   * - Figure
     - Before (``5_3_eco``)
     - After (``6_final``)
   * - tile power, TT, the bench's workload
     - 8.068 mW
     - 8.062 mW
   * - combinational, flop data
     - 3.951 mW, 1.765 mW
     - 3.944 mW, 1.766 mW
   * - setup, router's extraction, SS
     - +29.8 ps
     - +29.7 ps
   * - setup and hold by sign-off's slack check
     - +36.6 ps, +10.3 ps
     - +36.6 ps, +10.5 ps
   * - slew and capacitance limits by sign-off
     - met
     - met

.. list-table:: Path classes, router's extraction, setup at SS and hold at FF
   :header-rows: 1

   * - Class
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - forward tail half, G
     - +29.8 ps
     - +29.7 ps
     - +44.8 ps
     - +44.7 ps
   * - forward ACS half
     - +37.3 ps
     - +37.6 ps
     - +53.0 ps
     - +52.8 ps
   * - other forward registers
     - +47.0 ps
     - +46.7 ps
     - +30.7 ps
     - +30.6 ps
   * - backward step
     - +73.1 ps
     - +46.9 ps
     - +28.3 ps
     - +28.3 ps
   * - LLR unit
     - +149.9 ps
     - +149.8 ps
     - +44.7 ps
     - +44.9 ps
   * - reversal writes
     - +147.7 ps
     - +42.3 ps
     - +81.0 ps
     - +80.9 ps
   * - store reads
     - +149.9 ps
     - +149.8 ps
     - +10.7 ps
     - +10.9 ps
   * - chain in
     - +40.2 ps
     - +38.9 ps
     - +16.2 ps
     - +16.4 ps
   * - chain out
     - +367.6 ps
     - +355.9 ps
     - +26.6 ps
     - +32.5 ps

The stage recovers 0.006 mW a tile, about 0.1 mW at the macro, against the
plan's 1.8 mW. It spends 26 ps of the backward step's slack and 105 ps of
the reversal writes' for it. Three things keep it small:

* About half the repair buffers are BUFx2 already, the smallest that
  repair may use. Of the 283 others outside the forward classes and port
  paths that have slack, all but one failed the rules, most of them the
  5 ps rule, since their driver then carries their load as well.
* A first trial without the register rule made 589 cells smaller. They
  saved 0.027 mW, but the registers behind them drew 0.082 mW more, and
  the tile rose to 8.123 mW.
* Without the 5 ps rule the stage removed 171 buffers, made 251 cells
  smaller and saved 0.004 mW. With register drivers allowed as well it
  removed 207 and raised the tile to 8.139 mW.

The port paths' classes moved by up to 12 ps through their neighbours'
rerouted wires, although none of their cells changed.

On the release 1.4 RTL (commit 318fde6) the stage removed 1 repair buffer
and made 481 cells smaller (298 of them repair and hold buffers). It routed
1,051 nets again and gave one cell its old size back after routing. That
net's new wire still left a shift hop between two sample rows at +9.78 ps
of hold, and hold repair added one buffer, which brought the tile to
+10.52 ps. The tile took 6.787 mW before and 6.784 mW after, a saving of
0.003 mW. Sign-off's slack check reads +36.7 ps of setup and +10.6 ps of
hold after the stage, with the slew and capacitance limits met.

.. list-table:: Path classes on the release 1.4 RTL, router's extraction, setup at SS and hold at FF
   :header-rows: 1

   * - Class
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - forward tail half, G
     - +35.9 ps
     - +36.3 ps
     - +42.4 ps
     - +42.5 ps
   * - forward ACS half
     - +46.4 ps
     - +45.6 ps
     - +66.4 ps
     - +66.4 ps
   * - other forward registers
     - +52.3 ps
     - +48.7 ps
     - +42.0 ps
     - +42.1 ps
   * - backward step
     - +80.6 ps
     - +28.8 ps
     - +30.1 ps
     - +29.8 ps
   * - LLR unit
     - +132.3 ps
     - +137.6 ps
     - +52.9 ps
     - +52.9 ps
   * - reversal writes
     - +138.7 ps
     - +67.2 ps
     - +86.6 ps
     - +93.0 ps
   * - store reads
     - +141.4 ps
     - +92.8 ps
     - +10.0 ps
     - +10.5 ps
   * - chain in
     - +37.1 ps
     - +35.9 ps
     - +15.2 ps
     - +15.2 ps
   * - chain out
     - +431.0 ps
     - +438.7 ps
     - +23.5 ps
     - +22.9 ps

On both RTLs the stage buys a few microwatts with tens of picoseconds of
slack in the backward step and the reversal writes. The 3.6 ps that the
other forward registers lost came through rerouted wires, since no cell of
the forward classes changed.

The design is full scan. Flops become SDFHx1 after the floorplan and are
stitched by location after global placement. Each tile has four chains of
about 1,680 flops (6,715 in all), and the top has one chain of its 468 flops,
all on south pins. Chain ``c`` of tile ``t`` is on ``scan_in[4t + c]`` and
``scan_out[4t + c]``, and the top's chain on bit ``4*TILES``. A load takes about 1,680 shifts, 17 us at 100 MHz.

The tile's chains are stitched again right after its clock tree, leaf by leaf.
Flops on one leaf net are consecutive in a chain, so most shift hops share
their whole clock path, and the chains keep their quarters of the tile.
Stitched by location, a shift hop often crossed leaves behind different clock
gates, with some 200 ps of clock not shared. On one placement the restitch
took hold repair from 4,295 buffers, where the repair stopped at its limit, to
805 (``tile_route_1``, commit 6f98232).

The scan ports are declared in the RTL with the outputs tied low. ``scan_en`` is
held at 0 in functional mode and left free in shift mode, where it is timed as
an input at 10 ns with its own buffer tree. It is also the test enable of every
clock gate. Every flop that needs a reset uses the synchronous reset, because
no ASAP7 scan flop has an asynchronous one.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Basis
   * - period
     - 1.000 ns (1.111 ns in release 1.1)
     - 1.000 GHz at SS, 0.63 V, 100 C; the specification allows at most 1.111 ns
   * - uncertainty
     - 33 ps setup, 8 ps hold
     - requirements
   * - derate
     - 5% early and late
     - requirements
   * - forward loop
     - about 850 ps of logic and clock to output at 1.111 ns; at 1.000 ns see Speed grade
     - subtract, absolute value and saturate, add, compare, select
   * - input
     - 445 ps outside, 522 ps inside less setup
     - adjacent demux
   * - output
     - 555 ps outside, 412 ps inside
     - FEC decoder
   * - clock insertion
     - 595 ps, planned 250 top and 300 tile, built about 214 and 228 at SS
     - requirements
   * - clock skew
     - 100 ps across the macro, 10 ps between neighbours at FF
     - requirements, chain hop
   * - latency
     - 160 cycles, 140 by the RTL
     - schedule
   * - tile cells
     - limit 60,000 planned, 18,808 synthesized, 21,922 placed (1.1: 18,503 and 21,634)
     - size
   * - top cells
     - limit 20,000 planned, 1,165 synthesized, 3,045 placed
     - size
   * - SLVT
     - at most 25% of cells
     - requirements
   * - IR drop
     - 0.5% tile, 1.5% top
     - 2% per rail in total

Speed grade
-----------

Release 1.2 closes the same RTL at 1.000 ns. The chip splits each 53.125 GBd
lane across instances, and the macro delivers 768 symbols every 56 cycles,
13.714 symbols a cycle. A quarter lane is 13.281 GSym/s, so four instances
serve a lane when::

   period <= 13.714 / 13.281 GHz = 1.0326 ns

At 1.111 ns the macro delivers 12.34 GSym/s, less than a quarter lane, and the
chip needs five instances a lane. At 1.000 ns it delivers 13.71 GSym/s, 3.3%
above a quarter lane. The specification's 1.111 ns is the longest period
allowed and stays in the limits, and 1.000 ns is the grade's own target. It is
set in both levels' constraints and both design files, because sign-off runs
the testbench and the power workload at the design file's period. Uncertainty
(33 and 8 ps), the 5% derates and the 10 ns shift period are unchanged.

The grade is a drop-in for release 1.1 in functional mode. Pins, pin order,
supply pins and both outlines are the same, and so is the behaviour at the
ports, cycle by cycle, with a latency of 140 cycles. The RTL is unchanged,
so the scan chains keep their lengths. The Liberty views change with the
netlist.

Path classes
~~~~~~~~~~~~

A register-to-register path has the period less 33 ps of uncertainty, its
setup time and the clock variation that OCV puts on its unshared clock path.
The table gives each class of the tile at 1.000 ns on the routed tile of
release 1.1, which was closed at 1.111 ns, and on the tile closed at 1.000 ns.
Slacks are at SS with propagated clocks on the layout tool's extraction (run
``speed_trial``), and the tile's sign-off figure is given below the table.

.. list-table:: Tile path classes at 1.000 ns, worst setup slack
   :header-rows: 1

   * - Class
     - Path
     - 1.1 tile
     - 1.2 tile
   * - forward step, tail half
     - survivor bit, eight-operand tail sum, ``h1`` term, saturation, select into G
     - -59.7 ps (39 of 40 endpoints failing)
     - +32.7 ps
   * - forward step, ACS half
     - start bypass, ``|P - G|``, all-pairs compare, decode, select into alpha
     - -41.3 ps (23 of 32)
     - +48.6 ps
   * - other forward registers
     - survivor history and start select
     - -35.4 ps (31 of 49)
     - +46.7 ps
   * - backward step
     - beta recursion
     - +22.4 ps
     - +82.7 ps
   * - LLR unit
     - alpha plus beta, bit minima, saturation
     - +92.2 ps
     - +153.2 ps
   * - reversal writes
     - LLR minima, subtraction and saturation into every reversal buffer entry
     - not measured
     - +149.7 ps (run ``reversal_trial``)
   * - store reads
     - metric, tail and sample stores to their readers
     - +66.5 ps
     - +88.4 ps
   * - chain hop, west inputs
     - ``sample_in_*`` and ``llr_in_*`` to the chain registers, 720 ps outside
     - +297.2 ps
     - +284.7 ps
   * - chain hop, east outputs
     - chain registers to ``sample_out_*`` and ``llr_out_*``, 280 ps outside
     - +132.3 ps
     - +146.4 ps

The forward step's two halves meet at the same select, and on the 1.1 tile
they needed about 60 and 41 ps. With both classes synthesized, placed and
repaired against 1.000 ns, the tile closed with no RTL change: timing-driven
repair took SLVT from 1.8% to 4.0% of cells and the tile from 21,634 to
21,922 cells. Sign-off reads the tile at +45.6 ps of setup and +9.7 ps of
hold (run ``signoff_5``). The carried partial tail and the branch-metric
look-ahead that the plan held in reserve were therefore not built, and no
fallback period was needed.

The chain budgets of the tile are split as under Port budgets. The macro's
port paths keep the outside shares, which leaves 522 ps, less setup time, from
the west pins to the input stage and 412 ps from the output stage to the east
pins. The output register sits mostly under tile 15, 39 to 76 um from the
``out_*`` pins, so those paths are measured at SS in every top run and in
the array trial.

Held from release 1.1
~~~~~~~~~~~~~~~~~~~~~

Every other target stays as in 1.1: hold at FF, insertion at most 595 ps,
macro skew at most 100 ps, neighbour skew at the tile clock pins at most
10 ps at FF, SLVT at most 25% of cells, IR drop at most 0.5% in the tile and
1.5% in the top, Liberty views within 10 ps of flat timing, and clean DRC
and routing. The top's VDD drop, which would exceed its share at 1.000 ns on
the 1.1 grid, is brought back by the mesh described under Power.

LLR scale
---------

Both bit LLRs leave through a selectable scale. Max-log BCJR overstates its
LLRs, and soft-decision FEC decoders commonly take max-log LLRs scaled by a
factor near 0.75. The scale is written in-band like the taps, in the upper
half of a configuration beat, which release 1.2 ignored. Release 1.3 added it
as a functional ECO on the routed 1.2 tile, and from release 1.4 on it is
part of the RTL as the unit ``llr_scale`` with the same function cycle by
cycle.

.. list-table:: Scale field of a configuration beat
   :header-rows: 1

   * - Bits
     - Meaning
   * - 64
     - write enable of the scale code
   * - 66:65
     - scale code
   * - 127:67
     - ignored

Reset sets the code to 0 in the same cycle as it sets the taps to their
default. A beat with bit 64 low leaves the code as it is, whatever its tap
mask writes. Code ``c`` scales by ``k = 8 - c`` eighths, and each saturated LLR
``x`` (-31 to +31) leaves as::

   y = sign(x) * floor((|x| * k + 4) / 8)

which rounds to nearest, with ties away from zero, and is symmetric.

.. list-table:: Scale codes
   :header-rows: 1

   * - Code
     - ``k``
     - Factor
     - ``|x| = 31`` leaves as
   * - 0
     - 8
     - 1 (the LLRs of release 1.2)
     - 31
   * - 1
     - 7
     - 0.875
     - 27
   * - 2
     - 6
     - 0.75
     - 23
   * - 3
     - 5
     - 0.625
     - 19

The code follows its segment by the rule of the taps. Segment ``k`` uses the
code as it stands after every configuration beat that comes before sample beat
``3k`` in stream order. A dropped segment still leaves LLRs of 0.

Code copies
~~~~~~~~~~~

Each tile keeps five copies of the code, two bits each, with a synchronous
reset to 0. Cycles are counted from ``L``, the cycle in which the segment's last
beat is in the tile's chain register, as in the schedule under Latency.

.. list-table:: Copies of the scale code in a tile
   :header-rows: 1

   * - Copy
     - Loaded from
     - Loaded at
     - Reason
   * - pending
     - the configuration beat in the chain register, with bit 64 set
     - that cycle
     - as the pending taps
   * - captured
     - pending
     - the segment's own beat 0
     - as the captured taps
   * - forward
     - captured
     - ``L+1``, with the forward ``h0``
     - the next segment's beat 0 can come at ``L+45``
   * - backward
     - forward
     - ``L+57``, with the backward ``h0``
     - the next segment loads its forward copy in the same cycle at the full rate
   * - LLR
     - backward
     - ``L+69``, the cycle before the first reversal write
     - the next segment loads its backward copy at ``L+113``, while this segment writes until ``L+117``

The LLR copy is loaded in the cycle in which the LLR unit takes ``t = 55``, so
that the write of ``t = 55`` at ``L+70`` already uses it. The previous segment of
the tile wrote its last entry at ``L+61`` at the full rate, so the load cannot
cut into it. At any input rate below the full rate the next backward copy comes
after the last write, and only the full rate shows this overlap.

Scaler
~~~~~~

The scaler sits between the LLR unit's saturation and the reversal buffer's
write data, on the twelve LLR nets, and is combinational. Each scaled bit is a
function of the six bits of its LLR and the two bits of the LLR copy. A
register after the scaler would move the last write of a segment (``t = 8``,
``L+117``) into the cycle in which beat 0 is read for insertion (``L+118``), so
the latency would grow. With the scaler combinational the latency stays at
``124 + TILES`` cycles.

The path that the scaler lengthens, from the LLR unit's minimum registers
through the subtraction and saturation to the 576 reversal buffer entries, is
the reversal write class of the path-class table. On the routed 1.2 tile at
1.000 ns it has +149.7 ps of setup slack at SS over 576 endpoints (run
``reversal_trial``), against +45.6 ps for the tile as a whole. That figure is
the worst single path, and it overstates the room. Each scaled bit depends on
all six bits of its LLR, so the latest LLR bit of a word meets the slowest
fanout tree of that word: bit 4 leaves its saturation gate at 867 ps and the
tree of bit 2 needs its input by 963 ps, which leaves 96 ps for the scaler
and its wires.

The scaler is therefore written as a select. The 64 scaled values are formed
from the LLR copy alone, which is a register, and each LLR selects its own,
so synthesis puts four levels behind the late LLR bits where the rule
written out as arithmetic gave three carry chains (about 350 ps). The scaler
still takes about 150 ps, so the ECO also gives the 40 buffers and inverters
of the LLR fanout trees larger SLVT cells. The reversal writes then leave
+31.1 ps, and the tile +45.5 ps (run ``tile_eco_1``).

Release 1.3 as an ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 (commit 257b554) builds the scale as an ECO, and its sign-off
compared that commit's own testbench and model with the locked files of the
time. The ECO's own bounds were set from its trial run (``tile_eco_1``) and
held by the sign-off command's frozen figures in the tile ECO's
configuration.

.. list-table:: Bounds of the tile ECO
   :header-rows: 1

   * - Figure
     - Trial
     - Bound
     - Derivation
   * - cells added
     - 385
     - 430
     - 311 synthesized with the scale logic, and 1.5 times the 74 of the timing repair
   * - cells removed
     - 0
     - 0
     - the ECO removes no 1.2 cell
   * - cells resized
     - 40
     - 40
     - only the buffers and inverters of the LLR fanout trees may change
   * - cells moved
     - 21
     - 40
     - the same 40 cells
   * - nets rerouted
     - 900
     - 1,100
     - at most 600 nets of the ECO's own, and the router moved 0.8 neighbouring nets for each (401 for 499)

The change was a functional ECO on the routed 1.2 tile. The 1.2 RTL, model,
testbench and scripts were unchanged, and the change was a patch applied to a
copy. The ECO added the ``llr_scale`` unit (the five copies and the scaler) and
a load strobe of the sequencer, and the top was unchanged. Release 1.4 writes
that patch into the RTL (the fold), so main builds no ECO. The interface
description gives what software sees, and the integration notes what changes
for the chip.

The router also moves wires of release 1.2 that the ECO does not edit. In
release 1.3 the detailed router moved 407 such nets while it cleared the
faults between the new wires and the old ones, most of them in its first
route and in the second repair round. The scaler and its repair buffers were
drawn between the LLR unit and the reversal buffer, which is the west side of
the forward step, and 176 of the 385 added cells stand among the forward
step's cells. The forward step's start-bypass path lost 17.1 ps that way, on
nets that the ECO never named, and it became the worst path of the ACS half
(run ``timing_shifts_1_3``). A later ECO on this tile should keep its added
cells and repair buffers out of the forward step's area, or hold the forward
step's nets while it routes, and it should time the forward classes before
it is accepted. Neither has been tried.

Power measures
--------------

Release 1.4 lowers the tile's power with two changes to its RTL: the stores'
write buses are isolated, and the registers that load a few times a segment
move behind clock gates. Neither adds a register or moves a load by a cycle,
so the pins, the latency of ``124 + TILES`` cycles and every LLR at every
scale code stay as in release 1.3.1, cycle by cycle. Cycles are counted from
``L`` as in the schedule under Latency.

Write-bus isolation
~~~~~~~~~~~~~~~~~~~

The entries of a flop array see their store's write data at their D pins in
every cycle, written or not, and each change there costs internal power in
the flop. The data now reaches the entries through AND gates that hold each
bus at 0 except in the cycles in which an entry behind it is written. The
gates sit between the register that drives the data and the entry D pins and
close no loop.

* Sample store. One bus feeds the twelve rows of the three banks. It opens on
  the OR of the four row strobes (``row_write``), which are the strobes that
  open the row gates. Rows 0 to 2 are written on the tile's own beats 0 to 2.
  Row 3 (samples 48 to 63) is written at ``L`` from the next sample beat on
  the chain, which is beat 0 of the next segment and carries the next tile's
  tag. An enable taken from the tile's own tags or from the capture strobe
  would write row 3 as zeros, and symbols 48 to 55 and the backward warm-up of
  every segment would be wrong. At the full rate the bus is open 4 cycles in
  56.
* Metric store. The 48 slots form four banks of 12, each with its own bus. Bus
  ``k`` opens when ``metric_write`` is asserted with the write slot in bank
  ``k``, in the same cycle as that entry's gate. ``alpha_t`` is written at
  ``L+4+t`` for ``t = 8 .. 55``, so each bus is open for 12 consecutive cycles
  of a segment.
* Tail store. It has the same four banks over its 47 slots, the last one
  holding 11. ``G_j`` is written at ``L+3+j`` for ``j = 9 .. 55``. The read
  register takes ``G_56`` from the loop register at ``L+59`` and keeps it for
  the warm-up steps. No tail write falls in that cycle (the segment's last is
  at ``L+58`` and the next segment's first at ``L+68`` at the earliest), so
  the read register stays on the unisolated write data.
* Reversal buffer. Its 48 entries form four banks of 12 in the same way, with
  a bus of 12 bits each. The LLRs of ``t = 55 .. 8`` are written at ``L+70``
  to ``L+117`` into slots 47 down to 0 (``t - 8``), so each bus is open for 12
  consecutive cycles of a segment. Each scaled LLR bit now drives four AND
  gates in place of 48 entries.

.. list-table:: Isolated write buses (instances under ``mlse_tile``)
   :header-rows: 1

   * - Bus
     - Bits
     - Enable
     - Open when
   * - ``u_sample_store.write_bus``
     - 128
     - ``u_sample_store.bus_enable``
     - any bit of ``row_write`` is set
   * - ``u_metric_store.write_bus[32k+31:32k]``, ``k = 0 .. 3``
     - 32 each
     - ``u_metric_store.bus_enable[k]``
     - ``metric_write`` with the slot in ``12k .. 12k+11``
   * - ``u_tail_store.write_bus[40k+39:40k]``, ``k = 0 .. 3``
     - 40 each
     - ``u_tail_store.bus_enable[k]``
     - ``tail_write`` with the slot in ``12k .. 12k+11`` (36 to 46 for ``k = 3``)
   * - ``u_reversal_buffer.write_bus[12k+11:12k]``, ``k = 0 .. 3``
     - 12 each
     - ``u_reversal_buffer.bus_enable[k]``
     - ``reversal_write`` with the slot in ``12k .. 12k+11``

A bus carries its store's write data while its enable is high and is 0
otherwise.

Clock gates
~~~~~~~~~~~

The tap sets, the scale code copies and the sequencer's insertion queue were
clocked every cycle. They now sit behind 22 new gates (``clock_gate``, test
enable on ``scan_en``), which take 326 flops off the free clock. Each gate
opens on the loads of its registers and on reset, because the reset is
synchronous and a register behind a closed gate would miss it. ``reset_q``
falls at a clock edge and the gate takes its enable while the clock is low,
so a reset of one cycle at the pin opens every gate for the edge that resets
it.

The tap registers and code copies keep no load condition of their own and
load whenever their gate passes an edge, so a gate opened in a wrong cycle
would load wrong taps. Their loads follow the rule of the taps:

* Pending taps. Each tap has its own gate, opened when a configuration beat is
  in the chain register with that tap's mask bit set. The pending code opens
  on a configuration beat with bit 64 set.
* Captured set and code. The segment's own beat 0 (``capture``), at ``L-3`` or
  earlier.
* Forward and backward sets. ``load_forward_h0`` at ``L+1`` (forward ``h0`` and
  code), ``load_forward_loop`` at ``L+2`` (``h1`` terms, ``h2`` to ``h7`` and
  their triples) and ``load_backward_h0`` at ``L+57`` (backward ``h0`` and
  code), for accepted segments only.
* LLR code. ``llr_load`` at ``L+69``.

The insertion queue is written on booking, on release and on reset. Every
segment end, accepted or dropped, books the entry at the write pointer at
``L``. That entry is released at ``L+117``, when its insertion starts, and its
valid bit clears and the read pointer moves on. Ends of one tile are at least
36 cycles apart, so most releases fall in cycles without a segment end. A
gate opened on segment ends alone would leave entry 0 valid, never insert the
tile's second segment and overfill the queue at its fifth end. Each entry's
gate therefore opens when the entry is booked or released, and the pointers'
gate on a segment end or a release. The entries and pointers keep their own
booking and release conditions, since one gate serves both kinds of write.
The time counter changes every cycle and stays on the free clock.

.. list-table:: New clock gates (instances under ``mlse_tile``)
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Open when
   * - ``u_tap_control.gen_pending[i].u_pending_gate``, ``i = 0 .. 7``
     - ``pending_q[7i+6:7i]``
     - 7 each
     - ``gen_pending[i].pending_enable``
     - ``config_write`` and ``config_data[i]``, or reset
   * - ``u_tap_control.u_captured_gate``
     - ``captured_q``
     - 56
     - ``captured_enable``
     - ``capture`` or reset
   * - ``u_tap_control.u_forward_h0_gate``
     - ``forward_h0_q``, ``forward_h0_triple_q``
     - 16
     - ``forward_h0_enable``
     - ``load_forward_h0`` or reset
   * - ``u_tap_control.u_forward_loop_gate``
     - ``h1_terms_q``, ``tail_taps_q``, ``tail_taps_triple_q``
     - 132
     - ``forward_loop_enable``
     - ``load_forward_loop`` or reset
   * - ``u_tap_control.u_backward_h0_gate``
     - ``backward_h0_q``, ``backward_h0_triple_q``
     - 16
     - ``backward_h0_enable``
     - ``load_backward_h0`` or reset
   * - ``u_llr_scale.u_pending_copy_gate``
     - ``pending_q``
     - 2
     - ``pending_copy_enable``
     - ``config_write`` and beat bit 64, or reset
   * - ``u_llr_scale.u_captured_copy_gate``
     - ``captured_q``
     - 2
     - ``captured_copy_enable``
     - ``capture`` or reset
   * - ``u_llr_scale.u_forward_copy_gate``
     - ``forward_q``
     - 2
     - ``forward_copy_enable``
     - ``load_forward_h0`` or reset
   * - ``u_llr_scale.u_backward_copy_gate``
     - ``backward_q``
     - 2
     - ``backward_copy_enable``
     - ``load_backward_h0`` or reset
   * - ``u_llr_scale.u_llr_copy_gate``
     - ``llr_q``
     - 2
     - ``llr_copy_enable``
     - ``llr_load`` or reset
   * - ``u_tile_sequencer.gen_entry[e].u_entry_gate``, ``e = 0 .. 3``
     - ``entry_valid_q[e]``, ``entry_time_q[7e+6:7e]``, ``entry_erase_q[e]``
     - 9 each
     - ``gen_entry[e].entry_enable``
     - entry ``e`` booked or released, or reset
   * - ``u_tile_sequencer.u_pointer_gate``
     - ``write_pointer_q``, ``read_pointer_q``
     - 4
     - ``pointer_enable``
     - ``segment_end`` or ``release_entry``, or reset

Reset in the table is ``reset_q`` low.

Only the pending sets and the queue show their reset at the tile's outputs.
Every later tap set and code copy is loaded from the one before it ahead of
its first use after a reset, so the reset term of those gates changes no LLR.
We saw the locked testbench pass with the reset term taken out of the
captured set's gate.

What checks the measures
~~~~~~~~~~~~~~~~~~~~~~~~

An enable that misses a load, a release, the pending sets' reset or a row
write changes taps, codes, samples or stored metrics, and the locked
testbench sees it. In runs of the tile's bench on this RTL with row 3 left
out of the sample bus, or with the queue's gates opened on segment ends
alone, every one of the twelve runs failed. A bus that leaks, a queue gate
that opens too often and a missing reset term on the gates of the captured,
forward, backward and LLR sets change no output. Only assertions on the
enables can see them: each bus is 0 while its enable is low, and each gate
passes an edge exactly when its condition in the table holds.

Cost
~~~~

Each measure was synthesized and placed in our own build of the tile, with
the flow's synthesis and placement at four threads, against the 1.3.1 RTL
built the same way. No routed layout or power figure of 1.4 exists yet.

.. list-table:: Tile size and setup slack by RTL (own builds)
   :header-rows: 1

   * - RTL
     - Cells, synthesized
     - Area, synthesized
     - Cells, placed
     - Worst setup, placed
     - Worst setup, after the tree
   * - 1.3.1 (commit da4e13e)
     - 19,169
     - 3,450.8 um2
     - 21,312
     - -40.4 ps
     - +29.0 ps
   * - with isolation (332fa32)
     - 19,335
     - 3,492.6 um2
     - not built
     - not built
     - not built
   * - with isolation and gates (fc1dfff)
     - 19,425
     - 3,474.7 um2
     - 21,483
     - +48.0 ps
     - +26.1 ps
   * - with the reversal buffer isolated too
     - 19,432
     - 3,475.7 um2
     - 21,534
     - -31.4 ps
     - +41.3 ps

Registers stay at 6,725, so the scan chains keep their lengths. The 416
isolated bus bits of the three stores cost 166 cells, because synthesis folds
most of the AND gates into the inverters behind the driving flops' QN outputs.
The gates add 22 ICGx1 cells and their enable logic, and the 286 tap and code
registers lose their hold multiplexers, which takes the area back below that
of the isolation alone. After the tree the same build holds 661 clock buffers
against 532, and 22,591 cells against 21,956. Only 23 of the added buffers
sit below the new gates, so most of the difference is the tree builder's own
clustering, which we did not study.

Placement times ideal clocks, and its worst path lies in the forward step in
every build. The difference between builds comes from the
placement's repair, which changed no cell on the 1.3.1 RTL and resized 228
on the measures, so it is not a gain of the measures. The new logic is not
near the worst paths at placement. The sample rows' D pins now wait for the
tag decode (+494 ps from the chain registers, +83 ps from ``tile_index``,
which is timed as an input arriving at 500 ps), the metric and tail entries
for the slot decode (+336 and +293 ps, against +599 and +577 ps before), and
the new gate enables have at least +203 ps.

The tap registers launch into the forward tail half (+32.7 ps in the
path-class table) and into both P stages (more than +360 ps after the tree in
every build), and their clock now passes a gate. After the
tree of the same build, the forward loop taps' gate adds 27.7 ps at SS, and
the tap registers take their clock 32.8 ps after the loop registers, which
sit behind the forward step's own gate. On the free clock of the 1.3.1 RTL
that difference was 35.4 ps, so the tree absorbs the gate as long as it
balances the gated tap branches to the loop registers. The worst tap-to-loop
path then reads +31.5 ps, against +36.6 ps before (propagated clocks and
the constraints' derates, on placement parasitics). A tree that leaves the
tap branches later costs the tail half that delay directly, so these paths
must be read again after routing.

The reversal writes are the class that the scaler lengthened (+31.1 ps on
the routed 1.3 tile), so their isolation is kept apart from the other
measures and stays only if that class keeps room at layout. Its bank buses
split the fanout of each scaled LLR bit. The worst reversal write reads
+74.7 ps at placement and +151.3 ps after the tree, against +75.7 and
+68.9 ps for the 1.3.1 RTL and +98.6 and +84.1 ps with the other measures
alone (the same builds and timing as above). The routed figure is not yet
known.

Spare cells
-----------

Release 1.5 carries spare cells in the base layers of both levels, so that a
small functional or timing fix after tape-out is made by rewiring spares in
the metal layers alone. Every change to the macro so far has cost all layers:
the LLR scale of release 1.3 added 385 placed cells to the routed 1.2 tile.
The spares are put in by the layout flow, not the RTL, so the RTL, the bench,
the model, the pins, the pin order, the outlines, the 1.000 ns grade and the
latency of 140 cycles are those of release 1.4. A spare has no function until
a metal change connects it, and spares are not there for size.

Mix
~~~

A group's cells follow what small changes on this design need. The 1.3 ECO
is the one change made so far after routing. Its 311 cells from synthesis,
counted again by synthesizing the ECO's scale logic at the commit of release
1.3.1, fall into these functions, and its timing repair added 72 buffers and
2 inverters:

.. list-table:: Cells of the 1.3 ECO's synthesis by function
   :header-rows: 1

   * - Function
     - Cells
     - Share
   * - inverters
     - 77
     - 25%
   * - AND, OR, NAND, NOR
     - 71
     - 23%
   * - AND-OR and OR-AND (AO, OA, AOI, OAI)
     - 138
     - 44%
   * - XOR, XNOR
     - 14
     - 5%
   * - majority
     - 1
     - 0.3%
   * - flops
     - 10
     - 3%

The changes that are likely on this design are small, and each maps onto a
few cells:

.. list-table:: Change classes and the spares they take
   :header-rows: 1

   * - Change
     - Example
     - Spares
   * - a register bit with its enable
     - a bit more in a code or tap copy
     - flop and clock gate, or flop with an AO22 and an inverter as the hold
       mux
   * - a compare and select on a few bits
     - a scale or mask value
     - XNOR2 or XOR2 a bit, NAND2 and NOR2 to join them, AO22 to select
   * - a counter bit
     - one more state of the sequencer
     - flop, XOR2, AO21 or NAND2 for the carry, MAJ for an adder's carry
   * - a fix of one gate in a cone
     - a wrong polarity or a missing term
     - inverter, NAND2, NOR2, AO21, OA21
   * - a long wire
     - a new net across a group's reach
     - buffer

One cell of each function covers every class once, and two neighbouring
groups cover a two-bit change. Every group therefore holds the 14 cells
below. The flop is the design's scan flop and the clock gate is the design's
own, so a used flop takes the same scan and clock rules as every other.
Drive strengths alternate between neighbouring groups, because a spare that
must drive a long wire is buffered by the stronger cell of the next group.
Groups with an odd number take the x1 column, groups with an even number the
x2 column. Every spare is LVT.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Function
     - Instance
     - x1 group
     - x2 group
   * - inverter
     - ``spare_gNN_inv``
     - INVx1
     - INVx2
   * - buffer
     - ``spare_gNN_buf``
     - BUFx2
     - BUFx4
   * - NAND2
     - ``spare_gNN_nand2``
     - NAND2x1
     - NAND2x2
   * - NOR2
     - ``spare_gNN_nor2``
     - NOR2x1
     - NOR2x2
   * - AND-OR
     - ``spare_gNN_ao21``
     - AO21x1
     - AO21x2
   * - OR-AND
     - ``spare_gNN_oa21``
     - OA21x2
     - OA21x2
   * - select
     - ``spare_gNN_ao22``
     - AO22x1
     - AO22x2
   * - XOR2
     - ``spare_gNN_xor2``
     - XOR2x1
     - XOR2x2
   * - XNOR2
     - ``spare_gNN_xnor2``
     - XNOR2x1
     - XNOR2x2
   * - majority
     - ``spare_gNN_maj``
     - MAJx2
     - MAJx3
   * - scan flop
     - ``spare_gNN_flop``
     - SDFHx1
     - SDFHx1
   * - clock gate
     - ``spare_gNN_icg``
     - ICGx1
     - ICGx1
   * - tie low
     - ``spare_gNN_tielo``
     - TIELOx1
     - TIELOx1
   * - tie high
     - ``spare_gNN_tiehi``
     - TIEHIx1
     - TIEHIx1

An x1 group takes 1.81 um2 and an x2 group 1.98 um2. Every spare is named
``spare_`` and nothing functional is, so one query finds them all.

Tie-offs
~~~~~~~~

Every input of every spare is on its own group's net ``spare_gNN_low``,
driven by the group's tie-low cell. A metal change then cuts one short tie
wire, and the tie cell stays for the inputs that remain tied. The flop's
clock, data, scan enable and scan input and the clock gate's clock and
enables are tied like the rest, so spares draw no clock power. The tie-high
cell drives nothing and serves a change that needs a 1. Spare outputs drive
nothing. The spares and their tie nets are ``dont_touch`` and their placement
is fixed, so repair, the timing ECO, Vt swaps and the clock tree never
remove, resize, buffer, move or take them.

Every script that selects cells by master or kind skips exactly the spare
query: scan stitching and the scan-shift count, the floorplan check's chain
rule, the unclocked-pin check in CI, the clock tree's reading of each gate's
output net, and tie-fanout repair at the top.

The clock of a used flop
~~~~~~~~~~~~~~~~~~~~~~~~

Nearly every leaf net of the tile's tree sits behind a clock gate, and the
store entry gates open one cycle in 56, so a used spare flop never takes the
nearest leaf net. It takes its group's spare clock gate, with the gate's
clock from a leaf of the free clock's root tree and its enable set by the
change (load or reset, the rule of the gates under Power measures), or a
free-clock leaf at balanced latency. A free-clock root leaf is a clock net
driven by a tree buffer with no clock gate between it and ``clk``, which
drives register or clock-gate clock pins directly. In the strip, no net into
a tile's clock pin is ever tapped, because that moves neighbour skew and the
chain hops' hold. A used flop joins a scan chain at the chain's end by metal,
and that change's record gives the new chain length. Full scan is kept.

Sites in the tile
~~~~~~~~~~~~~~~~~

The spare stage runs between the floorplan and the scan stitch. It runs the
flow's timing-driven global placement, keeps it, and sets the groups down on
sites found from that placement:

* The forward recursion is found by connectivity, because the netlist is
  flat and only registers keep their unit's name. A cell belongs to
  ``forward_acs`` when it is a register of that unit or when every register
  that its outputs reach is one. Clock gates count as registers of their own
  unit. The core is cut into bins of 5 um, and a bin belongs to the
  recursion's footprint when the recursion's cells make up at least half of
  the cell area whose centres fall in it.
* Group centres stand on a staggered grid of design radius 16 um: rows 16 um
  apart, centres 32 um apart in a row, and every other row shifted by 16 um,
  so that the Manhattan circles of the radius tile the core. Centres beyond
  the core are drawn in until a whole group fits. The radius leaves 4 um of
  the 20 um rule for cells that legalization and repair move later.
* A site on the footprint is dropped when the cells nearest to it lie within
  the radius of another site, and is otherwise moved to the nearest free
  point within 20 um that serves them best.
* One more group stands at the centroid of each area where functional
  changes are most likely: the LLR unit with the scaler, the sequencer, and
  the tap control.
* Sites keep one bin clear of the footprint, because legalization and
  repair move the recursion's edge by a few um and the routed footprint is
  the one judged. A group set down on the edge of the first footprint ended
  inside the routed one.
* While a cell outside the recursion lies farther than 18 um from every
  site, a site is added at the nearest free point to it. Each signal pin
  counts as such a cell, because the place stage puts a buffer at every
  switching port after the spare stage. A site added for one cell may stand
  in the one-bin ring round the footprint where no point off the ring
  reaches that cell (the chain outputs at the east edge, beside the
  recursion).
* Rows of the grid alternate between x1 and x2, and a moved or added site
  takes the class of the row that it stands nearest. Every group then has
  one of the other class in the next row, and the spare check holds this to
  40 um, where the two groups' reaches meet.

The groups are legalized among the placed design, fixed and made
``dont_touch``, and the flow's scan stitch, repair and legalization then work
round them. The recursion's cells are exempt from the 20 um rule. Its loop has
no room for a change through a spare, and fixed cells inside it would
lengthen the loop's wires. We tried two other orders on this tile. A second
global placement round the fixed groups put the recursion 17 um west, over
three groups, and holding the recursion to its first footprint by a region
cost 10.6% of routed wire (``spares_layout``).

Sites in the strip
~~~~~~~~~~~~~~~~~~

The strip gets one group every 50 um along its length, from 25 um inside its
west end, in its south rows below the clock taps and the trunk, so that no
group takes a site of the clock buffers. The groups alternate in drive along
the strip. They are set down on free sites before the strip is placed, so
the input stage, the output stage and the reset and overrun logic are placed
round them. No group input or tie net is on a net into a tile's clock pin.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The spares take at most 1.5% of the tile's functional cell area, counted as
at the floorplan with every flop as the scan flop (3,966 um2, so 59.5 um2).
The outline's rule of one point around 60% stays on the functional cells at
the floorplan. With the spares the starting utilization must stay within 60
+/- 2%. The utilization check reads the functional cells from the floorplan
and the spares from the spare stage's database.

.. list-table:: Spares of release 1.5 (build of the release run)
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Area
     - Share
   * - tile
     - 31 (19 x1, 12 x2)
     - 434
     - 58.2 um2
     - 1.47% of 3,966 um2; utilization 60.8% without, 61.7% with
   * - strip
     - 16 (8 x1, 8 x2)
     - 224
     - 30.3 um2
     - not judged
   * - macro
     - 512
     - 7,168
     - 960.7 um2
     - 16 tiles and the strip

Spares carry no function and are not counted toward the design's size. The
cell counts of the requirements' size estimate count functional cells alone,
and the spares are given beside them with their area and leakage.

Spare check
~~~~~~~~~~~

The project's spare check (``make check-spares``) runs in CI on the placed
levels and in ``make signoff`` on the routed ones. It compares every spare
with the spare stage's record and holds these figures:

* every group has the 14 functions of its class, each of its class's master,
  LVT, at its recorded place, fixed and ``dont_touch``;
* every spare input is on its own group's tie-low net, which reaches
  nothing else, every output is on no net, and a flop's clock, scan enable
  and scan input are tied;
* no group overlaps the recursion's footprint on the checked database;
* every functional cell outside the recursion lies within 20 um, Manhattan,
  of a group centre;
* the spares take at most 1.5% of the functional cell area (tile);
* every tile group has one of the other drive class within 40 um, and
  neighbours along the strip differ;
* no strip spare stands within a site of a net into a tile's clock pin.

On the routed levels it also reports, for each group, the distance from its
clock gate to the nearest free-clock root leaf and that leaf's clock latency
against the mean of every register, at SS.

Overrun clear (release 1.5.1)
-----------------------------

In release 1.5 ``err_overrun`` stays high until reset, and a reset of the
macro drops the link, so an overrun that the chip's firmware has logged
cannot be cleared in service. Release 1.5.1 lets a configuration beat clear
it. It is the first metal-only change on the spares of release 1.5. The base
layers of 1.5 stay as they are, and the clear is built from strip spares and
new wires alone. The tile is not changed, and no tile spare is used.

Function
~~~~~~~~

A configuration beat with bit 67 of ``in_data`` high clears ``err_overrun``.
Bits 127:68 stay ignored, and bit 67 writes no tap and no code, so one beat
may write taps, the scale code and the clear together. A sample beat with
bit 67 high clears nothing, because the bit is sample data there, and
neither does a cycle with ``in_valid`` low. The interface description gives
the field (section Configuration beat) and the rule as software sees it
(section Rate rule and overrun).

The clear is decoded from the input register::

   overrun_clear = input_valid_q & input_type_q & input_data_q[67]

and the flag's register ``overrun_q`` loads 0 under the output reset, else 1
on any tile's ``overrun`` pulse, else its own value with the clear taken
out. A beat on the west pins in cycle ``C`` is in the input register in
cycle ``C + 1``, so the clear is taken at the end of ``C + 1`` and
``err_overrun`` is low from ``C + 2``. The valid term matters because the
input register's data bits sit behind a clock gate and keep bit 67 of the
last beat through idle cycles.

A tile's ``overrun`` pulse comes in cycle ``L + 1`` of the schedule under
Latency and goes straight south to the strip, so for a segment of tile
``t`` whose last beat is on the pins in cycle ``W`` it reaches the flag's D
pin in cycle ``W + 4 + t``, and ``err_overrun`` is high from ``W + 5 + t``,
as in 1.5.

.. list-table:: A clear beat on the pins in cycle ``C``
   :header-rows: 1

   * - Case
     - At the flag's D pin in cycle ``C + 1``
     - ``err_overrun``
   * - the clear alone
     - ``overrun_q`` with the clear taken out, 0
     - low from ``C + 2``
   * - a drop pulse of tile ``t`` in the same cycle (``W = C - 3 - t``)
     - the drop pulse, 1
     - stays high, so the overrun is not lost
   * - a drop of tile ``t`` in flight (``W > C - 3 - t``)
     - 0, and the drop pulse follows in cycle ``W + 4 + t``
     - low from ``C + 2``, high again from ``W + 5 + t``
   * - reset, ``rst_n`` low at the pin in a cycle ``c`` with ``c <= C + 1 <= c + 2``
     - 0 from the output reset, whatever the clear and the drops
     - low through ``c + 3``, as under Reset

The drops that a clear removes are therefore those whose pulse reached the
flag by cycle ``C``, that is every drop with ``W <= C - 4 - t``. Every later
drop keeps the flag high or sets it again. A clear beat in a reset cycle is
lost with the input register, and one in the first cycles after reset lands
while the output reset still holds the flag low, so neither has an effect
that can be seen.

The clear must be taken at the west end, beside the input register, because
the drop pulses do not travel the chain. Taken after the chain, for example
from tile 15's chain outputs about 19 cycles after the pins, it would erase
drops of segments that end after the clear beat. With a clear beat in cycle
``C`` and tile 0 dropping the segment whose last beat is in ``C + 1``,
``err_overrun`` would rise at ``C + 6`` and the late clear would lower it
at ``C + 19``, and every drop with ``C < W <= C + 13 - t`` would be lost in
the same way (design review, finding K1).

Spares
~~~~~~

The gates are not computed by a tool. They are written by hand onto the
strip groups' mix, as a change table of spare pins and nets
(``eco/overrun_clear.tsv``), so that the change reads as a netlist. The
input register stands at the strip's west end (``input_data_q[67]`` at
x = 15 um, ``input_valid_q`` and ``input_type_q`` at x = 36 um), and
``overrun_q`` at x = 397 um beside the clock root and ``scan_en``, so the
clear's wire is about 370 um long. The decode uses group g01 at the west
end, buffers of g03, g05 and g07 repeat the inverted clear about every
100 um, and the OR-AND of g08, 21 um west of the flag, joins it to the flag's
hold term. The design's flops give only their inverted output, so the decode
starts from the QN nets.

.. list-table:: Spares of the overrun clear
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output
   * - ``spare_g01_nor2`` (NOR2x1)
     - configuration beat in the input register
     - QN of ``input_valid_q`` (``_00465_``) and of ``input_type_q``
       (``_00464_``)
     - ``eco_config_beat``
   * - ``spare_g01_inv`` (INVx1)
     - bit 67 of the input register
     - QN of ``input_data_q[67]`` (``_00206_``)
     - ``eco_clear_bit``
   * - ``spare_g01_nand2`` (NAND2x1)
     - clear, inverted
     - ``eco_config_beat``, ``eco_clear_bit``
     - ``eco_clear_n_1``
   * - ``spare_g03_buf``, ``spare_g05_buf``, ``spare_g07_buf`` (BUFx2)
     - repeaters
     - ``eco_clear_n_1``, ``eco_clear_n_2``, ``eco_clear_n_3``
     - ``eco_clear_n_2``, ``eco_clear_n_3``, ``eco_clear_n_4``
   * - ``spare_g08_oa21`` (OA21x2)
     - ``overrun_q`` held unless cleared
     - A1 ``eco_clear_n_4``, B ``overrun_q`` (``net455``), A2 left on its tie
       net, so Y = A1 & B
     - ``eco_flag_hold``, onto pin E of the flag's OR5 (``_06941_``) in place
       of ``net455``

The OR5 already ORs the tiles' drop pulses with the hold term, so the drop
keeps its priority over the clear without a new gate. The change uses 7 of
the 224 strip spares and leaves 217. The tile's 31 groups (434 spares a tile,
6,944 in the macro) are all unused.

The ECO
~~~~~~~

The 1.5 RTL, model, testbench and scripts stay as they are, so that make
rebuilds the 1.5 databases, and the ECO starts from the routed 1.5 macro of
the same build. The function is a patch in ``eco/`` (RTL, model and
testbench), which make applies to a copy. The ECO's route stage
(``flow/top_eco/route.tcl``) then works on the 1.5 DEF:

* it clears ``dont_touch`` on the spares that the table uses and on no
  other;
* it moves each pin of the table onto the table's net, off the group's
  tie net for a spare input and off ``net455`` for pin E of the OR5 (spare
  outputs are on no net), and it creates the new nets, which are named
  ``eco_*``;
* it fails unless every touched net has exactly one driver;
* it turns every other routed net into special wiring with the same shapes,
  because the router moves the wires of ordinary nets, the clock trunk's
  included, and keeps still only special ones;
* it routes the touched nets alone.

A script (``flow/top_eco/splice_def.py``) splices the touched nets' new
wiring into the 1.5 DEF and fails if the cells, pins or vias of the two
differ. The final database, netlists, parasitics, GDS and views are written
from that DEF. A DEF carries no ``dont_touch``, so the final stage sets it
again on every unused spare and every tie net, as in 1.5. No cell is added,
removed, moved or resized, fill included.

On the trial (``eco_trial_1_5_1``, on the release build of 1.5) the clear's
path took 560 ps from the input register's clock pin to the flag's D pin
and closed combinationally with +349.9 ps of setup at SS, with the flow's
extraction. The clear is therefore taken at ``C + 1`` and no spare flop is
used. Had it not closed, one stage on a spare flop near the west end would
have moved the clear to ``C + 2``.

Layers and masks
~~~~~~~~~~~~~~~~

The new wires are routed on M2 to M4. A trial on M2 to M5 took M5 on one
net only, and the router kept to M2 to M4 when held to them, with no marker
on any new wire. The masks that change are M1, V1, M2, V2, M3, V3 and M4. M1
changes only by the enclosures of the V1 cuts on the spares' and flops'
pins and of the cuts that the tie wires give up, and no M1 wire is drawn.
The base layers and M5 to M9 with V4 to V8 are those of 1.5. The GDS
comparison of the two layouts (``flow/top_eco/masks.py``) names the layers
that differ and fails if a placed cell differs.

The clock trunk is held by its nets and by the frozen check's clock-tree
kind, not by its layers. Its wires run on M4 to M7 and its buffers' pins
reach down through V1, M2 and M3, so a layer list with the trunk's layers
would leave the clear no route. The frozen table of the ECO's sign-off
configuration starts from the routed 1.5 macro, keeps its ports, base
layers, placement, pins, pin order, outline and clock tree, and holds M5 to
M9 and V4 to V8.

Targets
~~~~~~~

The ECO's own targets follow from the table. Every 1.5 figure is also held
at 1.000 ns: setup and hold at every corner and in both modes, port
budgets, insertion, skew and neighbour skew, IR drop, the SLVT share and
the Liberty views against flat timing. The macro's power goal of at most
120.0 mW stays.

.. list-table:: Targets of the macro ECO
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - cells added
     - 0
     - the change only rewires spares that are placed already
   * - cells removed
     - 0
     - no cell of 1.5 is removed, spares, ties and fill included
   * - cells resized
     - 0
     - each spare is used with the master it has
   * - cells moved
     - 0
     - the base layers are kept
   * - nets rerouted
     - at most 16
     - the table's 11 nets and the 5 tie nets that its spares leave
       (``spare_g01_low``, ``spare_g03_low``, ``spare_g05_low``,
       ``spare_g07_low``, ``spare_g08_low``)

The table's 11 nets are 4 nets of 1.5 that gain or lose a pin (``_00206_``,
``_00464_``, ``_00465_``, ``net455``) and the 7 new nets (``eco_config_beat``,
``eco_clear_bit``, ``eco_clear_n_1`` to ``eco_clear_n_4``,
``eco_flag_hold``). Every other net is held as special wiring, so the router
can move none.

The worst hold of the 1.5 macro is on the flag's register (shift mode, FF,
``scan_en`` to the scan enable of ``overrun_q``). The change touches only the
register's D side, and the release record gives that path before and after.

Verification
~~~~~~~~~~~~

The patched testbench carries the clear in its existing ``overrun`` and
``random`` runs, so sign-off still runs twelve within 40 s, and in every run
the monitor's flag rule is "a segment was dropped since the later of reset
and the last clear taken", checked against the model in every cycle. The
``overrun`` run covers a clear with the flag low and with it high, in the
cycle in which a drop pulse reaches the flag and one cycle before and
after, with a drop in flight whose erasures then leave at their latency, in
reset and just after it, together with a drop and a reset, and in a beat
that also writes taps and the code. It also sends a sample beat with bit 67
high, an idle cycle with ``in_type`` and bit 67 high, and bits 66 and 68
alone. It prints these cases on its ``clear:`` line and fails if one is
missing. The ``random`` run sets bit 67 at random in its configuration
beats, one in two, and the other runs keep it at 0. Ten faults of the clear
(``tests/cases/clear_faults.sh``, among them the clear taken from the last
tile's chain outputs) stand in the ECO's sign-off configuration, and
``make signoff`` runs the full mutant draw on the patched RTL, while CI runs
the faults in its place. Sign-off's equivalence check takes the patched
synthesis, and the project's own sequential proof checks the ECO'd final
netlist against the patched RTL, reporting an undecided proof as
undecided. The spare check runs on the ECO'd macro with the change table.
It holds every spare outside the table as in 1.5 and each used spare at its
site and master with the table's connections alone, and it fails on a used
spare missing from the table and on a table spare left tied.

The first spare flop is not used by this change, so the clock rule for a
used flop (section Spare cells) remains untried.

Verification
------------

The reference model is bit-exact and untimed. The self-checking top-level
testbench is written from this specification and compares every LLR with the
model. It covers:

* sustained traffic at exactly ``3*TILES`` beats in 56 cycles, which must give
  768 symbols per 56 cycles at 16 tiles with no overrun;
* the same traffic one beat faster, which must flag overrun and deliver the
  erasure beats;
* random gaps and bursts, and configuration writes at every beat position;
* a different ``h0`` for each successive segment of a tile at 56-cycle spacing;
* the saturation cases (all taps at +63, all at -64, a tail of exactly +512 and
  -512);
* reset in mid-traffic at its minimum length, with a configuration write at each
  chain position, and a beat in the first cycle after reset;
* every case of the interface description in which two requests meet on one
  resource, each counted on the run's ``cases:`` line;
* gate-level simulation from a random start state.

The sustained run prints the symbols per 56 cycles, the latency and its spread,
and gives the activity for power. The tile is tested where it stands, by the top's testbench
at each tile instance.

Project scripts cover what sign-off does not measure: a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, flat timing across the hierarchy, clock insertion and
skew, the SLVT share, utilization, the spare cells, pin offsets and layers, the agreement of
the Liberty views with flat timing in both modes, and an array trial that
places five instances from the hand-off folder alone, times one through its
views and routes the chip's wires to every pin of the five.

RTL freeze
----------

The RTL is frozen at commit a5e5b0f, its last change, which drives the forward
loop's segment start from one flop per predecessor state. From then on an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason. The tile outline given under Floorplan is fixed
with the RTL. The macro outline fixed with the RTL is release 1.0's, and
release 1.1 replaces it with the compact outline of Macro size, with the RTL
and the tile unchanged. Release 1.2 changed the forward step for its period,
and release 1.4 folds the LLR scale of release 1.3 into the RTL and then
changes it for power, each change with the report that gave its reason.

Coverage and mutants run in CI on every landing from the freeze on, through
the sign-off command's coverage and mutant groups on both levels. The bench
covers every line and branch at both levels, and with its last two tests the
mutant draw catches 29 of 30 at the top and 30 of 30 at the tile (run
``mutants``, commit d6fbd40). The survivors left change no output, for the
reasons given in that run record.
