# Stepping B0: A0's sources with the ECO patches, built in their own folder
B0_DIR := $(BUILD)/b0
B0_SRC := $(B0_DIR)/src
B0_STAMP := $(B0_DIR)/src.stamp
B0_PATCHES := eco/b0_rtl.patch eco/b0_bench.patch
B0_INPUTS := rtl/rtl.f tb/bench.f design.json $(shell cat rtl/rtl.f tb/bench.f)
B0_RTL_LIST := $(B0_SRC)/rtl/rtl.f

.PHONY: b0-src b0-src-force b0-sim b0-synth b0-equiv b0-equiv-layout b0-function

b0-src: $(B0_STAMP)

# The copy is made again only when the sum over the patches and A0's sources changes.
# Files are synced by content, so an unchanged file keeps its date and nothing
# downstream reruns for it. The lists and design.json are rewritten to point into the
# copy, because synthesis and sign-off take a path from the project root first.
$(B0_STAMP): b0-src-force
	@sum=$$(cat eco/eco.mk $(B0_PATCHES) $(B0_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -d $(B0_SRC) ] && [ "$$(cat $@)" = "$$sum" ]; then \
	  echo "b0-src: inputs unchanged"; \
	else \
	  rm -rf $@ $(B0_DIR)/src.new; \
	  mkdir -p $(B0_DIR)/src.new; \
	  cp -r rtl tb design.json $(B0_DIR)/src.new/; \
	  : > $(B0_DIR)/patch.log; \
	  for patch in $(B0_PATCHES); do \
	    patch -p1 -d $(B0_DIR)/src.new --fuzz=0 --batch --forward --no-backup-if-mismatch \
	        < $$patch >> $(B0_DIR)/patch.log 2>&1 \
	      || { cat $(B0_DIR)/patch.log; echo "b0-src: $$patch does not apply to A0's sources"; exit 1; }; \
	  done; \
	  sed -i -E 's#^(rtl|tb)/#$(B0_SRC)/\1/#' $(B0_DIR)/src.new/rtl/rtl.f $(B0_DIR)/src.new/tb/bench.f; \
	  sed -i -E 's#"(rtl|tb)/#"$(B0_SRC)/\1/#g' $(B0_DIR)/src.new/design.json; \
	  mkdir -p $(B0_SRC); \
	  rsync -rc --delete $(B0_DIR)/src.new/ $(B0_SRC)/; \
	  rm -rf $(B0_DIR)/src.new; \
	  for file in $$(cat $(B0_SRC)/rtl/rtl.f $(B0_SRC)/tb/bench.f); do \
	    test -f $$file || { echo "b0-src: $$file is not in the copy"; exit 1; }; \
	  done; \
	  echo $$sum > $@; \
	  echo "b0-src: patched copy in $(B0_SRC)"; \
	fi

b0-src-force:

# B0's testbench runs: A0's sim target on the copy, with the aging test added
B0_SIM_SOURCES = $(shell cat $(B0_SRC)/rtl/rtl.f $(B0_SRC)/tb/bench.f) sim/fakeram_256x128.v

b0-sim: b0-src
	@$(MAKE) --no-print-directory sim SIM_DIR=$(B0_DIR)/sim SIM_SOURCES="$(B0_SIM_SOURCES)" \
	    SIM_TESTS="$(SIM_TESTS) aging"

# synthesis and its equivalence check on the copy
b0-synth: b0-src
	@$(MAKE) --no-print-directory synth RTL_LIST=$(B0_RTL_LIST) SYNTH_DIR=$(B0_DIR)/synth

b0-equiv: b0-src
	@$(MAKE) --no-print-directory equiv RTL_LIST=$(B0_RTL_LIST) SYNTH_DIR=$(B0_DIR)/synth \
	    EQUIV_DIR=$(B0_DIR)/equiv

# sign-off groups that need only the sources
B0_SIGNOFF_GROUPS ?= lock,design,bench

b0-function: b0-src
	signoff run signoff/multicast_table_b0.toml --only $(B0_SIGNOFF_GROUPS) -j $(SIGNOFF_JOBS) \
	    --out $(B0_DIR)/signoff_function

# B0's routed netlist, scan held off, against B0's RTL
b0-equiv-layout: b0-src
	@$(MAKE) --no-print-directory equiv-scan RTL_LIST=$(B0_RTL_LIST) SYNTH_DIR=$(B0_DIR)/synth \
	    EQUIV_DIR=$(B0_DIR)/equiv SCAN_NETLIST=$(B0_PNR_DIR)/final.v
