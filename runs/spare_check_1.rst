Spare check, first runs
=======================

The spare check (``checks/spares.tcl``, ``make check-spares``) holds each
level's database to the record that the spare stage writes, and the project's
scan-shift, floorplan, utilization, SLVT and clock checks now skip exactly the
instances named ``spare_*``. We ran them three ways:

* on the 1.4 flow without spares (commit 1d971c0), to see that the changed
  checks still pass;
* on copies of that build's placed and routed tile and top with spare groups
  added by ``tests/cases/spare_copy.tcl`` (24 tile groups on a 16 um grid, 16
  strip groups every 50 um), to run every check at full size before the spare
  stage existed;
* on the tile built with the spare stage (commit 6fff797, merged at 7f9a908,
  checks at da19a9e), placed and routed.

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
     - tile with the spare stage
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
     - fails, no record (the strip has no spare stage yet)
   * - scan shift, tile and macro
     - pass, 6,725 and 108,068 flops
     - pass, 24 and 400 spare flops on no chain
     - pass, 24 and 384 spare flops on no chain
   * - floorplan, tile and top
     - pass
     - pass
     - pass
   * - utilization
     - 60.8%
     - 60.8%, 61.7% with 31 groups
     - 60.8%, 61.5% with the 336 spares (45.5 um2)
   * - SLVT share, tile
     - pass
     - pass, 336 spares not counted
     - 14.3%, 336 spares not counted
   * - clock at SS, TT and FF
     - pass
     - pass, 384 spare flops skipped
     - pass, 384 spare flops skipped, 430.1 ps at SS, skew 26.1 ps

The check takes about 1.4 s on the routed tile in the layout tool and 30 s in
OpenROAD, which reads the DEF and prints the same figures.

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
* On the copy of the routed top, strip groups lie up to 178 um from a
  free-clock root leaf, because the strip has few such leaves.
* A DEF cannot show dont_touch, and it writes FIRM and LOCKED alike as
  FIXED. ``make check-spares`` therefore reads the databases; the DEF path
  judges neither.

Not run
-------

Sign-off was not run, so no figure here uses its parasitics, and the spare
stage's effect on timing and power is not judged here. The top has no spare
stage yet, so ``check-spares-top`` fails on the missing record at that
commit, and the top's clock-net rule was seen only on the small case and on
a copy.
