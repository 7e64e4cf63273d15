# ECO 3: the bank reset's paths in the functional constraints. Applied by
# make to a copy of constraints/ (patch -p1).
--- a/constraints/rxbf_top.func.sdc
+++ b/constraints/rxbf_top.func.sdc
@@ -132,3 +132,17 @@
 
 # Release is re-timed by the synchronizers, so no hold check applies.
 set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
+
+# The bank reset comes from a second two-flop synchronizer, of the
+# assertion alone, on the synchronized core reset, and clears every
+# register that holds a bank macro input or feeds one in the core domain.
+# Its tree and the clear arcs of those registers are therefore paths of
+# one clk cycle, with no exception: sign-off times recovery and removal
+# at each pin that the tree clears, and the project's clear timing check
+# times each path through a clear arc to a bank macro input against the
+# macro's setup and hold.
+#
+# The first stage can go metastable at an assertion, so its link to the
+# second stage is held to half a cycle, which leaves the other half for it
+# to settle.
+set_max_delay 3.333 -through [get_nets bank_reset_sample]
