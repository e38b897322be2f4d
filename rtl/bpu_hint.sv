// Decode hint intake

module bpu_hint
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // decode pins
  input  logic        dec_hint_valid,
  output logic        dec_hint_ready,
  input  logic [47:0] dec_hint_addr,
  input  logic [47:0] dec_hint_target,
  input  logic [2:0]  dec_hint_class,

  // conditions for taking the next hint
  input  logic        sweep_next,
  input  logic        flush_tables,
  input  logic        buffer_room,

  // target-register write
  output logic        register_write,
  input  logic        register_done,

  // prefill job
  output logic        prefill_pending,
  output logic        prefill_first,
  input  logic        prefill_take,
  input  logic [2:0]  train_count,
  input  logic        train_arriving,
  input  logic        train_take,
  input  logic        retire_dropped,

  output logic [47:2] hint_address,
  output logic [47:2] hint_target,
  output logic [2:0]  hint_class,
  output logic        accepted
);

  logic       hint_valid;
  logic       written;
  logic       prefill;
  logic [2:0] ahead;
  logic [2:0] ahead_base;
  logic       ahead_arrived;
  logic       ahead_dropped;
  logic       ahead_none;
  logic [2:0] staying;
  logic [2:0] ahead_next;
  logic       next_valid;

  assign accepted = dec_hint_ready && dec_hint_valid;
  assign register_write = hint_valid && !written;
  assign prefill_pending = hint_valid && written && prefill;
  assign prefill_first = ahead_none;

  // count older training left after this edge
  // A same-edge arrival and a push-out come late from the retire pins, so they are kept as flags beside the count
  // and applied one cycle later; a push-out removes the head's training as a take does.
  always_comb begin
    ahead = ahead_base + 3'(ahead_arrived);
    if (ahead_dropped && ahead != 3'd0) begin
      ahead = ahead - 3'd1;
    end
  end

  assign staying = train_count - 3'(train_take);

  always_comb begin
    ahead_next = ahead > 3'(train_take) ? ahead - 3'(train_take) : 3'd0;
    if (ahead_next > staying) begin
      ahead_next = staying;
    end
    if (accepted) begin
      ahead_next = staying;
    end
  end

  // release the hint
  always_comb begin
    next_valid = hint_valid;
    if (prefill_take) begin
      next_valid = 1'b0;
    end
    if (register_done && !prefill) begin
      next_valid = 1'b0;
    end
    if (flush_tables && (written || register_done)) begin
      next_valid = 1'b0;
    end
    if (accepted) begin
      next_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hint_valid <= 1'b0;
      dec_hint_ready <= 1'b0;
      written <= 1'b0;
      prefill <= 1'b0;
      ahead_base <= '0;
      ahead_arrived <= 1'b0;
      ahead_dropped <= 1'b0;
      ahead_none <= 1'b1;
    end else begin
      hint_valid <= next_valid;
      dec_hint_ready <= !sweep_next && !next_valid && buffer_room;

      // A retire captured at the same edge as the hint is older by the tie rule
      ahead_base <= ahead_next;
      ahead_arrived <= accepted && train_arriving;
      ahead_dropped <= retire_dropped;
      ahead_none <= ahead_next == 3'd0 && !(accepted && train_arriving)
                 || retire_dropped && (ahead_next == 3'd0 || ahead_next == 3'd1 && !(accepted && train_arriving));

      if (accepted) begin
        written <= 1'b0;
        prefill <= 1'b1;
      end else begin
        if (register_done) begin
          written <= 1'b1;
        end
        if (flush_tables) begin
          prefill <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      hint_address <= dec_hint_addr[47:2];
      hint_target <= dec_hint_target[47:2];
      hint_class <= dec_hint_class;
    end
  end


endmodule
