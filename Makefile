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
	cts global-route detail-route fill eco final final-timing gds handoff signoff power-sources

all: detail-place placed-timing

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

$(BUILD_DIR)/synth.v: $(call stamp,$(RTL_FILES) design.json flow/config.mk flow/dont_use.txt constraints/func.sdc) $(VIEWS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
		BUILD_DIR=$(BUILD_DIR) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_CORES) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	$(PYTHON) scripts/check_cells.py $@.tmp
	mv $@.tmp $@

# CONTENT STAMPS
# A stamp changes only when its file's content does, so a touched but unchanged script or
# constraint file restarts nothing.
stamp = $(patsubst %,$(BUILD_DIR)/stamps/%.md5,$(1))

$(BUILD_DIR)/stamps/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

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
$(BUILD_DIR)/3_1_place.odb: $(call stamp,flow/place.tcl) $(BUILD_DIR)/2_7_drivers.odb $(STAGE_COMMON)
$(BUILD_DIR)/3_2_stitched.odb: $(call stamp,flow/stitch.tcl) $(BUILD_DIR)/3_1_place.odb $(STAGE_COMMON)
$(BUILD_DIR)/3_3_placed.odb: $(call stamp,flow/detail_place.tcl) $(BUILD_DIR)/3_2_stitched.odb $(STAGE_COMMON)

script_of = $(patsubst $(BUILD_DIR)/stamps/%.md5,%,$(1))

$(BUILD_DIR)/%.odb:
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) $(call script_of,$<) 2>&1 | tee $(BUILD_DIR)/logs/$*.log

$(BUILD_DIR)/reports/placed_timing.rpt: $(call stamp,flow/placed_timing.tcl) $(BUILD_DIR)/3_3_placed.odb $(STAGE_COMMON)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) $(call script_of,$<) 2>&1 | tee $(BUILD_DIR)/logs/placed_timing.log

# BACK END
# The stages after placement share flow/backend.tcl, so its change restarts them all.
BACKEND_COMMON := $(STAGE_COMMON) $(call stamp,flow/backend.tcl)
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
eco: $(BUILD_DIR)/6_3_eco.odb
final: $(BUILD_DIR)/final.odb
final-timing: $(BUILD_DIR)/reports/final_timing.txt

$(BUILD_DIR)/4_1_cts.odb: $(call stamp,flow/cts.tcl) $(BUILD_DIR)/3_3_placed.odb $(BACKEND_COMMON)
$(BUILD_DIR)/5_1_grt.odb: $(call stamp,flow/global_route.tcl) $(BUILD_DIR)/4_1_cts.odb $(BACKEND_COMMON)
$(BUILD_DIR)/5_2_route.odb: $(call stamp,flow/detail_route.tcl) $(BUILD_DIR)/5_1_grt.odb $(BACKEND_COMMON)
$(BUILD_DIR)/5_3_fill.odb: $(call stamp,flow/fill.tcl) $(BUILD_DIR)/5_2_route.odb $(BACKEND_COMMON)
# Three ECO rounds, each on the extracted parasitics of the database before it: ECO_FROM, ECO_TO and
# the router report of the stage that routed ECO_FROM.
define eco_round
$(BUILD_DIR)/$(2).odb: $(call stamp,flow/eco.tcl) $(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).ss.spef \
		$(BUILD_DIR)/$(1).ff.spef $(BACKEND_COMMON)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	ECO_FROM=$(1) ECO_TO=$(2) ECO_PREVIOUS_DRC=$(3) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/$(2).log
endef
$(eval $(call eco_round,5_3_fill,6_1_eco,5_2_route_drc.rpt))
$(eval $(call eco_round,6_1_eco,6_2_eco,6_1_eco_route_drc.rpt))
$(eval $(call eco_round,6_2_eco,6_3_eco,6_2_eco_route_drc.rpt))

# The final database and DEF are written before any extraction.
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.lef $(BUILD_DIR)/final.sdc &: \
		$(call stamp,flow/final.tcl) $(BUILD_DIR)/6_3_eco.odb $(BACKEND_COMMON)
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
$(foreach stage,5_3_fill 6_1_eco 6_2_eco,$(foreach corner,ss ff,$(eval $(call extraction,$(stage),$(corner)))))
$(foreach corner,$(CORNERS),$(eval $(call extraction,final,$(corner))))

$(BUILD_DIR)/reports/final_timing.txt: $(call stamp,flow/final_timing.tcl) $(BUILD_DIR)/final.odb \
		$(BUILD_DIR)/final.ss.spef $(BUILD_DIR)/final.ff.spef $(BACKEND_COMMON)
	rm -f $@
	for mode in func shift; do \
		TIMING_MODE=$$mode $(OPENROAD) flow/final_timing.tcl 2>&1 | tee $(BUILD_DIR)/logs/final_timing_$$mode.log; \
	done

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty for each corner, netlist, SPEF for each corner and the SDC.
HANDOFF := $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.lef $(BUILD_DIR)/final.v $(BUILD_DIR)/final.sdc \
	$(foreach corner,$(CORNERS),$(BUILD_DIR)/final.$(corner).spef $(BUILD_DIR)/cavity_feedforward_$(LIBRARY_$(corner)).lib)

gds: $(BUILD_DIR)/final.gds
handoff: $(HANDOFF)

$(BUILD_DIR)/final.gds: scripts/stream_gds.py $(BUILD_DIR)/final.def $(VIEWS)
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(BUILD_DIR)/final.def --top cavity_feedforward \
		--tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
		--out $@ 2>&1 | tee $(BUILD_DIR)/logs/stream_gds.log

# The timing views are written without the SDC's driving cells, which the chip top supplies.
$(BUILD_DIR)/view_constraints.sdc: constraints/func.sdc
	grep -v '^set_driving_cell' $< > $@

define timing_view
$(BUILD_DIR)/cavity_feedforward_$(LIBRARY_$(1)).lib: $(call stamp,flow/views.tcl) $(BUILD_DIR)/final.odb \
		$(BUILD_DIR)/final.$(1).spef $(BUILD_DIR)/view_constraints.sdc $(STAGE_COMMON)
	VIEW_CORNER=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/view_$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(corner))))

# SIGN-OFF
# Every stage from synthesis up, then sign-off and the project's own checks on the final netlist:
# the scan shift simulation, the four-state simulation, the reset-domain check and the approved
# cells. Any of them failing fails the target.

# The IR analysis feeds each rail at the ends of its met5 straps, whose places follow the outline:
# power-sources writes them into the sign-off configuration, and sign-off first checks that they
# match the routed database.
power-sources: $(BUILD_DIR)/final.odb
	SOURCES_DB=$< SOURCES_MODE=write $(OPENROAD) scripts/power_sources.tcl

signoff: $(HANDOFF) $(BUILD_DIR)/reports/final_timing.txt
	SOURCES_DB=$(BUILD_DIR)/final.odb SOURCES_MODE=check $(OPENROAD) scripts/power_sources.tcl
	status=0; \
	signoff run signoff/cavity_feedforward.toml -D build=$(SIGNOFF_BUILD) -j $(NUM_CORES) --record --out $(BUILD_DIR)/signoff || status=1; \
	$(MAKE) scan-sim xprop-sim SIM_NETLIST=$(BUILD_DIR)/final.v || status=1; \
	$(MAKE) check-resets RESET_NETLIST=$(BUILD_DIR)/final.v || status=1; \
	$(PYTHON) scripts/check_cells.py $(BUILD_DIR)/final.v || status=1; \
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
