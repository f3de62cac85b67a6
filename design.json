{
  "top": "mau",
  "files": [
    "rtl/mau_pkg.sv",
    "rtl/mau.sv",
    "rtl/mau_alu.sv",
    "rtl/mau_clock_gate.sv",
    "rtl/mau_config.sv",
    "rtl/mau_counter_lane.sv",
    "rtl/mau_crossbar.sv",
    "rtl/mau_hash.sv",
    "rtl/mau_input_buffer.sv",
    "rtl/mau_key_group.sv",
    "rtl/mau_load_register.sv",
    "rtl/mau_match_bank.sv",
    "rtl/mau_operand.sv",
    "rtl/mau_operand_group.sv",
    "rtl/mau_output_buffer.sv",
    "rtl/mau_pipeline.sv",
    "rtl/mau_read_group.sv",
    "rtl/mau_register_port.sv",
    "rtl/mau_reset_sync.sv",
    "rtl/mau_resolver.sv",
    "rtl/mau_scoreboard.sv",
    "rtl/mau_sram_256x64.sv",
    "rtl/mau_sram_64x256.sv",
    "rtl/mau_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mau_tb",
    "files": [
      "model/mau_model.sv",
      "tb/mau_bench_if.sv",
      "tb/mau_bench.sv",
      "tb/mau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=chaining",
      "+test=backpressure",
      "+test=register_traffic+drain_stall",
      "+test=core_reset+scan_shift",
      "+test=port_reset+port_reset_stall",
      "+test=reset_transfer",
      "+test=reset_start",
      "+test=table_fill+operand_crossbar",
      "+test=core_reset +minimum_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=port_reset +minimum_reset +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mau_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mau.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
