.. ----------------------------------------------------------------------------
.. r006_clean_signoff.rst: make signoff in one call from a clean checkout
.. ----------------------------------------------------------------------------

======================================================
R006 Whole sign-off from a clean checkout, in one call
======================================================

1 Run
=====

A fresh clone of commit 4be27d1 (the RTL of 17d9109, the layout of R005), with an empty build
folder, ran ``make signoff RECORD=1`` in one call: the platform, synthesis (18 s), every layout
stage to the GDS and the views (about 2 minutes), the check of the supply sources against the
DEF, the whole sign-off command at four cores in both modes, and the project's own checks. The
call took 48 minutes 47 seconds and ended with status 0. The sign-off command wrote its figures
into ``runs/signoff.csv``, which is committed from this run.

The verdict lines of the sign-off report:

::

    SIGNOFF PASS dmap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
      faults, record
    N/A   lock     there is no locked copy beside this checkout, so nothing was compared
    N/A   record   15 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.020692 hold_slack_ns=0.011497 power_mw=79.707
             die_area_um2=47614 cell_area_um2=18477 wire_length_um=6.5882e+05
             synth_cells=1.0395e+05 bench_throughput_meps=1103.4 bench_latency_cycles=19

The lock comparison needs the locked limits beside the checkout, which a clone elsewhere does
not have; ``signoff/dmap.limits.toml`` is unchanged since R004, whose run compared it. The
record is compared from the next run on. No design has a fault list or a frozen database yet,
the kit has no antenna rules, and the block has no hardened sub-blocks.

2 Figures
=========

==============================  ===============================================================
check                           figure
==============================  ===============================================================
setup, SS                       +20.7 ps, func and shift (period 904.2 ps)
hold, FF                        +11.5 ps, func and shift, ``u_input.credit_count[2]`` to
                                ``u_registers.prior[0]``
static IR drop, TT              VDD 2.67% (18.7 mV), VSS 2.64% (18.5 mV), 79.7 mW
wire                            658,823 um: M2 133k, M3 175k, M4 174k, M5 79k, M6 78k, M7 20k
DRC, LVS, routing               passed; 0 router markers
bench                           1103.4 Meps, latency 19 cycles
mutants                         28 of 30 and 16 of 20 (control) caught, as in R004
==============================  ===============================================================

The project's own checks (``make own-checks``, within the same call) all passed:

::

    PASS scan_shift: 16 chains shift with lengths 83 to 1256 in 4 s
    PASS xprop: no unknown eq_ready, llr_valid, ahb_readyout or ahb_resp after reset
    PASS vt_mix: 0 of 127928 standard cells are SLVT (0.00%, limit 25%)
    PASS grid_share_M6: 30.3% of the track length blocked (limit 35%)
    PASS grid_share_M7: 34.2% of the track length blocked (limit 35%)
    PASS skew_clk_core 72.7 ps over 18836 pins at SS (limit 80.0 ps), 51.3 at TT, 38.8 at FF
    PASS insertion_clk_core 313.2 ps from the pin at SS (limit 350 ps)
    PASS layers: every signal and clock wire on M2 to M7, M1 only within pins

The grid's M7 share by the own check's count (34.2%, track length within spacing of a strap)
is above the power stage's count (32.6%) and within 0.8 points of the limit.

3 Open
======

- The layout holds 16,783 hold buffers among 127,928 standard cells, far over the 1,000 of the
  plan (design review R11). About 3,960 of them come from the ECO stage's margin of 12 ps,
  which covers the difference between the flow's timer and sign-off's (R005).
- The size stays at 103,949 synthesized cells by sign-off's count, against the requirements'
  figure of about 50,000 and the planned 100,000.
