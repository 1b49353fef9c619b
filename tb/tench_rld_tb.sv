// Self-checking top-level testbench of Tench-RLD

module tench_rld_tb;

  // Chain formats
  localparam logic [13:0] MARKER = 14'h2D36;
  localparam int POINT_BEATS = 257;
  localparam int MAX_POINTS = 64;
  localparam int KERNELS = 128;
  localparam int CREDITS = 2;
  localparam int RESET_CYCLES = 16;
  localparam logic [63:0] SENTINEL = 64'hDEAD_BEEF_0BAD_F00D;

  localparam logic [1:0] WORD_CREDIT = 2'd0;
  localparam logic [1:0] WORD_HEADER = 2'd1;
  localparam logic [1:0] WORD_ECHO = 2'd2;
  localparam logic [1:0] WORD_RESET = 2'd3;
  localparam logic [31:0] RESET_WORD = {WORD_RESET, 30'd0};

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ID = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_POINTS_IN = 12'h010;
  localparam logic [11:0] REG_POINTS_OUT = 12'h014;
  localparam logic [11:0] REG_DROPPED = 12'h018;
  localparam logic [11:0] REG_PASS_CYCLES = 12'h01C;
  localparam logic [11:0] REG_CONFIG = 12'h020;
  localparam logic [11:0] REG_KERNEL = 12'h400;

  localparam int BIT_SHORT = 8;
  localparam int BIT_OVERRUN = 9;
  localparam int BIT_MARKER = 10;
  localparam int BIT_FRAGMENT = 11;
  localparam int BIT_LONG = 12;
  localparam logic [31:0] STICKY_BITS = 32'h0000_1F00;

  // What the collector expects of a point's packet
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_RESULT = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_CAPTURE = 3;

  // Run options
  string test_name;
  string case_name;
  string case_dir;
  int    seed;
  real   period_ns;
  bit    keep_going;
  int    cycle_limit;

  // Clock, cycle count and the chip's AXI clock phase
  logic clk = 1'b0;
  int   cycle = 0;
  logic aclk_phase = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    aclk_phase <= ~aclk_phase;
  end

  // Ports
  logic        rst_n = 1'b1;
  logic        hist_in_valid = 1'b0;
  logic [63:0] hist_in_data = '0;
  logic        hist_out_valid;
  logic [63:0] hist_out_data;
  logic        res_in_valid = 1'b0;
  logic [31:0] res_in_data = '0;
  logic        res_in_ready;
  logic        res_out_valid;
  logic [31:0] res_out_data;
  logic        res_out_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [7:0]  scan_out;
  logic        scan_mode = 1'b0;

  tench_rld dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk_phase(aclk_phase),
    .hist_in_valid(hist_in_valid),
    .hist_in_data(hist_in_data),
    .hist_out_valid(hist_out_valid),
    .hist_out_data(hist_out_data),
    .res_in_valid(res_in_valid),
    .res_in_data(res_in_data),
    .res_in_ready(res_in_ready),
    .res_out_valid(res_out_valid),
    .res_out_data(res_out_data),
    .res_out_ready(res_out_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Random numbers, a fixed xorshift so that every simulator sees the same run
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  // AXI payloads while their valid is low, from their own generator so that the other sequences
  // stay as they were
  int unsigned payload_state = 32'h6C07_8965;

  function automatic int unsigned payload_word();
    payload_state = payload_state ^ (payload_state << 13);
    payload_state = payload_state ^ (payload_state >> 17);
    payload_state = payload_state ^ (payload_state << 5);
    return payload_state;
  endfunction

  // Failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s at cycle %0d (%0.1f ns)", test_name, message, cycle, $realtime / 1ns);
    if (!keep_going) begin
      $error("%s", message);
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $fatal(1, "watchdog");
    end
  end

  // Vectors
  logic [63:0] kernel_table [KERNELS];
  logic [63:0] point_words [MAX_POINTS * POINT_BEATS];
  logic [31:0] result_table [MAX_POINTS * 5];
  logic [31:0] case_config [4];
  int          case_id;
  logic [2:0]  case_source;
  logic [15:0] case_threshold;
  int          case_points;
  int          case_ntaps;

  function automatic logic [63:0] point_header(input int point);
    return point_words[point * POINT_BEATS];
  endfunction

  function automatic logic [63:0] point_beat(input int point, input int beat);
    return point_words[point * POINT_BEATS + 1 + beat];
  endfunction

  function automatic int point_kernel(input int point);
    logic [63:0] header;
    header = point_header(point);
    return int'(header[46:40]);
  endfunction

  function automatic logic [4:0][31:0] point_result(input int point);
    logic [4:0][31:0] words;
    for (int i = 0; i < 5; i++) begin
      words[i] = result_table[point * 5 + i];
    end
    return words;
  endfunction

  task automatic load_case();
    string prefix;
    logic [63:0] header;
    logic [31:0] word;
    prefix = {case_dir, "/", case_name};
    foreach (kernel_table[i]) kernel_table[i] = SENTINEL;
    foreach (point_words[i]) point_words[i] = SENTINEL;
    foreach (result_table[i]) result_table[i] = '1;
    foreach (case_config[i]) case_config[i] = '1;
    $readmemh({case_dir, "/kernels.hex"}, kernel_table);
    $readmemh({prefix, ".config.hex"}, case_config);
    $readmemh({prefix, ".points.hex"}, point_words);
    $readmemh({prefix, ".results.hex"}, result_table);

    // Every vector must be there, or the run cannot check anything
    if (kernel_table[KERNELS - 1] === SENTINEL) begin
      fail($sformatf("%s/kernels.hex is missing or short", case_dir));
    end
    foreach (case_config[i]) begin
      if (case_config[i] === '1) begin
        fail($sformatf("%s.config.hex is missing or short", prefix));
      end
    end
    case_id = int'(case_config[0]);
    case_source = case_config[0][2:0];
    case_threshold = case_config[1][15:0];
    case_points = int'(case_config[2]);
    case_ntaps = int'(case_config[3]);
    if (case_id > 7 || case_points < 1 || case_points > MAX_POINTS || case_ntaps < 1 || case_ntaps > 8) begin
      fail($sformatf("%s.config.hex holds ID %0d, %0d points, NTAPS %0d", prefix, case_id, case_points, case_ntaps));
      $fatal(1, "bad case");
    end
    for (int point = 0; point < case_points; point++) begin
      header = point_header(point);
      if (header[63:50] !== MARKER || header[49:47] !== case_source || point_beat(point, 255) === SENTINEL) begin
        fail($sformatf("%s.points.hex: point %0d is missing or not for ID %0d", prefix, point, case_id));
      end
      word = result_table[point * 5];
      if (word[31:30] !== WORD_HEADER || word[29:27] !== case_source || word[15:0] !== header[15:0]) begin
        fail($sformatf("%s.results.hex: packet %0d does not match its point", prefix, point));
      end
      for (int i = 1; i < 5; i++) begin
        word = result_table[point * 5 + i];
        if (word[31:30] !== WORD_ECHO || word[29:27] !== case_source) begin
          fail($sformatf("%s.results.hex: packet %0d word %0d is not an echo", prefix, point, i));
        end
      end
    end
    if (case_points < MAX_POINTS && point_header(case_points) !== SENTINEL) begin
      fail($sformatf("%s.points.hex holds more than %0d points", prefix, case_points));
    end
    $display("case %s: ID %0d, THRESHOLD %04h, %0d points, NTAPS %0d", case_name, case_id, case_threshold,
             case_points, case_ntaps);
  endtask

  function automatic logic [63:0] rotate_taps(input logic [63:0] word);
    return {word[55:0], word[63:56]};
  endfunction

  // Another word for a kernel slot, its taps rotated or else a different kernel
  function automatic logic [63:0] other_kernel(input int slot);
    logic [63:0] word;
    word = rotate_taps(kernel_table[slot]);
    if (word == kernel_table[slot]) begin
      word = kernel_table[(slot + 7) % KERNELS];
    end
    return word;
  endfunction

  // Reset as the block sees it, updated at every clk edge by the checkers' process. units_reset is
  // set at the edges at which the clk logic acts in reset.

  bit rstn_last = 1'b1;
  bit units_reset;
  bit outputs_reset = 1'b0;
  bit reset_acted = 1'b0;
  bit axi_reset_seen = 1'b0;
  int reset_run = 0;
  int since_reset = 0;
  int reset_count = 0;
  int edge_now;

  function automatic real edge_time(input int edge_index);
    return (real'(edge_index) - 0.5) * period_ns;
  endfunction

  function automatic int round_ns(input real value);
    return int'(value + 0.5);
  endfunction

  // Register state that the chain checkers rely on, set once the AXI write has completed
  bit         model_enable = 1'b0;
  logic [2:0] model_id = '0;

  // State shared by drivers, checkers and tests

  // Result chain
  logic [31:0] upstream_queue[$];
  int          upstream_words = 0;
  int          upstream_taken_edge = -1;

  typedef struct packed {
    logic [4:0][31:0] words;
    int               send;
    int               point;
    int               choice;
    int               header_edge;
    int               last_edge;
  } outcome_t;

  outcome_t         outcomes[$];
  logic [4:0][31:0] packet_words = '0;
  int               packet_fill = 0;
  int               packet_header_edge = 0;
  int               packets_cut = 0;
  int               credit_edges[$];
  bit               res_out_held = 1'b0;
  logic [31:0]      res_out_held_data = '0;
  bit               alternation_check = 1'b0;
  int               alternation_words = 0;
  int               last_local_edge = -10;
  int               upstream_out = 0;
  bit               reset_word_due = 1'b0;
  int               reset_words = 0;

  // Histogram hop model
  typedef enum int {
    RX_WAIT_IDLE,
    RX_IDLE,
    RX_CONSUME,
    RX_FORWARD
  } rx_state_t;

  rx_state_t   rx_state = RX_WAIT_IDLE;
  bit          hist_known = 1'b0;
  bit          hist_valid_care = 1'b0;
  bit          hist_data_care = 1'b0;
  bit          hist_expect_valid = 1'b0;
  logic [63:0] hist_expect_data = '0;
  int          fragment_beats = 0;
  int          fragment_forwarded = 0;
  bit          hist_fragment = 1'b0;
  int          forwarded_beats = 0;

  // AXI port
  int          writes_open = 0;
  int          reads_open = 0;
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [31:0] r_held_data = '0;
  int          aw_edge = 0;
  int          w_edge = 0;
  int          b_edge = 0;
  int          ar_edge = 0;
  int          r_edge = 0;
  logic [31:0] r_data = '0;
  int          write_accepts = 0;
  int          write_responses = 0;
  int          read_accepts = 0;
  int          read_responses = 0;

  // Edges of the last reset. L is the edge that first samples rst_n low and E the one that first
  // samples it high again. The stop edge R is the first aclk edge at or after L. The slave takes its
  // last request at R and its first at the open edge, the first aclk edge at or after E+7. The clk
  // logic is in reset from R+1 to E.
  int          reset_low_edge = -1;
  int          reset_high_edge = -1;
  bit          reset_low_aclk = 1'b0;
  int          reset_stop_edge = -1;
  int          reset_open_edge = -1;
  bit          reset_low_judged = 1'b0;
  bit          reset_high_judged = 1'b0;
  bit          reset_edge_offered = 1'b0;

  // Chain ports just after R and R+1
  bit          stop_hist_forward = 1'b0;
  logic        stop_hist_valid = 1'b0;
  logic        stop_res_valid = 1'b0;
  int          stop_res_words = 0;
  logic        entry_hist_valid = 1'b0;
  logic        entry_res_valid = 1'b0;

  // Responses withdrawn by the aclk reset
  int          responses_withdrawn = 0;
  int          withdraw_edge = -1;

  int axi_response_delay = 0;
  int write_first_edge = 0;
  int read_first_edge = 0;

  // Recovery
  bit          reset_read_done = 1'b1;
  logic [31:0] reset_read_status = '0;
  int dropped_base = 0;

  // Dispatcher

  // A queued item is a run of idle cycles or one point
  typedef struct packed {
    logic [63:0] header;
    int          point;
    int          beats;
    int          idle;
    int          send;
    int          pushed;
  } item_t;

  item_t hist_items[$];
  int    hist_pending = 0;
  int    hist_position = 0;
  bit    hist_idle_random = 1'b1;
  int    credits = 0;

  // One entry per queued point
  int               send_count = 0;
  int               send_point[int];
  int               send_kind[int];
  logic [4:0][31:0] send_other[int];
  int               send_header_edge[int];

  typedef struct packed {
    logic [4:0][31:0] words;
    logic [4:0][31:0] other;
    int               kind;
    int               point;
    int               send;
  } expect_t;

  expect_t expected_packets[$];

  function automatic logic [63:0] idle_data();
    return hist_idle_random ? {random_word(), random_word()} : 64'd0;
  endfunction

  // Entries queued in this cycle wait for the next one, so the timing never depends on the order
  // in which processes wake at a falling edge.
  bit hist_in_valid_last = 1'b0;

  always @(negedge clk) begin
    hist_in_valid_last = hist_in_valid;
    drive_hist();
  end

  task automatic drive_hist();
    item_t   item;
    expect_t expected;
    hist_in_valid = 1'b0;
    hist_in_data = idle_data();
    if (hist_items.size() == 0 || hist_items[0].pushed >= cycle) begin
      return;
    end
    item = hist_items[0];
    if (item.beats == 0) begin
      hist_position++;
      hist_pending--;
      if (hist_position == item.idle) begin
        void'(hist_items.pop_front());
        hist_position = 0;
      end
      return;
    end

    // At least one idle cycle before every header
    if (hist_position == 0 && hist_in_valid_last) begin
      return;
    end
    hist_in_valid = 1'b1;
    if (hist_position == 0) begin
      hist_in_data = item.header;
      send_header_edge[item.send] = cycle + 1;
      if (send_kind[item.send] != EXPECT_NONE) begin
        expected.words = point_result(item.point);
        expected.other = send_other[item.send];
        expected.kind = send_kind[item.send];
        expected.point = item.point;
        expected.send = item.send;
        expected_packets.push_back(expected);
      end
    end else if (hist_position <= 256) begin
      hist_in_data = point_beat(item.point, hist_position - 1);
    end else begin
      hist_in_data = {random_word(), random_word()};
    end
    hist_position++;
    hist_pending--;
    if (hist_position == item.beats) begin
      void'(hist_items.pop_front());
      hist_position = 0;
    end
  endtask

  task automatic queue_idle(input int cycles);
    item_t item;
    item = '0;
    item.idle = cycles;
    item.send = -1;
    item.pushed = cycle;
    if (cycles > 0) begin
      hist_items.push_back(item);
      hist_pending += cycles;
    end
  endtask

  // Pad the queue so that the next entry is captured at the given edge
  task automatic queue_idle_until(input int capture_edge);
    int pad;
    pad = capture_edge - (cycle + 2 + hist_pending);
    if (pad < 1) begin
      fail($sformatf("bench cannot place a header at edge %0d", capture_edge));
    end
    queue_idle(pad);
  endtask

  // One point, with fewer beats for a short point or more for a long one
  task automatic queue_point(input logic [63:0] header, input int point, input int beats, input int kind,
                             input logic [4:0][31:0] other, output int send);
    item_t item;
    send = send_count;
    send_count++;
    send_point[send] = point;
    send_kind[send] = kind;
    send_other[send] = other;
    send_header_edge[send] = -1;
    item.header = header;
    item.point = point;
    item.beats = beats;
    item.idle = 0;
    item.send = send;
    item.pushed = cycle;
    hist_items.push_back(item);
    hist_pending += beats;
  endtask

  task automatic take_credit();
    int waited;
    waited = 0;
    while (credits == 0) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) begin
        fail("no credit returned for 40,000 cycles");
        return;
      end
    end
    credits--;
  endtask

  // A point for this instance, spending a credit
  task automatic send_local(input int point, input int kind = EXPECT_RESULT, input logic [4:0][31:0] other = '0,
                            input int capture_edge = -1);
    int send;
    take_credit();
    if (capture_edge >= 0) begin
      queue_idle_until(capture_edge);
    end
    queue_point(point_header(point), point, POINT_BEATS, kind, other, send);
  endtask

  // A point's header and data with another destination, no credit and no result
  task automatic send_other_instance(input int point, input logic [2:0] destination);
    logic [63:0] header;
    int send;
    header = point_header(point);
    header[49:47] = destination;
    queue_point(header, point, POINT_BEATS, EXPECT_NONE, '0, send);
  endtask

  function automatic logic [2:0] other_destination();
    logic [2:0] destination;
    destination = 3'(random_below(7));
    if (destination >= case_source) destination = destination + 3'd1;
    return destination;
  endfunction

  task automatic wait_hist_drained();
    int waited;
    waited = 0;
    while (hist_pending != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("histogram queue did not drain");
        return;
      end
    end
    @(negedge clk);
    @(negedge clk);
  endtask

  // Upstream source and res_out_ready

  int          upstream_percent = 0;
  bit          upstream_taken = 1'b0;
  bit          upstream_force = 1'b0;
  logic [31:0] upstream_forced = '0;
  int          ready_percent = 100;
  bit          upstream_stream = 1'b0;
  int          upstream_stream_phase = 0;

  function automatic logic [31:0] upstream_word();
    logic [31:0] word;
    logic [2:0]  source;
    word = random_word();
    source = 3'(random_below(7));
    if (source >= case_source) source = source + 3'd1;
    word[31:30] = 2'(random_below(3));
    word[29:27] = source;
    return word;
  endfunction

  always @(negedge clk) begin
    drive_upstream();
    res_out_ready = ready_percent >= 100 ? 1'b1 : ready_percent <= 0 ? 1'b0 : random_below(100) < ready_percent;
  end

  // An offered word stays until it is taken, as a neighbour's skid buffer would hold it
  task automatic drive_upstream();
    if (res_in_valid && !upstream_taken) begin
      return;
    end
    if (upstream_force) begin
      res_in_valid = 1'b1;
      res_in_data = upstream_forced;
      upstream_force = 1'b0;
    end else if (upstream_stream) begin
      res_in_valid = cycle % 2 == upstream_stream_phase;
      res_in_data = res_in_valid ? upstream_word() : random_word();
    end else if (upstream_percent > 0 && random_below(100) < upstream_percent) begin
      res_in_valid = 1'b1;
      res_in_data = upstream_word();
    end else begin
      res_in_valid = 1'b0;
      res_in_data = random_word();
    end
  endtask

  // Upstream traffic stays off afterwards, so that STATUS.idle can be judged
  task automatic wait_upstream_drained();
    int waited;
    upstream_percent = 0;
    waited = 0;
    while (res_in_valid || upstream_force || upstream_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d upstream words never left on res_out", upstream_queue.size()));
        break;
      end
    end
  endtask

  // Port checkers. They run at the rising edge of clk on copies of the outputs taken at the
  // falling edge before, so that they never depend on how the block's flops are modelled.
  logic        seen_hist_out_valid = 1'b0;
  logic [63:0] seen_hist_out_data = '0;
  logic        seen_res_in_ready = 1'b0;
  logic        seen_res_out_valid = 1'b0;
  logic [31:0] seen_res_out_data = '0;
  logic        seen_s_axi_awready = 1'b0;
  logic        seen_s_axi_wready = 1'b0;
  logic [1:0]  seen_s_axi_bresp = '0;
  logic        seen_s_axi_bvalid = 1'b0;
  logic        seen_s_axi_arready = 1'b0;
  logic [31:0] seen_s_axi_rdata = '0;
  logic [1:0]  seen_s_axi_rresp = '0;
  logic        seen_s_axi_rvalid = 1'b0;

  always @(negedge clk) begin
    seen_hist_out_valid = hist_out_valid;
    seen_hist_out_data = hist_out_data;
    seen_res_in_ready = res_in_ready;
    seen_res_out_valid = res_out_valid;
    seen_res_out_data = res_out_data;
    seen_s_axi_awready = s_axi_awready;
    seen_s_axi_wready = s_axi_wready;
    seen_s_axi_bresp = s_axi_bresp;
    seen_s_axi_bvalid = s_axi_bvalid;
    seen_s_axi_arready = s_axi_arready;
    seen_s_axi_rdata = s_axi_rdata;
    seen_s_axi_rresp = s_axi_rresp;
    seen_s_axi_rvalid = s_axi_rvalid;
  end

  always @(posedge clk) begin
    edge_now = cycle + 1;
    track_reset_edges();
    units_reset = reset_stop_edge >= 0 && edge_now > reset_stop_edge
                  && (reset_high_edge < 0 || edge_now <= reset_high_edge);
    note_stop_ports();
    if (reset_acted) begin
      check_hist_out();
      check_res_in();
      check_res_out();
      if (aclk_phase) begin
        check_axi();
      end
    end
    predict_hist();
    if (units_reset) begin
      clear_on_reset();
    end
    outputs_reset = units_reset;
    reset_run = units_reset ? reset_run + 1 : 0;
    since_reset = units_reset ? 0 : since_reset + 1;
    if (units_reset) begin
      reset_acted = 1'b1;
    end
    rstn_last = rst_n;
  end

  // Only a reset that follows a completed one is judged from its first edge, so that a netlist
  // from a random start is not judged before reset has acted. The AXI edges are judged only on the
  // chip's aclk, not in test mode. R follows aclk_phase even in test mode, as the core reset register
  // does.
  task automatic track_reset_edges();
    if (!rst_n && rstn_last) begin
      reset_low_edge = edge_now;
      reset_low_aclk = aclk_phase;
      reset_stop_edge = aclk_phase ? edge_now : edge_now + 1;
      reset_high_edge = -1;
      reset_open_edge = -1;
      reset_low_judged = axi_reset_seen && !axi_check_off && !scan_mode;
      reset_edge_offered = 1'b0;
    end
    if (rst_n && !rstn_last) begin
      reset_high_edge = edge_now;
      reset_open_edge = aclk_phase ? edge_now + 8 : edge_now + 7;
      reset_high_judged = !axi_check_off && !scan_mode;
    end
  endtask

  // hist_out_valid and res_out_valid just after R, where the clk logic still runs, and just after
  // R+1, where it is in reset. stop_hist_forward says that the beat sampled at R is one to forward,
  // and stop_res_words counts the upstream words that entered the hop by R-1 and are still in it.
  task automatic note_stop_ports();
    if (edge_now == reset_stop_edge + 1) begin
      stop_hist_forward = reset_acted && hist_known && hist_valid_care && hist_expect_valid;
      stop_hist_valid = seen_hist_out_valid;
      stop_res_valid = seen_res_out_valid;
      stop_res_words = upstream_queue.size() - (upstream_taken_edge == reset_stop_edge ? 1 : 0);
    end
    if (edge_now == reset_stop_edge + 2) begin
      entry_hist_valid = seen_hist_out_valid;
      entry_res_valid = seen_res_out_valid;
    end
  endtask

  // Everything inside the block is lost at a reset edge
  task automatic clear_on_reset();
    if (packet_fill != 0) begin
      packets_cut++;
      packet_fill = 0;
    end
    expected_packets.delete();
    upstream_queue.delete();
    credits = 0;
    reset_word_due = 1'b1;
    model_enable = 1'b0;
    model_id = '0;
  endtask

  // Histogram hop: every beat's data one cycle later, valid only on forwarded beats

  task automatic check_hist_out();
    string reason;
    if (!hist_known) begin
      return;
    end
    if (hist_data_care && seen_hist_out_data !== hist_expect_data) begin
      fail($sformatf("hist_out_data %016h, expected %016h from the previous cycle", seen_hist_out_data,
                     hist_expect_data));
    end
    if (hist_valid_care && seen_hist_out_valid !== hist_expect_valid) begin
      if (outputs_reset) begin
        reason = "reset";
      end else if (hist_expect_valid) begin
        reason = "forwarded beat";
      end else begin
        reason = "consumed or idle";
      end
      fail($sformatf("hist_out_valid %0d, expected %0d (%s)", seen_hist_out_valid, hist_expect_valid, reason));
    end
    if (seen_hist_out_valid === 1'b1) begin
      forwarded_beats++;
      if (hist_fragment) fragment_forwarded++;
    end
  endtask

  task automatic predict_hist();
    bit consume;
    hist_fragment = 1'b0;
    if (units_reset) begin
      rx_state = RX_WAIT_IDLE;
      hist_known = 1'b1;
      hist_valid_care = 1'b1;
      hist_data_care = 1'b0;
      hist_expect_valid = 1'b0;
      fragment_beats = 0;
      fragment_forwarded = 0;
      return;
    end
    if (!reset_acted) begin
      hist_known = 1'b0;
      return;
    end
    // The data of every beat is copied, consumed or not. Idle cycles may hold the last beat.
    hist_data_care = hist_in_valid;
    hist_expect_data = hist_in_data;
    hist_valid_care = 1'b1;
    hist_expect_valid = 1'b0;
    if (!hist_in_valid) begin
      rx_state = RX_IDLE;
      return;
    end
    case (rx_state)
      RX_WAIT_IDLE: begin
        // A point whose start was not seen. Its beats may be dropped, or forwarded because
        // CTRL.enable is always clear just after a reset.
        hist_valid_care = 1'b0;
        hist_fragment = 1'b1;
        fragment_beats++;
      end
      RX_IDLE: begin
        consume = model_enable && (hist_in_data[63:50] != MARKER || hist_in_data[49:47] == model_id);
        rx_state = consume ? RX_CONSUME : RX_FORWARD;
        hist_expect_valid = !consume;
      end
      RX_CONSUME: hist_expect_valid = 1'b0;
      default: hist_expect_valid = 1'b1;
    endcase
  endtask

  // res_in readiness around reset and the words taken from upstream

  task automatic check_res_in();
    upstream_taken = 1'b0;
    if (edge_now == reset_low_edge + 1) begin
      reset_edge_offered = res_in_valid;
      if (seen_res_in_ready !== 1'b0) begin
        if (res_in_valid) begin
          fail($sformatf("res_in_ready high at L+1, so upstream word %08h is taken after rst_n is sampled low",
                         res_in_data));
        end else begin
          fail("res_in_ready high at L+1");
        end
      end
      return;
    end
    if (reset_low_edge >= 0 && edge_now > reset_low_edge
        && (reset_high_edge < 0 || edge_now <= reset_high_edge + 1)) begin
      if (seen_res_in_ready !== 1'b0) begin
        fail($sformatf("res_in_ready high after edge L+%0d, before E+1", edge_now - 1 - reset_low_edge));
      end
      return;
    end
    if (edge_now == reset_high_edge + 2 && seen_res_in_ready !== 1'b1) begin
      fail("res_in_ready still low after edge E+1");
    end
    if (res_in_valid && seen_res_in_ready) begin
      upstream_taken = 1'b1;
      upstream_taken_edge = edge_now;
      upstream_queue.push_back(res_in_data);
      upstream_words++;
    end
  endtask

  // res_out words of this instance against the expected packets and other words against the
  // upstream words in order, with credits back to the dispatcher

  task automatic check_res_out();
    if (outputs_reset) begin
      if (seen_res_out_valid !== 1'b0) begin
        fail("res_out_valid high during reset");
      end
      res_out_held = 1'b0;
      return;
    end

    // Edge E+1 loads the reset word into the empty hop, whatever res_out_ready does
    if (edge_now == reset_high_edge + 2 && (seen_res_out_valid !== 1'b1 || seen_res_out_data !== RESET_WORD)) begin
      fail($sformatf("res_out_valid %0d, res_out_data %08h after edge E+1, expected the reset word %08h",
                     seen_res_out_valid, seen_res_out_data, RESET_WORD));
    end
    if (res_out_held && (seen_res_out_valid !== 1'b1 || seen_res_out_data !== res_out_held_data)) begin
      fail($sformatf("res_out word %08h withdrawn or changed before res_out_ready", res_out_held_data));
    end
    res_out_held = seen_res_out_valid && !res_out_ready;
    res_out_held_data = seen_res_out_data;
    if (seen_res_out_valid && res_out_ready) begin
      collect_word(seen_res_out_data);
    end
  endtask

  task automatic collect_word(input logic [31:0] word);
    logic [31:0] upstream;

    // Exactly one reset word, and only as the first word after each reset. The bench sends none
    // upstream, so every reset word comes from this instance.
    if (reset_word_due) begin
      reset_word_due = 1'b0;
      if (word === RESET_WORD) begin
        reset_words++;
        return;
      end
      fail($sformatf("first res_out word after the reset is %08h, not the reset word %08h", word, RESET_WORD));
    end
    if (word[31:30] == WORD_RESET) begin
      fail($sformatf("res_out word %08h of type 3 where no reset word is due", word));
      return;
    end
    if (word[29:27] != case_source) begin
      upstream_out++;
      if (upstream_queue.size() == 0) begin
        fail($sformatf("res_out word %08h of source %0d was never sent upstream", word, word[29:27]));
        return;
      end
      upstream = upstream_queue.pop_front();
      if (word !== upstream) begin
        fail($sformatf("upstream word %0d: expected %08h, got %08h", upstream_out, upstream, word));
      end
      return;
    end

    // While upstream is saturated the merge must alternate, so two local words never follow
    // each other
    if (alternation_check && last_local_edge == edge_now - 1) begin
      fail($sformatf("local word %08h followed another with upstream words waiting", word));
    end
    last_local_edge = edge_now;
    if (alternation_check) begin
      alternation_words++;
    end

    if (word[31:30] == WORD_CREDIT) begin
      if (word[26:0] != 27'd0) begin
        fail($sformatf("credit word %08h has a payload", word));
      end
      credits++;
      credit_edges.push_back(edge_now);
      if (credits > CREDITS) begin
        fail("credit word for a point that returns none");
      end
      return;
    end
    if (word[31:30] == WORD_HEADER) begin
      if (packet_fill != 0) begin
        fail($sformatf("result header %08h after a packet of only %0d words", word, packet_fill));
      end
      packet_fill = 0;
      packet_header_edge = edge_now;
    end else if (packet_fill == 0) begin
      fail($sformatf("echo word %08h without a result header", word));
      return;
    end
    packet_words[packet_fill] = word;
    packet_fill++;
    if (packet_fill == 5) begin
      finish_packet();
    end
  endtask

  function automatic bit well_formed(input logic [4:0][31:0] words, input logic [31:0] header);
    int found;
    found = int'(words[0][26:24]);
    if (words[0][31:27] != header[31:27] || words[0][15:0] != header[15:0] || words[0][23:16] != 8'd0
        || found > 4) begin
      return 1'b0;
    end
    for (int i = 1; i < 5; i++) begin
      if (words[i][31:27] != {WORD_ECHO, header[29:27]}) begin
        return 1'b0;
      end
      if (i > found && words[i][26:0] != 27'd0) begin
        return 1'b0;
      end
      if (i <= found && words[i][26] != 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic finish_packet();
    expect_t  expected;
    outcome_t outcome;
    int       choice;
    packet_fill = 0;
    if (expected_packets.size() == 0) begin
      fail($sformatf("result packet %08h with no point outstanding", packet_words[0]));
      return;
    end
    expected = expected_packets.pop_front();
    choice = -1;
    if (packet_words == expected.words) begin
      choice = 0;
    end else if (expected.kind == EXPECT_EITHER && packet_words == expected.other) begin
      choice = 1;
    end else if (expected.kind == EXPECT_CAPTURE && well_formed(packet_words, expected.words[0])) begin
      choice = 2;
    end
    if (choice < 0) begin
      for (int i = 0; i < 5; i++) begin
        if (packet_words[i] !== expected.words[i]) begin
          fail($sformatf("point %0d (tag %04h) word %0d: expected %08h, got %08h%s", expected.point,
                         expected.words[0][15:0], i, expected.words[i], packet_words[i],
                         expected.kind == EXPECT_EITHER ? $sformatf(" (or %08h)", expected.other[i]) : ""));
          break;
        end
      end
    end
    outcome.words = packet_words;
    outcome.send = expected.send;
    outcome.point = expected.point;
    outcome.choice = choice;
    outcome.header_edge = packet_header_edge;
    outcome.last_edge = edge_now;
    outcomes.push_back(outcome);
  endtask

  // AXI4-Lite port, at the edges where the block's aclk rises

  bit axi_check_off = 1'b0;

  task automatic check_axi();
    bit settled;
    if (axi_check_off) begin
      return;
    end
    check_axi_reset();
    if (reset_run >= 10) begin
      // Every request accepted before the aclk reset has been answered by now
      if (axi_reset_seen && (writes_open != 0 || reads_open != 0)) begin
        fail($sformatf("%0d writes and %0d reads accepted before the reset at edge %0d were never answered",
                       writes_open, reads_open, reset_low_edge));
      end
      axi_reset_seen = 1'b1;
      if (seen_s_axi_awready || seen_s_axi_wready || seen_s_axi_arready) begin
        fail("AXI ready high during reset");
      end
      if (seen_s_axi_bvalid || seen_s_axi_rvalid) begin
        fail("AXI response valid during reset");
      end
      writes_open = 0;
      reads_open = 0;
      b_held = 1'b0;
      r_held = 1'b0;
      return;
    end
    if (!axi_reset_seen) begin
      return;
    end
    settled = rst_n && rstn_last && reset_run == 0 && since_reset > 12;

    if (seen_s_axi_awready !== seen_s_axi_wready) begin
      fail("awready and wready differ");
    end
    if (settled && seen_s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
      fail("awready high without both write valids");
    end
    if (seen_s_axi_awready && seen_s_axi_bvalid) begin
      fail("awready high while a write response is pending");
    end
    if (seen_s_axi_arready && seen_s_axi_rvalid) begin
      fail("arready high while a read response is pending");
    end

    // One access of each kind at a time, so a ready must stay low until the response has gone
    if (seen_s_axi_awready && writes_open != 0) begin
      fail("awready high while a write is outstanding");
    end
    if (seen_s_axi_arready && reads_open != 0) begin
      fail("arready high while a read is outstanding");
    end

    if (seen_s_axi_bvalid && seen_s_axi_bresp != 2'b00) begin
      fail($sformatf("bresp %0d", seen_s_axi_bresp));
    end
    if (seen_s_axi_rvalid && seen_s_axi_rresp != 2'b00) begin
      fail($sformatf("rresp %0d", seen_s_axi_rresp));
    end
    if (settled && b_held && !seen_s_axi_bvalid) begin
      fail("bvalid dropped before bready");
    end
    if (settled && r_held && (!seen_s_axi_rvalid || seen_s_axi_rdata !== r_held_data)) begin
      fail("read data changed before rready");
    end
    b_held = seen_s_axi_bvalid && !s_axi_bready;
    r_held = seen_s_axi_rvalid && !s_axi_rready;
    r_held_data = seen_s_axi_rdata;

    if (seen_s_axi_bvalid && s_axi_bready) begin
      b_edge = edge_now;
      write_responses++;
      if (writes_open == 0) begin
        fail("write response without a write");
      end else begin
        writes_open--;
      end
    end
    if (seen_s_axi_rvalid && s_axi_rready) begin
      r_edge = edge_now;
      r_data = seen_s_axi_rdata;
      read_responses++;
      if (reads_open == 0) begin
        fail("read response without a read");
      end else begin
        reads_open--;
      end
    end
    if (s_axi_awvalid && seen_s_axi_awready) begin
      aw_edge = edge_now;
      writes_open++;
      write_accepts++;
    end
    if (s_axi_wvalid && seen_s_axi_wready) begin
      w_edge = edge_now;
    end
    if (s_axi_arvalid && seen_s_axi_arready) begin
      ar_edge = edge_now;
      reads_open++;
      read_accepts++;
    end
  endtask

  // The readies fall at R and stay low at every aclk edge until the open edge, so nothing is
  // accepted after R in either aclk phase. A request that waits at the open edge is taken there.
  task automatic check_axi_reset();
    string where;
    string phase;
    int after_stop;
    if (reset_low_edge < 0) begin
      return;
    end
    after_stop = edge_now - reset_stop_edge;
    phase = reset_low_aclk ? "on" : "between";
    where = $sformatf("R+%0d (L = %0d, %s aclk edges)", after_stop, reset_low_edge, phase);
    if (reset_low_judged && after_stop > 0 && (reset_open_edge < 0 || edge_now < reset_open_edge)) begin
      if ((s_axi_awvalid && seen_s_axi_awready) || (s_axi_wvalid && seen_s_axi_wready)) begin
        fail({"write accepted at ", where});
      end else if (seen_s_axi_awready || seen_s_axi_wready) begin
        fail({"awready or wready high at ", where});
      end
      if (s_axi_arvalid && seen_s_axi_arready) begin
        fail({"read accepted at ", where});
      end else if (seen_s_axi_arready) begin
        fail({"arready high at ", where});
      end
    end

    // An untaken response stays up until the aclk reset withdraws it at R+6. Here the port shows the
    // value from the aclk edge before, so R+6 is judged at R+8.
    if (reset_low_judged && after_stop > 0 && (reset_open_edge < 0 || edge_now <= reset_open_edge)) begin
      if (after_stop <= 6) begin
        if (b_held && !seen_s_axi_bvalid) begin
          fail($sformatf("untaken bvalid withdrawn at R+%0d, before the aclk reset at R+6", after_stop - 2));
        end
        if (r_held && !seen_s_axi_rvalid) begin
          fail($sformatf("untaken rvalid withdrawn at R+%0d, before the aclk reset at R+6", after_stop - 2));
        end
      end else begin
        if (seen_s_axi_bvalid || seen_s_axi_rvalid) begin
          fail($sformatf("bvalid %0d, rvalid %0d after edge R+%0d, past the aclk reset at R+6", seen_s_axi_bvalid,
                         seen_s_axi_rvalid, after_stop - 2));
        end
        if (b_held && !seen_s_axi_bvalid) begin
          writes_open--;
          responses_withdrawn++;
          withdraw_edge = edge_now - 2;
          b_held = 1'b0;
        end
        if (r_held && !seen_s_axi_rvalid) begin
          reads_open--;
          responses_withdrawn++;
          withdraw_edge = edge_now - 2;
          r_held = 1'b0;
        end
      end
    end
    if (reset_high_judged && edge_now == reset_open_edge) begin
      if (s_axi_arvalid && reads_open == 0 && !seen_s_axi_arready) begin
        fail($sformatf("read waiting through the reset not accepted at E+%0d, the first aclk edge from E+7",
                       edge_now - reset_high_edge));
      end
      if (s_axi_awvalid && s_axi_wvalid && writes_open == 0 && !seen_s_axi_awready) begin
        fail($sformatf("write waiting through the reset not accepted at E+%0d, the first aclk edge from E+7",
                       edge_now - reset_high_edge));
      end
    end
  endtask

  // AXI4-Lite master on the chip's aclk. It drives at the falling clk edge before each aclk edge
  // and takes a handshake as done once that edge has passed. Each channel has its own process and
  // the tests post requests to it, so that the protocol code is compiled once.

  task automatic axi_slot();
    do begin
      @(negedge clk);
    end while (aclk_phase !== 1'b1);
  endtask

  function automatic int response_hold();
    return axi_response_delay > 0 ? random_below(axi_response_delay + 1) : 0;
  endfunction

  // Write channel
  bit          write_claimed = 1'b0;
  bit          write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_lead;
  bit          write_ok;

  // A request posted at a slot is driven at the next slot
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit ok,
                           input logic [3:0] strobe = 4'hF, input int address_lead = 0);
    while (write_claimed) @(negedge clk);
    write_claimed = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_lead = address_lead;
    write_request = 1'b1;
    while (write_request) @(negedge clk);
    ok = write_ok;
    write_claimed = 1'b0;
  endtask

  initial begin
    forever begin
      while (!write_request) @(negedge clk);
      serve_write();
      write_request = 1'b0;
    end
  end

  task automatic serve_write();
    int resets;
    int slots;
    int hold;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    write_ok = 1'b0;
    resets = reset_count;
    axi_slot();
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_wvalid = write_lead == 0;
    write_first_edge = cycle + 1;
    slots = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      axi_slot();
      slots++;
      if (reset_count != resets || slots > 400) begin
        if (reset_count == resets) begin
          fail($sformatf("AXI write to %03h not accepted", write_address));
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(payload_word());
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = payload_word();
        s_axi_wstrb = 4'(payload_word());
      end
      if (slots == write_lead) s_axi_wvalid = !data_taken;
    end

    hold = response_hold();
    response_taken = 1'b0;
    slots = 0;
    while (!response_taken) begin
      if (s_axi_bvalid && hold > 0) hold--;
      s_axi_bready = hold == 0;
      response_taken = s_axi_bvalid && s_axi_bready;
      axi_slot();
      slots++;
      if (reset_count != resets || slots > 400) begin
        if (reset_count == resets) begin
          fail($sformatf("no write response for %03h", write_address));
        end
        s_axi_bready = 1'b1;
        return;
      end
    end
    s_axi_bready = axi_response_delay == 0;
    write_ok = 1'b1;
  endtask

  // Read channel. A read that survives a reset keeps arvalid up until the slave takes it after
  // the reset.
  bit          read_claimed = 1'b0;
  bit          read_request = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  bit          read_through_reset;
  bit          read_ok;

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit ok,
                          input bit through_reset = 1'b0);
    while (read_claimed) @(negedge clk);
    read_claimed = 1'b1;
    read_address = address;
    read_through_reset = through_reset;
    read_request = 1'b1;
    while (read_request) @(negedge clk);
    data = read_data;
    ok = read_ok;
    read_claimed = 1'b0;
  endtask

  initial begin
    forever begin
      while (!read_request) @(negedge clk);
      serve_read();
      read_request = 1'b0;
    end
  end

  task automatic serve_read();
    int resets;
    int slots;
    int hold;
    bit address_taken;
    bit response_taken;
    read_ok = 1'b0;
    read_data = '0;
    resets = reset_count;
    axi_slot();
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    read_first_edge = cycle + 1;
    slots = 0;
    while (s_axi_arvalid) begin
      address_taken = s_axi_arready;
      axi_slot();
      slots++;
      if ((!read_through_reset && reset_count != resets) || slots > 400) begin
        if (slots > 400) begin
          fail($sformatf("AXI read of %03h not accepted", read_address));
        end
        s_axi_arvalid = 1'b0;
        return;
      end
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'(payload_word());
      end
    end

    hold = response_hold();
    response_taken = 1'b0;
    slots = 0;
    while (!response_taken) begin
      if (s_axi_rvalid && hold > 0) hold--;
      s_axi_rready = hold == 0;
      response_taken = s_axi_rvalid && s_axi_rready;
      read_data = s_axi_rdata;
      axi_slot();
      slots++;
      if ((!read_through_reset && reset_count != resets) || slots > 400) begin
        if (slots > 400) begin
          fail($sformatf("no read response for %03h", read_address));
        end
        s_axi_rready = 1'b1;
        return;
      end
    end
    s_axi_rready = axi_response_delay == 0;
    read_ok = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit ok;
    axi_write(address, data, ok);
    if (!ok) begin
      fail($sformatf("AXI write of %08h to %03h did not complete", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    axi_read(address, data, ok);
    if (!ok) begin
      fail($sformatf("AXI read of %03h did not complete", address));
    end
  endtask

  // Register checks, served by their own process for the same reason as the procedures below
  bit          check_claimed = 1'b0;
  bit          check_request = 1'b0;
  logic [11:0] check_address;
  logic [31:0] check_expected;
  logic [31:0] check_mask;
  string       check_what;

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    while (check_claimed) @(negedge clk);
    check_claimed = 1'b1;
    check_address = address;
    check_expected = expected;
    check_mask = mask;
    check_what = what;
    check_request = 1'b1;
    while (check_request) @(negedge clk);
    check_claimed = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    forever begin
      while (!check_request) @(negedge clk);
      reg_read(check_address, data);
      if ((data & check_mask) !== (check_expected & check_mask)) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", check_what, check_address,
                       data, check_expected, check_mask));
      end
      check_request = 1'b0;
    end
  end

  task automatic write_kernel(input int slot, input logic [63:0] word);
    reg_write(REG_KERNEL + 12'(8 * slot), word[31:0]);
    reg_write(REG_KERNEL + 12'(8 * slot + 4), word[63:32]);
  endtask

  task automatic read_kernel(input int slot, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_KERNEL + 12'(8 * slot), low);
    reg_read(REG_KERNEL + 12'(8 * slot + 4), high);
    word = {high, low};
  endtask

  task automatic expect_kernel(input int slot, input logic [63:0] expected, input string what);
    logic [63:0] word;
    read_kernel(slot, word);
    if (word !== expected) begin
      fail($sformatf("%s: kernel %0d reads %016h, expected %016h", what, slot, word, expected));
    end
  endtask

  task automatic load_kernels();
    for (int slot = 0; slot < KERNELS; slot++) begin
      write_kernel(slot, kernel_table[slot]);
    end
  endtask

  task automatic configure();
    reg_write(REG_ID, 32'(case_id));
    reg_write(REG_THRESHOLD, {16'd0, case_threshold});
    model_id = case_source;
    reg_write(REG_CTRL, 32'd1);
    model_enable = 1'b1;
    expect_reg(REG_ID, 32'(case_id), 32'h7, "ID");
    expect_reg(REG_THRESHOLD, {16'd0, case_threshold}, 32'hFFFF, "THRESHOLD");
    expect_reg(REG_CTRL, 32'd1, 32'h1, "CTRL");
    expect_reg(REG_CONFIG, 32'(case_ntaps), 32'hF, "CONFIG against the case's NTAPS");
  endtask

  task automatic wait_status_idle(input string what);
    logic [31:0] status;
    int started;
    started = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        break;
      end
      if (cycle - started > 20000) begin
        fail($sformatf("STATUS.idle not set %s", what));
        break;
      end
      repeat (16) @(negedge clk);
    end
  endtask

  task automatic clear_sticky();
    reg_write(REG_STATUS, STICKY_BITS);
    expect_reg(REG_STATUS, 32'h1, STICKY_BITS | 32'h1, "STATUS after clearing the sticky bits");
  endtask

  // Sticky bit and DROPPED after one framing event, then clear the bit
  task automatic expect_event(input int status_bit, input int dropped, input string what);
    expect_reg(REG_STATUS, 32'(1) << status_bit, STICKY_BITS, what);
    expect_reg(REG_DROPPED, 32'(dropped), 32'hFFFF_FFFF, {what, ", DROPPED"});
    reg_write(REG_STATUS, 32'(1) << status_bit);
    expect_reg(REG_STATUS, 32'd0, STICKY_BITS, {what, ", after write-1-to-clear"});
  endtask

  // The pipeline has a fixed latency, so PASS_CYCLES reads the planned pass exactly: 25 cycles with
  // six taps and one more with eight
  task automatic expect_pass_cycles(input string what);
    logic [31:0] pass_cycles;
    int planned;
    planned = case_ntaps == 6 ? 25 : case_ntaps == 8 ? 26 : -1;
    reg_read(REG_PASS_CYCLES, pass_cycles);
    if (planned < 0) begin
      fail($sformatf("%s: no planned pass for NTAPS %0d", what, case_ntaps));
    end else if (pass_cycles[7:0] != 8'(planned)) begin
      fail($sformatf("%s: PASS_CYCLES reads %0d, planned %0d", what, pass_cycles[7:0], planned));
    end
  endtask

  task automatic expect_counters(input int points_in, input int points_out, input int dropped, input string what);
    expect_reg(REG_POINTS_IN, 32'(points_in), 32'hFFFF_FFFF, {what, ", POINTS_IN"});
    expect_reg(REG_POINTS_OUT, 32'(points_out), 32'hFFFF_FFFF, {what, ", POINTS_OUT"});
    expect_reg(REG_DROPPED, 32'(dropped), 32'hFFFF_FFFF, {what, ", DROPPED"});
  endtask

  // Reset and recovery

  // rst_n low for exactly 16 rising edges from the current falling edge. An upstream word and an
  // AXI read are offered during reset and wait at the ports until it ends. A point for this ID can
  // follow one idle cycle, and the block must forward it since CTRL.enable is clear again. We take
  // the first cycle after reset to be the one after the edge that first samples rst_n high,
  // because the block registers rst_n once.
  task automatic reset_block(input bit accesses, input int forwarded_point = -1);
    rst_n = 1'b0;
    reset_count++;
    if (accesses) begin
      reset_read_done = 1'b0;
      fork
        reset_accesses();
      join_none
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    if (forwarded_point >= 0) begin
      if (hist_pending != 0) begin
        fail("bench queued beats across a reset with a forwarded point");
      end
      queue_idle(1);
      send_other_instance(forwarded_point, case_source);
    end
  endtask

  task automatic reset_accesses();
    bit ok;
    repeat (6) @(negedge clk);
    upstream_forced = upstream_word();
    upstream_force = 1'b1;
    repeat (6) @(negedge clk);
    axi_read(REG_STATUS, reset_read_status, ok, 1'b1);
    if (!ok) begin
      fail("AXI read offered during reset was never answered");
    end else if ((reset_read_status & ~(32'h1 | (32'h1 << BIT_FRAGMENT))) != 32'd0) begin
      fail($sformatf("STATUS reads %08h just after reset", reset_read_status));
    end
    reset_read_done = 1'b1;
  endtask

  task automatic restore_credits();
    if (credits != 0) begin
      fail($sformatf("%0d credit words arrived after the reset", credits));
    end
    credits = CREDITS;
  endtask

  // Recovery rule. Drain both chains, wait for STATUS.idle, check the reset values, reload what is
  // needed, configure and give the credits back.
  task automatic after_reset_body(input bit load_all, input int restore_slot);
    int waited;
    logic [31:0] dropped;
    bit fragment;
    wait_hist_drained();
    waited = 0;
    while (!reset_read_done) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("AXI read offered during reset did not finish");
        break;
      end
    end
    wait_upstream_drained();
    expect_reset_word("after reset");
    fragment = fragment_beats != 0;
    expect_reg(REG_CTRL, 32'd0, 32'h1, "CTRL after reset");
    expect_reg(REG_ID, 32'd0, 32'h7, "ID after reset");
    expect_reg(REG_THRESHOLD, 32'd0, 32'hFFFF, "THRESHOLD after reset");
    expect_reg(REG_STATUS, 32'h1 | (32'(fragment) << BIT_FRAGMENT), STICKY_BITS | 32'h1, "STATUS after reset");
    expect_reg(REG_POINTS_IN, 32'd0, 32'hFFFF_FFFF, "POINTS_IN after reset");
    expect_reg(REG_POINTS_OUT, 32'd0, 32'hFFFF_FFFF, "POINTS_OUT after reset");
    expect_reg(REG_PASS_CYCLES, 32'd0, 32'hFF, "PASS_CYCLES after reset");
    reg_read(REG_DROPPED, dropped);
    if (dropped > 32'(fragment)) begin
      fail($sformatf("DROPPED reads %0d after reset", dropped));
    end
    dropped_base = int'(dropped);
    if (fragment) begin
      $display("fragment of %0d beats after reset: %0d forwarded, DROPPED %0d", fragment_beats, fragment_forwarded,
               dropped);
      clear_sticky();
    end
    if (load_all) begin
      load_kernels();
    end
    if (restore_slot >= 0) begin
      write_kernel(restore_slot, kernel_table[restore_slot]);
    end
    configure();
    restore_credits();
  endtask

  // Waits

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_outcomes(input int count, input int limit, input string what);
    int started;
    started = cycle;
    while (outcomes.size() < count) begin
      @(negedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("%s: %0d of %0d result packets after %0d cycles", what, outcomes.size(), count, limit));
        return;
      end
    end
  endtask

  task automatic wait_credits(input int count, input int limit, input string what);
    int started;
    started = cycle;
    while (credits < count) begin
      @(negedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("%s: %0d of %0d credits after %0d cycles", what, credits, count, limit));
        return;
      end
    end
  endtask

  task automatic drain_body(input int packets, input string what);
    wait_hist_drained();
    wait_outcomes(packets, 40000, what);
    wait_upstream_drained();
    wait_credits(CREDITS, 20000, what);
    if (expected_packets.size() != 0) begin
      fail($sformatf("%s: %0d result packets missing", what, expected_packets.size()));
    end
    wait_status_idle(what);
  endtask

  task automatic bring_up(input int forwarded_point = -1);
    wait_cycles(5 + random_below(4));
    reset_block(1'b1, forwarded_point);
    after_reset(1'b1);
  endtask

  // Test workload

  localparam int RATED_PERIOD = 5000;
  localparam int RATED_POINTS = 5;

  task automatic test_workload();
    int fast;
    int first;
    int target;
    int longest;
    int latency;
    int sent;
    real full_start;
    real full_end;
    real rated_start;
    real rated_end;
    real idle_start;
    real idle_end;
    real point_cycles;
    logic [31:0] pass_cycles;
    bit fast_complete;

    fast = case_points - 4;
    if (fast < 2) begin
      fail("the workload case needs at least six points");
      return;
    end

    // As fast as credits allow
    first = outcomes.size();
    for (int point = 0; point < fast; point++) begin
      send_local(point);
    end
    wait_outcomes(first + fast, 20000 + 6000 * fast, "workload fast part");
    fast_complete = outcomes.size() == first + fast && errors == 0;
    for (int i = first; i < first + fast && i < outcomes.size(); i++) begin
      if (outcomes[i].choice != 0) fast_complete = 1'b0;
    end
    full_start = 0.0;
    full_end = 0.0;
    point_cycles = 0.0;
    if (fast_complete) begin
      full_start = edge_time(outcomes[first].header_edge);
      full_end = edge_time(outcomes[first + fast - 1].header_edge);
      point_cycles = real'(outcomes[first + fast - 1].header_edge - outcomes[first].header_edge) / real'(fast - 1);
    end

    // One point every 5,000 cycles
    wait_hist_drained();
    first = outcomes.size();
    sent = send_count;
    target = cycle + 20;
    for (int i = 0; i < RATED_POINTS; i++) begin
      while (cycle < target - 10) @(negedge clk);
      send_local((fast + i) % case_points, EXPECT_RESULT, '0, target);
      target += RATED_PERIOD;
    end
    wait_outcomes(first + RATED_POINTS, 40000, "workload 5,000-cycle part");

    // The rated window runs from header to header over the last four periods, so the period before
    // it already ran at the rated rate. A point outlasts its period, but in steady state the tail
    // that enters the window equals the one that leaves it, so the window holds four points' work.
    rated_start = edge_time(send_header_edge[sent + 1]);
    rated_end = edge_time(send_header_edge[sent + 1] + (RATED_POINTS - 1) * RATED_PERIOD);
    longest = 0;
    for (int i = first; i < outcomes.size(); i++) begin
      latency = outcomes[i].last_edge - send_header_edge[outcomes[i].send];
      if (send_header_edge[outcomes[i].send] != send_header_edge[sent] + RATED_PERIOD * (i - first)) begin
        fail("bench did not space the points 5,000 cycles apart");
      end
      if (latency > longest) longest = latency;
    end

    // Idle with the clock running
    drain(outcomes.size(), "workload");
    wait_cycles(100);
    idle_start = $realtime / 1ns;
    wait_cycles(5000);
    idle_end = $realtime / 1ns;
    if (idle_start < rated_end) begin
      fail("bench let the idle window overlap the rated window");
    end

    reg_read(REG_PASS_CYCLES, pass_cycles);
    expect_pass_cycles("after the workload");
    expect_counters(fast + RATED_POINTS, fast + RATED_POINTS, 0, "after the workload");
    expect_reg(REG_STATUS, 32'h1, STICKY_BITS | 32'h1, "STATUS after the workload");

    if (fast_complete) begin
      $display("FIGURE point_cycles %0d", int'(point_cycles + 0.5));
    end
    $display("FIGURE latency_cycles %0d", longest);
    $display("FIGURE pass_cycles %0d", pass_cycles[7:0]);
    $display("FIGURE full_start_ns %0d", round_ns(full_start));
    $display("FIGURE full_end_ns %0d", round_ns(full_end));
    $display("FIGURE rated_start_ns %0d", round_ns(rated_start));
    $display("FIGURE rated_end_ns %0d", round_ns(rated_end));
    $display("FIGURE idle_start_ns %0d", round_ns(idle_start));
    $display("FIGURE idle_end_ns %0d", round_ns(idle_end));
  endtask

  // Requests against a reset

  // One request, first valid at aclk edge present_edge and held until it is taken, against rst_n low
  // for 16 cycles from edge low_edge. The master drives at the slots like the one above, or with
  // raise_early its valid rises just after the aclk edge before present_edge. It keeps bready and
  // rready high and returns once the reset is over and its request is answered. With
  // hold_response it keeps them low and returns once the reset is over, answered or not.
  task automatic request_across_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      input int present_edge, input int low_edge, output int accept_edge,
                                      input bit raise_early = 1'b0, input bit hold_response = 1'b0);
    int responses;
    bit taken;
    responses = write ? write_responses : read_responses;
    accept_edge = -1;
    taken = 1'b0;
    s_axi_bready = !hold_response;
    s_axi_rready = !hold_response;
    if (cycle + 1 >= present_edge || cycle + 1 >= low_edge) begin
      fail("bench placed a request or a reset in the past");
    end
    forever begin
      if (cycle == low_edge - 1) begin
        rst_n = 1'b0;
        reset_count++;
      end
      if (cycle == low_edge + RESET_CYCLES - 1) begin
        rst_n = 1'b1;
      end
      if (aclk_phase && taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_awaddr = 12'(payload_word());
        s_axi_araddr = 12'(payload_word());
        s_axi_wdata = payload_word();
        taken = 1'b0;
      end
      if (raise_early ? cycle + 2 == present_edge && !aclk_phase : cycle + 1 == present_edge && aclk_phase) begin
        if (write) begin
          s_axi_awaddr = address;
          s_axi_wdata = data;
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = address;
          s_axi_arvalid = 1'b1;
        end
      end
      if (aclk_phase) begin
        taken = write ? s_axi_awvalid && s_axi_awready && s_axi_wready : s_axi_arvalid && s_axi_arready;
        if (taken) accept_edge = cycle + 1;
      end
      if (cycle > low_edge + RESET_CYCLES + 12 && accept_edge >= 0 && !taken
          && (hold_response || (write ? write_responses : read_responses) != responses)) begin
        break;
      end
      if (cycle > low_edge + RESET_CYCLES + 200) begin
        if (accept_edge < 0) begin
          fail($sformatf("request to %03h not accepted by E+200", address));
        end else begin
          fail($sformatf("request to %03h accepted but not answered by E+200", address));
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        break;
      end
      @(negedge clk);
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  // STATUS.idle counts a pending reset word, so once it reads 1 the reset word has left
  task automatic expect_reset_word(input string what);
    wait_status_idle(what);
    if (reset_word_due) begin
      fail($sformatf("%s: no reset word on res_out by the time STATUS.idle is set", what));
    end
  endtask

  // Test reset

  task automatic test_reset();
    logic [31:0] status;
    int first;
    int cut;
    int low;
    int accept;
    int opened;
    int requests_before;
    string side;

    // From a random start, with a point for this ID right after the reset
    first = outcomes.size();
    send_local(0);
    send_local(1);
    drain(first + 2, "reset: first points");
    expect_counters(2, 2, 0, "reset: first points");

    // In the middle of a point on the chain, whose rest arrives after the reset
    send_local(2);
    while (hist_pending > 130) @(negedge clk);
    reset_block(1'b1);
    after_reset(1'b0);
    if (fragment_beats == 0) begin
      fail("bench did not make a fragment after the reset");
    end
    first = outcomes.size();
    send_local(2);
    send_local(3);
    drain(first + 2, "reset: after a reset in a point");

    // With one point in the RL engine and the next in Coates
    send_local(4);
    send_local(5);
    wait_hist_drained();
    wait_cycles(2000);
    reg_read(REG_STATUS, status);
    if (status[0]) begin
      fail("STATUS.idle set while points are in the block");
    end
    reset_block(1'b1, 6);
    after_reset(1'b0);
    first = outcomes.size();
    send_local(4);
    drain(first + 1, "reset: after a reset in the RL engine");

    // With Coates idle behind its gate at fill buffer 1 while the next point fills
    send_local(6);
    while (hist_pending > 130) @(negedge clk);
    reset_block(1'b1);
    after_reset(1'b0);
    first = outcomes.size();
    send_local(6);
    send_local(5);
    drain(first + 2, "reset: with Coates idle at buffer 1");

    // In the middle of a result packet, with the packet held at res_out
    send_local(7);
    while (packet_fill < 2) @(negedge clk);
    ready_percent = 0;
    wait_cycles(4);
    cut = packets_cut;
    reset_block(1'b1, 8);
    ready_percent = 100;
    if (packets_cut != cut + 1) begin
      fail("bench did not cut a result packet with the reset");
    end
    after_reset(1'b0);
    first = outcomes.size();
    send_local(7);
    send_local(8);
    drain(first + 2, "reset: after a reset in a result packet");
    expect_counters(2, 2, dropped_base, "reset: last points");

    // The kernel table keeps its contents through every reset
    for (int slot = 0; slot < KERNELS; slot += 9) begin
      expect_kernel(slot, kernel_table[slot], "kernel table after four resets");
    end

    // A fresh upstream word in every cycle meets the reset edge in both aclk phases. res_in_ready
    // must be low from L on, so that no word is taken at L+1, and the hop hands a word east at R+1.
    upstream_percent = 100;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(24 + i);
      reset_block(1'b0);
      if (!reset_edge_offered) begin
        fail("bench offered no upstream word at L+1");
      end
      expect_stop_ports(1'b0, $sformatf("upstream words through a reset with L %s aclk edges",
                                        reset_low_aclk ? string'("on") : string'("between")));
    end
    upstream_percent = 0;

    // A STATUS read presented during the reset and held, with E on an aclk edge and between them
    for (int phase = 0; phase < 2; phase++) begin
      axi_slot();
      low = cycle + 3 + phase;
      requests_before = read_accepts;
      request_across_reset(1'b0, REG_STATUS, 32'd0, low + 6 + phase, low, accept);
      opened = low + RESET_CYCLES + (phase == 0 ? 8 : 7);
      side = phase == 0 ? "on" : "between";
      if (accept != opened) begin
        fail($sformatf("STATUS read held through the reset accepted at E+%0d, expected E+%0d (E %s aclk edges)",
                       accept - low - RESET_CYCLES, opened - low - RESET_CYCLES, side));
      end
      if (read_accepts - requests_before != 1) begin
        fail($sformatf("%0d reads accepted for one held STATUS read", read_accepts - requests_before));
      end
      expect_reset_word("reset with a STATUS read held");
    end
    after_reset(1'b0);
  endtask

  // Test reset_axi

  int sweep_offset = 0;

  task automatic sweep_reset();
    repeat (sweep_offset + 2) @(negedge clk);
    reset_block(1'b1, sweep_offset % case_points);
  endtask

  task automatic test_reset_axi();
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] staged_half;
    logic [31:0] data;
    int staged_slot;
    int normal_reads;
    int test_reads;
    int span;
    int point;
    int slot;
    int first;
    int old_count;
    int new_count;
    string pattern;
    bit ok;

    // Requests at the stop edge R, four of each kind with L between aclk edges and one with L on an
    // aclk edge. They come first, so that a reset of the clk logic at R fails here rather than in
    // the sweeps below.
    pattern = "";
    for (int trial = 0; trial < 4; trial++) begin
      request_at_stop_edge(1'b1, 1'b0, trial, pattern);
      request_at_stop_edge(1'b0, 1'b0, trial, pattern);
    end
    $display("reset_axi: writes from L-1 and reads from L+1, L between aclk edges (R = L+1), accepted at:%s",
             pattern);
    pattern = "";
    request_at_stop_edge(1'b1, 1'b1, 0, pattern);
    request_at_stop_edge(1'b0, 1'b1, 0, pattern);
    $display("reset_axi: a write from L-2 and a read from L, L on an aclk edge (R = L), accepted at:%s", pattern);

    // Responses left untaken through a reset
    for (int kind = 0; kind < 4; kind++) begin
      response_through_reset(kind < 2, kind % 2 == 1);
    end
    $display("reset_axi: %0d untaken responses withdrawn at R+6", responses_withdrawn);

    // Length of one write as seen on the port, valid to response
    reg_write(REG_KERNEL + 12'(8 * 3 + 4), kernel_table[3][63:32]);
    span = b_edge - write_first_edge;
    $display("reset_axi: a write takes %0d cycles, sweeping %0d reset positions", span, span + 1);

    old_count = 0;
    new_count = 0;
    pattern = "";
    for (sweep_offset = 0; sweep_offset <= span; sweep_offset++) begin
      point = sweep_offset % case_points;
      slot = point_kernel(point);
      old_word = kernel_table[slot];
      new_word = other_kernel(slot);
      reg_write(REG_KERNEL + 12'(8 * slot), new_word[31:0]);
      axi_slot();
      fork
        axi_write(REG_KERNEL + 12'(8 * slot + 4), new_word[63:32], ok);
        sweep_reset();
      join
      after_reset(1'b0);

      // The table holds the old or the new word, never a mix
      read_kernel(slot, word);
      if (word === old_word) begin
        old_count++;
        pattern = {pattern, "o"};
      end else if (word === new_word) begin
        new_count++;
        pattern = {pattern, "n"};
      end else begin
        fail($sformatf("reset %0d cycles into a kernel write left %016h (old %016h, new %016h)", sweep_offset,
                       word, old_word, new_word));
      end
      write_kernel(slot, old_word);
      first = outcomes.size();
      send_local(point);
      drain(first + 1, $sformatf("reset_axi: point after the reset at offset %0d", sweep_offset));
    end
    $display("reset_axi: old (o) or new (n) kernel word after a reset at offsets 0 to %0d: %s", span, pattern);
    if (old_count == 0 || new_count == 0) begin
      fail("the reset sweep did not straddle the kernel commit");
    end

    // A committed kernel and a staged low half of another meet a reset. The table keeps the
    // committed word and never takes the staged half. The second round makes one table access more
    // before the reset.
    for (int round = 0; round < 2; round++) begin
      slot = 10 + round;
      staged_slot = 20 + round;
      new_word = other_kernel(slot);
      staged_half = ~kernel_table[staged_slot][31:0];
      if (staged_half == new_word[31:0]) staged_half = staged_half ^ 32'h1;
      if (round == 1) begin
        reg_read(REG_KERNEL + 12'(8 * slot), data);
      end
      write_kernel(slot, new_word);
      reg_write(REG_KERNEL + 12'(8 * staged_slot), staged_half);
      reset_block(1'b0);
      after_reset(1'b0);
      expect_kernel(slot, new_word, $sformatf("kernel committed before reset %0d", round));
      expect_kernel(staged_slot, kernel_table[staged_slot], $sformatf("kernel staged before reset %0d", round));
      write_kernel(slot, kernel_table[slot]);
    end

    // In test mode the clock select passes clk to the aclk tree, so the slave answers reads twice
    // as often. scan_mode changes only while rst_n is low.
    read_rate(normal_reads);
    reset_in_mode(1'b1);
    wait_cycles(16);
    read_rate(test_reads);
    reset_in_mode(1'b0);
    after_reset(1'b0);
    $display("reset_axi: %0d reads in %0d cycles, %0d in test mode", normal_reads, RATE_CYCLES, test_reads);
    if (test_reads < 2 * normal_reads - 2 || test_reads > 2 * normal_reads + 2) begin
      fail($sformatf("%0d reads in test mode against %0d, so clk does not reach the aclk tree", test_reads,
                     normal_reads));
    end
    first = outcomes.size();
    send_local(0);
    drain(first + 1, "reset_axi: point after test mode");

    // Each kind of request against the reset edge, then a reset that leaves the registers clear
    for (int kind = 0; kind < 4; kind++) begin
      requests_against_reset(kind);
    end
    reset_block(1'b0);
    after_reset(1'b0);
  endtask

  // A request first valid at aclk edge P against a reset from L = P + lead, for lead -4 to 9. A
  // request cut by the reset is answered, a cut commit leaves the old or the new word, and a cut
  // table read returns its word or zero. Commits write the inverted word, so that old and new
  // differ in both halves.
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_COMMIT = 2;
  localparam int REQUEST_TABLE_READ = 3;

  function automatic string from_low(input int edge_index, input int low_edge);
    return edge_index >= low_edge ? $sformatf("L+%0d", edge_index - low_edge) : $sformatf("L-%0d", low_edge - edge_index);
  endfunction

  // One accept and one response on the request's channel since the counts in the bases, none on the other
  task automatic expect_answered(input bit write, input int write_base[2], input int read_base[2], input string what);
    if (write_accepts - write_base[0] != int'(write) || write_responses - write_base[1] != int'(write)
        || read_accepts - read_base[0] != int'(!write) || read_responses - read_base[1] != int'(!write)) begin
      fail($sformatf("%s: %0d writes accepted and %0d answered, %0d reads accepted and %0d answered", what,
                     write_accepts - write_base[0], write_responses - write_base[1], read_accepts - read_base[0],
                     read_responses - read_base[1]));
    end
  endtask

  task automatic requests_against_reset(input int kind);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] expected;
    logic [11:0] address;
    logic [31:0] data;
    int write_base[2];
    int read_base[2];
    int slot;
    int present;
    int accept;
    int response;
    bit write;
    bit answered;
    bit taken_before;
    bit cut;
    bit early;
    bit stray;
    string name;
    string what;
    string outcome;
    string pattern;

    name = kind == REQUEST_WRITE ? "THRESHOLD write" : kind == REQUEST_READ ? "STATUS read" :
           kind == REQUEST_COMMIT ? "kernel commit" : "kernel read";
    write = kind == REQUEST_WRITE || kind == REQUEST_COMMIT;
    pattern = "";
    for (int lead = 9; lead >= -4; lead--) begin
      slot = 60 + 16 * (kind - REQUEST_COMMIT) + lead + 4;
      old_word = kernel_table[slot];
      new_word = ~old_word;
      expected = 32'd0;
      case (kind)
        REQUEST_WRITE: begin
          address = REG_THRESHOLD;
          data = 32'h0000_1000 + 32'(lead + 4);
        end
        REQUEST_READ: begin
          address = REG_STATUS;
          data = 32'd0;
        end
        REQUEST_COMMIT: begin
          reg_write(REG_KERNEL + 12'(8 * slot), new_word[31:0]);
          address = REG_KERNEL + 12'(8 * slot + 4);
          data = new_word[63:32];
        end
        default: begin
          address = REG_KERNEL + 12'(8 * slot + 4 * (lead & 1));
          data = 32'd0;
          expected = lead & 1 ? old_word[63:32] : old_word[31:0];
        end
      endcase
      write_base = '{write_accepts, write_responses};
      read_base = '{read_accepts, read_responses};
      axi_slot();
      present = cycle + 13;
      request_across_reset(write, address, data, present, present + lead, accept);
      what = $sformatf("%s presented at %s and accepted at %s", name, from_low(present, present + lead),
                       from_low(accept, present + lead));

      expect_answered(write, write_base, read_base, what);

      // A cut request was accepted by R and not answered before it. It must be answered at R, so its
      // response is taken one aclk cycle later.
      answered = write ? write_responses != write_base[1] : read_responses != read_base[1];
      response = write ? b_edge : r_edge;
      taken_before = accept >= 0 && accept <= reset_stop_edge;
      early = answered && response <= reset_stop_edge;
      cut = taken_before && !early;
      stray = accept > reset_stop_edge && accept < reset_open_edge;
      if (cut && answered && response != reset_stop_edge + 2) begin
        fail($sformatf("%s: response taken at %s, not at %s", what, from_low(response, present + lead),
                       from_low(reset_stop_edge + 2, present + lead)));
      end
      outcome = answered ? "" : "-";

      // The checker has failed an accept between the stop and open edges, which leaves nothing to expect
      case (stray ? -1 : kind)
        REQUEST_WRITE: begin
          expect_reg(REG_THRESHOLD, taken_before ? 32'd0 : data, 32'hFFFF, {what, ", THRESHOLD after the reset"});
        end
        REQUEST_COMMIT: begin
          read_kernel(slot, word);
          outcome = {outcome, word === old_word ? "o" : word === new_word ? "n" : "x"};
          if (early ? word !== new_word : cut ? word !== old_word && word !== new_word : word[63:32] !== new_word[63:32]) begin
            fail($sformatf("%s: kernel %0d reads %016h (old %016h, new %016h)", what, slot, word, old_word, new_word));
          end
          write_kernel(slot, old_word);
        end
        REQUEST_TABLE_READ: begin
          if (answered) begin
            outcome = r_data === expected ? "w" : r_data === 32'd0 ? "z" : "x";
          end
          if (answered && cut && r_data !== expected && r_data !== 32'd0) begin
            fail($sformatf("%s: read returned %08h, expected %08h or zero", what, r_data, expected));
          end else if (answered && !cut && r_data !== expected) begin
            fail($sformatf("%s: read returned %08h, expected %08h", what, r_data, expected));
          end
        end
        default: ;
      endcase
      expect_reset_word(what);
      what = from_low(accept, present + lead);
      pattern = {pattern, " ", what.substr(1, what.len() - 1), outcome};
    end
    $display("reset_axi: %s presented from L-9 to L+4, accepted at:%s", name, pattern);
  endtask

  // The chain ports show the clk logic running at R and in reset from R+1: a beat to forward that
  // is sampled at R leaves on hist_out, a word that upstream handed over by R-1 is handed over east
  // at R+1, and both valids are low after R+1
  task automatic expect_stop_ports(input bit hist, input string what);
    if (hist) begin
      if (!stop_hist_forward) begin
        fail($sformatf("%s: bench sampled no beat to forward at R", what));
      end else if (stop_hist_valid !== 1'b1) begin
        fail($sformatf("%s: hist_out_valid low after R, so the clk logic was in reset at R", what));
      end
      if (entry_hist_valid !== 1'b0) begin
        fail($sformatf("%s: hist_out_valid high after R+1, so the clk logic was not in reset at R+1", what));
      end
    end
    if (stop_res_words == 0) begin
      fail($sformatf("%s: bench left no upstream word in the hop at R", what));
    end else if (stop_res_valid !== 1'b1) begin
      fail($sformatf("%s: res_out_valid low after R with %0d upstream words in the hop, so the clk logic %s",
                     what, stop_res_words, "was in reset at R"));
    end
    if (entry_res_valid !== 1'b0) begin
      fail($sformatf("%s: res_out_valid high after R+1, so the clk logic was not in reset at R+1", what));
    end
  endtask

  // A THRESHOLD write or a STATUS read that meets the slave's ready at R. With L between aclk edges
  // the write is first valid at L-1, so the slave raises its readies there, and the read is first
  // valid at R = L+1 with arready up since L-1. With L on an aclk edge they are first valid at L-2
  // and at R = L. Each is taken at R and answered there. A request not yet offered at R would wait
  // for the open edge. A point of another instance and a word from upstream in every cycle run
  // through the reset, so that the chain ports show where the clk logic entered reset.
  task automatic request_at_stop_edge(input bit write, input bit on_edge, input int trial, inout string pattern);
    logic [11:0] address;
    logic [31:0] data;
    int write_base[2];
    int read_base[2];
    int low;
    int stop;
    int opened;
    int present;
    int accept;
    int expected;
    int response;
    int send;
    bit answered;
    bit raise_early;
    string name;
    string what;

    name = write ? "THRESHOLD write" : "STATUS read";
    address = write ? REG_THRESHOLD : REG_STATUS;
    data = write ? 32'h0000_2000 + 32'(trial) : 32'd0;
    raise_early = trial % 2 == 1;
    write_base = '{write_accepts, write_responses};
    read_base = '{read_accepts, read_responses};
    upstream_percent = 100;
    wait_cycles(8);
    axi_slot();
    low = on_edge ? cycle + 13 : cycle + 14;
    stop = on_edge ? low : low + 1;
    opened = low + RESET_CYCLES + (on_edge ? 8 : 7);
    present = write ? (on_edge ? low - 2 : low - 1) : (on_edge ? low : low + 1);

    // A write's readies rise one aclk cycle after its valids
    expected = present <= stop - (write ? 2 : 0) ? stop : opened;
    queue_idle_until(low - 8);
    send_other_instance(random_below(case_points), other_destination());
    send = send_count - 1;
    request_across_reset(write, address, data, present, low, accept, raise_early);
    upstream_percent = 0;
    what = $sformatf("%s %0d, first valid at %s with L %s", name, trial, from_low(present, low),
                     on_edge ? string'("on an aclk edge") : string'("between aclk edges"));
    if (send_header_edge[send] != low - 8) begin
      fail($sformatf("%s: bench placed the passing point's header at %s, not at L-8", what,
                     from_low(send_header_edge[send], low)));
    end

    // The accept edge, then one response for the one accept, given at R when taken at R
    if (accept > stop && accept < opened) begin
      fail($sformatf("%s: accepted at %s, after R and before the reset ends", what, from_low(accept, low)));
    end else if (accept != expected) begin
      fail($sformatf("%s: accepted at %s (E+%0d), expected %s", what, from_low(accept, low),
                     accept - low - RESET_CYCLES, from_low(expected, low)));
    end
    expect_answered(write, write_base, read_base, what);
    answered = write ? write_responses != write_base[1] : read_responses != read_base[1];
    response = write ? b_edge : r_edge;
    if (accept == stop && answered && response != stop + 2) begin
      fail($sformatf("%s: response taken at %s, expected R+2 = %s", what, from_low(response, low),
                     from_low(stop + 2, low)));
    end
    expect_stop_ports(1'b1, what);
    wait_upstream_drained();
    wait_hist_drained();
    if (write) begin
      expect_reg(REG_THRESHOLD, accept <= stop ? 32'd0 : data, 32'hFFFF, {what, ", THRESHOLD after the reset"});
    end
    expect_reset_word(what);
    pattern = {pattern, " ", from_low(accept, low)};
  endtask

  // A THRESHOLD write or a STATUS read taken at R whose response the master leaves untaken. The
  // response is given at R, stays up at R+2 and R+4 and is withdrawn at R+6.
  task automatic response_through_reset(input bit write, input bit on_edge);
    int responses;
    int withdrawn;
    int low;
    int stop;
    int present;
    int accept;
    string what;

    responses = write ? write_responses : read_responses;
    withdrawn = responses_withdrawn;
    axi_slot();
    low = on_edge ? cycle + 13 : cycle + 14;
    stop = on_edge ? low : low + 1;
    present = write ? stop - 2 : stop;
    request_across_reset(write, write ? REG_THRESHOLD : REG_STATUS, 32'h0000_3000, present, low, accept, 1'b0,
                         1'b1);
    what = $sformatf("%s with its response left untaken, L %s", write ? string'("THRESHOLD write") :
                     string'("STATUS read"), on_edge ? string'("on an aclk edge") : string'("between aclk edges"));
    if (accept != stop) begin
      fail($sformatf("%s: accepted at %s, expected R = %s", what, from_low(accept, low), from_low(stop, low)));
    end
    if ((write ? write_responses : read_responses) != responses) begin
      fail($sformatf("%s: response taken with the ready low", what));
    end
    if (responses_withdrawn - withdrawn != 1) begin
      fail($sformatf("%s: %0d responses withdrawn by the aclk reset, expected 1", what,
                     responses_withdrawn - withdrawn));
    end else if (withdraw_edge != stop + 6) begin
      fail($sformatf("%s: response withdrawn at %s, expected R+6 = %s", what, from_low(withdraw_edge, low),
                     from_low(stop + 6, low)));
    end
    if (write) begin
      expect_reg(REG_THRESHOLD, 32'd0, 32'hFFFF, {what, ", THRESHOLD after the reset"});
    end
    expect_reset_word(what);
  endtask

  // Continuous reads of CONFIG, counting the responses. The AXI checker stays off until the next
  // reset, because in test mode the slave no longer runs on the chip's aclk.
  localparam int RATE_CYCLES = 256;

  task automatic read_rate(output int responses);
    bit last_rvalid;
    bit last_arready;
    int waited;
    axi_check_off = 1'b1;
    s_axi_araddr = REG_CONFIG;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    responses = 0;
    last_rvalid = 1'b0;
    repeat (RATE_CYCLES) begin
      @(negedge clk);
      if (s_axi_rvalid && !last_rvalid) begin
        responses++;
        if (s_axi_rdata[3:0] != 4'(case_ntaps) || s_axi_rresp != 2'b00) begin
          fail($sformatf("read of CONFIG returned %08h, response %0d", s_axi_rdata, s_axi_rresp));
        end
      end
      last_rvalid = s_axi_rvalid;
    end

    // arvalid stays up until the slave takes the address, which drops arready
    last_arready = s_axi_arready;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        fail("continuous read never ended");
        break;
      end
      if (last_arready && !s_axi_arready) break;
      last_arready = s_axi_arready;
    end while (1'b1);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(payload_word());
    wait_cycles(16);
    s_axi_rready = axi_response_delay == 0;
  endtask

  // rst_n low for 16 rising edges, with scan_mode set to the given level half way
  task automatic reset_in_mode(input bit mode);
    rst_n = 1'b0;
    reset_count++;
    wait_cycles(RESET_CYCLES / 2);
    scan_mode = mode;
    if (!mode) begin
      axi_check_off = 1'b0;
    end
    wait_cycles(RESET_CYCLES / 2);
    rst_n = 1'b1;
  endtask

  // Test framing

  task automatic send_short(input int point, input int beats, input int dropped, input string what);
    int send;
    int credits_before;
    int started;
    take_credit();
    credits_before = credits;
    queue_point(point_header(point), point, beats, EXPECT_NONE, '0, send);
    wait_hist_drained();
    started = cycle;
    while (credits == credits_before && cycle - started < 64) @(negedge clk);
    if (credits == credits_before) begin
      fail($sformatf("%s: no credit within 64 cycles of the gap", what));
    end
    expect_event(BIT_SHORT, dropped, what);
  endtask

  task automatic send_without_marker(input int point, input logic [2:0] destination, input int dropped,
                                     input string what);
    logic [63:0] header;
    int send;
    int credits_before;
    header = point_header(point);
    header[63:50] = header[63:50] ^ 14'h0100;
    header[49:47] = destination;
    credits_before = credits;
    queue_point(header, point, POINT_BEATS, EXPECT_NONE, '0, send);
    wait_hist_drained();
    wait_cycles(300);
    if (credits != credits_before) begin
      fail($sformatf("%s: a credit came back", what));
    end
    expect_event(BIT_MARKER, dropped, what);
  endtask

  // The interface stores a long point but also names long among the reasons that DROPPED counts,
  // so either count is taken and reported
  task automatic long_counts_as_dropped(inout int dropped);
    logic [31:0] data;
    reg_read(REG_DROPPED, data);
    if (data == 32'(dropped + 1)) begin
      $display("framing: DROPPED counts a long point");
      dropped++;
    end else if (data == 32'(dropped)) begin
      $display("framing: DROPPED does not count a long point");
    end else begin
      fail($sformatf("DROPPED reads %0d after a long point, expected %0d or %0d", data, dropped, dropped + 1));
    end
  endtask

  task automatic test_framing();
    logic [31:0] status;
    int first;
    int send;
    int dropped;
    int forwarded;

    upstream_percent = 20;
    ready_percent = 90;
    dropped = 0;

    // Points of other instances through an idle instance
    forwarded = forwarded_beats;
    send_other_instance(0, other_destination());
    send_other_instance(1, other_destination());
    wait_hist_drained();
    if (forwarded_beats - forwarded != 2 * POINT_BEATS) begin
      fail($sformatf("%0d beats of other instances forwarded, expected %0d", forwarded_beats - forwarded,
                     2 * POINT_BEATS));
    end

    // Short points: the header alone, part of the data, and one beat short
    send_short(0, 1, ++dropped, "header alone");
    send_short(1, 101, ++dropped, "point of 101 beats");
    send_short(2, POINT_BEATS - 1, ++dropped, "point of 256 beats");

    // Headers without the marker, for this ID and for another
    send_without_marker(3, case_source, ++dropped, "marker missing, this ID");
    send_without_marker(4, other_destination(), ++dropped, "marker missing, other ID");

    // A long point is stored and answered as normal
    first = outcomes.size();
    take_credit();
    queue_point(point_header(5), 5, POINT_BEATS + 7, EXPECT_RESULT, '0, send);
    drain(first + 1, "long point");
    long_counts_as_dropped(dropped);
    expect_event(BIT_LONG, dropped, "long point");
    upstream_percent = 20;

    // Four points fill the block and a fifth without a credit overruns. Points of other instances
    // and saturated upstream traffic then pass the busy instance.
    first = outcomes.size();
    for (int point = 6; point < 10; point++) begin
      send_local(point % case_points);
    end
    wait_hist_drained();
    if (credits != 0) begin
      fail("bench expected both fill buffers to be busy");
    end
    queue_point(point_header(10 % case_points), 10 % case_points, POINT_BEATS, EXPECT_NONE, '0, send);
    wait_hist_drained();
    dropped++;
    reg_read(REG_STATUS, status);
    if (!status[BIT_OVERRUN] || status[0]) begin
      fail($sformatf("STATUS reads %08h after a point without a credit", status));
    end
    forwarded = forwarded_beats;
    send_other_instance(1, other_destination());
    send_other_instance(2, other_destination());
    wait_hist_drained();
    if (forwarded_beats - forwarded != 2 * POINT_BEATS) begin
      fail("points of other instances did not pass through the busy instance");
    end
    upstream_percent = 100;
    ready_percent = 100;
    wait_cycles(8);
    alternation_check = 1'b1;
    wait_outcomes(first + 2, 20000, "points under saturated upstream traffic");
    alternation_check = 1'b0;
    if (alternation_words < 10) begin
      fail($sformatf("only %0d local words met saturated upstream traffic", alternation_words));
    end
    upstream_percent = 20;
    ready_percent = 90;
    drain(first + 4, "overrun");
    expect_event(BIT_OVERRUN, dropped, "point without a credit");
    expect_counters(5, 5, dropped, "framing");

    // A fragment after a reset, then a normal point
    send_other_instance(3, other_destination());
    while (hist_pending > 100) @(negedge clk);
    reset_block(1'b1);
    after_reset(1'b0);
    if (fragment_beats == 0) begin
      fail("bench did not make a fragment");
    end
    first = outcomes.size();
    send_local(0);
    drain(first + 1, "point after a fragment");
    expect_counters(1, 1, dropped_base, "after the fragment");
  endtask

  // Test case

  task automatic test_case();
    logic [31:0] status;
    int first;

    upstream_percent = 25;
    ready_percent = 80;
    first = outcomes.size();
    for (int point = 0; point < case_points; point++) begin
      send_local(point);
    end
    reg_read(REG_STATUS, status);
    if (status[0]) begin
      fail("STATUS.idle set while points are in the block");
    end
    drain(first + case_points, {"case ", case_name});
    expect_counters(case_points, case_points, 0, {"case ", case_name});
    expect_reg(REG_STATUS, 32'h1, STICKY_BITS | 32'h1, {"STATUS after case ", case_name});
    expect_pass_cycles({"case ", case_name});
  endtask

  // Test stall

  int stall_points = 5;

  task automatic stall_dispatcher();
    for (int point = 0; point < stall_points; point++) begin
      send_local(point % case_points);
    end
  endtask

  task automatic test_stall();
    int first;
    int started;
    int forwarded;
    bit upstream_blocked;

    upstream_percent = 40;
    first = outcomes.size();
    fork
      stall_dispatcher();
    join_none
    while (packet_fill == 0 && outcomes.size() == first) @(negedge clk);

    // Held for 6,000 cycles in the middle of the first packet
    ready_percent = 0;
    started = cycle;
    upstream_blocked = 1'b0;
    forwarded = forwarded_beats;
    send_other_instance(1, other_destination());
    while (cycle - started < 6000) begin
      @(negedge clk);
      if (res_in_valid && !res_in_ready) upstream_blocked = 1'b1;
    end
    if (!upstream_blocked) begin
      fail("upstream traffic never met a full result hop");
    end
    if (forwarded_beats - forwarded != POINT_BEATS) begin
      fail("a point of another instance did not pass during the stall");
    end

    // Then released, with random back-pressure
    ready_percent = 60;
    wait_outcomes(first + stall_points, 40000, "after the stall");
    ready_percent = 100;
    drain(first + stall_points, "stall");
    expect_counters(stall_points, stall_points, 0, "stall");
  endtask

  // Test idle

  // One trial of three points. a and b spend both credits, and c follows once Coates has finished
  // b, so c has to wait for the corrected buffer that the RL engine holds for a. c's last beat is
  // placed at an offset from a's result header, or just after that header when late is set.
  int trial_packet_delay = 0;

  task automatic wait_trial(input int trial, input int offset, input bit late, output int last_offset,
                            output int credit_offset);
    int first;
    int credit_base;
    int a_send;
    int c_send;
    int c_last;
    first = outcomes.size();
    credit_base = credit_edges.size();
    send_local((3 * trial) % case_points);
    a_send = send_count - 1;
    send_local((3 * trial + 1) % case_points);
    wait_credits(2, 4000, "idle: credits of a and b");
    wait_cycles(100);
    if (late) begin
      wait_outcomes(first + 1, 8000, "idle: packet of a");
      send_local((3 * trial + 2) % case_points);
    end else begin
      send_local((3 * trial + 2) % case_points, EXPECT_RESULT, '0,
                 send_header_edge[a_send] + trial_packet_delay + offset - (POINT_BEATS - 1));
    end
    c_send = send_count - 1;
    drain(first + 3, $sformatf("idle: trial %0d", trial));
    if (outcomes.size() < first + 3 || credit_edges.size() < credit_base + 3) begin
      last_offset = 0;
      credit_offset = 0;
      return;
    end
    if (trial == 0) begin
      trial_packet_delay = outcomes[first].header_edge - send_header_edge[a_send];
    end
    c_last = send_header_edge[c_send] + POINT_BEATS - 1;
    last_offset = c_last - outcomes[first].header_edge;
    credit_offset = credit_edges[credit_base + 2] - outcomes[first].header_edge;
    if (!late && last_offset != offset) begin
      fail($sformatf("bench placed c's last beat at %0d, not %0d, from a's packet", last_offset, offset));
    end
  endtask

  task automatic test_idle();
    logic [31:0] status;
    int last_offset;
    int credit_offset;
    int after_release;
    int after_last;
    int boundary;
    int expected;
    int trials;
    int upstream;
    bit seen_wait;
    bit seen_late;

    // A late c gives its own latency from last beat to credit, an early c the latency from the
    // release of a's buffer to its credit, measured from a's packet
    wait_trial(0, 0, 1'b1, last_offset, credit_offset);
    after_last = credit_offset - last_offset;
    wait_trial(1, -1500, 1'b0, last_offset, credit_offset);
    after_release = credit_offset;
    if (after_release <= last_offset + after_last) begin
      fail($sformatf("an early c did not wait: credit %0d cycles after a's packet, last beat at %0d", credit_offset,
                     last_offset));
    end
    $display("idle: c's credit %0d cycles after its last beat, or %0d after a's packet when it waits", after_last,
             after_release);

    // Swept across the release. c starts when the later of its last beat and the free buffer comes.
    boundary = after_release - after_last;
    seen_wait = 1'b0;
    seen_late = 1'b0;
    trials = 2;
    for (int step = -2; step <= 2; step++) begin
      wait_trial(trials, boundary + step, 1'b0, last_offset, credit_offset);
      trials++;
      expected = last_offset + after_last > after_release ? last_offset + after_last : after_release;
      if (credit_offset != expected) begin
        fail($sformatf("c's last beat %0d cycles from a's packet: credit at %0d, expected %0d", last_offset,
                       credit_offset, expected));
      end
      if (last_offset + after_last < after_release) seen_wait = 1'b1;
      if (last_offset + after_last > after_release) seen_late = 1'b1;
    end
    if (!seen_wait || !seen_late) begin
      fail("the sweep did not straddle the release of the corrected buffer");
    end
    expect_counters(3 * trials, 3 * trials, 0, "idle: after the trials");

    // STATUS.idle with only upstream words passing, one every other cycle, in both phases against
    // the reads
    upstream = upstream_words;
    for (int phase = 0; phase < 2; phase++) begin
      upstream_stream_phase = phase;
      upstream_stream = 1'b1;
      wait_cycles(10);
      for (int read = 0; read < 3; read++) begin
        reg_read(REG_STATUS, status);
        if (status[0]) begin
          fail($sformatf("STATUS.idle set while upstream words pass (phase %0d)", phase));
        end
      end
      upstream_stream = 1'b0;
      wait_upstream_drained();
    end
    if (upstream_words - upstream < 20) begin
      fail($sformatf("only %0d upstream words passed during the STATUS reads", upstream_words - upstream));
    end
    expect_reg(REG_STATUS, 32'h1, STICKY_BITS | 32'h1, "STATUS once the upstream words have left");
  endtask

  // Test axi

  logic [11:0] overlap_write_address;
  logic [31:0] overlap_write_data;
  logic [11:0] overlap_read_address;
  logic [31:0] overlap_read_data;
  bit          overlap_read_ok;
  int          overlap_read_delay;
  int          overlap_write_delay;

  task automatic overlap_write();
    bit ok;
    repeat (overlap_write_delay) axi_slot();
    axi_write(overlap_write_address, overlap_write_data, ok);
    if (!ok) fail("overlapped write did not complete");
  endtask

  task automatic overlap_read();
    repeat (overlap_read_delay) axi_slot();
    axi_read(overlap_read_address, overlap_read_data, overlap_read_ok);
    if (!overlap_read_ok) fail("overlapped read did not complete");
  endtask

  // A write and a read of one register taken at the same aclk edge: the read returns the value
  // from before the write
  task automatic read_during_write(input logic [11:0] address, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input logic [31:0] mask,
                                   input int write_latency, input int read_latency);
    int lead;
    reg_write(address, old_value);
    lead = (write_latency - read_latency) / 2;
    overlap_write_address = address;
    overlap_write_data = new_value;
    overlap_read_address = address;
    overlap_write_delay = lead < 0 ? -lead : 0;
    overlap_read_delay = lead > 0 ? lead : 0;
    axi_slot();
    fork
      overlap_write();
      overlap_read();
    join
    if (aw_edge != ar_edge) begin
      fail($sformatf("bench could not take the write and the read of %03h at one edge (%0d, %0d)", address, aw_edge,
                     ar_edge));
    end else if ((overlap_read_data & mask) !== (old_value & mask)) begin
      fail($sformatf("read during write of %03h returned %08h, expected the old %08h", address, overlap_read_data,
                     old_value));
    end
    expect_reg(address, new_value, mask, "register after read during write");
  endtask

  // A table read taken a given number of aclk cycles after the commit of kernel 40. At the
  // commit's own edge it reads the committed word and gets the old one. Later it reads another
  // word, which must come back whole however long the commit holds the table port.
  localparam int COMMIT_SLOT = 40;

  task automatic read_during_commit(input int delay, input int write_latency, input int read_latency,
                                    output bit overlapped);
    logic [63:0] new_word;
    logic [31:0] expected;
    int read_slot;
    int lag;
    new_word = other_kernel(COMMIT_SLOT);
    read_slot = delay == 0 ? COMMIT_SLOT : COMMIT_SLOT + delay;
    expected = delay % 2 == 0 ? kernel_table[read_slot][63:32] : kernel_table[read_slot][31:0];
    reg_write(REG_KERNEL + 12'(8 * COMMIT_SLOT), new_word[31:0]);
    lag = (write_latency - read_latency) / 2 + delay;
    overlap_write_address = REG_KERNEL + 12'(8 * COMMIT_SLOT + 4);
    overlap_write_data = new_word[63:32];
    overlap_read_address = REG_KERNEL + 12'(8 * read_slot + (delay % 2 == 0 ? 4 : 0));
    overlap_write_delay = lag < 0 ? -lag : 0;
    overlap_read_delay = lag > 0 ? lag : 0;
    axi_slot();
    fork
      overlap_write();
      overlap_read();
    join
    overlapped = ar_edge < b_edge;
    if (ar_edge - aw_edge != 2 * delay) begin
      fail($sformatf("bench placed the table read %0d cycles after the commit, not %0d", ar_edge - aw_edge,
                     2 * delay));
    end else if (overlap_read_ok && overlap_read_data !== expected) begin
      fail($sformatf("read of kernel %0d %0d aclk cycles after a commit returned %08h, expected %08h", read_slot,
                     delay, overlap_read_data, expected));
    end
    expect_kernel(COMMIT_SLOT, new_word, "kernel after a commit met by a table read");
    write_kernel(COMMIT_SLOT, kernel_table[COMMIT_SLOT]);
  endtask

  // One short point whose gap meets a write-1-to-clear of STATUS.short at a given offset
  task automatic w1c_probe_body(input int offset, input int write_latency, output bit stays);
    logic [31:0] status;
    int handshake;
    int gap;
    int header;
    int slots;
    int send;
    bit ok;
    take_credit();
    axi_slot();
    slots = 24;
    handshake = cycle + 1 + 2 * slots + write_latency;
    gap = handshake - offset;
    header = gap - 8;
    queue_idle_until(header);
    queue_point(point_header(0), 0, 8, EXPECT_NONE, '0, send);
    repeat (slots - 1) axi_slot();
    axi_write(REG_STATUS, 32'h1 << BIT_SHORT, ok);
    wait_cycles(40);
    if (!ok || w_edge != handshake || send_header_edge[send] != header) begin
      fail($sformatf("bench misplaced the write-1-to-clear probe (%0d for %0d, %0d for %0d)", w_edge, handshake,
                     send_header_edge[send], header));
    end
    wait_credits(1, 200, "short point of the write-1-to-clear probe");
    reg_read(REG_STATUS, status);
    stays = status[BIT_SHORT];
    reg_write(REG_STATUS, STICKY_BITS);
  endtask

  // One point whose kernel slot is committed at a given offset from its header
  logic [63:0]      kernel_old;
  logic [63:0]      kernel_new;
  logic [4:0][31:0] result_new;
  int               kernel_slot;
  int               kernel_point;

  task automatic kernel_probe_body(input int offset, input int write_latency, output int choice);
    int handshake;
    int header;
    int slots;
    int first;
    int send;
    bit ok;
    write_kernel(kernel_slot, kernel_old);
    reg_write(REG_KERNEL + 12'(8 * kernel_slot), kernel_new[31:0]);
    first = outcomes.size();
    axi_slot();
    slots = (offset + 16) / 2 + 4;
    handshake = cycle + 1 + 2 * slots + write_latency;
    header = handshake - offset;
    send_local(kernel_point, EXPECT_EITHER, result_new, header);
    send = send_count - 1;
    repeat (slots - 1) axi_slot();
    axi_write(REG_KERNEL + 12'(8 * kernel_slot + 4), kernel_new[63:32], ok);
    if (!ok || w_edge != handshake || send_header_edge[send] != header) begin
      fail($sformatf("bench misplaced the kernel commit (%0d for %0d, header %0d for %0d)", w_edge, handshake,
                     send_header_edge[send], header));
    end
    expect_kernel(kernel_slot, kernel_new, "read after a commit during a point");
    drain_body(first + 1, $sformatf("kernel commit %0d cycles after the header", offset));
    choice = outcomes[first].choice;
  endtask

  task automatic test_axi();
    logic [31:0] data;
    int write_latency;
    int read_latency;
    int first;
    int credit_offset;
    int low;
    int high;
    int middle;
    int choice;
    int boundary;
    int overlaps;
    bit overlapped;
    bit stays;
    bit seen_set;
    bit seen_clear;
    bit ok;

    axi_response_delay = 2;

    // The kernel window reads the table back
    for (int slot = 0; slot < KERNELS; slot++) begin
      expect_kernel(slot, kernel_table[slot], "kernel table after loading");
    end

    // Unmapped addresses and read-only registers ignore writes
    reg_write(12'h024, 32'hFFFF_FFFF);
    reg_write(12'h3FC, 32'hFFFF_FFFF);
    reg_write(12'h800, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    expect_reg(12'h024, 32'd0, 32'hFFFF_FFFF, "unmapped 024");
    expect_reg(12'h3FC, 32'd0, 32'hFFFF_FFFF, "unmapped 3FC");
    expect_reg(12'h800, 32'd0, 32'hFFFF_FFFF, "unmapped 800");
    expect_reg(12'hFFC, 32'd0, 32'hFFFF_FFFF, "unmapped FFC");
    expect_kernel(0, kernel_table[0], "kernel 0 after writes to unmapped addresses");
    expect_kernel(KERNELS - 1, kernel_table[KERNELS - 1], "kernel 127 after writes to unmapped addresses");
    reg_write(REG_POINTS_IN, 32'hFFFF_FFFF);
    reg_write(REG_POINTS_OUT, 32'hFFFF_FFFF);
    reg_write(REG_DROPPED, 32'hFFFF_FFFF);
    reg_write(REG_PASS_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_CONFIG, 32'h0000_0000);
    expect_counters(0, 0, 0, "read-only counters after writes");
    expect_reg(REG_PASS_CYCLES, 32'd0, 32'hFF, "PASS_CYCLES after a write");
    expect_reg(REG_CONFIG, 32'(case_ntaps), 32'hF, "CONFIG after a write");
    reg_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h1, STICKY_BITS | 32'h1, "STATUS after writing zero");
    expect_reg(REG_ID, 32'(case_id), 32'h7, "ID after writes elsewhere");
    expect_reg(REG_THRESHOLD, {16'd0, case_threshold}, 32'hFFFF, "THRESHOLD after writes elsewhere");

    // Byte strobes and address bits 1:0 are ignored
    axi_write(REG_THRESHOLD, 32'h0000_1234, ok, 4'b0000);
    expect_reg(REG_THRESHOLD, 32'h1234, 32'hFFFF, "THRESHOLD written with no strobes");
    reg_write(REG_THRESHOLD | 12'h3, 32'h0000_4321);
    expect_reg(REG_THRESHOLD | 12'h1, 32'h4321, 32'hFFFF, "THRESHOLD through address bits 1:0");

    // The address alone is not taken
    axi_write(REG_THRESHOLD, {16'd0, case_threshold}, ok, 4'hF, 4);
    if (!ok || aw_edge - write_first_edge < 8) begin
      fail("write address taken before its data");
    end
    expect_reg(REG_THRESHOLD, {16'd0, case_threshold}, 32'hFFFF, "THRESHOLD after a late data beat");

    // Handshake latencies of an idle slave, then reads during writes
    axi_response_delay = 0;
    reg_write(REG_THRESHOLD, {16'd0, case_threshold});
    write_latency = w_edge - write_first_edge;
    reg_read(REG_THRESHOLD, data);
    read_latency = ar_edge - read_first_edge;
    read_during_write(REG_THRESHOLD, 32'h0000_0F0F, 32'h0000_F0F0, 32'hFFFF, write_latency, read_latency);
    read_during_write(REG_ID, 32'h0000_0002, 32'h0000_0005, 32'h7, write_latency, read_latency);
    read_during_write(REG_CTRL, 32'h0000_0000, 32'h0000_0001, 32'h1, write_latency, read_latency);
    configure();

    // Table reads against a kernel commit that holds the table port
    overlaps = 0;
    for (int delay = 0; delay <= 6; delay++) begin
      read_during_commit(delay, write_latency, read_latency, overlapped);
      if (overlapped) overlaps++;
    end
    $display("axi: %0d of 7 table reads were taken while a commit was open", overlaps);
    if (overlaps < 3) begin
      fail("the table reads did not meet the commit");
    end

    // Write-1-to-clear against the event of a short point, in steps of one cycle. The bit stays set
    // when the clear comes first or in the same cycle, so the bits read 1 and then 0.
    seen_set = 1'b0;
    seen_clear = 1'b0;
    boundary = 99;
    for (int offset = -16; offset <= 16; offset++) begin
      w1c_probe(offset, write_latency, stays);
      if (stays) begin
        seen_set = 1'b1;
        if (seen_clear) begin
          fail($sformatf("STATUS.short set again with the clear %0d cycles after the event", offset));
        end
      end else if (!seen_clear) begin
        seen_clear = 1'b1;
        boundary = offset;
      end
    end
    if (!seen_set || !seen_clear) begin
      fail("write-1-to-clear sweep did not straddle the event");
    end
    $display("axi: STATUS.short is cleared from a write %0d cycles after the gap on", boundary);
    expect_reg(REG_DROPPED, 32'd33, 32'hFFFF_FFFF, "DROPPED after 33 short points");

    // Kernel commit against the kernel fetch
    kernel_point = 0;
    kernel_slot = point_kernel(kernel_point);
    kernel_old = kernel_table[kernel_slot];
    kernel_new = other_kernel(kernel_slot);

    first = outcomes.size();
    send_local(kernel_point);
    drain(first + 1, "kernel point with the old kernel");
    credit_offset = credit_edges[credit_edges.size() - 1] - send_header_edge[outcomes[first].send];
    first = outcomes.size();
    write_kernel(kernel_slot, kernel_new);
    send_local(kernel_point, EXPECT_CAPTURE);
    drain(first + 1, "kernel point with the new kernel");
    result_new = outcomes[first].words;
    if (result_new == point_result(kernel_point)) begin
      fail("the two kernels give the same result, so the commit probes cannot tell them apart");
    end
    $display("axi: the point's credit leaves %0d cycles after its header", credit_offset);

    low = credit_offset - 16;
    high = credit_offset + 48;
    kernel_probe(low, write_latency, choice);
    if (choice != 1) fail($sformatf("a commit %0d cycles after the header did not reach the point", low));
    kernel_probe(high, write_latency, choice);
    if (choice != 0) fail($sformatf("a commit %0d cycles after the header reached the point", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      kernel_probe(middle, write_latency, choice);
      if (choice == 1) begin
        low = middle;
      end else if (choice == 0) begin
        high = middle;
      end else begin
        break;
      end
    end
    $display("axi: a commit %0d cycles after the header misses the point, %0d cycles reaches it", high, low);

    // Back to the file's table, one last point
    write_kernel(kernel_slot, kernel_old);
    first = outcomes.size();
    send_local(1 % case_points);
    drain(first + 1, "axi: last point");
    expect_counters(outcomes.size(), outcomes.size(), 33, "axi");
  endtask

  // Procedure server. The long steps that the tests repeat run in this one process. The simulator
  // inlines every task call, and with each step expanded at every call the bench took many minutes
  // to compile.

  localparam int PROCEDURE_DRAIN = 1;
  localparam int PROCEDURE_AFTER_RESET = 2;
  localparam int PROCEDURE_W1C_PROBE = 3;
  localparam int PROCEDURE_KERNEL_PROBE = 4;

  int    procedure = 0;
  int    procedure_first;
  int    procedure_second;
  int    procedure_result;
  string procedure_text;

  task automatic run_procedure(input int command, input int first, input int second, input string text);
    while (procedure != 0) @(negedge clk);
    procedure_first = first;
    procedure_second = second;
    procedure_text = text;
    procedure = command;
    while (procedure != 0) @(negedge clk);
  endtask

  initial begin
    bit stays;
    forever begin
      while (procedure == 0) @(negedge clk);
      case (procedure)
        PROCEDURE_DRAIN: drain_body(procedure_first, procedure_text);
        PROCEDURE_AFTER_RESET: after_reset_body(procedure_first != 0, procedure_second);
        PROCEDURE_W1C_PROBE: begin
          w1c_probe_body(procedure_first, procedure_second, stays);
          procedure_result = int'(stays);
        end
        PROCEDURE_KERNEL_PROBE: kernel_probe_body(procedure_first, procedure_second, procedure_result);
        default: fail($sformatf("unknown procedure %0d", procedure));
      endcase
      procedure = 0;
    end
  end

  // Every point answered, both chains empty, every credit home
  task automatic drain(input int packets, input string what);
    run_procedure(PROCEDURE_DRAIN, packets, 0, what);
  endtask

  task automatic after_reset(input bit load_all, input int restore_slot = -1);
    run_procedure(PROCEDURE_AFTER_RESET, int'(load_all), restore_slot, "");
  endtask

  task automatic w1c_probe(input int offset, input int write_latency, output bit stays);
    run_procedure(PROCEDURE_W1C_PROBE, offset, write_latency, "");
    stays = procedure_result != 0;
  endtask

  task automatic kernel_probe(input int offset, input int write_latency, output int choice);
    run_procedure(PROCEDURE_KERNEL_PROBE, offset, write_latency, "");
    choice = procedure_result;
  endtask

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    keep_going = $test$plusargs("keep_going");
    cycle_limit = 200000;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);

    fork
      clock();
    join_none

    if (!(test_name inside {"workload", "reset", "reset_axi", "framing", "case", "stall", "axi", "idle"})) begin
      fail({"unknown test ", test_name});
      $fatal(1, "unknown test");
    end
    load_case();
    hist_idle_random = test_name != "workload";
    bring_up(test_name == "reset" ? 0 : -1);
    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "reset_axi": test_reset_axi();
      "framing": test_framing();
      "case": test_case();
      "stall": test_stall();
      "idle": test_idle();
      default: test_axi();
    endcase

    wait_cycles(20);
    if (expected_packets.size() != 0) begin
      fail($sformatf("%0d result packets never arrived", expected_packets.size()));
    end
    if (reset_word_due) begin
      fail("no reset word on res_out after the last reset");
    end
    $display("%s: %0d cycles, %0d result packets, %0d upstream words, %0d credit words, %0d reset words of %0d resets",
             test_name, cycle, outcomes.size(), upstream_words, credit_edges.size(), reset_words, reset_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // The period comes from +period_ns, so the delay is only known at run time. The bench carries no
  // timescale, like the RTL, and states its delays in ns.
  task automatic clock();
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  endtask

endmodule
