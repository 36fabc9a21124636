// Register port

module txf_regs (
  // Register clock domain
  input  logic         clk_reg,
  input  logic         reg_rst,
  input  logic         reg_port_reset,
  input  logic         reg_core_reset,
  input  logic         reg_core_rst,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Core clock domain
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         clear_done,

  // Status and counter inputs
  input  logic [5:0]   released_count,
  input  logic         desc_dropped,
  input  logic         seg_dropped,
  input  logic         resync_raised,
  input  logic [5:0]   pool_used,
  input  logic [2:0]   restart_used,

  // Scheduler setting
  output logic [15:0]  desc_timeout,

  // Context window
  output logic         ctx_valid,
  output logic         ctx_write,
  output logic [1:0]   ctx_word,
  output logic [7:0]   ctx_conn,
  output logic [127:0] ctx_wdata,
  input  logic         ctx_done,
  input  logic [191:0] ctx_rdata
);

  logic        cross_req;
  logic        cross_we;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        request_seen;
  logic        ack_seen;
  logic        ack_clear;

  // Clear the acknowledge synchronizer while either domain is in reset
  assign ack_clear = reg_rst | reg_core_rst;

  // Register side
  txf_regs_port u_port (
    .clk         (clk_reg),
    .rst         (reg_rst),
    .port_reset  (reg_port_reset),
    .core_reset  (reg_core_reset),
    .ack_clear   (ack_clear),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .ack_seen    (ack_seen),
    .cross_rdata (cross_rdata)
  );

  // Request into the core
  txf_sync u_request_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (cross_req),
    .q   (request_seen)
  );

  // Acknowledge back to the register side
  txf_sync u_ack_sync (
    .clk (clk_reg),
    .rst (ack_clear),
    .d   (cross_ack),
    .q   (ack_seen)
  );

  // Core side
  txf_regs_core u_core (
    .clk            (clk_core),
    .rst            (core_rst),
    .clear_done     (clear_done),
    .request_seen   (request_seen),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .released_count (released_count),
    .desc_dropped   (desc_dropped),
    .seg_dropped    (seg_dropped),
    .resync_raised  (resync_raised),
    .pool_used      (pool_used),
    .restart_used   (restart_used),
    .desc_timeout   (desc_timeout),
    .ctx_valid      (ctx_valid),
    .ctx_write      (ctx_write),
    .ctx_word       (ctx_word),
    .ctx_conn       (ctx_conn),
    .ctx_wdata      (ctx_wdata),
    .ctx_done       (ctx_done),
    .ctx_rdata      (ctx_rdata)
  );

endmodule
