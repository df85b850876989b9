module rla_fit_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chunk_valid,
  input  logic        chunk_first,
  input  logic        chunk_last,
  input  logic [1:0]  chunk_kind,
  input  logic [2:0]  chunk_segment,
  input  logic [15:0] chunk_data,
  input  logic [28:0] mant0,
  input  logic [28:0] mant1,
  input  logic [28:0] mant2,
  input  logic [4:0]  shift0,
  input  logic [4:0]  shift1,
  input  logic [4:0]  shift2,
  input  logic [6:0]  len_minus1,
  input  logic [6:0]  len_minus2,
  output logic        c_write,
  output logic [2:0]  c_segment,
  output logic [32:0] c_value,
  output logic        e_write,
  output logic [2:0]  e_segment,
  output logic [39:0] e_value,
  output logic        f_write,
  output logic [2:0]  f_segment,
  output logic [40:0] f_value
);

  // A chunk of S (15 bits, signed top chunk) times the 29-bit mantissa is formed in two
  // halves, then accumulated top chunk first. The round stage gives a + 2^15, b and c,
  // and the prep units turn them into the forward-difference start values
  // Y = b - 2(L-2) c, F0 = a + 2^15 - (L-1) Y and e0 = 4 b - 6 Y (the negated first difference).

  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_C = 2'd2;

  logic               gclk_mul;
  logic               gclk_acc;
  logic               gclk_round;
  logic               gclk_hold_b;
  logic               gclk_hold_b2;
  logic               gclk_hold_a;
  logic [28:0]        mant;
  logic [4:0]         shift;
  logic signed [30:0] low_q;
  logic signed [29:0] high_q;
  logic               mul_valid_q;
  logic               mul_first_q;
  logic               mul_last_q;
  logic [1:0]         mul_kind_q;
  logic signed [72:0] acc_q;
  logic signed [72:0] acc_base;
  logic               acc_done_q;
  logic [1:0]         acc_kind_q;
  logic [7:0]         digit_minus;
  logic [7:0]         digit_two;
  logic [7:0]         digit_zero;
  logic [30:0]        low_product;
  logic [29:0]        high_product;
  logic               chunk_valid_q;
  logic               chunk_first_q;
  logic               chunk_last_q;
  logic [1:0]         chunk_kind_q;
  logic [2:0]         chunk_segment_q;
  logic [15:0]        chunk_data_q;
  logic [28:0]        mant_q;
  logic               gclk_chunk;
  logic signed [39:0] shifted;
  logic signed [39:0] shifted_q;
  logic               shift_valid_q;
  logic [1:0]         shift_kind_q;
  logic               gclk_shift;
  logic [38:0]        rounded;
  logic [38:0]        round_q;
  logic               round_valid_q;
  logic [1:0]         round_kind_q;
  logic               event_a;
  logic               event_b;
  logic               event_c;
  logic [10:1]        prep_q;
  logic [36:0]        hold_b_q;
  logic [36:0]        hold_b2_q;
  logic [38:0]        hold_a_q;
  logic [2:0]         segment_c_q;
  logic [2:0]         segment_e_q;
  logic [2:0]         segment_f_q;
  logic [39:0]        ywork;
  logic [39:0]        ywork_init;
  logic [39:0]        ywork_operand;
  logic [6:0]         ywork_factor;
  logic [40:0]        fwork;

  // operand stage: the mantissa is selected a cycle ahead, off the multiplier's path
  always_comb begin
    case (chunk_kind)
      KIND_B:  mant = mant1;
      KIND_C:  mant = mant2;
      default: mant = mant0;
    endcase
  end

  rla_clock_gate u_gate_chunk (
    .clk     (clk),
    .enable  (chunk_valid),
    .scan_en (scan_en),
    .gclk    (gclk_chunk)
  );

  always_ff @(posedge gclk_chunk) begin
    chunk_data_q <= chunk_data;
    mant_q       <= mant;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid_q   <= 1'b0;
      chunk_first_q   <= 1'b0;
      chunk_last_q    <= 1'b0;
      chunk_kind_q    <= KIND_A;
      chunk_segment_q <= '0;
    end else begin
      chunk_valid_q   <= chunk_valid;
      chunk_first_q   <= chunk_first;
      chunk_last_q    <= chunk_last;
      chunk_kind_q    <= chunk_kind;
      chunk_segment_q <= chunk_segment;
    end
  end

  // partial products
  rla_clock_gate u_gate_mul (
    .clk     (clk),
    .enable  (chunk_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_mul)
  );

  // radix-4 booth digits of the chunk
  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic below;
    if (i == 0) begin : g_low
      assign below = 1'b0;
    end else begin : g_high
      assign below = chunk_data_q[2*i-1];
    end
    assign digit_zero[i]  = (chunk_data_q[2*i+1] & chunk_data_q[2*i] & below) | ~(chunk_data_q[2*i+1] | chunk_data_q[2*i] | below);
    assign digit_two[i]   = (chunk_data_q[2*i+1] & ~chunk_data_q[2*i] & ~below) | (~chunk_data_q[2*i+1] & chunk_data_q[2*i] & below);
    assign digit_minus[i] = chunk_data_q[2*i+1] & ~(chunk_data_q[2*i] & below);
  end

  // Row i is {~minus, M or ~M} << 2i plus minus << 2i, M being 0, m or 2m. The constant
  // removes the 2^(w+2i) that each leading ~minus adds, so no row is sign-extended. The minus
  // bits never overlap and form one word with the constant. The ten terms are summed as a
  // balanced tree, since a chain of sixteen adds was the longest path of the block at the slow
  // corner of the kit's current cell library.
  logic [30:0] low_rows [8];
  logic [29:0] high_rows [8];
  logic [30:0] low_minus;
  logic [29:0] high_minus;

  always_comb begin
    low_minus  = '0;
    high_minus = '0;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] low_row;
      logic [14:0] high_row;
      low_row      = digit_zero[i] ? 16'd0 : (digit_two[i] ? {mant_q[14:0], 1'b0} : {1'b0, mant_q[14:0]});
      high_row     = digit_zero[i] ? 15'd0 : (digit_two[i] ? {mant_q[28:15], 1'b0} : {1'b0, mant_q[28:15]});
      low_rows[i]  = 31'({~digit_minus[i], low_row ^ {16{digit_minus[i]}}}) << (2 * i);
      high_rows[i] = 30'({~digit_minus[i], high_row ^ {15{digit_minus[i]}}}) << (2 * i);
      low_minus[2*i]  = digit_minus[i];
      high_minus[2*i] = digit_minus[i];
    end
    low_product  = ((low_rows[0] + low_rows[1]) + (low_rows[2] + low_rows[3]))
                 + ((low_rows[4] + low_rows[5]) + (low_rows[6] + low_rows[7]))
                 + (low_minus - 31'(32'h5555_0000));
    high_product = ((high_rows[0] + high_rows[1]) + (high_rows[2] + high_rows[3]))
                 + ((high_rows[4] + high_rows[5]) + (high_rows[6] + high_rows[7]))
                 + (high_minus - 30'(32'h2AAA_8000));
  end

  always_ff @(posedge gclk_mul) begin
    low_q  <= low_product;
    high_q <= high_product;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid_q <= 1'b0;
      mul_first_q <= 1'b0;
      mul_last_q  <= 1'b0;
      mul_kind_q  <= KIND_A;
    end else begin
      mul_valid_q <= chunk_valid_q;
      mul_first_q <= chunk_first_q;
      mul_last_q  <= chunk_valid_q & chunk_last_q;
      mul_kind_q  <= chunk_kind_q;
    end
  end

  // accumulation, top chunk first
  rla_clock_gate u_gate_acc (
    .clk     (clk),
    .enable  (mul_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_acc)
  );

  assign acc_base = mul_first_q ? '0 : (acc_q <<< 15);

  always_ff @(posedge gclk_acc) begin
    acc_q <= acc_base + 73'(low_q) + (73'(high_q) <<< 15);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done_q <= 1'b0;
      acc_kind_q <= KIND_A;
    end else begin
      acc_done_q <= mul_last_q;
      acc_kind_q <= mul_kind_q;
    end
  end

  // rounding shift by 15 + shift, with the 2^15 offset of the fit value on a
  always_comb begin
    case (acc_kind_q)
      KIND_B:  shift = shift1;
      KIND_C:  shift = shift2;
      default: shift = shift0;
    endcase
  end

  assign shifted = 40'(signed'(acc_q[72:14]) >>> shift);

  rla_clock_gate u_gate_shift (
    .clk     (clk),
    .enable  (acc_done_q),
    .scan_en (scan_en),
    .gclk    (gclk_shift)
  );

  always_ff @(posedge gclk_shift) begin
    shifted_q <= shifted;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid_q <= 1'b0;
      shift_kind_q  <= KIND_A;
    end else begin
      shift_valid_q <= acc_done_q;
      shift_kind_q  <= acc_kind_q;
    end
  end

  assign rounded = shifted_q[39:1] + {23'd0, shift_kind_q == KIND_A, 14'd0, shifted_q[0]};

  rla_clock_gate u_gate_round (
    .clk     (clk),
    .enable  (shift_valid_q),
    .scan_en (scan_en),
    .gclk    (gclk_round)
  );

  always_ff @(posedge gclk_round) begin
    round_q <= rounded;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
      round_kind_q  <= KIND_A;
    end else begin
      round_valid_q <= shift_valid_q;
      round_kind_q  <= shift_kind_q;
    end
  end

  assign event_a = round_valid_q & (round_kind_q == KIND_A);
  assign event_b = round_valid_q & (round_kind_q == KIND_B);
  assign event_c = round_valid_q & (round_kind_q == KIND_C);

  // holds across the prep schedule
  rla_clock_gate u_gate_hold_b (
    .clk     (clk),
    .enable  (event_b),
    .scan_en (scan_en),
    .gclk    (gclk_hold_b)
  );

  always_ff @(posedge gclk_hold_b) begin
    hold_b_q <= round_q[36:0];
  end

  rla_clock_gate u_gate_hold_b2 (
    .clk     (clk),
    .enable  (prep_q[1]),
    .scan_en (scan_en),
    .gclk    (gclk_hold_b2)
  );

  always_ff @(posedge gclk_hold_b2) begin
    hold_b2_q <= hold_b_q;
  end

  rla_clock_gate u_gate_hold_a (
    .clk     (clk),
    .enable  (event_a),
    .scan_en (scan_en),
    .gclk    (gclk_hold_a)
  );

  always_ff @(posedge gclk_hold_a) begin
    hold_a_q <= round_q[38:0];
  end

  // prep schedule from the c result: Y in 1 to 4, e0 in 6 and 7, F0 in 6 to 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_q      <= '0;
      segment_c_q <= '0;
      segment_e_q <= '0;
      segment_f_q <= '0;
    end else begin
      prep_q <= {prep_q[9:1], event_c};
      if (mul_valid_q & mul_first_q & (mul_kind_q == KIND_C)) begin
        segment_c_q <= chunk_segment_q;
      end
      if (event_c) begin
        segment_e_q <= segment_c_q;
      end
      if (prep_q[5]) begin
        segment_f_q <= segment_e_q;
      end
    end
  end

  assign ywork_init    = event_c ? 40'(signed'(hold_b_q)) : 40'(signed'({hold_b2_q, 2'b00}));
  assign ywork_operand = event_c ? 40'(signed'({round_q[32:0], 1'b0})) : ywork;
  assign ywork_factor  = event_c ? len_minus2 : 7'd6;

  rla_fit_serial #(
    .WIDTH (40)
  ) u_ywork (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (event_c | prep_q[5]),
    .step    ((|prep_q[4:1]) | prep_q[6] | prep_q[7]),
    .negate  (1'b1),
    .factor  (ywork_factor),
    .init    (ywork_init),
    .operand (ywork_operand),
    .result  (ywork)
  );

  rla_fit_serial #(
    .WIDTH (41)
  ) u_fwork (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (prep_q[5]),
    .step    (|prep_q[9:6]),
    .negate  (1'b1),
    .factor  (len_minus1),
    .init    (41'(signed'(hold_a_q))),
    .operand (41'(signed'(ywork))),
    .result  (fwork)
  );

  // entry writes
  assign c_write   = event_c;
  assign c_segment = segment_c_q;
  assign c_value   = round_q[32:0];
  assign e_write   = prep_q[8];
  assign e_segment = segment_e_q;
  assign e_value   = ywork;
  assign f_write   = prep_q[10];
  assign f_segment = segment_f_q;
  assign f_value   = fwork;

endmodule
