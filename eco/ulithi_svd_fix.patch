diff -ruN a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -51,7 +51,7 @@
     localparam [3:0]  WORD_CYCLES      = 4'd14;
 
     localparam [31:0] ID_VALUE          = 32'h5553_5644;
-    localparam [7:0]  REVISION_ALL      = 8'h14;
+    localparam [7:0]  REVISION_ALL      = 8'h15;
     localparam [7:0]  M_RESET           = 8'd128;
     localparam [6:0]  N_RESET           = 7'd64;
     localparam [15:0] SWEEP_LIMIT_RESET = 16'd1024;
diff -ruN a/rtl/axis_rx.v b/rtl/axis_rx.v
--- a/rtl/axis_rx.v
+++ b/rtl/axis_rx.v
@@ -52,7 +52,7 @@
     reg [4:0] pair_last;
     reg       n_odd;
 
-    // cfg_m and cfg_n are stable from well before the first beat
+    // cfg_m and cfg_n settle at least a cycle before s_axis_tready rises
     always @(posedge clk) begin
         m_last    <= cfg_m[6:0] - 7'd1;
         n_last    <= cfg_n[5:0] - 6'd1;
@@ -70,6 +70,7 @@
     reg  [6:0] row;
     reg  [4:0] pair;
     reg        take_q;
+    reg        busy_last;
 
     wire       accept;
     wire       row_end;
@@ -84,21 +85,25 @@
     assign final_beat = (part == PART_V) & part_end;
 
     // tready is registered and follows load_space one cycle late, which the
-    // LOAD queue's threshold allows for
-    assign tready_d = load_space & ((state == STATE_IDLE) ? (accept | (commit_ready & ~busy & ~bist_mode))
+    // LOAD queue's threshold allows for. A commit made during the previous
+    // problem reaches cfg_m and cfg_n at the edge after busy falls and the
+    // size registers above an edge later, so the stream opens a cycle later.
+    assign tready_d = load_space & ((state == STATE_IDLE) ? (accept | (commit_ready & ~busy & ~busy_last & ~bist_mode))
                                                           : ((state == STATE_RECV) & ~(accept & final_beat)));
 
     always @(posedge clk) begin
         if (!rst_n) begin
             state    <= STATE_IDLE;
-            tready_q <= 1'b0;
-            part     <= PART_B;
+            tready_q  <= 1'b0;
+            busy_last <= 1'b0;
+            part      <= PART_B;
             row      <= 7'd0;
             pair     <= 5'd0;
             take_q   <= 1'b0;
         end else begin
-            tready_q <= tready_d;
-            take_q   <= accept & (state == STATE_IDLE);
+            tready_q  <= tready_d;
+            busy_last <= busy;
+            take_q    <= accept & (state == STATE_IDLE);
             if (accept) begin
                 if (part_end) begin
                     part <= part + 2'd1;
@@ -223,7 +228,7 @@
 
     // A B word written this cycle whose d or e has an exponent field of all
     // ones, an infinity or a NaN. e_(n-1) is already zero here, so it never
-    // counts. From release 1.4.1, built from spare cells beside bd_data_q.
+    // counts.
     assign nonfinite = bd_valid_q & ((&bd_data_q[30:23]) | (&bd_data_q[62:55]));
 
     // ------------------------------------------------------------------------
diff -ruN a/rtl/chase_ctrl.v b/rtl/chase_ctrl.v
--- a/rtl/chase_ctrl.v
+++ b/rtl/chase_ctrl.v
@@ -123,6 +123,43 @@
         end
     endfunction
 
+    `include "smin_tables.vh"
+
+    // Base-2 logarithm of a magnitude in fixed point with five fraction bits,
+    // from the exponent field and the five leading fraction bits
+    localparam signed [16:0] LOG_ZERO    = -17'sd16384;
+    localparam signed [16:0] LOG_EPSILON = -17'sd768;
+    localparam signed [16:0] LOG_HUNDRED = -17'sd213;
+
+    function signed [16:0] log_magnitude;
+        input [12:0] bits;
+        begin
+            if (bits[12:5] == 8'd0) begin
+                log_magnitude = LOG_ZERO;
+            end else begin
+                log_magnitude = $signed({4'd0, bits[12:5], 5'd0}) - 17'sd4064
+                              + $signed({11'd0, mantissa_log(bits[4:0])});
+            end
+        end
+    endfunction
+
+    function [7:0] log_count;
+        input [6:0] count;
+        integer     position;
+        reg   [2:0] top;
+        reg  [11:0] shifted;
+        begin
+            top = 3'd0;
+            for (position = 0; position < 7; position = position + 1) begin
+                if (count[position]) begin
+                    top = position[2:0];
+                end
+            end
+            shifted = {count, 5'd0} >> top;
+            log_count = {top, 5'd0} + {2'd0, mantissa_log(shifted[4:0])};
+        end
+    endfunction
+
     // ==========================================================================
     // Problem state
     // ==========================================================================
@@ -137,6 +174,7 @@
     reg  [5:0]  block_lo;
     reg  [5:0]  block_hi;
     reg         zero_flag;
+    reg         smin_zero;
     reg  [2:0]  drain_count;
 
     // Streaming read and return counters
@@ -347,6 +385,9 @@
     reg         tag_conv [1:4];
     reg  [5:0]  tag_conv_index [1:4];
     reg  [31:0] tag_conv_e [1:4];
+    reg  [12:0] tag_conv_d [1:3];
+    reg  signed [16:0] tag_log_d;
+    reg  signed [16:0] tag_log_e;
 
     wire        xu_write_pair = x_issue && (x_op == XU_PAIR);
     wire        xu_write_single = x_issue && ((x_op == XU_UP) || (x_op == XU_DOWN));
@@ -497,7 +538,7 @@
         if (!rst_n) begin
             zero_flag <= 1'b0;
         end else if (x_issue && (x_op == XU_ZTEST)) begin
-            zero_flag <= xu_less_equal;
+            zero_flag <= xu_less_equal | smin_zero;
         end
     end
 
@@ -546,6 +587,7 @@
         tag_first[1] <= (f_k == block_lo);
         tag_conv_index[1] <= return_index[5:0] - 6'd1;
         tag_conv_e[1] <= {1'b0, previous_e[30:0]};
+        tag_conv_d[1] <= read_word[30:18];
         for (stage = 2; stage <= 4; stage = stage + 1) begin
             tag_dst[stage] <= tag_dst[stage - 1];
             tag_wr_e[stage] <= tag_wr_e[stage - 1];
@@ -557,6 +599,14 @@
             tag_conv_index[stage] <= tag_conv_index[stage - 1];
             tag_conv_e[stage] <= tag_conv_e[stage - 1];
         end
+        for (stage = 2; stage <= 3; stage = stage + 1) begin
+            tag_conv_d[stage] <= tag_conv_d[stage - 1];
+        end
+
+        // The estimate's logarithms are taken a stage early, out of its
+        // one-cycle recurrence
+        tag_log_d <= log_magnitude(tag_conv_d[3]);
+        tag_log_e <= log_magnitude(tag_conv_e[3][30:18]);
     end
 
     // ==========================================================================
@@ -713,6 +763,84 @@
     wire [5:0]  top_gap = highest(gaps);
 
     // ==========================================================================
+    // Smallest singular value estimate
+    // ==========================================================================
+
+    // The recurrence mu_(i+1) = |d_(i+1)| mu_i / (mu_i + |e_i|) of each block
+    // runs in log2 along the convergence test, one e_i per cycle, and restarts
+    // after every converged e_i. The zero shift is also taken when the bottom
+    // block's smallest mu, over its largest entry, is at or below the
+    // threshold, log2(max(2^-24, tol / 100) / (n tol)).
+    reg  signed [16:0] smin_mu;
+    reg  signed [16:0] smin_run_min;
+    reg  signed [16:0] smin_run_max;
+    reg  signed [16:0] smin_block_min;
+    reg  signed [16:0] smin_block_max;
+    reg  signed [16:0] smin_threshold;
+    reg                smin_step;
+    reg                smin_restart;
+    reg                smin_active;
+
+    wire signed [16:0] smin_first = log_magnitude(word_d[30:18]);
+    wire signed [16:0] smin_d_log = tag_log_d;
+    wire signed [16:0] smin_e_log = tag_log_e;
+    wire signed [16:0] smin_difference = smin_mu - smin_e_log;
+    wire        [15:0] smin_distance = smin_difference[16] ? ~smin_difference[15:0] : smin_difference[15:0];
+    wire         [5:0] smin_softplus = (smin_distance[15:8] == 8'd0) ? softplus_log(smin_distance[7:1]) : 6'd0;
+    wire signed [16:0] smin_sum = smin_d_log + (smin_difference[16] ? smin_difference : 17'sd0)
+                                - $signed({11'd0, smin_softplus});
+    wire signed [16:0] smin_next = (smin_sum < LOG_ZERO) ? LOG_ZERO : smin_sum;
+    wire signed [16:0] smin_max_de = (smin_e_log > smin_d_log) ? smin_e_log : smin_d_log;
+    wire signed [16:0] smin_low = (smin_mu < smin_run_min) ? smin_mu : smin_run_min;
+
+    wire signed [16:0] smin_tol_term = LOG_EPSILON - log_magnitude(tol[30:18]);
+    wire signed [16:0] smin_limit = ((smin_tol_term > LOG_HUNDRED) ? smin_tol_term : LOG_HUNDRED)
+                                  - $signed({9'd0, log_count(size_n)});
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            smin_step <= 1'b0;
+            smin_zero <= 1'b0;
+        end else begin
+            smin_step <= (phase == PH_CONV) && conv_done_bit;
+            if (phase == PH_FIND) begin
+                smin_zero <= ((smin_block_min - smin_block_max) <= smin_threshold);
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        if (phase == PH_FLOOR) begin
+            smin_threshold <= smin_limit;
+        end
+        if ((phase == PH_CONV) && stream_return && (return_index == 7'd0)) begin
+            smin_mu <= smin_first;
+            smin_run_min <= smin_first;
+            smin_run_max <= smin_first;
+        end
+        if ((phase == PH_CONV) && conv_done_bit) begin
+            smin_restart <= converged;
+            smin_active <= ~converged;
+            if (converged) begin
+                smin_mu <= smin_d_log;
+                smin_run_max <= smin_d_log;
+            end else begin
+                smin_mu <= smin_next;
+                if (smin_max_de > smin_run_max) begin
+                    smin_run_max <= smin_max_de;
+                end
+            end
+        end
+        if (smin_step) begin
+            smin_run_min <= smin_restart ? smin_mu : smin_low;
+            if (smin_active) begin
+                smin_block_min <= smin_low;
+                smin_block_max <= smin_run_max;
+            end
+        end
+    end
+
+    // ==========================================================================
     // Sequencer
     // ==========================================================================
 
diff -ruN a/rtl/metal_revision.v b/rtl/metal_revision.v
--- a/rtl/metal_revision.v
+++ b/rtl/metal_revision.v
@@ -11,15 +11,14 @@
     // beside it with its output open. Moving the bit's net from one output to
     // the other changes metal and vias only. Both cells are kept by synthesis
     // and layout, since a folded constant could not be changed in metal.
-    // Metal revision 1 (release 1.4.1): bit 0 moved to its tie-high cell
     (* dont_touch = "true" *)
     TIELOx1_ASAP7_75t_L u_metal0_lo (
-        .L ()
+        .L (metal[0])
     );
 
     (* dont_touch = "true" *)
     TIEHIx1_ASAP7_75t_L u_metal0_hi (
-        .H (metal[0])
+        .H ()
     );
 
     (* dont_touch = "true" *)
diff -ruN a/rtl/smin_tables.vh b/rtl/smin_tables.vh
--- a/rtl/smin_tables.vh
+++ b/rtl/smin_tables.vh
@@ -0,0 +1,182 @@
+// ------------------------------------------------------------------------------
+// smin_tables.vh
+// Estimate tables, generated by model/smin_estimate.py
+// ------------------------------------------------------------------------------
+
+    function [5:0] mantissa_log;
+        input [4:0] index;
+        begin
+            case (index)
+                5'd0: mantissa_log = 6'd1;
+                5'd1: mantissa_log = 6'd2;
+                5'd2: mantissa_log = 6'd3;
+                5'd3: mantissa_log = 6'd5;
+                5'd4: mantissa_log = 6'd6;
+                5'd5: mantissa_log = 6'd7;
+                5'd6: mantissa_log = 6'd9;
+                5'd7: mantissa_log = 6'd10;
+                5'd8: mantissa_log = 6'd11;
+                5'd9: mantissa_log = 6'd12;
+                5'd10: mantissa_log = 6'd13;
+                5'd11: mantissa_log = 6'd14;
+                5'd12: mantissa_log = 6'd15;
+                5'd13: mantissa_log = 6'd16;
+                5'd14: mantissa_log = 6'd17;
+                5'd15: mantissa_log = 6'd18;
+                5'd16: mantissa_log = 6'd19;
+                5'd17: mantissa_log = 6'd20;
+                5'd18: mantissa_log = 6'd21;
+                5'd19: mantissa_log = 6'd22;
+                5'd20: mantissa_log = 6'd23;
+                5'd21: mantissa_log = 6'd24;
+                5'd22: mantissa_log = 6'd25;
+                5'd23: mantissa_log = 6'd25;
+                5'd24: mantissa_log = 6'd26;
+                5'd25: mantissa_log = 6'd27;
+                5'd26: mantissa_log = 6'd28;
+                5'd27: mantissa_log = 6'd29;
+                5'd28: mantissa_log = 6'd29;
+                5'd29: mantissa_log = 6'd30;
+                5'd30: mantissa_log = 6'd31;
+                5'd31: mantissa_log = 6'd32;
+                default: mantissa_log = 6'd0;
+            endcase
+        end
+    endfunction
+
+    function [5:0] softplus_log;
+        input [6:0] index;
+        begin
+            case (index)
+                7'd0: softplus_log = 6'd32;
+                7'd1: softplus_log = 6'd31;
+                7'd2: softplus_log = 6'd30;
+                7'd3: softplus_log = 6'd29;
+                7'd4: softplus_log = 6'd28;
+                7'd5: softplus_log = 6'd27;
+                7'd6: softplus_log = 6'd26;
+                7'd7: softplus_log = 6'd25;
+                7'd8: softplus_log = 6'd24;
+                7'd9: softplus_log = 6'd23;
+                7'd10: softplus_log = 6'd23;
+                7'd11: softplus_log = 6'd22;
+                7'd12: softplus_log = 6'd21;
+                7'd13: softplus_log = 6'd20;
+                7'd14: softplus_log = 6'd20;
+                7'd15: softplus_log = 6'd19;
+                7'd16: softplus_log = 6'd18;
+                7'd17: softplus_log = 6'd18;
+                7'd18: softplus_log = 6'd17;
+                7'd19: softplus_log = 6'd17;
+                7'd20: softplus_log = 6'd16;
+                7'd21: softplus_log = 6'd15;
+                7'd22: softplus_log = 6'd15;
+                7'd23: softplus_log = 6'd14;
+                7'd24: softplus_log = 6'd14;
+                7'd25: softplus_log = 6'd13;
+                7'd26: softplus_log = 6'd13;
+                7'd27: softplus_log = 6'd12;
+                7'd28: softplus_log = 6'd12;
+                7'd29: softplus_log = 6'd11;
+                7'd30: softplus_log = 6'd11;
+                7'd31: softplus_log = 6'd11;
+                7'd32: softplus_log = 6'd10;
+                7'd33: softplus_log = 6'd10;
+                7'd34: softplus_log = 6'd9;
+                7'd35: softplus_log = 6'd9;
+                7'd36: softplus_log = 6'd9;
+                7'd37: softplus_log = 6'd8;
+                7'd38: softplus_log = 6'd8;
+                7'd39: softplus_log = 6'd8;
+                7'd40: softplus_log = 6'd7;
+                7'd41: softplus_log = 6'd7;
+                7'd42: softplus_log = 6'd7;
+                7'd43: softplus_log = 6'd7;
+                7'd44: softplus_log = 6'd6;
+                7'd45: softplus_log = 6'd6;
+                7'd46: softplus_log = 6'd6;
+                7'd47: softplus_log = 6'd6;
+                7'd48: softplus_log = 6'd5;
+                7'd49: softplus_log = 6'd5;
+                7'd50: softplus_log = 6'd5;
+                7'd51: softplus_log = 6'd5;
+                7'd52: softplus_log = 6'd5;
+                7'd53: softplus_log = 6'd4;
+                7'd54: softplus_log = 6'd4;
+                7'd55: softplus_log = 6'd4;
+                7'd56: softplus_log = 6'd4;
+                7'd57: softplus_log = 6'd4;
+                7'd58: softplus_log = 6'd4;
+                7'd59: softplus_log = 6'd3;
+                7'd60: softplus_log = 6'd3;
+                7'd61: softplus_log = 6'd3;
+                7'd62: softplus_log = 6'd3;
+                7'd63: softplus_log = 6'd3;
+                7'd64: softplus_log = 6'd3;
+                7'd65: softplus_log = 6'd3;
+                7'd66: softplus_log = 6'd3;
+                7'd67: softplus_log = 6'd2;
+                7'd68: softplus_log = 6'd2;
+                7'd69: softplus_log = 6'd2;
+                7'd70: softplus_log = 6'd2;
+                7'd71: softplus_log = 6'd2;
+                7'd72: softplus_log = 6'd2;
+                7'd73: softplus_log = 6'd2;
+                7'd74: softplus_log = 6'd2;
+                7'd75: softplus_log = 6'd2;
+                7'd76: softplus_log = 6'd2;
+                7'd77: softplus_log = 6'd2;
+                7'd78: softplus_log = 6'd2;
+                7'd79: softplus_log = 6'd1;
+                7'd80: softplus_log = 6'd1;
+                7'd81: softplus_log = 6'd1;
+                7'd82: softplus_log = 6'd1;
+                7'd83: softplus_log = 6'd1;
+                7'd84: softplus_log = 6'd1;
+                7'd85: softplus_log = 6'd1;
+                7'd86: softplus_log = 6'd1;
+                7'd87: softplus_log = 6'd1;
+                7'd88: softplus_log = 6'd1;
+                7'd89: softplus_log = 6'd1;
+                7'd90: softplus_log = 6'd1;
+                7'd91: softplus_log = 6'd1;
+                7'd92: softplus_log = 6'd1;
+                7'd93: softplus_log = 6'd1;
+                7'd94: softplus_log = 6'd1;
+                7'd95: softplus_log = 6'd1;
+                7'd96: softplus_log = 6'd1;
+                7'd97: softplus_log = 6'd1;
+                7'd98: softplus_log = 6'd1;
+                7'd99: softplus_log = 6'd1;
+                7'd100: softplus_log = 6'd1;
+                7'd101: softplus_log = 6'd1;
+                7'd102: softplus_log = 6'd1;
+                7'd103: softplus_log = 6'd1;
+                7'd104: softplus_log = 6'd0;
+                7'd105: softplus_log = 6'd0;
+                7'd106: softplus_log = 6'd0;
+                7'd107: softplus_log = 6'd0;
+                7'd108: softplus_log = 6'd0;
+                7'd109: softplus_log = 6'd0;
+                7'd110: softplus_log = 6'd0;
+                7'd111: softplus_log = 6'd0;
+                7'd112: softplus_log = 6'd0;
+                7'd113: softplus_log = 6'd0;
+                7'd114: softplus_log = 6'd0;
+                7'd115: softplus_log = 6'd0;
+                7'd116: softplus_log = 6'd0;
+                7'd117: softplus_log = 6'd0;
+                7'd118: softplus_log = 6'd0;
+                7'd119: softplus_log = 6'd0;
+                7'd120: softplus_log = 6'd0;
+                7'd121: softplus_log = 6'd0;
+                7'd122: softplus_log = 6'd0;
+                7'd123: softplus_log = 6'd0;
+                7'd124: softplus_log = 6'd0;
+                7'd125: softplus_log = 6'd0;
+                7'd126: softplus_log = 6'd0;
+                7'd127: softplus_log = 6'd0;
+                default: softplus_log = 6'd0;
+            endcase
+        end
+    endfunction
diff -ruN a/tb/ulithi_svd_fix_tests.svh b/tb/ulithi_svd_fix_tests.svh
--- a/tb/ulithi_svd_fix_tests.svh
+++ b/tb/ulithi_svd_fix_tests.svh
@@ -0,0 +1,261 @@
+// ------------------------------------------------------------------------------
+// ulithi_svd_fix_tests.svh
+// Back-to-back framing and zero-shift checks for the top bench
+// ------------------------------------------------------------------------------
+
+    // ==========================================================================
+    // Bounded waits
+    // ==========================================================================
+
+    localparam integer FIX_PHASE_LIMIT   = 40000;
+    localparam integer FIX_SWEEPS_WAITED = 100;
+
+    localparam integer FIX_AFTER_FIRST_BEAT = 0;
+    localparam integer FIX_IN_CHASE         = 1;
+    localparam integer FIX_IN_UNLOAD        = 2;
+
+    // A problem that never ends, or leaves beats on s_axis, is cleared by a
+    // core reset, so that the checks after it still run
+    task automatic fix_reset();
+        out_hold = 1'b0;
+        core_reset(1'b0, 4);
+        wait_core(40);
+        end_watch();
+        ecc_base = 32'd0;
+    endtask
+
+    task automatic fix_recover(input string what);
+        reg [31:0] status;
+        reg [31:0] sweeps;
+
+        read_status(status);
+        apb_read(REG_SWEEPS, sweeps, 1'b0);
+        fail($sformatf("%s, STATUS %03h, SWEEPS %0d, core reset follows", what, status, sweeps));
+        fix_reset();
+    endtask
+
+    task automatic fix_wait_output(input integer k, input integer limit, output bit done);
+        integer start;
+        integer slot;
+        integer taken;
+        integer returned;
+
+        start = core_cycle;
+        while (out_prob <= k && core_cycle - start < limit)
+            @(posedge core_clk);
+        done = (out_prob > k);
+        if (!done) begin
+            slot = prob_slot[k];
+            taken = (in_prob > k) ? in_len[slot] : (in_prob == k) ? in_pos : 0;
+            returned = (out_prob == k) ? out_pos : 0;
+            fix_recover($sformatf("%s: output not complete after %0d cycles, %0d of %0d input beats taken, %0d of %0d returned",
+                                  case_name[slot], limit, taken, in_len[slot], returned, out_len[slot]));
+        end
+    endtask
+
+    task automatic fix_summary(input string what, input integer errors_at_start);
+        if (errors == errors_at_start)
+            note($sformatf("%s: passed", what));
+        else
+            note($sformatf("%s: FAILED with %0d errors", what, errors - errors_at_start));
+    endtask
+
+    // ==========================================================================
+    // Back-to-back problems
+    // ==========================================================================
+
+    function automatic string fix_moment_name(input integer moment);
+        case (moment)
+            FIX_AFTER_FIRST_BEAT: return "after the first input beat";
+            FIX_IN_CHASE:         return "in the chase";
+            default:              return "in the unload";
+        endcase
+    endfunction
+
+    // Port events around the second commit
+    integer fix_select_at   = -1;
+    integer fix_offer_at    = -1;
+    reg     fix_offer_watch = 1'b0;
+
+    always @(posedge apb_psel)
+        fix_select_at = core_cycle;
+
+    always @(posedge core_clk)
+        if (fix_offer_watch && fix_offer_at < 0 && m_axis_tvalid === 1'b1)
+            fix_offer_at = core_cycle;
+
+    // The second problem's settings are written before the first problem is
+    // offered, so that only the commit falls in the chosen phase. The first
+    // problem's STATUS cannot be judged once the second has started, so its
+    // output beats alone are compared. A commit write takes about 70 cycles,
+    // longer than the 40-cycle chase of an n = 1 problem, so a commit in the
+    // chase is judged by when its transfer begins.
+    task automatic fix_pair(input string first_name, input string second_name, input integer moment,
+                            input string what);
+        integer    first;
+        integer    second;
+        integer    slot;
+        integer    deadline;
+        integer    select_at;
+        bit        done;
+        bit        reached;
+        reg [31:0] status;
+
+        // First problem held back until the second is programmed
+        start_case(first_name, first, 1'b0);
+        claim_slot(slot);
+        load_case(second_name, slot);
+        program_case(slot);
+        fix_offer_at = -1;
+        fix_offer_watch = 1'b1;
+        prob_offer[first] = 1'b1;
+
+        // Commit point
+        deadline = core_cycle + FIX_PHASE_LIMIT;
+        reached = 1'b0;
+        while (!reached && out_prob <= first && core_cycle < deadline) begin
+            @(posedge core_clk);
+            case (moment)
+                FIX_AFTER_FIRST_BEAT: reached = (prob_first_in[first] >= 0);
+                FIX_IN_CHASE:         reached = (prob_last_in[first] >= 0);
+                default:              reached = (out_prob == first && out_pos >= 2);
+            endcase
+        end
+        if (!reached) begin
+            fix_offer_watch = 1'b0;
+            fix_recover($sformatf("%s: %s never reached the commit point", what, first_name));
+            return;
+        end
+
+        // Output held through the commit in the unload
+        if (moment == FIX_IN_UNLOAD) begin
+            out_hold = 1'b1;
+            read_status(status);
+            if (status[1:0] !== 2'b01)
+                fail($sformatf("%s: STATUS %03h before the second commit, expected BUSY alone", what, status));
+        end
+        commit(1'b0);
+        select_at = fix_select_at;
+        fix_offer_watch = 1'b0;
+        note($sformatf("%s: commit write from cycle %0d to %0d, %s input %0d to %0d, first output beat offered at %0d",
+                       what, select_at, core_cycle, first_name, prob_first_in[first], prob_last_in[first],
+                       fix_offer_at));
+        read_status(status);
+        if (status[1:0] !== 2'b11)
+            fail($sformatf("%s: STATUS %03h after the second commit, expected BUSY and COMMIT_PENDING",
+                           what, status));
+        second = prob_total;
+        queue_problem(slot, 1'b1);
+
+        // The commit met the phase it was aimed at
+        case (moment)
+            FIX_AFTER_FIRST_BEAT:
+                if (select_at <= prob_first_in[first] || out_prob != first)
+                    fail($sformatf("%s: commit write began at cycle %0d, outside %s", what, select_at, first_name));
+            FIX_IN_CHASE:
+                if (select_at <= prob_last_in[first] || (fix_offer_at >= 0 && fix_offer_at <= select_at))
+                    fail($sformatf("%s: commit write began at cycle %0d, outside the chase of %s",
+                                   what, select_at, first_name));
+            default:
+                if (fix_offer_at < 0 || select_at <= fix_offer_at || out_prob != first)
+                    fail($sformatf("%s: commit write began at cycle %0d, outside the unload of %s",
+                                   what, select_at, first_name));
+        endcase
+        out_hold = 1'b0;
+
+        fix_wait_output(first, solve_limit(prob_slot[first]), done);
+        if (!done)
+            return;
+        fix_wait_output(second, solve_limit(slot), done);
+        if (!done)
+            return;
+        if (prob_first_in[second] <= prob_last_out[first])
+            fail($sformatf("%s: first beat of %s taken at cycle %0d, before %s was returned at %0d",
+                           what, second_name, prob_first_in[second], first_name, prob_last_out[first]));
+        note($sformatf("%s: %s returned at cycle %0d, first beat of %s taken at %0d",
+                       what, first_name, prob_last_out[first], second_name, prob_first_in[second]));
+        check_results(second, 1'b0);
+        check_math(slot);
+
+        // Every beat of the second problem was taken
+        if (in_prob <= second) begin
+            fail($sformatf("%s: %0d beats of %s left on s_axis after its result was returned",
+                           what, in_len[slot] - in_pos, second_name));
+            fix_reset();
+        end
+    endtask
+
+    task automatic fix_back_to_back(input string first_name, input string second_name, input integer moment);
+        integer errors_at_start;
+        string  what;
+
+        what = $sformatf("%s then %s, commit %s", first_name, second_name, fix_moment_name(moment));
+        errors_at_start = errors;
+        fix_pair(first_name, second_name, moment, what);
+        fix_summary(what, errors_at_start);
+    endtask
+
+    task automatic test_fix_framing();
+        integer errors_at_start;
+        bit     done;
+        integer k;
+
+        fix_back_to_back("size_8x5",  "size_35x1", FIX_AFTER_FIRST_BEAT);
+        fix_back_to_back("size_40x1", "size_5x3",  FIX_IN_CHASE);
+        fix_back_to_back("size_40x1", "size_5x3",  FIX_IN_UNLOAD);
+        fix_back_to_back("size_8x5",  "size_35x1", FIX_IN_CHASE);
+        fix_back_to_back("size_8x5",  "size_35x1", FIX_IN_UNLOAD);
+
+        // A problem after the last pair, committed once the core is idle
+        errors_at_start = errors;
+        start_case("size_5x3", k, 1'b1);
+        fix_wait_output(k, solve_limit(prob_slot[k]), done);
+        if (done) begin
+            check_results(k, 1'b0);
+            check_math(prob_slot[k]);
+        end
+        fix_summary("size_5x3 after the last pair", errors_at_start);
+    endtask
+
+    // ==========================================================================
+    // Zero shift from the smallest singular value estimate
+    // ==========================================================================
+
+    // Each case must converge in its own sweep count. The wait covers up to
+    // 100 sweeps, so that a case with that sweep limit which never converges
+    // ends with LIMIT and is judged on its result, and one with a higher
+    // limit is stopped by the wait.
+    task automatic fix_converge(input string name);
+        integer slot;
+        integer k;
+        integer errors_at_start;
+        integer waited;
+        integer limit;
+        bit     done;
+
+        errors_at_start = errors;
+        claim_slot(slot);
+        load_case(name, slot);
+        start_slot(slot, k, 1'b1);
+        waited = (case_limit[slot] < FIX_SWEEPS_WAITED) ? case_limit[slot] : FIX_SWEEPS_WAITED;
+        limit = 20000 + 8 * (in_len[slot] + out_len[slot]) + (waited + 2) * (case_n[slot] * 80 + 400);
+        fix_wait_output(k, limit, done);
+        if (done) begin
+            check_results(k, 1'b0);
+            check_math(slot);
+        end
+        fix_summary(name, errors_at_start);
+    endtask
+
+    task automatic test_fix_convergence();
+        fix_converge("zero_d1");
+        fix_converge("zero_d2");
+        fix_converge("wide_a");
+        fix_converge("wide_b");
+
+        // Corners of the estimate
+        fix_converge("smin_restart");
+        fix_converge("smin_run_max");
+        fix_converge("smin_snapshot");
+        fix_converge("smin_near");
+    endtask
diff -ruN a/tb/ulithi_svd_revision_tests.svh b/tb/ulithi_svd_revision_tests.svh
--- a/tb/ulithi_svd_revision_tests.svh
+++ b/tb/ulithi_svd_revision_tests.svh
@@ -8,7 +8,7 @@
     // ==========================================================================
 
     localparam [11:0]  REG_REVISION   = 12'h0FC;
-    localparam [31:0]  REVISION_VALUE = 32'h0000_0114;
+    localparam [31:0]  REVISION_VALUE = 32'h0000_0015;
 
     // ID to CYCLES, IRQ_ENABLE and IRQ_PENDING
     localparam integer REVISION_WATCHED = 17;
diff -ruN a/tb/ulithi_svd_tb.sv b/tb/ulithi_svd_tb.sv
--- a/tb/ulithi_svd_tb.sv
+++ b/tb/ulithi_svd_tb.sv
@@ -15,6 +15,7 @@
     localparam integer SLOT_BEATS    = 8192;
     localparam integer SLOTS         = 4;
     localparam integer MAX_PROBLEMS  = 64;
+    localparam integer BEATS_SHOWN   = 4;
     localparam integer APB_TIMEOUT   = 400;
     localparam integer BIST_LIMIT    = 20000;
     localparam integer RESET_SETTLE  = 8;
@@ -216,14 +217,28 @@
         return (n + 1) / 2;
     endfunction
 
+    // A case not found among the locked cases is taken from the release 1.5
+    // set. The file is only opened for reading.
+    function automatic string case_folder(input string name);
+        integer file;
+        file = $fopen({"tests/cases/", name, ".cfg.hex"}, "r");
+        if (file != 0) begin
+            $fclose(file);
+            return "tests/cases/";
+        end
+        return "tests/cases_fix/";
+    endfunction
+
     task automatic load_case_body(input string name, input integer slot);
+        string  folder;
         string  path;
         integer pairs;
         reg [64:0] blank [0:SLOT_BEATS-1];
 
         for (integer i = 0; i < 16; i = i + 1)
             cfg_mem[i] = 32'hFFFF_FFFF;
-        path = {"tests/cases/", name, ".cfg.hex"};
+        folder = case_folder(name);
+        path = {folder, name, ".cfg.hex"};
         $readmemh(path, cfg_mem);
         if (cfg_mem[10] === 32'hFFFF_FFFF || cfg_mem[0] === 32'hFFFF_FFFF) begin
             $display("BENCH FAIL case file %s is missing or short", path);
@@ -254,12 +269,12 @@
 
         for (integer i = 0; i < SLOT_BEATS; i = i + 1)
             blank[i] = {65{1'bx}};
-        $readmemh({"tests/cases/", name, ".in.hex"}, blank);
+        $readmemh({folder, name, ".in.hex"}, blank);
         for (integer i = 0; i < SLOT_BEATS; i = i + 1)
             in_mem[slot * SLOT_BEATS + i] = blank[i];
         for (integer i = 0; i < SLOT_BEATS; i = i + 1)
             blank[i] = {65{1'bx}};
-        $readmemh({"tests/cases/", name, ".out.hex"}, blank);
+        $readmemh({folder, name, ".out.hex"}, blank);
         for (integer i = 0; i < SLOT_BEATS; i = i + 1) begin
             out_mem[slot * SLOT_BEATS + i] = blank[i];
             got_mem[slot * SLOT_BEATS + i] = 65'd0;
@@ -304,6 +319,7 @@
     integer prob_frame_at  [0:MAX_PROBLEMS-1];
     reg     prob_offer     [0:MAX_PROBLEMS-1];
     reg     prob_junk      [0:MAX_PROBLEMS-1];
+    integer prob_wrong     [0:MAX_PROBLEMS-1];
     reg     junk_default = 1'b0;
 
     integer in_prob  = 0;
@@ -361,6 +377,7 @@
         prob_frame_at[prob_total] = -1;
         prob_offer[prob_total]    = offer;
         prob_junk[prob_total]     = junk_default;
+        prob_wrong[prob_total]    = 0;
         prob_total = prob_total + 1;
     endtask
 
@@ -410,11 +427,19 @@
                 // only tlast is judged
                 if (case_flags[slot][2])
                     beat[63:0] = out_sample[63:0];
-                if (out_sample !== beat)
-                    fail($sformatf("%s output beat %0d of %0d: expected %017h, got %017h",
-                                   case_name[slot], out_pos, out_len[slot], beat, out_sample));
+                // The wrong beats of a problem after the first few are
+                // reported together once its last beat has left
+                if (out_sample !== beat) begin
+                    prob_wrong[out_prob] = prob_wrong[out_prob] + 1;
+                    if (prob_wrong[out_prob] <= BEATS_SHOWN)
+                        fail($sformatf("%s output beat %0d of %0d: expected %017h, got %017h",
+                                       case_name[slot], out_pos, out_len[slot], beat, out_sample));
+                end
                 out_pos = out_pos + 1;
                 if (out_pos == out_len[slot]) begin
+                    if (prob_wrong[out_prob] > BEATS_SHOWN)
+                        fail($sformatf("%s: %0d of %0d output beats wrong in all",
+                                       case_name[slot], prob_wrong[out_prob], out_len[slot]));
                     prob_last_out[out_prob] = core_cycle - 1;
                     out_prob = out_prob + 1;
                     out_pos  = 0;
@@ -1875,6 +1900,7 @@
 `include "ulithi_svd_irq_tests.svh"
 `include "ulithi_svd_revision_tests.svh"
 `include "ulithi_svd_invalid_tests.svh"
+`include "ulithi_svd_fix_tests.svh"
 
     // ==========================================================================
     // Test sequence
@@ -1901,10 +1927,14 @@
 
         case (test_name)
             "workload":     test_workload();
-            "small":        test_small();
+            "small": begin
+                test_small();
+                test_fix_framing();
+            end
             "special": begin
                 test_special();
                 test_invalid();
+                test_fix_convergence();
             end
             "sweep_limit":  test_sweep_limit();
             "backpressure": test_backpressure();
