.. ----------------------------------------------------------------------------
.. r018_metal_eco_trials_1_1.rst: removed gate and spare flop, metal only
.. ----------------------------------------------------------------------------

==================================================
R018 Metal-only ECO trials on release 1.1
==================================================

1 Cause
=======

R013 and R015 tried the metal-only ECO stage on one added inverter and one changed cell. A gate that leaves the logic
and a spare flip-flop were untried. A flip-flop needs its clock pin on a leaf of the right tree
and a decision on its scan pins, and the stage could not make either. Commit 7d834a4 extends the
stage, commit c0e2ab8 has the clock check count a wired spare flip-flop as a sink, and commit
768775e adds the trial configuration for a spare flip-flop (integration notes, section 9).
Commit b5e72f3 has the stage read the release's parasitics before its constraints, as the hold
ECO stage of the 1.1 candidate does.

The trials ran first on the layout of release 1.0 and then on that of the release 1.1
candidate (commit 49e9e3f), which became release 1.1 (R017). The figures below are those of
1.1 unless 1.0 is named.

2 Stage changes
===============

- An added flip-flop goes onto the nearest free spare SDFHx1 within 48 um of its data pins. Its
  clock pin names a clock net, the port or any net of its tree, and is wired to the nearest leaf
  below that net within 48 um of the spare. A leaf clocks at least one register and is reached
  through buffers or pairs of inverters, so clock gates end the search.
- Scan pins left open or tied with ``1'b0`` stay on the cluster's tie. Scan pins given nets are
  wired as given.
- ``scripts/netlist_changes.py`` reads ``1'b0`` and ``1'b1``, which the stage connects to the
  tie net of the spare's cluster, or of the nearest cluster for an existing cell.
- An open input other than a scan pin stops the stage.
- The summary lists each retired gate and the tie net of its inputs.

The removal of a gate needed no change. The stage already retired a gate that leaves the logic,
but no trial had reached that code.

3 Planted changes
=================

Both changes were made by a short script from each release's ``build/views/dmap.v`` into
``build/eco_input11/`` and are not committed. The names below are the same in both releases.

Trial A takes out ``_076618_`` (INVx1), which inverts the QN net ``_000093_`` of
``u_registers.phase1_re[2]`` for two loads, ``_077978_/B1`` in the read multiplexer and
``_098211_/A3`` in the phase rotation. Both loads move onto ``_000093_``, so bit 2 of PHASE1.RE
is inverted in the register reads and in the rotation.

Trial B adds bit 2 to the STATUS register. The bit is 1 while no symbol swap is pending, one
``clk_core`` cycle late. Table 1 lists the added cells.

=====================  ====================  ===============================================
cell                   master                connections
=====================  ====================  ===============================================
``eco_swap_idle``      SDFHx1_ASAP7_75t_L    D on ``_017421_`` (swap pending, from the
                                             inverter on ``u_input.swap_pending``), CLK
                                             named ``clk_core``, SI and SE open
``eco_status_select``  NOR2xp33_ASAP7_75t_L  ``_018259_`` (low at word addresses 3 and 11)
                                             and ``net1150`` (address bit 3), so high at
                                             STATUS alone
``eco_status_mux``     AO22x1_ASAP7_75t_L    select and flop output, ORed into ``_018296_``,
                                             the D input of ``u_ahb_bridge.core_read_data[2]``
=====================  ====================  ===============================================

The scan pins were left open, so the flip-flop stays on its cluster's tie and joins no chain.
Stitching it would lengthen a chain, change the chain list and the shift check's patterns, and
turn the polarity of every later bit of that chain, while the new bit is observable through the
register read. The chains stay as released. A stitched copy (SI from ``u_input.swap_pending``,
SE on its scan-enable net, the next flop's SI on the new output) went through the stage on 1.0
alone. It took ``spare_3_1_flop0`` and routed 13 nets again, and no sign-off check ran on it.

4 Commands
==========

Each trial ran from the project's root, with the release copied into ``build/``::

    make metal-eco ECO_NETLIST=build/eco_input11/dmap_remove.v ECO_DIR=build/eco_a11
    make metal-eco ECO_NETLIST=build/eco_input11/dmap_flop.v ECO_DIR=build/eco_b11
    signoff run signoff/dmap_eco_trial.toml -D layout=build/eco_a11 --only frozen \
      -j 2 --out build/signoff/eco-a11-frozen
    signoff run signoff/dmap_eco_flop_trial.toml -D layout=build/eco_b11 --only frozen \
      -j 2 --out build/signoff/eco-b11-frozen
    signoff run signoff/dmap_eco_trial.toml -D layout=build/eco_a11 \
      --only frozen,routing,lvs,drc -j 2 --out build/signoff/eco-a11-layout
    signoff run signoff/dmap_eco_trial.toml -D layout=build/eco_a11 --only gatesim \
      -j 2 --out build/signoff/eco-a11-gatesim
    make clock-tree DB=build/eco_b11/final.odb SPEF=build/eco_b11/final.spef \
      CHECKS_DIR=build/checks/eco_b11

Trial B ran the layout checks and the gate-level simulation as trial A did, in
``build/signoff/eco-b11-layout`` and ``build/signoff/eco-b11-gatesim``. The layout runs were
started while the exception still stood in ``signoff/dmap_eco_trial.toml``, where it failed
trial A's frozen item (section 8), so the frozen check of both trials ran again with the
committed files. Both DRC runs were stopped when a whole sign-off of another build began, and
ran again alone (``--only drc``, in ``build/signoff/eco-a11-drc`` and ``eco-b11-drc``).
Each stage run took 14 s, the extraction 35 to 38 s, the timing report 8 to 9 s and the GDS
12 s.

5 Result
========

Table 2 gives the stage's mapping and the sign-off's verdicts on 1.1.

==========================  ==========================================  ==========================================
figure                      A, removed inverter                         B, spare flip-flop
==========================  ==========================================  ==========================================
changes                     2 moved pins, 1 removal                     1 moved pin, 3 added cells
cells on spares             none, ``_076618_`` retired on               ``spare_3_0_flop0`` 8.36 um,
                            ``spare_1_2_low``                           ``spare_1_1_nor0`` 5.75 um,
                                                                        ``spare_1_1_mux0`` 11.81 um
clock pin                   -                                           ``clknet_leaf_8_clock_tap_free``, 5.62 um
nets routed again           3                                           10
frozen                      PASS 7 of 7                                 PASS 8 of 8, 1 change excepted
routing                     PASS 6 of 6                                 PASS 6 of 6
LVS                         PASS 7 of 7                                 PASS 7 of 7
DRC                         PASS 3 of 3                                 PASS 3 of 3
gate-level simulation       FAIL, 7 of 11 final runs                    FAIL, 5 of 11 final runs
==========================  ==========================================  ==========================================

The frozen check counted no cell added, removed, resized or moved in either trial, with 3 and
10 nets rerouted. The retired inverter stays in place with its input on a tie, so it is no
removed cell. The verdict lines of trial B::

    PASS  frozen       8 of 8 items passed, 139 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  lvs          7 of 7 items passed, 220 s
    PASS  routing      6 of 6 items passed, 668 s
    PASS  drc          3 of 3 items passed, 1413 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others

and of trial A::

    PASS  frozen       7 of 7 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 220 s
    PASS  routing      6 of 6 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1408 s

Without the exception, on 1.0, the clock-tree item failed on the flop's clock pin::

    FAIL  frozen       6 of 7 items passed, 159 s
            fail clock_tree: 1 changes: spare_3_0_flop0 (was on spare_3_0_tielow.L,
            is on clkbuf_leaf_8_clock_tap_free.Y)

The closing timing report of both trials reads as the release's, with setup +30.7 ps at SS and
hold +9.1 ps at FF with the scan pins free and held. On the new paths the flop's D input has +40.1 ps
of hold at FF and +726.0 ps of setup at SS, and the path from its output into
``u_ahb_bridge.core_read_data[2]`` has +697.5 ps of setup at SS and +15.5 ps of hold at FF.

6 Clock tree
============

The leaf ``clknet_leaf_8_clock_tap_free`` had 13 register clock pins and has 14. Table 3 gives
the project's clock check on the release and on trial B, in the functional mode. The shift mode
reads the same.

======  ===================  ==================  ===================  ==================  ================
corner  release skew (ps)    release insertion   trial B skew (ps)    trial B insertion   new sink (ps)
======  ===================  ==================  ===================  ==================  ================
SS      63.4                 305.1               63.4                 305.1               273.7
TT      44.6                 234.8               44.6                 234.8               206.9
FF      33.3                 194.4               33.3                 194.4               169.3
======  ===================  ==================  ===================  ==================  ================

The check counts 16,024 clock pins on ``clk_core`` against 16,023 on the release, and its lines
at SS read::

    PASS sinks_reached              16109 of 16109 register and macro clock pins lie on a clock tree
    INFO spare_sink_clk_core        273.7 ps at spare_3_0_flop0/CLK
    PASS skew_clk_core              63.4 ps over 16024 pins, 241.8 ps at ... to 305.1 ps at ... (limit 80.0 ps)
    PASS insertion_clk_core         305.1 ps from the pin (limit 350 ps)

7 Gate-level simulation
=======================

The bench failed on both trials' netlists and passed the eleven runs on the synthesized
netlist. In trial B every failing run reads the new bit in STATUS::

    ERROR at 108.323 ns: read of size 2 at 00c returned 00000004, expected 00000000
    ERROR at 1818.460 ns: STATUS read 00000004 with bits above 1 set

The other six runs passed. In trial A the register reads and the LLRs show the inverted bit,
and four runs passed::

    ERROR at 160.824 ns: read of size 2 at 01c returned 00000404, expected 00000400
    ERROR at 3282.698 ns: element 1649: llr_data got 9 31 31 31 -31 -31 0 0, expected 8 31 31 31 -31 -31 0 0

8 Checks seen to fail
=====================

Each new stop was seen on a bad copy of trial B's netlist on 1.1, with the stage ending in an
error and writing no database. Trial B with ``1'b0`` on SI and SE gave the same DEF as with the
pins open.

=========================================  ===============================================================
input                                      stop
=========================================  ===============================================================
pin the spare has not (NOR2 pin C)         ``cannot map eco_status_select: the nor spare NOR2xp33_ASAP7_75t_L
                                           has no pin C``
open data input (NOR2 pin B)               ``cannot map eco_status_select: its input B is open``
clock pin on an unknown net                ``cannot map eco_swap_idle: its clock clk_spare on CLK is no net
                                           of the layout``
clock pin on a data net                    ``cannot map eco_swap_idle: _017421_ on CLK reaches no register
                                           clock pin through buffers``
clock pin on a leaf 205 um away            ``cannot map eco_swap_idle: no leaf of
                                           clknet_leaf_19_clock_tap_free lies within 48.0 um of a free flop
                                           spare in reach, the nearest leaf clknet_leaf_19_clock_tap_free is
                                           205.3 um from spare_3_0_flop0``
``2'b00`` on SE                            ``only nets and one-bit constants may connect``
spare flop clocked from a data net         clock check: ``FAIL sinks_reached 16109 of 16110 register and
                                           macro clock pins lie on a clock tree``
trial A under the flop exception           frozen: ``fail listed: 1 frozen.except names that match no
                                           change: spare_*_flop*``
=========================================  ===============================================================

The bad clock-check input was trial B's database with ``spare_5_5_flop0/CLK`` moved onto
``_017421_`` by a scratch script outside the repository.

9 DRC windows
=============

The deck ran on the same 77 of the die's 384 windows in every run, the whole run of release 1.0
included. Each window is a tile of about 10 by 10 um, found from the extent of its GDS, and a
window's GDS was seen to hold the ECO's new wires. Table 4 gives the tiles that the rerouted
wires cross. The deck found no violation in any of them.

=======  ==========================  ====================================================
trial    tile (x, y in um)           rerouted wires in it
=======  ==========================  ====================================================
B        29.9 to 39.9, 20.0 to 30.0  both spares of cluster 1_1 with their pins, and parts
                                     of ``_018259_``, ``_018296_``, ``net1150``,
                                     ``eco_status_bit2``, ``eco_swap_idle_n`` and
                                     ``spare_1_1_low``
B        20.0 to 29.9, 10.0 to 20.0  ``eco_status_bit2`` at ``core_read_data[2]``
B        29.9 to 39.9, 50.0 to 59.9  part of the rerouted leaf
A        39.9 to 49.9, 30.0 to 40.0  part of ``_000093_``
A        29.9 to 39.9, 20.0 to 30.0  part of ``spare_1_2_low``
A        39.9 to 49.9, 20.0 to 30.0  part of ``spare_1_2_low`` and its tie cell
=======  ==========================  ====================================================

The spare flip-flop (at 16.3, 58.3 um) with its D, tie and leaf pin wires, and the retired
inverter (at 38.2, 32.4 um) with its moved loads, lie in no window. The wires there were judged
by the router's own check and by the routing check alone.

10 Release 1.0
==============

On release 1.0 the stage made the same mapping with the same spares, leaf and rerouted nets,
and the closing report read as on the release (setup +14.2 ps at SS, hold +5.1 and +7.7 ps at
FF for trial A, +5.1 and +7.8 ps for trial B). Table 5 gives the checks.

=====================  ===============================  ===============================
check                  A, removed inverter              B, spare flip-flop
=====================  ===============================  ===============================
frozen                 PASS 7 of 7, 184 s               PASS 8 of 8, 123 s, 1 change
                                                        excepted
routing                PASS 6 of 6, 572 s               PASS 6 of 6, 638 s
LVS                    PASS 7 of 7, 225 s               PASS 7 of 7, 210 s
DRC                    PASS 3 of 3, 1,746 s             PASS 3 of 3, 1,783 s
gate-level simulation  FAIL, the seven runs of 1.1      FAIL, the five runs of 1.1
clock check            not run                          skew 64.4, 44.6, 33.2 ps and
                                                        insertion 307.4, 236.5, 195.5 ps
                                                        at SS, TT and FF, new sink at
                                                        276.9 ps at SS
=====================  ===============================  ===============================

The gate-level simulation failed with the same lines as on 1.1. The release's own clock check
read the same skew and insertion delay, but 195.6 ps at FF. Trial A's routing and DRC ran in a
second run, after the first had been stopped for a whole sign-off of another build.

11 What the stage cannot do
===========================

- Map a function that no spare has, such as XOR, AND or a flip-flop with reset. The changed
  netlist must be written in INV, BUF, NAND2, NOR2, AO22 and SDFH.
- Free a removed gate. It stays placed with its inputs tied and its output open, and is no
  spare afterwards.
- Add a clock gate or tune the clock. The flop takes an existing leaf, which is routed again as
  a whole, and its skew is judged only afterwards by the clock check.
- Stitch scan by itself. A stitched flip-flop is wired as the changed netlist says, and the chain
  list and the shift check are not made again.
- Repair hold, other than by spare buffers written into the changed netlist.
- Carry the changed netlist's cell names. A mapped cell keeps its spare's name, and a second
  ECO must start from the released layout again, since the stage always reads ``build/layout``.
- Prove the result equal to the changed netlist. The gate-level simulation is the only function
  check that ran. The sign-off's equivalence check compares the layout with the synthesized
  netlist, which a functional ECO leaves on purpose.

12 Not checked
==============

No whole sign-off ran on either trial, so equivalence, slack and the other timing checks of the
sign-off did not judge them, and their timing rests on the flow's closing report. The shift
check and the other own checks did not run on the trials. The stitched copy ran through the
stage alone.
