.. ----------------------------------------------------------------------------
.. r012_two_unit_signoff.rst: whole sign-off of the two-unit design
.. ----------------------------------------------------------------------------

==========================================
R012 Sign-off of the two-unit design
==========================================

1 Run
=====

``make signoff RECORD=1`` ran in one call from a clean checkout of commit 65dfbec, which holds
the two-unit RTL (R010), the balanced clock trees, the scan chains in the tree's order and the
spare cells (R011), and the testbench with score limits that hold for any draw. It rebuilt the
platform, synthesis, layout, GDS and views, ran the whole sign-off and the own checks, and ended
with status 0 after 39 minutes. The layout is the same as the one checked in R011 and in a
whole run on the working tree before it, figure for figure.

The sign-off's verdict and the own checks::

    SIGNOFF PASS dmap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        45 of 45 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed   drop/VDD 1.989 %, drop/VSS 1.9941 % (at most 3)
    PASS  mutants      2 of 2 items passed   29 of 30, 16 of 20 (control) caught
    PASS  goals        4 of 4 items passed
    PASS scan_shift: 16 chains shift with lengths 83 to 1068
    PASS skew_clk_core  64.4 ps over 16023 pins (limit 80.0 ps), SS
    PASS insertion_clk_core  307.4 ps from the pin (limit 350 ps), SS
    PASS grid_share_M7: 34.2% of the track length blocked (limit 35%)
    own-checks: all passed

The lock is not applicable in a clean clone, which has no locked limits beside it; the working
tree's runs compared it and passed. The record check is not applicable to a run that records.

2 Figures
=========

=====================================  ===================  ==================
figure                                 R009 (four units)    R012 (two units)
=====================================  ===================  ==================
setup slack at SS                      +19.2 ps             +22.7 ps
hold slack at FF                       +7.2 ps              +6.5 ps
synthesized cells (sign-off count)     103,949              71,619
placed standard cells                  115,754              80,406
hold cells                             4,606                881
cell area (sign-off count)             17,475 um2           12,910 um2
die area                               47,613 um2           38,289 um2
wire length                            651,444 um           453,786 um
static IR drop, worst rail             2.62%                1.99% (estimate)
power, mixed workload at TT            78.6 mW              77.1 mW (estimate)
clock skew / insertion at SS (own)     71.6 / 326.4 ps      64.4 / 307.4 ps
throughput, worst load                 1103.4 Meps (1)      1106.0 Meps
throughput, both neighbours colliding  -                    548.7 Meps
largest latency                        19 cycles            20 cycles
=====================================  ===================  ==================

(1) On the sustained workload of that bench, which had collisions.

The hold cells end on scan-in pins (172), data pins (512), SRAM inputs (171) and other pins
(26). The ECO stage padded hold to 8.2 ps on its own timing of the block, and the sign-off read
+6.5 ps on an input-port path (``eq_crs_index1[5]`` to ``u_input.crs_index1[5]``), so the 8 ps
reserve for flat timing at the top is met inside the block but not on that path.

3 Not checked
=============

The hand-off views are built but not committed, so the rebuilt check had nothing to compare.
The SRAM figures rest on the typical-only view and a fixed 3 mW per macro.
