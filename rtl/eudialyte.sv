// Eudialyte-LWE chip top

module eudialyte (
  // Pixel bus
  input  logic [13:0] pix_data,
  input  logic        pix_line,
  input  logic        pix_frame,
  input  logic        pix_pkt,
  input  logic        pix_clk,

  // Link
  output logic [15:0] link_data,
  output logic        link_valid,
  output logic        link_frame,
  output logic        link_fclk,
  input  logic        link_ready,

  // Clocks, reset and test
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Status
  output logic        stat_alarm,
  output logic        stat_error,
  output logic        stat_busy
);

  localparam int N_LANES = 4;

  // Core side of the pads
  logic [13:0] pix_data_in;
  logic        pix_line_in;
  logic        pix_frame_in;
  logic        pix_pkt_in;
  logic        pix_clk_in;
  logic [15:0] link_data_out;
  logic        link_valid_out;
  logic        link_frame_out;
  logic        link_fclk_out;
  logic        link_ready_in;
  logic        core_clk_in;
  logic        link_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [3:0]  scan_in_in;
  logic        stat_alarm_out;
  logic        stat_error_out;
  logic        stat_busy_out;

  // Clocks and resets
  logic clk;
  logic pix_clock;
  logic link_clock;
  logic core_rst_n;
  logic pix_rst_n;
  logic link_rst_n;

  // Receiver to lifting
  logic        px_valid;
  logic [1:0]  px_kind;
  logic [13:0] px_sample;
  logic [9:0]  px_col;
  logic [11:0] px_row;
  logic [10:0] px_width;
  logic [12:0] px_height;
  logic [15:0] px_frame_no;

  // Settings and receiver events
  logic [10:0] cfg_width;
  logic [12:0] cfg_height;
  logic [7:0]  cfg_alarm_thr;
  logic [7:0]  cfg_clear_thr;
  logic        cfg_clear;
  logic        cfg_status_req;
  logic        ev_frame_end;
  logic        ev_bad_packet;
  logic        ev_truncated;
  logic        ev_discarded;
  logic        lost_add_valid;
  logic [23:0] lost_add;
  logic        frame_active;

  // Level-1 lifting outputs
  logic        l1_valid;
  logic [15:0] l1_hl;
  logic [15:0] l1_lh;
  logic [15:0] l1_hh;
  logic [10:0] l1_row;
  logic [8:0]  l1_col;
  logic        l1_last;
  logic        ll1_valid;
  logic [15:0] ll1_coef;
  logic [10:0] ll1_row;
  logic [8:0]  ll1_col;
  logic        ll1_last;
  logic        ctl1_valid;
  logic [1:0]  ctl1_kind;
  logic [10:0] ctl1_width;
  logic [12:0] ctl1_height;
  logic [15:0] ctl1_frame_no;

  // Level-2 lifting outputs
  logic        l2_valid;
  logic [17:0] l2_ll;
  logic [17:0] l2_hl;
  logic [17:0] l2_lh;
  logic [17:0] l2_hh;
  logic [9:0]  l2_row;
  logic [7:0]  l2_col;
  logic        l2_last;
  logic        ctl2_valid;
  logic [1:0]  ctl2_kind;
  logic [10:0] ctl2_width;
  logic [12:0] ctl2_height;
  logic [15:0] ctl2_frame_no;

  // Dispatcher to lanes
  logic [N_LANES-1:0]            grp_valid;
  logic [N_LANES-1:0]            grp_ready;
  logic [N_LANES-1:0][1:0]       grp_context;
  logic [N_LANES-1:0][2:0]       grp_band;
  logic [N_LANES-1:0][1:0]       grp_slot;
  logic [N_LANES-1:0]            grp_first;
  logic [N_LANES-1:0]            grp_last;
  logic [N_LANES-1:0]            grp_close;
  logic [N_LANES-1:0][3:0][17:0] grp_coef;
  logic                          ev_lane_overrun;

  // Dispatcher and bucket manager
  logic        open_valid;
  logic        open_ready;
  logic [15:0] open_frame_no;
  logic [9:0]  open_index;
  logic [10:0] open_width;
  logic [12:0] open_height;
  logic [1:0]  open_slot;
  logic        open_dropped;
  logic        trunc_valid;
  logic [1:0]  trunc_slot;

  // Lanes to bucket manager and crossbar
  logic [N_LANES-1:0]        page_req;
  logic [N_LANES-1:0][1:0]   page_slot;
  logic [N_LANES-1:0]        page_grant;
  logic [N_LANES-1:0]        page_none;
  logic [6:0]                page_number;
  logic [N_LANES-1:0]        wr_valid;
  logic [N_LANES-1:0]        wr_ready;
  logic [N_LANES-1:0][11:0]  wr_addr;
  logic [N_LANES-1:0][31:0]  wr_data;
  logic [N_LANES-1:0]        wr_idle;
  logic [N_LANES-1:0]        done_valid;
  logic [N_LANES-1:0]        done_ready;
  logic [N_LANES-1:0][1:0]   done_slot;
  logic [N_LANES-1:0][2:0]   done_band;
  logic [N_LANES-1:0][6:0]   done_first_page;
  logic [N_LANES-1:0][11:0]  done_length;
  logic [N_LANES-1:0]        done_cut;
  logic [N_LANES-1:0]        done_closed;

  // Crossbar and bank stations
  logic [7:0]       bank_req_valid;
  logic [7:0]       bank_req_write;
  logic [7:0][8:0]  bank_req_addr;
  logic [7:0][31:0] bank_req_wdata;
  logic [7:0]       bank_rdata_valid;
  logic [7:0][31:0] bank_rdata;

  // Bucket manager, reader and framer
  logic             head_valid;
  logic [15:0]      head_frame_no;
  logic [9:0]       head_index;
  logic [10:0]      head_width;
  logic [12:0]      head_height;
  logic             head_truncated;
  logic [6:0][6:0]  head_first_page;
  logic [6:0][11:0] head_length;
  logic [6:0]       head_cut;
  logic             free_valid;
  logic [6:0]       free_page;
  logic             release_valid;
  logic             rd_valid;
  logic [11:0]      rd_addr;
  logic             rd_data_valid;
  logic [31:0]      rd_data;
  logic             hdr_valid;
  logic             hdr_ready;
  logic [15:0]      hdr_frame_no;
  logic [9:0]       hdr_index;
  logic [10:0]      hdr_width;
  logic [12:0]      hdr_height;
  logic             hdr_truncated;
  logic [6:0][11:0] hdr_length;
  logic [6:0]       hdr_cut;
  logic             data_valid;
  logic             data_ready;
  logic [31:0]      data_word;

  // Buffer state and events
  logic [7:0]  fill_level;
  logic [7:0]  high_water;
  logic        alarm_raw;
  logic        slots_in_use;
  logic        ev_segment_cut;
  logic        ev_precinct_dropped;
  logic [15:0] drop_frame_no;
  logic [9:0]  drop_index;
  logic [10:0] drop_width;

  // Pixel input pads
  for (genvar i = 0; i < 14; i++) begin : gen_pix_data
    sg13g2_IOPadIn u_pad (
      .pad(pix_data[i]),
      .p2c(pix_data_in[i])
    );
  end

  sg13g2_IOPadIn u_pad_pix_line (
    .pad(pix_line),
    .p2c(pix_line_in)
  );

  sg13g2_IOPadIn u_pad_pix_frame (
    .pad(pix_frame),
    .p2c(pix_frame_in)
  );

  sg13g2_IOPadIn u_pad_pix_pkt (
    .pad(pix_pkt),
    .p2c(pix_pkt_in)
  );

  sg13g2_IOPadIn u_pad_pix_clk (
    .pad(pix_clk),
    .p2c(pix_clk_in)
  );

  // Link pads
  for (genvar i = 0; i < 16; i++) begin : gen_link_data
    sg13g2_IOPadOut30mA u_pad (
      .pad(link_data[i]),
      .c2p(link_data_out[i])
    );
  end

  sg13g2_IOPadOut30mA u_pad_link_valid (
    .pad(link_valid),
    .c2p(link_valid_out)
  );

  sg13g2_IOPadOut30mA u_pad_link_frame (
    .pad(link_frame),
    .c2p(link_frame_out)
  );

  sg13g2_IOPadOut30mA u_pad_link_fclk (
    .pad(link_fclk),
    .c2p(link_fclk_out)
  );

  sg13g2_IOPadIn u_pad_link_ready (
    .pad(link_ready),
    .p2c(link_ready_in)
  );

  // Clock, reset and test pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_in)
  );

  sg13g2_IOPadIn u_pad_link_clk (
    .pad(link_clk),
    .p2c(link_clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_in)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_scan_in
    sg13g2_IOPadIn u_pad (
      .pad(scan_in[i]),
      .p2c(scan_in_in[i])
    );
  end

  // Scan outputs stay low until the flow stitches the chains
  for (genvar i = 0; i < 4; i++) begin : gen_scan_out
    sg13g2_IOPadOut16mA u_pad (
      .pad(scan_out[i]),
      .c2p(1'b0)
    );
  end

  // Status pads
  sg13g2_IOPadOut16mA u_pad_stat_alarm (
    .pad(stat_alarm),
    .c2p(stat_alarm_out)
  );

  sg13g2_IOPadOut16mA u_pad_stat_error (
    .pad(stat_error),
    .c2p(stat_error_out)
  );

  sg13g2_IOPadOut16mA u_pad_stat_busy (
    .pad(stat_busy),
    .c2p(stat_busy_out)
  );

  // Supply pads, joined to their nets by the flow
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  clock_reset u_clock_reset (
    .core_clk  (core_clk_in),
    .pix_clk   (pix_clk_in),
    .link_clk  (link_clk_in),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .core_clock(clk),
    .pix_clock (pix_clock),
    .link_clock(link_clock),
    .core_rst_n(core_rst_n),
    .pix_rst_n (pix_rst_n),
    .link_rst_n(link_rst_n)
  );

  pixel_receiver u_pixel_receiver (
    .pix_clk       (pix_clock),
    .pix_rst_n     (pix_rst_n),
    .pix_data      (pix_data_in),
    .pix_line      (pix_line_in),
    .pix_frame     (pix_frame_in),
    .pix_pkt       (pix_pkt_in),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .px_valid      (px_valid),
    .px_kind       (px_kind),
    .px_sample     (px_sample),
    .px_col        (px_col),
    .px_row        (px_row),
    .px_width      (px_width),
    .px_height     (px_height),
    .px_frame_no   (px_frame_no),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_alarm_thr (cfg_alarm_thr),
    .cfg_clear_thr (cfg_clear_thr),
    .cfg_clear     (cfg_clear),
    .cfg_status_req(cfg_status_req),
    .ev_frame_start(),
    .ev_frame_end  (ev_frame_end),
    .ev_bad_packet (ev_bad_packet),
    .ev_truncated  (ev_truncated),
    .ev_discarded  (ev_discarded),
    .lost_add_valid(lost_add_valid),
    .lost_add      (lost_add),
    .frame_active  (frame_active)
  );

  lifting_l1 u_lifting_l1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .px_valid     (px_valid),
    .px_kind      (px_kind),
    .px_sample    (px_sample),
    .px_col       (px_col),
    .px_row       (px_row),
    .px_width     (px_width),
    .px_height    (px_height),
    .px_frame_no  (px_frame_no),
    .l1_valid     (l1_valid),
    .l1_hl        (l1_hl),
    .l1_lh        (l1_lh),
    .l1_hh        (l1_hh),
    .l1_row       (l1_row),
    .l1_col       (l1_col),
    .l1_last      (l1_last),
    .ll1_valid    (ll1_valid),
    .ll1_coef     (ll1_coef),
    .ll1_row      (ll1_row),
    .ll1_col      (ll1_col),
    .ll1_last     (ll1_last),
    .ctl1_valid   (ctl1_valid),
    .ctl1_kind    (ctl1_kind),
    .ctl1_width   (ctl1_width),
    .ctl1_height  (ctl1_height),
    .ctl1_frame_no(ctl1_frame_no)
  );

  lifting_l2 u_lifting_l2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en_in),
    .ll1_valid    (ll1_valid),
    .ll1_coef     (ll1_coef),
    .ll1_row      (ll1_row),
    .ll1_col      (ll1_col),
    .ll1_last     (ll1_last),
    .ctl1_valid   (ctl1_valid),
    .ctl1_kind    (ctl1_kind),
    .ctl1_width   (ctl1_width),
    .ctl1_height  (ctl1_height),
    .ctl1_frame_no(ctl1_frame_no),
    .l2_valid     (l2_valid),
    .l2_ll        (l2_ll),
    .l2_hl        (l2_hl),
    .l2_lh        (l2_lh),
    .l2_hh        (l2_hh),
    .l2_row       (l2_row),
    .l2_col       (l2_col),
    .l2_last      (l2_last),
    .ctl2_valid   (ctl2_valid),
    .ctl2_kind    (ctl2_kind),
    .ctl2_width   (ctl2_width),
    .ctl2_height  (ctl2_height),
    .ctl2_frame_no(ctl2_frame_no)
  );

  lane_dispatch #(
    .N_LANES(N_LANES)
  ) u_lane_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .l1_valid       (l1_valid),
    .l1_hl          (l1_hl),
    .l1_lh          (l1_lh),
    .l1_hh          (l1_hh),
    .l1_row         (l1_row),
    .l1_col         (l1_col),
    .l1_last        (l1_last),
    .l2_valid       (l2_valid),
    .l2_ll          (l2_ll),
    .l2_hl          (l2_hl),
    .l2_lh          (l2_lh),
    .l2_hh          (l2_hh),
    .l2_row         (l2_row),
    .l2_col         (l2_col),
    .l2_last        (l2_last),
    .ctl2_valid     (ctl2_valid),
    .ctl2_kind      (ctl2_kind),
    .ctl2_width     (ctl2_width),
    .ctl2_height    (ctl2_height),
    .ctl2_frame_no  (ctl2_frame_no),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_context    (grp_context),
    .grp_band       (grp_band),
    .grp_slot       (grp_slot),
    .grp_first      (grp_first),
    .grp_last       (grp_last),
    .grp_close      (grp_close),
    .grp_coef       (grp_coef),
    .open_valid     (open_valid),
    .open_ready     (open_ready),
    .open_frame_no  (open_frame_no),
    .open_index     (open_index),
    .open_width     (open_width),
    .open_height    (open_height),
    .open_slot      (open_slot),
    .open_dropped   (open_dropped),
    .trunc_valid    (trunc_valid),
    .trunc_slot     (trunc_slot),
    .ev_lane_overrun(ev_lane_overrun)
  );

  // Coder lanes
  // Each lane's scan segment heads the chain of the same number, so its
  // scan_in comes straight from the pad; the flow stitches the rest.
  // Each lane holds as many contexts as the busiest lane of the table.
  for (genvar i = 0; i < N_LANES; i++) begin : gen_lane
    localparam int CONTEXTS = lane_table::most_contexts(N_LANES);
    localparam int CONTEXT_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1;

    coder_lane #(
      .N_LANES(N_LANES)
    ) u_coder_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .grp_valid      (grp_valid[i]),
      .grp_ready      (grp_ready[i]),
      .grp_context    (grp_context[i][CONTEXT_BITS-1:0]),
      .grp_band       (grp_band[i]),
      .grp_slot       (grp_slot[i]),
      .grp_first      (grp_first[i]),
      .grp_last       (grp_last[i]),
      .grp_close      (grp_close[i]),
      .grp_coef       (grp_coef[i]),
      .page_req       (page_req[i]),
      .page_slot      (page_slot[i]),
      .page_grant     (page_grant[i]),
      .page_none      (page_none[i]),
      .page_number    (page_number),
      .wr_valid       (wr_valid[i]),
      .wr_ready       (wr_ready[i]),
      .wr_addr        (wr_addr[i]),
      .wr_data        (wr_data[i]),
      .wr_idle        (wr_idle[i]),
      .done_valid     (done_valid[i]),
      .done_ready     (done_ready[i]),
      .done_slot      (done_slot[i]),
      .done_band      (done_band[i]),
      .done_first_page(done_first_page[i]),
      .done_length    (done_length[i]),
      .done_cut       (done_cut[i]),
      .done_closed    (done_closed[i]),
      .scan_in        (scan_in_in[i]),
      .scan_out       (),
      .scan_en        (scan_en_in),
      .test_mode      (test_mode_in)
    );
  end

  bank_crossbar #(
    .N_LANES(N_LANES)
  ) u_bank_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_idle         (wr_idle),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .bank_req_valid  (bank_req_valid),
    .bank_req_write  (bank_req_write),
    .bank_req_addr   (bank_req_addr),
    .bank_req_wdata  (bank_req_wdata),
    .bank_rdata_valid(bank_rdata_valid),
    .bank_rdata      (bank_rdata)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_bank
    bank_station u_bank_station (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en_in),
      .req_valid  (bank_req_valid[i]),
      .req_write  (bank_req_write[i]),
      .req_addr   (bank_req_addr[i]),
      .req_wdata  (bank_req_wdata[i]),
      .rdata_valid(bank_rdata_valid[i]),
      .rdata      (bank_rdata[i])
    );
  end

  bucket_manager #(
    .N_LANES(N_LANES)
  ) u_bucket_manager (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .page_req           (page_req),
    .page_slot          (page_slot),
    .page_grant         (page_grant),
    .page_none          (page_none),
    .page_number        (page_number),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_slot          (done_slot),
    .done_band          (done_band),
    .done_first_page    (done_first_page),
    .done_length        (done_length),
    .done_cut           (done_cut),
    .done_closed        (done_closed),
    .open_valid         (open_valid),
    .open_ready         (open_ready),
    .open_frame_no      (open_frame_no),
    .open_index         (open_index),
    .open_width         (open_width),
    .open_height        (open_height),
    .open_slot          (open_slot),
    .open_dropped       (open_dropped),
    .trunc_valid        (trunc_valid),
    .trunc_slot         (trunc_slot),
    .head_valid         (head_valid),
    .head_slot          (),
    .head_frame_no      (head_frame_no),
    .head_index         (head_index),
    .head_width         (head_width),
    .head_height        (head_height),
    .head_truncated     (head_truncated),
    .head_first_page    (head_first_page),
    .head_length        (head_length),
    .head_cut           (head_cut),
    .free_valid         (free_valid),
    .free_page          (free_page),
    .release_valid      (release_valid),
    .cfg_alarm_thr      (cfg_alarm_thr),
    .cfg_clear_thr      (cfg_clear_thr),
    .cfg_clear          (cfg_clear),
    .fill_level         (fill_level),
    .high_water         (high_water),
    .alarm_raw          (alarm_raw),
    .slots_in_use       (slots_in_use),
    .ev_segment_cut     (ev_segment_cut),
    .ev_precinct_dropped(ev_precinct_dropped),
    .drop_frame_no      (drop_frame_no),
    .drop_index         (drop_index),
    .drop_width         (drop_width)
  );

  reorder_reader u_reorder_reader (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .head_valid     (head_valid),
    .head_frame_no  (head_frame_no),
    .head_index     (head_index),
    .head_width     (head_width),
    .head_height    (head_height),
    .head_truncated (head_truncated),
    .head_first_page(head_first_page),
    .head_length    (head_length),
    .head_cut       (head_cut),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .release_valid  (release_valid),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_frame_no   (hdr_frame_no),
    .hdr_index      (hdr_index),
    .hdr_width      (hdr_width),
    .hdr_height     (hdr_height),
    .hdr_truncated  (hdr_truncated),
    .hdr_length     (hdr_length),
    .hdr_cut        (hdr_cut),
    .data_valid     (data_valid),
    .data_ready     (data_ready),
    .data_word      (data_word)
  );

  output_framer u_output_framer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en_in),
    .hdr_valid          (hdr_valid),
    .hdr_ready          (hdr_ready),
    .hdr_frame_no       (hdr_frame_no),
    .hdr_index          (hdr_index),
    .hdr_width          (hdr_width),
    .hdr_height         (hdr_height),
    .hdr_truncated      (hdr_truncated),
    .hdr_length         (hdr_length),
    .hdr_cut            (hdr_cut),
    .data_valid         (data_valid),
    .data_ready         (data_ready),
    .data_word          (data_word),
    .px_frame_no        (px_frame_no),
    .ev_frame_end       (ev_frame_end),
    .ev_bad_packet      (ev_bad_packet),
    .ev_truncated       (ev_truncated),
    .ev_discarded       (ev_discarded),
    .lost_add_valid     (lost_add_valid),
    .lost_add           (lost_add),
    .cfg_clear          (cfg_clear),
    .cfg_status_req     (cfg_status_req),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_alarm_thr      (cfg_alarm_thr),
    .cfg_clear_thr      (cfg_clear_thr),
    .frame_active       (frame_active),
    .ev_segment_cut     (ev_segment_cut),
    .ev_precinct_dropped(ev_precinct_dropped),
    .drop_frame_no      (drop_frame_no),
    .drop_index         (drop_index),
    .drop_width         (drop_width),
    .ev_lane_overrun    (ev_lane_overrun),
    .fill_level         (fill_level),
    .high_water         (high_water),
    .alarm_raw          (alarm_raw),
    .slots_in_use       (slots_in_use),
    .stat_alarm         (stat_alarm_out),
    .stat_error         (stat_error_out),
    .stat_busy          (stat_busy_out),
    .link_clk           (link_clock),
    .link_rst_n         (link_rst_n),
    .link_ready         (link_ready_in),
    .link_data          (link_data_out),
    .link_valid         (link_valid_out),
    .link_frame         (link_frame_out),
    .link_fclk          (link_fclk_out)
  );

endmodule
