# CI
CI_OUT ?= $(BUILD)/ci
CI_JOBS ?= 4
CI_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function-tsr_slice ci-function-tsr_top ci-early-tsr_slice ci-early-tsr_top ci-floorplan

ci: ci-function-tsr_slice ci-function-tsr_top ci-early-tsr_slice ci-floorplan ci-early-tsr_top

# FUNCTION
ci-function-tsr_slice:
	signoff run signoff/tsr_slice.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/tsr_slice-function

ci-function-tsr_top:
	signoff run signoff/tsr_top.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/tsr_top-function

# PLACED SLICE
ci-early-tsr_slice: $(BUILD)/tsr_slice/4_place.odb
	signoff run signoff/tsr_slice.toml --early $< -j $(CI_JOBS) --out $(CI_OUT)/tsr_slice-early

ci-floorplan: $(BUILD)/tsr_slice/4_place.odb
	$(MAKE) check-floorplan LEVEL=tsr_slice

# SYNTHESIZED TOP
ci-early-tsr_top: $(BUILD)/tsr_top/1_synth.v
	signoff run signoff/tsr_top.toml --early $< -j $(CI_JOBS) --out $(CI_OUT)/tsr_top-early
