// Segment scheduler
module txf_sched (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_reset,
  input  logic         scan_en,
  input  logic         clear_done,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         resync_valid,
  input  logic         resync_ready,
  output logic [63:0]  resync_data,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [7:0]   seg_conn,
  input  logic [31:0]  seg_seq,
  input  logic         seg_replay,
  input  logic [11:0]  seg_bytes,
  input  logic [7:0]   seg_addr,
  input  logic         seg_oversize,
  output logic         job_valid,
  input  logic         job_ready,
  output logic [1:0]   job_kind,
  output logic [7:0]   job_conn,
  output logic [31:0]  job_seq,
  output logic [11:0]  job_bytes,
  output logic [7:0]   job_addr,
  output logic [1:0]   job_mode,
  output logic [127:0] job_hash,
  output logic [11:0]  job_seg_offset,
  output logic [11:0]  job_length,
  output logic [14:0]  job_rec_offset,
  output logic [14:0]  job_rec_length,
  output logic         job_last,
  output logic         ks_req_valid,
  input  logic         ks_req_ready,
  output logic [127:0] ks_req_block,
  output logic [255:0] ks_req_key,
  output logic         ks_req_key256,
  output logic         ctl_valid,
  output logic         ctl_write,
  output logic [7:0]   ctl_conn,
  output logic         ctl_write_record,
  output logic         ctl_write_recseq,
  output logic         ctl_write_status,
  output logic [63:0]  ctl_wrecord,
  output logic [63:0]  ctl_wrecseq,
  output logic [63:0]  ctl_wstatus,
  input  logic [63:0]  ctl_rrecord,
  input  logic [63:0]  ctl_rrecseq,
  input  logic [63:0]  ctl_rstatus,
  input  logic [127:0] ctl_rkey_lo,
  input  logic [127:0] ctl_rkey_hi,
  input  logic [127:0] ctl_rhash,
  input  logic [127:0] ctl_riv,
  input  logic [15:0]  desc_timeout,
  output logic [5:0]   released_count,
  output logic         desc_dropped,
  output logic         seg_dropped,
  output logic         resync_raised,
  output logic [5:0]   pool_used,
  output logic [2:0]   restart_used
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_PARKED = 2'd2;
  localparam logic [1:0] STATE_RESTART = 2'd3;

  localparam logic [1:0] KIND_SEG = 2'd0;
  localparam logic [1:0] KIND_PIECE = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  localparam logic [1:0] MODE_SEND = 2'd0;
  localparam logic [1:0] MODE_REPLAY = 2'd1;
  localparam logic [1:0] MODE_DROP = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    CAPTURE,
    CHECK,
    DECIDE,
    DROP,
    TAKE,
    PREPARE,
    SEGJOB,
    WALK_REMAIN,
    WALK_LENGTH,
    WALK_CLIP,
    WALK_BLOCKS,
    EMIT,
    TIMEOUT,
    WRITEBACK
  } step_t;

  step_t step;

  // Descriptor port registers
  logic         desc_ready_q;
  logic         desc_q_valid;
  logic [127:0] desc_q_data;
  logic         desc_accept;
  logic         desc_restart;

  assign desc_ready = desc_ready_q & ~port_reset;
  assign desc_accept = desc_valid & desc_ready;
  assign desc_restart = desc_q_data[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_q_valid <= 1'b0;
    end else begin
      desc_q_valid <= desc_accept;
    end
    if (desc_accept) begin
      desc_q_data <= desc_data;
    end
  end

  // Restart queue
  logic [7:0]  restart_conn [4];
  logic [14:0] restart_length [4];
  logic [31:0] restart_tcp [4];
  logic [63:0] restart_recseq [4];
  logic [2:0]  restart_count;
  logic        restart_push;
  logic        restart_pop;
  logic [2:0]  restart_count_next;
  logic [2:0]  restart_slot;

  assign restart_push = desc_q_valid & desc_restart;
  assign restart_count_next = restart_count + {2'd0, restart_push} - {2'd0, restart_pop};
  assign restart_slot = restart_count - {2'd0, restart_pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (restart_push & (restart_slot == 3'(i))) begin
        restart_conn[i] <= desc_q_data[7:0];
        restart_length[i] <= desc_q_data[30:16];
        restart_tcp[i] <= desc_q_data[63:32];
        restart_recseq[i] <= desc_q_data[127:64];
      end else if (restart_pop & (i < 3)) begin
        restart_conn[i] <= restart_conn[(i + 1) % 4];
        restart_length[i] <= restart_length[(i + 1) % 4];
        restart_tcp[i] <= restart_tcp[(i + 1) % 4];
        restart_recseq[i] <= restart_recseq[(i + 1) % 4];
      end
    end
  end

  // Keep ready low while a restart could overflow
  logic desc_inflight_restart;

  assign desc_inflight_restart = desc_accept & desc_data[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_count <= '0;
      desc_ready_q <= 1'b0;
    end else begin
      restart_count <= restart_count_next;
      desc_ready_q <= clear_done & ((restart_count_next + {2'd0, desc_inflight_restart}) < 3'd4);
    end
  end

  assign restart_used = restart_count;

  // Pool of posted records
  logic        pool_take;
  logic        pool_found;
  logic [14:0] pool_length;
  logic [7:0]  search_conn;

  txf_pool u_pool (
    .clk            (clk),
    .rst            (rst),
    .insert_valid   (desc_q_valid & ~desc_restart),
    .insert_conn    (desc_q_data[7:0]),
    .insert_length  (desc_q_data[30:16]),
    .discard_valid  (restart_push),
    .discard_conn   (desc_q_data[7:0]),
    .search_conn    (search_conn),
    .take           (pool_take),
    .found_valid    (pool_found),
    .found_length   (pool_length),
    .insert_dropped (desc_dropped),
    .released_count (released_count),
    .used_count     (pool_used)
  );

  // Resync port register and one waiting resync
  logic [41:0] resync_entry [2];
  logic [1:0]  resync_count;
  logic        resync_push;
  logic        resync_pop;
  logic [41:0] resync_new;
  logic        resync_space;
  logic        resync_valid_q;

  assign resync_valid = resync_valid_q & ~port_reset;
  assign resync_pop = resync_valid & resync_ready;
  assign resync_data = {resync_entry[0][41:10], 22'd0, resync_entry[0][9:0]};
  assign resync_space = ~resync_count[1];

  always_ff @(posedge clk) begin
    if (resync_push & ((resync_count == 2'd0) | ((resync_count == 2'd1) & resync_pop))) begin
      resync_entry[0] <= resync_new;
    end else if (resync_pop) begin
      resync_entry[0] <= resync_entry[1];
    end
    if (resync_push) begin
      resync_entry[1] <= resync_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resync_count <= '0;
      resync_valid_q <= 1'b0;
    end else begin
      resync_count <= resync_count + {1'b0, resync_push} - {1'b0, resync_pop};
      resync_valid_q <= resync_push | resync_count[1] | (resync_count[0] & ~resync_pop);
    end
  end

  // Segment registers
  logic [7:0]  segment_conn;
  logic [31:0] segment_seq;
  logic        segment_replay;
  logic [11:0] segment_bytes;
  logic [7:0]  segment_addr;
  logic        segment_oversize;

  // Static context of the segment
  logic [127:0] key_low;
  logic [127:0] key_high;
  logic [127:0] hash_key;
  logic [97:0]  iv_word;

  // Control state of the connection
  logic [1:0]  conn_state;
  logic [31:0] expected;
  logic [14:0] offset;
  logic [14:0] length;
  logic [63:0] recseq;
  logic [15:0] finished;
  logic [15:0] dropped;

  // Words as read, restored when a segment is aborted
  logic [14:0] original_offset;
  logic [14:0] original_length;
  logic [63:0] original_recseq;
  logic [15:0] original_finished;

  // Walk state
  logic [11:0] remaining;
  logic [11:0] segment_offset;
  logic        first_piece;
  logic        loaded;
  logic        segment_emitted;
  logic        processed;
  logic        park;
  logic        raise;
  logic        aborted;
  logic        cancel;
  logic [1:0]  mode;
  logic [14:0] record_end;
  logic [14:0] payload_end;
  logic [15:0] wait_count;
  logic [15:0] timeout;

  // Piece arithmetic
  logic [14:0] record_left;
  logic [14:0] segment_end;
  logic        ends_segment;
  logic        ends_record;
  logic [11:0] piece_length;
  logic [14:0] piece_end;
  logic [14:0] payload_first;
  logic [14:0] payload_stop;
  logic        piece_j0;
  logic [10:0] range_first;
  logic [10:0] range_last;
  logic        range_blocks;
  logic        range_j0;
  logic        range_valid;
  logic        range_ready;

  // Check the segment sequence
  logic       sequence_match;
  logic       check_process;
  logic       check_park;
  logic       check_activate;

  assign sequence_match = segment_seq == expected;

  always_comb begin
    check_process = 1'b0;
    check_park = 1'b0;
    check_activate = 1'b0;
    if (segment_oversize | ~iv_word[97] | (conn_state == STATE_PARKED)) begin
      check_process = 1'b0;
    end else if (conn_state == STATE_RESTART) begin
      check_process = sequence_match;
      check_activate = sequence_match;
      check_park = ~sequence_match & segment_replay;
    end else begin
      check_process = sequence_match;
      check_park = ~sequence_match;
    end
  end

  // Prepare the next record sequence number in two steps
  // The walk changes recseq at most once in six cycles, so the sum is always settled when it is used.
  logic [31:0] recseq_low_plus;
  logic        recseq_low_carry;
  logic [63:0] recseq_plus;

  always_ff @(posedge clk) begin
    recseq_low_plus <= recseq[31:0] + 32'd1;
    recseq_low_carry <= &recseq[31:0];
    recseq_plus <= {recseq[63:32] + {31'd0, recseq_low_carry}, recseq_low_plus};
  end

  // Find the record offset at which the tag starts
  // A record with L below 16 gets an empty payload region, exactly as the data stage cuts it, so that both
  // count the same keystream blocks for every L.
  function automatic logic [14:0] tag_start(input logic [14:0] record_length);
    return (record_length[14:4] == 11'd0) ? 15'd5 : record_length - 15'd11;
  endfunction

  // Walk arithmetic per step
  logic [14:0] remaining_wide;
  logic        offset_in_header;
  logic        piece_has_payload;
  logic [14:0] payload_first_index;
  logic [14:0] payload_next_index;
  logic [14:0] payload_last_index;
  logic        skip_first;

  assign remaining_wide = {3'd0, remaining};
  assign offset_in_header = offset < 15'd5;
  assign piece_has_payload = payload_first < payload_stop;
  assign payload_first_index = payload_first - 15'd5;
  assign payload_next_index = payload_first + 15'd11;
  assign payload_last_index = payload_stop - 15'd6;
  assign skip_first = first_piece & (payload_first_index[3:0] != 4'd0);

  // Job register
  logic job_free;

  assign job_free = ~job_valid | job_ready;

  // Piece emission conditions
  logic need_range;
  logic emit_piece;

  assign need_range = range_blocks | range_j0;
  assign emit_piece = (step == EMIT) & job_free & (~need_range | range_ready);
  assign range_valid = (step == EMIT) & job_free & need_range;

  // Accept a segment when the counter stage holds no range of the last one
  // A waiting resync stops segments until the port takes the first, so that none is lost.
  assign seg_ready = (step == IDLE) & (restart_count == 3'd0) & range_ready & clear_done & resync_space;

  // Apply a restart by reading the status word and writing all three words
  // The status word keeps its counts, so the block index can only be cleared by a read and a write.
  logic restart_start;
  logic restart_read;
  logic restart_write;

  assign restart_start = (step == IDLE) & (restart_count != 3'd0) & clear_done & ~restart_read & ~restart_write;
  assign restart_pop = restart_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_read <= 1'b0;
      restart_write <= 1'b0;
    end else begin
      restart_read <= restart_start;
      restart_write <= restart_read;
    end
  end

  // Timed-out segments and drops need space for a resync
  logic drop_go;
  logic timeout_go;

  assign drop_go = (step == DROP) & (job_free | segment_oversize) & (resync_space | ~raise);
  assign timeout_go = (step == TIMEOUT) & job_free & (resync_space | cancel);

  // End the wait when a restart of the connection is accepted
  logic restart_hit;

  always_comb begin
    restart_hit = restart_push & (desc_q_data[7:0] == segment_conn);
    for (int i = 0; i < 4; i++) begin
      restart_hit = restart_hit | ((restart_count > 3'(i)) & (restart_conn[i] == segment_conn));
    end
  end

  assign pool_take = (step == TAKE) & pool_found & ~restart_hit;
  assign resync_push = (drop_go & raise) | (timeout_go & ~cancel);

  // Final record word
  logic [1:0]  final_state;
  logic [31:0] final_expected;
  logic [14:0] final_offset;
  logic [14:0] final_length;
  logic [63:0] final_recseq;
  logic [15:0] final_finished;
  logic [14:0] block_offset;

  assign final_offset = aborted ? original_offset : offset;
  assign final_length = aborted ? original_length : length;
  assign final_recseq = aborted ? original_recseq : recseq;
  assign final_finished = aborted ? original_finished : finished;
  assign block_offset = final_offset - 15'd5;

  always_comb begin
    final_state = conn_state;
    final_expected = expected;
    if (park) begin
      final_state = STATE_PARKED;
    end else if (processed & ~aborted) begin
      final_state = loaded ? STATE_ACTIVE : STATE_IDLE;
      final_expected = segment_seq + {20'd0, segment_bytes};
    end
  end

  // Write all three control words
  // Every write-back and every restart writes the record, sequence and status words together.
  assign ctl_write_record = ctl_write;
  assign ctl_write_recseq = ctl_write;
  assign ctl_write_status = ctl_write;

  // Sequence the segment
  always_ff @(posedge clk) begin
    timeout <= desc_timeout;
    ctl_valid <= 1'b0;
    seg_dropped <= 1'b0;
    resync_raised <= resync_push;
    if (job_ready) begin
      job_valid <= 1'b0;
    end
    if (rst) begin
      step <= IDLE;
      job_valid <= 1'b0;
      seg_dropped <= 1'b0;
      resync_raised <= 1'b0;
      search_conn <= '0;
    end else begin
      case (step)
        // Apply queued restarts, then take a segment
        IDLE: begin
          if (restart_write) begin
            ctl_valid <= 1'b1;
            ctl_write <= 1'b1;
            ctl_conn <= restart_conn[0];
            ctl_wrecord <= {STATE_RESTART, restart_length[0], 15'd0, restart_tcp[0]};
            ctl_wrecseq <= restart_recseq[0];
            ctl_wstatus <= {32'd0, ctl_rstatus[31:0]};
          end else if (restart_start) begin
            ctl_valid <= 1'b1;
            ctl_write <= 1'b0;
            ctl_conn <= restart_conn[0];
          end else if (seg_valid & seg_ready) begin
            segment_conn <= seg_conn;
            segment_seq <= seg_seq;
            segment_replay <= seg_replay;
            segment_bytes <= seg_bytes;
            segment_addr <= seg_addr;
            segment_oversize <= seg_oversize;
            search_conn <= seg_conn;
            ctl_valid <= 1'b1;
            ctl_write <= 1'b0;
            ctl_conn <= seg_conn;
            step <= READ;
          end
        end

        READ: begin
          step <= CAPTURE;
        end

        // Capture the words read for the segment
        CAPTURE: begin
          key_low <= ctl_rkey_lo;
          key_high <= ctl_rkey_hi;
          hash_key <= ctl_rhash;
          iv_word <= ctl_riv[97:0];
          expected <= ctl_rrecord[31:0];
          offset <= ctl_rrecord[46:32];
          length <= ctl_rrecord[61:47];
          conn_state <= ctl_rrecord[63:62];
          loaded <= ctl_rrecord[62];
          recseq <= ctl_rrecseq;
          finished <= ctl_rstatus[15:0];
          dropped <= ctl_rstatus[31:16];
          original_offset <= ctl_rrecord[46:32];
          original_length <= ctl_rrecord[61:47];
          original_recseq <= ctl_rrecseq;
          original_finished <= ctl_rstatus[15:0];
          aborted <= 1'b0;
          cancel <= 1'b0;
          remaining <= segment_bytes;
          segment_offset <= '0;
          first_piece <= 1'b1;
          segment_emitted <= 1'b0;
          step <= CHECK;
        end

        // Check the sequence number
        CHECK: begin
          processed <= check_process;
          park <= check_park;
          raise <= check_park;
          if (check_activate) begin
            conn_state <= STATE_ACTIVE;
          end
          mode <= segment_replay ? MODE_REPLAY : MODE_SEND;
          record_end <= length + 15'd5;
          payload_end <= tag_start(length);
          wait_count <= '0;
          step <= DECIDE;
        end

        DECIDE: begin
          if (~processed) begin
            step <= DROP;
          end else if (loaded) begin
            step <= SEGJOB;
          end else begin
            step <= TAKE;
          end
        end

        // Free the beats of a dropped segment
        DROP: begin
          if (drop_go) begin
            if (~segment_oversize) begin
              job_valid <= 1'b1;
              job_kind <= KIND_SEG;
              job_conn <= segment_conn;
              job_seq <= segment_seq;
              job_bytes <= segment_bytes;
              job_addr <= segment_addr;
              job_mode <= MODE_DROP;
              job_hash <= hash_key;
            end
            dropped <= dropped + 16'd1;
            seg_dropped <= 1'b1;
            step <= WRITEBACK;
          end
        end

        // Take the oldest posted record or wait
        TAKE: begin
          if (restart_hit) begin
            cancel <= 1'b1;
            step <= TIMEOUT;
          end else if (pool_found) begin
            length <= pool_length;
            offset <= '0;
            loaded <= 1'b1;
            step <= PREPARE;
          end else if (wait_count >= timeout) begin
            step <= TIMEOUT;
          end else begin
            wait_count <= wait_count + 16'd1;
          end
        end

        PREPARE: begin
          record_end <= length + 15'd5;
          payload_end <= tag_start(length);
          step <= segment_emitted ? WALK_REMAIN : SEGJOB;
        end

        // Send the segment job
        SEGJOB: begin
          if (job_free) begin
            job_valid <= 1'b1;
            job_kind <= KIND_SEG;
            job_conn <= segment_conn;
            job_seq <= segment_seq;
            job_bytes <= segment_bytes;
            job_addr <= segment_addr;
            job_mode <= mode;
            job_hash <= hash_key;
            segment_emitted <= 1'b1;
            step <= WALK_REMAIN;
          end
        end

        // Cut the next piece
        WALK_REMAIN: begin
          record_left <= record_end - offset;
          segment_end <= offset + remaining_wide;
          step <= WALK_LENGTH;
        end

        WALK_LENGTH: begin
          ends_segment <= remaining_wide <= record_left;
          ends_record <= remaining_wide >= record_left;
          if (remaining_wide <= record_left) begin
            piece_length <= remaining;
            piece_end <= segment_end;
          end else begin
            piece_length <= record_left[11:0];
            piece_end <= record_end;
          end
          step <= WALK_CLIP;
        end

        WALK_CLIP: begin
          payload_first <= offset_in_header ? 15'd5 : offset;
          payload_stop <= (piece_end < payload_end) ? piece_end : payload_end;
          piece_j0 <= (offset < payload_end) & (piece_end >= payload_end);
          step <= WALK_BLOCKS;
        end

        WALK_BLOCKS: begin
          range_first <= skip_first ? payload_next_index[14:4] : payload_first_index[14:4];
          range_last <= payload_last_index[14:4];
          range_blocks <= piece_has_payload & (~skip_first | (payload_first_index[14:4] != payload_last_index[14:4]));
          range_j0 <= piece_j0;
          step <= EMIT;
        end

        // Send the piece and its counter range
        EMIT: begin
          if (emit_piece) begin
            job_valid <= 1'b1;
            job_kind <= KIND_PIECE;
            job_seg_offset <= segment_offset;
            job_length <= piece_length;
            job_rec_offset <= offset;
            job_rec_length <= length;
            job_last <= ends_segment;
            offset <= piece_end;
            remaining <= remaining - piece_length;
            segment_offset <= segment_offset + piece_length;
            first_piece <= 1'b0;
            wait_count <= '0;
            // Unload the finished record, so that an idle word reads offset 0 and L 0
            if (ends_record) begin
              if (mode == MODE_SEND) begin
                finished <= finished + 16'd1;
              end
              recseq <= recseq_plus;
              loaded <= 1'b0;
              offset <= '0;
              length <= '0;
            end
            step <= ends_segment ? WRITEBACK : TAKE;
          end
        end

        // End the segment after a wait
        TIMEOUT: begin
          if (timeout_go) begin
            job_valid <= 1'b1;
            if (segment_emitted) begin
              job_kind <= KIND_ABORT;
            end else begin
              job_kind <= KIND_SEG;
              job_conn <= segment_conn;
              job_seq <= segment_seq;
              job_bytes <= segment_bytes;
              job_addr <= segment_addr;
              job_mode <= MODE_DROP;
              job_hash <= hash_key;
            end
            park <= ~cancel;
            aborted <= 1'b1;
            dropped <= dropped + 16'd1;
            seg_dropped <= 1'b1;
            step <= WRITEBACK;
          end
        end

        // Write the control words back
        WRITEBACK: begin
          ctl_valid <= 1'b1;
          ctl_write <= 1'b1;
          ctl_conn <= segment_conn;
          ctl_wrecord <= {final_state, final_length, final_offset, final_expected};
          ctl_wrecseq <= final_recseq;
          ctl_wstatus <= {21'd0, (final_offset < 15'd5) ? 11'd0 : block_offset[14:4], dropped, final_finished};
          step <= IDLE;
        end

        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // Resync entry of the current segment
  assign resync_new = {segment_seq, segment_replay, step == TIMEOUT, segment_conn};

  // Issue counter blocks
  txf_sched_counter u_counter (
    .clk           (clk),
    .rst           (rst),
    .range_valid   (range_valid),
    .range_ready   (range_ready),
    .range_recseq  (recseq),
    .range_first   (range_first),
    .range_last    (range_last),
    .range_blocks  (range_blocks),
    .range_j0      (range_j0),
    .key_low       (key_low),
    .key_high      (key_high),
    .iv_word       (iv_word),
    .ks_req_valid  (ks_req_valid),
    .ks_req_ready  (ks_req_ready),
    .ks_req_block  (ks_req_block),
    .ks_req_key    (ks_req_key),
    .ks_req_key256 (ks_req_key256)
  );

endmodule
