diff --git a/model/throughput.py b/model/throughput.py
index 7dc5979..98e964c 100644
--- a/model/throughput.py
+++ b/model/throughput.py
@@ -417,6 +417,8 @@ class Cache:
         self.max_quad_order = 0
         self.max_gather = 0
         self.max_outstanding = 0
+        self.count_enable = True
+        self.miss_peak = 0
         self.last_progress = 0
         self.delivered = []
 
@@ -616,6 +618,9 @@ class Cache:
             self.miss_valid[release_id] = False
             self.first_beat_seen[release_id] = False
         self.max_outstanding = max(self.max_outstanding, sum(self.miss_valid))
+        # MISS_PEAK takes the count at the end of each cycle with count_enable at 1
+        if self.count_enable:
+            self.miss_peak = max(self.miss_peak, sum(self.miss_valid))
 
         self.fill_bus = bus_next
         self.router_lookup = lookup_next
@@ -729,6 +734,7 @@ def run_workload(order, fill_depth, l2_latency, gather_depth, spend_pulse, first
         "max_gather": cache.max_gather,
         "max_quad_order": cache.max_quad_order,
         "max_outstanding": cache.max_outstanding,
+        "miss_peak": cache.miss_peak,
     }
 
 
@@ -813,6 +819,7 @@ def main():
               "quad order %d, misses %d" % (
                   result["max_queue"], result["max_buffer"], result["max_defer"], result["max_staging"],
                   result["max_gather"], result["max_quad_order"], result["max_outstanding"]))
+        print("  MISS_PEAK after the run: %d" % result["miss_peak"])
 
 
 if __name__ == "__main__":
