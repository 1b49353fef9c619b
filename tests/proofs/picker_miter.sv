// Picker against its mutant, every output compared in every cycle
module tench_picker_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] threshold,
  input  logic        valid,
  input  logic [15:0] value0,
  input  logic [15:0] value1,
  input  logic        last,
  output logic        differs
);

  // Reset in the first cycle
  // Both copies start from one arbitrary state, and the picker's outputs mean nothing before a reset.
  logic powered = 1'b0;
  logic copy_rst;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  assign copy_rst = rst | ~powered;

  logic        gold_done;
  logic [3:0]  gold_echo_valid;
  logic [39:0] gold_echo_bin;
  logic [63:0] gold_echo_value;
  logic        mutant_done;
  logic [3:0]  mutant_echo_valid;
  logic [39:0] mutant_echo_bin;
  logic [63:0] mutant_echo_value;

  gold u_gold (
    .clk(clk),
    .rst(copy_rst),
    .start(start),
    .threshold(threshold),
    .valid(valid),
    .value0(value0),
    .value1(value1),
    .last(last),
    .done(gold_done),
    .echo_valid(gold_echo_valid),
    .echo_bin(gold_echo_bin),
    .echo_value(gold_echo_value)
  );

  mutant u_mutant (
    .clk(clk),
    .rst(copy_rst),
    .start(start),
    .threshold(threshold),
    .valid(valid),
    .value0(value0),
    .value1(value1),
    .last(last),
    .done(mutant_done),
    .echo_valid(mutant_echo_valid),
    .echo_bin(mutant_echo_bin),
    .echo_value(mutant_echo_value)
  );

  // Comparison
  (* keep *) logic differs_done;
  (* keep *) logic differs_echo_valid;
  (* keep *) logic differs_echo_bin;
  (* keep *) logic differs_echo_value;

  assign differs_done = gold_done != mutant_done;
  assign differs_echo_valid = gold_echo_valid != mutant_echo_valid;
  assign differs_echo_bin = gold_echo_bin != mutant_echo_bin;
  assign differs_echo_value = gold_echo_value != mutant_echo_value;

  assign differs = differs_done | differs_echo_valid | differs_echo_bin | differs_echo_value;

endmodule
