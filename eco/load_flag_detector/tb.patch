--- a/tb/csf_tb.sv
+++ b/tb/csf_tb.sv
@@ -3028,6 +3028,465 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // History flag at a load
+  // ---------------------------------------------------------------------------
+
+  // Vector sets 2, 0 and 1 take the places of sets 0, 1 and 2, so that set 0
+  // runs at ratio 2 and sets 1 and 2 at ratio 1
+  task automatic rotate_sets();
+    logic [31:0] word;
+    logic [11:0] descriptor;
+    int          length;
+
+    for (int k = 0; k < 16 * COLUMNS; k++) begin
+      word                        = set_words[32 * COLUMNS + k];
+      set_words[32 * COLUMNS + k] = set_words[16 * COLUMNS + k];
+      set_words[16 * COLUMNS + k] = set_words[k];
+      set_words[k]                = word;
+    end
+    for (int m = 0; m < OUTPUT_MAX; m++) begin
+      word           = expect_y[2][m];
+      expect_y[2][m] = expect_y[1][m];
+      expect_y[1][m] = expect_y[0][m];
+      expect_y[0][m] = word;
+    end
+    descriptor    = set_desc[2];
+    set_desc[2]   = set_desc[1];
+    set_desc[1]   = set_desc[0];
+    set_desc[0]   = descriptor;
+    length        = expect_len[2];
+    expect_len[2] = expect_len[1];
+    expect_len[1] = expect_len[0];
+    expect_len[0] = length;
+  endtask
+
+  task automatic set_class_value(int value);
+    set_ctrl((ctrl_value & ~(32'hF << CTRL_CLASS_LSB)) | (32'(value) << CTRL_CLASS_LSB));
+  endtask
+
+  int load_reads_first;
+  int load_reads_last;
+  int load_seen_first;
+
+  // The CTRL write that loads a set into the incoming path, with STATUS read
+  // back to back from offset register cycles after the write is launched
+  // until the new set could first have taken its taps' worth of samples.
+  // HISTORY_FULL must read 0 in all of them.
+  task automatic load_with_status_reads(int set, int offset);
+    localparam int READS = 64;
+    logic [31:0] value;
+    logic [31:0] status [0:READS-1];
+    int          returned [0:READS-1];
+    int          responses [0:READS-1];
+    int          count;
+    int          write_response;
+    int          start;
+    int          span;
+
+    value = (ctrl_value & ~(32'hF << CTRL_CLASS_LSB)) | (32'(set) << CTRL_CLASS_LSB);
+    span  = (taps_of(set_ratio(set)) - 1) * input_spacing;
+    start = cycle;
+    count = 0;
+    fork
+      axi_write(ADDR_CTRL, value, 4'hF, write_response);
+      begin
+        repeat (offset) @(reg_post);
+        while (count < READS && (aw_accept_cycle < start || cycle + 12 < aw_accept_cycle + span)) begin
+          axi_read(ADDR_STATUS, status[count], responses[count]);
+          returned[count] = cycle - aw_accept_cycle;
+          count++;
+        end
+      end
+    join
+    ctrl_value = value;
+
+    if (write_response != RESP_OKAY)
+      report_error($sformatf("CTRL write loading set %0d: %s", set, response_name(write_response)));
+    if (returned[count - 1] >= span)
+      report_error($sformatf("STATUS read returned %0d cycles after the CTRL write, after the history of set %0d can fill",
+                             returned[count - 1], set));
+    for (int k = 0; k < count; k++) begin
+      if (responses[k] != RESP_OKAY)
+        report_error($sformatf("STATUS read %0d at the load of set %0d: %s", k, set, response_name(responses[k])));
+      else if (status[k][13])
+        report_error($sformatf("STATUS %h returned %0d cycles after the CTRL write that loads set %0d: HISTORY_FULL 1 before its history can be full",
+                               status[k], returned[k], set));
+      if (status[k][12] && (load_seen_first < 0 || returned[k] < load_seen_first))
+        load_seen_first = returned[k];
+    end
+    if (status[count - 1][12] !== 1'b1 || int'(status[count - 1][11:8]) != set)
+      report_error($sformatf("STATUS %h after the CTRL write, set %0d not loaded", status[count - 1], set));
+    if (load_reads_first < 0 || returned[0] < load_reads_first)
+      load_reads_first = returned[0];
+    if (returned[count - 1] > load_reads_last)
+      load_reads_last = returned[count - 1];
+  endtask
+
+  // Set 0 at ratio 2 is cut to set 1 at ratio 1, and set 2 is then loaded
+  // into the path that ran set 0, whose history flag is still set. The
+  // delay before the load and the offset of the reads move in every round.
+  task automatic run_load_flag();
+    localparam int ROUNDS       = 64;
+    localparam int EPOCH_ROUNDS = 16;
+    localparam int ROUND_INPUTS = 800;
+    int delay;
+    int offset;
+
+    watchdog_cycles  = cycle + 200000;
+    load_reads_first = -1;
+    load_reads_last  = 0;
+    load_seen_first  = -1;
+    load_case("noise", 2);
+    rotate_sets();
+    reset_block(20, -1);
+    reg_write(ADDR_CLASS_MAP0, 32'h7654_3210);
+    program_sets(16'h0007);
+    reg_write(ADDR_SET_RELEASE, 32'h0007);
+    set_ctrl(CTRL_OVERRIDE | (32'h4 << CTRL_XFADE_LSB));
+    input_enable = 1'b1;
+    start_first(0, 1'b0);
+
+    for (int round = 0; round < ROUNDS; round++) begin
+      delay  = round * 200 / (ROUNDS - 1);
+      offset = round % 8;
+
+      // New epoch once the plan or the case would run out
+      if (round > 0 && (round % EPOCH_ROUNDS == 0 || input_ptr + ROUND_INPUTS > input_len)) begin
+        wait_outputs(8, 200);
+        set_ctrl(ctrl_value & ~CTRL_ENABLE);
+        input_enable = 1'b0;
+        rst_core_n   = 1'b0;
+        wait_cycles(20);
+        rst_core_n = 1'b1;
+        wait_cycles(20);
+        end_epoch();
+
+        // The plan and the output record start again at their first entry
+        plan_count = 0;
+        rx_count   = 0;
+        start_epoch();
+        set_class_value(0);
+        reg_write(ADDR_SET_RELEASE, 32'h0007);
+        input_enable = 1'b1;
+        start_first(0, 1'b0);
+      end
+
+      // Set 0, then the cut to set 1
+      if (active_set != 0) begin
+        set_class_value(0);
+        serve_switch(0, random_range(0, 12), random_range(0, 40), random_range(0, 6));
+      end
+      set_class_value(1);
+      serve_switch(1, random_range(0, 12), random_range(0, 40), random_range(0, 6));
+
+      // Set 2 into the path that ran set 0
+      wait_cycles(delay);
+      load_with_status_reads(2, offset);
+      serve_switch(2, random_range(0, 12), random_range(0, 40), random_range(0, 6));
+    end
+    wait_outputs(8, 200);
+    end_epoch();
+    $display("csf_tb: %0d loads, STATUS returned %0d to %0d cycles after the CTRL write, INCOMING_LOADED first seen at %0d",
+             ROUNDS, load_reads_first, load_reads_last, load_seen_first);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Detectors at ratio codes 1 to 3 and across ratio changes
+  // ---------------------------------------------------------------------------
+
+  localparam int     POLL_MAX    = 1024;
+  localparam longint LEVEL_NEVER = 64'h1FFF_FFFF;
+
+  // Cycles from the input sample that completes a window to the returned
+  // STATUS read that shows its level, through the cascade, the detector and
+  // the register port
+  localparam int LEVEL_DELAY = 48;
+
+  int          poll_count;
+  int          poll_cycle  [0:POLL_MAX-1];
+  logic [31:0] poll_status [0:POLL_MAX-1];
+
+  // Core reset alone, with the detector settings written ahead of it
+  task automatic detector_reset(logic [31:0] settings, longint upper_t1, longint upper_t2,
+                                longint lower_t1, longint lower_t2);
+    input_enable = 1'b0;
+    reg_write(ADDR_DET_CFG, settings);
+    write_threshold(0, upper_t1);
+    write_threshold(1, upper_t2);
+    write_threshold(2, 0);
+    write_threshold(3, lower_t1);
+    write_threshold(4, lower_t2);
+    write_threshold(5, 0);
+    rst_core_n = 1'b0;
+    wait_cycles(20);
+    rst_core_n = 1'b1;
+    wait_cycles(20);
+    end_epoch();
+    start_epoch();
+  endtask
+
+  // Tone of amplitude 5000, I = cos and Q = -sin, at 1/8 of the input rate
+  // (step 1) or 1/4 (step 2), followed by zeros
+  task automatic load_tone(int step, int count, int zeros);
+    int cosine [0:7];
+    int sample_i;
+    int sample_q;
+
+    cosine = '{5000, 3536, 0, -3536, -5000, -3536, 0, 3536};
+    for (int k = 0; k < count + zeros; k++) begin
+      sample_i     = (k < count) ? cosine[(step * k) % 8] : 0;
+      sample_q     = (k < count) ? -cosine[(step * k + 6) % 8] : 0;
+      input_mem[k] = {14'(sample_i), 14'(sample_q)};
+    end
+    input_len = count + zeros;
+  endtask
+
+  task automatic poll_status_for(int cycles);
+    int last;
+    last       = cycle + cycles;
+    poll_count = 0;
+    while (cycle < last && poll_count < POLL_MAX) begin
+      read_status(poll_status[poll_count]);
+      poll_cycle[poll_count] = cycle;
+      poll_count++;
+    end
+  endtask
+
+  function automatic int polled_level(int index, int detector);
+    return (detector == 0) ? int'(poll_status[index][25:24]) : int'(poll_status[index][27:26]);
+  endfunction
+
+  // The class follows the levels one cycle later, so a read may show the
+  // class of the levels in the read before
+  function automatic bit polled_class_right(int index);
+    int class_read;
+    class_read = int'(poll_status[index][23:20]);
+    if (class_read == 4 * polled_level(index, 0) + polled_level(index, 1))
+      return 1'b1;
+    return index > 0 && class_read == 4 * polled_level(index - 1, 0) + polled_level(index - 1, 1);
+  endfunction
+
+  // Every read shows the level from before the change or the one after it,
+  // the new level comes once, and no later than limit cycles after start
+  task automatic check_level_change(string what, int detector, int old_level, int new_level, int start, int limit);
+    int changed;
+    changed = (old_level == new_level) ? start : -1;
+    for (int k = 0; k < poll_count; k++) begin
+      if (!polled_class_right(k)) begin
+        report_error($sformatf("%s: STATUS %h, class not 4 * upper + lower", what, poll_status[k]));
+        return;
+      end
+      if (changed < 0 && polled_level(k, detector) == new_level)
+        changed = poll_cycle[k];
+      if (polled_level(k, detector) != ((changed < 0) ? old_level : new_level)) begin
+        report_error($sformatf("%s: %s level %0d in STATUS %h returned at cycle %0d, expected %0d then %0d",
+                               what, (detector == 0) ? "upper" : "lower", polled_level(k, detector),
+                               poll_status[k], poll_cycle[k], old_level, new_level));
+        return;
+      end
+    end
+    if (changed < 0 || changed > start + limit)
+      report_error($sformatf("%s: %s level not %0d within %0d cycles", what, (detector == 0) ? "upper" : "lower",
+                             new_level, limit));
+  endtask
+
+  // Check a read of STATUS against the levels of both detectors
+  task automatic expect_levels(int upper, int lower, string what);
+    logic [31:0] status;
+    read_status(status);
+    if (int'(status[25:24]) != upper || int'(status[27:26]) != lower || int'(status[23:20]) != 4 * upper + lower)
+      report_error($sformatf("%s: STATUS %h, expected levels %0d %0d class %0d", what, status, upper, lower,
+                             4 * upper + lower));
+  endtask
+
+  // Ratio change in a pause. A tone of 400 samples at ratio code 1, then code
+  // 2 and zeros. The first window of the code-2 stream holds v[51] and v[52],
+  // since v[50] takes u[98] and u[99], which came before the change. By the
+  // reference model its energies are 450,489 (upper) and 1,367,190 (lower),
+  // and the next window's are 858 and 744. Thresholds one above keep both
+  // levels at 0, and thresholds at the energies raise both to 1 for that
+  // window alone.
+  task automatic pause_change(bit at_energy);
+    longint upper;
+    longint lower;
+    int     rise;
+    int     fall;
+    int     seen [0:1];
+    string  setting;
+
+    upper   = at_energy ? 450_489 : 450_490;
+    lower   = at_energy ? 1_367_190 : 1_367_191;
+    setting = "one above";
+    if (at_energy)
+      setting = "at the energies";
+    detector_reset(32'h11, LEVEL_NEVER, LEVEL_NEVER, LEVEL_NEVER, LEVEL_NEVER);
+    load_tone(1, 400, 200);
+    input_len    = 400;
+    input_enable = 1'b1;
+    wait_inputs(400);
+    wait_cycles(700);
+    reg_write(ADDR_DET_CFG, 32'h21);
+    write_threshold(0, upper);
+    write_threshold(3, lower);
+    wait_cycles(200);
+    input_len = 600;
+    poll_status_for(1000);
+
+    // v[52] is complete with u[105], from input sample 423, and v[54] with
+    // input sample 439
+    rise = input_cycle[423];
+    fall = input_cycle[439] + LEVEL_DELAY;
+    seen = '{0, 0};
+    for (int k = 0; k < poll_count; k++) begin
+      if (!polled_class_right(k)) begin
+        report_error($sformatf("ratio change in a pause: STATUS %h, class not 4 * upper + lower", poll_status[k]));
+        break;
+      end
+      for (int detector = 0; detector < 2; detector++) begin
+        if (polled_level(k, detector) == 0)
+          continue;
+        seen[detector]++;
+        if ((!at_energy || polled_level(k, detector) != 1 || poll_cycle[k] <= rise || poll_cycle[k] > fall) &&
+            seen[detector] == 1)
+          report_error($sformatf("ratio change in a pause, thresholds %s: %s level %0d in STATUS %h returned at cycle %0d, window ends at input cycles %0d and %0d",
+                                 setting, (detector == 0) ? "upper" : "lower",
+                                 polled_level(k, detector), poll_status[k], poll_cycle[k], rise, input_cycle[439]));
+      end
+    end
+    if (at_energy && (seen[0] == 0 || seen[1] == 0))
+      report_error($sformatf("ratio change in a pause: level 1 read %0d times (upper) and %0d times (lower), expected both",
+                             seen[0], seen[1]));
+  endtask
+
+  task automatic streaming_change(int delay, longint lower_t1);
+    detector_reset(32'h0F, LEVEL_NEVER, LEVEL_NEVER, lower_t1, LEVEL_NEVER);
+    load_tone(2, 2000, 0);
+    input_enable = 1'b1;
+    wait_cycles(delay);
+    reg_write(ADDR_DET_CFG, 32'h11);
+    poll_status_for(1000);
+    check_level_change($sformatf("code 0 to 1 while streaming, %0d cycles in, LOWER_T1 %0d", delay, lower_t1),
+                       0, 0, 0, cycle, 0);
+    check_level_change($sformatf("code 0 to 1 while streaming, %0d cycles in, LOWER_T1 %0d", delay, lower_t1),
+                       1, 0, 0, cycle, 0);
+  endtask
+
+  // Window energies of the blocker_upper case at WINDOW 4, upper then lower
+  // for windows 0 to 2 of each code. They were computed with the reference
+  // model (cascade_complex, detector_powers, then the sum of 16 powers shifted
+  // by 4) on the case's input: code 1 from the core reset, code 2 from v[28]
+  // after a pause at input sample 212, and code 3 from v[41] after a pause at
+  // sample 632. Both pauses leave an odd number of samples of the new stream
+  // behind, so its first sample after the change is dropped.
+  localparam int     EXACT_WINDOW = 4;
+  localparam int     EXACT_STOP   [1:3]  = '{212, 632, 1440};
+  localparam longint EXACT_ENERGY [0:17] = '{105_555, 876_624, 17_271, 911_380, 18_471, 955_975,
+                                             3_113,   2_353,   4_003,  4_015,   2_471,  3_684,
+                                             2_828,   1_776,   2_166,  1_673,   1_801,  1_669};
+
+  // Thresholds for a window: at the energy (level 1), one above it (0), or
+  // both at it (2)
+  function automatic int exact_level(int code, int window, int detector);
+    return (code + window + detector + 1) % 3;
+  endfunction
+
+  task automatic exact_thresholds(int code, int window);
+    longint energy;
+    int     level;
+    for (int detector = 0; detector < 2; detector++) begin
+      energy = EXACT_ENERGY[6 * (code - 1) + 2 * window + detector];
+      level  = exact_level(code, window, detector);
+      write_threshold(3 * detector, (level == 0) ? energy + 1 : energy);
+      write_threshold(3 * detector + 1, (level == 2) ? energy : energy + 1);
+    end
+  endtask
+
+  // The level of every window is read just before the window ends and after
+  // it, so that each level changes at its own window's end
+  task automatic exact_segment(int code);
+    int first;
+    int last_input;
+    int upper;
+    int lower;
+
+    first = 0;
+    if (code > 1)
+      first = ((EXACT_STOP[code - 1] >> code) + 3) / 2;
+    upper = (code == 1) ? 0 : exact_level(code - 1, 2, 0);
+    lower = (code == 1) ? 0 : exact_level(code - 1, 2, 1);
+    input_len    = EXACT_STOP[code];
+    input_enable = 1'b1;
+    for (int window = 0; window < 3; window++) begin
+      last_input = (2 * (first + (window + 1) * (1 << EXACT_WINDOW) - 1) + 2) * (1 << code) - 1;
+      wait_inputs(last_input - 3);
+      expect_levels(upper, lower, $sformatf("code %0d, before the end of window %0d", code, window));
+      upper = exact_level(code, window, 0);
+      lower = exact_level(code, window, 1);
+      wait_inputs(last_input + 1);
+      wait_cycles(LEVEL_DELAY);
+      expect_levels(upper, lower, $sformatf("code %0d, after the end of window %0d", code, window));
+      if (window < 2)
+        exact_thresholds(code, window + 1);
+    end
+    wait_inputs(EXACT_STOP[code]);
+    wait_cycles(700);
+  endtask
+
+  task automatic run_detector_ratio();
+    watchdog_cycles = cycle + 60000;
+    reset_block(20, -1);
+
+    // Change in a pause, thresholds one above the energies, then at them
+    pause_change(1'b0);
+    pause_change(1'b1);
+
+    // Code 0 to 1 while a tone at a quarter of the input rate streams, the
+    // change placed on every phase of the code-0 outputs. Every power of the
+    // code-1 stream is 781,250 in both bands, so a lower window above
+    // 3,000,000, or above 781,250, holds an old sample.
+    for (int delay = 1200; delay < 1208; delay++)
+      streaming_change(delay, 3_000_000);
+    streaming_change(1200, 781_251);
+    write_threshold(0, 781_250);
+    write_threshold(1, 781_251);
+    write_threshold(3, 781_250);
+    write_threshold(4, 781_251);
+    wait_cycles(100);
+    expect_levels(1, 1, "code 1, thresholds at the tone's energy");
+
+    // Code 1 to 2 and 2 to 3 while a tone at an eighth of the input rate
+    // streams. Its window energies are 0 (upper) and 23,775,376 (lower) at
+    // code 1, 742,981 for both at code 2 and 0 at code 3.
+    detector_reset(32'h11, 742_981, 742_982, 742_981, 742_982);
+    load_tone(1, 3000, 0);
+    input_enable = 1'b1;
+    wait_inputs(400);
+    expect_levels(0, 2, "code 1 on the tone");
+    reg_write(ADDR_DET_CFG, 32'h21);
+    poll_status_for(600);
+    check_level_change("code 1 to 2 while streaming", 0, 0, 1, poll_cycle[0], 250);
+    check_level_change("code 1 to 2 while streaming", 1, 2, 1, poll_cycle[0], 250);
+    reg_write(ADDR_DET_CFG, 32'h31);
+    poll_status_for(600);
+    check_level_change("code 2 to 3 while streaming", 0, 1, 0, poll_cycle[0], 400);
+    check_level_change("code 2 to 3 while streaming", 1, 1, 0, poll_cycle[0], 400);
+
+    // Exact window energies at codes 1, 2 and 3, each code after a pause
+    load_case("blocker_upper", 1);
+    detector_reset(32'h10 | EXACT_WINDOW, LEVEL_NEVER, LEVEL_NEVER, LEVEL_NEVER, LEVEL_NEVER);
+    exact_thresholds(1, 0);
+    exact_segment(1);
+    for (int code = 2; code <= 3; code++) begin
+      reg_write(ADDR_DET_CFG, 32'((code << 4) | EXACT_WINDOW));
+      expect_levels(exact_level(code - 1, 2, 0), exact_level(code - 1, 2, 1),
+                    $sformatf("levels kept over the change to code %0d", code));
+      exact_thresholds(code, 0);
+      exact_segment(code);
+    end
+    end_epoch();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Gain-loop handshake races
   // ---------------------------------------------------------------------------
 
@@ -3148,6 +3607,7 @@
     wait (run_go);
     if (test_name == "cut") begin
       run_cut();
+      run_load_flag();
       run_done = 1'b1;
     end
   end
@@ -3204,6 +3664,23 @@
     wait (run_go);
     if (test_name == "detectors") begin
       run_detectors();
+      run_detector_ratio();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "load_flag") begin
+      run_load_flag();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "detector_ratio") begin
+      run_detector_ratio();
       run_done = 1'b1;
     end
   end
@@ -3295,6 +3772,19 @@
       test_name = "workload";
     void'($value$plusargs("seed=%d", random_state));
     load_sets();
+
+    // These runs are known ahead of the list below, which the product
+    // patches extend, and end here. The process then waits, because the
+    // two-state simulator carries on to the end of the time step after
+    // $finish.
+    if (test_name inside {"load_flag", "detector_ratio"}) begin
+      $display("csf_tb: test %s", test_name);
+      run_go = 1'b1;
+      wait (run_done);
+      finish_run();
+      forever
+        @(tick);
+    end
     $display("csf_tb: test %s", test_name);
 
     if (!(test_name inside {"workload", "bw20", "crossfade", "cut", "timeout", "ownership", "core_reset",
