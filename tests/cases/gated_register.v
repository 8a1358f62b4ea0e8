// gated_register.v
// One register behind the kit's clock gate and one on the free clock, for
// flow/checks/liberty.tcl (tests/liberty_clock_gate.tcl).
module gated_register (
    input  clk,
    input  enable,
    input  scan_en,
    input  d,
    output q_gated,
    output q_free
);
    wire gated_clk;
    ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
    DFFHQNx1_ASAP7_75t_L u_gated (.CLK(gated_clk), .D(d), .QN(q_gated));
    DFFHQNx1_ASAP7_75t_L u_free (.CLK(clk), .D(d), .QN(q_free));
endmodule
