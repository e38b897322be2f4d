// Bimodal and global-history direction tables

module bpu_direction
  import bpu_pkg::*;
(
  input  logic              clk_table,
  input  logic              clk_predict,
  input  logic              reset,

  // macro read by F0
  input  logic              fetch_read,
  input  logic [7:0]        read_bimodal_row,
  input  logic [7:0]        read_global_row,

  // block in F1
  input  logic [2:0]        bimodal_field,
  input  logic [4:0]        global_field,
  input  logic              fetch_live,

  // update port, bimodal pair and four global macros
  input  logic              bimodal_enable,
  input  logic              bimodal_write,
  input  logic [7:0]        bimodal_address,
  input  logic [127:0]      bimodal_update,
  input  logic [3:0]        global_enable,
  input  logic [3:0]        global_write,
  input  logic [3:0][7:0]   global_address,
  input  logic [3:0][127:0] global_update,
  output logic [127:0]      bimodal_data,
  output logic [3:0][127:0] global_data,

  // counters of the block per slot
  output logic [5:0][1:0]   bimodal_counter,
  output logic [5:0][1:0]   global_counter,

  // global history
  input  logic              advance,
  input  logic              final_taken,
  input  logic              redirect_valid,
  input  logic [15:0]       redirect_history,
  input  logic              clear_history,
  output logic [15:0]       history
);

  // bimodal pair, one 128-bit row
  logic       bimodal_macro_enable;
  logic [7:0] bimodal_macro_address;

  assign bimodal_macro_enable = fetch_read || bimodal_enable;
  assign bimodal_macro_address = bimodal_enable ? bimodal_address : read_bimodal_row;

  bpu_sram_256x64 u_bimodal_low (
    .clk   (clk_table),
    .ce    (bimodal_macro_enable),
    .we    (bimodal_write),
    .addr  (bimodal_macro_address),
    .wdata (bimodal_update[63:0]),
    .rdata (bimodal_data[63:0])
  );

  bpu_sram_256x64 u_bimodal_high (
    .clk   (clk_table),
    .ce    (bimodal_macro_enable),
    .we    (bimodal_write),
    .addr  (bimodal_macro_address),
    .wdata (bimodal_update[127:64]),
    .rdata (bimodal_data[127:64])
  );

  // global-history macros, one 512-bit row
  logic [3:0][15:0] global_macro_field;

  for (genvar m = 0; m < 4; m++) begin : g_global
    logic       macro_enable;
    logic [7:0] macro_address;

    assign macro_enable = fetch_read || global_enable[m];
    assign macro_address = global_enable[m] ? global_address[m] : read_global_row;

    bpu_sram_256x128 u_macro (
      .clk   (clk_table),
      .ce    (macro_enable),
      .we    (global_write[m]),
      .addr  (macro_address),
      .wdata (global_update[m]),
      .rdata (global_data[m])
    );

    // select the block's field beside the macro
    always_comb begin
      global_macro_field[m] = '0;
      for (int f = 0; f < 8; f++) begin
        if (global_field[2:0] == 3'(f)) begin
          global_macro_field[m] = global_data[m][16*f +: 16];
        end
      end
    end
  end

  // counters on the live read
  logic [15:0] live_bimodal;
  logic [15:0] live_global;

  always_comb begin
    live_bimodal = '0;
    for (int f = 0; f < 8; f++) begin
      if (bimodal_field == 3'(f)) begin
        live_bimodal = bimodal_data[16*f +: 16];
      end
    end
    live_global = '0;
    for (int m = 0; m < 4; m++) begin
      if (global_field[4:3] == 2'(m)) begin
        live_global = global_macro_field[m];
      end
    end
  end

  // copies for a held block
  logic [11:0] copy_bimodal;
  logic [11:0] copy_global;

  always_ff @(posedge clk_table) begin
    if (fetch_live) begin
      copy_bimodal <= live_bimodal[11:0];
      copy_global <= live_global[11:0];
    end
  end

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      bimodal_counter[s] = fetch_live ? live_bimodal[2*s +: 2] : copy_bimodal[2*s +: 2];
      global_counter[s] = fetch_live ? live_global[2*s +: 2] : copy_global[2*s +: 2];
    end
  end

  // history shifts in each issued block's direction
  always_ff @(posedge clk_predict) begin
    if (reset) begin
      history <= '0;
    end else if (clear_history) begin
      history <= '0;
    end else if (redirect_valid) begin
      history <= redirect_history;
    end else if (advance) begin
      history <= {history[14:0], final_taken};
    end
  end

endmodule
