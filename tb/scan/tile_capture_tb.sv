`timescale 1ps/1ps

module tile_capture_tb;

  `include "capture.svh"

  // the pair clock as the controller gives it, in core cycles from the last load edge
  localparam int CORE_PERIOD = 1176;
  localparam int SHIFT_PERIOD = 4 * CORE_PERIOD;
  localparam int ENABLE_FALL = 10;
  localparam int LAUNCH = 20;
  localparam int CAPTURE = 21;
  localparam int ENABLE_RISE = 34;
  localparam int UNLOAD_FIRST = 40;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] up_data;
  logic dn_ready;
  logic up_valid;

  logic [EDGES-1:0] load [CHAINS];
  bit observed [CHAINS][EDGES];

  ufd_tile dut (
    .clk(clk),
    .rst_n(HOLD_RST_N),
    .dn_valid(HOLD_DN_VALID),
    .dn_ready(dn_ready),
    .dn_data(HOLD_DN_DATA),
    .up_valid(up_valid),
    .up_ready(HOLD_UP_READY),
    .up_data(up_data),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic wait_until(longint at);
    if (at > longint'($time)) #(at - longint'($time));
  endtask

  task automatic pulse(longint at, longint width);
    wait_until(at);
    clk = 1'b1;
    #(width);
    clk = 1'b0;
  endtask

  initial begin
    string folder;
    string fault;
    longint origin;
    longint at;
    int handle;
    if (!$value$plusargs("folder=%s", folder)) $fatal(1, "no +folder");
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    $readmemb({folder, "/load.mem"}, load);

    // load: each bit half a shift period before its edge
    scan_en = 1'b1;
    origin = 64'(EDGES) * SHIFT_PERIOD;
    for (int edge_count = 0; edge_count < EDGES; edge_count++) begin
      at = origin - 64'(EDGES - 1 - edge_count) * SHIFT_PERIOD;
      wait_until(at - SHIFT_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = load[chain][edge_count];
      end
      pulse(at, SHIFT_PERIOD / 2);
    end

    // capture, with cycle 0 at the last load edge
    wait_until(origin + ENABLE_FALL * CORE_PERIOD);
    scan_en = 1'b0;
    scan_in = '0;
    pulse(origin + LAUNCH * CORE_PERIOD, CORE_PERIOD / 2);
    if (fault != "pulse") pulse(origin + CAPTURE * CORE_PERIOD, CORE_PERIOD / 2);
    wait_until(origin + ENABLE_RISE * CORE_PERIOD);
    scan_en = 1'b1;

    // unload: strobe one core period before each edge
    for (int edge_count = 0; edge_count < EDGES; edge_count++) begin
      at = origin + UNLOAD_FIRST * CORE_PERIOD + 64'(edge_count) * SHIFT_PERIOD;
      wait_until(at - CORE_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_count] = scan_out[chain];
      end
      pulse(at, SHIFT_PERIOD / 2);
    end

    handle = $fopen({folder, "/unload.txt"}, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(handle, "%0d ", chain);
      for (int edge_count = 0; edge_count < EDGES; edge_count++) $fwrite(handle, "%0d", observed[chain][edge_count]);
      $fwrite(handle, "\n");
    end
    $fclose(handle);
    $display("CAPTURE UNLOADED: %0d chains, %0d edges%s", CHAINS, EDGES, fault == "" ? string'("") : {", fault ", fault});
    $finish;
  end

endmodule
