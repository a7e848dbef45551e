rtl/pds_pkg.sv
rtl/pds.sv
rtl/pds_ack_build.sv
rtl/pds_ack_merge.sv
rtl/pds_ack_queue.sv
rtl/pds_clock_gate.sv
rtl/pds_close_queue.sv
rtl/pds_ctx_update.sv
rtl/pds_dec_merge.sv
rtl/pds_dispatch.sv
rtl/pds_evt_in.sv
rtl/pds_free_list.sv
rtl/pds_hdr_in.sv
rtl/pds_lookup.sv
rtl/pds_merge_skid.sv
rtl/pds_payload_pipe.sv
rtl/pds_queue_output.sv
rtl/pds_reg_port.sv
rtl/pds_regs.sv
rtl/pds_reset_sync.sv
rtl/pds_slice.sv
rtl/pds_slice_counters.sv
rtl/pds_slice_in.sv
rtl/pds_slice_init.sv
rtl/pds_slice_out.sv
rtl/pds_sram_128x64.sv
rtl/pds_sram_64x64.sv
rtl/pds_sync.sv
