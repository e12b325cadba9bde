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
=============

Release 1.1 of the ``dmap`` block is commit 49e9e3f, signed off from a clean checkout of that
commit in run R017. It keeps the design, the RTL (frozen at 0cc2e53), the testbench, the model
and the outline of release 1.0, and changes the layout's hold repair and the timing that it
rests on.

3.1 Changes against 1.0
-----------------------

Release 1.0 met hold at FF with +6.5 ps on an input port and +7.1 ps into an SRAM's write data,
under the 8 ps that the block keeps for flat timing at the top, while the hold ECO stage read
+8.2 and +7.8 ps on the same paths. Run R016 traced the difference to four causes and release
1.1 mends each at its source:

- The extraction stage read a seven-level copy of the kit's extraction rules, while the
  sign-off reads the kit's rules of all ten levels. It now reads the kit's rules, so the flow's
  SPEF and the hand-off SPEF equal the sign-off's. The integration notes of 1.0 said this of
  the hand-off SPEF already, which was not so.
- The port budgets count from a reference register that the constraints choose when they are
  read. The stage read them before the parasitics and with SS and FF loaded together. The
  parasitics now come first, and the repair reads mode files whose reference pins the
  sign-off's timer chooses at FF alone, as the sign-off does.
- The repair never timed the wires that it added. A second round now repairs on the
  extraction of the first round's wires.
- The layout tool's timer reads hold up to 1.2 ps better than the sign-off's, so the repair
  margin is 9.5 ps.

Hold is repaired once, in the ECO stage after the chains are in the clock tree's order, in the
functional mode with the scan pins held and free and in the shift mode, and it keeps 30 ps of
setup at SS. The clock-tree and routing stages no longer repair hold (design review, W8 and
X2). The closing report times each mode and corner in the sign-off's timer and now equals the
sign-off's slack in every path group (``make closing``). The run records gain the worst paths
of each mode (``make worst-paths``), and the integration notes a table of the timing
exceptions (``make exceptions``). Against 1.0 the layout holds 1,211 hold cells in place of
881, and the Liberty models and both hand-off SDCs are rebuilt. The LEF is unchanged.

3.2 Checksums
-------------

Table 3 gives the checksums of the built hand-off files from the release run. A rebuild at
commit 49e9e3f gives the same sums.

===================================  ================================================================
file                                 sha256
===================================  ================================================================
``build/layout/final.gds``           52490e5da1653abb9c7c9d3dff731b995b6c252958a62538c6861b52bf284994
``build/views/dmap.v``               1e9fa03b040a793e6a90e263e3d8b360374585d100e553659c731556ad100931
``build/views/dmap_slow.spef``       81c9788b9c2889aa1a658ae5ad27ebc78c7127f268d4129938e88571c2a4e94f
``build/views/dmap_typical.spef``    7dc5620a5edfe43ee3ef6c86b05ae0a9c00795af806f11bc160917ab5cedd440
``build/views/dmap_fast.spef``       38ff958b842d5cae6d6593ee518383fba6a5ea6d0666e8e71ff87f3bd6f431ae
===================================  ================================================================

3.3 Sign-off
------------

``make signoff RECORD=1`` ran in one call from a clean checkout of commit 49e9e3f and ended with
status 0: SIGNOFF PASS, 29 checks passed in both modes, with frozen, antenna, levels, faults
and record not applicable, and every own check passed. ``signoff run signoff/dmap.toml --release`` on the same build then gave SIGNOFF PASS (30 checks passed, the record compared too). The lock and the
rebuilt views were compared in both runs.

Table 4 gives the figures of the release run R017. Figures that rest on the SRAM's typical-only
timing view or its fixed 3 mW are estimates.

=====================================  ============================  ==============================
figure                                 limit or target               R017
=====================================  ============================  ==============================
setup slack at SS, func                >= 0 at 904.2 ps              +31.0 ps
hold slack at FF, func and shift       >= 0, 8 ps kept for the top   +9.1 ps
hold slack at SS, func and shift       >= 0, 8 ps kept for the top   +19.1 ps
throughput, worst load                 >= 1100 Meps                  1106.0 Meps
throughput, both neighbours colliding  >= 540 Meps                   548.7 Meps
latency                                <= 24 cycles                  20 cycles
die area                               <= 38,289 um2                 38,289 um2
static IR drop per rail                <= 3%                         2.00% VDD, 2.00% VSS (estimate)
power, mixed workload at TT            -                             77.6 mW (estimate)
clock skew / insertion at SS           <= 80 / 350 ps                63.4 / 305.1 ps
SLVT share                             <= 25%                        0%
grid share of M6 / M7 tracks           <= 35%                        29.7% / 34.2%
synthesized cells                      1.5 x 100,000 at most         71,619
placed standard cells                  -                             81,825 (1,211 hold, 1,176 spare)
mutants caught                         85% / 70%                     29 of 30, 16 of 20
line / branch coverage                 90% / 90%                     99.5% / 99.3%
=====================================  ============================  ==============================

3.4 Open items
--------------

No sign-off check fails and the pending list is empty. The following stay open in the project's
own terms:

- The block holds 1,211 hold cells against about 1,000 in the plan. The margin over 8 ps and
  the shift mode account for the difference (R016).
- The repair chooses its shift-mode reference pins among the registers that no clock gate
  drives, because the timer drops the gated clocks with the test enable held at 1 (R017).
- The grid takes 34.2% of the M7 tracks against the limit of 35%.
- The block has 71,619 synthesized cells against the requirements' estimate of about 50,000.
- Four mutants of control logic survive as listed test gaps, and the estimator's swap guard
  cannot be reached from the ports (testbench description, section 5).
- The timing models' clock-to-output arcs are nominal, so the top must derate the model as any
  cell (integration notes, section 10).
- The metal-only ECO stage was tried on a removed gate and an added spare flip-flop on the
  clock tree (R018). It maps only functions that the spare clusters hold, stitches no scan
  chain and repairs no hold.

3.5 Rebuilding release 1.0
--------------------------

Release 1.0 is rebuilt from its commit: ``git checkout 4aeeb90`` in a clean clone, then
``make layout`` for the layout and its views, or ``make signoff`` for the whole sign-off. The
GDS, netlist and SPEF then match the checksums of table 1, as they did in R014. The die-area
goal of the locked limits was narrowed to the two-unit outline after release 1.0, so a checkout
of 4aeeb90 placed beside the current locked limits holds an old copy of them, and its lock check
is expected to fail there. That rebuild was not run again for release 1.1.

4 Changes after 1.1
===================

Commits 7d834a4, c0e2ab8 and 768775e let the metal-only ECO stage map an added flip-flop onto a
spare flop, with its clock pin on the nearest leaf of the clock that the changed netlist names,
and have the project's clock check count such a flop as a sink. Run R018 tried a removed
inverter and a status bit on a spare flip-flop on the layout of release 1.1. Both trial
layouts passed the frozen, routing, LVS and DRC checks, with changed wires in the DRC deck's
sampled windows this time, and the gate-level simulation failed on both planted changes, as it
must. The released layout and views do not change.

5 Release 1.2
=============

Release 1.2 of the ``dmap`` block is commit 83e906f. It adds the 1228.8 MHz grade
``dmap_1228`` beside the released grade, which stays as released 1.1: the same configuration,
constraints, layout and views, and a rebuild at 83e906f gives the final DEF and GDS of 1.1
byte for byte. Both grades were signed off from one clean checkout of that commit in run R021.

5.1 The grade added
-------------------

Modems that run the core at 40 times the 30.72 MHz sample base need the block at 1228.8 MHz, a
period of 813.8 ps. The grade is the same design: the RTL frozen at 0cc2e53 at two hypothesis
units, the same model, testbench, SRAMs, outline, pins, grid and scan chains. Only the
implementation differs (specification, section 11):

- its own sign-off level with the locked limits of the grade, a design file with
  ``clk_core`` at 0.8138 ns and functional constraints that differ from the released ones
  only in the core period, both written by ``scripts/grade_files.py`` and checked in CI,
- the released synthesized netlist in the released core, taken as given, so that pins,
  macros and grid are those of 1.1 (the floorplan check compares them),
- the kit's SLVT combinational cells available to the layout's setup repair, 20.8% of the
  standard cells against a cap of 25%,
- the hold repair on condition-free flip-flop views in every stage, so that the shift mode's
  repair sees the registers behind the clock gates too (the weakness of 1.1 mended at its
  depth for the new layout), keeping 30 ps of setup and LVT hold cells,
- its own layout, views (``views/dmap_1228/``), records (R019 to R021) and worst-path tables
  (``runs/worst_paths_1228.rst``).

``make`` builds the grade with ``GRADE=1228``. The released grade's commands are unchanged.

5.2 Checksums
-------------

Table 5 gives the checksums of the grade's built hand-off files from the release run. The
released grade's files equal those of table 3.

======================================  ================================================================
file                                    sha256
======================================  ================================================================
``build/layout_1228/final.gds``         b2b7103a8d564b5245c94e4b41ec723e748636dff1f2ccbb069eea396c57bd83
``build/layout_1228/final.def``         0c9c1b5c3ec74771ffb7f1fe2d22ce6a45964f9150be425f2be8b0589dfe7a1f
``build/views_1228/dmap.v``             a70d0612fadf81634c20109338d62922c6603f8c16a1f77997b2a02bdfa66acf
``build/views_1228/dmap_slow.spef``     5529fc6120ecd5c6ce00f4bbc6e6f104c33b087debe5fc8b5df8e4139a046855
``build/views_1228/dmap_typical.spef``  cd2240020db1bc6ee1d5496b8d889aaeb3ff872ecc5232f127048ed149d35c74
``build/views_1228/dmap_fast.spef``     da59ca991d3c7cf6ecc339a8fb6e8302a167072e4ce06402d1fdae063ef34f5a
======================================  ================================================================

5.3 Sign-off
------------

A clean checkout of commit 83e906f beside the locked limits ran, one after the other (run R021):

- ``make signoff RECORD=1``: status 0, SIGNOFF PASS for ``dmap`` with 29 checks passed, every
  own check passed, and the final DEF, GDS, netlist and SPEF of release 1.1,
- ``signoff run signoff/dmap.toml --release``: SIGNOFF PASS, 30 checks passed, the record
  compared,
- ``make signoff GRADE=1228 RECORD=1``: status 0, SIGNOFF PASS for ``dmap_1228`` with 29 checks
  passed, every own check passed, and the grade's record written into ``runs/signoff.csv``,
- ``signoff run signoff/dmap_1228.toml --release``: SIGNOFF PASS, 30 checks passed, the record
  compared.

The lock and the rebuilt views were compared in every run.

Table 6 gives the figures of both grades from the release run. Figures that rest on the SRAM's
typical-only timing view or its fixed 3 mW are estimates.

=====================================  ===========================  ===========================
figure                                 released grade               1228.8 MHz grade
=====================================  ===========================  ===========================
``clk_core`` period                    904.2 ps                     813.8 ps
setup slack at SS, func                +31.0 ps                     +24.0 ps
hold slack at FF, func and shift       +9.1 ps                      +9.6 ps
hold slack at SS, func and shift       +19.1 ps                     +18.8 ps
throughput, worst load                 1106.0 Meps (>= 1100)        1228.8 Meps (>= 1220)
throughput, both neighbours colliding  548.7 Meps (>= 540)          609.6 Meps (>= 600)
latency                                20 cycles (<= 24)            20 cycles (<= 24)
die area                               38,289 um2                   38,289 um2
static IR drop, VDD / VSS              2.00% / 2.00% (estimate)     2.11% / 2.08% (estimate)
chip grid's share of the 3%            1.0% (7 mV)                  0.89% / 0.92% (6.2 / 6.5 mV)
power, mixed workload at TT            77.6 mW (estimate)           82.4 mW (estimate)
clock skew / insertion at SS (own)     63.4 / 305.1 ps              59.5 / 314.9 ps
SLVT share                             0%                           20.8%
grid share of M6 / M7 tracks           29.7% / 34.2%                29.7% / 34.2%
placed standard cells                  81,825 (1,211 hold)          77,799 (1,151 hold)
mutants caught                         29 of 30, 16 of 20           29 of 30, 16 of 20
line / branch coverage                 99.5% / 99.3%                99.5% / 99.3%
=====================================  ===========================  ===========================

5.4 Open items
--------------

No sign-off check fails in either grade and the pending lists are empty. The open items of
section 3.4 stand for the released grade. For the 1228.8 MHz grade:

- Its setup repair changed cells to SLVT on paths that already met as well, so its 20.8% of
  SLVT cells is more than the failing cones need (R019). A repair confined to failing paths was
  not tried.
- The late launch clock of 1.1's worst path (53 ps, through a copy of a clock gate with 17
  loads) was not mended, since the grade met its period without it.
- The grid share of M7 stays 34.2% against 35%, and the grade's static drop leaves the chip's
  grid 0.89% on VDD, less than the 1.0% of the released grade (integration notes, section 12).
- The grade's timing models, like the released ones, carry nominal clock-to-output arcs.
- Both grades share the platform, the netlist and their stamps in one checkout, so two makes
  that renew those stamps at the same time collide: a checkout builds one grade at a time.

5.5 Rebuilding release 1.1
--------------------------

The released grade at commit 83e906f is release 1.1 byte for byte: ``make layout`` or
``make signoff`` in a clean clone of 83e906f rebuilds the GDS, netlist and SPEF of table 3, as
run R021 did. Commit 49e9e3f itself rebuilds them as well, but its lock copy predates the
grade's locked limits, so beside the current locked files its lock check is expected to fail.
That was not run again for release 1.2.

6 Changes after 1.2
===================

Commits 29c3777 to fbaf043 add the output-stall ECO revision (specification, section 12): the
patches of the RTL and the testbench in ``eco/output_stalled``, the derivation of the ECO
netlist from the patched synthesis (``scripts/eco_netlist.py``), the metal-only stage mended for
joint placement, buffered signals, spare reach, scan stitching, clock leaves chosen by hold and a
hold round on spare buffers (``flow/metal_eco.tcl``, ``flow/metal_eco_hold.tcl``), the sign-off
levels ``dmap_stall`` and ``dmap_1228_stall`` with their design files and views, and runs R022
to R025. The synthesis script writes the choices of its operators (commit 6b455db); the
released netlist is unchanged byte for byte. The configurations, constraints, layout scripts
and views of both released grades are unchanged in effect: two view scripts gained a hook for
an ECO's folder, which the released grades leave empty.

7 Release 1.3
=============

Release 1.3 of the ``dmap`` block is commit fbaf043. It adds the ECO revision with the STALL
register on both grades, made in the metal layers alone on each released layout, beside the
released grades, which stay as released in 1.2. All four levels were signed off from one clean
checkout of that commit in run R026.

7.1 The change
--------------

The latency limit of 24 cycles holds only while the decoder keeps ``llr_ready`` high, and the
HARQ timeline is planned on it. Register STALL at 0x038 (interface specification, section 6)
holds a sticky flag, set one ``clk_core`` cycle after each cycle with ``llr_valid`` 1 and
``llr_ready`` 0 and cleared by its read, so that firmware can tell a slot in which the decoder
held the block back. The design review's items E1 to E3 (section 8) give the failing cases
that shaped it: a set in the cycle of the applied read wins, polls of STATUS never clear it, and
the stall register has no reset.

The change is made on the spare cells of each released layout: 2 spare flip-flops and the
logic of the flag, the read word and the AHB decode, with spare buffers as repeaters and hold
cells. No cell is added, removed, resized or moved, and the sign-off's frozen check compares each
level with its release's final DEF. Ports, pins, outline, supply grid, clocks, modes and
constraints are those of the grade.

7.2 Masks
---------

On both levels the GDS differs from its release's on twelve layers, M2 to M7 and V1 to V6 (a
layer-by-layer comparison, ``make masks ECO=stall``); the base layers, M1 and the cells are
unchanged. ``doc/dmap_stall_changes.png`` and ``doc/dmap_1228_stall_changes.png`` draw the
changed wires over each release.

7.3 Checksums
-------------

Table 7 gives the checksums of each ECO level's built hand-off files from the release run. The
released grades' files equal those of tables 3 and 5.

=============================================  ================================================================
file                                           sha256
=============================================  ================================================================
``build/layout_stall/final.gds``               68f9f352ed8ef776ad01c50804033e23cc3377408d41a2ac42e360d90404e361
``build/layout_stall/final.def``               626dc823464a2930efcca492238efc1b22475ada4c3ace38c5aa2fe15c2ce125
``build/views_stall/dmap.v``                   e844a07726d773e76a596718888cdd0163445f0487a4a0674ec70ff3ca91133f
``build/views_stall/dmap_slow.spef``           7c541a147b02c12bf140e243f210be370f64a88c2ebc11f281db5dd94696de31
``build/views_stall/dmap_typical.spef``        1d8e4cc24e3939c20f289cec27984db8a86b2ed7fe7e5c16c9eecc3c509924b6
``build/views_stall/dmap_fast.spef``           ee3d403cfde497803f0fa6025e31b4c2940a1d631972ee1f977d21d1ae887889
``build/layout_1228_stall/final.gds``          408be6d1202d23bdf2861ff0543efb9888ac8de61190322579b14ea2ad1ff54e
``build/layout_1228_stall/final.def``          ba8f1c4f45beaab643065b0a42f0afe6b9dfa2e5a282e2aabd407ef91aebf42a
``build/views_1228_stall/dmap.v``              6867271eab40480974fc7ddb7fda1f8497a0d50e34266999b6c40c22e3a271f5
``build/views_1228_stall/dmap_slow.spef``      cd3867a21fbde621cc544316f66668c071681001f18feb31ad1a79e1765efc3d
``build/views_1228_stall/dmap_typical.spef``   4a25fce9ae2834666e0818df9568cab799332a3045b6864d9842e6b5fb702503
``build/views_1228_stall/dmap_fast.spef``      d81ef7a25d3ed8e50aa3215deda957cf29fbb08daa80f4f60f87afdee448549d
=============================================  ================================================================

7.4 Sign-off
------------

A clean checkout of commit fbaf043 beside the locked limits ran (run R026):

- ``make signoff RECORD=1`` and ``make signoff GRADE=1228 RECORD=1``: status 0, SIGNOFF PASS
  with 29 checks passed on each, every own check passed, and the final DEF, GDS, netlist and
  SPEF of release 1.2 on both grades,
- ``signoff run signoff/dmap.toml --release`` and ``signoff/dmap_1228.toml --release``:
  SIGNOFF PASS with 30 checks passed on each, the record compared,
- ``make signoff ECO=stall RECORD=1`` and ``make signoff GRADE=1228 ECO=stall RECORD=1``:
  status 0, SIGNOFF PASS with 30 checks passed on each (frozen and goals among them), every
  own check passed, and the project's proof of each final netlist against the patched RTL,
- ``signoff run signoff/dmap_stall.toml --release`` and
  ``signoff/dmap_1228_stall.toml --release``: SIGNOFF PASS with 31 checks passed on each, the
  frozen check, the goals and the record compared.

The lock and the rebuilt views were compared in every run.

Table 8 gives the ECO levels' figures from the release run beside their releases'. Figures that
rest on the SRAM's typical-only timing view or its fixed 3 mW are estimates.

=========================================  ===========================  ===========================
figure                                     ``dmap_stall``               ``dmap_1228_stall``
=========================================  ===========================  ===========================
``clk_core`` period                        904.2 ps                     813.8 ps
setup slack at SS, release / ECO           +31.0 / +31.0 ps             +24.0 / +24.0 ps
hold slack at FF, release / ECO            +9.1 / +9.1 ps               +9.6 / +9.6 ps
hold slack at SS, release / ECO            +19.1 / +19.3 ps             +18.8 / +19.2 ps
new paths, setup at SS                     flag +389.3, stall +221.7,   flag +326.6, stall +157.3,
                                           read word +347.9 ps          read word +264.4 ps
cells added, removed, resized, moved       0, 0, 0, 0                   0, 0, 0, 0
nets rerouted                              100                          105
spare cells used / left                    46 / 1,130                   50 / 1,126
changed layers                             M2 to M7, V1 to V6           M2 to M7, V1 to V6
clock skew / insertion at SS (own)         63.4 / 305.4 ps              59.6 / 314.8 ps
scan chains                                83 and 1,067 to 1,069        83 and 1,067 to 1,068
power at TT, release / ECO                 77.6 / 77.5 mW (estimate)    82.4 / 82.4 mW (estimate)
worst rail's drop, release / ECO           2.00 / 2.00% (estimate)      2.11 / 2.11% (estimate)
throughput, worst load / collisions        1106.0 / 548.7 Meps          1228.8 / 609.6 Meps
latency                                    20 cycles                    20 cycles
mutants of the new logic (own set)         47 of 47                     the same patches
=========================================  ===========================  ===========================

7.5 Open items
--------------

No sign-off check fails on any level and the pending list is empty. The open items of sections
3.4 and 5.4 stand for the released grades. For the ECO levels:

- The ECO netlist is derived from the patch's plain synthesis, while the sign-off's
  equivalence check reads the patch built in the released operator forms (R025); both equal
  the final netlist. Derived from the latter, the AHB decode took 27 spare cells in place of 14
  and the metal-only stage found no free buffer spare within reach at the southwest corner.
- The stall register reads the output queue's existing ``llr_valid & ~llr_ready`` net and adds
  one load to the ``llr_ready`` cone (R023).
- The used spare cells sit mostly at the southwest corner, so a later ECO there finds fewer.
- The metal-only stage maps only the functions that the spare clusters hold, adds no clock
  gate, and a second ECO cannot stack on an ECO layout.
- The patched testbench's README still describes its own mutants as run by hand, which
  ``make eco-mutants`` runs.
- The four levels share the platform, the netlist, the patched copy and their stamps in one
  checkout: two makes that renew those stamps at the same time collide.

7.6 Rebuilding releases 1.1 and 1.2
-----------------------------------

The released grades at commit fbaf043 are release 1.2 byte for byte, and its released grade
release 1.1: ``make signoff`` and ``make signoff GRADE=1228`` in a clean clone of fbaf043
rebuild the GDS, DEF, netlist and SPEF of tables 3 and 5, as run R026 did. The synthesis script
now also writes the choices of its operators, and the netlist it writes is unchanged. Commits
83e906f and 49e9e3f rebuild them as well; they were not run again for release 1.3.

8 Changes after 1.3
===================

Commits 792b0ec to the present make one change of the layout on both grades. The output-stall
flag of release 1.3 moves into the RTL and the testbench, so that both grades hold it without
a metal-only change, and three faults are mended in the RTL, the model and the constraints:

- An address phase taken at the first or second ``clk_ahb`` edge after ``rst_ahb_n`` rose
  completed with OKAY while the bridge was still in reset. It now gets ERROR (interface
  specification, section 4, table 3 gives the edges from which an access is served).
- A reset of one side cleared its own toggle before the other side had seen the reset status,
  over a path that no constraint timed, so a core reset could end a pending read OKAY with the
  previous read's data and an AHB reset could apply the last access again. Each toggle is now
  held during its own reset and cleared after the release, and the asserting reset's path to
  the other domain's status synchronizer is timed through the synchronizer's clear arcs
  (specification, section 7.2).
- A kept estimate entry was copied unchanged, so a neighbor that returned from MBSFN, or whose
  gain turned, was never re-acquired. A kept entry now advances by P and ages by one variance
  code (specification, section 4.4).

Both grades are laid out anew from one synthesis of the changed RTL, in the frozen core and
with every signal pin where release 1.3 had it (``flow/pin_table.txt``). The ECO stage now
also repairs the slew of hold cells before the SRAM pins. The ECO levels ``dmap_stall`` and
``dmap_1228_stall`` are no longer built: their configurations, design files, patches and the
scripts of the metal-only change stay in the tree, outside the build and continuous
integration, and run at commit 81522f4. The layouts and their sign-off are run R027.

Commits d881efc and c75a847 change the documents alone. One statement was false: the output
queue does lower ``eq_ready`` while 32 elements are accepted and not yet taken (specification,
section 6.1). The interface specification now gives the edge at which ``eq_ready`` first rises
after a core reset, when ELEMENT_COUNT counts an element, what READ_BANK and SWAP_BUSY show, and
up to which edge an element reads the configuration registers. The specification now says what
a core reset leaves of the DSS symbol tags, for which sample the accuracy figures hold, and when
a clock may stop.
