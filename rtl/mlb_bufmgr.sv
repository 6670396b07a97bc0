// ============================================================================
// mlb_bufmgr.sv    Cell buffer, free map and class queues
// ============================================================================

module mlb_bufmgr (
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic         admit_valid,
  input  logic [511:0] admit_data,
  input  logic         admit_first,
  input  logic         admit_last,
  input  logic [2:0]   admit_class,
  input  logic [5:0]   admit_session,
  input  logic [12:0]  admit_length,
  output logic         bufmgr_cell_freed,

  input  logic [2:0]   sched_pick_class,
  input  logic         sched_start_ok,
  input  logic         sched_beat_ok,
  input  logic         output_space_ok,
  output logic [7:0]   bufmgr_copies_ge1,
  output logic [7:0]   bufmgr_copies_ge2,
  output logic         bufmgr_read_issue,
  output logic         bufmgr_copy_start,

  output logic         bufmgr_beat_valid,
  output logic         bufmgr_beat_first,
  output logic         bufmgr_beat_last,
  output logic [12:0]  bufmgr_beat_length,
  output logic [2:0]   bufmgr_beat_class,
  output logic [5:0]   bufmgr_beat_session,
  output logic [511:0] bufmgr_beat_data
);

  // ==========================================================================
  // Free map and allocation
  // ==========================================================================

  logic [127:0]     free_map;
  logic [15:0]      group_free;
  logic [15:0]      group_first;
  logic [15:0][7:0] group_lowest;
  logic [15:0][2:0] group_index;
  logic [127:0]     alloc_onehot;
  logic [6:0]       alloc_cell;
  logic [127:0]     taken_map;
  logic [127:0]     returned_map;
  logic             freed_valid;
  logic [6:0]       freed_cell;

  // Positions 0 to 7 whose binary index has the given bit set
  function automatic logic [7:0] index_bit_mask(input int bit_number);
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = ((i >> bit_number) & 1) == 1;
    end
    return mask;
  endfunction

  // Lowest free cell, found per group of 8 and then across the 16 groups
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_map[8*g +: 8];
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_free[g] & ~|(group_free & ((16'd1 << g) - 16'd1));
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 8; i++) begin
        group_lowest[g][i] = free_map[8*g+i] & ~|(free_map[8*g +: 8] & ((8'd1 << i) - 8'd1));
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 3; b++) begin
        group_index[g][b] = |(group_lowest[g] & index_bit_mask(b));
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      alloc_onehot[8*g +: 8] = group_lowest[g] & {8{group_first[g]}};
    end
  end

  always_comb begin
    alloc_cell = '0;
    for (int g = 0; g < 16; g++) begin
      alloc_cell = alloc_cell | ({7{group_first[g]}} & {4'(g), group_index[g]});
    end
  end

  assign taken_map    = admit_valid ? alloc_onehot : '0;
  assign returned_map = freed_valid ? (128'd1 << freed_cell) : '0;

  // Cells 0 to 7 start as the empty tails of classes 0 to 7
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_map <= {{120{1'b1}}, 8'h00};
    end else begin
      free_map <= (free_map & ~taken_map) | returned_map;
    end
  end

  // ==========================================================================
  // Cell and link writes
  // ==========================================================================

  logic [7:0][6:0] tail;
  logic [6:0]      write_cell;
  logic [63:0]     link_write_data;

  assign write_cell = tail[admit_class];

  // Link entry: next cell, last-cell bit, copy length, class, session
  assign link_write_data = {34'd0, admit_session, admit_class, admit_length, admit_last, alloc_cell};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int c = 0; c < 8; c++) begin
        tail[c] <= 7'(c);
      end
    end else if (admit_valid) begin
      tail[admit_class] <= alloc_cell;
    end
  end

  // ==========================================================================
  // Next-head loop
  // ==========================================================================

  logic [63:0]     link_read_data;
  logic [6:0]      link_next;
  logic            link_last;
  logic            idle;
  logic [2:0]      current_class;
  logic [7:0][6:0] head;
  logic [6:0]      pick_head;
  logic            pick_switch;
  logic            at_boundary;
  logic            head_select;
  logic [6:0]      read_cell;
  logic            continue_ok;
  logic            read_issue;
  logic            copy_start;
  logic [2:0]      read_class;
  logic            leave_class;
  logic [7:0]      cells_ready;

  assign link_next = link_read_data[6:0];
  assign link_last = link_read_data[7];

  // Everything but link_last comes from registers. The loop from the link
  // macro read data back to its read address is link_last, head_select and
  // the address select, so keep anything else out of it.
  assign pick_switch = idle | (sched_pick_class != current_class);
  assign pick_head   = head[sched_pick_class];
  assign continue_ok = cells_ready[current_class];

  assign at_boundary = idle | link_last;
  assign head_select = idle | (link_last & pick_switch);
  assign read_cell   = head_select ? pick_head : link_next;
  assign read_issue  = sched_beat_ok & output_space_ok & (at_boundary ? sched_start_ok : continue_ok);
  assign copy_start  = read_issue & at_boundary;
  assign read_class  = at_boundary ? sched_pick_class : current_class;
  assign leave_class = read_issue & ~idle & link_last & (sched_pick_class != current_class);

  assign bufmgr_read_issue = read_issue;
  assign bufmgr_copy_start = copy_start;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      idle          <= 1'b1;
      current_class <= '0;
    end else if (read_issue) begin
      idle          <= 1'b0;
      current_class <= read_class;
    end
  end

  // The head of the class being read lives in the link read data; it is
  // stored only when the reader moves to another class.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int c = 0; c < 8; c++) begin
        head[c] <= 7'(c);
      end
    end else if (leave_class) begin
      head[current_class] <= link_next;
    end
  end

  // ==========================================================================
  // Per-class counts
  // ==========================================================================

  logic [7:0][6:0] copies;
  logic [7:0][6:0] cells;
  logic [7:0][6:0] copies_next;
  logic [7:0][6:0] cells_next;
  logic [7:0]      copy_written;
  logic [7:0]      cell_written;
  logic [7:0]      copy_taken;
  logic [7:0]      cell_taken;
  logic [7:0]      copy_taken_pending;
  logic [7:0]      cell_taken_pending;
  logic [7:0]      copies_ge1;
  logic [7:0]      copies_ge2;
  logic [7:0]      copies_ge3;
  logic [7:0]      cells_ge1;
  logic [7:0]      cells_ge2;

  // Written copies not yet started and written cells not yet read. A start
  // or a read is known late in its cycle from the link read data, so it is
  // registered and taken off the count one cycle later; until then the
  // flags are read one step higher.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      copy_written[c] = admit_valid & admit_first & (admit_class == 3'(c));
      cell_written[c] = admit_valid & (admit_class == 3'(c));
      copy_taken[c]   = copy_start & (sched_pick_class == 3'(c));
      cell_taken[c]   = read_issue & (read_class == 3'(c));
      copies_next[c]  = copies[c] + 7'(copy_written[c]) - 7'(copy_taken_pending[c]);
      cells_next[c]   = cells[c] + 7'(cell_written[c]) - 7'(cell_taken_pending[c]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_taken_pending <= '0;
      cell_taken_pending <= '0;
      copies             <= '0;
      cells              <= '0;
      copies_ge1         <= '0;
      copies_ge2         <= '0;
      copies_ge3         <= '0;
      cells_ge1          <= '0;
      cells_ge2          <= '0;
    end else begin
      copy_taken_pending <= copy_taken;
      cell_taken_pending <= cell_taken;
      copies             <= copies_next;
      cells              <= cells_next;
      for (int c = 0; c < 8; c++) begin
        copies_ge1[c] <= copies_next[c] >= 7'd1;
        copies_ge2[c] <= copies_next[c] >= 7'd2;
        copies_ge3[c] <= copies_next[c] >= 7'd3;
        cells_ge1[c]  <= cells_next[c] >= 7'd1;
        cells_ge2[c]  <= cells_next[c] >= 7'd2;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      bufmgr_copies_ge1[c] = copy_taken_pending[c] ? copies_ge2[c] : copies_ge1[c];
      bufmgr_copies_ge2[c] = copy_taken_pending[c] ? copies_ge3[c] : copies_ge2[c];
      cells_ready[c]       = cell_taken_pending[c] ? cells_ge2[c] : cells_ge1[c];
    end
  end

  // ==========================================================================
  // Data read, one cycle behind the link read
  // ==========================================================================

  logic [7:0]      data_read;
  logic [7:0][6:0] data_cell;
  logic            first_pending;

  // One registered address and enable per data macro
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      data_read     <= '0;
      freed_valid   <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      data_read     <= {8{read_issue}};
      freed_valid   <= read_issue;
      first_pending <= copy_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      data_cell  <= {8{read_cell}};
      freed_cell <= read_cell;
    end
  end

  // A cell returns to the free map after its data read, together with the
  // pulse to admission, so a new write can never meet that read.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bufmgr_cell_freed <= 1'b0;
      bufmgr_beat_valid <= 1'b0;
      bufmgr_beat_first <= 1'b0;
    end else begin
      bufmgr_cell_freed <= freed_valid;
      bufmgr_beat_valid <= freed_valid;
      bufmgr_beat_first <= first_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (freed_valid) begin
      bufmgr_beat_last    <= link_read_data[7];
      bufmgr_beat_length  <= link_read_data[20:8];
      bufmgr_beat_class   <= link_read_data[23:21];
      bufmgr_beat_session <= link_read_data[29:24];
    end
  end

  logic [33:0] link_unused;

  assign link_unused = link_read_data[63:30];

  // ==========================================================================
  // Macros
  // ==========================================================================

  mlb_ram_128x64 u_link_ram (
    .clk           (core_clk),
    .read_enable   (read_issue),
    .read_address  (read_cell),
    .read_data     (link_read_data),
    .write_enable  (admit_valid),
    .write_address (write_cell),
    .write_data    (link_write_data)
  );

  mlb_ram_128x64 u_data_ram [7:0] (
    .clk           (core_clk),
    .read_enable   (data_read),
    .read_address  (data_cell),
    .read_data     (bufmgr_beat_data),
    .write_enable  (admit_valid),
    .write_address (write_cell),
    .write_data    (admit_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  allocation_from_free_cell : assert property (
    @(posedge core_clk) disable iff (core_rst) admit_valid |-> (|free_map)
  );

  copy_count_underflow : assert property (
    @(posedge core_clk) disable iff (core_rst) copy_start |-> bufmgr_copies_ge1[sched_pick_class]
  );

  cell_count_underflow : assert property (
    @(posedge core_clk) disable iff (core_rst) read_issue |-> cells_ready[read_class]
  );

endmodule
