module rla_spec_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_start,
  input  logic [8:0]  cfg_count,
  input  logic        acc_read,
  input  logic        acc_scale,
  input  logic        acc_add,
  input  logic        acc_write,
  input  logic        acc_done,
  input  logic [8:0]  acc_addr,
  input  logic [31:0] power_value,
  input  logic [3:0]  halved,
  output logic        ram_cs,
  output logic        ram_we,
  output logic [8:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,
  output logic        clear_done,
  output logic        readout_busy,
  output logic        spec_pkt_valid,
  output logic [31:0] spec_pkt_data,
  output logic        spec_pkt_last,
  input  logic        spec_pkt_ready
);

  localparam logic [31:0] HEADER = {8'h83, 8'h00, 16'd1025};

  logic clearing;
  logic fetch;
  logic fetch_done_q;
  logic fetch_wait_q;
  logic fetch_data_q;
  logic readout_q;
  logic header_q;
  logic bin_high_q;
  logic bin_low_q;
  logic out_free;
  logic out_load;
  logic readout_start;

  assign clearing = ~clear_done;

  // transform count and read-out decision
  logic       clk_limit;
  logic       clk_count;
  logic [8:0] limit_q;
  logic [8:0] count_q;
  logic [8:0] count_next;
  logic       readout_end;

  assign count_next    = count_q + 9'd1;
  assign readout_start = acc_done & (count_next >= limit_q);
  assign readout_end   = spec_pkt_valid & spec_pkt_last & spec_pkt_ready;

  rla_clock_gate u_gate_limit (
    .clk     (clk),
    .enable  (res_start),
    .scan_en (scan_en),
    .gclk    (clk_limit)
  );

  always_ff @(posedge clk_limit or negedge rst_n) begin
    if (!rst_n) begin
      limit_q <= 9'd0;
    end else begin
      limit_q <= cfg_count;
    end
  end

  rla_clock_gate u_gate_count (
    .clk     (clk),
    .enable  (acc_done | readout_end),
    .scan_en (scan_en),
    .gclk    (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 9'd0;
    end else if (readout_end) begin
      count_q <= 9'd0;
    end else begin
      count_q <= count_next;
    end
  end

  // bin address for clear, read-out and accumulator reads
  logic       clk_address;
  logic       address_step;
  logic [8:0] address_q;

  assign address_step = clearing | fetch_wait_q | acc_read;

  rla_clock_gate u_gate_address (
    .clk     (clk),
    .enable  (address_step),
    .scan_en (scan_en),
    .gclk    (clk_address)
  );

  always_ff @(posedge clk_address or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= 9'd0;
    end else begin
      address_q <= address_q + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else if (clearing && address_q == 9'd511) begin
      clear_done <= 1'b1;
    end
  end

  // accumulate: at most 256 transforms of at most 2^31 << 20 each, so the sum stays below 2^60
  // and the saturation at 2^64 - 1 is never reached
  logic        clk_scaled;
  logic        clk_accumulator;
  logic [51:0] scaled_q;
  logic [59:0] accumulator_q;

  rla_clock_gate u_gate_scaled (
    .clk     (clk),
    .enable  (acc_scale),
    .scan_en (scan_en),
    .gclk    (clk_scaled)
  );

  always_ff @(posedge clk_scaled) begin
    scaled_q <= {20'd0, power_value} << {halved, 1'b0};
  end

  rla_clock_gate u_gate_accumulator (
    .clk     (clk),
    .enable  (acc_add),
    .scan_en (scan_en),
    .gclk    (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    accumulator_q <= ram_rdata[59:0] + {8'd0, scaled_q};
  end

  // memory port
  assign ram_we    = clearing | fetch_wait_q | acc_write;
  assign ram_cs    = ram_we | fetch | acc_read;
  assign ram_addr  = acc_write ? acc_addr : address_q;
  assign ram_wdata = {4'd0, accumulator_q & {60{acc_write}}};

  // read-out fetch: one bin in flight, cleared in the cycle after its read
  assign out_free = ~spec_pkt_valid | spec_pkt_ready;
  assign fetch    = readout_q & ~fetch_done_q & ~fetch_wait_q & ~fetch_data_q & ~bin_high_q
                  & (~bin_low_q | (out_free & ~header_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait_q <= 1'b0;
      fetch_data_q <= 1'b0;
    end else begin
      fetch_wait_q <= fetch;
      fetch_data_q <= fetch_wait_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_done_q <= 1'b0;
    end else if (readout_start) begin
      fetch_done_q <= 1'b0;
    end else if (fetch_wait_q && address_q == 9'd511) begin
      fetch_done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_q <= 1'b0;
    end else if (readout_start) begin
      readout_q <= 1'b1;
    end else if (readout_end) begin
      readout_q <= 1'b0;
    end
  end

  assign readout_busy = readout_q;

  // bin buffer
  logic        clk_bin;
  logic [63:0] bin_q;
  logic        bypass;

  assign bypass = fetch_data_q & out_free & ~header_q;

  rla_clock_gate u_gate_bin (
    .clk     (clk),
    .enable  (fetch_data_q),
    .scan_en (scan_en),
    .gclk    (clk_bin)
  );

  always_ff @(posedge clk_bin) begin
    bin_q <= ram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_high_q <= 1'b0;
      bin_low_q  <= 1'b0;
    end else if (fetch_data_q) begin
      bin_high_q <= ~bypass;
      bin_low_q  <= 1'b1;
    end else if (out_free && !header_q) begin
      bin_high_q <= 1'b0;
      bin_low_q  <= bin_high_q & bin_low_q;
    end
  end

  // packet words
  logic clk_out;

  assign out_load = readout_start | (out_free & (header_q | bin_high_q | bin_low_q | fetch_data_q));

  rla_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (clk_out)
  );

  always_ff @(posedge clk_out) begin
    if (readout_start) begin
      spec_pkt_data <= HEADER;
    end else if (header_q) begin
      spec_pkt_data <= {7'd0, count_q, 16'd512};
    end else if (bin_high_q) begin
      spec_pkt_data <= bin_q[63:32];
    end else if (bin_low_q) begin
      spec_pkt_data <= bin_q[31:0];
    end else begin
      spec_pkt_data <= ram_rdata[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= 1'b0;
    end else if (readout_start) begin
      header_q <= 1'b1;
    end else if (out_free) begin
      header_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_pkt_valid <= 1'b0;
      spec_pkt_last  <= 1'b0;
    end else if (out_load) begin
      spec_pkt_valid <= 1'b1;
      spec_pkt_last  <= ~readout_start & ~header_q & ~bin_high_q & bin_low_q & fetch_done_q;
    end else if (out_free) begin
      spec_pkt_valid <= 1'b0;
      spec_pkt_last  <= 1'b0;
    end
  end

endmodule
