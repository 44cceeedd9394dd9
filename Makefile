LEVELS := rmu_slice rmu_walker rmu_top
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES := 4

.PHONY: test lock model-tests function $(foreach level,$(LEVELS),function-$(level)) flow-ci early-synth-rmu_top model

# CI
# The function checks run beside the flow, on four cores, while the flow
# takes eight.
test: lock model-tests
	mkdir -p build
	$(MAKE) --no-print-directory function > build/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory flow-ci; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat build/function.log; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

lock:
	signoff lock

model-tests:
	python3 -m pytest -q tests

# Bench, coverage and mutants of every level, the partitions where they stand
function: $(foreach level,$(LEVELS),function-$(level))

$(foreach level,$(LEVELS),function-$(level)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$*.function

# The main partition through placement with its floorplan check, and the
# constraints of every level against the limits
flow-ci: flow-rmu_slice-place check-floorplan-rmu_slice check-floorplan-fails \
  flow-rmu_slice-early flow-rmu_walker-early early-synth-rmu_top

early-synth-rmu_top: flow-rmu_top-synth
	signoff run signoff/rmu_top.toml --early $(call flow_results,rmu_top)/1_2_yosys.v --out $(FLOW_WORK)/early_rmu_top

model:
	model/protocol/run.sh

-include flow/flow.mk
-include scripts/targets/targets.mk
