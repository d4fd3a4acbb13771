# Tie high the enable of each port's root clock gates, in the top (g_port_gate) and in a partition (gen_slice_gate)
/^ *sg13g2_slgcp_1 \\g_port_gate\[[0-7]\]\.u_gate\.u_cell /s/\.GATE([^)]*)/.GATE(1'b1)/
/^ *sg13g2_slgcp_1 \\gen_slice_gate\[[01]\]\.u_gate\.u_cell /s/\.GATE([^)]*)/.GATE(1'b1)/
