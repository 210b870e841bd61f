module ufd_port_monitor (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         syn_ready,
  input  logic         frm_req_valid,
  input  logic         frm_req_ready,
  input  logic         frm_rsp_valid,
  input  logic [63:0]  frm_rsp_data,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,
  input  logic         test_mode,
  input  logic [130:0] scan_out,
  input  logic         scan_clk,
  output int           errors
);

  logic core_armed = 1'b0;
  logic ahb_armed = 1'b0;
  logic [3:0] frm_taken = '0;
  logic [2:0] reset_history = '0;

  initial errors = 0;

  // arming
  always @(posedge core_clk) begin
    if (test_mode)
      core_armed <= 1'b0;
    else if (!core_rst_n)
      core_armed <= 1'b1;
  end

  always @(posedge ahb_hclk) begin
    if (test_mode)
      ahb_armed <= 1'b0;
    else if (!ahb_hresetn)
      ahb_armed <= 1'b1;
  end

  // both readies are low at every edge that sees the pin low and at the two synchronizer edges after release
  always @(posedge core_clk) begin
    reset_history <= {reset_history[1:0], !core_rst_n};
  end

  no_syn_transfer_in_reset : assert property (
    @(posedge core_clk) disable iff (!core_armed || test_mode)
    (!core_rst_n || |reset_history) |-> !syn_ready
  ) else begin
    errors++;
    $display("BENCH FAIL syn_ready high during or right after core reset at %0t", $realtime);
  end

  no_frm_transfer_in_reset : assert property (
    @(posedge core_clk) disable iff (!core_armed || test_mode)
    (!core_rst_n || |reset_history) |-> !frm_req_ready
  ) else begin
    errors++;
    $display("BENCH FAIL frm_req_ready high during or right after core reset at %0t", $realtime);
  end

  // frame response four cycles after the request
  always @(posedge core_clk) begin
    if (!core_rst_n || test_mode)
      frm_taken <= '0;
    else
      frm_taken <= {frm_taken[2:0], frm_req_valid && frm_req_ready};
  end

  frm_response_latency : assert property (
    @(posedge core_clk) disable iff (!core_armed || test_mode || !core_rst_n || (|reset_history))
    frm_rsp_valid == frm_taken[3]
  ) else begin
    errors++;
    $display("BENCH FAIL frm_rsp_valid is %0d, request taken four cycles before is %0d at %0t",
             frm_rsp_valid, frm_taken[3], $realtime);
  end

  frm_response_upper_bits : assert property (
    @(posedge core_clk) disable iff (!core_armed || test_mode)
    frm_rsp_valid |-> frm_rsp_data[63:49] == '0
  ) else begin
    errors++;
    $display("BENCH FAIL frm_rsp_data bits 63:49 not zero at %0t", $realtime);
  end

  // zero wait states, okay responses
  ahb_no_wait_state : assert property (
    @(posedge ahb_hclk) disable iff (!ahb_armed || test_mode)
    ahb_hreadyout
  ) else begin
    errors++;
    $display("BENCH FAIL ahb_hreadyout low at %0t", $realtime);
  end

  ahb_okay_response : assert property (
    @(posedge ahb_hclk) disable iff (!ahb_armed || test_mode)
    !ahb_hresp
  ) else begin
    errors++;
    $display("BENCH FAIL ahb_hresp high at %0t", $realtime);
  end

  // test outputs gated by test_mode
  scan_out_gated : assert property (
    @(posedge core_clk)
    (!test_mode && !$past(test_mode)) |-> scan_out == '0
  ) else begin
    errors++;
    $display("BENCH FAIL scan_out not low outside test mode at %0t", $realtime);
  end

  scan_clk_gated : assert property (
    @(negedge core_clk)
    (!test_mode && !$past(test_mode)) |-> !scan_clk
  ) else begin
    errors++;
    $display("BENCH FAIL scan_clk not low outside test mode at %0t", $realtime);
  end

endmodule
