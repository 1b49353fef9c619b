// Clock divider, test clock select and reset registers.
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
  output logic arst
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
  // A reset is taken only at a clk edge at which aclk rises, where the AXI slave samples rst_n itself
  // and stops. aclk_phase is high in the clk cycle before each such edge (interface, Clocks). The clk
  // logic then enters reset one clk edge after an aclk edge, so the slave accepts no request at an
  // edge at which the clk logic behind it is in reset, whatever the aclk phase at which rst_n falls.
  // The end of a reset is taken at any edge.
  always_ff @(posedge clk) begin
    rst <= ~rst_n & (rst | aclk_phase);
  end

  // AXI reset, two aclk registers behind the core one
  logic arst_stage;

  always_ff @(posedge aclk) begin
    arst_stage <= rst;
    arst <= arst_stage;
  end

endmodule
