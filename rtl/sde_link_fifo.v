// Link input registers and four-entry word FIFO.
module sde_link_fifo (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         link_valid,
    output reg          link_ready,
    input  wire [127:0] link_data,
    input  wire         halt,
    input  wire         pop,
    output wire         head_valid,
    output wire [127:0] head_data
);

    // INPUT REGISTERS
    // The pins go straight into flops because of the 4.2 ns input delay. A
    // transfer is recognised one cycle later from the captured valid and the
    // ready that was on the port at that edge.
    reg         input_valid;
    reg [127:0] input_data;
    reg         ready_at_edge;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            ready_at_edge <= 1'b0;
        end else begin
            input_valid <= link_valid;
            ready_at_edge <= link_ready;
        end
    end

    always @(posedge clk) begin
        input_data <= link_data;
    end

    wire push = input_valid && ready_at_edge;

    // STORAGE
    reg [127:0] entry [0:3];
    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;
    reg [2:0]   count;

    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= input_data;
        end
    end

    wire [2:0] count_next = count + {2'b00, push} - {2'b00, pop};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_data = entry[read_pointer];

    // READY
    // Every cycle with ready high is counted as a word in flight, so the
    // ready never depends on the valid pin and at most three entries fill.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            link_ready <= 1'b0;
        end else begin
            link_ready <= !halt && (count_next + {2'b00, link_ready} <= 3'd2);
        end
    end

endmodule
