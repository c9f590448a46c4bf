# Stepping B0's 1.0 GHz grade: a full implementation of B0's RTL, synthesized by gatesyn and laid out by
# laypnr on the scripts in flow/, in a build folder of its own. Include after tools/pnr.mk, tools/checks.mk
# and eco/eco.mk.

G1_DIR      := $(BUILD)/b0_1ghz
G1_PERIOD   := 1000
G1_SETTINGS := flow/settings_b0_1ghz.tcl
G1_LIMITS   := signoff/multicast_table_b0_1ghz.limits.toml
G1_PNR_DIR  := $(G1_DIR)/pnr
G1_NETLIST  := $(G1_DIR)/synth/multicast_table.v
G1_DESIGN   := $(G1_DIR)/design.json

# the variables that turn A0's synthesis and layout targets into the grade's
G1_VARS = RTL_LIST=$(B0_RTL_LIST) SYNTH_DIR=$(G1_DIR)/synth FUNC_PERIOD_PS=$(G1_PERIOD) \
    PNR_DIR=$(G1_PNR_DIR) PNR_NETLIST=$(G1_NETLIST) PNR_EXTRA_SETTINGS=$(G1_SETTINGS) PNR_LIMITS=$(G1_LIMITS)
G1_CHECKS = $(G1_VARS) SCAN_NETLIST=$(G1_PNR_DIR)/final.v VT_LAYOUT=$(G1_PNR_DIR)/final.def \
    CLOCK_STAGE=final CLOCK_PLACED_DEF=$(G1_PNR_DIR)/place.def LOOP_STAGE=final CHECKS_DIR=$(G1_DIR)/checks \
    CHECK_RTL_LIST=$(B0_RTL_LIST)

.PHONY: g1-design g1-synth g1-equiv g1-place g1-layout g1-function g1-signoff g1-checks g1-equiv-layout \
        g1-stage-%

# B0's design.json with only the clock changed, written when B0's copy changes
$(G1_DESIGN): $(B0_STAMP)
	@mkdir -p $(G1_DIR)
	$(PYTHON) scripts/grade_design.py $(B0_SRC)/design.json $(G1_PERIOD) $@

g1-design: b0-src
	@$(MAKE) --no-print-directory $(G1_DESIGN)

g1-synth: b0-src
	@$(MAKE) --no-print-directory synth $(G1_VARS)

g1-equiv: b0-src
	@$(MAKE) --no-print-directory equiv $(G1_VARS) EQUIV_DIR=$(G1_DIR)/equiv

# one layout stage, e.g. make g1-stage-global-route
g1-stage-%: g1-synth
	@$(MAKE) --no-print-directory pnr-$* $(G1_VARS)

g1-place: g1-synth
	@$(MAKE) --no-print-directory pnr $(G1_VARS)

g1-layout: g1-synth
	@$(MAKE) --no-print-directory pnr-layout $(G1_PNR_DIR)/place.v $(G1_VARS)

# sign-off groups that need only the sources
g1-function: g1-design
	signoff run signoff/multicast_table_b0_1ghz.toml --only $(B0_SIGNOFF_GROUPS) -j $(SIGNOFF_JOBS) \
	    --out $(G1_DIR)/signoff_function

g1-signoff: g1-design g1-layout
	signoff run signoff/multicast_table_b0_1ghz.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out $(G1_DIR)/signoff/multicast_table_b0_1ghz

# the routed netlist, scan held off, against B0's RTL
g1-equiv-layout: b0-src
	@$(MAKE) --no-print-directory equiv-scan $(G1_VARS) EQUIV_DIR=$(G1_DIR)/equiv SCAN_NETLIST=$(G1_PNR_DIR)/final.v

g1-checks:
	@$(MAKE) --no-print-directory checks $(G1_CHECKS)
