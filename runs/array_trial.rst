Array trial: five instances from the hand-off folder
====================================================

The chip team arrays ``mlse_top`` from the hand-off folder alone. We tried
that with two scripts that read nothing but a copy of the folder, in an empty
directory, and the kit's own LEF and Liberty files: ``checks/handoff_folder.py``
checks what the folder holds, and ``checks/array_trial.tcl`` places five
instances as one lane's column and times the ports of one of them through the
views. ``make array-trial`` and ``make array-trial-bad`` run them after ``make
handoff``, and ``make signoff`` runs both.

The run below used the hand-off folder of ``signoff_3`` (built at 3faaecc in
the same build as that sign-off run), with the scripts as committed with this
record. Each script took under two seconds.

Stacking
--------

The first version of the trial stacked the five instances at abutment, as a
column of macros is usually drawn. Their shapes are clear of each other there
(588 pairs of pin and obstruction shapes on one layer near a neighbour, none
overlapping), but every south pin of the upper four instances then faces the
obstruction of the instance below, and the chip has no way to reach ``clk``,
``rst_n``, ``scan_en``, ``err_overrun`` or the scan ports. The abstract
obstructs every layer over the outline, so a south pin can only be reached
from below the macro::

    array: 5 rows of mlse_top, 875.232 x 159.840 um, pitch 159.840 um, channel 0.000 um
    overlaps: 3445 shapes, 588 pairs on one layer near a neighbour, 0 overlapping
    fault: south pin clk of row_0 faces row_1 obstruction on LVTN within 0.500 um

The trial now requires a free strip of 0.5 um under every south pin and stacks
at the pitch of the integration notes, 159.840 um plus a channel of 8.640 um
sized for all 134 south nets on the chip's M4 and M6 tracks at half use. The
design review lists the case as A1. The run at abutment is kept as a bad input
of ``make array-trial-bad``.

Results
-------

::

    array: 5 rows of mlse_top, 875.232 x 159.840 um, pitch 168.480 um, channel 8.640 um
    south pins: 670 in 5 rows, 0 with no free access from the south
    in_* line: 650 pins at x 0.000..0.084 um
    out_* line: 965 pins at x 875.148..875.232 um
    matched offsets: 1615 pins in 5 rows against the pin order, base 15.120 um, worst offset mismatch 0.000 um
    view SS: 459 of 459 ports with a pin, 130 of 130 in_* with setup and hold, 193 of 193 out_* with clock to output
    insertion SS: 390.2 to 442.7 ps, chip registers at 416.4 ps
    insertion TT: 294.4 to 336.0 ps, chip registers at 315.2 ps
    insertion FF: 237.6 to 276.6 ps, chip registers at 257.1 ps
    ARRAY TRIAL PASS: 5 stacked instances, views at SS, TT, FF, port budgets met

The timing part puts a kit flop (DFFHQNx1, LVT) on every ``in_*`` and
``out_*`` pin of one instance, clocks those registers at the middle of the
view's insertion, and gives each wire between them and the macro the outside
share of the port budget as an assigned delay (445 ps in, 555 ps out at
maximum, 0 at minimum). Cells and other wires get 5% derates, the views' check
arcs none, and the clock 33 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Check
     - Paths
     - Worst slack
   * - ``in_*``
     - SS
     - setup
     - 130
     - 253.5 ps
   * - ``out_*``
     - SS
     - setup
     - 193
     - 212.6 ps
   * - ``in_*``
     - FF
     - hold
     - 130
     - 77.6 ps
   * - ``out_*``
     - FF
     - hold
     - 193
     - 27.6 ps

The slack is pessimistic by the chip register's own clock-to-output on the
input side and its setup time on the output side, since both come on top of
the budget. With an ideal clock the timing engine moved the macro's clock pin
by the view's minimum insertion for setup and its maximum for hold, which read
about 52 ps optimistic at SS setup and 39 ps at FF hold, so the trial
propagates the clock.

The hand-off check found all 19 files in the manifest, the macro's GDS with
its 166 cells below the top and no cell left undefined, its outline equal to
the abstract's, and both SDC files free of ``source`` and ``read_sdc``. It
printed that the macro is not signed off, from the MANIFEST line of
``signoff_3``.

Bad inputs
----------

``make array-trial-bad`` passes only where each check fails on its bad
input::

    fail  mlse_top.gds layout: cell mlse_spare_cell is referenced but not defined
    fault: straight bus: in_data[64] of row_0 lies 0.048 um north of its pin-order offset
    fault: south pin clk of row_0 faces row_1 obstruction on LVTN within 0.500 um

Not checked
-----------

- No chip wire was routed. The channel is sized by track count, not by a
  router, and the straight buses are judged by pin place alone.
- Only one instance was timed. The five are identical, so the others differ
  only by the chip's own clock and wires.
- The trial times the functional mode only. The scan, reset and clock ports
  are checked for a pin in each view, not for their arcs, and are not timed
  at the chip.
