diff -ruN a/rtl/etm_config.sv b/rtl/etm_config.sv
--- a/rtl/etm_config.sv
+++ b/rtl/etm_config.sv
@@ -72,6 +72,8 @@
   logic target_partition;
 
   logic top_write;
+  logic multicast_floor;
+  logic [8:0] multicast_data;
   logic [31:0] top_read_data;
   logic staging_write;
   logic staging_clk;
@@ -183,6 +185,11 @@
   // TOP REGISTERS
   assign top_write = issue & target_top & request_write;
 
+  // Multicast threshold writes below 3 store 3. A lower threshold would hold an entry with three
+  // copies to one port for good.
+  assign multicast_floor = (request_data[8:2] == 7'd0);
+  assign multicast_data = {request_data[8:2], request_data[1:0] | {2{multicast_floor}}};
+
   for (genvar port = 0; port < PORTS; port++) begin : gen_port_registers
     logic rate_clk;
     logic burst_clk;
@@ -249,7 +256,7 @@
       if (!logic_rst_n) begin
         multicast <= 9'd22;
       end else begin
-        multicast <= request_data[8:0];
+        multicast <= multicast_data;
       end
     end
 
diff -ruN a/tb/etm_bench.sv b/tb/etm_bench.sv
--- a/tb/etm_bench.sv
+++ b/tb/etm_bench.sv
@@ -1781,83 +1781,68 @@
       end_case();
     endtask
 
-    // Port 5 takes a multicast_threshold of 2. A chain entry with two copies for it still issues,
-    // but one with three never does, and every multicast descriptor behind it waits while unicast
-    // goes on. The replication level stays put and raises mfc_xoff at its threshold. With the
-    // threshold back at 3 the waiting descriptors are replicated in order.
-    task case_threshold_stop();
-      int held_serials[$];
-      int held_copies[$];
-      int unicast_serials[$];
-      logic [31:0] walks_first;
-      logic [31:0] level_first;
+    // Writes to port 5's multicast_threshold read back with the floor, which looks at bits 8:0
+    // alone (512 stores 3 and 258 stays 258). The threshold is then written as 2 in mid-traffic,
+    // and entries with three copies for port 5 must still issue and be delivered.
+    task case_threshold_floor();
+      int written[7];
+      int expected[7];
+      int serials[$];
+      int copies[$];
       logic [31:0] walks;
-      logic [31:0] level;
-      begin_case("threshold_stop");
+      int guard;
+      begin_case("threshold_floor");
+      written = '{0, 1, 2, 3, 4, 512, 258};
+      expected = '{3, 3, 3, 3, 4, 3, 258};
       begin_config_burst();
       build_group(420, '{210}, '{target_of(5, 4), target_of(5, 5), target_of(9, 0)});
       build_group(421, '{211}, '{target_of(5, 1), target_of(5, 2), target_of(5, 3)});
       build_group(422, '{212}, '{target_of(14, 6), -1, -1});
-      config_write('h0045, 32'd2);
+      foreach (written[i]) begin
+        config_write('h0045, 32'(written[i]));
+        void'(config_read_expect('h0045, 32'(expected[i])));
+      end
+      config_write('h0045, 32'd22);
       end_config_burst(0);
-      for (int i = 0; i < 4; i++) void'(send_multicast(420, random_length()));
-      wait_fabric_idle();
-      wait_walks_complete();
 
-      held_serials.push_back(send_multicast(421, random_length()));
-      held_copies.push_back(3);
-      for (int i = 0; i < 6; i++) begin
-        held_serials.push_back(send_multicast(422, random_length()));
-        held_copies.push_back(1);
-      end
+      // threshold written as 2 behind copies for port 5
       for (int i = 0; i < 4; i++) begin
-        unicast_serials.push_back(send_unicast(5, known_class(5, 0), random_length()));
-        unicast_serials.push_back(send_unicast(14, known_class(14, 0), random_length()));
-      end
-      wait_fabric_idle();
-      wait_cycles(500);
-      read_register('h0032, walks_first);
-      read_register('h0033, level_first);
-      wait_cycles(500);
-      read_register('h0032, walks);
-      read_register('h0033, level);
-      if (walks != walks_first || level != level_first || level == 0) begin
-        fail($sformatf("walker not stopped at threshold 2: walks_completed %0d then %0d, replication_level %0d then %0d",
-                       walks_first, walks, level_first, level));
-      end
-      foreach (held_serials[i]) begin
-        if (board.records[held_serials[i]].delivered != 0) begin
-          fail($sformatf("multicast serial %0d sent a copy while an entry with three copies for port 5 waits at threshold 2",
-                         held_serials[i]));
-        end
-      end
-      foreach (unicast_serials[i]) begin
-        if (board.records[unicast_serials[i]].delivered != 1) begin
-          fail($sformatf("unicast serial %0d held behind the waiting multicast walk", unicast_serials[i]));
-        end
+        serials.push_back(send_multicast(420, random_length()));
+        copies.push_back(3);
+        void'(send_unicast(5, known_class(5, 0), random_length()));
       end
-      if (xoff_sampled) fail($sformatf("mfc_xoff high with the replication level %0d below its threshold", level));
-      if (level != 0) begin
-        begin_config_burst();
-        config_write('h0030, level);
-        end_config_burst(0);
-        if (!xoff_sampled) fail($sformatf("mfc_xoff low with the replication level at its threshold of %0d", level));
+      config_write('h0045, 32'd2);
+      for (int i = 0; i < 6; i++) begin
+        serials.push_back(send_multicast(421, random_length()));
+        copies.push_back(3);
+        serials.push_back(send_multicast(422, random_length()));
+        copies.push_back(1);
+        void'(send_unicast(5, known_class(5, 0), random_length()));
+        void'(send_unicast(14, known_class(14, 0), random_length()));
       end
+      wait_fabric_idle();
 
-      begin_config_burst();
-      config_write('h0045, 32'd3);
-      end_config_burst(0);
-      wait_walks_complete();
+      guard = 0;
+      do begin
+        read_register('h0032, walks);
+        guard++;
+        if (guard > 100) begin
+          fail($sformatf("walker stopped with multicast_threshold written as 2: walks_completed %0d of %0d", walks,
+                         board.multicast_accepted));
+          finish_run();
+        end
+        if (longint'(walks) < board.multicast_accepted) wait_cycles(20);
+      end while (longint'(walks) < board.multicast_accepted);
       wait_traffic_drained(4000);
-      foreach (held_serials[i]) begin
-        if (board.records[held_serials[i]].delivered != held_copies[i]) begin
-          fail($sformatf("multicast serial %0d sent %0d of %0d copies once the threshold was 3", held_serials[i],
-                         board.records[held_serials[i]].delivered, held_copies[i]));
+      foreach (serials[i]) begin
+        if (board.records[serials[i]].delivered != copies[i]) begin
+          fail($sformatf("multicast serial %0d sent %0d of %0d copies with multicast_threshold written as 2", serials[i],
+                         board.records[serials[i]].delivered, copies[i]));
         end
       end
-      if (xoff_sampled) fail("mfc_xoff still high with the replication queue empty");
+
       begin_config_burst();
-      config_write('h0030, 32'd48);
+      void'(config_read_expect('h0045, 32'd3));
       config_write('h0045, 32'd22);
       end_config_burst(0);
       end_case();
@@ -2018,7 +2003,7 @@
       end
       wait_fabric_idle();
       case_head_change();
-      case_threshold_stop();
+      case_threshold_floor();
       case_mark_edge();
       drain_and_check();
     endtask
@@ -2089,7 +2074,7 @@
           void'(config_read(address));
         end
       end
-      // a multicast threshold below a chain entry's copies to one port stops the walker for good
+      // xoff thresholds that let multicast in, and multicast thresholds within the shares
       config_write('h30, 32'd40);
       config_write('h31, 32'd32);
       for (int x = 0; x < PORTS; x++) config_write('h40 + x, 32'd22);
@@ -3584,10 +3569,10 @@
           case_table_init();
           drain_and_check();
         end
-        "threshold_stop", "mark_edge": begin
+        "threshold_floor", "mark_edge": begin
           for (int p = 0; p < PARTITIONS; p++) models[p].exact = 0;
           expect_fabric_ready = 0;
-          if (test_name == "threshold_stop") case_threshold_stop();
+          if (test_name == "threshold_floor") case_threshold_floor();
           else case_mark_edge();
           drain_and_check();
         end
diff -ruN a/tb/etm_ref_model.sv b/tb/etm_ref_model.sv
--- a/tb/etm_ref_model.sv
+++ b/tb/etm_ref_model.sv
@@ -1148,7 +1148,7 @@
         else if (address < 'h30) fill_threshold[address - 'h20] = data[8:0];
         else if (address == 'h30) xoff_queue_threshold = data[6:0];
         else if (address == 'h31) xoff_free_threshold = data[8:0];
-        else if (address >= 'h40 && address < 'h50) multicast_threshold[address - 'h40] = data[8:0];
+        else if (address >= 'h40 && address < 'h50) multicast_threshold[address - 'h40] = data[8:2] == 0 ? 9'd3 : data[8:0];
         return -1;
       end
       if (is_partition_address(address)) begin
