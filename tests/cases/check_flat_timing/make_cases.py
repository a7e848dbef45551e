#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Two slices in a row between two top flops, each slice two flops behind a
# clock buffer, with one net of parasitics at each level.
TOP = """module pds (clk_core, din, dout);
  input clk_core;
  input din;
  output dout;
  wire a, b0, b1;
  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk_core), .D(din), .QN(a));
  pds_slice u_slice0 (.clk_core(clk_core), .in_a(a), .out_a(b0));
  pds_slice u_slice1 (.clk_core(clk_core), .in_a(b0), .out_a(b1));
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk_core), .D(b1), .QN(dout));
endmodule
"""

SLICE = """module pds_slice (clk_core, in_a, out_a);
  input clk_core;
  input in_a;
  output out_a;
  wire n1, n2, c0, c1;
  BUFx2_ASAP7_75t_R cb (.A(clk_core), .Y(c0));
{clock}  DFFHQNx1_ASAP7_75t_R r0 (.CLK(c0), .D(in_a), .QN(n1));
  INVx1_ASAP7_75t_R i0 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(c1), .D(n2), .QN(out_a));
endmodule
"""

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 {net}

*D_NET *1 {cap}
*CONN
*I {driver} O
*I {load} I
*CAP
1 *1:1 {half}
2 *1:2 {half}
*RES
1 {driver} *1:1 20
2 *1:1 *1:2 20
3 *1:2 {load} 20
*END
"""

SDC = """create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_core 100 [get_ports din]
set_output_delay -clock clk_core 100 [get_ports dout]
"""


def views(name, level, netlist, spef, stage):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    (folder / f"{level}.v").write_text(netlist)
    (folder / f"{level}.spef").write_text(spef)
    parasitics = "extracted" if stage in ("route", "final") else "estimated"
    (folder / "views.txt").write_text(f"stage {stage}\nparasitics {parasitics}\n")


def spef(design, net, driver, load, cap):
    return SPEF.format(design=design, net=net, driver=driver, load=load, cap=cap, half=cap / 2)


def main():
    top_spef = spef("pds", "a", "t0:QN", "u_slice0:in_a", 2.0)
    views("top", "pds", TOP, top_spef, "route")
    views("top_placed", "pds", TOP, top_spef, "place")
    plain = SLICE.format(clock="  assign c1 = c0;\n")
    views("slice", "pds_slice", plain, spef("pds_slice", "n2", "i0:Y", "r1:D", 2.0), "route")

    # 200 fF on the inverter's output inside each slice.
    views("slice_slow", "pds_slice", plain, spef("pds_slice", "n2", "i0:Y", "r1:D", 200.0), "route")

    # Ten more buffers ahead of the second flop of each slice.
    chain = "".join(f"  BUFx2_ASAP7_75t_R cd{k} (.A({'c0' if k == 0 else f'd{k - 1}'}), .Y({'c1' if k == 9 else f'd{k}'}));\n"
                    for k in range(10))
    skewed = SLICE.format(clock="  wire " + ", ".join(f"d{k}" for k in range(9)) + ";\n" + chain)
    views("slice_skewed", "pds_slice", skewed, spef("pds_slice", "n2", "i0:Y", "r1:D", 2.0), "route")
    (HERE / "top.sdc").write_text(SDC)


if __name__ == "__main__":
    main()
