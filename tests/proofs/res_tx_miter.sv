// Result hop against its mutant, every output compared in every cycle
module tench_res_tx_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,
  input  logic [2:0]  cfg_id,
  input  logic        res_in_valid,
  input  logic [31:0] res_in_data,
  input  logic        res_out_ready,
  input  logic        credit_done,
  input  logic        credit_short,
  input  logic        pkt_reserve,
  input  logic        pkt_write,
  input  logic [31:0] pkt_word,
  output logic        differs
);

  // Reset in the first cycle
  // Both copies start from one arbitrary state, and the hop's outputs mean nothing before a reset.
  logic powered = 1'b0;
  logic copy_rst;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  assign copy_rst = rst | ~powered;

  logic        gold_res_in_ready;
  logic        gold_res_out_valid;
  logic [31:0] gold_res_out_data;
  logic        gold_pkt_grant;
  logic        gold_idle;
  logic        mutant_res_in_ready;
  logic        mutant_res_out_valid;
  logic [31:0] mutant_res_out_data;
  logic        mutant_pkt_grant;
  logic        mutant_idle;

  gold u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .rst(copy_rst),
    .cfg_id(cfg_id),
    .res_in_valid(res_in_valid),
    .res_in_data(res_in_data),
    .res_in_ready(gold_res_in_ready),
    .res_out_valid(gold_res_out_valid),
    .res_out_data(gold_res_out_data),
    .res_out_ready(res_out_ready),
    .credit_done(credit_done),
    .credit_short(credit_short),
    .pkt_reserve(pkt_reserve),
    .pkt_grant(gold_pkt_grant),
    .pkt_write(pkt_write),
    .pkt_word(pkt_word),
    .idle(gold_idle)
  );

  mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .rst(copy_rst),
    .cfg_id(cfg_id),
    .res_in_valid(res_in_valid),
    .res_in_data(res_in_data),
    .res_in_ready(mutant_res_in_ready),
    .res_out_valid(mutant_res_out_valid),
    .res_out_data(mutant_res_out_data),
    .res_out_ready(res_out_ready),
    .credit_done(credit_done),
    .credit_short(credit_short),
    .pkt_reserve(pkt_reserve),
    .pkt_grant(mutant_pkt_grant),
    .pkt_write(pkt_write),
    .pkt_word(pkt_word),
    .idle(mutant_idle)
  );

  // Comparison
  (* keep *) logic differs_res_in_ready;
  (* keep *) logic differs_res_out_valid;
  (* keep *) logic differs_res_out_data;
  (* keep *) logic differs_pkt_grant;
  (* keep *) logic differs_idle;

  assign differs_res_in_ready = (gold_res_in_ready != mutant_res_in_ready);
  assign differs_res_out_valid = (gold_res_out_valid != mutant_res_out_valid);
  assign differs_res_out_data = (gold_res_out_data != mutant_res_out_data);
  assign differs_pkt_grant = (gold_pkt_grant != mutant_pkt_grant);
  assign differs_idle = (gold_idle != mutant_idle);

  assign differs = differs_res_in_ready | differs_res_out_valid | differs_res_out_data | differs_pkt_grant
      | differs_idle;

endmodule
