# Proofs that surviving mutants of the RTL cannot be seen at the ports; include after tools/synth.mk
# and eco/eco.mk
MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proof
MUTANT_PROOF_WALL ?= 900
# The checker runs more threads than the job asks for (about 2.5 cores at two, 6 at four), so two
# keep a proof within four cores.
MUTANT_PROOF_THREADS ?= 2

# Five cycles of reset are the fewest after which every register of the original lane is set by
# reset or by the inputs. The first edge clears head_valid, the second loads the head from the
# arrival registers, and the head's tag and bank reach result_tag and result_bank on the fifth.
# With four, result_bank still shows its power-up, and the original lane fails against itself.
MUTANT_RESET_CYCLES ?= 5

# name, sed edit, top, the file to edit followed by the others it needs, reset cycles, job settings.
# Both designs take the kit's clock gate from its own Liberty.
mutant_proof = PROOF_LIB=$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    PROOF_RESET_CYCLES=$(5) PROOF_THREADS=$(MUTANT_PROOF_THREADS) PROOF_WALL=$(MUTANT_PROOF_WALL) \
    $(6) tools/mutant_proof.sh $(1) '$(2)' $(MUTANT_PROOF_DIR) $(3) $(4)

# Passes only on a difference at the ports, not on a refused job or a proof left open
mutant_proof_bad = @mkdir -p $(MUTANT_PROOF_DIR); \
	$(call mutant_proof,$(1),$(2),$(3),$(4),$(5),$(6)) > $(MUTANT_PROOF_DIR)/$(1).log 2>&1; \
	status=$$?; cat $(MUTANT_PROOF_DIR)/$(1).log; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(MUTANT_PROOF_DIR)/$(1).log; then \
	  echo "$@: difference found as expected"; \
	else \
	  echo "$@: exit $$status without a difference, expected one"; exit 1; \
	fi

# Survivor 9: the reset term of entry[0]'s gate enable stuck at 0. The enable is one line of the
# generate loop, so the edit keeps the term for the other five entries. It was drawn on B0 and is
# proved on A0's lane, which the ECO leaves as it is.
SURVIVOR9_SOURCES = rtl/lookup_lane.sv rtl/clock_gate.sv
SURVIVOR9_SETTINGS = PROOF_CONSTANTS='{scan_en: 0}' PROOF_B0_FROM_A0=1
SURVIVOR9_EDIT = /\.enable /s/ | reset),$$/ | (reset \& (i != 0))),/

# Bad case: the reset term inverted in entry[0], so the entry loads on every cycle after reset
SURVIVOR9_BAD_EDIT = /\.enable /s/ | reset),$$/ | (i == 0 ? ~reset : reset)),/

# Control mutant 104: the reset of was_taken in update_engine stuck at 0, so the register follows
# taken through reset. B0's engine differs from A0's, so each stepping gets its own proof.
#
# The engine holds config_out_data and the header registers through reset, and so shows their
# power-up at its ports for any length of reset. The original therefore fails against itself
# when registers without reset are free in each design (unset_registers: unseen), and the job
# pairs them between the designs instead (coupled). One cycle, the fewest the checker takes, is
# enough for the original to match itself, because every reset is synchronous and one stage deep.
CONTROL104_RESET_CYCLES ?= 1
CONTROL104_SETTINGS = PROOF_UNSET_REGISTERS=coupled PROOF_ACCEPT_FINDINGS=x
CONTROL104_EDIT = /^ *was_taken <= 1.b0;$$/s/1.b0/taken/

# Bad case: the same fault one register over, read_step taking its normal next value during reset.
# A read_step that powers up at 1 or 2 then appends a read-back beat to the first response.
CONTROL104_BAD_EDIT = /^      read_step <= 2.d0;$$/s/2.d0;/header_due ? 1 : load_low ? 2 : load_high ? 0 : read_step;/

# Age wrap: C0's access age counting on from 7 to 0 where it stops at 7. Only the register's line is
# edited, and age_next keeps its own stop. At the engine's own ports the wrap shows on update_urgent,
# because update_granted is then a free input that may stay low after an urgent grant. The proof is
# therefore made on the whole table, where the switch that took the urgent grant reports it in the
# next cycle. The SRAMs are boxes compared at their pins, and two cycles of rst_n set every control
# register, as in make equiv. eqcheck 0.14.0 ends this proof INCONCLUSIVE after about 28 minutes
# (no relation between the registers found), so the target fails. make proof-agewrap-induct proves the
# same mutant (this edit) by k-induction in SymbiYosys on the engine and the bank switches instead.
AGEWRAP_SOURCES = $(C0_SRC)/rtl/update_engine.sv $(filter-out %/update_engine.sv,$(shell cat $(C0_SRC)/rtl/rtl.f))
AGEWRAP_RESET_CYCLES ?= 2
AGEWRAP_WALL ?= 3600
AGEWRAP_SETTINGS = PROOF_RESET='{rst_n: 0}' PROOF_CONSTANTS='{scan_en: 0}' PROOF_UNSET_REGISTERS=coupled \
    PROOF_ACCEPT_FINDINGS=x PROOF_MACRO_LIB=$(ASAP7)/lib/NLDM/$(SRAM_MACRO).lib PROOF_WALL=$(AGEWRAP_WALL)
AGEWRAP_EDIT = 0,/age != 3.d7/s/age != 3.d7/1/

# Bad case: the same register counting in steps of two, so an access ages a cycle early at threshold 4
AGEWRAP_BAD_EDIT = s/age <= age + 3.d1;/age <= age + 2;/

.PHONY: proof-survivor9 proof-survivor9-bad proof-control104 proof-control104-a0 proof-control104-bad
.PHONY: proof-agewrap proof-agewrap-bad

proof-survivor9:
	$(call mutant_proof,survivor9,$(SURVIVOR9_EDIT),lookup_lane,$(SURVIVOR9_SOURCES),$(MUTANT_RESET_CYCLES),$(SURVIVOR9_SETTINGS))

proof-survivor9-bad:
	$(call mutant_proof_bad,survivor9_bad,$(SURVIVOR9_BAD_EDIT),lookup_lane,$(SURVIVOR9_SOURCES),$(MUTANT_RESET_CYCLES),$(SURVIVOR9_SETTINGS))

# B0's sources come from make b0-src, which these targets leave to the caller.
proof-control104:
	$(call mutant_proof,control104,$(CONTROL104_EDIT),update_engine,$(B0_SRC)/rtl/update_engine.sv,$(CONTROL104_RESET_CYCLES),$(CONTROL104_SETTINGS))

proof-control104-a0:
	$(call mutant_proof,control104_a0,$(CONTROL104_EDIT),update_engine,rtl/update_engine.sv,$(CONTROL104_RESET_CYCLES),$(CONTROL104_SETTINGS))

proof-control104-bad:
	$(call mutant_proof_bad,control104_bad,$(CONTROL104_BAD_EDIT),update_engine,$(B0_SRC)/rtl/update_engine.sv,$(CONTROL104_RESET_CYCLES),$(CONTROL104_SETTINGS))

proof-agewrap: c0-src
	$(call mutant_proof,agewrap,$(AGEWRAP_EDIT),multicast_table,$(AGEWRAP_SOURCES),$(AGEWRAP_RESET_CYCLES),$(AGEWRAP_SETTINGS))

proof-agewrap-bad: c0-src
	$(call mutant_proof_bad,agewrap_bad,$(AGEWRAP_BAD_EDIT),multicast_table,$(AGEWRAP_SOURCES),$(AGEWRAP_RESET_CYCLES),$(AGEWRAP_SETTINGS))
