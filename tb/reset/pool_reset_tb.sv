`timescale 1ps/1ps

module pool_reset_tb;

  localparam int CORE_PERIOD = 1176;
  localparam int AHB_PERIOD = 2000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 2;
  localparam int CHECKED_CYCLES = 200;
  localparam int CHAINS = $bits(dut.scan_out);

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ahb_hresetn = 1'bx;

  logic syn_ready;
  logic frm_req_ready;
  logic frm_rsp_valid;
  logic [63:0] frm_rsp_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [CHAINS-1:0] scan_out;
  logic scan_clk;

  // idle inputs, with every data bus unknown
  ufd_pool dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .syn_valid(1'b0),
    .syn_ready(syn_ready),
    .syn_data(64'bx),
    .frm_req_valid(1'b0),
    .frm_req_ready(frm_req_ready),
    .frm_req_row(6'bx),
    .frm_rsp_valid(frm_rsp_valid),
    .frm_rsp_data(frm_rsp_data),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'bx),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'bx),
    .ahb_hsize(3'bx),
    .ahb_hwdata(32'bx),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({CHAINS{1'bx}}),
    .scan_out(scan_out),
    .scan_clk(scan_clk)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;

  int errors = 0;

  // a reduction, because $isunknown of a concatenation is wrong in Icarus 13
  task automatic check(string name, logic [127:0] value, string clock, int cycle);
    if ((^value) === 1'bx) begin
      if (errors < 20) $display("%s unknown (%h) %0d %s cycles after reset", name, value, cycle, clock);
      errors++;
    end
  endtask

  // both resets at their minimum length from power-up, asserted after time 0 so that every asynchronous clear sees an edge
  initial begin
    #1 ahb_hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
    #1 ahb_hresetn = 1'b1;
  end

  initial begin
    #1 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
  end

  initial begin
    @(posedge core_rst_n);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge core_clk);
      check("syn_ready", syn_ready, "core", cycle);
      check("frm_req_ready", frm_req_ready, "core", cycle);
      check("frm_rsp_valid", frm_rsp_valid, "core", cycle);
      check("scan_clk", scan_clk, "core", cycle);
      check("scan_out", scan_out, "core", cycle);
    end
    $display("syn_ready %b, frm_req_ready %b after %0d core cycles", syn_ready, frm_req_ready, CHECKED_CYCLES);
    if (errors == 0) begin
      $display("RESET CHECK PASS: no control output unknown in %0d core cycles after reset", CHECKED_CYCLES);
    end else begin
      $display("RESET CHECK FAIL: %0d unknown samples", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    @(posedge ahb_hresetn);
    for (int cycle = 0; ; cycle++) begin
      @(negedge ahb_hclk);
      check("ahb_hreadyout", ahb_hreadyout, "ahb", cycle);
      check("ahb_hresp", ahb_hresp, "ahb", cycle);
    end
  end

endmodule
