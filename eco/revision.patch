--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -50,6 +50,10 @@
   localparam logic [9:0] RB_ENTRY_ADDRESS  = 10'h004;
   localparam logic [9:0] RB_DATA_FIRST     = 10'h008;
   localparam logic [9:0] RB_DATA_LAST      = 10'h011;
+  localparam logic [9:0] REVISION_ADDRESS  = 10'h03F;
+
+  // major and minor number of the release
+  localparam logic [7:0] REVISION          = 8'h22;
 
   // --------------------------------------------------------------------------
   // Address phase
@@ -197,6 +201,8 @@
       read_value = {22'd0, readback_entry};
     end else if ((data_address >= RB_DATA_FIRST) && (data_address <= RB_DATA_LAST)) begin
       read_value = readback_word_value;
+    end else if (data_address == REVISION_ADDRESS) begin
+      read_value = {24'd0, REVISION};
     end
   end
 
