# Stepping C0: B0's sources with the threshold patches, built in their own folder
C0_DIR := $(BUILD)/c0
C0_SRC := $(C0_DIR)/src
C0_STAMP := $(C0_DIR)/src.stamp
C0_PATCHES ?= $(B0_PATCHES) eco/c0_rtl.patch eco/c0_bench.patch
C0_RTL_LIST := $(C0_SRC)/rtl/rtl.f

.PHONY: c0-src c0-src-force c0-sim c0-synth c0-equiv c0-equiv-layout c0-function

c0-src: $(C0_STAMP)

# A fresh copy of A0's sources takes B0's patches and then C0's, each with --fuzz=0, whenever the sum over
# the patches, this file and A0's sources changes; files are synced by content, as for B0.
$(C0_STAMP): c0-src-force
	@sum=$$(cat eco/c0.mk $(C0_PATCHES) $(B0_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -d $(C0_SRC) ] && [ "$$(cat $@)" = "$$sum" ]; then \
	  echo "c0-src: inputs unchanged"; \
	else \
	  rm -rf $@ $(C0_DIR)/src.new; \
	  mkdir -p $(C0_DIR)/src.new; \
	  cp -r rtl tb design.json $(C0_DIR)/src.new/; \
	  : > $(C0_DIR)/patch.log; \
	  for patch in $(C0_PATCHES); do \
	    patch -p1 -d $(C0_DIR)/src.new --fuzz=0 --batch --forward --no-backup-if-mismatch \
	        < $$patch >> $(C0_DIR)/patch.log 2>&1 \
	      || { cat $(C0_DIR)/patch.log; echo "c0-src: $$patch does not apply"; exit 1; }; \
	  done; \
	  sed -i -E 's#^(rtl|tb)/#$(C0_SRC)/\1/#' $(C0_DIR)/src.new/rtl/rtl.f $(C0_DIR)/src.new/tb/bench.f; \
	  sed -i -E 's#"(rtl|tb)/#"$(C0_SRC)/\1/#g' $(C0_DIR)/src.new/design.json; \
	  mkdir -p $(C0_SRC); \
	  rsync -rc --delete $(C0_DIR)/src.new/ $(C0_SRC)/; \
	  rm -rf $(C0_DIR)/src.new; \
	  for file in $$(cat $(C0_SRC)/rtl/rtl.f $(C0_SRC)/tb/bench.f); do \
	    test -f $$file || { echo "c0-src: $$file is not in the copy"; exit 1; }; \
	  done; \
	  echo $$sum > $@; \
	  echo "c0-src: patched copy in $(C0_SRC)"; \
	fi

c0-src-force:

# C0's testbench runs, as in C0's design.json: B0's runs, the AGE phase after each random run and the
# lookup test after aging, because sign-off takes twelve runs at most
C0_SIM_SOURCES = $(shell cat $(C0_SRC)/rtl/rtl.f $(C0_SRC)/tb/bench.f) sim/fakeram_256x128.v
C0_SIM_TESTS = $(filter-out random:%,$(SIM_TESTS)) random+agerandom:1 random+agerandom:2 aging+lookup8

c0-sim: c0-src
	@$(MAKE) --no-print-directory sim SIM_DIR=$(C0_DIR)/sim SIM_SOURCES="$(C0_SIM_SOURCES)" \
	    SIM_TESTS="$(C0_SIM_TESTS)"

# The lookup test with a wrong count for the third lookup at threshold 1 must fail on that count.
.PHONY: c0-lookup8-bad
c0-lookup8-bad: c0-src
	@$(MAKE) --no-print-directory $(C0_DIR)/sim/bench SIM_DIR=$(C0_DIR)/sim SIM_SOURCES="$(C0_SIM_SOURCES)"
	@$(C0_DIR)/sim/bench +test=lookup8 +lookup8_expect=9 > $(C0_DIR)/sim/lookup8_bad.log 2>&1; \
	if grep -q 'third lookup behind the JOIN: got 8, expected 9' $(C0_DIR)/sim/lookup8_bad.log \
	    && grep -q '^BENCH FAIL' $(C0_DIR)/sim/lookup8_bad.log; then \
	  echo "c0-lookup8-bad: a count of 9 failed, as it should"; \
	else echo "c0-lookup8-bad: a count of 9 did not fail"; exit 1; fi

# synthesis and its equivalence check on the copy
c0-synth: c0-src
	@$(MAKE) --no-print-directory synth RTL_LIST=$(C0_RTL_LIST) SYNTH_DIR=$(C0_DIR)/synth

c0-equiv: c0-src
	@$(MAKE) --no-print-directory equiv RTL_LIST=$(C0_RTL_LIST) SYNTH_DIR=$(C0_DIR)/synth \
	    EQUIV_DIR=$(C0_DIR)/equiv

# sign-off groups that need only the sources
C0_SIGNOFF_GROUPS ?= lock,design,bench

c0-function: c0-src
	signoff run signoff/multicast_table_c0.toml --only $(C0_SIGNOFF_GROUPS) -j $(SIGNOFF_JOBS) \
	    --out $(C0_DIR)/signoff_function

# C0's routed netlist, scan held off, against C0's RTL
c0-equiv-layout: c0-src
	@$(MAKE) --no-print-directory equiv-scan RTL_LIST=$(C0_RTL_LIST) SYNTH_DIR=$(C0_DIR)/synth \
	    EQUIV_DIR=$(C0_DIR)/equiv SCAN_NETLIST=$(C0_PNR_DIR)/final.v
