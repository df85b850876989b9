module cleobury_rla #(
  parameter int CORDIC_STAGES = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_valid,
  output logic        ramp_marker,

  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic core_rst_sync_n;
  logic host_rst_sync_n;
  logic core_link_rst_n;
  logic host_link_rst_n;

  rla_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rla_reset_sync u_rst_host (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_sync_n)
  );

  rla_link_reset u_rst_link_core (
    .clk         (core_clk),
    .own_rst_n   (core_rst_n),
    .other_rst_n (host_rst_n),
    .test_mode   (test_mode),
    .link_rst_n  (core_link_rst_n)
  );

  rla_link_reset u_rst_link_host (
    .clk         (host_clk),
    .own_rst_n   (host_rst_n),
    .other_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .link_rst_n  (host_link_rst_n)
  );

  // front end and detector
  logic        fe_valid;
  logic        fe_freq_valid;
  logic [15:0] fe_freq;
  logic [31:0] fe_phase;

  rla_frontend #(
    .CORDIC_STAGES (CORDIC_STAGES)
  ) u_frontend (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .fe_valid      (fe_valid),
    .fe_freq_valid (fe_freq_valid),
    .fe_freq       (fe_freq),
    .fe_phase      (fe_phase)
  );

  logic        cap_valid;
  logic        cap_first;
  logic        cap_last;
  logic [9:0]  cap_index;
  logic [31:0] cap_rel;
  logic        cap_pair;
  logic [7:0]  cap_seq;
  logic [10:0] cap_n;
  logic [31:0] cap_slope;
  logic        cap_short;
  logic [10:0] cap_count;
  logic [1:0]  pair_busy;
  logic        gen_start;
  logic [10:0] gen_n;
  logic        gen_done;
  logic        n_commit;
  logic        cfg_valid;
  logic [2:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        cfg_ready;
  logic [8:0]  cfg_window;
  logic [8:0]  cfg_count;
  logic [31:0] ramps_started;
  logic [31:0] ramps_passed;
  logic        armed;
  logic        n_pending;
  logic [10:0] n_current;

  rla_ramp_detect u_detect (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .fe_valid      (fe_valid),
    .fe_freq_valid (fe_freq_valid),
    .fe_freq       (fe_freq),
    .fe_phase      (fe_phase),
    .ramp_marker   (ramp_marker),
    .cap_valid     (cap_valid),
    .cap_first     (cap_first),
    .cap_last      (cap_last),
    .cap_index     (cap_index),
    .cap_rel       (cap_rel),
    .cap_pair      (cap_pair),
    .cap_seq       (cap_seq),
    .cap_n         (cap_n),
    .cap_slope     (cap_slope),
    .cap_short     (cap_short),
    .cap_count     (cap_count),
    .pair_busy     (pair_busy),
    .gen_start     (gen_start),
    .gen_n         (gen_n),
    .gen_done      (gen_done),
    .n_commit      (n_commit),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
    .cfg_window    (cfg_window),
    .cfg_count     (cfg_count),
    .ramps_started (ramps_started),
    .ramps_passed  (ramps_passed),
    .armed         (armed),
    .n_pending     (n_pending),
    .n_current     (n_current)
  );

  // ramp store and fit
  logic        buf_wr;
  logic        buf_wr_pair;
  logic [9:0]  buf_wr_index;
  logic [31:0] buf_wr_data;
  logic        buf_rd;
  logic        buf_rd_pair;
  logic [9:0]  buf_rd_index;
  logic [31:0] buf_rd_data;

  rla_phase_buffer u_phase (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .buf_wr       (buf_wr),
    .buf_wr_pair  (buf_wr_pair),
    .buf_wr_index (buf_wr_index),
    .buf_wr_data  (buf_wr_data),
    .buf_rd       (buf_rd),
    .buf_rd_pair  (buf_rd_pair),
    .buf_rd_index (buf_rd_index),
    .buf_rd_data  (buf_rd_data)
  );

  logic        res_start;
  logic [10:0] res_n;
  logic        res_valid;
  logic [9:0]  res_index;
  logic [15:0] res_value;
  logic        res_last;
  logic [30:0] res_square;
  logic        avg_take;
  logic        spec_take;
  logic        log_valid;
  logic [63:0] log_entry;

  rla_fitter u_fitter (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .cap_valid    (cap_valid),
    .cap_first    (cap_first),
    .cap_last     (cap_last),
    .cap_index    (cap_index),
    .cap_rel      (cap_rel),
    .cap_pair     (cap_pair),
    .cap_seq      (cap_seq),
    .cap_n        (cap_n),
    .cap_slope    (cap_slope),
    .cap_short    (cap_short),
    .cap_count    (cap_count),
    .pair_busy    (pair_busy),
    .gen_start    (gen_start),
    .gen_n        (gen_n),
    .gen_done     (gen_done),
    .n_commit     (n_commit),
    .buf_wr       (buf_wr),
    .buf_wr_pair  (buf_wr_pair),
    .buf_wr_index (buf_wr_index),
    .buf_wr_data  (buf_wr_data),
    .buf_rd       (buf_rd),
    .buf_rd_pair  (buf_rd_pair),
    .buf_rd_index (buf_rd_index),
    .buf_rd_data  (buf_rd_data),
    .res_start    (res_start),
    .res_n        (res_n),
    .res_valid    (res_valid),
    .res_index    (res_index),
    .res_value    (res_value),
    .res_last     (res_last),
    .res_square   (res_square),
    .avg_take     (avg_take),
    .spec_take    (spec_take),
    .log_valid    (log_valid),
    .log_entry    (log_entry)
  );

  // averager and spectrum engine
  logic        avg_pkt_valid;
  logic [31:0] avg_pkt_data;
  logic        avg_pkt_last;
  logic        avg_pkt_ready;
  logic        avg_clear_done;

  rla_averager u_avg (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .res_start     (res_start),
    .res_n         (res_n),
    .res_valid     (res_valid),
    .res_index     (res_index),
    .res_value     (res_value),
    .res_last      (res_last),
    .res_square    (res_square),
    .avg_take      (avg_take),
    .n_commit      (n_commit),
    .cfg_window    (cfg_window),
    .avg_pkt_valid (avg_pkt_valid),
    .avg_pkt_data  (avg_pkt_data),
    .avg_pkt_last  (avg_pkt_last),
    .avg_pkt_ready (avg_pkt_ready),
    .clear_done    (avg_clear_done)
  );

  logic        tw_req;
  logic        tw_grant;
  logic        tw_wr;
  logic [7:0]  tw_addr;
  logic [31:0] tw_data;
  logic        tw_end;
  logic        tw_abort;
  logic        spec_pkt_valid;
  logic [31:0] spec_pkt_data;
  logic        spec_pkt_last;
  logic        spec_pkt_ready;
  logic        spec_clear_done;
  logic        twiddle_valid;

  rla_spectrum u_spec (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .res_start      (res_start),
    .res_n          (res_n),
    .res_valid      (res_valid),
    .res_index      (res_index),
    .res_value      (res_value),
    .res_last       (res_last),
    .spec_take      (spec_take),
    .cfg_count      (cfg_count),
    .tw_req         (tw_req),
    .tw_grant       (tw_grant),
    .tw_wr          (tw_wr),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tw_end         (tw_end),
    .tw_abort       (tw_abort),
    .spec_pkt_valid (spec_pkt_valid),
    .spec_pkt_data  (spec_pkt_data),
    .spec_pkt_last  (spec_pkt_last),
    .spec_pkt_ready (spec_pkt_ready),
    .clear_done     (spec_clear_done),
    .twiddle_valid  (twiddle_valid)
  );

  // host link
  rla_host_port u_host (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_link_rst_n (core_link_rst_n),
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_sync_n),
    .host_link_rst_n (host_link_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .tw_req          (tw_req),
    .tw_grant        (tw_grant),
    .tw_wr           (tw_wr),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .tw_end          (tw_end),
    .tw_abort        (tw_abort),
    .log_valid       (log_valid),
    .log_entry       (log_entry),
    .avg_pkt_valid   (avg_pkt_valid),
    .avg_pkt_data    (avg_pkt_data),
    .avg_pkt_last    (avg_pkt_last),
    .avg_pkt_ready   (avg_pkt_ready),
    .spec_pkt_valid  (spec_pkt_valid),
    .spec_pkt_data   (spec_pkt_data),
    .spec_pkt_last   (spec_pkt_last),
    .spec_pkt_ready  (spec_pkt_ready),
    .twiddle_valid   (twiddle_valid),
    .avg_clear_done  (avg_clear_done),
    .spec_clear_done (spec_clear_done),
    .ramps_started   (ramps_started),
    .ramps_passed    (ramps_passed),
    .armed           (armed),
    .n_pending       (n_pending),
    .n_current       (n_current)
  );

endmodule
