{
  "top": "router_tile",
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
    "rtl/tile/vc_buffer.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "router_tile_tb",
    "files": [
      "tb/router_tile_tb.sv"
    ],
    "inc": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=straps",
      "+test=south",
      "+test=bypass",
      "+test=sleep",
      "+test=gate",
      "+test=reset",
      "+test=credits",
      "+test=workload",
      "+test=idle",
      "+test=half"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/noc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/router_tile/config.mk",
    "sdc": [
      "constraints/router_tile.func.sdc",
      "constraints/router_tile.shift.sdc"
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
