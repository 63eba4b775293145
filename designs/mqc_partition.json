{
  "top": "mqc_partition",
  "files": [
    "rtl/sram_2p_512x32.v",
    "rtl/clock_gate.v",
    "rtl/mqc_engine_shift.v",
    "rtl/mqc_qe_table.v",
    "rtl/mqc_engine_byteout.v",
    "rtl/mqc_engine_byteout_pair.v",
    "rtl/mqc_engine_coder.v",
    "rtl/mqc_engine_flush.v",
    "rtl/mqc_engine.v",
    "rtl/mqc_chunk_buffer.v",
    "rtl/mqc_chunk_packer.v",
    "rtl/mqc_partition.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brechin_mqc_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/mqc_input_stage.v",
      "rtl/mqc_pixel_fifo.v",
      "rtl/mqc_serializer.v",
      "rtl/mqc_line_buffer.v",
      "rtl/mqc_window_former.v",
      "rtl/mqc_flow_control.v",
      "rtl/mqc_front.v",
      "rtl/mqc_output_fifo.v",
      "rtl/mqc_merger.v",
      "rtl/mqc_register_block.v",
      "rtl/mqc_register_port.v",
      "rtl/brechin_mqc.v",
      "tb/mqc_reference_pkg.sv",
      "tb/mqc_probes.sv",
      "tb/brechin_mqc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_partition_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=widths",
      "+test=finish",
      "+test=contexts",
      "+test=epoch",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mqc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/mqc_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
