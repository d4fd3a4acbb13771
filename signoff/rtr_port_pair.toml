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

# The GDS carries the fill that the GDS step adds, so the kit's density rules apply
[decks]
density = true

# Written by flow/power_sources.py from the routed partition
[power]
sources.VDD = [["TopMetal1", 44.40, 1690.94], ["TopMetal1", 78.00, 1690.94], ["TopMetal1", 111.60, 1690.94], ["TopMetal1", 145.20, 1690.94], ["TopMetal1", 178.80, 1690.94], ["TopMetal1", 212.40, 1690.94], ["TopMetal1", 246.00, 1690.94], ["TopMetal1", 279.60, 1690.94], ["TopMetal1", 313.20, 1690.94], ["TopMetal1", 346.80, 1690.94], ["TopMetal1", 380.40, 1690.94], ["TopMetal1", 414.00, 1690.94], ["TopMetal1", 447.60, 1690.94], ["TopMetal1", 481.20, 1690.94], ["TopMetal1", 514.80, 1690.94], ["TopMetal1", 548.40, 1690.94], ["TopMetal1", 582.00, 1690.94], ["TopMetal1", 615.60, 1690.94], ["TopMetal1", 649.20, 1690.94], ["TopMetal1", 682.80, 1690.94], ["TopMetal1", 716.40, 1690.94], ["TopMetal1", 750.00, 1690.94], ["TopMetal1", 783.60, 1690.94], ["TopMetal1", 817.20, 1690.94], ["TopMetal1", 850.80, 1690.94], ["TopMetal1", 884.40, 1690.94], ["TopMetal1", 918.00, 1690.94], ["TopMetal1", 951.60, 1690.94], ["TopMetal1", 985.20, 1690.94], ["TopMetal1", 1018.80, 1690.94], ["TopMetal1", 1052.40, 1690.94]]
sources.VSS = [["TopMetal1", 27.60, 1690.94], ["TopMetal1", 61.20, 1690.94], ["TopMetal1", 94.80, 1690.94], ["TopMetal1", 128.40, 1690.94], ["TopMetal1", 162.00, 1690.94], ["TopMetal1", 195.60, 1690.94], ["TopMetal1", 229.20, 1690.94], ["TopMetal1", 262.80, 1690.94], ["TopMetal1", 296.40, 1690.94], ["TopMetal1", 330.00, 1690.94], ["TopMetal1", 363.60, 1690.94], ["TopMetal1", 397.20, 1690.94], ["TopMetal1", 430.80, 1690.94], ["TopMetal1", 464.40, 1690.94], ["TopMetal1", 498.00, 1690.94], ["TopMetal1", 531.60, 1690.94], ["TopMetal1", 565.20, 1690.94], ["TopMetal1", 598.80, 1690.94], ["TopMetal1", 632.40, 1690.94], ["TopMetal1", 666.00, 1690.94], ["TopMetal1", 699.60, 1690.94], ["TopMetal1", 733.20, 1690.94], ["TopMetal1", 766.80, 1690.94], ["TopMetal1", 800.40, 1690.94], ["TopMetal1", 834.00, 1690.94], ["TopMetal1", 867.60, 1690.94], ["TopMetal1", 901.20, 1690.94], ["TopMetal1", 934.80, 1690.94], ["TopMetal1", 968.40, 1690.94], ["TopMetal1", 1002.00, 1690.94], ["TopMetal1", 1035.60, 1690.94]]
