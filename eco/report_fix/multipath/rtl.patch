--- a/rtl/peak_search.sv
+++ b/rtl/peak_search.sv
@@ -565,7 +565,7 @@
         PEAK: begin
           if (word_valid) begin
             if (candidate_check && candidate_peak && !found) begin
-              found           <= 1'b1;
+              found           <= !job.overrun;
               peak_lane       <= candidate_lane;
               peak_hypothesis <= window_hypothesis;
               peak_value      <= window_current;
@@ -585,7 +585,7 @@
         PEAK_LAST: begin
           items <= '0;
           if (candidate_peak && !found) begin
-            found           <= 1'b1;
+            found           <= !job.overrun;
             peak_lane       <= candidate_lane;
             peak_hypothesis <= window_hypothesis;
             peak_value      <= window_current;
--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -1100,7 +1100,7 @@
   // Revision field of ID, from tie cells that a metal fix can reconnect; the upper four bits count metal fixes
   logic [7:0] revision;
 
-  revision_cells #(.VALUE(8'h02)) u_revision_cells (
+  revision_cells #(.VALUE(8'h12)) u_revision_cells (
     .revision(revision)
   );
 
