# ============================================================================
# Makefile  Build, checks and sign-off of irx
# ============================================================================

SHELL := /bin/bash

TOP       := irx
BUILD     := build/$(TOP)
REPORTS   := $(BUILD)/reports
LOGS      := $(BUILD)/logs
STAMPS    := $(BUILD)/stamps
SIGNOFF   := signoff/$(TOP).toml
CHECKS    := build/signoff

comma       := ,
space       := $(subst ,, )
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

RTL       := $(call design_list,d["files"])
RESETS    := $(call design_list,[d["reset"]["port"]] + [r["port"] for r in d["more_resets"]])
CLOCKS    := $(call design_list,[c["port"] for c in d["clocks"]])
RESET_MAP := $(call design_list,[r["port"] + ":" + str(int(r["active"] == "high")) for r in [d["reset"]] + d["more_resets"]])
FUNC_SDC  := constraints/$(TOP)_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

PDK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PDK_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_LIB  := $(PDK_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := $(foreach sram,$(SRAMS),$(PDK_SRAMS)/lib/$(sram)_TT_1p8V_25C.lib)

SYNTH_NETLIST := $(BUILD)/1_synth.v
SYNTH_STAGES  := $(BUILD)/synth_stages

include tools/tools.mk

.PHONY: all synth ci-checks equiv equiv-final early bench mutants model ci signoff signoff-irx clean FORCE
.DELETE_ON_ERROR:

all: synth

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sha256 of a stage's input files and settings. It is
# rewritten only when that sum changes, so a stage reruns when the content
# of its inputs changes, not their dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$(RTL) $(SDC_FILES) design.json tools/synth.tcl,$(SYNTH_VERSION) $(SYNTH))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(REPORTS) $(LOGS)
	rm -rf $(SYNTH_STAGES)
	$(SYNTH) 2>&1 | tee $(LOGS)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

include flow/stages.mk
include tools/sim_checks.mk
include checks/checks.mk

FLOW_SETTINGS := flow/settings.tcl flow/setup.tcl flow/geometry.tcl

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_SETTINGS) flow/views.tcl \
	  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl,$(PNR_VERSION) $(PNR))

$(STAMPS)/global_place.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FLOW_SETTINGS) flow/global_place.tcl,$(PNR_VERSION) $(PNR))

$(STAMPS)/scan_stitch.sha256: $(GPL_DB) FORCE
	$(call stamp,$(GPL_DB) $(FLOW_SETTINGS) flow/scan_stitch.tcl,$(PNR_VERSION) $(PNR))

$(STAMPS)/place.sha256: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(FLOW_SETTINGS) flow/place.tcl flow/place_reports.tcl,$(PNR_VERSION) $(PNR))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
$(GPL_DB):       $(STAMPS)/global_place.sha256
$(SCAN_DB):      $(STAMPS)/scan_stitch.sha256
$(PLACE_DB):     $(STAMPS)/place.sha256

# Constraints that match nothing, unconstrained endpoints, illegal macros
# and unconnected supplies stop the flow here
ci-checks: $(PLACE_DB)
	@mkdir -p $(LOGS)
	$(PNR) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Equivalence of the placed, scan-stitched netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR := $(BUILD)/equiv
EQUIV_DB  := $(PLACE_DB)

equiv: $(EQUIV_DIR)/equiv.pass

$(STAMPS)/equiv.sha256: FORCE
	$(call stamp,$(RTL) $(EQUIV_JOB) tools/equiv_netlist.tcl,$(EQUIV_VERSION) $(SYNTH_VERSION) $(REFERENCE))

$(EQUIV_DIR)/equiv.pass: $(STAMPS)/equiv.sha256 $(EQUIV_DB) $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(REFERENCE) -o $(EQUIV_DIR)/inputs/reference.v $(RTL)
	EQUIV_DB=$(EQUIV_DB) EQUIV_OUTPUT=$(EQUIV_DIR)/inputs/netlist.v $(EQUIV_NETLIST)
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/inputs/stages
	$(EQUIV_FILL) > $(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && $(EQUIV) job.yaml 2>&1 | tee equiv.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# The final netlist holds the clock tree, its gate copies and every repair
# cell, which the placed netlist does not
equiv-final: $(ECO_DB)
	$(MAKE) equiv EQUIV_DB=$(ECO_DB) EQUIV_DIR=$(BUILD)/equiv_final

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage --out $(CHECKS)/$(TOP).bench

mutants:
	signoff run $(SIGNOFF) -j $(THREADS) --only mutants --out $(CHECKS)/$(TOP).mutants

early: $(PLACE_DB)
	signoff run $(SIGNOFF) -j $(THREADS) --early $(PLACE_DB:.odb=.def) --out $(CHECKS)/$(TOP).early

model:
	bash model/run.sh

# ----------------------------------------------------------------------------
# Continuous integration and full sign-off
# ----------------------------------------------------------------------------

# Under make -k a failed step leaves the others running.
ci: bench mutants synth place ci-checks check-floorplan equiv early ci-wp

# The sign-off command judges the layout after the ECO round. The project's
# own checks and the hand-off views follow it, on the same layout, whatever
# its verdict.
# A release run adds SIGNOFF_FLAGS=--record, which writes runs/signoff.csv
SIGNOFF_FLAGS :=

# Both layouts are built first. Release 1.3 and revision B are then signed
# off side by side, since most of each sign-off run is one DRC job; release
# 1.3's output goes to a log that is printed after both end. Either failure
# fails the run.
signoff: $(ECO_GDS) $(WP_GDS) $(WP_SYNTH)
	@mkdir -p $(CHECKS)
	@$(MAKE) signoff-irx > $(CHECKS)/signoff-irx.log 2>&1 & irx=$$!; \
	  $(MAKE) signoff-wp; revision_b=$$?; wait $$irx; release=$$?; \
	  echo "=== release 1.3 ($(CHECKS)/signoff-irx.log)"; cat $(CHECKS)/signoff-irx.log; \
	  echo "signoff: release 1.3 status $$release, revision B status $$revision_b"; \
	  test $$release -eq 0 -a $$revision_b -eq 0

# The sign-off command has a line of its own, without $(MAKE), so that a
# dry run (make -n) prints it instead of running it.
signoff-irx: $(ECO_GDS)
	@mkdir -p $(CHECKS)
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(CHECKS)/$(TOP); echo $$? > $(CHECKS)/$(TOP).status
	$(MAKE) -k equiv-final handoff handoff-check check-floorplan own-checks sim-checks four-state-netlist SIM_PLACE_DEF=$(BUILD)/7_eco.def; checks=$$?; \
	status=$$(cat $(CHECKS)/$(TOP).status); test "$$status" = 0 -a $$checks -eq 0

clean:
	rm -rf $(BUILD) $(WP_BUILD) $(CHECKS)

include flow/handoff.mk
include eco/revision_b.mk
