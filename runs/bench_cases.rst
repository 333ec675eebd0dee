Bench: requests that meet on one resource
=========================================

The interface description now gives the outcome wherever two events meet on
the tap sets, the beat count or the LLR chain, and names the bench run that
exercises each case. We worked the outcomes out from the specification and
the RTL, and added directed steps to the ``config``, ``overrun`` and ``reset``
runs where the old stimulus did not reach a case or could not show a wrong
outcome. Every run now prints a ``cases:`` line, and those three runs fail if
one of their own cases did not occur. The earlier stimulus and checks of
every run are unchanged, since the new steps come at the end of each task.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Times reached
   * - configuration beat right before a segment's first beat
     - ``config``
     - 78
   * - configuration beat right after it
     - ``config``
     - 72
   * - two writes with overlapping masks between two segment starts
     - ``config``
     - 55
   * - configuration beat inside a dropped segment
     - ``overrun``
     - 3
   * - configuration beat in the input stage or on the chain at reset
     - ``reset``
     - 11
   * - sample or configuration beat in the reset cycle
     - ``reset``
     - 11 and 3
   * - sample beat in the first cycle after reset
     - ``reset``
     - 18
   * - drop that reset overtakes before ``err_overrun`` rises
     - ``overrun``
     - 4

Wrong outcomes
--------------

To see that the bench catches a wrong outcome, and not only that the case
occurs, we ran the seven bench runs with Verilator on scratch copies of the
RTL or of the bench's own model, each with one fault. These copies are not
kept.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench before
     - Bench now
   * - pending taps written one cycle late
     - caught
     - caught (``config``)
   * - taps captured two cycles late
     - caught
     - caught (``config``)
   * - a tile that drops a segment loses a write inside it
     - missed
     - caught (``overrun``)
   * - the write in a chain register survives reset
     - caught
     - caught (``reset``)
   * - the first of two overlapping writes wins
     - caught
     - caught (``config``)
   * - a beat in the first cycle after reset is lost
     - caught
     - caught (``reset``)
   * - tile 5 alone keeps a write that reset must lose
     - missed
     - caught (``reset``, 6 LLR misses)

The last row is the weakness that the design review table noted under R5. In
every third round of the ``reset`` run the first access after reset was a
write of all eight taps, which hid a write that tiles 2, 5, 8, 11 and 14
kept. That write now sets the main tap alone. No single RTL fault breaks the
case of a beat in the reset cycle, because the input register, the tag stage
and the tile chain each drop it, so for that case only the bench's side was
shown to fail.

Figures
-------

The sign-off command's bench, coverage and mutant groups on the RTL with the
committed bench (``signoff run ... --only lock,design,bench,coverage,mutants``,
4 jobs):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants killed, all and control
   * - ``mlse_top``
     - 7 of 7 runs pass
     - 100% and 100%
     - 29 of 30 and 16 of 20
   * - ``mlse_tile``
     - 7 of 7 runs pass
     - 100% and 100%
     - 30 of 30 and 17 of 20

The survivors are the same as in ``mutants``. The bench was not run on the
netlists here. The sign-off runs do that in ``gatesim``.

Release 1.3: the LLR scale
--------------------------

The patched model and bench of release 1.3 are ``eco/model.patch`` and
``eco/tb.patch``, which make applies to the copy in ``build/eco/src``. The
locked model and bench stay as they are. Every 1.2 run keeps its stimulus,
with bit 64 of each configuration beat at 0 and bits 127:65 random, so those
runs now also send writes with bit 64 low and a random code field. Idle
cycles keep random upper bits, because a beat with ``in_valid`` low must not
write a code, and configuration beats in a reset cycle keep bit 64 low except
in ``scale_reset``. The model scales each segment by the code that stands before its
first beat, and the bench compares every LLR with it, symbols 8 and 55
included.

Five runs are added to both ECO design files. Each prints a ``scale:`` line
and fails if one of its own cases did not occur. A case counts only where a
wrong code would change an LLR.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Reached in ``bench_eco_tile``
   * - ``scale``
     - every code against the model, six rounds of 16 segments each in a
       random order of codes, channel and uniform samples, and a code write
       in the cycle before one segment start and in the cycle after the next
     - codes 0 to 3 on 110, 107, 105 and 109 segments, every code at +31 and
       -31 (3,664 or more each), ties for codes 1 to 3 of both signs (148 or
       more each), 17 writes before a start and 16 after
   * - ``scale_overlap``
     - exactly 48 sample beats in every 56 cycles for 24 periods (the run
       checks that beats ``n`` and ``n + 48`` are 56 cycles apart) and a
       code write in each of the 8 free cycles
     - 1,104 beat pairs at 56 cycles, 367 segment pairs ``k`` and ``k + 16``
       of which none share a code, 382 symbols 55 and 367 symbols 8 that a
       stale code would change
   * - ``scale_hold``
     - writes with bit 64 low and a code unlike the one in force, between
       segments at the rule's limit, some of them writing taps by the mask
     - 32 such writes, 6 of them moving taps
   * - ``scale_reset``
     - reset at a different place in full-rate traffic with a nonzero code,
       a code write still on the chain (every third round) or in the reset
       cycle (every fourth), then segment 0 on a code written in the first
       cycle after reset, or traffic on code 0 and a code written later
     - 5 writes lost at reset, 4 in a reset cycle, 306 beats on code 0 that
       the old code would change, 6 first segments whose symbol 55 differs
       from code 0
   * - ``scale_values``
     - every tile delivers every LLR value from -31 to +31 in both LLRs at
       every code, and the run names the tile, code, LLR and values it
       missed
     - 8,064 of 8,064 cases in 192 segments and 857 cycles

Every run now prints a ``values:`` line with the cases of tile, code, LLR
and unscaled value that left the east pins as the model expects. An LLR
that differs there does not count, so a wrong table entry shows both as a
miss and as a value never delivered. The ``scale_values`` run was added for
a survivor of the macro's mutant draw (see the ``mutants`` record). At the
macro a scaler mutant sits in one tile, while the other runs spread their
LLRs over few values. ``scale`` reaches 4,792 of the 8,064 cases and the
other runs 64 to 2,016.

The run writes the main tap alone, with every other tap at 0. Each branch
metric then depends on its own sample and state only, so the LLRs of a
symbol are a function of its sample. The bench takes that function from the
model, one segment of a repeated sample for each of the 256 values, and aims
every sample at a value that the tile deciding it still lacks at its
segment's code. A main tap of 16 to 21 gives every MSB value and the even
LSB values. The odd negative LSB values need a main tap of 62 or 63, where
the sample lies near an inner level and both outer levels are past the
branch metric's limit of 63. The run takes one main tap from each range and
goes through the four codes in random order under each, 16 segments a
round, until every tile has been sent every value. ``+rounds=N`` caps the
rounds on each code and tap. It is 8 by default, and the run needs two
under the first tap and one under the second.

In ``scale_overlap`` the pattern of sample beats repeats every 56 cycles, so
segments ``k`` and ``k + 16`` start at the same place in two successive
periods. The last write before each comes from the same free slot, or from
the last slot of the period before, and every slot moves its code on by 1 to
3 from one period to the next. Eight writes that each add 1 would move the
code by 8 a period, which is no change modulo 4. At any lower rate the next
segment of a tile loads its backward copy after this segment's last LLR
write, and a design without the LLR copy passes.

Workload at lower rates
~~~~~~~~~~~~~~~~~~~~~~~

The ``workload`` run of the patched bench takes three plusargs for power
figures below the full rate. They are meant for runs outside sign-off, and
the design files do not use them.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+beats=R``
     - 48
     - sample beats per 56-cycle period, a real number from 0 to 48; period
       ``p`` carries ``round((p + 1) R) - round(p R)`` beats
   * - ``+periods=N``
     - 36
     - periods with sample beats
   * - ``+idle_periods=N``
     - 0
     - periods of 56 cycles without a sample beat after those, before the
       run drains

The beats of a period take the first slots of the one random pattern that
the full-rate run draws, so beat ``n + 48`` never comes sooner than 56 cycles
after beat ``n``. At the defaults the run draws and sends exactly what it did
before. The throughput check (768 symbols per 56 cycles) applies at 48 beats
only. Every other check holds at any rate, and at 0 beats the run expects no
segment. The watchdog ends a run at 40,000 cycles, which is about 700
periods with the drain.

We ran the patched bench as the sign-off command built it for the tile
ECO (11 of 11 runs pass) with the plusargs added by hand, at a period of
1.000 ns:

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Segments accepted
     - Symbols per 56 cycles
     - Result
   * - none
     - 575
     - 768
     - BENCH PASS
   * - ``+beats=46.48``
     - 557
     - 743
     - BENCH PASS
   * - ``+beats=24``
     - 287
     - 384
     - BENCH PASS
   * - ``+beats=24 +periods=20 +idle_periods=4``
     - 159
     - 384
     - BENCH PASS, 1,527 cycles
   * - ``+beats=0``
     - 0
     - none
     - BENCH PASS
   * - ``+beats=60``
     - 575
     - 768
     - BENCH FAIL, the rate is refused

With no plusarg the run sends the same stimulus as before. On scratch
copies of the bench before and after the change, a hash of every input
taken at the clock edge and the random generator's final state were equal
(``5677715bf694cb78`` and ``2445b3fa50feac57``). Power was not measured at
these rates here.

Faults
~~~~~~

``tests/cases/eco_faults.sh FAULT DIR`` puts one fault into a copy of the
patched RTL and refuses a copy in which its line is not found exactly once.
The sign-off configuration of the tile ECO names each fault with the run that
must catch it, and the sign-off command's fault check builds each copy and
runs the whole bench on it (``signoff run signoff/mlse_tile_eco.toml -j 4
--only faults``, run ``faults_eco_tile``, commit af4585b). It passed 6 of 6
items in 194 s, and every run passed on the clean copy. The table gives the
misses of each run on each fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Made by
     - Runs that fail (misses)
     - Runs that pass
   * - LLR copy loaded one cycle late, at the first reversal write
     - ``llr_load_late``
     - ``scale`` 386, ``scale_overlap`` 382, ``scale_hold`` 256,
       ``scale_reset`` 240
     - the seven 1.2 runs, which write no code
   * - LLR copy removed, scaler on the backward copy
     - ``llr_copy_removed``
     - ``scale`` 363, ``scale_overlap`` 367, ``scale_hold`` 240,
       ``scale_reset`` 236
     - the seven 1.2 runs
   * - bit 64 ignored
     - ``enable_ignored``
     - the seven 1.2 runs (239 to 2,008), ``scale_hold`` 1,110
     - ``scale``, ``scale_overlap``, ``scale_reset``, which write with bit
       64 high
   * - code 1 at reset
     - ``reset_code_one``
     - the seven 1.2 runs (304 to 2,539), ``scale_overlap`` 3,
       ``scale_reset`` 306
     - ``scale`` and ``scale_hold``, which write a code before their first
       segment
   * - ties rounded toward zero
     - ``tie_toward_zero``
     - ``scale`` 535, ``scale_hold`` 6
     - every other run, whose LLRs sit on the rails

The first miss is where the fault should show. With the late load it is
symbol 55 of segment 1 in ``scale_overlap`` and symbol 55 of segment 0
after reset in ``scale_reset``. Without the LLR copy it is symbols 8 to 11,
which are written after the tile's next segment has loaded its backward
copy. ``scale``, ``scale_hold`` and ``scale_reset`` send beats at the rule's
limit for long stretches, which is why they catch the two copy faults as
well. The count of exposed symbols that each run prints matches its misses
on those faults (382 and 367 in ``scale_overlap``).

The value check of ``scale_values`` was shown to fail twice. With the run cut
to one round on each code and tap (``+test=scale_values +rounds=1``, 128
segments), the sign-off build of the bench reached 7,725 of 8,064 cases and
failed with 64 misses, for instance::

    MISS cycle 633: tile 0 code 1: LSB LLR never delivered 8 10 11 26 31

On scratch copies of the patched RTL with one table bit of tile 3 stuck at
0, the simulator ran all twelve runs. Tile 3 was picked by a tile-input
condition added to each copy, and neither copy is kept.

.. list-table::
   :header-rows: 1

   * - Table bit stuck at 0
     - Runs that fail (misses)
     - Runs that pass
   * - bit 1 of the entry of -3, which gives -4 for -2 at codes 2 and 3
     - ``scale_values`` (7 LLR misses and 4 values never delivered)
     - the eleven other runs
   * - bit 3 of the entry of -19, which gives -27 for -19 at code 0 and
       -25 for -17 at code 1
     - ``config`` 1, ``saturation`` 13, ``random`` 1, ``scale`` 2,
       ``scale_values`` 8 (4 LLR misses and 4 values never delivered)
     - the seven other runs
   * - bit 3 of the entry of -14 (survivor 18 of the macro draw)
     - none
     - all twelve, ``scale_values`` with 8,064 of 8,064 cases, because the
       bit is 0 at every code

Figures
~~~~~~~

The sign-off command's bench, coverage and mutant groups on the patched RTL
with the patched bench (``signoff run signoff/mlse_tile_eco.toml -j 4 --only
lock,design,bench,coverage,mutants``, run ``bench_eco_tile``, commit
ab90625):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants killed, all and control
   * - ``mlse_tile`` with the scale
     - 11 of 11 runs pass, 5.6 s of simulation
     - 302 of 302 and 176 of 176
     - 30 of 30 and 17 of 20

The bench figures are unchanged: 768 symbols per 56 cycles and a latency of
140 cycles with no spread. The survivors are given under release 1.3 in the
``mutants`` record. The macro ECO has no sign-off configuration yet, so the
bench did not run under a ``mlse_top`` configuration, although every run
simulates the whole macro. The eleven runs also pass in the four-state
simulator on the same sources, with a behavioural model of the clock gate
cell, outside sign-off. Gate-level runs were not made.

The ``scale_values`` run was taken out of the patched bench again after
release 1.3. Its code made the simulator's build of the bench far slower (the
bench group of the tile ECO in CI took 485 s against 43 s without it, and the
mutant builds slowed alike), which put CI well over its 20 minute aim. The
figures above are those of commit 8dd9c00. Without the run, the bench misses
a scaler table fault that changes an output in one tile only, such as the
entry of -3 in tile 3 above. Release 1.3.1 closes that gap again with the
``scale_table`` run (below).

With ``scale_values`` the bench has twelve runs, the most the sign-off
command allows. The bench group passed at both levels on commit 8dd9c00
(``signoff run ... -j 4 --only lock,design,bench``):

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Bench
   * - ``mlse_tile`` with the scale
     - ``bench_tile``
     - 12 of 12 runs pass, 6.5 s of simulation
   * - ``mlse_top`` with the scale
     - ``bench_top``
     - 12 of 12 runs pass, 9.0 s of simulation

Coverage and gate-level runs were not repeated for the new run.

Release 1.3.1: the value run without the slow build
---------------------------------------------------

Cause of the slow build
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command builds the bench in Verilator and compiles the C++ at
``-O1`` with 4 jobs. We built the ``scale_values`` bench of commit 8dd9c00
that way in a scratch copy (``eco/tb.patch`` of 8dd9c00 on the current
sources, ``signoff run signoff/mlse_tile_eco.toml -j 4 --only design,bench``,
run ``slow_old``), and measured Verilator with ``--stats`` and each compiler
call with a timer (``make -j 2`` on a copy of the same C++).

Verilator unrolls a loop whose bounds are constants and whose body is
short. The run's final value report was four such loops (16 tiles, 4 codes,
2 LLRs, 63 values), so the 8,064 tests and string joins came out as one
straight C++ function of 33,928 lines (2.1 MB, an ``_eval_initial`` function
in ``Vbench___024root__14.cpp``). The command compiles only long coroutines
without optimisation, and this function is not one, so the compiler spent
315 s of a 329 s build on that file alone. The planning functions
(``values_planned`` and ``value_sample``), inlined into the test's
coroutine, added about 2,000 unrolled tests more, but that coroutine is set
aside and took 8 s.

.. list-table::
   :header-rows: 1

   * - Bench
     - Unrolled iterations
     - Verilator
     - C++
     - Slowest file
     - Bench group
   * - 11 runs, before ``scale_values``
     - 1,596
     - 12.0 s
     - 23.1 MB
     - not timed
     - 31 s (``rate_bench``)
   * - 12 runs, ``scale_values`` (8dd9c00)
     - 29,800
     - 20.5 s
     - 29.8 MB
     - 315 s, ``Vbench___024root__14.cpp``
     - 313 s (``slow_old``)
   * - 12 runs, ``scale_table``
     - 1,693
     - 14.6 s
     - 23.2 MB
     - 9 s, ``Vbench_vm_classes_3.cpp``
     - 34 s (``table_bench1``)

Bench group times are the sign-off command's, at 4 jobs on a shared machine.
The simulation itself was never the cost: the twelve runs of 8dd9c00 took
7.3 s. CI's 485 s against 43 s (8 jobs, clean clone) is the same effect.

The scale_table run
~~~~~~~~~~~~~~~~~~~

``scale_table`` checks what ``scale_values`` checked: every tile delivers
every LLR value from -31 to +31 in both LLRs at every code, as the model
expects it, and the run prints one ``MISS`` line for each tile, code and
LLR with the values never delivered. The planning now happens before the
run. ``tests/cases/scale_table_stream.sv`` runs the patched model in the
simulator and writes the stream of sample and configuration beats to
``tests/cases/scale_table.hex``, whose first line names the generator. The
design files list the file under the bench's ``data`` and the run reads it
with ``$readmemh``. ``make scale-table`` writes it again, and ``make
check-scale-table``, a CI step, fails unless the committed file equals the
generator's output (0.2 s).

The idea is that of ``scale_values``. Every tap but the main one is 0, so
the LLRs of a symbol are a function of its sample, and the generator aims
each sample at a value that the tile deciding it still lacks at the
segment's code. A main tap of 63 gives every MSB value and the LSB values
from -31 to +2, and a main tap of 18 gives every value but the odd negative
LSB values from -29 to -1. The stream takes one round of 16 segments at each
code under the first, then one under the second, 128 segments and 396
records with the end record, and the generator stops with an error if its plan misses a
case. The bench checks nothing of the plan: a value counts only when it has
left the east pins as the model expects it.

The value report is a class method with a loop over a run-time count, so
Verilator does not unroll it. ``+records=N`` stops the stream after N
records, and ``+stream=FILE`` reads another file. A missing file fails the
build in sign-off (``$readmem file not found``), and a file without its end
record fails the run.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Bench
     - Coverage, lines and branches
     - Mutants killed, all and control
   * - ``mlse_tile`` with the scale
     - ``mutants_tile_table``
     - 12 of 12 runs pass, 7.9 s of simulation, ``scale_table`` 8,064 of
       8,064 in 633 cycles
     - 302 of 302 and 176 of 176
     - 30 of 30 and 17 of 20
   * - ``mlse_top`` with the scale
     - ``mutants_top_table``
     - 12 of 12 runs pass, 7.7 s of simulation
     - 349 of 349 and 198 of 198
     - 28 of 30 and 16 of 20

Both runs are ``signoff run ... -j 4 --only
lock,design,bench,coverage,mutants`` on commit 800ef7d. The draws are given
in the ``mutants`` record.

The value check was shown to fail on a shortened stream. With the last 15
records left out (``+test=scale_table +records=380``, the bench binary of
``table_bench1`` run by hand), the last five segments of the last round
were not sent, and the run failed::

    values: 7842 of 8064 LLR values delivered by tile, code and LLR
    MISS tile 11 code 2: LSB LLR never delivered 3 4 5 6 7 8 9 10 11 12 ...
    MISS tile 11 code 2: MSB LLR never delivered -21 -18 -16 -15 -14 -8 -7 -5 6 9 11 13 17 20 23
    ...
    MISS tile 15 code 2: MSB LLR never delivered -19 -16 -14 -12 -9 -8 -4 -2 5 7 10 13 15 18 21
    10 misses
    BENCH FAIL

With 200 records it failed with 128 such lines, one for every tile, code
and LLR. The file check was shown to fail once, on a copy of the file with
one digit changed (``make check-scale-table
SCALE_TABLE=build/scale_table/bad.hex``)::

    build/scale_table/bad.hex differs from its generator's output (make scale-table writes it)

Faults at the macro
~~~~~~~~~~~~~~~~~~~

The two table faults of the earlier scratch copies are now ``[[fault]]``
entries of ``signoff/mlse_top_eco.toml``. ``tests/cases/eco_faults.sh``
builds each by bringing the tile's ``tile_index`` into the scaler of the
copy and masking one bit of one table entry in tile 3 alone. The fault
check (``signoff run signoff/mlse_top_eco.toml -j 4 --only faults``, run
``faults_top_table``, commit 800ef7d) passed 2 of 2 items in 113 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Made by
     - Runs that fail (misses)
     - Runs that pass
   * - bit 1 of the entry of -3 stuck at 0 in tile 3
     - ``table_minus_3_tile_3``
     - ``scale_table`` 8 (4 LLR misses, -3 never delivered at codes 2 and
       3 in either LLR)
     - the eleven other runs
   * - bit 3 of the entry of -19 stuck at 0 in tile 3
     - ``table_minus_19_tile_3``
     - ``config`` 2, ``saturation`` 13, ``scale`` 1, ``scale_table`` 6 (2
       LLR misses, -19 never delivered at codes 0 and 1 in either LLR)
     - the eight other runs

The entry of -14 in tile 3 (survivor 18) still changes no output, and
``scale_table`` delivers -14 at every code from tile 3.

``eco_faults.sh`` now applies each fault as one or more line swaps, each of
which must match exactly once. The six faults of the tile ECO were built
with it again (``signoff run signoff/mlse_tile_eco.toml -j 4 --only
faults``, run ``faults_tile_table``, commit 800ef7d) and passed 6 of 6
items in 238 s.

CI's groups
~~~~~~~~~~~

The groups that CI runs on the ECO levels, at 8 jobs on commit 800ef7d,
one level after the other on a lightly loaded machine:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Wall time
     - Bench, coverage, mutants
   * - ``mlse_tile`` with the scale
     - ``final_tile_j8``
     - 136 s
     - 37 s, 38 s, 135 s, every group passing
   * - ``mlse_top`` with the scale
     - ``final_top_j8``
     - 382 s
     - 39 s, 45 s, 379 s, every group passing, survivors 18, 26, 90, 95,
       102 and 106

Not run
~~~~~~~

The new run was not run on the netlists (``gatesim``) or in the four-state
simulator, and the generator was run only in the four-state simulator.
CI itself was not run here, so its time by group on a clean clone is
not measured. The rate plusargs of ``workload``
were not tried at the macro configuration, only with the tile ECO's build.
