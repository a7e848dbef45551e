module pds_slice (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R cell_0 (.A(a), .Y());
  INVx1_ASAP7_75t_R cell_1 (.A(a), .Y());
  INVx1_ASAP7_75t_R cell_2 (.A(a), .Y());
  INVx1_ASAP7_75t_R cell_3 (.A(a), .Y());
  INVx1_ASAP7_75t_R cell_4 (.A(a), .Y());
  INVx1_ASAP7_75t_R cell_5 (.A(a), .Y());
  INVx1_ASAP7_75t_SL cell_6 (.A(a), .Y());
  INVx1_ASAP7_75t_SL cell_7 (.A(a), .Y());
  INVx1_ASAP7_75t_SL cell_8 (.A(a), .Y());
  INVx1_ASAP7_75t_SL cell_9 (.A(a), .Y());
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
  TAPCELL_ASAP7_75t_R TAP_2 ();
  TAPCELL_ASAP7_75t_R TAP_3 ();
endmodule
