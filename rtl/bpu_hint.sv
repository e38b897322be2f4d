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
  logic [2:0] staying_kept;
  logic [2:0] staying_dropped;
  logic [2:0] ahead_kept;
  logic [2:0] ahead_dropped;
  logic       next_valid;

  assign accepted = dec_hint_ready && dec_hint_valid;
  assign register_write = hint_valid && !written;
  assign prefill_pending = hint_valid && written && prefill;
  assign prefill_first = ahead == 3'd0;

  // count older training left after this edge
  // A push-out removes the head's training as a take does. The count is formed for both outcomes, because the
  // push-out is known late from the retire pins.
  function automatic logic [2:0] left_ahead(input logic [2:0] count, input logic [2:0] leaving,
                                           input logic [2:0] staying);
    logic [2:0] left;
    left = count > leaving ? count - leaving : 3'd0;
    return left > staying ? staying : left;
  endfunction

  assign staying_kept = train_count - 3'(train_take);
  assign staying_dropped = staying_kept - 3'd1;
  assign ahead_kept = left_ahead(ahead, 3'(train_take), staying_kept);
  assign ahead_dropped = left_ahead(ahead, 3'(train_take) + 3'd1, staying_dropped);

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
      ahead <= '0;
    end else begin
      hint_valid <= next_valid;
      dec_hint_ready <= !sweep_next && !next_valid && buffer_room;

      if (accepted) begin
        written <= 1'b0;
        prefill <= 1'b1;
        // A retire captured at the same edge is older by the tie rule
        ahead <= (retire_dropped ? staying_dropped : staying_kept) + 3'(train_arriving);
      end else begin
        if (register_done) begin
          written <= 1'b1;
        end
        if (flush_tables) begin
          prefill <= 1'b0;
        end
        ahead <= retire_dropped ? ahead_dropped : ahead_kept;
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
