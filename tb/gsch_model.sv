// ============================================================================
// gsch_model.sv : reference model and scoreboard of Gauley-SCH
// ============================================================================
package gsch_model_pkg;

  // ==========================================================================
  // Sizes and margins
  // ==========================================================================
  localparam int NUM_IM       = 8;
  localparam int NUM_CM       = 8;
  localparam int NUM_OM       = 8;
  localparam int NUM_LINKS    = 64;
  localparam int NUM_GROUPS   = 256;
  localparam int RING_SIZE    = 256;
  localparam int LIMIT_RESET  = 8;
  localparam int UC_COUNT_MAX = 1023;
  localparam int UC_SLOT_MAX  = 4;

  // A descriptor accepted at edge t is in every snapshot at t + 6 or later
  localparam int DESC_SURE    = 6;

  // Live ring entries that close desc_ready, and the commit cycle of a slot
  localparam int LIVE_LIMIT   = 248;
  localparam int COMMIT_CYCLE = 13;

  // Returns and register writes this close to a snapshot may land either side
  localparam int RETURN_SURE  = 4;
  localparam int REG_SURE     = 4;
  localparam int TABLE_DELAY  = 2;

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int     error_count = 0;
  bit     keep_going  = 1'b0;
  longint now_cycle   = 0;
  string  run_name    = "none";

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", now_cycle, message);
    end
    if (!keep_going) begin
      $display("RUN %s: failed at cycle %0d", run_name, now_cycle);
      $display("BENCH FAIL");
      $error("%s", message);
    end
  endfunction

  function automatic bit [7:0] om_fanout(bit [63:0] bitmap);
    bit [7:0] fanout;
    for (int k = 0; k < NUM_OM; k++) begin
      fanout[k] = |bitmap[8*k +: 8];
    end
    return fanout;
  endfunction

  function automatic int popcount8(bit [7:0] value);
    int total = 0;
    for (int b = 0; b < 8; b++) begin
      total += int'(value[b]);
    end
    return total;
  endfunction

  // ==========================================================================
  // Random source (xorshift64*, independent of $urandom)
  // ==========================================================================
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(real probability);
      return (real'(next()) / 4294967296.0) < probability;
    endfunction
  endclass

  // ==========================================================================
  // Cells
  // ==========================================================================
  class uc_cell;
    int     id;
    int     im;
    int     source;
    int     dest;
    longint accept_cycle;
    longint grant_snap = -1;
  endclass

  class mc_cell;
    int       id;
    int       im;
    int       seq;
    int       ring;
    int       source;
    int       group;
    longint   accept_cycle;
    bit       retired      = 1'b0;
    bit       discarded    = 1'b0;
    bit [7:0] served       = 8'd0;
    int       grants       = 0;
    longint   first_snap   = -1;
    int       first_uplink = -1;
    longint   retire_cycle = -1;
    bit       resolved     = 1'b0;
    int       pair_lookup[$];
    int       pair_prefetch[$];
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================
  class gsch_model;

    int window = 4;

    // Unicast queues per IM and OM, oldest first
    uc_cell uc_queue[NUM_IM][NUM_OM][$];
    int     uc_next_id = 0;
    longint uc_grant_snap[int];
    int     uc_last_seq[NUM_IM*8][64];
    int     uc_max_backlog = 0;
    longint uc_last_grant[NUM_IM][NUM_OM];
    longint last_snap = 0;

    // Multicast ring per IM, oldest first, live entries only
    mc_cell mc_live[NUM_IM][$];
    int     mc_next_seq[NUM_IM];
    int     mc_next_id = 0;
    int     mc_max_live = 0;
    int     mc_last_seq[NUM_IM*8][NUM_OM];
    mc_cell mc_by_id[int];

    // Group table versions
    bit [63:0] version_bitmap[NUM_GROUPS][$];
    longint    version_cycle[NUM_GROUPS][$];
    bit        staged_valid = 1'b0;
    int        staged_group = 0;
    bit [31:0] staged_low   = 32'd0;

    // Register history
    int     limit_value[NUM_LINKS][$];
    longint limit_cycle[NUM_LINKS][$];
    bit     start_value[$];
    longint start_cycle[$];
    bit     start_now = 1'b0;
    bit     seq_err   = 1'b0;

    // Credits
    int     count[NUM_LINKS];
    longint return_pending[NUM_LINKS][$];
    bit     credit_err[NUM_LINKS];
    int     returns_ignored = 0;
    int     max_count = 0;

    // Statistics since reset
    longint uc_grants     = 0;
    longint mc_grants     = 0;
    longint mc_copies     = 0;
    longint discards      = 0;
    longint slots_checked = 0;
    longint partial_cells = 0;
    longint uc_exact_slots = 0;

    // Heads window figure
    bit     heads_enable = 1'b0;
    longint heads_from   = 0;
    longint heads_to     = 0;
    longint heads_sum    = 0;
    longint heads_slots  = 0;

    // Cells lost to resets
    longint lost_cells = 0;

    // Round-robin pointers, known from reset until a slot cannot be predicted
    bit     pointers_known   = 1'b1;
    int     grant_pointer[NUM_IM][NUM_CM];
    int     accept_pointer[NUM_IM][NUM_OM + 8];
    int     link_pointer[NUM_LINKS];
    longint predicted_slots  = 0;
    longint predicted_offers = 0;
    longint predicted_cells  = 0;

    function new();
      for (int p = 0; p < NUM_IM*8; p++) begin
        for (int d = 0; d < 64; d++) begin
          uc_last_seq[p][d] = -1;
        end
      end
      reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    function void reset(longint cycle);
      for (int i = 0; i < NUM_IM; i++) begin
        for (int k = 0; k < NUM_OM; k++) begin
          lost_cells += uc_queue[i][k].size();
          uc_queue[i][k].delete();
        end
        foreach (mc_live[i][n]) begin
          if (!mc_live[i][n].retired) begin
            lost_cells++;
          end
        end
        mc_live[i].delete();
        mc_next_seq[i] = 0;
      end
      for (int p = 0; p < NUM_IM*8; p++) begin
        for (int k = 0; k < NUM_OM; k++) begin
          mc_last_seq[p][k] = -1;
        end
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        limit_value[l].delete();
        limit_cycle[l].delete();
        limit_value[l].push_back(LIMIT_RESET);
        limit_cycle[l].push_back(cycle);
        count[l] = 0;
        return_pending[l].delete();
        credit_err[l] = 1'b0;
      end
      start_value.delete();
      start_cycle.delete();
      start_value.push_back(1'b0);
      start_cycle.push_back(cycle);
      for (int i = 0; i < NUM_IM; i++) begin
        for (int m = 0; m < NUM_CM; m++) begin
          grant_pointer[i][m] = 0;
        end
        for (int r = 0; r < NUM_OM + 8; r++) begin
          accept_pointer[i][r] = 0;
        end
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        link_pointer[l] = 0;
      end
      pointers_known = 1'b1;
      start_now     = 1'b0;
      seq_err       = 1'b0;
      staged_valid  = 1'b0;
      uc_grants     = 0;
      mc_grants     = 0;
      mc_copies     = 0;
      discards      = 0;
      slots_checked = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------
    function int accept(int im, bit [15:0] data, longint cycle);
      if (!data[15]) begin
        uc_cell record = new();
        int     om   = int'(data[5:3]);
        record.id           = uc_next_id++;
        record.im           = im;
        record.source       = int'(data[14:12]);
        record.dest         = int'(data[5:0]);
        record.accept_cycle = cycle;
        uc_queue[im][om].push_back(record);
        if (uc_queue[im][om].size() > uc_max_backlog) begin
          uc_max_backlog = uc_queue[im][om].size();
        end
        if (uc_queue[im][om].size() > UC_COUNT_MAX) begin
          report_error($sformatf("IM %0d OM %0d holds %0d unicast cells, more than the count can hold (section 4.2)",
                                 im, om, uc_queue[im][om].size()));
        end
        return record.id;
      end else begin
        mc_cell record = new();
        drop_retired(im);
        record.id           = mc_next_id++;
        record.im           = im;
        record.seq          = mc_next_seq[im]++;
        record.ring         = record.seq % RING_SIZE;
        record.source       = int'(data[14:12]);
        record.group        = int'(data[7:0]);
        record.accept_cycle = cycle;
        if (mc_live[im].size() >= RING_SIZE) begin
          report_error($sformatf("IM %0d accepted multicast descriptor %0d with %0d live entries, ring index %0d reused (section 6.2)",
                                 im, record.seq, mc_live[im].size(), record.ring));
        end
        mc_live[im].push_back(record);
        mc_by_id[record.id] = record;
        if (mc_live[im].size() > mc_max_live) begin
          mc_max_live = mc_live[im].size();
        end
        return record.id;
      end
    endfunction

    function void drop_retired(int im);
      while (mc_live[im].size() > 0 && mc_live[im][0].retired) begin
        void'(mc_live[im].pop_front());
      end
    endfunction

    function int uc_backlog();
      int total = 0;
      for (int i = 0; i < NUM_IM; i++) begin
        for (int k = 0; k < NUM_OM; k++) begin
          total += uc_queue[i][k].size();
        end
      end
      return total;
    endfunction

    function int mc_backlog();
      int total = 0;
      for (int i = 0; i < NUM_IM; i++) begin
        foreach (mc_live[i][n]) begin
          if (!mc_live[i][n].retired) begin
            total++;
          end
        end
      end
      return total;
    endfunction

    function int live_entries(int im);
      drop_retired(im);
      return mc_live[im].size();
    endfunction

    // First cycle in which a retired cell no longer counts as live, -1 while it
    // is not retired
    function longint retired_from(mc_cell record);
      if (!record.retired) begin
        return -1;
      end
      return record.discarded ? record.retire_cycle : record.retire_cycle + COMMIT_CYCLE;
    endfunction

    // Cells of an IM accepted at least age cycles before a snapshot and not yet retired
    function int waiting_cells(int im, longint snap, int age);
      int total = 0;
      foreach (mc_live[im][n]) begin
        if (!mc_live[im][n].retired && mc_live[im][n].accept_cycle <= snap - age) begin
          total++;
        end
      end
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // Group table
    // ------------------------------------------------------------------------
    function int version_at(int group, longint cycle);
      int found = -1;
      foreach (version_cycle[group][v]) begin
        if (version_cycle[group][v] <= cycle) begin
          found = v;
        end
      end
      return found;
    endfunction

    function void table_write(int group, bit [63:0] bitmap, longint cycle);
      version_bitmap[group].push_back(bitmap);
      version_cycle[group].push_back(cycle);
    endfunction

    function string describe(mc_cell record);
      string text = $sformatf("accepted %0d, first snapshot %0d, entries", record.accept_cycle, record.first_snap);
      foreach (version_cycle[record.group][v]) begin
        text = {text, $sformatf(" %016h@%0d", version_bitmap[record.group][v], version_cycle[record.group][v])};
      end
      return text;
    endfunction

    function bit [7:0] pair_fanout(int group, int lookup, int prefetch);
      return om_fanout(version_bitmap[group][lookup]) & om_fanout(version_bitmap[group][prefetch]);
    endfunction

    // Candidate (lookup, prefetch) versions between acceptance and the given cycle
    function void build_pairs(mc_cell record, longint upto, ref int lookups[$], ref int prefetches[$]);
      int first;
      int last;
      lookups.delete();
      prefetches.delete();
      if (version_cycle[record.group].size() == 0) begin
        report_error($sformatf("IM %0d cell %0d uses group %0d, which was never written", record.im, record.seq, record.group));
        return;
      end
      first = version_at(record.group, record.accept_cycle - 2);
      if (first < 0) begin
        first = 0;
      end
      last = version_at(record.group, upto + 2);
      if (last < first) begin
        last = first;
      end
      for (int l = first; l <= last; l++) begin
        for (int p = l; p <= last; p++) begin
          lookups.push_back(l);
          prefetches.push_back(p);
        end
      end
    endfunction

    function void resolve(mc_cell record, longint upto);
      if (!record.resolved) begin
        build_pairs(record, upto, record.pair_lookup, record.pair_prefetch);
        record.resolved = 1'b1;
      end
    endfunction

    // OMs that the cell holds in its residual fanout under every candidate
    function bit [7:0] surely_held(mc_cell record, longint snap);
      int       lookups[$];
      int       prefetches[$];
      bit [7:0] held = 8'hFF;
      if (record.resolved) begin
        foreach (record.pair_lookup[n]) begin
          held &= pair_fanout(record.group, record.pair_lookup[n], record.pair_prefetch[n]);
        end
      end else begin
        build_pairs(record, snap, lookups, prefetches);
        foreach (lookups[n]) begin
          held &= pair_fanout(record.group, lookups[n], prefetches[n]);
        end
        if (lookups.size() == 0) begin
          held = 8'd0;
        end
      end
      return held & ~record.served;
    endfunction

    // ------------------------------------------------------------------------
    // Register writes, returning the expected ERROR response
    // ------------------------------------------------------------------------
    function bit register_write(int address, bit [31:0] data, longint cycle);
      if (address == 'h004) begin
        start_now = data[0];
        start_value.push_back(data[0]);
        start_cycle.push_back(cycle);
        if (!data[0]) begin
          for (int l = 0; l < NUM_LINKS; l++) begin
            return_pending[l].delete();
            count[l] = 0;
          end
        end
      end else if (address == 'h008) begin
        if (data[1]) begin
          seq_err = 1'b0;
        end
      end else if (address >= 'h100 && address <= 'h13C) begin
        for (int b = 0; b < 4; b++) begin
          int link = (address - 'h100) + b;
          limit_value[link].push_back(int'(data[8*b +: 6]));
          limit_cycle[link].push_back(cycle);
        end
      end else if (address >= 'h200 && address <= 'h204) begin
        for (int b = 0; b < 32; b++) begin
          if (data[b]) begin
            settle(cycle);
            credit_err[32*((address - 'h200) / 4) + b] = 1'b0;
          end
        end
      end else if (address >= 'h800 && address <= 'hFFF) begin
        int group = (address - 'h800) / 8;
        if (address[2] == 1'b0) begin
          staged_valid = 1'b1;
          staged_group = group;
          staged_low   = data;
        end else if (staged_valid && staged_group == group) begin
          table_write(group, {data, staged_low}, cycle + TABLE_DELAY);
          staged_valid = 1'b0;
        end else begin
          seq_err = 1'b1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int limit_now(int link);
      return limit_value[link][limit_value[link].size() - 1];
    endfunction

    // Highest limit that a snapshot can have seen
    function int limit_high(int link, longint snap);
      int high = 0;
      int base = 0;
      foreach (limit_cycle[link][n]) begin
        if (limit_cycle[link][n] <= snap - REG_SURE) begin
          base = n;
        end
      end
      high = limit_value[link][base];
      foreach (limit_cycle[link][n]) begin
        if (n > base && limit_cycle[link][n] <= snap + REG_SURE) begin
          if (limit_value[link][n] > high) begin
            high = limit_value[link][n];
          end
        end
      end
      return high;
    endfunction

    function bit start_possible(longint snap);
      bit possible = 1'b0;
      int base     = 0;
      foreach (start_cycle[n]) begin
        if (start_cycle[n] <= snap - REG_SURE) begin
          base = n;
        end
      end
      possible = start_value[base];
      foreach (start_cycle[n]) begin
        if (n > base && start_cycle[n] <= snap + REG_SURE) begin
          possible |= start_value[n];
        end
      end
      return possible;
    endfunction

    function int limit_at(int link, longint cycle);
      int value = LIMIT_RESET;
      foreach (limit_cycle[link][n]) begin
        if (limit_cycle[link][n] <= cycle) begin
          value = limit_value[link][n];
        end
      end
      return value;
    endfunction

    function bit start_at(longint cycle);
      bit value = 1'b0;
      foreach (start_cycle[n]) begin
        if (start_cycle[n] <= cycle) begin
          value = start_value[n];
        end
      end
      return value;
    endfunction

    // No LIMIT or CTRL write lands close enough to the snapshot to be in doubt
    function bit registers_quiet(longint snap);
      foreach (start_cycle[n]) begin
        if (start_cycle[n] > snap - REG_SURE && start_cycle[n] <= snap + REG_SURE) begin
          return 1'b0;
        end
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        foreach (limit_cycle[l][n]) begin
          if (limit_cycle[l][n] > snap - REG_SURE && limit_cycle[l][n] <= snap + REG_SURE) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Round-robin matching of a unicast-only slot (Gauley-SCH interface, 5.4 and 5.5)
    // ------------------------------------------------------------------------
    function int rr_pick(bit [15:0] candidates, int pointer, int size);
      for (int n = pointer; n < size; n++) begin
        if (candidates[n]) begin
          return n;
        end
      end
      for (int n = 0; n < size; n++) begin
        if (candidates[n]) begin
          return n;
        end
      end
      return -1;
    endfunction

    // uplink_om[i][m] is the OM of the cell on uplink (i, m), link_owner[l] the IM on link l
    function void predict_unicast(int cells_in[NUM_IM][NUM_OM], bit avail_in[NUM_LINKS],
                                  ref int uplink_om[NUM_IM][NUM_CM], ref int link_owner[NUM_LINKS]);
      int requesters = NUM_OM + window;
      int cells[NUM_IM][NUM_OM];
      bit avail[NUM_LINKS];
      bit busy[NUM_IM][NUM_CM];
      bit sent[NUM_IM][NUM_CM];
      bit blocked[NUM_IM][NUM_CM];
      int uplink_grant[NUM_IM][NUM_CM];
      int accepted[NUM_IM][NUM_OM];
      int first_queue[NUM_IM][NUM_CM];
      int first_im[NUM_LINKS];
      bit [7:0] offer_links[NUM_IM][NUM_CM];

      cells = cells_in;
      avail = avail_in;
      for (int i = 0; i < NUM_IM; i++) begin
        for (int m = 0; m < NUM_CM; m++) begin
          busy[i][m]        = 1'b0;
          blocked[i][m]     = 1'b0;
          uplink_om[i][m]   = -1;
          first_queue[i][m] = -1;
          offer_links[i][m] = 8'd0;
        end
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        link_owner[l] = -1;
        first_im[l]   = -1;
      end

      // Three rounds
      for (int round = 1; round <= 3; round++) begin
        for (int i = 0; i < NUM_IM; i++) begin
          for (int m = 0; m < NUM_CM; m++) begin
            bit [15:0] asked = '0;
            sent[i][m] = 1'b0;
            for (int k = 0; k < NUM_OM; k++) begin
              asked[k] = !busy[i][m] && cells[i][k] > 0 && avail[8*m + k];
            end
            uplink_grant[i][m] = rr_pick(asked, grant_pointer[i][m], requesters);
          end
          for (int k = 0; k < NUM_OM; k++) begin
            bit [15:0] offered = '0;
            for (int m = 0; m < NUM_CM; m++) begin
              offered[m] = (uplink_grant[i][m] == k);
            end
            accepted[i][k] = rr_pick(offered, accept_pointer[i][k], NUM_CM);
          end
        end
        for (int m = 0; m < NUM_CM; m++) begin
          for (int k = 0; k < NUM_OM; k++) begin
            int        l      = 8*m + k;
            bit [15:0] asking = '0;
            int        winner;
            for (int i = 0; i < NUM_IM; i++) begin
              if (accepted[i][k] == m) begin
                asking[i]  = 1'b1;
                sent[i][m] = 1'b1;
              end
            end
            winner = rr_pick(asking, link_pointer[l], NUM_IM);
            if (winner >= 0) begin
              avail[l]               = 1'b0;
              busy[winner][m]        = 1'b1;
              cells[winner][k]--;
              uplink_om[winner][m]   = k;
              link_owner[l]          = winner;
              if (round == 1) begin
                first_queue[winner][m] = k;
                first_im[l]            = winner;
              end
            end
          end
        end
        if (round == 3) begin
          for (int i = 0; i < NUM_IM; i++) begin
            for (int m = 0; m < NUM_CM; m++) begin
              blocked[i][m] = sent[i][m] && !busy[i][m];
            end
          end
        end
      end

      // Offer round
      for (int m = 0; m < NUM_CM; m++) begin
        for (int k = 0; k < NUM_OM; k++) begin
          bit [15:0] waiting = '0;
          int        target;
          for (int i = 0; i < NUM_IM; i++) begin
            waiting[i] = blocked[i][m];
          end
          target = avail[8*m + k] ? rr_pick(waiting, link_pointer[8*m + k], NUM_IM) : -1;
          if (target >= 0) begin
            offer_links[target][m][k] = 1'b1;
          end
        end
      end
      for (int i = 0; i < NUM_IM; i++) begin
        bit [15:0] taken = '0;
        for (int m = 0; m < NUM_CM; m++) begin
          if (!busy[i][m] && offer_links[i][m] != 8'd0) begin
            bit [15:0] candidates = '0;
            int        choice;
            for (int k = 0; k < NUM_OM; k++) begin
              candidates[k] = offer_links[i][m][k] && cells[i][k] > 0;
            end
            choice = rr_pick(candidates, grant_pointer[i][m], requesters);
            if (choice >= 0 && !taken[choice]) begin
              taken[choice]          = 1'b1;
              uplink_om[i][m]        = choice;
              link_owner[8*m + choice] = i;
              predicted_offers++;
            end
          end
        end
      end

      // Pointers move for round-1 matches only
      for (int i = 0; i < NUM_IM; i++) begin
        for (int m = 0; m < NUM_CM; m++) begin
          if (first_queue[i][m] >= 0) begin
            grant_pointer[i][m]                 = (first_queue[i][m] + 1) % requesters;
            accept_pointer[i][first_queue[i][m]] = (m + 1) % NUM_CM;
          end
        end
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (first_im[l] >= 0) begin
          link_pointer[l] = (first_im[l] + 1) % NUM_IM;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------
    function void credit_return(int link, longint cycle);
      if (!start_now) begin
        returns_ignored++;
        return;
      end
      return_pending[link].push_back(cycle);
    endfunction

    // Apply every return up to the given cycle
    function void apply_returns(int link, longint upto);
      while (return_pending[link].size() > 0 && return_pending[link][0] <= upto) begin
        void'(return_pending[link].pop_front());
        if (count[link] == 0) begin
          credit_err[link] = 1'b1;
        end else begin
          count[link]--;
        end
      end
    endfunction

    function void settle(longint upto);
      for (int l = 0; l < NUM_LINKS; l++) begin
        apply_returns(l, upto);
      end
    endfunction

    function int returns_between(int link, longint from, longint upto);
      int total = 0;
      foreach (return_pending[link][n]) begin
        if (return_pending[link][n] > from && return_pending[link][n] <= upto) begin
          total++;
        end
      end
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // Schedule of one slot
    //   grant[i][j]  beat j of IM i, select[m][k] beat k of CM m,
    //   mask[k][m]   beat m of OM k
    // ------------------------------------------------------------------------
    function void check_slot(longint snap, bit grant_valid[NUM_IM][8], bit [15:0] grant[NUM_IM][8],
                             bit [3:0] select[NUM_CM][NUM_OM], bit [7:0] mask[NUM_OM][NUM_CM]);
      bit       link_used[NUM_LINKS];
      int       uc_won[NUM_IM][NUM_OM];
      mc_cell   head_cell[NUM_IM][8];
      bit [7:0] head_links[NUM_IM][8];
      bit       start_seen;
      bit       exact = 1'b1;

      slots_checked++;
      last_snap = snap;
      start_seen = start_possible(snap);
      heads_figure(snap);

      // Selects, grants and copy masks
      for (int m = 0; m < NUM_CM; m++) begin
        for (int k = 0; k < NUM_OM; k++) begin
          int link = 8*m + k;
          link_used[link] = select[m][k][3];
          if (!select[m][k][3]) begin
            if (select[m][k][2:0] != 3'd0) begin
              report_error($sformatf("slot %0d: select of link (%0d,%0d) not valid but names IM %0d", snap, m, k, select[m][k][2:0]));
            end
            if (mask[k][m] != 8'd0) begin
              report_error($sformatf("slot %0d: copy mask %02h on unused link (%0d,%0d) (section 11.3)", snap, mask[k][m], m, k));
            end
          end else begin
            int i = int'(select[m][k][2:0]);
            if (!grant_valid[i][m]) begin
              report_error($sformatf("slot %0d: link (%0d,%0d) selects IM %0d, which has no grant on uplink %0d", snap, m, k, i, m));
            end else if (!grant[i][m][15]) begin
              if (int'(grant[i][m][11:9]) != k) begin
                report_error($sformatf("slot %0d: link (%0d,%0d) selects IM %0d, whose unicast grant is for OM %0d", snap, m, k, i, grant[i][m][11:9]));
              end
              if (mask[k][m] != 8'd0) begin
                report_error($sformatf("slot %0d: copy mask %02h for unicast cell on link (%0d,%0d) (section 11.3)", snap, mask[k][m], m, k));
              end
            end else if (mask[k][m] == 8'd0) begin
              report_error($sformatf("slot %0d: multicast copy on link (%0d,%0d) with zero copy mask", snap, m, k));
            end
          end
        end
      end

      for (int i = 0; i < NUM_IM; i++) begin
        for (int k = 0; k < NUM_OM; k++) begin
          uc_won[i][k] = 0;
        end
        for (int m = 0; m < 8; m++) begin
          head_cell[i][m]  = null;
          head_links[i][m] = 8'd0;
          if (grant_valid[i][m]) begin
            bit [15:0] g = grant[i][m];
            if (int'(g[14:12]) != m) begin
              report_error($sformatf("slot %0d: IM %0d beat %0d carries a grant for uplink %0d (section 11.1)", snap, i, m, g[14:12]));
            end
            if (g[1:0] != 2'd0) begin
              report_error($sformatf("slot %0d: IM %0d grant %04h has reserved bits set", snap, i, g));
            end
            if (!g[15]) begin
              int k = int'(g[11:9]);
              if (g[8:2] != 7'd0) begin
                report_error($sformatf("slot %0d: IM %0d unicast grant %04h has non-zero bits 8:2", snap, i, g));
              end
              if (select[m][k] != {1'b1, 3'(i)}) begin
                report_error($sformatf("slot %0d: IM %0d unicast grant on uplink %0d to OM %0d but link (%0d,%0d) selects %h",
                                       snap, i, m, k, m, k, select[m][k]));
              end
              uc_won[i][k]++;
            end else begin
              if (g[2]) begin
                report_error($sformatf("slot %0d: IM %0d discard flag in schedule beat %0d (section 11.1)", snap, i, m));
              end
              for (int k = 0; k < NUM_OM; k++) begin
                if (select[m][k] == {1'b1, 3'(i)}) begin
                  head_links[i][m][k] = 1'b1;
                end
              end
              if (head_links[i][m] == 8'd0) begin
                report_error($sformatf("slot %0d: IM %0d multicast grant on uplink %0d reaches no link", snap, i, m));
              end
            end
          end
        end
      end

      // Link availability at the snapshot
      for (int l = 0; l < NUM_LINKS; l++) begin
        apply_returns(l, snap - RETURN_SURE);
        if (link_used[l]) begin
          int low_count = count[l] - returns_between(l, snap - RETURN_SURE, snap);
          int high      = limit_high(l, snap);
          if (!start_seen) begin
            report_error($sformatf("slot %0d: link (%0d,%0d) used while START is 0 (section 5.1)", snap, l / 8, l % 8));
          end
          if (low_count >= high) begin
            report_error($sformatf("slot %0d: link (%0d,%0d) used with %0d outstanding and limit %0d (section 7)",
                                   snap, l / 8, l % 8, low_count, high));
          end
        end
        if (returns_between(l, snap - RETURN_SURE, snap) != 0) begin
          exact = 1'b0;
        end
      end

      // Unicast counts
      for (int i = 0; i < NUM_IM; i++) begin
        for (int k = 0; k < NUM_OM; k++) begin
          int possible = 0;
          int sure     = 0;
          foreach (uc_queue[i][k][n]) begin
            if (uc_queue[i][k][n].accept_cycle <= snap) begin
              possible++;
            end
            if (uc_queue[i][k][n].accept_cycle <= snap - DESC_SURE) begin
              sure++;
            end
          end
          if (possible != sure) begin
            exact = 1'b0;
          end
          if (uc_won[i][k] > possible) begin
            report_error($sformatf("slot %0d: IM %0d OM %0d queue granted %0d cells with at most %0d counted (queue overdrawn)",
                                   snap, i, k, uc_won[i][k], possible));
          end
          if (uc_won[i][k] > UC_SLOT_MAX) begin
            report_error($sformatf("slot %0d: IM %0d OM %0d queue granted %0d cells in one slot (section 5.2)", snap, i, k, uc_won[i][k]));
          end
        end
      end
      if (exact) begin
        uc_exact_slots++;
      end
      check_match(snap, grant_valid, grant, select, exact);

      // Multicast heads, checked against the state at the snapshot
      for (int i = 0; i < NUM_IM; i++) begin
        for (int m = 0; m < 8; m++) begin
          if (grant_valid[i][m] && grant[i][m][15] && head_links[i][m] != 8'd0) begin
            head_cell[i][m] = check_head(snap, i, m, grant[i][m], head_links[i][m], mask);
            for (int other = 0; other < m; other++) begin
              if (head_cell[i][m] != null && head_cell[i][other] == head_cell[i][m]) begin
                report_error($sformatf("slot %0d: IM %0d head ring %0d holds uplinks %0d and %0d (section 5.3)",
                                       snap, i, head_cell[i][m].ring, other, m));
              end
            end
          end
        end
      end

      // Commit: unicast in ascending uplink order, then heads, then credits
      for (int i = 0; i < NUM_IM; i++) begin
        for (int m = 0; m < 8; m++) begin
          if (grant_valid[i][m] && !grant[i][m][15]) begin
            int k = int'(grant[i][m][11:9]);
            if (uc_queue[i][k].size() > 0) begin
              uc_cell record = uc_queue[i][k].pop_front();
              deliver_unicast(record, snap);
            end
            uc_last_grant[i][k] = snap;
            uc_grants++;
          end
        end
      end
      for (int m = 0; m < NUM_CM; m++) begin
        for (int i = 0; i < NUM_IM; i++) begin
          if (head_cell[i][m] != null) begin
            commit_head(head_cell[i][m], snap, head_links[i][m], grant[i][m][3]);
          end
          if (grant_valid[i][m] && grant[i][m][15]) begin
            mc_grants++;
          end
        end
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (link_used[l]) begin
          count[l]++;
          if (count[l] > max_count) begin
            max_count = count[l];
          end
        end
      end
    endfunction

    // Exact schedule of a unicast-only slot whose snapshot is known
    function void check_match(longint snap, bit grant_valid[NUM_IM][8], bit [15:0] grant[NUM_IM][8],
                              bit [3:0] select[NUM_CM][NUM_OM], bit counts_exact);
      int    cells[NUM_IM][NUM_OM];
      bit    avail[NUM_LINKS];
      int    uplink_om[NUM_IM][NUM_CM];
      int    link_owner[NUM_LINKS];
      bit    any_cell = 1'b0;
      bit    start    = start_at(snap);
      string seen     = "";
      string expected = "";
      bit    differ   = 1'b0;

      for (int i = 0; i < NUM_IM; i++) begin
        for (int k = 0; k < NUM_OM; k++) begin
          cells[i][k] = 0;
          foreach (uc_queue[i][k][n]) begin
            if (uc_queue[i][k][n].accept_cycle <= snap) begin
              cells[i][k]++;
            end
          end
          if (cells[i][k] > 0) begin
            any_cell = 1'b1;
          end
        end
      end

      // Nothing can be matched, so every pointer stays
      if (mc_backlog() == 0 && (!any_cell || !start_possible(snap))) begin
        return;
      end
      if (!pointers_known) begin
        return;
      end
      if (mc_backlog() != 0 || !counts_exact || !registers_quiet(snap)) begin
        pointers_known = 1'b0;
        return;
      end

      for (int l = 0; l < NUM_LINKS; l++) begin
        avail[l] = start && count[l] < limit_at(l, snap);
      end
      predict_unicast(cells, avail, uplink_om, link_owner);
      predicted_slots++;

      for (int i = 0; i < NUM_IM; i++) begin
        for (int m = 0; m < NUM_CM; m++) begin
          int om = -1;
          if (grant_valid[i][m]) begin
            om = grant[i][m][15] ? 8 : int'(grant[i][m][11:9]);
          end
          if (om != uplink_om[i][m]) begin
            differ = 1'b1;
          end
          if (uplink_om[i][m] >= 0) begin
            predicted_cells++;
          end
          seen     = {seen, (om < 0) ? " -" : $sformatf(" %0d", om)};
          expected = {expected, (uplink_om[i][m] < 0) ? " -" : $sformatf(" %0d", uplink_om[i][m])};
        end
        seen     = {seen, " |"};
        expected = {expected, " |"};
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        int owner = select[l / 8][l % 8][3] ? int'(select[l / 8][l % 8][2:0]) : -1;
        if (owner != link_owner[l]) begin
          differ = 1'b1;
        end
      end
      if (differ) begin
        string queues = "";
        string links  = "";
        for (int i = 0; i < NUM_IM; i++) begin
          for (int k = 0; k < NUM_OM; k++) begin
            queues = {queues, $sformatf("%0d", (cells[i][k] > 9) ? 9 : cells[i][k])};
          end
          queues = {queues, " "};
        end
        for (int l = 0; l < NUM_LINKS; l++) begin
          links = {links, avail[l] ? "1" : "0"};
          if (l % 8 == 7) begin
            links = {links, " "};
          end
        end
        report_error($sformatf("slot %0d: unicast match differs from the round-robin rule (section 5.5). OM per uplink, IM 0 to 7, seen%s expected%s queues %s links %s",
                               snap, seen, expected, queues, links));
      end
    endfunction

    function void deliver_unicast(uc_cell record, longint snap);
      int port = record.im*8 + record.source;
      record.grant_snap = snap;
      uc_grant_snap[record.id] = snap;
      if (uc_last_seq[port][record.dest] >= record.id) begin
        report_error($sformatf("slot %0d: unicast from port %0d to port %0d out of order", snap, port, record.dest));
      end
      uc_last_seq[port][record.dest] = record.id;
    endfunction

    function mc_cell find_cell(int im, int ring);
      mc_cell found = null;
      int     hits  = 0;
      drop_retired(im);
      foreach (mc_live[im][n]) begin
        if (!mc_live[im][n].retired && mc_live[im][n].ring == ring) begin
          found = mc_live[im][n];
          hits++;
        end
      end
      if (hits > 1) begin
        report_error($sformatf("IM %0d ring index %0d names %0d live cells (section 6.2)", im, ring, hits));
      end
      return found;
    endfunction

    function int rank_of(mc_cell record);
      int rank = 0;
      foreach (mc_live[record.im][n]) begin
        if (mc_live[record.im][n] == record) begin
          return rank;
        end
        if (!mc_live[record.im][n].retired) begin
          rank++;
        end
      end
      return rank;
    endfunction

    function mc_cell check_head(longint snap, int im, int uplink, bit [15:0] g, bit [7:0] links,
                                bit [7:0] mask[NUM_OM][NUM_CM]);
      mc_cell   record = find_cell(im, int'(g[11:4]));
      int       keep_lookup[$];
      int       keep_prefetch[$];
      bit [7:0] total;
      if (record == null) begin
        report_error($sformatf("slot %0d: IM %0d uplink %0d grants ring index %0d, which names no live cell", snap, im, uplink, g[11:4]));
        return null;
      end
      if (record.accept_cycle > snap + 1) begin
        report_error($sformatf("slot %0d: IM %0d ring %0d granted before its descriptor was accepted", snap, im, record.ring));
      end
      if (rank_of(record) >= window) begin
        report_error($sformatf("slot %0d: IM %0d ring %0d granted with %0d older cells waiting, beyond the head window of %0d (section 6.3)",
                               snap, im, record.ring, rank_of(record), window));
      end
      if ((record.served & links) != 8'd0) begin
        report_error($sformatf("slot %0d: IM %0d ring %0d gets a second copy for OMs %02h", snap, im, record.ring, record.served & links));
      end

      // Older heads of the same source port keep their OMs
      foreach (mc_live[im][n]) begin
        mc_cell older = mc_live[im][n];
        if (older == record) begin
          break;
        end
        if (!older.retired && older.source == record.source) begin
          bit [7:0] held = surely_held(older, snap);
          if ((held & links) != 8'd0) begin
            report_error($sformatf("slot %0d: IM %0d ring %0d takes OMs %02h held by older ring %0d of port %0d (section 5.3)",
                                   snap, im, record.ring, held & links, older.ring, record.source));
          end
        end
      end

      // Copy masks, fanout and last-copy flag against the candidate entries
      if (record.first_snap < 0) begin
        record.first_snap   = snap;
        record.first_uplink = uplink;
      end
      resolve(record, snap);
      total = record.served | links;
      foreach (record.pair_lookup[n]) begin
        int       lookup   = record.pair_lookup[n];
        int       prefetch = record.pair_prefetch[n];
        bit [7:0] fanout   = pair_fanout(record.group, lookup, prefetch);
        bit       fits     = 1'b1;
        for (int k = 0; k < NUM_OM; k++) begin
          if (links[k] && mask[k][uplink] != version_bitmap[record.group][prefetch][8*k +: 8]) begin
            fits = 1'b0;
          end
        end
        if ((total & ~fanout) != 8'd0) begin
          fits = 1'b0;
        end
        if (g[3] != (total == fanout)) begin
          fits = 1'b0;
        end
        if (fits) begin
          keep_lookup.push_back(lookup);
          keep_prefetch.push_back(prefetch);
        end
      end
      if (keep_lookup.size() == 0) begin
        string masks = "";
        for (int k = 0; k < NUM_OM; k++) begin
          masks = {masks, $sformatf(" %02h", links[k] ? mask[k][uplink] : 8'h00)};
        end
        report_error($sformatf("slot %0d: IM %0d ring %0d group %0d: OMs %02h (served before %02h) masks%s last %0d match no entry (section 6.4): %s",
                               snap, im, record.ring, record.group, links, record.served, masks, g[3], describe(record)));
      end else begin
        record.pair_lookup   = keep_lookup;
        record.pair_prefetch = keep_prefetch;
      end
      return record;
    endfunction

    function void commit_head(mc_cell record, longint snap, bit [7:0] links, bit last);
      int port = record.im*8 + record.source;
      for (int k = 0; k < NUM_OM; k++) begin
        if (links[k]) begin
          if (mc_last_seq[port][k] >= record.seq) begin
            report_error($sformatf("slot %0d: multicast from port %0d reaches OM %0d out of order (seq %0d after %0d)",
                                   snap, port, k, record.seq, mc_last_seq[port][k]));
          end
          mc_last_seq[port][k] = record.seq;
          mc_copies++;
        end
      end
      record.served |= links;
      record.grants++;
      if (last) begin
        if (record.grants > 1) begin
          partial_cells++;
        end
        record.retired      = 1'b1;
        record.retire_cycle = snap;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Discard grant (beats 8 to 15)
    // ------------------------------------------------------------------------
    function void discard(int im, int ring, longint cycle);
      mc_cell record = find_cell(im, ring);
      bit     fits = 1'b0;
      int     keep_lookup[$];
      int     keep_prefetch[$];
      discards++;
      if (record == null) begin
        report_error($sformatf("IM %0d discard grant for ring index %0d, which names no live cell", im, ring));
        return;
      end
      if (record.served != 8'd0) begin
        report_error($sformatf("IM %0d discard grant for ring %0d, which already sent copies to OMs %02h", im, ring, record.served));
      end
      if (rank_of(record) >= 2*window) begin
        report_error($sformatf("IM %0d discard of ring %0d with %0d older cells waiting", im, ring, rank_of(record)));
      end
      resolve(record, cycle);
      foreach (record.pair_lookup[n]) begin
        if (pair_fanout(record.group, record.pair_lookup[n], record.pair_prefetch[n]) == 8'd0) begin
          keep_lookup.push_back(record.pair_lookup[n]);
          keep_prefetch.push_back(record.pair_prefetch[n]);
        end
      end
      if (keep_lookup.size() == 0) begin
        report_error($sformatf("IM %0d discard of ring %0d group %0d at %0d, whose entries leave OMs in common (section 6.4): %s",
                               im, ring, record.group, cycle, describe(record)));
      end
      record.retired      = 1'b1;
      record.discarded    = 1'b1;
      record.retire_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Heads that an ideal window presents at a snapshot
    // ------------------------------------------------------------------------
    function void heads_figure(longint snap);
      if (!heads_enable || snap <= heads_from || snap > heads_to) begin
        return;
      end
      heads_slots++;
      for (int i = 0; i < NUM_IM; i++) begin
        int ready = 0;
        foreach (mc_live[i][n]) begin
          if (!mc_live[i][n].retired && mc_live[i][n].accept_cycle <= snap - DESC_SURE) begin
            ready++;
          end
        end
        heads_sum += (ready < window) ? ready : window;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Expected register contents at a quiet point
    // ------------------------------------------------------------------------
    function bit [31:0] register_read(int address);
      bit [31:0] value = 32'd0;
      if (address == 'h000) begin
        value = 32'h4753_0100 | 32'(window);
      end else if (address == 'h004) begin
        value[0] = start_now;
      end else if (address == 'h008) begin
        for (int l = 0; l < NUM_LINKS; l++) begin
          value[0] |= credit_err[l];
        end
        value[1] = seq_err;
        value[2] = start_now;
      end else if (address == 'h014) begin
        value = 32'(uc_grants);
      end else if (address == 'h018) begin
        value = 32'(mc_grants);
      end else if (address == 'h01C) begin
        value = 32'(discards);
      end else if (address >= 'h100 && address <= 'h13C) begin
        for (int b = 0; b < 4; b++) begin
          value[8*b +: 6] = 6'(limit_now((address - 'h100) + b));
        end
      end else if (address >= 'h200 && address <= 'h204) begin
        for (int b = 0; b < 32; b++) begin
          value[b] = credit_err[32*((address - 'h200) / 4) + b];
        end
      end else if (address >= 'h300 && address <= 'h33C) begin
        for (int b = 0; b < 4; b++) begin
          value[8*b +: 6] = 6'(count[(address - 'h300) + b]);
        end
      end
      return value;
    endfunction

  endclass

endpackage
