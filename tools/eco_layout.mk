# Stepping B0's layout: the patch on A0's final database, run by laypnr on flow/eco*.tcl and flow/final.tcl
# Include after tools/pnr.mk and eco/eco.mk.

B0_DIR     ?= $(BUILD)/b0
B0_PNR_DIR ?= $(B0_DIR)/pnr
b0_command  = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_ROUTE_THREADS)

# Stages in order, each with the scripts and stamps that its sum covers. The patch starts from A0's final stamp.
b0_stages := eco eco_route final
b0_inputs_eco       = flow/eco.tcl flow/eco_settings.tcl flow/corners.tcl flow/clock_report.tcl $(PNR_SDC) \
                      $(PNR_DIR)/final.stamp
b0_inputs_eco_route = flow/eco_route.tcl flow/eco_settings.tcl flow/corners.tcl $(PNR_SDC) $(B0_PNR_DIR)/eco.stamp
b0_inputs_final     = flow/final.tcl flow/corners.tcl flow/clock_report.tcl $(PNR_SDC) $(B0_PNR_DIR)/eco_route.stamp
# the database that each stage saves: the routing stage saves route.odb, which the final stage reads
b0_db_eco       = eco
b0_db_eco_route = route
b0_db_final     = final

.PHONY: b0-layout b0-force b0-gds b0-picture $(addprefix b0-pnr-,$(subst _,-,$(b0_stages)))

$(B0_PNR_DIR)/eco.stamp: $(PNR_DIR)/final.stamp
$(B0_PNR_DIR)/eco_route.stamp: $(B0_PNR_DIR)/eco.stamp
$(B0_PNR_DIR)/final.stamp: $(B0_PNR_DIR)/eco_route.stamp
$(foreach stage,$(b0_stages),$(eval b0-pnr-$(subst _,-,$(stage)): $(B0_PNR_DIR)/$(stage).stamp))

# A stage runs again only when the sum over its inputs' contents and its command line changes.
$(B0_PNR_DIR)/%.stamp: b0-force
	@mkdir -p $(B0_PNR_DIR)/logs
	@sum=$$( { cat $(pnr_shared) $(b0_inputs_$*); echo '$(b0_command)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && [ -f $(B0_PNR_DIR)/$(b0_db_$*).odb ]; then \
	  echo "b0 $*: inputs unchanged"; \
	else \
	  rm -f $@; start=$$(date +%s); echo "b0 $*: running, log in $(B0_PNR_DIR)/logs/$*.log"; \
	  PNR_DIR=$(B0_PNR_DIR) ECO_START_DIR=$(PNR_DIR) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_ROUTE_THREADS) \
	    $(b0_command) flow/$*.tcl > $(B0_PNR_DIR)/logs/$*.log 2>&1 \
	    || { tail -n 20 $(B0_PNR_DIR)/logs/$*.log; echo "b0 $*: failed"; exit 1; }; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(B0_PNR_DIR)/logs/$*.log; then \
	    echo "b0 $*: a constraint matches nothing"; exit 1; fi; \
	  echo "b0 $*: done in $$(( $$(date +%s) - start )) s"; echo $$sum > $@; \
	fi

b0-force:

# routed layout: database, DEF, netlist, GDS and picture
b0-layout: b0-gds b0-picture

# The GDS and picture rules below serve B0's folder only when it is not also PNR_DIR (as in B0's checks),
# where tools/pnr.mk's rules for the same files stand, so that each target has one recipe.
ifneq ($(abspath $(B0_PNR_DIR)),$(abspath $(PNR_DIR)))

b0-gds: $(B0_PNR_DIR)/final.gds
$(B0_PNR_DIR)/final.gds: $(B0_PNR_DIR)/final.stamp flow/gds_merge.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(B0_PNR_DIR)/final.def -rd gds=$@.part \
	  -rd lyt=$(asap7_dir)/KLayout/asap7.lyt -rd "lefs=$(pnr_gds_lefs)" -rd "cells=$(pnr_gds_cells)" \
	  -rd allow_empty=fakeram_256x128 > $(B0_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(B0_PNR_DIR)/logs/gds.log; exit 1; }
	@mv $@.part $@; tail -n 2 $(B0_PNR_DIR)/logs/gds.log

b0-picture: $(B0_PNR_DIR)/final.png
$(B0_PNR_DIR)/final.png: $(B0_PNR_DIR)/final.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B0_PNR_DIR)/final.def PICTURE_PNG=$(abspath $@) PICTURE_KIND=routing \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/picture.tcl > $(B0_PNR_DIR)/logs/final_picture.log 2>&1 \
	  && test -s $@ || { tail -n 20 $(B0_PNR_DIR)/logs/final_picture.log; exit 1; }
endif
