{
  "top": "gabbro_mrp",
  "files": [
    "rtl/gabbro_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_unit.sv",
    "rtl/crc32_next.sv",
    "rtl/descriptor_fifo.sv",
    "rtl/egress_queue.sv",
    "rtl/fdb.sv",
    "rtl/fdb_way_match.sv",
    "rtl/forward_engine.sv",
    "rtl/frame_buffer.sv",
    "rtl/fwd_arbiter.sv",
    "rtl/gabbro_mrp.sv",
    "rtl/mac_receive.sv",
    "rtl/mac_transmit.sv",
    "rtl/mii_mac.sv",
    "rtl/mrp_frame_builder.sv",
    "rtl/mrp_frame_parser.sv",
    "rtl/port_bridge.sv",
    "rtl/register_file.sv",
    "rtl/reset_unit.sv",
    "rtl/ring_manager.sv",
    "rtl/rmii_mac.sv",
    "rtl/sram_dp_1024x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/statistics.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gabbro_mrp_tb",
    "files": [
      "tb/frame_pkg.sv",
      "model/switch_model.sv",
      "tb/apb_master.sv",
      "tb/line_port.sv",
      "tb/gabbro_mrp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=flush",
      "+test=database",
      "+test=manager",
      "+test=errors",
      "+test=overload",
      "+test=resets",
      "+test=resets +seed=5 +each_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=apb +seed=3 +verilator+rand+reset+1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/switch_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
