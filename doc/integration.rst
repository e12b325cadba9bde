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
from the whole sign-off run R012 (commit 65dfbec) of the two-unit design unless another run is
named. Paths that touch
the SRAMs, the power and the IR drop rest on the SRAM's typical-only views and on its fixed
3 mW, and are estimates.

2 Hand-off views
================

``make layout`` builds every view from the committed files into ``build/``. Table 1 lists them.

============================  ==================================================================
file                          contents
============================  ==================================================================
``layout/final.gds``          the block's layout on M1 to M7; each SRAM is a black box
                              ``fakeram_256x64`` cell with no layout, to be replaced by the
                              macro's own layout at the merge
``layout/final.def``          the routed design, supply nets as special nets
``views/dmap.lef``            abstract on the seven-layer stack: size, pins, obstructions
``views/dmap_slow.lib``       timing model at SS 0.63 V 100 C
``views/dmap_typical.lib``    timing model at TT 0.7 V 25 C
``views/dmap_fast.lib``       timing model at FF 0.77 V 0 C
``views/dmap.v``              netlist without taps and fill
``views/dmap_CORNER.spef``    parasitics of the routed wires, one file for each corner
``views/dmap.sdc``            the constraints as the layout tool writes them
``views/dmap_views.sdc``      the constraints from which the timing models were written
============================  ==================================================================

Each timing model is written in a session that loads only its own corner, so that the fast
model does not take the slow clock-to-output delays, which would hide hold misses at the top.
The models are written from the functional constraints without ``set_driving_cell``, since a
driving cell on the clock port would count into every arc; the top gives the real drivers. The
parasitics are extracted from the routed DEF as the sign-off extracts them, with the kit's
extraction rules and each cut layer given the resistance of the kit's RC setup. One set of
rules serves every corner, so the three SPEF files are the same.

3 Outline and pins
==================

The block is 239.544 x 159.840 um (``CLASS BLOCK``), with its origin at the southwest corner.
It uses M1 to M7 only; the die has no M8 and M9 (specification, section 9.3). Table 2 gives the
pins by edge. Each signal pin is a minimum-width shape at the die edge, and each supply pin has
the width of its strap.

=====  ========  ============================================================================
edge   layers    pins
=====  ========  ============================================================================
west   M4, M6    ``eq_*`` (equalizer stream and ``eq_ready``); ``clk_core``, ``clk_ahb``,
                 ``rst_core_n`` and ``rst_ahb_n`` 10 um above the southwest corner
east   M4, M6    ``llr_*``
south  M5        ``ahb_*`` 20 to 28 um from the southwest corner, ``scan_*`` in the west half;
                 ``VDD`` and ``VSS`` on M7 at each strap end
north  M7        ``VDD`` and ``VSS`` at each strap end
=====  ========  ============================================================================

The pins that time against the equalizer and the decoder face their neighbours, and the clocks,
resets and the AHB port sit together at the southwest corner (specification, section 8.4).

4 Supply
========

The supply pins are the ends of the vertical M7 straps at the north and south edges: 61 VDD and
61 VSS straps, 0.544 um wide, each pair 3.840 um apart (specification, section 9.2). With no
chip grid above M7, the chip's supply must reach these strap ends on M7 at both edges; a strap
fed at one end only doubles the drop along it. The block's own static drop, from the strap ends
to every cell and SRAM pin, is 1.99% on VDD and 1.99% on VSS (14.0 mV) at the workload's power
of 77.1 mW (TT), against its limit of 3%. That leaves 1.0% of the rail, 6.9 mV at 0.7 V, to the
chip's grid down to the strap ends, if the rail's whole budget is 3%. The drop of the chip's grid down to the strap ends comes
on top of that, so the two levels share the rail's total budget.

5 Clocks
========

``clk_core`` (904.2 ps, 1105.92 MHz) and ``clk_ahb`` (2.5 ns, 400 MHz) are asynchronous to each
other; only the register bridge crosses between them (specification, section 7.1). Each has its
own tree from its pin. Table 3 gives the insertion delay from the pin and the skew over every
register and SRAM clock pin (16,023 on clk_core, 85 on clk_ahb), as the views' timer reads them.
The top balances the block's clock against its neighbours with these figures.

======  ================  ============  ===============  ===========
corner  clk_core          clk_core      clk_ahb          clk_ahb
        insertion (ps)    skew (ps)     insertion (ps)   skew (ps)
======  ================  ============  ===============  ===========
SS      304.6             67.6          96.3             2.9
TT      236.4             46.8          70.7             2.9
FF      197.1             34.8          56.3             3.0
======  ================  ============  ===============  ===========

The project's own clock check, on the same parasitics and without derates, reads 307.4 ps and
64.4 ps at SS, 236.5 ps and 44.6 ps at TT, and 195.6 ps and 33.2 ps at FF. The layout stages' own
extraction gives the 0.16 um trunk wires a third of this resistance (run record R009).

6 Port timing
=============

The functional constraints (``constraints/dmap_func.sdc``) give each port a share of the cycle,
counted from the mean arrival of the block's own clock at its registers, so that the budget of
the top does not depend on the block's tree:

=================================  =================  =======================================
ports                              clock              delay outside the block (max / min)
=================================  =================  =======================================
``eq_*`` inputs and ``eq_ready``   ``clk_core``       360 / 0 ps
``llr_*``                          ``clk_core``       450 / 0 ps
``ahb_*``                          ``clk_ahb``        1250 / 0 ps
``scan_*``                         own chain's clock  half a period / 0
``rst_core_n``, ``rst_ahb_n``      own clock          ``set_max_delay`` of one period
=================================  =================  =======================================

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF in these constraints. Hold
inside the block was met with 6.5 ps to spare at FF, on an input-port path; flat timing at the
top adds the neighbours' wires, so that margin is the block's whole reserve. The hold ECO
stage pads to 8 ps on its own timing of the block.

7 Resets and modes
==================

Both resets are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each must be held low for at least 16 ``clk_core`` and 4
``clk_ahb`` cycles, and either reset clears both halves of the bridge (specification,
section 7.2). ``eq_ready`` falls as soon as the core reset is asserted. In the functional mode
``scan_mode`` and ``scan_en`` are tied to 0.

8 Test
======

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``. Chains 0 to 14 hold the
``clk_core`` registers (1,067 or 1,068 flip-flops each), and chain 15 the 83 ``clk_ahb``
registers. In the shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns
(``constraints/dmap_shift.sdc``). ``scan_mode`` bypasses the reset synchronizers, and
``scan_en`` enables every clock gate. The scan flip-flop (SDFHx1) has only an inverting output,
so a bit changes its sense at each flip-flop of a chain; the routed netlist gives the order.
``make layout`` lists each chain's clock, length and ends in ``build/layout/scan_chains.txt``.
No scan pattern set is delivered; the project's own shift simulation pushes a pattern through
every chain of the routed netlist. The chains are put in the clock tree's order after the tree
is built, so the first and last flops of a chain change with the layout.

9 Spare cells
=============

98 clusters of spare cells stand on a grid of 16 um over the standard-cell rows (specification,
section 8.5), 1,176 cells in all. Each holds two INVx2, two BUFx2, two NAND2xp5, two NOR2xp33,
an AO22x1 for a multiplexer, an SDFHx1, and a TIEHI and a TIELO that tie every input. The
instances are named ``spare_<row>_<column>_<kind><n>``, so an ECO finds the nearest ones by
name and location. The spare flip-flops are in no scan chain.

A logic fix is made in the metal layers alone by ``make metal-eco ECO_NETLIST=<changed netlist>
ECO_DIR=<folder>``, where the changed netlist is a copy of ``views/dmap.v`` with the fix in it.
The stage reads the released database, writes only its own folder, and stops with an error on
any change that it cannot make. Each added gate, and each gate whose cell changes, goes onto
the nearest free spare of the same function within 48 um of the pins that it drives and reads.
A spare is free while its inputs are on its cluster's tie net and its output is open. A gate
that leaves the logic stays placed, with its output open and its inputs tied low. Only the nets
whose pins changed are routed again, so that every cell, place and fill cell stays as released,
and the stage stops if any moved. It then extracts the wires as the sign-off does and writes the
closing timing report of the hold ECO stage in its folder. The result is judged against the
release by the sign-off's frozen check, with ``signoff/dmap_eco_trial.toml`` and ``-D
layout=<folder>``. In the trial of run R013, one inverter on a register's output took a spare
10.8 um away, three nets were routed again, and the frozen check passed with no cell added or
moved.

10 Known limits
===============

- The SRAM views are typical only; the constraints double their derates (0.90 and 1.10).
- The block holds 881 hold cells among 80,406 standard cells, against about 1,000 in the plan.
- The grid takes 34.2% of the M7 tracks, by the project's own count, against 35%.
- The block's antennas are not judged: the kit gives no antenna rules.
