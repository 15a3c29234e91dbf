SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(abspath .)
BUILD_DIR ?= $(ROOT)/build/cavity_feedforward
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VIEWS := $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/cavity_feedforward/base
export BUILD_DIR NUM_CORES ROOT FLOW_HOME PDK_ROOT

.PHONY: FORCE all cells check-cells views synth floorplan macros pins taps pdn drivers scan place scan-stitch detail-place placed-timing check-floorplan clean-flow \
	cts global-route detail-route fill eco final final-timing gds handoff signoff power-sources cell-classes power-by-unit

all: detail-place placed-timing

# CONTENT STAMPS
# A stamp changes only when its file's content does, so a touched but unchanged script or
# constraint file restarts nothing. The variable comes before its first use: make expands a
# rule's prerequisites as it reads the rule, and synthesis and the SRAM views once had none.
stamp = $(patsubst %,$(BUILD_DIR)/stamps/%.md5,$(1))

$(BUILD_DIR)/stamps/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

# APPROVED CELLS
cells: flow/approved_cells.txt flow/dont_use.txt

flow/approved_cells.txt flow/dont_use.txt &: scripts/approved_cells.py
	$(PYTHON) scripts/approved_cells.py

check-cells: flow/approved_cells.txt
	$(PYTHON) scripts/check_cells.py --expect-fail tests/cases/check_cells_bad.v
	$(PYTHON) scripts/check_cells.py tests/cases/check_cells_good.v
	for netlist in $(BUILD_DIR)/synth.v $(BUILD_DIR)/3_3_placed.v; do \
		if [ -f $$netlist ]; then $(PYTHON) scripts/check_cells.py $$netlist; fi; \
	done

# SRAM RUN-TIME VIEWS
views: $(VIEWS)

$(VIEWS) &: $(call stamp,scripts/sram_views.py)
	$(PYTHON) scripts/sram_views.py --out-dir $(BUILD_DIR)/views

# SYNTHESIS (ORFS)
# Synthesis and the SRAM views follow their inputs' content, like the stages below, so a checkout laid
# anew over a kept build folder restarts nothing.
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(call stamp,$(RTL_FILES) design.json flow/config.mk flow/synth_multiplier_adders.tcl \
		flow/dont_use.txt constraints/func.sdc) $(VIEWS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
		BUILD_DIR=$(BUILD_DIR) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_CORES) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	$(PYTHON) scripts/check_cells.py $@.tmp
	mv $@.tmp $@

# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own, so a change restarts the
# flow from the first stage that it touches.
STAGE_COMMON := $(call stamp,flow/common.tcl flow/checks.tcl flow/dont_use.txt constraints/func.sdc) $(VIEWS)

floorplan: $(BUILD_DIR)/2_1_floorplan.odb
macros: $(BUILD_DIR)/2_2_macros.odb
pins: $(BUILD_DIR)/2_3_pins.odb
taps: $(BUILD_DIR)/2_4_taps.odb
pdn: $(BUILD_DIR)/2_5_pdn.odb
scan: $(BUILD_DIR)/2_6_scan.odb
drivers: $(BUILD_DIR)/2_7_drivers.odb
place: $(BUILD_DIR)/3_1_place.odb
scan-stitch: $(BUILD_DIR)/3_2_stitched.odb
detail-place: $(BUILD_DIR)/3_3_placed.odb
placed-timing: $(BUILD_DIR)/reports/placed_timing.rpt

$(BUILD_DIR)/2_1_floorplan.odb: $(call stamp,flow/floorplan.tcl) $(BUILD_DIR)/synth.v $(STAGE_COMMON)
$(BUILD_DIR)/2_2_macros.odb: $(call stamp,flow/macros.tcl) $(BUILD_DIR)/2_1_floorplan.odb $(STAGE_COMMON)
$(BUILD_DIR)/2_3_pins.odb: $(call stamp,flow/pins.tcl) $(BUILD_DIR)/2_2_macros.odb $(STAGE_COMMON)
$(BUILD_DIR)/2_4_taps.odb: $(call stamp,flow/taps.tcl) $(BUILD_DIR)/2_3_pins.odb $(STAGE_COMMON)
$(BUILD_DIR)/2_5_pdn.odb: $(call stamp,flow/pdn.tcl) $(BUILD_DIR)/2_4_taps.odb $(STAGE_COMMON)
$(BUILD_DIR)/2_6_scan.odb: $(call stamp,flow/scan.tcl) $(BUILD_DIR)/2_5_pdn.odb $(STAGE_COMMON)
$(BUILD_DIR)/2_7_drivers.odb: $(call stamp,flow/drivers.tcl) $(BUILD_DIR)/2_6_scan.odb $(STAGE_COMMON)
$(BUILD_DIR)/3_1_place.odb: $(call stamp,flow/place.tcl flow/planned_trees.tcl) $(BUILD_DIR)/2_7_drivers.odb $(STAGE_COMMON)
$(BUILD_DIR)/3_2_stitched.odb: $(call stamp,flow/stitch.tcl) $(BUILD_DIR)/3_1_place.odb $(STAGE_COMMON)
$(BUILD_DIR)/3_3_placed.odb: $(call stamp,flow/detail_place.tcl flow/planned_trees.tcl) $(BUILD_DIR)/3_2_stitched.odb $(STAGE_COMMON)

script_of = $(patsubst $(BUILD_DIR)/stamps/%.md5,%,$(1))

$(BUILD_DIR)/%.odb:
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) $(call script_of,$<) 2>&1 | tee $(BUILD_DIR)/logs/$*.log

$(BUILD_DIR)/reports/placed_timing.rpt: $(call stamp,flow/placed_timing.tcl) $(BUILD_DIR)/3_3_placed.odb $(STAGE_COMMON)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) $(call script_of,$<) 2>&1 | tee $(BUILD_DIR)/logs/placed_timing.log

# BACK END
# The stages after placement share flow/backend.tcl, so its change restarts them all.
BACKEND_COMMON := $(STAGE_COMMON) $(call stamp,flow/backend.tcl flow/clock_balance.tcl)
CORNERS := ss tt ff
LIBRARY_ss := ss_100C_1v60
LIBRARY_tt := tt_025C_1v80
LIBRARY_ff := ff_n40C_1v95
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_BUILD = $(patsubst $(ROOT)/%,%,$(BUILD_DIR))

cts: $(BUILD_DIR)/4_1_cts.odb
global-route: $(BUILD_DIR)/5_1_grt.odb
detail-route: $(BUILD_DIR)/5_2_route.odb
fill: $(BUILD_DIR)/5_3_fill.odb
eco: $(BUILD_DIR)/6_2_eco.odb
final: $(BUILD_DIR)/final.odb
final-timing: $(BUILD_DIR)/reports/final_timing.txt

$(BUILD_DIR)/4_1_cts.odb: $(call stamp,flow/cts.tcl flow/clock_leaves.tcl flow/planned_trees.tcl) $(BUILD_DIR)/3_3_placed.odb $(BACKEND_COMMON)
$(BUILD_DIR)/5_1_grt.odb: $(call stamp,flow/global_route.tcl) $(BUILD_DIR)/4_1_cts.odb $(BACKEND_COMMON)
$(BUILD_DIR)/5_2_route.odb: $(call stamp,flow/detail_route.tcl) $(BUILD_DIR)/5_1_grt.odb $(BACKEND_COMMON)
$(BUILD_DIR)/5_3_fill.odb: $(call stamp,flow/fill.tcl) $(BUILD_DIR)/5_2_route.odb $(BACKEND_COMMON)
# One ECO round on the extracted parasitics of the database before it: ECO_FROM, ECO_TO and the
# router report of the stage that routed ECO_FROM.
define eco_round
$(BUILD_DIR)/$(2).odb: $(call stamp,flow/eco.tcl) $(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).ss.spef \
		$(BUILD_DIR)/$(1).ff.spef $(BACKEND_COMMON)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	ECO_FROM=$(1) ECO_TO=$(2) ECO_PREVIOUS_DRC=$(3) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/$(2).log
endef
$(eval $(call eco_round,5_3_fill,6_1_eco,5_2_route_drc.rpt))
# The second round repairs what the first leaves on its own routed and extracted wires: in run 37,
# u_config.read_data[15] at -0.137 ns and two clock-gate enables at -0.106 and -0.071 ns at ss.
$(eval $(call eco_round,6_1_eco,6_2_eco,6_1_eco_route_drc.rpt))

# The final database and DEF are written before any extraction.
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.lef $(BUILD_DIR)/final.sdc &: \
		$(call stamp,flow/final.tcl) $(BUILD_DIR)/6_2_eco.odb $(BACKEND_COMMON)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/logs/final.log
	$(PYTHON) scripts/check_cells.py $(BUILD_DIR)/final.v

# EXTRACTION
# One session for each database and corner, since extraction spoils the database in memory.
define extraction
$(BUILD_DIR)/$(1).$(2).spef: $(call stamp,flow/extract.tcl) $(BUILD_DIR)/$(1).odb $(STAGE_COMMON)
	mkdir -p $(BUILD_DIR)/logs
	EXTRACT_STAGE=$(1) EXTRACT_CORNER=$(2) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_$(1)_$(2).log
endef
$(foreach stage,5_3_fill 6_1_eco,$(foreach corner,ss ff,$(eval $(call extraction,$(stage),$(corner)))))
$(foreach corner,$(CORNERS),$(eval $(call extraction,final,$(corner))))

$(BUILD_DIR)/reports/final_timing.txt: $(call stamp,flow/final_timing.tcl) $(BUILD_DIR)/final.odb \
		$(BUILD_DIR)/final.ss.spef $(BUILD_DIR)/final.ff.spef $(BACKEND_COMMON)
	rm -f $@
	for mode in func shift; do \
		TIMING_MODE=$$mode $(OPENROAD) flow/final_timing.tcl 2>&1 | tee $(BUILD_DIR)/logs/final_timing_$$mode.log; \
	done

# HAND-OFF VIEWS
# Chip integration takes one folder: GDS, abstract LEF, netlist, the SDC of each mode, Liberty and
# SPEF for each corner, and the approved-cell list with its check.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/cavity_feedforward,.gds .lef .v _func.sdc _shift.sdc) \
	$(foreach corner,$(CORNERS),$(addprefix $(HANDOFF_DIR)/cavity_feedforward_$(LIBRARY_$(corner)),.lib .spef)) \
	$(HANDOFF_DIR)/approved_cells.txt $(HANDOFF_DIR)/check_cells.py
HANDOFF := $(HANDOFF_FILES) $(HANDOFF_DIR)/MD5SUMS

gds: $(BUILD_DIR)/final.gds
handoff: $(HANDOFF)

# Every target here is removed before it is written: a build folder put together from another
# build's files by hard links would otherwise be written through into that build.
$(BUILD_DIR)/final.gds: scripts/stream_gds.py $(BUILD_DIR)/final.def $(VIEWS)
	rm -f $@
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(BUILD_DIR)/final.def --top cavity_feedforward \
		--tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
		--out $@ 2>&1 | tee $(BUILD_DIR)/logs/stream_gds.log

# The timing views are written without the SDC's driving cells and output load, which the chip top
# supplies. With the load in, run 19's clock-to-output tables already held it and the chip top added
# its own, so every output came out 0.02 to 0.10 ns late at ss.
$(BUILD_DIR)/view_constraints.sdc: constraints/func.sdc
	rm -f $@
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@

define timing_view
$(BUILD_DIR)/cavity_feedforward_$(LIBRARY_$(1)).lib: $(call stamp,flow/views.tcl) $(BUILD_DIR)/final.odb \
		$(BUILD_DIR)/final.$(1).spef $(BUILD_DIR)/view_constraints.sdc $(STAGE_COMMON)
	rm -f $$@
	VIEW_CORNER=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/view_$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(corner))))

define handoff_copy
$(HANDOFF_DIR)/$(2): $(1)
	mkdir -p $$(@D)
	rm -f $$@
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(BUILD_DIR)/final.gds,cavity_feedforward.gds))
$(eval $(call handoff_copy,$(BUILD_DIR)/final.v,cavity_feedforward.v))
$(eval $(call handoff_copy,flow/approved_cells.txt,approved_cells.txt))
$(eval $(call handoff_copy,scripts/check_cells.py,check_cells.py))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,$(BUILD_DIR)/final.$(corner).spef,cavity_feedforward_$(LIBRARY_$(corner)).spef)))

# The supplies leave write_timing_model as plain inputs; the hand-off copy makes them pg_pins.
$(HANDOFF_DIR)/cavity_feedforward_%.lib: scripts/handoff_liberty.py $(BUILD_DIR)/cavity_feedforward_%.lib
	mkdir -p $(@D)
	rm -f $@
	$(PYTHON) scripts/handoff_liberty.py $(BUILD_DIR)/cavity_feedforward_$*.lib --out $@

$(HANDOFF_DIR)/cavity_feedforward.lef: scripts/handoff_lef.py $(BUILD_DIR)/final.odb
	mkdir -p $(@D) $(BUILD_DIR)/logs
	rm -f $@
	openroad -python -no_splash -exit -threads $(NUM_CORES) scripts/handoff_lef.py --db $(BUILD_DIR)/final.odb \
		--clock clk_rf --clock clk_diag --out $@ 2>&1 | tee $(BUILD_DIR)/logs/handoff_lef.log

$(HANDOFF_DIR)/cavity_feedforward_%.sdc: flow/handoff_sdc.tcl constraints/%.sdc $(BUILD_DIR)/final.odb \
		flow/common.tcl flow/checks.tcl
	mkdir -p $(@D) $(BUILD_DIR)/logs
	rm -f $@
	HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(BUILD_DIR)/logs/handoff_sdc_$*.log

$(HANDOFF_DIR)/MD5SUMS: $(HANDOFF_FILES)
	rm -f $@
	cd $(@D) && md5sum $(notdir $^) > $(notdir $@).tmp && mv $(notdir $@).tmp $(notdir $@)

# READ-BACK
# The views as chip integration reads them: LEF against GDS pins, LEF against Liberty pins, a chip
# top built on the LEF and Liberty and timed against the flat block at each corner, and the cell
# check on a chip netlist. Each comparison first has to refuse a broken copy of its input.
READBACK_DIR := $(BUILD_DIR)/handoff_readback
HANDOFF_TOLERANCE ?= 0.010
HANDOFF_LIBS := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/cavity_feedforward_$(LIBRARY_$(corner)).lib)
CORNER_LIBRARIES := $(foreach corner,$(CORNERS),$(corner):$(LIBRARY_$(corner)))
TIMING_ENV = BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
MODEL_ENV = $(TIMING_ENV) TIMING_SIDE=model TIMING_LEF=$(HANDOFF_DIR)/cavity_feedforward.lef \
	TIMING_TOP=$(READBACK_DIR)/chip_top.v

handoff-readback: $(HANDOFF)
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	$(PYTHON) scripts/handoff_bad_views.py --lef $(HANDOFF_DIR)/cavity_feedforward.lef \
		--liberty $(HANDOFF_DIR)/cavity_feedforward_tt_025C_1v80.lib --out-dir $(READBACK_DIR)/broken
	$(PYTHON) scripts/handoff_wrapper.py --expect-fail --lef $(READBACK_DIR)/broken/moved_pin.lef \
		$(addprefix --liberty ,$(HANDOFF_LIBS)) 2>&1 | tee $(READBACK_DIR)/names_broken.log
	$(PYTHON) scripts/handoff_wrapper.py --lef $(HANDOFF_DIR)/cavity_feedforward.lef \
		$(addprefix --liberty ,$(HANDOFF_LIBS)) --out $(READBACK_DIR)/chip_top.v 2>&1 | tee $(READBACK_DIR)/names.log
	$(KLAYOUT_PYTHON) scripts/handoff_pins.py --expect-fail --lef $(READBACK_DIR)/broken/moved_pin.lef \
		--gds $(HANDOFF_DIR)/cavity_feedforward.gds 2>&1 | tee $(READBACK_DIR)/pins_broken.log
	$(KLAYOUT_PYTHON) scripts/handoff_pins.py --lef $(HANDOFF_DIR)/cavity_feedforward.lef \
		--gds $(HANDOFF_DIR)/cavity_feedforward.gds 2>&1 | tee $(READBACK_DIR)/pins.log
	for corner in $(CORNERS); do \
		$(TIMING_ENV) TIMING_SIDE=flat TIMING_CORNER=$$corner TIMING_OUT=$(READBACK_DIR)/flat_$$corner.tsv \
			$(OPENROAD) scripts/handoff_timing.tcl > $(READBACK_DIR)/flat_$$corner.log 2>&1; \
	done
	$(MODEL_ENV) TIMING_CORNER=tt TIMING_LIBERTY=$(READBACK_DIR)/broken/cavity_feedforward_tt_025C_1v80.lib \
		TIMING_OUT=$(READBACK_DIR)/model_tt_broken.tsv $(OPENROAD) scripts/handoff_timing.tcl \
		> $(READBACK_DIR)/model_tt_broken.log 2>&1
	$(PYTHON) scripts/handoff_compare.py --expect-fail --label tt --tolerance $(HANDOFF_TOLERANCE) \
		--flat $(READBACK_DIR)/flat_tt.tsv --model $(READBACK_DIR)/model_tt_broken.tsv 2>&1 | tee $(READBACK_DIR)/timing_broken.log
	for pair in $(CORNER_LIBRARIES); do \
		$(MODEL_ENV) TIMING_CORNER=$${pair%%:*} TIMING_LIBERTY=$(HANDOFF_DIR)/cavity_feedforward_$${pair#*:}.lib \
			TIMING_OUT=$(READBACK_DIR)/model_$${pair%%:*}.tsv $(OPENROAD) scripts/handoff_timing.tcl \
			> $(READBACK_DIR)/model_$${pair%%:*}.log 2>&1; \
	done
	status=0; \
	for corner in $(CORNERS); do \
		$(PYTHON) scripts/handoff_compare.py --label $$corner --tolerance $(HANDOFF_TOLERANCE) \
			--flat $(READBACK_DIR)/flat_$$corner.tsv --model $(READBACK_DIR)/model_$$corner.tsv \
			> $(READBACK_DIR)/timing_$$corner.log 2>&1 || status=1; \
		cat $(READBACK_DIR)/timing_$$corner.log; \
	done; \
	exit $$status
	$(PYTHON) scripts/handoff_bad_views.py --netlist $(READBACK_DIR)/chip_top.v --out-dir $(READBACK_DIR)/broken
	cat $(READBACK_DIR)/broken/chip_latch.v $(HANDOFF_DIR)/cavity_feedforward.v > $(READBACK_DIR)/chip_latch.v
	cat $(READBACK_DIR)/chip_top.v $(HANDOFF_DIR)/cavity_feedforward.v > $(READBACK_DIR)/chip.v
	cd $(HANDOFF_DIR) && $(PYTHON) check_cells.py --approved approved_cells.txt --expect-fail \
		$(READBACK_DIR)/chip_latch.v 2>&1 | tee $(READBACK_DIR)/cells_broken.log
	cd $(HANDOFF_DIR) && $(PYTHON) check_cells.py --approved approved_cells.txt \
		$(READBACK_DIR)/chip.v 2>&1 | tee $(READBACK_DIR)/cells.log

.PHONY: handoff-readback

# The worst paths into the estimator's filter loop: PROBE_STAGE=final (the default) reads the final
# database with extracted ss parasitics; a placed stage (3_3_placed) reads placement parasitics.
PROBE_STAGE ?= final
filter-loop-paths:
	mkdir -p $(BUILD_DIR)/reports
	PROBE_STAGE=$(PROBE_STAGE) $(OPENROAD) scripts/filter_loop_paths.tcl 2>&1 | tee $(BUILD_DIR)/reports/filter_loop_$(PROBE_STAGE).txt

.PHONY: filter-loop-paths

# The clock trees as built (cells by master, depth, roots, leaf drivers, arrivals by group at ss and
# ff), from the final database and its extracted parasitics.
clock-tree-figures:
	mkdir -p $(BUILD_DIR)/reports
	$(OPENROAD) scripts/clock_tree_figures.tcl 2>&1 | tee $(BUILD_DIR)/reports/clock_tree_figures.txt

.PHONY: clock-tree-figures

# The load on each SRAM dout1 pin on the final database's extracted parasitics, against 90% of the
# SRAM's limit (a report of figures; sign-off's electrical check holds the limit).
sram-dout-load:
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) scripts/sram_dout_load.tcl 2>&1 | tee $(BUILD_DIR)/logs/sram_dout_load.log

.PHONY: sram-dout-load

# The figures that the chip integration notes quote (pin groups, clock-tree arcs and clock pin
# capacitance, link_valid setup and hold, antenna gate area, scan chain lengths), from the hand-off
# views and the scan report of this build.
integration-figures: $(HANDOFF)
	$(PYTHON) scripts/integration_figures.py $(BUILD_DIR) | tee $(BUILD_DIR)/reports/integration_figures.txt

.PHONY: integration-figures

# SIGN-OFF
# Every stage from synthesis up, then sign-off and, beside it, the project's own checks on the final
# netlist: the scan shift simulation, the four-state simulation, the reset-domain check and the
# approved cells. Any of them failing fails the target.

# Power by unit: sign-off's instance power table, each instance under the unit of its cone
# (scripts/cell_units.tcl on the final database).
power-by-unit: $(BUILD_DIR)/final.odb
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	UNITS_DB=$< UNITS_OUT=$(BUILD_DIR)/reports/cell_units.tsv $(OPENROAD) scripts/cell_units.tcl \
		> $(BUILD_DIR)/logs/cell_units.log 2>&1
	$(PYTHON) scripts/power_by_unit.py $(BUILD_DIR)/signoff/power/instances.tsv \
		$(BUILD_DIR)/reports/cell_units.tsv | tee $(BUILD_DIR)/reports/power_by_unit.txt

# Cells and area by class (synthesized logic, scan conversion, clock tree, repairs, hold cells,
# SRAM pin drivers, diodes, taps, ties) of the final database.
cell-classes: $(BUILD_DIR)/final.odb
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	CLASSES_DB=$< $(OPENROAD) scripts/cell_classes.tcl 2>&1 | tee $(BUILD_DIR)/logs/cell_classes.log | \
		sed -n '/^class /,$$p' > $(BUILD_DIR)/reports/cell_classes.txt
	grep -q '^instances ' $(BUILD_DIR)/reports/cell_classes.txt
	cat $(BUILD_DIR)/reports/cell_classes.txt

# The IR analysis feeds each rail at the ends of its met5 straps, whose places follow the outline:
# power-sources writes them into the sign-off configuration, and sign-off first checks that they
# match the routed database.
power-sources: $(BUILD_DIR)/final.odb
	SOURCES_DB=$< SOURCES_MODE=write $(OPENROAD) scripts/power_sources.tcl

signoff: $(HANDOFF) $(BUILD_DIR)/reports/final_timing.txt
	SOURCES_DB=$(BUILD_DIR)/final.odb SOURCES_MODE=check $(OPENROAD) scripts/power_sources.tcl
	mkdir -p $(BUILD_DIR)/logs
	status=0; \
	{ checks=0; \
	  $(MAKE) scan-sim xprop-sim SIM_NETLIST=$(BUILD_DIR)/final.v || checks=1; \
	  $(MAKE) check-resets RESET_NETLIST=$(BUILD_DIR)/final.v || checks=1; \
	  $(PYTHON) scripts/check_cells.py $(BUILD_DIR)/final.v || checks=1; \
	  exit $$checks; } > $(BUILD_DIR)/logs/project_checks.log 2>&1 & \
	project_checks=$$!; \
	signoff run signoff/cavity_feedforward.toml -D build=$(SIGNOFF_BUILD) -j $(NUM_CORES) --record --out $(BUILD_DIR)/signoff || status=1; \
	wait $$project_checks || { status=1; echo "project checks failed" >&2; }; \
	cat $(BUILD_DIR)/logs/project_checks.log; \
	exit $$status

# CHECKS
check-floorplan: $(BUILD_DIR)/3_3_placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log

clean-flow:
	rm -rf $(BUILD_DIR)

# SCAN AND FOUR-STATE SIMULATIONS
# Each check first has to fail on a broken input, then runs on the netlist (placed by default).
SIM_NETLIST ?= $(BUILD_DIR)/3_3_placed.v

.PHONY: scan-sim xprop-sim

scan-sim:
	$(PYTHON) scripts/scan_shift_sim --cut 7 --expect-fail $(SIM_NETLIST)
	$(PYTHON) scripts/scan_shift_sim $(SIM_NETLIST)

xprop-sim:
	$(PYTHON) scripts/xprop_sim --skip-rf-reset --expect-fail rtl
	$(PYTHON) scripts/xprop_sim rtl $(SIM_NETLIST)

# FIFO WRITE HOLD
# The bench with a check inside the diagnostics FIFO, since the hold during the clk_rf reset request
# cannot be seen at the pins. It first has to fail on RTL without the hold.
.PHONY: fifo-hold-sim

fifo-hold-sim:
	$(PYTHON) tests/fifo_hold_sim --expect-fail
	$(PYTHON) tests/fifo_hold_sim

# EVENT TIMESTAMPS
# A run past timestamp 2^19 with event records in every queue slot. It first has to fail on RTL
# with bit 19 of the third event queue entry stuck at 0.
.PHONY: timestamp-sim

timestamp-sim:
	$(PYTHON) tests/timestamp_sim --expect-fail
	$(PYTHON) tests/timestamp_sim

# RESET DOMAINS
# The check first has to fail on its two broken fixtures, then runs on the RTL, and on
# RESET_NETLIST as well when that is given (the placed netlist, for example).
RESET_NETLIST ?=
RESET_CHECK := $(PYTHON) scripts/check_reset_domains.py

.PHONY: check-resets check-resets-bad

check-resets-bad:
	$(RESET_CHECK) --expect-fail --rtl tests/fixtures/reset_domains_bad.sv --fifo u_fifo \
		--expect u_reset_diag_rf.second_stage --expect 'u_fifo.write_gray[0]' --expect flag \
		--expect 'u_fifo.g_read_sync[0].u_sync.stage[0]'
	$(RESET_CHECK) --expect-fail --netlist tests/fixtures/reset_domains_bad.v \
		--expect u_reset_rf_diag.first_stage --expect 'u_diag.u_fifo.read_gray[0]' --expect u_diag.u_fifo.tvalid \
		--expect u_link.valid --expect 'u_diag.u_fifo.g_write_sync[0].u_sync.first_stage'

check-resets: check-resets-bad
	$(RESET_CHECK)
	if [ -n "$(RESET_NETLIST)" ]; then $(RESET_CHECK) --netlist $(RESET_NETLIST); fi

# LAYOUT PICTURE
# The density picture of the placed design that the run records and the README show.
picture: $(BUILD_DIR)/reports/placed.png

$(BUILD_DIR)/reports/placed.png: scripts/layout_picture.py $(BUILD_DIR)/3_3_placed.odb
	openroad -python -no_splash -exit scripts/layout_picture.py $(BUILD_DIR)/3_3_placed.odb $@ 1400

.PHONY: picture

# The routed layout's wiring on met2 to met4, from the GDS, for the run records and the README.
routed-picture: $(BUILD_DIR)/reports/final.png

$(BUILD_DIR)/reports/final.png: scripts/layout_render.py $(BUILD_DIR)/final.gds
	mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/layout_render.py --gds $(BUILD_DIR)/final.gds \
		--lyp $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp --out $@

.PHONY: routed-picture
