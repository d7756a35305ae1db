export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR := $(PROJECT_DIR)/flow/swt_tile

export DESIGN_NAME = swt_tile
export DESIGN_NICKNAME = swt_tile
export PLATFORM = asap7

# PARTITION VIEWS
# Every variant is built on the views of the partition's layout of record (eco). A base layout on the partition's
# global-route views (early) was balanced to a clock latency about 40 ps above the routed partition's and missed
# hold at sign-off on the final views. Before any view exists the stand-in that
# tile.mk writes from the port table serves synthesis, which reads only the stub and the pin lists; tile.mk stops
# every later stage until the real views exist.
PORT_RESULTS = $(PROJECT_DIR)/build/swt_port/results/asap7/swt_port
PORT_ABSTRACT = $(PORT_RESULTS)/eco
export PORT_VIEWS ?= $(if $(wildcard $(PORT_ABSTRACT)/swt_port.lef),$(PORT_ABSTRACT),$(PROJECT_DIR)/build/swt_tile/standin)
export PORT_LEF = $(PORT_VIEWS)/swt_port.lef
export PORT_LIB_SLOW = $(PORT_VIEWS)/swt_port_slow.lib
export PORT_LIB_FAST = $(PORT_VIEWS)/swt_port_fast.lib
export PORT_STUB ?= $(PROJECT_DIR)/build/swt_tile/standin/swt_port_stub.sv

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv) $(PORT_STUB)
export SDC_FILE = $(PROJECT_DIR)/constraints/swt_tile/func.sdc
export LEVEL_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PORT_LEF)
export ADDITIONAL_LIBS = $(PORT_LIB_SLOW)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_LIB_FAST)

# SYNTHESIS
# SLVT is needed by the allocator's grant stage; the share is counted after synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# The die follows the partition's outline: two rows of three, a strip along the north and south edges, channels
# between the columns and the spine between the rows.
PORT_SIZE := $(shell awk '/^ *SIZE /{print $$2, $$4; exit}' $(PORT_LEF) 2>/dev/null)
export TILE_EDGE = 1.08
export TILE_STRIP = 10.8
export TILE_CHANNEL = 10.8
# The spine's height holds its busiest cut at 80% of the tracks that M2, M4 and M6 offer after the router's 25%
# adjustment, 46.6 a micron: 4,730 wires at the west slices measured at placement (runs/tile_place_1.rst).
export TILE_SPINE = 127.44
TILE_WIDTH := $(shell echo "2 * $(TILE_EDGE) + 3 * $(word 1,$(PORT_SIZE)) + 2 * $(TILE_CHANNEL) + 0.432" | bc)
TILE_HEIGHT := $(shell echo "2 * ($(TILE_EDGE) + $(TILE_STRIP) + $(word 2,$(PORT_SIZE))) + $(TILE_SPINE)" | bc)
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(TILE_EDGE) $(TILE_EDGE) $(shell echo "$(TILE_WIDTH) - $(TILE_EDGE)" | bc) \
                   $(shell echo "$(TILE_HEIGHT) - $(TILE_EDGE)" | bc)
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export MAX_ROUTING_LAYER = M7
# Clock nets on M5 to M7, the layer that the tree stage's estimate takes: on M4 and up, tile_cts_5's global route
# put the crossbar's registers 116 ps later at the fast corner than the estimate did, and the partition pins
# 4 to 73 ps later, where M5 to M7 carried under a fifth of their tracks.
export MIN_CLK_ROUTING_LAYER = M5

# PLACEMENT
# The guides steer global placement only: post_global_place.tcl drops them before repair and legalization, and puts
# the clamps beside their pins. With the guides, the routability and timing modes of global placement had not
# converged after 1,200 iterations.
export PLACE_DENSITY = 0.40
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/regions.tcl
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
# Repair puts buffers on the Steiner points of nets that cross a partition, up to 75 um inside it; the stock
# 27 um search would leave them there.
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 80}
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/detail_place.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# ROUTING
# No resizer setup or hold repair after global route either, for the reason given in clock_repair_timing.tcl; slew
# and the bounded hold chains are repaired again with the global route's parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_repair.tcl

# ECO ON THE ROUTED TOP (make eco-tile)
# The resizer's setup and hold repair did not end on the top's tree (runs/tile_cts_4.rst). For setup, the ECO
# sizes up weak drivers and slow stages of high fanout on failing paths and then moves cells there to their SLVT
# twins. For hold, it puts delay chains of the kit's hold cell at the failing register inputs
# (flow/common/setup.tcl, flow/common/hold.tcl). Each repair is bounded by its rounds. Both are timed by sign-off's
# own constraints of the source, whose port budgets the flow's SDC does not match (flow/common/eco.tcl).
# These are the settings of the latest ECO; 'make signoff' gives each earlier one its own (ECO2_ARGS,
# ECO3_ARGS and ECO4_ARGS in the Makefile).
export ECO_SETUP = size_stage_vt
export ECO_HOLD = chains
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
export ECO_TIMING = signoff
# The resizer's slew repair is left out: on the extracted top it split cross-core nets behind two-drive buffers
# that broke the limit again (tile_eco_3). The ECO's own slew step mends each miss (flow/common/eco.tcl).
export ECO_REPAIR_DESIGN = 0
# Clock nets with a pin over 55 ps at the typical corner in the source's sign-off (limit 60 ps) get stronger drivers.
export ECO_CLOCK_SLEW_PS = 55
# Long nets take triple spacing on M2 to M7: the slew nets run on M3 beside each other in the gaps between the
# partitions and the die's edges (tile_eco_5). Double width on every layer broke the kit's rect-only rule on M4
# and M5 in the top's ECO route (tile_eco_4).
export ECO_NET_RULE = space
# The ECO's detailed route starts from a global route from scratch, every signal wire destroyed
# (flow/common/eco_route.tcl).
export ECO_ROUTE_FROM ?= global
# Its passes are bounded: the route of tile_eco_7 held one M2 spacing violation from its 19th pass (about 2 h 10 min
# in) to its 53rd. A violation left goes to sign-off's routing check.
export ECO_ROUTE_END_ITERATION = 20
# The flavour-only ECO (make eco-vt-tile) also swaps for setup and hold, timed as sign-off's func mode.
export ECO_VT_TIMING = 1
export ECO_SDC = $(PROJECT_DIR)/constraints/swt_tile/func.sdc

# FINISHING
export ADDITIONAL_GDS = $(PORT_RESULTS)/eco/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
