module rla_fit_residual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_pair,
  input  logic [10:0] pass_n,
  input  logic [31:0] pass_slope,
  output logic        reading,
  output logic        reading_pair,
  output logic        buf_rd,
  output logic        buf_rd_pair,
  output logic [9:0]  buf_rd_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] buf_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  read_segment,
  input  logic [32:0] read_c,
  input  logic [39:0] read_e,
  input  logic [40:0] read_f,
  output logic        res_start,
  output logic [10:0] res_n,
  output logic        res_valid,
  output logic [9:0]  res_index,
  output logic [15:0] res_value,
  output logic        res_last,
  output logic [30:0] res_square,
  output logic        stat_done,
  output logic [15:0] stat_peak,
  output logic [40:0] stat_energy,
  output logic [15:0] stat_rate,
  output logic        stat_saturated
);

  // The fit runs as F' = F + 2^15 and e = -(first difference): F' -= e, e -= 24 c per
  // sample, so rnd(F, 16) is F'[40:16].

  logic               gclk_phase;
  logic               gclk_fit;
  logic               gclk_coefficient;
  logic               gclk_difference;
  logic               gclk_rate;
  logic               gclk_rate_out;
  logic               gclk_square;
  logic               gclk_energy;
  logic               gclk_out;
  logic [9:0]         rd_last_index_q;
  logic               data_valid_q;
  logic               fetch_valid_q;
  logic               proc_valid_q;
  logic               square_valid_q;
  logic               square_last_q;
  logic               pre_start;
  logic signed [22:0] phase_q;
  logic [6:0]         length_minus1_q;
  logic [6:0]         offset_q;
  logic [2:0]         segment_q;
  logic [9:0]         index_q;
  logic               fit_load;
  logic signed [40:0] fit_q;
  logic signed [39:0] diff_q;
  logic signed [32:0] coefficient_q;
  logic signed [39:0] second;
  logic signed [39:0] second_q;
  logic signed [25:0] residual_wide;
  logic signed [25:0] residual_wide_q;
  logic [9:0]         residual_index_q;
  logic               residual_valid_q;
  logic               residual_first_q;
  logic               residual_last_q;
  logic               clamp_high;
  logic               clamp_low;
  logic [15:0]        residual;
  logic               rate_add;
  logic               rate_out;
  logic signed [38:0] rate_q;
  logic signed [30:0] rate_shifted;
  logic [15:0]        magnitude;
  logic [30:0]        square;
  logic [30:0]        square_q;
  logic               square_first_q;
  logic               out_first_q;
  logic               res_first_q;

  // read sequence, one sample per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      reading_pair    <= 1'b0;
      buf_rd_index    <= '0;
      rd_last_index_q <= '0;
      res_n           <= '0;
      length_minus1_q <= '0;
    end else if (pass_start) begin
      reading         <= 1'b1;
      reading_pair    <= pass_pair;
      buf_rd_index    <= '0;
      rd_last_index_q <= 10'(pass_n - 11'd1);
      res_n           <= pass_n;
      length_minus1_q <= 7'(pass_n[10:3] - 8'd1);
    end else if (reading) begin
      buf_rd_index <= buf_rd_index + 10'd1;
      if (buf_rd_index == rd_last_index_q) begin
        reading <= 1'b0;
      end
    end
  end

  assign buf_rd      = reading;
  assign buf_rd_pair = reading_pair;

  // read data two cycles later, registered at the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      data_valid_q  <= 1'b0;
      proc_valid_q  <= 1'b0;
    end else begin
      fetch_valid_q <= reading;
      data_valid_q  <= fetch_valid_q;
      proc_valid_q  <= data_valid_q;
    end
  end

  assign pre_start = data_valid_q & ~proc_valid_q;

  rla_clock_gate u_gate_phase (
    .clk     (clk),
    .enable  (data_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_phase)
  );

  always_ff @(posedge gclk_phase) begin
    phase_q <= buf_rd_data[22:0];
  end

  // position of the processed sample, and the entry it needs next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q     <= '0;
      segment_q    <= '0;
      index_q      <= '0;
      read_segment <= '0;
    end else if (pre_start) begin
      offset_q     <= '0;
      segment_q    <= '0;
      index_q      <= '0;
      read_segment <= '0;
    end else if (proc_valid_q) begin
      index_q <= index_q + 10'd1;
      if (offset_q == length_minus1_q) begin
        offset_q  <= '0;
        segment_q <= segment_q + 3'd1;
      end else begin
        offset_q <= offset_q + 7'd1;
      end
      if (offset_q == 7'(length_minus1_q - 7'd2)) begin
        read_segment <= segment_q + 3'd1;
      end
    end
  end

  // forward differences, loaded at each segment start
  assign fit_load = pre_start | (proc_valid_q & (offset_q == length_minus1_q));

  rla_clock_gate u_gate_coefficient (
    .clk     (clk),
    .enable  (fetch_valid_q | proc_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_coefficient)
  );

  always_ff @(posedge gclk_coefficient) begin
    coefficient_q <= read_c;
  end

  assign second = (40'(coefficient_q) <<< 4) + (40'(coefficient_q) <<< 3);

  rla_clock_gate u_gate_fit (
    .clk     (clk),
    .enable  (pre_start | proc_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_fit)
  );

  // c and then its second difference are registered ahead of their use, which holds because
  // read_segment moves to the next segment three cycles before its first sample and keeps still
  // within a segment
  always_ff @(posedge gclk_fit) begin
    second_q <= second;
    if (fit_load) begin
      fit_q  <= read_f;
      diff_q <= read_e;
    end else begin
      fit_q  <= fit_q - 41'(diff_q);
      diff_q <= diff_q - second_q;
    end
  end

  // residual, registered before the clamp because the subtraction and the clamp do not fit one cycle
  assign residual_wide = 26'(phase_q) - 26'(signed'(fit_q[40:16]));

  rla_clock_gate u_gate_difference (
    .clk     (clk),
    .enable  (proc_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_difference)
  );

  always_ff @(posedge gclk_difference) begin
    residual_wide_q  <= residual_wide;
    residual_index_q <= index_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid_q <= 1'b0;
      residual_first_q <= 1'b0;
      residual_last_q  <= 1'b0;
    end else begin
      residual_valid_q <= proc_valid_q;
      residual_first_q <= pre_start;
      residual_last_q  <= proc_valid_q & (index_q == rd_last_index_q);
    end
  end

  // saturation
  assign clamp_high = ~residual_wide_q[25] & (residual_wide_q[24:15] != 10'd0);
  assign clamp_low  = residual_wide_q[25] & (residual_wide_q[24:15] != 10'h3FF);
  assign residual   = clamp_high ? 16'h7FFF : (clamp_low ? 16'h8000 : residual_wide_q[15:0]);

  rla_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (residual_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    res_value <= residual;
    res_index <= residual_index_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_start      <= 1'b0;
      res_valid      <= 1'b0;
      res_last       <= 1'b0;
      out_first_q    <= 1'b0;
      stat_saturated <= 1'b0;
    end else begin
      res_start   <= residual_first_q;
      res_valid   <= residual_valid_q;
      res_last    <= residual_last_q;
      out_first_q <= residual_first_q;
      if (residual_valid_q) begin
        stat_saturated <= (clamp_high | clamp_low) | (stat_saturated & ~out_first_q);
      end
    end
  end

  // rate: -slope + 3 (c0 + ... + c7), taken while each segment is under way
  assign rate_add = proc_valid_q & ((offset_q == 7'd1) | (offset_q == 7'd2) | (offset_q == 7'd3));
  assign rate_out = proc_valid_q & (segment_q == 3'd7) & (offset_q == 7'd4);

  rla_clock_gate u_gate_rate (
    .clk     (clk),
    .enable  (pass_start | rate_add),
    .scan_en (scan_en),
    .gclk    (gclk_rate)
  );

  always_ff @(posedge gclk_rate) begin
    if (pass_start) begin
      rate_q <= ~39'(signed'(pass_slope));
    end else begin
      rate_q <= rate_q + 39'(signed'(read_c)) + {38'd0, (segment_q == 3'd0) & (offset_q == 7'd1)};
    end
  end

  assign rate_shifted = rate_q[38:8];

  rla_clock_gate u_gate_rate_out (
    .clk     (clk),
    .enable  (rate_out),
    .scan_en (scan_en),
    .gclk    (gclk_rate_out)
  );

  always_ff @(posedge gclk_rate_out) begin
    if (rate_shifted > 31'sd32767) begin
      stat_rate <= 16'h7FFF;
    end else if (rate_shifted < -31'sd32768) begin
      stat_rate <= 16'h8000;
    end else begin
      stat_rate <= rate_shifted[15:0];
    end
  end

  // peak, square and sum of squares; each pass loads them with its first sample
  assign magnitude = res_value[15] ? 16'(-res_value) : res_value;

  // square of the magnitude, each cross product taken once at twice its weight
  always_comb begin
    square = '0;
    for (int i = 0; i < 16; i++) begin
      square = square + (31'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 16; j++) begin
        square = square + (31'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
  end

  rla_clock_gate u_gate_square (
    .clk     (clk),
    .enable  (res_valid),
    .scan_en (scan_en),
    .gclk    (gclk_square)
  );

  always_ff @(posedge gclk_square) begin
    square_q <= square;
    if (res_first_q | (magnitude > stat_peak)) begin
      stat_peak <= magnitude;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid_q <= 1'b0;
      square_last_q  <= 1'b0;
      square_first_q <= 1'b0;
      res_first_q    <= 1'b0;
      stat_done      <= 1'b0;
    end else begin
      res_first_q    <= out_first_q;
      square_valid_q <= res_valid;
      square_last_q  <= res_last;
      square_first_q <= res_valid & res_first_q;
      stat_done      <= square_last_q;
    end
  end

  rla_clock_gate u_gate_energy (
    .clk     (clk),
    .enable  (square_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_energy)
  );

  always_ff @(posedge gclk_energy) begin
    stat_energy <= (square_first_q ? 41'd0 : stat_energy) + 41'(square_q);
  end

  assign res_square = square_q;

endmodule
