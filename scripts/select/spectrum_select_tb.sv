`timescale 1ns / 1ps

module spectrum_select_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real HOST_PERIOD = 10.0;
  localparam real RESET_NS = 240.0;
  localparam real PI = 3.14159265358979;
  localparam int  RAMP_LENGTH = 1024;
  localparam int  RAMPS = 37;
  localparam int  GAP_STANDARD = 64;
  localparam int  GAP_SEVEN = 776;
  localparam int  GAP_TEN = 306;
  localparam int  MARKER_LIMIT = 21;
  localparam int  STATUS_TRIES = 20;
  localparam int  WAIT_LIMIT = 5000;
  localparam int  TAIL_LIMIT = 20000;
  localparam int  REPORT_LIMIT = 20;

  // engine timing in core cycles from the last sample of a ramp; the pass of a ramp begins after
  // its last sample and at most PASS_LATE cycles after it
  localparam int PASS_LATE = 166;
  localparam int TRANSFORM_MIN = 10240;
  localparam int BUSY_MAX = 1024 + 12000;
  localparam int READOUT_LATE = 16000;

  // the ramps after a selection from which the engine must be surely free in each spaced phase
  localparam int FREE_BY_SEVEN = 8;
  localparam int FREE_BY_TEN = 10;

  localparam logic [31:0] LOG_HEADER = 32'h8100_0002;
  localparam logic [31:0] SPECTRUM_HEADER = 32'h8300_0401;
  localparam logic [31:0] STATUS_HEADER = 32'h8400_0006;

  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        ramp_marker;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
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

  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL spectrum_select: %s", text);
  endtask

  // schedule
  function automatic int gap_before(input int ramp);
    if (ramp <= 12)
      return GAP_STANDARD;
    if (ramp <= 24)
      return GAP_SEVEN;
    return GAP_TEN;
  endfunction

  function automatic string phase_name(input int ramp);
    if (ramp <= 12)
      return "back-to-back";
    if (ramp <= 24)
      return $sformatf("gap %0d", GAP_SEVEN);
    return $sformatf("gap %0d", GAP_TEN);
  endfunction

  // samples: a low tone that arms the detector, and chirps of exactly RAMP_LENGTH samples
  int  core_cycle = 0;
  bit  feeding = 1'b0;
  int  ramps_fed = 0;
  int  gap_left = GAP_STANDARD;
  int  chirp_position = -1;
  real phase = 0.0;
  int  first_edge[RAMPS];
  int  last_edge[RAMPS];
  int  markers = 0;

  function automatic real chirp_frequency(input int n);
    real x;

    x = real'(n) / RAMP_LENGTH;
    return 0.07 + 0.2 * x + 0.005 * x * x;
  endfunction

  always @(posedge core_clk) begin
    real frequency;

    core_cycle++;
    #1;

    // markers, matched to the ramp whose first sample is the latest one taken
    if (ramp_marker === 1'b1) begin
      markers++;
      if (markers > ramps_fed + (chirp_position >= 0))
        error($sformatf("ramp marker at core cycle %0d with no ramp fed", core_cycle));
      else if (core_cycle - first_edge[markers - 1] > MARKER_LIMIT)
        error($sformatf("marker of ramp %0d came %0d cycles after its first sample", markers - 1,
                        core_cycle - first_edge[markers - 1]));
    end

    if (chirp_position < 0 && feeding && ramps_fed < RAMPS) begin
      if (gap_left > 0)
        gap_left--;
      else
        chirp_position = 0;
    end

    // the sample set now is taken on the next rising edge
    if (chirp_position >= 0) begin
      frequency = chirp_frequency(chirp_position);
      if (chirp_position == 0)
        first_edge[ramps_fed] = core_cycle + 1;
      chirp_position++;
      if (chirp_position == RAMP_LENGTH) begin
        last_edge[ramps_fed] = core_cycle + 1;
        ramps_fed++;
        chirp_position = -1;
        gap_left = gap_before(ramps_fed);
      end
    end else begin
      frequency = 0.02;
    end
    phase = phase + frequency;
    phase = phase - $floor(phase);
    smp_valid <= 1'b1;
    smp_i <= $rtoi($floor(20000.0 * $cos(2.0 * PI * phase) + 0.5));
    smp_q <= $rtoi($floor(20000.0 * $sin(2.0 * PI * phase) + 0.5));
  end

  // result packets
  logic [31:0] words[$];
  int          header_cycle;
  logic [63:0] entries[$];
  int          readout_cycle[$];
  int          averager_packets = 0;
  int          statuses = 0;
  logic [31:0] status_words[6];

  task automatic end_packet();
    logic [31:0] header;
    int          length;
    int          count;

    header = words[0];
    length = header[15:0];
    count = words.size() - 1;
    if (count != length) begin
      error($sformatf("packet with header %h has %0d words after it, not %0d", header, count, length));
      return;
    end

    case (header[31:24])
      8'h81: begin
        if (header != LOG_HEADER)
          error($sformatf("log entry with header %h", header));
        entries.push_back({words[1], words[2]});
      end
      8'h82: begin
        averager_packets++;
      end
      8'h83: begin
        if (header != SPECTRUM_HEADER)
          error($sformatf("spectrum read-out with header %h", header));
        else if (words[1] !== {16'd1, 16'd512})
          error($sformatf("spectrum read-out %0d starts with %h, expected one transform of 512 bins",
                          readout_cycle.size(), words[1]));
        readout_cycle.push_back(header_cycle);
      end
      8'h84: begin
        if (header != STATUS_HEADER)
          error($sformatf("status packet with header %h", header));
        for (int k = 0; k < 6; k++)
          status_words[k] = words[k + 1];
        statuses++;
      end
      default: begin
        error($sformatf("packet with unknown header %h", header));
      end
    endcase
  endtask

  always @(posedge host_clk) begin
    if (host_rst_n) begin
      if ((^m_axis_tvalid) === 1'bx) begin
        error("m_axis_tvalid is unknown");
      end else if (m_axis_tvalid && m_axis_tready) begin
        if ((^{m_axis_tdata, m_axis_tlast}) === 1'bx)
          error("m_axis_tdata or m_axis_tlast is unknown in a beat");
        if (words.size() == 0)
          header_cycle = core_cycle;
        words.push_back(m_axis_tdata);
        if (m_axis_tlast === 1'b1) begin
          end_packet();
          words.delete();
        end
      end
    end
  end

  // configuration words
  task automatic send_word(input logic [31:0] data, input logic last);
    int cycles;

    @(posedge host_clk);
    #1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge host_clk);
      cycles++;
    end while (s_axis_tready !== 1'b1 && cycles < WAIT_LIMIT);
    if (cycles >= WAIT_LIMIT)
      error($sformatf("configuration word %h was never taken", data));
    #1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] register, input logic [31:0] value);
    send_word({8'h01, 16'h0000, register}, 1'b0);
    send_word(value, 1'b1);
  endtask

  task automatic load_twiddles();
    real angle;
    int  cosine;
    int  sine;

    send_word(32'h0200_0000, 1'b0);
    for (int m = 0; m < 256; m++) begin
      angle = 2.0 * PI * m / 1024.0;
      cosine = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
      sine = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
      send_word({cosine[15:0], sine[15:0]}, m == 255);
    end
  endtask

  task automatic request_status(output bit received);
    int earlier;
    int cycles;

    earlier = statuses;
    send_word(32'h0300_0000, 1'b1);
    cycles = 0;
    while (statuses == earlier && cycles < WAIT_LIMIT) begin
      @(posedge host_clk);
      cycles++;
    end
    received = statuses > earlier;
    if (!received)
      error("a status request got no status packet");
  endtask

  // selection against the rule, from the log entries and the read-out times
  int selected[$];
  int count_decided = 0;
  int busy_decided = 0;
  int undecided = 0;
  int free_from[$];

  task automatic judge();
    int  since;
    int  last_selected;
    int  distance;
    int  readouts_before;
    bit  busy_sure;
    bit  free_sure;
    bit  must_clear;
    bit  must_set;
    bit  bit_selected;
    int  first_free;
    string origin;
    logic [63:0] entry;

    since = 11;
    last_selected = -1;
    first_free = -1;
    for (int r = 0; r < RAMPS && r < entries.size(); r++) begin
      entry = entries[r];
      if (entry[63:56] !== 8'(r)) begin
        error($sformatf("log entry %0d has sequence %0d", r, entry[63:56]));
        return;
      end
      if (entry[48] !== 1'b0)
        error($sformatf("ramp %0d was logged as short", r));
      bit_selected = entry[50];
      origin = $sformatf("ramp %0d", last_selected);
      if (last_selected < 0)
        origin = "the core reset (11 at the reset)";

      // engine state at the residual pass of ramp r. A read-out of one transform leaves only after
      // that transform's power is in, so its header ends the busy time of the selection before it.
      busy_sure = 1'b0;
      free_sure = 1'b1;
      if (last_selected >= 0) begin
        distance = last_edge[r] - last_edge[last_selected];
        readouts_before = selected.size();
        busy_sure = distance + PASS_LATE < RAMP_LENGTH + TRANSFORM_MIN;
        free_sure = distance > PASS_LATE + BUSY_MAX ||
                    (readout_cycle.size() >= readouts_before && readout_cycle[readouts_before - 1] < last_edge[r]);
      end
      must_clear = since < 11 || busy_sure;
      must_set = since >= 11 && free_sure;
      if (since < 11 && free_sure) begin
        count_decided++;
        if (first_free < 0)
          first_free = since + 1;
      end
      if (since >= 11 && busy_sure)
        busy_decided++;
      if (!must_clear && !must_set)
        undecided++;

      if (must_clear && bit_selected === 1'b1) begin
        if (since < 11)
          error($sformatf("ramp %0d (%s) was selected after only %0d complete ramps since %s, the engine %s",
                          r, phase_name(r), since, origin, free_sure ? "surely free" : "maybe free"));
        else
          error($sformatf("ramp %0d (%s) was selected while the engine was surely busy with ramp %0d", r, phase_name(r),
                          last_selected));
      end else if (must_set && bit_selected !== 1'b1) begin
        error($sformatf("ramp %0d (%s) was not selected although the count of complete ramps since %s stood at %0d and the engine was surely free",
                        r, phase_name(r), origin, since));
      end

      if (bit_selected === 1'b1) begin
        if (last_selected >= 0)
          free_from.push_back(first_free);
        selected.push_back(r);
        last_selected = r;
        since = 0;
        first_free = -1;
      end else begin
        since++;
      end
    end
  endtask

  initial begin
    bit    received;
    int    wait_cycles;
    string list;
    int    latency;
    int    latency_min;
    int    latency_max;
    int    expected[$];
    bit    same;

    for (int r = 0; r < RAMPS; r += 12)
      expected.push_back(r);

    // both resets
    #(RESET_NS + 1.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    @(posedge host_clk);
    #1;
    m_axis_tready = 1'b1;

    // one transform per read-out, an averager window longer than the run, the table
    write_register(8'd2, RAMP_LENGTH);
    write_register(8'd4, 32'd256);
    write_register(8'd5, 32'd1);
    load_twiddles();

    // ramps begin once the table is valid, the clear is done and the length is in force
    received = 1'b0;
    for (int k = 0; k < STATUS_TRIES; k++) begin
      request_status(received);
      if (received && status_words[0][1:0] == 2'b11 && status_words[0][3] == 1'b0 &&
          status_words[0][31:16] == RAMP_LENGTH)
        break;
      received = 1'b0;
      repeat (100) @(posedge host_clk);
    end
    if (!received) begin
      error($sformatf("the status never showed a valid table, a done clear and N = %0d (word 1 %h)", RAMP_LENGTH,
                      status_words[0]));
      $display("FAIL spectrum_select: %0d failures", errors);
      $finish;
    end
    if (entries.size() != 0 || readout_cycle.size() != 0)
      error("result packets came before the first ramp");
    feeding = 1'b1;

    // every ramp fed, then every log entry and read-out in
    while (ramps_fed < RAMPS)
      @(posedge core_clk);
    wait_cycles = 0;
    while (wait_cycles < TAIL_LIMIT && (entries.size() < RAMPS || readout_cycle.size() < RAMPS / 12 + 1 ||
                                        words.size() > 0)) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    repeat (2000) @(posedge core_clk);
    request_status(received);

    // verdict
    judge();
    list = "";
    foreach (selected[k])
      list = {list, $sformatf(" %0d", selected[k])};
    $display("spectrum_select: selected ramps%s", list);
    list = "";
    foreach (free_from[k])
      list = {list, $sformatf(" %0d", free_from[k])};
    $display("spectrum_select: engine surely free from this ramp after each selection (-1 never):%s", list);
    latency_min = 0;
    latency_max = 0;
    foreach (readout_cycle[k]) begin
      if (k >= selected.size())
        break;
      latency = readout_cycle[k] - last_edge[selected[k]];
      if (k == 0 || latency < latency_min)
        latency_min = latency;
      if (k == 0 || latency > latency_max)
        latency_max = latency;
      if (latency < RAMP_LENGTH + TRANSFORM_MIN || latency > READOUT_LATE)
        error($sformatf("spectrum read-out of ramp %0d came %0d cycles after its last sample", selected[k], latency));
    end
    $display({"spectrum_select: %0d ramps fed, %0d markers, %0d log entries, %0d selected, %0d spectrum read-outs ",
              "(%0d to %0d cycles after the last sample), %0d averager read-outs"},
             ramps_fed, markers, entries.size(), selected.size(), readout_cycle.size(), latency_min, latency_max,
             averager_packets);
    $display({"spectrum_select: %0d ramps where the count alone forbade a selection to a free engine, %0d where the ",
              "engine alone forbade it, %0d undecided"}, count_decided, busy_decided, undecided);

    if (markers != RAMPS)
      error($sformatf("%0d ramp markers for %0d ramps", markers, RAMPS));
    if (entries.size() != RAMPS)
      error($sformatf("%0d log entries for %0d ramps", entries.size(), RAMPS));
    if (readout_cycle.size() != selected.size())
      error($sformatf("%0d spectrum read-outs for %0d selected ramps", readout_cycle.size(), selected.size()));
    same = selected.size() == expected.size();
    foreach (expected[k])
      if (same && selected[k] != expected[k])
        same = 1'b0;
    if (!same) begin
      list = "";
      foreach (expected[k])
        list = {list, $sformatf(" %0d", expected[k])};
      error($sformatf("%0d ramps selected, expected ramps%s", selected.size(), list));
    end
    if (free_from.size() != expected.size() - 1 || free_from[1] < 0 || free_from[1] > FREE_BY_SEVEN || free_from[2] < 0 || free_from[2] > FREE_BY_TEN)
      error($sformatf("the spaced phases never left the engine surely free by the %0dth and %0dth ramp after a selection",
                      FREE_BY_SEVEN, FREE_BY_TEN));
    if (undecided > 0)
      error($sformatf("%0d ramps could not be judged", undecided));
    if (!received || status_words[1] != RAMPS || status_words[2] != 0 || status_words[3] != 0 || status_words[5] != 0)
      error($sformatf("final status: %0d ramps started, %0d passed, %0d entries lost, %0d configuration errors",
                      status_words[1], status_words[2], status_words[3], status_words[5]));

    if (errors == 0)
      $display("SPECTRUM SELECT PASS");
    else
      $display("FAIL spectrum_select: %0d failures", errors);
    $finish;
  end

endmodule
