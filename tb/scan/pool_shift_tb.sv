`timescale 1ps/1ps

module pool_shift_tb;

  `include "chains.svh"

  localparam int CORE_PERIOD = 1176;
  localparam int AHB_PERIOD = 2000;
  localparam int MARGIN = CORE_PERIOD / 2;
  localparam int EDGES = LONGEST + 64;

  // first shift edge of pair k, in core cycles after the scan_clk edge that registers scan_en high
  localparam int FIRST_EDGE = 12;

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

  bit observed [CHAINS][EDGES];

  ufd_pool dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .syn_valid(1'b0),
    .syn_ready(syn_ready),
    .syn_data(64'd0),
    .frm_req_valid(1'b0),
    .frm_req_ready(frm_req_ready),
    .frm_req_row(6'd0),
    .frm_rsp_valid(frm_rsp_valid),
    .frm_rsp_data(frm_rsp_data),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk(scan_clk)
  );

  `include "scan_check.svh"

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;

  initial begin
    int cycle;
    int shifted;

    // reset in functional mode, then test entry with core_rst_n held high
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    repeat (16) @(negedge core_clk);
    test_mode = 1'b1;
    repeat (8) @(posedge scan_clk);

    // scan_en and the first bit just after a scan_clk edge, registered at the next one
    #(MARGIN);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    @(posedge scan_clk);
    start_activity();

    // pair k shifts at FIRST_EDGE + k + 4 n; drive half a core cycle after its edge, strobe half a cycle before the next
    cycle = 0;
    shifted = 0;
    while (shifted < CHAINS * EDGES) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int since;
        since = cycle - FIRST_EDGE - CHAIN_PHASE[chain];
        if (since >= 0 && since % 4 == 0 && since / 4 + 1 < EDGES) begin
          scan_in[chain] = pattern(chain, since / 4 + 1);
        end
        if (since >= 3 && since % 4 == 3 && since / 4 < EDGES) begin
          observed[chain][since / 4] = scan_out[chain];
          shifted++;
        end
      end
      cycle++;
    end

    stop_activity();
    judge();
  end

endmodule
