diff -ruN a/tb/aida_tb.sv b/tb/aida_tb.sv
--- a/tb/aida_tb.sv
+++ b/tb/aida_tb.sv
@@ -256,6 +256,7 @@
 
   string       test_name = "rv32";
   string       case_folder = "tests/cases";
+  bit          row_mask_revision = $test$plusargs("rowmask");
   int unsigned seed = 1;
   real         core_period = 0.909;
   real         fab_period = 2.5;
@@ -803,6 +804,16 @@
   longint unsigned run_end_cycle;
   bit          compare_measure = 1;
 
+  // The row-mask revision has its own image where masked rows change the result
+  task automatic read_rowmask_expect(input string path);
+    int handle;
+    handle = $fopen({path, ".expect_rowmask.hex"}, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      $readmemh({path, ".expect_rowmask.hex"}, case_expect);
+    end
+  endtask
+
   task automatic read_case(input string name);
     string path;
     for (int word = 0; word < 1024; word++)
@@ -818,6 +829,8 @@
     $readmemh({path, ".dmem.hex"}, case_dmem);
     $readmemh({path, ".start.hex"}, case_start);
     $readmemh({path, ".expect.hex"}, case_expect);
+    if (row_mask_revision)
+      read_rowmask_expect(path);
     case_threads = '0;
     for (int thread = 0; thread < 4; thread++)
       if (case_start[thread] !== 32'hFFFF_FFFF)
@@ -1969,6 +1982,16 @@
       reset_in_traffic(1, $urandom % 2, $urandom % 2, "random");
   endtask
 
+  //--------------------------------------------------------------------------
+  // Row-mask programs on drawn mask sequences
+
+  // Run the three programs in one run, since the sign-off allows twelve runs
+  task automatic test_rowmask();
+    run_case("rowmask_int8", 60000);
+    run_case("rowmask_int16", 60000);
+    run_case("rowmask_threads", 60000);
+  endtask
+
   // One block per test keeps each test's code apart
   bit started = 0;
   bit finished = 0;
@@ -1976,7 +1999,7 @@
   initial begin
     power_on_reset();
     if (!(test_name inside {"rv32", "matrix", "strided", "dma", "csr_irq", "pass", "reset_core", "reset_fab",
-                            "reset_pass", "reset_all", "workload", "random", "store_rate", "case"})) begin
+                            "reset_pass", "reset_all", "workload", "random", "store_rate", "case", "rowmask"})) begin
       fail($sformatf("unknown test '%s'", test_name));
       finished = 1;
     end
@@ -2086,6 +2109,14 @@
       finished = 1;
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "rowmask") begin
+      test_rowmask();
+      finished = 1;
+    end
+  end
 
   // Any one case by name, for debugging
   initial begin
