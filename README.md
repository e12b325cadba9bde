# Goldenseal-DMAP

Goldenseal-DMAP (`dmap`) is the modem's interference-aware soft demapper. It takes one
equalized resource element per cycle from the MIMO equalizer and returns eight 6-bit max-log
LLRs to the LDPC decoder. On the dynamic-spectrum-sharing carrier it regenerates the CRS of up
to two LTE neighbours, keeps a per-tone estimate of each neighbour's gain in eight 256 x 64
SRAMs, and scores every element under up to four hypotheses (no CRS, either neighbour, both) in
two hypothesis units, so that an element that collides with both neighbours takes two cycles.
The block is one flat level on ASAP7 with a seven-metal stack (M8 and M9 removed), clocked at
1105.92 MHz, with an AHB-Lite register port on an asynchronous 400 MHz clock. A second speed
grade, `dmap_1228`, runs the same frozen design at 1228.8 MHz; it has its own layout and views
and is built from the same checkout with `GRADE=1228`.

![Routed layout](doc/dmap_routed.png)

The picture shows the routed layout of release 1.1 (R017, drawn by `make layout` from its final
DEF with the supply straps hidden): the SRAM pairs along the north edge with their pin edges
facing the shared channels, the equalizer pins on the west edge and the LLR pins on the east
edge. The legally placed design is in `doc/dmap_layout.png`.

## Status

**Release 1.3 is commit fbaf043.** It adds the ECO revision that holds the output-stall flag
(register STALL at 0x038, interface specification section 6), made on both released layouts in
the metal layers alone, as the sign-off levels `dmap_stall` and `dmap_1228_stall`
(`make ... ECO=stall`). The released grades `dmap` and `dmap_1228` stay as released in 1.2;
they do not hold STALL and answer 0x038 with ERROR. From one clean checkout of that commit
(run R026), `make signoff RECORD=1`, `make signoff GRADE=1228 RECORD=1`,
`make signoff ECO=stall RECORD=1` and `make signoff GRADE=1228 ECO=stall RECORD=1` each rebuilt
its level and gave SIGNOFF PASS with the project's own checks passing, and
`signoff run ... --release` gave SIGNOFF PASS on all four configurations. The released grades'
final DEF, GDS, netlist and SPEF kept the checksums of release 1.2; on each ECO level no cell
was added, removed, resized or moved.

**Release 1.2 is commit 83e906f.** It holds two grades of the block. From one clean checkout
of that commit (run R021), `make signoff RECORD=1` and `make signoff GRADE=1228 RECORD=1` each
rebuilt every result to the GDS and the hand-off views and gave SIGNOFF PASS (29 checks passed)
with the project's own checks passing too, and `signoff run ... --release` gave SIGNOFF PASS
with 30 checks passed, the record compared, on both `signoff/dmap.toml` and
`signoff/dmap_1228.toml`. The released grade at 1105.92 MHz is release 1.1 byte for byte: its
final DEF, GDS, netlist and SPEF have the checksums of release 1.1.

**Release 1.1 is commit 49e9e3f.** `make signoff RECORD=1`, run in one call from a clean
checkout of that commit, rebuilt every result to the GDS and the hand-off views, and the
sign-off command gave SIGNOFF PASS (29 checks passed) in both modes, with the project's own
checks passing too. `signoff run signoff/dmap.toml --release` on the same build gave SIGNOFF
PASS with 30 checks passed, the record compared too (run R017). Against release 1.0 (commit 4aeeb90, R014) it
repairs hold once, on the sign-off's parasitics and reference pins, so that at least 8 ps of
hold stay inside the block on every path, and its closing timing report equals the sign-off's.
The release notes (doc/releases.rst) list the releases, the checksums of the GDS, netlist and
SPEF, and what is open.

The design point is two hypothesis units (`HYP_UNITS` = 2, the RTL's default); four units
remain a legal value that is built and simulated in CI but never laid out. The frozen outline
is a die of 239.544 x 159.840 um (38,289 um2; core 233.712 x 156.060 um), a 3:2 rectangle at a
starting utilization of 48.00%, derived from the first synthesis at two units (R010). The RTL
is frozen at commit 0cc2e53, the last change to rtl/. The layout is routed on M2 to M7 with 0
router markers and streamed to GDS. The hand-off views (LEF, timing models at SS, TT and FF,
and the SDC of each mode) are committed in views/ and equal the rebuilt ones. Each figure below
names its run (runs/) and the commit that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup slack at SS | >= 0 at 904.2 ps | +31.0 ps, sign-off, func | R017, 49e9e3f |
| hold slack at FF | >= 0, 8 ps kept for the top | +9.1 ps, func and shift | R017, 49e9e3f |
| hold slack at SS | >= 0, 8 ps kept for the top | +19.1 ps, func and shift | R017, 49e9e3f |
| closing report against the sign-off | within 2 ps | equal in every path group at SS and FF, both modes | R017, b162314 |
| throughput, worst load (two 100 MHz carriers, four layers, no collision) | >= 1100 Meps | 1106.0 Meps | R017 bench, 49e9e3f |
| throughput, both neighbours colliding, 100 RBs x 4 layers, 3+ swaps | >= 540 Meps | 548.7 Meps | R017 bench, 49e9e3f |
| latency, input to LLR, every run without backpressure | <= 24 cycles | 20 cycles (19 without a double collision) | R017 bench, 49e9e3f |
| die area | <= 38,289 um2 | 38,289 um2 (239.544 x 159.840 um) | R017, 49e9e3f |
| clock skew at SS | <= 80 ps | 63.4 ps (own check, sign-off's extraction) | R017, 49e9e3f |
| clock insertion at SS | <= 350 ps | 305.1 ps (own check, sign-off's extraction) | R017, 49e9e3f |
| clock-pin slew at TT | <= 60 ps | 56.0 ps (sign-off clocks) | R017, 49e9e3f |
| SLVT share | <= 25% of cells | 0% of 81,825 cells | R017, 49e9e3f |
| grid share of M6 / M7 tracks | <= 35% | 29.7% / 34.2% (own check) | R017, 49e9e3f |
| starting utilization, aspect | 48%, 3:2 | 48.00%, 1.4986 | R017, 49e9e3f |
| static IR drop per rail | <= 3% | VDD 2.00%, VSS 2.00% (estimate: SRAMs at a fixed 3 mW) | R017, 49e9e3f |
| power, mixed workload at TT | - | 77.6 mW (estimate) | R017, 49e9e3f |
| signals on M2 to M7 | M2 to M7 | passed (own check and sign-off routing) | R017, 49e9e3f |
| scan chains | 16, chain 15 clk_ahb, balanced within 5% | 16 chains of 83 and 1,067 to 1,068 flops shift (own check) | R017, 49e9e3f |
| control outputs after reset | never unknown | passed (own four-state check) | R017, 49e9e3f |
| hold cells | about 1,000 (plan) | 1,211: 250 on scan-in, 776 on data, 160 on SRAM inputs, 25 other | R017, 49e9e3f |
| spare cells | (plan) | 98 clusters of 12 cells on a 16 um grid | R017, 49e9e3f |
| mutants caught | 85% of all, 70% of control | 29 of 30, 16 of 20 | R017, 49e9e3f |
| line and branch coverage | 90% | 99.5% of lines, 99.3% of branches | R017, 49e9e3f |
| planned size (specification) | the two-unit count; requirements about 50,000 | 71,619 synthesized (sign-off's count), 81,825 placed | R017, 49e9e3f |
| hand-off views against the rebuilt ones | equal, Liberty within 1% | 6 of 6 equal (sign-off rebuilt check) | R017, 49e9e3f |
| timing models against the sign-off | within 5 ps (own check) | 27 port checks at SS, TT, FF within 0.7 ps | R017, 49e9e3f |
| metal-only ECO on the spare cells | base layers unchanged | a removed gate and an added spare flop on the clock tree: frozen, routing, LVS and DRC passed, the bench fails on each planted change | R018, 768775e |

### The 1228.8 MHz grade

The grade `dmap_1228` (specification, section 11) is the released design laid out again for a
core clock of 813.8 ps, with SLVT cells on the repair's paths, in the released outline with the
released pins, macros, grid and scan chains. It is signed off in release 1.2 (run R021: SIGNOFF
PASS, and `--release` PASS with its record compared), with the project's own checks passing.
The first whole sign-off of the same layout (R020) gave every figure below; R021 repeated them
on the same final DEF. Its hand-off views are committed in views/dmap_1228/. The routed layout
is in `doc/dmap_1228_routed.png`.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup slack at SS | >= 0 at 813.8 ps | +24.0 ps, sign-off, func | R020, c991116 |
| hold slack at FF | >= 0, 8 ps kept for the top | +9.6 ps, func and shift | R020, c991116 |
| hold slack at SS | >= 0, 8 ps kept for the top | +18.8 ps, func and shift | R020, c991116 |
| closing report against the sign-off | within 2 ps | equal in every path group at SS and FF, both modes | R020, c991116 |
| `llr_ready` setup slack at SS | >= 0 | +37.1 ps (credit counter), +44.5 ps (output queue) | R020, c991116 |
| throughput, worst load | >= 1220 Meps | 1228.8 Meps | R020 bench, c991116 |
| throughput, both neighbours colliding | >= 600 Meps | 609.6 Meps | R020 bench, c991116 |
| latency, input to LLR | <= 24 cycles | 20 cycles (16.3 ns) | R020 bench, c991116 |
| die area | <= 38,289 um2 | 38,289 um2, die, pins and macros equal to the released placement | R020, c991116 |
| clock skew / insertion at SS | <= 80 ps / <= 350 ps | 59.5 ps / 314.9 ps (own check) | R020, c991116 |
| clock-pin slew at TT | <= 60 ps | 50.5 ps (sign-off clocks) | R020, c991116 |
| SLVT share | <= 25% of cells | 20.8%, 16,191 of 77,799 cells | R020, c991116 |
| grid share of M6 / M7 tracks | <= 35% | 29.7% / 34.2% (own check) | R020, c991116 |
| static IR drop per rail | <= 3% | VDD 2.11%, VSS 2.08% (estimate) | R020, c991116 |
| power, mixed workload at TT | - | 82.4 mW (estimate) | R020, c991116 |
| hold cells | released 1,211 | 1,151: 212 on scan-in, 685 on data, 174 on SRAM inputs, 80 on short branches | R020, c991116 |
| scan chains, signals on M2 to M7, control outputs after reset | as released | passed (own checks) | R020, c991116 |
| hand-off views against the rebuilt ones | equal | 6 of 6 equal (sign-off rebuilt check) | R020, c991116 |

Paths that touch the SRAMs, the power and the IR drop are estimates, since the SRAM's timing
view is typical only and its power a fixed 3 mW.

The skew, insertion, grid share, Vt mix, scan shift and four-state figures come from the
project's own checks (`make own-checks`), which stand in for targets that the sign-off command
does not measure.

### The output-stall ECO levels

The ECO levels keep the figures of their grades above except where this table gives others. Their
figures come from the release run R026 at commit fbaf043, on the layouts of R023 (the netlist of
R022); R024 at commit ca41c7b gave the same figures but for the equivalence check (R025).
doc/dmap_stall_changes.png and doc/dmap_1228_stall_changes.png draw the changed wires over each
release (`make masks ECO=stall`).

| target | limit | dmap_stall | dmap_1228_stall |
|---|---|---|---|
| core clock, setup slack at SS | >= 0 | +31.0 ps (release +31.0) | +24.0 ps (release +24.0) |
| hold slack at FF / SS | >= 0, 8 ps kept for the top | +9.1 / +19.3 ps | +9.6 / +19.2 ps |
| new paths, setup at SS | >= 0 | flag +389.3 ps, stall +221.7 ps, read word +347.9 ps (closing report) | flag +326.6 ps, stall +157.3 ps, read word +264.4 ps |
| `llr_ready` cones, setup at SS | >= 0 | queue +68.3, credit counter +81.7, `eq_ready` +90.2 ps | queue +44.8, credit counter +40.9, `eq_ready` +49.4 ps |
| cells added, removed, resized, moved | 0 (frozen against the release's final DEF) | 0, 0, 0, 0; 100 nets rerouted | 0, 0, 0, 0; 105 nets rerouted |
| masks that change | wires and vias only | M2 to M7, V1 to V6 | M2 to M7, V1 to V6 |
| spare cells used / left | 1,176 | 46 / 1,130 | 50 / 1,126 |
| clock skew / insertion at SS | <= 80 / <= 350 ps | 63.4 / 305.4 ps (own check) | 59.6 / 314.8 ps (own check) |
| scan chains | every chain shifts, within 5% | 16 chains of 83 and 1,067 to 1,069 (own check) | 16 chains of 83 and 1,067 to 1,068 |
| ends on the leaves that gained a clock pin | hold kept | worst 16.4 ps before and after | worst 16.6 ps before, 16.5 ps after |
| throughput / latency | as the grade | 1106.0 Meps, 20 cycles | 1228.8 Meps, 20 cycles |
| static IR drop, power at TT | <= 3% | 2.00%, 77.5 mW (estimates) | 2.11%, 82.4 mW (estimates) |
| mutants of the new logic | every one caught | 47 of 47 (own set); the sign-off's draw had none there | the same patches |
| ECO netlist against the patched RTL | proven | equivalent, before layout and final (own proof) | equivalent, before layout and final |
| final netlist against the patch's synthesis | equal (sign-off equiv) | passed, against the patch built in the released operator forms (R025, R026) | passed (R025, R026) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | hand-off views: LEF abstract, timing models at SS, TT and FF, SDC of each mode; those of the 1228.8 MHz grade in views/dmap_1228/, and of the ECO levels in views/dmap_stall/ and views/dmap_1228_stall/ |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and its self-check |
| `tb/` | self-checking top-level testbench, simulation cell models |
| `constraints/` | SDC for the functional and scan-shift modes, and the 1228.8 MHz grade's functional SDC |
| `designs/` | the design files of the 1228.8 MHz grade and of the two ECO levels for the sign-off |
| `eco/` | the output-stall ECO's patches of the RTL and the testbench, which make applies to a copy |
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
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants on the RTL, the bench with the estimator probe at two units and short runs at four, the mutant proof, the model check, the flow to legal placement, equivalence of the stitched netlist, the floorplan check and early sign-off; then for the 1228.8 MHz grade the check of its generated files, its bench, its flow to legal placement, its floorplan check against the released placement and its early sign-off; then the ECO levels' design files, the ECO patches applied to a copy, the patched bench at 1105.92 MHz and the ECO's own mutants (about 14 minutes on a clean clone) |
| `make bench` | the testbench's eleven runs under the sign-off command (tb/README.rst) |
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
| `make metal-eco ECO_NETLIST=... ECO_DIR=...` | a trial: a changed copy of the hand-off netlist made in metal alone on the spare cells of the released layout, in its own folder (integration notes, section 9) |
| `make ... ECO=stall` | any of the layout, view, check and sign-off targets for the output-stall ECO level of the grade (`dmap_stall`, or `dmap_1228_stall` with `GRADE=1228`): the patched copy in build/stall, its synthesis (and a second one in the released operator forms, which the sign-off's equivalence check reads), the ECO netlist and the metal-only layout on the released database in build/layout_stall or build/layout_1228_stall (integration notes, section 13) |
| `make eco-copy`, `make eco-files` | the RTL and testbench patches of eco/output_stalled applied to a copy in build/stall; the check that the ECO levels' design files are those that `scripts/eco_files.py write` makes |
| `make equiv ECO=stall`, `make masks ECO=stall`, `make leaf-hold ECO=stall` | the ECO level's final netlist proven equal to the patched RTL; the GDS layers that differ from the release with a picture of the changed wires; the hold of the ends on every clock leaf that gained a clock pin, release against ECO |
| `make own-checks` | the project's own checks on the final layout and its hand-off views |
| `make signoff` | the layout, the check of the supply sources, the whole sign-off run and the own checks (about 45 minutes, up to 36 GB); `RECORD=1` writes the figures into runs/signoff.csv |
| `make ... GRADE=1228` | any of the targets above for the 1228.8 MHz grade, in build/layout_1228, build/views_1228 and views/dmap_1228 |
| `make grade-files` | checks that the grade's design file and functional constraints are those that `scripts/grade_files.py write` makes from the released ones |
| `make cone-slack GRADE=1228` | the setup slack of every end in the `llr_ready` cones (build/checks_1228/cone_slack) |

## Open items

No sign-off check fails on any of the four levels, and signoff/pending is empty. These stay
open in the project's own terms:

- The block holds 1,211 hold cells against about 1,000 in the plan; the hold repair's margin
  over 8 ps and the shift mode account for the difference (R016).
- The released grade's hold repair chooses its shift-mode reference pins among the registers
  that no clock gate drives, because the timer drops the gated clocks with the test enable held
  at 1 (R017). The sign-off reads the same worst hold in both modes. The 1228.8 MHz grade reads
  the condition-free flip-flop views in every stage, so its repair and its reference pins see
  the gated registers too (R019).
- The grid takes 34.2% of the M7 tracks by the own check, 0.8 points under the limit.
- Size: 71,619 synthesized cells at two units against the requirements' estimate of about
  50,000; the planned size is now that count (specification, section 10.4).
- Four mutants of control logic (91, 92, 94 and 107) survive as listed test gaps: they change
  only registers that are reloaded before anything reads them (tb/README.rst, section 5).
  Mutant 23 is caught only by a stream that steps back within a word, outside the ascending
  order that the specification asks for.
- The estimator's swap guard cannot be reached from the ports and stays unexercised.
- Both grades share the platform, the synthesized netlist and their stamps in one checkout, so
  two makes that renew those stamps at the same time collide: build one grade at a time (R021).
- The 1228.8 MHz grade's repair changed cells to SLVT on paths that already met as well, so its
  20.8% of SLVT cells is more than the failing cones need (R019); a repair confined to failing
  paths was not tried. The late launch clock of release 1.1's worst path (53 ps, through a copy
  of a clock gate with 17 loads) was not mended, since the grade met its period without it.
- The timing models' clock-to-output arcs carry no derate, so the top must derate the model as
  any cell (integration notes, section 10).
- The metal-only ECO stage maps only functions that the spare clusters hold (no XOR, AND or
  flop with reset), adds no clock gate, and a second ECO cannot stack on an ECO layout. Since
  R023 it places new cells jointly, joins new flip-flops to scan chains, chooses their clock
  leaves by hold, adds repeaters beyond 48 um and repairs hold with spare buffers.
- The ECO netlist is derived from the patch's plain synthesis, while the sign-off's equivalence
  check reads the patch built in the released operator forms; both equal the final netlist
  (R025). Derived from the latter, the AHB decode took 27 spare cells in place of 14 and the
  metal-only stage found no free buffer spare within reach at the southwest corner; a
  spare-aware choice of patch nets and inverter pairs as repeaters were not tried.
- The ECO's stall register reads the output queue's existing `llr_valid & ~llr_ready` net and
  adds one load to the `llr_ready` cone (at most 2.1 ps on the released grade; the grade's
  cones moved by -0.5 to +3.8 ps, R023).
- The patched testbench's README still describes its own mutants as run by hand, which
  `make eco-mutants` runs. The spare cells' shared procedures name the first-round stage in
  their error texts also when the hold round raises them. The used spares sit mostly at the
  southwest corner, where a later ECO finds fewer.
