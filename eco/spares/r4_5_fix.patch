diff -ruN a/rtl/ciu_dir_victims.sv b/rtl/ciu_dir_victims.sv
--- a/rtl/ciu_dir_victims.sv
+++ b/rtl/ciu_dir_victims.sv
@@ -91,6 +91,7 @@
   logic [1:0] flight_clear;
   logic [1:0] flight_hit;
   logic flight_miss;
+  logic flight_spare;
 
   logic [7:0] next_count;
   logic [7:0] count_up;
@@ -109,7 +110,7 @@
   assign head = queue[0];
   assign head_set = set_of(head.line[13:0]);
   assign head_ways = way_valid[head_set];
-  assign head_needs_read = head_valid && !head.dirty && !head_spare_done && (|head_ways);
+  assign head_needs_read = head_valid && !head.dirty && (|head_ways);
   assign head_way = head_ways[0];
   assign head_overflow = head_valid && head.dirty && (&head_ways);
   assign head_miss = head_valid && !head.dirty && (head_spare_done || !(|head_ways));
@@ -136,9 +137,11 @@
     end
   end
 
-  // a writeback done reads whichever table port no line uses, because the four tables are
-  // replicas, and bank 0 gives up its line when the queue is full
-  assign notice_priority = head_needs_read && queue_count == 2'd2;
+  // A writeback done reads whichever table port no line uses, because the four tables are
+  // replicas. Bank 0 gives up its line when the queue is full, and for a writeback done of the
+  // spare's line whose set has a valid way, so that it frees the spare in the cycle of its read.
+  // That read clears the way of a duplicate dirty eviction of the same line.
+  assign notice_priority = head_needs_read && (queue_count == 2'd2 || head_spare_done);
   assign port_free = ~line_read;
   assign head_to_port = head_needs_read && (|port_free);
   assign head_pop = head_valid && (head.dirty || !head_needs_read || head_to_port);
@@ -199,12 +202,17 @@
     end
   end
 
-  // ways are taken at the read, less the one that the previous writeback done clears in that cycle
+  always_ff @(posedge clk) begin
+    flight_spare <= head_spare_done;
+  end
+
+  // ways are taken at the read, less those that the previous writeback done clears in that cycle
   assign flight_data = read_data[flight_bank];
   assign flight_hit[0] = flight_valid && flight_ways[0] && flight_data[30:0] == flight_line[LINE_BITS-1:7];
   assign flight_hit[1] = flight_valid && flight_ways[1] && flight_data[62:32] == flight_line[LINE_BITS-1:7];
+  // a duplicate dirty eviction can hold the line in both ways, and one writeback done ends both
   assign flight_clear[0] = flight_hit[0];
-  assign flight_clear[1] = flight_hit[1] && !flight_hit[0];
+  assign flight_clear[1] = flight_hit[1];
   assign flight_miss = flight_valid && !(|flight_hit);
 
   // way valid bits
@@ -224,7 +232,8 @@
   end
 
   // overflow counter, the spare included, the older notice counted first
-  assign flight_down = !overflow_sticky && flight_miss;
+  // the spare's victim was counted down at the head
+  assign flight_down = !overflow_sticky && flight_miss && !flight_spare;
   assign head_down = !overflow_sticky && head_miss;
   assign count_up = overflow_count + 8'd1;
   assign count_down = overflow_count - 8'd1;
