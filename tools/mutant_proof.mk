# Proofs that surviving mutants of the RTL cannot be seen at the ports; include after tools/synth.mk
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

# the kit's clock gate from its own Liberty, in both designs
mutant_proof = PROOF_LIB=$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    PROOF_RESET_CYCLES=$(MUTANT_RESET_CYCLES) PROOF_THREADS=$(MUTANT_PROOF_THREADS) \
    PROOF_WALL=$(MUTANT_PROOF_WALL) tools/mutant_proof.sh $(1) '$(2)' $(MUTANT_PROOF_DIR)

# Survivor 9: the reset term of entry[0]'s gate enable stuck at 0. The enable is one line of the
# generate loop, so the edit keeps the term for the other five entries.
SURVIVOR9_EDIT = /\.enable /s/ | reset),$$/ | (reset \& (i != 0))),/

# Bad case: the reset term inverted in entry[0], so the entry loads on every cycle after reset
SURVIVOR9_BAD_EDIT = /\.enable /s/ | reset),$$/ | (i == 0 ? ~reset : reset)),/

.PHONY: proof-survivor9 proof-survivor9-bad

proof-survivor9:
	$(call mutant_proof,survivor9,$(SURVIVOR9_EDIT))

# Passes only on a difference at the ports, not on a refused job or a proof left open
proof-survivor9-bad:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(call mutant_proof,survivor9_bad,$(SURVIVOR9_BAD_EDIT)) > $(MUTANT_PROOF_DIR)/survivor9_bad.log 2>&1; \
	status=$$?; cat $(MUTANT_PROOF_DIR)/survivor9_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(MUTANT_PROOF_DIR)/survivor9_bad.log; then \
	  echo "proof-survivor9-bad: difference found as expected"; \
	else \
	  echo "proof-survivor9-bad: exit $$status without a difference, expected one"; exit 1; \
	fi
