// Token decoder with a two-word window, one token a cycle into the slice register.
module sde_engine_decoder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        decode_active,
  input  wire        token_first,
  input  wire [63:0] head_low,
  input  wire [63:0] head_high,
  input  wire [1:0]  head_valid,
  input  wire [63:0] next_word,
  input  wire        next_valid,
  output wire        advance,
  output wire        underrun_first,
  output reg  [15:0] slice
);

  reg [63:0] window_low;
  reg [63:0] window_high;
  reg        low_valid;
  reg        high_valid;
  reg [5:0]  pointer;
  reg        failed;            // underrun seen in this pattern

  // TOKEN SELECT
  wire [127:0] aligned = {window_high, window_low} >> pointer;
  wire         coded = aligned[0];
  wire         literal = aligned[1];
  wire [4:0]   length = !coded ? 5'd1 : (literal ? 5'd18 : 5'd3);
  wire [6:0]   pointer_sum = {1'b0, pointer} + {2'b00, length};

  assign advance = decode_active && pointer_sum[6];

  // STREAM UNDERRUN
  wire reaches_high = pointer_sum[6] && (pointer_sum[5:0] != 6'd0);
  wire underrun = decode_active && (failed || !low_valid || (reaches_high && !high_valid));

  assign underrun_first = underrun && !failed;

  // SLICE
  reg [15:0] slice_next;

  always @* begin
    if (underrun) begin
      slice_next = 16'd0;
    end else if (!coded) begin
      slice_next = token_first ? 16'd0 : slice;
    end else if (!literal) begin
      slice_next = {16{aligned[2]}};
    end else begin
      slice_next = aligned[17:2];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= 16'd0;
    end else begin
      slice <= slice_next;
    end
  end

  // WINDOW AND POINTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= 64'd0;
      window_high <= 64'd0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      pointer <= 6'd0;
      failed <= 1'b0;
    end else if (start) begin
      window_low <= head_low;
      window_high <= head_high;
      low_valid <= head_valid[0];
      high_valid <= head_valid[1];
      pointer <= 6'd0;
      failed <= 1'b0;
    end else if (decode_active) begin
      pointer <= pointer_sum[5:0];
      if (pointer_sum[6]) begin
        window_low <= window_high;
        window_high <= next_word;
        low_valid <= high_valid;
        high_valid <= next_valid;
      end
      if (underrun) begin
        failed <= 1'b1;
      end
    end
  end

endmodule
