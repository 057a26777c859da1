--- a/tb/srstrack_tb.sv
+++ b/tb/srstrack_tb.sv
@@ -126,6 +126,7 @@
     localparam logic [11:0] AddressCounts   = 12'h00C;
     localparam logic [11:0] AddressEntry    = 12'h010;
     localparam logic [11:0] AddressData     = 12'h020;
+    localparam logic [11:0] AddressRevision = 12'h0FC;
 
     // ------------------------------------------------------------------------
     // Run settings and random numbers
@@ -802,6 +803,8 @@
     bit           data_valid;
     bit           error_started;
     int           ahb_reset_edges;
+    bit           idle_data_checked;
+    int           idle_edges_checked;
 
     function void ahb_edge(logic ready_sampled, logic response_sampled, logic [31:0] data_sampled);
       if (ahb_reset_applied && ($isunknown(ready_sampled) || $isunknown(response_sampled))) begin
@@ -860,6 +863,12 @@
         if (!ready_sampled) begin
           fail("HREADYOUT low with no transfer");
         end
+        if (idle_data_checked) begin
+          idle_edges_checked++;
+          if (data_sampled !== 32'h0) begin
+            fail($sformatf("HRDATA is %h with no data phase", data_sampled));
+          end
+        end
         data_valid    = address_valid;
         data_phase    = address_phase;
         address_valid = 1'b0;
@@ -2226,6 +2235,10 @@
       settle_and_check("OVERRUN cleared");
       slot_of(60, 0, "control end");
       settle_and_check("control end");
+
+      // REVISION
+      deadline = deadline + 40000 * core_period;
+      revision_cases();
     endtask
 
     task abandoned_read_back(int entry);
@@ -3090,6 +3103,148 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Test: REVISION register
+    // ------------------------------------------------------------------------
+
+    localparam logic [31:0] RevisionValue = 32'h0000_0022;
+
+    function void check_revision(ahb_result_t result, string where);
+      if (result.lost) begin
+        fail($sformatf("%s: REVISION read lost", where));
+      end else if (result.error) begin
+        fail($sformatf("%s: REVISION read got ERROR", where));
+      end else if (result.data !== RevisionValue) begin
+        fail($sformatf("%s: REVISION reads %h, expected %h", where, result.data, RevisionValue));
+      end
+    endfunction
+
+    task read_revision(string where);
+      ahb_result_t result;
+      ahb_access(1'b0, AddressRevision, '0, 3'd2, result);
+      check_revision(result, where);
+    endtask
+
+    task write_revision(logic [31:0] data);
+      ahb_result_t result;
+      ahb_access(1'b1, AddressRevision, data, 3'd2, result);
+      if (result.lost || result.error) begin
+        fail($sformatf("write of %h to REVISION: %s, expected OKAY", data, result.lost ? "lost" : "ERROR"));
+      end else if (result.data !== 32'h0) begin
+        fail($sformatf("write of %h to REVISION: HRDATA %h in its data phase, expected zero", data, result.data));
+      end
+    endtask
+
+    task test_revision();
+      deadline = 40000 * core_period;
+      start_up();
+      revision_cases();
+    endtask
+
+    // Also run at the end of the control test, which keeps the sign-off
+    // bench at its twelve runs.
+    task revision_cases();
+      ahb_result_t result;
+      ahb_result_t results [4];
+      int          ids [4];
+      logic [31:0] value;
+      logic [31:0] written [3];
+      logic [11:0] unlisted [5];
+
+      idle_data_checked = 1'b1;
+
+      // reads
+      read_revision("first read");
+      ahb_idle(4);
+      read_revision("second read");
+
+      // writes ignored
+      written = '{32'h0000_0033, 32'hFFFF_FFFF, 32'h0000_0000};
+      for (int index = 0; index < 3; index++) begin
+        write_revision(written[index]);
+        read_revision($sformatf("read after a write of %h", written[index]));
+      end
+      check_control("after REVISION writes");
+
+      // back to back with a write between reads
+      ids[0] = ahb_post(1'b0, AddressRevision, '0, 3'd2);
+      ids[1] = ahb_post(1'b1, AddressRevision, 32'h0000_0023, 3'd2);
+      ids[2] = ahb_post(1'b0, AddressRevision, '0, 3'd2);
+      ids[3] = ahb_post(1'b0, AddressRevision - 12'd4, '0, 3'd2);
+      for (int index = 0; index < 4; index++) begin
+        ahb_wait(ids[index], results[index]);
+      end
+      check_revision(results[0], "back to back, read before the write");
+      if (results[1].lost || results[1].error || results[1].data !== 32'h0) begin
+        fail($sformatf("back to back, write of REVISION: %s, HRDATA %h, expected OKAY and zero",
+                       results[1].error ? "ERROR" : "OKAY", results[1].data));
+      end
+      check_revision(results[2], "back to back, read after the write");
+      if (results[3].lost || results[3].error || results[3].data !== 32'h0) begin
+        fail($sformatf("back to back, read of %h after REVISION: %s, data %h, expected OKAY and zero",
+                       AddressRevision - 12'd4, results[3].error ? "ERROR" : "OKAY", results[3].data));
+      end
+
+      // sizes and alignment
+      ahb_expect_error(1'b0, AddressRevision, '0, 3'd1);
+      ahb_expect_error(1'b1, AddressRevision, 32'h0000_0033, 3'd1);
+      ahb_expect_error(1'b0, AddressRevision + 12'd2, '0, 3'd1);
+      ahb_expect_error(1'b0, AddressRevision, '0, 3'd0);
+      ahb_expect_error(1'b0, AddressRevision, '0, 3'd3);
+      ahb_expect_error(1'b0, AddressRevision + 12'd1, '0, 3'd2);
+      ahb_expect_error(1'b0, AddressRevision + 12'd2, '0, 3'd2);
+      ahb_expect_error(1'b1, AddressRevision + 12'd3, 32'h0000_0033, 3'd2);
+      read_revision("after refused accesses");
+      check_control("after refused accesses");
+
+      // neighbours and aliases stay unlisted
+      unlisted = '{12'h0F8, 12'h100, 12'h1FC, 12'h4FC, 12'h8FC};
+      for (int index = 0; index < 5; index++) begin
+        ahb_read(unlisted[index], value);
+        if (value !== 32'h0) begin
+          fail($sformatf("unlisted address %h reads %h", unlisted[index], value));
+        end
+      end
+      read_revision("after unlisted reads");
+
+      // during and just after core reset
+      fork
+        core_reset(16);
+        begin
+          wait (bus.core_rst_n === 1'b0);
+          read_revision("during core reset");
+          if (bus.core_rst_n !== 1'b0) begin
+            fail("stimulus: REVISION read during core reset finished after the reset");
+          end
+        end
+        begin
+          wait (bus.core_rst_n === 1'b0);
+          wait (bus.core_rst_n === 1'b1);
+          read_revision("first cycle after core reset");
+        end
+      join
+      read_revision("during the clearing sweep");
+      wait_sweep();
+      settle_and_check("after core reset");
+
+      // just after fabric reset
+      fabric_reset_then(4, 1'b0, AddressRevision, '0, result);
+      check_revision(result, "first cycle after fabric reset");
+      check_register_defaults("after fabric reset");
+      fabric_reset_then(4, 1'b1, AddressRevision, 32'h0000_00FF, result);
+      read_revision("after a write in the first cycle after fabric reset");
+      check_register_defaults("after a REVISION write in the first cycle");
+
+      // normal service
+      slot_of(100, 20, "after REVISION accesses");
+      read_revision("end of test");
+      ahb_idle(4);
+      if (idle_edges_checked == 0) begin
+        fail("bench: HRDATA never checked in an idle cycle");
+      end
+      settle_and_check("revision end");
+    endtask
+
+    // ------------------------------------------------------------------------
     // Test selection
     // ------------------------------------------------------------------------
 
@@ -3107,6 +3262,7 @@
         "limits":            test_limits();
         "mixed":             test_mixed();
         "fabric_clock_stop": test_fabric_clock_stop();
+        "revision":          test_revision();
         default:             fail($sformatf("unknown test %s", test_name));
       endcase
       core_step(20);
