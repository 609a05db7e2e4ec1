// ============================================================================
// gsch_sched_out.sv : grant, select and copy-mask streams
// ============================================================================
module gsch_sched_out
  import gsch_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic                                 slot_run,
  input  logic [3:0]                           slot_cycle,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                 scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_LINKS-1:0]                 owner_valid,
  input  logic [NUM_LINKS-1:0][2:0]            owner_im,
  input  logic [NUM_IM-1:0][NUM_CM-1:0]        res_up_used,
  input  logic [NUM_IM-1:0][NUM_CM-1:0]        res_up_mcast,
  input  logic [NUM_IM-1:0][NUM_CM-1:0][2:0]   res_up_om,
  input  logic [NUM_IM-1:0][7:0]               beat_ring,
  input  logic [NUM_IM-1:0]                    beat_last,
  input  logic [NUM_IM-1:0]                    beat_discard,
  input  logic [NUM_IM-1:0][63:0]              beat_bitmap,
  input  logic [NUM_LINKS-1:0]                 credit_return,
  output logic [NUM_LINKS-1:0]                 credit_q,
  output logic [NUM_IM-1:0]                    grant_valid,
  output logic [NUM_IM-1:0][15:0]              grant_data,
  output logic [NUM_IM-1:0]                    grant_first,
  output logic [NUM_CM-1:0]                    xsel_first,
  output logic [NUM_CM-1:0][3:0]               xsel_data,
  output logic [NUM_OM-1:0]                    cmask_first,
  output logic [NUM_OM-1:0][7:0]               cmask_data,
  output logic [3:0]                           cnt_uc,
  output logic [3:0]                           cnt_mc,
  output logic [3:0]                           cnt_discard
);

  // --------------------------------------------------------------------------
  // Credit inputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_return;
    end
  end

  // --------------------------------------------------------------------------
  // Beat timing
  // --------------------------------------------------------------------------
  // Beat j is loaded at the end of cycle 13 + j and seen at the pins in cycle 14 + j
  logic [3:0] beat_index;
  logic [2:0] beat;
  logic       first_beat;
  logic       committed;
  logic       send_schedule;
  logic       send_discard;

  assign beat_index    = slot_cycle + 4'd3;
  assign beat          = beat_index[2:0];
  assign first_beat    = slot_cycle == CYC_COMMIT;
  assign send_schedule = ~beat_index[3] & (first_beat ? slot_run : committed);
  assign send_discard  = beat_index[3] & committed & slot_run;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      committed <= 1'b0;
    end else if (first_beat) begin
      committed <= slot_run;
    end
  end

  // --------------------------------------------------------------------------
  // Grant streams
  // --------------------------------------------------------------------------
  logic [NUM_IM-1:0]       next_valid;
  logic [NUM_IM-1:0][15:0] next_grant;
  logic [NUM_IM-1:0]       next_uc;
  logic [NUM_IM-1:0]       next_mc;
  logic [NUM_IM-1:0]       next_discard;

  always_comb begin
    for (int i = 0; i < NUM_IM; i++) begin
      next_valid[i]   = 1'b0;
      next_grant[i]   = '0;
      next_uc[i]      = 1'b0;
      next_mc[i]      = 1'b0;
      next_discard[i] = 1'b0;
      if (send_schedule && res_up_used[i][beat]) begin
        next_valid[i] = 1'b1;
        if (res_up_mcast[i][beat]) begin
          next_mc[i]    = 1'b1;
          next_grant[i] = {1'b1, beat, beat_ring[i], beat_last[i], 3'b000};
        end else begin
          next_uc[i]    = 1'b1;
          next_grant[i] = {1'b0, beat, res_up_om[i][beat], 9'd0};
        end
      end else if (send_discard && beat_discard[i]) begin
        next_valid[i]   = 1'b1;
        next_discard[i] = 1'b1;
        next_grant[i]   = {1'b1, 3'd0, beat_ring[i], 4'b1100};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      grant_valid <= '0;
      grant_data  <= '0;
    end else begin
      grant_valid <= next_valid;
      grant_data  <= next_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Select and copy-mask streams
  // --------------------------------------------------------------------------
  // Select beat j of CM m names the owner of link (m, j); copy-mask beat j of
  // OM k is the port byte of the cell on link (j, k)
  logic [NUM_CM-1:0][3:0] next_select;
  logic [NUM_OM-1:0]      link_valid;
  logic [NUM_OM-1:0][2:0] link_owner;
  logic [NUM_OM-1:0][7:0] next_mask;

  always_comb begin
    for (int m = 0; m < NUM_CM; m++) begin
      next_select[m] = '0;
      for (int j = 0; j < 8; j++) begin
        if (send_schedule && beat == 3'(j)) begin
          next_select[m] = {owner_valid[8*m+j], owner_im[8*m+j]};
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_OM; k++) begin
      link_valid[k] = 1'b0;
      link_owner[k] = '0;
      for (int j = 0; j < 8; j++) begin
        if (beat == 3'(j)) begin
          link_valid[k] = owner_valid[8*j+k];
          link_owner[k] = owner_im[8*j+k];
        end
      end
      next_mask[k] = '0;
      for (int i = 0; i < NUM_IM; i++) begin
        if (send_schedule && link_valid[k] && link_owner[k] == 3'(i)) begin
          next_mask[k] = beat_bitmap[i][8*k +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      xsel_data  <= '0;
      cmask_data <= '0;
    end else begin
      xsel_data  <= next_select;
      cmask_data <= next_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Beat 0 markers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      grant_first <= '0;
      xsel_first  <= '0;
      cmask_first <= '0;
    end else begin
      grant_first <= {NUM_IM{first_beat & slot_run}};
      xsel_first  <= {NUM_CM{first_beat & slot_run}};
      cmask_first <= {NUM_OM{first_beat & slot_run}};
    end
  end

  // --------------------------------------------------------------------------
  // Grant counts
  // --------------------------------------------------------------------------
  logic [3:0] sum_uc;
  logic [3:0] sum_mc;
  logic [3:0] sum_discard;

  always_comb begin
    sum_uc      = '0;
    sum_mc      = '0;
    sum_discard = '0;
    for (int i = 0; i < NUM_IM; i++) begin
      sum_uc      = sum_uc + 4'(next_uc[i]);
      sum_mc      = sum_mc + 4'(next_mc[i]);
      sum_discard = sum_discard + 4'(next_discard[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cnt_uc      <= '0;
      cnt_mc      <= '0;
      cnt_discard <= '0;
    end else begin
      cnt_uc      <= sum_uc;
      cnt_mc      <= sum_mc;
      cnt_discard <= sum_discard;
    end
  end

endmodule
