`timescale 1ns / 1ps

module averager_tb;

  localparam real PERIOD = 8.474;
  localparam int  CLEAR_CYCLES = 512;
  localparam int  REPORT_LIMIT = 40;
  localparam int  READOUT_LIMIT = 60000;

  localparam int  READY_HIGH = 0;
  localparam int  READY_HALF = 1;
  localparam int  READY_MOSTLY = 2;
  localparam int  READY_BURSTS = 3;

  localparam int  SHAPE_RANDOM = 0;
  localparam int  SHAPE_SMALL = 1;
  localparam int  SHAPE_LIMITS = 2;
  localparam int  SHAPE_EXTREMES = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        res_start = 1'b0;
  logic [10:0] res_n = 11'd64;
  logic        res_valid = 1'b0;
  logic [9:0]  res_index = '0;
  logic [15:0] res_value = '0;
  logic        res_last = 1'b0;
  logic [8:0]  cfg_window = 9'd1;
  logic        n_commit = 1'b0;
  logic        avg_take;
  logic        clear_done;
  logic        avg_pkt_valid;
  logic [31:0] avg_pkt_data;
  logic        avg_pkt_last;
  logic        avg_pkt_ready = 1'b0;
  logic [30:0] res_square = '0;

  rla_averager dut (.*);

  // the residual unit's square of each residual, registered in the cycle after it
  always @(posedge clk)
    if (res_valid)
      res_square <= 31'(longint'(signed'(res_value)) * longint'(signed'(res_value)));

  always #(PERIOD / 2) clk = ~clk;

  // reference model, updated on every rising edge from what crossed the ports in the cycle before
  int          failures = 0;
  int          cycle = 0;
  int          since_release = 0;
  longint      sum_residual [1024];
  longint      sum_square [1024];
  logic [63:0] expected_word [1024];
  int          window_taken = 0;
  int          window_length = 0;
  bit          window_closed = 1'b0;
  bit          snapshot_ready = 1'b0;
  int          expected_ramps = 0;
  int          expected_length = 0;
  int          expected_size = 0;
  int          beat = 0;
  bit          pass_open = 1'b0;
  bit          pass_taken = 1'b0;
  int          pass_length = 0;
  int          pass_number = 0;
  int          next_index = 0;
  bit          take_known = 1'b0;
  bit          take_expected = 1'b0;
  bit          previous_taken = 1'b0;
  int          last_residual_cycle = -1000000;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [31:0] previous_data;
  logic        previous_last;

  // counts
  int packets = 0;
  int words = 0;
  int packets_stalled = 0;
  int packet_stalls = 0;
  int packets_closed_by_length = 0;
  int packets_closed_by_window = 0;
  int passes = 0;
  int passes_taken = 0;
  int passes_in_clear = 0;
  int passes_in_readout = 0;
  int passes_at_last_beat = 0;
  int passes_after_last_beat = 0;
  int passes_at_clear_end = 0;
  int passes_after_clear_end = 0;
  int commits_in_readout = 0;
  int cut_packets = 0;
  int gap_count [129][7];
  int packets_per_window [257];
  int packets_per_length [129];
  bit last_beat_seen = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL averager: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic void model_clear();
    for (int n = 0; n < 1024; n++) begin
      sum_residual[n] = 0;
      sum_square[n]   = 0;
    end
  endfunction

  initial model_clear();

  function automatic logic [31:0] expected_beat(input int position);
    logic [63:0] word;
    if (position == 0)
      return {8'h82, 8'h00, 16'(2 * expected_length + 1)};
    if (position == 1)
      return {16'(expected_ramps), 16'(expected_length)};
    word = expected_word[(position - 2) / 2];
    return position[0] ? word[31:0] : word[63:32];
  endfunction

  function automatic void check_outputs();
    if (clear_done !== (since_release > CLEAR_CYCLES))
      fail($sformatf("clear_done is %b %0d cycles after reset", clear_done, since_release));
    if (take_known && avg_take !== take_expected)
      fail($sformatf("avg_take is %b for pass %0d, expected %b", avg_take, pass_number, take_expected));
    if (avg_pkt_valid !== 1'b0 && avg_pkt_valid !== 1'b1)
      fail("avg_pkt_valid is unknown");
    if (previous_valid && !previous_ready) begin
      if (avg_pkt_valid !== 1'b1)
        fail("avg_pkt_valid fell before its word was taken");
      else if (avg_pkt_data !== previous_data || avg_pkt_last !== previous_last)
        fail($sformatf("avg_pkt_data changed from 0x%08h to 0x%08h while stalled", previous_data, avg_pkt_data));
    end
  endfunction

  function automatic void observe_pass();
    int gap;
    if (res_start) begin
      passes++;
      pass_number = passes;
      pass_open   = 1'b1;
      pass_length = res_n;
      next_index  = 0;
      take_known  = 1'b1;
      if (since_release == CLEAR_CYCLES)
        passes_at_clear_end++;
      if (since_release == CLEAR_CYCLES + 1)
        passes_after_clear_end++;
      if (since_release <= CLEAR_CYCLES)
        passes_in_clear++;
      else if (window_closed)
        passes_in_readout++;
      if (window_closed && avg_pkt_valid && avg_pkt_ready && avg_pkt_last)
        passes_at_last_beat++;
      if (last_beat_seen)
        passes_after_last_beat++;

      // a W at or below the ramps taken closes the window without this pass
      take_expected = (since_release > CLEAR_CYCLES) && !window_closed;
      if (take_expected && window_taken > 0 && window_taken >= cfg_window) begin
        take_expected = 1'b0;
        window_closed = 1'b1;
        packets_closed_by_window++;
      end
      pass_taken = take_expected;
      if (take_expected) begin
        passes_taken++;
        if (window_taken == 0)
          window_length = res_n;
        else if (res_n != window_length) begin
          fail($sformatf("bench error: pass %0d of N = %0d in a window of N = %0d", passes, res_n, window_length));
        end
        window_taken++;
        if (window_taken >= cfg_window)
          window_closed = 1'b1;
      end
    end

    if (res_valid) begin
      if (!pass_open || res_index != 10'(next_index))
        fail($sformatf("bench error: residual of index %0d out of order", res_index));
      if (next_index == 0) begin
        gap = cycle - last_residual_cycle - 1;
        if (pass_taken && previous_taken)
          gap_count[pass_length / 8][gap > 5 ? 6 : gap]++;
      end
      next_index++;
      if (pass_taken) begin
        sum_residual[res_index] += longint'(signed'(res_value));
        sum_square[res_index]   += longint'(signed'(res_value)) * longint'(signed'(res_value));
      end
      if (res_last) begin
        if (next_index != pass_length)
          fail($sformatf("bench error: pass %0d ended after %0d residuals", pass_number, next_index));
        pass_open = 1'b0;
        previous_taken = pass_taken;
        last_residual_cycle = cycle;
      end
    end
  endfunction

  function automatic void observe_commit();
    if (n_commit) begin
      if (window_closed)
        commits_in_readout++;
      else if (window_taken > 0) begin
        window_closed = 1'b1;
        packets_closed_by_length++;
      end
    end
  endfunction

  // sums of a closed window are final once its last taken pass has ended
  function automatic void take_snapshot();
    if (window_closed && !snapshot_ready && !(pass_open && pass_taken)) begin
      for (int n = 0; n < 1024; n++) begin
        expected_word[n] = {24'(sum_residual[n]), 40'(sum_square[n])};
      end
      model_clear();
      expected_ramps  = window_taken;
      expected_length = window_length;
      expected_size   = 2 * window_length + 2;
      snapshot_ready  = 1'b1;
      beat = 0;
    end
  endfunction

  function automatic void end_packet();
    window_closed  = 1'b0;
    snapshot_ready = 1'b0;
    window_taken   = 0;
    beat = 0;
  endfunction

  function automatic void observe_packet();
    logic [31:0] expected;
    int          index;
    string       half;
    last_beat_seen = 1'b0;
    if (avg_pkt_valid && !avg_pkt_ready && snapshot_ready)
      packet_stalls++;
    if (!(avg_pkt_valid && avg_pkt_ready))
      return;

    if (!window_closed) begin
      fail($sformatf("word 0x%08h sent with no window closed", avg_pkt_data));
      return;
    end
    if (!snapshot_ready) begin
      fail($sformatf("read-out word 0x%08h sent before the last residual of its window", avg_pkt_data));
      return;
    end

    expected = expected_beat(beat);
    index = (beat - 2) / 2;
    if (beat[0])
      half = "31:0";
    else
      half = "63:32";
    if (beat == 0 && avg_pkt_data !== expected)
      fail($sformatf("packet %0d header 0x%08h, expected 0x%08h", packets + 1, avg_pkt_data, expected));
    else if (beat == 1 && avg_pkt_data !== expected)
      fail($sformatf("packet %0d count word 0x%08h, expected 0x%08h (%0d ramps, N = %0d)", packets + 1, avg_pkt_data,
                     expected, expected_ramps, expected_length));
    else if (beat >= 2 && avg_pkt_data !== expected)
      fail($sformatf("wrong sum in packet %0d (N = %0d, %0d ramps) index %0d bits %s: 0x%08h, expected 0x%08h (sum %0d, squares %0d)",
                     packets + 1, expected_length, expected_ramps, index, half, avg_pkt_data,
                     expected, $signed(expected_word[index][63:40]), expected_word[index][39:0]));
    if (avg_pkt_last !== (beat == expected_size - 1))
      fail($sformatf("packet %0d avg_pkt_last is %b on word %0d of %0d", packets + 1, avg_pkt_last, beat + 1, expected_size));
    words++;
    beat++;

    if (avg_pkt_last === 1'b1 || beat == expected_size) begin
      packets++;
      if (packet_stalls > 0)
        packets_stalled++;
      packet_stalls = 0;
      packets_per_window[expected_ramps]++;
      packets_per_length[expected_length / 8]++;
      last_beat_seen = 1'b1;
      end_packet();
    end
  endfunction

  function automatic void model_reset();
    if (beat > 0)
      cut_packets++;
    model_clear();
    end_packet();
    since_release  = 0;
    pass_open      = 1'b0;
    pass_taken     = 1'b0;
    previous_taken = 1'b0;
    take_known     = 1'b0;
    previous_valid = 1'b0;
    packet_stalls  = 0;
    last_beat_seen = 1'b0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      cycle++;
      since_release++;
      check_outputs();
      observe_pass();
      observe_commit();
      take_snapshot();
      observe_packet();
      previous_valid = avg_pkt_valid;
      previous_ready = avg_pkt_ready;
      previous_data  = avg_pkt_data;
      previous_last  = avg_pkt_last;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && avg_pkt_valid !== 1'b0)
      fail("avg_pkt_valid is not 0 in reset");
  end

  // stimulus, driven on falling edges
  int seed = 1;
  int ready_mode = READY_HIGH;
  int stall_left = 0;
  int idle_cycles = 1000;
  int settle_cycles = 0;
  int length = 64;
  int driver_release = 0;

  function automatic int random_range(input int low, input int high);
    return low + int'({$random(seed)} % (high - low + 1));
  endfunction

  function automatic logic pick_ready();
    case (ready_mode)
      READY_HALF:   return random_range(0, 1);
      READY_MOSTLY: return random_range(0, 7) != 0;
      READY_BURSTS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (random_range(0, 15) == 0)
          stall_left = random_range(1, 40);
        return 1'b1;
      end
      default:      return 1'b1;
    endcase
  endfunction

  function automatic logic [15:0] residual(input int shape, input int index);
    case (shape)
      SHAPE_SMALL:   return 16'(random_range(-64, 63));
      SHAPE_LIMITS:  begin
        case (random_range(0, 4))
          0: return 16'h8000;
          1: return 16'h7FFF;
          2: return 16'h8001;
          3: return 16'hFFFF;
          default: return 16'h0000;
        endcase
      end
      SHAPE_EXTREMES: return index[0] ? 16'h7FFF : 16'h8000;
      default:       return 16'($random(seed));
    endcase
  endfunction

  task automatic tick();
    @(negedge clk);
    res_start = 1'b0;
    res_valid = 1'b0;
    res_last  = 1'b0;
    n_commit  = 1'b0;
    res_index = 10'($random(seed));
    res_value = 16'($random(seed));
    avg_pkt_ready = pick_ready();
    idle_cycles++;
    driver_release++;
  endtask

  // res_start goes in the current cycle, one cycle ahead of index 0
  task automatic start_pass(input int n, input int shape, input int cut);
    res_start = 1'b1;
    res_n = 11'(n);
    for (int i = 0; i < n; i++) begin
      tick();
      if (i == cut) begin
        reset_pulse();
        return;
      end
      res_valid = 1'b1;
      res_index = 10'(i);
      res_value = residual(shape, i);
      res_last  = (i == n - 1);
      idle_cycles = 0;
    end
  endtask

  // gap is the count of idle cycles after the last residual of the pass before
  task automatic pass(input int gap, input int shape);
    do
      tick();
    while (idle_cycles < gap || idle_cycles < settle_cycles);
    settle_cycles = 0;
    start_pass(length, shape, -1);
  endtask

  // asserted at a random point of a cycle, released between rising edges
  task automatic reset_pulse();
    #(PERIOD * (0.1 + 0.8 * random_range(0, 9) / 9.0));
    rst_n = 1'b0;
    repeat (random_range(2, 6))
      tick();
    tick();
    rst_n = 1'b1;
    driver_release = 1;
    idle_cycles = 1000;
  endtask

  task automatic commit_length(input int n, input int offset);
    do
      tick();
    while (idle_cycles < offset);
    n_commit = 1'b1;
    length = n;
    settle_cycles = idle_cycles + n + 4;
  endtask

  // one cycle first, so that a window closed in the current cycle is seen
  task automatic wait_readout();
    int waited = 0;
    tick();
    while (window_closed) begin
      tick();
      waited++;
      if (waited == READOUT_LIMIT) begin
        fail($sformatf("no complete read-out %0d cycles after the window of %0d ramps closed", waited, window_taken));
        return;
      end
    end
  endtask

  int small_gap = 0;

  // small gaps go in turn to passes that follow a taken pass in an open window
  function automatic int pick_gap();
    if (pass_taken && !window_closed && random_range(0, 3) != 0) begin
      small_gap = small_gap % 5 + 1;
      return small_gap;
    end
    if (random_range(0, 1) == 0)
      return random_range(6, 2 * length + 64);
    return random_range(1, 5);
  endfunction

  // each run opens with an N commit, which closes a window that holds a ramp. With vary above 0, W
  // is rewritten at random up to vary, but never between the take that closes a window and the
  // first word of its read-out, where a pass taken or not depends on its gap
  task automatic run_config(input int n, input int window, input int mode, input int count, input int shape,
                            input int vary);
    commit_length(n, random_range(1, 10));
    wait_readout();
    cfg_window = 9'(window);
    ready_mode = mode;
    for (int i = 0; i < count; i++) begin
      if (vary > 0 && random_range(0, 2) == 0 && (!window_closed || avg_pkt_valid))
        cfg_window = 9'(random_range(1, vary));
      pass(pick_gap(), shape);
    end
  endtask

  // with W = 1 the window closes at each taken pass, and the next pass starts against the last beat
  task automatic pass_against_last_beat(input int offset);
    wait_readout();
    pass(length + 8, SHAPE_RANDOM);
    do
      tick();
    while (!(avg_pkt_valid && avg_pkt_last));
    avg_pkt_ready = 1'b1;
    repeat (offset)
      tick();
    start_pass(length, SHAPE_RANDOM, -1);
  endtask

  task automatic commit_in_readout();
    wait_readout();
    pass(length + 8, SHAPE_RANDOM);
    do
      tick();
    while (!(window_closed && beat > 4));
    n_commit = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cfg_window = 9'd1;
    repeat (4)
      tick();
    rst_n = 1'b1;
    driver_release = 1;

    // passes during the clear after power-up, and at its last cycle
    length = 64;
    while (driver_release < 300)
      tick();
    start_pass(64, SHAPE_RANDOM, -1);
    while (driver_release < CLEAR_CYCLES)
      tick();
    start_pass(64, SHAPE_RANDOM, -1);
    for (int i = 0; i < 6; i++)
      pass(random_range(1, 5), SHAPE_RANDOM);

    // reset in mid-pass with a window open, then a pass one cycle after the clear
    wait_readout();
    cfg_window = 9'd3;
    pass(3, SHAPE_RANDOM);
    tick();
    start_pass(64, SHAPE_RANDOM, 20);
    while (driver_release < CLEAR_CYCLES + 1)
      tick();
    start_pass(64, SHAPE_RANDOM, -1);
    pass(1, SHAPE_RANDOM);
    pass(2, SHAPE_RANDOM);

    // reset in mid read-out
    wait_readout();
    cfg_window = 9'd2;
    pass(200, SHAPE_RANDOM);
    pass(1, SHAPE_RANDOM);
    do
      tick();
    while (!(window_closed && beat > 10));
    reset_pulse();
    settle_cycles = CLEAR_CYCLES + 10;
    pass(1, SHAPE_RANDOM);
    pass(1, SHAPE_RANDOM);
    pass(4, SHAPE_RANDOM);

    // N = 64 at small W, with every ready pattern
    run_config(64, 1, READY_HIGH, 30, SHAPE_RANDOM, 0);
    run_config(64, 2, READY_HIGH, 40, SHAPE_RANDOM, 0);
    run_config(64, 3, READY_HIGH, 40, SHAPE_LIMITS, 0);
    run_config(64, 1, READY_HALF, 30, SHAPE_RANDOM, 0);
    run_config(64, 2, READY_BURSTS, 40, SHAPE_RANDOM, 0);
    run_config(64, 3, READY_MOSTLY, 40, SHAPE_SMALL, 0);
    run_config(64, 2, READY_HALF, 40, SHAPE_RANDOM, 0);
    run_config(64, 16, READY_BURSTS, 80, SHAPE_RANDOM, 0);

    // other lengths
    run_config(1024, 2, READY_HIGH, 10, SHAPE_RANDOM, 0);
    run_config(72, 2, READY_HALF, 40, SHAPE_RANDOM, 0);
    run_config(72, 3, READY_HIGH, 40, SHAPE_RANDOM, 0);
    run_config(1024, 4, READY_BURSTS, 12, SHAPE_RANDOM, 0);
    run_config(136, 1, READY_MOSTLY, 24, SHAPE_RANDOM, 0);
    run_config(136, 3, READY_BURSTS, 40, SHAPE_RANDOM, 0);
    run_config(520, 2, READY_MOSTLY, 10, SHAPE_RANDOM, 0);
    run_config(520, 6, READY_HIGH, 12, SHAPE_LIMITS, 0);
    run_config(64, 3, READY_HALF, 30, SHAPE_RANDOM, 0);

    // W rewritten while a window is open
    run_config(64, 3, READY_HALF, 80, SHAPE_RANDOM, 6);
    run_config(136, 2, READY_HIGH, 30, SHAPE_SMALL, 4);

    // largest window at full scale, which needs every bit of both fields
    run_config(64, 256, READY_BURSTS, 262, SHAPE_EXTREMES, 0);

    // passes against the end of a read-out, and a new N during one
    run_config(64, 1, READY_HIGH, 0, SHAPE_RANDOM, 0);
    for (int offset = 0; offset < 3; offset++)
      pass_against_last_beat(offset);
    ready_mode = READY_HALF;
    for (int offset = 0; offset < 3; offset++)
      pass_against_last_beat(offset);
    commit_in_readout();
    pass(random_range(1, 5), SHAPE_RANDOM);
    pass(random_range(1, 5), SHAPE_RANDOM);

    // close the last window and drain
    commit_length(length, 3);
    wait_readout();
    ready_mode = READY_HIGH;
    repeat (200)
      tick();
    if (avg_pkt_valid !== 1'b0)
      fail("avg_pkt_valid is high with no window closed");
    finish_run();
  end

  task automatic finish_run();
    string gaps;
    string windows;
    int    missing;
    missing = 0;
    gaps = "";
    windows = "";
    for (int n = 8; n <= 128; n++) begin
      if (packets_per_length[n] == 0)
        continue;
      gaps = {gaps, $sformatf(" N=%0d:", 8 * n)};
      for (int g = 1; g <= 6; g++) begin
        gaps = {gaps, $sformatf(" %0d", gap_count[n][g])};
        if (g <= 5 && gap_count[n][g] == 0) begin
          $display("FAIL averager: no two taken passes of N = %0d with a gap of %0d cycles", 8 * n, g);
          missing++;
        end
      end
    end
    for (int w = 1; w <= 256; w++)
      if (packets_per_window[w] > 0)
        windows = {windows, $sformatf(" %0dx%0d", packets_per_window[w], w)};
    $display("averager: taken passes after a taken pass, by gap of 1, 2, 3, 4, 5 and more cycles:%s", gaps);
    $display("averager: packets by ramps averaged:%s", windows);
    $display("averager: %0d passes, %0d taken, %0d in the clear (%0d at its last cycle, %0d just after), %0d in a read-out (%0d at its last beat, %0d just after)",
             passes, passes_taken, passes_in_clear, passes_at_clear_end, passes_after_clear_end, passes_in_readout,
             passes_at_last_beat, passes_after_last_beat);
    $display("averager: %0d packets, %0d with stalls, %0d closed by a new N, %0d by a W at or below the ramps taken, %0d cut by reset, %0d new N during a read-out",
             packets, packets_stalled, packets_closed_by_length, packets_closed_by_window, cut_packets, commits_in_readout);

    if (packets_per_window[1] == 0 || packets_per_window[2] == 0 || packets_per_window[3] == 0
        || packets_per_window[16] == 0 || packets_per_window[256] == 0) begin
      $display("FAIL averager: no packet of 1, 2, 3, 16 or 256 ramps");
      missing++;
    end
    if (passes_in_clear == 0 || passes_at_clear_end == 0 || passes_after_clear_end == 0 || passes_in_readout == 0
        || passes_at_last_beat == 0 || passes_after_last_beat == 0 || packets_stalled == 0
        || packets_closed_by_length == 0 || packets_closed_by_window == 0 || commits_in_readout == 0 || cut_packets == 0) begin
      $display("FAIL averager: a directed case was not reached");
      missing++;
    end
    if (failures > REPORT_LIMIT)
      $display("FAIL averager: %0d mismatches in all, the first %0d shown", failures, REPORT_LIMIT);
    if (failures == 0 && missing == 0)
      $display("PASS averager: %0d packets and %0d words compared, %0d passes (%0d taken), avg_take checked on each",
               packets, words, passes, passes_taken);
    $finish;
  endtask

  initial begin
    #(PERIOD * 3000000);
    $display("FAIL averager: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
