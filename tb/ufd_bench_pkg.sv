package ufd_bench_pkg;

  localparam int CHECKS = 24;
  localparam int QUBITS = 49;
  localparam int SIDE = 7;
  localparam int PATCHES = 32;
  localparam int FRAME_ROWS = 64;
  localparam int SCAN_PINS = 114;
  localparam int ROUND_CAPACITY = 4096;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PATCH_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_PATCH_IDLE = 12'h008;
  localparam logic [11:0] ADDR_PATCH_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_BACKLOG_CREDIT = 12'h010;
  localparam logic [11:0] ADDR_PREEMPT_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_CONFIG_STATUS = 12'h018;
  localparam logic [11:0] ADDR_JOBS_DONE = 12'h020;
  localparam logic [11:0] ADDR_DEADLINE_MISSES = 12'h024;
  localparam logic [11:0] ADDR_PREEMPTIONS = 12'h028;
  localparam logic [11:0] ADDR_ROUNDS_DROPPED = 12'h02C;
  localparam logic [11:0] ADDR_DEADLINE_BUDGET = 12'h080;

  localparam logic [31:0] BUDGET_RESET = 32'h0000_0400;
  localparam logic [31:0] FIELD_20_BITS = 32'h000F_FFFF;

  // htrans codes
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  function automatic logic [11:0] budget_address(int patch);
    return ADDR_DEADLINE_BUDGET + 12'(4 * patch);
  endfunction

  // patch layout
  typedef logic [QUBITS-1:0] check_table_t [2][CHECKS];

  function automatic check_table_t layout_table();
    check_table_t table_of_checks;
    int count [2];
    int check_type;
    bit inner;
    bit edge_row;
    bit edge_column;
    logic [QUBITS-1:0] qubits;
    count[0] = 0;
    count[1] = 0;
    for (int corner = 0; corner < (SIDE + 1) * (SIDE + 1); corner++) begin
      int i;
      int j;
      i = corner / (SIDE + 1);
      j = corner % (SIDE + 1);
      check_type = (i + j) % 2;
      inner = i >= 1 && i <= SIDE - 1 && j >= 1 && j <= SIDE - 1;
      edge_row = (i == 0 || i == SIDE) && j >= 1 && j <= SIDE - 1;
      edge_column = (j == 0 || j == SIDE) && i >= 1 && i <= SIDE - 1;
      qubits = '0;
      if (i >= 1 && j >= 1)
        qubits[SIDE * (i - 1) + j - 1] = 1'b1;
      if (i >= 1 && j <= SIDE - 1)
        qubits[SIDE * (i - 1) + j] = 1'b1;
      if (i <= SIDE - 1 && j >= 1)
        qubits[SIDE * i + j - 1] = 1'b1;
      if (i <= SIDE - 1 && j <= SIDE - 1)
        qubits[SIDE * i + j] = 1'b1;
      if (inner || (check_type == 0 && edge_row) || (check_type == 1 && edge_column)) begin
        table_of_checks[check_type][count[check_type]] = qubits;
        count[check_type]++;
      end
    end
    return table_of_checks;
  endfunction

endpackage
