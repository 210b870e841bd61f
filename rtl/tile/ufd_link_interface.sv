module ufd_link_interface (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        dn_valid,
  output logic        dn_ready,
  input  logic [63:0] dn_data,
  output logic        up_valid,
  input  logic        up_ready,
  output logic [63:0] up_data,

  input  logic        idle,
  output logic        job_start,
  output logic        defect_write,
  output logic [1:0]  defect_beat,
  output logic [63:0] defect_data,
  output logic        reload_start,
  output logic        reload_last,
  output logic        preempt,
  output logic        check_type,

  input  logic        answer_start,
  input  logic        save_start,
  output logic        answer_done,
  input  logic [ufd_pkg::QUBITS-1:0] frame_delta,
  input  logic [ufd_pkg::CHECKS-1:0] carry,
  input  logic [63:0] state_low,
  output logic        state_shift,
  output logic [63:0] state_inject
);

  import ufd_pkg::*;

  localparam int PAD = 64 * STATE_BEATS - STATE_BITS;
  localparam int COUNT_BITS = $clog2(STATE_BEATS + 1);

  typedef enum logic [2:0] {
    UP_IDLE,
    UP_FRAME,
    UP_CARRY,
    UP_HEADER,
    UP_STATE
  } up_phase_t;

  logic dn_valid_q;
  logic [63:0] dn_data_q;
  logic up_ready_q;

  logic [COUNT_BITS-1:0] beats_left;
  logic continuing_job;
  logic continuing_reload;
  logic accepted;
  logic [4:0] patch;
  logic [2:0] kind;
  logic header;
  logic continuation;
  logic job_header;
  logic reload_header;
  logic job_beat;
  logic reload_beat;
  logic reload_shift;
  logic [63:0] beat_data;
  logic beat_clk;

  up_phase_t up_phase;
  logic [COUNT_BITS-1:0] save_count;
  logic send;
  logic [63:0] beat;
  logic save_beat;
  logic up_clk;

  // pin registers
  always_ff @(posedge clk) begin
    dn_ready <= rst_n;
    dn_data_q <= dn_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dn_valid_q <= 1'b0;
      up_ready_q <= 1'b0;
    end else begin
      dn_valid_q <= dn_valid;
      up_ready_q <= up_ready;
    end
  end

  // down-link framing
  assign kind = dn_data_q[63:61];
  assign header = dn_valid_q && beats_left == '0;
  assign continuation = dn_valid_q && beats_left != '0;
  assign job_header = header && kind == KIND_JOB && idle;
  assign reload_header = header && kind == KIND_RELOAD && idle;
  assign job_beat = job_header || (continuation && continuing_job && accepted);
  assign reload_beat = continuation && continuing_reload && accepted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left <= '0;
      continuing_job <= 1'b0;
      continuing_reload <= 1'b0;
      accepted <= 1'b0;
    end else if (header && kind == KIND_JOB) begin
      beats_left <= COUNT_BITS'(2);
      continuing_job <= 1'b1;
      continuing_reload <= 1'b0;
      accepted <= idle;
    end else if (header && kind == KIND_RELOAD) begin
      beats_left <= COUNT_BITS'(STATE_BEATS);
      continuing_job <= 1'b0;
      continuing_reload <= 1'b1;
      accepted <= idle;
    end else if (continuation) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_header || reload_header) begin
      patch <= dn_data_q[60:56];
      check_type <= dn_data_q[55];
    end
  end

  // decode stage, so that the load and shift strobes leave flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_start <= 1'b0;
      defect_write <= 1'b0;
      reload_start <= 1'b0;
      reload_shift <= 1'b0;
      reload_last <= 1'b0;
      preempt <= 1'b0;
    end else begin
      job_start <= job_header;
      defect_write <= job_beat;
      reload_start <= reload_header;
      reload_shift <= reload_beat;
      reload_last <= reload_beat && beats_left == COUNT_BITS'(1);
      preempt <= header && kind == KIND_PREEMPT;
    end
  end

  always_ff @(posedge clk) begin
    defect_beat <= header ? 2'd0 : (beats_left == COUNT_BITS'(2) ? 2'd1 : 2'd2);
  end

  ufd_clock_gate u_beat_gate (
    .clk(clk),
    .enable(dn_valid_q),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= dn_data_q;
  end

  assign defect_data = beat_data;

  // join two beats into each reload word, because the state shifts 64 bits a beat and its last beat is short
  generate
    if (PAD > 0) begin : g_pad
      logic [PAD-1:0] held;
      logic held_clk;

      ufd_clock_gate u_held_gate (
        .clk(clk),
        .enable(reload_shift),
        .test_enable(scan_en),
        .gated_clk(held_clk)
      );

      always_ff @(posedge held_clk) begin
        held <= beat_data[63:64-PAD];
      end

      assign state_inject = reload_shift ? {beat_data[63-PAD:0], held} : 64'b0;
    end else begin : g_aligned
      assign state_inject = reload_shift ? beat_data : 64'b0;
    end
  endgenerate

  // up-link sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      up_phase <= UP_IDLE;
      save_count <= '0;
    end else begin
      case (up_phase)
        UP_IDLE: begin
          if (answer_start) up_phase <= UP_FRAME;
          if (save_start) up_phase <= UP_HEADER;
        end
        UP_FRAME: begin
          if (!up_valid) up_phase <= UP_CARRY;
        end
        UP_CARRY: begin
          if (up_ready_q) up_phase <= UP_IDLE;
        end
        UP_HEADER: begin
          if (up_ready_q) begin
            up_phase <= UP_STATE;
            save_count <= '0;
          end
        end
        UP_STATE: begin
          if (up_ready_q) begin
            save_count <= save_count + 1'b1;
            if (save_count == COUNT_BITS'(STATE_BEATS - 1)) up_phase <= UP_IDLE;
          end
        end
        default: up_phase <= UP_IDLE;
      endcase
    end
  end

  assign save_beat = up_phase == UP_STATE && up_ready_q;
  assign answer_done = up_ready_q && (up_phase == UP_CARRY ||
                                      (up_phase == UP_STATE && save_count == COUNT_BITS'(STATE_BEATS - 1)));

  assign state_shift = save_beat || reload_shift;

  always_comb begin
    send = 1'b0;
    beat = 64'b0;
    case (up_phase)
      UP_FRAME: begin
        send = !up_valid;
        beat = {KIND_FRAME, patch, check_type, 55'(frame_delta)};
      end
      UP_CARRY: begin
        send = up_ready_q;
        beat = {KIND_CARRY, patch, check_type, 55'(carry)};
      end
      UP_HEADER: begin
        send = up_ready_q;
        beat = {KIND_SAVE, patch, check_type, 55'b0};
      end
      UP_STATE: begin
        send = up_ready_q;
        beat = state_low;
      end
      default: begin
        send = 1'b0;
        beat = 64'b0;
      end
    endcase
  end

  // output registers
  ufd_clock_gate u_up_gate (
    .clk(clk),
    .enable(send || !reset_n),
    .test_enable(scan_en),
    .gated_clk(up_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= send;
    end
  end

  always_ff @(posedge up_clk) begin
    if (!reset_n) begin
      up_data <= 64'b0;
    end else begin
      up_data <= beat;
    end
  end

endmodule
