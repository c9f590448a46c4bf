# Stepping C0 with each bank in two 256x64 SRAMs: C0's RTL with the second table SRAM wrapper, synthesized by
# gatesyn and laid out by laypnr on the scripts in flow/, in a build folder of its own, in B0's outline with B0's
# pins. Include after tools/pnr.mk, tools/checks.mk, eco/eco.mk and eco/c0.mk.

R64_DIR      := $(BUILD)/c0_ram64
R64_SRC      := $(R64_DIR)/src
R64_SETTINGS := flow/settings_c0_ram64.tcl
R64_LIMITS   := signoff/multicast_table_c0_ram64.limits.toml
R64_PNR_DIR  := $(R64_DIR)/pnr
R64_NETLIST  := $(R64_DIR)/synth/multicast_table.v
R64_RTL_LIST := $(R64_SRC)/rtl.f
R64_WRAPPER  := rtl/table_sram_2x64.sv

# the variables that turn A0's synthesis and layout targets into this level's; the period is A0's
R64_VARS = RTL_LIST=$(R64_RTL_LIST) SYNTH_DIR=$(R64_DIR)/synth PNR_DIR=$(R64_PNR_DIR) PNR_NETLIST=$(R64_NETLIST) \
    PNR_EXTRA_SETTINGS=$(R64_SETTINGS) PNR_LIMITS=$(R64_LIMITS) SRAM_MACRO=fakeram_256x64
R64_CHECKS = $(R64_VARS) SCAN_NETLIST=$(R64_PNR_DIR)/final.v VT_LAYOUT=$(R64_PNR_DIR)/final.def \
    CLOCK_STAGE=final CLOCK_PLACED_DEF=$(R64_PNR_DIR)/place.def LOOP_STAGE=final CHECKS_DIR=$(R64_DIR)/checks \
    CHECK_RTL_LIST=$(R64_RTL_LIST)

.PHONY: r64-src r64-sim r64-synth r64-equiv r64-place r64-layout r64-function r64-signoff r64-checks \
        r64-equiv-layout r64-stage-% r64-check r64-check-bad

# C0's file list and design with the wrapper swapped, rewritten only when their contents change
r64-src: c0-src
	@mkdir -p $(R64_SRC)
	@grep -q '/rtl/table_sram.sv$$' $(C0_RTL_LIST) || { echo "r64-src: no table_sram.sv in $(C0_RTL_LIST)"; exit 1; }
	@sed -E 's#^.*/rtl/table_sram.sv$$#$(R64_WRAPPER)#' $(C0_RTL_LIST) > $(R64_SRC)/rtl.f.$$$$; \
	sed -E -e 's#"[^"]*/rtl/table_sram.sv"#"$(R64_WRAPPER)"#' -e 's#"fakeram_256x128"#"fakeram_256x64"#' \
	    $(C0_SRC)/design.json > $(R64_SRC)/design.json.$$$$; \
	grep -q '"$(R64_WRAPPER)"' $(R64_SRC)/design.json.$$$$ && grep -q '"fakeram_256x64"' $(R64_SRC)/design.json.$$$$ \
	    || { echo "r64-src: the wrapper or the macro was not swapped in design.json"; exit 1; }; \
	for file in rtl.f design.json; do \
	  if cmp -s $(R64_SRC)/$$file.$$$$ $(R64_SRC)/$$file; then rm $(R64_SRC)/$$file.$$$$; \
	  else mv $(R64_SRC)/$$file.$$$$ $(R64_SRC)/$$file; fi; \
	done

# C0's testbench runs on this level's RTL
R64_SIM_SOURCES = $(shell cat $(R64_RTL_LIST) $(C0_SRC)/tb/bench.f) sim/fakeram_256x64.v

r64-sim: r64-src
	@$(MAKE) --no-print-directory sim SIM_DIR=$(R64_DIR)/sim SIM_SOURCES="$(R64_SIM_SOURCES)" SIM_TESTS="$(C0_SIM_TESTS)"

r64-synth: r64-src
	@$(MAKE) --no-print-directory synth $(R64_VARS)

r64-equiv: r64-src
	@$(MAKE) --no-print-directory equiv $(R64_VARS) EQUIV_DIR=$(R64_DIR)/equiv

# one layout stage, e.g. make r64-stage-global-route
r64-stage-%: r64-synth
	@$(MAKE) --no-print-directory pnr-$* $(R64_VARS)

r64-place: r64-synth
	@$(MAKE) --no-print-directory pnr $(R64_VARS)

r64-layout: r64-synth
	@$(MAKE) --no-print-directory pnr-layout $(R64_PNR_DIR)/place.v $(R64_VARS)

# sign-off groups that need only the sources
r64-function: r64-src
	signoff run signoff/multicast_table_c0_ram64.toml --only $(C0_SIGNOFF_GROUPS) -j $(SIGNOFF_JOBS) \
	    --out $(R64_DIR)/signoff_function

# The frozen check's start is C0's final layout as an OpenROAD database with its masters inside: sign-off reads
# a .odb start without loading LEF, where a DEF start would be read with this level's SRAM view alone, to which
# C0's 256x128 SRAMs do not link. openroad writes it, since laypnr's databases are of a newer schema.
R64_FROZEN_START := $(R64_DIR)/frozen_start.odb

$(R64_FROZEN_START): $(C0_PNR_DIR)/final.stamp flow/def_to_db.tcl
	@mkdir -p $(R64_DIR)/logs
	DB_DEF=$(C0_PNR_DIR)/final.def DB_OUT=$@ DB_MACRO=fakeram_256x128 \
	  $(OPENROAD) -no_init -no_splash -exit flow/def_to_db.tcl > $(R64_DIR)/logs/frozen_start.log 2>&1 \
	  && test -s $@ || { tail -n 20 $(R64_DIR)/logs/frozen_start.log; rm -f $@; exit 1; }

r64-signoff: r64-src r64-layout $(R64_FROZEN_START)
	signoff run signoff/multicast_table_c0_ram64.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out $(R64_DIR)/signoff/multicast_table_c0_ram64

# the routed netlist, scan held off, against this level's RTL
r64-equiv-layout: r64-src
	@$(MAKE) --no-print-directory equiv-scan $(R64_VARS) EQUIV_DIR=$(R64_DIR)/equiv SCAN_NETLIST=$(R64_PNR_DIR)/final.v

r64-checks:
	@$(MAKE) --no-print-directory checks $(R64_CHECKS)

# floorplan check with B0's pin order along each edge, and its failure on a broken copy of the floorplan
r64-check: b0-layout
	@$(MAKE) --no-print-directory pnr-check $(R64_VARS) PNR_CHECK_ARGS="--pin-order $(B0_PNR_DIR)/final.def"

r64-check-bad: b0-layout
	@mkdir -p $(R64_PNR_DIR)
	@$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(R64_SETTINGS) \
	  --floorplan tests/cases/bad_ram64_floorplan.def --placed tests/cases/bad_ram64_floorplan.def \
	  --limits $(R64_LIMITS) --no-chains --pin-order $(B0_PNR_DIR)/final.def > $(R64_PNR_DIR)/check_bad.rpt; \
	status=$$?; cat $(R64_PNR_DIR)/check_bad.rpt; \
	if [ $$status -ne 1 ]; then echo "r64-check-bad: the check gave $$status on a broken floorplan"; exit 1; fi; \
	grep '^FAIL' $(R64_PNR_DIR)/check_bad.rpt | cut -d: -f1 | sed 's/^FAIL //' | sort > $(R64_PNR_DIR)/check_bad.failed; \
	sort tests/cases/bad_ram64_floorplan.expect | diff - $(R64_PNR_DIR)/check_bad.failed \
	  && echo "r64-check-bad: failed as expected"
