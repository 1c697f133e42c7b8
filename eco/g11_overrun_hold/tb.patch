diff -ruN a/tb/csf_tb.sv b/tb/csf_tb.sv
--- a/tb/csf_tb.sv
+++ b/tb/csf_tb.sv
@@ -106,6 +106,7 @@
   localparam int ALIGN_SPAN    = 4;
   localparam int ERROR_LIMIT   = 12;
   localparam int AXI_LIMIT     = 3000;
+  localparam int NEVER         = 32'h7FFF_FFFF;
 
   // The strobe register and its edge detection (2 cycles) and the crossfade
   // pipeline (at most 7 cycles) lie between a strobe and the first output
@@ -269,6 +270,8 @@
   int          both_low_last;
   int          reg_edges_in_reset;
   int          reg_reset_rise_cycle;
+  int          core_first_cycle;
+  bit          both_held;
 
   // Register clock phase
   logic        last_phase;
@@ -309,15 +312,22 @@
 
   // Output port
   logic [35:0] held_output;
-  bit          output_free;
   logic [31:0] rx_data  [0:RX_MAX-1];
   logic [3:0]  rx_set   [0:RX_MAX-1];
   int          rx_cycle [0:RX_MAX-1];
   int          rx_count;
 
+  // Output hold after an overrun
+  int          sample_count;
+  int          overrun_cycle;
+  int          overrun_sample;         // index of its first sample
+  bit          hold_reported;
+  int          hold_marked;            // outputs marked valid during the hold
+
   // Gain loop
   logic        last_switch_req;
   int          request_rise_count;
+  int          request_rise_cycle;
   int          request_fall_count;
   int          request_fall_cycle;
 
@@ -412,6 +422,28 @@
     end
     if (core_low_cycles >= 8 && reg_low_cycles >= 8)
       armed = 1'b1;
+
+    // First core cycle out of the core reset (interface 2). The release of
+    // the port was set at the falling edge before this one. An overrun and
+    // its hold end with the reset.
+    if (both_low_cycles >= 4)
+      both_held = 1'b1;
+    if (rst_core_n !== 1'b1) begin
+      core_first_cycle = NEVER;
+    end else if (core_high_cycles == 1) begin
+      if (!both_held || (rst_reg_n === 1'b1 && cycle - reg_reset_rise_cycle >= 2))
+        core_first_cycle = cycle - 1 + 4;
+      else if (rst_reg_n === 1'b1 && cycle - reg_reset_rise_cycle == 1)
+        core_first_cycle = cycle - 1 + 5;
+      else
+        core_first_cycle = cycle - 1 + 6;
+      both_held         = 1'b0;
+      sample_count      = 0;
+      last_sample_cycle = -100;
+      overrun_cycle     = -1;
+      hold_reported     = 1'b0;
+      hold_marked       = 0;
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -618,12 +650,19 @@
       if (present !== 36'h0)
         report_error($sformatf("output %h not 0 during the core reset", present));
       held_output = 36'h0;
-      output_free = 1'b0;
       return;
     end
 
-    // The output is not specified after an overrun until the next core reset
-    if (output_free) begin
+    // From the third cycle after an overrun out_valid stays low until the
+    // next core reset, and the output values are not specified
+    if (overrun_cycle >= 0 && cycle >= overrun_cycle + 3) begin
+      if (seen_out_valid === 1'b1)
+        hold_marked++;
+      if (seen_out_valid !== 1'b0 && !hold_reported) begin
+        report_error($sformatf("out_valid %b in cycle n+%0d of the overrun in cycle n = %0d, held low until the core reset",
+                               seen_out_valid, cycle - overrun_cycle, overrun_cycle));
+        hold_reported = 1'b1;
+      end
       held_output = present;
       return;
     end
@@ -668,6 +707,7 @@
       if (gl_switch_ack !== 1'b0)
         report_error("gl_switch_req rose while gl_switch_ack was still high");
       request_rise_count++;
+      request_rise_cycle = cycle;
     end
     if (seen_switch_req === 1'b0 && last_switch_req === 1'b1) begin
       if (gl_switch_ack !== 1'b1)
@@ -683,6 +723,9 @@
 
   bit   input_enable;
   int   input_spacing;
+  int   input_spacing_max;
+  int   input_not_before;
+  int   input_early;                  // cycle of one stream sample sent early
   int   input_wait;
   int   input_ptr;
   int   input_cycle [0:INPUT_MAX-1];
@@ -702,13 +745,17 @@
       @(tick);
 
       // Samples
-      if (input_enable && input_ptr < input_len && input_wait == 0) begin
+      if (input_enable && input_ptr < input_len &&
+          ((input_wait == 0 && cycle >= input_not_before) || cycle == input_early)) begin
         in_valid               = 1'b1;
         in_i                   = input_mem[input_ptr][27:14];
         in_q                   = input_mem[input_ptr][13:0];
         input_cycle[input_ptr] = cycle;
         input_ptr++;
-        input_wait             = input_spacing - 1;
+        if (input_spacing_max > input_spacing)
+          input_wait = random_range(input_spacing, input_spacing_max) - 1;
+        else
+          input_wait = input_spacing - 1;
       end else if (extra_sample.exists(cycle)) begin
         in_valid = 1'b1;
         in_i     = 14'(random_range(0, 16383));
@@ -721,10 +768,13 @@
         if (input_wait > 0)
           input_wait--;
       end
-      if (in_valid) begin
-        if (cycle - last_sample_cycle < 4)
-          output_free = 1'b1;
+      if (in_valid && rst_core_n === 1'b1 && cycle >= core_first_cycle) begin
+        if (cycle - last_sample_cycle < 4 && overrun_cycle < 0) begin
+          overrun_cycle  = cycle;
+          overrun_sample = sample_count - 1;
+        end
         last_sample_cycle = cycle;
+        sample_count++;
       end
 
       // Strobe width
@@ -1209,7 +1259,9 @@
   int plan_count;
   int epoch_rx_first;
   int epoch_plan_first;
+  int epoch_next_m;
   int latency_of_ratio [0:8];
+  int reach_minimum;
 
   int active_set;
   logic [31:0] ctrl_value;
@@ -1268,6 +1320,11 @@
       return 1'b0;
     end
     latency = rx_cycle[index] - input_cycle[trigger];
+    for (int k = 2 * ratio * m; k < trigger; k++)
+      if (rx_cycle[index] - input_cycle[k] < reach_minimum)
+        reach_minimum = rx_cycle[index] - input_cycle[k];
+    if (latency < reach_minimum)
+      reach_minimum = latency;
     if (latency_of_ratio[ratio] < 0) begin
       latency_of_ratio[ratio] = latency;
       $display("csf_tb: latency at ratio %0d is %0d cycles from the last input sample to the output", ratio, latency);
@@ -1517,8 +1574,9 @@
     int limit;
     bit ok;
 
-    index = epoch_rx_first;
-    entry = epoch_plan_first;
+    index        = epoch_rx_first;
+    entry        = epoch_plan_first;
+    epoch_next_m = -1;
     if (entry >= plan_count) begin
       if (rx_count > index)
         report_error($sformatf("output %s without a started set", output_text(index)));
@@ -1575,6 +1633,7 @@
       set = plan_to[entry];
       entry++;
     end
+    epoch_next_m = m;
     $display("csf_tb: %0d outputs checked since cycle %0d, %0d switches", rx_count - epoch_rx_first,
              (epoch_rx_first < rx_count) ? rx_cycle[epoch_rx_first] : cycle, plan_count - epoch_plan_first - 1);
   endtask
@@ -1585,6 +1644,8 @@
     input_enable     = 1'b0;
     input_ptr        = 0;
     input_wait       = 0;
+    input_not_before = 0;
+    input_early      = -1;
     active_set       = -1;
   endtask
 
@@ -1893,6 +1954,13 @@
     read_expect(ADDR_STATUS, expected ? OVERRUN_BIT : 32'h0, OVERRUN_BIT, {what, " (STATUS.OVERRUN)"});
   endtask
 
+  // The testbench finds the overruns on its own to judge the output hold, so
+  // its count must agree with the flag where both start from a core reset
+  function automatic void check_own_count(bit expected, string what);
+    if ((overrun_cycle >= 0) != expected)
+      report_error($sformatf("%s: the testbench %s an overrun", what, expected ? "missed" : "found"));
+  endfunction
+
   task automatic clear_overrun();
     reg_write(ADDR_STATUS, OVERRUN_BIT);
   endtask
@@ -1992,6 +2060,7 @@
       extra_sample[first + spacing] = 1'b1;
     wait_cycles(12);
     check_overrun(spacing > 0, what);
+    check_own_count(spacing > 0, what);
   endtask
 
   // Samples around the end of both resets, held together until the register
@@ -2003,6 +2072,7 @@
   task automatic overrun_after_both_resets(int stop_edge, int register_lead, int first_edge, bit early);
     int    first;
     string order;
+    string what;
 
     while (!reg_clock_running() || (((cycle + 6) % 2 == reg_edge_parity) != (stop_edge == 6)))
       @(tick);
@@ -2030,9 +2100,10 @@
     else
       order = $sformatf("%0d cycle%s %s", (register_lead > 0) ? register_lead : -register_lead,
                         (register_lead == 1 || register_lead == -1) ? "" : "s", (register_lead > 0) ? "before" : "after");
-    check_overrun(!early, $sformatf("samples at edges %0d and %0d after rst_core_n, rst_reg_n released %s it, register clock stopped at edge %0d",
-                                    early ? first_edge - 1 : first_edge, early ? first_edge : first_edge + 1,
-                                    order, stop_edge));
+    what = $sformatf("samples at edges %0d and %0d after rst_core_n, rst_reg_n released %s it, register clock stopped at edge %0d",
+                     early ? first_edge - 1 : first_edge, early ? first_edge : first_edge + 1, order, stop_edge);
+    check_overrun(!early, what);
+    check_own_count(!early, what);
   endtask
 
   // ===========================================================================
@@ -3621,6 +3692,26 @@
     follow_outputs();
   endtask
 
+  // The history counts as full at a fixed cycle of the pipeline, which the
+  // grade must keep as the block has it. From the input sample that completes
+  // the history, the block raises gl_switch_req 4 cycles ahead of the latency
+  // and takes the strobe of a first start from 6 cycles ahead of it. A fill
+  // delay up to 8 cycles short changes nothing else at the ports.
+  function automatic int request_delay(int ratio);
+    return specified_latency(ratio) - 4;
+  endfunction
+
+  function automatic int strobe_delay(int ratio);
+    return specified_latency(ratio) - 6;
+  endfunction
+
+  function automatic void check_fill_time(int measured, int expected, string what);
+    $display("csf_tb: %s %0d cycles after the sample that fills the history", what, measured);
+    if (measured != expected)
+      report_error($sformatf("%s %0d cycles after the sample that fills the history, expected %0d",
+                             what, measured, expected));
+  endfunction
+
   // Load and fill in pauses
   // The load must fall after a whole output of the set's stream, so that the
   // last sample before each pause completes an output.
@@ -3680,6 +3771,9 @@
                    $sformatf("history of set %0d full after its %0d samples, request raised", set, taps));
       if (seen_switch_req !== 1'b1)
         report_error($sformatf("gl_switch_req is %b with the full history of set %0d", seen_switch_req, set));
+      else
+        check_fill_time(request_rise_cycle - input_cycle[loaded_at + taps * ratio - 1], request_delay(ratio),
+                        $sformatf("gl_switch_req for set %0d", set));
       gl_switch_ack = 1'b1;
       wait_cycles(4);
     end
@@ -3724,11 +3818,11 @@
     watchdog_cycles = 80000;
     load_case("noise", 7);
 
-    // Latency at ratios 1, 2 and 8, and the last output before a pause, with
-    // the checks of every run
+    // Latency at every ratio, and the last output before a pause, with the
+    // checks of every run
     reset_block(20, -1);
-    program_sets(16'h0091);
-    reg_write(ADDR_SET_RELEASE, 32'h0091);
+    program_sets(16'h0099);
+    reg_write(ADDR_SET_RELEASE, 32'h0099);
     input_enable = 1'b1;
     start_first(0, 1'b1);
     wait_outputs(4, 200);
@@ -3738,6 +3832,10 @@
     wait_outputs(4, 400);
     pause_after_output("set 7 at ratio 2 paused");
     input_enable = 1'b1;
+    switch_to(3);
+    wait_outputs(4, 800);
+    pause_after_output("set 3 at ratio 4 paused");
+    input_enable = 1'b1;
     switch_to(4);
     wait_outputs(4, 1600);
     pause_after_output("set 4 at ratio 8 paused");
@@ -3745,8 +3843,8 @@
 
     // First start at ratio 1, loaded after sample 47
     reset_block(20, -1);
-    program_sets(16'h0091);
-    reg_write(ADDR_SET_RELEASE, 32'h0091);
+    program_sets(16'h0099);
+    reg_write(ADDR_SET_RELEASE, 32'h0099);
     follow_begin();
     input_enable = 1'b1;
     pause_input(48);
@@ -3774,6 +3872,20 @@
     pause_input(3072);
     wait_cycles(PAUSE_CYCLES);
     check_drained("set 7 at ratio 2");
+
+    // Cut from ratio 2 to 4 into the path that ran set 4
+    fill_in_pauses(3, 1'b0, first_m);
+    end_cut(3, first_m);
+    pause_input(4608);
+    wait_cycles(PAUSE_CYCLES);
+    check_drained("set 3 at ratio 4");
+
+    // Cut from ratio 4 to 1 into the path that ran set 7
+    fill_in_pauses(0, 1'b0, first_m);
+    end_cut(0, first_m);
+    pause_input(5120);
+    wait_cycles(PAUSE_CYCLES);
+    check_drained("set 0 at ratio 1");
     if (!sequence_broken)
       $display("csf_tb: %0d outputs followed through the pauses, last y%0d[%0d] at cycle %0d",
                sequence_index - epoch_rx_first, sequence_set, sequence_m - 1, rx_cycle[sequence_index - 1]);
@@ -3784,13 +3896,13 @@
   // First start strobes across the history fill
   // ---------------------------------------------------------------------------
 
-  // Each epoch loads set 0 after the same sample and strobes once at a later
-  // offset from the sample that completes its first full history, then once
-  // more 60 cycles later. Every epoch repeats the same input, so a strobe
+  // Each epoch loads the set after the same sample and strobes once at a
+  // later offset from the sample that completes its first full history, then
+  // once more 60 cycles later. Every epoch repeats the same input, so a strobe
   // once taken must be taken at every later offset too.
-  task automatic run_fill_strobe();
-    localparam int LOADED_AT   = 32;
-    localparam int LAST_OFFSET = 40;
+  task automatic fill_strobe_offsets(int set, int last_offset);
+    localparam int LOADED_AT = 32;
+    int ratio;
     int window;
     int full_m;
     int trigger;
@@ -3802,26 +3914,24 @@
     int taken_from;
     int taken_m;
 
-    watchdog_cycles = 80000;
-    load_case("noise", 0);
-
-    // Latency at ratio 1
+    // Latency at the set's ratio
+    ratio = set_ratio(set);
     reset_block(20, -1);
-    program_sets(16'h0001);
-    reg_write(ADDR_SET_RELEASE, 32'h0001);
+    program_sets(16'(1 << set));
+    reg_write(ADDR_SET_RELEASE, 32'(1 << set));
     input_enable = 1'b1;
-    start_first(0, 1'b1);
-    wait_outputs(8, 200);
+    start_first(set, 1'b1);
+    wait_outputs(8, 10 * cycles_per_output(ratio) + 100);
     input_enable = 1'b0;
     wait_cycles(PAUSE_CYCLES);
     end_epoch();
 
-    window     = cycles_per_output(1) + START_SLACK;
-    full_m     = (LOADED_AT + taps_of(1)) / 2 - 1;
-    trigger    = 2 * full_m + 1;
+    window     = cycles_per_output(ratio) + START_SLACK;
+    full_m     = (LOADED_AT / ratio + taps_of(ratio)) / 2 - 1;
+    trigger    = (2 * full_m + 2) * ratio - 1;
     taken_from = -1;
     taken_m    = -1;
-    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
+    for (int offset = 0; offset <= last_offset; offset++) begin
       // Core reset alone, which keeps CTRL.ENABLE, the class table and the
       // coefficient words
       rst_core_n = 1'b0;
@@ -3834,8 +3944,9 @@
       input_enable = 1'b1;
       pause_input(LOADED_AT);
       wait_cycles(40);
-      reg_write(ADDR_SET_RELEASE, 32'h0001);
-      check_status(32'h0000_7F00, 32'h0000_1000, $sformatf("set 0 loaded after sample %0d", LOADED_AT - 1));
+      reg_write(ADDR_SET_RELEASE, 32'(1 << set));
+      check_status(32'h0000_7F00, 32'h0000_1000 | (32'(set) << 8),
+                   $sformatf("set %0d loaded after sample %0d", set, LOADED_AT - 1));
       input_enable = 1'b1;
 
       // Strobes
@@ -3847,7 +3958,7 @@
       wait_cycles(60);
       strobe_pulse(1);
       second_strobe = strobe_cycle;
-      wait_outputs(4, 200);
+      wait_outputs(4, 5 * cycles_per_output(ratio) + 100);
       input_enable = 1'b0;
       wait_cycles(100);
 
@@ -3858,12 +3969,12 @@
                                trigger, rx_count - index));
         continue;
       end
-      m = align_outputs(index, 0);
+      m = align_outputs(index, set);
       if (m < 0)
         continue;
       if (m < full_m)
-        report_error($sformatf("strobe %0d cycles after sample %0d: first output y0[%0d] reaches back before the load, y0[%0d] is the first that does not",
-                               first_strobe - input_cycle[trigger], trigger, m, full_m));
+        report_error($sformatf("strobe %0d cycles after sample %0d: first output y%0d[%0d] reaches back before the load, y%0d[%0d] is the first that does not",
+                               first_strobe - input_cycle[trigger], trigger, set, m, set, full_m));
       if (rx_cycle[index] - first_strobe > 0 && rx_cycle[index] - first_strobe <= window)
         taken = 1;
       else if (rx_cycle[index] - second_strobe > 0 && rx_cycle[index] - second_strobe <= window)
@@ -3881,17 +3992,462 @@
         taken_m    = m;
       end
       for (int q = index; q < rx_count; q++)
-        if (!check_pure(q, 0, m + q - index, q == index))
+        if (!check_pure(q, set, m + q - index, q == index))
           break;
     end
-    if (taken_from < 0)
-      report_error($sformatf("no strobe up to %0d cycles after sample %0d was taken", LAST_OFFSET, trigger));
-    else
-      $display("csf_tb: the first start takes a strobe from %0d cycles after sample %0d on, the first output then y0[%0d]",
-               taken_from, trigger, taken_m);
+    if (taken_from < 0) begin
+      report_error($sformatf("no strobe up to %0d cycles after sample %0d was taken", last_offset, trigger));
+    end else begin
+      $display("csf_tb: the first start of set %0d takes a strobe from %0d cycles after sample %0d on, the first output then y%0d[%0d]",
+               set, taken_from, trigger, set, taken_m);
+      check_fill_time(taken_from, strobe_delay(ratio), $sformatf("first strobe taken for set %0d", set));
+    end
+  endtask
+
+  task automatic run_fill_strobe();
+    watchdog_cycles = 600000;
+    load_case("noise", 3);
+    fill_strobe_offsets(0, 40);
+    fill_strobe_offsets(3, 80);
     check_overrun(1'b0, "no overrun after the strobes");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Output hold after an overrun
+  // ---------------------------------------------------------------------------
+
+  // Core reset alone, which ends a hold, and a first start of the set after
+  // it. After a register reset the descriptor must be written again.
+  task automatic restart_after_core_reset(int set, int outputs, bit write_descriptor);
+    rst_core_n = 1'b0;
+    wait_cycles(20);
+    input_enable = 1'b0;
+    rst_core_n   = 1'b1;
+    start_epoch();
+    input_not_before = cycle + 4;
+    if (write_descriptor)
+      reg_write(desc_address(set), {20'h0, set_desc[set]});
+    reg_write(ADDR_SET_RELEASE, 32'(1 << set));
+    input_enable = 1'b1;
+    start_first(set, 1'b1);
+    wait_outputs(outputs, (outputs + 2) * cycles_per_output(set_ratio(set)) + 100);
+  endtask
+
+  // An overrun whose second sample is taken offset cycles before the next
+  // output of the active set is due, and spacing cycles after its first
+  // sample. The stream is held back once so that one of its samples lands on
+  // the first cycle of the pair, and its next sample is sent early as the
+  // second, so that the stream keeps to its vectors. The latency at the ratio
+  // must have been measured.
+  task automatic overrun_before_output(int offset, int spacing, output int output_cycle);
+    int ratio;
+    int trigger;
+    int first;
+    int second;
+
+    ratio   = set_ratio(active_set);
+    trigger = 2 * ratio * ((input_ptr + 2 * ratio + 1) / (2 * ratio)) - 1;
+    if (latency_of_ratio[ratio] < 0)
+      report_error($sformatf("overrun placed before the latency at ratio %0d was measured", ratio));
+    while (input_ptr <= trigger)
+      @(tick);
+
+    output_cycle = input_cycle[trigger] + latency_of_ratio[ratio];
+    second       = output_cycle - offset;
+    first        = second - spacing;
+    if (first < input_cycle[trigger] + 4)
+      report_error($sformatf("overrun at cycle %0d too close to the sample at cycle %0d", second, input_cycle[trigger]));
+    input_not_before = input_cycle[trigger] + 4 + (first - input_cycle[trigger] - 4) % 4;
+    input_early      = second;
+    while (cycle <= second)
+      @(tick);
+    input_not_before = 0;
+    input_early      = -1;
+
+    if (overrun_cycle != second || overrun_sample < 0 || input_cycle[overrun_sample] != first)
+      report_error($sformatf("overrun planned with samples in cycles %0d and %0d, found in cycle %0d",
+                             first, second, overrun_cycle));
+  endtask
+
+  // An overrun whose second sample is taken in the core cycle before the one
+  // that takes a STATUS clear, so that the clear acts at the end of cycle
+  // n+1, the earliest at which it can take effect. The samples are placed
+  // from the lead of the previous STATUS write, as in overrun_at_response.
+  task automatic overrun_before_clear(int spacing);
+    int launch;
+    int second;
+
+    launch = write_launch;
+    second = -1;
+    if (write_lead - 1 - spacing < 3)
+      report_error($sformatf("STATUS write answered %0d cycles after its launch, too early to place the samples",
+                             write_lead + 1));
+    input_not_before = NEVER;
+    wait_cycles(8);
+    fork
+      clear_overrun();
+      begin
+        wait (write_launch != launch);
+        second           = write_launch + write_lead - 1;
+        input_not_before = second - spacing;
+        input_early      = second;
+      end
+    join
+    input_not_before = 0;
+    input_early      = -1;
+
+    if (last_write_lead() != write_lead)
+      report_error($sformatf("STATUS write answered %0d cycles after its launch, the samples were placed for %0d",
+                             last_write_lead() + 1, write_lead + 1));
+    if (overrun_cycle != second)
+      report_error($sformatf("overrun planned in cycle %0d before the clear, found in cycle %0d", second, overrun_cycle));
+  endtask
+
+  // The last output marked valid before the hold is the one due in cycle
+  // n+2 or earlier, and the stream has run on meanwhile
+  task automatic check_hold(int offset, int output_cycle, int first_input, string what);
+    int expected;
+
+    expected = (offset <= 2) ? output_cycle : output_cycle - cycles_per_output(set_ratio(active_set));
+    if (rx_count <= epoch_rx_first || rx_cycle[rx_count - 1] != expected)
+      report_error($sformatf("%s: last output marked valid at cycle %0d, the output due at cycle %0d is n+%0d",
+                             what, (rx_count > epoch_rx_first) ? rx_cycle[rx_count - 1] : -1, output_cycle, offset));
+    if (input_ptr - first_input < 16)
+      report_error($sformatf("%s: %0d samples sent during the hold", what, input_ptr - first_input));
+  endtask
+
+  // The outputs so far are checked against the vectors. A line for the
+  // reference model's reach check follows, with the outputs marked valid
+  // since the set started and the index of the last. Outputs marked during
+  // the hold are not compared, but they count, each as the next output.
+  task automatic report_reach(string what);
+    end_epoch();
+    $display("REACH first_sample %0d ratio %0d outputs %0d last_output %0d %s", overrun_sample,
+             set_ratio(active_set), rx_count - epoch_rx_first + hold_marked, epoch_next_m - 1 + hold_marked, what);
+  endtask
+
+  // A SET_RELEASE write whose ready outputs are high when rst_reg_n falls,
+  // in the core cycle before the register clock edge that would complete the
+  // handshake. The master sees no handshake, but the port takes the write.
+  task automatic release_at_register_reset(logic [15:0] sets);
+    bit ready;
+    int waited;
+
+    while (write_busy)
+      wait (!write_busy);
+    write_busy = 1'b1;
+    @(reg_post);
+    s_axi_awaddr  = ADDR_SET_RELEASE;
+    s_axi_wdata   = {16'h0, sets};
+    s_axi_wstrb   = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid  = 1'b1;
+    s_axi_bready  = 1'b1;
+
+    ready  = 1'b0;
+    waited = 0;
+    while (!ready && waited < AXI_LIMIT) begin
+      @(reg_pre);
+      ready = seen_awready === 1'b1 && seen_wready === 1'b1;
+      if (ready)
+        rst_reg_n = 1'b0;
+      waited++;
+    end
+    if (!ready)
+      report_error("SET_RELEASE write never shown ready");
+
+    // The readies fall with the port, ahead of the handshake edge
+    #(period_ns / 4.0);
+    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
+      report_error($sformatf("awready %b wready %b a quarter cycle after rst_reg_n fell, the master must see no handshake",
+                             s_axi_awready, s_axi_wready));
+
+    // The valids stay up over the edge that would have taken them
+    @(tick);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    wait_cycles(20);
+    rst_reg_n = 1'b1;
+    repeat (24) begin
+      @(tick);
+      if (seen_bvalid === 1'b1)
+        report_error("response to a write cut by the register reset");
+    end
+    s_axi_bready = 1'b0;
+    write_busy   = 1'b0;
+  endtask
+
+  // Outputs due in cycle n+2 and n+3 at every ratio, with the overrun's first
+  // sample 1, 2 and 3 cycles ahead of its second, each hold ended by a core
+  // reset and followed by a first start
+  task automatic run_hold_boundary();
+    int sets [0:3] = '{0, 7, 3, 4};
+    int output_cycle;
+    int spacing;
+    int first_input;
+    string what;
+
+    watchdog_cycles = 60000;
+    load_case("noise", 8);
+    reset_block(20, -1);
+    program_sets(16'h0099);
+
+    foreach (sets[entry])
+      for (int offset = 2; offset <= 3; offset++) begin
+        spacing = 1 + (2 * entry + offset) % 3;
+        what    = $sformatf("set %0d, output due in cycle n+%0d, samples %0d cycles apart", sets[entry], offset, spacing);
+        restart_after_core_reset(sets[entry], 4, 1'b0);
+        end_epoch();
+        overrun_before_output(offset, spacing, output_cycle);
+        first_input = input_ptr;
+        wait_cycles(16 * cycles_per_output(set_ratio(sets[entry])));
+        check_hold(offset, output_cycle, first_input, what);
+        check_overrun(1'b1, what);
+        report_reach(what);
+      end
+
+    restart_after_core_reset(sets[0], 16, 1'b0);
+    end_epoch();
+    check_overrun(1'b0, "no overrun after the last restart");
+    for (int ratio = 1; ratio <= 8; ratio *= 2)
+      $display("FIGURE latency_ratio%0d_cycles %0d", ratio, latency_of_ratio[ratio]);
+    $display("FIGURE reach_minimum_cycles %0d", reach_minimum);
+  endtask
+
+  // Clears of STATUS.OVERRUN at the end of cycle n+1 and long after the
+  // overrun, neither of which ends the hold
+  task automatic run_hold_clear();
+    int output_cycle;
+    int first_input;
+
+    watchdog_cycles = 30000;
+    load_case("noise", 0);
+    reset_block(20, -1);
+    program_sets(16'h0001);
+    restart_after_core_reset(0, 8, 1'b0);
+    end_epoch();
+    clear_overrun();
+    write_lead = last_write_lead();
+
+    // Clear taken in cycle n+1
+    overrun_before_clear(2);
+    first_input = input_ptr;
+    check_overrun(1'b0, "cleared at the end of the cycle after the overrun");
+    wait_cycles(64 * cycles_per_output(1));
+    check_overrun(1'b0, "no new overrun while the stream runs on");
+    if (input_ptr - first_input < 100)
+      report_error($sformatf("%0d samples sent after the clear", input_ptr - first_input));
+    report_reach("clear at the end of cycle n+1");
+
+    // Clear 100 cycles after the overrun
+    restart_after_core_reset(0, 8, 1'b0);
+    end_epoch();
+    overrun_before_output(3, 3, output_cycle);
+    first_input = input_ptr;
+    wait_cycles(100);
+    check_overrun(1'b1, "before the clear");
+    clear_overrun();
+    check_overrun(1'b0, "cleared 100 cycles after the overrun");
+    wait_cycles(64 * cycles_per_output(1));
+    check_hold(3, output_cycle, first_input, "clear 100 cycles after the overrun");
+    report_reach("clear 100 cycles after the overrun");
+
+    restart_after_core_reset(0, 16, 1'b0);
+    end_epoch();
+    check_overrun(1'b0, "no overrun after the restart");
+  endtask
+
+  // A register reset alone during the hold, made by a SET_RELEASE write that
+  // the port takes as rst_reg_n falls, then the core reset that ends it
+  task automatic run_hold_reg_reset();
+    int output_cycle;
+    int first_input;
+
+    watchdog_cycles = 30000;
+    load_case("noise", 0);
+    reset_block(20, -1);
+    program_sets(16'h0001);
+    restart_after_core_reset(0, 8, 1'b0);
+    end_epoch();
+    read_expect(ADDR_SET_OWNER, 32'h0000_FFFE, 32'hFFFF_FFFF, "set 0 owned by the datapath");
+    overrun_before_output(3, 1, output_cycle);
+    first_input = input_ptr;
+    wait_cycles(100);
+    check_overrun(1'b1, "before the register reset");
+
+    release_at_register_reset(16'h0004);
+    ctrl_value = 32'h0000_0400;
+    read_expect(ADDR_SET_OWNER, 32'h0000_FFFA, 32'hFFFF_FFFF, "set 2 released by the write taken as rst_reg_n fell");
+    read_expect(ADDR_CTRL, 32'h0000_0400, 32'hFFFF_FFFF, "CTRL after the register reset");
+    check_overrun(1'b1, "kept through the register reset");
+    wait_cycles(64 * cycles_per_output(1));
+    check_hold(3, output_cycle, first_input, "register reset");
+    report_reach("register reset");
+
+    restart_after_core_reset(0, 40, 1'b1);
+    end_epoch();
+    read_expect(ADDR_SET_OWNER, 32'h0000_FFFE, 32'hFFFF_FFFF, "set 2 returned by the core reset");
+    check_overrun(1'b0, "no overrun after the restart");
+  endtask
+
+  // The core reset alone and both resets in each release order, each ending a
+  // hold, with samples in the last three cycles of the reset and the stream's
+  // first sample in the first cycle out of it
+  task automatic restart_from_first_cycle(bit core_alone, int register_lead, int first_edge, string what);
+    int first;
+
+    rst_core_n = 1'b0;
+    if (!core_alone)
+      rst_reg_n = 1'b0;
+    wait_cycles(20);
+    input_enable = 1'b0;
+    if (!core_alone && register_lead > 0) begin
+      rst_reg_n = 1'b1;
+      wait_cycles(register_lead);
+    end
+    rst_core_n = 1'b1;
+    if (!core_alone && register_lead == 0)
+      rst_reg_n = 1'b1;
+    first = cycle + first_edge;
+    for (int k = 1; k <= 3; k++)
+      extra_sample[first - k] = 1'b1;
+    start_epoch();
+    input_not_before = first;
+    input_enable     = 1'b1;
+    if (!core_alone && register_lead < 0) begin
+      wait_cycles(-register_lead);
+      rst_reg_n = 1'b1;
+    end
+
+    // Both resets return the descriptors and CTRL to their reset values
+    if (!core_alone) begin
+      ctrl_value = 32'h0000_0400;
+      reg_write(desc_address(0), {20'h0, set_desc[0]});
+    end
+    reg_write(ADDR_SET_RELEASE, 32'h0001);
+    start_first(0, 1'b1);
+    wait_outputs(24, 26 * cycles_per_output(1) + 100);
+    end_epoch();
+    if (input_cycle[0] != first || core_first_cycle != first)
+      report_error($sformatf("%s: first sample in cycle %0d, first cycle out of reset %0d, expected %0d",
+                             what, input_cycle[0], core_first_cycle, first));
+    check_overrun(1'b0, what);
+    check_own_count(1'b0, what);
+  endtask
+
+  // The stream's first sample in the first cycle after a core reset and its
+  // second spacing cycles later, which sets the flag and starts the hold. The
+  // set then starts as usual, and no output may be marked valid.
+  task automatic pair_at_first_cycle(int set, int spacing);
+    int    first;
+    string what;
+
+    what       = $sformatf("samples in the first cycle after the core reset and %0d cycles later", spacing);
+    rst_core_n = 1'b0;
+    wait_cycles(20);
+    input_enable = 1'b0;
+    rst_core_n   = 1'b1;
+    first        = cycle + 4;
+    start_epoch();
+    input_not_before = first;
+    input_early      = first + spacing;
+    input_enable     = 1'b1;
+    reg_write(ADDR_SET_RELEASE, 32'(1 << set));
+    input_not_before = 0;
+    input_early      = -1;
+    if (input_cycle[0] != first || input_cycle[1] != first + spacing || overrun_cycle != first + spacing ||
+        overrun_sample != 0)
+      report_error($sformatf("%s: samples in cycles %0d and %0d, overrun found in cycle %0d",
+                             what, input_cycle[0], input_cycle[1], overrun_cycle));
+
+    wait_inputs(inputs_to_fill(set));
+    strobe_pulse(1);
+    wait_cycles(16 * cycles_per_output(set_ratio(set)));
+    check_status(32'h0000_001F, 32'h0000_0010 | 32'(set), {what, ", set started"});
+    check_overrun(1'b1, what);
+    check_own_count(1'b1, what);
+    if (rx_count != epoch_rx_first)
+      report_error($sformatf("%s: %0d outputs marked valid", what, rx_count - epoch_rx_first));
+    input_enable = 1'b0;
+  endtask
+
+  task automatic run_hold_restart();
+    int    register_leads [0:4] = '{0, 2, 1, 0, -2};
+    int    first_edges    [0:4] = '{4, 4, 5, 6, 6};
+    int    output_cycle;
+    int    first_input;
+    string what;
+
+    watchdog_cycles = 30000;
+    load_case("noise", 0);
+    reset_block(20, -1);
+    program_sets(16'h0001);
+    restart_after_core_reset(0, 8, 1'b0);
+    end_epoch();
+
+    foreach (first_edges[order]) begin
+      if (order == 0)
+        what = "rst_core_n alone";
+      else if (register_leads[order] == 0)
+        what = "both resets released together";
+      else
+        what = $sformatf("both resets, rst_reg_n released %0d cycle%s %s rst_core_n",
+                         (register_leads[order] > 0) ? register_leads[order] : -register_leads[order],
+                         (register_leads[order] == 1) ? "" : "s", (register_leads[order] > 0) ? "before" : "after");
+      overrun_before_output(3, 1 + order % 3, output_cycle);
+      first_input = input_ptr;
+      wait_cycles(10 * cycles_per_output(1));
+      check_hold(3, output_cycle, first_input, {"before ", what});
+      report_reach({"before ", what});
+      restart_from_first_cycle(order == 0, register_leads[order], first_edges[order],
+                               {"sample in the first cycle after ", what});
+    end
+
+    for (int spacing = 1; spacing <= 3; spacing++)
+      pair_at_first_cycle(0, spacing);
+    restart_after_core_reset(0, 16, 1'b0);
+    end_epoch();
+    check_overrun(1'b0, "no overrun after the last restart");
+  endtask
+
+  // A hold ended by a core reset, then streams whose samples are 4 or 5
+  // cycles apart at ratios 1 and 8, which never start it again
+  task automatic run_hold_spacing();
+    int sets [0:1] = '{0, 4};
+    int output_cycle;
+    int first_input;
+    int first_index;
+    int exact;
+
+    watchdog_cycles = 40000;
+    load_case("noise", 4);
+    reset_block(20, -1);
+    program_sets(16'h0011);
+    restart_after_core_reset(0, 8, 1'b0);
+    end_epoch();
+    overrun_before_output(3, 2, output_cycle);
+    first_input = input_ptr;
+    wait_cycles(10 * cycles_per_output(1));
+    check_hold(3, output_cycle, first_input, "before the streams");
+    report_reach("before the streams");
+
+    foreach (sets[entry]) begin
+      restart_after_core_reset(sets[entry], 2, 1'b0);
+      first_index       = input_ptr;
+      input_spacing_max = 5;
+      wait_outputs(40, 42 * 10 * set_ratio(sets[entry]) + 200);
+      input_spacing_max = 0;
+      end_epoch();
+      exact = 0;
+      for (int k = first_index + 1; k < input_ptr; k++)
+        if (input_cycle[k] - input_cycle[k - 1] == 4)
+          exact++;
+      $display("csf_tb: set %0d, %0d of %0d samples 4 cycles after the one before", sets[entry], exact,
+               input_ptr - first_index - 1);
+      check_overrun(1'b0, $sformatf("set %0d with samples 4 or 5 cycles apart", sets[entry]));
+    end
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -4014,6 +4570,46 @@
   end
 
   initial begin
+    wait (run_go);
+    if (test_name == "hold_boundary") begin
+      run_hold_boundary();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "hold_clear") begin
+      run_hold_clear();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "hold_reg_reset") begin
+      run_hold_reg_reset();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "hold_restart") begin
+      run_hold_restart();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "hold_spacing") begin
+      run_hold_spacing();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
     rst_core_n         = 1'b0;
     rst_reg_n          = 1'b0;
     test_mode          = 1'b0;
@@ -4070,7 +4666,16 @@
     gain_until         = 0;
     core_reset_at      = -1;
     last_sample_cycle  = -100;
-    output_free        = 1'b0;
+    core_first_cycle   = NEVER;
+    both_held          = 1'b0;
+    sample_count       = 0;
+    overrun_cycle      = -1;
+    overrun_sample     = -1;
+    hold_reported      = 1'b0;
+    hold_marked        = 0;
+    input_spacing_max  = 0;
+    input_not_before   = 0;
+    input_early        = -1;
     data_withdrawn     = 1'b0;
     port_closed        = 1'b0;
     port_reported      = 1'b0;
@@ -4093,6 +4698,7 @@
     active_set         = -1;
     ctrl_value         = 32'h0000_0400;
     detector_tracking  = 1'b0;
+    reach_minimum      = NEVER;
     for (int ratio = 0; ratio <= 8; ratio++)
       latency_of_ratio[ratio] = -1;
 
@@ -4104,7 +4710,8 @@
 
     if (!(test_name inside {"workload", "bw20", "crossfade", "cut", "timeout", "ownership", "core_reset",
                             "reg_reset", "phase", "registers", "detectors", "gainloop", "fill_edges",
-                            "fill_strobe"})) begin
+                            "fill_strobe", "hold_boundary", "hold_clear", "hold_reg_reset", "hold_restart",
+                            "hold_spacing"})) begin
       report_error({"unknown test ", test_name});
       finish_run();
     end
diff -ruN a/tb/csf_tb_pkg.sv b/tb/csf_tb_pkg.sv
--- a/tb/csf_tb_pkg.sv
+++ b/tb/csf_tb_pkg.sv
@@ -35,7 +35,7 @@
   localparam logic [12:0] ADDR_DESC0          = 13'h080;
   localparam logic [12:0] ADDR_COEF           = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE            = 32'h4353_4601;
+  localparam logic [31:0] ID_VALUE            = 32'h4353_4611;
 
   // CTRL fields
   localparam logic [31:0] CTRL_ENABLE         = 32'h0000_0001;
@@ -74,7 +74,7 @@
 
   function automatic register_t register_entry(int index);
     case (index)
-      0:       return '{ADDR_ID,             32'h4353_4601, 32'hFFFF_FFFF, ACCESS_RO};
+      0:       return '{ADDR_ID,             32'h4353_4611, 32'hFFFF_FFFF, ACCESS_RO};
       1:       return '{ADDR_CTRL,           32'h0000_0400, 32'h0000_0FF3, ACCESS_RW};
       2:       return '{ADDR_STATUS,         32'h0000_0000, 32'h0003_0000, ACCESS_W1C};
       3:       return '{ADDR_STROBE_TIMEOUT, 32'h0001_86A0, 32'h00FF_FFFF, ACCESS_RW};
