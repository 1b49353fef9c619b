// The AXI4-Lite slave runs on aclk and serves the registers and the kernel window, one write and
// one read at a time. Register accesses answer at once. A table access is passed to the clk-side
// port as a toggle request whose fields stay in aclk flops until the acknowledge toggle returns,
// and only then is the response given. aclk is clk / 2 and synchronous, and we time the paths
// between the domains instead of synchronizing them. At the first aclk edge of a reset, the edge at
// which the core reset register takes it, the slave stops accepting and answers every request that is
// still open, because the clk side that would finish it is in reset from the next clk edge.
module tench_axi #(
  parameter int NTAPS = 8
) (
  input  logic        aclk,
  input  logic        arst,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        cfg_enable,
  output logic [2:0]  cfg_id,
  output logic [15:0] cfg_threshold,

  input  logic        event_accepted,
  input  logic        event_done,
  input  logic        err_short,
  input  logic        err_overrun,
  input  logic        err_marker,
  input  logic        err_fragment,
  input  logic        err_long,
  input  logic        idle,
  input  logic [7:0]  pass_cycles,

  input  logic        kern_fetch,
  input  logic [6:0]  kern_fetch_addr,
  output logic        kern_ce,
  output logic        kern_we,
  output logic [6:0]  kern_addr,
  output logic [63:0] kern_wdata,
  input  logic [63:0] kern_rdata
);

  // Register offsets, as word indices
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_ID = 4'd1;
  localparam logic [3:0] REG_THRESHOLD = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_POINTS_IN = 4'd4;
  localparam logic [3:0] REG_POINTS_OUT = 4'd5;
  localparam logic [3:0] REG_DROPPED = 4'd6;
  localparam logic [3:0] REG_PASS_CYCLES = 4'd7;
  localparam logic [3:0] REG_CONFIG = 4'd8;

  // Byte strobes and the byte offset are ignored
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_wstrb, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Every response is OKAY
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Reset stop
  // rst_n is sampled here directly, so the slave stops at the first aclk edge of a reset, with the core
  // reset register, and not when arst arrives four clk cycles later. rst and arst keep it stopped until
  // arst ends.
  logic stop;

  assign stop = ~rst_n | rst | arst;

  // Table request channel
  logic        request_toggle;
  logic        request_write;
  logic        request_busy;
  logic [6:0]  request_addr;
  logic [63:0] request_data;
  logic        ack_toggle;
  logic [63:0] ack_word;
  logic        request_done;
  logic        commit_done;
  logic        table_read_done;

  // rst clears the acknowledge toggle a few clk cycles before arst reaches this side, so
  // completion is held off while rst is high to avoid a false response.
  assign request_done = request_busy & (ack_toggle == request_toggle) & ~rst;
  assign commit_done = request_done & request_write;
  assign table_read_done = request_done & ~request_write;

  // Write address decode
  logic       write_ready;
  logic       write_fire;
  logic       write_register;
  logic [3:0] write_index;
  logic       write_stage;
  logic       write_commit;

  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_register = write_fire & (s_axi_awaddr[11:6] == 6'd0);
  assign write_index = s_axi_awaddr[5:2];
  assign write_stage = write_fire & (s_axi_awaddr[11:10] == 2'b01) & ~s_axi_awaddr[2];
  assign write_commit = write_fire & (s_axi_awaddr[11:10] == 2'b01) & s_axi_awaddr[2];

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // Configuration registers
  always_ff @(posedge aclk) begin
    if (arst) begin
      cfg_enable <= 1'b0;
      cfg_id <= 3'd0;
      cfg_threshold <= 16'd0;
    end else if (write_register) begin
      case (write_index)
        REG_CTRL: cfg_enable <= s_axi_wdata[0];
        REG_ID: cfg_id <= s_axi_wdata[2:0];
        REG_THRESHOLD: cfg_threshold <= s_axi_wdata[15:0];
        default: ;
      endcase
    end
  end

  // STATUS clear request
  logic       clear_toggle;
  logic [4:0] clear_mask;

  always_ff @(posedge aclk) begin
    if (arst) begin
      clear_toggle <= 1'b0;
    end else if (write_register && (write_index == REG_STATUS)) begin
      clear_toggle <= ~clear_toggle;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_register && (write_index == REG_STATUS)) begin
      clear_mask <= s_axi_wdata[12:8];
    end
  end

  // Kernel staging and commit fields
  // These stay put while a commit is open, because no other write is accepted before its
  // response.
  logic [31:0] staging;
  logic [31:0] commit_high;
  logic [6:0]  commit_addr;
  logic        commit_wait;

  always_ff @(posedge aclk) begin
    if (write_stage) begin
      staging <= s_axi_wdata;
    end
    if (write_commit) begin
      commit_high <= s_axi_wdata;
      commit_addr <= s_axi_awaddr[9:3];
    end
  end

  // Write handshake and response
  // A commit that a reset cuts is answered at once. The table word is then either the old or the
  // new one, since the port writes all 64 bits in one access or not at all.
  logic commit_cut;

  assign commit_cut = stop & ~commit_done & (commit_wait | write_commit);

  always_ff @(posedge aclk) begin
    if (arst) begin
      write_ready <= 1'b0;
      commit_wait <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= ~stop & ~write_ready & s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid & ~commit_wait;
      if (write_commit && !stop) begin
        commit_wait <= 1'b1;
      end else if (commit_done || stop) begin
        commit_wait <= 1'b0;
      end
      if ((write_fire && !write_commit) || commit_done || commit_cut) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Read address decode
  logic read_fire;
  logic read_table;

  assign read_fire = s_axi_arready & s_axi_arvalid;
  assign read_table = (s_axi_araddr[11:10] == 2'b01);

  // Register read mux
  logic [4:0]  sticky;
  logic [31:0] points_in;
  logic [31:0] points_out;
  logic [31:0] dropped;
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (s_axi_araddr[11:6] == 6'd0) begin
      case (s_axi_araddr[5:2])
        REG_CTRL: register_value = {31'd0, cfg_enable};
        REG_ID: register_value = {29'd0, cfg_id};
        REG_THRESHOLD: register_value = {16'd0, cfg_threshold};
        REG_STATUS: register_value = {19'd0, sticky, 7'd0, idle};
        REG_POINTS_IN: register_value = points_in;
        REG_POINTS_OUT: register_value = points_out;
        REG_DROPPED: register_value = dropped;
        REG_PASS_CYCLES: register_value = {24'd0, pass_cycles};
        REG_CONFIG: register_value = {28'd0, 4'(NTAPS)};
        default: register_value = 32'd0;
      endcase
    end
  end

  // Read handshake and response
  logic [6:0] read_addr;
  logic       read_high;
  logic       read_wait;
  logic       read_wait_next;
  logic       rvalid_next;

  always_ff @(posedge aclk) begin
    if (read_fire && read_table) begin
      read_addr <= s_axi_araddr[9:3];
      read_high <= s_axi_araddr[2];
    end
  end

  // A table read that a reset cuts is answered at once with zero.
  logic read_cut;

  assign read_cut = stop & ~table_read_done & (read_wait | (read_fire & read_table));
  assign read_wait_next = ~stop & ((read_fire & read_table) | (read_wait & ~table_read_done));
  assign rvalid_next = (read_fire & ~read_table) | table_read_done | read_cut | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (arst) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      read_wait <= 1'b0;
    end else begin
      s_axi_arready <= ~stop & ~rvalid_next & ~read_wait_next;
      s_axi_rvalid <= rvalid_next;
      read_wait <= read_wait_next;
      if (read_fire && !read_table) begin
        s_axi_rdata <= register_value;
      end else if (table_read_done) begin
        s_axi_rdata <= read_high ? ack_word[63:32] : ack_word[31:0];
      end else if (read_cut) begin
        s_axi_rdata <= 32'd0;
      end
    end
  end

  // Table request issue
  // A read that became open in the same edge as a commit goes first, so it returns the word
  // from before the write, as a register read does.
  logic issue_read;
  logic issue_write;

  assign issue_read = ~stop & ~request_busy & read_wait;
  assign issue_write = ~stop & ~request_busy & commit_wait & ~read_wait;

  always_ff @(posedge aclk) begin
    if (arst) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_busy <= 1'b0;
    end else begin
      if (issue_read || issue_write) begin
        request_toggle <= ~request_toggle;
        request_write <= issue_write;
        request_busy <= 1'b1;
      end else if (request_done || stop) begin
        request_busy <= 1'b0;
      end
    end
  end

  assign request_addr = request_write ? commit_addr : read_addr;
  assign request_data = {commit_high, staging};

  // clk side
  tench_axi_events u_events (
    .clk(clk),
    .rst(rst),
    .event_accepted(event_accepted),
    .event_done(event_done),
    .err_short(err_short),
    .err_overrun(err_overrun),
    .err_marker(err_marker),
    .err_fragment(err_fragment),
    .err_long(err_long),
    .clear_toggle(clear_toggle),
    .clear_mask(clear_mask),
    .sticky(sticky),
    .points_in(points_in),
    .points_out(points_out),
    .dropped(dropped)
  );

  tench_axi_kernel_port u_kernel_port (
    .clk(clk),
    .rst(rst),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_data(request_data),
    .ack_toggle(ack_toggle),
    .ack_word(ack_word),
    .kern_fetch(kern_fetch),
    .kern_fetch_addr(kern_fetch_addr),
    .kern_ce(kern_ce),
    .kern_we(kern_we),
    .kern_addr(kern_addr),
    .kern_wdata(kern_wdata),
    .kern_rdata(kern_rdata)
  );

endmodule
