# A sub-make on the same line as a sign-off run, which make -n runs in full
BUILD ?= build

signoff-bad:
	mkdir -p $(BUILD)/signoff; signoff run tiny.toml --out $(BUILD)/signoff; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) idle

idle:
	@echo idle
