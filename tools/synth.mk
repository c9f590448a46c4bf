# Synthesis with gatesyn; include from the project's Makefile
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_LIST ?= rtl/rtl.f
SDC ?= sdc/multicast_table.sdc
# functional period in ps for a speed grade; empty keeps the SDC's own
FUNC_PERIOD_PS ?=
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/multicast_table.v

# Slow corner, threshold flavours in the order read, SRAM last
SYNTH_VT ?= LVT RVT
ASAP7 = $(FLOW_HOME)/platforms/asap7
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7)/lib/NLDM/$(SRAM_MACRO).lib
SYNTH_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
    $(ASAP7)/lef/$(SRAM_MACRO).lef

# Paths in the list count from the project root or from the list's folder.
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^ *+/d' $(RTL_LIST) 2>/dev/null)
RTL_SOURCES = $(wildcard $(RTL_FILES) $(addprefix $(dir $(RTL_LIST)),$(RTL_FILES)))

.PHONY: synth synth-force
synth: $(SYNTH_NETLIST)

# Synthesis runs again only when the sum over its inputs' contents changes, not their dates.
$(SYNTH_NETLIST): synth-force
	@mkdir -p $(SYNTH_DIR)
	@sum=$$( { cat $(RTL_LIST) $(RTL_SOURCES) $(SDC) tools/synth.tcl; echo '$(SYNTH_LIBS) $(THREADS)$(if $(FUNC_PERIOD_PS), period $(FUNC_PERIOD_PS))'; } \
	    | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $(SYNTH_DIR)/synth.stamp 2>/dev/null)" = "$$sum" ]; then \
	  echo "synth: inputs unchanged"; \
	else \
	  rm -f $(SYNTH_DIR)/synth.stamp; echo "synth: running, log in $(SYNTH_DIR)/synth.log"; \
	  SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_LEFS="$(strip $(SYNTH_LEFS))" FUNC_PERIOD_PS=$(FUNC_PERIOD_PS) \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    $(RTL_LIST) $(SDC) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  if grep -E 'SDC-002|not found' $(SYNTH_DIR)/synth.log; then echo "synth: a constraint was not applied"; exit 1; fi; \
	  grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/counts.txt; \
	  cat $(SYNTH_DIR)/counts.txt; \
	  echo $$sum > $(SYNTH_DIR)/synth.stamp; \
	fi

synth-force:
