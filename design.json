{
  "top": "gmp_port",
  "files": [
    "rtl/gmp_pkg.sv",
    "rtl/tx_state_pkg.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/state_ram.sv",
    "rtl/lib/store_ram.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/clock_reset.sv",
    "rtl/cm_decision.sv",
    "rtl/config_regs.sv",
    "rtl/gmp_port.sv",
    "rtl/impairment.sv",
    "rtl/justification_decode.sv",
    "rtl/pointer_sync.sv",
    "rtl/receive_side.sv",
    "rtl/rx_access.sv",
    "rtl/rx_counters.sv",
    "rtl/rx_delay.sv",
    "rtl/rx_distributor.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_map.sv",
    "rtl/rx_sequencer.sv",
    "rtl/store_read.sv",
    "rtl/store_write.sv",
    "rtl/transmit_side.sv",
    "rtl/tx_cadence.sv",
    "rtl/tx_distributor.sv",
    "rtl/tx_lane.sv",
    "rtl/tx_map.sv",
    "rtl/tx_position.sv",
    "rtl/tx_read_pointer.sv",
    "rtl/tx_state_control.sv",
    "rtl/write_pointer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "clk_rx",
      "period_ns": 0.7091,
      "target_ns": 0.7091
    },
    {
      "port": "clk_scan",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_tx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gmp_port_tb",
    "files": [
      "model/gmp_model_pkg.sv",
      "tb/gmp_bench_pkg.sv",
      "tb/gmp_axi_master.sv",
      "tb/gmp_rx_driver.sv",
      "tb/gmp_tx_monitor.sv",
      "tb/gmp_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "seconds": 80,
    "plusargs": [
      "+test=workload+overflow+impairments+crc_errors",
      "+test=maps+map_change+late_commit",
      "+test=alignment+registers+staging",
      "+test=drift+late_start_cm",
      "+test=resets_minimum+resets_alone +verilator+rand+reset+2",
      "+test=startup +rx_ppm=100 +marker_period=32667",
      "+test=startup +rx_ppm=-100 +whole_first",
      "+test=identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs+reset_loss",
      "+test=held_cnd_freeze",
      "+test=rx_jc_map_change",
      "+test=back_to_back_commit",
      "+test=reset_startup"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gmp_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "models/fakeram7_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gmp_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbps",
    "claimed": 451.2
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Transcendental Functions with Stochastic Logic (low-discrepancy generator only)"
    ]
  }
}
