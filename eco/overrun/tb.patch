--- a/tb/csf_tb.sv
+++ b/tb/csf_tb.sv
@@ -293,10 +293,12 @@
   int          aw_accept_cycle;
   int          ar_accept_cycle;
   int          b_accept_cycle;
+  int          r_accept_cycle;
   bit          data_withdrawn;
 
   // Output port
   logic [35:0] held_output;
+  bit          output_free;
   logic [31:0] rx_data  [0:RX_MAX-1];
   logic [3:0]  rx_set   [0:RX_MAX-1];
   int          rx_cycle [0:RX_MAX-1];
@@ -533,6 +535,8 @@
       ar_accept_cycle = cycle;
     if (b_hs)
       b_accept_cycle = cycle;
+    if (r_hs)
+      r_accept_cycle = cycle;
   endtask
 
   // ---------------------------------------------------------------------------
@@ -549,6 +553,13 @@
       if (present !== 36'h0)
         report_error($sformatf("output %h not 0 during the core reset", present));
       held_output = 36'h0;
+      output_free = 1'b0;
+      return;
+    end
+
+    // The output is not specified after an overrun until the next core reset
+    if (output_free) begin
+      held_output = present;
       return;
     end
 
@@ -617,6 +628,10 @@
   int   gain_until;
   int   core_reset_at;
 
+  // Samples outside the stream, at chosen cycles
+  bit   extra_sample [int];
+  int   last_sample_cycle;
+
   initial begin
     forever begin
       @(tick);
@@ -629,6 +644,11 @@
         input_cycle[input_ptr] = cycle;
         input_ptr++;
         input_wait             = input_spacing - 1;
+      end else if (extra_sample.exists(cycle)) begin
+        in_valid = 1'b1;
+        in_i     = 14'(random_range(0, 16383));
+        in_q     = 14'(random_range(0, 16383));
+        extra_sample.delete(cycle);
       end else begin
         in_valid = 1'b0;
         in_i     = 14'(random_range(0, 16383));
@@ -636,6 +656,11 @@
         if (input_wait > 0)
           input_wait--;
       end
+      if (in_valid) begin
+        if (cycle - last_sample_cycle < 4)
+          output_free = 1'b1;
+        last_sample_cycle = cycle;
+      end
 
       // Strobe width
       if (sym_strobe === 1'b1 && cycle > strobe_until)
@@ -706,6 +731,8 @@
   bit          write_busy;
   bit          read_busy;
   int          reset_after_accept;
+  int          write_launch;
+  int          read_launch;
 
   // Transfers handed to the channel processes
   bit          write_go;
@@ -728,6 +755,7 @@
 
     @(reg_post);
 
+    write_launch  = cycle;
     address_wait  = (write_data_lag < 0) ? -write_data_lag : 0;
     data_wait     = (write_data_lag > 0) ? write_data_lag : 0;
     address_done  = 1'b0;
@@ -811,6 +839,7 @@
 
     @(reg_post);
 
+    read_launch   = cycle;
     address_done  = 1'b0;
     waited        = 0;
     ready_count   = 0;
@@ -1758,6 +1787,163 @@
   endfunction
 
   // ===========================================================================
+  // Overrun flag
+  // ===========================================================================
+
+  localparam logic [31:0] OVERRUN_BIT = 32'(1) << ST_OVERRUN;
+
+  // Core cycles from the launch of a STATUS access to the last core cycle
+  // before its response rises
+  int write_lead;
+  int read_lead;
+
+  task automatic check_overrun(bit expected, string what);
+    read_expect(ADDR_STATUS, expected ? OVERRUN_BIT : 32'h0, OVERRUN_BIT, {what, " (STATUS.OVERRUN)"});
+  endtask
+
+  task automatic clear_overrun();
+    reg_write(ADDR_STATUS, OVERRUN_BIT);
+  endtask
+
+  // Two samples spacing cycles apart, with no stream running
+  task automatic sample_pair(int spacing);
+    extra_sample[cycle + 2]           = 1'b1;
+    extra_sample[cycle + 2 + spacing] = 1'b1;
+    wait_cycles(spacing + 4);
+  endtask
+
+  function automatic int last_write_lead();
+    return b_accept_cycle - 2 - write_launch;
+  endfunction
+
+  function automatic int last_read_lead();
+    return r_accept_cycle - 2 - read_launch;
+  endfunction
+
+  // A sample pair one cycle apart whose set lands offset core cycles before
+  // the last core cycle ahead of the response of a STATUS access. A write
+  // clears the flag in that cycle, and a read returns the flag as it stands
+  // in it. The samples are placed from the lead of the previous access of
+  // the same kind, and the lead is checked again afterwards.
+  task automatic overrun_at_response(bit write, int offset, bit expected, string what);
+    int launch;
+    int lead;
+    int set_cycle;
+
+    lead   = write ? write_lead : read_lead;
+    launch = write ? write_launch : read_launch;
+    if (lead - offset < 2) begin
+      report_error($sformatf("%s: response %0d cycles after the launch, too early to place the samples",
+                             what, lead + 1));
+      return;
+    end
+    fork
+      if (write)
+        clear_overrun();
+      else
+        check_overrun(expected, what);
+      begin
+        wait ((write ? write_launch : read_launch) != launch);
+        set_cycle                   = (write ? write_launch : read_launch) + lead - offset;
+        extra_sample[set_cycle - 1] = 1'b1;
+        extra_sample[set_cycle]     = 1'b1;
+      end
+    join
+    if ((write ? last_write_lead() : last_read_lead()) != lead)
+      report_error($sformatf("%s: response %0d cycles after the launch, the samples were placed for %0d",
+                             what, (write ? last_write_lead() : last_read_lead()) + 1, lead + 1));
+    if (write)
+      check_overrun(expected, what);
+  endtask
+
+  // A STATUS write of 1 to OVERRUN with a STATUS read launched one register
+  // cycle later, so that the read data are taken at the edge at which the
+  // write response rises. The read returns the flag of the cycle that takes
+  // the clear, which is still set.
+  task automatic read_behind_clear();
+    logic [31:0] data;
+    int          write_response;
+    int          read_response;
+
+    fork
+      axi_write(ADDR_STATUS, OVERRUN_BIT, 4'hF, write_response);
+      begin
+        @(reg_post);
+        axi_read(ADDR_STATUS, data, read_response);
+      end
+    join
+    if (read_launch != write_launch + 2 || r_accept_cycle != b_accept_cycle)
+      report_error($sformatf("read behind a clear: read data taken %0d cycles after the write response, expected 0",
+                             r_accept_cycle - b_accept_cycle));
+    else if (write_response != RESP_OKAY || read_response != RESP_OKAY || data[ST_OVERRUN] !== 1'b1)
+      report_error($sformatf("read behind a clear: write %s, read %h %s, expected OVERRUN still set",
+                             response_name(write_response), data, response_name(read_response)));
+    check_overrun(1'b0, "cleared after the read behind the clear");
+  endtask
+
+  // Samples around the end of a core reset. The port's release passes the two
+  // synchronizer stages and the two retiming registers, so the core cycle
+  // that begins at the fourth rising edge after it is the first one out of
+  // reset. Samples before it are dropped and count as none.
+  task automatic overrun_after_core_reset(int spacing, bit in_reset, string what);
+    int first;
+
+    rst_core_n = 1'b0;
+    wait_cycles(20);
+    rst_core_n = 1'b1;
+    first      = cycle + 4;
+    if (in_reset)
+      for (int k = 1; k <= 3; k++)
+        extra_sample[first - k] = 1'b1;
+    extra_sample[first] = 1'b1;
+    if (spacing > 0)
+      extra_sample[first + spacing] = 1'b1;
+    wait_cycles(12);
+    check_overrun(spacing > 0, what);
+  endtask
+
+  // Samples around the end of both resets, held together until the register
+  // clock has stopped with its last edge at core edge stop_edge. The first
+  // core cycle out of reset begins at edge first_edge after the release of
+  // rst_core_n, which depends on how far rst_reg_n leads it (a negative lead
+  // releases rst_reg_n later). An early pair starts in the cycle before, where
+  // its first sample must be dropped.
+  task automatic overrun_after_both_resets(int stop_edge, int register_lead, int first_edge, bit early);
+    int    first;
+    string order;
+
+    while (!reg_clock_running() || (((cycle + 6) % 2 == reg_edge_parity) != (stop_edge == 6)))
+      @(tick);
+    rst_core_n = 1'b0;
+    rst_reg_n  = 1'b0;
+    wait_cycles(20);
+    if (register_lead > 0) begin
+      rst_reg_n = 1'b1;
+      wait_cycles(register_lead);
+    end
+    rst_core_n = 1'b1;
+    if (register_lead == 0)
+      rst_reg_n = 1'b1;
+    first = cycle + first_edge;
+    extra_sample[early ? first - 1 : first + 1] = 1'b1;
+    extra_sample[first]                         = 1'b1;
+    if (register_lead < 0) begin
+      wait_cycles(-register_lead);
+      rst_reg_n = 1'b1;
+    end
+    wait_cycles(12);
+
+    if (register_lead == 0)
+      order = "with";
+    else
+      order = $sformatf("%0d cycle%s %s", (register_lead > 0) ? register_lead : -register_lead,
+                        (register_lead == 1 || register_lead == -1) ? "" : "s", (register_lead > 0) ? "before" : "after");
+    check_overrun(!early, $sformatf("samples at edges %0d and %0d after rst_core_n, rst_reg_n released %s it, register clock stopped at edge %0d",
+                                    early ? first_edge - 1 : first_edge, early ? first_edge : first_edge + 1,
+                                    order, stop_edge));
+  endtask
+
+  // ===========================================================================
   // Runs
   // ===========================================================================
 
@@ -1813,6 +1999,7 @@
     $display("FIGURE idle_end_ns %0.1f", idle_end);
 
     end_epoch();
+    check_overrun(1'b0, "no overrun after the workload");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1837,6 +2024,7 @@
     $display("FIGURE cycles_per_output_bw20 %0.3f",
              real'(rx_cycle[last_index] - rx_cycle[first_index]) / real'(last_index - first_index));
     end_epoch();
+    check_overrun(1'b0, "no overrun at 20 MHz");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1909,6 +2097,7 @@
     wait_cycles(200);
     detector_tracking = 1'b0;
     end_epoch();
+    check_overrun(1'b0, "no overrun after the crossfades");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1945,6 +2134,7 @@
     switch_to(5);
     wait_outputs(24, 400);
     end_epoch();
+    check_overrun(1'b0, "no overrun after the cuts");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2059,6 +2249,7 @@
       end
     end
     end_epoch();
+    check_overrun(1'b0, "no overrun after the timeouts");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2139,6 +2330,7 @@
       report_error("write to a granted set refused");
     wait_outputs(8, 200);
     end_epoch();
+    check_overrun(1'b0, "no overrun after the ownership changes");
   endtask
 
   // Serve a switch and request the incoming set once its request is up
@@ -2229,6 +2421,9 @@
   endtask
 
   task automatic run_core_reset();
+    int register_leads [0:3] = '{2, 1, 0, -2};
+    int first_edges    [0:3] = '{4, 5, 6, 6};
+
     watchdog_cycles = 60000;
     load_case("noise", 5);
     reset_block(20, -1);
@@ -2240,6 +2435,7 @@
     start_first(0, 1'b1);
     switch_to(1);
     wait_outputs(20, 400);
+    check_overrun(1'b0, "no overrun before the first core reset");
 
     // Reset on the edge that accepts the write
     request_switch(5);
@@ -2253,6 +2449,7 @@
     reg_write(ADDR_SET_REQUEST, 32'h0020);
     read_expect(ADDR_SET_OWNER, 32'hFFFF & ~32'h0003, 32'hFFFF, "set 5 granted");
     reg_write(coef_address(3, 5, 2), set_words[64 * 5 + 16 * 3 + 2] ^ 32'h2000_2000);
+    check_overrun(1'b0, "no overrun before the second core reset");
 
     // Reset two cycles after the write was accepted
     request_switch(5);
@@ -2263,6 +2460,7 @@
     input_enable = 1'b0;
     wait_cycles(150);
     end_epoch();
+    check_overrun(1'b0, "no overrun after the traffic between core resets");
 
     // A release accepted next to a core reset is made again after it
     for (int delay = 0; delay <= 2; delay++) begin
@@ -2279,6 +2477,25 @@
       read_expect(ADDR_SET_OWNER, 32'h0000_FFFD, 32'hFFFF_FFFF, "release made again after the core reset");
       end_epoch();
     end
+
+    // Overrun flag around the end of a core reset
+    overrun_after_core_reset(0, 1'b1, "samples in the last three cycles of a core reset and the first after it");
+    for (int spacing = 1; spacing <= 3; spacing++)
+      overrun_after_core_reset(spacing, 1'b0,
+                               $sformatf("samples in the first cycle after a core reset and %0d cycles later", spacing));
+
+    // Overrun flag around the end of both resets, for each release order
+    for (int order = 0; order < 4; order++)
+      for (int stop_edge = 5; stop_edge <= 6; stop_edge++) begin
+        overrun_after_both_resets(stop_edge, register_leads[order], first_edges[order], 1'b1);
+        overrun_after_both_resets(stop_edge, register_leads[order], first_edges[order], 1'b0);
+      end
+
+    // Cleared by a core reset alone
+    rst_core_n = 1'b0;
+    wait_cycles(20);
+    rst_core_n = 1'b1;
+    check_overrun(1'b0, "cleared by the core reset");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2383,6 +2600,17 @@
     wait_outputs(6, 200);
     gain_random = 1'b0;
     end_epoch();
+    check_overrun(1'b0, "no overrun after the register resets");
+
+    // Overrun flag through a register reset
+    input_enable = 1'b0;
+    wait_cycles(200);
+    sample_pair(2);
+    check_overrun(1'b1, "two samples 2 cycles apart with set 0 active");
+    rst_reg_n = 1'b0;
+    wait_cycles(20);
+    rst_reg_n = 1'b1;
+    check_overrun(1'b1, "kept through the register reset");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2569,6 +2797,7 @@
 
     $display("csf_tb: register clock edges on cycles of parity %0d, %0d, %0d, %0d after the four releases",
              parity[0], parity[1], parity[2], parity[3]);
+    check_overrun(1'b0, "no overrun after the reset releases");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2888,6 +3117,54 @@
     wait_cycles(30);
     rst_core_n = 1'b1;
     read_expect(ADDR_STROBE_TIMEOUT, 32'h0000_0ABC, 32'hFFFF_FFFF, "register file kept through the core reset");
+    check_overrun(1'b0, "no overrun after the register traffic");
+
+    // Overrun flag for each spacing, with no stream running
+    for (int spacing = 1; spacing <= 4; spacing++) begin
+      sample_pair(spacing);
+      check_overrun(spacing < 4, $sformatf("two samples %0d cycles apart", spacing));
+      if (spacing < 4) begin
+        clear_overrun();
+        check_overrun(1'b0, $sformatf("cleared after two samples %0d cycles apart", spacing));
+      end
+    end
+
+    // Writes that keep it, and no other address that reads it
+    sample_pair(1);
+    write_expect(ADDR_STATUS, ~OVERRUN_BIT, 4'hF, RESP_OKAY);
+    check_overrun(1'b1, "kept by a STATUS write with bit 17 at 0");
+    write_expect(ADDR_STATUS, OVERRUN_BIT, 4'b1011, RESP_OKAY);
+    check_overrun(1'b1, "kept by a STATUS write of bit 17 without byte strobe 2");
+    reg_write(ADDR_SET_RELEASE, OVERRUN_BIT);
+    check_overrun(1'b1, "kept by a write of bit 17 to SET_RELEASE");
+    write_expect(ADDR_STATUS + 13'h2, OVERRUN_BIT, 4'hF, RESP_SLVERR);
+    check_overrun(1'b1, "kept by a write of bit 17 to an unaligned STATUS address");
+    read_expect(ADDR_CTRL, 32'h0000_0400, 32'hFFFF_FFFF, "CTRL with OVERRUN set");
+    read_expect(ADDR_SET_OWNER, 32'h0000_FFFF, 32'hFFFF_FFFF, "SET_OWNER with OVERRUN set");
+    register_operation(OP_READ, ADDR_STATUS + 13'h2, 32'h0, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR,
+                       "unaligned STATUS address with OVERRUN set");
+
+    // Byte strobe 2 alone clears it
+    write_expect(ADDR_STATUS, OVERRUN_BIT, 4'b0100, RESP_OKAY);
+    check_overrun(1'b0, "cleared by a STATUS write of bit 17 with byte strobe 2 alone");
+
+    // Set and clear in one core cycle, then the set one cycle earlier. The
+    // leads are measured on the STATUS write and read just made.
+    write_lead = last_write_lead();
+    read_lead  = last_read_lead();
+    overrun_at_response(1'b1, 0, 1'b1, "set in the core cycle of the clear");
+    clear_overrun();
+    overrun_at_response(1'b1, 1, 1'b0, "set one core cycle before the clear");
+
+    // A read whose data are taken as the clear acts
+    sample_pair(3);
+    read_behind_clear();
+
+    // The core cycle whose flag a read returns
+    overrun_at_response(1'b0, 1, 1'b1, "set one core cycle before the read data are taken");
+    clear_overrun();
+    overrun_at_response(1'b0, 0, 1'b0, "set in the core cycle in which the read data are taken");
+    check_overrun(1'b1, "set in the core cycle in which the earlier read data were taken");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3002,6 +3279,7 @@
     serve_switch(0, 6, 14, 2);
     watch_windows(1, "class after the gain step");
     exact_windows(6, "thresholds at the exact energy, upper blocker");
+    check_overrun(1'b0, "no overrun with the upper blocker");
 
     // Lower adjacent band
     detector_tracking = 1'b0;
@@ -3025,6 +3303,7 @@
     exact_windows(6, "thresholds at the exact energy, lower blocker");
     end_epoch();
     detector_tracking = 1'b0;
+    check_overrun(1'b0, "no overrun with the lower blocker");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3109,6 +3388,7 @@
     gl_gain_req = 1'b0;
     wait_cycles(4);
     end_epoch();
+    check_overrun(1'b0, "no overrun after the gain steps");
   endtask
 
   // ===========================================================================
@@ -3272,6 +3552,8 @@
     gain_random        = 1'b0;
     gain_until         = 0;
     core_reset_at      = -1;
+    last_sample_cycle  = -100;
+    output_free        = 1'b0;
     data_withdrawn     = 1'b0;
     write_data_lag     = 0;
     write_ready_delay  = 0;
--- a/tb/csf_tb_pkg.sv
+++ b/tb/csf_tb_pkg.sv
@@ -43,8 +43,9 @@
   localparam int          CTRL_CLASS_LSB      = 4;
   localparam int          CTRL_XFADE_LSB      = 8;
 
-  // STATUS field
+  // STATUS fields
   localparam int          ST_TIMEOUT          = 16;
+  localparam int          ST_OVERRUN          = 17;
 
   // Responses, with two codes of the testbench's own
   localparam int          RESP_OKAY           = 0;
@@ -75,7 +76,7 @@
     case (index)
       0:       return '{ADDR_ID,             32'h4353_4601, 32'hFFFF_FFFF, ACCESS_RO};
       1:       return '{ADDR_CTRL,           32'h0000_0400, 32'h0000_0FF3, ACCESS_RW};
-      2:       return '{ADDR_STATUS,         32'h0000_0000, 32'h0001_0000, ACCESS_W1C};
+      2:       return '{ADDR_STATUS,         32'h0000_0000, 32'h0003_0000, ACCESS_W1C};
       3:       return '{ADDR_STROBE_TIMEOUT, 32'h0001_86A0, 32'h00FF_FFFF, ACCESS_RW};
       4:       return '{ADDR_DET_CFG,        32'h0000_0008, 32'h0000_003F, ACCESS_RW};
       5:       return '{ADDR_SET_OWNER,      32'h0000_FFFF, 32'h0000_FFFF, ACCESS_RO};
