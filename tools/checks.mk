# The project's own checks on the layout and the RTL; include after tools/pnr.mk
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 3
KIT_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_SEQ       := $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_LEFS      := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/$(SRAM_MACRO).lef

# Layout inputs. SCAN_NETLIST is shared with equiv-scan, where it has no default.
scan_netlist  = $(or $(SCAN_NETLIST),$(PNR_DIR)/place.v)
VT_LAYOUT     ?= $(PNR_DIR)/place.def
CLOCK_STAGE   ?= cts
LOOP_STAGE    ?= place
# the RTL of the simulations, and the placed layout that utilization is counted on
CHECK_RTL_LIST ?= rtl/rtl.f
CLOCK_PLACED_DEF ?= $(PNR_DIR)/place.def
CHECKS_SCAN_DIR ?= scan

# Limits
SLVT_LIMIT      ?= 25
LATENCY_LIMIT   ?= 7
PORT_SKEW_LIMIT ?= 55
LOOP_MARGIN     ?= 30

.PHONY: checks checks-bad check-scan check-xreset check-latency check-vt check-clock check-tree check-loop \
        check-scan-bad check-xreset-bad check-latency-bad check-vt-bad check-clock-bad check-tree-bad check-loop-bad

checks:
	@status=0; for check in scan xreset latency vt clock tree loop; do \
	  $(SUBMAKE) --no-print-directory check-$$check || { status=1; echo "check-$$check: FAIL"; }; \
	done; exit $$status

# Each bad case must fail, and with its own FAIL line, not because something could not run.
checks-bad:
	@status=0; for check in scan xreset latency vt clock tree loop; do \
	  $(SUBMAKE) --no-print-directory check-$$check-bad || status=1; \
	done; exit $$status

# expect_fail: log name, FAIL text, command
define expect_fail
	@mkdir -p $(CHECKS_DIR)/bad
	@$(3) > $(CHECKS_DIR)/bad/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/bad/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '$(2)' $(CHECKS_DIR)/bad/$(1).log; then \
	  echo "$(1): failed as expected"; \
	else \
	  echo "$(1): exit $$status without '$(2)', expected a fail"; exit 1; \
	fi
endef

# Scan shift in Verilator. Flops come from the kit's Liberty through Yosys, because the kit's
# UDP flop models race in Verilator and shift two stages in one edge. The clock gate, which
# Yosys leaves out, is the kit's own model.
$(CHECKS_DIR)/cells/cells.v:
	@mkdir -p $(dir $@)
	yosys -q -l $(CHECKS_DIR)/cells/yosys.log -p "$(foreach lib,$(filter-out %$(SRAM_MACRO).lib,$(SCAN_LIBS)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"
	sed -n '/^primitive altos_latch /,/^endprimitive/p; /^module ICGx1_ASAP7_75t_R /,/^endmodule/p' \
	    $(KIT_SEQ) > $(CHECKS_DIR)/cells/clock_gate.v
	@grep -q '^module ICGx1_ASAP7_75t_R' $(CHECKS_DIR)/cells/clock_gate.v || { echo "no clock gate model in $(KIT_SEQ)"; exit 1; }

# scan_shift: netlist, folder
define scan_shift
	@test -f $(1) || { echo "FAIL scan shift: no netlist $(1) (make $(PNR_DIR)/place.v)"; exit 1; }
	@mkdir -p $(2)
	$(PYTHON) scripts/scan_chains.py trace $(1) --chains $(2)/chains.json --sim-netlist $(2)/netlist.v --cycles $(2)/cycles
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    -j $(CHECK_THREADS) --top-module scan_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir $(2)/obj -o ../shift \
	    tests/scan_tb.sv $(2)/netlist.v sim/$(SRAM_MACRO).v $(CHECKS_DIR)/cells/cells.v \
	    $(CHECKS_DIR)/cells/clock_gate.v > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	$(2)/shift +cycles=$$(cat $(2)/cycles) > $(2)/shift.log 2>&1 || { tail -20 $(2)/shift.log; exit 1; }
	@$(PYTHON) scripts/scan_chains.py compare --chains $(2)/chains.json --log $(2)/shift.log | tee $(2)/result.txt; \
	    exit $${PIPESTATUS[0]}
endef

check-scan: SHELL := /bin/bash
check-scan: $(CHECKS_DIR)/cells/cells.v
	$(call scan_shift,$(scan_netlist),$(CHECKS_DIR)/$(CHECKS_SCAN_DIR))

# two chain links swapped: the SI nets of the first two flops fed by a plain net
check-scan-bad: SHELL := /bin/bash
check-scan-bad: $(CHECKS_DIR)/cells/cells.v
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@set -- $$(grep -o '\.SI(_[0-9]*_)' $(scan_netlist) | head -2 | sed 's/\.SI(\(.*\))/\1/'); \
	test $$# -eq 2 || { echo "no two scan links to swap in $(scan_netlist)"; exit 1; }; \
	echo "swapping the scan inputs on nets $$1 and $$2"; \
	sed -e "s/\.SI($$1)/.SI(@swap@)/" -e "s/\.SI($$2)/.SI($$1)/" -e "s/\.SI(@swap@)/.SI($$2)/" \
	    $(scan_netlist) > $(CHECKS_DIR)/scan_bad/swapped.v
	$(call expect_fail,check-scan-bad,FAIL scan shift,$(SUBMAKE) --no-print-directory check-scan \
	    SCAN_NETLIST=$(CHECKS_DIR)/scan_bad/swapped.v CHECKS_SCAN_DIR=scan_bad/run)

# Control outputs from an unknown start, four-state in poppy
xreset_run = poppy sim -f $(1) sim/$(SRAM_MACRO).v $(KIT_SEQ) -nospecify tests/xreset_tb.sv --top xreset_tb --seed 1

check-xreset:
	@mkdir -p $(CHECKS_DIR)/xreset
	@$(call xreset_run,$(CHECK_RTL_LIST)) > $(CHECKS_DIR)/xreset/run.log 2>&1; status=$$?; \
	grep -v 'warning:' $(CHECKS_DIR)/xreset/run.log; \
	test $$status -eq 0 && grep -q '^PASS xreset' $(CHECKS_DIR)/xreset/run.log

# the configuration response's valid without its reset
check-xreset-bad:
	@rm -rf $(CHECKS_DIR)/xreset_bad && mkdir -p $(CHECKS_DIR)/xreset_bad/rtl
	@cp rtl/*.sv $(CHECKS_DIR)/xreset_bad/rtl/
	@sed -i "s/^      out_valid <= 1'b0;$$//" $(CHECKS_DIR)/xreset_bad/rtl/update_engine.sv
	@! cmp -s rtl/update_engine.sv $(CHECKS_DIR)/xreset_bad/rtl/update_engine.sv || { echo "the reset line was not found"; exit 1; }
	@sed 's|^rtl/|$(CHECKS_DIR)/xreset_bad/rtl/|' rtl/rtl.f > $(CHECKS_DIR)/xreset_bad/rtl.f
	$(call expect_fail,check-xreset-bad,FAIL xreset,$(call xreset_run,$(CHECKS_DIR)/xreset_bad/rtl.f))

# Lookup latency without bank conflicts, in poppy
latency_run = poppy sim -f $(CHECK_RTL_LIST) sim/$(SRAM_MACRO).v $(KIT_SEQ) -nospecify tests/latency_tb.sv \
    --top latency_tb --seed 1 +limit=$(1)

check-latency:
	@mkdir -p $(CHECKS_DIR)/latency
	@$(call latency_run,$(LATENCY_LIMIT)) > $(CHECKS_DIR)/latency/run.log 2>&1; status=$$?; \
	grep -v 'warning:' $(CHECKS_DIR)/latency/run.log; \
	test $$status -eq 0 && grep -q '^PASS latency' $(CHECKS_DIR)/latency/run.log

check-latency-bad:
	$(call expect_fail,check-latency-bad,FAIL latency,$(call latency_run,5))

# Threshold flavours
check-vt:
	@$(PYTHON) scripts/vt_mix.py $(VT_LAYOUT) --max-slvt $(SLVT_LIMIT)

check-vt-bad:
	$(call expect_fail,check-vt-bad,FAIL vt mix,$(PYTHON) scripts/vt_mix.py tests/cases/vt_slvt_heavy.def --max-slvt $(SLVT_LIMIT))

# Clock tree and utilization, from the stage's clock report and DEF
clock_run = $(PYTHON) scripts/clock_check.py --report $(PNR_DIR)/reports/$(CLOCK_STAGE).clock.rpt \
    --def $(PNR_DIR)/$(CLOCK_STAGE).def --placed-def $(CLOCK_PLACED_DEF) --lef $(KIT_LEFS) --max-deviation $(1)

check-clock:
	@$(call clock_run,$(PORT_SKEW_LIMIT))

check-clock-bad:
	$(call expect_fail,check-clock-bad,FAIL clock,$(call clock_run,1))

# Shape of the clock tree: root, trunk and taps, and the SRAMs' leaf nets; the trunk's wires once routed
tree_run = $(PYTHON) scripts/clock_tree_check.py $(1) --lef $(ASAP7)/lef/$(SRAM_MACRO).lef --macro $(SRAM_MACRO) \
    $(if $(filter route final,$(2)),--routed)

check-tree:
	@$(call tree_run,$(PNR_DIR)/$(CLOCK_STAGE).def,$(CLOCK_STAGE))

# the bad case must fail on exactly the listed items
check-tree-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(call tree_run,tests/cases/bad_clock_tree.def,final) > $(CHECKS_DIR)/bad/check-tree-bad.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/bad/check-tree-bad.log; \
	if [ $$status -ne 1 ]; then echo "check-tree-bad: exit $$status on a broken tree, expected 1"; exit 1; fi; \
	grep '^FAIL ' $(CHECKS_DIR)/bad/check-tree-bad.log | grep -v '^FAIL tree:' | cut -d: -f1 | sed 's/^FAIL //' \
	  | sort -u > $(CHECKS_DIR)/bad/check-tree-bad.failed; \
	sort tests/cases/bad_clock_tree.expect | diff - $(CHECKS_DIR)/bad/check-tree-bad.failed \
	  && echo "check-tree-bad: failed as expected"

# Issue loop slack, timed by laypnr in a folder of its own so that the layout's reports stay as they are.
# loop_timing: folder, registers to leave out of the start set (the bad case only)
define loop_timing
	@mkdir -p $(1)/reports
	ln -sf $(abspath $(PNR_DIR)/$(LOOP_STAGE).odb) $(1)/$(LOOP_STAGE).odb
	LOOP_STAGE=$(LOOP_STAGE) LOOP_LEAVE_OUT='$(2)' PNR_DIR=$(1) PNR_SDC=$(PNR_SDC) $(pnr_env) $(pnr_command) \
	    flow/loop_slack.tcl > $(1)/loop_slack.log 2>&1 || { tail -n 20 $(1)/loop_slack.log; exit 1; }
endef

$(CHECKS_DIR)/loop/reports/loop_slack.txt: $(PNR_DIR)/$(LOOP_STAGE).odb flow/loop_slack.tcl flow/setup.tcl $(PNR_SDC)
	$(call loop_timing,$(CHECKS_DIR)/loop,)

check-loop: $(CHECKS_DIR)/loop/reports/loop_slack.txt
	@$(PYTHON) scripts/loop_slack.py $< --min-slack $(LOOP_MARGIN)

# Two bad cases: a margin that no layout meets, and the stepping's flag register, LOOP_FLAG, left out of the
# start set, which the check must name. B0's flag is the update age, C0's the urgent flag; A0 has neither, so
# its bad case is run with LOOP_FLAG naming the engine's read request.
LOOP_FLAG ?= ^engine\.(urgent|age)\M
check-loop-bad: $(CHECKS_DIR)/loop/reports/loop_slack.txt
	$(call expect_fail,check-loop-bad,FAIL loop,$(PYTHON) scripts/loop_slack.py $< --min-slack 1000)
	$(call loop_timing,$(CHECKS_DIR)/loop_bad,$(LOOP_FLAG))
	$(call expect_fail,check-loop-flag-bad,is not in the start set,$(PYTHON) scripts/loop_slack.py \
	    $(CHECKS_DIR)/loop_bad/reports/loop_slack.txt --min-slack $(LOOP_MARGIN))
