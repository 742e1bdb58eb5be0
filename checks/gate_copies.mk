# ============================================================================
# gate_copies.mk  Clock-gate copy check and its failure test
# ============================================================================

.PHONY: gate-copies gate-copies-bad

GATE_COPIES_BAD  = $(CHECKS_BAD)/gate_copies

# ----------------------------------------------------------------------------
# Enable and clock sources of every gate copy
# ----------------------------------------------------------------------------
gate-copies: $(ECO_DB)
	@mkdir -p $(REPORTS) $(LOGS)
	@status=0; \
	  REPORT_DEF=$(CHECK_DEF) REPORT_FILE=$(REPORTS)/gate_copies.txt \
	    $(CHECK_TOOL) checks/gate_copies.tcl > $(LOGS)/gate_copies.log 2>&1 || status=1; \
	  grep ' FAIL \|^gate_copies' $(LOGS)/gate_copies.log; \
	  grep -q '^gate_copies: \(PASS\|FAIL\)' $(LOGS)/gate_copies.log || { echo "gate_copies: did not run"; status=1; }; \
	  exit $$status

# The GATE pin of a passing copy moved onto the enable net of a gate with
# another enable source; that copy alone must fail, for its GATE. The names
# carry DEF escapes, so they reach awk through the environment and are
# matched as plain text.
gate-copies-bad: $(ECO_DB)
	@rm -rf $(GATE_COPIES_BAD) && mkdir -p $(GATE_COPIES_BAD)
	-@REPORT_DEF=$(CHECK_DEF) REPORT_FILE=$(GATE_COPIES_BAD)/clean.txt \
	  $(CHECK_TOOL) checks/gate_copies.tcl > $(GATE_COPIES_BAD)/clean.log 2>&1
	@grep -q '^gate_copies: \(PASS\|FAIL\)' $(GATE_COPIES_BAD)/clean.log || \
	  { echo "gate-copies-bad: the check did not run on the unaltered DEF"; exit 1; }
	awk '$$2 == "gate" && $$3 != "-" { gates[++count] = $$1; sources[count] = $$3 } \
	  $$2 == "copy" && $$5 == "pass" && $$3 != "-" && copy == "" { copy = $$1; source = $$3 } \
	  END { for (i = 1; i <= count; i++) if (copy != "" && sources[i] != source) { print copy, gates[i]; exit } }' \
	  $(GATE_COPIES_BAD)/clean.txt > $(GATE_COPIES_BAD)/pair.txt
	@test -s $(GATE_COPIES_BAD)/pair.txt || { echo "gate-copies-bad: no passing copy and other gate to alter"; exit 1; }
	COPY=$$(cut -d' ' -f1 $(GATE_COPIES_BAD)/pair.txt) TARGET=$$(cut -d' ' -f2 $(GATE_COPIES_BAD)/pair.txt) \
	awk 'BEGIN { copy = "( " ENVIRON["COPY"] " GATE )"; target = "( " ENVIRON["TARGET"] " GATE )" } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && (at = index($$0, copy)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(copy) + 1); removed++ } \
	  nets && (at = index($$0, target)) { $$0 = substr($$0, 1, at + length(target) - 1) " " copy substr($$0, at + length(target)); added++ } \
	  { print } \
	  END { exit !(removed == 1 && added == 1) }' \
	  $(CHECK_DEF) > $(GATE_COPIES_BAD)/7_eco.def
	@if cmp -s $(CHECK_DEF) $(GATE_COPIES_BAD)/7_eco.def; then echo "gate-copies-bad: no pin was moved"; exit 1; fi
	@read -r copy target < $(GATE_COPIES_BAD)/pair.txt; \
	  echo "$$copy passed unaltered:"; grep -F "$$copy " $(GATE_COPIES_BAD)/clean.txt | head -1; \
	  echo "$$copy GATE moved onto the enable net of $$target"
	@if REPORT_DEF=$(GATE_COPIES_BAD)/7_eco.def REPORT_FILE=$(GATE_COPIES_BAD)/gate_copies.txt \
	  $(CHECK_TOOL) checks/gate_copies.tcl > $(GATE_COPIES_BAD)/check.log 2>&1; then \
	  echo "gate-copies-bad: the check passed a copy on another gate's enable"; exit 1; fi
	@read -r copy target < $(GATE_COPIES_BAD)/pair.txt; \
	  grep -F "$$copy FAIL GATE traced to" $(GATE_COPIES_BAD)/check.log || \
	  { echo "gate-copies-bad: $$copy did not fail for its GATE"; exit 1; }; \
	  clean=$$(sed -n 's/^gate_copies: FAIL (\([0-9]*\))$$/\1/p' $(GATE_COPIES_BAD)/clean.log); \
	  grep -qx "gate_copies: FAIL ($$(( $${clean:-0} + 1 )))" $(GATE_COPIES_BAD)/check.log || \
	  { echo "gate-copies-bad: not exactly one failure more than unaltered"; grep '^gate_copies' $(GATE_COPIES_BAD)/check.log; exit 1; }
	$(call expect_failure,$(GATE_COPIES_BAD)/check.log,^gate_copies: FAIL,gate-copies-bad)
