.. ----------------------------------------------------------------------------
.. design_review.rst: Goldenseal-DMAP design review findings
.. ----------------------------------------------------------------------------

=============================
Goldenseal-DMAP design review
=============================

1 Review
========

The plan of the block was reviewed against its requirements before design work began. Concrete
cases were worked through the plan step by step: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the hazards of the
design itself. The budgets were recomputed, and only faults that could be shown with a failing
case were kept. The plan was then fixed. A second review of the fixed plan found six more cases
(S1 to S6), which the specification now answers. The change to two hypothesis units was
reviewed twice more (section 3), the signed-off four-unit design was read again as a block
owner reads it before hand-off (section 4), and the two-unit design was read so before
release 1.0 (section 5).

Bench runs are named by their ``test`` plusarg. Layout checks name the run of the run log in
which they passed.

2 Findings
==========

Table 1 lists each failing case, its severity, the fix or the reason for none, and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The CRS sequence was to be generated ahead of each CRS symbol, but c_init is known only at
       the symbol's first element, whose colliding elements need their Gold bits one cycle later.
       A serial generator needs about 2,040 cycles, and a prediction from the last symbol fails
       at each subframe, after a skipped slot or a cell change, and with interleaved carriers.
     - serious
     - The Gold bits of each element come from constant tables indexed by m and a parity with
       c_init, which is computed at every DSS first element of a CRS symbol. The input
       ``eq_dss`` marks the DSS carrier (specification 2.1 and 3).
     - ``test=carriers``, and the model's self-check of the Gold bits against the sequence
       definition.
   * - R2
     - SRAM words that were not rewritten stayed valid, so a resource block left out of one CRS
       symbol came back with an old gain and a small variance. After power-up, scan or a reset,
       random words read as estimates.
     - serious
     - A valid bit per word and bank in flip-flops, cleared when the bank becomes the write
       bank, by the core reset and by CLEAR_ESTIMATES. A word with its bit clear counts as no
       estimate (specification 5.2 and 5.3).
     - ``test=allocation`` and ``test=resets``. In the four-state simulator the bench starts
       with unknown SRAM contents.
   * - R3
     - The hypothesis metric lacked ln s_h. With neighbor 0 in MBSFN and s_h of hypothesis 1
       four times that of hypothesis 0, the wrong hypothesis won about 58% of elements instead
       of about 15%, and the estimator learned from wrong decisions.
     - serious
     - The metric adds ln s_h, read from a logarithm table beside the reciprocal
       (specification 4.2).
     - The model's self-check of ln s_h against a floating-point max-log reference, and the
       bit-exact comparison of the RTL with the model in every bench run.
   * - R4
     - An output queue of 24 entries behind the registered ``eq_ready`` and ``llr_ready`` needs
       the latency plus two entries. At the allowed latency of 24 the throughput fell to 1,021
       to 1,062 M elements/s against 1,100.
     - serious
     - The queue holds 32 elements, at least the latency plus the two registered handshakes
       (specification 6).
     - ``test=workload`` (throughput and latency figures) and ``test=traffic`` (random
       ``llr_ready``). Every run checks ``eq_ready`` against the room in the queue.
   * - R5
     - With a one-RB, one-layer allocation and CRS symbols close together, the bank swap could
       meet the estimator's last writes. A macro would then be read and written in one cycle,
       or written in the wrong bank.
     - minor
     - The swap waits until the estimator has written its last word, with ``eq_ready`` low
       meanwhile (specification 5.3, see also S4).
     - ``test=close``, and the RTL assertion that no macro is read and written in one cycle.
   * - R6
     - A core reset alone during an AHB transfer cleared only the core half of the handshake. A
       held write then landed after an ERROR response, or a stale acknowledge returned OKAY with
       data that was never read.
     - serious
     - A reset of either domain clears both halves, and the AHB side answers ERROR until the
       core's release has crossed back. Each half's toggle is held while its own reset is
       asserted and cleared after the release, so the other half sees the reset status first
       (specification 7.2).
     - ``test=resets`` (each reset alone in mid-traffic, then an access in the first cycle),
       ``test=reset_lengths`` (minimum lengths in each cycle of a transfer),
       ``test=early_access`` (an access at each of the first eight ``clk_ahb`` edges after an
       AHB release, and across 14 ns after a core release) and, in the simulator's probe runs,
       ``test=reset_race`` (resets against a pending read and a completed access, with 300 ps
       on each status synchronizer's input).
   * - R7
     - ``eq_crs_port`` was read as a port number from 0 to 3, while the word address holds one
       port bit. Ports 2 and 3 of a four-port neighbor aliased onto ports 0 and 1, and the
       filter never settled.
     - serious
     - One port bit per neighbor. Ports 2 and 3 are not tagged, and the interface specification
       states the limitation (section 1).
     - ``test=ports`` (both ports of both neighbors in one symbol).
   * - R8
     - The pin channels of about 10 um between the SRAMs of a pair hold rows under 14 um, which
       get no well taps, yet the macro registers were planned there. Channels of 18 um made the
       SRAM band 206 um wide against the 200 um core of the first estimate.
     - serious
     - The channels and the gaps between pairs are placement blockages used for routing. The
       macro registers stand in full rows at the channel mouth, and the pairs face their pins
       towards it (specification 8.3).
     - Floorplan check of keep-outs and macro orientation, and the tap rule of the early
       sign-off. Both run in CI (make ci); the whole sign-off run R009 passed placement.
   * - R9
     - The clock plan missed 350 ps at SS. A stage-wide gate with two buffer levels below it put
       registers at about 435 ps, SRAM clock pins joined after the tree saw 171 ps of slew, and
       a 0.064 um trunk broke the M6 and M7 width rules.
     - serious
     - Gates of at most 32 registers, cloned by location, form the last stage of at most eight.
       Each SRAM clock pin has a buffer in the tree, and the trunk uses 0.16 um wires
       (specification 9.1).
     - Skew and insertion check after clock-tree synthesis and on the routed layout at every
       corner, and the clock slew of sign-off. Passed in R009: 71.6 ps and 326.4 ps at SS.
   * - R10
     - The stage budget assumed 75 ps of flop overhead, but SDFHx1 takes about 110 ps and local
       skew about 20 ps, which leaves about 700 ps. The derotation stage as planned needed about
       780 ps.
     - serious
     - The budget is 700 ps. The last compressor level moves to the final-adder stage, so
       derotation takes three stages, and the latency is 19 of 24 cycles (specification 10.1).
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty at the first
       placement. Sign-off timing passed in R009 with +19.2 ps of setup slack at SS.
   * - R11
     - At FF the typical-only SRAM view asks 50 ps of hold, and a scan flop gives about 35 ps
       from clock to output. Each of about 600 SRAM inputs is about 20 ps short.
     - minor
     - The SRAM clock pins arrive 20 to 40 ps before their input registers, within the skew
       limit, and about 1,000 hold cells are budgeted (specification 10.2).
     - FF hold after clock-tree synthesis and in sign-off. Passed in R009 with +7.2 ps, but
       with 4,606 hold cells in the whole block, over the budget.
   * - S1
     - Whole-word writes that carried the other entry forward erased the new estimate of a
       neighboring tone in the same word (RB 0, then RB 1 of one word).
     - serious
     - The estimator collects a word's entries per neighbor, layer and port in a register, and
       entries with no collision in the symbol start empty (specification 5.2).
     - ``test=word_share``.
   * - S2
     - Without M8 and M9 on the die, no chip grid drops onto the M7 straps, and current enters
       at the block edge and flows along them. Taking the whole straps as ideal pins hides that
       drop, while the SRAMs alone draw 24 mW / 0.63 V = 38 mA against 18.9 mV per rail.
     - serious
     - The supply pins are the M7 strap ends at the north and south edges, and the IR-drop
       analysis feeds the grid only there. The M6 and M7 straps are sized for 3% within their
       35% share (specification 9.2).
     - Sign-off IR-drop check with the sources at the strap ends. It failed at 3.16% in R004 and
       passed at 2.62% in R009, after the M7 and M5 straps were widened in R005.
   * - S3
     - One estimate per resource block could not follow two tones six subcarriers apart. Gains
       of 1.0 and 0.5 left an error of 0.25 on each.
     - serious
     - Entries of 16 bits, four to a word, one per tone, at the word address
       {layer[0], port, m[7:2]}, with m[1:0] selecting the entry (specification 4.1 and 5.1).
     - The bit-exact comparison with the model in every bench run with collisions.
   * - S4
     - The registered ``eq_ready`` could not hold off the element that starts a new CRS symbol,
       so a short allocation read the wrong bank or swapped before the last writes.
     - serious
     - The input ``eq_crs_last`` marks the last DSS element of each CRS symbol, and
       ``eq_ready`` is low from its acceptance until the swap (specification 5.3).
     - ``test=close``.
   * - S5
     - Symbol 1 of a four-port neighbor, which carries ports 2 and 3 only, swapped the banks
       with nothing written, so symbol 4 found no estimates.
     - serious
     - ``eq_crs_symbol`` is high only in symbols that carry port 0 or 1 (specification 2.1).
     - ``test=four_port``.
   * - S6
     - In MBSFN subframes the filter pulled the stored gain towards zero.
     - serious
     - The winning hypothesis goes to the estimator, and a valid entry of a neighbor that it
       leaves out is copied unchanged (specification 4.4).
     - ``test=mbsfn``.

3 Two hypothesis units
======================

The move from four hypothesis units to two was reviewed before the RTL changed (T1 to T5), and
the changed specification was read again by a reviewer given only the requirements and the
specification, who worked ordinary traffic, limits, errors and mode changes, and the budgets
through it cycle by cycle (U1 to U4). Table 2 lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The estimator's fixed nine-stage delay met an element that collides with both neighbors
       one cycle before its merged decision. It took the previous element's winner, and the
       real decision met an empty cycle, so no estimate was updated on such a stream.
     - serious
     - The element stays a second cycle in the last delay stage, which the empty cycle behind
       it keeps free, and meets its decision there (specification 6.2).
     - RTL assertions in the estimator (a decided element has its decision, no decision comes
       early, the cycle behind a late element is empty) and at the top (no element behind a
       second cycle). The bench's probe compares each decision at the estimator with the
       model's for the element beside it in every run of ``make bench-two``. ``test=collide``
       and ``test=pair_mix`` compare every LLR with the model, which the estimates feed.
   * - T2
     - With N elements a symbol that collide with both neighbors the rate is
       1105.92 N / (2N + 31), which reaches 540 only for N of 646 or more, so a goal stated for
       any symbol failed small ones.
     - serious
     - The collide goal is defined on symbols of 100 RBs and four layers, 1,600 such elements a
       symbol, and the swap hold bound is 33 cycles (specification 5.3, interface 2.1).
     - ``test=collide`` prints the figure over four swaps (548.7 Meps). Every run checks each
       swap hold against the bound.
   * - T3
     - A two-entry input buffer gave the fifth element of a colliding stream a latency of 24,
       and three entries gave 26.
     - serious
     - No buffer. The registered ``eq_ready`` falls for exactly one cycle after an element that
       collides with both neighbors, so the largest latency is 20 (specification 6.3).
     - Every run checks ``eq_ready`` in every cycle and prints the largest latency without
       backpressure (20 in the workload run). ``test=pair_ready`` runs such elements under
       ``llr_ready`` backpressure.
   * - T4
     - At four units the merge logic is absent, and at two the four-unit branches are, so one
       netlist never holds the other's code.
     - minor
     - Kept. The requirements name both values, and four units are built and simulated, never
       laid out.
     - ``make bench-four`` in CI (traffic, collide, resets and the pair cases at four units),
       and the four-unit synthesis of ``make synth-four``.
   * - T5
     - The two-unit estimate of 83,000 cells mixed two counts.
     - minor
     - One count. The first synthesis of the two-unit RTL was run at both values (71,627 and
       101,057 cells), and the specification gives the planned size as the measured count.
     - Specification 10.4, run R010.
   * - U1
     - The collisions were decoded twice: for ``eq_ready`` from the offered element and
       CONTROL before the accepting edge, and in stage 2 from CONTROL after it. A CONTROL write
       applied at that edge made an element collide with one neighbor for ``eq_ready`` and with
       both in the pipeline, so the element behind it overwrote the held stage 9 and was lost.
     - serious
     - The collisions are decoded once, ahead of the input register, and carried with the
       element (specification 2.2, interface 2.1 and table 4).
     - ``test=pair_control``: a CONTROL write sweeps across accepting edges and pauses, and
       each element must use the enables of its accepting edge. The probe confirms the edge at
       which the write lands.
   * - U2
     - The outline and the cell table still described four units, so the two-unit design
       would start at 38% utilization.
     - serious
     - The outline is derived again at 48% from the two-unit synthesis, 239.544 x 159.840 um
       (specification 8.1 and 10.4).
     - Floorplan check in CI (48.00%, aspect 1.4986), run R010.
   * - U3
     - The interface gave the latency to the edge after which ``llr_valid`` rises, one cycle
       later than the specification.
     - minor
     - The interface now gives the edge after which ``llr_valid`` is high and the edge at
       which the element is taken (19, and 20 for an element that collides with both).
     - Every run checks that each element is offered exactly when due.
   * - U4
     - ``eq_ready`` stayed high from the fall of ``rst_core_n`` until the next edge, so an
       element could be taken at an edge at which the core was already in reset.
     - minor
     - The ``eq_ready`` register is cleared asynchronously by the synchronized reset and
       released synchronously (specification 7.2).
     - ``test=pair_resets`` drops the core reset at points across the cycle while an element
       is offered, and every run fails an element taken at an edge with the reset asserted.

4 Review of the four-unit hand-off
==================================

The four-unit design signed off in R009 was read as a block owner reads it before hand-off.
Table 3 lists what was found and where each answer stands.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - The block held 103,949 synthesized and 115,754 placed cells against the requirements'
       estimate of about 50,000, because the specification compared the units with the
       sign-off's ceiling of 100,000 cells instead of the planned size.
     - serious
     - Two hypothesis units are the design point. The first synthesis at two units counts
       71,627 cells (71,619 by the sign-off's count), and the planned size is that count
       (specification 10.4).
     - Run R010, and the sign-off's size check in every whole run.
   * - V2
     - 4,606 hold cells against about 1,000 in the plan, 3,756 of them on scan-in pins, because
       the chains were stitched by location before the clock tree.
     - serious
     - The chains are put in the clock tree's order after the tree is built, balanced within
       5% and with their ends near the south edge (specification 7.3). The ECO stage counts
       its hold cells by the pin that ends them.
     - Run R011: 881 hold cells, 172 on scan-in pins, with the ECO's 8 ps margin kept.
   * - V3
     - The block had no spare cells, so a metal-only change at the top could not be made.
     - minor
     - 98 clusters on a 16 um grid, placed and fixed before global placement and named for a
       query (specification 8.5).
     - Run R011, and the equivalence, structure and timing checks of every whole run with the
       spares in the netlist.
   * - V4
     - The mutants that survived (two of 30 and four of 20) were listed nowhere.
     - minor
     - Each survivor is listed with its mutation and fate in the testbench's description
       (section 5). Two got tests that catch them, one is proved equivalent at the level of
       its module, and four change only registers that are reloaded before anything reads them
       and stay listed as test gaps.
     - ``make mutants`` (29 of 30 and 16 of 20 caught) and ``make mutant-proofs`` in CI.
   * - V5
     - The estimator's swap guard (no swap while an element is accepted) was never exercised.
     - minor
     - None. From the acceptance of the element that ends a CRS symbol ``eq_ready`` stays low
       until the swap, and the pipeline never stalls, so no stimulus at the ports reaches the
       guard. It stays listed as unreachable in the testbench's description.
     - Reasoning from specification 5.3 and 6.1; no run.
   * - V6
     - Run record R002 did not say what its first placement decided.
     - minor
     - The record says that the first placement met the period outright, so the RTL stayed as
       it was and the flow went on to the clock tree.
     - Run record R002.

5 Review of the two-unit hand-off
=================================

The two-unit design signed off in R012 was read as chip integration reads a hardened block: its
views, constraints, supply and clock figures, and the paths by which it can be changed later.
Table 4 lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - W1
     - The views were built by make but neither committed nor compared, so a change of the flow
       could alter what integration holds without any check failing.
     - serious
     - The LEF, the three timing models and both mode SDCs are committed under ``views/`` and
       named in the sign-off's rebuilt check (integration notes, section 2).
     - The sign-off's rebuilt check in the release run. It failed on a hand-edited load in
       the functional SDC and on one setup value of the slow model moved by 10 ps.
   * - W2
     - The mode SDCs source the sign-off's own Tcl file for the mean clock arrival, so a top
       without that file could not read them.
     - serious
     - One hand-off SDC for each mode, with each arrival resolved to a reference register
       chosen with SS, TT and FF loaded together (integration notes, section 2.1).
     - Own check ``handoff-sdc``: each file is read with the netlist in a fresh timer, with no
       message. It failed on the mode file with only its source line removed.
   * - W3
     - Every view began with a line naming the layout tool, and the GDS and SPEF carried the
       time of their writing, so their checksums changed at every rebuild.
     - minor
     - The views carry a banner instead, the GDS is written without time stamps and the SPEF
       without its date.
     - Two rebuilds of the layout gave the same GDS, SPEF and views byte for byte.
   * - W4
     - Nothing showed that the timing models agree with the sign-off's timing of the block.
       A first comparison read the output arcs up to 25 ps optimistic.
     - serious
     - The models' clock-to-output arcs are nominal, while their check arcs hold the block's
       derates. The top must derate the model's cells as it does every cell (integration
       notes, sections 2.2 and 10).
     - Own check ``liberty-ports``: nine port checks at each corner within 5 ps of the
       sign-off, with the design's derates on the model (4.3 ps at most). The typical model
       in place of the fast one fails by up to 73.6 ps.
   * - W5
     - The spare cells had no stage that used them, so a metal-only fix had never been shown
       to keep the base layers.
     - serious
     - The metal-only ECO stage maps new or changed gates onto the nearest free spare and
       reroutes only the touched nets (integration notes, section 9).
     - Run R013: the sign-off's frozen check passed with no cell added or moved, and the
       gate-level bench failed on the planted bit in every run.
   * - W6
     - The hold ECO stage's closing report timed the final layout on the layout stages' own
       extraction, which read setup 20 ps worse than the sign-off.
     - minor
     - The report is its own stage on the SPEF of the sign-off's extraction. It still reads
       setup at SS 8.5 ps and hold at FF 1.4 ps worse than the sign-off.
     - Run R013, table 1.
   * - W7
     - Hold inside the block is 6.5 ps at FF on an input port and 7.1 ps on the worst register
       path (an SRAM write-data pin), under the 8 ps that the hold ECO stage keeps for flat
       timing at the top.
     - minor
     - None in release 1.0. The hold ECO stage pads to 8 ps on the layout tool's timing, which
       reads these paths up to 3 ps differently from the sign-off. The integration notes give
       the figures so that flat timing at the top checks these paths. Fixed in release 1.1
       (X1).
     - Sign-off hold in the release run.
   * - W8
     - The clock-tree stage repairs hold for the chains' location order, and the scan-order
       stage that follows removes the 685 cells of the old order again (release layout).
     - minor
     - None in release 1.0. The work is redundant and leaves nothing in the final layout, and
       moving the repair would change the released layout. Fixed in release 1.1 (X2).
     - Scan-order stage log of every layout.

6 Review of release 1.0
=======================

Release 1.0 (R014) was read again as chip integration reads a hand-off, with its figures traced
to the paths behind them. Table 5 lists the findings, which release 1.1 answers (run records
R016 and R017).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - X1
     - Hold at FF was +6.5 ps on ``eq_crs_index1[5]`` to ``u_input.crs_index1[5]`` and +7.1 ps
       into an SRAM's write data, under the 8 ps kept for the top, while the hold ECO stage read
       +8.2 and +7.8 ps. The flow extracted with a seven-level copy of the kit's rules, chose
       the ports' reference pins with SS and FF loaded and before the parasitics, timed the
       repair in the layout tool's own timer, and never timed the wires that the repair added.
     - serious
     - Extraction with the kit's rules, parasitics before constraints, reference pins chosen at
       FF alone in the sign-off's timer, a second repair round on the first round's wires, the
       shift mode repaired as well, and a margin of 9.5 ps (specification, section 10.5).
     - Sign-off hold in R017: +9.1 ps at FF and +19.1 ps at SS in both modes. R016 table 1
       gives each cause's share.
   * - X2
     - Hold was repaired three times, once before the chains took the tree's order, and the
       worst setup path at SS (+22.7 ps) ended through a 37 ps hold cell at its data pin.
     - minor
     - The ECO stage is the only hold repair, and it keeps 30 ps of setup at SS, so that no
       delay cell lands on a path that setup needs. The closing report lists the hold cells on
       the 20 worst setup paths.
     - R016 table 3: 1,211 hold cells (250 scan-in, 776 data, 160 SRAM, 25 other) against 881
       and the plan's 1,000, growth traced to the margin and the shift mode. No hold cell on
       the 20 worst setup paths; setup +31.0 ps at SS.
   * - X3
     - The closing report of the hold ECO stage read setup 8.5 ps worse than the sign-off, so a
       closure decision rested on a figure that the sign-off did not repeat.
     - serious
     - The closing report times each mode and corner in its own session of the sign-off's
       timer, fed as the sign-off feeds it (``make closing``).
     - R017 table 2: every path group's worst slack at SS and FF in both modes equal to the
       sign-off's. It failed first in the shift mode, where the timer left the registers behind
       the clock gates untimed (R016).
   * - X4
     - The run records gave slack figures but no paths, so the limiting paths were not on
       record.
     - minor
     - ``make worst-paths`` writes the ten worst setup paths at SS and hold paths at FF of each
       mode, with path group and pipeline stage, from a sign-off output.
     - ``runs/worst_paths.rst`` of R017, and the analysis of the worst setup path in R017.
   * - X5
     - The sign-off counted 36 exceptions and 8,268 excepted endpoints, and nothing showed the
       top which paths they cover.
     - minor
     - ``make exceptions`` tables each exception with the endpoints that it covers, its clocks
       and its reason (integration notes, section 11). No exception covers a path between two
       registers of one clock.
     - ``doc/exceptions.rst``; the generator stops on an exception that matches no path.


7 Review of the 1228.8 MHz grade
================================

The plan of the 1228.8 MHz grade (specification, section 11) was reviewed against the budgets,
with the released grade's integration notes, run records and constraints. The period, the
slack lost on each path, the port budgets, the crossing bounds, the reset lengths, the SLVT cap
and the goals were recomputed and found right. Table 6 lists the faults that were shown, each
with the run of the grade that covers it. They keep the numbers S1 to S5 of the review of the
grade's plan, and are not the findings S1 to S6 of table 1.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The released notes leave the chip's grid 1.0% (7 mV) of the 3% rail limit beside the
       block's 2.00%. At 1228.8 MHz the logic draws 40/36 as much, the block's drop rises to
       about 2.2%, and a chip that keeps its 1.0% reaches about 3.2%. The grid cannot grow,
       since M7 already holds 34.2% of its tracks against 35%.
     - serious
     - The grade's integration notes give the chip's grid 3% less the grade's measured worst
       drop, per rail, about 0.8% (specification 11.6).
     - Run R020 measures the drop of each rail at sign-off, and the release record R021 sets
       it beside the split of the integration notes.
   * - S2
     - The floorplan sizes the core from the netlist's area, which gives 541.4 site columns
       at 48%. A synthesis at the new period only a few um2 larger rounds to 542 columns, a die
       of 38,358 um2 over the 38,289 um2 limit, with pins, straps and macros moved.
     - serious
     - The grade starts from the released netlist, and its floorplan takes the released core
       as given. A synthesis at the new period is accepted only within 48% plus or minus one
       point and proven equal to the RTL (specification 11.3).
     - The floorplan check of the grade (outline, utilization, pins, macros) in run R019, and
       the die goal at sign-off in run R020.
   * - S3
     - The power estimate scaled all of the 77.6 mW by 40/36, the 24 mW of SRAMs at their
       fixed 3 mW each included, which gave 86 mW instead of 83.6 mW.
     - minor
     - Only the logic's 53.6 mW is scaled, which gives 83.6 mW and a worst drop of about 2.2%
       (specification 11.6).
     - The grade's sign-off power figure in run R020, an estimate.
   * - S4
     - The fan-out of ``llr_ready`` was understated. ``head_free`` reaches 112 registers of the
       output queue, and ``taken`` reaches the credit counter and ``eq_ready`` of the input
       stage at the west edge, about 234 um from the ``llr_*`` pins, which moving the queue's
       head east cannot shorten.
     - minor
     - Both cones are named, and the slack of the ``taken`` path is read before a way to
       close the port is chosen (specification 11.2).
     - The grade's worst-path tables list the ends of ``llr_ready`` and of the credit counter,
       at placement in run R019 and at sign-off in run R020.
   * - S5
     - The hold rule read as a slack of 0 ps or more, while the released practice keeps 8 ps
       beyond the uncertainty and repairs to 9.5 ps. The released repair also keeps 30 ps of
       setup on the ends that it pads, which many ends at 813.8 ps do not have.
     - minor
     - The grade keeps 8 ps beyond the uncertainty and repairs to 9.5 ps, and it states its
       own setup margin for the repair and pads such ends on their short branches only
       (specification 11.5).
     - The 20 worst hold ends at FF and SS in both modes, and the hold cells by class, in run
       R020.

8 Review of the output-stall flag
=================================

The plan of the output-stall flag (specification, section 12) was reviewed when the flag was
planned as a metal-only change of the released layouts, with the released interface, RTL,
constraints, the metal-only ECO stage and the records of its trials, and concrete cases were
worked through it. Chain balance with two more flip-flops (a spread of 0.3%), the spare supply
for about 20 cells, the absence of a new clock-domain crossing, the port-register skew and the
registered stall path of about 450 ps over about 245 um against 786.8 ps were found sound.
Table 7 lists the faults that were shown, each fixed in the plan. The flag is now part of the
RTL and is laid out with each grade, so E2 and the spare-cell parts of E3 bear only on a
metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The first plan put a sticky bit in STATUS, cleared by writing 1 to COMMAND bit 1. The
       read of STATUS and the clearing write are two bridge accesses, applied in the core at
       least about 15 ns apart (17 core cycles at 904.2 ps, 19 at 813.8 ps). A stall in cycles
       c+3 to c+7 after the read at c sets the flag by c+9, and the clear at c+17 removes it,
       so the next slot reads 0 although its LLRs were late. Clearing on a STATUS read instead
       would let every poll of READ_BANK or SWAP_BUSY clear the flag.
     - serious
     - The flag has its own register, STALL at 0x038, cleared by its own read in the core
       cycle that applies the read, and a set in that cycle wins. COMMAND and STATUS are
       unchanged (specification 12.1, interface section 6).
     - ``test=stall_read``: a stall in each cycle from four before to three after the cycle
       that applies a STALL read. ``test=stall_set``: polls of STATUS that leave the flag set,
       and writes to STALL that change nothing.
   * - E2
     - Up to 48 um of new clock wire and an SDFHx1 clock pin add about 7 to 9 fF to a leaf. A
       BUFx4 leaf driver at FF slows by about 0.59 ps/fF, so the leaf's sinks are clocked
       about 4 to 5 ps later. The releases leave hundreds of ends at 9.5 to 9.7 ps of hold, so
       an end captured on that leaf falls to about 5 ps, below the 8 ps kept for the top,
       while the sign-off's bar of 0 still passes.
     - serious
     - The leaf is chosen by the hold slack of the ends that its sinks capture, with the
       clock wire kept short, and the hold scope covers every end captured by a sink of a
       rerouted leaf, in both modes at FF and SS (integration notes, section 9).
     - The table of the 20 worst hold ends at FF and SS in both modes of release 1.3's
       metal-only levels, with the ends on each rerouted leaf before and after the change
       (run R024).
   * - E3
     - The stall condition is one NOR2 of the ``llr_valid`` register's inverted output and
       ``llr_ready``. A synchronous reset on the stall register adds a third input, which the
       spare clusters lack, and two or three more gates on the ``llr_ready`` branch. The reset
       cannot be seen in function, since ``llr_valid`` clears at the first reset edge and the
       flag's own reset removes the stray stall, so a mutant that drops it survives. A NOR2 on
       the port net itself would also break the rule that a port meets only buffers and
       inverters.
     - minor
     - The stall register has no reset, with the reason written in the RTL, and it takes
       ``llr_ready`` after the port's input buffer (specification 12.2).
     - The equivalence check of each grade's netlist with the RTL, and the one-token mutants
       of the flag's logic (``make stall-mutants``), each of which the stall run or the workload
       must fail.
