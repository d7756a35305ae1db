SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD := $(CURDIR)/build
LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/swt_port/config.mk flow/swt_tile/config.mk))

-include model/model.mk
-include flow/swt_tile/tile.mk
-include scripts/checks.mk
-include scripts/review.mk
-include scripts/own_checks.mk
.DEFAULT_GOAL := all

# The platform overwrites a design's list, so the flow takes it from make's command line only.
# SLVT buffers buy little over LVT ones and would take a fifth of the SLVT share.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* BUF*_ASAP7_75t_SL

# LEVELS AND FOLDERS
level = $(patsubst port,swt_port,$(patsubst tile,swt_tile,$(1)))
work = $(BUILD)/$(call level,$(1))
results = $(call work,$(1))/results/asap7/$(call level,$(1))/base
reports = $(call work,$(1))/reports/asap7/$(call level,$(1))/base
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(call level,$(1))/config.mk \
	WORK_HOME=$(call work,$(1)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(2)
IR_STAGE ?= 3_place
ABSTRACT_SOURCE ?= 6_final
openroad = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# Python with the klayout module
PYTHON_EXE ?= python3

.PHONY: all
all: $(addprefix final-,$(LEVELS))

# FLOW STAGES
# The flow does not see a new list of cells not to use, so synthesis starts again on a change.
# The SLVT share is only reported at synthesis: the limit holds for placed cells, repair buffers included.
synth-%:
	mkdir -p $(call work,$*)
	echo '$(DONT_USE_CELLS)' | cmp -s - $(call work,$*)/dont_use.txt || \
		{ $(call orfs,$*,clean_synth) && echo '$(DONT_USE_CELLS)' > $(call work,$*)/dont_use.txt; }
	$(call orfs,$*,synth)
	python3 scripts/vt_share.py --modules --max-slvt 100 $(call results,$*)/1_2_yosys.v | tee $(call reports,$*)/vt_share_synth.txt

floorplan-%: synth-%
	$(call orfs,$*,floorplan)

place-%: floorplan-%
	$(call orfs,$*,place)
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/$(call level,$*)/place.tcl RUN_LOG_NAME_STEM=3_place_report)
	python3 scripts/vt_share.py --cells $(call reports,$*)/place_cells.txt | tee $(call reports,$*)/vt_share_place.txt
	$(call check_floorplan,$*,$(call results,$*)/3_place.odb)

cts-%: place-%
	$(call orfs,$*,cts)

route-%: cts-%
	$(call orfs,$*,route)

# One stage on the saved database of the stage before, without the reports and checks of the targets above
stage-%:
	$(call orfs,$*,$(STAGE))

# The partition's via cells take its name, or the top's GDS merge would join them with the top's vias of the same
# name (the partition's via pads, larger, shorted the top's power vias to signal wires on tile_route_2).
final-%: route-%
	$(call orfs,$*,finish)
	$(if $(filter port,$*),$(PYTHON_EXE) scripts/uniquify_gds.py $(call results,$*)/6_final.gds swt_port_)
	$(call check_floorplan,$*,$(call results,$*)/6_final.odb)

# CHECKS
# The top has a checker of its own: partition rows, spine, pins and bumps.
check_floorplan = $(if $(filter tile,$(1)), \
	CHECK_ODB=$(2) CHECK_CONFIG=signoff/swt_tile.toml openroad -python -exit scripts/check_tile_floorplan.py, \
	CHECK_ODB=$(2) CHECK_TARGETS=$(CURDIR)/flow/$(call level,$(1))/targets.tcl \
	$(openroad) scripts/check_floorplan.tcl) | tee $(call reports,$(1))/check_$(basename $(notdir $(2))).txt

check-%:
	$(call check_floorplan,$*,$(lastword $(wildcard $(call results,$*)/3_place.odb $(call results,$*)/6_final.odb)))

# Views for the level above, one corner a session: with both loaded, the fast view takes the slow clock-to-output.
# ABSTRACT_VARIANT=eco writes them from the ECO's database, beside it.
ABSTRACT_VARIANT ?= base
abstract-%:
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/$(call level,$*)/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		ABSTRACT_CORNER=slow ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) FLOW_VARIANT=$(ABSTRACT_VARIANT))
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/$(call level,$*)/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		ABSTRACT_CORNER=fast ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) FLOW_VARIANT=$(ABSTRACT_VARIANT))
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/$(call level,$*)/abstract.tcl RUN_LOG_NAME_STEM=abstract_typ \
		ABSTRACT_CORNER=typ ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) FLOW_VARIANT=$(ABSTRACT_VARIANT))

# The partition's views at global route, beside a copy of the database. The top's base layout was built on them
# up to commit e36d298 and now reads the final views; the target is kept for that layout and is outside the build.
early-views-port:
	mkdir -p $(dir $(call results,port))early
	cp $(call results,port)/5_1_grt.odb $(dir $(call results,port))early/
	$(MAKE) abstract-port ABSTRACT_SOURCE=5_1_grt ABSTRACT_VARIANT=early

test-checks-%:
	NUM_CORES=$(NUM_CORES) SLOW_LIBS='$(SLOW_LIBS)' scripts/test_checks.sh $(call level,$*) $(call work,$*) $(call results,$*)

ir-%:
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/$(call level,$*)/ir.tcl RUN_LOG_NAME_STEM=ir IR_STAGE=$(IR_STAGE))

early-%: place-%
	signoff run signoff/$(call level,$*).toml -j $(NUM_CORES) --early $(call results,$*)/3_place.odb \
		--out $(call work,$*)/early

signoff-%: final-%
	signoff run signoff/$(call level,$*).toml -j $(NUM_CORES) --out $(call work,$*)/signoff

# ECO on a routed database, with sign-off's parasitics: every output port that shares its net with logic gets a
# buffer of its own, then slew, setup and hold are repaired. Only new and resized cells move, and only the nets
# that they touch are routed again. The result is a variant of its own, carried to the final report and GDS.
# The parasitics must come from a sign-off run on the source database, since their net names are matched.
# Detailed route runs in a session of its own, at most four times (scripts/eco_route.sh): a run that meets DRT-1231
# (a pin without access point) is stopped and its pin's cell mirrored in the next.
ECO_SOURCE ?= 6_final
ECO_VARIANT ?= eco
ECO_PARASITICS ?= $(CURDIR)/build/signoff/$(call level,$*)/parasitics
eco_results = $(call work,$(1))/results/asap7/$(call level,$(1))/$(ECO_VARIANT)
eco_logs = $(call work,$(1))/logs/asap7/$(call level,$(1))/$(ECO_VARIANT)

eco-%:
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco FLOW_VARIANT=$(ECO_VARIANT) \
		ECO_DB=$(call results,$*)/$(ECO_SOURCE).odb ECO_PARASITICS=$(ECO_PARASITICS))
	rm -f $(call eco_results,$*)/eco_route_pins.txt
	$(MAKE) eco-route-$*

eco-route-%:
	scripts/eco_route.sh $(call eco_results,$*)/eco_route_pins.txt $(call eco_logs,$*) -- \
		$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl FLOW_VARIANT=$(ECO_VARIANT))
	$(call orfs,$*,do-6_report FLOW_VARIANT=$(ECO_VARIANT))
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
	$(call orfs,$*,do-gds FLOW_VARIANT=$(ECO_VARIANT))
	$(if $(filter port,$*),$(PYTHON_EXE) scripts/uniquify_gds.py $(call eco_results,$*)/6_final.gds swt_port_)

# Flavour-only ECO: the drivers of sign-off's slew misses to their SLVT twins, with no new wire (flow/common/eco_vt.tcl),
# then the final report and GDS of the variant.
eco-vt-%:
	mkdir -p $(call eco_results,$*)
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt FLOW_VARIANT=$(ECO_VARIANT) \
		ECO_DB=$(call results,$*)/$(ECO_SOURCE).odb ECO_PARASITICS=$(ECO_PARASITICS))
	$(call orfs,$*,do-6_report FLOW_VARIANT=$(ECO_VARIANT))
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
	$(call orfs,$*,do-gds FLOW_VARIANT=$(ECO_VARIANT))
	$(if $(filter port,$*),$(PYTHON_EXE) scripts/uniquify_gds.py $(call eco_results,$*)/6_final.gds swt_port_)

clean-%:
	rm -rf $(call work,$*)

# FLOW CHECKS
# An unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply fails the level.
SLOW_LIBS = $(filter-out %SRAM%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

check-flow-port:
	CHECK_ODB=$(call results,port)/3_place.odb CHECK_SDC=constraints/swt_port/func.sdc CHECK_LIBS='$(SLOW_LIBS)' \
		$(openroad) scripts/check_flow.tcl | tee $(call reports,port)/check_flow.txt

# SIGN-OFF
# Every level from a clean checkout to GDS, the partition's ECO and views between them, the top's base layout, the
# command at each level (each in its default folder, where the top's check of levels finds the partition's run) and
# the project's own checks. The layouts are built first and a failed build stops the target. Every check then runs
# whatever the ones before it gave, and the target ends with the highest exit status among them.
# The top's layout of record is its base layout (variant base, the sign-off file's default). Its ECO
# (make eco-chain-tile, variant eco, timed by sign-off's extraction of the base layout and by sign-off's constraints,
# with the settings in flow/swt_tile/config.mk) has no finished route yet and is left out of this target.
TILE_SIGNOFF = signoff run signoff/swt_tile.toml -j $(NUM_CORES)
SIGNOFF_STATUS = $(BUILD)/signoff/status.txt
record_status = status=$$?; echo "$(1) $$status" >> $(SIGNOFF_STATUS)
.PHONY: signoff own-checks eco-chain-tile
signoff:
	$(MAKE) final-port
	signoff run signoff/swt_port.toml -j $(NUM_CORES) -D variant=base --only parasitics \
		--out $(BUILD)/signoff/swt_port_base
	$(MAKE) eco-vt-port ECO_PARASITICS=$(BUILD)/signoff/swt_port_base/parasitics
	$(MAKE) abstract-port ABSTRACT_VARIANT=eco
	$(MAKE) final-tile
	$(MAKE) abstract-tile ABSTRACT_VARIANT=$(TILE_VARIANT)
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_STATUS)
	signoff run signoff/swt_port.toml -j $(NUM_CORES); $(call record_status,swt_port)
	$(TILE_SIGNOFF); $(call record_status,swt_tile)
	$(MAKE) -k own-checks; $(call record_status,own-checks)
	cat $(SIGNOFF_STATUS)
	exit $$(sort -k2 -n $(SIGNOFF_STATUS) | tail -1 | cut -d' ' -f2)

# The ECO reads sign-off's extraction, its func-mode constraints (timing/func/SS/effective.sdc) and its typical-corner
# clock slews (timing/func/TT/sta.tsv), so the base run takes the slack check beside the extraction.
eco-chain-tile:
	$(TILE_SIGNOFF) -D variant=base --only parasitics,slack,electrical --out $(BUILD)/signoff/swt_tile_base
	$(MAKE) eco-tile ECO_VARIANT=eco ECO_PARASITICS=$(BUILD)/signoff/swt_tile_base/parasitics

# CONTINUOUS INTEGRATION
.PHONY: ci check-flow-port
ci:
	scripts/ci.sh
