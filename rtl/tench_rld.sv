// Tench-RLD lidar histogram denoiser.
// Points arrive on the histogram chain, are corrected for pile-up by tench_coates, deconvolved by
// eight Richardson-Lucy iterations in tench_rl, and their four strongest echoes leave on the
// result chain. Buffer ownership moves as a ring: fill (hist_rx, then Coates), corrected (Coates,
// then RL), estimate (RL only).
module tench_rld #(
  parameter int NTAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk_phase,

  input  logic        hist_in_valid,
  input  logic [63:0] hist_in_data,
  output logic        hist_out_valid,
  output logic [63:0] hist_out_data,

  input  logic        res_in_valid,
  input  logic [31:0] res_in_data,
  output logic        res_in_ready,
  output logic        res_out_valid,
  output logic [31:0] res_out_data,
  input  logic        res_out_ready,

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

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import tench_pkg::*;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Clocks and resets
  logic aclk;
  logic rst;
  logic arst;

  tench_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .aclk_phase(aclk_phase),
    .scan_mode(scan_mode),
    .aclk(aclk),
    .rst(rst),
    .arst(arst)
  );

  // Configuration from the register file
  logic        cfg_enable;
  logic [2:0]  cfg_id;
  logic [15:0] cfg_threshold;

  // Fill buffers
  logic [1:0]  rx_fill_ce;
  logic [7:0]  rx_fill_addr;
  logic [63:0] rx_fill_wdata;
  logic [1:0]  fill_full;
  point_info_t fill_info0;
  point_info_t fill_info1;
  logic [1:0]  fill_release;
  logic [1:0]  co_fill_ce;
  logic [7:0]  co_fill_addr;
  logic [63:0] fill_rdata0;
  logic [63:0] fill_rdata1;

  // Corrected buffers
  logic [1:0]  co_corr_ce;
  logic [7:0]  co_corr_addr;
  logic [63:0] co_corr_wdata;
  logic [1:0]  corr_full;
  corr_info_t  corr_info0;
  corr_info_t  corr_info1;
  logic [1:0]  corr_release;
  logic [1:0]  rl_corr_ce;
  logic [7:0]  rl_corr_addr;
  logic [63:0] corr_rdata0;
  logic [63:0] corr_rdata1;

  // Estimate buffers
  logic        est0_ce;
  logic        est0_we;
  logic [7:0]  est0_addr;
  logic [63:0] est0_wdata;
  logic [63:0] est0_rdata;
  logic        est1_ce;
  logic        est1_we;
  logic [7:0]  est1_addr;
  logic [63:0] est1_wdata;
  logic [63:0] est1_rdata;

  // Kernel table
  logic        kern_fetch;
  logic [6:0]  kern_fetch_addr;
  logic        kern_ce;
  logic        kern_we;
  logic [6:0]  kern_addr;
  logic [63:0] kern_wdata;
  logic [63:0] kern_rdata;

  // Picker stream and result list
  logic        pick_start;
  logic        pick_valid;
  logic [15:0] pick_value0;
  logic [15:0] pick_value1;
  logic        pick_last;
  logic        pick_done;
  logic [3:0]  echo_valid;
  logic [39:0] echo_bin;
  logic [63:0] echo_value;

  // Result packets and credits
  logic        pkt_reserve;
  logic        pkt_grant;
  logic        pkt_write;
  logic [31:0] pkt_word;
  logic        credit_done;
  logic        credit_short;

  // Events and status
  logic       event_accepted;
  logic       event_done;
  logic       err_short;
  logic       err_overrun;
  logic       err_marker;
  logic       err_fragment;
  logic       err_long;
  logic [7:0] pass_cycles;
  logic       rx_idle;
  logic       coates_idle;
  logic       rl_idle;
  logic       tx_idle;
  logic       idle_all;

  assign idle_all = rx_idle & coates_idle & rl_idle & tx_idle;

  // Unit clock gates, held open during reset so that every unit sees it
  logic coates_clock_enable;
  logic rl_clock_enable;
  logic coates_clk;
  logic rl_clk;

  tench_clock_gate u_gate_coates (
    .clk(clk),
    .enable(coates_clock_enable | rst),
    .test_enable(scan_en),
    .gated_clk(coates_clk)
  );

  tench_clock_gate u_gate_rl (
    .clk(clk),
    .enable(rl_clock_enable | rst),
    .test_enable(scan_en),
    .gated_clk(rl_clk)
  );

  // Histogram receiver and forward hop
  tench_hist_rx u_hist_rx (
    .clk(clk),
    .rst(rst),
    .cfg_enable(cfg_enable),
    .cfg_id(cfg_id),
    .hist_in_valid(hist_in_valid),
    .hist_in_data(hist_in_data),
    .hist_out_valid(hist_out_valid),
    .hist_out_data(hist_out_data),
    .fill_ce(rx_fill_ce),
    .fill_addr(rx_fill_addr),
    .fill_wdata(rx_fill_wdata),
    .fill_full(fill_full),
    .fill_info0(fill_info0),
    .fill_info1(fill_info1),
    .fill_release(fill_release),
    .credit_short(credit_short),
    .event_accepted(event_accepted),
    .err_short(err_short),
    .err_overrun(err_overrun),
    .err_marker(err_marker),
    .err_fragment(err_fragment),
    .err_long(err_long),
    .idle(rx_idle)
  );

  // Pile-up correction
  tench_coates u_coates (
    .clk(coates_clk),
    .rst(rst),
    .clock_enable(coates_clock_enable),
    .fill_full(fill_full),
    .fill_info0(fill_info0),
    .fill_info1(fill_info1),
    .fill_release(fill_release),
    .fill_ce(co_fill_ce),
    .fill_addr(co_fill_addr),
    .fill_rdata0(fill_rdata0),
    .fill_rdata1(fill_rdata1),
    .corr_ce(co_corr_ce),
    .corr_addr(co_corr_addr),
    .corr_wdata(co_corr_wdata),
    .corr_full(corr_full),
    .corr_info0(corr_info0),
    .corr_info1(corr_info1),
    .corr_release(corr_release),
    .credit_done(credit_done),
    .idle(coates_idle)
  );

  // Richardson-Lucy engine
  tench_rl #(
    .NTAPS(NTAPS)
  ) u_rl (
    .clk(rl_clk),
    .rst(rst),
    .clock_enable(rl_clock_enable),
    .corr_full(corr_full),
    .corr_info0(corr_info0),
    .corr_info1(corr_info1),
    .corr_release(corr_release),
    .corr_ce(rl_corr_ce),
    .corr_addr(rl_corr_addr),
    .corr_rdata0(corr_rdata0),
    .corr_rdata1(corr_rdata1),
    .est0_ce(est0_ce),
    .est0_we(est0_we),
    .est0_addr(est0_addr),
    .est0_wdata(est0_wdata),
    .est0_rdata(est0_rdata),
    .est1_ce(est1_ce),
    .est1_we(est1_we),
    .est1_addr(est1_addr),
    .est1_wdata(est1_wdata),
    .est1_rdata(est1_rdata),
    .kern_fetch(kern_fetch),
    .kern_addr(kern_fetch_addr),
    .kern_rdata(kern_rdata),
    .pick_start(pick_start),
    .pick_valid(pick_valid),
    .pick_value0(pick_value0),
    .pick_value1(pick_value1),
    .pick_last(pick_last),
    .pick_done(pick_done),
    .echo_valid(echo_valid),
    .echo_bin(echo_bin),
    .echo_value(echo_value),
    .pkt_reserve(pkt_reserve),
    .pkt_grant(pkt_grant),
    .pkt_write(pkt_write),
    .pkt_word(pkt_word),
    .pass_cycles(pass_cycles),
    .point_done(event_done),
    .idle(rl_idle)
  );

  // Echo picker, on the RL engine's clock
  tench_picker u_picker (
    .clk(rl_clk),
    .rst(rst),
    .start(pick_start),
    .threshold(cfg_threshold),
    .valid(pick_valid),
    .value0(pick_value0),
    .value1(pick_value1),
    .last(pick_last),
    .done(pick_done),
    .echo_valid(echo_valid),
    .echo_bin(echo_bin),
    .echo_value(echo_value)
  );

  // Result chain hop, merge and credits
  tench_res_tx u_res_tx (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .cfg_id(cfg_id),
    .res_in_valid(res_in_valid),
    .res_in_data(res_in_data),
    .res_in_ready(res_in_ready),
    .res_out_valid(res_out_valid),
    .res_out_data(res_out_data),
    .res_out_ready(res_out_ready),
    .credit_done(credit_done),
    .credit_short(credit_short),
    .pkt_reserve(pkt_reserve),
    .pkt_grant(pkt_grant),
    .pkt_write(pkt_write),
    .pkt_word(pkt_word),
    .idle(tx_idle)
  );

  // AXI4-Lite registers and the kernel table port
  tench_axi #(
    .NTAPS(NTAPS)
  ) u_axi (
    .aclk(aclk),
    .arst(arst),
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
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
    .cfg_enable(cfg_enable),
    .cfg_id(cfg_id),
    .cfg_threshold(cfg_threshold),
    .event_accepted(event_accepted),
    .event_done(event_done),
    .err_short(err_short),
    .err_overrun(err_overrun),
    .err_marker(err_marker),
    .err_fragment(err_fragment),
    .err_long(err_long),
    .idle(idle_all),
    .pass_cycles(pass_cycles),
    .kern_fetch(kern_fetch),
    .kern_fetch_addr(kern_fetch_addr),
    .kern_ce(kern_ce),
    .kern_we(kern_we),
    .kern_addr(kern_addr),
    .kern_wdata(kern_wdata),
    .kern_rdata(kern_rdata)
  );

  // Fill buffer ports: hist_rx writes, Coates reads
  logic        fill0_ce;
  logic [7:0]  fill0_addr;
  logic        fill1_ce;
  logic [7:0]  fill1_addr;

  assign fill0_ce = rx_fill_ce[0] | co_fill_ce[0];
  assign fill0_addr = rx_fill_ce[0] ? rx_fill_addr : co_fill_addr;
  assign fill1_ce = rx_fill_ce[1] | co_fill_ce[1];
  assign fill1_addr = rx_fill_ce[1] ? rx_fill_addr : co_fill_addr;

  tench_sram_256x64 u_fill0 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(fill0_ce),
    .we(rx_fill_ce[0]),
    .addr(fill0_addr),
    .wdata(rx_fill_wdata),
    .rdata(fill_rdata0)
  );

  tench_sram_256x64 u_fill1 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(fill1_ce),
    .we(rx_fill_ce[1]),
    .addr(fill1_addr),
    .wdata(rx_fill_wdata),
    .rdata(fill_rdata1)
  );

  // Corrected buffer ports: Coates writes, RL reads
  logic        corr0_ce;
  logic [7:0]  corr0_addr;
  logic        corr1_ce;
  logic [7:0]  corr1_addr;

  assign corr0_ce = co_corr_ce[0] | rl_corr_ce[0];
  assign corr0_addr = co_corr_ce[0] ? co_corr_addr : rl_corr_addr;
  assign corr1_ce = co_corr_ce[1] | rl_corr_ce[1];
  assign corr1_addr = co_corr_ce[1] ? co_corr_addr : rl_corr_addr;

  tench_sram_256x64 u_corr0 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(corr0_ce),
    .we(co_corr_ce[0]),
    .addr(corr0_addr),
    .wdata(co_corr_wdata),
    .rdata(corr_rdata0)
  );

  tench_sram_256x64 u_corr1 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(corr1_ce),
    .we(co_corr_ce[1]),
    .addr(corr1_addr),
    .wdata(co_corr_wdata),
    .rdata(corr_rdata1)
  );

  // Estimate buffers, the RL engine's own
  tench_sram_256x64 u_est0 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(est0_ce),
    .we(est0_we),
    .addr(est0_addr),
    .wdata(est0_wdata),
    .rdata(est0_rdata)
  );

  tench_sram_256x64 u_est1 (
    .clk(clk),
    .test_enable(scan_en),
    .ce(est1_ce),
    .we(est1_we),
    .addr(est1_addr),
    .wdata(est1_wdata),
    .rdata(est1_rdata)
  );

  // Kernel table
  tench_sram_128x64 u_kern (
    .clk(clk),
    .test_enable(scan_en),
    .ce(kern_ce),
    .we(kern_we),
    .addr(kern_addr),
    .wdata(kern_wdata),
    .rdata(kern_rdata)
  );

endmodule
