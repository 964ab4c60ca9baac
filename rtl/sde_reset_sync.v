// Two-stage reset synchronizer with a scan bypass.
module sde_reset_sync (
    input  wire clk,
    input  wire clk_last,    // clock of the second stage
    input  wire test_mode,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg stage1;
    reg stage2;

    // Assertion and release both pass the two stages, so the flops need no reset.
    always @(posedge clk) begin
        stage1 <= reset_in_n;
    end

    always @(posedge clk_last) begin
        stage2 <= stage1;
    end

    // Shift mode hands the reset pin straight to the logic.
    assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
