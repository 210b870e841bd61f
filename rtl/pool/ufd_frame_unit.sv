module ufd_frame_unit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_n_raw,
  input  logic            test_enable,
  input  logic [7:0]      frame_valid,
  input  logic [8*6-1:0]  frame_row,
  input  logic [8*49-1:0] frame_delta,
  input  logic            clear_valid,
  input  logic [5:0]      clear_row,
  output logic            clear_ready,
  input  logic            frm_req_valid,
  output logic            frm_req_ready,
  input  logic [5:0]      frm_req_row,
  output logic            frm_rsp_valid,
  output logic [63:0]     frm_rsp_data,
  output logic            init_done
);

  import ufd_pkg::TILES;
  import ufd_pkg::QUBITS;

  logic [5:0] init_row;
  logic init_done_q;
  logic init_done_next;

  logic [TILES-1:0] pending_valid;
  logic [TILES-1:0] pending_issued;
  logic [6*TILES-1:0] pending_rows;
  logic [QUBITS*TILES-1:0] pending_deltas;
  logic [5:0] pending_row [TILES];
  logic [QUBITS-1:0] pending_delta [TILES];
  logic [TILES-1:0] pending_clock;

  logic [TILES-1:0] drain_candidates;
  logic [TILES-1:0] drain_select;
  logic [TILES-1:0] drain_read_tile;
  logic [TILES-1:0] drain_data_tile;
  logic [TILES-1:0] drain_write_tile;
  logic drain_read_valid;
  logic drain_data_valid;
  logic drain_write_valid;
  logic [5:0] drain_read_row;
  logic [5:0] drain_data_row;
  logic [5:0] drain_write_row;
  logic [QUBITS-1:0] drain_data_delta;
  logic [QUBITS-1:0] drain_write_data;
  logic drain_write_clock;

  logic [TILES-1:0] pending_valid_next;
  logic [TILES-1:0] pending_issued_next;
  logic [TILES-1:0] drain_candidates_next;
  logic ready_q;

  logic request_valid;
  logic [5:0] request_row;
  logic [QUBITS-1:0] request_bypass;
  logic [QUBITS-1:0] bypass_q;
  logic read_valid;
  logic combined_valid;
  logic [QUBITS-1:0] combined_data;
  logic [QUBITS-1:0] response_data;
  logic response_valid;
  logic combined_clock;
  logic response_clock;

  logic clear_write_valid;
  logic [5:0] clear_write_row;

  logic ram_read_enable;
  logic [5:0] ram_read_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ram_write_enable;
  logic [5:0] ram_write_row;
  logic [63:0] ram_write_data;

  // clear of all rows after reset
  assign init_done_next = init_done_q | (init_row == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= 6'd0;
      init_done_q <= 1'b0;
    end else begin
      if (!init_done_q) begin
        init_row <= init_row + 6'd1;
      end
      init_done_q <= init_done_next;
    end
  end

  assign init_done = init_done_q;

  // pending register of each tile
  for (genvar i = 0; i < TILES; i++) begin : g_pending
    ufd_clock_gate u_gate (
      .clk(clk),
      .enable(frame_valid[i]),
      .test_enable(test_enable),
      .gated_clk(pending_clock[i])
    );

    always_ff @(posedge pending_clock[i]) begin
      pending_rows[6*i +: 6] <= frame_row[6*i +: 6];
      pending_deltas[QUBITS*i +: QUBITS] <= frame_delta[QUBITS*i +: QUBITS];
    end

    assign pending_row[i] = pending_rows[6*i +: 6];
    assign pending_delta[i] = pending_deltas[QUBITS*i +: QUBITS];
  end

  assign pending_valid_next = (pending_valid & ~(drain_write_valid ? drain_write_tile : '0)) | frame_valid;
  assign pending_issued_next = (pending_issued | drain_select) & ~frame_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_issued <= '0;
    end else begin
      pending_valid <= pending_valid_next;
      pending_issued <= pending_issued_next;
    end
  end

  // drain selection, lowest tile first
  assign drain_candidates = init_done_q ? (pending_valid & ~pending_issued) : '0;
  assign drain_select = drain_candidates & (~drain_candidates + 1'b1);

  always_comb begin
    drain_read_row = 6'd0;
    drain_data_delta = '0;
    for (int i = 0; i < TILES; i++) begin
      drain_read_row |= drain_read_tile[i] ? pending_row[i] : 6'd0;
      drain_data_delta |= drain_data_tile[i] ? pending_delta[i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read_valid <= 1'b0;
      drain_data_valid <= 1'b0;
      drain_write_valid <= 1'b0;
    end else begin
      drain_read_valid <= |drain_select;
      drain_data_valid <= drain_read_valid;
      drain_write_valid <= drain_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_read_tile <= drain_select;
    drain_data_tile <= drain_read_tile;
    drain_write_tile <= drain_data_tile;
    drain_data_row <= drain_read_row;
  end

  ufd_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_data_valid),
    .test_enable(test_enable),
    .gated_clk(drain_write_clock)
  );

  always_ff @(posedge drain_write_clock) begin
    drain_write_row <= drain_data_row;
    drain_write_data <= ram_read_data[QUBITS-1:0] ^ drain_data_delta;
  end

  // port ready, low in the cycle in which a drain is selected
  assign drain_candidates_next = init_done_next ? (pending_valid_next & ~pending_issued_next) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done_next & ~|drain_candidates_next;
    end
  end

  // The port closes as soon as the pin asserts, because the first edge after
  // it clears the request pipe and a request taken there is never answered.
  assign frm_req_ready = ready_q && rst_n_raw;

  // request and bypass of pending deltas
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_valid <= 1'b0;
      combined_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      request_valid <= frm_req_valid & ready_q;
      read_valid <= request_valid;
      combined_valid <= read_valid;
      response_valid <= combined_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= frm_req_row;
  end

  always_comb begin
    request_bypass = '0;
    for (int i = 0; i < TILES; i++) begin
      if (pending_valid[i] && pending_row[i] == request_row) begin
        request_bypass ^= pending_delta[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    bypass_q <= request_bypass;
  end

  ufd_clock_gate u_combined_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(combined_clock)
  );

  always_ff @(posedge combined_clock) begin
    combined_data <= ram_read_data[QUBITS-1:0] ^ bypass_q;
  end

  ufd_clock_gate u_response_gate (
    .clk(clk),
    .enable(combined_valid | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= combined_data;
    end
  end

  assign frm_rsp_valid = response_valid;
  assign frm_rsp_data = {{(64-QUBITS){1'b0}}, response_data};

  // row clears, taken only while no delta is pending
  assign clear_ready = init_done_q & ~|pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_write_valid <= 1'b0;
    end else begin
      clear_write_valid <= clear_valid & clear_ready;
    end
  end

  always_ff @(posedge clk) begin
    clear_write_row <= clear_row;
  end

  // frame memory ports
  assign ram_read_enable = drain_read_valid | request_valid;
  assign ram_read_row = drain_read_valid ? drain_read_row : request_row;

  always_comb begin
    ram_write_enable = 1'b1;
    ram_write_row = init_row;
    ram_write_data = 64'd0;
    if (init_done_q) begin
      ram_write_enable = drain_write_valid | clear_write_valid;
      ram_write_row = drain_write_valid ? drain_write_row : clear_write_row;
      ram_write_data = drain_write_valid ? {{(64-QUBITS){1'b0}}, drain_write_data} : 64'd0;
    end
  end

  ufd_frame_ram u_ram (
    .clk(clk),
    .read_enable(ram_read_enable),
    .read_row(ram_read_row),
    .read_data(ram_read_data),
    .write_enable(ram_write_enable),
    .write_row(ram_write_row),
    .write_data(ram_write_data)
  );

  // reference rows for the visibility check
  logic [QUBITS-1:0] reference_row [64];
  logic [QUBITS-1:0] expected_read;
  logic [QUBITS-1:0] expected_combined;
  logic [QUBITS-1:0] expected_response;

  always_ff @(posedge clk) begin
    if (ram_write_enable && !drain_write_valid) begin
      reference_row[ram_write_row] <= '0;
    end
    for (int i = 0; i < TILES; i++) begin
      if (frame_valid[i]) begin
        reference_row[frame_row[6*i +: 6]] <= reference_row[frame_row[6*i +: 6]] ^ frame_delta[QUBITS*i +: QUBITS];
      end
    end
    expected_read <= reference_row[request_row];
    expected_combined <= expected_read;
    expected_response <= expected_combined;
  end

  // The checks run from a reset on and stop at the first shift, since a
  // netlist run can start from any state and shifting loads arbitrary state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (test_enable) begin
      reset_seen <= 1'b0;
    end
  end

  // a frame is visible to every read from its pending cycle on
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !frm_rsp_valid || frm_rsp_data[QUBITS-1:0] == expected_response)
    else $error("frame read differs from the rows and pending deltas");

  // two pending deltas never hold one row
  for (genvar i = 0; i < TILES; i++) begin : g_pending_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !frame_valid[i] || !pending_valid[i] || (drain_write_valid && drain_write_tile[i]))
      else $error("frame arrived over a pending delta of tile %0d", i);

    for (genvar j = i + 1; j < TILES; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pending_valid[i] && pending_valid[j] && pending_row[i] == pending_row[j]))
        else $error("tiles %0d and %0d hold deltas of one row", i, j);
    end
  end

  // write port sources never meet
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(drain_write_valid && clear_write_valid))
    else $error("drain and clear write in one cycle");

endmodule
