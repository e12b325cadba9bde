.. ----------------------------------------------------------------------------
.. r011_scan_order_and_spares.rst: scan chains in tree order, spare cells
.. ----------------------------------------------------------------------------

==============================================================
R011 Scan chains in clock-tree order and spare cells
==============================================================

1 Cause
=======

R009 held 4,606 hold cells against about 1,000 in the plan (specification, section 10.2), and
3,756 of them ended on a scan-in pin. The chains were stitched by location after global
placement, before the clock tree, so that neighbours in a chain hung on different clock gates
and leaf buffers. At the fast corner the derates of 5% apply, early and late, to every stage of
the two clock paths below the point where they part, and only the shared part is credited back.

The clock-tree database of the two-unit layout with the chains in location order shows the
effect. Only 5,113 of its 16,079 shift hops stayed within one leaf group, and 8,327 joined flops
whose clocks part above the parent of a leaf. The table gives the fast-corner hold slack of the
hops that the clock-tree stage had left unpadded, on placement estimates, by how far above the
leaf the two clocks part.

=================================  =====  ==============  =================
clocks part                        hops   median (ps)     under 8 ps
=================================  =====  ==============  =================
in the leaf (one group)            4,989  18.9            0
at the leaf's parent               2,745  14.8            76
two levels up                      4,127  11.4            771
three levels up                    1,933  9.0             834
four or more levels up             1,307  6.2             780
=================================  =====  ==============  =================

2 Change
========

Commit 8e02999 adds a stage after the clock tree that puts every chain in the order of the
tree and stitches it again (specification, section 7.3), and commit f392801 starts and ends
each chain on the southernmost flop of its strip. Commit e9f5773 adds 98 clusters of spare cells
on a 16 um grid before global placement (specification, section 8.5). Commit c686535 has the
ECO stage count its hold cells by the pin that ends each string of them, the count that R009
made by hand. Commit 87f31c4 gives the nets of the clock-tree stage's delay buffers names of
their own, since a name shared by a buffer and its net made the written netlist illegal and the
sign-off's equivalence check refused it.

3 Run
=====

Both layouts below were made at commit 87f31c4, which merges these commits with the two-unit
flow of R010, spare cells included, so that they share everything up to the clock tree. The
first routed the clock-tree database with the chains in location order, and the second the
database of the new stage. Each took about three minutes from synthesis to the ECO. The new
stage reported::

    scan_order: hops within a leaf group 14964, between groups of one cell 539, farther apart 576;
      685 cells of the old order removed
    scan_order: 157 scan-in ends under the 8 ps hold margin on placement estimates

The table gives the hold cells that each stage added and the ECO stage's count by end pin, with
the ECO hold margin of 8 ps in both. The clock-tree stage repairs hold before the new stage,
which removes the 626 hold cells of that repair that served the old order alone.

=====================================  ==============  ==========
figure                                 location order  tree order
=====================================  ==============  ==========
hold cells after the clock tree        968             342
added by routing                       440             120
added by the ECO stage                 2,726           419
hold cells in the layout               4,130           881
ending on a scan-in pin                3,363           172
ending on a data pin                   573             512
ending on an SRAM input                168             171
ending on other pins                   26              26
shift hops within a leaf group         5,113           14,964
hops parting above a leaf's parent     8,327           576
=====================================  ==============  ==========

Chains 0 to 14 hold 1,067 or 1,068 ``clk_core`` flops each and chain 15 the 83 ``clk_ahb``
flops. Every chain starts and ends within 35 um of the south edge. Of the 172 scan-in cells
left, 22 lie between a scan_in port and the first flop of its chain, 71 on hops between groups
below one cell or one level higher, and the rest on hops where a chain crosses from one branch
of 128 flops to the next.

Sign-off ran every timing, logic and layout check on the tree-order layout (commit 87f31c4)
but power and IR drop, and the DRC and LVS decks. All passed::

    PASS  slack, constrained, electrical, clocks, sdc, exceptions
    PASS  design, structure, crossings, equiv, rtl, placement, macros, grid, routing
    PASS  drc, lvs
    figures: setup_slack_ns=0.022652 hold_slack_ns=0.006454 cell_area_um2=12910
             wire_length_um=4.5379e+05
    setup/func/SS  +22.7 ps  u_estimator.delay_active[3] to u_estimator.g_collect[1].u_write.data_out[9]
    hold/func/FF   +6.5 ps   eq_crs_index1[5] to u_input.crs_index1[5]
    constrained    0 register clock pins have no clock, 0 endpoints are unconstrained

The spare flops, whose clock pins sit on tie cells, counted neither as unclocked nor as
unconstrained. The structure check found nothing in the spares' open outputs and tied inputs,
and the equivalence and RTL checks proved the final netlist with the spares in it. The project's
own checks all passed (``clk_core`` skew 64.4 ps and insertion 307.4 ps at SS, 16 chains
shift), the stitched netlist was proved equal to the RTL, and the early sign-off of the placed
design passed. The DRC deck ran on 77 of the die's 384 windows, as the check draws them. The
location-order layout was not signed off.

4 Spare pitch
=============

The first pitch tried, 18 um, gave 72 clusters. On the flow of commit 0c30886, before the
clock-tree stage balanced its trees (R010), the own clock check read 92.1 ps of ``clk_core``
skew at SS with them, over the limit of 80 ps, while pitches of 16, 17, 19 and 20 um gave 63.5
to 67.2 ps at the clock-tree stage. The grid was set to 16 um, which also gives 98 clusters, so
that no point of the rows lies more than about 16 um from a spare cell. With the balanced trees
the own check reads 64.4 ps at SS on this layout.

5 Not checked
=============

No whole sign-off was run, so power, IR drop, the bench, gate simulation, coverage, mutants and
the record check were not run on this layout, and the recorded sign-off figures are still
R009's. The flow's own extraction ended the ECO at +1.9 ps of setup at SS, against +22.7 ps at
sign-off, and at +8.2 ps of hold at FF, against +6.5 ps.
