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
sources.VDD = [["TopMetal2", 216.67, 2278.34], ["TopMetal2", 1068.96, 2278.34], ["TopMetal2", 1950.05, 2278.34], ["TopMetal2", 2802.82, 2278.34], ["TopMetal2", 3683.42, 2278.34]]
sources.VSS = [["TopMetal2", 650.02, 2278.34], ["TopMetal2", 1516.70, 2278.34], ["TopMetal2", 2383.39, 2278.34], ["TopMetal2", 3250.08, 2278.34], ["TopMetal2", 4116.77, 2278.34]]
