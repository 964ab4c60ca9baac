// Core side of the register interface and configuration hub registers.
module sde_core_regs (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         phase,

    // request and response with the AXI side
    input  wire         request_valid,
    input  wire         request_write,
    input  wire [9:0]   request_address,
    input  wire [31:0]  request_wdata,
    input  wire [3:0]   request_wstrb,
    input  wire         request_bank,
    output reg          response_valid,
    output reg          response_error,
    output reg  [31:0]  response_rdata,

    // commands
    output wire         start_command,
    output wire         stop_command,
    output wire         commit,
    output wire         commit_bank,
    output wire [6:0]   commit_count,
    input  wire         commit_error,

    // header window
    output wire         access_valid,
    output wire         access_write,
    output wire         access_bank,
    output wire [7:0]   access_word,
    output wire         access_half,
    output wire [31:0]  access_wdata,
    output wire [3:0]   access_wstrb,
    input  wire         access_error,
    input  wire [63:0]  access_rdata,

    // status sources
    input  wire         run,
    input  wire [1:0]   own,
    input  wire         idle,
    input  wire [2:0]   routed_count,
    input  wire [31:0]  patterns,
    input  wire         header_error,

    // groups, hub registers
    output reg  [3:0]   cfg_valid,
    output reg  [3:0]   cfg_write,
    output reg  [23:0]  cfg_addr,
    output reg  [127:0] cfg_wdata,
    input  wire [127:0] cfg_rdata,
    input  wire [15:0]  st_error
);

    // REQUEST CAPTURE
    // AXI-side registers change only at clk_axi edges, so they are sampled at
    // the clk edge between two of them (phase low) and each request is taken
    // exactly once. Crossing registers use a synchronous reset.
    reg        take;
    reg        take_write;
    reg [9:0]  take_address;
    reg [31:0] take_wdata;
    reg [3:0]  take_wstrb;
    reg        take_bank;

    always @(posedge clk) begin
        if (!reset_n) begin
            take <= 1'b0;
        end else begin
            take <= !phase && request_valid;
        end
    end

    always @(posedge clk) begin
        if (!phase && request_valid) begin
            take_write <= request_write;
            take_address <= request_address;
            take_wdata <= request_wdata;
            take_wstrb <= request_wstrb;
            take_bank <= request_bank;
        end
    end

    // DECODE
    wire is_ctrl     = (take_address == 10'h000);
    wire is_status   = (take_address == 10'h001);
    wire is_error    = (take_address == 10'h003);
    wire is_patterns = (take_address == 10'h004);
    wire is_cfg      = (take_address[9:8] == 2'b01);
    wire is_header   = take_address[9];
    wire is_known    = is_ctrl || is_status || is_error || is_patterns || is_cfg || is_header;

    wire ctrl_write = take && take_write && is_ctrl;

    assign start_command = ctrl_write && take_wdata[0];
    assign stop_command = ctrl_write && take_wdata[1];
    assign commit = ctrl_write && take_wdata[4];
    assign commit_bank = take_wdata[5];
    assign commit_count = take_wdata[14:8];

    assign access_valid = take && is_header;
    assign access_write = take_write;
    assign access_bank = take_bank;
    assign access_word = take_address[8:1];
    assign access_half = take_address[0];
    assign access_wdata = take_wdata;
    assign access_wstrb = take_wstrb;

    // ERROR REGISTER
    reg [15:0] engine_error;
    reg [15:0] st_error_hub;

    wire [15:0] engine_clear = (take && take_write && is_error) ? take_wdata[31:16] : 16'd0;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            st_error_hub <= 16'd0;
            engine_error <= 16'd0;
        end else begin
            st_error_hub <= st_error;
            engine_error <= (engine_error & ~engine_clear) | st_error_hub;
        end
    end

    // CONFIGURATION HUB REGISTERS
    reg [127:0] cfg_rdata_hub;

    // Only the lane indices are taken. The group drives the other bits of
    // each byte as constant zero, so its timing view has no arc for them.
    localparam [31:0] CFG_LANE_BITS = 32'h3F3F_3F3F;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_cfg
            wire select = take && is_cfg && (take_address[7:6] == g);

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    cfg_valid[g] <= 1'b0;
                end else begin
                    cfg_valid[g] <= select;
                end
            end

            always @(posedge clk) begin
                if (select) begin
                    cfg_write[g] <= take_write;
                    cfg_addr[6*g +: 6] <= take_address[5:0];
                    cfg_wdata[32*g +: 32] <= take_wdata;
                end
                cfg_rdata_hub[32*g +: 32] <= cfg_rdata[32*g +: 32] & CFG_LANE_BITS;
            end
        end
    endgenerate

    // ACCESS TIMING
    // Answers leave at a clk edge between two clk_axi edges, two cycles after
    // the take for registers, four for the header window and six for CFG.
    localparam [2:0] SOURCE_ZERO     = 3'd0;
    localparam [2:0] SOURCE_STATUS   = 3'd1;
    localparam [2:0] SOURCE_ERROR    = 3'd2;
    localparam [2:0] SOURCE_PATTERNS = 3'd3;
    localparam [2:0] SOURCE_HEADER   = 3'd4;
    localparam [2:0] SOURCE_CFG      = 3'd5;

    reg       busy;
    reg [2:0] wait_count;
    reg [2:0] source;
    reg       error_held;

    wire [2:0] take_source = is_status   ? SOURCE_STATUS :
                             is_error    ? SOURCE_ERROR :
                             is_patterns ? SOURCE_PATTERNS :
                             is_header   ? SOURCE_HEADER :
                             is_cfg      ? SOURCE_CFG : SOURCE_ZERO;

    wire take_error = !is_known ||
                      (commit && commit_error) ||
                      (is_header && access_error);

    wire answer = busy && (wait_count == 3'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            wait_count <= 3'd0;
            source <= SOURCE_ZERO;
            error_held <= 1'b0;
        end else if (take) begin
            busy <= 1'b1;
            wait_count <= is_cfg ? 3'd4 : is_header ? 3'd2 : 3'd0;
            source <= take_write ? SOURCE_ZERO : take_source;
            error_held <= take_error;
        end else if (answer) begin
            busy <= 1'b0;
        end else if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
        end
    end

    // RESPONSE
    wire [31:0] status_word = {16'd0, 5'd0, routed_count, 4'd0, idle, own, run};
    wire [31:0] error_word = {engine_error, 15'd0, header_error};
    wire [31:0] header_word = access_half ? access_rdata[63:32] : access_rdata[31:0];
    wire [31:0] cfg_word = cfg_rdata_hub[32*take_address[7:6] +: 32];

    reg [31:0] read_word;

    always @(*) begin
        case (source)
            SOURCE_STATUS:   read_word = status_word;
            SOURCE_ERROR:    read_word = error_word;
            SOURCE_PATTERNS: read_word = patterns;
            SOURCE_HEADER:   read_word = header_word;
            SOURCE_CFG:      read_word = cfg_word;
            default:         read_word = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            response_valid <= 1'b0;
            response_error <= 1'b0;
            response_rdata <= 32'd0;
        end else if (!phase) begin
            response_valid <= answer;
            if (answer) begin
                response_error <= error_held;
                response_rdata <= error_held ? 32'd0 : read_word;
            end
        end
    end

endmodule
