// Even-interleave word order of one pattern, one word a cycle.
module sde_word_order (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         header_available,
    input  wire [127:0] header_counts,
    input  wire [11:0]  header_total,
    output wire         header_take,
    input  wire         room,
    output reg          word_valid,
    output wire [3:0]   word_engine,
    output reg          word_last,
    output reg          active
);

    // PATTERN STATE
    reg [7:0]  count     [0:15];
    reg [11:0] total;
    reg [11:0] words_left;

    // LOOP STATE
    // value holds a[e] + c[e], the deficit that the next word is chosen by.
    reg [13:0] value     [0:15];
    reg [7:0]  remaining [0:15];
    reg [15:0] pending;
    reg [15:0] recent_1;
    reg [15:0] recent_2;
    reg [15:0] recent_3;

    wire step = active && room;
    wire step_last = (words_left == 12'd1);
    assign header_take = header_available && (!active || (step && step_last));

    // SELECT KEYS
    // The key orders engines by words left, then by not being among the last
    // three winners, then by deficit. The sign bit is inverted so that an
    // unsigned compare orders signed deficits.
    wire [15:0] excluded = recent_1 | recent_2 | recent_3;
    wire [15:0] key [0:15];

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_key
            assign key[e] = {pending[e], !excluded[e], !value[e][13], value[e][12:0]};
        end
    endgenerate

    // SELECT
    // Every pair of engines is compared at once and the winner is the engine
    // ahead of all fifteen others, so the loop holds a single comparator
    // level. A tree of 16-bit compares misses the cycle at the slow corner.
    // Lower index wins a tie.
    wire [255:0] ahead;   // bit 16e+f: engine e is ahead of engine f
    wire [15:0]  chosen;

    genvar f;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_row
            for (f = 0; f < 16; f = f + 1) begin : g_column
                if (f == e) begin : g_self
                    assign ahead[16*e+f] = 1'b1;
                end else if (e < f) begin : g_compare
                    assign ahead[16*e+f] = key[e] >= key[f];
                end else begin : g_mirror
                    assign ahead[16*e+f] = !ahead[16*f+e];
                end
            end
            assign chosen[e] = &ahead[16*e +: 16];
        end
    endgenerate

    // OUTPUT REGISTER
    // The winner is encoded from a register, so the encoder stays out of the loop.
    reg [15:0] word_chosen;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= step;
        end
    end

    always @(posedge clk) begin
        word_chosen <= chosen;
        word_last <= step_last;
    end

    assign word_engine[3] = |word_chosen[15:8];
    assign word_engine[2] = |(word_chosen & 16'hF0F0);
    assign word_engine[1] = |(word_chosen & 16'hCCCC);
    assign word_engine[0] = |(word_chosen & 16'hAAAA);

    // UPDATE
    // Both deficit sums are formed beside the tree, so the loop closes
    // through the select tree and one multiplexer.
    wire        load = header_take;
    wire [13:0] value_kept  [0:15];
    wire [13:0] value_taken [0:15];

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_sum
            assign value_kept[e] = value[e] + {6'd0, count[e]};
            assign value_taken[e] = value_kept[e] - {2'd0, total};
        end
    endgenerate

    // Words left per engine are decremented a cycle late from the output
    // register, which keeps the decrement out of the loop. last_word allows
    // for a decrement still in flight.
    reg         lag_valid;
    wire [15:0] last_word;

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_last
            assign last_word[e] = (lag_valid && word_chosen[e]) ? (remaining[e] == 8'd2) : (remaining[e] == 8'd1);
        end
    endgenerate

    integer i;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lag_valid <= 1'b0;
        end else begin
            lag_valid <= step && !load;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            active <= 1'b0;
            pending <= 16'd0;
            recent_1 <= 16'd0;
            recent_2 <= 16'd0;
            recent_3 <= 16'd0;
            words_left <= 12'd0;
        end else if (load) begin
            active <= 1'b1;
            pending <= 16'hFFFF;
            recent_1 <= 16'd0;
            recent_2 <= 16'd0;
            recent_3 <= 16'd0;
            words_left <= header_total;
        end else if (step) begin
            if (step_last) begin
                active <= 1'b0;
            end
            for (i = 0; i < 16; i = i + 1) begin
                if (chosen[i] && last_word[i]) begin
                    pending[i] <= 1'b0;
                end
            end
            recent_1 <= chosen;
            recent_2 <= recent_1;
            recent_3 <= recent_2;
            words_left <= words_left - 12'd1;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            total <= header_total;
            for (i = 0; i < 16; i = i + 1) begin
                count[i] <= header_counts[8*i +: 8];
                remaining[i] <= header_counts[8*i +: 8];
                value[i] <= {6'd0, header_counts[8*i +: 8]};
            end
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                if (step) begin
                    value[i] <= chosen[i] ? value_taken[i] : value_kept[i];
                end
                if (lag_valid && word_chosen[i]) begin
                    remaining[i] <= remaining[i] - 8'd1;
                end
            end
        end
    end

    // DEFICIT RANGE
    // A deficit stays within a few times T (at most 2048), so 14 bits hold
    // it. The check flags a sum that wraps.
    reg     deficit_wrap;
    integer k;

    always @(*) begin
        deficit_wrap = 1'b0;
        for (k = 0; k < 16; k = k + 1) begin
            deficit_wrap = deficit_wrap || (!value[k][13] && value_kept[k][13]) ||
                           (chosen[k] && value_kept[k][13] && !value_taken[k][13]);
        end
    end

    always @(posedge clk) begin
        if (reset_n && step && !load) begin
            assert (!deficit_wrap);
        end
    end

endmodule
