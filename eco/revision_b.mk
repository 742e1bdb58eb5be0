# ============================================================================
# revision_b.mk  Revision B of irx, an ECO on release 1.3
# ============================================================================

# ----------------------------------------------------------------------------
# Files of revision B
# ----------------------------------------------------------------------------
WP_BUILD       := build/$(TOP)_wp
WP_SRC         := $(WP_BUILD)/src
WP_DESIGN      := $(WP_SRC)/design.json
WP_SYNTH       := $(WP_BUILD)/1_synth.v
WP_DB          := $(WP_BUILD)/8_wp.odb
WP_DEF         := $(WP_BUILD)/8_wp.def
WP_NETLIST     := $(WP_BUILD)/8_wp.v
WP_GDS         := $(WP_BUILD)/8_wp.gds
WP_CORNERS     := ss tt ff
WP_SPEFS       := $(foreach corner,$(WP_CORNERS),$(WP_BUILD)/parasitics/8_wp_$(corner).spef)
WP_CHAINS      := $(WP_BUILD)/reports/scan_chains.txt
WP_REPORTS     := $(WP_BUILD)/reports
WP_LOGS        := $(WP_BUILD)/logs
WP_SIM_CHECKS  := $(WP_BUILD)/checks
WP_CONFIG      := signoff/$(TOP)_wp.toml
WP_SIGNOFF     := $(CHECKS)/$(TOP)_wp

# Release 1.3's final layout and floorplan, which revision B starts from
WP_START       := build/$(TOP)
WP_START_DEF   := $(WP_START)/7_eco.def
WP_START_GDS   := $(WP_START)/7_eco.gds
WP_FLOORPLAN   := $(WP_START)/2_floorplan.def

# Design files of the patched copy, read when a recipe runs, because the
# copy is made by the build
WP_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(WP_DESIGN)"))["files"]))')

# The release's own rules run for revision B as a sub-make with WP_RULES=off,
# which leaves out the rules of revision B and its layout stage. Such a run
# can then remake only what its goals name, never a stage of revision B.
# Release 1.3's layout is taken as it stands (-o), so an override can never
# rebuild it.
WP_RULES       := on
WP_FROZEN_MAKE  = $(MAKE) WP_RULES=off $(addprefix -o ,$(PLACE_DB) $(ECO_DB) $(ECO_GDS))

ifneq ($(WP_RULES),off)

include flow/eco_wp.mk

.PHONY: wp-source wp-synth wp-equiv wp-layout-checks wp-floorplan wp-sim-checks wp-handoff wp-checks \
        signoff-wp ci-wp wp-bench wp-mutants release-checksums

# ----------------------------------------------------------------------------
# Patched copy of the RTL, testbench and design file
# ----------------------------------------------------------------------------
# Every patch must apply exactly, in this order, and the copy's design file
# must name only files of the copy. The write protection comes first, then
# the repairs of the link reset, the response rate and the APB read data.
WP_PATCHES := eco/rtl.patch eco/bench.patch eco/design.patch \
              eco/rtl_repair.patch eco/bench_repair.patch

wp-source:
	rm -rf $(WP_SRC) && mkdir -p $(WP_SRC) && cp -r rtl tb design.json $(WP_SRC)/ && \
	  for p in $(WP_PATCHES); do patch -p1 --fuzz=0 -d $(WP_SRC) < $$p || exit 1; done
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  files = d["files"] + d["bench"]["files"]; \
	  wrong = [f for f in files if not f.startswith(sys.argv[2] + "/") or not os.path.isfile(f)]; \
	  sys.exit("wp-source: not in the copy: " + " ".join(wrong)) if wrong else print("wp-source: %d files in %s" % (len(files), sys.argv[2]))' \
	  $(WP_DESIGN) $(WP_SRC)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
wp-synth: $(WP_SYNTH)

# The release's synthesis rule on the copy; its content stamp in the folder
# of revision B decides whether synthesis runs again
$(WP_SYNTH): wp-source FORCE
	$(WP_FROZEN_MAKE) synth BUILD=$(WP_BUILD) RTL="$(WP_RTL)"

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------
wp-equiv: $(WP_DB) $(WP_SYNTH)
	$(WP_FROZEN_MAKE) equiv BUILD=$(WP_BUILD) RTL="$(WP_RTL)" EQUIV_DB=$(WP_DB) EQUIV_DIR=$(WP_BUILD)/equiv

# ----------------------------------------------------------------------------
# Own checks of the routed layout
# ----------------------------------------------------------------------------
# The layout scripts find their reports and parasitics through IRX_RESULTS
WP_CHECK_SETTINGS = IRX_RESULTS=$(WP_BUILD) REPORTS=$(WP_REPORTS) LOGS=$(WP_LOGS) \
                    CHECKS_BAD=$(WP_BUILD)/checks_bad REVIEW_POWER_DIR=$(WP_SIGNOFF)/power

wp-layout-checks: $(WP_GDS) $(WP_SPEFS)
	$(WP_FROZEN_MAKE) -k own-checks $(WP_CHECK_SETTINGS) CHECK_DEF=$(WP_DEF)

# The floorplan check stops on a routed net, because it reads wires only
# through a method that a placed layout never calls. It is given the ECO
# layout without its signal wires, so its layer line covers the pins alone,
# and routing layers are left to sign-off and the trunk report.
WP_PLACED_DEF := $(WP_BUILD)/checks/8_wp_placed.def

$(WP_PLACED_DEF): $(WP_DEF)
	@mkdir -p $(dir $@)
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && /^ *\+ ROUTED / { wire = 1 } \
	  wire { if (/;[ ]*$$/) { print "      ;"; wire = 0 } next } { print }' $< > $@

# The floorplan targets are those of release 1.3's floorplan, and the chains
# those that the ECO stitched
wp-floorplan: $(WP_PLACED_DEF) $(WP_CHAINS)
	$(WP_FROZEN_MAKE) check-floorplan $(WP_CHECK_SETTINGS) CHECK_DEF=$(WP_PLACED_DEF) \
	  CHECK_FLOORPLAN_DEF=$(WP_FLOORPLAN) CHECK_CHAINS=$(WP_CHAINS)

# ----------------------------------------------------------------------------
# Simulator checks on the patched RTL and the ECO netlist
# ----------------------------------------------------------------------------
wp-sim-checks: $(WP_DEF) $(WP_CHAINS) wp-source
	$(WP_FROZEN_MAKE) -k sim-checks four-state-netlist RTL="$(WP_RTL)" SIM_CHECKS=$(WP_SIM_CHECKS) \
	  SIM_PLACE_DEF=$(WP_DEF) SIM_NETLIST=$(WP_SIM_CHECKS)/layout.v SIM_CHAINS=$(WP_CHAINS)

# ----------------------------------------------------------------------------
# Hand-off views of revision B and their checks
# ----------------------------------------------------------------------------
# The timing check compares the views with the sign-off run of revision B
wp-handoff: $(WP_DB) $(WP_DEF) $(WP_GDS)
	$(WP_FROZEN_MAKE) -k handoff handoff-check IRX_RESULTS=$(WP_BUILD) HANDOFF=$(WP_BUILD)/handoff \
	  HANDOFF_DB=$(WP_DB) HANDOFF_DEF=$(WP_DEF) HANDOFF_LAYOUT=$(WP_GDS) HANDOFF_SIGNOFF=$(WP_SIGNOFF)

wp-checks: wp-equiv wp-layout-checks wp-trunk-compare wp-floorplan wp-sim-checks wp-handoff

# ----------------------------------------------------------------------------
# Sign-off of revision B
# ----------------------------------------------------------------------------
# As for release 1.3, the command judges the layout and the own checks
# follow whatever its verdict
signoff-wp: $(WP_GDS) $(WP_SYNTH)
	@mkdir -p $(CHECKS)
	signoff run $(WP_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(WP_SIGNOFF); echo $$? > $(WP_SIGNOFF).status
	$(MAKE) -k wp-checks; checks=$$?; \
	status=$$(cat $(WP_SIGNOFF).status); test "$$status" = 0 -a $$checks -eq 0

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-wp: wp-bench wp-mutants

wp-bench: wp-source
	signoff run $(WP_CONFIG) --only lock,design,bench,coverage --out $(WP_SIGNOFF).bench

wp-mutants: wp-source
	signoff run $(WP_CONFIG) -j $(THREADS) --only mutants --out $(WP_SIGNOFF).mutants

# ----------------------------------------------------------------------------
# Checksums of release 1.3's final layout
# ----------------------------------------------------------------------------
# The content stamps hold the thread count, so this is run with the count of
# the release run (THREADS=8). Any other count builds release 1.3 again.
release-checksums: $(WP_START_GDS)
	@sha256sum $(WP_START_DEF) $(WP_START_GDS)

endif
