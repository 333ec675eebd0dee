Release 1.5.1: overrun clear, a metal-only ECO on 1.5
=====================================================

Release 1.5.1 adds a clear of ``err_overrun`` to the configuration beat
(bit 67) and builds it from the strip's spare cells and new wires alone, on
the routed 1.5 macro. The 1.5 base layers, cells and places stay as they
are, and the tile is not changed.

Trial (``eco_trial_1_5_1``)
---------------------------

Before the patch was written, the clear's nets were routed on the routed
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
