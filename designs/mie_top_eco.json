{
  "top": "mie_top",
  "files": [
    "build/eco/rtl/common/mie_ascon_round.v",
    "build/eco/rtl/common/mie_clock_gate.v",
    "build/eco/rtl/common/mie_clock_mux.v",
    "build/eco/rtl/common/mie_sram_256x128.v",
    "build/eco/rtl/common/mie_sram_64x256.v",
    "build/eco/rtl/common/mie_sync.v",
    "build/eco/rtl/slice/mie_slice.v",
    "build/eco/rtl/slice/mie_slice_finish.v",
    "build/eco/rtl/slice/mie_slice_ring.v",
    "build/eco/rtl/slice/mie_slice_round_unit.v",
    "build/eco/rtl/slice/mie_slice_store.v",
    "build/eco/rtl/slice/mie_slice_table.v",
    "build/eco/rtl/version/mie_version.v",
    "build/eco/rtl/version/mie_version_replacement.v",
    "build/eco/rtl/version/mie_version_spill_queue.v",
    "build/eco/rtl/version/mie_version_store.v",
    "build/eco/rtl/version/mie_version_walker.v",
    "build/eco/rtl/top/mie_top.v",
    "build/eco/rtl/top/mie_top_clocks.v",
    "build/eco/rtl/top/mie_top_control.v",
    "build/eco/rtl/top/mie_top_dealer.v",
    "build/eco/rtl/top/mie_top_intake.v",
    "build/eco/rtl/top/mie_top_merge.v",
    "build/eco/rtl/top/mie_top_regs.v",
    "build/eco/rtl/top/mie_top_table_port.v",
    "build/eco/rtl/top/mie_top_xbar_stage.v"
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
      "build/eco/tb/mie_tb_pkg.sv",
      "build/eco/tb/mie_axi_master.sv",
      "build/eco/tb/mie_mc_agent.sv",
      "build/eco/tb/mie_table_memory.sv",
      "build/eco/tb/mie_xbar_checker.sv",
      "build/eco/tb/mie_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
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
