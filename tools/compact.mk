# Stepping B0 in the derivative outline, 15% shorter at B0's height: a full implementation of B0's RTL,
# synthesized by gatesyn and laid out by laypnr on the scripts in flow/, in a build folder of its own, with
# B0's pins in their order on each edge. Include after tools/pnr.mk, tools/checks.mk and eco/eco.mk.

CP_DIR      := $(BUILD)/b0_compact
CP_SETTINGS := flow/settings_b0_compact.tcl
CP_LIMITS   := signoff/multicast_table_b0_compact.limits.toml
CP_PNR_DIR  := $(CP_DIR)/pnr
CP_NETLIST  := $(CP_DIR)/synth/multicast_table.v
CP_RTL_LIST := $(B0_RTL_LIST)

# the variables that turn A0's synthesis and layout targets into this level's; the period is A0's
CP_VARS = RTL_LIST=$(CP_RTL_LIST) SYNTH_DIR=$(CP_DIR)/synth PNR_DIR=$(CP_PNR_DIR) PNR_NETLIST=$(CP_NETLIST) \
    PNR_EXTRA_SETTINGS=$(CP_SETTINGS) PNR_LIMITS=$(CP_LIMITS)
CP_CHECKS = $(CP_VARS) SCAN_NETLIST=$(CP_PNR_DIR)/final.v VT_LAYOUT=$(CP_PNR_DIR)/final.def \
    CLOCK_STAGE=final CLOCK_PLACED_DEF=$(CP_PNR_DIR)/place.def LOOP_STAGE=final CHECKS_DIR=$(CP_DIR)/checks \
    CHECK_RTL_LIST=$(CP_RTL_LIST)

.PHONY: cp-synth cp-equiv cp-place cp-layout cp-function cp-signoff cp-checks cp-equiv-layout cp-stage-% \
        cp-check cp-check-bad

cp-synth: b0-src
	@$(MAKE) --no-print-directory synth $(CP_VARS)

cp-equiv: b0-src
	@$(MAKE) --no-print-directory equiv $(CP_VARS) EQUIV_DIR=$(CP_DIR)/equiv

# one layout stage, e.g. make cp-stage-global-route
cp-stage-%: cp-synth
	@$(MAKE) --no-print-directory pnr-$* $(CP_VARS)

cp-place: cp-synth
	@$(MAKE) --no-print-directory pnr $(CP_VARS)

cp-layout: cp-synth
	@$(MAKE) --no-print-directory pnr-layout $(CP_PNR_DIR)/place.v $(CP_VARS)

# sign-off groups that need only the sources; the design is B0's, so B0's bench runs
cp-function: b0-src
	signoff run signoff/multicast_table_b0_compact.toml --only $(B0_SIGNOFF_GROUPS) -j $(SIGNOFF_JOBS) \
	    --out $(CP_DIR)/signoff_function

cp-signoff: b0-src cp-layout
	signoff run signoff/multicast_table_b0_compact.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out $(CP_DIR)/signoff/multicast_table_b0_compact

# the routed netlist, scan held off, against B0's RTL
cp-equiv-layout: b0-src
	@$(MAKE) --no-print-directory equiv-scan $(CP_VARS) EQUIV_DIR=$(CP_DIR)/equiv SCAN_NETLIST=$(CP_PNR_DIR)/final.v

cp-checks:
	@$(MAKE) --no-print-directory checks $(CP_CHECKS)

# floorplan check with B0's pin order along each edge, and its failure on a broken copy of the floorplan
cp-check: b0-layout
	@$(MAKE) --no-print-directory pnr-check $(CP_VARS) PNR_CHECK_ARGS="--pin-order $(B0_PNR_DIR)/final.def"

cp-check-bad: b0-layout
	@mkdir -p $(CP_PNR_DIR)
	@$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(CP_SETTINGS) \
	  --floorplan tests/cases/bad_compact_floorplan.def --placed tests/cases/bad_compact_floorplan.def \
	  --limits $(CP_LIMITS) --no-chains --pin-order $(B0_PNR_DIR)/final.def > $(CP_PNR_DIR)/check_bad.rpt; \
	status=$$?; cat $(CP_PNR_DIR)/check_bad.rpt; \
	if [ $$status -ne 1 ]; then echo "cp-check-bad: the check gave $$status on a broken floorplan"; exit 1; fi; \
	grep '^FAIL' $(CP_PNR_DIR)/check_bad.rpt | cut -d: -f1 | sed 's/^FAIL //' | sort > $(CP_PNR_DIR)/check_bad.failed; \
	sort tests/cases/bad_compact_floorplan.expect | diff - $(CP_PNR_DIR)/check_bad.failed \
	  && echo "cp-check-bad: failed as expected"
