// First taken slot picker

module bpu_resolver (
  input  logic [5:0] taken,
  input  logic [2:0] entry_slot,
  output logic       hit,
  output logic [2:0] slot,
  output logic [5:0] select
);

  logic [5:0] eligible;

  // Drop slots ahead of the entry slot
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      eligible[s] = taken[s] & (3'(s) >= entry_slot);
    end
  end

  // Keep the lowest eligible slot
  always_comb begin
    logic found;
    found = 1'b0;
    for (int s = 0; s < 6; s++) begin
      select[s] = eligible[s] & ~found;
      found = found | eligible[s];
    end
  end

  assign hit = |eligible;

  // Encode the selected slot
  assign slot[0] = select[1] | select[3] | select[5];
  assign slot[1] = select[2] | select[3];
  assign slot[2] = select[4] | select[5];

endmodule
