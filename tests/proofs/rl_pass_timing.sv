// Strobe timing at the pass counter of one RL clock region
module tench_rl_pass_timing (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  corr_full,
  input  logic [22:0] corr_info0,
  input  logic [22:0] corr_info1,
  input  logic [63:0] corr_rdata0,
  input  logic [63:0] corr_rdata1,
  input  logic [63:0] est0_rdata,
  input  logic [63:0] est1_rdata,
  input  logic [63:0] kern_rdata,
  input  logic        pkt_grant,
  input  logic [15:0] cfg_threshold,
  output logic        fails
);

  // Reset in the first cycle
  logic powered = 1'b0;
  logic copy_rst;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  assign copy_rst = rst | ~powered;

  logic       est0_ce;
  logic       est0_we;
  logic       est1_ce;
  logic       est1_we;
  logic       pass_read;
  logic       gate_enable;
  logic       clock_open;
  logic       read_strobe;
  logic       write_strobe;

  region u_region (
    .clk(clk),
    .rst(copy_rst),
    .scan_en(scan_en),
    .corr_full(corr_full),
    .corr_info0(corr_info0),
    .corr_info1(corr_info1),
    .corr_rdata0(corr_rdata0),
    .corr_rdata1(corr_rdata1),
    .est0_rdata(est0_rdata),
    .est1_rdata(est1_rdata),
    .kern_rdata(kern_rdata),
    .pkt_grant(pkt_grant),
    .cfg_threshold(cfg_threshold),
    .rl_corr_ce(),
    .rl_corr_addr(),
    .corr_release(),
    .est0_ce(est0_ce),
    .est0_we(est0_we),
    .est0_addr(),
    .est0_wdata(),
    .est1_ce(est1_ce),
    .est1_we(est1_we),
    .est1_addr(),
    .est1_wdata(),
    .kern_fetch(),
    .kern_fetch_addr(),
    .pkt_reserve(),
    .pkt_write(),
    .pkt_word(),
    .pass_cycles(),
    .event_done(),
    .rl_idle(),
    .probe_pass_read(pass_read),
    .gate_enable(gate_enable)
  );

  // Strobes as tench_rl_pass sees them
  assign clock_open = gate_enable | scan_en;
  assign read_strobe = pass_read;
  assign write_strobe = (est0_ce & est0_we) | (est1_ce & est1_we);

  // Reads of the last 25 RL clock edges, newest in bit 0
  logic [24:0] reads;

  always_ff @(posedge clk) begin
    if (clock_open) begin
      reads <= copy_rst ? 25'd0 : {reads[23:0], read_strobe};
    end
  end

  // Each word is written 25 RL clock edges after its read, and reads are never back to back
  (* keep *) logic fails_write;
  (* keep *) logic fails_read;

  assign fails_write = clock_open && !copy_rst && (write_strobe != reads[24]);
  assign fails_read = clock_open && !copy_rst && read_strobe && reads[0];
  assign fails = fails_write | fails_read;

endmodule
