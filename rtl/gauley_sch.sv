// ============================================================================
// gauley_sch.sv : multicast cell scheduler, top level
// ============================================================================
module gauley_sch
  import gsch_pkg::*;
#(
  parameter int MC_WINDOW = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // West: descriptors and grants
  input  logic [7:0]   desc_valid,
  input  logic [127:0] desc_data,
  output logic [7:0]   desc_ready,
  output logic [7:0]   grant_valid,
  output logic [127:0] grant_data,
  output logic [7:0]   grant_first,

  // East: crossbar selects, copy masks, credits
  output logic [7:0]   xsel_first,
  output logic [31:0]  xsel_data,
  output logic [7:0]   cmask_first,
  output logic [63:0]  cmask_data,
  input  logic [63:0]  credit_return,

  // South: AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // South: scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int W       = MC_WINDOW;
  localparam int REGIONS = 18;
  localparam int REG_EAST  = 16;
  localparam int REG_SOUTH = 17;

  // --------------------------------------------------------------------------
  // Reset synchronizer and slot sequencer
  // --------------------------------------------------------------------------
  logic rst_sync_n;
  logic rst_req;

  gsch_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign rst_req = ~rst_sync_n;

  logic [REGIONS-1:0]      core_rst;
  logic [REGIONS-1:0]      slot_run;
  logic [REGIONS-1:0][3:0] slot_cycle;

  gsch_slot_ctrl #(
    .REGIONS (REGIONS)
  ) u_slot_ctrl (
    .clk        (clk),
    .rst_req    (rst_req),
    .core_rst   (core_rst),
    .slot_run   (slot_run),
    .slot_cycle (slot_cycle)
  );

  // --------------------------------------------------------------------------
  // Register slave
  // --------------------------------------------------------------------------
  logic                              start;
  logic [NUM_LINKS-1:0][LIMIT_WIDTH-1:0] limit;
  logic [NUM_LINKS-1:0][LIMIT_WIDTH-1:0] outstanding;
  logic [NUM_LINKS-1:0]              credit_err;
  logic                              gt_wr_valid;
  logic [7:0]                        gt_wr_addr;
  logic [63:0]                       gt_wr_data;
  logic [3:0]                        cnt_uc;
  logic [3:0]                        cnt_mc;
  logic [3:0]                        cnt_discard;
  logic [NUM_IM-1:0][3:0]            heads_presented;

  gsch_ahb_regs #(
    .MC_WINDOW (W)
  ) u_ahb_regs (
    .clk             (clk),
    .rst_req         (rst_req),
    .core_rst        (core_rst[REG_SOUTH]),
    .slot_run        (slot_run[REG_SOUTH]),
    .slot_cycle      (slot_cycle[REG_SOUTH]),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .start           (start),
    .limit           (limit),
    .outstanding     (outstanding),
    .credit_err      (credit_err),
    .gt_wr_valid     (gt_wr_valid),
    .gt_wr_addr      (gt_wr_addr),
    .gt_wr_data      (gt_wr_data),
    .cnt_uc          (cnt_uc),
    .cnt_mc          (cnt_mc),
    .cnt_discard     (cnt_discard),
    .heads_presented (heads_presented)
  );

  // --------------------------------------------------------------------------
  // Round loop buses, indexed [IM][8*CM+OM]
  // --------------------------------------------------------------------------
  logic [NUM_IM-1:0][NUM_LINKS-1:0] link_req;
  logic [NUM_IM-1:0][NUM_LINKS-1:0] link_gnt;
  logic [NUM_IM-1:0][NUM_LINKS-1:0] link_offer;
  logic [NUM_IM-1:0][NUM_LINKS-1:0] link_conf;
  logic [NUM_LINKS-1:0]             link_avail;

  // Per link, indexed [8*CM+OM][IM]
  logic [NUM_LINKS-1:0][NUM_IM-1:0] arb_req;
  logic [NUM_LINKS-1:0][NUM_IM-1:0] arb_gnt;
  logic [NUM_LINKS-1:0][NUM_IM-1:0] arb_offer;
  logic [NUM_LINKS-1:0][NUM_IM-1:0] arb_conf;
  logic [NUM_LINKS-1:0][NUM_IM-1:0] arb_held_req;
  logic [NUM_LINKS-1:0][NUM_IM-1:0] arb_held_gnt;
  logic [NUM_CM-1:0][NUM_IM-1:0]    cm_blocked;

  logic [NUM_LINKS-1:0]             owner_valid;
  logic [NUM_LINKS-1:0][2:0]        owner_im;
  logic [NUM_LINKS-1:0]             credit_q;

  // Matcher results, per IM
  logic [NUM_IM-1:0][NUM_CM-1:0]      res_up_used;
  logic [NUM_IM-1:0][NUM_CM-1:0]      res_up_mcast;
  logic [NUM_IM-1:0][NUM_CM-1:0][2:0] res_up_om;

  // Beat data from enqueue, per IM
  logic [NUM_IM-1:0][7:0]  beat_ring;
  logic [NUM_IM-1:0]       beat_last;
  logic [NUM_IM-1:0]       beat_discard;
  logic [NUM_IM-1:0][63:0] beat_bitmap;

  // --------------------------------------------------------------------------
  // Input modules: enqueue, matcher with cover, memories
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < NUM_IM; i++) begin : u_im

    // Snapshot and results between enqueue and matcher
    logic [NUM_OM-1:0][UC_AVAIL_WIDTH-1:0] uc_avail;
    logic [W-1:0]                          head_valid;
    logic [W-1:0][NUM_OM-1:0]              head_elig;
    logic [NUM_OM-1:0][2:0]                res_uc_won;
    logic [W-1:0]                          res_head_hold;
    logic [W-1:0][2:0]                     res_head_uplink;
    logic [W-1:0][NUM_OM-1:0]              res_head_served;
    logic [NUM_CM-1:0][2:0]                res_up_head;

    // Memory ports
    logic        gt_ce;
    logic        gt_we;
    logic [7:0]  gt_addr;
    logic [63:0] gt_wdata;
    logic [63:0] gt_rdata;
    logic        mq_ce;
    logic        mq_we;
    logic [7:0]  mq_addr;
    logic [31:0] mq_wdata;
    logic [31:0] mq_rdata;

    gsch_enqueue #(
      .MC_WINDOW (W)
    ) u_enqueue (
      .clk             (clk),
      .core_rst        (core_rst[i]),
      .slot_run        (slot_run[i]),
      .slot_cycle      (slot_cycle[i]),
      .scan_en         (scan_en),
      .desc_valid      (desc_valid[i]),
      .desc_data       (desc_data[16*i +: 16]),
      .desc_ready      (desc_ready[i]),
      .gt_wr_valid     (gt_wr_valid),
      .gt_wr_addr      (gt_wr_addr),
      .gt_wr_data      (gt_wr_data),
      .gt_ce           (gt_ce),
      .gt_we           (gt_we),
      .gt_addr         (gt_addr),
      .gt_wdata        (gt_wdata),
      .gt_rdata        (gt_rdata),
      .mq_ce           (mq_ce),
      .mq_we           (mq_we),
      .mq_addr         (mq_addr),
      .mq_wdata        (mq_wdata),
      .mq_rdata        (mq_rdata),
      .uc_avail        (uc_avail),
      .head_valid      (head_valid),
      .head_elig       (head_elig),
      .res_uc_won      (res_uc_won),
      .res_head_hold   (res_head_hold),
      .res_head_uplink (res_head_uplink),
      .res_head_served (res_head_served),
      .res_up_used     (res_up_used[i]),
      .res_up_mcast    (res_up_mcast[i]),
      .res_up_head     (res_up_head),
      .heads_presented (heads_presented[i]),
      .beat_ring       (beat_ring[i]),
      .beat_last       (beat_last[i]),
      .beat_discard    (beat_discard[i]),
      .beat_bitmap     (beat_bitmap[i])
    );

    gsch_sram_256x64 u_group_table (
      .clk   (clk),
      .ce    (gt_ce),
      .we    (gt_we),
      .addr  (gt_addr),
      .wdata (gt_wdata),
      .rdata (gt_rdata)
    );

    gsch_sram_256x32 u_mcast_queue (
      .clk   (clk),
      .ce    (mq_ce),
      .we    (mq_we),
      .addr  (mq_addr),
      .wdata (mq_wdata),
      .rdata (mq_rdata)
    );

    gsch_matcher #(
      .MC_WINDOW (W)
    ) u_matcher (
      .clk             (clk),
      .core_rst        (core_rst[i]),
      .slot_run        (slot_run[i]),
      .slot_cycle      (slot_cycle[i]),
      .uc_avail        (uc_avail),
      .head_valid      (head_valid),
      .head_elig       (head_elig),
      .link_avail      (link_avail),
      .link_req        (link_req[i]),
      .link_gnt        (link_gnt[i]),
      .link_offer      (link_offer[i]),
      .link_conf       (link_conf[i]),
      .res_uc_won      (res_uc_won),
      .res_head_hold   (res_head_hold),
      .res_head_uplink (res_head_uplink),
      .res_head_served (res_head_served),
      .res_up_used     (res_up_used[i]),
      .res_up_mcast    (res_up_mcast[i]),
      .res_up_om       (res_up_om[i]),
      .res_up_head     (res_up_head)
    );

  end

  // --------------------------------------------------------------------------
  // Middle modules: link arbiters with credit counters
  // --------------------------------------------------------------------------
  for (genvar m = 0; m < NUM_CM; m++) begin : u_cm

    logic [NUM_IM-1:0] any_req;
    logic [NUM_IM-1:0] any_gnt;

    // An uplink is blocked when it sent link requests in round 3 and none was granted
    always_comb begin
      any_req = '0;
      any_gnt = '0;
      for (int k = 0; k < NUM_OM; k++) begin
        any_req = any_req | arb_held_req[8*m+k];
        any_gnt = any_gnt | arb_held_gnt[8*m+k];
      end
    end

    assign cm_blocked[m] = any_req & ~any_gnt;

    for (genvar k = 0; k < NUM_OM; k++) begin : u_link

      for (genvar i = 0; i < NUM_IM; i++) begin : g_cross
        assign arb_req[8*m+k][i]    = link_req[i][8*m+k];
        assign arb_conf[8*m+k][i]   = link_conf[i][8*m+k];
        assign link_gnt[i][8*m+k]   = arb_gnt[8*m+k][i];
        assign link_offer[i][8*m+k] = arb_offer[8*m+k][i];
      end

      gsch_link_arbiter u_arbiter (
        .clk           (clk),
        .core_rst      (core_rst[NUM_IM+m]),
        .slot_run      (slot_run[NUM_IM+m]),
        .slot_cycle    (slot_cycle[NUM_IM+m]),
        .start         (start),
        .limit         (limit[8*m+k]),
        .credit_return (credit_q[8*m+k]),
        .req           (arb_req[8*m+k]),
        .gnt           (arb_gnt[8*m+k]),
        .avail         (link_avail[8*m+k]),
        .held_req      (arb_held_req[8*m+k]),
        .held_gnt      (arb_held_gnt[8*m+k]),
        .cm_blocked    (cm_blocked[m]),
        .offer         (arb_offer[8*m+k]),
        .conf          (arb_conf[8*m+k]),
        .owner_valid   (owner_valid[8*m+k]),
        .owner_im      (owner_im[8*m+k]),
        .outstanding   (outstanding[8*m+k]),
        .credit_err    (credit_err[8*m+k])
      );

    end
  end

  // --------------------------------------------------------------------------
  // Schedule output and credit inputs
  // --------------------------------------------------------------------------
  gsch_sched_out u_sched_out (
    .clk           (clk),
    .core_rst      (core_rst[REG_EAST]),
    .slot_run      (slot_run[REG_EAST]),
    .slot_cycle    (slot_cycle[REG_EAST]),
    .scan_en       (scan_en),
    .owner_valid   (owner_valid),
    .owner_im      (owner_im),
    .res_up_used   (res_up_used),
    .res_up_mcast  (res_up_mcast),
    .res_up_om     (res_up_om),
    .beat_ring     (beat_ring),
    .beat_last     (beat_last),
    .beat_discard  (beat_discard),
    .beat_bitmap   (beat_bitmap),
    .credit_return (credit_return),
    .credit_q      (credit_q),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .grant_first   (grant_first),
    .xsel_first    (xsel_first),
    .xsel_data     (xsel_data),
    .cmask_first   (cmask_first),
    .cmask_data    (cmask_data),
    .cnt_uc        (cnt_uc),
    .cnt_mc        (cnt_mc),
    .cnt_discard   (cnt_discard)
  );

  // Chains are stitched after placement; the ports stand here so that the pin order is fixed
  assign scan_out = '0;

endmodule
