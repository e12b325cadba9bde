.. ----------------------------------------------------------------------------
.. r010_two_units.rst: first synthesis and layout at two hypothesis units
.. ----------------------------------------------------------------------------

=================================================
R010 First synthesis and layout at two units
=================================================

1 Synthesis
===========

The design point moved from four hypothesis units to two (specification, section 6.2). The
first synthesis of the new RTL (commit 0cc2e53) was run at both values of HYP_UNITS, with the
same script and libraries. Table 1 compares the totals. The units of each are listed in the
specification, section 10.4.

=====================================  ==============  ==============
figure                                 two units       four units
=====================================  ==============  ==============
synthesized cells (synthesis count)    71,627          101,057
of them in the hypothesis units        27,596          54,715
registers                              16,100          18,913
area with the SRAMs                    16,221.0 um2    20,145.0 um2
synthesized cells (sign-off count)     71,619          -
=====================================  ==============  ==============

Each unit takes about 13,800 cells. The minimum tree fell from 8,085 to 5,902 cells, since it
compares two candidates a cycle and merges the second cycle. The input, estimator and top level
grew by a few hundred cells for the second-cycle selection, the tags beside the units and the
estimator's late stage. The synthesis estimate met the period with 3 ps to spare, on a path
inside a hypothesis unit (reciprocal to product), as at four units. Four units were synthesized
for the count only and not laid out.

2 Outline
=========

The floorplan derives the outline from the synthesized area, with flops at the size of SDFHx1,
at 48% and 3:2 (specification, section 8.1). The standard cells take 11,889 um2 and the SRAMs
5,618 um2, so the core is 233.712 x 156.060 um and the die 239.544 x 159.840 um (38,289 um2,
48.00%). The SRAM band still fits: the four pairs of 43.44 um leave gaps of 19.98 um. The
floorplan check passed every item, and the regions, pins and grid were placed by the existing
scripts on the new outline.

3 First layout and sign-off
===========================

The flow from synthesis to GDS ran in 2 minutes 30 seconds at eight threads. The ECO stage
added 2,536 hold cells, and the flow's own extraction gave +21.3 ps of setup at SS and +7.3 ps
of hold at FF. A whole sign-off run of this layout (commit 1d63ca9, not from a clean
checkout) gave the results below.

=====================================  ====================================================
check                                  result
=====================================  ====================================================
setup, SS, func and shift              +30.3 ps
hold, FF, func and shift               +6.5 ps
lock, size, structure, design, equiv   passed
lvs, drc, routing, placement, grid     passed (0 router violations)
rtl, crossings, clocks, sdc            passed
bench, gatesim, coverage, mutants      failed: the bench still expected four units
power, ir, goals                       not judged, since they read the bench's workload
record                                 failed: the recorded figures are those of R009
own clock check, SS                    failed: skew 86.4 ps against 80 ps
=====================================  ====================================================

The bench's expectations of ``eq_ready`` and latency were those of four units. Its LLRs
matched the model in every run, including those with elements that collide with both
neighbors. The bench was brought to two units afterwards.

4 Clock skew
============

The own check put the latest register clock at 313.3 ps and the earliest SRAM clock at
226.9 ps. Per tree the mean arrivals at SS on the sign-off's extraction were as follows.

=====================  ==========  ===========  ===========  ===========
tree                   clock pins  earliest     mean         latest
=====================  ==========  ===========  ===========  ===========
southwest tap          3,627       251.8 ps     269.3 ps     286.1 ps
southeast tap          2,964       279.7 ps     284.9 ps     291.1 ps
northwest tap          5,893       253.1 ps     296.0 ps     313.3 ps
northeast tap          3,301       232.1 ps     273.2 ps     285.5 ps
ungated registers      238         226.9 ps     246.1 ps     251.1 ps
=====================  ==========  ===========  ===========  ===========

The tree builder times each tap's tree on its own. The northwest quadrant holds the SRAM
mouth registers of two pairs and most of the estimator, so its tree is the slowest, and the
ungated registers' tree from the core centre has two stages fewer than the gated ones. The SRAM
clocks are set 30 ps ahead of their input registers' mean, so they followed their trees.

The clock-tree stage now slows each earlier tree towards the mean of the latest, first with a
smaller tap buffer and then with a buffer in front of it where the tree stays within eight
stages (commit 2bfa5d7). The tree means at the clock-tree stage came within 8 ps of each other,
and the layout from that commit gave a skew of 64.5 ps and an insertion delay of 311.3 ps at SS
on the sign-off's extraction, 44.4 / 239.6 ps at TT and 33.3 / 199.2 ps at FF. Its ECO
stage ended at +3.0 ps of hold at FF on the flow's own extraction, below the 8 ps reserve.
That run was not signed off.
