// APB register file on pclk.
// Software writes the staging registers, and a COMMIT write copies them into
// the committed set for the configuration crossing. Every response is
// registered, so a transfer completes in its first access cycle unless it is
// a COMMIT that must wait for the previous one to reach the core, or its
// setup phase falls on the first two edges after the reset.
module wfe_apb_regs
  import wfe_pkg::*;
(
  input  logic        pclk,
  input  logic        rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output config_t     committed,
  output logic        commit_req,
  input  logic        commit_busy,
  input  logic [3:0]  lane_busy,
  input  logic [3:0]  lane_loaded,
  input  logic [3:0]  set_wide,
  input  logic [3:0]  set_index_error,
  input  logic [3:0]  set_overflow
);

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_START_MODE = 12'h008;
  localparam logic [11:0] ADDR_START_OFFSET = 12'h00C;
  localparam logic [11:0] ADDR_END_MODE = 12'h010;
  localparam logic [11:0] ADDR_END_OFFSET = 12'h014;
  localparam logic [11:0] ADDR_FUNCTION = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_EVENT = 12'h024;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5746_4501;

  // running SUM from the partition start to the current row, LAG 0
  localparam config_t RESET_CONFIG = {
    START_UNBOUNDED,
    32'd0,
    END_CURRENT,
    32'd0,
    AGG_SUM,
    1'b0,
    {OFFSET_BITS{1'b0}}
  };

  config_t     staged;
  logic [11:0] events;
  logic [11:0] irq_enable;
  logic        pready_reg;
  logic        pslverr_reg;

  // read data and decode
  logic [31:0] read_value;
  logic        known;
  logic        writable;
  logic        error;

  always_comb begin
    read_value = '0;
    known = 1'b1;
    writable = 1'b1;
    case (paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        writable = 1'b0;
      end
      ADDR_CONTROL: read_value[0] = commit_busy | commit_req;
      ADDR_START_MODE: read_value[1:0] = staged.start_mode;
      ADDR_START_OFFSET: read_value = staged.start_offset;
      ADDR_END_MODE: read_value[1:0] = staged.end_mode;
      ADDR_END_OFFSET: read_value = staged.end_offset;
      ADDR_FUNCTION: begin
        read_value[1:0] = staged.aggregate;
        read_value[8] = staged.lead;
        read_value[22:16] = staged.offset;
      end
      ADDR_STATUS: begin
        read_value[3:0] = lane_busy;
        read_value[7:4] = lane_loaded;
        writable = 1'b0;
      end
      ADDR_EVENT: read_value[11:0] = events;
      ADDR_IRQ_ENABLE: read_value[11:0] = irq_enable;
      default: known = 1'b0;
    endcase
  end

  assign error = ~known | (pwrite & ~writable);

  // transfer control
  logic commit_write;
  logic commit_wait;
  logic respond;
  logic finish;
  logic write;

  // commit_req covers the cycle before the crossing raises commit_busy
  assign commit_write = pwrite & (paddr == ADDR_CONTROL) & pwdata[0];
  assign commit_wait = commit_write & (commit_busy | commit_req);
  assign respond = psel & ~pready_reg & ~commit_wait;
  assign finish = psel & penable & pready_reg;
  assign write = finish & pwrite & ~pslverr_reg;

  always_ff @(posedge pclk) begin
    if (rst) begin
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
    end else begin
      pready_reg <= respond;
      pslverr_reg <= respond & error;
    end
  end

  always_ff @(posedge pclk) begin
    if (respond & ~pwrite)
      prdata <= read_value;
  end

  // no transfer completes while the register file is in reset
  assign pready = pready_reg & ~rst;
  assign pslverr = pslverr_reg;

  // staging, commit and interrupt enable
  always_ff @(posedge pclk) begin
    if (rst) begin
      staged <= RESET_CONFIG;
      committed <= RESET_CONFIG;
      commit_req <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (write & (paddr == ADDR_START_MODE))
        staged.start_mode <= pwdata[1:0];
      if (write & (paddr == ADDR_START_OFFSET))
        staged.start_offset <= pwdata;
      if (write & (paddr == ADDR_END_MODE))
        staged.end_mode <= pwdata[1:0];
      if (write & (paddr == ADDR_END_OFFSET))
        staged.end_offset <= pwdata;
      if (write & (paddr == ADDR_FUNCTION)) begin
        staged.aggregate <= pwdata[1:0];
        staged.lead <= pwdata[8];
        staged.offset <= pwdata[22:16];
      end
      if (write & commit_write)
        committed <= staged;
      commit_req <= write & commit_write;
      if (write & (paddr == ADDR_IRQ_ENABLE))
        irq_enable <= pwdata[11:0];
    end
  end

  // sticky events; a new event wins over a clear in the same cycle
  logic [11:0] event_set;
  logic [11:0] event_clear;

  assign event_set = {set_overflow, set_index_error, set_wide};
  assign event_clear = (write & (paddr == ADDR_EVENT)) ? pwdata[11:0] : '0;

  always_ff @(posedge pclk) begin
    if (rst) begin
      events <= '0;
      irq <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      irq <= |(events & irq_enable);
    end
  end

endmodule
