// ============================================================================
// mlb_tb_port_scheduler.sv    Port scheduler model of the MLB testbench
// ============================================================================

`timescale 1ns/1ps

module mlb_tb_port_scheduler (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       started,
  input  logic [1:0] latency,
  input  logic       enable,
  input  logic       lb_slot_req,
  input  logic       lb_tvalid,
  output logic       lb_slot_grant,
  output int         failures,
  output int         worst_grant_to_beat,
  output int         grants,
  output int         stray_grants
);

  localparam int GRANT_TO_BEAT_LIMIT = 4;

  longint edge_index;
  int     reset_edges;
  int     block_outstanding;
  longint owed_due [$];
  longint granted  [$];

  initial begin
    lb_slot_grant       = 1'b0;
    failures            = 0;
    worst_grant_to_beat = -1;
    grants              = 0;
    stray_grants        = 0;
    edge_index          = 0;
    reset_edges         = 0;
    block_outstanding   = 0;
  end

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %0.3f ns: port scheduler: %s", $realtime, message);
  endfunction

  // One core_clk edge. The model has no reset of its own, so grants owed when
  // the block is reset still arrive afterwards. The block can only match
  // grants to its outstanding requests by count: a grant must give a beat
  // while the block has requests outstanding since its reset, and is stray
  // otherwise. Values sampled at an edge belong to the cycle before it.
  task automatic clock_edge();
    longint sampled;
    longint distance;
    sampled = edge_index - 1;

    // Core reset seen at the port
    if (core_rst_n === 1'b0) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (reset_edges != 0) begin
      block_outstanding = 0;
    end
    if (reset_edges == 2) begin
      granted.delete();
    end

    // Beat against the oldest grant
    if (lb_tvalid === 1'b1) begin
      if (granted.size() == 0) begin
        fail($sformatf("beat on lb_ in cycle %0d without a grant", sampled));
      end else begin
        distance = sampled - granted.pop_front();
        if (distance < 1) begin
          fail($sformatf("beat on lb_ in cycle %0d, the cycle of its own grant", sampled));
        end
        if (distance > worst_grant_to_beat) begin
          worst_grant_to_beat = int'(distance);
        end
      end
    end
    if (granted.size() != 0 && sampled - granted[0] >= GRANT_TO_BEAT_LIMIT) begin
      fail($sformatf("no beat on lb_ within %0d cycles of the grant in cycle %0d",
                     GRANT_TO_BEAT_LIMIT, granted[0]));
      void'(granted.pop_front());
    end

    // Request
    if (lb_slot_req === 1'b1) begin
      owed_due.push_back(sampled + longint'(latency));
      if (reset_edges == 0) begin
        block_outstanding++;
      end
    end

    // Grant, at most one a cycle
    if (enable === 1'b1 && owed_due.size() != 0 && owed_due[0] <= edge_index) begin
      lb_slot_grant <= 1'b1;
      if (block_outstanding == 0) begin
        stray_grants++;
      end else begin
        block_outstanding--;
        granted.push_back(edge_index);
        grants++;
      end
      void'(owed_due.pop_front());
    end else begin
      lb_slot_grant <= 1'b0;
    end
  endtask

  // Nothing is judged before the block's first reset has ended
  always @(posedge core_clk) begin
    if (started === 1'b1) begin
      clock_edge();
    end else begin
      lb_slot_grant <= 1'b0;
    end
    edge_index++;
  end

endmodule
