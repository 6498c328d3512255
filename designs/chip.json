{
  "top": "hawksbill_chip",
  "files": [
    "rtl/lane/dsm_lane_pkg.sv",
    "rtl/lane/lane_coef_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/lane_clocks.sv",
    "rtl/lane/hb1.sv",
    "rtl/lane/hb2.sv",
    "rtl/lane/sine_rom.sv",
    "rtl/lane/nco_mix.sv",
    "rtl/lane/cic.sv",
    "rtl/lane/upmix.sv",
    "rtl/lane/noise_shaper.sv",
    "rtl/lane/tx_pack.sv",
    "rtl/lane/dsm_lane.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/pad_in.sv",
    "rtl/common/pad_out.sv",
    "rtl/common/pad_vdd.sv",
    "rtl/common/pad_vss.sv",
    "rtl/common/pad_iovdd.sv",
    "rtl/common/pad_iovss.sv",
    "rtl/top/host_rx.sv",
    "rtl/top/carrier_gain.sv",
    "rtl/top/cfg_rx.sv",
    "rtl/top/cfg_bridge.sv",
    "rtl/top/reg_bus.sv",
    "rtl/top/chan_buf.sv",
    "rtl/top/clock_ctrl.sv",
    "rtl/top/hawksbill_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsm",
      "period_ns": 6.5,
      "target_ns": 6.51
    },
    {
      "port": "clk_host",
      "period_ns": 13.0,
      "target_ns": 13.02
    }
  ],
  "reset": {
    "port": "rst_dsm_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chip_tb",
    "files": [
      "tb/tx_checker.sv",
      "tb/chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_host",
      "+test=reset_dsm",
      "+test=reset_sweep",
      "+test=pointer_sweep",
      "+test=link_loss",
      "+test=disabled_lane",
      "+test=lane_restart",
      "+test=overload",
      "+test=slip",
      "+test=drift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
  "macros": [
    "bondpad_70x70",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dsm_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/floorplan.tcl",
    "sdc": [
      "constraints/chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
