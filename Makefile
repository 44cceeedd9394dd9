LEVELS := rmu_slice rmu_walker rmu_top
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES := 4

.PHONY: signoff bumps test lock model-tests function $(foreach level,$(LEVELS),function-$(level)) flow-ci early-synth-rmu_top model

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

# CI synthesises the top on the views of the placed partitions.
early-synth-rmu_top: flow-rmu_slice-place flow-rmu_walker-place
	$(MAKE) --no-print-directory flow-rmu_top-synth RMU_VIEW_SOURCE=3_place
	signoff run signoff/rmu_top.toml --early $(call flow_results,rmu_top)/1_2_yosys.v --out $(FLOW_WORK)/early_rmu_top

model:
	model/protocol/run.sh

# SIGN-OFF
# Every level from its RTL to GDS, the partitions first, then the signoff
# command on each and the project's own target scripts; then the B0 ECO on
# A0's routed databases, the signoff command on each B0 level and the own
# target scripts on B0, and the hand-off views of both. A failure of one
# level's run does not stop the others, so that every miss is seen.
SIGNOFF_B0_OUT := build/signoff_b0
signoff: flow-rmu_top-final
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory check-targets-all || status=1; \
	if $(MAKE) --no-print-directory b0; then \
	  for level in $(LEVELS); do \
	    signoff run signoff/$${level}_b0.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_B0_OUT)/$$level || status=1; \
	  done; \
	  $(MAKE) --no-print-directory check-targets-b0 || status=1; \
	else status=1; fi; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# The top's supply feed points for signoff, from the grid of its final
# database
bumps: flow-rmu_top-final
	$(PYTHON) scripts/bump_sources.py $(call flow_results,rmu_top)/6_final.odb signoff/rmu_top.bumps.toml

-include flow/flow.mk
-include scripts/targets/targets.mk
-include scripts/handoff/handoff.mk
-include eco/b0.mk
