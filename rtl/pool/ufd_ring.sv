module ufd_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [8:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [8:0]  read_row,
  output logic        read_grant,
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  logic [1:0] write_select;
  logic [1:0] read_select;
  logic [63:0] macro_data [2];
  logic read_issued;
  logic read_macro;
  logic data_valid;
  logic [63:0] data_q;

  // the ingress write goes first, the read waits a cycle
  assign read_grant = read_valid && !(write_valid && write_row[8] == read_row[8]);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign write_select[m] = write_valid && write_row[8] == m[0];
    assign read_select[m] = read_grant && read_row[8] == m[0];

    ufd_ring_ram u_ram (
      .clk(clk),
      .enable(write_select[m] || read_select[m]),
      .write(write_select[m]),
      .address(write_select[m] ? write_row[7:0] : read_row[7:0]),
      .write_data(write_data),
      .read_data(macro_data[m])
    );
  end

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
      read_macro <= read_row[8];
    end
    if (read_issued) begin
      data_q <= macro_data[read_macro];
    end
  end

  assign read_data_valid = data_valid;
  assign read_data = data_q;

endmodule
