# DESIGN
export DESIGN_NAME     = sru
export DESIGN_NICKNAME = sru

# OUTLINE
# The outline was fixed at RTL freeze, so that no later netlist can move it. It was drawn for
# 53% starting utilization at 1.5:1 on the row, M4 track and reserved M7 grids, which
# floorplan.tcl checks it against.
export DIE_AREA  = 0 0 221.184 146.880
export CORE_AREA = 2.16 2.16 219.024 144.720

# BANDS AND MACROS
# Bands west to east, each a name and its share of the core width. A macro sits against a band
# line (0 is the core's west edge), to its west or east, flush with the north or south edge.
export SRU_BANDS = west 1 window 1 centre 1 candidate 1 east 1

export SRU_MACRO_PLAN = \
  u_bnd_rows  fakeram_256x128 1 west north R0 \
  u_win_rows  fakeram_256x128 1 east north MY \
  u_sgr0_a    fakeram_256x128 3 east south MY \
  u_sgr0_b    fakeram_256x128 4 west south R0 \
  u_unit_sums fakeram7_64x256 5 west north R0

# PINS
# The encoder core is wired to the pins of the released abstract, so each signal pin goes to its
# place in the pin table.
export SRU_PIN_PLACES = table

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
