// Scan channel group with four decode engines and the lane crossbar.
module sde_group (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire         wr_valid,
  input  wire [1:0]   wr_engine,
  input  wire [127:0] wr_data,
  output wire [3:0]   cr_return,

  input  wire         seq_start,
  input  wire [11:0]  seq_length,
  input  wire [1:0]   seq_map,
  input  wire         seq_first,
  input  wire [31:0]  seq_count,

  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [5:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire [31:0]  cfg_rdata,

  output wire [3:0]   st_error,

  output wire [63:0]  ch_out,
  output wire         ch_shift,
  output wire         ch_first
);

  `include "sde_config.vh"

  // Scan chains are stitched by the flow.
  assign scan_out = 4'b0000;

  wire         word_valid;
  wire [1:0]   word_engine;
  wire [127:0] word_data;
  wire         start;
  wire [31:0]  start_count;
  wire         config_valid;
  wire         config_write;
  wire [5:0]   config_addr;
  wire [31:0]  config_wdata;
  wire         decode_active;
  wire         token_first;
  wire         slice_shift;
  wire         slice_first;
  wire [1:0]   slice_map;
  wire [63:0]  slices;

  // INPUT REGISTERS AND PATTERN TIMING
  sde_group_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_engine     (wr_engine),
    .wr_data       (wr_data),
    .seq_start     (seq_start),
    .seq_length    (seq_length),
    .seq_map       (seq_map),
    .seq_first     (seq_first),
    .seq_count     (seq_count),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .word_valid    (word_valid),
    .word_engine   (word_engine),
    .word_data     (word_data),
    .start         (start),
    .start_count   (start_count),
    .config_valid  (config_valid),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .decode_active (decode_active),
    .token_first   (token_first),
    .slice_shift   (slice_shift),
    .slice_first   (slice_first),
    .slice_map     (slice_map)
  );

  // ENGINES
  sde_engine u_engine0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid && (word_engine == 2'd0)),
    .word_data     (word_data),
    .start         (start),
    .count         (start_count[7:0]),
    .decode_active (decode_active),
    .token_first   (token_first),
    .slice         (slices[15:0]),
    .credit        (cr_return[0]),
    .error         (st_error[0])
  );

  sde_engine u_engine1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid && (word_engine == 2'd1)),
    .word_data     (word_data),
    .start         (start),
    .count         (start_count[15:8]),
    .decode_active (decode_active),
    .token_first   (token_first),
    .slice         (slices[31:16]),
    .credit        (cr_return[1]),
    .error         (st_error[1])
  );

  sde_engine u_engine2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid && (word_engine == 2'd2)),
    .word_data     (word_data),
    .start         (start),
    .count         (start_count[23:16]),
    .decode_active (decode_active),
    .token_first   (token_first),
    .slice         (slices[47:32]),
    .credit        (cr_return[2]),
    .error         (st_error[2])
  );

  sde_engine u_engine3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid && (word_engine == 2'd3)),
    .word_data     (word_data),
    .start         (start),
    .count         (start_count[31:24]),
    .decode_active (decode_active),
    .token_first   (token_first),
    .slice         (slices[63:48]),
    .credit        (cr_return[3]),
    .error         (st_error[3])
  );

  // CROSSBAR
  sde_xbar #(
    .NUM_MAPS (NUM_MAPS)
  ) u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slices       (slices),
    .slice_shift  (slice_shift),
    .slice_first  (slice_first),
    .slice_map    (slice_map),
    .config_valid (config_valid),
    .config_write (config_write),
    .config_addr  (config_addr),
    .config_wdata (config_wdata),
    .cfg_rdata    (cfg_rdata),
    .ch_out       (ch_out),
    .ch_shift     (ch_shift),
    .ch_first     (ch_first)
  );

endmodule
