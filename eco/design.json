{
  "top": "gmp_port",
  "files": [
    "build/eco/source/rtl/gmp_pkg.sv",
    "build/eco/source/rtl/tx_state_pkg.sv",
    "build/eco/source/rtl/lib/clock_mux.sv",
    "build/eco/source/rtl/lib/reset_sync.sv",
    "build/eco/source/rtl/lib/state_ram.sv",
    "build/eco/source/rtl/lib/store_ram.sv",
    "build/eco/source/rtl/lib/sync_cell.sv",
    "build/eco/source/rtl/clock_reset.sv",
    "build/eco/source/rtl/cm_decision.sv",
    "build/eco/source/rtl/config_regs.sv",
    "build/eco/source/rtl/gmp_port.sv",
    "build/eco/source/rtl/impairment.sv",
    "build/eco/source/rtl/justification_decode.sv",
    "build/eco/source/rtl/pointer_sync.sv",
    "build/eco/source/rtl/receive_side.sv",
    "build/eco/source/rtl/rx_access.sv",
    "build/eco/source/rtl/rx_counters.sv",
    "build/eco/source/rtl/rx_delay.sv",
    "build/eco/source/rtl/rx_distributor.sv",
    "build/eco/source/rtl/rx_lane.sv",
    "build/eco/source/rtl/rx_map.sv",
    "build/eco/source/rtl/rx_sequencer.sv",
    "build/eco/source/rtl/store_read.sv",
    "build/eco/source/rtl/store_write.sv",
    "build/eco/source/rtl/transmit_side.sv",
    "build/eco/source/rtl/tx_cadence.sv",
    "build/eco/source/rtl/tx_distributor.sv",
    "build/eco/source/rtl/tx_lane.sv",
    "build/eco/source/rtl/tx_map.sv",
    "build/eco/source/rtl/tx_position.sv",
    "build/eco/source/rtl/tx_read_pointer.sv",
    "build/eco/source/rtl/tx_state_control.sv",
    "build/eco/source/rtl/write_pointer.sv"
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
      "build/eco/source/model/gmp_model_pkg.sv",
      "build/eco/source/tb/gmp_bench_pkg.sv",
      "build/eco/source/tb/gmp_axi_master.sv",
      "build/eco/source/tb/gmp_rx_driver.sv",
      "build/eco/source/tb/gmp_tx_monitor.sv",
      "build/eco/source/tb/gmp_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "seconds": 80,
    "plusargs": [
      "+test=workload+overflow+impairments+crc_errors",
      "+test=maps+map_change+late_commit",
      "+test=alignment+registers+staging",
      "+test=drift",
      "+test=resets_minimum+resets_alone +verilator+rand+reset+2",
      "+test=startup +rx_ppm=100 +marker_period=32667",
      "+test=startup +rx_ppm=-100 +whole_first",
      "+test=identity+side_reset_slverr+marker_pairs+alarm_pairs+misalignment_pairs",
      "+test=reset_loss",
      "+test=held_cnd_freeze",
      "+test=rx_jc_map_change",
      "+test=back_to_back_commit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/source/model/gmp_model_pkg.sv",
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
