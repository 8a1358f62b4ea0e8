// ============================================================================
// cds_output_stage.sv
// Head and second entry of the result words
// ============================================================================
module cds_output_stage #(
    parameter int LANES = 24
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  assembly_load,
    input  logic                  second_load,
    input  logic                  head_load,
    input  logic                  head_from_second,
    input  logic [LANES*12-1:0]   results_in,
    output logic [287:0]          out_data
);

    if (LANES == 12) begin : g_two_beats

        // --------------------------------------------------------------------
        // Assembly of slots 0 to 11
        // --------------------------------------------------------------------
        logic [143:0] assembly;

        cds_gated_register #(
            .WIDTH (144)
        ) u_assembly (
            .clk     (clk),
            .reset   (reset),
            .scan_en (scan_en),
            .load    (assembly_load),
            .d       (results_in),
            .q       (assembly)
        );

        // --------------------------------------------------------------------
        // Upper half of the second entry, slots 12 to 23
        // --------------------------------------------------------------------
        // The assembly register keeps the lower half until the word moves
        // to the head, because the next beat 0 arrives only after that move.
        logic [143:0] upper;

        cds_gated_register #(
            .WIDTH (144)
        ) u_upper (
            .clk     (clk),
            .reset   (reset),
            .scan_en (scan_en),
            .load    (second_load),
            .d       (results_in),
            .q       (upper)
        );

        // --------------------------------------------------------------------
        // Head
        // --------------------------------------------------------------------
        logic [143:0] head_upper;

        assign head_upper = head_from_second ? upper : results_in;

        cds_gated_register #(
            .WIDTH (288)
        ) u_head (
            .clk     (clk),
            .reset   (reset),
            .scan_en (scan_en),
            .load    (head_load),
            .d       ({head_upper, assembly}),
            .q       (out_data)
        );

    end else begin : g_one_beat

        logic unused_assembly;

        assign unused_assembly = assembly_load;

        // --------------------------------------------------------------------
        // Second entry
        // --------------------------------------------------------------------
        logic [287:0] second;

        cds_gated_register #(
            .WIDTH (288)
        ) u_second (
            .clk     (clk),
            .reset   (reset),
            .scan_en (scan_en),
            .load    (second_load),
            .d       (results_in),
            .q       (second)
        );

        // --------------------------------------------------------------------
        // Head
        // --------------------------------------------------------------------
        cds_gated_register #(
            .WIDTH (288)
        ) u_head (
            .clk     (clk),
            .reset   (reset),
            .scan_en (scan_en),
            .load    (head_load),
            .d       (head_from_second ? second : results_in),
            .q       (out_data)
        );

    end

endmodule
