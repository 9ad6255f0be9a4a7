diff -ruN a/model/ksr_model.sv b/model/ksr_model.sv
--- a/model/ksr_model.sv
+++ b/model/ksr_model.sv
@@ -132,14 +132,15 @@
     bit active_bilinear;
     bit active_fixed;
 
-    byte bank[256][TAPS];
-    bit bank_known[256];
-    longint bank_written_at[256];
+    byte bank[512][TAPS];
+    bit bank_known[512];
+    longint bank_written_at[512];
 
     bit locked;
     int owed;
     int header_target;
     int header_address;
+    bit header_filled;
     bit [199:0] word;
 
     ksr_frame frames[$];
@@ -153,7 +154,7 @@
     // statistics
     longint beats_checked;
     longint class_count[16];
-    longint set_frames[4];
+    longint set_frames[8];
     longint bilinear_frames;
     longint bilinear_beats;
     longint bilinear_weighted_beats;
@@ -172,9 +173,12 @@
     longint locked_beats;
     longint discarded_pixels;
     longint frames_abandoned;
+    longint partner_writes[2];
+    longint filled_headers;
+    longint filled_wsets;
 
     function new();
-      for (int a = 0; a < 256; a++) begin
+      for (int a = 0; a < 512; a++) begin
         bank_known[a] = 0;
         bank_written_at[a] = 0;
         for (int t = 0; t < TAPS; t++) begin
@@ -186,7 +190,7 @@
       for (int c = 0; c < 16; c++) begin
         class_count[c] = 0;
       end
-      for (int s = 0; s < 4; s++) begin
+      for (int s = 0; s < 8; s++) begin
         set_frames[s] = 0;
       end
       bilinear_frames = 0;
@@ -207,6 +211,9 @@
       locked_beats = 0;
       discarded_pixels = 0;
       frames_abandoned = 0;
+      partner_writes = '{0, 0};
+      filled_headers = 0;
+      filled_wsets = 0;
       reset(0);
     endfunction
 
@@ -232,7 +239,7 @@
       frames.delete();
 
       // a word that may still have been waiting for its bank cycle
-      for (int a = 0; a < 256; a++) begin
+      for (int a = 0; a < 512; a++) begin
         if (bank_known[a] && cycle - bank_written_at[a] <= WRITE_SETTLE_CYCLES) begin
           bank_known[a] = 0;
           uncertain.push_back(a);
@@ -242,7 +249,7 @@
 
     // a scan test leaves every word undefined until it is written again
     function void forget_weights();
-      for (int a = 0; a < 256; a++) begin
+      for (int a = 0; a < 512; a++) begin
         bank_known[a] = 0;
       end
       uncertain.delete();
@@ -295,7 +302,12 @@
         end
         3: shadow_strength = int'(value[25:0]);
         4: shadow_coherence = int'(value[7:0]);
-        5: shadow_wset = int'(value[1:0]);
+        5: begin
+          shadow_wset = int'(value[2:0]);
+          if (&value[31:3]) begin
+            filled_wsets++;
+          end
+        end
         6: shadow_bilinear = value[0];
         7: shadow_fixed = value[0];
         default: ignored_writes++;
@@ -311,10 +323,18 @@
       // The base of a bilinear frame needs no weights, so its own set may be rewritten. The tests are nested
       // because Verilator read current.bilinear through a null handle when they were joined by &&.
       if (current != null) begin
-        if (!current.bilinear && address[7:6] == current.wset) begin
-          errors.push_back($sformatf("stimulus wrote weight word 0x%02h of set %0d while frame %0d uses that set",
+        if (!current.bilinear && address[8:6] == current.wset) begin
+          errors.push_back($sformatf("stimulus wrote weight word 0x%03h of set %0d while frame %0d uses that set",
                                      address, current.wset, current.number));
         end
+
+        // words of the set that differs from the frame's in bit 2 alone, by the bit of the written set
+        if (!current.bilinear && address[8:6] == (current.wset ^ 4)) begin
+          partner_writes[address[8]]++;
+        end
+      end
+      if (header_filled) begin
+        filled_headers++;
       end
       for (int t = 0; t < TAPS; t++) begin
         bank[address][t] = byte'(word[8*t +: 8]);
@@ -359,7 +379,8 @@
           locked_beats++;
         end else if (owed == 0) begin
           header_target = int'(data[39:36]);
-          header_address = int'(data[7:0]);
+          header_address = int'(data[8:0]);
+          header_filled = &data[35:9];
           if (header_target == TARGET_CONTROL) begin
             owed = 1;
           end else if (header_target == TARGET_WEIGHT) begin
@@ -370,7 +391,7 @@
           end
         end else if (header_target == TARGET_CONTROL) begin
           owed = 0;
-          write_control(header_address, data[31:0]);
+          write_control(header_address % 256, data[31:0]);
         end else begin
           word[40 * (5 - owed) +: 40] = data;
           owed--;
diff -ruN a/rtl/koala_sr.sv b/rtl/koala_sr.sv
--- a/rtl/koala_sr.sv
+++ b/rtl/koala_sr.sv
@@ -30,12 +30,12 @@
   logic [11:0]         height;
   logic [25:0]         strength;
   logic [7:0]          coherence;
-  logic [1:0]          wset;
+  logic [2:0]          wset;
   logic                bilinear;
   logic                fixed;
 
   logic                wgt_wr_valid;
-  logic [7:0]          wgt_wr_addr;
+  logic [8:0]          wgt_wr_addr;
   logic [199:0]        wgt_wr_data;
   logic                wgt_wr_busy;
 
@@ -73,7 +73,7 @@
   logic                wgt_step;
   logic                wgt_load;
   logic                fetch;
-  logic [5:0]          fetch_addr;
+  logic [6:0]          fetch_addr;
   logic                fetch_bilinear;
   logic                fetch_fixed;
   logic                weights_bilinear;
@@ -333,8 +333,9 @@
 
   // clock-gate enables that follow the array's valid cycles
   // The base stages open in the valid cycle and in each of the next three. The
-  // active weight registers open only when a patch's weights load, and their
-  // pair select steps in every valid cycle and at that load.
+  // shown pair of active weights opens only when a patch's weights load, the
+  // waiting pair in the cycle after, and their pair select steps in every
+  // valid cycle and at that load.
   base_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_base.g_stage[0].u_cg.en == pixel_valid);
   base_cg_1: assert property (@(posedge clk) disable iff (!rst_n_q)
     rst_n_q && $past(rst_n_q) |-> u_base.g_stage[1].u_cg.en == $past(pixel_valid));
@@ -344,8 +345,8 @@
     rst_n_q && $past(rst_n_q) && $past(rst_n_q, 3) |-> u_base.g_stage[3].u_cg.en == $past(pixel_valid, 3));
   shown_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |->
     u_weights.g_active[0].u_cg_shown.en == wgt_load && u_weights.g_active[1].u_cg_shown.en == wgt_load);
-  waiting_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) |->
-    u_weights.g_active[0].u_cg_waiting.en == wgt_load && u_weights.g_active[1].u_cg_waiting.en == wgt_load);
+  waiting_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |->
+    u_weights.g_active[0].u_cg_waiting.en == $past(wgt_load) && u_weights.g_active[1].u_cg_waiting.en == $past(wgt_load));
   pair_step: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> wgt_step == (pixel_valid || wgt_load));
 
 endmodule
diff -ruN a/rtl/ksr_classify.sv b/rtl/ksr_classify.sv
--- a/rtl/ksr_classify.sv
+++ b/rtl/ksr_classify.sv
@@ -10,12 +10,12 @@
   input  logic               col_first,
   input  logic [25:0]        set_strength,
   input  logic [7:0]         set_coherence,
-  input  logic [1:0]         set_wset,
+  input  logic [2:0]         set_wset,
   input  logic               set_bilinear,
   input  logic               set_fixed,
   input  logic [49:0]        prev_col,
   output logic               fetch,
-  output logic [5:0]         fetch_addr,
+  output logic [6:0]         fetch_addr,
   output logic               fetch_bilinear,
   output logic               fetch_fixed,
   output logic               frame_fetched
@@ -102,7 +102,7 @@
   logic        setting_clk;
   logic [25:0] strength_q;
   logic [7:0]  coherence_q;
-  logic [1:0]  wset_q;
+  logic [2:0]  wset_q;
   logic        bilinear_q;
   logic        fixed_q;
 
diff -ruN a/rtl/ksr_config.sv b/rtl/ksr_config.sv
--- a/rtl/ksr_config.sv
+++ b/rtl/ksr_config.sv
@@ -18,12 +18,12 @@
   output logic [11:0]  height,
   output logic [25:0]  strength,
   output logic [7:0]   coherence,
-  output logic [1:0]   wset,
+  output logic [2:0]   wset,
   output logic         bilinear,
   output logic         fixed,
 
   output logic         wgt_wr_valid,
-  output logic [7:0]   wgt_wr_addr,
+  output logic [8:0]   wgt_wr_addr,
   output logic [199:0] wgt_wr_data,
   input  logic         wgt_wr_busy
 );
@@ -37,7 +37,7 @@
   logic [4:0]  weight_due;
   logic [4:0]  weight_due_next;
   logic        header_due;
-  logic [7:0]  address;
+  logic [8:0]  address;
   logic        beat;
   logic        control_write;
 
@@ -52,7 +52,7 @@
   logic [11:0] shadow_height;
   logic [25:0] shadow_strength;
   logic [7:0]  shadow_coherence;
-  logic [1:0]  shadow_wset;
+  logic [2:0]  shadow_wset;
   logic        shadow_bilinear;
   logic        shadow_fixed;
 
@@ -61,7 +61,7 @@
   logic [11:0] next_height;
   logic [25:0] next_strength;
   logic [7:0]  next_coherence;
-  logic [1:0]  next_wset;
+  logic [2:0]  next_wset;
   logic        next_bilinear;
   logic        next_fixed;
 
@@ -107,7 +107,7 @@
 
   always_ff @(posedge clk) begin
     if (beat && header_due)
-      address <= cfg_data[7:0];
+      address <= cfg_data[8:0];
   end
 
   assign wgt_wr_addr = address;
@@ -152,13 +152,13 @@
     next_bilinear = shadow_bilinear;
     next_fixed = shadow_fixed;
     if (control_write) begin
-      case (address)
+      case (address[7:0])
         8'h00: next_enable = cfg_data[0];
         8'h01: if (width_legal) next_width = value_width;
         8'h02: if (height_legal) next_height = value_height;
         8'h03: next_strength = cfg_data[25:0];
         8'h04: next_coherence = cfg_data[7:0];
-        8'h05: next_wset = cfg_data[1:0];
+        8'h05: next_wset = cfg_data[2:0];
         8'h06: next_bilinear = cfg_data[0];
         8'h07: next_fixed = cfg_data[0];
         default: ;
diff -ruN a/rtl/ksr_wb_ram.sv b/rtl/ksr_wb_ram.sv
--- a/rtl/ksr_wb_ram.sv
+++ b/rtl/ksr_wb_ram.sv
@@ -3,7 +3,7 @@
   input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
-  input  logic [5:0]   addr,
+  input  logic [7:0]   addr,
   input  logic [255:0] wd,
   output logic [255:0] rd
 );
@@ -21,7 +21,7 @@
     .gclk    (ram_clk)
   );
 
-  fakeram7_64x256 u_ram (
+  fakeram7_256x256 u_ram (
     .rd_out  (rd),
     .addr_in (addr),
     .we_in   (we),
diff -ruN a/rtl/ksr_weights.sv b/rtl/ksr_weights.sv
--- a/rtl/ksr_weights.sv
+++ b/rtl/ksr_weights.sv
@@ -5,11 +5,11 @@
   input  logic                rst_n_q,
   input  logic                scan_en,
   input  logic                fetch,
-  input  logic [5:0]          fetch_addr,
+  input  logic [6:0]          fetch_addr,
   input  logic                fetch_bilinear,
   input  logic                fetch_fixed,
   input  logic                wgt_wr_valid,
-  input  logic [7:0]          wgt_wr_addr,
+  input  logic [8:0]          wgt_wr_addr,
   input  logic [199:0]        wgt_wr_data,
   output logic                wgt_wr_busy,
   input  logic                wgt_step,
@@ -23,7 +23,7 @@
   // pending write
   logic            pending_clk;
   logic            pending_q;
-  logic [7:0]      pending_addr_q;
+  logic [8:0]      pending_addr_q;
   logic [BITS-1:0] pending_data_q;
   logic            write_go;
 
@@ -41,32 +41,36 @@
 
   // sram port
   // The pending write stays busy until the bank's clock edge has taken it, so
-  // the data register never changes at that edge.
-  logic [5:0] addr_q;
-  logic [3:0] ce_q;
+  // the data register never changes at that edge. A fetch reads both banks in
+  // two cycles, so a write waits out the fetch cycle and the one after it.
+  logic [7:0] addr_q;
+  logic [1:0] ce_q;
   logic       we_q;
   logic       read_q;
   logic       arrive_q;
+  logic       second_q;
 
-  assign write_go = pending_q & ~we_q & ~fetch;
+  assign write_go = pending_q & ~we_q & ~fetch & ~read_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n_q) begin
       pending_q <= 1'b0;
-      ce_q <= 4'd0;
+      ce_q <= 2'd0;
       we_q <= 1'b0;
       read_q <= 1'b0;
       arrive_q <= 1'b0;
+      second_q <= 1'b0;
     end else begin
       if (wgt_wr_valid)
         pending_q <= 1'b1;
       else if (we_q)
         pending_q <= 1'b0;
-      for (int bank = 0; bank < 4; bank++)
-        ce_q[bank] <= fetch | (write_go & (pending_addr_q[1:0] == bank));
+      for (int bank = 0; bank < 2; bank++)
+        ce_q[bank] <= fetch | read_q | (write_go & (pending_addr_q[0] == bank));
       we_q <= write_go;
       read_q <= fetch;
       arrive_q <= read_q;
+      second_q <= arrive_q;
     end
   end
 
@@ -92,22 +96,27 @@
 
   // In a frame with FIXED set, a fetch takes class 0 of the frame's set: the mask is on the fetch leg alone, so a
   // weight write keeps its own address
-  logic [5:0] fetch_class_addr;
+  logic [6:0] fetch_class_addr;
 
-  assign fetch_class_addr = {fetch_addr[5:4], fetch_addr[3:0] & {4{~fetch_fixed}}};
+  assign fetch_class_addr = {fetch_addr[6:4], fetch_addr[3:0] & {4{~fetch_fixed}}};
 
+  // word j of a class holds phases 2j and 2j+1, one in each bank
   always_ff @(posedge clk) begin
     if (fetch)
-      addr_q <= fetch_class_addr;
+      addr_q <= {fetch_class_addr, 1'b0};
+    else if (read_q)
+      addr_q[0] <= 1'b1;
     else if (write_go)
-      addr_q <= pending_addr_q[7:2];
+      addr_q <= {pending_addr_q[8:2], pending_addr_q[1]};
   end
 
   assign wgt_wr_busy = pending_q;
 
   // banks and next weights
+  // Bank i holds the phases with column offset i. Its first word of a fetch
+  // (phase i) lands a cycle before its second (phase i + 2).
   logic [255:0]    write_word;
-  logic [255:0]    read_word [4];
+  logic [255:0]    read_word [2];
   logic [BITS-1:0] next_q [4];
 
   assign write_word = 256'(pending_data_q);
@@ -132,44 +141,40 @@
     .rd      (read_word[1])
   );
 
-  ksr_wb_ram u_wb2 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .ce      (ce_q[2]),
-    .we      (we_q),
-    .addr    (addr_q),
-    .wd      (write_word),
-    .rd      (read_word[2])
-  );
-
-  ksr_wb_ram u_wb3 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .ce      (ce_q[3]),
-    .we      (we_q),
-    .addr    (addr_q),
-    .wd      (write_word),
-    .rd      (read_word[3])
-  );
-
-  for (genvar bank = 0; bank < 4; bank++) begin : g_next
-    logic            next_clk;
-    logic [BITS-1:0] word_q;
+  for (genvar bank = 0; bank < 2; bank++) begin : g_next
+    logic            first_clk;
+    logic            second_clk;
+    logic [BITS-1:0] first_word_q;
+    logic [BITS-1:0] second_word_q;
 
     ksr_cg u_cg (
       .clk     (clk),
       .en      (arrive_q),
       .test_en (scan_en),
-      .gclk    (next_clk)
+      .gclk    (first_clk)
     );
 
-    always_ff @(posedge next_clk) begin
-      word_q <= read_word[bank][BITS-1:0];
+    ksr_cg u_cg_second (
+      .clk     (clk),
+      .en      (second_q),
+      .test_en (scan_en),
+      .gclk    (second_clk)
+    );
+
+    always_ff @(posedge first_clk) begin
+      first_word_q <= read_word[bank][BITS-1:0];
     end
 
-    assign next_q[bank] = word_q;
+    always_ff @(posedge second_clk) begin
+      second_word_q <= read_word[bank][BITS-1:0];
+    end
+
+    assign next_q[bank] = first_word_q;
+    assign next_q[bank+2] = second_word_q;
 
     next_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_cg.en == $past(fetch, 2));
+    next_second_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
+      rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) && $past(rst_n_q, 3) |-> u_cg_second.en == $past(fetch, 3));
   end
 
   // active weights
@@ -178,14 +183,22 @@
   // then 2 and 3. Each pair keeps its own registers from one load to the next,
   // and a select register picks the pair that the array sees, so a step moves
   // no weight bit. The select has no reset, like the words: the first load sets it.
+  // The waiting pair loads one cycle after the shown pair, since its words
+  // arrive from the second read, and the array first shows it at that edge.
   logic [BITS-1:0] shown_q [2];
   logic            pair_q;
+  logic            waiting_load_q;
 
   always_ff @(posedge clk) begin
     if (wgt_step)
       pair_q <= ~wgt_load & ~pair_q;
   end
 
+  // no reset, so that a load in a reset cycle fills both pairs as the shown one's gate does
+  always_ff @(posedge clk) begin
+    waiting_load_q <= wgt_step & wgt_load;
+  end
+
   for (genvar phase = 0; phase < 2; phase++) begin : g_active
     logic            shown_clk;
     logic            waiting_clk;
@@ -201,7 +214,7 @@
 
     ksr_cg u_cg_waiting (
       .clk     (clk),
-      .en      (wgt_step & wgt_load),
+      .en      (waiting_load_q),
       .test_en (scan_en),
       .gclk    (waiting_clk)
     );
@@ -217,51 +230,67 @@
     assign shown_q[phase] = pair_q ? waiting_word_q : shown_word_q;
   end
 
-  // the pair that the array sees and the pair that waits follow the swapping registers of release 1.4 edge for edge
-  // outside scan shift: a load shows the first pair of the next weights and hides the second, a step without a load
-  // shows the pair that waited, and every other edge keeps both
+  // the pair that the array sees and the pair that waits follow the swapping registers of release 1.5 outside scan
+  // shift, with the second pair a cycle later: a load shows the first pair of the next weights, the second pair takes
+  // the second read's words at the next edge, a step without a load shows the pair that waited, and every other edge
+  // keeps both
   logic [BITS-1:0] hidden_q [2];
 
   assign hidden_q[0] = pair_q ? g_active[0].shown_word_q : g_active[0].waiting_word_q;
   assign hidden_q[1] = pair_q ? g_active[1].shown_word_q : g_active[1].waiting_word_q;
 
   for (genvar phase = 0; phase < 2; phase++) begin : g_follow
+    logic [BITS-1:0] second_pair;
+
+    assign second_pair = pair_q ? shown_q[phase] : hidden_q[phase];
+
     pair_loaded: assert property (@(posedge clk) disable iff (!rst_n_q || scan_en) $past(wgt_step && wgt_load && !scan_en) |->
-      shown_q[phase] === $past(next_q[phase]) && hidden_q[phase] === $past(next_q[phase+2]));
+      shown_q[phase] === $past(next_q[phase]));
+    pair_loaded_second: assert property (@(posedge clk) disable iff (!rst_n_q || scan_en)
+      $past(wgt_step && wgt_load && !scan_en, 2) && $past(!scan_en) && !$isunknown(pair_q) |-> second_pair === $past(next_q[phase+2]));
     pair_swapped: assert property (@(posedge clk) disable iff (!rst_n_q || scan_en)
-      $past(wgt_step && !wgt_load && !scan_en && !$isunknown(pair_q)) |-> shown_q[phase] === $past(hidden_q[phase]) && hidden_q[phase] === $past(shown_q[phase]));
+      $past(wgt_step && !wgt_load && !scan_en && !$isunknown(pair_q)) |->
+      shown_q[phase] === ($past(waiting_load_q) ? $past(next_q[phase+2]) : $past(hidden_q[phase])) && hidden_q[phase] === $past(shown_q[phase]));
     pair_kept: assert property (@(posedge clk) disable iff (!rst_n_q || scan_en) $past(!wgt_step && !scan_en && !$isunknown(pair_q)) |->
-      shown_q[phase] === $past(shown_q[phase]) && hidden_q[phase] === $past(hidden_q[phase]));
+      shown_q[phase] === $past(shown_q[phase]) && hidden_q[phase] === ($past(waiting_load_q) ? $past(next_q[phase+2]) : $past(hidden_q[phase])));
   end
 
   assign weights = {shown_q[1], shown_q[0]};
   assign weights_bilinear = shown_bilinear_q;
 
   // clock-gate enables
-  // A bank opens in the cycle after every fetch and in the cycle that writes a
-  // pending word into it. The active registers step as ksr_window asks, which
-  // the top level checks.
+  // A bank opens in the two cycles after every fetch and in the cycle that
+  // writes a pending word into it. The active registers step as ksr_window
+  // asks, which the top level checks.
   pending_cg: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q |-> u_cg_pending.en == wgt_wr_valid);
   wb0_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
-    rst_n_q && $past(rst_n_q) |-> u_wb0.u_cg.en == ($past(fetch) || (we_q && pending_addr_q[1:0] == 2'd0)));
+    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_wb0.u_cg.en == ($past(fetch) || $past(fetch, 2) || (we_q && !pending_addr_q[0])));
   wb1_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
-    rst_n_q && $past(rst_n_q) |-> u_wb1.u_cg.en == ($past(fetch) || (we_q && pending_addr_q[1:0] == 2'd1)));
-  wb2_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
-    rst_n_q && $past(rst_n_q) |-> u_wb2.u_cg.en == ($past(fetch) || (we_q && pending_addr_q[1:0] == 2'd2)));
-  wb3_cg: assert property (@(posedge clk) disable iff (!rst_n_q)
-    rst_n_q && $past(rst_n_q) |-> u_wb3.u_cg.en == ($past(fetch) || (we_q && pending_addr_q[1:0] == 2'd3)));
-  wb_cg_write: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && we_q |-> $past(pending_q && !fetch) && !$past(we_q));
+    rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) |-> u_wb1.u_cg.en == ($past(fetch) || $past(fetch, 2) || (we_q && pending_addr_q[0])));
+  wb_cg_write: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && we_q |-> $past(pending_q && !fetch && !read_q) && !$past(we_q));
 
   // the fetched flag holds until the next registers take the word
   fetch_spacing: assert property (@(posedge clk) disable iff (!rst_n_q) fetch |-> !read_q && !arrive_q);
 
+  // two reads a fetch, word 0 and then word 1 of the class, with no write between or on them
+  fetch_apart: assert property (@(posedge clk) disable iff (!rst_n_q) fetch |-> !read_q && !arrive_q && !second_q);
+  first_read: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && $past(fetch) |->
+    ce_q == 2'b11 && !we_q && addr_q == {$past(fetch_class_addr), 1'b0});
+  second_read: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) && $past(fetch, 2) |->
+    ce_q == 2'b11 && !we_q && addr_q == {$past(addr_q[7:1]), 1'b1});
+  write_apart: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) && we_q |->
+    !$past(fetch) && !$past(fetch, 2) && $onehot(ce_q) && ce_q[pending_addr_q[0]]);
+  write_wait: assert property (@(posedge clk) disable iff (!rst_n_q) rst_n_q && $past(rst_n_q) && $past(rst_n_q, 2) &&
+    $past(pending_q && !we_q && !write_go) && $past(pending_q && !we_q && !write_go, 2) |-> !(pending_q && !we_q && !write_go));
+
   // a load shows the first pair, and each step after it the other
   pair_load: assert property (@(posedge clk) disable iff (!rst_n_q || scan_en) $past(wgt_step && wgt_load && !scan_en) |-> !pair_q);
   pair_turn: assert property (@(posedge clk) disable iff (!rst_n_q || scan_en)
     $past(wgt_step && !wgt_load && !scan_en && !$isunknown(pair_q)) |-> pair_q != $past(pair_q));
   pair_hold: assert property (@(posedge clk) disable iff (!rst_n_q || scan_en) $past(!wgt_step && !scan_en && !$isunknown(pair_q)) |-> pair_q == $past(pair_q));
 
-  // next weights are loaded in the cycle before the active registers take them
+  // next weights are loaded in the cycle before the active registers take them, the second pair a cycle later
   next_ready: assert property (@(posedge clk) disable iff (!rst_n_q) wgt_load |-> $past(arrive_q));
+  waiting_ready: assert property (@(posedge clk) disable iff (!rst_n_q) waiting_load_q |-> $past(second_q));
 
 endmodule
diff -ruN a/tb/koala_sr_tb.sv b/tb/koala_sr_tb.sv
--- a/tb/koala_sr_tb.sv
+++ b/tb/koala_sr_tb.sv
@@ -63,6 +63,7 @@
     int picture[];
     int width;
     int height;
+    string failures[$];
 
     function new(bit [31:0] seed);
       random = new(seed);
@@ -111,7 +112,7 @@
         REG_HEIGHT: field = 12;
         REG_STRENGTH: field = 26;
         REG_COHERENCE: field = 8;
-        REG_WSET: field = 2;
+        REG_WSET: field = 3;
         REG_BILINEAR: field = 1;
         default: field = 32;
       endcase
@@ -154,7 +155,7 @@
     function void write_weight_word(int address, bit [199:0] word);
       bit [31:0] ignored;
       ignored = junk();
-      push(1, {4'h2, ignored[27:0], address[7:0]});
+      push(1, {4'h2, ignored[26:0], address[8:0]});
       for (int k = 0; k < 5; k++) begin
         push(1, word[40 * k +: 40]);
       end
@@ -172,6 +173,18 @@
       end
     endfunction
 
+    // header bits 35 to 9 all set, which the block ignores
+    function void write_filled_set(int set, int style);
+      for (int address = 64 * set; address < 64 * set + 64; address++) begin
+        bit [199:0] word;
+        word = random_word(style);
+        push(1, {4'h2, 27'h7ff_ffff, 9'(address)});
+        for (int k = 0; k < 5; k++) begin
+          push(1, word[40 * k +: 40]);
+        end
+      end
+    endfunction
+
     // words whose write may have been cut by a reset
     function void rewrite_uncertain(ksr_model source);
       while (source.uncertain.size() > 0) begin
@@ -300,6 +313,114 @@
       end
     endfunction
 
+    // a picture whose patches take all sixteen classes at its own middle thresholds
+    function void covering_picture(int width, int height, output int strength, output int coherence);
+      ksr_frame f;
+      bit missing;
+      bit [15:0] seen;
+      for (int attempt = 0; attempt < 100 && seen != 16'hffff; attempt++) begin
+        make_picture(width, height, PICTURE_TEXTURE);
+        middle_thresholds(strength, coherence);
+        f = new(0, width, height, strength, coherence, 0);
+        f.pixel = picture;
+        f.received = width * height;
+        seen = '0;
+        for (int patch = 0; patch < width * height / 4; patch++) begin
+          seen[plan.classify(f, patch % (width / 2), patch / (width / 2), missing)] = 1;
+        end
+      end
+    endfunction
+
+    function void partner_frames();
+      int strength;
+      int coherence;
+      for (int s = 4; s < 8; s++) begin
+        write_weight_set(s, STYLE_MILD);
+      end
+      for (int s = 1; s < 8; s += 5) begin
+        make_picture(48, 16, PICTURE_TEXTURE);
+        middle_thresholds(strength, coherence);
+        configure(48, 16, strength, coherence, s, 1);
+        send_beats(0, 31);
+        for (int address = 0; address < 64; address++) begin
+          for (int k = 0; k < address % 4 && s == 1; k++) begin
+            push(1, {4'h3, 36'h0});
+          end
+          write_weight_word((s ^ 4) * 64 + address, random_word(STYLE_FULL));
+          if (s == 1) begin
+            send_beats(32 + 2 * address, 33 + 2 * address);
+          end
+        end
+        send_beats((s == 1) ? 160 : 32, 191);
+      end
+      for (int s = 5; s > 1; s -= 3) begin
+        make_picture(32, 8, PICTURE_TEXTURE);
+        middle_thresholds(strength, coherence);
+        configure(32, 8, strength, coherence, s, 1);
+        send_picture();
+      end
+    endfunction
+
+    function void check_partners(ksr_model m, longint words_at_rate, longint window);
+      if (m.partner_writes[1] < 64 || m.partner_writes[0] < 64) begin
+        failures.push_back("sets 1 and 5 or 2 and 6 not each written during a frame on the other");
+      end
+      if (words_at_rate < 64 || window <= 0 || window > 9 * 127) begin
+        failures.push_back($sformatf("%0d weight words between beats 32 and 159 of the frame on set 1, which took %0d cycles; 64 words in at most %0d cycles expected",
+                                     words_at_rate, window, 9 * 127));
+      end
+      for (int s = 5; s < 7; s++) begin
+        if (m.set_frames[s] == 0) begin
+          failures.push_back($sformatf("weight set %0d never used", s));
+        end
+      end
+    endfunction
+
+    function void upper_class_frames();
+      int strength;
+      int coherence;
+      write_weight_set(4, STYLE_FULL);
+      write_weight_set(5, STYLE_NEGATIVE);
+      write_weight_set(6, STYLE_POSITIVE);
+      write_weight_set(7, STYLE_MILD);
+      for (int s = 4; s < 8; s++) begin
+        covering_picture(48, 16, strength, coherence);
+        configure(48, 16, strength, coherence, s, 1);
+        send_picture();
+      end
+    endfunction
+
+    function void check_upper_classes(ksr_model m);
+      for (int s = 4; s < 8; s++) begin
+        if (m.set_frames[s] == 0) begin
+          failures.push_back($sformatf("weight set %0d never used", s));
+        end
+        for (int c = 0; c < 16; c++) begin
+          longint beats;
+          beats = 0;
+          foreach (m.history[n]) begin
+            if (m.history[n].wset == s) begin
+              beats += m.history[n].class_beats[c];
+            end
+          end
+          if (beats == 0) begin
+            failures.push_back($sformatf("class %0d of weight set %0d never reached", c, s));
+          end
+        end
+      end
+    endfunction
+
+    function void check_upper_settings(ksr_model m, int first);
+      for (int n = first; n < first + 12 && n < m.history.size(); n++) begin
+        if (m.history[n].wset != 4 + (n - first) / 3) begin
+          failures.push_back($sformatf("frame %0d ran on set %0d, %0d expected", n, m.history[n].wset, 4 + (n - first) / 3));
+        end
+      end
+      if (m.filled_headers < 256 || m.filled_wsets < 4) begin
+        failures.push_back("weight headers with bits 35 to 9 set or WSET writes with bits 31 to 3 set not taken");
+      end
+    endfunction
+
     // a packet of any kind, well formed or cut short by the next pixel beat
     function void random_packet(bit within_frame);
       int choice;
@@ -403,6 +524,14 @@
     end
   endfunction
 
+  // The checks of the new cases sit in the stream builder, outside the runs, because the simulator's compiler inlines
+  // every task of a run into one function, and that function's compile time sets the bench time.
+  function void take_bench_failures();
+    while (stream.failures.size() > 0) begin
+      fail(stream.failures.pop_front());
+    end
+  endfunction
+
   function void take_model_errors(ksr_model source, string label);
     while (source.errors.size() > 0) begin
       fail({label, ": ", source.errors.pop_front()});
@@ -460,6 +589,10 @@
   longint reset_edge_handshakes = 0;
   longint first_cycle_transfers = 0;
 
+  // weight words completed inside the throughput window
+  longint words_seen = 0;
+  longint words_at_rate = 0;
+
   // end-of-frame hold
   bit hold_watch = 0;
   bit hold_first = 0;
@@ -597,6 +730,11 @@
         reset_edge_handshakes++;
       end else begin
         model.accept(in_cfg, in_data, cycle, info);
+        if (model.weight_writes != words_seen && model.frame_in_progress() && model.current.number == measure_frame
+            && model.current.received >= 4 * measure_first_beat && model.current.received <= 4 * measure_last_beat) begin
+          words_at_rate++;
+        end
+        words_seen = model.weight_writes;
         take_model_errors(model, "model");
         take_model_errors(stream.plan, "stimulus");
         beats_in++;
@@ -944,8 +1082,9 @@
       text = {text, $sformatf(" %0d", model.class_count[c])};
     end
     $display("SUMMARY beats per class:%s", text);
-    $display("SUMMARY frames per set: %0d %0d %0d %0d; residual saturated high %0d low %0d; output clamped high %0d low %0d",
+    $display("SUMMARY frames per set: %0d %0d %0d %0d %0d %0d %0d %0d; residual saturated high %0d low %0d; output clamped high %0d low %0d",
              model.set_frames[0], model.set_frames[1], model.set_frames[2], model.set_frames[3],
+             model.set_frames[4], model.set_frames[5], model.set_frames[6], model.set_frames[7],
              model.residual_high, model.residual_low, model.output_high, model.output_low);
     $display("SUMMARY end-of-frame holds checked %0d, handshakes at reset edges %0d, transfers in the first cycle after reset %0d",
              holds_checked, reset_edge_handshakes, first_cycle_transfers);
@@ -953,6 +1092,8 @@
              model.bilinear_frames, model.bilinear_beats, model.bilinear_weighted_beats);
     $display("SUMMARY fixed frames %0d, beats checked at class 0 %0d, of which the computed class would change %0d",
              model.fixed_frames, model.fixed_beats, model.fixed_visible_beats);
+    $display("SUMMARY words to the bit-2 partner of the frame's set %0d up %0d down, words in the window %0d, filled headers %0d, filled WSET writes %0d",
+             model.partner_writes[1], model.partner_writes[0], words_at_rate, model.filled_headers, model.filled_wsets);
   endfunction
 
   task automatic finish_run();
@@ -1210,6 +1351,18 @@
     stream.send_picture();
     wait_done(5000);
     check_modes(first, "1000010010");
+
+    // Set 5 is rewritten during a frame on set 1 with pixel beats at full rate, a word behind every two pixel beats,
+    // each led by up to three beats of an unknown target, so that the words meet the fetches in every phase and wait
+    // none, one or two cycles. Then set 2 is rewritten during a frame on set 6.
+    words_at_rate = 0;
+    measure_frame = model.frame_count;
+    measure_first_beat = 32;
+    measure_last_beat = 159;
+    stream.partner_frames();
+    wait_done(5000);
+    stream.check_partners(model, words_at_rate, measure_end - measure_start);
+    take_bench_failures();
   endtask
 
   task automatic run_config();
@@ -1503,6 +1656,12 @@
         fail($sformatf("weight set %0d never used", s));
       end
     end
+
+    // sets 4 to 7 differ from sets 0 to 3 in set bit 2 alone
+    stream.upper_class_frames();
+    wait_done(5000);
+    stream.check_upper_classes(model);
+    take_bench_failures();
     if (model.residual_high == 0 || model.residual_low == 0) begin
       fail("residual saturation not reached both ways");
     end
@@ -1839,6 +1998,31 @@
     check_setting_frame(after_shadow + 1, "1", "0", "1");
   endtask
 
+  // Sets 4 to 7 are written with header bits 35 to 9 set and chosen with WSET bits 31 to 3 set. Each runs a frame as
+  // it is, with FIXED and with BILINEAR, at STRENGTH 0.
+  task automatic run_upper_sets();
+    int first;
+    for (int s = 4; s < 8; s++) begin
+      stream.write_filled_set(s, STYLE_MILD);
+    end
+    first = model.frame_count;
+    stream.configure(32, 8, 0, 128, 4, 1);
+    for (int s = 4; s < 8; s++) begin
+      stream.write_control(REG_WSET, 32'hffff_fff8 | s);
+      for (int mode = 0; mode < 3; mode++) begin
+        stream.write_control(REG_FIXED, mode == 1);
+        stream.write_control(REG_BILINEAR, mode == 2);
+        fixed_picture(PICTURE_TEXTURE);
+        stream.send_picture();
+      end
+    end
+    stream.write_control(REG_BILINEAR, 0);
+    wait_done(5000);
+    check_settings(first, "01b01b01b01b");
+    stream.check_upper_settings(model, first);
+    take_bench_failures();
+  endtask
+
   // main sequence
   initial begin
     model = new();
@@ -1871,6 +2055,7 @@
         run_config();
         reset_block(5);
         run_fixed();
+        run_upper_sets();
       end
       "reset": run_reset();
       "wide": run_wide();
diff -ruN a/tb/macros/fakeram7_256x256.v b/tb/macros/fakeram7_256x256.v
--- a/tb/macros/fakeram7_256x256.v
+++ b/tb/macros/fakeram7_256x256.v
@@ -0,0 +1,26 @@
+module fakeram7_256x256 (
+  output reg [255:0] rd_out,
+  input      [7:0]   addr_in,
+  input              we_in,
+  input      [255:0] wd_in,
+  input              clk,
+  input              ce_in
+);
+
+  reg [255:0] mem [0:255];
+
+  // a write replaces the whole word
+  always @(posedge clk) begin
+    if (ce_in && we_in)
+      mem[addr_in] <= wd_in;
+  end
+
+  // read data exist only in the cycle after a read
+  always @(posedge clk) begin
+    if (ce_in && !we_in)
+      rd_out <= mem[addr_in];
+    else
+      rd_out <= {256{1'bx}};
+  end
+
+endmodule
