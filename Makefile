LEVELS := rmu_slice rmu_walker rmu_top
SIGNOFF_OUT := build/signoff

.PHONY: test lock bench model-tests model

# CI entry point
test: lock model-tests bench

lock:
	signoff lock

model-tests:
	python3 -m pytest -q tests

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.function || exit 1; \
	done

model:
	model/protocol/run.sh

-include flow/flow.mk
-include scripts/targets/targets.mk
