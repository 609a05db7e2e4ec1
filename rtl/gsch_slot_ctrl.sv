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
  logic [6:0] beats_shift;

  logic       commit;
  logic       stop;
  logic       beats_busy;
  logic       reset_next;
  logic       running_next;
  logic [3:0] cycle_next;
  logic       stop_pending_next;
  logic [6:0] beats_shift_next;

  // The beats of a committed slot are counted in a shift register fed by the
  // commit, not in a counter, so that from unknown power-up contents the
  // sequencer reaches a known reset once the request has stopped the slots.
  // The next-state terms use no select on reset_active for the same reason.
  assign commit     = running & (cycle == CYC_COMMIT);
  assign stop       = rst_req | stop_pending;
  assign beats_busy = commit | (|beats_shift);

  assign reset_next        = stop & ~beats_busy;
  assign running_next      = ~stop & (running | reset_active);
  assign cycle_next        = (reset_next | reset_active) ? 4'd0 : cycle + 4'd1;
  assign stop_pending_next = stop & ~reset_next;
  assign beats_shift_next  = {beats_shift[5:0], commit};

  (* keep *)
  always_ff @(posedge clk) begin
    reset_active <= reset_next;
    running      <= running_next;
    cycle        <= cycle_next;
    stop_pending <= stop_pending_next;
    beats_shift  <= beats_shift_next;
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
