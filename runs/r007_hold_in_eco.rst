.. ----------------------------------------------------------------------------
.. r007_hold_in_eco.rst: hold repaired mainly by the ECO stage
.. ----------------------------------------------------------------------------

==========================================
R007 Hold repaired mainly by the ECO stage
==========================================

1 Cause
=======

R006 signed off with 16,783 hold buffers among 127,928 standard cells, against about 1,000 in
the plan. The clock-tree stage added 6,601 of them with a 10 ps margin on placement estimates,
routing 6,221 with 15 ps on global routes, and the ECO stage 3,959 with 12 ps on the extracted
wires. The early margins stood in for the routed wires before the ECO stage existed; with it,
they padded paths that the extracted wires show to be safe.

2 Change
========

Commit 473d48d: the clock-tree stage repairs only real hold misses (margin 0), routing keeps
5 ps, and the ECO stage keeps its 12 ps on the extracted wires. A trial layout of the change,
with sign-off's slack check alone, read setup +20.3 ps and hold +7.7 ps before the commit.

3 Run
=====

A fresh clone of 473d48d with an empty build folder ran ``make signoff RECORD=1`` in one call,
in 43 minutes 56 seconds, and ended with status 0. The clock-tree stage added 3,546 hold buffers,
routing 2,113, and the ECO stage 7,244 (5,279 and 1,965 in its two repairs); the layout holds
12,905 hold buffers among 124,047 standard cells.

::

    SIGNOFF PASS dmap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
      faults, record
    figures: setup_slack_ns=0.020339 hold_slack_ns=0.007655 power_mw=79.368
             cell_area_um2=18166 wire_length_um=6.5688e+05 synth_cells=1.0395e+05
    hold  FF  +7.7 ps   g_hypothesis[0].u_hypothesis.stage_valid[4] to stage4_shift[2]
    setup SS  +20.3 ps  u_estimator.g_delay[1].g_neighbor[1].u_neighbor.data_out[1]
                        to u_estimator.flushing
    ir    drop/VDD 2.65% (18.6 mV), drop/VSS 2.64% (18.5 mV)

The own checks all passed: scan shift through 16 chains, no unknown control output after reset,
0% SLVT of 124,047 cells, grid 30.3% of M6 and 34.2% of M7, clk_core skew 74.2 ps and insertion
315.2 ps at SS (52.6 and 237.8 ps at TT, 40.0 and 194.0 ps at FF), every wire on M2 to M7. The
mutants were 28 of 30 and 16 of 20 (control) caught, as in R006. ``runs/signoff.csv`` holds
this run's figures. The lock comparison is not applicable in a clone without the locked limits
beside it, as in R006.

Against R006, the change took out 3,881 standard cells and 311 um2 of cell area (1.7%), and
0.3 mW of power, for 3.8 ps of hold slack at FF and 0.4 ps of setup slack at SS.
