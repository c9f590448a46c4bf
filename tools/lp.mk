# Stepping B0 laid out again for lower power and cell area, at 900 MHz: a full implementation of B0's RTL,
# synthesized by gatesyn and laid out by laypnr on the scripts in flow/, in a build folder of its own, with
# B0's outline, pins and supply pins. Include after tools/pnr.mk, tools/checks.mk and eco/eco.mk.

LP_DIR      := $(BUILD)/b0_lp
LP_SETTINGS := flow/settings_b0_lp.tcl
LP_LIMITS   := signoff/multicast_table_b0_lp.limits.toml
LP_PNR_DIR  := $(LP_DIR)/pnr
LP_NETLIST  := $(LP_DIR)/synth/multicast_table.v
LP_RTL_LIST := $(B0_RTL_LIST)

# the variables that turn A0's synthesis and layout targets into this level's; the period is A0's
LP_VARS = RTL_LIST=$(LP_RTL_LIST) SYNTH_DIR=$(LP_DIR)/synth PNR_DIR=$(LP_PNR_DIR) PNR_NETLIST=$(LP_NETLIST) \
    PNR_EXTRA_SETTINGS=$(LP_SETTINGS) PNR_LIMITS=$(LP_LIMITS)
LP_CHECKS = $(LP_VARS) SCAN_NETLIST=$(LP_PNR_DIR)/final.v VT_LAYOUT=$(LP_PNR_DIR)/final.def \
    CLOCK_STAGE=final CLOCK_PLACED_DEF=$(LP_PNR_DIR)/place.def LOOP_STAGE=final CHECKS_DIR=$(LP_DIR)/checks \
    CHECK_RTL_LIST=$(LP_RTL_LIST)

.PHONY: lp-synth lp-equiv lp-place lp-layout lp-function lp-signoff lp-checks lp-equiv-layout lp-stage-%

lp-synth: b0-src
	@$(MAKE) --no-print-directory synth $(LP_VARS)

lp-equiv: b0-src
	@$(MAKE) --no-print-directory equiv $(LP_VARS) EQUIV_DIR=$(LP_DIR)/equiv

# one layout stage, e.g. make lp-stage-global-route
lp-stage-%: lp-synth
	@$(MAKE) --no-print-directory pnr-$* $(LP_VARS)

lp-place: lp-synth
	@$(MAKE) --no-print-directory pnr $(LP_VARS)

lp-layout: lp-synth
	@$(MAKE) --no-print-directory pnr-layout $(LP_PNR_DIR)/place.v $(LP_VARS)

# sign-off groups that need only the sources; the design is B0's, so B0's bench runs
lp-function: b0-src
	signoff run signoff/multicast_table_b0_lp.toml --only $(B0_SIGNOFF_GROUPS) -j $(SIGNOFF_JOBS) \
	    --out $(LP_DIR)/signoff_function

lp-signoff: b0-src lp-layout
	signoff run signoff/multicast_table_b0_lp.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out $(LP_DIR)/signoff/multicast_table_b0_lp

# the routed netlist, scan held off, against B0's RTL
lp-equiv-layout: b0-src
	@$(MAKE) --no-print-directory equiv-scan $(LP_VARS) EQUIV_DIR=$(LP_DIR)/equiv SCAN_NETLIST=$(LP_PNR_DIR)/final.v

lp-checks:
	@$(MAKE) --no-print-directory checks $(LP_CHECKS)
