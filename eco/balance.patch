diff --git a/design.json b/design.json
index 6ef4c81..8a81b6d 100644
--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/rat_free_list.sv",
     "rtl/rat_history_log.sv",
     "rtl/rat_map_table.sv",
+    "rtl/rat_quota_balance.sv",
     "rtl/rat_rename.sv",
     "rtl/rat_reset_sync.sv",
     "rtl/rat_snapshot.sv",
@@ -53,7 +54,7 @@
       "+test=workload",
       "+test=mixed +seed=2",
       "+test=bypass +seed=3",
-      "+test=stalls +seed=4",
+      "+test=balance +seed=4",
       "+test=flush_latency",
       "+test=flushes +seed=5",
       "+test=quota +seed=6",
diff --git a/rtl/olkhon_rat.sv b/rtl/olkhon_rat.sv
index 11f6527..46dd8ce 100644
--- a/rtl/olkhon_rat.sv
+++ b/rtl/olkhon_rat.sv
@@ -100,6 +100,10 @@ module olkhon_rat #(
     logic [63:0]   return_tag;
 
     logic [17:0]   quota;
+    logic          balance_enable;
+    logic          quota_update;
+    logic [19:0]   effective;
+    logic [9:0]    quota_total;
     logic [17:0]   occupancy;
     logic [8:0]    free_count;
     logic          sensor_enable;
@@ -234,12 +238,35 @@ module olkhon_rat #(
         .return_retire      (return_retire),
         .return_valid       (return_valid),
         .return_tag         (return_tag),
-        .quota              (quota),
+        .effective          (effective),
+        .quota_total        (quota_total),
         .occupancy          (occupancy),
         .free_count         (free_count),
         .rob_quota_stall    (rob_quota_stall)
     );
 
+    // Effective quotas
+    rat_quota_balance #(
+        .NUM_PREGS (NUM_PREGS)
+    ) u_quota_balance (
+        .clock          (core_clk),
+        .reset          (core_reset),
+        .quota          (quota),
+        .balance_enable (balance_enable),
+        .quota_update   (quota_update),
+        .occupancy      (occupancy),
+        .reserve_valid  (reserve_valid),
+        .reserve_tid    (reserve_tid),
+        .alloc_valid    (alloc_valid),
+        .alloc_tid      (alloc_tid),
+        .ready_state    (ready_state),
+        .quota_stall    (rob_quota_stall),
+        .flush_valid    (flush_valid),
+        .flush_tid      (flush_tid),
+        .effective      (effective),
+        .quota_total    (quota_total)
+    );
+
     // History log
     rat_history_log u_history_log (
         .clock              (core_clk),
@@ -305,26 +332,29 @@ module olkhon_rat #(
     rat_apb_regs #(
         .NUM_PREGS (NUM_PREGS)
     ) u_apb_regs (
-        .apb_clock     (apb_pclk),
-        .apb_reset     (apb_reset),
-        .core_clock    (core_clk),
-        .core_reset    (core_reset),
-        .test_enable   (scan_en),
-        .apb_psel      (apb_psel),
-        .apb_penable   (apb_penable),
-        .apb_pwrite    (apb_pwrite),
-        .apb_paddr     (apb_paddr),
-        .apb_pwdata    (apb_pwdata),
-        .apb_prdata    (apb_prdata),
-        .apb_pready    (apb_pready),
-        .apb_pslverr   (apb_pslverr),
-        .sensor_enable (sensor_enable),
-        .sensor_code   (sensor_code),
-        .sensor_alarm  (sensor_alarm),
-        .therm_alarm   (therm_alarm),
-        .quota         (quota),
-        .occupancy     (occupancy),
-        .free_count    (free_count)
+        .apb_clock      (apb_pclk),
+        .apb_reset      (apb_reset),
+        .core_clock     (core_clk),
+        .core_reset     (core_reset),
+        .test_enable    (scan_en),
+        .apb_psel       (apb_psel),
+        .apb_penable    (apb_penable),
+        .apb_pwrite     (apb_pwrite),
+        .apb_paddr      (apb_paddr),
+        .apb_pwdata     (apb_pwdata),
+        .apb_prdata     (apb_prdata),
+        .apb_pready     (apb_pready),
+        .apb_pslverr    (apb_pslverr),
+        .sensor_enable  (sensor_enable),
+        .sensor_code    (sensor_code),
+        .sensor_alarm   (sensor_alarm),
+        .therm_alarm    (therm_alarm),
+        .quota          (quota),
+        .balance_enable (balance_enable),
+        .quota_update   (quota_update),
+        .occupancy      (occupancy),
+        .free_count     (free_count),
+        .effective      (effective)
     );
 
     // Thermal sensor black box
diff --git a/rtl/rat_apb_regs.sv b/rtl/rat_apb_regs.sv
index b87bfa5..efbb8d6 100644
--- a/rtl/rat_apb_regs.sv
+++ b/rtl/rat_apb_regs.sv
@@ -1,8 +1,9 @@
-// APB register slave and its crossings into the core clock. The quota pair goes to the core, and the
-// occupancy and free counters come back, through two four-phase handshakes that run without pause. A
-// sending side loads its data register only while its request and the synchronized acknowledge are both
-// low, then raises the request. The receiving side captures the whole word while the synchronized request
-// is high and its own acknowledge is still low, then raises the acknowledge.
+// APB register slave and its crossings into the core clock. The quota pair and the rebalancing enable go
+// to the core, and the occupancy, free and effective quota counters come back, through two four-phase
+// handshakes that run without pause. A sending side loads its data register only while its request and
+// the synchronized acknowledge are both low, then raises the request. The receiving side captures the
+// whole word while the synchronized request is high and its own acknowledge is still low, then raises
+// the acknowledge.
 module rat_apb_regs #(
     parameter int NUM_PREGS = 256
 ) (
@@ -30,13 +31,17 @@ module rat_apb_regs #(
     output logic              therm_alarm,
 
     output logic [2*9-1:0]    quota,
+    output logic              balance_enable,
+    output logic              quota_update,
     input  logic [2*9-1:0]    occupancy,
-    input  logic [8:0]        free_count
+    input  logic [8:0]        free_count,
+    input  logic [2*10-1:0]   effective
 );
 
     localparam logic [8:0] CONFIG_VALUE = 9'(NUM_PREGS);
     localparam logic [8:0] QUOTA_RESET = 9'((NUM_PREGS - 132) / 2);
     localparam logic [8:0] FREE_COUNT_RESET = 9'(NUM_PREGS - 128);
+    localparam logic [9:0] EFFECTIVE_RESET = 10'((NUM_PREGS - 132) / 2);
 
     localparam logic [9:0] CONFIG_INDEX = 10'd0;
     localparam logic [9:0] QUOTA0_INDEX = 10'd1;
@@ -47,12 +52,16 @@ module rat_apb_regs #(
     localparam logic [9:0] SENSOR_INDEX = 10'd6;
     localparam logic [9:0] SENSOR_CTRL_INDEX = 10'd7;
     localparam logic [9:0] STATUS_INDEX = 10'd8;
+    localparam logic [9:0] BALANCE_INDEX = 10'd9;
+    localparam logic [9:0] EFFECTIVE0_INDEX = 10'd10;
+    localparam logic [9:0] EFFECTIVE1_INDEX = 10'd11;
 
     // APB domain registers
     logic        ready_register;
     logic [8:0]  quota0_register;
     logic [8:0]  quota1_register;
     logic        sensor_enable_register;
+    logic        balance_register;
     logic [9:0]  sensor_code_sample;
     logic        sensor_alarm_sample;
     logic [31:0] read_data_register;
@@ -61,16 +70,18 @@ module rat_apb_regs #(
     // Crossing registers
     logic        quota_request;
     logic        quota_request_synced;
-    logic [17:0] quota_data;
+    logic [18:0] quota_data;
     logic        quota_acknowledge;
     logic        quota_acknowledge_synced;
-    logic [17:0] quota_copy;
+    logic [18:0] quota_copy;
+    logic        quota_changed;
+    logic        quota_captured;
     logic        counter_request;
     logic        counter_request_synced;
-    logic [26:0] counter_data;
+    logic [46:0] counter_data;
     logic        counter_acknowledge;
     logic        counter_acknowledge_synced;
-    logic [26:0] counter_copy;
+    logic [46:0] counter_copy;
     logic        core_reset_synced;
 
     // Address decode
@@ -78,6 +89,7 @@ module rat_apb_regs #(
     logic        select_quota0;
     logic        select_quota1;
     logic        select_sensor_ctrl;
+    logic        select_balance;
     logic        mapped;
     logic        writable;
     logic        transfer_error;
@@ -87,18 +99,23 @@ module rat_apb_regs #(
     assign select_quota0 = register_index == QUOTA0_INDEX;
     assign select_quota1 = register_index == QUOTA1_INDEX;
     assign select_sensor_ctrl = register_index == SENSOR_CTRL_INDEX;
-    assign mapped = register_index <= STATUS_INDEX;
-    assign writable = select_quota0 | select_quota1 | select_sensor_ctrl;
+    assign select_balance = register_index == BALANCE_INDEX;
+    assign mapped = register_index <= EFFECTIVE1_INDEX;
+    assign writable = select_quota0 | select_quota1 | select_sensor_ctrl | select_balance;
     assign transfer_error = ~mapped | (apb_pwrite & ~writable);
 
     // Read multiplexer
     logic [8:0] occupancy0_copy;
     logic [8:0] occupancy1_copy;
     logic [8:0] free_count_copy;
+    logic [9:0] effective0_copy;
+    logic [9:0] effective1_copy;
 
     assign occupancy0_copy = counter_copy[8:0];
     assign occupancy1_copy = counter_copy[17:9];
     assign free_count_copy = counter_copy[26:18];
+    assign effective0_copy = counter_copy[36:27];
+    assign effective1_copy = counter_copy[46:37];
 
     always_comb begin
         read_data = '0;
@@ -115,6 +132,9 @@ module rat_apb_regs #(
             end
             SENSOR_CTRL_INDEX: read_data[0] = sensor_enable_register;
             STATUS_INDEX:      read_data[0] = ~core_reset_synced;
+            BALANCE_INDEX:     read_data[0] = balance_register;
+            EFFECTIVE0_INDEX:  read_data[9:0] = effective0_copy;
+            EFFECTIVE1_INDEX:  read_data[9:0] = effective1_copy;
             default:           read_data = '0;
         endcase
     end
@@ -127,12 +147,14 @@ module rat_apb_regs #(
     logic quota0_write;
     logic quota1_write;
     logic sensor_ctrl_write;
+    logic balance_write;
 
     assign response_load = apb_psel & ~(apb_penable & ready_register);
     assign write_access = apb_psel & apb_penable & apb_pwrite & ready_register;
     assign quota0_write = write_access & select_quota0;
     assign quota1_write = write_access & select_quota1;
     assign sensor_ctrl_write = write_access & select_sensor_ctrl;
+    assign balance_write = write_access & select_balance;
 
     always_ff @(posedge apb_clock) begin
         if (apb_reset) begin
@@ -213,6 +235,15 @@ module rat_apb_regs #(
 
     assign sensor_enable = sensor_enable_register;
 
+    // Rebalancing enable
+    always_ff @(posedge apb_clock) begin
+        if (apb_reset) begin
+            balance_register <= 1'b1;
+        end else if (balance_write) begin
+            balance_register <= apb_pwdata[0];
+        end
+    end
+
     rat_clock_gate u_sensor_sample_gate (
         .clock       (apb_clock),
         .enable      (sensor_enable_register | apb_reset),
@@ -274,7 +305,7 @@ module rat_apb_regs #(
     );
 
     always_ff @(posedge quota_data_clock) begin
-        quota_data <= {quota1_register, quota0_register};
+        quota_data <= {balance_register, quota1_register, quota0_register};
     end
 
     // Quota handshake, core side
@@ -306,13 +337,27 @@ module rat_apb_regs #(
 
     always_ff @(posedge quota_copy_clock) begin
         if (core_reset) begin
-            quota_copy <= {QUOTA_RESET, QUOTA_RESET};
+            quota_copy <= {1'b1, QUOTA_RESET, QUOTA_RESET};
+            quota_changed <= 1'b0;
         end else begin
             quota_copy <= quota_data;
+            quota_changed <= quota_data != quota_copy;
+        end
+    end
+
+    assign quota = quota_copy[17:0];
+    assign balance_enable = quota_copy[18];
+
+    // Changed word, for one cycle after its capture
+    always_ff @(posedge core_clock) begin
+        if (core_reset) begin
+            quota_captured <= 1'b0;
+        end else begin
+            quota_captured <= quota_capture;
         end
     end
 
-    assign quota = quota_copy;
+    assign quota_update = quota_changed & quota_captured;
 
     // Counter handshake, core side
     // The request falls with the core reset, but the APB side may still capture counter_data up to
@@ -345,7 +390,7 @@ module rat_apb_regs #(
     );
 
     always_ff @(posedge counter_data_clock) begin
-        counter_data <= {free_count, occupancy};
+        counter_data <= {effective, free_count, occupancy};
     end
 
     // Counter handshake, APB side
@@ -377,7 +422,7 @@ module rat_apb_regs #(
 
     always_ff @(posedge counter_copy_clock) begin
         if (apb_reset) begin
-            counter_copy <= {FREE_COUNT_RESET, 9'd0, 9'd0};
+            counter_copy <= {EFFECTIVE_RESET, EFFECTIVE_RESET, FREE_COUNT_RESET, 9'd0, 9'd0};
         end else begin
             counter_copy <= counter_data;
         end
diff --git a/rtl/rat_free_list.sv b/rtl/rat_free_list.sv
index c1c742e..7b18c2f 100644
--- a/rtl/rat_free_list.sv
+++ b/rtl/rat_free_list.sv
@@ -27,7 +27,8 @@ module rat_free_list #(
     input  logic [1:0]    return_retire,
     input  logic [7:0]    return_valid,
     input  logic [63:0]   return_tag,
-    input  logic [17:0]   quota,
+    input  logic [19:0]   effective,
+    input  logic [9:0]    quota_total,
     output logic [17:0]   occupancy,
     output logic [8:0]    free_count,
     output logic [1:0]    rob_quota_stall
@@ -94,6 +95,9 @@ module rat_free_list #(
     logic signed [6:0] buffer_pops;
     logic buffer_ok;
     logic [1:0] quota_ok;
+    logic signed [11:0] pair_margin;
+    logic signed [11:0] pair_added;
+    logic pair_ok;
 
     logic unused_inputs;
 
@@ -369,26 +373,33 @@ module rat_free_list #(
     assign buffer_pops = 7'(pop_count);
     assign buffer_ok = buffer_margin >= buffer_pops;
 
-    // The quota check is arranged so that the late R2 destination count passes only a comparator. In the
-    // cycle after a flush edge the thread is judged on its occupancy before the restore, which can only
-    // be higher, so the flushed snapshot's count stays off this path.
+    // Both quota checks are arranged so that the late R2 destination count passes only a comparator. In
+    // the cycle after a flush edge the thread is judged on its occupancy before the restore, which can
+    // only be higher, so the flushed snapshot's count stays off this path.
     for (genvar t = 0; t < 2; t++) begin : admission
         logic signed [11:0] margin;
         logic signed [11:0] added;
 
-        assign margin = 12'(quota[9*t +: 9]) - 12'(occupancy_now[t]) + 12'(retire_sub[t]) - 12'(reserve_thread[t])
-                      - (ready_state[t] ? 12'sd8 : 12'sd4);
+        assign margin = 12'(effective[10*t +: 10]) - 12'(occupancy_now[t]) + 12'(retire_sub[t])
+                      - 12'(reserve_thread[t]) - (ready_state[t] ? 12'sd8 : 12'sd4);
         assign added = 12'(alloc_add[t]);
         assign quota_ok[t] = margin >= added;
-        assign room[t] = buffer_ok & quota_ok[t];
+        assign room[t] = buffer_ok & quota_ok[t] & pair_ok;
     end
 
+    // Pair check: lending never adds headroom, so both threads together stay within the quota sum.
+    assign pair_margin = 12'(quota_total) - 12'(occupancy_now[0]) - 12'(occupancy_now[1])
+                       + 12'(retire_sub[0]) + 12'(retire_sub[1]) - 12'(reserve_total)
+                       - ((|ready_state) ? 12'sd8 : 12'sd4);
+    assign pair_added = 12'(pop_count);
+    assign pair_ok = pair_margin >= pair_added;
+
     always_ff @(posedge clock) begin
         if (reset) begin
             rob_quota_stall <= '0;
         end
         else begin
-            rob_quota_stall <= ~quota_ok;
+            rob_quota_stall <= ~quota_ok | {2{~pair_ok}};
         end
     end
 
diff --git a/rtl/rat_quota_balance.sv b/rtl/rat_quota_balance.sv
new file mode 100644
index 0000000..75b3d61
--- /dev/null
+++ b/rtl/rat_quota_balance.sv
@@ -0,0 +1,140 @@
+// Quota rebalancing. The unit holds the effective quota pair that admission compares against, and a lend
+// of tags moved from one thread's base quota to the other's. A thread refused by its quota borrows the
+// other thread's spare (its effective quota less its occupancy, four tags per group in flight and a
+// reserve), and the lend shrinks as soon as the lender's spare turns negative. A changed quota word, a
+// cleared enable and the core reset return the lend to zero.
+module rat_quota_balance #(
+    parameter int NUM_PREGS = 256
+) (
+    input  logic          clock,
+    input  logic          reset,
+    input  logic [17:0]   quota,
+    input  logic          balance_enable,
+    input  logic          quota_update,
+    input  logic [17:0]   occupancy,
+    input  logic          reserve_valid,
+    input  logic          reserve_tid,
+    input  logic          alloc_valid,
+    input  logic          alloc_tid,
+    input  logic [1:0]    ready_state,
+    input  logic [1:0]    quota_stall,
+    input  logic          flush_valid,
+    input  logic          flush_tid,
+    output logic [19:0]   effective,
+    output logic [9:0]    quota_total
+);
+
+    localparam int R = 8;
+
+    localparam logic [9:0] QUOTA_RESET = 10'((NUM_PREGS - 132) / 2);
+
+    // These flops run ungated, because a clock gate would need its own branch of the released clock
+    // tree in the ECO.
+    logic [8:0] lend;
+    logic       borrower;
+    logic       flush_hold;
+    logic [8:0] lend_previous;
+
+    logic       lend_active;
+    logic       candidate;
+    logic       lender;
+    logic [1:0] may_borrow;
+    logic [8:0] quota_lender;
+    logic [9:0] effective_lender;
+    logic [8:0] occupancy_lender;
+    logic [1:0] groups_lender;
+    logic [9:0] need;
+    logic       spare_positive;
+    logic       spare_negative;
+    logic       need_within_quota;
+    logic       flush_of_borrower;
+    logic       hold;
+    logic       restore;
+    logic [8:0] quota_borrower;
+    logic [8:0] quota_other;
+    logic [9:0] borrower_effective_restore;
+    logic [9:0] other_effective_restore;
+    logic       growth;
+    logic       reclaim;
+    logic       clear;
+    logic [9:0] lender_effective_next;
+    logic [9:0] borrower_effective_next;
+    logic [8:0] lend_next;
+
+    // Threads of a growth or reclaim
+    assign lend_active = |lend;
+    assign candidate = lend_active ? borrower : quota_stall[1];
+    assign lender = ~candidate;
+
+    assign quota_lender = lender ? quota[17:9] : quota[8:0];
+    assign effective_lender = lender ? effective[19:10] : effective[9:0];
+    assign occupancy_lender = lender ? occupancy[17:9] : occupancy[8:0];
+
+    // Lender's occupancy, reservation and reserve
+    assign groups_lender = 2'(reserve_valid & (reserve_tid == lender))
+                         + 2'(alloc_valid & (alloc_tid == lender))
+                         + 2'(ready_state[lender]);
+    assign need = 10'(occupancy_lender) + 10'({groups_lender, 2'b00}) + 10'(R);
+
+    // Sign of the lender's spare
+    assign spare_positive = effective_lender > need;
+    assign spare_negative = effective_lender < need;
+    assign need_within_quota = need <= 10'(quota_lender);
+
+    // Only a base quota of 4 or more borrows
+    assign may_borrow[0] = |quota[8:2];
+    assign may_borrow[1] = |quota[17:11];
+
+    // The borrower's flush holds the lend for that cycle and the next one. A reclaim that landed on the
+    // flush edge itself is undone, so the correct-path group is judged on the E from before the edge.
+    assign flush_of_borrower = flush_valid & (flush_tid == borrower) & (lend_active | (|lend_previous));
+    assign hold = flush_of_borrower | flush_hold;
+    assign restore = flush_of_borrower & (lend_previous > lend);
+
+    assign quota_borrower = borrower ? quota[17:9] : quota[8:0];
+    assign quota_other = borrower ? quota[8:0] : quota[17:9];
+    assign borrower_effective_restore = 10'(quota_borrower) + 10'(lend_previous);
+    assign other_effective_restore = 10'(quota_other) - 10'(lend_previous);
+
+    assign growth = ~hold & quota_stall[candidate] & ~quota_stall[lender] & may_borrow[candidate] & spare_positive;
+    assign reclaim = ~hold & lend_active & spare_negative;
+    assign clear = quota_update | ~balance_enable;
+
+    // New pair: the lender keeps exactly its need, or its base quota once the whole lend is back
+    assign lender_effective_next = need_within_quota ? need : 10'(quota_lender);
+    assign borrower_effective_next = quota_total - lender_effective_next;
+    assign lend_next = quota_lender - lender_effective_next[8:0];
+
+    always_ff @(posedge clock) begin
+        if (reset) begin
+            lend <= '0;
+            borrower <= 1'b0;
+            effective <= {QUOTA_RESET, QUOTA_RESET};
+        end else if (clear) begin
+            lend <= '0;
+            effective <= {1'b0, quota[17:9], 1'b0, quota[8:0]};
+        end else if (restore) begin
+            lend <= lend_previous;
+            effective <= borrower ? {borrower_effective_restore, other_effective_restore}
+                                  : {other_effective_restore, borrower_effective_restore};
+        end else if (growth | reclaim) begin
+            lend <= lend_next;
+            borrower <= candidate;
+            effective <= lender ? {lender_effective_next, borrower_effective_next}
+                                : {borrower_effective_next, lender_effective_next};
+        end
+    end
+
+    always_ff @(posedge clock) begin
+        if (reset) begin
+            quota_total <= QUOTA_RESET + QUOTA_RESET;
+            flush_hold <= 1'b0;
+            lend_previous <= '0;
+        end else begin
+            quota_total <= 10'(quota[17:9]) + 10'(quota[8:0]);
+            flush_hold <= flush_of_borrower & ~clear;
+            lend_previous <= clear ? '0 : lend;
+        end
+    end
+
+endmodule
