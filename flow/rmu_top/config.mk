export DESIGN_NAME = rmu_top
include $(dir $(DESIGN_CONFIG))../common.mk

# HARDENED PARTITIONS AND REGISTER FILES
# The partitions come in as their abstracts and timing views, written by
# flow-LEVEL-abstract one corner a session.
RMU_BLOCKS = rmu_slice rmu_walker
rmu_block = $(RMU_ROOT)/build/flow/$(1)/results/asap7/$(1)/base/$(1)$(2)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(foreach block,$(RMU_BLOCKS),$(call rmu_block,$(block),.lef))
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(foreach block,$(RMU_BLOCKS),$(call rmu_block,$(block),_slow.lib))
# Synthesis keeps the partitions as black boxes from their RTL: their timing
# views, read as white boxes, fail elaboration. It reads the SRAM views only
# so that the SRAM wrappers among the design's files elaborate.
export SYNTH_BLACKBOXES = $(RMU_BLOCKS)
export SYNTH_CANONICALIZE_TCL = $(RMU_FLOW)/rmu_top/synth_blocks.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(foreach block,$(RMU_BLOCKS),$(call rmu_block,$(block),_fast.lib))
export ADDITIONAL_TYPICAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(foreach block,$(RMU_BLOCKS),$(call rmu_block,$(block),_typical.lib))
export ADDITIONAL_GDS = $(foreach block,$(RMU_BLOCKS),$(RMU_ROOT)/build/flow/$(block)/results/asap7/$(block)/base/6_final.gds)
# The register file ships no layout.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# West to east: a strip for the input registers, FIFOs and steering, two
# columns of slices with a plain channel after each, and the walker over the
# east region. The spine of top logic runs between the two rows of slices.
export PRE_FLOORPLAN_TCL = $(RMU_FLOW)/rmu_top/outline.tcl
# A west strip of 121 um gives the outline 2.2:1 with the partitions'
# outlines (52% and 54%) and the 56 um spine.
export RMU_WEST_STRIP = 121
# Channels of 11.9 um come out at most 12 um once place_macro has moved the
# slices onto the routing tracks.
export RMU_CHANNEL = 11.9
# The channels' south mouths take the port buffers (macros.tcl): 20 rows,
# 7.8 um wide between the slices' halos, for the 20 ports of the middle
# channel and the 16 of the east one.
export RMU_PORT_POCKET = 5.4
# The spine's first width of 40 um overflowed in global routing: 7,931 of
# the top's 9,826 overflow at its 20th pass (run top-8), 7,735 of it
# horizontal, so it takes 40% more tracks.
export RMU_SPINE = 56
# Rows between the walker and the east edge take the page-table port
# buffers, since no horizontal layer of the top crosses the walker.
# At 6 um it overflowed in global routing once the spine was widened: all
# of the top's 1,451 overflow at the 20th pass lay beside and over the
# walker's north-east corner (run top-9), on ptw_rsp_data and the AXI ports.
# At 16 um that overflow was gone (run top-10).
export RMU_EAST_STRIP = 16
export MACRO_PLACEMENT_TCL = $(RMU_FLOW)/rmu_top/macros.tcl
export IO_CONSTRAINTS = $(RMU_FLOW)/rmu_top/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(RMU_FLOW)/rmu_top/pins_walker.tcl
export PRE_DETAIL_PLACE_TCL = $(RMU_FLOW)/rmu_top/channels.tcl
export PDN_TCL = $(RMU_FLOW)/rmu_top/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# The reset synchroniser keeps its stages in order within a chain.
export RMU_SCAN_ORDERED = *reset_sync*
# Chains in one serpentine, not gate by gate: each egress queue entry's
# gate has flops across the whole queue, and gate-ordered chains overflowed
# global routing in the spine (run top-13).
export RMU_SCAN_GATE_ORDER = 0

# CLOCK TREE
# The trunk is laid by hand along the spine, and the tree builder builds
# the trees under its taps and the clock gates (clock_trunk.tcl). Every
# legalisation from the tree on moves cells out of the channels and off the
# partitions first (legalise.tcl). The port budgets are repaired on the
# built tree as in the partitions (common.mk), and again after global
# routing.
export PRE_CTS_TCL = $(RMU_FLOW)/rmu_top/pre_cts.tcl
# After the tree: own drivers at the register files' clock pins, delay at
# the early taps and partitions, then the port budgets' repair with data
# slew (post_cts.tcl, clock_balance.tcl). The groups' mean latencies are
# balanced to within half a delay stage (12 ps) at SS.
export POST_CTS_TCL = $(RMU_FLOW)/rmu_top/post_cts.tcl
export RMU_CLOCK_BALANCE = 12
# Setup is repaired 10 ps past zero: the east input xlt_credit[0] missed by
# 9.9 ps at signoff where the flow's estimate had met it (run top-12).
export SETUP_SLACK_MARGIN = 10
# The flow's sessions time the AXI registers by the core clock through
# their gate, without the AXI clock and the AXI ports' budgets (see the SDC).
export RMU_FLOW_AXI_AS_CORE = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(RMU_FLOW)/rmu_top/legalise.tcl
# Slew, setup and hold are repaired again on the global routes. The top
# skipped it while its tree spread the core clock over 494 ps (run top-6).
# With the groups balanced to 21.9 ps (run top-13), global routing found the
# AXI output ports at 280 ps and u_slice3/scan_in at 373 ps of slew at SS,
# nets that detour round the walker and the slices beyond the placement
# estimate that the repair after the tree used, and hold at FF at -20.3 ps.
export SKIP_INCREMENTAL_REPAIR = 0
# Setup repair keeps the buffers that slew repair has just laid: its
# UnbufferMove removed 62 after the tree and 70 after global routing, and
# about as many long nets were left at 160 to 790 ps of slew at SS, each a
# single wire from a large driver (run top-14).
export SKIP_BUFFER_REMOVAL = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(RMU_FLOW)/rmu_top/pre_final_report.tcl
