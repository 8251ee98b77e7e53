diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,7 +67,11 @@
 candidates and nothing to choose passes uncancelled and leaves the port open, which passes every later
 tone. The placement begins when the tone is at the FIFO's read side and the tone before it was read, and
 the model decides each tone when it leaves, in order, over the cycles in which that can fall and in which
-each reference is counted.
+each reference is counted. The model does not take the two placements of a tone that is behind
+``latest`` with its entry holding the data of its position from a reference older than the last 17, or
+that was old by its position in the cycle before its read: both follow a source that withdrew
+``tone<p>_valid`` across a symbol begin, which no run of this bench does. The partition's pin-level bench
+has a run of each.
 
 Where a case is open, the model keeps every pairing state that it allows (at most eight) and drops those
 that the cleaned value rules out. A tone may pass uncancelled once a reference that can be the last one
diff -ruN a/tb/ec_tb_pkg.sv b/tb/ec_tb_pkg.sv
--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam int NO = 0;
   localparam int YES = 1;
   localparam int MAYBE = 2;
-  localparam int ID_VALUE = 32'h5EC4_0400;
+  localparam int ID_VALUE = 32'h5EC4_0500;
 
   // register offsets
   localparam logic [11:0] REG_ID = 12'h000;
