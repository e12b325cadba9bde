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
and the design, floorplan, clocks and grid in the Goldenseal-DMAP specification. Figures come from
run R027, which laid out both grades anew (layouts and views of commit b57cb82) and gave SIGNOFF
PASS on both, with the project's own checks passing, unless another run is named. Paths that
touch the SRAMs, the power and the IR drop rest on the SRAM's typical-only views and on its fixed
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
``set_load`` stay in, because they are part of the budgets. The functional SDC also keeps the
line that sets ``sta_preset_clear_arcs_enabled``, so that the timer follows the clear arcs of
the reset synchronizers (section 7). A top timed by another timer must enable timing through
asynchronous clear and preset arcs in its own way, or the bounds from the asserting resets go
unchecked. Table 2 gives the pins chosen on the layout of run R027, which the banner of each
SDC repeats.

========  =========================================================================  =======  =======  =======  ============
clock     reference pin                                                              SS (ps)  TT (ps)  FF (ps)  off the mean
========  =========================================================================  =======  =======  =======  ============
clk_core  ``u_estimate_memory.g_read_word[6].u_read_word.data_out[57]$_DFF_P_/CLK``  277.0    212.4    175.4    0.1 ps
clk_ahb   ``u_ahb_bridge.write_data[24]$_DFF_P_/CLK``                                107.0    76.3     59.2     0.1 ps
========  =========================================================================  =======  =======  =======  ============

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

Table 4 gives the model's slack and the sign-off's for the layout of run R027 (model / sign-off,
in ps). The setup of ``eq_crs_index1[5]`` is not compared, because its worst path ends at a
register whose worst path starts at another port, and the sign-off lists one path for each
endpoint.

=================================  =================  =================  =================
port and check                     SS                 TT                 FF
=================================  =================  =================  =================
``eq_crs_index1[5]`` hold          57.2 / 56.5        35.3 / 35.0        21.4 / 21.3
``llr_ready`` setup                68.0 / 67.5        165.6 / 165.4      221.4 / 221.1
``llr_ready`` hold                 42.2 / 46.6        22.4 / 25.6        15.5 / 17.7
``ahb_wdata[0]`` setup             1109.5 / 1108.7    1147.7 / 1147.1    1164.5 / 1164.0
``ahb_wdata[0]`` hold              36.4 / 35.7        21.8 / 21.5        12.8 / 12.7
``llr_valid`` setup                252.5 / 252.2      309.7 / 309.6      341.4 / 341.4
``llr_valid`` hold                 138.1 / 138.0      94.4 / 94.0        66.2 / 66.1
``ahb_readyout`` setup             1097.7 / 1097.3    1136.1 / 1136.1    1158.6 / 1158.6
``ahb_readyout`` hold              99.3 / 98.5        67.5 / 66.8        48.5 / 48.0
=================================  =================  =================  =================

The sign-off counts a budget from the reference register's late arrival for setup and its
early one for hold, and ``sta.tsv`` gives only the midway value. The check takes the distance
between early and late at that register from the layout tool's timer on the final layout and
the same parasitics (``build/checks/liberty_ports/CORNER-spread.txt``), centred on the
sign-off's midway value. The models' delay arcs, from the clock to an output, are nominal, and
their check arcs at the inputs already hold the block's derates. The check therefore puts the
design's cell derates (0.95 and 1.05) on the model, as the top does for every cell. With them
every compared check lies within 0.8 ps of the sign-off, except the hold of ``llr_ready``, which
the model reads 2.3 to 4.4 ps below the sign-off, on the safe side (within 0.7 ps in
release 1.1, 4.3 ps in release 1.0, whose SPEF came from a seven-level copy of the extraction
rules). When the check was written, before release 1.0, the output checks read up to 25 ps
optimistic at SS without the derates, and the typical model put in place of the fast one read
11.7 to 73.6 ps off at FF and failed.

3 Outline and pins
==================

The block is 239.544 x 159.840 um (``CLASS BLOCK``), with its origin at the southwest corner.
It uses M1 to M7 only; the die has no M8 and M9 (specification, section 9.3). Each signal pin is
a minimum-width shape at the die edge, and each supply pin has the width of its strap. Table 5
gives the pins by group, with spans along the edge measured from the southwest corner. Every
signal pin is drawn from a frozen table, ``flow/pin_table.txt``, which holds the pins as the
abstract of release 1.3 had them, so a new netlist does not move them. The abstracts of run R027
equal the committed ones, and the pins are the same as in release 1.0.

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

The block's own static drop, from the strap ends to every cell and SRAM pin, is 1.99% (13.9 mV)
on VDD and 1.93% (13.5 mV) on VSS at 0.7 V, at the workload's power of 75.8 mW at TT, against the
block's limit of 3%. Both figures are estimates, since each SRAM is taken at a fixed 3 mW. The
drops of the block and of the chip's grid add. If the rail's whole static budget is the 3% of the
specification, the chip's grid may drop at most 1.0% (7 mV) down to the strap ends.
Section 12.4 gives the split for the 1228.8 MHz grade, whose own drop is larger.

5 Clocks
========

``clk_core`` (904.2 ps, 1105.92 MHz) and ``clk_ahb`` (2.5 ns, 400 MHz) are asynchronous to each
other; only the register bridge crosses between them (specification, section 7.1). Each has its
own tree from its pin. Table 6 gives the insertion delay from the pin and the skew over every
register and SRAM clock pin (15,593 on clk_core, 85 on clk_ahb), as the views' timer reads them.
The top balances the block's clock against its neighbours with these figures.

======  ================  ============  ===============  ===========
corner  clk_core          clk_core      clk_ahb          clk_ahb
        insertion (ps)    skew (ps)     insertion (ps)   skew (ps)
======  ================  ============  ===============  ===========
SS      299.4             80.8          92.7             4.2
TT      228.9             53.8          68.3             3.0
FF      189.1             38.2          54.9             3.2
======  ================  ============  ===============  ===========

The project's own clock check, on the same parasitics and without derates, reads a ``clk_core``
insertion of 302.4 ps and a skew of 76.9 ps at SS, 229.3 ps and 51.2 ps at TT, and 187.9 ps and
36.4 ps at FF, against its limits of 350 ps and 80 ps. The layout stages' own extraction gives the
0.16 um trunk wires a third of this resistance (run record R009).

6 Port timing
=============

The constraints give each port a share of the cycle, counted from the mean arrival of the
block's own clock at its registers, so that the budget of the top does not depend on the block's
tree. Table 7 gives the delay outside the block in each mode.

=================================  ============  =====================  ===================
ports                              clock         functional (max/min)   shift (max/min)
=================================  ============  =====================  ===================
``eq_*`` inputs and ``eq_ready``   ``clk_core``  360 / 0 ps             3,000 / 0 ps
``llr_*``                          ``clk_core``  450 / 0 ps             3,000 / 0 ps
``ahb_*``                          ``clk_ahb``   1,250 / 0 ps           3,000 / 0 ps
``scan_*`` of chains 0 to 14       ``clk_core``  452.1 / 0 ps           3,000 / 0 ps
``scan_in[15]``, ``scan_out[15]``  ``clk_ahb``   1,250 / 0 ps           3,000 / 0 ps
``rst_core_n``                     ``clk_core``  four periods, no hold  one period, no hold
``rst_ahb_n``                      ``clk_ahb``   one period, no hold    one period, no hold
=================================  ============  =====================  ===================

In the functional mode ``clk_core`` has 904.2 ps and ``clk_ahb`` 2.5 ns. In the shift mode both
clocks have 10 ns. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF in both
modes. The four periods of ``rst_core_n`` bound the asserting reset's spread through its
synchronizer and the reset tree, which the shortest reset of 16 cycles covers, and its wire to
the synchronizer keeps one period (section 11).

Hold is met with at least 9.6 ps to spare at FF and 17.9 ps at SS in both modes, on every path,
ports included. The worst hold paths run between registers of the estimator at FF, and at SS from
the scan-in ports into the first flip-flop of a chain. The block keeps 8 ps of that for flat
timing at the top, which adds the neighbours' wires and their clock and can read a block's hold a
few ps worse than the block alone. The hold repair pads to 9.5 ps on the sign-off's parasitics and
with the reference pins that the sign-off chooses at FF (specification, section 10.5).

7 Resets and modes
==================

Both resets are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each must be held low for at least 16 ``clk_core`` and 4
``clk_ahb`` cycles with both clocks running, and either reset clears both halves of the bridge
(specification, section 7.2). The resets may be asserted and released in any order, alone or
together. At power-up both are asserted. ``eq_ready`` rises at the 7th ``clk_core`` edge after
``rst_core_n`` rises, so the first element can be accepted at the 8th (interface specification,
section 2.1). ``eq_ready`` falls as soon as the core reset is asserted, so no element is taken at
an edge at which the core is in reset.

The AHB port answers ERROR until a release has crossed the bridge. An access is served from the
fifth ``clk_ahb`` edge after a release of ``rst_ahb_n``, and when it is sampled more than 3
``clk_core`` periods plus 3 ``clk_ahb`` periods after a release of ``rst_core_n`` (interface
specification, section 4). The asserting reset of either domain reaches the other domain's
status synchronizer through the clear arcs of its own synchronizer, and the reset constraints
bound that path to one core period. At SS the bound is met with 281.2 ps to spare from
``rst_core_n`` and 556.1 ps from ``rst_ahb_n``.

In the functional mode ``scan_mode`` and ``scan_en`` must be tied to 0. In the shift mode both
are 1, and the tester drives both resets directly, because ``scan_mode`` bypasses the
synchronizers.

8 Test
======

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``. In the shift mode
``scan_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. ``scan_en`` enables every clock
gate. Table 8 gives the chains of run R027. Each of chains 0 to 14 holds 29 flip-flops fewer
than in release 1.3, and chain 15 is as in every release.

=======  ============  ==============  ==========================================================
chain    clock         flip-flops      ends
=======  ============  ==============  ==========================================================
0 to 14  ``clk_core``  1,038 or 1,039  first and last flip-flop within the chain's strip of the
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
section 8.5), 1,176 cells in all, as in release 1.3 (run R027 read the same counts). Each holds
two INVx2, two BUFx2, two NAND2xp5, two NOR2xp33, an AO22x1 for a multiplexer, an SDFHx1, and a
TIEHI and a TIELO that tie every input. The instances are named
``spare_<row>_<column>_<kind><n>``, so an ECO finds the nearest ones by name and location. The
spare flip-flops are in no scan chain until an ECO uses one.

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
  on the block's model as on any cell, or output setup and hold read optimistic (by up to 25 ps
  at SS when the check of section 2.2 was written).
- The block holds 1,070 hold cells among 79,921 standard cells, against about 1,000 in the plan
  (226 ending at scan inputs, 588 at register data pins, 207 at SRAM inputs and 49 elsewhere).
- The sign-off chooses each reference pin with one corner loaded, and the hand-off SDCs one pin
  for all three corners. At FF the two choices differ in early arrival by up to 9 ps in the
  shift mode (``eq_crs_last`` to ``u_input.eq_ready``, run R016), so port hold at the top
  depends on which reading the top takes.
- The grid takes 34.2% of the M7 tracks, by the project's own count, against 35% (run R027
  read the same as release 1.1).

11 Timing exceptions
====================

The func mode SDC holds 19 path exceptions and the shift mode SDC 16, each below a comment that
gives its reason, and each SDC holds two constants that set the mode. No reset port has a hold
check. In the shift mode each reset port has a bound of one period on its wire. In the func mode
the timer follows the reset synchronizers' clear arcs, and the asserting core reset has a bound
of four core periods over its spread through the synchronizer and the reset tree, and one period
on its wire to its own synchronizer. The AHB reset has a bound of one AHB period, and each
asserting reset a bound of one ``clk_core`` period to the other domain's status synchronizer.
Each crossing of the register bridge has a bound of one ``clk_core`` period, into the first
stage of a synchronizer or from a held word into the other clock, and no hold check. Neither SDC
holds a multicycle path, a clock group or a disabled arc.

11.1 Exception tables
---------------------

``make exceptions`` loads the final DEF with the kit's LEFs, the SS libraries and the SS
parasitics into the OpenROAD timer. It then reads each mode's SDC with every exception command
recorded and tied to its line, and writes Tables 9 to 11 into ``doc/exceptions.rst``. The
tables below come from the released grade's layout of run R027 with the sign-off's parasitics
at SS.

An endpoint counts in the worst-path column of an exception when its worst path of the check that
the exception changes (setup for a bound, hold for a false hold path) is one of the exception's
paths. False paths are judged on the timing without them, and constants on the timing without any
constant. The reached column counts every endpoint at which a path of the exception ends, and the
clocks column names the launching and capturing clocks of these paths. For the one-clock column
the generator searches, for each clock, the exception's paths that pass through the output of a
register of that clock and end at a register of the same clock.

The generator stops with an error when an exception matches no path, when an exception command
stands inside another command or runs from a line that holds none, when a command carries an
option that it does not read, and when a name matches no object.

The clock gates' arcs to GCLK carry a condition on ENA and SE, under which the timer drops the
rising clock edge when the test pin is held at 1, so that the registers behind the gates would
go untimed in the shift mode. The generator therefore reads the flip-flop and clock-gate views
without that condition, as the closing timing report does. The func and shift modes then time
32,949 and 32,947 endpoints, as the sign-off of run R027 does.

.. include:: exceptions.rst

11.2 Paths under the exceptions
-------------------------------

No exception covers a path that a register launches and a register of the same clock
captures, so none rests on a proof or a testbench assertion of its own. The one-clock column of
Table 9 counts 3,556 register endpoints under the core reset's exceptions and 45 under the AHB
reset's. Their paths start at the reset port and pass through a register output only by an
asynchronous clear arc, of a synchronizer stage or of the ``eq_ready`` register. The kinds
differ as follows.

- The reset bounds and false hold paths start at a reset port. In the func mode the asserting
  core reset reaches 3,560 endpoints through the clear arcs of its synchronizer and the reset
  tree, and the AHB reset 49. The release reaches only the two stages of its synchronizer and
  the bypass gate, and the synchronized reset that clears the rest of the design is timed as an
  ordinary path of its clock. Each asserting reset also has a bound into the other domain's
  status synchronizer. In the shift mode the ports reach the registers through the bypass, and
  the tester holds both resets still while the chains shift.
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

The sign-off of run R027 counts 39 exceptions, which are the 19 and 16 path exceptions and the
2 constants of each mode in Tables 9 and 10, and 65,896 timed endpoints, as Table 11 does. Its
15,286 excepted endpoints lie 2 above the 15,284 reached endpoints of Table 11, most likely
because the sign-off also counts the bypass gate input ``u_bypass/A2`` of each reset
synchronizer under the false hold path from its port in the func mode, while the table counts
it under the port's bound only, since the pin has no hold check.

12 The 1228.8 MHz grade
=======================

The 1228.8 MHz grade is the same ``dmap`` block with ``clk_core`` at 813.8 ps (specification,
section 11). It has the ports, outline, pins, supply grid and scan chain lengths of the released
grade, ``clk_ahb`` keeps 2.5 ns, and both clocks keep 10 ns in the shift mode. Its sign-off level
is ``dmap_1228``. This section gives what differs for the grade, and all that it does not name is
as in sections 1 to 11. The figures of both grades come from run R027.

12.1 Hand-off views
-------------------

``make views GRADE=1228`` writes the grade's views into ``build/views_1228/``, and
``make views-commit GRADE=1228`` copies them into ``views/dmap_1228/``. The committed views are
the LEF ``dmap.lef``, the timing models ``dmap_slow.lib``, ``dmap_typical.lib`` and
``dmap_fast.lib``, and the mode SDCs ``dmap_func.sdc`` and ``dmap_shift.sdc``. The sign-off's
rebuilt check compares them with the built ones as in section 2.2 (entries ``[[rebuilt]]`` in
``signoff/dmap_1228.toml``), and it passed in run R027. The banner of each hand-off SDC names
the reference pins chosen on the grade's layout, which take the place of those in Table 2.

The grade's LEF differs from the released one only by two obstruction layers over the whole
outline, SLVTN and SLVTP, which carry the SLVT implant. Size, pins and metal obstructions are
the same. Both grades keep the cell name ``dmap``, so a chip uses one grade or the other.

12.2 Clocks
-----------

Table 12 gives the insertion delay and skew of each tree from the project's own clock check, on
the sign-off's parasitics and without derates, and the sign-off's mean arrival at the registers,
from which the port budgets count. A top that reads the block by its timing model counts the
budgets from the clock edge plus these arrivals.

======  ==============  ==========  =============  ==============  ==========  =============
corner  clk_core        clk_core    clk_core mean  clk_ahb         clk_ahb     clk_ahb mean
        insertion (ps)  skew (ps)   arrival (ps)   insertion (ps)  skew (ps)   arrival (ps)
======  ==============  ==========  =============  ==============  ==========  =============
SS      306.1           62.7        281.1          123.2           3.9         118.1
TT      234.1           41.9        215.7          87.5            4.1         83.6
FF      194.3           31.7        178.1          67.8            4.3         64.5
======  ==============  ==========  =============  ==============  ==========  =============

Against the released grade's own check in section 5, the ``clk_core`` insertion is 3.7 to 6.4 ps
longer, and its skew is 14.2 ps smaller at SS, 9.3 ps smaller at TT and 4.7 ps smaller at FF.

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
``rst_core_n``                     ``clk_core``  four periods, no hold
``rst_ahb_n``                      ``clk_ahb``   one period, no hold
=================================  ============  =====================

Table 14 gives the worst port slack of each interface in the functional mode, setup at SS and
hold at FF, in ps. A port in parentheses is the one of the worst path. The sign-off lists only
the worst path at each endpoint, so a path from an input is not shown where another start beats
it at the same endpoint.

================  ==========================  ========================  ============================
interface         setup at SS                 hold at FF                released grade, setup / hold
================  ==========================  ========================  ============================
equalizer inputs  53.4 (``eq_first``)         11.7 (``eq_gain[14]``)    53.4 / 13.0
``eq_ready``      138.2                       50.0                      137.6 / 67.8
``llr_ready``     46.9                        12.6                      67.5 / 17.7
LLR outputs       139.7 (``llr_data[12]``)    48.7 (``llr_data[24]``)   252.2 / 49.1
AHB inputs        927.6 (``ahb_addr[0]``)     11.3 (``ahb_wdata[20]``)  928.4 / 12.0
AHB outputs       1027.7 (``ahb_rdata[22]``)  45.0 (``ahb_rdata[25]``)  1007.1 / 46.1
scan inputs       165.6 (``scan_in[14]``)     12.3 (``scan_in[8]``)     221.2 / 13.2
scan outputs      152.5 (``scan_out[11]``)    52.8 (``scan_out[7]``)    199.5 / 55.0
================  ==========================  ========================  ============================

In both grades the worst setup path of the equalizer inputs ends at the ``eq_ready`` register, and
the worst setup path to the ``eq_ready`` output starts at the core reset synchronizer and runs
through that register's asynchronous clear, which the timer now follows. The bound from each
asserting reset to the other domain's status synchronizer is met at SS with 196.1 ps to spare
from ``rst_core_n`` and 413.2 ps from ``rst_ahb_n``.

Hold is met with at least 9.6 ps to spare at FF and 21.4 ps at SS in both modes, on every path,
ports included. As for the released grade, the block keeps 8 ps of that for flat timing at the
top.

12.4 Power and supply
---------------------

The grade draws 81.5 mW at TT on the mixed workload, against 75.8 mW for the released grade (an
estimate). The supply straps and pins are those of section 4, and the chip feeds them in the same
way. The block's own static drop is 2.11% (14.7 mV) on VDD and 2.05% (14.3 mV) on VSS at 0.7 V (an
estimate). The drops of the block and of the chip's grid add, so with this grade the chip's grid
may drop at most 3% less the grade's drop on each rail, as Table 15 gives. A chip grid that kept
the 1.0% (7 mV) of section 4 would take the grade's rails above 3%.

====  ===============  ======================  =====================
rail  block's drop     chip's grid, at most    released grade, chip
====  ===============  ======================  =====================
VDD   2.11% (14.7 mV)  0.89% (6.3 mV)          1.0% (7 mV)
VSS   2.05% (14.3 mV)  0.95% (6.7 mV)          1.0% (7 mV)
====  ===============  ======================  =====================

12.5 Cells
----------

SLVT cells make up 17.8% of the grade's standard cells (13,751 of 77,391), against the
specification's cap of 25%. The leakage at TT is 1.24 mW, against 1.13 mW for the released grade
(an estimate). The hold repair placed 1,303 hold cells, 41 of them SLVT buffers, against the
released grade's 1,070, all LVT. The 98 clusters of spare cells are as released (section 9).

13 Output-stall flag
====================

Both grades hold the STALL register (interface specification, section 6) in their RTL, and each
grade's layout is built with it. The flag takes two flip-flops of the ``clk_core`` domain, the
stall register and the flag register (specification, section 12.2), and both are scan flip-flops
in chains 0 to 14. In the layouts of run R027 both stand near the southwest corner, the stall
register 26 um (released grade) and 36 um (1228.8 MHz grade) from the west edge, whereas the
specification places it with the output queue at the east edge. The flag adds no port, no clock
and no clock-domain crossing, so it leaves the port budgets of sections 6 and 12.3 as they are.
The stall register adds one load to the ``llr_ready`` cone inside the block.

Release 1.3 (commit fbaf043) delivered the flag as a metal-only change of each grade's released
layout, the sign-off levels ``dmap_stall`` and ``dmap_1228_stall``. These levels are no longer
built, and their hand-off views are those of that release. Their configurations, design files,
patches and scripts stay in the repository outside the build and continuous integration, and
they are run from a checkout of commit 81522f4. Their layout figures stay in run records R022
to R026.
