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
