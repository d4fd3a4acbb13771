include = "signoff/frymburk_rtr.limits.toml"
design = "designs/frymburk_rtr.json"

# The top's checks run on a die of about 10 mm2 with four partitions in it, so every tool gets three times its time
patience = 3

[files]
synth = "build/frymburk_rtr/synth.v"
def = "build/frymburk_rtr/final.def"
gds = "build/frymburk_rtr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

[[macro]]
name = "rtr_port_pair"
lef = "build/rtr_port_pair/views/rtr_port_pair.lef"
gds = "build/rtr_port_pair/final.gds"
lib = { slow = "build/rtr_port_pair/views/rtr_port_pair_slow.lib", typical = "build/rtr_port_pair/views/rtr_port_pair_typ.lib", fast = "build/rtr_port_pair/views/rtr_port_pair_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/frymburk_rtr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frymburk_rtr.sdc"]

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are whole 32-bit words: protection and strobes are ignored and address bits 1 and 0 are not decoded (Interface, Register port)"

# Both reset pins may change at any time. The stages of each synchronizer have no clear, so assertion and release
# both pass through them; scan mode bypasses them and is not a mode of the crossing check.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
stages = 3
reason = "asynchronous reset pins, each into a three-stage synchronizer of its own clock (Specification, Resets)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The chip grid feeds the block at its ten TopMetal2 taps on the north edge, as the grid stage prints them
# ("top grid: tap" lines of build/frymburk_rtr/logs/pdn.log)
[power]
sources.VDD = [["TopMetal2", 215.45, 2323.70], ["TopMetal2", 1086.84, 2323.70], ["TopMetal2", 1929.91, 2323.70], ["TopMetal2", 2800.82, 2323.70], ["TopMetal2", 3674.14, 2323.70]]
sources.VSS = [["TopMetal2", 646.34, 2323.70], ["TopMetal2", 1508.14, 2323.70], ["TopMetal2", 2369.93, 2323.70], ["TopMetal2", 3231.72, 2323.70], ["TopMetal2", 4093.51, 2323.70]]

# The GDS carries the fill that the GDS step adds, so the kit's density rules apply. The kit's extra rules run on one
# core, over an hour on this die; a release run leaves them out above 10,000 cells.
[decks]
density = true
