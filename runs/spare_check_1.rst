Spare check, first runs
=======================

The spare check (``checks/spares.tcl``, ``make check-spares``) holds each
level's database to the record that the spare stage writes, and the project's
scan-shift, floorplan, utilization, SLVT and clock checks now skip exactly the
instances named ``spare_*``. We ran them three ways:

* on the 1.4 flow without spares (commits f32ceef to 1d971c0), to see that
  the changed checks still pass;
* on copies of that build's placed and routed tile and top with spare groups
  added by ``tests/cases/spare_copy.tcl`` (24 tile groups on a 16 um grid, 16
  strip groups every 50 um), to run every check at full size before the spare
  stage existed;
* on both levels built with the spare stages (merged at 335fd97), placed
  and routed.

Every run used the flow's own extraction (``mlse_tile.spef`` and the top's
``final.spef``), not sign-off's parasitics, because no sign-off run was made.
The logs are in the build folder (``build/checks``, ``build/spare_copy``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.4 flow, no spares
     - copies with spares
     - both levels with the spare stages
   * - spares, tile placed
     - fails, no record
     - fails on its own grid: g24 inside the footprint, 869 cells beyond
       20 um (the worst 37.7 um)
     - pass: 24 groups, 336 spares, 45.49 um2 (1.15% of 3,965.9 um2), the
       farthest cell 19.128 um, 40 footprint bins
   * - spares, tile routed
     - fails, no record
     - 1,206 cells beyond 20 um, as placed
     - pass: the farthest cell 18.765 um (``hold7869``), 39 footprint bins,
       54 free-clock root leaves
   * - spares, top
     - fails, no record
     - pass placed and routed, the widest strip step 50.0 um
     - pass placed and routed: 16 groups, 224 spares, the widest strip step
       50.3 um, 8 tile clock nets clear
   * - scan shift, tile and macro
     - pass, 6,725 and 108,068 flops
     - pass, 24 and 400 spare flops on no chain
     - pass, 24 and 400 spare flops on no chain
   * - floorplan, tile and top
     - pass
     - pass
     - pass
   * - utilization
     - 60.8%
     - 60.8%, 61.7% with 31 groups
     - 60.8%, 61.5% with the 336 spares (45.5 um2)
   * - SLVT share
     - pass
     - pass, 336 spares a tile and 224 in the top not counted
     - 14.3% tile, 14.2% macro, the same spares not counted
   * - clock at SS, TT and FF
     - pass
     - pass, 384 spare flops skipped
     - pass, 400 spare flops skipped; 428.6 ps and 31.2 ps of skew at SS,
       neighbour skew 5.8 ps at FF

The check takes about 1.4 s on the routed tile in the layout tool and 30 s in
OpenROAD, which reads the DEF and prints the same figures. ``make ci`` at
1b7d754 passed all 12 steps in 18 min 39 s with 4 threads, ``check-spares``
among the checks on the placed levels, and in the self-test 16 spare cases
that must fail and one that must pass.

Findings
--------

* The forward recursion is found by connectivity. The netlist is flat and
  only registers keep a unit name, so the check takes the 122
  ``u_forward_acs.*`` registers and every cell whose fan-out ends at their
  data pins alone: 5,086 cells and 607.5 um2 placed, 4,936 cells and
  591.9 um2 routed. The specification must state the same rule, or the
  stage and the check may draw different footprints.
* Drive alternates with the group number, but on the stage's grid 16 of 24
  groups have a nearest group of the same drive, so a neighbouring group
  often cannot buffer with the other strength. The check reports this and
  does not fail on it.
* 39 of the routed tile's 54 free-clock root leaves drive clock gates alone.
  The nearest leaf of 19 of the 24 groups reads 51 to 87 ps before the mean
  register latency of 215.3 ps at SS, so a used spare flop on it would be
  early, and the other five read within 2.4 ps of the mean. The nearest
  leaf lies 0.07 to 24.7 um from a group's clock gate.
* In the routed strip, groups lie up to 181 um from a free-clock root
  leaf, because the strip has ten such leaves. The nearest leaf of five
  groups feeds clock gates and reads 80 to 107 ps before the mean of the
  top's registers (394.9 ps at SS).
* Neighbour skew at the tile clock pins read 5.8 ps at FF and 8.7 ps at SS
  on the flow's parasitics with the spare stages, against 2.7 ps and 4.0 ps
  on the 1.4 layout with the same parasitics (the copy). It is within the
  10 ps limit at FF, but the cause is not traced here.
* A DEF cannot show dont_touch, and it writes FIRM and LOCKED alike as
  FIXED. ``make check-spares`` therefore reads the databases; the DEF path
  judges neither.

Not run
-------

Sign-off was not run, so no figure here uses its parasitics, and the spare
stages' effect on timing and power is not judged here. The top's
clock-net rule failed only on the small case; no real layout had a spare
near a tile clock net.
