diff -ruN a/constraints/ulithi_svd_apb.sdc b/constraints/ulithi_svd_apb.sdc
--- a/constraints/ulithi_svd_apb.sdc
+++ b/constraints/ulithi_svd_apb.sdc
@@ -8,7 +8,7 @@
 set_input_delay {*}$apb_outside -max 5500 $apb_inputs
 set_input_delay {*}$apb_outside -min 0    $apb_inputs
 
-# APB responses and BIST status
-set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr bist_done bist_fail}]
+# APB responses, BIST status and the interrupt
+set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr bist_done bist_fail apb_irq}]
 set_output_delay {*}$apb_outside -max 5500 $apb_outputs
 set_output_delay {*}$apb_outside -min 0    $apb_outputs
diff -ruN a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -30,7 +30,10 @@
     input  wire        access_done,
     input  wire [31:0] access_rdata,
     input  wire        access_err,
-    input  wire        core_in_reset
+    input  wire        core_in_reset,
+
+    input  wire [4:0]  irq_toggle_sync,
+    output wire        apb_irq
 );
 
     // ------------------------------------------------------------------------
@@ -53,6 +56,9 @@
     localparam [15:0] SWEEP_LIMIT_RESET = 16'd1024;
     localparam [31:0] TOL_RESET         = 32'h3500_0000;
 
+    // Interrupt registers at 0x040 and 0x044, bits as in STATUS
+    localparam [31:0] IRQ_MASK          = 32'h0000_00BC;
+
     localparam [1:0]  STATE_IDLE = 2'd0;
     localparam [1:0]  STATE_CORE = 2'd1;
     localparam [1:0]  STATE_RESP = 2'd2;
@@ -71,18 +77,28 @@
     assign is_ctrl = (word == WORD_CTRL);
     assign is_core = is_ctrl | word[3];
 
+    // The interrupt registers lie outside the 1.0 map. A transfer to 0x044
+    // also meets is_core, which still loads the held core select below.
+    wire is_irq;
+    wire core_target;
+
+    assign is_irq      = (apb_paddr[11:7] == 5'd0) & apb_paddr[6] & (apb_paddr[5:3] == 3'd0) & (apb_paddr[1:0] == 2'd0);
+    assign core_target = is_core & ~is_irq;
+
     // Write range checks
     wire m_ok;
     wire n_ok;
     wire sweep_ok;
     wire inject_ok;
     wire ctrl_ok;
+    wire irq_ok;
 
     assign m_ok      = (apb_pwdata[31:8] == 24'd0) & (apb_pwdata[7:0] != 8'd0) & (apb_pwdata[7:0] <= M_RESET);
     assign n_ok      = (apb_pwdata[31:7] == 25'd0) & (apb_pwdata[6:0] != 7'd0) & (apb_pwdata[6:0] <= N_RESET);
     assign sweep_ok  = (apb_pwdata[31:16] == 16'd0);
     assign inject_ok = (apb_pwdata[31:15] == 17'd0);
     assign ctrl_ok   = (apb_pwdata[31:3] == 29'd0) & ((apb_pwdata[2:0] & (apb_pwdata[2:0] - 3'd1)) == 3'd0);
+    assign irq_ok    = (apb_pwdata & ~IRQ_MASK) == 32'd0;
 
     reg write_ok;
 
@@ -116,10 +132,11 @@
     // A transfer starts on PSEL in the idle state, so one that was held
     // through an APB reset still completes
     assign begin_transfer = (state == STATE_IDLE) & apb_psel;
-    assign reject         = ~mapped | (apb_pwrite & ~write_ok);
-    assign local_write    = begin_transfer & ~reject & ~is_core & apb_pwrite;
+    assign reject         = is_irq ? (apb_pwrite & ~irq_ok) : (~mapped | (apb_pwrite & ~write_ok));
+    assign local_write    = begin_transfer & ~reject & ~core_target & apb_pwrite;
 
-    reg [31:0] local_rdata;
+    reg  [31:0] local_rdata;
+    wire [31:0] irq_rdata;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -133,19 +150,19 @@
             case (state)
                 STATE_IDLE: begin
                     if (apb_psel) begin
-                        if (reject | (is_core & core_in_reset)) begin
+                        if (reject | (core_target & core_in_reset)) begin
                             state     <= STATE_RESP;
                             pready_q  <= 1'b1;
                             pslverr_q <= 1'b1;
                             prdata_q  <= 32'd0;
-                        end else if (is_core) begin
+                        end else if (core_target) begin
                             state   <= STATE_CORE;
                             start_q <= 1'b1;
                         end else begin
                             state     <= STATE_RESP;
                             pready_q  <= 1'b1;
                             pslverr_q <= 1'b0;
-                            prdata_q  <= local_rdata;
+                            prdata_q  <= is_irq ? irq_rdata : local_rdata;
                         end
                     end
                 end
@@ -261,4 +278,66 @@
     assign set_inject0     = inject0_q;
     assign set_inject1     = inject1_q;
 
+    // ------------------------------------------------------------------------
+    // Interrupt
+    // ------------------------------------------------------------------------
+
+    // Sources in the order of their STATUS bits: DONE, LIMIT, UNCORR,
+    // FRAME_ERR and BIST_DONE
+    reg  [4:0] irq_seen_q;
+    reg  [1:0] irq_settle_q;
+    reg  [4:0] irq_enable_q;
+    reg  [4:0] irq_pending_q;
+    reg        irq_q;
+
+    wire [4:0] irq_arrival;
+    wire [4:0] irq_write_bits;
+    wire       irq_enable_write;
+    wire       irq_pending_write;
+
+    // The toggles' last values follow them in reset too, so that a toggle
+    // cleared by an APB reset is taken without an event
+    always @(posedge clk) begin
+        irq_seen_q <= irq_toggle_sync;
+    end
+
+    // An APB reset clears the toggles in the core a few cycles after the APB
+    // logic, and a short reset can be over before that change arrives.
+    // Arrivals are discarded until three cycles after the reset.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            irq_settle_q <= 2'd3;
+        end else if (irq_settle_q != 2'd0) begin
+            irq_settle_q <= irq_settle_q - 2'd1;
+        end
+    end
+
+    assign irq_arrival       = (irq_toggle_sync ^ irq_seen_q) & {5{irq_settle_q == 2'd0}};
+    assign irq_write_bits    = {apb_pwdata[7], apb_pwdata[5:2]};
+    assign irq_enable_write  = local_write & is_irq & ~apb_paddr[2];
+    assign irq_pending_write = local_write & is_irq & apb_paddr[2];
+
+    // An arrival in the cycle of a clear keeps its bit set
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            irq_enable_q  <= 5'd0;
+            irq_pending_q <= 5'd0;
+            irq_q         <= 1'b0;
+        end else begin
+            if (irq_enable_write) begin
+                irq_enable_q <= irq_write_bits;
+            end
+            if (irq_pending_write) begin
+                irq_pending_q <= (irq_pending_q & ~irq_write_bits) | irq_arrival;
+            end else begin
+                irq_pending_q <= irq_pending_q | irq_arrival;
+            end
+            irq_q <= |(irq_pending_q & irq_enable_q);
+        end
+    end
+
+    assign irq_rdata = apb_paddr[2] ? {24'd0, irq_pending_q[4], 1'b0, irq_pending_q[3:0], 2'd0}
+                                    : {24'd0, irq_enable_q[4], 1'b0, irq_enable_q[3:0], 2'd0};
+    assign apb_irq   = irq_q;
+
 endmodule
diff -ruN a/rtl/cfg_cdc.v b/rtl/cfg_cdc.v
--- a/rtl/cfg_cdc.v
+++ b/rtl/cfg_cdc.v
@@ -23,6 +23,7 @@
     output wire        core_in_reset,
     output wire        bist_done_pin,
     output wire        bist_fail_pin,
+    output wire [4:0]  irq_toggle_sync,
 
     // Core domain
     input  wire        core_clk,
@@ -42,7 +43,8 @@
     input  wire [31:0] resp_rdata,
     input  wire        resp_err,
     input  wire        bist_done,
-    input  wire        bist_fail
+    input  wire        bist_fail,
+    input  wire [4:0]  irq_toggle
 );
 
     // ------------------------------------------------------------------------
@@ -87,6 +89,36 @@
         .q   (done_sync)
     );
 
+    sync_2ff u_irq_done_sync (
+        .clk (apb_clk),
+        .d   (irq_toggle[0]),
+        .q   (irq_toggle_sync[0])
+    );
+
+    sync_2ff u_irq_limit_sync (
+        .clk (apb_clk),
+        .d   (irq_toggle[1]),
+        .q   (irq_toggle_sync[1])
+    );
+
+    sync_2ff u_irq_uncorr_sync (
+        .clk (apb_clk),
+        .d   (irq_toggle[2]),
+        .q   (irq_toggle_sync[2])
+    );
+
+    sync_2ff u_irq_frame_sync (
+        .clk (apb_clk),
+        .d   (irq_toggle[3]),
+        .q   (irq_toggle_sync[3])
+    );
+
+    sync_2ff u_irq_bist_sync (
+        .clk (apb_clk),
+        .d   (irq_toggle[4]),
+        .q   (irq_toggle_sync[4])
+    );
+
     assign core_in_reset = ~core_live_sync;
     assign apb_live      = apb_live_sync;
 
diff -ruN a/rtl/core_regs.v b/rtl/core_regs.v
--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -53,7 +53,10 @@
     input  wire        bist_timeout,
     input  wire [48:0] bist_result,
     output wire        bist_start,
-    output wire        ecc_poll
+    output wire        ecc_poll,
+
+    // Interrupt events
+    output wire [4:0]  irq_toggle
 );
 
     localparam [2:0] SEL_STATUS   = 3'd0;
@@ -243,6 +246,40 @@
     assign busy = busy_q;
 
     // ------------------------------------------------------------------------
+    // Interrupt events
+    // ------------------------------------------------------------------------
+
+    // Sources in the order of their STATUS bits: DONE, LIMIT, UNCORR,
+    // FRAME_ERR and BIST_DONE
+    wire [4:0] irq_source;
+    wire [4:0] irq_event;
+    reg  [4:0] irq_source_q;
+    reg  [4:0] irq_toggle_q;
+
+    assign irq_source = {bist_done, frame_err_q, uncorr_q, limit_q, done_q};
+    assign irq_event  = irq_source & ~irq_source_q;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            irq_source_q <= 5'd0;
+        end else begin
+            irq_source_q <= irq_source;
+        end
+    end
+
+    // Only the APB reset clears the toggles. A core reset that flipped one
+    // would look like an event on the APB side.
+    always @(posedge clk) begin
+        if (!apb_live) begin
+            irq_toggle_q <= 5'd0;
+        end else begin
+            irq_toggle_q <= irq_toggle_q ^ irq_event;
+        end
+    end
+
+    assign irq_toggle = irq_toggle_q;
+
+    // ------------------------------------------------------------------------
     // Read data
     // ------------------------------------------------------------------------
 
diff -ruN a/rtl/ulithi_svd.v b/rtl/ulithi_svd.v
--- a/rtl/ulithi_svd.v
+++ b/rtl/ulithi_svd.v
@@ -37,7 +37,8 @@
     input  wire                    test_mode,
     input  wire                    bist_mode,
     output wire                    bist_done,
-    output wire                    bist_fail
+    output wire                    bist_fail,
+    output wire                    apb_irq
 );
 
     localparam TOP_SCAN_BASE = `NUM_SLICES * `SLICE_SCAN_CHAINS;
@@ -110,6 +111,8 @@
     wire [31:0] set_tol;
     wire [14:0] set_inject0;
     wire [14:0] set_inject1;
+    wire [4:0]  irq_toggle;
+    wire [4:0]  irq_toggle_sync;
 
     apb_regs u_apb_regs (
         .clk             (apb_root),
@@ -135,7 +138,9 @@
         .access_done     (access_done),
         .access_rdata    (access_rdata),
         .access_err      (access_err),
-        .core_in_reset   (core_in_reset)
+        .core_in_reset   (core_in_reset),
+        .irq_toggle_sync (irq_toggle_sync),
+        .apb_irq         (apb_irq)
     );
 
     wire        apb_live;
@@ -194,7 +199,9 @@
         .resp_rdata       (resp_rdata),
         .resp_err         (resp_err),
         .bist_done        (bist_finished),
-        .bist_fail        (bist_failed)
+        .bist_fail        (bist_failed),
+        .irq_toggle_sync  (irq_toggle_sync),
+        .irq_toggle       (irq_toggle)
     );
 
     // ------------------------------------------------------------------------
@@ -264,7 +271,8 @@
         .bist_timeout    (bist_timeout),
         .bist_result     (bist_result),
         .bist_start      (bist_start),
-        .ecc_poll        (ecc_poll)
+        .ecc_poll        (ecc_poll),
+        .irq_toggle      (irq_toggle)
     );
 
     // ------------------------------------------------------------------------
diff -ruN a/scripts/reset_tb.sv b/scripts/reset_tb.sv
--- a/scripts/reset_tb.sv
+++ b/scripts/reset_tb.sv
@@ -34,6 +34,7 @@
     wire [31:0]             apb_prdata;
     wire                    apb_pready;
     wire                    apb_pslverr;
+    wire                    apb_irq;
 
     wire                    s_axis_tready;
     wire [63:0]             m_axis_tdata;
@@ -71,7 +72,8 @@
         .test_mode     (1'b0),
         .bist_mode     (1'b0),
         .bist_done     (bist_done),
-        .bist_fail     (bist_fail)
+        .bist_fail     (bist_fail),
+        .apb_irq       (apb_irq)
     );
 
     // ==========================================================================
@@ -92,12 +94,12 @@
 
     task automatic check_outputs(input string clock);
         if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr,
-                        bist_done, bist_fail})) begin
+                        bist_done, bist_fail, apb_irq})) begin
             unknown = unknown + 1;
             if (unknown <= 10)
-                $display("RESET FAIL at %t on %s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b bist_done %b bist_fail %b",
+                $display("RESET FAIL at %t on %s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b bist_done %b bist_fail %b apb_irq %b",
                          $realtime, clock, s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr,
-                         bist_done, bist_fail);
+                         bist_done, bist_fail, apb_irq);
         end
     endtask
 
