// Lane status crossing from clk to pclk.
// Busy and loaded are synchronised as levels. Events are collected on the
// core side, sent as held bits with one toggle while no send is in flight,
// and turned into one-cycle pulses on the APB side, whose last seen toggle
// value returns as the acknowledge.
module wfe_status_cdc (
  input  logic clk,
  input  logic core_rst,
  input  logic busy,
  input  logic loaded,
  input  logic ev_wide,
  input  logic ev_index_error,
  input  logic ev_overflow,
  input  logic pclk,
  input  logic apb_rst,
  output logic busy_sync,
  output logic loaded_sync,
  output logic set_wide,
  output logic set_index_error,
  output logic set_overflow
);

  // core side
  logic       busy_reg;
  logic       loaded_reg;
  logic [2:0] collected;
  logic [2:0] held;
  logic       send_toggle;
  logic       ack_toggle;
  logic       in_flight;
  logic       send;

  // APB side
  logic toggle_sync;
  logic toggle_seen;
  logic arrived;

  // one flop in front of each synchroniser
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_reg <= 1'b0;
      loaded_reg <= 1'b0;
    end else begin
      busy_reg <= busy;
      loaded_reg <= loaded;
    end
  end

  assign in_flight = send_toggle ^ ack_toggle;
  assign send = (|collected) & ~in_flight;

  // The core reset clears the held bits together with the toggle, so the
  // toggle edge that the reset may cause delivers the events in flight or
  // nothing, never events that were delivered before.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      collected <= '0;
      held <= '0;
      send_toggle <= 1'b0;
    end else begin
      collected <= (send ? 3'b000 : collected) | {ev_overflow, ev_index_error, ev_wide};
      if (send)
        held <= collected;
      send_toggle <= send_toggle ^ send;
    end
  end

  wfe_sync u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (toggle_seen),
    .q   (ack_toggle)
  );

  // The toggle synchroniser and the last seen value run through the APB
  // reset, which drops the sends that arrive meanwhile but still acknowledges
  // them. The core side is therefore never left waiting.
  wfe_sync u_toggle_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (send_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge pclk) begin
    toggle_seen <= toggle_sync;
  end

  assign arrived = toggle_sync ^ toggle_seen;

  // event pulses
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      set_wide <= 1'b0;
      set_index_error <= 1'b0;
      set_overflow <= 1'b0;
    end else begin
      set_wide <= held[0] & arrived;
      set_index_error <= held[1] & arrived;
      set_overflow <= held[2] & arrived;
    end
  end

  // status levels
  wfe_sync u_busy_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (busy_reg),
    .q   (busy_sync)
  );

  wfe_sync u_loaded_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (loaded_reg),
    .q   (loaded_sync)
  );

endmodule
