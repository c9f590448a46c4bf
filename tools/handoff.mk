# Views for chip integration, a folder for each stepping, and their read-back checks; include after tools/pnr.mk

HANDOFF_ROOT     ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_work
HANDOFF_THREADS  ?= 4
HANDOFF_A0_PNR   ?= $(PNR_DIR)
HANDOFF_B0_PNR   ?= $(BUILD)/b0/pnr
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_UNTIMED  := scan_en

handoff_steppings := a0 b0 b0_1ghz b0_lp b0_compact c0 c0_ram64
handoff_pnr_a0 = $(HANDOFF_A0_PNR)
handoff_pnr_b0 = $(HANDOFF_B0_PNR)
handoff_pnr_b0_1ghz = $(G1_PNR_DIR)
# the grade's SDC takes its period from the environment, as in its layout
handoff_env_b0_1ghz = FUNC_PERIOD_PS=$(G1_PERIOD)
handoff_pnr_b0_lp = $(LP_PNR_DIR)
handoff_pnr_b0_compact = $(CP_PNR_DIR)
handoff_pnr_c0 = $(C0_PNR_DIR)
handoff_pnr_c0_ram64 = $(R64_PNR_DIR)
# two 256x64 SRAMs a bank: the layout's settings name the macro, and the read-back reads its views
handoff_settings_c0_ram64 = PNR_EXTRA_SETTINGS=$(R64_SETTINGS)
handoff_view_c0_ram64 = VIEW_MACRO=fakeram_256x64
# the derivative outline's pins have a table of their own in doc/integration.rst
handoff_pin_level_b0_compact = --level b0_compact
handoff_laypnr   = PNR_THREADS=$(HANDOFF_THREADS) $(LAYPNR) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
handoff_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-check-bad $(foreach kind,handoff handoff-views handoff-check,$(handoff_steppings:%=$(kind)-%))

# one stepping at a time, to stay within the thread count
handoff: handoff-a0 handoff-b0 handoff-b0_1ghz handoff-b0_lp handoff-b0_compact handoff-c0 handoff-c0_ram64
.NOTPARALLEL: handoff

# The routed database is read, never rebuilt here: A0's is signed off, B0's comes from its own ECO run, and the
# grade's from its own layout.
$(handoff_steppings:%=handoff-views-%): handoff-views-%:
	@for file in final.odb final.def final.gds; do \
	  test -f $(handoff_pnr_$*)/$$file || { echo "handoff-$*: $(handoff_pnr_$*)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_ROOT)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF_ROOT)/$* $(HANDOFF_WORK)/$*/logs
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff-$*: SDC of mode $$mode"; \
	  $(handoff_env_$*) $(handoff_settings_$*) PNR_DIR=$(handoff_pnr_$*) PNR_SDC=$(PNR_SDC) HANDOFF_DIR=$(HANDOFF_ROOT)/$* HANDOFF_WORK=$(HANDOFF_WORK)/$* \
	    HANDOFF_MODE=$$mode $(handoff_laypnr) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$*/logs/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/$*/logs/sdc_$$mode.log; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff-$*: views at $$corner"; \
	  $(handoff_settings_$*) PNR_DIR=$(handoff_pnr_$*) HANDOFF_DIR=$(HANDOFF_ROOT)/$* HANDOFF_WORK=$(HANDOFF_WORK)/$* \
	    HANDOFF_SDC=$(HANDOFF_ROOT)/$*/multicast_table.func.sdc HANDOFF_CORNER=$$corner \
	    $(handoff_laypnr) flow/handoff.tcl > $(HANDOFF_WORK)/$*/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(handoff_pnr_$*)/final.gds $(HANDOFF_ROOT)/$*/multicast_table.gds
	$(PYTHON) scripts/pin_order.py $(handoff_pnr_$*)/final.def $(HANDOFF_ROOT)/$*/multicast_table.pins

# Read-back: the pins of all views, the LEF with each corner's Liberty, the netlist, each mode's SDC, the
# netlist's timing on the SPEF, and the pin table of doc/integration.rst
define handoff_check
	@views=$(HANDOFF_ROOT)/$(1); work=$(HANDOFF_WORK)/$(1); mkdir -p $$work/logs; status=0; \
	export $(or $(handoff_view_$(1)),VIEW_MACRO=); \
	$(PYTHON) scripts/view_pins.py --top multicast_table --lef $$views/multicast_table.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $$views/multicast_table_$(corner).lib) \
	  --pins $$views/multicast_table.pins --netlist $$views/multicast_table.v \
	  $(foreach port,$(HANDOFF_UNTIMED),--untimed '$(port)') > $$work/view_pins.rpt 2>&1 || status=1; \
	cat $$work/view_pins.rpt; \
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CHECK=abstract VIEW_TOP=multicast_table VIEW_WORK=$$work VIEW_LEF=$$views/multicast_table.lef \
	    VIEW_LIB=$$views/multicast_table_$$corner.lib $(handoff_openroad) scripts/view_read.tcl \
	    > $$work/logs/read_abstract_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $$work/logs/read_abstract_$$corner.log || { echo "FAIL abstract: no verdict at $$corner"; status=1; }; \
	done; \
	VIEW_CHECK=netlist VIEW_TOP=multicast_table VIEW_WORK=$$work VIEW_NETLIST=$$views/multicast_table.v \
	  $(handoff_openroad) scripts/view_read.tcl > $$work/logs/read_netlist.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $$work/logs/read_netlist.log || { echo "FAIL netlist: no verdict"; status=1; }; \
	for mode in $(HANDOFF_MODES); do \
	  endpoints=; [ $$mode = func ] && endpoints=VIEW_ENDPOINTS=clean; \
	  env VIEW_CHECK=sdc VIEW_TOP=multicast_table VIEW_WORK=$$work VIEW_CORNER=SS $$endpoints \
	    VIEW_NETLIST=$$views/multicast_table.v VIEW_SPEF=$$views/multicast_table.spef \
	    VIEW_SDC=$$views/multicast_table.$$mode.sdc VIEW_REFERENCE=$$work/written_$$mode.sdc \
	    $(handoff_openroad) scripts/view_read.tcl > $$work/logs/read_sdc_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $$work/logs/read_sdc_$$mode.log || { echo "FAIL sdc: no verdict for mode $$mode"; status=1; }; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CHECK=timing VIEW_TOP=multicast_table VIEW_WORK=$$work VIEW_CORNER=$$corner \
	    VIEW_NETLIST=$$views/multicast_table.v VIEW_SPEF=$$views/multicast_table.spef \
	    VIEW_SDC=$$views/multicast_table.func.sdc VIEW_SLACK=$$work/views_$$corner.slack \
	    $(handoff_laypnr) scripts/view_read.tcl > $$work/logs/read_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $$work/logs/read_timing_$$corner.log || { echo "FAIL timing: no verdict at $$corner"; status=1; }; \
	done; \
	$(PYTHON) scripts/pin_table.py $$views/multicast_table.pins --check doc/integration.rst $(handoff_pin_level_$(1)) || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff-check-$(1): PASS"; else echo "handoff-check-$(1): FAIL"; fi; exit $$status
endef

$(handoff_steppings:%=handoff-%): handoff-%: handoff-views-%
	$(call handoff_check,$*)

$(handoff_steppings:%=handoff-check-%): handoff-check-%:
	$(call handoff_check,$*)

# Each read-back check must fail on the broken case, with its own FAIL line. The pin check must fail on
# exactly the items that tests/cases/bad_view.expect lists.
handoff_bad = $(HANDOFF_WORK)/bad
handoff-check-bad:
	@mkdir -p $(handoff_bad); status=0; \
	$(PYTHON) scripts/view_pins.py --top bad_view --lef tests/cases/bad_view.lef --lib tests/cases/bad_view.lib \
	  --pins tests/cases/bad_view.pins --netlist tests/cases/bad_view.v > $(handoff_bad)/view_pins.rpt 2>&1; \
	result=$$?; cat $(handoff_bad)/view_pins.rpt; \
	grep '^FAIL' $(handoff_bad)/view_pins.rpt | cut -d: -f1 | sed 's/^FAIL //' | sort > $(handoff_bad)/view_pins.failed; \
	if [ $$result -eq 1 ] && sort tests/cases/bad_view.expect | diff - $(handoff_bad)/view_pins.failed; then \
	  echo "view pins: failed as expected"; \
	else \
	  echo "view pins: exit $$result, or failures other than tests/cases/bad_view.expect"; status=1; \
	fi; \
	for case in "abstract VIEW_LEF=tests/cases/bad_view.lef VIEW_LIB=tests/cases/bad_view.lib VIEW_TOP=bad_view" \
	            "netlist VIEW_NETLIST=tests/cases/bad_view.v VIEW_TOP=bad_view_unresolved" \
	            "sdc VIEW_NETLIST=tests/cases/bad_view.v VIEW_SDC=tests/cases/bad_view.sdc VIEW_TOP=bad_view VIEW_CORNER=SS"; do \
	  set -- $$case; check=$$1; shift; \
	  env VIEW_CHECK=$$check VIEW_WORK=$(handoff_bad) "$$@" $(handoff_openroad) scripts/view_read.tcl \
	    > $(handoff_bad)/read_$$check.log 2>&1; result=$$?; \
	  grep -E '^(PASS|FAIL) ' $(handoff_bad)/read_$$check.log; \
	  if [ $$result -ne 0 ] && grep -q "^FAIL $$check:" $(handoff_bad)/read_$$check.log; then \
	    echo "read $$check: failed as expected"; \
	  else \
	    echo "read $$check: exit $$result without its FAIL line, expected a fail"; status=1; \
	  fi; \
	done; \
	env VIEW_CHECK=timing VIEW_WORK=$(handoff_bad) VIEW_TOP=bad_view VIEW_CORNER=SS VIEW_NETLIST=tests/cases/bad_view.v \
	  VIEW_SDC=tests/cases/bad_view.sdc VIEW_SLACK=tests/cases/bad_view.slack $(handoff_laypnr) scripts/view_read.tcl \
	  > $(handoff_bad)/read_timing.log 2>&1; result=$$?; \
	grep -E '^(PASS|FAIL) ' $(handoff_bad)/read_timing.log; \
	if [ $$result -ne 0 ] && grep -q '^FAIL timing: slack' $(handoff_bad)/read_timing.log; then \
	  echo "read timing: failed as expected"; \
	else \
	  echo "read timing: exit $$result without its FAIL line, expected a fail"; status=1; \
	fi; \
	$(PYTHON) scripts/pin_table.py tests/cases/bad_view.pins --check doc/integration.rst > $(handoff_bad)/pin_table.rpt; \
	result=$$?; cat $(handoff_bad)/pin_table.rpt; \
	if [ $$result -eq 1 ] && grep -q '^FAIL pin table:' $(handoff_bad)/pin_table.rpt; then \
	  echo "pin table: failed as expected"; \
	else \
	  echo "pin table: exit $$result without its FAIL line, expected a fail"; status=1; \
	fi; exit $$status

# the pin table for doc/integration.rst, from A0's pin order
.PHONY: handoff-pin-table
handoff-pin-table:
	@$(PYTHON) scripts/pin_table.py $(HANDOFF_ROOT)/a0/multicast_table.pins

# The README's picture of the routed layout: SRAM row, registers by unit, clock nets and pins
handoff_picture_lefs := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/$(SRAM_MACRO).lef

.PHONY: pnr-summary-picture
pnr-summary-picture: $(HANDOFF_WORK)/layout.png
$(HANDOFF_WORK)/layout.png: $(PNR_DIR)/final.def scripts/layout_picture.py scripts/check_floorplan.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py $< $@ $(addprefix --lef ,$(handoff_picture_lefs))

doc/layout.png: pnr-summary-picture
	cp $(HANDOFF_WORK)/layout.png $@
