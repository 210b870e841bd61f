module ufd_test_control (
  input  logic       core_clk,
  input  logic       ahb_clk,
  input  logic       core_rst_n_raw,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       top_clk,
  output logic [3:0] pair_clk,
  output logic       fabric_clk,
  output logic [3:0] pair_scan_en,
  output logic       top_scan_en,
  output logic       scan_clk
);

  typedef enum logic [2:0] {
    CONTROL_FUNC,
    CONTROL_HOLD,
    CONTROL_START,
    CONTROL_SHIFT,
    CONTROL_STOP
  } control_state_t;

  localparam logic [4:0] START_SCAN_ENABLE = 5'd3;
  localparam logic [4:0] START_PHASES = 5'd7;
  localparam logic [4:0] STOP_SCAN_ENABLE = 5'd7;
  localparam logic [4:0] STOP_SELECT = 5'd8;
  localparam logic [4:0] STOP_PULSE_FIRST = 5'd16;
  localparam logic [4:0] STOP_PULSE_LAST = 5'd18;
  localparam logic [4:0] STOP_FABRIC_LAST = 5'd22;
  localparam logic [4:0] STOP_DONE = 5'd25;

  logic [1:0] divider;
  logic divider_run;
  logic [1:0] phase_count;
  logic [3:0] shift_phase;

  logic test_mode_seen;
  logic scan_enable_phase;
  logic scan_enable_seen;

  control_state_t state;
  logic [4:0] step;
  logic select_phase;
  logic func_run;
  logic fabric_request;
  logic [3:0] phase_run;
  logic fabric_run;
  logic [4:0] scan_enable;

  logic [4:0] core_test_active;
  logic fabric_test_active;
  logic [4:0] core_mux_clk;

  // shift phase divider
  always_ff @(posedge core_clk or negedge core_rst_n_raw) begin
    if (!core_rst_n_raw) begin
      divider <= 2'b00;
    end else if (divider_run) begin
      divider <= {divider[0], ~divider[1]};
    end
  end

  // after an exit the divider runs on to its reset state, so that every entry
  // starts with shift_ph0 low and scan_clk gives no edge as test_mode rises
  assign divider_run = test_mode_seen | (|core_test_active) | fabric_test_active | (divider != 2'b00);
  assign phase_count = {~divider[0], ~(divider[0] ^ divider[1])};

  BUFx2_ASAP7_75t_R u_phase_0 (
    .Y(shift_phase[0]),
    .A(divider[0])
  );

  BUFx2_ASAP7_75t_R u_phase_1 (
    .Y(shift_phase[1]),
    .A(divider[1])
  );

  INVx2_ASAP7_75t_R u_phase_2 (
    .Y(shift_phase[2]),
    .A(divider[0])
  );

  INVx2_ASAP7_75t_R u_phase_3 (
    .Y(shift_phase[3]),
    .A(divider[1])
  );

  AND2x2_ASAP7_75t_R u_scan_clock (
    .Y(scan_clk),
    .A(shift_phase[0]),
    .B(test_mode)
  );

  // scan enable on shift_ph0, sampled on core_clk
  ufd_sync u_test_mode_sync (
    .clk(core_clk),
    .rst_n(core_rst_n_raw),
    .d(test_mode),
    .q(test_mode_seen)
  );

  always_ff @(posedge shift_phase[0] or negedge core_rst_n_raw) begin
    if (!core_rst_n_raw) begin
      scan_enable_phase <= 1'b0;
    end else begin
      scan_enable_phase <= scan_en;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_raw) begin
    if (!core_rst_n_raw) begin
      scan_enable_seen <= 1'b0;
    end else begin
      scan_enable_seen <= scan_enable_phase;
    end
  end

  // sequencer, acting on scan_en only in phase count 1 so that every step lands on a fixed phase edge
  always_ff @(posedge core_clk or negedge core_rst_n_raw) begin
    if (!core_rst_n_raw) begin
      state <= CONTROL_FUNC;
      step <= 5'd0;
      select_phase <= 1'b0;
      func_run <= 1'b1;
      fabric_request <= 1'b0;
      scan_enable <= 5'd0;
    end else if (!test_mode_seen) begin
      state <= CONTROL_FUNC;
      step <= 5'd0;
      select_phase <= 1'b0;
      func_run <= 1'b1;
      fabric_request <= 1'b0;
      scan_enable <= 5'd0;
    end else begin
      step <= step + 5'd1;
      case (state)
        CONTROL_FUNC: begin
          state <= CONTROL_HOLD;
          func_run <= 1'b0;
        end
        CONTROL_HOLD: begin
          if (scan_enable_seen && phase_count == 2'd1) begin
            state <= CONTROL_START;
            step <= 5'd0;
            select_phase <= 1'b1;
          end
        end
        CONTROL_START: begin
          if (step == START_SCAN_ENABLE) begin
            scan_enable <= 5'b11111;
          end
          if (step == START_PHASES) begin
            state <= CONTROL_SHIFT;
          end
        end
        CONTROL_SHIFT: begin
          if (!scan_enable_seen && phase_count == 2'd1) begin
            state <= CONTROL_STOP;
            step <= 5'd0;
          end
        end
        default: begin
          if (step == STOP_SCAN_ENABLE) begin
            scan_enable <= 5'b00000;
          end
          if (step == STOP_SELECT) begin
            select_phase <= 1'b0;
          end
          if (step == STOP_PULSE_FIRST) begin
            func_run <= 1'b1;
          end
          if (step == STOP_PULSE_LAST) begin
            func_run <= 1'b0;
            fabric_request <= 1'b1;
          end
          if (step == STOP_FABRIC_LAST) begin
            fabric_request <= 1'b0;
          end
          if (step == STOP_DONE) begin
            state <= CONTROL_HOLD;
          end
        end
      endcase
    end
  end

  // each phase gate changes only at a core edge where its phase is low before and after
  for (genvar k = 0; k < 4; k++) begin : g_phase_run
    always_ff @(posedge core_clk or negedge core_rst_n_raw) begin
      if (!core_rst_n_raw) begin
        phase_run[k] <= 1'b0;
      end else if (phase_count == 2'((k + 2) % 4)) begin
        phase_run[k] <= state == CONTROL_SHIFT;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_raw) begin
    if (!core_rst_n_raw) begin
      fabric_run <= 1'b0;
    end else if (phase_count == 2'd2) begin
      fabric_run <= state == CONTROL_SHIFT || fabric_request;
    end
  end

  // clock muxes of the top, the pairs and the fabric
  for (genvar k = 0; k < 5; k++) begin : g_core_mux
    ufd_clock_mux u_mux (
      .rst_n(core_rst_n_raw),
      .func_clk(core_clk),
      .test_clk(shift_phase[k == 0 ? 0 : k - 1]),
      .select(test_mode & select_phase),
      .func_enable(func_run),
      .test_enable(phase_run[k == 0 ? 0 : k - 1]),
      .test_active(core_test_active[k]),
      .clk_out(core_mux_clk[k])
    );
  end

  assign top_clk = core_mux_clk[0];
  assign pair_clk = core_mux_clk[4:1];

  ufd_clock_mux u_fabric_mux (
    .rst_n(core_rst_n_raw),
    .func_clk(ahb_clk),
    .test_clk(shift_phase[0]),
    .select(test_mode),
    .func_enable(1'b1),
    .test_enable(fabric_run),
    .test_active(fabric_test_active),
    .clk_out(fabric_clk)
  );

  assign pair_scan_en = {4{test_mode}} & scan_enable[4:1];
  assign top_scan_en = test_mode & scan_enable[0];

  // scan enable hold around clock edges, counted on the falling edge of core_clk
  logic [5:0] checked_clk;
  logic [5:0] checked_enable;

  assign checked_clk = {pair_clk, top_clk, fabric_clk};
  assign checked_enable = {pair_scan_en, top_scan_en, top_scan_en};

  for (genvar k = 0; k < 6; k++) begin : g_hold_check
    logic edge_toggle;
    logic edge_toggle_seen;
    logic enable_seen;
    logic clock_rose;
    logic enable_changed;
    logic [2:0] since_edge;
    logic [2:0] since_change;

    always_ff @(posedge checked_clk[k] or negedge core_rst_n_raw) begin
      if (!core_rst_n_raw) begin
        edge_toggle <= 1'b0;
      end else begin
        edge_toggle <= ~edge_toggle;
      end
    end

    assign clock_rose = edge_toggle != edge_toggle_seen;
    assign enable_changed = checked_enable[k] != enable_seen;

    always_ff @(negedge core_clk or negedge core_rst_n_raw) begin
      if (!core_rst_n_raw) begin
        edge_toggle_seen <= 1'b0;
        enable_seen <= 1'b0;
        since_edge <= 3'd7;
        since_change <= 3'd7;
      end else begin
        edge_toggle_seen <= edge_toggle;
        enable_seen <= checked_enable[k];
        since_edge <= clock_rose ? 3'd0 : since_edge + {2'd0, since_edge != 3'd7};
        since_change <= enable_changed ? 3'd0 : since_change + {2'd0, since_change != 3'd7};
      end
    end

    assert property (@(negedge core_clk) disable iff (!test_mode || !test_mode_seen) !(clock_rose && since_change < 3'd3))
      else $error("clock %0d rose within four core cycles after its scan enable changed", k);

    assert property (@(negedge core_clk) disable iff (!test_mode || !test_mode_seen) !(enable_changed && since_edge < 3'd3))
      else $error("scan enable of clock %0d changed within four core cycles after a rising edge", k);
  end

  // the capture pulses and functional mode run with every scan enable low
  assert property (@(posedge core_clk) disable iff (!core_rst_n_raw) (func_run || fabric_request) |-> scan_enable == 5'd0)
    else $error("a capture or functional clock runs with a scan enable high");

  // the fabric's capture pulse comes at least one core cycle after the core's last one
  assert property (@(posedge core_clk) disable iff (!core_rst_n_raw || !test_mode || !test_mode_seen)
                   fabric_run |-> !func_run && !$past(func_run))
    else $error("the fabric's clock gate is open within one core cycle of a core capture pulse");

endmodule
