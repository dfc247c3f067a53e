--- a/tb/thp_par_tb.sv
+++ b/tb/thp_par_tb.sv
@@ -1663,11 +1663,14 @@
   task automatic run_cases();
     int    manifest;
     string name;
+    string folder;
     int    count;
     bit    error_judged;
-    manifest = $fopen("tests/cases/manifest.txt", "r");
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    manifest = $fopen({folder, "/manifest.txt"}, "r");
     if (manifest == 0) begin
-      fail("tests/cases/manifest.txt cannot be read");
+      fail({folder, "/manifest.txt cannot be read"});
       return;
     end
     count           = 0;
@@ -1678,23 +1681,23 @@
       logic [19:0] regs [1024];
       int          reg_lines;
       int          fd;
-      fd = $fopen({"tests/cases/", name, ".stim.hex"}, "r");
+      fd = $fopen({folder, "/", name, ".stim.hex"}, "r");
       if (fd == 0) begin
         fail({"case ", name, ": stimulus file missing"});
         continue;
       end
       $fclose(fd);
       length[0] = 32'hFFFF_FFFF;
-      $readmemh({"tests/cases/", name, ".len.hex"}, length);
+      $readmemh({folder, "/", name, ".len.hex"}, length);
       if (length[0] == 32'hFFFF_FFFF || length[0] == 0 || length[0] > CASE_ROWS) begin
         fail($sformatf("case %s: length %h unreadable or out of range", name, length[0]));
         continue;
       end
       for (int i = 0; i < 1024; i++)
         regs[i] = 20'hFFFFF;
-      $readmemh({"tests/cases/", name, ".stim.hex"}, case_stim, 0, int'(length[0]) - 1);
-      $readmemh({"tests/cases/", name, ".expect.hex"}, case_expect, 0, int'(length[0]) - 1);
-      $readmemh({"tests/cases/", name, ".regs.hex"}, regs);
+      $readmemh({folder, "/", name, ".stim.hex"}, case_stim, 0, int'(length[0]) - 1);
+      $readmemh({folder, "/", name, ".expect.hex"}, case_expect, 0, int'(length[0]) - 1);
+      $readmemh({folder, "/", name, ".regs.hex"}, regs);
       reg_lines = 0;
       while (reg_lines < 1024 && regs[reg_lines] != 20'hFFFFF)
         reg_lines++;
