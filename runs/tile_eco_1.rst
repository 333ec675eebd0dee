Tile ECO 1: the LLR scale on the routed 1.2 tile
================================================

Release 1.3 adds the LLR scale to the routed 1.2 tile as a functional ECO.
``make tile-eco`` synthesizes the added logic alone, edits a copy of the 1.2
tile's ``6_final.odb`` with ``flow/tile_eco/eco.tcl``, and runs the 1.2 final
stage, extraction, GDS and views on the result in ``build/tile_eco``. We ran
it at f5b3ec5 on the 1.2 tile of ``base12``. A fresh 1.2 build at 4 threads
gave the same final DEF, byte for byte, and the ECO on it gave the same DEF,
netlist, GDS, LEF and views (the SPEF differs in its date line only).

Scaler form
-----------

The scale logic (``flow/tile_eco/scale_logic.v``, which decodes the five load
enables from the QN outputs of the kept registers and holds ``u_llr_scale``)
is synthesized with the LLR bits arriving as late as they leave their
saturation gates on the routed 1.2 tile, 867 ps after the edge at worst (bit
4), their signs about 200 ps earlier. The rule as first written (absolute
value, product, rounding, negation) mapped to three carry chains, about 350
ps behind the LLR bits by the estimate, and no setting of the synthesis
changed that. ``llr_scale`` now scales every one of the 64 LLR values at the
current code from the code copy alone and lets each LLR select its own. The
function is the same: all 4 codes against all 4,096 values of both LLRs agree
with the first form in simulation, and the statements of the rule are kept
word for word, so the scale faults of the sign-off configuration still find
their lines. Synthesis then puts four levels behind the LLR bits.

The trial of ``reversal_trial`` gave +149.7 ps for the reversal writes, but
that is the worst single path. Each scaled bit depends on all six bits of
its LLR, so the latest LLR bit of a word meets the slowest tree of that word.
Bit 4 leaves at 867 ps and the tree of bit 2 needs its input at 963 ps, which
leaves 96 ps for the scaler and its wires. The scaler takes about 150 ps, so
the ECO's repair also gives the LLR trees larger cells, as the plan allowed.

Cuts
----

Each bit was traced from its 48 reversal buffer entries up through buffers
and inverters to its driver. For ten bits the driver's net leads to the
entries alone, so the driver moved to a net of its own into the scaler and
the scaler drives the old net with its whole tree. The sign bits (5 and 11)
also feed the LLR unit's own saturation gates, so only the branch that leads
to the entries alone moved, and the driver keeps its other loads. Every moved
branch carries its bit uninverted.

===  ======================  ==============================================
Bit  Driver                  Moved to the scaled bit
===  ======================  ==============================================
0    ``_22145_`` OR3x1        net ``_09054_`` and its tree
1    ``remap2702`` AO21x2     net ``_09056_``, 16 entries and a BUFx4 tree
2    ``_22149_`` AO21x1       net ``_09058_`` and its tree
3    ``_22150_`` AO21x1       net ``_09059_`` and its tree
4    ``_22152_`` AO331x2      net ``_09061_``, 12 entries and a BUFx6f tree
5    ``_22134_`` FAx1 SN      the inverter pair from ``rebuffer2652``
6    ``_22178_`` OR3x1        net ``_09093_`` and its tree
7    ``_22180_`` AO21x2_SL    net ``_09095_``, 18 entries and a BUFx4f tree
8    ``_22182_`` AO21x1       net ``_09097_`` and its tree
9    ``_22183_`` AO21x1       net ``_09098_`` and its tree
10   ``_22186_`` AO331x1      net ``_09101_`` and its tree
11   ``_22168_`` FAx1 SN      the inverter pair from ``rebuffer2654``
===  ======================  ==============================================

Added cells and flops
---------------------

The ECO added 385 cells, 311 from synthesis and 74 from its timing repair:

=============  ==========  ======  =====
Kind           Synthesis   Repair  SLVT
=============  ==========  ======  =====
flops          10          0       0
logic gates    224         0
inverters      77          2
buffers        0           72
all            311         74      298
=============  ==========  ======  =====

The ten flops carry the names that the whole patched tile's synthesis gives
them (``u_llr_scale.pending_q[0]$_SDFFE_PP0P_`` and so on), which
``make synth-tile-eco-logic`` checks. Their enables are muxes of their own,
as the taps' are, and no 1.2 clock gate has one of their enables, so each
hangs on the nearest leaf of the ungated tree, stands by that leaf's nearest
flop, and follows it in its chain:

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf
     - Chain
     - Position
     - Behind
   * - ``llr_q[1]``
     - ``clknet_leaf_25_clk``
     - 0
     - 1194
     - ``u_tile_sequencer.back_llr_t_q[4]``
   * - ``llr_q[0]``
     - ``clknet_leaf_25_clk``
     - 0
     - 1197
     - ``u_tap_control.forward_h0_q[4]``
   * - ``pending_q[0]``
     - ``clknet_leaf_32_clk``
     - 1
     - 402
     - ``u_tap_control.captured_q[26]``
   * - ``captured_q[1]``
     - ``clknet_leaf_32_clk``
     - 1
     - 409
     - ``u_tap_control.captured_q[27]``
   * - ``captured_q[0]``
     - ``clknet_leaf_32_clk``
     - 1
     - 414
     - ``u_tap_control.tail_taps_q[13]``
   * - ``pending_q[1]``
     - ``clknet_leaf_32_clk``
     - 1
     - 415
     - ``captured_q[0]``
   * - ``forward_q[0]``
     - ``clknet_leaf_39_clk``
     - 1
     - 448
     - ``u_tap_control.tail_taps_q[12]``
   * - ``forward_q[1]``
     - ``clknet_leaf_39_clk``
     - 1
     - 449
     - ``forward_q[0]``
   * - ``backward_q[0]``
     - ``clknet_leaf_39_clk``
     - 1
     - 457
     - ``u_tap_control.tail_taps_triple_q[8]``
   * - ``backward_q[1]``
     - ``clknet_leaf_39_clk``
     - 1
     - 459
     - ``u_tap_control.tail_taps_q[6]``

The chains hold 1,711, 1,704, 1,682 and 1,628 flops (1,709, 1,696, 1,682 and
1,628 in 1.2). ``make check-scan-shift-tile-eco`` shifted them through the
ECO'd netlist::

    SCAN SHIFT PASS: 4 chains, 6725 flops

Placement and routing
---------------------

Every 1.2 cell was locked while the added cells were legalized into free
sites, at most 10.1 um from where their nets drew them. Fill was taken out
first and put back where it stood, but where an added or changed cell stands
now. The ECO itself routed 499 nets again: the nets of the added cells, the
1.2 nets that lost a pin, and those of each repair round. The router left no
violation.

The repair held and locked every 1.2 cell but the 40 buffers and inverters
of the moved trees, and repaired setup on the extracted wires in rounds, each
routed again (cells sized counts added cells too):

=====  ====================  ==================================
Round  Worst setup, router   Changes
=====  ====================  ==================================
0      -521.9 ps             (sign bit 11 driving 16 pins, 403 ps)
1      +1.3 ps               2 input buffers, 121 cells sized
2      +31.3 ps              72 buffers, 195 cells sized
=====  ====================  ==================================

The worst path now runs through bit 1::

    _22149_/Y (AO21x1)                  791.8
    scale_303 ... scale_444 (OAI22x1)  1054.1   scaler and its buffers
    rebuffer1636 (BUFx12f_SL)          1093.2
    u_reversal_buffer.gen_entry[1].value_q[1] D    slack +31.1

The whole ECO, from the patched sources to the views, took 73 s
(``make tile-eco`` on the fresh 1.2 build).

Timing and sign-off
-------------------

.. list-table:: Path classes of the routed tile, router extraction, SS (``make path-classes-tile-eco``)
   :header-rows: 1

   * - Class
     - 1.2 tile
     - ECO'd tile
   * - forward step, tail half
     - +32.7
     - +32.7
   * - forward step, ACS half
     - +48.6
     - +39.8
   * - other forward registers
     - +46.7
     - +37.8
   * - reversal writes (576 endpoints)
     - +149.7
     - +31.1

The forward classes lost about 9 ps although no cell of theirs changed. Their
worst paths now start at ``u_forward_acs.start_q[0]``, and the difference is
in wires that the router moved to make way (traced in ``timing_shifts_1_3``).

The whole sign-off of ``mlse_tile_eco`` (``make signoff-tile-eco``, -j 4, 21
minutes, in ``build/signoff/mlse_tile_eco``) passed every check but ``record``, which has no row for the new
configuration until a run with ``--record``::

    PASS  frozen       6 of 6 items passed, 69 s
    PASS  slack        30 of 30 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 342 s
    PASS  bench        14 of 14 items passed, 867 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 166 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mlse_tile_eco (not signed off): 29 passed; failed: record

The whole run again with ``--record`` (``make signoff-tile-eco
SIGNOFF_ARGS=--record``, 25 minutes) gave the same figures, wrote them to
``runs/signoff.csv`` and passed::

    PASS  faults       6 of 6 items passed, 198 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlse_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

The bench ran the patched bench of the release 1.3 sources, 14 of 14 items,
and the same runs passed on the synthesized and the final netlist (gatesim),
with mutants and coverage on the patched RTL.

.. list-table:: Sign-off figures, 1.2 tile (``base12``) and ECO'd tile
   :header-rows: 1

   * - Figure
     - 1.2
     - ECO
   * - setup slack, func, SS / TT / FF
     - +45.6 / +101.9 / +132.8 ps
     - +45.5 / +102.5 / +133.1 ps
   * - hold slack, func, SS / TT / FF
     - +21.7 / +17.1 / +9.7 ps
     - +21.8 / +17.1 / +9.7 ps
   * - clock latency, skew, port skew, SS
     - 218.2, 16.5, 8.5 ps
     - 218.3, 15.3, 7.9 ps
   * - placed cells, cell area, utilization
     - 21,922, 4,265.1 um2, 66.0%
     - 22,307, 4,311.2 um2, 66.7%
   * - SLVT share (taps, fill and decap left out)
     - 3.95% (867)
     - 5.04% (1,121)
   * - power at TT, workload
     - 8.27 mW
     - 8.44 mW
   * - IR drop, share 0.5%
     - 0.23%
     - 0.21%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The ECO's own proof (``make equiv-tile-eco``) of the final netlist against
the patched RTL ended ``Verdict: EQUIVALENT (exit 0)``, with registers free
and ``scan_en`` at 0. A copy of the final netlist with one AND2 of the scaler
made an OR2 ended ``NOT-EQUIVALENT (exit 1)``.

Frozen check and the ECO's bounds
---------------------------------

The frozen check takes the routed 1.2 tile as its start and keeps placement,
clock tree, pins, pin order and outline. Pins, pin order and outline reported
no change. Placement reported the 21 tree cells that the repair moved, and
the clock tree the ten new flops. These are its exceptions, with one reason:
the flops are new sinks of the ungated tree, and the tree cells took larger
cells to make up the scaler's delay and no longer fitted in their sites. All
40 tree cells were resized, each to an SLVT cell (19 in place), and no 1.2
cell was removed.

===============  ======  =====  ===========================================
Figure           Trial   Bound  Derivation
===============  ======  =====  ===========================================
cells_added      385     430    311 synthesized, 1.5 times the repair's 74
cells_removed    0       0      the ECO removes no 1.2 cell
cells_resized    40      40     only the 40 tree cells are free to change
cells_moved      21      40     the same
nets_rerouted    900     1,100  at most 600 nets of the ECO's own, and the
                                router moved 0.8 neighbours for each (401
                                for 499)
===============  ======  =====  ===========================================

The make rules' own checks were each seen to fail once: the flop names of
the logic's synthesis against a register record with one name changed, and
the ECO'd abstract against one with a pin moved by 48 nm.

Not checked
-----------

- The 1.2 release run does not build or sign off the ECO. ``make signoff``
  still ends at the 1.2 levels, and the macro ECO is not part of this run.
- The scan shift check ran on the tile alone. The macro's chains through
  ECO'd tiles wait for the macro ECO.
- The cause of the 9 ps that the forward classes lost.
- The sign-off configuration has no exception for the forty tree cells
  resized in place, because the kept kinds do not report a size.
