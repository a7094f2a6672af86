// Event builder
//
// A planner picks the next event from the lanes' full buffers while the
// current one is still being read, and holds up to two planned events. A
// fetcher walks the planned channels and reads their directory entries ahead
// into a ring, never reading one lane in two cycles running. The
// issue stage sends one word a cycle down a five-stage pipeline to the FIFO:
// headers made here, and data words read from the lanes' buffers.
module zsd_event_builder
  import zsd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lane buffer status
  input  logic [3:0][1:0]  lane_full,
  input  logic [3:0]       lane_older,
  input  logic [3:0][31:0] lane_event,
  input  logic [3:0][11:0] lane_blocks,
  input  logic [3:0][63:0] lane_mask,
  input  logic [3:0][1:0]  lane_error,
  input  logic [3:0]       lane_active,
  input  logic [3:0]       lane_stopped,
  output logic [3:0][1:0]  lane_release,

  // MBIST stop
  input  logic [15:0]      stop_event,
  input  logic             stop_settled,

  // Directory reads, shared address
  output logic [3:0]       dir_req,
  output logic             dir_buf,
  output logic [4:0]       dir_channel,
  input  logic [3:0]       dir_rvalid,
  output logic             dir_pair_select,
  input  logic [1:0][31:0] dir_pair_rdata,

  // Buffer reads, shared address
  output logic [3:0]       buf_req,
  output logic             buf_sel,
  output logic [7:0]       buf_addr,
  output logic             buf_pair_select,
  input  logic [1:0][47:0] buf_pair_rdata,

  // Output FIFO
  output logic             fifo_write,
  output logic [63:0]      fifo_wdata,
  input  logic [1:0]       fifo_read_words,

  // Status
  output logic [3:0]       active,
  output logic [15:0]      last_event,
  output logic             last_valid,
  output logic             event_started,
  output logic [3:0]       discarded,
  output logic             busy
);

  localparam int RELEASE_HOLD = 5;

  // Lane status arrival registers
  logic [3:0][1:0]  status_full;
  logic [3:0]       status_older;
  logic [3:0][31:0] status_event;
  logic [3:0]       status_stopped;
  logic [15:0]      status_stop_event;
  logic             status_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_full <= '0;
      status_older <= '0;
      status_event <= '0;
      status_stopped <= '0;
      status_stop_event <= '0;
      status_settled <= 1'b0;
      active <= '0;
    end else begin
      status_full <= lane_full;
      status_older <= lane_older;
      status_event <= lane_event;
      status_stopped <= lane_stopped;
      status_stop_event <= stop_event;
      status_settled <= stop_settled;
      active <= lane_active;
    end
  end

  // Buffers held by a planned event, or released less than five cycles ago
  // A release reaches the lane's status output within four cycles and our
  // arrival register one cycle later.
  logic [3:0][1:0]      claimed;
  logic [3:0][1:0][2:0] release_timer;
  logic [3:0][1:0]      available;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 2; b++) begin
        available[i][b] = status_full[i][b] && !claimed[i][b] && release_timer[i][b] == '0;
      end
    end
  end

  // Offers
  logic [3:0]       offer_valid;
  logic [3:0]       offer_buffer;
  logic [3:0][15:0] offer_event;
  logic [15:0]      first_offer;
  logic [15:0]      reference;
  logic [3:0][15:0] stop_distance;
  logic             offers_stopping;

  always_comb begin
    first_offer = '0;
    for (int i = 3; i >= 0; i--) begin
      offer_valid[i] = |available[i];
      offer_buffer[i] = (&available[i]) ? status_older[i] : available[i][1];
      offer_event[i] = offer_buffer[i] ? status_event[i][31:16] : status_event[i][15:0];
      if (offer_valid[i]) begin
        first_offer = offer_event[i];
      end
    end
  end

  // Keys count forward from the last event built. Without one, they count
  // from half the number range before the first lane's offer, so the offers
  // are ordered among themselves.
  assign reference = last_valid ? last_event : first_offer ^ 16'h8000;

  // A stopped lane can no longer take an event up to a settled stop event.
  always_comb begin
    offers_stopping = status_settled;
    for (int i = 0; i < 4; i++) begin
      stop_distance[i] = status_stop_event - offer_event[i];
      if (offer_valid[i] && stop_distance[i][15]) begin
        offers_stopping = 1'b0;
      end
    end
  end

  // Planner, first stage
  logic [3:0]       candidate_valid;
  logic [3:0]       candidate_buffer;
  logic [3:0]       candidate_active;
  logic [3:0][15:0] candidate_event;
  logic [3:0][15:0] candidate_key;
  logic [3:0]       candidate_stopped;
  logic             candidate_checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate_buffer <= '0;
      candidate_active <= '0;
      candidate_stopped <= '0;
      candidate_event <= '0;
      candidate_key <= '0;
      candidate_checked <= 1'b0;
    end else begin
      candidate_valid <= offer_valid;
      candidate_buffer <= offer_buffer;
      candidate_active <= active | offer_valid;
      candidate_stopped <= status_stopped & ~offer_valid & {4{offers_stopping}};
      candidate_event <= offer_event;
      for (int i = 0; i < 4; i++) begin
        candidate_key[i] <= offer_event[i] - reference;
      end
      candidate_checked <= last_valid;
    end
  end

  // Planner, decision
  // A commit or discard changes what the first stage saw, so the cycle after
  // one makes no decision.
  logic [1:0]  slot_valid;
  logic        write_slot;
  logic        settle;
  logic [3:0]  stale;
  logic [3:0]  contender;
  logic [3:0]  earliest;
  logic [15:0] chosen_event;
  logic        all_offer;
  logic        commit;
  logic        discard;

  always_comb begin
    chosen_event = '0;
    for (int i = 3; i >= 0; i--) begin
      stale[i] = candidate_checked && candidate_valid[i]
              && (candidate_key[i] == '0 || candidate_key[i][15]);
      contender[i] = candidate_valid[i] && !stale[i];
    end
    for (int i = 3; i >= 0; i--) begin
      earliest[i] = contender[i];
      for (int k = 0; k < 4; k++) begin
        if (k != i && contender[k] && candidate_key[k] < candidate_key[i]) begin
          earliest[i] = 1'b0;
        end
      end
      if (earliest[i]) begin
        chosen_event = candidate_event[i];
      end
    end
  end

  // A lane stopped for MBIST that can no longer take the event is not waited
  // for, and the event shows it late.
  assign all_offer = (candidate_valid | ~candidate_active | candidate_stopped) == 4'hF;
  assign discard = !settle && stale != '0;
  assign commit = !settle && stale == '0 && candidate_valid != '0 && all_offer
               && !slot_valid[write_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
      last_event <= '0;
      last_valid <= 1'b0;
      event_started <= 1'b0;
      discarded <= '0;
      write_slot <= 1'b0;
    end else begin
      settle <= commit || discard;
      event_started <= commit;
      discarded <= discard ? stale : '0;
      if (commit) begin
        last_event <= chosen_event;
        last_valid <= 1'b1;
        write_slot <= !write_slot;
      end
    end
  end

  // Planned events
  logic [1:0]            slot_fetched;
  logic [1:0][15:0]      slot_event;
  logic [1:0][3:0]       slot_active;
  logic [1:0][3:0]       slot_present;
  logic [1:0][3:0]       slot_late;
  logic [1:0][3:0]       slot_error;
  logic [1:0][3:0]       slot_buffer;
  logic [1:0][3:0]       slot_channels;
  logic [1:0][1:0]       slot_first_lane;
  logic [1:0][3:0][5:0]  slot_blocks;
  logic [1:0][3:0][31:0] slot_mask;
  logic [1:0]            slot_load;
  logic [3:0][31:0]      offered_mask;
  logic [3:0]            offered_channels;
  logic [1:0]            first_lane;

  always_comb begin
    first_lane = '0;
    for (int i = 3; i >= 0; i--) begin
      offered_mask[i] = candidate_buffer[i] ? lane_mask[i][63:32] : lane_mask[i][31:0];
      offered_channels[i] = earliest[i] && offered_mask[i] != '0;
      if (offered_channels[i]) begin
        first_lane = 2'(i);
      end
    end
  end

  assign slot_load[0] = commit && !write_slot;
  assign slot_load[1] = commit && write_slot;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic             slot_clock;
    logic [15:0]      event_number;
    logic [3:0]       active_lanes;
    logic [3:0]       present;
    logic [3:0]       late;
    logic [3:0]       error;
    logic [3:0]       buffer;
    logic [3:0]       channels;
    logic [1:0]       first;
    logic [3:0][5:0]  blocks;
    logic [3:0][31:0] mask;

    zsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        event_number <= '0;
        active_lanes <= '0;
        present <= '0;
        late <= '0;
        error <= '0;
        buffer <= '0;
        channels <= '0;
        first <= '0;
        blocks <= '0;
        mask <= '0;
      end else begin
        event_number <= chosen_event;
        active_lanes <= candidate_active;
        present <= earliest;
        late <= candidate_active & ~earliest;
        buffer <= candidate_buffer;
        channels <= offered_channels;
        first <= first_lane;
        for (int i = 0; i < 4; i++) begin
          error[i] <= earliest[i] && lane_error[i][candidate_buffer[i]];
          blocks[i] <= earliest[i] ? lane_blocks[i][6 * candidate_buffer[i] +: 6] : '0;
          mask[i] <= earliest[i] ? offered_mask[i] : '0;
        end
      end
    end

    assign slot_event[s] = event_number;
    assign slot_active[s] = active_lanes;
    assign slot_present[s] = present;
    assign slot_late[s] = late;
    assign slot_error[s] = error;
    assign slot_buffer[s] = buffer;
    assign slot_channels[s] = channels;
    assign slot_first_lane[s] = first;
    assign slot_blocks[s] = blocks;
    assign slot_mask[s] = mask;
  end

  // Directory fetch
  // The fetcher walks the planned lanes with channels, and the channels of
  // each lane from its mask, one channel a cycle into the pending request
  // register. The first channel of a lane is taken straight from the planned
  // mask.
  logic        fetch_slot;
  logic        fetch_busy;
  logic        fetch_loaded;
  logic [3:0]  fetch_lanes;
  logic [1:0]  fetch_lane;
  logic        fetch_buffer;
  logic [31:0] fetch_mask;
  logic        walk_ready;
  logic [3:0]  walk_lanes;
  logic [1:0]  next_lane;
  logic [3:0]  lanes_after;
  logic [1:0]  walk_lane;
  logic        walk_buffer;
  logic [31:0] walk_mask;
  logic [31:0] walk_lowest;
  logic [31:0] walk_rest;
  logic [4:0]  walk_channel;
  logic        walk_done;
  logic        walk_step;
  logic        pending_valid;
  logic [1:0]  pending_lane;
  logic        pending_buffer;
  logic [4:0]  pending_channel;
  logic        pending_last;
  logic        fetch_allocate;

  assign walk_ready = fetch_busy || (slot_valid[fetch_slot] && !slot_fetched[fetch_slot]);
  assign walk_lanes = fetch_busy ? fetch_lanes : slot_channels[fetch_slot];
  assign walk_done = walk_ready && !fetch_loaded && walk_lanes == '0;

  always_comb begin
    next_lane = slot_first_lane[fetch_slot];
    if (fetch_busy) begin
      next_lane = '0;
      for (int i = 3; i >= 0; i--) begin
        if (fetch_lanes[i]) begin
          next_lane = 2'(i);
        end
      end
    end
  end

  assign walk_lane = fetch_loaded ? fetch_lane : next_lane;
  assign walk_buffer = fetch_loaded ? fetch_buffer : slot_buffer[fetch_slot][next_lane];
  assign walk_mask = fetch_loaded ? fetch_mask : slot_mask[fetch_slot][next_lane];
  assign lanes_after = fetch_loaded ? walk_lanes : walk_lanes & ~(4'b0001 << next_lane);

  // Lowest channel and last channel of the lane, by trees over the mask
  logic walk_last;

  always_comb begin
    logic [31:0]      any;
    logic [31:0]      several;
    logic [31:0][4:0] index;
    any = walk_mask;
    several = '0;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < (16 >> level); k++) begin
        index[k] = any[2*k] ? index[2*k] : index[2*k+1] | 5'(1 << level);
        several[k] = several[2*k] || several[2*k+1] || (any[2*k] && any[2*k+1]);
        any[k] = any[2*k] || any[2*k+1];
      end
    end
    walk_channel = index[0];
    walk_last = !several[0];
  end

  assign walk_lowest = 32'd1 << walk_channel;
  assign walk_rest = walk_mask & ~walk_lowest;

  // Ring of directory entries
  // An entry is allocated when its read is sent, filled when the read returns,
  // and freed when its channel header is issued.
  localparam int RING = 16;
  localparam int RING_BITS = $clog2(RING);

  logic [RING-1:0]       entry_allocated;
  logic [RING-1:0]       entry_ready;
  logic [RING-1:0]       entry_last;
  logic [RING-1:0][31:0] entry_data;
  logic [RING_BITS-1:0]  allocate_pointer;
  logic [RING_BITS-1:0]  head_pointer;

  // Directory read pipeline, request register first
  // A lane serves a read in the cycle of a scatter write and holds the write
  // for the next cycle, which must therefore bring no read of the same lane.
  logic [3:0]       tag_valid;
  logic [3:0][1:0]  tag_lane;
  logic [3:0]       tag_buffer;
  logic [3:0][4:0]  tag_channel;
  logic [3:0][RING_BITS-1:0] tag_entry;
  logic             lane_busy;

  assign lane_busy = tag_valid[0] && tag_lane[0] == pending_lane;
  assign fetch_allocate = pending_valid && !lane_busy && !entry_allocated[allocate_pointer];
  assign walk_step = walk_ready && (fetch_loaded || walk_lanes != '0)
                  && (!pending_valid || fetch_allocate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_loaded <= 1'b0;
      fetch_lanes <= '0;
      fetch_lane <= '0;
      fetch_buffer <= 1'b0;
      fetch_mask <= '0;
      slot_fetched <= '0;
      pending_valid <= 1'b0;
      pending_lane <= '0;
      pending_buffer <= 1'b0;
      pending_channel <= '0;
      pending_last <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_load[s]) begin
          slot_fetched[s] <= 1'b0;
        end
      end
      // An event is left in the cycle after its last request, which keeps
      // the channel search off the slot pointer.
      if (walk_done) begin
        fetch_busy <= 1'b0;
        slot_fetched[fetch_slot] <= 1'b1;
        fetch_slot <= !fetch_slot;
      end else if (walk_step) begin
        fetch_busy <= 1'b1;
        fetch_lane <= walk_lane;
        fetch_buffer <= walk_buffer;
        fetch_mask <= walk_rest;
        fetch_loaded <= !walk_last;
        fetch_lanes <= lanes_after;
      end
      if (walk_step) begin
        pending_valid <= 1'b1;
        pending_lane <= walk_lane;
        pending_buffer <= walk_buffer;
        pending_channel <= walk_channel;
        pending_last <= walk_last;
      end else if (fetch_allocate) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Directory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_lane <= '0;
      tag_buffer <= '0;
      tag_channel <= '0;
      tag_entry <= '0;
      dir_req <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        dir_req[i] <= fetch_allocate && pending_lane == 2'(i);
      end
      tag_valid[3:1] <= tag_valid[2:0];
      tag_lane[3:1] <= tag_lane[2:0];
      tag_buffer[3:1] <= tag_buffer[2:0];
      tag_channel[3:1] <= tag_channel[2:0];
      tag_entry[3:1] <= tag_entry[2:0];
      tag_valid[0] <= fetch_allocate;
      if (fetch_allocate) begin
        tag_lane[0] <= pending_lane;
        tag_buffer[0] <= pending_buffer;
        tag_channel[0] <= pending_channel;
        tag_entry[0] <= allocate_pointer;
      end
    end
  end

  assign dir_buf = tag_buffer[0];
  assign dir_channel = tag_channel[0];

  // Directory return, edge 4
  // The lane pairs select their lane by the low bit of the lane number, and
  // the entries take the west or the east pair by the high bit.
  assign dir_pair_select = tag_lane[3][0];

  // The ring entries are the arrival registers for directory data. An entry
  // takes the data of its read and becomes ready when the read returns valid.

  // Ring bookkeeping
  logic consume;
  logic [RING-1:0] entry_fill;

  always_comb begin
    for (int e = 0; e < RING; e++) begin
      entry_fill[e] = tag_valid[3] && tag_entry[3] == RING_BITS'(e);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_allocated <= '0;
      entry_ready <= '0;
      entry_last <= '0;
      allocate_pointer <= '0;
      head_pointer <= '0;
    end else begin
      if (fetch_allocate) begin
        entry_allocated[allocate_pointer] <= 1'b1;
        entry_last[allocate_pointer] <= pending_last;
        allocate_pointer <= allocate_pointer + 1'b1;
      end
      entry_ready <= entry_ready | (dir_rvalid[tag_lane[3]] ? entry_fill : '0);
      if (consume) begin
        entry_allocated[head_pointer] <= 1'b0;
        entry_ready[head_pointer] <= 1'b0;
        head_pointer <= head_pointer + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic entry_clock;

    zsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_fill[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [31:0] data;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= dir_pair_rdata[tag_lane[3][1]];
      end
    end

    assign entry_data[e] = data;
  end

  // Issue stage
  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_LANE,
    ISSUE_CHANNEL,
    ISSUE_DATA,
    ISSUE_TRAILER
  } issue_state_t;

  issue_state_t issue_state;
  issue_state_t issue_next;
  logic         read_slot;
  logic [1:0]   issue_lane;
  logic [7:0]   data_addr;
  logic [3:0]   data_left;
  logic         data_last_channel;
  logic [10:0]  word_count;
  logic [4:0]   stage_valid;
  logic [4:0]   stage_read;
  logic [9:0]   fifo_used;
  logic         credit_ok;
  logic         head_ready;
  logic [31:0]  head_data;
  logic         head_last;
  logic [5:0]   head_count;
  logic [3:0]   head_words;
  logic         issue;
  logic         issue_read;
  logic [63:0]  issue_word;
  logic         release_now;
  logic         slot_done;
  logic [3:0]   lane_flags;

  // Words issued and not yet read out of the FIFO macros. A word is counted
  // the cycle after its issue, which keeps the issue off the counter's carry
  // chain, so two of the 512 places are held in reserve.
  assign credit_ok = fifo_used < 10'd510;
  assign head_ready = entry_ready[head_pointer];
  assign head_data = entry_data[head_pointer];
  assign head_last = entry_last[head_pointer];
  assign head_count = head_data[5:0];
  assign head_words = 4'((7'(head_count) + 7'd3) >> 2);
  assign lane_flags = {slot_error[read_slot][issue_lane],
                       !slot_active[read_slot][issue_lane],
                       slot_late[read_slot][issue_lane],
                       slot_present[read_slot][issue_lane]};

  always_comb begin
    issue_next = issue_state;
    issue = 1'b0;
    issue_read = 1'b0;
    issue_word = '0;
    release_now = 1'b0;
    slot_done = 1'b0;
    consume = 1'b0;
    case (issue_state)
      ISSUE_IDLE: begin
        if (credit_ok && slot_valid[read_slot]) begin
          issue = 1'b1;
          issue_word[63:60] = DAQ_EVENT_HEADER;
          issue_word[23:20] = slot_active[read_slot];
          issue_word[19:16] = slot_present[read_slot];
          issue_word[15:0] = slot_event[read_slot];
          issue_next = ISSUE_LANE;
        end
      end
      ISSUE_LANE: begin
        if (credit_ok) begin
          issue = 1'b1;
          issue_word[63:60] = DAQ_LANE_HEADER;
          issue_word[57:56] = issue_lane;
          issue_word[55:52] = lane_flags;
          issue_word[45:40] = slot_blocks[read_slot][issue_lane];
          issue_word[31:0] = slot_mask[read_slot][issue_lane];
          if (slot_channels[read_slot][issue_lane]) begin
            issue_next = ISSUE_CHANNEL;
          end else if (issue_lane == 2'd3) begin
            issue_next = ISSUE_TRAILER;
          end
        end
      end
      ISSUE_CHANNEL: begin
        if (credit_ok && head_ready) begin
          issue = 1'b1;
          consume = 1'b1;
          issue_word[63:60] = DAQ_CHANNEL_HEADER;
          issue_word[57:56] = issue_lane;
          issue_word[52:48] = head_data[15:11];
          issue_word[45:40] = head_count;
          issue_word[36:32] = head_data[10:6];
          issue_word[15:0] = head_data[31:16];
          if (head_words != '0) begin
            issue_next = ISSUE_DATA;
          end else if (head_last) begin
            release_now = 1'b1;
            issue_next = issue_lane == 2'd3 ? ISSUE_TRAILER : ISSUE_LANE;
          end
        end
      end
      ISSUE_DATA: begin
        if (credit_ok) begin
          issue = 1'b1;
          issue_read = 1'b1;
          if (data_left == 4'd1) begin
            if (data_last_channel) begin
              release_now = 1'b1;
              issue_next = issue_lane == 2'd3 ? ISSUE_TRAILER : ISSUE_LANE;
            end else begin
              issue_next = ISSUE_CHANNEL;
            end
          end
        end
      end
      ISSUE_TRAILER: begin
        if (credit_ok) begin
          issue = 1'b1;
          slot_done = 1'b1;
          issue_word[63:60] = DAQ_TRAILER;
          issue_word[47:32] = 16'(word_count + 11'd1);
          issue_word[15:0] = slot_event[read_slot];
          issue_next = ISSUE_IDLE;
        end
      end
      default: begin
        issue_next = ISSUE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      read_slot <= 1'b0;
      issue_lane <= '0;
      data_addr <= '0;
      data_left <= '0;
      data_last_channel <= 1'b0;
      word_count <= '0;
      fifo_used <= '0;
    end else begin
      issue_state <= issue_next;
      fifo_used <= fifo_used + 10'(stage_valid[0]) - 10'(fifo_read_words);
      if (issue) begin
        word_count <= issue_state == ISSUE_IDLE ? 11'd1 : word_count + 11'd1;
      end
      if (slot_done) begin
        read_slot <= !read_slot;
      end
      if (issue_state == ISSUE_IDLE) begin
        issue_lane <= '0;
      end else if (issue && issue_next == ISSUE_LANE) begin
        issue_lane <= issue_lane + 2'd1;
      end
      if (consume) begin
        data_addr <= {head_data[15:11], 3'd0};
        data_left <= head_words;
        data_last_channel <= head_last;
      end else if (issue_read) begin
        data_addr <= data_addr + 8'd1;
        data_left <= data_left - 4'd1;
      end
    end
  end

  // Slot valid flags, set by the planner and cleared after the trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_load[s]) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_done && read_slot == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Buffer read requests, edge 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_req <= '0;
      buf_sel <= 1'b0;
      buf_addr <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        buf_req[i] <= issue_read && issue_lane == 2'(i);
      end
      if (issue_read) begin
        buf_sel <= slot_buffer[read_slot][issue_lane];
        buf_addr <= data_addr;
      end
    end
  end

  // Releases
  // A buffer is released the cycle after its last read request. The planner
  // releases stale fragments, and empty ones when it plans them, since their
  // lane header is made from the planned event alone.
  logic       release_pending;
  logic [1:0] release_lane;
  logic       release_buffer;
  logic [3:0] planned_empty;
  logic [3:0][1:0] release_pulse;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      planned_empty[i] = commit && earliest[i] && !offered_channels[i];
      for (int b = 0; b < 2; b++) begin
        release_pulse[i][b] = (release_pending && release_lane == 2'(i) && release_buffer == 1'(b))
                           || ((planned_empty[i] || (discard && stale[i]))
                               && candidate_buffer[i] == 1'(b));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_lane <= '0;
      release_buffer <= 1'b0;
      lane_release <= '0;
      claimed <= '0;
      release_timer <= '0;
    end else begin
      release_pending <= release_now;
      if (release_now) begin
        release_lane <= issue_lane;
        release_buffer <= slot_buffer[read_slot][issue_lane];
      end
      lane_release <= release_pulse;
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < 2; b++) begin
          if (release_pulse[i][b]) begin
            claimed[i][b] <= 1'b0;
            release_timer[i][b] <= 3'(RELEASE_HOLD);
          end else begin
            if (commit && earliest[i] && candidate_buffer[i] == 1'(b)) begin
              claimed[i][b] <= 1'b1;
            end
            if (release_timer[i][b] != '0) begin
              release_timer[i][b] <= release_timer[i][b] - 3'd1;
            end
          end
        end
      end
    end
  end

  // Word pipeline: issue at edge 0, return register at edge 4, FIFO write
  // register at edge 5
  logic [3:0][1:0] stage_lane;
  logic [4:0][63:0] stage_word;
  logic [47:0]     read_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_read <= '0;
      stage_lane <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue};
      stage_read <= {stage_read[3:0], issue_read};
      stage_lane <= {stage_lane[2:0], issue_lane};
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_stage
    logic        stage_clock;
    logic        stage_load;
    logic [63:0] stage_input;

    if (k == 0) begin : g_first
      assign stage_load = issue && !issue_read;
      assign stage_input = issue_word;
    end else begin : g_next
      assign stage_load = stage_valid[k-1] && !stage_read[k-1];
      assign stage_input = stage_word[k-1];
    end

    zsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    logic [63:0] word;

    always_ff @(posedge stage_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= stage_input;
      end
    end

    assign stage_word[k] = word;
  end

  // Buffer return register, edge 4
  assign buf_pair_select = stage_lane[3][0];

  logic read_return_clock;

  zsd_clock_gate u_read_return_gate (
    .clk         (clk),
    .enable      (stage_valid[3] && stage_read[3]),
    .test_enable (scan_en),
    .gated_clk   (read_return_clock)
  );

  always_ff @(posedge read_return_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_return <= '0;
    end else begin
      read_return <= buf_pair_rdata[stage_lane[3][1]];
    end
  end

  assign fifo_write = stage_valid[4];
  assign fifo_wdata = stage_read[4] ? {DAQ_DATA, 12'd0, read_return} : stage_word[4];

  // Busy while any event is planned or any word is on its way to the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= slot_valid != '0 || stage_valid != '0 || release_pending;
    end
  end

endmodule
