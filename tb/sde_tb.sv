`timescale 1ns/1ps

module sde_tb #(
  parameter int NUM_MAPS = 3
);

  // SIZES
  localparam int MAX_PATTERNS = 1024;
  localparam int MAX_SETS = 256;
  localparam int MAX_CFG = 1024;
  localparam int MAX_LINK = 32768;
  localparam int MAX_SHIFTS = 32768;
  localparam int MAX_LENGTH = 640;
  localparam int AXI_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 30;

  // LINK RULES
  localparam int ENGINE_SLOTS = 256;
  localparam int ENGINE_SPACING = 4;
  localparam int LINK_DEPTH = 4;

  // REGISTER MAP
  localparam [11:0] ADDR_CTRL = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h004;
  localparam [11:0] ADDR_HBANK = 12'h008;
  localparam [11:0] ADDR_ERROR = 12'h00C;
  localparam [11:0] ADDR_PATTERNS = 12'h010;
  localparam [11:0] ADDR_CFG = 12'h400;
  localparam [11:0] ADDR_HEADER = 12'h800;
  localparam [31:0] CTRL_START = 32'h0000_0001;
  localparam [31:0] CTRL_STOP = 32'h0000_0002;
  localparam [31:0] CTRL_COMMIT = 32'h0000_0010;
  localparam [31:0] STATUS_RUN = 32'h0000_0001;
  localparam [31:0] STATUS_OWN0 = 32'h0000_0002;
  localparam [31:0] STATUS_OWN1 = 32'h0000_0004;
  localparam [31:0] STATUS_IDLE = 32'h0000_0008;
  localparam [31:0] STATUS_MASK = 32'h0000_FF0F;
  localparam [31:0] ERROR_MASK = 32'hFFFF_0001;
  localparam [31:0] ALL_BITS = 32'hFFFF_FFFF;
  localparam [31:0] MAP_BITS = 32'h3F3F_3F3F;
  localparam [1:0] OKAY = 2'd0;
  localparam [1:0] SLVERR = 2'd2;

  // DESIGN
  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  wire          axi_phase;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;
  logic         link_valid;
  wire          link_ready;
  logic [127:0] link_data;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [255:0] ch_out;
  wire  [3:0]   ch_shift;
  wire  [3:0]   ch_first;

  // The design's NUM_MAPS comes from rtl/sde_config.vh and must equal the
  // bench's own.
  sde_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_data     (link_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .ch_out        (ch_out),
    .ch_shift      (ch_shift),
    .ch_first      (ch_first)
  );

  // CLOCK AND CYCLE COUNT
  // Every bench process acts at its own offset after the rising edge, so that
  // the order between processes in one cycle is fixed: edge bookkeeping,
  // main flow and AXI master, reset triggers, link driver. Outputs are
  // sampled at the falling edge.
  real period_ns;
  real edge_delay;
  real main_delay;
  real trigger_delay;
  real link_delay;
  int  cycle;

  initial begin
    clk = 1'b0;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_delay = period_ns * 0.05;
    main_delay = period_ns * 0.10;
    trigger_delay = period_ns * 0.15;
    link_delay = period_ns * 0.20;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  task automatic step();
    @(posedge clk);
    #(main_delay);
  endtask

  task automatic step_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic step_to(input int target);
    while (cycle < target) step();
  endtask

  // BENCH STATE
  bit          monitor_on;
  int          core_fall;
  int          core_rise;
  int          core_entry;            // clk edge at which the core enters reset, -1 until known
  int          core_release;          // clk edge at which it leaves reset, -1 until known
  int          axi_fall;
  int          axi_rise;
  bit          phase_check;
  int          phase_origin;
  int          expect_next;
  int          expect_limit;
  int          check_pattern;
  int          first_shift_cycle;
  int          last_shift_cycle;
  int          shift_run_start;       // first cycle of the current shift run, -1 if none
  int          shown_pattern;         // last pattern seen on the channels, -1 if none
  bit          starts_held;           // RUN clear, no START asked for since
  int          stray_shifts;
  bit          latency_armed;
  bit          latency_seen [0:255];
  int          latency_cycle [0:255];
  bit          shift_seen [0:3];
  int          shift_cycle [0:3];
  logic        seen_axi_phase;
  logic        seen_link_ready;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  int axi_edge_cycle;
  bit write_open;
  bit write_waiting;
  bit write_abort;
  bit write_address_done;
  bit write_data_done;
  int write_accept_cycle;
  int write_address_cycle;
  int write_data_cycle;
  int write_accepts;
  bit read_waiting;
  int read_accept_cycle;
  bit read_abort;

  // RESULTS
  string test_name;
  string part_name;                   // part of a longer run, "" for none
  int    error_count;
  int    report_count;
  int    watchdog_limit;

  function automatic void report_error(input string message);
    string label;
    label = (part_name == "") ? test_name : {test_name, "/", part_name};
    error_count = error_count + 1;
    if (report_count < REPORT_LIMIT)
      $display("MISMATCH %s cycle %0d: %s", label, cycle, message);
    else if (report_count == REPORT_LIMIT)
      $display("MISMATCH %s: later mismatches are counted only", label);
    report_count = report_count + 1;
  endfunction

  // Each part of a run gets its own report limit, so that mismatches of an
  // earlier part never hide those of a later one.
  function automatic void begin_part(input string name);
    $display("PART %s/%s from cycle %0d, %0d mismatches so far", test_name, name, cycle, error_count);
    part_name = name;
    report_count = 0;
  endfunction

  task automatic finish_run();
    $display("RESULT %s cycles %0d mismatches %0d", test_name, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d mismatches", test_name, error_count);
    $finish;

    // The simulation stops only at the end of this time step.
    wait (1'b0);
  endtask

  task automatic abort_run(input string message);
    report_error(message);
    finish_run();
  endtask

  initial begin
    watchdog_limit = 100000;
    forever begin
      @(posedge clk);
      if (cycle > watchdog_limit) begin
        report_error($sformatf("watchdog: run still open after %0d cycles", watchdog_limit));
        finish_run();
      end
    end
  end

  // PSEUDO-RANDOM NUMBERS
  // Two xorshift generators: one for the content of generated programs and
  // one for link gaps, so that the content never depends on timing.
  bit [31:0] random_state;
  bit [31:0] gap_state;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic int gap_below(input int limit);
    gap_state = gap_state ^ (gap_state << 13);
    gap_state = gap_state ^ (gap_state >> 17);
    gap_state = gap_state ^ (gap_state << 5);
    return int'(gap_state % 32'(limit));
  endfunction

  // PROGRAM
  // A program is a case from tests/cases or one made by the generator below.
  logic [31:0]  size_mem [0:7];
  logic [63:0]  header_mem [0:4*MAX_PATTERNS-1];
  logic [31:0]  set_mem [0:MAX_SETS-1];
  logic [63:0]  cfg_mem [0:MAX_CFG-1];
  logic [127:0] link_mem [0:MAX_LINK-1];
  logic [255:0] expect_mem [0:MAX_SHIFTS-1];
  logic         first_mem [0:MAX_SHIFTS-1];
  int           num_maps;
  int           pattern_total;
  int           set_count;
  int           cfg_count;
  int           link_count;
  int           shift_count;
  logic [15:0]  error_mask;
  int           set_first [0:MAX_SETS];
  int           pattern_shift [0:MAX_PATTERNS];

  // Engine of every link word, computed from the header counts, for the
  // link checks. engine_rank numbers an engine's words across the program,
  // and rank_base gives the number of its words before each pattern.
  int           pattern_count [0:MAX_PATTERNS-1][0:15];
  int           pattern_link [0:MAX_PATTERNS];
  logic [3:0]   link_engine [0:MAX_LINK-1];
  int           link_pattern [0:MAX_LINK-1];
  int           engine_rank [0:MAX_LINK-1];
  int           rank_base [0:MAX_PATTERNS][0:15];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // WORD ORDER
  // The deficit rule of the specification, applied to pattern_count of one
  // pattern whose first link word is pattern_link[pattern]. Returns T.
  function automatic int order_words(input int pattern);
    int total;
    int chosen;
    int first;
    int deficit [0:15];
    int sent [0:15];
    int recent [0:2];
    first = pattern_link[pattern];
    total = 0;
    for (int e = 0; e < 16; e++) begin
      total = total + pattern_count[pattern][e];
      deficit[e] = 0;
      sent[e] = 0;
    end
    if (first + total > MAX_LINK)
      return -1;
    recent = '{-1, -1, -1};
    for (int w = 0; w < total; w++) begin
      for (int e = 0; e < 16; e++)
        deficit[e] = deficit[e] + pattern_count[pattern][e];
      chosen = -1;
      for (int e = 0; e < 16; e++)
        if (sent[e] < pattern_count[pattern][e] && e != recent[0] && e != recent[1] && e != recent[2]
            && (chosen < 0 || deficit[e] > deficit[chosen]))
          chosen = e;
      if (chosen < 0)
        for (int e = 0; e < 16; e++)
          if (sent[e] < pattern_count[pattern][e] && (chosen < 0 || deficit[e] > deficit[chosen]))
            chosen = e;
      link_engine[first + w] = 4'(chosen);
      link_pattern[first + w] = pattern;
      engine_rank[first + w] = rank_base[pattern][chosen] + sent[chosen];
      deficit[chosen] = deficit[chosen] - total;
      sent[chosen] = sent[chosen] + 1;
      recent[2] = recent[1];
      recent[1] = recent[0];
      recent[0] = chosen;
    end
    for (int e = 0; e < 16; e++)
      rank_base[pattern + 1][e] = rank_base[pattern][e] + pattern_count[pattern][e];
    pattern_link[pattern + 1] = first + total;
    return total;
  endfunction

  function automatic void index_sets();
    int total;
    total = 0;
    for (int s = 0; s < set_count; s++) begin
      set_first[s] = total;
      total = total + int'(set_mem[s]);
      if (set_mem[s] < 1 || set_mem[s] > 64)
        report_error($sformatf("program: set %0d holds %0d headers", s, set_mem[s]));
    end
    set_first[set_count] = total;
  endfunction

  task automatic load_case(input string name);
    string base;
    string files [7];
    int total;
    base = {"tests/cases/", name, "/"};
    files = '{"size.hex", "headers.hex", "sets.hex", "cfg.hex", "link.hex", "expect.hex", "firsts.hex"};
    foreach (files[i])
      if (!file_exists({base, files[i]}))
        abort_run($sformatf("case file %s%s cannot be opened", base, files[i]));

    $readmemh({base, "size.hex"}, size_mem);
    pattern_total = int'(size_mem[7]);
    set_count = int'(size_mem[1]);
    cfg_count = int'(size_mem[2]);
    link_count = int'(size_mem[3]);
    shift_count = int'(size_mem[4]);
    error_mask = size_mem[6][15:0];
    if (size_mem[0] != 32'(4 * pattern_total) || pattern_total > MAX_PATTERNS || set_count > MAX_SETS
        || cfg_count > MAX_CFG || link_count > MAX_LINK || shift_count > MAX_SHIFTS || set_count < 1)
      abort_run($sformatf("case %s: sizes out of range in size.hex", name));
    if (size_mem[5] != 32'(num_maps))
      abort_run($sformatf("case %s assumes NUM_MAPS = %0d, the bench is built with %0d", name, size_mem[5], num_maps));

    $readmemh({base, "headers.hex"}, header_mem);
    $readmemh({base, "sets.hex"}, set_mem);
    $readmemh({base, "cfg.hex"}, cfg_mem);
    $readmemh({base, "link.hex"}, link_mem);
    $readmemh({base, "expect.hex"}, expect_mem);
    $readmemh({base, "firsts.hex"}, first_mem);
    index_sets();
    if (set_first[set_count] != pattern_total)
      abort_run($sformatf("case %s: sets hold %0d headers, %0d patterns", name, set_first[set_count], pattern_total));

    total = 0;
    for (int p = 0; p < pattern_total; p++) begin
      pattern_shift[p] = total;
      total = total + int'(header_mem[4 * p][11:0]);
    end
    pattern_shift[pattern_total] = total;
    if (total != shift_count)
      abort_run($sformatf("case %s: shift lengths add to %0d, size.hex gives %0d", name, total, shift_count));

    // engine of every link word
    pattern_link[0] = 0;
    for (int e = 0; e < 16; e++)
      rank_base[0][e] = 0;
    for (int p = 0; p < pattern_total; p++) begin
      for (int e = 0; e < 16; e++)
        pattern_count[p][e] = int'(header_mem[4 * p + 1 + e / 8][8 * (e % 8) +: 8]);
      if (order_words(p) < 0)
        abort_run($sformatf("case %s: link words out of range at pattern %0d", name, p));
    end
    if (pattern_link[pattern_total] != link_count)
      abort_run($sformatf("case %s: header counts add to %0d link words, size.hex gives %0d", name,
                          pattern_link[pattern_total], link_count));
    $display("CASE %s patterns %0d sets %0d link words %0d shift cycles %0d", name, pattern_total,
             set_count, link_count, shift_count);
  endtask

  // PATTERN GENERATOR
  // Builds programs for the runs that need no case file. The token stream of
  // every engine is random, the padding after the last token too, and every
  // header bit that is not a field carries random bits.
  logic [5:0]   lane_select [0:3][0:3][0:63];
  logic [15:0]  slice_mem [0:15][0:MAX_LENGTH-1];
  logic [127:0] engine_words [0:15][0:127];
  int           engine_count [0:15];

  // A run may fix an engine's count, ask for a quiet stream that fits in
  // one link word (repeats and a few fills), or fix the map select of every
  // group. All are cleared by gen_begin.
  int           plan_count [0:15];
  bit           plan_quiet [0:15];
  int           plan_map;             // map select of every group, -1 for random

  function automatic void plan_clear();
    for (int e = 0; e < 16; e++) begin
      plan_count[e] = 0;
      plan_quiet[e] = 1'b0;
    end
    plan_map = -1;
  endfunction

  task automatic build_start();
    logic [31:0] data;
    pattern_total = 0;
    set_count = 0;
    cfg_count = 0;
    link_count = 0;
    shift_count = 0;
    error_mask = 16'd0;
    pattern_link[0] = 0;
    for (int e = 0; e < 16; e++)
      rank_base[0][e] = 0;
    plan_clear();
    for (int index = 0; index < 4 * num_maps * 64; index++)
      lane_select[index / (64 * num_maps)][(index / 64) % num_maps][index % 64] = 6'(random_below(64));
    for (int index = 0; index < 4 * num_maps * 16; index++) begin
      int group;
      int map;
      int word;
      group = index / (16 * num_maps);
      map = (index / 16) % num_maps;
      word = index % 16;
      data = random32() & ~MAP_BITS;
      for (int i = 0; i < 4; i++)
        data[8 * i +: 6] = lane_select[group][map][4 * word + i];
      cfg_mem[cfg_count] = {20'd0, ADDR_CFG + 12'(256 * group + 4 * (16 * map + word)), data};
      cfg_count = cfg_count + 1;
    end
  endtask

  // Slices of engine short_engine are all literals and its count is cut
  // short, so that it underruns. A marker pattern starts with a fill of ones
  // on every engine, so every channel's first bit is 1.
  task automatic build_pattern(input int length, input bit continuation, input bit marker, input int short_engine);
    logic [1:0]  map_select [0:3];
    logic [15:0] previous;
    logic [15:0] slice;
    logic [63:0] word;
    logic [255:0] vector;
    int          position;
    int          words;
    int          kind;
    int          total;
    int          chosen;
    int          lane;
    int          sent [0:15];
    bit          underrun;

    if (length > MAX_LENGTH || pattern_total >= MAX_PATTERNS)
      abort_run("generator: pattern out of range");
    pattern_shift[pattern_total] = shift_count;
    for (int g = 0; g < 4; g++)
      map_select[g] = (plan_map < 0) ? 2'(random_below(num_maps)) : 2'(plan_map);

    // token streams
    // The metacomment keeps Verilator from copying this loop sixteen times.
    /*verilator unroll_disable*/
    for (int e = 0; e < 16; e++) begin
      for (int w = 0; w < 128; w++)
        engine_words[e][w] = {random32(), random32(), random32(), random32()};
      position = 0;
      previous = 16'd0;
      underrun = 1'b0;
      for (int t = 0; t < length; t++) begin
        kind = random_below(10);
        if (e == short_engine)
          kind = 9;
        // a quiet stream takes a fill only while the rest still fits one link word
        if (plan_quiet[e])
          kind = (kind < 3 && position + length - t + 2 <= 128) ? 3 : 0;
        if (marker && t == 0)
          kind = 3;
        if (kind < 3) begin
          engine_words[e][position / 128][position % 128] = 1'b0;
          slice = (t == 0) ? 16'd0 : previous;
          position = position + 1;
        end else if (kind < 6) begin
          slice = (marker && t == 0) ? 16'hFFFF : {16{random32() % 2 == 1}};
          engine_words[e][position / 128][position % 128] = 1'b1;
          engine_words[e][(position + 1) / 128][(position + 1) % 128] = 1'b0;
          engine_words[e][(position + 2) / 128][(position + 2) % 128] = slice[0];
          position = position + 3;
        end else begin
          slice = 16'(random32());
          engine_words[e][position / 128][position % 128] = 1'b1;
          engine_words[e][(position + 1) / 128][(position + 1) % 128] = 1'b1;
          for (int i = 0; i < 16; i++)
            engine_words[e][(position + 2 + i) / 128][(position + 2 + i) % 128] = slice[i];
          position = position + 18;
        end
        slice_mem[e][t] = slice;
        previous = slice;
      end
      words = (position + 127) / 128;
      if (e == short_engine) begin
        engine_count[e] = (words > 2) ? words - 2 : 1;
        position = 0;
        for (int t = 0; t < length; t++) begin
          position = position + 18;
          if (position > 128 * engine_count[e])
            underrun = 1'b1;
          if (underrun)
            slice_mem[e][t] = 16'd0;
        end
        if (underrun)
          error_mask[e] = 1'b1;
      end else if (plan_count[e] > 0) begin
        if (words > plan_count[e])
          abort_run($sformatf("generator: engine %0d needs %0d link words, planned %0d", e, words, plan_count[e]));
        engine_count[e] = plan_count[e];
      end else begin
        engine_count[e] = words + random_below(3);
        if (engine_count[e] > 128)
          engine_count[e] = 128;
      end
    end

    // header
    word = {random32(), random32()};
    word[11:0] = 12'(length);
    word[12] = continuation;
    word[23:16] = {map_select[3], map_select[2], map_select[1], map_select[0]};
    header_mem[4 * pattern_total] = word;
    for (int e = 0; e < 8; e++) begin
      header_mem[4 * pattern_total + 1][8 * e +: 8] = 8'(engine_count[e]);
      header_mem[4 * pattern_total + 2][8 * e +: 8] = 8'(engine_count[e + 8]);
    end
    header_mem[4 * pattern_total + 3] = {random32(), random32()};

    // link order
    for (int e = 0; e < 16; e++) begin
      pattern_count[pattern_total][e] = engine_count[e];
      sent[e] = 0;
    end
    pattern_link[pattern_total] = link_count;
    total = order_words(pattern_total);
    if (total < 0)
      abort_run("generator: link words out of range");
    for (int w = 0; w < total; w++) begin
      chosen = int'(link_engine[link_count]);
      link_mem[link_count] = engine_words[chosen][sent[chosen]];
      link_count = link_count + 1;
      sent[chosen] = sent[chosen] + 1;
    end

    // channel bits
    for (int t = 0; t < length; t++) begin
      for (int channel = 0; channel < 256; channel++) begin
        lane = int'(lane_select[channel / 64][map_select[channel / 64]][channel % 64]);
        vector[channel] = slice_mem[4 * (channel / 64) + lane / 16][t][lane % 16];
      end
      expect_mem[shift_count] = vector;
      first_mem[shift_count] = (t == 0) && !continuation;
      shift_count = shift_count + 1;
    end
    pattern_total = pattern_total + 1;
    pattern_shift[pattern_total] = shift_count;
  endtask

  // The builder runs in a process of its own, so that its loops are
  // compiled once and not at every call.
  bit generator_request;
  bit generator_start;
  int generator_length;
  bit generator_continuation;
  bit generator_marker;
  int generator_short;

  initial begin
    generator_request = 1'b0;
    forever begin
      wait (generator_request);
      if (generator_start)
        build_start();
      else
        build_pattern(generator_length, generator_continuation, generator_marker, generator_short);
      generator_request = 1'b0;
    end
  end

  task automatic gen_begin();
    generator_start = 1'b1;
    generator_request = 1'b1;
    wait (!generator_request);
  endtask

  task automatic gen_pattern(input int length, input bit continuation, input bit marker, input int short_engine);
    generator_start = 1'b0;
    generator_length = length;
    generator_continuation = continuation;
    generator_marker = marker;
    generator_short = short_engine;
    generator_request = 1'b1;
    wait (!generator_request);
  endtask

  task automatic gen_patterns(input int count, input int low, input int high);
    for (int p = 0; p < count; p++)
      gen_pattern(random_between(low, high), pattern_total > 0 && random_below(4) == 0, 1'b0, -1);
  endtask

  task automatic gen_set(input int count);
    set_mem[set_count] = 32'(count);
    set_count = set_count + 1;
    index_sets();
  endtask

  // LINK DRIVER
  // Keeps link_valid high from one word until its transfer. Gaps are only
  // put in before a word, never under a word that waits for link_ready.
  bit link_run;
  int link_next;
  int link_limit;
  int link_gap_pct;
  int link_accepted;
  int send_bound [0:MAX_LINK-1];
  int last_word [0:15];

  // LINK CHECKS
  // The link FIFO holds four words, so the edge that takes word w has seen
  // word w - 4 leave for its engine. That word must keep the four-cycle
  // spacing, and its engine may then hold at most 256 words of patterns that
  // have surely not started, since no slot of such a pattern is credited.
  function automatic void link_taken(input int word);
    int engine;
    int earlier;
    int earlier_engine;
    int settled;
    int held;

    // earliest send of this word
    engine = int'(link_engine[word]);
    send_bound[word] = cycle;
    if (last_word[engine] >= 0 && send_bound[last_word[engine]] + ENGINE_SPACING > cycle)
      send_bound[word] = send_bound[last_word[engine]] + ENGINE_SPACING;
    last_word[engine] = word;
    if (word < LINK_DEPTH)
      return;

    // spacing
    earlier = word - LINK_DEPTH;
    earlier_engine = int'(link_engine[earlier]);
    if (send_bound[earlier] > cycle)
      report_error($sformatf("link word %0d taken at cycle %0d, but word %0d (engine %0d) leaves at cycle %0d or later",
                             word, cycle, earlier, earlier_engine, send_bound[earlier]));

    // credits
    // A pattern two beyond the last one seen shifting cannot have started,
    // nor one beyond it while RUN is held.
    settled = shown_pattern + (starts_held ? 1 : 2);
    if (settled <= link_pattern[earlier]) begin
      held = engine_rank[earlier] + 1 - rank_base[settled][earlier_engine];
      if (held > ENGINE_SLOTS)
        report_error($sformatf("link word %0d taken, so engine %0d holds %0d words of patterns %0d on, none started",
                               word, earlier_engine, held, settled));
    end
  endfunction

  initial begin
    link_valid = 1'b0;
    link_data = 128'd0;
    link_run = 1'b0;
    link_next = 0;
    link_limit = 0;
    link_gap_pct = 0;
    link_accepted = 0;
    forever begin
      @(posedge clk);
      #(link_delay);
      if (link_valid && seen_link_ready) begin
        link_taken(link_next);
        link_next = link_next + 1;
        link_accepted = link_accepted + 1;
        link_valid = 1'b0;
      end
      if (!link_run)
        link_valid = 1'b0;
      else if (!link_valid && link_next < link_limit && (link_gap_pct == 0 || gap_below(100) >= link_gap_pct)) begin
        link_valid = 1'b1;
        link_data = link_mem[link_next];
      end
    end
  end

  task automatic link_start(input int gap_pct);
    for (int e = 0; e < 16; e++)
      last_word[e] = -1;
    link_next = 0;
    link_limit = link_count;
    link_accepted = 0;
    link_gap_pct = gap_pct;
    link_run = 1'b1;
  endtask

  // OUTPUT CHECKER
  function automatic bit in_reset(input int fall, input int rise);
    return fall >= 0 && cycle >= fall + 2 && (rise < fall || cycle <= rise + 1);
  endfunction

  // A sample in cycle c shows the ports as the edge c + 1 takes them.
  function automatic bit core_in_reset();
    return core_entry >= 0 && cycle >= core_entry && (core_release < 0 || cycle < core_release);
  endfunction

  function automatic void expect_from(input int first, input int limit);
    expect_next = first;
    expect_limit = limit;
    check_pattern = 0;
    while (check_pattern + 1 < pattern_total && expect_next >= pattern_shift[check_pattern + 1])
      check_pattern = check_pattern + 1;
    shown_pattern = -1;
  endfunction

  function automatic void check_channels();
    logic [255:0] expected;
    logic         expected_first;
    int           bit_index;
    if (ch_shift != 4'b0000 && ch_shift != 4'b1111)
      report_error($sformatf("ch_shift %b: groups out of lockstep (shift %0d)", ch_shift, expect_next));
    if (ch_shift != 4'b1111)
      shift_run_start = -1;
    else if (shift_run_start < 0)
      shift_run_start = cycle;
    if (ch_shift == 4'b0000) begin
      if (ch_out != 256'd0 || ch_first != 4'd0)
        report_error($sformatf("filler cycle: ch_out %h ch_first %b, expected zero", ch_out, ch_first));
      return;
    end
    if (expect_next >= expect_limit) begin
      if (stray_shifts < 3)
        report_error($sformatf("ch_shift %b with no shift expected (%0d of %0d done)", ch_shift, expect_next,
                               expect_limit));
      else
        error_count = error_count + 1;
      stray_shifts = stray_shifts + 1;
      return;
    end
    while (check_pattern + 1 < pattern_total && expect_next >= pattern_shift[check_pattern + 1])
      check_pattern = check_pattern + 1;
    bit_index = expect_next - pattern_shift[check_pattern];
    expected = expect_mem[expect_next];
    expected_first = first_mem[expect_next];
    for (int g = 0; g < 4; g++) begin
      if (!ch_shift[g])
        continue;
      if (ch_out[64 * g +: 64] != expected[64 * g +: 64])
        report_error($sformatf("shift %0d (pattern %0d bit %0d) ch_out[%0d:%0d] expected %h seen %h",
                               expect_next, check_pattern, bit_index, 64 * g + 63, 64 * g,
                               expected[64 * g +: 64], ch_out[64 * g +: 64]));
      if (ch_first[g] != expected_first)
        report_error($sformatf("shift %0d (pattern %0d bit %0d) ch_first[%0d] expected %b seen %b",
                               expect_next, check_pattern, bit_index, g, expected_first, ch_first[g]));
    end
    if (expect_next == 0)
      first_shift_cycle = cycle;
    last_shift_cycle = cycle;
    shown_pattern = check_pattern;
    expect_next = expect_next + 1;
  endfunction

  function automatic void monitor_cycle();
    bit core_reset;
    bit axi_reset;
    bit axi_settling;
    core_reset = core_in_reset();
    axi_reset = in_reset(axi_fall, axi_rise);
    axi_settling = axi_fall >= 0 && cycle >= axi_fall && cycle < axi_fall + 2;

    if (phase_check && cycle >= phase_origin && axi_phase != ((cycle - phase_origin) % 2 == 0))
      report_error($sformatf("axi_phase %b, expected %b (phase origin at cycle %0d)", axi_phase,
                             (cycle - phase_origin) % 2 == 0, phase_origin));

    // quiet ports in reset
    // The AXI readys are judged at every clk_axi edge after the core's entry
    // edge up to its release edge, also when the AXI side is reset with it.
    if (core_reset) begin
      if (link_ready)
        report_error($sformatf("link_ready high in core reset (rst_n fell in cycle %0d)", core_fall));
      if (ch_shift != 4'd0 || ch_first != 4'd0 || ch_out != 256'd0)
        report_error($sformatf("channel outputs not quiet in core reset: ch_shift %b ch_first %b", ch_shift, ch_first));
      if (axi_phase && (s_axi_awready || s_axi_wready || s_axi_arready))
        report_error($sformatf("AXI ready high in core reset (rst_n fell in cycle %0d): aw %b w %b ar %b", core_fall,
                               s_axi_awready, s_axi_wready, s_axi_arready));
    end
    if (axi_reset && axi_phase && cycle >= axi_fall + 3
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      report_error($sformatf("AXI outputs not low in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                             s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

    // responses with nothing open
    if (axi_phase && !axi_reset && !axi_settling) begin
      if (s_axi_bvalid && !write_waiting)
        report_error("s_axi_bvalid with no write open");
      if (s_axi_rvalid && !read_waiting)
        report_error("s_axi_rvalid with no read open");
    end

    if (!core_reset)
      check_channels();
    else
      shift_run_start = -1;

    if (latency_armed) begin
      for (int j = 0; j < 256; j++)
        if (!latency_seen[j] && ch_out[j]) begin
          latency_seen[j] = 1'b1;
          latency_cycle[j] = cycle;
        end
      for (int g = 0; g < 4; g++)
        if (!shift_seen[g] && ch_shift[g]) begin
          shift_seen[g] = 1'b1;
          shift_cycle[g] = cycle;
        end
    end
  endfunction

  always @(negedge clk) begin
    // core reset edges
    // The core enters reset at the first clk_axi edge after edge f + 1, and
    // leaves it at the first clk_axi edge after the first edge that sees
    // rst_n high again.
    if (axi_phase && core_entry < 0 && cycle >= core_fall + 1)
      core_entry = cycle + 1;
    if (axi_phase && core_release < 0 && core_rise > core_fall && cycle >= core_rise + 1)
      core_release = cycle + 1;

    seen_axi_phase = axi_phase;
    seen_link_ready = link_ready;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
    if (monitor_on)
      monitor_cycle();
  end

  // AXI MASTER
  // The master acts only at clk edges that end a cycle with axi_phase high,
  // and it reads the slave's outputs as they were in that cycle.
  initial begin
    axi_edge_cycle = -1;
    forever begin
      @(posedge clk);
      #(edge_delay);
      if (seen_axi_phase)
        axi_edge_cycle = cycle;
    end
  end

  task automatic axi_edge();
    do
      step();
    while (cycle != axi_edge_cycle);
  endtask

  // One process serves writes and one serves reads, so that the handshake
  // code stands once however many callers there are.
  bit          write_request;
  logic [11:0] request_write_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_write_strobe;
  int          request_address_lag;
  int          request_data_lag;
  logic [1:0]  result_write_response;
  bit          result_write_dropped;
  bit          read_request;
  logic [11:0] request_read_address;
  logic [1:0]  result_read_response;
  logic [31:0] result_read_data;
  bit          result_read_dropped;

  initial begin
    int waited;
    write_request = 1'b0;
    forever begin
      wait (write_request);
      if (cycle != axi_edge_cycle)
        axi_edge();
      write_abort = 1'b0;
      write_open = 1'b1;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      result_write_dropped = 1'b0;
      result_write_response = 2'b11;
      s_axi_awaddr = request_write_address;
      s_axi_wdata = request_write_data;
      s_axi_wstrb = request_write_strobe;
      s_axi_awvalid = (request_address_lag == 0);
      s_axi_wvalid = (request_data_lag == 0);
      waited = 0;
      forever begin
        axi_edge();
        if (write_abort) begin
          result_write_dropped = 1'b1;
          break;
        end
        if (write_waiting && seen_bvalid) begin
          result_write_response = seen_bresp;
          write_waiting = 1'b0;
          break;
        end
        if (s_axi_awvalid && seen_awready) begin
          write_address_done = 1'b1;
          write_address_cycle = cycle;
          s_axi_awvalid = 1'b0;
        end
        if (s_axi_wvalid && seen_wready) begin
          write_data_done = 1'b1;
          write_data_cycle = cycle;
          s_axi_wvalid = 1'b0;
        end
        if (write_address_done && write_data_done && !write_waiting) begin
          write_waiting = 1'b1;
          write_accept_cycle = cycle;
          write_accepts = write_accepts + 1;
        end
        if (!write_address_done && !s_axi_awvalid) begin
          request_address_lag = request_address_lag - 1;
          s_axi_awvalid = (request_address_lag <= 0);
        end
        if (!write_data_done && !s_axi_wvalid) begin
          request_data_lag = request_data_lag - 1;
          s_axi_wvalid = (request_data_lag <= 0);
        end
        waited = waited + 1;
        if (waited > AXI_TIMEOUT)
          abort_run($sformatf("AXI write to %h: no response after %0d clk_axi cycles", request_write_address,
                              AXI_TIMEOUT));
      end
      write_open = 1'b0;
      write_request = 1'b0;
    end
  end

  initial begin
    int waited;
    read_request = 1'b0;
    forever begin
      wait (read_request);
      if (cycle != axi_edge_cycle)
        axi_edge();
      read_abort = 1'b0;
      result_read_dropped = 1'b0;
      result_read_response = 2'b11;
      result_read_data = 32'd0;
      s_axi_araddr = request_read_address;
      s_axi_arvalid = 1'b1;
      waited = 0;
      forever begin
        axi_edge();
        if (read_abort) begin
          result_read_dropped = 1'b1;
          break;
        end
        if (read_waiting && seen_rvalid) begin
          result_read_response = seen_rresp;
          result_read_data = seen_rdata;
          read_waiting = 1'b0;
          break;
        end
        if (s_axi_arvalid && seen_arready) begin
          s_axi_arvalid = 1'b0;
          read_waiting = 1'b1;
          read_accept_cycle = cycle;
        end
        waited = waited + 1;
        if (waited > AXI_TIMEOUT)
          abort_run($sformatf("AXI read of %h: no response after %0d clk_axi cycles", request_read_address,
                              AXI_TIMEOUT));
      end
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe, input int address_lag,
                           input int data_lag, output [1:0] response, output bit dropped);
    if (address == ADDR_CTRL && data[0])
      starts_held = 1'b0;
    request_write_address = address;
    request_write_data = data;
    request_write_strobe = strobe;
    request_address_lag = address_lag;
    request_data_lag = data_lag;
    write_request = 1'b1;
    wait (!write_request);
    response = result_write_response;
    dropped = result_write_dropped;
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response, output bit dropped);
    request_read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = result_read_data;
    response = result_read_response;
    dropped = result_read_dropped;
  endtask

  // Checked register accesses run in one process too.
  bit          check_request;
  bit          check_write;
  logic [11:0] check_address;
  logic [31:0] check_data;
  logic [3:0]  check_strobe;
  logic [31:0] check_mask;
  logic [1:0]  check_response;
  string       check_what;
  logic [31:0] check_result;

  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    bit          dropped;
    check_request = 1'b0;
    forever begin
      wait (check_request);
      if (check_write) begin
        axi_write(check_address, check_data, check_strobe, 0, 0, response, dropped);
        if (dropped)
          report_error($sformatf("%s: write of %h to %h dropped", check_what, check_data, check_address));
        else if (response != check_response)
          report_error($sformatf("%s: write of %h to %h with strobes %b answered %0d, expected %0d", check_what,
                                 check_data, check_address, check_strobe, response, check_response));
      end else begin
        axi_read(check_address, data, response, dropped);
        check_result = data;
        if (dropped)
          report_error($sformatf("%s: read of %h dropped", check_what, check_address));
        else if (response != check_response)
          report_error($sformatf("%s: read of %h answered %0d, expected %0d", check_what, check_address, response,
                                 check_response));
        else if ((data & check_mask) != (check_data & check_mask))
          report_error($sformatf("%s: %h reads %h, expected %h under mask %h", check_what, check_address, data,
                                 check_data, check_mask));
      end
      check_request = 1'b0;
    end
  end

  task automatic checked_access(input bit write, input [11:0] address, input [31:0] data, input [3:0] strobe,
                                input [31:0] mask, input [1:0] response, input string what);
    wait (!check_request);
    check_write = write;
    check_address = address;
    check_data = data;
    check_strobe = strobe;
    check_mask = mask;
    check_response = response;
    check_what = what;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  task automatic write_register(input [11:0] address, input [31:0] data, input [1:0] expected, input string what);
    checked_access(1'b1, address, data, 4'hF, 32'd0, expected, what);
  endtask

  task automatic write_strobed(input [11:0] address, input [31:0] data, input [3:0] strobe, input string what);
    checked_access(1'b1, address, data, strobe, 32'd0, OKAY, what);
  endtask

  task automatic read_register(input [11:0] address, output [31:0] data, input [1:0] expected, input string what);
    checked_access(1'b0, address, 32'd0, 4'h0, 32'd0, expected, what);
    data = check_result;
  endtask

  task automatic expect_register(input [11:0] address, input [31:0] expected, input [31:0] mask, input string what);
    checked_access(1'b0, address, expected, 4'h0, mask, OKAY, what);
  endtask

  task automatic expect_register_response(input [11:0] address, input [31:0] expected, input [1:0] response,
                                          input string what);
    checked_access(1'b0, address, expected, 4'h0, ALL_BITS, response, what);
  endtask

  task automatic expect_refused(input [11:0] address, input string what);
    write_register(address, 32'hFFFF_FFFF, SLVERR, what);
    expect_register_response(address, 32'd0, SLVERR, what);
  endtask

  // RESETS
  // The AXI side is in reset from the second edge after axi_rst_n falls to
  // the second edge after it rises. The core's synchronizer ends on clk_axi,
  // so its entry and release edges are found from axi_phase as they come.
  task automatic assert_resets(input bit core, input bit axi);
    if (core) begin
      rst_n = 1'b0;
      core_fall = cycle;
      core_entry = -1;
      core_release = -1;
      link_run = 1'b0;
      link_valid = 1'b0;
      starts_held = 1'b1;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_fall = cycle;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      write_abort = 1'b1;
      read_abort = 1'b1;
      write_waiting = 1'b0;
      read_waiting = 1'b0;
    end
    if (core && axi)
      phase_check = 1'b0;
  endtask

  task automatic release_resets(input bit core, input bit axi);
    if (core) begin
      rst_n = 1'b1;
      core_rise = cycle;
      core_release = -1;
    end
    if (axi) begin
      axi_rst_n = 1'b1;
      axi_rise = cycle;
    end
    // The synchronizers release two edges after the inputs, and clk_axi
    // rises at the next edge.
    if (core && axi) begin
      phase_origin = cycle + 2;
      phase_check = 1'b1;
    end
  endtask

  task automatic wait_core_entry();
    while (core_entry < 0 || cycle < core_entry)
      step();
  endtask

  task automatic wait_core_release();
    while (core_release < 0 || cycle < core_release)
      step();
  endtask

  task automatic core_reset_pulse(input int length);
    int fall;
    assert_resets(1'b1, 1'b0);
    fall = cycle;
    step_to(fall + length);
    release_resets(1'b1, 1'b0);
    wait_core_release();
  endtask

  // Waits for the trigger point of an open write: offset 0 drops the reset
  // in the cycle before the clk_axi edge that accepts the write, offset d
  // d - 1 cycles after that edge.
  task automatic reset_on_write(input int offset, input bit core, input bit axi, input int length,
                                output int fall);
    int accepts;
    int limit;
    bit hit;
    accepts = write_accepts;
    limit = cycle + 2000;
    hit = 1'b0;
    while (!hit) begin
      @(posedge clk);
      #(trigger_delay);
      if (offset == 0)
        hit = write_open && !write_waiting && axi_phase
              && (write_address_done || (s_axi_awvalid && s_axi_awready))
              && (write_data_done || (s_axi_wvalid && s_axi_wready));
      else
        hit = write_accepts > accepts && cycle == write_accept_cycle + offset - 1;
      if (cycle > limit)
        abort_run("reset trigger: the write was never accepted");
    end
    $display("RESET falls at shift %0d of %0d, link word %0d of %0d", expect_next, expect_limit, link_next,
             link_limit);
    assert_resets(core, axi);
    fall = cycle;
    while (cycle < fall + length) begin
      @(posedge clk);
      #(trigger_delay);
    end
    release_resets(core, axi);
  endtask

  // Gives an AXI read whose valid is high in the first cycle after a reset
  // ends. A core reset alone ends at a clk_axi edge.
  task automatic read_after_reset(input int rise, input bit axi, input [11:0] address, input [31:0] expected,
                                  input [31:0] mask, input string what);
    if (axi)
      step_to(rise + 2);
    else
      wait_core_release();
    expect_register(address, expected, mask, what);
  endtask

  // SOFTWARE
  int header_writes;
  bit axi_recovered;

  task automatic write_maps();
    for (int i = 0; i < cfg_count; i++)
      write_register(cfg_mem[i][43:32], cfg_mem[i][31:0], OKAY, "map write");
  endtask

  task automatic write_set(input int set_index, output bit dropped);
    logic [1:0] response;
    int         pattern;
    int         bank;
    bank = set_index % 2;
    axi_write(ADDR_HBANK, 32'(bank), 4'hF, 0, 0, response, dropped);
    if (dropped)
      return;
    if (response != OKAY)
      report_error($sformatf("HBANK write answered %0d", response));
    for (int h = 0; h < int'(set_mem[set_index]); h++) begin
      pattern = set_first[set_index] + h;
      for (int w = 0; w < 3; w++)
        for (int half = 0; half < 2; half++) begin
          header_writes = header_writes + 1;
          axi_write(ADDR_HEADER + 12'(8 * (4 * h + w) + 4 * half), header_mem[4 * pattern + w][32 * half +: 32],
                    4'hF, 0, 0, response, dropped);
          if (dropped)
            return;
          if (response != OKAY)
            report_error($sformatf("header %0d word %0d of set %0d into bank %0d answered %0d", h, w, set_index,
                                   bank, response));
        end
    end
  endtask

  task automatic commit_set(input int set_index);
    write_register(ADDR_CTRL, CTRL_COMMIT | 32'((set_index % 2) << 5) | (set_mem[set_index] << 8), OKAY,
                   $sformatf("commit of set %0d", set_index));
  endtask

  task automatic fill_and_commit(input int set_index);
    bit dropped;
    write_set(set_index, dropped);
    if (dropped)
      report_error($sformatf("set %0d: header write dropped", set_index));
    commit_set(set_index);
  endtask

  // Refills each bank as the hardware returns it. A write dropped by an AXI
  // reset restarts the set once the AXI side is back.
  task automatic refill_sets(input int first_set);
    logic [31:0] status;
    logic [1:0]  response;
    bit          dropped;
    int          next;
    next = first_set;
    while (next < set_count) begin
      axi_read(ADDR_STATUS, status, response, dropped);
      if (dropped) begin
        wait (axi_recovered);
        continue;
      end
      if (response != OKAY)
        report_error($sformatf("STATUS read answered %0d", response));
      if (status[1 + next % 2]) begin
        step_cycles(8);
        continue;
      end
      write_set(next, dropped);
      if (dropped) begin
        wait (axi_recovered);
        continue;
      end
      commit_set(next);
      next = next + 1;
    end
  endtask

  task automatic start_program(input int gap_pct, input bit maps);
    fill_and_commit(0);
    if (set_count > 1)
      fill_and_commit(1);
    if (maps)
      write_maps();
    expect_from(0, shift_count);
    link_start(gap_pct);
    write_register(ADDR_CTRL, CTRL_START, OKAY, "START");
  endtask

  // The core samples STATUS somewhere between the read request and the
  // response, and a started pattern reaches the channels up to 6 cycles
  // later. A read is judged only if the groups shift from its request to 8
  // cycles after its response, so a pattern is running at the sample.
  task automatic expect_busy(input string what);
    int          issued;
    logic [31:0] status;
    issued = cycle;
    read_register(ADDR_STATUS, status, OKAY, what);
    step_cycles(8);
    if (shift_run_start < 0 || shift_run_start > issued)
      report_error($sformatf("%s: the groups did not shift throughout the read, IDLE not judged", what));
    else if (status[3])
      report_error($sformatf("%s: STATUS %h has IDLE set while a pattern shifts", what, status));
  endtask

  // The last pattern runs with the header FIFO empty and the router idle,
  // so only the shifting pattern keeps IDLE clear.
  task automatic busy_in_last_pattern(input int budget);
    int last;
    last = pattern_total - 1;
    if (pattern_shift[last + 1] - pattern_shift[last] < 100) begin
      $display("NOTE last pattern L = %0d, too short for the STATUS read while it shifts",
               pattern_shift[last + 1] - pattern_shift[last]);
      return;
    end
    wait_shifts(pattern_shift[last] + 4, budget);
    if (pattern_shift[last + 1] - expect_next < 60)
      report_error($sformatf("last pattern at bit %0d before the STATUS read, IDLE not judged",
                             expect_next - pattern_shift[last]));
    else
      expect_busy("STATUS while the last pattern shifts");
  endtask

  task automatic wait_shifts(input int limit, input int budget);
    int deadline;
    deadline = cycle + budget;
    while (expect_next < limit && cycle < deadline)
      step();
    if (expect_next < limit)
      abort_run($sformatf("%0d of %0d shift cycles after %0d cycles, link word %0d of %0d", expect_next, limit,
                          budget, link_next, link_limit));
  endtask

  task automatic final_checks(input int patterns, input logic [15:0] engines);
    step_cycles(40);
    if (link_next != link_limit)
      report_error($sformatf("link accepted %0d of %0d words", link_next, link_limit));
    expect_register(ADDR_STATUS, STATUS_RUN | STATUS_IDLE, STATUS_MASK, "STATUS at the end");
    expect_register(ADDR_PATTERNS, 32'(patterns), ALL_BITS, "PATTERNS at the end");
    expect_register(ADDR_ERROR, {engines, 16'd0}, ERROR_MASK, "ERROR at the end");
  endtask

  task automatic run_program(input int gap_pct);
    start_program(gap_pct, 1'b1);
    refill_sets(2);
    busy_in_last_pattern(8 * shift_count + 20000);
    wait_shifts(shift_count, 8 * shift_count + 20000);
    final_checks(pattern_total, error_mask);
  endtask

  // RUNS
  task automatic run_case(input string name, input int gap_pct);
    load_case(name);
    watchdog_limit = 8 * shift_count + 40000;
    run_program(gap_pct);
  endtask

  task automatic run_workload();
    real shift_pct;
    real ratio;
    load_case("workload");
    watchdog_limit = 4 * shift_count + 40000;
    run_program(0);
    shift_pct = 100.0 * real'(shift_count) / real'(last_shift_cycle - first_shift_cycle + 1);
    ratio = (256.0 * real'(shift_count)) / (128.0 * real'(link_accepted));
    $display("FIGURE shift_pct %0.2f", shift_pct);
    $display("FIGURE compression_ratio %0.3f", ratio);
  endtask

  // Round k of sixteen is for engine k. Its first two patterns give engine k
  // a count of 128 and the others a few words, so both end in the fallback
  // of the word order with engine k alone. The third has quiet streams with
  // a count of 1, and 2 for engine k, whose first word opens the pattern as
  // engine k's 257th of the round. With RUN clear the router must send every
  // word before that one and then wait for a credit.
  task automatic run_credits();
    int first;
    int stall_word;
    int deadline;
    bit dropped;
    watchdog_limit = cycle + 40000;
    gen_begin();
    for (int k = 0; k < 16; k++) begin
      for (int p = 0; p < 2; p++) begin
        plan_clear();
        plan_count[k] = 128;
        gen_pattern(random_between(16, 32), random_below(4) == 0, 1'b0, -1);
      end
      plan_clear();
      for (int e = 0; e < 16; e++) begin
        plan_count[e] = (e == k) ? 2 : 1;
        plan_quiet[e] = 1'b1;
      end
      gen_pattern(64, 1'b0, 1'b0, -1);
      gen_set(3);
    end
    plan_clear();

    write_maps();
    fill_and_commit(0);
    write_set(1, dropped);
    if (dropped)
      report_error("set 1: header write dropped");
    expect_from(0, shift_count);
    link_start(0);
    for (int k = 0; k < 16; k++) begin
      first = 3 * k;
      stall_word = pattern_link[first + 2];

      // stop at the first word without a credit
      deadline = cycle + 4000;
      while (link_next <= stall_word && cycle < deadline)
        step();
      step_cycles(40);
      if (link_next <= stall_word)
        report_error($sformatf("round %0d: the link stopped at word %0d, short of word %0d, the first without a credit",
                               k, link_next, stall_word));
      if (expect_next != pattern_shift[first])
        report_error($sformatf("round %0d: pattern %0d started before START", k, first));

      // run the round
      write_register(ADDR_CTRL, CTRL_START, OKAY, "START of a round");
      wait_shifts(pattern_shift[first + 2] + 1, 4000);
      if (k == 15)
        break;

      // hold the next round
      // STOP lands while the round's last pattern shifts, before the next
      // set is committed, so no later pattern can start until START.
      write_register(ADDR_CTRL, CTRL_STOP, OKAY, "STOP in the last pattern of a round");
      starts_held = 1'b1;
      commit_set(k + 1);
      if (k + 2 < set_count) begin
        write_set(k + 2, dropped);
        if (dropped)
          report_error($sformatf("set %0d: header write dropped", k + 2));
      end
    end
    wait_shifts(shift_count, 4000);
    final_checks(pattern_total, 16'd0);
  endtask

  task automatic run_short();
    run_case("short", 0);
    core_reset_pulse(4);
    expect_from(0, 0);
    run_credits();
  endtask

  task automatic run_maps();
    logic [11:0] address;
    load_case("maps");
    watchdog_limit = 8 * shift_count + 40000;

    // maps with the byte strobes off, which the CFG window ignores
    for (int i = 0; i < cfg_count; i++)
      write_strobed(cfg_mem[i][43:32], cfg_mem[i][31:0], (i % 2 == 0) ? 4'h0 : 4'hF, "map write");
    for (int i = 0; i < cfg_count; i++)
      expect_register(cfg_mem[i][43:32], cfg_mem[i][31:0] & MAP_BITS, ALL_BITS, "map read-back");

    // words beyond NUM_MAPS
    // Every such word of every group is written after the maps, so a write
    // that lands in a map word is seen in the read-back below and in the
    // channel bits of the program.
    for (int g = 0; g < 4; g++) begin
      for (int w = 16 * num_maps; w < 64; w++) begin
        address = ADDR_CFG + 12'(256 * g + 4 * w);
        write_register(address, 32'h3F3F_3F3F, OKAY, "write beyond NUM_MAPS");
        expect_register(address, 32'd0, ALL_BITS, "read beyond NUM_MAPS");
      end
    end
    for (int i = 0; i < cfg_count; i++)
      expect_register(cfg_mem[i][43:32], cfg_mem[i][31:0] & MAP_BITS, ALL_BITS,
                      "map read-back after the writes beyond NUM_MAPS");

    start_program(0, 1'b0);
    refill_sets(2);
    busy_in_last_pattern(8 * shift_count + 20000);
    wait_shifts(shift_count, 8 * shift_count + 20000);
    final_checks(pattern_total, error_mask);

    // highest map
    // A core reset clears PATTERNS and RUN, as the power-up reset does
    // before the run on its own.
    begin_part("num_maps");
    core_reset_pulse(4);
    expect_from(0, 0);
    run_num_maps();
  endtask

  task automatic run_latency();
    int   low;
    int   high;
    logic [31:0] status;
    watchdog_limit = 30000;
    gen_begin();
    gen_pattern(120, 1'b0, 1'b1, -1);
    gen_pattern(100, 1'b0, 1'b1, -1);
    gen_pattern(80, 1'b1, 1'b0, -1);
    gen_set(3);
    fill_and_commit(0);
    write_maps();
    expect_from(0, shift_count);
    link_start(0);

    // first pattern buffered
    do begin
      step_cycles(4);
      read_register(ADDR_STATUS, status, OKAY, "STATUS before START");
      if (status[3])
        report_error($sformatf("STATUS %h before START: IDLE set with three headers committed", status));
    end while (status[15:8] == 8'd0 && cycle < 20000);
    if (status[15:8] == 8'd0)
      abort_run("the first pattern was never routed before START");
    step_cycles(40);

    low = 1 << 30;
    high = -1;
    for (int round = 0; round < 2; round++) begin
      int accept;
      for (int j = 0; j < 256; j++)
        latency_seen[j] = 1'b0;
      for (int g = 0; g < 4; g++)
        shift_seen[g] = 1'b0;
      latency_armed = 1'b1;
      write_register(ADDR_CTRL, CTRL_START, OKAY, "START");
      accept = write_accept_cycle;
      step_cycles(24);
      latency_armed = 1'b0;
      for (int j = 0; j < 256; j++) begin
        if (!latency_seen[j])
          report_error($sformatf("round %0d: no first bit on ch_out[%0d] within 24 cycles", round, j));
        else begin
          if (latency_cycle[j] - accept < low)
            low = latency_cycle[j] - accept;
          if (latency_cycle[j] - accept > high)
            high = latency_cycle[j] - accept;
        end
      end
      for (int g = 0; g < 4; g++)
        if (!shift_seen[g] || !latency_seen[64 * g] || shift_cycle[g] != latency_cycle[64 * g])
          report_error($sformatf("round %0d: ch_shift[%0d] rises apart from the group's first bit", round, g));
      $display("LATENCY round %0d accepted at cycle %0d", round, accept);
      if (round == 0) begin
        write_register(ADDR_CTRL, CTRL_STOP, OKAY, "STOP");
        wait_shifts(pattern_shift[1], 2000);
        step_cycles(60);
        if (expect_next != pattern_shift[1])
          report_error("pattern 1 started after STOP");
        expect_register(ADDR_STATUS, 32'd0, STATUS_RUN, "RUN after STOP");
        read_register(ADDR_STATUS, status, OKAY, "STATUS after STOP");
        if (status[15:8] == 8'd0)
          report_error("pattern 1 not routed before the second START");
        if (status[3])
          report_error($sformatf("STATUS %h after STOP: IDLE set with pattern 1 queued", status));
      end
    end

    wait_shifts(shift_count, 4000);
    final_checks(pattern_total, 16'd0);
    $display("FIGURE start_latency_max_cycles %0d", high);
    $display("FIGURE start_latency_min_cycles %0d", low);
    if (high > 12 || low < 8 || high != low)
      report_error($sformatf("start latency %0d to %0d cycles, expected equal and within 8 to 12", low, high));
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_dropped;
    bit          read_dropped;
    int          short_engine;
    logic [11:0] unmapped [5];
    watchdog_limit = 40000;

    // values after reset
    expect_register(ADDR_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS after reset");
    expect_register(ADDR_PATTERNS, 32'd0, ALL_BITS, "PATTERNS after reset");
    expect_register(ADDR_ERROR, 32'd0, ERROR_MASK, "ERROR after reset");
    expect_register(ADDR_HBANK, 32'd0, ALL_BITS, "HBANK after reset");
    expect_register(ADDR_CTRL, 32'd0, ALL_BITS, "CTRL reads zero");

    // HBANK
    write_register(ADDR_HBANK, 32'hFFFF_FFFF, OKAY, "HBANK all ones");
    expect_register(ADDR_HBANK, 32'd1, ALL_BITS, "HBANK keeps bit 0 only");
    write_register(ADDR_HBANK, 32'h0000_0002, OKAY, "HBANK bit 1");
    expect_register(ADDR_HBANK, 32'd0, ALL_BITS, "HBANK ignores bit 1");

    // header window and byte strobes
    write_register(ADDR_HEADER, 32'hA0A0_A0A0, OKAY, "bank 0 word");
    write_register(ADDR_HBANK, 32'd1, OKAY, "HBANK 1");
    write_register(ADDR_HEADER, 32'hB1B1_B1B1, OKAY, "bank 1 word");
    expect_register(ADDR_HEADER, 32'hB1B1_B1B1, ALL_BITS, "bank 1 read-back");
    write_register(ADDR_HEADER + 12'h7FC, 32'hFFFF_FFFF, OKAY, "bank 1 last word");
    write_strobed(ADDR_HEADER + 12'h7FC, 32'h1234_5678, 4'b0101, "strobes 0101");
    expect_register(ADDR_HEADER + 12'h7FC, 32'hFF34_FF78, ALL_BITS, "strobes 0101");
    write_strobed(ADDR_HEADER + 12'h7FC, 32'h0000_0000, 4'b1010, "strobes 1010");
    expect_register(ADDR_HEADER + 12'h7FC, 32'h0034_0078, ALL_BITS, "strobes 1010");
    write_register(ADDR_HBANK, 32'd0, OKAY, "HBANK 0");
    expect_register(ADDR_HEADER, 32'hA0A0_A0A0, ALL_BITS, "bank 0 read-back");

    // address and data apart
    axi_write(ADDR_HBANK, 32'd1, 4'hF, 2, 0, write_response, write_dropped);
    if (write_dropped || write_response != OKAY)
      report_error("write with the address two clk_axi cycles late");
    expect_register(ADDR_HBANK, 32'd1, ALL_BITS, "HBANK after a late address");
    axi_write(ADDR_HBANK, 32'd0, 4'hF, 0, 3, write_response, write_dropped);
    if (write_dropped || write_response != OKAY)
      report_error("write with the data three clk_axi cycles late");
    expect_register(ADDR_HBANK, 32'd0, ALL_BITS, "HBANK after late data");

    // unmapped addresses
    unmapped = '{12'h014, 12'h020, 12'h0FC, 12'h100, 12'h3FC};
    foreach (unmapped[i])
      expect_refused(unmapped[i], "unmapped address");
    expect_register(ADDR_HBANK, 32'd0, ALL_BITS, "HBANK after unmapped writes");
    expect_register(ADDR_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS after unmapped writes");
    expect_register(ADDR_ERROR, 32'd0, ERROR_MASK, "ERROR after unmapped writes");

    // commit errors on a bank that software owns
    write_register(ADDR_CTRL, CTRL_COMMIT, SLVERR, "COMMIT with COUNT 0");
    write_register(ADDR_CTRL, CTRL_COMMIT | 32'h20 | (32'd65 << 8), SLVERR, "COMMIT with COUNT 65");
    expect_register(ADDR_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS after refused commits");

    // program with an underrun in pattern 4
    gen_begin();
    short_engine = random_below(16);
    for (int p = 0; p < 12; p++)
      gen_pattern(random_between(40, 90), p > 0 && random_below(4) == 0, 1'b0, (p == 4) ? short_engine : -1);
    gen_set(10);
    gen_set(2);
    fill_and_commit(0);
    step_cycles(40);
    expect_register(ADDR_STATUS, STATUS_OWN0, STATUS_OWN0 | STATUS_OWN1 | STATUS_RUN | STATUS_IDLE,
                    "bank 0 held by the header fetch");

    // bank that the hardware owns
    write_register(ADDR_HBANK, 32'd0, OKAY, "HBANK 0");
    write_register(ADDR_HEADER + 12'd8, ~header_mem[1][31:0], SLVERR, "header write to an owned bank");
    expect_register_response(ADDR_HEADER + 12'd8, 32'd0, SLVERR, "header read of an owned bank");
    write_register(ADDR_CTRL, CTRL_COMMIT | CTRL_START | (32'd10 << 8), SLVERR, "COMMIT of an owned bank with START");
    expect_register(ADDR_STATUS, STATUS_RUN | STATUS_OWN0, STATUS_RUN | STATUS_OWN0 | STATUS_OWN1,
                    "START acts in a refused commit");
    write_register(ADDR_CTRL, CTRL_START | CTRL_STOP, OKAY, "START and STOP together");
    expect_register(ADDR_STATUS, STATUS_RUN, STATUS_RUN, "RUN after START and STOP");
    fill_and_commit(1);

    // write and read pending together
    fork
      axi_write(ADDR_HBANK, 32'd1, 4'hF, 0, 0, write_response, write_dropped);
      axi_read(ADDR_HBANK, data, read_response, read_dropped);
    join
    if (write_response != OKAY || read_response != OKAY || data != 32'd1)
      report_error($sformatf("write and read together: responses %0d %0d, read %h, expected 1 after the write",
                             write_response, read_response, data));
    fork
      axi_write(ADDR_HBANK, 32'd0, 4'hF, 0, 0, write_response, write_dropped);
      axi_read(ADDR_HBANK, data, read_response, read_dropped);
    join
    if (write_response != OKAY || read_response != OKAY || data != 32'd0)
      report_error($sformatf("write and read together: responses %0d %0d, read %h, expected 0 after the write",
                             write_response, read_response, data));

    // run and error flags
    write_maps();
    expect_from(0, shift_count);
    link_start(0);
    wait_shifts(shift_count, 40000);
    final_checks(pattern_total, error_mask);
    write_register(ADDR_ERROR, 32'h0000_FFFE, OKAY, "ERROR write of zeros to the engine bits");
    expect_register(ADDR_ERROR, {error_mask, 16'd0}, ERROR_MASK, "ERROR keeps its bits");
    write_register(ADDR_ERROR, {error_mask, 16'd0}, OKAY, "ERROR write 1 to clear");
    expect_register(ADDR_ERROR, 32'd0, ERROR_MASK, "ERROR cleared");
    if (error_mask == 16'd0)
      report_error("program gave no underrun");

    // bank 0 unchanged by the refused write
    write_register(ADDR_HBANK, 32'd0, OKAY, "HBANK 0");
    for (int h = 0; h < 10; h++)
      for (int w = 0; w < 3; w++)
        for (int half = 0; half < 2; half++)
          expect_register(ADDR_HEADER + 12'(8 * (4 * h + w) + 4 * half), header_mem[4 * h + w][32 * half +: 32],
                          ALL_BITS, "bank 0 read-back after the run");

    // RUN
    write_register(ADDR_CTRL, CTRL_STOP, OKAY, "STOP");
    step_cycles(8);
    expect_register(ADDR_STATUS, 32'd0, STATUS_RUN, "RUN after STOP");
    write_register(ADDR_CTRL, CTRL_START | CTRL_STOP, OKAY, "START and STOP together");
    expect_register(ADDR_STATUS, 32'd0, STATUS_RUN, "RUN unchanged by START and STOP");
    write_register(ADDR_CTRL, CTRL_START, OKAY, "START");
    expect_register(ADDR_STATUS, STATUS_RUN, STATUS_RUN, "RUN after START");
    expect_register(ADDR_CTRL, 32'd0, ALL_BITS, "CTRL reads zero");
  endtask

  task automatic run_reset_core();
    logic [1:0] response;
    bit         dropped;
    int         fall;
    watchdog_limit = 40000;
    gen_begin();
    gen_patterns(9, 60, 200);
    gen_set(3);
    gen_set(3);
    gen_set(3);
    start_program(0, 1'b1);
    wait_shifts(shift_count / 3, 20000);

    // reset on an accepted map write
    fork
      begin
        axi_write(cfg_mem[0][43:32], cfg_mem[0][31:0], 4'hF, 0, 0, response, dropped);
        if (dropped || response != SLVERR)
          report_error($sformatf("write accepted as the core reset falls: answered %0d, expected SLVERR", response));
      end
      begin
        reset_on_write(0, 1'b1, 1'b0, 4, fall);
        read_after_reset(core_rise, 1'b0, ADDR_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS after core reset");
      end
      begin
        step_to(cycle + 1);
        while (rst_n)
          step();
        wait_core_entry();
        expect_from(0, 0);
        link_start(0);
      end
    join
    expect_register(ADDR_PATTERNS, 32'd0, ALL_BITS, "PATTERNS after core reset");
    $display("RESET core fell at cycle %0d, released at cycle %0d", core_fall, core_rise);

    // fresh start, bank 1 committed while the fetch waits on bank 0
    fill_and_commit(1);
    step_cycles(20);
    fill_and_commit(0);
    write_maps();
    expect_from(0, shift_count);
    write_register(ADDR_CTRL, CTRL_START, OKAY, "START after core reset");
    refill_sets(2);
    wait_shifts(shift_count, 20000);
    final_checks(pattern_total, 16'd0);

    // accesses held across a core reset
    // A core reset first clears RUN, so that STATUS reads idle as it does
    // after the power-up reset.
    begin_part("reset_held");
    core_reset_pulse(4);
    expect_from(0, 0);
    run_reset_held();

    // readys in a core reset
    begin_part("reset_ready");
    run_reset_ready();
  endtask

  task automatic run_reset_axi();
    watchdog_limit = 40000;
    gen_begin();
    gen_patterns(12, 60, 160);
    for (int s = 0; s < 4; s++)
      gen_set(3);
    axi_recovered = 1'b0;
    header_writes = 0;
    start_program(0, 1'b1);

    // AXI reset on an open header write of set 2
    fork
      begin
        int fall;
        wait (header_writes >= 6 * set_first[2] + 9);
        while (!(write_waiting && cycle == axi_edge_cycle)) begin
          @(posedge clk);
          #(trigger_delay);
        end
        assert_resets(1'b0, 1'b1);
        fall = cycle;
        $display("RESET axi falls at shift %0d of %0d, link word %0d of %0d", expect_next, expect_limit, link_next,
                 link_limit);
        while (cycle < fall + 8) begin
          @(posedge clk);
          #(trigger_delay);
        end
        release_resets(1'b0, 1'b1);
        $display("RESET axi fell at cycle %0d, released at cycle %0d", axi_fall, axi_rise);
        read_after_reset(axi_rise, 1'b1, ADDR_HBANK, 32'd0, ALL_BITS, "HBANK after AXI reset");
        axi_recovered = 1'b1;
      end
    join_none
    refill_sets(2);
    if (!axi_recovered)
      report_error("the AXI reset never hit a header write");
    wait_shifts(shift_count, 20000);
    final_checks(pattern_total, 16'd0);
  endtask

  task automatic run_reset_both();
    logic [1:0] response;
    bit         dropped;
    int         fall;
    watchdog_limit = 60000;
    for (int offset = 0; offset < 4; offset++) begin
      gen_begin();
      gen_patterns(4, 40, 160);
      gen_set(2);
      gen_set(2);
      start_program(0, 1'b1);
      refill_sets(2);
      step_cycles(random_between(20, 300));

      fork
        axi_write(cfg_mem[0][43:32], cfg_mem[0][31:0], 4'hF, 0, 0, response, dropped);
        begin
          reset_on_write(offset, 1'b1, 1'b1, 8, fall);
          $display("RESET both at offset %0d fell at cycle %0d, released at cycle %0d", offset, fall, core_rise);
          read_after_reset(core_rise, 1'b1, ADDR_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS after both resets");
        end
        begin
          step_to(cycle + 1);
          while (rst_n)
            step();
          wait_core_entry();
          expect_from(0, 0);
        end
      join
      expect_register(ADDR_HBANK, 32'd0, ALL_BITS, "HBANK after both resets");

      gen_begin();
      gen_patterns(4, 40, 160);
      gen_set(2);
      gen_set(2);
      run_program(0);
    end
  endtask

  task automatic run_malformed();
    int length;
    watchdog_limit = 40000;
    for (int variant = 0; variant < 4; variant++) begin
      if (variant == 3 && num_maps == 4) begin
        $display("NOTE every map select is legal with NUM_MAPS = 4");
        continue;
      end
      gen_begin();
      gen_patterns(2, 40, 100);
      gen_pattern(random_between(40, 100), 1'b0, 1'b0, -1);
      gen_pattern(random_between(40, 100), 1'b0, 1'b0, -1);
      gen_set(4);
      case (variant)
        0: header_mem[8][11:0] = 12'd15;
        1: header_mem[9][8 * 5 +: 8] = 8'd0;
        2: header_mem[10][8 * 2 +: 8] = 8'd129;
        default: header_mem[8][21:20] = 2'(num_maps);
      endcase
      length = pattern_shift[2];

      write_maps();
      fill_and_commit(0);
      expect_from(0, length);
      link_start(0);
      write_register(ADDR_CTRL, CTRL_START, OKAY, "START");
      wait_shifts(length, 10000);
      step_cycles(64);
      for (int i = 0; i < 100; i++) begin
        step();
        if (seen_link_ready)
          report_error($sformatf("variant %0d: link_ready high after a malformed header", variant));
      end
      if (link_next >= link_limit)
        report_error($sformatf("variant %0d: every link word was taken", variant));
      expect_register(ADDR_ERROR, 32'd1, 32'd1, "ERROR.HDR after a malformed header");
      write_register(ADDR_ERROR, 32'd1, OKAY, "ERROR.HDR write");
      expect_register(ADDR_ERROR, 32'd1, 32'd1, "ERROR.HDR not cleared by a write");
      expect_register(ADDR_STATUS, STATUS_RUN | STATUS_OWN0, STATUS_RUN | STATUS_OWN0 | STATUS_OWN1 | 32'hFF00,
                      "STATUS after a malformed header");
      expect_register(ADDR_PATTERNS, 32'd2, ALL_BITS, "PATTERNS after a malformed header");

      core_reset_pulse(4);
      expect_from(0, 0);
      expect_register(ADDR_ERROR, 32'd0, 32'd1, "ERROR.HDR after core reset");
      expect_register(ADDR_STATUS, STATUS_IDLE, STATUS_MASK, "STATUS after core reset");
    end
  endtask

  // A write and a STATUS read are raised at one clk_axi edge and taken at the
  // edge lead cycles after rst_n falls. The write is served first, so the
  // read waits behind it while the core enters reset. The HBANK write must
  // be answered OKAY, since HBANK is on the AXI side. A map write must be
  // answered SLVERR when it is taken at the entry edge, and OKAY or SLVERR
  // when it is taken before. The read must be answered OKAY with STATUS
  // idle, or SLVERR.
  task automatic reset_held_access(input bit core_write, input int lead);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_dropped;
    bit          read_dropped;
    bit          recovered;
    int          fall;
    int          entry;
    int          taken;
    int          deadline;
    string       kind;
    string       what;
    string       write_state;
    string       read_state;

    address = core_write ? ADDR_CFG : ADDR_HBANK;
    data = core_write ? 32'h1515_1515 : 32'd1;
    kind = core_write ? "CFG" : "HBANK";
    what = $sformatf("%s write and STATUS read taken at f+%0d", kind, lead);
    if (!core_write)
      write_register(ADDR_HBANK, 32'd0, OKAY, "HBANK before the held read");
    step_cycles(4);
    axi_edge();
    taken = cycle + 2;
    recovered = 1'b0;
    write_accept_cycle = -1;
    read_accept_cycle = -1;
    fork
      axi_write(address, data, 4'hF, 0, 0, write_response, write_dropped);
      axi_read(ADDR_STATUS, status, read_response, read_dropped);
      begin
        fall = taken - lead;
        step_to(fall);
        assert_resets(1'b1, 1'b0);
        step_to(fall + 4);
        entry = core_entry;
        release_resets(1'b1, 1'b0);
        deadline = cycle + 300;
        while ((write_request || read_request) && cycle < deadline)
          step();

        // recovery
        // An access that is never answered holds the slave, so both resets
        // drop it and the next variant starts clean.
        if (write_request || read_request) begin
          write_state = write_request ? "never answered" : "answered";
          read_state = read_request ? "never answered" : "answered";
          report_error($sformatf("%s: write %s, read %s within 300 cycles", what, write_state, read_state));
          recovered = 1'b1;
          assert_resets(1'b1, 1'b1);
          step_cycles(8);
          release_resets(1'b1, 1'b1);
        end
      end
    join
    $display("RESET %s: rst_n fell in cycle %0d, core entry at %0d, write taken at %0d, read at %0d, answered %0d and %0d",
             what, fall, entry, write_accept_cycle, read_accept_cycle, write_response, read_response);

    // handshakes and responses
    if (write_accept_cycle != taken || read_accept_cycle != taken)
      report_error($sformatf("%s: write taken at cycle %0d, read at %0d, expected both at %0d, the case is not made",
                             what, write_accept_cycle, read_accept_cycle, taken));
    if (!write_dropped && !core_write && write_response != OKAY)
      report_error($sformatf("%s: write answered %0d, expected OKAY", what, write_response));
    if (!write_dropped && core_write && taken >= entry && write_response != SLVERR)
      report_error($sformatf("%s: write taken at the entry edge %0d answered %0d, expected SLVERR", what, entry,
                             write_response));
    if (!write_dropped && core_write && write_response != OKAY && write_response != SLVERR)
      report_error($sformatf("%s: write answered %0d, expected OKAY or SLVERR", what, write_response));
    if (!read_dropped && read_response == OKAY && (status & STATUS_MASK) != STATUS_IDLE)
      report_error($sformatf("%s: read answered OKAY with STATUS %h, expected idle", what, status));
    if (!read_dropped && read_response != OKAY && read_response != SLVERR)
      report_error($sformatf("%s: read answered %0d", what, read_response));

    // no second response
    step_cycles(40);
    expect_register(ADDR_STATUS, STATUS_IDLE, STATUS_MASK, {what, ": STATUS afterwards"});
    if (!core_write && !recovered)
      expect_register(ADDR_HBANK, 32'd1, ALL_BITS, {what, ": HBANK afterwards"});
  endtask

  task automatic run_reset_held();
    watchdog_limit = cycle + 5000;
    for (int lead = 1; lead <= 2; lead++) begin
      reset_held_access(1'b0, lead);
      reset_held_access(1'b1, lead);
    end
  endtask

  // A reset falls with the AXI side idle, lead cycles before a clk_axi edge.
  // Under a core reset alone, a write and a STATUS read are raised at the
  // last clk_axi edge up to the core's entry edge and held until taken, so
  // they are offered at every clk_axi edge from the first one after the
  // entry edge. No handshake may come before the first clk_axi edge after
  // the release edge. Both resets together drop the master's valids, and
  // the monitor's ready check judges them.
  task automatic reset_ready_window(input bit axi, input int lead);
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_dropped;
    bit          read_dropped;
    int          fall;
    string       kind;
    string       what;

    kind = axi ? "both" : "core";
    what = $sformatf("%s reset with f+%0d a clk_axi edge", kind, lead);
    step_cycles(4);
    axi_edge();
    step_to(cycle + 2 - lead);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready))
      report_error($sformatf("%s: AXI readys not all high before the reset, the case is not made", what));
    assert_resets(1'b1, axi);
    fall = cycle;

    if (axi) begin
      step_to(fall + 8);
      release_resets(1'b1, 1'b1);
      $display("RESET %s: fell in cycle %0d, released in cycle %0d", what, fall, core_rise);
      read_after_reset(core_rise, 1'b1, ADDR_STATUS, STATUS_IDLE, STATUS_MASK, {what, ": STATUS after the release"});
      expect_register(ADDR_HBANK, 32'd0, ALL_BITS, {what, ": HBANK after the release"});
      return;
    end

    write_address_cycle = -1;
    write_data_cycle = -1;
    read_accept_cycle = -1;
    fork
      begin
        step_to(fall + 4);
        release_resets(1'b1, 1'b0);
      end
      begin
        step_to(fall + 1);
        while (core_entry < 0 || cycle + 2 <= core_entry || cycle != axi_edge_cycle)
          step();
        fork
          axi_write(ADDR_ERROR, 32'd0, 4'hF, 0, 0, write_response, write_dropped);
          axi_read(ADDR_STATUS, status, read_response, read_dropped);
        join
      end
    join
    $display("RESET %s: core in reset from edge %0d to edge %0d, AW taken at %0d, W at %0d, AR at %0d", what,
             core_entry, core_release, write_address_cycle, write_data_cycle, read_accept_cycle);
    if (write_address_cycle <= core_release || write_data_cycle <= core_release || read_accept_cycle <= core_release)
      report_error($sformatf("%s: AW taken at cycle %0d, W at %0d, AR at %0d, core in reset from edge %0d to edge %0d",
                             what, write_address_cycle, write_data_cycle, read_accept_cycle, core_entry,
                             core_release));
    else begin
      if (write_dropped || write_response != OKAY)
        report_error($sformatf("%s: ERROR write after the release answered %0d", what, write_response));
      if (read_dropped || read_response != OKAY || (status & STATUS_MASK) != STATUS_IDLE)
        report_error($sformatf("%s: STATUS read after the release answered %0d with %h", what, read_response,
                               status));
    end
  endtask

  task automatic run_reset_ready();
    watchdog_limit = cycle + 2000;
    for (int lead = 1; lead <= 2; lead++)
      reset_ready_window(1'b0, lead);
    for (int lead = 1; lead <= 2; lead++)
      reset_ready_window(1'b1, lead);
  endtask

  // A program whose patterns select the highest map on every group checks
  // that map in the channel bits. Then every CFG word of every group is
  // written and read back, the words of maps from NUM_MAPS on as zero.
  task automatic run_num_maps();
    logic [31:0] data [0:3][0:63];
    logic [11:0] address;
    watchdog_limit = cycle + 40000;
    $display("NUM_MAPS %0d", num_maps);

    // highest map
    gen_begin();
    plan_map = num_maps - 1;
    gen_patterns(4, 100, 160);
    gen_set(4);
    run_program(0);

    // CFG window
    for (int g = 0; g < 4; g++)
      for (int w = 0; w < 64; w++) begin
        data[g][w] = random32() | 32'h0101_0101;
        write_register(ADDR_CFG + 12'(256 * g + 4 * w), data[g][w], OKAY, "CFG write");
      end
    for (int g = 0; g < 4; g++)
      for (int w = 0; w < 64; w++) begin
        address = ADDR_CFG + 12'(256 * g + 4 * w);
        if (w < 16 * num_maps)
          expect_register(address, data[g][w] & MAP_BITS, ALL_BITS, $sformatf("CFG read-back of map %0d", w / 16));
        else
          expect_register(address, 32'd0, ALL_BITS, $sformatf("CFG read of map %0d, beyond NUM_MAPS", w / 16));
      end
  endtask

  // MAIN
  initial begin
    int seed;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b1;
    part_name = "";
    error_count = 0;
    report_count = 0;
    stray_shifts = 0;
    monitor_on = 1'b0;
    core_fall = 0;
    core_rise = -1;
    core_entry = -1;
    core_release = -1;
    axi_fall = 0;
    axi_rise = -1;
    phase_check = 1'b0;
    phase_origin = 0;
    expect_next = 0;
    expect_limit = 0;
    check_pattern = 0;
    pattern_total = 0;
    first_shift_cycle = 0;
    last_shift_cycle = 0;
    shift_run_start = -1;
    shown_pattern = -1;
    starts_held = 1'b1;
    latency_armed = 1'b0;
    write_open = 1'b0;
    write_waiting = 1'b0;
    write_abort = 1'b0;
    write_accepts = 0;
    write_accept_cycle = 0;
    write_address_cycle = 0;
    write_data_cycle = 0;
    read_accept_cycle = 0;
    read_waiting = 1'b0;
    read_abort = 1'b0;
    header_writes = 0;
    axi_recovered = 1'b0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    gap_state = random_state ^ 32'h5DE0_0000;
    if (random_state == 32'd0)
      random_state = 32'd1;
    if (gap_state == 32'd0)
      gap_state = 32'd1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    num_maps = NUM_MAPS;
    if (num_maps < 1 || num_maps > 4)
      abort_run($sformatf("NUM_MAPS %0d, expected 1 to 4", num_maps));

    // both resets from power-up
    // The resets fall a few cycles after time zero. A simulated asynchronous
    // clear acts on its falling edge only, so a reset held low from time zero
    // left the gated map registers at their random start values whenever the
    // synchronizer's stages started low. The divider holds its gate open in a
    // reset of both domains, so every run can hold the first clk_axi edge to
    // its specified cycle.
    step_cycles(3);
    assert_resets(1'b1, 1'b1);
    step_cycles(10);
    release_resets(1'b1, 1'b1);
    monitor_on = 1'b1;
    step_cycles(4);

    if (test_name == "workload")
      run_workload();
    else if (test_name == "latency")
      run_latency();
    else if (test_name == "tokens")
      run_case("tokens", 0);
    else if (test_name == "maps")
      run_maps();
    else if (test_name == "short")
      run_short();
    else if (test_name == "late128")
      run_case("late128", 30);
    else if (test_name == "underrun")
      run_case("underrun", 0);
    else if (test_name == "axi")
      run_axi();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_axi")
      run_reset_axi();
    else if (test_name == "reset_both")
      run_reset_both();
    else if (test_name == "malformed")
      run_malformed();
    else if (test_name == "reset_held")
      run_reset_held();
    else if (test_name == "reset_ready")
      run_reset_ready();
    else if (test_name == "num_maps")
      run_num_maps();
    else
      report_error($sformatf("unknown run %s", test_name));
    finish_run();
  end

endmodule
