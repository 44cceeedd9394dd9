# B0 STEPPING
# B0 starts from A0's routed databases, which A0's RTL, constraints and flow
# rebuild unchanged. Each level is copied into B0_WORK/LEVEL and goes
# through one ECO round (eco/b0_eco.tcl), the flow's own final report and GDS
# steps, and the count of changed instances. A stage reruns when the content
# of its inputs changes (flow/stage.py), as in the flow.
A0_FLOW ?= build/flow
B0_WORK ?= build/b0
B0_THREADS ?= 4
# The top's round routes again on twelve cores, as its A0 routing stage:
# the partitions' rounds are done by then.
B0_THREADS_rmu_top := 12
# The walker's round routes every signal net again as well: for an
# 88-cell round its router took 217.4 minutes in 28 passes on three cores
# (run b0-15). It takes three cores, so that it can run beside the top's
# A0 routing on twelve without oversubscribing the machine's fifteen.
B0_THREADS_rmu_walker := 3
B0_LEVELS := rmu_slice rmu_walker rmu_top

# Margins of the ECO round: data slew in percent below the 70 ps limit, setup
# and hold in ps past the B0 constraints. Hold keeps 5 ps for the 4 to 6 ps
# by which hold inside a partition reads worse in flat timing than alone.
# At a 10% slew margin the walker's repair changed 906 cells, 3.7% of its
# instances (run b0-trial-1). At 5% three of the slice's output nets came
# out of routing at 71.0 to 72.4 ps, which the touch-up stage mends.
B0_SLEW_MARGIN ?= 5
B0_SETUP_MARGIN ?= 2
B0_HOLD_MARGIN ?= 5

# The walker's round with repair_design changed 598 cells (2.6%), and its
# detailed routing stopped gaining at 1,654 violations after ten passes
# (run b0-2). Without repair_design, its slew step at a 5% margin still
# added 295 buffers and hold repair 155 at a 5 ps margin (451 changed
# cells), and routing stalled again at 2,111 violations after five passes
# (run b0-3). Its round takes the extraction's slew step alone, and hold to
# 2 ps. To the 70 ps limit itself, 137 cells changed and routing converged,
# but routing left 23 pins of six nets at 70.1 to 70.6 ps, each driven by a
# register, which the touch-up stage then left as it was (run b0-5). A step
# aimed at 68.6 ps (2%) changed 186 cells and routing had not converged
# after about 35 passes (27 violations, run b0-6). The step aims at the
# limit again, and the touch-up stage now gives such registers a faster
# threshold voltage too.
B0_REPAIR_DESIGN_rmu_walker := 0
# The top takes the extraction's step alone as well: the final layout of
# run top-17 has 316 data nets at 70 to 90 ps at SS and 5 endpoints under
# 5 ps of hold slack at FF (make margins on signoff's extraction), and the
# step gives each net over the target one buffer half-way, where
# repair_design, buffering against estimated wires, read three times as
# many nets in the walker; the top's routing takes about two hours.
B0_REPAIR_DESIGN_rmu_top := 0
# Its first start on run top-18's layout, at the default margins, found 620
# data nets over 66.5 ps (300 over 70 ps) and 1,320 endpoints under the 5 ps
# hold margin at FF (7 under 0), and changed 1,905 cells, over the 3% of
# the top's instances (about 1,730), before its routing was stopped (run
# b0-9). The hold margin is the partitions' allowance for flat timing,
# which the top's own hold does not need (runs flat-4 and flat-5: the top's
# registers' hold passes flat as alone). The closure ECO's reading after
# its hold repair and signoff's on the routed layout differed by 0.9 ps in
# run top-17 (+5.1 against +4.2 ps) and by 1.9 ps in run top-18 (+5.1
# against +3.2 ps), so the 1 ps margin may leave the top a little under
# zero at signoff. Run b0-10 (slew step 2% under 70 ps) routed to a hold
# miss of 1.0 ps at FF on 4 endpoints at signoff, so 1 ps was short by
# about that much; it is now 2 ps. Routing every net again moved data slew
# too: 69 nets over 70 ps after routing where the round's estimates read
# none, 74 pins over 70 ps at signoff (worst 89.5 ps, at loads of the
# round's own slew buffers, which were then sized on wire-load models).
# The slew step now aims 5% under 70 ps, its buffers are sized on
# placement estimates (eco/b0_eco.tcl), and the touch-up stage mends what
# routing leaves over 69 ps. (At 5% on run top-18's layout, with the
# partitions' 5 ps hold margin, the first start of run b0-9 found 620 nets;
# with 2 ps of hold margin the change should stay under 3%, not yet run.)
B0_HOLD_MARGIN_rmu_top := 2
B0_SLEW_MARGIN_rmu_top := 5
# The top's round routes every signal net again from its guides, keeping
# the clock nets' wires (eco/rmu_top/route_setup.tcl, its global routing
# set-up): with A0's wires kept on the untouched nets its router stopped on
# DRT-1231 three times in a row (run b0-10). Its hold repair times the
# ptw_rsp ports' minimum input delay 12 ps earlier than the B0 constraints
# (B0_HOLD_PORT_PREFIX, B0_PORT_HOLD_MARGIN, eco/b0_eco.tcl): the walker's
# timing view reads input hold 6.7 to 11.0 ps better than flat timing on
# each of the 504 ptw_rsp_data paths (run b0-10's probe on run top-18), and
# the round's reading differed from signoff's by 1.0 ps more. Run b0-10
# tried 10 ps on those ports with the constraints read before the
# extraction, and added 28 hold buffers; flat timing then missed by 7.5 ps
# on 234 endpoints. A pin uncertainty on the walker's clock pin, used in
# between, reaches every walker input: in the A0 closure ECO (run top-19,
# 15 ps) it put a hold buffer on ptw_req_ready, whose path then missed
# setup by 11.9 ps in flat timing (run flat-6).
b0_eco_extra_rmu_top := FASTROUTE_TCL=$(CURDIR)/eco/rmu_top/route_setup.tcl B0_HOLD_PORT_PREFIX=ptw_rsp_ B0_PORT_HOLD_MARGIN=12
B0_SLEW_MARGIN_rmu_walker := 0
B0_HOLD_MARGIN_rmu_walker := 2
# The walker's new slew buffers are sized to 48 ps on the placement
# estimates, which read up to 18.4 ps, or 1.38 times, under the routed
# extraction on them (run b0-15), so that routing leaves them under
# 66.5 ps: at the slew step's own 70 ps one BUFx4 read 68.5 ps estimated,
# 86.9 ps routed and 78.1 ps after the touch-up's swap to SL.
B0_SLEW_SIZE_rmu_walker := 48
# The slice takes the extraction's step alone too. With repair_design, its
# round on run slice-13 read 117 nets over the target on estimated wires
# and inserted 57 buffers, the extraction's step then 127 more, and the
# routed layout missed setup by 19.2 ps at SS on paths through buffers of
# both (run b0-13: two repair_design buffers and a slew buffer in a row on
# one net that A0 drove at 61.7 ps), with utilization at 53.0%.
B0_REPAIR_DESIGN_rmu_slice := 0

# Data nets over this slew in ps on the routed layout get a faster driver,
# and cells on paths under this setup slack in ps at SS a faster threshold
# voltage (eco/b0_touchup.tcl).
B0_TOUCHUP_SLEW ?= 69
B0_TOUCHUP_SETUP ?= 2
# Input port nets, whose driver the touch-up cannot change, get a buffer
# from this slew in ps on the A0 extraction (eco/b0_eco.tcl). The slice's
# fill_entry[54] read 59.3 ps on A0's extraction and 72.0 ps after the
# round's routing, twice (run b0-11, at 60 ps: 9.9 fF grew to 12.3 fF), so
# a port net can gain about 13 ps from routing again; from 56 ps the
# slice's round buffers nine fill_entry nets (56.0 to 64.1 ps on its A0
# layout). The walker has no input port net over 50 ps.
B0_PORT_SLEW ?= 56

b0_a0 = $(A0_FLOW)/$(1)/results/asap7/$(1)/base
b0_results = $(B0_WORK)/$(1)/results/asap7/$(1)/b0
b0_stage = $(PYTHON) flow/stage.py --stamp $(B0_WORK)/$(1)/$(2).stamp --log $(B0_WORK)/$(1)/$(2).log

# The top reads the B0 partitions' abstracts, timing views and GDS in place
# of A0's. The freeze leaves the abstracts as they were.
b0_blocks_rmu_top := rmu_slice rmu_walker
b0_views = $(foreach block,$(b0_blocks_$(1)),$(B0_WORK)/$(block)/views.stamp)
b0_block_files = $(foreach block,$(b0_blocks_$(1)),$(abspath $(call b0_results,$(block)))/$(block)$(2))
b0_platform = $(FLOW_HOME)/platforms/asap7
# The top's LEFs: the platform adds the other threshold voltages' cell LEFs
# to ADDITIONAL_LEFS with +=, which this setting replaces, so they are
# named here too. Without them the GDS step's KLayout merge made empty
# stand-ins of the R and SL cells and placed every mirrored one a row off
# (signoff's LVS of the top's B0, run b0-10: 67,092 cells not at their
# place); run b0-10 gave them to the GDS step alone.
b0_lefs = $(b0_platform)/lef/fakeregfile_64x64.lef $(call b0_block_files,$(1),.lef) \
  $(foreach vt,R SL,$(b0_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
b0_top_files = $(if $(b0_blocks_$(1)), \
  ADDITIONAL_LEFS='$(call b0_lefs,$(1))' \
  ADDITIONAL_SLOW_LIBS='$(b0_platform)/lib/NLDM/fakeregfile_64x64.lib $(call b0_block_files,$(1),_slow.lib)' \
  ADDITIONAL_TYPICAL_LIBS='$(b0_platform)/lib/NLDM/fakeregfile_64x64.lib $(call b0_block_files,$(1),_typical.lib)' \
  ADDITIONAL_FAST_LIBS='$(b0_platform)/lib/NLDM/fakeregfile_64x64.lib $(call b0_block_files,$(1),_fast.lib)' \
  ADDITIONAL_GDS='$(foreach block,$(b0_blocks_$(1)),$(abspath $(call b0_results,$(block)))/6_final.gds)')

b0_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(B0_WORK)/$(1) FLOW_VARIANT=b0 NUM_CORES=$(or $(B0_THREADS_$(1)),$(B0_THREADS)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  RMU_SDC=$(CURDIR)/eco/constraints/$(1)/timing.sdc $(call b0_top_files,$(1))

# The GDS repair of a level that merges partitions, on the B0 partitions
b0_gds_sources = $(foreach vt,L R SL,$(b0_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach block,$(b0_blocks_$(1)),$(call b0_results,$(block))/6_final.gds)
b0_gds_unique = $(if $(wildcard flow/$(1)/gds_unique.py), && $(FLOW_KLAYOUT_PYTHON) flow/$(1)/gds_unique.py \
  $(call b0_results,$(1))/6_1_merged.gds $(call b0_results,$(1))/6_final.gds $(call b0_gds_sources,$(1)))

.PHONY: b0 $(foreach level,$(B0_LEVELS),b0-$(level) $(foreach stage,start eco touchup final views changes,b0-$(level)-$(stage))) \
  check-eco-changes-fails

b0: $(foreach level,$(B0_LEVELS),b0-$(level))

define B0_LEVEL
b0-$(1): b0-$(1)-changes $(if $(filter rmu_top,$(1)),,b0-$(1)-views)

# A0's routed database and synthesised netlist, copied so that the ECO and
# the signoff run's frozen and equivalence checks read the same files
b0-$(1)-start: $(foreach block,$(b0_blocks_$(1)),b0-$(block)-views)
	$(call b0_stage,$(1),start) --results $(B0_WORK)/$(1)/a0_start.odb $(B0_WORK)/$(1)/a0_synth.v \
	  --inputs $(call b0_a0,$(1))/6_final.odb $(call b0_a0,$(1))/1_2_yosys.v \
	  -- sh -c "mkdir -p $(B0_WORK)/$(1) && cp $(call b0_a0,$(1))/6_final.odb $(B0_WORK)/$(1)/a0_start.odb \
	    && cp $(call b0_a0,$(1))/1_2_yosys.v $(B0_WORK)/$(1)/a0_synth.v"

# Extraction of the A0 layout in a session of its own, then the ECO round
b0-$(1)-eco: b0-$(1)-start
	$(call b0_stage,$(1),eco) --results $(call b0_results,$(1))/b0_route.odb \
	  --inputs $(B0_WORK)/$(1)/start.stamp $(filter-out eco/b0_touchup.tcl,$(wildcard eco/*.tcl)) flow/scripts/eco_extract.tcl flow/scripts/slew_extracted.tcl $(wildcard eco/constraints/$(1)/*.sdc) \
	    $(wildcard constraints/$(1)/*.sdc) $(call flow_common,$(1)) $(call b0_views,$(1)) $(wildcard eco/$(1)/*.tcl) \
	  -- sh -c "$(call b0_run,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=b0_extract \
	      RMU_ECO_DB=$(CURDIR)/$(B0_WORK)/$(1)/a0_start.odb RMU_ECO_SPEF=$(CURDIR)/$(call b0_results,$(1))/a0_start.spef \
	    && $(call b0_run,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/b0_eco.tcl RUN_LOG_NAME_STEM=b0_eco B0_ROOT=$(CURDIR) \
	      B0_DB=$(CURDIR)/$(B0_WORK)/$(1)/a0_start.odb B0_SPEF=$(CURDIR)/$(call b0_results,$(1))/a0_start.spef \
	      B0_SDC=$(CURDIR)/eco/constraints/$(1)/timing.sdc \
	      B0_SLEW_MARGIN=$(or $(B0_SLEW_MARGIN_$(1)),$(B0_SLEW_MARGIN)) B0_PORT_SLEW=$(or $(B0_PORT_SLEW_$(1)),$(B0_PORT_SLEW))$(if $(B0_SLEW_SIZE_$(1)), B0_SLEW_SIZE=$(B0_SLEW_SIZE_$(1))) B0_SETUP_MARGIN=$(B0_SETUP_MARGIN) B0_HOLD_MARGIN=$(or $(B0_HOLD_MARGIN_$(1)),$(B0_HOLD_MARGIN))$(if $(B0_REPAIR_DESIGN_$(1)), B0_REPAIR_DESIGN=$(B0_REPAIR_DESIGN_$(1)))$(if $(b0_eco_extra_$(1)), $(b0_eco_extra_$(1)))"

# Data slew on the routed layout's own extraction, by threshold voltage
# swaps that change no placement or wire
b0-$(1)-touchup: b0-$(1)-eco
	$(call b0_stage,$(1),touchup) --results $(call b0_results,$(1))/6_1_fill.odb $(call b0_results,$(1))/6_1_fill.sdc \
	  --inputs $(B0_WORK)/$(1)/eco.stamp eco/b0_touchup.tcl eco/b0_load.tcl flow/scripts/eco_extract.tcl eco/constraints/$(1)/timing.sdc \
	  -- sh -c "$(call b0_run,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=b0_route_extract \
	      RMU_ECO_DB=$(CURDIR)/$(call b0_results,$(1))/b0_route.odb RMU_ECO_SPEF=$(CURDIR)/$(call b0_results,$(1))/b0_route.spef \
	    && $(call b0_run,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/b0_touchup.tcl RUN_LOG_NAME_STEM=b0_touchup B0_ROOT=$(CURDIR) \
	      B0_DB=$(CURDIR)/$(call b0_results,$(1))/b0_route.odb B0_SPEF=$(CURDIR)/$(call b0_results,$(1))/b0_route.spef \
	      B0_SDC=$(CURDIR)/eco/constraints/$(1)/timing.sdc B0_TOUCHUP_SLEW=$(B0_TOUCHUP_SLEW) \
	      B0_TOUCHUP_SETUP=$(B0_TOUCHUP_SETUP) B0_TOUCHUP_HOLD=$(or $(B0_HOLD_MARGIN_$(1)),$(B0_HOLD_MARGIN))"

# Final database, netlist, DEF, parasitics and GDS by the flow's own steps
b0-$(1)-final: b0-$(1)-touchup
	$(call b0_stage,$(1),final) \
	  --results $(foreach file,6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.gds,$(call b0_results,$(1))/$(file)) \
	  --inputs $(B0_WORK)/$(1)/touchup.stamp $(call flow_common,$(1)) $(wildcard flow/$(1)/gds_unique.py) $(wildcard flow/$(1)/pre_final_report.tcl) \
	  -- sh -c "$(call b0_run,$(1)) do-6_report && $(call b0_run,$(1)) do-gds$(call b0_gds_unique,$(1))"

# Timing views, one corner a session, and the abstract, for the top
b0-$(1)-views: b0-$(1)-final
	$(call b0_stage,$(1),views) \
	  --results $(foreach corner,$(flow_corners),$(call b0_results,$(1))/$(1)_$(corner).lib) $(call b0_results,$(1))/$(1).lef \
	  --inputs $(B0_WORK)/$(1)/final.stamp flow/scripts/write_views.tcl eco/constraints/$(1)/timing.sdc constraints/$(1)/timing.sdc \
	  -- sh -c "$(foreach corner,$(flow_corners),$(call b0_run,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) RMU_VIEW_CORNER=$(corner) RMU_VIEW_SOURCE=6_final &&) true"

# Timing and data slew of the final layout on its own extraction, and the
# instances added, removed, resized or moved against A0, at most 3%
b0-$(1)-changes: b0-$(1)-final
	$(call b0_run,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/b0_report.tcl RUN_LOG_NAME_STEM=b0_report B0_ROOT=$(CURDIR) B0_WHEN=after \
	  B0_DB=$(CURDIR)/$(call b0_results,$(1))/6_final.odb B0_SPEF=$(CURDIR)/$(call b0_results,$(1))/6_final.spef \
	  B0_SDC=$(CURDIR)/eco/constraints/$(1)/timing.sdc > $(B0_WORK)/$(1)/report.log 2>&1
	grep '^B0 ' $(B0_WORK)/$(1)/eco.log $(B0_WORK)/$(1)/touchup.log $(B0_WORK)/$(1)/report.log
	$(PYTHON) scripts/targets/eco_changes.py $(1) $(B0_WORK)/$(1)/a0_start.odb $(call b0_results,$(1))/6_final.odb \
	  > $(B0_WORK)/$(1)/changes.log 2>&1; status=$$$$?; cat $(B0_WORK)/$(1)/changes.log; exit $$$$status
endef
$(foreach level,$(B0_LEVELS),$(eval $(call B0_LEVEL,$(level))))

# BAD INPUT
# A copy of the slice's A0 database with 4% of its cells moved one site;
# passes only if the count refuses it.
B0_CASES := $(B0_WORK)/cases
B0_CASE_ODB ?= $(call b0_a0,rmu_slice)/6_final.odb
check-eco-changes-fails:
	mkdir -p $(B0_CASES)
	RMU_IN=$(B0_CASE_ODB) RMU_OUT=$(CURDIR)/$(B0_CASES)/slice_moved.odb RMU_SHARE=4 \
	  openroad -no_init -exit -threads 1 tests/cases/targets/eco_moves.tcl > $(B0_CASES)/slice_moved.log 2>&1
	@if $(PYTHON) scripts/targets/eco_changes.py rmu_slice $(B0_CASE_ODB) $(B0_CASES)/slice_moved.odb \
	  > $(B0_CASES)/eco_changes.log 2>&1; then echo "$(B0_CASES)/eco_changes.log: the check passed a bad input"; exit 1; fi
	@grep -E '^FAIL .*ECO changes of rmu_slice: [0-9]+ of [0-9]+ instances changed, 4\.[0-9]+%' $(B0_CASES)/eco_changes.log \
	  || { echo "$(B0_CASES)/eco_changes.log: the check failed for another reason"; exit 1; }
