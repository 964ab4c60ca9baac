// Lane crossbar with register-held channel maps and the channel output register.
module sde_xbar #(
  parameter NUM_MAPS = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [63:0] slices,
  input  wire        slice_shift,
  input  wire        slice_first,
  input  wire [1:0]  slice_map,
  input  wire        config_valid,
  input  wire        config_write,
  input  wire [5:0]  config_addr,
  input  wire [31:0] config_wdata,
  output wire [31:0] cfg_rdata,
  output reg  [63:0] ch_out,
  output reg         ch_shift,
  output reg         ch_first
);

  localparam MAP_BITS = 64 * 6;

  // LANE REGISTER
  reg [63:0] lane;
  reg        lane_shift;
  reg        lane_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= 64'd0;
      lane_shift <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      lane <= slices;
      lane_shift <= slice_shift;
      lane_first <= slice_first;
    end
  end

  // MAP SELECT COPIES
  // The map select of the lane register drives the selects of all 64
  // channels. Eight equal copies, each for eight channels, keep its buffer
  // tree short. The keep attribute on the process stops synthesis from
  // merging the copies, which a keep on the register alone does not.
  wire [15:0] lane_map;             // copy k in bits 2k+1 and 2k

  genvar copy_index;

  generate
    for (copy_index = 0; copy_index < 8; copy_index = copy_index + 1) begin : map_copies
      reg [1:0] select;

      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          select <= 2'd0;
        end else begin
          select <= slice_map;
        end
      end

      assign lane_map[copy_index*2 +: 2] = select;
    end
  endgenerate

  // MAP REGISTERS
  // Each configuration word has its own clock gate, so a map register is
  // clocked only by the write that addresses it.
  wire [NUM_MAPS*MAP_BITS-1:0] map_bits;
  wire [23:0]                  write_word = {config_wdata[29:24], config_wdata[21:16], config_wdata[13:8], config_wdata[5:0]};

  genvar map_index;
  genvar word_index;

  generate
    for (map_index = 0; map_index < NUM_MAPS; map_index = map_index + 1) begin : maps
      for (word_index = 0; word_index < 16; word_index = word_index + 1) begin : words
        localparam [5:0] ADDRESS = map_index * 16 + word_index;

        wire       load = config_valid && config_write && (config_addr == ADDRESS);
        wire       word_clock;
        reg [23:0] selects;

        sde_clock_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (word_clock)
        );

        always @(posedge word_clock or negedge rst_n) begin
          if (!rst_n) begin
            selects <= 24'd0;
          end else begin
            selects <= write_word;
          end
        end

        assign map_bits[map_index*MAP_BITS+word_index*24 +: 24] = selects;
      end
    end
  endgenerate

  // CHANNEL MULTIPLEXER
  reg [5:0]  channel_select;
  reg [63:0] channel_next;
  integer    map_number;
  integer    channel;

  always @* begin
    for (channel = 0; channel < 64; channel = channel + 1) begin
      channel_select = map_bits[channel*6 +: 6];
      for (map_number = 1; map_number < NUM_MAPS; map_number = map_number + 1) begin
        if (lane_map[(channel/8)*2 +: 2] == map_number[1:0]) begin
          channel_select = map_bits[map_number*MAP_BITS+channel*6 +: 6];
        end
      end
      channel_next[channel] = lane_shift && lane[channel_select];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_out <= 64'd0;
      ch_shift <= 1'b0;
      ch_first <= 1'b0;
    end else begin
      ch_out <= channel_next;
      ch_shift <= lane_shift;
      ch_first <= lane_first;
    end
  end

  // CONFIGURATION READ
  reg  [23:0] read_word;
  reg  [23:0] read_data;
  wire        read_clock;
  integer     read_map;

  always @* begin
    read_word = 24'd0;
    for (read_map = 0; read_map < NUM_MAPS; read_map = read_map + 1) begin
      if (config_addr[5:4] == read_map[1:0]) begin
        read_word = map_bits[read_map*MAP_BITS+config_addr[3:0]*24 +: 24];
      end
    end
  end

  sde_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (config_valid && !config_write),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 24'd0;
    end else begin
      read_data <= read_word;
    end
  end

  assign cfg_rdata = {2'b00, read_data[23:18], 2'b00, read_data[17:12], 2'b00, read_data[11:6], 2'b00, read_data[5:0]};

endmodule
