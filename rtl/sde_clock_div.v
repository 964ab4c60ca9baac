// Divide-by-two clock for the AXI4-Lite side.
module sde_clock_div (
    input  wire clk,
    input  wire test_mode,
    input  wire core_reset_n,
    input  wire axi_reset_n,
    output wire clk_axi,
    output wire phase,       // high in a clk cycle that ends at a clk_axi edge
    output wire phase_next
);

    reg enable;
    reg both_held;

    // STOP CONDITION
    // The divider stops one cycle after both resets are seen, so at least one
    // clk_axi edge samples the AXI reset and clears its synchronous registers.
    wire both_in_reset = !core_reset_n && !axi_reset_n;
    wire stop = both_in_reset && both_held;

    assign phase_next = !stop && !enable;
    assign phase = enable;

    always @(posedge clk) begin
        both_held <= both_in_reset;
        enable <= phase_next;
    end

    // GATE
    sde_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (clk_axi)
    );

endmodule
