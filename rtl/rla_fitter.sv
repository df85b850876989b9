module rla_fitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_valid,
  input  logic        cap_first,
  input  logic        cap_last,
  input  logic [9:0]  cap_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cap_rel,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cap_pair,
  input  logic [7:0]  cap_seq,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] cap_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cap_slope,
  input  logic        cap_short,
  input  logic [10:0] cap_count,
  output logic [1:0]  pair_busy,
  input  logic        gen_start,
  input  logic [10:0] gen_n,
  output logic        gen_done,
  input  logic        n_commit,
  output logic        buf_wr,
  output logic        buf_wr_pair,
  output logic [9:0]  buf_wr_index,
  output logic [31:0] buf_wr_data,
  output logic        buf_rd,
  output logic        buf_rd_pair,
  output logic [9:0]  buf_rd_index,
  input  logic [31:0] buf_rd_data,
  output logic        res_start,
  output logic [10:0] res_n,
  output logic        res_valid,
  output logic [9:0]  res_index,
  output logic [15:0] res_value,
  output logic        res_last,
  output logic [30:0] res_square,
  input  logic        avg_take,
  input  logic        spec_take,
  output logic        log_valid,
  output logic [63:0] log_entry
);

  logic               capturing_q;
  logic               pair_q;
  logic [7:0]         seq_q;
  logic [31:0]        slope_q;
  logic [7:0]         length_q;
  logic [6:0]         offset_q;
  logic [2:0]         segment_q;
  logic [6:0]         offset;
  logic [2:0]         segment;
  logic [6:0]         length_minus1;
  logic [6:0]         length_minus2;
  logic               segment_end;
  logic               gclk_ramp;
  logic               gclk_base;
  logic               gclk_phase;
  logic               gclk_pass;
  logic               gclk_log;
  logic [22:0]        base_q;
  logic [22:0]        relative;
  logic               p_valid_q;
  logic               p_first_q;
  logic               p_last_q;
  logic [2:0]         p_segment_q;
  logic signed [22:0] p_value_q;
  logic [28:0]        mant0;
  logic [28:0]        mant1;
  logic [28:0]        mant2;
  logic [4:0]         shift0;
  logic [4:0]         shift1;
  logic [4:0]         shift2;
  logic               chunk_valid;
  logic               chunk_first;
  logic               chunk_last;
  logic [1:0]         chunk_kind;
  logic [2:0]         chunk_segment;
  logic [15:0]        chunk_data;
  logic               c_write;
  logic [2:0]         c_segment;
  logic [32:0]        c_value;
  logic               e_write;
  logic [2:0]         e_segment;
  logic [39:0]        e_value;
  logic               f_write;
  logic [2:0]         f_segment;
  logic [40:0]        f_value;
  logic [2:0]         read_segment;
  logic [32:0]        read_c;
  logic [39:0]        read_e;
  logic [40:0]        read_f;
  logic               pass_start;
  logic               reading;
  logic               reading_pair;
  logic               stat_done;
  logic [15:0]        stat_peak;
  logic [40:0]        stat_energy;
  logic [15:0]        stat_rate;
  logic               stat_saturated;
  logic               rms_done;
  logic [15:0]        rms;
  logic [7:0]         pass_seq_q;
  logic [7:0]         log_seq_q;
  logic               log_saturated_q;
  logic               log_selected_q;
  logic               log_averaged_q;
  logic [15:0]        log_peak_q;
  logic [15:0]        log_rate_q;
  logic               short_pending_q;
  logic [7:0]         short_seq_q;
  logic [10:0]        short_count_q;
  logic               last_read;

  // per-ramp copies, taken at the ramp start
  rla_clock_gate u_gate_ramp (
    .clk     (clk),
    .enable  (cap_valid & cap_first),
    .scan_en (scan_en),
    .gclk    (gclk_ramp)
  );

  always_ff @(posedge gclk_ramp) begin
    pair_q   <= cap_pair;
    length_q <= cap_n[10:3];
    seq_q    <= cap_seq;
    slope_q  <= cap_slope;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing_q <= 1'b0;
    end else if (cap_valid & cap_first) begin
      capturing_q <= 1'b1;
    end else if ((cap_valid & cap_last) | cap_short) begin
      capturing_q <= 1'b0;
    end
  end

  // position in the ramp
  assign length_minus1 = 7'(length_q - 8'd1);
  assign length_minus2 = 7'(length_q - 8'd2);
  assign offset        = cap_first ? '0 : offset_q;
  assign segment       = cap_first ? '0 : segment_q;
  assign segment_end   = ~cap_first & (offset_q == length_minus1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q  <= '0;
      segment_q <= '0;
    end else if (cap_valid) begin
      offset_q  <= segment_end ? '0 : offset + 7'd1;
      segment_q <= segment_end ? segment + 3'd1 : segment;
    end
  end

  // phase against the first sample of its segment; the buffer keeps it sign-extended
  rla_clock_gate u_gate_base (
    .clk     (clk),
    .enable  (cap_valid & (offset == 7'd0)),
    .scan_en (scan_en),
    .gclk    (gclk_base)
  );

  always_ff @(posedge gclk_base) begin
    base_q <= cap_rel[22:0];
  end

  assign relative = (offset == 7'd0) ? '0 : cap_rel[22:0] - base_q;

  rla_clock_gate u_gate_phase (
    .clk     (clk),
    .enable  (cap_valid),
    .scan_en (scan_en),
    .gclk    (gclk_phase)
  );

  always_ff @(posedge gclk_phase) begin
    p_value_q    <= relative;
    buf_wr_index <= cap_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid_q   <= 1'b0;
      p_first_q   <= 1'b0;
      p_last_q    <= 1'b0;
      p_segment_q <= '0;
      buf_wr_pair <= 1'b0;
    end else begin
      p_valid_q <= cap_valid;
      if (cap_valid) begin
        p_first_q   <= offset == 7'd0;
        p_last_q    <= segment_end;
        p_segment_q <= segment;
        buf_wr_pair <= cap_first ? cap_pair : pair_q;
      end
    end
  end

  assign buf_wr      = p_valid_q;
  assign buf_wr_data = 32'(p_value_q);

  // solve coefficients
  rla_fit_generator u_generator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .gen_start     (gen_start),
    .gen_n         (gen_n),
    .n_commit      (n_commit),
    .gen_done      (gen_done),
    .active_mant0  (mant0),
    .active_mant1  (mant1),
    .active_mant2  (mant2),
    .active_shift0 (shift0),
    .active_shift1 (shift1),
    .active_shift2 (shift2)
  );

  // segment fits
  rla_fit_moments u_moments (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .p_valid       (p_valid_q),
    .p_first       (p_first_q),
    .p_last        (p_last_q),
    .p_segment     (p_segment_q),
    .p_value       (p_value_q),
    .len_minus1    (length_minus1),
    .len_minus2    (length_minus2),
    .chunk_valid   (chunk_valid),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .chunk_kind    (chunk_kind),
    .chunk_segment (chunk_segment),
    .chunk_data    (chunk_data)
  );

  rla_fit_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .chunk_valid   (chunk_valid),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .chunk_kind    (chunk_kind),
    .chunk_segment (chunk_segment),
    .chunk_data    (chunk_data),
    .mant0         (mant0),
    .mant1         (mant1),
    .mant2         (mant2),
    .shift0        (shift0),
    .shift1        (shift1),
    .shift2        (shift2),
    .len_minus1    (length_minus1),
    .len_minus2    (length_minus2),
    .c_write       (c_write),
    .c_segment     (c_segment),
    .c_value       (c_value),
    .e_write       (e_write),
    .e_segment     (e_segment),
    .e_value       (e_value),
    .f_write       (f_write),
    .f_segment     (f_segment),
    .f_value       (f_value)
  );

  rla_fit_store u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .c_write      (c_write),
    .c_segment    (c_segment),
    .c_value      (c_value),
    .e_write      (e_write),
    .e_segment    (e_segment),
    .e_value      (e_value),
    .f_write      (f_write),
    .f_segment    (f_segment),
    .f_value      (f_value),
    .read_segment (read_segment),
    .read_c       (read_c),
    .read_e       (read_e),
    .read_f       (read_f)
  );

  // residual pass, one cycle after the last sample so that the last write and the first read
  // of the pair do not meet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= cap_valid & cap_last;
    end
  end

  rla_fit_residual u_residual (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_pair      (pair_q),
    .pass_n         ({length_q, 3'd0}),
    .pass_slope     (slope_q),
    .reading        (reading),
    .reading_pair   (reading_pair),
    .buf_rd         (buf_rd),
    .buf_rd_pair    (buf_rd_pair),
    .buf_rd_index   (buf_rd_index),
    .buf_rd_data    (buf_rd_data),
    .read_segment   (read_segment),
    .read_c         (read_c),
    .read_e         (read_e),
    .read_f         (read_f),
    .res_start      (res_start),
    .res_n          (res_n),
    .res_valid      (res_valid),
    .res_index      (res_index),
    .res_value      (res_value),
    .res_last       (res_last),
    .res_square     (res_square),
    .stat_done      (stat_done),
    .stat_peak      (stat_peak),
    .stat_energy    (stat_energy),
    .stat_rate      (stat_rate),
    .stat_saturated (stat_saturated)
  );

  assign pair_busy[0] = ((capturing_q | pass_start) & ~pair_q) | (reading & ~reading_pair);
  assign pair_busy[1] = ((capturing_q | pass_start) & pair_q) | (reading & reading_pair);

  // log entry of a complete ramp; its fields are taken before the next pass overwrites them
  rla_fit_rms u_rms (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (stat_done),
    .energy  (stat_energy),
    .length  (res_n[10:3]),
    .done    (rms_done),
    .rms     (rms)
  );

  assign last_read = reading & (buf_rd_index == 10'(res_n - 11'd1));

  rla_clock_gate u_gate_pass (
    .clk     (clk),
    .enable  (pass_start),
    .scan_en (scan_en),
    .gclk    (gclk_pass)
  );

  always_ff @(posedge gclk_pass) begin
    pass_seq_q <= seq_q;
  end

  rla_clock_gate u_gate_log (
    .clk     (clk),
    .enable  (last_read | (res_valid & res_last) | stat_done),
    .scan_en (scan_en),
    .gclk    (gclk_log)
  );

  always_ff @(posedge gclk_log) begin
    if (last_read) begin
      log_seq_q <= pass_seq_q;
    end
    if (res_valid & res_last) begin
      log_saturated_q <= stat_saturated;
      log_selected_q  <= spec_take;
      log_averaged_q  <= avg_take;
    end
    if (stat_done) begin
      log_peak_q <= stat_peak;
      log_rate_q <= stat_rate;
    end
  end

  // short ramps, sent at once unless a complete entry goes out in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_pending_q <= 1'b0;
      short_seq_q     <= '0;
      short_count_q   <= '0;
      log_valid       <= 1'b0;
      log_entry       <= '0;
    end else begin
      log_valid <= 1'b0;
      if (cap_short) begin
        short_pending_q <= 1'b1;
        short_seq_q     <= seq_q;
        short_count_q   <= cap_count;
      end
      if (rms_done) begin
        log_valid <= 1'b1;
        log_entry <= {log_seq_q, 4'd0, log_saturated_q, log_selected_q, log_averaged_q, 1'b0, log_peak_q, rms, log_rate_q};
      end else if (short_pending_q) begin
        log_valid       <= 1'b1;
        log_entry       <= {short_seq_q, 7'd0, 1'b1, 5'd0, short_count_q, 32'd0};
        short_pending_q <= cap_short;
      end
    end
  end

endmodule
