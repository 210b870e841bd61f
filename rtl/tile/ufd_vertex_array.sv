module ufd_vertex_array
  import ufd_pkg::*;
  import ufd_graph_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  input  logic                defect_write,
  input  logic [1:0]          defect_beat,
  input  logic [63:0]         defect_data,
  input  logic                activity_write,
  input  logic [VERTICES-1:0] activity_member,
  input  logic                activity_value,
  input  logic                peel_apply,
  input  logic [VERTICES-1:0] defect_peeled,
  input  logic                state_shift,
  input  logic [VERTICES-1:0] defect_shift_in,
  input  logic [VERTICES-1:0] active_shift_in,

  output logic [VERTICES-1:0] defect,
  output logic [VERTICES-1:0] active,
  output logic                any_active
);

  logic [WINDOW_ROUNDS-1:0] active_layer;

  for (genvar k = 0; k < WINDOW_ROUNDS; k++) begin : g_layer
    logic enable;
    logic layer_clk;

    assign enable = state_shift || defect_write || peel_apply ||
                    (activity_write && |activity_member[CHECKS*k +: CHECKS]);

    ufd_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(layer_clk)
    );

    for (genvar c = 0; c < CHECKS; c++) begin : g_vertex
      localparam int V = CHECKS * k + c;
      localparam int BEAT = (V < FIRST_BEAT_DEFECTS) ? 0 : (V - FIRST_BEAT_DEFECTS) / 64 + 1;
      localparam int BIT = (V < FIRST_BEAT_DEFECTS) ? V : (V - FIRST_BEAT_DEFECTS) % 64;

      logic defect_bit;
      logic active_bit;

      always_ff @(posedge layer_clk) begin
        if (state_shift) begin
          defect_bit <= defect_shift_in[V];
          active_bit <= active_shift_in[V];
        end else if (defect_write) begin
          if (defect_beat == 2'(BEAT)) begin
            defect_bit <= defect_data[BIT];
            active_bit <= defect_data[BIT];
          end
        end else if (peel_apply) begin
          defect_bit <= defect_peeled[V];
        end else if (activity_write && activity_member[V]) begin
          active_bit <= activity_value;
        end
      end

      assign defect[V] = defect_bit;
      assign active[V] = active_bit;
    end

    // any-active first stage
    always_ff @(posedge clk) begin
      active_layer[k] <= |active[CHECKS*k +: CHECKS];
    end
  end

  assign any_active = |active_layer;

endmodule
