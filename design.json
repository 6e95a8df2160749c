{
  "top": "asq_top",
  "files": [
    "rtl/asq_lane_pkg.sv",
    "rtl/asq_lane.sv",
    "rtl/asq_lane_bank_arbiter.sv",
    "rtl/asq_lane_bitmap_fetch.sv",
    "rtl/asq_lane_fifo.sv",
    "rtl/asq_lane_lookahead.sv",
    "rtl/asq_lane_packer.sv",
    "rtl/asq_lane_refill.sv",
    "rtl/asq_lane_register.sv",
    "rtl/asq_lane_transfer.sv",
    "rtl/asq_lane_write_queue.sv",
    "rtl/asq_sram_256x128.sv",
    "rtl/asq_sram_256x64.sv",
    "rtl/asq_clock_gate.sv",
    "rtl/asq_clamp.sv",
    "rtl/asq_config_regs.sv",
    "rtl/asq_neighbor_stage.sv",
    "rtl/asq_reset_sync.sv",
    "rtl/asq_ring_node.sv",
    "rtl/asq_sram_64x256.sv",
    "rtl/asq_sync.sv",
    "rtl/asq_top.sv",
    "rtl/asq_top_axi_master.sv",
    "rtl/asq_top_consumer_port.sv",
    "rtl/asq_top_fifo.sv",
    "rtl/asq_top_lane_fifo.sv",
    "rtl/asq_top_read_assembly.sv",
    "rtl/asq_top_request_queue.sv",
    "rtl/asq_top_tile_manager.sv",
    "rtl/asq_top_transfer.sv",
    "rtl/asq_top_write_dist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asq_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=lanes_off",
      "+test=lanes_off +seed=3",
      "+test=spill",
      "+test=short_tiles",
      "+test=bytes",
      "+test=axi_errors",
      "+test=ring",
      "+test=iso_phase",
      "+test=order",
      "+test=half_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asq_model.py",
  "macros": [
    "asq_lane",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/asq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sparse_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
