// Header banks, bank ownership, header fetch and header FIFO.
module sde_header_store #(
    parameter NUM_MAPS = 3
) (
    input  wire         clk,
    input  wire         reset_n,

    // commit from CTRL
    input  wire         commit,
    input  wire         commit_bank,
    input  wire [6:0]   commit_count,
    output wire         commit_error,
    output reg  [1:0]   own,

    // header window access
    input  wire         access_valid,
    input  wire         access_write,
    input  wire         access_bank,
    input  wire [7:0]   access_word,
    input  wire         access_half,
    input  wire [31:0]  access_wdata,
    input  wire [3:0]   access_wstrb,
    output wire         access_error,
    output wire [63:0]  access_rdata,

    // router side of the header FIFO
    output wire         order_available,
    input  wire         order_take,
    output wire [127:0] order_counts,
    output wire [11:0]  order_total,

    // sequencer side of the header FIFO
    input  wire         start_take,
    output wire [11:0]  head_length,
    output wire         head_continue,
    output wire [7:0]   head_map,
    output wire [127:0] head_counts,
    output wire [2:0]   fifo_count,

    output reg          header_error
);

    // BANK OWNERSHIP
    reg [6:0] header_count_0;
    reg [6:0] header_count_1;

    wire commit_owned = commit_bank ? own[1] : own[0];
    wire commit_count_bad = (commit_count == 7'd0) || (commit_count > 7'd64);
    assign commit_error = commit_owned || commit_count_bad;
    wire commit_accept = commit && !commit_error;

    wire       release_bank;
    wire       release_index;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            own <= 2'b00;
            header_count_0 <= 7'd0;
            header_count_1 <= 7'd0;
        end else begin
            if (commit_accept && !commit_bank) begin
                own[0] <= 1'b1;
                header_count_0 <= commit_count;
            end
            if (commit_accept && commit_bank) begin
                own[1] <= 1'b1;
                header_count_1 <= commit_count;
            end
            if (release_bank && !release_index) begin
                own[0] <= 1'b0;
            end
            if (release_bank && release_index) begin
                own[1] <= 1'b0;
            end
        end
    end

    // FETCH ISSUE
    reg       fetch_bank;
    reg [5:0] fetch_header;
    reg [1:0] fetch_word;
    reg [1:0] headers_in_flight;
    reg [2:0] write_pointer;
    reg [2:0] order_pointer;
    reg [2:0] read_pointer;

    assign fifo_count = write_pointer - read_pointer;

    wire [6:0] visit_count = fetch_bank ? header_count_1 : header_count_0;
    wire       visit_owned = fetch_bank ? own[1] : own[0];
    wire       fetch_room = ({1'b0, fifo_count} + {2'b00, headers_in_flight}) < 4'd4;
    wire       fetch_continue = (fetch_word != 2'd0);
    wire       fetch_begin = !fetch_continue && visit_owned && fetch_room;
    wire       fetch_issue = !header_error && (fetch_continue || fetch_begin);
    wire       fetch_last_header = ({1'b0, fetch_header} == visit_count - 7'd1);

    wire       header_done;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_bank <= 1'b0;
            fetch_header <= 6'd0;
            fetch_word <= 2'd0;
        end else if (fetch_issue) begin
            fetch_word <= fetch_word + 2'd1;
            if (fetch_word == 2'd3) begin
                if (fetch_last_header) begin
                    fetch_header <= 6'd0;
                    fetch_bank <= !fetch_bank;
                end else begin
                    fetch_header <= fetch_header + 6'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            headers_in_flight <= 2'd0;
        end else if (fetch_issue && fetch_begin && !header_done) begin
            headers_in_flight <= headers_in_flight + 2'd1;
        end else if (header_done && !(fetch_issue && fetch_begin)) begin
            headers_in_flight <= headers_in_flight - 2'd1;
        end
    end

    // SRAM PORTS
    // Each bank has exactly one owner, so the fetch and the header window
    // never drive the same macro in one cycle.
    wire access_go = access_valid && !access_error;
    assign access_error = access_bank ? own[1] : own[0];

    wire [7:0]  fetch_address = {fetch_header, fetch_word};
    wire [63:0] bank_write_data = {access_wdata, access_wdata};
    wire [7:0]  bank_byte_enable = access_half ? {access_wstrb, 4'b0000} : {4'b0000, access_wstrb};

    wire        fetch_use_0 = fetch_issue && !fetch_bank;
    wire        fetch_use_1 = fetch_issue && fetch_bank;
    wire        access_use_0 = access_go && !access_bank;
    wire        access_use_1 = access_go && access_bank;
    wire [63:0] bank_read_0;
    wire [63:0] bank_read_1;

    sde_sram_256x64 u_bank_0 (
        .clk         (clk),
        .enable      (fetch_use_0 || access_use_0),
        .write       (access_use_0 && access_write),
        .address     (fetch_use_0 ? fetch_address : access_word),
        .write_data  (bank_write_data),
        .byte_enable (bank_byte_enable),
        .read_data   (bank_read_0)
    );

    sde_sram_256x64 u_bank_1 (
        .clk         (clk),
        .enable      (fetch_use_1 || access_use_1),
        .write       (access_use_1 && access_write),
        .address     (fetch_use_1 ? fetch_address : access_word),
        .write_data  (bank_write_data),
        .byte_enable (bank_byte_enable),
        .read_data   (bank_read_1)
    );

    // READ CAPTURE
    // The macro output is 6.6 ns late at the slow corner, so it is captured
    // every cycle with no logic in front of the flops.
    reg [63:0] captured_0;
    reg [63:0] captured_1;

    always @(posedge clk) begin
        captured_0 <= bank_read_0;
        captured_1 <= bank_read_1;
    end

    assign access_rdata = access_bank ? captured_1 : captured_0;

    // FETCH PIPELINE TAGS
    reg       read_valid;
    reg       read_bank;
    reg [1:0] read_word;
    reg       read_last;
    reg       word_valid;
    reg       word_bank;
    reg [1:0] word_index;
    reg       word_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_valid <= fetch_issue;
            word_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_bank <= fetch_bank;
        read_word <= fetch_word;
        read_last <= fetch_last_header;
        word_bank <= read_bank;
        word_index <= read_word;
        word_last <= read_last;
    end

    // SELECTED WORD
    // The word of the bank that was read is registered before the header
    // check and the count sum, so that the bank select drives only this
    // register's data inputs and the sum starts from flops. This is one
    // more cycle in the header fetch, which runs ahead of the starts
    // through the four-entry header FIFO. Sign-off's setup report on the
    // routed top found the select, fanned out to every bit of the sum,
    // on the worst path into fifo_total.
    reg        pick_valid;
    reg        pick_bank;
    reg [1:0]  pick_index;
    reg        pick_last;
    reg [63:0] word_data;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        pick_bank <= word_bank;
        pick_index <= word_index;
        pick_last <= word_last;
        word_data <= word_bank ? captured_1 : captured_0;
    end

    // HEADER CHECK
    reg [11:0] length_field;
    reg        continue_field;
    reg [7:0]  map_field;
    reg [63:0] counts_low;
    reg [10:0] total_low;
    reg        bad_early;

    wire [11:0] word_length = word_data[11:0];
    wire [7:0]  word_map = word_data[23:16];
    wire        map_bad = (word_map[1:0] >= NUM_MAPS) || (word_map[3:2] >= NUM_MAPS) ||
                          (word_map[5:4] >= NUM_MAPS) || (word_map[7:6] >= NUM_MAPS);
    wire        length_bad = (word_length < 12'd16);

    reg         counts_bad;
    reg [10:0]  counts_sum;
    integer     engine;

    always @(*) begin
        counts_bad = 1'b0;
        counts_sum = 11'd0;
        for (engine = 0; engine < 8; engine = engine + 1) begin
            counts_bad = counts_bad || (word_data[8*engine +: 8] == 8'd0) || (word_data[8*engine +: 8] > 8'd128);
            counts_sum = counts_sum + {3'b000, word_data[8*engine +: 8]};
        end
    end

    wire word_0 = pick_valid && (pick_index == 2'd0);
    wire word_1 = pick_valid && (pick_index == 2'd1);
    wire word_2 = pick_valid && (pick_index == 2'd2);

    always @(posedge clk) begin
        if (word_0) begin
            length_field <= word_length;
            continue_field <= word_data[12];
            map_field <= word_map;
        end
        if (word_1) begin
            counts_low <= word_data;
            total_low <= counts_sum;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bad_early <= 1'b0;
        end else if (word_0) begin
            bad_early <= length_bad || map_bad;
        end else if (word_1) begin
            bad_early <= bad_early || counts_bad;
        end
    end

    wire header_bad = bad_early || counts_bad;
    assign header_done = word_2;
    wire push = word_2 && !header_bad && !header_error;

    assign release_bank = push && pick_last;
    assign release_index = pick_bank;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            header_error <= 1'b0;
        end else if (word_2 && header_bad) begin
            header_error <= 1'b1;
        end
    end

    // HEADER FIFO
    reg [11:0]  fifo_length   [0:3];
    reg         fifo_continue [0:3];
    reg [7:0]   fifo_map      [0:3];
    reg [127:0] fifo_counts   [0:3];
    reg [11:0]  fifo_total    [0:3];

    always @(posedge clk) begin
        if (push) begin
            fifo_length[write_pointer[1:0]] <= length_field;
            fifo_continue[write_pointer[1:0]] <= continue_field;
            fifo_map[write_pointer[1:0]] <= map_field;
            fifo_counts[write_pointer[1:0]] <= {word_data, counts_low};
            fifo_total[write_pointer[1:0]] <= {1'b0, total_low} + {1'b0, counts_sum};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            order_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (order_take) begin
                order_pointer <= order_pointer + 3'd1;
            end
            if (start_take) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    assign order_available = (write_pointer != order_pointer);
    assign order_counts = fifo_counts[order_pointer[1:0]];
    assign order_total = fifo_total[order_pointer[1:0]];

    assign head_length = fifo_length[read_pointer[1:0]];
    assign head_continue = fifo_continue[read_pointer[1:0]];
    assign head_map = fifo_map[read_pointer[1:0]];
    assign head_counts = fifo_counts[read_pointer[1:0]];

endmodule
