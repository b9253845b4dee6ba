--- a/tb/das_demod_tb.sv
+++ b/tb/das_demod_tb.sv
@@ -40,6 +40,12 @@
   localparam int REG_NCO_OFFSET = 'h10;
   localparam int REG_GAIN = 'h18;
   localparam logic [31:0] ID_VALUE = {16'hDA5D, 8'h01, 8'(NUM_FREQ)};
+  localparam logic [31:0] STATUS_OVERRUN = 32'h01;
+  localparam logic [31:0] STATUS_BIST_BUSY = 32'h02;
+  localparam logic [31:0] STATUS_BIST_DONE = 32'h04;
+  localparam logic [31:0] STATUS_FADED = 32'h10;
+  localparam logic [31:0] THRESHOLD_MAX = 32'h00FF_FFFF;
+  localparam int FADE_RANGE = 16;
   localparam logic [7:0] STATUS_ACCEPTED = 8'h5A;
   localparam logic [7:0] STATUS_REFUSED = 8'h00;
 
@@ -83,10 +89,14 @@
   real period_ns = 10.0;
   int errors = 0;
   bit finished = 1'b0;
+  bit watchdog_started = 1'b0;
+  realtime watchdog_end = 0.0;
+  real watchdog_limit = 0.0;
 
   // Clock and edge numbering
   bit clock_running = 1'b1;
   longint edge_count = 0;
+  realtime last_edge_time = 0.0;
   longint out_clk_edges = 0;
 
   // Reset release
@@ -134,6 +144,8 @@
   longint records_seen = 0;
   int records_checked = 0;
   int records_cut = 0;
+  longint cut_launch = 0;
+  int cut_bytes = 0;
   bit gap_seen = 1'b0;
   int gap_min = 0;
   int gap_max = 0;
@@ -180,11 +192,18 @@
     $finish;
   endtask
 
+  // A second call moves the deadline, so a run can hold several parts
   task automatic start_watchdog(input real limit_ns);
+    watchdog_end = $realtime + limit_ns;
+    watchdog_limit = limit_ns;
+    if (watchdog_started)
+      return;
+    watchdog_started = 1'b1;
     fork
       begin
-        #(limit_ns);
-        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
+        while ($realtime < watchdog_end)
+          #(watchdog_end - $realtime);
+        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_limit));
         finish_run();
       end
     join_none
@@ -204,6 +223,7 @@
   // assumes the core is out of reset earlier than the synchronizer allows.
   always @(posedge adc_clk) begin
     edge_count = edge_count + 1;
+    last_edge_time = $realtime;
     if (rst_n && !core_ready && $realtime > rst_rise_time) begin
       ready_edges = ready_edges + 1;
       if (ready_edges == 3) begin
@@ -433,6 +453,8 @@
           if (byte_index != 0) begin
             if (allow_cut) begin
               records_cut++;
+              cut_launch = record_launch;
+              cut_bytes = byte_index;
               note($sformatf("record launched at edge %0d cut after %0d bytes by the restart", record_launch, byte_index));
             end else begin
               fail($sformatf("record launched at edge %0d has only %0d bytes", record_launch, byte_index));
@@ -1124,6 +1146,311 @@
     reg_expect(REG_STATUS, 32'h4, "STATUS at the end");
   endtask
 
+  // Check a pulse's records and fade flags
+  task automatic expect_fade_pulse(input longint start_edge, input int range, input bit nohist, input bit fade,
+                                   input string label, output longint last_fade_launch);
+    longint last_word;
+    record_t r;
+    last_word = start_edge + longint'(range * D) - 1;
+    wait (edge_count >= last_word + RECORD_MARGIN);
+    last_fade_launch = -1;
+    if (record_queue.size() != range)
+      fail($sformatf("%s: %0d records, expected %0d", label, record_queue.size(), range));
+    for (int p = 0; p < record_queue.size(); p++) begin
+      r = record_queue[p];
+      if (r.frame != (p == 0))
+        fail($sformatf("%s: position %0d has out_frame %0d", label, p, r.frame));
+      note_latency(int'(r.launch - start_edge) - (p * D + D - 1), $sformatf("%s position %0d", label, p));
+      if (r.word[6] != nohist)
+        fail($sformatf("%s: position %0d no-history flag %0d, expected %0d", label, p, r.word[6], nohist));
+      if (r.word[7] != fade)
+        fail($sformatf("%s: position %0d fade flag %0d, expected %0d (quality %02h)", label, p, r.word[7], fade,
+                       r.word[7:0]));
+      if (r.word[7])
+        last_fade_launch = r.launch;
+    end
+    record_queue.delete();
+  endtask
+
+  task automatic fade_pulse(input bit nohist, input bit fade, input string label);
+    longint start_edge;
+    longint last_fade_launch;
+    expect_no_records({label, ", before the pulse"});
+    send_pulse(start_edge);
+    expect_fade_pulse(start_edge, FADE_RANGE, nohist, fade, label, last_fade_launch);
+  endtask
+
+  task automatic overrun_pulse(input string label);
+    longint start_edge;
+    longint second_edge;
+    longint last_fade_launch;
+    expect_no_records({label, ", before the pulse"});
+    send_pulse(start_edge);
+    repeat (40) @(posedge adc_clk);
+    send_pulse(second_edge);
+    expect_fade_pulse(start_edge, FADE_RANGE, 1'b0, 1'b0, label, last_fade_launch);
+  endtask
+
+  // Time of an adc_clk rising edge, counted from the last one
+  function automatic realtime edge_time(input longint number);
+    return last_edge_time + real'(number - edge_count) * period_ns;
+  endfunction
+
+  // Place edge 40 of a write phase cycles after a given adc_clk edge
+  // A restart may cut a record from edge 40 on, so the cut window opens then.
+  task automatic write_at(input int address, input logic [31:0] data, input longint edge40, input real phase,
+                          input string label);
+    realtime start;
+    start = edge_time(edge40) + phase * period_ns - 39.5 * SPI_PERIOD;
+    if (start < $realtime || start < cs_rise_time + CS_GAP_MIN) begin
+      fail($sformatf("%s: write frame for edge %0d cannot start in time", label, edge40));
+      return;
+    end
+    #(start - $realtime);
+    fork
+      spi_write_frame(address, data, 40, CS_GAP_MIN, 1'b1);
+      begin
+        #(39.5 * SPI_PERIOD - 0.5);
+        if (address == REG_CONTROL)
+          allow_cut = 1'b1;
+      end
+    join
+    if (edge40_edge != edge40)
+      fail($sformatf("%s: edge 40 came after adc_clk edge %0d, aimed at %0d", label, edge40_edge, edge40));
+  endtask
+
+  // Measure the edges from edge 40 to the edge where a restart acts
+  // The restart acts at the edge where out_valid falls inside a record. It is
+  // aimed at the middle of the pulse's last record for each guess of the delay
+  // in turn, until a record is seen cut.
+  task automatic measure_restart(input real phase, input bit fading, output int restart_cycles);
+    longint start_edge;
+    longint last_launch;
+    longint act_edge;
+    int cut_before;
+    int fades;
+    bit expect_fades;
+    int guesses[3];
+    guesses = '{4, 2, 6};
+    restart_cycles = -1;
+    expect_fades = fading;
+    foreach (guesses[g]) begin
+      expect_no_records("before the restart measurement");
+      send_pulse(start_edge);
+      @(negedge adc_clk);
+      last_launch = start_edge + longint'(FADE_RANGE * D - 1 + latency_first);
+      cut_before = records_cut;
+      write_at(REG_CONTROL, 32'h5, last_launch + 2 - longint'(guesses[g]), phase, "restart measurement");
+      repeat (LATENCY_LIMIT + 4 * D) @(posedge adc_clk);
+      allow_cut = 1'b0;
+      fades = 0;
+      foreach (record_queue[i])
+        fades += int'(record_queue[i].word[7]);
+      record_queue.delete();
+      if (records_cut > cut_before && cut_launch == last_launch) begin
+        act_edge = cut_launch + longint'(cut_bytes);
+        restart_cycles = int'(act_edge - edge40_edge);
+        note($sformatf("restart with edge 40 at phase %0.2f acts %0d edges later, %0d fading records sent", phase,
+                       restart_cycles, fades));
+        if (expect_fades && fades != FADE_RANGE - 1)
+          fail($sformatf("restart measurement: %0d fading records before the restart, expected %0d", fades,
+                         FADE_RANGE - 1));
+        break;
+      end
+      expect_fades = 1'b0;
+    end
+    if (restart_cycles < 0)
+      fail($sformatf("no restart with edge 40 at phase %0.2f cut the last record", phase));
+    else if (restart_cycles < 2 || restart_cycles > COMMIT_CYCLES + 1)
+      fail($sformatf("restart acts %0d edges after edge 40, expected 2 to %0d", restart_cycles, COMMIT_CYCLES + 1));
+  endtask
+
+  // Aim a restart at byte 0 of a pulse's first record
+  // The record would fade, as the pulse has history and THRESHOLD is at its
+  // maximum. A restart that acts at its launch edge drops it and still sets
+  // the flag, one that acts an edge earlier drops it without setting it.
+  task automatic restart_at_first_record(input real phase, input int restart_cycles, input int early,
+                                         input logic [31:0] initial_status,
+                                         input logic [31:0] expected);
+    longint pulse_at;
+    longint start_edge;
+    longint act_edge;
+    int cut_before;
+    string label;
+    label = $sformatf("restart %0d edges before the first record", early);
+    reg_expect(REG_STATUS, initial_status, {label, ", STATUS before"});
+    expect_no_records({label, ", before the pulse"});
+    @(posedge adc_clk);
+    #(period_ns / 4.0);
+    pulse_at = edge_count + longint'($ceil(40.0 * SPI_PERIOD / period_ns)) + 20;
+    act_edge = pulse_at + longint'(D - 1 + latency_first - early);
+    cut_before = records_cut;
+    fork
+      write_at(REG_CONTROL, 32'h5, act_edge - longint'(restart_cycles), phase, label);
+      begin
+        wait (edge_count == pulse_at - 1);
+        #(period_ns / 4.0);
+        send_pulse(start_edge);
+        if (start_edge != pulse_at)
+          fail($sformatf("%s: pulse started at edge %0d, planned %0d", label, start_edge, pulse_at));
+      end
+    join
+    repeat (LATENCY_LIMIT + 4 * D) @(posedge adc_clk);
+    allow_cut = 1'b0;
+    if (record_queue.size() != 0 || records_cut != cut_before)
+      fail($sformatf("%s: %0d records and %0d cut ones of a pulse whose first record should be dropped", label,
+                     record_queue.size(), records_cut - cut_before));
+    record_queue.delete();
+    reg_expect(REG_STATUS, expected, label);
+    fade_pulse(1'b1, 1'b0, {label, ", next pulse"});
+  endtask
+
+  // Clear the flag around the last fading record of a pulse
+  // The record sets the flag at the edge that launches its byte 0, and edge 40
+  // of the write comes offset edges after that edge, plus phase. A write takes
+  // effect one edge before a restart written at the same phase acts, because
+  // the restart acts in the second cycle after its write takes effect. The
+  // measured restart delay so gives the exact edge of the clear, and a clear
+  // at the launch edge itself must leave the flag set. The bounds of the
+  // interface specification are checked as well.
+  task automatic clear_near_fade(input real phase, input int restart_cycles, input int offset,
+                                 input logic [31:0] other_bits, output bit kept);
+    longint start_edge;
+    longint predicted;
+    longint last_fade_launch;
+    longint commit_edge;
+    realtime edge40_at;
+    realtime launch_at;
+    logic [31:0] status;
+    logic [31:0] expected;
+    bit set_exact;
+    string label;
+    label = $sformatf("clear %0d edges from the last fade, phase %0.2f", offset, phase);
+    expect_no_records({label, ", before the pulse"});
+    send_pulse(start_edge);
+    @(negedge adc_clk);
+    predicted = start_edge + longint'(FADE_RANGE * D - 1 + latency_first);
+    write_at(REG_STATUS, STATUS_FADED, predicted + longint'(offset), phase, label);
+    edge40_at = edge40_time;
+    commit_edge = edge40_edge + longint'(restart_cycles - 1);
+    expect_fade_pulse(start_edge, FADE_RANGE, 1'b0, 1'b1, label, last_fade_launch);
+    launch_at = edge_time(last_fade_launch);
+    reg_read(REG_STATUS, status);
+    kept = status[4];
+    set_exact = commit_edge <= last_fade_launch;
+    expected = other_bits | (set_exact ? STATUS_FADED : 32'h0);
+    if (status != expected)
+      fail($sformatf("%s: STATUS %08h, expected %08h as the write takes effect at edge %0d and the last fade at %0d",
+                     label, status, expected, commit_edge, last_fade_launch));
+    if (launch_at - edge40_at >= 5.0 * period_ns && !status[4])
+      fail($sformatf("%s: flag cleared by a write whose edge 40 came 5 cycles before the fade", label));
+    if (edge40_at > launch_at && status[4])
+      fail($sformatf("%s: flag set after a write whose edge 40 came after the fade", label));
+  endtask
+
+  // STATUS.faded from the pins
+  task automatic run_faded();
+    logic [31:0] status;
+    longint bist_edge;
+    longint cycles;
+    real phases[3];
+    int restart_cycles[3];
+    bit kept;
+    string outcomes;
+    phases = '{0.2, 0.5, 0.8};
+    start_watchdog(2.0e6);
+    drive_mode = DRIVE_DIRECTED;
+    model_run = 1'b0;
+    record_queue.delete();
+    pulse_reset(3.0 * period_ns);
+    wait (core_ready);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n");
+
+    note("no-history pulse under the threshold");
+    configure_pulse(FADE_RANGE, 0);
+    reg_write(REG_THRESHOLD, THRESHOLD_MAX);
+    fade_pulse(1'b1, 1'b0, "no-history pulse");
+    reg_expect(REG_STATUS, 32'h0, "after a no-history pulse under the threshold");
+
+    note("fading pulse, then pulses without fades");
+    fade_pulse(1'b0, 1'b1, "fading pulse");
+    reg_expect(REG_STATUS, STATUS_FADED, "after a fading pulse");
+    reg_write(REG_THRESHOLD, 32'h0);
+    fade_pulse(1'b0, 1'b0, "first pulse without fades");
+    reg_expect(REG_STATUS, STATUS_FADED, "after a pulse without fades");
+    fade_pulse(1'b0, 1'b0, "second pulse without fades");
+    reg_expect(REG_STATUS, STATUS_FADED, "after two pulses without fades");
+
+    note("writes to STATUS with and without bit 4");
+    reg_write(REG_STATUS, 32'h0);
+    reg_expect(REG_STATUS, STATUS_FADED, "after writing 0 to STATUS");
+    reg_write(REG_STATUS, ~STATUS_FADED);
+    reg_expect(REG_STATUS, STATUS_FADED, "after writing FFFFFFEF to STATUS");
+    overrun_pulse("pulse with an overrun");
+    reg_expect(REG_STATUS, STATUS_FADED | STATUS_OVERRUN, "after an overrun");
+    reg_write(REG_STATUS, STATUS_OVERRUN);
+    reg_expect(REG_STATUS, STATUS_FADED, "after writing 1 to STATUS");
+    overrun_pulse("second pulse with an overrun");
+    reg_expect(REG_STATUS, STATUS_FADED | STATUS_OVERRUN, "after a second overrun");
+    reg_write(REG_STATUS, STATUS_FADED);
+    reg_expect(REG_STATUS, STATUS_OVERRUN, "after writing 10 to STATUS");
+    reg_write(REG_STATUS, ~STATUS_FADED);
+    reg_expect(REG_STATUS, 32'h0, "after writing FFFFFFEF to STATUS with overrun set");
+
+    note("CONTROL.restart keeps the flag");
+    reg_write(REG_THRESHOLD, THRESHOLD_MAX);
+    fade_pulse(1'b0, 1'b1, "fading pulse before the restarts");
+    reg_expect(REG_STATUS, STATUS_FADED, "before the restarts");
+    reg_write(REG_CONTROL, 32'h5);
+    reg_expect(REG_STATUS, STATUS_FADED, "after a restart between pulses");
+    reg_write(REG_STATUS, STATUS_FADED);
+    reg_expect(REG_STATUS, 32'h0, "after clearing the flag");
+    fade_pulse(1'b1, 1'b0, "no-history pulse after the restart");
+    reg_expect(REG_STATUS, 32'h0, "after the no-history pulse that follows a restart");
+
+    // Measure the restart delay at each phase, the first time in a fading pulse
+    foreach (phases[i])
+      measure_restart(phases[i], i == 0, restart_cycles[i]);
+    reg_expect(REG_STATUS, STATUS_FADED, "after restarts during pulses, the first one fading");
+
+    note("BIST keeps the flag");
+    reg_write(REG_CONTROL, 32'h9);
+    bist_edge = edge_count;
+    reg_expect(REG_STATUS, STATUS_FADED | STATUS_BIST_BUSY, "right after the BIST start");
+    wait_bist(bist_edge, cycles);
+    reg_expect(REG_STATUS, STATUS_FADED | STATUS_BIST_DONE, "after BIST");
+    fade_pulse(1'b1, 1'b0, "no-history pulse after BIST");
+
+    note("restart at the first record of a fading pulse");
+    reg_write(REG_STATUS, STATUS_FADED);
+    restart_at_first_record(phases[1], restart_cycles[1], 1, STATUS_BIST_DONE, STATUS_BIST_DONE);
+    restart_at_first_record(phases[1], restart_cycles[1], 0, STATUS_BIST_DONE, STATUS_FADED | STATUS_BIST_DONE);
+
+    note("STATUS write of 0x10 swept across the last fading record");
+    foreach (phases[i]) begin
+      outcomes = "";
+      for (int offset = -8; offset <= 1; offset++) begin
+        clear_near_fade(phases[i], restart_cycles[i], offset, STATUS_BIST_DONE, kept);
+        outcomes = {outcomes, kept ? "1" : "0"};
+      end
+      note($sformatf("edge 40 at %0.2f cycles after edges -8 to 1 from the last fade: faded %s", phases[i], outcomes));
+    end
+
+    note("rst_n clears the flag");
+    fade_pulse(1'b0, 1'b1, "fading pulse before rst_n");
+    reg_expect(REG_STATUS, STATUS_FADED | STATUS_BIST_DONE, "before rst_n");
+    pulse_reset(3.0 * period_ns);
+    wait (core_ready);
+    reg_expect(REG_STATUS, 32'h0, "after rst_n");
+  endtask
+
+  // Fade cases, then STATUS.faded from the pins
+  task automatic run_fade();
+    run_model("fade");
+    run_model("faded");
+    run_faded();
+  endtask
+
   // Case files
   function automatic bit file_exists(input string path);
     int fd;
@@ -1227,6 +1554,45 @@
     end
   endtask
 
+  // Check STATUS.faded at the end of a case
+  // The last rst_n or STATUS write of bit 4 in the operations clears the flag,
+  // and a fading record sets it by the launch of its byte 0. The model refuses
+  // a case where that launch may fall inside the window of the clear.
+  task automatic check_case_faded(input string name);
+    logic [80:0] op;
+    longint clear_index;
+    longint last_index;
+    bit faded;
+    bit open;
+    logic [31:0] status;
+    clear_index = -1;
+    for (int n = 0; n < ops_len; n++) begin
+      op = ops_mem[OPS_BITS'(n)];
+      if (op[79:72] == 8'h03 || (op[79:72] == 8'h01 && int'(op[46:40]) == REG_STATUS && op[4]))
+        clear_index = longint'(op[71:48]);
+    end
+    faded = 1'b0;
+    open = 1'b0;
+    for (int i = 0; i < exp_len; i++) begin
+      last_index = longint'(exp_mem[EXP_BITS'(i)][63:40]);
+      if (exp_mem[EXP_BITS'(i)][7]) begin
+        if (clear_index < 0 || last_index > clear_index + longint'(WRITE_WINDOW))
+          faded = 1'b1;
+        else if (last_index + longint'(LATENCY_LIMIT) >= clear_index)
+          open = 1'b1;
+      end
+    end
+    if (open && !faded) begin
+      fail($sformatf("case %s: a fading record may leave inside the window of the last clear", name));
+      return;
+    end
+    reg_read(REG_STATUS, status);
+    if (status[4] != faded)
+      fail($sformatf("case %s: STATUS %08h at the end, expected faded %0d", name, status, faded));
+    else
+      note($sformatf("STATUS %08h at the end of the case, faded %0d as expected", status, faded));
+  endtask
+
   // Model run
   task automatic run_model(input string name);
     bit ok;
@@ -1238,6 +1604,9 @@
       return;
     note($sformatf("%0d samples, %0d operations, %0d expected records", adc_len, ops_len, exp_len));
     model_run = 1'b1;
+    records_checked = 0;
+    ops_delayed = 0;
+    ops_delay_max = 0.0;
     span = longint'(adc_len);
     if (exp_len > 0) begin
       last_index = longint'(exp_mem[EXP_BITS'(exp_len - 1)][63:40]);
@@ -1269,6 +1638,7 @@
     note($sformatf("records checked %0d of %0d", records_checked, exp_len));
     if (latency_seen)
       note($sformatf("latency %0d to %0d cycles", latency_min, latency_max));
+    check_case_faded(name);
     if (name == "workload") begin
       if (!gap_seen || !latency_seen)
         fail("workload gave no figures");
@@ -1299,7 +1669,8 @@
       "spi": run_spi();
       "resets": run_resets();
       "bist": run_bist();
-      "workload", "r1", "r2", "r3", "r4", "fade", "collide", "overrun", "offset": run_model(test_name);
+      "fade": run_fade();
+      "workload", "r1", "r2", "r3", "r4", "collide", "overrun", "offset": run_model(test_name);
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     repeat (D) @(posedge adc_clk);
