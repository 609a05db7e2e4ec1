// ============================================================================
// gsch_matcher.sv : input-side rounds and offer resolution
// ============================================================================
module gsch_matcher
  import gsch_pkg::*;
#(
  parameter int MC_WINDOW = 4
) (
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  slot_run,
  input  logic [3:0]                            slot_cycle,

  // Snapshot from enqueue
  input  logic [NUM_OM-1:0][UC_AVAIL_WIDTH-1:0] uc_avail,
  input  logic [MC_WINDOW-1:0]                  head_valid,
  input  logic [MC_WINDOW-1:0][NUM_OM-1:0]      head_elig,

  // Round loop, indexed by link 8m+k
  input  logic [NUM_LINKS-1:0]                  link_avail,
  output logic [NUM_LINKS-1:0]                  link_req,
  input  logic [NUM_LINKS-1:0]                  link_gnt,
  input  logic [NUM_LINKS-1:0]                  link_offer,
  output logic [NUM_LINKS-1:0]                  link_conf,

  // Final match of the slot
  output logic [NUM_OM-1:0][2:0]                res_uc_won,
  output logic [MC_WINDOW-1:0]                  res_head_hold,
  output logic [MC_WINDOW-1:0][2:0]             res_head_uplink,
  output logic [MC_WINDOW-1:0][NUM_OM-1:0]      res_head_served,
  output logic [NUM_CM-1:0]                     res_up_used,
  output logic [NUM_CM-1:0]                     res_up_mcast,
  output logic [NUM_CM-1:0][2:0]                res_up_om,
  output logic [NUM_CM-1:0][2:0]                res_up_head
);

  localparam int W          = MC_WINDOW;
  localparam int REQUESTERS = NUM_OM + MC_WINDOW;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [REQUESTERS-1:0] pick_requester(
    input logic [REQUESTERS-1:0] request,
    input logic [3:0]            pointer
  );
    logic [REQUESTERS-1:0] first_upper;
    logic [REQUESTERS-1:0] first_any;
    logic                  seen_upper;
    logic                  seen_any;
    seen_upper = 1'b0;
    seen_any   = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      first_upper[r] = request[r] & (4'(r) >= pointer) & ~seen_upper;
      first_any[r]   = request[r] & ~seen_any;
      seen_upper     = seen_upper | (request[r] & (4'(r) >= pointer));
      seen_any       = seen_any | request[r];
    end
    return seen_upper ? first_upper : first_any;
  endfunction

  function automatic logic [NUM_CM-1:0] pick_uplink(
    input logic [NUM_CM-1:0] request,
    input logic [2:0]        pointer
  );
    logic [NUM_CM-1:0] first_upper;
    logic [NUM_CM-1:0] first_any;
    logic              seen_upper;
    logic              seen_any;
    seen_upper = 1'b0;
    seen_any   = 1'b0;
    for (int m = 0; m < NUM_CM; m++) begin
      first_upper[m] = request[m] & (3'(m) >= pointer) & ~seen_upper;
      first_any[m]   = request[m] & ~seen_any;
      seen_upper     = seen_upper | (request[m] & (3'(m) >= pointer));
      seen_any       = seen_any | request[m];
    end
    return seen_upper ? first_upper : first_any;
  endfunction

  function automatic logic [3:0] requester_index(input logic [REQUESTERS-1:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int r = 0; r < REQUESTERS; r++) begin
      index = index | (onehot[r] ? 4'(r) : 4'd0);
    end
    return index;
  endfunction

  function automatic logic [2:0] small_index(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int n = 0; n < 8; n++) begin
      index = index | (onehot[n] ? 3'(n) : 3'd0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Slot phases
  // ==========================================================================
  logic snapshot;
  logic grant_phase;
  logic accept_phase;
  logic link_phase;
  logic fold_phase;
  logic offer_phase;
  logic resolve_phase;
  logic round1_accept;
  logic round1_fold;
  logic commit;

  assign snapshot      = slot_run & (slot_cycle == CYC_SNAPSHOT);
  assign grant_phase   = slot_run & (slot_cycle == CYC_R1_GRANT || slot_cycle == CYC_R2_GRANT || slot_cycle == CYC_R3_GRANT);
  assign accept_phase  = slot_run & (slot_cycle == CYC_R1_ACCEPT || slot_cycle == CYC_R2_ACCEPT || slot_cycle == CYC_R3_ACCEPT);
  assign link_phase    = slot_cycle == CYC_R1_LINK || slot_cycle == CYC_R2_LINK || slot_cycle == CYC_R3_LINK;
  assign offer_phase   = slot_run & (slot_cycle == CYC_OFFER);
  assign fold_phase    = grant_phase | offer_phase;
  assign resolve_phase = slot_run & (slot_cycle == CYC_RESOLVE);
  assign round1_accept = slot_cycle == CYC_R1_ACCEPT;
  assign round1_fold   = slot_cycle == CYC_R2_GRANT;
  assign commit        = slot_run & (slot_cycle == CYC_COMMIT);

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // Arrays indexed in loops are unpacked, because Icarus cannot select
  // inside a packed array word with a variable index.
  logic [2:0]            cells_left     [NUM_OM];
  logic [2:0]            won            [NUM_OM];
  logic [W-1:0]          head_live;
  logic [NUM_OM-1:0]     elig           [W];
  logic [NUM_LINKS-1:0]  avail_q;
  logic [NUM_LINKS-1:0]  gnt_q;
  logic [NUM_LINKS-1:0]  offer_q;
  logic [NUM_CM-1:0]     busy;
  logic [REQUESTERS-1:0] carrier        [NUM_CM];
  logic [W-1:0]          hold;
  logic [2:0]            hold_uplink    [W];
  logic [NUM_OM-1:0]     served         [W];
  logic [REQUESTERS-1:0] uplink_grant_q [NUM_CM];
  logic [REQUESTERS-1:0] pending        [NUM_CM];
  logic [REQUESTERS-1:0] round1_match   [NUM_CM];
  logic [NUM_CM-1:0]     round1_granted;

  // Pointers
  logic [3:0]            grant_pointer  [NUM_CM];
  logic [2:0]            accept_pointer [REQUESTERS];

  // ==========================================================================
  // Cover check
  // ==========================================================================
  logic [W-1:0][NUM_OM-1:0] cover_elig;
  logic [W-1:0][NUM_CM-1:0] cover_part;
  logic [W-1:0][NUM_CM-1:0] cover_full;
  logic [NUM_CM-1:0]        part [W];
  logic [NUM_CM-1:0]        full [W];

  gsch_mcast_cover #(
    .MC_WINDOW (W)
  ) u_cover (
    .avail (avail_q),
    .elig  (cover_elig),
    .part  (cover_part),
    .full  (cover_full)
  );

  always_comb begin
    for (int h = 0; h < W; h++) begin
      cover_elig[h] = elig[h];
      part[h]       = cover_part[h];
      full[h]       = cover_full[h];
    end
  end

  // ==========================================================================
  // Fold in the previous round
  // ==========================================================================
  // A pending match succeeds when the link arbiters granted any link that it
  // asked for. Pending is clear in cycle 1, so the fold is empty there.
  logic [NUM_CM-1:0]      fold_ok;
  logic [NUM_OM-1:0]      queue_won;
  logic [W-1:0]           head_won;
  logic [NUM_CM-1:0]      busy_now;
  logic [NUM_OM-1:0]      queue_ready;
  logic [W-1:0]           head_ready;

  always_comb begin
    for (int m = 0; m < NUM_CM; m++) begin
      fold_ok[m] = |(pending[m][NUM_OM-1:0] & gnt_q[NUM_OM*m +: NUM_OM])
                 | (|pending[m][REQUESTERS-1:NUM_OM] & |gnt_q[NUM_OM*m +: NUM_OM]);
    end

    for (int k = 0; k < NUM_OM; k++) begin
      queue_won[k] = 1'b0;
      for (int m = 0; m < NUM_CM; m++) begin
        queue_won[k] = queue_won[k] | (fold_ok[m] & pending[m][k]);
      end
    end

    for (int h = 0; h < W; h++) begin
      head_won[h] = 1'b0;
      for (int m = 0; m < NUM_CM; m++) begin
        head_won[h] = head_won[h] | (fold_ok[m] & pending[m][NUM_OM+h]);
      end
    end

    busy_now = busy | fold_ok;

    for (int k = 0; k < NUM_OM; k++) begin
      queue_ready[k] = (cells_left[k] > 3'd1) | ((cells_left[k] == 3'd1) & ~queue_won[k]);
    end

    head_ready = head_live & ~hold & ~head_won;
  end

  // ==========================================================================
  // Requests and uplink grants
  // ==========================================================================
  logic [REQUESTERS-1:0] request      [NUM_CM];
  logic [REQUESTERS-1:0] uplink_grant [NUM_CM];

  always_comb begin
    for (int m = 0; m < NUM_CM; m++) begin
      for (int k = 0; k < NUM_OM; k++) begin
        request[m][k] = ~busy_now[m] & queue_ready[k] & avail_q[NUM_OM*m+k];
      end
      for (int h = 0; h < W; h++) begin
        request[m][NUM_OM+h] = ~busy_now[m] & head_ready[h] & part[h][m];
      end
      uplink_grant[m] = pick_requester(request[m], grant_pointer[m]);
    end
  end

  // ==========================================================================
  // Accept and link requests
  // ==========================================================================
  logic [NUM_CM-1:0]     offered  [REQUESTERS];
  logic [NUM_CM-1:0]     accept   [REQUESTERS];
  logic [REQUESTERS-1:0] accepted [NUM_CM];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int m = 0; m < NUM_CM; m++) begin
        offered[r][m] = uplink_grant_q[m][r];
      end
    end

    for (int k = 0; k < NUM_OM; k++) begin
      accept[k] = pick_uplink(offered[k], accept_pointer[k]);
    end

    // Heads take a full cover before a partial one
    for (int h = 0; h < W; h++) begin
      if (|(offered[NUM_OM+h] & full[h])) begin
        accept[NUM_OM+h] = pick_uplink(offered[NUM_OM+h] & full[h], accept_pointer[NUM_OM+h]);
      end
      else begin
        accept[NUM_OM+h] = pick_uplink(offered[NUM_OM+h], accept_pointer[NUM_OM+h]);
      end
    end

    for (int m = 0; m < NUM_CM; m++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        accepted[m][r] = accept[r][m];
      end
    end

    for (int m = 0; m < NUM_CM; m++) begin
      for (int k = 0; k < NUM_OM; k++) begin
        link_req[NUM_OM*m+k] = accepted[m][k];
        for (int h = 0; h < W; h++) begin
          link_req[NUM_OM*m+k] = link_req[NUM_OM*m+k] | (accepted[m][NUM_OM+h] & elig[h][k] & avail_q[NUM_OM*m+k]);
        end
        link_req[NUM_OM*m+k] = link_req[NUM_OM*m+k] & accept_phase;
      end
    end
  end

  // ==========================================================================
  // Offer resolution
  // ==========================================================================
  // Each free uplink picks one candidate from its grant pointer, which stays
  // where it is. A candidate picked by several uplinks takes the lowest one,
  // and the others leave their offered links idle.
  logic [REQUESTERS-1:0] candidate [NUM_CM];
  logic [REQUESTERS-1:0] choice    [NUM_CM];
  logic [REQUESTERS-1:0] offer_win [NUM_CM];
  logic [REQUESTERS-1:0] chosen_below;

  always_comb begin
    for (int m = 0; m < NUM_CM; m++) begin
      for (int k = 0; k < NUM_OM; k++) begin
        candidate[m][k] = ~busy[m] & (cells_left[k] != 3'd0) & offer_q[NUM_OM*m+k];
      end
      for (int h = 0; h < W; h++) begin
        candidate[m][NUM_OM+h] = ~busy[m] & head_live[h] & ~hold[h] & |(elig[h] & offer_q[NUM_OM*m +: NUM_OM]);
      end
      choice[m] = pick_requester(candidate[m], grant_pointer[m]);
    end

    chosen_below = '0;
    for (int m = 0; m < NUM_CM; m++) begin
      offer_win[m] = choice[m] & ~chosen_below;
      chosen_below = chosen_below | choice[m];
    end

    for (int m = 0; m < NUM_CM; m++) begin
      for (int k = 0; k < NUM_OM; k++) begin
        link_conf[NUM_OM*m+k] = offer_win[m][k];
        for (int h = 0; h < W; h++) begin
          link_conf[NUM_OM*m+k] = link_conf[NUM_OM*m+k] | (offer_win[m][NUM_OM+h] & elig[h][k] & offer_q[NUM_OM*m+k]);
        end
        link_conf[NUM_OM*m+k] = link_conf[NUM_OM*m+k] & resolve_phase;
      end
    end
  end

  // ==========================================================================
  // Final match
  // ==========================================================================
  logic [REQUESTERS-1:0] owner        [NUM_CM];
  logic [NUM_OM-1:0]     queue_offer;
  logic [2:0]            final_won    [NUM_OM];
  logic [W-1:0]          final_hold;
  logic [2:0]            final_uplink [W];
  logic [NUM_OM-1:0]     final_served [W];

  always_comb begin
    for (int m = 0; m < NUM_CM; m++) begin
      owner[m] = carrier[m] | offer_win[m];
    end

    // A queue takes at most one offer
    for (int k = 0; k < NUM_OM; k++) begin
      queue_offer[k] = 1'b0;
      for (int m = 0; m < NUM_CM; m++) begin
        queue_offer[k] = queue_offer[k] | offer_win[m][k];
      end
      final_won[k] = won[k] + {2'd0, queue_offer[k]};
    end

    for (int h = 0; h < W; h++) begin
      final_hold[h]   = hold[h];
      final_uplink[h] = hold_uplink[h];
      final_served[h] = served[h];
      for (int m = 0; m < NUM_CM; m++) begin
        final_hold[h]   = final_hold[h] | offer_win[m][NUM_OM+h];
        final_uplink[h] = final_uplink[h] | (offer_win[m][NUM_OM+h] ? 3'(m) : 3'd0);
        final_served[h] = final_served[h] | (offer_win[m][NUM_OM+h] ? elig[h] & offer_q[NUM_OM*m +: NUM_OM] : '0);
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Snapshot, rounds and offers
  always_ff @(posedge clk) begin
    if (snapshot) begin
      head_live      <= head_valid;
      busy           <= '0;
      hold           <= '0;
      round1_granted <= '0;
      for (int k = 0; k < NUM_OM; k++) begin
        cells_left[k] <= uc_avail[k];
      end
      for (int h = 0; h < W; h++) begin
        elig[h]        <= head_elig[h];
        hold_uplink[h] <= '0;
        served[h]      <= '0;
      end
      for (int m = 0; m < NUM_CM; m++) begin
        carrier[m]      <= '0;
        pending[m]      <= '0;
        round1_match[m] <= '0;
      end
    end
    else if (fold_phase) begin
      busy <= busy_now;
      for (int m = 0; m < NUM_CM; m++) begin
        pending[m] <= '0;
        if (fold_ok[m]) begin
          carrier[m] <= pending[m];
        end
      end
      for (int k = 0; k < NUM_OM; k++) begin
        cells_left[k] <= cells_left[k] - {2'd0, queue_won[k]};
      end
      for (int h = 0; h < W; h++) begin
        hold[h] <= hold[h] | head_won[h];
      end
      for (int m = 0; m < NUM_CM; m++) begin
        for (int h = 0; h < W; h++) begin
          if (fold_ok[m] & pending[m][NUM_OM+h]) begin
            hold_uplink[h] <= 3'(m);
            served[h]      <= gnt_q[NUM_OM*m +: NUM_OM];
          end
        end
      end
      if (round1_fold) begin
        round1_granted <= fold_ok;
      end
    end
    else if (accept_phase) begin
      for (int m = 0; m < NUM_CM; m++) begin
        pending[m] <= accepted[m];
        if (round1_accept) begin
          round1_match[m] <= accepted[m];
        end
      end
    end
  end

  // Round loop inputs
  always_ff @(posedge clk) begin
    if (grant_phase) begin
      for (int m = 0; m < NUM_CM; m++) begin
        uplink_grant_q[m] <= uplink_grant[m];
      end
    end
    if (snapshot | link_phase) begin
      avail_q <= link_avail;
    end
    if (link_phase) begin
      gnt_q <= link_gnt;
    end
    if (slot_cycle == CYC_OFFER) begin
      offer_q <= link_offer;
    end
  end

  // Cells won this slot
  // The count is loaded in every cycle, so that the clear is a plain AND
  // behind the adder. With a hold branch, synthesis folds the clear into the
  // hold mux as QN & ~QN, which four-state simulation never resolves.
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_OM; k++) begin
      won[k] <= (snapshot | core_rst) ? 3'd0 : won[k] + {2'd0, fold_phase & queue_won[k]};
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (core_rst) begin
      res_uc_won      <= '0;
      res_head_hold   <= '0;
      res_head_uplink <= '0;
      res_head_served <= '0;
      res_up_used     <= '0;
      res_up_mcast    <= '0;
      res_up_om       <= '0;
      res_up_head     <= '0;
    end
    else if (slot_cycle == CYC_RESOLVE) begin
      for (int m = 0; m < NUM_CM; m++) begin
        res_up_used[m]  <= slot_run & |owner[m];
        res_up_mcast[m] <= slot_run & |owner[m][REQUESTERS-1:NUM_OM];
        res_up_om[m]    <= slot_run ? small_index(owner[m][NUM_OM-1:0]) : 3'd0;
        res_up_head[m]  <= slot_run ? small_index(8'(owner[m][REQUESTERS-1:NUM_OM])) : 3'd0;
      end
      for (int k = 0; k < NUM_OM; k++) begin
        res_uc_won[k] <= slot_run ? final_won[k] : 3'd0;
      end
      for (int h = 0; h < W; h++) begin
        res_head_hold[h]   <= slot_run & final_hold[h];
        res_head_uplink[h] <= slot_run ? final_uplink[h] : 3'd0;
        res_head_served[h] <= slot_run ? final_served[h] : '0;
      end
    end
  end

  // Pointers move only for round-1 matches, at commit
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int m = 0; m < NUM_CM; m++) begin
        grant_pointer[m] <= '0;
      end
      for (int r = 0; r < REQUESTERS; r++) begin
        accept_pointer[r] <= '0;
      end
    end
    else if (commit) begin
      for (int m = 0; m < NUM_CM; m++) begin
        if (round1_granted[m]) begin
          if (requester_index(round1_match[m]) == 4'(REQUESTERS - 1)) begin
            grant_pointer[m] <= 4'd0;
          end
          else begin
            grant_pointer[m] <= requester_index(round1_match[m]) + 4'd1;
          end
        end
      end
      for (int r = 0; r < REQUESTERS; r++) begin
        for (int m = 0; m < NUM_CM; m++) begin
          if (round1_granted[m] & round1_match[m][r]) begin
            accept_pointer[r] <= 3'(m + 1);
          end
        end
      end
    end
  end

endmodule
