--- a/rtl/hagg.sv
+++ b/rtl/hagg.sv
@@ -89,6 +89,8 @@
   logic [23:0]       request_wdata;
   logic              acknowledge;
   logic [31:0]       holding;
+  logic              in_stall;
+  logic              out_stall;
 
   logic [7:0]        reg_wdata_unused;
   logic [15:0]       scan_in_unused;
@@ -384,6 +386,10 @@
     .holding       (holding)
   );
 
+  // stall cycles at the two ports
+  assign in_stall  = in_valid[0] && !in_ready;
+  assign out_stall = out_valid[0] && !out_ready;
+
   hagg_csr u_csr (
     .clk             (core_clk),
     .rst_n           (core_reset_n),
@@ -399,6 +405,8 @@
     .st_alloc        (st_alloc),
     .accepted        (accepted),
     .transferred     (transferred),
+    .in_stall        (in_stall),
+    .out_stall       (out_stall),
     .sw_start        (sw_start),
     .flush_busy      (flush_busy),
     .sweep_active    (sweep_active),
--- a/rtl/hagg_csr.sv
+++ b/rtl/hagg_csr.sv
@@ -13,6 +13,8 @@
   input  logic [3:0]       st_alloc,
   input  logic [1:0]       accepted,
   input  logic [1:0]       transferred,
+  input  logic             in_stall,
+  input  logic             out_stall,
   input  logic [3:0]       sw_start,
   input  logic             flush_busy,
   input  logic             sweep_active,
@@ -34,6 +36,8 @@
   localparam logic [7:0] ADDR_HITS           = 8'h06;
   localparam logic [7:0] ADDR_ALLOCS         = 8'h07;
   localparam logic [7:0] ADDR_SWEEPS         = 8'h08;
+  localparam logic [7:0] ADDR_IN_STALLS      = 8'h09;
+  localparam logic [7:0] ADDR_OUT_STALLS     = 8'h0a;
 
   logic        request_sync;
   logic        execute;
@@ -52,6 +56,8 @@
   logic [31:0] hits;
   logic [31:0] allocs;
   logic [31:0] sweeps;
+  logic [31:0] in_stalls;
+  logic [31:0] out_stalls;
   logic [31:0] read_value;
 
   hagg_sync #(
@@ -140,6 +146,24 @@
     end
   end
 
+  // The stall flags come late from the ports, so they select the next count rather than
+  // entering the adder's carry chain.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      in_stalls <= '0;
+    end else if (in_stall) begin
+      in_stalls <= in_stalls + 32'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_stalls <= '0;
+    end else if (out_stall) begin
+      out_stalls <= out_stalls + 32'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       accept_enable <= 1'b0;
@@ -161,6 +185,8 @@
       ADDR_HITS:           read_value = hits;
       ADDR_ALLOCS:         read_value = allocs;
       ADDR_SWEEPS:         read_value = sweeps;
+      ADDR_IN_STALLS:      read_value = in_stalls;
+      ADDR_OUT_STALLS:     read_value = out_stalls;
       8'h10, 8'h11, 8'h12, 8'h13: read_value[10:0] = fill[request_addr[1:0]];
       8'h14, 8'h15, 8'h16, 8'h17: read_value[16:0] = heat[request_addr[1:0]];
       default:             read_value = '0;
