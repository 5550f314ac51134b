// Lane dispatcher

module lane_dispatch #(
  parameter int N_LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Level-1 coefficients
  input  logic                            l1_valid,
  input  logic [15:0]                     l1_hl,
  input  logic [15:0]                     l1_lh,
  input  logic [15:0]                     l1_hh,
  input  logic [10:0]                     l1_row,
  input  logic [8:0]                      l1_col,
  input  logic                            l1_last,

  // Level-2 coefficients
  input  logic                            l2_valid,
  input  logic [17:0]                     l2_ll,
  input  logic [17:0]                     l2_hl,
  input  logic [17:0]                     l2_lh,
  input  logic [17:0]                     l2_hh,
  input  logic [9:0]                      l2_row,
  input  logic [7:0]                      l2_col,
  input  logic                            l2_last,

  // Frame tokens
  input  logic                            ctl2_valid,
  input  logic [1:0]                      ctl2_kind,
  input  logic [10:0]                     ctl2_width,
  input  logic [12:0]                     ctl2_height,
  input  logic [15:0]                     ctl2_frame_no,

  // Groups to the lanes
  output logic [N_LANES-1:0]              grp_valid,
  input  logic [N_LANES-1:0]              grp_ready,
  output logic [N_LANES-1:0][1:0]         grp_context,
  output logic [N_LANES-1:0][2:0]         grp_band,
  output logic [N_LANES-1:0][1:0]         grp_slot,
  output logic [N_LANES-1:0]              grp_first,
  output logic [N_LANES-1:0]              grp_last,
  output logic [N_LANES-1:0]              grp_close,
  output logic [N_LANES-1:0][3:0][17:0]   grp_coef,

  // Precinct open and truncation
  output logic                            open_valid,
  input  logic                            open_ready,
  output logic [15:0]                     open_frame_no,
  output logic [9:0]                      open_index,
  output logic [10:0]                     open_width,
  output logic [12:0]                     open_height,
  input  logic [1:0]                      open_slot,
  input  logic                            open_dropped,
  output logic                            trunc_valid,
  output logic [1:0]                      trunc_slot,

  output logic                            ev_lane_overrun
);

  import lane_table::*;

  localparam int NO_BAND = 7;

  // Frame token kinds
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_TRUNCATE = 2'd2;

  // Queue depths
  // A level-1 band completes a group every eight cycles at one sample per
  // cycle, a level-2 band every sixteen. A lane takes a group in four cycles
  // and, at N_LANES = 4, carries at most three groups in sixteen cycles, so a
  // waiting group leaves within eight cycles. The lane's end of a level-2
  // segment holds its intake for up to about ten cycles while level-1 groups
  // go on arriving at the end of the same row, hence a second slot for them.
  localparam int L1_DEPTH = 2;
  localparam int L2_DEPTH = 1;

  // Subband of each lane context
  function automatic int context_band(input int lane, input int context_number);
    int result;
    result = NO_BAND;
    for (int band = BANDS - 1; band >= 0; band--) begin
      if (band_lane(N_LANES, band) == lane && band_context(N_LANES, band) == context_number) result = band;
    end
    return result;
  endfunction

  logic [15:0]            frame_no;
  logic [10:0]            frame_width;
  logic [12:0]            frame_height;
  logic [1:0]             base;
  logic [1:0]             next_base;
  logic [6:0]             l1_last_group;
  logic [5:0]             l2_last_group;
  logic [7:0]             l1_groups;
  logic [6:0]             l2_groups;
  logic [1:0]             l1_entry;
  logic [1:0]             l2_entry;
  logic                   l1_first;
  logic                   l1_last_of_segment;
  logic                   l2_first;
  logic                   l2_last_of_segment;
  logic                   l1_push;
  logic                   l2_push;
  logic                   open_trigger;
  logic [1:0]             open_entry;
  logic                   open_answer;

  logic [3:0]             table_pending;
  logic [3:0]             table_resolved;
  logic [3:0]             table_dropped;
  logic [3:0][1:0]        table_slot;
  logic [3:0][6:0]        table_ended;

  logic                   truncate_token;
  logic                   sequence_active;
  logic                   sequence_again;
  logic [1:0]             sequence_start;
  logic [1:0]             sequence_step;
  logic [1:0]             sequence_entry;
  logic                   sequence_sent;
  logic                   sequence_closing;
  logic                   sequence_waiting;
  logic                   sequence_advance;
  logic [6:0]             sequence_ended;

  logic [BANDS-1:0]       band_valid;
  logic [BANDS-1:0]       band_first;
  logic [BANDS-1:0]       band_last;
  logic [BANDS-1:0]       band_close;
  logic [BANDS-1:0][1:0]  band_entry;
  logic [BANDS-1:0][3:0][17:0] band_coef;
  logic [BANDS-1:0]       band_offer;
  logic [BANDS-1:0]       band_discard;
  logic [BANDS-1:0]       band_taken;
  logic [BANDS-1:0]       band_pop;
  logic [BANDS-1:0][1:0]  band_slot;
  logic [BANDS-1:0]       close_valid;
  logic [BANDS-1:0]       close_taken;
  logic [BANDS-1:0]       overrun;
  logic [BANDS-1:0]       lost_end;
  logic [BANDS-1:0][1:0]  lost_entry;
  logic [BANDS-1:0]       queue_close_valid;
  logic [BANDS-1:0][1:0]  queue_close_entry;
  logic [BANDS-1:0]       queue_close_taken;

  // Keep the frame's settings from its start token
  // The first level-1 coefficients of a frame come two rows after its start
  // token, and the last ones of the frame before come ahead of it. An open
  // reads its frame fields here, so it must be answered before the next start
  // token; the bucket manager answers in the cycle of the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_no <= '0;
      frame_width <= 11'd1024;
      frame_height <= 13'd24;
      base <= '0;
    end else if (ctl2_valid && ctl2_kind == KIND_START) begin
      frame_no <= ctl2_frame_no;
      frame_width <= ctl2_width;
      frame_height <= ctl2_height;
      base <= next_base;
    end
  end

  // Place each group in its segment
  // Precinct p of a frame uses table entry base + p, so a new frame never
  // lands on an entry that the frame before still refers to.
  assign l1_groups = frame_width[10:3];
  assign l2_groups = frame_width[10:4];
  assign l1_last_group = 7'(l1_groups - 8'd1);
  assign l2_last_group = 6'(l2_groups - 7'd1);

  assign l1_entry = base + l1_row[2:1];
  assign l1_first = !l1_row[0] && l1_col[8:2] == 7'd0;
  assign l1_last_of_segment = l1_row[0] && l1_col[8:2] == l1_last_group;
  assign l1_push = l1_valid && l1_col[1:0] == 2'd3;

  assign l2_entry = base + l2_row[1:0];
  assign l2_first = l2_col[7:2] == 6'd0;
  assign l2_last_of_segment = l2_col[7:2] == l2_last_group;
  assign l2_push = l2_valid && l2_col[1:0] == 2'd3;

  // Open a precinct at its first level-1 coefficient
  assign open_trigger = l1_valid && !l1_row[0] && l1_col == 9'd0;
  assign open_answer = open_valid && open_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_index <= '0;
      open_entry <= '0;
      next_base <= '0;
    end else if (open_trigger) begin
      open_valid <= 1'b1;
      open_index <= l1_row[10:1];
      open_entry <= l1_entry;
      next_base <= l1_entry + 2'd1;
    end else if (open_answer) begin
      open_valid <= 1'b0;
    end
  end

  assign open_frame_no = frame_no;
  assign open_width = frame_width;
  assign open_height = frame_height;

  // Track each precinct's slot and ended segments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= '0;
      table_resolved <= '0;
      table_dropped <= '0;
      table_slot <= '0;
      table_ended <= '0;
    end else begin
      if (open_trigger) begin
        table_pending[l1_entry] <= 1'b1;
        table_resolved[l1_entry] <= 1'b0;
        table_ended[l1_entry] <= '0;
      end
      if (open_answer) begin
        table_pending[open_entry] <= 1'b0;
        table_resolved[open_entry] <= 1'b1;
        table_dropped[open_entry] <= open_dropped;
        table_slot[open_entry] <= open_slot;
      end
      if (l1_push && l1_last_of_segment) begin
        table_ended[l1_entry][HH1:HL1] <= 3'b111;
      end
      if (l2_push && l2_last_of_segment) begin
        table_ended[l2_entry][HH2:LL2] <= 4'b1111;
      end
      for (int band = 0; band < BANDS; band++) begin
        if (close_taken[band]) table_ended[sequence_entry][band] <= 1'b1;
      end
    end
  end

  // Close every open precinct of a truncated frame, oldest first
  // Entry next_base is the oldest. An entry still waiting for its open answer
  // holds the sequence, and a close waits for room behind the queued groups.
  assign sequence_entry = sequence_start + sequence_step;
  assign sequence_waiting = table_pending[sequence_entry];
  assign sequence_closing = table_resolved[sequence_entry]
                         && !table_dropped[sequence_entry]
                         && table_ended[sequence_entry] != 7'h7F;
  assign sequence_ended = table_ended[sequence_entry] | close_taken;
  assign sequence_advance = sequence_active
                         && !sequence_waiting
                         && (!sequence_closing || sequence_ended == 7'h7F);

  assign trunc_valid = sequence_active && sequence_closing && !sequence_sent;
  assign trunc_slot = table_slot[sequence_entry];

  for (genvar band = 0; band < BANDS; band++) begin : gen_close
    assign close_valid[band] = sequence_active && sequence_closing && !table_ended[sequence_entry][band];
  end

  assign truncate_token = ctl2_valid && ctl2_kind == KIND_TRUNCATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_again <= 1'b0;
      sequence_start <= '0;
      sequence_step <= '0;
      sequence_sent <= 1'b0;
    end else if (!sequence_active) begin
      if (truncate_token) begin
        sequence_active <= 1'b1;
        sequence_start <= next_base;
        sequence_step <= '0;
      end
    end else begin
      if (truncate_token) sequence_again <= 1'b1;
      if (trunc_valid) sequence_sent <= 1'b1;
      if (sequence_advance) begin
        sequence_sent <= 1'b0;
        sequence_step <= sequence_step + 2'd1;
        if (sequence_step == 2'd3) begin
          sequence_active <= sequence_again || truncate_token;
          sequence_again <= 1'b0;
          sequence_start <= next_base;
        end
      end
    end
  end

  // Queue each subband
  for (genvar band = 0; band < BANDS; band++) begin : gen_band
    if (band >= HL1) begin : gen_level1
      logic [15:0] coef;

      assign coef = band == HL1 ? l1_hl : band == LH1 ? l1_lh : l1_hh;

      group_queue #(
        .COEF_WIDTH(16),
        .DEPTH     (L1_DEPTH)
      ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .coef_valid   (l1_valid),
        .coef_position(l1_col[1:0]),
        .coef         (coef),
        .group_first  (l1_first),
        .group_last   (l1_last_of_segment),
        .group_entry  (l1_entry),
        .close_valid  (queue_close_valid[band]),
        .close_entry  (queue_close_entry[band]),
        .close_taken  (queue_close_taken[band]),
        .head_valid   (band_valid[band]),
        .head_first   (band_first[band]),
        .head_last    (band_last[band]),
        .head_close   (band_close[band]),
        .head_entry   (band_entry[band]),
        .head_coef    (band_coef[band]),
        .pop          (band_pop[band]),
        .overrun      (overrun[band])
      );

      assign lost_end[band] = overrun[band] && l1_last_of_segment;
      assign lost_entry[band] = l1_entry;
    end else begin : gen_level2
      logic [17:0] coef;

      assign coef = band == LL2 ? l2_ll : band == HL2 ? l2_hl : band == LH2 ? l2_lh : l2_hh;

      group_queue #(
        .COEF_WIDTH(18),
        .DEPTH     (L2_DEPTH)
      ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .coef_valid   (l2_valid),
        .coef_position(l2_col[1:0]),
        .coef         (coef),
        .group_first  (l2_first),
        .group_last   (l2_last_of_segment),
        .group_entry  (l2_entry),
        .close_valid  (queue_close_valid[band]),
        .close_entry  (queue_close_entry[band]),
        .close_taken  (queue_close_taken[band]),
        .head_valid   (band_valid[band]),
        .head_first   (band_first[band]),
        .head_last    (band_last[band]),
        .head_close   (band_close[band]),
        .head_entry   (band_entry[band]),
        .head_coef    (band_coef[band]),
        .pop          (band_pop[band]),
        .overrun      (overrun[band])
      );

      assign lost_end[band] = overrun[band] && l2_last_of_segment;
      assign lost_entry[band] = l2_entry;
    end

    // Close a segment whose last group was lost
    // The lane would wait for that group forever, and table_ended already
    // counts the segment, so a truncation would not close it either. The close
    // goes in ahead of the sweep's, as soon as the queue has room. The
    // subband's next segment end comes a precinct later, and no lane is held
    // off that long, so one owed close suffices.
    logic       owed;
    logic [1:0] owed_entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed <= 1'b0;
        owed_entry <= '0;
      end else if (lost_end[band]) begin
        owed <= 1'b1;
        owed_entry <= lost_entry[band];
      end else if (queue_close_taken[band]) begin
        owed <= 1'b0;
      end
    end

    assign queue_close_valid[band] = owed || close_valid[band];
    assign queue_close_entry[band] = owed ? owed_entry : sequence_entry;
    assign close_taken[band] = queue_close_taken[band] && !owed;

    // Offer a resolved head, drop a dropped precinct's head
    assign band_slot[band] = table_slot[band_entry[band]];
    assign band_offer[band] = band_valid[band] && table_resolved[band_entry[band]] && !table_dropped[band_entry[band]];
    assign band_discard[band] = band_valid[band] && table_resolved[band_entry[band]] && table_dropped[band_entry[band]];
    assign band_pop[band] = band_taken[band] || band_discard[band];
  end

  // Serve each lane's contexts in turn
  for (genvar lane = 0; lane < N_LANES; lane++) begin : gen_lane
    localparam int CONTEXTS = lane_contexts(N_LANES, lane);

    logic [1:0]                      choice;
    logic [CONTEXTS-1:0]             offer;
    logic [CONTEXTS-1:0][2:0]        context_band_number;
    logic [CONTEXTS-1:0][1:0]        context_slot;
    logic [CONTEXTS-1:0]             context_first;
    logic [CONTEXTS-1:0]             context_last;
    logic [CONTEXTS-1:0]             context_close;
    logic [CONTEXTS-1:0][3:0][17:0]  context_coef;
    logic                            lane_valid;

    // Gather the subbands of the lane
    // Each subband number is taken as a parameter. A function call left in an
    // index stays a call under line coverage in Verilator, which then reads
    // the wide select at a stale index.
    for (genvar context_number = 0; context_number < CONTEXTS; context_number++) begin : gen_context
      localparam int BAND = context_band(lane, context_number);

      assign band_taken[BAND] = lane_valid && grp_ready[lane] && choice == 2'(context_number);
      assign offer[context_number] = band_offer[BAND];
      assign context_band_number[context_number] = 3'(BAND);
      assign context_slot[context_number] = band_slot[BAND];
      assign context_first[context_number] = band_first[BAND];
      assign context_last[context_number] = band_last[BAND];
      assign context_close[context_number] = band_close[BAND];
      assign context_coef[context_number] = band_coef[BAND];
    end

    if (CONTEXTS == 1) begin : gen_single
      assign choice = 2'd0;
    end else begin : gen_turns
      logic [1:0] choice_next;

      // Pick the next context with a group after the current one
      always_comb begin
        choice_next = choice;
        for (int step = CONTEXTS; step >= 1; step--) begin
          if (offer[(int'(choice) + step) % CONTEXTS]) choice_next = 2'((int'(choice) + step) % CONTEXTS);
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) choice <= 2'd0;
        else if (!grp_valid[lane] || grp_ready[lane]) choice <= choice_next;
      end
    end

    // Drive the lane from the chosen queue
    logic [2:0]       lane_band;
    logic [1:0]       lane_slot;
    logic             lane_first;
    logic             lane_last;
    logic             lane_close;
    logic [3:0][17:0] lane_coef;

    always_comb begin
      lane_valid = 1'b0;
      lane_band = '0;
      lane_slot = '0;
      lane_first = 1'b0;
      lane_last = 1'b0;
      lane_close = 1'b0;
      lane_coef = '0;
      for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
        if (choice == 2'(context_number)) begin
          lane_valid = offer[context_number];
          lane_band = context_band_number[context_number];
          lane_slot = context_slot[context_number];
          lane_first = context_first[context_number];
          lane_last = context_last[context_number];
          lane_close = context_close[context_number];
          lane_coef = context_coef[context_number];
        end
      end
    end

    assign grp_valid[lane] = lane_valid;
    assign grp_band[lane] = lane_band;
    assign grp_slot[lane] = lane_slot;
    assign grp_first[lane] = lane_first;
    assign grp_last[lane] = lane_last;
    assign grp_close[lane] = lane_close;
    assign grp_coef[lane] = lane_coef;
    assign grp_context[lane] = choice;
  end

  // Flag a lost group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ev_lane_overrun <= 1'b0;
    else ev_lane_overrun <= |overrun;
  end

endmodule
