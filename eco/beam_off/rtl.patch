diff -ru a/rtl/bpc_fetch.sv b/rtl/bpc_fetch.sv
--- a/rtl/bpc_fetch.sv
+++ b/rtl/bpc_fetch.sv
@@ -17,6 +17,7 @@
   input  logic [9:0]                                cfg_addr,
   input  logic [63:0]                               cfg_data,
   output logic [7:0]                                background,
+  output logic [3:0]                                beam_off,
   output logic [3:0][9:0]                           whole_delay,
   output logic [3:0]                                short_delay,
   output logic [3:0][TAPS*COEFFICIENT_WIDTH-1:0]    coefficient,
@@ -37,14 +38,17 @@
   end
 
   // Configuration decode. The table write is taken at the edge that samples
-  // the pins, so BACKGROUND and the pending registers are the pin registers.
+  // the pins, so BACKGROUND, BEAM_OFF and the pending registers are the pin
+  // registers.
   logic coefficient_request;
   logic delay_request;
   logic background_request;
+  logic beam_off_request;
 
   assign coefficient_request = cfg_valid && cfg_addr[9:6] == 4'b0000;
   assign delay_request = cfg_valid && cfg_addr[9:8] == 2'b01;
   assign background_request = cfg_valid && cfg_addr == 10'h200;
+  assign beam_off_request = cfg_valid && cfg_addr == 10'h201;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -54,6 +58,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beam_off <= '0;
+    end else if (beam_off_request) begin
+      beam_off <= cfg_data[3:0];
+    end
+  end
+
   // pending coefficient write, performed at slot 4
   logic                  coefficient_accept;
   logic                  coefficient_pending;
diff -ru a/rtl/bpc_interpolator.sv b/rtl/bpc_interpolator.sv
--- a/rtl/bpc_interpolator.sv
+++ b/rtl/bpc_interpolator.sv
@@ -13,6 +13,7 @@
   input  logic [TAPS*COEFFICIENT_WIDTH-1:0]   coefficient,
   input  logic                                coefficient_valid,
   input  logic                                output_enable,
+  input  logic                                beam_off,
   output logic [7:0]                          result
 );
 
@@ -158,7 +159,7 @@
     end else begin
       delayed[0] <= clamped;
       delayed[1] <= delayed[0];
-      result <= output_enable ? delayed[1] : 8'd0;
+      result <= output_enable && !beam_off ? delayed[1] : 8'd0;
     end
   end
 
diff -ru a/rtl/bpc_quad.sv b/rtl/bpc_quad.sv
--- a/rtl/bpc_quad.sv
+++ b/rtl/bpc_quad.sv
@@ -29,6 +29,7 @@
 
   // fetch
   logic [7:0]                  background;
+  logic [3:0]                  beam_off;
   logic [3:0][9:0]             whole_delay;
   logic [3:0]                  short_delay;
   logic [3:0][WORD_WIDTH-1:0]  coefficient;
@@ -47,6 +48,7 @@
     .cfg_addr          (cfg_addr),
     .cfg_data          (cfg_data),
     .background        (background),
+    .beam_off          (beam_off),
     .whole_delay       (whole_delay),
     .short_delay       (short_delay),
     .coefficient       (coefficient),
@@ -121,6 +123,7 @@
       .coefficient       (coefficient[beam]),
       .coefficient_valid (coefficient_valid[beam]),
       .output_enable     (output_enable),
+      .beam_off          (beam_off[beam]),
       .result            (pix_out_data[8*beam +: 8])
     );
   end
