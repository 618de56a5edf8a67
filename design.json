{
  "top": "gonbad_adr",
  "files": [
    "rtl/adr_sync2.sv",
    "rtl/adr_rst_sync.sv",
    "rtl/adr_reset_seen.sv",
    "rtl/adr_clkgate.sv",
    "rtl/adr_bank.sv",
    "rtl/adr_tbank.sv",
    "rtl/adr_pbuf.sv",
    "rtl/adr_passthru.sv",
    "rtl/adr_cdc_handshake.sv",
    "rtl/adr_cdc.sv",
    "rtl/adr_ahb.sv",
    "rtl/adr_ctrl.sv",
    "rtl/adr_ingest.sv",
    "rtl/adr_colproj.sv",
    "rtl/adr_period_mac.sv",
    "rtl/adr_period_projection.sv",
    "rtl/adr_period.sv",
    "rtl/adr_corrseq.sv",
    "rtl/adr_network.sv",
    "rtl/adr_lane.sv",
    "rtl/adr_score_mul.sv",
    "rtl/adr_score.sv",
    "rtl/adr_diff_stream.sv",
    "rtl/adr_diff_top8.sv",
    "rtl/adr_diff.sv",
    "rtl/adr_result.sv",
    "rtl/gonbad_adr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gonbad_adr_tb",
    "files": [
      "tb/gonbad_adr_tb_pkg.sv",
      "tb/gonbad_adr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cases +part=0 +parts=3 +seed=11",
      "+test=cases +part=1 +parts=3 +seed=12",
      "+test=cases +part=2 +parts=3 +seed=13",
      "+test=ahb +seed=21",
      "+test=framing +seed=31",
      "+test=stall +seed=41",
      "+test=stream_reset +seed=51",
      "+test=domain_reset +seed=61",
      "+test=enable_reset +seed=71",
      "+test=error_count +seed=81",
      "+test=fabric_reset_enable +seed=91"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gonbad_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
