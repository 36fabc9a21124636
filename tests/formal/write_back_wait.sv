// Data-state read against open write-backs, bound into txf_aligner

module write_back_wait_check (
  input logic       clk,
  input logic       rst,
  input logic [3:0] gen_state,
  input logic       end_fire,
  input logic       writeback_done,
  input logic       read_request,
  input logic       read_grant,
  input logic       read_capture,
  input logic       read_issued,
  input logic       read_done,
  input logic [7:0] seg_conn,
  input logic       forward_hit,
  input logic [7:0] forward_conn,
  input logic [2:0] writebacks_open,
  input logic       writeback_busy,
  input logic       c1_valid,
  input logic       c2_valid,
  input logic [3:0] c1_kind,
  input logic [3:0] c2_kind,
  input logic [3:0] fifo_kind [3],
  input logic [1:0] fifo_read,
  input logic [1:0] fifo_write,
  input logic [2:0] fifo_count,
  input logic       pend_valid,
  input logic       pend_report,
  input logic       pend_tag,
  input logic       next_valid,
  input logic       next_report,
  input logic       next_tag,
  input logic       result_valid,
  input logic       result_tag,
  input logic       mult_report,
  input logic       hash_start,
  input logic [1:0] pend_kind,
  input logic [1:0] next_kind,
  input logic [1:0] digits_left
);

  localparam logic [3:0] GEN_HASHKEY = 4'd1;
  localparam logic [3:0] GEN_STATE   = 4'd2;
  localparam logic [3:0] ENTRY_END   = 4'd9;

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= started | rst;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Record the connection of every open write-back, oldest first
  logic [7:0] open_conn [8];
  logic [3:0] open_count;
  logic       open_retire;
  logic [3:0] open_kept;

  assign open_retire = writeback_done && (open_count != 4'd0);
  assign open_kept   = open_count - {3'd0, open_retire};

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= 4'd0;
    end else begin
      if (open_retire) begin
        for (int i = 0; i < 7; i++) begin
          open_conn[i] <= open_conn[i + 1];
        end
      end
      if (end_fire && (open_kept < 4'd8)) begin
        open_conn[open_kept[2:0]] <= seg_conn;
      end
      open_count <= open_kept + {3'd0, end_fire};
    end
  end

  // Look for an open write-back of the segment's own connection
  logic own_open;

  always_comb begin
    own_open = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if ((4'(i) < open_count) && (open_conn[i] == seg_conn)) begin
        own_open = 1'b1;
      end
    end
  end

  // Count the end entries on their way to the data port
  logic [2:0] ends_queued;
  logic [1:0] ends_hashing;
  logic [1:0] fifo_age;

  always_comb begin
    ends_queued = {2'd0, c1_valid && (c1_kind == ENTRY_END)} + {2'd0, c2_valid && (c2_kind == ENTRY_END)};
    for (int i = 0; i < 3; i++) begin
      fifo_age = 2'((i + 3 - int'(fifo_read)) % 3);
      if ((3'(fifo_age) < fifo_count) && (fifo_kind[i] == ENTRY_END)) begin
        ends_queued = ends_queued + 3'd1;
      end
    end
    ends_hashing = {1'b0, pend_valid && pend_report && !pend_tag} + {1'b0, next_valid && next_report && !next_tag}
                 + {1'b0, result_valid && !result_tag};
  end

  // Check the entry pipeline and the GHASH queue
  always_comb begin
    if (started) begin
      fifo_pointers: assert ((fifo_read < 2'd3) && (fifo_write < 2'd3) && (fifo_count <= 3'd3));
      fifo_order: assert ({1'b0, fifo_write} == (({1'b0, fifo_read} + fifo_count) % 3'd3));
      credit_held: assert ({2'd0, c1_valid} + {2'd0, c2_valid} + fifo_count <= 3'd3);
      start_pending: assert (!hash_start || pend_valid);
      queue_order: assert (!next_valid || pend_valid);
      pend_report_fold: assert (!(pend_valid && pend_report) || (pend_kind == 2'd2));
      next_report_fold: assert (!(next_valid && next_report) || (next_kind == 2'd2));
      product_unreported: assert ((digits_left == 2'd0) || !mult_report);
    end
  end

  // Check the count of open write-backs
  always_comb begin
    if (started) begin
      ends_counted: assert (writebacks_open == ends_queued + {2'd0, writeback_busy});
      one_end_hashing: assert (ends_hashing == {1'b0, writeback_busy});
      record_fits: assert (open_count < 4'd8);
      open_counted: assert (open_count == {1'b0, writebacks_open});
      last_open_forwarded: assert ((open_count == 4'd0) || (open_conn[open_count[2:0] - 3'd1] == forward_conn));
    end
  end

  // Check the read of the data state
  always_comb begin
    if (started) begin
      request_in_state: assert (!read_request || (gen_state == GEN_HASHKEY) || (gen_state == GEN_STATE));
      request_not_forwarded: assert (!(read_request && (gen_state == GEN_HASHKEY) && forward_hit));
      request_issued: assert (!read_request || (read_issued && !read_done && !read_capture));
      capture_issued: assert (!read_capture || (read_issued && !read_done));
      done_issued: assert (!read_done || read_issued);
      request_after_write_back: assert (!(read_request && own_open));
      read_after_write_back: assert (!(read_grant && own_open));
    end
  end

endmodule

bind txf_aligner write_back_wait_check u_write_back_wait_check (
  .gen_state    (4'(gen_state)),
  .c1_kind      (c1_control.kind),
  .c2_kind      (c2_control.kind),
  .fifo_kind    ('{fifo_control[0].kind, fifo_control[1].kind, fifo_control[2].kind}),
  .pend_valid   (u_ghash.pend_valid),
  .pend_report  (u_ghash.pend_report),
  .pend_tag     (u_ghash.pend_tag),
  .next_valid   (u_ghash.next_valid),
  .next_report  (u_ghash.next_report),
  .next_tag     (u_ghash.next_tag),
  .result_valid (u_ghash.result_valid),
  .result_tag   (u_ghash.result_tag),
  .mult_report  (u_ghash.mult_report),
  .hash_start   (u_ghash.start),
  .pend_kind    (u_ghash.pend_kind),
  .next_kind    (u_ghash.next_kind),
  .digits_left  (u_ghash.digits_left),
  .*
);

// Aligner with every input free
module write_back_wait_top (
  input logic         clk,
  input logic         rst,
  input logic         job_valid,
  input logic [1:0]   job_kind,
  input logic [7:0]   job_conn,
  input logic [31:0]  job_seq,
  input logic [11:0]  job_bytes,
  input logic [7:0]   job_addr,
  input logic [1:0]   job_mode,
  input logic [127:0] job_hash,
  input logic [11:0]  job_seg_offset,
  input logic [11:0]  job_length,
  input logic [14:0]  job_rec_offset,
  input logic [14:0]  job_rec_length,
  input logic         job_last,
  input logic         ks_valid,
  input logic [127:0] ks_data,
  input logic [127:0] buf_rd_data,
  input logic [127:0] dat_rghash,
  input logic [127:0] dat_rekctr,
  input logic         m_axis_tready
);

  // Hold scan_en low as in functional use
  txf_aligner u_aligner (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .job_valid      (job_valid),
    .job_ready      (),
    .job_kind       (job_kind),
    .job_conn       (job_conn),
    .job_seq        (job_seq),
    .job_bytes      (job_bytes),
    .job_addr       (job_addr),
    .job_mode       (job_mode),
    .job_hash       (job_hash),
    .job_seg_offset (job_seg_offset),
    .job_length     (job_length),
    .job_rec_offset (job_rec_offset),
    .job_rec_length (job_rec_length),
    .job_last       (job_last),
    .ks_valid       (ks_valid),
    .ks_ready       (),
    .ks_data        (ks_data),
    .buf_rd_valid   (),
    .buf_rd_addr    (),
    .buf_rd_data    (buf_rd_data),
    .buf_free_valid (),
    .buf_free_beats (),
    .dat_valid      (),
    .dat_write      (),
    .dat_conn       (),
    .dat_wghash     (),
    .dat_wekctr     (),
    .dat_rghash     (dat_rghash),
    .dat_rekctr     (dat_rekctr),
    .m_axis_tvalid  (),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tid     (),
    .m_axis_tuser   ()
  );

endmodule
