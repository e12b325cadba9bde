.. ----------------------------------------------------------------------------
.. r013_metal_eco_trial.rst: first trial of the metal-only ECO stage
.. ----------------------------------------------------------------------------

==========================================
R013 Trial of the metal-only ECO stage
==========================================

1 Cause
=======

The spare-cell clusters of R011 are there so that a later logic fix can be made in the metal
layers alone, but no stage made such a fix, and no run had shown that one keeps the base layers
of the released layout. Commit 82aafc4 adds that stage (``make metal-eco``, integration notes,
section 9). Commit d228458 moves the closing timing report of the hold ECO stage onto the SPEF
of the sign-off's extraction, which both ECO stages now share. Commit d506c97 adds the frozen
check of a trial layout against the release.

2 Planted change
================

The change inverts bit 0 of the cell-identity field of the CELL0 register
(``u_registers.cell_id0[0]``). A copy of the hand-off netlist ``build/views/dmap.v`` of R012 got
an ``INVx1_ASAP7_75t_L`` named ``eco_cell_id0_inv`` and a net ``eco_cell_id0_n``. The inverter
reads the register's QN net (``_000067_``) and drives the six functional loads that the net had
held (``_076594_/A``, ``_077955_/A1``, ``_106887_/B1``, ``_117854_/B1``, ``_124347_/B2``,
``_124424_/A2``). The scan-in pin of the next flop in the chain stayed on the register's output.
The copy was made with a short Perl substitution in ``build/`` and is not committed. The bench
sets the field to 6 and reads it back, so the inverted bit must show in the register reads and
in the CRS that the field selects.

The stage and the checks ran as follows, each from the project's root::

    make metal-eco ECO_NETLIST=build/eco_input/dmap_planted.v ECO_DIR=build/eco_r013
    signoff run signoff/dmap_eco_trial.toml -D layout=build/eco_trial --only frozen -j 4 \
      --out build/signoff/eco-frozen
    signoff run signoff/dmap_eco_trial.toml -D layout=build/eco_trial --only gatesim -j 4 \
      --out build/signoff/eco-gatesim

``build/eco_trial`` holds the first run of the stage, whose ``final.def`` is the same byte for
byte as that of ``build/eco_r013``, made at commit 48a71e9.

3 Result
========

The stage found seven changes, six moved pins and one added gate, and put the inverter on the
nearest free inverter spare. The netlist that the stage writes from the released database was
the same byte for byte as ``build/views/dmap.v``, so an unchanged copy yields no change.

=====================  ====================  ==============  ============================
cell                   master                spare           distance from its pins' mean
=====================  ====================  ==============  ============================
``eco_cell_id0_inv``   INVx1_ASAP7_75t_L     spare_1_0_inv1  10.77 um
=====================  ====================  ==============  ============================

The stage took the wires off three nets, the register's output ``_000067_``, the new
``eco_cell_id0_n`` and the cluster's tie net ``spare_1_0_low``, and routed them again. Detailed
routing ended with no violation. The router also rewired a fourth net, ``net1149``, which
passes the pins of the moved load ``_077955_``.

The frozen check passed and counted no cell added or moved::

    PASS  frozen       7 of 7 items passed, 114 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The gate-level simulation failed on the trial's netlist in all eleven runs and from every start,
and passed on the synthesized netlist. The register run shows the planted bit::

    FAIL  gatesim      11 of 22 items passed, 312 s
    ERROR at 123.319 ns: read of size 2 at 010 returned 00010001, expected 00010000

The other runs fail on the LLRs, for example ``element 1600: llr_data got -31 -31 -31 31 31 31
-1 -31, expected -31 -31 -31 31 31 31 31 -31`` in ``test=collide,seed=14``.

4 Timing
========

Table 1 gives the closing timing report, on the SPEF of the sign-off's extraction, of the
released layout (the hold ECO stage rerun at commit d228458) and of the trial.

========================================  ================  ================
figure                                    release           trial
========================================  ================  ================
setup at SS, worst                        +14.2 ps          +14.2 ps
hold at FF, scan pins free and held       +5.1 and +7.8 ps  +5.1 and +7.8 ps
hold at SS, worst                         +13.2 ps          +13.2 ps
slew, capacitance and fanout violators    none              none
hold cells                                881               881
========================================  ================  ================

The rest of the report is the same line for line. The worst paths through the spare have +94.0 ps
of setup at SS and +51.1 ps of hold at FF. On the layout stages' own extraction the hold ECO
stage had read +1.9 ps of setup for the same layout, against +22.7 ps at sign-off (R012).

5 Run times
===========

The stage took 10 s, the extraction 30 s and the timing report 5 s. The frozen check took
under 2 minutes and the gate-level simulation about 5 minutes at four jobs.

6 Checks seen to fail
=====================

Each stop below was seen on a bad input, with the stage ending in an error and writing no
database. The frozen check was also run on a copy of the trial's DEF in which ``_076594_`` was
moved by one site (54 nm).

=====================================  ===================================================================
input                                  stop
=====================================  ===================================================================
gate with no spare of its function     ``eco_bad_xor (XOR2xp5_ASAP7_75t_L) has no spare of its function``
80 inverters on one net                ``the nearest free inv spare for eco_bad_inv30, spare_4_2_inv0, is
                                       53.2 um away (reach 48.0 um)``
gate driving a driven net              ``net _000067_ has 2 drivers after the change``
output port turned into an input       ``ports differ, which no metal change can make``
unchanged netlist                      ``makes no change to the released layout``
no ECO_NETLIST given                   ``ECO_NETLIST is not given``
a cell moved inside the stage          ``the base layers changed, 1 cells added or moved, such as
                                       _076594_``
ECO_DIR=build/layout                   make stops before any stage runs
trial DEF with one cell moved          frozen fails, ``placement: 1 changes: _076594_ (was 17.55 31.32
                                       MX, is 17.604 31.32 MX)`` and ``base_layers``, cells_moved=1
=====================================  ===================================================================

The moved cell inside the stage was made by a line added to a scratch copy of the stage, outside
the repository.

A second run at the same commit changed the cell of one gate, ``_077175_``, from AND2x2 to
NOR2x1 in another copy of the netlist. The gate went onto ``spare_0_0_nor1``, 10.76 um away, the
old AND2x2 stayed placed with its output open and its inputs on ``spare_0_1_low``, five nets
were routed again, and the timing report read as in Table 1. No sign-off check was run on it.

7 Not checked
=============

No whole sign-off was run on the trial. DRC, LVS, antennas, equivalence, slack and the other
timing checks of the sign-off were not run, nor the project's own checks, so the trial's
timing rests on the flow's own report. The trial has no GDS of its own. A change that removes
a gate was not tried, and neither was a spare flop, whose clock would then need a place in the
tree.
