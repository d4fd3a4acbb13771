include = "signoff/frymburk_rtr.limits.toml"
design = "designs/frymburk_rtr.json"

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The chip grid feeds the block at its ten TopMetal2 taps on the north edge
[power]
sources.VDD = [["TopMetal2", 215.45, 2285.90], ["TopMetal2", 1086.84, 2285.90], ["TopMetal2", 1929.91, 2285.90], ["TopMetal2", 2800.82, 2285.90], ["TopMetal2", 3674.14, 2285.90]]
sources.VSS = [["TopMetal2", 646.34, 2285.90], ["TopMetal2", 1508.14, 2285.90], ["TopMetal2", 2369.93, 2285.90], ["TopMetal2", 3231.72, 2285.90], ["TopMetal2", 4093.51, 2285.90]]
