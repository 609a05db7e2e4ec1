// ============================================================================
// gauley_sch_tb.sv : self-checking top-level testbench of Gauley-SCH
// ============================================================================
module gauley_sch_tb;
  import gsch_model_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [7:0]   desc_valid    = '0;
  logic [127:0] desc_data     = '0;
  logic [7:0]   desc_ready;
  logic [7:0]   grant_valid;
  logic [127:0] grant_data;
  logic [7:0]   grant_first;
  logic [7:0]   xsel_first;
  logic [31:0]  xsel_data;
  logic [7:0]   cmask_first;
  logic [63:0]  cmask_data;
  logic [63:0]  credit_return = '0;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = '0;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [2:0]   ahb_hburst    = '0;
  logic [3:0]   ahb_hprot     = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata    = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  gauley_sch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .grant_first   (grant_first),
    .xsel_first    (xsel_first),
    .xsel_data     (xsel_data),
    .cmask_first   (cmask_first),
    .cmask_data    (cmask_data),
    .credit_return (credit_return),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock, run selection and shared state
  // ==========================================================================
  real          period_ns    = 1.25;
  string        test_name    = "workload";
  int           seed         = 1;
  gsch_model    model;
  random_source rng;

  longint cycle        = 0;
  longint stable_cycle = 0;
  longint watchdog_at  = 200000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  longint reset_fall_at = -1;
  longint reset_rise_at = -1;
  longint entry_cycle   = -1;
  longint exit_cycle    = -1;
  longint ready_rise    = -1;
  bit     in_reset      = 1'b0;
  bit     ready_fell    = 1'b0;
  bit     long_reset    = 1'b0;
  bit     await_first   = 1'b0;
  bit     entry_checks  = 1'b0;
  bit     strict_entry  = 1'b0;
  int     resets_done   = 0;

  // ==========================================================================
  // Slot phase
  // ==========================================================================
  bit     phase_known = 1'b0;
  longint phase_base  = 0;

  function automatic int phase_of(longint c);
    return int'((c - phase_base) & 64'd15);
  endfunction

  // Next snapshot cycle at or after the given cycle
  function automatic longint snapshot_after(longint c);
    longint s = c;
    while (phase_of(s) != 0) begin
      s++;
    end
    return s;
  endfunction

  // ==========================================================================
  // Live ring entries against desc_ready
  // ==========================================================================
  // The count at cycle x is taken LIVE_LAG cycles later, once every grant
  // that retires a cell by cycle x has been seen at the pins.
  localparam int LIVE_LAG = 16;

  mc_cell live_cells[NUM_IM][$];
  bit     ready_history[NUM_IM][32];
  longint live_from = 0;
  int     live_peak = 0;

  function automatic void track_live(longint c);
    longint x = c - LIVE_LAG;
    for (int i = 0; i < NUM_IM; i++) begin
      ready_history[i][c % 32] = desc_ready[i];
    end
    if (x < live_from) begin
      return;
    end
    for (int i = 0; i < NUM_IM; i++) begin
      int live;
      while (live_cells[i].size() > 0 && live_cells[i][0].retired && model.retired_from(live_cells[i][0]) <= x) begin
        void'(live_cells[i].pop_front());
      end
      live = live_cells[i].size();
      for (int n = live_cells[i].size() - 1; n >= 0 && live_cells[i][n].accept_cycle > x; n--) begin
        live--;
      end
      if (live > live_peak) begin
        live_peak = live;
      end
      if (live >= LIVE_LIMIT && ready_history[i][(x + 1) % 32]) begin
        report_error($sformatf("IM %0d desc_ready high at edge %0d with %0d live ring entries after edge %0d (section 6.2)",
                               i, x + 2, live, x));
      end
    end
  endfunction

  // ==========================================================================
  // Input-module models
  // ==========================================================================
  class desc_item;
    bit [15:0] data;
    longint    not_before   = 0;
    bit        directed     = 1'b0;
    int        id           = -1;
    longint    accept_cycle = -1;
  endclass

  desc_item pending[8][$];
  bit       exact_phase   = 1'b1;
  real      uc_load       = 0.0;
  real      mc_load       = 0.0;
  int       uc_pattern    = 0;
  int       mc_groups     = 0;
  int       pending_cap   = 64;
  longint   offered       = 0;
  bit       measuring     = 1'b0;
  longint   accepted      = 0;
  longint   ready_low_cycles[8];

  function automatic bit [15:0] uc_descriptor(int source, int dest);
    return {1'b0, 3'(source), 6'd0, 6'(dest)};
  endfunction

  function automatic bit [15:0] mc_descriptor(int source, int group);
    return {1'b1, 3'(source), 4'd0, 8'(group)};
  endfunction

  function automatic desc_item push_desc(int im, bit [15:0] data, longint not_before, bit directed);
    desc_item item = new();
    item.data       = data;
    item.not_before = not_before;
    item.directed   = directed;
    pending[im].push_back(item);
    return item;
  endfunction

  function automatic int pick_dest(int im, int port);
    int om;
    if (uc_pattern == 1) begin
      om = rng.chance(0.7) ? ((im + 3*rng.below(2)) % 8) : rng.below(8);
      return 8*om + rng.below(8);
    end else if (uc_pattern == 2) begin
      om = (im + rng.below(3)) % 8;
      return 8*om + rng.below(8);
    end
    return rng.below(64);
  endfunction

  // One slot of random traffic
  function automatic void generate_slot();
    for (int i = 0; i < NUM_IM; i++) begin
      for (int p = 0; p < 8; p++) begin
        if (pending[i].size() < pending_cap) begin
          if (uc_load > 0.0 && rng.chance(uc_load)) begin
            void'(push_desc(i, uc_descriptor(p, pick_dest(i, p)), 0, 1'b0));
            if (measuring) begin
              offered++;
            end
          end
          if (mc_load > 0.0 && rng.chance(mc_load)) begin
            void'(push_desc(i, mc_descriptor(p, rng.below(mc_groups)), 0, 1'b0));
          end
        end
      end
    end
  endfunction

  function automatic void drive_descriptors(longint c);
    bit [7:0]   valid = '0;
    bit [127:0] data;
    for (int i = 0; i < NUM_IM; i++) begin
      data[16*i +: 16] = 16'(rng.next());
      if (!desc_ready[i]) begin
        ready_low_cycles[i]++;
      end
      if (pending[i].size() > 0) begin
        desc_item item    = pending[i][0];
        bit       allowed = (c >= item.not_before);
        if (!item.directed && exact_phase) begin
          allowed = allowed && phase_known && phase_of(c + 1) >= 1 && phase_of(c + 1) <= 10;
        end
        if (allowed) begin
          valid[i]         = 1'b1;
          data[16*i +: 16] = item.data;
          if (desc_ready[i]) begin
            void'(pending[i].pop_front());
            item.accept_cycle = c + 1;
            item.id           = model.accept(i, item.data, c + 1);
            accepted++;
            if (item.data[15]) begin
              live_cells[i].push_back(model.mc_by_id[item.id]);
            end
          end
        end
      end
    end
    desc_valid = valid;
    desc_data  = data;
  endfunction

  // ==========================================================================
  // Output-module models and credit returns
  // ==========================================================================
  int     om_occupancy[NUM_LINKS];
  int     om_depth[NUM_LINKS];
  longint om_due[NUM_LINKS][$];
  bit     credit_hold[NUM_LINKS];
  longint force_return_at[NUM_LINKS];
  bit     return_at_commit[NUM_LINKS];
  int     return_min = 20;
  int     return_max = 60;
  int     om_max_occupancy = 0;
  longint commit_returns = 0;

  function automatic void om_receive(bit [3:0] select[NUM_CM][NUM_OM], longint c);
    for (int m = 0; m < NUM_CM; m++) begin
      for (int k = 0; k < NUM_OM; k++) begin
        int link = 8*m + k;
        if (select[m][k][3]) begin
          om_occupancy[link]++;
          if (om_occupancy[link] > om_max_occupancy) begin
            om_max_occupancy = om_occupancy[link];
          end
          if (om_occupancy[link] > om_depth[link]) begin
            report_error($sformatf("OM %0d queue of link (%0d,%0d) overflows: %0d cells, depth %0d",
                                   k, m, k, om_occupancy[link], om_depth[link]));
          end
          om_due[link].push_back(c + return_min + rng.below(return_max - return_min + 1));
        end
      end
    end
  endfunction

  function automatic void drive_credits(longint c);
    bit [63:0] returns = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (force_return_at[l] == c) begin
        returns[l] = 1'b1;
      end else if (return_at_commit[l] && phase_known && phase_of(c + 1) == 12 + int'((c >> 4) & 1) && om_occupancy[l] > 0 && om_due[l].size() > 0) begin
        returns[l] = 1'b1;
        void'(om_due[l].pop_front());
        om_occupancy[l]--;
        commit_returns++;
      end else if (!credit_hold[l] && om_due[l].size() > 0 && om_due[l][0] <= c + 1) begin
        bit allowed = 1'b1;
        if (exact_phase) begin
          allowed = phase_known && phase_of(c + 1) >= 1 && phase_of(c + 1) <= 8;
        end
        if (allowed) begin
          returns[l] = 1'b1;
          void'(om_due[l].pop_front());
          om_occupancy[l]--;
        end
      end
      if (returns[l]) begin
        model.credit_return(l, c + 1);
      end
    end
    credit_return = returns;
  endfunction

  function automatic int om_total();
    int total = 0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      total += om_occupancy[l];
    end
    return total;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  class ahb_request;
    bit        write;
    int        address;
    bit [31:0] wdata;
    bit [2:0]  size         = 3'd2;
    longint    not_before   = 0;
    bit        expect_error = 1'b0;
    bit        model_error  = 1'b1;
    bit        allow_wait   = 1'b0;
    bit        met_reset    = 1'b0;
    bit        done         = 1'b0;
    bit        error        = 1'b0;
    bit [31:0] rdata;
    longint    address_cycle = -1;
    longint    done_cycle    = -1;
    int        wait_cycles   = 0;
    bit        error_first   = 1'b0;
  endclass

  ahb_request ahb_queue[$];
  ahb_request deferred_writes[$];
  ahb_request ahb_current = null;
  int         ahb_extra_wait = 1;

  function automatic void ahb_complete(ahb_request r, longint c);
    bit expected = r.expect_error;
    r.done       = 1'b1;
    r.error      = ahb_hresp;
    r.rdata      = ahb_hrdata;
    r.done_cycle = c;
    if (r.size != 3'd2) begin
      expected = 1'b1;
    end else if (r.write && r.model_error) begin
      // A write held across the reset release lands after the model has been reset
      if (in_reset) begin
        deferred_writes.push_back(r);
      end else begin
        expected = model.register_write(r.address, r.wdata, c);
      end
    end
    if (r.error != expected) begin
      string seen_text     = r.error ? "ERROR" : "OKAY";
      string expected_text = expected ? "ERROR" : "OKAY";
      report_error($sformatf("AHB %s 0x%03h: response %s, expected %s", r.write ? "write" : "read", r.address,
                             seen_text, expected_text));
    end
    // A transfer that meets the reset is held for up to four cycles before its ERROR (section 8)
    if (r.error && (!r.error_first || r.wait_cycles < 1 + ahb_extra_wait
                    || r.wait_cycles > 1 + ahb_extra_wait + (r.met_reset ? 4 : 0))) begin
      report_error($sformatf("AHB ERROR response to 0x%03h in %0d cycles, first cycle seen %0d", r.address, r.wait_cycles + 1, r.error_first));
    end
    if (!r.error && r.wait_cycles > ahb_extra_wait && !r.allow_wait) begin
      report_error($sformatf("AHB transfer to 0x%03h took %0d wait states (section 9.1)", r.address, r.wait_cycles));
    end
  endfunction

  function automatic void drive_ahb(longint c);
    bit started = 1'b0;
    if (ahb_current != null) begin
      ahb_hwdata = ahb_current.wdata;
      if (ahb_hreadyout) begin
        ahb_complete(ahb_current, c);
        ahb_current = null;
      end else begin
        if (ahb_hresp) begin
          ahb_current.error_first = 1'b1;
        end
        if (!rst_n) begin
          ahb_current.met_reset = 1'b1;
        end
        ahb_current.wait_cycles++;
      end
    end
    if (ahb_current == null && ahb_queue.size() > 0 && ahb_hreadyout) begin
      if (c >= ahb_queue[0].not_before) begin
        ahb_current = ahb_queue.pop_front();
        ahb_current.address_cycle = c;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = 12'(ahb_current.address);
        ahb_hwrite = ahb_current.write;
        ahb_hsize  = ahb_current.size;
        started    = 1'b1;
      end
    end
    if (!started) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr  = 12'(rng.next());
      ahb_hwrite = rng.next() & 1;
    end
  endfunction

  function automatic ahb_request ahb_post(bit write, int address, bit [31:0] data);
    ahb_request r = new();
    r.write   = write;
    r.address = address;
    r.wdata   = data;
    ahb_queue.push_back(r);
    return r;
  endfunction

  task automatic ahb_wait(ahb_request r);
    while (!r.done) begin
      @(posedge clk);
    end
  endtask

  task automatic ahb_write(int address, bit [31:0] data);
    ahb_request r = ahb_post(1'b1, address, data);
    ahb_wait(r);
  endtask

  task automatic ahb_read(int address, output bit [31:0] data);
    ahb_request r = ahb_post(1'b0, address, 32'd0);
    ahb_wait(r);
    data = r.rdata;
  endtask

  task automatic ahb_idle();
    while (ahb_queue.size() > 0 || ahb_current != null) begin
      @(posedge clk);
    end
  endtask

  // Read a register and compare it with the model at a quiet point
  task automatic ahb_check(int address);
    bit [31:0] value;
    bit [31:0] expected;
    ahb_read(address, value);
    model.settle(stable_cycle);
    expected = model.register_read(address);
    if (value != expected) begin
      report_error($sformatf("register 0x%03h reads %08h, model expects %08h", address, value, expected));
    end
  endtask

  // ==========================================================================
  // Slot monitor
  // ==========================================================================
  bit       checks_on      = 1'b0;
  int       beat           = -1;
  longint   slot_snap      = 0;
  longint   first_expected = -1;
  longint   slots_seen     = 0;
  longint   first_cycles[$];
  bit       capture_valid[NUM_IM][8];
  bit [15:0] capture_grant[NUM_IM][8];
  bit [3:0] capture_select[NUM_CM][NUM_OM];
  bit [7:0] capture_mask[NUM_OM][NUM_CM];
  int       latency_max    = 0;
  int       quiet_slots    = 0;
  longint   uc_window_from = 0;
  longint   uc_window_to   = 0;
  longint   uc_window_cells = 0;
  longint   cells_in_slot  = 0;
  bit       supply_check   = 1'b0;
  longint   supply_slots   = 0;

  // A cell waiting this long is past the queue and the prefetch stage (section 6.3)
  localparam int SUPPLY_AGE = 32;

  // Every head of the steady load is granted in full, so the multicast grants
  // of an IM count the heads that it presented
  function automatic void check_supply(longint snap);
    for (int i = 0; i < NUM_IM; i++) begin
      int waiting  = model.waiting_cells(i, snap, SUPPLY_AGE);
      int expected = (waiting < model.window) ? waiting : model.window;
      int granted  = 0;
      for (int j = 0; j < 8; j++) begin
        if (capture_valid[i][j] && capture_grant[i][j][15]) begin
          granted++;
        end
      end
      if (granted < expected) begin
        report_error($sformatf("slot %0d: IM %0d granted %0d heads with %0d cells waiting %0d cycles, expected %0d (section 6.3)",
                               snap, i, granted, waiting, SUPPLY_AGE, expected));
      end
      if (expected == model.window) begin
        supply_slots++;
      end
    end
  endfunction

  function automatic void end_slot_beats(longint c);
    int last_beat = -1;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < NUM_IM; i++) begin
        if (capture_valid[i][j]) begin
          last_beat = j;
        end
      end
    end
    if (last_beat >= 0 && int'(c - 7 + last_beat - slot_snap) > latency_max) begin
      latency_max = int'(c - 7 + last_beat - slot_snap);
    end
    if (supply_check) begin
      check_supply(slot_snap);
    end
    model.check_slot(slot_snap, capture_valid, capture_grant, capture_select, capture_mask);
    quiet_slots = (last_beat < 0) ? quiet_slots + 1 : 0;
    om_receive(capture_select, c);
    for (int i = 0; i < NUM_IM; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (capture_valid[i][j] && !capture_grant[i][j][15] && slot_snap >= uc_window_from && slot_snap < uc_window_to) begin
          uc_window_cells++;
        end
      end
    end
  endfunction

  function automatic void monitor(longint c);
    bit all_first  = (grant_first == 8'hFF) && (xsel_first == 8'hFF) && (cmask_first == 8'hFF);
    bit none_first = (grant_first == 8'h00) && (xsel_first == 8'h00) && (cmask_first == 8'h00);

    // Reset entry and exit
    if (in_reset) begin
      if (entry_checks && strict_entry && c == entry_cycle + 3 && desc_ready != 8'hFF) begin
        report_error($sformatf("desc_ready %02h at edge 3 of the reset entry, low only from edge 4 (section 8)", desc_ready));
      end
      if (entry_checks && c >= entry_cycle + 4 && desc_ready != 8'h00 && !ready_fell) begin
        report_error($sformatf("desc_ready %02h at edge %0d of the reset entry, low from edge 4 (section 8)", desc_ready, c - entry_cycle));
      end
      if (desc_ready == 8'h00 && c >= entry_cycle + 3) begin
        ready_fell = 1'b1;
      end
      if (ready_fell && desc_ready != 8'h00) begin
        if (desc_ready != 8'hFF) begin
          report_error($sformatf("desc_ready %02h after reset, expected all streams together", desc_ready));
        end
        if (entry_checks && long_reset && c != exit_cycle + 4) begin
          report_error($sformatf("desc_ready high at edge %0d after rst_n rose, expected edge 4 (section 8)", c - exit_cycle));
        end
        if (exit_cycle < 0) begin
          report_error("desc_ready high again while rst_n is still low");
        end
        ready_rise  = c;
        in_reset    = 1'b0;
        await_first = 1'b1;
        phase_base  = c - 1;
        phase_known = 1'b1;
        model.reset(c);
        resets_done++;
        for (int i = 0; i < NUM_IM; i++) begin
          live_cells[i].delete();
        end
        live_from = c;
        while (deferred_writes.size() > 0) begin
          ahb_request r = deferred_writes.pop_front();
          void'(model.register_write(r.address, r.wdata, c));
        end
      end
    end

    if (!checks_on) begin
      return;
    end

    // Framing
    if (!all_first && !none_first) begin
      report_error($sformatf("first beats disagree: grant %02h select %02h mask %02h (section 3.2)", grant_first, xsel_first, cmask_first));
    end
    if (all_first) begin
      if (entry_cycle >= 0 && (in_reset || await_first) && c >= entry_cycle + 4 && !(await_first && c >= ready_rise)) begin
        report_error($sformatf("first beat at edge %0d of a reset entry, no slot commits from edge 4 (section 8)", c - entry_cycle));
      end
      if (await_first) begin
        if (entry_checks && c != ready_rise + 13) begin
          report_error($sformatf("first beat after reset %0d cycles after desc_ready rose, expected 13 (section 8)", c - ready_rise));
        end
        if (entry_checks && long_reset && c != exit_cycle + 17) begin
          report_error($sformatf("first beat after reset at edge %0d, expected 17 (section 8)", c - exit_cycle));
        end
        await_first = 1'b0;
      end else if (first_expected >= 0 && c != first_expected) begin
        report_error($sformatf("first beat %0d cycles after the previous, expected 16 (section 3.2)", c - first_expected + 16));
      end
      if (beat >= 0 && beat != 16) begin
        if (beat <= 7) begin
          report_error($sformatf("first beat while the previous slot is at beat %0d", beat));
        end
      end
      beat           = 0;
      slot_snap      = c - 14;
      first_expected = c + 16;
      slots_seen++;
      first_cycles.push_back(c);
      if (!phase_known || phase_of(c) != 14) begin
        phase_base  = c - 14;
        phase_known = 1'b1;
      end
    end else if (first_expected == c && !in_reset && !await_first) begin
      report_error("first beat missing, expected 16 cycles after the previous (section 3.2)");
      first_expected = -1;
    end

    // Beats
    if (beat >= 0 && beat <= 7) begin
      for (int i = 0; i < NUM_IM; i++) begin
        capture_valid[i][beat] = grant_valid[i];
        capture_grant[i][beat] = grant_data[16*i +: 16];
      end
      for (int m = 0; m < NUM_CM; m++) begin
        capture_select[m][beat] = xsel_data[4*m +: 4];
      end
      for (int k = 0; k < NUM_OM; k++) begin
        capture_mask[k][beat] = cmask_data[8*k +: 8];
      end
      if (beat == 7) begin
        end_slot_beats(c);
      end
      beat++;
    end else if (beat >= 8 && beat <= 15) begin
      if (xsel_data != 32'd0 || cmask_data != 64'd0) begin
        report_error($sformatf("select %08h or copy mask %016h in discard beat %0d (section 11)", xsel_data, cmask_data, beat));
      end
      for (int i = 0; i < NUM_IM; i++) begin
        if (grant_valid[i]) begin
          bit [15:0] g = grant_data[16*i +: 16];
          if (!g[15] || g[14:12] != 3'd0 || !g[3] || !g[2] || g[1:0] != 2'd0) begin
            report_error($sformatf("IM %0d beat %0d carries %04h, only discard grants allowed (section 11.1)", i, beat, g));
          end else begin
            model.discard(i, int'(g[11:4]), c);
          end
        end
      end
      beat++;
      if (beat == 16) begin
        beat = -1;
      end
    end else begin
      if (grant_valid != 8'd0 || xsel_data != 32'd0 || cmask_data != 64'd0) begin
        report_error($sformatf("stream data outside a slot: grant_valid %02h select %08h mask %016h", grant_valid, xsel_data, cmask_data));
      end
    end

    // Beats 8 to 15 are not sent once the internal reset has started
    if (in_reset && beat >= 8 && c >= entry_cycle + 12) begin
      beat = -1;
    end
  endfunction

  // ==========================================================================
  // Main clocked process, on the falling edge
  // ==========================================================================
  always @(negedge clk) begin
    longint c = cycle;
    now_cycle    = c;
    stable_cycle = c;

    if (c == reset_fall_at) begin
      rst_n       = 1'b0;
      entry_cycle = c;
      exit_cycle  = -1;
      in_reset    = 1'b1;
      ready_fell  = 1'b0;
      await_first = 1'b0;
      phase_known = 1'b0;
    end
    if (c == reset_rise_at) begin
      rst_n      = 1'b1;
      exit_cycle = c;
      long_reset = (c - entry_cycle) >= 12;
    end

    monitor(c);
    track_live(c);
    if (phase_known && phase_of(c) == 0 && checks_on) begin
      generate_slot();
    end
    drive_descriptors(c);
    drive_credits(c);
    drive_ahb(c);

    if (c >= watchdog_at) begin
      report_error($sformatf("watchdog: run %s still busy at cycle %0d", test_name, c));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slots(int count);
    repeat (16*count) @(posedge clk);
  endtask

  // Assert rst_n for the given number of cycles and wait for the block to run again
  task automatic reset_pulse(int low_cycles);
    reset_fall_at = stable_cycle + 2;
    reset_rise_at = stable_cycle + 2 + low_cycles;
    while (stable_cycle <= reset_fall_at || in_reset) begin
      @(posedge clk);
    end
  endtask

  task automatic write_group(int group, bit [63:0] bitmap);
    void'(ahb_post(1'b1, 'h800 + 8*group, bitmap[31:0]));
    void'(ahb_post(1'b1, 'h804 + 8*group, bitmap[63:32]));
  endtask

  task automatic set_limits(int value);
    for (int w = 0; w < 16; w++) begin
      void'(ahb_post(1'b1, 'h100 + 4*w, {4{2'b00, 6'(value)}}));
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (value > om_depth[l]) begin
        om_depth[l] = value;
      end
    end
  endtask

  task automatic set_link_limit(int link, int value);
    bit [31:0] word = 32'd0;
    int        base = link & ~3;
    for (int b = 0; b < 4; b++) begin
      word[8*b +: 6] = 6'((base + b == link) ? value : model.limit_now(base + b));
    end
    void'(ahb_post(1'b1, 'h100 + base, word));
    if (value > om_depth[link]) begin
      om_depth[link] = value;
    end
  endtask

  function automatic bit [63:0] random_bitmap(int fanout);
    bit [63:0] bitmap = '0;
    int        placed = 0;
    while (placed < fanout) begin
      int om = rng.below(8);
      if (bitmap[8*om +: 8] == 8'd0) begin
        bitmap[8*om +: 8] = 8'(rng.next() | 1);
        placed++;
      end
    end
    return bitmap;
  endfunction

  task automatic bring_up();
    bit [31:0] id;
    reset_fall_at = 1;
    reset_rise_at = 24;
    in_reset      = 1'b1;
    entry_cycle   = 1;
    while (stable_cycle < 30 || in_reset) begin
      @(posedge clk);
    end
    checks_on    = 1'b1;
    entry_checks = 1'b1;
    ahb_read('h000, id);
    if (id[31:8] != 24'h4753_01 || id[7:0] < 8'd2 || id[7:0] > 8'd8) begin
      report_error($sformatf("ID reads %08h, expected 0x475301WW with WW from 2 to 8", id));
    end
    model.window = int'(id[7:0]);
  endtask

  task automatic start_block();
    ahb_write('h004, 32'd1);
  endtask

  // Stop traffic and wait until every cell is scheduled and every credit is back
  task automatic drain(int max_slots);
    int waited = 0;
    uc_load = 0.0;
    mc_load = 0.0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      credit_hold[l] = 1'b0;
    end
    while (waited < max_slots) begin
      int busy = model.uc_backlog() + model.mc_backlog() + om_total();
      for (int i = 0; i < NUM_IM; i++) begin
        busy += pending[i].size();
      end
      if (busy == 0) begin
        break;
      end
      wait_slots(1);
      waited++;
    end
    if (waited >= max_slots) begin
      report_error($sformatf("drain: %0d unicast, %0d multicast cells and %0d credits still out after %0d slots",
                             model.uc_backlog(), model.mc_backlog(), om_total(), max_slots));
    end
    wait_slots(3);
  endtask

  // Registers against the model at a quiet point
  task automatic check_registers();
    bit [31:0] value;
    longint    low;
    longint    high;
    int        waited = 0;
    ahb_idle();
    while (model.last_snap < stable_cycle - 60 || quiet_slots < 2) begin
      wait_slots(1);
      waited++;
      if (waited > 200) begin
        report_error("register check: the schedule never went quiet");
        break;
      end
    end
    for (int w = 0; w < 16; w++) begin
      ahb_check('h300 + 4*w);
      ahb_check('h100 + 4*w);
    end
    ahb_check('h200);
    ahb_check('h204);
    ahb_check('h004);
    ahb_check('h008);
    ahb_check('h014);
    ahb_check('h018);
    ahb_check('h01C);
    ahb_read('h010, value);
    low  = (stable_cycle - 3 - (ready_rise - 1)) / 16;
    high = (stable_cycle + 1 - (ready_rise - 1)) / 16 + 1;
    if (longint'(value) < low || longint'(value) > high) begin
      report_error($sformatf("SLOT_COUNT reads %0d, expected %0d to %0d", value, low, high));
    end
  endtask

  task automatic finish_run(string figures);
    if (latency_max > 21) begin
      report_error($sformatf("snapshot to last beat %0d cycles, more than 21 (section 3.1)", latency_max));
    end
    $display("RUN %s: slots %0d, accepted %0d, uc grants %0d, mc grants %0d, discards %0d, lost to reset %0d, cycles %0d%s",
             test_name, slots_seen, accepted, model.uc_grants, model.mc_grants, model.discards, model.lost_cells, stable_cycle, figures);
    $display("RUN %s: slots matched exactly %0d, cells %0d, from offers %0d", test_name, model.predicted_slots,
             model.predicted_cells, model.predicted_offers);
    $display("FIGURE cycles %0d", stable_cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Run: uniform unicast workload at 90 percent
  // ==========================================================================
  task automatic run_workload();
    desc_item probe[8];
    longint   snap;
    int       warm_slots    = 150;
    int       measure_slots = 1000;
    real      carried;
    int       backlog_end;
    int       backlog_max   = 0;

    bring_up();
    start_block();
    wait_slots(3);

    // Idle: a descriptor accepted 6 cycles before a snapshot is granted in it
    snap = snapshot_after(stable_cycle + 20);
    for (int i = 0; i < NUM_IM; i++) begin
      probe[i] = push_desc(i, uc_descriptor(i, 8*i + i), snap - 7, 1'b1);
    end
    wait_slots(4);
    for (int i = 0; i < NUM_IM; i++) begin
      if (probe[i].accept_cycle != snap - 6) begin
        report_error($sformatf("probe on IM %0d accepted at %0d, intended %0d", i, probe[i].accept_cycle, snap - 6));
      end else if (!model.uc_grant_snap.exists(probe[i].id) || model.uc_grant_snap[probe[i].id] != snap) begin
        report_error($sformatf("IM %0d descriptor accepted 6 cycles before snapshot %0d granted in slot %0d (section 3.3)",
                               i, snap, model.uc_grant_snap.exists(probe[i].id) ? model.uc_grant_snap[probe[i].id] : -1));
      end
    end

    // Warm-up, then the measurement window
    uc_load     = 0.9;
    pending_cap = 1000;
    wait_slots(warm_slots);
    measuring      = 1'b1;
    uc_window_from = snapshot_after(stable_cycle + 1);
    uc_window_to   = 64'h7FFF_FFFF_FFFF;
    for (int s = 0; s < measure_slots; s++) begin
      wait_slots(1);
      if (model.uc_backlog() > backlog_max) begin
        backlog_max = model.uc_backlog();
      end
    end
    measuring    = 1'b0;
    uc_window_to = snapshot_after(stable_cycle + 1);
    backlog_end  = model.uc_backlog();
    for (int i = 0; i < NUM_IM; i++) begin
      backlog_end += pending[i].size();
    end
    wait_slots(3);
    carried = 100.0 * real'(uc_window_cells) / real'(offered);

    if (backlog_end > 1024) begin
      report_error($sformatf("backlog of %0d cells after the window, more than 16 per port", backlog_end));
    end
    if (carried < 97.0) begin
      report_error($sformatf("carried %.1f%% of the offered unicast load", carried));
    end
    $display("workload: backlog at end %0d cells (bound 1024, 16 per port), largest %0d", backlog_end, backlog_max);
    $display("FIGURE uc90_carried_pct %.2f", carried);
    $display("FIGURE sched_latency_cycles %0d", latency_max);
    drain(400);
    check_registers();
    finish_run($sformatf(", offered %0d, carried %.2f%%, backlog end %0d", offered, carried, backlog_end));
  endtask

  // ==========================================================================
  // Full cover ahead of a partial one
  // ==========================================================================
  // In pass r every link to OM j0 = (r + 7) % 8 is closed, and CM m < 7 also
  // loses link (m, (m + r) % 8). A head whose fanout is every OM but j0 then
  // has exactly one full cover, CM 7, and a partial cover in every other CM.
  // Without OM r as well, CM 0 is a second full cover, and the accept pointer,
  // back at zero after a round-1 match on uplink 7, picks CM 0.
  function automatic bit [63:0] fanout_bitmap(bit [7:0] fanout, int salt);
    bit [63:0] bitmap = '0;
    for (int k = 0; k < NUM_OM; k++) begin
      if (fanout[k]) begin
        bitmap[8*k +: 8] = 8'h01 << ((k + salt) % 8);
      end
    end
    return bitmap;
  endfunction

  task automatic expect_full_cover(desc_item item, longint snap, bit [7:0] fanout, int uplink, string what);
    mc_cell record;
    if (!model.mc_by_id.exists(item.id)) begin
      report_error($sformatf("%s: descriptor never accepted", what));
      return;
    end
    record = model.mc_by_id[item.id];
    if (record.first_snap != snap || record.first_uplink != uplink || record.grants != 1 || record.served != fanout) begin
      report_error($sformatf("%s: first grant in slot %0d on uplink %0d, %0d grants, OMs %02h, expected one grant in slot %0d on uplink %0d for OMs %02h (sections 3.3, 5.3, 5.5)",
                             what, record.first_snap, record.first_uplink, record.grants, record.served, snap, uplink, fanout));
    end
  endtask

  task automatic cover_preference();
    start_block();
    for (int r = 0; r < 8; r++) begin
      int       j0   = (r + 7) % 8;
      bit [7:0] wide = ~(8'd1 << j0);
      bit [7:0] pair = wide & ~(8'd1 << r);
      write_group(100 + r, fanout_bitmap(wide, r));
      write_group(110 + r, fanout_bitmap(8'd1 << j0, r));
      write_group(120 + r, fanout_bitmap(pair, r));
      for (int w = 0; w < 16; w++) begin
        bit [31:0] word = '0;
        for (int b = 0; b < 4; b++) begin
          int link = 4*w + b;
          int m    = link / 8;
          int k    = link % 8;
          word[8*b +: 6] = (k == j0 || (m < 7 && k == (m + r) % 8)) ? 6'd0 : 6'd8;
        end
        void'(ahb_post(1'b1, 'h100 + 4*w, word));
      end
      ahb_idle();
      wait_slots(1);

      for (int i = 0; i < NUM_IM; i++) begin
        desc_item single;
        desc_item blocked;
        desc_item second;
        longint   snap;

        // A lone head, accepted 6 cycles before the snapshot, is head 0
        snap   = snapshot_after(stable_cycle + 20);
        single = push_desc(i, mc_descriptor(0, 100 + r), snap - 7, 1'b1);
        wait_cycles(int'(snap + 24 - stable_cycle));
        if (single.accept_cycle != snap - 6) begin
          report_error($sformatf("cover probe on IM %0d accepted at %0d, intended %0d", i, single.accept_cycle, snap - 6));
        end
        expect_full_cover(single, snap, wide, 7, $sformatf("IM %0d head 0, pass %0d", i, r));

        snap   = snapshot_after(stable_cycle + 20);
        single = push_desc(i, mc_descriptor(0, 120 + r), snap - 7, 1'b1);
        wait_cycles(int'(snap + 24 - stable_cycle));
        expect_full_cover(single, snap, pair, 0, $sformatf("IM %0d head 0 with two full covers, pass %0d", i, r));

        // Behind a head that cannot move, the same fanout is head 1
        snap    = snapshot_after(stable_cycle + 20);
        blocked = push_desc(i, mc_descriptor(1, 110 + r), snap - 11, 1'b1);
        second  = push_desc(i, mc_descriptor(2, 100 + r), snap - 9, 1'b1);
        wait_cycles(int'(snap + 24 - stable_cycle));
        if (blocked.accept_cycle != snap - 10 || second.accept_cycle != snap - 8) begin
          report_error($sformatf("cover probes on IM %0d accepted at %0d and %0d, intended %0d and %0d",
                                 i, blocked.accept_cycle, second.accept_cycle, snap - 10, snap - 8));
        end
        expect_full_cover(second, snap, wide, 7, $sformatf("IM %0d head 1, pass %0d", i, r));

        snap   = snapshot_after(stable_cycle + 20);
        second = push_desc(i, mc_descriptor(2, 120 + r), snap - 7, 1'b1);
        wait_cycles(int'(snap + 24 - stable_cycle));
        expect_full_cover(second, snap, pair, 0, $sformatf("IM %0d head 1 with two full covers, pass %0d", i, r));
      end

      // Release the heads left behind through CM 7 alone, so that every head
      // leaves with its accept pointer back at zero
      set_link_limit(8*7 + j0, 8);
      ahb_idle();
      wait_slots(12);
      set_limits(8);
      ahb_idle();
      if (model.mc_backlog() != 0) begin
        report_error($sformatf("cover pass %0d: %0d multicast cells left after OM %0d reopened", r, model.mc_backlog(), j0));
      end
    end
  endtask

  // ==========================================================================
  // Head supply at the load of the access budget
  // ==========================================================================
  // Every IM takes one cell per port and slot, as a burst of eight cycles at
  // the same place in each slot, for OM i alone, so that no two IMs meet on a
  // link. The burst moves through all sixteen places, and the queues drain
  // between places.
  function automatic int offered_left();
    int total = 0;
    for (int i = 0; i < NUM_IM; i++) begin
      total += pending[i].size();
    end
    return total;
  endfunction

  task automatic head_supply();
    int load_slots = 6;
    int waited;

    for (int i = 0; i < NUM_IM; i++) begin
      write_group(200 + i, fanout_bitmap(8'd1 << i, i));
    end
    set_limits(8);
    ahb_idle();
    return_min   = 4;
    return_max   = 12;
    supply_check = 1'b1;

    for (int place = 0; place < 16; place++) begin
      longint base = snapshot_after(stable_cycle + 20) + place;
      for (int s = 0; s < load_slots; s++) begin
        for (int p = 0; p < 8; p++) begin
          for (int i = 0; i < NUM_IM; i++) begin
            void'(push_desc(i, mc_descriptor(p, 200 + i), base + 16*s + p - 1, 1'b1));
          end
        end
      end
      while (stable_cycle < base + 16*load_slots + 8) begin
        @(posedge clk);
      end
      waited = 0;
      while (model.mc_backlog() != 0 || offered_left() != 0) begin
        wait_slots(1);
        waited++;
        if (waited > 60) begin
          report_error($sformatf("head supply, place %0d: %0d multicast cells left after 60 slots", place, model.mc_backlog()));
          break;
        end
      end
    end
    wait_slots(2);
    supply_check = 1'b0;
  endtask

  // ==========================================================================
  // Run: multicast with partial covers
  // ==========================================================================
  task automatic run_mcast_cover();
    bit [31:0] slots_before;
    bit [31:0] heads_before;
    bit [31:0] slots_after;
    bit [31:0] heads_after;
    real       dut_heads;
    real       model_heads;

    bring_up();
    for (int g = 0; g < 32; g++) begin
      write_group(g, random_bitmap(5 + rng.below(4)));
    end
    cover_preference();

    // CM m never reaches OM m, so no CM covers a fanout of all eight OMs
    for (int w = 0; w < 16; w++) begin
      bit [31:0] word = 32'd0;
      for (int b = 0; b < 4; b++) begin
        word[8*b +: 6] = ((4*w + b) % 9 == 0) ? 6'd0 : 6'd8;
      end
      void'(ahb_post(1'b1, 'h100 + 4*w, word));
    end
    start_block();
    mc_groups   = 32;
    mc_load     = 0.35;
    pending_cap = 32;
    return_min  = 16;
    return_max  = 48;
    wait_slots(60);

    // Heads presented per slot over a window in mid-slot
    while (phase_of(stable_cycle) != 4) begin
      @(posedge clk);
    end
    model.heads_from   = snapshot_after(stable_cycle) - 16;
    ahb_read('h010, slots_before);
    ahb_read('h020, heads_before);
    model.heads_enable = 1'b1;
    model.heads_to     = model.heads_from + 16*2000;
    wait_slots(150);
    while (phase_of(stable_cycle) != 4) begin
      @(posedge clk);
    end
    model.heads_to = snapshot_after(stable_cycle) - 16;
    ahb_read('h010, slots_after);
    ahb_read('h020, heads_after);
    wait_slots(3);
    dut_heads   = real'(heads_after - heads_before) / real'(slots_after - slots_before);
    model_heads = real'(model.heads_sum) / real'(model.heads_slots);
    if (slots_after - slots_before != 32'(model.heads_slots)) begin
      report_error($sformatf("SLOT_COUNT advanced %0d over a window of %0d slots", slots_after - slots_before, model.heads_slots));
    end
    if (dut_heads > model_heads + 0.01 || dut_heads < 0.9 * model_heads) begin
      report_error($sformatf("heads per slot %.2f, model %.2f (section 6.3)", dut_heads, model_heads));
    end
    if (model.partial_cells == 0) begin
      report_error("no cell was served across slots");
    end
    $display("FIGURE mc_heads_per_slot %.2f", dut_heads);
    $display("FIGURE mc_heads_per_slot_model %.2f", model_heads);
    drain(600);
    head_supply();
    drain(100);
    check_registers();
    finish_run($sformatf(", copies %0d, cells served across slots %0d, heads per slot %.2f (model %.2f), slots with a full window %0d",
                         model.mc_copies, model.partial_cells, dut_heads, model_heads, supply_slots));
  endtask

  // ==========================================================================
  // Run: contended offer rounds
  // ==========================================================================
  task automatic run_offer();
    bring_up();
    for (int g = 0; g < 16; g++) begin
      write_group(g, random_bitmap(2 + rng.below(3)));
    end
    start_block();
    return_min  = 4;
    return_max  = 12;
    pending_cap = 24;

    // The case of the review: IM 0 holds one cell for OM 6 while its uplinks
    // are busy with refused requests for OMs 1 and 3, which every IM floods
    for (int s = 0; s < 150; s++) begin
      if (model.uc_queue[0][6].size() == 0 && pending[0].size() < 4) begin
        void'(push_desc(0, uc_descriptor(rng.below(8), 48 + rng.below(8)), 0, 1'b0));
      end
      for (int i = 0; i < NUM_IM; i++) begin
        while (pending[i].size() < 6) begin
          void'(push_desc(i, uc_descriptor(rng.below(8), rng.chance(0.5) ? 8 + rng.below(8) : 24 + rng.below(8)), 0, 1'b0));
        end
      end
      wait_slots(1);
    end
    drain(400);

    // Random variants: single cells on contended OMs while few links have credit
    set_limits(1);
    return_min = 8;
    return_max = 64;
    for (int s = 0; s < 250; s++) begin
      int hot = rng.below(8);
      for (int i = 0; i < NUM_IM; i++) begin
        if (pending[i].size() < 12) begin
          void'(push_desc(i, uc_descriptor(rng.below(8), 8*hot + rng.below(8)), 0, 1'b0));
          void'(push_desc(i, uc_descriptor(rng.below(8), 8*((hot + 1 + rng.below(2)) % 8)), 0, 1'b0));
          if (rng.chance(0.5)) begin
            void'(push_desc(i, uc_descriptor(rng.below(8), rng.below(64)), 0, 1'b0));
          end
          if (rng.chance(0.3)) begin
            void'(push_desc(i, mc_descriptor(rng.below(8), rng.below(16)), 0, 1'b0));
          end
        end
      end
      wait_slots(1);
    end
    drain(600);
    check_registers();
    finish_run($sformatf(", exact slots %0d", model.uc_exact_slots));
  endtask

  // ==========================================================================
  // Run: group rewrites in mid-traffic
  // ==========================================================================
  task automatic run_rewrite();
    bit [63:0] current[32];
    int        rewrites = 0;
    ahb_request r;
    bit [31:0] status;
    longint    low_before = 0;
    longint    low_during = 0;
    longint    cycles_quiet;
    longint    cycles_busy;

    bring_up();
    for (int g = 0; g < 32; g++) begin
      current[g] = random_bitmap(1 + rng.below(4));
      write_group(g, current[g]);
    end
    start_block();

    // Stall from table writes at light load
    mc_groups   = 32;
    mc_load     = 0.25;
    pending_cap = 16;
    wait_slots(20);
    for (int i = 0; i < NUM_IM; i++) begin
      low_before -= ready_low_cycles[i];
    end
    cycles_quiet = stable_cycle;
    wait_slots(60);
    cycles_quiet = stable_cycle - cycles_quiet;
    for (int i = 0; i < NUM_IM; i++) begin
      low_before += ready_low_cycles[i];
      low_during -= ready_low_cycles[i];
    end
    cycles_busy = stable_cycle;
    for (int n = 0; n < 240; n++) begin
      int g = 32 + (n % 32);
      write_group(g, random_bitmap(3));
      ahb_idle();
    end
    cycles_busy = stable_cycle - cycles_busy;
    for (int i = 0; i < NUM_IM; i++) begin
      low_during += ready_low_cycles[i];
    end

    // Full multicast load with overlapping, disjoint and empty rewrites
    mc_load     = 1.0;
    pending_cap = 16;
    for (int n = 0; n < 120; n++) begin
      int        g    = rng.below(32);
      int        kind = rng.below(3);
      bit [63:0] next;
      if (kind == 0) begin
        next = current[g] | random_bitmap(1);
        next[8*rng.below(8) +: 8] = 8'(rng.next());
      end else if (kind == 1) begin
        next = '0;
        for (int k = 0; k < 8; k++) begin
          if (current[g][8*k +: 8] == 8'd0 && rng.chance(0.5)) begin
            next[8*k +: 8] = 8'(rng.next() | 1);
          end
        end
      end else begin
        next = '0;
      end
      current[g] = next;
      write_group(g, next);
      wait_cycles(20 + rng.below(40));
      rewrites++;

      // Sequence errors: a high word alone, and one to another group
      if (n % 40 == 5) begin
        r = ahb_post(1'b1, 'h804 + 8*g, 32'hFFFF_FFFF);
        ahb_wait(r);
        ahb_read('h008, status);
        if (!status[1]) begin
          report_error("STATUS.SEQ_ERR not set by a high word without a low word (section 9.4)");
        end
        ahb_write('h008, 32'h2);
        ahb_read('h008, status);
        if (status[1]) begin
          report_error("STATUS.SEQ_ERR not cleared by writing 1");
        end
      end
      if (n % 40 == 25) begin
        void'(ahb_post(1'b1, 'h800 + 8*g, 32'h0000_00FF));
        r = ahb_post(1'b1, 'h804 + 8*((g + 1) % 32), 32'h0000_0000);
        ahb_wait(r);
        ahb_write('h008, 32'h2);
        // A second low word replaces the staged one
        void'(ahb_post(1'b1, 'h800 + 8*g, 32'h0000_FF00));
        write_group(g, current[g]);
      end
    end
    drain(1500);
    check_registers();
    $display("FIGURE rewrite_ready_low_pct_quiet %.2f", 100.0 * real'(low_before) / real'(8*cycles_quiet));
    $display("FIGURE rewrite_ready_low_pct_writes %.2f", 100.0 * real'(low_during) / real'(8*cycles_busy));
    finish_run($sformatf(", rewrites %0d, ready low %.2f%% quiet and %.2f%% with a table write every %.1f cycles",
                         rewrites, 100.0 * real'(low_before) / real'(8*cycles_quiet),
                         100.0 * real'(low_during) / real'(8*cycles_busy), real'(cycles_busy) / 240.0));
  endtask

  // ==========================================================================
  // Run: credits
  // ==========================================================================
  task automatic run_credits();
    bit [31:0] value;
    int        used;

    bring_up();
    start_block();
    return_min  = 10;
    return_max  = 40;
    pending_cap = 40;

    // Exhaustion: no credit comes back until every busy link is at its limit
    for (int l = 0; l < NUM_LINKS; l++) begin
      credit_hold[l] = 1'b1;
    end
    uc_load = 0.6;
    wait_slots(40);
    uc_load = 0.0;
    wait_slots(5);
    used = 0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (model.count[l] == 8) begin
        used++;
      end
    end
    if (used == 0) begin
      report_error("no link reached its limit with every credit held");
    end
    check_registers();

    // Lower the limit while cells are outstanding, then return credits slowly
    set_limits(3);
    ahb_idle();
    uc_load = 0.6;
    for (int l = 0; l < NUM_LINKS; l++) begin
      credit_hold[l] = 1'b0;
    end
    return_min = 40;
    return_max = 120;
    wait_slots(60);
    uc_load = 0.0;
    wait_slots(20);

    // Raise it while credits are held: links fill to the new limit
    for (int l = 0; l < NUM_LINKS; l++) begin
      credit_hold[l] = 1'b1;
    end
    set_limits(12);
    ahb_idle();
    uc_load = 0.7;
    wait_slots(60);
    uc_load = 0.0;
    wait_slots(5);
    used = 0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (model.count[l] > 8) begin
        used++;
      end
    end
    if (used == 0) begin
      report_error("no link went past the old limit of 8 after LIMIT was raised to 12 (section 7)");
    end
    check_registers();

    // Returns in the commit cycle of each slot
    for (int l = 0; l < NUM_LINKS; l++) begin
      credit_hold[l]      = 1'b1;
      return_at_commit[l] = 1'b1;
    end
    exact_phase = 1'b0;
    uc_load     = 0.5;
    wait_slots(40);
    for (int l = 0; l < NUM_LINKS; l++) begin
      return_at_commit[l] = 1'b0;
    end
    exact_phase = 1'b1;
    drain(400);
    check_registers();

    // A return at a count of zero sets CREDIT_ERR
    force_return_at[13] = stable_cycle + 4;
    force_return_at[45] = stable_cycle + 4;
    wait_slots(2);
    model.settle(stable_cycle);
    if (!model.credit_err[13] || !model.credit_err[45]) begin
      report_error("model did not flag the return at zero");
    end
    check_registers();
    ahb_write('h200, 32'h0000_2000);
    ahb_write('h204, 32'h0000_2000);
    check_registers();
    ahb_read('h008, value);
    if (value[0]) begin
      report_error("STATUS.CREDIT_ERR still set after clearing every CREDIT_ERR bit");
    end

    // The same on every link: OUTSTANDING stays at zero and every CREDIT_ERR bit is set
    for (int l = 0; l < NUM_LINKS; l++) begin
      force_return_at[l] = stable_cycle + 4 + (l % 3);
    end
    wait_slots(2);
    check_registers();
    ahb_read('h008, value);
    if (!value[0]) begin
      report_error("STATUS.CREDIT_ERR clear after a return at zero on every link (section 7)");
    end
    ahb_write('h200, 32'hFFFF_FFFF);
    ahb_write('h204, 32'hFFFF_FFFF);
    check_registers();
    set_limits(8);
    uc_load = 0.3;
    wait_slots(20);
    drain(300);
    check_registers();
    finish_run($sformatf(", largest count %0d, returns in a commit cycle %0d", model.max_count, commit_returns));
  endtask

  // ==========================================================================
  // Run: reset at every phase of the slot
  // ==========================================================================
  task automatic run_reset_phases();
    ahb_request r;

    bring_up();
    for (int g = 0; g < 16; g++) begin
      write_group(g, random_bitmap(1 + rng.below(5)));
    end
    start_block();
    mc_groups   = 16;
    return_min  = 30;
    return_max  = 90;
    pending_cap = 24;

    for (int p = 0; p < 16; p++) begin
      int low_cycles = (p % 4 == 3) ? 1 + (p % 3) : 16 + rng.below(8);
      uc_load = 0.5;
      mc_load = 0.1;
      wait_slots(10);
      while (phase_of(stable_cycle + 2) != p) begin
        @(posedge clk);
      end
      reset_fall_at = stable_cycle + 2;
      reset_rise_at = stable_cycle + 2 + low_cycles;
      if (low_cycles >= 12) begin
        r = ahb_post(1'b1, 'h004, 32'd1);
        r.not_before   = reset_fall_at + 4;
        r.expect_error = 1'b1;
        r.model_error  = 1'b0;
      end
      while (stable_cycle <= reset_fall_at + 1 || in_reset) begin
        @(posedge clk);
      end
      if (low_cycles >= 12 && !r.done) begin
        report_error("AHB write while rst_n is low did not complete before the release");
      end

      // Software waits for the OM queues to drain before START
      uc_load = 0.0;
      mc_load = 0.0;
      while (om_total() != 0) begin
        wait_slots(1);
      end
      check_registers();
      start_block();
    end
    uc_load = 0.5;
    mc_load = 0.1;
    wait_slots(20);
    drain(600);
    check_registers();
    finish_run($sformatf(", resets %0d, largest OM queue %0d, returns ignored %0d", resets_done, om_max_occupancy, model.returns_ignored));
  endtask

  // ==========================================================================
  // Run: first access after reset
  // ==========================================================================
  task automatic run_first_access();
    ahb_request held;
    ahb_request during;
    ahb_request first;
    desc_item   items[8];
    longint     exit_at;

    bring_up();
    start_block();
    uc_load      = 0.3;
    strict_entry = 1'b1;

    for (int pass = 0; pass < 3; pass++) begin
      wait_slots(12);
      uc_load = 0.0;
      wait_slots(8);
      drain(100);

      // Entry with rst_n low for 20 cycles
      reset_fall_at = stable_cycle + 3 + pass;
      reset_rise_at = reset_fall_at + 20;
      exit_at       = reset_rise_at;
      during = ahb_post(1'b1, 'h004, 32'd1);
      during.not_before   = reset_fall_at + 6;
      during.expect_error = 1'b1;
      during.model_error  = 1'b0;

      // A write in the first (or second) cycle after rst_n rises is held, then done
      held = ahb_post(1'b1, 'h104, 32'h0505_0505);
      held.not_before = exit_at + ((pass == 1) ? 1 : 0);
      held.allow_wait = 1'b1;

      // Every port in the first cycle of desc_ready
      for (int i = 0; i < NUM_IM; i++) begin
        items[i] = push_desc(i, uc_descriptor(i, 8*((i + pass) % 8) + i), exit_at + 4, 1'b1);
      end
      force_return_at[9] = exit_at + 4;
      first = ahb_post(1'b0, 'h000, 32'd0);
      first.not_before = exit_at + 4;

      while (stable_cycle < exit_at + 30) begin
        @(posedge clk);
      end
      if (!during.done || !during.error) begin
        report_error("AHB write while rst_n was low did not get an ERROR response (section 8)");
      end
      if (!held.done || held.error) begin
        report_error($sformatf("AHB write in the first cycle after rst_n rose: done %0d, ERROR %0d, address phase at %0d, data phase ended at %0d, rst_n rose at %0d (section 8)",
                               held.done, held.error, held.address_cycle - exit_at, held.done_cycle - exit_at, exit_at));
      end else begin
        if (held.address_cycle != exit_at + ((pass == 1) ? 1 : 0)) begin
          report_error($sformatf("held write started %0d cycles after rst_n rose", held.address_cycle - exit_at));
        end
        if (held.wait_cycles < ((pass == 1) ? 1 : 2)) begin
          report_error($sformatf("held write completed after %0d wait states, internal reset ends at edge 3 (section 8)", held.wait_cycles));
        end
      end
      if (first.address_cycle != exit_at + 4 || first.done_cycle > exit_at + 5 + ahb_extra_wait) begin
        report_error($sformatf("AHB read in the first cycle of desc_ready ran from %0d to %0d, expected %0d to %0d",
                               first.address_cycle, first.done_cycle, exit_at + 4, exit_at + 5));
      end
      for (int i = 0; i < NUM_IM; i++) begin
        if (items[i].accept_cycle != exit_at + 5) begin
          report_error($sformatf("IM %0d descriptor in the first cycle of desc_ready accepted at %0d, expected %0d",
                                 i, items[i].accept_cycle, exit_at + 5));
        end
      end
      check_registers();
      start_block();
      wait_slots(4);
      for (int i = 0; i < NUM_IM; i++) begin
        if (!model.uc_grant_snap.exists(items[i].id)) begin
          report_error($sformatf("IM %0d descriptor taken in the first cycle after reset was never granted", i));
        end
      end
      set_limits(8);
      ahb_idle();
      uc_load = 0.3;
    end
    drain(300);
    check_registers();
    finish_run($sformatf(", resets %0d", resets_done));
  endtask

  // ==========================================================================
  // Run: per-port order
  // ==========================================================================
  task automatic run_order();
    bring_up();
    for (int g = 0; g < 24; g++) begin
      write_group(g, random_bitmap(1 + rng.below(6)));
    end
    start_block();
    uc_pattern  = 1;
    uc_load     = 0.55;
    mc_groups   = 24;
    mc_load     = 0.12;
    pending_cap = 40;
    return_min  = 16;
    return_max  = 80;
    wait_slots(400);
    drain(600);
    check_registers();
    finish_run($sformatf(", copies %0d", model.mc_copies));
  endtask

  // ==========================================================================
  // Run: pointer starvation and the unicast count limit
  // ==========================================================================
  task automatic run_starvation();
    int     k_om   = 2;
    int     a_om   = 5;
    int     b_om   = 6;
    int     bound  = 16;
    int     gap    = 0;
    int     gap_max = 0;
    int     served = 0;
    int     count_max = 0;

    bring_up();
    for (int w = 0; w < 16; w++) begin
      void'(ahb_post(1'b1, 'h100 + 4*w, (w < 2) ? 32'h0808_0808 : 32'h0));
    end
    start_block();
    return_min = 8;
    return_max = 24;
    ahb_idle();

    for (int s = 0; s < 200; s++) begin
      for (int i = 0; i <= 4; i++) begin
        while (model.uc_queue[i][k_om].size() + pending[i].size() < 10) begin
          void'(push_desc(i, uc_descriptor(rng.below(8), 8*k_om + rng.below(8)), 0, 1'b0));
        end
      end
      while (model.uc_queue[0][a_om].size() < 6 && pending[0].size() < 16) begin
        void'(push_desc(0, uc_descriptor(rng.below(8), 8*a_om + rng.below(8)), 0, 1'b0));
        void'(push_desc(0, uc_descriptor(rng.below(8), 8*b_om + rng.below(8)), 0, 1'b0));
      end
      wait_slots(1);
      if (s >= 10) begin
        if (model.uc_last_grant[0][k_om] == model.last_snap) begin
          served++;
        end
        gap = int'((model.last_snap - model.uc_last_grant[0][k_om]) / 16);
        if (gap > gap_max) begin
          gap_max = gap;
        end
      end
    end
    if (gap_max > bound) begin
      report_error($sformatf("IM 0 queue for OM %0d waited %0d slots, bound %0d", k_om, gap_max, bound));
    end
    $display("starvation: IM 0 queue OM %0d served in %0d of 190 slots, longest wait %0d slots (bound %0d)", k_om, served, gap_max, bound);
    $display("FIGURE starvation_wait_slots %0d", gap_max);
    drain(600);

    // Unicast count limit: every link closed, IM 5 sends only to OM 3
    set_limits(0);
    ahb_idle();
    for (int s = 0; s < 140; s++) begin
      for (int p = 0; p < 8; p++) begin
        if (pending[5].size() < 16) begin
          void'(push_desc(5, uc_descriptor(p, 24 + p), 0, 1'b0));
        end
      end
      wait_slots(1);
    end
    count_max = model.uc_max_backlog;
    if (count_max < 1008) begin
      report_error($sformatf("IM 5 stopped at %0d unicast cells for OM 3, below the 1008 of section 4.2", count_max));
    end
    if (desc_ready[5]) begin
      report_error("desc_ready of IM 5 high with 1008 or more cells counted (section 4.2)");
    end
    pending[5].delete();
    set_limits(8);
    drain(400);
    check_registers();
    finish_run($sformatf(", longest wait %0d slots (bound %0d), largest unicast count %0d", gap_max, bound, count_max));
  endtask


  // ==========================================================================
  // Run: ring index uniqueness
  // ==========================================================================
  task automatic run_ring();
    int live_max_seen = 0;
    int low_while_full = 0;

    bring_up();
    write_group(0, 64'h8000_0000_0000_0001);
    for (int g = 1; g < 8; g++) begin
      write_group(g, 64'd1 << (8*(g - 1) + g));
    end
    start_block();
    return_min = 8;
    return_max = 24;

    // Credits of OM 7 held, so the cell of group 0 blocks every ring behind it
    for (int m = 0; m < NUM_CM; m++) begin
      credit_hold[8*m + 7] = 1'b1;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < NUM_IM; i++) begin
        void'(push_desc(i, mc_descriptor(0, 0), 0, 1'b0));
      end
      for (int s = 0; s < 140; s++) begin
        for (int i = 0; i < NUM_IM; i++) begin
          while (pending[i].size() < 12) begin
            void'(push_desc(i, mc_descriptor(rng.below(8), 1 + rng.below(6)), 0, 1'b0));
          end
          if (model.live_entries(i) > live_max_seen) begin
            live_max_seen = model.live_entries(i);
          end
        end
        wait_slots(1);
      end
      for (int i = 0; i < NUM_IM; i++) begin
        if (model.live_entries(i) >= 248 && desc_ready[i]) begin
          report_error($sformatf("IM %0d desc_ready high with %0d live ring entries (section 4.2)", i, model.live_entries(i)));
        end
        if (model.live_entries(i) >= 248) begin
          low_while_full++;
        end
      end

      // Release OM 7 and let the rings turn over
      for (int m = 0; m < NUM_CM; m++) begin
        credit_hold[8*m + 7] = 1'b0;
      end
      wait_slots(60);
      for (int m = 0; m < NUM_CM; m++) begin
        credit_hold[8*m + 7] = 1'b1;
      end
    end

    // Discards at the live limit. The rings fill with cells of group 8 while
    // every link is closed, and group 8 then moves to a disjoint OM, so the
    // oldest live cell of each IM waits for its discard grant while the
    // stream keeps the ring at 248 entries.
    drain(800);
    write_group(8, 64'h0000_0000_0000_0001);
    set_limits(0);
    ahb_idle();
    for (int i = 0; i < NUM_IM; i++) begin
      for (int n = 0; n < 300; n++) begin
        void'(push_desc(i, mc_descriptor(n % 8, 8), 0, 1'b1));
      end
    end
    wait_slots(20);
    for (int i = 0; i < NUM_IM; i++) begin
      if (model.live_entries(i) < LIVE_LIMIT) begin
        report_error($sformatf("IM %0d holds %0d live ring entries with every link closed, expected %0d", i, model.live_entries(i), LIVE_LIMIT));
      end
    end
    write_group(8, 64'h0000_0000_0000_0100);
    ahb_idle();
    set_limits(8);
    ahb_idle();
    wait_slots(16);
    drain(800);

    // Every credit held: the rings fill with cells that cannot move
    for (int l = 0; l < NUM_LINKS; l++) begin
      credit_hold[l] = 1'b1;
    end
    mc_groups = 8;
    mc_load   = 0.6;
    wait_slots(80);
    for (int i = 0; i < NUM_IM; i++) begin
      if (model.live_entries(i) > live_max_seen) begin
        live_max_seen = model.live_entries(i);
      end
    end
    drain(800);
    check_registers();
    $display("FIGURE ring_live_max %0d", model.mc_max_live);
    if (model.mc_max_live > 255) begin
      report_error($sformatf("%0d live ring entries, more than the ring has indices (section 6.2)", model.mc_max_live));
    end
    finish_run($sformatf(", largest live ring %0d (%0d while sampled, %0d at the pins), rings at 248 or more %0d, multicast cells on IM 0 %0d",
                         model.mc_max_live, live_max_seen, live_peak, low_while_full, model.mc_next_seq[0]));
  endtask

  // ==========================================================================
  // Run: slot framing and registers
  // ==========================================================================
  task automatic run_framing();
    bit [31:0] value;
    ahb_request r;

    bring_up();

    // Idle before START: beats with no cell
    uc_load = 0.3;
    wait_slots(20);
    if (model.uc_grants != 0) begin
      report_error("grants before START");
    end
    ahb_check('h008);
    start_block();
    ahb_check('h008);
    wait_slots(10);
    uc_load = 0.0;
    wait_slots(30);

    // Registers, with exactly the one wait state of every transfer
    ahb_extra_wait = 1;
    ahb_check('h000);
    ahb_read('h040, value);
    if (value != 32'd0) begin
      report_error($sformatf("unmapped register reads %08h", value));
    end
    ahb_write('h000, 32'hFFFF_FFFF);
    ahb_write('h014, 32'hFFFF_FFFF);
    ahb_check('h000);
    ahb_check('h014);
    for (int l = 0; l < 4; l++) begin
      om_depth[l] = 63;
    end
    ahb_write('h100, 32'hFFFF_FFFF);
    ahb_check('h100);
    ahb_write('h100, 32'h0808_0808);

    // Every LIMIT bit at one, at zero and at random values
    for (int pass = 0; pass < 4; pass++) begin
      for (int w = 0; w < 16; w++) begin
        bit [31:0] word = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : rng.next();
        ahb_write('h100 + 4*w, word);
      end
      for (int w = 0; w < 16; w++) begin
        ahb_check('h100 + 4*w);
      end
    end
    set_limits(8);
    ahb_idle();
    ahb_read('h800, value);
    if (value != 32'd0) begin
      report_error("group table read returns data");
    end
    r = ahb_post(1'b1, 'h004, 32'd0);
    r.size = 3'd1;
    ahb_wait(r);
    r = ahb_post(1'b0, 'h000, 32'd0);
    r.size = 3'd0;
    ahb_wait(r);
    ahb_check('h004);
    ahb_extra_wait = 1;

    // Light traffic, then idle with START cleared
    for (int g = 0; g < 8; g++) begin
      write_group(g, random_bitmap(1 + rng.below(8)));
    end
    ahb_idle();
    mc_groups = 8;
    uc_load   = 0.2;
    mc_load   = 0.05;
    wait_slots(40);
    drain(300);
    check_registers();
    ahb_write('h004, 32'd0);
    uc_load = 0.2;
    wait_slots(10);
    uc_load = 0.0;
    ahb_check('h008);
    ahb_write('h004, 32'd1);
    drain(300);
    check_registers();
    finish_run($sformatf(", first beats %0d", first_cycles.size()));
  endtask

  // ==========================================================================
  // Run: mixed random traffic
  // ==========================================================================
  task automatic run_mixed();
    bring_up();
    for (int g = 0; g < 64; g++) begin
      write_group(g, random_bitmap(1 + rng.below(8)));
    end
    start_block();
    exact_phase = 1'b0;
    mc_groups   = 64;
    uc_load     = 0.5;
    mc_load     = 0.12;
    pending_cap = 48;
    return_min  = 4;
    return_max  = 100;
    for (int s = 0; s < 12; s++) begin
      wait_slots(40);
      if (s % 3 == 1) begin
        set_link_limit(rng.below(64), rng.below(10));
        set_link_limit(rng.below(64), 8 + rng.below(20));
      end
      if (s % 3 == 2) begin
        int g = rng.below(64);
        write_group(g, random_bitmap(1 + rng.below(8)));
      end
      uc_pattern = rng.below(3);
    end
    set_limits(8);
    drain(800);
    check_registers();
    finish_run($sformatf(", exact slots %0d", model.uc_exact_slots));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      om_occupancy[l]     = 0;
      om_depth[l]         = LIMIT_RESET;
      credit_hold[l]      = 1'b0;
      force_return_at[l]  = -1;
      return_at_commit[l] = 1'b0;
    end
    for (int i = 0; i < NUM_IM; i++) begin
      ready_low_cycles[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("keep_going")) begin
      keep_going = 1'b1;
    end
    run_name = test_name;
    rng      = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    model    = new();

    case (test_name)
      "workload":     begin watchdog_at = 60000;  run_workload();      end
      "mcast_cover":  begin watchdog_at = 40000;  run_mcast_cover();   end
      "offer":        begin watchdog_at = 40000;  run_offer();         end
      "rewrite":      begin watchdog_at = 60000;  run_rewrite();       end
      "credits":      begin watchdog_at = 60000;  run_credits();       end
      "reset_phases": begin watchdog_at = 60000;  run_reset_phases();  end
      "first_access": begin watchdog_at = 20000;  run_first_access();  end
      "order":        begin watchdog_at = 40000;  run_order();         end
      "starvation":   begin watchdog_at = 60000;  run_starvation();    end
      "ring":         begin watchdog_at = 60000;  run_ring();          end
      "framing":      begin watchdog_at = 20000;  run_framing();       end
      "mixed":        begin watchdog_at = 60000;  run_mixed();         end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
