# FLAT TIMING AND IR MAPS
# Both read the sign-off runs in their default folders, so they follow 'make signoff'.
SIGNOFF_RUNS := $(BUILD)/signoff
# The top's layout that its sign-off run read (signoff/swt_tile.toml's variant)
TILE_VARIANT ?= $(shell sed -n 's/^variant = "\(.*\)"$$/\1/p' signoff/swt_tile.toml)
PORT_INSTANCES := u_port0 u_port1 u_port2 u_port3 u_port4 u_port5

.PHONY: flat-timing flat-timing-port ir-maps check-scan-inputs check-drc-blackbox test-own-checks
own-checks: flat-timing ir-maps check-scan-inputs check-drc-blackbox scan-shift-port scan-shift-tile fourstate-netlist tile-check

flat-timing:
	scripts/flat_timing.sh --instances '$(PORT_INSTANCES)' --work $(BUILD)/flat_timing/swt_tile \
		$(SIGNOFF_RUNS)/swt_tile $(SIGNOFF_RUNS)/swt_port

# The partition alone, with its own constraints
flat-timing-port:
	scripts/flat_timing.sh --work $(BUILD)/flat_timing/swt_port $(SIGNOFF_RUNS)/swt_port

# Each level is drawn even when the other fails.
ir-maps:
	status=0; \
	python3 scripts/ir_map.py --out $(BUILD)/ir_maps $(SIGNOFF_RUNS)/swt_port VDD VSS || status=1; \
	python3 scripts/ir_map.py --out $(BUILD)/ir_maps $(SIGNOFF_RUNS)/swt_tile VDD VDD_P VSS || status=1; \
	exit $$status

# SCAN INPUTS
# Backs the top's setup false path to the partitions' scan inputs, from the netlists of both layouts of record
check-scan-inputs:
	python3 scripts/check_scan_inputs.py --top $(dir $(call results,tile))$(TILE_VARIANT)/6_final.v \
		$(dir $(call results,port))$(PORT_VARIANT)/6_final.v

# DRC OVER THE PARTITIONS' SRAMS
# Stands in for the top's drc where the sign-off judges the partitions' grid vias on SRAMs that have no layout
# (scripts/check_drc_blackbox.py): only M4.W.3 and M4.S.2 may fail, and each of their markers must lie on an M4
# supply pin of such an SRAM.
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
check-drc-blackbox:
	python3 scripts/check_drc_blackbox.py --run $(SIGNOFF_RUNS)/swt_tile \
		--top-def $(BUILD)/swt_tile/results/asap7/swt_tile/$(TILE_VARIANT)/6_final.def \
		--part-def $(PORT_VIEW_DIR)/6_final.def --part-master swt_port --part-lef $(PORT_VIEW_DIR)/swt_port.lef \
		$(addprefix --lef ,$(SRAM_LEFS))

test-own-checks:
	scripts/test_own_checks.sh $(BUILD)/test_own_checks
