diff -ru a/rtl/mbe_pkg.sv b/rtl/mbe_pkg.sv
--- a/rtl/mbe_pkg.sv
+++ b/rtl/mbe_pkg.sv
@@ -50,14 +50,18 @@
   localparam logic [7:0] REG_P_WFLOOR = 8'h1C;
   localparam logic [7:0] REG_P_A0 = 8'h20;
   localparam logic [7:0] REG_P_B0 = 8'h44;
+  localparam logic [7:0] REG_DONE = 8'h68;
   localparam logic [7:0] REG_ID = 8'h7C;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_0000 | LANES;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_0100 | LANES;
 
   // error flag bits
   localparam int ERR_WFLOOR = 0;
   localparam int ERR_SAT = 1;
   localparam int ERR_STREAM = 2;
 
+  // done flag bits
+  localparam int DONE_TILE = 0;
+
   // pending-set defaults
   localparam logic [31:0] ONE_Q20 = 32'h0010_0000;
   localparam logic [31:0] ONE_Q28 = 32'h1000_0000;
diff -ru a/rtl/mbe_regs.sv b/rtl/mbe_regs.sv
--- a/rtl/mbe_regs.sv
+++ b/rtl/mbe_regs.sv
@@ -60,6 +60,7 @@
   localparam logic [5:0] WORD_P_WFLOOR = REG_P_WFLOOR[7:2];
   localparam logic [5:0] WORD_P_A0 = REG_P_A0[7:2];
   localparam logic [5:0] WORD_P_B0 = REG_P_B0[7:2];
+  localparam logic [5:0] WORD_DONE = REG_DONE[7:2];
   localparam logic [5:0] WORD_ID = REG_ID[7:2];
 
   logic        write_ready;
@@ -78,7 +79,7 @@
   logic [31:0] read_value;
   logic        read_error;
 
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
   logic        commit_pending;
   logic        clear_toggle;
   logic [2:0]  clear_mask;
@@ -89,6 +90,11 @@
   logic [2:0]  err;
   logic [2:0]  err_set;
   logic [31:0] tiles;
+  logic        done_clear_toggle;
+  logic        done_clear_taken;
+  logic        done_clear_seen;
+  logic        done_clear_now;
+  logic        done;
 
   // write address and data
   assign s_axil_awready = write_ready;
@@ -116,7 +122,7 @@
   // write decode
   always_comb begin
     write_error = 1'b1;
-    if (write_word == WORD_CTRL || write_word == WORD_COMMIT || write_word == WORD_ERR) begin
+    if (write_word == WORD_CTRL || write_word == WORD_COMMIT || write_word == WORD_ERR || write_word == WORD_DONE) begin
       write_error = 1'b0;
     end else if (write_word == WORD_IRQ_EN || write_word == WORD_P_CTRL || write_word == WORD_P_WFLOOR) begin
       write_error = 1'b0;
@@ -149,7 +155,7 @@
     if (!axil_rst_n_sync) begin
       ctrl_enable <= 1'b0;
       ctrl_gate_off <= 1'b0;
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
       p_blur <= 1'b0;
     end else if (write_pending && write_strobe[0]) begin
       if (write_word == WORD_CTRL) begin
@@ -157,7 +163,7 @@
         ctrl_gate_off <= write_data[1];
       end
       if (write_word == WORD_IRQ_EN) begin
-        irq_enable <= write_data[2:0];
+        irq_enable <= write_data[3:0];
       end
       if (write_word == WORD_P_CTRL) begin
         p_blur <= write_data[0];
@@ -242,6 +248,30 @@
     end
   end
 
+  // tile done flag, cleared like the error flags and set by the tile counter's event
+  always_ff @(posedge axil_clk) begin
+    if (!axil_rst_n_sync) begin
+      done_clear_toggle <= 1'b0;
+    end else if (write_pending && write_word == WORD_DONE && write_strobe[0] && write_data[DONE_TILE]) begin
+      done_clear_toggle <= ~done_clear_toggle;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    done_clear_taken <= done_clear_toggle;
+    done_clear_seen <= done_clear_taken;
+  end
+
+  assign done_clear_now = done_clear_taken ^ done_clear_seen;
+
+  always_ff @(posedge clk) begin
+    if (!reg_rst_n) begin
+      done <= 1'b0;
+    end else begin
+      done <= tile_done | (done & ~done_clear_now);
+    end
+  end
+
   // tile counter
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -256,7 +286,7 @@
     if (!axil_rst_n_sync) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(err & irq_enable);
+      irq <= |(err & irq_enable[2:0]) | (done & irq_enable[3]);
     end
   end
 
@@ -297,8 +327,10 @@
       read_value = tiles;
     end else if (read_word == WORD_ERR) begin
       read_value[2:0] = err;
+    end else if (read_word == WORD_DONE) begin
+      read_value[DONE_TILE] = done;
     end else if (read_word == WORD_IRQ_EN) begin
-      read_value[2:0] = irq_enable;
+      read_value[3:0] = irq_enable;
     end else if (read_word == WORD_P_CTRL) begin
       read_value[0] = p_blur;
     end else if (read_word == WORD_P_WFLOOR) begin
