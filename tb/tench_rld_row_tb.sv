// Row of three chained instances: recovery after a reset of one of them, packets cut by a reset,
// and unit clock gating

module tench_rld_row_tb;

  localparam int ROW = 3;
  localparam logic [13:0] MARKER = 14'h2D36;
  localparam int POINT_BEATS = 257;
  localparam int MAX_POINTS = 64;
  localparam int KERNELS = 128;
  localparam int CREDITS = 2;
  localparam int RESET_CYCLES = 16;
  localparam logic [63:0] SENTINEL = 64'hDEAD_BEEF_0BAD_F00D;
  localparam logic [31:0] RESET_WORD = 32'hC000_0000;

  localparam logic [1:0] WORD_CREDIT = 2'd0;
  localparam logic [1:0] WORD_HEADER = 2'd1;
  localparam logic [1:0] WORD_ECHO = 2'd2;
  localparam logic [1:0] WORD_RESET = 2'd3;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ID = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_POINTS_IN = 12'h010;
  localparam logic [11:0] REG_POINTS_OUT = 12'h014;
  localparam logic [11:0] REG_DROPPED = 12'h018;
  localparam logic [11:0] REG_PASS_CYCLES = 12'h01C;
  localparam logic [11:0] REG_KERNEL = 12'h400;

  localparam int BIT_SHORT = 8;
  localparam int BIT_FRAGMENT = 11;
  localparam logic [31:0] STICKY_BITS = 32'h0000_1F00;

  // Run options
  string case_dir;
  int    reset_target;
  bit    splice_run;
  logic [2:0] row_id [ROW];
  int    seed;
  real   period_ns;

  // Clock and the chip's AXI clock phase
  logic clk = 1'b0;
  int   cycle = 0;
  logic aclk_phase = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    aclk_phase <= ~aclk_phase;
  end

  // Row wiring. Entry i of a chain is instance i's west side, entry ROW the east end of the row.
  logic [ROW-1:0] rst_n = '1;
  logic           dispatch_valid = 1'b0;
  logic [63:0]    dispatch_data = '0;
  logic           collector_ready = 1'b0;

  wire  [ROW:0]   hist_valid;
  wire  [63:0]    hist_data [ROW+1];
  wire  [ROW:0]   res_valid;
  wire  [31:0]    res_data [ROW+1];
  wire  [ROW:0]   res_ready;

  assign hist_valid[0] = dispatch_valid;
  assign hist_data[0] = dispatch_data;
  assign res_valid[0] = 1'b0;
  assign res_data[0] = 32'd0;
  assign res_ready[ROW] = collector_ready;

  logic [11:0] awaddr [ROW];
  logic [ROW-1:0] awvalid = '0;
  wire  [ROW-1:0] awready;
  logic [31:0] wdata [ROW];
  logic [ROW-1:0] wvalid = '0;
  wire  [ROW-1:0] wready;
  wire  [1:0]  bresp [ROW];
  wire  [ROW-1:0] bvalid;
  logic [ROW-1:0] bready = '1;
  logic [11:0] araddr [ROW];
  logic [ROW-1:0] arvalid = '0;
  wire  [ROW-1:0] arready;
  wire  [31:0] rdata [ROW];
  wire  [1:0]  rresp [ROW];
  wire  [ROW-1:0] rvalid;
  logic [ROW-1:0] rready = '1;
  wire  [7:0]  scan_out [ROW];

  for (genvar i = 0; i < ROW; i++) begin : g_row
    tench_rld u_rld (
      .clk(clk),
      .rst_n(rst_n[i]),
      .aclk_phase(aclk_phase),
      .hist_in_valid(hist_valid[i]),
      .hist_in_data(hist_data[i]),
      .hist_out_valid(hist_valid[i+1]),
      .hist_out_data(hist_data[i+1]),
      .res_in_valid(res_valid[i]),
      .res_in_data(res_data[i]),
      .res_in_ready(res_ready[i]),
      .res_out_valid(res_valid[i+1]),
      .res_out_data(res_data[i+1]),
      .res_out_ready(res_ready[i+1]),
      .s_axi_awaddr(awaddr[i]),
      .s_axi_awvalid(awvalid[i]),
      .s_axi_awready(awready[i]),
      .s_axi_wdata(wdata[i]),
      .s_axi_wstrb(4'hF),
      .s_axi_wvalid(wvalid[i]),
      .s_axi_wready(wready[i]),
      .s_axi_bresp(bresp[i]),
      .s_axi_bvalid(bvalid[i]),
      .s_axi_bready(bready[i]),
      .s_axi_araddr(araddr[i]),
      .s_axi_arvalid(arvalid[i]),
      .s_axi_arready(arready[i]),
      .s_axi_rdata(rdata[i]),
      .s_axi_rresp(rresp[i]),
      .s_axi_rvalid(rvalid[i]),
      .s_axi_rready(rready[i]),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in(8'd0),
      .scan_out(scan_out[i])
    );
  end

  // Random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Failures
  int errors = 0;
  int cycle_limit = 150000;

  function automatic void fail(input string message);
    errors++;
    $display("ROW FAIL: %s at cycle %0d", message, cycle);
  endfunction

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $fatal(1, "watchdog");
    end
  end

  // Vectors of one case, sent to every instance with the destination and source fields replaced
  logic [63:0] kernel_table [KERNELS];
  logic [63:0] point_words [MAX_POINTS * POINT_BEATS];
  logic [31:0] result_table [MAX_POINTS * 5];
  logic [31:0] case_config [4];
  logic [15:0] case_threshold;
  int          case_points;

  task automatic load_case();
    foreach (kernel_table[i]) kernel_table[i] = SENTINEL;
    foreach (point_words[i]) point_words[i] = SENTINEL;
    foreach (case_config[i]) case_config[i] = '1;
    $readmemh({case_dir, "/kernels.hex"}, kernel_table);
    $readmemh({case_dir, "/workload.config.hex"}, case_config);
    $readmemh({case_dir, "/workload.points.hex"}, point_words);
    $readmemh({case_dir, "/workload.results.hex"}, result_table);
    case_threshold = case_config[1][15:0];
    case_points = int'(case_config[2]);
    if (kernel_table[KERNELS - 1] === SENTINEL || case_config[3] === '1 || case_points < 4
        || case_points > MAX_POINTS || point_words[case_points * POINT_BEATS - 1] === SENTINEL
        || point_words[0][63:50] !== MARKER) begin
      fail($sformatf("the workload case in %s is missing or short", case_dir));
      $fatal(1, "bad case");
    end
  endtask

  function automatic logic [63:0] point_header(input int point, input int member);
    logic [63:0] header;
    header = point_words[point * POINT_BEATS];
    header[49:47] = row_id[member];
    return header;
  endfunction

  function automatic logic [4:0][31:0] point_result(input int point, input int member);
    logic [4:0][31:0] words;
    for (int k = 0; k < 5; k++) begin
      words[k] = result_table[point * 5 + k];
      words[k][29:27] = row_id[member];
    end
    return words;
  endfunction

  // Dispatcher at the west end. A point waits for a credit of its instance, and at least one idle
  // cycle goes before every header.
  typedef struct packed {
    int member;
    int point;
    int header_edge;
    int last_edge;
    bit answered;
  } send_t;

  send_t send_table [$];
  int    send_queue [$];
  int    send_position = 0;
  int    credits [ROW];
  int    stored [ROW];
  int    sent [ROW];
  bit    dispatch_last = 1'b0;

  always @(negedge clk) begin
    int send;
    dispatch_valid = 1'b0;
    dispatch_data = {random_word(), random_word()};
    if (send_queue.size() != 0 && !(send_position == 0 && dispatch_last)) begin
      send = send_queue[0];
      dispatch_valid = 1'b1;
      if (send_position == 0) begin
        dispatch_data = point_header(send_table[send].point, send_table[send].member);
        send_table[send].header_edge = cycle + 1;
      end else begin
        dispatch_data = point_words[send_table[send].point * POINT_BEATS + send_position];
      end
      send_position++;
      if (send_position == POINT_BEATS) begin
        send_table[send].last_edge = cycle + 1;
        void'(send_queue.pop_front());
        send_position = 0;
      end
    end
    dispatch_last = dispatch_valid;
  end

  // What the collector expects of each instance, in order
  typedef struct packed {
    logic [4:0][31:0] words;
    int               send;
    bit               must;
  } expect_t;

  // A ring for each instance, since Verilator loses pushes to an array of queues
  localparam int EXPECTED_DEPTH = 64;

  expect_t expected [ROW][EXPECTED_DEPTH];
  int      expected_head [ROW];
  int      expected_count [ROW];

  task automatic push_expected(input int member, input expect_t entry);
    if (expected_count[member] == EXPECTED_DEPTH) begin
      fail($sformatf("instance %0d: more than %0d points outstanding", member, EXPECTED_DEPTH));
      return;
    end
    expected[member][(expected_head[member] + expected_count[member]) % EXPECTED_DEPTH] = entry;
    expected_count[member]++;
  endtask

  task automatic pop_expected(input int member, output expect_t entry);
    entry = expected[member][expected_head[member]];
    expected_head[member] = (expected_head[member] + 1) % EXPECTED_DEPTH;
    expected_count[member]--;
  endtask

  task automatic send_point(input int member, input int point);
    expect_t entry;
    int waited;
    waited = 0;
    while (credits[member] == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no credit of instance %0d for 20,000 cycles", member));
        return;
      end
    end
    credits[member]--;
    stored[member]++;
    sent[member]++;
    send_table.push_back('{member: member, point: point, header_edge: -1, last_edge: -1, answered: 1'b0});
    entry.words = point_result(point, member);
    entry.send = send_table.size() - 1;
    entry.must = 1'b1;
    push_expected(member, entry);
    send_queue.push_back(send_table.size() - 1);
  endtask

  // Collector at the east end, with the collector rules of the interface. Words of one instance
  // arrive in order, and words may only go missing while lossy is set, between a reset and the end
  // of the recovery.
  bit               lossy = 1'b0;
  logic [4:0][31:0] packet [ROW];
  int               packet_fill [ROW];
  int               packets [ROW];
  int               credit_words [ROW];
  int               lost [ROW];
  int               partial [ROW];
  int               orphans [ROW];
  int               east_beats = 0;

  // A reset word that overtakes the last echoes of a packet of an instance east of the reset drops
  // a point that must otherwise be answered. The rest of that packet must still arrive, in order.
  int               overtaken [ROW];
  int               overtaken_fill [ROW];
  logic [4:0][31:0] overtaken_words [ROW];

  // Reset words since the last reset event was closed
  int               reset_words_expected = 0;
  int               reset_words_seen = 0;
  int               reset_words_last = 0;

  function automatic int instance_of(input logic [2:0] source);
    for (int i = 0; i < ROW; i++) begin
      if (row_id[i] == source) return i;
    end
    return -1;
  endfunction

  task automatic cut_packet(input int member, input string cause);
    if (!lossy) begin
      fail($sformatf("packet of instance %0d cut after %0d words by %s", member, packet_fill[member], cause));
    end
    lost[member]++;
    partial[member]++;
    packet_fill[member] = 0;
  endtask

  task automatic overtake(input int member);
    expect_t entry;
    if (expected_count[member] == 0) return;
    entry = expected[member][expected_head[member]];
    if (!entry.must) return;
    for (int k = 0; k < packet_fill[member]; k++) begin
      if (packet[member][k] != entry.words[k]) return;
    end
    expected[member][expected_head[member]].must = 1'b0;
    overtaken[member]++;
    overtaken_fill[member] = packet_fill[member];
    overtaken_words[member] = entry.words;
  endtask

  task automatic check_overtaken(input int member, input string what);
    if (overtaken_fill[member] != 0) begin
      fail($sformatf("instance %0d: %s before the last %0d words of the packet overtaken by a reset word", member,
                     what, 5 - overtaken_fill[member]));
      overtaken_fill[member] = 0;
    end
  endtask

  // Oldest outstanding send of an instance whose result holds the word in one of the given slots
  function automatic int owner_of(input int member, input logic [31:0] word, input int first, input int last);
    int slot;
    for (int k = 0; k < expected_count[member]; k++) begin
      slot = (expected_head[member] + k) % EXPECTED_DEPTH;
      for (int position = first; position <= last; position++) begin
        if (expected[member][slot].words[position] == word) return expected[member][slot].send;
      end
    end
    return -1;
  endfunction

  // Empty echo slots are alike in every point, so they are credited to the point of the header
  function automatic bit mixed_packet(input int member, output string points);
    int owner [5];
    bit mixed;
    mixed = 1'b0;
    points = "";
    owner[0] = owner_of(member, packet[member][0], 0, 0);
    for (int k = 1; k < 5; k++) begin
      owner[k] = packet[member][k][26] ? owner_of(member, packet[member][k], 1, 4) : owner[0];
      if (owner[k] != owner[0]) mixed = 1'b1;
    end
    for (int k = 0; k < 5; k++) begin
      points = {points, $sformatf(" %0d", owner[k] < 0 ? -1 : send_table[owner[k]].point)};
    end
    return mixed;
  endfunction

  task automatic finish_packet(input int member);
    expect_t entry;
    string points;
    packet_fill[member] = 0;

    // A splice leaves the outstanding points in place for the recovery to account for
    if (mixed_packet(member, points)) begin
      fail($sformatf("instance %0d: whole packet %050h joins words of two points (point of each word:%s)", member,
                     packet[member], points));
      return;
    end

    while (expected_count[member] != 0) begin
      pop_expected(member, entry);
      if (entry.words == packet[member]) begin
        packets[member]++;
        send_table[entry.send].answered = 1'b1;
        return;
      end
      if (entry.must) begin
        fail($sformatf("instance %0d: point %0d expected %050h, got %050h", member, send_table[entry.send].point,
                       entry.words, packet[member]));
        return;
      end
      lost[member]++;
    end
    fail($sformatf("instance %0d: packet %050h matches no point sent", member, packet[member]));
  endtask

  task automatic collect(input logic [31:0] word);
    int member;

    // Reset word
    if (word[31:30] == WORD_RESET) begin
      if (word != RESET_WORD) fail($sformatf("reset word %08h has a source or payload", word));
      reset_words_seen++;
      if (reset_words_seen > reset_words_expected) begin
        fail($sformatf("reset word %0d where %0d reset instances were expected to send one each", reset_words_seen,
                       reset_words_expected));
      end
      for (int i = 0; i < ROW; i++) begin
        if (packet_fill[i] != 0) begin
          overtake(i);
          cut_packet(i, "a reset word");
        end
      end
      return;
    end

    member = instance_of(word[29:27]);
    if (member < 0) begin
      fail($sformatf("word %08h of no instance in the row", word));
      return;
    end

    if (word[31:30] == WORD_CREDIT) begin
      check_overtaken(member, $sformatf("credit word %08h", word));
      if (packet_fill[member] != 0) cut_packet(member, "a credit word");
      if (word[26:0] != 27'd0) fail($sformatf("credit word %08h has a payload", word));
      credit_words[member]++;
      credits[member]++;
      if (credits[member] > CREDITS) begin
        fail($sformatf("instance %0d returned a credit beyond its two", member));
      end
    end else if (word[31:30] == WORD_HEADER) begin
      check_overtaken(member, $sformatf("result header %08h", word));
      if (packet_fill[member] != 0) cut_packet(member, "a result header");
      packet[member][0] = word;
      packet_fill[member] = 1;
    end else if (packet_fill[member] == 0) begin
      orphans[member]++;
      if (overtaken_fill[member] != 0) begin
        if (word != overtaken_words[member][overtaken_fill[member]]) begin
          fail($sformatf("instance %0d: echo %08h where the packet overtaken by a reset word goes on with %08h",
                         member, word, overtaken_words[member][overtaken_fill[member]]));
        end
        overtaken_fill[member] = overtaken_fill[member] == 4 ? 0 : overtaken_fill[member] + 1;
      end else if (!lossy) begin
        fail($sformatf("echo word %08h without a result header", word));
      end
    end else begin
      packet[member][packet_fill[member]] = word;
      packet_fill[member]++;
      if (packet_fill[member] == 5) finish_packet(member);
    end
  endtask

  // A reset event expects one reset word from each instance reset in it
  task automatic open_reset_event(input int instances);
    reset_words_expected += instances;
  endtask

  task automatic close_reset_event(input string what);
    if (reset_words_seen != reset_words_expected) begin
      fail($sformatf("%s: %0d reset words reached the collector, expected %0d", what, reset_words_seen,
                     reset_words_expected));
    end
    reset_words_last = reset_words_seen;
    reset_words_seen = 0;
    reset_words_expected = 0;
  endtask

  // Chain ends and the ports between instances, sampled at the falling edge and judged at the
  // rising one. Port p is the west side of instance p and port ROW the east end of the row.
  localparam int RING = 64;

  logic        seen_res_valid = 1'b0;
  logic [31:0] seen_res_data = '0;
  logic        seen_hist_valid = 1'b0;
  int          ready_percent = 100;
  int          take_words = 0;
  bit          port_moved [ROW+1];
  logic [31:0] port_word [ROW+1];
  logic [31:0] port_ring [ROW+1][RING];
  int          port_count [ROW+1];
  int          last_move = 0;

  // While forward_only is set an instance has no words of its own, so its hop holds the words that
  // entered at its west port since forward_in and have not left at its east port since forward_out
  bit          forward_only [ROW];
  int          forward_in [ROW];
  int          forward_out [ROW];
  bit          reset_sampled [ROW];
  bit          announce_due [ROW];

  function automatic int hop_size(input int member);
    return (port_count[member] - forward_in[member]) - (port_count[member + 1] - forward_out[member]);
  endfunction

  function automatic logic [31:0] hop_word(input int member, input int k);
    return port_ring[member][(forward_in[member] + port_count[member + 1] - forward_out[member] + k) % RING];
  endfunction

  always @(negedge clk) begin
    seen_res_valid = res_valid[ROW];
    seen_res_data = res_data[ROW];
    seen_hist_valid = hist_valid[ROW];
    collector_ready = ready_percent >= 100 ? 1'b1 : ready_percent <= 0 ? 1'b0 : (random_word() % 100) < ready_percent;
    if (take_words > 0) collector_ready = seen_res_valid === 1'b1;
    for (int p = 1; p < ROW; p++) begin
      port_moved[p] = res_valid[p] === 1'b1 && res_ready[p] === 1'b1;
      port_word[p] = res_data[p];
    end
    port_moved[ROW] = seen_res_valid === 1'b1 && collector_ready;
    port_word[ROW] = seen_res_data;
  end

  always @(posedge clk) begin
    if (port_moved[ROW]) begin
      collect(seen_res_data);
      if (take_words > 0) take_words--;
    end

    // Nothing leaves an instance from edge L+1 to edge E, and then its reset word goes first
    for (int i = 0; i < ROW; i++) begin
      if (port_moved[i + 1]) begin
        if (reset_sampled[i]) begin
          fail($sformatf("instance %0d sent %08h during its reset", i, port_word[i + 1]));
        end else if (announce_due[i]) begin
          if (port_word[i + 1] != RESET_WORD) begin
            fail($sformatf("instance %0d sent %08h ahead of its reset word", i, port_word[i + 1]));
          end
          announce_due[i] = 1'b0;
        end
        if (forward_only[i] && i > 0 && port_word[i + 1] != hop_word(i, 0)) begin
          fail($sformatf("instance %0d sent %08h where %08h entered first", i, port_word[i + 1], hop_word(i, 0)));
        end
      end
      if (rst_n[i] === 1'b0) announce_due[i] = 1'b1;
      reset_sampled[i] = rst_n[i] === 1'b0;
    end

    for (int p = 1; p <= ROW; p++) begin
      if (port_moved[p]) begin
        port_ring[p][port_count[p] % RING] = port_word[p];
        port_count[p]++;
        last_move = cycle;
      end
    end
    for (int i = 1; i < ROW; i++) begin
      if (forward_only[i] && hop_size(i) > 4) fail($sformatf("hop of instance %0d holds %0d words", i, hop_size(i)));
    end

    // Every point is for an instance of the row, so none reaches the east end
    if (seen_hist_valid === 1'b1) begin
      east_beats++;
      if (east_beats == 1) fail("a histogram beat reached the east end of the row");
    end
  end

  // Unit clocks. No port shows them, so these checks reach into each instance by hierarchical
  // reference. Coates owns every full fill buffer and the RL engine every full corrected buffer, so
  // a unit's clock runs while it owns one, while a release that changes its state is active and
  // during reset. In idle no unit or SRAM clock runs.
  localparam int GATES = 9;
  localparam string GATE_NAME [GATES] = '{"Coates", "RL", "fill0", "fill1", "corr0", "corr1", "est0", "est1", "kern"};

  int gate_edges [ROW][GATES];
  bit coates_rose [ROW];
  bit rl_rose [ROW];
  bit coates_needed [ROW];
  bit rl_needed [ROW];
  int rule_failures = 0;
  bit rules_on = 1'b0;

  for (genvar i = 0; i < ROW; i++) begin : g_clocks
    always @(posedge g_row[i].u_rld.coates_clk) begin
      gate_edges[i][0]++;
      coates_rose[i] = 1'b1;
    end
    always @(posedge g_row[i].u_rld.rl_clk) begin
      gate_edges[i][1]++;
      rl_rose[i] = 1'b1;
    end
    always @(posedge g_row[i].u_rld.u_fill0.macro_clk) gate_edges[i][2]++;
    always @(posedge g_row[i].u_rld.u_fill1.macro_clk) gate_edges[i][3]++;
    always @(posedge g_row[i].u_rld.u_corr0.macro_clk) gate_edges[i][4]++;
    always @(posedge g_row[i].u_rld.u_corr1.macro_clk) gate_edges[i][5]++;
    always @(posedge g_row[i].u_rld.u_est0.macro_clk) gate_edges[i][6]++;
    always @(posedge g_row[i].u_rld.u_est1.macro_clk) gate_edges[i][7]++;
    always @(posedge g_row[i].u_rld.u_kern.macro_clk) gate_edges[i][8]++;

    always @(negedge clk) begin
      if (rules_on && coates_needed[i] && !coates_rose[i]) begin
        rule_failures++;
        if (rule_failures <= 4) fail($sformatf("instance %0d: Coates clock stopped where it must run", i));
      end
      if (rules_on && rl_needed[i] && !rl_rose[i]) begin
        rule_failures++;
        if (rule_failures <= 4) fail($sformatf("instance %0d: RL clock stopped where it must run", i));
      end
      coates_needed[i] = g_row[i].u_rld.rst || g_row[i].u_rld.fill_full != 2'b00
                         || g_row[i].u_rld.corr_release != 2'b00;
      rl_needed[i] = g_row[i].u_rld.rst || g_row[i].u_rld.corr_full != 2'b00;
      coates_rose[i] = 1'b0;
      rl_rose[i] = 1'b0;
    end
  end

  // AXI4-Lite master of one instance, on the chip's aclk. Instances may be served at once.
  task automatic axi_slot();
    do begin
      @(negedge clk);
    end while (aclk_phase !== 1'b1);
  endtask

  task automatic reg_write(input int member, input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int slots;
    axi_slot();
    awaddr[member] = address;
    wdata[member] = data;
    awvalid[member] = 1'b1;
    wvalid[member] = 1'b1;
    bready[member] = 1'b1;
    slots = 0;
    while (awvalid[member] || wvalid[member]) begin
      address_taken = awvalid[member] && awready[member];
      data_taken = wvalid[member] && wready[member];
      axi_slot();
      if (address_taken) awvalid[member] = 1'b0;
      if (data_taken) wvalid[member] = 1'b0;
      if (++slots > 200) begin
        fail($sformatf("instance %0d: write to %03h not accepted", member, address));
        awvalid[member] = 1'b0;
        wvalid[member] = 1'b0;
        return;
      end
    end
    slots = 0;
    do begin
      response_taken = bvalid[member];
      axi_slot();
      if (++slots > 200) begin
        fail($sformatf("instance %0d: no write response for %03h", member, address));
        return;
      end
    end while (!response_taken);
  endtask

  task automatic reg_read(input int member, input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    bit response_taken;
    int slots;
    data = '1;
    axi_slot();
    araddr[member] = address;
    arvalid[member] = 1'b1;
    rready[member] = 1'b1;
    slots = 0;
    while (arvalid[member]) begin
      address_taken = arready[member];
      axi_slot();
      if (address_taken) arvalid[member] = 1'b0;
      if (++slots > 200) begin
        fail($sformatf("instance %0d: read of %03h not accepted", member, address));
        arvalid[member] = 1'b0;
        return;
      end
    end
    slots = 0;
    do begin
      response_taken = rvalid[member];
      data = rdata[member];
      axi_slot();
      if (++slots > 200) begin
        fail($sformatf("instance %0d: no read response for %03h", member, address));
        return;
      end
    end while (!response_taken);
  endtask

  task automatic expect_reg(input int member, input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(member, address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("instance %0d, %s: register %03h reads %08h, expected %08h under %08h", member, what, address,
                     data, value, mask));
    end
  endtask

  task automatic load_kernels(input int member);
    for (int slot = 0; slot < KERNELS; slot++) begin
      reg_write(member, REG_KERNEL + 12'(8 * slot), kernel_table[slot][31:0]);
      reg_write(member, REG_KERNEL + 12'(8 * slot + 4), kernel_table[slot][63:32]);
    end
  endtask

  task automatic configure(input int member);
    reg_write(member, REG_ID, 32'(row_id[member]));
    reg_write(member, REG_THRESHOLD, {16'd0, case_threshold});
    reg_write(member, REG_CTRL, 32'd1);
    expect_reg(member, REG_ID, 32'(row_id[member]), 32'h7, "ID");
    expect_reg(member, REG_CTRL, 32'd1, 32'h1, "CTRL");
  endtask

  // rst_n of one instance low for 16 rising edges
  task automatic reset_instance(input int member);
    rst_n[member] = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n[member] = 1'b1;
  endtask

  task automatic wait_packets(input string what);
    int started;
    bit waiting;
    started = cycle;
    do begin
      @(negedge clk);
      waiting = send_queue.size() != 0;
      for (int i = 0; i < ROW; i++) begin
        if (expected_count[i] != 0 || credits[i] != CREDITS) waiting = 1'b1;
      end
      if (cycle - started > 40000) begin
        fail($sformatf("%s: packets or credits still missing after 40,000 cycles", what));
        return;
      end
    end while (waiting);
  endtask

  // Recovery after a reset, as the interface specifies: the dispatcher stops, both chains drain,
  // every instance reads STATUS.idle, and each instance gets two credits again. The reset instance
  // is configured again, since its registers are back at their reset values. With cut_point set the
  // reset also cut a point for the east end on the histogram chain.
  task automatic recover(input int target, input bit cut_point);
    logic [31:0] status;
    expect_t entry;
    bit all_idle;
    int started;

    while (send_queue.size() != 0) @(negedge clk);
    started = cycle;
    do begin
      all_idle = 1'b1;
      for (int i = 0; i < ROW; i++) begin
        reg_read(i, REG_STATUS, status);
        if (!status[0]) all_idle = 1'b0;
      end
      if (cycle - started > 30000) begin
        fail("the row never read STATUS.idle everywhere after the reset");
        break;
      end
      repeat (50) @(negedge clk);
    end while (!all_idle);
    close_reset_event($sformatf("reset of instance %0d", target));

    // A packet still open can only be one cut by the reset, and points not answered were lost
    for (int i = 0; i < ROW; i++) begin
      if (packet_fill[i] != 0) cut_packet(i, "the end of the recovery");
      check_overtaken(i, "the end of the recovery");
      while (expected_count[i] != 0) begin
        pop_expected(i, entry);
        if (entry.must) begin
          fail($sformatf("instance %0d: point %0d, held in an instance east of the reset, never answered", i,
                         send_table[entry.send].point));
        end
        lost[i]++;
      end
    end

    expect_reg(target, REG_CTRL, 32'd0, 32'h1, "CTRL after reset");
    expect_reg(target, REG_ID, 32'd0, 32'h7, "ID after reset");
    expect_reg(target, REG_THRESHOLD, 32'd0, 32'hFFFF, "THRESHOLD after reset");
    expect_reg(target, REG_POINTS_IN, 32'd0, 32'hFFFF_FFFF, "POINTS_IN after reset");
    expect_reg(target, REG_PASS_CYCLES, 32'd0, 32'hFF, "PASS_CYCLES after reset");
    configure(target);

    // The reset instance dropped the rest of a cut point as a fragment, and the east end took its
    // start as a short point
    for (int i = 0; i < ROW; i++) begin
      expect_reg(i, REG_STATUS, 32'h1 | (cut_point && i == target ? 32'h1 << BIT_FRAGMENT : 0)
                 | (cut_point && i == ROW - 1 ? 32'h1 << BIT_SHORT : 0), STICKY_BITS | 32'h1,
                 "STATUS after the recovery");
      reg_write(i, REG_STATUS, STICKY_BITS);
      credits[i] = CREDITS;
    end
    lossy = 1'b0;
  endtask

  // Counters against the points and error events of each instance since its last reset
  int dropped [ROW];

  task automatic expect_counters(input string what);
    for (int i = 0; i < ROW; i++) begin
      expect_reg(i, REG_POINTS_IN, 32'(stored[i]), 32'hFFFF_FFFF, {what, ", POINTS_IN"});
      expect_reg(i, REG_POINTS_OUT, 32'(stored[i]), 32'hFFFF_FFFF, {what, ", POINTS_OUT"});
      expect_reg(i, REG_DROPPED, 32'(dropped[i]), 32'hFFFF_FFFF, {what, ", DROPPED"});
      expect_reg(i, REG_STATUS, 32'h1, STICKY_BITS | 32'h1, {what, ", STATUS"});
    end
  endtask

  int next_point = 0;

  task automatic normal_traffic(input int rounds, input int ready, input string what);
    ready_percent = ready;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < ROW; i++) begin
        send_point(i, next_point++ % case_points);
      end
    end
    wait_packets(what);
    ready_percent = 100;
    repeat (100) @(negedge clk);
    expect_counters(what);
  endtask

  // From a reset on, words may go missing until the end of the recovery. Points held inside an
  // instance east of the reset survive and the rest may be lost.
  task automatic begin_reset(input int target);
    int slot;
    lossy = 1'b1;
    for (int i = 0; i < ROW; i++) begin
      for (int k = 0; k < expected_count[i]; k++) begin
        slot = (expected_head[i] + k) % EXPECTED_DEPTH;
        expected[i][slot].must = i > target && send_table[expected[i][slot].send].last_edge >= 0
                                 && send_table[expected[i][slot].send].last_edge + ROW + 2 < cycle;
      end
    end
    stored[target] = 0;
    dropped[target] = 0;
    open_reset_event(1);
  endtask

  // The reset itself, at a falling edge while the point cut_send for the east end is on the chain.
  // The cut point must not be answered.
  task automatic reset_with_cut(input int target, input int cut_send);
    if (send_queue.size() == 0 || send_queue[0] != cut_send || send_position > POINT_BEATS - 40) begin
      fail("bench reset too late to cut the point for the east end");
    end
    begin_reset(target);
    expected_count[ROW - 1]--;
    stored[ROW - 1]--;
    dropped[ROW - 1]++;
    dropped[target] = 1;
    reset_instance(target);
  endtask

  // Words of the instances west of the reset that went missing
  function automatic int west_lost(input int target);
    int words;
    words = 0;
    for (int i = 0; i < target; i++) begin
      words += lost[i] + sent[i] - credit_words[i];
    end
    return words;
  endfunction

  // Reset with the result chain held at the east end, so that the hop of the reset instance is full
  // of words of the instances west of it, and a point for the east end half way through the hop
  task automatic reset_in_jam(input int target);
    int started;
    ready_percent = 0;
    send_point(ROW - 1, next_point++ % case_points);
    send_point(0, next_point++ % case_points);
    send_point(0, next_point++ % case_points);
    send_point(1, next_point++ % case_points);
    started = cycle;
    while (cycle - started < 6500) @(negedge clk);
    send_point(ROW - 1, next_point++ % case_points);
    while (send_queue.size() != 0 && send_position < 130) @(negedge clk);
    reset_with_cut(target, send_table.size() - 1);
    repeat (200) @(negedge clk);
    ready_percent = 100;
  endtask

  function automatic void report_jam(input int target);
    $display("reset in a jam: words lost per instance %0d %0d %0d, credit words %0d %0d %0d, reset words %0d, overtaken packets %0d %0d %0d",
             lost[0], lost[1], lost[2], credit_words[0], credit_words[1], credit_words[2], reset_words_last,
             overtaken[0], overtaken[1], overtaken[2]);
    if (target > 0 && west_lost(target) == 0) begin
      fail("the reset in a jam lost no word of an instance west of it");
    end
  endfunction

  // Reset as a credit word of the instance to the west enters the reset instance, with a point for
  // the east end on the chain, as in case S2 of the design review
  task automatic reset_on_credit(input int target);
    int first;
    int waited;
    send_point(target - 1, next_point++ % case_points);
    first = send_table.size() - 1;
    while (send_table[first].header_edge < 0) @(negedge clk);
    while (cycle < send_table[first].header_edge + 600) @(negedge clk);
    send_point(ROW - 1, next_point++ % case_points);
    waited = 0;
    while (!(res_valid[target] && res_ready[target] && res_data[target][31:30] == WORD_CREDIT
             && res_data[target][29:27] == row_id[target - 1])) begin
      @(negedge clk);
      if (++waited > 2000) begin
        fail("bench saw no credit word enter the instance to reset");
        break;
      end
    end
    reset_with_cut(target, send_table.size() - 1);
  endtask

  function automatic void report_credit(input int target);
    $display("reset on a credit: words lost per instance %0d %0d %0d, credit words %0d %0d %0d, reset words %0d, overtaken packets %0d %0d %0d",
             lost[0], lost[1], lost[2], credit_words[0], credit_words[1], credit_words[2], reset_words_last,
             overtaken[0], overtaken[1], overtaken[2]);
    if (sent[target - 1] - credit_words[target - 1] != 1) begin
      fail($sformatf("instance %0d is missing %0d credit words, expected the one lost in the reset", target - 1,
                     sent[target - 1] - credit_words[target - 1]));
    end
  endfunction

  // Splice of two packets of instance 0 in the hop of instance 1. The two points have four echoes
  // each and no echo word in common, so a packet joined from both cannot match either.
  int splice_first = -1;
  int splice_second = -1;

  task automatic pick_splice_points();
    bit distinct;
    for (int a = 0; a < case_points && splice_first < 0; a++) begin
      for (int b = a + 1; b < case_points && splice_first < 0; b++) begin
        distinct = result_table[a * 5][26:24] == 3'd4 && result_table[b * 5][26:24] == 3'd4;
        for (int j = 1; j < 5; j++) begin
          for (int k = 1; k < 5; k++) begin
            if (result_table[a * 5 + j] == result_table[b * 5 + k]) distinct = 1'b0;
          end
        end
        if (distinct) begin
          splice_first = a;
          splice_second = b;
        end
      end
    end
    if (splice_first < 0) begin
      fail("the case has no two points with four distinct echoes each");
      $fatal(1, "bad case");
    end
  endtask

  // Wait until no word has moved on the result chain for a while
  task automatic wait_still(input int quiet);
    int started;
    started = cycle;
    while (cycle - last_move < quiet) begin
      @(negedge clk);
      if (cycle - started > 20000) begin
        fail("the result chain never stood still");
        return;
      end
    end
  endtask

  function automatic bit hop_holds_splice();
    logic [4:0][31:0] first_words;
    logic [4:0][31:0] second_words;
    first_words = point_result(splice_first, 0);
    second_words = point_result(splice_second, 0);
    return hop_size(1) >= 3 && hop_word(1, 0) == first_words[3] && hop_word(1, 1) == first_words[4]
           && hop_word(1, 2) == second_words[0];
  endfunction

  // With the collector held, instance 0 queues both packets. The collector then takes one word at
  // a time, position words in all or, for a position below zero, until the hop of instance 1 holds
  // the last two echoes of the first packet and the header of the second. rst_n of instance 1 then
  // falls and the collector takes every word. A packet with a word in that hop was cut by the reset
  // and must never be taken as whole.
  logic [31:0] splice_held [4];
  int          splice_held_count;
  int          splice_send;
  int          splice_taken;
  int          splice_partial;
  int          splice_orphans;
  bit          splice_dry;

  task automatic splice_reset(input int position);
    logic [31:0] points_out;
    int started;

    ready_percent = 0;
    splice_dry = 1'b0;
    wait_still(8);
    forward_in[1] = port_count[1];
    forward_out[1] = port_count[2];
    forward_only[1] = 1'b1;
    send_point(0, splice_first);
    splice_send = send_table.size() - 1;
    send_point(0, splice_second);

    // Both packets queued and the chain full up to the collector
    started = cycle;
    do begin
      reg_read(0, REG_POINTS_OUT, points_out);
      if (cycle - started > 30000) begin
        fail("instance 0 never queued both splice packets");
        break;
      end
    end while (points_out != 32'(stored[0]));
    wait_still(64);

    splice_taken = 0;
    while (position < 0 ? !hop_holds_splice() : splice_taken < position) begin
      if (seen_res_valid !== 1'b1) begin
        splice_dry = 1'b1;
        if (position < 0) fail("the hop of instance 1 never held the end of one packet and the head of the next");
        break;
      end
      take_words = 1;
      while (take_words != 0) @(negedge clk);
      wait_still(16);
      splice_taken++;
    end

    splice_held_count = hop_size(1);
    for (int k = 0; k < splice_held_count && k < 4; k++) begin
      splice_held[k] = hop_word(1, k);
    end
    forward_only[1] = 1'b0;
    splice_partial = partial[0];
    splice_orphans = orphans[0];

    begin_reset(1);
    reset_instance(1);
    ready_percent = 100;
  endtask

  function automatic void report_splice(input int position);
    logic [4:0][31:0] words;
    int answered;
    bit cut;
    string held_text;

    held_text = "";
    for (int k = 0; k < splice_held_count && k < 4; k++) begin
      held_text = {held_text, $sformatf(" %08h", splice_held[k])};
    end
    answered = 0;
    for (int send = splice_send; send <= splice_send + 1; send++) begin
      words = point_result(send_table[send].point, 0);
      cut = 1'b0;
      for (int k = 0; k < splice_held_count && k < 4; k++) begin
        for (int j = 0; j < 5; j++) begin
          if (splice_held[k] == words[j]) cut = 1'b1;
        end
      end
      if (send_table[send].answered) answered++;
      if (cut && send_table[send].answered) begin
        fail($sformatf("point %0d, cut by the reset in the hop of instance 1, was taken as whole",
                       send_table[send].point));
      end
    end
    if (splice_held_count == 0) held_text = " nothing";
    if (splice_dry) held_text = {held_text, " (every word taken)"};
    $display("splice%s: %0d words taken, hop of instance 1 held%s; answered %0d of 2, partial packets %0d, orphan echoes %0d, reset words %0d",
             position < 0 ? string'("") : string'(" sweep"), splice_taken, held_text, answered,
             partial[0] - splice_partial, orphans[0] - splice_orphans, reset_words_last);
  endfunction

  // Run

  initial begin
    int edges_before [ROW][GATES];
    bit done;
    string what;

    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("reset=%d", reset_target)) reset_target = 1;
    splice_run = $test$plusargs("splice");
    if (splice_run) begin
      reset_target = 1;
      row_id = '{3'd0, 3'd1, 3'd2};
      cycle_limit = 400000;
    end else begin
      row_id = '{3'd1, 3'd4, 3'd6};
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    if (reset_target < 0 || reset_target > ROW - 2) begin
      $fatal(1, "+reset names instance %0d; the cut point needs an instance east of it", reset_target);
    end
    $display("row of %0d instances with IDs %0d %0d %0d, reset of instance %0d, seed %0d%s", ROW, row_id[0], row_id[1],
             row_id[2], reset_target, seed, splice_run ? string'(", splice resets") : string'(""));
    fork
      clock();
    join_none
    load_case();
    foreach (credits[i]) credits[i] = 0;
    foreach (stored[i]) stored[i] = 0;
    foreach (sent[i]) sent[i] = 0;
    foreach (dropped[i]) dropped[i] = 0;
    foreach (packet_fill[i]) packet_fill[i] = 0;
    foreach (overtaken_fill[i]) overtaken_fill[i] = 0;
    foreach (expected_head[i]) expected_head[i] = 0;
    foreach (expected_count[i]) expected_count[i] = 0;
    foreach (port_count[p]) port_count[p] = 0;
    if (splice_run) pick_splice_points();

    // Power-up: all instances reset together, every kernel table loaded
    repeat (4) @(negedge clk);
    open_reset_event(ROW);
    rst_n = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = '1;
    rules_on = 1'b1;
    repeat (8) @(negedge clk);
    fork
      load_kernels(0);
      load_kernels(1);
      load_kernels(2);
    join
    close_reset_event("power-up");
    $display("reset words at power-up: %0d of %0d instances", reset_words_last, ROW);
    for (int i = 0; i < ROW; i++) begin
      configure(i);
      credits[i] = CREDITS;
    end
    normal_traffic(2, 100, "first points");

    // Each reset is followed by normal traffic with back-pressure, in which the third and fourth
    // point of each instance wait for a corrected buffer
    // Reset events. Verilator inlines every call of a task that waits, so each reset task stops at
    // its reset and the one recovery call follows. The splice run resets at the splice first and
    // then sweeps the reset moment over every word position.
    if (splice_run) $display("splice points %0d and %0d", splice_first, splice_second);
    done = 1'b0;
    for (int index = 0; !done; index++) begin
      if (splice_run) begin
        splice_reset(index - 1);
      end else if (index == 0) begin
        reset_in_jam(reset_target);
      end else begin
        reset_on_credit(reset_target);
      end
      recover(reset_target, !splice_run);
      if (splice_run) begin
        report_splice(index - 1);
        done = splice_dry;
        what = "points after the splice resets";
      end else if (index == 0) begin
        report_jam(reset_target);
        done = reset_target == 0;
        what = "points after the reset in a jam";
      end else begin
        report_credit(reset_target);
        done = 1'b1;
        what = "points after the reset on a credit";
      end
      if (!splice_run || done) normal_traffic(4, 70, what);
    end

    // Idle: no unit or SRAM clock runs
    for (int i = 0; i < ROW; i++) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_edges[i][gate] == 0) fail($sformatf("instance %0d: the %s clock never ran", i, GATE_NAME[gate]));
      end
    end
    repeat (100) @(negedge clk);
    edges_before = gate_edges;
    repeat (2000) @(negedge clk);
    for (int i = 0; i < ROW; i++) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_edges[i][gate] != edges_before[i][gate]) begin
          fail($sformatf("instance %0d: the %s clock ran %0d edges in 2,000 idle cycles", i, GATE_NAME[gate],
                         gate_edges[i][gate] - edges_before[i][gate]));
        end
      end
    end

    $display("row: %0d cycles, packets %0d %0d %0d, credit words %0d %0d %0d", cycle, packets[0], packets[1],
             packets[2], credit_words[0], credit_words[1], credit_words[2]);
    if (errors == 0) begin
      $display("ROW PASS");
    end else begin
      $display("ROW FAIL: %0d errors", errors);
    end
    $finish;
  end

  task automatic clock();
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  endtask

endmodule
