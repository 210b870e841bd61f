package ufd_graph_pkg;

  import ufd_pkg::*;

  localparam int SIDE = 7;
  localparam int SPACE_EDGES = QUBITS * WINDOW_ROUNDS;
  localparam int TIME_EDGES = CHECKS * (WINDOW_ROUNDS - 1);
  localparam int FUTURE_EDGES = SPACE_EDGES + TIME_EDGES;
  localparam int EDGE_BITS = $clog2(EDGES);
  localparam int MAX_DEGREE = 6;

  // scan groups of the growth array
  localparam int GROUP_EDGES = 16;
  localparam int GROUPS = (EDGES + GROUP_EDGES - 1) / GROUP_EDGES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int INDEX_BITS = $clog2(GROUP_EDGES);

  // endpoint selects, one-hot low and high parts of the vertex number
  localparam int LOW_PART = 16;
  localparam int HIGH_PART = 2 ** (PTR_BITS - $clog2(LOW_PART));
  localparam int SELECT_BITS = LOW_PART + HIGH_PART;

  // defect bits of a job beat
  localparam int FIRST_BEAT_DEFECTS = 48;

  // patch layout
  function automatic bit check_used(input int check_type, input int i, input int j);
    if (i < 0 || i > SIDE || j < 0 || j > SIDE) return 1'b0;
    if ((i + j) % 2 != check_type) return 1'b0;
    if (i >= 1 && i < SIDE && j >= 1 && j < SIDE) return 1'b1;
    if (check_type == 0) return (i == 0 || i == SIDE) && j >= 1 && j < SIDE;
    return (j == 0 || j == SIDE) && i >= 1 && i < SIDE;
  endfunction

  function automatic int check_number(input int check_type, input int row, input int column);
    int count;
    count = 0;
    for (int i = 0; i <= SIDE; i++) begin
      for (int j = 0; j <= SIDE; j++) begin
        if (check_used(check_type, i, j)) begin
          if (i == row && j == column) return count;
          count++;
        end
      end
    end
    return -1;
  endfunction

  function automatic int check_corner(input int check_type, input int check);
    int count;
    count = 0;
    for (int corner = 0; corner < (SIDE + 1) * (SIDE + 1); corner++) begin
      if (check_used(check_type, corner / (SIDE + 1), corner % (SIDE + 1))) begin
        if (count == check) return corner;
        count++;
      end
    end
    return -1;
  endfunction

  // checks at a qubit
  function automatic int qubit_check(input int check_type, input int q, input int slot);
    int found;
    found = 0;
    for (int i = q / SIDE; i <= q / SIDE + 1; i++) begin
      for (int j = q % SIDE; j <= q % SIDE + 1; j++) begin
        if (check_used(check_type, i, j)) begin
          if (found == slot) return check_number(check_type, i, j);
          found++;
        end
      end
    end
    return -1;
  endfunction

  // qubits at a check
  function automatic int check_qubit(input int check_type, input int check, input int slot);
    int corner;
    int row;
    int column;
    int found;
    corner = check_corner(check_type, check);
    // keep the column in an int, because slang folds a signed % as unsigned and takes -1 <= 8 % 8 as false
    row = corner / (SIDE + 1);
    column = corner % (SIDE + 1);
    found = 0;
    for (int r = row - 1; r <= row; r++) begin
      for (int c = column - 1; c <= column; c++) begin
        if (r >= 0 && r < SIDE && c >= 0 && c < SIDE) begin
          if (found == slot) return SIDE * r + c;
          found++;
        end
      end
    end
    return -1;
  endfunction

  // edge endpoints
  function automatic int edge_low(input int check_type, input int e);
    if (e < SPACE_EDGES) return CHECKS * (e / QUBITS) + qubit_check(check_type, e % QUBITS, 0);
    return e - SPACE_EDGES;
  endfunction

  function automatic int edge_high(input int check_type, input int e);
    int check;
    if (e < SPACE_EDGES) begin
      check = qubit_check(check_type, e % QUBITS, 1);
      if (check < 0) return BOUNDARY;
      return CHECKS * (e / QUBITS) + check;
    end
    if (e < FUTURE_EDGES) return e - SPACE_EDGES + CHECKS;
    return BOUNDARY;
  endfunction

  // slots 0 to 3 hold the space edges and slots 4 and 5 the time edges below and above, and a missing entry is -1
  function automatic int incident_edge(input int check_type, input int v, input int slot);
    int layer;
    int check;
    int q;
    layer = v / CHECKS;
    check = v % CHECKS;
    if (slot < 4) begin
      q = check_qubit(check_type, check, slot);
      if (q < 0) return -1;
      return QUBITS * layer + q;
    end
    if (slot == 4) begin
      if (layer == 0) return -1;
      return SPACE_EDGES + CHECKS * (layer - 1) + check;
    end
    return SPACE_EDGES + CHECKS * layer + check;
  endfunction

  function automatic logic [SELECT_BITS-1:0] vertex_select(input int v);
    logic [SELECT_BITS-1:0] select;
    select = '0;
    select[v % LOW_PART] = 1'b1;
    select[LOW_PART + v / LOW_PART] = 1'b1;
    return select;
  endfunction

endpackage
