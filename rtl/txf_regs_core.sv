// Register file, clk_core side

module txf_regs_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear_done,

  // Crossing from the register port
  // The request arrives through a synchronizer, address and data directly.
  input  logic         request_seen,
  input  logic         cross_we,
  input  logic [11:0]  cross_addr,
  input  logic [31:0]  cross_wdata,
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,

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

  // Register addresses
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h001;
  localparam logic [11:0] ADDR_DESC_TIMEOUT = 12'h002;
  localparam logic [11:0] ADDR_RELEASED     = 12'h003;
  localparam logic [11:0] ADDR_DESC_DROPPED = 12'h004;
  localparam logic [11:0] ADDR_SEG_DROPPED  = 12'h005;
  localparam logic [11:0] ADDR_RESYNC_COUNT = 12'h006;
  localparam logic [11:0] ADDR_CTX_CONN     = 12'h010;
  localparam logic [11:0] ADDR_CTX_CMD      = 12'h011;
  localparam logic [11:0] ADDR_CTX_BUSY     = 12'h012;
  localparam logic [11:0] ADDR_CTX_DATA0    = 12'h020;
  localparam logic [11:0] ADDR_CTX_DATA1    = 12'h021;
  localparam logic [11:0] ADDR_CTX_DATA2    = 12'h022;
  localparam logic [11:0] ADDR_CTX_DATA3    = 12'h023;
  localparam logic [11:0] ADDR_RECORD_LO    = 12'h030;
  localparam logic [11:0] ADDR_RECORD_HI    = 12'h031;
  localparam logic [11:0] ADDR_STATUS_LO    = 12'h032;
  localparam logic [11:0] ADDR_STATUS_HI    = 12'h033;
  localparam logic [11:0] ADDR_RECSEQ_LO    = 12'h034;
  localparam logic [11:0] ADDR_RECSEQ_HI    = 12'h035;

  localparam logic [31:0] ID_VALUE          = 32'h5458_4631;
  localparam logic [15:0] TIMEOUT_RESET     = 16'd4096;

  // Access states
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_WINDOW,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t       state;
  logic         access_we;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         abandoned;
  logic         read_pending;
  logic [7:0]   window_conn;
  logic [31:0]  window_data [4];
  logic [191:0] live_words;
  logic [31:0]  released;
  logic [31:0]  descriptors_dropped;
  logic [31:0]  segments_dropped;
  logic [31:0]  resyncs;
  logic [5:0]   pool_used_held;
  logic [2:0]   restart_used_held;
  logic [31:0]  read_value;
  logic         command_write;
  logic         command_read;

  // Event counters
  txf_regs_counter #(.STEP_WIDTH(6)) u_released (
    .clk   (clk),
    .rst   (rst),
    .step  (released_count),
    .count (released)
  );

  txf_regs_counter #(.STEP_WIDTH(1)) u_desc_dropped (
    .clk   (clk),
    .rst   (rst),
    .step  (desc_dropped),
    .count (descriptors_dropped)
  );

  txf_regs_counter #(.STEP_WIDTH(1)) u_seg_dropped (
    .clk   (clk),
    .rst   (rst),
    .step  (seg_dropped),
    .count (segments_dropped)
  );

  txf_regs_counter #(.STEP_WIDTH(1)) u_resync_count (
    .clk   (clk),
    .rst   (rst),
    .step  (resync_raised),
    .count (resyncs)
  );

  // Register the status levels
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_used_held    <= 6'd0;
      restart_used_held <= 3'd0;
    end else begin
      pool_used_held    <= pool_used;
      restart_used_held <= restart_used;
    end
  end

  // Select the read word
  always_comb begin
    case (access_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = {21'd0, restart_used_held, 1'b0, pool_used_held, clear_done};
      ADDR_DESC_TIMEOUT: read_value = {16'd0, desc_timeout};
      ADDR_RELEASED:     read_value = released;
      ADDR_DESC_DROPPED: read_value = descriptors_dropped;
      ADDR_SEG_DROPPED:  read_value = segments_dropped;
      ADDR_RESYNC_COUNT: read_value = resyncs;
      ADDR_CTX_CONN:     read_value = {24'd0, window_conn};
      ADDR_CTX_BUSY:     read_value = {31'd0, ctx_valid};
      ADDR_CTX_DATA0:    read_value = window_data[0];
      ADDR_CTX_DATA1:    read_value = window_data[1];
      ADDR_CTX_DATA2:    read_value = window_data[2];
      ADDR_CTX_DATA3:    read_value = window_data[3];
      ADDR_RECORD_LO:    read_value = live_words[31:0];
      ADDR_RECORD_HI:    read_value = live_words[63:32];
      ADDR_STATUS_LO:    read_value = live_words[95:64];
      ADDR_STATUS_HI:    read_value = live_words[127:96];
      ADDR_RECSEQ_LO:    read_value = live_words[159:128];
      ADDR_RECSEQ_HI:    read_value = live_words[191:160];
      default:           read_value = 32'd0;
    endcase
  end

  // Decode a window command
  assign command_write = access_we && (access_addr == ADDR_CTX_CMD) && access_wdata[8];
  assign command_read  = access_we && (access_addr == ADDR_CTX_CMD) && access_wdata[9];

  // Capture the request once the live clear is done
  // Address and data are stable while the request level is high, so they are sampled here without a second stage.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_seen && clear_done) begin
      access_we    <= cross_we;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // Step the access
  // A request level seen low before the acknowledge means that the register side was reset, so the access
  // completes here without an acknowledge and a later request is captured afresh.
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= STATE_IDLE;
      cross_ack    <= 1'b0;
      abandoned    <= 1'b0;
      read_pending <= 1'b0;
      ctx_valid    <= 1'b0;
      ctx_write    <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          abandoned <= 1'b0;
          if (request_seen && clear_done) begin
            state <= STATE_EXECUTE;
          end
        end

        STATE_EXECUTE: begin
          if (command_write || command_read) begin
            ctx_valid    <= 1'b1;
            ctx_write    <= command_write;
            read_pending <= command_write && command_read;
            abandoned    <= !request_seen;
            state        <= STATE_WINDOW;
          end else if (request_seen) begin
            cross_ack <= 1'b1;
            state     <= STATE_ACKNOWLEDGE;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_WINDOW: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (ctx_done) begin
            if (read_pending) begin
              ctx_write    <= 1'b0;
              read_pending <= 1'b0;
            end else begin
              ctx_valid <= 1'b0;
              if (request_seen && !abandoned) begin
                cross_ack <= 1'b1;
                state     <= STATE_ACKNOWLEDGE;
              end else begin
                state <= STATE_IDLE;
              end
            end
          end
        end

        STATE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            cross_ack <= 1'b0;
            state     <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the read word for the crossing
  // It has no reset, so a core reset never changes it while the register side samples it.
  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      cross_rdata <= read_value;
    end
  end

  // Write the scheduler setting
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_timeout <= TIMEOUT_RESET;
    end else if (state == STATE_EXECUTE && access_we && access_addr == ADDR_DESC_TIMEOUT) begin
      desc_timeout <= access_wdata[15:0];
    end
  end

  // Write the window registers
  // They have no reset, so a window set up before a core reset is kept through it.
  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE && access_we) begin
      case (access_addr)
        ADDR_CTX_CONN:  window_conn    <= access_wdata[7:0];
        ADDR_CTX_CMD:   ctx_word       <= access_wdata[1:0];
        ADDR_CTX_DATA0: window_data[0] <= access_wdata;
        ADDR_CTX_DATA1: window_data[1] <= access_wdata;
        ADDR_CTX_DATA2: window_data[2] <= access_wdata;
        ADDR_CTX_DATA3: window_data[3] <= access_wdata;
        default:        ;
      endcase
    end
  end

  // Keep the live words of the last read command
  always_ff @(posedge clk) begin
    if (rst) begin
      live_words <= 192'd0;
    end else if (state == STATE_WINDOW && ctx_done && !ctx_write) begin
      live_words <= ctx_rdata;
    end
  end

  // Drive the window
  assign ctx_conn  = window_conn;
  assign ctx_wdata = {window_data[3], window_data[2], window_data[1], window_data[0]};

endmodule
