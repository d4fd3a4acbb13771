{
  "top": "frymburk_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_secded_check.sv",
    "rtl/rtr_sram_2p_256x32.sv",
    "rtl/rtr_dest_table.sv",
    "rtl/rtr_in_port.sv",
    "rtl/rtr_out_port.sv",
    "rtl/rtr_bist_collar.sv",
    "rtl/rtr_pair_regs.sv",
    "rtl/rtr_port_pair.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_sw_alloc.sv",
    "rtl/rtr_alloc_ctrl.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_axil_slave.sv",
    "rtl/rtr_csr.sv",
    "rtl/rtr_bist_ctrl.sv",
    "rtl/frymburk_rtr.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "axi_clk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frymburk_rtr_tb",
    "files": [
      "model/rtr_ref_model.sv",
      "tb/rtr_tb_pkg.sv",
      "tb/frymburk_rtr_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=two_ports +seed=2",
      "+test=idle +seed=3",
      "+test=contention +seed=4",
      "+test=backpressure +seed=5",
      "+test=errors +seed=6",
      "+test=lockstep +seed=7",
      "+test=resets +seed=8",
      "+test=dead_upstream,bist_open_packet,short_resets,discarded_head +seed=11,12,13,14",
      "+test=bist +seed=9",
      "+test=cg_override +seed=10",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtr_ref_model.sv",
  "macros": [
    {
      "name": "RM_IHPSG13_2P_256x32_c2_bm_bist"
    },
    {
      "name": "rtr_port_pair"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/frymburk_rtr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
