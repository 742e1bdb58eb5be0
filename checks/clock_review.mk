# ============================================================================
# clock_review.mk  Clock-tree review figures of the routed block
# ============================================================================

REVIEW_MODES     := func shift
REVIEW_POWER_DIR ?= $(CHECKS)/$(TOP)/power
REVIEW_BAD       = $(CHECKS_BAD)/review

.PHONY: clock-review clock-review-bad

# The layout is taken as it stands, so that the figures of a release can be
# rebuilt from its own DEF and parasitics without running the flow again.
clock-review:
	@test -f $(CHECK_DEF) || { echo "clock_review: no layout $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@status=0; for corner in $(CORNERS); do \
	  for mode in $(REVIEW_MODES); do \
	    rm -f $(REPORTS)/clock_review_$${corner}_$$mode.txt; \
	    REPORT_CORNER=$$corner REVIEW_MODE=$$mode REPORT_DEF=$(CHECK_DEF) REVIEW_POWER_DIR=$(REVIEW_POWER_DIR) \
	    REPORT_FILE=$(REPORTS)/clock_review_$${corner}_$$mode.txt \
	      $(CHECK_TOOL) checks/clock_review.tcl > $(LOGS)/clock_review_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep '^clock_review ' $(LOGS)/clock_review_$${corner}_$$mode.log; \
	    grep -q "^clock_review $$corner $$mode: \(pass\|FAIL\)" $(LOGS)/clock_review_$${corner}_$$mode.log || \
	      { echo "clock_review $$corner $$mode: did not finish"; tail -3 $(LOGS)/clock_review_$${corner}_$$mode.log; status=1; }; \
	  done; \
	  cat $(foreach mode,$(REVIEW_MODES),$(REPORTS)/clock_review_$${corner}_$(mode).txt) > $(REPORTS)/clock_review_$$corner.txt || status=1; \
	done; exit $$status

# One fabric read data register moved from its leaf onto a core-clock section
# net, which carries the clock with the pin's polarity about two stages early.
# Its port-register spread must fail at ff.
clock-review-bad:
	@test -f $(CHECK_DEF) || { echo "clock-review-bad: no layout $(CHECK_DEF)"; exit 1; }
	@rm -rf $(REVIEW_BAD) && mkdir -p $(REVIEW_BAD)/parasitics
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  found = re.search(r" \( (fabric\.rsp_data\\\[0\\\]\S*) CLK \)", text); \
	  found or sys.exit("no fabric read data register on a clock net"); \
	  text = text[:found.start()] + text[found.end():]; \
	  text, count = re.subn(r"\( clock_section_0 Y \)", lambda m: m.group(0) + " ( " + found.group(1) + " CLK )", text, 1); \
	  sys.exit("no core-clock section net") if count != 1 else open(sys.argv[2], "w").write(text); \
	  print(found.group(1).replace("\\", ""), "moved onto clock_section_0_net")' \
	  $(CHECK_DEF) $(REVIEW_BAD)/$(notdir $(CHECK_DEF))
	@spef=$${REPORT_SPEF_DIR:-$(BUILD)/parasitics}/$(basename $(notdir $(CHECK_DEF)))_ff.spef; \
	  if [ -f $$spef ]; then cp $$spef $(REVIEW_BAD)/parasitics/; fi
	@if REPORT_CORNER=ff REVIEW_MODE=func REPORT_DEF=$(REVIEW_BAD)/$(notdir $(CHECK_DEF)) \
	  REPORT_SPEF_DIR=$(REVIEW_BAD)/parasitics REVIEW_POWER_DIR=$(REVIEW_POWER_DIR) REPORT_FILE=$(REVIEW_BAD)/report.txt \
	  $(CHECK_TOOL) checks/clock_review.tcl > $(REVIEW_BAD)/check.log 2>&1; then \
	  echo "clock-review-bad: the review passed a port register clocked from a section net"; exit 1; fi
	@grep -q '^clock_review ff func: FAIL' $(REVIEW_BAD)/check.log || \
	  { echo "clock-review-bad: the review did not finish"; tail -5 $(REVIEW_BAD)/check.log; exit 1; }
	$(call expect_failure,$(REVIEW_BAD)/check.log,^clock_review ff func C12 core_clk: FAIL,clock-review-bad)
