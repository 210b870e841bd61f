module ufd_regs (
  input  logic             fabric_clk,
  input  logic             ahb_hresetn,
  input  logic             ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_enable,
  output logic             cfg_valid,
  output logic [31:0]      cfg_patch_enable,
  output logic [32*20-1:0] cfg_budget,
  output logic [19:0]      cfg_credit,
  output logic [19:0]      cfg_threshold,
  output logic [31:0]      cfg_error_clear,
  input  logic [31:0]      st_patch_idle,
  input  logic [31:0]      st_patch_error,
  input  logic [31:0]      st_jobs_done,
  input  logic [31:0]      st_deadline_misses,
  input  logic [31:0]      st_preemptions,
  input  logic [31:0]      st_rounds_dropped
);

  import ufd_pkg::PATCHES;
  import ufd_pkg::WINDOW_ROUNDS;

  localparam logic [15:0] DESIGN_CODE = 16'h55FD;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [19:0] BUDGET_RESET = 20'h00400;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_PATCH_ENABLE = 10'h001;
  localparam logic [9:0] WORD_PATCH_IDLE = 10'h002;
  localparam logic [9:0] WORD_PATCH_ERROR = 10'h003;
  localparam logic [9:0] WORD_BACKLOG_CREDIT = 10'h004;
  localparam logic [9:0] WORD_PREEMPT_THRESHOLD = 10'h005;
  localparam logic [9:0] WORD_CONFIG_STATUS = 10'h006;
  localparam logic [9:0] WORD_JOBS_DONE = 10'h008;
  localparam logic [9:0] WORD_DEADLINE_MISSES = 10'h009;
  localparam logic [9:0] WORD_PREEMPTIONS = 10'h00A;
  localparam logic [9:0] WORD_ROUNDS_DROPPED = 10'h00B;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_REQUEST,
    COPY_RELEASE
  } copy_state_t;

  // bus phases
  logic address_valid;
  logic [9:0] address_word;
  logic write_valid;
  logic [9:0] write_word;
  logic write_budget;
  logic [4:0] write_patch;

  // fabric registers
  logic [31:0] patch_enable;
  logic [19:0] budget [PATCHES];
  logic [19:0] credit;
  logic [19:0] threshold;
  logic [31:0] error_clear_request;
  logic [31:0] error_clear_request_next;
  logic write_patch_enable;
  logic write_credit;
  logic write_threshold;
  logic write_config;
  logic [31:0] write_value;
  logic [19:0] budget_value;
  logic patch_enable_clock;
  logic credit_clock;
  logic threshold_clock;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic read_forward;
  logic [19:0] budget_read;

  // configuration copy
  copy_state_t copy_state;
  logic config_dirty;
  logic copy_request;
  logic copy_wanted;
  logic copy_start;
  logic copy_done;
  logic copy_acknowledged;
  logic core_valid_seen;
  logic [31:0] hold_patch_enable;
  logic [32*20-1:0] hold_budget;
  logic [19:0] hold_credit;
  logic [19:0] hold_threshold;
  logic [31:0] hold_error_clear;
  logic [31:0] hold_patch_enable_inverted;
  logic [32*20-1:0] hold_budget_inverted;
  logic [19:0] hold_credit_inverted;
  logic [19:0] hold_threshold_inverted;
  logic [31:0] hold_error_clear_inverted;
  logic hold_clock;
  logic core_request;
  logic core_acknowledge;
  logic core_load;
  logic core_enable_clock;
  logic core_copy_clock;

  // error clears waiting for a later snapshot
  logic [31:0] error_settle;
  logic [31:0] error_settle_next;
  logic [1:0] settle_count;
  logic [31:0] error_hidden;

  // status snapshot
  logic status_request;
  logic status_request_seen;
  logic status_acknowledge;
  logic status_acknowledge_seen;
  logic status_load;
  logic status_hold_clock;
  logic snapshot_clock;
  logic [31:0] hold_patch_idle;
  logic [31:0] hold_patch_error;
  logic [31:0] hold_jobs_done;
  logic [31:0] hold_deadline_misses;
  logic [31:0] hold_preemptions;
  logic [31:0] hold_rounds_dropped;
  logic [6*32-1:0] status_hold_inverted;
  logic [31:0] snapshot_patch_idle;
  logic [31:0] snapshot_patch_error;
  logic [31:0] snapshot_jobs_done;
  logic [31:0] snapshot_deadline_misses;
  logic [31:0] snapshot_preemptions;
  logic [31:0] snapshot_rounds_dropped;

  // address phase
  assign address_valid = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= address_valid & ahb_hwrite & (ahb_hsize == 3'd2);
    end
  end

  always_ff @(posedge fabric_clk) begin
    write_word <= ahb_haddr[11:2];
  end

  assign address_word = ahb_haddr[11:2];
  assign write_budget = write_valid & (write_word[9:5] == 5'd1);
  assign write_patch = write_word[4:0];

  // data phase writes, one clock gate per register
  assign write_patch_enable = write_valid && write_word == WORD_PATCH_ENABLE;
  assign write_credit = write_valid && write_word == WORD_BACKLOG_CREDIT;
  assign write_threshold = write_valid && write_word == WORD_PREEMPT_THRESHOLD;
  assign write_config = write_patch_enable || write_credit || write_threshold || write_budget;

  // every register loads the bus word, or its reset value while the fabric reset is low
  assign write_value = ahb_hresetn ? ahb_hwdata : 32'd0;
  assign budget_value = ahb_hresetn ? ahb_hwdata[19:0] : BUDGET_RESET;

  ufd_clock_gate u_patch_enable_gate (
    .clk(fabric_clk),
    .enable(write_patch_enable || !ahb_hresetn),
    .test_enable(test_enable),
    .gated_clk(patch_enable_clock)
  );

  always_ff @(posedge patch_enable_clock) begin
    patch_enable <= write_value;
  end

  ufd_clock_gate u_credit_gate (
    .clk(fabric_clk),
    .enable(write_credit || !ahb_hresetn),
    .test_enable(test_enable),
    .gated_clk(credit_clock)
  );

  always_ff @(posedge credit_clock) begin
    credit <= write_value[19:0];
  end

  ufd_clock_gate u_threshold_gate (
    .clk(fabric_clk),
    .enable(write_threshold || !ahb_hresetn),
    .test_enable(test_enable),
    .gated_clk(threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    threshold <= write_value[19:0];
  end

  for (genvar p = 0; p < PATCHES; p++) begin : g_budget
    logic budget_clock;

    ufd_clock_gate u_gate (
      .clk(fabric_clk),
      .enable((write_budget && write_patch == p[4:0]) || !ahb_hresetn),
      .test_enable(test_enable),
      .gated_clk(budget_clock)
    );

    logic [19:0] value;

    always_ff @(posedge budget_clock) begin
      value <= budget_value;
    end

    assign budget[p] = value;
  end

  always_comb begin
    error_clear_request_next = copy_start ? 32'd0 : error_clear_request;
    if (write_valid && write_word == WORD_PATCH_ERROR) begin
      error_clear_request_next = error_clear_request_next | ahb_hwdata;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      error_clear_request <= 32'd0;
    end else begin
      error_clear_request <= error_clear_request_next;
    end
  end

  // read data, with the write of the same data phase forwarded so that a read right after a write sees it
  assign error_hidden = error_clear_request_next | (copy_state == COPY_REQUEST ? hold_error_clear : 32'd0) | error_settle_next;
  assign read_forward = write_config && write_word == address_word;

  always_comb begin
    budget_read = '0;
    for (int p = 0; p < PATCHES; p++) begin
      budget_read |= budget[p] & {20{address_word[4:0] == 5'(p)}};
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (address_word)
      WORD_ID: read_value = {DESIGN_CODE, 8'(WINDOW_ROUNDS), REVISION};
      WORD_PATCH_ENABLE: read_value = patch_enable;
      WORD_PATCH_IDLE: read_value = status_load ? hold_patch_idle : snapshot_patch_idle;
      WORD_PATCH_ERROR: read_value = (status_load ? hold_patch_error : snapshot_patch_error) & ~error_hidden;
      WORD_BACKLOG_CREDIT: read_value = {12'd0, credit};
      WORD_PREEMPT_THRESHOLD: read_value = {12'd0, threshold};
      WORD_CONFIG_STATUS: read_value = {30'd0, core_valid_seen, copy_wanted || copy_state != COPY_IDLE};
      WORD_JOBS_DONE: read_value = status_load ? hold_jobs_done : snapshot_jobs_done;
      WORD_DEADLINE_MISSES: read_value = status_load ? hold_deadline_misses : snapshot_deadline_misses;
      WORD_PREEMPTIONS: read_value = status_load ? hold_preemptions : snapshot_preemptions;
      WORD_ROUNDS_DROPPED: read_value = status_load ? hold_rounds_dropped : snapshot_rounds_dropped;
      default: read_value = 32'd0;
    endcase

    if (address_word[9:5] == 5'd1) begin
      read_value = {12'd0, budget_read};
    end

    if (read_forward) begin
      read_value = write_patch_enable ? ahb_hwdata : {12'd0, ahb_hwdata[19:0]};
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      read_data <= 32'd0;
    end else if (address_valid && !ahb_hwrite) begin
      read_data <= read_value;
    end
  end

  assign ahb_hrdata = read_data;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // configuration copy, fabric side
  // the crossing synchronizers take no reset, so that after either reset alone they show the other side's real handshake state
  ufd_sync u_copy_acknowledge_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(core_acknowledge),
    .q(copy_acknowledged)
  );

  ufd_sync u_core_valid_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(cfg_valid),
    .q(core_valid_seen)
  );

  // a write in the cycle of a copy start is not in that copy, so it keeps the register dirty
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= write_config || (config_dirty && !copy_start);
    end
  end

  assign copy_wanted = config_dirty || !core_valid_seen || error_clear_request != 32'd0;
  // No copy starts while the fabric reset is low, so that the hold register
  // stays still until the core's synchronized request has fallen.
  assign copy_start = ahb_hresetn && copy_state == COPY_IDLE && !copy_acknowledged && copy_wanted;
  assign copy_done = copy_state == COPY_REQUEST && copy_acknowledged;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      copy_state <= COPY_IDLE;
      copy_request <= 1'b0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (copy_start) begin
            copy_state <= COPY_REQUEST;
            copy_request <= 1'b1;
          end
        end
        COPY_REQUEST: begin
          if (copy_acknowledged) begin
            copy_state <= COPY_RELEASE;
            copy_request <= 1'b0;
          end
        end
        default: begin
          if (!copy_acknowledged) begin
            copy_state <= COPY_IDLE;
          end
        end
      endcase
    end
  end

  // the hold register keeps no reset, so that a fabric reset never changes it under a copy the core is taking
  ufd_clock_gate u_hold_gate (
    .clk(fabric_clk),
    .enable(copy_start),
    .test_enable(test_enable),
    .gated_clk(hold_clock)
  );

  // keep the hold registers inverted, since the kit's flip-flops have only an
  // inverted output and a transfer between two registers then needs no inverter
  always_ff @(posedge hold_clock) begin
    hold_patch_enable_inverted <= ~patch_enable;
    for (int p = 0; p < PATCHES; p++) begin
      hold_budget_inverted[20*p +: 20] <= ~budget[p];
    end
    hold_credit_inverted <= ~credit;
    hold_threshold_inverted <= ~threshold;
    hold_error_clear_inverted <= ~error_clear_request;
  end

  assign hold_patch_enable = ~hold_patch_enable_inverted;
  assign hold_budget = ~hold_budget_inverted;
  assign hold_credit = ~hold_credit_inverted;
  assign hold_threshold = ~hold_threshold_inverted;
  assign hold_error_clear = ~hold_error_clear_inverted;

  // error bits stay hidden until a snapshot taken after the clear has arrived
  always_comb begin
    error_settle_next = error_settle;
    if (status_load && settle_count == 2'd1) begin
      error_settle_next = 32'd0;
    end
    if (copy_done) begin
      error_settle_next = error_settle | hold_error_clear;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      error_settle <= 32'd0;
      settle_count <= 2'd0;
    end else begin
      error_settle <= error_settle_next;
      if (copy_done) begin
        settle_count <= 2'd0;
      end else if (status_load && settle_count != 2'd2) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // configuration copy, core side
  ufd_sync u_copy_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(copy_request),
    .q(core_request)
  );

  assign core_load = core_request && !core_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_error_clear <= 32'd0;
    end else begin
      cfg_error_clear <= core_load ? hold_error_clear : 32'd0;
      if (core_load) begin
        core_acknowledge <= 1'b1;
        cfg_valid <= 1'b1;
      end else if (!core_request) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  ufd_clock_gate u_core_enable_gate (
    .clk(core_clk),
    .enable(core_load || !core_rst_n),
    .test_enable(test_enable),
    .gated_clk(core_enable_clock)
  );

  always_ff @(posedge core_enable_clock) begin
    if (!core_rst_n) begin
      cfg_patch_enable <= 32'd0;
    end else begin
      cfg_patch_enable <= hold_patch_enable;
    end
  end

  // budgets, credit and threshold take no reset, since nothing reads them while cfg_valid is low
  ufd_clock_gate u_core_copy_gate (
    .clk(core_clk),
    .enable(core_load),
    .test_enable(test_enable),
    .gated_clk(core_copy_clock)
  );

  always_ff @(posedge core_copy_clock) begin
    cfg_budget <= hold_budget;
    cfg_credit <= hold_credit;
    cfg_threshold <= hold_threshold;
  end

  // status snapshot, core side
  ufd_sync u_status_acknowledge_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(status_acknowledge),
    .q(status_acknowledge_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_seen) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  // The gate stays closed while the core is in reset, so that the first reload
  // is the one that raises the request and the fabric never loads a changing value.
  ufd_clock_gate u_status_hold_gate (
    .clk(core_clk),
    .enable(core_rst_n && !status_request && !status_acknowledge_seen),
    .test_enable(test_enable),
    .gated_clk(status_hold_clock)
  );

  // inverted like the configuration hold register
  always_ff @(posedge status_hold_clock) begin
    status_hold_inverted <= ~{st_patch_idle, st_patch_error, st_jobs_done,
                              st_deadline_misses, st_preemptions, st_rounds_dropped};
  end

  assign {hold_patch_idle, hold_patch_error, hold_jobs_done,
          hold_deadline_misses, hold_preemptions, hold_rounds_dropped} = ~status_hold_inverted;

  // status snapshot, fabric side
  ufd_sync u_status_request_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(status_request),
    .q(status_request_seen)
  );

  assign status_load = status_request_seen & ~status_acknowledge;

  // The acknowledge takes no reset. A fabric reset that cut it short while the
  // request is still seen would acknowledge that request a second time, and
  // the handshake would then run with the core reloading the hold register
  // while the fabric loads from it.
  always_ff @(posedge fabric_clk) begin
    if (status_load) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  ufd_clock_gate u_snapshot_gate (
    .clk(fabric_clk),
    .enable(status_load || !ahb_hresetn),
    .test_enable(test_enable),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!ahb_hresetn) begin
      snapshot_patch_idle <= 32'hFFFF_FFFF;
      snapshot_patch_error <= 32'd0;
      snapshot_jobs_done <= 32'd0;
      snapshot_deadline_misses <= 32'd0;
      snapshot_preemptions <= 32'd0;
      snapshot_rounds_dropped <= 32'd0;
    end else begin
      snapshot_patch_idle <= hold_patch_idle;
      snapshot_patch_error <= hold_patch_error;
      snapshot_jobs_done <= hold_jobs_done;
      snapshot_deadline_misses <= hold_deadline_misses;
      snapshot_preemptions <= hold_preemptions;
      snapshot_rounds_dropped <= hold_rounds_dropped;
    end
  end

  // The checks run once each side has been reset and stop at the first shift,
  // since shifting loads arbitrary state.
  logic fabric_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      fabric_reset_seen <= 1'b1;
    end else if (test_enable) begin
      fabric_reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (test_enable) begin
      core_reset_seen <= 1'b0;
    end
  end

  // each hold register keeps its value at every edge of its own clock at which the other side may load it
  assert property (@(posedge fabric_clk) disable iff (!fabric_reset_seen || !core_reset_seen)
                   $past(core_load) |-> $stable({hold_patch_enable_inverted, hold_budget_inverted, hold_credit_inverted,
                                                 hold_threshold_inverted, hold_error_clear_inverted}))
    else $error("configuration hold register changed while the core could load it");

  assert property (@(posedge core_clk) disable iff (!fabric_reset_seen || !core_reset_seen)
                   $past(status_load && ahb_hresetn) |-> $stable(status_hold_inverted))
    else $error("status hold register changed while the fabric could load it");

endmodule
