// ============================================================================
// cds_bank_port.sv
// Bank write port, four-entry output-registered FIFO
// ============================================================================
module cds_bank_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         push_valid,
    input  logic [305:0] push_word,
    input  logic         bank_ready,
    output logic         bank_valid,
    output logic [287:0] bank_data,
    output logic [17:0]  bank_addr,
    output logic [2:0]   count_next,
    output logic         empty
);

    logic reset;

    assign reset = ~rst_n;

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    logic [1:0] skid_count;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic       skid_any;
    logic       pop;
    logic       head_free;
    logic       head_load;
    logic       skid_write;
    logic       skid_read;

    assign skid_any   = skid_count != 2'd0;
    assign pop        = bank_valid & bank_ready;
    assign head_free  = ~bank_valid | bank_ready;
    assign head_load  = head_free & (skid_any | push_valid);
    assign skid_read  = head_free & skid_any;
    assign skid_write = ~reset & push_valid & (skid_any | ~head_free);

    assign count_next = {2'b00, bank_valid} + {1'b0, skid_count} + {2'b00, push_valid} - {2'b00, pop};
    assign empty      = ~bank_valid & ~skid_any;

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_valid <= 1'b0;
        end else if (head_free) begin
            bank_valid <= skid_any | push_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_count    <= 2'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else begin
            skid_count <= skid_count + {1'b0, skid_write} - {1'b0, skid_read};

            if (skid_write) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end

            if (skid_read) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Skid entries
    // ------------------------------------------------------------------------
    // An entry loads only a word that must wait, so that a stream that goes
    // straight to the head clocks no entry. The enable follows the bank's
    // ready, as the head's does.
    logic [2:0][305:0] skid_word;

    for (genvar entry = 0; entry < 3; entry++) begin : g_skid
        cds_gated_register #(
            .WIDTH (306)
        ) u_entry (
            .clk     (clk),
            .reset   (reset),
            .scan_en (scan_en),
            .load    (skid_write && write_pointer == 2'(entry)),
            .d       (push_word),
            .q       (skid_word[entry])
        );
    end

    // ------------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------------
    // The head selects come from registered state only, so the crossbar
    // word passes a single AND-OR level on its way into the head.
    //
    // The head holds the word inverted, because the kit flop has only a QN
    // output and the ports then need no inverter. Reset stores all ones,
    // so the ports read zero.
    logic [2:0]   select_skid;
    logic         select_push;
    logic [305:0] head_next;
    logic [305:0] head_word_n;

    always_comb begin
        for (int entry = 0; entry < 3; entry++) begin
            select_skid[entry] = ~reset & skid_any & (read_pointer == 2'(entry));
        end
        select_push = ~reset & ~skid_any;
    end

    assign head_next = ({306{select_skid[0]}} & skid_word[0])
                     | ({306{select_skid[1]}} & skid_word[1])
                     | ({306{select_skid[2]}} & skid_word[2])
                     | ({306{select_push}} & push_word);

    cds_gated_register #(
        .WIDTH (306)
    ) u_head (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (head_load),
        .d       (~head_next),
        .q       (head_word_n)
    );

    assign bank_data = ~head_word_n[287:0];
    assign bank_addr = ~head_word_n[305:288];

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!reset) begin
            no_overflow: assert (count_next <= 3'd4);
        end
    end

endmodule
