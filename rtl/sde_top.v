// Top level of Sandflat-SDE with the hub logic, header banks and four channel groups.
module sde_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,
    output wire         axi_phase,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out,

    input  wire         link_valid,
    output wire         link_ready,
    input  wire [127:0] link_data,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    output wire [255:0] ch_out,
    output wire [3:0]   ch_shift,
    output wire [3:0]   ch_first
);

    `include "sde_config.vh"

    // CLOCKS AND RESETS
    wire core_reset_n;
    wire axi_reset_n;
    wire clk_axi;
    wire phase;
    wire phase_next;

    // The core reset's second stage runs on clk_axi, so the core enters and
    // leaves reset only at clk_axi edges. The AXI readys are gated by the
    // same signal and are low at every clk_axi edge inside a core reset.
    sde_reset_sync u_core_reset_sync (
        .clk         (clk),
        .clk_last    (clk_axi),
        .test_mode   (test_mode),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    sde_reset_sync u_axi_reset_sync (
        .clk         (clk),
        .clk_last    (clk),
        .test_mode   (test_mode),
        .reset_in_n  (axi_rst_n),
        .reset_out_n (axi_reset_n)
    );

    sde_clock_div u_clock_div (
        .clk          (clk),
        .test_mode    (test_mode),
        .core_reset_n (core_reset_n),
        .axi_reset_n  (axi_reset_n),
        .clk_axi      (clk_axi),
        .phase        (phase),
        .phase_next   (phase_next)
    );

    // Top chains are stitched by the flow.
    assign scan_out[3:0] = 4'b0000;

    // LINK
    wire         link_halt;
    wire         link_pop;
    wire         link_head_valid;
    wire [127:0] link_head_data;

    sde_link_fifo u_link_fifo (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .link_valid (link_valid),
        .link_ready (link_ready),
        .link_data  (link_data),
        .halt       (link_halt),
        .pop        (link_pop),
        .head_valid (link_head_valid),
        .head_data  (link_head_data)
    );

    // REGISTER INTERFACE
    wire        request_valid;
    wire        request_write;
    wire [9:0]  request_address;
    wire [31:0] request_wdata;
    wire [3:0]  request_wstrb;
    wire        request_bank;
    wire        response_valid;
    wire        response_error;
    wire [31:0] response_rdata;

    sde_axi_slave u_axi_slave (
        .clk_axi         (clk_axi),
        .reset_n         (axi_reset_n),
        .core_reset_n    (core_reset_n),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .request_bank    (request_bank),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_rdata  (response_rdata)
    );

    wire         start_command;
    wire         stop_command;
    wire         commit;
    wire         commit_bank;
    wire [6:0]   commit_count;
    wire         commit_error;
    wire         access_valid;
    wire         access_write;
    wire         access_bank;
    wire [7:0]   access_word;
    wire         access_half;
    wire [31:0]  access_wdata;
    wire [3:0]   access_wstrb;
    wire         access_error;
    wire [63:0]  access_rdata;
    wire         run;
    wire [1:0]   own;
    wire [2:0]   routed_count;
    wire         shifting;
    wire [31:0]  patterns;
    wire         header_error;
    wire [2:0]   fifo_count;
    wire         router_idle;

    wire [3:0]   cfg_valid;
    wire [3:0]   cfg_write;
    wire [23:0]  cfg_addr;
    wire [127:0] cfg_wdata;
    wire [127:0] cfg_rdata;
    wire [15:0]  st_error;

    wire idle = !shifting && (fifo_count == 3'd0) && router_idle;

    sde_core_regs u_core_regs (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .phase           (phase),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .request_bank    (request_bank),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_rdata  (response_rdata),
        .start_command   (start_command),
        .stop_command    (stop_command),
        .commit          (commit),
        .commit_bank     (commit_bank),
        .commit_count    (commit_count),
        .commit_error    (commit_error),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_bank     (access_bank),
        .access_word     (access_word),
        .access_half     (access_half),
        .access_wdata    (access_wdata),
        .access_wstrb    (access_wstrb),
        .access_error    (access_error),
        .access_rdata    (access_rdata),
        .run             (run),
        .own             (own),
        .idle            (idle),
        .routed_count    (routed_count),
        .patterns        (patterns),
        .header_error    (header_error),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .st_error        (st_error)
    );

    // HEADERS
    wire         order_available;
    wire         order_take;
    wire [127:0] order_counts;
    wire [11:0]  order_total;
    wire         start_take;
    wire [11:0]  head_length;
    wire         head_continue;
    wire [7:0]   head_map;
    wire [127:0] head_counts;

    sde_header_store #(
        .NUM_MAPS (NUM_MAPS)
    ) u_header_store (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .commit          (commit),
        .commit_bank     (commit_bank),
        .commit_count    (commit_count),
        .commit_error    (commit_error),
        .own             (own),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_bank     (access_bank),
        .access_word     (access_word),
        .access_half     (access_half),
        .access_wdata    (access_wdata),
        .access_wstrb    (access_wstrb),
        .access_error    (access_error),
        .access_rdata    (access_rdata),
        .order_available (order_available),
        .order_take      (order_take),
        .order_counts    (order_counts),
        .order_total     (order_total),
        .start_take      (start_take),
        .head_length     (head_length),
        .head_continue   (head_continue),
        .head_map        (head_map),
        .head_counts     (head_counts),
        .fifo_count      (fifo_count),
        .header_error    (header_error)
    );

    // ROUTER
    wire [3:0]   wr_valid;
    wire [7:0]   wr_engine;
    wire [511:0] wr_data;
    wire [15:0]  cr_return;
    wire         routed;

    sde_router u_router (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .order_available (order_available),
        .order_counts    (order_counts),
        .order_total     (order_total),
        .order_take      (order_take),
        .head_valid      (link_head_valid),
        .head_data       (link_head_data),
        .pop             (link_pop),
        .wr_valid        (wr_valid),
        .wr_engine       (wr_engine),
        .wr_data         (wr_data),
        .cr_return       (cr_return),
        .routed          (routed),
        .idle            (router_idle)
    );

    // After a malformed header the link stops once the queued patterns are routed.
    assign link_halt = header_error && router_idle;

    // SEQUENCER
    wire [3:0]   seq_start;
    wire [47:0]  seq_length;
    wire [7:0]   seq_map;
    wire [3:0]   seq_first;
    wire [127:0] seq_count;

    sde_sequencer u_sequencer (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .phase_next    (phase_next),
        .axi_phase     (axi_phase),
        .start_command (start_command),
        .stop_command  (stop_command),
        .routed        (routed),
        .head_length   (head_length),
        .head_continue (head_continue),
        .head_map      (head_map),
        .head_counts   (head_counts),
        .start_take    (start_take),
        .seq_start     (seq_start),
        .seq_length    (seq_length),
        .seq_map       (seq_map),
        .seq_first     (seq_first),
        .seq_count     (seq_count),
        .run           (run),
        .routed_count  (routed_count),
        .shifting      (shifting),
        .patterns      (patterns)
    );

    // GROUPS
    sde_group u_group_nw (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4]),
        .wr_valid  (wr_valid[0]),
        .wr_engine (wr_engine[1:0]),
        .wr_data   (wr_data[127:0]),
        .cr_return (cr_return[3:0]),
        .seq_start (seq_start[0]),
        .seq_length(seq_length[11:0]),
        .seq_map   (seq_map[1:0]),
        .seq_first (seq_first[0]),
        .seq_count (seq_count[31:0]),
        .cfg_valid (cfg_valid[0]),
        .cfg_write (cfg_write[0]),
        .cfg_addr  (cfg_addr[5:0]),
        .cfg_wdata (cfg_wdata[31:0]),
        .cfg_rdata (cfg_rdata[31:0]),
        .st_error  (st_error[3:0]),
        .ch_out    (ch_out[63:0]),
        .ch_shift  (ch_shift[0]),
        .ch_first  (ch_first[0])
    );

    sde_group u_group_ne (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8]),
        .wr_valid  (wr_valid[1]),
        .wr_engine (wr_engine[3:2]),
        .wr_data   (wr_data[255:128]),
        .cr_return (cr_return[7:4]),
        .seq_start (seq_start[1]),
        .seq_length(seq_length[23:12]),
        .seq_map   (seq_map[3:2]),
        .seq_first (seq_first[1]),
        .seq_count (seq_count[63:32]),
        .cfg_valid (cfg_valid[1]),
        .cfg_write (cfg_write[1]),
        .cfg_addr  (cfg_addr[11:6]),
        .cfg_wdata (cfg_wdata[63:32]),
        .cfg_rdata (cfg_rdata[63:32]),
        .st_error  (st_error[7:4]),
        .ch_out    (ch_out[127:64]),
        .ch_shift  (ch_shift[1]),
        .ch_first  (ch_first[1])
    );

    sde_group u_group_sw (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12]),
        .wr_valid  (wr_valid[2]),
        .wr_engine (wr_engine[5:4]),
        .wr_data   (wr_data[383:256]),
        .cr_return (cr_return[11:8]),
        .seq_start (seq_start[2]),
        .seq_length(seq_length[35:24]),
        .seq_map   (seq_map[5:4]),
        .seq_first (seq_first[2]),
        .seq_count (seq_count[95:64]),
        .cfg_valid (cfg_valid[2]),
        .cfg_write (cfg_write[2]),
        .cfg_addr  (cfg_addr[17:12]),
        .cfg_wdata (cfg_wdata[95:64]),
        .cfg_rdata (cfg_rdata[95:64]),
        .st_error  (st_error[11:8]),
        .ch_out    (ch_out[191:128]),
        .ch_shift  (ch_shift[2]),
        .ch_first  (ch_first[2])
    );

    sde_group u_group_se (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16]),
        .wr_valid  (wr_valid[3]),
        .wr_engine (wr_engine[7:6]),
        .wr_data   (wr_data[511:384]),
        .cr_return (cr_return[15:12]),
        .seq_start (seq_start[3]),
        .seq_length(seq_length[47:36]),
        .seq_map   (seq_map[7:6]),
        .seq_first (seq_first[3]),
        .seq_count (seq_count[127:96]),
        .cfg_valid (cfg_valid[3]),
        .cfg_write (cfg_write[3]),
        .cfg_addr  (cfg_addr[23:18]),
        .cfg_wdata (cfg_wdata[127:96]),
        .cfg_rdata (cfg_rdata[127:96]),
        .st_error  (st_error[15:12]),
        .ch_out    (ch_out[255:192]),
        .ch_shift  (ch_shift[3]),
        .ch_first  (ch_first[3])
    );

endmodule
