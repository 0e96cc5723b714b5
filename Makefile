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

# LEVELS
# Each level has its design file, which names its top, RTL, bench, clocks and flow configuration,
# its sign-off configuration signoff/LEVEL.toml and its build folder build/LEVEL. LEVEL picks one.
LEVELS := sru sru_dual
LEVEL  ?= sru

design_file_sru      := design.json
design_file_sru_dual := designs/sru_dual.json
DESIGN_FILE := $(or $(design_file_$(LEVEL)),$(error LEVEL must be one of: $(LEVELS)))
LEVEL_DIR   := $(abspath build/$(LEVEL))

include tools/tools.mk
include flow/flow.mk
-include tools/reset_x.mk tools/checks.mk scripts/checks.mk
include tools/mutants.mk tests/mutants/mutants.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_RUN = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8

.PHONY: synth sim ci ci-level signoff signoff-level

synth: $(SYNTH_DIR)/$(TOP).v

sim: $(SIM_DIR)/passed

# CI
# Every level in turn, each with its own sign-off output.
ci:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory ci-level LEVEL=$(level) &&) true

ci-level:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/$(LEVEL)/signoff-ci
	$(MAKE) flow-place
	$(MAKE) equiv-placed
	$(SIGNOFF_RUN) --early $(FLOW_DIR)/3_place.def --out build/$(LEVEL)/signoff-early
	$(MAKE) flow-check
	$(MAKE) solver-budget

# SIGN-OFF
# Every level is rebuilt and signed off with its own checks, one whole sign-off run at a time.
# Every check runs, and the target fails at the end if any of them failed. The mutant proofs
# belong to sru_dual, whose mutation check leaves the two survivors that they settle.
level_proofs_sru_dual := mutant-proofs
signoff:
	status=0; \
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory signoff-level LEVEL=$(level) || status=1;) \
	exit $$status

signoff-level: $(SYNTH_DIR)/$(TOP).v $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.gds
	status=0; \
	$(SIGNOFF_RUN) --out build/$(LEVEL)/signoff-full || status=1; \
	$(MAKE) -k scan-shift reset_x check-layout solver-budget $(level_proofs_$(LEVEL)) || status=1; \
	$(MAKE) flow-check CHECK_DEF=$(FLOW_DIR)/7_eco.def CHECK_DIR=$(LEVEL_DIR)/check-eco || status=1; \
	exit $$status
