RMU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
RMU_FLOW := $(RMU_ROOT)/flow

# DESIGN
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(RMU_ROOT)/,$(shell python3 $(RMU_FLOW)/design_files.py $(RMU_ROOT)/designs/$(DESIGN_NAME).json))
# The flow times the functional constraints with scan_en and test_mode left
# free, so that shift paths get hold repair too.
export SDC_FILE = $(RMU_ROOT)/constraints/$(DESIGN_NAME)/timing.sdc
export RMU_SDC = $(SDC_FILE)

# Slow corner for synthesis; all three, as signoff judges them, for placement
# and repair
export CORNER = WC
export CORNERS = slow fast typical
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
# Typical: signoff judges hold at TT too (63 endpoints missed there in run
# top-12, whose flow loaded SS and FF only)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Flops and the clock tree take the first flavour.
export ASAP7_USE_VT = LVT RVT SLVT
# Adders are left to ABC, which maps them for delay rather than as FAx1 chains.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN
export RMU_CORE_MARGIN = 0.81
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export PRE_FLOORPLAN_TCL = $(RMU_FLOW)/scripts/core_size.tcl
export POST_FLOORPLAN_TCL = $(RMU_FLOW)/scripts/scan_swap.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(RMU_FLOW)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(RMU_FLOW)/scripts/place_repair.tcl
export RMU_SCAN_MAX_LENGTH = 1000
export RMU_SCAN_BAND = 10
export RMU_SCAN_FANOUT = 32
export RMU_SCAN_BUFFER = BUFx4_ASAP7_75t_L
export RMU_SCAN_GATE_ORDER = 1
# Repair aims below 70 ps on data nets, to leave the B0 slew limit met.
export SLEW_MARGIN = 25
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(RMU_FLOW)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Hold is repaired 8 ps past zero: hold inside a block reads up to 5 ps worse
# in flat timing than alone, and signoff's extraction read 2.3 ps under the
# flow's on a port path of run slice-7. The B0 hold uncertainty is left to
# the ECO.
export HOLD_SLACK_MARGIN = 8
# Port budgets follow the tree, so the SDC is read again in POST_CTS_TCL
# before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RMU_FLOW)/scripts/post_cts.tcl
export RMU_FLOW_DIR = $(RMU_FLOW)
