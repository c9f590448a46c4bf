# Layout of the multicast table through placement, run by laypnr on the scripts in flow/

PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/synth/multicast_table.v
PNR_SDC     ?= $(firstword $(wildcard sdc/multicast_table.sdc sdc/func.sdc))
PNR_THREADS ?= 6
PNR_ROUTE_THREADS ?= 8
PNR_LIMITS  ?= signoff/multicast_table.limits.toml
# more arguments of the floorplan check, such as a layout whose pin order must be kept
PNR_CHECK_ARGS ?=
LAYPNR      ?= laypnr
OPENROAD    ?= openroad
PYTHON      ?= python3
KLAYOUT     ?= klayout

pnr_command = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
# A variant's settings file and functional period (ps), both empty for A0
PNR_EXTRA_SETTINGS ?=
FUNC_PERIOD_PS ?=
pnr_shared  = flow/setup.tcl flow/settings.tcl $(PNR_EXTRA_SETTINGS)
pnr_variant = $(if $(PNR_EXTRA_SETTINGS)$(FUNC_PERIOD_PS), settings $(PNR_EXTRA_SETTINGS) period $(FUNC_PERIOD_PS))
pnr_env     = PNR_EXTRA_SETTINGS=$(PNR_EXTRA_SETTINGS) FUNC_PERIOD_PS=$(FUNC_PERIOD_PS)

# Stages in order. Each one sums its script, the shared files, the stage before it and the inputs below.
# The stages after placement time both corners and run on more threads.
pnr_route_stages := cts global_route route final
pnr_stages := floorplan scan_swap global_place scan_stitch place $(pnr_route_stages)
pnr_inputs_floorplan    = $(PNR_NETLIST) flow/pdn.tcl
pnr_inputs_global_place = $(PNR_SDC) flow/seed.tcl
pnr_inputs_place        = $(PNR_SDC) flow/seed.tcl
pnr_inputs_cts          = $(PNR_SDC) flow/corners.tcl flow/clock_report.tcl flow/scan_leaf.tcl
pnr_inputs_global_route = $(PNR_SDC) flow/corners.tcl flow/clock_report.tcl
pnr_inputs_route        = $(PNR_SDC) flow/corners.tcl
pnr_inputs_final        = $(PNR_SDC) flow/corners.tcl flow/clock_report.tcl

pnr_stage_threads = $(if $(filter $(1),$(pnr_route_stages)),$(PNR_ROUTE_THREADS),$(PNR_THREADS))
pnr_stage_command = $(if $(filter $(1),$(pnr_route_stages)),$(LAYPNR) -exit -no_init -no_splash -threads $(PNR_ROUTE_THREADS),$(pnr_command))

.PHONY: pnr $(foreach stage,$(pnr_stages),pnr-$(subst _,-,$(stage))) \
        pnr-picture pnr-check pnr-check-bad pnr-clean pnr-force pnr-loop-slack \
        pnr-layout pnr-gds pnr-final-picture pnr-clock-picture

pnr: pnr-place pnr-picture pnr-check

define pnr_link
$(PNR_DIR)/$(1).stamp: $(PNR_DIR)/$(2).stamp
pnr_inputs_$(1) += $(PNR_DIR)/$(2).stamp
endef
pnr_links := $(join $(addsuffix :,$(wordlist 2,$(words $(pnr_stages)),$(pnr_stages))),$(pnr_stages))
$(foreach link,$(pnr_links),$(if $(findstring :,$(link)),\
  $(eval $(call pnr_link,$(word 1,$(subst :, ,$(link))),$(word 2,$(subst :, ,$(link)))))))
$(foreach stage,$(pnr_stages),$(eval pnr-$(subst _,-,$(stage)): $(PNR_DIR)/$(stage).stamp))

# A stage runs again only when the sum over its inputs' contents and its command line changes.
# The sum is written to the stamp after the stage succeeds, and every later stage sums that stamp.
$(PNR_DIR)/%.stamp: pnr-force
	@test -f "$(PNR_NETLIST)" || { echo "pnr: netlist $(PNR_NETLIST) is missing (set PNR_NETLIST)"; exit 1; }
	@test -n "$(PNR_SDC)" && test -f "$(PNR_SDC)" || { echo "pnr: no SDC in sdc/ (set PNR_SDC)"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	@sum=$$( { cat $(pnr_shared) flow/$*.tcl $(pnr_inputs_$*); echo '$(call pnr_stage_command,$*)$(pnr_variant)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && [ -f $(PNR_DIR)/$*.odb ] && [ -f $(PNR_DIR)/$*.def ]; then \
	  echo "pnr $*: inputs unchanged"; \
	else \
	  rm -f $@; start=$$(date +%s); echo "pnr $*: running, log in $(PNR_DIR)/logs/$*.log"; \
	  PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(call pnr_stage_threads,$*) $(pnr_env) \
	    $(call pnr_stage_command,$*) flow/$*.tcl > $(PNR_DIR)/logs/$*.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/$*.log; echo "pnr $*: failed"; exit 1; }; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(PNR_DIR)/logs/$*.log; then \
	    echo "pnr $*: a constraint matches nothing"; exit 1; fi; \
	  echo "pnr $*: done in $$(( $$(date +%s) - start )) s"; echo $$sum > $@; \
	fi

pnr-force:

# worst slack of the issue loop on the placed layout
pnr-loop-slack: $(PNR_DIR)/place.stamp
	LOOP_STAGE=place PNR_DIR=$(PNR_DIR) PNR_SDC=$(PNR_SDC) $(pnr_env) $(pnr_command) flow/loop_slack.tcl \
	    > $(PNR_DIR)/logs/loop_slack.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/loop_slack.log; exit 1; }
	@cat $(PNR_DIR)/reports/loop_slack.txt

# netlist of the placed layout, for the equivalence check
$(PNR_DIR)/place.v: $(PNR_DIR)/place.stamp
	PNR_DIR=$(PNR_DIR) $(pnr_command) flow/write_netlist.tcl > $(PNR_DIR)/logs/write_netlist.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/write_netlist.log; exit 1; }

# picture of the placed layout
pnr-picture: $(PNR_DIR)/place.stamp
	@sum=$$(cat flow/picture.tcl flow/settings.tcl $(PNR_EXTRA_SETTINGS) $(PNR_DIR)/place.stamp | sha256sum | cut -d' ' -f1); \
	if [ -f $(PNR_DIR)/place.png ] && [ "$$(cat $(PNR_DIR)/picture.stamp 2>/dev/null)" = "$$sum" ]; then \
	  echo "pnr picture: inputs unchanged"; \
	else \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/place.def PICTURE_PNG=$(abspath $(PNR_DIR))/place.png \
	    $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    && test -s $(PNR_DIR)/place.png || { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }; \
	  echo $$sum > $(PNR_DIR)/picture.stamp; echo "pnr picture: $(PNR_DIR)/place.png"; \
	fi

# floorplan and scan targets on the placed layout
pnr-check: $(PNR_DIR)/place.stamp
	@$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(PNR_EXTRA_SETTINGS) \
	  --floorplan $(PNR_DIR)/floorplan.def --placed $(PNR_DIR)/place.def --limits $(PNR_LIMITS) $(PNR_CHECK_ARGS) \
	  > $(PNR_DIR)/reports/check_floorplan.rpt; status=$$?; cat $(PNR_DIR)/reports/check_floorplan.rpt; exit $$status

# the same check must fail on a small broken layout, on exactly the listed items
pnr-check-bad:
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan tests/cases/bad_floorplan.def \
	  --placed tests/cases/bad_floorplan.def --limits $(PNR_LIMITS) > $(PNR_DIR)/check_bad.rpt; \
	status=$$?; cat $(PNR_DIR)/check_bad.rpt; \
	if [ $$status -ne 1 ]; then echo "pnr-check-bad: the check gave $$status on a broken layout"; exit 1; fi; \
	grep '^FAIL' $(PNR_DIR)/check_bad.rpt | cut -d: -f1 | sed 's/^FAIL //' | sort > $(PNR_DIR)/check_bad.failed; \
	sort tests/cases/bad_floorplan.expect | diff - $(PNR_DIR)/check_bad.failed \
	  && echo "pnr-check-bad: failed as expected"

# routed layout: database, DEF, netlist, GDS and picture
pnr-layout: pnr-gds pnr-final-picture

asap7_dir := $(FLOW_HOME)/platforms/asap7
pnr_gds_lefs := $(asap7_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(asap7_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(asap7_dir)/lef/$(SRAM_MACRO).lef
pnr_gds_cells := $(foreach vt,R L SL,$(asap7_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAM has no layout in the kit and stays an empty cell.
pnr-gds: $(PNR_DIR)/final.gds
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.stamp flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(PNR_DIR)/final.def -rd gds=$@.part \
	  -rd lyt=$(asap7_dir)/KLayout/asap7.lyt -rd "lefs=$(pnr_gds_lefs)" -rd "cells=$(pnr_gds_cells)" \
	  -rd allow_empty=$(SRAM_MACRO) > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }
	@mv $@.part $@; tail -n 2 $(PNR_DIR)/logs/gds.log

pnr-final-picture: $(PNR_DIR)/final.png
$(PNR_DIR)/final.png: $(PNR_DIR)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(abspath $@) PICTURE_KIND=routing \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1 \
	  && test -s $@ || { tail -n 20 $(PNR_DIR)/logs/final_picture.log; exit 1; }

# picture of the clock nets on the routed layout, trunk highlighted
pnr-clock-picture: $(PNR_DIR)/clock.png
$(PNR_DIR)/clock.png: $(PNR_DIR)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(abspath $@) PICTURE_KIND=clock \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl > $(PNR_DIR)/logs/clock_picture.log 2>&1 \
	  && test -s $@ || { tail -n 20 $(PNR_DIR)/logs/clock_picture.log; exit 1; }

pnr-clean:
	rm -rf $(PNR_DIR)/*.stamp $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/logs $(PNR_DIR)/reports
