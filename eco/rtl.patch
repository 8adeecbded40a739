diff --git a/rtl/chimes_core.sv b/rtl/chimes_core.sv
index cfe5507..5d7170f 100644
--- a/rtl/chimes_core.sv
+++ b/rtl/chimes_core.sv
@@ -527,6 +527,7 @@ module chimes_core (
         .rst_n           (chip_rst_n),
         .scan_en         (scan_en),
         .clear           (host_clear),
+        .fail_safe       (fail_safe),
         .in_port         (in_port),
         .in_clk          (in_clk),
         .out_port        (port_value),
diff --git a/rtl/output_register.sv b/rtl/output_register.sv
index 0840b19..c0d94eb 100644
--- a/rtl/output_register.sv
+++ b/rtl/output_register.sv
@@ -5,6 +5,7 @@
 module output_register (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        fail_safe,
     input  logic        write,
     input  logic [15:0] write_data,
     output logic        write_ready,
@@ -14,11 +15,17 @@ module output_register (
 );
 
     logic load;
+    logic safe_load;
+    logic safe_written;
 
     // out_clk is high in the cycle that ends with its falling edge
     assign write_ready = out_clk;
     assign load        = write & out_clk;
 
+    // In fail-safe the port is written 0 at every falling edge of out_clk.
+    // The first such write replaces any write due at that edge.
+    assign safe_load = fail_safe & out_clk;
+
     // Forwarded clock
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -33,7 +40,16 @@ module output_register (
         if (!rst_n) begin
             out_valid <= 1'b0;
         end else if (out_clk) begin
-            out_valid <= write;
+            out_valid <= fail_safe ? ~safe_written : write;
+        end
+    end
+
+    // Safe value written
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            safe_written <= 1'b0;
+        end else if (safe_load) begin
+            safe_written <= 1'b1;
         end
     end
 
@@ -41,6 +57,8 @@ module output_register (
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             out_port <= '0;
+        end else if (safe_load) begin
+            out_port <= '0;
         end else if (load) begin
             out_port <= write_data;
         end
@@ -56,4 +74,18 @@ module output_register (
         @(posedge clk) disable iff (!rst_n) ($changed(out_port) || $changed(out_valid)) |-> $fell(out_clk)
     );
 
+    // The voter releases no write in fail-safe, and fail-safe ends only at a
+    // chip reset, so the port stays 0 with out_valid low once it is safe.
+    fail_safe_held : assert property (
+        @(posedge clk) disable iff (!rst_n) safe_written |-> fail_safe
+    );
+
+    port_safe_after_write : assert property (
+        @(posedge clk) disable iff (!rst_n) safe_written |-> (out_port == '0)
+    );
+
+    no_write_after_safe : assert property (
+        @(posedge clk) disable iff (!rst_n) safe_written |-> !write
+    );
+
 endmodule
diff --git a/rtl/ports.sv b/rtl/ports.sv
index 2a5290f..7eecb8e 100644
--- a/rtl/ports.sv
+++ b/rtl/ports.sv
@@ -7,6 +7,7 @@ module ports (
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        clear,
+    input  logic        fail_safe,
     input  logic [15:0] in_port,
     output logic        in_clk,
     output logic [15:0] out_port,
@@ -245,6 +246,7 @@ module ports (
     output_register u_output_register (
         .clk         (clk),
         .rst_n       (rst_n),
+        .fail_safe   (fail_safe),
         .write       (out_write),
         .write_data  (out_write_data),
         .write_ready (out_write_ready),
diff --git a/rtl/tap.sv b/rtl/tap.sv
index cb28146..3d60b91 100644
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -20,7 +20,7 @@ module tap (
     localparam logic [3:0]  SCAN_MODE   = 4'h8;
     localparam logic [3:0]  BIST_RUN    = 4'h9;
     localparam logic [3:0]  BIST_STATUS = 4'hA;
-    localparam logic [3:0]  VERSION     = 4'h2;
+    localparam logic [3:0]  VERSION     = 4'h3;
     localparam logic [27:0] PART_VALUE  = 28'hCE3_1001;
 
     logic tap_rst_n;
