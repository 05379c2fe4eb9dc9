# ============================================================================
# Makefile    Implementation flow of tonopah_sre
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
.DELETE_ON_ERROR:

export THREADS ?= 4
export FLOW_DIR ?= build/flow
LIB_DIR        ?= build/lib
STAMPS          = $(FLOW_DIR)/stamps
LOGS            = $(FLOW_DIR)/logs

include flow/settings.mk
-include $(LIB_DIR)/libs.mk

export SS_LIB_FILES SC_LEF_FILES
export SYNTH_RTL    ?= $(sort $(wildcard rtl/*.sv))
export FLOW_SDC     ?= constraints/flow.sdc
PICTURE            ?= runs/5_repair.png
PYTHON_EXE         ?= python3

# Liberty subsets of the restricted SS views
vt_views = $(foreach file,$(SS_LIB_FILES),$(if $(findstring _$(1)_SS_,$(file)),$(file)))
export SYNTH_LIBERTY      = $(filter-out %_SEQ_SLVT_SS_nldm_220123.lib, \
                              $(foreach vt,$(SYNTH_VT),$(call vt_views,$(vt))))
export SYNTH_SEQ_LIBERTY  = $(filter %_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib,$(SS_LIB_FILES))

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit
STAMP    := flow/stamp.sh
TOOLS    := "$(shell $(YOSYS) -V)" "$(shell openroad -version 2>/dev/null)"

# A stage's stamp holds the values of the settings that it reads.
values = $(foreach name,$(1),"$(name)=$($(name))")

# Each stage logs its wall time beside its log.
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

.PHONY: all lib synth floorplan scan place repair cts grt route fill eco views signoff \
        ci ci-tests ci-signoff ci-flow ci-early check-place clean FORCE

all: repair

# ----------------------------------------------------------------------------
# Library restriction
# ----------------------------------------------------------------------------

lib: $(LIB_DIR)/libs.mk

$(LIB_DIR).sum: FORCE
	@$(STAMP) $@ flow/restrict_library.py -- $(PLATFORM_DIR) $(abspath $(LIB_DIR))

$(LIB_DIR)/libs.mk: $(LIB_DIR).sum
	$(call run_stage,0_lib,python3 flow/restrict_library.py --out $(LIB_DIR))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.v

SYNTH_SETTINGS = DESIGN_TOP SYNTH_VT SYNTH_DELAY_PS SYNTH_ADDER SYNTH_CLOCK_GATE SYNTH_GATE_MIN_FLOPS \
                 SYNTH_DONT_USE SYNTH_TIE_HI SYNTH_TIE_LO ABC_DRIVER_CELL ABC_LOAD_FF

$(STAMPS)/synth.sum: $(LIB_DIR)/libs.mk FORCE
	@$(STAMP) $@ flow/synth.tcl $(LIB_DIR)/libs.mk $(SYNTH_RTL) $(MACRO_LIBERTY) \
	  -- $(TOOLS) $(call values,$(SYNTH_SETTINGS))

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.sum
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)
	@cat $(FLOW_DIR)/1_synth_units.txt

# ----------------------------------------------------------------------------
# Floorplan, scan swap, placement and repair
# ----------------------------------------------------------------------------

SDC_INPUTS    ?= $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))func.sdc)
VIEW_INPUTS    = flow/common.tcl $(LIB_DIR)/libs.mk $(MACRO_LEF) $(MACRO_LIBERTY)
ROUTE_INPUTS   = $(VIEW_INPUTS) $(SDC_INPUTS)

COMMON_SETTINGS    = DESIGN_TOP PLATFORM_DIR TECH_LEF MACRO_CELLS PLACE_SITE \
                     CLOCK_WIRE_LAYER MAX_FANOUT THREADS
FLOORPLAN_SETTINGS = DIE_SIZE_UM CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SCAN_FLOP FLOP_PATTERN \
                     MACRO_HALO_X MACRO_HALO_Y MACRO_PIN_KEEPOUT MACRO_PIN_STRIP ACC_CHANNEL FFT_CHANNEL \
                     FFT_STACK_GAP TAP_STRIP ACC_STRIP PIN_LAYERS_NS PIN_LAYERS_EW \
                     TAP_CELL M9_WIDTH M9_PITCH
SCAN_SETTINGS      = SCAN_EXCLUDE
PLACE_SETTINGS     = PLACE_DENSITY MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER UNIT_GATE_PATTERN \
                     SCAN_CHAINS SCAN_DOMAIN_CHAINS
REPAIR_SETTINGS    = SETUP_MARGIN_PS MACRO_PIN_BUFFER MACRO_PIN_BUFFER_OFFSET_UM

floorplan: $(FLOW_DIR)/2_floorplan.odb
scan:      $(FLOW_DIR)/3_scan.odb
place:     $(FLOW_DIR)/4_place.odb
repair:    $(FLOW_DIR)/5_repair.odb

$(STAMPS)/floorplan.sum: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ flow/floorplan.tcl $(VIEW_INPUTS) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(STAMPS)/scan.sum: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/scan.tcl $(ROUTE_INPUTS) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(SCAN_SETTINGS))

$(FLOW_DIR)/3_scan.odb: $(STAMPS)/scan.sum
	$(call run_stage,3_scan,$(OPENROAD) flow/scan.tcl)

$(STAMPS)/place.sum: $(FLOW_DIR)/3_scan.odb FORCE
	@$(STAMP) $@ flow/place.tcl $(ROUTE_INPUTS) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(PLACE_SETTINGS))

$(FLOW_DIR)/4_place.odb: $(STAMPS)/place.sum
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)

$(STAMPS)/repair.sum: $(FLOW_DIR)/4_place.odb FORCE
	@$(STAMP) $@ flow/repair.tcl flow/picture.py $(ROUTE_INPUTS) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(REPAIR_SETTINGS))

$(FLOW_DIR)/5_repair.odb: $(STAMPS)/repair.sum
	$(call run_stage,5_repair,$(OPENROAD) flow/repair.tcl)
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/5_repair.def $(PICTURE) \
	  $(SC_LEF_FILES) $(MACRO_LEF)

# ----------------------------------------------------------------------------
# Clock tree, routing, fill and ECO
# ----------------------------------------------------------------------------

export FF_LIB_FILES

LATE_INPUTS     = $(ROUTE_INPUTS) flow/corners.tcl
CTS_SETTINGS    = UNIT_GATE_PATTERN CTS_BUFFERS CTS_ROOT_BUFFER SETUP_MARGIN_PS HOLD_MARGIN_PS \
                  HOLD_SCAN_MARGIN_PS CLOCK_PORTS CLOCK_SLEW_PS CLOCK_LEAF_SPAN_UM CLOCK_LEAF_FANOUT CLOCK_LEAF_BUFFER \
                  PORT_TRIM_PCT PORT_TRIM_SKIP PORT_TRIM_BUFFER PORT_LATE_BUFFERS SLEW_MARGIN_PCT
GRT_SETTINGS    = MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS \
                  SETUP_MARGIN_PS GRT_HOLD_MARGIN_PS GRT_SCAN_HOLD_MARGIN_PS SLEW_MARGIN_PCT
ROUTE_SETTINGS  = MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS \
                  ROUTE_END_ITER ROUTE_REPAIR_ROUNDS ROUTE_REPAIR_HALO_UM
FILL_SETTINGS   = FILL_CELLS
ECO_SETTINGS    = RCX_RULES ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_PORT_PCT ECO_CLOCK_SLEW_PS ECO_REROUTE \
                  FILL_CELLS ROUTE_THREADS \
                  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER

cts:   $(FLOW_DIR)/6_cts.odb
grt:   $(FLOW_DIR)/7_grt.odb
route: $(FLOW_DIR)/8_route.odb
fill:  $(FLOW_DIR)/9_fill.odb
eco:   $(FLOW_DIR)/10_eco.odb

$(STAMPS)/cts.sum: $(FLOW_DIR)/5_repair.odb FORCE
	@$(STAMP) $@ flow/cts.tcl flow/ports.tcl flow/hold_margins.tcl $(LATE_INPUTS) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(CTS_SETTINGS))

$(FLOW_DIR)/6_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,6_cts,$(OPENROAD) flow/cts.tcl)

$(STAMPS)/grt.sum: $(FLOW_DIR)/6_cts.odb FORCE
	@$(STAMP) $@ flow/grt.tcl flow/hold_margins.tcl $(LATE_INPUTS) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(GRT_SETTINGS))

$(FLOW_DIR)/7_grt.odb: $(STAMPS)/grt.sum
	$(call run_stage,7_grt,$(OPENROAD) flow/grt.tcl)

$(STAMPS)/route.sum: $(FLOW_DIR)/7_grt.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/route_repair.tcl $(LATE_INPUTS) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(ROUTE_SETTINGS))

$(FLOW_DIR)/8_route.odb: $(STAMPS)/route.sum
	$(call run_stage,8_route,$(OPENROAD) flow/route.tcl)

$(STAMPS)/fill.sum: $(FLOW_DIR)/8_route.odb FORCE
	@$(STAMP) $@ flow/fill.tcl $(LATE_INPUTS) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(FILL_SETTINGS))

$(FLOW_DIR)/9_fill.odb: $(STAMPS)/fill.sum
	$(call run_stage,9_fill,$(OPENROAD) flow/fill.tcl)

$(STAMPS)/eco.sum: $(FLOW_DIR)/9_fill.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/ports.tcl flow/extract.tcl $(LATE_INPUTS) $(RCX_RULES) $< \
	  -- $(TOOLS) $(call values,$(COMMON_SETTINGS) $(ECO_SETTINGS))

$(FLOW_DIR)/10_eco.odb: $(STAMPS)/eco.sum
	$(call run_stage,10_extract,EXTRACT_ODB=$(FLOW_DIR)/9_fill.odb \
	  EXTRACT_SPEF=$(FLOW_DIR)/9_fill.spef $(OPENROAD) flow/extract.tcl)
	$(call run_stage,10_eco,$(OPENROAD) flow/eco.tcl)

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

export FINAL_DIR ?= build/final
LAYOUT_PICTURE   ?= runs/layout.png
PLATFORM_LEF      = $(TECH_LEF) $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
PLATFORM_GDS      = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
VIEW_SETTINGS     = RCX_RULES

views: $(FINAL_DIR)/tonopah_sre.gds

$(STAMPS)/views.sum: $(FLOW_DIR)/10_eco.odb FORCE
	@$(STAMP) $@ flow/views.tcl flow/timing_model.tcl flow/layout_picture.py $(LATE_INPUTS) \
	  constraints/func.sdc $(RCX_RULES) $< \
	  -- $(TOOLS) "$(shell klayout -v)" $(call values,$(COMMON_SETTINGS) $(VIEW_SETTINGS))

# The macros have no layout in the kit, so their cells stay empty in the GDS.
# The technology file's LEF paths count from the DEF's folder.
$(FINAL_DIR)/tonopah_sre.gds: $(STAMPS)/views.sum
	$(call run_stage,11_views,$(OPENROAD) flow/views.tcl)
	$(call run_stage,11_model_ss,VIEW_CORNER=slow $(OPENROAD) flow/timing_model.tcl)
	$(call run_stage,11_model_ff,VIEW_CORNER=fast $(OPENROAD) flow/timing_model.tcl)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FINAL_DIR)/tonopah_sre.lyt \
	  --lef-files $(PLATFORM_LEF) $(MACRO_LEF) --reference-dir $(FINAL_DIR)
	$(call run_stage,11_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL_DIR)/tonopah_sre.def \
	  -rd in_files="$(PLATFORM_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(FINAL_DIR)/tonopah_sre.gds -rd tech_file=$(FINAL_DIR)/tonopah_sre.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py)
	$(PYTHON_EXE) flow/layout_picture.py $(FINAL_DIR)/tonopah_sre.def $(FINAL_DIR)/tonopah_sre.lyt \
	  $(LAYOUT_PICTURE) $(MACRO_LEF)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT   ?= build/signoff/full
# --record writes the run's main figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS   = $(wildcard flow/checks.mk)

# The command and the project's own checks both run, and either failing fails
signoff: views
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(LOGS)/signoff.log || status=1; \
	if [ -n "$(OWN_CHECKS)" ]; then \
	  $(MAKE) --no-print-directory -f $(OWN_CHECKS) own-checks THREADS=$(THREADS) \
	    2>&1 | tee $(LOGS)/own_checks.log || status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# CI: tests, early sign-off groups and the flow through global placement
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/tonopah_sre.toml
SIGNOFF_OUT    ?= build/signoff
UNIT_TESTS     ?= fft front back control
CI_FIRST       ?= ci-signoff
CI_SOURCES     ?= ci-tests ci-proofs ci-units
CI_FLOW        ?= ci-flow ci-early ci-targets

.PHONY: ci ci-lane ci-tests ci-proofs ci-units ci-signoff ci-early ci-targets

# Sign-off's function groups run alone, since their mutant proofs give up
# after about a minute. The other checks of the sources and the flow then
# run side by side, each lane in its own order. Every step runs even after a
# failure, and the last line counts them.
ci: lib
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FIRST)" CI_LOG=$(SIGNOFF_OUT)/ci_first; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_SOURCES)" CI_LOG=$(SIGNOFF_OUT)/ci_sources \
	  > $(SIGNOFF_OUT)/ci_sources.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FLOW)" CI_LOG=$(SIGNOFF_OUT)/ci_flow \
	  > $(SIGNOFF_OUT)/ci_flow.log 2>&1; \
	wait; \
	cat $(SIGNOFF_OUT)/ci_sources.log $(SIGNOFF_OUT)/ci_flow.log; \
	passed=0; failed=0; \
	for lane in ci_first ci_sources ci_flow; do \
	  lane_passed=0; lane_failed=1; \
	  read lane_passed lane_failed < $(SIGNOFF_OUT)/$$lane.count; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane:
	@rm -f $(CI_LOG).count; passed=0; failed=0; \
	for step in $(CI_LANE); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_LOG).count

ci-tests:
	python3 -m pytest -q -p no:cacheprovider tests

# Equivalence of the mutants that no port or register can see, and the tone
# lane's range; each proof also has a task that must fail
ci-proofs:
	PROOF_DIR=build/proofs bash tests/proofs/run.sh

ci-units:
	@mkdir -p $(SIGNOFF_OUT)
	@for unit in $(UNIT_TESTS); do \
	  echo "== unit $$unit"; bash tests/unit/$$unit/run.sh > $(SIGNOFF_OUT)/unit_$$unit.log 2>&1 \
	    || { tail -20 $(SIGNOFF_OUT)/unit_$$unit.log; exit 1; }; \
	  tail -1 $(SIGNOFF_OUT)/unit_$$unit.log; \
	done

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci-flow: check-place

check-place: $(FLOW_DIR)/4_place.odb
	$(call run_stage,check_place,$(OPENROAD) flow/check_place.tcl)
	@tail -1 $(LOGS)/check_place.log

ci-early: $(FLOW_DIR)/5_repair.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_repair.odb --out $(SIGNOFF_OUT)/early

ci-targets: $(FLOW_DIR)/5_repair.odb
	python3 flow/check_targets.py $(FLOW_DIR)/5_repair.odb --starting $(FLOW_DIR)/3_scan.odb \
	  --scratch $(SIGNOFF_OUT)/targets

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_DIR) $(FINAL_DIR) $(LIB_DIR) $(LIB_DIR).sum

# ----------------------------------------------------------------------------
# A script of one's own in the flow's environment: make script SCRIPT=FILE
# ----------------------------------------------------------------------------

.PHONY: script
script:
	$(OPENROAD) $(SCRIPT)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# A finished build elsewhere is handed off as it stands with
# FINAL_DIR=... CHECK_DIR=... HANDOFF_VIEWS= , which keeps make views away
# from its stamps.
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_VIEWS   ?= views
CHECK_DIR       ?= build/checks
HANDOFF_COPIES   = $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .lef _ss.lib _ff.lib .v)
HANDOFF_SDC      = $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
HANDOFF_REPORTS  = $(HANDOFF_DIR)/$(DESIGN_TOP)_audit.txt $(HANDOFF_DIR)/$(DESIGN_TOP)_power.txt
POWER_REPORTS    = $(CHECK_DIR)/power/idle/report.json $(CHECK_DIR)/power/full/report.json

.PHONY: handoff readback

# The views are copied only when their content changed, and the rules of the
# final views stay out of the dependencies, so that an up-to-date build is
# not run again.
handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	@for suffix in .gds .lef _ss.lib _ff.lib .v; do \
	  cmp -s $(FINAL_DIR)/$(DESIGN_TOP)$$suffix $(HANDOFF_DIR)/$(DESIGN_TOP)$$suffix \
	    || cp -v $(FINAL_DIR)/$(DESIGN_TOP)$$suffix $(HANDOFF_DIR)/$(DESIGN_TOP)$$suffix; \
	done
	@# Both corners read one extraction, so one SPEF serves them
	@cmp -s $(FINAL_DIR)/$(DESIGN_TOP)_ss.spef $(HANDOFF_DIR)/$(DESIGN_TOP).spef \
	  || cp -v $(FINAL_DIR)/$(DESIGN_TOP)_ss.spef $(HANDOFF_DIR)/$(DESIGN_TOP).spef
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc flow/handoff.tcl flow/corners.tcl \
                                   $(FINAL_DIR)/$(DESIGN_TOP).odb $(FINAL_DIR)/$(DESIGN_TOP)_ss.spef
	@mkdir -p $(HANDOFF_WORK)
	FLOW_DIR=$(HANDOFF_WORK) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* \
	  $(OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_TOP)_audit.txt: $(HANDOFF_DIR)/$(DESIGN_TOP).v flow/handoff.py flow/audit_cells.py
	$(PYTHON_EXE) flow/handoff.py audit --handoff $(HANDOFF_DIR) --netlist $<

$(HANDOFF_DIR)/$(DESIGN_TOP)_power.txt: $(POWER_REPORTS) $(FINAL_DIR)/$(DESIGN_TOP).odb flow/handoff.py
	$(PYTHON_EXE) flow/handoff.py power --handoff $(HANDOFF_DIR) --power $(CHECK_DIR)/power \
	  --odb $(FINAL_DIR)/$(DESIGN_TOP).odb

$(POWER_REPORTS):
	@echo "handoff: no power report $@; the own check power-ratio writes it (make signoff)"
	@exit 1

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(DESIGN_TOP).spef $(HANDOFF_SDC) \
                             $(HANDOFF_REPORTS) FORCE
	$(PYTHON_EXE) flow/handoff.py manifest --handoff $(HANDOFF_DIR) --final $(FINAL_DIR)

readback: handoff
	$(PYTHON_EXE) flow/checks/readback.py $(HANDOFF_DIR) --block $(FINAL_DIR)/$(DESIGN_TOP).odb \
	  --tech-lef $(TECH_LEF) --ss-liberty $(SS_LIB_FILES) --ff-liberty $(FF_LIB_FILES) \
	  --macro-liberty $(MACRO_LIBERTY) --scratch $(HANDOFF_WORK)/readback
