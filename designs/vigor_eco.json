{
  "top": "vigor",
  "files": [
    "build/eco/src/rtl/vigor_pkg.sv",
    "build/eco/src/rtl/vigor.sv",
    "build/eco/src/rtl/vigor_bank.sv",
    "build/eco/src/rtl/vigor_clock_gate.sv",
    "build/eco/src/rtl/vigor_clock_mux.sv",
    "build/eco/src/rtl/vigor_cordic.sv",
    "build/eco/src/rtl/vigor_crossbar.sv",
    "build/eco/src/rtl/vigor_deskew.sv",
    "build/eco/src/rtl/vigor_lane.sv",
    "build/eco/src/rtl/vigor_lane_buffer.sv",
    "build/eco/src/rtl/vigor_lane_decode.sv",
    "build/eco/src/rtl/vigor_lane_finder.sv",
    "build/eco/src/rtl/vigor_lane_mapper.sv",
    "build/eco/src/rtl/vigor_pose.sv",
    "build/eco/src/rtl/vigor_readout.sv",
    "build/eco/src/rtl/vigor_reg_bridge.sv",
    "build/eco/src/rtl/vigor_regs.sv",
    "build/eco/src/rtl/vigor_reset_sync.sv",
    "build/eco/src/rtl/vigor_sram_1p.sv",
    "build/eco/src/rtl/vigor_sram_2p.sv",
    "build/eco/src/rtl/vigor_sync.sv",
    "build/eco/src/rtl/vigor_sync_no_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "lane_clk0",
      "period_ns": 39.988,
      "target_ns": 39.988
    },
    {
      "port": "lane_clk1",
      "period_ns": 39.988,
      "target_ns": 39.988
    },
    {
      "port": "lane_clk2",
      "period_ns": 39.988,
      "target_ns": 39.988
    },
    {
      "port": "lane_clk3",
      "period_ns": 39.988,
      "target_ns": 39.988
    },
    {
      "port": "reg_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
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
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vigor_tb",
    "files": [
      "build/eco/src/tb/vigor_tb_lane.sv",
      "build/eco/src/tb/vigor_tb_regs.sv",
      "build/eco/src/tb/vigor_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=rotated +cases=build/eco/src/tests/cases",
      "+test=weights +cases=build/eco/src/tests/cases",
      "+test=pose_step +cases=build/eco/src/tests/cases",
      "+test=gyro +cases=build/eco/src/tests/cases",
      "+test=sof +cases=build/eco/src/tests/cases",
      "+test=readout +cases=build/eco/src/tests/cases",
      "+test=banks +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=reset_min +cases=build/eco/src/tests/cases +verilator+rand+reset+2",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=lanes +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vigor_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "vigor_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vigor/eco.tcl",
    "sdc": [
      "constraints/vigor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_rate_fps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}