{
  "top": "hawksbill_chip",
  "files": [
    "build/idle/rtl/lane/dsm_lane_pkg.sv",
    "build/idle/rtl/lane/lane_coef_pkg.sv",
    "build/idle/rtl/common/clock_gate.sv",
    "build/idle/rtl/common/sync_bit.sv",
    "build/idle/rtl/common/reset_mux.sv",
    "build/idle/rtl/common/reset_sync.sv",
    "build/idle/rtl/common/sram_1p_256x32.sv",
    "build/idle/rtl/lane/lane_regs.sv",
    "build/idle/rtl/lane/lane_clocks.sv",
    "build/idle/rtl/lane/hb1.sv",
    "build/idle/rtl/lane/hb2.sv",
    "build/idle/rtl/lane/sine_rom.sv",
    "build/idle/rtl/lane/nco_mix.sv",
    "build/idle/rtl/lane/cic.sv",
    "build/idle/rtl/lane/upmix.sv",
    "build/idle/rtl/lane/noise_shaper.sv",
    "build/idle/rtl/lane/tx_pack.sv",
    "build/idle/rtl/lane/dsm_lane.sv",
    "build/idle/rtl/common/clock_mux.sv",
    "build/idle/rtl/common/sram_2p_256x32.sv",
    "build/idle/rtl/common/pad_in.sv",
    "build/idle/rtl/common/pad_out.sv",
    "build/idle/rtl/common/pad_vdd.sv",
    "build/idle/rtl/common/pad_vss.sv",
    "build/idle/rtl/common/pad_iovdd.sv",
    "build/idle/rtl/common/pad_iovss.sv",
    "build/idle/rtl/top/host_rx.sv",
    "build/idle/rtl/top/carrier_gain.sv",
    "build/idle/rtl/top/cfg_rx.sv",
    "build/idle/rtl/top/cfg_bridge.sv",
    "build/idle/rtl/top/reg_bus.sv",
    "build/idle/rtl/top/chan_buf.sv",
    "build/idle/rtl/top/clock_ctrl.sv",
    "build/idle/rtl/top/hawksbill_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsm",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_host",
      "period_ns": 16.276,
      "target_ns": 16.276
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
      "build/idle/tb/tx_checker.sv",
      "build/idle/tb/chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/idle/tests/cases"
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
  "spec": "build/idle/doc/interface.rst",
  "model": "build/idle/model/lane.py",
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
