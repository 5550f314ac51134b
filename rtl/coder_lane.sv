// Coder lane

module coder_lane #(
  // The hardened lane is built with the default, the chip's lane count
  parameter int N_LANES = 4,
  localparam int CONTEXTS = lane_table::most_contexts(N_LANES),
  localparam int CONTEXT_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1
) (
  input  logic             clk,
  input  logic             rst_n,

  // Group tokens from the dispatcher
  input  logic             grp_valid,
  output logic             grp_ready,
  input  logic [CONTEXT_BITS-1:0] grp_context,
  input  logic [2:0]       grp_band,
  input  logic [1:0]       grp_slot,
  input  logic             grp_first,
  input  logic             grp_last,
  input  logic             grp_close,
  input  logic [3:0][17:0] grp_coef,

  // Pages from the bucket manager
  output logic             page_req,
  output logic [1:0]       page_slot,
  input  logic             page_grant,
  input  logic             page_none,
  input  logic [6:0]       page_number,

  // Words into the crossbar
  output logic             wr_valid,
  input  logic             wr_ready,
  output logic [11:0]      wr_addr,
  output logic [31:0]      wr_data,
  input  logic             wr_idle,

  // Segment reports to the bucket manager
  output logic             done_valid,
  input  logic             done_ready,
  output logic [1:0]       done_slot,
  output logic [2:0]       done_band,
  output logic [6:0]       done_first_page,
  output logic [11:0]      done_length,
  output logic             done_cut,
  output logic             done_closed,

  // Scan
  input  logic             scan_in,
  output logic             scan_out,
  input  logic             scan_en,
  input  logic             test_mode
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CODE,
    PHASE_FLUSH,
    PHASE_DRAIN,
    PHASE_REPORT
  } phase_t;

  // The accumulator never holds more than 31 + 27 bits
  localparam int ACCUMULATOR_BITS = 58;

  logic                        lane_clk;
  logic                        lane_enable;
  logic                        alive;

  logic [3:0][17:0]            measured_magnitude;
  logic [3:0]                  measured_negative;
  logic [3:0]                  measured_nonzero;
  logic [4:0]                  measured_count;

  logic                        measure_valid;
  logic [CONTEXT_BITS-1:0]     measure_context;
  logic [CONTEXT_BITS-1:0]     measure_index;
  logic [2:0]                  measure_band;
  logic [1:0]                  measure_slot;
  logic                        measure_first;
  logic                        measure_last;
  logic                        measure_close;
  logic [3:0][17:0]            measure_magnitude;
  logic [3:0]                  measure_negative;
  logic [3:0]                  measure_nonzero;
  logic [4:0]                  measure_count;
  logic                        measure_load;

  logic [CONTEXTS-1:0][4:0]    previous_count;
  logic [4:0]                  measure_previous;
  logic [26:0]                 built_field_first;
  logic [2:0][18:0]            built_field_rest;
  logic [3:0][4:0]             built_length;

  phase_t                      phase;
  logic [1:0]                  group_index;
  logic [CONTEXT_BITS-1:0]     group_context;
  logic [CONTEXT_BITS-1:0]     active_context;
  logic [2:0]                  group_band;
  logic [1:0]                  group_slot;
  logic                        group_last;
  logic                        group_close;
  logic [26:0]                 group_field_first;
  logic [2:0][18:0]            group_field_rest;
  logic [3:0][4:0]             group_length;
  logic                        group_load;
  logic                        group_release;

  logic [CONTEXTS-1:0][ACCUMULATOR_BITS-1:0] context_bits;
  logic [CONTEXTS-1:0][5:0]    context_fill;
  logic [CONTEXTS-1:0]         context_paged;
  logic [CONTEXTS-1:0][6:0]    context_page;
  logic [CONTEXTS-1:0][4:0]    context_offset;
  logic [CONTEXTS-1:0][11:0]   context_length;
  logic [CONTEXTS-1:0][6:0]    context_first_page;
  logic [CONTEXTS-1:0]         context_cut;

  logic [ACCUMULATOR_BITS-1:0] active_bits;
  logic [5:0]                  active_fill;
  logic                        active_paged;
  logic [6:0]                  active_page;
  logic [4:0]                  active_offset;
  logic                        active_cut;
  logic [11:0]                 active_length;

  logic                        coding;
  logic                        flushing;
  logic [26:0]                 field;
  logic [4:0]                  field_length;
  logic                        word_due;
  logic                        word_room;
  logic                        word_writable;
  logic                        page_hold;
  logic                        bits_after;
  logic                        page_filling;
  logic                        step;
  logic                        word_push;
  logic                        link_push;
  logic                        page_ask;
  logic [ACCUMULATOR_BITS-1:0] kept_bits;
  logic [ACCUMULATOR_BITS-1:0] placed_bits;
  logic [ACCUMULATOR_BITS-1:0] next_bits;
  logic [5:0]                  next_fill;
  logic                        report_taken;

  logic [1:0]                  queue_valid;
  logic [1:0][11:0]            queue_addr;
  logic [1:0][31:0]            queue_data;
  logic                        queue_pop;
  logic                        queue_push;
  logic [11:0]                 push_addr;
  logic [31:0]                 push_data;
  logic                        quiet;

  // Gate the lane clock while nothing is pending. An offered token wakes it, and
  // every other term can only be set while it runs. It also runs in reset, so
  // that every register sees the reset from any start state.
  assign lane_enable = !rst_n
                     | grp_valid
                     | !alive
                     | measure_valid
                     | (phase != PHASE_IDLE)
                     | queue_valid[0];

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  assign scan_out = 1'b0;

  // Hold intake in reset and while a segment end waits
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else alive <= 1'b1;
  end

  assign grp_ready = alive
                   && !measure_valid
                   && phase != PHASE_DRAIN
                   && phase != PHASE_REPORT;

  // Measure the group
  coder_lane_measure u_measure (
    .coef     (grp_coef),
    .magnitude(measured_magnitude),
    .negative (measured_negative),
    .nonzero  (measured_nonzero),
    .count    (measured_count)
  );

  // Register the measured group
  assign measure_load = grp_valid && grp_ready;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else if (measure_load) begin
      measure_valid <= 1'b1;
    end else if (group_load) begin
      measure_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_context <= '0;
      measure_band <= '0;
      measure_slot <= '0;
      measure_first <= 1'b0;
      measure_last <= 1'b0;
      measure_close <= 1'b0;
      measure_magnitude <= '0;
      measure_negative <= '0;
      measure_nonzero <= '0;
      measure_count <= '0;
    end else if (measure_load) begin
      measure_context <= grp_context;
      measure_band <= grp_band;
      measure_slot <= grp_slot;
      measure_first <= grp_first;
      measure_last <= grp_last;
      measure_close <= grp_close;
      measure_magnitude <= measured_magnitude;
      measure_negative <= measured_negative;
      measure_nonzero <= measured_nonzero;
      measure_count <= measured_count;
    end
  end

  // Take a context number beyond the last context as the last
  function automatic logic [CONTEXT_BITS-1:0] context_index(input logic [CONTEXT_BITS-1:0] number);
    return int'(number) < CONTEXTS ? number : CONTEXT_BITS'(CONTEXTS - 1);
  endfunction

  // Predict the count from the context's last group
  assign measure_index = context_index(measure_context);
  assign measure_previous = measure_first ? 5'd0 : previous_count[measure_index];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_count <= '0;
    end else if (group_load && !measure_close) begin
      previous_count[measure_index] <= measure_count;
    end
  end

  // Build the fields of the four coefficients
  coder_lane_fields u_fields (
    .magnitude     (measure_magnitude),
    .negative      (measure_negative),
    .nonzero       (measure_nonzero),
    .count         (measure_count),
    .previous_count(measure_previous),
    .field_first   (built_field_first),
    .field_rest    (built_field_rest),
    .length        (built_length)
  );

  // Hand the group to the packer
  assign group_load = measure_valid && (phase == PHASE_IDLE || group_release);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_context <= '0;
      group_band <= '0;
      group_slot <= '0;
      group_last <= 1'b0;
      group_close <= 1'b0;
      group_field_first <= '0;
      group_field_rest <= '0;
      group_length <= '0;
    end else if (group_load) begin
      group_context <= measure_context;
      group_band <= measure_band;
      group_slot <= measure_slot;
      group_last <= measure_last;
      group_close <= measure_close;
      group_field_first <= built_field_first;
      group_field_rest <= built_field_rest;
      group_length <= built_length;
    end
  end

  // Select the active context
  assign active_context = context_index(group_context);
  assign active_bits = context_bits[active_context];
  assign active_fill = context_fill[active_context];
  assign active_paged = context_paged[active_context];
  assign active_page = context_page[active_context];
  assign active_offset = context_offset[active_context];
  assign active_cut = context_cut[active_context];
  assign active_length = context_length[active_context];

  // Pick this cycle's field
  assign coding = phase == PHASE_CODE;
  assign flushing = phase == PHASE_FLUSH;

  always_comb begin
    case (group_index)
      2'd0: field = group_field_first;
      2'd1: field = {8'd0, group_field_rest[0]};
      2'd2: field = {8'd0, group_field_rest[1]};
      default: field = {8'd0, group_field_rest[2]};
    endcase
    field_length = group_length[group_index];
    if (!coding) begin
      field = '0;
      field_length = '0;
    end
  end

  // Hold the last coefficient while a page request is open. The answer goes to the
  // active context, so the packer must not move to another one before it comes.
  assign page_hold = coding && (page_req || page_ask) && group_index == 2'd3;

  // Decide whether a full or final word goes out first
  assign word_due = active_fill[5] || (flushing && active_fill != 6'd0);
  assign word_room = !queue_valid[1];
  assign word_writable = active_paged && active_offset != 5'd31 && word_room;
  assign step = (coding || flushing)
              && (!word_due || active_cut || word_writable)
              && !page_hold;
  assign word_push = step && word_due && !active_cut;

  // Ask for a page at the segment start and whenever a full page leaves bits behind
  assign bits_after = coding ? (active_fill[4:0] != 5'd0 || field_length != 5'd0 || !group_last)
                             : (active_fill[5] && active_fill[4:0] != 5'd0);

  // Ask one cycle early while the last data word of a page goes out. The queue must
  // be empty then, so that it still has room for the link when the grant comes.
  assign page_filling = active_offset == 5'd30
                      && word_due
                      && bits_after
                      && !queue_valid[0]
                      && !(coding && group_index == 2'd3);

  assign page_ask = (coding || flushing)
                  && !active_cut
                  && !page_req
                  && (!active_paged
                      || (active_offset == 5'd31 && active_fill != 6'd0 && word_room)
                      || page_filling);

  // Hold the request until it is answered
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_req <= 1'b0;
      page_slot <= '0;
    end else if (page_ask) begin
      page_req <= 1'b1;
      page_slot <= group_slot;
    end else if (page_grant || page_none) begin
      page_req <= 1'b0;
    end
  end

  // Link the full page to the new one
  assign link_push = page_req && page_grant && active_paged;

  // Shift the field in above the bits held
  assign kept_bits = word_due ? ACCUMULATOR_BITS'(active_bits[ACCUMULATOR_BITS-1:32])
                              : active_bits;
  assign placed_bits = ACCUMULATOR_BITS'(field) << active_fill[4:0];
  assign next_bits = kept_bits | placed_bits;
  assign next_fill = flushing ? (active_fill[5] ? {1'b0, active_fill[4:0]} : 6'd0)
                              : {1'b0, active_fill[4:0]} + {1'b0, field_length};

  // Update the active context, and clear it once its report is taken
  assign report_taken = phase == PHASE_REPORT && done_ready;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_bits <= '0;
      context_fill <= '0;
      context_paged <= '0;
      context_page <= '0;
      context_offset <= '0;
      context_length <= '0;
      context_first_page <= '0;
      context_cut <= '0;
    end else if (report_taken) begin
      context_bits[active_context] <= '0;
      context_fill[active_context] <= '0;
      context_paged[active_context] <= 1'b0;
      context_page[active_context] <= '0;
      context_offset[active_context] <= '0;
      context_length[active_context] <= '0;
      context_first_page[active_context] <= '0;
      context_cut[active_context] <= 1'b0;
    end else begin
      if (step) begin
        context_bits[active_context] <= next_bits;
        context_fill[active_context] <= next_fill;
      end
      if (word_push) begin
        context_offset[active_context] <= active_offset + 5'd1;
        context_length[active_context] <= active_length + 12'd1;
      end

      // Take the answer to a page request, which never meets a word write
      if (page_req && page_grant) begin
        context_paged[active_context] <= 1'b1;
        context_page[active_context] <= page_number;
        context_offset[active_context] <= '0;
        if (!active_paged) context_first_page[active_context] <= page_number;
      end
      if (page_req && page_none) begin
        context_cut[active_context] <= 1'b1;
      end
    end
  end

  // Advance through the group and the segment end
  assign group_release = coding && step && group_index == 2'd3 && !group_last;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      group_index <= '0;
    end else begin
      case (phase)
        PHASE_CODE: begin
          if (step) begin
            group_index <= group_index + 2'd1;
            if (group_index == 2'd3) begin
              if (group_last) phase <= PHASE_FLUSH;
              else if (!group_load) phase <= PHASE_IDLE;
            end
          end
        end
        PHASE_FLUSH: begin
          if (active_fill == 6'd0 && !page_req) phase <= PHASE_DRAIN;
        end

        // Wait until every word of the lane sits in its bank
        PHASE_DRAIN: begin
          if (!queue_valid[0] && quiet && wr_idle) phase <= PHASE_REPORT;
        end
        PHASE_REPORT: begin
          if (done_ready) phase <= PHASE_IDLE;
        end
        default: begin
          if (group_load) begin
            phase <= measure_close ? PHASE_DRAIN : PHASE_CODE;
            group_index <= '0;
          end
        end
      endcase
      if (group_release && group_load) begin
        phase <= measure_close ? PHASE_DRAIN : PHASE_CODE;
      end
    end
  end

  // Report the segment
  assign done_valid = phase == PHASE_REPORT;
  assign done_slot = group_slot;
  assign done_band = group_band;
  assign done_first_page = context_first_page[active_context];
  assign done_length = active_length;
  assign done_cut = active_cut;
  assign done_closed = group_close;

  // Queue two words for the crossbar
  assign queue_pop = queue_valid[0] && wr_ready;
  assign queue_push = word_push || link_push;
  assign push_addr = link_push ? {active_page, 5'd31} : {active_page, active_offset};
  assign push_data = link_push ? {25'd0, page_number} : active_bits[31:0];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_addr <= '0;
      queue_data <= '0;
    end else begin
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1] || queue_push;
        queue_valid[1] <= queue_valid[1] && queue_push;
        queue_addr[0] <= queue_valid[1] ? queue_addr[1] : push_addr;
        queue_data[0] <= queue_valid[1] ? queue_data[1] : push_data;
        if (queue_valid[1] && queue_push) begin
          queue_addr[1] <= push_addr;
          queue_data[1] <= push_data;
        end
      end else if (queue_push) begin
        if (!queue_valid[0]) begin
          queue_valid[0] <= 1'b1;
          queue_addr[0] <= push_addr;
          queue_data[0] <= push_data;
        end else begin
          queue_valid[1] <= 1'b1;
          queue_addr[1] <= push_addr;
          queue_data[1] <= push_data;
        end
      end
    end
  end

  // Offer the queue head
  assign wr_valid = queue_valid[0];
  assign wr_addr = queue_addr[0];
  assign wr_data = queue_data[0];

  // The crossbar may show a taken word in wr_idle one cycle late, so the drain
  // also waits for a cycle without a transfer.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) quiet <= 1'b0;
    else quiet <= !queue_pop;
  end

endmodule
