// ============================================================================
// mlb_output.sv    Output skid, slot requests and grants
// ============================================================================

module mlb_output (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         bufmgr_read_issue,
  input  logic         bufmgr_beat_valid,
  input  logic         bufmgr_beat_last,
  input  logic [5:0]   bufmgr_beat_length,
  input  logic [2:0]   bufmgr_beat_class,
  input  logic [5:0]   bufmgr_beat_session,
  input  logic [511:0] bufmgr_beat_data,
  output logic         output_space_ok,

  output logic         lb_tvalid,
  output logic [511:0] lb_tdata,
  output logic [63:0]  lb_tkeep,
  output logic         lb_tlast,
  output logic [8:0]   lb_tuser,
  output logic         lb_slot_req,
  input  logic         lb_slot_grant,

  output logic [31:0]  output_stray_grants
);

  localparam int DEPTH = 6;

  // ==========================================================================
  // Requests and grants
  // ==========================================================================

  logic       grant;
  logic       request_sent;
  logic [2:0] outstanding;
  logic [2:0] committed;
  logic [2:0] committed_next;
  logic       pop;
  logic       stray;

  // A grant is matched against requests made before the grant's cycle, so
  // the request on the port in the same cycle is added one cycle later.
  assign pop   = grant & (outstanding != 3'd0);
  assign stray = grant & (outstanding == 3'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      grant        <= 1'b0;
      lb_slot_req  <= 1'b0;
      request_sent <= 1'b0;
      outstanding  <= '0;
    end else begin
      grant        <= lb_slot_grant;
      lb_slot_req  <= bufmgr_read_issue;
      request_sent <= lb_slot_req;
      outstanding  <= outstanding + 3'(request_sent) - 3'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      output_stray_grants <= '0;
    end else if (stray) begin
      output_stray_grants <= output_stray_grants + 32'd1;
    end
  end

  // Beats between the link read and the output register. The read issue
  // comes late from the link macro, so the count takes it one cycle later
  // from the request register and the space flag allows for it meanwhile.
  logic room_beyond_request;
  logic room;

  assign committed_next = committed + 3'(lb_slot_req) - 3'(pop);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      committed           <= '0;
      room_beyond_request <= 1'b1;
      room                <= 1'b1;
    end else begin
      committed           <= committed_next;
      room_beyond_request <= committed_next < 3'(DEPTH - 1);
      room                <= committed_next < 3'(DEPTH);
    end
  end

  assign output_space_ok = lb_slot_req ? room_beyond_request : room;

  // ==========================================================================
  // Skid
  // ==========================================================================

  logic [DEPTH-1:0]        write_slot;
  logic [DEPTH-1:0]        read_slot;
  logic [DEPTH-1:0][511:0] slot_data;
  logic [DEPTH-1:0]        slot_last;
  logic [DEPTH-1:0][5:0]   slot_length;
  logic [DEPTH-1:0][8:0]   slot_user;
  logic [2:0]              skid_count;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      skid_count <= '0;
    end else begin
      if (bufmgr_beat_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      skid_count <= skid_count + 3'(bufmgr_beat_valid) - 3'(pop);
    end
  end

  // Each entry is clocked only when a beat is written into it, with one
  // gate per 64-bit slice. Entries that are not being read show zeros.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic       last;
    logic [5:0] length;
    logic [8:0] user;

    mlb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (bufmgr_beat_valid & write_slot[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      last   <= bufmgr_beat_last;
      length <= bufmgr_beat_length;
      user   <= {bufmgr_beat_class, bufmgr_beat_session};
    end

    assign slot_last[e]   = last & read_slot[e];
    assign slot_length[e] = length & {6{read_slot[e]}};
    assign slot_user[e]   = user & {9{read_slot[e]}};

    for (genvar s = 0; s < 8; s++) begin : g_slice
      logic        slice_clk;
      logic [63:0] data;

      mlb_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (bufmgr_beat_valid & write_slot[e]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        data <= bufmgr_beat_data[64*s +: 64];
      end

      assign slot_data[e][64*s +: 64] = data & {64{read_slot[e]}};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [511:0] next_data;
  logic         next_last;
  logic [5:0]   next_length;
  logic [8:0]   next_user;
  logic [63:0]  next_keep;
  logic         output_enable;
  logic         meta_gated_clk;

  always_comb begin
    next_data   = '0;
    next_last   = 1'b0;
    next_length = '0;
    next_user   = '0;
    for (int e = 0; e < DEPTH; e++) begin
      next_data   = next_data | slot_data[e];
      next_last   = next_last | slot_last[e];
      next_length = next_length | slot_length[e];
      next_user   = next_user | slot_user[e];
    end
  end

  // The last beat keeps bytes 0 to L-1 of its cell; a length that is a
  // multiple of 64 fills it.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      next_keep[i] = ~next_last | (next_length == 6'd0) | (6'(i) < next_length);
    end
  end

  assign output_enable = pop | core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lb_tvalid <= 1'b0;
    end else begin
      lb_tvalid <= pop;
    end
  end

  mlb_clock_gate u_meta_gate (
    .clk         (core_clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (meta_gated_clk)
  );

  always_ff @(posedge meta_gated_clk) begin
    if (core_rst) begin
      lb_tlast <= 1'b0;
      lb_tuser <= '0;
    end else begin
      lb_tlast <= next_last;
      lb_tuser <= next_user;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_output_slice
    logic        slice_clk;
    logic [63:0] data;
    logic [7:0]  keep;

    mlb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (output_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (core_rst) begin
        data <= '0;
        keep <= '0;
      end else begin
        data <= next_data[64*s +: 64];
        keep <= next_keep[8*s +: 8];
      end
    end

    assign lb_tdata[64*s +: 64] = data;
    assign lb_tkeep[8*s +: 8]   = keep;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  grant_finds_beat : assert property (
    @(posedge core_clk) disable iff (core_rst) pop |-> (skid_count != 3'd0)
  );

  skid_never_overflows : assert property (
    @(posedge core_clk) disable iff (core_rst) bufmgr_beat_valid |-> (skid_count != 3'(DEPTH) || pop)
  );

  commit_within_skid : assert property (
    @(posedge core_clk) disable iff (core_rst) bufmgr_read_issue |-> output_space_ok
  );

endmodule
