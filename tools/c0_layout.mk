# Stepping C0's layout: the patch on B0's final database, run by laypnr on flow/eco_c0*.tcl, flow/eco_route.tcl
# and flow/final.tcl. Include after tools/eco_layout.mk and eco/c0.mk.

C0_PNR_DIR ?= $(C0_DIR)/pnr
c0_command  = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_ROUTE_THREADS)

# Stages in order, each with its script and the files and stamps that its sum covers. The patch starts from
# B0's final stamp.
c0_stages := eco eco_route final
c0_script_eco       = flow/eco_c0.tcl
c0_script_eco_route = flow/eco_route.tcl
c0_script_final     = flow/final.tcl
c0_inputs_eco       = flow/eco_c0.tcl flow/eco_c0_settings.tcl flow/corners.tcl flow/clock_report.tcl $(PNR_SDC) \
                      $(B0_PNR_DIR)/final.stamp
c0_inputs_eco_route = flow/eco_route.tcl flow/eco_settings.tcl flow/corners.tcl $(PNR_SDC) $(C0_PNR_DIR)/eco.stamp
c0_inputs_final     = flow/final.tcl flow/corners.tcl flow/clock_report.tcl $(PNR_SDC) $(C0_PNR_DIR)/eco_route.stamp
c0_db_eco       = eco
c0_db_eco_route = route
c0_db_final     = final

.PHONY: c0-layout c0-force c0-gds c0-picture $(addprefix c0-pnr-,$(subst _,-,$(c0_stages)))

$(C0_PNR_DIR)/eco.stamp: $(B0_PNR_DIR)/final.stamp
$(C0_PNR_DIR)/eco_route.stamp: $(C0_PNR_DIR)/eco.stamp
$(C0_PNR_DIR)/final.stamp: $(C0_PNR_DIR)/eco_route.stamp
$(foreach stage,$(c0_stages),$(eval c0-pnr-$(subst _,-,$(stage)): $(C0_PNR_DIR)/$(stage).stamp))

# A stage runs again only when the sum over its inputs' contents and its command line changes.
$(C0_PNR_DIR)/%.stamp: c0-force
	@mkdir -p $(C0_PNR_DIR)/logs
	@sum=$$( { cat $(pnr_shared) $(c0_inputs_$*); echo '$(c0_command)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && [ -f $(C0_PNR_DIR)/$(c0_db_$*).odb ]; then \
	  echo "c0 $*: inputs unchanged"; \
	else \
	  rm -f $@; start=$$(date +%s); echo "c0 $*: running, log in $(C0_PNR_DIR)/logs/$*.log"; \
	  PNR_DIR=$(C0_PNR_DIR) ECO_START_DIR=$(B0_PNR_DIR) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_ROUTE_THREADS) \
	    $(c0_command) $(c0_script_$*) > $(C0_PNR_DIR)/logs/$*.log 2>&1 \
	    || { tail -n 20 $(C0_PNR_DIR)/logs/$*.log; echo "c0 $*: failed"; exit 1; }; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(C0_PNR_DIR)/logs/$*.log; then \
	    echo "c0 $*: a constraint matches nothing"; exit 1; fi; \
	  echo "c0 $*: done in $$(( $$(date +%s) - start )) s"; echo $$sum > $@; \
	fi

c0-force:

# routed layout: database, DEF, netlist, GDS and picture
c0-layout: c0-gds c0-picture

# The GDS and picture rules below serve C0's folder only when it is not also PNR_DIR (as in C0's checks),
# where tools/pnr.mk's rules for the same files stand, so that each target has one recipe.
ifneq ($(abspath $(C0_PNR_DIR)),$(abspath $(PNR_DIR)))

c0-gds: $(C0_PNR_DIR)/final.gds
$(C0_PNR_DIR)/final.gds: $(C0_PNR_DIR)/final.stamp flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(C0_PNR_DIR)/final.def -rd gds=$@.part \
	  -rd lyt=$(asap7_dir)/KLayout/asap7.lyt -rd "lefs=$(pnr_gds_lefs)" -rd "cells=$(pnr_gds_cells)" \
	  -rd allow_empty=fakeram_256x128 > $(C0_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(C0_PNR_DIR)/logs/gds.log; exit 1; }
	@mv $@.part $@; tail -n 2 $(C0_PNR_DIR)/logs/gds.log

c0-picture: $(C0_PNR_DIR)/final.png
$(C0_PNR_DIR)/final.png: $(C0_PNR_DIR)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(C0_PNR_DIR)/final.def PICTURE_PNG=$(abspath $@) PICTURE_KIND=routing \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl > $(C0_PNR_DIR)/logs/final_picture.log 2>&1 \
	  && test -s $@ || { tail -n 20 $(C0_PNR_DIR)/logs/final_picture.log; exit 1; }
endif
