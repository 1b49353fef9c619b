// This hop carries the result chain east and merges in the instance's own credits and packets.
// Upstream words wait in a two-entry skid at the west pins. Local words come from a credit count
// and a ten-entry result FIFO, which the RL engine reserves five entries at a time. The merge
// alternates between the two sources when both wait and feeds a second two-entry skid that
// drives the east pins, so that every chain pin is a flop. After each reset the hop sends one
// reset word ahead of every other word, on which the collector drops the packets that the reset
// may have cut.
module tench_res_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,
  input  logic [2:0]  cfg_id,
  input  logic        res_in_valid,
  input  logic [31:0] res_in_data,
  output logic        res_in_ready,
  output logic        res_out_valid,
  output logic [31:0] res_out_data,
  input  logic        res_out_ready,
  input  logic        credit_done,
  input  logic        credit_short,
  input  logic        pkt_reserve,
  output logic        pkt_grant,
  input  logic        pkt_write,
  input  logic [31:0] pkt_word,
  output logic        idle
);

  import tench_pkg::WORD_CREDIT;
  import tench_pkg::WORD_RESET;

  localparam int FIFO_DEPTH = 10;
  localparam int PACKET_WORDS = 5;

  // West skid
  logic [31:0] in_entry [2];
  logic        in_write_ptr;
  logic        in_read_ptr;
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;
  logic        in_push;
  logic        in_pop;

  assign in_push = res_in_valid & res_in_ready;

  always_ff @(posedge clk) begin
    if (in_push && !in_write_ptr) begin
      in_entry[0] <= res_in_data;
    end
    if (in_push && in_write_ptr) begin
      in_entry[1] <= res_in_data;
    end
  end

  assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);

  // rst acts one or two edges after rst_n is first sampled low (at the edge after the first aclk edge
  // of the reset), so the ready flop takes rst_n itself and no word is taken at the edge at which the
  // skid is cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_write_ptr <= 1'b0;
      in_read_ptr <= 1'b0;
      in_count <= 2'd0;
      res_in_ready <= 1'b0;
    end else begin
      in_write_ptr <= in_write_ptr ^ in_push;
      in_read_ptr <= in_read_ptr ^ in_pop;
      in_count <= in_count_next;
      res_in_ready <= rst_n & (in_count_next != 2'd2);
    end
  end

  // Credit count
  logic [3:0] credit_count;
  logic       send_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 4'd0;
    end else begin
      credit_count <= credit_count + 4'(credit_done) + 4'(credit_short) - 4'(send_credit);
    end
  end

  // Result FIFO
  logic [31:0] fifo_entry [FIFO_DEPTH];
  logic [3:0]  fifo_write_ptr;
  logic [3:0]  fifo_read_ptr;
  logic [3:0]  fifo_count;
  logic [31:0] stored_word;
  logic        send_result;

  // Source field replaced by the ID
  logic unused_source;

  assign unused_source = ^pkt_word[29:27];
  assign stored_word = {pkt_word[31:30], cfg_id, pkt_word[26:0]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      if (pkt_write && (fifo_write_ptr == 4'(k))) begin
        fifo_entry[k] <= stored_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= 4'd0;
      fifo_read_ptr <= 4'd0;
      fifo_count <= 4'd0;
    end else begin
      if (pkt_write) begin
        fifo_write_ptr <= (fifo_write_ptr == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_write_ptr + 4'd1;
      end
      if (send_result) begin
        fifo_read_ptr <= (fifo_read_ptr == 4'(FIFO_DEPTH - 1)) ? 4'd0 : fifo_read_ptr + 4'd1;
      end
      fifo_count <= fifo_count + 4'(pkt_write) - 4'(send_result);
    end
  end

  // Reservation
  // allocated counts entries that are reserved or full, and a write leaves it unchanged. The
  // grant flop also blocks the request in the grant cycle, because the RL engine can only drop
  // its level one cycle after it sees the grant.
  logic [3:0] allocated;
  logic       grant;

  assign grant = pkt_reserve & ~pkt_grant & (allocated <= 4'(FIFO_DEPTH - PACKET_WORDS));

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= 4'd0;
      pkt_grant <= 1'b0;
    end else begin
      allocated <= allocated + (grant ? 4'(PACKET_WORDS) : 4'd0) - 4'(send_result);
      pkt_grant <= grant;
    end
  end

  // Packet position
  // A credit word is held back while a packet is half sent, because the collector takes a
  // credit between a header and its fourth echo as the end of a packet cut by a reset.
  logic [2:0] packet_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_position <= 3'd0;
    end else if (send_result) begin
      packet_position <= (packet_position == 3'(PACKET_WORDS - 1)) ? 3'd0 : packet_position + 3'd1;
    end
  end

  // Reset word
  logic announce;
  logic take_announce;

  always_ff @(posedge clk) begin
    if (rst) begin
      announce <= 1'b1;
    end else if (take_announce) begin
      announce <= 1'b0;
    end
  end

  // Merge
  logic        out_room;
  logic        upstream_waiting;
  logic        credit_waiting;
  logic        local_waiting;
  logic        contended;
  logic        prefer_local;
  logic        take_upstream;
  logic        take_local;
  logic        merge_push;
  logic [31:0] local_word;
  logic [31:0] merge_word;

  assign upstream_waiting = (in_count != 2'd0);
  assign credit_waiting = (credit_count != 4'd0) && (packet_position == 3'd0);
  assign local_waiting = credit_waiting | (fifo_count != 4'd0);
  assign contended = out_room & ~announce & upstream_waiting & local_waiting;

  assign take_announce = out_room & announce;
  assign take_upstream = out_room & ~announce & upstream_waiting & (~local_waiting | ~prefer_local);
  assign take_local = out_room & ~announce & local_waiting & (~upstream_waiting | prefer_local);
  assign send_credit = take_local & credit_waiting;
  assign send_result = take_local & ~credit_waiting;
  assign in_pop = take_upstream;
  assign merge_push = take_announce | take_upstream | take_local;

  assign local_word = credit_waiting ? {WORD_CREDIT, cfg_id, 27'd0} : fifo_entry[fifo_read_ptr];
  assign merge_word = announce ? {WORD_RESET, 30'd0} : take_upstream ? in_entry[in_read_ptr] : local_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_local <= 1'b0;
    end else if (contended) begin
      prefer_local <= ~prefer_local;
    end
  end

  // East skid
  // The merge looks only at the registered room flag. res_out_ready then reaches no further
  // than the load enables of the two entries, which keeps the east input path short.
  logic [31:0] spare_data;
  logic        spare_valid;
  logic        out_pop;
  logic        head_load;
  logic        spare_load;

  assign out_room = ~spare_valid;
  assign out_pop = res_out_valid & res_out_ready;
  assign head_load = spare_valid ? out_pop : (merge_push & (out_pop | ~res_out_valid));
  assign spare_load = merge_push & res_out_valid & ~out_pop;

  always_ff @(posedge clk) begin
    if (head_load) begin
      res_out_data <= spare_valid ? spare_data : merge_word;
    end
    if (spare_load) begin
      spare_data <= merge_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      res_out_valid <= spare_valid | merge_push | (res_out_valid & ~out_pop);
      spare_valid <= spare_valid ? ~out_pop : spare_load;
    end
  end

  assign idle = (credit_count == 4'd0) && (allocated == 4'd0) && (in_count == 2'd0) && !res_out_valid && !announce;

endmodule
