{
  "top": "vigor_lane",
  "files": [
    "rtl/vigor_pkg.sv",
    "rtl/vigor_sync.sv",
    "rtl/vigor_sync_no_reset.sv",
    "rtl/vigor_reset_sync.sv",
    "rtl/vigor_clock_mux.sv",
    "rtl/vigor_clock_gate.sv",
    "rtl/vigor_sram_2p.sv",
    "rtl/vigor_lane_decode.sv",
    "rtl/vigor_lane_buffer.sv",
    "rtl/vigor_lane_finder.sv",
    "rtl/vigor_lane_mapper.sv",
    "rtl/vigor_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "lane_clk",
      "period_ns": 39.988,
      "target_ns": 39.988
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vigor_tb",
    "files": [
      "rtl/vigor.sv",
      "rtl/vigor_bank.sv",
      "rtl/vigor_cordic.sv",
      "rtl/vigor_crossbar.sv",
      "rtl/vigor_deskew.sv",
      "rtl/vigor_pose.sv",
      "rtl/vigor_readout.sv",
      "rtl/vigor_reg_bridge.sv",
      "rtl/vigor_regs.sv",
      "rtl/vigor_sram_1p.sv",
      "build/bench/tb/vigor_tb_lane.sv",
      "build/bench/tb/vigor_tb_regs.sv",
      "build/bench/tb/vigor_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +cases=build/bench/tests/cases",
      "+test=rotated +cases=build/bench/tests/cases",
      "+test=weights +cases=build/bench/tests/cases",
      "+test=pose_step +cases=build/bench/tests/cases",
      "+test=gyro +cases=build/bench/tests/cases",
      "+test=sof +cases=build/bench/tests/cases",
      "+test=readout +cases=build/bench/tests/cases",
      "+test=banks +cases=build/bench/tests/cases",
      "+test=resets +cases=build/bench/tests/cases",
      "+test=reset_min +cases=build/bench/tests/cases +verilator+rand+reset+2",
      "+test=registers +cases=build/bench/tests/cases",
      "+test=lanes +cases=build/bench/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vigor_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vigor_lane/setup.tcl",
    "sdc": [
      "constraints/vigor_lane.func.sdc"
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