// ============================================================================
// gsch_link_arbiter.sv : link grant, offer and credit count
// ============================================================================
module gsch_link_arbiter
  import gsch_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   slot_run,
  input  logic [3:0]             slot_cycle,
  input  logic                   start,
  input  logic [LIMIT_WIDTH-1:0] limit,
  input  logic                   credit_return,

  // Round loop, indexed by IM
  input  logic [NUM_IM-1:0]      req,
  output logic [NUM_IM-1:0]      gnt,
  output logic                   avail,
  output logic [NUM_IM-1:0]      held_req,
  output logic [NUM_IM-1:0]      held_gnt,
  input  logic [NUM_IM-1:0]      cm_blocked,
  output logic [NUM_IM-1:0]      offer,
  input  logic [NUM_IM-1:0]      conf,

  // Owner and credits
  output logic                   owner_valid,
  output logic [2:0]             owner_im,
  output logic [LIMIT_WIDTH-1:0] outstanding,
  output logic                   credit_err
);

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [NUM_IM-1:0] pick(
    input logic [NUM_IM-1:0] request,
    input logic [2:0]        pointer
  );
    logic [NUM_IM-1:0] first_upper;
    logic [NUM_IM-1:0] first_any;
    logic              seen_upper;
    logic              seen_any;
    seen_upper = 1'b0;
    seen_any   = 1'b0;
    for (int i = 0; i < NUM_IM; i++) begin
      first_upper[i] = request[i] & (3'(i) >= pointer) & ~seen_upper;
      first_any[i]   = request[i] & ~seen_any;
      seen_upper     = seen_upper | (request[i] & (3'(i) >= pointer));
      seen_any       = seen_any | request[i];
    end
    return seen_upper ? first_upper : first_any;
  endfunction

  function automatic logic [2:0] im_index(input logic [NUM_IM-1:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < NUM_IM; i++) begin
      index = index | (onehot[i] ? 3'(i) : 3'd0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Slot phases
  // ==========================================================================
  logic snapshot;
  logic request_phase;
  logic grant_phase;
  logic offer_phase;
  logic round1_grant;
  logic commit;

  assign snapshot      = slot_run & (slot_cycle == CYC_SNAPSHOT);
  assign request_phase = slot_cycle == CYC_R1_ACCEPT || slot_cycle == CYC_R2_ACCEPT || slot_cycle == CYC_R3_ACCEPT;
  assign grant_phase   = slot_run & (slot_cycle == CYC_R1_LINK || slot_cycle == CYC_R2_LINK || slot_cycle == CYC_R3_LINK);
  assign offer_phase   = slot_run & (slot_cycle == CYC_OFFER);
  assign round1_grant   = slot_cycle == CYC_R1_LINK;
  assign commit        = slot_run & (slot_cycle == CYC_COMMIT);

  // ==========================================================================
  // Slot state
  // ==========================================================================
  logic              free;
  logic              owner_set;
  logic [2:0]        owner_index;
  logic              round1_valid;
  logic [2:0]        round1_im;
  logic              offer_valid;
  logic [2:0]        offer_im;
  logic [NUM_IM-1:0] conf_q;
  logic [2:0]        pointer;

  logic              credit_ok;
  logic              confirmed;

  assign credit_ok = start & (outstanding < limit);
  assign confirmed = offer_valid & conf_q[offer_im];

  // ==========================================================================
  // Grant, availability and offer
  // ==========================================================================
  assign gnt   = (grant_phase & free) ? pick(held_req, pointer) : '0;
  assign offer = (offer_phase & free) ? pick(cm_blocked, pointer) : '0;
  assign avail = (snapshot & credit_ok) | (grant_phase & free & ~|held_req);

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Rounds and offer
  always_ff @(posedge clk) begin
    if (snapshot) begin
      free        <= credit_ok;
      owner_set   <= 1'b0;
      round1_valid <= 1'b0;
      offer_valid <= 1'b0;
    end
    else if (grant_phase & |gnt) begin
      free        <= 1'b0;
      owner_set   <= 1'b1;
      owner_index <= im_index(gnt);
      if (round1_grant) begin
        round1_valid <= 1'b1;
        round1_im    <= im_index(gnt);
      end
    end
    else if (offer_phase) begin
      offer_valid <= |offer;
      offer_im    <= im_index(offer);
    end
  end

  // Round loop inputs
  always_ff @(posedge clk) begin
    if (request_phase) begin
      held_req <= req;
    end
    if (grant_phase) begin
      held_gnt <= gnt;
    end
    if (slot_cycle == CYC_RESOLVE) begin
      conf_q <= conf;
    end
  end

  // Owner of the slot
  always_ff @(posedge clk) begin
    if (core_rst) begin
      owner_valid <= 1'b0;
      owner_im    <= 3'd0;
    end
    else if (slot_cycle == CYC_CONFIRM) begin
      owner_valid <= slot_run & (owner_set | confirmed);
      if (slot_run & owner_set) begin
        owner_im <= owner_index;
      end
      else if (slot_run & confirmed) begin
        owner_im <= offer_im;
      end
      else begin
        owner_im <= 3'd0;
      end
    end
  end

  // Pointer moves only for a round-1 grant
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pointer <= 3'd0;
    end
    else if (commit & round1_valid) begin
      pointer <= round1_im + 3'd1;
    end
  end

  // ==========================================================================
  // Credit count
  // ==========================================================================
  logic sent;

  assign sent = commit & owner_valid;

  always_ff @(posedge clk) begin
    if (core_rst | ~start) begin
      outstanding <= '0;
      credit_err  <= 1'b0;
    end
    else begin
      credit_err <= credit_return & ~sent & (outstanding == '0);
      if (sent & ~credit_return) begin
        outstanding <= outstanding + 1'b1;
      end
      else if (credit_return & ~sent & (outstanding != '0)) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

endmodule
