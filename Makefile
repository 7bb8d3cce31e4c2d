# carluke-cps build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD := build
# Releases 1.3 and 2.0 run these stages with settings of their own (flow/eco3.mk, flow/g950.mk)
FLOW_CONFIG := flow/config.mk
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	BUILD_DIR=$(abspath $(BUILD)) WORK_HOME=$(abspath $(BUILD))/orfs \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=flow/$(1).tcl

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc constraints/*.tcl)
SETTINGS := flow/config.mk
ESTIMATES := flow/rc.tcl
# Stage scripts that releases 1.3 and 2.0 replace
PDN_SCRIPT := pdn
CTS_SCRIPT := cts
ECO_SCRIPT := eco
# Files that a replaced stage script sources, for its stamp
ECO_SOURCES :=
ROUTE_SETTINGS := flow/route.mk
# The database that make reports times; set before the stamp rules below read it
TIMING_STAGE ?= place
include $(ROUTE_SETTINGS)
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/carluke_cps/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/carluke_cps/base

.PHONY: all synth floorplan scan pdn place scan_stitch cts route eco drc_repair final gds views handoff signoff \
	reports picture check ci clean FORCE
all: eco3-handoff

# Stage stamps
# Each stamp holds the sha256 of its stage's inputs and is rewritten only when that changes,
# so a stage reruns when its inputs' content changes and never for their dates alone.
$(BUILD)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/synth.sha256: $(RTL) $(SDC) $(SETTINGS) flow/synth_keep.tcl design.json
$(BUILD)/stamps/floorplan.sha256: $(BUILD)/synth/carluke_cps.v flow/floorplan.tcl $(SETTINGS)
$(BUILD)/stamps/scan.sha256: $(BUILD)/floorplan/carluke_cps.odb flow/scan_swap.tcl $(SETTINGS)
$(BUILD)/stamps/pdn.sha256: $(BUILD)/scan/carluke_cps.odb flow/$(PDN_SCRIPT).tcl $(SETTINGS)
$(BUILD)/stamps/place.sha256: $(BUILD)/pdn/carluke_cps.odb flow/place.tcl flow/layers.tcl $(SDC) $(SETTINGS) $(ESTIMATES)
$(BUILD)/stamps/scan_stitch.sha256: $(BUILD)/place/carluke_cps.odb flow/scan_stitch.tcl $(SETTINGS)
$(BUILD)/stamps/cts_tree.sha256: $(BUILD)/scan_stitch/carluke_cps.odb flow/$(CTS_SCRIPT).tcl $(SDC) $(SETTINGS) \
	$(ESTIMATES)
$(BUILD)/stamps/cts.sha256: $(BUILD)/cts/carluke_cps_tree.odb flow/cts_repair.tcl $(SDC) $(SETTINGS) $(ESTIMATES)
$(BUILD)/stamps/global_route.sha256: $(BUILD)/cts/carluke_cps.odb flow/global_route.tcl flow/layers.tcl $(SDC) $(SETTINGS) $(ESTIMATES) \
	$(ROUTE_SETTINGS)
$(BUILD)/stamps/detail_route.sha256: $(BUILD)/route/carluke_cps_global.odb flow/route.tcl flow/layers.tcl $(SDC) $(SETTINGS) $(ESTIMATES) \
	$(ROUTE_SETTINGS)
$(BUILD)/stamps/route.sha256: $(BUILD)/route/carluke_cps_routed.odb flow/fill.tcl $(ROUTE_SETTINGS)
$(BUILD)/stamps/route_spef.sha256: $(BUILD)/route/carluke_cps.odb flow/extract.tcl
$(BUILD)/stamps/eco.sha256: $(BUILD)/route/carluke_cps.odb $(BUILD)/route/carluke_cps.spef flow/$(ECO_SCRIPT).tcl $(ECO_SOURCES) flow/layers.tcl \
	$(SDC) $(SETTINGS) $(ESTIMATES) $(ROUTE_SETTINGS)
$(BUILD)/stamps/eco_route.sha256: $(BUILD)/eco/carluke_cps_repaired.odb flow/eco_route.tcl flow/layers.tcl \
	$(ROUTE_SETTINGS)
$(BUILD)/stamps/eco_spef.sha256: $(BUILD)/eco/carluke_cps.odb flow/extract.tcl
$(BUILD)/stamps/eco_swap.sha256: $(BUILD)/eco/carluke_cps.odb $(BUILD)/eco/carluke_cps.spef flow/eco_swap.tcl \
	flow/eco_swap_apply.tcl flow/layers.tcl $(SDC) $(SETTINGS) $(ESTIMATES) $(ROUTE_SETTINGS)
$(BUILD)/stamps/drc_repair.sha256: $(BUILD)/eco_swap/carluke_cps.odb flow/drc_repair.tcl flow/layers.tcl \
	$(ROUTE_SETTINGS)
$(BUILD)/stamps/final.sha256: $(BUILD)/drc_repair/carluke_cps.odb flow/final.tcl flow/extract.tcl
$(BUILD)/stamps/views.sha256: $(BUILD)/final/carluke_cps.odb $(BUILD)/final/carluke_cps.spef flow/views.tcl \
	flow/timing_model.tcl $(SDC)
$(BUILD)/stamps/reports.sha256: $(BUILD)/$(TIMING_STAGE)/carluke_cps.odb flow/report_timing.tcl $(SDC) $(SETTINGS) $(ESTIMATES)

# Synthesis
# The netlist is copied without Yosys's source attributes, which hold the checkout's path, so that
# two checkouts of one commit give the later stages the same input.
synth: $(BUILD)/synth/carluke_cps.v
$(BUILD)/synth/carluke_cps.v: $(BUILD)/stamps/synth.sha256
	rm -rf $(BUILD)/orfs/results/asap7/carluke_cps/base/1_*
	$(ORFS) synth
	mkdir -p $(@D)
	sed 's#(\* src = "[^"]*" \*)##' $(BUILD)/orfs/results/asap7/carluke_cps/base/1_2_yosys.v >$@
	cp $(BUILD)/orfs/reports/asap7/carluke_cps/base/synth_stat.txt $(@D)/synth_stat.txt

# Physical stages
floorplan: $(BUILD)/floorplan/carluke_cps.odb
$(BUILD)/floorplan/carluke_cps.odb: $(BUILD)/stamps/floorplan.sha256
	$(call RUN,floorplan)

scan: $(BUILD)/scan/carluke_cps.odb
$(BUILD)/scan/carluke_cps.odb: $(BUILD)/stamps/scan.sha256
	$(ORFS) run RUN_LOG_NAME_STEM=scan RUN_SCRIPT=flow/scan_swap.tcl

pdn: $(BUILD)/pdn/carluke_cps.odb
$(BUILD)/pdn/carluke_cps.odb: $(BUILD)/stamps/pdn.sha256
	$(call RUN,$(PDN_SCRIPT))

place: $(BUILD)/place/carluke_cps.odb
$(BUILD)/place/carluke_cps.odb: $(BUILD)/stamps/place.sha256
	$(call RUN,place)

scan_stitch: $(BUILD)/scan_stitch/carluke_cps.odb
$(BUILD)/scan_stitch/carluke_cps.odb: $(BUILD)/stamps/scan_stitch.sha256
	$(call RUN,scan_stitch)
# The stitch stage writes the chain list beside its database
$(BUILD)/scan_stitch/chains.txt: $(BUILD)/scan_stitch/carluke_cps.odb ;

$(BUILD)/cts/carluke_cps_tree.odb: $(BUILD)/stamps/cts_tree.sha256
	$(call RUN,$(CTS_SCRIPT))

# make cts also times every mode on the repaired tree, one mode and corner a session
cts: $(BUILD)/cts/carluke_cps.odb
	$(MAKE) --no-print-directory reports TIMING_STAGE=cts
$(BUILD)/cts/carluke_cps.odb: $(BUILD)/stamps/cts.sha256
	$(call RUN,cts_repair)

$(BUILD)/route/carluke_cps_global.odb: $(BUILD)/stamps/global_route.sha256
	$(call RUN,global_route)

$(BUILD)/route/carluke_cps_routed.odb: $(BUILD)/stamps/detail_route.sha256
	$(call RUN,route)

route: $(BUILD)/route/carluke_cps.odb
$(BUILD)/route/carluke_cps.odb: $(BUILD)/stamps/route.sha256
	$(call RUN,fill)

# Extraction, timing ECO and the final database
$(BUILD)/route/carluke_cps.spef: $(BUILD)/stamps/route_spef.sha256
	$(ORFS) run RUN_LOG_NAME_STEM=extract_route RUN_SCRIPT=flow/extract.tcl EXTRACT_STAGE=route

# The ECO repairs on the route's extraction (eco), routes its changes (eco_route), and repairs what
# the new routes lost by Vt swaps on their own extraction (eco_swap), which changes no wire.
eco: $(BUILD)/eco_swap/carluke_cps.odb
$(BUILD)/eco/carluke_cps_repaired.odb: $(BUILD)/stamps/eco.sha256
	$(call RUN,$(ECO_SCRIPT))

$(BUILD)/eco/carluke_cps.odb: $(BUILD)/stamps/eco_route.sha256
	$(call RUN,eco_route)

$(BUILD)/eco/carluke_cps.spef: $(BUILD)/stamps/eco_spef.sha256
	$(ORFS) run RUN_LOG_NAME_STEM=extract_eco RUN_SCRIPT=flow/extract.tcl EXTRACT_STAGE=eco

$(BUILD)/eco_swap/carluke_cps.odb: $(BUILD)/stamps/eco_swap.sha256
	$(call RUN,eco_swap)
	$(call RUN,eco_swap_apply)

# The router's own check of the whole die, and a detailed reroute of every signal net that it
# finds too close to the supply grid (flow/drc_repair.tcl).
drc_repair: $(BUILD)/drc_repair/carluke_cps.odb
$(BUILD)/drc_repair/carluke_cps.odb: $(BUILD)/stamps/drc_repair.sha256
	$(call RUN,drc_repair)

# The reports read the final database. The sub-make takes it as made, so that a dry run (make -n),
# which makes nothing, does not call this rule again without end.
final: $(BUILD)/final/carluke_cps.odb
$(BUILD)/final/carluke_cps.odb: $(BUILD)/stamps/final.sha256
	$(call RUN,final)
	$(ORFS) run RUN_LOG_NAME_STEM=extract_final RUN_SCRIPT=flow/extract.tcl EXTRACT_STAGE=final
	$(MAKE) --no-print-directory reports TIMING_STAGE=final -o $(BUILD)/final/carluke_cps.odb

$(BUILD)/final/carluke_cps.spef $(BUILD)/final/carluke_cps.def $(BUILD)/final/carluke_cps.v: \
	$(BUILD)/final/carluke_cps.odb

# GDS, streamed by the flow with the platform's layer map
# The SRAM has no layout in the platform, so its cell stays empty in the GDS.
gds: $(BUILD)/final/carluke_cps.gds
$(BUILD)/final/carluke_cps.gds: $(BUILD)/final/carluke_cps.def
	mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS)
	cp $< $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds GDS_ALLOW_EMPTY=fakeram_256x64
	cp $(ORFS_RESULTS)/6_final.gds $@

# Constraints of each mode and timing models at SS and FF
# Each mode's SDC is written in a session of its own, and each corner's timing model in another
# that loads only that corner, from the func SDC without the clock ports' drivers.
views: $(BUILD)/final/views.done
$(BUILD)/final/views.done: $(BUILD)/stamps/views.sha256
	for mode in func mbist shift; do \
		$(ORFS) run RUN_LOG_NAME_STEM=views_$$mode RUN_SCRIPT=flow/views.tcl VIEW_MODE=$$mode; \
	done
	for corner in slow fast; do \
		$(ORFS) run RUN_LOG_NAME_STEM=timing_model_$$corner RUN_SCRIPT=flow/timing_model.tcl VIEW_CORNER=$$corner; \
	done
	touch $@

# Hand-off views, collected from the final database
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := carluke_cps.gds carluke_cps.lef carluke_cps_slow.lib carluke_cps_fast.lib carluke_cps.v \
	carluke_cps.spef carluke_cps_func.sdc carluke_cps_mbist.sdc carluke_cps_shift.sdc
handoff: $(HANDOFF)/SHA256SUMS
$(HANDOFF)/SHA256SUMS: $(BUILD)/final/carluke_cps.odb $(BUILD)/final/carluke_cps.gds $(BUILD)/final/views.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(addprefix $(BUILD)/final/,$(HANDOFF_FILES)) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) >SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# ECO 1: eligible-user count
# The RTL, testbench and model of release 1.1 are those of release 1.0 with the patches of eco/eco1
# applied in the order of their names, in a copy under build/eco1/src. Releases 1.3 and 2.0 start
# from the same patches.
ECO1 := $(BUILD)/eco1
ECO1_COPIED := rtl tb model design.json
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
# The mends of release 1.3, which release 2.0 takes too
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO1_SOURCE_FILES := $(shell find rtl tb model -type f -not -name '*.pyc') design.json $(ECO1_PATCHES) \
	scripts/eco_design.py
$(BUILD)/stamps/eco1_sources.sha256: $(ECO1_SOURCE_FILES)

.PHONY: eco1-sources
eco1-sources: $(ECO1)/design.json
$(ECO1)/design.json: $(BUILD)/stamps/eco1_sources.sha256
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r $(ECO1_COPIED) $(ECO1)/src/
	test -n "$(ECO1_PATCHES)"
	for patch in $(abspath $(ECO1_PATCHES)); do \
		patch -p1 -d $(ECO1)/src --no-backup-if-mismatch <$$patch; \
	done
	scripts/eco_design.py $(ECO1)/src/design.json $(ECO1)/src >$@

# Release 2.0: speed grade of 950 MHz
# Release 1.1's function built from the RTL at 950 MHz in the outline and pins of release 1.2. Its
# sources are those of release 1.0 with the patches of eco/eco1, eco/eco3 and then eco/g950 applied, in a copy
# under build/g950/src that also holds the 950 MHz constraints and links to flow/ and scripts/. The
# release stages then run unchanged in build/g950 with the settings of flow/g950.mk, which point the
# flow at that copy, and with the stage scripts of their own for the grid and the clock trees.
G950 := $(BUILD)/g950
G950_PATCHES := $(sort $(wildcard eco/g950/*.patch))
G950_CONSTRAINTS := constraints/common.tcl constraints/shift.sdc $(wildcard constraints/g950/*)
G950_SOURCE_FILES := $(ECO1_SOURCE_FILES) $(ECO3_PATCHES) $(G950_PATCHES) $(G950_CONSTRAINTS)
$(G950)/stamps/g950_sources.sha256: $(G950_SOURCE_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

.PHONY: g950-sources g950-synth g950-floorplan g950-pdn g950-place g950-scan_stitch g950-cts g950-route g950-eco \
	g950-drc_repair g950 g950-gds g950-views g950-handoff g950-reports \
	g950-picture g950-digests g950-own-checks g950-pins signoff-950 g950-signoff-run
g950-sources: $(G950)/design.json
$(G950)/design.json: $(G950)/stamps/g950_sources.sha256
	rm -rf $(G950)/src
	mkdir -p $(G950)/src/constraints
	cp -r $(ECO1_COPIED) $(G950)/src/
	for patch in $(abspath $(ECO1_PATCHES) $(ECO3_PATCHES) $(G950_PATCHES)); do \
		patch -p1 -d $(G950)/src --no-backup-if-mismatch <$$patch; \
	done
	cp constraints/shift.sdc constraints/g950/func.sdc constraints/g950/mbist.sdc $(G950)/src/constraints/
	ln -s $(abspath flow) $(G950)/src/flow
	ln -s $(abspath scripts) $(G950)/src/scripts
	scripts/eco_design.py $(G950)/src/design.json $(G950)/src >$@

# The release stages on the copy
G950_PDN_SCRIPT := g950_pdn
G950_CTS_SCRIPT := g950_cts
G950_ECO_SCRIPT := g950_eco
G950_ECO_SOURCES := flow/g950_port_clocks.tcl
G950_MAKE = $(MAKE) --no-print-directory BUILD=$(G950) FLOW_CONFIG=flow/g950.mk \
	SETTINGS="flow/config.mk flow/g950.mk" SDC="$(G950_CONSTRAINTS)" \
	RTL="$(G950)/design.json $(call design_files,$(G950)/design.json)" \
	PDN_SCRIPT=$(G950_PDN_SCRIPT) CTS_SCRIPT=$(G950_CTS_SCRIPT) ECO_SCRIPT=$(G950_ECO_SCRIPT) \
	ECO_SOURCES=$(G950_ECO_SOURCES)
G950_FINAL := $(addprefix -o $(G950)/final/carluke_cps.,odb def spef v)

g950: $(G950)/design.json
	$(G950_MAKE) final

g950-synth g950-floorplan g950-pdn g950-place g950-scan_stitch g950-cts g950-route g950-eco g950-drc_repair: \
	g950-%: $(G950)/design.json
	$(G950_MAKE) $*

g950-gds g950-views g950-handoff g950-picture g950-digests: g950-%: $(G950)/design.json
	$(G950_MAKE) $*

g950-reports: $(G950)/design.json
	$(G950_MAKE) reports TIMING_STAGE=$(or $(G950_STAGE),final)

# The pins of 2.0's abstract against release 1.0's databases, which are built in minutes: the signal
# pins against its floorplan and the M9 supply pins against its grid, both equal to those of
# releases 1.1 and 1.2 (run s25-pins). Any difference fails.
g950-pins: g950-handoff pdn
	PIN_ODB=$(abspath $(BUILD))/floorplan/carluke_cps.odb PIN_OUT=$(abspath $(G950))/handoff/pins_1.x.txt \
		openroad -exit -no_init scripts/pin_list.tcl
	PIN_LEF=$(abspath $(G950))/handoff/carluke_cps.lef PIN_OUT=$(abspath $(G950))/handoff/pins_2.0.txt \
		openroad -exit -no_init scripts/pin_list.tcl
	diff $(G950)/handoff/pins_1.x.txt $(G950)/handoff/pins_2.0.txt >$(G950)/handoff/pins.diff || \
		{ echo "g950-pins: the pins of 2.0 differ from those of 1.x, see $(G950)/handoff/pins.diff"; exit 1; }
	@echo "g950-pins: $$(wc -l <$(G950)/handoff/pins_2.0.txt) pin shapes, equal to release 1.x"
	PIN_KIND=supply PIN_ODB=$(abspath $(BUILD))/pdn/carluke_cps.odb \
		PIN_OUT=$(abspath $(G950))/handoff/supply_pins_1.x.txt openroad -exit -no_init scripts/pin_list.tcl
	PIN_KIND=supply PIN_LEF=$(abspath $(G950))/handoff/carluke_cps.lef \
		PIN_OUT=$(abspath $(G950))/handoff/supply_pins_2.0.txt openroad -exit -no_init scripts/pin_list.tcl
	diff $(G950)/handoff/supply_pins_1.x.txt $(G950)/handoff/supply_pins_2.0.txt \
		>$(G950)/handoff/supply_pins.diff || \
		{ echo "g950-pins: the supply pins of 2.0 differ from those of 1.x, see $(G950)/handoff/supply_pins.diff"; exit 1; }
	@echo "g950-pins: $$(wc -l <$(G950)/handoff/supply_pins_2.0.txt) supply pin shapes, equal to release 1.x"

# The obstructions of 2.0's abstract against release 1.3's, listed and not judged
.PHONY: g950-obstructions
g950-obstructions: g950-handoff eco3-handoff
	sed -n '/^ *OBS/,/^ *END/p' $(ECO3)/handoff/carluke_cps.lef >$(G950)/handoff/obstructions_1.3.txt
	sed -n '/^ *OBS/,/^ *END/p' $(G950)/handoff/carluke_cps.lef >$(G950)/handoff/obstructions_2.0.txt
	test -s $(G950)/handoff/obstructions_2.0.txt
	diff $(G950)/handoff/obstructions_1.3.txt $(G950)/handoff/obstructions_2.0.txt \
		>$(G950)/handoff/obstructions.diff || true
	@echo "g950-obstructions: $$(grep -c '^[<>]' $(G950)/handoff/obstructions.diff || true) obstruction lines differ, see $(G950)/handoff/obstructions.diff"

# The own checks on 2.0's database, with the four-state simulation of its RTL copy
g950-own-checks: g950
	status=0; \
	$(G950_MAKE) -k $(G950_FINAL) check-scan check-collar check-vt check-layout check-clocks scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck-g950 || status=1; \
	exit $$status

# Sign-off of release 2.0
# The hand-off of 2.0 is built beside release 1.0's floorplan and grid databases, which the pin
# comparison and the frozen table read. The own checks and the pin comparison then run one after the
# other, so that no two sub-makes of build/g950 run at once, and the sign-off command after them.
signoff-950:
	status=0; \
	$(MAKE) --no-print-directory -j2 -k g950-handoff pdn floorplan || status=1; \
	$(MAKE) --no-print-directory -k g950-checks || status=1; \
	$(MAKE) --no-print-directory g950-signoff-run || status=1; \
	exit $$status

.PHONY: g950-checks
g950-checks: g950-handoff
	status=0; \
	$(MAKE) --no-print-directory -k g950-own-checks || status=1; \
	$(MAKE) --no-print-directory g950-pins || status=1; \
	exit $$status

g950-signoff-run: g950-handoff floorplan
	signoff run signoff/carluke_cps_950.toml --record -j 8

# Release 1.3: ECO 3
# Release 1.1's function with the mends of eco/eco3, built from the RTL in the outline, pins and
# grid of release 1.2 (doc/eco3.rst). Its sources are those of release 1.0 with the patches of
# eco/eco1 and then eco/eco3 applied, in a copy under build/eco3/src that also holds the mode
# constraints and links to flow/ and scripts/. The release stages then run unchanged in build/eco3
# with the settings of flow/eco3.mk, which point the flow at that copy, and with release 1.2's grid.
ECO3 := $(BUILD)/eco3
ECO3_SOURCE_FILES := $(ECO1_SOURCE_FILES) $(ECO3_PATCHES) $(SDC)
$(ECO3)/stamps/eco3_sources.sha256: $(ECO3_SOURCE_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco3-sources eco3 eco3-synth eco3-floorplan eco3-pdn eco3-place eco3-scan_stitch eco3-cts eco3-route \
	eco3-eco eco3-drc_repair eco3-gds eco3-views eco3-handoff eco3-reports eco3-picture eco3-digests \
	eco3-own-checks eco3-pins eco3-checks eco3-signoff-run signoff-eco3
eco3-sources: $(ECO3)/design.json
$(ECO3)/design.json: $(ECO3)/stamps/eco3_sources.sha256
	rm -rf $(ECO3)/src
	mkdir -p $(ECO3)/src/constraints
	cp -r $(ECO1_COPIED) $(ECO3)/src/
	test -n "$(ECO3_PATCHES)"
	for patch in $(abspath $(ECO1_PATCHES) $(ECO3_PATCHES)); do \
		patch -p1 -d $(ECO3)/src --no-backup-if-mismatch <$$patch; \
	done
	cp constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc $(ECO3)/src/constraints/
	ln -s $(abspath flow) $(ECO3)/src/flow
	ln -s $(abspath scripts) $(ECO3)/src/scripts
	scripts/eco_design.py $(ECO3)/src/design.json $(ECO3)/src >$@

# The release stages on the copy
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3) FLOW_CONFIG=flow/eco3.mk \
	SETTINGS="flow/config.mk flow/eco3.mk" \
	RTL="$(ECO3)/design.json $(call design_files,$(ECO3)/design.json)" PDN_SCRIPT=g950_pdn
ECO3_FINAL := $(addprefix -o $(ECO3)/final/carluke_cps.,odb def spef v)

eco3: $(ECO3)/design.json
	$(ECO3_MAKE) final

eco3-synth eco3-floorplan eco3-pdn eco3-place eco3-scan_stitch eco3-cts eco3-route eco3-eco eco3-drc_repair \
	eco3-gds eco3-views eco3-handoff eco3-picture eco3-digests: eco3-%: $(ECO3)/design.json
	$(ECO3_MAKE) $*

eco3-reports: $(ECO3)/design.json
	$(ECO3_MAKE) reports TIMING_STAGE=$(or $(ECO3_STAGE),final)

# The pins of 1.3's abstract against release 1.0's floorplan and grid databases, as for 2.0
eco3-pins: eco3-handoff pdn
	PIN_ODB=$(abspath $(BUILD))/floorplan/carluke_cps.odb PIN_OUT=$(abspath $(ECO3))/handoff/pins_1.x.txt \
		openroad -exit -no_init scripts/pin_list.tcl
	PIN_LEF=$(abspath $(ECO3))/handoff/carluke_cps.lef PIN_OUT=$(abspath $(ECO3))/handoff/pins_1.3.txt \
		openroad -exit -no_init scripts/pin_list.tcl
	diff $(ECO3)/handoff/pins_1.x.txt $(ECO3)/handoff/pins_1.3.txt >$(ECO3)/handoff/pins.diff || \
		{ echo "eco3-pins: the pins of 1.3 differ from those of 1.x, see $(ECO3)/handoff/pins.diff"; exit 1; }
	@echo "eco3-pins: $$(wc -l <$(ECO3)/handoff/pins_1.3.txt) pin shapes, equal to release 1.x"
	PIN_KIND=supply PIN_ODB=$(abspath $(BUILD))/pdn/carluke_cps.odb \
		PIN_OUT=$(abspath $(ECO3))/handoff/supply_pins_1.x.txt openroad -exit -no_init scripts/pin_list.tcl
	PIN_KIND=supply PIN_LEF=$(abspath $(ECO3))/handoff/carluke_cps.lef \
		PIN_OUT=$(abspath $(ECO3))/handoff/supply_pins_1.3.txt openroad -exit -no_init scripts/pin_list.tcl
	diff $(ECO3)/handoff/supply_pins_1.x.txt $(ECO3)/handoff/supply_pins_1.3.txt \
		>$(ECO3)/handoff/supply_pins.diff || \
		{ echo "eco3-pins: the supply pins of 1.3 differ from those of 1.x, see $(ECO3)/handoff/supply_pins.diff"; exit 1; }
	@echo "eco3-pins: $$(wc -l <$(ECO3)/handoff/supply_pins_1.3.txt) supply pin shapes, equal to release 1.x"

# The own checks on 1.3's database, with the four-state simulation of its RTL copy
eco3-own-checks: eco3
	status=0; \
	$(ECO3_MAKE) -k $(ECO3_FINAL) check-scan check-collar check-vt check-layout check-clocks scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck-eco3 || status=1; \
	exit $$status

eco3-checks: eco3-handoff
	status=0; \
	$(MAKE) --no-print-directory -k eco3-own-checks || status=1; \
	$(MAKE) --no-print-directory eco3-pins || status=1; \
	exit $$status

eco3-signoff-run: eco3-handoff floorplan
	signoff run signoff/carluke_cps_eco3.toml --record -j 8

# Sign-off of release 1.3
# The hand-off is built beside release 1.0's floorplan and grid databases, which the pin comparison
# and the frozen table read. The own checks and the pin comparison then run one after the other, so
# that no two sub-makes of build/eco3 run at once, and the sign-off command after them.
signoff-eco3:
	status=0; \
	$(MAKE) --no-print-directory -j2 -k eco3-handoff pdn floorplan || status=1; \
	$(MAKE) --no-print-directory -k eco3-checks || status=1; \
	$(MAKE) --no-print-directory eco3-signoff-run || status=1; \
	exit $$status

# Sign-off
# make signoff builds the current release, 1.3, from the RTL and signs it off, recorded in
# runs/signoff.csv. Release 2.0 has make signoff-950 of its own, which never runs beside it: a
# detailed route (up to 25 GB) and a run of the sign-off command (up to 23 GB) never run beside
# each other on this 47 GB machine.
signoff: signoff-eco3

# Own checks
# CHECK_STAGE picks the database. The outline is the frozen one of doc/plan.rst. The clock check
# reads the stage's SPEF where there is one, and each corner runs in a session of its own.
CHECK_STAGE ?= final
CHECK_DB = CHECK_ODB=$(abspath $(BUILD))/$(CHECK_STAGE)/carluke_cps.odb
CHECK_SPEF = $(wildcard $(abspath $(BUILD))/$(CHECK_STAGE)/carluke_cps.spef)
OUTLINE := CHECK_DIE_WIDTH=259.470 CHECK_DIE_HEIGHT=186.840 CHECK_CORE_MARGIN=2.16
.PHONY: own-checks check-scan check-collar check-vt check-layout check-clocks
own-checks: check-scan check-collar check-vt check-layout check-clocks scan-sim xcheck

check-scan:
	$(ORFS) run RUN_LOG_NAME_STEM=check_scan RUN_SCRIPT=scripts/check_scan.tcl $(CHECK_DB)

check-collar:
	$(ORFS) run RUN_LOG_NAME_STEM=check_collar RUN_SCRIPT=scripts/check_collar.tcl $(CHECK_DB)

check-vt:
	$(ORFS) run RUN_LOG_NAME_STEM=check_vt RUN_SCRIPT=scripts/check_vt.tcl $(CHECK_DB)

check-layout:
	$(ORFS) run RUN_LOG_NAME_STEM=check_layout RUN_SCRIPT=scripts/check_layout.tcl $(CHECK_DB) $(OUTLINE)

check-clocks:
	status=0; for corner in slow fast; do \
		$(ORFS) run RUN_LOG_NAME_STEM=check_clocks_$$corner RUN_SCRIPT=scripts/check_clocks.tcl \
			$(CHECK_DB) CHECK_CORNER=$$corner \
			$(if $(CHECK_SPEF),CHECK_SPEF_SLOW=$(CHECK_SPEF) CHECK_SPEF_FAST=$(CHECK_SPEF)) || status=1; \
	done; exit $$status

# Scan shift simulation through every chain
# Without SCAN_CHAINS, the chain lengths are not compared with the stitch's list.
NETLIST ?= $(BUILD)/final/carluke_cps.v
SCAN_CHAINS ?= $(BUILD)/scan_stitch/chains.txt
.PHONY: scan-sim
scan-sim:
	scripts/scan_shift.sh $(NETLIST) $(BUILD)/scan_sim $(SCAN_CHAINS)

# Timing in every mode
# TIMING_STAGE (set near the top) picks the database (place, cts, route, eco or final), and each
# mode is timed at SS for setup and at FF for hold, one session each.
reports: $(BUILD)/stamps/reports.sha256
	for mode in func mbist shift; do \
		for corner in slow fast; do \
			$(ORFS) run RUN_LOG_NAME_STEM=timing_$${mode}_$$corner RUN_SCRIPT=flow/report_timing.tcl \
				TIMING_MODE=$$mode TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=$$corner; \
		done; \
	done

# Congestion probe: global routing of a stage's database, to judge a placement before the tree
CONGESTION_STAGE ?= place
CONGESTION_ITERATIONS ?= 20
.PHONY: congestion
congestion:
	$(ORFS) run RUN_LOG_NAME_STEM=congestion_$(CONGESTION_STAGE) RUN_SCRIPT=flow/congestion.tcl \
		CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS)

# Layout picture of a stage (PICTURE_STAGE, default the final database)
PICTURE_STAGE ?= final
picture: $(BUILD)/$(PICTURE_STAGE)/carluke_cps.png
$(BUILD)/$(PICTURE_STAGE)/carluke_cps.png: $(BUILD)/$(PICTURE_STAGE)/carluke_cps.odb scripts/layout_boxes.tcl \
	scripts/layout_picture.py
	PICTURE_ODB=$(abspath $<) PICTURE_BOXES=$(abspath $(@D))/boxes.txt openroad -exit -no_init scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(@D)/boxes.txt -rd png=$@ -rd width=700

# Content digests of every stage's database, to compare two builds stage by stage
DIGEST_STAGES := floorplan/carluke_cps scan/carluke_cps pdn/carluke_cps place/carluke_cps \
	scan_stitch/carluke_cps cts/carluke_cps_tree cts/carluke_cps route/carluke_cps_global \
	route/carluke_cps_routed route/carluke_cps eco/carluke_cps_repaired eco/carluke_cps \
	eco_swap/carluke_cps drc_repair/carluke_cps final/carluke_cps
.PHONY: digests
digests:
	mkdir -p $(BUILD)/digests
	sha256sum <$(BUILD)/synth/carluke_cps.v | sed 's/ *-$$/ synth netlist/' >$(BUILD)/digests/synth.txt
	for stage in $(DIGEST_STAGES); do \
		[ -f $(BUILD)/$$stage.odb ] && echo $$stage || echo "digests: no $$stage.odb, left out" >&2; \
	done | xargs -P 4 -I STAGE sh -c 'name=$$(echo STAGE | tr / _); \
		DIGEST_ODB=$(abspath $(BUILD))/STAGE.odb DIGEST_OUT=$(abspath $(BUILD))/digests/$$name.txt \
		openroad -exit -no_init scripts/db_digest.tcl >$(BUILD)/digests/$$name.log 2>&1 || \
		{ echo "digests: STAGE failed, see $(BUILD)/digests/$$name.log"; exit 255; }'
	for file in $(BUILD)/digests/*.txt; do sed "s#^#$$(basename $$file .txt) #" $$file; done

# Floorplan and placement checks
check: $(BUILD)/place/carluke_cps.odb
	$(ORFS) run RUN_LOG_NAME_STEM=check_floorplan RUN_SCRIPT=scripts/check_floorplan.tcl \
		CHECK_ODB=$(abspath $<) CHECK_UTILIZATION=53 CHECK_ASPECT=1.4 CHECK_SPEC=$(abspath doc/interface.rst)

# Continuous integration
# The flow runs through global placement, and the checks below fail on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. It runs
# on release 1.3's copy and grid, in build/eco3/ci.
ci: $(ECO3)/design.json
	$(MAKE) --no-print-directory -j2 ci-flow-eco3 ci-function

# The CI stages give the flow build/eco3/ci as its build folder, and flow/eco3.mk finds the source
# copy beside the stage results, so a link puts it there.
.PHONY: ci-flow-eco3
ci-flow-eco3: $(ECO3)/design.json
	mkdir -p $(ECO3)/ci
	ln -sfn ../src $(ECO3)/ci/src
	$(ECO3_MAKE) ci-flow CI_CONFIG=signoff/carluke_cps_eco3.toml

# Build the grid and the CI placement in a serial make
# The flow's rule for the netlist and its SDC has two targets that are not grouped, so a parallel
# make runs Yosys once for each, at the same time. The checks after placement run side by side.
ci-flow:
	$(MAKE) --no-print-directory -j1 $(CI_BUILD)/place/carluke_cps.odb
	$(MAKE) --no-print-directory -j7 ci-floorplan ci-design-func ci-design-mbist ci-design-shift ci-early \
		ci-scan ci-scan-sim

# CI placement and stitch
# flow/ci_place.tcl is the release placement without its slew and setup repair. It reads the
# release grid through a link and writes to build/ci, which no release stage reads. The stitch
# runs unchanged on that placement. CI_ORFS gives BUILD_DIR and WORK_HOME a second time, and make
# takes the last value given on its command line.
CI_BUILD := $(BUILD)/ci
CI_ORFS = $(ORFS) BUILD_DIR=$(abspath $(CI_BUILD)) WORK_HOME=$(abspath $(CI_BUILD))/orfs
$(BUILD)/stamps/ci_place.sha256: $(BUILD)/pdn/carluke_cps.odb flow/ci_place.tcl flow/place.tcl flow/layers.tcl $(SDC) \
	$(SETTINGS) $(ESTIMATES)
$(BUILD)/stamps/ci_scan_stitch.sha256: $(CI_BUILD)/place/carluke_cps.odb flow/scan_stitch.tcl $(SETTINGS)

$(CI_BUILD)/place/carluke_cps.odb: $(BUILD)/stamps/ci_place.sha256
	mkdir -p $(CI_BUILD)
	ln -sfn ../pdn $(CI_BUILD)/pdn
	$(CI_ORFS) run RUN_LOG_NAME_STEM=place RUN_SCRIPT=flow/ci_place.tcl

$(CI_BUILD)/scan_stitch/carluke_cps.odb: $(BUILD)/stamps/ci_scan_stitch.sha256
	$(CI_ORFS) run RUN_LOG_NAME_STEM=scan_stitch RUN_SCRIPT=flow/scan_stitch.tcl

# Checks on the CI placement
ci-floorplan: $(CI_BUILD)/place/carluke_cps.odb
	$(CI_ORFS) run RUN_LOG_NAME_STEM=check_floorplan RUN_SCRIPT=scripts/check_floorplan.tcl \
		CHECK_ODB=$(abspath $<) CHECK_UTILIZATION=53 CHECK_ASPECT=1.4 CHECK_SPEC=$(abspath doc/interface.rst)

ci-design-%: $(CI_BUILD)/place/carluke_cps.odb
	$(CI_ORFS) run RUN_LOG_NAME_STEM=check_design_$* RUN_SCRIPT=scripts/check_design.tcl \
		CHECK_ODB=$(abspath $<) CHECK_MODE=$*

CI_CONFIG := signoff/carluke_cps.toml
ci-early: $(CI_BUILD)/place/carluke_cps.odb
	signoff run $(CI_CONFIG) --early $<

ci-scan: $(CI_BUILD)/scan_stitch/carluke_cps.odb
	$(MAKE) --no-print-directory check-scan check-collar check-vt CHECK_STAGE=ci/scan_stitch

ci-scan-sim: $(CI_BUILD)/scan_stitch/carluke_cps.odb
	scripts/scan_shift.sh $(CI_BUILD)/scan_stitch/carluke_cps.v $(CI_BUILD)/scan_sim $(CI_BUILD)/scan_stitch/chains.txt

# Bench, model and own simulations
# The sign-off command runs the testbench, coverage and mutants itself. The model's self-checks and
# the four-state reset simulation are the project's own.
.PHONY: ci-function ci-flow ci-floorplan ci-early ci-scan ci-scan-sim model-test xcheck function
model-test:
	python3 -m unittest discover -s model -v

xcheck:
	scripts/xcheck.sh

function:
	signoff run signoff/carluke_cps.toml --only lock,design,bench,coverage,mutants -j 6 \
		--out $(BUILD)/signoff/function

# Release 2.0's copy gets the same function checks, after release 1.3's
.PHONY: model-test-g950 xcheck-g950 function-g950
model-test-g950: $(G950)/design.json
	python3 -m unittest discover -s $(G950)/src/model -v

xcheck-g950: $(G950)/design.json | xcheck-eco3
	scripts/xcheck.sh $(call design_files,$(G950)/design.json)

function-g950: $(G950)/design.json
	signoff validate signoff/carluke_cps_950.toml
	signoff run signoff/carluke_cps_950.toml --only lock,design,bench,coverage,mutants -j 6 \
		--out $(BUILD)/signoff/function_g950

# Release 1.3's copy gets the same function checks as release 1.0
# The four-state simulations share one folder, so the copies' runs follow the release's.
.PHONY: model-test-eco3 xcheck-eco3 function-eco3
model-test-eco3: $(ECO3)/design.json
	python3 -m unittest discover -s $(ECO3)/src/model -v

xcheck-eco3: $(ECO3)/design.json | xcheck
	scripts/xcheck.sh $(call design_files,$(ECO3)/design.json)

function-eco3: $(ECO3)/design.json
	signoff validate signoff/carluke_cps_eco3.toml
	signoff run signoff/carluke_cps_eco3.toml --only lock,design,bench,coverage,mutants -j 6 \
		--out $(BUILD)/signoff/function_eco3

ci-function: model-test xcheck function model-test-eco3 xcheck-eco3 function-eco3 \
	model-test-g950 xcheck-g950 function-g950

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place \
		$(BUILD)/orfs $(BUILD)/stamps
