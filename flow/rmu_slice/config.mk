export DESIGN_NAME = rmu_slice
include $(dir $(DESIGN_CONFIG))../common.mk

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_TYPICAL_LIBS = $(ADDITIONAL_LIBS)

# FLOORPLAN
# The core width gives 52% utilization to the routed cells and macros of
# run slice-8 (7,975 um2), as the specification derives it (Floorplan). Both
# partitions are 98 um high: a strip of rows is left under the 84 um SRAMs,
# and with the areas of slice and walker the top comes out at 2.2:1.
export RMU_CORE_WIDTH = 156.49
export RMU_CORE_HEIGHT = 98.01
export MACRO_PLACEMENT_TCL = $(RMU_FLOW)/rmu_slice/macros.tcl
export IO_CONSTRAINTS = $(RMU_FLOW)/rmu_slice/pins.tcl
export PDN_TCL = $(RMU_FLOW)/scripts/pdn_partition.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
