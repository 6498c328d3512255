{
  "top": "dsm_lane",
  "files": [
    "build/invert/rtl/lane/dsm_lane_pkg.sv",
    "build/invert/rtl/lane/lane_coef_pkg.sv",
    "build/invert/rtl/common/clock_gate.sv",
    "build/invert/rtl/common/sync_bit.sv",
    "build/invert/rtl/common/reset_mux.sv",
    "build/invert/rtl/common/reset_sync.sv",
    "build/invert/rtl/common/sram_1p_256x32.sv",
    "build/invert/rtl/lane/lane_regs.sv",
    "build/invert/rtl/lane/lane_clocks.sv",
    "build/invert/rtl/lane/hb1.sv",
    "build/invert/rtl/lane/hb2.sv",
    "build/invert/rtl/lane/sine_rom.sv",
    "build/invert/rtl/lane/nco_mix.sv",
    "build/invert/rtl/lane/cic.sv",
    "build/invert/rtl/lane/upmix.sv",
    "build/invert/rtl/lane/noise_shaper.sv",
    "build/invert/rtl/lane/tx_pack.sv",
    "build/invert/rtl/lane/dsm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsm",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chip_tb",
    "files": [
      "build/invert/rtl/common/clock_mux.sv",
      "build/invert/rtl/common/sram_2p_256x32.sv",
      "build/invert/rtl/common/pad_in.sv",
      "build/invert/rtl/common/pad_out.sv",
      "build/invert/rtl/common/pad_vdd.sv",
      "build/invert/rtl/common/pad_vss.sv",
      "build/invert/rtl/common/pad_iovdd.sv",
      "build/invert/rtl/common/pad_iovss.sv",
      "build/invert/rtl/top/host_rx.sv",
      "build/invert/rtl/top/carrier_gain.sv",
      "build/invert/rtl/top/cfg_rx.sv",
      "build/invert/rtl/top/cfg_bridge.sv",
      "build/invert/rtl/top/reg_bus.sv",
      "build/invert/rtl/top/chan_buf.sv",
      "build/invert/rtl/top/clock_ctrl.sv",
      "build/invert/rtl/top/hawksbill_chip.sv",
      "build/invert/tb/tx_checker.sv",
      "build/invert/tb/chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/invert/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "spec": "build/invert/doc/datapath.rst",
  "model": "build/invert/model/lane.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/lane_func.sdc"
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
