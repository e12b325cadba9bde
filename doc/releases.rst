.. ----------------------------------------------------------------------------
.. releases.rst: Goldenseal-DMAP release notes
.. ----------------------------------------------------------------------------

=============================
Goldenseal-DMAP release notes
=============================

1 Release 1.0
=============

Release 1.0 of the ``dmap`` block is commit 4aeeb90. It is the two-unit design point
(``HYP_UNITS`` = 2) on the frozen outline of 239.544 x 159.840 um, signed off from a clean
checkout of that commit in run R014.

1.1 Contents
------------

The release holds everything that rebuilds the block and its views from committed files:

- the RTL (frozen at commit 0cc2e53), the reference model and the self-checking testbench,
- the constraints of the functional and the scan-shift mode,
- the layout flow from the reduced seven-metal stack to the routed database, with spare-cell
  clusters, scan chains in the clock tree's order, the hold ECO stage and the metal-only ECO
  stage on the spare cells,
- the hand-off views in ``views/``: the LEF abstract, the timing models at SS, TT and FF, and
  the SDC of each mode, each checked against the rebuilt one by the sign-off,
- the sign-off configuration, the project's own checks and the run records,
- the specification, the interface specification, the design review and the integration
  notes.

The GDS, the netlist and the SPEF are built by ``make layout`` and are not committed. Table 1
gives their checksums from the release run. They carry no date, so a rebuild at commit 4aeeb90
gives the same sums. The three SPEF files hold the same parasitics and differ only in the name
in their banner.

===================================  ================================================================
file                                 sha256
===================================  ================================================================
``build/layout/final.gds``           f9338ac55e118429d22568bf40b145cee675147ec8b7f4e65cf5a0c42ff82377
``build/views/dmap.v``               8d8ebfd7c3e6b79df5538c441ce5172058fa8d94e9b5c73d87f4365f0d97ca2e
``build/views/dmap_slow.spef``       f7077b52bc8c393c6fd65d91fdc3aa91ff48f8887da78dbe63e046f47e6f4a99
``build/views/dmap_typical.spef``    635da8ad85604c80f6e481cc47ec682d57fab9d8070714852a24eeca90aa8631
``build/views/dmap_fast.spef``       81773624460a8098258f4675941ba7b12bd3f60fe6ff5d5721bfab7a9edb9ac8
===================================  ================================================================

1.2 Sign-off
------------

``make signoff RECORD=1`` ran in one call from a clean checkout of commit 4aeeb90 and ended with
status 0: SIGNOFF PASS, 29 checks passed in both modes, with frozen, antenna, levels, faults and
record not applicable, and every own check passed. ``signoff run signoff/dmap.toml --release``
on the same build then gave SIGNOFF PASS (30 checks passed, the record compared too). The lock
and the rebuilt views were compared in both runs.

Table 2 gives the figures of the release run R014. Figures that rest on the SRAM's typical-only
timing view or its fixed 3 mW are estimates.

=====================================  ==========================  ==============================
figure                                 limit or target             R014
=====================================  ==========================  ==============================
setup slack at SS, func and shift      >= 0 at 904.2 ps            +22.7 ps
hold slack at FF, func and shift       >= 0                        +6.5 ps
throughput, worst load                 >= 1100 Meps                1106.0 Meps
throughput, both neighbours colliding  >= 540 Meps                 548.7 Meps
latency                                <= 24 cycles                20 cycles
die area                               <= 47,614 um2               38,289 um2
static IR drop per rail                <= 3%                       1.99% VDD, 1.99% VSS (estimate)
power, mixed workload at TT            -                           77.1 mW (estimate)
clock skew / insertion at SS           <= 80 / 350 ps              64.4 / 307.4 ps
SLVT share                             <= 25%                      0%
grid share of M6 / M7 tracks           <= 35%                      29.7% / 34.2%
synthesized cells                      1.5 x 100,000 at most       71,619
placed standard cells                  -                           80,406 (881 hold, 1,176 spare)
mutants caught                         85% / 70%                   29 of 30, 16 of 20
line / branch coverage                 90% / 90%                   99.5% / 99.3%
=====================================  ==========================  ==============================

1.3 Open items
--------------

No sign-off check fails and the pending list is empty. The following stay open in the project's
own terms:

- Hold inside the block is 6.5 ps at FF on an input port and 7.1 ps between registers, under
  the 8 ps that the hold ECO stage keeps for flat timing at the top (integration notes,
  section 6).
- The grid takes 34.2% of the M7 tracks against the limit of 35%.
- The block has 71,619 synthesized cells against the requirements' estimate of about 50,000.
- Four mutants of control logic survive as listed test gaps, and the estimator's swap guard
  cannot be reached from the ports (testbench description, section 5).
- The timing models' clock-to-output arcs are nominal, so the top must derate the model as any
  cell (integration notes, section 10).
- The metal-only ECO stage was tried on one added gate and one changed gate (R013). Removed
  gates and spare flip-flops are untried, and no DRC or LVS run judged a trial layout.
- The clock-tree stage repairs hold for the chains' old order, which the scan-order stage
  removes again (design review, W8).

2 Changes after 1.0
===================

Commit 07c19ea has the metal-only ECO stage stream a GDS of its layout, and points the
sign-off's GDS path at the layout folder, as the DEF path already was. A trial layout then passed
the frozen, routing, LVS and DRC checks (run R015). The DRC deck's sampled windows did not hold
the changed wires. The released layout and views do not change.

3 Release 1.1

4 Changes after 1.1
===================

Commits 7d834a4, c0e2ab8 and 768775e let the metal-only ECO stage map an added flip-flop onto a
spare flop, with its clock pin on the nearest leaf of the clock that the changed netlist names,
and have the project's clock check count such a flop as a sink. Run R018 tried a removed
inverter and a status bit on a spare flip-flop on the layout of release 1.1. Both trial
layouts passed the frozen, routing, LVS and DRC checks, with changed wires in the DRC deck's
sampled windows this time, and the gate-level simulation failed on both planted changes, as it
must. The released layout and views do not change.
