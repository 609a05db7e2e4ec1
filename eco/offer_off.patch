diff -ruN a/rtl/gauley_sch.sv b/rtl/gauley_sch.sv
--- a/rtl/gauley_sch.sv
+++ b/rtl/gauley_sch.sv
@@ -82,6 +82,7 @@
   // Register slave
   // --------------------------------------------------------------------------
   logic                              start;
+  logic                              offer_off_slot;
   logic [NUM_LINKS-1:0][LIMIT_WIDTH-1:0] limit;
   logic [NUM_LINKS-1:0][LIMIT_WIDTH-1:0] outstanding;
   logic [NUM_LINKS-1:0]              credit_err;
@@ -116,6 +117,7 @@
     .ahb_hreadyout   (ahb_hreadyout),
     .ahb_hresp       (ahb_hresp),
     .start           (start),
+    .offer_off_slot  (offer_off_slot),
     .limit           (limit),
     .outstanding     (outstanding),
     .credit_err      (credit_err),
@@ -282,7 +284,9 @@
     logic [NUM_IM-1:0] any_req;
     logic [NUM_IM-1:0] any_gnt;
 
-    // An uplink is blocked when it sent link requests in round 3 and none was granted
+    // An uplink is blocked when it sent link requests in round 3 and none
+    // was granted. With CTRL.OFFER_OFF sampled at the snapshot no uplink is
+    // blocked, so that no link makes an offer in that slot.
     always_comb begin
       any_req = '0;
       any_gnt = '0;
@@ -292,7 +296,7 @@
       end
     end
 
-    assign cm_blocked[m] = any_req & ~any_gnt;
+    assign cm_blocked[m] = any_req & ~any_gnt & {NUM_IM{~offer_off_slot}};
 
     for (genvar k = 0; k < NUM_OM; k++) begin : u_link
 
diff -ruN a/rtl/gsch_ahb_regs.sv b/rtl/gsch_ahb_regs.sv
--- a/rtl/gsch_ahb_regs.sv
+++ b/rtl/gsch_ahb_regs.sv
@@ -30,6 +30,7 @@
   output logic                                  ahb_hreadyout,
   output logic                                  ahb_hresp,
   output logic                                  start,
+  output logic                                  offer_off_slot,
   output logic [NUM_LINKS-1:0][LIMIT_WIDTH-1:0] limit,
   input  logic [NUM_LINKS-1:0][LIMIT_WIDTH-1:0] outstanding,
   input  logic [NUM_LINKS-1:0]                  credit_err,
@@ -159,6 +160,8 @@
   logic                 seq_err;
   logic [NUM_LINKS-1:0] credit_err_flag;
 
+  logic offer_off;
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       start <= 1'b0;
@@ -169,6 +172,14 @@
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
+      offer_off <= 1'b0;
+    end else if (apply && word == ADDR_CTRL) begin
+      offer_off <= wdata_q[1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
       seq_err <= 1'b0;
     end else if (refuse && sequence_fault && !rst_req) begin
       seq_err <= 1'b1;
@@ -323,6 +334,15 @@
     end
   end
 
+  // Offer round switch, held for a whole slot from its snapshot
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      offer_off_slot <= 1'b0;
+    end else if (snapshot) begin
+      offer_off_slot <= offer_off;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
@@ -332,7 +352,7 @@
     read_word = '0;
     case (word)
       ADDR_ID:          read_word = {16'h4753, 8'h01, 8'(MC_WINDOW)};
-      ADDR_CTRL:        read_word = {31'd0, start};
+      ADDR_CTRL:        read_word = {30'd0, offer_off, start};
       ADDR_STATUS:      read_word = {29'd0, start & slot_run, seq_err, |credit_err_flag};
       ADDR_SLOT_COUNT:  read_word = slot_count;
       ADDR_UC_GRANTS:   read_word = uc_grants;
diff -ruN a/tb/gauley_sch_tb.sv b/tb/gauley_sch_tb.sv
--- a/tb/gauley_sch_tb.sv
+++ b/tb/gauley_sch_tb.sv
@@ -806,6 +806,36 @@
     ahb_write('h004, 32'd1);
   endtask
 
+  // Write CTRL with its data phase ending in the given cycle, then read it back
+  task automatic write_ctrl_at(bit [31:0] value, longint last_cycle);
+    ahb_request r;
+    ahb_idle();
+    r = ahb_post(1'b1, 'h004, value);
+    r.not_before = last_cycle - 2;
+    ahb_wait(r);
+    if (r.done_cycle != last_cycle) begin
+      report_error($sformatf("CTRL write ended in cycle %0d, intended %0d", r.done_cycle, last_cycle));
+    end
+    check_ctrl();
+  endtask
+
+  // CTRL alone needs no settled credits, so it can be read in mid-traffic
+  task automatic check_ctrl();
+    bit [31:0] value;
+    ahb_read('h004, value);
+    if (value != model.register_read('h004)) begin
+      report_error($sformatf("CTRL reads %08h, model expects %08h (section 9.5)", value, model.register_read('h004)));
+    end
+  endtask
+
+  // The slot was matched exactly and its offer round had something to do
+  function automatic bit offer_mattered(longint snap);
+    if (!model.slot_offer_off.exists(snap)) begin
+      return 1'b0;
+    end
+    return model.slot_offer_off[snap] ? (model.slot_withheld[snap] > 0) : (model.slot_offers[snap] > 0);
+  endfunction
+
   // Stop traffic and wait until every cell is scheduled and every credit is back
   task automatic drain(int max_slots);
     int waited = 0;
@@ -872,8 +902,8 @@
     end
     $display("RUN %s: slots %0d, accepted %0d, uc grants %0d, mc grants %0d, discards %0d, lost to reset %0d, cycles %0d%s",
              test_name, slots_seen, accepted, model.uc_grants, model.mc_grants, model.discards, model.lost_cells, stable_cycle, figures);
-    $display("RUN %s: slots matched exactly %0d, cells %0d, from offers %0d", test_name, model.predicted_slots,
-             model.predicted_cells, model.predicted_offers);
+    $display("RUN %s: slots matched exactly %0d, cells %0d, from offers %0d, withheld by OFFER_OFF %0d", test_name,
+             model.predicted_slots, model.predicted_cells, model.predicted_offers, model.offers_withheld);
     $display("FIGURE cycles %0d", stable_cycle);
     if (error_count != 0) begin
       $display("BENCH FAIL");
@@ -1180,6 +1210,119 @@
   endtask
 
   // ==========================================================================
+  // Offer round switch at 90% uniform unicast
+  // ==========================================================================
+  // Each write to CTRL flips OFFER_OFF and ends either in the cycle before a
+  // snapshot, so that slot takes the new value, or in the snapshot cycle, so
+  // the next slot does (section 9.5). A switch tells early from late only
+  // when the offer round has work on both sides of it, which the model's
+  // exact match of both slots shows.
+  task automatic offer_switch();
+    longint    first_slot[$];
+    int        kind[$];
+    int        decisive[4] = '{0, 0, 0, 0};
+    longint    offers_at_zero;
+    longint    withheld;
+    int        latency_before;
+    int        measure_slots = 1000;
+    int        backlog_end;
+    int        backlog_max   = 0;
+    real       carried;
+    bit [31:0] value;
+
+    uc_load     = 0.9;
+    pending_cap = 1000;
+    return_min  = 20;
+    return_max  = 60;
+    wait_slots(20);
+
+    // Switches in mid-traffic, both ways, on both sides of the snapshot edge
+    for (int n = 0; n < 24; n++) begin
+      bit     off  = (n % 2 == 0);
+      bit     late = ((n / 2) % 2 == 1);
+      longint snap = snapshot_after(stable_cycle + 8);
+      write_ctrl_at({30'd0, off, 1'b1}, late ? snap : snap - 1);
+      first_slot.push_back(late ? snap + 16 : snap);
+      kind.push_back(2*int'(off) + int'(late));
+      wait_slots(3);
+    end
+    wait_slots(3);
+    foreach (first_slot[n]) begin
+      if (offer_mattered(first_slot[n] - 16) && offer_mattered(first_slot[n])) begin
+        decisive[kind[n]]++;
+      end
+    end
+    for (int k = 0; k < 4; k++) begin
+      if (decisive[k] == 0) begin
+        report_error($sformatf("no switch of OFFER_OFF to %0d ending %s the snapshot edge had offers on both sides",
+                               k / 2, (k % 2 == 1) ? "at" : "one cycle before"));
+      end
+    end
+    $display("offer switch: switches with offers on both sides, to 0 early %0d late %0d, to 1 early %0d late %0d (of 6 each)",
+             decisive[0], decisive[1], decisive[2], decisive[3]);
+
+    // Throughput and latency with the bit at 1, measured as in the workload run
+    write_ctrl_at(32'd3, snapshot_after(stable_cycle + 8) + 8);
+    latency_before = latency_max;
+    latency_max    = 0;
+    withheld       = model.offers_withheld;
+    wait_slots(150);
+    offered         = 0;
+    uc_window_cells = 0;
+    measuring       = 1'b1;
+    uc_window_from  = snapshot_after(stable_cycle + 1);
+    uc_window_to    = 64'h7FFF_FFFF_FFFF;
+    for (int s = 0; s < measure_slots; s++) begin
+      wait_slots(1);
+      if (model.uc_backlog() > backlog_max) begin
+        backlog_max = model.uc_backlog();
+      end
+    end
+    measuring    = 1'b0;
+    uc_window_to = snapshot_after(stable_cycle + 1);
+    backlog_end  = model.uc_backlog();
+    for (int i = 0; i < NUM_IM; i++) begin
+      backlog_end += pending[i].size();
+    end
+    wait_slots(3);
+    carried = 100.0 * real'(uc_window_cells) / real'(offered);
+    if (model.offers_withheld == withheld) begin
+      report_error("OFFER_OFF at 1 over the 90% load, but the offer round never had an offer to withhold");
+    end
+    $display("offer switch: OFFER_OFF at 1, backlog at end %0d cells, largest %0d, offers withheld %0d",
+             backlog_end, backlog_max, model.offers_withheld - withheld);
+    $display("FIGURE offoff_uc90_carried_pct %.2f", carried);
+    $display("FIGURE offoff_sched_latency_cycles %0d", latency_max);
+    if (latency_before > latency_max) begin
+      latency_max = latency_before;
+    end
+
+    // Reset in mid-traffic with the bit set: it reads 0 and offers resume
+    offers_at_zero = model.offer_cells[0];
+    reset_pulse(20);
+    uc_load = 0.0;
+    while (om_total() != 0) begin
+      wait_slots(1);
+    end
+    check_registers();
+    ahb_read('h004, value);
+    if (value[1]) begin
+      report_error("CTRL.OFFER_OFF reads 1 after reset (section 9.5)");
+    end
+
+    // START lands in mid-slot, so the model keeps every pointer
+    write_ctrl_at(32'd1, snapshot_after(stable_cycle + 8) + 8);
+    uc_load = 0.9;
+    wait_slots(40);
+    if (model.offer_cells[0] == offers_at_zero) begin
+      report_error("no cell from an offer after the reset cleared OFFER_OFF");
+    end
+    $display("offer switch: cells from offers %0d with OFFER_OFF at 0, %0d at 1, %0d withheld, %0d after the reset",
+             model.offer_cells[0], model.offer_cells[1], model.offers_withheld, model.offer_cells[0] - offers_at_zero);
+    drain(600);
+  endtask
+
+  // ==========================================================================
   // Run: contended offer rounds
   // ==========================================================================
   task automatic run_offer();
@@ -1206,6 +1349,7 @@
       wait_slots(1);
     end
     drain(400);
+    offer_switch();
 
     // Random variants: single cells on contended OMs while few links have credit
     set_limits(1);
@@ -1213,6 +1357,11 @@
     return_max = 64;
     for (int s = 0; s < 250; s++) begin
       int hot = rng.below(8);
+
+      // Multicast heads also meet slots without an offer round
+      if (s % 50 == 25) begin
+        void'(ahb_post(1'b1, 'h004, {30'd0, ((s / 50) % 2 == 0), 1'b1}));
+      end
       for (int i = 0; i < NUM_IM; i++) begin
         if (pending[i].size() < 12) begin
           void'(push_desc(i, uc_descriptor(rng.below(8), 8*hot + rng.below(8)), 0, 1'b0));
@@ -1229,7 +1378,14 @@
     end
     drain(600);
     check_registers();
-    finish_run($sformatf(", exact slots %0d", model.uc_exact_slots));
+    if (model.offer_cells[0] == 0) begin
+      report_error("no cell from an offer with OFFER_OFF at 0");
+    end
+    if (model.offer_cells[1] != 0) begin
+      report_error($sformatf("%0d cells from offers with OFFER_OFF at 1 (section 9.5)", model.offer_cells[1]));
+    end
+    finish_run($sformatf(", exact slots %0d, cells from offers %0d with OFFER_OFF at 0 and %0d at 1",
+                         model.uc_exact_slots, model.offer_cells[0], model.offer_cells[1]));
   endtask
 
   // ==========================================================================
@@ -1532,11 +1688,17 @@
       wait_slots(8);
       drain(100);
 
+      // The second reset meets OFFER_OFF set
+      if (pass == 1) begin
+        ahb_write('h004, 32'd3);
+        check_ctrl();
+      end
+
       // Entry with rst_n low for 20 cycles
       reset_fall_at = stable_cycle + 3 + pass;
       reset_rise_at = reset_fall_at + 20;
       exit_at       = reset_rise_at;
-      during = ahb_post(1'b1, 'h004, 32'd1);
+      during = ahb_post(1'b1, 'h004, (pass == 1) ? 32'd3 : 32'd1);
       during.not_before   = reset_fall_at + 6;
       during.expect_error = 1'b1;
       during.model_error  = 1'b0;
@@ -1807,16 +1969,20 @@
 
     bring_up();
 
-    // Idle before START: beats with no cell
+    // Idle before START, with OFFER_OFF set alone: beats with no cell
+    ahb_write('h004, 32'd2);
+    check_ctrl();
     uc_load = 0.3;
     wait_slots(20);
     if (model.uc_grants != 0) begin
       report_error("grants before START");
     end
     ahb_check('h008);
-    start_block();
+    write_ctrl_at(32'd3, snapshot_after(stable_cycle + 8) + 8);
     ahb_check('h008);
     wait_slots(10);
+    ahb_write('h004, 32'd1);
+    check_ctrl();
     uc_load = 0.0;
     wait_slots(30);
 
@@ -1831,6 +1997,8 @@
     ahb_write('h014, 32'hFFFF_FFFF);
     ahb_check('h000);
     ahb_check('h014);
+    ahb_write('h004, 32'hFFFF_FFFF);
+    check_ctrl();
     for (int l = 0; l < 4; l++) begin
       om_depth[l] = 63;
     end
@@ -1861,6 +2029,8 @@
     r.size = 3'd0;
     ahb_wait(r);
     ahb_check('h004);
+    ahb_write('h004, 32'd1);
+    check_ctrl();
     ahb_extra_wait = 1;
 
     // Light traffic, then idle with START cleared
diff -ruN a/tb/gsch_model.sv b/tb/gsch_model.sv
--- a/tb/gsch_model.sv
+++ b/tb/gsch_model.sv
@@ -169,6 +169,16 @@
     bit     start_now = 1'b0;
     bit     seq_err   = 1'b0;
 
+    // CTRL.OFFER_OFF, and what the offer round did in each exactly matched slot
+    bit     offer_off_value[$];
+    longint offer_off_cycle[$];
+    bit     offer_off_now   = 1'b0;
+    longint offer_cells[2]  = '{0, 0};
+    longint offers_withheld = 0;
+    bit     slot_offer_off[longint];
+    int     slot_offers[longint];
+    int     slot_withheld[longint];
+
     // Credits
     int     count[NUM_LINKS];
     longint return_pending[NUM_LINKS][$];
@@ -248,6 +258,9 @@
       start_cycle.delete();
       start_value.push_back(1'b0);
       start_cycle.push_back(cycle);
+      offer_off_value.delete();
+      offer_off_cycle.delete();
+      offer_off_now = 1'b0;
       for (int i = 0; i < NUM_IM; i++) begin
         for (int m = 0; m < NUM_CM; m++) begin
           grant_pointer[i][m] = 0;
@@ -456,9 +469,12 @@
     // ------------------------------------------------------------------------
     function bit register_write(int address, bit [31:0] data, longint cycle);
       if (address == 'h004) begin
-        start_now = data[0];
+        start_now     = data[0];
+        offer_off_now = data[1];
         start_value.push_back(data[0]);
         start_cycle.push_back(cycle);
+        offer_off_value.push_back(data[1]);
+        offer_off_cycle.push_back(cycle);
         if (!data[0]) begin
           for (int l = 0; l < NUM_LINKS; l++) begin
             return_pending[l].delete();
@@ -560,9 +576,25 @@
       return value;
     endfunction
 
-    // No LIMIT or CTRL write lands close enough to the snapshot to be in doubt
+    // The copy taken at the end of the snapshot cycle. A write is logged at its
+    // last data-phase cycle and changes the register at the edge that ends it,
+    // so only writes logged before the snapshot cycle reach the copy.
+    function bit offer_off_at(longint snap);
+      bit value = 1'b0;
+      foreach (offer_off_cycle[n]) begin
+        if (offer_off_cycle[n] < snap) begin
+          value = offer_off_value[n];
+        end
+      end
+      return value;
+    endfunction
+
+    // No LIMIT write or change of START lands close enough to the snapshot to be in doubt
     function bit registers_quiet(longint snap);
       foreach (start_cycle[n]) begin
+        if (n > 0 && start_value[n] == start_value[n - 1]) begin
+          continue;
+        end
         if (start_cycle[n] > snap - REG_SURE && start_cycle[n] <= snap + REG_SURE) begin
           return 1'b0;
         end
@@ -594,9 +626,12 @@
       return -1;
     endfunction
 
-    // uplink_om[i][m] is the OM of the cell on uplink (i, m), link_owner[l] the IM on link l
-    function void predict_unicast(int cells_in[NUM_IM][NUM_OM], bit avail_in[NUM_LINKS],
-                                  ref int uplink_om[NUM_IM][NUM_CM], ref int link_owner[NUM_LINKS]);
+    // uplink_om[i][m] is the OM of the cell on uplink (i, m), round_om[i][m] the
+    // same after round 3, link_owner[l] the IM on link l. Returns the offers
+    // that the offer round finds, taken with offer_off at 0 and withheld at 1.
+    function int predict_unicast(int cells_in[NUM_IM][NUM_OM], bit avail_in[NUM_LINKS], bit offer_off,
+                                 ref int uplink_om[NUM_IM][NUM_CM], ref int round_om[NUM_IM][NUM_CM],
+                                 ref int link_owner[NUM_LINKS]);
       int requesters = NUM_OM + window;
       int cells[NUM_IM][NUM_OM];
       bit avail[NUM_LINKS];
@@ -608,6 +643,7 @@
       int first_queue[NUM_IM][NUM_CM];
       int first_im[NUM_LINKS];
       bit [7:0] offer_links[NUM_IM][NUM_CM];
+      int offers = 0;
 
       cells = cells_in;
       avail = avail_in;
@@ -679,6 +715,7 @@
       end
 
       // Offer round
+      round_om = uplink_om;
       for (int m = 0; m < NUM_CM; m++) begin
         for (int k = 0; k < NUM_OM; k++) begin
           bit [15:0] waiting = '0;
@@ -703,10 +740,15 @@
             end
             choice = rr_pick(candidates, grant_pointer[i][m], requesters);
             if (choice >= 0 && !taken[choice]) begin
-              taken[choice]          = 1'b1;
-              uplink_om[i][m]        = choice;
-              link_owner[8*m + choice] = i;
-              predicted_offers++;
+              taken[choice] = 1'b1;
+              offers++;
+              if (offer_off) begin
+                offers_withheld++;
+              end else begin
+                uplink_om[i][m]          = choice;
+                link_owner[8*m + choice] = i;
+                predicted_offers++;
+              end
             end
           end
         end
@@ -726,6 +768,7 @@
           link_pointer[l] = (first_im[l] + 1) % NUM_IM;
         end
       end
+      return offers;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -962,9 +1005,13 @@
       int    cells[NUM_IM][NUM_OM];
       bit    avail[NUM_LINKS];
       int    uplink_om[NUM_IM][NUM_CM];
+      int    round_om[NUM_IM][NUM_CM];
       int    link_owner[NUM_LINKS];
-      bit    any_cell = 1'b0;
-      bit    start    = start_at(snap);
+      bit    any_cell  = 1'b0;
+      bit    start     = start_at(snap);
+      bit    offer_off = offer_off_at(snap);
+      int    offers;
+      int    offers_seen = 0;
       string seen     = "";
       string expected = "";
       bit    differ   = 1'b0;
@@ -998,7 +1045,7 @@
       for (int l = 0; l < NUM_LINKS; l++) begin
         avail[l] = start && count[l] < limit_at(l, snap);
       end
-      predict_unicast(cells, avail, uplink_om, link_owner);
+      offers = predict_unicast(cells, avail, offer_off, uplink_om, round_om, link_owner);
       predicted_slots++;
 
       for (int i = 0; i < NUM_IM; i++) begin
@@ -1013,6 +1060,9 @@
           if (uplink_om[i][m] >= 0) begin
             predicted_cells++;
           end
+          if (om >= 0 && round_om[i][m] < 0) begin
+            offers_seen++;
+          end
           seen     = {seen, (om < 0) ? " -" : $sformatf(" %0d", om)};
           expected = {expected, (uplink_om[i][m] < 0) ? " -" : $sformatf(" %0d", uplink_om[i][m])};
         end
@@ -1025,6 +1075,15 @@
           differ = 1'b1;
         end
       end
+
+      // Cells at the pins beyond those of rounds 1 to 3
+      offer_cells[offer_off] += offers_seen;
+      slot_offer_off[snap]    = offer_off;
+      slot_offers[snap]       = offers_seen;
+      slot_withheld[snap]     = offer_off ? offers : 0;
+      if (offer_off && offers_seen != 0) begin
+        report_error($sformatf("slot %0d: %0d cells from offers with OFFER_OFF at 1 at the snapshot (section 9.5)", snap, offers_seen));
+      end
       if (differ) begin
         string queues = "";
         string links  = "";
@@ -1040,8 +1099,8 @@
             links = {links, " "};
           end
         end
-        report_error($sformatf("slot %0d: unicast match differs from the round-robin rule (section 5.5). OM per uplink, IM 0 to 7, seen%s expected%s queues %s links %s",
-                               snap, seen, expected, queues, links));
+        report_error($sformatf("slot %0d: unicast match differs from the round-robin rule (section 5.5), OFFER_OFF %0d at the snapshot. OM per uplink, IM 0 to 7, seen%s expected%s queues %s links %s",
+                               snap, offer_off, seen, expected, queues, links));
       end
     endfunction
 
@@ -1248,6 +1307,7 @@
         value = 32'h4753_0100 | 32'(window);
       end else if (address == 'h004) begin
         value[0] = start_now;
+        value[1] = offer_off_now;
       end else if (address == 'h008) begin
         for (int l = 0; l < NUM_LINKS; l++) begin
           value[0] |= credit_err[l];
