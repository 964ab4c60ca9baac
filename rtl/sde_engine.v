// Decode engine with its SRAM buffer, write staging, head buffer, prefetch and credit return.
module sde_engine (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         word_valid,
  input  wire [127:0] word_data,
  input  wire         start,
  input  wire [7:0]   count,
  input  wire         decode_active,
  input  wire         token_first,
  output wire [15:0]  slice,
  output reg          credit,
  output reg          error
);

  // WRITE STAGING
  reg [127:0] stage_entry0;
  reg [127:0] stage_entry1;
  reg         stage_fill;           // entry for the next link word
  reg         stage_drain;          // entry being written
  reg         stage_half;           // high half of the drain entry is next
  reg [2:0]   stage_level;          // SRAM words held

  wire stage_full = stage_level > 3'd2;
  wire accept = word_valid && !stage_full;
  wire overrun = word_valid && stage_full;

  wire stage_clock0;
  wire stage_clock1;

  sde_clock_gate u_stage_gate0 (
    .clk         (clk),
    .enable      (accept && !stage_fill),
    .test_enable (scan_en),
    .gated_clk   (stage_clock0)
  );

  sde_clock_gate u_stage_gate1 (
    .clk         (clk),
    .enable      (accept && stage_fill),
    .test_enable (scan_en),
    .gated_clk   (stage_clock1)
  );

  always @(posedge stage_clock0 or negedge rst_n) begin
    if (!rst_n) begin
      stage_entry0 <= 128'd0;
    end else begin
      stage_entry0 <= word_data;
    end
  end

  always @(posedge stage_clock1 or negedge rst_n) begin
    if (!rst_n) begin
      stage_entry1 <= 128'd0;
    end else begin
      stage_entry1 <= word_data;
    end
  end

  reg [63:0] stage_word;

  always @* begin
    case ({stage_drain, stage_half})
      2'b00:   stage_word = stage_entry0[63:0];
      2'b01:   stage_word = stage_entry0[127:64];
      2'b10:   stage_word = stage_entry1[63:0];
      default: stage_word = stage_entry1[127:64];
    endcase
  end

  // BUFFER POINTERS
  reg [9:0] write_pointer;          // extended word addresses
  reg [9:0] read_pointer;
  reg [9:0] head_pointer;           // next pattern's first word
  reg [1:0] head_issued;
  reg [1:0] head_valid;
  reg       head_pending;
  reg       head_pending_high;
  reg       prefetch_pending;
  reg [2:0] prefetch_level;
  reg [1:0] prefetch_fill;
  reg [1:0] prefetch_take;

  // A word is written once the write pointer has passed it by 1 to 512 words.
  wire read_ready = (write_pointer - read_pointer - 10'd1) < 10'd512;
  wire head_ready = (write_pointer - head_pointer - 10'd2) < 10'd512;
  wire start_ready = (write_pointer - head_pointer - 10'd3) < 10'd512;

  // PORT ARBITER
  wire prefetch_room = ({1'b0, prefetch_level} + {3'd0, prefetch_pending}) < 4'd4;
  wire prefetch_want = !start && prefetch_room && (read_pointer != head_pointer) && read_ready;
  wire head_want = !start && (head_issued != 2'd2) && head_ready;
  wire start_want = start && (count > 8'd1) && start_ready;
  wire read_want = prefetch_want || head_want || start_want;

  wire write_go = (stage_level != 3'd0) && (stage_full || !read_want);
  wire read_go = read_want && !stage_full;
  wire prefetch_go = read_go && (prefetch_want || start_want);
  wire head_go = read_go && !prefetch_want && head_want;

  wire [9:0] start_address = head_pointer + 10'd2;
  wire [8:0] head_address = head_pointer[8:0] + {8'd0, head_issued[0]};
  wire [8:0] read_address = start ? start_address[8:0] : (prefetch_want ? read_pointer[8:0] : head_address);
  wire [8:0] sram_address = write_go ? write_pointer[8:0] : read_address;
  wire       slot_done = prefetch_go && read_address[0];

  wire [63:0] sram_dout;

  sde_sram_512x64 u_sram (
    .clk  (clk),
    .men  (write_go || read_go),
    .wen  (write_go),
    .ren  (read_go),
    .addr (sram_address),
    .din  (stage_word),
    .bm   ({64{1'b1}}),
    .dout (sram_dout)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_fill <= 1'b0;
      stage_drain <= 1'b0;
      stage_half <= 1'b0;
      stage_level <= 3'd0;
      write_pointer <= 10'd0;
    end else begin
      if (accept) begin
        stage_fill <= !stage_fill;
      end
      if (write_go) begin
        stage_half <= !stage_half;
        write_pointer <= write_pointer + 10'd1;
      end
      if (write_go && stage_half) begin
        stage_drain <= !stage_drain;
      end
      stage_level <= stage_level + {accept, 1'b0} - {2'b00, write_go};
    end
  end

  // HEAD BUFFER
  // Read data goes straight into the head and prefetch registers because the
  // macro's clock-to-output leaves about 1 ns of the cycle.
  reg [63:0] head_low;
  reg [63:0] head_high;

  wire head_clock_low;
  wire head_clock_high;

  sde_clock_gate u_head_gate_low (
    .clk         (clk),
    .enable      (head_pending && !head_pending_high && !start),
    .test_enable (scan_en),
    .gated_clk   (head_clock_low)
  );

  sde_clock_gate u_head_gate_high (
    .clk         (clk),
    .enable      (head_pending && head_pending_high && !start),
    .test_enable (scan_en),
    .gated_clk   (head_clock_high)
  );

  always @(posedge head_clock_low or negedge rst_n) begin
    if (!rst_n) begin
      head_low <= 64'd0;
    end else begin
      head_low <= sram_dout;
    end
  end

  always @(posedge head_clock_high or negedge rst_n) begin
    if (!rst_n) begin
      head_high <= 64'd0;
    end else begin
      head_high <= sram_dout;
    end
  end

  // PREFETCH
  reg [63:0] prefetch_entry0;
  reg [63:0] prefetch_entry1;
  reg [63:0] prefetch_entry2;
  reg [63:0] prefetch_entry3;

  wire       land = prefetch_pending && !start;
  wire [3:0] prefetch_clock;

  sde_clock_gate u_prefetch_gate0 (
    .clk         (clk),
    .enable      (land && (prefetch_fill == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clock[0])
  );

  sde_clock_gate u_prefetch_gate1 (
    .clk         (clk),
    .enable      (land && (prefetch_fill == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clock[1])
  );

  sde_clock_gate u_prefetch_gate2 (
    .clk         (clk),
    .enable      (land && (prefetch_fill == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clock[2])
  );

  sde_clock_gate u_prefetch_gate3 (
    .clk         (clk),
    .enable      (land && (prefetch_fill == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clock[3])
  );

  always @(posedge prefetch_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_entry0 <= 64'd0;
    end else begin
      prefetch_entry0 <= sram_dout;
    end
  end

  always @(posedge prefetch_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_entry1 <= 64'd0;
    end else begin
      prefetch_entry1 <= sram_dout;
    end
  end

  always @(posedge prefetch_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_entry2 <= 64'd0;
    end else begin
      prefetch_entry2 <= sram_dout;
    end
  end

  always @(posedge prefetch_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_entry3 <= 64'd0;
    end else begin
      prefetch_entry3 <= sram_dout;
    end
  end

  reg [63:0] next_word;

  always @* begin
    case (prefetch_take)
      2'd0:    next_word = prefetch_entry0;
      2'd1:    next_word = prefetch_entry1;
      2'd2:    next_word = prefetch_entry2;
      default: next_word = prefetch_entry3;
    endcase
  end

  wire next_valid = prefetch_level != 3'd0;

  // DECODER
  wire advance;
  wire underrun_first;

  sde_engine_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .decode_active  (decode_active),
    .token_first    (token_first),
    .head_low       (head_low),
    .head_high      (head_high),
    .head_valid     (head_valid),
    .next_word      (next_word),
    .next_valid     (next_valid),
    .advance        (advance),
    .underrun_first (underrun_first),
    .slice          (slice)
  );

  wire take = advance && next_valid;

  // READ SIDE STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      head_pointer <= 10'd0;
      head_issued <= 2'd0;
      head_valid <= 2'b00;
      head_pending <= 1'b0;
      head_pending_high <= 1'b0;
      prefetch_pending <= 1'b0;
      prefetch_level <= 3'd0;
      prefetch_fill <= 2'd0;
      prefetch_take <= 2'd0;
    end else begin
      head_pending <= head_go;
      head_pending_high <= head_issued[0];
      prefetch_pending <= prefetch_go;
      if (start) begin
        read_pointer <= start_address + {9'd0, prefetch_go};
        head_pointer <= head_pointer + {1'b0, count, 1'b0};
        head_issued <= 2'd0;
        head_valid <= 2'b00;
        prefetch_level <= 3'd0;
        prefetch_fill <= 2'd0;
        prefetch_take <= 2'd0;
      end else begin
        if (prefetch_go) begin
          read_pointer <= read_pointer + 10'd1;
        end
        if (head_go) begin
          head_issued <= head_issued + 2'd1;
        end
        if (head_pending) begin
          head_valid <= head_valid | {head_pending_high, !head_pending_high};
        end
        if (prefetch_pending) begin
          prefetch_fill <= prefetch_fill + 2'd1;
        end
        if (take) begin
          prefetch_take <= prefetch_take + 2'd1;
        end
        prefetch_level <= prefetch_level + {2'b00, prefetch_pending} - {2'b00, take};
      end
    end
  end

  // CREDIT RETURN
  // The head slot is returned at the start that consumes it, not when it is
  // read. An earlier credit would let the router wrap onto the oldest unread
  // slot of the running pattern, because the write pointer only moves in order.
  // At the same start every slot of the old pattern not fully read is returned.
  wire [8:0] unread_words = head_pointer[8:0] - read_pointer[8:0];
  wire [8:0] switch_credits = start ? ({1'b0, unread_words[8:1]} + {8'd0, unread_words[0]} + 9'd1) : 9'd0;

  reg  [8:0] credit_queue;
  wire       credit_now = credit_queue != 9'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_queue <= 9'd0;
      credit <= 1'b0;
      error <= 1'b0;
    end else begin
      credit_queue <= credit_queue + switch_credits + {8'd0, slot_done} - {8'd0, credit_now};
      credit <= credit_now;
      error <= overrun || underrun_first;
    end
  end

  // CHECKS
  // The reset holds every term low. Start state is random until the
  // synchronized reset arrives, and two-state random values pass a case
  // equality, so the checks wait for the reset. The flag feeds no logic
  // and synthesis drops it.
  reg checking = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else begin
      checking <= checking;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (overrun !== 1'b1);
      assert ((start && (head_valid != 2'b11)) !== 1'b1);
      assert ((advance && !start && !next_valid && ((read_pointer != head_pointer) || prefetch_pending)) !== 1'b1);
    end
  end

endmodule
