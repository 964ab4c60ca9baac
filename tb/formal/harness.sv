// Engine in the environment that the specification gives it.
module harness (
  input wire         clk,
  input wire         rst_n,
  input wire         word_valid,
  input wire [127:0] word_data,
  input wire         start,
  input wire [7:0]   count,
  input wire         decode_active,
  input wire         token_first
);

  wire [15:0] slice;
  wire        credit;
  wire        error;

  sde_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .start         (start),
    .count         (count),
    .decode_active (decode_active),
    .token_first   (token_first),
    .slice         (slice),
    .credit        (credit),
    .error         (error)
  );

  // RESET
  reg first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  // The router's outputs are registers with the same reset.
  always @* if (!rst_n) assume (!word_valid && !start && !decode_active && !token_first);

  // LINK WORD SPACING
  reg [2:0] since_word;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) since_word <= 3'd7;
    else if (word_valid) since_word <= 3'd1;
    else if (since_word != 3'd7) since_word <= since_word + 3'd1;
  always @* if (word_valid) assume (since_word >= 3'd4);

  // CREDITS
  reg [9:0] held;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) held <= 10'd0;
    else held <= held + {9'd0, word_valid} - {9'd0, credit};
  always @* if (word_valid) assume (held < 10'd256);

  // START RULE
  always @* if (start) begin
    assume (count >= 8'd1 && count <= 8'd128);
    assume (dut.head_valid == 2'b11);
    assume ((dut.write_pointer - dut.head_pointer - {1'b0, count, 1'b0}) < 10'd512);
  end

  // HEAD BUFFER INVARIANTS
  always @* if (rst_n) begin
    assert (dut.head_issued != 2'd3);
    assert (!dut.head_pending || (dut.head_issued != 2'd0 && (dut.head_pending_high == (dut.head_issued == 2'd2))));
    assert (!dut.head_valid[0] || dut.head_issued != 2'd0);
    assert (!dut.head_valid[1] || (dut.head_issued == 2'd2 && !dut.head_pending));
  end

`ifdef COVERS
  reg [1:0] starts_seen;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) starts_seen <= 2'd0;
    else if (start && starts_seen != 2'd3) starts_seen <= starts_seen + 2'd1;
  always @* if (rst_n) begin
    cover (start && count > 8'd1 && starts_seen == 2'd1);
    cover (dut.slot_done && starts_seen == 2'd2);
    cover (credit && starts_seen == 2'd2);
    cover (dut.head_clock_high_enable && starts_seen == 2'd1);
    cover (dut.take && starts_seen == 2'd2);
    cover (dut.prefetch_clock_3_enable && starts_seen == 2'd2);
    cover (dut.advance && !start && dut.prefetch_take == 2'd3 && starts_seen == 2'd2);
    cover (!start && dut.head_clock_low_enable && starts_seen == 2'd2);
  end
`endif

`ifdef MUTANT_16
  always @* if (rst_n) mutant16: assert (!(start && dut.head_pending && dut.head_pending_high));
`endif

`ifdef MUTANT_22
  reg [63:0] shadow;
  always @(posedge clk) if (dut.head_clock_low_enable) shadow <= dut.sram_dout;
  always @* if (rst_n && dut.head_valid[0]) assert (shadow == dut.head_low);
  always @* if (rst_n && start) mutant22: assert (shadow == dut.head_low);
`endif

`ifdef BUFFER_INVARIANTS
  // The running pattern lies between the read and the head pointer, every
  // word up to the head pointer is written, and each held link word is a
  // credit not yet returned.
  wire [9:0] credit_edge = {dut.read_pointer[9:1], 1'b0};
  always @* if (rst_n) begin
    assert (held <= 10'd256);
    assert (held >= {1'b0, dut.credit_queue} + {9'd0, dut.credit});
    assert ((dut.write_pointer + {7'd0, dut.stage_level} - credit_edge) <= 10'd512);
    assert (dut.head_pointer[0] == 1'b0);
    assert (dut.stage_level <= 3'd4);
    assert ((dut.head_pointer - dut.read_pointer) <= 10'd256);
    assert ((dut.write_pointer - dut.head_pointer) <= 10'd512);
    assert ({held[8:0] - dut.credit_queue - {8'd0, dut.credit}, 1'b0}
            == dut.write_pointer + {7'd0, dut.stage_level} - credit_edge);
  end
`endif

`ifdef MUTANT_104
  always @* if (rst_n) mutant104: assert (!(!start && dut.prefetch_room && (dut.read_pointer != dut.head_pointer) && !dut.read_ready));
`endif

`ifdef MUTANT_4
  // PATTERN TIMING
  // L tokens from the cycle after a start, and the next start no sooner
  // than the last of them and 16 cycles on.
  // Undriven, so free in each cycle as the SRAM's read data.
  wire [11:0] length;
  reg [11:0] tokens;
  reg [4:0]  since_start;
  reg        after_start;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tokens <= 12'd0;
      since_start <= 5'd31;
      after_start <= 1'b0;
    end else begin
      after_start <= start;
      if (start) begin
        tokens <= length;
        since_start <= 5'd1;
      end else begin
        if (tokens != 12'd0) tokens <= tokens - 12'd1;
        if (since_start != 5'd31) since_start <= since_start + 5'd1;
      end
    end
  always @* begin
    if (start) assume (length >= 12'd16 && tokens <= 12'd1 && since_start >= 5'd16);
    assume (decode_active == (tokens != 12'd0));
    assume (token_first == after_start);
  end

  // PREFETCH
  always @* if (rst_n) begin
    assert (dut.prefetch_level <= 3'd4);
    assert ({1'b0, dut.prefetch_level} + {3'd0, dut.prefetch_pending} <= 4'd4);
    assert (dut.prefetch_fill - dut.prefetch_take == dut.prefetch_level[1:0]);
  end
  always @* if (rst_n) mutant4: assert (!(dut.advance && !start && (dut.prefetch_take == 2'd3) && dut.prefetch_clock_3_enable));
`endif

endmodule
