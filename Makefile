SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# $(call content_stamp,FILES,WORDS) writes the target as a sha256 of the files' contents and the
# words, and leaves its date alone while that stays the same, so stages follow content, not dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include flow/flow.mk
-include tools/reset_x.mk tools/checks.mk scripts/checks.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/sru.toml
SIGNOFF_RUN = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8

.PHONY: synth sim ci signoff

synth: $(SYNTH_DIR)/sru.v

sim: $(SIM_DIR)/passed

# CI
ci:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) flow-place
	$(MAKE) equiv-placed
	$(SIGNOFF_RUN) --early $(FLOW_DIR)/3_place.def --out build/signoff-early
	$(MAKE) flow-check

# SIGN-OFF
# The layout is signed off with the project's own checks. Every check runs, and the target fails
# at the end if any of them failed.
signoff: $(SYNTH_DIR)/sru.v $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.gds
	status=0; \
	$(SIGNOFF_RUN) --out build/signoff-full || status=1; \
	$(MAKE) -k scan-shift reset_x check-layout || status=1; \
	$(MAKE) flow-check CHECK_DEF=$(FLOW_DIR)/7_eco.def CHECK_DIR=$(abspath build/check-eco) || status=1; \
	exit $$status
