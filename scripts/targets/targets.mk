# TARGETS THAT SIGNOFF DOES NOT MEASURE
# make check-targets LEVEL=rmu_slice checks one level's final database and
# netlist with the parasitics of its signoff run. check-targets-all adds the
# checks across the levels.

TARGETS_WORK := build/targets
TARGETS_FLOW := build/flow
TARGETS_SIGNOFF := build/signoff
TARGETS_LEVELS := rmu_slice rmu_walker rmu_top
# The flow variant of the final databases and the folder of the constraints
# (B0: b0 and eco/constraints, see check-targets-b0)
TARGETS_VARIANT := base
TARGETS_CONSTRAINTS := constraints
export TARGETS_CONSTRAINTS
PYTHON ?= python3

targets_results = $(TARGETS_FLOW)/$(1)/results/asap7/$(1)/$(TARGETS_VARIANT)
targets_openroad = TARGETS_ROOT=$(CURDIR) TARGETS_WORK=$(CURDIR)/$(TARGETS_WORK) openroad -no_init -threads 1 -exit

LEVEL ?= rmu_slice
ODB ?= $(call targets_results,$(LEVEL))/6_final.odb
NETLIST ?= $(call targets_results,$(LEVEL))/6_final.v
SPEF_DIR ?= $(TARGETS_SIGNOFF)/$(LEVEL)/parasitics
# estimate: parasitics from placement, a smoke test on a database that is not routed
SLEW_PARASITICS ?= $(SPEF_DIR)
# yosys: simulate the RTL as Yosys elaborates it, where Icarus cannot read it
X_ELABORATE ?= icarus

targets_slew_parasitics = $(if $(filter estimate,$(SLEW_PARASITICS)),--estimate,--spef-dir $(SLEW_PARASITICS))
targets_scan_blocks = $(if $(filter rmu_top,$(LEVEL)),$(foreach block,rmu_slice rmu_walker,--block $(block)=$(call targets_results,$(block))/6_final.v))

.PHONY: margins port-skew check-targets check-targets-all check-cell-mix check-cell-count check-channels check-clock-slew \
  check-ir-split check-scan check-x check-flat-timing check-gate-sim check-verilator-life

check-targets:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-cell-mix || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-slew || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan || status=1; \
	$(if $(filter rmu_top,$(LEVEL)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-channels ODB=$(ODB) || status=1;) \
	exit $$status

check-targets-all:
	@status=0; \
	for level in $(TARGETS_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets LEVEL=$$level || status=1; \
	done; \
	for check in check-cell-count check-ir-split check-x check-flat-timing check-verilator-life; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# B0: the checks that the B0 stepping names on B0's final databases, with
# the B0 constraints and the parasitics of the B0 signoff runs: cell mix
# (SLVT and hold-buffer shares), clock slew and scan shift of each level, the
# top's channels, flat timing across the levels, the IR split, and the
# port-register skew listed for the records.
TARGETS_B0 := TARGETS_FLOW=build/b0 TARGETS_VARIANT=b0 TARGETS_SIGNOFF=build/signoff_b0 \
  TARGETS_CONSTRAINTS=eco/constraints TARGETS_WORK=build/targets/b0
.PHONY: check-targets-b0
check-targets-b0:
	@status=0; \
	for level in $(TARGETS_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets LEVEL=$$level $(TARGETS_B0) || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-skew LEVEL=$$level $(TARGETS_B0) || status=1; \
	done; \
	for check in check-flat-timing check-ir-split; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check $(TARGETS_B0) || status=1; \
	done; \
	exit $$status

check-cell-mix:
	$(PYTHON) scripts/targets/cell_mix.py $(LEVEL) $(ODB)

check-cell-count:
	$(PYTHON) scripts/targets/cell_count.py $(foreach level,$(TARGETS_LEVELS),$(call targets_results,$(level))/6_final.odb)

check-channels:
	$(PYTHON) scripts/targets/channels.py $(if $(filter rmu_top,$(LEVEL)),$(ODB),$(call targets_results,rmu_top)/6_final.odb)

check-clock-slew:
	$(PYTHON) scripts/targets/clock_slew.py $(LEVEL) $(ODB) $(targets_slew_parasitics) --flow $(TARGETS_FLOW) \
	  --variant $(TARGETS_VARIANT) --work $(TARGETS_WORK)/clock_slew/$(LEVEL)

check-ir-split:
	$(PYTHON) scripts/targets/ir_split.py --reports $(TARGETS_SIGNOFF)

check-scan:
	$(PYTHON) scripts/targets/scan_shift.py $(LEVEL) $(NETLIST) $(targets_scan_blocks) --work $(TARGETS_WORK)/scan/$(LEVEL)

check-x:
	$(PYTHON) scripts/targets/x_check.py --elaborate $(X_ELABORATE) --work $(TARGETS_WORK)/x_check

# The bench on the top's final netlist in the project's own Verilator build,
# for investigations of the gate simulation (runs gatesim-1 and gatesim-2)
check-gate-sim:
	$(PYTHON) scripts/targets/gate_sim.py rmu_top $(call targets_results,rmu_top)/6_final.v --work $(TARGETS_WORK)/gate_sim/rmu_top

# Verilator's life fault, cut down from the top's gate simulation (run
# gatesim-1): it must still show, or the bench's workaround is no longer
# needed
check-verilator-life:
	$(PYTHON) scripts/targets/verilator_life.py --work $(TARGETS_WORK)/verilator_life

# Flat timing joins each level's signoff SPEF into one SPEF of the whole
# hierarchy (spef_join.py), so it runs only once every level is routed and
# signed off.
check-flat-timing:
	$(PYTHON) scripts/targets/flat_timing.py --signoff $(TARGETS_SIGNOFF) --work $(TARGETS_WORK)/flat_timing/rmu_top

# Clock arrival at the port registers of a level by mode and corner, with
# the earliest and latest, for the run records. Signoff's clock check judges
# the skew there; this only lists it.
port-skew:
	$(PYTHON) scripts/targets/port_skew.py $(LEVEL) $(ODB) --spef-dir $(SPEF_DIR) --flow $(TARGETS_FLOW) --variant $(TARGETS_VARIANT) \
	  --work $(TARGETS_WORK)/port_skew/$(LEVEL)

# ECO margin counts of a final layout, for the run records (not a check)
margins:
	mkdir -p $(TARGETS_WORK)/margins
	@for corner in fast:FF slow:SS; do \
	  TARGETS_ROOT=$(CURDIR) TARGETS_WORK=$(CURDIR)/$(TARGETS_WORK) TARGETS_LEVEL=$(LEVEL) TARGETS_CORNER=$${corner%:*} \
	    TARGETS_DB=$(abspath $(ODB)) TARGETS_SPEF=$(abspath $(SPEF_DIR))/$${corner#*:}.spef \
	    TARGETS_BLOCK_LIBS="$(if $(filter rmu_top,$(LEVEL)),$(foreach block,rmu_slice rmu_walker,$(abspath $(call targets_results,$(block)))/$(block)_$${corner%:*}.lib))" \
	    openroad -no_init -threads 1 -exit scripts/targets/margins.tcl > $(TARGETS_WORK)/margins/$(LEVEL)_$${corner%:*}.log 2>&1 \
	    || { echo "margins: openroad stopped, see $(TARGETS_WORK)/margins/$(LEVEL)_$${corner%:*}.log"; exit 1; }; \
	  grep '^MARGIN' $(TARGETS_WORK)/margins/$(LEVEL)_$${corner%:*}.log || exit 1; \
	done

# BAD INPUTS
# The slice's cases start from its final database, or from the placed one
# while there is no final one.
TARGETS_CASES := $(TARGETS_WORK)/cases
TARGETS_SLICE_ODB ?= $(firstword $(wildcard $(call targets_results,rmu_slice)/6_final.odb $(call targets_results,rmu_slice)/4_cts.odb) \
  $(call targets_results,rmu_slice)/3_place.odb)

# A check given a bad input must exit non-zero, and its FAIL line must name
# the fault, so that a check that cannot run does not count.
targets_refuses = if $(2) > $(1) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -E '$(3)' $(1) || { echo "$(1): the check failed for another reason"; exit 1; }

.PHONY: check-targets-fails check-cell-mix-fails check-cell-count-fails check-channels-fails check-clock-slew-fails \
  check-ir-split-fails check-scan-fails check-x-fails check-flat-timing-fails check-flat-timing-join-fails \
  check-verilator-life-fails

check-targets-fails: check-cell-mix-fails check-cell-count-fails check-channels-fails check-clock-slew-fails \
  check-ir-split-fails check-scan-fails check-x-fails check-flat-timing-fails check-flat-timing-join-fails \
  check-verilator-life-fails

check-cell-mix-fails:
	mkdir -p $(TARGETS_CASES)
	RMU_FAULT=slvt RMU_IN=$(TARGETS_SLICE_ODB) RMU_OUT=$(TARGETS_CASES)/slice_slvt.odb \
	  $(targets_openroad) tests/cases/targets/cell_mix_bad.tcl > $(TARGETS_CASES)/slice_slvt.log
	@$(call targets_refuses,$(TARGETS_CASES)/cell_mix_slvt.log,$(PYTHON) scripts/targets/cell_mix.py rmu_slice $(TARGETS_CASES)/slice_slvt.odb,^FAIL .*missed: SLVT)
	RMU_FAULT=hold RMU_IN=$(TARGETS_SLICE_ODB) RMU_OUT=$(TARGETS_CASES)/slice_hold.odb \
	  $(targets_openroad) tests/cases/targets/cell_mix_bad.tcl > $(TARGETS_CASES)/slice_hold.log
	@$(call targets_refuses,$(TARGETS_CASES)/cell_mix_hold.log,$(PYTHON) scripts/targets/cell_mix.py rmu_slice $(TARGETS_CASES)/slice_hold.odb,^FAIL .*missed: hold buffers)

$(TARGETS_CASES)/top_%.odb: tests/cases/targets/top_columns.tcl tests/cases/targets/blocks.lef
	mkdir -p $(TARGETS_CASES)
	RMU_GAP=$(if $(filter wide,$*),20,12) RMU_SLICES=$(if $(filter two_slices,$*),2,4) RMU_OUT=$@ \
	  $(targets_openroad) tests/cases/targets/top_columns.tcl > $(@:.odb=.log)

check-channels-fails: $(TARGETS_CASES)/top_wide.odb $(TARGETS_CASES)/top_even.odb
	$(PYTHON) scripts/targets/channels.py $(TARGETS_CASES)/top_even.odb > $(TARGETS_CASES)/channels_even.log
	@$(call targets_refuses,$(TARGETS_CASES)/channels_wide.log,$(PYTHON) scripts/targets/channels.py $<,^FAIL .*over or closed)

check-cell-count-fails: $(TARGETS_CASES)/top_two_slices.odb
	@$(call targets_refuses,$(TARGETS_CASES)/cell_count.log,$(PYTHON) scripts/targets/cell_count.py \
	  $(call targets_results,rmu_slice)/3_place.odb $(call targets_results,rmu_walker)/3_place.odb $<,^FAIL .*rmu_slice 2 x)

check-clock-slew-fails:
	mkdir -p $(TARGETS_CASES)
	RMU_IN=$(TARGETS_SLICE_ODB) RMU_OUT=$(TARGETS_CASES)/slice_weak_tree.odb \
	  $(targets_openroad) tests/cases/targets/clock_slew_weak.tcl > $(TARGETS_CASES)/slice_weak_tree.log
	@$(call targets_refuses,$(TARGETS_CASES)/clock_slew.log,$(PYTHON) scripts/targets/clock_slew.py rmu_slice \
	  $(TARGETS_CASES)/slice_weak_tree.odb --estimate --modes func --corners slow --work $(TARGETS_CASES)/clock_slew,^FAIL .*pins over)

check-ir-split-fails:
	mkdir -p $(TARGETS_CASES)
	@$(call targets_refuses,$(TARGETS_CASES)/ir_over.log,$(PYTHON) scripts/targets/ir_split.py --reports tests/cases/targets/ir_over,^FAIL .*VDD 3.150%$$)
	@$(call targets_refuses,$(TARGETS_CASES)/ir_missing.log,$(PYTHON) scripts/targets/ir_split.py --reports tests/cases/targets/ir_missing,^FAIL .*no figure ir_drop_pct)

$(TARGETS_CASES)/slice/layout/final.v: $(TARGETS_SLICE_ODB) tests/cases/targets/write_level.tcl
	mkdir -p $(TARGETS_CASES)
	RMU_IN=$< RMU_OUT=$(TARGETS_CASES)/slice $(targets_openroad) tests/cases/targets/write_level.tcl > $(TARGETS_CASES)/slice.log

check-scan-fails: $(TARGETS_CASES)/slice/layout/final.v
	$(PYTHON) tests/cases/targets/scan_break.py rmu_slice $< $(TARGETS_CASES)/slice_broken.v
	@$(call targets_refuses,$(TARGETS_CASES)/scan_broken.log,$(PYTHON) scripts/targets/scan_shift.py rmu_slice \
	  $(TARGETS_CASES)/slice_broken.v --work $(TARGETS_CASES)/scan,^FAIL .*in simulation chain 1 follows its input at no delay)

check-x-fails:
	mkdir -p $(TARGETS_CASES)
	@$(call targets_refuses,$(TARGETS_CASES)/x_check.log,$(PYTHON) scripts/targets/x_check.py --elaborate $(X_ELABORATE) \
	  --replace rtl/common/rmu_reset_sync.sv=tests/cases/targets/rmu_reset_sync_stuck.sv --work $(TARGETS_CASES)/x_check,^FAIL .*[1-9][0-9]* unknown samples)

# The slice alone, with its tree cut down to BUFx2 and parasitics from
# placement, in place of the whole hierarchy
check-flat-timing-fails:
	mkdir -p $(TARGETS_CASES)
	RMU_IN=$(TARGETS_SLICE_ODB) RMU_OUT=$(TARGETS_CASES)/slice_weak_tree.odb \
	  $(targets_openroad) tests/cases/targets/clock_slew_weak.tcl > $(TARGETS_CASES)/slice_weak_tree.log
	RMU_IN=$(TARGETS_CASES)/slice_weak_tree.odb RMU_OUT=$(TARGETS_CASES)/flat/rmu_slice \
	  $(targets_openroad) tests/cases/targets/write_level.tcl > $(TARGETS_CASES)/flat.log
	@$(call targets_refuses,$(TARGETS_CASES)/flat_timing.log,$(PYTHON) scripts/targets/flat_timing.py --top rmu_slice \
	  --signoff $(TARGETS_CASES)/flat --work $(TARGETS_CASES)/flat_timing,^FAIL .*(setup|hold) -[0-9.]+ ps in)

# The top's final netlist with the walker's walk request tied low
check-gate-sim-fails:
	mkdir -p $(TARGETS_CASES)
	$(PYTHON) tests/cases/targets/gate_break.py $(call targets_results,rmu_top)/6_final.v $(TARGETS_CASES)/top_no_walks.v
	@$(call targets_refuses,$(TARGETS_CASES)/gate_sim.log,$(PYTHON) scripts/targets/gate_sim.py rmu_top \
	  $(TARGETS_CASES)/top_no_walks.v --tests +test=workload --inits ones --work $(TARGETS_CASES)/gate_sim,^FAIL .*0 of 1 bench runs)

# The same case with the scoreboard call ahead of the assignment, which hides
# the fault
check-verilator-life-fails:
	mkdir -p $(TARGETS_CASES)
	@$(call targets_refuses,$(TARGETS_CASES)/verilator_life.log,$(PYTHON) scripts/targets/verilator_life.py \
	  --bench tests/cases/verilator_life/lane_tb_call_first.sv --work $(TARGETS_CASES)/verilator_life,^FAIL .*does not reproduce)

# The whole hierarchy with one of the walker's port nets left out of its SPEF
check-flat-timing-join-fails:
	mkdir -p $(TARGETS_CASES)
	$(PYTHON) tests/cases/targets/spef_drop.py $(TARGETS_SIGNOFF) $(TARGETS_CASES)/flat_drop > $(TARGETS_CASES)/flat_drop.log
	@$(call targets_refuses,$(TARGETS_CASES)/flat_join.log,$(PYTHON) scripts/targets/flat_timing.py \
	  --signoff $(TARGETS_CASES)/flat_drop --modes func --corners slow --work $(TARGETS_CASES)/flat_join,^FAIL .*func/slow: [1-9][0-9]* loaded nets without parasitics)
