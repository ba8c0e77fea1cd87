diff -ru a/constraints/bpc_quad.func.sdc b/constraints/bpc_quad.func.sdc
--- a/constraints/bpc_quad.func.sdc
+++ b/constraints/bpc_quad.func.sdc
@@ -32,19 +32,20 @@
 
 # The budgets below are what the top's floorplan leaves the partition, the
 # same at both grades. The top's side was measured in the flat timing of
-# runs T4 and C4, from the partition's mean register arrival to its pins:
-# the latest arrival at the slow corner and the earliest at the fast one,
-# over the four partitions. The configuration inputs keep 0.55 ns over the
-# top's side, so that the 8.0 ns grade leaves the tables' pending-write
-# registers the rest of the cycle.
+# release 1.1 (run F1), from the partition's mean register arrival to its
+# pins: the latest arrival at the slow corner and the earliest at the fast
+# one, over the four partitions. On phase_in, stripe_seg and rst_n the top
+# now takes longer than 1.1's budgets, which the beam_off ECO corrects to the
+# measured side, rounded up to 0.05 ns. The others are left as they were,
+# since they hold the partition to more than the top needs.
 #
 #   port group      latest   budget   earliest   budget
-#   phase_in        1.39     1.5      -0.06      -0.1
-#   stripe_seg      1.94     2.5      +0.05       0.0
-#   rst_n           1.80     2.5      +0.25       0.2
-#   pix_in_*        1.32     4.0      -0.12      -0.2
-#   cfg_*           2.45     3.0      -0.15      -0.2
-#   pix_out_*       2.95     4.0
+#   phase_in        1.537    1.55     +0.099     -0.1
+#   stripe_seg      3.221    3.25     +0.262      0.0
+#   rst_n           2.848    2.85     +0.511      0.2
+#   pix_in_*        1.457    4.0      +0.039     -0.2
+#   cfg_*           2.194    3.0      +0.061     -0.2
+#   pix_out_*       3.361    4.0
 
 # pixel and configuration inputs from the top's south strip
 # The pixels are registered at the pins. The configuration bus runs up the
@@ -66,15 +67,15 @@
 # phase_in feeds the coefficient table's address through the add and the
 # clamp in the same cycle, so the top keeps its accumulator registers next to
 # the partition's north edge.
-set_input_delay {*}$outside -max 1.5 [get_ports {phase_in[*]}]
+set_input_delay {*}$outside -max 1.55 [get_ports {phase_in[*]}]
 set_input_delay {*}$outside -min -0.1 [get_ports {phase_in[*]}]
 
 # stripe segment, broadcast from the predictor to all four partitions
-set_input_delay {*}$outside -max 2.5 [get_ports {stripe_seg[*]}]
+set_input_delay {*}$outside -max 3.25 [get_ports {stripe_seg[*]}]
 set_input_delay {*}$outside -min 0.0 [get_ports {stripe_seg[*]}]
 
 # synchronized reset from the top's north strip
-set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
+set_input_delay {*}$outside -max 2.85 [get_ports rst_n]
 set_input_delay {*}$outside -min 0.2 [get_ports rst_n]
 
 # scan data, idle in functional use but still wired to the chains
diff -ru a/constraints/bpc_quad.shift.sdc b/constraints/bpc_quad.shift.sdc
--- a/constraints/bpc_quad.shift.sdc
+++ b/constraints/bpc_quad.shift.sdc
@@ -39,9 +39,9 @@
 set south_outputs [get_ports {pix_out_valid pix_out_data[*]}]
 set_output_delay {*}$outside -max 4.0 $south_outputs
 set_output_delay {*}$outside -min 0.0 $south_outputs
-set_input_delay {*}$outside -max 1.5 [get_ports {phase_in[*]}]
+set_input_delay {*}$outside -max 1.55 [get_ports {phase_in[*]}]
 set_input_delay {*}$outside -min -0.1 [get_ports {phase_in[*]}]
-set_input_delay {*}$outside -max 2.5 [get_ports {stripe_seg[*]}]
+set_input_delay {*}$outside -max 3.25 [get_ports {stripe_seg[*]}]
 set_input_delay {*}$outside -min 0.0 [get_ports {stripe_seg[*]}]
-set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
+set_input_delay {*}$outside -max 2.85 [get_ports rst_n]
 set_input_delay {*}$outside -min 0.2 [get_ports rst_n]
