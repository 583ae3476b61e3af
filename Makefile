FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
PYTHON_EXE ?= python3

# Stage that the slice views are written from. The top can start early from a
# placed slice with SLICE_VIEWS_FROM=4_place.
SLICE_VIEWS_FROM ?= 7_final

export FLOW_HOME THREADS
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR ?= /tmp
# The layout pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: FORCE check-floorplan check-floorplan-bad slice-views

# DESIGN INPUTS
RTL_COMMON := rtl/tsr_pkg.sv $(sort $(wildcard rtl/lib/*.sv) $(wildcard rtl/sram/*.sv))
RTL_tsr_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_tsr_top := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv))

SDC_tsr_slice := constraints/tsr_slice_func.sdc constraints/tsr_slice_common.sdc
SDC_tsr_top := constraints/tsr_top_func.sdc constraints/tsr_top_common.sdc

SLICE_VIEWS := $(BUILD)/tsr_slice/views
VIEWS_tsr_slice :=
VIEWS_tsr_top := $(SLICE_VIEWS)/tsr_slice.lef $(SLICE_VIEWS)/tsr_slice_slow.lib $(SLICE_VIEWS)/tsr_slice_fast.lib

FLOW_COMMON = flow/settings.tcl flow/$*.tcl
OPENROAD_COMMON = $(FLOW_COMMON) flow/load.tcl flow/report.tcl $(SDC_$*) $(VIEWS_$*)

# STAGE INPUTS
SYNTH_INPUTS = $(FLOW_COMMON) flow/synth.tcl $(RTL_$*)
FLOORPLAN_INPUTS = $(OPENROAD_COMMON) flow/floorplan.tcl flow/$*_floorplan.tcl flow/scan.tcl \
  $(BUILD)/$*/1_synth.v
PDN_INPUTS = $(OPENROAD_COMMON) flow/pdn.tcl flow/$*_pdn.tcl $(BUILD)/$*/2_floorplan.odb
PLACE_INPUTS = $(OPENROAD_COMMON) flow/place.tcl flow/scan.tcl flow/$*_floorplan.tcl $(BUILD)/$*/3_pdn.odb
VIEWS_INPUTS = $(OPENROAD_COMMON) flow/views.tcl $(BUILD)/$*/$(SLICE_VIEWS_FROM).odb

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, never for a newer
# date alone: the stamp holds their hashes and is rewritten only when they differ.
define update_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS) $(STAMP_NOTE)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%/stamps/synth: $$(SYNTH_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/floorplan: $$(FLOORPLAN_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/pdn: $$(PDN_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/place: $$(PLACE_INPUTS) FORCE
	$(update_stamp)
# The note is private, so the stamps of the stages below the views keep their own content.
$(BUILD)/%/stamps/views: private STAMP_NOTE = views from $(SLICE_VIEWS_FROM)
$(BUILD)/%/stamps/views: $$(VIEWS_INPUTS) FORCE
	$(update_stamp)

# TOOLS
level_env = LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) SDC_FILE=$(CURDIR)/$(firstword $(SDC_$(1))) \
  BLOCK_VIEWS=$(abspath $(SLICE_VIEWS)) PYTHON_EXE=$(PYTHON_EXE)
stage_env = $(call level_env,$*)
run_openroad = @mkdir -p $(BUILD)/$*/logs && $(stage_env) openroad -no_init -no_splash -threads $(THREADS) \
  -exit flow/$(1).tcl > $(BUILD)/$*/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$*/logs/$(2).log; exit 1; }

# STAGES
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(BUILD)/$*/logs
	$(stage_env) RTL_FILES="$(RTL_$*)" yosys -q -l $(BUILD)/$*/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call run_openroad,floorplan,2_floorplan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/pdn
	$(call run_openroad,pdn,3_pdn)

$(BUILD)/%/4_place.odb: $(BUILD)/%/stamps/place
	$(call run_openroad,place,4_place)

# HARDENED SLICE VIEWS
# Each corner's timing model is written in a session of its own.
$(SLICE_VIEWS)/tsr_slice.lef: $(BUILD)/tsr_slice/stamps/views
	@mkdir -p $(BUILD)/tsr_slice/logs
	@for corner in slow typ fast; do \
	  $(call level_env,tsr_slice) VIEWS_CORNER=$$corner VIEWS_FROM=$(SLICE_VIEWS_FROM) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/views.tcl \
	    > $(BUILD)/tsr_slice/logs/views_$$corner.log 2>&1 || { tail -30 $(BUILD)/tsr_slice/logs/views_$$corner.log; exit 1; }; \
	done
$(SLICE_VIEWS)/tsr_slice_slow.lib $(SLICE_VIEWS)/tsr_slice_typ.lib $(SLICE_VIEWS)/tsr_slice_fast.lib: $(SLICE_VIEWS)/tsr_slice.lef ;

# TARGETS
LEVELS := slice top
slice-%: $(BUILD)/tsr_slice/$$(STAGE_FILE_$$*) ;
top-%: $(BUILD)/tsr_top/$$(STAGE_FILE_$$*) ;
STAGE_FILE_synth := 1_synth.v
STAGE_FILE_floorplan := 2_floorplan.odb
STAGE_FILE_pdn := 3_pdn.odb
STAGE_FILE_place := 4_place.odb
slice-views: $(SLICE_VIEWS)/tsr_slice.lef

LEVEL ?= tsr_slice
CHECK_DB ?= $(BUILD)/$(LEVEL)/4_place.odb
check-floorplan: $(CHECK_DB)
	$(call level_env,$(LEVEL)) CHECK_DB=$(abspath $(CHECK_DB)) LIMITS_FILE=signoff/$(LEVEL).limits.toml openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl

# The check must fail on a spoiled copy of the placed slice, naming each fault.
BAD_DB := $(BUILD)/tsr_slice/check_floorplan_bad.odb
check-floorplan-bad: $(BUILD)/tsr_slice/4_place.odb
	GOOD_DB=$< BAD_DB=$(BAD_DB) openroad -no_init -no_splash -exit tests/cases/check_floorplan_bad.tcl \
	  > $(BUILD)/tsr_slice/logs/check_floorplan_bad.log 2>&1
	@if $(MAKE) --no-print-directory check-floorplan LEVEL=tsr_slice CHECK_DB=$(BAD_DB) \
	  > $(BUILD)/tsr_slice/logs/check_floorplan_bad.out 2>&1; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/tsr_slice/logs/check_floorplan_bad.out || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/check_floorplan_bad.expected
	@echo "check_floorplan failed the spoiled floorplan as expected"

.PRECIOUS: $(BUILD)/%/stamps/synth $(BUILD)/%/stamps/floorplan $(BUILD)/%/stamps/pdn $(BUILD)/%/stamps/place
.PRECIOUS: $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_place.odb

include ci.mk

# PEAK POWER ESTIMATE
# Same activity on every net of the placed level, for sizing the grid.
power-estimate: $(BUILD)/$(LEVEL)/4_place.odb
	$(call level_env,$(LEVEL)) openroad -no_init -no_splash -threads $(THREADS) -exit flow/power_estimate.tcl \
	  > $(BUILD)/$(LEVEL)/logs/power_estimate.log 2>&1
	@cat $(BUILD)/$(LEVEL)/reports/power_estimate.txt
