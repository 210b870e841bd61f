module ufd_job_control (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       job_start,
  input  logic       defect_write,
  input  logic [1:0] defect_beat,
  input  logic       reload_start,
  input  logic       reload_last,
  input  logic       preempt,
  input  logic       answer_done,
  output logic       idle,
  output logic       answer_start,
  output logic       save_start,

  input  logic       any_active,
  input  logic       merge_busy,
  input  logic       any_forest,
  output logic       grow,
  output logic       scan_start,
  output logic       peel_start,
  output logic       peel_leaf,
  output logic       peel_apply,

  input  logic       state_shift,
  input  logic [7:0] steps_shift_in,
  output logic [7:0] steps
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    RELOAD,
    SETTLE,
    DECIDE,
    GROW,
    SCAN,
    MERGE,
    PEEL_LEAF,
    PEEL_APPLY,
    ANSWER,
    SAVE
  } phase_t;

  phase_t phase;
  logic preempt_pending;
  logic before_peel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (job_start) phase <= LOAD;
          if (reload_start) phase <= RELOAD;
        end
        LOAD: begin
          if (defect_write && defect_beat == 2'd2) phase <= SETTLE;
        end
        RELOAD: begin
          if (reload_last) phase <= SETTLE;
        end
        SETTLE: phase <= DECIDE;
        DECIDE: begin
          if (preempt_pending) phase <= SAVE;
          else if (any_active) phase <= GROW;
          else phase <= PEEL_LEAF;
        end
        GROW: phase <= SCAN;
        SCAN: phase <= MERGE;
        MERGE: begin
          if (!merge_busy) phase <= DECIDE;
        end
        PEEL_LEAF: phase <= PEEL_APPLY;
        PEEL_APPLY: begin
          if (any_forest) phase <= PEEL_LEAF;
          else phase <= ANSWER;
        end
        ANSWER, SAVE: begin
          if (answer_done) phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // preempt at a step boundary
  assign before_peel = phase == LOAD || phase == RELOAD || phase == SETTLE || phase == DECIDE ||
                       phase == GROW || phase == SCAN || phase == MERGE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      preempt_pending <= 1'b0;
    end else if (phase == IDLE) begin
      preempt_pending <= 1'b0;
    end else if (preempt && before_peel) begin
      preempt_pending <= 1'b1;
    end
  end

  assign idle = phase == IDLE;
  assign grow = phase == GROW;
  assign scan_start = phase == SCAN;
  assign peel_start = phase == DECIDE && !preempt_pending && !any_active;
  assign peel_leaf = phase == PEEL_LEAF;
  assign peel_apply = phase == PEEL_APPLY && any_forest;
  assign answer_start = phase == PEEL_APPLY && !any_forest;
  assign save_start = phase == DECIDE && preempt_pending;

  // grow step count
  always_ff @(posedge clk) begin
    if (state_shift) begin
      steps <= steps_shift_in;
    end else if (job_start) begin
      steps <= 8'd0;
    end else if (grow && steps != 8'hff) begin
      steps <= steps + 1'b1;
    end
  end

endmodule
