.. ----------------------------------------------------------------------------
.. r023_stall_metal_layouts.rst: metal-only layouts of the output-stall ECO
.. ----------------------------------------------------------------------------

==================================================
R023 Metal-only layouts of the output-stall ECO
==================================================

1 Attempts
==========

The metal-only stage (``flow/metal_eco.tcl`` and ``flow/metal_eco_hold.tcl``) maps the ECO
netlist of R022 onto the spare cells of each released layout, joins the new flip-flops to
scan chains, puts their clock pins on the tree, reroutes the changed nets, and repairs hold on
the extracted wires in a second round. Before this change it could map only gates within
48 um of their pins, one by one, and knew neither scan, repeaters nor hold. Table 1 lists the
attempts, each judged by the closing report (the sign-off's timer on the sign-off's
extraction, SS) on the routed ECO layout.

====  =========  ========================================  ======================================
try   grade      result                                    cause and mend
====  =========  ========================================  ======================================
1     1105.92    stopped: the nearest free NOR2 for a      56 cells of whole cones in the
                 cell of the read cone 48.0 um away        southwest corner use up the clusters
                                                           in reach. Mended: a gate takes a
                                                           spare up to 144 um away, and loads
                                                           beyond 48 um go behind repeaters.
2     1105.92    routed; setup -30.3 ps on                 The read cone: 8 weak spare stages
                 ``u_ahb_bridge.address[0]`` to            (NOR2xp33 with 130 to 210 ps slews on
                 ``core_read_data[0]`` (one-period         up to 30 um of wire) and 2 repeaters.
                 crossing bound)                           Mended in the derivation by the patch
                                                           form (R022).
2     1228.8     routed; -340.6 ps on the same path;       As above; and the flag's last gate
                 the flag register placed at the east      read a copy of the core reset at the
                 edge                                      east edge, which drew the gate and its
                                                           register there. Mended: new cells are
                                                           placed jointly at the median of their
                                                           pins, and a buffered signal pulls on
                                                           no place and is read from its nearest
                                                           copy.
3     1105.92    met: +31.0 ps setup at SS, +9.1 ps hold   -
                 at FF
3     1228.8     -11.9 ps from the core reset              Five weak spare stages spread over
                 synchronizer to the flag register         clusters 20 to 40 um apart, because
                                                           the AHB cones had taken the nearest
                                                           spares. Mended: cones take spares in
                                                           the order of the released slack of
                                                           the ends they feed, new flip-flops
                                                           first.
4     1228.8     met: +24.0 ps setup at SS, +9.6 ps hold   -
                 at FF
====  =========  ========================================  ======================================

Both levels were then built again from their final ECO netlists by ``make ECO=stall layout``
and ``make GRADE=1228 ECO=stall layout``, with the same results.

2 The change on each layout
===========================

Table 2 gives the spare cells that each level uses. Each cluster keeps the rest, so release 1.1
and the grade each keep 1,176 spare cells in their own layouts, and the ECO levels 1,130 and
1,126.

=====================================  ==========  ==========
spare cells                            1105.92     1228.8
=====================================  ==========  ==========
NOR2xp33 / NAND2xp5 / INVx2 / AO22x1   16/8/8/1    16/8/8/1
SDFHx1 (stall and flag registers)      2           2
BUFx2 repeaters                        6           8
BUFx2 hold buffers                     5           7
all                                    46          50
=====================================  ==========  ==========

The stall register took ``spare_2_13_flop0`` beside ``llr_valid`` on both grades. The flag
register took ``spare_1_2_flop0`` (1105.92 MHz) and ``spare_1_1_flop0`` (1228.8 MHz) at the
southwest corner, and the stall crosses to it on five spare buffers. Each new flip-flop joined
the nearest ``clk_core`` chain ahead of its nearest flip-flop: chains 13 and 2 (1105.92 MHz,
1,068 and 1,069 flip-flops) and 13 and 1 (1228.8 MHz, 1,068 both). Their clock pins went onto
free-running leaves whose captured ends kept the most hold, with 9.8 to 26.6 um of new clock
wire (``leaf_choices.txt`` of each level).

The hold round repaired the new scan links into the chains (the flag register's successor was
at -7.2 ps on 1105.92 MHz and the flag register's own scan input at -2.5 ps on 1228.8 MHz) and,
on the 1228.8 MHz grade, the stall register's data input (-6.3 ps: the ``llr_ready`` input's
hold budget on a path of one gate), each with spare buffers.

3 Timing
========

Table 3 gives the closing report of each routed ECO layout beside its release (ps, SS for setup
and FF for hold, worst of both modes).

==========================================  ==============  ==============
check                                       1105.92         1228.8
==========================================  ==============  ==============
``clk_core`` setup, release / ECO           +31.0 / +31.0   +24.0 / +24.0
hold at FF, release / ECO                   +9.1 / +9.1     +9.6 / +9.6
flag register's input, setup                +389.3          +326.6
stall register's input, setup               +221.7          +157.3
``core_read_data[0]``, crossing bound       +347.9          +264.4
``llr_ready`` to the output queue           +70.4 / +68.3   +44.5 / +44.8
``llr_ready`` to the credit counter         +81.5 / +81.7   +37.1 / +40.9
``llr_ready`` to ``eq_ready``               +90.0 / +90.2   +48.9 / +49.4
==========================================  ==============  ==============

The ``llr_ready`` cones come from ``make cone-slack`` on the released and the ECO layouts. The
stall register's added load moved them by at most 2.1 ps on 1105.92 MHz.
