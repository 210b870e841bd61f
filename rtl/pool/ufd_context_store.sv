module ufd_context_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic         write_carry,
  input  logic [9:0]   write_row,
  input  logic [127:0] write_data,
  output logic         write_grant,
  input  logic         read_valid,
  input  logic         read_carry,
  input  logic [9:0]   read_row,
  output logic         read_grant,
  output logic         read_data_valid,
  output logic [127:0] read_data
);

  // request classes in round-robin order
  localparam int SAVE_WRITE = 0;
  localparam int CARRY_WRITE = 1;
  localparam int RELOAD_READ = 2;
  localparam int CARRY_READ = 3;

  logic [3:0] request [4];
  logic [3:0] grant [4];
  logic [1:0] last [4];
  logic [3:0] write_granted;
  logic [3:0] read_granted;
  logic [127:0] macro_data [4];
  logic read_issued;
  logic [3:0] read_select;
  logic [127:0] read_value;
  logic data_clock;
  logic data_valid;
  logic [127:0] data_q;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign request[m][SAVE_WRITE] = write_valid && !write_carry && write_row[9:8] == m[1:0];
    assign request[m][CARRY_WRITE] = write_valid && write_carry && write_row[9:8] == m[1:0];
    assign request[m][RELOAD_READ] = read_valid && !read_carry && read_row[9:8] == m[1:0];
    assign request[m][CARRY_READ] = read_valid && read_carry && read_row[9:8] == m[1:0];

    // round robin from the class after the last one granted
    always_comb begin
      logic [1:0] candidate;
      logic found;
      grant[m] = 4'd0;
      found = 1'b0;
      for (int i = 1; i <= 4; i++) begin
        candidate = last[m] + 2'(i);
        if (!found && request[m][candidate]) begin
          grant[m][candidate] = 1'b1;
          found = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last[m] <= 2'(CARRY_READ);
      end else if (grant[m] != 4'd0) begin
        last[m] <= grant[m][SAVE_WRITE] ? 2'(SAVE_WRITE)
                 : grant[m][CARRY_WRITE] ? 2'(CARRY_WRITE)
                 : grant[m][RELOAD_READ] ? 2'(RELOAD_READ)
                 : 2'(CARRY_READ);
      end
    end

    assign write_granted[m] = grant[m][SAVE_WRITE] || grant[m][CARRY_WRITE];
    assign read_granted[m] = grant[m][RELOAD_READ] || grant[m][CARRY_READ];

    ufd_context_ram u_ram (
      .clk(clk),
      .enable(write_granted[m] || read_granted[m]),
      .write(write_granted[m]),
      .address(write_granted[m] ? write_row[7:0] : read_row[7:0]),
      .write_data(write_data),
      .read_data(macro_data[m])
    );
  end

  assign write_grant = write_granted != 4'd0;
  assign read_grant = read_granted != 4'd0;

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_issued <= read_grant;
      data_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_select <= read_granted;
    end
  end

  always_comb begin
    read_value = '0;
    for (int m = 0; m < 4; m++) begin
      read_value |= macro_data[m] & {128{read_select[m]}};
    end
  end

  ufd_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(test_enable),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= read_value;
  end

  assign read_data_valid = data_valid;
  assign read_data = data_q;

endmodule
