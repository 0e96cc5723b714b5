include = "signoff/sru_dual.limits.toml"
design = "designs/sru_dual.json"

# An earlier layout can stand in for the final one: -D layout=build/sru_dual/flow/3_place
[vars]
layout = "build/sru_dual/flow/7_eco"
period_ps = "943"
workload_period = "+period_ns=0.943"

[files]
synth = "build/sru_dual/synth/sru_dual.v"
def = "$layout.def"
gds = "$layout.gds"

# Drivers and loads of the ports in the modes that the specification leaves open: the pins have the
# same neighbours in every mode, and the clock and reset pins have the same driver as the others.
[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "axi_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rec_*", "bnd_*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["src_*", "res_*", "s_axi_*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[mode]]
name = "func"
sdc = ["constraints/sru_func.sdc"]
vars = { SRU_PERIOD = "$period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/sru_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into eight chains after placement, so the RTL only declares the ports"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI access gets an OKAY response"

[[allow]]
what = "unread_input"
names = ["rec_data[30]", "rec_data[31]", "bnd_data[30]", "bnd_data[31]", "src_data[30]", "src_data[31]"]
reason = "bits 31 and 30 of an input word carry no sample"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave decodes aligned 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "no register field lies in bits 30 to 28 of a write"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
stages = 2
reason = "outside reset pins, each taken into its own clock domain by a two-flop synchronizer of plain flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
stages = 2
reason = "the synchronizer flip-flops stay out of the scan chains, so in shift the reset pins still reach only their first stages"

[power]
workload = "test=workload $workload_period"

# The outline was fixed at the derivative's RTL freeze (doc/plan.rst, "Size and outline" of the
# derivative), so no later layout may grow it.
[[goal]]
figure = "die_area_um2"
max = 43894
