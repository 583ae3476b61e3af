FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
PYTHON_EXE ?= python3

# Stage that the slice views are written from. The top can start early from a
# placed slice with SLICE_VIEWS_FROM=4_place.
SLICE_VIEWS_FROM ?= 7_final

# THREADS_<level>_<stage> sets one stage's thread count apart from THREADS,
# for example THREADS_tsr_slice_place=6. Results differ with the count, so
# the stamp records it and a stage reruns when it changes.
stage_threads = $(or $(THREADS_$(1)_$(2)),$(THREADS))

export FLOW_HOME THREADS
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR ?= /tmp
# The layout pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: FORCE check-floorplan check-floorplan-bad slice-views top-views slice-handoff top-handoff handoff

# DESIGN INPUTS
RTL_COMMON := rtl/tsr_pkg.sv $(sort $(wildcard rtl/lib/*.sv) $(wildcard rtl/sram/*.sv))
RTL_tsr_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_tsr_top := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv))

SDC_tsr_slice := constraints/tsr_slice_func.sdc constraints/tsr_slice_common.sdc
SDC_tsr_top := constraints/tsr_top_func.sdc constraints/tsr_top_common.sdc

SLICE_VIEWS := $(BUILD)/tsr_slice/views
VIEWS_tsr_slice :=
VIEWS_tsr_top := $(SLICE_VIEWS)/tsr_slice.lef $(SLICE_VIEWS)/tsr_slice_slow.lib $(SLICE_VIEWS)/tsr_slice_fast.lib
# The slice registers' mean clock arrival behind its clock pin, by corner,
# against which the top's tree and ECO balance each slice's clock pin.
BLOCK_CLOCKS_tsr_slice :=
BLOCK_CLOCKS_tsr_top := flow/block_clock.tcl $(SLICE_VIEWS)/tsr_slice_slow.clock $(SLICE_VIEWS)/tsr_slice_fast.clock

FLOW_COMMON = flow/settings.tcl flow/$*.tcl
OPENROAD_COMMON = $(FLOW_COMMON) flow/load.tcl flow/report.tcl $(SDC_$*) $(VIEWS_$*)

# STAGE INPUTS
SYNTH_INPUTS = $(FLOW_COMMON) flow/synth.tcl $(RTL_$*)
FLOORPLAN_INPUTS = $(OPENROAD_COMMON) flow/floorplan.tcl flow/$*_floorplan.tcl flow/scan.tcl \
  $(BUILD)/$*/1_synth.v
PDN_INPUTS = $(OPENROAD_COMMON) flow/pdn.tcl flow/$*_pdn.tcl $(BUILD)/$*/2_floorplan.odb
PLACE_INPUTS = $(OPENROAD_COMMON) flow/place.tcl flow/scan.tcl flow/$*_floorplan.tcl $(BUILD)/$*/3_pdn.odb
CTS_INPUTS = $(OPENROAD_COMMON) flow/cts.tcl $(wildcard flow/$*_cts.tcl) $(BLOCK_CLOCKS_$*) $(BUILD)/$*/4_place.odb
ROUTE_INPUTS = $(OPENROAD_COMMON) flow/legalize.tcl flow/route.tcl $(BUILD)/$*/5_cts.odb
ECO_INPUTS = $(OPENROAD_COMMON) flow/legalize.tcl flow/eco.tcl flow/eco_buffers.tcl $(BLOCK_CLOCKS_$*) \
  $(BUILD)/$*/6_route.odb
FINAL_INPUTS = $(OPENROAD_COMMON) flow/finish.tcl flow/gds.py $(BUILD)/$*/6_route_eco.odb $(BLOCK_GDS_$*)
VIEWS_INPUTS = $(OPENROAD_COMMON) flow/views.tcl $(BUILD)/$*/$(VIEWS_FROM_$*).odb

# The top's layout takes in the slice's.
BLOCK_GDS_tsr_slice :=
BLOCK_GDS_tsr_top := $(BUILD)/tsr_slice/7_final.gds
VIEWS_FROM_tsr_slice = $(SLICE_VIEWS_FROM)
VIEWS_FROM_tsr_top := 7_final

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, never for a newer
# date alone: the stamp holds their hashes and is rewritten only when they differ.
# Two makes may renew one stamp at once (make signoff builds the slice and the
# top side by side), so each writes its own temporary file.
# Paths in it name the build folder as build/, so that a copy of a level in
# another build folder keeps its stamps.
define update_stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^) | sed 's| $(BUILD)/| build/|'; \
  echo "threads $(call stage_threads,$*,$(@F)) $(STAMP_NOTE)"; } > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/%/stamps/synth: $$(SYNTH_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/floorplan: $$(FLOORPLAN_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/pdn: $$(PDN_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/place: $$(PLACE_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/cts: $$(CTS_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/route: $$(ROUTE_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/eco: $$(ECO_INPUTS) FORCE
	$(update_stamp)
$(BUILD)/%/stamps/final: $$(FINAL_INPUTS) FORCE
	$(update_stamp)
# The note is private, so the stamps of the stages below the views keep their own content.
$(BUILD)/%/stamps/views: private STAMP_NOTE = views from $(VIEWS_FROM_$*)
$(BUILD)/%/stamps/views: $$(VIEWS_INPUTS) FORCE
	$(update_stamp)

# TOOLS
level_env = LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) SDC_FILE=$(CURDIR)/$(firstword $(SDC_$(1))) \
  BLOCK_VIEWS=$(abspath $(SLICE_VIEWS)) PYTHON_EXE=$(PYTHON_EXE)
stage_env = $(call level_env,$*)
# A failed stage removes its target, which .PRECIOUS would keep: in run 44
# the slice's final stage ran on a database that its failed ECO had saved.
run_openroad = @mkdir -p $(BUILD)/$*/logs && THREADS=$(call stage_threads,$*,$(3)) $(stage_env) \
  openroad -no_init -no_splash -threads $(call stage_threads,$*,$(3)) \
  -exit flow/$(1).tcl > $(BUILD)/$*/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$*/logs/$(2).log; rm -f $@; exit 1; }

# STAGES
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(BUILD)/$*/logs
	THREADS=$(call stage_threads,$*,synth) $(stage_env) RTL_FILES="$(RTL_$*)" yosys -q -l $(BUILD)/$*/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call run_openroad,floorplan,2_floorplan,floorplan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/pdn
	$(call run_openroad,pdn,3_pdn,pdn)

$(BUILD)/%/4_place.odb: $(BUILD)/%/stamps/place
	$(call run_openroad,place,4_place,place)

$(BUILD)/%/5_cts.odb: $(BUILD)/%/stamps/cts
	$(call run_openroad,cts,5_cts,cts)

# The route stage's extraction is read by the ECO stage.
$(BUILD)/%/6_route.odb: $(BUILD)/%/stamps/route
	$(call run_openroad,route,6_route,route)
$(BUILD)/%/6_route.spef: $(BUILD)/%/6_route.odb ;

# An ECO that is rejected copies 6_route.odb, and the copy keeps that file's
# date, older than the stamp; the touch dates the result to its own run. The
# buffers for what its new wires leave are added in a session of their own.
$(BUILD)/%/6_route_eco.odb: $(BUILD)/%/stamps/eco $(BUILD)/%/6_route.spef
	$(call run_openroad,eco,6_route_eco,eco)
	$(call run_openroad,eco_buffers,6_route_eco_buffers,eco)
	@touch $@

FINAL_FILES = 7_final.gds 7_final.v 7_final.sdc 7_final.slow.spef 7_final.typ.spef 7_final.fast.spef
$(BUILD)/%/7_final.odb: $(BUILD)/%/stamps/final
	$(call run_openroad,finish,7_final,final)
$(addprefix $(BUILD)/%/,$(FINAL_FILES)): $(BUILD)/%/7_final.odb ;

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own.
define write_views
@mkdir -p $(BUILD)/$(1)/logs
@for corner in slow typ fast; do \
  THREADS=$(call stage_threads,$(1),views) $(call level_env,$(1)) VIEWS_CORNER=$$corner VIEWS_FROM=$(VIEWS_FROM_$(1)) \
    openroad -no_init -no_splash -threads $(call stage_threads,$(1),views) -exit flow/views.tcl \
    > $(BUILD)/$(1)/logs/views_$$corner.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/views_$$corner.log; exit 1; }; \
done
endef

$(SLICE_VIEWS)/tsr_slice.lef: $(BUILD)/tsr_slice/stamps/views
	$(call write_views,tsr_slice)
$(SLICE_VIEWS)/tsr_slice_slow.lib $(SLICE_VIEWS)/tsr_slice_typ.lib $(SLICE_VIEWS)/tsr_slice_fast.lib: $(SLICE_VIEWS)/tsr_slice.lef ;
$(addprefix $(SLICE_VIEWS)/tsr_slice_,slow.clock typ.clock fast.clock): $(SLICE_VIEWS)/tsr_slice.lef ;

TOP_VIEWS := $(BUILD)/tsr_top/views
$(TOP_VIEWS)/tsr_top.lef: $(BUILD)/tsr_top/stamps/views
	$(call write_views,tsr_top)

$(addprefix $(TOP_VIEWS)/tsr_top_,slow.lib typ.lib fast.lib): $(TOP_VIEWS)/tsr_top.lef ;

# HAND-OFF CONSTRAINTS
# Each mode's SDC is written from that mode's constraints on the final
# database and read back in a session of its own. It takes its final name only
# when the port delays, their reference pins and the compared slacks read back
# alike. 7_final.sdc holds the flow's func timing with the test pins free, so
# it is not handed off.
BLOCK_FILES_tsr_slice :=
BLOCK_FILES_tsr_top := $(SLICE_VIEWS)/tsr_slice.lef $(addprefix $(SLICE_VIEWS)/tsr_slice_,slow.lib typ.lib fast.lib)
HANDOFF_SDC_INPUTS = flow/settings.tcl flow/$*.tcl flow/load.tcl flow/report.tcl flow/handoff_sdc.tcl \
  constraints/$*_common.sdc $(BLOCK_FILES_$*) $(BUILD)/$*/7_final.odb \
  $(addprefix $(BUILD)/$*/7_final.,slow.spef typ.spef fast.spef)

define write_handoff_sdc
@mkdir -p $(BUILD)/$(1)/logs
@for step in write check; do \
  THREADS=$(call stage_threads,$(1),handoff) $(call level_env,$(1)) SDC_FILE=$(CURDIR)/constraints/$(1)_$(2).sdc \
    HANDOFF_MODE=$(2) HANDOFF_STEP=$$step openroad -no_init -no_splash -threads $(call stage_threads,$(1),handoff) \
    -exit flow/handoff_sdc.tcl > $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$$step.log 2>&1 \
    || { tail -30 $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$$step.log; exit 1; }; \
done
endef

$(BUILD)/%/7_final.func.sdc: $$(HANDOFF_SDC_INPUTS) constraints/$$*_func.sdc
	$(call write_handoff_sdc,$*,func)
$(BUILD)/%/7_final.shift.sdc: $$(HANDOFF_SDC_INPUTS) constraints/$$*_shift.sdc
	$(call write_handoff_sdc,$*,shift)

# GDS, netlist and SPEF per corner come from the final stage, the SDC of
# each mode from the step above, the abstract and the timing models from the
# views.
HANDOFF_FILES := 7_final.gds 7_final.v 7_final.func.sdc 7_final.shift.sdc \
  7_final.slow.spef 7_final.typ.spef 7_final.fast.spef
HANDOFF_tsr_slice := $(addprefix $(BUILD)/tsr_slice/,$(HANDOFF_FILES)) $(SLICE_VIEWS)/tsr_slice.lef \
  $(addprefix $(SLICE_VIEWS)/tsr_slice_,slow.lib typ.lib fast.lib)
HANDOFF_tsr_top := $(addprefix $(BUILD)/tsr_top/,$(HANDOFF_FILES)) $(TOP_VIEWS)/tsr_top.lef \
  $(addprefix $(TOP_VIEWS)/tsr_top_,slow.lib typ.lib fast.lib)

# TARGETS
LEVELS := slice top
slice-%: $(BUILD)/tsr_slice/$$(STAGE_FILE_$$*) ;
top-%: $(BUILD)/tsr_top/$$(STAGE_FILE_$$*) ;
STAGE_FILE_synth := 1_synth.v
STAGE_FILE_floorplan := 2_floorplan.odb
STAGE_FILE_pdn := 3_pdn.odb
STAGE_FILE_place := 4_place.odb
STAGE_FILE_cts := 5_cts.odb
STAGE_FILE_route := 6_route.odb
STAGE_FILE_eco := 6_route_eco.odb
STAGE_FILE_final := 7_final.odb
slice-views: $(SLICE_VIEWS)/tsr_slice.lef
top-views: $(TOP_VIEWS)/tsr_top.lef
slice-handoff: $(HANDOFF_tsr_slice)
top-handoff: $(HANDOFF_tsr_top)
handoff: slice-handoff top-handoff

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
.PRECIOUS: $(BUILD)/%/stamps/cts $(BUILD)/%/stamps/route $(BUILD)/%/stamps/eco $(BUILD)/%/stamps/final
.PRECIOUS: $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_place.odb
.PRECIOUS: $(BUILD)/%/5_cts.odb $(BUILD)/%/6_route.odb $(BUILD)/%/6_route.spef $(BUILD)/%/6_route_eco.odb
.PRECIOUS: $(BUILD)/%/7_final.odb $(addprefix $(BUILD)/%/,$(FINAL_FILES))

include ci.mk
include signoff.mk

# PEAK POWER ESTIMATE
# Same activity on every net of the placed level, for sizing the grid.
power-estimate: $(BUILD)/$(LEVEL)/4_place.odb
	$(call level_env,$(LEVEL)) openroad -no_init -no_splash -threads $(THREADS) -exit flow/power_estimate.tcl \
	  > $(BUILD)/$(LEVEL)/logs/power_estimate.log 2>&1
	@cat $(BUILD)/$(LEVEL)/reports/power_estimate.txt
