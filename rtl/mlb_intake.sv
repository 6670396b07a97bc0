// ============================================================================
// mlb_intake.sv    Mirror intake, session lookup, stamp and realign
// ============================================================================

module mlb_intake #(
  parameter int SESSIONS = 64
) (
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   stats_run,

  input  logic                   mir_tvalid,
  output logic                   mir_tready,
  input  logic [511:0]           mir_tdata,
  input  logic [63:0]            mir_tkeep,
  input  logic                   mir_tlast,
  input  logic [32:0]            mir_tuser,

  input  logic [SESSIONS-1:0]    csr_session_enable,
  input  logic [12*SESSIONS-1:0] csr_session_snap,
  input  logic [63:0]            tod_time,

  output logic                   intake_valid,
  output logic [511:0]           intake_data,
  output logic                   intake_first,
  output logic                   intake_last,
  output logic [2:0]             intake_class,
  output logic [5:0]             intake_session,
  output logic [12:0]            intake_length,
  output logic [6:0]             intake_cells,
  output logic                   intake_enabled,
  output logic                   intake_length_error
);

  // ==========================================================================
  // Input skid
  // ==========================================================================

  logic         push;
  logic         pop;
  logic [63:0]  port_keep;
  logic [511:0] port_data;
  logic [32:0]  port_user;
  logic         port_last;

  assign push = mir_tvalid & mir_tready;

  // Bytes with tkeep low are zeroed on the way in. Masking with the reset
  // here clears both entries without a gate per bit.
  assign port_keep = mir_tkeep & {64{~core_rst}};
  assign port_user = mir_tuser & {33{~core_rst}};
  assign port_last = mir_tlast & ~core_rst;

  for (genvar b = 0; b < 64; b++) begin : g_port_byte
    assign port_data[8*b +: 8] = mir_tdata[8*b +: 8] & {8{port_keep[b]}};
  end

  // The head entry is the input register of the pipeline. The spare entry
  // takes the beat that arrives while the head is held, because mir_tready
  // is registered and falls a cycle late.
  logic head_valid;
  logic spare_valid;
  logic head_free;
  logic head_take_spare;
  logic head_take_port;
  logic spare_take_port;
  logic head_valid_next;
  logic spare_valid_next;

  assign head_free        = ~head_valid | pop;
  assign head_take_spare  = head_free & spare_valid;
  assign head_take_port   = head_free & ~spare_valid & push;
  assign spare_take_port  = push & ~head_take_port;
  assign head_valid_next  = (head_valid & ~pop) | head_take_spare | head_take_port;
  assign spare_valid_next = (spare_valid & ~head_take_spare) | spare_take_port;

  // Entry state and ready
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      mir_tready  <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      mir_tready  <= stats_run & ~(head_valid_next & spare_valid_next);
    end
  end

  // Entry registers
  logic                head_load;
  logic                head_clk;
  logic                spare_load;
  logic                spare_clk;
  logic [511:0]        head_data;
  logic [32:0]         head_user;
  logic                head_last;
  logic [511:0]        spare_data;
  logic [32:0]         spare_user;
  logic                spare_last;
  logic [5:0]          head_session_next;
  logic [SESSIONS-1:0] session_hit;
  logic [SESSIONS-1:0] session_hit_next;

  assign head_load  = head_take_spare | head_take_port | core_rst;
  assign spare_load = spare_take_port | core_rst;

  mlb_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mlb_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // The session is decoded on its way into the head, to keep the decode off
  // the lookup paths of the next cycle
  assign head_session_next = spare_valid ? spare_user[5:0] : port_user[5:0];

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      session_hit_next[s] = head_session_next == 6'(s);
    end
  end

  always_ff @(posedge head_clk) begin
    head_data   <= spare_valid ? spare_data : port_data;
    head_user   <= spare_valid ? spare_user : port_user;
    head_last   <= spare_valid ? spare_last : port_last;
    session_hit <= session_hit_next & {SESSIONS{~core_rst}};
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= port_data;
    spare_user <= port_user;
    spare_last <= port_last;
  end

  // ==========================================================================
  // Head fields
  // ==========================================================================

  logic [5:0]  head_session;
  logic [7:0]  head_port;
  logic [2:0]  head_class;
  logic [15:0] head_original;

  assign head_session  = head_user[5:0];
  assign head_port     = head_user[13:6];
  assign head_class    = head_user[16:14];
  assign head_original = head_user[32:17];

  // ==========================================================================
  // Session lookup
  // ==========================================================================

  logic                      session_enabled;
  logic [11:0]               session_snap;
  logic [SESSIONS-1:0][31:0] sequence_count;
  logic [31:0]               sequence_read;

  // One-hot AND-OR selects, zero for sessions at or above SESSIONS. A
  // disabled session reads a snap length of 0, so its copies take one output
  // beat and never hold the port for carry or padding beats.
  always_comb begin
    session_enabled = 1'b0;
    session_snap    = '0;
    sequence_read   = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      session_enabled = session_enabled | (session_hit[s] & csr_session_enable[s]);
      session_snap    = session_snap | (csr_session_snap[12*s +: 12] & {12{session_hit[s] & csr_session_enable[s]}});
      sequence_read   = sequence_read | (sequence_count[s] & {32{session_hit[s]}});
    end
  end

  // ==========================================================================
  // Copy length, cells and expected beats
  // ==========================================================================

  logic        original_kept;
  logic [11:0] kept_length;
  logic [12:0] copy_length;
  logic [6:0]  more_cells_original;
  logic [6:0]  more_cells_snap;
  logic [6:0]  more_cells;
  logic        original_over_48;
  logic        snap_over_48;
  logic        single_cell;
  logic [9:0]  more_beats_expected;
  logic        single_beat_expected;

  // Payload kept and copy length
  assign original_kept       = (head_original[15:12] == 4'd0) & (head_original[11:0] <= session_snap);
  assign kept_length         = original_kept ? head_original[11:0] : session_snap;
  assign copy_length         = {1'b0, kept_length} + 13'd16;

  // Cells beyond the first are kept[11:6], plus one when kept[5:0] is 49 to
  // 63. Both candidates are worked out beside the compare, to keep the
  // lookup path short.
  assign more_cells_original = {1'b0, head_original[11:6]} + {6'd0, head_original[5:0] >= 6'd49};
  assign more_cells_snap     = {1'b0, session_snap[11:6]} + {6'd0, session_snap[5:0] >= 6'd49};
  assign more_cells          = original_kept ? more_cells_original : more_cells_snap;

  // One cell exactly when the kept payload is 48 bytes or less
  assign original_over_48    = head_original > 16'd48;
  assign snap_over_48        = session_snap > 12'd48;
  assign single_cell         = ~(original_over_48 & snap_over_48);

  // Expected beats minus one, (original - 1) / 64, is 0 for an empty copy
  assign more_beats_expected  = head_original[15:6] - {9'd0, (head_original[5:0] == 6'd0) & (head_original[15:6] != 10'd0)};
  assign single_beat_expected = head_original <= 16'd64;

  // ==========================================================================
  // Beat sequencing
  // ==========================================================================

  logic       in_copy;
  logic       flush;
  logic [6:0] output_left;
  logic [9:0] expected_left;
  logic       first;
  logic       emit;
  logic       emit_last;
  logic       output_left_zero;
  logic       length_error;

  // A flush emits the carry and padding beats of a copy whose input has
  // ended, and holds the skid meanwhile
  assign pop              = head_valid & ~flush;
  assign first            = pop & ~in_copy;
  assign output_left_zero = output_left == 7'd0;
  assign emit             = flush | first | (pop & ~output_left_zero);
  assign emit_last        = first ? single_cell : (output_left == 7'd1);
  assign length_error     = pop & head_last & (first ? ~single_beat_expected : (expected_left != 10'd1));

  // Copy state
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_copy       <= 1'b0;
      flush         <= 1'b0;
      output_left   <= 7'd0;
      expected_left <= 10'd0;
    end else begin
      if (pop) begin
        in_copy <= ~head_last;
      end

      if (first) begin
        output_left <= more_cells;
      end else if (emit & ~output_left_zero) begin
        output_left <= output_left - 7'd1;
      end

      if (first) begin
        expected_left <= more_beats_expected;
      end else if (pop & (expected_left != 10'd0)) begin
        expected_left <= expected_left - 10'd1;
      end

      if (pop & head_last) begin
        flush <= first ? ~single_cell : (output_left[6:1] != 6'd0);
      end else if (flush) begin
        flush <= output_left != 7'd1;
      end
    end
  end

  // ==========================================================================
  // Sequence numbers
  // ==========================================================================

  logic [31:0]         sequence_next;
  logic [SESSIONS-1:0] sequence_load;
  logic [SESSIONS-1:0] sequence_clk;

  // The count is read, incremented and written back in one cycle. A copy of
  // the same session on the next cycle reads the new count, so no forwarding
  // is needed.
  assign sequence_next = (sequence_read + 32'd1) & {32{~core_rst}};

  for (genvar s = 0; s < SESSIONS; s++) begin : g_sequence
    assign sequence_load[s] = (first & session_hit[s] & csr_session_enable[s]) | core_rst;

    mlb_clock_gate u_sequence_gate (
      .clk         (core_clk),
      .enable      (sequence_load[s]),
      .test_enable (scan_en),
      .gated_clk   (sequence_clk[s])
    );

    logic [31:0] count;

    always_ff @(posedge sequence_clk[s]) begin
      count <= sequence_next;
    end

    assign sequence_count[s] = count;
  end

  // ==========================================================================
  // Copy fields
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      intake_valid        <= 1'b0;
      intake_first        <= 1'b0;
      intake_last         <= 1'b0;
      intake_length_error <= 1'b0;
      intake_class        <= 3'd0;
      intake_session      <= 6'd0;
      intake_length       <= 13'd0;
      intake_cells        <= 7'd0;
      intake_enabled      <= 1'b0;
    end else begin
      intake_valid        <= emit;
      intake_first        <= first;
      intake_last         <= emit & emit_last;
      intake_length_error <= length_error;
      if (first) begin
        intake_class   <= head_class;
        intake_session <= head_session;
        intake_length  <= copy_length;
        intake_cells   <= more_cells + 7'd1;
        intake_enabled <= session_enabled;
      end
    end
  end

  // ==========================================================================
  // Stamp and realign
  // ==========================================================================

  logic [127:0] stamp;
  logic [511:0] beat_data;
  logic [127:0] carry_data;
  logic         beat_load;
  logic         beat_clk;
  logic         beat_clear;

  assign stamp = {sequence_read, head_port, 2'b00, head_session, head_original, tod_time};

  // Flush beats carry no input, and their upper 48 bytes are zero
  assign beat_load  = emit | core_rst;
  assign beat_clear = flush | core_rst;

  mlb_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Slices 0 and 1 of the output come from slices 6 and 7 of the beat before,
  // or from the stamp on the first beat
  always_ff @(posedge beat_clk) begin
    beat_data  <= head_data & {512{~beat_clear}};
    carry_data <= (first ? stamp : beat_data[511:384]) & {128{~core_rst}};
  end

  // ==========================================================================
  // Output beat
  // ==========================================================================

  logic [5:0]  tail_bytes;
  logic [63:0] byte_keep;

  assign tail_bytes = intake_length[5:0];

  // Bytes of the last beat past the copy length
  for (genvar b = 0; b < 64; b++) begin : g_keep
    assign byte_keep[b] = ~intake_last | (tail_bytes == 6'd0) | ({1'b0, tail_bytes} > 7'(b));
  end

  // Output slice k is input slice k-2, so the realign is wiring
  for (genvar b = 0; b < 64; b++) begin : g_data
    if (b < 16) begin : g_carry
      assign intake_data[8*b +: 8] = carry_data[8*b +: 8] & {8{byte_keep[b]}};
    end else begin : g_beat
      assign intake_data[8*b +: 8] = beat_data[8*(b-16) +: 8] & {8{byte_keep[b]}};
    end
  end

endmodule
