{
  "top": "bmrx_lane",
  "files": [
    "rtl/common/bmrx_sync2.v",
    "rtl/common/bmrx_clock_gate_lvt.v",
    "rtl/common/ring_stage.v",
    "rtl/common/cfg_crossing.v",
    "rtl/common/status_crossing.v",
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
    "rtl/lane/lane_training_gen.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bmrx_lane_tb",
    "files": [
      "tb/bmrx_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=bursts",
      "+test=window_edges",
      "+test=missed_preamble",
      "+test=early_end",
      "+test=min_gap",
      "+test=settings",
      "+test=reset_dsp",
      "+test=reset_ring",
      "+test=ring",
      "+test=exact",
      "+test=late_arrival",
      "+test=late_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bmrx_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
