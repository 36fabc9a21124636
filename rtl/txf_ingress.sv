// Stream ingress and payload buffer
module txf_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_reset,
  input  logic         scan_en,
  input  logic         clear_done,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  input  logic [32:0]  s_axis_tuser,
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [7:0]   seg_conn,
  output logic [31:0]  seg_seq,
  output logic         seg_replay,
  output logic [11:0]  seg_bytes,
  output logic [7:0]   seg_addr,
  output logic         seg_oversize,
  input  logic         buf_rd_valid,
  input  logic [7:0]   buf_rd_addr,
  output logic [127:0] buf_rd_data,
  input  logic         buf_free_valid,
  input  logic [8:0]   buf_free_beats
);

  // Port and skid registers
  logic         tready_q;
  logic         main_valid;
  logic [127:0] main_data;
  logic [15:0]  main_keep;
  logic         main_last;
  logic [7:0]   main_id;
  logic [32:0]  main_user;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [7:0]   skid_id;
  logic [32:0]  skid_user;
  logic         main_take;
  logic         accept;

  // Gate ready asynchronously during reset
  assign s_axis_tready = tready_q & ~port_reset;
  assign accept = s_axis_tvalid & s_axis_tready;

  // Fill main register from skid or port
  always_ff @(posedge clk) begin
    if (~main_valid | main_take) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_keep <= skid_keep;
        main_last <= skid_last;
        main_id <= skid_id;
        main_user <= skid_user;
      end else begin
        main_data <= s_axis_tdata;
        main_keep <= s_axis_tkeep;
        main_last <= s_axis_tlast;
        main_id <= s_axis_tid;
        main_user <= s_axis_tuser;
      end
    end
    if (main_valid & ~main_take & accept) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_last <= s_axis_tlast;
      skid_id <= s_axis_tid;
      skid_user <= s_axis_tuser;
    end
  end

  logic skid_valid_next;

  always_comb begin
    skid_valid_next = skid_valid;
    if (~main_valid | main_take) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      if (~main_valid | main_take) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      tready_q <= ~skid_valid_next & clear_done;
    end
  end

  // Segment assembly state
  logic       discard;
  logic [7:0] beat_count;
  logic       oversize;
  logic [8:0] write_pointer;
  logic [8:0] free_pointer;
  logic [8:0] start_pointer;
  logic [7:0] current_conn;
  logic [31:0] current_seq;
  logic       current_replay;

  // Queue state
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_full;

  assign queue_full = queue_count[2];

  // Decide what the main beat needs
  logic buffer_full;
  logic beat_over;
  logic needs_write;
  logic needs_push;
  logic first_beat;

  assign buffer_full = (write_pointer[7:0] == free_pointer[7:0]) & (write_pointer[8] != free_pointer[8]);
  assign beat_over = oversize | beat_count[7];
  assign first_beat = beat_count == 8'd0;
  assign needs_write = ~discard & ~beat_over;
  assign needs_push = ~discard & main_last;
  assign main_take = main_valid & (~needs_write | (~buf_rd_valid & ~buffer_full)) & (~needs_push | ~queue_full);

  // Drive the payload buffer port
  logic         buffer_ce;
  logic         buffer_we;
  logic [7:0]   buffer_addr;
  logic         buffer_write;

  assign buffer_write = main_take & needs_write;
  assign buffer_ce = buf_rd_valid | buffer_write;
  assign buffer_we = ~buf_rd_valid & buffer_write;
  assign buffer_addr = buf_rd_valid ? buf_rd_addr : write_pointer[7:0];

  txf_sram_256x128 u_payload_buf (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (main_data),
    .rdata (buf_rd_data)
  );

  // Count bytes of the last beat
  logic [4:0]  last_bytes;
  logic [11:0] segment_bytes;

  always_comb begin
    last_bytes = '0;
    for (int i = 0; i < 16; i++) begin
      last_bytes = last_bytes + {4'd0, main_keep[i]};
    end
  end

  assign segment_bytes = {beat_count[6:0], 4'd0} + {7'd0, last_bytes};

  // Register free requests
  logic       free_valid_q;
  logic [8:0] free_beats_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= buf_free_valid;
    end
    free_beats_q <= buf_free_beats;
  end

  // Track segment and pointers
  logic segment_end;

  assign segment_end = main_take & needs_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b1;
      beat_count <= '0;
      oversize <= 1'b0;
      write_pointer <= '0;
      free_pointer <= '0;
    end else begin
      if (free_valid_q) begin
        free_pointer <= free_pointer + free_beats_q;
      end
      if (main_take & discard & main_last) begin
        discard <= 1'b0;
      end
      if (buffer_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (main_take & ~discard) begin
        if (main_last) begin
          beat_count <= '0;
          oversize <= 1'b0;
        end else if (beat_count[7]) begin
          oversize <= 1'b1;
        end else begin
          beat_count <= beat_count + 8'd1;
        end
      end
      // Rewind over the stored part of an oversize segment
      if (segment_end & beat_over) begin
        write_pointer <= start_pointer;
      end
    end
  end

  // Capture first beat fields
  always_ff @(posedge clk) begin
    if (main_take & ~discard & first_beat & ~oversize) begin
      current_conn <= main_id;
      current_seq <= main_user[31:0];
      current_replay <= main_user[32];
      start_pointer <= write_pointer;
    end
  end

  // Segment queue
  logic [7:0]  queue_conn [4];
  logic [31:0] queue_seq [4];
  logic [3:0]  queue_replay;
  logic [11:0] queue_bytes [4];
  logic [7:0]  queue_addr [4];
  logic [3:0]  queue_oversize;
  logic        queue_pop;

  assign queue_pop = seg_valid & seg_ready;

  always_ff @(posedge clk) begin
    if (segment_end) begin
      queue_conn[queue_write] <= first_beat ? main_id : current_conn;
      queue_seq[queue_write] <= first_beat ? main_user[31:0] : current_seq;
      queue_replay[queue_write] <= first_beat ? main_user[32] : current_replay;
      queue_addr[queue_write] <= first_beat ? write_pointer[7:0] : start_pointer[7:0];
      queue_bytes[queue_write] <= segment_bytes;
      queue_oversize[queue_write] <= beat_over;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (segment_end) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, segment_end} - {2'd0, queue_pop};
    end
  end

  // Present queue head
  assign seg_valid = queue_count != 3'd0;
  assign seg_conn = queue_conn[queue_read];
  assign seg_seq = queue_seq[queue_read];
  assign seg_replay = queue_replay[queue_read];
  assign seg_bytes = queue_bytes[queue_read];
  assign seg_addr = queue_addr[queue_read];
  assign seg_oversize = queue_oversize[queue_read];

endmodule
