// Configuration crossing from pclk to clk, ending in the west-end core copy.
// The APB side holds the committed set in its own register and flips a
// toggle, and the core side captures the set when the synchronised toggle
// changes and returns its last seen value as the acknowledge. A send starts
// on a commit, once after the APB reset, and when the core asks for the set
// after its own reset.
module wfe_config_cdc
  import wfe_pkg::*;
(
  input  logic    pclk,
  input  logic    apb_rst,
  input  config_t committed,
  input  logic    commit_req,
  output logic    commit_busy,
  input  logic    clk,
  input  logic    core_rst,
  output logic    cfg_valid,
  output config_t cfg_data
);

  // APB side
  config_t held;
  logic    send_toggle;
  logic    ack_toggle;
  logic    request_seen;
  logic    pending;
  logic    was_idle;
  logic    busy;
  logic    send;

  // core side
  logic toggle_sync;
  logic toggle_seen;
  logic arrived;
  logic request;
  logic restart;

  // acknowledge and request from the core; the acknowledge runs through the
  // APB reset so that the first send after it sees the true state
  wfe_sync u_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (toggle_seen),
    .q   (ack_toggle)
  );

  wfe_sync u_request_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (request),
    .q   (request_seen)
  );

  // The request may still look high for one cycle after the acknowledge of
  // the send that answered it, so it counts only after a full idle cycle.
  assign busy = send_toggle ^ ack_toggle;
  assign send = ~apb_rst & ~busy & (commit_req | pending | (request_seen & was_idle));
  assign commit_busy = busy | pending;

  // Pending starts at 1, so the reset values are sent once the APB reset
  // ends. A commit that meets a send already started stays pending.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      send_toggle <= 1'b0;
      pending <= 1'b1;
      was_idle <= 1'b0;
    end else begin
      send_toggle <= send_toggle ^ send;
      pending <= (pending | commit_req) & ~send;
      was_idle <= ~busy;
    end
  end

  // The held set has no reset and changes only while no send is in flight,
  // so it is stable whenever the core may capture it, across the APB reset
  // too. That reset returns the toggle to 0, and the core then reloads the
  // set it already holds.
  always_ff @(posedge pclk) begin
    if (send)
      held <= committed;
  end

  // The toggle synchroniser and the last seen value are never reset. The core
  // thus acknowledges every send even in reset, so a COMMIT never waits on
  // the core reset, and it never takes its own reset for a new set.
  wfe_sync u_toggle_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (send_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
    restart <= core_rst;
  end

  assign arrived = toggle_sync ^ toggle_seen;

  // A set that arrives in reset is dropped, and the request raised in the
  // first cycle after the reset brings it again. Any capture after the reset
  // answers the request, since a later commit is always sent again.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      cfg_valid <= arrived;
      if (arrived)
        request <= 1'b0;
      else if (restart)
        request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived)
      cfg_data <= held;
  end

endmodule
