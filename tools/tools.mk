# The table's SRAM macro; the derivative with two 256x64 SRAMs a bank sets fakeram_256x64
SRAM_MACRO ?= fakeram_256x128

# The team's own tools, checked before a landing run
TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
