export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR := $(PROJECT_DIR)/flow/swt_port

export DESIGN_NAME = swt_port
export DESIGN_NICKNAME = swt_port
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) $(wildcard $(PROJECT_DIR)/rtl/port/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/swt_port/func.sdc
export LEVEL_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# For the typical view only; the SRAMs have one view, which serves every corner.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# Sized for 48% at the first placement (cells, taps and macros over the core), which routes at about 53%.
# Sides are whole multiples of 0.54 um, two rows and ten sites.
export DIE_AREA = 0 0 150.66 150.66
export CORE_AREA = 2.16 2.16 148.5 148.5
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect.tcl

# Repair leaves slews 15% under the limit on estimated wires: on port_route_10's routed wires 48 pins came out up to
# 12.5% over the 320 ps limit at the slow corner.
export SLEW_MARGIN = 15

# CLOCK TREE
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
