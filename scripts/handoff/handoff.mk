# HAND-OFF VIEWS
# make handoff writes build/handoff/REVISION/LEVEL for A0 and B0: GDS, abstract
# LEF, netlist, SPEF and Liberty for each corner, and the SDC by mode, with a
# MANIFEST of sizes and sha256 sums that make handoff-REVISION checks.

HANDOFF := build/handoff
HANDOFF_LEVELS := rmu_slice rmu_walker rmu_top
HANDOFF_PARTITIONS := rmu_slice rmu_walker
# Corner names and the file names of their parasitics, as the signoff run writes them
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
PYTHON ?= python3

handoff_corner_names := $(foreach corner,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(corner))))
handoff_stem = $(lastword $(subst :, ,$(filter $(1):%,$(HANDOFF_CORNERS))))
handoff_upper = $(subst a,A,$(subst b,B,$(1)))
handoff_lower = $(subst A,a,$(subst B,b,$(1)))
handoff_openroad = HANDOFF_ROOT=$(CURDIR) TARGETS_WORK=$(abspath $(HANDOFF))/.work/$(1) openroad -no_init -threads 1 -exit

# A0 SOURCES
# GDS and the partitions' LEF and Liberty from the flow, whose abstract stage
# writes the views one corner a session from an SDC without a driving cell;
# the netlist and parasitics from each level's signoff run.
HANDOFF_A0_FLOW := build/flow
HANDOFF_A0_SIGNOFF := build/signoff
HANDOFF_A0_SDC_DIR := constraints
handoff_A0_results = $(HANDOFF_A0_FLOW)/$(1)/results/asap7/$(1)/base
handoff_A0_gds = $(call handoff_A0_results,$(1))/6_final.gds
handoff_A0_netlist = $(HANDOFF_A0_SIGNOFF)/$(1)/layout/final.v
handoff_A0_odb = $(HANDOFF_A0_SIGNOFF)/$(1)/layout/final.odb
handoff_A0_spef = $(HANDOFF_A0_SIGNOFF)/$(1)/parasitics/$(call handoff_stem,$(2)).spef
handoff_A0_lib = $(call handoff_A0_results,$(1))/$(1)_$(2).lib
handoff_A0_lef = $(call handoff_A0_results,$(1))/$(1).lef
handoff_A0_view_sdc = $(HANDOFF_A0_SDC_DIR)/$(1)/timing.sdc

# B0 SOURCES
# GDS and the partitions' LEF and Liberty from the ECO's results, which it
# writes as the flow's abstract stage does; the netlist and parasitics from
# the signoff run of each B0 level, made with --out HANDOFF_B0_SIGNOFF/LEVEL.
HANDOFF_B0_WORK := build/b0
HANDOFF_B0_SIGNOFF := build/signoff_b0
HANDOFF_B0_SDC_DIR := eco/constraints
handoff_B0_results = $(HANDOFF_B0_WORK)/$(1)/results/asap7/$(1)/b0
handoff_B0_gds = $(call handoff_B0_results,$(1))/6_final.gds
handoff_B0_netlist = $(HANDOFF_B0_SIGNOFF)/$(1)/layout/final.v
handoff_B0_odb = $(HANDOFF_B0_SIGNOFF)/$(1)/layout/final.odb
handoff_B0_spef = $(HANDOFF_B0_SIGNOFF)/$(1)/parasitics/$(call handoff_stem,$(2)).spef
handoff_B0_lib = $(call handoff_B0_results,$(1))/$(1)_$(2).lib
handoff_B0_lef = $(call handoff_B0_results,$(1))/$(1).lef
handoff_B0_view_sdc = $(HANDOFF_B0_SDC_DIR)/$(1)/timing.sdc

# The top's view times the AXI registers on core_clk through their gate, as
# the layout flow does. A timing model relates its arcs to its clock pins
# only, and with the AXI clock generated inside, write_timing_model leaves
# every s_axi_ port and irq without an arc.
handoff_view_env_rmu_top := RMU_FLOW_AXI_AS_CORE=1

.PHONY: handoff handoff-a0 handoff-b0 handoff-check-fails model-vs-flat-a0 model-vs-flat-b0

handoff: handoff-a0 handoff-b0

# $(1) revision, $(2) level
define HANDOFF_LEVEL
handoff_$(1)_files += $(foreach name,$(2).gds $(2).lef $(2).v $(foreach corner,$(handoff_corner_names),$(2)_$(corner).lib $(2)_$(corner).spef),$(HANDOFF)/$(1)/$(2)/$(name))

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(call handoff_$(1)_gds,$(2))
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(call handoff_$(1)_netlist,$(2))
	mkdir -p $$(@D) && cp $$< $$@

$(foreach corner,$(handoff_corner_names),
$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef: $(call handoff_$(1)_spef,$(2),$(corner))
	mkdir -p $$(@D) && cp $$< $$@
)
endef

# Views copied from the flow or the ECO
define HANDOFF_COPIED_VIEWS
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(call handoff_$(1)_lef,$(2))
	mkdir -p $$(@D) && cp $$< $$@

$(foreach corner,$(handoff_corner_names),
$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib: $(call handoff_$(1)_lib,$(2),$(corner))
	mkdir -p $$(@D) && cp $$< $$@
)
endef

# Views written from the final database, the top's on the partitions' views
# of the same revision
define HANDOFF_WRITTEN_VIEWS
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(call handoff_$(1)_odb,$(2)) scripts/handoff/write_liberty.tcl
	mkdir -p $$(@D) $(HANDOFF)/.work
	HANDOFF_LEVEL=$(2) HANDOFF_DB=$(abspath $(call handoff_$(1)_odb,$(2))) HANDOFF_LEF=$$(abspath $$@) \
	  $(call handoff_openroad,$(1)) scripts/handoff/write_liberty.tcl > $(HANDOFF)/.work/$(1)_$(2)_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF)/.work/$(1)_$(2)_lef.log; rm -f $$@; exit 1; }

$(foreach corner,$(handoff_corner_names),
$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib: $(call handoff_$(1)_odb,$(2)) $(call handoff_$(1)_spef,$(2),$(corner)) \
  $(call handoff_$(1)_view_sdc,$(2)) scripts/handoff/write_liberty.tcl \
  $(if $(filter rmu_top,$(2)),$(foreach block,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(1)/$(block)/$(block)_$(corner).lib))
	mkdir -p $$(@D) $(HANDOFF)/.work
	$(handoff_view_env_$(2)) HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(corner) HANDOFF_DB=$(abspath $(call handoff_$(1)_odb,$(2))) \
	  HANDOFF_SDC=$(call handoff_$(1)_view_sdc,$(2)) HANDOFF_SPEF=$(abspath $(call handoff_$(1)_spef,$(2),$(corner))) \
	  HANDOFF_BLOCK_LIBS='$(if $(filter rmu_top,$(2)),$(foreach block,$(HANDOFF_PARTITIONS),$(abspath $(HANDOFF)/$(1)/$(block)/$(block)_$(corner).lib)))' \
	  HANDOFF_LIB=$$(abspath $$@) $(call handoff_openroad,$(1)) scripts/handoff/write_liberty.tcl > $(HANDOFF)/.work/$(1)_$(2)_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF)/.work/$(1)_$(2)_$(corner).log; rm -f $$@; exit 1; }
)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL,A0,$(level))))
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call HANDOFF_COPIED_VIEWS,A0,$(level))))
$(eval $(call HANDOFF_WRITTEN_VIEWS,A0,rmu_top))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL,B0,$(level))))
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call HANDOFF_COPIED_VIEWS,B0,$(level))))
$(eval $(call HANDOFF_WRITTEN_VIEWS,B0,rmu_top))

# The SDC of each mode keeps its path from the project's root, with every
# file that it sources, so that it is read from the level's folder as it is
# from the project. sdc.tcl, which the budgets source, is the sign-off
# command's own and is not copied.
handoff_manifest = $(PYTHON) scripts/handoff/handoff.py $(2) $(HANDOFF)/$(1) --revision $(1) \
  --levels $(HANDOFF_LEVELS) --sdc-dir $(HANDOFF_$(1)_SDC_DIR)

# $(1) revision
define HANDOFF_REVISION
handoff-$(call handoff_lower,$(1)): $(handoff_$(1)_files)
	@for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/handoff/handoff.py sdc $(HANDOFF)/$(1)/$$$$level \
	    $(foreach mode,func shift,$(HANDOFF_$(1)_SDC_DIR)/$$$$level/$(mode).sdc) || exit 1; \
	done
	$(call handoff_manifest,$(1),manifest)
	$(call handoff_manifest,$(1),check)
endef
$(foreach revision,A0 B0,$(eval $(call HANDOFF_REVISION,$(revision))))

# HAND-OFF CHECK ON A BAD INPUT
# A linked copy of the A0 hand-off with one file emptied and one removed,
# as tests/cases/handoff/faults.txt lists them. The check must refuse it and
# name both.
handoff-check-fails:
	rm -rf $(HANDOFF)/bad
	$(PYTHON) tests/cases/handoff/break_handoff.py $(HANDOFF)/A0 $(HANDOFF)/bad tests/cases/handoff/faults.txt
	@if $(PYTHON) scripts/handoff/handoff.py check $(HANDOFF)/bad --revision bad --levels $(HANDOFF_LEVELS) \
	    --sdc-dir $(HANDOFF_A0_SDC_DIR) > $(HANDOFF)/bad.log 2>&1; then \
	  echo "$(HANDOFF)/bad.log: the check passed a bad hand-off"; exit 1; fi
	grep -E '^FAIL .*rmu_slice/rmu_slice_fast.spef empty' $(HANDOFF)/bad.log
	grep -E '^FAIL .*rmu_walker/rmu_walker.lef missing' $(HANDOFF)/bad.log

# PARTITION VIEWS AGAINST FLAT TIMING
# The top timed with the partitions as their hand-off Liberty and flat, at
# every corner, on the hand-off's own netlists and parasitics, under the
# revision's own constraints
HANDOFF_COMPARE_WORK := build/targets/model_vs_flat
model-vs-flat-a0 model-vs-flat-b0: model-vs-flat-%:
	TARGETS_CONSTRAINTS=$(HANDOFF_$(call handoff_upper,$*)_SDC_DIR) $(PYTHON) scripts/targets/model_vs_flat.py --work $(HANDOFF_COMPARE_WORK)/$(call handoff_upper,$*) \
	  --netlist '$(HANDOFF)/$(call handoff_upper,$*)/{level}/{level}.v' \
	  --spef '$(HANDOFF)/$(call handoff_upper,$*)/{level}/{level}_{corner}.spef' \
	  --view '$(HANDOFF)/$(call handoff_upper,$*)/{level}/{level}_{corner}.lib'

