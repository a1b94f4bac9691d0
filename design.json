{
  "top": "heron_bmrx",
  "files": [
    "rtl/common/bmrx_sync2.v",
    "rtl/common/bmrx_reset_sync.v",
    "rtl/common/bmrx_clock_mux.v",
    "rtl/common/bmrx_clock_gate.v",
    "rtl/common/bmrx_clock_gate_lvt.v",
    "rtl/common/bmrx_sram_256x128.v",
    "rtl/common/ring_stage.v",
    "rtl/common/cfg_crossing.v",
    "rtl/common/status_crossing.v",
    "rtl/common/access_crossing.v",
    "rtl/lane/bmrx_lane.v",
    "rtl/lane/lane_acq_correlator.v",
    "rtl/lane/lane_acq_delay_line.v",
    "rtl/lane/lane_acq_frequency.v",
    "rtl/lane/lane_acq_peak.v",
    "rtl/lane/lane_acq_polarization.v",
    "rtl/lane/lane_acquisition.v",
    "rtl/lane/lane_backend.v",
    "rtl/lane/lane_be_phasor.v",
    "rtl/lane/lane_burst_ctrl.v",
    "rtl/lane/lane_carrier.v",
    "rtl/lane/lane_derotator.v",
    "rtl/lane/lane_equalizer.v",
    "rtl/lane/lane_fe_rotator.v",
    "rtl/lane/lane_input.v",
    "rtl/lane/lane_lms.v",
    "rtl/lane/lane_output.v",
    "rtl/lane/lane_ring_node.v",
    "rtl/lane/lane_slicer.v",
    "rtl/lane/lane_training_gen.v",
    "rtl/top/heron_bmrx.v",
    "rtl/top/top_access_stage.v",
    "rtl/top/top_clock_control.v",
    "rtl/top/top_event_pipe.v",
    "rtl/top/top_grant_decoder.v",
    "rtl/top/top_grant_ingress.v",
    "rtl/top/top_leaf_store.v",
    "rtl/top/top_output_regs.v",
    "rtl/top/top_reset_ctrl.v",
    "rtl/top/top_ring_node.v",
    "rtl/top/top_ring_return.v",
    "rtl/top/top_scheduler.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mac_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmrx_tb",
    "files": [
      "tb/bmrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=reset_dsp",
      "+test=reset_mac",
      "+test=reset_ring",
      "+test=grants",
      "+test=ring",
      "+test=same_leaf",
      "+test=min_gap",
      "+test=single_burst",
      "+test=late_burst",
      "+test=cfg_race",
      "+test=exact"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x128",
    "bmrx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/heron_bmrx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
