`timescale 1ps/1ps

module tile_reset_tb;

  localparam int PERIOD = 1176;
  localparam int RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 200;
  localparam int CHAINS = $bits(dut.scan_out);

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic dn_ready;
  logic up_valid;
  logic [63:0] up_data;
  logic [CHAINS-1:0] scan_out;

  // idle links, with the down-link data unknown
  ufd_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .dn_valid(1'b0),
    .dn_ready(dn_ready),
    .dn_data(64'bx),
    .up_valid(up_valid),
    .up_ready(1'b0),
    .up_data(up_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({CHAINS{1'bx}}),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  initial begin
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      // a reduction, because $isunknown of a concatenation is wrong in Icarus 13
      if ((^{dn_ready, up_valid}) === 1'bx) begin
        if (errors < 20) $display("dn_ready %b, up_valid %b, %0d cycles after reset", dn_ready, up_valid, cycle);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS: no control output unknown in %0d cycles after reset", CHECKED_CYCLES);
    end else begin
      $display("RESET CHECK FAIL: %0d unknown samples", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
