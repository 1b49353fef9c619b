// RL clock region against its mutant, at the ports that the free-running clk domain reads
module tench_rl_region_miter (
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
  output logic        lemma_fails,
  output logic        idle_fails,
  output logic        data_fails
);

  // Reset in the first cycle
  // Both copies start from one arbitrary state, which the block never shows before a reset.
  logic powered = 1'b0;
  logic copy_rst;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
  end

  assign copy_rst = rst | ~powered;

  // Copies
  // Every input of the region is shared, since the rest of the block sees the same outputs from
  // both copies (checked below) and so drives the same inputs. The SRAM read words are inputs too.
  logic [1:0]  gold_corr_ce, mutant_corr_ce;
  logic [7:0]  gold_corr_addr, mutant_corr_addr;
  logic [1:0]  gold_corr_release, mutant_corr_release;
  logic        gold_est0_ce, mutant_est0_ce;
  logic        gold_est0_we, mutant_est0_we;
  logic [7:0]  gold_est0_addr, mutant_est0_addr;
  logic [63:0] gold_est0_wdata, mutant_est0_wdata;
  logic        gold_est1_ce, mutant_est1_ce;
  logic        gold_est1_we, mutant_est1_we;
  logic [7:0]  gold_est1_addr, mutant_est1_addr;
  logic [63:0] gold_est1_wdata, mutant_est1_wdata;
  logic        gold_kern_fetch, mutant_kern_fetch;
  logic [6:0]  gold_kern_fetch_addr, mutant_kern_fetch_addr;
  logic        gold_pkt_reserve, mutant_pkt_reserve;
  logic        gold_pkt_write, mutant_pkt_write;
  logic [31:0] gold_pkt_word, mutant_pkt_word;
  logic [7:0]  gold_pass_cycles, mutant_pass_cycles;
  logic        gold_event_done, mutant_event_done;
  logic        gold_idle, mutant_idle;
  logic        gold_gate_enable, mutant_gate_enable;
  logic        gold_pass_read, mutant_pass_read;
  logic [2:0]  gold_state, mutant_state;
  logic [7:0]  gold_word, mutant_word;
  logic [8:0]  gold_out_count, mutant_out_count;
  logic [3:0]  gold_read_delay, mutant_read_delay;
  logic [19:0] gold_pair_valid, mutant_pair_valid;
  logic [3:0]  gold_fetch_delay, mutant_fetch_delay;
  logic        gold_pick_start, mutant_pick_start;
  logic        gold_pick_valid, mutant_pick_valid;
  logic        gold_pick_last, mutant_pick_last;
  logic        gold_compare_valid, mutant_compare_valid;
  logic        gold_compare_last, mutant_compare_last;
  logic        gold_flush, mutant_flush;
  logic        gold_settle, mutant_settle;
  logic        gold_pass_valid, mutant_pass_valid;
  logic        gold_done, mutant_done;
  logic        gold_insert_valid, mutant_insert_valid;

  gold u_gold (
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
    .rl_corr_ce(gold_corr_ce),
    .rl_corr_addr(gold_corr_addr),
    .corr_release(gold_corr_release),
    .est0_ce(gold_est0_ce),
    .est0_we(gold_est0_we),
    .est0_addr(gold_est0_addr),
    .est0_wdata(gold_est0_wdata),
    .est1_ce(gold_est1_ce),
    .est1_we(gold_est1_we),
    .est1_addr(gold_est1_addr),
    .est1_wdata(gold_est1_wdata),
    .kern_fetch(gold_kern_fetch),
    .kern_fetch_addr(gold_kern_fetch_addr),
    .pkt_reserve(gold_pkt_reserve),
    .pkt_write(gold_pkt_write),
    .pkt_word(gold_pkt_word),
    .pass_cycles(gold_pass_cycles),
    .event_done(gold_event_done),
    .rl_idle(gold_idle),
    .gate_enable(gold_gate_enable),
    .probe_pass_read(gold_pass_read),
    .probe_state(gold_state),
    .probe_word(gold_word),
    .probe_out_count(gold_out_count),
    .probe_read_delay(gold_read_delay),
    .probe_pair_valid(gold_pair_valid),
    .probe_fetch_delay(gold_fetch_delay),
    .probe_pick_start(gold_pick_start),
    .probe_pick_valid(gold_pick_valid),
    .probe_pick_last(gold_pick_last),
    .probe_compare_valid(gold_compare_valid),
    .probe_compare_last(gold_compare_last),
    .probe_flush(gold_flush),
    .probe_settle(gold_settle),
    .probe_pass_valid(gold_pass_valid),
    .probe_done(gold_done),
    .probe_insert_valid(gold_insert_valid)
  );

  mutant u_mutant (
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
    .rl_corr_ce(mutant_corr_ce),
    .rl_corr_addr(mutant_corr_addr),
    .corr_release(mutant_corr_release),
    .est0_ce(mutant_est0_ce),
    .est0_we(mutant_est0_we),
    .est0_addr(mutant_est0_addr),
    .est0_wdata(mutant_est0_wdata),
    .est1_ce(mutant_est1_ce),
    .est1_we(mutant_est1_we),
    .est1_addr(mutant_est1_addr),
    .est1_wdata(mutant_est1_wdata),
    .kern_fetch(mutant_kern_fetch),
    .kern_fetch_addr(mutant_kern_fetch_addr),
    .pkt_reserve(mutant_pkt_reserve),
    .pkt_write(mutant_pkt_write),
    .pkt_word(mutant_pkt_word),
    .pass_cycles(mutant_pass_cycles),
    .event_done(mutant_event_done),
    .rl_idle(mutant_idle),
    .gate_enable(mutant_gate_enable),
    .probe_pass_read(mutant_pass_read),
    .probe_state(mutant_state),
    .probe_word(mutant_word),
    .probe_out_count(mutant_out_count),
    .probe_read_delay(mutant_read_delay),
    .probe_pair_valid(mutant_pair_valid),
    .probe_fetch_delay(mutant_fetch_delay),
    .probe_pick_start(mutant_pick_start),
    .probe_pick_valid(mutant_pick_valid),
    .probe_pick_last(mutant_pick_last),
    .probe_compare_valid(mutant_compare_valid),
    .probe_compare_last(mutant_compare_last),
    .probe_flush(mutant_flush),
    .probe_settle(mutant_settle),
    .probe_pass_valid(mutant_pass_valid),
    .probe_done(mutant_done),
    .probe_insert_valid(mutant_insert_valid)
  );

  // Edges since the gold RL clock last stopped
  // Only the mutant is clocked in a cycle with the gate closed, so its flops may then differ.
  // The prover's strengthening reads this count, and nothing in the comparison does.
  (* keep *) logic [5:0] running = 6'd63;

  always_ff @(posedge clk) begin
    if (!(gold_gate_enable | scan_en)) begin
      running <= 6'd0;
    end else if (running != 6'd63) begin
      running <= running + 6'd1;
    end
  end

  // SRAM requests
  // The pin registers of a wrapper take the address and write enable only with the chip enable,
  // and the write word only with a write, and a macro whose chip enable is low keeps its contents
  // and read word. These ports are compared only where the wrapper takes them. The corrected
  // buffers also see Coates' requests, which are the same for both copies.
  (* keep *) logic differs_corr_ce;
  (* keep *) logic differs_corr_addr;
  (* keep *) logic differs_est0_ce;
  (* keep *) logic differs_est0_request;
  (* keep *) logic differs_est0_wdata;
  (* keep *) logic differs_est1_ce;
  (* keep *) logic differs_est1_request;
  (* keep *) logic differs_est1_wdata;

  assign differs_corr_ce = gold_corr_ce != mutant_corr_ce;
  assign differs_corr_addr = (gold_corr_ce != 2'b00) && (gold_corr_addr != mutant_corr_addr);
  assign differs_est0_ce = gold_est0_ce != mutant_est0_ce;
  assign differs_est0_request = gold_est0_ce && ((gold_est0_we != mutant_est0_we) || (gold_est0_addr != mutant_est0_addr));
  assign differs_est0_wdata = gold_est0_ce && gold_est0_we && (gold_est0_wdata != mutant_est0_wdata);
  assign differs_est1_ce = gold_est1_ce != mutant_est1_ce;
  assign differs_est1_request = gold_est1_ce && ((gold_est1_we != mutant_est1_we) || (gold_est1_addr != mutant_est1_addr));
  assign differs_est1_wdata = gold_est1_ce && gold_est1_we && (gold_est1_wdata != mutant_est1_wdata);

  // Other outputs, in every cycle
  (* keep *) logic differs_corr_release;
  (* keep *) logic differs_kern_fetch;
  (* keep *) logic differs_kern_fetch_addr;
  (* keep *) logic differs_pkt_reserve;
  (* keep *) logic differs_pkt_write;
  (* keep *) logic differs_pkt_word;
  (* keep *) logic differs_pass_cycles;
  (* keep *) logic differs_event_done;
  (* keep *) logic differs_idle;

  assign differs_corr_release = gold_corr_release != mutant_corr_release;
  assign differs_kern_fetch = gold_kern_fetch != mutant_kern_fetch;
  assign differs_kern_fetch_addr = gold_kern_fetch_addr != mutant_kern_fetch_addr;
  assign differs_pkt_reserve = gold_pkt_reserve != mutant_pkt_reserve;
  assign differs_pkt_write = gold_pkt_write != mutant_pkt_write;
  assign differs_pkt_word = gold_pkt_word != mutant_pkt_word;
  assign differs_pass_cycles = gold_pass_cycles != mutant_pass_cycles;
  assign differs_event_done = gold_event_done != mutant_event_done;
  assign differs_idle = gold_idle != mutant_idle;

  // Lemmas on the gold copy
  // Between points and while waiting for a grant, no request is in flight and no stream reaches
  // the picker. A request or a stream stage is only ever set once the gold RL clock has run for
  // long enough to fill the stages ahead of it. The controller counts words and pairs to get there,
  // which BDD reachability handles and pdr does not, so the lemma stage proves these on the gold
  // copy alone and the miter stage takes them as given.
  logic quiet_state;
  logic quiet_fails;
  logic early_fails;
  logic [19:0] pair_early;
  logic [3:0]  read_early;

  assign quiet_state = (gold_state == 3'd0) || (gold_state == 3'd1) || (gold_state == 3'd5) || (gold_state == 3'd6);
  assign quiet_fails = quiet_state
                     && ((gold_word != 8'd0) || (gold_out_count != 9'd0) || (gold_read_delay != 4'd0)
                         || (gold_pair_valid != 20'd0) || (gold_fetch_delay != 4'd0) || (gold_corr_ce != 2'd0)
                         || gold_est0_ce || gold_est1_ce || gold_pass_read || gold_kern_fetch || gold_pick_start
                         || gold_pick_valid || gold_pick_last || gold_compare_valid || gold_compare_last
                         || gold_flush || gold_settle);

  // The fastest start: grant in the first RESERVE cycle, first read two cycles later, and its
  // first pair in pair stage 0 eight edges after the gate opened
  for (genvar stage = 0; stage < 20; stage++) begin : g_pair_early
    assign pair_early[stage] = gold_pair_valid[stage] && (running < 6'(8 + stage));
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_read_early
    assign read_early[stage] = gold_read_delay[stage] && (running < 6'(5 + stage));
  end

  assign early_fails = ((gold_state == 3'd1) && (running < 6'd1))
                     || ((gold_state >= 3'd2) && (running < 6'd2))
                     || (((gold_corr_ce != 2'd0) || gold_est0_ce || gold_est1_ce || gold_pass_read) && (running < 6'd4))
                     || (read_early != 4'd0) || (pair_early != 20'd0)
                     || ((gold_pick_valid || gold_pick_last) && (running < 6'd28))
                     || ((gold_compare_valid || gold_compare_last) && (running < 6'd29))
                     || (gold_flush && (running < 6'd30)) || (gold_settle && (running < 6'd31));

  assign lemma_fails = powered && (quiet_fails || early_fails);

  // Idle lemmas, in traces that keep to the lemmas above
  // The mutant clocks an idle engine, so every flag that it recomputes there must already be low in
  // the gold copy. An insert is only ever made from a compare or a flush, and so comes later still.
  logic lemmas_held = 1'b1;
  logic idle_wrong;

  always_ff @(posedge clk) begin
    lemmas_held <= lemmas_held & ~lemma_fails;
  end

  assign idle_wrong = ((gold_state == 3'd0)
                       && ((gold_corr_release != 2'd0) || gold_pkt_write || gold_event_done || gold_pass_valid
                           || gold_done || gold_insert_valid))
                    || (gold_insert_valid && (running < 6'd30));
  assign idle_fails = powered && lemmas_held && !lemma_fails && idle_wrong;

  // Comparison, in traces that keep to all lemmas
  logic idle_held = 1'b1;
  (* keep *) logic assumptions_hold;

  always_ff @(posedge clk) begin
    idle_held <= idle_held & ~idle_fails;
  end

  assign assumptions_hold = lemmas_held & ~lemma_fails & idle_held & ~idle_fails;

  assign data_fails = assumptions_hold
                    & (differs_corr_ce | differs_corr_addr | differs_est0_ce | differs_est0_request
                       | differs_est0_wdata | differs_est1_ce | differs_est1_request | differs_est1_wdata
                       | differs_corr_release | differs_kern_fetch | differs_kern_fetch_addr
                       | differs_pkt_reserve | differs_pkt_write | differs_pkt_word | differs_pass_cycles
                       | differs_event_done | differs_idle);

endmodule
