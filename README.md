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

The picture shows the routed, signed-off layout (R012, drawn by `make layout` from its final
DEF with the supply straps hidden): the SRAM pairs along the north edge with their pin edges
facing the shared channels, the equalizer pins on the west edge and the LLR pins on the east
edge. The legally placed design is in `doc/dmap_layout.png`.

## Status

The two-unit design is **signed off**: `make signoff`, run in one call from a clean checkout of
commit 65dfbec, rebuilt every result to the GDS and the hand-off views, and the sign-off command
gave SIGNOFF PASS (27 checks passed) in both modes, with the project's own checks passing too
(run R012). The design point is two hypothesis units (`HYP_UNITS` = 2, the RTL's default);
four units remain a legal value that is built and simulated in CI but never laid out. The frozen outline is a die
of 239.544 x 159.840 um (38,289 um2; core 233.712 x 156.060 um), a 3:2 rectangle at a starting
utilization of 48.00%, derived from the first synthesis at two units (R010). The RTL is
frozen at commit 0cc2e53, the last change to rtl/. The layout is routed on M2 to M7 with 0
router markers and streamed to GDS. Each figure below names its run
(runs/) and the commit that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup slack at SS | >= 0 at 904.2 ps | +22.7 ps, sign-off, func and shift | R012, 65dfbec |
| hold slack at SS and FF | >= 0 | +6.5 ps at FF, func and shift | R012, 65dfbec |
| throughput, worst load (two 100 MHz carriers, four layers, no collision) | >= 1100 Meps | 1106.0 Meps | R012 bench, 65dfbec |
| throughput, both neighbours colliding, 100 RBs x 4 layers, 3+ swaps | >= 540 Meps | 548.7 Meps | R012 bench, 65dfbec |
| latency, input to LLR, every run without backpressure | <= 24 cycles | 20 cycles (19 without a double collision) | R012 bench, 65dfbec |
| die area | <= 47,614 um2 | 38,289 um2 (239.544 x 159.840 um) | R012, 65dfbec |
| clock skew at SS | <= 80 ps | 64.4 ps (own check, sign-off's extraction) | R012, 65dfbec |
| clock insertion at SS | <= 350 ps | 307.4 ps (own check, sign-off's extraction) | R012, 65dfbec |
| clock-pin slew at TT | <= 60 ps | 55.7 ps (sign-off clocks) | R012, 65dfbec |
| SLVT share | <= 25% of cells | 0% of 80,406 cells | R012, 65dfbec |
| grid share of M6 / M7 tracks | <= 35% | 29.7% / 34.2% (own check) | R012, 65dfbec |
| starting utilization, aspect | 48%, 3:2 | 48.00%, 1.4986 | R012, 65dfbec |
| static IR drop per rail | <= 3% | VDD 1.99%, VSS 1.99% (estimate: SRAMs at a fixed 3 mW) | R012, 65dfbec |
| power, mixed workload at TT | - | 77.1 mW (estimate) | R012, 65dfbec |
| signals on M2 to M7 | M2 to M7 | passed (own check and sign-off routing) | R012, 65dfbec |
| scan chains | 16, chain 15 clk_ahb, balanced within 5% | 16 chains of 83 and 1,067 to 1,068 flops shift (own check) | R012, 65dfbec |
| control outputs after reset | never unknown | passed (own four-state check) | R012, 65dfbec |
| hold cells | about 1,000 (plan) | 881, 172 of them on scan-in pins | R012, 65dfbec |
| spare cells | (plan) | 98 clusters of 12 cells on a 16 um grid | R012, 65dfbec |
| mutants caught | 85% of all, 70% of control | 29 of 30, 16 of 20 | R012, 65dfbec |
| line and branch coverage | 90% | 99.5% of lines, 99.3% of branches | R012, 65dfbec |
| planned size (specification) | the two-unit count; requirements about 50,000 | 71,619 synthesized (sign-off's count), 80,406 placed | R012, 65dfbec |

Paths that touch the SRAMs, the power and the IR drop are estimates, since the SRAM's timing
view is typical only and its power a fixed 3 mW.

The skew, insertion, grid share, Vt mix, scan shift and four-state figures come from the
project's own checks (`make own-checks`), which stand in for targets that the sign-off command
does not measure.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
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

- Hold slack at FF is +6.5 ps at sign-off, on an input-port path, against the ECO stage's margin
  of 8 ps, which is meant as the reserve for flat timing at the top. Sign-off passes.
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
- The hand-off views are committed in views/ and compared with the rebuilt ones by the
  sign-off (integration notes, section 2.2).
- The metal-only ECO stage was tried on one added inverter and one changed cell (R013). Removed
  gates and spare flops are untried.
