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
