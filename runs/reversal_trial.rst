Reversal trial: room for the LLR scaler
=======================================

Before choosing the scaler's form we timed the path that it lengthens on the
routed release 1.2 tile. The path runs from the LLR unit's minimum registers
through the subtraction and saturation of each bit LLR, then fans out through
buffers and inverters to the 48 reversal buffer entries of that bit. It ended
in no class of the path-class table, whose LLR class stops at the minimum
registers.

We added a ``reversal_write`` class to ``flow/tile/path_classes.tcl`` (from
``u_llr_unit`` clock pins to ``u_reversal_buffer`` data pins) and ran it on
``6_final.odb`` of the release 1.2 tile, rebuilt from 9b7239a, at SS with
propagated clocks and the layout tool's extraction at 1.000 ns. The other
classes read exactly as in ``release_1_2``.

.. list-table:: Worst setup slack by class on the routed 1.2 tile, 1.000 ns, SS
   :header-rows: 1

   * - Class
     - Worst, ps
     - Endpoints
     - Failing
   * - forward step, tail half
     - +32.7
     - 40
     - 0
   * - forward step, ACS half
     - +48.6
     - 32
     - 0
   * - LLR unit
     - +153.2
     - 32
     - 0
   * - reversal writes
     - +149.7
     - 576
     - 0

The worst reversal path::

   u_llr_unit.msb_one_q[0]$_DFF_P_/QN (SDFHx1)        303.3
   subtraction, five FAx1 carries and a MAJx2         657.1
   saturation (OA33x2, INVx2, AO331x1)                825.2
   inverter pair (INVx2, INVx1_SL)                    900.4
   BUFx2 to 22 entries                                979.1
   u_reversal_buffer.gen_entry[1].value_q[10] D       987.8  slack +149.7

What it decided:

* The scaler stays combinational between the saturation and the fanout tree,
  because a scaler of a few gate levels fits in 150 ps and a register there
  would cost a cycle of latency (see the specification, section LLR scale).
* The scaler is mapped for delay from the LLR bits' real arrival, so that the
  code, which is a register, selects among precomputed products and the LLR
  bits see only a few levels.
* The ECO must cut each LLR bit at its saturation gate, above the inverter
  pairs and buffers, and move that whole tree to the scaler's output.
