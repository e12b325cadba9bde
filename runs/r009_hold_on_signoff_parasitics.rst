.. ----------------------------------------------------------------------------
.. r009_hold_on_signoff_parasitics.rst: hold ECO on the sign-off's parasitics
.. ----------------------------------------------------------------------------

==============================================
R009 Hold ECO on the sign-off's parasitics
==============================================

1 Cause
=======

R008 signed off with 12,905 hold cells among 124,047 standard cells, against about 1,000 in the
plan (specification, section 10.2). Counting the cell that ends each chain of hold cells, 8,512
drive a scan-in pin, 1,471 a data pin and 528 other logic. Two causes were found by reading the
reports of trial layouts.

Padding. Hold repair also pads ends that already meet its margin. In R007 the ECO stage's second
repair found 11 ends under the margin and added 1,965 cells.

Extraction. The worst hold path of trial T2 below (``u_estimate_memory.entry_loaded`` to the SI
pin of ``g_collect[1].g_buffer[4].g_entry[0].u_entry.data_out[8]``, launched from the central
tap and captured behind the northeast tap) read +12.4 ps in the flow and +1.4 ps in sign-off.
The capture clock arrived 18.4 ps later in sign-off and the launch clock 6.4 ps later. The two
extractions of the two 0.16 um trunk nets differ by a factor of three in resistance, while the
tap nets agree within 2%. This corrects R005, which found the trunk's parasitics within 2% and
put the difference in the delay calculation; that holds for the tap nets only. The table gives
the three extractions of the T2 layout.

==============  ==================  ==================  ====================
net             flow (ohm, fF)      sign-off (ohm, fF)  OpenROAD on the DEF
==============  ==================  ==================  ====================
clock_trunk     714, 41.1           2,542, 22.3         2,542, 23.4
clock_htree     1,301, 56.3         3,883, 33.0         3,883, 33.8
clock_tap_ne    1,472, 10.8         1,492, 10.6         1,492, 10.8
==============  ==================  ==================  ====================

With the extraction that OpenROAD makes from the routed DEF, the flow's timer read the same
path at +1.58 ps, 0.2 ps from sign-off's +1.38 ps. The 12 ps ECO margin of R007 had stood in
for this difference, and it also buffered scan-in paths between flops on one branch, such as
those of the AHB bridge that sign-off read at +13.0 and +14.0 ps with no hold cell (R008).

2 Trials
========

Each trial changed the flow of R008 on the same placement; sign-off ran only the slack,
electrical and power checks on it. Cell area is the flow's count of placed cells (um2).

=====  ==========================================================  =====  ======  =======  =====
trial  change                                                      hold   area    setup    hold
                                                                   cells          SS (ps)  FF
=====  ==========================================================  =====  ======  =======  =====
R008   none                                                        12905  18,266  +20.3    +7.7
T1     HB delay cells allowed in hold repair                       13476  18,091  -        -
T2     T1, and no padding past the margin                          7999   17,772  +18.8    +1.4
T3     no padding past the margin, buffers only                    8662   17,950  -        -
T4     T2 with an ECO margin of 9 ps                               4914   17,592  +19.0    -1.1
T5     T2, ECO on the sign-off's extraction, ECO margin 4 ps       2736   17,465  +19.0    +3.8
T6     T5 with no hold margin at routing (was 5 ps)                2357   17,443  +19.2    +3.5
T7     T6 with an ECO margin of 8 ps (R009)                        4606   17,575  +19.2    +7.2
=====  ==========================================================  =====  ======  =======  =====

T1 and T3 were not timed in sign-off (T1's check was stopped when T2 came out ahead). T4 failed
hold by 1.1 ps, which confirmed that the margin on the flow's own extraction could not be
lowered. On the sign-off's extraction the ECO's margin reappears almost whole at sign-off (T5,
T6). T7 was taken over T6: flat timing at a top can read a block's hold a few ps worse than the
block alone, and 8 ps keeps about the reserve of R007 for the chip's integration, at 2,249 more
hold cells than T6.

3 Change
========

Commits 5c2c0a4 and c028faa: the routing stage also writes ``routed.def``, and
``flow/extract.tcl`` extracts it in OpenROAD as the sign-off does (cut resistances from the
platform's RC setup, the same rules file). The ECO stage reads that SPEF at both corners, repairs hold with a margin of 8 ps,
and the routed DEF of the ECO is extracted the same way for the hand-off SPEF, the timing views
and the own clock check. Hold repair may use the HB*xp67 delay cells, which the platform's xp
pattern otherwise bars, and pads no end past its margin. The clock-tree and routing stages
repair only real misses (margin 0). Commit 2cbde7a, after the run, moved the layout tool's own
repair option into ``tools/repair_options.tcl``, and commit 1ceda9c gave the scripts that read
LEF one list; rebuilds from each gave the same placed and final DEFs, byte for byte. The
ECO stage's closing report (``timing_final.txt``) still times the final layout on the layout
stages' own extraction, so its clock figures at the far taps read early; sign-off and the own
clock check do not rest on it.

4 Run
=====

A fresh clone of c028faa with an empty build folder ran ``make signoff RECORD=1`` in one call,
in 60 minutes 38 seconds, and ended with status 0. The clock-tree stage added 1,070 hold cells,
routing 157 and the ECO stage 3,377 (3,368 and 9 in its two repairs); the layout holds 4,606
hold cells (3,656 HB1xp67, 869 larger HB cells, 81 buffers) among 115,754 standard cells.

::

    SIGNOFF PASS dmap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
      faults, record
    figures: setup_slack_ns=0.019224 hold_slack_ns=0.007201 power_mw=78.552
             cell_area_um2=17475 wire_length_um=6.5144e+05 synth_cells=1.0395e+05
    setup/func/SS  +19.2 ps  u_estimator.g_delay[1].g_neighbor[1].u_neighbor.data_out[1]
                             to u_estimator.flushing
    hold/func/FF   +7.2 ps   u_estimator.g_delay[8].u_element.data_out[19]
                             to u_estimator.g_delay[9].u_element.data_out[19] (D)
    hold/shift/FF  +7.2 ps   the same path
    drop/VDD       2.6226 % (at most 3), 18.4 mV at clkbuf_leaf_2_clock_tap_ne
    drop/VSS       2.6143 % (at most 3), 18.3 mV at clkbuf_leaf_2_clock_tap_ne

The ECO stage read the routed layout at -11.0 ps of hold at FF and left +7.5 ps; sign-off read
+7.2 ps. The own checks all passed. The clock check now reads the same parasitics as sign-off:
clk_core skew and insertion 71.6 and 326.4 ps at SS (53.6 and 253.2 ps at TT, 48.2 and 211.7 ps
at FF) in func and shift. Scan shift through 16 chains, no unknown control output after reset, 0% SLVT,
grid 30.3% of M6 and 34.2% of M7, every wire on M2 to M7. Mutants 28 of 30 and 16 of 20.

The table compares the two signed-off layouts. R008's clock figures come from the flow's own
extraction, R009's from the sign-off's.

================================  ===========  ===========
figure                            R008         R009
================================  ===========  ===========
hold cells                        12,905       4,606
standard cells                    124,047      115,754
cell area, sign-off (um2)         18,166       17,475
power at TT (mW)                  79.4         78.6
setup slack at SS (ps)            +20.3        +19.2
hold slack at FF (ps)             +7.7         +7.2
IR drop VDD / VSS (%)             2.65 / 2.64  2.62 / 2.61
clk_core skew at SS (ps)          74.2         71.6
clk_core insertion at SS (ps)     315.2        326.4
================================  ===========  ===========

The hold cells are still 4.6 times the plan's 1,000. Counting the cell that ends each chain,
3,756 drive a scan-in pin, 542 a data pin, 180 an SRAM input and 83 other logic. The 8 ps margin
kept for the top pays for part of them (T6 held 2,357 at 4 ps). The power and IR-drop
figures rest on the SRAM's typical-only view and fixed 3 mW, and are estimates.
