// Clock divider, test clock select, reset registers and the AXI ready gate.
// The divider flop copies the chip's aclk_phase on every clk edge and has no reset, so aclk runs
// through reset and stays in phase with the chip's AXI controller. In test mode the aclk tree
// takes clk instead, so every flop shifts at the scan clock.
module tench_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic aclk_phase,
  input  logic scan_mode,
  output logic aclk,
  output logic rst,
  output logic arst,
  output logic ready_open
);

  // Divider
  // A blocking assignment, so that aclk rises in the same simulation step as clk. Every aclk flop then
  // takes the values that the clk flops held before a shared edge, as the hold check makes it in silicon.
  logic aclk_divided;

  always @(posedge clk) begin
    aclk_divided = aclk_phase;
  end

  tench_clock_mux u_aclk_mux (
    .clk0(aclk_divided),
    .clk1(clk),
    .select(scan_mode),
    .clk_out(aclk)
  );

  // Core reset register
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // AXI reset, two aclk registers behind the core one
  logic arst_stage;

  always_ff @(posedge aclk) begin
    arst_stage <= rst;
    arst <= arst_stage;
  end

  // AXI ready gate
  // rst_n through a latch that is open while aclk is high, in the first clk cycle of each aclk period,
  // and closed in the second. A reset that begins in the first cycle takes the slave's readies down
  // before the next aclk edge, the edge at which the clk logic enters reset. One that begins in the
  // second cycle meets the next aclk edge before the clk logic is in reset; the slave's own sample of
  // rst_n stops it there, and the closed latch keeps the readies steady until then. A kit cell, so that
  // every simulator lets the aclk flops take its value from before a shared edge.
  DHLx1_ASAP7_75t_L u_ready_latch (
    .CLK(aclk),
    .D(rst_n),
    .Q(ready_open)
  );

endmodule
