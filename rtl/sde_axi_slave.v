// AXI4-Lite slave on the divided clock, one access at a time.
module sde_axi_slave (
    input  wire        clk_axi,
    input  wire        reset_n,
    input  wire        core_reset_n,       // changes at clk_axi edges only

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,

    // request and response with the core side
    output reg         request_valid,
    output reg         request_write,
    output reg  [9:0]  request_address,
    output reg  [31:0] request_wdata,
    output reg  [3:0]  request_wstrb,
    output reg         request_bank,
    input  wire        response_valid,
    input  wire        response_error,
    input  wire [31:0] response_rdata
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // Every register here is reset synchronously at clk_axi edges. The clock
    // divider gives at least one such edge while the AXI reset is asserted.

    // HELD HALVES
    reg        write_address_held;
    reg [9:0]  write_address;
    reg        write_data_held;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg        read_address_held;
    reg [9:0]  read_address;
    reg        busy;
    reg        waiting;
    reg        hbank;

    // READYS
    // The core reset gates the readys directly, since their registers see it
    // one clk_axi edge after the core has entered reset.
    reg        write_address_ready;
    reg        write_data_ready;
    reg        read_address_ready;

    assign s_axi_awready = write_address_ready && core_reset_n;
    assign s_axi_wready = write_data_ready && core_reset_n;
    assign s_axi_arready = read_address_ready && core_reset_n;

    wire aw_take = s_axi_awvalid && s_axi_awready;
    wire w_take = s_axi_wvalid && s_axi_wready;
    wire ar_take = s_axi_arvalid && s_axi_arready;

    wire       aw_have = write_address_held || aw_take;
    wire       w_have = write_data_held || w_take;
    wire       ar_have = read_address_held || ar_take;
    wire [9:0] aw_address = write_address_held ? write_address : s_axi_awaddr[11:2];
    wire [31:0] w_data = write_data_held ? write_data : s_axi_wdata;
    wire [3:0] w_strobe = write_data_held ? write_strobe : s_axi_wstrb;
    wire [9:0] ar_address = read_address_held ? read_address : s_axi_araddr[11:2];

    // ARBITRATION
    // A complete write goes ahead of a read that is pending at the same time.
    wire       write_go = !busy && aw_have && w_have;
    wire       read_go = !busy && !write_go && ar_have;
    wire       go = write_go || read_go;
    wire [9:0] go_address = write_go ? aw_address : ar_address;

    // DECODE
    wire go_hbank = (go_address == 10'h002);
    wire go_core = go_address[9] || go_address[8] ||
                   (go_address == 10'h000) || (go_address == 10'h001) ||
                   (go_address == 10'h003) || (go_address == 10'h004);

    // A core access that goes while the core is in reset is answered SLVERR
    // here and never reaches the core.
    wire core_go = go && go_core && core_reset_n;
    wire local_answer = go && !core_go;
    wire local_error = !go_hbank;

    wire core_answer = waiting && response_valid;
    wire core_lost = waiting && !response_valid && !core_reset_n;

    wire write_done = s_axi_bvalid && s_axi_bready;
    wire read_done = s_axi_rvalid && s_axi_rready;
    wire busy_next = go || (busy && !write_done && !read_done);

    wire write_address_held_next = aw_have && !write_go;
    wire write_data_held_next = w_have && !write_go;
    wire read_address_held_next = ar_have && !read_go;

    // HANDSHAKE AND STATE
    // An access passed to the core at the edge where the core enters reset
    // is lost there, and is answered SLVERR at the next clk_axi edge.
    always @(posedge clk_axi) begin
        if (!reset_n) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            read_address_held <= 1'b0;
            busy <= 1'b0;
            waiting <= 1'b0;
            hbank <= 1'b0;
            write_address_ready <= 1'b0;
            write_data_ready <= 1'b0;
            read_address_ready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            write_address_held <= write_address_held_next;
            write_data_held <= write_data_held_next;
            read_address_held <= read_address_held_next;
            busy <= busy_next;

            write_address_ready <= core_reset_n && !busy_next && !write_address_held_next;
            write_data_ready <= core_reset_n && !busy_next && !write_data_held_next;
            read_address_ready <= core_reset_n && !busy_next && !read_address_held_next;

            if (core_go) begin
                waiting <= 1'b1;
            end else if (core_answer || core_lost) begin
                waiting <= 1'b0;
            end

            if (write_go && go_hbank) begin
                hbank <= w_data[0];
            end

            if ((write_go && !core_go) || (waiting && request_write && (core_answer || core_lost))) begin
                s_axi_bvalid <= 1'b1;
            end else if (write_done) begin
                s_axi_bvalid <= 1'b0;
            end

            if ((read_go && !core_go) || (waiting && !request_write && (core_answer || core_lost))) begin
                s_axi_rvalid <= 1'b1;
            end else if (read_done) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    always @(posedge clk_axi) begin
        if (aw_take) begin
            write_address <= s_axi_awaddr[11:2];
        end
        if (w_take) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
        if (ar_take) begin
            read_address <= s_axi_araddr[11:2];
        end
    end

    // RESPONSES
    always @(posedge clk_axi) begin
        if (!reset_n) begin
            s_axi_bresp <= OKAY;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= 32'd0;
        end else if (local_answer) begin
            s_axi_bresp <= local_error ? SLVERR : OKAY;
            s_axi_rresp <= local_error ? SLVERR : OKAY;
            s_axi_rdata <= (go_hbank && !local_error) ? {31'd0, hbank} : 32'd0;
        end else if (core_answer) begin
            s_axi_bresp <= response_error ? SLVERR : OKAY;
            s_axi_rresp <= response_error ? SLVERR : OKAY;
            s_axi_rdata <= response_error ? 32'd0 : response_rdata;
        end else if (core_lost) begin
            s_axi_bresp <= SLVERR;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= 32'd0;
        end
    end

    // CORE REQUEST
    // The request stays up for exactly one clk_axi period.
    always @(posedge clk_axi) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= core_go;
        end
    end

    always @(posedge clk_axi) begin
        if (go) begin
            request_write <= write_go;
            request_address <= go_address;
            request_wdata <= w_data;
            request_wstrb <= w_strobe;
            request_bank <= hbank;
        end
    end

endmodule
