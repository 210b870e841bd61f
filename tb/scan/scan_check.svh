function automatic bit pattern(int chain, int index);
  logic [31:0] mixed;
  mixed = 32'(chain) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA77;
  mixed = mixed ^ (mixed >> 15);
  mixed = mixed * 32'h2C1B3C6D;
  mixed = mixed ^ (mixed >> 12);
  return mixed[7];
endfunction

string activity_file;

task automatic start_activity();
  if ($value$plusargs("activity=%s", activity_file)) begin
    $dumpfile(activity_file);
    $dumpvars(0, dut);
  end
endtask

task automatic stop_activity();
  if (activity_file != "") begin
    $dumpflush;
    $dumpoff;
  end
endtask

// mismatches of the observed stream against the input delayed by a length, with a polarity
function automatic int mismatches(int chain, int length, bit inverts);
  int count = 0;
  for (int index = length - 1; index < EDGES; index++) begin
    if (observed[chain][index] != (pattern(chain, index - length + 1) ^ inverts)) begin
      count++;
    end
  end
  return count;
endfunction

task automatic judge();
  int failed = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    int errors;
    int compared;
    string verdict;
    string polarity;
    compared = EDGES - CHAIN_LENGTH[chain] + 1;
    if (CHAIN_LENGTH[chain] == 0) begin
      errors = EDGES;
      compared = 0;
    end else begin
      errors = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
    end
    verdict = errors == 0 ? "PASS" : "FAIL";
    polarity = CHAIN_INVERTS[chain] ? "inverting" : "not inverting";
    $display("chain %0d: phase %0d, %0d flops, %s, %0d bits compared, %0d mismatches, %s", chain, CHAIN_PHASE[chain],
             CHAIN_LENGTH[chain], polarity, compared, errors, verdict);
    if (errors != 0) begin
      failed++;

      // the length and polarity the stream shows, if any
      for (int length = 1; length <= EDGES - 32; length++) begin
        for (int inverts = 0; inverts < 2; inverts++) begin
          if (mismatches(chain, length, 1'(inverts)) == 0) begin
            $display("chain %0d: the stream fits %0d flops, %s", chain, length, inverts ? "inverting" : "not inverting");
          end
        end
      end
    end
  end
  if (failed == 0) begin
    $display("SCAN SHIFT PASS: %0d chains, %0d shift edges", CHAINS, EDGES);
    $finish;
  end else begin
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $fatal(1);
  end
endtask

// watchdog
// Both shifts end within EDGES shift periods of 4,704 ps after about 100
// core periods of test entry, so twice that ends a run that hangs.
initial begin
  #(64'(EDGES) * 64'd9408 + 64'd1000000);
  $display("SCAN SHIFT FAIL: watchdog, the shift had not ended at %0t", $time);
  $finish;
end
