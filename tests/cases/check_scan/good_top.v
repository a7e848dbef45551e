module pds (clk_core,
    clk_reg,
    rst_core_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input clk_reg;
 input rst_core_n;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire [1:0] slice_out;
 wire low;
 wire q;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 pds_slice u_slice0 (.clk_core(clk_core),
    .scan_en(scan_en),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({slice_out[1],
    slice_out[0]}));
 SDFHx1_ASAP7_75t_R top_flop (.CLK(clk_core),
    .D(low),
    .SE(scan_en),
    .SI(slice_out[0]),
    .QN(scan_out[0]));
 BUFx2_ASAP7_75t_R port_buffer (.A(slice_out[1]),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R reg_flop (.CLK(clk_reg),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(scan_out[2]));
endmodule
