# SIGN-OFF
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
CHECKS_DIR := $(SIGNOFF_DIR)/checks
SIGNOFF_JOBS ?= 4
# Extra options for signoff run, such as --record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=
CHECK_PYTHON ?= python3

FINAL_SLICE := $(BUILD)/tsr_slice/7_final.odb
FINAL_TOP := $(BUILD)/tsr_top/7_final.odb
SLICE_CHAINS := $(BUILD)/tsr_slice/reports/scan_chains.txt
TOP_CHAINS := $(BUILD)/tsr_top/reports/scan_chains.txt

.PHONY: signoff signoff-levels signoff-checks signoff-level-tsr_slice signoff-level-tsr_top

.PHONY: check-scan-slice check-scan-top check-reset-slice check-reset-top check-flat-timing check-clock-table
.PHONY: check-utilization-slice check-utilization-top check-grid check-clear-time
.PHONY: check-scan-bad check-reset-bad check-clear-time-bad

# One summary line: status, item, and the item's own result line.
define summary_line
printf '%-5s %-24s %s\n' "$(1)" "$(2)" "$(3)" >> $(SIGNOFF_SUMMARY); tail -1 $(SIGNOFF_SUMMARY)
endef

# Runs a make target or command as one item without stopping make. Its
# result is the lines of its log that match the pattern.
define signoff_item
@mkdir -p $(CHECKS_DIR)
@if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then status=PASS; else status=FAIL; fi; \
  result=$$(grep -E '$(3)' $(CHECKS_DIR)/$(1).log | paste -sd ';' -); \
  $(call summary_line,$$status,$(1),$${result:-no result; see $(CHECKS_DIR)/$(1).log})
endef

# Runs the sign-off of a level as one item. Only SIGNOFF PASS is a pass,
# since OPEN exits 0 with items still failing.
define signoff_level
@mkdir -p $(CHECKS_DIR)
@signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_FLAGS) > $(CHECKS_DIR)/signoff-$(1).log 2>&1; \
  verdict=$$(grep -E '^SIGNOFF ' $(CHECKS_DIR)/signoff-$(1).log | tail -1); \
  if [ "$$verdict" = "SIGNOFF PASS" ]; then status=PASS; else status=FAIL; fi; \
  $(call summary_line,$$status,signoff-$(1),$${verdict:-no verdict; see $(CHECKS_DIR)/signoff-$(1).log})
endef

# Every item runs even when an earlier one failed, and the target fails at
# the end if any item missed.
signoff:
	@rm -rf $(CHECKS_DIR) $(SIGNOFF_SUMMARY)
	@mkdir -p $(SIGNOFF_DIR)
	@echo "sign-off of $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet 2>/dev/null || echo ' with local changes')" > $(SIGNOFF_SUMMARY)
	-@$(MAKE) --no-print-directory -k -j 2 signoff-levels
	-@$(MAKE) --no-print-directory -k signoff-checks
	@echo; cat $(SIGNOFF_SUMMARY)
	@if grep -q '^FAIL' $(SIGNOFF_SUMMARY); then echo "make signoff: $$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) items missed"; exit 1; fi

# LAYOUT AND SIGN-OFF COMMAND
# Each item builds one level up to one stage in a make of its own, so that
# two items never build the same stage. The slice is built up to the stage
# that its views come from; its views and the top then go on beside the rest
# of the slice. With the default views from 7_final the chain is serial; with
# early views (SLICE_VIEWS_FROM=5_cts, say) the top is built while the slice
# is routed. The top's final stage takes in the slice's GDS. The slice's
# sign-off runs while the top is finished, and the top's sign-off follows
# both, since its check of levels reads the slice's run. A failed item
# leaves the items after it to fail on their own missing inputs. signoff
# empties its output folder, so each level has its own beside the checks'.
STAGE_OF_4_place := place
STAGE_OF_5_cts := cts
STAGE_OF_6_route := route
STAGE_OF_6_route_eco := eco
STAGE_OF_7_final := final
SLICE_VIEWS_STAGE := $(or $(STAGE_OF_$(SLICE_VIEWS_FROM)),$(error SLICE_VIEWS_FROM=$(SLICE_VIEWS_FROM) names no stage))
# Sign-off jobs per level: the top's runs alone at the end.
SIGNOFF_JOBS_tsr_slice ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_tsr_top ?= $(SIGNOFF_JOBS)

signoff-levels: signoff-level-tsr_slice signoff-level-tsr_top

ifneq ($(SLICE_VIEWS_STAGE),final)
signoff-stage-slice-final: signoff-stage-slice-$(SLICE_VIEWS_STAGE)
endif
signoff-stage-slice-views: signoff-stage-slice-$(SLICE_VIEWS_STAGE)
signoff-stage-top-eco: signoff-stage-slice-views signoff-stage-top-synth
signoff-stage-top-final: signoff-stage-top-eco signoff-stage-slice-final
signoff-stage-%:
	$(call signoff_item,build-$*,$(MAKE) --no-print-directory -j 1 $*,.)

signoff-level-tsr_slice: signoff-stage-slice-final signoff-stage-slice-views
	$(call signoff_level,tsr_slice)
signoff-level-tsr_top: signoff-stage-top-final signoff-level-tsr_slice
	$(call signoff_level,tsr_top)

# OWN CHECKS
signoff-checks: check-scan-slice check-scan-top check-reset-slice check-reset-top check-flat-timing \
  check-clock-table check-utilization-slice check-utilization-top check-grid check-clear-time \
  check-scan-bad check-reset-bad check-clear-time-bad

check-scan-slice:
	$(call signoff_item,scan-slice,$(CHECK_PYTHON) checks/scan_shift.py --level slice --slice-database $(FINAL_SLICE) \
	  --slice-report $(SLICE_CHAINS) --work $(CHECKS_DIR)/scan-slice,^scan_shift: (PASS|FAIL))

check-scan-top:
	$(call signoff_item,scan-top,$(CHECK_PYTHON) checks/scan_shift.py --level top --slice-database $(FINAL_SLICE) \
	  --slice-report $(SLICE_CHAINS) --top-database $(FINAL_TOP) --top-report $(TOP_CHAINS) \
	  --work $(CHECKS_DIR)/scan-top,^scan_shift: (PASS|FAIL))

check-reset-slice:
	$(call signoff_item,reset-x-slice,$(CHECK_PYTHON) checks/reset_x.py --level slice --slice-database $(FINAL_SLICE) \
	  --work $(CHECKS_DIR)/reset-x-slice,^reset_x: (PASS|FAIL))

check-reset-top:
	$(call signoff_item,reset-x-top,$(CHECK_PYTHON) checks/reset_x.py --level top --slice-database $(FINAL_SLICE) \
	  --top-database $(FINAL_TOP) --work $(CHECKS_DIR)/reset-x-top,^reset_x: (PASS|FAIL))

# The parasitics are the ones that the sign-off extracted at each level.
check-flat-timing:
	$(call signoff_item,flat-timing,$(CHECK_PYTHON) checks/flat_timing.py --top-database $(FINAL_TOP) \
	  --slice-database $(FINAL_SLICE) --top-parasitics $(SIGNOFF_DIR)/tsr_top/parasitics \
	  --slice-parasitics $(SIGNOFF_DIR)/tsr_slice/parasitics --work $(CHECKS_DIR)/flat-timing,^flat_timing: (PASS|FAIL))

# Both levels run in one item, and the item fails if either level does.
check-clock-table:
	$(call signoff_item,clock-table,sh -c '$(CHECK_PYTHON) checks/clock_table.py --level tsr_slice \
	  --build $(BUILD)/tsr_slice --work $(CHECKS_DIR)/clock-table/tsr_slice; slice=$$?; \
	  $(CHECK_PYTHON) checks/clock_table.py --level tsr_top --build $(BUILD)/tsr_top --block-views $(SLICE_VIEWS) \
	  --work $(CHECKS_DIR)/clock-table/tsr_top && exit $$slice',^clock_table: (PASS|FAIL))

check-utilization-slice:
	$(call signoff_item,utilization-slice,LEVEL=tsr_slice CHECK_DB=$(abspath $(FINAL_SLICE)) \
	  openroad -no_init -no_splash -threads 1 -exit checks/utilization.tcl,^(utilization|slvt_share): )

check-utilization-top:
	$(call signoff_item,utilization-top,LEVEL=tsr_top CHECK_DB=$(abspath $(FINAL_TOP)) \
	  openroad -no_init -no_splash -threads 1 -exit checks/utilization.tcl,^(utilization|slvt_share): )

# Power comes from each level's sign-off workload run where it has one, and
# from the estimate otherwise. RUN_NAME names the run in the note.
RUN_NAME ?= make signoff
WORKLOAD_POWER = $(if $(wildcard $(SIGNOFF_DIR)/tsr_slice/power/instances.tsv),--slice-activity \
  $(SIGNOFF_DIR)/tsr_slice/power/instances.tsv) $(if $(wildcard $(SIGNOFF_DIR)/tsr_top/power/instances.tsv),\
  --top-activity $(SIGNOFF_DIR)/tsr_top/power/instances.tsv)
SIGNOFF_REPORTS = $(foreach report,$(wildcard $(SIGNOFF_DIR)/tsr_top/report.json $(SIGNOFF_DIR)/tsr_slice/report.json),\
  --signoff-report $(report))
check-grid:
	$(call signoff_item,grid-note,$(CHECK_PYTHON) checks/grid_note.py --slice-database $(FINAL_SLICE) \
	  --top-database $(FINAL_TOP) $(WORKLOAD_POWER) $(SIGNOFF_REPORTS) --run '$(RUN_NAME)' \
	  --commit $$(git rev-parse --short HEAD) --work $(CHECKS_DIR)/grid-note,^grid_note: (PASS|FAIL))

check-clear-time:
	$(call signoff_item,clear-time,$(CHECK_PYTHON) checks/clear_time.py --work $(CHECKS_DIR)/clear-time,^clear_time: (PASS|FAIL))

# BAD INPUTS
# Each check must fail on a spoiled copy of its input and name the fault.
# CHECK_BAD_DB picks the slice database that is spoiled.
CHECK_BAD_DB ?= $(FINAL_SLICE)
expect_failure = if $(1) > $(2) 2>&1; then echo "the check passed a bad input"; exit 1; fi; \
  while read -r line; do grep -qF -- "$$line" $(2) || { echo "not reported: $$line"; exit 1; }; done < $(3); \
  echo "failed the bad input as expected"

check-scan-bad:
	$(call signoff_item,scan-bad-input,sh -c 'GOOD_DB=$(CHECK_BAD_DB) SCAN_REPORT=$(SLICE_CHAINS) \
	  BAD_DB=$(CHECKS_DIR)/scan_swap_bad.odb BAD_EXPECTED=$(CHECKS_DIR)/scan_swap_bad.expected \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/scan_swap_bad.tcl && \
	  $(call expect_failure,$(CHECK_PYTHON) checks/scan_shift.py --level slice \
	  --slice-database $(CHECKS_DIR)/scan_swap_bad.odb --slice-report $(SLICE_CHAINS) \
	  --work $(CHECKS_DIR)/scan-bad-input,$(CHECKS_DIR)/scan_swap_bad.out,$(CHECKS_DIR)/scan_swap_bad.expected)',as expected|not reported|passed a bad)

check-reset-bad:
	$(call signoff_item,reset-x-bad-input,sh -c 'GOOD_DB=$(CHECK_BAD_DB) BAD_DB=$(CHECKS_DIR)/reset_x_bad.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/reset_x_bad.tcl && \
	  $(call expect_failure,$(CHECK_PYTHON) checks/reset_x.py --level slice \
	  --slice-database $(CHECKS_DIR)/reset_x_bad.odb --work $(CHECKS_DIR)/reset-x-bad-input,\
	  $(CHECKS_DIR)/reset_x_bad.out,tests/cases/reset_x_bad.expected)',as expected|not reported|passed a bad)

check-clear-time-bad:
	$(call signoff_item,clear-time-bad-input,sh -c '$(call expect_failure,$(CHECK_PYTHON) checks/clear_time.py \
	  --log tests/cases/clear_time_bad.txt --work $(CHECKS_DIR)/clear-time-bad-input,\
	  $(CHECKS_DIR)/clear_time_bad.out,tests/cases/clear_time_bad.expected)',as expected|not reported|passed a bad)
