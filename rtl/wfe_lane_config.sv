// Lane configuration hop and its two slots
module wfe_lane_config
  import wfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       cfg_in_valid,
  input  config_t    cfg_in_data,
  output logic       cfg_out_valid,
  output config_t    cfg_out_data,

  input  logic [1:0] slot_in_use,
  output config_t    slot_config [2],
  output logic       newest,
  output logic       loaded
);

  logic pending;
  logic take;

  // one register stage per lane, west to east
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_valid) begin
      cfg_out_data <= cfg_in_data;
    end
  end

  // a new set waits until the older slot has drained
  assign take = pending && (!loaded || !slot_in_use[!newest]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      loaded <= 1'b0;
      newest <= 1'b0;
    end else begin
      // A set that arrives as the slot frees is the one the slot takes, so
      // the clear wins.
      if (take) begin
        pending <= 1'b0;
      end else if (cfg_out_valid) begin
        pending <= 1'b1;
      end
      if (take) begin
        loaded <= 1'b1;
        newest <= loaded ? !newest : newest;
      end
    end
  end

  // The slots hold the inverted set and drive their ports through an
  // inverter, which cancels the flip-flop's own inverted output. The hop
  // register's output then feeds them without an inverter.
  config_t slot_inverted [2];

  always_ff @(posedge clk) begin
    if (take && (loaded ? newest : 1'b1)) begin
      slot_inverted[0] <= ~cfg_out_data;
    end
    if (take && loaded && !newest) begin
      slot_inverted[1] <= ~cfg_out_data;
    end
  end

  assign slot_config[0] = ~slot_inverted[0];
  assign slot_config[1] = ~slot_inverted[1];

endmodule
