# Goldenseal-DMAP

Goldenseal-DMAP (`dmap`) is the modem's interference-aware soft demapper. It takes one
equalized resource element per cycle from the MIMO equalizer and returns eight 6-bit max-log
LLRs to the LDPC decoder. On the dynamic-spectrum-sharing carrier it regenerates the CRS of up
to two LTE neighbours, keeps a per-tone estimate of each neighbour's gain in eight 256 x 64
SRAMs, and scores every element under up to four hypotheses (no CRS, either neighbour, both) in
two hypothesis units, so that an element that collides with both neighbours takes two cycles.
A sticky flag (register STALL) tells firmware that the decoder held `llr_ready` low. The block
is one flat level on ASAP7 with a seven-metal stack (M8 and M9 removed), clocked at
1105.92 MHz, with an AHB-Lite register port on an asynchronous 400 MHz clock. A second speed
grade, `dmap_1228`, runs the same design at 1228.8 MHz; it has its own layout and views and is
built from the same checkout with `GRADE=1228`.

![Routed layout](doc/dmap_routed.png)

The picture shows the routed layout of run R027 (drawn by `make layout` from its final DEF with
the supply straps hidden): the SRAM pairs along the north edge with their pin edges facing the
shared channels, the equalizer pins on the west edge and the LLR pins on the east edge. The
legally placed design is in `doc/dmap_layout.png`.

## Status

**Commit b57cb82 is signed off on both grades, and is not a release.** It repairs three
faults of release 1.3 and lays both grades out anew (run R027): an address phase at the first
or second `clk_ahb` edge after `rst_ahb_n` rose completed OKAY while the bridge was still in
reset; a reset of one side could replay the last register access or end a pending read OKAY
with the previous read's data, because the order of the reset status and the cleared toggle
rested on an untimed path; and the estimator never re-acquired a neighbour whose entry had gone
stale. The output-stall flag of release 1.3 is now part of the RTL, so both grades hold it
without a metal-only change. Both grades keep the frozen die and every signal pin of release
1.3. `make signoff RECORD=1` and `make signoff GRADE=1228 RECORD=1` each gave SIGNOFF PASS with
the project's own checks passing (R027). Each figure below names its run and the commit that
made it. The release notes (doc/releases.rst, section 8) list the change. Later commits change
records, documents and one comment of the model only; the RTL, bench, constraints and layouts are
those of b57cb82.

**Release 1.3 is commit fbaf043.** It added the output-stall flag to both released layouts in
the metal layers alone, as the levels `dmap_stall` and `dmap_1228_stall`, and signed off all
four levels from one clean checkout (run R026). Those levels are no longer built: their
configurations (signoff/dmap_stall.toml, signoff/dmap_1228_stall.toml), design files, the
patches in eco/output_stalled and the scripts of the metal-only change stay in the tree, outside
the build and continuous integration, and run at commit 81522f4. Release 1.2 is commit 83e906f
and release 1.1 commit 49e9e3f.

The design point is two hypothesis units (`HYP_UNITS` = 2, the RTL's default); four units
remain a legal value that is built and simulated in CI but never laid out. The frozen outline
is a die of 239.544 x 159.840 um (38,289 um2; core 233.712 x 156.060 um), a 3:2 rectangle
sized at 48.00% starting utilization from the first synthesis at two units (R010); the current
netlist starts at 47.12%. The layout is routed on M2 to M7 with 0 router markers and streamed
to GDS. The hand-off views (LEF, timing models at SS, TT and FF, and the SDC of each mode) are
committed in views/ and equal the rebuilt ones.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup slack at SS | >= 0 at 904.2 ps | +26.1 ps, sign-off, func | R027, b57cb82 |
| hold slack at FF | >= 0, 8 ps kept for the top | +9.6 ps, func and shift | R027, b57cb82 |
| hold slack at SS | >= 0, 8 ps kept for the top | +17.9 ps, func and shift | R027, b57cb82 |
| throughput, worst load (two 100 MHz carriers, four layers, no collision) | >= 1100 Meps | 1106.0 Meps | R027 bench, b57cb82 |
| throughput, both neighbours colliding, 100 RBs x 4 layers, 3+ swaps | >= 540 Meps | 548.7 Meps | R027 bench, b57cb82 |
| latency, input to LLR, every run without backpressure | <= 24 cycles | 20 cycles (19 without a double collision) | R027 bench, b57cb82 |
| access after a reset's release | served, never OKAY for an ignored transfer | ERROR at `clk_ahb` edges 1 to 4 after `rst_ahb_n`, served from edge 5; served after 3 `clk_core` + 3 `clk_ahb` cycles from `rst_core_n` (`early_access`) | R027 bench, b57cb82 |
| reset crossing with 300 ps on the status path | no replay, no stale OKAY | 600 core and 400 AHB resets: none (`reset_race`, probe runs) | R027, b57cb82 |
| estimator after MBSFN or a 2.2 rad turn | neighbour re-acquired | after MBSFN 100% near and assumed from the 1st CRS symbol; after the turn assumed in 99 to 100% from the 6th (`mbsfn_return`) | R027 bench, b57cb82 |
| asserting reset to the other domain's status synchronizer | <= 904.2 ps (one core period) | met with 281.2 ps (`rst_core_n`) and 556.1 ps (`rst_ahb_n`) to spare at SS (sign-off timing, clear arcs on) | R027, b57cb82 |
| die area | <= 38,289 um2 | 38,289 um2 (239.544 x 159.840 um), pins as in release 1.3 | R027, b57cb82 |
| clock skew at SS | <= 80 ps | 76.9 ps (own check, sign-off's extraction) | R027, b57cb82 |
| clock insertion at SS | <= 350 ps | 302.4 ps (own check, sign-off's extraction) | R027, b57cb82 |
| SLVT share | <= 25% of cells | 0% of 79,921 cells | R027, b57cb82 |
| grid share of M6 / M7 tracks | <= 35% | 29.7% / 34.2% (own check) | R027, b57cb82 |
| static IR drop per rail | <= 3% | VDD 1.99%, VSS 1.93% (estimate: SRAMs at a fixed 3 mW) | R027, b57cb82 |
| power, mixed workload at TT | - | 75.8 mW (estimate) | R027, b57cb82 |
| signals on M2 to M7 | M2 to M7 | passed (own check and sign-off routing) | R027, b57cb82 |
| scan chains | 16, chain 15 clk_ahb, balanced within 5% | 16 chains of 83 to 1,039 flops shift (own check) | R027, b57cb82 |
| control outputs after reset | never unknown | passed (own four-state check) | R027, b57cb82 |
| hold cells | about 1,000 (plan) | 1,070: 226 on scan-in, 588 on data, 207 on SRAM inputs, 49 other | R027, b57cb82 |
| spare cells | (plan) | 98 clusters of 12 cells on a 16 um grid | R027, b57cb82 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 16 of 20 | R027, b57cb82 |
| line and branch coverage | 90% | 99.5% of lines, 99.3% of branches | R027, b57cb82 |
| planned size (specification) | the two-unit count; requirements about 50,000 | 71,128 synthesized (sign-off's count), 79,921 placed | R027, b57cb82 |
| hand-off views against the rebuilt ones | equal, Liberty within 1% | 6 of 6 equal (sign-off rebuilt check) | R027, b57cb82 |
| timing models against the sign-off | within 5 ps (own check) | 27 port checks at SS, TT, FF within 4.4 ps (`llr_ready` hold at SS; the others within 0.8 ps) | R027, b57cb82 |

### The 1228.8 MHz grade

The grade `dmap_1228` (specification, section 11) is the same design laid out for a core clock
of 813.8 ps, with SLVT cells on the repair's paths, in the same outline with the same pins,
macros and grid. Its hand-off views are committed in views/dmap_1228/. The routed layout is in
`doc/dmap_1228_routed.png`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup slack at SS | >= 0 at 813.8 ps | +19.9 ps, sign-off, func | R027, b57cb82 |
| hold slack at FF | >= 0, 8 ps kept for the top | +9.6 ps, func and shift | R027, b57cb82 |
| hold slack at SS | >= 0, 8 ps kept for the top | +21.4 ps, func and shift | R027, b57cb82 |
| throughput, worst load | >= 1220 Meps | 1228.8 Meps | R027 bench, b57cb82 |
| throughput, both neighbours colliding | >= 600 Meps | 609.6 Meps | R027 bench, b57cb82 |
| latency, input to LLR | <= 24 cycles | 20 cycles (16.3 ns) | R027 bench, b57cb82 |
| die area | <= 38,289 um2 | 38,289 um2, die, pins and macros equal to the 1105.92 MHz grade's placement | R027, b57cb82 |
| clock skew / insertion at SS | <= 80 ps / <= 350 ps | 62.7 ps / 306.1 ps (own check) | R027, b57cb82 |
| SLVT share | <= 25% of cells | 17.8%, 13,751 of 77,391 cells | R027, b57cb82 |
| grid share of M6 / M7 tracks | <= 35% | 29.7% / 34.2% (own check) | R027, b57cb82 |
| static IR drop per rail | <= 3% | VDD 2.11%, VSS 2.05% (estimate) | R027, b57cb82 |
| power, mixed workload at TT | - | 81.5 mW (estimate) | R027, b57cb82 |
| hold cells | about 1,000 (plan) | 1,303: 239 on scan-in, 784 on data, 194 on SRAM inputs, 86 other | R027, b57cb82 |
| scan chains, signals on M2 to M7, control outputs after reset | as the other grade | passed (own checks) | R027, b57cb82 |
| hand-off views against the rebuilt ones | equal | 6 of 6 equal (sign-off rebuilt check) | R027, b57cb82 |

Paths that touch the SRAMs, the power and the IR drop are estimates, since the SRAM's timing
view is typical only and its power a fixed 3 mW.

The skew, insertion, grid share, Vt mix, scan shift and four-state figures come from the
project's own checks (`make own-checks`), which stand in for targets that the sign-off command
does not measure.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | hand-off views: LEF abstract, timing models at SS, TT and FF, SDC of each mode; those of the 1228.8 MHz grade in views/dmap_1228/; views/dmap_stall/ and views/dmap_1228_stall/ hold release 1.3's views of its ECO levels |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and its self-check |
| `tb/` | self-checking top-level testbench, simulation cell models, mutant patches |
| `constraints/` | SDC for the functional and scan-shift modes, and the 1228.8 MHz grade's functional SDC |
| `designs/` | the design file of the 1228.8 MHz grade; those of release 1.3's ECO levels run at commit 81522f4 |
| `eco/` | release 1.3's output-stall patches of the RTL and the testbench, outside the build; they apply at commit 81522f4 |
| `flow/` | stack derivation and layout stages (OpenROAD Tcl) |
| `tools/` | tool commands, synthesis script and tool notes (see tools/README.rst) |
| `scripts/` | table generators and the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |

## Use

The tools are the machine's synthesis, layout, simulation and equivalence tools, named with
their versions in tools/README.rst, the open tools OpenROAD and KLayout, and the `signoff`
command, which is the project's sign-off. `build/` may be a link to a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants on the RTL, the bench with the estimator probe at two units and short runs at four (the reset races among them), the mutant proof, the model check, the flow to legal placement, equivalence of the stitched netlist, the floorplan check and early sign-off, the checks of the grade's generated files and of the committed pins; then for the 1228.8 MHz grade its bench, its flow to legal placement, its floorplan check against the other grade's placement and its early sign-off; then the output-stall flag's own mutants (about 19 minutes on a clean clone) |
| `make bench` | the testbench's twelve runs under the sign-off command (tb/README.rst) |
| `make bench-two`, `make bench-four` | the bench in the simulator with the estimator probe, every run at two units, short runs at four |
| `make bench-draws` | every bench run over 40 stimulus draws, failing near any score limit (not in CI) |
| `make synth-four` | synthesis at four hypothesis units, for the cell count only |
| `make place` | synthesis to legal placement, with spare cells, timing report and picture |
| `make equiv` | proves the stitched netlist equal to the RTL |
| `make layout` | clock tree, scan chains in the tree's order, routing, the hold ECO stage in two rounds on the routed database, GDS, the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC in build/views), the routed picture and the closing timing report |
| `make closing` | the closing timing report: each mode at SS and FF in the sign-off's timer, worst slack by path group and the hold cells on the worst setup paths (build/layout/closing) |
| `make worst-paths WORST_FROM=... WORST_RUN=...` | the ten worst setup and hold paths of each mode of a sign-off output, with path group and pipeline stage (runs/worst_paths.rst) |
| `make exceptions` | the table of timing exceptions of both modes with the endpoints that each covers (doc/exceptions.rst) |
| `make views-commit` | copies the LEF, the three timing models and the two hand-off SDCs from build/views into views/, to be committed |
| `make metal-eco ECO_NETLIST=... ECO_DIR=...` | a trial: a changed copy of the hand-off netlist made in metal alone on the spare cells of the grade's layout, in its own folder (integration notes, section 9) |
| `make stall-mutants` | the 47 one-token mutants of the output-stall flag in tb/mutants/stall, each in a copy of the RTL and testbench, which the stall run or the workload must fail |
| `make pin-table` | checks that the committed abstracts of both grades hold every signal pin of flow/pin_table.txt |
| `make own-checks` | the project's own checks on the final layout and its hand-off views |
| `make signoff` | the layout, the check of the supply sources, the whole sign-off run and the own checks (about 45 minutes, up to 36 GB); `RECORD=1` writes the figures into runs/signoff.csv |
| `make ... GRADE=1228` | any of the targets above for the 1228.8 MHz grade, in build/layout_1228, build/views_1228 and views/dmap_1228 |
| `make grade-files` | checks that the grade's design file and functional constraints are those that `scripts/grade_files.py write` makes from the 1105.92 MHz grade's |
| `make cone-slack GRADE=1228` | the setup slack of every end in the `llr_ready` cones (build/checks_1228/cone_slack) |

## Open items

No sign-off check fails on either grade, and signoff/pending is empty. These stay open in the
project's own terms:

- The clock skew at SS is 76.9 ps against the limit of 80 ps on the 1105.92 MHz grade (own
  check, R027), the closest of the layout figures to its limit; the release layouts had
  63.4 ps.
- The block holds 1,070 hold cells (1,303 on the 1228.8 MHz grade) against about 1,000 in the
  plan; the hold repair's margin over 8 ps and the shift mode account for the difference.
- The 1105.92 MHz grade's hold repair chooses its shift-mode reference pins among the
  registers that no clock gate drives, because the timer drops the gated clocks with the test
  enable held at 1 (R017). The sign-off reads the same worst hold in both modes. The 1228.8 MHz
  grade reads the condition-free flip-flop views in every stage, so its repair and its
  reference pins see the gated registers too (R019).
- The grid takes 34.2% of the M7 tracks by the own check, 0.8 points under the limit.
- Size: 71,128 synthesized cells at two units against the requirements' estimate of about
  50,000; the planned size is that count (specification, section 10.4).
- Mutants 8 of all and 91, 92, 94 and 108 of control logic survive the sign-off's draw as
  listed test gaps: mutant 8 is proved equivalent (`make mutant-proofs`), and the others change
  only registers that are reloaded before anything reads them (tb/README.rst, section 5).
- After a 2.2 rad turn of a neighbour's gain the estimate needs about 10 CRS symbols to come
  within 2.5 u for 95% of the tones at a filter shift of 2, since each update removes a quarter
  of the error; the neighbour is assumed again from the 6th symbol (tb/README.rst, section 9).
- The bench now allows the second cycle of an ERROR response (`ahb_readyout` 1, `ahb_resp` 1)
  in the cycle after an AHB reset's first edge, where it required the slave to be idle from
  the first edge on. The state machine completes an ERROR that a reset meets, so at power-up a
  start state of ERROR gives that cycle; the sign-off's gate-level runs from a random start and
  from all ones showed it (R027). A slave that is idle from the first edge and still answers
  the phases of the reset exit would need a start-up qualifier of its own, which was not tried.
- The bridge's reset crossing rests on order with margin (specification, section 7.2), with
  the status path timed in the constraints and exercised by the probe runs with 300 ps on each
  status input; no formal proof of the bridge was made.
- The estimator's swap guard cannot be reached from the ports and stays unexercised.
- Both grades share the platform, the synthesized netlist and their stamps in one checkout, so
  two makes that renew those stamps at the same time collide: start the second grade's make
  after the first has passed its synthesis.
- 41 of the 1,303 hold cells of the 1228.8 MHz grade are SLVT BUFx2, against the rule of
  specification section 11.5 that delay cells are LVT or RVT. The design repair that now
  follows the hold repair in the ECO stage sized them up for slew and may use the grade's SLVT
  cells; keeping SLVT out of that repair too was not done (R027). The 1105.92 MHz grade has
  none.
- The 1228.8 MHz grade's repair changed cells to SLVT on paths that already met as well, so its
  17.8% of SLVT cells is more than its failing cones need; a repair confined to failing paths
  was not tried.
- The timing models' clock-to-output arcs carry no derate, so the top must derate the model as
  any cell (integration notes, section 10).
- The metal-only ECO stage maps only functions that the spare clusters hold (no XOR, AND or
  flop with reset), adds no clock gate, and a second ECO cannot stack on an ECO layout. It was
  last run on release 1.3's layouts (R023), not on these.
