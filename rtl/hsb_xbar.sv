// Write crossbar: every stream has one word slot per bank, and each bank takes at most one slot a cycle by round
// robin among the streams while it has credits. A stream sends only to a slot that is empty when its word arrives,
// which it knows from its own copy of the slots and the grants that we return to it, so every word is taken.
// Words are counted per context from the grant until the bank's credit for them returns, matched in issue order
// by a FIFO of context indices per bank.
module hsb_xbar
  import hsb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [3:0]                   req_valid,
  input  logic [4*3-1:0]               req_bank,
  input  logic [4*BANK_ADDR_W-1:0]     req_addr,
  input  logic [4*LANES-1:0]           req_mask,
  input  logic [4*LANES-1:0]           req_old,
  input  logic [4*LANES*LLR_W-1:0]     req_data,
  input  logic [4*CTX_W-1:0]           req_ctx,
  input  logic [4*2-1:0]               req_exp,
  output logic [4*BANKS-1:0]           req_grant,

  output logic [BANKS-1:0]             bank_wr_valid,
  output logic [BANKS-1:0]             bank_wr_op,
  output logic [BANKS*BANK_ADDR_W-1:0] bank_wr_addr,
  output logic [BANKS*2-1:0]           bank_wr_exp,
  output logic [BANKS*LANES-1:0]       bank_wr_mask,
  output logic [BANKS*LANES-1:0]       bank_wr_old,
  output logic [BANKS*LANES*LLR_W-1:0] bank_wr_data,
  input  logic [BANKS-1:0]             bank_wr_credit,

  output logic [CONTEXTS-1:0]          ctx_idle_words
);

  localparam int SW = BANK_ADDR_W + 2 * LANES + LANES * LLR_W;

  // word slots, one per stream and bank
  logic [BANKS-1:0] slot_valid [4];
  logic [BANKS-1:0] pick_valid [4];
  logic [BANKS-1:0] slot_empty [4];
  logic [BANKS-1:0] slot_op [4];
  localparam int OLD_LO = LANES * LLR_W;
  logic [SW-1:0]    slot_word [4][BANKS];
  logic [BANKS-1:0] slot_push [4];
  logic [3:0]       grant [BANKS];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < BANKS; k++) begin
        slot_push[s][k] = req_valid[s] && (req_bank[3*s +: 3] == 3'(k));
        req_grant[BANKS*s + k] = grant[k][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < BANKS; k++) begin
        if (!rst_n) begin
          slot_valid[s][k] <= 1'b0;
          pick_valid[s][k] <= 1'b0;
          slot_empty[s][k] <= 1'b1;
        end else if (slot_push[s][k]) begin
          slot_valid[s][k] <= 1'b1;
          pick_valid[s][k] <= 1'b1;
          slot_empty[s][k] <= 1'b0;
        end else if (grant[k][s]) begin
          slot_valid[s][k] <= 1'b0;
          pick_valid[s][k] <= 1'b0;
          slot_empty[s][k] <= 1'b1;
        end
      end
    end
  end

  // A word into a full slot would overwrite the one waiting there. The check starts with the first reset, since a
  // random start state may show any slot full.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < BANKS; k++) begin
        if (reset_seen && rst_n && slot_push[s][k]) begin
          assert (!slot_valid[s][k])
            else $error("crossbar: stream %0d sent a word to the full slot of bank %0d", s, k);
        end
        if (reset_seen && rst_n) begin
          assert (slot_empty[s][k] == !slot_valid[s][k])
            else $error("crossbar: the load enable of stream %0d's slot of bank %0d differs from its valid", s, k);
        end
      end
    end
  end
`endif

  // An empty slot loads the stream's word in every cycle, so its enable comes from the slot's own flop and not
  // from the stream's valid and bank, which arrive late and would fan out to every bit of eight slots. That flop
  // is a copy of the valid, because the valid also forms the grants that go back to the streams, and the word's
  // 171 enables had put fifteen inverters between it and the grants.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < BANKS; k++) begin
        if (slot_empty[s][k]) begin
          slot_word[s][k] <= {req_addr[BANK_ADDR_W*s +: BANK_ADDR_W], req_mask[LANES*s +: LANES],
                              req_old[LANES*s +: LANES], req_data[LANES*LLR_W*s +: LANES*LLR_W]};
        end
      end
    end
  end

  // Bank arbiters, round robin from the stream after the last one granted. The grants go back to the streams, so
  // the last grant is kept one-hot and the credit test registered, which leaves a few gates after the slot flops.
  logic [3:0] credit [BANKS];
  logic [3:0] credit_next [BANKS];
  logic       credit_ok [BANKS];
  logic [3:0] last_hot [BANKS];
  logic [3:0] pick_hot [BANKS];
  logic [3:0] pick_grant [BANKS];
  logic       grant_any [BANKS];

  // stream t comes before stream s when it is nearer after the last grant
  function automatic logic ahead(input logic [3:0] last, input int s, input int t);
    ahead = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (last[l] && ((t - l + 3) % 4) < ((s - l + 3) % 4)) begin
        ahead = 1'b1;
      end
    end
  endfunction

  // The last grant is one-hot from reset on, so a bank grants exactly when it has credit and a full slot, and
  // grant_any needs no round robin. The word pick takes its grant from its own copies of the slots' valids and the
  // last grant, which keeps the wide select off the flops that also feed the streams' grants.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int s = 0; s < 4; s++) begin
        grant[k][s] = credit_ok[k] && slot_valid[s][k];
        pick_grant[k][s] = credit_ok[k] && pick_valid[s][k];
        for (int t = 0; t < 4; t++) begin
          if (t != s && slot_valid[t][k] && ahead(last_hot[k], s, t)) begin
            grant[k][s] = 1'b0;
          end
          if (t != s && pick_valid[t][k] && ahead(pick_hot[k], s, t)) begin
            pick_grant[k][s] = 1'b0;
          end
        end
      end
      grant_any[k] = credit_ok[k] && (slot_valid[0][k] || slot_valid[1][k] || slot_valid[2][k] || slot_valid[3][k]);
      credit_next[k] = credit[k] - {3'd0, grant_any[k]} + {3'd0, bank_wr_credit[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!rst_n) begin
        credit[k] <= 4'd8;
        credit_ok[k] <= 1'b1;
        last_hot[k] <= 4'b1000;
        pick_hot[k] <= 4'b1000;
      end else begin
        credit[k] <= credit_next[k];
        credit_ok[k] <= (credit_next[k] != 4'd0);
        if (grant_any[k]) begin
          last_hot[k] <= grant[k];
          pick_hot[k] <= grant[k];
        end
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (reset_seen && rst_n) begin
        assert ($onehot(last_hot[k]) && pick_hot[k] == last_hot[k])
          else $error("crossbar: the last grant of bank %0d is not one-hot or its copy differs", k);
        for (int s = 0; s < 4; s++) begin
          assert (pick_valid[s][k] == slot_valid[s][k])
            else $error("crossbar: the copy of the slot of stream %0d and bank %0d differs", s, k);
        end
        assert (grant_any[k] == (grant[k] != 4'd0) && pick_grant[k] == grant[k])
          else $error("crossbar: bank %0d grants other than its round robin", k);
      end
    end
  end
`endif

  // A slot's operation: combine if any lane of its word is old
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < BANKS; k++) begin
        slot_op[s][k] = (slot_word[s][k][OLD_LO +: LANES] != '0);
      end
    end
  end

  // bank ports
  logic [SW-1:0] pick_word [BANKS];
  logic [1:0]    pick_exp [BANKS];
  logic [CTX_W-1:0] pick_ctx [BANKS];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      pick_word[k] = '0;
      pick_exp[k] = '0;
      pick_ctx[k] = '0;
      for (int s = 0; s < 4; s++) begin
        if (pick_grant[k][s]) begin
          pick_word[k] = pick_word[k] | slot_word[s][k];
          pick_exp[k] = pick_exp[k] | req_exp[2*s +: 2];
          pick_ctx[k] = pick_ctx[k] | req_ctx[CTX_W*s +: CTX_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!rst_n) begin
        bank_wr_valid[k] <= 1'b0;
      end else begin
        bank_wr_valid[k] <= grant_any[k];
      end
    end
  end

  // the port registers load every cycle, so they need no hold path; the bank ignores them without wr_valid
  // The operation is worked out in each slot from its own word, so that it does not wait for the word's wide
  // select.
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      {bank_wr_addr[BANK_ADDR_W*k +: BANK_ADDR_W], bank_wr_mask[LANES*k +: LANES],
       bank_wr_old[LANES*k +: LANES], bank_wr_data[LANES*LLR_W*k +: LANES*LLR_W]} <= pick_word[k];
      bank_wr_op[k] <= (pick_grant[k] & {slot_op[3][k], slot_op[2][k], slot_op[1][k], slot_op[0][k]}) != '0;
      bank_wr_exp[2*k +: 2] <= pick_exp[k];
    end
  end

  // contexts of words in flight, per bank in issue order
  logic [CTX_W-1:0] flight_ctx [BANKS][8];
  logic [2:0]       flight_head [BANKS];
  logic [2:0]       flight_tail [BANKS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!rst_n) begin
        flight_head[k] <= '0;
        flight_tail[k] <= '0;
      end else begin
        if (grant_any[k]) begin
          flight_tail[k] <= flight_tail[k] + 3'd1;
        end
        if (bank_wr_credit[k]) begin
          flight_head[k] <= flight_head[k] + 3'd1;
        end
      end
      if (grant_any[k]) begin
        flight_ctx[k][flight_tail[k]] <= pick_ctx[k];
      end
    end
  end

  // per-context counts: register the events, count them per context, then update
  logic [BANKS-1:0] inc_valid;
  logic [BANKS-1:0] dec_valid;
  logic [CTX_W-1:0] inc_ctx [BANKS];
  logic [CTX_W-1:0] dec_ctx [BANKS];
  logic [3:0]       inc_count [CONTEXTS];
  logic [3:0]       dec_count [CONTEXTS];
  logic [6:0]       words [CONTEXTS];
  logic [6:0]       words_next [CONTEXTS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!rst_n) begin
        inc_valid[k] <= 1'b0;
        dec_valid[k] <= 1'b0;
      end else begin
        inc_valid[k] <= grant_any[k];
        dec_valid[k] <= bank_wr_credit[k];
      end
      inc_ctx[k] <= pick_ctx[k];
      dec_ctx[k] <= flight_ctx[k][flight_head[k]];
    end
  end

  logic [3:0] inc_sum [CONTEXTS];
  logic [3:0] dec_sum [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      inc_sum[c] = '0;
      dec_sum[c] = '0;
      for (int k = 0; k < BANKS; k++) begin
        inc_sum[c] = inc_sum[c] + 4'(inc_valid[k] && inc_ctx[k] == CTX_W'(c));
        dec_sum[c] = dec_sum[c] + 4'(dec_valid[k] && dec_ctx[k] == CTX_W'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n) begin
        inc_count[c] <= '0;
        dec_count[c] <= '0;
      end else begin
        inc_count[c] <= inc_sum[c];
        dec_count[c] <= dec_sum[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      words_next[c] = words[c] + 7'(inc_count[c]) - 7'(dec_count[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n) begin
        words[c] <= '0;
        ctx_idle_words[c] <= 1'b1;
      end else begin
        words[c] <= words_next[c];
        ctx_idle_words[c] <= (words_next[c] == 7'd0);
      end
    end
  end

endmodule
