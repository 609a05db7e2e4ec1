// ============================================================================
// gsch_ahb_regs.sv : AHB-Lite slave, registers and counters
// ============================================================================
module gsch_ahb_regs
  import gsch_pkg::*;
#(
  parameter int MC_WINDOW = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_req,
  input  logic                                  core_rst,
  input  logic                                  slot_run,
  input  logic [3:0]                            slot_cycle,
  input  logic                                  scan_en,
  input  logic                                  ahb_hsel,
  input  logic [11:0]                           ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                            ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                  ahb_hwrite,
  input  logic [2:0]                            ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                            ahb_hburst,
  input  logic [3:0]                            ahb_hprot,
  input  logic                                  ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                  ahb_hready,
  input  logic [31:0]                           ahb_hwdata,
  output logic [31:0]                           ahb_hrdata,
  output logic                                  ahb_hreadyout,
  output logic                                  ahb_hresp,
  output logic                                  start,
  output logic [NUM_LINKS-1:0][LIMIT_WIDTH-1:0] limit,
  input  logic [NUM_LINKS-1:0][LIMIT_WIDTH-1:0] outstanding,
  input  logic [NUM_LINKS-1:0]                  credit_err,
  output logic                                  gt_wr_valid,
  output logic [7:0]                            gt_wr_addr,
  output logic [63:0]                           gt_wr_data,
  input  logic [3:0]                            cnt_uc,
  input  logic [3:0]                            cnt_mc,
  input  logic [3:0]                            cnt_discard,
  input  logic [NUM_IM-1:0][3:0]                heads_presented
);

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_SLOT_COUNT  = 10'h004;
  localparam logic [9:0] ADDR_UC_GRANTS   = 10'h005;
  localparam logic [9:0] ADDR_MC_GRANTS   = 10'h006;
  localparam logic [9:0] ADDR_MC_DISCARDS = 10'h007;
  localparam logic [9:0] ADDR_HEADS       = 10'h008;
  localparam logic [5:0] PAGE_LIMIT       = 6'h04;
  localparam logic [8:0] PAGE_CREDIT_ERR  = 9'h040;
  localparam logic [5:0] PAGE_OUTSTANDING = 6'h0C;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic        take;
  logic [11:0] data_addr;
  logic        data_write;
  logic [2:0]  data_size;
  logic [3:0]  request_history;
  logic [7:0]  take_history;
  logic [31:0] wdata_q;

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge clk) begin
    if (take) begin
      data_addr    <= ahb_haddr;
      data_write   <= ahb_hwrite;
      data_size    <= ahb_hsize;
    end
  end

  always_ff @(posedge clk) begin
    wdata_q <= ahb_hwdata;
  end

  // --------------------------------------------------------------------------
  // Transfer decode
  // --------------------------------------------------------------------------
  logic [9:0] word;
  logic       size_fault;
  logic       group_access;
  logic       group_high;
  logic [7:0] group;
  logic       stage_valid;
  logic [7:0] stage_group;
  logic       sequence_fault;

  assign word           = data_addr[11:2];
  assign size_fault     = (data_size != 3'd2) | (data_addr[1:0] != 2'd0);
  assign group_access   = data_addr[11];
  assign group_high     = data_addr[2];
  assign group          = data_addr[10:3];
  assign sequence_fault = data_write & group_access & group_high & ~(stage_valid & (stage_group == group));

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  // Every transfer takes one wait state, because the address is registered at
  // the pins before it is decoded. A transfer that meets the reset request
  // waits up to four cycles for it to end, which covers a write issued just
  // after rst_n rises while the synchronizer still holds the request. After
  // that it ends in ERROR. No data phase lasts eight cycles, so once the
  // request has been high for four cycles and no transfer was taken for eight
  // the response is forced idle. Shift registers, not counters, time both,
  // so that unknown power-up contents are flushed to known values.
  logic waiting;
  logic finish;
  logic refuse;
  logic expired;
  logic flush;
  logic apply;

  assign expired = ~|take_history[2:0];
  assign flush   = &request_history & ~|take_history & ~take;
  assign waiting = ~ahb_hreadyout & ~ahb_hresp;
  assign refuse  = waiting & ((rst_req & expired) | (~rst_req & ~core_rst & (size_fault | sequence_fault)));
  assign finish  = waiting & ~rst_req & ~core_rst & ~size_fault & ~sequence_fault;

  always_ff @(posedge clk) begin
    request_history <= {request_history[2:0], rst_req};
    take_history    <= {take_history[6:0], take};
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (~ahb_hreadyout & ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else if (waiting) begin
      ahb_hreadyout <= finish;
      ahb_hresp     <= refuse;
    end else begin
      ahb_hreadyout <= ~take;
      ahb_hresp     <= 1'b0;
    end
  end

  // Register writes take effect at the end of the last data-phase cycle
  always_ff @(posedge clk) begin
    if (rst_req) begin
      apply <= 1'b0;
    end else begin
      apply <= finish & data_write;
    end
  end

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------
  logic                 seq_err;
  logic [NUM_LINKS-1:0] credit_err_flag;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start <= 1'b0;
    end else if (apply && word == ADDR_CTRL) begin
      start <= wdata_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      seq_err <= 1'b0;
    end else if (refuse && sequence_fault && !rst_req) begin
      seq_err <= 1'b1;
    end else if (apply && word == ADDR_STATUS && wdata_q[1]) begin
      seq_err <= 1'b0;
    end
  end

  // A credit error in the cycle of its clearing write stays set
  for (genvar w = 0; w < 2; w++) begin : g_credit_err
    always_ff @(posedge clk) begin
      if (core_rst) begin
        credit_err_flag[32*w +: 32] <= '0;
      end else if (apply && word == {PAGE_CREDIT_ERR, 1'(w)}) begin
        credit_err_flag[32*w +: 32] <= (credit_err_flag[32*w +: 32] & ~wdata_q) | credit_err[32*w +: 32];
      end else begin
        credit_err_flag[32*w +: 32] <= credit_err_flag[32*w +: 32] | credit_err[32*w +: 32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit limits
  // --------------------------------------------------------------------------
  for (genvar w = 0; w < 16; w++) begin : g_limit
    logic                        limit_load;
    logic                        limit_clk;
    logic [3:0][LIMIT_WIDTH-1:0] limit_word;

    assign limit_load = core_rst | (apply & (word == {PAGE_LIMIT, 4'(w)}));

    gsch_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_load),
      .test_enable (scan_en),
      .gclk        (limit_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : g_byte
      always_ff @(posedge limit_clk) begin
        if (core_rst) begin
          limit_word[b] <= LIMIT_WIDTH'(LIMIT_RESET);
        end else begin
          limit_word[b] <= wdata_q[8*b +: LIMIT_WIDTH];
        end
      end
    end

    assign limit[4*w +: 4] = limit_word;
  end

  // --------------------------------------------------------------------------
  // Group-table staging
  // --------------------------------------------------------------------------
  // The low word waits here, and the high word writes all 64 bits to every
  // table copy at once. The staged data stays put while gt_wr_valid is high
  // because the next low word cannot be applied earlier than two cycles later.
  logic        stage_load;
  logic        stage_clk;
  logic [31:0] stage_low;
  logic        table_write;
  logic        high_clk;
  logic [31:0] table_high;

  assign stage_load  = apply & group_access & ~group_high;
  assign table_write = apply & group_access & group_high;

  gsch_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_low   <= wdata_q;
    stage_group <= group;
  end

  gsch_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    table_high <= wdata_q;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      gt_wr_valid <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (table_write) begin
        stage_valid <= 1'b0;
      end
      gt_wr_valid <= table_write;
    end
  end

  assign gt_wr_addr = stage_group;
  assign gt_wr_data = {table_high, stage_low};

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic        snapshot;
  logic        heads_ready;
  logic [6:0]  heads_sum;
  logic [31:0] slot_count;
  logic [31:0] uc_grants;
  logic [31:0] mc_grants;
  logic [31:0] mc_discards;
  logic [31:0] heads_total;

  assign snapshot = slot_run & (slot_cycle == CYC_SNAPSHOT);

  // heads_presented is valid from cycle 1, so the sum is formed then and added in cycle 2
  always_ff @(posedge clk) begin
    if (core_rst) begin
      heads_ready <= 1'b0;
      heads_sum   <= '0;
    end else begin
      heads_ready <= 1'b0;
      if (slot_cycle == CYC_R1_GRANT) begin
        heads_ready <= slot_run;
        heads_sum   <= 7'(heads_presented[0]) + 7'(heads_presented[1])
                     + 7'(heads_presented[2]) + 7'(heads_presented[3])
                     + 7'(heads_presented[4]) + 7'(heads_presented[5])
                     + 7'(heads_presented[6]) + 7'(heads_presented[7]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_count  <= '0;
      uc_grants   <= '0;
      mc_grants   <= '0;
      mc_discards <= '0;
      heads_total <= '0;
    end else begin
      slot_count  <= slot_count + 32'(snapshot);
      uc_grants   <= uc_grants + 32'(cnt_uc);
      mc_grants   <= mc_grants + 32'(cnt_mc);
      mc_discards <= mc_discards + 32'(cnt_discard);
      heads_total <= heads_total + (heads_ready ? 32'(heads_sum) : 32'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (word)
      ADDR_ID:          read_word = {16'h4753, 8'h01, 8'(MC_WINDOW)};
      ADDR_CTRL:        read_word = {31'd0, start};
      ADDR_STATUS:      read_word = {29'd0, start & slot_run, seq_err, |credit_err_flag};
      ADDR_SLOT_COUNT:  read_word = slot_count;
      ADDR_UC_GRANTS:   read_word = uc_grants;
      ADDR_MC_GRANTS:   read_word = mc_grants;
      ADDR_MC_DISCARDS: read_word = mc_discards;
      ADDR_HEADS:       read_word = heads_total;
      default: begin
        if (word[9:4] == PAGE_LIMIT) begin
          for (int b = 0; b < 4; b++) begin
            read_word[8*b +: 8] = 8'(limit[4*word[3:0]+b]);
          end
        end
        if (word[9:4] == PAGE_OUTSTANDING) begin
          for (int b = 0; b < 4; b++) begin
            read_word[8*b +: 8] = 8'(outstanding[4*word[3:0]+b]);
          end
        end
        if (word[9:1] == PAGE_CREDIT_ERR) begin
          read_word = word[0] ? credit_err_flag[63:32] : credit_err_flag[31:0];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (finish && !data_write) begin
      ahb_hrdata <= read_word;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
