module ufd_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         claim_valid,
  input  logic [5:0]   claim_entry,
  input  logic         claim_reload,
  input  logic         claim_carry,
  input  logic [3:0]   claim_window,
  input  logic         claim_first,
  output logic         claim_ready,
  input  logic [7:0]   tile_idle,
  input  logic [7:0]   down_ready,
  input  logic [31:0]  patch_active,
  output logic         dispatch_valid,
  output logic [2:0]   dispatch_tile,
  output logic         drop_valid,
  output logic         release_valid,
  output logic [5:0]   release_entry,
  output logic         release_first,
  output logic         reload_release_valid,
  output logic [4:0]   reload_release_patch,
  output logic         reload_end_valid,
  output logic [2:0]   reload_end_tile,
  input  logic         preempt_valid,
  input  logic [2:0]   preempt_tile,
  output logic         preempt_sent,
  output logic         ring_read_valid,
  output logic [8:0]   ring_read_row,
  input  logic         ring_read_grant,
  input  logic         ring_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ring_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         context_read_valid,
  output logic         context_read_carry,
  output logic [9:0]   context_read_row,
  input  logic         context_read_grant,
  input  logic         context_data_valid,
  input  logic [127:0] context_data,
  output logic [7:0]   send_valid,
  output logic [63:0]  send_data
);

  import ufd_pkg::*;

  localparam int DEFECT_BITS = VERTICES;
  localparam int JOB_BITS = 176;
  localparam int LAST_ROW = STATE_ROWS - 1;
  localparam bit LAST_ROW_PAIRED = STATE_BEATS == 2 * STATE_ROWS;

  typedef enum logic [3:0] {
    EMPTY,
    CARRY_READ,
    RING,
    STAGED,
    RELOAD_WAIT,
    RELOAD_READ,
    RELOAD_DATA,
    RELOAD_HIGH
  } state_t;

  state_t state;
  logic [5:0] entry;
  logic [4:0] patch;
  logic kind_type;
  logic [3:0] window;
  logic first;
  logic [2:0] tile;
  logic [1:0] gap;
  logic [1:0] trailing;

  logic [2:0] reads_issued;
  logic [2:0] reads_returned;
  logic [2:0] read_count;
  logic [3:0] window_row;
  logic [3:0] read_round;
  logic [23:0] previous;
  logic [23:0] syndrome;
  logic [DEFECT_BITS-1:0] defects;
  logic [JOB_BITS-1:0] job_bits;

  logic [4:0] reload_row;
  logic [63:0] high_half;

  logic [7:0] free_tiles;
  logic tile_found;
  logic [2:0] free_tile;
  logic start;
  state_t claim_state;
  logic start_allowed;
  logic loader_send;
  logic [63:0] loader_data;

  assign patch = entry[5:1];
  assign kind_type = entry[0];

  // ring rows of the window: the last round of the previous window, then its own rounds
  assign window_row = 4'(window * 4'(WINDOW_ROUNDS));
  assign read_count = first ? 3'(WINDOW_ROUNDS) : 3'(WINDOW_ROUNDS + 1);
  assign read_round = window_row - (first ? 4'd0 : 4'd1) + {1'b0, reads_issued};
  assign syndrome = kind_type ? ring_data[47:24] : ring_data[23:0];

  // lowest idle tile
  assign free_tiles = tile_idle & down_ready;

  always_comb begin
    tile_found = 1'b0;
    free_tile = 3'd0;
    for (int k = TILES - 1; k >= 0; k--) begin
      if (free_tiles[k]) begin
        tile_found = 1'b1;
        free_tile = 3'(k);
      end
    end
  end

  assign claim_state = claim_reload ? RELOAD_WAIT : claim_carry ? CARRY_READ : RING;

  assign start_allowed = tile_found && gap == 2'd0;
  assign start = (state == STAGED || state == RELOAD_WAIT) && start_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
      gap <= 2'd0;
      reads_issued <= 3'd0;
      reads_returned <= 3'd0;
      reload_row <= 5'd0;
      trailing <= 2'd0;
    end else begin
      if (dispatch_valid && state == STAGED) begin
        trailing <= 2'd2;
      end else if (trailing != 2'd0) begin
        trailing <= trailing - 2'd1;
      end

      if (start) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      if (claim_valid && claim_ready) begin
        reads_issued <= 3'd0;
        reads_returned <= 3'd0;
        reload_row <= 5'd0;
      end

      case (state)
        EMPTY: begin
          if (claim_valid) begin
            state <= claim_state;
          end
        end
        // the carry returns two cycles after its grant, ahead of the first ring row, so the ring reads need not wait for it
        CARRY_READ: begin
          if (context_read_grant) begin
            state <= RING;
          end
        end
        RING: begin
          if (ring_read_grant) begin
            reads_issued <= reads_issued + 3'd1;
          end
          if (ring_data_valid) begin
            reads_returned <= reads_returned + 3'd1;
            if (reads_returned == read_count - 3'd1) begin
              state <= STAGED;
            end
          end
        end
        STAGED: begin
          if (start) begin
            state <= claim_valid ? claim_state : EMPTY;
          end
        end
        RELOAD_WAIT: begin
          if (start) begin
            state <= patch_active[patch] ? RELOAD_READ : EMPTY;
          end
        end
        RELOAD_READ: begin
          if (context_read_grant) begin
            state <= RELOAD_DATA;
          end
        end
        RELOAD_DATA: begin
          if (context_data_valid) begin
            if (reload_row == 5'(LAST_ROW) && !LAST_ROW_PAIRED) begin
              state <= EMPTY;
            end else begin
              state <= RELOAD_HIGH;
            end
          end
        end
        RELOAD_HIGH: begin
          reload_row <= reload_row + 5'd1;
          state <= reload_row == 5'(LAST_ROW) ? EMPTY : RELOAD_READ;
        end
        default: begin
          state <= EMPTY;
        end
      endcase
    end
  end

  // job fields
  always_ff @(posedge clk) begin
    if (claim_valid && claim_ready) begin
      entry <= claim_entry;
      window <= claim_window;
      first <= claim_first;
    end
    if (start) begin
      tile <= free_tile;
    end
    if (state == RELOAD_DATA && context_data_valid) begin
      high_half <= context_data[127:64];
    end
  end

  // detection events, seeded with the carry
  always_ff @(posedge clk) begin
    if (claim_valid && claim_ready) begin
      previous <= 24'd0;
    end else if (state == RING && context_data_valid) begin
      previous <= context_data[23:0];
    end else if (state == RING && ring_data_valid) begin
      if (reads_returned == 3'd0 && !first) begin
        previous <= previous ^ syndrome;
      end else begin
        previous <= syndrome;
        defects <= {previous ^ syndrome, defects[DEFECT_BITS-1:CHECKS]};
      end
    end
  end

  assign job_bits = {{(JOB_BITS - DEFECT_BITS){1'b0}}, defects};

  // read ports
  // the next claim may land with a JOB header, since its first ring or carry data returns after the last JOB beat
  assign claim_ready = state == EMPTY || (state == STAGED && start);
  assign ring_read_valid = state == RING && reads_issued != read_count;
  assign ring_read_row = {patch, read_round};
  assign context_read_valid = state == CARRY_READ || state == RELOAD_READ;
  assign context_read_carry = state == CARRY_READ;
  assign context_read_row = state == CARRY_READ ? {patch, 4'b1111, kind_type} : {patch, reload_row};

  // events
  assign dispatch_valid = start && patch_active[patch];
  assign dispatch_tile = free_tile;
  assign drop_valid = start && !patch_active[patch];
  assign release_valid = state == RING && ring_read_grant && reads_issued == read_count - 3'd1;
  assign release_entry = entry;
  assign release_first = first;
  assign reload_release_valid = state == RELOAD_READ && context_read_grant && reload_row == 5'(LAST_ROW);
  assign reload_release_patch = patch;
  assign reload_end_valid = (state == RELOAD_DATA && context_data_valid && reload_row == 5'(LAST_ROW) && !LAST_ROW_PAIRED)
                            || (state == RELOAD_HIGH && reload_row == 5'(LAST_ROW));
  assign reload_end_tile = tile;

  // down bus, PREEMPT in any cycle the loader leaves free
  always_comb begin
    loader_send = 1'b0;
    loader_data = 64'd0;
    case (state)
      STAGED: begin
        loader_send = dispatch_valid;
        loader_data = {KIND_JOB, patch, kind_type, 7'd0, job_bits[47:0]};
      end
      RELOAD_WAIT: begin
        loader_send = dispatch_valid;
        loader_data = {KIND_RELOAD, patch, kind_type, 55'd0};
      end
      RELOAD_DATA: begin
        loader_send = context_data_valid;
        loader_data = context_data[63:0];
      end
      RELOAD_HIGH: begin
        loader_send = 1'b1;
        loader_data = high_half;
      end
      default: begin
        loader_send = 1'b0;
      end
    endcase

    // the last two JOB beats leave while the next claim starts its reads
    if (trailing != 2'd0) begin
      loader_send = 1'b1;
      loader_data = trailing == 2'd2 ? job_bits[111:48] : job_bits[175:112];
    end
  end

  assign preempt_sent = preempt_valid && !loader_send;

  always_comb begin
    send_valid = 8'd0;
    if (loader_send) begin
      send_valid[start ? free_tile : tile] = 1'b1;
    end else if (preempt_valid) begin
      send_valid[preempt_tile] = 1'b1;
    end
  end

  assign send_data = loader_send ? loader_data : {KIND_PREEMPT, 61'd0};

endmodule
