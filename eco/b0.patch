--- a/rtl/siskin_uoc.sv
+++ b/rtl/siskin_uoc.sv
@@ -223,6 +223,7 @@
   logic [31:0]                         access_data;
   logic [31:0]                         read_data;
   logic                                fill_disable;
+  logic                                fused_hit_en;
   logic                                delivery_fill_disable;
   logic                                flush;
   logic                                flush_next;
@@ -484,6 +485,7 @@
     .resp_valid   (resp_valid),
     .resp_hit     (lookup_resp_hit),
     .fill_disable (fill_disable),
+    .fused_hit_en (fused_hit_en),
     .flush        (flush),
     .flush_next   (flush_next)
   );
@@ -502,6 +504,7 @@
     .cmp_addr     (cmp_addr),
     .cmp_isa_mode (cmp_isa_mode),
     .cmp_fused    (cmp_fused),
+    .fused_hit_en (fused_hit_en),
     .hit_main     (bank_hit_main[0]),
     .hit_probe    (bank_hit_probe[0]),
     .mem_ce       (mem_ce[0]),
@@ -528,6 +531,7 @@
     .cmp_addr     (cmp_addr),
     .cmp_isa_mode (cmp_isa_mode),
     .cmp_fused    (cmp_fused),
+    .fused_hit_en (fused_hit_en),
     .hit_main     (bank_hit_main[1]),
     .hit_probe    (bank_hit_probe[1]),
     .mem_ce       (mem_ce[1]),
@@ -554,6 +558,7 @@
     .cmp_addr     (cmp_addr),
     .cmp_isa_mode (cmp_isa_mode),
     .cmp_fused    (cmp_fused),
+    .fused_hit_en (fused_hit_en),
     .hit_main     (bank_hit_main[2]),
     .hit_probe    (bank_hit_probe[2]),
     .mem_ce       (mem_ce[2]),
@@ -580,6 +585,7 @@
     .cmp_addr     (cmp_addr),
     .cmp_isa_mode (cmp_isa_mode),
     .cmp_fused    (cmp_fused),
+    .fused_hit_en (fused_hit_en),
     .hit_main     (bank_hit_main[3]),
     .hit_probe    (bank_hit_probe[3]),
     .mem_ce       (mem_ce[3]),
--- a/rtl/uoc_bank.sv
+++ b/rtl/uoc_bank.sv
@@ -17,6 +17,9 @@
   input  logic [THREADS*MODE_W-1:0]   cmp_isa_mode,
   input  logic [THREADS-1:0]          cmp_fused,
 
+  // Register bit, read by the tag compare (L2a)
+  input  logic                        fused_hit_en,
+
   // Hit reports, registered at the top's inputs (L2b)
   output logic [THREADS*REPORT_W-1:0] hit_main,
   output logic [THREADS*REPORT_W-1:0] hit_probe,
@@ -174,6 +177,7 @@
     .read_valid    (even_valid),
     .read_rows     (even_rows),
     .read_key      (even_key),
+    .fused_hit_en  (fused_hit_en),
     .read_live     (even_live),
     .read_mismatch (even_mismatch),
     .read_fields   (even_fields)
@@ -194,6 +198,7 @@
     .read_valid    (cmp_valid),
     .read_rows     (odd_rows),
     .read_key      (odd_key),
+    .fused_hit_en  (fused_hit_en),
     .read_live     (odd_live),
     .read_mismatch (odd_mismatch),
     .read_fields   (odd_fields)
--- a/rtl/uoc_bank_match.sv
+++ b/rtl/uoc_bank_match.sv
@@ -18,14 +18,26 @@
   localparam int VARIANT_BIT = END_LSB + END_W;
 
   logic [WAYS_PER_BANK-1:0] match;
+  logic [WAYS_PER_BANK-1:0] fused_match;
+  logic [WAYS_PER_BANK-1:0] preferred;
   logic [WAY_W-1:0]         way;
   logic [VARIANT_BIT:0]     chosen;
 
   // Compare
   for (genvar w = 0; w < WAYS_PER_BANK; w++) begin : g_compare
-    assign match[w] = live[w] & ~|mismatch[w];
+    assign match[w]       = live[w] & ~|mismatch[w];
+    assign fused_match[w] = match[w] & fields[w][VARIANT_BIT];
   end
 
+  // Fused lines first
+  // A cracked match gives way to a fused match in a higher way. Only a
+  // lookup under CTRL.FUSED_HITS_CRACKED can match both variants, so this
+  // needs no enable of its own.
+  for (genvar w = 0; w < WAYS_PER_BANK - 1; w++) begin : g_prefer
+    assign preferred[w] = match[w] & (fields[w][VARIANT_BIT] | ~|fused_match[WAYS_PER_BANK-1:w+1]);
+  end
+  assign preferred[WAYS_PER_BANK-1] = match[WAYS_PER_BANK-1];
+
   // Lowest way
   // The fields of a miss are don't-care, so the highest way is the default
   // and no hit gate is needed behind the priority select.
@@ -33,7 +45,7 @@
     way    = WAY_W'(WAYS_PER_BANK - 1);
     chosen = fields[WAYS_PER_BANK-1];
     for (int w = WAYS_PER_BANK - 2; w >= 0; w--) begin
-      if (match[w]) begin
+      if (preferred[w]) begin
         way    = WAY_W'(w);
         chosen = fields[w];
       end
--- a/rtl/uoc_grant.sv
+++ b/rtl/uoc_grant.sv
@@ -111,6 +111,12 @@
     return hits & ~below;
   endfunction
 
+  // A bank that reports a fused line goes ahead of those that report a
+  // cracked one. Only a lookup under CTRL.FUSED_HITS_CRACKED can hit both.
+  function automatic logic [BANKS-1:0] fused_first(input logic [BANKS-1:0] hits, input logic [BANKS-1:0] fused);
+    return hits & (fused | ~{BANKS{|(hits & fused)}});
+  endfunction
+
   // ---------------------------------------------------------------------------
   // State
   // ---------------------------------------------------------------------------
@@ -142,6 +148,8 @@
 
   logic [THREADS-1:0][BANKS-1:0]                  main_hit;
   logic [THREADS-1:0][BANKS-1:0]                  probe_hit;
+  logic [THREADS-1:0][BANKS-1:0]                  main_fused;
+  logic [THREADS-1:0][BANKS-1:0]                  probe_fused;
   logic [THREADS-1:0][BANKS-1:0]                  first_main;
   logic [THREADS-1:0][BANKS-1:0]                  first_probe;
   logic [THREADS-1:0][BANKS-1:0]                  claim;
@@ -181,18 +189,26 @@
     for (genvar b = 0; b < BANKS; b++) begin : g_bank
       assign main_hit[t][b]    = main[b][HIT_BIT];
       assign probe_hit[t][b]   = probe[b][HIT_BIT];
+      assign main_fused[t][b]  = main[b][VARIANT_BIT];
+      assign probe_fused[t][b] = probe[b][VARIANT_BIT];
       assign ends_window[b]    = main[b][END_W-1];
       assign read_addr[t][b]   = main_hit[t][b] ? line_address(main[b][WAY_LSB +: WAY_W], head_set[t]) : line_address(probe[b][WAY_LSB +: WAY_W], head_set_next[t]);
     end
 
-    assign first_main[t]  = lowest_bank(main_hit[t]);
+    assign first_main[t]  = lowest_bank(fused_first(main_hit[t], main_fused[t]));
     assign first_probe[t] = lowest_bank(probe_hit[t]);
     assign main_any[t]    = |main_hit[t];
     assign probe_any      = |probe_hit[t];
     assign same_bank[t]   = |(first_main[t] & first_probe[t]);
 
     // Crossing into the next window
-    assign cross_wanted[t] = grant_ok[t] & head_chain[t] & probe_any & |(first_main[t] & ends_window);
+    // The second line is the lowest bank's, and a crossing takes it only if
+    // it has the first line's variant and is the line that the next lookup
+    // would get by itself: a fused line, or a cracked one while no bank's
+    // probe report is fused. Otherwise the next lookup is made by itself.
+    assign cross_wanted[t] = grant_ok[t] & head_chain[t] & probe_any & |(first_main[t] & ends_window) &
+                             (first_variant[t] == second_variant[t]) &
+                             (second_variant[t] | ~|(probe_hit[t] & probe_fused[t]));
 
     // Claims are taken from the raw hit bits, so that neither the lowest-bank
     // select nor the end offset is on the path to the macro pins. A bank is
--- a/rtl/uoc_regs.sv
+++ b/rtl/uoc_regs.sv
@@ -22,6 +22,7 @@
 
   // Control
   output logic               fill_disable,
+  output logic               fused_hit_en,
   output logic               flush,
   output logic               flush_next
 );
@@ -50,8 +51,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fill_disable <= 1'b0;
+      fused_hit_en <= 1'b0;
     end else if (access & access_write & (access_addr == ADDR_CTRL)) begin
       fill_disable <= access_data[0];
+      fused_hit_en <= access_data[1];
     end
   end
 
@@ -100,7 +103,7 @@
   always_comb begin
     case (access_addr)
       ADDR_ID      : read_data = ID_VALUE;
-      ADDR_CTRL    : read_data = {31'd0, fill_disable};
+      ADDR_CTRL    : read_data = {30'd0, fused_hit_en, fill_disable};
       ADDR_SCRATCH : read_data = scratch;
       ADDR_HITS0   : read_data = hits[0];
       ADDR_HITS1   : read_data = hits[1];
--- a/rtl/uoc_tag_half.sv
+++ b/rtl/uoc_tag_half.sv
@@ -25,6 +25,7 @@
   input  logic [THREADS-1:0]                                                      read_valid,
   input  logic [THREADS-1:0][SETS/2-1:0]                                          read_rows,
   input  logic [THREADS-1:0][PAGE_W+OFFSET_W+MODE_W:0]                            read_key,
+  input  logic                                                                    fused_hit_en,
   output logic [THREADS-1:0][WAYS_PER_BANK-1:0]                                   read_live,
   output logic [THREADS-1:0][WAYS_PER_BANK-1:0][(PAGE_W+OFFSET_W+MODE_W+11)/12:0] read_mismatch,
   output logic [THREADS-1:0][WAYS_PER_BANK-1:0][END_W+COUNT_W:0]                  read_fields
@@ -73,6 +74,7 @@
       .lookup_valid (read_valid[t]),
       .row_select   (read_rows[t]),
       .key          (read_key[t]),
+      .fused_hit_en (fused_hit_en),
       .live         (read_live[t]),
       .mismatch     (read_mismatch[t]),
       .fields       (read_fields[t])
--- a/rtl/uoc_tag_read.sv
+++ b/rtl/uoc_tag_read.sv
@@ -13,6 +13,7 @@
   input  logic                                                       lookup_valid,
   input  logic [SETS/2-1:0]                                          row_select,
   input  logic [PAGE_W+OFFSET_W+MODE_W:0]                            key,
+  input  logic                                                       fused_hit_en,
 
   // Read registers (L2a), mismatch bit 0 for the variant, then address groups
   output logic [WAYS_PER_BANK-1:0]                                   live,
@@ -96,11 +97,14 @@
     // are reduced in groups of twelve, to move three gate levels out of the
     // compare and report cycle. The variant compare is kept as a bit of its
     // own, so that a change of the variant rule touches only the compare.
+    // Under CTRL.FUSED_HITS_CRACKED a cracked line counts no variant
+    // difference, so that a fused lookup matches it. The enable is read here
+    // alone, so that every lookup sees one value of it.
     assign differ = entry[KEY_LSB +: KEY_W] ^ key_q;
 
     always_comb begin
       groups    = '0;
-      groups[0] = differ[0];
+      groups[0] = differ[0] & (entry[KEY_LSB] | ~fused_hit_en);
       for (int i = 1; i < KEY_W; i++) begin
         groups[(i+11)/12] = groups[(i+11)/12] | differ[i];
       end
