# Multicast group table
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all sim function early ci ci-flow signoff clean
all: pnr

# make -n runs every line that names $(MAKE), so a sub-make sharing its line with other commands calls SUBMAKE
SUBMAKE = $(MAKE)
include tools/dry_run.mk

include tools/tools.mk
include tools/synth.mk
include tools/equiv.mk
include tools/pnr.mk
include tools/handoff.mk
include model/model.mk
include tools/checks.mk
include eco/eco.mk
include eco/c0.mk
include tools/eco_layout.mk
include tools/c0_layout.mk
include tools/grade.mk
include tools/lp.mk
include tools/compact.mk
include tools/ram64.mk
include tools/mutant_proof.mk

# testbench runs in Verilator, as sign-off builds them
SIM_DIR := $(BUILD)/sim
SIM_TESTS := workload collide window readwrite reset malformed backtoback burst bits random:1 random:2
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SOURCES := $(shell cat rtl/rtl.f tb/bench.f) sim/fakeram_256x128.v

$(SIM_DIR)/bench: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps -j $(THREADS) \
	    --top-module multicast_table_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	    -Mdir $(SIM_DIR)/obj -o ../bench $(SIM_SOURCES) $(KIT_SEQ_MODEL) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/bench
	@status=0; for test in $(SIM_TESTS); do \
	  name=$${test%%:*}; seed=$${test#*:}; [ "$$seed" = "$$test" ] && seed=1; \
	  $(SIM_DIR)/bench +test=$$name +seed=$$seed > $(SIM_DIR)/$$name.$$seed.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$name.$$seed.log | tail -1); \
	  printf '%-12s seed %s  %s\n' $$name $$seed "$${verdict:-no verdict}"; \
	  [ "$$verdict" = 'BENCH PASS' ] || status=1; \
	done; exit $$status

SIGNOFF_JOBS ?= 6

# sign-off groups that need only the sources
function:
	signoff run signoff/multicast_table.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/function

# sign-off's constraint and tap checks on the placed layout
early: pnr-place
	signoff run signoff/multicast_table.toml --early $(PNR_DIR)/place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early

# the placed netlist with its scan chains is proved against the RTL
$(PNR_DIR)/floorplan.stamp: $(SYNTH_NETLIST)

ci-flow: pnr-place pnr-check pnr-check-bad pnr-picture handoff-check-bad
	$(MAKE) equiv-scan SCAN_NETLIST=$(PNR_DIR)/place.v
	$(MAKE) pnr-cts
	$(MAKE) check-tree CLOCK_STAGE=cts
	$(MAKE) check-tree-bad

ci: function ci-flow early b0-function c0-function g1-function lp-function cp-function r64-function dry-run-check \
    dry-run-check-bad proof-survivor9 proof-survivor9-bad \
    proof-control104 proof-control104-a0 proof-control104-bad proof-agewrap-induct proof-agewrap-induct-bad

# The age-wrap mutant by k-induction with SymbiYosys: C0's engine and bank switches against a copy whose age
# wraps from 7 to 0 (tests/agewrap_miter.sv, which says why the rest of the table is left out). The proof and
# a cover of the wrap must pass. The bad case, the copy's count in steps of two, searches the outputs alone
# and must fail on them.
AGEWRAP_INDUCT_DIR := $(BUILD)/mutant_proof/agewrap_induct
AGEWRAP_INDUCT_FILES = $(addprefix $(C0_SRC)/rtl/,update_engine.sv reset_pin.sv bank_switch.sv switch_cluster.sv) \
    tests/agewrap_miter.sv tests/agewrap_miter.sby

# folder, sed edit of the copy, which must change one line besides the module's name
agewrap_induct_setup = rm -rf $(1) && mkdir -p $(1) && cp $(AGEWRAP_INDUCT_FILES) $(1)/ && \
    sed -e 's/^module update_engine /module update_engine_agewrap /' -e '$(2)' $(C0_SRC)/rtl/update_engine.sv \
      > $(1)/update_engine_agewrap.sv && \
    { [ "$$(diff $(C0_SRC)/rtl/update_engine.sv $(1)/update_engine_agewrap.sv | grep -c '^>')" = 2 ] \
      || { echo "$@: the edit did not change one line besides the module's name"; exit 1; }; }

.PHONY: proof-agewrap-induct proof-agewrap-induct-bad
proof-agewrap-induct: c0-src
	@$(call agewrap_induct_setup,$(AGEWRAP_INDUCT_DIR)/wrap,$(AGEWRAP_EDIT))
	@cd $(AGEWRAP_INDUCT_DIR)/wrap && for task in prove cover; do \
	  timeout 1200 sby -f agewrap_miter.sby $$task > $$task.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$task.log; then \
	    tail -n 20 $$task.log; echo "proof-agewrap-induct: $$task ended with exit $$status, not PASS"; exit 1; \
	  fi; \
	  echo "proof-agewrap-induct: $$task PASS: $$(grep -o 'successful proof by k-induction\|reached cover statement.*' $$task.log | head -n 1)"; \
	done

proof-agewrap-induct-bad: c0-src
	@$(call agewrap_induct_setup,$(AGEWRAP_INDUCT_DIR)/bad,$(AGEWRAP_BAD_EDIT))
	@cd $(AGEWRAP_INDUCT_DIR)/bad && timeout 1200 sby -f agewrap_miter.sby bmc > bmc.log 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' bmc.log && grep -q 'failed assertion' bmc.log; then \
	  echo "proof-agewrap-induct-bad: the outputs differ ($$(grep -o 'failed assertion.*' bmc.log | head -n 1)), as they must"; \
	else \
	  tail -n 20 bmc.log; echo "proof-agewrap-induct-bad: exit $$status without a difference at the outputs, expected one"; exit 1; \
	fi

# The three steppings from the checkout to GDS, B0 by its patch on A0's database and C0 by its patch on B0's,
# B0's 1.0 GHz grade, B0 laid out again for power and area, B0 in the derivative outline and C0 with two 256x64
# SRAMs a bank by their own full implementations, then each one's sign-off, the proofs of the routed netlists
# of B0, C0 and the full layouts against their RTL, and the own checks on all seven. The released layouts are first compared with their digests in
# runs/release.sha256.
B0_CHECKS = PNR_DIR=$(B0_PNR_DIR) SCAN_NETLIST=$(B0_PNR_DIR)/final.v VT_LAYOUT=$(B0_PNR_DIR)/final.def \
    CLOCK_STAGE=final CLOCK_PLACED_DEF=$(PNR_DIR)/place.def LOOP_STAGE=final CHECKS_DIR=$(B0_DIR)/checks \
    CHECK_RTL_LIST=$(B0_RTL_LIST)

C0_CHECKS = PNR_DIR=$(C0_PNR_DIR) SCAN_NETLIST=$(C0_PNR_DIR)/final.v VT_LAYOUT=$(C0_PNR_DIR)/final.def \
    CLOCK_STAGE=final CLOCK_PLACED_DEF=$(PNR_DIR)/place.def LOOP_STAGE=final CHECKS_DIR=$(C0_DIR)/checks \
    CHECK_RTL_LIST=$(C0_RTL_LIST)

.PHONY: c0-checks
c0-checks: c0-src
	@$(MAKE) --no-print-directory checks $(C0_CHECKS)

# SIGNOFF_ARGS=--release runs all seven with the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# Sign-off runs in two lanes side by side, A0 then B0 then the derivative outline then the power and area layout,
# and the grade then C0 then C0 with two 256x64 SRAMs a bank, each level's verdict and checks in a log of its own;
# the logs are printed in the order below once both lanes end. Release 1.4's times (A0 57, B0 50, derivative 47,
# grade 58, power and area 49, C0 53 minutes) put the power and area layout in the first lane, so that the lanes
# end closer together with the seventh level in the second. A third lane does not fit in 47 GB: the first release 1.3 attempt ran the derivative in a lane
# of its own, and the kernel's out-of-memory killer stopped A0's sign-off, three sign-offs then holding 6 to 9 GB each.
signoff: pnr-layout $(PNR_DIR)/place.v b0-synth b0-layout c0-synth c0-layout g1-design g1-layout lp-layout cp-layout \
    r64-layout
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.status
	@$(SUBMAKE) --no-print-directory release-check > $(SIGNOFF_LOGS)/digests.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/digests.status
	@{ $(SUBMAKE) --no-print-directory signoff-a0 > $(SIGNOFF_LOGS)/a0.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/a0.status; \
	   $(SUBMAKE) --no-print-directory signoff-b0 > $(SIGNOFF_LOGS)/b0.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/b0.status; \
	   $(SUBMAKE) --no-print-directory signoff-cp > $(SIGNOFF_LOGS)/cp.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/cp.status; \
	   $(SUBMAKE) --no-print-directory signoff-lp > $(SIGNOFF_LOGS)/lp.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/lp.status; } & \
	 { $(SUBMAKE) --no-print-directory signoff-g1 > $(SIGNOFF_LOGS)/g1.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/g1.status; \
	   $(SUBMAKE) --no-print-directory signoff-c0 > $(SIGNOFF_LOGS)/c0.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/c0.status; \
	   $(SUBMAKE) --no-print-directory signoff-r64 > $(SIGNOFF_LOGS)/r64.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/r64.status; } & \
	 wait; status=0; \
	 for level in digests a0 b0 g1 lp cp c0 r64; do \
	   cat $(SIGNOFF_LOGS)/$$level.log; \
	   [ "$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null)" = 0 ] || { echo "signoff-$$level: FAIL"; status=1; }; \
	 done; exit $$status

.PHONY: signoff-a0 signoff-b0 signoff-c0 signoff-g1 signoff-lp signoff-cp signoff-r64

signoff-a0:
	@status=0; \
	signoff run signoff/multicast_table.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/multicast_table || status=1; \
	$(SUBMAKE) checks SCAN_NETLIST=$(PNR_DIR)/final.v VT_LAYOUT=$(PNR_DIR)/final.def CLOCK_STAGE=final LOOP_STAGE=final \
	    || status=1; \
	exit $$status

signoff-b0:
	@status=0; \
	signoff run signoff/multicast_table_b0.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(B0_DIR)/signoff/multicast_table_b0 || status=1; \
	$(SUBMAKE) b0-equiv-layout || status=1; \
	$(SUBMAKE) checks $(B0_CHECKS) || status=1; \
	exit $$status

signoff-c0:
	@status=0; \
	signoff run signoff/multicast_table_c0.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(C0_DIR)/signoff/multicast_table_c0 || status=1; \
	$(SUBMAKE) c0-equiv-layout || status=1; \
	$(SUBMAKE) checks $(C0_CHECKS) || status=1; \
	exit $$status

signoff-g1:
	@status=0; \
	signoff run signoff/multicast_table_b0_1ghz.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out $(G1_DIR)/signoff/multicast_table_b0_1ghz || status=1; \
	$(SUBMAKE) g1-checks || status=1; \
	exit $$status

signoff-lp:
	@status=0; \
	signoff run signoff/multicast_table_b0_lp.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out $(LP_DIR)/signoff/multicast_table_b0_lp || status=1; \
	$(SUBMAKE) lp-equiv-layout || status=1; \
	$(SUBMAKE) lp-checks || status=1; \
	exit $$status

signoff-cp:
	@status=0; \
	signoff run signoff/multicast_table_b0_compact.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out $(CP_DIR)/signoff/multicast_table_b0_compact || status=1; \
	$(SUBMAKE) cp-equiv-layout || status=1; \
	$(SUBMAKE) cp-check || status=1; \
	$(SUBMAKE) cp-checks || status=1; \
	exit $$status

signoff-r64: $(R64_FROZEN_START)
	@status=0; \
	signoff run signoff/multicast_table_c0_ram64.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) \
	    --out $(R64_DIR)/signoff/multicast_table_c0_ram64 || status=1; \
	$(SUBMAKE) r64-equiv-layout || status=1; \
	$(SUBMAKE) r64-check || status=1; \
	$(SUBMAKE) r64-checks || status=1; \
	exit $$status

# The issue loop's own check on the seven routed databases, with the clock tree propagated and the wires
# extracted, and its bad cases on each (A0, which has no flag register, leaves out the engine's read request).
# Each level's sign-off runs check-loop with its other checks; this target gives the seven side by side.
LOOP_LEVELS = a0 b0 g1 lp cp c0 r64
loop_checks_a0 = LOOP_STAGE=final LOOP_FLAG='^engine\.asking_read\M'
loop_checks_b0 = $(B0_CHECKS)
loop_checks_g1 = $(G1_CHECKS)
loop_checks_lp = $(LP_CHECKS)
loop_checks_cp = $(CP_CHECKS)
loop_checks_c0 = $(C0_CHECKS)
loop_checks_r64 = $(R64_CHECKS)
.PHONY: check-loops check-loops-bad
check-loops: c0-src
	@status=0; $(foreach level,$(LOOP_LEVELS),echo "check-loop $(level):"; \
	  $(SUBMAKE) --no-print-directory check-loop $(loop_checks_$(level)) || status=1;) exit $$status

check-loops-bad: c0-src
	@status=0; $(foreach level,$(LOOP_LEVELS),echo "check-loop-bad $(level):"; \
	  $(SUBMAKE) --no-print-directory check-loop-bad $(loop_checks_$(level)) || status=1;) exit $$status

# Digests of the routed layouts' DEF and netlist files as released: release-digests writes
# runs/release.sha256 from a release run's build folder, and release-check compares a rebuild with it.
RELEASE_FILES = $(foreach dir,$(PNR_DIR) $(B0_PNR_DIR) $(G1_PNR_DIR) $(LP_PNR_DIR) $(CP_PNR_DIR) $(C0_PNR_DIR) $(R64_PNR_DIR),\
    $(dir)/final.def $(dir)/final.v)

.PHONY: release-digests release-check release-check-bad
release-digests:
	@for file in $(RELEASE_FILES); do test -f $$file || { echo "release-digests: $$file is missing"; exit 1; }; done
	{ echo "# sha256 of the routed DEF and netlist files, written by make release-digests"; \
	  sha256sum $(RELEASE_FILES); } > runs/release.sha256

release-check:
	grep -v '^#' runs/release.sha256 | sha256sum -c -

# the same comparison with the first file's digest replaced by zeros must fail
release-check-bad:
	@if grep -v '^#' runs/release.sha256 | awk 'BEGIN { OFS = "  " } NR == 1 { $$1 = sprintf("%064d", 0) } 1' \
	    | sha256sum -c -; then echo "release-check-bad: a wrong digest passed"; exit 1; \
	 else echo "release-check-bad: the wrong digest failed, as it should"; fi

# Distance of each bank's, lane's and egress place's registers from its SRAM or its pins, on the routed B0,
# the power and area layout and the derivative outline; the script must fail on a broken layout.
.PHONY: unit-distances unit-distance-bad
unit-distances:
	@for dir in $(B0_PNR_DIR) $(LP_PNR_DIR) $(CP_PNR_DIR); do \
	  $(PYTHON) scripts/unit_distance.py --def $$dir/final.def --csv $$dir/unit_distance.csv || exit 1; echo; \
	done

unit-distance-bad:
	@if $(PYTHON) scripts/unit_distance.py --def tests/cases/unit_distance_bad.def; then \
	  echo "unit-distance-bad: a broken layout was measured"; exit 1; \
	else echo "unit-distance-bad: the broken layout failed, as it should"; fi

# C0's layout with the cells that its patch added, resized or moved marked against B0's
eco_picture_lefs = $(ASAP7)/lef/fakeram_256x128.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

runs/10_eco_c0.png: $(C0_PNR_DIR)/final.stamp scripts/eco_picture.py scripts/layout_picture.py
	$(PYTHON) scripts/eco_picture.py $(B0_PNR_DIR)/final.def $(C0_PNR_DIR)/final.def $@ \
	    $(addprefix --lef ,$(eco_picture_lefs))

# Beside sign-off's frozen check, this own check holds the level's outline and every pin, with its layer, shape
# and place, to C0's final DEF, as text. The bad case moves one pin by a track and must fail.
.PHONY: r64-frozen-pins r64-frozen-pins-bad
r64-frozen-pins:
	$(PYTHON) scripts/frame_compare.py $(C0_PNR_DIR)/final.def $(R64_PNR_DIR)/final.def

r64-frozen-pins-bad:
	@awk '/^PINS/ { pins = 1 } pins && !moved && /[+] (PLACED|FIXED) [(] [0-9]/ { sub(/[(] [0-9]+/, "( 1296"); moved = 1 } 1' \
	    $(R64_PNR_DIR)/final.def > $(R64_DIR)/frozen_pins_bad.def
	@if $(PYTHON) scripts/frame_compare.py $(C0_PNR_DIR)/final.def $(R64_DIR)/frozen_pins_bad.def; then \
	  echo "r64-frozen-pins-bad: a moved pin passed"; exit 1; \
	else echo "r64-frozen-pins-bad: the moved pin failed, as it should"; fi

# Hold at FF into each of the 32 SRAMs' inputs of C0 with two 256x64 SRAMs a bank, from its routed netlist and
# sign-off's FF parasitics (run make r64-signoff first); the table is committed. The bad case names the other
# SRAM, of which the netlist has none, and must fail.
R64_SRAM_HOLD_SPEF = $(R64_DIR)/signoff/multicast_table_c0_ram64/parasitics/FF.spef
.PHONY: r64-sram-hold r64-sram-hold-bad
r64-sram-hold:
	@test -f $(R64_SRAM_HOLD_SPEF) || { echo "r64-sram-hold: $(R64_SRAM_HOLD_SPEF) is missing"; exit 1; }
	SRAM_HOLD_NETLIST=$(R64_PNR_DIR)/final.v SRAM_HOLD_SPEF=$(R64_SRAM_HOLD_SPEF) SRAM_HOLD_MACRO=fakeram_256x64 \
	  SRAM_HOLD_OUT=runs/11_c0_ram64_sram_hold.txt sta -no_splash -exit scripts/sram_hold.tcl \
	  > $(R64_DIR)/sram_hold.log 2>&1 || { grep sram_hold $(R64_DIR)/sram_hold.log; exit 1; }
	@grep sram_hold: $(R64_DIR)/sram_hold.log

r64-sram-hold-bad:
	@if SRAM_HOLD_NETLIST=$(R64_PNR_DIR)/final.v SRAM_HOLD_SPEF=$(R64_SRAM_HOLD_SPEF) SRAM_HOLD_MACRO=fakeram_256x128 \
	    SRAM_HOLD_OUT=$(R64_DIR)/sram_hold_bad.txt sta -no_splash -exit scripts/sram_hold.tcl \
	    > $(R64_DIR)/sram_hold_bad.log 2>&1; then echo "r64-sram-hold-bad: a netlist without the SRAM passed"; exit 1; \
	 else grep 'sram_hold: FAIL' $(R64_DIR)/sram_hold_bad.log && echo "r64-sram-hold-bad: failed, as it should"; fi

# C0 with two 256x64 SRAMs a bank: its routed layout with the SRAMs, registers by unit, clock trunk and pins
r64_picture_lefs = $(ASAP7)/lef/fakeram_256x64.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
runs/11_c0_ram64.png: $(R64_PNR_DIR)/final.stamp scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(R64_PNR_DIR)/final.def $@ --macro fakeram_256x64 \
	    $(addprefix --lef ,$(r64_picture_lefs))

# the documents' pictures, drawn by flow/picture.tcl
doc/layout_placed.png: pnr-picture
	cp $(PNR_DIR)/place.png $@

doc/layout_routed.png: pnr-final-picture
	cp $(PNR_DIR)/final.png $@

doc/clock_tree.png: pnr-clock-picture
	cp $(PNR_DIR)/clock.png $@

clean:
	rm -rf $(BUILD)/*
