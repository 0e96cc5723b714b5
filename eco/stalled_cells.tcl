# Gate-level form of stalled.patch for the metal-only ECO on release 1.1's layout. Each new net is
# named here, each existing net is found from a register pin, a port or a buffer tree, and each
# gate is taken from the spare groups by eco_metal.tcl.

# TAPS
# A tap is the net on a pin (pin INSTANCE PIN), or a net of the buffer and inverter tree that
# grows from a pin, from a port or from the gate that ORs a list of ports (tree SOURCE INVERTED):
# the one with that many inversions that lies nearest the registers in eco_pins.
set eco_taps {
  take       {pin {u_regs/derive_q$_SDFF_PP0_} D}
  span_on_n  {pin {u_upscale/span_on_q$_SDFF_PP0_} QN}
  stall_n    {pin {u_stall/stall_q[6]$_SDFF_PP0_} QN}
  core_rst   {pin {u_regs/core_reset_q$_DFF_P_} D}
  axi_rst_n  {tree {pin {u_axi_rst.rst_q$_DFF_P_} QN} 0}
  addr2      {tree {port {s_axi_araddr[2]}} 0}
  addr3      {tree {port {s_axi_araddr[3]}} 0}
  addr4      {tree {port {s_axi_araddr[4]}} 0}
  addr5      {tree {port {s_axi_araddr[5]}} 0}
  addr_high  {tree {or {s_axi_araddr[6] s_axi_araddr[7] s_axi_araddr[8] s_axi_araddr[9] s_axi_araddr[10] s_axi_araddr[11]}} 0}
  read0_old  {pin {u_regs/read_data_q[0]$_SDFF_PP0_} D}
  read1_old  {pin {u_regs/read_data_q[1]$_SDFF_PP0_} D}
  read4_old  {pin {u_regs/read_data_q[4]$_SDFF_PP0_} D}
}

# CELLS
# Name, spare kind, and input pins on nets. An input left out stays on its group's tie cell.
# Each cell drives a new net of its own name, from QN on the flip-flop and Y on the gates.

# STALLED next state: 0 in reset or at the take, else set by a stall between the column's first
# and last upscaled sample. That span comes from the upscaler, 45 um away, through a buffer, so
# that its flip-flop keeps its own load.
set eco_cells {
  span_on_buf   bigbuf {A span_on_n}
  stalled_n     flop {D stalled_d}
  stalled_hold  oai  {A1 span_on_buf A2 stall_n B1 stalled_n}
  no_clear      nor  {A core_rst B take}
  stalled_d_n   nand {A no_clear B stalled_hold}
  stalled_d     inv  {A stalled_d_n}
}

# Word index 0 (ID) and 2 (STATUS): address bits 11 to 4 and 2 all 0
lappend eco_cells {*}{
  addr_54_zero  nor  {A addr5 B addr4}
  addr_h2_zero  nor  {A addr_high B addr2}
  low_index_n   nand {A addr_54_zero B addr_h2_zero}
  id_select     nor  {A low_index_n B addr3}
}

# ID bit 0 cleared
lappend eco_cells {*}{
  read0_old_n   inv  {A read0_old}
  read0_new     nor  {A read0_old_n B id_select}
}

# ID bit 1 set, out of AXI reset
lappend eco_cells {*}{
  id_set_n      nand {A id_select B axi_rst_n}
  read1_old_n   inv  {A read1_old}
  read1_new     nand {A read1_old_n B id_set_n}
}

# STATUS bit 4 from the STALLED flip-flop, out of AXI reset
lappend eco_cells {*}{
  status_sel_n  nand {A addr3 B axi_rst_n}
  status_set    nor  {A status_sel_n B stalled_n}
  status_set_n  inv  {A status_set}
  read4_old_n   inv  {A read4_old}
  read4_new     oai  {A1 read4_old_n B1 low_index_n B2 status_set_n}
}

# Register pins moved to the new nets
set eco_pins {
  {u_regs/read_data_q[0]$_SDFF_PP0_} D read0_new
  {u_regs/read_data_q[1]$_SDFF_PP0_} D read1_new
  {u_regs/read_data_q[4]$_SDFF_PP0_} D read4_new
}
