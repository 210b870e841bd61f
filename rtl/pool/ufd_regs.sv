module ufd_regs (
  input  logic             fabric_clk,
  input  logic             ahb_hresetn,
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,
  input  logic             core_clk,
  input  logic             core_rst_n,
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

  // fabric registers and their next values
  logic [31:0] patch_enable;
  logic [32*20-1:0] budget;
  logic [19:0] credit;
  logic [19:0] threshold;
  logic [31:0] error_clear_request;
  logic [31:0] patch_enable_next;
  logic [32*20-1:0] budget_next;
  logic [19:0] credit_next;
  logic [19:0] threshold_next;
  logic [31:0] error_clear_request_next;
  logic [31:0] read_value;
  logic [31:0] read_data;

  // configuration copy
  copy_state_t copy_state;
  logic copy_pending_reset;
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
  logic core_request;
  logic core_acknowledge;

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
  logic [31:0] hold_patch_idle;
  logic [31:0] hold_patch_error;
  logic [31:0] hold_jobs_done;
  logic [31:0] hold_deadline_misses;
  logic [31:0] hold_preemptions;
  logic [31:0] hold_rounds_dropped;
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

  // data phase writes
  always_comb begin
    patch_enable_next = patch_enable;
    credit_next = credit;
    threshold_next = threshold;
    budget_next = budget;
    error_clear_request_next = copy_start ? 32'd0 : error_clear_request;

    if (write_valid && write_word == WORD_PATCH_ENABLE) begin
      patch_enable_next = ahb_hwdata;
    end

    if (write_valid && write_word == WORD_BACKLOG_CREDIT) begin
      credit_next = ahb_hwdata[19:0];
    end

    if (write_valid && write_word == WORD_PREEMPT_THRESHOLD) begin
      threshold_next = ahb_hwdata[19:0];
    end

    if (write_valid && write_word == WORD_PATCH_ERROR) begin
      error_clear_request_next = error_clear_request_next | ahb_hwdata;
    end

    if (write_budget) begin
      budget_next[20*write_patch +: 20] = ahb_hwdata[19:0];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      patch_enable <= 32'd0;
      credit <= 20'd0;
      threshold <= 20'd0;
      budget <= {PATCHES{BUDGET_RESET}};
      error_clear_request <= 32'd0;
    end else begin
      patch_enable <= patch_enable_next;
      credit <= credit_next;
      threshold <= threshold_next;
      budget <= budget_next;
      error_clear_request <= error_clear_request_next;
    end
  end

  // read data, taken from next values so that a read right after a write sees it
  assign error_hidden = error_clear_request_next | (copy_state == COPY_REQUEST ? hold_error_clear : 32'd0) | error_settle_next;

  always_comb begin
    read_value = 32'd0;
    case (address_word)
      WORD_ID: read_value = {DESIGN_CODE, 8'(WINDOW_ROUNDS), REVISION};
      WORD_PATCH_ENABLE: read_value = patch_enable_next;
      WORD_PATCH_IDLE: read_value = status_load ? hold_patch_idle : snapshot_patch_idle;
      WORD_PATCH_ERROR: read_value = (status_load ? hold_patch_error : snapshot_patch_error) & ~error_hidden;
      WORD_BACKLOG_CREDIT: read_value = {12'd0, credit_next};
      WORD_PREEMPT_THRESHOLD: read_value = {12'd0, threshold_next};
      WORD_CONFIG_STATUS: read_value = {30'd0, core_valid_seen, copy_wanted || copy_state != COPY_IDLE};
      WORD_JOBS_DONE: read_value = status_load ? hold_jobs_done : snapshot_jobs_done;
      WORD_DEADLINE_MISSES: read_value = status_load ? hold_deadline_misses : snapshot_deadline_misses;
      WORD_PREEMPTIONS: read_value = status_load ? hold_preemptions : snapshot_preemptions;
      WORD_ROUNDS_DROPPED: read_value = status_load ? hold_rounds_dropped : snapshot_rounds_dropped;
      default: read_value = 32'd0;
    endcase

    if (address_word[9:5] == 5'd1) begin
      read_value = {12'd0, budget_next[20*address_word[4:0] +: 20]};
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

  assign copy_wanted = copy_pending_reset || !core_valid_seen || error_clear_request != 32'd0
    || patch_enable != hold_patch_enable || budget != hold_budget
    || credit != hold_credit || threshold != hold_threshold;
  assign copy_start = copy_state == COPY_IDLE && !copy_acknowledged && copy_wanted;
  assign copy_done = copy_state == COPY_REQUEST && copy_acknowledged;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      copy_state <= COPY_IDLE;
      copy_pending_reset <= 1'b1;
      copy_request <= 1'b0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (copy_start) begin
            copy_state <= COPY_REQUEST;
            copy_pending_reset <= 1'b0;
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
  always_ff @(posedge fabric_clk) begin
    if (copy_start) begin
      hold_patch_enable <= patch_enable;
      hold_budget <= budget;
      hold_credit <= credit;
      hold_threshold <= threshold;
      hold_error_clear <= error_clear_request;
    end
  end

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

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_error_clear <= 32'd0;
      cfg_patch_enable <= 32'd0;
      cfg_budget <= {PATCHES{BUDGET_RESET}};
      cfg_credit <= 20'd0;
      cfg_threshold <= 20'd0;
    end else begin
      cfg_error_clear <= 32'd0;
      if (core_request && !core_acknowledge) begin
        core_acknowledge <= 1'b1;
        cfg_valid <= 1'b1;
        cfg_error_clear <= hold_error_clear;
        cfg_patch_enable <= hold_patch_enable;
        cfg_budget <= hold_budget;
        cfg_credit <= hold_credit;
        cfg_threshold <= hold_threshold;
      end else if (!core_request) begin
        core_acknowledge <= 1'b0;
      end
    end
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

  always_ff @(posedge core_clk) begin
    if (!status_request && !status_acknowledge_seen) begin
      hold_patch_idle <= st_patch_idle;
      hold_patch_error <= st_patch_error;
      hold_jobs_done <= st_jobs_done;
      hold_deadline_misses <= st_deadline_misses;
      hold_preemptions <= st_preemptions;
      hold_rounds_dropped <= st_rounds_dropped;
    end
  end

  // status snapshot, fabric side
  ufd_sync u_status_request_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(status_request),
    .q(status_request_seen)
  );

  assign status_load = status_request_seen & ~status_acknowledge;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      status_acknowledge <= 1'b0;
      snapshot_patch_idle <= 32'hFFFF_FFFF;
      snapshot_patch_error <= 32'd0;
      snapshot_jobs_done <= 32'd0;
      snapshot_deadline_misses <= 32'd0;
      snapshot_preemptions <= 32'd0;
      snapshot_rounds_dropped <= 32'd0;
    end else begin
      if (status_load) begin
        status_acknowledge <= 1'b1;
        snapshot_patch_idle <= hold_patch_idle;
        snapshot_patch_error <= hold_patch_error;
        snapshot_jobs_done <= hold_jobs_done;
        snapshot_deadline_misses <= hold_deadline_misses;
        snapshot_preemptions <= hold_preemptions;
        snapshot_rounds_dropped <= hold_rounds_dropped;
      end else if (!status_request_seen) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

endmodule
