Bedrock-MLSE interface
======================

``mlse_top`` takes 16 equalized samples a cycle on its west edge and drives 16
symbols of LLRs a cycle on its east edge. Every port is synchronous to the
rising edge of ``clk``. Input and output delays count from the mean clock
arrival at the macro's port registers (445 ps in, 555 ps out, at 1.111 ns).
``TILES`` is 16 unless the macro is built with another value from 12 to 16.

Macro ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - compute clock, 1.000 GHz (900 MHz in release 1.1), 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - a beat is present on ``in_type`` and ``in_data``
   * - ``in_type``
     - in
     - 1
     - west
     - 0 for a sample beat, 1 for a configuration beat
   * - ``in_data``
     - in
     - 128
     - west
     - sample beat or configuration beat
   * - ``out_valid``
     - out
     - 1
     - east
     - an LLR beat is present on ``out_llr``
   * - ``out_llr``
     - out
     - 192
     - east
     - 16 symbols of two LLRs each, zero while ``out_valid`` is low
   * - ``err_overrun``
     - out
     - 1
     - south
     - a segment was dropped since reset, held until reset (in release 1.5.1
       since the later of reset and the last clear taken)
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and test enable of every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 4*TILES+1
     - south
     - scan chain inputs, four a tile and one for the top
   * - ``scan_out``
     - out
     - 4*TILES+1
     - south
     - scan chain outputs, tied low in the RTL until the chains are stitched

The ``in_*`` pins on the west and the ``out_*`` pins on the east are on M4 at the
offsets and pitch of the tiles' chain bands, so ``in_data[k]`` is at the height
of ``sample_in_data[k]`` and ``out_llr[k]`` at that of ``llr_out_data[k]``. The committed pin order gives every pin's edge,
layer and offset.

Sample beat
-----------

A sample beat has ``in_valid`` high and ``in_type`` low. Sample beats are numbered
from reset, starting at 0, and configuration beats are not numbered. Beat ``n``
holds stream symbols ``16n`` to ``16n+15``.

.. list-table::
   :header-rows: 1

   * - Bits of ``in_data``
     - Content
   * - ``8j+7 .. 8j`` (j = 0 to 15)
     - sample of stream symbol ``16n + j``, 8-bit two's complement

Sample 0 is in bits 7:0 and is the earliest in time. Cycles with ``in_valid`` low
carry nothing and may fall anywhere, subject to the rate rule below.

Configuration beat
------------------

A configuration beat has ``in_valid`` and ``in_type`` high. It writes the taps of
every tile under a mask.

.. list-table::
   :header-rows: 1

   * - Bits of ``in_data``
     - Field
   * - 7:0
     - write mask, bit ``i`` enables tap ``i``
   * - 14:8
     - ``h0``, main cursor
   * - 21:15
     - ``h1``, first post-cursor
   * - 28:22
     - ``h2``
   * - 35:29
     - ``h3``
   * - 42:36
     - ``h4``
   * - 49:43
     - ``h5``
   * - 56:50
     - ``h6``
   * - 63:57
     - ``h7``
   * - 64
     - scale write enable (release 1.3)
   * - 66:65
     - scale code (release 1.3)
   * - 67
     - clear ``err_overrun`` (release 1.5.1)
   * - 127:68
     - ignored

Tap ``i`` is ``in_data[8+7i+6 : 8+7i]``, 7-bit two's complement. A tap whose mask
bit is 0 keeps its value. After reset every tile holds ``h0 = 32`` and every other
tap at 0.

Segment ``k`` (sample beats ``3k`` to ``3k+3``) uses the taps as they stand after
every configuration beat that comes before sample beat ``3k`` in stream order. A
write therefore takes effect at the first segment whose first beat follows it.

In release 1.3 a beat with bit 64 high also writes the LLR scale code from
bits 66:65, and a beat with bit 64 low leaves the code as it is, while its mask
still writes taps. The code follows the segments by the same rule as the taps
and returns to 0 with them at reset. Code 0, 1, 2 and 3 keeps 8, 7, 6 and 5
eighths of both LLRs of every decided symbol, as given in the specification's
section "LLR scale", and code 0 gives the LLRs of release 1.2. The 1.2
interface called bits 127:64 ignored, so software that sets bit 64 gets
scaled LLRs from a 1.3 macro.

In release 1.5.1 a beat with bit 67 high also clears ``err_overrun``, by the
rule under Rate rule and overrun. Bit 67 writes no tap and no code, and a
beat may write taps, the code and the clear together. The 1.5 interface
called bit 67 ignored, so software that sets it clears the flag on a 1.5.1
macro.

LLR beat
--------

An LLR beat has ``out_valid`` high. Segment ``k`` gives three beats, in three
consecutive cycles, holding stream symbols ``48k+8`` to ``48k+55`` in order, so
the LLR stream is continuous from stream symbol 8 and beat ``m`` of the output
holds stream symbols ``16m+8`` to ``16m+23``.

.. list-table::
   :header-rows: 1

   * - Bits of ``out_llr``
     - Content
   * - ``12j+11 .. 12j+6`` (j = 0 to 15)
     - LLR of the MSB of symbol ``j``
   * - ``12j+5 .. 12j``
     - LLR of the LSB of symbol ``j``

Symbol 0 is in bits 11:0 and is the earliest. Each LLR is 6-bit two's
complement in [-31, +31], the least path cost with the bit at 1 minus the least
cost with the bit at 0, so a positive value favours 0. The Gray map is
-3 to 00, -1 to 01, +1 to 11 and +3 to 10. ``out_llr`` is zero whenever
``out_valid`` is low.

Latency
-------

If a segment's last sample beat is on the west pins in cycle ``W``, its LLR beat
``b`` (0 to 2) is on the east pins in cycle ``W + 122 + TILES + b``. The latency,
from the last sample beat to the last LLR beat, is therefore ``124 + TILES``
cycles (140 at 16 tiles), the same for every segment, every tile and every
input rate. Output beats leave in symbol order.

Rate rule and overrun
---------------------

Tile ``k mod TILES`` accepts segment ``k`` when the segment's last beat
(sample beat ``3k+3``) is on the west pins at least 56 cycles after the last beat
of the tile's previous accepted segment. The first segment after reset is
always accepted. An input in which sample beats ``n`` and ``n + 3*TILES`` are
always at least 56 cycles apart is never dropped, which allows 48 beats in 56
cycles at 16 tiles (768 symbols).

A segment that breaks the rule is dropped. Its three LLR beats still leave in
their own slot, at the normal latency, with ``out_valid`` high and every LLR at 0.
``err_overrun`` is high from cycle ``W + 5 + t``, where ``W`` is the cycle of the
dropped segment's last beat on the west pins and ``t = k mod TILES``, and stays
high until reset. A dropped segment does not count as accepted, so the next
segment of that tile is judged against the last one it accepted.

In release 1.5.1 a configuration beat with bit 67 high on the west pins in
cycle ``C`` clears ``err_overrun``, which is low from cycle ``C + 2``. The
clear removes every drop with ``W <= C - 4 - t``. A drop with
``W = C - 3 - t`` wins over the clear, so ``err_overrun`` stays high, and a
drop with ``W > C - 3 - t`` sets it again from ``W + 5 + t``. A sample beat
with bit 67 high and a cycle with ``in_valid`` low clear nothing. Reset wins
over both the clear and the drops. With a drop counted from cycle
``W + 5 + t`` and a clear from ``C + 2``, and a drop in the clear's own cycle
counted after it, ``err_overrun`` is high exactly when a segment was dropped
since the later of reset and the last clear taken.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. If it is low in cycle ``c``:

* a beat on the west pins in cycle ``c`` is ignored;
* ``out_valid``, ``out_llr`` and ``err_overrun`` are low from cycle ``c+1`` through
  ``c+3`` at least, so no beat or overrun from before the reset reaches the
  pins;
* every tile's taps return to the default at the end of cycle ``c+2``, all in the
  same cycle, and any configuration beat still on the chain is lost;
* segments in progress and LLR beats in flight are discarded.

The minimum reset length is one cycle. A beat in the first cycle with ``rst_n``
high at the pin is accepted, and a sample beat in that cycle is sample beat 0.
Taps other than the default must be written again after every reset. There is
one clock domain, so there is no partial reset. Until the first reset after
power-up the state of the macro is undefined. After ``scan_en`` has been high,
the state of the macro is undefined until the next reset.

Requests on one resource
------------------------

Two events can meet on the tap sets, on the beat count, on the LLR chain
or, in release 1.5.1, on ``err_overrun``.
Between a configuration beat and a sample beat only their order in the stream
counts, not the number of cycles between them. In the table, the first sample
beat of segment ``k`` is beat ``3k``, which is also the last beat of segment
``k-1``, and ``c`` is a cycle with ``rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Test
   * - configuration beat in the cycle before beat ``3k``
     - used from segment ``k`` on, in every tile
     - ``config``, ``scale``
   * - configuration beat in the cycle after beat ``3k``, or later in segment ``k``
     - not used by segment ``k``, which keeps the taps it took at its first
       beat. Segment ``k+1`` is the first to use it.
     - ``config``, ``scale``
   * - configuration beat inside segment ``k`` when segment ``k`` is dropped
     - kept, as in a segment that is accepted. Every tile uses it from segment
       ``k+1`` on, and the dropped segment's beats are erasures either way.
     - ``overrun``
   * - two or more configuration beats between the same two segment starts
     - applied in stream order. A tap enabled by several of them takes the value
       of the last one, a tap enabled by one takes that beat's value, and a tap
       enabled by none keeps its value.
     - ``config``
   * - configuration beat in the input stage or on the sample chain in cycle
       ``c``
     - lost in every tile, whichever tiles it has reached, because every tap set
       returns to the default at the end of ``c+2``. Every earlier write is lost
       in the same way.
     - ``reset``, ``scale_reset``
   * - beat on the west pins in cycle ``c``
     - ignored. A sample beat is not numbered and a configuration beat writes
       nothing.
     - ``reset``, ``scale_reset``
   * - sample beat in the first cycle with ``rst_n`` high
     - accepted as sample beat 0, which starts segment 0 in tile 0 on the default
       taps. A configuration beat in that cycle is used from segment 0.
     - ``reset``, ``scale_reset``
   * - overrun against an insertion
     - the dropped segment's erasure beats take its own slot, which is always
       free because the last beats of two segments are at least three cycles
       apart
     - ``overrun``
   * - two tiles inserting in one cycle
     - cannot happen, for the same reason
     - ``gaps``, ``overrun`` (segment ends three cycles apart)
   * - segment of tile ``t`` dropped with its last beat on the west pins less
       than ``5 + t`` cycles before cycle ``c``, while ``err_overrun`` is low
     - reset wins, and the drop never shows on ``err_overrun``
     - ``overrun``
   * - clear beat in cycle ``C`` and a drop of tile ``t`` with its last beat
       in cycle ``C - 3 - t`` (release 1.5.1)
     - the drop wins, and ``err_overrun`` stays high
     - ``overrun``
   * - clear beat in cycle ``C`` and a drop of tile ``t`` with
       ``W > C - 3 - t`` (release 1.5.1)
     - ``err_overrun`` is low from ``C + 2`` and high again from
       ``W + 5 + t``. The dropped segment's erasure beats leave at the normal
       latency.
     - ``overrun``
   * - clear beat in cycle ``c`` or in the two cycles after it
       (release 1.5.1)
     - no effect that shows, because ``err_overrun`` is low through ``c+3``
     - ``overrun``
   * - clear beat that also writes taps and the scale code (release 1.5.1)
     - all three are applied, the taps and the code by the segment rule
     - ``overrun``

The test is the testbench run (``+test=`` name) in which the case occurs. Every
run compares each LLR with the model. Where the outcome does not show in the
segment of the event itself, as with a lost write, the run sends segments after
it whose LLRs differ between the two possible tap sets. Each run prints the
cases it reached on its ``cases:`` line, and the ``config``, ``overrun`` and
``reset`` runs fail if one of their own cases did not occur. The scale runs of
release 1.3 do the same on their ``scale:`` line, and the ``overrun`` run of
release 1.5.1 on its ``clear:`` line.

Tile ports
----------

The tile is used only inside ``mlse_top``. Both chains enter on the west edge and
leave on the east edge on M4 at identical offsets. The chain output ports come
straight from the tile's chain registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``sample_in_valid``
     - in
     - 1
     - west
     - a beat is on the sample chain
   * - ``sample_in_type``
     - in
     - 1
     - west
     - 0 sample beat, 1 configuration beat
   * - ``sample_in_tile``
     - in
     - 4
     - west
     - tile tag of a sample beat, ``(n div 3) mod TILES``
   * - ``sample_in_beat``
     - in
     - 2
     - west
     - beat tag of a sample beat, ``n mod 3``
   * - ``sample_in_data``
     - in
     - 128
     - west
     - samples or configuration, as on ``in_data``
   * - ``sample_out_valid``, ``sample_out_type``, ``sample_out_tile``, ``sample_out_beat``, ``sample_out_data``
     - out
     - 136
     - east
     - the sample chain register, one cycle after the inputs
   * - ``llr_in_valid``
     - in
     - 1
     - west
     - an LLR beat is on the LLR chain
   * - ``llr_in_data``
     - in
     - 192
     - west
     - LLR beat, as on ``out_llr``
   * - ``llr_out_valid``
     - out
     - 1
     - east
     - the LLR chain register, valid
   * - ``llr_out_data``
     - out
     - 192
     - east
     - the LLR chain register, the tile's own beat in its slot and the input
       beat otherwise
   * - ``clk``
     - in
     - 1
     - south
     - clock, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top's distribution registers
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and clock gate test enable
   * - ``tile_index``
     - in
     - 4
     - south
     - the tile's position, tied by the top
   * - ``scan_in``
     - in
     - 4
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - scan chain outputs, tied low in the RTL
   * - ``overrun``
     - out
     - 1
     - south
     - the tile dropped a segment

Tile ``t`` captures the sample beats tagged ``(t, 0)``, ``(t, 1)`` and ``(t, 2)``,
then the next sample beat tagged with beat 0. A configuration beat carries
zero tags, and tiles tell it apart by ``sample_in_type``. Tile 0's ``llr_in_valid`` and ``llr_in_data`` are tied low by the
top.
