{
  "top": "pds_slice",
  "files": [
    "rtl/pds_pkg.sv",
    "rtl/pds_clock_gate.sv",
    "rtl/pds_sram_128x64.sv",
    "rtl/pds_slice_in.sv",
    "rtl/pds_lookup.sv",
    "rtl/pds_free_list.sv",
    "rtl/pds_ctx_update.sv",
    "rtl/pds_ack_build.sv",
    "rtl/pds_slice_out.sv",
    "rtl/pds_slice_init.sv",
    "rtl/pds_slice_counters.sv",
    "rtl/pds_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pds_tb",
    "files": [
      "rtl/pds_sram_64x64.sv",
      "rtl/pds_sync.sv",
      "rtl/pds_reset_sync.sv",
      "rtl/pds_hdr_in.sv",
      "rtl/pds_evt_in.sv",
      "rtl/pds_dispatch.sv",
      "rtl/pds_merge_skid.sv",
      "rtl/pds_queue_output.sv",
      "rtl/pds_ack_merge.sv",
      "rtl/pds_ack_queue.sv",
      "rtl/pds_close_queue.sv",
      "rtl/pds_dec_merge.sv",
      "rtl/pds_payload_pipe.sv",
      "rtl/pds_reg_port.sv",
      "rtl/pds_regs.sv",
      "rtl/pds.sv",
      "tb/pds_tb_pkg.sv",
      "tb/pds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=ack_space",
      "+test=table",
      "+test=duplicate",
      "+test=forward",
      "+test=event_wait",
      "+test=selective",
      "+test=cases",
      "+test=mixed",
      "+test=reclaim"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pds_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/pds_slice.tcl",
    "sdc": [
      "constraints/pds_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
