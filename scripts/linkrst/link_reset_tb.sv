`timescale 1ns / 1ps

module link_reset_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real HOST_PERIOD = 10.0;
  localparam real RESET_NS = 240.0;
  localparam int  PULSES = 240;
  localparam int  REPORT_LIMIT = 20;

  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        ramp_marker;
  logic [31:0] s_axis_tdata = 32'h0300_0000;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b1;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cleobury_rla dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.317;
    forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
  end

  realtime core_rise = -1.0;
  realtime host_rise = -1.0;
  int      errors = 0;
  int      core_falls = 0;
  int      host_falls = 0;
  int      beats_out = 0;
  logic    checking = 1'b0;

  task automatic error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL link_reset: %s at %0.3f ns", text, $realtime);
  endtask

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge host_clk) host_rise = $realtime;

  // a link reset started by the other domain's reset falls on an edge of its own clock
  always @(negedge dut.core_link_rst_n)
    if (checking && core_rst_n) begin
      core_falls++;
      if ($realtime != core_rise)
        error("core_link_rst_n fell between core_clk edges while core_rst_n was high");
    end

  always @(negedge dut.host_link_rst_n)
    if (checking && host_rst_n) begin
      host_falls++;
      if ($realtime != host_rise)
        error("host_link_rst_n fell between host_clk edges while host_rst_n was high");
    end

  // the host ports change only on rising host_clk edges while host_rst_n is high
  always @(s_axis_tready)
    if (checking && host_rst_n && $realtime != host_rise)
      error("s_axis_tready changed between host_clk edges while host_rst_n was high");

  always @(m_axis_tvalid or m_axis_tlast or m_axis_tdata)
    if (checking && host_rst_n && $realtime != host_rise)
      error("an m_axis output changed between host_clk edges while host_rst_n was high");

  // status requests, so that both link directions carry words when a reset falls
  always @(posedge host_clk) begin
    if (m_axis_tvalid === 1'b1)
      beats_out++;
    #1;
    s_axis_tvalid <= checking && ($urandom_range(0, 7) == 0);
  end

  // resets of each domain alone and of both, each falling at a random point of both clocks
  int core_alone = 0;
  int host_alone = 0;

  initial begin
    int kind;
    int expected_core;
    int expected_host;

    #(RESET_NS);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #2000;
    checking = 1'b1;
    for (int k = 0; k < PULSES; k++) begin
      #($urandom_range(600000, 2500000) * 1ps);
      kind = k % 3;
      if (kind != 1)
        core_rst_n = 1'b0;
      if (kind != 0)
        host_rst_n = 1'b0;
      if (kind == 0)
        core_alone++;
      if (kind == 1)
        host_alone++;
      #(RESET_NS + $urandom_range(0, 40000) * 1ps);
      core_rst_n = 1'b1;
      host_rst_n = 1'b1;
    end
    #3000;
    checking = 1'b0;

    $display("link_reset: %0d core resets alone, %0d host resets alone, %0d and %0d link resets started by the other domain, %0d result words",
             core_alone, host_alone, core_falls, host_falls, beats_out);
    expected_core = host_alone;
    expected_host = core_alone;
    if (core_falls != expected_core || host_falls != expected_host)
      error($sformatf("link resets started by the other domain: %0d core and %0d host, expected %0d and %0d",
                      core_falls, host_falls, expected_core, expected_host));
    if (beats_out == 0)
      error("no result word left the block, so the host port was never exercised");
    if (errors == 0)
      $display("LINK RESET PASS");
    $finish;
  end

endmodule
