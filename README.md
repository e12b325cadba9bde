# Goldenseal-DMAP

Goldenseal-DMAP (`dmap`) is the modem's interference-aware soft demapper. It takes one
equalized resource element per cycle from the MIMO equalizer and returns eight 6-bit max-log
LLRs to the LDPC decoder. On the dynamic-spectrum-sharing carrier it regenerates the CRS of up
to two LTE neighbours, keeps a per-tone estimate of each neighbour's gain in eight 256 x 64
SRAMs, and scores every element under up to four hypotheses (no CRS, either neighbour, both) in
two hypothesis units, so that an element that collides with both neighbours takes two cycles.
The block is one flat level on ASAP7 with a seven-metal stack (M8 and M9 removed), clocked at
1105.92 MHz, with an AHB-Lite register port on an asynchronous 400 MHz clock.

![Routed layout](doc/dmap_routed.png)

The picture shows the routed layout of release 1.0 (R014, drawn by `make layout` from its final
DEF with the supply straps hidden): the SRAM pairs along the north edge with their pin edges
facing the shared channels, the equalizer pins on the west edge and the LLR pins on the east
edge. The legally placed design is in `doc/dmap_layout.png`.

## Status

**Release 1.0 is commit 4aeeb90.** `make signoff RECORD=1`, run in one call from a clean
checkout of that commit, rebuilt every result to the GDS and the hand-off views, and the
sign-off command gave SIGNOFF PASS (29 checks passed) in both modes, with the project's own
checks passing too. `signoff run signoff/dmap.toml --release` on the same build gave SIGNOFF
PASS with 30 checks passed, the record compared too (run R014). The release notes
(doc/releases.rst) list its contents, the checksums of the GDS, netlist and SPEF, and what is
open.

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
| core clock, setup slack at SS | >= 0 at 904.2 ps | +22.7 ps, sign-off, func and shift | R014, 4aeeb90 |
| hold slack at SS and FF | >= 0 | +6.5 ps at FF, func and shift | R014, 4aeeb90 |
| throughput, worst load (two 100 MHz carriers, four layers, no collision) | >= 1100 Meps | 1106.0 Meps | R014 bench, 4aeeb90 |
| throughput, both neighbours colliding, 100 RBs x 4 layers, 3+ swaps | >= 540 Meps | 548.7 Meps | R014 bench, 4aeeb90 |
| latency, input to LLR, every run without backpressure | <= 24 cycles | 20 cycles (19 without a double collision) | R014 bench, 4aeeb90 |
| die area | <= 47,614 um2 | 38,289 um2 (239.544 x 159.840 um) | R014, 4aeeb90 |
| clock skew at SS | <= 80 ps | 64.4 ps (own check, sign-off's extraction) | R014, 4aeeb90 |
| clock insertion at SS | <= 350 ps | 307.4 ps (own check, sign-off's extraction) | R014, 4aeeb90 |
| clock-pin slew at TT | <= 60 ps | 55.7 ps (sign-off clocks) | R014, 4aeeb90 |
| SLVT share | <= 25% of cells | 0% of 80,406 cells | R014, 4aeeb90 |
| grid share of M6 / M7 tracks | <= 35% | 29.7% / 34.2% (own check) | R014, 4aeeb90 |
| starting utilization, aspect | 48%, 3:2 | 48.00%, 1.4986 | R014, 4aeeb90 |
| static IR drop per rail | <= 3% | VDD 1.99%, VSS 1.99% (estimate: SRAMs at a fixed 3 mW) | R014, 4aeeb90 |
| power, mixed workload at TT | - | 77.1 mW (estimate) | R014, 4aeeb90 |
| signals on M2 to M7 | M2 to M7 | passed (own check and sign-off routing) | R014, 4aeeb90 |
| scan chains | 16, chain 15 clk_ahb, balanced within 5% | 16 chains of 83 and 1,067 to 1,068 flops shift (own check) | R014, 4aeeb90 |
| control outputs after reset | never unknown | passed (own four-state check) | R014, 4aeeb90 |
| hold cells | about 1,000 (plan) | 881, 172 of them on scan-in pins | R014, 4aeeb90 |
| spare cells | (plan) | 98 clusters of 12 cells on a 16 um grid | R014, 4aeeb90 |
| mutants caught | 85% of all, 70% of control | 29 of 30, 16 of 20 | R014, 4aeeb90 |
| line and branch coverage | 90% | 99.5% of lines, 99.3% of branches | R014, 4aeeb90 |
| planned size (specification) | the two-unit count; requirements about 50,000 | 71,619 synthesized (sign-off's count), 80,406 placed | R014, 4aeeb90 |
| hand-off views against the rebuilt ones | equal, Liberty within 1% | 6 of 6 equal (sign-off rebuilt check) | R014, 4aeeb90 |
| timing models against the sign-off | within 5 ps (own check) | 27 port checks at SS, TT, FF within 4.3 ps | R014, 4aeeb90 |
| metal-only ECO on the spare cells | base layers unchanged | frozen check passed, no cell added or moved; bench fails on the planted bit | R013, 48a71e9 |
| metal-only ECO with a removed gate and a spare flop | base layers unchanged | frozen, routing, LVS and DRC passed; clock skew unchanged with the new sink; bench fails on both planted changes | R016, 768775e |

Paths that touch the SRAMs, the power and the IR drop are estimates, since the SRAM's timing
view is typical only and its power a fixed 3 mW.

The skew, insertion, grid share, Vt mix, scan shift and four-state figures come from the
project's own checks (`make own-checks`), which stand in for targets that the sign-off command
does not measure.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | hand-off views: LEF abstract, timing models at SS, TT and FF, SDC of each mode |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and its self-check |
| `tb/` | self-checking top-level testbench, simulation cell models |
| `constraints/` | SDC for the functional and scan-shift modes |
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
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants on the RTL, the bench with the estimator probe at two units and short runs at four, the mutant proof, the model check, the flow to legal placement, equivalence of the stitched netlist, the floorplan check and early sign-off (about 8 minutes) |
| `make bench` | the testbench's eleven runs under the sign-off command (tb/README.rst) |
| `make bench-two`, `make bench-four` | the bench in the simulator with the estimator probe, every run at two units, short runs at four |
| `make bench-draws` | every bench run over 40 stimulus draws, failing near any score limit (not in CI) |
| `make synth-four` | synthesis at four hypothesis units, for the cell count only |
| `make place` | synthesis to legal placement, with spare cells, timing report and picture |
| `make equiv` | proves the stitched netlist equal to the RTL |
| `make layout` | clock tree, scan chains in the tree's order, routing, the hold ECO stage on the routed database, GDS, the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC in build/views) and the routed picture |
| `make views-commit` | copies the LEF, the three timing models and the two hand-off SDCs from build/views into views/, to be committed |
| `make metal-eco ECO_NETLIST=... ECO_DIR=...` | a changed copy of the hand-off netlist made in metal alone on the spare cells, rerouted, extracted and timed in its own folder (integration notes, section 9) |
| `make own-checks` | the project's own checks on the final layout and its hand-off views |
| `make signoff` | the layout, the check of the supply sources, the whole sign-off run and the own checks (about 45 minutes, up to 36 GB); `RECORD=1` writes the figures into runs/signoff.csv |

## Open items

No sign-off check fails and signoff/pending is empty. These stay open in the project's own terms:

- Hold slack at FF is +6.5 ps at sign-off on an input-port path and +7.1 ps on the worst path
  between registers, under the 8 ps that the hold ECO stage keeps as the reserve for flat
  timing at the top. The layout tool's timer reads these paths up to 3 ps differently from the
  sign-off.
- The grid takes 34.2% of the M7 tracks by the own check, 0.8 points under the limit.
- Size: 71,619 synthesized cells at two units against the requirements' estimate of about
  50,000; the planned size is now that count (specification, section 10.4).
- Four mutants of control logic (91, 92, 94 and 107) survive as listed test gaps: they change
  only registers that are reloaded before anything reads them (tb/README.rst, section 5).
  Mutant 23 is caught only by a stream that steps back within a word, outside the ascending
  order that the specification asks for.
- The estimator's swap guard cannot be reached from the ports and stays unexercised.
- The ECO stages' closing report times the final layout on the sign-off's extraction, and
  still reads setup at SS 8.5 ps worse (+14.2 against +22.7 ps) and hold at FF with the scan pins
  free 1.4 ps worse than the sign-off (R013).
- The timing models' clock-to-output arcs carry no derate, so the top must derate the model as
  any cell (integration notes, section 10).
- The metal-only ECO stage was tried on one added inverter and one changed cell (R013, R015),
  and on the 1.1 candidate on a removed inverter and on a status bit held in a spare flip-flop,
  whose clock pin it put on the nearest leaf of `clk_core` (R016). The stage maps only the
  functions of the spare cells, leaves a removed gate in place, and neither stitches scan nor
  repairs hold by itself (R016, section 11).
- The clock-tree stage repairs hold for the chains' old order, which the scan-order stage
  removes again before routing (design review, W8).
