// Register port unit test

`timescale 1ns / 1ps

module txf_regs_tb;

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
  localparam logic [11:0] ADDR_RECORD_LO    = 12'h030;
  localparam logic [31:0] ID_VALUE          = 32'h5458_4631;

  // Clear length after a core reset, in core cycles
  localparam int CLEAR_CYCLES = 256;

  // Reset length at the specification's minimum
  localparam int RESET_CYCLES = 8;

  // Access outcomes
  localparam int DONE    = 0;
  localparam int ABORTED = 1;
  localparam int TIMEOUT = 2;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         core_port_reset;
  logic         core_rst;
  logic         reg_port_reset;
  logic         reg_rst;
  logic         reg_core_reset;
  logic         reg_core_rst;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = 12'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         clear_done;
  logic [5:0]   released_count = 6'd0;
  logic         desc_dropped = 1'b0;
  logic         seg_dropped = 1'b0;
  logic         resync_raised = 1'b0;
  logic [5:0]   pool_used = 6'd0;
  logic [2:0]   restart_used = 3'd0;
  logic [15:0]  desc_timeout;
  logic         ctx_valid;
  logic         ctx_write;
  logic [1:0]   ctx_word;
  logic [7:0]   ctx_conn;
  logic [127:0] ctx_wdata;
  logic         ctx_done;
  logic [191:0] ctx_rdata;

  int passed = 0;
  int failed = 0;

  // Clocks at unrelated periods
  logic core_clock_on = 1'b1;

  always begin
    #0.470 clk_core = ~clk_core & core_clock_on;
    #0.471 clk_core = ~clk_core & core_clock_on;
  end

  initial begin
    #1.234;
    forever #2.0 clk_reg = ~clk_reg;
  end

  // Reset blocks
  txf_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n_in   (rst_core_n),
    .scan_mode  (1'b0),
    .port_reset (core_port_reset),
    .rst        (core_rst)
  );

  txf_reset_sync u_core_reset_reg (
    .clk        (clk_reg),
    .rst_n_in   (rst_core_n),
    .scan_mode  (1'b0),
    .port_reset (reg_core_reset),
    .rst        (reg_core_rst)
  );

  txf_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n_in   (rst_reg_n),
    .scan_mode  (1'b0),
    .port_reset (reg_port_reset),
    .rst        (reg_rst)
  );

  // Unit under test
  txf_regs dut (
    .clk_reg        (clk_reg),
    .reg_rst        (reg_rst),
    .reg_port_reset (reg_port_reset),
    .reg_core_reset (reg_core_reset),
    .reg_core_rst   (reg_core_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .clear_done     (clear_done),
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

  // Live clear stand-in
  int clear_count;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      clear_count <= 0;
    end else if (clear_count < CLEAR_CYCLES) begin
      clear_count <= clear_count + 1;
    end
  end

  assign clear_done = !core_rst && clear_count == CLEAR_CYCLES;

  // Context window stand-in
  int           window_delay = 4;
  int           window_wait;
  int           window_writes;
  int           window_reads;
  logic         window_last_write;
  logic [1:0]   window_last_word;
  logic [7:0]   window_last_conn;
  logic [127:0] window_last_data;

  function automatic logic [191:0] live_pattern(input logic [7:0] conn);
    return {conn, 56'h11_2233_4455_6677, conn, 56'h89_9aab_bccd_deef, conn, 56'h01_2345_6789_abcd};
  endfunction

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      window_wait <= 0;
      ctx_done    <= 1'b0;
    end else begin
      ctx_done <= 1'b0;
      if (ctx_valid && !ctx_done) begin
        if (window_wait + 1 >= window_delay) begin
          ctx_done    <= 1'b1;
          ctx_rdata   <= live_pattern(ctx_conn);
          window_wait <= 0;
          window_last_write <= ctx_write;
          window_last_word  <= ctx_word;
          window_last_conn  <= ctx_conn;
          window_last_data  <= ctx_wdata;
          if (ctx_write) begin
            window_writes <= window_writes + 1;
          end else begin
            window_reads <= window_reads + 1;
          end
        end else begin
          window_wait <= window_wait + 1;
        end
      end
    end
  end

  // Check that a reset blocks the acknowledge
  always @(posedge clk_reg) begin
    if (!rst_reg_n && reg_ack) begin
      $display("  error: reg_ack high with rst_reg_n low at %0.3f ns", $realtime);
      failed++;
    end
  end

  always @(negedge rst_reg_n) begin
    #0.05;
    if (reg_ack) begin
      $display("  error: reg_ack not gated at once by rst_reg_n at %0.3f ns", $realtime);
      failed++;
    end
  end

  // Report one check
  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("  pass: %s", name);
    end else begin
      failed++;
      $display("  FAIL: %s", name);
    end
  endtask

  // Host access, four-phase
  int hold_ack_cycles = 0;
  int longest_access = 0;

  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int outcome);
    int cycles;
    outcome = TIMEOUT;
    rdata = 32'hdead_beef;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    while (cycles < 4000) begin
      @(posedge clk_reg);
      #0.1;
      if (!rst_reg_n) begin
        outcome = ABORTED;
        break;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        outcome = DONE;
        longest_access = (cycles + 1 > longest_access) ? cycles + 1 : longest_access;
        break;
      end
      cycles++;
    end
    repeat (hold_ack_cycles) begin
      @(posedge clk_reg);
      #0.1;
    end
    reg_req = 1'b0;
    if (outcome == DONE) begin
      cycles = 0;
      while (reg_ack && cycles < 100) begin
        @(posedge clk_reg);
        #0.1;
        if (!rst_reg_n) begin
          break;
        end
        cycles++;
      end
    end
  endtask

  // Read and compare
  task automatic read_expect(input string name, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    int outcome;
    access(1'b0, addr, 32'd0, value, outcome);
    check($sformatf("%s reads %08h (got %08h, outcome %0d)", name, expected, value, outcome),
          outcome == DONE && value == expected);
  endtask

  task automatic write_reg(input string name, input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    int outcome;
    access(1'b1, addr, value, unused, outcome);
    check($sformatf("%s write completes", name), outcome == DONE);
  endtask

  // Pulse one reset at the minimum length
  task automatic pulse_core_reset();
    #($urandom_range(0, 900) / 1000.0);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    #($urandom_range(0, 3900) / 1000.0);
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_reg);
    #0.3;
    rst_reg_n = 1'b1;
  endtask

  // Wait for one handshake phase
  task automatic wait_phase(input int phase);
    case (phase)
      1: wait (dut.cross_req && !dut.request_seen);
      2: wait (dut.u_core.state != dut.u_core.STATE_IDLE && !dut.cross_ack);
      3: wait (dut.cross_ack && !dut.ack_seen);
      4: wait (dut.u_port.ack_level && reg_req);
      default: wait (!dut.cross_req && !reg_req && dut.cross_ack);
    endcase
  endtask

  // Follow-up accesses after a reset
  int follow_value = 32'h1000;

  task automatic follow_up(input string name);
    follow_value++;
    write_reg({name, " follow-up"}, ADDR_CTX_DATA0 + 12'd2, follow_value);
    read_expect({name, " follow-up"}, ADDR_CTX_DATA0 + 12'd2, follow_value);
    read_expect({name, " follow-up"}, ADDR_ID, ID_VALUE);
  endtask

  // Reset the register domain in one phase
  task automatic reg_reset_in_phase(input int phase);
    logic [31:0] value;
    int outcome;
    int reads_before;
    string name;
    name = $sformatf("register reset in phase %0d", phase);
    $display("test: %s", name);
    reads_before = window_reads;
    window_delay = (phase == 2) ? 300 : 4;
    hold_ack_cycles = (phase == 4) ? 6 : 0;
    fork
      begin
        if (phase == 2) begin
          access(1'b1, ADDR_CTX_CMD, 32'h0000_0200, value, outcome);
        end else begin
          access(1'b0, ADDR_ID, 32'd0, value, outcome);
        end
      end
      begin
        wait_phase(phase);
        pulse_reg_reset();
      end
    join
    hold_ack_cycles = 0;
    check($sformatf("%s: interrupted access ended (outcome %0d)", name, outcome),
          outcome == ABORTED || (outcome == DONE && (phase == 2 || value == ID_VALUE)));

    // Start the next access in the first cycle after the reset
    @(posedge clk_reg);
    #0.1;
    read_expect(name, ADDR_ID, ID_VALUE);
    follow_up(name);
    if (phase == 2) begin
      check($sformatf("%s: window command ran once", name), window_reads == reads_before + 1);
    end
    window_delay = 4;
  endtask

  // Reset the core domain in one phase
  task automatic core_reset_in_phase(input int phase);
    logic [31:0] value;
    int outcome;
    string name;
    name = $sformatf("core reset in phase %0d", phase);
    $display("test: %s", name);
    window_delay = (phase == 2) ? 300 : 4;
    hold_ack_cycles = (phase == 4) ? 6 : 0;
    fork
      begin
        if (phase == 2) begin
          access(1'b1, ADDR_CTX_CMD, 32'h0000_0200, value, outcome);
        end else begin
          access(1'b0, ADDR_ID, 32'd0, value, outcome);
        end
      end
      begin
        wait_phase(phase);
        pulse_core_reset();
      end
    join
    hold_ack_cycles = 0;
    check($sformatf("%s: interrupted access completes (outcome %0d)", name, outcome),
          outcome == DONE && (phase == 2 || value == ID_VALUE));
    wait (!core_rst);
    follow_up(name);
    window_delay = 4;
  endtask

  // Start an access in the first cycle after a reset
  task automatic access_after_core_reset();
    $display("test: access in the first cycle after a core reset");
    write_reg("DESC_TIMEOUT before core reset", ADDR_DESC_TIMEOUT, 32'd77);
    write_reg("CTX_DATA1 before core reset", ADDR_CTX_DATA0 + 12'd1, 32'h5a5a_1234);
    write_reg("CTX_CONN before core reset", ADDR_CTX_CONN, 32'h0000_003c);
    pulse_core_reset();
    @(posedge clk_reg);
    #0.1;
    read_expect("first cycle after core reset", ADDR_DESC_TIMEOUT, 32'd4096);
    read_expect("CTX_DATA1 kept through core reset", ADDR_CTX_DATA0 + 12'd1, 32'h5a5a_1234);
    read_expect("CTX_CONN kept through core reset", ADDR_CTX_CONN, 32'h0000_003c);
    read_expect("LIVE_RECORD lo cleared by core reset", ADDR_RECORD_LO, 32'd0);
    read_expect("RELEASED cleared by core reset", ADDR_RELEASED, 32'd0);
    follow_up("first cycle after core reset");
  endtask

  task automatic access_after_both_resets();
    $display("test: both resets together");
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
    @(posedge clk_reg);
    #0.1;
    read_expect("first cycle after both resets", ADDR_ID, ID_VALUE);
    follow_up("both resets");
  endtask

  // Sweep a reset over every cycle of one access
  task automatic sweep_core_reset(input logic window);
    logic [31:0] value;
    int outcome;
    int start_count;
    start_count = failed;
    $display("test: core reset swept over the cycles of a %s", window ? "window command" : "read");
    window_delay = 12;
    for (int offset = 0; offset < 64; offset++) begin
      fork
        begin
          if (window) begin
            access(1'b1, ADDR_CTX_CMD, 32'h0000_0200, value, outcome);
          end else begin
            access(1'b0, ADDR_ID, 32'd0, value, outcome);
          end
        end
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk_core);
          pulse_core_reset();
        end
      join
      if (!(outcome == DONE && (window || value == ID_VALUE))) begin
        failed++;
        $display("  FAIL: core reset %0d core cycles into the access (outcome %0d, value %08h)", offset, outcome, value);
      end
      wait (!core_rst);
      follow_up($sformatf("core reset at offset %0d", offset));
    end
    window_delay = 4;
    check("core reset sweep", failed == start_count);
  endtask

  task automatic sweep_reg_reset(input logic window);
    logic [31:0] value;
    int outcome;
    int start_count;
    start_count = failed;
    $display("test: register reset swept over the cycles of a %s", window ? "window command" : "read");
    window_delay = 40;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          if (window) begin
            access(1'b1, ADDR_CTX_CMD, 32'h0000_0200, value, outcome);
          end else begin
            access(1'b0, ADDR_ID, 32'd0, value, outcome);
          end
        end
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk_reg);
          pulse_reg_reset();
        end
      join
      if (!(outcome == ABORTED || (outcome == DONE && (window || value == ID_VALUE)))) begin
        failed++;
        $display("  FAIL: register reset %0d cycles into the access (outcome %0d, value %08h)", offset, outcome, value);
      end
      @(posedge clk_reg);
      #0.1;
      read_expect($sformatf("first cycle after register reset at offset %0d", offset), ADDR_ID, ID_VALUE);
      follow_up($sformatf("register reset at offset %0d", offset));
    end
    window_delay = 4;
    check("register reset sweep", failed == start_count);
  endtask

  // Sweep a core reset over the acknowledge of a write
  // A write acknowledged before rst_core_n falls is undone by the reset. Any other is carried out after the
  // live clear, and reg_ack stays low until then.
  task automatic sweep_core_reset_write();
    logic [31:0] value;
    int outcome;
    int start_count;
    realtime fall_time;
    realtime ack_time;
    realtime clear_time;
    start_count = failed;
    $display("test: core reset swept over the acknowledge of a DESC_TIMEOUT write");
    for (int step = 0; step < 96; step++) begin
      write_reg("DESC_TIMEOUT before the sweep", ADDR_DESC_TIMEOUT, 32'd777);
      fork
        access(1'b1, ADDR_DESC_TIMEOUT, 32'd6850, value, outcome);
        begin
          wait (reg_req);
          #(step * 0.25);
          fall_time = $realtime;
          rst_core_n = 1'b0;
          repeat (RESET_CYCLES) @(posedge clk_core);
          #0.2;
          rst_core_n = 1'b1;
        end
        begin
          wait (reg_req);
          wait (reg_ack);
          ack_time = $realtime;
        end
        begin
          wait (reg_req);
          #(step * 0.25);
          wait (core_rst);
          wait (!core_rst && clear_done);
          clear_time = $realtime;
        end
      join
      if (ack_time < fall_time) begin
        read_expect($sformatf("DESC_TIMEOUT after a reset %0.2f ns behind reg_ack", fall_time - ack_time),
                    ADDR_DESC_TIMEOUT, 32'd4096);
      end else begin
        if (ack_time < clear_time) begin
          failed++;
          $display("  FAIL: reg_ack rose %0.2f ns after rst_core_n fell, before the live clear ended",
                   ack_time - fall_time);
        end
        read_expect($sformatf("DESC_TIMEOUT after a reset %0.2f ns ahead of reg_ack", ack_time - fall_time),
                    ADDR_DESC_TIMEOUT, 32'd6850);
      end
    end
    check("core reset sweep over a write", failed == start_count);
  endtask

  // Hold the core clock through a register reset, with the core's acknowledge of the old access still high
  task automatic stale_ack_after_reg_reset();
    logic [31:0] value;
    int outcome;
    bit acknowledged;
    $display("test: register reset while the core clock is stopped");
    write_reg("DESC_TIMEOUT before the stop", ADDR_DESC_TIMEOUT, 32'd100);
    fork
      access(1'b1, ADDR_DESC_TIMEOUT, 32'd150, value, outcome);
      begin
        wait (reg_ack);
        core_clock_on = 1'b0;
      end
    join
    check("write completes before the stop", outcome == DONE);
    repeat (2) @(posedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (10) @(posedge clk_reg);
    #0.3;
    rst_reg_n = 1'b1;
    acknowledged = 1'b0;
    fork
      access(1'b1, ADDR_DESC_TIMEOUT, 32'd200, value, outcome);
      begin
        repeat (60) begin
          @(posedge clk_reg);
          acknowledged |= reg_ack;
        end
        core_clock_on = 1'b1;
      end
    join
    check("no acknowledge while the core clock is stopped", !acknowledged);
    check("second write completes", outcome == DONE);
    read_expect("DESC_TIMEOUT after the second write", ADDR_DESC_TIMEOUT, 32'd200);
  endtask

  // Drive counter events
  int tally_released;
  int tally_desc;
  int tally_seg;
  int tally_resync;
  logic count_events = 1'b0;

  always @(posedge clk_core) begin
    #0.1;
    if (count_events) begin
      released_count = 6'($urandom_range(0, 32));
      desc_dropped   = 1'($urandom);
      seg_dropped    = 1'($urandom);
      resync_raised  = 1'($urandom);
      tally_released += int'(released_count);
      tally_desc     += int'(desc_dropped);
      tally_seg      += int'(seg_dropped);
      tally_resync   += int'(resync_raised);
    end else begin
      released_count = 6'd0;
      desc_dropped   = 1'b0;
      seg_dropped    = 1'b0;
      resync_raised  = 1'b0;
    end
  end

  // Sequence of tests
  initial begin
    logic [31:0] value;
    int outcome;
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);

    // Apply both resets from power-up
    $display("test: power-up reset");
    repeat (RESET_CYCLES + 2) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // Hold the acknowledge through the live clear
    $display("test: access during the live clear");
    read_expect("ID during clear", ADDR_ID, ID_VALUE);
    check("ID served only after the clear", clear_done);

    // Check plain accesses
    $display("test: register accesses");
    longest_access = 0;
    read_expect("DESC_TIMEOUT reset value", ADDR_DESC_TIMEOUT, 32'd4096);
    write_reg("DESC_TIMEOUT", ADDR_DESC_TIMEOUT, 32'hffff_0123);
    read_expect("DESC_TIMEOUT", ADDR_DESC_TIMEOUT, 32'h0000_0123);
    check("desc_timeout output", desc_timeout == 16'h0123);
    write_reg("CTX_CONN", ADDR_CTX_CONN, 32'h0000_01a5);
    read_expect("CTX_CONN", ADDR_CTX_CONN, 32'h0000_00a5);
    for (int i = 0; i < 4; i++) begin
      write_reg($sformatf("CTX_DATA%0d", i), ADDR_CTX_DATA0 + 12'(i), 32'hc0de_0000 + i);
    end
    for (int i = 0; i < 4; i++) begin
      read_expect($sformatf("CTX_DATA%0d", i), ADDR_CTX_DATA0 + 12'(i), 32'hc0de_0000 + i);
    end
    read_expect("unmapped address", 12'h7ff, 32'd0);
    read_expect("CTX_CMD reads zero", ADDR_CTX_CMD, 32'd0);
    pool_used = 6'd32;
    restart_used = 3'd4;
    read_expect("STATUS", ADDR_STATUS, 32'h0000_0441);
    check($sformatf("every access acknowledged within 16 clk_reg cycles (longest %0d)", longest_access),
          longest_access <= 16);

    // Write static words through the window
    $display("test: window commands");
    window_delay = 37;
    write_reg("static write", ADDR_CTX_CMD, 32'h0000_0102);
    check("static write reached the context",
          window_writes == 1 && window_last_write && window_last_word == 2'd2 && window_last_conn == 8'ha5 &&
          window_last_data == {32'hc0de_0003, 32'hc0de_0002, 32'hc0de_0001, 32'hc0de_0000});
    read_expect("CTX_BUSY after the command", ADDR_CTX_BUSY, 32'd0);
    write_reg("live read", ADDR_CTX_CMD, 32'h0000_0200);
    check("live read reached the context", window_reads == 1 && !window_last_write);
    for (int i = 0; i < 6; i++) begin
      read_expect($sformatf("LIVE word %0d", i), ADDR_RECORD_LO + 12'(i), live_pattern(8'ha5)[32 * i +: 32]);
    end
    write_reg("write then read", ADDR_CTX_CMD, 32'h0000_0301);
    check("write then read reached the context", window_writes == 2 && window_reads == 2);
    write_reg("no command", ADDR_CTX_CMD, 32'h0000_0003);
    check("no command sent", window_writes == 2 && window_reads == 2);
    window_delay = 4;

    // Count events
    $display("test: counters");
    count_events = 1'b1;
    repeat (500) @(posedge clk_core);
    begin
      int lowest;
      int bad_reads;
      bad_reads = 0;
      for (int i = 0; i < 64; i++) begin
        lowest = tally_released;
        access(1'b0, ADDR_RELEASED, 32'd0, value, outcome);
        if (outcome != DONE || value < lowest || value > tally_released) begin
          bad_reads++;
          $display("  read of RELEASED while counting gave %0d, outside %0d to %0d", value, lowest, tally_released);
        end
      end
      check("RELEASED reads whole while counting", bad_reads == 0);
    end
    count_events = 1'b0;
    repeat (10) @(posedge clk_core);
    read_expect("RELEASED", ADDR_RELEASED, tally_released);
    read_expect("DESC_DROPPED", ADDR_DESC_DROPPED, tally_desc);
    read_expect("SEG_DROPPED", ADDR_SEG_DROPPED, tally_seg);
    read_expect("RESYNC_COUNT", ADDR_RESYNC_COUNT, tally_resync);

    // Reset each domain alone in each phase
    for (int phase = 1; phase <= 5; phase++) begin
      reg_reset_in_phase(phase);
    end
    for (int phase = 1; phase <= 5; phase++) begin
      core_reset_in_phase(phase);
    end
    access_after_core_reset();
    access_after_both_resets();
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    sweep_reg_reset(1'b0);
    sweep_reg_reset(1'b1);
    sweep_core_reset_write();
    stale_ack_after_reg_reset();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("  FAIL: watchdog");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
