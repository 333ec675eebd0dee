Mutant runs
===========

We ran the sign-off command's coverage and mutant groups on both levels
(``--only mutants,coverage -j 4``). The first top-level draw caught 27 of 30
mutants over all modules and 16 of 20 in control logic, which passes the bars
(85% and 70%). Coverage was 322 of 322 lines and 179 of 179 branches at the
top, and 275 of 275 lines and 157 of 157 branches at the tile.

Two survivors pointed at gaps in the bench, and each got a new test:

- Survivor 21 (tile 15, insertion entry 1 booked when the write pointer is 0)
  shows only when one tile's segment ends are more than 245 cycles apart, so
  that the 7-bit time counter wraps and releases the stale entry again. The
  gaps run now ends with a slow trickle of five segments per tile at 6 to 11
  cycles a beat, and catches it as extra beats 128 cycles late.
- Survivor 28 (tile 9, the guide value of the 2 to 2 transition) turns a sum
  between -1024 and -513 into 0 to 511 instead of -512. The saturation run now
  has 48 rounds of 16 segments with every tap at +63 or -64, random signs and
  rail-heavy samples. The model counts guide sums in both out-of-range bands,
  and the run requires both. It catches the mutant at segment 457.

The remaining survivors change no output under any input. The command could
not prove that itself, because the top is too large for its proof and the
tile's proof ran out of time, so the reasons are written here:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no output changes
   * - top 23
     - G saturates to -384 instead of -512
     - P lies in [-320, 319], so the branch metric is 63 with either value,
       and G feeds nothing else.
   * - top 90
     - insertion entry times not reset
     - A time is read only while its entry is valid. The valid bit is reset
       and every booking writes the time.
   * - top 95
     - reversal write enabled for backward indexes 56 to 63
     - Those indexes address slots 48 to 55, which the 48-entry buffer does
       not have.
   * - top 102
     - reversal entry 1 written whenever the slot is 1
     - Slot 1 is backward index 9, which never occurs without the write
       enable, because an idle stage holds index 0 or 7.
   * - top 106
     - the time counter resets to 16
     - Entry times are the counter plus 117 and are compared with the counter,
       so only differences count.
   * - tile 92
     - tail entry 26 written whenever the slot is 26
     - Slot 26 occurs only with a valid result. An idle index gives slots 48,
       54, 56 or 62.
   * - tile 97, 108
     - forward index not reset, backward index reset to 16
     - Every use is qualified by a reset valid bit, and a new segment loads 0
       or 63 before use.
   * - tile 99 (``release_1_0b``)
     - tail store read enabled at backward index 8
     - Index 8 is the last step of a backward pass. The value read would
       serve a step that ``backward_step`` does not take, and the next pass
       loads the read register from the forward loop before any use.

After the new tests the top-level draw catches 29 of 30 and 16 of 20, and the
tile-level draw 30 of 30 and 17 of 20. The control figures cannot rise further
on these draws, because every control survivor left is one of those above.
