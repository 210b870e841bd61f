`timescale 1ns/1ps

module ufd_pool_tb;

  import ufd_bench_pkg::*;

  // clocks
  real core_period = 1.176;
  real ahb_period = 2.0;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  longint core_cycle = 0;

  // pool ports
  logic core_rst_n = 1'b1;
  logic syn_valid = 1'b0;
  logic syn_ready;
  logic [63:0] syn_data = '0;
  logic frm_req_valid = 1'b0;
  logic frm_req_ready;
  logic [5:0] frm_req_row = '0;
  logic frm_rsp_valid;
  logic [63:0] frm_rsp_data;
  logic ahb_hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PINS-1:0] scan_in = '0;
  logic [SCAN_PINS-1:0] scan_out;
  logic scan_clk;

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int monitor_errors;
  longint watchdog_limit = 50000;
  logic [63:0] random_state;
  int window_rounds = 5;
  bit bench_armed = 1'b0;
  longint core_release_cycle = 0;

  // loops over patches and rows take their bounds from variables, because unrolled they make the bench
  // take minutes to compile
  int patch_count = PATCHES;
  int row_count = FRAME_ROWS;

  // case data
  check_table_t check_masks;
  logic [79:0] case_rounds [ROUND_CAPACITY];
  logic [63:0] case_frames [FRAME_ROWS];
  logic [31:0] case_config [36];
  int case_words;
  logic [63:0] expected_frames [FRAME_ROWS];
  int expected_jobs;

  // traffic
  logic [79:0] schedule [$];
  int schedule_next;
  bit traffic_stop = 1'b0;
  bit traffic_busy = 1'b0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  int words_accepted = 0;

  // frame port
  typedef struct packed {
    logic [63:0] cycle;
    logic [5:0]  row;
  } frame_request_t;

  frame_request_t frm_pending [$];
  logic [5:0] frm_result_rows [$];
  logic [63:0] frm_result_data [$];
  logic [63:0] frame_values [FRAME_ROWS];
  bit frm_track = 1'b0;
  bit reads_stop = 1'b0;
  bit reads_busy = 1'b0;
  int reads = 0;
  bit scan_toggling = 1'b0;
  bit id_watch = 1'b0;
  bit id_seen = 1'b0;
  logic [63:0] progress_values [16][8];
  int progress_level [16];
  int progress_windows;
  int progress_steps;

  // ahb
  typedef struct packed {
    logic        ready;
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  logic [31:0] ahb_responses [$];

  ufd_pool dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .syn_valid     (syn_valid),
    .syn_ready     (syn_ready),
    .syn_data      (syn_data),
    .frm_req_valid (frm_req_valid),
    .frm_req_ready (frm_req_ready),
    .frm_req_row   (frm_req_row),
    .frm_rsp_valid (frm_rsp_valid),
    .frm_rsp_data  (frm_rsp_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_clk      (scan_clk)
  );

  ufd_port_monitor monitor (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .syn_ready     (syn_ready),
    .frm_req_valid (frm_req_valid),
    .frm_req_ready (frm_req_ready),
    .frm_rsp_valid (frm_rsp_valid),
    .frm_rsp_data  (frm_rsp_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_out      (scan_out),
    .scan_clk      (scan_clk),
    .errors        (monitor_errors)
  );

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the fabric clock starts 0.437 ns late so that its edges drift across the core clock
  initial begin
    #0.437;
    forever begin
      #(ahb_period / 2.0);
      ahb_hclk = ~ahb_hclk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (core_cycle == watchdog_limit) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, core_cycle);
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + monitor_errors;
    $display("%s: %0d core cycles, %0d errors", test_name, core_cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ahb_cycles(int count);
    repeat (count) @(negedge ahb_hclk);
  endtask

  // ahb-lite master
  function automatic ahb_request_t ahb_transfer(logic write, logic [11:0] address, logic [31:0] wdata,
                                                logic [2:0] size = 3'd2);
    return {1'b1, 1'b1, TRANS_NONSEQ, write, size, address, wdata};
  endfunction

  // address and data phases overlap, one transfer a cycle; at_once drives the first address phase in the current cycle
  task automatic ahb_execute(bit at_once = 1'b0);
    int count;
    count = ahb_requests.size();
    ahb_responses.delete();
    for (int i = 0; i <= count; i++) begin
      if (i > 0 || !at_once)
        @(negedge ahb_hclk);

      if (i > 0) begin
        ahb_hwdata = ahb_requests[i-1].wdata;
        ahb_responses.push_back(ahb_hrdata);
      end

      if (i < count) begin
        ahb_hready = ahb_requests[i].ready;
        ahb_hsel = ahb_requests[i].select;
        ahb_htrans = ahb_requests[i].trans;
        ahb_hwrite = ahb_requests[i].write;
        ahb_hsize = ahb_requests[i].size;
        ahb_haddr = ahb_requests[i].address;
      end else begin
        ahb_hready = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_haddr = '0;
      end
    end
    ahb_requests.delete();
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_requests.push_back(ahb_transfer(1'b1, address, data));
    ahb_execute();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_requests.push_back(ahb_transfer(1'b0, address, '0));
    ahb_execute();
    data = ahb_responses[0];
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", label, address, value, expected));
  endtask

  function automatic void expect_response(int index, logic [31:0] expected, string label);
    if (index >= ahb_responses.size())
      fail($sformatf("%s: no response %0d", label, index));
    else if (ahb_responses[index] !== expected)
      fail($sformatf("%s: response %0d is 0x%08h, expected 0x%08h", label, index, ahb_responses[index], expected));
  endfunction

  // status snapshots may be 8 fabric plus 8 core cycles old, so wait them out before trusting a read
  task automatic wait_status_fresh();
    ahb_cycles(16);
  endtask

  task automatic wait_config_valid(string label);
    logic [31:0] status;
    wait_status_fresh();
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(ADDR_CONFIG_STATUS, status);
      if (status[1:0] == 2'b10)
        return;
      ahb_cycles(2);
    end
    fail($sformatf("%s: configuration copy not valid, CONFIG_STATUS 0x%08h", label, status));
  endtask

  task automatic wait_register_bits(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                                    int limit_cycles, string label);
    logic [31:0] read_value;
    longint start;
    start = core_cycle;
    forever begin
      ahb_read(address, read_value);
      if ((read_value & mask) == value)
        return;
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: register 0x%03h stays 0x%08h, waiting for 0x%08h under mask 0x%08h",
                       label, address, read_value, value, mask));
        return;
      end
      ahb_cycles(4);
    end
  endtask

  task automatic wait_jobs(int target, int limit_cycles, string label, output longint done_cycle);
    logic [31:0] jobs;
    longint start;
    start = core_cycle;
    done_cycle = -1;
    if (limit_cycles > watchdog_limit - core_cycle - 1000)
      limit_cycles = int'(watchdog_limit - core_cycle - 1000);
    forever begin
      ahb_read(ADDR_JOBS_DONE, jobs);
      if (jobs == 32'(target)) begin
        done_cycle = core_cycle;
        break;
      end
      if (jobs > 32'(target)) begin
        fail($sformatf("%s: JOBS_DONE %0d passes the expected %0d", label, jobs, target));
        return;
      end
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: JOBS_DONE stays at %0d, expected %0d", label, jobs, target));
        return;
      end
      ahb_cycles(4);
    end

    // no job beyond the count
    core_cycles(64);
    wait_status_fresh();
    expect_register(ADDR_JOBS_DONE, 32'(target), {label, ": JOBS_DONE after the last job"});
  endtask

  // syndrome ingress
  task automatic offer_word(logic [63:0] data, output bit taken);
    syn_valid = 1'b1;
    syn_data = data;
    taken = 1'b0;
    while (!taken && !traffic_stop) begin
      taken = syn_ready;
      if (taken) begin
        words_accepted++;
        last_accept_cycle = core_cycle + 1;
        if (first_accept_cycle < 0)
          first_accept_cycle = core_cycle + 1;
      end
      @(negedge core_clk);
    end
    syn_valid = 1'b0;
  endtask

  task automatic drive_traffic();
    logic [79:0] word;
    bit taken;
    traffic_busy = 1'b1;
    @(negedge core_clk);
    while (schedule_next < schedule.size() && !traffic_stop) begin
      word = schedule[schedule_next];
      for (int idle = 0; idle < int'(word[79:64]) && !traffic_stop; idle++)
        @(negedge core_clk);
      if (traffic_stop)
        break;
      offer_word(word[63:0], taken);
      if (!taken)
        break;
      schedule_next++;
    end
    syn_valid = 1'b0;
    traffic_busy = 1'b0;
  endtask

  task automatic start_traffic(int first);
    schedule_next = first;
    traffic_stop = 1'b0;
    traffic_busy = 1'b1;
    fork
      drive_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (!traffic_busy);
    traffic_stop = 1'b0;
  endtask

  task automatic send_words(logic [63:0] words [$]);
    schedule.delete();
    foreach (words[i])
      schedule.push_back({16'd0, words[i]});
    start_traffic(0);
    wait (!traffic_busy);
  endtask

  function automatic logic [CHECKS-1:0] syndrome(int check_type, logic [QUBITS-1:0] error);
    logic [CHECKS-1:0] bits;
    for (int c = 0; c < CHECKS; c++)
      bits[c] = ^(check_masks[check_type][c] & error);
    return bits;
  endfunction

  function automatic int qubit_check_count(int check_type, int qubit);
    int count;
    count = 0;
    for (int c = 0; c < CHECKS; c++)
      count += int'(check_masks[check_type][c][qubit]);
    return count;
  endfunction

  function automatic logic [63:0] syndrome_word(int patch, int round, logic [47:0] checks);
    return {3'b000, 5'(patch), 8'(round), checks};
  endfunction

  // frame port
  always @(negedge core_clk) begin
    if (bench_armed && !test_mode && core_rst_n) begin
      if (frm_rsp_valid) begin
        if (frm_pending.size() != 0 && frm_pending[0].cycle == 64'(core_cycle)) begin
          frm_result_rows.push_back(frm_pending[0].row);
          frm_result_data.push_back(frm_rsp_data);
          if (frm_track)
            track_frame(frm_pending[0].row, frm_rsp_data);
          void'(frm_pending.pop_front());
        end else begin
          fail("frm_rsp_valid with no request taken four cycles before");
        end
      end else if (frm_pending.size() != 0 && frm_pending[0].cycle == 64'(core_cycle)) begin
        fail($sformatf("no frame response four cycles after the request for row %0d", frm_pending[0].row));
        void'(frm_pending.pop_front());
      end
    end
  end

  task automatic frm_request(logic [5:0] row);
    bit taken;
    frm_req_valid = 1'b1;
    frm_req_row = row;
    taken = 1'b0;
    while (!taken) begin
      taken = frm_req_ready;
      if (taken)
        frm_pending.push_back({64'(core_cycle + 4), row});
      @(negedge core_clk);
    end
    frm_req_valid = 1'b0;
  endtask

  task automatic read_frames();
    longint start;
    frm_result_rows.delete();
    frm_result_data.delete();
    @(negedge core_clk);
    for (int row = 0; row < row_count; row++)
      frm_request(6'(row));
    start = core_cycle;
    while (frm_result_data.size() < FRAME_ROWS && core_cycle - start < 16)
      @(negedge core_clk);
    for (int row = 0; row < row_count; row++)
      frame_values[row] = 'x;
    foreach (frm_result_rows[i])
      frame_values[frm_result_rows[i]] = frm_result_data[i];
    if (frm_result_data.size() != FRAME_ROWS)
      fail($sformatf("frame read returned %0d of %0d rows", frm_result_data.size(), FRAME_ROWS));
  endtask

  task automatic check_frames(string label);
    int mismatches;
    read_frames();
    mismatches = 0;
    for (int row = 0; row < row_count; row++) begin
      if (frame_values[row] !== expected_frames[row]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: frame row %0d (patch %0d type %0d) is 0x%013h, expected 0x%013h",
                         label, row, row / 2, row % 2, frame_values[row], expected_frames[row]));
      end
    end
    if (mismatches > 8)
      fail($sformatf("%s: %0d frame rows differ in all", label, mismatches));
    $display("%s: %0d of %0d frame rows as expected", label, FRAME_ROWS - mismatches, FRAME_ROWS);
  endtask

  // a row may only move forward through the values its windows give it
  function automatic void track_frame(logic [5:0] row, logic [63:0] data);
    int level;
    if (row >= 16)
      return;
    level = -1;
    for (int k = 0; k <= progress_windows; k++) begin
      if (data == progress_values[row][k])
        level = k;
    end
    if (level < 0) begin
      fail($sformatf("frame row %0d reads 0x%013h, which no window gives", row, data));
    end else if (level < progress_level[row]) begin
      fail($sformatf("frame row %0d reads the value of window %0d after that of window %0d",
                     row, level, progress_level[row]));
    end else begin
      if (level > progress_level[row])
        progress_steps++;
      progress_level[row] = level;
    end
  endfunction

  // resets
  task automatic read_window_rounds();
    logic [31:0] id;
    ahb_read(ADDR_ID, id);
    window_rounds = int'(id[15:8]);
    if (id[31:16] != 16'h55FD || window_rounds < 4 || window_rounds > 6) begin
      fail($sformatf("ID reads 0x%08h", id));
      window_rounds = 5;
    end
  endtask

  // Both resets fall just after time 0, so that the asynchronous clears see
  // an edge from any start state.
  initial begin
    #1ps;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
  end

  task automatic power_up();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    core_cycles(16);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    bench_armed = 1'b1;
    read_window_rounds();
  endtask

  // each reset at its minimum length: 8 core cycles, and two rising edges of the fabric clock
  task automatic hold_core_reset();
    frm_pending.delete();
    core_rst_n = 1'b0;
    #(core_period * 8.0);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic hold_fabric_reset();
    ahb_hresetn = 1'b0;
    repeat (2) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
  endtask

  task automatic random_delay(real period);
    #(period * real'(random_range(1, 99)) / 100.0);
  endtask

  // the two clocks return to one phase after a whole number of periods of each
  function automatic real common_period();
    longint core_ps;
    longint ahb_ps;
    longint a;
    longint b;
    longint rest;
    core_ps = longint'(core_period * 1000.0);
    ahb_ps = longint'(ahb_period * 1000.0);
    a = core_ps;
    b = ahb_ps;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return real'(core_ps / a * ahb_ps) / 1000.0;
  endfunction

  // waits for the next common period counted from origin, so that every trial meets the clocks in one phase
  task automatic wait_clock_phase(real origin);
    real period;
    real next;
    period = common_period();
    next = origin + period * $ceil(($realtime - origin) / period);
    #(next - $realtime);
  endtask

  // case files
  task automatic load_case(string name);
    string path;
    int handle;
    path = {"tests/cases/", name, "/rounds.hex"};
    foreach (case_rounds[i])
      case_rounds[i] = '1;
    for (int i = 0; i < 36; i++)
      case_config[i] = '1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s missing", path));
      finish_run();
    end
    $fclose(handle);
    $readmemh(path, case_rounds);
    $readmemh({"tests/cases/", name, "/frames.hex"}, case_frames);
    $readmemh({"tests/cases/", name, "/config.hex"}, case_config);
    case_words = 0;
    while (case_words < ROUND_CAPACITY && case_rounds[case_words] != '1)
      case_words++;
    if (case_words == 0 || case_config[35] == '1) begin
      fail($sformatf("case %s incomplete", name));
      finish_run();
    end
  endtask

  // the words of the chosen patches at their places in the case, with the others turned into idle cycles
  task automatic build_schedule(logic [31:0] mask);
    int gap;
    int words_of_patch [PATCHES];
    int windows;
    logic [79:0] word;
    schedule.delete();
    for (int p = 0; p < patch_count; p++)
      words_of_patch[p] = 0;
    gap = 0;
    for (int i = 0; i < case_words; i++) begin
      word = case_rounds[i];
      gap += int'(word[79:64]);
      if (mask[word[60:56]]) begin
        schedule.push_back({16'(gap > 65535 ? 65535 : gap), word[63:0]});
        words_of_patch[word[60:56]]++;
        gap = 0;
      end else begin
        gap += 1;
      end
    end

    windows = 0;
    for (int p = 0; p < patch_count; p++)
      windows += words_of_patch[p] / window_rounds;
    if (mask == '1 && windows != int'(case_config[3]))
      fail($sformatf("case gives %0d windows, its words make %0d", case_config[3], windows));
    expected_jobs = 2 * windows;

    for (int row = 0; row < row_count; row++)
      expected_frames[row] = mask[row / 2] ? case_frames[row] : '0;
  endtask

  task automatic configure_case(logic [31:0] mask, string label);
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, case_config[1]));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, case_config[2]));
    for (int p = 0; p < patch_count; p++)
      ahb_requests.push_back(ahb_transfer(1'b1, budget_address(p), case_config[4 + p]));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ENABLE, case_config[0] & mask));
    ahb_execute();
    wait_config_valid(label);
  endtask

  task automatic expect_no_drops(string label);
    wait_status_fresh();
    expect_register(ADDR_ROUNDS_DROPPED, '0, label);
    expect_register(ADDR_PATCH_ERROR, '0, label);
  endtask

  // runs a case to its end and compares every frame row
  task automatic run_case(string name, logic [31:0] mask, output longint done_cycle);
    load_case(name);
    build_schedule(mask);
    configure_case(mask, name);
    first_accept_cycle = -1;
    start_traffic(0);
    wait (!traffic_busy);
    wait_jobs(expected_jobs, 20000 + 400 * expected_jobs, name, done_cycle);
    check_frames(name);
  endtask

  // a further case once the last one has finished: every patch drains first, so the case's own patches
  // start at round 0 with cleared rows and every other row keeps its frame
  task automatic load_next_case(string name, output logic [31:0] jobs_before);
    logic [63:0] kept [FRAME_ROWS];
    for (int row = 0; row < row_count; row++)
      kept[row] = expected_frames[row];
    ahb_write(ADDR_PATCH_ENABLE, '0);
    wait_config_valid(name);
    wait_register_bits(ADDR_PATCH_IDLE, '1, '1, 4000, {name, ": patches drain before the case"});
    ahb_read(ADDR_JOBS_DONE, jobs_before);
    load_case(name);
    build_schedule('1);
    for (int row = 0; row < row_count; row++) begin
      if (!case_config[0][row / 2])
        expected_frames[row] = kept[row];
    end
  endtask

  task automatic start_next_case(string name, output logic [31:0] jobs_before);
    load_next_case(name, jobs_before);
    configure_case('1, name);
    start_traffic(0);
    wait (!traffic_busy);
  endtask

  // identical windows on patches 0 to 7: window w adds one error of each type on a qubit that two checks
  // see, so each job finds one defect pair in layer 0 and its frame delta is that qubit alone
  task automatic build_single_error_schedule(int windows, int gap);
    int chosen [2][8];
    int count;
    int qubit;
    bit repeated;
    logic [QUBITS-1:0] error [2];
    logic [47:0] checks;
    schedule.delete();
    for (int t = 0; t < 2; t++) begin
      count = 0;
      while (count < windows) begin
        qubit = random_range(0, QUBITS - 1);
        repeated = 1'b0;
        for (int i = 0; i < count; i++)
          repeated |= chosen[t][i] == qubit;
        if (qubit_check_count(t, qubit) == 2 && !repeated) begin
          chosen[t][count] = qubit;
          count++;
        end
      end
    end

    error[0] = '0;
    error[1] = '0;
    progress_windows = windows;
    progress_steps = 0;
    for (int row = 0; row < 16; row++) begin
      progress_values[row][0] = '0;
      progress_level[row] = 0;
    end
    for (int w = 0; w < windows; w++) begin
      error[0][chosen[0][w]] = 1'b1;
      error[1][chosen[1][w]] = 1'b1;
      for (int row = 0; row < 16; row++)
        progress_values[row][w + 1] = 64'(error[row % 2]);
      checks = {syndrome(1, error[1]), syndrome(0, error[0])};
      for (int k = 0; k < window_rounds; k++) begin
        for (int p = 0; p < 8; p++)
          schedule.push_back({16'(p == 0 ? gap : 0), syndrome_word(p, w * window_rounds + k, checks)});
      end
    end

    for (int row = 0; row < row_count; row++)
      expected_frames[row] = row < 16 ? 64'(error[row % 2]) : '0;
    expected_jobs = 16 * windows;
  endtask

  task automatic configure_single_error(string label);
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, '0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, '0));
    for (int p = 0; p < patch_count; p++)
      ahb_requests.push_back(ahb_transfer(1'b1, budget_address(p), BUDGET_RESET));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ENABLE, 32'h0000_00FF));
    ahb_execute();
    wait_config_valid(label);
  endtask

  // workload
  task automatic test_workload();
    longint done_cycle;
    real cycles_per_job;
    watchdog_limit = 60000;
    power_up();
    run_case("sat", '1, done_cycle);
    expect_no_drops("sat");
    if (done_cycle > 0) begin
      cycles_per_job = real'(done_cycle - first_accept_cycle) / real'(expected_jobs);
      $display("sat: %0d jobs, first word taken at cycle %0d, JOBS_DONE read complete at cycle %0d",
               expected_jobs, first_accept_cycle, done_cycle);
      $display("FIGURE cycles_per_job %0.2f", cycles_per_job);
    end
  endtask

  task automatic test_load90();
    longint done_cycle;
    logic [31:0] misses;
    watchdog_limit = 60000;
    power_up();
    run_case("load90", '1, done_cycle);
    expect_no_drops("load90");
    ahb_read(ADDR_DEADLINE_MISSES, misses);
    $display("FIGURE deadline_misses %0d", misses);
  endtask

  // The Z windows of the two patches are equal, so their jobs take the same cycles and their frame rows
  // update in dispatch order. The staged job takes the first free tile and the most urgent entry the one
  // after, so the more urgent patch's row must update first.
  task automatic check_dispatch_order(string name, int urgent_patch, int later_patch, logic [31:0] jobs_before);
    int urgent_row;
    int later_row;
    logic [31:0] jobs;
    longint urgent_seen;
    longint later_seen;
    longint start;
    int next_result;
    bit polling;

    urgent_row = 2 * urgent_patch + 1;
    later_row = 2 * later_patch + 1;
    ahb_read(ADDR_JOBS_DONE, jobs);
    if (jobs != jobs_before)
      fail($sformatf("%s: %0d jobs ended before the last window arrived, so the order is not tested",
                     name, jobs - jobs_before));

    frm_result_rows.delete();
    frm_result_data.delete();
    urgent_seen = -1;
    later_seen = -1;
    next_result = 0;
    polling = 1'b1;
    fork
      begin
        @(negedge core_clk);
        while (polling) begin
          frm_request(6'(urgent_row));
          frm_request(6'(later_row));
        end
      end
    join_none

    start = core_cycle;
    while ((urgent_seen < 0 || later_seen < 0) && core_cycle - start < 8000) begin
      @(negedge core_clk);
      while (next_result < frm_result_data.size()) begin
        if (frm_result_rows[next_result] == 6'(urgent_row) && urgent_seen < 0
            && frm_result_data[next_result] == expected_frames[urgent_row])
          urgent_seen = core_cycle;
        if (frm_result_rows[next_result] == 6'(later_row) && later_seen < 0
            && frm_result_data[next_result] == expected_frames[later_row])
          later_seen = core_cycle;
        next_result++;
      end
    end
    polling = 1'b0;
    core_cycles(8);

    $display("%s: row %0d (patch %0d Z) updated at cycle %0d, row %0d (patch %0d Z, less urgent) at cycle %0d",
             name, urgent_row, urgent_patch, urgent_seen, later_row, later_patch, later_seen);
    if (urgent_seen < 0 || later_seen < 0)
      fail($sformatf("%s: a Z frame row never reached its value", name));
    else if (later_seen < urgent_seen)
      fail($sformatf("%s: the Z job of patch %0d finished %0d cycles ahead of the more urgent one of patch %0d",
                     name, later_patch, urgent_seen - later_seen, urgent_patch));

    wait_jobs(int'(jobs_before) + expected_jobs, 20000, name, start);
    check_frames(name);
    expect_no_drops(name);
  endtask

  task automatic check_no_preemption(string name, string reason);
    logic [31:0] preemptions;
    logic [31:0] jobs_before;
    longint done_cycle;
    wait_status_fresh();
    ahb_read(ADDR_PREEMPTIONS, preemptions);
    start_next_case(name, jobs_before);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, name, done_cycle);
    check_frames(name);
    expect_no_drops(name);
    expect_register(ADDR_PREEMPTIONS, preemptions, {name, ": PREEMPTIONS after ", reason});
  endtask

  task automatic test_preempt();
    longint done_cycle;
    logic [31:0] preemptions;
    logic [31:0] jobs_before;
    watchdog_limit = 80000;
    power_up();
    run_case("preempt", '1, done_cycle);
    expect_no_drops("preempt");
    ahb_read(ADDR_PREEMPTIONS, preemptions);
    $display("preempt: %0d preemptions", preemptions);
    if (preemptions == 0)
      fail("preempt: no job was preempted");

    // the job on the last tile and then the one on the first are each preempted once
    start_next_case("preempt_tiles", jobs_before);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, "preempt_tiles", done_cycle);
    check_frames("preempt_tiles");
    expect_no_drops("preempt_tiles");
    expect_register(ADDR_PREEMPTIONS, preemptions + 2, "preempt_tiles: PREEMPTIONS after two victims");

    // patch 19's X job, staged with four windows of backlog, preempts the job on tile 2 once, and the
    // credit puts 19 Z ahead of 17 Z
    start_next_case("credit", jobs_before);
    check_dispatch_order("credit", 19, 17, jobs_before);
    expect_register(ADDR_PREEMPTIONS, preemptions + 3, "credit: PREEMPTIONS after the staged job with four windows");

    start_next_case("order", jobs_before);
    check_dispatch_order("order", 19, 27, jobs_before);

    // 17 Z waits in the loader with the deadline of 17 X, the running job with the latest deadline
    check_no_preemption("tie", "a staged job with an equal deadline");

    // 29 X is claimed right after the urgent 17 Z left the loader, and is not urgent itself
    check_no_preemption("claim", "a staged job beyond the threshold");

    // 24 X frees tile 0 in the cycle in which the urgent 17 Z is decided to preempt, so 17 Z takes tile 0
    // and 21 X, claimed behind it and not urgent, must not inherit the decision
    check_no_preemption("stale", "a decision whose staged job took a freed tile");

    // 12 X, the running job with the latest deadline, frees tile 0 just after the round samples it, and 20 Z
    // takes the tile with 22 X staged urgent behind it before the strobe. 22 X and then 22 Z each preempt the
    // running job with the latest deadline, which is 12 Z first and never 20 Z.
    wait_status_fresh();
    ahb_read(ADDR_PREEMPTIONS, preemptions);
    start_next_case("victim", jobs_before);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, "victim", done_cycle);
    check_frames("victim");
    expect_no_drops("victim");
    expect_register(ADDR_PREEMPTIONS, preemptions + 2, "victim: PREEMPTIONS after two urgent jobs");

    sweep_backlog();
    sweep_credit();
  endtask

  // In case backlog, 13 X waits staged with every tile busy and a round decides to preempt 5 X on tile 0,
  // the running job with the latest effective deadline. The second window of 5 lowers the effective
  // deadlines of both jobs of 5 by one credit, below those of the other running jobs, so the PREEMPT may
  // leave only before that change. Each trial starts the traffic at the same point of a tournament round
  // and delays that window by one more cycle, so the change lands one cycle later each time. The trials
  // must step once from none to some preemptions. The last trial without one then lands the change in
  // the cycle of the send, the one before it in the cycle of the strobe, and the nine before those in
  // the cycles between the round's sample of tile 0, ten cycles before the strobe, and the strobe.
  localparam int BACKLOG_TRIALS = 16;

  task automatic sweep_backlog();
    logic [31:0] preemptions;
    logic [31:0] after;
    logic [31:0] jobs_before;
    longint done_cycle;
    int second;
    int quiet;
    bit stepped;
    string outcomes;
    outcomes = "";
    for (int delay = 0; delay < BACKLOG_TRIALS; delay++) begin
      string label;
      label = $sformatf("backlog: second window of patch 5 delayed by %0d", delay);
      wait_status_fresh();
      ahb_read(ADDR_PREEMPTIONS, preemptions);
      load_next_case("backlog", jobs_before);
      second = -1;
      foreach (schedule[i]) begin
        if (second < 0 && schedule[i][60:56] == 5'd5 && schedule[i][55:48] == 8'(window_rounds))
          second = i;
      end
      if (second < 0) begin
        fail("backlog: no second window of patch 5 in the case");
        return;
      end
      schedule[second][79:64] += 16'(delay);
      configure_case('1, "backlog");
      while ((core_cycle - core_release_cycle) % 8 != 0)
        @(negedge core_clk);
      start_traffic(0);
      wait (!traffic_busy);
      wait_jobs(int'(jobs_before) + expected_jobs, 20000, label, done_cycle);
      check_frames(label);
      expect_no_drops(label);
      wait_status_fresh();
      ahb_read(ADDR_PREEMPTIONS, after);
      outcomes = {outcomes, after == preemptions ? "n" : "p"};
    end

    // n for none, p for some
    quiet = 0;
    while (quiet < BACKLOG_TRIALS && outcomes[quiet] == "n")
      quiet++;
    stepped = quiet < BACKLOG_TRIALS;
    for (int delay = quiet; delay < BACKLOG_TRIALS; delay++)
      stepped &= outcomes[delay] == "p";
    $display("backlog: preemptions by delay of the second window, 0 to %0d cycles: %s", BACKLOG_TRIALS - 1,
             outcomes);
    if (!stepped)
      fail("backlog: the trials do not step once from no preemption to preemption");
    else if (quiet < 12)
      fail($sformatf("backlog: only %0d trials before the send, too few to reach back to the sample", quiet));
    else
      $display("backlog: change in the send cycle at delay %0d, in the strobe cycle at %0d, between the sample of tile 0 and the strobe at %0d to %0d",
               quiet - 1, quiet - 2, quiet - 11, quiet - 3);
  endtask

  // In case credit_change, 13 X waits staged with every tile busy, and a round decides to preempt 5 X on
  // tile 0, which runs with a backlog of four and the latest deadline. BACKLOG_CREDIT then rises from 0 to
  // CREDIT_CHANGE, which puts the effective deadlines of both jobs of 5 below those of 8 to 10 and so
  // below that of 13. The PREEMPT may therefore leave only before the new credit reaches the core. Each
  // trial starts from a core reset at its minimum length, which begins one core cycle earlier than in the
  // trial before, and writes the credit at the same point of the two clocks' common period. The new value
  // thus lands one core cycle later in each trial, counted from the reset, the traffic and the tournament
  // rounds, from the cycle before the round's sample of tile 0 to three cycles after the send.
  //
  // A trial in which the round preempts gives one preemption more than the first trial, since 5 X later
  // preempts 13 X once in every trial. The trials must step once from no preemption to preemption. The
  // victim must be 5 X, so its frame row must change later than in every trial without that preemption.
  // The last trial without it lands the change in the cycle of the send, the one before it in the cycle
  // of the strobe, the nine before those between the sample of tile 0, ten cycles before the strobe, and
  // the strobe, and the rest in or before the cycle of that sample.
  localparam int CREDIT_TRIALS = 16;
  localparam logic [31:0] CREDIT_CHANGE = 32'd1000;
  localparam int CREDIT_TRAFFIC_DELAY = 96;
  localparam int CREDIT_WRITE_DELAY = 479;
  localparam int CREDIT_ROW = 10;
  localparam int CREDIT_ROW_LIMIT = 4000;

  // cycle, counted from the core reset's release, of the first read of a frame row that is not zero
  task automatic watch_row(int row, longint limit, output longint changed);
    int next;
    bit watching;
    frm_result_rows.delete();
    frm_result_data.delete();
    changed = -1;
    next = 0;
    watching = 1'b1;
    fork
      begin
        while (watching)
          frm_request(6'(row));
      end
      begin
        while (changed < 0 && core_cycle - core_release_cycle < limit) begin
          @(negedge core_clk);
          while (next < frm_result_data.size()) begin
            if (changed < 0 && frm_result_data[next] != '0)
              changed = core_cycle - core_release_cycle;
            next++;
          end
        end
        watching = 1'b0;
      end
    join
    core_cycles(8);
  endtask

  task automatic sweep_credit();
    logic [31:0] jobs_before;
    logic [31:0] preemptions [CREDIT_TRIALS];
    longint done_cycle;
    longint changed [CREDIT_TRIALS];
    longint quiet_latest;
    real origin;
    real start;
    int quiet;
    bit stepped;
    string outcomes;
    load_next_case("credit_change", jobs_before);
    configure_case('1, "credit_change");

    // every trial's core reset clears the rows of the other patches
    for (int row = 0; row < row_count; row++) begin
      if (!case_config[0][row / 2])
        expected_frames[row] = '0;
    end

    // a quarter period after the edge, so that the reset counts whole edges
    @(negedge core_clk);
    origin = $realtime + core_period / 4.0;
    for (int trial = 0; trial < CREDIT_TRIALS; trial++) begin
      string label;
      label = $sformatf("credit_change: trial %0d", trial);
      ahb_write(ADDR_BACKLOG_CREDIT, case_config[1]);
      wait_config_valid(label);

      // reset, one core cycle earlier in each trial
      wait_clock_phase(origin);
      start = $realtime;
      core_cycles(CREDIT_TRIALS - 1 - trial);
      frm_pending.delete();
      core_rst_n = 1'b0;
      core_cycles(8);
      core_rst_n = 1'b1;
      core_release_cycle = core_cycle;

      while (core_cycle - core_release_cycle < CREDIT_TRAFFIC_DELAY)
        @(negedge core_clk);
      start_traffic(0);
      fork
        begin
          #(start + core_period * real'(CREDIT_WRITE_DELAY) - $realtime);
          ahb_write(ADDR_BACKLOG_CREDIT, CREDIT_CHANGE);
        end
        watch_row(CREDIT_ROW, CREDIT_ROW_LIMIT, changed[trial]);
      join
      wait (!traffic_busy);
      wait_jobs(expected_jobs, 20000, label, done_cycle);
      check_frames(label);
      expect_no_drops(label);
      ahb_read(ADDR_PREEMPTIONS, preemptions[trial]);
      $display("%s: %0d preemptions, row %0d changes at cycle %0d after the reset", label, preemptions[trial],
               CREDIT_ROW, changed[trial]);
    end

    // n for none, p for the round's preemption
    outcomes = "";
    for (int trial = 0; trial < CREDIT_TRIALS; trial++) begin
      if (preemptions[trial] == preemptions[0])
        outcomes = {outcomes, "n"};
      else if (preemptions[trial] == preemptions[0] + 1)
        outcomes = {outcomes, "p"};
      else
        outcomes = {outcomes, "x"};
    end
    quiet = 0;
    while (quiet < CREDIT_TRIALS && outcomes[quiet] == "n")
      quiet++;
    stepped = quiet < CREDIT_TRIALS;
    for (int trial = quiet; trial < CREDIT_TRIALS; trial++)
      stepped &= outcomes[trial] == "p";
    $display("credit_change: preemptions by trial, the new credit landing one core cycle later in each: %s",
             outcomes);
    if (!stepped) begin
      fail("credit_change: the trials do not step once from no preemption to preemption");
      return;
    end

    // the victim is 5 X
    quiet_latest = -1;
    for (int trial = 0; trial < quiet; trial++) begin
      if (changed[trial] < 0)
        fail($sformatf("credit_change: row %0d stays zero in trial %0d", CREDIT_ROW, trial));
      else if (changed[trial] > quiet_latest)
        quiet_latest = changed[trial];
    end
    for (int trial = quiet; trial < CREDIT_TRIALS; trial++) begin
      if (changed[trial] >= 0 && changed[trial] <= quiet_latest)
        fail($sformatf("credit_change: trial %0d preempts a job other than 5 X, whose row changes at cycle %0d",
                       trial, changed[trial]));
    end

    $display("credit_change: trials with the change before the sample %0d, between the sample and the strobe %0d, in the strobe cycle %0d, in the send cycle %0d, after the send %0d",
             quiet > 11 ? quiet - 11 : 0, quiet > 11 ? 9 : (quiet > 2 ? quiet - 2 : 0), quiet > 1 ? 1 : 0,
             quiet > 0 ? 1 : 0, CREDIT_TRIALS - quiet);
    if (quiet < 12)
      fail($sformatf("credit_change: only %0d trials before the send, so some cycle class before it was not reached",
                     quiet));
  endtask

  task automatic test_dense();
    longint done_cycle;
    logic [31:0] jobs_before;
    watchdog_limit = 30000;
    power_up();

    // the first job of every tile, with the peel unit's leaf flags as they came up at power-up
    run_case("cold_start", '1, done_cycle);
    expect_no_drops("cold_start");

    start_next_case("dense", jobs_before);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, "dense", done_cycle);
    check_frames("dense");
    expect_no_drops("dense");

    // nearly every window leaves a carry that the next window of its row folds in
    start_next_case("carry", jobs_before);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, "carry", done_cycle);
    check_frames("carry");
    expect_no_drops("carry");

    // defect pairs two layers apart, joined through time edges that grow from one side
    start_next_case("time_pairs", jobs_before);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, "time_pairs", done_cycle);
    check_frames("time_pairs");
    expect_no_drops("time_pairs");
  endtask

  // dense noise on every patch
  task automatic test_dense_all();
    longint done_cycle;
    watchdog_limit = 40000;
    power_up();
    run_case("dense_all", '1, done_cycle);
    expect_no_drops("dense_all");
  endtask

  // the first accesses after a core reset: offered through the reset, checked as they are taken
  task automatic check_core_accesses(logic [5:0] row, longint release_cycle, string label);
    longint syn_cycle;
    longint frm_cycle;
    syn_cycle = -1;
    frm_cycle = -1;
    for (int cycle = 0; cycle < 600 && (syn_cycle < 0 || frm_cycle < 0); cycle++) begin
      if (syn_cycle < 0 && syn_ready)
        syn_cycle = core_cycle + 1;
      if (frm_cycle < 0 && frm_req_ready) begin
        frm_cycle = core_cycle + 1;
        frm_pending.push_back({64'(core_cycle + 4), row});
      end
      @(negedge core_clk);
      if (syn_cycle >= 0)
        syn_valid = 1'b0;
      if (frm_cycle >= 0)
        frm_req_valid = 1'b0;
    end
    syn_valid = 1'b0;
    frm_req_valid = 1'b0;
    core_cycles(6);

    $display("%s: after release the syndrome word was taken in cycle %0d, the frame request in cycle %0d",
             label, syn_cycle - release_cycle, frm_cycle - release_cycle);
    if (syn_cycle < 0)
      fail($sformatf("%s: syndrome word offered after the reset never taken", label));
    else if (syn_cycle - release_cycle < 4)
      fail($sformatf("%s: syndrome word taken in cycle %0d after release, before the configuration could return",
                     label, syn_cycle - release_cycle));
    if (frm_cycle < 0)
      fail($sformatf("%s: frame request offered after the reset never taken", label));
    else if (frm_cycle - release_cycle < 64)
      fail($sformatf("%s: frame request taken in cycle %0d after release, before the 64 rows were cleared",
                     label, frm_cycle - release_cycle));
    else if (frm_result_data.size() == 0 || frm_result_data[frm_result_data.size() - 1] !== '0)
      fail($sformatf("%s: frame row %0d not cleared by the reset", label, row));
  endtask

  task automatic expect_counters_clear(string label);
    wait_status_fresh();
    expect_register(ADDR_JOBS_DONE, '0, {label, ": JOBS_DONE after core reset"});
    expect_register(ADDR_DEADLINE_MISSES, '0, {label, ": DEADLINE_MISSES after core reset"});
    expect_register(ADDR_PREEMPTIONS, '0, {label, ": PREEMPTIONS after core reset"});
    expect_register(ADDR_ROUNDS_DROPPED, '0, {label, ": ROUNDS_DROPPED after core reset"});
  endtask

  // One trial of the status sweep, which starts with every patch drained and every status value at its
  // reset value, so that the first reset changes nothing that a snapshot holds. That reset is long enough
  // for the status handshake to come to rest, and patch 0 is enabled while it lasts. Once the core holds
  // the enable, a word of patch 0 with a wrong round is dropped, so that the next snapshots hold counts
  // that differ from their reset values. A core reset at its minimum length then falls at the given core
  // edge after the word was taken, or none when the offset is negative.
  task automatic status_reset_trial(real origin, int offset, string label);
    logic [63:0] words [$];
    wait_clock_phase(origin);
    @(negedge core_clk);
    frm_pending.delete();
    core_rst_n = 1'b0;
    ahb_write(ADDR_PATCH_ENABLE, 32'h1);
    core_cycles(32);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    wait_config_valid(label);
    words.push_back(syndrome_word(0, 5, '0));
    send_words(words);
    if (offset >= 0) begin
      core_cycles(offset);
      hold_core_reset();
    end
    wait_config_valid(label);
    core_cycles(40);
  endtask

  task automatic drain_status(string label);
    ahb_write(ADDR_PATCH_ENABLE, '0);
    wait_config_valid(label);
    wait_register_bits(ADDR_PATCH_IDLE, '1, '1, 4000, {label, ": patch 0 drains"});
  endtask

  // A core reset in each core cycle of a status snapshot, so that the register file's assertion checks
  // the hold register at every one of them. The trials are alike up to the second reset, which falls one
  // core edge later in each. The 32 edges span more than two rounds of the status handshake, so the reset
  // meets every cycle of a snapshot whose hold register differs from its reset values.
  task automatic sweep_status_resets();
    real origin;
    logic [31:0] dropped;
    logic [31:0] error;
    origin = $realtime;
    for (int offset = 0; offset < 32; offset++) begin
      string label;
      label = $sformatf("reset_core status %0d", offset);
      status_reset_trial(origin, offset, label);
      expect_counters_clear(label);
      expect_register(ADDR_PATCH_ERROR, '0, {label, ": PATCH_ERROR after core reset"});
      drain_status(label);
    end
    $display("reset_core: a core reset at each of the 32 core edges after a dropped word");

    // the same trial without the second reset counts the word
    status_reset_trial(origin, -1, "reset_core status");
    wait_status_fresh();
    ahb_read(ADDR_ROUNDS_DROPPED, dropped);
    ahb_read(ADDR_PATCH_ERROR, error);
    if (dropped != 32'd1 || error != 32'h1)
      fail($sformatf("reset_core status: ROUNDS_DROPPED %0d and PATCH_ERROR 0x%08h after a wrong round, expected 1 and 0x00000001",
                     dropped, error));
  endtask

  // core reset alone in mid-traffic; the case then starts again from its first word
  task automatic test_reset_core();
    logic [31:0] mask;
    longint done_cycle;
    int reset_word;
    watchdog_limit = 60000;
    mask = 32'h0F0F_0F0F;
    power_up();
    sweep_status_resets();
    load_case("sat");
    build_schedule(mask);
    configure_case(mask, "reset_core");
    reset_word = random_range(schedule.size() / 4, 3 * schedule.size() / 4);
    start_traffic(0);
    wait (words_accepted >= reset_word);
    stop_traffic();

    frm_result_data.delete();
    syn_valid = 1'b1;
    syn_data = schedule[0][63:0];
    frm_req_valid = 1'b1;
    frm_req_row = 6'd2;
    random_delay(core_period);
    hold_core_reset();
    @(negedge core_clk);
    check_core_accesses(6'd2, core_release_cycle, "reset_core");

    // counters clear, fabric registers stay
    core_cycles(80);
    expect_counters_clear("reset_core");
    expect_register(ADDR_PATCH_ENABLE, case_config[0] & mask, "reset_core: PATCH_ENABLE kept");
    expect_register(ADDR_DEADLINE_BUDGET, case_config[4], "reset_core: DEADLINE_BUDGET kept");

    start_traffic(1);
    wait (!traffic_busy);
    wait_jobs(expected_jobs, 20000 + 400 * expected_jobs, "reset_core", done_cycle);
    check_frames("reset_core");
    expect_no_drops("reset_core");
  endtask

  // fabric reset alone in mid-traffic: defaults return and the core drains every patch
  task automatic test_reset_fabric();
    logic [31:0] mask;
    logic [31:0] drops_before;
    logic [31:0] jobs_before;
    longint done_cycle;
    int reset_word;
    watchdog_limit = 60000;
    mask = 32'hF0F0_F0F0;
    power_up();
    load_case("sat");
    build_schedule(mask);
    configure_case(mask, "reset_fabric");
    reset_word = random_range(schedule.size() / 4, 3 * schedule.size() / 4);
    start_traffic(0);
    wait (words_accepted >= reset_word);
    ahb_read(ADDR_ROUNDS_DROPPED, drops_before);

    @(negedge ahb_hclk);
    random_delay(ahb_period / 2.0);
    hold_fabric_reset();
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, 32'h0000_0ABC));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_BACKLOG_CREDIT, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ENABLE, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPT_THRESHOLD, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ERROR, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, budget_address(0), '0));
    ahb_requests.push_back(ahb_transfer(1'b0, budget_address(31), '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_ID, '0));
    ahb_execute(1'b1);
    expect_response(1, 32'h0000_0ABC, "reset_fabric: write in the first cycle after reset");
    expect_response(2, '0, "reset_fabric: PATCH_ENABLE default");
    expect_response(3, '0, "reset_fabric: PREEMPT_THRESHOLD default");
    expect_response(4, '0, "reset_fabric: PATCH_ERROR default");
    expect_response(5, BUDGET_RESET, "reset_fabric: DEADLINE_BUDGET[0] default");
    expect_response(6, BUDGET_RESET, "reset_fabric: DEADLINE_BUDGET[31] default");
    expect_response(7, {16'h55FD, 8'(window_rounds), 8'h01}, "reset_fabric: ID");

    // the defaults disable every patch in the core, so each drains and later words drop without an error
    wait_config_valid("reset_fabric");
    wait_register_bits(ADDR_PATCH_IDLE, '1, '1, 40000, "reset_fabric: patches drain after the defaults");
    stop_traffic();
    core_cycles(40);
    wait_status_fresh();
    expect_register(ADDR_ROUNDS_DROPPED, drops_before, "reset_fabric: words of disabled patches not counted");
    expect_register(ADDR_PATCH_ERROR, '0, "reset_fabric: PATCH_ERROR");
    ahb_read(ADDR_JOBS_DONE, jobs_before);

    configure_case(mask, "reset_fabric");
    start_traffic(0);
    wait (!traffic_busy);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000 + 400 * expected_jobs, "reset_fabric", done_cycle);
    check_frames("reset_fabric");
  endtask

  // both resets together, swept across the cycles of a configuration copy
  task automatic test_reset_both();
    logic [31:0] mask;
    longint done_cycle;
    int sweep;
    real origin;
    watchdog_limit = 80000;
    mask = 32'h1111_1111;
    sweep = 14;
    power_up();
    load_case("sat");
    build_schedule(mask);

    for (int k = 0; k < sweep; k++) begin
      string label;
      label = $sformatf("reset_both %0d", k);
      configure_case(mask, label);
      start_traffic(0);
      core_cycles(random_range(100, 300));
      stop_traffic();

      // a copy starts at the write; the resets come k core cycles after it lands
      ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, case_config[1] ^ 32'(k + 1)));
      ahb_execute();
      @(posedge ahb_hclk);
      core_cycles(k);

      frm_result_data.delete();
      syn_valid = 1'b1;
      syn_data = schedule[0][63:0];
      frm_req_valid = 1'b1;
      frm_req_row = 6'd0;
      random_delay(core_period);
      fork
        hold_core_reset();
        begin
          hold_fabric_reset();
          ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, 32'(k + 5)));
          ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPT_THRESHOLD, '0));
          ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ENABLE, '0));
          ahb_requests.push_back(ahb_transfer(1'b0, ADDR_BACKLOG_CREDIT, '0));
          ahb_requests.push_back(ahb_transfer(1'b0, budget_address(0), '0));
          ahb_execute(1'b1);
          expect_response(1, 32'(k + 5), {label, ": write in the first cycle after fabric reset"});
          expect_response(2, '0, {label, ": PATCH_ENABLE default"});
          expect_response(3, '0, {label, ": BACKLOG_CREDIT default"});
          expect_response(4, BUDGET_RESET, {label, ": DEADLINE_BUDGET[0] default"});
        end
      join
      @(negedge core_clk);
      check_core_accesses(6'd0, core_release_cycle, label);

      // defaults in the core: the word just taken belonged to a disabled patch
      wait_config_valid(label);
      core_cycles(40);
      expect_counters_clear(label);
      expect_register(ADDR_PATCH_IDLE, '1, {label, ": PATCH_IDLE"});
      expect_register(ADDR_PATCH_ERROR, '0, {label, ": PATCH_ERROR"});
    end

    // The fabric reset inside a longer core reset, while the fabric side requests the copy that the core
    // cannot acknowledge. The fabric reset starts one more fabric cycle into the core reset in each trial,
    // with the trials a common period apart, so its first edge meets eight phases of the core clock.
    origin = $realtime;
    for (int k = 0; k < 8; k++) begin
      string label;
      label = $sformatf("reset_both inside %0d", k);
      configure_case(mask, label);
      wait_clock_phase(origin);
      fork
        begin
          frm_pending.delete();
          core_rst_n = 1'b0;
          core_cycles(32);
          core_rst_n = 1'b1;
          core_release_cycle = core_cycle;
        end
        begin
          ahb_cycles(6 + k);
          hold_fabric_reset();
        end
      join
      wait_config_valid(label);
      core_cycles(40);
      expect_counters_clear(label);
      expect_register(ADDR_PATCH_ENABLE, '0, {label, ": PATCH_ENABLE default"});
      expect_register(ADDR_PATCH_IDLE, '1, {label, ": PATCH_IDLE"});
    end

    configure_case(mask, "reset_both");
    start_traffic(0);
    wait (!traffic_busy);
    wait_jobs(expected_jobs, 20000 + 400 * expected_jobs, "reset_both", done_cycle);
    check_frames("reset_both");
    expect_no_drops("reset_both");
  endtask

  // frame reads of every updated row in every cycle while eight patches finish together
  task automatic test_frame_port();
    longint done_cycle;
    logic [31:0] jobs_before;
    watchdog_limit = 30000;
    power_up();
    build_single_error_schedule(3, 80);
    configure_single_error("frame_port");

    reads_stop = 1'b0;
    reads_busy = 1'b1;
    reads = 0;
    frm_track = 1'b1;
    fork
      begin
        int row;
        row = 0;
        @(negedge core_clk);
        while (!reads_stop) begin
          frm_request(6'(row));
          reads++;
          row = (row + 1 + (random_word() % 3 == 0 ? 1 : 0)) % 16;
        end
        reads_busy = 1'b0;
      end
    join_none

    start_traffic(0);
    wait (!traffic_busy);
    wait_jobs(expected_jobs, 20000, "frame_port", done_cycle);
    reads_stop = 1'b1;
    wait (!reads_busy);
    core_cycles(8);
    frm_track = 1'b0;
    $display("frame_port: %0d reads, %0d row changes seen by a read", reads, progress_steps);
    if (progress_steps == 0)
      fail("frame_port: no read saw a row change");
    check_frames("frame_port");
    expect_no_drops("frame_port");

    // a single Z defect on tile 2 next to a check that it reaches through a half-grown edge
    start_next_case("probe", jobs_before);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, "probe", done_cycle);
    check_frames("probe");
  endtask

  // ring overflow, patch disable with jobs running, and enable again from round 0
  task automatic test_overflow();
    localparam int PATCH = 6;
    localparam int BURST = 40;
    localparam int DROPPED_PATCH = 24;
    logic [63:0] words [$];
    logic [31:0] dropped;
    logic [31:0] value;
    logic [31:0] jobs_before;
    logic [63:0] kept [2];
    logic [63:0] checks;
    longint done_cycle;
    int first_dropped;
    int next_round;
    watchdog_limit = 60000;
    power_up();
    ahb_write(ADDR_PATCH_ENABLE, 32'(1) << PATCH);
    wait_config_valid("overflow");

    // a burst far faster than the tiles can decode
    for (int n = 0; n < BURST; n++) begin
      checks = {random_word(), random_word()};
      words.push_back(syndrome_word(PATCH, n, checks[47:0]));
    end
    send_words(words);
    core_cycles(20);
    wait_status_fresh();
    expect_register(ADDR_PATCH_ERROR, 32'(1) << PATCH, "overflow: PATCH_ERROR after the burst");
    ahb_read(ADDR_ROUNDS_DROPPED, dropped);
    first_dropped = BURST - int'(dropped);
    $display("overflow: first dropped round %0d of %0d", first_dropped, BURST);
    if (dropped == 0 || first_dropped < 16)
      fail($sformatf("overflow: %0d rounds dropped, the ring holds 16 rounds", dropped));
    ahb_read(ADDR_PATCH_IDLE, value);
    if (value[PATCH])
      fail("overflow: PATCH_IDLE high while the patch has work");

    // an erring patch drops its later words, in order or not
    words.delete();
    for (int n = 0; n < 3; n++)
      words.push_back(syndrome_word(PATCH, first_dropped + n, '0));
    send_words(words);
    core_cycles(20);
    wait_status_fresh();
    expect_register(ADDR_ROUNDS_DROPPED, dropped + 3, "overflow: words after the error");

    // disable with jobs running
    ahb_write(ADDR_PATCH_ENABLE, '0);
    wait_register_bits(ADDR_PATCH_IDLE, 32'(1) << PATCH, 32'(1) << PATCH, 40000, "overflow: drain");
    wait_status_fresh();
    expect_register(ADDR_PATCH_ERROR, '0, "overflow: PATCH_ERROR cleared by the drain");
    read_frames();
    kept[0] = frame_values[2 * PATCH];
    kept[1] = frame_values[2 * PATCH + 1];

    // a disabled patch drops words without an error
    words.delete();
    words.push_back(syndrome_word(PATCH, 0, '0));
    words.push_back(syndrome_word(PATCH, 1, '0));
    send_words(words);
    core_cycles(200);
    wait_status_fresh();
    expect_register(ADDR_ROUNDS_DROPPED, dropped + 3, "overflow: words of a disabled patch");
    expect_register(ADDR_PATCH_ERROR, '0, "overflow: PATCH_ERROR while disabled");
    read_frames();
    if (frame_values[2 * PATCH] !== kept[0] || frame_values[2 * PATCH + 1] !== kept[1])
      fail("overflow: frame rows of a drained patch changed");

    // enabled again: round 0 and cleared frames
    ahb_write(ADDR_PATCH_ENABLE, 32'(1) << PATCH);
    wait_config_valid("overflow enable");
    read_frames();
    if (frame_values[2 * PATCH] !== '0 || frame_values[2 * PATCH + 1] !== '0)
      fail("overflow: frame rows not cleared when the patch is enabled again");
    ahb_read(ADDR_JOBS_DONE, jobs_before);
    load_case("sat");
    build_schedule(32'(1) << PATCH);
    start_traffic(0);
    wait (!traffic_busy);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, "overflow replay", done_cycle);
    check_frames("overflow replay");

    // a wrong round sets the error, a later good word still drops, and a cleared error lets it in
    next_round = schedule.size();
    words.delete();
    words.push_back(syndrome_word(PATCH, next_round + 3, '0));
    words.push_back(syndrome_word(PATCH, next_round, '0));
    send_words(words);
    core_cycles(20);
    wait_status_fresh();
    expect_register(ADDR_PATCH_ERROR, 32'(1) << PATCH, "overflow: PATCH_ERROR after a wrong round");
    expect_register(ADDR_ROUNDS_DROPPED, dropped + 5, "overflow: wrong round and the word after it");
    ahb_write(ADDR_PATCH_ERROR, 32'(1) << PATCH);
    wait_status_fresh();
    expect_register(ADDR_PATCH_ERROR, '0, "overflow: PATCH_ERROR cleared by writing 1");
    words.delete();
    words.push_back(syndrome_word(PATCH, next_round, '0));
    send_words(words);
    core_cycles(20);
    wait_status_fresh();
    expect_register(ADDR_ROUNDS_DROPPED, dropped + 5, "overflow: expected round taken after the clear");
    expect_register(ADDR_PATCH_ERROR, '0, "overflow: PATCH_ERROR after the expected round");

    // patch 24 disabled once its job waits for a tile: the job is dropped and the others run once
    start_next_case("drop", jobs_before);
    core_cycles(60);
    ahb_write(ADDR_PATCH_ENABLE, case_config[0] & ~(32'(1) << DROPPED_PATCH));
    wait_config_valid("drop");
    wait_register_bits(ADDR_PATCH_IDLE, 32'(1) << DROPPED_PATCH, 32'(1) << DROPPED_PATCH, 4000,
                       "drop: disabled patch drains");
    wait_jobs(int'(jobs_before) + expected_jobs - 2, 20000, "drop", done_cycle);
    check_frames("drop");

    // a copy of a job that still runs would end within twice the longest job of the case
    core_cycles(1200);
    wait_status_fresh();
    expect_register(ADDR_JOBS_DONE, jobs_before + 32'(expected_jobs - 2), "drop: JOBS_DONE long after the last job");
    check_frames("drop later");
  endtask

  // register file
  task automatic test_ahb();
    logic [11:0] unmapped [8];
    logic [31:0] value;
    bit busy_seen;
    real origin;
    int expected_round;
    int dropped;
    longint write_cycle;
    int first_written;
    int landing_offsets [int];
    int landing_edges [int];
    string landings;
    int first_offset;
    int landing;
    int wrong_checked;
    int pairs_before;
    int pairs_in;
    int pairs_after;
    watchdog_limit = 40000;
    power_up();
    wait_config_valid("ahb");

    // reset values
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_ID, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ENABLE, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_IDLE, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ERROR, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_BACKLOG_CREDIT, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPT_THRESHOLD, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_CONFIG_STATUS, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_JOBS_DONE, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_DEADLINE_MISSES, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPTIONS, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_ROUNDS_DROPPED, '0));
    for (int p = 0; p < patch_count; p++)
      ahb_requests.push_back(ahb_transfer(1'b0, budget_address(p), '0));
    ahb_execute();
    expect_response(0, {16'h55FD, 8'(window_rounds), 8'h01}, "ahb: ID");

    // the cases are written for one window depth, and the ID must state it
    load_case("sat");
    if (window_rounds * int'(case_config[3]) != case_words)
      fail($sformatf("ahb: ID gives %0d rounds a window, the cases have %0d words for %0d windows",
                     window_rounds, case_words, case_config[3]));
    expect_response(1, '0, "ahb: PATCH_ENABLE reset");
    expect_response(2, '1, "ahb: PATCH_IDLE reset");
    expect_response(3, '0, "ahb: PATCH_ERROR reset");
    expect_response(4, '0, "ahb: BACKLOG_CREDIT reset");
    expect_response(5, '0, "ahb: PREEMPT_THRESHOLD reset");
    expect_response(6, 32'h2, "ahb: CONFIG_STATUS after the first copy");
    for (int i = 7; i < 11; i++)
      expect_response(i, '0, "ahb: counter reset");
    for (int p = 0; p < patch_count; p++)
      expect_response(11 + p, BUDGET_RESET, $sformatf("ahb: DEADLINE_BUDGET[%0d] reset", p));

    // every writable register, each with its own value, read back in one burst
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ENABLE, 32'hA5C3_0000));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, '1));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, 32'hFFF5_A5A5));
    for (int p = 0; p < patch_count; p++)
      ahb_requests.push_back(ahb_transfer(1'b1, budget_address(p), 32'hABC0_0000 | 32'(p * 4099 + 17)));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ENABLE, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_BACKLOG_CREDIT, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPT_THRESHOLD, '0));
    for (int p = 0; p < patch_count; p++)
      ahb_requests.push_back(ahb_transfer(1'b0, budget_address(p), '0));
    ahb_execute();
    expect_response(35, 32'hA5C3_0000, "ahb: PATCH_ENABLE");
    expect_response(36, FIELD_20_BITS, "ahb: BACKLOG_CREDIT holds 20 bits");
    expect_response(37, 32'h0005_A5A5, "ahb: PREEMPT_THRESHOLD holds 20 bits");
    for (int p = 0; p < patch_count; p++)
      expect_response(38 + p, 32'(p * 4099 + 17) & FIELD_20_BITS, $sformatf("ahb: DEADLINE_BUDGET[%0d]", p));

    // read-only registers ignore writes
    wait_status_fresh();
    ahb_read(ADDR_PATCH_IDLE, value);
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_ID, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_IDLE, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_CONFIG_STATUS, 32'h0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_JOBS_DONE, '1));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_DEADLINE_MISSES, '1));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPTIONS, '1));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_ROUNDS_DROPPED, '1));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_ID, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_IDLE, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_JOBS_DONE, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_DEADLINE_MISSES, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPTIONS, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_ROUNDS_DROPPED, '0));
    ahb_execute();
    expect_response(7, {16'h55FD, 8'(window_rounds), 8'h01}, "ahb: ID after a write");
    expect_response(8, value, "ahb: PATCH_IDLE after a write");
    for (int i = 9; i < 13; i++)
      expect_response(i, '0, "ahb: counter after a write");

    // unmapped addresses read zero and ignore writes
    unmapped = '{12'h01C, 12'h030, 12'h03C, 12'h07C, 12'h100, 12'h104, 12'h800, 12'hFFC};
    foreach (unmapped[i])
      ahb_requests.push_back(ahb_transfer(1'b1, unmapped[i], '1));
    foreach (unmapped[i])
      ahb_requests.push_back(ahb_transfer(1'b0, unmapped[i], '0));
    ahb_execute();
    foreach (unmapped[i])
      expect_response(8 + i, '0, $sformatf("ahb: unmapped address 0x%03h", unmapped[i]));
    expect_register(ADDR_PATCH_ENABLE, 32'hA5C3_0000, "ahb: PATCH_ENABLE after unmapped writes");
    expect_register(budget_address(31), 32'(31 * 4099 + 17) & FIELD_20_BITS,
                    "ahb: DEADLINE_BUDGET[31] after unmapped writes");

    // byte and halfword writes change nothing, reads of any size return the word
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ENABLE, '1, 3'd0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ENABLE, '1, 3'd1));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, '0, 3'd1));
    ahb_requests.push_back(ahb_transfer(1'b1, budget_address(5), '0, 3'd0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ENABLE, '0, 3'd0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_BACKLOG_CREDIT, '0, 3'd1));
    ahb_requests.push_back(ahb_transfer(1'b0, budget_address(5), '0, 3'd0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_ID, '0, 3'd1));
    ahb_execute();
    expect_response(4, 32'hA5C3_0000, "ahb: PATCH_ENABLE after byte and halfword writes");
    expect_response(5, FIELD_20_BITS, "ahb: BACKLOG_CREDIT after a halfword write");
    expect_response(6, 32'(5 * 4099 + 17) & FIELD_20_BITS, "ahb: DEADLINE_BUDGET[5] after a byte write");
    expect_response(7, {16'h55FD, 8'(window_rounds), 8'h01}, "ahb: ID by a halfword read");

    // transfers that are not selected, idle, or not ready
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, 32'h1));
    ahb_requests[0].trans = TRANS_IDLE;
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, 32'h2));
    ahb_requests[1].select = 1'b0;
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, 32'h3));
    ahb_requests[2].ready = 1'b0;
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPT_THRESHOLD, '0));
    ahb_requests[3].select = 1'b0;
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPT_THRESHOLD, '0));
    ahb_execute();
    expect_response(4, 32'h0005_A5A5, "ahb: PREEMPT_THRESHOLD after transfers that are not taken");

    // back to back, each read in the data phase after a write to its address
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, 32'h11));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, 32'h22));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_BACKLOG_CREDIT, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PREEMPT_THRESHOLD, '0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, 32'h33));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_BACKLOG_CREDIT, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_BACKLOG_CREDIT, '0));
    ahb_requests.push_back(ahb_transfer(1'b1, budget_address(7), 32'h44));
    ahb_requests.push_back(ahb_transfer(1'b0, budget_address(7), '0));
    ahb_requests.push_back(ahb_transfer(1'b0, budget_address(8), '0));
    ahb_execute();
    expect_response(2, 32'h11, "ahb: back-to-back BACKLOG_CREDIT");
    expect_response(3, 32'h22, "ahb: back-to-back PREEMPT_THRESHOLD");
    expect_response(5, 32'h33, "ahb: read right after a write");
    expect_response(6, 32'h33, "ahb: second read");
    expect_response(8, 32'h44, "ahb: DEADLINE_BUDGET[7] right after a write");
    expect_response(9, 32'(8 * 4099 + 17) & FIELD_20_BITS, "ahb: DEADLINE_BUDGET[8] untouched");

    // defaults back, a copy seen in flight, then valid
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_BACKLOG_CREDIT, '0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PREEMPT_THRESHOLD, '0));
    for (int p = 0; p < patch_count; p++)
      ahb_requests.push_back(ahb_transfer(1'b1, budget_address(p), BUDGET_RESET));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ENABLE, 32'h0000_0008));
    for (int i = 0; i < 8; i++)
      ahb_requests.push_back(ahb_transfer(1'b0, ADDR_CONFIG_STATUS, '0));
    ahb_execute();
    busy_seen = 1'b0;
    for (int i = 35; i < 43; i++)
      busy_seen |= ahb_responses[i][0];
    if (!busy_seen)
      fail("ahb: CONFIG_STATUS never shows a copy in flight after a write");
    wait_config_valid("ahb");

    // write 1 to clear
    schedule.delete();
    schedule.push_back({16'd0, syndrome_word(3, 7, '0)});
    start_traffic(0);
    wait (!traffic_busy);
    wait_register_bits(ADDR_PATCH_ERROR, '1, 32'h0000_0008, 400, "ahb: PATCH_ERROR after a wrong round");
    wait_status_fresh();
    expect_register(ADDR_ROUNDS_DROPPED, 32'h1, "ahb: ROUNDS_DROPPED after a wrong round");
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ERROR, '0));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ERROR, '0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ERROR, 32'hFFFF_FFF7));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ERROR, '0));
    ahb_requests.push_back(ahb_transfer(1'b1, ADDR_PATCH_ERROR, 32'h0000_0008));
    ahb_requests.push_back(ahb_transfer(1'b0, ADDR_PATCH_ERROR, '0));
    ahb_execute();
    expect_response(1, 32'h0000_0008, "ahb: PATCH_ERROR after writing 0");
    expect_response(3, 32'h0000_0008, "ahb: PATCH_ERROR after writing 1 to other bits");
    expect_response(5, '0, "ahb: PATCH_ERROR after writing 1 to its bit");
    wait_config_valid("ahb clear");

    // the core error is gone too: round 0 is taken
    schedule.delete();
    schedule.push_back({16'd0, syndrome_word(3, 0, '0)});
    start_traffic(0);
    wait (!traffic_busy);
    core_cycles(30);
    wait_status_fresh();
    expect_register(ADDR_ROUNDS_DROPPED, 32'h1, "ahb: ROUNDS_DROPPED after the clear");
    expect_register(ADDR_PATCH_ERROR, '0, "ahb: PATCH_ERROR after the clear");
    ahb_read(ADDR_PATCH_IDLE, value);
    if (value !== 32'hFFFF_FFF7)
      fail($sformatf("ahb: PATCH_IDLE 0x%08h with patch 3 enabled", value));

    // A clear whose copy lands in the cycle in which a word of the expected round is checked. Each trial
    // sets the error with a wrong round, clears it and offers one word of the expected round at the given
    // core edge after the write. Trials of one phase start a common period apart, so the offsets step
    // across the landing edge one by one. The word may drop, but the bit must clear in every trial.
    origin = $realtime;
    expected_round = 1;
    dropped = 1;
    pairs_before = 0;
    pairs_in = 0;
    pairs_after = 0;
    for (int phase = 0; phase < 8; phase++) begin
      string outcomes;
      string pair_outcomes;
      outcomes = "";
      pair_outcomes = "";
      first_written = -1;
      first_offset = -1;
      for (int offset = 0; offset < 8; offset++) begin
        string label;
        label = $sformatf("ahb: clear at phase %0d, word at core edge %0d after the write", phase, offset);
        wait_clock_phase(origin);
        ahb_cycles(phase);
        schedule.delete();
        schedule.push_back({16'd0, syndrome_word(3, expected_round + 2, '0)});
        start_traffic(0);
        wait (!traffic_busy);
        dropped++;
        core_cycles(4);
        ahb_write(ADDR_PATCH_ERROR, 32'h0000_0008);
        @(posedge ahb_hclk);
        write_cycle = core_cycle;
        core_cycles(offset);
        schedule.delete();
        schedule.push_back({16'd0, syndrome_word(3, expected_round, '0)});
        start_traffic(0);
        wait (!traffic_busy);
        core_cycles(20);
        wait_status_fresh();
        wait_status_fresh();
        ahb_read(ADDR_ROUNDS_DROPPED, value);
        if (value == 32'(dropped + 1)) begin
          dropped++;
          outcomes = {outcomes, "d"};
        end else if (value == 32'(dropped)) begin
          expected_round++;
          outcomes = {outcomes, "w"};
          if (first_written < 0) begin
            first_written = int'(last_accept_cycle - write_cycle);
            first_offset = offset;
          end
        end else begin
          fail($sformatf("%s: ROUNDS_DROPPED %0d, expected %0d or %0d", label, value, dropped, dropped + 1));
          outcomes = {outcomes, "?"};
        end
        expect_register(ADDR_PATCH_ERROR, '0, label);
      end

      // the offsets must step across the landing, from dropped words to written ones
      $display("ahb: clear at phase %0d, words at core edges 0 to 7 after the write: %s, the first written word checked at rising core edge %0d",
               phase, outcomes, first_written);
      if (outcomes.substr(0, 0) != "d" || outcomes.substr(7, 7) != "w")
        fail($sformatf("ahb: clear at phase %0d, the words do not step across the landing (%s)", phase, outcomes));
      landing_offsets[first_offset]++;
      landing_edges[first_written]++;

      // The same clear against two words back to back, round e + 5 and then the expected round e, with
      // the wrong round checked from two cycles before the landing cycle to two after it. The landing
      // cycle is the one before the first written word above, since the bit clears at its end. A wrong
      // round checked before that cycle is cleared with the bit, and a later word of round e is written.
      // In the landing cycle or after it, the wrong round sets the bit. The word of round e is dropped
      // in every trial, so each pair adds two to ROUNDS_DROPPED.
      landing = first_written - 1;
      for (int offset = first_offset - 3; offset <= first_offset + 1; offset++) begin
        string label;
        logic [31:0] expected_error;
        if (offset < 0 || offset > 7)
          continue;
        label = $sformatf("ahb: clear at phase %0d, pair at core edge %0d after the write", phase, offset);
        wait_clock_phase(origin);
        ahb_cycles(phase);
        schedule.delete();
        schedule.push_back({16'd0, syndrome_word(3, expected_round + 2, '0)});
        start_traffic(0);
        wait (!traffic_busy);
        dropped++;
        core_cycles(4);
        ahb_write(ADDR_PATCH_ERROR, 32'h0000_0008);
        @(posedge ahb_hclk);
        write_cycle = core_cycle;
        core_cycles(offset);
        schedule.delete();
        schedule.push_back({16'd0, syndrome_word(3, expected_round + 5, '0)});
        schedule.push_back({16'd0, syndrome_word(3, expected_round, '0)});
        first_accept_cycle = -1;
        start_traffic(0);
        wait (!traffic_busy);
        wrong_checked = int'(first_accept_cycle - write_cycle);
        if (last_accept_cycle != first_accept_cycle + 1)
          fail($sformatf("%s: the two words are taken %0d cycles apart", label, last_accept_cycle - first_accept_cycle));
        core_cycles(20);
        wait_status_fresh();
        wait_status_fresh();

        ahb_read(ADDR_ROUNDS_DROPPED, value);
        if (value != 32'(dropped + 2)) begin
          fail($sformatf("%s, wrong round checked %0d cycles from the landing: ROUNDS_DROPPED %0d, expected %0d",
                         label, wrong_checked - landing, value, dropped + 2));
          if (value == 32'(dropped + 1))
            expected_round++;
        end
        dropped = int'(value);

        expected_error = wrong_checked >= landing ? 32'h0000_0008 : '0;
        ahb_read(ADDR_PATCH_ERROR, value);
        if (value !== expected_error)
          fail($sformatf("%s, wrong round checked %0d cycles from the landing: PATCH_ERROR 0x%08h, expected 0x%08h",
                         label, wrong_checked - landing, value, expected_error));
        pair_outcomes = {pair_outcomes, $sformatf(" %0d%s", wrong_checked - landing, value[3] ? "s" : "c")};
        if (wrong_checked < landing)
          pairs_before++;
        else if (wrong_checked == landing)
          pairs_in++;
        else
          pairs_after++;

        // a clear bit takes the next word of the expected round
        if (value[3] == 1'b0) begin
          schedule.delete();
          schedule.push_back({16'd0, syndrome_word(3, expected_round, '0)});
          start_traffic(0);
          wait (!traffic_busy);
          core_cycles(20);
          wait_status_fresh();
          wait_status_fresh();
          ahb_read(ADDR_ROUNDS_DROPPED, value);
          if (value != 32'(dropped))
            fail($sformatf("%s: the word of round %0d after the clear is dropped", label, expected_round));
          else
            expected_round++;
          dropped = int'(value);
        end
      end
      $display("ahb: clear at phase %0d, pairs by the cycle of the wrong round from the landing (c clear, s set):%s",
               phase, pair_outcomes);
    end

    // The copy lands on one of two rising core edges after the write, by the phase of the clocks. The words
    // are offered after falling edges, and whether the first of those comes before the first rising edge
    // depends on that phase as well, so the two counts of the landing differ. The phases must reach both
    // landing edges in each count.
    landings = "ahb: phases by the first written word, at core edge";
    foreach (landing_offsets[offset])
      landings = {landings, $sformatf(" %0d in %0d,", offset, landing_offsets[offset])};
    landings = {landings, " checked at rising core edge"};
    foreach (landing_edges[checked_edge])
      landings = {landings, $sformatf(" %0d in %0d,", checked_edge, landing_edges[checked_edge])};
    $display("%s", landings.substr(0, landings.len() - 2));
    if (landing_offsets.num() < 2 || landing_edges.num() < 2)
      fail("ahb: the phases reach only one of the two landing edges in one of the counts");

    // the pairs must place the wrong round before, in and after the landing cycle
    $display("ahb: pairs with the wrong round checked before the landing cycle %0d, in it %0d, after it %0d",
             pairs_before, pairs_in, pairs_after);
    if (pairs_before == 0 || pairs_in == 0 || pairs_after == 0)
      fail("ahb: the pairs miss the cycles before, in or after the landing");
  endtask

  // test mode
  task automatic shift_cycles(int count, output int rises, output int wrong_periods);
    logic last;
    longint last_rise;
    logic [159:0] pattern;
    last = scan_clk;
    last_rise = -1;
    rises = 0;
    wrong_periods = 0;
    repeat (count) begin
      @(negedge core_clk);
      pattern = {random_word(), random_word(), random_word(), random_word(), random_word()};
      scan_in = pattern[SCAN_PINS-1:0];
      if (scan_clk && !last) begin
        if (last_rise >= 0 && core_cycle - last_rise != 4)
          wrong_periods++;
        last_rise = core_cycle;
        rises++;
      end
      last = scan_clk;
    end
  endtask

  // a read of ID held on the AHB pins through a capture, which the fabric's single capture pulse must take
  task automatic hold_id_read(bit hold);
    ahb_hready = 1'b1;
    ahb_hsel = hold;
    ahb_htrans = hold ? TRANS_NONSEQ : TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = hold ? ADDR_ID : '0;
  endtask

  always @(negedge core_clk) begin
    if (id_watch && ahb_hrdata === {16'h55FD, 8'(window_rounds), 8'h01})
      id_seen = 1'b1;
  end

  task automatic quick_check(string label);
    longint done_cycle;
    logic [31:0] jobs_before;
    ahb_read(ADDR_JOBS_DONE, jobs_before);
    build_single_error_schedule(1, 0);
    configure_single_error(label);
    start_traffic(0);
    wait (!traffic_busy);
    wait_jobs(int'(jobs_before) + expected_jobs, 20000, label, done_cycle);
    check_frames(label);
  endtask

  task automatic test_resets_after_scan();
    @(negedge core_clk);
    fork
      hold_core_reset();
      hold_fabric_reset();
    join
    @(negedge core_clk);
    frm_pending.delete();
    bench_armed = 1'b1;
    wait_config_valid("test_mode reset");
  endtask

  task automatic test_test_mode();
    int rises;
    int wrong_periods;
    longint done_cycle;
    logic [31:0] value;
    watchdog_limit = 40000;

    // power-up: both resets from the start, scan inputs moving while test_mode is low
    bench_armed = 1'b0;
    for (int cycle = 0; cycle < 24; cycle++) begin
      shift_cycles(1, rises, wrong_periods);
      scan_en = random_word() % 2 == 0;
    end
    scan_en = 1'b0;
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    bench_armed = 1'b1;
    read_window_rounds();
    wait_config_valid("test_mode power-up");
    quick_check("test_mode power-up");

    // shift, capture, shift, then exit with the muxes at each phase
    for (int phase = 0; phase < 4; phase++) begin
      string label;
      label = $sformatf("test_mode exit %0d", phase);
      // the data phase register holds PATCH_ENABLE, not ID, when test mode starts
      if (phase == 0)
        ahb_read(ADDR_PATCH_ENABLE, value);

      bench_armed = 1'b0;
      @(negedge core_clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      shift_cycles(16, rises, wrong_periods);
      if (phase == 0)
        hold_id_read(1'b1);
      shift_cycles(32, rises, wrong_periods);
      if (rises < 7 || wrong_periods != 0)
        fail($sformatf("%s: scan_clk rose %0d times in 32 shift cycles, %0d periods not 4 cycles",
                       label, rises, wrong_periods));
      id_seen = 1'b0;
      id_watch = phase == 0;
      scan_en = 1'b0;
      shift_cycles(24, rises, wrong_periods);
      scan_en = 1'b1;
      shift_cycles(48, rises, wrong_periods);
      if (rises < 4 || wrong_periods != 0)
        fail($sformatf("%s: after capture scan_clk rose %0d times in 48 shift cycles, %0d periods not 4 cycles",
                       label, rises, wrong_periods));
      if (phase == 0) begin
        id_watch = 1'b0;
        hold_id_read(1'b0);
        if (!id_seen)
          fail($sformatf("%s: ahb_hrdata never showed ID after a capture with a read of ID on the AHB pins", label));
      end

      rises = 0;
      while (rises == 0)
        shift_cycles(1, rises, wrong_periods);
      core_cycles(phase);
      test_mode = 1'b0;
      scan_en = 1'b0;
      core_cycles(8);
      test_resets_after_scan();
      quick_check(label);
    end

    // scan_en toggling in functional mode changes nothing
    test_resets_after_scan();
    scan_toggling = 1'b1;
    fork
      begin
        while (scan_toggling) begin
          core_cycles(random_range(1, 9));
          scan_en = ~scan_en;
        end
      end
    join_none
    run_case("short", '1, done_cycle);
    scan_toggling = 1'b0;
    core_cycles(12);
    scan_en = 1'b0;
    expect_no_drops("test_mode short");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
    void'(random_word());
    check_masks = layout_table();

    case (test_name)
      "workload": test_workload();
      "load90": test_load90();
      "preempt": test_preempt();
      "dense": test_dense();
      "dense_all": test_dense_all();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "frame_port": test_frame_port();
      "overflow": test_overflow();
      "ahb": test_ahb();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
