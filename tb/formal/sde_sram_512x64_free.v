// Engine SRAM whose read data is free in every cycle.
module sde_sram_512x64 (
  input  wire        clk,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [8:0]  addr,
  input  wire [63:0] din,
  input  wire [63:0] bm,
  output wire [63:0] dout
);

  // Left undriven on purpose. The preparation of sby gives every undriven
  // wire a free value in each cycle.
  wire [63:0] free_data;
  assign dout = free_data;

endmodule
