include = "signoff/rtr_port_pair.limits.toml"
design = "designs/rtr_port_pair.json"

[files]
synth = "build/rtr_port_pair/synth.v"
def = "build/rtr_port_pair/final.def"
gds = "build/rtr_port_pair/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rtr_port_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port_pair.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Partition budgets of the specification: link pins 3.1 ns, the grant input 40% of the period from the top,
# the crossbar 30% in the source partition and 20% in the output partition, other registered ports 30%
[[timing.port]]
name = "*"
input_ns = [0.0, 3.007]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "rx*"
input_ns = [0.0, 3.1]

[[timing.port]]
name = "tx*"
input_ns = [0.0, 3.1]

[[timing.port]]
name = "xout*"
input_ns = [0.0, 6.014]

[[timing.port]]
name = "xin*"
output_ns = [0.0, 5.263]

[[timing.port]]
name = "dq*"
input_ns = [0.0, 5.263]

[[timing.port]]
name = "rb_*"
input_ns = [0.0, 5.263]
output_ns = [0.0, 5.263]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 5.263]
output_ns = [0.0, 5.263]

[[timing.port]]
name = "cg_force"
input_ns = [0.0, 5.263]

[[timing.port]]
name = "desc*"
output_ns = [0.0, 5.263]

[[timing.port]]
name = "dcredit*"
output_ns = [0.0, 5.263]

[[timing.port]]
name = "busy*"
output_ns = [0.0, 5.263]

[[timing.port]]
name = "wake*"
output_ns = [0.0, 5.263]

[[allow]]
what = "unread_input"
names = ["rb_wdata"]
reason = "the pair's registers take write-data bits 0 to 2, 8 and 31 only; the bus carries the whole register word"

# Written by flow/power_sources.py from the routed partition
[power]
sources.VDD = [["TopMetal1", 30.08, 1690.94], ["TopMetal1", 64.08, 1690.94], ["TopMetal1", 98.08, 1690.94], ["TopMetal1", 132.08, 1690.94], ["TopMetal1", 166.08, 1690.94], ["TopMetal1", 200.08, 1690.94], ["TopMetal1", 234.08, 1690.94], ["TopMetal1", 268.08, 1690.94], ["TopMetal1", 302.08, 1690.94], ["TopMetal1", 336.08, 1690.94], ["TopMetal1", 370.08, 1690.94], ["TopMetal1", 404.08, 1690.94], ["TopMetal1", 438.08, 1690.94], ["TopMetal1", 472.08, 1690.94], ["TopMetal1", 506.08, 1690.94], ["TopMetal1", 540.08, 1690.94], ["TopMetal1", 574.08, 1690.94], ["TopMetal1", 608.08, 1690.94], ["TopMetal1", 642.08, 1690.94], ["TopMetal1", 676.08, 1690.94], ["TopMetal1", 710.08, 1690.94], ["TopMetal1", 744.08, 1690.94], ["TopMetal1", 778.08, 1690.94], ["TopMetal1", 812.08, 1690.94], ["TopMetal1", 846.08, 1690.94], ["TopMetal1", 880.08, 1690.94], ["TopMetal1", 914.08, 1690.94], ["TopMetal1", 948.08, 1690.94], ["TopMetal1", 982.08, 1690.94], ["TopMetal1", 1016.08, 1690.94], ["TopMetal1", 1050.08, 1690.94]]
sources.VSS = [["TopMetal1", 20.08, 1690.94], ["TopMetal1", 54.08, 1690.94], ["TopMetal1", 88.08, 1690.94], ["TopMetal1", 122.08, 1690.94], ["TopMetal1", 156.08, 1690.94], ["TopMetal1", 190.08, 1690.94], ["TopMetal1", 224.08, 1690.94], ["TopMetal1", 258.08, 1690.94], ["TopMetal1", 292.08, 1690.94], ["TopMetal1", 326.08, 1690.94], ["TopMetal1", 360.08, 1690.94], ["TopMetal1", 394.08, 1690.94], ["TopMetal1", 428.08, 1690.94], ["TopMetal1", 462.08, 1690.94], ["TopMetal1", 496.08, 1690.94], ["TopMetal1", 530.08, 1690.94], ["TopMetal1", 564.08, 1690.94], ["TopMetal1", 598.08, 1690.94], ["TopMetal1", 632.08, 1690.94], ["TopMetal1", 666.08, 1690.94], ["TopMetal1", 700.08, 1690.94], ["TopMetal1", 734.08, 1690.94], ["TopMetal1", 768.08, 1690.94], ["TopMetal1", 802.08, 1690.94], ["TopMetal1", 836.08, 1690.94], ["TopMetal1", 870.08, 1690.94], ["TopMetal1", 904.08, 1690.94], ["TopMetal1", 938.08, 1690.94], ["TopMetal1", 972.08, 1690.94], ["TopMetal1", 1006.08, 1690.94], ["TopMetal1", 1040.08, 1690.94]]
