Release 1.5.1: overrun clear, a metal-only ECO on 1.5
=====================================================

Release 1.5.1 adds a clear of ``err_overrun`` to the configuration beat
(bit 67) and builds it from the strip's spare cells and new wires alone, on
the routed 1.5 macro. The 1.5 base layers, cells and places stay as they
are, and the tile is not changed. Release 1.5.1 is commit 65a09fc, released
by the run below. The pictures ``mlse_top_eco_1_5_1.png`` (the strip's west
half) and its ``_west`` and ``_flag`` close-ups show the rerouted nets over
the 1.5 cells, with the other wires hidden.

Trial (``eco_trial_1_5_1``)
---------------------------

Before the patch was committed, the clear's nets were routed on the routed
1.5 macro of the release run (``release_1_5``, commit 51577c2) through the
spares that the change table ``eco/overrun_clear.tsv`` names, by the ECO's
own route stage (``flow/top_eco/route.tcl``): every net that the table does
not touch was made special with its wires copied, so that the router could
not move it, and only the 16 touched nets were routed. Their wiring was
then spliced into the 1.5 DEF. The table decodes the clear in group g01 at
the west end, beside the input register (``input_valid_q`` and
``input_type_q`` at x = 36 um, ``input_data_q[67]`` at x = 15 um):

* ``spare_g01_nor2`` takes the two flops' QN, so its output is high on a
  configuration beat;
* ``spare_g01_inv`` turns bit 67's QN back to its value;
* ``spare_g01_nand2`` gives the clear, inverted;
* the buffers of g03, g05 and g07 carry it east, about every 100 um;
* ``spare_g08_oa21`` (x = 376 um, A2 left on its tie, so Y = A1 and B) holds
  ``overrun_q`` unless cleared, and the flag's OR5 takes its output on the
  pin that ``overrun_q`` drove.

Two trials were routed, with the same table:

.. list-table::
   :header-rows: 1

   * - Routing layers allowed
     - Layers taken
     - Router markers
   * - M2 to M5
     - M2 to M5 (M5 on one net, ``eco_clear_n_1``)
     - 56, all VDD to VSS on M8, the same 56 as 1.5's final report
   * - M2 to M4
     - M2 to M4, with V1 to V3
     - the same 56

The router kept to the layers allowed in both trials and left no marker on
any new wire, so the ECO takes M2 to M4 and holds M5 and above. The GDS of
the second trial, compared with 1.5's layer by layer and flat
(``flow/top_eco/masks.py``), differs on seven layers and on no other::

    changed  M1: 39 shapes added, 28 removed, of 1319275
    changed  M2: 159 shapes added, 120 removed, of 3246593
    changed  V1: 39 shapes added, 28 removed, of 12764941
    changed  V2: 52 shapes added, 28 removed, of 2252285
    changed  M3: 121 shapes added, 66 removed, of 3041551
    changed  V3: 17 shapes added, 6 removed, of 1029097
    changed  M4: 27 shapes added, 11 removed, of 1396956

M1 changes only by the enclosures of the V1 cuts that land on the spares'
and flops' pins and of those that the tie wires give up; no M1 wire is
drawn. The markers
on M8 are the router's reading of the power straps and are in 1.5's report
too; sign-off's DRC deck passes them in 1.5.

Timing was read with the flow's own extraction and the tile's Liberty views
(``flow/top_eco/timing.tcl``), on the ECO and, by the same script, on the
1.5 macro:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.5
     - Trial (M2 to M4)
   * - Clear, setup at SS (func), ``input_type_q`` to ``overrun_q/D``
     - none
     - +349.9 ps
   * - Clear, setup at SS (shift)
     - none
     - +9349.9 ps
   * - Flag's hold loop at FF, ``overrun_q`` through the OA21
     - +105.5 ps (without the OA21)
     - +105.5 ps
   * - ``scan_en`` to ``overrun_q/SE``, hold at FF (shift)
     - +10.3 ps
     - +10.0 ps
   * - Macro, worst setup at SS (func)
     - +96.8 ps (``scan_out[64]``)
     - +96.7 ps
   * - Macro, worst hold at FF (func and shift)
     - +9.5 ps (``tag_valid_q/SI``)
     - +9.5 ps

The clear's path takes 560 ps from the input register's clock pin to the
flag's D pin::

    433.6  input_type_q$_SDFF_PP0_/CLK
    528.6  input_type_q$_SDFF_PP0_/QN (SDFHx1)
    553.2  spare_g01_nor2/Y (NOR2x1)
    623.3  spare_g01_nand2/Y (NAND2x1)
    700.9  spare_g03_buf/Y (BUFx2)
    779.1  spare_g05_buf/Y (BUFx2)
    846.5  spare_g07_buf/Y (BUFx2)
    894.3  spare_g08_oa21/Y (OA21x2)
    928.8  _06941_/Y (OR5x1)
    993.8  overrun_q$_SDFFE_PP0P_/D
    349.9  slack (MET)

The path closes combinationally with 350 ps to spare, so the clear is taken
at the end of cycle C + 1 for a beat on the pins in cycle C, as planned, and
no spare flop is used. The ``scan_en`` hold path onto the flag is not on the
change (the table touches the flag's D side only); its 0.3 ps comes from
the new wires' coupling in the extraction. These figures rest on the
flow's extraction, not on sign-off's; sign-off's figures of the ECO'd macro
are in the release section below.

Release run (``release_1_5_1``)
-------------------------------

One call of ``make signoff SIGNOFF_ARGS=--release RUN=release_1_5_1`` in a
clean clone of commit 65a09fc, from an empty ``build/``, built 1.5 at both
levels, ran the whole sign-off of the tile and the 1.5 macro on the release
bars with every own check of 1.5, and then built and checked 1.5.1 on the
routed 1.5 macro (``make eco-levels``). It started at 08:40 and ended at
10:05 (84 min on 15 cores), with a CI run beside it for its first
16 minutes. Its verdicts::

    SIGNOFF PASS mlse_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS mlse_top_eco: 32 passed; not applicable: antenna, rebuilt
    SPARES PASS: 16 groups, 224 spares, 7 used as eco/overrun_clear.tsv gives
    equivalence: mlse_top proved equal to its RTL
    make eco-levels: the ECO'd macro signed off, every own check passed
    make signoff: every level signed off, every own check passed

The ECO'd macro's final DEF and GDS came out equal byte for byte to those of
the recorded run ``record_1_5_1`` (a run of sign-off with ``--record`` on
the same 1.5 build), and every sign-off figure was equal but the
simulation time. Its figures against 1.5:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (``release_1_5``)
     - 1.5.1 (``release_1_5_1``)
   * - cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0 (targets 0)
   * - nets rerouted
     - none
     - 16 (target at most 16)
   * - frozen kinds and held layers
     - none
     - ports, base layers, placement, clock tree, pins, pin order, outline,
       and M5, V4, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
   * - setup, worst at SS (func), sign-off's extraction
     - +106.0 ps
     - +106.0 ps
   * - hold, worst (shift, FF), ``scan_en`` to ``overrun_q/SE``
     - +6.6 ps
     - +6.3 ps
   * - hold at FF (func)
     - +9.5 ps
     - +9.5 ps
   * - flat timing, all paths: setup at SS, hold at FF (func, shift)
     - +30.1, +9.5, +8.3 ps
     - +30.1, +9.5, +8.0 ps
   * - clock insertion SS / TT / FF, skew SS / TT / FF
     - 419.4 / 317.4 / 260.4, 29.6 / 21.8 / 22.5 ps
     - the same
   * - neighbour skew at the tile clock pins, FF (SS)
     - 5.3 ps (7.6 ps)
     - the same
   * - IR drop at TT, VDD / VSS
     - 0.82% / 0.65%
     - 0.82% / 0.65%
   * - SLVT share, macro
     - 1.9%
     - 1.9%
   * - Liberty views against flat, widest gap, tile / macro
     - 1.7 / 2.4 ps
     - the same
   * - power at TT, sign-off's check
     - 112.90 mW
     - 112.90 mW
   * - wire length of the top, M2 / M3 / M4
     - 4,054 / 16,900 / 15,700 um
     - 4,328 / 16,915 / 15,837 um
   * - array trial, setup at SS / hold at FF through the views
     - +122.8 / +33.1 ps
     - the same
   * - bench, mutants (all, control), faults of the clear
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20; 10 of 10 faults caught

The macro's worst hold moved by 0.3 ps. Its path, from the ``scan_en`` pin
through ``hold1509``, ``port_buffer714`` and ``hold2183`` to the scan
enable of ``overrun_q``, holds none of the 16 touched nets, and its cells
and wires are those of 1.5; the move comes from the coupling of the new
wires in the extraction. The same path read +10.3 ps before and +10.0 ps
after with the flow's extraction in the trial.

The ECO's own checks all passed on the ECO'd macro: the spare check on the
change table (``SPARES PASS: 16 groups, 224 spares, 7 used as
eco/overrun_clear.tsv gives``, and the tile's 31 groups as in 1.5), scan
shift through every chain, four-state reset on the patched RTL, pins,
floorplan, SLVT, utilization, flat timing, clocks and Liberty agreement in
both modes at every corner. The project's proof of the ECO'd netlist
against the patched RTL passed, and failed as it should on the 1.5 netlist,
on a copy with bit 67 taken uninverted (both at ``err_overrun``) and on a
proof cut short (undecided). The hand-off folder ``build/handoff_eco``
names::

    release 1.5.1
    eco overrun clear, a metal-only change on release 1.5
    spares spare_g01_inv spare_g01_nand2 spare_g01_nor2 spare_g03_buf spare_g05_buf spare_g07_buf spare_g08_oa21
    masks M1 M2 V1 V2 M3 V3 M4
    commit 65a09fcab00f77adfd6212b5b7b0b11ced64f681
    run release_1_5_1
    signoff mlse_top_eco SIGNOFF PASS mlse_top_eco: 32 passed; not applicable: antenna, rebuilt (release bars, signoff 1.6d)

and its array trial and routed column passed, while a copy without the
ECO'd macro's verdict failed the hand-off check.

Masks
-----

The masks that change are M1, V1, M2, V2, M3, V3 and M4, by the
comparison of the 1.5 and 1.5.1 GDS (``build/top_eco/masks.txt``)::

    changed  M1: 39 shapes added, 28 removed, of 7771
    changed  M2: 160 shapes added, 121 removed, of 37889
    changed  V1: 39 shapes added, 28 removed, of 708333
    changed  V2: 52 shapes added, 28 removed, of 44909
    changed  M3: 121 shapes added, 66 removed, of 58799
    changed  V3: 17 shapes added, 6 removed, of 28649
    changed  M4: 27 shapes added, 11 removed, of 43628

M5 to M9 and V4 to V8 are held by the frozen check and are the same in the
GDS comparison. The base layers are those of 1.5.

Not run or not checked
----------------------

* No spare flop or clock gate was used, so the frozen table needs no
  ``except`` entry and the spare plan's rule for a used flop stays untried.
* The bench's ``random`` run drops no segment, so its cycle-by-cycle flag
  check covers clears of a low flag only; the ``overrun`` run carries every
  timing case. The fault in which the clear takes reset's place is caught
  by two rounds only.
* Sign-off's mutant draw on the patched RTL put no mutant inside the
  clear's logic; the ten faults of the clear stand for that, and CI runs
  them in place of the draw.
* Masks are counted by drawn shapes, so an enclosure inside an existing pin
  counts M1 as changed.
