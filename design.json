{
  "top": "nairn_lce",
  "files": [
    "rtl/nairn_pkg.sv",
    "rtl/common/nairn_clock_gate.sv",
    "rtl/common/nairn_reset_sync.sv",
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
    "rtl/lane/nairn_lane.sv",
    "rtl/top/lce_axi_slave.sv",
    "rtl/top/lce_cmp_merge.sv",
    "rtl/top/lce_control.sv",
    "rtl/top/lce_host_write.sv",
    "rtl/top/lce_mbist.sv",
    "rtl/top/lce_merge_buffer.sv",
    "rtl/top/lce_read_return.sv",
    "rtl/top/lce_regs.sv",
    "rtl/top/lce_reset.sv",
    "rtl/top/lce_round_robin.sv",
    "rtl/top/lce_write_queue.sv",
    "rtl/top/nairn_lce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nairn_lce_tb",
    "files": [
      "tb/nairn_lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_lines.hex",
      "tests/cases/top_reads.hex",
      "tests/cases/top_edges.hex"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=4",
      "+test=malformed +seed=5",
      "+test=axi +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_axi +seed=9",
      "+test=mbist",
      "+test=mbist_fail +mbist_fail=u_lane2,u_bank1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nairn_top.py",
  "macros": [
    "fakeregfile_128x64",
    "nairn_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nairn_lce/config.mk",
    "sdc": [
      "constraints/nairn_lce/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wr_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
