// ============================================================================
// gsch_slot_ctrl.sv : slot cycle count and reset sequencing
// ============================================================================
module gsch_slot_ctrl
  import gsch_pkg::*;
#(
  parameter int REGIONS = 18
) (
  input  logic                    clk,
  input  logic                    rst_req,
  output logic [REGIONS-1:0]      core_rst,
  output logic [REGIONS-1:0]      slot_run,
  output logic [REGIONS-1:0][3:0] slot_cycle
);

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------
  logic       reset_active;
  logic       running;
  logic [3:0] cycle;
  logic       stop_pending;
  logic [2:0] beats_left;

  logic       commit;
  logic       stop;
  logic       beats_busy;
  logic       reset_next;
  logic       running_next;
  logic [3:0] cycle_next;
  logic       stop_pending_next;
  logic [2:0] beats_left_next;

  assign commit     = running & (cycle == CYC_COMMIT);
  assign stop       = rst_req | stop_pending;
  assign beats_busy = commit | (beats_left != 3'd0);

  // A request may last one cycle only, so it is held in stop_pending until
  // the internal reset asserts. The reset waits while beats of a committed
  // slot are still to be sent (8 edges after the commit edge).
  always_comb begin
    if (reset_active) begin
      reset_next        = rst_req;
      running_next      = ~rst_req;
      cycle_next        = 4'd0;
      stop_pending_next = 1'b0;
      beats_left_next   = 3'd0;
    end
    else begin
      reset_next        = stop & ~beats_busy;
      running_next      = running & ~stop;
      cycle_next        = reset_next ? 4'd0 : cycle + 4'd1;
      stop_pending_next = stop & ~reset_next;
      if (commit) begin
        beats_left_next = 3'd7;
      end
      else if (beats_left != 3'd0) begin
        beats_left_next = beats_left - 3'd1;
      end
      else begin
        beats_left_next = 3'd0;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_active <= reset_next;
    running      <= running_next;
    cycle        <= cycle_next;
    stop_pending <= stop_pending_next;
    beats_left   <= beats_left_next;
  end

  // --------------------------------------------------------------------------
  // Region copies
  // --------------------------------------------------------------------------
  // Every region gets its own flops with the same D input. The keep attribute
  // stops synthesis from merging them into one flop with a die-wide fan-out.
  for (genvar region = 0; region < REGIONS; region++) begin : g_region

    logic       region_rst;
    logic       region_run;
    logic [3:0] region_cycle;

    (* keep *)
    always_ff @(posedge clk) begin
      region_rst   <= reset_next;
      region_run   <= running_next;
      region_cycle <= cycle_next;
    end

    assign core_rst[region]   = region_rst;
    assign slot_run[region]   = region_run;
    assign slot_cycle[region] = region_cycle;

  end

endmodule
