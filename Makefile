SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

THREADS ?= 4
# Global placement keeps about a tenth of headroom over each level's utilization, which is 0.58 at the top since
# the die's area goal sets its outline.
PLACE_DENSITY_avu_cluster ?= 0.60
PLACE_DENSITY_avu ?= 0.65
CLOCK_PERIOD ?= 8.68
# Synthesis of the top skips the generic ABC pass ahead of cell mapping. That pass turned the counters and pointer
# sums into ripple chains (frame_cycles: 9.5 ns once placed), and the cell mapping keeps whatever structure it gets.
SYNTH_OPTIONS_avu := -noabc
BUILD ?= build

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

APPROVED := $(BUILD)/approved/approved_cells.txt
DONT_USE := $(BUILD)/approved/dont_use.txt

# levels
LEVELS := avu_cluster avu
RTL_avu_cluster ?= rtl/avu_cluster.sv rtl/avu_cluster_control.sv rtl/avu_lane.sv rtl/avu_accumulator_file.sv \
	$(wildcard rtl/avu_fma*.sv) rtl/avu_sram_512x32.sv rtl/avu_clock_gate.sv
SDC_avu_cluster ?= constraints/avu_cluster_func.sdc
BLACKBOXES_avu_cluster :=
MACRO_LEFS_avu_cluster := $(SRAM_DIR)/lef/$(SRAM).lef
MACRO_LIBS_SLOW_avu_cluster := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
MACRO_LIBS_TYP_avu_cluster := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
MACRO_LIBS_FAST_avu_cluster := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

CLUSTER_VIEWS := $(BUILD)/avu_cluster/views
RTL_avu ?= $(wildcard rtl/*.sv)
SDC_avu ?= constraints/avu_func.sdc
BLACKBOXES_avu := avu_cluster
MACRO_LEFS_avu := $(SRAM_DIR)/lef/$(SRAM).lef $(CLUSTER_VIEWS)/avu_cluster.lef
MACRO_LIBS_SLOW_avu := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CLUSTER_VIEWS)/avu_cluster_slow_1p08V_125C.lib
MACRO_LIBS_TYP_avu := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(CLUSTER_VIEWS)/avu_cluster_typ_1p20V_25C.lib
MACRO_LIBS_FAST_avu := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(CLUSTER_VIEWS)/avu_cluster_fast_1p32V_m40C.lib
LEVEL_INPUTS_avu := $(CLUSTER_VIEWS)/avu_cluster.lef

# Each level's flow runs at a fixed thread count, because placement and routing repeat exactly only at one count.
FLOW_THREADS_avu_cluster := 4
FLOW_THREADS_avu := 8
level_env = LEVEL=$1 LEVEL_DIR=$(BUILD)/$1 THREADS=$(FLOW_THREADS_$1) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_SLOW=$(LIB_SLOW) DONT_USE=$(DONT_USE) APPROVED=$(APPROVED) SDC=$(SDC_$1) \
	MACRO_LEFS="$(MACRO_LEFS_$1)" MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW_$1)" \
	MACRO_LIBS_TYP="$(MACRO_LIBS_TYP_$1)" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$1)"
openroad = openroad -exit -no_init -no_splash -threads $(THREADS)
level_scripts = $(wildcard flow/$1/*.tcl)
common_scripts := flow/load.tcl flow/checks.tcl

.PHONY: approved
approved: $(APPROVED)

$(APPROVED) $(DONT_USE) &: flow/approved_cells.tcl $(LIB_SLOW)
	mkdir -p $(BUILD)/approved
	tclsh flow/approved_cells.tcl $(LIB_SLOW) $(BUILD)/approved

# stages
.PHONY: synth-% floorplan-% gpl-% place-% scan-% cts-% grt-% route-% eco-% final-% gds-% views-% check-cells-% check-floorplan-%
synth-%: $(BUILD)/%/1_synth.v $(BUILD)/%/cells_synth.rpt ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
gpl-%: $(BUILD)/%/3_gpl.odb ;
place-%: $(BUILD)/%/4_place.odb $(BUILD)/%/cells_place.rpt ;
scan-%: $(BUILD)/%/4_scan.odb ;
cts-%: $(BUILD)/%/5_cts.odb $(BUILD)/%/cells_cts.rpt ;
grt-%: $(BUILD)/%/5_grt.odb $(BUILD)/%/cells_grt.rpt ;
route-%: $(BUILD)/%/5_route.odb ;
final-%: $(BUILD)/%/6_final.odb $(BUILD)/%/cells_final.rpt ;
gds-%: $(BUILD)/%/6_final.gds ;
views-%: $(BUILD)/%/views/$$*.lef ;
check-cells-%: $(BUILD)/%/cells_synth.rpt $(BUILD)/%/cells_place.rpt ;


$(BUILD)/%/1_synth.v: flow/synth.tcl $(DONT_USE) $$(RTL_$$*)
	mkdir -p $(BUILD)/$*
	$(call level_env,$*) RTL="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" CLOCK_PERIOD=$(CLOCK_PERIOD) SYNTH_OPTIONS="$(SYNTH_OPTIONS_$*)" \
		MACRO_LIBS_SLOW="$(filter-out $(CLUSTER_VIEWS)/%,$(MACRO_LIBS_SLOW_$*))" yosys -c flow/synth.tcl -l $(BUILD)/$*/1_synth.log > /dev/null

# cells by module, from the same synthesis with the hierarchy kept
.PHONY: unit-cells-%
unit-cells-%: $(BUILD)/%/unit_cells.rpt ;
$(BUILD)/%/unit_cells.rpt: flow/unit_cells.tcl $(DONT_USE) $$(RTL_$$*)
	mkdir -p $(BUILD)/$*
	$(call level_env,$*) RTL="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" CLOCK_PERIOD=$(CLOCK_PERIOD) SYNTH_OPTIONS="$(SYNTH_OPTIONS_$*)" \
		MACRO_LIBS_SLOW="$(filter-out $(CLUSTER_VIEWS)/%,$(MACRO_LIBS_SLOW_$*))" yosys -c flow/unit_cells.tcl -l $(BUILD)/$*/unit_cells.log > /dev/null

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl $(common_scripts) \
		$$(call level_scripts,$$*) $$(SDC_$$*) $$(LEVEL_INPUTS_$$*)
	$(call level_env,$*) $(openroad) flow/floorplan.tcl 2>&1 | tee $(BUILD)/$*/2_floorplan.log

$(BUILD)/%/3_gpl.odb: $(BUILD)/%/2_floorplan.odb flow/place.tcl flow/spares.tcl $(common_scripts) $$(SDC_$$*)
	$(call level_env,$*) STOP_AFTER=gpl PLACE_DENSITY=$(PLACE_DENSITY_$*) $(openroad) flow/place.tcl 2>&1 | tee $(BUILD)/$*/3_gpl.log

$(BUILD)/%/4_place.odb: $(BUILD)/%/2_floorplan.odb flow/place.tcl flow/spares.tcl $(common_scripts) $$(SDC_$$*)
	$(call level_env,$*) STOP_AFTER=none PLACE_DENSITY=$(PLACE_DENSITY_$*) $(openroad) flow/place.tcl 2>&1 | tee $(BUILD)/$*/4_place.log

$(BUILD)/%/4_scan.odb $(BUILD)/%/scan_chains.txt &: $(BUILD)/%/4_place.odb flow/scan_stitch.tcl $(common_scripts) flow/$$*/settings.tcl $$(SDC_$$*)
	$(call level_env,$*) $(openroad) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/$*/4_scan.log

$(BUILD)/%/5_cts.odb: $(BUILD)/%/4_scan.odb flow/cts.tcl $(common_scripts) flow/$$*/settings.tcl $$(SDC_$$*) \
		$$(wildcard flow/$$*/pre_cts.tcl) $$(wildcard flow/$$*/post_cts.tcl)
	$(call level_env,$*) $(openroad) flow/cts.tcl 2>&1 | tee $(BUILD)/$*/5_cts.log

$(BUILD)/%/5_grt.odb: $(BUILD)/%/5_cts.odb flow/global_route.tcl $(common_scripts) flow/$$*/settings.tcl $$(SDC_$$*) \
		$$(wildcard flow/$$*/pre_global_route.tcl)
	$(call level_env,$*) $(openroad) flow/global_route.tcl 2>&1 | tee $(BUILD)/$*/5_grt.log

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_grt.odb flow/detail_route.tcl flow/decap.tcl $(common_scripts) flow/$$*/settings.tcl
	$(call level_env,$*) $(openroad) flow/detail_route.tcl 2>&1 | tee $(BUILD)/$*/5_route.log

# A level's final stage reads its routed database, or where the level names it here, the repair on that database
# with extracted parasitics (make eco-LEVEL) or the top's antenna repair after it (make antenna-avu).
ROUTED_STAGE_avu_cluster := 5_route
ROUTED_STAGE_avu := 5_antenna
eco-%: $(BUILD)/%/5_eco.odb ;
$(BUILD)/%/5_route.spef: $(BUILD)/%/5_route.odb flow/extract.tcl $(common_scripts)
	$(call level_env,$*) EXTRACT_STAGE=5_route $(openroad) flow/extract.tcl 2>&1 | tee $(BUILD)/$*/5_route_extract.log
$(BUILD)/%/5_eco.odb: $(BUILD)/%/5_route.odb $(BUILD)/%/5_route.spef flow/eco.tcl $(common_scripts) \
		flow/$$*/settings.tcl $$(SDC_$$*)
	$(call level_env,$*) $(openroad) flow/eco.tcl 2>&1 | tee $(BUILD)/$*/5_eco.log

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.v $(BUILD)/%/6_final.def $(BUILD)/%/6_final_slow.spef \
		$(BUILD)/%/6_final_typ.spef $(BUILD)/%/6_final_fast.spef &: $(BUILD)/%/$$(ROUTED_STAGE_$$*).odb flow/final.tcl \
		flow/decap.tcl $(common_scripts) flow/$$*/settings.tcl $$(SDC_$$*)
	$(call level_env,$*) ROUTED_STAGE=$(ROUTED_STAGE_$*) $(openroad) flow/final.tcl 2>&1 | tee $(BUILD)/$*/6_final.log

# the stream reads the kit's own layer map and cell layouts
GDS_LIBS_avu_cluster := $(SRAM_DIR)/gds/$(SRAM).gds
GDS_LIBS_avu := $(SRAM_DIR)/gds/$(SRAM).gds $(BUILD)/avu_cluster/6_final.gds
stream_gds = klayout -b -zz -r flow/gds.py -rd def_file=$2 -rd output=$3 -rd tech_lef=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	-rd lefs="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS_$1)" \
	-rd gds="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(GDS_LIBS_$1)" \
	-rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/gds.py
	$(call stream_gds,$*,$<,$@) 2>&1 | tee $(BUILD)/$*/6_gds.log

# The top's repair stage is checked once more on each layer's own connectivity, and a diode goes beside each gate
# that the strict check lists (make antenna-avu). The layout of the repair stage differs from the final one only by
# fill, and the strict check of the final GDS in make signoff judges the result.
.PHONY: antenna-avu
antenna-avu: $(BUILD)/avu/5_antenna.odb ;
$(BUILD)/avu/5_eco.def: $(BUILD)/avu/5_eco.odb flow/write_def.tcl $(common_scripts)
	$(call level_env,avu) DEF_STAGE=5_eco $(openroad) flow/write_def.tcl 2>&1 | tee $(BUILD)/avu/5_eco_def.log
$(BUILD)/avu/5_eco.gds: $(BUILD)/avu/5_eco.def flow/gds.py
	$(call stream_gds,avu,$<,$@) 2>&1 | tee $(BUILD)/avu/5_eco_gds.log
# the strict check ends with 1 on a layout that breaks the rule, and with 2 where it could not judge one
$(BUILD)/avu/5_eco_antenna_gates.txt: $(BUILD)/avu/5_eco.gds tests/antenna/strict_antenna.py flow/antenna_gates.py
	$(PYTHON_EXE) tests/antenna/strict_antenna.py --gds $< --top avu --work $(BUILD)/avu/antenna_eco 2>&1 \
		| tee $(BUILD)/avu/5_eco_antenna_strict.log || [ $$? -eq 1 ]
	klayout -b -r flow/antenna_gates.py -rd report=$(BUILD)/avu/antenna_eco/antenna_strict.lyrdb -rd gds=$< -rd output=$@ \
		2>&1 | tee $(BUILD)/avu/5_eco_antenna_gates.log
$(BUILD)/avu/5_antenna.odb: $(BUILD)/avu/5_eco.odb $(BUILD)/avu/5_eco_antenna_gates.txt flow/antenna_repair.tcl \
		$(common_scripts) flow/avu/settings.tcl
	$(call level_env,avu) ANTENNA_GATES=$(BUILD)/avu/5_eco_antenna_gates.txt $(openroad) flow/antenna_repair.tcl 2>&1 \
		| tee $(BUILD)/avu/5_antenna.log

$(BUILD)/%/cells_cts.rpt: $(BUILD)/%/5_cts.odb flow/check_cells.tcl $(APPROVED)
	$(call level_env,$*) CHECK_INPUT=$< CHECK_STAGE=cts $(openroad) flow/check_cells.tcl 2>&1 | tee $(BUILD)/$*/cells_cts.log

$(BUILD)/%/cells_grt.rpt: $(BUILD)/%/5_grt.odb flow/check_cells.tcl $(APPROVED)
	$(call level_env,$*) CHECK_INPUT=$< CHECK_STAGE=grt $(openroad) flow/check_cells.tcl 2>&1 | tee $(BUILD)/$*/cells_grt.log

$(BUILD)/%/cells_final.rpt: $(BUILD)/%/6_final.odb flow/check_cells.tcl $(APPROVED)
	$(call level_env,$*) CHECK_INPUT=$< CHECK_STAGE=final $(openroad) flow/check_cells.tcl 2>&1 | tee $(BUILD)/$*/cells_final.log

# standard cells of the final database by class (logic, buffers, clock tree, ties, fill, taps, diodes)
.PHONY: count-cells-%
count-cells-%: $(BUILD)/%/cells_by_class.rpt ;
$(BUILD)/%/cells_by_class.rpt: $(BUILD)/%/6_final.odb flow/count_cells.tcl $(common_scripts)
	$(call level_env,$*) CHECK_INPUT=$< $(openroad) flow/count_cells.tcl 2>&1 | tee $(BUILD)/$*/cells_by_class.log

$(BUILD)/%/cells_synth.rpt: $(BUILD)/%/1_synth.v flow/check_cells.tcl $(APPROVED)
	$(call level_env,$*) CHECK_INPUT=$< CHECK_STAGE=synth $(openroad) flow/check_cells.tcl 2>&1 | tee $(BUILD)/$*/cells_synth.log

$(BUILD)/%/cells_place.rpt: $(BUILD)/%/4_place.odb flow/check_cells.tcl $(APPROVED)
	$(call level_env,$*) CHECK_INPUT=$< CHECK_STAGE=place $(openroad) flow/check_cells.tcl 2>&1 | tee $(BUILD)/$*/cells_place.log

# sign-off modes
MODE_SDCS_avu_cluster := constraints/avu_cluster_func.sdc constraints/avu_cluster_shift.sdc
MODE_SDCS_avu := constraints/avu_func.sdc constraints/avu_shift.sdc

# timing models are written one corner to a session, because a session with several gives every view the slow clock-to-output
# The cluster has views for each mode, since the shift mode's case analysis removes checks inside it. The flow and
# the sign-off read the func views, which keep every check; avu_cluster_shift_CORNER.lib are the shift mode's. The
# top's views are the func mode's.
VIEW_SDCS_avu_cluster := $(MODE_SDCS_avu_cluster)
VIEW_SDCS_avu := constraints/avu_func.sdc
# The cluster's abstract blocks each layer it uses over its whole outline. The top's keeps its own shapes, so that
# the SoC sees its keep-out open.
VIEW_STAGE ?= 6_final
ABSTRACT_OPTIONS_avu_cluster := -bloat_occupied_layers
ABSTRACT_OPTIONS_avu :=
define view_rule
$(BUILD)/$1/views/$1.lef: $(BUILD)/$1/$(VIEW_STAGE).odb flow/views.tcl $(common_scripts) flow/$1/settings.tcl $(VIEW_SDCS_$1) \
		$(DONT_USE) $(LEVEL_INPUTS_$1)
	for sdc in $(VIEW_SDCS_$1); do \
		mode=$$$$(basename $$$$sdc .sdc); mode=$$$${mode##*_}; \
		for corner in slow typ fast; do \
			$(call level_env,$1) SDC=$$$$sdc VIEW_MODE=$$$$mode CORNER=$$$$corner VIEW_STAGE=$(VIEW_STAGE) \
				ABSTRACT_OPTIONS="$(ABSTRACT_OPTIONS_$1)" \
				$(openroad) flow/views.tcl 2>&1 | tee $(BUILD)/$1/views_$$$${mode}_$$$$corner.log; \
		done; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level))))

# sign-off modes, each timed in a session of its own from the final database
.PHONY: timing-%
timing-%: $(BUILD)/%/6_final.odb flow/report_timing.tcl $(common_scripts) $$(MODE_SDCS_$$*)
	for sdc in $(MODE_SDCS_$*); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
		$(call level_env,$*) SDC=$$sdc TIMING_STAGE=6_final TIMING_MODE=$$mode $(openroad) flow/report_timing.tcl 2>&1 \
			| tee $(BUILD)/$*/6_final_timing_$$mode.log; \
	done

# scan shift through every chain of the final netlist; SCAN_NETLIST names another netlist
SCAN_NETLIST ?= $(BUILD)/avu_cluster/6_final.v
.PHONY: scan-sim-avu_cluster
scan-sim-avu_cluster: $(SCAN_NETLIST) $(BUILD)/avu_cluster/scan_chains.txt tests/scan/scan_shift.sh tests/scan/scan_shifter.sv tests/scan/avu_cluster_scan_tb.sv
	tests/scan/scan_shift.sh $(SCAN_NETLIST) $(BUILD)/avu_cluster/scan_chains.txt $(BUILD)/avu_cluster/scan_sim

SCAN_NETLIST_avu ?= $(BUILD)/avu/6_final.v
.PHONY: scan-sim-avu
scan-sim-avu: $(SCAN_NETLIST_avu) $(BUILD)/avu/scan_chains.txt $(BUILD)/avu_cluster/6_final.v \
		$(BUILD)/avu_cluster/scan_chains.txt tests/scan/scan_shift.sh tests/scan/scan_shifter.sv tests/scan/avu_scan_tb.sv
	tests/scan/scan_shift.sh $(SCAN_NETLIST_avu) $(BUILD)/avu/scan_chains.txt $(BUILD)/avu/scan_sim \
		$(BUILD)/avu_cluster/6_final.v $(BUILD)/avu_cluster/scan_chains.txt

# spare groups of the final database: count, area, reach over the logic cells, and the revision tie pairs
.PHONY: check-spares-%
RTL_REVISION = $(shell sed -n "s/^ *parameter logic \[7:0\] REVISION = \([^ ,;]*\).*/\1/p" rtl/avu.sv)
check-spares-%: $(BUILD)/%/6_final.odb flow/check_spares.tcl $(common_scripts) flow/$$*/settings.tcl rtl/avu.sv
	$(call level_env,$*) CHECK_INPUT=$< RTL_REVISION="$(RTL_REVISION)" $(openroad) flow/check_spares.tcl 2>&1 \
		| tee $(BUILD)/$*/check_spares.log

# Metal-only ECO of a level's final database into LEVEL_metal, with ECO_CHANGES naming Tcl files of connection edits
# and REVISION the value of the top's revision ties. The stage keeps its own copy of the start database, against
# which the sign-off's frozen check compares. The edits and the start are recorded, so that changing them reruns it.
# The stage runs at THREADS, not at the level's fixed count, because it routes only the touched nets.
# ECO_REROUTE_REACH (um) bounds how far from a changed net the router may move other wires. A missing start
# database stops the stage rather than starting the level's whole flow.
ECO_START_avu_cluster ?= $(BUILD)/avu_cluster/6_final.odb
ECO_START_avu ?= $(BUILD)/avu/6_final.odb
ECO_CHANGES ?=
REVISION ?=
ECO_REROUTE_REACH ?= 20
.PHONY: metal-% FORCE
metal-%: $(BUILD)/%_metal/6_final.gds ;
FORCE:
define metal_rule
$(BUILD)/$1_metal/6_eco.cfg: FORCE
	mkdir -p $$(@D)
	echo "$(ECO_START_$1) $(ECO_CHANGES) $(REVISION) $(ECO_REROUTE_REACH)" | cmp -s - $$@ || \
		echo "$(ECO_START_$1) $(ECO_CHANGES) $(REVISION) $(ECO_REROUTE_REACH)" > $$@
$(BUILD)/$1_metal/6_final.odb $(BUILD)/$1_metal/6_final.def $(BUILD)/$1_metal/6_final.v $(BUILD)/$1_metal/6_final_slow.spef \
		$(BUILD)/$1_metal/6_final_typ.spef $(BUILD)/$1_metal/6_final_fast.spef &: $(wildcard $(ECO_START_$1)) $(BUILD)/$1_metal/6_eco.cfg \
		$(ECO_CHANGES) $(DONT_USE) flow/metal_eco.tcl flow/metal_edits.tcl $(common_scripts) flow/$1/settings.tcl
	cp $(ECO_START_$1) $(BUILD)/$1_metal/6_start.odb
	$(call level_env,$1) LEVEL_DIR=$(BUILD)/$1_metal THREADS=$(THREADS) ECO_CHANGES="$(ECO_CHANGES)" REVISION=$(REVISION) \
		ECO_REROUTE_REACH=$(ECO_REROUTE_REACH) $(openroad) flow/metal_eco.tcl 2>&1 | tee $(BUILD)/$1_metal/6_eco.log
MACRO_LEFS_$1_metal = $(MACRO_LEFS_$1)
GDS_LIBS_$1_metal = $(GDS_LIBS_$1)
endef
$(foreach level,$(LEVELS),$(eval $(call metal_rule,$(level))))

# overflow and track use of the top's corridor and channels on its last global route (review finding R6)
.PHONY: check-congestion-avu
check-congestion-avu: $(BUILD)/avu/5_grt.odb flow/avu/check_congestion.tcl $(common_scripts)
	$(call level_env,avu) CHECK_INPUT=$< $(openroad) flow/avu/check_congestion.tcl 2>&1 | tee $(BUILD)/avu/check_congestion.log

# a level may hold its own check in flow/LEVEL/check_floorplan.tcl
check_floorplan_script = $(firstword $(wildcard flow/$1/check_floorplan.tcl) flow/check_floorplan.tcl)
check-floorplan-%: $(BUILD)/%/4_place.odb $$(call check_floorplan_script,$$*) $(common_scripts)
	$(call level_env,$*) CHECK_INPUT=$< CHECK_START=$(BUILD)/$*/2_floorplan.odb $(openroad) $(call check_floorplan_script,$*) 2>&1 | tee $(BUILD)/$*/check_floorplan.log

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# the test command of the README, which CI runs
.PHONY: ci
ci:
	THREADS=$(THREADS) tests/ci.sh

# full rebuild of both levels and the sign-off of record, cluster first since the top reads its views
# The cluster's checks run beside the top's flow, and the strict antenna check beside the top's sign-off run.
.PHONY: signoff
# Once both levels are built, every check runs even after an earlier one has failed, and the target fails at the end.
stage_cell_reports = $(foreach stage,synth place cts grt,$(BUILD)/$1/cells_$(stage).rpt)
signoff:
	$(MAKE) final-avu_cluster gds-avu_cluster views-avu_cluster timing-avu_cluster $(call stage_cell_reports,avu_cluster)
	status=0; \
	( checks=0; \
	  $(MAKE) scan-sim-avu_cluster || checks=1; \
	  $(MAKE) check-spares-avu_cluster || checks=1; \
	  signoff run signoff/avu_cluster.toml -j $(THREADS) || checks=1; \
	  $(MAKE) em-avu_cluster || checks=1; \
	  exit $$checks ) > $(BUILD)/signoff_checks_avu_cluster.log 2>&1 & cluster_checks=$$!; \
	if $(MAKE) final-avu gds-avu timing-avu $(call stage_cell_reports,avu); then \
		$(MAKE) antenna-strict-avu > $(BUILD)/signoff_antenna_strict_avu.log 2>&1 & antenna=$$!; \
		$(MAKE) -k check-floorplan-avu check-congestion-avu scan-sim-avu check-spares-avu || status=1; \
		signoff run signoff/avu.toml -j $(THREADS) || status=1; \
		$(MAKE) -k em-avu tm2-avu flat-timing bank-outputs-avu || status=1; \
		wait $$antenna || status=1; \
		cat $(BUILD)/signoff_antenna_strict_avu.log; \
	else \
		status=1; \
	fi; \
	wait $$cluster_checks || status=1; \
	cat $(BUILD)/signoff_checks_avu_cluster.log; \
	tests/xcheck/run.sh || status=1; \
	exit $$status

# hand-off views of a level from its final database, the cluster's ahead of the top's since the top reads them
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_CHECKS_avu := check-models
HANDOFF_BEFORE_avu := handoff-views-avu_cluster
.PHONY: handoff handoff-% handoff-views-% check-models
handoff: handoff-avu_cluster handoff-avu
handoff-%: handoff-views-% $$(HANDOFF_CHECKS_$$*) ;

$(BUILD)/%/4_scan.v: $(BUILD)/%/4_scan.odb flow/handoff_netlist.tcl $(common_scripts) $(DONT_USE) $$(LEVEL_INPUTS_$$*)
	$(call level_env,$*) CORNER=slow NETLIST_INPUT=$< NETLIST_OPTIONS= NETLIST_OUTPUT=$@ \
		$(openroad) flow/handoff_netlist.tcl 2>&1 | tee $(BUILD)/$*/4_scan_netlist.log

$(BUILD)/%/6_final_lvs.v: $(BUILD)/%/6_final.odb flow/handoff_netlist.tcl $(common_scripts) $(DONT_USE) $$(LEVEL_INPUTS_$$*)
	$(call level_env,$*) CORNER=slow NETLIST_INPUT=$< NETLIST_OPTIONS=-include_pwr_gnd NETLIST_OUTPUT=$@ \
		$(openroad) flow/handoff_netlist.tcl 2>&1 | tee $(BUILD)/$*/6_final_lvs.log

handoff-views-%: $$(HANDOFF_BEFORE_$$*) $(BUILD)/%/6_final.gds $(BUILD)/%/6_final.def $(BUILD)/%/views/$$*.lef $(BUILD)/%/1_synth.v \
		$(BUILD)/%/4_scan.v $(BUILD)/%/6_final.v $(BUILD)/%/6_final_lvs.v $(BUILD)/%/6_final_slow.spef \
		$(BUILD)/%/6_final_typ.spef $(BUILD)/%/6_final_fast.spef $(BUILD)/%/cells_final.rpt $(APPROVED) $(DONT_USE) \
		$$(MODE_SDCS_$$*) flow/handoff_check_abstract.tcl
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	tclsh flow/handoff_check_abstract.tcl $(BUILD)/$*/views/$*.lef $(BUILD)/$*/6_final.def $* 2>&1 | tee $(BUILD)/$*/handoff_abstract.log
	grep -qx 'non-approved instances: 0' $(BUILD)/$*/cells_final.rpt
	cp $(BUILD)/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(BUILD)/$*/views/$*.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$*/views/$*_$(corner).lib) $(HANDOFF)/$*/
	$(if $(filter %_shift.sdc,$(VIEW_SDCS_$*)),cp $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$*/views/$*_shift_$(corner).lib) $(HANDOFF)/$*/)
	cp $(BUILD)/$*/1_synth.v $(HANDOFF)/$*/$*_synth.v
	cp $(BUILD)/$*/4_scan.v $(HANDOFF)/$*/$*_scan.v
	cp $(BUILD)/$*/6_final.v $(HANDOFF)/$*/$*.v
	cp $(BUILD)/$*/6_final_lvs.v $(HANDOFF)/$*/$*_lvs.v
	for corner in slow typ fast; do cp $(BUILD)/$*/6_final_$$corner.spef $(HANDOFF)/$*/$*_$$corner.spef; done
	cp $(MODE_SDCS_$*) $(HANDOFF)/$*/
	cp $(APPROVED) $(DONT_USE) $(HANDOFF)/$*/
	cp $(BUILD)/$*/cells_final.rpt $(HANDOFF)/$*/$*_cells.rpt

# The top timed with the cluster's Liberty views of each mode, one session for each mode and corner as the sign-off
# does, against flat timing. Flat timing fails on its own negative slack, and its path groups are compared all the same.
MODEL_CHECK_CORNERS := slow typ fast
MODEL_CHECK_INPUTS := $(BUILD)/avu/6_final.v $(BUILD)/avu_cluster/6_final.v \
	$(foreach corner,$(MODEL_CHECK_CORNERS),$(BUILD)/avu/6_final_$(corner).spef)
check-models: handoff-views-avu $(BUILD)/avu/6_final.odb $(MODEL_CHECK_INPUTS) $(BUILD)/avu_cluster/views/avu_cluster.lef \
		flow/handoff_timing.tcl flow/handoff_paths.tcl flow/handoff_check_timing.tcl flow/flat_timing.tcl $(MODE_SDCS_avu)
	rm -f $(BUILD)/avu/handoff_timing_*.paths
	for sdc in $(MODE_SDCS_avu); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
		views=$(CLUSTER_VIEWS)/avu_cluster$$([ $$mode = func ] || echo _$$mode); \
		for corner in $(MODEL_CHECK_CORNERS); do \
			$(call level_env,avu) SDC=$$sdc TIMING_MODE=$$mode CORNER=$$corner CLUSTER_CELL=avu_cluster \
				MACRO_LIBS_SLOW="$(filter-out $(CLUSTER_VIEWS)/%,$(MACRO_LIBS_SLOW_avu)) $${views}_slow_1p08V_125C.lib" \
				MACRO_LIBS_TYP="$(filter-out $(CLUSTER_VIEWS)/%,$(MACRO_LIBS_TYP_avu)) $${views}_typ_1p20V_25C.lib" \
				MACRO_LIBS_FAST="$(filter-out $(CLUSTER_VIEWS)/%,$(MACRO_LIBS_FAST_avu)) $${views}_fast_1p32V_m40C.lib" \
				$(openroad) flow/handoff_timing.tcl 2>&1 | tee $(BUILD)/avu/handoff_timing_$${mode}_$$corner.log; \
		done; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_CORNERS="$(MODEL_CHECK_CORNERS)" $(foreach file,$(MODEL_CHECK_INPUTS),-o $(file)) || true
	tclsh flow/handoff_check_timing.tcl $(HANDOFF)/avu/avu_model_check.rpt $(BUILD)/avu $(FLAT_DIR) \
		"$(foreach sdc,$(MODE_SDCS_avu),$(lastword $(subst _, ,$(basename $(notdir $(sdc))))))" "$(MODEL_CHECK_CORNERS)"

# load of every bank data output at the slow corner against the SRAM's own limit, as a report
.PHONY: bank-outputs-avu
bank-outputs-avu: $(BUILD)/avu/6_final.odb $(BUILD)/avu/6_final_slow.spef flow/avu/report_bank_outputs.tcl $(common_scripts)
	$(call level_env,avu) CORNER=slow REPORT=$(BUILD)/avu/bank_outputs.rpt $(openroad) flow/avu/report_bank_outputs.tcl 2>&1 \
		| tee $(BUILD)/avu/bank_outputs.log

# strap and via currents of the sign-off run's IR analysis against the technology LEF's DC limits
.PHONY: em-%
em-%: $(BUILD)/%/6_final.def
	python3 tests/em/strap_currents.py --tech-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
		--def $< --currents $(BUILD)/signoff/$*/ir

# TopMetal2 wide-metal spacing (TM2.bR) of the top's final layout, which the sign-off run does not measure
PYTHON_EXE ?= python3
.PHONY: tm2-avu
tm2-avu: $(BUILD)/avu/6_final.gds
	$(PYTHON_EXE) tests/tm2/tm2_spacing.py --gds $< --top avu 2>&1 | tee $(BUILD)/avu/tm2_spacing.log

# antenna ratios of the top's layout, each layer judged on its own connectivity, which neither the sign-off run nor
# the kit's deck does for nets that a diode joins only from a higher metal
.PHONY: antenna-strict-avu
antenna-strict-avu: $(BUILD)/avu/6_final.gds tests/antenna/strict_antenna.py
	$(PYTHON_EXE) tests/antenna/strict_antenna.py --gds $< --top avu --work $(BUILD)/avu/antenna 2>&1 | tee $(BUILD)/avu/antenna_strict.log

# flat timing in sta, one session for each mode and corner, because a session with several corners mixes their latencies
FLAT_DIR ?= $(BUILD)/flat
FLAT_CORNERS ?= slow typ fast
FLAT_TOP_NETLIST ?= $(BUILD)/avu/6_final.v
FLAT_CLUSTER_NETLIST ?= $(BUILD)/avu_cluster/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/avu/6_final_%.spef
FLAT_CLUSTER_SPEF ?= $(BUILD)/avu_cluster/views_%.spef
flat_macro_libs = $(sort $(filter-out $(CLUSTER_VIEWS)/%,$(MACRO_LIBS_$1_avu) $(MACRO_LIBS_$1_avu_cluster)))

.PHONY: flat-timing
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_CLUSTER_NETLIST) flow/flat_timing.tcl $(MODE_SDCS_avu) \
		$(foreach corner,$(FLAT_CORNERS),$(subst %,$(corner),$(FLAT_TOP_SPEF) $(FLAT_CLUSTER_SPEF)))
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/flat_timing_*.summary
	status=0; \
	for sdc in $(MODE_SDCS_avu); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
		for corner in $(FLAT_CORNERS); do \
			TIMING_MODE=$$mode CORNER=$$corner SDC=$$sdc FLAT_DIR=$(FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
			TOP_NETLIST=$(FLAT_TOP_NETLIST) CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
			TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) CLUSTER_SPEF=$(subst %,$$corner,$(FLAT_CLUSTER_SPEF)) \
			MACRO_LIBS_SLOW="$(call flat_macro_libs,SLOW)" MACRO_LIBS_TYP="$(call flat_macro_libs,TYP)" \
			MACRO_LIBS_FAST="$(call flat_macro_libs,FAST)" \
			sta -no_init -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl 2>&1 \
				| tee $(FLAT_DIR)/flat_timing_$${mode}_$$corner.log || status=1; \
		done; \
	done; \
	for sdc in $(MODE_SDCS_avu); do \
		mode=$$(basename $$sdc .sdc); mode=$${mode##*_}; \
		for corner in $(FLAT_CORNERS); do \
			cat $(FLAT_DIR)/flat_timing_$${mode}_$$corner.summary 2>/dev/null || echo "$$mode $$corner: FAIL (no result)"; \
		done; \
	done; \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; exit 1; fi
