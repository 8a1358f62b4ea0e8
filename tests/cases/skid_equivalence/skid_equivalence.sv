// ============================================================================
// skid_equivalence.sv
// Bank port before and after the skid load change
// ============================================================================
module skid_equivalence (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         push_valid,
    input  logic [305:0] push_word,
    input  logic         bank_ready
);

    logic         valid_before;
    logic         valid_after;
    logic         empty_before;
    logic         empty_after;
    logic [287:0] data_before;
    logic [287:0] data_after;
    logic [17:0]  addr_before;
    logic [17:0]  addr_after;
    logic [2:0]   count_before;
    logic [2:0]   count_after;
    logic         reset_seen = 1'b0;

    bank_port_before u_before (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (push_valid),
        .push_word  (push_word),
        .bank_ready (bank_ready),
        .bank_valid (valid_before),
        .bank_data  (data_before),
        .bank_addr  (addr_before),
        .count_next (count_before),
        .empty      (empty_before)
    );

    cds_bank_port u_after (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (push_valid),
        .push_word  (push_word),
        .bank_ready (bank_ready),
        .bank_valid (valid_after),
        .bank_data  (data_after),
        .bank_addr  (addr_after),
        .count_next (count_after),
        .empty      (empty_after)
    );

    // Start in reset
    initial assume (!rst_n);

    // The arbiter's hold keeps the crossbar from sending a fifth word to a
    // full port (specification, section 4.4).
    always_comb begin
        if (reset_seen && rst_n) begin
            assume (count_before <= 3'd4);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Every output in every cycle after the first reset
    always_comb begin
        if (reset_seen && rst_n) begin
            assert (valid_before == valid_after);
            assert (empty_before == empty_after);
            assert (count_before == count_after);
            assert (data_before == data_after);
            assert (addr_before == addr_after);
        end
    end

endmodule
