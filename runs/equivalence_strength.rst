Strength of the tile's equivalence proof
========================================

CI proves the tile's netlist after global placement equal to the RTL with
``tools/equivalence.sh``. The register names of the reference and of the
placed netlist differ, so we asked whether a pass covers the registers'
next-state functions, or only the outputs with the registers cut free.

We took ``build/tile/2_place_global.v`` from a clean build at 72d42b0 (21,631
instances, 1,301 of them tap cells) and made a copy with one gate of the
forward loop changed. The loop is every combinational cell on a path from a
``u_forward_acs.alpha_q`` register back to the D pin of one. The generator
swaps the AND2, OR2, NAND2 or NOR2 of the loop that lies nearest a register's
D pin, the lower instance name first on a tie::

    python3 tests/cases/equiv_forward_gate.py 2_place_global.v bad/2_place_global.v
    forward loop: 915 cells between 32 registers u_forward_acs.alpha_q*
    changed cell _25059_: AND2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_L, 3 cells before the D pin of u_forward_acs.alpha_q[1][0]$_DFF_P_

Both netlists then went through the job with the arguments of ``make
equiv-tile`` (``tools/equivalence.sh JOB NETLIST mlse_tile $(RTL)``, the SS
libraries of the Makefile, 4 threads)::

    equivalence: mlse_tile proved equal to its RTL
    equivalence: mlse_tile not proved (exit 1), see build/equiv/mlse_tile_bad/run.log

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Exit
     - Wall time
   * - placed tile
     - proved, 831 of 831 points compared (330 outputs, 501 register inputs)
     - 0
     - 13.0 s
   * - placed tile, one AND2 of the forward loop made an OR2
     - not proved, ``llr_out_data[180]`` differs 423 cycles after power-up
     - 1
     - 37.2 s
   * - placed tile, registers paired one to one by name
     - undecided, 43 register inputs left open
     - 2
     - 21.4 s

The proof is sequential and made at the outputs. Every power-up state of the
netlist must act as some power-up state of the RTL, with scan_en at 0 and no
reset assumed. The checker pairs the 6,715 registers and 167 clock gates
of each side itself, by name or by behaviour, and compares the register inputs
under that pairing as well as the outputs. A wrong gate between two registers
therefore fails the job, and the changed copy did. A CI step on such a copy
would add about 40 s.

Pairing the registers strictly by name was tried on the clean netlist. It
left 43 register inputs undecided, among them bits of the sample store's read
registers and of the forward G registers, so the job keeps the checker's own
pairing and ``tools/equivalence.sh`` is unchanged. ``tools/README.rst`` lists
what the proof covers.

Not checked
-----------

- One gate was changed, in the forward loop only. Other units and other kinds
  of fault (a swapped net, a missing inverter) were not tried.
- The scan path is outside the proof, because scan_en is held at 0.
- The checker's list of suspect cells for the changed copy did not name the
  changed gate. The counterexample (an output bit and its cycle) is what
  showed the fault.
- The times were taken while another full build ran on the same machine. The
  first two are whole make targets (the reference, and the generator in the
  second), the third is the checker alone.
