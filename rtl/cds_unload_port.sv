// ============================================================================
// cds_unload_port.sv
// Unload handshake and stage U register
// ============================================================================
module cds_unload_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         pipe_active,
    input  logic         accept_next,
    input  logic         miss_next,
    input  logic [575:0] unload_data,
    input  logic         unload_valid,
    output logic         unload_ready,
    output logic         miss,
    output logic [575:0] unload_word,
    output logic         unload_full
);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    // Pin reset clears ready at the first edge
    always_ff @(posedge clk) begin
        if (!rst_n || reset) begin
            unload_ready <= 1'b0;
            miss         <= 1'b0;
        end else begin
            unload_ready <= accept_next;
            miss         <= miss_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage U
    // ------------------------------------------------------------------------
    // The register loads on ready alone and the late valid input lands in a
    // flag beside it, so unload_valid drives no clock gate enable.
    always_ff @(posedge clk) begin
        if (reset) begin
            unload_full <= 1'b0;
        end else if (unload_ready) begin
            unload_full <= unload_valid;
        end else if (pipe_active) begin
            unload_full <= 1'b0;
        end
    end

    cds_gated_register #(
        .WIDTH (576)
    ) u_register (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (unload_ready),
        .d       (unload_data),
        .q       (unload_word)
    );

endmodule
