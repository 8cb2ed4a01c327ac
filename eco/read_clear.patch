diff --git a/design.json b/design.json
index 234c025..5cfb48f 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=pn_offsets",
       "+test=saturation +then=late_path_feedback",
       "+test=strobes +then=strobe_discard",
-      "+test=registers"
+      "+test=registers +then=clearing_reads"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/ingoda_dfe_model.sv b/model/ingoda_dfe_model.sv
index 256f940..481cf71 100644
--- a/model/ingoda_dfe_model.sv
+++ b/model/ingoda_dfe_model.sv
@@ -43,10 +43,12 @@ package ingoda_dfe_model_pkg;
   localparam bit [7:0] ADDR_OVERRUNS = 8'h03;
   localparam bit [7:0] ADDR_ERROR_DROPS = 8'h04;
   localparam bit [7:0] ADDR_CHIP_COUNT = 8'h05;
+  localparam bit [7:0] ADDR_REVISION = 8'h06;
   localparam bit [7:0] ADDR_TAP_SELECT = 8'h10;
   localparam bit [7:0] ADDR_TAP_DATA = 8'h11;
   localparam bit [7:0] ADDR_FB_TAP = 8'h20;
   localparam bit [31:0] ID_VALUE = 32'h4944_4645;
+  localparam bit [31:0] REVISION_VALUE = 32'd1;
   localparam bit [10:0] CONTROL_RESET = 11'h723;
   localparam int FF_ADAPT_BIT = 8;
   localparam int FB_ADAPT_BIT = 9;
@@ -444,6 +446,7 @@ package ingoda_dfe_model_pkg;
         ADDR_OVERRUNS: return overruns;
         ADDR_ERROR_DROPS: return error_drops;
         ADDR_CHIP_COUNT: return formed & 32'hffff;
+        ADDR_REVISION: return REVISION_VALUE;
         ADDR_TAP_SELECT: return {24'h0, tap_select};
         ADDR_TAP_DATA: begin
           k = int'(tap_select[6:0]);
@@ -455,6 +458,15 @@ package ingoda_dfe_model_pkg;
       endcase
     endfunction
 
+    // A read of a counter returns it and clears it.
+    function bit [31:0] read_access(bit [7:0] addr);
+      bit [31:0] value;
+      value = read_register(addr);
+      if (addr == ADDR_OVERRUNS) overruns = 0;
+      if (addr == ADDR_ERROR_DROPS) error_drops = 0;
+      return value;
+    endfunction
+
     function int formed_count();
       return formed;
     endfunction
diff --git a/rtl/ingoda_dfe_pkg.sv b/rtl/ingoda_dfe_pkg.sv
index 1b179f2..9394ffb 100644
--- a/rtl/ingoda_dfe_pkg.sv
+++ b/rtl/ingoda_dfe_pkg.sv
@@ -57,10 +57,12 @@ package ingoda_dfe_pkg;
   parameter logic [7:0] ADDR_OVERRUNS = 8'h03;
   parameter logic [7:0] ADDR_ERROR_DROPS = 8'h04;
   parameter logic [7:0] ADDR_CHIP_COUNT = 8'h05;
+  parameter logic [7:0] ADDR_REVISION = 8'h06;
   parameter logic [7:0] ADDR_TAP_SELECT = 8'h10;
   parameter logic [7:0] ADDR_TAP_DATA = 8'h11;
   parameter logic [7:0] ADDR_FB_TAP = 8'h20;
   parameter logic [31:0] ID_VALUE = 32'h4944_4645;
+  parameter logic [31:0] REVISION_VALUE = 32'd1;
   parameter logic [31:0] CONTROL_RESET = 32'h0000_0723;
 
   // control register fields
diff --git a/rtl/slot_sequencer.sv b/rtl/slot_sequencer.sv
index 625d8a8..66e1244 100644
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -605,8 +605,8 @@ module slot_sequencer
   assign access_allowed = ready_q & (phase_q == PHASE_IDLE) & fb_idle & (~access_to_taps | (settle_q == '0));
   assign perform_access = access_pending & access_allowed & (access_wait_q == '0);
   assign write_registers = perform_access & access_write;
-  assign clear_overruns = write_registers & (access_addr == ADDR_OVERRUNS);
-  assign clear_error_drops = write_registers & (access_addr == ADDR_ERROR_DROPS);
+  assign clear_overruns = perform_access & (access_addr == ADDR_OVERRUNS);
+  assign clear_error_drops = perform_access & (access_addr == ADDR_ERROR_DROPS);
 
   always_comb begin
     unique case (access_addr)
@@ -616,6 +616,7 @@ module slot_sequencer
       ADDR_OVERRUNS: register_value = {16'd0, overruns_q};
       ADDR_ERROR_DROPS: register_value = {16'd0, error_drops_q};
       ADDR_CHIP_COUNT: register_value = {16'd0, chip_count_q};
+      ADDR_REVISION: register_value = REVISION_VALUE;
       ADDR_TAP_SELECT: register_value = {24'd0, tap_select_q};
       default: register_value = '0;
     endcase
@@ -637,7 +638,7 @@ module slot_sequencer
     end
   end
 
-  // count events, keeping one that meets a clearing write
+  // count events, keeping one that meets a clearing read or write
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overruns_q <= '0;
diff --git a/tb/ingoda_dfe_tb.sv b/tb/ingoda_dfe_tb.sv
index 6ec35dc..9c03727 100644
--- a/tb/ingoda_dfe_tb.sv
+++ b/tb/ingoda_dfe_tb.sv
@@ -305,6 +305,7 @@ module ingoda_dfe_tb;
       index = int'(addr - ADDR_FB_TAP);
     end
     transfer(1'b1, addr, data, rdata, seen_request, seen_ack);
+    sb.counter_written(addr);
     if (rdata[31:16] != 16'h0) sb.fail($sformatf("write acknowledge of %02h has %08h, upper half not zero", addr, rdata));
     sb.write_done(addr, data, full_count(rdata[15:0], seen_request), seen_request, seen_ack, feedback, antenna, index);
     if (addr == ADDR_TAP_SELECT) begin
@@ -317,6 +318,7 @@ module ingoda_dfe_tb;
     int seen_request;
     int seen_ack;
     transfer(1'b0, addr, 32'h0, value, seen_request, seen_ack);
+    sb.counter_read(addr, value);
   endtask
 
   task automatic expect_register(bit [7:0] addr, bit [31:0] expected, string what);
@@ -363,12 +365,19 @@ module ingoda_dfe_tb;
   // registers against the model once the core is idle
   task automatic compare_registers(string where);
     bit [31:0] value;
-    bit [7:0] addresses[6];
-    addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_OVERRUNS, ADDR_ERROR_DROPS, ADDR_CHIP_COUNT};
+    bit [7:0] addresses[7];
+    addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_OVERRUNS, ADDR_ERROR_DROPS, ADDR_CHIP_COUNT, ADDR_REVISION};
     sb.flush();
     foreach (addresses[a]) begin
       read_register(addresses[a], value);
-      if (addresses[a] == ADDR_OVERRUNS && !overrun_count_known) continue;
+      if (addresses[a] == ADDR_OVERRUNS && !overrun_count_known) begin
+        sb.forget_counter(ADDR_OVERRUNS);
+        continue;
+      end
+      if (addresses[a] == ADDR_OVERRUNS || addresses[a] == ADDR_ERROR_DROPS) begin
+        sb.check_counter(addresses[a], where);
+        continue;
+      end
       if (value !== sb.model.read_register(addresses[a]))
         sb.fail($sformatf("%s: register %02h reads %08h, model %08h", where, addresses[a], value,
                           sb.model.read_register(addresses[a])));
@@ -1157,10 +1166,11 @@ module ingoda_dfe_tb;
   task automatic test_registers();
     bit [31:0] value;
     int first;
+    int total;
     bit [7:0] unmapped[$];
     bit [31:0] controls[$];
     bit [7:0] selects[$];
-    unmapped = '{8'h06, 8'h0F, 8'h12, 8'h1F, 8'h30, 8'h7F, 8'h80, 8'hFF};
+    unmapped = '{8'h07, 8'h0F, 8'h12, 8'h1F, 8'h30, 8'h7F, 8'h80, 8'hFF};
     controls = '{32'h5A5, 32'h0, 32'h7FF, 32'h2DA};
     selects = '{8'h60, 8'hE4, 8'h7F, 8'hFF};
     power_on();
@@ -1172,6 +1182,7 @@ module ingoda_dfe_tb;
     expect_register(ADDR_OVERRUNS, 32'h0, "OVERRUNS after reset");
     expect_register(ADDR_ERROR_DROPS, 32'h0, "ERROR_DROPS after reset");
     expect_register(ADDR_CHIP_COUNT, 32'h0, "CHIP_COUNT after reset");
+    expect_register(ADDR_REVISION, REVISION_VALUE, "REVISION after reset");
     compare_taps(1'b1, "initial taps");
 
     // unmapped addresses read zero and ignore writes
@@ -1185,9 +1196,11 @@ module ingoda_dfe_tb;
     write_register(ADDR_ID, 32'h0);
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     write_register(ADDR_CHIP_COUNT, 32'h0000_1234);
+    write_register(ADDR_REVISION, 32'h0000_0000);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
     expect_register(ADDR_CHIP_COUNT, 32'h0, "CHIP_COUNT after a write");
+    expect_register(ADDR_REVISION, REVISION_VALUE, "REVISION after a write");
 
     // CONTROL fields
     foreach (controls[v]) begin
@@ -1238,6 +1251,7 @@ module ingoda_dfe_tb;
       read_register(ADDR_OVERRUNS, value);
       first++;
     end
+    total = value;
     $display("%t first overrun after %0d back-to-back reads, %0d chips formed at the fast rate", $realtime, first,
              sb.chips_since_reset - 120);
     drain();
@@ -1247,7 +1261,8 @@ module ingoda_dfe_tb;
     sb.overrun_cut();
     overrun_count_known = 1'b0;
     read_register(ADDR_OVERRUNS, value);
-    if (value == 0) sb.fail("no overrun after a stream of accesses at the fastest sample clock");
+    total += value;
+    if (total == 0) sb.fail("no overrun after a stream of accesses at the fastest sample clock");
     read_register(ADDR_STATUS, value);
     if (value[1] !== 1'b0) sb.fail("STATUS.locked still set after the overrun");
     compare_registers("after the overrun");
@@ -1471,12 +1486,13 @@ module ingoda_dfe_tb;
                                  output longint last_latency);
     int seen;
     int quiet;
-    bit [31:0] count_before;
     bit [31:0] value;
     tx.start_slot(pn_offset, 0);
     tx.add_chips(300);
     wait_chips(sb.chips_since_reset + 16);
-    read_register(ADDR_OVERRUNS, count_before);
+
+    // clear the count
+    read_register(ADDR_OVERRUNS, value);
     reads_running = 1'b1;
     reads_stopped = 1'b0;
     fork
@@ -1518,13 +1534,13 @@ module ingoda_dfe_tb;
 
     // the overrun count and STATUS.locked tell where the overrun fell
     read_register(ADDR_OVERRUNS, value);
-    if (value - count_before > 1) sb.fail($sformatf("%0d overruns in one attempt", value - count_before));
+    if (value > 1) sb.fail($sformatf("%0d overruns in one attempt", value));
     if (outcome == OVERRUN_BEFORE_TRIGGER) begin
-      if (value == count_before) sb.fail("chips stopped in the overrun attempt with no overrun counted");
+      if (value == 0) sb.fail("chips stopped in the overrun attempt with no overrun counted");
       sb.overrun_cut();
       return;
     end
-    if (value == count_before) begin
+    if (value == 0) begin
       outcome = OVERRUN_NONE;
       return;
     end
@@ -1979,6 +1995,211 @@ module ingoda_dfe_tb;
     compare_registers("after the idle tap accesses");
   endtask
 
+  // Start the reads of each trial at a shift and with a gap of their own, so that overruns land on both sides of
+  // an OVERRUNS read's access. The shifts span a chip period at the capacity rate (72 core cycles).
+  localparam int CLEARING_SHIFTS = 8;
+  localparam int CLEARING_SHIFT_STEP = 10;
+  localparam int CLEARING_GAPS = 3;
+
+  // addresses next to REVISION and OVERRUNS that no register uses
+  localparam bit [7:0] UNLISTED_NEAR[8] = '{8'h07, 8'h0B, 8'h0E, 8'h0F, 8'h13, 8'h16, 8'h46, 8'h86};
+
+  int trial_offset = 200;
+
+  // read and write ID, REVISION and unlisted addresses
+  task automatic check_identity(string where);
+    expect_register(ADDR_ID, ID_VALUE, $sformatf("ID %s", where));
+    expect_register(ADDR_REVISION, REVISION_VALUE, $sformatf("REVISION %s", where));
+    write_register(ADDR_REVISION, 32'hFFFF_FFFE);
+    expect_register(ADDR_REVISION, REVISION_VALUE, $sformatf("REVISION after a write %s", where));
+    foreach (UNLISTED_NEAR[a]) begin
+      expect_register(UNLISTED_NEAR[a], 32'h0, $sformatf("unlisted address %s", where));
+      write_register(UNLISTED_NEAR[a], 32'hFFFF_FFFF);
+      expect_register(UNLISTED_NEAR[a], 32'h0, $sformatf("unlisted address after a write %s", where));
+    end
+    expect_register(ADDR_ERROR_DROPS, 32'h0, $sformatf("ERROR_DROPS %s", where));
+    expect_register(ADDR_ID, ID_VALUE, $sformatf("ID after the writes %s", where));
+  endtask
+
+  // start chips at the capacity rate from a new strobe
+  task automatic capacity_stream();
+    stream_on = 1'b0;
+    sample_period = 101.725 / 1.5;
+    spacing_check = 1'b0;
+    repeat (4) @(negedge sample_clk);
+    tx.start_slot(trial_offset, 0);
+    trial_offset = (trial_offset + 1) % 512;
+    tx.add_chips(300);
+    stream_on = 1'b1;
+    wait_chips(sb.chips_since_reset + 8);
+  endtask
+
+  // stop the stream once an overrun has ended the chips, and let the model have the overrun
+  task automatic end_overrun();
+    stream_on = 1'b0;
+    tx.items.delete();
+    repeat (300) @(negedge core_clk);
+    sample_period = 101.725;
+    repeat (4) @(negedge sample_clk);
+    spacing_check = 1'b1;
+    sb.overrun_cut();
+    sb.flush();
+  endtask
+
+  // cause one overrun with back-to-back STATUS reads, which leave the counters alone
+  task automatic overrun_by_status();
+    bit [31:0] status;
+    capacity_stream();
+    status = 32'h2;
+    while (status[1] && tx.items.size() > 0) read_register(ADDR_STATUS, status);
+    if (status[1]) sb.fail("no overrun from back-to-back STATUS reads at the capacity rate");
+    end_overrun();
+  endtask
+
+  // Alternate OVERRUNS and STATUS reads until STATUS shows the chip phase lost. The overrun came after the last
+  // STATUS read that saw the phase, so the OVERRUNS read after it returns the overrun or leaves it to the next.
+  task automatic clearing_read_trial(int shift, int gap, ref int included, ref int excluded, input string where);
+    bit [31:0] counts[$];
+    bit [31:0] value;
+    bit [31:0] status;
+    string seen;
+    int last;
+    int early;
+    capacity_stream();
+    repeat (shift) @(negedge core_clk);
+    status = 32'h2;
+    while (status[1] && tx.items.size() > 0) begin
+      read_register(ADDR_OVERRUNS, value);
+      counts.push_back(value);
+      read_register(ADDR_STATUS, status);
+      repeat (gap) @(negedge reg_clk);
+    end
+    if (status[1]) begin
+      sb.fail($sformatf("%s: no overrun from back-to-back reads at the capacity rate", where));
+      end_overrun();
+      return;
+    end
+
+    // read twice more, the chips already stopped
+    repeat (2) begin
+      read_register(ADDR_OVERRUNS, value);
+      counts.push_back(value);
+    end
+    end_overrun();
+
+    // check that the reads return the one overrun exactly once
+    last = counts.size() - 3;
+    seen = "";
+    early = 0;
+    foreach (counts[c]) begin
+      seen = {seen, $sformatf(" %0d", counts[c])};
+      if (c < last) early += int'(counts[c]);
+    end
+    if (early == 0 && counts[last] == 1 && counts[last + 1] == 0 && counts[last + 2] == 0) included++;
+    else if (early == 0 && counts[last] == 0 && counts[last + 1] == 1 && counts[last + 2] == 0) excluded++;
+    else sb.fail($sformatf("%s: OVERRUNS reads%s for one overrun", where, seen));
+    $display("%t %s, shift %0d, gap %0d: OVERRUNS reads%s", $realtime, where, shift, gap, seen);
+    sb.check_counter(ADDR_OVERRUNS, where);
+  endtask
+
+  // count several overruns in one read, with reads and writes of other addresses between them
+  task automatic events_between_reads(int count, string where);
+    bit [7:0] others[$];
+    bit [31:0] value;
+    others = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERROR_DROPS, ADDR_CHIP_COUNT, ADDR_REVISION, 8'h07, 8'h0B,
+               8'h13, 8'h43, 8'h83};
+    for (int e = 0; e < count; e++) begin
+      overrun_by_status();
+      foreach (others[a]) begin
+        read_register(others[a], value);
+        if (others[a] != ADDR_ERROR_DROPS && value !== sb.model.read_register(others[a]))
+          sb.fail($sformatf("%s: register %02h reads %08h, model %08h", where, others[a], value,
+                            sb.model.read_register(others[a])));
+      end
+    end
+    write_register(ADDR_ERROR_DROPS, 32'h0);
+    write_register(ADDR_REVISION, 32'h0);
+    write_register(ADDR_STATUS, 32'h0);
+    write_register(8'h07, 32'h0);
+    write_register(8'h13, 32'h0);
+    expect_register(ADDR_OVERRUNS, 32'(count), $sformatf("OVERRUNS after %0d overruns %s", count, where));
+    expect_register(ADDR_OVERRUNS, 32'h0, $sformatf("OVERRUNS read again %s", where));
+    sb.check_counter(ADDR_OVERRUNS, where);
+  endtask
+
+  // clear the count with a write, then count an overrun after it
+  task automatic write_clears(bit in_traffic, string where);
+    overrun_by_status();
+    overrun_by_status();
+    if (in_traffic) begin
+      tx.start_slot(trial_offset, 2);
+      trial_offset = (trial_offset + 1) % 512;
+      tx.add_chips(120);
+      stream_on = 1'b1;
+      wait_chips(sb.chips_since_reset + 40);
+    end
+    write_register(ADDR_OVERRUNS, 32'hFFFF_FFFF);
+    expect_register(ADDR_OVERRUNS, 32'h0, $sformatf("OVERRUNS after a write %s", where));
+    if (in_traffic) begin
+      if (tx.items.size() == 0) sb.fail($sformatf("the chips had stopped before the write %s", where));
+      drain();
+    end
+    overrun_by_status();
+    expect_register(ADDR_OVERRUNS, 32'h1, $sformatf("OVERRUNS after a write and an overrun %s", where));
+    sb.check_counter(ADDR_OVERRUNS, where);
+  endtask
+
+  task automatic test_clearing_reads();
+    int included;
+    int excluded;
+    standard_channel();
+    power_on(1'b0);
+
+    // read the identity and counters before any word, then overrun the first chips after the reset
+    begin_part("clearing reads right after a core reset");
+    check_identity("right after the core reset");
+    expect_register(ADDR_OVERRUNS, 32'h0, "OVERRUNS right after the core reset");
+    lead_in();
+    included = 0;
+    excluded = 0;
+    clearing_read_trial(0, 0, included, excluded, "first chips after the core reset");
+    write_clears(1'b0, "after the core reset");
+    events_between_reads(2, "after the core reset");
+    compare_registers("after the clearing reads after the core reset");
+    end_part();
+
+    // repeat with chips flowing
+    begin_part("clearing reads in mid-traffic");
+    tx.start_slot(trial_offset, 0);
+    tx.add_chips(200);
+    stream_on = 1'b1;
+    wait_chips(sb.chips_since_reset + 60);
+    check_identity("with chips flowing");
+    if (tx.items.size() == 0) sb.fail("the chips had stopped before the identity reads ended");
+    drain();
+    for (int t = 0; t < CLEARING_SHIFTS * CLEARING_GAPS; t++)
+      clearing_read_trial(CLEARING_SHIFT_STEP * (t / CLEARING_GAPS), t % CLEARING_GAPS, included, excluded,
+                          $sformatf("trial %0d", t));
+    $display("%t overruns on the two sides of an OVERRUNS read's access: %0d before it, %0d after it and read next",
+             $realtime, included, excluded);
+    if (included == 0 || excluded == 0)
+      sb.fail("the sweep never put an overrun on both sides of the access of an OVERRUNS read");
+    events_between_reads(3, "in mid-traffic");
+    write_clears(1'b1, "in mid-traffic");
+    compare_registers("after the clearing reads in mid-traffic");
+    end_part();
+
+    // reset the core with counts unread
+    begin_part("counts left unread at a core reset");
+    overrun_by_status();
+    overrun_by_status();
+    restart_core(1'b0);
+    expect_register(ADDR_OVERRUNS, 32'h0, "OVERRUNS after a core reset with two overruns unread");
+    check_identity("after a core reset with two overruns unread");
+    compare_registers("after a core reset with two overruns unread");
+    end_part();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -1998,6 +2219,7 @@ module ingoda_dfe_tb;
       "strobe_discard": test_strobe_discard();
       "strobe_first_word": test_strobe_first_word();
       "tap_idle": test_tap_idle();
+      "clearing_reads": test_clearing_reads();
       default: sb.fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff --git a/tb/ingoda_dfe_tb_pkg.sv b/tb/ingoda_dfe_tb_pkg.sv
index 6817f31..6a14ed2 100644
--- a/tb/ingoda_dfe_tb_pkg.sv
+++ b/tb/ingoda_dfe_tb_pkg.sv
@@ -21,10 +21,12 @@ package ingoda_dfe_tb_pkg;
   localparam bit [7:0] ADDR_OVERRUNS = 8'h03;
   localparam bit [7:0] ADDR_ERROR_DROPS = 8'h04;
   localparam bit [7:0] ADDR_CHIP_COUNT = 8'h05;
+  localparam bit [7:0] ADDR_REVISION = 8'h06;
   localparam bit [7:0] ADDR_TAP_SELECT = 8'h10;
   localparam bit [7:0] ADDR_TAP_DATA = 8'h11;
   localparam bit [7:0] ADDR_FB_TAP = 8'h20;
   localparam bit [31:0] ID_VALUE = 32'h4944_4645;
+  localparam bit [31:0] REVISION_VALUE = 32'd1;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_0723;
 
   // one sample word and what it carries
@@ -456,6 +458,10 @@ package ingoda_dfe_tb_pkg;
     longint latency_last;
     int latency_count;
 
+    // counts read from OVERRUNS and ERROR_DROPS since the model last cleared them
+    int overruns_read;
+    int drops_read;
+
     // outputs against transmitted chips
     int out_i[$];
     int out_q[$];
@@ -476,6 +482,8 @@ package ingoda_dfe_tb_pkg;
       progress_step = 200;
       latency_max = 0;
       latency_count = 0;
+      overruns_read = 0;
+      drops_read = 0;
     endfunction
 
     function void fail(string message);
@@ -606,11 +614,44 @@ package ingoda_dfe_tb_pkg;
     function void core_reset();
       check_all_out("at the core reset");
       model.core_reset();
+      overruns_read = 0;
+      drops_read = 0;
       tap_writes.delete();
       last_write_count = 0;
       chips_since_reset = 0;
     endfunction
 
+    // A read of a counter clears it in the core, but the model can take the read only once it has every word
+    // that the core had taken, so the bench adds up what it reads until then.
+    function void counter_read(bit [7:0] addr, bit [31:0] value);
+      if (addr == ADDR_OVERRUNS) overruns_read += int'(value);
+      if (addr == ADDR_ERROR_DROPS) drops_read += int'(value);
+    endfunction
+
+    // A write clears the counter in the core, and in the model at its chip, whatever was read before.
+    function void counter_written(bit [7:0] addr);
+      if (addr == ADDR_OVERRUNS) overruns_read = 0;
+      if (addr == ADDR_ERROR_DROPS) drops_read = 0;
+    endfunction
+
+    // check, with the model up to date, that the counts read since it last cleared the counter add up to its events
+    function void check_counter(bit [7:0] addr, string where);
+      int total;
+      int events;
+      total = addr == ADDR_OVERRUNS ? overruns_read : drops_read;
+      events = int'(model.read_access(addr));
+      if (total != events)
+        fail($sformatf("%s: register %02h gave %0d in its reads since it was last compared, model %0d", where, addr,
+                       total, events));
+      counter_written(addr);
+    endfunction
+
+    // clear the model's count along with the core's, which is not known
+    function void forget_counter(bit [7:0] addr);
+      void'(model.read_access(addr));
+      counter_written(addr);
+    endfunction
+
     // a write that the core performed with formed-chip count count
     function void write_done(bit [7:0] addr, bit [31:0] data, int count, int seen_request, int seen_ack,
                              int feedback, int antenna, int index);
