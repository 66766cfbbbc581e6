module ctu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic [3:0]   link_up,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         req0_valid,
  input  logic [143:0] req0_hdr,
  output logic         req0_ready,
  input  logic         cpl0_valid,
  input  logic [143:0] cpl0_hdr,
  output logic         cpl0_ready,
  output logic         egr0_valid,
  output logic [143:0] egr0_hdr,
  input  logic         egr0_ready,
  input  logic         req1_valid,
  input  logic [143:0] req1_hdr,
  output logic         req1_ready,
  input  logic         cpl1_valid,
  input  logic [143:0] cpl1_hdr,
  output logic         cpl1_ready,
  output logic         egr1_valid,
  output logic [143:0] egr1_hdr,
  input  logic         egr1_ready,
  input  logic         req2_valid,
  input  logic [143:0] req2_hdr,
  output logic         req2_ready,
  input  logic         cpl2_valid,
  input  logic [143:0] cpl2_hdr,
  output logic         cpl2_ready,
  output logic         egr2_valid,
  output logic [143:0] egr2_hdr,
  input  logic         egr2_ready,
  input  logic         req3_valid,
  input  logic [143:0] req3_hdr,
  output logic         req3_ready,
  input  logic         cpl3_valid,
  input  logic [143:0] cpl3_hdr,
  output logic         cpl3_ready,
  output logic         egr3_valid,
  output logic [143:0] egr3_hdr,
  input  logic         egr3_ready
);

  // streams gathered by port
  logic [3:0]         req_valid;
  logic [3:0][143:0]  req_hdr;
  logic [3:0]         req_ready;
  logic [3:0]         cpl_valid;
  logic [3:0][143:0]  cpl_hdr;
  logic [3:0]         cpl_ready;
  logic [3:0]         egr_valid;
  logic [3:0][143:0]  egr_hdr;
  logic [3:0]         egr_ready;

  // readys and egress valids fall as soon as rst_n is asserted, through a reset synchronizer of their own that keeps
  // them off the core reset's large net. it may release a cycle apart from the core's, which is harmless because
  // they rise only after the configuration has arrived.
  logic port_rst_n;

  ctu_reset_sync u_port_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (port_rst_n)
  );

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_hdr = {req3_hdr, req2_hdr, req1_hdr, req0_hdr};
  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready & {4{port_rst_n}};
  assign cpl_valid = {cpl3_valid, cpl2_valid, cpl1_valid, cpl0_valid};
  assign cpl_hdr = {cpl3_hdr, cpl2_hdr, cpl1_hdr, cpl0_hdr};
  assign {cpl3_ready, cpl2_ready, cpl1_ready, cpl0_ready} = cpl_ready & {4{port_rst_n}};
  assign {egr3_valid, egr2_valid, egr1_valid, egr0_valid} = egr_valid & {4{port_rst_n}};
  assign {egr3_hdr, egr2_hdr, egr1_hdr, egr0_hdr} = egr_hdr;
  assign egr_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};

  // input sideband bits that the unit ignores, and the scan inputs of chains stitched later
  logic unused_inputs;

  always_comb begin
    unused_inputs = ^scan_in[23:16];
    for (int p = 0; p < 4; p++) begin
      unused_inputs ^= ^{req_hdr[p][143:131], cpl_hdr[p][143:128]};
    end
  end

  assign scan_out[23:16] = 8'd0;

  // control, APB and crossings
  logic       core_rst_n;
  logic       core_configured;
  logic       core_epoch;
  logic [3:0] port_enable;
  logic       timeout_tick;
  logic       inject_valid;
  logic [1:0] inject_kind;
  logic [1:0] inject_bank;
  logic [3:0] fenced;
  logic [3:0] link_wait;
  logic [3:0] event_unexpected;
  logic [3:0] event_corrected;
  logic [3:0] event_uncorrectable;
  logic [3:0] event_timeout;
  logic [3:0][1:0] event_port;

  ctu_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_rst_n          (core_rst_n),
    .core_configured     (core_configured),
    .core_epoch          (core_epoch),
    .port_enable         (port_enable),
    .timeout_tick        (timeout_tick),
    .inject_valid        (inject_valid),
    .inject_kind         (inject_kind),
    .inject_bank         (inject_bank),
    .fence               (fenced),
    .link_wait           (link_wait),
    .event_unexpected    (event_unexpected),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_timeout       (event_timeout),
    .scan_en             (scan_en)
  );

  logic [3:0] link_synced;

  for (genvar p = 0; p < 4; p++) begin : g_link
    ctu_sync u_link_sync (
      .clk      (clk),
      .data_in  (link_up[p]),
      .data_out (link_synced[p])
    );
  end

  // bank pins
  logic [3:0]         xin_valid;
  logic [3:0][2:0]    xin_op;
  logic [3:0][1:0]    xin_port;
  logic [3:0]         xin_class;
  logic [3:0][7:0]    xin_index;
  logic [3:0][7:0]    xin_seq;
  logic [3:0][130:0]  xin_hdr;
  logic [3:0]         xout_slot;
  logic [3:0]         xout_valid;
  logic [3:0][1:0]    xout_port;
  logic [3:0][143:0]  xout_hdr;
  logic [3:0]         xout_free_valid;
  logic [3:0][7:0]    xout_free_index;
  logic [3:0]         xout_uio_ready;
  logic [3:0][3:0]    xout_uio_busy;
  logic [3:0]         done_valid;
  logic [3:0][1:0]    done_port;
  logic [3:0][7:0]    done_seq;
  logic [3:0]         exp_valid;
  logic [3:0]         exp_class;
  logic [3:0][7:0]    exp_index;
  logic [3:0][1:0]    exp_port;
  logic [3:0]         exp_ready;
  logic [3:0][1:0]    cfg_inject;

  for (genvar b = 0; b < 4; b++) begin : g_inject
    assign cfg_inject[b] = inject_valid && inject_bank == 2'(b) ? inject_kind : 2'd0;
  end

  ctu_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .xin_valid         (xin_valid[0]),
    .xin_op            (xin_op[0]),
    .xin_port          (xin_port[0]),
    .xin_class         (xin_class[0]),
    .xin_index         (xin_index[0]),
    .xin_seq           (xin_seq[0]),
    .xin_hdr           ({13'd0, xin_hdr[0]}),
    .xout_slot         (xout_slot[0]),
    .xout_valid        (xout_valid[0]),
    .xout_port         (xout_port[0]),
    .xout_hdr          (xout_hdr[0]),
    .xout_free_valid   (xout_free_valid[0]),
    .xout_free_index   (xout_free_index[0]),
    .xout_uio_ready    (xout_uio_ready[0]),
    .xout_uio_busy     (xout_uio_busy[0]),
    .done_valid        (done_valid[0]),
    .done_port         (done_port[0]),
    .done_seq          (done_seq[0]),
    .exp_valid         (exp_valid[0]),
    .exp_class         (exp_class[0]),
    .exp_index         (exp_index[0]),
    .exp_port          (exp_port[0]),
    .exp_ready         (exp_ready[0]),
    .cfg_bank          (2'd0),
    .cfg_tick          (timeout_tick),
    .cfg_inject        (cfg_inject[0]),
    .cfg_epoch         (core_epoch),
    .evt_unexpected    (event_unexpected[0]),
    .evt_corrected     (event_corrected[0]),
    .evt_uncorrectable (event_uncorrectable[0]),
    .evt_timeout       (event_timeout[0]),
    .evt_port          (event_port[0])
  );

  ctu_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .xin_valid         (xin_valid[1]),
    .xin_op            (xin_op[1]),
    .xin_port          (xin_port[1]),
    .xin_class         (xin_class[1]),
    .xin_index         (xin_index[1]),
    .xin_seq           (xin_seq[1]),
    .xin_hdr           ({13'd0, xin_hdr[1]}),
    .xout_slot         (xout_slot[1]),
    .xout_valid        (xout_valid[1]),
    .xout_port         (xout_port[1]),
    .xout_hdr          (xout_hdr[1]),
    .xout_free_valid   (xout_free_valid[1]),
    .xout_free_index   (xout_free_index[1]),
    .xout_uio_ready    (xout_uio_ready[1]),
    .xout_uio_busy     (xout_uio_busy[1]),
    .done_valid        (done_valid[1]),
    .done_port         (done_port[1]),
    .done_seq          (done_seq[1]),
    .exp_valid         (exp_valid[1]),
    .exp_class         (exp_class[1]),
    .exp_index         (exp_index[1]),
    .exp_port          (exp_port[1]),
    .exp_ready         (exp_ready[1]),
    .cfg_bank          (2'd1),
    .cfg_tick          (timeout_tick),
    .cfg_inject        (cfg_inject[1]),
    .cfg_epoch         (core_epoch),
    .evt_unexpected    (event_unexpected[1]),
    .evt_corrected     (event_corrected[1]),
    .evt_uncorrectable (event_uncorrectable[1]),
    .evt_timeout       (event_timeout[1]),
    .evt_port          (event_port[1])
  );

  ctu_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .xin_valid         (xin_valid[2]),
    .xin_op            (xin_op[2]),
    .xin_port          (xin_port[2]),
    .xin_class         (xin_class[2]),
    .xin_index         (xin_index[2]),
    .xin_seq           (xin_seq[2]),
    .xin_hdr           ({13'd0, xin_hdr[2]}),
    .xout_slot         (xout_slot[2]),
    .xout_valid        (xout_valid[2]),
    .xout_port         (xout_port[2]),
    .xout_hdr          (xout_hdr[2]),
    .xout_free_valid   (xout_free_valid[2]),
    .xout_free_index   (xout_free_index[2]),
    .xout_uio_ready    (xout_uio_ready[2]),
    .xout_uio_busy     (xout_uio_busy[2]),
    .done_valid        (done_valid[2]),
    .done_port         (done_port[2]),
    .done_seq          (done_seq[2]),
    .exp_valid         (exp_valid[2]),
    .exp_class         (exp_class[2]),
    .exp_index         (exp_index[2]),
    .exp_port          (exp_port[2]),
    .exp_ready         (exp_ready[2]),
    .cfg_bank          (2'd2),
    .cfg_tick          (timeout_tick),
    .cfg_inject        (cfg_inject[2]),
    .cfg_epoch         (core_epoch),
    .evt_unexpected    (event_unexpected[2]),
    .evt_corrected     (event_corrected[2]),
    .evt_uncorrectable (event_uncorrectable[2]),
    .evt_timeout       (event_timeout[2]),
    .evt_port          (event_port[2])
  );

  ctu_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .xin_valid         (xin_valid[3]),
    .xin_op            (xin_op[3]),
    .xin_port          (xin_port[3]),
    .xin_class         (xin_class[3]),
    .xin_index         (xin_index[3]),
    .xin_seq           (xin_seq[3]),
    .xin_hdr           ({13'd0, xin_hdr[3]}),
    .xout_slot         (xout_slot[3]),
    .xout_valid        (xout_valid[3]),
    .xout_port         (xout_port[3]),
    .xout_hdr          (xout_hdr[3]),
    .xout_free_valid   (xout_free_valid[3]),
    .xout_free_index   (xout_free_index[3]),
    .xout_uio_ready    (xout_uio_ready[3]),
    .xout_uio_busy     (xout_uio_busy[3]),
    .done_valid        (done_valid[3]),
    .done_port         (done_port[3]),
    .done_seq          (done_seq[3]),
    .exp_valid         (exp_valid[3]),
    .exp_class         (exp_class[3]),
    .exp_index         (exp_index[3]),
    .exp_port          (exp_port[3]),
    .exp_ready         (exp_ready[3]),
    .cfg_bank          (2'd3),
    .cfg_tick          (timeout_tick),
    .cfg_inject        (cfg_inject[3]),
    .cfg_epoch         (core_epoch),
    .evt_unexpected    (event_unexpected[3]),
    .evt_corrected     (event_corrected[3]),
    .evt_uncorrectable (event_uncorrectable[3]),
    .evt_timeout       (event_timeout[3]),
    .evt_port          (event_port[3])
  );
  // allocator offers and grants
  logic [3:0][3:0]      fixed_valid;
  logic [3:0][3:0][3:0] fixed_bank;
  logic [3:0][2:0]      flex_valid;
  logic [3:0]           flex_needs_uio;
  logic [3:0]           has_credit;
  logic [3:0][3:0]      fixed_select;
  logic [3:0][2:0]      flex_select;
  logic [3:0][3:0]      fixed_grant;
  logic [3:0][2:0]      flex_grant;
  logic [3:0][3:0]      bank_fixed_grant;
  logic [3:0][3:0]      bank_flex_grant;

  // per-port state seen by the allocator and the crossbar
  logic [3:0][127:0]    completion_hdr;
  logic [3:0][127:0]    ordered_hdr;
  logic [3:0][7:0]      ring_counter;
  logic [3:0]           error_timeout;
  logic [3:0]           error_class;
  logic [3:0][7:0]      error_index;
  logic [3:0][127:0]    uio_hdr;
  logic [3:0]           uio_write;
  logic [3:0][7:0]      uio_seq;
  logic [3:0]           uio_error;
  logic [3:0][127:0]    release_hdr;
  logic [3:0]           refused_valid;
  logic [3:0][8:0]      completion_count;
  logic [3:0]           completion_reset;
  logic [3:0][8:0]      issue_settled;
  logic [3:0]           timeout_valid;
  logic [3:0][1:0]      timeout_bank;
  logic [3:0]           timeout_class;
  logic [3:0][7:0]      timeout_index;
  logic [3:0]           timeout_grant;

  // bank results by port; each port has at most one slot a cycle
  logic [3:0]           push_valid;
  logic [3:0][130:0]    push_hdr;
  logic [3:0]           empty_return;
  logic [3:0]           free_valid;
  logic [3:0][7:0]      free_ring;
  logic [3:0][3:0]      uio_busy;
  logic [3:0]           uncorrectable;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      push_valid[p] = 1'b0;
      push_hdr[p] = '0;
      empty_return[p] = 1'b0;
      uncorrectable[p] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (xout_slot[b] && xout_port[b] == 2'(p)) begin
          push_valid[p] |= xout_valid[b];
          push_hdr[p] |= xout_valid[b] ? xout_hdr[b][130:0] : 131'd0;
          empty_return[p] |= !xout_valid[b];
        end
        uncorrectable[p] |= event_uncorrectable[b] && event_port[b] == 2'(p);
      end
    end
  end

  logic unused_xout;

  always_comb begin
    unused_xout = 1'b0;
    for (int b = 0; b < 4; b++) begin
      unused_xout ^= ^xout_hdr[b][143:131];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_valid <= 4'd0;
      uio_busy <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        free_valid[p] <= 1'b0;
        for (int b = 0; b < 4; b++) begin
          uio_busy[p][b] <= xout_uio_busy[b][p];
          if (xout_free_valid[b] && xout_free_index[b][7:6] == 2'(p)) begin
            free_valid[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      free_ring[p] <= 8'd0;
      for (int b = 0; b < 4; b++) begin
        if (xout_free_valid[b] && xout_free_index[b][7:6] == 2'(p)) begin
          free_ring[p] <= {xout_free_index[b][5:0], 2'(b)};
        end
      end
    end
  end

  // per-port units
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic         posted_write_valid;
    logic [127:0] posted_write_data;
    logic [8:0]   posted_write_snapshot;
    logic         posted_write_done;
    logic [6:0]   posted_write_pointer;
    logic [6:0]   posted_grant_pointer;
    logic         posted_nonempty;
    logic [8:0]   posted_oldest_snapshot;
    logic         release_valid;
    logic         completion_valid;
    logic         completion_drop;
    logic         ordered_valid;
    logic         ordered_bid;
    logic         ordered_error;
    logic         uio_valid;
    logic [7:0]   ring_counter_next;
    logic         ring_free;
    logic         mirror_empty;
    logic         walk_found;
    logic [7:0]   walk_slot;
    logic [7:0]   walk_next;
    logic         walk_last;
    logic [7:0]   walk_index;
    logic         error_valid;
    logic [7:0]   error_ring;
    logic         sweep_valid;
    logic [1:0]   sweep_bank;
    logic         credits_full;
    logic [1:0]   error_bank;
    logic         walk_busy;
    logic         closing;

    ctu_ingress u_ingress (
      .clk                    (clk),
      .rst_n                  (core_rst_n),
      .scan_en                (scan_en),
      .configured             (core_configured),
      .fenced                 (fenced[p]),
      .closing                (closing),
      .req_valid              (req_valid[p]),
      .req_hdr                (req_hdr[p][130:0]),
      .req_ready              (req_ready[p]),
      .cpl_valid              (cpl_valid[p]),
      .cpl_hdr                (cpl_hdr[p][127:0]),
      .cpl_ready              (cpl_ready[p]),
      .completion_count       (completion_count[p]),
      .issue_settled          (issue_settled[p]),
      .posted_write_valid     (posted_write_valid),
      .posted_write_data      (posted_write_data),
      .posted_write_snapshot  (posted_write_snapshot),
      .posted_write_done      (posted_write_done),
      .posted_write_pointer   (posted_write_pointer),
      .posted_grant_pointer   (posted_grant_pointer),
      .posted_release         (flex_grant[p][1]),
      .posted_nonempty        (posted_nonempty),
      .posted_oldest_snapshot (posted_oldest_snapshot),
      .completion_valid       (completion_valid),
      .completion_hdr         (completion_hdr[p]),
      .completion_pop         (fixed_grant[p][0] || completion_drop),
      .ordered_valid          (ordered_valid),
      .ordered_hdr            (ordered_hdr[p]),
      .ordered_bid            (ordered_bid),
      .ordered_error          (ordered_error),
      .ordered_pop            (fixed_grant[p][1] || flex_grant[p][2]),
      .uio_valid              (uio_valid),
      .uio_hdr                (uio_hdr[p]),
      .uio_write              (uio_write[p]),
      .uio_seq                (uio_seq[p]),
      .uio_error              (uio_error[p]),
      .uio_pop                (flex_grant[p][0])
    );

    ctu_posted_queue u_posted_queue (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .fenced           (fenced[p]),
      .write_valid      (posted_write_valid),
      .write_data       (posted_write_data),
      .write_snapshot   (posted_write_snapshot),
      .write_done       (posted_write_done),
      .accepted_pointer (posted_write_pointer),
      .grant_pointer    (posted_grant_pointer),
      .nonempty         (posted_nonempty),
      .oldest_snapshot  (posted_oldest_snapshot),
      .completion_count (completion_count[p]),
      .release_valid    (release_valid),
      .release_hdr      (release_hdr[p]),
      .release_grant    (flex_grant[p][1])
    );

    ctu_ordered_ring u_ring (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .fenced            (fenced[p]),
      .grant             (fixed_grant[p][1]),
      .free_valid        (free_valid[p]),
      .free_ring         (free_ring[p]),
      .walk_index        (walk_index),
      .ring_counter      (ring_counter[p]),
      .ring_counter_next (ring_counter_next),
      .ring_free         (ring_free),
      .mirror_empty      (mirror_empty),
      .walk_found        (walk_found),
      .walk_slot         (walk_slot),
      .walk_next         (walk_next),
      .walk_last         (walk_last)
    );

    ctu_containment u_containment (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .link_up           (link_synced[p]),
      .port_enable       (port_enable[p]),
      .uncorrectable     (uncorrectable[p]),
      .ring_counter_next (ring_counter_next),
      .mirror_empty      (mirror_empty),
      .walk_found        (walk_found),
      .walk_slot         (walk_slot),
      .walk_next         (walk_next),
      .walk_last         (walk_last),
      .uio_busy          (uio_busy[p]),
      .credits_full      (credits_full),
      .error_grant       (fixed_grant[p][2] && error_valid),
      .sweep_grant       (fixed_grant[p][3]),
      .fenced            (fenced[p]),
      .closing           (closing),
      .link_wait         (link_wait[p]),
      .walk_busy         (walk_busy),
      .walk_index        (walk_index),
      .error_valid       (error_valid),
      .error_ring        (error_ring),
      .sweep_valid       (sweep_valid),
      .sweep_bank        (sweep_bank),
      .completion_reset  (completion_reset[p])
    );

    ctu_egress u_egress (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .push_valid   (push_valid[p]),
      .push_hdr     (push_hdr[p]),
      .empty_return (empty_return[p]),
      .grant        (fixed_grant[p] != 4'd0 || flex_grant[p] != 3'd0),
      .egr_valid    (egr_valid[p]),
      .egr_hdr      (egr_hdr[p]),
      .egr_ready    (egr_ready[p]),
      .has_credit   (has_credit[p]),
      .credits_full (credits_full)
    );

    // containment ERROR before queued TIMEOUT items
    // A fenced port's ring walk answers every ordered tag in ring order, so its queued ordered
    // TIMEOUT items are dropped rather than issued out of that order.
    logic timeout_drop;

    assign timeout_drop = fenced[p] && timeout_valid[p] && !timeout_class[p];
    assign error_timeout[p] = !error_valid;
    assign error_class[p] = error_valid ? 1'b0 : timeout_class[p];
    assign error_index[p] = error_valid ? {2'(p), error_ring[7:2]} : timeout_index[p];
    assign error_bank = error_valid ? error_ring[1:0] : timeout_bank[p];
    assign timeout_grant[p] = fixed_grant[p][2] && !error_valid || timeout_drop;

    // completions for the port's own ordered tags are dropped while it is fenced, because the walk answers every
    // ordered tag in ring order and a completion would overtake the errors of older tags
    assign completion_drop = fenced[p] && completion_valid && !completion_hdr[p][42] && completion_hdr[p][39:38] == 2'(p);

    // offers: fixed sources completion, ordered, error, sweep; flexible sources UIO, posted, refused ordered
    // a refused ordered request waits for the walk, so its error leaves after those of every older ordered request
    assign fixed_valid[p] = {sweep_valid, error_valid || timeout_valid[p] && !timeout_drop, ordered_valid && ordered_bid && ring_free, completion_valid && !completion_drop};
    assign fixed_bank[p][0] = 4'd1 << completion_hdr[p][41:40];
    assign fixed_bank[p][1] = 4'd1 << ring_counter[p][1:0];
    assign fixed_bank[p][2] = 4'd1 << error_bank;
    assign fixed_bank[p][3] = 4'd1 << sweep_bank;
    assign flex_valid[p] = {ordered_valid && ordered_error && !walk_busy, release_valid && !fenced[p], uio_valid};
    assign flex_needs_uio[p] = !uio_error[p];
    assign refused_valid[p] = flex_grant[p][0] && uio_error[p] && uio_write[p];
  end

  ctu_allocator u_allocator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fixed_valid      (fixed_valid),
    .fixed_bank       (fixed_bank),
    .flex_valid       (flex_valid),
    .flex_needs_uio   (flex_needs_uio),
    .has_credit       (has_credit),
    .uio_ready        (xout_uio_ready),
    .fixed_select     (fixed_select),
    .flex_select      (flex_select),
    .fixed_grant      (fixed_grant),
    .flex_grant       (flex_grant),
    .bank_fixed_grant (bank_fixed_grant),
    .bank_flex_grant  (bank_flex_grant)
  );

  ctu_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .completion_hdr   (completion_hdr),
    .ordered_hdr      (ordered_hdr),
    .ring_counter     (ring_counter),
    .error_timeout    (error_timeout),
    .error_class      (error_class),
    .error_index      (error_index),
    .uio_hdr          (uio_hdr),
    .uio_write        (uio_write),
    .uio_seq          (uio_seq),
    .uio_error        (uio_error),
    .release_hdr      (release_hdr),
    .fixed_select     (fixed_select),
    .flex_select      (flex_select),
    .bank_fixed_grant (bank_fixed_grant),
    .bank_flex_grant  (bank_flex_grant),
    .xin_valid        (xin_valid),
    .xin_op           (xin_op),
    .xin_port         (xin_port),
    .xin_class        (xin_class),
    .xin_index        (xin_index),
    .xin_seq          (xin_seq),
    .xin_hdr          (xin_hdr)
  );

  ctu_retire u_retire (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .done_valid             (done_valid),
    .done_port              (done_port),
    .done_seq               (done_seq),
    .refused_valid          (refused_valid),
    .refused_seq            (uio_seq),
    .completion_reset       (completion_reset),
    .completion_reset_value (issue_settled),
    .completion_count       (completion_count)
  );

  ctu_timeout u_timeout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .egress_ready  (egr_ready),
    .exp_valid     (exp_valid),
    .exp_class     (exp_class),
    .exp_index     (exp_index),
    .exp_port      (exp_port),
    .exp_ready     (exp_ready),
    .timeout_valid (timeout_valid),
    .timeout_bank  (timeout_bank),
    .timeout_class (timeout_class),
    .timeout_index (timeout_index),
    .timeout_grant (timeout_grant)
  );

endmodule
