module pds_slice (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clock;
 wire low;
 wire q0;
 wire q0_buffered;
 wire q1;
 wire scan_enable_flop1;
 wire spare_s_r0c0_tie;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk_core),
    .ENA(low),
    .SE(scan_en),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(gated_clock),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 HB1xp67_ASAP7_75t_R hold_buffer (.A(q0),
    .Y(q0_buffered));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(gated_clock),
    .D(low),
    .SE(scan_enable_flop1),
    .SI(q0_buffered),
    .QN(q1));
 INVx1_ASAP7_75t_R port_inverter (.A(q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop2 (.CLK(clk_core),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(scan_out[1]));
 TIELOx1_ASAP7_75t_R spare_s_r0c0_tielo_1 (.L(spare_s_r0c0_tie));
 SDFHx1_ASAP7_75t_R spare_s_r0c0_sdfh_1 (.CLK(clk_core),
    .D(spare_s_r0c0_tie),
    .SE(spare_s_r0c0_tie),
    .SI(spare_s_r0c0_tie));
 SDFHx1_ASAP7_75t_R spare_s_r0c0_sdfh_2 (.CLK(clk_core),
    .D(spare_s_r0c0_tie),
    .SE(spare_s_r0c0_tie),
    .SI(spare_s_r0c0_tie));
 SDFHx1_ASAP7_75t_R loose_flop (.CLK(clk_core),
    .D(low),
    .SE(scan_en),
    .SI(low));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 assign scan_enable_flop1 = scan_en;
endmodule
