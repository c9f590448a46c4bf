# Equivalence with eqcheck; include after tools/synth.mk
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_WALL ?= 3600
# free: the netlist must agree whatever an x of the RTL holds
EQUIV_GOLDEN_X ?= free
# The placed netlist with scan, from the layout step
SCAN_NETLIST ?=
# Layout repair may use every threshold flavour
SCAN_LIBS ?= $(foreach vt,LVT RVT SLVT, \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7)/lib/NLDM/$(SRAM_MACRO).lib

comma := ,
space := $(subst ,, )
yaml_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so each job
# runs in the real folder with its inputs in in/.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'multicast_table'
verilog_design2_top: 'multicast_table'
liberty_files: $(call yaml_list,$(EQUIV_LIBS))
mode: replace
golden_x: $(EQUIV_GOLDEN_X)
coarse_cells: true
clock: ['clk']
# the reset pin reaches the registers through its own pin register
reset: {rst_n: 0}
reset_cycles: 2
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: 'report.json'
log_file: 'eqcheck.log'
$(EQUIV_EXTRA)
endef
export EQUIV_JOB

.PHONY: equiv equiv-scan

# Synthesized netlist against the RTL
equiv: EQUIV_LIBS = $(SYNTH_LIBS)
equiv: EQUIV_EXTRA =
equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	gatesyn ref --top multicast_table $(addprefix --lib ,$(EQUIV_LIBS)) \
	    -o $(EQUIV_DIR)/synth/in/ref.v --findings $(EQUIV_DIR)/synth/in/ref.found \
	    -f $(SYNTH_DIR)/sources.f 2> $(EQUIV_DIR)/synth/ref.log
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	cd "$$(cd $(EQUIV_DIR)/synth && pwd -P)" && echo "$$EQUIV_JOB" > job.yaml \
	    && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -1 run.log; exit $$status

# Placed netlist with scan against the RTL, in functional mode. Scan outputs are taken off both
# designs, since the RTL ties them low until the chains are stitched. Tap, fill and decap cells
# have no function and no Liberty, so they go too.
equiv-scan: EQUIV_LIBS = $(SCAN_LIBS)
equiv-scan: EQUIV_EXTRA = constants: {scan_en: 0}
equiv-scan: $(SCAN_NETLIST) $(SYNTH_NETLIST)
	@test -n "$(SCAN_NETLIST)" || { echo "equiv-scan: give SCAN_NETLIST, the placed netlist"; exit 1; }
	rm -rf $(EQUIV_DIR)/scan
	mkdir -p $(EQUIV_DIR)/scan/in
	gatesyn ref --top multicast_table $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/scan/in/ref.v --findings $(EQUIV_DIR)/scan/in/ref.found \
	    -f $(SYNTH_DIR)/sources.f 2> $(EQUIV_DIR)/scan/ref.log
	yosys -q -l $(EQUIV_DIR)/scan/unport.log -p "$(foreach lib,$(EQUIV_LIBS),read_liberty -lib $(lib);) \
	    read_verilog $(SCAN_NETLIST); delete t:TAPCELL_* t:FILLER* t:DECAP*; \
	    delete -port multicast_table/scan_out; write_verilog -noattr $(EQUIV_DIR)/scan/in/net.v"
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/scan/in/stages
	cd "$$(cd $(EQUIV_DIR)/scan && pwd -P)" && echo "$$EQUIV_JOB" > job.yaml \
	    && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -1 run.log; exit $$status
