{
  "top": "nairn_lane",
  "files": [
    "rtl/nairn_pkg.sv",
    "rtl/common/nairn_clock_gate.sv",
    "rtl/common/nairn_sram_bank.sv",
    "rtl/lane/lane_dec_carry.sv",
    "rtl/lane/lane_dec_check.sv",
    "rtl/lane/lane_dec_fpc_align.sv",
    "rtl/lane/lane_dec_fpc_expand.sv",
    "rtl/lane/lane_dec_fpc_field.sv",
    "rtl/lane/lane_dec_fpc_offsets.sv",
    "rtl/lane/lane_dec_operands.sv",
    "rtl/lane/lane_decoder.sv",
    "rtl/lane/lane_enc_bdi.sv",
    "rtl/lane/lane_enc_fpc.sv",
    "rtl/lane/lane_enc_fpc_pack.sv",
    "rtl/lane/lane_encoder.sv",
    "rtl/lane/lane_line_buffer.sv",
    "rtl/lane/lane_line_fifo.sv",
    "rtl/lane/lane_write_ctrl.sv",
    "rtl/lane/nairn_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nairn_lane_tb",
    "files": [
      "tb/nairn_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_wr.hex",
      "tests/cases/lane_rd.hex",
      "tests/cases/lane_bad.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=beats",
      "+test=malformed",
      "+test=fill",
      "+test=enable",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=mbist",
      "+test=mbist +mbist_fail=u_bank1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nairn_codec.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nairn_lane/config.mk",
    "sdc": [
      "constraints/nairn_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rd_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
