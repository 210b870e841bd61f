`timescale 1ps/1ps

module tile_shift_tb;

  `include "chains.svh"

  localparam int PERIOD = 4704;
  localparam int MARGIN = PERIOD / 8;
  localparam int EDGES = LONGEST + 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] up_data;
  logic dn_ready;
  logic up_valid;

  bit observed [CHAINS][EDGES];

  ufd_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .dn_valid(1'b0),
    .dn_ready(dn_ready),
    .dn_data(64'd0),
    .up_valid(up_valid),
    .up_ready(1'b0),
    .up_data(up_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_check.svh"

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    @(negedge clk);
    start_activity();

    // shift: drive just after each edge, strobe just before the next
    for (int edge_count = 0; edge_count < EDGES; edge_count++) begin
      @(posedge clk);
      #(MARGIN);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_count + 1);
      end
      #(PERIOD - 2 * MARGIN);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_count] = scan_out[chain];
      end
    end

    stop_activity();
    judge();
  end

endmodule
