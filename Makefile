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
SIGNOFF_ECO_RUN = $(SIGNOFF) run signoff/sru_eco.toml -j 8

.PHONY: synth sim ci signoff eco-src eco-synth eco-sim

synth: $(SYNTH_DIR)/sru.v

sim: $(SIM_DIR)/passed

# RELEASE 1.2
# The release's change is a patch to a copy of the RTL, model and bench under build/eco. Its
# layout is the metal-only ECO of release 1.1's layout (flow/flow.mk, "METAL-ONLY ECO").
ECO_DIR       := $(abspath build/eco)
ECO_PATCH     := eco/stalled.patch
ECO_SOURCES   := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f tb/models/*.v))
ECO_RTL_FILES := $(addprefix build/eco/src/,$(RTL_FILES))
ECO_BENCH     := $(addprefix build/eco/src/,$(BENCH_FILES))

# The copy's design.json names the patched files from the project's root, as sign-off reads it.
define ECO_DESIGN
import json, sys
design = json.load(open("design.json"))
prefix = "build/eco/src/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
json.dump(design, sys.stdout, indent=2)
endef
export ECO_DESIGN

$(ECO_DIR)/src.sha256: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO_SOURCES) design.json,)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp --parents $(ECO_SOURCES) $(ECO_DIR)/src
	patch -d $(ECO_DIR)/src -p1 --forward --no-backup-if-mismatch -r - < $(ECO_PATCH)
	python3 -c "$$ECO_DESIGN" > $@

eco-src: $(ECO_DIR)/design.json

# The read-back of release 1.2's views reads the ports from the patched RTL.
views: $(ECO_DIR)/design.json

eco-synth: $(ECO_DIR)/design.json
	$(MAKE) synth SYNTH_DIR=$(ECO_DIR)/synth 'RTL_FILES=$(ECO_RTL_FILES)'

eco-sim: $(ECO_DIR)/design.json
	$(MAKE) sim SIM_DIR=$(ECO_DIR)/sim 'RTL_FILES=$(ECO_RTL_FILES)' 'BENCH_FILES=$(ECO_BENCH)'

# CI
ci:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) eco-src
	$(SIGNOFF_ECO_RUN) --only lock,design,bench --out build/signoff-ci-eco
	$(MAKE) flow-place
	$(MAKE) equiv-placed
	$(SIGNOFF_RUN) --early $(FLOW_DIR)/3_place.def --out build/signoff-early
	$(MAKE) flow-check

# SIGN-OFF
# Release 1.1's layout and release 1.2's metal-only ECO of it, each signed off under its own
# configuration with the project's own checks. Every check runs, and the target fails at the end
# if any of them failed.
signoff: $(SYNTH_DIR)/sru.v $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.gds \
  $(ECO_DIR)/design.json $(FLOW_DIR)/8_metal.def $(FLOW_DIR)/8_metal.gds $(FLOW_DIR)/8_metal_spares.txt
	$(MAKE) eco-synth
	status=0; \
	$(SIGNOFF_RUN) --out build/signoff-full || status=1; \
	$(MAKE) -k scan-shift reset_x check-layout || status=1; \
	$(MAKE) flow-check CHECK_DEF=$(FLOW_DIR)/7_eco.def CHECK_DIR=$(abspath build/check-eco) || status=1; \
	$(SIGNOFF_ECO_RUN) --out build/signoff-eco || status=1; \
	$(MAKE) -k scan-shift check-layout CHECKS_DIR=$(abspath build/checks-metal) \
	  SCAN_SHIFT_DEF=$(FLOW_DIR)/8_metal.def SCAN_SHIFT_ECO_SPARES=$(FLOW_DIR)/8_metal_spares.txt \
	  CHECKS_DEF=$(FLOW_DIR)/8_metal.def CHECKS_ECO_SPARES=$(FLOW_DIR)/8_metal_spares.txt || status=1; \
	$(MAKE) eco-gatesim ECO_GATESIM_SCAN=$(abspath build/checks-metal/scan_shift) || status=1; \
	$(MAKE) reset_x 'RESET_X_RTL=$(abspath $(ECO_RTL_FILES))' || status=1; \
	$(MAKE) flow-check CHECK_DEF=$(FLOW_DIR)/8_metal.def CHECK_DIR=$(abspath build/check-metal) || status=1; \
	exit $$status
