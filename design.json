{
  "top": "mie_top",
  "files": [
    "rtl/common/mie_ascon_round.v",
    "rtl/common/mie_clock_gate.v",
    "rtl/common/mie_clock_mux.v",
    "rtl/common/mie_sram_256x128.v",
    "rtl/common/mie_sram_64x256.v",
    "rtl/common/mie_sync.v",
    "rtl/slice/mie_slice.v",
    "rtl/slice/mie_slice_finish.v",
    "rtl/slice/mie_slice_ring.v",
    "rtl/slice/mie_slice_round_unit.v",
    "rtl/slice/mie_slice_store.v",
    "rtl/slice/mie_slice_table.v",
    "rtl/version/mie_version.v",
    "rtl/version/mie_version_replacement.v",
    "rtl/version/mie_version_spill_queue.v",
    "rtl/version/mie_version_store.v",
    "rtl/version/mie_version_walker.v",
    "rtl/top/mie_top.v",
    "rtl/top/mie_top_clocks.v",
    "rtl/top/mie_top_control.v",
    "rtl/top/mie_top_dealer.v",
    "rtl/top/mie_top_intake.v",
    "rtl/top/mie_top_merge.v",
    "rtl/top/mie_top_regs.v",
    "rtl/top/mie_top_table_port.v",
    "rtl/top/mie_top_xbar_stage.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "xbar_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "xbar_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mie_tb",
    "files": [
      "tb/mie_tb_pkg.sv",
      "tb/mie_axi_master.sv",
      "tb/mie_mc_agent.sv",
      "tb/mie_table_memory.sv",
      "tb/mie_xbar_checker.sv",
      "tb/mie_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=basic",
      "+test=directed",
      "+test=evict",
      "+test=tamper_fill",
      "+test=tamper_spill",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=xbar_reset +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12
  },
  "spec": "doc/specification.rst",
  "model": "model/mie_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "mie_slice",
    "mie_version"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mie_top/config.mk",
    "sdc": [
      "constraints/mie_top.func.sdc"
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
