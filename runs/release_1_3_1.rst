Release 1.3.1: the bench of 1.3 with every tile's LLR scale covered
===================================================================

Release 1.3.1 is commit 257b554. It has the layout of release 1.3 and a
bench that catches a scaler table fault in a single tile: the run
``scale_table`` has every tile deliver every LLR value from -31 to +31 in
both LLRs at every code, on a stream planned with the model ahead of the run
(``tests/cases/scale_table.hex``), and the macro ECO's sign-off
configuration names two such faults in tile 3 that it must catch
(``runs/bench_cases.rst``). No RTL, constraint, layout script or design
figure changed.

One call of ``make signoff SIGNOFF_ARGS=--release RUN=release_1_3_1`` in a
clean clone of that commit, from an empty ``build/``, built release 1.2 at
both levels, then the tile ECO and the macro ECO, and ran the whole sign-off
on all four configurations on the release bars. It started at 08:25 and
ended at 09:51 (1 h 26 min on 15 cores, with two power analyses of four
threads each beside it)::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mlse_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlse_top_eco: 32 passed; not applicable: antenna, rebuilt
    make eco-levels: both ECO levels signed off, every own check passed
    make signoff: every level signed off, every own check passed

In the same call every own check passed on both releases, the project's own
equivalence proof of the ECO'd tile against the patched RTL ended
``EQUIVALENT (exit 0)``, both hand-off folders were built, and the array
trial with its routed column passed on each. The lock check passed at all
four configurations, with none of the six locked files missing or changed.
The ECO hand-off's ``MANIFEST`` names release 1.3.1, the
ECO, commit 257b554, this run and the four verdicts.

What differs from release 1.3
-----------------------------

We compared this run's outputs with those of ``release_1_3`` file by file.

* The final DEF, GDS and netlist of both levels of both releases, and the
  Liberty views of the ECO levels, are byte for byte those of 1.3. In the
  hand-off folder only the SPEF files differ, in their date line alone.
* Every figure of the four sign-off reports equals 1.3's, except the time
  that the RTL simulation took. Every log of the own checks (flat timing,
  clocks, Liberty agreement, scan shift, reset, pins, floorplan, SLVT,
  utilization) equals 1.3's once dates and run times are taken out, and so
  does the log of the routed column.
* The bench of both ECO configurations has 12 runs instead of 11 (15 bench
  items instead of 14). The macro ECO's fault check now runs, and caught both
  of its faults with ``scale_table``::

      table_minus_3_tile_3  caught by bench:run/test=scale_table: MISS cycle 155: LLR segment 3 beat 0, symbol 13 (stream symbol 165) expected 0be got 0bc
      table_minus_19_tile_3 caught by bench:run/test=scale_table: MISS cycle 212: LLR segment 19 beat 1, symbol 3 (stream symbol 939) expected b6d got 965

* The mutant draws give what 1.3 gave: tile ECO 30 of 30 and 17 of 20,
  macro ECO 28 of 30 and 16 of 20, with survivor 18 of the macro (a table
  bit of tile 3 that is 0 at every code) still standing and listed in
  ``runs/mutants.rst``.

Every other figure of ``release_1_3`` therefore stands for 1.3.1 as
recorded there.

CI time
-------

``.ci/run`` on clean clones, by step, in seconds. The first two runs shared
the machine with other work (four analyses reading files in the first, two
power simulations of four threads in the second). The third started on an
idle machine with nothing else of ours running, and still took the longest,
so the spread between runs (about 10%) is larger than what the new run
adds. The last commit differs from 257b554 only in records and power
scripts that CI does not run.

.. list-table::
   :header-rows: 1

   * - Step
     - e4b78c3 (1.3)
     - 257b554 (1.3.1)
     - 7526450 (1.3.1 and its records), idle
   * - ``ci-bench-tile-eco`` (bench, coverage, mutants)
     - 125
     - 124
     - 148
   * - ``ci-bench-top-eco``
     - 363
     - 344
     - 391
   * - ``check-scale-table``
     - none
     - under 1
     - 1
   * - whole ``.ci/run``
     - 1,130
     - 1,128
     - 1,240

The bench builds in about the time it took before ``scale_table`` (the
bench group of the tile ECO 36 s before, 36 and 44 s after), where
``scale_values`` had made it 485 s. The whole run stays near the 20 minute
aim: 18.8 minutes before, 18.8 and 20.7 minutes after.

What was not run
----------------

* Flat timing at TT and the path classes of the 1.2 tile are not part of
  ``make signoff``, as in 1.3.
* DRC is judged on the windows that sign-off draws, LVS traces metal to pins
  only, and IR is static with ideal supplies, as in 1.3.
