module ufd_result (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [8*4-1:0]      receive_count,
  input  logic [8*64-1:0]     receive_head,
  output logic [7:0]          receive_pop,
  output logic                write_valid,
  output logic                write_carry,
  output logic [9:0]          write_row,
  output logic [127:0]        write_data,
  input  logic                write_grant,
  output logic                answer_valid,
  output logic                answer_save,
  output logic [2:0]          answer_tile
);

  import ufd_pkg::*;

  typedef enum logic [1:0] {
    ITEM_EMPTY,
    ITEM_HIGH,
    ITEM_FULL
  } item_state_t;

  logic [3:0] count [TILES];
  logic [63:0] head [TILES];
  logic [2:0] head_kind [TILES];

  logic [TILES-1:0] in_save;
  logic [5:0] beats_left [TILES];
  logic [4:0] save_patch [TILES];

  logic [TILES-1:0] request;
  logic [TILES-1:0] grant;
  logic granted;
  logic [2:0] grant_tile;
  logic [2:0] last;
  logic [TILES-1:0] head_select;
  logic [63:0] selected_head;

  item_state_t item_state;
  logic [2:0] item_tile;
  logic item_carry;
  logic item_last;
  logic [9:0] item_row;
  logic [63:0] item_low;
  logic [63:0] item_high;
  logic [4:0] row_index;
  logic item_load;
  logic item_clock;
  logic high_clock;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    assign count[k] = receive_count[4*k +: 4];
    assign head[k] = receive_head[64*k +: 64];
    assign head_kind[k] = head[k][63:61];
    assign request[k] = count[k] != 4'd0
                        && !(in_save[k] && beats_left[k] > 6'd1 && count[k] == 4'd1);
  end

  // round robin over tiles while the item register is empty
  always_comb begin
    logic [2:0] candidate;
    grant = '0;
    granted = 1'b0;
    grant_tile = 3'd0;
    for (int i = 1; i <= TILES; i++) begin
      candidate = last + 3'(i);
      if (!granted && item_state == ITEM_EMPTY && request[candidate]) begin
        grant[candidate] = 1'b1;
        granted = 1'b1;
        grant_tile = candidate;
      end
    end
  end

  // one AND-OR over the tiles' heads selects the granted tile while empty and the item's tile for its second beat
  assign head_select = item_state == ITEM_HIGH ? TILES'(1) << item_tile : grant;

  always_comb begin
    selected_head = 64'd0;
    for (int k = 0; k < TILES; k++) begin
      selected_head |= head[k] & {64{head_select[k]}};
    end
  end

  assign row_index = 5'((STATE_BEATS - int'(beats_left[grant_tile])) / 2);

  always_comb begin
    receive_pop = grant;
    if (item_state == ITEM_HIGH) begin
      receive_pop[item_tile] = 1'b1;
    end
  end

  // SAVE stream of each tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_save <= '0;
      for (int k = 0; k < TILES; k++) begin
        beats_left[k] <= 6'd0;
      end
    end else begin
      for (int k = 0; k < TILES; k++) begin
        if (receive_pop[k]) begin
          if (in_save[k]) begin
            beats_left[k] <= beats_left[k] - 6'd1;
            in_save[k] <= beats_left[k] != 6'd1;
          end else if (head_kind[k] == KIND_SAVE) begin
            beats_left[k] <= 6'(STATE_BEATS);
            in_save[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (grant[k] && !in_save[k]) begin
        save_patch[k] <= head[k][60:56];
      end
    end
  end

  // item register: a CARRY or one context row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_state <= ITEM_EMPTY;
      last <= 3'(TILES - 1);
    end else begin
      case (item_state)
        ITEM_EMPTY: begin
          if (granted) begin
            last <= grant_tile;
            if (in_save[grant_tile]) begin
              item_state <= beats_left[grant_tile] > 6'd1 ? ITEM_HIGH : ITEM_FULL;
            end else if (selected_head[63:61] == KIND_CARRY) begin
              item_state <= ITEM_FULL;
            end
          end
        end
        ITEM_HIGH: begin
          item_state <= ITEM_FULL;
        end
        default: begin
          if (write_grant) begin
            item_state <= ITEM_EMPTY;
          end
        end
      endcase
    end
  end

  assign item_load = item_state == ITEM_EMPTY && granted;

  ufd_clock_gate u_item_gate (
    .clk(clk),
    .enable(item_load),
    .test_enable(test_enable),
    .gated_clk(item_clock)
  );

  always_ff @(posedge item_clock) begin
    item_tile <= grant_tile;
    item_low <= in_save[grant_tile] ? selected_head : {40'd0, selected_head[23:0]};
    if (in_save[grant_tile]) begin
      item_carry <= 1'b0;
      item_last <= beats_left[grant_tile] <= 6'd2;
      item_row <= {save_patch[grant_tile], row_index};
    end else begin
      item_carry <= 1'b1;
      item_last <= 1'b0;
      item_row <= {selected_head[60:56], 4'b1111, selected_head[55]};
    end
  end

  // the high half is zero for a carry and for the last row of an odd state
  ufd_clock_gate u_high_gate (
    .clk(clk),
    .enable(item_load || item_state == ITEM_HIGH),
    .test_enable(test_enable),
    .gated_clk(high_clock)
  );

  always_ff @(posedge high_clock) begin
    item_high <= selected_head & {64{item_state == ITEM_HIGH}};
  end

  assign write_valid = item_state == ITEM_FULL;
  assign write_carry = item_carry;
  assign write_row = item_row;
  assign write_data = {item_high, item_low};

  // answers to the dispatcher once the context write is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= item_state == ITEM_FULL && write_grant && (item_carry || item_last);
    end
  end

  always_ff @(posedge clk) begin
    if (item_state == ITEM_FULL && write_grant) begin
      answer_save <= !item_carry;
      answer_tile <= item_tile;
    end
  end

endmodule
