// Spill buffer bucket manager

module bucket_manager #(
  parameter int N_LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [N_LANES-1:0]       page_req,
  input  logic [N_LANES-1:0][1:0]  page_slot,
  output logic [N_LANES-1:0]       page_grant,
  output logic [N_LANES-1:0]       page_none,
  output logic [6:0]               page_number,

  input  logic [N_LANES-1:0]       done_valid,
  output logic [N_LANES-1:0]       done_ready,
  input  logic [N_LANES-1:0][1:0]  done_slot,
  input  logic [N_LANES-1:0][2:0]  done_band,
  input  logic [N_LANES-1:0][6:0]  done_first_page,
  input  logic [N_LANES-1:0][11:0] done_length,
  input  logic [N_LANES-1:0]       done_cut,
  input  logic [N_LANES-1:0]       done_closed,

  input  logic                     open_valid,
  output logic                     open_ready,
  input  logic [15:0]              open_frame_no,
  input  logic [9:0]               open_index,
  input  logic [10:0]              open_width,
  input  logic [12:0]              open_height,
  output logic [1:0]               open_slot,
  output logic                     open_dropped,
  input  logic                     trunc_valid,
  input  logic [1:0]               trunc_slot,

  output logic                     head_valid,
  output logic [1:0]               head_slot,
  output logic [15:0]              head_frame_no,
  output logic [9:0]               head_index,
  output logic [10:0]              head_width,
  output logic [12:0]              head_height,
  output logic                     head_truncated,
  output logic [6:0][6:0]          head_first_page,
  output logic [6:0][11:0]         head_length,
  output logic [6:0]               head_cut,
  input  logic                     free_valid,
  input  logic [6:0]               free_page,
  input  logic                     release_valid,

  input  logic [7:0]               cfg_alarm_thr,
  input  logic [7:0]               cfg_clear_thr,
  input  logic                     cfg_clear,
  output logic [7:0]               fill_level,
  output logic [7:0]               high_water,
  output logic                     alarm_raw,
  output logic                     slots_in_use,
  output logic                     ev_segment_cut,
  output logic                     ev_precinct_dropped,
  output logic [15:0]              drop_frame_no,
  output logic [9:0]               drop_index,
  output logic [10:0]              drop_width
);

  localparam int LANE_BITS = N_LANES > 1 ? $clog2(N_LANES) : 1;

  // Slot table
  logic [3:0][15:0]      slot_frame_no;
  logic [3:0][9:0]       slot_index;
  logic [3:0][10:0]      slot_width;
  logic [3:0][12:0]      slot_height;
  logic [3:0]            slot_truncated;
  logic [3:0][6:0][6:0]  slot_first_page;
  logic [3:0][6:0][11:0] slot_length;
  logic [3:0][6:0]       slot_cut;
  logic [3:0][6:0]       slot_done;
  logic [3:0][7:0]       slot_pages;
  logic [1:0]            head_pointer;
  logic [2:0]            slot_count;
  logic                  slots_full;
  logic                  release_pending;
  logic                  sweep;
  logic                  open_take;
  logic                  open_alive;

  // Page map
  logic [127:0]          free_map;
  logic [127:0][1:0]     page_tag;
  logic [7:0]            free_count;
  logic [7:0]            next_free_count;
  logic                  next_valid;
  logic [6:0]            next_page;
  logic [127:0]          next_onehot;
  logic [127:0]          search_map;
  logic [15:0]           group_any;
  logic [15:0][2:0]      group_first;
  logic [3:0]            first_group;
  logic                  search_found;
  logic [6:0]            search_page;

  // Page answers
  logic [N_LANES-1:0]    page_asking;
  logic [N_LANES-1:0]    page_winner;
  logic [LANE_BITS-1:0]  page_last;
  logic                  grant_now;
  logic                  none_now;
  logic [1:0]            grant_slot;

  // Frees
  logic                  free_pending;
  logic [6:0]            free_pending_page;
  logic [127:0]          free_onehot;
  logic                  free_one;
  logic [127:0]          sweep_mask;

  // Done reports
  logic [N_LANES-1:0]    done_asking;
  logic [N_LANES-1:0]    done_winner;
  logic [N_LANES-1:0]    done_take;
  logic [LANE_BITS-1:0]  done_last;
  logic                  done_any;
  logic [1:0]            taken_slot;
  logic [2:0]            taken_band;
  logic [6:0]            taken_first_page;
  logic [11:0]           taken_length;
  logic                  taken_cut;
  logic                  taken_closed;

  assign slots_full = slot_count == 3'd4;
  assign slots_in_use = slot_count != 3'd0;

  // Pick the next free page a cycle ahead
  always_comb begin
    for (int page = 0; page < 128; page++) begin
      next_onehot[page] = next_valid && next_page == 7'(page);
    end
    search_map = free_map & ~next_onehot;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = search_map[group * 8 +: 8] != '0;
      group_first[group] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (search_map[group * 8 + bit_index]) group_first[group] = 3'(bit_index);
      end
    end
    first_group = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) first_group = 4'(group);
    end
    search_found = group_any != '0;
    search_page = {first_group, group_first[first_group]};
  end

  // Answer one page request per cycle
  // A lane drops its request only on the edge after it sees the answer, so a
  // request is ignored while its answer shows.
  assign page_asking = page_req & ~(page_grant | page_none);

  round_robin_pick #(.N(N_LANES)) u_page_pick (
    .request(page_asking),
    .last   (page_last),
    .grant  (page_winner)
  );

  assign grant_now = page_winner != '0 && next_valid;
  assign none_now = page_winner != '0 && !next_valid && free_count == 8'd0;

  always_comb begin
    grant_slot = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (page_winner[lane]) grant_slot = grant_slot | page_slot[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_grant <= '0;
      page_none <= '0;
      page_number <= '0;
      page_last <= '0;
    end else begin
      page_grant <= grant_now ? page_winner : '0;
      page_none <= none_now ? page_winner : '0;
      page_number <= next_page;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (page_winner[lane] && (grant_now || none_now)) page_last <= LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_page <= '0;
    end else if (!next_valid || grant_now) begin
      next_valid <= search_found;
      next_page <= search_page;
    end
  end

  // Register frees and the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
      free_pending_page <= '0;
      release_pending <= 1'b0;
    end else begin
      free_pending <= free_valid;
      free_pending_page <= free_page;
      if (release_valid) release_pending <= 1'b1;
      else if (sweep) release_pending <= 1'b0;
    end
  end

  // Sweep the head slot once no single free is pending
  assign sweep = release_pending && !free_pending;

  always_comb begin
    for (int page = 0; page < 128; page++) begin
      free_onehot[page] = free_pending && free_pending_page == 7'(page);
      sweep_mask[page] = sweep && page_tag[page] == head_pointer;
    end
  end

  assign free_one = (free_onehot & ~free_map) != '0;

  // Update the page map and counts
  // Single frees come from the reader, which only frees pages of the head
  // slot, so they count against that slot without a tag lookup.
  assign next_free_count = free_count
                         - 8'(grant_now)
                         + 8'(free_one)
                         + (sweep ? slot_pages[head_pointer] : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 8'd128;
      slot_pages <= '0;
    end else begin
      free_map <= (free_map | free_onehot | sweep_mask) & ~(grant_now ? next_onehot : '0);
      free_count <= next_free_count;
      for (int slot = 0; slot < 4; slot++) begin
        if (sweep && head_pointer == 2'(slot)) begin
          slot_pages[slot] <= '0;
        end else begin
          slot_pages[slot] <= slot_pages[slot]
                            + 8'(grant_now && grant_slot == 2'(slot))
                            - 8'(free_one && head_pointer == 2'(slot));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < 128; page++) begin
      if (grant_now && next_onehot[page]) page_tag[page] <= grant_slot;
    end
  end

  // Open a precinct in the next slot, or drop it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) open_alive <= 1'b0;
    else open_alive <= 1'b1;
  end

  assign open_ready = open_alive;
  assign open_slot = head_pointer + slot_count[1:0];
  assign open_dropped = slots_full;
  assign open_take = open_valid && open_ready && !slots_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= '0;
      slot_count <= '0;
    end else begin
      if (sweep) head_pointer <= head_pointer + 1'b1;
      slot_count <= slot_count + 3'(open_take) - 3'(sweep);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_precinct_dropped <= 1'b0;
    end else begin
      ev_precinct_dropped <= open_valid && open_ready && slots_full;
    end
  end

  always_ff @(posedge clk) begin
    drop_frame_no <= open_frame_no;
    drop_index <= open_index;
    drop_width <= open_width;
  end

  // Accept one done report per cycle
  // The ready is registered and offered to one waiting lane at a time.
  assign done_take = done_valid & done_ready;
  assign done_asking = done_valid & ~done_take;
  assign done_any = done_take != '0;

  round_robin_pick #(.N(N_LANES)) u_done_pick (
    .request(done_asking),
    .last   (done_last),
    .grant  (done_winner)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_ready <= '0;
      done_last <= '0;
    end else begin
      done_ready <= done_winner;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (done_winner[lane]) done_last <= LANE_BITS'(lane);
      end
    end
  end

  always_comb begin
    taken_slot = '0;
    taken_band = '0;
    taken_first_page = '0;
    taken_length = '0;
    taken_cut = 1'b0;
    taken_closed = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (done_take[lane]) begin
        taken_slot = taken_slot | done_slot[lane];
        taken_band = taken_band | done_band[lane];
        taken_first_page = taken_first_page | done_first_page[lane];
        taken_length = taken_length | done_length[lane];
        taken_cut = taken_cut | done_cut[lane];
        taken_closed = taken_closed | done_closed[lane];
      end
    end
  end

  // Fill the slot table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done <= '0;
      slot_truncated <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (open_take && open_slot == 2'(slot)) begin
          slot_done[slot] <= '0;
          slot_truncated[slot] <= 1'b0;
        end else begin
          if (done_any && taken_slot == 2'(slot)) begin
            for (int band = 0; band < 7; band++) begin
              if (taken_band == 3'(band)) slot_done[slot][band] <= 1'b1;
            end
          end
          if ((trunc_valid && trunc_slot == 2'(slot)) || (done_any && taken_closed && taken_slot == 2'(slot))) begin
            slot_truncated[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (open_take && open_slot == 2'(slot)) begin
        slot_frame_no[slot] <= open_frame_no;
        slot_index[slot] <= open_index;
        slot_width[slot] <= open_width;
        slot_height[slot] <= open_height;
      end
      for (int band = 0; band < 7; band++) begin
        if (done_any && taken_slot == 2'(slot) && taken_band == 3'(band)) begin
          slot_first_page[slot][band] <= taken_first_page;
          slot_length[slot][band] <= taken_length;
          slot_cut[slot][band] <= taken_cut;
        end
      end
    end
  end

  // Show the oldest slot once finished
  assign head_valid = slots_in_use && slot_done[head_pointer] == 7'h7f && !release_pending;
  assign head_slot = head_pointer;
  assign head_frame_no = slot_frame_no[head_pointer];
  assign head_index = slot_index[head_pointer];
  assign head_width = slot_width[head_pointer];
  assign head_height = slot_height[head_pointer];
  assign head_truncated = slot_truncated[head_pointer];
  assign head_first_page = slot_first_page[head_pointer];
  assign head_length = slot_length[head_pointer];
  assign head_cut = slot_cut[head_pointer];

  // Fill level, high-water mark and alarm
  assign fill_level = 8'd128 - free_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_water <= '0;
      alarm_raw <= 1'b0;
      ev_segment_cut <= 1'b0;
    end else begin
      if (cfg_clear) high_water <= fill_level;
      else if (fill_level > high_water) high_water <= fill_level;
      if (free_count <= cfg_alarm_thr || slots_full) alarm_raw <= 1'b1;
      else if (free_count >= cfg_clear_thr && !slots_full) alarm_raw <= 1'b0;
      ev_segment_cut <= none_now || (done_any && taken_cut);
    end
  end

endmodule
