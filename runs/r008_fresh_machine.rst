.. ----------------------------------------------------------------------------
.. r008_fresh_machine.rst: the whole sign-off repeated on a newly laid-out machine
.. ----------------------------------------------------------------------------

=========================================================
R008 Whole sign-off repeated on a newly laid-out machine
=========================================================

1 Purpose
=========

The build machine was replaced after R007, so no result of that run was left. R008 asks whether
``make signoff`` still rebuilds every result from the committed files and gives the same
sign-off, with the same tool versions (tools/README.rst) and ``signoff 1.6d``.

2 Run
=====

A fresh clone of 9a5c244 with an empty build folder ran ``make signoff RECORD=1`` in one call,
in 59 minutes 28 seconds on four sign-off threads, and ended with status 0. Commit 9a5c244
differs from 473d48d (R007) only in documents and run records; every layout input is the same.

::

    SIGNOFF PASS dmap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
      faults, record
    figures: setup_slack_ns=0.020339 hold_slack_ns=0.007655 power_mw=79.368
             cell_area_um2=18166 wire_length_um=6.5688e+05 synth_cells=1.0395e+05

Excerpt of ``report.json`` (slack, ir and lvs items)::

    setup/func/SS   +0.020339 ns  u_estimator.g_delay[1].g_neighbor[1].u_neighbor.data_out[1]$_DFF_P_/QN
                                  to u_estimator.flushing$_SDFF_PP0_/D
    hold/func/FF    +0.007655 ns  g_hypothesis[0].u_hypothesis.stage_valid[4]$_SDFF_PP0_/QN
                                  to g_hypothesis[0].u_hypothesis.stage4_shift[2]$_DFF_P_/SI
    hold/func/TT    +0.017318 ns  u_estimator.delay_active[8]$_SDFF_PP0_/QN
                                  to u_estimator.g_delay[6].g_neighbor[0].u_neighbor.data_out[109]$_DFF_P_/SI
    hold/shift/FF   +0.007655 ns  the same path as in func
    drop/VDD        2.6533 % (at most 3), 18.6 mV at clkbuf_leaf_2_clock_tap_ne (145.26, 83.7)
    drop/VSS        2.6446 % (at most 3), 18.5 mV at clkbuf_leaf_2_clock_tap_ne (145.26, 83.97)
    lvs/opens       0 of 132175 nets open
    drc/deck        ran 258 rules

Every figure equals R007's, and the recorded figures left ``runs/signoff.csv`` unchanged. The
own checks all passed with R007's figures: clk_core skew and insertion 74.2 and 315.2 ps at SS
(52.6 and 237.8 ps at TT, 40.0 and 194.0 ps at FF) in func and shift, every signal and clock
wire on M2 to M7. The lock comparison is not applicable in a clone without the locked limits
beside it.

3 Picture
=========

``doc/dmap_routed.png`` was drawn from this run's final DEF by the picture stage of commit
3d9a20d, which reads the DEF it is given; the layout is unchanged by that commit. R009's
layout has since replaced that picture.
