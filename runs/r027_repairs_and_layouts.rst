.. ----------------------------------------------------------------------------
.. r027_repairs_and_layouts.rst: three repairs and both grades laid out anew
.. ----------------------------------------------------------------------------

=====================================================================
R027 Reset exit, reset crossing and re-acquisition, both grades again
=====================================================================

1 Faults and tests
==================

Three faults were mended in the RTL, the model and the constraints, and the output-stall flag of
release 1.3 moved from its patches into ``rtl/`` and ``tb/`` (commit 792b0ec), so that one new
layout of each grade carries all of it. Each fault got a test first, which was run on the RTL
of 792b0ec before the mend and on the mended RTL. Table 1 gives the results (simulator with
the estimator probe, two units; the same at four units).

================================  =========================================  ==========================================
test                              before the mend (792b0ec)                  after the mend
================================  =========================================  ==========================================
``early_access``, access at       edges 1 and 2 OKAY with nothing done: ID   ERROR at edges 1 to 4, OKAY with the right
edges 1 to 8 after an AHB         read as 0, the PRIOR write lost; ERROR at  data from edge 5; after a core release
release, and 0 to 14 ns after a   edges 3 and 4                              ERROR at most 6.24 ns (limit 10.213 ns)
core release
``reset_race`` case A, 600 core   104 PRIOR reads OKAY with 0x444D4150       122 in the race; 489 ERROR, 111 OKAY with
resets during a pending read,                                                0x12345678
300 ps on the core status
``reset_race`` case B, 400 AHB    in all 54 resets in the race the core      54 in the race, no access applied
resets after a COMMAND write or   applied the last access again
STALL read, 300 ps on the AHB
status
``mbsfn_return``, return after    entries near the gain 0 to 12%, neighbor   100% and 100% from the first CRS symbol
seven MBSFN CRS symbols           assumed 8 to 14% (1st to 11th symbol)      after the return
``mbsfn_return``, 2.2 rad turn    near 0%, assumed 0 to 19%                  assumed 99 to 100% from the 6th symbol,
                                                                             near 95% at the 11th
================================  =========================================  ==========================================

The first estimator mend gated the step with an unsized ``'0``. That made the conditional
unsigned, so the arithmetic shift of a negative delta became a logical one, and the bench's
comparison of decisions and LLRs with the model failed in 11 of 12 runs. A signed zero mends
it, and the layouts of that RTL were thrown away. The sign-off's mutant draw on the mended RTL
left mutant 107 alive, the AHB half's status input to the core half stuck at running. A core
half that never sees an AHB reset applies the last access again after it, even without a
delay, so ``early_access`` now also resets the AHB side alone after a read of STALL and a
stall, and the next read must return 1. It fails on that mutant in four of four resets.

2 Constraints
=============

The functional constraints set ``sta_preset_clear_arcs_enabled``, so the timer follows the
reset synchronizers' clear arcs. The asserting reset's path to the other domain's status
synchronizer is bounded to one core period. With the arcs on, the core reset's old bound of one
period from the port also covered its spread through the reset tree to every register, and the
first placement missed it at 1,916 ends by up to 153.7 ps (``eq_ready`` through its own
asynchronous clear). The spread is bounded to four core periods, which the shortest reset of 16
cycles covers, and the release keeps its one-period bound to the synchronizer's clear pins. The
sign-off reads these lines: its SS report times ``rst_core_n`` through the synchronizer's clear
and bypass gate to ``u_ahb_bridge.u_core_status.first_stage`` with 281.2 ps of slack on the
final layout (section 5).

3 Synthesis and floorplan
=========================

Synthesis gave 71,136 cells with 15,670 registers, 430 fewer than the release: a kept entry no
longer needs the gain bits of the carried entry, so 12 registers per neighbor and stage from
the decision to the write go away (432), and STALL adds two. The standard-cell area at SDFHx1
size is 11,568 um2, against 11,889 um2 in the release. The floorplan derived the core from the
area, and the first layout came out at a die of 237.384 x 158.220 um with every pin, macro and
strap moved. Both grades now take the frozen core of 233.712 x 156.060 um as given, at a
starting utilization of 47.12%.

The pin placer still moved pins within their regions for the new netlist (225 of the 276
signal pins). The pins are now drawn from a table written from release 1.3's
abstract (``flow/pin_table.txt``). A first version placed them by centre and size, and the
placer lengthened the 69 nm pins on M4 and M6 to 70 nm, which put the east edge's pins 1 nm
beyond the die. The pins' shapes are now drawn as they stand, and ``make pin-table`` finds the
committed abstracts equal to the table.

4 Layout
========

The ECO stage's hold repair put weak hold cells before SRAM write-data pins of both banks,
which broke the slew limit of 320 ps (336 ps on the released grade, 380 ps on the 1228.8 MHz
grade). The stage now runs the design repair after the hold repair and repairs hold behind it.
Table 2 gives the final layouts' closing reports.

======================================  ==============================  ==============================
figure (closing report, own extraction  1105.92 MHz                     1228.8 MHz
except where named)
======================================  ==============================  ==============================
setup at SS, closing report             +26.0 ps                        +19.8 ps
hold at FF before the ECO rounds        -33.4 ps, then +4.4 ps          -29.8 ps, then +7.7 ps
hold at FF / SS, final                  +9.6 / +18.0 ps                 +9.6 / +21.3 ps
hold cells (scan-in, data, SRAM,        1,070 (226, 588, 207, 49)       1,303 (239, 784, 194, 86)
other)
setup at SS, sign-off                   +26.1 ps                        +19.9 ps
hold at FF, sign-off                    +9.6 ps                         +9.6 ps
clock skew / insertion at SS (own)      76.9 / 302.4 ps                 62.7 / 306.1 ps
SLVT cells (own)                        0 of 79,921                     13,751 of 77,391 (17.8%)
scan chains (own shift)                 16, 83 to 1,039 flip-flops      16, 83 to 1,039 flip-flops
power at TT, mixed workload (estimate)  75.8 mW                         81.5 mW
======================================  ==============================  ==============================

The released layouts had +31.0 / +24.0 ps of setup and 63.4 / 59.5 ps of skew (R017, R020).
The skew of the 1105.92 MHz grade, 76.9 ps against the limit of 80 ps, is the nearest figure
to its limit. Its worst pair runs from an SRAM clock pin at 225.5 ps to a hypothesis register
at 302.4 ps. It was read and not mended.

5 Sign-off
==========

``make signoff RECORD=1`` and ``make signoff GRADE=1228 RECORD=1`` ran side by side on these
layouts. The first pair of runs passed every check but gatesim (28 passed each). Every
gate-level run failed at 3.06 ns from random start 3 and from all ones: "AHB slave not idle
outside a data phase: readyout=1 resp=1". The state machine now completes an ERROR response
that a reset meets, so a start state of ERROR gives the second cycle of ERROR after the first
reset edge. The bench now allows that one cycle and still requires every later reset cycle to
be idle (tb/README.rst, section 3.1). The bench rebuilt on the netlist with that change passed
``test=ports`` from both starts. The second pair of runs, on the same layouts and views
(commit b57cb82), gave SIGNOFF PASS on both grades with 29 checks passed (frozen, antenna,
levels, faults and record not applicable), and the project's own checks passed on both::

    PASS  gatesim      24 of 24 items passed, 3051 s
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dmap: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own-checks: all passed
    PASS  gatesim      24 of 24 items passed, 3301 s
    SIGNOFF PASS dmap_1228: 29 passed; not applicable: frozen, antenna, levels, faults, record

Table 3 gives the sign-off's figures.

===========================================  ====================  ====================
figure                                       1105.92 MHz           1228.8 MHz
===========================================  ====================  ====================
setup / hold at SS, func (ps)                +26.1 / +17.9         +19.9 / +21.4
hold at FF (ps)                              +9.6                  +9.6
static IR drop, worst rail (estimate)        1.99%                 2.11%
power at TT, mixed workload (estimate)       75.8 mW               81.5 mW
clock-pin slew at TT                         56.2 ps               55.1 ps
lines / branches covered                     99.5% / 99.3%         99.5% / 99.3%
mutants caught, all / control                29 of 30 / 16 of 20   29 of 30 / 16 of 20
synthesized / placed cells                   71,128 / 79,921       71,128 / 77,391
exceptions, excepted endpoints               39, 15,286            39, 15,326
===========================================  ====================  ====================

The sign-off's timing reads the functional constraints with the clear arcs on: its SS report
times ``rst_core_n`` through ``u_core_reset_sync.second_stage_n`` (clear to output), the bypass
gate and the reset buffers to ``u_ahb_bridge.u_core_status.first_stage`` in 332 ps from the
port, with 253.9 ps to spare against one core period on an intermediate layout of section 4. On the
final layouts the path from ``rst_core_n`` keeps 281.2 ps (196.1 ps on the 1228.8 MHz grade),
and the one from ``rst_ahb_n`` to ``u_ahb_bridge.u_ahb_status.first_stage`` 556.1 ps
(413.2 ps). The bounds cover 15,286 endpoints against 8,268 in release 1.3, since the reset's
spread through the tree now counts.

6 Not run, open
===============

- No release run (clean checkout, ``--release``) was made of this layout.
- The reset crossing's order is argued from the shortest reset and the bounded status path
  and exercised by the probe runs with 300 ps on each status input; no formal proof of the
  bridge was made.
- The metal-only ECO stage was not run on these layouts.
- 41 of the 1,303 hold cells of the 1228.8 MHz grade are SLVT BUFx2: the design repair after
  the hold repair sized them up for slew with the grade's SLVT cells, against the rule of
  specification section 11.5 that delay cells are LVT or RVT. Not mended.
- ``make bench-draws`` passed on the RTL of this run (480 logs, every score kept its margin);
  the ``ports`` group's decisions and hypotheses dropped by about 2 points with the kept-entry
  rule (100 draws).
