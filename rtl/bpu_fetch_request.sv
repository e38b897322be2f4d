// Fetch request buffer

module bpu_fetch_request #(
  parameter int Width = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             push,
  input  logic [Width-1:0] push_data,
  output logic             full,
  output logic [1:0]       count,
  output logic             req_valid,
  output logic [Width-1:0] req_data,
  input  logic             req_ready
);

  logic             head_valid;
  logic             tail_valid;
  logic [Width-1:0] head_data;
  logic [Width-1:0] tail_data;
  logic             pop;
  logic             head_load;
  logic             tail_load;

  assign pop = head_valid & req_ready;
  assign head_load = (~head_valid | pop) & (tail_valid | push);
  assign tail_load = push & (tail_valid | (head_valid & ~pop));

  // Track occupancy
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid | push | (head_valid & ~pop);
      tail_valid <= tail_load | (tail_valid & ~pop);
    end
  end

  // Advance the head entry
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
  end

  // Fill the tail entry
  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_data <= push_data;
    end
  end

  assign full = tail_valid;
  assign count = {tail_valid, head_valid & ~tail_valid};
  assign req_valid = head_valid;
  assign req_data = head_data;

endmodule
