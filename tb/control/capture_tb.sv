`timescale 1ps/1ps

module capture_tb;

  localparam longint CORE_PERIOD = 1176;
  localparam longint AHB_PERIOD = 2000;
  localparam longint AHB_OFFSET = 317;
  localparam int CORE_RESET_CYCLES = 8;

  // protocol steps, in core_clk cycles from cycle 0 or from cycle F
  localparam int SCAN_PERIOD = 4;
  localparam int PHASE_CLOSE_FIRST = 3;
  localparam int PHASE_CLOSE_LAST = 6;
  localparam int ENABLE_FALL = 10;
  localparam int SELECT_CORE = 11;
  localparam int CORE_SELECTED = 19;
  localparam int LAUNCH = 20;
  localparam int CAPTURE = 21;
  localparam int FABRIC_PULSE = 24;
  localparam int CAPTURE_DONE = 28;
  localparam int SELECT_PHASE = 2;
  localparam int ENABLE_RISE = 6;
  localparam int PHASE_SELECTED = 9;
  localparam int PHASE_OPEN_FIRST = 11;
  localparam int PHASE_OPEN_LAST = 14;
  localparam int SHIFT_START = 12;

  // entry, exit and scan enable hold
  localparam int ENTRY_PULSES = 4;
  localparam int ENTRY_EDGE = 3;
  localparam int EXIT_CYCLES = 9;
  localparam int HOLD_RISE = 6;
  localparam int HOLD_FALL = 5;

  localparam int FUNC_CYCLES = 24;
  localparam int CLOCKS = 6;
  localparam int FABRIC = 5;
  localparam int CORE_CLOCK = 6;
  localparam int AHB_CLOCK = 7;
  localparam int WATCHDOG_CYCLES = 20000;

  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic top_clk;
  logic [3:0] pair_clk;
  logic fabric_clk;
  logic [3:0] pair_scan_en;
  logic top_scan_en;
  logic scan_clk;

  ufd_test_control dut (
    .core_clk(core_clk),
    .ahb_clk(ahb_clk),
    .core_rst_n_raw(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .top_clk(top_clk),
    .pair_clk(pair_clk),
    .fabric_clk(fabric_clk),
    .pair_scan_en(pair_scan_en),
    .top_scan_en(top_scan_en),
    .scan_clk(scan_clk)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(AHB_OFFSET);
    forever #(AHB_PERIOD / 2) ahb_clk = ~ahb_clk;
  end

  int errors = 0;
  int captures = 0;
  int exits = 0;
  int high_exits = 0;
  int high_entries = 0;
  bit exit_high = 1'b0;
  longint exit_rest = 0;
  bit armed = 1'b0;

  function automatic void fail(string message);
    if (errors < 40) $display("%0t ps: %s", $time, message);
    errors++;
  endfunction

  function automatic string clock_name(int clock);
    case (clock)
      0: return "top_clk";
      FABRIC: return "fabric_clk";
      CORE_CLOCK: return "core_clk";
      AHB_CLOCK: return "ahb_clk";
      default: return $sformatf("pair_clk[%0d]", clock - 1);
    endcase
  endfunction

  function automatic string enable_name(int enable);
    return enable == 0 ? "top_scan_en" : $sformatf("pair_scan_en[%0d]", enable - 1);
  endfunction

  function automatic string cycle_list(longint times[$], longint origin);
    string text = "";
    foreach (times[i]) text = {text, $sformatf(" %0.1f", real'(times[i] - origin) / real'(CORE_PERIOD))};
    return times.size() == 0 ? " none" : text;
  endfunction

  function automatic bit same_times(longint actual[$], longint expected[$]);
    if (actual.size() != expected.size()) return 1'b0;
    foreach (actual[i]) if (actual[i] != expected[i]) return 1'b0;
    return 1'b1;
  endfunction

  // edges of every clock output and of both reference clocks
  logic [7:0] observed;
  longint rises[8][$];
  longint falls[8][$];

  assign observed = {ahb_clk, core_clk, fabric_clk, pair_clk, top_clk};

  for (genvar c = 0; c < 8; c++) begin : g_edges
    always @(posedge observed[c]) begin
      if (c < CLOCKS && armed && falls[c].size() != 0 && $time - falls[c][$] < CORE_PERIOD / 2)
        fail($sformatf("%s low for only %0d ps", clock_name(c), $time - falls[c][$]));
      rises[c].push_back($time);
    end

    always @(negedge observed[c]) begin
      if (c < CLOCKS && armed && rises[c].size() != 0 && $time - rises[c][$] < CORE_PERIOD / 2)
        fail($sformatf("%s high for only %0d ps", clock_name(c), $time - rises[c][$]));
      falls[c].push_back($time);
    end
  end

  function automatic void edges_between(int clock, longint from, longint to, output longint found[$]);
    found = {};
    foreach (rises[clock][i])
      if (rises[clock][i] >= from && rises[clock][i] < to) found.push_back(rises[clock][i]);
  endfunction

  function automatic longint fall_after(int clock, longint time_rise);
    foreach (falls[clock][i])
      if (falls[clock][i] > time_rise) return falls[clock][i];
    return -1;
  endfunction

  // rising edges in [from, to) against those of a list, and the width of each pulse
  function automatic void expect_rises(string label, int clock, longint from, longint to,
                                       longint listed[$], longint listed_widths[$], longint origin);
    longint actual[$];
    longint expected[$];
    longint widths[$];
    foreach (listed[i]) begin
      if (listed[i] >= from && listed[i] < to) begin
        expected.push_back(listed[i]);
        widths.push_back(listed_widths[i]);
      end
    end
    edges_between(clock, from, to, actual);
    if (!same_times(actual, expected)) begin
      fail($sformatf("%s: %s rose at cycles%s, expected%s", label, clock_name(clock),
                     cycle_list(actual, origin), cycle_list(expected, origin)));
      return;
    end
    foreach (actual[i]) begin
      longint fall = fall_after(clock, actual[i]);
      if (fall >= 0 && fall - actual[i] != widths[i])
        fail($sformatf("%s: %s pulse at cycle %0.1f high for %0d ps, expected %0d", label, clock_name(clock),
                       real'(actual[i] - origin) / real'(CORE_PERIOD), fall - actual[i], widths[i]));
    end
  endfunction

  // scan enables, with their hold around every edge of the clocks that they serve
  logic [4:0] enables;
  longint enable_changes[5][$];
  longint closest_rise = 64'h7fff_ffff_ffff_ffff;
  longint closest_fall = 64'h7fff_ffff_ffff_ffff;

  assign enables = {pair_scan_en, top_scan_en};

  function automatic bit serves(int enable, int clock);
    return clock == enable || (enable == 0 && clock == FABRIC);
  endfunction

  function automatic void check_hold(int enable, int clock, longint distance, bit rising);
    if (rising) begin
      if (distance < closest_rise) closest_rise = distance;
      if (distance < HOLD_RISE * CORE_PERIOD)
        fail($sformatf("%s changed %0.2f core cycles from a rising edge of %s", enable_name(enable),
                       real'(distance) / real'(CORE_PERIOD), clock_name(clock)));
    end else begin
      if (distance < closest_fall) closest_fall = distance;
      if (distance < HOLD_FALL * CORE_PERIOD)
        fail($sformatf("%s changed %0.2f core cycles from a falling edge of %s", enable_name(enable),
                       real'(distance) / real'(CORE_PERIOD), clock_name(clock)));
    end
  endfunction

  // the scan enables fall with test_mode, so only changes in test mode are held
  for (genvar e = 0; e < 5; e++) begin : g_enables
    always @(enables[e]) begin
      enable_changes[e].push_back($time);
      if (armed && test_mode) begin
        for (int c = 0; c < CLOCKS; c++) begin
          if (serves(e, c) && rises[c].size() != 0) check_hold(e, c, $time - rises[c][$], 1'b1);
          if (serves(e, c) && falls[c].size() != 0) check_hold(e, c, $time - falls[c][$], 1'b0);
        end
      end
    end
  end

  for (genvar c = 0; c < CLOCKS; c++) begin : g_hold
    localparam int E = c == FABRIC ? 0 : c;

    always @(posedge observed[c])
      if (armed && test_mode && enable_changes[E].size() != 0)
        check_hold(E, c, $time - enable_changes[E][$], 1'b1);

    always @(negedge observed[c])
      if (armed && test_mode && enable_changes[E].size() != 0)
        check_hold(E, c, $time - enable_changes[E][$], 1'b0);
  end

  function automatic void expect_changes(string label, int enable, longint from, longint to,
                                         longint expected[$], longint origin);
    longint actual[$];
    foreach (enable_changes[enable][i])
      if (enable_changes[enable][i] >= from && enable_changes[enable][i] < to)
        actual.push_back(enable_changes[enable][i]);
    if (!same_times(actual, expected))
      fail($sformatf("%s: %s changed at cycles%s, expected%s", label, enable_name(enable),
                     cycle_list(actual, origin), cycle_list(expected, origin)));
  endfunction

  // mux selects and phase gates
  longint select_changes[$];
  longint phase_closes[4][$];
  longint phase_opens[4][$];

  always @(dut.select_phase) select_changes.push_back($time);

  for (genvar k = 0; k < 4; k++) begin : g_phase_gates
    always @(posedge dut.phase_run[k]) phase_opens[k].push_back($time);
    always @(negedge dut.phase_run[k]) phase_closes[k].push_back($time);
  end

  function automatic void expect_selects(string label, longint from, longint to, longint expected[$], longint origin);
    longint actual[$];
    foreach (select_changes[i])
      if (select_changes[i] >= from && select_changes[i] < to) actual.push_back(select_changes[i]);
    if (!same_times(actual, expected))
      fail($sformatf("%s: mux select changed at cycles%s, expected%s", label,
                     cycle_list(actual, origin), cycle_list(expected, origin)));
  endfunction

  function automatic void expect_gates(string label, bit opening, longint from, longint to,
                                       longint first, longint last, longint origin);
    for (int k = 0; k < 4; k++) begin
      longint actual[$];
      if (opening) begin
        foreach (phase_opens[k][i]) if (phase_opens[k][i] >= from && phase_opens[k][i] < to) actual.push_back(phase_opens[k][i]);
      end else begin
        foreach (phase_closes[k][i]) if (phase_closes[k][i] >= from && phase_closes[k][i] < to) actual.push_back(phase_closes[k][i]);
      end
      if (actual.size() != 1 || actual[0] < first || actual[0] > last)
        fail($sformatf("%s: phase gate %0d %s at cycles%s, expected one between %0.1f and %0.1f", label, k,
                       opening ? "opened" : "closed", cycle_list(actual, origin),
                       real'(first - origin) / real'(CORE_PERIOD), real'(last - origin) / real'(CORE_PERIOD)));
    end
  endfunction

  // every mux of the top and the pairs on one branch, sampled just after a core edge
  logic [4:0] func_on;
  logic [4:0] test_on;

  for (genvar k = 0; k < 5; k++) begin : g_mux_state
    assign func_on[k] = dut.g_core_mux[k].u_mux.func_on;
    assign test_on[k] = dut.g_core_mux[k].u_mux.test_on;
  end

  task automatic expect_branch(string label, longint at, bit phase, longint origin);
    fork
      begin
        #(at + 1 - $time);
        if (func_on != {5{!phase}} || test_on != {5{phase}})
          fail($sformatf("%s: at cycle %0.1f the muxes have func_on %b and test_on %b, expected all on %s", label,
                         real'(at - origin) / real'(CORE_PERIOD), func_on, test_on, phase ? "the phase" : "core_clk"));
        if (!dut.u_fabric_mux.test_on)
          fail($sformatf("%s: fabric mux left its phase", label));
      end
    join_none
  endtask

  // scan_clk free running in test mode and low outside it
  longint scan_rises[$];
  longint scan_rise_last = -1;
  longint entered = -1;

  // an edge together with test_mode comes from a divider stopped with
  // shift_ph0 high, and it registers no scan_en
  always @(posedge scan_clk) begin
    scan_rises.push_back($time);
    if ($time == entered) begin
      fail("scan_clk rose together with test_mode");
    end else begin
      if (armed && scan_rise_last >= 0 && $time - scan_rise_last != SCAN_PERIOD * CORE_PERIOD)
        fail($sformatf("scan_clk period %0d ps", $time - scan_rise_last));
      scan_rise_last = $time;
    end
  end

  always @(negedge core_clk)
    if (armed && !test_mode && scan_clk) fail("scan_clk high with test_mode low");

  // tester
  longint shift_first;
  longint shift_high;

  function automatic longint cycles(int count);
    return longint'(count) * CORE_PERIOD;
  endfunction

  task automatic wait_until(longint at);
    if (at > $time) #(at - $time);
  endtask

  task automatic expect_func(string label, longint from);
    longint core_edges[$];
    longint ahb_edges[$];
    longint core_widths[$];
    longint ahb_widths[$];
    longint none[$];
    wait_until(from + cycles(FUNC_CYCLES) + 1);
    edges_between(CORE_CLOCK, from, from + cycles(FUNC_CYCLES), core_edges);
    edges_between(AHB_CLOCK, from, from + cycles(FUNC_CYCLES), ahb_edges);
    foreach (core_edges[i]) core_widths.push_back(CORE_PERIOD / 2);
    foreach (ahb_edges[i]) ahb_widths.push_back(AHB_PERIOD / 2);
    for (int c = 0; c < FABRIC; c++)
      expect_rises(label, c, from, from + cycles(FUNC_CYCLES), core_edges, core_widths, from);
    expect_rises(label, FABRIC, from, from + cycles(FUNC_CYCLES), ahb_edges, ahb_widths, from);
    for (int e = 0; e < 5; e++) begin
      if (enables[e]) fail($sformatf("%s: %s high in func", label, enable_name(e)));
      expect_changes(label, e, from, from + cycles(FUNC_CYCLES), none, from);
    end
  endtask

  // shift edges from shift_first up to and including the edge at last
  function automatic void shift_edges(int clock, longint last, ref longint expected[$], ref longint widths[$]);
    longint offset = clock == 0 || clock == FABRIC ? 0 : cycles(clock - 1);
    for (longint t = shift_first; t <= last; t += cycles(SCAN_PERIOD)) begin
      expected.push_back(t + offset);
      widths.push_back(cycles(SCAN_PERIOD / 2));
    end
  endfunction

  // first shift edges after cycle F
  function automatic void first_shift(int clock, longint high, ref longint expected[$], ref longint widths[$]);
    longint offset = clock == 0 || clock == FABRIC ? 0 : cycles(clock - 1);
    expected.push_back(high + cycles(SHIFT_START) + offset);
    widths.push_back(cycles(SCAN_PERIOD / 2));
  endfunction

  function automatic void expect_start(string label, longint from, longint high);
    expect_selects(label, from, high + cycles(SHIFT_START + SCAN_PERIOD), {high + cycles(SELECT_PHASE)}, high);
    expect_gates(label, 1'b1, from, high + cycles(SHIFT_START + SCAN_PERIOD),
                 high + cycles(PHASE_OPEN_FIRST), high + cycles(PHASE_OPEN_LAST), high);
    for (int e = 0; e < 5; e++)
      expect_changes(label, e, from, high + cycles(SHIFT_START + SCAN_PERIOD), {high + cycles(ENABLE_RISE)}, high);
  endfunction

  // test_mode rises with scan_en low, and scan_en rises after a number of scan_clk edges (none: together)
  task automatic enter(string label, int wait_edges);
    longint window_end;
    longint entry_scan[$];
    longint expected_scan[$];
    @(negedge core_clk);
    entered = $time;
    scan_rise_last = -1;
    test_mode = 1'b1;
    scan_en = wait_edges == 0;
    repeat (wait_edges) @(posedge scan_clk);
    if (wait_edges != 0) begin
      @(negedge scan_clk);
      scan_en = 1'b1;
    end
    @(posedge scan_clk);
    shift_high = $time;
    expect_branch(label, shift_high + cycles(PHASE_SELECTED), 1'b1, shift_high);
    window_end = shift_high + cycles(SHIFT_START + SCAN_PERIOD);
    wait_until(window_end + 1);

    // the first scan_clk edge comes on the third core_clk edge after test_mode, and every edge registers scan_en
    foreach (scan_rises[i])
      if (scan_rises[i] >= entered && scan_rises[i] <= shift_high) entry_scan.push_back(scan_rises[i]);
    for (int i = 0; i <= wait_edges; i++)
      expected_scan.push_back(entered + cycles(ENTRY_EDGE) - CORE_PERIOD / 2 + cycles(SCAN_PERIOD * i));
    if (!same_times(entry_scan, expected_scan))
      fail($sformatf("%s: scan_clk rose at cycles%s after test_mode, expected%s", label,
                     cycle_list(entry_scan, entered), cycle_list(expected_scan, entered)));
    if (exit_high) high_entries++;

    for (int c = 0; c < CLOCKS; c++) begin
      longint entry_edges[$];
      longint expected[$];
      longint widths[$];
      edges_between(c, entered, shift_high + cycles(SHIFT_START), entry_edges);
      if (c != FABRIC && entry_edges.size() > ENTRY_PULSES)
        fail($sformatf("%s: %s gave %0d pulses after test_mode rose, at most %0d expected", label,
                       clock_name(c), entry_edges.size(), ENTRY_PULSES));
      if (c == FABRIC && entry_edges.size() != 0 && entry_edges[$] >= shift_high)
        fail($sformatf("%s: fabric_clk still rose at F + %0.1f", label,
                       real'(entry_edges[$] - shift_high) / real'(CORE_PERIOD)));
      first_shift(c, shift_high, expected, widths);
      expect_rises(label, c, shift_high + cycles(SHIFT_START), window_end, expected, widths, shift_high);
    end
    expect_start(label, entered, shift_high);
    shift_first = shift_high + cycles(SHIFT_START);
    $display("%s: scan_en registered high at scan_clk edge %0d, %0.1f core cycles after test_mode rose%s, first shift edge at F + %0d",
             label, entry_scan.size(), real'(shift_high - entered) / real'(CORE_PERIOD),
             exit_high ? string'(" (last exit with shift_ph0 high)") : string'(""), SHIFT_START);
  endtask

  task automatic shift(int edges);
    repeat (edges) @(posedge scan_clk);
  endtask

  // scan_en low for a number of scan_clk edges, then the return to shift
  task automatic capture(int low_edges);
    string label;
    longint start;
    longint window_end;
    int pulses[CLOCKS];
    captures++;
    label = $sformatf("capture %0d", captures);

    @(negedge scan_clk);
    scan_en = 1'b0;
    @(posedge scan_clk);
    start = $time;
    expect_branch(label, start + cycles(CORE_SELECTED), 1'b0, start);
    repeat (low_edges - 1) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_en = 1'b1;
    do @(posedge scan_clk); while ($time < start + cycles(CAPTURE_DONE));
    shift_high = $time;
    expect_branch(label, shift_high + cycles(PHASE_SELECTED), 1'b1, shift_high);
    window_end = shift_high + cycles(SHIFT_START + SCAN_PERIOD);
    wait_until(window_end + 1);

    // pulses from the last shift edge to the first one after the capture
    for (int c = 0; c < CLOCKS; c++) begin
      longint expected[$];
      longint widths[$];
      longint found[$];
      capture_edges(c, start, expected, widths);
      first_shift(c, shift_high, expected, widths);
      expect_rises($sformatf("%s, shift", label), c, shift_first, start, expected, widths, start);
      expect_rises(label, c, start, window_end, expected, widths, start);

      edges_between(c, start + cycles(SCAN_PERIOD), shift_high + cycles(SHIFT_START), found);
      pulses[c] = found.size();
    end

    expect_selects(label, shift_first, shift_high, {start + cycles(SELECT_CORE)}, start);
    expect_gates(label, 1'b0, shift_first + 1, shift_high,
                 start + cycles(PHASE_CLOSE_FIRST), start + cycles(PHASE_CLOSE_LAST), start);
    for (int e = 0; e < 5; e++)
      expect_changes(label, e, shift_first, shift_high, {start + cycles(ENABLE_FALL)}, start);
    expect_start(label, shift_high, shift_high);

    $display("%s: scan_en low at %0d scan_clk edge%s, F = %0d, capture pulses top_clk %0d, pair_clk %0d %0d %0d %0d, fabric_clk %0d, first shift edge at cycle %0d",
             label, low_edges, low_edges == 1 ? string'("") : string'("s"), (shift_high - start) / CORE_PERIOD,
             pulses[0], pulses[1], pulses[2], pulses[3], pulses[4], pulses[FABRIC], (shift_high - start) / CORE_PERIOD + SHIFT_START);
    shift_first = shift_high + cycles(SHIFT_START);
  endtask

  // expected edges from shift_first through a capture that starts at start
  function automatic void capture_edges(int clock, longint start, ref longint expected[$], ref longint widths[$]);
    shift_edges(clock, start, expected, widths);
    if (clock == FABRIC) begin
      expected.push_back(start + cycles(FABRIC_PULSE));
      widths.push_back(cycles(SCAN_PERIOD / 2));
    end else begin
      expected.push_back(start + cycles(LAUNCH));
      expected.push_back(start + cycles(CAPTURE));
      widths.push_back(CORE_PERIOD / 2);
      widths.push_back(CORE_PERIOD / 2);
    end
  endfunction

  // test_mode falls in shift a number of core cycles after a scan_clk edge,
  // or that many cycles after the controller has started to wait in capture
  task automatic leave(string label, int offset, bit in_capture);
    longint left;
    longint start;
    if (in_capture) begin
      @(negedge scan_clk);
      scan_en = 1'b0;
      @(posedge scan_clk);
      start = $time;
      wait_until(start + cycles(CAPTURE_DONE + offset) + CORE_PERIOD / 2);
    end else begin
      @(posedge scan_clk);
      repeat (offset) @(posedge core_clk);
      @(negedge core_clk);
    end
    left = $time;
    exits++;
    test_mode = 1'b0;
    scan_en = 1'b0;

    // the phase at which the muxes alone would stop the divider, and the time it takes to reach its reset state
    exit_rest = -1;
    fork
      begin
        do @(negedge core_clk);
        while ((dut.test_mode_seen || dut.core_test_active != 0 || dut.fabric_test_active)
               && $time < left + cycles(FUNC_CYCLES));
        exit_high = dut.shift_phase[0];
        if (exit_high) high_exits++;
        while (dut.divider != 2'b00 && $time < left + cycles(FUNC_CYCLES)) @(negedge core_clk);
        if (dut.divider == 2'b00) exit_rest = $time - left;
      end
    join_none

    for (int c = 0; c < CLOCKS; c++) begin
      longint expected[$];
      longint widths[$];
      if (in_capture) begin
        capture_edges(c, start, expected, widths);
      end else begin
        shift_edges(c, left, expected, widths);
        while (expected.size() != 0 && expected[$] >= left) begin
          void'(expected.pop_back());
          void'(widths.pop_back());
        end
      end
      expect_rises(label, c, shift_first, left, expected, widths, in_capture ? start : left);
    end
    for (int e = 0; e < 5; e++) begin
      longint expected[$];
      if (in_capture) expected.push_back(start + cycles(ENABLE_FALL));
      expect_changes(label, e, shift_first, left, expected, in_capture ? start : left);
    end

    #1;
    if (enables != 5'd0) fail($sformatf("%s: scan enables %b after test_mode fell", label, enables));
    expect_func($sformatf("%s, func", label), left + cycles(EXIT_CYCLES));
    if (exit_rest < 0 || exit_rest > cycles(EXIT_CYCLES))
      fail($sformatf("%s: divider not back in its reset state %0d core cycles after test_mode fell", label, EXIT_CYCLES));
    $display("%s: test_mode fell %0d.5 core cycles after %s, every clock on core_clk or ahb_hclk from %0d core cycles on, divider reset after %0.1f, shift_ph0 %s as the last mux left its phase",
             label, offset, in_capture ? string'("cycle 28 of a capture") : string'("a shift edge"), EXIT_CYCLES,
             real'(exit_rest) / real'(CORE_PERIOD), exit_high ? string'("high") : string'("low"));
  endtask

  initial begin
    fork
      begin
        #(cycles(WATCHDOG_CYCLES));
        fail("watchdog: the run did not end");
        $display("CAPTURE CHECK FAIL: %0d errors", errors);
        $fatal(1, "capture check failed");
      end
    join_none

    // power-up
    #1 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    armed = 1'b1;
    expect_func("power-up", $time);

    // scan_en together with test_mode, four captures, exit in shift
    enter("entry 1", 0);
    shift(12);
    capture(1);
    shift(9);
    capture(7);
    shift(5);
    capture(8);
    shift(20);
    capture(13);
    shift(6);
    leave("exit 1", 0, 1'b0);

    // scan_en after test_mode, exits at the other phases
    for (int offset = 1; offset < 4; offset++) begin
      enter($sformatf("entry %0d", offset + 1), offset + 2);
      shift(8);
      capture(1);
      shift(4);
      leave($sformatf("exit %0d", offset + 1), offset, 1'b0);
    end

    // exit while the controller waits in capture
    enter("entry 5", 3);
    shift(10);
    capture(2);
    shift(7);
    leave("exit 5", 3, 1'b1);

    if (high_entries == 0)
      fail("no entry followed an exit at which the last mux left its phase with shift_ph0 high");

    if (errors == 0) begin
      $display("CAPTURE CHECK PASS: %0d captures and %0d test-mode exits (%0d of them with shift_ph0 high as the last mux left its phase, %0d followed by an entry), every entry's scan_clk edges on the protocol's cycles from test_mode, each capture with exactly 2 core_clk pulses on top_clk and every pair_clk on the same edges and 1 shift_ph0 pulse on fabric_clk; scan enables at least %0.1f core cycles from a rising and %0.1f from a falling edge",
               captures, exits, high_exits, high_entries, real'(closest_rise) / real'(CORE_PERIOD), real'(closest_fall) / real'(CORE_PERIOD));
    end else begin
      $display("CAPTURE CHECK FAIL: %0d errors", errors);
      $fatal(1, "capture check failed");
    end
    $finish;
  end

endmodule
