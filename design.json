{
  "top": "noc_fabric",
  "files": [
    "rtl/lib/noc_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/xy_route.sv",
    "rtl/tile/tile_pkg.sv",
    "rtl/tile/credit_counter.sv",
    "rtl/tile/display_stage.sv",
    "rtl/tile/input_port.sv",
    "rtl/tile/lookahead_route.sv",
    "rtl/tile/output_port.sv",
    "rtl/tile/round_robin_arbiter.sv",
    "rtl/tile/router_tile.sv",
    "rtl/tile/sleep_controller.sv",
    "rtl/tile/switch_allocator.sv",
    "rtl/tile/vc_buffer.sv",
    "rtl/fabric/activity_counters.sv",
    "rtl/fabric/axi_slave.sv",
    "rtl/fabric/display_input.sv",
    "rtl/fabric/local_retime.sv",
    "rtl/fabric/noc_fabric.sv",
    "rtl/fabric/router_counters.sv",
    "rtl/fabric/router_sideband.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "noc_fabric_tb",
    "files": [
      "tb/noc_tb_pkg.sv",
      "tb/local_agent.sv",
      "tb/flit_scoreboard.sv",
      "tb/display_agent.sv",
      "tb/axi_lite_master.sv",
      "tb/noc_fabric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=uniform",
      "+test=latency",
      "+test=stream",
      "+test=wake",
      "+test=config",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=pulse",
      "+test=idle",
      "+test=half",
      "+test=workload",
      "+test=counter_events"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/noc_model.py",
  "macros": [
    "router_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/noc_fabric/config.mk",
    "sdc": [
      "constraints/noc_fabric.func.sdc",
      "constraints/noc_fabric.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
