// ============================================================================
// gsch_enqueue.sv : descriptor intake, multicast queue, head window
// ============================================================================
module gsch_enqueue
  import gsch_pkg::*;
#(
  parameter int MC_WINDOW = 4
) (
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  slot_run,
  input  logic [3:0]                            slot_cycle,
  input  logic                                  scan_en,
  input  logic                                  desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                           desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                  desc_ready,
  input  logic                                  gt_wr_valid,
  input  logic [7:0]                            gt_wr_addr,
  input  logic [63:0]                           gt_wr_data,
  output logic                                  gt_ce,
  output logic                                  gt_we,
  output logic [7:0]                            gt_addr,
  output logic [63:0]                           gt_wdata,
  input  logic [63:0]                           gt_rdata,
  output logic                                  mq_ce,
  output logic                                  mq_we,
  output logic [7:0]                            mq_addr,
  output logic [31:0]                           mq_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                           mq_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [NUM_OM-1:0][UC_AVAIL_WIDTH-1:0] uc_avail,
  output logic [MC_WINDOW-1:0]                  head_valid,
  output logic [MC_WINDOW-1:0][NUM_OM-1:0]      head_elig,
  input  logic [NUM_OM-1:0][2:0]                res_uc_won,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MC_WINDOW-1:0]                  res_head_hold,
  input  logic [MC_WINDOW-1:0][2:0]             res_head_uplink,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [MC_WINDOW-1:0][NUM_OM-1:0]      res_head_served,
  input  logic [NUM_CM-1:0]                     res_up_used,
  input  logic [NUM_CM-1:0]                     res_up_mcast,
  input  logic [NUM_CM-1:0][2:0]                res_up_head,
  output logic [3:0]                            heads_presented,
  output logic [7:0]                            beat_ring,
  output logic                                  beat_last,
  output logic                                  beat_discard,
  output logic [63:0]                           beat_bitmap
);

  localparam int W                   = MC_WINDOW;
  localparam int SLOTS               = 2 * W;
  localparam int SLOT_WIDTH          = $clog2(SLOTS);
  localparam int COUNT_WIDTH         = $clog2(SLOTS + 1);
  localparam int BUFFER_DEPTH        = 4;
  localparam int FETCH_DEPTH         = 2;
  localparam int DISCARD_DEPTH       = W;
  localparam int DISCARD_COUNT_WIDTH = $clog2(DISCARD_DEPTH + 1);
  localparam int LIVE_LIMIT          = 248;

  // --------------------------------------------------------------------------
  // Slot timing
  // --------------------------------------------------------------------------
  logic       snapshot_load;
  logic       beat_copy;
  logic       commit_ahead;
  logic       commit;
  logic [3:0] beat_index;
  logic [2:0] beat_uplink;
  logic       schedule_beat;
  logic       committed;

  assign snapshot_load = slot_cycle == 4'd15;
  assign beat_copy     = slot_cycle == CYC_CONFIRM;
  assign commit        = slot_run & commit_ahead;

  // Beat j is loaded at the end of cycle 12 + j
  assign beat_index    = slot_cycle + 4'd4;
  assign beat_uplink   = beat_index[2:0];
  assign schedule_beat = ~beat_index[3];

  // The commit decode is registered a cycle early to shorten the compaction path
  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_ahead <= 1'b0;
    end else begin
      commit_ahead <= beat_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      committed <= 1'b0;
    end else if (commit) begin
      committed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        in_valid;
  logic        in_mcast_flag;
  logic [2:0]  in_src;
  logic [7:0]  in_field;
  logic        in_unicast;
  logic        in_multicast;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= desc_valid & desc_ready;
    end
  end

  // Reserved bits 11:8 are not kept
  always_ff @(posedge clk) begin
    in_mcast_flag <= desc_data[15];
    in_src        <= desc_data[14:12];
    in_field      <= desc_data[7:0];
  end

  assign in_unicast   = in_valid & ~in_mcast_flag;
  assign in_multicast = in_valid & in_mcast_flag;

  // --------------------------------------------------------------------------
  // Unicast counts
  // --------------------------------------------------------------------------
  // Unicast descriptors bypass the buffer and are counted straight from the input register
  logic [NUM_OM-1:0][UC_COUNT_WIDTH-1:0] uc_count;
  logic                                  uc_full;

  for (genvar k = 0; k < NUM_OM; k++) begin : g_count
    logic                      arrival;
    logic [2:0]                departure;

    assign arrival   = in_unicast & (in_field[5:3] == 3'(k));
    assign departure = commit ? res_uc_won[k] : 3'd0;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        uc_count[k] <= '0;
      end else begin
        uc_count[k] <= uc_count[k] + UC_COUNT_WIDTH'(arrival) - UC_COUNT_WIDTH'(departure);
      end
    end
  end

  always_comb begin
    uc_full = 1'b0;
    for (int k = 0; k < NUM_OM; k++) begin
      if (uc_count[k][UC_COUNT_WIDTH-1:4] == '1) begin
        uc_full = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multicast input buffer
  // --------------------------------------------------------------------------
  logic [BUFFER_DEPTH-1:0][10:0] buffer_entry;
  logic [1:0]                    buffer_head;
  logic [1:0]                    buffer_tail;
  logic [2:0]                    buffer_count;
  logic [2:0]                    buffer_count_next;
  logic [2:0]                    buffer_src;
  logic [7:0]                    buffer_group;
  logic                          lookup_issue;

  assign buffer_src        = buffer_entry[buffer_head][10:8];
  assign buffer_group      = buffer_entry[buffer_head][7:0];
  assign buffer_count_next = buffer_count + 3'(in_multicast) - 3'(lookup_issue);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head  <= buffer_head + 2'(lookup_issue);
      buffer_tail  <= buffer_tail + 2'(in_multicast);
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_multicast) begin
      buffer_entry[buffer_tail] <= {in_src, in_field};
    end
  end

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------
  // alloc_ptr counts accepted cells, write_ptr stored ones, read_ptr those read
  // for prefetch and fetch_ptr those that have left the prefetch stage
  logic [7:0] alloc_ptr;
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [7:0] fetch_ptr;
  logic       ring_store;
  logic       ring_write;
  logic       ring_read;
  logic       bypass;
  logic       fetch_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      alloc_ptr <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
      fetch_ptr <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + 8'(in_multicast);
      write_ptr <= write_ptr + 8'(ring_store);
      read_ptr  <= read_ptr + 8'(ring_read | bypass);
      fetch_ptr <= fetch_ptr + 8'(fetch_done | bypass);
    end
  end

  // --------------------------------------------------------------------------
  // Group-table port
  // --------------------------------------------------------------------------
  // Order of priority: AHB table write, prefetch lookup, descriptor lookup
  logic [FETCH_DEPTH-1:0][18:0] fetch_entry;
  logic                         fetch_head;
  logic                         fetch_tail;
  logic [1:0]                   fetch_count;
  logic                         fetch_lookup;
  logic [2:0]                   fetch_src;
  logic [7:0]                   fetch_fanout;
  logic [7:0]                   fetch_group;
  logic                         gt_wdata_clk;

  assign fetch_src    = fetch_entry[fetch_head][18:16];
  assign fetch_fanout = fetch_entry[fetch_head][15:8];
  assign fetch_group  = fetch_entry[fetch_head][7:0];
  assign fetch_lookup = ~gt_wr_valid & (fetch_count != 2'd0);
  assign lookup_issue = ~gt_wr_valid & (fetch_count == 2'd0) & (buffer_count != 3'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gt_ce <= 1'b0;
      gt_we <= 1'b0;
    end else begin
      gt_ce <= gt_wr_valid | fetch_lookup | lookup_issue;
      gt_we <= gt_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gt_wr_valid) begin
      gt_addr <= gt_wr_addr;
    end else if (fetch_lookup) begin
      gt_addr <= fetch_group;
    end else begin
      gt_addr <= buffer_group;
    end
  end

  gsch_clock_gate u_gt_wdata_gate (
    .clk         (clk),
    .enable      (gt_wr_valid),
    .test_enable (scan_en),
    .gclk        (gt_wdata_clk)
  );

  always_ff @(posedge gt_wdata_clk) begin
    gt_wdata <= gt_wr_data;
  end

  // Lookup tags, stage 2 lines up with gt_rdata
  logic [2:0]      lookup_valid;
  logic [2:0]      lookup_fetch;
  logic [2:0][2:0] lookup_src;
  logic [2:0][7:0] lookup_byte;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= {lookup_valid[1:0], fetch_lookup | lookup_issue};
    end
  end

  always_ff @(posedge clk) begin
    lookup_fetch   <= {lookup_fetch[1:0], fetch_lookup};
    lookup_src[2]  <= lookup_src[1];
    lookup_src[1]  <= lookup_src[0];
    lookup_src[0]  <= fetch_lookup ? fetch_src : buffer_src;
    lookup_byte[2] <= lookup_byte[1];
    lookup_byte[1] <= lookup_byte[0];
    lookup_byte[0] <= fetch_lookup ? fetch_fanout : buffer_group;
  end

  // --------------------------------------------------------------------------
  // Lookup results
  // --------------------------------------------------------------------------
  logic [NUM_OM-1:0] table_fanout;
  logic              lookup_done;
  logic [7:0]        fetch_resid;
  logic              append;
  logic [7:0]        append_resid;
  logic              discard_push;
  logic [SLOTS-1:0]  slot_free;
  logic              ring_drained;
  logic [COUNT_WIDTH-1:0] fetch_inflight;

  for (genvar k = 0; k < NUM_OM; k++) begin : g_fanout
    assign table_fanout[k] = |gt_rdata[8*k +: 8];
  end

  assign lookup_done  = lookup_valid[2] & ~lookup_fetch[2];
  assign fetch_done   = lookup_valid[2] & lookup_fetch[2];
  assign fetch_resid  = lookup_byte[2] & table_fanout;
  assign ring_drained = (read_ptr == write_ptr) & (fetch_inflight == '0);

  // A cell with no older cell outside the window skips the ring and its second
  // lookup, so that it reaches a snapshot 6 cycles after it was accepted
  assign bypass       = lookup_done & ring_drained & (table_fanout != '0) & (slot_free != '0);
  assign ring_store   = lookup_done;
  assign ring_write   = lookup_done & ~bypass;
  assign append       = bypass | (fetch_done & (fetch_resid != '0));
  assign append_resid = lookup_fetch[2] ? fetch_resid : table_fanout;
  assign discard_push = fetch_done & (fetch_resid == '0);

  // --------------------------------------------------------------------------
  // Multicast-queue port
  // --------------------------------------------------------------------------
  // Ring writes have priority over prefetch reads
  logic [2:0]               ring_read_valid;
  logic [1:0]               ring_reads_pending;
  logic [COUNT_WIDTH-1:0]   window_count;
  logic [DISCARD_COUNT_WIDTH-1:0] discard_count;
  logic                     mq_wdata_clk;

  assign ring_reads_pending = 2'(ring_read_valid[0]) + 2'(ring_read_valid[1]) + 2'(ring_read_valid[2]);

  assign ring_read = ~ring_write
                   & (read_ptr != write_ptr)
                   & ({1'b0, ring_reads_pending} + {1'b0, fetch_count} < 3'(FETCH_DEPTH))
                   & ({1'b0, window_count} + {1'b0, fetch_inflight} < (COUNT_WIDTH+1)'(SLOTS))
                   & (32'(fetch_inflight) + 32'(discard_count) < DISCARD_DEPTH);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mq_ce <= 1'b0;
      mq_we <= 1'b0;
    end else begin
      mq_ce <= ring_write | ring_read;
      mq_we <= ring_write;
    end
  end

  always_ff @(posedge clk) begin
    mq_addr <= ring_write ? write_ptr : read_ptr;
  end

  gsch_clock_gate u_mq_wdata_gate (
    .clk         (clk),
    .enable      (ring_write),
    .test_enable (scan_en),
    .gclk        (mq_wdata_clk)
  );

  always_ff @(posedge mq_wdata_clk) begin
    mq_wdata <= {13'd0, lookup_src[2], table_fanout, lookup_byte[2]};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ring_read_valid <= '0;
    end else begin
      ring_read_valid <= {ring_read_valid[1:0], ring_read};
    end
  end

  // Cells between the ring read and the end of their prefetch lookup
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fetch_inflight <= '0;
    end else begin
      fetch_inflight <= fetch_inflight + COUNT_WIDTH'(ring_read) - COUNT_WIDTH'(fetch_done);
    end
  end

  // Ring entries wait here for the group-table port
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fetch_head  <= 1'b0;
      fetch_tail  <= 1'b0;
      fetch_count <= '0;
    end else begin
      fetch_head  <= fetch_head ^ fetch_lookup;
      fetch_tail  <= fetch_tail ^ ring_read_valid[2];
      fetch_count <= fetch_count + 2'(ring_read_valid[2]) - 2'(fetch_lookup);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_valid[2]) begin
      fetch_entry[fetch_tail] <= mq_rdata[18:0];
    end
  end

  // --------------------------------------------------------------------------
  // Discard queue
  // --------------------------------------------------------------------------
  localparam int DISCARD_PTR_WIDTH = $clog2(DISCARD_DEPTH);

  logic [DISCARD_DEPTH-1:0][7:0]   discard_ring;
  logic [DISCARD_PTR_WIDTH-1:0]    discard_head;
  logic [DISCARD_PTR_WIDTH-1:0]    discard_tail;
  logic                            discard_issue;

  assign discard_issue = ~schedule_beat & slot_run & committed & (discard_count != '0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      discard_head  <= '0;
      discard_tail  <= '0;
      discard_count <= '0;
    end else begin
      if (discard_issue) begin
        discard_head <= (32'(discard_head) == DISCARD_DEPTH - 1) ? '0 : discard_head + 1'b1;
      end
      if (discard_push) begin
        discard_tail <= (32'(discard_tail) == DISCARD_DEPTH - 1) ? '0 : discard_tail + 1'b1;
      end
      discard_count <= discard_count + DISCARD_COUNT_WIDTH'(discard_push) - DISCARD_COUNT_WIDTH'(discard_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (discard_push) begin
      discard_ring[discard_tail] <= fetch_ptr;
    end
  end

  // --------------------------------------------------------------------------
  // Window slots
  // --------------------------------------------------------------------------
  // Cells stay in their slot from prefetch to retirement, and the order list
  // keeps them in age order. A slot freed at commit is held back until beat 7
  // has been read from it.
  logic [SLOTS-1:0]                  slot_used;
  logic [SLOTS-1:0]                  slot_held;
  logic [SLOTS-1:0][7:0]             slot_ring;
  logic [SLOTS-1:0][2:0]             slot_src;
  logic [SLOTS-1:0][7:0]             slot_resid;
  logic [SLOTS-1:0][63:0]            slot_bitmap;
  logic [SLOTS-1:0]                  slot_alloc;
  logic [SLOT_WIDTH-1:0]             alloc_index;
  logic [SLOTS-1:0]                  slot_retire;
  logic [SLOTS-1:0][7:0]             slot_served;
  logic [W-1:0]                      copy_last;
  logic [W-1:0][SLOT_WIDTH-1:0]      copy_slot;

  assign slot_free = ~slot_used & ~slot_held;

  always_comb begin
    slot_alloc  = '0;
    alloc_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        slot_alloc  = '0;
        slot_alloc[s] = append;
        alloc_index = SLOT_WIDTH'(s);
      end
    end
  end

  // Retiring heads and the fanout served per slot
  always_comb begin
    slot_retire = '0;
    slot_served = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < W; h++) begin
        if (head_valid[h] && copy_slot[h] == SLOT_WIDTH'(s)) begin
          slot_retire[s] = copy_last[h];
          slot_served[s] = res_head_served[h];
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [7:0]  ring;
    logic [2:0]  src;
    logic [63:0] bitmap;

    gsch_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_alloc[s]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      ring   <= fetch_ptr;
      src    <= lookup_src[2];
      bitmap <= gt_rdata;
    end

    assign slot_ring[s]   = ring;
    assign slot_src[s]    = src;
    assign slot_bitmap[s] = bitmap;

    always_ff @(posedge clk) begin
      if (slot_alloc[s]) begin
        slot_resid[s] <= append_resid;
      end else if (commit) begin
        slot_resid[s] <= slot_resid[s] & ~slot_served[s];
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        slot_used[s] <= 1'b0;
        slot_held[s] <= 1'b0;
      end else begin
        if (slot_alloc[s]) begin
          slot_used[s] <= 1'b1;
        end else if (commit && slot_retire[s]) begin
          slot_used[s] <= 1'b0;
        end
        if (commit && slot_retire[s]) begin
          slot_held[s] <= 1'b1;
        end else if (slot_cycle == 4'd3) begin
          slot_held[s] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Order list
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][SLOT_WIDTH-1:0]  order;
  logic [SLOTS-1:0][SLOT_WIDTH-1:0]  order_next;
  logic [COUNT_WIDTH-1:0]            window_count_next;
  logic [SLOTS-1:0]                  position_retire;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0] retired_before;
  logic [COUNT_WIDTH-1:0]            retired_total;

  always_comb begin
    position_retire = '0;
    for (int h = 0; h < W; h++) begin
      position_retire[h] = commit & head_valid[h] & copy_last[h];
    end
  end

  always_comb begin
    retired_total = '0;
    for (int p = 0; p < SLOTS; p++) begin
      retired_before[p] = retired_total;
      retired_total     = retired_total + COUNT_WIDTH'(position_retire[p]);
    end
  end

  // Close up behind retired heads, then append at the end
  always_comb begin
    order_next = order;
    for (int q = 0; q < SLOTS; q++) begin
      for (int d = W; d >= 0; d--) begin
        if (q + d < SLOTS) begin
          if (!position_retire[q+d] && retired_before[q+d] == COUNT_WIDTH'(d)) begin
            order_next[q] = order[q+d];
          end
        end
      end
    end
    window_count_next = window_count - retired_total;
    for (int p = 0; p < SLOTS; p++) begin
      if (append && window_count_next == COUNT_WIDTH'(p)) begin
        order_next[p] = alloc_index;
      end
    end
    window_count_next = window_count_next + COUNT_WIDTH'(append);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      window_count <= '0;
    end else begin
      window_count <= window_count_next;
    end
  end

  always_ff @(posedge clk) begin
    order <= order_next;
  end

  // --------------------------------------------------------------------------
  // Heads
  // --------------------------------------------------------------------------
  logic [W-1:0]             now_present;
  logic [W-1:0][7:0]        now_resid;
  logic [W-1:0][2:0]        now_src;
  logic [W-1:0]             now_last;
  logic [W-1:0][7:0]        now_elig;

  always_comb begin
    for (int h = 0; h < W; h++) begin
      now_present[h] = window_count > COUNT_WIDTH'(h);
      now_resid[h]   = '0;
      now_src[h]     = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (order[h] == SLOT_WIDTH'(s)) begin
          now_resid[h] = slot_resid[s];
          now_src[h]   = slot_src[s];
        end
      end
      now_last[h] = (now_resid[h] & ~res_head_served[h]) == '0;
    end
  end

  // OMs still held by an older head of the same source port are not eligible
  always_comb begin
    for (int h = 0; h < W; h++) begin
      now_elig[h] = now_resid[h];
      for (int g = 0; g < h; g++) begin
        if (now_present[g] && now_src[g] == now_src[h]) begin
          now_elig[h] = now_elig[h] & ~now_resid[g];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      uc_avail        <= '0;
      head_valid      <= '0;
      head_elig       <= '0;
      heads_presented <= '0;
    end else if (snapshot_load) begin
      for (int k = 0; k < NUM_OM; k++) begin
        uc_avail[k] <= (uc_count[k] > UC_COUNT_WIDTH'(7)) ? 3'd7 : uc_count[k][2:0];
      end
      for (int h = 0; h < W; h++) begin
        head_valid[h] <= now_present[h];
        head_elig[h]  <= now_present[h] ? now_elig[h] : 8'd0;
      end
      heads_presented <= (window_count > COUNT_WIDTH'(W)) ? 4'(W) : 4'(window_count);
    end
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      copy_last <= '0;
    end else if (beat_copy) begin
      copy_last <= now_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_copy) begin
      for (int h = 0; h < W; h++) begin
        copy_slot[h] <= order[h];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat outputs
  // --------------------------------------------------------------------------
  logic                  beat_multicast;
  logic [2:0]            beat_head;
  logic [SLOT_WIDTH-1:0] beat_slot;
  logic                  beat_head_last;
  logic [7:0]            beat_slot_ring;
  logic [63:0]           beat_slot_bitmap;

  assign beat_multicast = schedule_beat & res_up_used[beat_uplink] & res_up_mcast[beat_uplink];
  assign beat_head      = res_up_head[beat_uplink];

  // Beat 0 is loaded in the cycle that fills the beat buffer, so it reads the window itself
  always_comb begin
    beat_slot      = '0;
    beat_head_last = 1'b0;
    for (int h = 0; h < W; h++) begin
      if (beat_head == 3'(h)) begin
        beat_slot      = beat_copy ? order[h] : copy_slot[h];
        beat_head_last = beat_copy ? now_last[h] : copy_last[h];
      end
    end
  end

  always_comb begin
    beat_slot_ring   = '0;
    beat_slot_bitmap = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (beat_slot == SLOT_WIDTH'(s)) begin
        beat_slot_ring   = slot_ring[s];
        beat_slot_bitmap = slot_bitmap[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_ring    <= '0;
      beat_last    <= 1'b0;
      beat_discard <= 1'b0;
      beat_bitmap  <= '0;
    end else begin
      beat_ring    <= beat_multicast ? beat_slot_ring : (discard_issue ? discard_ring[discard_head] : 8'd0);
      beat_last    <= beat_multicast & beat_head_last;
      beat_discard <= discard_issue;
      beat_bitmap  <= beat_multicast ? beat_slot_bitmap : 64'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Liveness
  // --------------------------------------------------------------------------
  // Every cell older than fetch_ptr is in the window, waits for its discard
  // grant or has retired, so the oldest live cell is the older of the window
  // head and the discard-queue head, or fetch_ptr itself. The candidates are
  // registered first, and the estimate that lags by two cycles can only be
  // older than the true one, which keeps desc_ready safe.
  logic [7:0] window_oldest;
  logic [7:0] window_oldest_q;
  logic [7:0] discard_oldest_q;
  logic [7:0] fetch_ptr_q;
  logic       window_busy_q;
  logic       discard_busy_q;
  logic [7:0] oldest;
  logic [7:0] oldest_q;
  logic [7:0] live_count;

  always_comb begin
    window_oldest = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (order[0] == SLOT_WIDTH'(s)) begin
        window_oldest = slot_ring[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      window_busy_q  <= 1'b0;
      discard_busy_q <= 1'b0;
      fetch_ptr_q    <= '0;
    end else begin
      window_busy_q  <= window_count != '0;
      discard_busy_q <= discard_count != '0;
      fetch_ptr_q    <= fetch_ptr;
    end
  end

  always_ff @(posedge clk) begin
    window_oldest_q  <= window_oldest;
    discard_oldest_q <= discard_ring[discard_head];
  end

  always_comb begin
    oldest = fetch_ptr_q;
    if (window_busy_q) begin
      oldest = window_oldest_q;
    end
    if (discard_busy_q) begin
      if (!window_busy_q || 8'(fetch_ptr_q - discard_oldest_q) > 8'(fetch_ptr_q - window_oldest_q)) begin
        oldest = discard_oldest_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      oldest_q <= '0;
    end else begin
      oldest_q <= oldest;
    end
  end

  assign live_count = alloc_ptr + 8'(in_multicast) - oldest_q;

  // --------------------------------------------------------------------------
  // Descriptor ready
  // --------------------------------------------------------------------------
  // Two more descriptors can arrive before a low desc_ready takes effect
  always_ff @(posedge clk) begin
    if (core_rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= slot_run
                  & (32'(buffer_count_next) <= BUFFER_DEPTH - 2)
                  & (32'(live_count) < LIVE_LIMIT)
                  & ~uc_full;
    end
  end

endmodule
