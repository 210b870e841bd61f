`timescale 1ps/1ps

module pool_capture_tb;

  `include "capture.svh"

  localparam int CORE_PERIOD = 1176;
  localparam int AHB_PERIOD = 2000;
  localparam int MARGIN = CORE_PERIOD / 2;

  // core cycles after the scan_clk edge that registers scan_en high, and after cycle 0 of the capture
  localparam int FIRST_EDGE = 12;
  localparam int MEMORY_DUMP = 15;
  localparam int LAUNCH = 20;
  localparam int CAPTURE = 21;
  localparam int FABRIC_PULSE = 24;
  localparam int UNLOAD_FIRST = 40;
  localparam int WATCHDOG_CYCLES = 4 * EDGES * 2 + 400;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic scan_clk;

  logic syn_ready;
  logic frm_req_ready;
  logic frm_rsp_valid;
  logic [63:0] frm_rsp_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic [EDGES-1:0] load [CHAINS];
  bit observed [CHAINS][EDGES];

  ufd_pool dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .syn_valid(HOLD_SYN_VALID),
    .syn_ready(syn_ready),
    .syn_data(HOLD_SYN_DATA),
    .frm_req_valid(HOLD_FRM_REQ_VALID),
    .frm_req_ready(frm_req_ready),
    .frm_req_row(HOLD_FRM_REQ_ROW),
    .frm_rsp_valid(frm_rsp_valid),
    .frm_rsp_data(frm_rsp_data),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(HOLD_AHB_HSEL),
    .ahb_haddr(HOLD_AHB_HADDR),
    .ahb_htrans(HOLD_AHB_HTRANS),
    .ahb_hwrite(HOLD_AHB_HWRITE),
    .ahb_hsize(HOLD_AHB_HSIZE),
    .ahb_hwdata(HOLD_AHB_HWDATA),
    .ahb_hready(HOLD_AHB_HREADY),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk(scan_clk)
  );

  // rising edges at the clock mux outputs and the tile pins
  longint rises [CLOCKS][$];
  longint origin_time;

  for (genvar k = 0; k < CLOCKS; k++) begin : g_clock
    always @(posedge capture_clock[k]) rises[k].push_back($time);
  end

  // pulses between the last load edge and the first unload edge, against the test protocol
  function automatic int judge_pulses();
    int failed = 0;
    string line = "";
    for (int k = 0; k < CLOCKS; k++) begin
      string cycles = "";
      int expected [$];
      int found [$];
      longint since;
      if (k == CLOCKS - 1) begin
        expected.push_back(FABRIC_PULSE);
      end else begin
        expected.push_back(LAUNCH);
        expected.push_back(CAPTURE);
      end
      foreach (rises[k][i]) begin
        since = rises[k][i] - origin_time;
        if (since > 3 * CORE_PERIOD + MARGIN && since < UNLOAD_FIRST * CORE_PERIOD - MARGIN) begin
          found.push_back(since % CORE_PERIOD == 0 ? int'(since / CORE_PERIOD) : -1);
          cycles = {cycles, $sformatf(" %0.1f", real'(since) / real'(CORE_PERIOD))};
        end
      end
      if (found.size() != expected.size()) begin
        failed++;
      end else begin
        foreach (found[i]) if (found[i] != expected[i]) failed++;
      end
      if (k != 0) line = {line, ", "};
      line = {line, CLOCK_NAME[k], " at", found.size() == 0 ? string'(" none") : cycles};
    end
    $display("CAPTURE PULSES %s: %s", failed == 0 ? "PASS" : "FAIL", line);
    return failed;
  endfunction

  // one pair's capture edge taken away, for the fault run
  task automatic drop_pulse(bit drop);
    if (drop) force dut.u_tile_3.clk = 1'b0;
    else release dut.u_tile_3.clk;
  endtask

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;

  initial begin
    #(64'(WATCHDOG_CYCLES) * CORE_PERIOD);
    $display("CAPTURE SIM FAIL: watchdog, the unload had not ended");
    $fatal(1, "watchdog");
  end

  initial begin
    string folder;
    string fault;
    int cycle;
    int origin;
    int handle;
    if (!$value$plusargs("folder=%s", folder)) $fatal(1, "no +folder");
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    $readmemb({folder, "/load.mem"}, load);

    // reset in functional mode, then test entry with core_rst_n held high
    repeat (16) @(negedge core_clk);
    core_rst_n = HOLD_CORE_RST_N;
    @(negedge ahb_hclk);
    ahb_hresetn = HOLD_AHB_HRESETN;
    repeat (16) @(negedge core_clk);
    test_mode = 1'b1;
    repeat (8) @(posedge scan_clk);

    // scan_en and the first bit just after a scan_clk edge, registered at the next one
    #(MARGIN);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = load[chain][0];
    end
    @(posedge scan_clk);

    // Pair k loads at FIRST_EDGE + k + 4 n. scan_en falls half a cycle after
    // the top's second last load edge, so that its last one is cycle 0.
    origin = FIRST_EDGE + 4 * (EDGES - 1);
    cycle = 0;
    while (cycle < origin + UNLOAD_FIRST + 4 * EDGES + 4) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int since;
        since = cycle - FIRST_EDGE - CHAIN_PHASE[chain];
        if (since >= 0 && since % 4 == 0 && since / 4 + 1 < EDGES) begin
          scan_in[chain] = load[chain][since / 4 + 1];
        end
        since = cycle - origin - UNLOAD_FIRST - CHAIN_PHASE[chain];
        if (since >= -1 && (since + 1) % 4 == 0 && (since + 1) / 4 < EDGES) begin
          observed[chain][(since + 1) / 4] = scan_out[chain];
        end
      end
      if (cycle == origin) origin_time = $time - MARGIN;
      if (cycle == origin - 4) scan_en = 1'b0;
      if (cycle == origin + 2) scan_en = 1'b1;
      if (cycle == origin + 4) scan_in = '0;
      if (cycle == origin + MEMORY_DUMP) dump_memories(folder);
      if (fault == "pulse" && cycle == origin + CAPTURE - 1) drop_pulse(1'b1);
      if (fault == "pulse" && cycle == origin + CAPTURE) drop_pulse(1'b0);
      cycle++;
    end

    handle = $fopen({folder, "/unload.txt"}, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(handle, "%0d ", chain);
      for (int edge_count = 0; edge_count < EDGES; edge_count++) $fwrite(handle, "%0d", observed[chain][edge_count]);
      $fwrite(handle, "\n");
    end
    $fclose(handle);
    void'(judge_pulses());
    $display("CAPTURE UNLOADED: %0d chains, %0d edges%s", CHAINS, EDGES, fault == "" ? string'("") : {", fault ", fault});
    $finish;
  end

endmodule
