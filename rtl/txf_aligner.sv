// Record aligner

module txf_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Job stream
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_kind,
  input  logic [7:0]   job_conn,
  input  logic [31:0]  job_seq,
  input  logic [11:0]  job_bytes,
  input  logic [7:0]   job_addr,
  input  logic [1:0]   job_mode,
  input  logic [127:0] job_hash,
  input  logic [11:0]  job_seg_offset,
  input  logic [11:0]  job_length,
  input  logic [14:0]  job_rec_offset,
  input  logic [14:0]  job_rec_length,
  input  logic         job_last,

  // Keystream
  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,

  // Payload buffer
  output logic         buf_rd_valid,
  output logic [7:0]   buf_rd_addr,
  input  logic [127:0] buf_rd_data,
  output logic         buf_free_valid,
  output logic [8:0]   buf_free_beats,

  // Data state
  output logic         dat_valid,
  output logic         dat_write,
  output logic [7:0]   dat_conn,
  output logic [127:0] dat_wghash,
  output logic [127:0] dat_wekctr,
  input  logic [127:0] dat_rghash,
  input  logic [127:0] dat_rekctr,

  // Output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tid,
  output logic [31:0]  m_axis_tuser
);

  // Job kinds and segment modes
  localparam logic [1:0] JOB_SEG   = 2'd0;
  localparam logic [1:0] JOB_PIECE = 2'd1;
  localparam logic [1:0] JOB_ABORT = 2'd2;
  localparam logic [1:0] MODE_DROP = 2'd2;

  // Pipeline entry kinds
  localparam logic [3:0] ENTRY_SEGMENT = 4'd0;
  localparam logic [3:0] ENTRY_HASHKEY = 4'd1;
  localparam logic [3:0] ENTRY_STATE   = 4'd2;
  localparam logic [3:0] ENTRY_AAD     = 4'd3;
  localparam logic [3:0] ENTRY_HEADER  = 4'd4;
  localparam logic [3:0] ENTRY_PAYLOAD = 4'd5;
  localparam logic [3:0] ENTRY_TAG     = 4'd6;
  localparam logic [3:0] ENTRY_LENGTH  = 4'd7;
  localparam logic [3:0] ENTRY_J0      = 4'd8;
  localparam logic [3:0] ENTRY_END     = 4'd9;
  localparam logic [3:0] ENTRY_ABORT   = 4'd10;

  // Record regions
  localparam logic [1:0] REGION_HEADER  = 2'd0;
  localparam logic [1:0] REGION_PAYLOAD = 2'd1;
  localparam logic [1:0] REGION_TAG     = 2'd2;

  // GHASH operations
  localparam logic [1:0] OP_HASHKEY = 2'd0;
  localparam logic [1:0] OP_LOAD    = 2'd1;
  localparam logic [1:0] OP_FOLD    = 2'd2;
  localparam logic [1:0] OP_MULT    = 2'd3;

  localparam int FIFO_DEPTH = 3;

  // Entry control fields
  typedef struct packed {
    logic [3:0]  kind;
    logic [15:0] lane_mask;
    logic [3:0]  rotation;
    logic        beat_end;
    logic        segment_end;
    logic        record_start;
    logic        block_end;
  } control_t;

  typedef enum logic [3:0] {
    GEN_IDLE,
    GEN_HASHKEY,
    GEN_STATE,
    GEN_PIECE,
    GEN_SETUP,
    GEN_AAD,
    GEN_CHUNK,
    GEN_LENGTH,
    GEN_J0,
    GEN_END
  } gen_state_t;

  // Header bytes in lane order, also the AAD block
  function automatic logic [127:0] header_block(input logic [14:0] length);
    return {88'd0, length[7:0], 1'b0, length[14:8], 8'h03, 8'h03, 8'h17};
  endfunction

  // Length block for a 5-byte AAD
  function automatic logic [127:0] length_block(input logic [14:0] length);
    logic [17:0] bits;
    bits = {length - 15'd16, 3'd0};
    return {bits[7:0], bits[15:8], 6'd0, bits[17:16], 40'd0, 8'h28, 56'd0};
  endfunction

  // Expand a lane mask to bits
  function automatic logic [127:0] byte_mask(input logic [15:0] lanes);
    logic [127:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[8*i +: 8] = {8{lanes[i]}};
    end
    return bits;
  endfunction

  logic         ks_take;

  // Take keystream blocks straight from the ring's output register
  assign ks_ready = ks_take;

  // Job holding register

  logic         hold_valid;
  logic         hold_take;
  logic         hold_load;
  logic         hold_clk;
  logic [1:0]   hold_kind;
  logic [7:0]   hold_conn;
  logic [31:0]  hold_seq;
  logic [11:0]  hold_bytes;
  logic [7:0]   hold_addr;
  logic [1:0]   hold_mode;
  logic [127:0] hold_hash;
  logic [11:0]  hold_seg_offset;
  logic [11:0]  hold_length;
  logic [14:0]  hold_rec_offset;
  logic [14:0]  hold_rec_length;
  logic         hold_last;

  // Take the next job while the current piece runs, so that the scheduler can issue the next segment's counters
  // before this segment ends. The ready comes from a flop.
  assign job_ready = ~hold_valid;
  assign hold_load = job_valid & ~hold_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
  end

  txf_icg u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Keep the piece fields in the hash bits, which a piece does not use
  always_ff @(posedge hold_clk) begin
    hold_kind <= job_kind;
    hold_conn <= job_conn;
    hold_seq  <= job_seq;
    hold_bytes <= job_bytes;
    hold_addr <= job_addr;
    hold_mode <= job_mode;
    if (job_kind == JOB_PIECE) begin
      hold_hash <= {73'd0, job_last, job_rec_length, job_rec_offset, job_length, job_seg_offset};
    end else begin
      hold_hash <= job_hash;
    end
  end

  assign hold_seg_offset = hold_hash[11:0];
  assign hold_length     = hold_hash[23:12];
  assign hold_rec_offset = hold_hash[38:24];
  assign hold_rec_length = hold_hash[53:39];
  assign hold_last       = hold_hash[54];

  // Chunk generator

  gen_state_t   gen_state;
  logic [7:0]   seg_conn;
  logic [7:0]   seg_addr;
  logic [7:0]   seg_beats;
  logic [7:0]   seg_freed;
  logic [11:0]  piece_offset;
  logic [11:0]  piece_left;
  logic [14:0]  piece_record;
  logic [14:0]  rec_length;
  logic [14:0]  payload_length;
  logic         payload_empty;
  logic         piece_last;
  logic [1:0]   region;
  logic [14:0]  region_left;
  logic [3:0]   source_lane;
  logic [127:0] ks_current;
  logic         ks_have;
  logic [127:0] tag;
  logic         tag_valid;
  logic         forward_valid;
  logic [7:0]   forward_conn;
  logic [2:0]   writebacks_open;

  logic         credit;
  logic         fire;
  logic [3:0]   fire_kind;
  logic [127:0] fire_source;
  logic [3:0]   fire_rotation;
  logic         chunk_ready;
  logic [4:0]   to_beat;
  logic [4:0]   to_block;
  logic [4:0]   chunk_length;
  logic [4:0]   to_region;
  logic [4:0]   to_piece;
  logic         beat_first;
  logic         block_first;
  logic         region_first;
  logic         chunk_piece_end;
  logic [14:0]  region_after_beat;
  logic [14:0]  region_after_block;
  logic [14:0]  region_after_piece;
  logic [11:0]  piece_after_beat;
  logic [11:0]  piece_after_block;
  logic [11:0]  piece_after_region;
  logic [11:0]  piece_after_piece;
  logic [11:0]  offset_after_beat;
  logic [11:0]  offset_after_other;
  logic [14:0]  region_left_next;
  logic         region_near;
  logic         region_near_next;
  logic         piece_near;
  logic         piece_near_next;
  logic [11:0]  piece_left_next;
  logic [11:0]  offset_next;
  logic         chunk_pops;
  logic         chunk_beat_end;
  logic         chunk_segment_end;
  logic         chunk_region_end;
  logic         chunk_block_end;
  logic         chunk_payload_end;
  logic         chunk_record_start;
  logic         j0_fire;
  logic         end_fire;
  logic         abort_fire;
  logic         state_read;
  logic         read_request;
  logic         read_grant;
  logic         read_capture;
  logic         read_issued;
  logic         read_done;
  logic [7:0]   read_conn;
  logic         read_allowed;
  logic         forward_hit;
  logic         tag_pending;
  logic [8:0]   free_now;
  logic         free_later;
  logic         writeback_done;
  logic         ghash_result_valid;
  logic         ghash_result_tag;
  logic [127:0] ghash_result_data;

  logic         c1_valid;
  logic         c2_valid;
  logic [2:0]   fifo_count;
  logic         fifo_pop;

  // Leave room in the FIFO for every entry in flight
  assign credit = ({2'd0, c1_valid} + {2'd0, c2_valid} + fifo_count) < 3'(FIFO_DEPTH);

  // Measure the chunk against beat, block, region and piece
  assign to_beat  = 5'd16 - {1'b0, piece_offset[3:0]};
  assign to_block = (region == REGION_PAYLOAD) ? (5'd16 - {1'b0, source_lane}) : 5'd16;
  // Saturate region and piece at 16 from flags kept in flops
  assign to_region = region_near ? region_left[4:0] : 5'd16;
  assign to_piece  = piece_near ? piece_left[4:0] : 5'd16;

  // Take the least of the four with every comparison in parallel
  assign beat_first   = (to_beat <= to_block) && (to_beat <= to_region) && (to_beat <= to_piece);
  assign block_first  = (to_block < to_beat) && (to_block <= to_region) && (to_block <= to_piece);
  assign region_first = (to_region < to_beat) && (to_region < to_block) && (to_region <= to_piece);

  always_comb begin
    if (beat_first) begin
      chunk_length = to_beat;
    end else if (block_first) begin
      chunk_length = to_block;
    end else if (region_first) begin
      chunk_length = to_region;
    end else begin
      chunk_length = to_piece;
    end
  end

  // Subtract every candidate length in parallel with the choice, and carry into the beat count only at a beat end
  assign region_after_beat  = region_left - {10'd0, to_beat};
  assign region_after_block = region_left - {10'd0, to_block};
  assign region_after_piece = region_left - {10'd0, to_piece};
  assign piece_after_beat   = piece_left - {7'd0, to_beat};
  assign piece_after_block  = piece_left - {7'd0, to_block};
  assign piece_after_region = piece_left - {7'd0, to_region};
  assign piece_after_piece  = piece_left - {7'd0, to_piece};
  assign offset_after_beat  = {piece_offset[11:4] + 8'd1, 4'd0};
  assign offset_after_other = {piece_offset[11:4], piece_offset[3:0] + chunk_length[3:0]};

  // Test each candidate for a remainder of at most 16 as left <= 16 + length
  always_comb begin
    if (beat_first) begin
      region_left_next = region_after_beat;
      piece_left_next  = piece_after_beat;
      offset_next      = offset_after_beat;
      region_near_next = (region_left <= 15'd16 + {10'd0, to_beat});
      piece_near_next  = (piece_left <= 12'd16 + {7'd0, to_beat});
    end else if (block_first) begin
      region_left_next = region_after_block;
      piece_left_next  = piece_after_block;
      offset_next      = offset_after_other;
      region_near_next = (region_left <= 15'd16 + {10'd0, to_block});
      piece_near_next  = (piece_left <= 12'd16 + {7'd0, to_block});
    end else if (region_first) begin
      region_left_next = 15'd0;
      piece_left_next  = piece_after_region;
      offset_next      = offset_after_other;
      region_near_next = 1'b1;
      piece_near_next  = (piece_left <= 12'd16 + {7'd0, to_region});
    end else begin
      region_left_next = region_after_piece;
      piece_left_next  = piece_after_piece;
      offset_next      = offset_after_other;
      region_near_next = (region_left <= 15'd16 + {10'd0, to_piece});
      piece_near_next  = 1'b1;
    end
  end

  // Classify the chunk
  assign chunk_piece_end    = piece_near && (chunk_length == piece_left[4:0]);
  assign chunk_segment_end  = piece_last && chunk_piece_end;
  assign chunk_beat_end     = (chunk_length == to_beat) || chunk_segment_end;
  assign chunk_region_end   = region_near && (chunk_length == region_left[4:0]);
  assign chunk_payload_end  = chunk_region_end && ((region == REGION_PAYLOAD) || ((region == REGION_HEADER) && payload_empty));
  assign chunk_block_end    = (region == REGION_PAYLOAD) && ((chunk_length == to_block) || chunk_region_end);
  assign chunk_record_start = (region == REGION_HEADER) && (source_lane == 4'd0);
  assign chunk_pops         = (region == REGION_PAYLOAD) && ((source_lane == 4'd0) || !ks_have);

  // Wait for the keystream block or the tag the chunk uses
  assign chunk_ready = credit && (!chunk_pops || ks_valid) && ((region != REGION_TAG) || tag_valid);

  // Select the entry from the state alone, so that no handshake reaches the data multiplexer
  always_comb begin
    fire_kind     = ENTRY_HEADER;
    fire_source   = header_block(rec_length);
    fire_rotation = 4'd0;
    case (gen_state)
      GEN_IDLE: begin
        fire_kind   = ENTRY_SEGMENT;
        fire_source = {87'd0, hold_mode[0], hold_seq, hold_conn};
      end
      GEN_HASHKEY: begin
        fire_kind   = ENTRY_HASHKEY;
        fire_source = hold_hash;
      end
      GEN_STATE: begin
        fire_kind   = ENTRY_STATE;
        fire_source = tag;
      end
      GEN_PIECE: begin
        fire_kind = ENTRY_ABORT;
      end
      GEN_AAD: begin
        fire_kind = ENTRY_AAD;
      end
      GEN_CHUNK: begin
        fire_rotation = piece_offset[3:0] - source_lane;
        case (region)
          REGION_PAYLOAD: begin
            fire_kind   = ENTRY_PAYLOAD;
            fire_source = chunk_pops ? ks_data : ks_current;
          end
          REGION_TAG: begin
            fire_kind   = ENTRY_TAG;
            fire_source = tag;
          end
          default: begin
            fire_kind   = ENTRY_HEADER;
            fire_source = header_block(rec_length);
          end
        endcase
      end
      GEN_LENGTH: begin
        fire_kind   = ENTRY_LENGTH;
        fire_source = length_block(rec_length);
      end
      GEN_J0: begin
        fire_kind   = ENTRY_J0;
        fire_source = ks_data;
      end
      GEN_END: begin
        fire_kind   = ENTRY_END;
        fire_source = ks_current;
      end
      default: begin
      end
    endcase
  end

  // Decide what enters the pipeline this cycle
  always_comb begin
    fire       = 1'b0;
    hold_take   = 1'b0;
    ks_take    = 1'b0;
    j0_fire    = 1'b0;
    end_fire   = 1'b0;
    abort_fire = 1'b0;
    state_read = 1'b0;
    free_now   = 9'd0;
    case (gen_state)
      GEN_IDLE: begin
        if (hold_valid) begin
          if (hold_kind != JOB_SEG) begin
            hold_take = 1'b1;
          end else if (hold_mode == MODE_DROP) begin
            hold_take = 1'b1;
            free_now = {1'b0, hold_bytes[11:4]} + {8'd0, hold_bytes[3:0] != 4'd0};
          end else if (credit) begin
            fire       = 1'b1;
            state_read = !forward_hit && read_allowed;
          end
        end
      end
      GEN_HASHKEY: begin
        if (credit && hold_valid) begin
          hold_take = 1'b1;
          fire     = 1'b1;
        end
      end
      GEN_STATE: begin
        state_read = !read_issued && read_allowed;
        fire       = credit && read_done;
      end
      GEN_PIECE: begin
        if (hold_valid) begin
          if (hold_kind == JOB_ABORT) begin
            if (credit) begin
              hold_take   = 1'b1;
              fire       = 1'b1;
              abort_fire = 1'b1;
              free_now   = {1'b0, seg_beats - seg_freed - {7'd0, free_later}};
            end
          end else begin
            hold_take = 1'b1;
          end
        end
      end
      GEN_AAD: begin
        fire = credit;
      end
      GEN_CHUNK: begin
        fire    = chunk_ready;
        ks_take = chunk_ready && chunk_pops;
      end
      GEN_LENGTH: begin
        fire = credit;
      end
      GEN_J0: begin
        fire    = credit && ks_valid;
        j0_fire = credit && ks_valid;
        ks_take = credit && ks_valid;
      end
      GEN_END: begin
        fire     = credit;
        end_fire = credit;
      end
      default: begin
      end
    endcase
  end

  // Step through segment, pieces and chunks
  always_ff @(posedge clk) begin
    if (rst) begin
      gen_state <= GEN_IDLE;
    end else begin
      case (gen_state)
        GEN_IDLE: begin
          if (fire) begin
            gen_state <= GEN_HASHKEY;
          end
        end
        GEN_HASHKEY: begin
          if (fire && forward_hit) begin
            gen_state <= GEN_PIECE;
          end else if (fire) begin
            gen_state <= GEN_STATE;
          end
        end
        GEN_STATE: begin
          if (fire) begin
            gen_state <= GEN_PIECE;
          end
        end
        GEN_PIECE: begin
          if (abort_fire) begin
            gen_state <= GEN_IDLE;
          end else if (hold_take && (hold_kind == JOB_PIECE)) begin
            gen_state <= GEN_SETUP;
          end
        end
        GEN_SETUP: begin
          if (piece_record == 15'd0) begin
            gen_state <= GEN_AAD;
          end else begin
            gen_state <= GEN_CHUNK;
          end
        end
        GEN_AAD: begin
          if (fire) begin
            gen_state <= GEN_CHUNK;
          end
        end
        GEN_CHUNK: begin
          if (fire) begin
            if (chunk_payload_end) begin
              gen_state <= GEN_LENGTH;
            end else if (chunk_piece_end && piece_last) begin
              gen_state <= GEN_END;
            end else if (chunk_piece_end) begin
              gen_state <= GEN_PIECE;
            end
          end
        end
        GEN_LENGTH: begin
          if (fire) begin
            gen_state <= GEN_J0;
          end
        end
        GEN_J0: begin
          if (fire) begin
            if ((piece_left == 12'd0) && piece_last) begin
              gen_state <= GEN_END;
            end else if (piece_left == 12'd0) begin
              gen_state <= GEN_PIECE;
            end else begin
              gen_state <= GEN_CHUNK;
            end
          end
        end
        GEN_END: begin
          if (fire) begin
            gen_state <= GEN_IDLE;
          end
        end
        default: begin
          gen_state <= GEN_IDLE;
        end
      endcase
    end
  end

  // Latch the segment
  always_ff @(posedge clk) begin
    if ((gen_state == GEN_IDLE) && fire) begin
      seg_conn   <= hold_conn;
      seg_addr   <= hold_addr;
      seg_beats  <= hold_bytes[11:4] + {7'd0, hold_bytes[3:0] != 4'd0};
    end
  end

  // Count the beats freed by chunks
  always_ff @(posedge clk) begin
    if ((gen_state == GEN_IDLE) && fire) begin
      seg_freed <= 8'd0;
    end else if (free_later) begin
      seg_freed <= seg_freed + 8'd1;
    end
  end

  // Latch a piece, then find its region
  always_ff @(posedge clk) begin
    if ((gen_state == GEN_PIECE) && hold_take && (hold_kind == JOB_PIECE)) begin
      piece_offset   <= hold_seg_offset;
      piece_left     <= hold_length;
      piece_near     <= (hold_length <= 12'd16);
      piece_record   <= hold_rec_offset;
      rec_length     <= hold_rec_length;
      payload_length <= (hold_rec_length <= 15'd16) ? 15'd0 : hold_rec_length - 15'd16;
      payload_empty  <= (hold_rec_length <= 15'd16);
      piece_last     <= hold_last;
    end else if (fire && (gen_state == GEN_CHUNK)) begin
      piece_offset <= offset_next;
      piece_left   <= piece_left_next;
      piece_near   <= piece_near_next;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_state == GEN_SETUP) begin
      if (piece_record < 15'd5) begin
        region      <= REGION_HEADER;
        region_left <= 15'd5 - piece_record;
        region_near <= 1'b1;
        source_lane <= piece_record[3:0];
      end else if (piece_record < payload_length + 15'd5) begin
        region      <= REGION_PAYLOAD;
        region_left <= payload_length + 15'd5 - piece_record;
        region_near <= ((payload_length + 15'd5 - piece_record) <= 15'd16);
        source_lane <= piece_record[3:0] - 4'd5;
      end else begin
        region      <= REGION_TAG;
        region_left <= rec_length + 15'd5 - piece_record;
        region_near <= 1'b1;
        source_lane <= piece_record[3:0] - payload_length[3:0] - 4'd5;
      end
    end else if (fire && (gen_state == GEN_CHUNK)) begin
      if (chunk_region_end) begin
        region      <= ((region == REGION_HEADER) && payload_empty) ? REGION_TAG : region + 2'd1;
        region_left <= ((region == REGION_HEADER) && !payload_empty) ? payload_length : 15'd16;
        region_near <= (region != REGION_HEADER) || (payload_length <= 15'd16);
        source_lane <= 4'd0;
      end else begin
        region_left <= region_left_next;
        region_near <= region_near_next;
        source_lane <= source_lane + chunk_length[3:0];
      end
    end
  end

  // Track the current keystream block
  always_ff @(posedge clk) begin
    if (read_capture) begin
      ks_current <= dat_rekctr;
    end else if (fire && (gen_state == GEN_CHUNK) && chunk_pops) begin
      ks_current <= ks_data;
    end
  end

  // Take a split block from the state only in the segment's first piece, since a later piece gets it again
  always_ff @(posedge clk) begin
    if ((gen_state == GEN_IDLE) && fire) begin
      ks_have <= 1'b1;
    end else if (fire && (gen_state == GEN_CHUNK) && chunk_piece_end) begin
      ks_have <= 1'b0;
    end else if (fire && (gen_state == GEN_CHUNK) && (region == REGION_PAYLOAD)) begin
      ks_have <= !chunk_block_end;
    end
  end

  // Keep the tag, or the loaded state until a new tag is due
  always_ff @(posedge clk) begin
    if (read_capture) begin
      tag <= dat_rghash;
    end else if (ghash_result_valid && ghash_result_tag) begin
      tag <= ghash_result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else if (j0_fire) begin
      tag_valid <= 1'b0;
    end else if (read_capture || (ghash_result_valid && ghash_result_tag)) begin
      tag_valid <= 1'b1;
    end
  end

  // Note a tag still due from GHASH, which must land before another connection's state
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pending <= 1'b0;
    end else if (j0_fire) begin
      tag_pending <= 1'b1;
    end else if (ghash_result_valid && ghash_result_tag) begin
      tag_pending <= 1'b0;
    end
  end

  // Remember the last segment for forwarding
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
    end else if (end_fire) begin
      forward_valid <= 1'b1;
    end else if (abort_fire) begin
      forward_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_fire) begin
      forward_conn <= seg_conn;
    end
  end

  // Forward the state of the segment just before, from the same connection
  assign read_conn   = (gen_state == GEN_IDLE) ? hold_conn : seg_conn;
  assign forward_hit = forward_valid && (forward_conn == read_conn);

  // Read the state early unless a write-back of the same connection is still open. With one open, it belongs to
  // the last segment to end.
  assign read_allowed = !tag_pending &&
                        ((writebacks_open == 3'd0) || ((writebacks_open == 3'd1) && (forward_conn != read_conn)));

  // Count write-backs not yet on the data port
  always_ff @(posedge clk) begin
    if (rst) begin
      writebacks_open <= 3'd0;
    end else begin
      writebacks_open <= writebacks_open + {2'd0, end_fire} - {2'd0, writeback_done};
    end
  end

  // Read the payload beat of a chunk
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_rd_valid <= 1'b0;
    end else begin
      buf_rd_valid <= fire && (gen_state == GEN_CHUNK) && (region == REGION_PAYLOAD);
    end
  end

  always_ff @(posedge clk) begin
    buf_rd_addr <= seg_addr + piece_offset[11:4];
  end

  // Free a beat the cycle after its last read
  always_ff @(posedge clk) begin
    if (rst) begin
      free_later <= 1'b0;
    end else begin
      free_later <= fire && (gen_state == GEN_CHUNK) && chunk_beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_free_valid <= 1'b0;
    end else begin
      buf_free_valid <= free_later || (free_now != 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    buf_free_beats <= free_now + {8'd0, free_later};
  end

  // Pipeline to the FIFO

  control_t     fire_control;
  control_t     c1_control;
  control_t     c2_control;
  logic [127:0] fire_rotated;
  logic [127:0] c1_data;
  logic [3:0]   c1_lane_first;
  logic [4:0]   c1_lane_count;
  logic [15:0]  c1_lanes;
  logic [127:0] c2_data;
  logic [127:0] c2_result;

  // Rotate the source to the beat lanes
  txf_align_rotate u_source_rotate (
    .data_in  (fire_source),
    .amount   (fire_rotation),
    .data_out (fire_rotated)
  );

  always_comb begin
    fire_control              = '0;
    fire_control.kind         = fire_kind;
    fire_control.rotation     = fire_rotation;
    fire_control.beat_end     = chunk_beat_end;
    fire_control.segment_end  = chunk_segment_end;
    fire_control.record_start = chunk_record_start;
    fire_control.block_end    = chunk_block_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      c1_valid <= fire;
      c2_valid <= c1_valid;
    end
  end

  // Expand the chunk's lanes one stage later, off the generator's loop
  always_ff @(posedge clk) begin
    c1_data       <= fire_rotated;
    c1_control    <= fire_control;
    c1_lane_first <= piece_offset[3:0];
    c1_lane_count <= chunk_length;
  end

  assign c1_lanes = (16'hffff >> (5'd16 - c1_lane_count)) << c1_lane_first;

  always_ff @(posedge clk) begin
    c2_data              <= c1_data;
    c2_control           <= c1_control;
    c2_control.lane_mask <= c1_lanes;
  end

  // Encrypt the payload as its beat returns
  assign c2_result = c2_data ^ ((c2_control.kind == ENTRY_PAYLOAD) ? buf_rd_data : 128'd0);

  // Entry FIFO

  logic [127:0] fifo_data [FIFO_DEPTH];
  control_t     fifo_control [FIFO_DEPTH];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [127:0] head_data;
  control_t     head;

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      fifo_data[fifo_write]    <= c2_result;
      fifo_control[fifo_write] <= c2_control;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (c2_valid) begin
        fifo_write <= (fifo_write == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, c2_valid} - {2'd0, fifo_pop};
    end
  end

  assign head_data = fifo_data[fifo_read];
  assign head      = fifo_control[fifo_read];

  // Output beats and GHASH operations

  logic         head_valid;
  logic [7:0]   out_conn;
  logic [31:0]  out_seq;
  logic         out_replay;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_sent;
  logic [127:0] merged_data;
  logic [15:0]  merged_keep;
  logic [127:0] cipher_block;
  logic [15:0]  block_lanes;
  logic [127:0] hash_block;
  logic [127:0] hash_next;
  logic         push;
  logic         push_ready;
  logic [127:0] push_data;
  logic [15:0]  push_keep;
  logic         push_last;
  logic         is_beat;
  logic         needs_push;
  logic         needs_op;
  logic         op_valid;
  logic         op_ready;
  logic [1:0]   op_kind;
  logic         op_report;
  logic         op_tag;
  logic [127:0] op_data;
  logic         writeback_busy;
  logic [7:0]   writeback_conn;
  logic [127:0] writeback_ekctr;
  logic         head_blocked;

  assign head_valid = (fifo_count != 3'd0);

  // Merge the head into the beat
  assign merged_data = beat_data | (head_data & byte_mask(head.lane_mask));
  assign merged_keep = beat_keep | head.lane_mask;

  // Rotate ciphertext and its lanes back to record alignment
  txf_align_rotate u_cipher_rotate (
    .data_in  (head_data),
    .amount   (4'd0 - head.rotation),
    .data_out (cipher_block)
  );

  assign block_lanes = 16'({head.lane_mask, head.lane_mask} >> head.rotation);
  assign hash_next   = hash_block | (cipher_block & byte_mask(block_lanes));

  // Decide what the head needs
  assign is_beat = (head.kind == ENTRY_HEADER) || (head.kind == ENTRY_PAYLOAD) || (head.kind == ENTRY_TAG);

  always_comb begin
    needs_push = is_beat && head.beat_end && !out_replay;
    needs_op   = 1'b0;
    push_data  = merged_data;
    push_keep  = merged_keep;
    push_last  = head.segment_end;
    op_kind    = OP_FOLD;
    op_report  = 1'b0;
    op_tag     = 1'b0;
    op_data    = head_data;
    case (head.kind)
      ENTRY_HASHKEY: begin
        needs_op = 1'b1;
        op_kind  = OP_HASHKEY;
      end
      ENTRY_STATE: begin
        needs_op = 1'b1;
        op_kind  = OP_LOAD;
      end
      ENTRY_AAD: begin
        needs_op = 1'b1;
        op_kind  = OP_LOAD;
      end
      ENTRY_HEADER: begin
        needs_op = head.record_start;
        op_kind  = OP_MULT;
        op_data  = 128'd0;
      end
      ENTRY_PAYLOAD: begin
        needs_op = head.block_end;
        op_kind  = OP_MULT;
        op_data  = hash_next;
      end
      ENTRY_LENGTH: begin
        needs_op = 1'b1;
        op_kind  = OP_MULT;
      end
      ENTRY_J0: begin
        needs_op  = 1'b1;
        op_kind   = OP_FOLD;
        op_report = 1'b1;
        op_tag    = 1'b1;
      end
      ENTRY_END: begin
        needs_op  = 1'b1;
        op_kind   = OP_FOLD;
        op_report = 1'b1;
        op_data   = hash_block;
      end
      ENTRY_ABORT: begin
        needs_push = beat_sent && !out_replay;
        push_data  = 128'd0;
        push_keep  = 16'd0;
        push_last  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Complete the head when every consumer takes it
  assign head_blocked = (needs_push && !push_ready) || ((head.kind == ENTRY_END) && writeback_busy);
  assign op_valid     = head_valid && needs_op && !head_blocked;
  assign fifo_pop     = head_valid && !head_blocked && (!needs_op || op_ready);
  assign push         = fifo_pop && needs_push;

  // Take the segment fields for the beats
  always_ff @(posedge clk) begin
    if (fifo_pop && (head.kind == ENTRY_SEGMENT)) begin
      out_conn   <= head_data[7:0];
      out_seq    <= head_data[39:8];
      out_replay <= head_data[40];
    end
  end

  // Assemble the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_data <= 128'd0;
      beat_keep <= 16'd0;
    end else if (fifo_pop && is_beat) begin
      if (head.beat_end) begin
        beat_data <= 128'd0;
        beat_keep <= 16'd0;
      end else begin
        beat_data <= merged_data;
        beat_keep <= merged_keep;
      end
    end else if (fifo_pop && (head.kind == ENTRY_ABORT)) begin
      beat_data <= 128'd0;
      beat_keep <= 16'd0;
    end
  end

  // Remember whether a beat of the segment left
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sent <= 1'b0;
    end else if (fifo_pop && ((head.kind == ENTRY_END) || (head.kind == ENTRY_ABORT))) begin
      beat_sent <= 1'b0;
    end else if (push) begin
      beat_sent <= 1'b1;
    end
  end

  // Gather ciphertext into the GHASH block
  always_ff @(posedge clk) begin
    if (rst) begin
      hash_block <= 128'd0;
    end else if (fifo_pop) begin
      case (head.kind)
        ENTRY_PAYLOAD: hash_block <= head.block_end ? 128'd0 : hash_next;
        ENTRY_END:     hash_block <= 128'd0;
        ENTRY_ABORT:   hash_block <= 128'd0;
        default:       hash_block <= hash_block;
      endcase
    end
  end

  txf_ghash u_ghash (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_kind      (op_kind),
    .op_report    (op_report),
    .op_tag       (op_tag),
    .op_data      (op_data),
    .result_valid (ghash_result_valid),
    .result_tag   (ghash_result_tag),
    .result_data  (ghash_result_data)
  );

  txf_align_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (push),
    .in_ready      (push_ready),
    .in_data       (push_data),
    .in_keep       (push_keep),
    .in_last       (push_last),
    .in_id         (out_conn),
    .in_user       (out_seq),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  // Data state port

  // Hold the write-back until GHASH reports the state
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_busy <= 1'b0;
    end else if (op_valid && op_ready && (head.kind == ENTRY_END)) begin
      writeback_busy <= 1'b1;
    end else if (writeback_done) begin
      writeback_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && op_ready && (head.kind == ENTRY_END)) begin
      writeback_conn  <= out_conn;
      writeback_ekctr <= head_data;
    end
  end

  assign writeback_done = ghash_result_valid && !ghash_result_tag;

  // Request the state read from a flop, and hold it while a write-back takes the port
  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_request <= state_read || (read_request && writeback_done);
      read_capture <= read_grant;
    end
  end

  assign read_grant = read_request && !writeback_done;

  // Track the read of the segment's state
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_done   <= 1'b0;
    end else if ((gen_state == GEN_IDLE) && fire) begin
      read_issued <= state_read;
      read_done   <= 1'b0;
    end else begin
      read_issued <= read_issued || state_read;
      read_done   <= read_done || read_capture;
    end
  end

  // Write the state straight from the GHASH accumulator, which holds it for this cycle
  assign dat_valid  = read_request || writeback_done;
  assign dat_write  = writeback_done;
  assign dat_conn   = writeback_done ? writeback_conn : seg_conn;
  assign dat_wghash = ghash_result_data;
  assign dat_wekctr = writeback_ekctr;

endmodule
