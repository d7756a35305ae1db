# TOP LEVEL
# Steps of swt_tile beyond the shared stage targets; the Makefile's orfs, results and reports serve here too.
TILE_STANDIN := $(BUILD)/swt_tile/standin
TILE_BUMPS := $(BUILD)/swt_tile/bumps
# The partition's views, those of its layout of record, as in flow/swt_tile/config.mk
PORT_VIEW_DIR = $(dir $(call results,port))eco
# The partition has no typical view yet: its slow one stands in, which overstates its power.
TILE_PORT_LIB = $(firstword $(wildcard $(PORT_VIEW_DIR)/swt_port_typ.lib) $(PORT_VIEW_DIR)/swt_port_slow.lib)
TILE_ODB = $(lastword $(wildcard $(call results,tile)/3_place.odb $(call results,tile)/6_final.odb))

.PHONY: tile-views tile-standin tile-place tile-check tile-bumps tile-ir tile-early-synth

# Partition stand-in: LEF, per-corner Liberty and a port-only stub, from the interface's port table.
$(TILE_STANDIN)/swt_port_stub.sv: doc/interface.rst flow/swt_tile/partition_standin.py
	python3 flow/swt_tile/partition_standin.py --out $(TILE_STANDIN)

tile-standin: $(TILE_STANDIN)/swt_port_stub.sv

synth-tile: tile-standin

# Placement on the partition's real views only, never on the stand-in.
TILE_VIEWS = $(addprefix $(PORT_VIEW_DIR)/,swt_port.lef swt_port_slow.lib swt_port_fast.lib)
tile-views:
	@for view in $(TILE_VIEWS); do test -f $$view || { echo "no partition view $$view"; exit 1; }; done

floorplan-tile: tile-views

# Placement with its reports (slow-corner setup, the request-to-grant path, the level's checker), then the
# congestion at global route: map and the demand across the spine.
tile-place: place-tile
	MAP_ODB=$(call results,tile)/3_place.odb MAP_GUIDES=$(call reports,tile)/place_guides.txt \
		MAP_PNG=$(call reports,tile)/place_congestion.png MAP_CELLS_PNG=$(call reports,tile)/place_cells.png \
		MAP_FIGURE_PNG=$(call reports,tile)/place_figure.png \
		openroad -python -exit flow/swt_tile/congestion_map.py | tee $(call reports,tile)/place_congestion.txt
	DEMAND_ODB=$(call results,tile)/3_place.odb DEMAND_GUIDES=$(call reports,tile)/place_guides.txt \
		openroad -python -exit flow/swt_tile/spine_demand.py | tee $(call reports,tile)/place_spine_demand.txt

tile-check:
	$(call check_floorplan,tile,$(TILE_ODB))

# Bump feed points on the M9 straps, for signoff/swt_tile.toml and the drop estimate.
tile-bumps:
	BUMPS_ODB=$(call results,tile)/2_floorplan.odb BUMPS_OUT=$(TILE_BUMPS) \
		openroad -python -exit flow/swt_tile/bumps.py

# Static drop at the typical corner: the analyser's own model of the partitions, then their current spread over
# their pins.
tile-ir: tile-bumps
	FLOW_HOME=$(FLOW_HOME) IR_ODB=$(TILE_ODB) IR_BUMPS=$(TILE_BUMPS) IR_REPORTS=$(call reports,tile) PROJECT_DIR=$(CURDIR) \
		IR_PORT_LIB=$(TILE_PORT_LIB) IR_PORT_POWER=$(call reports,port)/ir_3_place.txt \
		$(openroad) flow/swt_tile/ir.tcl | tee $(call reports,tile)/ir.txt
	for net in VDD VDD_P VSS; do \
		[ -f $(call reports,tile)/ir_$$net.sp ] || continue; \
		SPREAD_SPICE=$(call reports,tile)/ir_$$net.sp SPREAD_ODB=$(TILE_ODB) \
		SPREAD_SUPPLY=$$([ $$net = VSS ] && echo 0.0 || echo 0.7) \
		openroad -python -exit flow/swt_tile/ir_spread.py | sed "s/^spread:/$$net spread:/"; \
	done | tee -a $(call reports,tile)/ir.txt

tile-early-synth: synth-tile
	signoff run signoff/swt_tile.toml -j $(NUM_CORES) --early $(call results,tile)/1_2_yosys.v \
		--out $(call work,tile)/early_synth

# The tree stage's timing repair again, on the tree that clock_repair.tcl saved (4_1_cts_tree.odb)
.PHONY: tile-cts-repair
tile-cts-repair:
	$(call orfs,tile,run RUN_SCRIPT=$(CURDIR)/flow/swt_tile/tile_cts_repair.tcl RUN_LOG_NAME_STEM=4_1_cts_repair)
	$(call orfs,tile,do-4_cts)

# Timing of the top's global route, one corner a session, as sign-off's func mode sees it
.PHONY: tile-grt-report
tile-grt-report:
	$(call orfs,tile,run RUN_SCRIPT=$(CURDIR)/flow/swt_tile/grt_report.tcl RUN_LOG_NAME_STEM=grt_report_slow GRT_CORNER=slow)
	$(call orfs,tile,run RUN_SCRIPT=$(CURDIR)/flow/swt_tile/grt_report.tcl RUN_LOG_NAME_STEM=grt_report_fast GRT_CORNER=fast)
