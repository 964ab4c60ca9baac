// Pattern start rule and start broadcast to the four groups.
module sde_sequencer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         phase_next,
    output reg          axi_phase,

    input  wire         start_command,
    input  wire         stop_command,
    input  wire         routed,

    // head of the header FIFO
    input  wire [11:0]  head_length,
    input  wire         head_continue,
    input  wire [7:0]   head_map,
    input  wire [127:0] head_counts,
    output wire         start_take,

    // broadcast, hub registers
    output reg  [3:0]   seq_start,
    output reg  [47:0]  seq_length,
    output reg  [7:0]   seq_map,
    output reg  [3:0]   seq_first,
    output reg  [127:0] seq_count,

    output reg          run,
    output reg  [2:0]   routed_count,
    output wire         shifting,
    output reg  [31:0]  patterns
);

    localparam [3:0] DELAY = 4'd15;   // D = 16 cycles from send to start

    // AXI PHASE
    // A twin of the divider enable, so a core reset leaves it running.
    always @(posedge clk) begin
        axi_phase <= phase_next;
    end

    // RUN
    wire run_next = start_command && !stop_command ? 1'b1 :
                    stop_command && !start_command ? 1'b0 : run;

    // ROUTED PATTERNS
    // Last words of two patterns are at least 16 sends apart, so one delay
    // counter covers every pattern in flight.
    reg  [3:0]  delay_count;
    reg  [2:0]  ready_count;
    reg  [12:0] output_count;
    reg         start_pulse;

    wire delay_done = (delay_count == 4'd1);
    wire go = run_next && (ready_count != 3'd0) && (output_count < 13'd8);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            run <= 1'b0;
            delay_count <= 4'd0;
            ready_count <= 3'd0;
            routed_count <= 3'd0;
            output_count <= 13'd0;
            start_pulse <= 1'b0;
            patterns <= 32'd0;
        end else begin
            run <= run_next;
            start_pulse <= go;

            if (routed) begin
                delay_count <= DELAY;
            end else if (delay_count != 4'd0) begin
                delay_count <= delay_count - 4'd1;
            end

            ready_count <= ready_count + {2'b00, delay_done} - {2'b00, go};
            routed_count <= routed_count + {2'b00, routed} - {2'b00, go};

            // The count runs to the end of the last shift at the ports, six
            // cycles behind the sequencer.
            if (go) begin
                output_count <= {1'b0, head_length} + 13'd6;
            end else if (output_count != 13'd0) begin
                output_count <= output_count - 13'd1;
            end

            if (start_pulse) begin
                patterns <= patterns + 32'd1;
            end
        end
    end

    assign shifting = (output_count != 13'd0);
    assign start_take = start_pulse;

    // START HUB REGISTERS
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_start
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    seq_start[g] <= 1'b0;
                end else begin
                    seq_start[g] <= start_pulse;
                end
            end

            always @(posedge clk) begin
                if (start_pulse) begin
                    seq_length[12*g +: 12] <= head_length;
                    seq_map[2*g +: 2] <= head_map[2*g +: 2];
                    seq_first[g] <= !head_continue;
                    seq_count[32*g +: 32] <= head_counts[32*g +: 32];
                end
            end
        end
    endgenerate

endmodule
