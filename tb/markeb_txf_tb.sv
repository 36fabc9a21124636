// Markeb-TXF top-level testbench

module markeb_txf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import txf_tb_crypto_pkg::*;
  import txf_tb_vectors_pkg::*;
  import txf_tb_model_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_DESC_TIMEOUT = 12'h002;
  localparam logic [11:0] ADDR_RELEASED = 12'h003;
  localparam logic [11:0] ADDR_DESC_DROPPED = 12'h004;
  localparam logic [11:0] ADDR_SEG_DROPPED = 12'h005;
  localparam logic [11:0] ADDR_RESYNC_COUNT = 12'h006;
  localparam logic [11:0] ADDR_CTX_CONN = 12'h010;
  localparam logic [11:0] ADDR_CTX_CMD = 12'h011;
  localparam logic [11:0] ADDR_CTX_BUSY = 12'h012;
  localparam logic [11:0] ADDR_CTX_DATA0 = 12'h020;
  localparam logic [11:0] ADDR_LIVE_RECORD = 12'h030;
  localparam logic [11:0] ADDR_LIVE_STATUS = 12'h032;
  localparam logic [11:0] ADDR_LIVE_RECSEQ = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h5458_4631;

  // Disabled connection of the driver's flush segment after a core reset, never used for traffic
  localparam int FLUSH_CONN = 254;

  // Segment length choices
  localparam int SIZE_MIXED = 0;
  localparam int SIZE_FULL = 1;
  localparam int SIZE_TINY = 2;
  localparam int SIZE_BOUNDARY = 3;

  // Clocks and resets
  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 1;
  logic rst_reg_n = 1;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  bit core_clock_stopped = 0;

  // Stream in
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic [7:0] s_axis_tid = '0;
  logic [32:0] s_axis_tuser = '0;

  // Stream out
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [7:0] m_axis_tid;
  logic [31:0] m_axis_tuser;

  // Descriptor and resync
  logic desc_valid = 0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic resync_valid;
  logic resync_ready = 0;
  logic [63:0] resync_data;

  // Register port
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Scan
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  markeb_txf dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .resync_valid(resync_valid),
    .resync_ready(resync_ready),
    .resync_data(resync_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int errors = 0;
  longint core_cycle = 0;
  longint last_progress = 0;
  longint stall_limit = 40000;
  framer_model model;
  connection_stream streams [$];
  bit checks_armed = 0;
  bit finishing = 0;
  bit verbose = 0;
  bit skip_flush = 0;
  int post_ahead = 0;
  bit sink_own_reset = 0;
  int flushes_discarded = 0;
  int flushes_dropped = 0;

  // Per-cycle noise, kept apart from $urandom so that timing does not change the scenario
  logic [31:0] noise_state = 32'h2545_f491;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // Report an error
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR t=%0t cycle %0d: %s", $time, core_cycle, message);
  endfunction

  // End the run with its verdict
  function automatic void conclude(string reason);
    if (finishing) return;
    finishing = 1;
    if (reason != "") fail(reason);
    $display("run %s: %0d errors, %0d segments checked, %0d beats, %0d resyncs, %0d core cycles",
             test_name, errors, segments_checked, beats_checked, resyncs_checked, core_cycle);
    $display("flush segments: %0d taken by the discard, %0d dropped as a disabled connection's", flushes_discarded,
             flushes_dropped);
    $display("m_axis sink: %0d segments kept, %0d ended by the abort beat and discarded, %0d partial segments cleared by rst_core_n",
             sink_kept, sink_aborts, sink_cleared);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps);
      clk_core = !core_clock_stopped;
      #(core_high_ps * 1ps);
      clk_core = 0;
    end
  end

  initial begin
    #1.37ns;
    forever begin
      clk_reg = 1;
      #2ns;
      clk_reg = 0;
      #2ns;
    end
  end

  // Core reset bookkeeping
  longint core_release_cycles = 1000000;
  realtime core_reset_fall_time = -1000.0;
  bit core_ready_checked = 1;

  // Stream in driver

  typedef struct {
    int conn;
    logic [31:0] seq;
    int bytes;
    bit replay;
    int barrier;
    bit junk;
  } segment_item_t;

  segment_item_t segment_queue [$];
  segment_item_t s_item;
  bit s_busy = 0;
  int s_beat = 0;
  int s_beats = 0;
  int s_gap_percent = 0;
  longint segments_accepted = 0;

  // Descriptor driver state used by the stream driver
  int desc_pushed = 0;
  int desc_done = 0;

  function automatic void drive_beat();
    logic [127:0] data;
    int base = 16 * s_beat;
    int count = (s_item.bytes - base < 16) ? s_item.bytes - base : 16;
    for (int i = 0; i < 16; i++) begin
      if (i < count && !s_item.junk) data[8*i +: 8] = input_byte(s_item.conn, s_item.seq + 32'(base + i));
      else data[8*i +: 8] = 8'(noise());
    end
    s_axis_tdata <= data;
    s_axis_tkeep <= (count == 16) ? 16'hffff : 16'((32'd1 << count) - 1);
    s_axis_tlast <= (s_beat == s_beats - 1);

    // Drive tid and tuser on the first beat only, junk after it
    if (s_beat == 0 && !s_item.junk) begin
      s_axis_tid <= 8'(s_item.conn);
      s_axis_tuser <= {s_item.replay, s_item.seq};
    end else begin
      s_axis_tid <= 8'(noise());
      s_axis_tuser <= {1'(noise()), noise()};
    end
  endfunction

  always @(posedge clk_core) begin
    bit transferred;
    transferred = s_axis_tvalid && s_axis_tready;
    if (transferred) begin
      last_progress = core_cycle;
      if (verbose && s_beat == 0) $display("in segment: conn %0d seq %h bytes %0d replay %0d junk %0d", s_item.conn,
                                           s_item.seq, s_item.bytes, s_item.replay, s_item.junk);
      if (s_beat == s_beats - 1) begin
        s_busy = 0;
        segments_accepted++;
      end else begin
        s_beat++;
      end
    end
    if (!s_axis_tvalid || transferred) begin
      // Start the next segment once its descriptors have gone
      if (!s_busy && segment_queue.size() > 0 && desc_done >= segment_queue[0].barrier) begin
        s_item = segment_queue.pop_front();
        s_busy = 1;
        s_beat = 0;
        s_beats = (s_item.bytes + 15) / 16;
      end

      // Present a beat unless a gap is drawn
      if (s_busy && (s_gap_percent == 0 || noise() % 100 >= s_gap_percent)) begin
        drive_beat();
        s_axis_tvalid <= 1;
      end else begin
        s_axis_tvalid <= 0;
      end
    end
  end

  // Descriptor driver

  typedef struct {
    logic [127:0] data;
    bit normal;
    bit forced;
    int index;
  } desc_item_t;

  desc_item_t desc_queue [$];
  desc_item_t desc_item;
  bit desc_busy = 0;
  int desc_gap_percent = 0;
  logic [31:0] normal_posted = '0;
  logic [31:0] credits_returned = '0;
  bit credit_wait = 0;
  longint descriptors_accepted = 0;

  // Pool account by connection: normal descriptors posted, less record starts in segments that left m_axis.
  // A restart clears it, so it is exact only for a connection with no segment in flight at its restart.
  int posted_by_conn [256];
  int starts_by_conn [256];

  always @(posedge clk_core) begin
    bit transferred;
    transferred = desc_valid && desc_ready;
    if (transferred) begin
      last_progress = core_cycle;
      descriptors_accepted++;
      if (verbose) $display("descriptor %0d: conn %0d restart %0d L %0d", desc_item.index, desc_item.data[7:0],
                            desc_item.data[8], desc_item.data[30:16]);
      desc_done = desc_item.index + 1;
      if (desc_item.normal) begin
        normal_posted++;
        posted_by_conn[desc_item.data[7:0]]++;
      end else begin
        posted_by_conn[desc_item.data[7:0]] = 0;
        starts_by_conn[desc_item.data[7:0]] = 0;
      end
      desc_busy = 0;
    end
    if (!desc_valid || transferred) begin
      // Take the next descriptor when the credits allow it
      credit_wait = 0;
      if (!desc_busy && desc_queue.size() > 0) begin
        if (desc_queue[0].normal && !desc_queue[0].forced && normal_posted - credits_returned >= 32) begin
          credit_wait = 1;
        end else begin
          desc_item = desc_queue.pop_front();
          desc_busy = 1;
        end
      end
      if (desc_busy && (desc_gap_percent == 0 || noise() % 100 >= desc_gap_percent)) begin
        desc_valid <= 1;
        desc_data <= desc_item.data;
      end else begin
        desc_valid <= 0;
        desc_data <= {noise(), noise(), noise(), noise()};
      end
    end
  end

  // Stream out checker

  expected_segment m_current;
  int m_beat = 0;
  int m_ready_percent = 100;
  longint beats_checked = 0;
  longint segments_checked = 0;
  longint aborts_checked = 0;
  longint bytes_out = 0;
  longint segment_first_cycle [int];
  longint segment_last_cycle [int];
  int segment_bytes [int];
  bit m_valid_before = 0;
  bit m_ready_before = 0;
  logic [127:0] m_data_before;
  logic [15:0] m_keep_before;
  logic m_last_before;
  logic [7:0] m_id_before;
  logic [31:0] m_user_before;

  // Connections whose records are undefined, and the segment of one being passed over
  bit unchecked_conns [int];
  bit m_passing_over = 0;
  longint segments_passed_over = 0;

  // Segment that the checker saw end on this edge
  bit ended = 0;
  int ended_beats = 0;
  logic [7:0] ended_tid;
  logic [31:0] ended_tuser;

  function automatic void check_beat(logic [127:0] data, logic [15:0] keep, bit last, logic [7:0] id,
                                     logic [31:0] user);
    int remaining;
    int count;
    logic [15:0] keep_expected;
    bit last_expected;
    beats_checked++;
    bytes_out += $countones(keep);
    if (m_current == null) begin
      if (model.expected_out.size() == 0) begin
        fail($sformatf("unexpected beat on m_axis, tid %0d tuser %h keep %h last %0d", id, user, keep, last));
        return;
      end
      m_current = model.expected_out.pop_front();
      m_beat = 0;
      segment_first_cycle[m_current.index] = core_cycle;
      if (verbose) $display("out segment %0d: tid %0d tuser %h, expected conn %0d seq %h bytes %0d", m_current.index, id,
                            user, m_current.conn, m_current.seq, m_current.data.size());
    end
    if (id != 8'(m_current.conn) || user != m_current.seq) begin
      fail($sformatf("m_axis beat %0d: tid %0d tuser %h, expected tid %0d tuser %h", m_beat, id, user,
                     m_current.conn, m_current.seq));
    end

    // Check the abort beat
    if (m_current.aborted && keep == 16'h0000) begin
      if (!last) fail("abort beat without tlast");
      if (data != '0) fail("abort beat with tdata not zero");
      if (m_beat == 0) fail("abort beat without a beat before it");
      aborts_checked++;
      segments_checked++;
      starts_by_conn[m_current.conn] += m_current.starts;
      segment_last_cycle[m_current.index] = core_cycle;
      segment_bytes[m_current.index] = 16 * m_beat;
      m_current = null;
      return;
    end

    // Work out the expected keep and last
    remaining = m_current.data.size() - 16 * m_beat;
    if (remaining <= 0) begin
      fail($sformatf("m_axis beat %0d beyond the bytes of conn %0d seq %h", m_beat, m_current.conn, m_current.seq));
      m_current = null;
      return;
    end
    count = (remaining < 16) ? remaining : 16;
    keep_expected = (count == 16) ? 16'hffff : 16'((32'd1 << count) - 1);
    last_expected = !m_current.aborted && remaining <= 16;
    if (keep != keep_expected || last != last_expected) begin
      fail($sformatf("m_axis beat %0d of conn %0d seq %h: keep %h last %0d, expected keep %h last %0d", m_beat,
                     m_current.conn, m_current.seq, keep, last, keep_expected, last_expected));
    end

    // Compare the bytes
    for (int i = 0; i < count; i++) begin
      byte_t expected_byte = m_current.data[16*m_beat + i];
      if (data[8*i +: 8] !== expected_byte) begin
        fail($sformatf("m_axis byte %0d (beat %0d lane %0d) of conn %0d seq %h: %h, expected %h",
                       16*m_beat + i, m_beat, i, m_current.conn, m_current.seq, data[8*i +: 8], expected_byte));
        break;
      end
    end
    m_beat++;
    if (last) begin
      if (m_current.aborted) fail("aborted segment ended with data in its last beat");
      segments_checked++;
      starts_by_conn[m_current.conn] += m_current.starts;
      ended = 1;
      ended_beats = m_beat;
      ended_tid = 8'(m_current.conn);
      ended_tuser = m_current.seq;
      segment_last_cycle[m_current.index] = core_cycle;
      segment_bytes[m_current.index] = m_current.data.size();
      m_current = null;
    end
  endfunction

  // MAC scheduler receive side

  int sink_beats = 0;
  logic [7:0] sink_tid;
  logic [31:0] sink_tuser;
  longint sink_kept = 0;
  longint sink_aborts = 0;
  longint sink_cleared = 0;

  // Collect one beat, keep a segment at tlast and discard one that ends with the abort beat
  function automatic void sink_beat(logic [15:0] keep, bit last, logic [7:0] id, logic [31:0] user);
    if (sink_beats == 0) begin
      sink_tid = id;
      sink_tuser = user;
    end
    sink_beats++;
    if (!last) return;
    if (keep == 16'h0000) begin
      sink_aborts++;
    end else begin
      sink_kept++;
      if (!ended || sink_beats != ended_beats || sink_tid != ended_tid || sink_tuser != ended_tuser) begin
        fail($sformatf("m_axis sink kept a segment of %0d beats from tid %0d tuser %h, but the segment that ended had %0d from tid %0d tuser %h",
                       sink_beats, sink_tid, sink_tuser, ended_beats, ended_tid, ended_tuser));
      end
    end
    sink_beats = 0;
  endfunction

  always @(posedge clk_core) begin
    bit transferred;
    transferred = m_axis_tvalid && m_axis_tready;

    // Reset the sink with rst_core_n, the reset that both ends of m_axis share.
    // +sink_own_reset leaves it out, as a receive side on a reset of its own would be.
    if (!rst_core_n && !sink_own_reset) begin
      if (sink_beats > 0) begin
        sink_cleared++;
        $display("m_axis sink: rst_core_n clears %0d beats of a segment of tid %0d tuser %h", sink_beats, sink_tid,
                 sink_tuser);
      end
      sink_beats = 0;
    end

    // Hold the beat stable until it transfers
    if (checks_armed && rst_core_n && m_valid_before && !m_ready_before) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before the transfer");
      else if (m_axis_tdata !== m_data_before || m_axis_tkeep !== m_keep_before || m_axis_tlast !== m_last_before ||
               m_axis_tid !== m_id_before || m_axis_tuser !== m_user_before) begin
        fail("m_axis beat changed before the transfer");
      end
    end
    m_valid_before = m_axis_tvalid && rst_core_n;
    m_ready_before = m_axis_tready;
    m_data_before = m_axis_tdata;
    m_keep_before = m_axis_tkeep;
    m_last_before = m_axis_tlast;
    m_id_before = m_axis_tid;
    m_user_before = m_axis_tuser;

    if (transferred && checks_armed) begin
      last_progress = core_cycle;
      ended = 0;

      // Pass over the segments of a connection whose records are undefined
      if (m_passing_over || (m_current == null && unchecked_conns.exists(int'(m_axis_tid)))) begin
        if (!m_passing_over) segments_passed_over++;
        m_passing_over = !m_axis_tlast;
      end else begin
        check_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser);
        sink_beat(m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser);
      end
    end
    if (m_ready_percent >= 100) m_axis_tready <= 1;
    else m_axis_tready <= (noise() % 100 < m_ready_percent);
  end

  // Resync checker

  int resync_ready_percent = 100;
  longint resyncs_checked = 0;
  bit r_valid_before = 0;
  bit r_ready_before = 0;
  logic [63:0] r_data_before;

  always @(posedge clk_core) begin
    bit transferred;
    transferred = resync_valid && resync_ready;
    if (checks_armed && rst_core_n && r_valid_before && !r_ready_before) begin
      if (!resync_valid) fail("resync_valid fell before the transfer");
      else if (resync_data !== r_data_before) fail("resync_data changed before the transfer");
    end
    r_valid_before = resync_valid && rst_core_n;
    r_ready_before = resync_ready;
    r_data_before = resync_data;

    if (transferred && checks_armed && unchecked_conns.exists(int'(resync_data[7:0]))) begin
      last_progress = core_cycle;
      $display("resync of connection %0d passed over, its records are undefined: %h", resync_data[7:0], resync_data);
    end else if (transferred && checks_armed) begin
      last_progress = core_cycle;
      resyncs_checked++;
      if (model.expected_resync.size() == 0) begin
        fail($sformatf("unexpected resync %h", resync_data));
      end else begin
        logic [63:0] expected;
        expected = model.expected_resync.pop_front();
        if (resync_data !== expected) fail($sformatf("resync %h, expected %h", resync_data, expected));
        else $display("resync checked: conn %0d reason %0d replay %0d seq %h", expected[7:0], expected[8],
                      expected[9], expected[63:32]);
      end
    end
    if (resync_ready_percent >= 100) resync_ready <= 1;
    else resync_ready <= (noise() % 100 < resync_ready_percent);
  end

  // Core-domain rules and watchdog

  bit work_pending;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) core_release_cycles = 0;
    else if (core_release_cycles < 1000000) core_release_cycles++;

    // Keep every ready and valid low in reset and through the live clear
    if (checks_armed && (!rst_core_n || core_release_cycles < 256)) begin
      if (s_axis_tready || m_axis_tvalid || desc_ready || resync_valid) begin
        fail($sformatf("core port ready or valid %s (tready %0d tvalid %0d desc_ready %0d resync_valid %0d)",
                       rst_core_n ? $sformatf("%0d cycles after the core reset", core_release_cycles) :
                       "in core reset", s_axis_tready, m_axis_tvalid, desc_ready, resync_valid));
      end
    end

    // Expect the ports ready by 270 cycles after the release
    if (!core_ready_checked && rst_core_n && core_release_cycles >= 256) begin
      if (desc_ready && s_axis_tready) begin
        core_ready_checked = 1;
        $display("core ports ready %0d cycles after the core reset", core_release_cycles);
      end else if (core_release_cycles > 271) begin
        core_ready_checked = 1;
        fail("core ports not ready 270 cycles after the core reset");
      end
    end

    // Stop a run that makes no progress
    work_pending = segment_queue.size() > 0 || s_busy || desc_queue.size() > 0 || desc_busy ||
                   model.expected_out.size() > 0 || m_current != null || model.expected_resync.size() > 0;
    if (!work_pending || !rst_core_n) last_progress = core_cycle;
    if (core_cycle - last_progress > stall_limit) begin
      $display("stalled: %0d segments queued, busy %0d, %0d descriptors queued, credit wait %0d, %0d expected out, %0d expected resyncs",
               segment_queue.size(), s_busy, desc_queue.size(), credit_wait, model.expected_out.size(),
               model.expected_resync.size());
      conclude("no progress for too long");
    end
  end

  // Time the last beat on either stream
  longint stream_moved_cycle = 0;

  always @(posedge clk_core) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)) stream_moved_cycle = core_cycle;
  end

  // Register port master

  typedef struct {
    bit we;
    logic [11:0] addr;
    logic [31:0] wdata;
    int id;
  } reg_item_t;

  reg_item_t reg_queue [$];
  reg_item_t reg_current;
  int reg_state = 0;
  int reg_wait = 0;
  int reg_hold = 0;
  int reg_hold_cycles = 0;
  int reg_next_id = 0;
  bit reg_first_after_reset = 0;
  bit reg_disturbed = 0;
  bit reg_ack_before = 0;
  logic [31:0] reg_result [int];
  bit reg_aborted [int];
  bit reg_done [int];
  int reg_last_latency = 0;

  // Time the handshake edges
  realtime reg_req_rise_time = 0;
  realtime reg_ack_rise_time = 0;

  always @(posedge reg_req) reg_req_rise_time = $realtime;
  always @(posedge reg_ack) reg_ack_rise_time = $realtime;

  // Core reset or live clear in progress, seen from the register side
  function automatic bit core_blocked();
    return !rst_core_n || core_release_cycles < 256;
  endfunction

  always @(posedge clk_reg) begin
    // Keep reg_ack low in register reset and while the core is in reset or clearing
    if (checks_armed) begin
      if (!rst_reg_n && reg_ack) fail("reg_ack high in register reset");
      if (reg_ack && !reg_ack_before && core_blocked() && reg_ack_rise_time > core_reset_fall_time) begin
        fail("reg_ack rose during the core reset or the live clear");
      end
    end
    reg_ack_before = reg_ack;

    if (!rst_reg_n) begin
      if (reg_state != 0) begin
        reg_aborted[reg_current.id] = 1;
        reg_done[reg_current.id] = 1;
      end
      reg_state = 0;
      reg_req <= 0;
      reg_first_after_reset = 1;
    end else begin
      if (core_blocked() || core_clock_stopped) reg_disturbed = 1;
      case (reg_state)
        0: begin
          if (reg_queue.size() > 0 && !reg_ack) begin
            reg_current = reg_queue.pop_front();
            reg_req <= 1;
            reg_we <= reg_current.we;
            reg_addr <= reg_current.addr;
            reg_wdata <= reg_current.we ? reg_current.wdata : noise();
            reg_state = 1;
            reg_wait = 0;
            reg_hold = 0;
            reg_disturbed = core_blocked() || core_clock_stopped;
          end
        end
        1: begin
          reg_wait++;
          if (reg_ack) begin
            // Check the acknowledge latency
            reg_last_latency = reg_wait;
            if (checks_armed && !reg_disturbed && reg_wait > (reg_first_after_reset ? 25 : 17)) begin
              fail($sformatf("reg_ack took %0d clk_reg cycles for address %h", reg_wait, reg_current.addr));
            end
            reg_result[reg_current.id] = reg_rdata;
            reg_first_after_reset = 0;
            if (reg_hold >= reg_hold_cycles) begin
              reg_req <= 0;
              reg_state = 2;
            end else begin
              reg_hold++;
            end
          end
        end
        default: begin
          if (!reg_ack) begin
            reg_done[reg_current.id] = 1;
            reg_state = 0;
          end
        end
      endcase
    end
  end

  // Carry out one access and wait for it
  task automatic reg_access(bit we, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit aborted);
    reg_item_t item;
    int id = reg_next_id++;
    item.we = we;
    item.addr = addr;
    item.wdata = wdata;
    item.id = id;
    reg_queue.push_back(item);
    while (!reg_done.exists(id)) @(posedge clk_reg);
    rdata = reg_result.exists(id) ? reg_result[id] : 32'hdead_beef;
    aborted = reg_aborted.exists(id);
    reg_done.delete(id);
    reg_result.delete(id);
    reg_aborted.delete(id);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    reg_access(1, addr, data, unused, aborted);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit aborted;
    reg_access(0, addr, '0, data, aborted);
  endtask

  // Read and compare one register
  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s (address %h) reads %h, expected %h", name, addr, value, expected));
  endtask

  // Credits for normal descriptors from RELEASED and DESC_DROPPED
  initial begin
    forever begin
      @(posedge clk_core);
      if (credit_wait && !finishing) begin
        logic [31:0] released;
        logic [31:0] dropped;
        logic [31:0] base;
        bit aborted_released;
        bit aborted_dropped;
        base = normal_posted;

        // Read again when a register reset cut the access
        reg_access(0, ADDR_RELEASED, '0, released, aborted_released);
        reg_access(0, ADDR_DESC_DROPPED, '0, dropped, aborted_dropped);
        if (normal_posted == base && !aborted_released && !aborted_dropped) begin
          credits_returned = released + dropped;
          if (normal_posted - credits_returned >= 32) note_pool_shortage();
        end
      end
    end
  end

  // Traffic generation

  // Queue a normal descriptor for the port alone, return its index
  function automatic int queue_normal(int conn, int length, bit forced);
    desc_item_t item;
    logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
    data[7:0] = 8'(conn);
    data[8] = 0;
    data[30:16] = 15'(length);
    item.data = data;
    item.normal = 1;
    item.forced = forced;
    item.index = desc_pushed++;
    desc_queue.push_back(item);
    return item.index;
  endfunction

  // Queue a normal descriptor, return its index
  function automatic int push_normal(int conn, int length, bit forced = 0);
    void'(model.post_normal(conn, length, forced));
    return queue_normal(conn, length, forced);
  endfunction

  // Queue a restart descriptor, return its index
  function automatic int push_restart(int conn, logic [31:0] tcp, logic [63:0] recseq, int length);
    desc_item_t item;
    logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
    data[7:0] = 8'(conn);
    data[8] = 1;
    data[30:16] = 15'(length);
    data[63:32] = tcp;
    data[127:64] = recseq;
    item.data = data;
    item.normal = 0;
    item.forced = 0;
    item.index = desc_pushed++;
    model.post_restart(conn, tcp, recseq, length);
    desc_queue.push_back(item);
    return item.index;
  endfunction

  // Queue a segment as the model sees it
  function automatic outcome_t push_segment(int conn, logic [31:0] seq, int bytes, bit replay, int barrier,
                                            bit cut_by_restart = 0);
    segment_item_t item;
    outcome_t outcome = model.process_segment(conn, seq, bytes, replay, cut_by_restart);
    if (verbose) $display("queue segment: conn %0d seq %h bytes %0d replay %0d barrier %0d: %s", conn, seq, bytes,
                          replay, barrier, outcome.name());
    item.conn = conn;
    item.seq = seq;
    item.bytes = bytes;
    item.replay = replay;
    item.barrier = barrier;
    item.junk = 0;
    segment_queue.push_back(item);
    return outcome;
  endfunction

  // Draw a record length for a stream
  function automatic int pick_length(connection_stream st);
    int span = st.length_max - st.length_min;
    case ($urandom_range(9))
      0, 1, 2: return st.length_min + $urandom_range((span < 120) ? span : 120);
      3: return st.length_max;
      4: return st.length_min;
      default: return st.length_min + $urandom_range(span);
    endcase
  endfunction

  // Plan records up to an offset
  function automatic void plan_to(connection_stream st, longint offset);
    while (st.planned_end() < offset) st.plan(pick_length(st));
  endfunction

  // Draw a segment length that ends at a chosen place in a record
  function automatic int boundary_bytes(connection_stream st);
    longint first = st.send_offset;
    longint target;
    int index;
    stream_record r;
    plan_to(st, first + 2100);
    index = st.record_at(first + 1 + $urandom_range(2047));
    r = st.records[index];
    case ($urandom_range(4))
      0: target = r.start + 1 + $urandom_range(3);
      1: target = r.start + 5 + 16 * $urandom_range((r.length - 16) / 16) + 1 + $urandom_range(14);
      2: target = r.finish() - 1 - $urandom_range(14);
      3: target = r.start;
      default: target = r.start + 5 + (r.length - 16);
    endcase
    if (target <= first || target > first + MAX_SEGMENT) return 1 + $urandom_range(MAX_SEGMENT - 1);
    return int'(target - first);
  endfunction

  // Draw a segment length
  function automatic int pick_bytes(connection_stream st, int kind);
    case (kind)
      SIZE_FULL: return 1448;
      SIZE_TINY: return 1 + $urandom_range(39);
      SIZE_BOUNDARY: return boundary_bytes(st);
      default: begin
        case ($urandom_range(9))
          0, 1: return 1448;
          2: return MAX_SEGMENT;
          3, 4: return 1 + $urandom_range(63);
          5, 6, 7: return boundary_bytes(st);
          default: return 1 + $urandom_range(MAX_SEGMENT - 1);
        endcase
      end
    endcase
  endfunction

  // Send the stream's next segment; withhold leaves its record starts without descriptors
  function automatic outcome_t send_segment(connection_stream st, int bytes, bit replay = 0, bit withhold = 0,
                                            bit cut_by_restart = 0);
    longint first = st.send_offset;
    longint finish = first + bytes;
    int barrier = st.restart_barrier;
    bit first_post = 1;
    outcome_t outcome;
    plan_to(st, finish);

    // Post the descriptors of records that start inside the segment, the first before the segment
    while (!withhold && st.posted < st.records.size() && st.records[st.posted].start < finish) begin
      int index = push_normal(st.conn, st.records[st.posted].length);
      if (first_post && index + 1 > barrier) barrier = index + 1;
      first_post = 0;
      st.posted++;
    end

    outcome = push_segment(st.conn, st.tcp(first), bytes, replay, barrier, cut_by_restart);
    st.send_offset = finish;
    return outcome;
  endfunction

  // Restart a stream at one of its records
  function automatic void restart_stream(connection_stream st, int index);
    stream_record r;
    plan_to(st, st.send_offset + 1);
    while (index >= st.records.size()) st.plan(pick_length(st));
    r = st.records[index];
    st.restart_barrier = push_restart(st.conn, st.tcp(r.start), r.recseq, r.length) + 1;
    st.posted = index + 1;
  endfunction

  // Send a segment over the length limit at the stream's next byte, which the block drops whole
  function automatic void send_oversize(connection_stream st, int bytes);
    if (push_segment(st.conn, st.tcp(st.send_offset), bytes, 0, st.restart_barrier) != SEGMENT_DROPPED) begin
      fail("bench scenario: oversize segment not dropped in the model");
    end
  endfunction

  // Wait until few segments are queued
  task automatic pace(int depth = 3);
    while (segment_queue.size() >= depth) @(posedge clk_core);
  endtask

  // Wait until every queue has drained and every output was seen
  task automatic drain(int extra = 400);
    while (segment_queue.size() > 0 || s_busy || desc_queue.size() > 0 || desc_busy ||
           model.expected_out.size() > 0 || m_current != null || model.expected_resync.size() > 0) begin
      @(posedge clk_core);
    end
    repeat (extra) @(posedge clk_core);
  endtask

  // Wait for every expected resync to have transferred
  task automatic wait_resyncs();
    while (model.expected_resync.size() > 0) @(posedge clk_core);
  endtask

  // Context window

  task automatic write_static(int conn, int word, logic [127:0] data);
    reg_write(ADDR_CTX_CONN, 32'(conn));
    for (int i = 0; i < 4; i++) reg_write(ADDR_CTX_DATA0 + 12'(i), data[32*i +: 32]);
    reg_write(ADDR_CTX_CMD, 32'(word) | 32'h100);
    model.write_static(conn, word, data);
  endtask

  // Set up a connection as the interface specification lists
  task automatic setup_connection(int conn, bit wide, logic [255:0] key, logic [95:0] iv, bit enable = 1);
    aes_key expanded;
    block_t hash_key;
    logic [127:0] iv_word;
    expanded = new(key, wide);
    hash_key = expanded.encrypt('0);
    iv_word = {30'b0, 1'b0, wide, iv};
    write_static(conn, 3, iv_word);
    write_static(conn, 0, key[127:0]);
    if (wide) write_static(conn, 1, key[255:128]);
    else write_static(conn, 1, {$urandom, $urandom, $urandom, $urandom});
    write_static(conn, 2, hash_key);
    iv_word[97] = enable;
    write_static(conn, 3, iv_word);
  endtask

  // Read the three live words of a connection
  task automatic read_live(int conn, output logic [63:0] record, output logic [63:0] status,
                           output logic [63:0] recseq);
    logic [31:0] lo;
    logic [31:0] hi;
    reg_write(ADDR_CTX_CONN, 32'(conn));
    reg_write(ADDR_CTX_CMD, 32'h200);
    reg_read(ADDR_LIVE_RECORD, lo);
    reg_read(ADDR_LIVE_RECORD + 1, hi);
    record = {hi, lo};
    reg_read(ADDR_LIVE_STATUS, lo);
    reg_read(ADDR_LIVE_STATUS + 1, hi);
    status = {hi, lo};
    reg_read(ADDR_LIVE_RECSEQ, lo);
    reg_read(ADDR_LIVE_RECSEQ + 1, hi);
    recseq = {hi, lo};
  endtask

  // Compare the live words of a connection with the model, retrying while work may remain
  task automatic check_live(int conn);
    logic [63:0] record;
    logic [63:0] status;
    logic [63:0] recseq;
    connection_model m = model.conns[conn];
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_live(conn, record, status, recseq);
      if (record === m.record_word() && status === m.status_word() && recseq === m.recseq) break;
      repeat (200) @(posedge clk_core);
    end
    if (record !== m.record_word()) begin
      fail($sformatf("conn %0d LIVE_RECORD %h (E %h offset %0d L %0d state %0d), expected %h (E %h offset %0d L %0d state %0d)",
                     conn, record, record[31:0], record[46:32], record[61:47], record[63:62], m.record_word(),
                     m.expected, m.record_word() >> 32 & 64'h7fff, m.record_word() >> 47 & 64'h7fff, m.state));
    end
    if (status !== m.status_word()) begin
      fail($sformatf("conn %0d LIVE_STATUS %h (finished %0d dropped %0d block %0d), expected %h (finished %0d dropped %0d), LIVE_RECORD %h",
                     conn, status, status[15:0], status[31:16], status[42:32], m.status_word(), m.finished,
                     m.dropped, record));
    end
    if (recseq !== m.recseq) fail($sformatf("conn %0d LIVE_RECSEQ %h, expected %h", conn, recseq, m.recseq));
  endtask

  // Compare the counters and STATUS with the model, retrying while work may remain
  task automatic check_counters();
    logic [31:0] value [7];
    logic [31:0] expected [7];
    bit good;
    expected[0] = ID_VALUE;
    expected[1] = {21'b0, 3'b000, 1'b0, 6'(model.pool_total), 1'b1};
    expected[2] = 32'(model.desc_timeout);
    expected[3] = model.released;
    expected[4] = model.desc_dropped;
    expected[5] = model.seg_dropped;
    expected[6] = model.resync_count;
    for (int attempt = 0; attempt < 4; attempt++) begin
      good = 1;
      for (int a = 0; a < 7; a++) begin
        reg_read(12'(a), value[a]);
        if (value[a] !== expected[a]) good = 0;
      end
      if (good) break;
      repeat (200) @(posedge clk_core);
    end
    $display("counters: released %0d desc_dropped %0d seg_dropped %0d resync_count %0d status %h",
             value[3], value[4], value[5], value[6], value[1]);
    if (!good) begin
      string names [7] = '{"ID", "STATUS", "DESC_TIMEOUT", "RELEASED", "DESC_DROPPED", "SEG_DROPPED", "RESYNC_COUNT"};
      for (int a = 0; a < 7; a++) begin
        if (value[a] !== expected[a]) fail($sformatf("%s reads %h, expected %h", names[a], value[a], expected[a]));
      end
    end
  endtask

  // Drain and check every register the model predicts
  task automatic check_all();
    drain();
    check_counters();
    foreach (streams[i]) check_live(streams[i].conn);
    check_live(FLUSH_CONN);
  endtask

  // Resets

  // Queue the driver's short segment on the disabled connection that the interface specification asks for
  // after every core reset. Ingress discards it, unless the cut segment's own tlast has ended the discard, and
  // then the scheduler drops and counts it as a disabled connection's segment.
  function automatic void queue_flush_segment(bit discard_ended);
    segment_item_t flush;

    // Leave the flush segment out to see the bench fail when a driver forgets it
    if (skip_flush) begin
      $display("flush segment left out");
      return;
    end
    flush.conn = FLUSH_CONN;
    flush.seq = $urandom;
    flush.bytes = 1 + $urandom_range(15);
    flush.replay = 0;
    flush.barrier = 0;
    flush.junk = 0;
    if (discard_ended) begin
      if (model.process_segment(flush.conn, flush.seq, flush.bytes, 0) != SEGMENT_DROPPED) begin
        fail("bench scenario: flush segment not dropped in the model");
      end
      flushes_dropped++;
    end else begin
      flushes_discarded++;
    end
    segment_queue.push_back(flush);
    if (discard_ended) begin
      $display("flush segment: connection %0d, %0d bytes, after the cut segment's tlast, dropped as disabled",
               flush.conn, flush.bytes);
    end else begin
      $display("flush segment: connection %0d, %0d bytes, taken by the discard", flush.conn, flush.bytes);
    end
  endfunction

  // Flush the bench after the core reset input falls
  function automatic void core_reset_flush();
    model.core_reset();
    m_current = null;
    m_passing_over = 0;
    segment_queue.delete();
    desc_queue.delete();
    desc_busy = 0;
    desc_done = desc_pushed;
    normal_posted = '0;
    credits_returned = '0;
    credit_wait = 0;
    foreach (posted_by_conn[c]) begin
      posted_by_conn[c] = 0;
      starts_by_conn[c] = 0;
    end
    foreach (streams[i]) begin
      streams[i].posted = 0;
      streams[i].restart_barrier = 0;
    end

    // Let the segment in progress run out, its tlast ending the discard
    if (s_busy) s_item.junk = 1;
    queue_flush_segment(s_busy);
  endfunction

  // Pulse the core reset at a random phase for a number of its cycles
  task automatic pulse_core_reset(int cycles);
    #($urandom_range(900) * 1ps);
    rst_core_n = 0;
    core_reset_fall_time = $realtime;
    desc_valid <= 0;
    core_reset_flush();
    $display("core reset falls at %0t for %0d cycles", $time, cycles);
    repeat (cycles) @(posedge clk_core);
    #($urandom_range(800) * 1ps);
    rst_core_n = 1;
    core_ready_checked = 0;
  endtask

  // Wait for the core ports after a core reset
  task automatic wait_core_ready();
    while (!core_ready_checked) @(posedge clk_core);
  endtask

  // Restart every stream at its next record after a core reset
  function automatic void restart_streams_after_reset();
    foreach (streams[i]) begin
      connection_stream st = streams[i];
      int index;
      plan_to(st, st.send_offset + 1);
      index = st.record_at(st.send_offset);
      if (st.records[index].start != st.send_offset) index++;
      plan_to(st, st.send_offset + 1);
      while (index >= st.records.size()) st.plan(pick_length(st));
      st.send_offset = st.records[index].start;
      restart_stream(st, index);
    end
  endfunction

  // Power-on reset of both domains
  task automatic power_on_reset();
    rst_core_n = 1;
    rst_reg_n = 1;
    #3ns;
    rst_core_n = 0;
    rst_reg_n = 0;
    repeat (3) @(posedge clk_reg);
    checks_armed = 1;
    repeat (20) @(posedge clk_core);
    repeat (8) @(posedge clk_reg);
    #0.3ns;
    rst_reg_n = 1;
    #0.5ns;
    rst_core_n = 1;
    core_ready_checked = 0;

    // Disable the flush connection, since static context has no reset, then send its short segment
    wait_core_ready();
    write_static(FLUSH_CONN, 3, '0);
    queue_flush_segment(0);
  endtask

  // Stream helpers

  // Make a connection and its stream, started by a restart descriptor
  task automatic make_stream(int conn, bit wide, output connection_stream st, input int length_min = 17,
                             input int length_max = 3000, input bit near_wrap = 0);
    logic [255:0] key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    logic [95:0] iv = {$urandom, $urandom, $urandom};
    logic [31:0] origin = near_wrap ? 32'hffff_f000 + 32'($urandom_range(4000)) : $urandom;
    logic [63:0] recseq = ($urandom_range(1) == 1) ? {$urandom, $urandom} : 64'($urandom_range(100));
    setup_connection(conn, wide, key, iv);
    st = new(conn, wide, origin, recseq);
    st.length_min = length_min;
    st.length_max = length_max;
    restart_stream(st, 0);
    streams.push_back(st);
    $display("connection %0d: AES-%0d, first TCP sequence %h, first record sequence %h", conn, wide ? 256 : 128,
             origin, recseq);
  endtask

  // Pick distinct connection numbers, 0 and 255 among them
  function automatic void pick_connections(int count, ref int conns [$]);
    conns.delete();
    conns.push_back(0);
    if (count > 1) conns.push_back(255);
    while (conns.size() < count) begin
      int c = $urandom_range(1, 254);
      bit taken = 0;
      foreach (conns[i]) if (conns[i] == c || c == FLUSH_CONN) taken = 1;
      if (!taken) conns.push_back(c);
    end
  endfunction

  // Send segments on random streams, sometimes the same one twice
  task automatic run_traffic(int segments, int kind, int depth = 3);
    int last = 0;
    for (int n = 0; n < segments; n++) begin
      int pick = ($urandom_range(3) == 0) ? last : $urandom_range(streams.size() - 1);
      connection_stream st = streams[pick];
      void'(send_segment(st, pick_bytes(st, kind)));
      last = pick;
      pace(depth);
      if (n % 100 == 99) $display("traffic: %0d segments queued, %0d checked", n + 1, segments_checked);
    end
  endtask

  // Runs

  task automatic test_stream(bit wide);
    int conns [$];
    int count;
    connection_stream st;
    if (!$value$plusargs("segments=%d", count)) count = 340;
    pick_connections(6, conns);
    foreach (conns[i]) begin
      make_stream(conns[i], wide, st, 17, (i == 0) ? 16640 : 3000, i == 1);
    end
    $display("stream: %0d segments over %0d connections", count, conns.size());
    run_traffic(count, SIZE_MIXED);
    check_all();
  endtask

  task automatic test_same_conn();
    connection_stream a;
    connection_stream b;
    connection_stream c;
    make_stream(17, 1, a, 17, 2500);
    make_stream(18, 0, b, 17, 600);
    make_stream(19, 1, c, 17, 1200);

    // Interleave A, short B, A
    $display("same_conn: A, short B, A");
    for (int n = 0; n < 50; n++) begin
      void'(send_segment(a, pick_bytes(a, SIZE_MIXED)));
      void'(send_segment(b, 1 + $urandom_range(31)));
      void'(send_segment(a, pick_bytes(a, SIZE_BOUNDARY)));
      pace(4);
    end

    // Send one connection back to back in small pieces
    $display("same_conn: back-to-back segments of one connection");
    for (int n = 0; n < 150; n++) begin
      void'(send_segment(a, pick_bytes(a, (n % 3 == 0) ? SIZE_BOUNDARY : SIZE_TINY)));
      pace(6);
    end

    // Mix back-to-back runs with single segments of others
    $display("same_conn: runs of A with B and C between them");
    for (int n = 0; n < 60; n++) begin
      int run = 1 + $urandom_range(3);
      for (int k = 0; k < run; k++) void'(send_segment(a, pick_bytes(a, SIZE_MIXED)));
      if ($urandom_range(1)) void'(send_segment(b, 1 + $urandom_range(47)));
      else void'(send_segment(c, pick_bytes(c, SIZE_BOUNDARY)));
      pace(4);
    end
    check_all();
    test_write_back_pending(a, b, c);
  endtask

  // Length of a segment that ends near the end of a record's ciphertext: place < 0 inside the last
  // ciphertext block, 0 right after the last ciphertext byte, > 0 inside the tag
  function automatic int bytes_to_tag(connection_stream st, int place, output int shift);
    plan_to(st, st.send_offset + 6000);
    for (int index = st.record_at(st.send_offset); index < st.records.size(); index++) begin
      stream_record r = st.records[index];
      int payload = r.length - 16;
      int last_block = (payload == 0) ? 0 : ((payload - 1) % 16) + 1;
      longint target;
      shift = 0;
      if (place < 0) begin
        if (last_block < 2) continue;
        shift = -$urandom_range(1, last_block - 1);
      end else if (place > 0) begin
        shift = $urandom_range(1, 15);
      end
      target = r.start + 5 + payload + shift;
      if (target - st.send_offset >= 200 && target - st.send_offset <= MAX_SEGMENT) return int'(target - st.send_offset);
    end
    shift = 0;
    return 0;
  endfunction

  // Data-state hazard: A1 ends at its record's tag, then short segments of other connections, then A2 at once
  task automatic test_write_back_pending(connection_stream x, connection_stream b, connection_stream c);
    connection_stream d;
    string where [3] = '{"inside the last ciphertext block", "right after the last ciphertext byte",
                         "inside the tag"};
    string patterns [3] = '{"A1, B, A2", "A1, B1, B2, A2", "A1, B, C, A2"};
    make_stream(20, 0, d, 100, 2500);
    for (int n = 0; n < 36; n++) begin
      connection_stream a = (n % 2 == 0) ? d : x;
      int place = (n / 2) % 3 - 1;
      int pattern = (n / 6) % 3;
      int a1_bytes;
      int a2_bytes;
      int b_bytes;
      int shift;
      drain(20);

      // Move A to a place from which its segment can end at the chosen byte
      a1_bytes = bytes_to_tag(a, place, shift);
      while (a1_bytes == 0) begin
        void'(send_segment(a, 1 + $urandom_range(300)));
        a1_bytes = bytes_to_tag(a, place, shift);
      end
      drain(20);
      a2_bytes = ($urandom_range(1) == 1) ? 1 + $urandom_range(40) : 1 + $urandom_range(MAX_SEGMENT - 1);
      case (n % 3)
        0: b_bytes = 1;
        1: b_bytes = 16;
        default: b_bytes = 2 + $urandom_range(13);
      endcase
      $display("same_conn: %s on connection %0d, A1 of %0d bytes ends %s (%0d), B of %0d bytes, A2 of %0d bytes",
               patterns[pattern], a.conn, a1_bytes, where[place + 1], shift, b_bytes, a2_bytes);

      // Queue the whole pattern at once so that A2 follows without a gap
      void'(send_segment(a, a1_bytes));
      void'(send_segment(b, b_bytes));
      if (pattern == 1) void'(send_segment(b, 1 + $urandom_range(15)));
      if (pattern == 2) void'(send_segment(c, 1 + $urandom_range(15)));
      void'(send_segment(a, a2_bytes));
    end
    check_all();
  endtask

  task automatic test_short_records();
    connection_stream st;
    make_stream(40, 1, st, 17, 17);
    make_stream(41, 0, st, 17, 40);
    make_stream(42, 1, st, 17, 60);
    $display("short_records: records of 22 to 81 bytes in full segments");
    for (int n = 0; n < 60; n++) begin
      connection_stream pick = streams[n % 3];
      void'(send_segment(pick, (n % 5 == 4) ? MAX_SEGMENT : 1448));
      pace(3);
      if (n % 6 == 5) $display("short_records: %0d segments queued, %0d checked", n + 1, segments_checked);
    end
    check_all();
    test_undefined_length();
  endtask

  // Queue a segment that the model does not see
  function automatic void queue_unchecked_segment(int conn, logic [31:0] seq, int bytes, int barrier);
    segment_item_t item;
    item.conn = conn;
    item.seq = seq;
    item.bytes = bytes;
    item.replay = 0;
    item.barrier = barrier;
    item.junk = 0;
    segment_queue.push_back(item);
  endfunction

  // Wait for the expected output, failing when both streams stop
  task automatic wait_streams_moving(longint limit, string what, output bit stopped);
    stopped = 0;
    stream_moved_cycle = core_cycle;
    while (segment_queue.size() > 0 || s_busy || desc_queue.size() > 0 || desc_busy ||
           model.expected_out.size() > 0 || m_current != null) begin
      @(posedge clk_core);
      if (core_cycle - stream_moved_cycle > limit) begin
        fail($sformatf("no beat on s_axis or m_axis for %0d core cycles after %s, with %0d segments of other connections still to leave: a descriptor with L outside 17 to 16,640 must leave other connections unaffected",
                       limit, what, model.expected_out.size() + (m_current != null)));
        stopped = 1;
        return;
      end
    end
  endtask

  // Connection X gets L = 16 or 11, from a restart or a normal descriptor, and sends one segment over it. Its
  // records are undefined, so the checkers pass over its output, and the segments of A behind it must leave whole.
  task automatic test_undefined_length();
    connection_stream a;
    int x_conn = 43;
    int limit = DESC_TIMEOUT_RESET + 4000;
    logic [31:0] value;
    string kinds [2] = '{"restart", "normal"};
    setup_connection(x_conn, 1, {8{$urandom}}, {3{$urandom}});
    make_stream(44, 0, a, 100, 3000);
    unchecked_conns[x_conn] = 1;
    for (int n = 0; n < 4; n++) begin
      int length = (n % 2 == 0) ? 16 : 11;
      bit by_restart = n < 2;
      logic [31:0] start = $urandom;
      int first_length = by_restart ? length : 17 + $urandom_range(60);
      int barrier;
      int bytes;
      bit stopped;
      string what;
      drain(50);

      // Post X's descriptors and queue its segment ahead of six segments of A
      barrier = push_restart(x_conn, start, 64'd0, first_length) + 1;
      if (by_restart) begin
        bytes = 22 + $urandom_range(178);
      end else begin
        barrier = push_normal(x_conn, length) + 1;
        bytes = 5 + first_length + 25 + $urandom_range(100);
      end
      what = $sformatf("a %0d-byte segment of connection %0d with L = %0d from a %s descriptor", bytes, x_conn, length,
                       kinds[!by_restart]);
      $display("short_records: %s, then six segments of connection %0d", what, a.conn);
      queue_unchecked_segment(x_conn, start, bytes, barrier);
      for (int k = 0; k < 6; k++) begin
        expect_outcome(send_segment(a, 16 + $urandom_range(MAX_SEGMENT - 16)), SEGMENT_SENT, "segment behind X's");
      end
      wait_streams_moving(limit, what, stopped);

      // Clear a stopped block with a core reset
      if (stopped) begin
        $display("short_records: core reset to clear the stopped block");
        pulse_core_reset(8);
        restart_streams_after_reset();
        wait_core_ready();
      end
    end

    // Restart X with a valid length, then take its counts from the block
    void'(push_restart(x_conn, $urandom, 64'd0, 100));
    drain(200);
    reg_read(ADDR_SEG_DROPPED, value);
    model.seg_dropped = value;
    reg_read(ADDR_RESYNC_COUNT, value);
    model.resync_count = value;
    $display("short_records: %0d segments of connection %0d passed over, SEG_DROPPED %0d and RESYNC_COUNT %0d taken from the block",
             segments_passed_over, x_conn, model.seg_dropped, model.resync_count);
    unchecked_conns.delete(x_conn);
    check_all();
  endtask

  task automatic test_mixed_keys();
    int conns [$];
    int count;
    connection_stream st;
    if (!$value$plusargs("segments=%d", count)) count = 360;
    pick_connections(8, conns);
    foreach (conns[i]) make_stream(conns[i], i % 2, st, 17, 4000);
    $display("mixed_keys: AES-128 and AES-256 connections in turn");
    for (int n = 0; n < count; n++) begin
      connection_stream pick = streams[n % streams.size()];
      void'(send_segment(pick, pick_bytes(pick, (n % 4 == 0) ? SIZE_FULL : SIZE_MIXED)));
      pace(4);
      if (n % 80 == 79) $display("mixed_keys: %0d segments queued, %0d checked", n + 1, segments_checked);
    end
    check_all();
  endtask

  task automatic test_workload(bit wide);
    int conns [$];
    int count;
    int first;
    int last;
    longint cycles;
    longint bytes;
    real figure;
    connection_stream st;
    if (!$value$plusargs("segments=%d", count)) count = 190;
    pick_connections(8, conns);
    foreach (conns[i]) make_stream(conns[i], wide, st, 16400, 16400);
    $display("workload: AES-%0d, records of L = 16,400 in 1,448-byte segments, connection changing every segment",
             wide ? 256 : 128);
    first = model.segments_expected + 24;
    for (int n = 0; n < count; n++) begin
      void'(send_segment(streams[n % streams.size()], 1448));
      pace(4);
      if (n % 50 == 49) $display("workload: %0d segments queued, %0d checked", n + 1, segments_checked);
    end
    last = model.segments_expected - 4;
    drain();

    // Measure from the first beat of one segment to the last beat of a later one
    cycles = segment_last_cycle[last] - segment_first_cycle[first] + 1;
    bytes = 0;
    for (int i = first; i <= last; i++) bytes += segment_bytes[i];
    figure = real'(cycles) * 16.0 / real'(bytes);
    $display("workload: %0d bytes in %0d cycles over segments %0d to %0d", bytes, cycles, first, last);
    if (wide) $display("FIGURE cycles_per_block %0.3f", figure);
    else $display("FIGURE aes128_cycles_per_block %0.3f", figure);
    check_all();
  endtask

  // Set DESC_TIMEOUT in the block and the model
  task automatic set_desc_timeout(int cycles);
    reg_write(ADDR_DESC_TIMEOUT, 32'(cycles));
    model.desc_timeout = 16'(cycles);
  endtask

  // Check what the model said about a segment
  function automatic void expect_outcome(outcome_t got, outcome_t expected, string what);
    if (got != expected) fail($sformatf("bench scenario: %s gave %s in the model, meant %s", what, got.name(),
                                        expected.name()));
  endfunction

  // Replay a stream's bytes from a record start up to an offset
  function automatic void replay_prefix(connection_stream st, int index, longint upto);
    st.send_offset = st.records[index].start;
    while (st.send_offset < upto) begin
      longint remaining = upto - st.send_offset;
      int bytes = (remaining > MAX_SEGMENT) ? MAX_SEGMENT : int'(remaining);
      if (bytes > 1 && $urandom_range(1)) bytes = 1 + $urandom_range(bytes - 1);
      expect_outcome(send_segment(st, bytes, 1), SEGMENT_REPLAYED, "replay segment");
    end
  endfunction

  // Answer a resync at a stream offset: restart, replay the prefix, go on from there
  function automatic void recover(connection_stream st, longint missed);
    int index = st.record_at(missed);
    restart_stream(st, index);
    replay_prefix(st, index, missed);
    st.send_offset = missed;
  endfunction

  // Move a stream into a record so that the next record start is between 64 and 1,500 bytes ahead
  function automatic longint approach_record_start(connection_stream st);
    forever begin
      int index;
      longint next_start;
      plan_to(st, st.send_offset + 4000);
      index = st.record_at(st.send_offset);
      next_start = st.records[index + 1].start;
      if (next_start - st.send_offset >= 64 && next_start - st.send_offset <= 1500 &&
          st.records[index].start != st.send_offset) begin
        return next_start;
      end
      if (next_start - st.send_offset > 1500) begin
        void'(send_segment(st, int'(next_start - st.send_offset - 200 - $urandom_range(200))));
      end else begin
        void'(send_segment(st, int'(next_start - st.send_offset + 100 + $urandom_range(100))));
      end
    end
  endfunction

  // Move a stream to the end of a record
  function automatic void approach_record_end(connection_stream st);
    forever begin
      int index;
      longint finish;
      plan_to(st, st.send_offset + 4000);
      index = st.record_at(st.send_offset);
      if (st.records[index].start == st.send_offset && index > 0) return;
      finish = st.records[index].finish();
      if (finish - st.send_offset <= MAX_SEGMENT) void'(send_segment(st, int'(finish - st.send_offset)));
      else void'(send_segment(st, 1448));
    end
  endfunction

  // Wait for the first beat of the last expected segment
  task automatic wait_first_beat();
    int index = model.segments_expected - 1;
    while (!segment_first_cycle.exists(index)) @(posedge clk_core);
  endtask

  // Send a few segments on the other streams
  function automatic void background(connection_stream except, int count);
    for (int n = 0; n < count; n++) begin
      connection_stream st = streams[$urandom_range(streams.size() - 1)];
      if (st != except) void'(send_segment(st, pick_bytes(st, SIZE_MIXED)));
    end
  endfunction

  task automatic test_resync();
    connection_stream x;
    connection_stream y;
    connection_stream z;
    connection_stream t;
    longint missed;
    longint boundary;
    longint saved;
    int index;
    outcome_t outcome;
    make_stream(5, 1, x, 17, 1500);
    make_stream(6, 0, y, 17, 1500);
    make_stream(7, 1, z, 17, 1500);
    make_stream(9, 0, t, 600, 1500);
    run_traffic(30, SIZE_MIXED);

    // Miss on X: park, one resync, later segments dropped
    $display("resync: a sequence miss parks connection %0d", x.conn);
    void'(send_segment(x, 700));
    missed = x.send_offset;
    x.send_offset += 300;
    expect_outcome(send_segment(x, 500), SEGMENT_PARKED, "segment after a gap");
    expect_outcome(send_segment(x, 400), SEGMENT_DROPPED, "segment of a parked connection");
    background(x, 3);
    expect_outcome(send_segment(x, 900), SEGMENT_DROPPED, "segment of a parked connection");
    background(x, 3);
    wait_resyncs();

    // Restart, discarding the records posted by the dropped segments
    $display("resync: restart with older posted records discarded");
    index = x.record_at(missed);
    restart_stream(x, index);

    // Send segments queued before the restart: dropped without a park
    $display("resync: queued segments after the restart are dropped");
    x.send_offset = missed + 300;
    expect_outcome(send_segment(x, 500), SEGMENT_DROPPED, "queued segment after a restart");
    expect_outcome(send_segment(x, 37), SEGMENT_DROPPED, "queued segment after a restart");
    background(x, 2);

    // Replay the prefix, then go on
    $display("resync: replay of %0d bytes, then the retransmission", missed - x.records[index].start);
    replay_prefix(x, index, missed);
    x.send_offset = missed;
    for (int n = 0; n < 6; n++) expect_outcome(send_segment(x, pick_bytes(x, SIZE_MIXED)), SEGMENT_SENT, "retransmission");
    background(x, 4);

    // Empty prefix: the missing segment starts at a record start
    $display("resync: empty prefix");
    approach_record_end(x);
    boundary = x.records[x.record_at(x.send_offset) + 1].start;
    missed = x.send_offset;
    x.send_offset = boundary;
    expect_outcome(send_segment(x, 200), SEGMENT_PARKED, "segment a record ahead");
    wait_resyncs();
    restart_stream(x, x.record_at(boundary));
    x.send_offset = boundary;
    for (int n = 0; n < 4; n++) expect_outcome(send_segment(x, pick_bytes(x, SIZE_MIXED)), SEGMENT_SENT, "empty prefix");
    background(x, 3);

    // Retransmission of an older record on Y
    $display("resync: retransmission of an older record");
    for (int n = 0; n < 12; n++) void'(send_segment(y, pick_bytes(y, SIZE_MIXED)));
    index = y.record_at(y.send_offset) - 2;
    if (index < 0) index = 0;
    saved = y.send_offset;
    missed = y.records[index].start + $urandom_range(y.records[index].length);
    y.send_offset = missed;
    expect_outcome(send_segment(y, 300), SEGMENT_PARKED, "retransmitted older segment");
    wait_resyncs();
    recover(y, missed);
    while (y.send_offset < saved + 500) begin
      expect_outcome(send_segment(y, pick_bytes(y, SIZE_MIXED)), SEGMENT_SENT, "go-back retransmission");
      pace(4);
    end
    background(y, 3);

    // A replay segment that misses parks again
    $display("resync: a replay segment that misses");
    void'(send_segment(x, 800));
    missed = x.send_offset + 40;
    x.send_offset = missed;
    expect_outcome(send_segment(x, 100), SEGMENT_PARKED, "segment after a gap");
    wait_resyncs();
    index = x.record_at(missed);
    restart_stream(x, index);
    x.send_offset = x.records[index].start + 7;
    expect_outcome(send_segment(x, 30, 1), SEGMENT_PARKED, "replay segment off the restart point");
    wait_resyncs();
    recover(x, missed);
    for (int n = 0; n < 4; n++) expect_outcome(send_segment(x, pick_bytes(x, SIZE_MIXED)), SEGMENT_SENT, "after the second restart");
    drain(100);

    // Time-out inside a segment that already sent beats: abort beat
    $display("resync: descriptor time-out after beats left");
    set_desc_timeout(400);
    boundary = approach_record_start(t);
    missed = t.send_offset;
    outcome = send_segment(t, int'(boundary - t.send_offset) + 60, 0, 1);
    expect_outcome(outcome, SEGMENT_TIMED_OUT, "segment without its descriptor");
    wait_resyncs();
    recover(t, missed);
    for (int n = 0; n < 4; n++) expect_outcome(send_segment(t, pick_bytes(t, SIZE_MIXED)), SEGMENT_SENT, "after the time-out");
    background(t, 3);

    // Time-out at the first byte of a segment: nothing leaves
    $display("resync: descriptor time-out at a segment's first byte");
    approach_record_end(t);
    missed = t.send_offset;
    expect_outcome(send_segment(t, 300, 0, 1), SEGMENT_TIMED_OUT, "segment without its first descriptor");
    wait_resyncs();
    recover(t, missed);
    for (int n = 0; n < 3; n++) expect_outcome(send_segment(t, pick_bytes(t, SIZE_MIXED)), SEGMENT_SENT, "after the time-out");

    // A restart of the waiting segment's connection ends the wait
    for (int n = 0; n < 3; n++) begin
      $display("resync: a restart ends a descriptor wait, case %0d", n);
      drain(100);
      set_desc_timeout(3000);
      boundary = approach_record_start(t);
      missed = t.send_offset;
      expect_outcome(send_segment(t, int'(boundary - t.send_offset) + 30, 0, 1, 1), SEGMENT_CUT,
                     "segment cut by a restart");
      wait_first_beat();
      repeat (150 + $urandom_range(600)) @(posedge clk_core);

      // Post the next record's descriptor right behind the restart, which the waiting segment must not take
      recover(t, missed);
      expect_outcome(send_segment(t, int'(boundary - missed) + 30), SEGMENT_SENT, "after the cut");
      for (int k = 0; k < 3; k++) expect_outcome(send_segment(t, pick_bytes(t, SIZE_MIXED)), SEGMENT_SENT, "after the cut");
      drain(100);
      set_desc_timeout(DESC_TIMEOUT_RESET);
    end

    // Disabled connection and oversize segment
    $display("resync: disabled connection and oversize segment");
    setup_connection(10, 1, {8{$urandom}}, {3{$urandom}}, 0);
    expect_outcome(push_segment(10, $urandom, 100, 0, 0), SEGMENT_DROPPED, "segment of a disabled connection");
    send_oversize(z, MAX_SEGMENT + 1);
    send_oversize(z, MAX_SEGMENT + 16);
    void'(send_segment(z, pick_bytes(z, SIZE_MIXED)));
    send_oversize(z, MAX_SEGMENT + 17 + $urandom_range(600));
    send_oversize(z, 4100);
    for (int n = 0; n < 4; n++) void'(send_segment(z, pick_bytes(z, SIZE_MIXED)));

    // Feed segments back to back right behind oversize ones: one beat, a full 2,048 bytes, another oversize
    $display("resync: segments right behind oversize segments");
    drain(50);
    send_oversize(z, MAX_SEGMENT + 1);
    void'(send_segment(y, 1 + $urandom_range(15)));
    send_oversize(z, MAX_SEGMENT + 16);
    void'(send_segment(z, 1));
    send_oversize(y, MAX_SEGMENT + 1 + $urandom_range(15));
    send_oversize(z, MAX_SEGMENT + 1);
    void'(send_segment(z, MAX_SEGMENT));
    send_oversize(x, 2 * MAX_SEGMENT + 1);
    void'(send_segment(x, 16));
    send_oversize(y, MAX_SEGMENT + 17);
    void'(send_segment(y, 17));
    void'(send_segment(y, pick_bytes(y, SIZE_MIXED)));
    drain(50);
    check_counters();
    run_traffic(20, SIZE_MIXED);
    check_all();
    check_live(10);
    test_replay_finish();
    test_timeout_lowered(t);
  endtask

  // Check one live snapshot taken during traffic for consistency
  task automatic check_live_snapshot(int conn);
    logic [63:0] record;
    logic [63:0] status;
    logic [63:0] recseq;
    int offset;
    int length;
    read_live(conn, record, status, recseq);
    offset = int'(record[46:32]);
    length = int'(record[61:47]);
    if (status[63:43] != 0) fail($sformatf("conn %0d LIVE_STATUS %h has bits above 42 set", conn, status));
    case (record[63:62])
      2'd0: if (offset != 0 || length != 0) fail($sformatf("conn %0d idle with offset %0d L %0d", conn, offset, length));
      2'd1: begin
        if (length < 17 || offset >= 5 + length) fail($sformatf("conn %0d active with offset %0d L %0d", conn, offset, length));
        if (status[42:32] != ((offset >= 5) ? 11'((offset - 5) / 16) : 11'd0)) begin
          fail($sformatf("conn %0d block index %0d at offset %0d", conn, status[42:32], offset));
        end
      end
      2'd3: begin
        // Expect a restart not yet met by its first segment
        if (length < 17 || offset != 0 || status[42:32] != 0) begin
          fail($sformatf("conn %0d in restart with offset %0d L %0d block %0d", conn, offset, length, status[42:32]));
        end
      end
      default: fail($sformatf("conn %0d parked during clean traffic", conn));
    endcase
  endtask

  // Descriptor wait at the reset value

  longint wait_cycle = 0;
  longint wait_last_beat = -1;
  longint wait_descriptor = -1;
  longint wait_resync = -1;

  // Time the last input beat, the descriptor and the resync on one edge count
  always @(posedge clk_core) begin
    wait_cycle++;
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast) wait_last_beat = wait_cycle;
    if (desc_valid && desc_ready) wait_descriptor = wait_cycle;
    if (resync_valid && rst_core_n && wait_resync < 0) wait_resync = wait_cycle;
  end

  // Wait for the last beat of the segment queued last
  task automatic wait_last_input_beat();
    while (segment_queue.size() > 0 || s_busy || wait_last_beat < 0) @(posedge clk_core);
  endtask

  // A record whose last byte leaves only in a replay segment
  task automatic test_replay_finish();
    connection_stream st;
    stream_record r;
    logic [63:0] record;
    logic [63:0] status;
    logic [63:0] recseq;
    make_stream(11, 0, st, 17, 200);
    st.length_min = 40;
    st.length_max = 200;
    r = st.records[0];
    $display("resync: the last byte of a record of L = %0d leaves in a replay segment", r.length);
    expect_outcome(send_segment(st, 10), SEGMENT_SENT, "first 10 bytes of the restart record");
    expect_outcome(send_segment(st, int'(r.finish() - st.send_offset) + 3, 1), SEGMENT_REPLAYED,
                   "replay segment over the record end");
    expect_outcome(send_segment(st, 20), SEGMENT_SENT, "segment after the replay");
    drain(50);

    // Read the live words with the block idle
    read_live(st.conn, record, status, recseq);
    $display("resync: LIVE_STATUS %h, finished records %0d", status, status[15:0]);
    if (status[15:0] !== model.conns[st.conn].finished) begin
      fail($sformatf("conn %0d LIVE_STATUS finished records %0d, expected %0d: a record whose last byte left only in a replay segment was counted, but a record is finished only when its last byte leaves in a sent segment",
                     st.conn, status[15:0], model.conns[st.conn].finished));
    end
    check_all();
  endtask

  // A DESC_TIMEOUT write below the cycles that a segment has already waited
  task automatic test_timeout_lowered(connection_stream st);
    longint missed;
    longint delay;
    $display("resync: DESC_TIMEOUT lowered from 2,000 to 1 after a segment has waited 1,000 cycles");
    set_desc_timeout(2000);
    approach_record_end(st);
    drain(50);
    missed = st.send_offset;
    wait_last_beat = -1;
    wait_resync = -1;
    expect_outcome(send_segment(st, 16, 0, 1), SEGMENT_TIMED_OUT, "16-byte segment at a record start with no descriptor");
    wait_last_input_beat();
    while (wait_cycle < wait_last_beat + 1000) @(posedge clk_core);
    if (wait_resync >= 0) begin
      fail($sformatf("segment timed out %0d cycles after its last beat with DESC_TIMEOUT at 2,000",
                     wait_resync - wait_last_beat));
    end
    set_desc_timeout(1);

    // Expect the time-out at once or when the old value runs out
    while (wait_resync < 0 && wait_cycle <= wait_last_beat + 2000 + TIMEOUT_TO_RESYNC) @(posedge clk_core);
    if (wait_resync < 0) begin
      fail($sformatf("no time-out resync %0d cycles after the segment's last beat, although DESC_TIMEOUT was written from 2,000 to 1 after 1,000 cycles of its wait: the wait must use the old or the new value",
                     2000 + TIMEOUT_TO_RESYNC));

      // Wait for the late resync without the watchdog
      while (wait_resync < 0 && wait_cycle < wait_last_beat + 70000) begin
        last_progress = core_cycle;
        @(posedge clk_core);
      end
    end
    delay = (wait_resync < 0) ? -1 : wait_resync - wait_last_beat;
    $display("resync: time-out resync %0d cycles after the segment's last beat", delay);
    wait_resyncs();
    set_desc_timeout(DESC_TIMEOUT_RESET);
    recover(st, missed);
    for (int n = 0; n < 3; n++) expect_outcome(send_segment(st, pick_bytes(st, SIZE_MIXED)), SEGMENT_SENT, "after the time-out");
    check_all();
  endtask

  // Two segments wait at a record start with DESC_TIMEOUT never written since the core reset
  task automatic test_reset_wait();
    connection_stream st;
    stream_record r;
    longint missed;
    longint delay;
    longint first_cycle = wait_cycle;
    int index;
    make_stream(50, 1, st, 100, 1500);
    approach_record_end(st);
    drain(50);

    // Let the model take the descriptor now and the port 4,000 cycles after the segment's last beat
    index = st.record_at(st.send_offset);
    r = st.records[index];
    $display("registers: descriptor 4,000 cycles late for a record of L = %0d, DESC_TIMEOUT at reset", r.length);
    void'(model.post_normal(st.conn, r.length, 0));
    st.posted = index + 1;
    wait_last_beat = -1;
    wait_resync = -1;
    expect_outcome(send_segment(st, 5 + r.length, 0, 1), SEGMENT_SENT, "segment whose descriptor comes late");
    wait_last_input_beat();
    while (wait_cycle < wait_last_beat + 3999) @(posedge clk_core);
    void'(queue_normal(st.conn, r.length, 0));
    while (desc_queue.size() > 0 || desc_busy) @(posedge clk_core);

    // Check the descriptor's delay from the last beat. The wait starts only after that beat is stored, so it is
    // a few cycles shorter than the delay and ends about 96 cycles before the reset value runs out.
    delay = wait_descriptor - wait_last_beat;
    if (delay < 4000 || delay > 4003) begin
      fail($sformatf("bench scenario: descriptor came %0d cycles after the last beat, meant 4,000", delay));
    end
    if (wait_resync >= 0) begin
      fail($sformatf("segment timed out %0d cycles after its last beat with DESC_TIMEOUT at its reset value, before its descriptor came at %0d",
                     wait_resync - wait_last_beat, delay));
    end
    drain(50);
    $display("registers: descriptor taken %0d cycles after the last beat, the record left whole", delay);

    // Send the next record's first segment with no descriptor at all
    $display("registers: no descriptor, DESC_TIMEOUT at reset");
    missed = st.send_offset;
    wait_last_beat = -1;
    wait_resync = -1;
    expect_outcome(send_segment(st, 200, 0, 1), SEGMENT_TIMED_OUT, "segment whose descriptor never comes");
    wait_last_input_beat();
    wait_resyncs();

    // Check the resync's cycle. The interface specification (Register map) gives it for a segment that begins at a
    // record start and finds the block idle: resync_valid rises DESC_TIMEOUT + 9 core cycles after the edge that
    // takes the segment's last beat.
    delay = wait_resync - wait_last_beat;
    $display("registers: time-out resync %0d cycles after the segment's last beat", delay);
    if (delay != DESC_TIMEOUT_RESET + TIMEOUT_TO_RESYNC) begin
      fail($sformatf("segment timed out %0d cycles after its last beat with DESC_TIMEOUT at its reset value, not %0d",
                     delay, DESC_TIMEOUT_RESET + TIMEOUT_TO_RESYNC));
    end

    // Restart at the record and go on
    recover(st, missed);
    for (int n = 0; n < 3; n++) expect_outcome(send_segment(st, pick_bytes(st, SIZE_MIXED)), SEGMENT_SENT, "after the time-out");
    check_all();
    streams.delete();
    $display("registers: descriptor waits took %0d core cycles", wait_cycle - first_cycle);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data [4];
    logic [11:0] unused [$];
    connection_stream a;
    connection_stream b;
    connection_stream c;
    connection_stream fresh;
    int conn_c;

    // Reset values
    $display("registers: reset values");
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_STATUS, 32'h1, "STATUS");
    expect_reg(ADDR_DESC_TIMEOUT, 32'(DESC_TIMEOUT_RESET), "DESC_TIMEOUT");
    for (int a = 3; a <= 6; a++) expect_reg(12'(a), 0, "counter");
    expect_reg(ADDR_CTX_BUSY, 0, "CTX_BUSY");
    expect_reg(ADDR_CTX_CMD, 0, "CTX_CMD");
    for (int a = 0; a < 6; a++) expect_reg(ADDR_LIVE_RECORD + 12'(a), 0, "LIVE word");
    test_reset_wait();

    // DESC_TIMEOUT keeps 16 bits
    $display("registers: DESC_TIMEOUT");
    reg_write(ADDR_DESC_TIMEOUT, 32'hffff_ffff);
    expect_reg(ADDR_DESC_TIMEOUT, 32'h0000_ffff, "DESC_TIMEOUT");
    reg_write(ADDR_DESC_TIMEOUT, 32'ha5a5_1234);
    expect_reg(ADDR_DESC_TIMEOUT, 32'h0000_1234, "DESC_TIMEOUT");
    set_desc_timeout(DESC_TIMEOUT_RESET);

    // Window registers
    $display("registers: context window");
    reg_write(ADDR_CTX_CONN, 32'hffff_ff5a);
    expect_reg(ADDR_CTX_CONN, 32'h5a, "CTX_CONN");
    for (int i = 0; i < 4; i++) begin
      data[i] = $urandom;
      reg_write(ADDR_CTX_DATA0 + 12'(i), data[i]);
    end
    for (int i = 0; i < 4; i++) expect_reg(ADDR_CTX_DATA0 + 12'(i), data[i], "CTX_DATA");
    expect_reg(ADDR_CTX_CMD, 0, "CTX_CMD");

    // Writes to read-only registers are ignored
    $display("registers: read-only registers ignore writes");
    begin
      logic [11:0] read_only [13] = '{ADDR_ID, ADDR_STATUS, ADDR_RELEASED, ADDR_DESC_DROPPED, ADDR_SEG_DROPPED,
                                       ADDR_RESYNC_COUNT, ADDR_CTX_BUSY, ADDR_LIVE_RECORD, ADDR_LIVE_RECORD + 12'd1,
                                       ADDR_LIVE_STATUS, ADDR_LIVE_STATUS + 12'd1, ADDR_LIVE_RECSEQ,
                                       ADDR_LIVE_RECSEQ + 12'd1};
      foreach (read_only[i]) begin
        logic [31:0] previous;
        reg_read(read_only[i], previous);
        reg_write(read_only[i], $urandom);
        expect_reg(read_only[i], previous, "read-only register after a write");
      end
    end

    // Unused addresses read 0 and ignore writes
    $display("registers: unused addresses");
    unused = '{12'h007, 12'h008, 12'h00f, 12'h013, 12'h01f, 12'h024, 12'h02f, 12'h036, 12'h03f, 12'h040,
               12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'h802, 12'h810, 12'h811, 12'h820, 12'h830,
               12'hc03, 12'hfff};
    for (int n = 0; n < 8; n++) unused.push_back(12'($urandom_range(12'h040, 12'hfff)));
    foreach (unused[i]) begin
      reg_write(unused[i], $urandom);
      expect_reg(unused[i], 0, $sformatf("unused address %h", unused[i]));
    end
    expect_reg(ADDR_DESC_TIMEOUT, 32'(DESC_TIMEOUT_RESET), "DESC_TIMEOUT after writes to unused addresses");
    expect_reg(ADDR_CTX_CONN, 32'h5a, "CTX_CONN after writes to unused addresses");
    for (int i = 0; i < 4; i++) expect_reg(ADDR_CTX_DATA0 + 12'(i), data[i], "CTX_DATA after writes to unused addresses");
    expect_reg(ADDR_STATUS, 32'h1, "STATUS");

    // A command with both bits writes first, then reads
    $display("registers: command with write and read");
    reg_write(ADDR_CTX_CONN, 32'd77);
    for (int i = 0; i < 4; i++) begin
      data[i] = (i == 3) ? 32'h0 : $urandom;
      reg_write(ADDR_CTX_DATA0 + 12'(i), data[i]);
    end
    reg_write(ADDR_CTX_CMD, 32'h303);
    model.write_static(77, 3, {data[3], data[2], data[1], data[0]});
    expect_reg(ADDR_CTX_BUSY, 0, "CTX_BUSY");
    for (int a = 0; a < 6; a++) expect_reg(ADDR_LIVE_RECORD + 12'(a), 0, "LIVE word of an unused connection");

    // Traffic, with static writes and live reads on the side
    $display("registers: traffic with context writes and live reads");
    make_stream(31, 1, a, 17, 2000);
    make_stream(32, 0, b, 17, 2000);
    conn_c = 200;
    fork
      run_traffic(90, SIZE_MIXED, 4);
      begin
        repeat (500) @(posedge clk_core);
        setup_connection(conn_c, 1, {8{$urandom}}, {3{$urandom}});
        for (int n = 0; n < 5; n++) begin
          check_live_snapshot(a.conn);
          check_live_snapshot(b.conn);
          expect_reg(ADDR_ID, ID_VALUE, "ID during traffic");
          expect_reg(ADDR_CTX_BUSY, 0, "CTX_BUSY during traffic");
        end
      end
    join

    // Start C, set up during traffic
    c = new(conn_c, 1, $urandom, 64'($urandom));
    restart_stream(c, 0);
    streams.push_back(c);
    run_traffic(50, SIZE_MIXED, 4);
    check_all();

    // Change A's key with its segments stopped, others running
    $display("registers: new key for connection %0d while others run", a.conn);
    streams.delete(0);
    fork
      run_traffic(40, SIZE_MIXED, 4);
      setup_connection(a.conn, 0, {8{$urandom}}, {3{$urandom}});
    join
    fresh = new(a.conn, 0, $urandom, 0);
    restart_stream(fresh, 0);
    streams.push_back(fresh);
    run_traffic(50, SIZE_MIXED, 4);
    check_all();
    check_live(77);
    check_live(3);

    // Expect the LIVE registers to keep the last read command's words when CTX_CONN changes
    $display("registers: LIVE registers keep the words of the last read command");
    begin
      logic [63:0] record;
      logic [63:0] status;
      logic [63:0] recseq;
      logic [31:0] words [6];
      connection_model first = model.conns[streams[0].conn];
      read_live(streams[0].conn, record, status, recseq);
      reg_write(ADDR_CTX_CONN, 32'(streams[1].conn));
      for (int i = 0; i < 6; i++) reg_read(ADDR_LIVE_RECORD + 12'(i), words[i]);
      if ({words[1], words[0]} !== first.record_word() || {words[3], words[2]} !== first.status_word() ||
          {words[5], words[4]} !== first.recseq) begin
        fail($sformatf("LIVE registers changed without a read command: %h %h %h, expected %h %h %h of conn %0d",
                       {words[1], words[0]}, {words[3], words[2]}, {words[5], words[4]}, first.record_word(),
                       first.status_word(), first.recseq, streams[0].conn));
      end
    end
  endtask

  task automatic test_backpressure();
    int conns [$];
    connection_stream st;
    connection_stream p;
    connection_stream q;
    longint missed_p;
    longint missed_q;
    pick_connections(4, conns);
    foreach (conns[i]) make_stream(conns[i], i % 2, st, 17, 3000);
    s_gap_percent = 35;
    m_ready_percent = 55;
    desc_gap_percent = 30;
    resync_ready_percent = 30;
    $display("backpressure: random valid and ready on every port");
    run_traffic(130, SIZE_MIXED, 4);

    // Oversize segments between others under backpressure
    $display("backpressure: oversize segments");
    send_oversize(streams[2], MAX_SEGMENT + 1 + $urandom_range(300));
    void'(send_segment(streams[2], pick_bytes(streams[2], SIZE_MIXED)));
    send_oversize(streams[3], 3000 + $urandom_range(1500));
    run_traffic(130, SIZE_MIXED, 4);

    // Two misses while the resync port is held off
    $display("backpressure: two resyncs with resync_ready low");
    resync_ready_percent = 0;
    p = streams[0];
    q = streams[1];
    void'(send_segment(p, 300));
    missed_p = p.send_offset;
    p.send_offset += 100;
    expect_outcome(send_segment(p, 200), SEGMENT_PARKED, "segment after a gap");
    void'(send_segment(q, 300));
    missed_q = q.send_offset;
    q.send_offset += 50;
    expect_outcome(send_segment(q, 200), SEGMENT_PARKED, "segment after a gap");
    void'(send_segment(streams[2], 500));
    void'(send_segment(streams[3], 500));
    repeat (1500) @(posedge clk_core);
    resync_ready_percent = 30;
    wait_resyncs();
    recover(p, missed_p);
    recover(q, missed_q);
    run_traffic(60, SIZE_MIXED, 4);
    check_all();
  endtask

  // Stalled connections

  int stalled_conns [$];
  bit stall_watch = 0;
  bit starve_reported = 0;
  int credit_waits = 0;
  int credit_wait_length = 0;
  int longest_credit_wait = 0;
  int credit_shortages = 0;

  // Pool entries held by a connection, by the account
  function automatic int held_entries(int conn);
    return posted_by_conn[conn] - starts_by_conn[conn];
  endfunction

  function automatic int stalled_held();
    int total = 0;
    foreach (stalled_conns[i]) total += held_entries(stalled_conns[i]);
    return total;
  endfunction

  // Measure the driver's credit waits
  always @(posedge clk_core) begin
    if (!stall_watch || !credit_wait) begin
      credit_wait_length = 0;
    end else begin
      if (credit_wait_length == 0) credit_waits++;
      credit_wait_length++;
      if (credit_wait_length > longest_credit_wait) longest_credit_wait = credit_wait_length;
    end
  end

  // A fresh read of RELEASED found no credit: fail it while stalled connections hold pool entries
  function automatic void note_pool_shortage();
    if (!stall_watch) return;
    credit_shortages++;
    if (stalled_held() > 0 && !starve_reported) begin
      starve_reported = 1;
      fail($sformatf("a flowing connection's descriptor finds no pool credit while the stalled connections hold %0d entries",
                     stalled_held()));
    end
  endfunction

  // Length of a segment that stops the stream at a place: 0 right before a record start, 1 in a record's
  // header, 2 in its payload, 3 in its tag
  function automatic int bytes_to_stall(connection_stream st, int place);
    plan_to(st, st.send_offset + 6000);
    for (int index = st.record_at(st.send_offset) + 1; index < st.records.size(); index++) begin
      stream_record r = st.records[index];
      longint target;
      case (place)
        0: target = r.start;
        1: target = r.start + 1 + $urandom_range(3);
        2: target = r.start + 5 + $urandom_range(r.length - 17);
        default: target = r.finish() - 1 - $urandom_range(14);
      endcase
      if (target > st.send_offset && target - st.send_offset <= MAX_SEGMENT) return int'(target - st.send_offset);
    end
    return 0;
  endfunction

  // Check that the stalled connections hold no pool entry and that the pool holds none for them
  task automatic check_stalled_pool(connection_stream stalled [$]);
    logic [31:0] status;
    foreach (stalled[i]) begin
      connection_model m = model.conns[stalled[i].conn];
      int held = held_entries(stalled[i].conn);
      if (m.current == null) begin
        $display("pool_full: stalled connection %0d is idle, %0d pool entries", stalled[i].conn, held);
      end else begin
        $display("pool_full: stalled connection %0d is active at offset %0d of L = %0d, %0d pool entries",
                 stalled[i].conn, m.offset, m.current.length, held);
      end
      if (held == 1) fail($sformatf("stalled connection %0d holds 1 pool entry beyond its active record", stalled[i].conn));
      if (held > 1 || held < 0) begin
        fail($sformatf("stalled connection %0d holds %0d pool entries beyond its active record", stalled[i].conn, held));
      end
      check_live(stalled[i].conn);
    end
    reg_read(ADDR_STATUS, status);
    if (status[6:1] != 0) fail($sformatf("the pool holds %0d entries with only stalled connections left", status[6:1]));
  endtask

  // Sample the pool while the flowing connections run
  task automatic sample_pool(connection_stream flowing [$], ref bit running, output int samples,
                             output int most_used, output int most_bound);
    samples = 0;
    most_used = 0;
    most_bound = 0;
    while (running) begin
      logic [31:0] status;
      int left = 0;
      int posted = 0;
      int used;
      foreach (flowing[i]) left += starts_by_conn[flowing[i].conn];
      reg_read(ADDR_STATUS, status);
      foreach (flowing[i]) posted += posted_by_conn[flowing[i].conn];
      used = int'(status[6:1]);
      if (used > posted - left) begin
        fail($sformatf("the pool holds %0d entries while the flowing connections account for at most %0d", used,
                       posted - left));
      end
      samples++;
      if (used > most_used) most_used = used;
      if (posted - left > most_bound) most_bound = posted - left;
      repeat (300) @(posedge clk_core);
    end
  endtask

  // Eight connections stall while three keep flowing. The driver posts a record's descriptor only with the
  // segment that reaches the record's start; +post_ahead=N makes it post N more records of each stalled
  // connection, as a driver that posts records when they are written would.
  task automatic test_stalled();
    connection_stream flowing [$];
    connection_stream stalled [$];
    connection_stream st;
    bit running;
    int samples;
    int most_used;
    int most_bound;
    string places [4] = '{"right before a record start", "in a record's header", "in a record's payload",
                          "in a record's tag"};
    $display("pool_full: eight stalled connections beside three flowing ones");
    streams.delete();
    for (int i = 0; i < 8; i++) begin
      make_stream(110 + i, i % 2, st, 17, (i < 2) ? 60 : 3000);
      stalled.push_back(st);
    end
    for (int i = 0; i < 3; i++) begin
      make_stream(120 + i, i % 2, st, 100, 3000);
      flowing.push_back(st);
    end
    run_traffic(24, SIZE_MIXED, 4);

    // Stop each stalled connection at its place, short records over several record starts
    foreach (stalled[i]) begin
      int place = i % 4;
      int bytes;
      if (i < 2) void'(send_segment(stalled[i], 1448));
      bytes = bytes_to_stall(stalled[i], place);
      while (bytes == 0) begin
        void'(send_segment(stalled[i], 1448));
        bytes = bytes_to_stall(stalled[i], place);
      end
      expect_outcome(send_segment(stalled[i], bytes), SEGMENT_SENT, "last segment before the stall");
      stalled_conns.push_back(stalled[i].conn);
      $display("pool_full: connection %0d stalls %s", stalled[i].conn, places[place]);
      plan_to(stalled[i], stalled[i].send_offset + 8000);
    end

    // Post records ahead of their segments, against the rule, when asked to
    if (post_ahead > 0) begin
      $display("pool_full: the driver posts %0d records ahead on each stalled connection", post_ahead);
      foreach (stalled[i]) begin
        for (int k = 0; k < post_ahead; k++) begin
          void'(push_normal(stalled[i].conn, stalled[i].records[stalled[i].posted].length));
          stalled[i].posted++;
        end
      end
    end
    drain(50);
    stall_watch = 1;
    check_stalled_pool(stalled);

    // Run the flowing connections and sample the pool
    $display("pool_full: flowing connections run while the others stall");
    running = 1;
    fork
      begin
        for (int n = 0; n < 100; n++) begin
          connection_stream pick = flowing[$urandom_range(flowing.size() - 1)];
          expect_outcome(send_segment(pick, pick_bytes(pick, SIZE_MIXED)), SEGMENT_SENT, "segment of a flowing connection");
          pace(4);
        end
        drain(50);
        running = 0;
      end
      sample_pool(flowing, running, samples, most_used, most_bound);
    join
    $display("pool_full: %0d samples of STATUS, at most %0d pool entries in use, flowing account at most %0d", samples,
             most_used, most_bound);
    $display("pool_full: %0d credit waits of the descriptor driver, the longest %0d cycles, %0d reads of RELEASED with no credit",
             credit_waits, longest_credit_wait, credit_shortages);
    check_stalled_pool(stalled);
    stall_watch = 0;

    // Resume the stalled connections
    $display("pool_full: the stalled connections resume");
    foreach (stalled[i]) streams.push_back(stalled[i]);
    run_traffic(30, SIZE_MIXED, 4);
    check_all();
    stalled_conns.delete();
  endtask

  task automatic test_pool_full();
    connection_stream p;
    connection_stream q;
    connection_stream t;
    connection_stream waiting [5];
    longint boundary;
    longint missed;
    logic [31:0] value;
    make_stream(60, 1, p, 100, 600);
    make_stream(61, 0, q, 100, 600);

    // Fill the pool with no traffic
    $display("pool_full: 32 descriptors fill the pool");
    plan_to(p, 20000);
    plan_to(q, 20000);
    for (int n = 0; n < 16; n++) begin
      void'(push_normal(p.conn, p.records[p.posted].length, 1));
      p.posted++;
      void'(push_normal(q.conn, q.records[q.posted].length, 1));
      q.posted++;
    end
    drain(50);
    check_counters();

    // Three more find it full
    $display("pool_full: three descriptors dropped");
    for (int n = 0; n < 3; n++) void'(push_normal(p.conn, p.records[p.posted + n].length, 1));
    drain(50);
    check_counters();

    // Consume the pool with traffic, credits from RELEASED
    $display("pool_full: traffic with credits from RELEASED");
    run_traffic(70, SIZE_MIXED, 4);
    check_all();

    // Restart queue full while a segment waits
    $display("pool_full: restart queue full during a descriptor wait");
    make_stream(62, 1, t, 600, 1500);
    for (int i = 0; i < 5; i++) begin
      waiting[i] = new(70 + i, i % 2, $urandom, 64'($urandom));
      setup_connection(70 + i, i % 2, {8{$urandom}}, {3{$urandom}});
    end
    drain(50);
    set_desc_timeout(2500);
    boundary = approach_record_start(t);
    drain(50);
    missed = t.send_offset;
    expect_outcome(send_segment(t, int'(boundary - t.send_offset) + 60, 0, 1), SEGMENT_TIMED_OUT,
                   "segment waiting behind a full restart queue");
    wait_first_beat();
    repeat (50) @(posedge clk_core);
    for (int i = 0; i < 4; i++) restart_stream(waiting[i], 0);
    while (desc_queue.size() > 0 || desc_busy) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    reg_read(ADDR_STATUS, value);
    if (value[10:8] != 3'd4) fail($sformatf("STATUS restart queue entries %0d, expected 4", value[10:8]));
    if (desc_ready) fail("desc_ready high with the restart queue full");
    restart_stream(waiting[4], 0);
    repeat (100) @(posedge clk_core);
    if (desc_queue.size() != 0 || !desc_busy) fail("restart accepted with the restart queue full");
    wait_resyncs();
    foreach (waiting[i]) streams.push_back(waiting[i]);
    recover(t, missed);
    run_traffic(30, SIZE_MIXED, 4);
    check_all();

    // DESC_TIMEOUT 0 times out at once
    $display("pool_full: DESC_TIMEOUT 0");
    set_desc_timeout(0);
    approach_record_end(t);
    missed = t.send_offset;
    expect_outcome(send_segment(t, 500, 0, 1), SEGMENT_TIMED_OUT, "segment with DESC_TIMEOUT 0");
    wait_resyncs();
    set_desc_timeout(DESC_TIMEOUT_RESET);
    recover(t, missed);
    run_traffic(20, SIZE_MIXED, 4);
    check_all();
    test_stalled();
  endtask

  // Assert both resets or one of them, hold each for its minimum length
  task automatic reset_both(bit core, bit register);
    @(posedge clk_core);
    #($urandom_range(20, 900) * 1ps);
    if (core) begin
      rst_core_n = 0;
      core_reset_fall_time = $realtime;
      desc_valid <= 0;
      core_reset_flush();
    end
    if (register) rst_reg_n = 0;
    $display("reset falls at %0t: core %0d register %0d", $time, core, register);
    fork
      if (core) begin
        repeat (8) @(posedge clk_core);
        #($urandom_range(20, 800) * 1ps);
        rst_core_n = 1;
        core_ready_checked = 0;
      end
      if (register) begin
        #32ns;
        rst_reg_n = 1;
      end
    join
  endtask

  task automatic test_resets();
    connection_stream st;
    logic [31:0] data [4];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit aborted;
    make_stream(100, 1, st, 17, 2000);
    make_stream(101, 0, st, 17, 2000);
    make_stream(102, 1, st, 17, 800);
    for (int i = 0; i < 4; i++) begin
      data[i] = $urandom;
      reg_write(ADDR_CTX_DATA0 + 12'(i), data[i]);
    end
    set_desc_timeout(777);
    run_traffic(30, SIZE_MIXED, 5);

    // Core reset alone in mid-traffic, once with a register read in flight and once with one right after it
    for (int n = 0; n < 2; n++) begin
      $display("resets: core reset alone in mid-traffic, case %0d", n);
      if (n == 1) begin
        set_desc_timeout(777);
        run_traffic(20, SIZE_MIXED, 5);
      end

      // Wait for a segment in the middle of leaving
      while (m_current == null) @(posedge clk_core);
      fork
        if (n == 0) begin
          logic [31:0] id;
          reg_read(ADDR_ID, id);
          if (id !== ID_VALUE) fail($sformatf("ID read across a core reset gives %h", id));
        end
        begin
          if (n == 0) repeat (3) @(posedge clk_reg);
          reset_both(1, 0);
          restart_streams_after_reset();
          if (n == 1) expect_reg(ADDR_ID, ID_VALUE, "ID, first access after the core reset");
        end
      join
      wait_core_ready();
      expect_reg(ADDR_DESC_TIMEOUT, 32'(DESC_TIMEOUT_RESET), "DESC_TIMEOUT after the core reset");
      for (int i = 0; i < 4; i++) expect_reg(ADDR_CTX_DATA0 + 12'(i), data[i], "CTX_DATA kept through the core reset");
      run_traffic(30, SIZE_MIXED, 4);
      check_all();
    end

    // Cut a 2,048-byte segment on m_axis with a core reset alone
    begin
      connection_stream cut = streams[0];
      longint cleared = sink_cleared;
      int target;
      int beats_before = 8 + $urandom_range(100);
      $display("resets: core reset alone after beat %0d of a 2,048-byte segment on m_axis", beats_before);
      drain(20);
      expect_outcome(send_segment(cut, MAX_SEGMENT), SEGMENT_SENT, "segment cut by the core reset");
      target = model.segments_expected - 1;
      while (!(m_current != null && m_current.index == target && m_beat >= beats_before)) @(posedge clk_core);
      reset_both(1, 0);
      restart_streams_after_reset();
      wait_core_ready();
      run_traffic(20, SIZE_MIXED, 4);
      check_all();
      if (sink_cleared == cleared) fail("the core reset cut no segment that the m_axis sink held");
    end

    // Register reset alone in each phase of the handshake, traffic running
    for (int phase = 0; phase < 6; phase++) begin
      $display("resets: register reset in handshake phase %0d", phase);
      old_value = $urandom;
      new_value = $urandom;
      reg_write(ADDR_CTX_DATA0 + 12'd2, old_value);
      reg_hold_cycles = (phase == 3) ? 3 : 0;
      fork
        run_traffic(10, SIZE_MIXED, 4);
        begin
          fork
            begin
              logic [31:0] unused;
              reg_access(1, ADDR_CTX_DATA0 + 12'd2, new_value, unused, aborted);
            end
          join_none
          case (phase)
            0: while (!(reg_state == 1 && reg_wait == 0)) @(posedge clk_reg);
            1: while (!(reg_state == 1 && reg_wait == 1)) @(posedge clk_reg);
            2: while (!((reg_state == 1 && reg_wait >= 3) || reg_state == 2)) @(posedge clk_reg);
            3: while (!(reg_state == 1 && reg_hold == 1)) @(posedge clk_reg);
            4: while (reg_state != 2) @(posedge clk_reg);
            default: while (reg_state != 0 || reg_queue.size() != 0) @(posedge clk_reg);
          endcase
          #($urandom_range(100, 3900) * 1ps);
          rst_reg_n = 0;
          $display("register reset falls at %0t, master state %0d", $time, reg_state);
          #32ns;
          fork
            begin
              reg_read(ADDR_CTX_DATA0 + 12'd2, value);
            end
            begin
              #($urandom_range(100, 3900) * 1ps);
              rst_reg_n = 1;
            end
          join
          reg_hold_cycles = 0;
          if (phase >= 3 && value !== new_value) begin
            fail($sformatf("register reset in phase %0d: CTX_DATA2 %h, expected the acknowledged %h", phase, value,
                           new_value));
          end
          if (phase < 3 && value !== new_value && value !== old_value) begin
            fail($sformatf("register reset in phase %0d: CTX_DATA2 %h, neither %h nor %h", phase, value, old_value,
                           new_value));
          end
          $display("resets: after the register reset CTX_DATA2 reads %h (old %h new %h), %0d cycles to ack", value,
                   old_value, new_value, reg_last_latency);
        end
      join
    end
    check_all();

    // Both resets at their minimum length from random points
    for (int n = 0; n < 2; n++) begin
      $display("resets: both resets together, case %0d", n);
      run_traffic(20, SIZE_MIXED, 5);
      repeat ($urandom_range(50, 400)) @(posedge clk_core);

      // Reset once with no segment being driven, so that the discard takes the flush segment
      if (n == 1) while (segment_queue.size() > 0 || s_busy) @(posedge clk_core);
      fork
        begin
          reset_both(1, 1);
          restart_streams_after_reset();
        end
        begin
          if (n == 1) begin
            logic [31:0] status;
            reg_read(ADDR_STATUS, status);
          end
        end
      join
      expect_reg(ADDR_STATUS, 32'h1, "STATUS, first access after both resets");
      wait_core_ready();
      for (int i = 0; i < 4; i++) expect_reg(ADDR_CTX_DATA0 + 12'(i), (i == 2) ? value : data[i], "CTX_DATA kept");
      run_traffic(25, SIZE_MIXED, 4);
      check_all();
    end
    test_stale_acknowledge();
    test_reset_in_access();
  endtask

  // Clear the register side after an access that never completed
  task automatic clear_register_side();
    #1.1ns;
    rst_reg_n = 0;
    repeat (10) @(posedge clk_reg);
    #1.3ns;
    rst_reg_n = 1;
  endtask

  // Register reset while the core's acknowledge of the last write is high and clk_core is stopped
  task automatic test_stale_acknowledge();
    logic [31:0] value;
    logic [31:0] unused_first;
    logic [31:0] unused_second;
    bit aborted_first;
    bit aborted_second;
    bit second_done;
    realtime release_time;
    realtime restart_time;
    $display("resets: register reset with clk_core stopped while the core acknowledges a write");
    drain(50);
    set_desc_timeout(777);

    // Stop clk_core once the write of 100 is acknowledged, so that the core's acknowledge stays high, then reset the
    // register side
    fork
      reg_access(1, ADDR_DESC_TIMEOUT, 32'd100, unused_first, aborted_first);
    join_none
    @(posedge reg_ack);
    core_clock_stopped = 1;
    while (reg_req) @(posedge clk_reg);
    repeat (2) @(posedge clk_reg);
    #1.1ns;
    rst_reg_n = 0;
    repeat (10) @(posedge clk_reg);
    #1.3ns;
    rst_reg_n = 1;
    release_time = $realtime;

    // Write 200 while clk_core is stopped
    second_done = 0;
    fork
      begin
        reg_access(1, ADDR_DESC_TIMEOUT, 32'd200, unused_second, aborted_second);
        second_done = 1;
      end
    join_none
    repeat (50) @(posedge clk_reg);
    if (reg_ack_rise_time > release_time) begin
      fail($sformatf("reg_ack rose %0.1f ns after the register reset with clk_core stopped, so the core's acknowledge of the write before the reset completed a write that the core never saw: after a register reset an access must wait until the core's acknowledge of the old access has fallen",
                     (reg_ack_rise_time - release_time) / 1ns));
    end

    // Restart clk_core and let the write complete
    core_clock_stopped = 0;
    restart_time = $realtime;
    for (int n = 0; n < 400 && !second_done; n++) @(posedge clk_reg);
    if (!second_done) begin
      fail("the write after the register reset was not acknowledged within 400 clk_reg cycles of clk_core running again");
      clear_register_side();
      while (!second_done) @(posedge clk_reg);
    end else if (reg_ack_rise_time > restart_time) begin
      $display("resets: the write after the register reset acknowledged %0.1f ns after clk_core started again",
               (reg_ack_rise_time - restart_time) / 1ns);
    end
    reg_read(ADDR_DESC_TIMEOUT, value);
    $display("resets: DESC_TIMEOUT reads %0d after the register reset and the write of 200", value);
    if (value !== 32'd200) begin
      fail($sformatf("DESC_TIMEOUT reads %0d after a register reset with clk_core stopped and a write of 200: the write was completed without reaching the core",
                     value));
    end
    set_desc_timeout(DESC_TIMEOUT_RESET);
  endtask

  // Tell whether a rising edge of clk_core is within 20 ps. Verilator drops the fraction of $realtime inside a
  // product, so the time is copied first.
  function automatic bit core_edge_near();
    real now = $realtime;
    longint now_ps = longint'(now * 1000.0);
    longint period_ps = core_low_ps + core_high_ps;
    longint phase = (now_ps - core_low_ps) % period_ps;
    return phase < 20 || phase > period_ps - 20;
  endfunction

  // Core reset at a set time, held for its minimum length
  task automatic core_reset_now();
    rst_core_n = 0;
    core_reset_fall_time = $realtime;
    desc_valid <= 0;
    core_reset_flush();
    repeat (8) @(posedge clk_core);
    #0.3ns;
    rst_core_n = 1;
    core_ready_checked = 0;
  endtask

  // Set the block up for one access of the sweep and give the value that a read finds before the reset
  task automatic prepare_access(int kind, output logic [31:0] value_before);
    drain(20);
    set_desc_timeout(777);
    value_before = 32'd777;
    if (kind == 2) begin
      for (int n = 0; n < 2; n++) begin
        expect_outcome(push_segment(FLUSH_CONN, $urandom, 1 + $urandom_range(15), 0, 0), SEGMENT_DROPPED,
                       "segment of the disabled connection");
      end
      drain(50);
      value_before = model.seg_dropped;
      expect_reg(ADDR_SEG_DROPPED, value_before, "SEG_DROPPED before the core reset");
    end
  endtask

  // Core reset at times across one register access: a DESC_TIMEOUT write or read, a SEG_DROPPED read and a live
  // read command. An access not acknowledged at the fall must wait for the live clear and then be carried out.
  task automatic test_reset_in_access();
    string names [4] = '{"DESC_TIMEOUT write", "DESC_TIMEOUT read", "SEG_DROPPED read", "live read command"};
    logic [11:0] addresses [4] = '{ADDR_DESC_TIMEOUT, ADDR_DESC_TIMEOUT, ADDR_SEG_DROPPED, ADDR_CTX_CMD};
    logic [31:0] write_data [4] = '{32'd6850, 32'd0, 32'd0, 32'h200};
    bit writes [4] = '{1, 0, 0, 1};
    int points = 28;
    logic [31:0] value_before;
    logic [31:0] rdata;
    logic [31:0] value;
    bit aborted;
    bit done;
    streams.delete();
    drain(50);
    reg_write(ADDR_CTX_CONN, FLUSH_CONN);
    for (int kind = 0; kind < 4; kind++) begin
      real window;
      int acked_count = 0;
      int early_count = 0;
      int wrong_count = 0;
      string first_early = "";
      string first_wrong = "";

      // Time the access without a reset
      prepare_access(kind, value_before);
      reg_access(writes[kind], addresses[kind], write_data[kind], rdata, aborted);
      window = (reg_ack_rise_time - reg_req_rise_time) / 1ns;
      if (kind == 0) model.desc_timeout = 16'(write_data[kind]);
      $display("resets: %s, reg_ack %0.1f ns after reg_req, core resets from 8.0 to %0.1f ns after it",
               names[kind], window, window + 2.0);

      for (int point = 0; point < points; point++) begin
        real delay = 8.0 + (window + 2.0 - 8.0) * point / (points - 1);
        realtime fall;
        realtime ready;
        bit acked;
        logic [31:0] expected;
        string line;

        // Keep the fall off the clk_reg edges, 2 ns apart from reg_req
        if (delay / 2.0 - $floor(delay / 2.0) < 0.03 || delay / 2.0 - $floor(delay / 2.0) > 0.97) delay += 0.1;
        prepare_access(kind, value_before);
        done = 0;
        fork
          begin
            reg_access(writes[kind], addresses[kind], write_data[kind], rdata, aborted);
            done = 1;
          end
        join_none
        @(posedge reg_req);
        #(delay * 1ns);

        // Move the fall off a rising edge of clk_core, since a reset and an edge in one time step race in the
        // simulator, and the edge is not after the fall
        if (core_edge_near()) #0.05ns;
        acked = reg_ack;
        fall = $realtime;
        core_reset_now();
        while (!(desc_ready && s_axis_tready)) @(posedge clk_core);
        ready = $realtime;
        for (int n = 0; n < 500 && !done; n++) @(posedge clk_reg);
        if (!done) begin
          fail($sformatf("%s with a core reset %0.1f ns after reg_req was not acknowledged 2 us after the live clear",
                         names[kind], delay));
          clear_register_side();
          while (!done) @(posedge clk_reg);
          continue;
        end

        // Check the acknowledge time and the result
        line = $sformatf("reset %0.1f ns after reg_req, reg_ack %0.1f ns after the fall", delay,
                         (reg_ack_rise_time - fall) / 1ns);
        if (acked) begin
          acked_count++;
          line = {line, ", acknowledged before it"};
        end else if (reg_ack_rise_time < ready) begin
          early_count++;
          line = {line, $sformatf(", %0.1f ns before the core ports were ready", (ready - reg_ack_rise_time) / 1ns)};
          if (first_early == "") first_early = line;
        end
        if (kind == 0) begin
          reg_read(ADDR_DESC_TIMEOUT, value);
          expected = acked ? 32'(DESC_TIMEOUT_RESET) : write_data[kind];
          model.desc_timeout = 16'(expected);
          line = {line, $sformatf(", then DESC_TIMEOUT reads %0d, expected %0d", value, expected)};
        end else if (kind < 3) begin
          value = rdata;
          expected = acked ? value_before : 32'd0;
          if (kind == 1 && !acked) expected = 32'(DESC_TIMEOUT_RESET);
          line = {line, $sformatf(", read %0d, expected %0d", value, expected)};
        end else begin
          value = 0;
          expected = 0;
        end
        if (value !== expected) begin
          wrong_count++;
          if (first_wrong == "") first_wrong = line;
        end
        $display("resets: %s, %s", names[kind], line);
      end

      // Report the sweep of this access
      $display("resets: %s, %0d core resets, %0d after reg_ack rose, %0d with reg_ack inside the reset or the live clear, %0d with a wrong result",
               names[kind], points, acked_count, early_count, wrong_count);
      if (early_count > 0) begin
        fail($sformatf("%s: reg_ack rose inside the core reset or the live clear at %0d of %0d reset times (%s), but an access not acknowledged when rst_core_n falls must be carried out after the live clear and only then acknowledged",
                       names[kind], early_count, points, first_early));
      end
      if (wrong_count > 0) begin
        fail($sformatf("%s: wrong result at %0d of %0d reset times (%s), but an access not acknowledged when rst_core_n falls must be carried out after the live clear, a read returning the value after the reset",
                       names[kind], wrong_count, points, first_wrong));
      end
    end
    check_all();
  endtask

  // Main sequence

  initial begin
    int seed;
    longint limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "stream128";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + test_name[i];
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    skip_flush = $test$plusargs("skip_flush");
    sink_own_reset = $test$plusargs("sink_own_reset");
    if (!$value$plusargs("post_ahead=%d", post_ahead)) post_ahead = 0;
    byte_salt = $urandom;
    noise_state = $urandom | 32'h1;
    model = new();
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    // Check the bench's own AES and GHASH
    if (check_gcm_vectors() != 0) conclude("the bench's AES-GCM fails the GCM test vectors");

    power_on_reset();
    m_ready_percent = 100;
    resync_ready_percent = 100;
    case (test_name)
      "stream128": test_stream(0);
      "stream256": test_stream(1);
      "same_conn": test_same_conn();
      "short_records": test_short_records();
      "mixed_keys": test_mixed_keys();
      "resync": test_resync();
      "registers": test_registers();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "pool_full": test_pool_full();
      "workload": test_workload(1);
      "workload128": test_workload(0);
      default: conclude($sformatf("unknown test %s", test_name));
    endcase
    if (model.expected_out.size() != 0 || m_current != null) fail("segments expected on m_axis never came");
    if (model.expected_resync.size() != 0) fail("resyncs expected never came");
    conclude("");
  end

  // Stop a run that runs too long in simulated time
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 3000;
    #(limit_us * 1us);
    conclude("simulated time limit reached");
  end

endmodule
