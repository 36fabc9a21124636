// Testbench record model

package txf_tb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import txf_tb_crypto_pkg::*;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ACTIVE = 1;
  localparam int STATE_PARKED = 2;
  localparam int STATE_RESTART = 3;

  localparam int POOL_ENTRIES = 32;
  localparam int MAX_SEGMENT = 2048;
  localparam int DESC_TIMEOUT_RESET = 4096;
  // Cycles from a segment's last beat to its time-out resync beyond DESC_TIMEOUT (interface specification)
  localparam int TIMEOUT_TO_RESYNC = 9;

  // Salt of the input bytes, set once a run
  logic [31:0] byte_salt = 32'h5a17_c3e1;

  // Input byte of a connection at a TCP position
  function automatic byte_t input_byte(int conn, logic [31:0] position);
    logic [31:0] x = position * 32'h9e37_79b1;
    x = x ^ {conn[7:0], 8'h00, conn[7:0], 8'h00} ^ byte_salt;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // Static words of one connection as written
  class static_context;
    logic [255:0] key;
    bit wide;
    block_t hash_key;
    logic [95:0] iv;
    bit enable;
    aes_key expanded;

    function new();
      key = '0;
      wide = 0;
      hash_key = '0;
      iv = '0;
      enable = 0;
      expanded = null;
    endfunction

    // Expand the key when a record needs it
    function aes_key get_key();
      if (expanded == null) expanded = new(key, wide);
      return expanded;
    endfunction

    function static_context copy();
      static_context c = new();
      c.key = key;
      c.wide = wide;
      c.hash_key = hash_key;
      c.iv = iv;
      c.enable = enable;
      c.expanded = expanded;
      return c;
    endfunction
  endclass

  // Wire bytes of one record
  class record_image;
    int conn;
    logic [31:0] start;
    int length;
    logic [63:0] recseq;
    byte_t framed [$];

    function new(int conn_in, logic [31:0] start_in, int length_in, logic [63:0] recseq_in, static_context words);
      byte_t aad [$];
      byte_t plain [$];
      byte_t cipher [$];
      block_t tag;
      logic [95:0] nonce;
      int payload = length_in - 16;
      conn = conn_in;
      start = start_in;
      length = length_in;
      recseq = recseq_in;

      // Build the header
      aad.push_back(8'h17);
      aad.push_back(8'h03);
      aad.push_back(8'h03);
      aad.push_back(byte_t'(length_in >> 8));
      aad.push_back(byte_t'(length_in));

      // Take the plaintext from the input stream
      for (int i = 0; i < payload; i++) plain.push_back(input_byte(conn_in, start_in + 32'(5 + i)));

      // XOR the record sequence number into IV bytes 4 to 11
      nonce = words.iv;
      for (int i = 0; i < 8; i++) nonce[8*(4+i) +: 8] = nonce[8*(4+i) +: 8] ^ recseq_in[8*(7-i) +: 8];

      gcm_encrypt(words.get_key(), words.hash_key, nonce, aad, plain, cipher, tag);
      framed = aad;
      for (int i = 0; i < payload; i++) framed.push_back(cipher[i]);
      for (int i = 0; i < 16; i++) framed.push_back(tag[8*i +: 8]);
    endfunction
  endclass

  // One segment expected on m_axis
  class expected_segment;
    int conn;
    logic [31:0] seq;
    byte_t data [$];
    bit aborted;
    int index;
    int starts;
  endclass

  // Live state of one connection
  class connection_model;
    int conn;
    int state;
    logic [31:0] expected;
    record_image current;
    int offset;
    logic [63:0] recseq;
    logic [15:0] finished;
    logic [15:0] dropped;
    int pool [$];

    function new(int conn_in);
      conn = conn_in;
      clear();
    endfunction

    // Return to the state after the live clear
    function void clear();
      state = STATE_IDLE;
      expected = '0;
      current = null;
      offset = 0;
      recseq = '0;
      finished = '0;
      dropped = '0;
      pool.delete();
    endfunction

    function logic [63:0] record_word();
      logic [63:0] w = '0;
      w[31:0] = expected;
      if (current != null) begin
        w[46:32] = 15'(offset);
        w[61:47] = 15'(current.length);
      end
      w[63:62] = 2'(state);
      return w;
    endfunction

    function logic [63:0] status_word();
      logic [63:0] w = '0;
      w[15:0] = finished;
      w[31:16] = dropped;
      if (current != null && offset >= 5) w[42:32] = 11'((offset - 5) / 16);
      return w;
    endfunction
  endclass

  // Outcome of one segment in the model
  typedef enum int {SEGMENT_SENT, SEGMENT_REPLAYED, SEGMENT_DROPPED, SEGMENT_PARKED, SEGMENT_TIMED_OUT,
                    SEGMENT_CUT} outcome_t;

  // Whole framer
  class framer_model;
    connection_model conns [256];
    static_context statics [256];
    int pool_total;
    logic [31:0] released;
    logic [31:0] desc_dropped;
    logic [31:0] seg_dropped;
    logic [31:0] resync_count;
    logic [15:0] desc_timeout;
    expected_segment expected_out [$];
    logic [63:0] expected_resync [$];
    int segments_expected;
    bit verbose;

    function new();
      for (int c = 0; c < 256; c++) begin
        conns[c] = new(c);
        statics[c] = new();
      end
      verbose = 0;
      segments_expected = 0;
      core_reset();
    endfunction

    // Apply a core reset: live state, pool, counters and queues
    function void core_reset();
      for (int c = 0; c < 256; c++) conns[c].clear();
      pool_total = 0;
      released = '0;
      desc_dropped = '0;
      seg_dropped = '0;
      resync_count = '0;
      desc_timeout = 16'(DESC_TIMEOUT_RESET);
      expected_out.delete();
      expected_resync.delete();
    endfunction

    // Write one static word as CTX_CMD does
    function void write_static(int conn, int word, logic [127:0] data);
      static_context s = statics[conn].copy();
      case (word)
        0: begin
          s.key[127:0] = data;
          s.expanded = null;
        end
        1: begin
          s.key[255:128] = data;
          s.expanded = null;
        end
        2: s.hash_key = data;
        default: begin
          s.iv = data[95:0];
          if (s.wide != data[96]) s.expanded = null;
          s.wide = data[96];
          s.enable = data[97];
        end
      endcase
      statics[conn] = s;
    endfunction

    // Post a normal descriptor, return 1 when the pool takes it. Only a post that the driver makes without
    // waiting for credits can find the pool full, since credits keep the others within 32.
    function bit post_normal(int conn, int length, bit uncredited);
      if (uncredited && pool_total >= POOL_ENTRIES) begin
        desc_dropped++;
        return 0;
      end
      pool_total++;
      conns[conn].pool.push_back(length);
      return 1;
    endfunction

    // Post a restart descriptor
    function void post_restart(int conn, logic [31:0] tcp, logic [63:0] recseq, int length);
      connection_model m = conns[conn];

      // Discard older pool entries of the connection
      released += 32'(m.pool.size());
      pool_total -= m.pool.size();
      m.pool.delete();

      // Load the restart record
      m.state = STATE_RESTART;
      m.expected = tcp;
      m.recseq = recseq;
      m.offset = 0;
      m.current = new(conn, tcp, length, recseq, statics[conn]);
    endfunction

    function void raise_resync(int conn, bit reason, bit replay, logic [31:0] seq);
      logic [63:0] r = '0;
      r[7:0] = 8'(conn);
      r[8] = reason;
      r[9] = replay;
      r[63:32] = seq;
      expected_resync.push_back(r);
      resync_count++;
    endfunction

    function void count_drop(int conn);
      seg_dropped++;
      conns[conn].dropped++;
    endfunction

    // Push the bytes that left before a time-out as an aborted segment
    function void push_abort(int conn, logic [31:0] seq, ref byte_t data [$], input int sent_bytes, int starts);
      expected_segment e;
      if (sent_bytes < 16) return;
      e = new();
      e.conn = conn;
      e.seq = seq;
      e.starts = starts;
      for (int i = 0; i < (sent_bytes / 16) * 16; i++) e.data.push_back(data[i]);
      e.aborted = 1;
      e.index = segments_expected++;
      expected_out.push_back(e);
    endfunction

    // Run one segment through the sequence check and the record walk.
    // cut_by_restart marks a segment that a restart ends during its descriptor wait.
    function outcome_t process_segment(int conn, logic [31:0] seq, int bytes, bit replay,
                                       bit cut_by_restart = 0);
      connection_model m = conns[conn];
      bit send;
      byte_t data [$];
      int position;
      int saved_state;
      logic [31:0] saved_expected;
      record_image saved_current;
      int saved_offset;
      logic [63:0] saved_recseq;
      logic [15:0] saved_finished;
      int starts = 0;

      // Drop oversize and disabled
      if (bytes > MAX_SEGMENT || !statics[conn].enable) begin
        count_drop(conn);
        return SEGMENT_DROPPED;
      end

      // Check the sequence number
      case (m.state)
        STATE_PARKED: begin
          count_drop(conn);
          return SEGMENT_DROPPED;
        end
        STATE_RESTART: begin
          if (seq != m.expected) begin
            count_drop(conn);
            if (!replay) return SEGMENT_DROPPED;
            m.state = STATE_PARKED;
            raise_resync(conn, 0, replay, seq);
            return SEGMENT_PARKED;
          end
        end
        default: begin
          if (seq != m.expected) begin
            count_drop(conn);
            m.state = STATE_PARKED;
            raise_resync(conn, 0, replay, seq);
            return SEGMENT_PARKED;
          end
        end
      endcase

      // Keep live state for a time-out
      saved_state = m.state;
      saved_expected = m.expected;
      saved_current = m.current;
      saved_offset = m.offset;
      saved_recseq = m.recseq;
      saved_finished = m.finished;

      // Walk the records over the segment
      send = !replay;
      position = 0;
      while (position < bytes) begin
        int take;
        if (m.current == null) begin
          if (m.pool.size() == 0) begin
            m.state = saved_state;
            m.expected = saved_expected;
            m.current = saved_current;
            m.offset = saved_offset;
            m.recseq = saved_recseq;
            m.finished = saved_finished;
            count_drop(conn);
            if (send) push_abort(conn, seq, data, position, starts);
            if (cut_by_restart) return SEGMENT_CUT;
            m.state = STATE_PARKED;
            raise_resync(conn, 1, replay, seq);
            return SEGMENT_TIMED_OUT;
          end
          m.current = new(conn, seq + 32'(position), m.pool.pop_front(), m.recseq, statics[conn]);
          pool_total--;
          released++;
          starts++;
          m.offset = 0;
        end
        take = 5 + m.current.length - m.offset;
        if (take > bytes - position) take = bytes - position;
        if (send) for (int i = 0; i < take; i++) data.push_back(m.current.framed[m.offset + i]);
        m.offset += take;
        position += take;
        if (m.offset == 5 + m.current.length) begin
          if (send) m.finished++;
          m.current = null;
          m.offset = 0;
          m.recseq++;
        end
      end

      // Advance the expected number
      m.expected = seq + 32'(bytes);
      m.state = (m.current == null) ? STATE_IDLE : STATE_ACTIVE;
      if (send) begin
        expected_segment e = new();
        e.conn = conn;
        e.seq = seq;
        e.data = data;
        e.aborted = 0;
        e.index = segments_expected++;
        e.starts = starts;
        expected_out.push_back(e);
        return SEGMENT_SENT;
      end
      return SEGMENT_REPLAYED;
    endfunction
  endclass

  // One planned record of a connection's stream, offsets from the stream origin
  class stream_record;
    longint start;
    int length;
    logic [63:0] recseq;

    function longint finish();
      return start + 5 + length;
    endfunction
  endclass

  // Record layout and send position of one connection
  class connection_stream;
    int conn;
    bit wide;
    logic [31:0] origin;
    logic [63:0] first_recseq;
    stream_record records [$];
    int posted;
    longint send_offset;
    int length_min;
    int length_max;
    int restart_barrier;

    function new(int conn_in, bit wide_in, logic [31:0] origin_in, logic [63:0] recseq_in);
      conn = conn_in;
      wide = wide_in;
      origin = origin_in;
      first_recseq = recseq_in;
      posted = 0;
      send_offset = 0;
      length_min = 17;
      length_max = 3000;
      restart_barrier = 0;
    endfunction

    function logic [31:0] tcp(longint offset);
      return origin + 32'(offset);
    endfunction

    function longint planned_end();
      if (records.size() == 0) return 0;
      return records[records.size()-1].finish();
    endfunction

    // Plan the next record with a given length
    function void plan(int length);
      stream_record r = new();
      r.start = planned_end();
      r.length = length;
      r.recseq = first_recseq + 64'(records.size());
      records.push_back(r);
    endfunction

    // Index of the record that holds a stream offset
    function int record_at(longint offset);
      for (int i = records.size() - 1; i >= 0; i--) begin
        if (records[i].start <= offset) return i;
      end
      return 0;
    endfunction
  endclass

endpackage
