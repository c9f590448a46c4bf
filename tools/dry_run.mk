# Dry runs of the heavy targets, with the sign-off and every tool of the flow replaced by stubs

dry_run_stubs = signoff openroad yosys verilator klayout python3 $(TEAM_TOOLS)
dry_run_targets = ^(signoff(-.*)?|[a-z0-9]+-layout|[a-z0-9]+-signoff|release-.*|handoff(-.*)?|ci(-flow)?)$$

.PHONY: dry-run-check dry-run-check-bad

# The A0 layout's folder and netlist default to build/ whatever BUILD is, so they are moved into the
# temporary folder too, where any file written shows.
dry-run-check:
	@DRY_RUN_DIRS="PNR_DIR=pnr PNR_NETLIST=synth/multicast_table.v" \
	  scripts/dry_run_check.sh Makefile "$(dry_run_stubs)" '$(dry_run_targets)'

# a sub-make and a sign-off run on one line must be caught by both the stub and the file written
dry-run-check-bad:
	@output=$$(scripts/dry_run_check.sh tests/cases/dry_run_bad.mk "$(dry_run_stubs)" '^signoff-bad$$' 2>&1); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^stubs called: signoff$$' \
	    && echo "$$output" | grep -q '^files written: signoff$$'; then \
	  echo "dry-run-check-bad: the mixed line was caught, as it should be"; \
	else \
	  echo "dry-run-check-bad: exit $$status without the sign-off stub and its folder, expected both"; exit 1; \
	fi
