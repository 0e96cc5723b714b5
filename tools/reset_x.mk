# Four-state reset check of the level's top, run with poppy from unknown flops.
# Include after tools.mk, which gives the level's top and RTL.
RESET_X_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

POPPY ?= poppy
RESET_X_RTL ?= $(addprefix $(RESET_X_ROOT)/,$(RTL_FILES))
RESET_X_MODELS ?= $(wildcard $(RESET_X_ROOT)/tb/models/*.v)
RESET_X_BENCH ?= $(RESET_X_ROOT)/tests/reset_x/reset_x_tb.sv

# The check passes only on a clean exit that also printed the bench's pass line.
.PHONY: reset_x
reset_x:
	@status=0; \
	out=$$($(POPPY) sim -D SRU_TOP=$(TOP) $(RESET_X_RTL) $(RESET_X_MODELS) $(RESET_X_BENCH) --top reset_x_tb --seed 1 2>&1) || status=$$?; \
	printf '%s\n' "$$out"; \
	test $$status -eq 0 || exit 1; \
	case "$$out" in *"reset_x: passed"*) ;; *) exit 1 ;; esac
