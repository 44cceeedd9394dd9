# OPENROAD-FLOW-SCRIPTS BY LEVEL
# Each level builds in build/flow/LEVEL from the project's root with a fixed
# thread count, so that runs repeat. A stage reruns when the content of its
# inputs changes (flow/stage.py). make flow-LEVEL-STAGE runs one stage and
# those before it, make flow-LEVEL all of them up to the placement report.

FLOW_WORK := build/flow
FLOW_THREADS := 8
# The slice runs beside the walker, so both fit the machine's cores.
FLOW_THREADS_rmu_slice := 4
PYTHON ?= python3

# The platform's list is replaced on the command line, where it wins. DFFHQx4
# has no scan twin, and the scan flops must stay usable for repair.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

flow_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK)/$(1) NUM_CORES=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS))
flow_orfs = $(call flow_run,$(1)) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(if $(FLOW_FILES_$(1)),VERILOG_FILES='$(abspath $(FLOW_FILES_$(1)))')
flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base
flow_stage = $(PYTHON) flow/stage.py --stamp $(FLOW_WORK)/$(1)/$(2).stamp --log $(FLOW_WORK)/$(1)/$(2).log
# FLOW_FILES_LEVEL on the command line replaces the design's file list.
flow_rtl = $(or $(FLOW_FILES_$(1)),$(shell $(PYTHON) flow/design_files.py designs/$(1).json))
flow_common = flow/common.mk flow/$(1)/config.mk

# The top reads the partitions' abstracts and timing views.
flow_blocks_rmu_top := rmu_slice rmu_walker
flow_views = $(foreach block,$(flow_blocks_$(1)),$(FLOW_WORK)/$(block)/abstract.stamp)
flow_corners := slow typical fast
RMU_VIEW_SOURCE ?= 6_final
# Levels whose routing ends with the ECO, and its margins in ps: hold keeps
# 5 ps for the 4 to 6 ps by which hold inside a block reads worse in flat
# timing than alone; clock-tree pins are kept under 56 ps, below the 60 ps
# target. Tried on copies of the slice's and the walker's routing (runs
# slice-eco-1 and walker-eco-2). The top leaves it out: its closure ECO
# (below) reads its own extraction and repairs data slew, clock slew, setup
# and hold, and then routes every net again, so the routing ECO's repairs
# and incremental routing were done twice. With it the top's routing stage
# ran past 5.5 hours on twelve cores and was stopped twice in the ECO (runs
# top-21-start-2 and top-21-start-3: global routing and its repair about
# 40 minutes, detailed routing 226.6, then the ECO). From run top-15 to
# run top-21 the top took it, since routed without it and before the
# closure ECO existed it missed hold at FF by 6.0 ps on 15 endpoints (run
# top-14).
FLOW_ROUTE_ECO := rmu_slice rmu_walker
flow_eco = $(if $(filter $(1),$(FLOW_ROUTE_ECO)),POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/post_routing_eco.tcl \
  RMU_ECO_SETUP_MARGIN=3 RMU_ECO_HOLD_MARGIN=5 RMU_ECO_CLOCK_SLEW=56 RMU_ECO_SLEW_MARGIN=10)

# Route-stage settings of a level, passed on the route stage's command line
# so that a change reruns that stage only (the level's config.mk is an input
# of every stage, its folder's scripts of the floorplan and later). The top's
# incremental global routes in the global routing session go on with a
# small overflow (flow/rmu_top/route).
flow_route_files_rmu_top := flow/rmu_top/route/pre_global_route.tcl flow/rmu_top/route/allow_overflow.tcl
# The top's routing stage runs on twelve cores: its detailed routing took
# 184 minutes on eight (run top-15), and the partitions' runs are done by
# then, apart from a B0 round on three.
flow_route_args_rmu_top := PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/rmu_top/route/pre_global_route.tcl NUM_CORES=12

# Levels whose routed database goes through a closure ECO before the final
# stage (flow/LEVEL/eco/closure_eco.tcl): at the top, repeaters inside the
# channels on the scan nets that run through them and on the data nets
# that the extraction reads over the slew target, clock buffers upsized,
# setup and hold repaired (run top-17). It runs on twelve cores, as the
# route stage, since it routes again.
# At the walker the stage gives the clock buffers between the search
# table's write gate and its one early port register a slower threshold
# voltage (flow/rmu_walker/eco/closure_eco.tcl; run walker-16).
FLOW_CLOSURE_ECO := rmu_walker rmu_top
flow_closure = $(filter $(1),$(FLOW_CLOSURE_ECO))
flow_closure_args_rmu_top := RMU_CLOSURE_SPACING=50 RMU_CLOSURE_BUFFER=BUFx4_ASAP7_75t_L RMU_CLOSURE_PORT_BUFFER=BUFx12f_ASAP7_75t_L \
  RMU_ECO_SLEW_MARGIN=10 \
  RMU_ECO_CLOCK_SLEW=56 RMU_ECO_SETUP_MARGIN=10 RMU_ECO_HOLD_MARGIN=5 NUM_CORES=12 \
  RMU_CLOSURE_CLOCK_PORT=clk RMU_CLOSURE_CLOCK_REPEATER=BUFx12_ASAP7_75t_L RMU_ECO_HOLD_PORT_PREFIX=ptw_rsp_ RMU_ECO_PORT_HOLD_MARGIN=10
# Hold from the walker's ptw_rsp ports is repaired with their minimum
# input delay 10 ps earlier than the constraints', for the walker timing
# view's optimism against flat timing (6.7 to 11.0 ps on the ptw_rsp_data
# paths, run b0-10's probe), so that with the 5 ps hold margin flat timing
# keeps about 4 ps. Run top-19 gave that margin as 15 ps of uncertainty on
# the walker's clock pin, which reached every walker input (run flat-6:
# setup -11.9 ps behind a hold buffer on ptw_req_ready). (The stage reads
# the constraints after the extraction, as signoff does; in run top-18 it
# read hold 1.9 ps better than signoff.)
# The clock port's buffer moves into its channel's mouth, with a repeater
# of the tree's own largest buffer half-way to the relay.
# The final stage of such a level starts from the ECO's database in place
# of the routing stage's (the flow's fill step only copies it).
flow_finish = $(if $(call flow_closure,$(1)),cp $(call flow_results,$(1))/5_4_closure.odb $(call flow_results,$(1))/6_1_fill.odb && \
  $(call flow_orfs,$(1)) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed,$(call flow_orfs,$(1)) do-finish)

# The GDS repair of a level that merges partitions (flow/LEVEL/gds_unique.py)
FLOW_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
flow_gds_sources = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach block,$(flow_blocks_$(1)),$(call flow_results,$(block))/6_final.gds)
flow_gds_unique = $(if $(wildcard flow/$(1)/gds_unique.py), && $(FLOW_KLAYOUT_PYTHON) flow/$(1)/gds_unique.py \
  $(call flow_results,$(1))/6_1_merged.gds $(call flow_results,$(1))/6_final.gds $(call flow_gds_sources,$(1)))

.PHONY: flow $(foreach level,$(LEVELS),flow-$(level) $(foreach stage,synth floorplan place report cts route eco final image abstract early,flow-$(level)-$(stage)))

flow: $(foreach level,$(LEVELS),flow-$(level))

define FLOW_LEVEL
flow-$(1): flow-$(1)-report flow-$(1)-image

flow-$(1)-synth: $(foreach block,$(flow_blocks_$(1)),flow-$(block)-abstract)
	$(call flow_stage,$(1),synth) --results $(call flow_results,$(1))/1_synth.odb \
	  --inputs $(call flow_rtl,$(1)) $(call flow_common,$(1)) $(wildcard flow/$(1)/synth*.tcl) constraints/$(1)/timing.sdc $(call flow_views,$(1)) \
	  -- $(call flow_orfs,$(1)) clean_synth synth

flow-$(1)-floorplan: flow-$(1)-synth
	$(call flow_stage,$(1),floorplan) --results $(call flow_results,$(1))/2_floorplan.odb \
	  --inputs $(FLOW_WORK)/$(1)/synth.stamp $(call flow_common,$(1)) $(wildcard flow/$(1)/*.tcl) \
	    flow/scripts/core_size.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn_partition.tcl \
	  -- $(call flow_orfs,$(1)) do-floorplan

flow-$(1)-place: flow-$(1)-floorplan
	$(call flow_stage,$(1),place) --results $(call flow_results,$(1))/3_place.odb \
	  --inputs $(FLOW_WORK)/$(1)/floorplan.stamp $(call flow_common,$(1)) flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl \
	  -- $(call flow_orfs,$(1)) do-place

# Figures, worst paths, congestion and a picture of the placed level
flow-$(1)-report: flow-$(1)-place
	$(call flow_stage,$(1),report) --results $(FLOW_WORK)/$(1)/place.json $(FLOW_WORK)/$(1)/place.png \
	  --inputs $(FLOW_WORK)/$(1)/place.stamp flow/scripts/report_place.tcl flow/scripts/margin_counts.tcl flow/scripts/image.tcl flow/scripts/image_view.tcl \
	  -- sh -c "$(call flow_run,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report \
	    RMU_REPORT=$(CURDIR)/$(FLOW_WORK)/$(1)/place.json && \
	    QT_QPA_PLATFORM=offscreen RMU_IMAGE_DB=$(CURDIR)/$(call flow_results,$(1))/3_place.odb \
	    RMU_IMAGE=$(CURDIR)/$(FLOW_WORK)/$(1)/place.png openroad -no_init -exit flow/scripts/image.tcl"

# Clock tree, with timing repaired against the port budgets that the tree
# gives (post_cts.tcl)
flow-$(1)-cts: flow-$(1)-place
	$(call flow_stage,$(1),cts) --results $(call flow_results,$(1))/4_cts.odb \
	  --inputs $(FLOW_WORK)/$(1)/place.stamp $(call flow_common,$(1)) flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_repair.tcl \
	  -- $(call flow_orfs,$(1)) do-cts

# Global and detailed routing with filler cells, and for the levels in
# FLOW_ROUTE_ECO an ECO in the router's session (post_routing_eco.tcl)
flow-$(1)-route: flow-$(1)-cts
	$(call flow_stage,$(1),route) --results $(call flow_results,$(1))/5_route.odb \
	  --inputs $(FLOW_WORK)/$(1)/cts.stamp $(call flow_common,$(1)) $(wildcard flow/scripts/*route*.tcl) $(if $(call flow_eco,$(1)),flow/scripts/post_routing_eco.tcl flow/scripts/eco_extract.tcl flow/scripts/slew_extracted.tcl) $(flow_route_files_$(1)) \
	  -- $(call flow_orfs,$(1)) do-route $(call flow_eco,$(1)) $(flow_route_args_$(1))

# Closure ECO on the routed database, at the levels in FLOW_CLOSURE_ECO
flow-$(1)-eco: flow-$(1)-route
	$(if $(call flow_closure,$(1)),$(call flow_stage,$(1),eco) --results $(call flow_results,$(1))/5_4_closure.odb \
	  --inputs $(FLOW_WORK)/$(1)/route.stamp $(call flow_common,$(1)) $(wildcard flow/$(1)/eco/*.tcl) $(wildcard flow/$(1)/channels.tcl) \
	    flow/scripts/eco_extract.tcl \
	  -- $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco/closure_eco.tcl RUN_LOG_NAME_STEM=5_4_closure \
	    $(flow_closure_args_$(1)),@true)

# Final database, netlist, DEF and GDS. At a level that merges partitions
# (gds_unique.py in its folder), the merged GDS is repaired afterwards.
flow-$(1)-final: flow-$(1)-eco
	$(call flow_stage,$(1),final) \
	  --results $(foreach file,6_final.odb 6_final.v 6_final.def 6_final.gds,$(call flow_results,$(1))/$(file)) \
	  --inputs $(FLOW_WORK)/$(1)/$(if $(call flow_closure,$(1)),eco,route).stamp $(call flow_common,$(1)) $(wildcard flow/scripts/final*.tcl) $(wildcard flow/$(1)/gds_unique.py) \
	  -- sh -c "$(call flow_finish,$(1)) && $(call flow_orfs,$(1)) do-gds$(call flow_gds_unique,$(1))"

# Picture of the routed level
flow-$(1)-image: flow-$(1)-final
	$(call flow_stage,$(1),image) --results $(FLOW_WORK)/$(1)/final.png \
	  --inputs $(FLOW_WORK)/$(1)/final.stamp flow/scripts/image.tcl flow/scripts/image_view.tcl \
	  -- sh -c "RMU_IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen RMU_IMAGE_DB=$(CURDIR)/$(call flow_results,$(1))/6_final.odb \
	    RMU_IMAGE=$(CURDIR)/$(FLOW_WORK)/$(1)/final.png openroad -no_init -exit flow/scripts/image.tcl"

# Timing views, one corner a session, and the abstract LEF of the routed
# level. RMU_VIEW_SOURCE=3_place writes them from the placed level, to try a
# top floorplan before the partitions are routed (RMU_VIEW_SOURCE, above).
flow-$(1)-abstract: $(if $(filter 6_final,$(RMU_VIEW_SOURCE)),flow-$(1)-final,flow-$(1)-place)
	$(call flow_stage,$(1),abstract) \
	  --results $(foreach corner,$(flow_corners),$(call flow_results,$(1))/$(1)_$(corner).lib) $(call flow_results,$(1))/$(1).lef \
	  --inputs $(FLOW_WORK)/$(1)/$(if $(filter 6_final,$(RMU_VIEW_SOURCE)),final,place).stamp flow/scripts/write_views.tcl constraints/$(1)/timing.sdc \
	  -- sh -c "$(foreach corner,$(flow_corners),$(call flow_run,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) RMU_VIEW_CORNER=$(corner) RMU_VIEW_SOURCE=$(RMU_VIEW_SOURCE) &&) true"

# Constraints and taps of the placed level against the signoff limits
flow-$(1)-early: flow-$(1)-place
	signoff run signoff/$(1).toml --early $(call flow_results,$(1))/3_place.odb --out $(FLOW_WORK)/early_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call FLOW_LEVEL,$(level))))

# FLOORPLAN CHECK
# check-floorplan-fails builds a placed slice that breaks the targets from
# tests/cases/floorplan_bad.tcl, and passes only if the check refuses it.
.PHONY: check-floorplan check-floorplan-fails $(foreach level,$(LEVELS),check-floorplan-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%: flow-%-place
	$(PYTHON) scripts/check_floorplan.py $* $(call flow_results,$*)/3_place.odb

check-floorplan-fails: flow-rmu_slice-place
	openroad -no_init -exit -threads 1 tests/cases/floorplan_bad.tcl
	! $(PYTHON) scripts/check_floorplan.py rmu_slice $(FLOW_WORK)/floorplan_bad.odb > $(FLOW_WORK)/floorplan_bad.log
	grep -q "FLOORPLAN CHECK FAILED" $(FLOW_WORK)/floorplan_bad.log
