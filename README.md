# Goldenseal-DMAP

Goldenseal-DMAP (`dmap`) is the modem's interference-aware soft demapper. It takes one
equalized resource element per cycle from the MIMO equalizer and returns eight 6-bit max-log
LLRs to the LDPC decoder. On the dynamic-spectrum-sharing carrier it regenerates the CRS of up
to two LTE neighbours, keeps a per-tone estimate of each neighbour's gain in eight 256 x 64
SRAMs, and scores every element under four hypotheses (no CRS, either neighbour, both). The
block is one flat level on ASAP7 with a seven-metal stack (M8 and M9 removed), clocked at
1105.92 MHz, with an AHB-Lite register port on an asynchronous 400 MHz clock.

![Routed layout](doc/dmap_routed.png)

The picture shows the routed, signed-off layout (R009, drawn by `make layout` from its final
DEF with the supply straps hidden): the SRAM pairs along the north edge with their pin edges
facing the shared channels, the equalizer pins on the west edge and the LLR pins on the east
edge. The legally placed design, the same in R008 and R009, is in `doc/dmap_layout.png`.

## Status

The design is **signed off**: `make signoff`, run in one call from a clean checkout of commit
c028faa, rebuilt every result to the GDS and the hand-off views, and the sign-off command gave
SIGNOFF PASS (27 checks passed) in both modes, with the project's own checks passing too (run
R009). The hold ECO of R009 times the routed wires as the sign-off extracts them, which took the
hold cells from 12,905 (R008) to 4,606. The RTL is frozen at commit 17d9109. The frozen outline
is a die of 267.192 x 178.200 um (47,613 um2; core 261.360 x 174.420 um), a 3:2 rectangle at a
starting utilization of 47.97%. The layout is routed on M2 to M7 with 0 router markers and
streamed to GDS. The workload power is 78.6 mW at TT. Each figure below names its run (runs/)
and the commit that made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup slack at SS | >= 0 at 904.2 ps | +19.2 ps, sign-off, func and shift | R009, c028faa |
| hold slack at SS and FF | >= 0 | +7.2 ps at FF, func and shift | R009, c028faa |
| throughput, sustained workload | >= 1100 Meps | 1103.4 Meps | R009 bench, c028faa |
| latency, input to LLR | <= 24 cycles | 19 cycles | R009 bench, c028faa |
| clock skew at SS | <= 80 ps | 71.6 ps (own check, sign-off's extraction) | R009, c028faa |
| clock insertion at SS | <= 350 ps | 326.4 ps (own check, sign-off's extraction) | R009, c028faa |
| clock-pin slew at TT | <= 60 ps | passed (sign-off clocks) | R009, c028faa |
| SLVT share | <= 25% of cells | 0% of 115,754 cells | R009, c028faa |
| grid share of M6 / M7 tracks | <= 35% | 30.3% / 34.2% (own check) | R009, c028faa |
| starting utilization, aspect | 48%, 3:2 | 47.97%, 1.499 | R009, c028faa |
| static IR drop per rail | <= 3% | VDD 2.62%, VSS 2.61% (estimate: SRAMs at a fixed 3 mW) | R009, c028faa |
| signals on M2 to M7 | M2 to M7 | passed (own check and sign-off routing) | R009, c028faa |
| scan chains | 16, chain 15 clk_ahb | 16 chains of 83 to 1,256 flops shift (own check) | R009, c028faa |
| control outputs after reset | never unknown | passed (own four-state check) | R009, c028faa |
| mutants caught | 85% of all, 70% of control | 28 of 30, 16 of 20 | R009, c028faa |
| line and branch coverage | 90% | 99.5% of lines, 99.4% of branches | R009, c028faa |
| planned size (specification) | 100,000 cells, synthesis <= 150,000 | 103,949 synthesized (sign-off's count), 115,754 placed | R009, c028faa |

Paths that touch the SRAMs are estimates, since their timing views are typical only.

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
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants on the RTL, the model check, the flow to legal placement, equivalence of the stitched netlist, the floorplan check and early sign-off |
| `make bench` | the testbench's twelve runs under the sign-off command |
| `make place` | synthesis to legal placement, timing report and picture |
| `make equiv` | proves the stitched netlist equal to the RTL |
| `make layout` | clock tree, scan chains in the tree's order, routing, the hold ECO stage on the routed database, GDS, the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC in build/views) and the routed picture |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | the layout, the check of the supply sources, the whole sign-off run and the own checks (45 to 60 minutes, up to 36 GB); `RECORD=1` writes the figures into runs/signoff.csv |

## Open items

- Hold cells: R009 held 4,606 against about 1,000 in the plan, most of them on scan-in pins of
  chains stitched by location. With the chains put in the clock tree's order, the two-unit
  layout of R011 holds 881, 172 of them on scan-in pins, with the ECO's margin of 8 ps kept
  (runs/r011_scan_order_and_spares.rst).
- The grid takes 34.2% of the M7 tracks by the own check, 0.8 points under the limit.
- Size: 103,949 synthesized cells against the requirements' figure of about 50,000.
