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

Release 1.3
-----------

Mutants and coverage now run on the patched RTL of release 1.3 with the
patched bench, from ``build/eco/src`` (``signoff run
signoff/mlse_tile_eco.toml -j 4 --only lock,design,bench,coverage,mutants``,
run ``bench_eco_tile``, commit ab90625). Coverage was 302 of 302 lines and
176 of 176 branches. The draw caught 30 of 30 mutants over all modules and 17
of 20 in control logic, with one control mutant proved equivalent and one set
aside by the command's rule for unused reads.

Four mutants fell in the new ``llr_scale`` module, and all were caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 2
     - constant bit in the absolute value of the LSB LLR
     - ``random``
   * - 23
     - sign of the MSB LLR inverted at the output
     - ``random``
   * - 93
     - forward copy never loaded
     - ``scale_overlap``
   * - 111
     - code written whatever bit 64 holds
     - ``random``, whose writes keep bit 64 low with a random code

The three survivors are in 1.2 logic that the patch does not touch, and they
are the survivors of the 1.2 tile draw under new numbers. None changes an
output:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - 1.2 survivor with the same reason
   * - 92
     - tail entry 26 written whenever the slot is 26
     - tile 92
   * - 98
     - forward index not reset
     - tile 97
   * - 109
     - backward index reset to 16
     - tile 108

Because that draw met only four mutants in the new module, we drew twice more
with other seeds (``--only mutants --seed 2`` and ``--seed 3``, runs
``mutants_eco_tile_seed2`` and ``mutants_eco_tile_seed3``, same commit). Seed
2 caught 29 of 30 and 20 of 20, seed 3 caught 28 of 30 and 19 of 20. Every
mutant in ``llr_scale`` was caught: bit 1 of the captured copy stuck at 0,
the LLR copy's load inverted and the forward copy's reset inverted, each by
``scale_overlap``, and the configuration write stuck at 0 or with its valid
inverted, by ``random``. No mutant fell on the sequencer's new load strobe in
any of the three draws, and the faults in the bench record cover it instead.
The survivors of these draws are again in unchanged 1.2 logic:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no output changes
   * - seed 2, 25
     - backward index reset to 4
     - as tile 108: a new segment loads 63 before use
   * - seed 3, 5
     - one bit of the tripled tail taps reset to 1
     - The register is loaded from the captured taps in the cycle before
       the first forward step of every segment, so its reset value never
       reaches a step.
   * - seed 3, 29
     - forward result valid stuck at 1
     - An idle result index is 0 after reset or 56 after a pass. Index 0
       writes nothing, and 56 addresses metric slot 48 or 63 and no tail
       slot, none of which exists.
   * - seed 3, 94
     - tail write enable stuck at 1
     - Outside indexes 8 to 54 the tail slot is 47 or above, and the store
       has 47 entries.

The command's proof did not decide these, so the reasons above are our own
reading of the RTL, as for 1.2. The bars pass in all three draws, and no
survivor asked for a new test.

Release 1.3 macro
~~~~~~~~~~~~~~~~~

The draw on the macro ECO configuration left survivor 18, bit 3 of one
entry of the scaler's value table in tile 3 stuck at 0
(``gen_tile[3].u_tile.u_llr_scale.scaled[81]``, the negation in
``llr_scale.v`` line 90). At the tile level every scaler mutant sits in tile
0, but at the macro a mutant sits in one tile only, and the older runs
spread their LLRs over few values. ``scale`` delivers 4,792 of the 8,064
cases of tile, code, LLR and value, and the other runs 64 to 2,016.

The bench got the ``scale_values`` run, described in the ``bench_cases``
record. Every tile must deliver every LLR value from -31 to +31 in both LLRs
at every code, and the run fails with the tile, code, LLR and values that did
not leave the east pins as the model expects. It passes at both levels with
8,064 of 8,064 cases in 857 cycles.

The new draw still leaves survivor 18, and the new run cannot catch it,
because the mutant changes no output. In the command's netlist the mutated
bit belongs to the entry of -14 (its ``$sub`` takes the magnitude of
``14 * factor + 4``). At codes 0 to 3 that entry holds -14, -12, -11 and -9,
which are 110010, 110100, 110101 and 110111 in six bits, and bit 3 is 0 in
each. The command tried no proof, since the macro is too large for it. As a
check we forced that bit to 0 in tile 3 of a scratch copy of the patched RTL
and ran all twelve runs in the simulator. All of them passed, and
``scale_values`` delivered -14 at every code from tile 3. The copy is not
kept.

The same run does catch a table fault that changes an output. In another
scratch copy, bit 1 of the entry of -3 stuck at 0 in tile 3 turns -2 into -4
at codes 2 and 3. Every older run passed on it, and ``scale_values`` failed
with 7 LLR misses and four lines such as::

    MISS cycle 857: tile 3 code 2: MSB LLR never delivered -3

The new draw (``signoff run signoff/mlse_top_eco.toml -j 4 --only mutants``,
run ``mutants_top``, commit 8dd9c00) drew the same mutants. ``scale_values``
was the first run to catch mutant 20 (the forward copy of tile 14 loaded in
every cycle).

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - before the new run (``top_eco_1``)
     - 28 of 30
     - 16 of 20
     - 18, 26, 90, 95, 102, 106
   * - ``mutants_top``
     - 28 of 30
     - 16 of 20
     - 18, 26, 90, 95, 102, 106

The run was later taken out of the bench again, for CI time (see the
``bench_cases`` record), so the bench as it stands is the one of the first
draw.

Survivor 18 changes no output, for the reason above. Survivors 26, 90, 95,
102 and 106 are in unchanged 1.2 logic and are the 1.2 macro survivors 23,
90, 95, 102 and 106 of the table above, in tiles 14, 12, 7, 13 and 11.

The tile's draw with the new run (``signoff run signoff/mlse_tile_eco.toml
-j 4 --only mutants``, run ``mutants_tile``, same commit) caught 30 of 30
mutants over all modules and 17 of 20 in control logic, with one control
mutant proved equivalent and one set aside. Three mutants fell in
``llr_scale``, and all were caught: bit 3 of the entry of -29 stuck at 0 and
the forward copy never loaded, first by ``scale_values``, and the code
written whatever bit 64 holds, by ``random``. The survivors are 92, 98 and
109, the same as in the first 1.3 draw above.

Release 1.3.1
~~~~~~~~~~~~~

The bench got the ``scale_table`` run, which checks what ``scale_values``
checked from a stream planned ahead of the run (see the ``bench_cases``
record). We drew again at both levels with it (``signoff run ... -j 4
--only lock,design,bench,coverage,mutants``, commit 800ef7d). Both draws
met the same mutants as the draws with ``scale_values`` (``mutants_top``
and ``mutants_tile``).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All
     - Control
     - Survivors
   * - ``mlse_top`` with the scale
     - ``mutants_top_table``
     - 28 of 30
     - 16 of 20
     - 18, 26, 90, 95, 102, 106
   * - ``mlse_tile`` with the scale
     - ``mutants_tile_table``
     - 30 of 30
     - 17 of 20, one proved equivalent and one set aside
     - 92, 98, 109

The command names the first run that failed on each caught mutant, and
``scale_table`` is named for 33 of the 44 caught at the macro and 32 of the
47 at the tile, the rest by ``random``, ``config``, ``gaps`` and
``overrun``. At the macro that includes the table bit of tile 0 (mutant 1),
a product bit of the table in tile 5 (29) and the forward copy of tile 14
loaded in every cycle (20). At the tile the three mutants in ``llr_scale``
(a table bit, the forward copy never loaded and the code written whatever
bit 64 holds) are all named as caught by ``scale_table``.

Survivor 18 stays, for the reason given above: bit 3 of the entry of -14 is
0 at every code, so the mutant changes no output, and ``scale_table``
delivers -14 at every code from tile 3. The command tried no proof at the
macro. The other survivors are those of the earlier draws, with the same
reasons.
