// ============================================================================
// cds_tile.sv
// Hardened CDS tile, unload port to result head
// ============================================================================
`ifndef CDS_TILE_LANES
`define CDS_TILE_LANES 24
`endif

module cds_tile #(
    parameter int LANES = `CDS_TILE_LANES
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   tile_index,

    input  logic [575:0] unload_data,
    input  logic         unload_valid,
    output logic         unload_ready,

    input  logic         hold,
    input  logic         frame_start,
    input  logic         cfg_valid,
    input  logic [4:0]   cfg_rotate,
    input  logic         cfg_mirror,
    input  logic [12:0]  cfg_offset,
    input  logic [9:0]   cfg_words,
    input  logic [13:0]  cfg_rows,

    output logic [287:0] out_data,
    output logic [17:0]  out_addr,
    output logic [3:0]   out_valid,
    output logic         miss,
    output logic         idle,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int BEATS = 24 / LANES;

    logic                 reset;
    logic                 pipe_active;
    logic                 accept_next;
    logic                 miss_next;
    logic                 frame_setup;
    logic [4:0]           rotate;
    logic                 mirror;
    logic [12:0]          offset;
    logic [9:0]           words;
    logic [13:0]          rows;
    logic                 rotator_load;
    logic [BEATS-1:0]     decoder_load;
    logic                 subtractor_load;
    logic                 assembly_load;
    logic                 second_load;
    logic                 head_load;
    logic                 head_from_second;
    logic [3:0]           next_bank;
    logic [3:0]           head_bank;
    logic                 head_last;
    logic [575:0]         unload_word;
    logic                 unload_full;
    logic [575:0]         arranged_word;
    logic [LANES*24-1:0]  binary_codes;
    logic [LANES*12-1:0]  results;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    cds_tile_control #(
        .LANES (LANES)
    ) u_control (
        .clk              (clk),
        .rst_n            (rst_n),
        .tile_row         (tile_index[2]),
        .hold             (hold),
        .frame_start      (frame_start),
        .cfg_valid        (cfg_valid),
        .cfg_rotate       (cfg_rotate),
        .cfg_mirror       (cfg_mirror),
        .cfg_offset       (cfg_offset),
        .cfg_words        (cfg_words),
        .cfg_rows         (cfg_rows),
        .unload_valid     (unload_valid),
        .unload_ready     (unload_ready),
        .unload_full      (unload_full),
        .next_bank        (next_bank),
        .head_bank        (head_bank),
        .head_last        (head_last),
        .reset            (reset),
        .pipe_active      (pipe_active),
        .accept_next      (accept_next),
        .miss_next        (miss_next),
        .frame_setup      (frame_setup),
        .rotate           (rotate),
        .mirror           (mirror),
        .offset           (offset),
        .words            (words),
        .rows             (rows),
        .rotator_load     (rotator_load),
        .decoder_load     (decoder_load),
        .subtractor_load  (subtractor_load),
        .assembly_load    (assembly_load),
        .second_load      (second_load),
        .head_load        (head_load),
        .head_from_second (head_from_second),
        .out_valid        (out_valid),
        .idle             (idle)
    );

    cds_address_counter u_address (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .frame_setup (frame_setup),
        .head_load   (head_load),
        .tile_index  (tile_index),
        .mirror      (mirror),
        .words       (words),
        .rows        (rows),
        .out_addr    (out_addr),
        .next_bank   (next_bank),
        .head_bank   (head_bank),
        .head_last   (head_last)
    );

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------
    cds_unload_port u_unload (
        .clk          (clk),
        .rst_n        (rst_n),
        .reset        (reset),
        .scan_en      (scan_en),
        .pipe_active  (pipe_active),
        .accept_next  (accept_next),
        .miss_next    (miss_next),
        .unload_data  (unload_data),
        .unload_valid (unload_valid),
        .unload_ready (unload_ready),
        .miss         (miss),
        .unload_word  (unload_word),
        .unload_full  (unload_full)
    );

    cds_rotator u_rotator (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (scan_en),
        .load     (rotator_load),
        .rotate   (rotate),
        .mirror   (mirror),
        .word_in  (unload_word),
        .word_out (arranged_word)
    );

    cds_gray_decoder #(
        .LANES (LANES)
    ) u_decoder (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .beat_load (decoder_load),
        .word_in   (arranged_word),
        .codes_out (binary_codes)
    );

    cds_subtractor #(
        .LANES (LANES)
    ) u_subtractor (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .load        (subtractor_load),
        .offset      (offset),
        .codes_in    (binary_codes),
        .results_out (results)
    );

    cds_output_stage #(
        .LANES (LANES)
    ) u_output (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .assembly_load    (assembly_load),
        .second_load      (second_load),
        .head_load        (head_load),
        .head_from_second (head_from_second),
        .results_in       (results),
        .out_data         (out_data)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // Chains are stitched after placement. The RTL leaves the scan inputs
    // open and ties the outputs low.
    logic unused_scan;

    assign unused_scan = ^{scan_in, test_mode};
    assign scan_out    = 4'b0000;

endmodule
