// Register port, clk_reg side

module txf_regs_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_reset,
  input  logic        core_reset,
  input  logic        ack_clear,

  // Host port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  // The acknowledge arrives through a synchronizer, read data directly.
  output logic        cross_req,
  output logic        cross_we,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        ack_seen,
  input  logic [31:0] cross_rdata
);

  logic        req_port;
  logic        we_port;
  logic [11:0] addr_port;
  logic [31:0] wdata_port;
  logic        ack_level;
  logic [1:0]  refill;
  logic        launch;
  logic        complete;

  // Register the host inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      req_port <= 1'b0;
    end else begin
      req_port <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_port    <= reg_we;
    addr_port  <= reg_addr;
    wdata_port <= reg_wdata;
  end

  // Count two edges after the acknowledge synchronizer is cleared
  // It reads 0 during either reset, so only then does it show the core's level.
  always_ff @(posedge clk) begin
    if (ack_clear) begin
      refill <= 2'd0;
    end else if (!refill[1]) begin
      refill <= refill + 2'd1;
    end
  end

  // Launch a request once the core acknowledge is seen low
  assign launch = !cross_req && !ack_level && req_port && !ack_seen && refill[1];

  // Complete only while the core is out of reset
  // An acknowledge still in the synchronizer when rst_core_n falls may belong to an access that the reset
  // undid, so the request stays up and the core carries it out again after the live clear.
  assign complete = cross_req && !ack_level && ack_seen && !core_reset;

  // Hold address and data for the core
  // They have no reset, so a reset of this domain never changes them under a core capture.
  always_ff @(posedge clk) begin
    if (launch) begin
      cross_we    <= we_port;
      cross_addr  <= addr_port;
      cross_wdata <= wdata_port;
    end
  end

  // Step the four-phase handshake
  // The request falls on the edge after completion, so that one flop alone decides whether the access is done.
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_req <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (launch) begin
        cross_req <= 1'b1;
      end else if (ack_level) begin
        cross_req <= 1'b0;
      end
      if (complete) begin
        ack_level <= 1'b1;
      end else if (ack_level && !cross_req && !req_port) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Capture the read word on the synchronized acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (cross_req && !ack_level && ack_seen) begin
      reg_rdata <= cross_rdata;
    end
  end

  // Gate the acknowledge during reset
  assign reg_ack = ack_level & ~port_reset;

endmodule
