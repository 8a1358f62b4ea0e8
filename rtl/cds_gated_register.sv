// ============================================================================
// cds_gated_register.sv
// Data register behind clock gates of 96 flops
// ============================================================================
module cds_gated_register #(
    parameter int WIDTH = 96
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int GROUP_SIZE = 96;
    localparam int GROUPS     = (WIDTH + GROUP_SIZE - 1) / GROUP_SIZE;

    // Reset opens the gates too, so that every flop behind them is clocked
    // while the tile is in reset.
    logic gate_enable;

    assign gate_enable = load | reset;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int LOW  = group * GROUP_SIZE;
        localparam int HIGH = (LOW + GROUP_SIZE < WIDTH) ? LOW + GROUP_SIZE - 1 : WIDTH - 1;

        logic            gated_clk;
        logic [HIGH:LOW] bits;

        cds_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            bits <= d[HIGH:LOW];
        end

        assign q[HIGH:LOW] = bits;
    end

endmodule
