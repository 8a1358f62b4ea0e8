// ============================================================================
// gated_register_model.sv
// Gated register as a load-enabled register, for proofs
// ============================================================================
// The clock gate passes an edge when its enable or test input is high, so
// the register behind it takes d exactly then.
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

    always_ff @(posedge clk) begin
        if (load | reset | scan_en) begin
            q <= d;
        end
    end

endmodule
