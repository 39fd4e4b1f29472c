diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -93,7 +93,9 @@
                              before and after the core acts, also one-edge, and while
                              ``csr_ack`` is high.
 ``registers``   reset_layer  ``ID``, ``LANES``, ``STATUS`` through a layer, ``STRIDE``,          none
-                             unlisted addresses, read-only writes and ``CONTROL``.
+                displace     unlisted addresses, read-only writes and ``CONTROL``. Then the
+                             credit stall of ``STATUS`` bit 3 on each lane, around a read's
+                             capture and across core resets (Credit stall).
 ==============  ===========  ==================================================================  ============
 
 In ``registers`` a ``CONTROL`` write must clear registers 0x08 to 0x14.
@@ -244,6 +246,36 @@
 new stride, and the interface's rule for that case (a held beat takes the
 value in force when the clear is complete) is not exercised.
 
+Credit stall
+============
+
+This bench is the metal revisions' own, and reads ``ID`` as 4B4D4202. While
+the walk waits for credits in ``registers``, every lane is out of credits, so
+``STATUS`` bit 3 must read 1. The run then maps layer 0 of ``displace``, in
+which every lane has at least 162 entries, once for each lane, holding back
+that lane's credits alone until it has sent eight entries and stopped. The other lanes finish the layer and get every credit back, and a
+read must return bit 3 at 1 with the rest of ``STATUS`` as in the walk. A
+write to ``STATUS`` in that state must read zero.
+
+The capture cycle of a read is known at the ports. The register port
+registers ``csr_req`` at one ``reg_clk`` edge and raises its request at the
+next, and the core samples that request through two flip-flops and captures
+the read one cycle later. A single credit given at the drive point after the
+first of those core edges is counted in exactly the capture cycle, and the
+stalled lane spends it at once. That read must return bit 3 at 0, while a
+term from the cycle before or after reads 1. The lane then stays stalled while
+the acknowledge crosses, so a term joined after the read-data register shows
+as 1. The next read releases every credit from the cycle after its capture
+on, and must still return bit 3 at 1. The lane then finishes, and with every
+credit home bit 3 must read 0.
+
+A lane stalled alone then meets four core resets: a read in the first
+``reg_clk`` cycle after the input rises, a read that the reset meets before
+the core acts and one halfway to ``csr_ack``, all of which must return 0, and
+a reset while ``csr_ack`` is high, which must leave the word captured with
+bit 3 at 1. The credit counters return to eight with the core, so ``STATUS``
+reads 0 after each of these resets.
+
 Survivors of the mutant check
 =============================
 
diff -ruN a/tb/kmb_tb.sv b/tb/kmb_tb.sv
--- a/tb/kmb_tb.sv
+++ b/tb/kmb_tb.sv
@@ -137,6 +137,8 @@
   logic [15:0] lane_own [LANE_COUNT];
   int credit_delay_percent = 0;
   logic [7:0] credit_hold_mask = '0;
+  longint credit_pulse_cycle = -1;
+  int credit_pulse_lane = 0;
   logic [7:0] starve_mask = '0;
   int starve_cycles = 0;
   int starve_left = 0;
@@ -431,6 +433,7 @@
         credit_random = random_next(credit_random);
         give = (credit_random % 100) >= credit_delay_percent;
       end
+      if (core_cycle == credit_pulse_cycle && lane == credit_pulse_lane) give = held[lane] > 0;
       km_credit[lane] = give;
       if (give) held[lane]--;
     end
@@ -1527,7 +1530,7 @@
       while (held[lane] < LINK_CREDITS && held[lane] < expect_count[0][lane]) core_step();
     end
     csr_read(REG_STATUS, status);
-    if (status[1:0] !== PHASE_WALK || status[9:4] !== {shift, tag} || status[31:10] !== '0 || status[3] !== 1'b0) fail($sformatf("STATUS reads %h while the walk waits for credits, expected phase walk, tag %0d, shift %0d", status, tag, shift));
+    if (status[1:0] !== PHASE_WALK || status[9:4] !== {shift, tag} || status[31:10] !== '0 || status[3] !== 1'b1) fail($sformatf("STATUS reads %h while the walk waits for credits, expected phase walk, credit stall, tag %0d, shift %0d", status, tag, shift));
     credit_hold_mask = '0;
     wait_layers_done(1);
     csr_read(REG_STATUS, status);
@@ -1559,6 +1562,180 @@
     new_case();
     run_layers(1'b0);
     check_counters("after CONTROL cleared the counters");
+
+    run_credit_stall();
+  endtask
+
+  // credit stall in STATUS
+  function automatic bit lane_stalled_alone(int lane);
+    if (held[lane] < LINK_CREDITS) return 1'b0;
+    for (int other = 0; other < LANE_COUNT; other++) begin
+      if (other != lane && (held[other] != 0 || lane_count[other] != expect_count[0][other])) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Lane i's credits are held back until it has sent eight entries and
+  // stopped, while every other lane finishes the layer and gets all its
+  // credits back.
+  task automatic stall_lane(int lane);
+    int waited;
+    if (expect_count[0][lane] < LINK_CREDITS + 4) fail($sformatf("bench: lane %0d has %0d entries, too few to stall it in mid-walk", lane, expect_count[0][lane]));
+    new_case();
+    csr_write(REG_STRIDE, stride_mem[0][31:0]);
+    credit_hold_mask = 8'(1 << lane);
+    start_layer(0);
+    wait_beats_taken(0);
+    waited = 0;
+    while (!lane_stalled_alone(lane)) begin
+      core_step();
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("bench: lane %0d did not stall alone within 20000 cycles", lane));
+        break;
+      end
+    end
+    core_step(4);
+  endtask
+
+  function automatic void check_walk_status(logic [31:0] status, logic stall, string what);
+    logic [3:0] tag;
+    logic [1:0] shift;
+    tag = beat_mem[layer_first_beat[0]][39:36];
+    shift = shift_of_code(stride_mem[0][2 * tag +: 2]);
+    if ((status & ~32'h4) !== {22'h0, shift, tag, stall, 1'b0, PHASE_WALK}) fail($sformatf("STATUS reads %h %s, expected phase walk, tag %0d, shift %0d and bit 3 at %b", status, what, tag, shift, stall));
+  endfunction
+
+  // The port registers csr_req at one reg_clk edge and raises its request
+  // at the next, and the core samples that through two flip-flops and
+  // captures the read one cycle later. A credit given at the drive point
+  // after the first of those core edges is counted in exactly the cycle of
+  // the capture, and the stalled lane spends it at once.
+  task automatic csr_read_credit_window(int lane, output logic [31:0] data);
+    csr_start(1'b0, REG_STATUS, '0);
+    repeat (2) @(posedge reg_clk);
+    @(posedge core_clk);
+    #(core_period / 4.0);
+    credit_pulse_lane = lane;
+    credit_pulse_cycle = core_cycle;
+    csr_wait_ack(data);
+    csr_finish();
+    credit_pulse_cycle = -1;
+  endtask
+
+  // every credit returned from the cycle after the capture on, while the
+  // acknowledge crosses to the register port
+  task automatic csr_read_then_release(output logic [31:0] data);
+    csr_start(1'b0, REG_STATUS, '0);
+    repeat (2) @(posedge reg_clk);
+    repeat (4) @(posedge core_clk);
+    #(core_period / 4.0);
+    credit_hold_mask = '0;
+    csr_wait_ack(data);
+    csr_finish();
+  endtask
+
+  task automatic wait_credits_home();
+    bit home;
+    home = 1'b0;
+    while (!home) begin
+      home = 1'b1;
+      for (int lane = 0; lane < LANE_COUNT; lane++) begin
+        if (held[lane] != 0) home = 1'b0;
+      end
+      core_step();
+    end
+    core_step(4);
+  endtask
+
+  task automatic run_credit_stall();
+    logic [31:0] data;
+    logic [31:0] value;
+    int halfway;
+
+    load_case("displace");
+    wait_ready("before the credit stall");
+    csr_read(REG_STATUS, data);
+    if (data[3] !== 1'b0) fail($sformatf("STATUS reads %h with every credit home, expected bit 3 at 0", data));
+
+    // each lane alone out of credits, then a read captured in the only
+    // cycle in which it holds one, then a read whose credits return while
+    // its acknowledge crosses
+    for (int lane = 0; lane < LANE_COUNT; lane++) begin
+      stall_lane(lane);
+      csr_read(REG_STATUS, data);
+      check_walk_status(data, 1'b1, $sformatf("with lane %0d alone out of credits", lane));
+      csr_write(REG_STATUS, 32'hffff_ffff);
+      csr_read_credit_window(lane, data);
+      check_walk_status(data, 1'b0, $sformatf("captured in the only cycle in which lane %0d held a credit", lane));
+      csr_read_then_release(data);
+      check_walk_status(data, 1'b1, $sformatf("captured before lane %0d got its credits back", lane));
+      wait_layers_done(1);
+      wait_credits_home();
+      csr_read(REG_STATUS, data);
+      if (data[3] !== 1'b0) fail($sformatf("STATUS reads %h after lane %0d got every credit back, expected bit 3 at 0", data, lane));
+      wait_ready("after the layer");
+    end
+    $display("credit stall: every lane stalled alone, and read around its single credit");
+
+    // a read in the first reg_clk cycle after a core reset that met a stall
+    stall_lane(0);
+    core_reset_assert();
+    new_case();
+    core_step(37);
+    core_rst_n = 1'b1;
+    credit_hold_mask = '0;
+    csr_read(REG_STATUS, data);
+    if (data !== 32'h0) fail($sformatf("STATUS reads %h in the first access after a core reset that met a credit stall, expected 0", data));
+
+    // a read that a core reset meets before the core acts
+    wait_ready("after a core reset");
+    stall_lane(0);
+    core_reset_assert();
+    new_case();
+    reg_step(3);
+    csr_start(1'b0, REG_STATUS, '0);
+    for (int step = 0; step < 10; step++) begin
+      reg_step();
+      if (csr_ack !== 1'b0) fail("csr_ack rose for a read of STATUS while the core was in reset");
+    end
+    core_reset_release();
+    credit_hold_mask = '0;
+    csr_wait_ack(data);
+    csr_finish();
+    if (data !== 32'h0) fail($sformatf("a read of STATUS that met a core reset before the core acted returned %h, not the value after the reset", data));
+
+    // a read that a core reset meets after the core acted, halfway to csr_ack
+    wait_ready("after a core reset");
+    stall_lane(0);
+    halfway = csr_latency / 2 > 1 ? csr_latency / 2 : 1;
+    csr_start(1'b0, REG_STATUS, '0);
+    reg_step(halfway);
+    core_reset_assert();
+    new_case();
+    reg_step(13);
+    core_reset_release();
+    credit_hold_mask = '0;
+    csr_wait_ack(data);
+    csr_finish();
+    if (data !== 32'h0) fail($sformatf("a read of STATUS that met a core reset after the core acted returned %h, not the value after the reset", data));
+
+    // a core reset while csr_ack is high keeps the word captured with the stall
+    wait_ready("after a core reset");
+    stall_lane(0);
+    csr_start(1'b0, REG_STATUS, '0);
+    csr_wait_ack(value);
+    check_walk_status(value, 1'b1, "with lane 0 out of credits before a core reset");
+    core_reset_assert();
+    new_case();
+    reg_step(10);
+    if (csr_ack !== 1'b1 || csr_rdata !== value) fail("csr_ack or csr_rdata of a STATUS read changed during a core reset while csr_req was high");
+    csr_req = 1'b0;
+    reg_step(5);
+    core_reset_release();
+    credit_hold_mask = '0;
+    csr_finish();
+    csr_expect(REG_STATUS, 32'h0, "STATUS after a core reset that met a credit stall");
   endtask
 
   function automatic int name_seed(string name);
diff -ruN a/tb/kmb_tb_pkg.sv b/tb/kmb_tb_pkg.sv
--- a/tb/kmb_tb_pkg.sv
+++ b/tb/kmb_tb_pkg.sv
@@ -59,7 +59,7 @@
   localparam logic [7:0] REG_BEATS = 8'h08;
   localparam logic [7:0] REG_LAYER_VOXELS = 8'h15;
 
-  localparam logic [31:0] ID_VALUE = 32'h4b4d4201;
+  localparam logic [31:0] ID_VALUE = 32'h4b4d4202;
 
   localparam logic [1:0] PHASE_INSERT = 2'd0;
   localparam logic [1:0] PHASE_WALK = 2'd2;
