--- a/tb/README.rst
+++ b/tb/README.rst
@@ -107,11 +107,12 @@
                 wait, a disabled connection, oversize segments of 2,049 to 4,100 bytes,
                 segments fed back to back right behind oversize ones (one beat, one
                 byte, a full 2,048 bytes, another oversize segment)
-registers       reset values, every register, read-only and unused addresses, a          0.6
-                command with write and read, static writes and live reads during
-                traffic, a new key for one connection while others run, LIVE
-                registers that keep the last read command's words when CTX_CONN
-                changes
+registers       reset values, a descriptor 4,000 cycles late and one that never comes    0.7
+                with DESC_TIMEOUT at its reset value, every register, read-only and
+                unused addresses, a command with write and read, static writes and
+                live reads during traffic, a new key for one connection while others
+                run, LIVE registers that keep the last read command's words when
+                CTX_CONN changes
 resets          core reset alone while a segment leaves, once with a register read in    0.8
                 flight and once with one in the first cycle after it, register reset
                 alone in six phases of the handshake with traffic running, both resets
@@ -308,6 +309,50 @@
 128) passes, which makes the flop redundant. It is committed as the proof
 ingress_oversize in ``tests/formal`` and runs in CI with ``make formal``.
 
+Descriptor wait at the reset value
+==================================
+
+DESC_TIMEOUT resets to 4,096 core cycles from release 1.2 on. test=registers
+checks that a segment waits that long right after its reset-value reads,
+before anything writes DESC_TIMEOUT, so the wait runs on the value that the
+power-on reset set. Connection 50 (AES-256, records of 100 to 1,500 bytes)
+sends its first record whole, and then two segments that each start at a
+record start with no descriptor posted.
+
+The first of the two holds one whole record, and its descriptor transfers
+4,000 cycles after the segment's last beat on ``s_axis``. The segment must not
+time out, and its record must leave whole, compared byte for byte like every
+other segment. The second segment gets no descriptor. It must time out with one
+resync of reason 1 whose S is the record start, and nothing of it may leave.
+The connection is then restarted at that record and sends three more segments,
+and the counters and live words are compared with the model.
+
+Both delays are measured from the segment's last beat on ``s_axis``, the last
+event at the ports before the wait. The wait starts when the scheduler reaches
+the record start, which it can do only after that beat is in the payload
+buffer, so the first segment waits a few cycles less than 4,000. The interface
+specification (Register map) gives the cycle of the resync for a segment that
+begins at a record start and finds the block idle: ``resync_valid`` rises
+DESC_TIMEOUT + 9 core cycles after the edge that takes the segment's last
+beat. The bench checks that the second segment's resync comes exactly 4,105
+cycles after its last beat, and prints the delays that it measured. At its
+default seed test=registers prints::
+
+    registers: descriptor taken 4001 cycles after the last beat, the record left whole
+    registers: time-out resync 4105 cycles after the segment's last beat
+    registers: descriptor waits took 11787 core cycles
+
+Either check fails with an error line that holds "with DESC_TIMEOUT at its
+reset value".
+
+``tests/cases/eco1_timeout_on_released.sh`` applies the bench patch of release
+1.2 to a copy of the bench, builds it on the released RTL, where DESC_TIMEOUT
+still resets to 1,024, and runs test=registers. There the first segment times
+out 1,033 cycles after its last beat, and the run must end with ``BENCH FAIL``
+on that error. Set ``BENCH`` to a built bench to skip the build (about ten
+minutes), and ``BUILD`` to choose the folder of its logs. The script ends with
+a ``RESULT`` line and exits with 0 only when the run fails for that reason.
+
 Building
 ========
 
--- a/tb/markeb_txf_tb.sv
+++ b/tb/markeb_txf_tb.sv
@@ -740,8 +740,8 @@
 
   // Traffic generation
 
-  // Queue a normal descriptor, return its index
-  function automatic int push_normal(int conn, int length, bit forced = 0);
+  // Queue a normal descriptor for the port alone, return its index
+  function automatic int queue_normal(int conn, int length, bit forced);
     desc_item_t item;
     logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
     data[7:0] = 8'(conn);
@@ -751,11 +751,16 @@
     item.normal = 1;
     item.forced = forced;
     item.index = desc_pushed++;
-    void'(model.post_normal(conn, length, forced));
     desc_queue.push_back(item);
     return item.index;
   endfunction
 
+  // Queue a normal descriptor, return its index
+  function automatic int push_normal(int conn, int length, bit forced = 0);
+    void'(model.post_normal(conn, length, forced));
+    return queue_normal(conn, length, forced);
+  endfunction
+
   // Queue a restart descriptor, return its index
   function automatic int push_restart(int conn, logic [31:0] tcp, logic [63:0] recseq, int length);
     desc_item_t item;
@@ -1569,7 +1574,7 @@
       expect_outcome(send_segment(t, int'(boundary - missed) + 30), SEGMENT_SENT, "after the cut");
       for (int k = 0; k < 3; k++) expect_outcome(send_segment(t, pick_bytes(t, SIZE_MIXED)), SEGMENT_SENT, "after the cut");
       drain(100);
-      set_desc_timeout(1024);
+      set_desc_timeout(DESC_TIMEOUT_RESET);
     end
 
     // Disabled connection and oversize segment
@@ -1634,6 +1639,92 @@
     endcase
   endtask
 
+  // Descriptor wait at the reset value
+
+  longint wait_cycle = 0;
+  longint wait_last_beat = -1;
+  longint wait_descriptor = -1;
+  longint wait_resync = -1;
+
+  // Time the last input beat, the descriptor and the resync on one edge count
+  always @(posedge clk_core) begin
+    wait_cycle++;
+    if (s_axis_tvalid && s_axis_tready && s_axis_tlast) wait_last_beat = wait_cycle;
+    if (desc_valid && desc_ready) wait_descriptor = wait_cycle;
+    if (resync_valid && rst_core_n && wait_resync < 0) wait_resync = wait_cycle;
+  end
+
+  // Wait for the last beat of the segment queued last
+  task automatic wait_last_input_beat();
+    while (segment_queue.size() > 0 || s_busy || wait_last_beat < 0) @(posedge clk_core);
+  endtask
+
+  // Two segments wait at a record start with DESC_TIMEOUT never written since the core reset
+  task automatic test_reset_wait();
+    connection_stream st;
+    stream_record r;
+    longint missed;
+    longint delay;
+    longint first_cycle = wait_cycle;
+    int index;
+    make_stream(50, 1, st, 100, 1500);
+    approach_record_end(st);
+    drain(50);
+
+    // Let the model take the descriptor now and the port 4,000 cycles after the segment's last beat
+    index = st.record_at(st.send_offset);
+    r = st.records[index];
+    $display("registers: descriptor 4,000 cycles late for a record of L = %0d, DESC_TIMEOUT at reset", r.length);
+    void'(model.post_normal(st.conn, r.length, 0));
+    st.posted = index + 1;
+    wait_last_beat = -1;
+    wait_resync = -1;
+    expect_outcome(send_segment(st, 5 + r.length, 0, 1), SEGMENT_SENT, "segment whose descriptor comes late");
+    wait_last_input_beat();
+    while (wait_cycle < wait_last_beat + 3999) @(posedge clk_core);
+    void'(queue_normal(st.conn, r.length, 0));
+    while (desc_queue.size() > 0 || desc_busy) @(posedge clk_core);
+
+    // Check the descriptor's delay from the last beat. The wait starts only after that beat is stored, so it is
+    // a few cycles shorter than the delay and ends about 96 cycles before the reset value runs out.
+    delay = wait_descriptor - wait_last_beat;
+    if (delay < 4000 || delay > 4003) begin
+      fail($sformatf("bench scenario: descriptor came %0d cycles after the last beat, meant 4,000", delay));
+    end
+    if (wait_resync >= 0) begin
+      fail($sformatf("segment timed out %0d cycles after its last beat with DESC_TIMEOUT at its reset value, before its descriptor came at %0d",
+                     wait_resync - wait_last_beat, delay));
+    end
+    drain(50);
+    $display("registers: descriptor taken %0d cycles after the last beat, the record left whole", delay);
+
+    // Send the next record's first segment with no descriptor at all
+    $display("registers: no descriptor, DESC_TIMEOUT at reset");
+    missed = st.send_offset;
+    wait_last_beat = -1;
+    wait_resync = -1;
+    expect_outcome(send_segment(st, 200, 0, 1), SEGMENT_TIMED_OUT, "segment whose descriptor never comes");
+    wait_last_input_beat();
+    wait_resyncs();
+
+    // Check the resync's cycle. The interface specification (Register map) gives it for a segment that begins at a
+    // record start and finds the block idle: resync_valid rises DESC_TIMEOUT + 9 core cycles after the edge that
+    // takes the segment's last beat.
+    delay = wait_resync - wait_last_beat;
+    $display("registers: time-out resync %0d cycles after the segment's last beat", delay);
+    if (delay != DESC_TIMEOUT_RESET + TIMEOUT_TO_RESYNC) begin
+      fail($sformatf("segment timed out %0d cycles after its last beat with DESC_TIMEOUT at its reset value, not %0d",
+                     delay, DESC_TIMEOUT_RESET + TIMEOUT_TO_RESYNC));
+    end
+
+    // Restart at the record and go on
+    recover(st, missed);
+    for (int n = 0; n < 3; n++) expect_outcome(send_segment(st, pick_bytes(st, SIZE_MIXED)), SEGMENT_SENT, "after the time-out");
+    check_all();
+    streams.delete();
+    $display("registers: descriptor waits took %0d core cycles", wait_cycle - first_cycle);
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] data [4];
@@ -1648,11 +1739,12 @@
     $display("registers: reset values");
     expect_reg(ADDR_ID, ID_VALUE, "ID");
     expect_reg(ADDR_STATUS, 32'h1, "STATUS");
-    expect_reg(ADDR_DESC_TIMEOUT, 32'd1024, "DESC_TIMEOUT");
+    expect_reg(ADDR_DESC_TIMEOUT, 32'(DESC_TIMEOUT_RESET), "DESC_TIMEOUT");
     for (int a = 3; a <= 6; a++) expect_reg(12'(a), 0, "counter");
     expect_reg(ADDR_CTX_BUSY, 0, "CTX_BUSY");
     expect_reg(ADDR_CTX_CMD, 0, "CTX_CMD");
     for (int a = 0; a < 6; a++) expect_reg(ADDR_LIVE_RECORD + 12'(a), 0, "LIVE word");
+    test_reset_wait();
 
     // DESC_TIMEOUT keeps 16 bits
     $display("registers: DESC_TIMEOUT");
@@ -1660,7 +1752,7 @@
     expect_reg(ADDR_DESC_TIMEOUT, 32'h0000_ffff, "DESC_TIMEOUT");
     reg_write(ADDR_DESC_TIMEOUT, 32'ha5a5_1234);
     expect_reg(ADDR_DESC_TIMEOUT, 32'h0000_1234, "DESC_TIMEOUT");
-    set_desc_timeout(1024);
+    set_desc_timeout(DESC_TIMEOUT_RESET);
 
     // Window registers
     $display("registers: context window");
@@ -1698,7 +1790,7 @@
       reg_write(unused[i], $urandom);
       expect_reg(unused[i], 0, $sformatf("unused address %h", unused[i]));
     end
-    expect_reg(ADDR_DESC_TIMEOUT, 32'd1024, "DESC_TIMEOUT after writes to unused addresses");
+    expect_reg(ADDR_DESC_TIMEOUT, 32'(DESC_TIMEOUT_RESET), "DESC_TIMEOUT after writes to unused addresses");
     expect_reg(ADDR_CTX_CONN, 32'h5a, "CTX_CONN after writes to unused addresses");
     for (int i = 0; i < 4; i++) expect_reg(ADDR_CTX_DATA0 + 12'(i), data[i], "CTX_DATA after writes to unused addresses");
     expect_reg(ADDR_STATUS, 32'h1, "STATUS");
@@ -2090,7 +2182,7 @@
     missed = t.send_offset;
     expect_outcome(send_segment(t, 500, 0, 1), SEGMENT_TIMED_OUT, "segment with DESC_TIMEOUT 0");
     wait_resyncs();
-    set_desc_timeout(1024);
+    set_desc_timeout(DESC_TIMEOUT_RESET);
     recover(t, missed);
     run_traffic(20, SIZE_MIXED, 4);
     check_all();
@@ -2164,7 +2256,7 @@
         end
       join
       wait_core_ready();
-      expect_reg(ADDR_DESC_TIMEOUT, 32'd1024, "DESC_TIMEOUT after the core reset");
+      expect_reg(ADDR_DESC_TIMEOUT, 32'(DESC_TIMEOUT_RESET), "DESC_TIMEOUT after the core reset");
       for (int i = 0; i < 4; i++) expect_reg(ADDR_CTX_DATA0 + 12'(i), data[i], "CTX_DATA kept through the core reset");
       run_traffic(30, SIZE_MIXED, 4);
       check_all();
--- a/tb/txf_tb_model_pkg.sv
+++ b/tb/txf_tb_model_pkg.sv
@@ -14,6 +14,9 @@
 
   localparam int POOL_ENTRIES = 32;
   localparam int MAX_SEGMENT = 2048;
+  localparam int DESC_TIMEOUT_RESET = 4096;
+  // Cycles from a segment's last beat to its time-out resync beyond DESC_TIMEOUT (interface specification)
+  localparam int TIMEOUT_TO_RESYNC = 9;
 
   // Salt of the input bytes, set once a run
   logic [31:0] byte_salt = 32'h5a17_c3e1;
@@ -201,7 +204,7 @@
       desc_dropped = '0;
       seg_dropped = '0;
       resync_count = '0;
-      desc_timeout = 16'd1024;
+      desc_timeout = 16'(DESC_TIMEOUT_RESET);
       expected_out.delete();
       expected_resync.delete();
     endfunction
