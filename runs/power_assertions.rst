Checks of the power measures of release 1.4
===========================================

Release 1.4 isolates the stores' write buses and puts the tap sets, the scale
code copies and the insertion queue behind 22 new clock gates. A bus that
leaks or a gate that opens too often costs power and changes no output, so
the locked bench cannot see it. We added three checks of our own and ran
them on the RTL of the measures as it stood at commit 07c943b (the measures'
branch, written ``1.4 RTL`` below), beside the sign-off command's coverage
and mutant groups on the same RTL.

- ``make check-power-assertions`` runs the twelve runs of the locked bench
  with assertions bound into every tile (``checks/power_assertions.sv``).
- ``make check-power-selftest`` makes 31 changed copies of ``rtl/`` with
  ``tests/cases/power_faults.sh`` and expects each to fail with the message
  of every assertion that its fault reaches.
- ``make equiv-rtl-fold`` proves the tile of ``rtl/`` against the folded
  1.3.1 RTL (commit 6026572) at the tile's outputs, and ``make
  equiv-rtl-fold-bad`` must fail on a copy whose pending taps miss their
  reset.

The include is ``checks/power_checks.mk``. All runs used 4 threads.

Assertions
----------

The checker module is bound to ``mlse_tile`` from outside the locked files,
so each of the 16 tile instances of the bench gets its own copy. The
condition of every check is derived from the chain register and the
sequencer's strobes in the specification's terms, and never from the enable
wire that it judges. The segment end (row 3) is the next sample beat after
the tile's own beat 2, tracked by the checker itself, and a queue release is
the valid entry at the read pointer whose time equals the time counter.

.. list-table::
   :header-rows: 1

   * - Checks
     - Condition (reset is ``reset_q`` low)
     - Required
   * - sample bus
     - own sample beat with beat tag 0 to 2, or segment end
     - bus = chain data with the condition, 0 without it
   * - metric, tail and reversal bus ``k`` (12 checks)
     - ``metric_write``, ``tail_write`` or ``reversal_write`` with the slot
       in ``12k .. 12k+11``
     - bus = write data with the condition, 0 without it
   * - pending tap ``i`` gate (8), pending code gate
     - configuration beat in the chain register with mask bit ``i`` (bit 64
       for the code), or reset
     - gate enable high with the condition, low without it
   * - captured set and captured code gates
     - the tile's own beat 0 in the chain register, or reset
     - as above
   * - forward h0, forward code, forward loop taps, backward h0, backward
       code and LLR code gates
     - ``load_forward_h0``, ``load_forward_loop``, ``load_backward_h0`` or
       ``llr_load``, or reset
     - as above
   * - queue entry ``e`` gate (4)
     - segment end with the write pointer at ``e``, release with the read
       pointer at ``e``, or reset
     - as above
   * - queue pointer gate
     - segment end or release, or reset
     - as above

The bus checks start in the cycle after the first reset, and the gate checks
in the first reset cycle, so that a gate which misses the reset edge fails.
A run passes on ``BENCH PASS`` with no assertion message, and the counts of
all runs together must show, in every tile, each gate both opened and closed
and each bus both written and idle.

On the 1.4 RTL all twelve runs passed in 17 s::

   check                         loads     writes     resets         idle  misses
   forward loop taps gate         6542          0       1136       476322       0
   pending tap 2 gate             3676          0       1136       479188       0
   queue entry 3 gate             2370          0       1136       480494       0
   sample bus                        0      27080          0       456728       0
   tail bus 3                        0      67843          0       415965       0
   POWER ASSERTIONS PASS: 35 checks in each of 16 tiles over 12 runs

Changed copies
--------------

Each copy holds one fault, made by a line edit that must match exactly once.
A fault on a line inside a generate loop reaches every instance of the loop,
and the copy must then fail with the message of each instance. The copies
run the ``workload`` run only. All 31 failed with their messages, and the
target took 59 s with the assertion runs that it starts first. It also
feeds the counts of the ``workload`` run alone to the counts script, which
must fail, because that run never writes the scale code::

   power_counts_workload: fails as it should
   tile 0 pending code gate: no loads cycle in any run

To see which faults the locked bench would have caught alone, we also ran
its twelve runs on each copy without the assertions (a scratch run, not a
make target).

.. list-table::
   :header-rows: 1

   * - Fault
     - Assertion message
     - Locked bench runs that failed
   * - sample bus, metric, tail and reversal buses (4 copies) held open
     - ``... bus is not 0 without a write``
     - none
   * - sample bus opened on the tile's own beats alone, so row 3 is written
       as zeros
     - ``sample bus differs from the write data on a write``
     - all twelve
   * - metric buses opened for the next bank's slots
     - ``metric bus N differs from the write data on a write``
     - all twelve
   * - pending tap gates held open
     - ``pending tap N gate is open without a load or reset``
     - all twelve
   * - pending code gate held open
     - ``pending code gate is open ...``
     - all twelve
   * - captured set, forward h0, forward loop taps and backward h0 gates
       held open
     - ``... gate is open without a load or reset``
     - four to six of ``config``, ``saturation``, ``overrun``, ``random``,
       ``scale``, ``scale_hold``, ``scale_table``
   * - captured, forward, backward and LLR code gates held open
     - as above
     - ``scale``, ``scale_overlap``, ``scale_hold``, ``scale_reset``,
       ``scale_table``
   * - queue entry and pointer gates held open
     - as above
     - none
   * - pending tap gates without the reset term
     - ``pending tap N gate is closed on a load or reset``
     - ``overrun``, ``reset``
   * - pending code gate without the reset term
     - as above
     - ``scale_reset``
   * - queue entry and pointer gates without the reset term
     - as above
     - ``overrun``, ``reset``, ``scale_reset``
   * - captured, forward, backward and LLR gates of taps and codes without
       the reset term (8 copies)
     - as above
     - none
   * - queue pointer gate opened on segment ends alone
     - ``queue pointer gate is closed on a load or reset``
     - all twelve

On 14 of the 31 copies every run of the locked bench passed, so only the
assertions see those faults. The tap and code registers of the 1.4 RTL load
whenever their gate passes an edge, so a tap or code gate held open changes
the LLRs, and the bench sees it.

Proof against the folded RTL
----------------------------

The proof synthesizes the tile with the project's synthesis script and proves
the netlist against a reference with ``tools/equivalence.sh``: mode replace,
registers free, ``scan_en`` held at 0 and ``scan_out`` taken off both sides.
A pass means that every power-up of the netlist acts as some power-up of the
reference at the 330 functional outputs. Only exit 0 passes.

A single job on the 1.4 RTL did not decide. We then proved parts of the 1.4
RTL against the folded RTL to find what the prover cannot take in one job:

.. list-table::
   :header-rows: 1

   * - Netlist against the folded RTL
     - Result
     - Prover time
   * - folded RTL (da4e13e), as a check of the job
     - proved, 6,892 stores on each side
     - 10.1 s
   * - folded RTL whose pending taps keep their value through reset
     - not equal (exit 1), ``llr_out_data[0]`` differs in frame 423
     - 64.0 s
   * - 1.4 RTL (07c943b)
     - undecided (exit 2): no relation between the registers when the search
       used up its share at 710 s, 796 register inputs open
     - 711.7 s
   * - the same with the synthesis stages given as hints
     - undecided (exit 2), the same reason at 746 s
     - 749.1 s
   * - the 22 gates of the 1.4 RTL alone, no isolation
     - proved
     - 9.9 s
   * - isolation of the sample, metric and tail stores alone (332fa32)
     - proved
     - 102.2 s
   * - that isolation with the gates, without the reversal buffer's (fc1dfff)
     - undecided (exit 2), 40 inputs of the forward unit's G registers open
     - 603.0 s

The gates alone and the isolation of three stores alone prove, and the
prover gives up once isolated buses and the new gates come together. The
reversal buffer's isolation was not tried alone. Because a pass is a one-way claim (the
netlist acts as some state of its reference), proofs chain: if netlist B acts
as netlist A and A acts as the folded RTL, then B acts as the folded RTL.
``make equiv-rtl-fold`` therefore proves the 1.4 tile in three steps, each
netlist against the reference written from the netlist before it:

.. list-table::
   :header-rows: 1

   * - Step
     - Netlist
     - Reference
     - Result, 1.4 RTL
   * - 1
     - folded RTL with ``sample_store``, ``metric_store`` and ``tail_store``
       of ``rtl/``
     - folded RTL
     - proved, 101.0 s
   * - 2
     - step 1 with ``tap_control``, ``llr_scale``, ``tile_sequencer`` and
       ``mlse_tile`` of ``rtl/``
     - step 1's netlist
     - proved, 3.9 s
   * - 3
     - ``rtl/``
     - step 2's netlist
     - proved, 15.2 s
   * - own
     - ``rtl/``
     - ``rtl/``
     - proved, 12.4 s

Its bad copy, ``make equiv-rtl-fold-bad``, gives step 3 a netlist whose
pending tap gates have no reset term, and that job ends not equal (exit 1)
with ``llr_out_data[100]`` differing in frame 334 (18.3 s). On the folded RTL
the same three steps pass in 60 s.

The figures of this section's step table, of the assertion counts and of the
changed copies come from one call of all four targets from an empty
``build/power_checks`` on the 1.4 RTL (run ``power_checks_1_4``), which
passed in 4 min 51 s, synthesis included.

We also tried the open tools on the single proof: a miter of the two RTLs in
Yosys, with every register of one name on both sides compared, under
SymbiYosys k-induction. Its first base-case step was still unsolved after 25
minutes, and we stopped it. Nothing of it is kept.

Mutants
-------

We ran ``signoff run signoff/mlse_tile.toml -j 4 --only
lock,design,bench,coverage,mutants`` and the same for ``mlse_top`` on a
scratch worktree of the 1.4 RTL (runs ``groups_tile`` and ``groups_top``,
commit 07c943b). Every group passed at both levels, with the bench at 140
cycles of latency and 768 symbols per 56 cycles. The mutant groups took 203 s
and 365 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All mutants
     - Control mutants
   * - tile
     - 308 of 308
     - 185 of 186
     - 30 of 30
     - 15 of 20
   * - macro
     - 355 of 355
     - 207 of 208
     - 28 of 30
     - 17 of 20

The command's own proof of survivors could not run, because it cannot model
the clock gates' latches (``mutants/proofs/proof_model.log``). The branch
left uncovered at both levels is the implicit else of ``else if (released)``
in the queue entries' valid bits: the entry's gate now passes an edge only
on a booking, a release or a reset, so no cycle reaches it. The assertions
check exactly that the gate is closed in every other cycle.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Verdict
   * - tile 99
     - the forward h0 gate without its reset term
     - power and reset logic only: the forward h0 registers are loaded
       before their first use after a reset. The assertions kill it in all
       twelve runs (``forward h0 gate is closed on a load or reset``) while
       every run prints BENCH PASS (run ``mutant_99``)
   * - top 96
     - reversal writes enabled for backward indexes 56 to 63
     - power only: those indexes address slots 48 to 55, which no entry
       has, but the 1.4 RTL decodes them into bank 3 and opens its bus.
       The assertions kill it in all twelve runs (``reversal bus 3 is not 0
       without a write``) while every run prints BENCH PASS (run
       ``mutant_96``)
   * - tile 93, top 106
     - tail entry 26 or reversal entry 1 written whenever its slot is
       addressed
     - no output and no bus changes: an idle index never addresses these
       slots (the 1.3 record's tile 92 and top 102)
   * - tile 97
     - forward index not reset
     - no output changes: every use is qualified by a reset valid bit (the
       1.3 record's tile 97)
   * - tile 100
     - tail store read at backward index 8
     - no output changes (the 1.3 record's tile 99)
   * - tile 103
     - backward sample read enabled whenever the index is 9 or more
     - no output changes: an idle backward index is 0 or 7, so the read
       register loads only while the pass runs
   * - top 18, 27, 90
     - a scaler table bit that is 0 at every code, G saturating to -384,
       queue entry times not reset
     - no output changes (the 1.3 record's top 18, 23 and 90), and top 90
       is proved so below

Neither ``mutant_96`` nor ``mutant_99`` is a sign-off run: each is ``make
check-power-assertions`` on a copy of the 1.4 RTL with the survivor's change
in every tile.

For the other survivors we also tried the project's proof. Each change was
made in a scratch copy of the 1.4 RTL, in every tile, and its netlist was
proved against the unchanged RTL with ``tools/equivalence.sh`` (run
``mutant_proofs``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Result
     - Prover time
   * - top 90, queue entry times not reset
     - proved
     - 14.8 s
   * - tile 93, 97, 100 and 103, top 27 and 106
     - undecided (exit 2), no relation found
     - 432 to 555 s

The reasons for the undecided survivors and for top 18 are our reading of the
RTL, as in the 1.3 record. No test can kill a mutant that changes no output,
so none was written.

Not checked
-----------

- The assertions run on the RTL in the simulator, with the kit's clock gate
  replaced by the project's latch model (``checks/icg_model.v``). They judge
  each gate's enable pin before the edge, not the gated clock, and were not
  run on a netlist.
- The forward, backward and LLR conditions are the sequencer's own strobes.
  A strobe that is itself wrong is left to the locked bench. No such fault
  was tried here.
- The assertion files name the 1.4 RTL's wires and gate instances, so
  ``make check-power-assertions`` and ``make check-power-selftest`` fail to
  compile on the folded RTL, and ``make equiv-rtl-fold-bad`` cannot make its
  copy there.
- The proof is of the synthesized netlist of ``rtl/``, which is in turn
  proved against ``rtl/``. A single job from the 1.4 RTL to the folded RTL
  stays undecided.
- The reversal buffer's isolation stays only if its timing class keeps room
  at layout. If it is taken out, its four bus checks and its changed copy
  must leave the checks (35 checks become 31).
- The chain's middle steps are copies made of whole files, so a later change
  that moves a measure into another unit needs new step lists in
  ``checks/power_checks.mk``.
