{
  "top": "tenorite_cpf",
  "files": [
    "rtl/cpf_pkg.sv",
    "rtl/cpf_sync.sv",
    "rtl/cpf_reset_sync.sv",
    "rtl/cpf_clock_gate.sv",
    "rtl/cpf_bank_ram.sv",
    "rtl/cpf_cand_ram.sv",
    "rtl/cpf_sector_writer.sv",
    "rtl/cpf_vertex_table.sv",
    "rtl/cpf_event_ctrl.sv",
    "rtl/cpf_file_loader.sv",
    "rtl/cpf_pair_scheduler.sv",
    "rtl/cpf_track_file.sv",
    "rtl/cpf_stage_delay.sv",
    "rtl/cpf_sincos.sv",
    "rtl/cpf_lane_circle.sv",
    "rtl/cpf_lane_tangency.sv",
    "rtl/cpf_lane_rsqrt.sv",
    "rtl/cpf_lane_point.sv",
    "rtl/cpf_lane_momentum.sv",
    "rtl/cpf_pair_lane.sv",
    "rtl/cpf_point_match.sv",
    "rtl/cpf_pointing.sv",
    "rtl/cpf_cand_merge.sv",
    "rtl/cpf_cand_buffer.sv",
    "rtl/cpf_reg_port.sv",
    "rtl/cpf_reg_block.sv",
    "rtl/tenorite_cpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tenorite_cpf_tb",
    "files": [
      "tb/tenorite_cpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=clustered",
      "+test=allpass",
      "+test=allpass_stall +seed=3",
      "+test=drops +seed=5",
      "+test=cuts",
      "+test=regs",
      "+test=core_reset +seed=7",
      "+test=cfg_reset +seed=11",
      "+test=min_resets +seed=13",
      "+test=min_resets +seed=29"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lee et al., A Design Method for Heterogeneous Adders, ICESS 2007"
    ]
  }
}