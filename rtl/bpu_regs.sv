// Register port

module bpu_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        address_reset,
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [4:0]  control,
  output logic        flush_target_registers,
  output logic        flush_tables,
  output logic        flush_history,
  output logic [47:0] reset_address,
  input  logic        status_sweep,
  input  logic [6:0]  status_ids_in_use,
  input  logic [7:0]  count_event
);

  // register map
  localparam logic [15:0] AddrControl = 16'h0000;
  localparam logic [15:0] AddrFlush = 16'h0004;
  localparam logic [15:0] AddrResetLow = 16'h0008;
  localparam logic [15:0] AddrResetHigh = 16'h000C;
  localparam logic [15:0] AddrStatus = 16'h0010;
  localparam logic [15:0] AddrCounters = 16'h0020;
  localparam int          Counters = 8;

  // defaults
  localparam logic [4:0]  ControlDefault = 5'h1F;
  localparam logic [47:0] ResetAddressDefault = 48'h0000_0001_0000;

  // front end, reg_clk
  logic        loading;
  logic        request_level;
  logic        idle;
  logic        start;
  logic        acknowledge_seen;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_data;

  // core side, clk
  logic        request_seen;
  logic        take;
  logic        access_pending;
  logic        ack_level;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        write_strobe;
  logic        counter_selected;
  logic [31:0] counter_value;
  logic [31:0] register_value;
  logic [31:0] read_data;
  logic [31:2] reset_low;
  logic [15:0] reset_high;
  logic [Counters-1:0][31:0] counters;

  assign idle = ~loading & ~request_level & ~reg_ack;
  assign start = idle & reg_req & ~acknowledge_seen & ~reg_reset;

  // Load holding registers
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  // Step the front end handshake
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      loading <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      loading <= start;
      request_level <= loading | (request_level & (~reg_ack | reg_req));
      reg_ack <= acknowledge_seen & (request_level | reg_ack);
    end
  end

  // Capture read data with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_rdata <= '0;
    end else if (request_level && !reg_ack && acknowledge_seen) begin
      reg_rdata <= read_data;
    end
  end

  bpu_sync u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  bpu_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (ack_level),
    .sync_out (acknowledge_seen)
  );

  // The handshake has no core reset, so that an access already taken still
  // completes. It settles to idle whenever the request level is low.
  assign take = request_seen & ~access_pending & ~ack_level & ~core_reset;

  always_ff @(posedge clk) begin
    access_pending <= take;
    ack_level <= request_seen & (access_pending | ack_level);
  end

  // Copy the holding registers
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_data <= hold_data;
    end
  end

  assign write_strobe = access_pending & access_write;

  // Select read data
  assign counter_selected = access_address[15:5] == AddrCounters[15:5] && access_address[1:0] == 2'b00;
  assign counter_value = counters[access_address[4:2]];

  always_comb begin
    register_value = '0;
    case (access_address)
      AddrControl: begin
        register_value[4:0] = control;
      end
      AddrResetLow: begin
        register_value[31:2] = reset_low;
      end
      AddrResetHigh: begin
        register_value[15:0] = reset_high;
      end
      AddrStatus: begin
        register_value[8:0] = {status_ids_in_use, 1'b0, status_sweep};
      end
      default: begin
        if (counter_selected) begin
          register_value = counter_value;
        end
      end
    endcase
  end

  // Hold read data for the front end
  always_ff @(posedge clk) begin
    if (access_pending) begin
      read_data <= register_value;
    end
  end

  // Write control registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      control <= ControlDefault;
    end else if (write_strobe && access_address == AddrControl) begin
      control <= access_data[4:0];
    end
  end

  // The reset address survives a core reset, so that software can set a
  // restart address and then reset the core. Only the register-port reset
  // returns it to its default.
  always_ff @(posedge clk) begin
    if (address_reset) begin
      reset_low <= ResetAddressDefault[31:2];
      reset_high <= ResetAddressDefault[47:32];
    end else if (write_strobe && !core_reset) begin
      if (access_address == AddrResetLow) begin
        reset_low <= access_data[31:2];
      end
      if (access_address == AddrResetHigh) begin
        reset_high <= access_data[15:0];
      end
    end
  end

  assign reset_address = {reset_high, reset_low, 2'b00};

  // Pulse the flush requests
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_target_registers <= 1'b0;
      flush_tables <= 1'b0;
      flush_history <= 1'b0;
    end else begin
      flush_target_registers <= write_strobe & (access_address == AddrFlush) & access_data[0];
      flush_tables <= write_strobe & (access_address == AddrFlush) & access_data[1];
      flush_history <= write_strobe & (access_address == AddrFlush) & access_data[2];
    end
  end

  // Count events, clear on any write
  always_ff @(posedge clk) begin
    for (int k = 0; k < Counters; k++) begin
      if (core_reset || (write_strobe && access_address == AddrCounters + 16'(4 * k))) begin
        counters[k] <= '0;
      end else if (count_event[k]) begin
        counters[k] <= counters[k] + 1'b1;
      end
    end
  end

endmodule
