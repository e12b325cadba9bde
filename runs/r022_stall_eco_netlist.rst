.. ----------------------------------------------------------------------------
.. r022_stall_eco_netlist.rst: ECO netlist of the output-stall flag
.. ----------------------------------------------------------------------------

============================================
R022 ECO netlist of the output-stall flag
============================================

1 Derivation
============

The ECO revision (specification, section 12) is the RTL patch in ``eco/output_stalled``,
applied by ``make eco-copy`` to a copy in ``build/stall``. The patched copy was synthesized
with the release's own synthesis script in 16 s: 71,955 cells, 16,102 of them registers, two
more than the release. ``make ECO=stall`` and ``make GRADE=1228 ECO=stall`` then derive each
grade's ECO netlist with ``scripts/eco_netlist.py`` against that grade's routed netlist
(``build/views/dmap.v``, 81,833 cells, and ``build/views_1228/dmap.v``, 77,807 cells).

The script simulates both netlists on the same random values of every register state, SRAM
output and input port, with ``scan_en`` at 0. Registers whose input function differs are the
changed ones, and registers of the patched netlist alone are new. Each cone is cut where a net
of the released netlist already carries the same function (proven by the script's local proofs
where the cone is small enough, otherwise on 2,048 random patterns, with the formal proof below
as the safeguard), and mapped onto the spare functions alone by synthesis. ``scan_mode`` is
left free: with it held at 0, the flag's reset was cut on the reset synchronizer's own flip-flop
instead of its scan bypass, which the script's check against the patched netlist showed.

Table 1 gives the registers and their cones on both grades, which came out the same.

======================================  =======  =====================  ===========================
register                                change   first derivation       final derivation
======================================  =======  =====================  ===========================
``u_ahb_bridge.core_read_data[0]``      changed  33 cells, 27 cuts      OR patch, 10 cells, 9 cuts
``u_ahb_bridge.ahb_resp``               changed  14 cells, 14 cuts      AND patch, 14 cells, 13 cuts
``u_ahb_bridge.state[1]``               changed  14 cells, 14 cuts      AND patch, 14 cells, 13 cuts
``u_output.stall``                      new      0 cells, 1 cut         0 cells, 1 cut
``u_registers.output_stalled``          new      7 cells, 7 cuts        7 cells, 7 cuts
all cones (shared cells once)           -        56 cells, 12 swept     33 cells, none swept
======================================  =======  =====================  ===========================

The first derivation rebuilt each changed register's whole cone from the field registers,
because no net of the patched netlist equals the released read path. Its read path missed
setup after layout (R023), so a patch form was added: a changed register keeps its released D
net and takes a new D that is that net OR, AND or XOR one proven net of the new cone, where
such a net exists. The read word's bit 0 became the released bit OR (select 0x038 AND flag),
and the AHB decode the released decode AND (not word 0xE). The stall register's condition
needed no gate: the released netlist already holds ``llr_valid & ~llr_ready`` as the output
queue's inverted head-free net (``_039849_`` on the released grade), after the port's input
buffer, so the register takes that net and adds one load to the ``llr_ready`` cone.

2 Proof
=======

The equivalence checker proves a copy of the netlist (``scripts/proof_copy.py``) equal to the
patched RTL. The copy merges each cloned clock gate back into its original, after checking that
their enable, test enable and clock agree, ties the new flip-flops' open scan pins, and names
each used spare flip-flop after the register it holds. Without the merge the checker pairs no
register through a clone: the released routed netlist itself ended INCONCLUSIVE at the 480 s
budget with 14,779 registers unpaired, and proved in 21 s with the clones merged. Without the
names the routed ECO netlist ended INCONCLUSIVE too.

===========================================  ============================  ======
netlist                                      verdict                       time
===========================================  ============================  ======
first derivation, 1105.92 MHz                EQUIVALENT (exit 0)           70 s
first derivation, 1228.8 MHz                 EQUIVALENT (exit 0)           57 s
final derivation, 1105.92 MHz                EQUIVALENT (exit 0)           76 s
final derivation, 1228.8 MHz                 EQUIVALENT (exit 0)           61 s
routed netlist of the first layout, 1105.92  EQUIVALENT (exit 0)           70 s
===========================================  ============================  ======

``make equiv ECO=stall`` proves each level's final netlist in the same way, and the sign-off's
equiv and rtl checks judge it against the resynthesized patch (R024).

The script and the proof copy were seen to fail, with a message and no output, on a released
netlist lacking ``u_ahb_bridge.state[0]``, on a new register clocked by a gated clock, with no
synthesis command given, on a cloned clock gate with a rewired enable, on a netlist of two
modules and on a file that is no table of used spares.

3 Not checked
=============

1,395 net equalities and 36 register inputs of the released grade rest on the random patterns
alone, since their cones exceed the local proofs' size. A rare difference there would reach
the formal proof, which passed on every netlist above. The mapping uses no spare BUFx2; the
layout stage adds repeaters and hold buffers (R023).
