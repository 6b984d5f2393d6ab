# ----------------------------------------------------------------------
# response_ready.patch  Response-port reset ECO, RTL and testbench
# ----------------------------------------------------------------------

diff --git a/designs/wob.json b/designs/wob.json
index ba6b970..3c30183 100644
--- a/designs/wob.json
+++ b/designs/wob.json
@@ -84,7 +84,7 @@
    "+test=resets",
    "+test=registers",
    "+test=sweep",
-   "+test=pasid_stream,owner_streams,fence,credits,scattered_misses,reset_edges,advert"
+   "+test=pasid_stream,owner_streams,fence,credits,scattered_misses,reset_edges,advert,reset_stray"
   ]
  },
  "spec": "doc/specification.rst",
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
diff --git a/tb/wob_tb.sv b/tb/wob_tb.sv
index beb1e3f..76215f7 100644
--- a/tb/wob_tb.sv
+++ b/tb/wob_tb.sv
@@ -2864,14 +2864,15 @@ module wob_tb;
     check_counters("credits");
 
     // A fabric that returns its credits while the block still holds its
-    // reset loses those that meet iommu_rsp_ready at 0
+    // reset loses those that the synchronizer meets before it releases
     u_fabric.early_credits = 1;
+    u_fabric.credits_early = 0;
     u_fabric.credits_lost  = 0;
     core_reset(4);
     wait_ready(200);
     lost = u_fabric.credits_lost;
-    note($sformatf("credits: %0d credits returned ahead of iommu_rsp_ready, first at edge %0d, ready at %0d",
-                   lost, credit_edge, rsp_ready_edge));
+    note($sformatf("credits: %0d credits returned ahead of iommu_rsp_ready, %0d lost, first at edge %0d, ready at %0d",
+                   u_fabric.credits_early, lost, credit_edge, rsp_ready_edge));
     if (lost == 0) fail("credits: the early fabric returned no credit during the block's reset");
     count_credits(64 - int'(lost), "credits returned early");
 
@@ -3170,6 +3171,83 @@ module wob_tb;
     check_counters("advert");
   endtask
 
+  // ====================================================================
+  // Test: a stray response at the first edge of iommu_rsp_ready
+  // ====================================================================
+
+  // Core reset released a given time ahead of an edge, with a stray for
+  // tag 5 offered from the release on. The IOMMU model registers its valid,
+  // so it cannot wait to see iommu_rsp_ready at 1 and still meet the first
+  // edge that finds it there. It holds valid instead, and the transfer
+  // falls on that edge however many edges the synchronizers take.
+  task automatic stray_after_reset(real ahead_ns, string step);
+    longint      released;
+    longint      received;
+    longint      delivered;
+    int          edge_number;
+
+    received  = u_fabric.received;
+    delivered = u_scoreboard.deliver_count;
+    @(posedge clk);
+    #(period_ns * 0.37);
+    assert_core_reset();
+    wait_cycles(3);
+    #(period_ns - ahead_ns);
+    rst_n    = 1'b1;
+    released = cycle;
+    u_iommu.inject_stray(5, cycle);
+
+    while (u_iommu.last_response_cycle < released && cycle - released < 40) @(posedge clk);
+    if (u_iommu.last_response_cycle < released) begin
+      fail($sformatf("%s: stray not transferred within 40 edges of the release", step));
+      return;
+    end
+    edge_number = int'(u_iommu.last_response_cycle - released) + 1;
+    note($sformatf("%s: iommu_rsp_ready first 1 at edge %0d after the release, stray transferred at edge %0d",
+                   step, rsp_ready_edge - released + 1, edge_number));
+    if (u_iommu.last_response_cycle != rsp_ready_edge) begin
+      fail($sformatf("%s: stray transferred at edge %0d, iommu_rsp_ready first 1 at edge %0d", step,
+                     edge_number, rsp_ready_edge - released + 1));
+    end
+    @(negedge clk);
+    if (iommu_rsp_valid !== 1'b0) fail($sformatf("%s: iommu_rsp_valid is %b after the transfer", step, iommu_rsp_valid));
+
+    // One count for the transfer, read once the core answers
+    u_register_port.expect_value(REG_STRAY_RESPONSES, 32'd1, {step, " STRAY_RESPONSES once the core answers"});
+    wait_ready(200);
+    if (credit_edge != rsp_ready_edge) begin
+      fail($sformatf("%s: first credit at edge %0d, iommu_rsp_ready first 1 at edge %0d", step,
+                     credit_edge - released + 1, rsp_ready_edge - released + 1));
+    end
+    wait_quiet(1000, step);
+    check_counters(step);
+    if (u_fabric.received != received || u_scoreboard.deliver_count != delivered) begin
+      fail($sformatf("%s: %0d fabric writes after a stray", step, u_fabric.received - received));
+    end
+  endtask
+
+  task automatic test_reset_stray();
+    longint received;
+
+    // Released mid-cycle and 30 ps ahead of an edge
+    stray_after_reset(period_ns * 0.39, "reset stray mid-cycle");
+    stray_after_reset(0.030, "reset stray near an edge");
+
+    // The same tag well after the reset, with a fault this time
+    u_register_port.write(REG_STRAY_RESPONSES, 32'h0);
+    u_register_port.expect_value(REG_STRAY_RESPONSES, 32'h0, "reset stray STRAY_RESPONSES after its clear");
+    u_iommu.strays = 0;
+    received = u_fabric.received;
+    wait_cycles(200);
+    u_iommu.inject_stray(5, cycle + 4, 1'b1);
+    wait_cycles(40);
+    if (u_iommu.strays != 1) fail($sformatf("reset stray late: %0d strays transferred, expected 1", u_iommu.strays));
+    u_register_port.expect_value(REG_STRAY_RESPONSES, 32'd1, "reset stray late STRAY_RESPONSES");
+    wait_quiet(1000, "reset stray late");
+    check_counters("reset stray late");
+    if (u_fabric.received != received) fail("reset stray late: a fabric write after a stray");
+  endtask
+
   // ====================================================================
   // Run
   // ====================================================================
@@ -3229,6 +3307,7 @@ module wob_tb;
       "scattered_misses": test_scattered_misses();
       "reset_edges":      test_reset_edges();
       "advert":           test_advert();
+      "reset_stray":      test_reset_stray();
       default:            fail({"unknown test ", name});
     endcase
   endtask
diff --git a/tb/wob_tb_fabric.sv b/tb/wob_tb_fabric.sv
index 060919f..fc5fe3b 100644
--- a/tb/wob_tb_fabric.sv
+++ b/tb/wob_tb_fabric.sv
@@ -22,12 +22,14 @@ module wob_tb_fabric
   bit early_credits  = 0;
 
   // State
-  int     occupancy    = 0;
-  int     owed         = 0;
-  bit     credit_on    = 0;
-  longint received     = 0;
-  longint credits_lost = 0;
-  int     reset_edges  = 0;
+  int     occupancy     = 0;
+  int     owed          = 0;
+  bit     credit_on     = 0;
+  longint received      = 0;
+  longint credits_early = 0;
+  longint credits_lost  = 0;
+  int     reset_edges   = 0;
+  int     release_edges = 0;
 
   function automatic int credits_outside();
     return occupancy + owed;
@@ -36,7 +38,10 @@ module wob_tb_fabric
   // The fabric's end leaves reset before the block's and holds its credits
   // until iommu_rsp_ready shows that the block counts them. With
   // early_credits it breaks that rule and returns them as soon as rst_n
-  // rises, and the credits that meet a 0 on iommu_rsp_ready are lost.
+  // rises. Those returned at the two edges after the rise, while the
+  // block's synchronizer still holds the credit count in reset, are lost.
+  // iommu_rsp_ready may rise edges later than that, so a 0 on it does not
+  // mark a lost credit.
   assign fab_credit = credit_on && (block_ready || early_credits) && rst_n;
 
   initial begin
@@ -49,6 +54,8 @@ module wob_tb_fabric
     reset_edges = 2;
   end
 
+  always @(posedge rst_n) release_edges = 2;
+
   // A write at either of the two edges after rst_n falls is void, also when
   // the reset has ended again by then, because the block's logic is reset
   // only from the second edge on
@@ -67,7 +74,8 @@ module wob_tb_fabric
 
       if (fab_credit) begin
         owed--;
-        if (block_ready !== 1'b1) credits_lost++;
+        if (block_ready !== 1'b1) credits_early++;
+        if (release_edges != 0) credits_lost++;
       end
 
       if (!stall && occupancy > 0 && $urandom_range(999) < drain_permille) begin
@@ -76,6 +84,7 @@ module wob_tb_fabric
       end
     end
     if (reset_edges != 0) reset_edges--;
+    if (release_edges != 0) release_edges--;
     credit_on <= owed > 0;
   end
 
diff --git a/tb/wob_tb_iommu.sv b/tb/wob_tb_iommu.sv
index cd3d10b..701a7a3 100644
--- a/tb/wob_tb_iommu.sv
+++ b/tb/wob_tb_iommu.sv
@@ -106,11 +106,11 @@ module wob_tb_iommu
   endfunction
 
   // The caller must know that no slot waits for this tag
-  function automatic void inject_stray(int tag, longint at);
+  function automatic void inject_stray(int tag, longint at, bit fault = 1'b0);
     response_t response;
     response.tag   = 7'(tag);
     response.ppn   = 40'hBA_0000_0000 | 40'(tag);
-    response.fault = 1'b0;
+    response.fault = fault;
     response.stray = 1'b1;
     response.at    = at;
     extra.push_back(response);
