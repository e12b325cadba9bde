# ----------------------------------------------------------------------------
# Makefile: synthesis and layout of the dmap block
# ----------------------------------------------------------------------------

SHELL := /bin/bash

# Two grades of the block come from one checkout: the released one at
# 1105.92 MHz (GRADE empty) and the 1228.8 MHz grade (GRADE=1228). They
# share the platform and the synthesized netlist; each has its own
# configuration, functional constraints, layout, views and stamps.
GRADE :=
ifeq ($(GRADE),)
  NAME := dmap
else ifeq ($(GRADE),1228)
  NAME := dmap_1228
else
  $(error GRADE is empty (the released grade) or 1228, not $(GRADE))
endif
export GRADE
SUFFIX := $(if $(GRADE),_$(GRADE))

GRADE_NAME := $(NAME)
LEVEL      := $(SUFFIX)

PLATFORM   := build/platform
SYNTH_DIR  := build/synth
FOUR_DIR   := build/synth_four
LAYOUT_DIR := build/layout$(LEVEL)
VIEWS_DIR  := build/views$(LEVEL)
CORNERS    := slow typical fast
MODES      := func shift
EQUIV_DIR  := build/equiv$(LEVEL)
STAMPS     := build/stamps
STAGE_STAMPS := build/stamps$(LEVEL)
CONFIG     := signoff/$(NAME).toml
COMMITTED_VIEWS := views$(if $(GRADE),/$(NAME))

RTL       := $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/$(GRADE_NAME)_func.sdc
SHIFT_SDC := constraints/dmap_shift.sdc
SYNTH_SDC := constraints/dmap_func.sdc
MODE_SDC_func  := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)

include tools/tools.mk

.PHONY: all stack synth synth-four floorplan place cts route eco closing metal-eco gds views views-commit layout ci-flow \
        equiv clean FORCE \
        ci grade-ci stall-mutants grade-files pin-table bench bench-two bench-four bench-draws mutants mutant-proofs model-check check-floorplan \
        early signoff
.DELETE_ON_ERROR:

all: place

stack:     $(PLATFORM)/stack.done
synth:     $(SYNTH_DIR)/dmap.v
synth-four: $(FOUR_DIR)/dmap.v
floorplan: $(LAYOUT_DIR)/power.odb
place:     $(LAYOUT_DIR)/timing_placed.txt $(LAYOUT_DIR)/dmap_placed.png
cts:       $(LAYOUT_DIR)/cts.odb
route:     $(LAYOUT_DIR)/routed.odb
eco:       $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/timing_final.txt closing
gds:       $(LAYOUT_DIR)/final.gds
views:     $(foreach corner,$(CORNERS),$(VIEWS_DIR)/dmap_$(corner).lib) \
           $(foreach mode,$(MODES),$(VIEWS_DIR)/dmap_$(mode).sdc)
layout:    gds views $(LAYOUT_DIR)/dmap_routed.png $(LAYOUT_DIR)/timing_final.txt closing
ci-flow:   $(LAYOUT_DIR)/scan_stitch.odb
equiv:     $(EQUIV_DIR)/proved

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp's date moves only when the content of its inputs changes
LAYOUT_INPUTS := flow/config.tcl flow/setup.tcl tools/repair_options.tcl $(FUNC_SDC)

$(STAMPS)/stack.sha: STAMPED = flow/make_stack
$(STAMPS)/synth.sha: STAMPED = $(RTL) $(SYNTH_SDC) tools/synth.tcl
$(STAMPS)/equiv.sha: STAMPED = tools/tools.mk
$(STAGE_STAMPS)/gds.sha:   STAMPED = flow/gds.py
$(STAGE_STAMPS)/cts.sha:   STAMPED = flow/cts.tcl tools/cts_options.tcl $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/eco.sha:   STAMPED = flow/eco.tcl flow/eco_shared.tcl $(SHIFT_SDC) $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/closing_timing.sha: STAMPED = flow/closing_timing.tcl $(SHIFT_SDC) $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/reference_sdc.sha: STAMPED = flow/reference_sdc.tcl flow/view_files.tcl $(SHIFT_SDC) $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/final_timing.sha: STAMPED = flow/final_timing.tcl flow/eco_shared.tcl flow/hold_cells.tcl $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/views.sha: STAMPED = flow/views.tcl flow/view_files.tcl $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/handoff_sdc.sha: STAMPED = flow/handoff_sdc.tcl flow/view_files.tcl $(SHIFT_SDC) \
                                     $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/pins.sha:  STAMPED = flow/pins.tcl flow/pin_table.txt $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/%.sha:     STAMPED = flow/$*.tcl $(LAYOUT_INPUTS)

# $(call stamp_rule,FOLDER)
define stamp_rule
$(1)/%.sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(STAMPED) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach folder,$(sort $(STAMPS) $(STAGE_STAMPS)),$(eval $(call stamp_rule,$(folder))))

# ----------------------------------------------------------------------------
# Platform and synthesis
# ----------------------------------------------------------------------------

$(PLATFORM)/stack.done: $(STAMPS)/stack.sha
	flow/make_stack $(PLATFORM)
	@touch $@

$(SYNTH_DIR)/dmap.v: $(STAMPS)/synth.sha $(PLATFORM)/stack.done
	$(call synthesize,$(SYNTH_DIR))

# Four hypothesis units, synthesized only for their cell count
$(FOUR_DIR)/dmap.v: $(STAMPS)/synth.sha $(PLATFORM)/stack.done
	$(call synthesize,$(FOUR_DIR),4)

# ----------------------------------------------------------------------------
# Output-stall flag: one-token mutants
# ----------------------------------------------------------------------------

# One-token mutants of the flag's logic, each in its own copy of the RTL and
# testbench, which the stall run or the workload must fail. The copy without
# a mutant must pass both runs first.
STALL_MUTANT_DIR     := build/stall_mutants
STALL_MUTANT_PATCHES := tb/mutants/stall
STALL_MUTANTS        := $(sort $(basename $(notdir $(wildcard $(STALL_MUTANT_PATCHES)/*.patch))))
STALL_MUTANT_RUNS    := "+test=stall_set,stall_read,stall_resets +seed=16" "+test=workload"
STALL_MUTANT_JOBS    := 8

# The bench's sources in a copy
copy_sources = $(patsubst rtl/%,$(1)/rtl/%,$(patsubst tb/%,$(1)/tb/%,$(BENCH_SOURCES)))

stall-mutants:
	@rm -rf $(STALL_MUTANT_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(STALL_MUTANT_DIR)/unmutated/failed || exit 1; \
	if [ -s $(STALL_MUTANT_DIR)/unmutated/failed ]; then \
	  echo "FAIL unmutated copy:" $$(cat $(STALL_MUTANT_DIR)/unmutated/failed); exit 1; \
	fi; \
	echo "PASS unmutated copy"; \
	$(MAKE) --no-print-directory -j $(STALL_MUTANT_JOBS) $(STALL_MUTANTS:%=$(STALL_MUTANT_DIR)/%/failed) || exit 1; \
	survivors=; \
	for name in $(STALL_MUTANTS); do \
	  if [ -s $(STALL_MUTANT_DIR)/$$name/failed ]; then \
	    echo "caught   $$name:" $$(cat $(STALL_MUTANT_DIR)/$$name/failed); \
	  else \
	    echo "SURVIVED $$name: both runs pass"; \
	    survivors="$$survivors $$name"; \
	  fi; \
	done; \
	echo "$$(( $(words $(STALL_MUTANTS)) - $$(echo $$survivors | wc -w) )) of $(words $(STALL_MUTANTS)) mutants caught in $$(( $$(date +%s) - start )) s"; \
	[ -z "$$survivors" ] || { echo "survivors:$$survivors"; exit 1; }

# The file failed names the runs that fail in the copy. A run without the
# bench's verdict, such as a mutant that does not compile, stops the target
# rather than count as caught.
$(STALL_MUTANT_DIR)/%/failed:
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl tb $(@D)/
	$(if $(filter-out unmutated,$*),@patch -s -d $(@D) -p1 --no-backup-if-mismatch < $(STALL_MUTANT_PATCHES)/$*.patch \
	  || { echo "$*.patch does not apply"; exit 1; })
	@for run in $(STALL_MUTANT_RUNS); do \
	  log=$(@D)/$$(echo "$$run" | tr -d '+' | tr ' ' ',').log; \
	  $(BENCH_SIMULATOR) --cache $(@D)/cache -GHYP_UNITS=2 $(call copy_sources,$(@D)) $$run > $$log 2>&1; \
	  status=$$?; \
	  grep -q '^BENCH ' $$log || { echo "$*: no verdict of the bench in $$log" >&2; exit 1; }; \
	  $(bench_passed) || { tests=$${run%% *}; printf '%s ' "$${tests#+}"; }; \
	done > $@.new && mv $@.new $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The hold ECO, the views and the own clock check time the routed wires as
# the sign-off extracts them
$(LAYOUT_DIR)/%.spef: $(LAYOUT_DIR)/%.def $(STAGE_STAMPS)/extract.sha $(PLATFORM)/stack.done
	$(call extract,$<,$@)

# A grade's layout from its synthesized netlist
$(LAYOUT_DIR)/floorplan.odb:    $(SYNTH_DIR)/dmap.v            $(STAGE_STAMPS)/floorplan.sha
$(LAYOUT_DIR)/macros.odb:       $(LAYOUT_DIR)/floorplan.odb    $(STAGE_STAMPS)/macros.sha
$(LAYOUT_DIR)/pins.odb:         $(LAYOUT_DIR)/macros.odb       $(STAGE_STAMPS)/pins.sha
$(LAYOUT_DIR)/taps.odb:         $(LAYOUT_DIR)/pins.odb         $(STAGE_STAMPS)/taps.sha
$(LAYOUT_DIR)/power.odb:        $(LAYOUT_DIR)/taps.odb         $(STAGE_STAMPS)/power.sha
$(LAYOUT_DIR)/spares.odb:       $(LAYOUT_DIR)/power.odb        $(STAGE_STAMPS)/spares.sha
$(LAYOUT_DIR)/scan_swap.odb:    $(LAYOUT_DIR)/spares.odb       $(STAGE_STAMPS)/scan_swap.sha
$(LAYOUT_DIR)/global_place.odb: $(LAYOUT_DIR)/scan_swap.odb    $(STAGE_STAMPS)/global_place.sha
$(LAYOUT_DIR)/scan_stitch.odb:  $(LAYOUT_DIR)/global_place.odb $(STAGE_STAMPS)/scan_stitch.sha
$(LAYOUT_DIR)/gate_clone.odb:   $(LAYOUT_DIR)/scan_stitch.odb  $(STAGE_STAMPS)/gate_clone.sha
$(LAYOUT_DIR)/legalize.odb:     $(LAYOUT_DIR)/gate_clone.odb   $(STAGE_STAMPS)/legalize.sha

$(LAYOUT_DIR)/cts.odb:          $(LAYOUT_DIR)/legalize.odb     $(STAGE_STAMPS)/cts.sha
$(LAYOUT_DIR)/scan_order.odb:   $(LAYOUT_DIR)/cts.odb          $(STAGE_STAMPS)/scan_order.sha

$(LAYOUT_DIR)/%.odb:
	$(call lay_out,$*,$(LAYOUT_DIR))

$(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.def &: $(LAYOUT_DIR)/scan_order.odb $(STAGE_STAMPS)/route.sha
	$(call lay_out,route,$(LAYOUT_DIR))

# Each round of the ECO stage writes its database and DEF together; the
# second round repairs on the extraction of the first one's wires. Each
# reads the mode files with the reference pins that the sign-off would
# choose at FF on its input layout.
$(LAYOUT_DIR)/eco_1.odb $(LAYOUT_DIR)/eco_1.def &: $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.spef \
    $(foreach mode,$(MODES),$(LAYOUT_DIR)/routed_$(mode)_reference.sdc) $(STAGE_STAMPS)/eco.sha
	$(call lay_out_with,eco,ECO_ROUND,1,$(LAYOUT_DIR))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(LAYOUT_DIR)/eco_1.odb $(LAYOUT_DIR)/eco_1.spef \
    $(foreach mode,$(MODES),$(LAYOUT_DIR)/eco_1_$(mode)_reference.sdc) $(STAGE_STAMPS)/eco.sha
	$(call lay_out_with,eco,ECO_ROUND,2,$(LAYOUT_DIR))

# $(call reference_rule,LAYOUT,MODE)
define reference_rule
$(LAYOUT_DIR)/$(1)_$(2)_reference.sdc: $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).spef $(STAGE_STAMPS)/reference_sdc.sha \
                                       $(MODE_SDC_$(2))
	$$(call reference_sdc,$(2),$(LAYOUT_DIR)/$(1).def,$(LAYOUT_DIR)/$(1).spef,$$@)
endef
$(foreach layout,routed eco_1,$(foreach mode,$(MODES),$(eval $(call reference_rule,$(layout),$(mode)))))

# The closing report of the ECO stage times the final wires as the sign-off
# extracts them
$(LAYOUT_DIR)/timing_final.txt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(STAGE_STAMPS)/final_timing.sha
	$(call lay_out,final_timing,$(LAYOUT_DIR))

# Flip-flop and clock-gate views whose clock-gate arcs hold no condition.
# With the test enable held at 1 the timer drops the rising edge of the
# conditional arcs, and the registers behind the gates go untimed in the
# shift mode. The closing report and the exception tables read these.
GATE_VIEWS     := $(LAYOUT_DIR)/gate_views
GATE_CONDITION := when : "(ENA) + (!ENA * SE)";
SEQUENTIAL_SS  := $(GATE_VIEWS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SEQUENTIAL_TT  := $(GATE_VIEWS)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
SEQUENTIAL_FF  := $(GATE_VIEWS)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib

# Every stage of the 1228.8 MHz grade reads them, its hold repair too
ifneq ($(GRADE),)
$(LAYOUT_DIR)/floorplan.odb: $(SEQUENTIAL_SS) $(SEQUENTIAL_TT) $(SEQUENTIAL_FF)
endif

$(GATE_VIEWS)/%.lib: $(PLATFORM)/stack.done
	@mkdir -p $(@D)
	@grep -qF '$(GATE_CONDITION)' $(PLATFORM)/lib/NLDM/$*.lib \
	  || { echo "$(PLATFORM)/lib/NLDM/$*.lib: no clock-gate condition to leave out"; exit 1; }
	grep -vF '$(GATE_CONDITION)' $(PLATFORM)/lib/NLDM/$*.lib > $@

# The closing report times each mode and corner in a session of its own, in
# the sign-off's timer and order, so that its figures are the sign-off's
CLOSING_DIR   := $(LAYOUT_DIR)/closing
CLOSING_FILES := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(CLOSING_DIR)/$(mode)_$(corner).txt))
closing: $(CLOSING_FILES)

$(CLOSING_DIR)/%.txt: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(SEQUENTIAL_SS) $(SEQUENTIAL_FF) \
                      $(STAGE_STAMPS)/closing_timing.sha
	$(call time_closing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$<,$(LAYOUT_DIR)/final.spef,$(CLOSING_DIR),$(GATE_VIEWS))

$(LAYOUT_DIR)/timing_placed.txt: $(LAYOUT_DIR)/legalize.odb $(STAGE_STAMPS)/timing.sha
	$(call lay_out,timing,$(LAYOUT_DIR))

$(LAYOUT_DIR)/dmap_placed.png: $(LAYOUT_DIR)/legalize.odb $(STAGE_STAMPS)/picture.sha
	$(call draw,picture,$(LAYOUT_DIR)/dmap_placed.def,$@)

$(LAYOUT_DIR)/dmap_routed.png: $(LAYOUT_DIR)/final.def $(STAGE_STAMPS)/picture.sha
	$(call draw,picture,$(LAYOUT_DIR)/final.def,$@)

# The README's pictures of each grade, made from the layout pictures and committed
doc/$(NAME)_layout.png: $(LAYOUT_DIR)/dmap_placed.png
	convert $< -resize 800x -colors 64 -strip $@

doc/$(NAME)_routed.png: $(LAYOUT_DIR)/dmap_routed.png
	convert $< -resize 800x -colors 64 -strip $@

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# The stage reads a released layout and writes only its own folder: it maps
# the changed netlist onto spare cells, with scan and clock, and a second
# round repairs hold on the first round's extracted wires. make must never
# rebuild the release under it, so the release is a plain prerequisite.

# A trial on the released layout:
# make metal-eco ECO_NETLIST=<changed netlist> ECO_DIR=<folder>. The
# release's own stages read no ECO folder.
unexport ECO_DIR ECO_VIEWS_DIR ECO_NETLIST
ECO_DIR     := build/metal_eco
ECO_NETLIST :=
ECO_RELEASE := $(LAYOUT_DIR)

ifeq ($(abspath $(ECO_DIR)),$(abspath $(LAYOUT_DIR)))
  $(error ECO_DIR must not be $(LAYOUT_DIR), which holds the released layout)
endif

metal-eco: export ECO_DIR := $(ECO_DIR)
metal-eco: export ECO_NETLIST := $(ECO_NETLIST)
metal-eco: $(ECO_DIR)/timing_final.txt $(ECO_DIR)/final.gds

$(ECO_DIR)/%.spef: $(ECO_DIR)/%.def $(STAGE_STAMPS)/extract.sha $(PLATFORM)/stack.done
	$(call extract,$<,$@)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(STAGE_STAMPS)/gds.sha
	$(call merge_gds,$<,$@,fakeram_.*)

$(STAGE_STAMPS)/metal_eco.sha: STAMPED = flow/metal_eco.tcl flow/spare_cells.tcl flow/eco_shared.tcl scripts/netlist_changes.py \
                                         $(LAYOUT_INPUTS)
$(STAGE_STAMPS)/metal_eco_hold.sha: STAMPED = flow/metal_eco_hold.tcl flow/spare_cells.tcl flow/eco_shared.tcl \
                                              $(LAYOUT_INPUTS)

$(ECO_DIR)/eco_1.odb $(ECO_DIR)/eco_1.def &: $(ECO_RELEASE)/final.odb $(ECO_RELEASE)/final.spef $(ECO_NETLIST) \
    $(STAGE_STAMPS)/metal_eco.sha
	$(call lay_out,metal_eco,$(ECO_DIR))

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def &: $(ECO_DIR)/eco_1.odb $(ECO_DIR)/eco_1.spef \
    $(STAGE_STAMPS)/metal_eco_hold.sha
	$(call lay_out,metal_eco_hold,$(ECO_DIR))

$(ECO_DIR)/timing_final.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(STAGE_STAMPS)/final_timing.sha
	$(call lay_out,final_timing,$(ECO_DIR))

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------

GDS_LEFS := $(addprefix $(PLATFORM)/lef/, \
  asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef)
GDS_LAYOUTS := $(addprefix $(PLATFORM)/gds/, \
  asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)

# The SRAM has no layout and stays a black box
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(STAGE_STAMPS)/gds.sha
	$(call merge_gds,$<,$@,fakeram_.*)

# One session for each corner; the typical one also writes LEF, netlist and SDC
$(VIEWS_DIR)/dmap_%.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(STAGE_STAMPS)/views.sha
	$(call lay_out_corner,views,$*,$(VIEWS_DIR))

# One session for each mode, with every corner loaded
$(VIEWS_DIR)/dmap_%.sdc: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(STAGE_STAMPS)/handoff_sdc.sha
	$(call lay_out_with,handoff_sdc,MODE,$*,$(VIEWS_DIR))

# The committed copies, which the sign-off compares with the built ones
HANDOFF_VIEWS := dmap.lef $(foreach corner,$(CORNERS),dmap_$(corner).lib) $(foreach mode,$(MODES),dmap_$(mode).sdc)

views-commit: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(COMMITTED_VIEWS)/

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------

$(EQUIV_DIR)/proved: $(LAYOUT_DIR)/scan_stitch.odb $(STAMPS)/equiv.sha
	$(call prove_equal,$(LAYOUT_DIR)/dmap_stitched.v,$(SYNTH_DIR),$(EQUIV_DIR))
	@touch $@

# ----------------------------------------------------------------------------
# Sign-off and project checks
# ----------------------------------------------------------------------------

SIGNOFF        := signoff run $(CONFIG) -j 8
SIGNOFF_DIR    := build/signoff
CI_CHECKS      := lock,design,bench,coverage,mutants

# Bench on the RTL alone, for quick work
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/$(NAME)-bench

mutants:
	$(SIGNOFF) --only coverage,mutants --out $(SIGNOFF_DIR)/$(NAME)-mutants

# The simulator's runs with the probe, which the sign-off bench may not hold:
# every sign-off run and the runs that need the probe at the design point, and
# short runs at four units
BENCH_DIR       := build/bench
BENCH_SOURCES   := $(RTL) $(sort $(wildcard tb/cells/*.sv)) model/dmap_model_pkg.sv tb/dmap_tb_pkg.sv \
                   tb/dmap_tb.sv tb/dmap_tb_probe.sv
PROBE_RUNS      := "+test=reset_race +seed=17"
BENCH_RUNS      := $(shell python3 -c 'import json; \
                     print(" ".join(chr(34) + run + chr(34) for run in json.load(open("design.json"))["bench"]["plusargs"]))') \
                   $(PROBE_RUNS)
BENCH_FOUR_RUNS := "+test=traffic +seed=1" "+test=collide +seed=14 +symbols=2" "+test=resets,early_access +seed=3" \
                   "+test=pair_last,pair_mix,pair_control +seed=12" $(PROBE_RUNS)

bench-two:
	$(call bench_units,2,$(BENCH_DIR)/two,$(BENCH_RUNS))

bench-four:
	$(call bench_units,4,$(BENCH_DIR)/four,$(BENCH_FOUR_RUNS))

# Every sign-off run's tests over 40 draws, which must all pass with each score
# at least 5 points from its limit
BENCH_DRAWS      := $(shell seq 1 40)
BENCH_DRAW_UNITS := 2
BENCH_DRAW_TESTS := $(shell python3 -c 'import json; \
                      print(" ".join(run.split()[0].removeprefix("+test=") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

bench-draws:
	$(call bench_draws,$(BENCH_DRAW_UNITS),$(BENCH_DIR)/draws_$(BENCH_DRAW_UNITS),$(BENCH_DRAW_TESTS),$(BENCH_DRAWS))

# Equivalence proofs of surviving mutants that no port can show
MUTANT_DIR := build/mutant_proofs

mutant-proofs: $(PLATFORM)/stack.done
	$(call prove_mutant,tb/mutants/residual_gain_bit7.patch,dmap_residual,$(MUTANT_DIR)/residual_gain_bit7)

model-check:
	SIMULATOR_COMMAND="$(MODEL_SIMULATOR)" scripts/model_check.sh

check-floorplan: $(LAYOUT_DIR)/legalize.odb
	$(call check_layout,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)

# Constraints and taps on the placed DEF
early: $(LAYOUT_DIR)/legalize.odb
	$(SIGNOFF) --early $(LAYOUT_DIR)/dmap_placed.def --out $(SIGNOFF_DIR)/$(NAME)-early

# The 1228.8 MHz grade's design file and constraints are written from the
# released ones, and must not differ from them in more than the period
grade-files:
	scripts/grade_files.py check

# The committed abstracts keep the pins of the frozen table
pin-table:
	scripts/pin_table.py check views/dmap.lef flow/pin_table.txt
	scripts/pin_table.py check views/dmap_1228/dmap.lef flow/pin_table.txt

# Everything that continuous integration runs; the grade's floorplan check
# compares with the released grade's placement
ci:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(SIGNOFF_DIR)/$(NAME)-ci
	$(MAKE) bench-two bench-four mutant-proofs
	$(MAKE) model-check
	$(MAKE) place equiv
	$(MAKE) check-floorplan early
	$(MAKE) grade-files pin-table
	$(MAKE) GRADE=1228 grade-ci
	$(MAKE) stall-mutants

# The grade's bench at its own period, its flow to legal placement, the
# floorplan check and early sign-off
grade-ci:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/$(NAME)-ci
	$(MAKE) place
	$(MAKE) check-floorplan early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each check takes its file from the command line and judges the final
# layout by default
CHECKS_DIR    := build/checks$(LEVEL)
NETLIST       := $(VIEWS_DIR)/dmap.v
DB            := $(LAYOUT_DIR)/final.odb
DEF           := $(LAYOUT_DIR)/final.def
SPEF          := $(LAYOUT_DIR)/final.spef
RTL_DIR       := rtl
CHECK_CORNERS := SS TT FF
CHECK_MODES   := func shift
OWN_CHECKS    := scan-shift xprop vt-mix grid-share clock-tree layers lef-gds liberty-ports handoff-sdc

.PHONY: own-checks $(OWN_CHECKS)

scan-shift:
	SIMULATOR_COMMAND="$(SHIFT_SIMULATOR)" scripts/scan_shift.py $(NETLIST) --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --work $(CHECKS_DIR)/scan_shift

xprop:
	SIMULATOR_COMMAND="$(XPROP_SIMULATOR)" scripts/xprop.sh $(RTL_DIR)

vt-mix:
	@$(call check_run,scripts/vt_mix.tcl,$(CHECKS_DIR)/vt_mix.log,CHECK_DB=$(DB))

grid-share:
	@$(call check_run,scripts/grid_share.tcl,$(CHECKS_DIR)/grid_share.log,CHECK_DB=$(DB))

# Every corner and mode runs, and any failure fails the target
clock-tree:
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    $(call check_run,scripts/clock_tree.tcl,$(CHECKS_DIR)/clock_tree/$$corner-$$mode.log,CHECK_DB=$(DB) \
	      CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_WORK=$(CHECKS_DIR)/clock_tree CHECK_SPEF=$(SPEF)) \
	      || failed=1; \
	  done; \
	done; \
	exit $$failed

layers:
	scripts/layers.py $(DEF)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

PYTHON_EXE     ?= python3
NLDM           := $(PLATFORM)/lib/NLDM
TYPICAL_LIBS   := $(addprefix $(NLDM)/, asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
                  asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz \
                  asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz \
                  asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz fakeram_256x64.lib \
                  $(if $(GRADE),asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz \
                    asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz))
SIGNOFF_TIMING := $(SIGNOFF_DIR)/$(NAME)/timing/func
VIEW_CORNERS   := SS:slow TT:typical FF:fast

# Port checks whose worst path the sign-off lists under the port. The setup
# of eq_crs_index1[5] is left out: its worst endpoint has a worse path from
# another port, so the sign-off's list never names it there.
LIBERTY_ARCS      := eq_crs_index1[5]:hold llr_ready:setup llr_ready:hold ahb_wdata[0]:setup \
                     ahb_wdata[0]:hold llr_valid:setup llr_valid:hold ahb_readyout:setup ahb_readyout:hold
LIBERTY_TOLERANCE := 5

lef-gds:
	$(PYTHON_EXE) scripts/lef_gds.py $(VIEWS_DIR)/dmap.lef $(LAYOUT_DIR)/final.gds $(DEF) \
	  $(PLATFORM)/KLayout/asap7.lyt

liberty-ports:
	@failed=0; \
	for pair in $(VIEW_CORNERS); do \
	  code=$${pair%%:*}; corner=$${pair#*:}; \
	  $(call check_run,scripts/reference_spread.tcl,$(CHECKS_DIR)/liberty_ports/$$code-spread.log,CHECK_CORNER=$$corner \
	    CHECK_TSV=$(SIGNOFF_TIMING)/$$code/sta.tsv CHECK_DB=$(DB) CHECK_SPEF=$(SPEF) \
	    CHECK_OUT=$(CHECKS_DIR)/liberty_ports/$$code-spread.txt) || { failed=1; continue; }; \
	  $(call check_run,scripts/liberty_ports.tcl,$(CHECKS_DIR)/liberty_ports/$$code.log,CHECK_CORNER=$$code \
	    CHECK_LIB=$(VIEWS_DIR)/dmap_$$corner.lib CHECK_DRIVER_LIB=$(NLDM)/asap7sc7p5t_INVBUF_RVT_$${code}_nldm_220122.lib.gz \
	    CHECK_LEFS="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(VIEWS_DIR)/dmap.lef" CHECK_NETLIST=$(NETLIST) \
	    CHECK_TSV=$(SIGNOFF_TIMING)/$$code/sta.tsv CHECK_WORK=$(CHECKS_DIR)/liberty_ports \
	    CHECK_ARCS='$(LIBERTY_ARCS)' CHECK_TOLERANCE=$(LIBERTY_TOLERANCE) \
	    CHECK_SPREAD=$(CHECKS_DIR)/liberty_ports/$$code-spread.txt) || failed=1; \
	done; \
	exit $$failed

handoff-sdc:
	@failed=0; \
	for mode in $(MODES); do \
	  $(call check_run,scripts/read_handoff_sdc.tcl,$(CHECKS_DIR)/read_handoff_sdc/$$mode.log, \
	    CHECK_SDC=$(VIEWS_DIR)/dmap_$$mode.sdc CHECK_NETLIST=$(NETLIST) CHECK_LIBS="$(TYPICAL_LIBS)" \
	    CHECK_LEFS="$(GDS_LEFS)",$(CHECK_TIMER)) || failed=1; \
	done; \
	exit $$failed

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Setup slack of the llr_ready cones at SS: every end from the port, and
# the credit counter and eq_ready from any start. A placed layout (no SPEF)
# is timed on estimates: make cone-slack CONE_DEF=<DEF> [CONE_SPEF=<SPEF>]
CONE_DEF  := $(DEF)
CONE_SPEF := $(SPEF)
CONE_OUT  := $(CHECKS_DIR)/cone_slack/$(basename $(notdir $(CONE_DEF))).tsv

.PHONY: cone-slack

cone-slack: $(SEQUENTIAL_SS)
	@$(call check_run,scripts/cone_slack.tcl,$(CONE_OUT:.tsv=.log),CHECK_DEF=$(CONE_DEF) CHECK_SPEF=$(CONE_SPEF) \
	  CHECK_VIEWS=$(GATE_VIEWS) CHECK_OUT=$(CONE_OUT),$(CHECK_TIMER))

# ----------------------------------------------------------------------------
# Timing exceptions
# ----------------------------------------------------------------------------

# The exception tables of the integration notes, from the final layout at SS.
# EXCEPTIONS_RUN names the layout in the banner of the generated file.
EXCEPTIONS_DIR         := $(CHECKS_DIR)/exceptions
EXCEPTIONS_CONSTRAINTS := constraints
EXCEPTIONS_SPEF        := $(SPEF)
EXCEPTIONS_RUN         := the layout in $(LAYOUT_DIR)
EXCEPTIONS_RST         := doc/exceptions.rst
EXCEPTIONS_TABLE       := 9
EXCEPTIONS_LIBS        := $(filter-out %/$(notdir $(SEQUENTIAL_SS)),$(SLOW_LIBS)) $(SEQUENTIAL_SS)

.PHONY: exceptions

exceptions: $(SEQUENTIAL_SS)
	@[ -z "$(GRADE)" ] || { echo "exceptions: the tables are written for the released grade only"; exit 1; }
	@rm -f $(foreach mode,$(MODES),$(EXCEPTIONS_DIR)/$(mode).tsv)
	@failed=0; \
	for mode in $(MODES); do \
	  $(call check_run,scripts/exceptions.tcl,$(EXCEPTIONS_DIR)/$$mode.log,CHECK_MODE=$$mode \
	    CHECK_SDC=$(EXCEPTIONS_CONSTRAINTS)/dmap_$$mode.sdc CHECK_DEF=$(DEF) CHECK_SPEF=$(EXCEPTIONS_SPEF) \
	    CHECK_LEFS="$(GDS_LEFS)" CHECK_LIBS="$(EXCEPTIONS_LIBS)" CHECK_OUT=$(EXCEPTIONS_DIR)/$$mode.tsv,$(CHECK_TIMER)) \
	    || failed=1; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	$(call check_run,scripts/exceptions_table.tcl,$(EXCEPTIONS_DIR)/table.log, \
	  CHECK_TSVS="$(foreach mode,$(MODES),$(EXCEPTIONS_DIR)/$(mode).tsv)" CHECK_RST=$(EXCEPTIONS_RST) \
	  CHECK_RUN="$(EXCEPTIONS_RUN)" CHECK_FIRST_TABLE=$(EXCEPTIONS_TABLE),$(CHECK_TIMER))

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The whole run needs about 36 GB at four cores on this design. RECORD=1
# has it write its figures into runs/signoff.csv, to be committed.
SIGNOFF_FULL := signoff run $(CONFIG) -j 4 $(if $(RECORD),--record)

# Layout from the committed files, the sign-off command, then the own checks;
# both always run, and either failing fails the target. The supply sources
# that sign-off reads must be the strap ends of this layout.
signoff:
	$(MAKE) layout
	scripts/supply_sources.py --check $(DEF) $(CONFIG)
	@status=0; \
	$(SIGNOFF_FULL) --out $(SIGNOFF_DIR)/$(NAME) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# The tables of one sign-off output, by default the last whole run:
# make worst-paths WORST_FROM=<output folder> WORST_RUN=<run name>
WORST_FROM  := $(SIGNOFF_DIR)/$(NAME)
WORST_RUN   :=
WORST_PATHS := runs/worst_paths$(LEVEL).rst

# Tables of make cone-slack, each as LABEL=TSV (placed=..., final=...), the final layout last
WORST_CONES :=

.PHONY: worst-paths

worst-paths:
	scripts/worst_paths.py $(WORST_FROM) $(WORST_PATHS) $(if $(WORST_RUN),--run "$(WORST_RUN)") \
	  $(addprefix --cones ,$(WORST_CONES))

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean:
	rm -rf $(PLATFORM) $(SYNTH_DIR) $(LAYOUT_DIR) $(VIEWS_DIR) $(EQUIV_DIR) $(STAMPS) $(STAGE_STAMPS)
