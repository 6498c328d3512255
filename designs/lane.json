{
  "top": "dsm_lane",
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
    "rtl/lane/dsm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsm",
      "period_ns": 6.5,
      "target_ns": 6.51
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
      "rtl/top/hawksbill_chip.sv",
      "tb/tx_checker.sv",
      "tb/chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "spec": "doc/datapath.rst",
  "model": "model/lane.py",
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
