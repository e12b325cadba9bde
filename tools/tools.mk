# ----------------------------------------------------------------------------
# tools.mk: tool commands and the recipes that run them
# ----------------------------------------------------------------------------

# Runs go one at a time, each with at most this many threads
THREADS := 8

SYNTHESIS   := gatesyn
LAYOUT      := laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
PICTURE     := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
STREAM      := klayout -zz
EXTRACTION  := openroad -no_init -no_splash -exit

# Slow-corner views for the reference and the equivalence job
SLOW_LIBS = $(addprefix $(abspath $(PLATFORM))/lib/NLDM/, \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  fakeram_256x64.lib)

# The SLVT combinational views at the slow corner
SLVT_SLOW_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring _LVT_SS_,$(lib)),$(subst _LVT_,_SLVT_,$(lib))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The RTL is copied first, so that the reference for the equivalence check
# is read from the same text as the netlist. Every run writes choices.txt,
# how it built its operators; a run given CHOICES builds them as that file
# tells.
# $(call synthesize,FOLDER[,HYP_UNITS[,RTL_FILES[,CHOICES]]])
define synthesize
	@rm -rf $(1)/rtl && mkdir -p $(1)/rtl && cp $(or $(3),$(RTL)) $(1)/rtl/
	@start=$$(date +%s); \
	SYNTH_LIKE=$(4) $(SYNTHESIS) tools/synth.tcl $(1) $(THREADS) $(PLATFORM) $(1)/rtl $(2) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }; \
	grep -h 'FLOW-040' $(1)/synth.log; \
	$(if $(4),grep -h 'FLOW-063' $(1)/synth.log;) \
	echo "synthesis: $$(( $$(date +%s) - start )) s"
endef

# The metal-only ECO netlist of a patched synthesis on the spare cells of a
# routed netlist. The script maps its cones with SYNTHESIS_COMMAND, which
# reads eco_cone.sv and writes eco_cone_mapped.v in the folder where it
# runs, with every cell but the spare functions barred. Tie cells stand for
# constants, which the ECO netlist writes as 1'b0 and 1'b1. The SLVT views
# are read for the 1228.8 MHz grade. The folder derive beside the ECO
# netlist holds the cones, the table of new cells, the report and the copy
# for the equivalence proof.
# $(call derive_eco,BASE,PATCHED,ECO_NETLIST)
define derive_eco
	@mkdir -p $(dir $(3))derive
	@start=$$(date +%s); \
	SYNTHESIS_COMMAND="$(SYNTHESIS) -e 'read_liberty $(SLOW_LIBS)' 'set_dont_use *' \
	  'unset_dont_use {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AO22x1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}' \
	  'set_port_buffer -none' 'read_rtl -top eco_cone eco_cone.sv' 'synthesize -goal area' 'write_netlist eco_cone_mapped.v'" \
	scripts/eco_netlist.py --base $(1) --patched $(2) \
	  --liberty $(SLOW_LIBS) $(SLVT_SLOW_LIBS) \
	  --work $(dir $(3))derive --output $(3) --proof-output $(dir $(3))derive/proof.v || exit 1; \
	echo "derivation: $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# The bench with its probe as a second top, which sets HYP_UNITS of the design
BENCH_SIMULATOR := $(SIMULATOR) sim --threads 4 --build-threads 4 --timescale 1ns/1ps \
                   --top dmap_tb --top dmap_tb_probe

# A run passes with exit status 0, BENCH PASS as its last line and no ERROR
# line, which the simulator also prints for a failed assertion
bench_passed = [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log

# Each run is one quoted set of plusargs, with its log named after them
# $(call bench_units,UNITS,FOLDER,RUNS)
define bench_units
	@mkdir -p $(2)
	@failed=0; \
	for run in $(3); do \
	  log=$(2)/$$(echo "$$run" | tr -d '+' | tr ' ' ',').log; \
	  $(BENCH_SIMULATOR) --cache $(2)/cache -GHYP_UNITS=$(1) $(BENCH_SOURCES) $$run > $$log 2>&1; \
	  status=$$?; \
	  if $(bench_passed); then \
	    echo "PASS $(1) units: $$run: $$(grep -h '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ')"; \
	  else \
	    echo "FAIL $(1) units: $$run: status $$status, log $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

# Each list of tests again for every draw, with +seed and the simulator's own
# seed both set to the draw, so that the scene and the clock jitter change
# together. The worst score of each check over the draws follows the runs.
# $(call bench_draws,UNITS,FOLDER,TESTS,DRAWS)
define bench_draws
	@mkdir -p $(2) && rm -f $(2)/test=*.log
	@failed=0; \
	for tests in $(3); do \
	  for draw in $(4); do \
	    log=$(2)/test=$$tests,seed=$$draw.log; \
	    $(BENCH_SIMULATOR) --cache $(2)/cache -GHYP_UNITS=$(1) --seed $$draw $(BENCH_SOURCES) \
	      +test=$$tests +seed=$$draw > $$log 2>&1; \
	    status=$$?; \
	    $(bench_passed) || { echo "FAIL $(1) units: +test=$$tests +seed=$$draw: status $$status, log $$log"; failed=1; }; \
	  done; \
	done; \
	scripts/lowest_scores.py $(2) || failed=1; \
	exit $$failed
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call lay_out,STAGE,FOLDER)
define lay_out
	@mkdir -p $(2)
	@start=$$(date +%s); \
	$(LAYOUT) flow/$(1).tcl > $(2)/$(1).log 2>&1 \
	  || { grep -v '^ ' $(2)/$(1).log | tail -20; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# One session with a setting in its environment, logged under the setting's value
# $(call lay_out_with,STAGE,VARIABLE,VALUE,FOLDER)
define lay_out_with
	@mkdir -p $(4)
	@start=$$(date +%s); \
	$(2)=$(3) $(LAYOUT) flow/$(1).tcl > $(4)/$(1)_$(3).log 2>&1 \
	  || { grep -v '^ ' $(4)/$(1)_$(3).log | tail -20; exit 1; }; \
	echo "$(1) $(3): $$(( $$(date +%s) - start )) s"
endef

# $(call lay_out_corner,STAGE,CORNER,FOLDER)
lay_out_corner = $(call lay_out_with,$(1),CORNER,$(2),$(3))

# $(call draw,STAGE,DEF,IMAGE)
define draw
	@start=$$(date +%s); \
	PICTURE_DEF=$(2) PICTURE_IMAGE=$(3) $(PICTURE) flow/$(1).tcl > $(3:.png=.log) 2>&1 \
	  || { grep -v '^ ' $(3:.png=.log) | tail -20; exit 1; }; \
	echo "$(1) $(notdir $(3)): $$(( $$(date +%s) - start )) s"
endef

# The closing report runs in the sign-off's timer. On the same parasitics the
# layout tool's timer read complex gates (OA331, OA332) about 4 ps slower a
# stage and the worst setup path at SS 4.5 ps worse.
CLOSING_TIMER := openroad -threads 4 -no_init -no_splash -exit

# $(call time_closing,MODE,CORNER,DEF,SPEF,FOLDER,SEQUENTIAL_VIEWS)
define time_closing
	@mkdir -p $(5)
	@start=$$(date +%s); \
	MODE=$(1) CORNER=$(2) CLOSING_DEF=$(3) CLOSING_SPEF=$(4) CLOSING_DIR=$(5) SEQUENTIAL_VIEWS=$(6) \
	  $(CLOSING_TIMER) flow/closing_timing.tcl > $(5)/$(1)_$(2).log 2>&1 \
	  || { grep -v '^ ' $(5)/$(1)_$(2).log | tail -20; exit 1; }; \
	echo "closing $(1) $(2): $$(( $$(date +%s) - start )) s"
endef

# $(call reference_sdc,MODE,DEF,SPEF,SDC)
define reference_sdc
	@MODE=$(1) REFERENCE_DEF=$(2) REFERENCE_SPEF=$(3) REFERENCE_SDC=$(4) \
	  $(CLOSING_TIMER) flow/reference_sdc.tcl > $(4:.sdc=.log) 2>&1 \
	  || { grep -v '^ ' $(4:.sdc=.log) | tail -20; exit 1; }; \
	tail -1 $(4:.sdc=.log)
endef

# $(call extract,DEF,SPEF)
define extract
	@start=$$(date +%s); \
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACTION) flow/extract.tcl > $(2:.spef=_extract.log) 2>&1 \
	  || { grep -v '^ ' $(2:.spef=_extract.log) | tail -20; exit 1; }; \
	echo "extract $(notdir $(2)): $$(( $$(date +%s) - start )) s"
endef

# $(call merge_gds,DEF,GDS,BLACK_BOXES)
define merge_gds
	@start=$$(date +%s); \
	$(STREAM) -r flow/gds.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(1) \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd black_boxes='$(3)' \
	  -rd top=dmap -rd out=$(2) > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }; \
	tail -1 $(2).log; \
	echo "gds: $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder behind FOLDER with its inputs one level down.
# Scan shifts nothing with scan_en held at 0, and the scan outputs, which the
# RTL ties low, leave both designs. Where the RTL leaves a value unknown, the
# netlist may take any value there.
# The netlist's cells: the 1228.8 MHz grade's layout also holds SLVT cells
EQUIV_LIBS = $(SLOW_LIBS) $(if $(GRADE),$(SLVT_SLOW_LIBS))

# $(call prove_equal,NETLIST,SYNTHESIS_FOLDER,FOLDER)
define prove_equal
	@rm -rf $(3) && mkdir -p $(3)/in
	@start=$$(date +%s); \
	work=$$(realpath $(3)); \
	$(SYNTHESIS) ref --top dmap $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $$work/in/ref.findings -o $$work/in/ref.v $(2)/rtl/*.sv \
	  > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,\s*/(/; s/\boutput\s+(\[15:0\]\s+)?scan_out;/wire [15:0] scan_out;/' \
	  $(1) > $$work/in/net.v; \
	cp -r $(2)/stages $$work/in/stages; \
	unknowns=free; \
	grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings && unknowns=dont_care; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dmap'"; \
	  echo "verilog_design2_top: 'dmap'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$unknowns"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_ahb]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_ahb_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 480"; \
	  echo "report_json: report.json"; \
	  echo "log_file: checker.log"; } > $$work/job.yaml; \
	cd $$work && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || { grep -v 'at work' run.log | tail -12; exit 1; }; \
	grep -h 'Verdict' run.log; \
	echo "equivalence: $$(( $$(date +%s) - start )) s"
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# A mutant that no bench run can tell apart, written as a patch of the RTL, is
# proved against the RTL at the level of its module. Both texts are
# synthesized alike, with every register kept, and synthesis proves each
# netlist against its own text (PROOF-001). The two netlists are then compared
# register by register. The checker refuses paths through links, so it runs in
# the real folder behind FOLDER.
MUTANT_SYNTHESIS = $(SYNTHESIS) --threads 4 --registers keep --same-polarity $(addprefix --lib ,$(SLOW_LIBS))

# $(call prove_mutant,PATCH,MODULE,FOLDER)
define prove_mutant
	@rm -rf $(3) && mkdir -p $(3)/design $(3)/mutant $(3)/in
	@cp $(RTL) $(3)/design/ && cp $(RTL) $(3)/mutant/ && patch -s -d $(3)/mutant -p2 < $(1)
	@for text in design mutant; do \
	  $(MUTANT_SYNTHESIS) --top $(2) -o $(3)/in/$$text.v $(3)/$$text/*.sv > $(3)/$$text.log 2>&1 \
	    || { tail -20 $(3)/$$text.log; exit 1; }; \
	  grep -q 'PROOF-001.*proved' $(3)/$$text.log || { echo "$(3)/$$text.log: synthesis did not prove its netlist"; exit 1; }; \
	done
	@work=$$(realpath $(3)); \
	{ echo "input_paths: ['in/design.v', 'in/mutant.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: strict"; \
	  echo "clock: [clk]"; \
	  echo "threads: 4"; \
	  echo "report_json: report.json"; \
	  echo "log_file: checker.log"; } > $$work/job.yaml; \
	cd $$work && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log | sed 's/.*Verdict/$(notdir $(1)): Verdict/'; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# The reference model's self-check, compiled and run in one call
MODEL_SIMULATOR := $(SIMULATOR) sim --threads 2 --build-threads 2 --top dmap_model_check

# $(call check_layout,SCRIPT,LOG)
define check_layout
	@mkdir -p $(dir $(2))
	$(LAYOUT) $(1) > $(2) 2>&1 || { cat $(2); exit 1; }
	@grep -E '^(PASS|FAIL) ' $(2)
endef

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# These runs take at most four threads each
SHIFT_SIMULATOR := $(SIMULATOR) sim --threads 4 --build-threads 4 -nospecify --top scan_shift_tb
XPROP_SIMULATOR := $(SIMULATOR) sim --threads 4 --build-threads 4 --top xprop_tb
CHECK_LAYOUT    := laypnr -threads 4 -no_splash -exit
CHECK_TIMER     := openroad -threads 4 -no_init -no_splash -exit
CHECK_TIMEOUT   := 1800

# Shell words that run a layout check with its settings in the environment,
# print its verdict lines and fail with it; the layout tool unless another is given
# $(call check_run,SCRIPT,LOG,SETTINGS[,TOOL])
check_run = mkdir -p $(dir $(2)) && { \
  timeout $(CHECK_TIMEOUT) env $(3) $(or $(4),$(CHECK_LAYOUT)) $(1) > $(2) 2>&1; status=$$?; \
  grep -hE '^(PASS|FAIL|INFO) ' $(2); \
  [ $$status -eq 0 ] || { grep -hE '^Error' $(2); echo "failed with status $$status, log $(2)"; false; }; }
