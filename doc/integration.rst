.. ----------------------------------------------------------------------------
.. integration.rst: notes for integrating the dmap block into the modem die
.. ----------------------------------------------------------------------------

=================================
Goldenseal-DMAP integration notes
=================================

1 Scope
=======

These notes tell the chip integration what the hardened ``dmap`` block gives and expects at its
boundary. The ports and registers are specified in the Goldenseal-DMAP interface specification,
and the design, floorplan, clocks and grid in the Goldenseal-DMAP specification. Figures come
from the release run R017 of release 1.1 (commit 49e9e3f), unless another run is named. Paths
that touch
the SRAMs, the power and the IR drop rest on the SRAM's typical-only views and on its fixed
3 mW, and are estimates.

2 Hand-off views
================

``make views`` (part of ``make layout``) writes the views of the final layout into
``build/views/``. The LEF, the three timing models and the two mode SDCs are also committed in
``views/`` at the root of the repository, written there by ``make views-commit``. Table 1 lists
the files. Each view starts with a banner that names ``make views`` and the script that writes
it, and none carries a date or a path of the build machine, so a rebuilt view equals the
committed one.

=============================  =================================================================
file                           contents
=============================  =================================================================
``views/dmap.lef``             abstract on the seven-layer stack: size, signal pins, the supply
                               pins at the strap ends, and an obstruction over the die on every
                               layer from M1 to M7
``views/dmap_slow.lib``        timing model at SS 0.63 V 100 C
``views/dmap_typical.lib``     timing model at TT 0.7 V 25 C
``views/dmap_fast.lib``        timing model at FF 0.77 V 0 C
``views/dmap_func.sdc``        functional mode constraints for the top, readable by any SDC
                               reader
``views/dmap_shift.sdc``       scan shift mode constraints, likewise
``build/layout/final.gds``     the block's layout on M1 to M7; each SRAM is a black box
                               ``fakeram_256x64`` cell with no layout, to be replaced by the
                               macro's own layout at the merge
``build/layout/final.def``     the routed design, supply nets as special nets
``build/views/dmap.v``         netlist without taps and fill
``build/views/dmap_*.spef``    parasitics of the routed wires, one file for each corner
``build/views/dmap.sdc``       the model's constraints as the timer holds them at TT
=============================  =================================================================

The files under ``build/`` are not committed. Each timing model is written in a session that
loads only its own corner, so that the fast model does not take the slow clock-to-output
delays, which would hide hold misses at the top. The models are written from the functional
constraints without ``set_driving_cell``, since a driving cell on the clock port would count
into every arc. The parasitics are extracted from the routed DEF as the sign-off extracts them,
with the kit's extraction rules and each cut layer given the resistance of the kit's RC setup.

2.1 Hand-off constraints
------------------------

Each mode SDC is the mode's file from ``constraints/`` with the sign-off's arrival procedures
resolved. The port budgets count from the mean clock arrival at the block's registers, which
the sign-off finds with ``at_mean_arrival``. For the hand-off, that call is replaced by
``-clock CLOCK -reference_pin PIN``, where PIN is the register nearest the mean arrival with SS,
TT and FF loaded in one session, so that one pin serves every corner. ``set_driving_cell`` and
``set_load`` stay in, because they are part of the budgets. Table 2 gives the pins chosen on the
release layout, which the banner of each SDC repeats.

=========  ==============================================  =======  =======  =======  =============
clock      reference pin                                   SS (ps)  TT (ps)  FF (ps)  off the mean
=========  ==============================================  =======  =======  =======  =============
clk_core   ``front2[19]$_DFF_P_/CLK``                      278.1    213.3    176.3    0.1 ps
clk_ahb    ``u_ahb_bridge.ahb_rdata[0]$_SDFF_PP0_/CLK``    106.6    76.1     58.7     0.2 ps
=========  ==============================================  =======  =======  =======  =============

The arrivals are midway between the early and the late arrival, as the layout tool times the
final layout with the derates of the constraints.

2.2 Rebuilt and checked
-----------------------

The sign-off's rebuilt check compares each committed view with the one just built (entries
``[[rebuilt]]`` in ``signoff/dmap.toml``). Text must be equal, and Liberty figures may differ by
1% or 0.5 ps. After a change of the layout, ``make views-commit`` copies the new views and they
are committed with the layout. Three own checks, run by ``make own-checks`` after the sign-off,
judge the views themselves, as Table 3 shows.

=================  ===========================================================================
check              what it compares
=================  ===========================================================================
``lef-gds``        LEF against ``final.gds``: SIZE equals the top cell's box, every LEF pin
                   shape lies within a GDS pin shape (datatype 251) of its layer that holds a
                   label (datatype 2) of the pin's name, every metal drawn in the GDS is
                   blocked in the LEF, neither file has M8, M9, V7 or V8 (layer numbers from
                   the kit's KLayout layer map), and the LEF has the DEF's 278 pins
``liberty-ports``  each corner's model, instantiated alone under the sign-off's clocks,
                   uncertainty, cell derates, drivers, loads and budgets, against the
                   sign-off's port slack in the func mode, from ``sta.tsv`` of that corner, for
                   nine port checks, within 5 ps
``handoff-sdc``    each hand-off SDC read with ``build/views/dmap.v`` and the typical libraries
                   in a fresh OpenROAD session without the arrival procedures: no message while
                   reading, and a setup and a hold slack
=================  ===========================================================================

Table 4 gives the model's slack and the sign-off's for the release layout (model / sign-off, in
ps). The setup of ``eq_crs_index1[5]`` is not compared, because its worst path ends at a
register whose worst path starts at another port, and the sign-off lists one path for each
endpoint.

=================================  =================  =================  =================
port and check                     SS                 TT                 FF
=================================  =================  =================  =================
``eq_crs_index1[5]`` hold          70.9 / 70.3        42.5 / 42.1        28.1 / 27.8
``llr_ready`` setup                70.7 / 70.4        176.1 / 175.8      227.5 / 227.1
``llr_ready`` hold                 49.2 / 48.7        31.8 / 32.5        22.5 / 22.3
``ahb_wdata[0]`` setup             1106.5 / 1105.8    1145.7 / 1145.2    1163.1 / 1162.7
``ahb_wdata[0]`` hold              37.7 / 37.1        23.5 / 23.2        14.2 / 14.0
``llr_valid`` setup                251.9 / 251.6      309.7 / 309.8      344.1 / 344.0
``llr_valid`` hold                 136.5 / 136.4      90.2 / 89.8        63.1 / 63.0
``ahb_readyout`` setup             1050.0 / 1049.8    1104.7 / 1104.6    1137.1 / 1137.1
``ahb_readyout`` hold              148.2 / 147.7      97.9 / 97.3        69.0 / 68.6
=================================  =================  =================  =================

The sign-off counts a budget from the reference register's late arrival for setup and its
early one for hold, and ``sta.tsv`` gives only the midway value. The check takes the distance
between early and late at that register from the layout tool's timer on the final layout and
the same parasitics (``build/checks/liberty_ports/CORNER-spread.txt``), centred on the
sign-off's midway value. The models' delay arcs, from the clock to an output, are nominal, and
their check arcs at the inputs already hold the block's derates. The check therefore puts the
design's cell derates (0.95 and 1.05) on the model, as the top does for every cell. Without
them the output checks read up to 25 ps optimistic at SS. With them every compared check lies
within 0.7 ps of the sign-off (4.3 ps in release 1.0, whose SPEF came from a seven-level copy of
the extraction rules). The typical model put in place of the
fast one reads 11.7 to 73.6 ps off at FF and fails.

3 Outline and pins
==================

The block is 239.544 x 159.840 um (``CLASS BLOCK``), with its origin at the southwest corner.
It uses M1 to M7 only; the die has no M8 and M9 (specification, section 9.3). Each signal pin is
a minimum-width shape at the die edge, and each supply pin has the width of its strap. Table 5
gives the pins by group, with spans along the edge measured from the southwest corner, as the
LEF abstract of run R017 places them (the same as in release 1.0).

=================================  ====  =====  ======  ==========================================
ports                              pins  edge   layers  span along the edge
=================================  ====  =====  ======  ==========================================
``clk_core``, ``clk_ahb``,         4     west   M4, M6  7.6 to 10.0 um
``rst_core_n``, ``rst_ahb_n``
``ahb_*``                          86    south  M5      2.0 to 27.9 um
``scan_mode``, ``scan_in[*]``      17    south  M5      32.1 to 33.2 um, and ``scan_in[6]`` to
                                                        ``scan_in[9]`` at 119.4 to 119.7 um
``scan_en``                        1     south  M5      48.6 um
``scan_out[*]``                    16    south  M5      92.6 to 94.4 um
``eq_*``                           102   west   M4, M6  32.0 to 107.0 um
``llr_*``                          50    east   M4, M6  32.0 to 49.7 um
``VDD``, ``VSS``                   2     north  M7      the last 1 um of each strap at both
                                         south          edges, 3.9 to 235.0 um
=================================  ====  =====  ======  ==========================================

The pins that time against the equalizer and the decoder face their neighbours, and the clocks,
resets and the AHB port sit together at the southwest corner (specification, section 8.4).

4 Supply
========

The supply pins are the ends of the vertical M7 straps at the north and south edges: 61 VDD and
61 VSS straps, 0.544 um wide, each pair 3.840 um apart (specification, section 9.2). The last 1 um
of each strap at the die edge is its pin. With no chip grid above M7, the chip's supply must
reach every strap end on M7, at both the north and the south edge, with M7 wires at least
0.544 um wide that abut the pins. A strap fed at one end only carries its current the whole
height of the block, and under an even load its worst drop is then four times that of a strap
fed at both ends.

The block's own static drop, from the strap ends to every cell and SRAM pin, is 2.00% on VDD and
2.00% on VSS (14.0 mV at 0.7 V) at the workload's power of 77.6 mW at TT, against the block's
limit of 3% (run R017, an estimate, since each SRAM is taken at a fixed 3 mW). The drops of the
block and of the chip's grid add. If the rail's whole static budget is the 3% of the
specification, the chip's grid may drop at most 1.0% (7 mV) down to the strap ends.
Section 12.4 gives the split for the 1228.8 MHz grade, whose own drop is larger.

5 Clocks
========

``clk_core`` (904.2 ps, 1105.92 MHz) and ``clk_ahb`` (2.5 ns, 400 MHz) are asynchronous to each
other; only the register bridge crosses between them (specification, section 7.1). Each has its
own tree from its pin. Table 6 gives the insertion delay from the pin and the skew over every
register and SRAM clock pin (16,023 on clk_core, 85 on clk_ahb), as the views' timer reads them.
The top balances the block's clock against its neighbours with these figures.

======  ================  ============  ===============  ===========
corner  clk_core          clk_core      clk_ahb          clk_ahb
        insertion (ps)    skew (ps)     insertion (ps)   skew (ps)
======  ================  ============  ===============  ===========
SS      302.2             66.5          95.9             3.1
TT      234.7             46.8          70.3             2.8
FF      195.9             35.0          56.0             3.0
======  ================  ============  ===============  ===========

The project's own clock check, on the same parasitics and without derates, reads 305.1 ps and
63.4 ps at SS, 234.8 ps and 44.6 ps at TT, and 194.4 ps and 33.3 ps at FF. The layout stages' own
extraction gives the 0.16 um trunk wires a third of this resistance (run record R009).

6 Port timing
=============

The constraints give each port a share of the cycle, counted from the mean arrival of the
block's own clock at its registers, so that the budget of the top does not depend on the block's
tree. Table 7 gives the delay outside the block in each mode.

=================================  =================  =====================  ====================
ports                              clock              functional (max/min)   shift (max/min)
=================================  =================  =====================  ====================
``eq_*`` inputs and ``eq_ready``   ``clk_core``       360 / 0 ps             3,000 / 0 ps
``llr_*``                          ``clk_core``       450 / 0 ps             3,000 / 0 ps
``ahb_*``                          ``clk_ahb``        1,250 / 0 ps           3,000 / 0 ps
``scan_*`` of chains 0 to 14       ``clk_core``       452.1 / 0 ps           3,000 / 0 ps
``scan_in[15]``, ``scan_out[15]``  ``clk_ahb``        1,250 / 0 ps           3,000 / 0 ps
``rst_core_n``, ``rst_ahb_n``      own clock          one period, no hold    one period, no hold
=================================  =================  =====================  ====================

In the functional mode ``clk_core`` has 904.2 ps and ``clk_ahb`` 2.5 ns. In the shift mode both
clocks have 10 ns. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF in both
modes. Hold is met with at least 9.1 ps to spare at FF and 19.1 ps at SS in both modes, on
every path, ports included (run R017). The worst hold paths run into an SRAM's write data and
into scan-in pins. The block keeps 8 ps of that for flat timing at the top, which adds the
neighbours' wires and their clock and can read a block's hold a few ps worse than the block
alone. The hold repair pads to 9.5 ps on the sign-off's parasitics and with the reference
pins that the sign-off chooses at FF (specification, section 10.5).

7 Resets and modes
==================

Both resets are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each must be held low for at least 16 ``clk_core`` and 4
``clk_ahb`` cycles with both clocks running, and either reset clears both halves of the bridge
(specification, section 7.2). The resets may be asserted and released in any order, alone or
together. At power-up both are asserted. After the core reset's release, ``eq_ready`` stays low
for 4 more ``clk_core`` cycles, and the AHB port answers ERROR until the release has crossed to
the AHB side. ``eq_ready`` falls as soon as the core reset is asserted, so no element is taken
at an edge at which the core is in reset.

In the functional mode ``scan_mode`` and ``scan_en`` must be tied to 0. In the shift mode both
are 1, and the tester drives both resets directly, because ``scan_mode`` bypasses the
synchronizers.

8 Test
======

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``. In the shift mode
``scan_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. ``scan_en`` enables every clock
gate. Table 8 gives the chains of run R017, the same as in release 1.0.

=======  ============  ==============  ==========================================================
chain    clock         flip-flops      ends
=======  ============  ==============  ==========================================================
0 to 14  ``clk_core``  1,067 or 1,068  first and last flip-flop within the chain's strip of the
                                       core, both near the south edge
15       ``clk_ahb``   83              AHB half of the register bridge, southwest corner
=======  ============  ==============  ==========================================================

The scan flip-flop (SDFHx1) has only an inverting output, so a bit changes its sense at each
flip-flop of a chain. The routed netlist gives the order, and ``make layout`` lists each chain's
clock, length, first and last flip-flop in ``build/layout/scan_chains.txt``. No chain ends on a
synchronizer's first stage, and the spare flip-flops are in no chain. The chains are put in the
clock tree's order after the tree is built, so their ends change with the layout. No scan
pattern set is delivered; the project's own shift simulation pushes a pattern through every
chain of the routed netlist.

9 Spare cells
=============

98 clusters of spare cells stand on a grid of 16 um over the standard-cell rows (specification,
section 8.5), 1,176 cells in all. Each holds two INVx2, two BUFx2, two NAND2xp5, two NOR2xp33,
an AO22x1 for a multiplexer, an SDFHx1, and a TIEHI and a TIELO that tie every input. The
instances are named ``spare_<row>_<column>_<kind><n>``, so an ECO finds the nearest ones by
name and location. The spare flip-flops are in no scan chain until an ECO uses one.

A logic fix can be made in the metal layers alone on a grade's layout.
``make metal-eco ECO_NETLIST=<changed netlist> ECO_DIR=<folder>`` (with ``GRADE=1228`` for that
grade) makes it as a trial, where the changed netlist is a copy of the grade's hand-off netlist
(``build/views/dmap.v`` or ``build/views_1228/dmap.v``) with the fix in it. The stage reads the
grade's database, writes only its own folder, and stops with an error on any change that it
cannot make. Table 8a gives its steps.

=================  ==========================================================================
step               what is done
=================  ==========================================================================
changes            The changed netlist is compared with the database's own, gate by gate.
places             Every new or changed gate gets a place at the median of the pins on its
                   nets, placed cells fixed and new cells at their latest estimate, repeated
                   until the places settle. A flip-flop counts only its data input. A signal
                   that reaches the gate through a tree of buffers or inverter pairs pulls on
                   no place, and the gate reads the copy of it nearest to its spare.
spares             Each gate takes the nearest free spare of its function, within three
                   reaches (144 um) where those near it are used. A spare is free while its
                   inputs are on its cluster's tie net and its output is open. A gate that
                   leaves the logic stays placed, with its output open and its inputs tied
                   low.
clock              A new flip-flop's clock pin goes onto a free-running leaf of the named clock
                   within 48 um of the spare. Of those leaves, the nearest one whose captured
                   ends keep at least 15.5 ps of hold at FF and SS in both modes is taken, or
                   the one that keeps the most. The table of the leaf's ends as released is
                   written.
scan               A new flip-flop joins the nearest chain of its clock, ahead of the nearest
                   flip-flop of that chain, whose scan input and scan enable it takes. The
                   chain list is written again.
repeaters          Loads more than 48 um from their driver are moved behind a chain of spare
                   BUFx2, each within 48 um of the one before.
routing            Only the nets whose pins changed are routed again, and the stage stops if
                   any cell moved. The wires are extracted as the sign-off does.
hold               A second round repairs every end under 9.5 ps of hold at FF or SS in either
                   mode, or under the release's own worst end where that is lower, with spare
                   buffers ahead of the end, keeping 30 ps of setup. Then the closing timing
                   report, GDS and views are written.
=================  ==========================================================================

The result is judged against the layout that it started from by the sign-off's frozen check,
and like any layout by its routing, LVS and DRC checks. The frozen check counts the moved clock
pin of a spare flip-flop as a change of the clock tree, so a trial that uses a spare flip-flop
is judged with the spare flip-flops excepted from it. In the trial of run R013, one inverter on
a register's output took a spare 10.8 um away, and in run R018 a status bit took a spare
flip-flop on the layout of release 1.1, before the stage learnt to join chains, add repeaters
and repair hold. Both passed the frozen, routing, LVS and DRC checks.

10 Known limits
===============

- The SRAM views are typical only; the constraints double their derates (0.90 and 1.10), and
  every timing model holds the SRAM paths at the typical view.
- One set of extraction rules serves every corner, so the three SPEF files are the same and the
  slow and fast models differ only by the cells.
- The block's antennas are not judged, and the LEF carries no antenna values: the kit gives no
  antenna rules.
- ``write_timing_model`` leaves out path exceptions with ``-through`` or ``-to``. The
  ``set_max_delay`` bounds and false hold paths into the bridge's synchronizers and held words
  are then timed in the models as ordinary one-cycle paths, which makes those arcs too tight.
- The hand-off SDCs name registers inside the block as reference pins, so they serve flat
  timing with ``views/dmap.v`` only. A top that reads the block by its timing model counts the
  budgets from the clock edge plus the arrivals of Table 2.
- The timing models' clock-to-output arcs carry no derate. The top must put its cell derates
  on the block's model as on any cell, or output setup and hold read up to 25 ps optimistic.
- The block holds 1,211 hold cells among 81,825 standard cells, against about 1,000 in the plan.
- The sign-off chooses each reference pin with one corner loaded, and the hand-off SDCs one pin
  for all three corners. At FF the two choices differ in early arrival by up to 9 ps in the
  shift mode (``eq_crs_last`` to ``u_input.eq_ready``, run R016), so port hold at the top
  depends on which reading the top takes.
- The grid takes 34.2% of the M7 tracks, by the project's own count, against 35%.

11 Timing exceptions
====================

Both mode SDCs hold the same 16 path exceptions, each below a comment that gives its reason, and
two constants that set the mode. Each reset port has a bound of one period on its wire and no
hold check. Each crossing of the register bridge has a bound of one ``clk_core`` period, into
the first stage of a synchronizer or from a held word into the other clock, and no hold check.
Neither SDC holds a multicycle path, a clock group or a disabled arc.

11.1 Exception tables
---------------------

``make exceptions`` loads the final DEF with the kit's LEFs, the SS libraries and the SS
parasitics into the OpenROAD timer. It then reads each mode's SDC with every exception command
recorded and tied to its line, and writes Tables 9 to 11 into ``doc/exceptions.rst``. The
tables below come from the release 1.1 layout of run R017 with the sign-off's parasitics at SS.

An endpoint counts in the worst-path column of an exception when its worst path of the check
that the exception changes (setup for a bound, hold for a false hold path) is one of the
exception's paths. False paths are judged on the timing without them, and constants on the
timing without any constant. The reached column counts every endpoint at which a path of the
exception ends, and the clocks column names the launching and capturing clocks of these paths.
For the one-clock column the generator searches, for each clock, the exception's paths that
start at a register output of that clock and end at a register of the same clock.

The generator stops with an error when an exception matches no path, when an exception command
stands inside another command or runs from a line that holds none, when a command carries an
option that it does not read, and when a name matches no object.

The clock gates' arcs to GCLK carry a condition on ENA and SE, under which the timer drops the
rising clock edge when the test pin is held at 1, so that the registers behind the gates would
go untimed in the shift mode. The generator therefore reads the flip-flop and clock-gate views
without that condition, as the closing timing report does. The func and shift modes then time
33,908 and 33,906 endpoints, as the sign-off of run R017 does.

.. include:: exceptions.rst

11.2 Paths under the exceptions
-------------------------------

No exception covers a path between two registers of one clock, as the one-clock column of
Tables 9 and 10 shows, so none rests on a proof or a testbench assertion of its own. The kinds
differ as follows.

- The reset bounds and false hold paths start at a reset port. In the func mode each port
  reaches only the two stages of its synchronizer and the bypass gate, and the synchronized
  reset that clears the rest of the design is timed as an ordinary path of its clock. In the
  shift mode the ports reach the registers through the bypass, and the tester holds both resets
  still while the chains shift.
- The synchronizer bounds and false hold paths start in one clock and end at the first stage of
  a synchronizer clocked by the other. The reset term at the first stage's input comes from the
  stage's own clock, and the synchronizer exceptions leave it out.
- The held-word bounds and false hold paths start at the bridge's held registers and end in the
  other clock only. The held words stand still while a toggle crosses (specification, section
  7.1), and their paths within their own clock stay timed.
- The constants start at the ``scan_en`` and ``scan_mode`` ports. In the func mode they remove
  the paths from these ports to the scan and test enables and through the reset bypass, and the
  shift paths between scan flip-flops stay timed. In the shift mode they select the shift paths
  and the reset bypass.

11.3 Sign-off figures
---------------------

The sign-off of run R017 counts 36 exceptions, which are the 16 path exceptions and the 2
constants of each mode in Tables 9 and 10, and 67,814 timed endpoints, as Table 11 does. Its
8,268 excepted endpoints lie 2 above the 8,266 reached endpoints of Table 11, most likely
because the sign-off also counts the bypass gate input ``u_bypass/A2`` of each reset
synchronizer under the false hold path from its port in the func mode, while the table counts
it under the port's bound only, since the pin has no hold check.

12 The 1228.8 MHz grade
=======================

The 1228.8 MHz grade is the same ``dmap`` block with ``clk_core`` at 813.8 ps (specification,
section 11). It has the ports, outline, pins, supply grid and scan chains of the released grade,
``clk_ahb`` keeps 2.5 ns, and both clocks keep 10 ns in the shift mode. Its sign-off level is
``dmap_1228``. This section gives what differs for the grade, and all that it does not name is
as in sections 1 to 11. The grade's figures come from run R020, the sign-off of the grade's
layout (commit c991116), and the released figures from run R017. Run R020 passed every check of
the level but the record check, whose row is written by a release run.

12.1 Hand-off views
-------------------

``make views GRADE=1228`` writes the grade's views into ``build/views_1228/``, and
``make views-commit GRADE=1228`` copies them into ``views/dmap_1228/``. The committed views are
the LEF ``dmap.lef``, the timing models ``dmap_slow.lib``, ``dmap_typical.lib`` and
``dmap_fast.lib``, and the mode SDCs ``dmap_func.sdc`` and ``dmap_shift.sdc``. The sign-off's
rebuilt check compares them with the built ones as in section 2.2 (entries ``[[rebuilt]]`` in
``signoff/dmap_1228.toml``), and it passed in run R020. The banner of each hand-off SDC names
the reference pins chosen on the grade's layout, which take the place of those in Table 2.

The grade's LEF differs from the released one only by two obstruction layers over the whole
outline, SLVTN and SLVTP, which carry the SLVT implant. Size, pins and metal obstructions are
the same. Both grades keep the cell name ``dmap``, so a chip uses one grade or the other.

12.2 Clocks
-----------

Table 12 gives the insertion delay and skew of each tree from the project's own clock check, on
the sign-off's parasitics and without derates, and the sign-off's mean arrival at the registers,
from which the port budgets count (run R020). A top that reads the block by its timing model
counts the budgets from the clock edge plus these arrivals.

======  ==============  ==========  =============  ==============  ==========  =============
corner  clk_core        clk_core    clk_core mean  clk_ahb         clk_ahb     clk_ahb mean
        insertion (ps)  skew (ps)   arrival (ps)   insertion (ps)  skew (ps)   arrival (ps)
======  ==============  ==========  =============  ==============  ==========  =============
SS      314.9           59.5        288.9          105.2           5.0         99.3
TT      243.7           44.6        221.0          75.3            4.7         70.9
FF      203.3           35.9        182.3          58.3            4.4         54.9
======  ==============  ==========  =============  ==============  ==========  =============

Against the released grade's own check in section 5, the ``clk_core`` insertion is 8.9 to
9.8 ps longer, and its skew is 3.9 ps smaller at SS, the same at TT and 2.6 ps larger at FF.

12.3 Port timing
----------------

Table 13 gives the delay outside the block in the functional mode at 813.8 ps. The shift mode
keeps the budgets of Table 7.

=================================  ============  =====================
ports                              clock         functional (max/min)
=================================  ============  =====================
``eq_*`` inputs and ``eq_ready``   ``clk_core``  360 / 0 ps
``llr_*``                          ``clk_core``  450 / 0 ps
``ahb_*``                          ``clk_ahb``   1,250 / 0 ps
``scan_*`` of chains 0 to 14       ``clk_core``  406.9 / 0 ps
``scan_in[15]``, ``scan_out[15]``  ``clk_ahb``   1,250 / 0 ps
``rst_core_n``, ``rst_ahb_n``      own clock     one period, no hold
=================================  ============  =====================

Table 14 gives the worst port slack of each interface in the functional mode, setup at SS and
hold at FF, in ps. A port in parentheses is the one of the worst path. The sign-off lists only
the worst path at each endpoint, so a path from an input is not shown where another start beats
it at the same endpoint.

====================  ========================  ========================  ====================
interface             setup at SS, run R020     hold at FF, run R020      run R017 setup / hold
====================  ========================  ========================  ====================
equalizer inputs      103.0 (``eq_dss``)        11.0 (``eq_collide[0]``)  175.4 / 19.1
``eq_ready``          258.2                     66.1                      348.0 / 62.9
``llr_ready``         37.1                      15.6                      70.4 / 22.3
LLR outputs           147.6 (``llr_data[40]``)  53.0 (``llr_data[36]``)   251.6 / 47.8
AHB inputs            954.3                     10.7 (``ahb_addr[3]``)    948.6 / 10.8
AHB outputs           1085.7                    45.0                      1049.8 / 45.5
scan inputs           182.8 (``scan_in[8]``)    13.2 (``scan_in[15]``)    197.2 / 13.3
scan outputs          142.2                     36.9                      210.1 / 44.1
====================  ========================  ========================  ====================

Hold is met with at least 9.6 ps to spare at FF and 18.8 ps at SS in both modes, on every path,
ports included (run R020). As for the released grade, the block keeps 8 ps of that for flat
timing at the top.

12.4 Power and supply
---------------------

The grade draws 82.4 mW at TT on the mixed workload, against 77.6 mW for the released grade
(run R020, an estimate). The supply straps and pins are those of section 4, and the chip feeds
them in the same way. The block's own static drop is 2.11% (14.8 mV) on VDD and 2.08%
(14.5 mV) on VSS at 0.7 V (run R020, an estimate). The drops of the block and of the chip's grid
add, so with this grade the chip's grid may drop at most 3% less the grade's drop on each rail,
as Table 15 gives. A chip grid that kept the 1.0% (7 mV) of section 4 would take the grade's
rails above 3%.

====  ===============  ======================  =====================
rail  block's drop     chip's grid, at most    released grade, chip
====  ===============  ======================  =====================
VDD   2.11% (14.8 mV)  0.89% (6.2 mV)          1.0% (7 mV)
VSS   2.08% (14.5 mV)  0.92% (6.5 mV)          1.0% (7 mV)
====  ===============  ======================  =====================

12.5 Cells
----------

SLVT cells make up 20.8% of the grade's standard cells (16,191 of 77,799), against the
specification's cap of 25%. The leakage at TT is 1.26 mW, against 1.14 mW for the released grade
(run R020, an estimate). The hold repair placed 1,151 hold cells, all LVT, against the released
grade's 1,211. The 98 clusters of spare cells are as released (section 9).

13 Output-stall flag
====================

Both grades hold the STALL register (interface specification, section 6) in their RTL, and each
grade's layout is built with it. The flag takes two flip-flops of the ``clk_core`` domain, the
stall register at the east edge and the flag register at the southwest corner (specification,
section 12.2), and both are scan flip-flops in chains 0 to 14. The flag adds no port, no clock
and no clock-domain crossing, so it leaves the port budgets of sections 6 and 12.3 as they are.
The stall register adds one load to the ``llr_ready`` cone inside the block.

Release 1.3 (commit fbaf043) delivered the flag as a metal-only change of each grade's released
layout, the sign-off levels ``dmap_stall`` and ``dmap_1228_stall``. These levels are no longer
built, and their hand-off views are those of that release. Their configurations, design files,
patches and scripts stay in the repository outside the build and continuous integration, and
they are run from a checkout of commit 81522f4. Their layout figures stay in run records R022
to R026.
