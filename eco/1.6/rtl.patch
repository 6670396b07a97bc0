Release 1.6: deep-buffer derivative, 256 cells in 19 register files

The copy buffer holds 256 cells of 64 bytes in sixteen register files,
two per 64-bit slice, cells 0 to 127 in the low one and 128 to 255 in
the high one. The link memory is split the same way by cell bit 7. The
cell index, tails, heads, per-class counts and the next link in each
entry grow to 8 bits, the free map to 256 bits with the lowest-free
allocation, and admission takes at most 248 data cells.

A write goes to the macro of its cell's bit 7, in every slice and in the
link memory, with its gates' enables exactly as its own. Both link
macros are read on every lookup and their data is selected by a register
of bit 7 of the cell looked up, loaded only with an issued lookup. Each
data read goes to one macro of the slice by bit 7 of the read cell, from
registered enables, and its data is selected by a register per slice
loaded only in the cycle of the read.

CLASS_THRESH widens to 8 bits with reset values of 128 + 16c, OCCUPANCY
to 8 bits, and PARAMS bit 7 reads 1.

Applied with patch -p1 to a copy of the released sources after the
patches of releases 1.1, 1.3, 1.4 and 1.5.

diff -ruN a/rtl/mlb.sv b/rtl/mlb.sv
--- a/rtl/mlb.sv	2026-12-27 13:50:53.001292497 +0000
+++ b/rtl/mlb.sv	2026-12-27 13:50:53.005136427 +0000
@@ -73,7 +73,7 @@
   // Configuration
   logic [SESSIONS-1:0]    csr_session_enable;
   logic [12*SESSIONS-1:0] csr_session_snap;
-  logic [7*8-1:0]         csr_class_thresh;
+  logic [8*8-1:0]         csr_class_thresh;
   logic [8*8-1:0]         csr_class_weight;
   logic [16*8-1:0]        csr_class_rate;
   logic [16*8-1:0]        csr_class_burst;
@@ -115,7 +115,7 @@
   logic [48*8-1:0]        admit_drops;
   logic [31:0]            admit_length_errors;
   logic [31:0]            admit_disabled_drops;
-  logic [6:0]             admit_occupancy;
+  logic [7:0]             admit_occupancy;
   logic                   bufmgr_cell_freed;
 
   // Buffer manager, scheduler and output
diff -ruN a/rtl/mlb_admit.sv b/rtl/mlb_admit.sv
--- a/rtl/mlb_admit.sv	2026-12-27 13:50:53.000751361 +0000
+++ b/rtl/mlb_admit.sv	2026-12-27 13:50:53.003875874 +0000
@@ -18,7 +18,7 @@
   input  logic             intake_enabled,
   input  logic             intake_length_error,
 
-  input  logic [7*8-1:0]   csr_class_thresh,
+  input  logic [8*8-1:0]   csr_class_thresh,
   input  logic             bufmgr_cell_freed,
 
   output logic             admit_valid,
@@ -33,27 +33,27 @@
   output logic [48*8-1:0]  admit_drops,
   output logic [31:0]      admit_length_errors,
   output logic [31:0]      admit_disabled_drops,
-  output logic [6:0]       admit_occupancy
+  output logic [7:0]       admit_occupancy
 );
 
   // ==========================================================================
   // Admission decision
   // ==========================================================================
 
-  logic [6:0] class_threshold;
-  logic [6:0] class_limit;
-  logic [7:0] occupancy_wanted;
+  logic [7:0] class_threshold;
+  logic [7:0] class_limit;
+  logic [8:0] occupancy_wanted;
   logic       fits;
   logic       copy_start;
   logic       admit_copy;
   logic       admitting;
   logic       write_cell;
 
-  assign class_threshold = csr_class_thresh[7*intake_class +: 7];
+  assign class_threshold = csr_class_thresh[8*intake_class +: 8];
 
-  // Thresholds of 121 to 127 act as 120, the cells that carry data
-  assign class_limit      = (class_threshold > 7'd120) ? 7'd120 : class_threshold;
-  assign occupancy_wanted = {1'b0, admit_occupancy} + {1'b0, intake_cells};
+  // Thresholds of 249 to 255 act as 248, the cells that carry data
+  assign class_limit      = (class_threshold > 8'd248) ? 8'd248 : class_threshold;
+  assign occupancy_wanted = {1'b0, admit_occupancy} + {2'b0, intake_cells};
   assign fits             = occupancy_wanted <= {1'b0, class_limit};
 
   assign copy_start = intake_valid & intake_first;
@@ -73,23 +73,23 @@
   // Occupancy
   // ==========================================================================
 
-  logic [6:0] occupancy_added;
+  logic [7:0] occupancy_added;
 
-  assign occupancy_added = admit_copy ? occupancy_wanted[6:0] : admit_occupancy;
+  assign occupancy_added = admit_copy ? occupancy_wanted[7:0] : admit_occupancy;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
-      admit_occupancy <= 7'd0;
+      admit_occupancy <= 8'd0;
     end else begin
-      admit_occupancy <= occupancy_added - {6'd0, bufmgr_cell_freed};
+      admit_occupancy <= occupancy_added - {7'd0, bufmgr_cell_freed};
     end
   end
 
   // Cells come back only after they were reserved
   always_ff @(posedge core_clk) begin
     if (!core_rst) begin
-      assert (!(bufmgr_cell_freed && (admit_occupancy == 7'd0)));
-      assert (admit_occupancy <= 7'd120);
+      assert (!(bufmgr_cell_freed && (admit_occupancy == 8'd0)));
+      assert (admit_occupancy <= 8'd248);
     end
   end
 
diff -ruN a/rtl/mlb_bufmgr.sv b/rtl/mlb_bufmgr.sv
--- a/rtl/mlb_bufmgr.sv	2026-12-27 13:50:53.001117056 +0000
+++ b/rtl/mlb_bufmgr.sv	2026-12-27 13:50:53.004916389 +0000
@@ -38,17 +38,17 @@
   // Free map and allocation
   // ==========================================================================
 
-  logic [127:0]     free_map;
-  logic [15:0]      group_free;
-  logic [15:0]      group_first;
-  logic [15:0][7:0] group_lowest;
-  logic [15:0][2:0] group_index;
-  logic [127:0]     alloc_onehot;
-  logic [6:0]       alloc_cell;
-  logic [127:0]     taken_map;
-  logic [127:0]     returned_map;
+  logic [255:0]     free_map;
+  logic [31:0]      group_free;
+  logic [31:0]      group_first;
+  logic [31:0][7:0] group_lowest;
+  logic [31:0][2:0] group_index;
+  logic [255:0]     alloc_onehot;
+  logic [7:0]       alloc_cell;
+  logic [255:0]     taken_map;
+  logic [255:0]     returned_map;
   logic             freed_valid;
-  logic [6:0]       freed_cell;
+  logic [7:0]       freed_cell;
 
   // Positions 0 to 7 whose binary index has the given bit set
   function automatic logic [7:0] index_bit_mask(input int bit_number);
@@ -59,21 +59,21 @@
     return mask;
   endfunction
 
-  // Lowest free cell, found per group of 8 and then across the 16 groups
+  // Lowest free cell, found per group of 8 and then across the 32 groups
   always_comb begin
-    for (int g = 0; g < 16; g++) begin
+    for (int g = 0; g < 32; g++) begin
       group_free[g] = |free_map[8*g +: 8];
     end
   end
 
   always_comb begin
-    for (int g = 0; g < 16; g++) begin
-      group_first[g] = group_free[g] & ~|(group_free & ((16'd1 << g) - 16'd1));
+    for (int g = 0; g < 32; g++) begin
+      group_first[g] = group_free[g] & ~|(group_free & ((32'd1 << g) - 32'd1));
     end
   end
 
   always_comb begin
-    for (int g = 0; g < 16; g++) begin
+    for (int g = 0; g < 32; g++) begin
       for (int i = 0; i < 8; i++) begin
         group_lowest[g][i] = free_map[8*g+i] & ~|(free_map[8*g +: 8] & ((8'd1 << i) - 8'd1));
       end
@@ -81,7 +81,7 @@
   end
 
   always_comb begin
-    for (int g = 0; g < 16; g++) begin
+    for (int g = 0; g < 32; g++) begin
       for (int b = 0; b < 3; b++) begin
         group_index[g][b] = |(group_lowest[g] & index_bit_mask(b));
       end
@@ -89,25 +89,25 @@
   end
 
   always_comb begin
-    for (int g = 0; g < 16; g++) begin
+    for (int g = 0; g < 32; g++) begin
       alloc_onehot[8*g +: 8] = group_lowest[g] & {8{group_first[g]}};
     end
   end
 
   always_comb begin
     alloc_cell = '0;
-    for (int g = 0; g < 16; g++) begin
-      alloc_cell = alloc_cell | ({7{group_first[g]}} & {4'(g), group_index[g]});
+    for (int g = 0; g < 32; g++) begin
+      alloc_cell = alloc_cell | ({8{group_first[g]}} & {5'(g), group_index[g]});
     end
   end
 
   assign taken_map    = admit_valid ? alloc_onehot : '0;
-  assign returned_map = freed_valid ? (128'd1 << freed_cell) : '0;
+  assign returned_map = freed_valid ? (256'd1 << freed_cell) : '0;
 
   // Cells 0 to 7 start as the empty tails of classes 0 to 7
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
-      free_map <= {{120{1'b1}}, 8'h00};
+      free_map <= {{248{1'b1}}, 8'h00};
     end else begin
       free_map <= (free_map & ~taken_map) | returned_map;
     end
@@ -117,19 +117,23 @@
   // Cell and link writes
   // ==========================================================================
 
-  logic [7:0][6:0] tail;
-  logic [6:0]      write_cell;
+  logic [7:0][7:0] tail;
+  logic [7:0]      write_cell;
+  logic            write_low;
+  logic            write_high;
   logic [63:0]     link_write_data;
 
   assign write_cell = tail[admit_class];
+  assign write_low  = admit_valid & ~write_cell[7];
+  assign write_high = admit_valid & write_cell[7];
 
   // Link entry: next cell, last-cell bit, copy length, class, session
-  assign link_write_data = {34'd0, admit_session, admit_class, admit_length, admit_last, alloc_cell};
+  assign link_write_data = {33'd0, admit_session, admit_class, admit_length, admit_last, alloc_cell};
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       for (int c = 0; c < 8; c++) begin
-        tail[c] <= 7'(c);
+        tail[c] <= 8'(c);
       end
     end else if (admit_valid) begin
       tail[admit_class] <= alloc_cell;
@@ -140,17 +144,20 @@
   // Next-head loop
   // ==========================================================================
 
+  logic [63:0]     link_low_data;
+  logic [63:0]     link_high_data;
+  logic            link_select;
   logic [63:0]     link_read_data;
-  logic [6:0]      link_next;
+  logic [7:0]      link_next;
   logic            link_last;
   logic            idle;
   logic [2:0]      current_class;
-  logic [7:0][6:0] head;
-  logic [6:0]      pick_head;
+  logic [7:0][7:0] head;
+  logic [7:0]      pick_head;
   logic            pick_switch;
   logic            at_boundary;
   logic            head_select;
-  logic [6:0]      read_cell;
+  logic [7:0]      read_cell;
   logic            continue_ok;
   logic            read_issue;
   logic            copy_start;
@@ -158,12 +165,26 @@
   logic            leave_class;
   logic [7:0]      cells_ready;
 
-  assign link_next = link_read_data[6:0];
-  assign link_last = link_read_data[7];
+  // Both link macros are read on every lookup. The select must follow the
+  // cell actually looked up, not the address on the lines: across a stall
+  // the address moves on while the held read data stays, and the other
+  // macro's output is stale.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      link_select <= 1'b0;
+    end else if (read_issue) begin
+      link_select <= read_cell[7];
+    end
+  end
+
+  assign link_read_data = link_select ? link_high_data : link_low_data;
+  assign link_next      = link_read_data[7:0];
+  assign link_last      = link_read_data[8];
 
   // Everything but link_last comes from registers. The loop from the link
-  // macro read data back to its read address is link_last, head_select and
-  // the address select, so keep anything else out of it.
+  // macro read data back to its read address is the link select,
+  // link_last, head_select and the address select, so keep anything else
+  // out of it.
   assign pick_switch = idle | (sched_pick_class != current_class);
   assign pick_head   = head[sched_pick_class];
   assign continue_ok = cells_ready[current_class];
@@ -194,7 +215,7 @@
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       for (int c = 0; c < 8; c++) begin
-        head[c] <= 7'(c);
+        head[c] <= 8'(c);
       end
     end else if (leave_class) begin
       head[current_class] <= link_next;
@@ -205,10 +226,10 @@
   // Per-class counts
   // ==========================================================================
 
-  logic [7:0][6:0] copies;
-  logic [7:0][6:0] cells;
-  logic [7:0][6:0] copies_next;
-  logic [7:0][6:0] cells_next;
+  logic [7:0][7:0] copies;
+  logic [7:0][7:0] cells;
+  logic [7:0][7:0] copies_next;
+  logic [7:0][7:0] cells_next;
   logic [7:0]      copy_written;
   logic [7:0]      cell_written;
   logic [7:0]      copy_taken;
@@ -231,8 +252,8 @@
       cell_written[c] = admit_valid & (admit_class == 3'(c));
       copy_taken[c]   = copy_start & (sched_pick_class == 3'(c));
       cell_taken[c]   = read_issue & (read_class == 3'(c));
-      copies_next[c]  = copies[c] + 7'(copy_written[c]) - 7'(copy_taken_pending[c]);
-      cells_next[c]   = cells[c] + 7'(cell_written[c]) - 7'(cell_taken_pending[c]);
+      copies_next[c]  = copies[c] + 8'(copy_written[c]) - 8'(copy_taken_pending[c]);
+      cells_next[c]   = cells[c] + 8'(cell_written[c]) - 8'(cell_taken_pending[c]);
     end
   end
 
@@ -253,11 +274,11 @@
       copies             <= copies_next;
       cells              <= cells_next;
       for (int c = 0; c < 8; c++) begin
-        copies_ge1[c] <= copies_next[c] >= 7'd1;
-        copies_ge2[c] <= copies_next[c] >= 7'd2;
-        copies_ge3[c] <= copies_next[c] >= 7'd3;
-        cells_ge1[c]  <= cells_next[c] >= 7'd1;
-        cells_ge2[c]  <= cells_next[c] >= 7'd2;
+        copies_ge1[c] <= copies_next[c] >= 8'd1;
+        copies_ge2[c] <= copies_next[c] >= 8'd2;
+        copies_ge3[c] <= copies_next[c] >= 8'd3;
+        cells_ge1[c]  <= cells_next[c] >= 8'd1;
+        cells_ge2[c]  <= cells_next[c] >= 8'd2;
       end
     end
   end
@@ -274,30 +295,49 @@
   // Data read, one cycle behind the link read
   // ==========================================================================
 
-  logic [7:0]      data_read;
+  logic [7:0]      data_read_low;
+  logic [7:0]      data_read_high;
   logic [7:0][6:0] data_cell;
+  logic [7:0]      data_select;
   logic            first_pending;
 
-  // One registered address and enable per data macro
+  // One registered address and enable per data macro, the enable by bit 7
+  // of the cell read
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
-      data_read     <= '0;
-      freed_valid   <= 1'b0;
-      first_pending <= 1'b0;
+      data_read_low  <= '0;
+      data_read_high <= '0;
+      freed_valid    <= 1'b0;
+      first_pending  <= 1'b0;
     end else begin
-      data_read     <= {8{read_issue}};
-      freed_valid   <= read_issue;
-      first_pending <= copy_start;
+      data_read_low  <= {8{read_issue & ~read_cell[7]}};
+      data_read_high <= {8{read_issue & read_cell[7]}};
+      freed_valid    <= read_issue;
+      first_pending  <= copy_start;
     end
   end
 
   always_ff @(posedge core_clk) begin
     if (read_issue) begin
-      data_cell  <= {8{read_cell}};
+      data_cell  <= {8{read_cell[6:0]}};
       freed_cell <= read_cell;
     end
   end
 
+  // The read data select of each slice is loaded in the cycle of the read
+  // alone, so that it holds while the beat waits.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      data_select <= '0;
+    end else begin
+      for (int s = 0; s < 8; s++) begin
+        if (data_read_low[s] | data_read_high[s]) begin
+          data_select[s] <= data_read_high[s];
+        end
+      end
+    end
+  end
+
   // A cell returns to the free map after its data read, together with the
   // pulse to admission, so a new write can never meet that read.
   always_ff @(posedge core_clk) begin
@@ -314,54 +354,89 @@
 
   always_ff @(posedge core_clk) begin
     if (freed_valid) begin
-      bufmgr_beat_last    <= link_read_data[7];
-      bufmgr_beat_length  <= link_read_data[20:8];
-      bufmgr_beat_class   <= link_read_data[23:21];
-      bufmgr_beat_session <= link_read_data[29:24];
+      bufmgr_beat_last    <= link_read_data[8];
+      bufmgr_beat_length  <= link_read_data[21:9];
+      bufmgr_beat_class   <= link_read_data[24:22];
+      bufmgr_beat_session <= link_read_data[30:25];
     end
   end
 
-  logic [33:0] link_unused;
+  logic [32:0] link_unused;
 
-  assign link_unused = link_read_data[63:30];
+  assign link_unused = link_read_data[63:31];
 
   // ==========================================================================
   // Macros
   // ==========================================================================
 
-  // The link read enable settles late, behind the link read data, so its
-  // clock gate takes read_issue without the boundary select. Every term
-  // left comes from registers.
+  // The link read enable settles late, behind the link read data, so the
+  // clock gates of both link macros take read_issue without the boundary
+  // select. Every term left comes from registers.
   logic link_read_clock_enable;
 
   assign link_read_clock_enable = sched_beat_ok & output_space_ok & (sched_start_ok | continue_ok);
 
-  mlb_ram_128x64 u_link_ram (
+  mlb_ram_128x64 u_link_ram_low (
+    .clk                (core_clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (link_read_clock_enable),
+    .write_clock_enable (write_low),
+    .read_enable        (read_issue),
+    .read_address       (read_cell[6:0]),
+    .read_data          (link_low_data),
+    .write_enable       (write_low),
+    .write_address      (write_cell[6:0]),
+    .write_data         (link_write_data)
+  );
+
+  mlb_ram_128x64 u_link_ram_high (
     .clk                (core_clk),
     .test_enable        (scan_en),
     .read_clock_enable  (link_read_clock_enable),
-    .write_clock_enable (admit_valid),
+    .write_clock_enable (write_high),
     .read_enable        (read_issue),
-    .read_address       (read_cell),
-    .read_data          (link_read_data),
-    .write_enable       (admit_valid),
-    .write_address      (write_cell),
+    .read_address       (read_cell[6:0]),
+    .read_data          (link_high_data),
+    .write_enable       (write_high),
+    .write_address      (write_cell[6:0]),
     .write_data         (link_write_data)
   );
 
-  mlb_ram_128x64 u_data_ram [7:0] (
+  logic [511:0] data_low;
+  logic [511:0] data_high;
+
+  mlb_ram_128x64 u_data_ram_low [7:0] (
     .clk                (core_clk),
     .test_enable        (scan_en),
-    .read_clock_enable  (data_read),
-    .write_clock_enable (admit_valid),
-    .read_enable        (data_read),
+    .read_clock_enable  (data_read_low),
+    .write_clock_enable (write_low),
+    .read_enable        (data_read_low),
     .read_address       (data_cell),
-    .read_data          (bufmgr_beat_data),
-    .write_enable       (admit_valid),
-    .write_address      (write_cell),
+    .read_data          (data_low),
+    .write_enable       (write_low),
+    .write_address      (write_cell[6:0]),
     .write_data         (admit_data)
   );
 
+  mlb_ram_128x64 u_data_ram_high [7:0] (
+    .clk                (core_clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (data_read_high),
+    .write_clock_enable (write_high),
+    .read_enable        (data_read_high),
+    .read_address       (data_cell),
+    .read_data          (data_high),
+    .write_enable       (write_high),
+    .write_address      (write_cell[6:0]),
+    .write_data         (admit_data)
+  );
+
+  always_comb begin
+    for (int s = 0; s < 8; s++) begin
+      bufmgr_beat_data[64*s +: 64] = data_select[s] ? data_high[64*s +: 64] : data_low[64*s +: 64];
+    end
+  end
+
   // ==========================================================================
   // Assertions
   // ==========================================================================
@@ -378,4 +453,31 @@
     @(posedge core_clk) disable iff (core_rst) read_issue |-> cells_ready[read_class]
   );
 
+  link_select_with_lookup : assert property (
+    @(posedge core_clk) disable iff (core_rst) (link_select != $past(link_select)) |-> $past(read_issue)
+  );
+
+  for (genvar s = 0; s < 8; s++) begin : g_data_select
+    data_select_with_read : assert property (
+      @(posedge core_clk) disable iff (core_rst)
+        (data_select[s] != $past(data_select[s])) |-> $past(data_read_low[s] | data_read_high[s])
+    );
+  end
+
+  link_not_read_while_written : assert property (
+    @(posedge core_clk) disable iff (core_rst) (read_issue & admit_valid) |-> (read_cell != write_cell)
+  );
+
+  // A lookup in one link macro while the other is written at the same
+  // address, both ways
+  link_high_read_low_write : cover property (
+    @(posedge core_clk) disable iff (core_rst)
+      read_issue & write_low & read_cell[7] & (read_cell[6:0] == write_cell[6:0])
+  );
+
+  link_low_read_high_write : cover property (
+    @(posedge core_clk) disable iff (core_rst)
+      read_issue & write_high & ~read_cell[7] & (read_cell[6:0] == write_cell[6:0])
+  );
+
 endmodule
diff -ruN a/rtl/mlb_csr.sv b/rtl/mlb_csr.sv
--- a/rtl/mlb_csr.sv	2026-12-27 13:50:53.001162704 +0000
+++ b/rtl/mlb_csr.sv	2026-12-27 13:50:53.004969167 +0000
@@ -34,7 +34,7 @@
   // Configuration
   output logic [SESSIONS-1:0]    csr_session_enable,
   output logic [12*SESSIONS-1:0] csr_session_snap,
-  output logic [7*8-1:0]         csr_class_thresh,
+  output logic [8*8-1:0]         csr_class_thresh,
   output logic [8*8-1:0]         csr_class_weight,
   output logic [16*8-1:0]        csr_class_rate,
   output logic [16*8-1:0]        csr_class_burst,
@@ -50,7 +50,7 @@
   input  logic [48*8-1:0]        admit_drops,
   input  logic [31:0]            admit_length_errors,
   input  logic [31:0]            admit_disabled_drops,
-  input  logic [6:0]             admit_occupancy,
+  input  logic [7:0]             admit_occupancy,
   input  logic [31:0]            output_stray_grants,
   input  logic [63:0]            tod_time
 );
@@ -64,6 +64,9 @@
   // grades apart; 0 on releases 1.0 to 1.3
   localparam logic [15:0] CORE_PERIOD_PS = 16'd800;
 
+  // Set on the deep-buffer derivative, with 256 cells
+  localparam logic        DEEP_BUFFER    = 1'b1;
+
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
   localparam logic [1:0] RESP_DECERR = 2'd3;
@@ -253,7 +256,7 @@
   // register is reset without a write. Single-byte registers take the
   // strobe into the enable and need no hold path.
   logic        write_ok;
-  logic [6:0]  thresh_value [8];
+  logic [7:0]  thresh_value [8];
   logic [7:0]  weight_value [8];
   logic [15:0] rate_value [8];
   logic [15:0] burst_value [8];
@@ -269,7 +272,7 @@
     logic        thresh_clock;
     logic        weight_clock;
     logic        rate_clock;
-    logic [6:0]  thresh;
+    logic [7:0]  thresh;
     logic [7:0]  weight;
     logic [15:0] rate;
     logic [15:0] burst;
@@ -301,9 +304,9 @@
 
     always_ff @(posedge thresh_clock) begin
       if (cfg_rst) begin
-        thresh <= 7'(64 + 8 * c);
+        thresh <= 8'(128 + 16 * c);
       end else begin
-        thresh <= write_data[6:0];
+        thresh <= write_data[7:0];
       end
     end
 
@@ -340,7 +343,7 @@
     assign rate_value[c]   = rate;
     assign burst_value[c]  = burst;
 
-    assign csr_class_thresh[7*c +: 7]  = thresh;
+    assign csr_class_thresh[8*c +: 8]  = thresh;
     assign csr_class_weight[8*c +: 8]  = weight;
     assign csr_class_rate[16*c +: 16]  = rate;
     assign csr_class_burst[16*c +: 16] = burst;
@@ -498,12 +501,13 @@
       local_data = ID_VALUE;
     end else if (read_word == WORD_PARAMS) begin
       local_data[6:0]  = 7'(SESSIONS);
+      local_data[7]    = DEEP_BUFFER;
       local_data[15:8] = METAL_REVISION;
       local_data[31:16] = CORE_PERIOD_PS;
     end else if (read_word == WORD_STATUS) begin
       local_data[0] = core_running;
     end else if (read_word < WORD_WEIGHT) begin
-      local_data[6:0] = thresh_value[read_class];
+      local_data[7:0] = thresh_value[read_class];
     end else if (read_word < WORD_RATE) begin
       local_data[7:0] = weight_value[read_class];
     end else if (read_word < WORD_BUCKET_ENABLE) begin
@@ -649,7 +653,7 @@
         CODE_LENGTH_ERRORS[2:0]:  core_value[31:0] = admit_length_errors;
         CODE_DISABLED_DROPS[2:0]: core_value[31:0] = admit_disabled_drops;
         CODE_STRAY_GRANTS[2:0]:   core_value[31:0] = output_stray_grants;
-        CODE_OCCUPANCY[2:0]:      core_value[6:0]  = admit_occupancy;
+        CODE_OCCUPANCY[2:0]:      core_value[7:0]  = admit_occupancy;
         CODE_TIME[2:0]:           core_value       = tod_time;
         default:                  core_value       = '0;
       endcase
