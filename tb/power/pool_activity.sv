`timescale 1ps/1ps

// Records the pool's activity over the window of the bench's cycles_per_job
// figure: from the first syndrome word taken to the AHB read that finds
// JOBS_DONE at the expected count. The run ends there, because Verilator
// keeps counting toggles after $dumpoff.
module pool_activity (
  input logic        ahb_hclk,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic        ahb_hready,
  input logic [11:0] ahb_haddr,
  input logic        ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input longint      core_cycle,
  input longint      first_accept_cycle,
  input int          expected_jobs
);

  import ufd_bench_pkg::*;

  string activity_file;
  longint start_ps = 0;
  longint start_cycle;
  logic jobs_read = 1'b0;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      wait (first_accept_cycle >= 0);
      start_ps = $time;
      start_cycle = core_cycle;
      $dumpfile(activity_file);
      $dumpvars(0, ufd_pool_tb.dut);
    end
  end

  // JOBS_DONE reads, sampled in their data phase
  always @(posedge ahb_hclk) begin
    if (start_ps > 0) begin
      if (jobs_read && ahb_hreadyout && ahb_hrdata == 32'(expected_jobs)) begin
        $display("ACTIVITY WINDOW from %0d ps to %0d ps, core cycles %0d to %0d, %0d jobs",
                 start_ps, $time, start_cycle, core_cycle, expected_jobs);
        $dumpflush;
        $finish;
      end
      if (!jobs_read || ahb_hreadyout)
        jobs_read <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hready && ahb_haddr == ADDR_JOBS_DONE;
    end
  end

endmodule

bind ufd_pool_tb pool_activity u_activity (
  .ahb_hclk           (ahb_hclk),
  .ahb_hsel           (ahb_hsel),
  .ahb_htrans         (ahb_htrans),
  .ahb_hwrite         (ahb_hwrite),
  .ahb_hready         (ahb_hready),
  .ahb_haddr          (ahb_haddr),
  .ahb_hreadyout      (ahb_hreadyout),
  .ahb_hrdata         (ahb_hrdata),
  .core_cycle         (core_cycle),
  .first_accept_cycle (first_accept_cycle),
  .expected_jobs      (expected_jobs)
);
