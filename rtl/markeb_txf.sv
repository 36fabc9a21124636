// Markeb-TXF transmit framer

module markeb_txf (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // Stream in
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  input  logic [32:0]  s_axis_tuser,

  // Stream out
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tid,
  output logic [31:0]  m_axis_tuser,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Resync descriptors
  output logic         resync_valid,
  input  logic         resync_ready,
  output logic [63:0]  resync_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic         core_port_reset;
  logic         rst;
  logic         reg_port_reset;
  logic         reg_rst;
  logic         reg_core_reset;
  logic         reg_core_rst;

  // Live clear
  logic         clear_done;

  // Segment queue
  logic         seg_valid;
  logic         seg_ready;
  logic [7:0]   seg_conn;
  logic [31:0]  seg_seq;
  logic         seg_replay;
  logic [11:0]  seg_bytes;
  logic [7:0]   seg_addr;
  logic         seg_oversize;

  // Payload buffer read side
  logic         buf_rd_valid;
  logic [7:0]   buf_rd_addr;
  logic [127:0] buf_rd_data;
  logic         buf_free_valid;
  logic [8:0]   buf_free_beats;

  // Job stream
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic [7:0]   job_conn;
  logic [31:0]  job_seq;
  logic [11:0]  job_bytes;
  logic [7:0]   job_addr;
  logic [1:0]   job_mode;
  logic [127:0] job_hash;
  logic [11:0]  job_seg_offset;
  logic [11:0]  job_length;
  logic [14:0]  job_rec_offset;
  logic [14:0]  job_rec_length;
  logic         job_last;

  // Keystream requests and blocks
  logic         ks_req_valid;
  logic         ks_req_ready;
  logic [127:0] ks_req_block;
  logic [255:0] ks_req_key;
  logic         ks_req_key256;
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;

  // Control state port
  logic         ctl_valid;
  logic         ctl_write;
  logic [7:0]   ctl_conn;
  logic         ctl_write_record;
  logic         ctl_write_recseq;
  logic         ctl_write_status;
  logic [63:0]  ctl_wrecord;
  logic [63:0]  ctl_wrecseq;
  logic [63:0]  ctl_wstatus;
  logic [63:0]  ctl_rrecord;
  logic [63:0]  ctl_rrecseq;
  logic [63:0]  ctl_rstatus;
  logic [127:0] ctl_rkey_lo;
  logic [127:0] ctl_rkey_hi;
  logic [127:0] ctl_rhash;
  logic [127:0] ctl_riv;

  // Data state port
  logic         dat_valid;
  logic         dat_write;
  logic [7:0]   dat_conn;
  logic [127:0] dat_wghash;
  logic [127:0] dat_wekctr;
  logic [127:0] dat_rghash;
  logic [127:0] dat_rekctr;

  // Register window
  logic         ctx_valid;
  logic         ctx_write;
  logic [1:0]   ctx_word;
  logic [7:0]   ctx_conn;
  logic [127:0] ctx_wdata;
  logic         ctx_done;
  logic [191:0] ctx_rdata;

  // Counters and settings
  logic [5:0]   released_count;
  logic         desc_dropped;
  logic         seg_dropped;
  logic         resync_raised;
  logic [5:0]   pool_used;
  logic [2:0]   restart_used;
  logic [15:0]  desc_timeout;

  // Output stream before the reset gate
  logic         egress_tvalid;

  // Context memory ports
  logic         static_key_lo_ce;
  logic         static_key_lo_we;
  logic [7:0]   static_key_lo_addr;
  logic [127:0] static_key_lo_wdata;
  logic [127:0] static_key_lo_rdata;

  logic         static_key_hi_ce;
  logic         static_key_hi_we;
  logic [7:0]   static_key_hi_addr;
  logic [127:0] static_key_hi_wdata;
  logic [127:0] static_key_hi_rdata;

  logic         static_hash_ce;
  logic         static_hash_we;
  logic [7:0]   static_hash_addr;
  logic [127:0] static_hash_wdata;
  logic [127:0] static_hash_rdata;

  logic         static_iv_ce;
  logic         static_iv_we;
  logic [7:0]   static_iv_addr;
  logic [127:0] static_iv_wdata;
  logic [127:0] static_iv_rdata;

  logic         live_ghash_lo_ce;
  logic         live_ghash_lo_we;
  logic [7:0]   live_ghash_lo_addr;
  logic [63:0]  live_ghash_lo_wdata;
  logic [63:0]  live_ghash_lo_rdata;

  logic         live_ghash_hi_ce;
  logic         live_ghash_hi_we;
  logic [7:0]   live_ghash_hi_addr;
  logic [63:0]  live_ghash_hi_wdata;
  logic [63:0]  live_ghash_hi_rdata;

  logic         live_ekctr_lo_ce;
  logic         live_ekctr_lo_we;
  logic [7:0]   live_ekctr_lo_addr;
  logic [63:0]  live_ekctr_lo_wdata;
  logic [63:0]  live_ekctr_lo_rdata;

  logic         live_ekctr_hi_ce;
  logic         live_ekctr_hi_we;
  logic [7:0]   live_ekctr_hi_addr;
  logic [63:0]  live_ekctr_hi_wdata;
  logic [63:0]  live_ekctr_hi_rdata;

  logic         live_recseq_ce;
  logic         live_recseq_we;
  logic [7:0]   live_recseq_addr;
  logic [63:0]  live_recseq_wdata;
  logic [63:0]  live_recseq_rdata;

  logic         live_record_ce;
  logic         live_record_we;
  logic [7:0]   live_record_addr;
  logic [63:0]  live_record_wdata;
  logic [63:0]  live_record_rdata;

  logic         live_status_ce;
  logic         live_status_we;
  logic [7:0]   live_status_addr;
  logic [63:0]  live_status_wdata;
  logic [63:0]  live_status_rdata;

  // Synchronize the resets
  txf_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n_in   (rst_core_n),
    .scan_mode  (scan_mode),
    .port_reset (core_port_reset),
    .rst        (rst)
  );

  // The register side sees the core reset at once, to hold off an acknowledge that the reset may have undone
  txf_reset_sync u_core_reset_reg (
    .clk        (clk_reg),
    .rst_n_in   (rst_core_n),
    .scan_mode  (scan_mode),
    .port_reset (reg_core_reset),
    .rst        (reg_core_rst)
  );

  txf_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n_in   (rst_reg_n),
    .scan_mode  (scan_mode),
    .port_reset (reg_port_reset),
    .rst        (reg_rst)
  );

  // Register port
  txf_regs u_regs (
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
    .core_rst       (rst),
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

  // Stream in and payload buffer
  txf_ingress u_ingress (
    .clk            (clk_core),
    .rst            (rst),
    .port_reset     (core_port_reset),
    .scan_en        (scan_en),
    .clear_done     (clear_done),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tid     (s_axis_tid),
    .s_axis_tuser   (s_axis_tuser),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_conn       (seg_conn),
    .seg_seq        (seg_seq),
    .seg_replay     (seg_replay),
    .seg_bytes      (seg_bytes),
    .seg_addr       (seg_addr),
    .seg_oversize   (seg_oversize),
    .buf_rd_valid   (buf_rd_valid),
    .buf_rd_addr    (buf_rd_addr),
    .buf_rd_data    (buf_rd_data),
    .buf_free_valid (buf_free_valid),
    .buf_free_beats (buf_free_beats)
  );

  // Scheduler
  txf_sched u_sched (
    .clk              (clk_core),
    .rst              (rst),
    .port_reset       (core_port_reset),
    .scan_en          (scan_en),
    .clear_done       (clear_done),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .resync_valid     (resync_valid),
    .resync_ready     (resync_ready),
    .resync_data      (resync_data),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_conn         (seg_conn),
    .seg_seq          (seg_seq),
    .seg_replay       (seg_replay),
    .seg_bytes        (seg_bytes),
    .seg_addr         (seg_addr),
    .seg_oversize     (seg_oversize),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_kind         (job_kind),
    .job_conn         (job_conn),
    .job_seq          (job_seq),
    .job_bytes        (job_bytes),
    .job_addr         (job_addr),
    .job_mode         (job_mode),
    .job_hash         (job_hash),
    .job_seg_offset   (job_seg_offset),
    .job_length       (job_length),
    .job_rec_offset   (job_rec_offset),
    .job_rec_length   (job_rec_length),
    .job_last         (job_last),
    .ks_req_valid     (ks_req_valid),
    .ks_req_ready     (ks_req_ready),
    .ks_req_block     (ks_req_block),
    .ks_req_key       (ks_req_key),
    .ks_req_key256    (ks_req_key256),
    .ctl_valid        (ctl_valid),
    .ctl_write        (ctl_write),
    .ctl_conn         (ctl_conn),
    .ctl_write_record (ctl_write_record),
    .ctl_write_recseq (ctl_write_recseq),
    .ctl_write_status (ctl_write_status),
    .ctl_wrecord      (ctl_wrecord),
    .ctl_wrecseq      (ctl_wrecseq),
    .ctl_wstatus      (ctl_wstatus),
    .ctl_rrecord      (ctl_rrecord),
    .ctl_rrecseq      (ctl_rrecseq),
    .ctl_rstatus      (ctl_rstatus),
    .ctl_rkey_lo      (ctl_rkey_lo),
    .ctl_rkey_hi      (ctl_rkey_hi),
    .ctl_rhash        (ctl_rhash),
    .ctl_riv          (ctl_riv),
    .desc_timeout     (desc_timeout),
    .released_count   (released_count),
    .desc_dropped     (desc_dropped),
    .seg_dropped      (seg_dropped),
    .resync_raised    (resync_raised),
    .pool_used        (pool_used),
    .restart_used     (restart_used)
  );

  // Context memories and their access
  txf_context u_context (
    .clk                 (clk_core),
    .rst                 (rst),
    .clear_done          (clear_done),
    .ctl_valid           (ctl_valid),
    .ctl_write           (ctl_write),
    .ctl_conn            (ctl_conn),
    .ctl_write_record    (ctl_write_record),
    .ctl_write_recseq    (ctl_write_recseq),
    .ctl_write_status    (ctl_write_status),
    .ctl_wrecord         (ctl_wrecord),
    .ctl_wrecseq         (ctl_wrecseq),
    .ctl_wstatus         (ctl_wstatus),
    .ctl_rrecord         (ctl_rrecord),
    .ctl_rrecseq         (ctl_rrecseq),
    .ctl_rstatus         (ctl_rstatus),
    .ctl_rkey_lo         (ctl_rkey_lo),
    .ctl_rkey_hi         (ctl_rkey_hi),
    .ctl_rhash           (ctl_rhash),
    .ctl_riv             (ctl_riv),
    .dat_valid           (dat_valid),
    .dat_write           (dat_write),
    .dat_conn            (dat_conn),
    .dat_wghash          (dat_wghash),
    .dat_wekctr          (dat_wekctr),
    .dat_rghash          (dat_rghash),
    .dat_rekctr          (dat_rekctr),
    .ctx_valid           (ctx_valid),
    .ctx_write           (ctx_write),
    .ctx_word            (ctx_word),
    .ctx_conn            (ctx_conn),
    .ctx_wdata           (ctx_wdata),
    .ctx_done            (ctx_done),
    .ctx_rdata           (ctx_rdata),
    .static_key_lo_ce    (static_key_lo_ce),
    .static_key_lo_we    (static_key_lo_we),
    .static_key_lo_addr  (static_key_lo_addr),
    .static_key_lo_wdata (static_key_lo_wdata),
    .static_key_lo_rdata (static_key_lo_rdata),
    .static_key_hi_ce    (static_key_hi_ce),
    .static_key_hi_we    (static_key_hi_we),
    .static_key_hi_addr  (static_key_hi_addr),
    .static_key_hi_wdata (static_key_hi_wdata),
    .static_key_hi_rdata (static_key_hi_rdata),
    .static_hash_ce      (static_hash_ce),
    .static_hash_we      (static_hash_we),
    .static_hash_addr    (static_hash_addr),
    .static_hash_wdata   (static_hash_wdata),
    .static_hash_rdata   (static_hash_rdata),
    .static_iv_ce        (static_iv_ce),
    .static_iv_we        (static_iv_we),
    .static_iv_addr      (static_iv_addr),
    .static_iv_wdata     (static_iv_wdata),
    .static_iv_rdata     (static_iv_rdata),
    .live_ghash_lo_ce    (live_ghash_lo_ce),
    .live_ghash_lo_we    (live_ghash_lo_we),
    .live_ghash_lo_addr  (live_ghash_lo_addr),
    .live_ghash_lo_wdata (live_ghash_lo_wdata),
    .live_ghash_lo_rdata (live_ghash_lo_rdata),
    .live_ghash_hi_ce    (live_ghash_hi_ce),
    .live_ghash_hi_we    (live_ghash_hi_we),
    .live_ghash_hi_addr  (live_ghash_hi_addr),
    .live_ghash_hi_wdata (live_ghash_hi_wdata),
    .live_ghash_hi_rdata (live_ghash_hi_rdata),
    .live_ekctr_lo_ce    (live_ekctr_lo_ce),
    .live_ekctr_lo_we    (live_ekctr_lo_we),
    .live_ekctr_lo_addr  (live_ekctr_lo_addr),
    .live_ekctr_lo_wdata (live_ekctr_lo_wdata),
    .live_ekctr_lo_rdata (live_ekctr_lo_rdata),
    .live_ekctr_hi_ce    (live_ekctr_hi_ce),
    .live_ekctr_hi_we    (live_ekctr_hi_we),
    .live_ekctr_hi_addr  (live_ekctr_hi_addr),
    .live_ekctr_hi_wdata (live_ekctr_hi_wdata),
    .live_ekctr_hi_rdata (live_ekctr_hi_rdata),
    .live_recseq_ce      (live_recseq_ce),
    .live_recseq_we      (live_recseq_we),
    .live_recseq_addr    (live_recseq_addr),
    .live_recseq_wdata   (live_recseq_wdata),
    .live_recseq_rdata   (live_recseq_rdata),
    .live_record_ce      (live_record_ce),
    .live_record_we      (live_record_we),
    .live_record_addr    (live_record_addr),
    .live_record_wdata   (live_record_wdata),
    .live_record_rdata   (live_record_rdata),
    .live_status_ce      (live_status_ce),
    .live_status_we      (live_status_we),
    .live_status_addr    (live_status_addr),
    .live_status_wdata   (live_status_wdata),
    .live_status_rdata   (live_status_rdata)
  );

  // Static context
  txf_sram_256x128 u_static_key_lo (
    .clk   (clk_core),
    .ce    (static_key_lo_ce),
    .we    (static_key_lo_we),
    .addr  (static_key_lo_addr),
    .wdata (static_key_lo_wdata),
    .rdata (static_key_lo_rdata)
  );

  txf_sram_256x128 u_static_key_hi (
    .clk   (clk_core),
    .ce    (static_key_hi_ce),
    .we    (static_key_hi_we),
    .addr  (static_key_hi_addr),
    .wdata (static_key_hi_wdata),
    .rdata (static_key_hi_rdata)
  );

  txf_sram_256x128 u_static_hash (
    .clk   (clk_core),
    .ce    (static_hash_ce),
    .we    (static_hash_we),
    .addr  (static_hash_addr),
    .wdata (static_hash_wdata),
    .rdata (static_hash_rdata)
  );

  txf_sram_256x128 u_static_iv (
    .clk   (clk_core),
    .ce    (static_iv_ce),
    .we    (static_iv_we),
    .addr  (static_iv_addr),
    .wdata (static_iv_wdata),
    .rdata (static_iv_rdata)
  );

  // Live state
  txf_sram_256x64 u_live_ghash_lo (
    .clk   (clk_core),
    .ce    (live_ghash_lo_ce),
    .we    (live_ghash_lo_we),
    .addr  (live_ghash_lo_addr),
    .wdata (live_ghash_lo_wdata),
    .rdata (live_ghash_lo_rdata)
  );

  txf_sram_256x64 u_live_ghash_hi (
    .clk   (clk_core),
    .ce    (live_ghash_hi_ce),
    .we    (live_ghash_hi_we),
    .addr  (live_ghash_hi_addr),
    .wdata (live_ghash_hi_wdata),
    .rdata (live_ghash_hi_rdata)
  );

  txf_sram_256x64 u_live_ekctr_lo (
    .clk   (clk_core),
    .ce    (live_ekctr_lo_ce),
    .we    (live_ekctr_lo_we),
    .addr  (live_ekctr_lo_addr),
    .wdata (live_ekctr_lo_wdata),
    .rdata (live_ekctr_lo_rdata)
  );

  txf_sram_256x64 u_live_ekctr_hi (
    .clk   (clk_core),
    .ce    (live_ekctr_hi_ce),
    .we    (live_ekctr_hi_we),
    .addr  (live_ekctr_hi_addr),
    .wdata (live_ekctr_hi_wdata),
    .rdata (live_ekctr_hi_rdata)
  );

  txf_sram_256x64 u_live_recseq (
    .clk   (clk_core),
    .ce    (live_recseq_ce),
    .we    (live_recseq_we),
    .addr  (live_recseq_addr),
    .wdata (live_recseq_wdata),
    .rdata (live_recseq_rdata)
  );

  txf_sram_256x64 u_live_record (
    .clk   (clk_core),
    .ce    (live_record_ce),
    .we    (live_record_we),
    .addr  (live_record_addr),
    .wdata (live_record_wdata),
    .rdata (live_record_rdata)
  );

  txf_sram_256x64 u_live_status (
    .clk   (clk_core),
    .ce    (live_status_ce),
    .we    (live_status_we),
    .addr  (live_status_addr),
    .wdata (live_status_wdata),
    .rdata (live_status_rdata)
  );

  // AES ring
  txf_aes_ring #(
    .ROUND_UNITS (3)
  ) u_aes_ring (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .ks_req_valid  (ks_req_valid),
    .ks_req_ready  (ks_req_ready),
    .ks_req_block  (ks_req_block),
    .ks_req_key    (ks_req_key),
    .ks_req_key256 (ks_req_key256),
    .ks_valid      (ks_valid),
    .ks_ready      (ks_ready),
    .ks_data       (ks_data)
  );

  // Record aligner and GHASH
  txf_aligner u_aligner (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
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
    .ks_ready       (ks_ready),
    .ks_data        (ks_data),
    .buf_rd_valid   (buf_rd_valid),
    .buf_rd_addr    (buf_rd_addr),
    .buf_rd_data    (buf_rd_data),
    .buf_free_valid (buf_free_valid),
    .buf_free_beats (buf_free_beats),
    .dat_valid      (dat_valid),
    .dat_write      (dat_write),
    .dat_conn       (dat_conn),
    .dat_wghash     (dat_wghash),
    .dat_wekctr     (dat_wekctr),
    .dat_rghash     (dat_rghash),
    .dat_rekctr     (dat_rekctr),
    .m_axis_tvalid  (egress_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser)
  );

  // Gate the output valid during reset
  assign m_axis_tvalid = egress_tvalid & ~core_port_reset;

  // Tie the scan outputs until chains are inserted
  assign scan_out = 16'd0;

endmodule
