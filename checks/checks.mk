# ============================================================================
# checks.mk  Own checks of the routed block and their failure tests
# ============================================================================

CHECKS_BAD   := $(BUILD)/checks_bad
CHECK_DEF    := $(BUILD)/7_eco.def
CORNERS      := ss tt ff
CHECK_TOOL   = openroad -exit -no_init -no_splash -threads $(THREADS)

.PHONY: own-checks trunk-report trunk-report-bad transition-report transition-report-bad \
        clock-report clock-report-bad delay-cells delay-cells-bad macro-supply-vias macro-supply-vias-bad \
        aging-derate aging-derate-bad own-checks-bad

own-checks: trunk-report transition-report clock-report delay-cells macro-supply-vias aging-derate gate-copies clock-review

own-checks-bad: trunk-report-bad transition-report-bad clock-report-bad delay-cells-bad macro-supply-vias-bad aging-derate-bad gate-copies-bad clock-review-bad

# Extracted parasitics of the final layout, one corner each
$(BUILD)/parasitics/6_final_%.spef: $(FINAL_DB) checks/corner_session.tcl
	@mkdir -p $(LOGS)
	REPORT_CORNER=$* REPORT_DEF=$(BUILD)/6_final.def $(CHECK_TOOL) checks/corner_session.tcl > $(LOGS)/extract_$*.log 2>&1

# expect_failure,LOG,PATTERN,NAME: the check must have failed, for the reason given
define expect_failure
	@grep -q '$(2)' $(1) || { echo "$(3): the check failed for another reason"; tail -5 $(1); exit 1; }
	@grep '$(2)' $(1) | head -3
	@echo "$(3): the check failed on the altered input, as it must"
endef

# ----------------------------------------------------------------------------
# Trunk layers and widths
# ----------------------------------------------------------------------------
trunk-report: $(ECO_GDS)
	@mkdir -p $(REPORTS)
	REPORT_DEF=$(CHECK_DEF) $(CHECK_TOOL) checks/trunk_report.tcl 2>&1 | grep -v '^\[INFO' | tee $(LOGS)/trunk_report.log; \
	  test $${PIPESTATUS[0]} -eq 0

# A met3 wire of a trunk net that passes moved to met2; that net must fail
trunk-report-bad: $(ECO_GDS)
	@rm -rf $(CHECKS_BAD)/trunk && mkdir -p $(CHECKS_BAD)/trunk
	-@REPORT_DEF=$(CHECK_DEF) REPORT_FILE=$(CHECKS_BAD)/trunk/clean.txt \
	  $(CHECK_TOOL) checks/trunk_report.tcl > $(CHECKS_BAD)/trunk/clean.log 2>&1
	awk 'NF >= 6 && $$3 ~ /^met[0-9]$$/ { seen[$$1] = 1; if ($$6 == "FAIL") failed[$$1] = 1; if ($$3 == "met3" && $$4 + 0 > 50) long[$$1] = 1 } \
	  END { for (net in seen) if (!(net in failed) && (net in long)) { print net; exit } }' \
	  $(CHECKS_BAD)/trunk/clean.txt > $(CHECKS_BAD)/trunk/net.txt
	@test -s $(CHECKS_BAD)/trunk/net.txt || { echo "trunk-report-bad: no passing trunk net to alter"; exit 1; }
	net=$$(cat $(CHECKS_BAD)/trunk/net.txt); \
	awk -v net="$$net" '$$1 == "-" { inside = ($$2 == net) } inside && !done && /NEW met3 / { sub(/NEW met3 /, "NEW met2 "); done = 1 } { print }' \
	  $(CHECK_DEF) > $(CHECKS_BAD)/trunk/6_final.def
	@if cmp -s $(CHECK_DEF) $(CHECKS_BAD)/trunk/6_final.def; then echo "trunk-report-bad: no wire was moved"; exit 1; fi
	@if REPORT_DEF=$(CHECKS_BAD)/trunk/6_final.def REPORT_FILE=$(CHECKS_BAD)/trunk/trunk_report.txt \
	  $(CHECK_TOOL) checks/trunk_report.tcl > $(CHECKS_BAD)/trunk/check.log 2>&1; then \
	  echo "trunk-report-bad: the report passed a trunk wire on met2"; exit 1; fi
	@net=$$(cat $(CHECKS_BAD)/trunk/net.txt); \
	  grep -q "^$$net .* met2 .*FAIL *wire off met3 and met4" $(CHECKS_BAD)/trunk/trunk_report.txt || \
	  { echo "trunk-report-bad: $$net did not fail for its met2 wire"; exit 1; }; \
	  echo "$$net passed unaltered:"; grep "^$$net " $(CHECKS_BAD)/trunk/clean.txt | head -3; \
	  echo "$$net with one met3 wire on met2:"; grep "^$$net .*FAIL" $(CHECKS_BAD)/trunk/trunk_report.txt | head -3
	@echo "trunk-report-bad: the check failed on the altered input, as it must"

# ----------------------------------------------------------------------------
# Transitions, capacitance and fanout at each corner
# ----------------------------------------------------------------------------
transition-report: $(ECO_GDS)
	@mkdir -p $(REPORTS) $(LOGS)
	@status=0; for corner in $(CORNERS); do \
	  REPORT_CORNER=$$corner REPORT_DEF=$(CHECK_DEF) $(CHECK_TOOL) checks/transition_report.tcl \
	    > $(LOGS)/transition_report_$$corner.log 2>&1 || status=1; \
	  grep '^transition_report' $(LOGS)/transition_report_$$corner.log || { echo "transition_report $$corner: did not run"; status=1; }; \
	done; exit $$status

# The data limit tightened to 0.2 ns at the fast corner; the count of pins
# over the limit must rise above that of the unaltered run
transition-report-bad: $(ECO_GDS)
	@rm -rf $(CHECKS_BAD)/transition && mkdir -p $(CHECKS_BAD)/transition
	-@REPORT_CORNER=ff REPORT_DEF=$(CHECK_DEF) REPORT_FILE=$(CHECKS_BAD)/transition/clean.txt \
	  $(CHECK_TOOL) checks/transition_report.tcl > $(CHECKS_BAD)/transition/clean.log 2>&1
	@if REPORT_CORNER=ff REPORT_DEF=$(CHECK_DEF) REPORT_DATA_SLEW=0.2 REPORT_FILE=$(CHECKS_BAD)/transition/report.txt \
	  $(CHECK_TOOL) checks/transition_report.tcl > $(CHECKS_BAD)/transition/check.log 2>&1; then \
	  echo "transition-report-bad: the report passed a 0.2 ns limit"; exit 1; fi
	@clean=$$(awk '/^slew violations/ { print $$3 }' $(CHECKS_BAD)/transition/clean.txt); \
	  tight=$$(awk '/^slew violations/ { print $$3 }' $(CHECKS_BAD)/transition/report.txt); \
	  echo "slew violations at ff: $$clean unaltered, $$tight at a 0.2 ns data limit"; \
	  test -n "$$clean" && test -n "$$tight" && test $$tight -gt $$clean || \
	  { echo "transition-report-bad: the tighter limit found no more pins"; exit 1; }
	$(call expect_failure,$(CHECKS_BAD)/transition/check.log,^transition_report ff: FAIL,transition-report-bad)

# ----------------------------------------------------------------------------
# Clock latency, skew and slew at each corner
# ----------------------------------------------------------------------------
clock-report: $(ECO_GDS)
	@mkdir -p $(REPORTS) $(LOGS)
	@status=0; for corner in $(CORNERS); do \
	  REPORT_CORNER=$$corner REPORT_DEF=$(CHECK_DEF) $(CHECK_TOOL) checks/clock_report.tcl \
	    > $(LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep '^clock_report\|^core_clk\|^link_clk\|^pclk' $(LOGS)/clock_report_$$corner.log || { echo "clock_report $$corner: did not run"; status=1; }; \
	done; exit $$status

# The clock slew limit tightened to 0.05 ns at the fast corner
clock-report-bad: $(ECO_GDS)
	@rm -rf $(CHECKS_BAD)/clock && mkdir -p $(CHECKS_BAD)/clock
	@if REPORT_CORNER=ff REPORT_DEF=$(CHECK_DEF) REPORT_CLOCK_SLEW=0.05 REPORT_FILE=$(CHECKS_BAD)/clock/report.txt \
	  $(CHECK_TOOL) checks/clock_report.tcl > $(CHECKS_BAD)/clock/check.log 2>&1; then \
	  echo "clock-report-bad: the report passed a 0.05 ns clock slew limit"; exit 1; fi
	$(call expect_failure,$(CHECKS_BAD)/clock/check.log,^clock_report ff: FAIL,clock-report-bad)

# ----------------------------------------------------------------------------
# Delay cells of the skew round and hold behind them, at each corner
# ----------------------------------------------------------------------------
delay-cells: $(ECO_GDS)
	@mkdir -p $(REPORTS) $(LOGS)
	@status=0; for corner in $(CORNERS); do \
	  REPORT_CORNER=$$corner REPORT_DEF=$(CHECK_DEF) $(CHECK_TOOL) checks/delay_cells.tcl \
	    > $(LOGS)/delay_cells_$$corner.log 2>&1 || status=1; \
	  grep '^delay_cells\|^Hold on\|^No delay' $(LOGS)/delay_cells_$$corner.log || { echo "delay_cells $$corner: did not run"; status=1; }; \
	done; exit $$status

# A hold margin of 5 ns at the fast corner, which no path behind the cells has
delay-cells-bad: $(ECO_GDS)
	@rm -rf $(CHECKS_BAD)/delay && mkdir -p $(CHECKS_BAD)/delay
	@if REPORT_CORNER=ff REPORT_DEF=$(CHECK_DEF) REPORT_HOLD_MARGIN=5.0 REPORT_FILE=$(CHECKS_BAD)/delay/report.txt \
	  $(CHECK_TOOL) checks/delay_cells.tcl > $(CHECKS_BAD)/delay/check.log 2>&1; then \
	  echo "delay-cells-bad: the report passed a hold margin of 5 ns"; exit 1; fi
	$(call expect_failure,$(CHECKS_BAD)/delay/check.log,^delay_cells ff: FAIL,delay-cells-bad)

# ----------------------------------------------------------------------------
# Via4 on the macro supply pins
# ----------------------------------------------------------------------------
macro-supply-vias: $(ECO_GDS)
	@mkdir -p $(REPORTS) $(LOGS)
	REPORT_DEF=$(CHECK_DEF) $(CHECK_TOOL) checks/macro_supply_vias.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING' | tee $(LOGS)/macro_supply_vias.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Bank 1's west macro moved 30 um south, off the straps laid on its bars
macro-supply-vias-bad: $(ECO_GDS)
	@rm -rf $(CHECKS_BAD)/vias && mkdir -p $(CHECKS_BAD)/vias
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  pattern = re.compile(r"(- bank_unit..1..\.unit\.high_word\.macro \S+ \+ FIXED \( (\d+) )(\d+)( \))"); \
	  text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(3)) - 30000) + m.group(4), text, 1); \
	  sys.exit("no macro moved") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(CHECK_DEF) $(CHECKS_BAD)/vias/6_final.def
	@if REPORT_DEF=$(CHECKS_BAD)/vias/6_final.def REPORT_FILE=$(CHECKS_BAD)/vias/report.txt \
	  $(CHECK_TOOL) checks/macro_supply_vias.tcl > $(CHECKS_BAD)/vias/check.log 2>&1; then \
	  echo "macro-supply-vias-bad: the check passed a macro off its straps"; exit 1; fi
	$(call expect_failure,$(CHECKS_BAD)/vias/check.log,^bank_unit.*1.*high_word.*FAIL,macro-supply-vias-bad)

# ----------------------------------------------------------------------------
# Aging derate of the signed-off constraints
# ----------------------------------------------------------------------------
aging-derate:
	@mkdir -p $(LOGS)
	tclsh checks/aging_derate.tcl constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc 2>&1 | tee $(LOGS)/aging_derate.log; \
	  test $${PIPESTATUS[0]} -eq 0

# A copy of the constraints without the aging factor
aging-derate-bad:
	@rm -rf $(CHECKS_BAD)/derate && mkdir -p $(CHECKS_BAD)/derate
	cp constraints/*.sdc constraints/*.tcl $(CHECKS_BAD)/derate/
	sed -i 's/^set aging .*/set aging             1.00/' $(CHECKS_BAD)/derate/$(TOP)_derate.tcl
	@if tclsh checks/aging_derate.tcl $(CHECKS_BAD)/derate/$(TOP)_func.sdc > $(CHECKS_BAD)/derate/check.log 2>&1; then \
	  echo "aging-derate-bad: the check passed constraints without aging"; exit 1; fi
	$(call expect_failure,$(CHECKS_BAD)/derate/check.log,late cell derate.*standard cells.*FAIL,aging-derate-bad)

include checks/gate_copies.mk
include checks/clock_review.mk
