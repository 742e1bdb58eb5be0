# ============================================================================
# stages.mk  Layout stages of irx from floorplan to GDS
# ============================================================================

VIEWS        := build/views
VIEWS_DONE   := $(VIEWS)/views.done
FLOW_COMMON  := flow/settings.tcl flow/setup.tcl flow/geometry.tcl $(VIEWS_DONE)
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
CHECK_LAYOUT = openroad -exit -no_init -no_splash -threads $(THREADS)

FLOORPLAN_DB := $(BUILD)/2_floorplan.odb
GPL_DB       := $(BUILD)/3_1_gpl.odb
SCAN_DB      := $(BUILD)/3_2_scan.odb
PLACE_DB     := $(BUILD)/3_place.odb

.PHONY: views floorplan place check-floorplan check-floorplan-bad layout-images

# run_stage,SCRIPT,LOG[,ENV]: one layout script, its log kept and its status
# passed on
define run_stage
	@mkdir -p $(REPORTS) $(LOGS)
	$(3) $(PNR) $(1) 2>&1 | tee $(LOGS)/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------
views: $(VIEWS_DONE)

$(VIEWS_DONE): flow/views.tcl flow/settings.tcl
	tclsh flow/views.tcl
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(VIEWS_DONE)
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(PLACE_DB)

$(GPL_DB):
	$(call run_stage,flow/global_place.tcl,3_1_gpl)

$(SCAN_DB):
	$(call run_stage,flow/scan_stitch.tcl,3_2_scan)

$(PLACE_DB):
	$(call run_stage,flow/place.tcl,3_place)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
layout-images: $(REPORTS)/floorplan.png $(REPORTS)/place.png

$(REPORTS)/floorplan.png: $(FLOORPLAN_DB) flow/image.tcl
	IMAGE_DEF=$(BUILD)/2_floorplan.def IMAGE_FILE=$@ $(LAYOUT_IMAGE) flow/image.tcl > $(LOGS)/floorplan_image.log 2>&1

$(REPORTS)/place.png: $(PLACE_DB) flow/image.tcl
	IMAGE_DEF=$(BUILD)/3_place.def IMAGE_GRID=0 IMAGE_FILE=$@ $(LAYOUT_IMAGE) flow/image.tcl > $(LOGS)/place_image.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: $(PLACE_DB) flow/check_floorplan.tcl flow/geometry.tcl
	$(CHECK_LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt; test $${PIPESTATUS[0]} -eq 0

# The check must fail on a layout with one bank macro turned back to R0
BAD_DIR := $(BUILD)/check_bad

check-floorplan-bad: $(PLACE_DB)
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	sed -E '0,/(bank_unit\\\[1\\\]\.unit\.[a-z_]+\.macro .*\)) W ;/s//\1 N ;/' $(BUILD)/3_place.def > $(BAD_DIR)/3_place.def
	@if cmp -s $(BUILD)/3_place.def $(BAD_DIR)/3_place.def; then echo "check-floorplan-bad: no macro was turned"; exit 1; fi
	@if CHECK_DEF=$(BAD_DIR)/3_place.def $(CHECK_LAYOUT) flow/check_floorplan.tcl > $(BAD_DIR)/check.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a turned macro"; exit 1; fi
	@grep -q '^FAIL: bank_unit\[1\].* is R0, planned R90' $(BAD_DIR)/check.log || \
	  { echo "check-floorplan-bad: the check failed for another reason"; tail -5 $(BAD_DIR)/check.log; exit 1; }
	@grep '^FAIL\|passed' $(BAD_DIR)/check.log
	@echo "check-floorplan-bad: the check failed on the turned macro, as it must"
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/DIEAREA ( 0 0 ) ( \1 1400000 ) ;/' $(BUILD)/3_place.def > $(BAD_DIR)/3_place_tall.def
	@if CHECK_DEF=$(BAD_DIR)/3_place_tall.def $(CHECK_LAYOUT) flow/check_floorplan.tcl > $(BAD_DIR)/check_tall.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a die over the freeze outline"; exit 1; fi
	@grep -q '^FAIL: die area .* limit 7209200' $(BAD_DIR)/check_tall.log || \
	  { echo "check-floorplan-bad: the tall die failed for another reason"; tail -5 $(BAD_DIR)/check_tall.log; exit 1; }
	@grep '^FAIL: die' $(BAD_DIR)/check_tall.log
	@echo "check-floorplan-bad: the check failed on the tall die, as it must"

# ----------------------------------------------------------------------------
# Clock tree, routing, finish and GDS
# ----------------------------------------------------------------------------
CTS_DB       := $(BUILD)/4_cts.odb
FIRST_DIR    := $(BUILD)/first
FIRST_ROUTE  := $(FIRST_DIR)/5_route.odb
FIRST_FINAL  := $(FIRST_DIR)/6_final.odb
FIRST_SPEF   := $(FIRST_DIR)/parasitics/6_final_ss.spef
SKEW_DB      := $(BUILD)/4_skew.odb
GRT_DB       := $(BUILD)/5_1_grt.odb
ROUTE_DB     := $(BUILD)/5_route.odb
FINAL_DB     := $(BUILD)/6_final.odb
FINAL_GDS    := $(BUILD)/6_final.gds
ECO_DB       := $(BUILD)/7_eco.odb
ECO_GDS      := $(BUILD)/7_eco.gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS     := $(PDK_CELLS)/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(foreach sram,$(SRAMS),$(PDK_SRAMS)/gds/$(sram).gds)
GDS_LEFS     := $(PDK_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_CELLS)/lef/sky130_fd_sc_hd.lef \
                $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
STREAM       = python3 flow/gds.py --tech $(PLATFORM_DIR)/sky130hd.lyt \
                 $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS))

.PHONY: cts first-route skew route finish gds eco layout-picture

cts: $(CTS_DB)
first-route: $(FIRST_FINAL)
skew: $(SKEW_DB)
route: $(ROUTE_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)
eco: $(ECO_GDS)

LATE_SETTINGS := flow/settings.tcl flow/setup.tcl flow/geometry.tcl
PARASITICS    := $(foreach corner,ss tt ff,$(BUILD)/parasitics/6_final_$(corner).spef)

$(STAMPS)/cts.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(LATE_SETTINGS) flow/cts.tcl,$(PNR_VERSION) $(PNR))

ROUTE_SCRIPTS := flow/route.tcl flow/trunks.tcl tools/route_hook.tcl tools/route_check.tcl

$(STAMPS)/first_route.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(LATE_SETTINGS) $(ROUTE_SCRIPTS),$(PNR_VERSION) $(PNR))

$(STAMPS)/first_finish.sha256: $(FIRST_ROUTE) FORCE
	$(call stamp,$(FIRST_ROUTE) $(LATE_SETTINGS) flow/finish.tcl tools/route_check.tcl,$(PNR_VERSION) $(PNR))

$(STAMPS)/skew.sha256: $(FIRST_SPEF) FORCE
	$(call stamp,$(CTS_DB) $(FIRST_FINAL) $(FIRST_SPEF) $(LATE_SETTINGS) flow/clock_skew.tcl flow/skew_cells.tcl,$(PNR_VERSION) $(PNR))

$(STAMPS)/route.sha256: $(SKEW_DB) FORCE
	$(call stamp,$(SKEW_DB) $(LATE_SETTINGS) $(ROUTE_SCRIPTS),$(PNR_VERSION) $(PNR))

$(STAMPS)/finish.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(LATE_SETTINGS) flow/finish.tcl tools/route_check.tcl,$(PNR_VERSION) $(PNR))

$(STAMPS)/eco.sha256: $(FINAL_DB) $(PARASITICS) FORCE
	$(call stamp,$(FINAL_DB) $(LATE_SETTINGS) flow/eco.tcl flow/trunks.tcl,$(PNR_VERSION) $(PNR))

$(CTS_DB): $(STAMPS)/cts.sha256
	$(call run_stage,flow/cts.tcl,4_cts)

# The first route and its finished layout, which the skew round reads at
# ss, keep to a folder of their own; the final route starts from the tree
# with the skew round's delay cells
$(FIRST_ROUTE): $(STAMPS)/first_route.sha256
	$(call run_stage,flow/route.tcl,5_route_first,IRX_ROUTE_PASS=first)

$(FIRST_FINAL): $(STAMPS)/first_finish.sha256
	$(call run_stage,flow/finish.tcl,6_final_first,IRX_ROUTE_PASS=first)

$(FIRST_SPEF): $(FIRST_FINAL) checks/corner_session.tcl
	@mkdir -p $(LOGS)
	REPORT_CORNER=ss REPORT_DEF=$(FIRST_DIR)/6_final.def REPORT_SPEF_DIR=$(FIRST_DIR)/parasitics \
	  $(CHECK_LAYOUT) checks/corner_session.tcl > $(LOGS)/extract_first_ss.log 2>&1

$(SKEW_DB): $(STAMPS)/skew.sha256
	$(call run_stage,flow/clock_skew.tcl,4_skew_plan)
	$(call run_stage,flow/skew_cells.tcl,4_skew)

$(ROUTE_DB): $(STAMPS)/route.sha256
	$(call run_stage,flow/route.tcl,5_route)

$(GRT_DB): $(ROUTE_DB)

$(FINAL_DB): $(STAMPS)/finish.sha256
	$(call run_stage,flow/finish.tcl,6_final)

$(FINAL_GDS): $(STAMPS)/final_gds.sha256
	$(STREAM) --def $(BUILD)/6_final.def --output $@ 2>&1 | tee $(LOGS)/6_gds.log; test $${PIPESTATUS[0]} -eq 0

# The ECO round runs on every build, on extracted parasitics, and changes
# nothing when nothing fails
$(ECO_DB): $(STAMPS)/eco.sha256
	$(call run_stage,flow/eco.tcl,7_eco)

$(STAMPS)/final_gds.sha256: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/gds.py,$(STREAM))

$(STAMPS)/eco_gds.sha256: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) flow/gds.py,$(STREAM))

$(ECO_GDS): $(STAMPS)/eco_gds.sha256
	$(STREAM) --def $(BUILD)/7_eco.def --output $@ 2>&1 | tee $(LOGS)/7_gds.log; test $${PIPESTATUS[0]} -eq 0

layout-picture: $(REPORTS)/layout.png

$(REPORTS)/layout.png: $(FINAL_DB) flow/image.tcl
	IMAGE_DEF=$(BUILD)/6_final.def IMAGE_GRID=0 IMAGE_FILE=$@ $(LAYOUT_IMAGE) flow/image.tcl > $(LOGS)/layout_image.log 2>&1
