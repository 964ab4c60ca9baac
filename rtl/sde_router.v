// Link word steering with credits, spacing and group write buses.
module sde_router (
    input  wire         clk,
    input  wire         reset_n,

    // header FIFO
    input  wire         order_available,
    input  wire [127:0] order_counts,
    input  wire [11:0]  order_total,
    output wire         order_take,

    // link FIFO
    input  wire         head_valid,
    input  wire [127:0] head_data,
    output wire         pop,

    // group write buses and credits, hub registers
    output reg  [3:0]   wr_valid,
    output reg  [7:0]   wr_engine,
    output reg  [511:0] wr_data,
    input  wire [15:0]  cr_return,

    output wire         routed,
    output wire         idle
);

    // WORD ORDER
    wire       order_active;
    wire       word_valid;
    wire [3:0] word_engine;
    wire       word_last;
    reg  [2:0] queue_count;

    sde_word_order u_order (
        .clk              (clk),
        .reset_n          (reset_n),
        .header_available (order_available),
        .header_counts    (order_counts),
        .header_total     (order_total),
        .header_take      (order_take),
        .room             ((queue_count + {2'b00, word_valid}) < 3'd3),
        .word_valid       (word_valid),
        .word_engine      (word_engine),
        .word_last        (word_last),
        .active           (order_active)
    );

    // ORDER QUEUE
    // The queue decouples the select loop from credits and link back-pressure.
    // Room is judged on registers alone, counting the word in the order
    // output register, and still passes one word a cycle.
    reg [3:0] queue_engine [0:3];
    reg       queue_last   [0:3];
    reg [1:0] queue_write;
    reg [1:0] queue_read;

    wire [3:0] send_engine = queue_engine[queue_read];
    wire       send_last = queue_last[queue_read];

    always @(posedge clk) begin
        if (word_valid) begin
            queue_engine[queue_write] <= word_engine;
            queue_last[queue_write] <= word_last;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (word_valid) begin
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'b00, word_valid} - {2'b00, pop};
        end
    end

    // CREDITS
    reg  [8:0]  credit [0:15];
    reg  [15:0] credit_return;
    wire [15:0] credit_available;
    wire [15:0] sent_to = pop ? (16'd1 << send_engine) : 16'd0;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_credit
            assign credit_available[e] = (credit[e] != 9'd0);
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    credit[e] <= 9'd256;
                end else if (sent_to[e] && !credit_return[e]) begin
                    credit[e] <= credit[e] - 9'd1;
                end else if (credit_return[e] && !sent_to[e]) begin
                    credit[e] <= credit[e] + 9'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            credit_return <= 16'd0;
        end else begin
            credit_return <= cr_return;
        end
    end

    // SPACING
    // An engine takes a word no sooner than four cycles after its previous one.
    reg       recent_valid_1;
    reg       recent_valid_2;
    reg       recent_valid_3;
    reg [3:0] recent_engine_1;
    reg [3:0] recent_engine_2;
    reg [3:0] recent_engine_3;

    wire spacing_hold = (recent_valid_1 && (recent_engine_1 == send_engine)) ||
                        (recent_valid_2 && (recent_engine_2 == send_engine)) ||
                        (recent_valid_3 && (recent_engine_3 == send_engine));

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            recent_valid_1 <= 1'b0;
            recent_valid_2 <= 1'b0;
            recent_valid_3 <= 1'b0;
        end else begin
            recent_valid_1 <= pop;
            recent_valid_2 <= recent_valid_1;
            recent_valid_3 <= recent_valid_2;
        end
    end

    always @(posedge clk) begin
        recent_engine_1 <= send_engine;
        recent_engine_2 <= recent_engine_1;
        recent_engine_3 <= recent_engine_2;
    end

    // SEND
    wire queue_valid = (queue_count != 3'd0);
    assign pop = queue_valid && head_valid && credit_available[send_engine] && !spacing_hold;
    assign routed = pop && send_last;
    assign idle = !order_active && !word_valid && !queue_valid && !order_available;

    // WRITE BUS HUB REGISTERS
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_bus
            wire target = pop && (send_engine[3:2] == g);

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    wr_valid[g] <= 1'b0;
                end else begin
                    wr_valid[g] <= target;
                end
            end

            always @(posedge clk) begin
                if (target) begin
                    wr_engine[2*g +: 2] <= send_engine[1:0];
                    wr_data[128*g +: 128] <= head_data;
                end
            end
        end
    endgenerate

endmodule
