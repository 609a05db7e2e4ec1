diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index b32c090..6d1fea1 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -6,8 +6,7 @@
 set clk_period 10000
 source constraints/clock.tcl
 
-# scan_en is high for the whole of scan shift, so only the scan inputs of the flops and the test enables of the clock gates are timed
-set_case_analysis 1 [get_ports scan_en]
+# scan_en is left free, so that its path from the port to the scan enables of the flops and the test enables of the clock gates is timed against its shift budget. The functional inputs of the scan flops are then timed at the shift period too, which they meet with the margin of the functional mode.
 
 # ----------------------------------------------------------------------------
 # Port budgets
diff --git a/rtl/gauley_sch.sv b/rtl/gauley_sch.sv
index b4cc863..ec3460a 100644
--- a/rtl/gauley_sch.sv
+++ b/rtl/gauley_sch.sv
@@ -66,18 +66,27 @@ module gauley_sch
 
   logic [REGIONS-1:0]      core_rst;
   logic [REGIONS-1:0]      slot_run;
+  logic                    slot_run_next;
+  logic                    core_rst_next;
   logic [REGIONS-1:0][3:0] slot_cycle;
+  logic                    sched_rst;
 
   gsch_slot_ctrl #(
     .REGIONS (REGIONS)
   ) u_slot_ctrl (
-    .clk        (clk),
-    .rst_req    (rst_req),
-    .core_rst   (core_rst),
-    .slot_run   (slot_run),
-    .slot_cycle (slot_cycle)
+    .clk           (clk),
+    .rst_req       (rst_req),
+    .core_rst      (core_rst),
+    .slot_run      (slot_run),
+    .slot_run_next (slot_run_next),
+    .core_rst_next (core_rst_next),
+    .slot_cycle    (slot_cycle)
   );
 
+  // The schedule output clears its streams at the edge at which the internal
+  // reset asserts, so that no discard grant is at the pins in its first cycle
+  assign sched_rst = core_rst[REG_EAST] | core_rst_next;
+
   // --------------------------------------------------------------------------
   // Register slave
   // --------------------------------------------------------------------------
@@ -196,6 +205,7 @@ module gauley_sch
       .clk             (clk),
       .core_rst        (core_rst[i]),
       .slot_run        (slot_run[i]),
+      .slot_run_next   (slot_run_next),
       .slot_cycle      (slot_cycle[i]),
       .scan_en         (scan_en),
       .desc_valid      (desc_valid[i]),
@@ -337,7 +347,7 @@ module gauley_sch
   // --------------------------------------------------------------------------
   gsch_sched_out u_sched_out (
     .clk           (clk),
-    .core_rst      (core_rst[REG_EAST]),
+    .core_rst      (sched_rst),
     .slot_run      (slot_run[REG_EAST]),
     .slot_cycle    (slot_cycle[REG_EAST]),
     .scan_en       (scan_en),
diff --git a/rtl/gsch_enqueue.sv b/rtl/gsch_enqueue.sv
index 1a66a87..b8c8fbb 100644
--- a/rtl/gsch_enqueue.sv
+++ b/rtl/gsch_enqueue.sv
@@ -9,6 +9,7 @@ module gsch_enqueue
   input  logic                                  clk,
   input  logic                                  core_rst,
   input  logic                                  slot_run,
+  input  logic                                  slot_run_next,
   input  logic [3:0]                            slot_cycle,
   input  logic                                  scan_en,
   input  logic                                  desc_valid,
@@ -55,8 +56,11 @@ module gsch_enqueue
   localparam int SLOT_WIDTH          = $clog2(SLOTS);
   localparam int COUNT_WIDTH         = $clog2(SLOTS + 1);
   localparam int BUFFER_DEPTH        = 4;
-  localparam int FETCH_DEPTH         = 2;
-  localparam int DISCARD_DEPTH       = W;
+  localparam int FETCH_DEPTH         = W;
+  localparam int FETCH_PTR_WIDTH     = $clog2(FETCH_DEPTH);
+  localparam int FETCH_COUNT_WIDTH   = $clog2(FETCH_DEPTH + 1);
+  localparam int READ_AHEAD          = W - 2;
+  localparam int DISCARD_DEPTH       = W + READ_AHEAD;
   localparam int DISCARD_COUNT_WIDTH = $clog2(DISCARD_DEPTH + 1);
   localparam int LIVE_LIMIT          = 248;
 
@@ -224,31 +228,33 @@ module gsch_enqueue
   // --------------------------------------------------------------------------
   // Group-table port
   // --------------------------------------------------------------------------
-  // Order of priority: AHB table write, prefetch lookup, descriptor lookup
-  logic [FETCH_DEPTH-1:0][18:0] fetch_entry;
-  logic                         fetch_head;
-  logic                         fetch_tail;
-  logic [1:0]                   fetch_count;
-  logic                         fetch_lookup;
-  logic [2:0]                   fetch_src;
-  logic [7:0]                   fetch_fanout;
-  logic [7:0]                   fetch_group;
-  logic                         gt_wdata_clk;
+  // Order of priority: AHB table write, prefetch lookup, descriptor lookup.
+  // A prefetch lookup also waits for a window entry to take its result, and
+  // descriptor lookups use the port meanwhile.
+  logic [FETCH_DEPTH-1:0][18:0]   fetch_entry;
+  logic [FETCH_PTR_WIDTH-1:0]     fetch_head;
+  logic [FETCH_PTR_WIDTH-1:0]     fetch_tail;
+  logic [FETCH_COUNT_WIDTH-1:0]   fetch_count;
+  logic                           fetch_lookup;
+  logic                           fetch_room;
+  logic [2:0]                     fetch_src;
+  logic [7:0]                     fetch_fanout;
+  logic [7:0]                     fetch_group;
+  logic                           gt_wdata_clk;
 
   assign fetch_src    = fetch_entry[fetch_head][18:16];
   assign fetch_fanout = fetch_entry[fetch_head][15:8];
   assign fetch_group  = fetch_entry[fetch_head][7:0];
-  assign fetch_lookup = ~gt_wr_valid & (fetch_count != 2'd0);
-  assign lookup_issue = ~gt_wr_valid & (fetch_count == 2'd0) & (buffer_count != 3'd0);
+  assign fetch_lookup = ~gt_wr_valid & (fetch_count != '0) & fetch_room;
+  assign lookup_issue = ~gt_wr_valid & ~fetch_lookup & (buffer_count != 3'd0);
 
+  // A table write reaches the macro in the first cycle of the internal reset
+  // too. The AHB slave completes a high-word write with OKAY up to the edge at
+  // which the reset asserts, gt_wr_valid follows one cycle later, and the
+  // table keeps its contents through reset.
   always_ff @(posedge clk) begin
-    if (core_rst) begin
-      gt_ce <= 1'b0;
-      gt_we <= 1'b0;
-    end else begin
-      gt_ce <= gt_wr_valid | fetch_lookup | lookup_issue;
-      gt_we <= gt_wr_valid;
-    end
+    gt_ce <= gt_wr_valid | (~core_rst & (fetch_lookup | lookup_issue));
+    gt_we <= gt_wr_valid;
   end
 
   always_ff @(posedge clk) begin
@@ -330,7 +336,11 @@ module gsch_enqueue
   // --------------------------------------------------------------------------
   // Multicast-queue port
   // --------------------------------------------------------------------------
-  // Ring writes have priority over prefetch reads
+  // Ring writes have priority over prefetch reads. A read may run up to
+  // READ_AHEAD cells ahead of window room and wait in the fetch buffer, so
+  // that the cells behind the next heads are read before the commit frees
+  // their entries. After the commit too few cycles are left for MC_WINDOW
+  // reads beside the eight ring writes of a slot.
   logic [2:0]               ring_read_valid;
   logic [1:0]               ring_reads_pending;
   logic [COUNT_WIDTH-1:0]   window_count;
@@ -341,8 +351,8 @@ module gsch_enqueue
 
   assign ring_read = ~ring_write
                    & (read_ptr != write_ptr)
-                   & ({1'b0, ring_reads_pending} + {1'b0, fetch_count} < 3'(FETCH_DEPTH))
-                   & ({1'b0, window_count} + {1'b0, fetch_inflight} < (COUNT_WIDTH+1)'(SLOTS))
+                   & (32'(ring_reads_pending) + 32'(fetch_count) < FETCH_DEPTH)
+                   & ({1'b0, window_count} + {1'b0, fetch_inflight} < (COUNT_WIDTH+1)'(SLOTS + READ_AHEAD))
                    & (32'(fetch_inflight) + 32'(discard_count) < DISCARD_DEPTH);
 
   always_ff @(posedge clk) begin
@@ -387,16 +397,20 @@ module gsch_enqueue
     end
   end
 
-  // Ring entries wait here for the group-table port
+  // Ring entries wait here for the group-table port and a window entry
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      fetch_head  <= 1'b0;
-      fetch_tail  <= 1'b0;
+      fetch_head  <= '0;
+      fetch_tail  <= '0;
       fetch_count <= '0;
     end else begin
-      fetch_head  <= fetch_head ^ fetch_lookup;
-      fetch_tail  <= fetch_tail ^ ring_read_valid[2];
-      fetch_count <= fetch_count + 2'(ring_read_valid[2]) - 2'(fetch_lookup);
+      if (fetch_lookup) begin
+        fetch_head <= (32'(fetch_head) == FETCH_DEPTH - 1) ? '0 : fetch_head + 1'b1;
+      end
+      if (ring_read_valid[2]) begin
+        fetch_tail <= (32'(fetch_tail) == FETCH_DEPTH - 1) ? '0 : fetch_tail + 1'b1;
+      end
+      fetch_count <= fetch_count + FETCH_COUNT_WIDTH'(ring_read_valid[2]) - FETCH_COUNT_WIDTH'(fetch_lookup);
     end
   end
 
@@ -461,6 +475,28 @@ module gsch_enqueue
 
   assign slot_free = ~slot_used & ~slot_held;
 
+  // Room for a prefetch lookup
+  // Held slots are released at the end of cycle 3, so a lookup in cycles 1 to
+  // 3, whose result arrives three cycles later, counts them as free. Without
+  // read-ahead a ring read is issued only with a window entry free for it.
+  logic [SLOTS-1:0]       slot_free_at_append;
+  logic [COUNT_WIDTH-1:0] free_at_append;
+  logic [1:0]             fetch_lookups;
+
+  assign slot_free_at_append = slot_free | (slot_held & {SLOTS{(slot_cycle >= 4'd1) && (slot_cycle <= 4'd3)}});
+  assign fetch_lookups       = 2'(lookup_valid[0] & lookup_fetch[0])
+                             + 2'(lookup_valid[1] & lookup_fetch[1])
+                             + 2'(lookup_valid[2] & lookup_fetch[2]);
+
+  always_comb begin
+    free_at_append = '0;
+    for (int s = 0; s < SLOTS; s++) begin
+      free_at_append = free_at_append + COUNT_WIDTH'(slot_free_at_append[s]);
+    end
+  end
+
+  assign fetch_room = (READ_AHEAD == 0) || (32'(free_at_append) > 32'(fetch_lookups));
+
   always_comb begin
     slot_alloc  = '0;
     alloc_index = '0;
@@ -790,9 +826,11 @@ module gsch_enqueue
   // --------------------------------------------------------------------------
   // Descriptor ready
   // --------------------------------------------------------------------------
-  // Two more descriptors can arrive before a low desc_ready takes effect
+  // Two more descriptors can arrive before a low desc_ready takes effect.
+  // slot_run_next is low in the cycle before the internal reset asserts, so
+  // that no descriptor is taken at an edge at which the unit is in reset.
   always_ff @(posedge clk) begin
-    if (core_rst) begin
+    if (core_rst || !slot_run_next) begin
       desc_ready <= 1'b0;
     end else begin
       desc_ready <= slot_run
diff --git a/rtl/gsch_slot_ctrl.sv b/rtl/gsch_slot_ctrl.sv
index 866f51f..1f5130c 100644
--- a/rtl/gsch_slot_ctrl.sv
+++ b/rtl/gsch_slot_ctrl.sv
@@ -10,6 +10,8 @@ module gsch_slot_ctrl
   input  logic                    rst_req,
   output logic [REGIONS-1:0]      core_rst,
   output logic [REGIONS-1:0]      slot_run,
+  output logic                    slot_run_next,
+  output logic                    core_rst_next,
   output logic [REGIONS-1:0][3:0] slot_cycle
 );
 
@@ -45,6 +47,11 @@ module gsch_slot_ctrl
   assign stop_pending_next = stop & ~reset_next;
   assign beats_shift_next  = {beats_shift[5:0], commit};
 
+  // The values that the region copies take at the next edge, for ports that
+  // must change at the edge at which the internal reset asserts
+  assign slot_run_next     = running_next;
+  assign core_rst_next     = reset_next;
+
   (* keep *)
   always_ff @(posedge clk) begin
     reset_active <= reset_next;
diff --git a/tb/burst_window.sh b/tb/burst_window.sh
new file mode 100755
index 0000000..9c2409f
--- /dev/null
+++ b/tb/burst_window.sh
@@ -0,0 +1,52 @@
+#!/bin/bash
+# ============================================================================
+# burst_window.sh : burst head supply run at each MC_WINDOW
+# ============================================================================
+# Usage: tb/burst_window.sh [OUT [PLUSARGS]], with MODELS set to the folder of
+# cells.v and fakeram.v and WINDOWS to the sizes (default 2 4 8). Pass
+# +keep_going to see the figures of every burst place after a failure.
+set -euo pipefail
+
+root=$(cd "$(dirname "$0")/.." && pwd)
+out=$(realpath -m "${1:-$root/build/burst}")
+models=${MODELS:-$root/build/models}
+windows=${WINDOWS:-2 4 8}
+
+cd "$root"
+failed=0
+rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
+bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
+
+for window in $windows; do
+  dir=$out/window$window
+  rm -rf "$dir"
+  mkdir -p "$dir/rtl"
+  cp $rtl "$dir/rtl/"
+
+  # The sign-off bench cannot override parameters, so the copy's default changes
+  sed -i "s/parameter int MC_WINDOW = 2/parameter int MC_WINDOW = $window/" "$dir/rtl/gauley_sch.sv"
+  grep -q "parameter int MC_WINDOW = $window" "$dir/rtl/gauley_sch.sv"
+
+  files=""
+  for file in $rtl; do
+    files="$files $dir/rtl/$(basename "$file")"
+  done
+
+  verilator --binary --timing --timescale 1ns/1ps \
+    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
+    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
+    --output-groups 4 --output-split-cfuncs 1000 -j 4 \
+    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
+    --Mdir "$dir/obj" --top-module gauley_sch_tb -o bench \
+    "$models/fakeram.v" "$models/cells.v" $files $bench \
+    > "$dir/build.log" 2>&1
+
+  "$dir/obj/bench" +verilator+seed+1 +test=burst +period_ns=1.25 "${@:2}" > "$dir/run.log" 2>&1 || true
+  grep -E "^burst|^ERROR" "$dir/run.log" | head -20 || true
+  grep -E "^burst: " "$dir/run.log" || true
+  echo "MC_WINDOW $window: $(grep -E 'BENCH (PASS|FAIL)' "$dir/run.log" | tail -1)"
+  if grep -q "BENCH FAIL" "$dir/run.log" || ! grep -q "BENCH PASS" "$dir/run.log"; then
+    failed=1
+  fi
+done
+exit $failed
diff --git a/tb/gauley_sch_tb.sv b/tb/gauley_sch_tb.sv
index 449e33e..55d29d2 100644
--- a/tb/gauley_sch_tb.sv
+++ b/tb/gauley_sch_tb.sv
@@ -107,6 +107,7 @@ module gauley_sch_tb;
   bit     entry_checks  = 1'b0;
   bit     strict_entry  = 1'b0;
   int     resets_done   = 0;
+  longint quiet_from    = -1;
 
   // ==========================================================================
   // Slot phase
@@ -349,6 +350,7 @@ module gauley_sch_tb;
     bit [2:0]  size         = 3'd2;
     longint    not_before   = 0;
     bit        expect_error = 1'b0;
+    bit        either       = 1'b0;
     bit        model_error  = 1'b1;
     bit        allow_wait   = 1'b0;
     bit        met_reset    = 1'b0;
@@ -382,7 +384,7 @@ module gauley_sch_tb;
         expected = model.register_write(r.address, r.wdata, c);
       end
     end
-    if (r.error != expected) begin
+    if (r.error != expected && !r.either) begin
       string seen_text     = r.error ? "ERROR" : "OKAY";
       string expected_text = expected ? "ERROR" : "OKAY";
       report_error($sformatf("AHB %s 0x%03h: response %s, expected %s", r.write ? "write" : "read", r.address,
@@ -500,6 +502,9 @@ module gauley_sch_tb;
   longint   cells_in_slot  = 0;
   bit       supply_check   = 1'b0;
   longint   supply_slots   = 0;
+  longint   last_discard   = -1;
+  int       supply_fewest  = 99;
+  int       supply_expected[longint];
 
   // A cell waiting this long is past the queue and the prefetch stage (section 6.3)
   localparam int SUPPLY_AGE = 32;
@@ -507,10 +512,12 @@ module gauley_sch_tb;
   // Every head of the steady load is granted in full, so the multicast grants
   // of an IM count the heads that it presented
   function automatic void check_supply(longint snap);
+    supply_expected[snap] = 0;
     for (int i = 0; i < NUM_IM; i++) begin
       int waiting  = model.waiting_cells(i, snap, SUPPLY_AGE);
       int expected = (waiting < model.window) ? waiting : model.window;
       int granted  = 0;
+      supply_expected[snap] += expected;
       for (int j = 0; j < 8; j++) begin
         if (capture_valid[i][j] && capture_grant[i][j][15]) begin
           granted++;
@@ -522,6 +529,9 @@ module gauley_sch_tb;
       end
       if (expected == model.window) begin
         supply_slots++;
+        if (granted < supply_fewest) begin
+          supply_fewest = granted;
+        end
       end
     end
   endfunction
@@ -559,8 +569,8 @@ module gauley_sch_tb;
 
     // Reset entry and exit
     if (in_reset) begin
-      if (entry_checks && strict_entry && c == entry_cycle + 3 && desc_ready != 8'hFF) begin
-        report_error($sformatf("desc_ready %02h at edge 3 of the reset entry, low only from edge 4 (section 8)", desc_ready));
+      if (entry_checks && strict_entry && c == entry_cycle + 2 && desc_ready != 8'hFF) begin
+        report_error($sformatf("desc_ready %02h at edge 2 of the reset entry, the last descriptor is taken at edge 3 (section 8)", desc_ready));
       end
       if (entry_checks && c >= entry_cycle + 4 && desc_ready != 8'h00 && !ready_fell) begin
         report_error($sformatf("desc_ready %02h at edge %0d of the reset entry, low from edge 4 (section 8)", desc_ready, c - entry_cycle));
@@ -638,8 +648,22 @@ module gauley_sch_tb;
       first_expected = -1;
     end
 
-    // Beats
-    if (beat >= 0 && beat <= 7) begin
+    // Once the internal reset asserts (edge 3, or the cycle after the last
+    // committed beat), no port takes a transfer and every stream is zero
+    if (in_reset && c >= entry_cycle + 3 && !(beat >= 0 && beat <= 7)) begin
+      if (quiet_from < 0) begin
+        quiet_from = c;
+      end
+      if (grant_valid != 8'd0 || xsel_data != 32'd0 || cmask_data != 64'd0) begin
+        report_error($sformatf("grant_valid %02h select %08h mask %016h in the cycle after edge %0d of the reset entry, internal reset asserted at edge %0d (sections 8, 11)",
+                               grant_valid, xsel_data, cmask_data, c - entry_cycle, quiet_from - entry_cycle));
+      end
+      if (!ready_fell && desc_ready != 8'h00) begin
+        report_error($sformatf("desc_ready %02h after edge %0d of the reset entry, so a descriptor is taken at edge %0d, after the internal reset asserted at edge %0d (section 8)",
+                               desc_ready, c - entry_cycle, c + 1 - entry_cycle, quiet_from - entry_cycle));
+      end
+      beat = -1;
+    end else if (beat >= 0 && beat <= 7) begin
       for (int i = 0; i < NUM_IM; i++) begin
         capture_valid[i][beat] = grant_valid[i];
         capture_grant[i][beat] = grant_data[16*i +: 16];
@@ -665,6 +689,7 @@ module gauley_sch_tb;
             report_error($sformatf("IM %0d beat %0d carries %04h, only discard grants allowed (section 11.1)", i, beat, g));
           end else begin
             model.discard(i, int'(g[11:4]), c);
+            last_discard = c;
           end
         end
       end
@@ -677,11 +702,6 @@ module gauley_sch_tb;
         report_error($sformatf("stream data outside a slot: grant_valid %02h select %08h mask %016h", grant_valid, xsel_data, cmask_data));
       end
     end
-
-    // Beats 8 to 15 are not sent once the internal reset has started
-    if (in_reset && beat >= 8 && c >= entry_cycle + 12) begin
-      beat = -1;
-    end
   endfunction
 
   // ==========================================================================
@@ -695,6 +715,7 @@ module gauley_sch_tb;
     if (c == reset_fall_at) begin
       rst_n       = 1'b0;
       entry_cycle = c;
+      quiet_from  = -1;
       exit_cycle  = -1;
       in_reset    = 1'b1;
       ready_fell  = 1'b0;
@@ -1611,6 +1632,185 @@ module gauley_sch_tb;
     finish_run($sformatf(", largest count %0d, returns in a commit cycle %0d", model.max_count, commit_returns));
   endtask
 
+  // ==========================================================================
+  // Group high word at the reset entry
+  // ==========================================================================
+  // First cycle from the given one whose rising edge would be edge 1 of a
+  // reset that starts the given slot cycle
+  function automatic longint fall_for_phase(longint from, int slot_cycle);
+    longint fall = from;
+    while (phase_of(fall + 1) != slot_cycle) begin
+      fall++;
+    end
+    return fall;
+  endfunction
+
+  // Edge 1 starts cycle 5, after the last beat of the previous slot, so the
+  // internal reset asserts at edge 3. The high word's address phase is placed
+  // at edges 0, 1 and 2. At edge 0 the write must land, at edge 2 it must be
+  // held and end with ERROR, and at edge 1 either is allowed, provided that an
+  // OKAY has written the entry.
+  task automatic group_write_at_entry();
+    int        group     = 5;
+    bit [63:0] old_entry = 64'h0000_3C00_0000_2400;
+    bit [63:0] new_entry = 64'h00C3_0000_0000_0081;
+
+    uc_load = 0.0;
+    mc_load = 0.0;
+    for (int edge_index = 0; edge_index <= 2; edge_index++) begin
+      ahb_request low;
+      ahb_request high;
+      desc_item   cells[NUM_IM];
+      bit [63:0]  expected;
+      longint     fall;
+      int         done_edge;
+      string      response;
+
+      drain(300);
+      write_group(group, old_entry);
+      ahb_idle();
+      wait_slots(1);
+
+      fall = fall_for_phase(stable_cycle + 12, 5);
+      low  = ahb_post(1'b1, 'h800 + 8*group, new_entry[31:0]);
+      low.not_before    = fall - 8;
+      high = ahb_post(1'b1, 'h804 + 8*group, new_entry[63:32]);
+      high.not_before   = fall - 1 + edge_index;
+      high.model_error  = 1'b0;
+      high.allow_wait   = 1'b1;
+      high.expect_error = (edge_index == 2);
+      high.either       = (edge_index == 1);
+      reset_fall_at = fall;
+      reset_rise_at = fall + 20;
+      while (stable_cycle <= fall + 1 || in_reset) begin
+        @(posedge clk);
+      end
+
+      // The address phase is sampled at the edge after the cycle that drives it
+      if (!high.done || high.address_cycle != fall - 1 + edge_index) begin
+        report_error($sformatf("group high word: done %0d, address phase at edge %0d, intended edge %0d",
+                               high.done, high.address_cycle + 1 - fall, edge_index));
+      end
+      done_edge = int'(high.done_cycle + 1 - fall);
+      if (!high.error && done_edge > 3) begin
+        report_error($sformatf("group high word with its address phase at edge %0d completed with OKAY at edge %0d, inside the internal reset (section 8)",
+                               edge_index, done_edge));
+      end
+      if (high.error) begin
+        expected = old_entry;
+        response = "ERROR";
+      end else begin
+        expected = new_entry;
+        response = "OKAY";
+        model.table_write(group, new_entry, high.done_cycle + TABLE_DELAY);
+      end
+      $display("group write at reset entry: address phase at edge %0d, %s at edge %0d", edge_index, response, done_edge);
+
+      // Software waits for the OM queues, then one cell of the group on every IM
+      while (om_total() != 0) begin
+        wait_slots(1);
+      end
+      start_block();
+      for (int i = 0; i < NUM_IM; i++) begin
+        cells[i] = push_desc(i, mc_descriptor(0, group), 0, 1'b1);
+      end
+      wait_slots(8);
+      for (int i = 0; i < NUM_IM; i++) begin
+        mc_cell record;
+        if (!model.mc_by_id.exists(cells[i].id)) begin
+          report_error($sformatf("IM %0d: multicast descriptor of group %0d never accepted after the reset", i, group));
+          continue;
+        end
+        record = model.mc_by_id[cells[i].id];
+        if (!record.retired || record.served != om_fanout(expected)) begin
+          report_error($sformatf("group %0d high word with its address phase at edge %0d of the reset entry got %s, but the cell of IM %0d reached OMs %02h, expected %02h of entry %016h (sections 8 and 9.4)",
+                                 group, edge_index, response, i, record.served, om_fanout(expected), expected));
+        end
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Discard beats at the reset entry
+  // ==========================================================================
+  // Every IM queues cells of one group, which then moves to a disjoint OM.
+  // Once the heads and the prefetched cells have left, the cells behind them
+  // leave with discard grants, slot after slot, and the reset meets them at
+  // every cycle of the slot, with desc_valid high on every stream.
+  task automatic reset_discards();
+    int     group          = 40;
+    int     pending_beats  = 0;
+    int     discard_passes = 0;
+    longint discards_before;
+    int     waited;
+
+    uc_load      = 0.0;
+    mc_load      = 0.0;
+    return_min   = 4;
+    return_max   = 12;
+    drain(300);
+    strict_entry = 1'b1;
+    for (int slot_cycle = 0; slot_cycle < 16; slot_cycle++) begin
+      longint fall;
+
+      while (om_total() != 0) begin
+        wait_slots(1);
+      end
+      start_block();
+      write_group(group, 64'h0000_0000_0000_00FF);
+      ahb_idle();
+      for (int n = 0; n < 40; n++) begin
+        for (int i = 0; i < NUM_IM; i++) begin
+          void'(push_desc(i, mc_descriptor(n % 8, group), 0, 1'b1));
+        end
+      end
+      while (offered_left() != 0) begin
+        @(posedge clk);
+      end
+      wait_cycles(8);
+      discards_before = model.discards;
+      write_group(group, 64'h0000_0000_0000_FF00);
+      ahb_idle();
+      waited = 0;
+      while (model.discards == discards_before && waited < 40) begin
+        wait_slots(1);
+        waited++;
+      end
+      wait_slots(1);
+
+      fall = fall_for_phase(stable_cycle + 12, slot_cycle);
+      for (int n = 0; n < 32; n++) begin
+        for (int i = 0; i < NUM_IM; i++) begin
+          void'(push_desc(i, uc_descriptor(n % 8, 8*i + n % 8), fall - 6, 1'b1));
+        end
+      end
+      reset_fall_at = fall;
+      reset_rise_at = fall + 20;
+      while (stable_cycle <= fall + 1 || in_reset) begin
+        @(posedge clk);
+      end
+      if (quiet_from > fall + 3) begin
+        pending_beats++;
+      end
+      if (last_discard > fall) begin
+        discard_passes++;
+      end
+      for (int i = 0; i < NUM_IM; i++) begin
+        pending[i].delete();
+      end
+    end
+    strict_entry = 1'b0;
+    if (discard_passes == 0) begin
+      report_error("reset sweep: no discard grant was at the pins after edge 1 of any reset entry");
+    end
+    $display("reset discards: 16 entries, %0d with committed beats after edge 2, %0d with a discard grant after edge 1",
+             pending_beats, discard_passes);
+    while (om_total() != 0) begin
+      wait_slots(1);
+    end
+    start_block();
+  endtask
+
   // ==========================================================================
   // Run: reset at every phase of the slot
   // ==========================================================================
@@ -1659,6 +1859,8 @@ module gauley_sch_tb;
       check_registers();
       start_block();
     end
+    group_write_at_entry();
+    reset_discards();
     uc_load = 0.5;
     mc_load = 0.1;
     wait_slots(20);
@@ -2089,6 +2291,145 @@ module gauley_sch_tb;
     finish_run($sformatf(", exact slots %0d", model.uc_exact_slots));
   endtask
 
+  // ==========================================================================
+  // Run: head supply under the burst load
+  // ==========================================================================
+  // Not one of the sign-off runs. It reads MC_WINDOW from ID, so that the
+  // same bench can be built against the RTL at each accepted window size.
+  // IM i sends group 200 + i, whose ports are all in OM i, from ports 0 to 7
+  // in cycles p to p + 7 of ten slots in a row. Each credit comes back 3
+  // cycles after its cell and every limit is 63, so every head can be granted
+  // in full, and the multicast grants of a slot then count the heads
+  // presented. The matcher's three rounds do not always find those grants at
+  // MC_WINDOW = 4 and 8, and the grant checks then fail.
+  // HEADS is also read in every slot of the burst, and its rise at each
+  // snapshot must reach the sum over IMs of the heads that section 6.3 asks
+  // for. That sum check does not rest on the grants, but one IM that
+  // presents more than it must can hide another's shortfall.
+  task automatic run_burst();
+    int        load_slots = 10;
+    int        waited;
+    bit [31:0] heads_before;
+    bit [31:0] heads_after;
+    bit [31:0] heads_total;
+    bit [31:0] grants_total;
+    real       rise;
+    real       rise_low   = 1.0e9;
+    int        fewest_low = 99;
+    int        late_total = 0;
+    longint    heads_cycles[$];
+    bit [31:0] heads_values[$];
+    bit [31:0] heads_read;
+    int        heads_checked = 0;
+    int        heads_short   = 0;
+
+    bring_up();
+    for (int i = 0; i < NUM_IM; i++) begin
+      write_group(200 + i, 64'hFF << (8*i));
+    end
+    set_limits(63);
+    ahb_idle();
+    start_block();
+    exact_phase  = 1'b0;
+    return_min   = 3;
+    return_max   = 3;
+    supply_check = 1'b1;
+
+    for (int place = 0; place < 16; place++) begin
+      longint   base = snapshot_after(stable_cycle + 20) + place;
+      desc_item items[$];
+      int       late = 0;
+      for (int s = 0; s < load_slots; s++) begin
+        for (int p = 0; p < 8; p++) begin
+          for (int i = 0; i < NUM_IM; i++) begin
+            items.push_back(push_desc(i, mc_descriptor(p, 200 + i), base + 16*s + p - 1, 1'b1));
+          end
+        end
+      end
+
+      // HEADS over slots 4 to 9 of the burst, read at the same slot cycle
+      supply_fewest = 99;
+      while (stable_cycle < base + 16*4 || phase_of(stable_cycle) != 4) begin
+        @(posedge clk);
+      end
+      heads_cycles.delete();
+      heads_values.delete();
+      for (int s = 0; s <= load_slots - 4; s++) begin
+        while (phase_of(stable_cycle) != 4) begin
+          @(posedge clk);
+        end
+        heads_cycles.push_back(stable_cycle);
+        ahb_read('h020, heads_read);
+        heads_values.push_back(heads_read);
+        @(posedge clk);
+      end
+      heads_before = heads_values[0];
+      heads_after  = heads_values[heads_values.size() - 1];
+      rise = real'(heads_after - heads_before) / real'(heads_values.size() - 1);
+      if (rise < rise_low) begin
+        rise_low = rise;
+      end
+
+      waited = 0;
+      while (model.mc_backlog() != 0 || offered_left() != 0) begin
+        wait_slots(1);
+        waited++;
+        if (waited > 80) begin
+          report_error($sformatf("burst at cycle %0d: %0d multicast cells left after 80 slots", place, model.mc_backlog()));
+          break;
+        end
+      end
+      if (supply_fewest < fewest_low) begin
+        fewest_low = supply_fewest;
+      end
+
+      // Heads presented at each snapshot between two reads of HEADS, once
+      // the supply figure of the last one is in
+      wait_slots(2);
+      for (int k = 0; k + 1 < heads_values.size(); k++) begin
+        longint snap = snapshot_after(heads_cycles[k]);
+        int     rose = int'(heads_values[k + 1] - heads_values[k]);
+        if (heads_cycles[k + 1] - heads_cycles[k] != 16) begin
+          report_error($sformatf("burst at cycle %0d: HEADS read %0d cycles after the previous read, expected 16",
+                                 place, heads_cycles[k + 1] - heads_cycles[k]));
+        end else if (!supply_expected.exists(snap)) begin
+          report_error($sformatf("burst at cycle %0d: no supply figure for the snapshot at cycle %0d", place, snap));
+        end else if (rose < supply_expected[snap]) begin
+          report_error($sformatf("burst at cycle %0d: HEADS rose by %0d at the snapshot of cycle %0d, expected at least %0d (section 6.3)",
+                                 place, rose, snap, supply_expected[snap]));
+          heads_short++;
+        end
+        heads_checked++;
+      end
+
+      // Descriptors that desc_ready held back move the burst out of place
+      foreach (items[n]) begin
+        if (items[n].accept_cycle != items[n].not_before + 1) begin
+          late++;
+        end
+      end
+      late_total += late;
+      $display("burst at cycle %2d: HEADS rises %.1f per slot (%.2f per IM), fewest heads at a full window %0d, descriptors taken late %0d",
+               place, rise, rise / 8.0, supply_fewest, late);
+    end
+    supply_check = 1'b0;
+
+    // Each cell takes one grant, so HEADS equals MC_GRANTS only if every
+    // head was granted in full at the first snapshot that presented it
+    ahb_read('h020, heads_total);
+    ahb_read('h018, grants_total);
+    if (heads_total != grants_total) begin
+      report_error($sformatf("HEADS reads %0d and MC_GRANTS %0d, so some head was presented and not granted in full (section 6.3)",
+                             heads_total, grants_total));
+    end
+    $display("burst: HEADS checked at %0d snapshots, %0d short of the heads that section 6.3 asks for", heads_checked, heads_short);
+    $display("FIGURE burst_heads_rise_min %.1f", rise_low);
+    drain(100);
+    check_registers();
+    finish_run($sformatf(", MC_WINDOW %0d, HEADS rise at least %.1f per slot, fewest heads at a full window %0d, full windows %0d, descriptors taken late %0d",
+                         model.window, rise_low, fewest_low, supply_slots, late_total));
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
@@ -2125,6 +2466,7 @@ module gauley_sch_tb;
       "ring":         begin watchdog_at = 60000;  run_ring();          end
       "framing":      begin watchdog_at = 20000;  run_framing();       end
       "mixed":        begin watchdog_at = 60000;  run_mixed();         end
+      "burst":        begin watchdog_at = 60000;  run_burst();         end
       default: begin
         report_error($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
