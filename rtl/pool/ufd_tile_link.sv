module ufd_tile_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        send_valid,
  input  logic [63:0] send_data,
  output logic        down_ready,
  output logic [63:0] receive_head,
  output logic [3:0]  receive_count,
  input  logic        receive_pop,
  output logic        frame_valid,
  output logic [5:0]  frame_row,
  output logic [48:0] frame_delta,
  output logic        tile_rst_n,
  output logic        dn_valid,
  input  logic        dn_ready,
  output logic [63:0] dn_data,
  input  logic        up_valid,
  output logic        up_ready,
  input  logic [63:0] up_data
);

  import ufd_pkg::*;

  logic reset_spine;
  logic reset_link;

  logic down_spine_valid;
  logic [63:0] down_spine_inverted;
  logic down_link_valid;
  logic [63:0] down_link_data;
  logic ready_link;
  logic ready_spine;
  logic down_spine_clock;
  logic down_link_clock;

  logic up_link_valid;
  logic [63:0] up_link_data;
  logic [5:0] state_beats_left;
  logic link_is_frame;
  logic up_spine_frame;
  logic up_spine_buffer;
  logic [63:0] up_spine_inverted;
  logic [63:0] up_spine_data;
  logic buffer_ready;
  logic up_ready_spine;
  logic up_ready_link;
  logic up_link_clock;
  logic up_spine_clock;

  // reset copies
  always_ff @(posedge clk) begin
    reset_spine <= rst_n;
    reset_link <= reset_spine;
  end

  assign tile_rst_n = reset_link;

  // down link
  ufd_clock_gate u_down_spine_gate (
    .clk(clk),
    .enable(send_valid),
    .test_enable(test_enable),
    .gated_clk(down_spine_clock)
  );

  ufd_clock_gate u_down_link_gate (
    .clk(clk),
    .enable(down_spine_valid),
    .test_enable(test_enable),
    .gated_clk(down_link_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_spine_valid <= 1'b0;
      down_link_valid <= 1'b0;
      ready_link <= 1'b0;
      ready_spine <= 1'b0;
    end else begin
      down_spine_valid <= send_valid;
      down_link_valid <= down_spine_valid;
      ready_link <= dn_ready;
      ready_spine <= ready_link;
    end
  end

  // keep both spine stages inverted, since the kit's flip-flops have only an
  // inverted output and a transfer between two registers then needs no inverter
  always_ff @(posedge down_spine_clock) begin
    down_spine_inverted <= ~send_data;
  end

  always_ff @(posedge down_link_clock) begin
    down_link_data <= ~down_spine_inverted;
  end

  assign dn_valid = down_link_valid;
  assign dn_data = down_link_data;
  assign down_ready = ready_spine;

  // up link register
  ufd_clock_gate u_up_link_gate (
    .clk(clk),
    .enable(up_valid),
    .test_enable(test_enable),
    .gated_clk(up_link_clock)
  );

  always_ff @(posedge up_link_clock) begin
    up_link_data <= up_data;
  end

  // state beats carry no kind, so count them after a SAVE header
  assign link_is_frame = state_beats_left == 6'd0 && up_link_data[63:61] == KIND_FRAME;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_link_valid <= 1'b0;
      state_beats_left <= 6'd0;
    end else begin
      up_link_valid <= up_valid;
      if (up_link_valid) begin
        if (state_beats_left != 6'd0) begin
          state_beats_left <= state_beats_left - 6'd1;
        end else if (up_link_data[63:61] == KIND_SAVE) begin
          state_beats_left <= 6'(STATE_BEATS);
        end
      end
    end
  end

  // spine stage
  ufd_clock_gate u_up_spine_gate (
    .clk(clk),
    .enable(up_link_valid),
    .test_enable(test_enable),
    .gated_clk(up_spine_clock)
  );

  always_ff @(posedge up_spine_clock) begin
    up_spine_inverted <= ~up_link_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_spine_frame <= 1'b0;
      up_spine_buffer <= 1'b0;
      up_ready_spine <= 1'b0;
      up_ready_link <= 1'b0;
    end else begin
      up_spine_frame <= up_link_valid && link_is_frame;
      up_spine_buffer <= up_link_valid && !link_is_frame;
      up_ready_spine <= buffer_ready;
      up_ready_link <= up_ready_spine;
    end
  end

  assign up_ready = up_ready_link;

  // frame pipe
  assign frame_valid = up_spine_frame;
  assign up_spine_data = ~up_spine_inverted;
  assign frame_row = up_spine_data[60:55];
  assign frame_delta = up_spine_data[48:0];

  // receive buffer
  ufd_receive_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push(up_spine_buffer),
    .push_data(up_spine_data),
    .pop(receive_pop),
    .head(receive_head),
    .count(receive_count),
    .ready(buffer_ready)
  );

endmodule
