# Layout of the multicast table through placement, run by laypnr on the scripts in flow/

PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/synth/multicast_table.v
PNR_SDC     ?= $(firstword $(wildcard sdc/multicast_table.sdc sdc/func.sdc))
PNR_THREADS ?= 6
PNR_LIMITS  ?= signoff/multicast_table.limits.toml
LAYPNR      ?= laypnr
OPENROAD    ?= openroad
PYTHON      ?= python3

pnr_command = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
pnr_shared  = flow/setup.tcl flow/settings.tcl

# Stages in order. Each one sums its script, the shared files, the stage before it and the inputs below.
pnr_stages := floorplan scan_swap global_place scan_stitch place
pnr_inputs_floorplan    = $(PNR_NETLIST) flow/pdn.tcl
pnr_inputs_global_place = $(PNR_SDC)
pnr_inputs_place        = $(PNR_SDC)

.PHONY: pnr $(foreach stage,$(pnr_stages),pnr-$(subst _,-,$(stage))) \
        pnr-picture pnr-check pnr-check-bad pnr-clean pnr-force pnr-loop-slack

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
	@sum=$$( { cat $(pnr_shared) flow/$*.tcl $(pnr_inputs_$*); echo '$(pnr_command)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && [ -f $(PNR_DIR)/$*.odb ] && [ -f $(PNR_DIR)/$*.def ]; then \
	  echo "pnr $*: inputs unchanged"; \
	else \
	  rm -f $@; start=$$(date +%s); echo "pnr $*: running, log in $(PNR_DIR)/logs/$*.log"; \
	  PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	    $(pnr_command) flow/$*.tcl > $(PNR_DIR)/logs/$*.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/$*.log; echo "pnr $*: failed"; exit 1; }; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(PNR_DIR)/logs/$*.log; then \
	    echo "pnr $*: a constraint matches nothing"; exit 1; fi; \
	  echo "pnr $*: done in $$(( $$(date +%s) - start )) s"; echo $$sum > $@; \
	fi

pnr-force:

# worst slack of the issue loop on the placed layout
pnr-loop-slack: $(PNR_DIR)/place.stamp
	LOOP_STAGE=place PNR_DIR=$(PNR_DIR) PNR_SDC=$(PNR_SDC) $(pnr_command) flow/loop_slack.tcl \
	    > $(PNR_DIR)/logs/loop_slack.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/loop_slack.log; exit 1; }
	@cat $(PNR_DIR)/reports/loop_slack.txt

# netlist of the placed layout, for the equivalence check
$(PNR_DIR)/place.v: $(PNR_DIR)/place.stamp
	PNR_DIR=$(PNR_DIR) $(pnr_command) flow/write_netlist.tcl > $(PNR_DIR)/logs/write_netlist.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/write_netlist.log; exit 1; }

# picture of the placed layout
pnr-picture: $(PNR_DIR)/place.stamp
	@sum=$$(cat flow/picture.tcl flow/settings.tcl $(PNR_DIR)/place.stamp | sha256sum | cut -d' ' -f1); \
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
	@$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(PNR_DIR)/floorplan.def --placed $(PNR_DIR)/place.def --limits $(PNR_LIMITS) \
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

pnr-clean:
	rm -rf $(PNR_DIR)/*.stamp $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/logs $(PNR_DIR)/reports
