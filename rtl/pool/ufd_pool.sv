module ufd_pool (
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                syn_valid,
  output logic                                syn_ready,
  input  logic [63:0]                         syn_data,
  input  logic                                frm_req_valid,
  output logic                                frm_req_ready,
  input  logic [5:0]                          frm_req_row,
  output logic                                frm_rsp_valid,
  output logic [63:0]                         frm_rsp_data,
  input  logic                                ahb_hclk,
  input  logic                                ahb_hresetn,
  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic                                ahb_hwrite,
  input  logic [2:0]                          ahb_hsize,
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic                                ahb_hreadyout,
  output logic [31:0]                         ahb_hrdata,
  output logic                                ahb_hresp,
  input  logic                                test_mode,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ufd_pkg::SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ufd_pkg::SCAN_CHAINS-1:0]     scan_out,
  output logic                                scan_clk
);

  import ufd_pkg::*;

  // clocks and resets
  logic top_clk;
  logic [3:0] pair_clk;
  logic fabric_clk;
  logic [3:0] pair_scan_en;
  logic top_scan_en;
  logic core_rst_n_sync;

  // configuration and status
  logic cfg_valid;
  logic ingress_open;
  logic [31:0] cfg_patch_enable;
  logic [32*20-1:0] cfg_budget;
  logic [19:0] cfg_credit;
  logic [19:0] cfg_threshold;
  logic [31:0] cfg_error_clear;
  logic [31:0] patch_active;
  logic [31:0] patch_idle;
  logic [31:0] patch_drain;
  logic [31:0] patch_error;
  logic [31:0] jobs_done;
  logic [31:0] deadline_misses;
  logic [31:0] preemptions;
  logic [31:0] rounds_dropped;
  logic job_done;
  logic deadline_miss;
  logic preemption;
  logic round_dropped;

  // ingress and ring
  logic ring_write_valid;
  logic [8:0] ring_write_row;
  logic [63:0] ring_write_data;
  logic ring_read_valid;
  logic [8:0] ring_read_row;
  logic ring_read_grant;
  logic ring_data_valid;
  logic [63:0] ring_data;
  logic complete_valid;
  logic [4:0] complete_patch;
  logic release_valid;
  logic [5:0] release_entry;
  logic release_first;

  // dispatch
  logic claim_valid;
  logic [5:0] claim_entry;
  logic claim_reload;
  logic claim_carry;
  logic [3:0] claim_window;
  logic claim_first;
  logic claim_ready;
  logic [7:0] tile_idle;
  logic dispatch_valid;
  logic [2:0] dispatch_tile;
  logic drop_valid;
  logic reload_release_valid;
  logic [4:0] reload_release_patch;
  logic reload_end_valid;
  logic [2:0] reload_end_tile;
  logic preempt_valid;
  logic [2:0] preempt_tile;
  logic preempt_sent;
  logic answer_valid;
  logic answer_save;
  logic [2:0] answer_tile;

  // context store
  logic context_write_valid;
  logic context_write_carry;
  logic [9:0] context_write_row;
  logic [127:0] context_write_data;
  logic context_write_grant;
  logic context_read_valid;
  logic context_read_carry;
  logic [9:0] context_read_row;
  logic context_read_grant;
  logic context_data_valid;
  logic [127:0] context_data;

  // tile links
  logic [7:0] send_valid;
  logic [63:0] send_data;
  logic [7:0] down_ready;
  logic [8*64-1:0] receive_head;
  logic [8*4-1:0] receive_count;
  logic [7:0] receive_pop;
  logic [7:0] frame_valid;
  logic [8*6-1:0] frame_row;
  logic [8*49-1:0] frame_delta;
  logic clear_valid;
  logic [5:0] clear_row;
  logic clear_ready;
  logic frame_init_done;

  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0] tile_dn_valid;
  logic [TILES-1:0] tile_dn_ready;
  logic [63:0] tile_dn_data [TILES];
  logic [TILES-1:0] tile_up_valid;
  logic [TILES-1:0] tile_up_ready;
  logic [63:0] tile_up_data [TILES];
  logic [TILE_CHAINS-1:0] tile_scan_out [TILES];

  ufd_test_control u_test_control (
    .core_clk(core_clk),
    .ahb_clk(ahb_hclk),
    .core_rst_n_raw(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .top_clk(top_clk),
    .pair_clk(pair_clk),
    .fabric_clk(fabric_clk),
    .pair_scan_en(pair_scan_en),
    .top_scan_en(top_scan_en),
    .scan_clk(scan_clk)
  );

  ufd_reset_sync u_reset_sync (
    .clk(top_clk),
    .rst_n_raw(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n_sync)
  );

  ufd_regs u_regs (
    .fabric_clk(fabric_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_clk(top_clk),
    .core_rst_n(core_rst_n_sync),
    .test_enable(top_scan_en),
    .cfg_valid(cfg_valid),
    .cfg_patch_enable(cfg_patch_enable),
    .cfg_budget(cfg_budget),
    .cfg_credit(cfg_credit),
    .cfg_threshold(cfg_threshold),
    .cfg_error_clear(cfg_error_clear),
    .st_patch_idle(patch_idle),
    .st_patch_error(patch_error),
    .st_jobs_done(jobs_done),
    .st_deadline_misses(deadline_misses),
    .st_preemptions(preemptions),
    .st_rounds_dropped(rounds_dropped)
  );

  // words wait while an enabled patch has its frame rows cleared, so that its first round is not dropped
  assign ingress_open = cfg_valid && (cfg_patch_enable & patch_idle) == '0;

  ufd_ingress u_ingress (
    .clk(top_clk),
    .rst_n(core_rst_n_sync),
    .rst_n_raw(core_rst_n),
    .test_enable(top_scan_en),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .config_valid(ingress_open),
    .patch_active(patch_active),
    .patch_drain(patch_drain),
    .error_clear(cfg_error_clear),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .release_first(release_first),
    .ring_write_valid(ring_write_valid),
    .ring_write_row(ring_write_row),
    .ring_write_data(ring_write_data),
    .complete_valid(complete_valid),
    .complete_patch(complete_patch),
    .round_dropped(round_dropped),
    .patch_error(patch_error)
  );

  ufd_ring u_ring (
    .clk(top_clk),
    .rst_n(core_rst_n_sync),
    .write_valid(ring_write_valid),
    .write_row(ring_write_row),
    .write_data(ring_write_data),
    .read_valid(ring_read_valid),
    .read_row(ring_read_row),
    .read_grant(ring_read_grant),
    .read_data_valid(ring_data_valid),
    .read_data(ring_data)
  );

  ufd_dispatcher u_dispatcher (
    .clk(top_clk),
    .rst_n(core_rst_n_sync),
    .test_enable(top_scan_en),
    .config_valid(cfg_valid),
    .config_enable(cfg_patch_enable),
    .config_budget(cfg_budget),
    .config_credit(cfg_credit),
    .config_threshold(cfg_threshold),
    .patch_active(patch_active),
    .patch_idle(patch_idle),
    .patch_drain(patch_drain),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_ready(clear_ready),
    .frame_ready(frame_init_done),
    .complete_valid(complete_valid),
    .complete_patch(complete_patch),
    .claim_valid(claim_valid),
    .claim_entry(claim_entry),
    .claim_reload(claim_reload),
    .claim_carry(claim_carry),
    .claim_window(claim_window),
    .claim_first(claim_first),
    .claim_ready(claim_ready),
    .tile_idle(tile_idle),
    .dispatch_valid(dispatch_valid),
    .dispatch_tile(dispatch_tile),
    .drop_valid(drop_valid),
    .reload_release_valid(reload_release_valid),
    .reload_release_patch(reload_release_patch),
    .reload_end_valid(reload_end_valid),
    .reload_end_tile(reload_end_tile),
    .preempt_valid(preempt_valid),
    .preempt_tile(preempt_tile),
    .preempt_sent(preempt_sent),
    .frame_seen(frame_valid),
    .answer_valid(answer_valid),
    .answer_save(answer_save),
    .answer_tile(answer_tile),
    .job_done(job_done),
    .deadline_miss(deadline_miss),
    .preemption(preemption)
  );

  ufd_loader u_loader (
    .clk(top_clk),
    .rst_n(core_rst_n_sync),
    .claim_valid(claim_valid),
    .claim_entry(claim_entry),
    .claim_reload(claim_reload),
    .claim_carry(claim_carry),
    .claim_window(claim_window),
    .claim_first(claim_first),
    .claim_ready(claim_ready),
    .tile_idle(tile_idle),
    .down_ready(down_ready),
    .patch_active(patch_active),
    .dispatch_valid(dispatch_valid),
    .dispatch_tile(dispatch_tile),
    .drop_valid(drop_valid),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .release_first(release_first),
    .reload_release_valid(reload_release_valid),
    .reload_release_patch(reload_release_patch),
    .reload_end_valid(reload_end_valid),
    .reload_end_tile(reload_end_tile),
    .preempt_valid(preempt_valid),
    .preempt_tile(preempt_tile),
    .preempt_sent(preempt_sent),
    .ring_read_valid(ring_read_valid),
    .ring_read_row(ring_read_row),
    .ring_read_grant(ring_read_grant),
    .ring_data_valid(ring_data_valid),
    .ring_data(ring_data),
    .context_read_valid(context_read_valid),
    .context_read_carry(context_read_carry),
    .context_read_row(context_read_row),
    .context_read_grant(context_read_grant),
    .context_data_valid(context_data_valid),
    .context_data(context_data),
    .send_valid(send_valid),
    .send_data(send_data)
  );

  ufd_context_store u_context_store (
    .clk(top_clk),
    .rst_n(core_rst_n_sync),
    .test_enable(top_scan_en),
    .write_valid(context_write_valid),
    .write_carry(context_write_carry),
    .write_row(context_write_row),
    .write_data(context_write_data),
    .write_grant(context_write_grant),
    .read_valid(context_read_valid),
    .read_carry(context_read_carry),
    .read_row(context_read_row),
    .read_grant(context_read_grant),
    .read_data_valid(context_data_valid),
    .read_data(context_data)
  );

  ufd_result u_result (
    .clk(top_clk),
    .rst_n(core_rst_n_sync),
    .test_enable(top_scan_en),
    .receive_count(receive_count),
    .receive_head(receive_head),
    .receive_pop(receive_pop),
    .write_valid(context_write_valid),
    .write_carry(context_write_carry),
    .write_row(context_write_row),
    .write_data(context_write_data),
    .write_grant(context_write_grant),
    .answer_valid(answer_valid),
    .answer_save(answer_save),
    .answer_tile(answer_tile)
  );

  ufd_counters u_counters (
    .clk(top_clk),
    .rst_n(core_rst_n_sync),
    .test_enable(top_scan_en),
    .job_done(job_done),
    .deadline_miss(deadline_miss),
    .preemption(preemption),
    .round_dropped(round_dropped),
    .jobs_done(jobs_done),
    .deadline_misses(deadline_misses),
    .preemptions(preemptions),
    .rounds_dropped(rounds_dropped)
  );

  ufd_frame_unit u_frame_unit (
    .clk(top_clk),
    .rst_n(core_rst_n_sync),
    .rst_n_raw(core_rst_n),
    .test_enable(top_scan_en),
    .frame_valid(frame_valid),
    .frame_row(frame_row),
    .frame_delta(frame_delta),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_ready(clear_ready),
    .frm_req_valid(frm_req_valid),
    .frm_req_ready(frm_req_ready),
    .frm_req_row(frm_req_row),
    .frm_rsp_valid(frm_rsp_valid),
    .frm_rsp_data(frm_rsp_data),
    .init_done(frame_init_done)
  );

  // tile ports and tiles, tile k on pair k mod 4
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    ufd_tile_link u_link (
      .clk(top_clk),
      .rst_n(core_rst_n_sync),
      .test_enable(top_scan_en),
      .send_valid(send_valid[k]),
      .send_data(send_data),
      .down_ready(down_ready[k]),
      .receive_head(receive_head[64*k +: 64]),
      .receive_count(receive_count[4*k +: 4]),
      .receive_pop(receive_pop[k]),
      .frame_valid(frame_valid[k]),
      .frame_row(frame_row[6*k +: 6]),
      .frame_delta(frame_delta[49*k +: 49]),
      .tile_rst_n(tile_rst_n[k]),
      .dn_valid(tile_dn_valid[k]),
      .dn_ready(tile_dn_ready[k]),
      .dn_data(tile_dn_data[k]),
      .up_valid(tile_up_valid[k]),
      .up_ready(tile_up_ready[k]),
      .up_data(tile_up_data[k])
    );
  end

  ufd_tile u_tile_0 (
    .clk(pair_clk[0]),
    .rst_n(tile_rst_n[0]),
    .dn_valid(tile_dn_valid[0]),
    .dn_ready(tile_dn_ready[0]),
    .dn_data(tile_dn_data[0]),
    .up_valid(tile_up_valid[0]),
    .up_ready(tile_up_ready[0]),
    .up_data(tile_up_data[0]),
    .scan_en(pair_scan_en[0]),
    .test_mode(test_mode),
    .scan_in(scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(tile_scan_out[0])
  );

  ufd_tile u_tile_1 (
    .clk(pair_clk[1]),
    .rst_n(tile_rst_n[1]),
    .dn_valid(tile_dn_valid[1]),
    .dn_ready(tile_dn_ready[1]),
    .dn_data(tile_dn_data[1]),
    .up_valid(tile_up_valid[1]),
    .up_ready(tile_up_ready[1]),
    .up_data(tile_up_data[1]),
    .scan_en(pair_scan_en[1]),
    .test_mode(test_mode),
    .scan_in(scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(tile_scan_out[1])
  );

  ufd_tile u_tile_2 (
    .clk(pair_clk[2]),
    .rst_n(tile_rst_n[2]),
    .dn_valid(tile_dn_valid[2]),
    .dn_ready(tile_dn_ready[2]),
    .dn_data(tile_dn_data[2]),
    .up_valid(tile_up_valid[2]),
    .up_ready(tile_up_ready[2]),
    .up_data(tile_up_data[2]),
    .scan_en(pair_scan_en[2]),
    .test_mode(test_mode),
    .scan_in(scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(tile_scan_out[2])
  );

  ufd_tile u_tile_3 (
    .clk(pair_clk[3]),
    .rst_n(tile_rst_n[3]),
    .dn_valid(tile_dn_valid[3]),
    .dn_ready(tile_dn_ready[3]),
    .dn_data(tile_dn_data[3]),
    .up_valid(tile_up_valid[3]),
    .up_ready(tile_up_ready[3]),
    .up_data(tile_up_data[3]),
    .scan_en(pair_scan_en[3]),
    .test_mode(test_mode),
    .scan_in(scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(tile_scan_out[3])
  );

  ufd_tile u_tile_4 (
    .clk(pair_clk[0]),
    .rst_n(tile_rst_n[4]),
    .dn_valid(tile_dn_valid[4]),
    .dn_ready(tile_dn_ready[4]),
    .dn_data(tile_dn_data[4]),
    .up_valid(tile_up_valid[4]),
    .up_ready(tile_up_ready[4]),
    .up_data(tile_up_data[4]),
    .scan_en(pair_scan_en[0]),
    .test_mode(test_mode),
    .scan_in(scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(tile_scan_out[4])
  );

  ufd_tile u_tile_5 (
    .clk(pair_clk[1]),
    .rst_n(tile_rst_n[5]),
    .dn_valid(tile_dn_valid[5]),
    .dn_ready(tile_dn_ready[5]),
    .dn_data(tile_dn_data[5]),
    .up_valid(tile_up_valid[5]),
    .up_ready(tile_up_ready[5]),
    .up_data(tile_up_data[5]),
    .scan_en(pair_scan_en[1]),
    .test_mode(test_mode),
    .scan_in(scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(tile_scan_out[5])
  );

  ufd_tile u_tile_6 (
    .clk(pair_clk[2]),
    .rst_n(tile_rst_n[6]),
    .dn_valid(tile_dn_valid[6]),
    .dn_ready(tile_dn_ready[6]),
    .dn_data(tile_dn_data[6]),
    .up_valid(tile_up_valid[6]),
    .up_ready(tile_up_ready[6]),
    .up_data(tile_up_data[6]),
    .scan_en(pair_scan_en[2]),
    .test_mode(test_mode),
    .scan_in(scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(tile_scan_out[6])
  );

  ufd_tile u_tile_7 (
    .clk(pair_clk[3]),
    .rst_n(tile_rst_n[7]),
    .dn_valid(tile_dn_valid[7]),
    .dn_ready(tile_dn_ready[7]),
    .dn_data(tile_dn_data[7]),
    .up_valid(tile_up_valid[7]),
    .up_ready(tile_up_ready[7]),
    .up_data(tile_up_data[7]),
    .scan_en(pair_scan_en[3]),
    .test_mode(test_mode),
    .scan_in(scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(tile_scan_out[7])
  );

  // scan outputs, top chains stitched after synthesis
  for (genvar k = 0; k < TILES; k++) begin : g_scan_out
    assign scan_out[k*TILE_CHAINS +: TILE_CHAINS] = tile_scan_out[k] & {TILE_CHAINS{test_mode}};
  end

  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
