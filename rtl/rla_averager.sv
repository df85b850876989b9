module rla_averager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_start,
  input  logic [10:0] res_n,
  input  logic        res_valid,
  input  logic [9:0]  res_index,
  input  logic [15:0] res_value,
  input  logic        res_last,
  input  logic [30:0] res_square,
  input  logic [8:0]  cfg_window,
  input  logic        n_commit,
  output logic        avg_take,
  output logic        clear_done,
  output logic        avg_pkt_valid,
  output logic [31:0] avg_pkt_data,
  output logic        avg_pkt_last,
  input  logic        avg_pkt_ready
);

  typedef enum logic [1:0] {
    R_IDLE,
    R_HEADER,
    R_COUNT,
    R_WORDS
  } readout_t;

  logic        clearing_q;
  logic [8:0]  clear_index_q;
  logic [8:0]  taken_q;
  logic [8:0]  window_q;
  logic [10:0] length_q;
  logic        pass_q;
  logic        draining;
  logic        close_q;
  logic        take;
  logic        update;
  logic        update1_q;
  logic        update2_q;
  logic        update3_q;
  logic [9:0]  index1_q;
  logic [9:0]  index2_q;
  logic [9:0]  index3_q;
  logic [15:0] value1_q;
  logic [15:0] value2_q;
  logic [30:0] square_q;
  logic [63:0] sum_q;
  logic        defer_q;
  logic [9:0]  defer_index_q;
  logic [63:0] defer_sum_q;
  logic        defer_load;
  logic [1:0]  bank_defer;
  logic        gclk_defer;
  logic [63:0] old_word;
  logic        gclk_update;
  logic        gclk_sum;
  logic        gclk_out;
  readout_t    readout_q;
  logic        readout_start;
  logic [10:0] fetch_index_q;
  logic [10:0] out_index_q;
  logic        out_low_q;
  logic [1:0]  ready_q;
  logic        fetch;
  logic        fetch1_q;
  logic        fetch2_q;
  logic        fetch_bank1_q;
  logic        fetch_bank2_q;
  logic [8:0]  fetch_addr1_q;
  logic        out_load;
  logic        out_word;
  logic        out_bank;
  logic        out_final;
  logic [31:0] out_next;
  logic [1:0]  bank_cs;
  logic [1:0]  bank_we;
  logic [1:0]  bank_zero;
  logic [8:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];

  // take decision at the start of each residual pass
  assign take = ~clearing_q & (readout_q == R_IDLE) & ~close_q & (taken_q < cfg_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_take <= 1'b0;
      window_q <= 9'd16;
    end else if (res_start) begin
      avg_take <= take;
      window_q <= cfg_window;
    end
  end

  // clear both banks after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q    <= 1'b1;
      clear_index_q <= '0;
    end else if (clearing_q) begin
      clear_index_q <= clear_index_q + 9'd1;
      if (clear_index_q == 9'd511) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign clear_done = ~clearing_q;

  // read-modify-write: read on arrival, add two cycles later, write in the third (the other slot)
  assign update = res_valid & avg_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update1_q <= 1'b0;
      update2_q <= 1'b0;
      update3_q <= 1'b0;
    end else begin
      update1_q <= update;
      update2_q <= update1_q;
      update3_q <= update2_q;
    end
  end

  rla_clock_gate u_gate_update (
    .clk     (clk),
    .enable  (update | update1_q | update2_q),
    .scan_en (scan_en),
    .gclk    (gclk_update)
  );

  always_ff @(posedge gclk_update) begin
    index1_q     <= res_index;
    value1_q     <= res_value;
    index2_q     <= index1_q;
    value2_q     <= value1_q;
    square_q     <= res_square;
    index3_q     <= index2_q;
  end

  assign old_word = bank_rdata[index2_q[0]];

  rla_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (update2_q),
    .scan_en (scan_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    sum_q[63:40] <= old_word[63:40] + 24'(signed'(value2_q));
    sum_q[39:0]  <= old_word[39:0] + 40'(square_q);
  end

  // a write-back that meets a read of the next pass in its bank waits one cycle. Within a pass
  // the read and the write of each cycle are in different banks (indices three apart); a pass
  // that starts two cycles after the last residual of the one before (the least gap, as ramps
  // start at least N + 1 samples apart) reads indices 0 and 1 in the banks of the write-backs
  // of N - 2 and N - 1, and each of these is written in the next cycle, when its bank is free
  assign defer_load = update3_q & (update & (res_index[0] == index3_q[0])
                                   | defer_q & (defer_index_q[0] == index3_q[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defer_q <= 1'b0;
    end else begin
      defer_q <= defer_load;
    end
  end

  rla_clock_gate u_gate_defer (
    .clk     (clk),
    .enable  (defer_load),
    .scan_en (scan_en),
    .gclk    (gclk_defer)
  );

  always_ff @(posedge gclk_defer) begin
    defer_index_q <= index3_q;
    defer_sum_q   <= sum_q;
  end

  // window: taken ramps counted at their start, closed by W or by a new N once the
  // updates of a taken ramp are written; the next pass may start before they are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q  <= '0;
      length_q <= '0;
      pass_q   <= 1'b0;
      close_q  <= 1'b0;
    end else begin
      if (res_start) begin
        pass_q <= 1'b1;
      end else if (res_valid & res_last) begin
        pass_q <= 1'b0;
      end
      if (res_start & take) begin
        taken_q  <= taken_q + 9'd1;
        length_q <= res_n;
      end
      if (n_commit & (taken_q != 9'd0)) begin
        close_q <= 1'b1;
      end
      if (out_final & avg_pkt_ready) begin
        taken_q <= '0;
        close_q <= 1'b0;
      end
    end
  end

  assign draining      = (pass_q & avg_take) | update1_q | update2_q | update3_q | defer_q;
  assign readout_start = (readout_q == R_IDLE) & ~res_start & ~draining & (taken_q != 9'd0) & (close_q | (taken_q >= window_q));

  // read-out: one word of each bank in flight, held at the bank output until both halves
  // are sent, because the macro keeps its read data through the zero write and idle cycles
  assign out_load = ~avg_pkt_valid | avg_pkt_ready;
  assign out_bank = out_index_q[0];
  assign out_word = (readout_q == R_WORDS) & ready_q[out_bank] & out_load;
  assign fetch    = (readout_q != R_IDLE) & (fetch_index_q != length_q) & (fetch_index_q <= out_index_q + 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_q     <= R_IDLE;
      fetch_index_q <= '0;
      out_index_q   <= '0;
      out_low_q     <= 1'b0;
      ready_q       <= '0;
      fetch1_q      <= 1'b0;
      fetch2_q      <= 1'b0;
      fetch_bank1_q <= 1'b0;
      fetch_bank2_q <= 1'b0;
      fetch_addr1_q <= '0;
      avg_pkt_valid <= 1'b0;
      avg_pkt_last  <= 1'b0;
    end else begin
      fetch1_q      <= fetch;
      fetch2_q      <= fetch1_q;
      fetch_bank2_q <= fetch_bank1_q;
      if (fetch) begin
        fetch_bank1_q <= fetch_index_q[0];
        fetch_addr1_q <= fetch_index_q[9:1];
        fetch_index_q <= fetch_index_q + 11'd1;
      end
      if (fetch2_q) begin
        ready_q[fetch_bank2_q] <= 1'b1;
      end
      if (avg_pkt_valid & avg_pkt_ready) begin
        avg_pkt_valid <= 1'b0;
        avg_pkt_last  <= 1'b0;
      end
      case (readout_q)
        R_IDLE: begin
          fetch_index_q <= '0;
          out_index_q   <= '0;
          out_low_q     <= 1'b0;
          if (readout_start) begin
            readout_q <= R_HEADER;
          end
        end
        R_HEADER: begin
          if (out_load) begin
            avg_pkt_valid <= 1'b1;
            readout_q     <= R_COUNT;
          end
        end
        R_COUNT: begin
          if (out_load) begin
            avg_pkt_valid <= 1'b1;
            readout_q     <= R_WORDS;
          end
        end
        default: begin
          if (out_word) begin
            avg_pkt_valid <= 1'b1;
            avg_pkt_last  <= out_low_q & (out_index_q == length_q - 11'd1);
            out_low_q     <= ~out_low_q;
            if (out_low_q) begin
              out_index_q      <= out_index_q + 11'd1;
              ready_q[out_bank] <= 1'b0;
            end
          end
          if (out_final & avg_pkt_ready) begin
            readout_q <= R_IDLE;
          end
        end
      endcase
    end
  end

  assign out_final = avg_pkt_valid & avg_pkt_last;

  always_comb begin
    case (readout_q)
      R_HEADER: out_next = {8'h82, 8'h00, 4'd0, length_q, 1'b1};
      R_COUNT:  out_next = {7'd0, taken_q, 5'd0, length_q};
      default:  out_next = out_low_q ? bank_rdata[out_bank][31:0] : bank_rdata[out_bank][63:32];
    endcase
  end

  rla_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (out_load & ((readout_q == R_HEADER) | (readout_q == R_COUNT) | out_word)),
    .scan_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    avg_pkt_data <= out_next;
  end

  // bank ports: clear, update read, waiting write-back, write-back, read-out read and zero write
  for (genvar b = 0; b < 2; b++) begin : g_port
    always_comb begin
      bank_cs[b]    = 1'b0;
      bank_we[b]    = 1'b0;
      bank_zero[b]  = 1'b0;
      bank_defer[b] = 1'b0;
      bank_addr[b]  = index3_q[9:1];
      if (clearing_q) begin
        bank_cs[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_zero[b] = 1'b1;
        bank_addr[b] = clear_index_q;
      end else if (update & (res_index[0] == 1'(b))) begin
        bank_cs[b]   = 1'b1;
        bank_addr[b] = res_index[9:1];
      end else if (defer_q & (defer_index_q[0] == 1'(b))) begin
        bank_cs[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_defer[b] = 1'b1;
        bank_addr[b]  = defer_index_q[9:1];
      end else if (update3_q & (index3_q[0] == 1'(b))) begin
        bank_cs[b] = 1'b1;
        bank_we[b] = 1'b1;
      end else if (fetch & (fetch_index_q[0] == 1'(b))) begin
        bank_cs[b]   = 1'b1;
        bank_addr[b] = fetch_index_q[9:1];
      end else if (fetch1_q & (fetch_bank1_q == 1'(b))) begin
        bank_cs[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_zero[b] = 1'b1;
        bank_addr[b] = fetch_addr1_q;
      end
    end
  end

  rla_sram_512x64 u_ram_even (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (bank_cs[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_zero[0] ? 64'd0 : bank_defer[0] ? defer_sum_q : sum_q),
    .rdata   (bank_rdata[0])
  );

  rla_sram_512x64 u_ram_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (bank_cs[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_zero[1] ? 64'd0 : bank_defer[1] ? defer_sum_q : sum_q),
    .rdata   (bank_rdata[1])
  );

endmodule
