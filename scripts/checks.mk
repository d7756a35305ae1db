# OWN SIMULATION CHECKS
SC_BUILD := $(BUILD)/sc
SC_OPENROAD := openroad -no_init -no_splash -exit -threads 3
FOURSTATE_NETLISTS ?=
# The layouts of record, the variants that the sign-off files name
PORT_VARIANT ?= $(shell sed -n 's/^variant = "\(.*\)"$$/\1/p' signoff/swt_port.toml)
PORT_ODB ?= $(dir $(call results,port))$(PORT_VARIANT)/6_final.odb

.PHONY: fourstate scan-shift-port scan-shift-tile test-sim-checks check-rtl-read

# RTL READ
check-rtl-read:
	scripts/check_rtl_read.sh rtl $(BUILD)/rtl_read

fourstate:
	scripts/fourstate_reset.sh --out $(SC_BUILD)/fourstate$(if $(FOURSTATE_NETLISTS),-netlist --netlist $(FOURSTATE_NETLISTS))

# The partition's layout of record, written out as Verilog
scan-shift-port:
	test -f "$(PORT_ODB)" || { echo "scan shift: FAIL, no database $(PORT_ODB)"; exit 1; }
	mkdir -p $(SC_BUILD)/port
	rm -f $(SC_BUILD)/port/swt_port.v
	NETLIST_ODB=$(PORT_ODB) \
		NETLIST_OUT=$(SC_BUILD)/port/swt_port.v \
		$(SC_OPENROAD) scripts/write_netlist.tcl > $(SC_BUILD)/port/write_netlist.log 2>&1
	test -s $(SC_BUILD)/port/swt_port.v || { cat $(SC_BUILD)/port/write_netlist.log; exit 1; }
	scripts/scan_shift.sh swt_port $(SC_BUILD)/port $(SC_BUILD)/port/swt_port.v

# The layouts of record of the top and the partition, each written out as Verilog; chain k runs through the top's
# segment and the six partitions.
TILE_SCAN_ODB ?= $(dir $(call results,tile))$(TILE_VARIANT)/6_final.odb

scan-shift-tile:
	test -f "$(TILE_SCAN_ODB)" || { echo "scan shift: FAIL, no database $(TILE_SCAN_ODB)"; exit 1; }
	test -f "$(PORT_ODB)" || { echo "scan shift: FAIL, no database $(PORT_ODB)"; exit 1; }
	mkdir -p $(SC_BUILD)/tile
	rm -f $(SC_BUILD)/tile/swt_tile.v $(SC_BUILD)/tile/swt_port.v
	NETLIST_ODB=$(TILE_SCAN_ODB) NETLIST_OUT=$(SC_BUILD)/tile/swt_tile.v \
		$(SC_OPENROAD) scripts/write_netlist.tcl > $(SC_BUILD)/tile/write_tile.log 2>&1
	NETLIST_ODB=$(PORT_ODB) NETLIST_OUT=$(SC_BUILD)/tile/swt_port.v \
		$(SC_OPENROAD) scripts/write_netlist.tcl > $(SC_BUILD)/tile/write_port.log 2>&1
	test -s $(SC_BUILD)/tile/swt_tile.v && test -s $(SC_BUILD)/tile/swt_port.v || { cat $(SC_BUILD)/tile/write_*.log; exit 1; }
	SCAN_SIM=verilator scripts/scan_shift.sh swt_tile $(SC_BUILD)/tile $(SC_BUILD)/tile/swt_tile.v $(SC_BUILD)/tile/swt_port.v

# The layouts of record of the top and the partition, each written out as Verilog, for both four-state benches
.PHONY: fourstate-netlist
FOURSTATE_FINAL := $(SC_BUILD)/fourstate_final
FOURSTATE_NETLIST_TIMEOUT ?= 3600

fourstate-netlist:
	test -f "$(TILE_SCAN_ODB)" || { echo "fourstate: FAIL, no database $(TILE_SCAN_ODB)"; exit 1; }
	test -f "$(PORT_ODB)" || { echo "fourstate: FAIL, no database $(PORT_ODB)"; exit 1; }
	mkdir -p $(FOURSTATE_FINAL)
	rm -f $(FOURSTATE_FINAL)/swt_tile.v $(FOURSTATE_FINAL)/swt_port.v
	NETLIST_ODB=$(TILE_SCAN_ODB) NETLIST_OUT=$(FOURSTATE_FINAL)/swt_tile.v \
		$(SC_OPENROAD) scripts/write_netlist.tcl > $(FOURSTATE_FINAL)/write_tile.log 2>&1
	NETLIST_ODB=$(PORT_ODB) NETLIST_OUT=$(FOURSTATE_FINAL)/swt_port.v \
		$(SC_OPENROAD) scripts/write_netlist.tcl > $(FOURSTATE_FINAL)/write_port.log 2>&1
	test -s $(FOURSTATE_FINAL)/swt_tile.v && test -s $(FOURSTATE_FINAL)/swt_port.v || { cat $(FOURSTATE_FINAL)/write_*.log; exit 1; }
	FOURSTATE_TIMEOUT=$(FOURSTATE_NETLIST_TIMEOUT) scripts/fourstate_reset.sh --out $(FOURSTATE_FINAL)/sim \
		--netlist $(FOURSTATE_FINAL)/swt_tile.v $(FOURSTATE_FINAL)/swt_port.v

# Plants a bad input for each check; uses the netlists that scan-shift-port and scan-shift-tile wrote
test-sim-checks:
	scripts/test_sim_checks.sh $(SC_BUILD)/port/swt_port.v $(SC_BUILD)/tile/swt_tile.v
