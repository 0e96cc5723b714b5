# Scan shift through the eight chains of the stitched layout, simulated with poppy.
# Include after tools.mk, which gives LAYOUT_LEFS, LAYOUT_LIBS, the level's top and its folder.
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

POPPY ?= poppy
YOSYS ?= yosys
OPENROAD ?= openroad

CHECKS_DIR        ?= $(LEVEL_DIR)/checks
SCAN_SHIFT_DIR    := $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_FLOW   ?= $(LEVEL_DIR)/flow
SCAN_SHIFT_DEF    ?= $(firstword $(wildcard $(addprefix $(SCAN_SHIFT_FLOW)/,7_eco.def 6_final.def)) \
	$(SCAN_SHIFT_FLOW)/3_place.def)
SCAN_SHIFT_CHAINS ?= $(SCAN_SHIFT_FLOW)/scan_chains.txt
SCAN_SHIFT_ECO_SPARES ?=
SCAN_SHIFT_BENCH  := $(CHECKS_ROOT)/tests/scan_shift
SCAN_SHIFT_MODELS := $(SCAN_SHIFT_BENCH)/asap7_icg_cells.v $(CHECKS_ROOT)/tb/models/fakeram_256x128.v \
	$(CHECKS_ROOT)/tb/models/fakeram7_64x256.v

.PHONY: scan-shift

# Cell models from the Liberty of every Vt, without the clock gates, which the bench supplies.
$(SCAN_SHIFT_DIR)/cells.v: $(LAYOUT_LIBS)
	mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$(LAYOUT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# The header is written again when the layout or record named changes, not only when a file is newer.
$(SCAN_SHIFT_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SCAN_SHIFT_DEF) $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_ECO_SPARES)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist and the length and polarity of each chain
$(SCAN_SHIFT_DIR)/scan_chains.svh: $(SCAN_SHIFT_DIR)/inputs.txt $(SCAN_SHIFT_DEF) $(SCAN_SHIFT_CHAINS) \
  $(SCAN_SHIFT_ECO_SPARES) $(SCAN_SHIFT_BENCH)/scan_netlist.tcl $(CHECKS_ROOT)/scripts/read_design.tcl
	mkdir -p $(@D)
	SCAN_SHIFT_DIR=$(@D) SCAN_SHIFT_DEF=$(SCAN_SHIFT_DEF) SCAN_SHIFT_CHAINS=$(SCAN_SHIFT_CHAINS) \
	  SCAN_SHIFT_ECO_SPARES=$(SCAN_SHIFT_ECO_SPARES) SCAN_SHIFT_LEFS="$(LAYOUT_LEFS)" \
	  $(OPENROAD) -exit -no_init -threads 4 $(SCAN_SHIFT_BENCH)/scan_netlist.tcl 2>&1 | tee $(@D)/netlist.log
	test -s $@

# The check passes only on a clean exit that also printed the bench's pass line.
scan-shift: $(SCAN_SHIFT_DIR)/cells.v $(SCAN_SHIFT_DIR)/scan_chains.svh
	@echo "scan shift on $(SCAN_SHIFT_DEF)$(if $(SCAN_SHIFT_ECO_SPARES), with the ECO record $(SCAN_SHIFT_ECO_SPARES))"
	@status=0; \
	cd $(SCAN_SHIFT_DIR) && $(POPPY) sim --timescale 1ns/1ps -nospecify -I $(SCAN_SHIFT_DIR) -D SRU_TOP=$(TOP) \
	  cells.v $(SCAN_SHIFT_MODELS) sru_scan.v $(SCAN_SHIFT_BENCH)/scan_shift_tb.sv \
	  --top scan_shift_tb --seed 1 --threads 4 > sim.log 2>&1 || status=$$?; \
	grep -v '^$$' sim.log | tail -20; \
	test $$status -eq 0 && grep -q '^PASS scan_shift:' sim.log
