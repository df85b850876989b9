module rla_host_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_up,

  output logic        rd_en,
  input  logic [32:0] rd_data,
  input  logic        rd_empty,

  output logic        cfg_valid,
  output logic [2:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_ready,

  output logic        tw_req,
  input  logic        tw_grant,
  output logic        tw_wr,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_data,
  output logic        tw_end,
  output logic        tw_abort,

  output logic        status_req,
  input  logic        status_ack,
  output logic        error
);

  typedef enum logic [2:0] {
    HEADER,
    VALUE,
    WRITE,
    GRANT,
    LOAD,
    STATUS,
    SKIP
  } state_t;

  // the state register keeps this encoding in synthesis: with all three of the block's state
  // machines recoded, the RTL-to-netlist check could not pair the registers of the recoded netlist
  // (Cleobury-RLA design plan, section RTL freeze)
  (* fsm_encoding = "none" *)
  state_t      state_q;
  state_t      state_next;
  logic [2:0]  addr_q;
  logic [7:0]  index_q;
  logic [31:0] data_q;
  logic        cancel_q;
  logic        wr_q;
  logic        end_q;
  logic        abort_q;
  logic        error_q;

  logic [31:0] word;
  logic        last;
  logic        pop;

  assign word = rd_data[31:0];
  assign last = rd_data[32];

  // header checks
  logic header_write;
  logic header_load;
  logic header_status;

  assign header_write  = (word[31:24] == 8'h01) & (word[23:3] == 21'd0) & (word[2:0] <= 3'd5);
  assign header_load   = (word[31:24] == 8'h02) & (word[23:0] == 24'd0);
  assign header_status = (word[31:24] == 8'h03) & (word[23:0] == 24'd0);

  // register value range
  logic value_ok;

  always_comb begin
    case (addr_q)
      3'd0, 3'd1: value_ok = word[31:16] == 16'd0;
      3'd2:       value_ok = (word[31:11] == 21'd0) & (word[2:0] == 3'd0) & (|word[10:6])
                             & (~word[10] | (word[9:0] == 10'd0));
      3'd3:       value_ok = 1'b1;
      default:    value_ok = (word[31:9] == 23'd0) & (|word[8:0]) & (~word[8] | (word[7:0] == 8'd0));
    endcase
  end

  // the link fifo is held empty while link_up is low, so nothing is popped then
  assign pop = ~rd_empty & ((state_q == HEADER) | (state_q == VALUE) | (state_q == LOAD) | (state_q == SKIP));

  // packet state
  logic table_full;
  logic load_data;
  logic bad;

  assign table_full = index_q == 8'd254;

  always_comb begin
    state_next = state_q;
    bad        = 1'b0;
    load_data  = 1'b0;

    case (state_q)
      HEADER: begin
        if (pop) begin
          if (header_write) begin
            bad = last;
            if (!last) begin
              state_next = VALUE;
            end
          end else if (header_load) begin
            bad        = last;
            state_next = GRANT;
          end else if (header_status) begin
            bad = ~last;
            if (last) begin
              state_next = STATUS;
            end else begin
              state_next = SKIP;
            end
          end else begin
            bad = 1'b1;
            if (!last) begin
              state_next = SKIP;
            end
          end
        end
      end

      VALUE: begin
        if (pop) begin
          load_data = 1'b1;
          bad       = ~last | ~value_ok;
          if (!last) begin
            state_next = SKIP;
          end else if (value_ok) begin
            state_next = WRITE;
          end else begin
            state_next = HEADER;
          end
        end
      end

      WRITE: begin
        if (cfg_ready) begin
          state_next = HEADER;
        end
      end

      GRANT: begin
        if (tw_grant && cancel_q) begin
          state_next = HEADER;
        end else if (tw_grant) begin
          state_next = LOAD;
        end
      end

      LOAD: begin
        if (pop) begin
          load_data = 1'b1;
          if (table_full) begin
            bad = ~last;
            if (last) begin
              state_next = HEADER;
            end else begin
              state_next = SKIP;
            end
          end else if (last) begin
            state_next = HEADER;
            bad        = 1'b1;
          end
        end
      end

      STATUS: begin
        if (status_ack) begin
          state_next = HEADER;
        end
      end

      default: begin
        if (pop & last) begin
          state_next = HEADER;
        end
      end
    endcase

    // a link reset drops a partial packet, a load already granted is cut
    if (!link_up && ((state_q == VALUE) || (state_q == LOAD) || (state_q == SKIP))) begin
      state_next = HEADER;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= HEADER;
      addr_q   <= 3'd0;
      cancel_q <= 1'b0;
      wr_q     <= 1'b0;
      end_q    <= 1'b0;
      abort_q  <= 1'b0;
      error_q  <= 1'b0;
    end else begin
      state_q <= state_next;
      error_q <= bad;
      wr_q    <= (state_q == LOAD) & pop;

      if ((state_q == HEADER) & pop) begin
        addr_q   <= word[2:0];
        cancel_q <= last;
      end else if (~link_up & (state_q == GRANT)) begin
        cancel_q <= 1'b1;
      end

      end_q   <= (state_q == LOAD) & pop & last & table_full;
      abort_q <= ((state_q == GRANT) & tw_grant & cancel_q)
               | ((state_q == LOAD) & (~link_up | (pop & (table_full ^ last))));
    end
  end

  // table address, one ahead of the first entry while the grant is awaited
  logic index_gclk;

  // open in reset, so the flops behind it also reset in a simulation that starts with the reset already low
  rla_clock_gate u_gate_index (
    .clk     (clk),
    .enable  ((state_q == GRANT) | ((state_q == LOAD) & pop) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (index_gclk)
  );

  always_ff @(posedge index_gclk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= 8'd0;
    end else if (state_q == GRANT) begin
      index_q <= 8'hff;
    end else begin
      index_q <= index_q + 8'd1;
    end
  end

  // shared value register for register writes and table entries
  logic data_gclk;

  rla_clock_gate u_gate_data (
    .clk     (clk),
    .enable  (load_data),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q <= word;
  end

  assign rd_en      = pop;
  assign cfg_valid  = state_q == WRITE;
  assign cfg_addr   = addr_q;
  assign cfg_data   = data_q;
  assign tw_req     = (state_q == GRANT) | (state_q == LOAD);
  assign tw_wr      = wr_q;
  assign tw_addr    = index_q;
  assign tw_data    = data_q;
  assign tw_end     = end_q;
  assign tw_abort   = abort_q;
  assign status_req = state_q == STATUS;
  assign error      = error_q;

endmodule
