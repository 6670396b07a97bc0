// ============================================================================
// mlb_scan_tb.sv    Scan shift flush of the MLB netlist
// ============================================================================

`timescale 1ns/1ps

module mlb_scan_tb;

  localparam int  CHAINS        = 16;
  localparam real HALF_PERIOD   = 2.5;
  localparam real DRIVE_DELAY   = 1.0;
  localparam int  RESET_CYCLES  = 20;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  SEGMENT_EXTRA = 16;
  localparam int  REPORT_LIMIT  = 5;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic          clock = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          tod_rst_n = 1'b0;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  wire           mir_tready;
  wire           lb_tvalid;
  wire  [511:0]  lb_tdata;
  wire  [63:0]   lb_tkeep;
  wire           lb_tlast;
  wire  [8:0]    lb_tuser;
  wire           lb_slot_req;
  wire           axil_awready;
  wire           axil_wready;
  wire           axil_bvalid;
  wire  [1:0]    axil_bresp;
  wire           axil_arready;
  wire           axil_rvalid;
  wire  [31:0]   axil_rdata;
  wire  [1:0]    axil_rresp;
  wire           tod_load_ready;

  always #(HALF_PERIOD) clock = ~clock;

  // Functional inputs are held idle; only the chains move
  mlb dut (
    .core_clk       (clock),
    .cfg_clk        (clock),
    .tod_clk        (clock),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .tod_rst_n      (tod_rst_n),
    .mir_tvalid     (1'b0),
    .mir_tready     (mir_tready),
    .mir_tdata      ('0),
    .mir_tkeep      ('0),
    .mir_tlast      (1'b0),
    .mir_tuser      ('0),
    .lb_tvalid      (lb_tvalid),
    .lb_tdata       (lb_tdata),
    .lb_tkeep       (lb_tkeep),
    .lb_tlast       (lb_tlast),
    .lb_tuser       (lb_tuser),
    .lb_slot_req    (lb_slot_req),
    .lb_slot_grant  (1'b0),
    .lb_fp_demand   (1'b0),
    .axil_awvalid   (1'b0),
    .axil_awready   (axil_awready),
    .axil_awaddr    ('0),
    .axil_wvalid    (1'b0),
    .axil_wready    (axil_wready),
    .axil_wdata     ('0),
    .axil_wstrb     ('0),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (1'b0),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (1'b0),
    .axil_arready   (axil_arready),
    .axil_araddr    ('0),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (1'b0),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .tod_load_valid (1'b0),
    .tod_load_ready (tod_load_ready),
    .tod_load_time  ('0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain lengths and inversions
  // ==========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $display("FAIL no +length_%0d or +invert_%0d", chain, chain);
        $display("SCAN FLUSH FAIL");
        $error("missing chain description");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Four segments, each longer than the longest chain: alternating, a
  // walking one, a walking zero and a pseudo-random sequence. The position
  // of the single bit and the random seed differ by chain, so that two
  // chains that are swapped or shorted do not shift the same stream.
  bit pattern [CHAINS][$];

  function automatic void build_patterns(int segment);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      pattern[chain].delete();
      for (int index = 0; index < segment; index++) pattern[chain].push_back(bit'((index + chain) % 2));
      for (int index = 0; index < segment; index++) pattern[chain].push_back(index == chain + 1);
      for (int index = 0; index < segment; index++) pattern[chain].push_back(index != chain + 1);
      for (int index = 0; index < segment; index++) begin
        pattern[chain].push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // ==========================================================================
  // Reset, then shift
  // ==========================================================================

  // Resets are pulsed once and released, so that the synchronizers, which
  // are on no chain, settle to known values before the first shift.
  int failures [CHAINS];
  int checked  [CHAINS];

  initial begin
    int cycles;
    int segment;
    int total_failures;

    #0;
    segment = longest + SEGMENT_EXTRA;
    build_patterns(segment);
    cycles = pattern[0].size() + longest;

    repeat (RESET_CYCLES) @(posedge clock);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    tod_rst_n  = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clock);

    // Each cycle the output is sampled, then the next bit is driven
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int shifted = cycle - length[chain];
        if (shifted >= 0 && shifted < pattern[chain].size()) begin
          automatic logic expected = pattern[chain][shifted] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (failures[chain] < REPORT_LIMIT) begin
              $display("FAIL chain %0d shift %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            failures[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
    end

    total_failures = 0;
    $display("chain  length  inverts  checked  failures");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %7d  %8d", chain, length[chain], invert[chain], checked[chain], failures[chain]);
      total_failures += failures[chain];
      if (checked[chain] != pattern[chain].size()) total_failures++;
    end
    if (total_failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
      $error("%0d scan output mismatches", total_failures);
    end
    $finish;
  end

endmodule
