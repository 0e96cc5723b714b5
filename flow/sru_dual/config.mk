# DESIGN
export DESIGN_NAME     = sru_dual
export DESIGN_NICKNAME = sru_dual

# OUTLINE
# Drawn from the first synthesis for 53% starting utilization at 1.5:1 on the row, M4 track and
# reserved M7 grids, which floorplan.tcl checks it against.
export DIE_AREA  = 0 0 254.016 172.800
export CORE_AREA = 2.16 2.16 251.856 170.640

# BANDS AND MACROS
# Bands west to east, each a name and its width in um of the core. Candidate 0 keeps its memories
# against the south edge, candidate 1 has its own against the north edge over a stretch with no
# macro on the south edge, and the centre band with the broadcast registers lies between them.
export SRU_BANDS = west 40.0 window 24.0 candidate0 48.7 centre 38.5 candidate1 49.9 east 48.6

export SRU_MACRO_PLAN = \
  u_bnd_rows  fakeram_256x128 1 west north R0 \
  u_win_rows  fakeram_256x128 1 east north MY \
  u_sgr0_a    fakeram_256x128 2 east south MY \
  u_sgr0_b    fakeram_256x128 3 west south R0 \
  u_sgr1_a    fakeram_256x128 4 east north MY \
  u_sgr1_b    fakeram_256x128 5 west north R0 \
  u_unit_sums fakeram7_64x256 6 west north R0

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# PINS
# Every signal pin goes back to its place in release 4.0's abstract, which keeps sru's sides and
# order on this outline's edges, so that a new netlist cannot move a pin that the core connects.
export SRU_PIN_PLACES = table
export SRU_PIN_TABLE  = $(FLOW_ROOT)/flow/sru_dual/pins.txt
