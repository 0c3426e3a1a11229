{
  "top": "toulonet_pud",
  "files": [
    "build/eco/lane_enable/src/rtl/toulonet_pkg.sv",
    "build/eco/lane_enable/src/rtl/clock_gate.sv",
    "build/eco/lane_enable/src/rtl/clock_mux.sv",
    "build/eco/lane_enable/src/rtl/clock_buffer.sv",
    "build/eco/lane_enable/src/rtl/sync_bits.sv",
    "build/eco/lane_enable/src/rtl/reset_sync.sv",
    "build/eco/lane_enable/src/rtl/clock_reset.sv",
    "build/eco/lane_enable/src/rtl/lane_receiver.sv",
    "build/eco/lane_enable/src/rtl/lane_buffer.sv",
    "build/eco/lane_enable/src/rtl/lane_reader.sv",
    "build/eco/lane_enable/src/rtl/deskew.sv",
    "build/eco/lane_enable/src/rtl/candidate_builder.sv",
    "build/eco/lane_enable/src/rtl/sorting_network.sv",
    "build/eco/lane_enable/src/rtl/clusterer.sv",
    "build/eco/lane_enable/src/rtl/vertex_tap.sv",
    "build/eco/lane_enable/src/rtl/matcher.sv",
    "build/eco/lane_enable/src/rtl/trigger_output.sv",
    "build/eco/lane_enable/src/rtl/cluster_store.sv",
    "build/eco/lane_enable/src/rtl/readout.sv",
    "build/eco/lane_enable/src/rtl/tracker_pipeline.sv",
    "build/eco/lane_enable/src/rtl/axi_config.sv",
    "build/eco/lane_enable/src/rtl/toulonet_pud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0396,
      "target_ns": 1.0396
    },
    {
      "port": "clk_rx0",
      "period_ns": 3.1191,
      "target_ns": 3.1191
    },
    {
      "port": "clk_rx1",
      "period_ns": 3.1191,
      "target_ns": 3.1191
    },
    {
      "port": "clk_rx2",
      "period_ns": 3.1191,
      "target_ns": 3.1191
    },
    {
      "port": "clk_rx3",
      "period_ns": 3.1191,
      "target_ns": 3.1191
    },
    {
      "port": "clk_rx4",
      "period_ns": 3.1191,
      "target_ns": 3.1191
    },
    {
      "port": "clk_rx5",
      "period_ns": 3.1191,
      "target_ns": 3.1191
    },
    {
      "port": "clk_rx6",
      "period_ns": 3.1191,
      "target_ns": 3.1191
    },
    {
      "port": "clk_rx7",
      "period_ns": 3.1191,
      "target_ns": 3.1191
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toulonet_tb",
    "files": [
      "build/eco/lane_enable/src/tb/toulonet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=protons",
      "+test=faults",
      "+test=tracker +skew=0",
      "+test=tracker +skew=12",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_lane +seed=3",
      "+test=reset_all +seed=7",
      "+test=readout",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/lane_enable/src/model/toulonet_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_ports.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_crossing",
    "claimed": 24
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Clock domain crossing and reset synchronizers"
    ]
  }
}
