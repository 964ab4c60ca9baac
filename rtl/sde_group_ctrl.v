// Partition input registers and the pattern timing shared by the four engines.
module sde_group_ctrl (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         wr_valid,
  input  wire [1:0]   wr_engine,
  input  wire [127:0] wr_data,
  input  wire         seq_start,
  input  wire [11:0]  seq_length,
  input  wire [1:0]   seq_map,
  input  wire         seq_first,
  input  wire [31:0]  seq_count,
  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [5:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,

  output reg          word_valid,
  output reg  [1:0]   word_engine,
  output reg  [127:0] word_data,
  output reg          start,
  output reg  [31:0]  start_count,
  output reg          config_valid,
  output reg          config_write,
  output reg  [5:0]   config_addr,
  output reg  [31:0]  config_wdata,

  output reg          decode_active,
  output reg          token_first,
  output reg          slice_shift,
  output reg          slice_first,
  output reg  [1:0]   slice_map
);

  reg [11:0] start_length;
  reg [1:0]  start_map;
  reg        start_first;
  reg [11:0] tokens_left;     // after the token in decode
  reg        decode_first;
  reg [1:0]  decode_map;

  // INPUT REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_engine <= 2'd0;
      word_data <= 128'd0;
      start <= 1'b0;
      start_length <= 12'd0;
      start_map <= 2'd0;
      start_first <= 1'b0;
      start_count <= 32'd0;
      config_valid <= 1'b0;
      config_write <= 1'b0;
      config_addr <= 6'd0;
      config_wdata <= 32'd0;
    end else begin
      word_valid <= wr_valid;
      word_engine <= wr_engine;
      word_data <= wr_data;
      start <= seq_start;
      start_length <= seq_length;
      start_map <= seq_map;
      start_first <= seq_first;
      start_count <= seq_count;
      config_valid <= cfg_valid;
      config_write <= cfg_write;
      config_addr <= cfg_addr;
      config_wdata <= cfg_wdata;
    end
  end

  // DECODE STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_active <= 1'b0;
      tokens_left <= 12'd0;
      token_first <= 1'b0;
      decode_first <= 1'b0;
      decode_map <= 2'd0;
    end else if (start) begin
      decode_active <= start_length != 12'd0;
      tokens_left <= start_length - 12'd1;
      token_first <= 1'b1;
      decode_first <= start_first;
      decode_map <= start_map;
    end else begin
      token_first <= 1'b0;
      decode_first <= 1'b0;
      if (decode_active) begin
        decode_active <= tokens_left != 12'd0;
        tokens_left <= tokens_left - 12'd1;
      end
    end
  end

  // SLICE STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_shift <= 1'b0;
      slice_first <= 1'b0;
      slice_map <= 2'd0;
    end else begin
      slice_shift <= decode_active;
      slice_first <= decode_first;
      slice_map <= decode_map;
    end
  end

endmodule
