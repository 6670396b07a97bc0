// ============================================================================
// mlb_reset_tb.sv    Known control outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module mlb_reset_tb;

  localparam real         CORE_HALF       = 0.4445;
  localparam real         TOD_HALF        = 1.6;
  localparam real         TOD_PHASE       = 1.237;
  localparam real         DRIVE_DELAY     = 0.1;
  localparam int          CORE_RESET_MIN  = 16;
  localparam int          CFG_RESET_MIN   = 8;
  localparam int          TOD_RESET_MIN   = 8;
  localparam int          WATCH_CYCLES    = 300;
  localparam int          AXIL_TIMEOUT    = 2000;
  localparam int          INTAKE_TIMEOUT  = 2000;
  localparam int          GRANT_LATENCY   = 2;
  localparam int          CLEAR_CYCLES    = 64;
  localparam int          REPORT_LIMIT    = 10;
  localparam int          SESSION         = 5;
  localparam logic [15:0] SESSION_CFG     = 16'h0100 + 16'(4 * SESSION);
  localparam logic [15:0] CLASS_WEIGHT_0  = 16'h0030;
  localparam logic [15:0] STATS_LOW       = 16'h0400 + 16'(8 * SESSION);

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic tod_clk  = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n  = 1'b1;
  logic tod_rst_n  = 1'b1;

  always #(CORE_HALF) begin
    core_clk = ~core_clk;
    if (core_clk) cfg_clk = ~cfg_clk;
  end

  initial begin
    #(TOD_PHASE);
    forever begin
      tod_clk = 1'b1;
      #(TOD_HALF);
      tod_clk = 1'b0;
      #(TOD_HALF);
    end
  end

  logic          mir_tvalid = 1'b0;
  wire           mir_tready;
  logic [511:0]  mir_tdata = '0;
  logic [63:0]   mir_tkeep = '0;
  logic          mir_tlast = 1'b0;
  logic [32:0]   mir_tuser = '0;
  wire           lb_tvalid;
  wire  [511:0]  lb_tdata;
  wire  [63:0]   lb_tkeep;
  wire           lb_tlast;
  wire  [8:0]    lb_tuser;
  wire           lb_slot_req;
  logic          lb_slot_grant = 1'b0;
  logic          lb_fp_demand = 1'b0;
  logic          axil_awvalid = 1'b0;
  wire           axil_awready;
  logic [15:0]   axil_awaddr = '0;
  logic          axil_wvalid = 1'b0;
  wire           axil_wready;
  logic [31:0]   axil_wdata = '0;
  logic [3:0]    axil_wstrb = '0;
  wire           axil_bvalid;
  logic          axil_bready = 1'b0;
  wire  [1:0]    axil_bresp;
  logic          axil_arvalid = 1'b0;
  wire           axil_arready;
  logic [15:0]   axil_araddr = '0;
  wire           axil_rvalid;
  logic          axil_rready = 1'b0;
  wire  [31:0]   axil_rdata;
  wire  [1:0]    axil_rresp;
  logic          tod_load_valid = 1'b0;
  wire           tod_load_ready;
  logic [63:0]   tod_load_time = '0;
  wire  [15:0]   scan_out;

  mlb dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .tod_clk        (tod_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .tod_rst_n      (tod_rst_n),
    .mir_tvalid     (mir_tvalid),
    .mir_tready     (mir_tready),
    .mir_tdata      (mir_tdata),
    .mir_tkeep      (mir_tkeep),
    .mir_tlast      (mir_tlast),
    .mir_tuser      (mir_tuser),
    .lb_tvalid      (lb_tvalid),
    .lb_tdata       (lb_tdata),
    .lb_tkeep       (lb_tkeep),
    .lb_tlast       (lb_tlast),
    .lb_tuser       (lb_tuser),
    .lb_slot_req    (lb_slot_req),
    .lb_slot_grant  (lb_slot_grant),
    .lb_fp_demand   (lb_fp_demand),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .tod_load_valid (tod_load_valid),
    .tod_load_ready (tod_load_ready),
    .tod_load_time  (tod_load_time),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Known outputs
  // ==========================================================================

  // Each domain's outputs are checked on every edge of its clock from the
  // first release of its reset to the end of the run.
  bit core_watch, cfg_watch, tod_watch;
  int failures;
  int core_checked, cfg_checked, tod_checked;
  string phase = "power-on";

  function automatic void unknown(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      if (failures < REPORT_LIMIT) $display("FAIL %0t ps %s: %s is %b", $time, phase, name, value);
      failures++;
    end
  endfunction

  always @(posedge core_clk) if (core_watch) begin
    core_checked++;
    unknown("mir_tready", mir_tready);
    unknown("lb_tvalid", lb_tvalid);
    unknown("lb_tlast", lb_tlast);
    unknown("lb_slot_req", lb_slot_req);
    unknown("scan_out", scan_out);
  end

  always @(posedge cfg_clk) if (cfg_watch) begin
    cfg_checked++;
    unknown("axil_awready", axil_awready);
    unknown("axil_wready", axil_wready);
    unknown("axil_bvalid", axil_bvalid);
    unknown("axil_arready", axil_arready);
    unknown("axil_rvalid", axil_rvalid);
  end

  always @(posedge tod_clk) if (tod_watch) begin
    tod_checked++;
    unknown("tod_load_ready", tod_load_ready);
  end

  // ==========================================================================
  // Port scheduler
  // ==========================================================================

  // Every request is granted GRANT_LATENCY cycles later
  logic [GRANT_LATENCY-1:0] requests = '0;

  always @(posedge core_clk) begin
    requests <= {requests[GRANT_LATENCY-2:0], lb_slot_req === 1'b1};
    #(DRIVE_DELAY);
    lb_slot_grant = requests[GRANT_LATENCY-1];
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse(bit core, bit cfg, bit tod);
    fork
      if (core) begin
        @(negedge core_clk) core_rst_n = 1'b0;
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        #(DRIVE_DELAY) core_rst_n = 1'b1;
      end
      if (cfg) begin
        @(negedge cfg_clk) cfg_rst_n = 1'b0;
        repeat (CFG_RESET_MIN) @(posedge cfg_clk);
        #(DRIVE_DELAY) cfg_rst_n = 1'b1;
      end
      if (tod) begin
        @(negedge tod_clk) tod_rst_n = 1'b0;
        repeat (TOD_RESET_MIN) @(posedge tod_clk);
        #(DRIVE_DELAY) tod_rst_n = 1'b1;
      end
    join
    if (core) core_watch = 1'b1;
    if (cfg)  cfg_watch  = 1'b1;
    if (tod)  tod_watch  = 1'b1;
  endtask

  // ==========================================================================
  // AXI4-Lite master and intake driver
  // ==========================================================================

  task automatic axil_write(logic [15:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge cfg_clk) #(DRIVE_DELAY);
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_bready  = 1'b1;
    while (axil_awvalid || axil_wvalid || axil_bready) begin
      logic address_taken;
      logic data_taken;
      logic response_taken;
      @(posedge cfg_clk);

      // Every handshake is judged at the edge, before any drive delay
      address_taken  = axil_awvalid && axil_awready === 1'b1;
      data_taken     = axil_wvalid && axil_wready === 1'b1;
      response_taken = axil_bready && axil_bvalid === 1'b1;
      #(DRIVE_DELAY);
      if (address_taken) begin
        axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        axil_wvalid = 1'b0;
      end
      if (response_taken) begin
        axil_bready = 1'b0;
        if (axil_bresp !== 2'b00) begin
          $display("FAIL %s: write of 0x%h answered %b", phase, address, axil_bresp);
          failures++;
        end
      end
      if (++waited > AXIL_TIMEOUT) begin
        $display("FAIL %s: write of 0x%h timed out", phase, address);
        failures++;
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        axil_bready  = 1'b0;
      end
    end
  endtask

  task automatic axil_read(logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    data = 'x;
    @(posedge cfg_clk) #(DRIVE_DELAY);
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    axil_rready  = 1'b1;
    while (axil_arvalid || axil_rready) begin
      logic address_taken;
      logic data_taken;
      @(posedge cfg_clk);
      address_taken = axil_arvalid && axil_arready === 1'b1;
      data_taken    = axil_rready && axil_rvalid === 1'b1;
      if (data_taken) begin
        data = axil_rdata;
      end
      #(DRIVE_DELAY);
      if (address_taken) begin
        axil_arvalid = 1'b0;
      end
      if (data_taken) begin
        axil_rready = 1'b0;
      end
      if (++waited > AXIL_TIMEOUT) begin
        $display("FAIL %s: read of 0x%h timed out", phase, address);
        failures++;
        axil_arvalid = 1'b0;
        axil_rready  = 1'b0;
      end
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== expected) begin
      $display("FAIL %s: read of 0x%h gave 0x%h, expected 0x%h under mask 0x%h",
               phase, address, data, expected, mask);
      failures++;
    end
  endtask

  // One copy of two beats, 100 bytes long, on the session under test
  task automatic send_copy();
    for (int beat = 0; beat < 2; beat++) begin
      int waited = 0;
      @(posedge core_clk) #(DRIVE_DELAY);
      mir_tvalid = 1'b1;
      mir_tdata  = {16{32'hC0DE0000 | 32'(beat)}};
      mir_tkeep  = beat == 0 ? '1 : 64'h0000_000F_FFFF_FFFF;
      mir_tlast  = beat == 1;
      mir_tuser  = {16'd100, 3'd0, 8'd3, 6'(SESSION)};
      do begin
        @(posedge core_clk);
        if (++waited > INTAKE_TIMEOUT) begin
          $display("FAIL %s: copy not taken", phase);
          failures++;
          break;
        end
      end while (mir_tready !== 1'b1);
      #(DRIVE_DELAY) mir_tvalid = 1'b0;
    end
  endtask

  task automatic traffic(int copies);
    for (int copy = 0; copy < copies; copy++) send_copy();
  endtask

  task automatic watch(string name);
    phase = name;
    repeat (WATCH_CYCLES) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;

    // All three from X, then configure and send traffic
    pulse(1, 1, 1);
    phase = "all together from X";
    repeat (CLEAR_CYCLES + 8) @(posedge core_clk);
    axil_write(SESSION_CFG, 32'h0040_0001);
    traffic(4);
    watch("after all together from X");

    // Each alone, with copies offered after it
    phase = "core_rst_n alone";
    fork
      traffic(2);
      pulse(1, 0, 0);
    join
    repeat (CLEAR_CYCLES + 8) @(posedge core_clk);
    traffic(3);
    watch("after core_rst_n alone");

    phase = "tod_rst_n alone";
    fork
      traffic(2);
      pulse(0, 0, 1);
    join
    watch("after tod_rst_n alone");

    // Idle resets: the clock gates of the registers are closed when they come
    phase = "cfg_rst_n alone, idle";
    axil_write(CLASS_WEIGHT_0, 32'h0000_0003);
    expect_read(CLASS_WEIGHT_0, 32'h0000_00FF, 32'h0000_0003);
    repeat (40) @(posedge core_clk);
    pulse(0, 1, 0);
    expect_read(SESSION_CFG, 32'h0FFF_0001, 32'h0000_0000);
    expect_read(CLASS_WEIGHT_0, 32'h0000_00FF, 32'h0000_0001);
    watch("after cfg_rst_n alone, idle");

    phase = "core_rst_n alone, idle";
    axil_write(SESSION_CFG, 32'h0040_0001);
    traffic(2);
    repeat (200) @(posedge core_clk);
    axil_read(STATS_LOW, data);
    if (data[28:0] === 29'd0) begin
      $display("FAIL %s: no packets counted before the reset", phase);
      failures++;
    end
    pulse(1, 0, 0);
    repeat (CLEAR_CYCLES + 8) @(posedge core_clk);
    expect_read(STATS_LOW, 32'hFFFF_FFFF, 32'h0000_0000);
    watch("after core_rst_n alone, idle");

    // All together again, while copies are offered
    phase = "all together";
    fork
      traffic(2);
      pulse(1, 1, 1);
    join
    repeat (CLEAR_CYCLES + 8) @(posedge core_clk);
    axil_write(SESSION_CFG, 32'h0040_0001);
    traffic(3);
    watch("after all together");

    $display("edges checked: %0d core_clk, %0d cfg_clk, %0d tod_clk", core_checked, cfg_checked, tod_checked);
    if (failures == 0 && core_checked > 0 && cfg_checked > 0 && tod_checked > 0) begin
      $display("FOUR-STATE RESET PASS");
    end else begin
      $display("FOUR-STATE RESET FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
