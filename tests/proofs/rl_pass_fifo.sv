// Pass length of tench_rl_pass under the RL engine's strobe timing
// Each step is one edge of the unit's own clock. The timing taken here is what rl_pass_timing.sv
// proves on the RL clock region, and the result is the constant pass length that the region miter
// puts in place of pass_length.
module tench_rl_pass_fifo (
  input  logic clk,
  input  logic rst,
  input  logic read_strobe,
  input  logic write_strobe,
  output logic shadow_fails,
  output logic age_fails,
  output logic pass_fails
);

  // Reset first
  logic primed = 1'b0;
  logic unit_rst;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
  end

  assign unit_rst = rst | ~primed;

  logic [7:0]   pass_cycles;
  logic [7:0]   now;
  logic [127:0] stamp;
  logic [3:0]   push_index;
  logic [3:0]   pop_index;

  tench_rl_pass u_pass (
    .clk(clk),
    .rst(unit_rst),
    .read_strobe(read_strobe),
    .write_strobe(write_strobe),
    .pass_cycles(pass_cycles),
    .now(now),
    .stamp(stamp),
    .push_index(push_index),
    .pop_index(pop_index)
  );

  // Reads of the last 25 edges, newest in bit 0
  logic [24:0] reads;

  always_ff @(posedge clk) begin
    reads <= unit_rst ? 25'd0 : {reads[23:0], read_strobe};
  end

  // Strobe timing, checked on every step before the one judged
  logic timing_held = 1'b1;
  logic timing;

  assign timing = unit_rst || ((write_strobe == reads[24]) && !(read_strobe && reads[0]));

  always_ff @(posedge clk) begin
    timing_held <= timing_held & timing;
  end

  // One slot, chosen at power-up, with a copy of its stamp and the edges since it was written
  logic [3:0] slot;
  logic [7:0] shadow;
  logic       shadow_valid;
  logic [4:0] age;
  logic       slot_write;

  assign slot_write = read_strobe && (push_index == slot);

  always_ff @(posedge clk) begin
    slot <= slot;
    if (unit_rst) begin
      shadow_valid <= 1'b0;
    end else if (slot_write) begin
      shadow_valid <= 1'b1;
    end
    if (slot_write) begin
      shadow <= now;
      age <= 5'd0;
    end else if (age != 5'd31) begin
      age <= age + 5'd1;
    end
  end

  // Three checks, each for the engine that suits it
  // The copy matches the stamp (pdr, the stamp array but no arithmetic), the stamp trails now by
  // the age plus one (pdr, one subtraction), and a word popped from the slot has age 24 (BDD
  // reachability, with neither the stamps nor now in the model). Together they give a pass length
  // of 25 for every slot.
  logic [15:0][7:0] stamp_word;

  assign stamp_word = stamp;

  assign shadow_fails = primed && shadow_valid && (stamp_word[slot] != shadow);
  assign age_fails = primed && shadow_valid && (age != 5'd31) && (now - shadow != {3'd0, age} + 8'd1);
  assign pass_fails = primed && timing_held && timing && !unit_rst && write_strobe && (pop_index == slot)
                    && (!shadow_valid || (age != 5'd24));

endmodule
