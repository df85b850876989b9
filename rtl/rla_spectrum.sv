module rla_spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_start,
  input  logic [10:0] res_n,
  input  logic        res_valid,
  input  logic [9:0]  res_index,
  input  logic [15:0] res_value,
  input  logic        res_last,
  input  logic [8:0]  cfg_count,
  input  logic        tw_req,
  input  logic        tw_wr,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_data,
  input  logic        tw_end,
  input  logic        tw_abort,
  output logic        tw_grant,
  output logic        spec_take,
  output logic        clear_done,
  output logic        twiddle_valid,
  output logic        spec_pkt_valid,
  output logic [31:0] spec_pkt_data,
  output logic        spec_pkt_last,
  input  logic        spec_pkt_ready
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    TRANSFORM,
    HOLD,
    POWER
  } state_t;

  state_t state_q;

  logic       select;
  logic       grant_set;
  logic [3:0] skip_q;
  logic       readout_busy;
  logic       power;
  logic       issue;
  logic       write;
  logic       stage_end;
  logic       acc_write;
  logic       acc_done;
  logic       start_q;
  logic       read_active_q;
  logic [7:1] valid_q;
  logic       wide;
  logic       range_q;
  logic       halve_q;
  logic [3:0] stage_q;
  logic [3:0] halved_q;
  logic [8:0] pair_q;
  logic [8:0] write_pair_q;

  assign power = (state_q == POWER);

  // ramp selection
  assign select = res_start & clear_done & twiddle_valid & (state_q == IDLE) & (skip_q == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_q <= 4'd11;
    end else if (select) begin
      skip_q <= 4'd0;
    end else if (res_start && skip_q != 4'd11) begin
      skip_q <= skip_q + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_take <= 1'b0;
    end else if (res_start) begin
      spec_take <= select;
    end
  end

  // twiddle table ownership
  assign grant_set = tw_req & ~tw_grant & (state_q == IDLE) & ~select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_grant <= 1'b0;
    end else if (grant_set) begin
      tw_grant <= 1'b1;
    end else if (tw_end || tw_abort) begin
      tw_grant <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_valid <= 1'b0;
    end else if (grant_set) begin
      twiddle_valid <= 1'b0;
    end else if (tw_end) begin
      twiddle_valid <= 1'b1;
    end
  end

  // engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (select) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          if (res_valid && res_last) begin
            state_q <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (stage_end && stage_q == 4'd9) begin
            state_q <= HOLD;
          end
        end
        HOLD: begin
          if (!readout_busy) begin
            state_q <= POWER;
          end
        end
        default: begin
          if (acc_done) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // stage start: take the halving decision and begin issuing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= ((state_q == LOAD) & res_valid & res_last) | (stage_end & (stage_q != 4'd9));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 4'd0;
    end else if (select) begin
      stage_q <= 4'd0;
    end else if (stage_end && stage_q != 4'd9) begin
      stage_q <= stage_q + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halved_q <= 4'd0;
    end else if (select) begin
      halved_q <= 4'd0;
    end else if (start_q) begin
      halved_q <= halved_q + {3'd0, range_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halve_q <= 1'b0;
    end else if (start_q) begin
      halve_q <= range_q;
    end
  end

  // a component outside -8192 to 8191 at the input of the next stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q <= 1'b0;
    end else if (select || start_q) begin
      range_q <= 1'b0;
    end else if ((state_q == LOAD) && res_valid && (res_value[15:13] != {3{res_value[15]}})) begin
      range_q <= 1'b1;
    end else if (wide) begin
      range_q <= 1'b1;
    end
  end

  // ramp length for the zero padding
  logic        clk_length;
  logic [10:0] length_q;

  rla_clock_gate u_gate_length (
    .clk     (clk),
    .enable  (select),
    .scan_en (scan_en),
    .gclk    (clk_length)
  );

  always_ff @(posedge clk_length) begin
    length_q <= res_n;
  end

  // read issue, one butterfly or bin every two cycles
  assign issue = read_active_q & ~valid_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
    end else if (start_q || (state_q == HOLD && !readout_busy)) begin
      read_active_q <= 1'b1;
    end else if (issue && pair_q == 9'd511) begin
      read_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 7'd0;
    end else begin
      valid_q <= {valid_q[6:1], issue};
    end
  end

  logic clk_pair;
  logic clk_write_pair;

  rla_clock_gate u_gate_pair (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (clk_pair)
  );

  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 9'd0;
    end else begin
      pair_q <= pair_q + 9'd1;
    end
  end

  assign write     = valid_q[7] & (state_q == TRANSFORM);
  assign acc_write = valid_q[7] & power;
  assign stage_end = write & (write_pair_q == 9'd511);
  assign acc_done  = acc_write & (write_pair_q == 9'd511);

  rla_clock_gate u_gate_write_pair (
    .clk     (clk),
    .enable  (write | acc_write),
    .scan_en (scan_en),
    .gclk    (clk_write_pair)
  );

  always_ff @(posedge clk_write_pair or negedge rst_n) begin
    if (!rst_n) begin
      write_pair_q <= 9'd0;
    end else begin
      write_pair_q <= write_pair_q + 9'd1;
    end
  end

  // point addresses: a zero inserted at bit s of the butterfly number
  logic [8:0] pair;
  logic [9:0] below;
  logic [8:0] lower_address;
  logic [8:0] upper_address;
  logic [8:0] bank0_address;
  logic [8:0] bank1_address;
  logic       parity;

  assign pair   = valid_q[7] ? write_pair_q : pair_q;
  assign parity = ^pair;

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      below[bit_index] = (bit_index < stage_q);
    end
  end

  assign lower_address = ({1'b0, pair[8:1]} & below[9:1]) | (pair & ~below[8:0]);
  assign upper_address = lower_address | (below[8:0] & ~below[9:1]);
  assign bank0_address = parity ? upper_address : lower_address;
  assign bank1_address = parity ? lower_address : upper_address;

  // twiddle index (pair << (9 - s)) mod 512, second half by symmetry
  logic [8:0] twiddle_index;

  assign twiddle_index = pair_q << (4'd9 - stage_q);

  // zero padding of stage 0 reads
  logic [8:0] reversed;
  logic       zero_lower;
  logic       zero_upper;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      reversed[bit_index] = pair_q[8 - bit_index];
    end
  end

  assign zero_lower = (stage_q == 4'd0) & ({2'b00, reversed} >= length_q);
  assign zero_upper = (stage_q == 4'd0) & ({2'b01, reversed} >= length_q);

  // issue controls, delayed to the read data
  logic [3:0] control_1_q;
  logic [3:0] control_2_q;

  always_ff @(posedge clk) begin
    control_1_q <= {parity, twiddle_index[8] & ~power, zero_lower, zero_upper};
    control_2_q <= control_1_q;
  end

  // memories
  logic        load_write;
  logic [8:0]  load_address;
  logic [31:0] xf0_rdata;
  logic [31:0] xf1_rdata;
  logic [31:0] twiddle_rdata;
  logic [63:0] power_rdata;
  logic [31:0] lower_result;
  logic [31:0] upper_result;
  logic [31:0] power_value;
  logic        power_cs;
  logic        power_we;
  logic [8:0]  power_addr;
  logic [63:0] power_wdata;
  logic        xf0_load;
  logic        xf1_load;
  logic        xf0_cs;
  logic        xf1_cs;
  logic        xf0_we;
  logic        xf1_we;
  logic [8:0]  xf0_addr;
  logic [8:0]  xf1_addr;
  logic [31:0] xf0_wdata;
  logic [31:0] xf1_wdata;

  assign load_write = (state_q == LOAD) & res_valid;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      load_address[bit_index] = res_index[8 - bit_index];
    end
  end

  assign xf0_load  = load_write & ~(^res_index);
  assign xf1_load  = load_write & (^res_index);
  assign xf0_we    = xf0_load | write;
  assign xf1_we    = xf1_load | write;
  assign xf0_cs    = xf0_we | (issue & ~(power & parity));
  assign xf1_cs    = xf1_we | (issue & ~(power & ~parity));
  assign xf0_addr  = (state_q == LOAD) ? load_address : bank0_address;
  assign xf1_addr  = (state_q == LOAD) ? load_address : bank1_address;
  assign xf0_wdata = (state_q == LOAD) ? {res_value, 16'd0} : (parity ? upper_result : lower_result);
  assign xf1_wdata = (state_q == LOAD) ? {res_value, 16'd0} : (parity ? lower_result : upper_result);

  rla_sram_512x32 u_ram_xf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (xf0_cs),
    .we      (xf0_we),
    .addr    (xf0_addr),
    .wdata   (xf0_wdata),
    .rdata   (xf0_rdata)
  );

  rla_sram_512x32 u_ram_xf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (xf1_cs),
    .we      (xf1_we),
    .addr    (xf1_addr),
    .wdata   (xf1_wdata),
    .rdata   (xf1_rdata)
  );

  rla_sram_256x32 u_ram_twiddle (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (tw_wr | (issue & ~power)),
    .we      (tw_wr),
    .addr    (tw_wr ? tw_addr : twiddle_index[7:0]),
    .wdata   (tw_data),
    .rdata   (twiddle_rdata)
  );

  // arithmetic
  rla_butterfly u_butterfly (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (valid_q[2]),
    .power        (power),
    .swap         (control_2_q[3]),
    .rotate       (control_2_q[2]),
    .zero_lower   (control_2_q[1]),
    .zero_upper   (control_2_q[0]),
    .bank0_data   (xf0_rdata),
    .bank1_data   (xf1_rdata),
    .twiddle_data (twiddle_rdata),
    .exchange     (valid_q[3] & ~power),
    .multiply     (valid_q[3] | (valid_q[4] & ~power)),
    .second       (valid_q[4] & ~power),
    .accumulate   (valid_q[4] | (valid_q[5] & ~power)),
    .real_part    (valid_q[5] & ~power),
    .imag_part    (valid_q[6] & ~power),
    .halve        (halve_q),
    .lower_result (lower_result),
    .upper_result (upper_result),
    .wide         (wide),
    .power_value  (power_value)
  );

  // spectrum accumulator and read-out
  // the shifted power is registered ahead of the add, so the bin is read a cycle later and meets
  // that register at valid_q[6]; the write at valid_q[7] still falls between two reads
  rla_spec_power u_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .res_start      (res_start),
    .cfg_count      (cfg_count),
    .acc_read       (valid_q[4] & power),
    .acc_scale      (valid_q[5] & power),
    .acc_add        (valid_q[6] & power),
    .acc_write      (acc_write),
    .acc_done       (acc_done),
    .acc_addr       (write_pair_q),
    .power_value    (power_value),
    .halved         (halved_q),
    .ram_cs         (power_cs),
    .ram_we         (power_we),
    .ram_addr       (power_addr),
    .ram_wdata      (power_wdata),
    .ram_rdata      (power_rdata),
    .clear_done     (clear_done),
    .readout_busy   (readout_busy),
    .spec_pkt_valid (spec_pkt_valid),
    .spec_pkt_data  (spec_pkt_data),
    .spec_pkt_last  (spec_pkt_last),
    .spec_pkt_ready (spec_pkt_ready)
  );

  rla_sram_512x64 u_ram_power (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (power_cs),
    .we      (power_we),
    .addr    (power_addr),
    .wdata   (power_wdata),
    .rdata   (power_rdata)
  );

endmodule
