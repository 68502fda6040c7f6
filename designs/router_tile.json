{
  "top": "router_tile",
  "files": [
    "rtl/common/noc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/route_table.sv",
    "rtl/tile/input_port.sv",
    "rtl/tile/vc_switch_allocator.sv",
    "rtl/tile/crossbar.sv",
    "rtl/tile/output_port.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/router_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "navelwort_slice_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/top/sram_256x64.sv",
      "rtl/top/boundary_gateway.sv",
      "rtl/top/axi_lite_slave.sv",
      "rtl/top/config_bus.sv",
      "rtl/top/clock_gate_control.sv",
      "rtl/top/navelwort_slice.sv",
      "tb/bench_common_pkg.sv",
      "model/slice_model_pkg.sv",
      "tb/link_agent_pkg.sv",
      "tb/slice_scoreboard_pkg.sv",
      "tb/slice_environment_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/navelwort_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_tenant",
      "+test=partial",
      "+test=idle",
      "+test=latency",
      "+test=config",
      "+test=drops",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=contention",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.gen_tile[3].u_tile"
  },
  "spec": "doc/interface.rst",
  "model": "model/slice_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/router_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
