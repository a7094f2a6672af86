// The scatter packs the samples of each stored block four to a word into the
// buffer being filled, from word 8c of channel c, and writes directory entry
// 32b + c when the next BLOCK or END token closes the block. It keeps each
// buffer's event number, block count, channel mask and error flag, and hands a
// buffer to the builder at the END of its event, or at the EVENT token itself
// when the event has no blocks.
module zsd_scatter
  import zsd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             tk_valid,
  output logic                             tk_ready,
  input  logic [1:0]                       tk_kind,
  input  logic [15:0]                      tk_event,
  input  logic [5:0]                       tk_blocks,
  input  logic [4:0]                       tk_channel,
  input  logic [5:0]                       tk_count,
  input  logic [4:0]                       tk_time,
  input  logic                             tk_skip,
  input  logic [2:0]                       tk_nsamples,
  input  logic [SAMPLES_PER_CYCLE*12-1:0]  tk_samples,
  input  logic                             tk_truncated,

  output logic                             buf_write,
  output logic                             buf_select,
  output logic [7:0]                       buf_addr,
  output logic [47:0]                      buf_wdata,

  output logic                             dir_write,
  output logic [5:0]                       dir_addr,
  output logic [63:0]                      dir_wdata,
  input  logic                             dir_defer,

  output logic [1:0]                       full,
  output logic                             older,
  output logic [31:0]                      event_number,
  output logic [11:0]                      blocks,
  output logic [63:0]                      mask,
  output logic [1:0]                       error,
  input  logic [1:0]                       release_buffer,
  output logic                             empty,
  output logic                             repeat_error
);

  // Samples left over from a word wait here for the next token. At most four
  // samples arrive a cycle, so a token completes at most one word.
  localparam int WORD_SAMPLES = 4;
  localparam int HELD_SAMPLES = WORD_SAMPLES - 1;
  localparam int MERGED_BITS = (WORD_SAMPLES + HELD_SAMPLES) * SAMPLE_BITS;

  // buffer ownership
  logic       filling;
  logic       fill_buffer;
  logic [1:0] free;
  logic       start_buffer;

  // open block
  logic       storing;
  logic [4:0] open_channel;
  logic [5:0] open_count;
  logic [4:0] open_time;
  logic [2:0] word_index;
  logic [1:0] held_count;
  logic [HELD_SAMPLES*SAMPLE_BITS-1:0] held;

  // per-buffer fields
  logic [15:0] buffer_event [2];
  logic [5:0]  buffer_blocks [2];
  logic [31:0] buffer_mask [2];

  // token decode
  logic accept;
  logic event_start;
  logic block_start;
  logic samples_in;
  logic event_end;
  logic close_block;
  logic handover;
  logic handover_buffer;
  logic repeated;
  logic fragment_error;
  logic [31:0] fill_mask;

  // sample packing
  logic [SAMPLES_PER_CYCLE*SAMPLE_BITS-1:0] incoming;
  logic [MERGED_BITS-1:0] merged;
  logic [2:0] total;
  logic       word_full;

  // next status
  logic [1:0] full_next;
  logic       filling_next;

  // buffer choice
  assign free[0] = !full[0] && !(filling && !fill_buffer);
  assign free[1] = !full[1] && !(filling && fill_buffer);
  assign start_buffer = (free[0] && free[1]) ? !fill_buffer : free[1];

  assign tk_ready = (tk_kind != TOKEN_EVENT) || (free != 2'b00);
  assign accept = tk_valid && tk_ready;

  // Tokens other than EVENT are dropped while no buffer fills, which covers
  // an END that follows an event with no blocks.
  assign event_start = accept && (tk_kind == TOKEN_EVENT);
  assign block_start = accept && (tk_kind == TOKEN_BLOCK) && filling;
  assign samples_in = accept && (tk_kind == TOKEN_SAMPLES) && storing;
  assign event_end = accept && (tk_kind == TOKEN_END) && filling;

  // A truncated event drops the block it was in.
  assign close_block = storing && (block_start || (event_end && !tk_truncated));

  assign handover = event_end || (event_start && (tk_blocks == '0));
  assign handover_buffer = event_start ? start_buffer : fill_buffer;

  // repeated channel
  assign fill_mask = buffer_mask[fill_buffer];
  assign repeated = fill_mask[tk_channel] || (storing && (open_channel == tk_channel));
  assign fragment_error = (block_start && (tk_skip || repeated)) || (event_end && tk_truncated);

  // sample packing
  always_comb begin
    incoming = tk_samples;
    for (int k = 0; k < SAMPLES_PER_CYCLE; k++) begin
      if (k >= int'(tk_nsamples)) begin
        incoming[k*SAMPLE_BITS +: SAMPLE_BITS] = '0;
      end
    end
  end

  // Held samples beyond held_count are zero, so the new samples are ORed in.
  assign merged = MERGED_BITS'(held) | (MERGED_BITS'(incoming) << (held_count * SAMPLE_BITS));
  assign total = {1'b0, held_count} + tk_nsamples;
  assign word_full = total[2];

  // A buffer is marked full in the cycle its last writes leave the output
  // registers. The builder's first access reaches the macros at least two
  // edges later, after those writes.
  always_comb begin
    full_next = full & ~release_buffer;
    if (handover) begin
      full_next[handover_buffer] = 1'b1;
    end
  end

  always_comb begin
    filling_next = filling;
    if (event_start) begin
      filling_next = (tk_blocks != '0);
    end else if (event_end) begin
      filling_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_buffer <= 1'b1;
      full <= 2'b00;
      older <= 1'b0;
      empty <= 1'b1;
    end else begin
      filling <= filling_next;
      full <= full_next;
      empty <= !filling_next && (full_next == 2'b00);

      if (event_start) begin
        fill_buffer <= start_buffer;
      end

      if (handover) begin
        older <= full_next[!handover_buffer] ? !handover_buffer : handover_buffer;
      end else if (!full_next[older] && full_next[!older]) begin
        older <= !older;
      end
    end
  end

  // per-buffer fields
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_event[b] <= '0;
        buffer_blocks[b] <= '0;
        buffer_mask[b] <= '0;
        error[b] <= 1'b0;
      end else if (event_start && (start_buffer == b)) begin
        buffer_event[b] <= tk_event;
        buffer_blocks[b] <= tk_blocks;
        buffer_mask[b] <= '0;
        error[b] <= 1'b0;
      end else if (fill_buffer == b) begin
        if (close_block) begin
          buffer_mask[b][open_channel] <= 1'b1;
        end
        if (fragment_error) begin
          error[b] <= 1'b1;
        end
      end
    end

    assign event_number[16*b +: 16] = buffer_event[b];
    assign blocks[6*b +: 6] = buffer_blocks[b];
    assign mask[32*b +: 32] = buffer_mask[b];
  end

  // open block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storing <= 1'b0;
      open_channel <= '0;
      open_count <= '0;
      open_time <= '0;
      word_index <= '0;
      held_count <= '0;
      held <= '0;
    end else if (block_start) begin
      storing <= !tk_skip && !repeated;
      open_channel <= tk_channel;
      open_count <= tk_count;
      open_time <= tk_time;
      word_index <= '0;
      held_count <= '0;
      held <= '0;
    end else if (event_end || event_start) begin
      storing <= 1'b0;
    end else if (samples_in) begin
      held_count <= total[1:0];
      if (word_full) begin
        word_index <= word_index + 3'd1;
        held <= merged[WORD_SAMPLES*SAMPLE_BITS +: HELD_SAMPLES*SAMPLE_BITS];
      end else begin
        held <= merged[HELD_SAMPLES*SAMPLE_BITS-1:0];
      end
    end
  end

  // Buffer writes. A closed block's last partial word goes out with its
  // unused samples zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_write <= 1'b0;
      buf_select <= 1'b0;
      buf_addr <= '0;
      buf_wdata <= '0;
    end else begin
      buf_write <= (samples_in && word_full) || (close_block && (held_count != '0));
      if (samples_in || close_block) begin
        buf_select <= fill_buffer;
        buf_addr <= {open_channel, word_index};
        buf_wdata <= samples_in ? merged[47:0] : {{SAMPLE_BITS{1'b0}}, held};
      end
    end
  end

  // Directory writes. A write that the lane defers for a builder read stays in
  // the output register for one more cycle. Blocks close at least two cycles
  // apart, so the next write never meets a deferred one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_write <= 1'b0;
      dir_addr <= '0;
      dir_wdata[31:0] <= '0;
    end else begin
      dir_write <= close_block || (dir_write && dir_defer);
      if (close_block) begin
        dir_addr <= {fill_buffer, open_channel};
        dir_wdata[31:0] <= {buffer_event[fill_buffer], open_channel, open_time, open_count};
      end
    end
  end

  assign dir_wdata[63:32] = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_error <= 1'b0;
    end else begin
      repeat_error <= block_start && repeated;
    end
  end

endmodule
