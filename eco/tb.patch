--- a/tb/chinaberry_fhi_tb.sv
+++ b/tb/chinaberry_fhi_tb.sv
@@ -177,6 +177,7 @@
       "occ":       begin watchdog_us = 1500.0; run_occ(); end
       "cases":     begin watchdog_us = 3000.0; run_cases(); end
       "overflow":  begin watchdog_us = 800.0;  run_overflow(); end
+      "bounds":    begin watchdog_us = 1500.0; run_bounds(); end
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/fhi_bench_pkg.sv
+++ b/tb/fhi_bench_pkg.sv
@@ -79,6 +79,7 @@
     bit late_yes;
     bit late_no;
     bit maybe_full;
+    bit full_yes;
     bit maybe_unmatched;
     bit maybe_silent;
     bit cut;
@@ -102,6 +103,7 @@
     int out_beats;
     longint core_out_first;
     bit resolved;
+    longint core_gone;
   } frame_t;
 
   typedef struct {
--- a/tb/fhi_scoreboard.svh
+++ b/tb/fhi_scoreboard.svh
@@ -79,6 +79,7 @@
     if (frames[id].maybe_unmatched) frames[id].why |= WHY_UNMATCHED;
     if (frames[id].maybe_silent) frames[id].why |= WHY_SILENT;
     if (frames[id].late_yes && !frames[id].late_no) frames[id].fate = FATE_DROP;
+    else if (frames[id].full_yes) frames[id].fate = FATE_DROP;
     else if (frames[id].why != 0) frames[id].fate = FATE_MAY;
     else frames[id].fate = FATE_SEND;
   endfunction
@@ -114,6 +115,25 @@
       count++;
     end
     if (size < 0 || used > size - 128 || count >= 64) frames[id].maybe_full = 1'b1;
+    if (size < 128) frames[id].full_yes = 1'b1;
+  endfunction
+
+  // A queue holds a frame from the cycle after its admission up to its release. Admission falls within
+  // 24 cycles of the first beat, and the release needs the last line issued, which the four egress
+  // credits allow only once the frame is within four beats of its end at the port. Gives 1 when the
+  // queue surely holds a frame in every cycle from first to last, 0 when it surely holds none, else -1.
+  function automatic int queue_holds(int q, longint first, longint last);
+    bit possible = 1'b0;
+    for (int id = 0; id < frames.size(); id++) begin
+      if (frames[id].queue != q || !frames[id].in_started) continue;
+      if (frames[id].fate == FATE_DROP && !(frames[id].why & WHY_LATE)) continue;
+      if (frames[id].core_first + 1 > last) continue;
+      if (frames[id].resolved && frames[id].core_gone < first) continue;
+      if (frames[id].fate == FATE_SEND && !frames[id].resolved && frames[id].core_first + 25 <= first
+          && frames[id].out_beats + 4 < frames[id].lines) return 1;
+      possible = 1'b1;
+    end
+    return possible ? -1 : 0;
   endfunction
 
   function automatic void classify(int id);
@@ -254,6 +274,7 @@
       if (!frames[id].in_started || frames[id].resolved) continue;
       if (frames[id].queue >= 0 && frames[id].out_state != OUT_DONE) frames[id].out_state = OUT_GONE;
       frames[id].resolved = 1'b1;
+      frames[id].core_gone = core_count;
     end
     for (int q = 0; q < 4; q++) begin
       cur_frame[q] = -1;
@@ -297,6 +318,7 @@
       int j = queue_list[q][k];
       if (frames[j].resolved) continue;
       frames[j].resolved = 1'b1;
+      frames[j].core_gone = core_count;
       frames[j].out_state = OUT_GONE;
     end
     while (queue_head[q] < queue_list[q].size() && frames[queue_list[q][queue_head[q]]].resolved) queue_head[q]++;
@@ -338,6 +360,7 @@
     if (trace) note($sformatf("frame %0d of queue %0d out, %0d beats", id, q, frames[id].out_beats));
     frames[id].out_state = state;
     frames[id].resolved = 1'b1;
+    frames[id].core_gone = core_count;
     cur_frame[q] = -1;
     while (queue_head[q] < queue_list[q].size() && frames[queue_list[q][queue_head[q]]].resolved) queue_head[q]++;
   endfunction
@@ -487,6 +510,7 @@
       if (!frames[scan_floor].resolved && frames[scan_floor].in_done && frames[scan_floor].fate == FATE_DROP
           && core_count > frames[scan_floor].core_last + 60) begin
         frames[scan_floor].resolved = 1'b1;
+        frames[scan_floor].core_gone = core_count;
         frames[scan_floor].out_state = OUT_GONE;
       end
       if (!frames[scan_floor].resolved) break;
@@ -527,6 +551,7 @@
       if (frames[id].out_state == OUT_BUSY) fail($sformatf("frame %0d left only in part (%0d beats)", id, frames[id].out_beats));
       else if (frames[id].queue >= 0 && frames[id].fate == FATE_SEND) fail($sformatf("frame %0d of queue %0d never left", id, frames[id].queue));
       frames[id].resolved = 1'b1;
+      frames[id].core_gone = core_count;
       if (frames[id].out_state == OUT_WAIT) frames[id].out_state = OUT_GONE;
     end
     for (int q = 0; q < 4; q++) begin
@@ -609,7 +634,7 @@
     end
     if (frames.size() == frames_at_drain && rst_eth_n && rst_core_n) begin
       read_reg(ADDR_STATUS, value);
-      if (value !== 32'h0) fail($sformatf("%s: STATUS reads 0x%08h after draining, expected 0", where, value));
+      if (value !== status_flags()) fail($sformatf("%s: STATUS reads 0x%08h after draining, expected 0x%08h", where, value, status_flags()));
     end
     low[CNT_PREEMPT] = observed_preemptions - preempt_base;
     high[CNT_PREEMPT] = low[CNT_PREEMPT];
--- a/tb/fhi_stimulus.svh
+++ b/tb/fhi_stimulus.svh
@@ -65,6 +65,7 @@
     f.late_yes = 1'b0;
     f.late_no = 1'b0;
     f.maybe_full = 1'b0;
+    f.full_yes = 1'b0;
     f.maybe_unmatched = 1'b0;
     f.maybe_silent = 1'b0;
     f.cut = 1'b0;
@@ -88,6 +89,7 @@
     f.out_beats = 0;
     f.core_out_first = 0;
     f.resolved = 1'b0;
+    f.core_gone = 0;
     return f;
   endfunction
 
@@ -213,6 +215,9 @@
   // register and table model
   int config_model = 0;
   int bounds_model[4];
+  logic [3:0] refusal_model = '0;
+  bit bounds_open[4];
+  int bounds_offer[4];
   int deadline_model[2];
   int entry_vlan[TABLE_DEPTH];
   int entry_ctrl[TABLE_DEPTH];
@@ -222,7 +227,11 @@
 
   function automatic void model_core_reset();
     config_model = 0;
-    for (int q = 0; q < 4; q++) bounds_model[q] = bounds_word(256 * q, 256 * q + 255);
+    for (int q = 0; q < 4; q++) begin
+      bounds_model[q] = bounds_word(256 * q, 256 * q + 255);
+      bounds_open[q] = 1'b0;
+    end
+    refusal_model = '0;
     deadline_model[0] = 14;
     deadline_model[1] = 14;
     for (int i = 0; i < TABLE_DEPTH; i++) begin
@@ -240,9 +249,10 @@
     model_core_reset();
   end
 
-  function automatic void model_write(int addr, int data);
+  // a write executes in some core cycle from first to last
+  function automatic void model_write(int addr, int data, longint first, longint last);
     if (addr == ADDR_CONFIG) config_model = data & 3;
-    else if (addr >= ADDR_BOUNDS && addr < ADDR_BOUNDS + 4) bounds_model[addr - ADDR_BOUNDS] = data & 32'h03FF_03FF;
+    else if (addr >= ADDR_BOUNDS && addr < ADDR_BOUNDS + 4) model_bounds_write(addr - ADDR_BOUNDS, data & 32'h03FF_03FF, first, last);
     else if (addr == ADDR_DEADLINE_U) deadline_model[0] = data & 255;
     else if (addr == ADDR_DEADLINE_LPU) deadline_model[1] = data & 255;
     else if (addr >= ADDR_ENTRY && addr < ADDR_ENTRY + 4 * TABLE_DEPTH) begin
@@ -257,6 +267,29 @@
     end
   endfunction
 
+  // A bounds write is refused while the queue holds a frame. When the bench cannot tell whether it
+  // did, the outcome stays open until settle_bounds reads it back.
+  function automatic void model_bounds_write(int q, int value, longint first, longint last);
+    int holds = queue_holds(q, first, last);
+    if (bounds_open[q]) fail($sformatf("bench: BOUNDS_%0d written again before its last write was settled", q));
+    if (trace) note($sformatf("BOUNDS_%0d write %08h in core cycles %0d to %0d, queue holds %0d", q, value, first, last, holds));
+    if (holds == 1) begin
+      refusal_model[q] = 1'b1;
+    end else if (holds == 0) begin
+      bounds_model[q] = value;
+      refusal_model[q] = 1'b0;
+    end else begin
+      bounds_open[q] = 1'b1;
+      bounds_offer[q] = value;
+    end
+  endfunction
+
+  function automatic logic [31:0] status_flags();
+    for (int q = 0; q < 4; q++)
+      if (bounds_open[q]) fail($sformatf("bench: STATUS expected while the outcome of a BOUNDS_%0d write is open", q));
+    return {24'h0, refusal_model, 4'h0};
+  endfunction
+
   function automatic int region_size(int q);
     int base = bounds_model[q] & 1023;
     int limit = (bounds_model[q] >> 16) & 1023;
@@ -336,7 +369,7 @@
       answer_ack_core[reg_served] = core_count;
       @(negedge clk_reg);
       reg_req = 1'b0;
-      if (done && write) model_write(addr, wdata);
+      if (done && write) model_write(addr, wdata, answer_req_core[reg_served], answer_ack_core[reg_served]);
       answer_data[reg_served] = rdata;
       answer_done[reg_served] = done;
       @(posedge clk_reg);
@@ -399,6 +432,34 @@
     write_reg(ADDR_BOUNDS + q, bounds_word(base, limit));
   endtask
 
+  // BOUNDS_q and its refusal flag against the model, or an open outcome decided by them
+  task automatic settle_bounds(int q, string what, output bit refused);
+    logic [31:0] bounds;
+    logic [31:0] status;
+    bit          flag;
+    read_reg(ADDR_BOUNDS + q, bounds);
+    read_reg(ADDR_STATUS, status);
+    flag = status[4 + q];
+    if (bounds_open[q]) begin
+      bounds_open[q] = 1'b0;
+      if (bounds === bounds_offer[q] && !flag) begin
+        bounds_model[q] = bounds_offer[q];
+        refusal_model[q] = 1'b0;
+      end else if (bounds === bounds_model[q] && flag) begin
+        refusal_model[q] = 1'b1;
+      end else begin
+        fail($sformatf("%s: BOUNDS_%0d reads %08h with refusal flag %0d, expected %08h and 0 or %08h and 1", what, q, bounds, flag,
+                       bounds_offer[q], bounds_model[q]));
+        bounds_model[q] = bounds;
+        refusal_model[q] = flag;
+      end
+    end else begin
+      if (bounds !== bounds_model[q]) fail($sformatf("%s: BOUNDS_%0d reads %08h, expected %08h", what, q, bounds, bounds_model[q]));
+      if (flag !== refusal_model[q]) fail($sformatf("%s: refusal flag of queue %0d reads %0d, expected %0d", what, q, flag, refusal_model[q]));
+    end
+    refused = refusal_model[q];
+  endtask
+
   // egress ready
   int     ready_mode = 0;
   bit     ready_level = 1'b1;
--- a/tb/fhi_tests.svh
+++ b/tb/fhi_tests.svh
@@ -686,7 +686,7 @@
 
     // reset values
     check_reg(ADDR_CONFIG, 0, 32'hFFFF_FFFF, "CONFIG reset");
-    check_reg(ADDR_STATUS, 0, 32'hFFFF_FFFF, "STATUS when idle");
+    check_reg(ADDR_STATUS, status_flags(), 32'hFFFF_FFFF, "STATUS when idle");
     for (int q = 0; q < 4; q++) check_reg(ADDR_BOUNDS + q, bounds_word(256 * q, 256 * q + 255), 32'hFFFF_FFFF, "BOUNDS reset");
     check_reg(ADDR_DEADLINE_U, 14, 32'hFFFF_FFFF, "DEADLINE_U reset");
     check_reg(ADDR_DEADLINE_LPU, 14, 32'hFFFF_FFFF, "DEADLINE_LPU reset");
@@ -712,7 +712,7 @@
     write_reg(ADDR_ID, 32'h1234_5678);
     check_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
-    check_reg(ADDR_STATUS, 0, 32'hFFFF_FFFF, "STATUS after a write");
+    check_reg(ADDR_STATUS, status_flags(), 32'hFFFF_FFFF, "STATUS after a write");
     write_reg(counter_addr(CNT_RUNT), 32'h55);
     check_reg(counter_addr(CNT_RUNT), 0, 32'hFFFF_FFFF, "counter after a write");
 
@@ -769,9 +769,9 @@
     void'(send_spec(spec_for(3, 300)));
     wait_line_idle();
     wait_cycles(40);
-    check_reg(ADDR_STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "STATUS with frames in queues 1 and 3");
+    check_reg(ADDR_STATUS, 32'h0000_000A | status_flags(), 32'hFFFF_FFFF, "STATUS with frames in queues 1 and 3");
     drain();
-    check_reg(ADDR_STATUS, 0, 32'hFFFF_FFFF, "STATUS after draining");
+    check_reg(ADDR_STATUS, status_flags(), 32'hFFFF_FFFF, "STATUS after draining");
 
     // counters read and cleared while they increment
     for (int round = 0; round < 6; round++) begin
@@ -1537,3 +1537,303 @@
     overflow_high = cut_frames;
     check_counters("overflow at a stopped read side");
   endtask
+
+  // bounds writes against frames held in the queues
+  task automatic check_status(logic [3:0] stored, string what);
+    check_reg(ADDR_STATUS, {28'h0, stored} | status_flags(), 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic check_all_bounds(string what);
+    bit refused;
+    for (int q = 0; q < 4; q++) settle_bounds(q, what, refused);
+  endtask
+
+  // two accesses raised back to back, the second one clk_reg cycle after the first one's acknowledge
+  task automatic back_to_back(int first_addr, logic [31:0] first_data, bit second_write, int second_addr,
+                              logic [31:0] second_data, output logic [31:0] first_rdata, output logic [31:0] second_rdata);
+    bit first_done;
+    bit second_done;
+    @(negedge clk_reg);
+    fork
+      reg_access(1'b1, first_addr, first_data, 1'b1, first_rdata, first_done);
+      begin
+        #1.0;
+        reg_access(second_write, second_addr, second_data, 1'b1, second_rdata, second_done);
+      end
+    join
+    if (!first_done || !second_done) fail($sformatf("back-to-back accesses to 0x%02h and 0x%02h not both acknowledged", first_addr, second_addr));
+  endtask
+
+  task automatic hold_frames(int queues[$], int length);
+    ready_fixed(1'b0);
+    foreach (queues[i]) void'(send_spec(spec_for(queues[i], length)));
+    wait_line_idle();
+    wait_cycles(40);
+  endtask
+
+  task automatic bounds_refusals();
+    logic [31:0] write_data;
+    logic [31:0] read_data;
+    int ids[$];
+
+    // one queue holding a frame at a time, all four written
+    for (int q = 0; q < 4; q++) begin
+      hold_frames('{q}, 200);
+      for (int p = 0; p < 4; p++) set_bounds(p, 256 * p, 256 * p + 200 + 10 * q);
+      check_all_bounds($sformatf("only queue %0d holds a frame", q));
+      check_status(4'(1 << q), $sformatf("only queue %0d holds a frame", q));
+      drain();
+    end
+    default_bounds();
+    check_status(4'h0, "flags after writes to empty queues");
+
+    // a refused write, STATUS read straight after it
+    hold_frames('{2, 0, 2}, 300);
+    back_to_back(ADDR_BOUNDS + 2, bounds_word(0, 127), 1'b0, ADDR_STATUS, 0, write_data, read_data);
+    if (write_data !== 32'h0) fail($sformatf("refused write: reg_rdata 0x%08h at the acknowledge", write_data));
+    if (read_data !== (32'h5 | status_flags())) fail($sformatf("STATUS right after a refused write reads 0x%08h, expected 0x%08h", read_data, 32'h5 | status_flags()));
+    if (!refusal_model[2]) fail("bench: the write to queue 2 while it holds frames was not predicted refused");
+    check_all_bounds("after a refused write");
+
+    // STATUS reads and writes elsewhere leave the flag
+    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
+    write_reg(8'h03, 32'hFFFF_FFFF);
+    write_reg(ADDR_DEADLINE_LPU, 14);
+    write_reg(counter_addr(CNT_TRUNCATED), 0);
+    set_bounds(1, 256, 511);
+    set_bounds(3, 768, 1023);
+    check_status(4'h5, "refusal flag after writes elsewhere");
+    check_status(4'h5, "refusal flag read again");
+
+    // The stored frames leave unchanged, and two 64-line frames still fit the old 256-line
+    // region, where the 128 lines refused would have dropped the second.
+    drain();
+    check_status(4'h0, "refusal flag after the queue emptied");
+    ready_fixed(1'b0);
+    ids.delete();
+    ids.push_back(send_spec(spec_for(2, 1024)));
+    ids.push_back(send_spec(spec_for(2, 1024)));
+    drain();
+    foreach (ids[i]) if (frames[ids[i]].out_state != OUT_DONE) fail($sformatf("queue 2 lost frame %0d after its bounds write was refused", ids[i]));
+    check_counters("refused bounds write");
+
+    // an accepted write clears the flag
+    back_to_back(ADDR_BOUNDS + 2, bounds_word(512, 700), 1'b0, ADDR_STATUS, 0, write_data, read_data);
+    if (write_data !== 32'h0) fail($sformatf("accepted write: reg_rdata 0x%08h at the acknowledge", write_data));
+    if (refusal_model[2]) fail("bench: the write to the empty queue 2 was predicted refused");
+    if (read_data !== status_flags()) fail($sformatf("STATUS right after an accepted write reads 0x%08h, expected 0x%08h", read_data, status_flags()));
+    check_all_bounds("accepted write after a refused one");
+
+    // back-to-back writes: two refused, a refused and an accepted one, two accepted
+    hold_frames('{0, 3}, 300);
+    back_to_back(ADDR_BOUNDS + 3, bounds_word(768, 900), 1'b1, ADDR_BOUNDS + 3, bounds_word(800, 1000), write_data, read_data);
+    back_to_back(ADDR_BOUNDS + 0, bounds_word(0, 200), 1'b1, ADDR_BOUNDS + 1, bounds_word(300, 500), write_data, read_data);
+    if (refusal_model != 4'b1001) fail($sformatf("bench: flags %b predicted after the back-to-back writes, expected 1001", refusal_model));
+    check_all_bounds("back-to-back writes while queues 0 and 3 hold frames");
+    check_status(4'h9, "back-to-back writes while queues 0 and 3 hold frames");
+    drain();
+    back_to_back(ADDR_BOUNDS + 3, bounds_word(768, 900), 1'b1, ADDR_BOUNDS + 3, bounds_word(800, 1000), write_data, read_data);
+    back_to_back(ADDR_BOUNDS + 0, bounds_word(0, 200), 1'b1, ADDR_BOUNDS + 0, bounds_word(10, 250), write_data, read_data);
+    check_all_bounds("back-to-back writes to empty queues");
+    check_status(4'h0, "back-to-back writes to empty queues");
+    default_bounds();
+  endtask
+
+  // regions whose limit is at or below the base admit nothing
+  task automatic bounds_empty_regions();
+    int ids[$];
+    set_bounds(0, 1023, 0);
+    set_bounds(1, 400, 400);
+    set_bounds(2, 512, 511);
+    set_bounds(3, 900, 800);
+    check_all_bounds("limits at or below the base");
+    clear_counters();
+    ready_fixed(1'b1);
+    line_pos = 0;
+    for (int i = 0; i < 16; i++) ids.push_back(send_spec(spec_for(i % 4, rnd_range(40, 600))));
+    drain();
+    foreach (ids[i])
+      if (frames[ids[i]].fate != FATE_DROP || !(frames[ids[i]].why & WHY_FULL))
+        fail($sformatf("bench: frame %0d was not predicted dropped as full", ids[i]));
+    check_counters("limits at or below the base");
+
+    default_bounds();
+    clear_counters();
+    line_pos = 0;
+    for (int i = 0; i < 16; i++) void'(send_spec(spec_for(i % 4, rnd_range(40, 600))));
+    drain();
+    check_counters("bounds written again");
+  endtask
+
+  // rst_core_n alone clears the flags, with an access in the first cycle after it
+  task automatic bounds_core_reset();
+    logic [31:0] data;
+    bit done;
+    for (int round = 0; round < 2; round++) begin
+      standard_table();
+      hold_frames('{0, 1, 2, 3}, 300);
+      for (int q = 0; q < 4; q++) set_bounds(q, 256 * q, 256 * q + 200);
+      check_status(4'hF, "four refusal flags");
+      ready_fixed(1'b1);
+      line_pos = 0;
+      for (int i = 0; i < 30; i++) void'(send_spec(spec_for(i % 4, rnd_range(40, 400))));
+      wait_cycles(200 + 60 * round);
+      core_reset_pulse();
+      @(negedge clk_reg);
+
+      // The table is empty after the reset, so only management frames can reach a queue.
+      if (round == 0) begin
+        reg_access(1'b1, ADDR_BOUNDS + 2, bounds_word(600, 900), 1'b1, data, done);
+        if (!done || data !== 32'h0) fail($sformatf("bounds write right after rst_core_n: done %0d, reg_rdata 0x%08h", done, data));
+        check_reg(ADDR_STATUS, status_flags(), 32'h0000_01F7, "STATUS after a bounds write right after rst_core_n");
+        check_all_bounds("bounds write right after rst_core_n");
+      end else begin
+        reg_access(1'b0, ADDR_STATUS, 0, 1'b1, data, done);
+        if (!done || (data & 32'h0000_01F7) !== status_flags())
+          fail($sformatf("STATUS read right after rst_core_n: done %0d, reads 0x%08h, expected 0x%08h outside bit 3", done, data, status_flags()));
+      end
+      wait_line_idle();
+      drain();
+      check_counters($sformatf("refusal flags after rst_core_n, round %0d", round));
+    end
+  endtask
+
+  // The core clock takes clk_eth's period, so that clk_core, clk_eth and clk_reg repeat every 1.6 us
+  // (125, 125 and 32 cycles) and every trial that starts on that grid meets the same phases.
+  longint grid_reg = 0;
+
+  task automatic lock_clocks();
+    real offset;
+    do begin
+      @(posedge clk_core);
+      core_period_ps = 12800;
+      repeat (3) @(posedge clk_core);
+      offset = $realtime - 6.4 * $floor($realtime / 6.4);
+      if (trace) note($sformatf("clk_core rises %0.3f ns after a clk_eth edge", offset));
+
+      // edges closer than 1.5 ns to clk_eth's are moved by a longer cycle
+      if (offset < 1.5 || offset > 4.9) core_period_ps = 15000;
+    end while (core_period_ps != 12800);
+    @(negedge clk_reg);
+    grid_reg = reg_count;
+  endtask
+
+  task automatic wait_grid();
+    do @(negedge clk_reg); while ((reg_count - grid_reg) % 32 != 0);
+  endtask
+
+  int sweep_lead = 2;
+
+  // One trial: a six-beat management frame starts shift clk_eth cycles after a grid point, and a
+  // BOUNDS_3 write or a STATUS read is raised sweep_lead clk_reg cycles after it. Times are in core
+  // cycles from the grid point. The write keeps the base and moves the limit well past the frame's
+  // lines, so the frame's data stays defined whatever the outcome.
+  task automatic sweep_trial(bit write, int shift, output bit held, output longint ack_at, output longint first_at,
+                             output longint out_at);
+    int          id;
+    logic [31:0] data;
+    bit          done;
+    longint      grid_core;
+    wait_grid();
+    grid_core = core_count;
+    line_pos = 0;
+    id = add_frame(spec_mgmt(96));
+    frames[id].start_eth = eth_count + 1 + shift;
+    push_frame(id);
+    repeat (sweep_lead) @(negedge clk_reg);
+    if (write) reg_access(1'b1, ADDR_BOUNDS + 3, bounds_word(768, ((bounds_model[3] >> 16) == 1023) ? 1000 : 1023), 1'b1, data, done);
+    else reg_access(1'b0, ADDR_STATUS, 0, 1'b1, data, done);
+    if (!done) fail($sformatf("sweep: access at shift %0d not acknowledged", shift));
+    ack_at = reg_ack_core - grid_core;
+    wait_frame_resolved(id);
+    first_at = frames[id].core_first - grid_core;
+    out_at = frames[id].core_out_first - grid_core;
+    if (write) settle_bounds(3, $sformatf("sweep shift %0d", shift), held);
+    else held = data[3];
+    if (trace) note($sformatf("sweep %s shift %0d: %0d, acknowledge at %0d, first beat at %0d, out at %0d",
+                              write ? "write" : "read", shift, held, ack_at, first_at, out_at));
+  endtask
+
+  // first and last shift of the single run of ones, -1 when the ones do not form one run clear of both ends
+  function automatic void find_run(bit outcome[$], output int first, output int last);
+    first = -1;
+    last = -1;
+    foreach (outcome[i]) begin
+      if (!outcome[i]) continue;
+      if (first < 0) first = i;
+      else if (last != i - 1) begin
+        first = -1;
+        break;
+      end
+      last = i;
+    end
+    if (first <= 0 || last >= outcome.size() - 1) begin
+      first = -1;
+      last = -1;
+    end
+  endfunction
+
+  // Writes and STATUS reads at the same port timing against a frame that starts one core cycle
+  // later in each trial, so that the execute cycle steps back across the frame's release and admission.
+  task automatic bounds_sweep();
+    int     shifts = 13;
+    bit     refused[$];
+    bit     status[$];
+    longint ack_first;
+    longint first_zero;
+    longint path;
+    int     refused_first;
+    int     refused_last;
+    int     status_first;
+    int     status_last;
+    lock_clocks();
+    for (int trial = 0; trial < 2 * shifts; trial++) begin
+      bit     write = trial < shifts;
+      int     shift = trial % shifts;
+      bit     held;
+      longint ack_at;
+      longint first_at;
+      longint out_at;
+      sweep_trial(write, shift, held, ack_at, first_at, out_at);
+      if (write) refused.push_back(held);
+      else status.push_back(held);
+
+      // every trial must meet the same phases, whatever the access and its outcome
+      if (trial == 0) begin
+        ack_first = ack_at;
+        first_zero = first_at;
+        path = out_at - first_at;
+      end else if (ack_at != ack_first || first_at != first_zero + shift || out_at - first_at != path) begin
+        fail($sformatf("sweep: trial %0d (shift %0d) acknowledged at %0d, first beat at %0d, out at %0d; trial 0 at %0d, %0d, %0d",
+                       trial, shift, ack_at, first_at, out_at, ack_first, first_zero, first_zero + path));
+      end
+    end
+    core_period_ps = nominal_core_period_ps;
+
+    find_run(refused, refused_first, refused_last);
+    find_run(status, status_first, status_last);
+    if (refused_first < 0 || status_first < 0) begin
+      fail($sformatf("sweep: refusals %p and STATUS bit 3 %p do not each form one run inside the sweep", refused, status));
+    end else begin
+      // A larger shift puts the write earlier in the frame's life: the run's first shift is the
+      // release end and its last shift the admission end.
+      note($sformatf("sweep: writes refused at shifts %0d to %0d, STATUS bit 3 set at shifts %0d to %0d",
+                     refused_first, refused_last, status_first, status_last));
+      $display("FIGURE bounds_refusal_lag_cycles %0d", status_first - refused_first);
+
+      // STATUS samples a cycle after its execute cycle, so its run lies one shift above the refusals
+      if (status_first != refused_first + 1 || status_last != refused_last + 1)
+        fail($sformatf("sweep: STATUS bit 3 set at shifts %0d to %0d, expected %0d to %0d: writes refused at shifts %0d to %0d",
+                       status_first, status_last, refused_first + 1, refused_last + 1, refused_first, refused_last));
+    end
+  endtask
+
+  task automatic run_bounds();
+    start_block();
+    standard_table();
+    set_sym_time((3 << 4) | 3);
+    bounds_sweep();
+    bounds_refusals();
+    bounds_empty_regions();
+    bounds_core_reset();
+  endtask
