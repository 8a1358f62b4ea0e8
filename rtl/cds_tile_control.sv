// ============================================================================
// cds_tile_control.sv
// Tile schedule, frame counters and stage enables
// ============================================================================
module cds_tile_control #(
    parameter int LANES = 24
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  tile_row,
    input  logic                  hold,
    input  logic                  frame_start,
    input  logic                  cfg_valid,
    input  logic [4:0]            cfg_rotate,
    input  logic                  cfg_mirror,
    input  logic [12:0]           cfg_offset,
    input  logic [9:0]            cfg_words,
    input  logic [13:0]           cfg_rows,
    input  logic                  unload_valid,
    input  logic                  unload_ready,
    input  logic                  unload_full,
    input  logic [3:0]            next_bank,
    input  logic [3:0]            head_bank,
    input  logic                  head_last,
    output logic                  reset,
    output logic                  pipe_active,
    output logic                  accept_next,
    output logic                  miss_next,
    output logic                  frame_setup,
    output logic [4:0]            rotate,
    output logic                  mirror,
    output logic [12:0]           offset,
    output logic [9:0]            words,
    output logic [13:0]           rows,
    output logic                  rotator_load,
    output logic [24/LANES-1:0]   decoder_load,
    output logic                  subtractor_load,
    output logic                  assembly_load,
    output logic                  second_load,
    output logic                  head_load,
    output logic                  head_from_second,
    output logic [3:0]            out_valid,
    output logic                  idle
);

    localparam int BEATS   = 24 / LANES;
    localparam int LATENCY = (LANES == 12) ? 6 : 5;

    // A word accepted in phase p reaches the head in phase p ^ LATENCY[0]
    localparam logic ACCEPT_FLIP = (LATENCY % 2) == 1;

    // ------------------------------------------------------------------------
    // Reset copy and hold samples
    // ------------------------------------------------------------------------
    logic rst_n_q;
    logic hold_q;
    logic hold_q2;
    logic hold_q3;
    logic out_active;

    // Port flags take the pin directly. Everything else is reset one edge
    // later from this copy, so a word taken as ready falls is discarded.
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    assign reset = ~rst_n_q;

    // The pipeline runs on the sample two edges older than the output
    // stage's. A frame start marks both older samples as not held, so the
    // pipeline starts the frame in step with the output stage.
    always_ff @(posedge clk) begin
        if (reset) begin
            hold_q  <= 1'b1;
            hold_q2 <= 1'b1;
            hold_q3 <= 1'b1;
        end else begin
            hold_q <= hold;
            if (frame_start) begin
                hold_q2 <= 1'b0;
                hold_q3 <= 1'b0;
            end else begin
                hold_q2 <= hold_q;
                hold_q3 <= hold_q2;
            end
        end
    end

    assign out_active  = ~hold_q;
    assign pipe_active = ~hold_q3;

    // ------------------------------------------------------------------------
    // Phases and slots
    // ------------------------------------------------------------------------
    logic phase;
    logic phase_next;
    logic pipe_phase;
    logic pipe_phase_next;
    logic send_phase;
    logic accept_phase;

    assign phase_next      = frame_start ? 1'b0 : phase ^ out_active;
    assign pipe_phase_next = frame_start ? 1'b0 : pipe_phase ^ pipe_active;
    assign send_phase      = tile_row;
    assign accept_phase    = tile_row ^ ACCEPT_FLIP;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase      <= 1'b0;
            pipe_phase <= 1'b0;
        end else begin
            phase      <= phase_next;
            pipe_phase <= pipe_phase_next;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration commit
    // ------------------------------------------------------------------------
    logic frame_nonempty;

    assign frame_nonempty = (cfg_words != 10'd0) && (cfg_rows != 14'd0);

    always_ff @(posedge clk) begin
        if (frame_start) begin
            rotate <= cfg_rotate;
            mirror <= cfg_mirror;
            offset <= cfg_offset;
            words  <= cfg_words;
            rows   <= cfg_rows;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_setup <= 1'b0;
        end else begin
            frame_setup <= frame_start;
        end
    end

    // ------------------------------------------------------------------------
    // Acceptance counters
    // ------------------------------------------------------------------------
    logic        accept_now;
    logic        accepting;
    logic [9:0]  accept_words_left;
    logic [13:0] accept_rows_left;
    logic        accept_row_end;
    logic        accept_frame_end;

    assign accept_now       = unload_ready & unload_valid;
    assign accept_row_end   = accept_words_left == 10'd1;
    assign accept_frame_end = accept_row_end && accept_rows_left == 14'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            accepting <= 1'b0;
        end else if (frame_start) begin
            accepting <= frame_nonempty;
        end else if (accept_now && accept_frame_end) begin
            accepting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            accept_words_left <= cfg_words;
            accept_rows_left  <= cfg_rows;
        end else if (accept_now) begin
            if (accept_row_end) begin
                accept_words_left <= words;
                accept_rows_left  <= accept_rows_left - 14'd1;
            end else begin
                accept_words_left <= accept_words_left - 10'd1;
            end
        end
    end

    // The cycle after an acceptance never has the acceptance phase, so the
    // flag may lag the last acceptance by one edge. The first cycle of a
    // frame takes the frame_start pin, so ready can be high in it.
    assign accept_next = (frame_start | ~hold_q2)
                       & cfg_valid
                       & (pipe_phase_next == accept_phase)
                       & (frame_start ? frame_nonempty : accepting);

    // ------------------------------------------------------------------------
    // Miss flag
    // ------------------------------------------------------------------------
    // The miss is raised on the output stage's time. With r held cycles of
    // the output stage among A-1 and A it waits for r active ones after A.
    logic       missed;
    logic [1:0] miss_held;
    logic [1:0] miss_wait;

    assign missed    = unload_ready & ~unload_valid;
    assign miss_held = {1'b0, hold_q} + {1'b0, hold_q2};
    assign miss_next = (missed & (miss_held == 2'd0))
                     | (out_active & (miss_wait == 2'd1));

    always_ff @(posedge clk) begin
        if (reset) begin
            miss_wait <= 2'd0;
        end else if (missed && miss_held != 2'd0) begin
            miss_wait <= miss_held;
        end else if (out_active && miss_wait != 2'd0) begin
            miss_wait <= miss_wait - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline occupancy
    // ------------------------------------------------------------------------
    logic [BEATS-1:0] rotated_pending;
    logic [BEATS-1:0] decoded_valid;
    logic [BEATS-1:0] result_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            rotated_pending <= '0;
            decoded_valid   <= '0;
            result_valid    <= '0;
        end else if (pipe_active) begin
            rotated_pending[0] <= unload_full;
            for (int beat = 1; beat < BEATS; beat++) begin
                rotated_pending[beat] <= rotated_pending[beat-1];
            end
            decoded_valid <= rotated_pending;
            result_valid  <= decoded_valid;
        end
    end

    assign rotator_load    = pipe_active & unload_full;
    assign decoder_load    = {BEATS{pipe_active}} & rotated_pending;
    assign subtractor_load = pipe_active & (|decoded_valid);
    assign assembly_load   = pipe_active & result_valid[0];

    // ------------------------------------------------------------------------
    // Output stage moves
    // ------------------------------------------------------------------------
    // Stage S hands over one slot in every active pipeline cycle off the
    // send phase, and the head gives one up in every send slot. The entry a
    // slot goes to follows from the hold samples alone, never from the
    // entries' flags, so an empty slot keeps its place.
    logic deliver;
    logic deliver_word;
    logic consume;
    logic to_head;
    logic to_second;
    logic second_to_head;
    logic head_full;
    logic head_full_next;
    logic second_full;

    assign deliver        = pipe_active & (pipe_phase != send_phase);
    assign deliver_word   = pipe_active & result_valid[BEATS-1];
    assign consume        = out_active & (phase == send_phase);
    assign to_second      = deliver & hold_q & hold_q2;
    assign to_head        = deliver & ~(hold_q & hold_q2);
    assign second_to_head = consume & hold_q2 & hold_q3;

    assign second_load      = to_second & deliver_word;
    assign head_load        = (to_head & deliver_word) | (second_to_head & second_full);
    assign head_from_second = second_to_head;

    always_comb begin
        if (second_to_head) begin
            head_full_next = second_full;
        end else if (to_head) begin
            head_full_next = deliver_word;
        end else if (consume) begin
            head_full_next = 1'b0;
        end else begin
            head_full_next = head_full;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_full   <= 1'b0;
            second_full <= 1'b0;
        end else begin
            head_full <= head_full_next;
            if (to_second) begin
                second_full <= deliver_word;
            end else if (second_to_head) begin
                second_full <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Send decision
    // ------------------------------------------------------------------------
    logic send_next;

    assign send_next = ~hold & (phase_next == send_phase) & head_full_next;

    always_ff @(posedge clk) begin
        if (!rst_n || reset) begin
            out_valid <= 4'b0000;
        end else if (send_next) begin
            out_valid <= head_load ? next_bank : head_bank;
        end else begin
            out_valid <= 4'b0000;
        end
    end

    // ------------------------------------------------------------------------
    // Idle flag
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n || reset) begin
            idle <= 1'b1;
        end else if (frame_start) begin
            idle <= ~frame_nonempty;
        end else if ((out_valid != 4'b0000) && head_last) begin
            idle <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // Everything below feeds the assertions only, so synthesis with
    // assertions ignored removes it.

    // Acceptance and hold history, one entry a cycle
    logic [LATENCY-1:0] accept_history;
    logic [LATENCY:0]   hold_history;

    always_ff @(posedge clk) begin
        if (reset) begin
            accept_history <= '0;
            hold_history   <= '1;
        end else begin
            accept_history <= {accept_history[LATENCY-2:0], accept_now};
            hold_history   <= {hold_history[LATENCY-1:0], hold_q};
        end
    end

    // Slot places, with or without a word
    logic head_slot;
    logic second_slot;

    always_ff @(posedge clk) begin
        if (reset || frame_start) begin
            head_slot   <= 1'b0;
            second_slot <= 1'b0;
        end else begin
            if (second_to_head) begin
                head_slot <= second_slot;
            end else if (to_head) begin
                head_slot <= 1'b1;
            end else if (consume) begin
                head_slot <= 1'b0;
            end
            if (to_second) begin
                second_slot <= 1'b1;
            end else if (second_to_head) begin
                second_slot <= 1'b0;
            end
        end
    end

    // Flagged misses, counted in active output-stage cycles
    logic [LATENCY-1:0] miss_track;

    always_ff @(posedge clk) begin
        if (reset) begin
            miss_track <= '0;
        end else if (out_active) begin
            miss_track <= {miss_track[LATENCY-2:0], miss_next};
        end
    end

    // Words accepted and not yet sent
    logic [3:0] words_inside;
    logic [3:0] words_counted;

    always_ff @(posedge clk) begin
        if (reset) begin
            words_inside <= 4'd0;
        end else begin
            words_inside <= words_inside + {3'd0, accept_now} - {3'd0, out_valid != 4'b0000};
        end
    end

    always_comb begin
        words_counted = {3'd0, unload_full} + {3'd0, rotated_pending[0]}
                      + {3'd0, decoded_valid[0]} + {3'd0, head_full} + {3'd0, second_full};
        for (int beat = 0; beat < BEATS; beat++) begin
            words_counted = words_counted + {3'd0, result_valid[beat]};
        end
    end

    // Checks start once the reset copy has been asserted, because the
    // registers start from any value. The flag starts at zero in simulation
    // and feeds only the assertions, so synthesis removes it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && !reset && reset_seen) begin
            assert ((out_valid & (out_valid - 4'd1)) == 4'd0);

            // Sends and ready
            assert ((out_valid != 4'd0) == (consume & head_full));
            if (!pipe_active) begin
                assert (!unload_ready);
            end
            if (accept_history[LATENCY-1] && hold_history == '0 && !hold_q) begin
                assert (out_valid != 4'd0);
            end

            // Stage O occupancy
            assert (!(second_load && second_full));
            assert (!(head_load && head_full && !consume));
            assert (!(to_second && second_slot));
            assert (!(to_head && head_slot && !consume));
            assert (!(deliver && second_to_head));
            assert (!(deliver_word && !deliver));
            if (LANES == 12) begin
                assert (!(assembly_load && second_full));
            end
            if (second_full) begin
                assert (hold_q2 && hold_q3 && phase == send_phase);
            end
            assert (pipe_phase == (phase ^ hold_q2 ^ hold_q3));
            assert (words_inside == words_counted);

            // Miss and frame
            if (miss_next) begin
                assert (out_active);
            end
            if (miss_track[LATENCY-1] && out_active) begin
                assert (consume && head_slot && !head_full);
            end
            if (missed) begin
                assert (miss_wait == 2'd0 || (miss_wait == 2'd1 && out_active));
            end
            if (frame_start) begin
                assert (idle);
                assert (!head_full && !second_full);
            end
        end
    end

endmodule
