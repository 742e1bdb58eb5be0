# ============================================================================
# eco_wp.mk  Write-protect ECO stage on the release 1.3 layout
# ============================================================================

WP_STAMPS     := $(WP_BUILD)/stamps
WP_PLAN       := $(WP_BUILD)/eco_plan.tcl
WP_SPEF_DIR   := $(WP_BUILD)/parasitics
WP_ROUTE_DB   := $(WP_BUILD)/8_wp_route.odb
WP_ROUTE_DEF  := $(WP_BUILD)/8_wp_route.def
WP_ROUTE_SPEF := $(WP_BUILD)/route_parasitics
WP_ROUTE_SPEFS := $(foreach corner,ss tt ff,$(WP_ROUTE_SPEF)/8_wp_route_$(corner).spef)
WP_FIX_SPEF   := $(WP_BUILD)/fix_parasitics
WP_SESSION    := flow/eco_wp_session.tcl $(LATE_SETTINGS) flow/trunks.tcl tools/route_hook.tcl tools/route_check.tcl
START_NETLIST := $(BUILD)/7_eco.v
START_SPEFS   := $(foreach corner,ss tt ff,$(BUILD)/parasitics/7_eco_$(corner).spef)

# Registers whose fan-in the patch changes, besides the new ones. The cone
# script compares the window's exactly, since a changed term such as one
# register address may never show in simulation. The repairs change the
# fan-in of registers in the units behind the request and credit paths,
# which simulation compares.
WP_REGISTERS  := window.stage_error* window.answer_data*
WP_CHANGES    := payload.* decode.* egress.* respond.* dispatch.* order.* apb.*

# The APB read data lose their reset, and the response builder's output
# register goes
WP_RETYPED    := apb.response_data* apb.response_error*
WP_REMOVED    := respond.out_data* respond.out_valid* respond.out_last*

# The builder's output register goes and the credit check counts early
# returns, so the nets that they drove take the patched functions, and the
# FIFO storage and dispatch behind them stay as they are
WP_REDRIVES   := respond.out_valid=respond.out_valid respond.out_last=respond.out_last \
                 $(foreach bit,$(shell seq 0 63),respond.out_data[$(bit)]=respond.out_data[$(bit)]) \
                 respond.credit_single_flag=respond.credit_ok_now respond.credit_pair_flag=respond.credit_pair_now \
                 respond.credit_flag=respond.credit_status

WP_CONE = python3 flow/eco_cone.py $(addprefix --liberty ,$(SLOW_LIB) $(SRAM_LIBS)) \
            $(addprefix --registers ,$(WP_REGISTERS)) $(addprefix --changes ,$(WP_CHANGES)) \
            $(addprefix --retyped ,$(WP_RETYPED)) $(addprefix --removed ,$(WP_REMOVED)) \
            $(addprefix --redrive ,$(WP_REDRIVES)) \
            --frozen $(START_NETLIST) --patched $(WP_SYNTH)

.PHONY: wp-plan wp-layout

wp-plan: $(WP_PLAN)
wp-layout: $(WP_GDS)

# ----------------------------------------------------------------------------
# Patch plan
# ----------------------------------------------------------------------------
$(WP_STAMPS)/plan.sha256: $(ECO_DB) $(WP_SYNTH) FORCE
	$(call stamp,$(START_NETLIST) $(WP_SYNTH) flow/eco_cone.py,$(WP_CONE) $(shell z3 --version))

$(WP_PLAN): $(WP_STAMPS)/plan.sha256
	@mkdir -p $(WP_LOGS)
	$(WP_CONE) --output $(WP_BUILD)/eco_plan.json --tcl $@ 2>&1 | tee $(WP_LOGS)/eco_plan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Parasitics of the start layout, extracted as the checks do
$(BUILD)/parasitics/7_eco_%.spef: $(ECO_DB) checks/corner_session.tcl
	@mkdir -p $(LOGS)
	REPORT_CORNER=$* REPORT_DEF=$(BUILD)/7_eco.def $(CHECK_TOOL) checks/corner_session.tcl > $(LOGS)/extract_7_eco_$*.log 2>&1

# The patch placed, repaired on estimates and routed, before fill
$(WP_STAMPS)/layout.sha256: $(WP_PLAN) $(START_SPEFS) FORCE
	$(call stamp,$(ECO_DB) $(START_SPEFS) $(WP_PLAN) flow/eco_wp.tcl $(WP_SESSION),$(PNR_VERSION) $(PNR))

$(WP_ROUTE_DB): $(WP_STAMPS)/layout.sha256
	@mkdir -p $(WP_LOGS)
	$(PNR) flow/eco_wp.tcl 2>&1 | tee $(WP_LOGS)/8_wp.log; test $${PIPESTATUS[0]} -eq 0

$(WP_ROUTE_DEF): $(WP_ROUTE_DB)

# Parasitics of the ECO's routes, extracted as the checks do
$(WP_ROUTE_SPEF)/8_wp_route_%.spef: $(WP_ROUTE_DB) checks/corner_session.tcl
	@mkdir -p $(WP_LOGS)
	rm -f $@
	REPORT_CORNER=$* REPORT_DEF=$(WP_ROUTE_DEF) REPORT_SPEF_DIR=$(WP_ROUTE_SPEF) \
	  $(CHECK_TOOL) checks/corner_session.tcl > $(WP_LOGS)/extract_route_$*.log 2>&1

# Repair rounds on extracted routes, each on the routes of the one before,
# until a round finds nothing to repair or the last round
# (flow/eco_wp_fix.tcl) fills the layout and writes it as 8_wp. Each
# round's routes are extracted at the three corners as the checks do.
$(WP_STAMPS)/fix.sha256: $(WP_ROUTE_SPEFS) FORCE
	$(call stamp,$(WP_ROUTE_DB) $(WP_ROUTE_SPEFS) $(WP_PLAN) flow/eco_wp_fix.tcl $(WP_SESSION) checks/corner_session.tcl,$(PNR_VERSION) $(PNR))

$(WP_DB): $(WP_STAMPS)/fix.sha256
	@mkdir -p $(WP_LOGS)
	rm -rf $(WP_DB) $(WP_BUILD)/8_wp_fix* $(WP_FIX_SPEF)
	round=1; while [ ! -f $(WP_DB) ]; do \
	  IRX_WP_ROUND=$$round $(PNR) flow/eco_wp_fix.tcl > $(WP_LOGS)/8_wp_fix$$round.log 2>&1 \
	    || { tail -20 $(WP_LOGS)/8_wp_fix$$round.log; exit 1; }; \
	  grep '^Repair round' $(WP_LOGS)/8_wp_fix$$round.log; \
	  if [ ! -f $(WP_DB) ]; then \
	    test -f $(WP_BUILD)/8_wp_fix$$round.odb || { echo "round $$round wrote no layout"; exit 1; }; \
	    for corner in ss tt ff; do \
	      REPORT_CORNER=$$corner REPORT_DEF=$(WP_BUILD)/8_wp_fix$$round.def REPORT_SPEF_DIR=$(WP_FIX_SPEF) \
	        $(CHECK_TOOL) checks/corner_session.tcl > $(WP_LOGS)/extract_fix$${round}_$$corner.log 2>&1 & \
	    done; \
	    for corner in ss tt ff; do wait -n || exit 1; done; \
	    for corner in ss tt ff; do test -s $(WP_FIX_SPEF)/8_wp_fix$${round}_$$corner.spef || exit 1; done; \
	  fi; \
	  round=$$((round + 1)); \
	done

$(WP_DEF) $(WP_NETLIST): $(WP_DB)

$(WP_SPEF_DIR)/8_wp_%.spef: $(WP_DB) checks/corner_session.tcl
	@mkdir -p $(WP_LOGS)
	REPORT_CORNER=$* REPORT_DEF=$(WP_DEF) REPORT_SPEF_DIR=$(WP_SPEF_DIR) \
	  $(CHECK_TOOL) checks/corner_session.tcl > $(WP_LOGS)/extract_$*.log 2>&1

$(WP_STAMPS)/gds.sha256: $(WP_DB) FORCE
	$(call stamp,$(WP_DB) flow/gds.py,$(STREAM))

$(WP_GDS): $(WP_STAMPS)/gds.sha256
	$(STREAM) --def $(WP_DEF) --output $@ 2>&1 | tee $(WP_LOGS)/8_gds.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Trunk wiring against release 1.3
# ----------------------------------------------------------------------------
.PHONY: wp-trunk-compare wp-trunk-compare-bad

wp-trunk-compare: $(WP_DB)
	@mkdir -p $(WP_BUILD)/reports
	python3 checks/trunk_compare.py $(BUILD)/7_eco.def $(WP_DEF) --report $(WP_BUILD)/reports/trunk_compare.txt

# One end of one trunk wire moved by 0.01 um must fail
wp-trunk-compare-bad: $(WP_DB)
	@rm -rf $(WP_BUILD)/checks_bad/compare && mkdir -p $(WP_BUILD)/checks_bad/compare
	awk '/NONDEFAULTRULE clock_trunk/ { inside = 1 } inside && !done && /NEW met[34] \( [0-9]+ / \
	  { match($$0, /\( [0-9]+ /); value = substr($$0, RSTART + 2, RLENGTH - 3) + 10; \
	    $$0 = substr($$0, 1, RSTART + 1) value substr($$0, RSTART + RLENGTH - 1); done = 1 } /;$$/ { inside = 0 } { print }' \
	  $(WP_DEF) > $(WP_BUILD)/checks_bad/compare/8_wp.def
	@if cmp -s $(WP_DEF) $(WP_BUILD)/checks_bad/compare/8_wp.def; then echo "wp-trunk-compare-bad: no wire was moved"; exit 1; fi
	@if python3 checks/trunk_compare.py $(BUILD)/7_eco.def $(WP_BUILD)/checks_bad/compare/8_wp.def \
	  --report $(WP_BUILD)/checks_bad/compare/report.txt > $(WP_BUILD)/checks_bad/compare/check.log 2>&1; then \
	  echo "wp-trunk-compare-bad: the comparison passed a moved trunk wire"; exit 1; fi
	$(call expect_failure,$(WP_BUILD)/checks_bad/compare/check.log,^trunk_compare: .* 1 changed,wp-trunk-compare-bad)
