--- a/tb/ism_tb.sv
+++ b/tb/ism_tb.sv
@@ -27,6 +27,9 @@
   localparam int MAX_RESETS = 32;
   localparam int MAX_DEADLINES = 64;
 
+  // Case folder, written by the model of release 1.1
+  localparam string CASES = "build/release_1_1/tests/cases/";
+
   // Ports
   logic core_clk = 1'b0;
   logic dec_clk = 1'b0;
@@ -259,6 +262,12 @@
   int pictures = 0;
   int cut_pairs = 0;
   int cut_fields = 0;
+  longint cut_cost = 0;
+  longint received_cost = 0;
+  int received_pairs = 0;
+  int costs_checked = 0;
+  int costs_nonzero = 0;
+  longint largest_cost = 0;
   longint first_record_cycle = -1;
   longint last_record_cycle = 0;
 
@@ -270,12 +279,65 @@
                        record[149:132], $signed(record[15:0]), $signed(record[31:16]), $signed(record[47:32]),
                        $signed(record[63:48]), $signed(record[79:64]), $signed(record[95:80]));
     if (record[255:252] == 4'h2)
-      return $sformatf("picture ch %0d pic %0d fields %0d pairs %0d vote %0d/%0d status %0d",
+      return $sformatf("picture ch %0d pic %0d fields %0d pairs %0d vote %0d/%0d status %0d cost %0d",
                        record[222:217], record[216:201], record[30:18], record[17:5], record[4], record[3],
-                       record[2:0]);
+                       record[2:0], record[62:32]);
     return $sformatf("record %h", record);
   endfunction
 
+  // Name the fields in which two records differ
+  function automatic string differing(input logic [255:0] got, input logic [255:0] want);
+    logic [255:0] named;
+    string names;
+    names = "";
+    named = '0;
+    named[255:252] = '1;
+    named[222:201] = '1;
+    if (got[255:252] !== want[255:252]) names = {names, " record type"};
+    if (got[222:217] !== want[222:217]) names = {names, " channel"};
+    if (got[216:201] !== want[216:201]) names = {names, " picture number"};
+    if (want[255:252] == 4'h2) begin
+      named[62:32] = '1;
+      named[30:0] = '1;
+      if (got[62:32] !== want[62:32]) names = {names, " picture cost"};
+      if (got[30:18] !== want[30:18]) names = {names, " field decisions"};
+      if (got[17:5] !== want[17:5]) names = {names, " pairs scored"};
+      if (got[4:3] !== want[4:3]) names = {names, " vote"};
+      if (got[2:0] !== want[2:0]) names = {names, " status"};
+    end else begin
+      named[200:188] = '1;
+      named[171:0] = '1;
+      if (got[200:188] !== want[200:188]) names = {names, " pair position"};
+      if (got[171] !== want[171]) names = {names, " decision"};
+      if (got[170:150] !== want[170:150]) names = {names, " schedule indices"};
+      if (got[149:96] !== want[149:96]) names = {names, " best costs"};
+      if (got[95:0] !== want[95:0]) names = {names, " winners"};
+    end
+    if ((got & ~named) !== (want & ~named)) names = {names, " unlisted bits"};
+    return names;
+  endfunction
+
+  // Cost of the coding that a pair record gives, without field_bias
+  function automatic longint pair_cost(input logic [255:0] record);
+    if (record[171]) return longint'(record[131:114]) + longint'(record[149:132]);
+    return 2 * longint'(record[113:96]);
+  endfunction
+
+  // Hold a picture record's cost to the sum over the pair records received for that picture
+  task automatic check_cost(input logic [255:0] got);
+    if (int'(got[17:5]) != received_pairs)
+      fail($sformatf("pairs scored %0d of picture %0d is not the %0d pair records received", got[17:5], got[216:201],
+                     received_pairs));
+    if (got[62:32] !== 31'(received_cost) || received_cost >= 64'h8000_0000)
+      fail($sformatf("picture cost %0d of picture %0d is not the sum %0d over its %0d pair records received",
+                     got[62:32], got[216:201], received_cost, received_pairs));
+    costs_checked = costs_checked + 1;
+    if (got[62:32] != 0) costs_nonzero = costs_nonzero + 1;
+    if (longint'(got[62:32]) > largest_cost) largest_cost = longint'(got[62:32]);
+    received_cost = 0;
+    received_pairs = 0;
+  endtask
+
   task automatic compare(input logic [255:0] got, input logic last, input logic [255:0] want);
     if (got !== want || last !== (want[255:252] == 4'h2)) begin
       $display("ism_tb: record %0d at cycle %0d differs from the model", records, cycle);
@@ -283,7 +345,8 @@
       $display("ism_tb:   want %s", describe(want));
       $display("ism_tb:   got  %h", got);
       $display("ism_tb:   want %h", want);
-      fail($sformatf("record mismatch at record %0d", records));
+      if (last !== (want[255:252] == 4'h2)) fail($sformatf("record mismatch at record %0d in: tlast", records));
+      fail($sformatf("record mismatch at record %0d in:%s", records, differing(got, want)));
     end
   endtask
 
@@ -307,6 +370,12 @@
       case (entry[287:280])
         EXACT: begin
           compare(got, last, want);
+          if (got[255:252] == 4'h1) begin
+            received_cost = received_cost + pair_cost(got);
+            received_pairs = received_pairs + 1;
+          end else begin
+            check_cost(got);
+          end
           expect_index = expect_index + 1;
           return;
         end
@@ -316,15 +385,20 @@
               fail($sformatf("pair record of a picture cut by a core reset arrived after the reset: %s", describe(got)));
             cut_pairs = cut_pairs + 1;
             cut_fields = cut_fields + int'(got[171]);
+            cut_cost = cut_cost + pair_cost(got);
+            received_cost = received_cost + pair_cost(got);
+            received_pairs = received_pairs + 1;
             expect_index = expect_index + 1;
             return;
           end
           while (expect_mem[expect_index][287:280] == CUT_PAIR) expect_index = expect_index + 1;
         end
         CUT_DEC_END: begin
+          // the cost of a picture cut by the decoder reset is the sum over the pair records that arrived for it
+          want[62:32] = 31'(cut_cost);
           want[30:18] = 13'(cut_fields);
           want[17:5] = 13'(cut_pairs);
-          if (entry[279] && cut_pairs == 0 && (got !== want || last !== 1'b1)) begin
+          if (entry[279] && cut_pairs == 0 && (got[255:252] !== 4'h2 || got[222:201] !== want[222:201])) begin
             // the picture start never reached the parser, so the picture left no record
             expect_index = expect_index + 1;
             continue;
@@ -335,8 +409,10 @@
             fail($sformatf("picture cut by the decoder reset has %0d pair records, not whole rows of %0d from %0d on",
                            cut_pairs, width, min_pairs));
           $display("ism_tb: decoder reset cut picture %0d after %0d rows", want[216:201], cut_pairs / width);
+          check_cost(got);
           cut_pairs = 0;
           cut_fields = 0;
+          cut_cost = 0;
           expect_index = expect_index + 1;
           return;
         end
@@ -350,6 +426,9 @@
           $display("ism_tb: core reset cut a picture after %0d pair records", cut_pairs);
           cut_pairs = 0;
           cut_fields = 0;
+          cut_cost = 0;
+          received_cost = 0;
+          received_pairs = 0;
           expect_index = expect_index + 1;
         end
         default: begin
@@ -534,7 +613,7 @@
     real offset;
     wait (running);
     for (int e = 0; e < reset_count; e++) begin
-      kind = int'(control[64 + 4 * e]);
+      kind = int'(control[64 + 4 * e][7:0]);
       trigger = int'(control[65 + 4 * e]);
       offset = real'(control[67 + 4 * e][15:0]) / 1000.0;
       pulse = int'(control[67 + 4 * e][31:16]);
@@ -550,9 +629,17 @@
         #(offset);
       end
 
+      // fall a set number of core cycles after an expected pair record has been taken
+      if (control[67 + 4 * e][36]) begin
+        wait (expect_index > int'(control[67 + 4 * e][63:40]));
+        repeat (int'(control[64 + 4 * e][31:8])) @(posedge core_clk);
+        #(offset);
+      end
+
       // fall part-way through a cycle, within the trigger pair, once the handshakes that the case asks for are live
       // a decoder reset must fall before the pair's last beat is taken, so that row 10 stays incomplete
-      for (int edges = 0; edges < 4000 && !control[67 + 4 * e][35] && side_index < trigger + (kind == DEC ? 3 : 7);
+      for (int edges = 0; edges < 4000 && !control[67 + 4 * e][35] && !control[67 + 4 * e][36]
+           && side_index < trigger + (kind == DEC ? 3 : 7);
            edges++) begin
         if (kind == DEC) @(posedge dec_clk);
         else @(posedge core_clk);
@@ -592,10 +679,10 @@
       reset_released[e] = 1'b0;
     end
     if (!$value$plusargs("test=%s", test)) test = "workload";
-    $readmemh({"tests/cases/", test, "/control.hex"}, control);
-    $readmemh({"tests/cases/", test, "/side.hex"}, side_mem);
-    $readmemh({"tests/cases/", test, "/ref.hex"}, ref_mem);
-    $readmemh({"tests/cases/", test, "/expect.hex"}, expect_mem);
+    $readmemh({CASES, test, "/control.hex"}, control);
+    $readmemh({CASES, test, "/side.hex"}, side_mem);
+    $readmemh({CASES, test, "/ref.hex"}, ref_mem);
+    $readmemh({CASES, test, "/expect.hex"}, expect_mem);
     side_count = int'(control[0]);
     ref_count = int'(control[1]);
     expect_count = int'(control[2]);
@@ -640,6 +727,9 @@
     $display("ism_tb: %0d records checked (%0d pairs, %0d pictures) in %0d core cycles", records, pairs, pictures, cycle);
     $display("ism_tb: %0d cycles with a record held back, longest back-to-back drain %0d records", stalled_cycles, longest_drain);
     $display("ism_tb: %0d pairs checked %0d cycles after the pair before them in their row", spacings, pair_cycles);
+    $display("ism_tb: %0d of %0d picture records had their cost checked, %0d of them nonzero, largest %0d",
+             costs_checked, pictures, costs_nonzero, largest_cost);
+    if (costs_checked != pictures) fail($sformatf("%0d of %0d picture records had their cost checked", costs_checked, pictures));
     if (deadline != deadline_count) fail($sformatf("%0d of %0d reference deadlines checked", deadline, deadline_count));
     if (flags[0]) begin
       span = last_record_cycle - first_record_cycle;
