// Four-state reset testbench of sde_top that flags unknown and non-zero outputs around each reset.
`timescale 1ns/10ps
module four_state_tb;

  localparam PERIOD = 8.333;
  localparam PORTS = 14;
  localparam RUN_CYCLES = 32;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;

  wire         axi_phase;
  wire [19:0]  scan_out;
  wire         link_ready;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire [255:0] ch_out;
  wire [3:0]   ch_shift;
  wire [3:0]   ch_first;

  // DESIGN
  // Mode func with every other input held low.
  sde_top dut (
    .clk(clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n), .axi_phase(axi_phase),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out),
    .link_valid(1'b0), .link_ready(link_ready), .link_data(128'd0),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0), .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .ch_out(ch_out), .ch_shift(ch_shift), .ch_first(ch_first));

  always #(PERIOD / 2) clk = ~clk;

  // PORT TABLE
  // Bit 0 of low_in marks a port held low while the core is in reset, bit 1
  // one held low while the AXI side is in reset. Bit 2 marks an AXI port,
  // which is judged only where the master samples it, at clk_axi edges.
  reg [8*16-1:0] port_name [0:PORTS-1];
  reg [2:0]      low_in [0:PORTS-1];
  integer        first_unknown [0:PORTS-1];
  integer        first_high [0:PORTS-1];
  integer        samples [0:PORTS-1];
  integer        first_unsampled [0:PORTS-1];
  reg [255:0]    value [0:PORTS-1];
  reg [255:0]    seen [0:PORTS-1];

  initial begin
    port_name[0]  = "link_ready";     low_in[0]  = 3'b001;
    port_name[1]  = "s_axi_awready";  low_in[1]  = 3'b111;
    port_name[2]  = "s_axi_wready";   low_in[2]  = 3'b111;
    port_name[3]  = "s_axi_arready";  low_in[3]  = 3'b111;
    port_name[4]  = "s_axi_bvalid";   low_in[4]  = 3'b110;
    port_name[5]  = "s_axi_rvalid";   low_in[5]  = 3'b110;
    port_name[6]  = "s_axi_bresp";    low_in[6]  = 3'b100;
    port_name[7]  = "s_axi_rresp";    low_in[7]  = 3'b100;
    port_name[8]  = "s_axi_rdata";    low_in[8]  = 3'b100;
    port_name[9]  = "axi_phase";      low_in[9]  = 3'b000;
    port_name[10] = "scan_out";       low_in[10] = 3'b000;
    port_name[11] = "ch_out";         low_in[11] = 3'b001;
    port_name[12] = "ch_shift";       low_in[12] = 3'b001;
    port_name[13] = "ch_first";       low_in[13] = 3'b001;
  end

  always @* begin
    value[0]  = link_ready;
    value[1]  = s_axi_awready;
    value[2]  = s_axi_wready;
    value[3]  = s_axi_arready;
    value[4]  = s_axi_bvalid;
    value[5]  = s_axi_rvalid;
    value[6]  = s_axi_bresp;
    value[7]  = s_axi_rresp;
    value[8]  = s_axi_rdata;
    value[9]  = axi_phase;
    value[10] = scan_out;
    value[11] = ch_out;
    value[12] = ch_shift;
    value[13] = ch_first;
  end

  // SAMPLING
  // core_in_reset is rst_n after one stage on clk and one on clk_axi. At a
  // clk edge axi_phase still holds the value of the cycle that ends there,
  // so it tells whether the edge is a clk_axi edge. A port held low in a core
  // reset is sampled at every falling clk edge while core_in_reset is high,
  // an AXI port only in the cycles with axi_phase high. The readys thus count
  // at every clk_axi edge after the entry edge up to the release edge. In an
  // AXI reset the AXI ports count only from the fifth clk edge after
  // axi_rst_n falls, because the master may still see the old value at the
  // clk_axi edge where their registers take the reset.
  integer cycle = 0;
  integer port;
  integer axi_edges = 0;
  reg core_seen = 1'b1;     // rst_n at the last clk edge, high before power-up
  reg core_in_reset = 1'b0;
  reg known = 1'b0;
  reg low;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (axi_phase === 1'b1)
      core_in_reset = !core_seen;
    core_seen = rst_n;
    axi_edges = axi_rst_n ? 0 : axi_edges + 1;
  end

  always @(negedge clk) begin
    for (port = 0; port < PORTS; port = port + 1) begin
      if (known && $isunknown(value[port]) && first_unknown[port] < 0) begin
        first_unknown[port] = cycle;
        seen[port] = value[port];
      end
      low = low_in[port][2] ?
            ((low_in[port][0] && core_in_reset) || (low_in[port][1] && axi_edges >= 4)) && axi_phase === 1'b1 :
            ((low_in[port][0] && core_in_reset) || (low_in[port][1] && axi_edges >= 2));
      if (low)
        samples[port] = samples[port] + 1;
      if (low && value[port] !== 256'd0 && first_high[port] < 0) begin
        first_high[port] = cycle;
        seen[port] = value[port];
      end
    end
  end

  // RESETS
  // Each reset is held for its minimum length: 8 cycles for both together,
  // 4 for the core alone and 8 for the AXI side alone. After power-up each
  // falls once in either phase of clk_axi, with f+1 the first clk edge after
  // the fall: phase 1 makes f+1 a clk_axi edge, phase 0 makes f+2 one.

  // A port held low in a reset that was never sampled in it fails, because
  // axi_phase or core_in_reset then missed the reset.
  task require_samples(input core, input axi);
    integer index;
    begin
      for (index = 0; index < PORTS; index = index + 1) begin
        if (((core && low_in[index][0]) || (axi && low_in[index][1])) && samples[index] == 0 &&
            first_unsampled[index] < 0)
          first_unsampled[index] = cycle;
        samples[index] = 0;
      end
    end
  endtask

  task hold_reset(input core, input axi, input integer cycles, input phase);
    begin
      @(negedge clk);
      if (axi_phase !== phase)
        @(negedge clk);
      if (axi_phase !== phase) begin
        $display("FOUR-STATE axi_phase not %0d before a reset at cycle %0d", phase, cycle);
        $finish;
      end
      if (core) rst_n = 1'b0;
      if (axi) axi_rst_n = 1'b0;
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      $display("FOUR-STATE %0s released at cycle %0d, f+%0d at a clk_axi edge",
               core && axi ? "both resets" : core ? "core reset" : "AXI reset", cycle, phase ? 1 : 2);
      repeat (RUN_CYCLES) @(negedge clk);
      require_samples(core, axi);
    end
  endtask

  initial begin
    for (port = 0; port < PORTS; port = port + 1) begin
      first_unknown[port] = -1;
      first_high[port] = -1;
      samples[port] = 0;
      first_unsampled[port] = -1;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    known = 1'b1;
    $display("FOUR-STATE both resets released at cycle %0d", cycle);
    repeat (RUN_CYCLES) @(negedge clk);
    require_samples(1'b1, 1'b1);
    hold_reset(1'b1, 1'b0, 4, 1'b1);
    hold_reset(1'b1, 1'b0, 4, 1'b0);
    hold_reset(1'b0, 1'b1, 8, 1'b1);
    hold_reset(1'b0, 1'b1, 8, 1'b0);
    hold_reset(1'b1, 1'b1, 8, 1'b1);
    hold_reset(1'b1, 1'b1, 8, 1'b0);

    for (port = 0; port < PORTS; port = port + 1) begin
      if (first_unknown[port] < 0)
        $display("PASS known %0s: no X or Z after the first reset, through cycle %0d", port_name[port], cycle);
      else
        $display("FAIL known %0s: X or Z at cycle %0d (%0h)", port_name[port], first_unknown[port],
                 seen[port]);
      if (low_in[port][1:0] != 2'b00) begin
        if (first_high[port] >= 0)
          $display("FAIL low %0s: not 0 in reset at cycle %0d (%0h)", port_name[port], first_high[port],
                   seen[port]);
        else if (first_unsampled[port] >= 0)
          $display("FAIL low %0s: not sampled in the reset checked at cycle %0d", port_name[port],
                   first_unsampled[port]);
        else
          $display("PASS low %0s: 0 in every reset", port_name[port]);
      end
    end
    $display("FOUR-STATE DONE");
    $finish;
  end

endmodule
