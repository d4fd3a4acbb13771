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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The chip grid feeds the block at its ten TopMetal2 taps on the north edge, as the grid stage prints them
# ("top grid: tap" lines of build/frymburk_rtr/logs/pdn.log)
[power]
sources.VDD = [["TopMetal2", 220.73, 2085.56], ["TopMetal2", 1064.28, 2085.56], ["TopMetal2", 1937.59, 2085.56], ["TopMetal2", 2808.02, 2085.56], ["TopMetal2", 3651.10, 2085.56]]
sources.VSS = [["TopMetal2", 646.34, 2085.56], ["TopMetal2", 1508.14, 2085.56], ["TopMetal2", 2369.93, 2085.56], ["TopMetal2", 3231.72, 2085.56], ["TopMetal2", 4093.51, 2085.56]]

# The GDS carries the fill that the GDS step adds, so the kit's density rules apply. The kit's extra rules run on one
# core, over an hour on this die; a release run leaves them out above 10,000 cells.
[decks]
density = true
