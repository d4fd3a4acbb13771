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
names = ["rb_wdata[3]", "rb_wdata[4]", "rb_wdata[5]", "rb_wdata[6]", "rb_wdata[7]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]"]
reason = "the pair's registers read only bits 0 to 2, 8 and 31 of the write data, and the bus carries the whole register word"

# The GDS carries the fill that the GDS step adds, so the kit's density rules apply
[decks]
density = true

# Written by flow/power_sources.py from the routed partition
[power]
sources.VDD = [["TopMetal1", 30.08, 1690.94], ["TopMetal1", 63.68, 1690.94], ["TopMetal1", 97.28, 1690.94], ["TopMetal1", 130.88, 1690.94], ["TopMetal1", 164.48, 1690.94], ["TopMetal1", 198.08, 1690.94], ["TopMetal1", 231.68, 1690.94], ["TopMetal1", 265.28, 1690.94], ["TopMetal1", 298.88, 1690.94], ["TopMetal1", 332.48, 1690.94], ["TopMetal1", 366.08, 1690.94], ["TopMetal1", 399.68, 1690.94], ["TopMetal1", 433.28, 1690.94], ["TopMetal1", 466.88, 1690.94], ["TopMetal1", 500.48, 1690.94], ["TopMetal1", 534.08, 1690.94], ["TopMetal1", 567.68, 1690.94], ["TopMetal1", 601.28, 1690.94], ["TopMetal1", 634.88, 1690.94], ["TopMetal1", 668.48, 1690.94], ["TopMetal1", 702.08, 1690.94], ["TopMetal1", 735.68, 1690.94], ["TopMetal1", 769.28, 1690.94], ["TopMetal1", 802.88, 1690.94], ["TopMetal1", 836.48, 1690.94], ["TopMetal1", 870.08, 1690.94], ["TopMetal1", 903.68, 1690.94], ["TopMetal1", 937.28, 1690.94], ["TopMetal1", 970.88, 1690.94], ["TopMetal1", 1004.48, 1690.94], ["TopMetal1", 1038.08, 1690.94]]
sources.VSS = [["TopMetal1", 20.08, 1690.94], ["TopMetal1", 53.68, 1690.94], ["TopMetal1", 87.28, 1690.94], ["TopMetal1", 120.88, 1690.94], ["TopMetal1", 154.48, 1690.94], ["TopMetal1", 188.08, 1690.94], ["TopMetal1", 221.68, 1690.94], ["TopMetal1", 255.28, 1690.94], ["TopMetal1", 288.88, 1690.94], ["TopMetal1", 322.48, 1690.94], ["TopMetal1", 356.08, 1690.94], ["TopMetal1", 389.68, 1690.94], ["TopMetal1", 423.28, 1690.94], ["TopMetal1", 456.88, 1690.94], ["TopMetal1", 490.48, 1690.94], ["TopMetal1", 524.08, 1690.94], ["TopMetal1", 557.68, 1690.94], ["TopMetal1", 591.28, 1690.94], ["TopMetal1", 624.88, 1690.94], ["TopMetal1", 658.48, 1690.94], ["TopMetal1", 692.08, 1690.94], ["TopMetal1", 725.68, 1690.94], ["TopMetal1", 759.28, 1690.94], ["TopMetal1", 792.88, 1690.94], ["TopMetal1", 826.48, 1690.94], ["TopMetal1", 860.08, 1690.94], ["TopMetal1", 893.68, 1690.94], ["TopMetal1", 927.28, 1690.94], ["TopMetal1", 960.88, 1690.94], ["TopMetal1", 994.48, 1690.94], ["TopMetal1", 1028.08, 1690.94]]
