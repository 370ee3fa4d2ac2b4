diff -ruN a/rtl/bergamot_mde.sv b/rtl/bergamot_mde.sv
--- a/rtl/bergamot_mde.sv
+++ b/rtl/bergamot_mde.sv
@@ -75,6 +75,7 @@
   logic [31:0] cnt_errors;
   logic [31:0] cnt_singular;
   logic [7:0]  last_code;
+  logic        error_seen;
   logic        frame_active;
   logic        frame_active_sync;
   logic        core_out_of_reset;
@@ -114,6 +115,7 @@
     .cnt_errors         (cnt_errors),
     .cnt_singular       (cnt_singular),
     .last_code          (last_code),
+    .error_seen         (error_seen),
     .frame_active       (frame_active_sync),
     .core_reset_active  (~core_out_of_reset)
   );
@@ -361,6 +363,7 @@
     .cnt_errors         (cnt_errors),
     .cnt_singular       (cnt_singular),
     .last_code          (last_code),
+    .error_seen         (error_seen),
     .ctx_retire         (ctx_retire)
   );
 
diff -ruN a/rtl/mde_back.sv b/rtl/mde_back.sv
--- a/rtl/mde_back.sv
+++ b/rtl/mde_back.sv
@@ -32,6 +32,7 @@
   output logic [31:0]  cnt_errors,
   output logic [31:0]  cnt_singular,
   output logic [7:0]   last_code,
+  output logic         error_seen,
   output logic [1:0]   ctx_retire
 );
 
@@ -128,7 +129,8 @@
     .cnt_frames         (cnt_frames),
     .cnt_errors         (cnt_errors),
     .cnt_singular       (cnt_singular),
-    .last_code          (last_code)
+    .last_code          (last_code),
+    .error_seen         (error_seen)
   );
 
 endmodule
diff -ruN a/rtl/mde_egress.sv b/rtl/mde_egress.sv
--- a/rtl/mde_egress.sv
+++ b/rtl/mde_egress.sv
@@ -27,7 +27,8 @@
   output logic [31:0] cnt_frames,
   output logic [31:0] cnt_errors,
   output logic [31:0] cnt_singular,
-  output logic [7:0]  last_code
+  output logic [7:0]  last_code,
+  output logic        error_seen
 );
 
   // record layouts
@@ -160,4 +161,13 @@
         last_code <= 8'(sent_code);
     end
 
+  // sticky error flag, set as ERRORS counts; a set wins over a clear on one edge
+  always_ff @(posedge clk)
+    if (!rst_n)
+      error_seen <= 1'b0;
+    else if (sent && sent_code != CODE_OK)
+      error_seen <= 1'b1;
+    else if (clear)
+      error_seen <= 1'b0;
+
 endmodule
diff -ruN a/rtl/mde_regs.sv b/rtl/mde_regs.sv
--- a/rtl/mde_regs.sv
+++ b/rtl/mde_regs.sv
@@ -30,11 +30,12 @@
   input  logic [31:0] cnt_errors,
   input  logic [31:0] cnt_singular,
   input  logic [7:0]  last_code,
+  input  logic        error_seen,
   input  logic        frame_active,
   input  logic        core_reset_active
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4d444501;
+  localparam logic [31:0] IDENTITY = 32'h4d444502;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -139,7 +140,7 @@
       WORD_ID:        read_value = IDENTITY;
       WORD_CTRL:      read_value = {30'd0, cfg_points_enable, cfg_enable};
       WORD_THRESHOLD: read_value = {16'd0, cfg_threshold};
-      WORD_STATUS:    read_value = {30'd0, core_reset_active, frame_active};
+      WORD_STATUS:    read_value = {29'd0, error_seen, core_reset_active, frame_active};
       WORD_FRAMES:    read_value = cnt_frames;
       WORD_ERRORS:    read_value = cnt_errors;
       WORD_SINGULAR:  read_value = cnt_singular;
diff -ruN a/tb/bergamot_mde_tb.sv b/tb/bergamot_mde_tb.sv
--- a/tb/bergamot_mde_tb.sv
+++ b/tb/bergamot_mde_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] ADDR_LAST_CODE = 12'h01C;
   localparam logic [11:0] ADDR_SCRATCH = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D444501;
+  localparam logic [31:0] ID_VALUE = 32'h4D444502;
   localparam logic [31:0] CTRL_RESET = 32'h00000002;
   localparam logic [31:0] THRESHOLD_RESET = 32'h00000040;
   localparam logic [31:0] CTRL_ENABLE = 32'h00000001;
@@ -225,19 +225,31 @@
       fail($sformatf("case %s has no expected record", case_name[k]));
   endfunction
 
+  // The reset tests lead their first case with a rejected descriptor (code 4), so that error_seen is set before
+  // every reset; its status record takes the first sequence number and the case's own ones move up by one.
   function automatic void load_case(input string name);
     string stem;
+    bit lead;
     stem = {case_dir, "/", name};
     if (!file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"}) || !file_exists({stem, ".cfg.hex"})) begin
       fail($sformatf("vector files %s.{in,out,cfg}.hex are missing", stem));
       return;
     end
     open_case(name);
+    lead = case_count == 1 && (test_name == "core_reset" || test_name == "cfg_reset");
+    if (lead) begin
+      in_mem[in_total] = {1'b1, 5'd0, 1'b1, 1'b0, 32'd0};
+      out_mem[out_total] = {1'b1, 1'b1, RECORD_STATUS, 32'd0, 8'd0, 2'd0, 6'd0, 8'd0, CODE_BAD_DESCRIPTOR};
+    end
     cfg_mem[0] = '0;
     cfg_mem[1] = '0;
-    $readmemh({stem, ".in.hex"}, in_mem, in_total);
-    $readmemh({stem, ".out.hex"}, out_mem, out_total);
+    $readmemh({stem, ".in.hex"}, in_mem, in_total + int'(lead));
+    $readmemh({stem, ".out.hex"}, out_mem, out_total + int'(lead));
     $readmemh({stem, ".cfg.hex"}, cfg_mem);
+    if (lead)
+      for (int i = out_total + 1; i < OUT_DEPTH && out_mem[i][67] === 1'b1; i++)
+        if (out_mem[i][65:64] == RECORD_STATUS)
+          out_mem[i][31:24] = out_mem[i][31:24] + 8'd1;
     case_ctrl[case_count - 1] = cfg_mem[0];
     case_threshold[case_count - 1] = cfg_mem[1];
     count_case();
@@ -586,6 +598,7 @@
   localparam int MAX_STATUS = 4096;
   longint status_cycle [MAX_STATUS];
   bit status_error [MAX_STATUS];
+  int status_singular [MAX_STATUS];
   int status_count = 0;
   int status_base = 0;
 
@@ -624,6 +637,7 @@
       if (status_count < MAX_STATUS) begin
         status_cycle[status_count] = cycle;
         status_error[status_count] = got[7:0] != 8'd0;
+        status_singular[status_count] = int'(got[21:16]);
         status_count++;
       end
     end
@@ -640,6 +654,11 @@
     return total;
   endfunction
 
+  // error_seen rises at the edge at which ERRORS counts
+  function automatic bit error_seen_before(input longint accept_cycle);
+    return counted_before(accept_cycle, 1'b1) > 0;
+  endfunction
+
   // one egress stall of stall_cycles after stall_after records of the run
   int stall_after = -1;
   int stall_cycles = 0;
@@ -647,6 +666,9 @@
   int directed_left = 0;
   bit directed_done = 1'b0;
 
+  // a held egress takes one record, at this clk edge
+  longint release_edge = -1;
+
   function automatic logic egress_ready();
     int unsigned r;
     if (stall_after >= 0 && !directed_done && records_taken >= stall_after) begin
@@ -663,7 +685,7 @@
       return 1'b0;
     end
     if (egress_hold)
-      return 1'b0;
+      return cycle + 1 == release_edge;
     if (long_left > 0) begin
       long_left--;
       return 1'b0;
@@ -1072,6 +1094,36 @@
     status_base = status_count;
   endtask
 
+  // clear_counters with frames ending: a record counted at the clearing edge or later stays counted
+  task automatic clear_counted(input longint clear_edge);
+    int first;
+    first = status_count;
+    while (first > status_base && status_cycle[first - 1] + 1 >= clear_edge)
+      first--;
+    clear_seen();
+    status_base = first;
+    for (int i = first; i < status_count; i++) begin
+      if (status_error[i])
+        errors_seen++;
+      else
+        frames_seen++;
+      singular_seen += status_singular[i];
+    end
+  endtask
+
+  // STATUS against the bench's error_seen; the mask leaves out frame_active where the bench does not follow it
+  task automatic check_status(input logic [31:0] mask, input bit reset_active, input string when);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] resp;
+    longint accepted;
+    axil_read_timed(ADDR_STATUS, data, resp, accepted);
+    expected = {29'd0, error_seen_before(accepted), reset_active, 1'b0} & mask;
+    if (resp !== RESP_OKAY || (data & mask) !== expected)
+      fail($sformatf("STATUS %s: read %08h (response %0d) at clk edge %0d, expected %08h under mask %08h", when, data,
+                     resp, accepted, expected, mask));
+  endtask
+
   task automatic check_counters(input string when);
     axil_expect(ADDR_FRAMES, frames_seen, {"FRAMES ", when});
     axil_expect(ADDR_ERRORS, errors_seen, {"ERRORS ", when});
@@ -1092,6 +1144,11 @@
       if (guarded_frames > 0 && exact_frames == 0)
         fail("no frame that ended before its training was complete found the pipeline empty, so the END wait was only checked as a bound");
     end
+    if (test_name == "core_reset" || test_name == "cfg_reset") begin
+      $display("resets that found error_seen set: %0d of %0d", resets_after_error, reset_count + pulse_count);
+      if (resets_after_error != reset_count + pulse_count)
+        fail("a reset came before the status record of the rejected descriptor that leads the first case");
+    end
     if (closest_reuse >= 0)
       $display("a context entry was taken again %0d clk cycles after its frame's status record at the closest",
                closest_reuse);
@@ -1105,6 +1162,7 @@
     if (s_axis_tvalid)
       fail($sformatf("beat %0d is still waiting at the end", in_next));
     check_counters("at the end");
+    check_status(32'hFFFFFFFF, 1'b0, "at the end");
   endtask
 
   // later resets of a run land RESET_STEP beats further on each
@@ -1184,6 +1242,9 @@
     jump_request = 1'b1;
   endfunction
 
+  // resets that found error_seen set, so that its clearing or keeping was checked
+  int resets_after_error = 0;
+
   // a record waits at the egress, so the edge at which the domain enters reset shows on m_axis_tvalid
   task automatic hold_record();
     int waited;
@@ -1198,16 +1259,24 @@
   endtask
 
   // rst_n alone over many cycles, moved offset ns after a clk edge; the first beat of case next is offered from
-  // the cycle of the release
-  task automatic core_reset_long(input int next, input real offset);
+  // the cycle of the release. With read_at_clear the first clk edge after the domain enters reset, which clears
+  // error_seen, is a cfg_clk edge and accepts a read of STATUS; otherwise the read is accepted at the edge after it.
+  task automatic core_reset_long(input int next, input real offset, input bit read_at_clear);
     logic [31:0] status;
     logic [66:0] presented;
+    logic [1:0] resp;
+    longint accepted;
+    longint fall_edge;
+    bit seen_before;
     int records_before;
 
     hold_record();
     records_before = out_next - case_out_base[current_case];
-    @(posedge clk);
-    #(offset);
+    do begin
+      @(posedge clk);
+      fall_edge = cycle;
+      #(offset);
+    end while ((cfg_clk === 1'b1) == read_at_clear);
     presented = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
     move_reset(1'b1, 1'b0);
     $display("rst_n asserted %0.2f ns after a clk edge, after beat %0d of %0d and record %0d of %0d of case %s", offset,
@@ -1226,9 +1295,25 @@
       fail($sformatf("s_axis_tready %b and m_axis_tvalid %b after the second clk edge after rst_n fell, expected low",
                      s_axis_tready, m_axis_tvalid));
     @(negedge clk);
+    seen_before = error_seen_before(fall_edge + 3);
+    if (seen_before)
+      resets_after_error++;
     forget_frames();
 
-    // STATUS is registered from the domain's reset, so it is read from the second edge in reset on
+    // STATUS is registered from the domain's reset, so it changes at the first edge after the domain enters reset,
+    // and error_seen with it
+    axil_read_timed(ADDR_STATUS, status, resp, accepted);
+    if (accepted != fall_edge + 4 - longint'(read_at_clear))
+      fail($sformatf("a read of STATUS in the core reset was accepted at clk edge %0d after rst_n fell, expected %0d",
+                     accepted - fall_edge, 4 - int'(read_at_clear)));
+    else if (read_at_clear && status[2:1] !== {seen_before, 1'b0})
+      fail($sformatf("STATUS reads %08h at the clk edge at which the core reset clears it, expected error_seen %0d and core_reset_active 0",
+                     status, seen_before));
+    else if (!read_at_clear && status !== 32'h00000002)
+      fail($sformatf("STATUS reads %08h at the clk edge after the core reset clears it, expected core_reset_active only",
+                     status));
+
+    // registers in reset
     @(negedge clk);
     axil_read(ADDR_STATUS, status);
     if (status !== 32'h00000002)
@@ -1268,6 +1353,8 @@
     #(offset);
     presented = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
     move_reset(1'b1, 1'b0);
+    if (error_seen_before(fall_edge + 1))
+      resets_after_error++;
     $display("rst_n low at %0d clk edges, from %0.2f ns after a clk edge, after beat %0d of %0d and record %0d of %0d of case %s",
              edges, offset, in_next - case_in_base[current_case], case_in_count[current_case], records_before,
              case_out_count[current_case], case_name[current_case]);
@@ -1284,9 +1371,10 @@
                          record_text({m_axis_tlast, m_axis_tuser, m_axis_tdata})));
       end
       @(negedge clk);
-      axil_read(ADDR_STATUS, status);
-      if (status[1] !== 1'b0)
-        fail($sformatf("STATUS reads %08h after a pulse of rst_n between two clk edges", status));
+      axil_read_timed(ADDR_STATUS, status, resp, accepted);
+      if (status[2:1] !== {error_seen_before(accepted), 1'b0})
+        fail($sformatf("STATUS reads %08h after a pulse of rst_n between two clk edges, expected error_seen %0d",
+                       status, error_seen_before(accepted)));
 
       // the frame in flight ends as usual and is counted
       egress_hold = 1'b0;
@@ -1343,6 +1431,8 @@
     records_before = out_next - case_out_base[current_case];
     test_mode = 1'b1;
     wait_cycles(2);
+    if (error_seen_before(cycle))
+      resets_after_error++;
     #(period_ns / 8.0);
     rst_n = 1'b0;
     #(period_ns / 8.0);
@@ -1363,6 +1453,7 @@
     rst_n = 1'b1;
     wait_cycles(4);
     test_mode = 1'b0;
+    check_status(32'hFFFFFFFF, 1'b0, "after a core reset over one clk edge in test mode");
     configure(next);
     offer_case(next);
     @(negedge clk);
@@ -1372,7 +1463,8 @@
   // rst_n alone in the middle of a frame, reset_count times and then once for each pulse: case 0 starts again
   // after each reset but the last, which case 1 follows, and goes on after a pulse that covers no edge. With
   // reset_hold, the third and fourth of every four long resets wait for a held egress; with reset_test_mode,
-  // every other one lasts one clk edge in test mode.
+  // every other one lasts one clk edge in test mode. The first two of every four long resets read STATUS at the
+  // edge that clears error_seen, the others at the edge after it.
   task automatic run_core_reset();
     int next;
     int total;
@@ -1402,7 +1494,7 @@
         if (reset_test_mode && r % 2 == 1)
           core_reset_edge(next);
         else
-          core_reset_long(next, offset);
+          core_reset_long(next, offset, (r / 2) % 2 == 0);
       end
     end
     if (going_on && current_case == 0) begin
@@ -1460,6 +1552,8 @@
     end while ((cfg_clk === 1'b1) == between);
     beats_before = beats_in_cfg_reset;
     move_reset(1'b0, 1'b0);
+    if (error_seen_before(fall_edge + 1))
+      resets_after_error++;
     $display("cfg_rst_n low at %0d cfg_clk edges, from %0.2f ns after a clk edge %s, after beat %0d of %0d of case %s", edges,
              reset_offset, string'(between ? "between cfg_clk edges" : "with a cfg_clk edge"), in_next - case_in_base[0],
              case_in_count[0], case_name[0]);
@@ -1484,6 +1578,7 @@
       axil_expect(ADDR_CTRL, CTRL_ENABLE | CTRL_POINTS, "CTRL after a pulse of cfg_rst_n between cfg_clk edges");
       axil_expect(ADDR_THRESHOLD, THRESHOLD_SET, "THRESHOLD after a pulse of cfg_rst_n between cfg_clk edges");
       axil_expect(ADDR_SCRATCH, scratch, "SCRATCH after a pulse of cfg_rst_n between cfg_clk edges");
+      check_status(32'hFFFFFFFE, 1'b0, "after a pulse of cfg_rst_n between cfg_clk edges");
       return;
     end
 
@@ -1540,6 +1635,7 @@
     errors_expected = counted_before(accepted, 1'b1);
     if (data !== 32'(errors_expected))
       fail($sformatf("ERRORS reads %0d after a configuration reset, expected %0d", data, errors_expected));
+    check_status(32'hFFFFFFFE, 1'b0, "after a configuration reset");
 
     axil_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after the configuration reset");
     axil_write(ADDR_SCRATCH, 32'h600DCAFE);
@@ -1630,9 +1726,10 @@
     while (in_next < frame_end || out_next < case_out_base[k] + case_out_count[k]) begin
       if (!status_done && in_next > status_at) begin
         status_done = 1'b1;
-        axil_read(ADDR_STATUS, data);
-        if (in_next < frame_end - 1 && data !== 32'd1)
-          fail($sformatf("STATUS reads %08h in the middle of a frame, expected frame_active only", data));
+        axil_read_timed(ADDR_STATUS, data, resp, accepted);
+        if (in_next < frame_end - 1 && data !== {29'd0, error_seen_before(accepted), 2'b01})
+          fail($sformatf("STATUS reads %08h in the middle of a frame, expected frame_active and error_seen %0d", data,
+                         error_seen_before(accepted)));
       end
       axil_read_timed(addr, data, resp, accepted);
       expected = counted_before(accepted, count_errors);
@@ -1644,6 +1741,83 @@
     $display("counter %03h polled %0d times while frames ended", addr, polls);
   endtask
 
+  // the held egress presents the status record of a frame that ended with an error, and the next clk edge is a
+  // cfg_clk edge
+  task automatic wait_held_error();
+    int waited;
+    waited = 0;
+    while ((m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b0) && waited < HOLD_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (m_axis_tvalid !== 1'b1 || m_axis_tuser !== RECORD_STATUS || m_axis_tdata[2:0] === 3'd0)
+      fail($sformatf("the held record is not the status record of a frame that ended with an error: valid %b %s",
+                     m_axis_tvalid, record_text({m_axis_tlast, m_axis_tuser, m_axis_tdata})));
+    while (cfg_clk !== 1'b0)
+      @(negedge clk);
+  endtask
+
+  // The held error record is taken one clk edge before the edge at which error_seen rises. A read of STATUS is
+  // accepted at that edge and still reads 0, or with read_at_rise clear, at the cfg_clk edge after it and reads 1.
+  task automatic error_seen_rise(input bit read_at_rise);
+    logic [31:0] data;
+    logic [1:0] resp;
+    longint accepted;
+    longint read_edge;
+    longint rise_edge;
+    int records;
+    wait_held_error();
+    read_edge = cycle + 4;
+    rise_edge = read_at_rise ? read_edge : read_edge - 1;
+    records = status_count;
+    release_edge = rise_edge - 1;
+    while (cycle < read_edge)
+      @(negedge clk);
+    axil_read_timed(ADDR_STATUS, data, resp, accepted);
+    release_edge = -1;
+    if (accepted != read_edge || status_count != records + 1 || status_cycle[records] != rise_edge - 1) begin
+      fail($sformatf("the error record and the read of STATUS were not placed: read at clk edge %0d for %0d, %0d records",
+                     accepted, read_edge, status_count - records));
+      return;
+    end
+    if (error_seen_before(accepted) != !read_at_rise)
+      fail("error_seen was set before the record that was to set it");
+    if (resp !== RESP_OKAY || data[31:1] !== {29'd0, !read_at_rise, 1'b0})
+      fail($sformatf("STATUS read %08h with its address accepted %s the clk edge at which ERRORS counts an error record, expected error_seen %0d",
+                     data, string'(read_at_rise ? "at" : "one edge after"), !read_at_rise));
+    check_status(32'hFFFFFFFE, 1'b0, "after an error record");
+  endtask
+
+  // clear_counters against the held error record: the write is accepted at a cfg_clk edge, takes effect two clk
+  // edges later and clears at the third, and the record is counted at the clearing edge, or with lead 1 one edge
+  // before it
+  task automatic clear_against_count(input int lead);
+    logic [1:0] resp;
+    longint accepted;
+    longint responded;
+    longint write_edge;
+    int records;
+    wait_held_error();
+    write_edge = cycle;
+    records = status_count;
+    release_edge = write_edge + 2 - longint'(lead);
+    axil_write_timed(ADDR_CTRL, case_ctrl[current_case] | CTRL_CLEAR, 4'hf, 0, resp, accepted, responded);
+    release_edge = -1;
+    if (resp !== RESP_OKAY || accepted != write_edge || status_count != records + 1 ||
+        status_cycle[records] != write_edge + 2 - longint'(lead)) begin
+      fail($sformatf("clear_counters and the error record were not placed: write at clk edge %0d for %0d, %0d records",
+                     accepted, write_edge, status_count - records));
+      return;
+    end
+    clear_counted(accepted + 3);
+    if (errors_seen != int'(lead == 0))
+      fail("the bench counts the error record against clear_counters wrongly");
+    check_status(32'hFFFFFFFE, 1'b0, $sformatf("after clear_counters with an error record counted %0d clk edges before its clearing edge",
+                                               lead));
+    check_counters($sformatf("after clear_counters with an error record counted %0d clk edges before its clearing edge",
+                             lead));
+  endtask
+
   task automatic run_registers();
     logic [31:0] data;
     logic [31:0] value;
@@ -1700,6 +1874,7 @@
     axil_write(ADDR_FRAMES, 32'hFFFFFFFF);
     axil_write(ADDR_LAST_CODE, 32'hFFFFFFFF);
     axil_expect(ADDR_ID, ID_VALUE, "ID after a write");
+    axil_expect(ADDR_STATUS, 32'd0, "STATUS after a write");
     axil_expect(ADDR_FRAMES, 32'd0, "FRAMES after a write");
     axil_expect(ADDR_LAST_CODE, 32'd0, "LAST_CODE after a write");
     foreach (unmapped[i]) begin
@@ -1729,7 +1904,8 @@
     join
     axil_expect(ADDR_SCRATCH, 32'h13579BDF, "SCRATCH after a write beside a read");
 
-    // counters while frames end: the vector cases, then frames that end at their descriptor
+    // counters while frames end: the vector cases, then frames that end at their descriptor. The first error
+    // record, and the first three after clear_counters, wait at the egress to be taken at chosen edges.
     axil_random_ready = 1'b0;
     for (int k = 0; k < case_count; k++) begin
       if (k == case_count - 1) begin
@@ -1737,14 +1913,26 @@
         clear_seen();
         axil_expect(ADDR_CTRL, CTRL_ENABLE | CTRL_POINTS, "CTRL after clear_counters");
         check_counters("after clear_counters");
+        check_status(32'hFFFFFFFF, 1'b0, "after clear_counters");
+      end else if (case_synthetic[k]) begin
+        check_status(32'hFFFFFFFF, 1'b0, "after frames that ended with code 0");
       end
       configure(k);
+      egress_hold = case_synthetic[k];
       start_case(k);
+      if (k == case_count - 2 && case_synthetic[k])
+        error_seen_rise(1'b1);
+      if (k == case_count - 1) begin
+        error_seen_rise(1'b0);
+        clear_against_count(1);
+        clear_against_count(0);
+      end
+      egress_hold = 1'b0;
       poll_counter(case_synthetic[k] ? ADDR_ERRORS : ADDR_FRAMES, k, case_synthetic[k]);
       wait_case_done(k);
       check_counters($sformatf("after case %s", case_name[k]));
     end
-    axil_expect(ADDR_STATUS, 32'd0, "STATUS when idle after frames");
+    check_status(32'hFFFFFFFF, 1'b0, "when idle after frames");
   endtask
 
   // main sequence
