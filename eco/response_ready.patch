diff --git a/rtl/top/wob.sv b/rtl/top/wob.sv
index 52a54d7..01e3619 100644
--- a/rtl/top/wob.sv
+++ b/rtl/top/wob.sv
@@ -168,9 +168,9 @@ module wob
 
   // Each ready port has its own copy, apart from the synchronous reset
   // tree, so that the copy is placed at its port. The ready copy clears the
-  // rp_ready register. The response copy drives iommu_rsp_ready and resets
-  // the fabric credits, which must count from the edge at which
-  // iommu_rsp_ready rises.
+  // rp_ready register. The response copy takes iommu_rsp_ready low and
+  // resets the fabric credits, so they count from an edge no later than the
+  // one at which iommu_rsp_ready rises.
   wob_reset_sync u_ready_reset_sync (
     .clk       (clk),
     .rst_in_n  (rst_n),
diff --git a/rtl/top/wob_iommu_port.sv b/rtl/top/wob_iommu_port.sv
index 72f03b6..21057ed 100644
--- a/rtl/top/wob_iommu_port.sv
+++ b/rtl/top/wob_iommu_port.sv
@@ -183,8 +183,10 @@ module wob_iommu_port
   // Response register
   // ======================================================================
 
-  // Driven by its own reset copy, apart from the reset tree
-  assign iommu_rsp_ready = ready_rst_n;
+  // Ready falls with its own reset copy, at once, but rises only with the
+  // reset of the response register behind it, so that no response is
+  // transferred while that register is held.
+  assign iommu_rsp_ready = ready_rst_n && rst_n;
 
   // The response is registered as it arrives and checked against the slot
   // state behind the register. A request is transferred at least one edge
