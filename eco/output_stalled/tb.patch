--- a/tb/README.rst
+++ b/tb/README.rst
@@ -500,3 +500,122 @@
 The power check of section 4 was not run, because it needs the layout, which this worktree
 does not build. Its ``[power]`` lines were read by the sign-off command's configuration check
 only. The bench runs on the netlists (gate simulation) were not run either.
+
+8 ECO revision: output-stall flag
+=================================
+
+The ECO levels ``dmap_stall`` and ``dmap_1228_stall`` run this bench with the patch of the
+output-stall flag applied to a copy of ``tb/``. The patch adds STALL at 0x038 (interface
+specification, section 6) to the bench's register map, so every released test reads it where
+it reads every register, and the traffic test's random reads reach it under backpressure. The
+reference model stays as released, so the bench keeps its own model of the flag and expects
+OKAY at 0x038, where the model would expect ERROR.
+
+8.1 Flag model
+--------------
+
+At every ``clk_core`` edge the stall register takes ``llr_valid`` high with ``llr_ready``
+low, and the flag takes the stall register at the edge after. A read of STALL, of any size, is
+applied at the third core edge after its request toggles, like a timed write (section 2.5). It
+returns the flag as it stood before that edge, and the edge clears the flag unless the stall
+register sets it again. Every reset edge of the core clears the flag. The stall register has no
+reset, as in the design. The monitor checks every read of STALL in every test against this
+model. With the probe, the bridge's access strobe must be high at the edge at which the bench
+applies each read of STALL.
+
+An AHB reset during a read of STALL drops the read, but the core half may already have applied
+it and cleared the flag. The bench then takes the flag as unknown until the next read, whose bit
+0 it does not judge.
+
+8.2 Tests
+---------
+
+The ECO levels add a twelfth run, ``test=stall_set,stall_read,stall_resets +seed=16``. Table 11
+gives its tests. The workload also reads STALL after the worst load and expects 0, as
+``llr_ready`` stays high there. That read runs in the idle cycles ahead of the mixed load's
+setup, so the throughput figure and the power window stay those of section 4. The sign-off
+bench of ``dmap_stall`` gave 1106.0 Meps and a window from 47901.351 to 129577.737 ns, and the
+simulator's run with the probe 47895.926 to 129572.312 ns.
+
+==================  ===========================================================================
+test                case
+==================  ===========================================================================
+``stall_set``       ``llr_ready`` low on an idle output and a stream taken at once leave the flag
+                    clear. Backpressure sets it, a read returns 1 and the next read 0. Six polls
+                    of STATUS, a read of every other register and writes of the setup leave it
+                    set. Writes to STALL as a word, halfwords and bytes answer OKAY and change
+                    nothing, with the flag set and with it clear. A byte read of bit 0 and a
+                    halfword read of bits 31 to 16 clear it. 0x03C, 0x038 with each of address
+                    bits 6 to 11 set, and oversized or unaligned accesses to STALL answer ERROR
+                    and leave it set.
+``stall_read``      A single stall is placed in each of cycles -4 to 3 from the core cycle in
+                    which the bridge applies a read of STALL, with the flag clear before and
+                    with it set. The read and the next read must give the outcome of table 5
+                    of the interface specification for the place that the stall met, and the
+                    test fails unless every place was met.
+``stall_resets``    A core reset under backpressure, so that the last cycle before it stalls, an
+                    AHB reset alone in a stream taken at once, and both resets together, each at
+                    its shortest length (16 core cycles) and longer, with the flag set before. A
+                    read of STALL issued in the first cycle after the reset, and repeated while
+                    the bridge answers ERROR, returns 0 after a core reset and 1 after an AHB
+                    reset alone. Six AHB resets then fall during a read of STALL.
+==================  ===========================================================================
+
+8.3 Bad inputs
+--------------
+
+Every check of the patch was seen to fail once on a copy of the patched RTL changed in a
+scratch folder. Table 12 gives the changes and the failures that they gave first.
+
+============================================  ==================================================
+bad input                                     failure
+============================================  ==================================================
+released RTL, without STALL                   "read of size 2 at 038: ERROR response, expected
+                                              OKAY", "no stall fell -4 cycles from the cycle
+                                              that applies a read of STALL, flag clear"
+clear of a read wins over the set             "stall in the cycle before the one that applies
+                                              the read (the set wins), flag clear before: STALL
+                                              read 00000000, then 00000000; expected 0, then 1"
+flag set from the condition directly, with    "read of size 2 at 038 returned 00000001,
+no stall register                             expected 00000000, the flag before edge 2851 that
+                                              applied it"
+flag also reset by the AHB reset              "STALL read 00000000 after an AHB reset alone of
+                                              14.467 ns, expected 1"
+flag without its core reset                   "STALL read 00000001 after a core reset of 14.467
+                                              ns, expected 0"
+no clear on a read                            "STALL read 00000001 on the read after the one
+                                              that returned the flag, expected 0"
+clear only on a read of byte lane 0           "STALL read 00000001 after a halfword read of
+                                              bits 31 to 16, expected 0"
+clear on a read of STATUS as well             "STALL read 00000000 after six polls of STATUS,
+                                              expected 1"
+clear on a write to STALL as well             "STALL read 00000000 after writes of 00000000 to
+                                              STALL as a word, halfwords and bytes, expected 1"
+stall from ``llr_ready`` low alone            "STALL read 00000001 after llr_ready low with
+                                              llr_valid low, then elements taken at once,
+                                              expected 0"
+stall from ``llr_valid`` high alone           "STALL read 00000001 after the worst load, whose
+                                              llr_ready stays high, expected 0"
+flag read in bit 1                            "STALL read 00000002 after an AHB reset during a
+                                              read of it"
+last valid word 0x03C                         "read of size 2 at 03c did not complete with
+                                              ERROR"
+request synchronizer of three stages          "read of STALL due at edge 451, yet the bridge
+                                              applies no access there"
+bridge answering in the cycle after the       "read of STALL at 038 completed before the bridge
+request toggles                               can have applied it"
+``llr_valid`` gated by ``llr_ready``          "0 stalls, the last at edge 0, for the one planned
+                                              at edge 2504"
+============================================  ==================================================
+
+8.4 Mutants
+-----------
+
+The sign-off's mutation check of ``dmap_stall`` draws no mutant in the new logic. It caught
+29 of 30 mutants over all modules and 16 of 20 in control logic, and its survivors are those of
+table 8 (mutant 7 there is mutant 8 in this draw). Mutant 3, an address bit of the read
+decode, was caught by the twelfth run. In a scratch copy, 47 one-bit mutants of the new logic
+were written by hand: the operands of the stall register, of the clear decode and of the flag
+register inverted or stuck, the flag's reset lost or set to 1, the read word's bit, each bit of
+the decode's word address and of the bridge's last valid word, and the bridge's compare. The
+twelfth run caught each of them.
--- a/tb/dmap_tb.sv
+++ b/tb/dmap_tb.sv
@@ -131,6 +131,7 @@
   tri0 [15:0] probe_symbol_im;
   tri0 [15:0] probe_gain;
   tri0 [1:0]  probe_enable;
+  tri0        probe_access;
 
   // ==========================================================================
   // Run state and reporting
@@ -282,6 +283,40 @@
     ahb_rise_time = $realtime;
 
   // ==========================================================================
+  // Output-stall flag
+  // ==========================================================================
+
+  // The stall register takes llr_valid high with llr_ready low at every edge, and the
+  // flag takes the stall register at the edge after. A read of STALL returns the flag
+  // as it stood before the edge at which the bridge applies the read, and that edge
+  // clears it unless the stall register sets it again.
+  bit              stall_register     = 1'b0;
+  bit              stall_flag         = 1'b0;
+  bit              stall_flag_known   = 1'b1;
+  longint unsigned stall_cycles       = 0;
+  longint unsigned stall_last_edge    = 0;
+
+  // A read of STALL is applied like a timed write, at the third edge after its
+  // request toggles
+  bit              stall_read_active  = 1'b0;
+  bit              stall_read_applied = 1'b0;
+  real             stall_read_request = 0.0;
+  int              stall_read_edges   = 0;
+  int              stall_read_tag     = 0;
+  longint unsigned stall_read_edge    = 0;
+  bit              stall_read_value   = 1'b0;
+  bit              stall_read_known   = 1'b1;
+
+  // The core half may still apply a read that an AHB reset drops, so the flag is
+  // unknown until the next read clears it
+  always @(negedge rst_ahb_n) begin
+    if (stall_read_active) begin
+      stall_read_active = 1'b0;
+      stall_flag_known  = 1'b0;
+    end
+  end
+
+  // ==========================================================================
   // Element stream: driver, scoreboard and handshake rules
   // ==========================================================================
 
@@ -307,7 +342,7 @@
     dmap_element_t   element;
   } decision_t;
 
-  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_LOW} ready_mode_t;
 
   stimulus_t       pending[$];
   stimulus_t       offered;
@@ -319,6 +354,7 @@
   int              ready_percent    = 100;
   int              ready_run        = 0;
   bit              ready_level      = 1'b1;
+  longint unsigned ready_drop_edge  = 0;
 
   longint unsigned core_edge        = 0;
   bit              core_judged      = 1'b0;
@@ -442,6 +478,7 @@
       if (timed_edges == BRIDGE_EDGES)
         apply_timed_write(accepted);
     end
+    stall_cycle(reset_edge);
 
     if (reset_edge) begin
       timed_active = 1'b0;
@@ -481,6 +518,41 @@
     timed_edge    = core_edge;
   endfunction
 
+  // Read of STALL, then the flag and the stall register, at one edge
+  function automatic void stall_cycle(bit reset_edge);
+    bit clear;
+    clear = 1'b0;
+    if (stall_read_active && !reset_edge && $realtime > stall_read_request) begin
+      stall_read_edges++;
+      if (stall_read_edges == BRIDGE_EDGES) begin
+        if (probe_attached === 1'b1 && probe_access !== 1'b1)
+          fail($sformatf("read of STALL due at edge %0d, yet the bridge applies no access there", core_edge));
+        stall_read_value   = stall_flag;
+        stall_read_known   = stall_flag_known;
+        stall_read_applied = 1'b1;
+        stall_read_edge    = core_edge;
+        stall_read_active  = 1'b0;
+        clear              = 1'b1;
+      end
+    end
+
+    if (reset_edge) begin
+      stall_read_active = 1'b0;
+      stall_flag        = 1'b0;
+      stall_flag_known  = 1'b1;
+    end else begin
+      stall_flag_known = stall_flag_known || clear || stall_register;
+      stall_flag       = stall_register || (stall_flag && !clear);
+    end
+
+    // the stall register has no reset
+    stall_register = llr_valid === 1'b1 && llr_ready === 1'b0;
+    if (stall_register) begin
+      stall_cycles++;
+      stall_last_edge = core_edge;
+    end
+  endfunction
+
   function automatic void accept(stimulus_t s);
     expected_t item;
     decision_t decision;
@@ -734,6 +806,7 @@
     case (ready_mode)
       READY_ALWAYS: ready_next = 1'b1;
       READY_RANDOM: ready_next = int'($urandom_range(99)) < ready_percent;
+      READY_LOW:    ready_next = 1'b0;
       default: begin
         if (ready_run == 0) begin
           ready_level = !ready_level;
@@ -743,6 +816,8 @@
         ready_next = ready_level;
       end
     endcase
+    if (ready_drop_edge == core_edge + 1)
+      ready_next = 1'b0;
     llr_ready <= ready_next;
     scan_in   <= 16'($urandom());
   endtask
@@ -976,6 +1051,14 @@
       timed_data    = data_phase.wdata;
       timed_lanes   = lanes_of(data_phase.address, data_phase.size);
     end
+    if (data_cycles == 1 && !data_phase.write && (data_phase.address & 'hFFC) == STALL && ahb_resp === 1'b0
+        && ahb_release > 2) begin
+      stall_read_active  = 1'b1;
+      stall_read_applied = 1'b0;
+      stall_read_request = $realtime;
+      stall_read_edges   = 0;
+      stall_read_tag     = data_phase.tag;
+    end
     if (data_cycles > ahb_longest)
       ahb_longest = data_cycles;
     if (data_cycles > AHB_LONGEST) begin
@@ -1036,7 +1119,7 @@
     end
     if (error && either)
       return;
-    if (model.access_is_error(t.address, t.size) != error) begin
+    if (access_is_error(t.address, t.size) != error) begin
       fail($sformatf("%s of size %0d at %h: %s response, expected %s", t.write ? "write" : "read",
                      t.size, t.address, error ? "ERROR" : "OKAY", error ? "OKAY" : "ERROR"));
       return;
@@ -1057,6 +1140,13 @@
     end
   endfunction
 
+  // The model's map ends at ELEMENT_COUNT, and STALL follows it
+  function automatic bit access_is_error(int unsigned address, int unsigned size);
+    if ((address & 'hFFC) == STALL && size <= 2 && (address & ((1 << size) - 1)) == 0)
+      return 1'b0;
+    return model.access_is_error(address, size);
+  endfunction
+
   function automatic void check_read(transfer_t t, logic [31:0] mask);
     int unsigned word;
     logic [31:0] want;
@@ -1066,6 +1156,10 @@
     exact = t.start_idle && core_idle() && accepted_since == t.start_count;
     want  = model.read_register(word);
     checked_reads++;
+    if (word == STALL) begin
+      check_stall_read(t, mask);
+      return;
+    end
 
     if (uncertain.active && uncertain.address == word) begin
       logic [31:0] lanes;
@@ -1098,6 +1192,22 @@
       fail($sformatf("read of size %0d at %h returned %h, expected %h", t.size, t.address, ahb_rdata & mask, want & mask));
   endfunction
 
+  // Every read of STALL, whatever its size, returns the flag in bit 0 and clears it
+  function automatic void check_stall_read(transfer_t t, logic [31:0] mask);
+    logic [31:0] want;
+    if (!stall_read_applied || stall_read_tag != t.tag) begin
+      fail($sformatf("read of STALL at %h completed before the bridge can have applied it", t.address));
+      return;
+    end
+    stall_read_applied = 1'b0;
+    want = {31'd0, stall_read_value};
+    if (!stall_read_known)
+      mask[0] = 1'b0;
+    if ($isunknown(ahb_rdata & mask) || ((ahb_rdata ^ want) & mask) !== '0)
+      fail($sformatf("read of size %0d at %h returned %h, expected %h, the flag before edge %0d that applied it",
+                     t.size, t.address, ahb_rdata & mask, want & mask, stall_read_edge));
+  endfunction
+
   // --------------------------------------------------------------------------
   // Transfers for the tests
   // --------------------------------------------------------------------------
@@ -1284,6 +1394,19 @@
     wait_after_reset();
   endtask
 
+  // The named reset pins low for length_ns, away from the clock edges
+  task automatic pulse_resets(bit core_hit, bit ahb_hit, real length_ns);
+    move_off_edges();
+    if (core_hit)
+      rst_core_n = 1'b0;
+    if (ahb_hit)
+      rst_ahb_n = 1'b0;
+    #(length_ns);
+    move_off_edges();
+    rst_core_n = 1'b1;
+    rst_ahb_n  = 1'b1;
+  endtask
+
   task automatic wait_after_reset();
     ahb_cycles(3);
     core_cycles(RESET_QUIET + 2);
@@ -1437,6 +1560,12 @@
   task automatic test_workload();
     set_watchdog(400000.0);
     worst_load();
+
+    // The read of STALL runs in the idle cycles ahead of the mixed load's setup, so
+    // that the mixed load starts at the same edge and keeps its power window
+    fork
+      expect_stall(1'b0, "after the worst load, whose llr_ready stays high");
+    join_none
     mixed_load();
   endtask
 
@@ -1904,15 +2033,7 @@
       ahb_cycles(offset);
       #(0.1 + 0.01 * real'($urandom_range(200)));
     end
-    move_off_edges();
-    if (core_hit)
-      rst_core_n = 1'b0;
-    if (ahb_hit)
-      rst_ahb_n = 1'b0;
-    #(length_ns);
-    move_off_edges();
-    rst_core_n = 1'b1;
-    rst_ahb_n  = 1'b1;
+    pulse_resets(core_hit, ahb_hit, length_ns);
 
     // an element and an access in the first cycle after the reset
     if (core_hit) begin
@@ -2670,6 +2791,286 @@
       fail("single- and both-colliding elements never followed each other back to back");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Output-stall flag
+  // --------------------------------------------------------------------------
+
+  localparam int unsigned ABOVE_STALL [8] = '{'h03C, 'h040, 'h078, 'h0B8, 'h138, 'h238, 'h438, 'h838};
+
+  task automatic expect_stall(bit flag, string when);
+    logic [31:0] value;
+    read_register(STALL, value);
+    if (value !== 32'(flag))
+      fail($sformatf("STALL read %h %s, expected %0d", value, when, flag));
+  endtask
+
+  // Elements held at the output with llr_ready low, then taken
+  task automatic hold_output(int cycles);
+    ready_mode = READY_LOW;
+    scene.push_others(4);
+    send_scene();
+    core_cycles(LATENCY + 2 + cycles);
+    ready_mode = READY_ALWAYS;
+    wait_idle();
+  endtask
+
+  task automatic expect_response(int unsigned address, int size, bit write, logic [31:0] data, bit error);
+    result_t r;
+    ahb_access(12'(address), size, write, data, r);
+    if (!r.done || r.error != error)
+      fail($sformatf("%s of size %0d at %h did not complete with %s", write ? "write" : "read", size, 12'(address),
+                     error ? "ERROR" : "OKAY"));
+  endtask
+
+  task automatic test_stall_set();
+    logic [31:0] value;
+    set_watchdog(100000.0);
+    configure(default_setup());
+
+    // llr_ready low on an idle output, and elements taken at once
+    ready_mode = READY_LOW;
+    core_cycles(30);
+    ready_mode = READY_ALWAYS;
+    scene.push_others(64);
+    run_scene();
+    expect_stall(1'b0, "after llr_ready low with llr_valid low, then elements taken at once");
+
+    // set under backpressure, cleared by the read that returns it
+    hold_output(1);
+    expect_stall(1'b1, "after llr_valid high with llr_ready low");
+    expect_stall(1'b0, "on the read after the one that returned the flag");
+
+    // STATUS polls and every other access leave the flag set
+    hold_output(6);
+    for (int i = 0; i < 6; i++)
+      read_register(STATUS, value);
+    expect_stall(1'b1, "after six polls of STATUS");
+    hold_output(3);
+    for (int unsigned address = 0; address < STALL; address += 4)
+      expect_response(address, 2, 1'b0, '0, 1'b0);
+    apply_setup(default_setup());
+    write_register(COMMAND, 32'h0);
+    expect_stall(1'b1, "after a read of every other register and writes of the setup");
+
+    // writes to STALL of every size: zeros with the flag set, ones with it clear
+    for (int flag = 1; flag >= 0; flag--) begin
+      logic [31:0] data;
+      if (flag == 1)
+        hold_output(2);
+      data = flag == 1 ? 32'h0 : 32'hFFFF_FFFF;
+      expect_response(STALL, 2, 1'b1, data, 1'b0);
+      for (int half = 0; half < 4; half += 2)
+        expect_response(STALL + half, 1, 1'b1, data, 1'b0);
+      for (int lane = 0; lane < 4; lane++)
+        expect_response(STALL + lane, 0, 1'b1, data, 1'b0);
+      expect_stall(1'(flag), $sformatf("after writes of %h to STALL as a word, halfwords and bytes", data));
+    end
+
+    // reads of a byte or a halfword return the flag in their lanes and clear it too
+    hold_output(2);
+    expect_response(STALL, 0, 1'b0, '0, 1'b0);
+    expect_stall(1'b0, "after a byte read of bit 0");
+    hold_output(2);
+    expect_response(STALL + 2, 1, 1'b0, '0, 1'b0);
+    expect_stall(1'b0, "after a halfword read of bits 31 to 16");
+
+    // every address above STALL, and oversized or unaligned accesses to it, give ERROR
+    hold_output(2);
+    foreach (ABOVE_STALL[i]) begin
+      expect_response(ABOVE_STALL[i], 2, 1'b0, '0, 1'b1);
+      expect_response(ABOVE_STALL[i], 2, 1'b1, 32'h1, 1'b1);
+    end
+    expect_response(STALL, 3, 1'b0, '0, 1'b1);
+    expect_response(STALL + 1, 1, 1'b0, '0, 1'b1);
+    expect_response(STALL + 2, 2, 1'b1, 32'h1, 1'b1);
+    expect_stall(1'b1, "after ERROR responses at STALL and above it");
+  endtask
+
+  // One stall placed near the cycle in which the bridge applies a read of STALL, with
+  // the flag clear or set before. Interface table 5 gives the read's value and the next
+  // read's by the place that the stall actually met, which comes back in offset, and
+  // the monitor checks both against the flag model as well.
+  task automatic stall_around_read(bit preset, int place, output int offset);
+    transfer_t       t;
+    result_t         r;
+    logic [31:0]     next_value;
+    longint unsigned applied_edge;
+    longint unsigned stalls_before;
+    real             toggle_ns;
+    bit              want_read;
+    bit              want_next;
+    string           flag;
+
+    offset = 1000;
+    flag   = preset ? "set" : "clear";
+    if (preset)
+      hold_output(2);
+    scene.push_others(48);
+    send_scene();
+    core_cycles(LATENCY + 4);
+
+    // issued after an AHB edge, the request toggles three AHB edges later, and the
+    // bridge applies it at the third core edge after that
+    @(posedge clk_ahb);
+    #0.1;
+    toggle_ns       = ahb_next_rise + 3.0 * AHB_PERIOD;
+    ready_drop_edge = longint'($floor(toggle_ns / period_ns + 0.5)) + BRIDGE_EDGES + place;
+    stalls_before   = stall_cycles;
+    t = transfer(12'(STALL), 2, 1'b0, '0);
+    ahb_issue(t);
+    ahb_await(t.tag, r);
+    if (!r.done || r.error || stall_read_tag != t.tag) begin
+      fail("read of STALL next to a stall did not complete with OKAY");
+      return;
+    end
+    applied_edge = stall_read_edge;
+    wait_idle();
+    read_register(STALL, next_value);
+    if (stall_cycles != stalls_before + 1 || stall_last_edge != ready_drop_edge) begin
+      fail($sformatf("%0d stalls, the last at edge %0d, for the one planned at edge %0d",
+                     stall_cycles - stalls_before, stall_last_edge, ready_drop_edge));
+      return;
+    end
+
+    // the AHB clock's jitter can move the read by an edge against the plan
+    offset    = int'(longint'(ready_drop_edge) - longint'(applied_edge));
+    want_read = preset || offset <= -2;
+    want_next = offset >= -1;
+    if (r.rdata !== 32'(want_read) || next_value !== 32'(want_next))
+      fail($sformatf("stall %s, flag %s before: STALL read %h, then %h; expected %0d, then %0d",
+                     stall_place(offset), flag, r.rdata, next_value, want_read, want_next));
+  endtask
+
+  // The stall is swept over cycles -4 to 3 from the one that applies the read, the
+  // least met place first, until each has been met with the flag clear and set
+  task automatic test_stall_read();
+    localparam int FIRST = -4;
+    localparam int LAST  = 3;
+    set_watchdog(100000.0);
+    configure(default_setup());
+    expect_stall(1'b0, "at the start of the sweep");
+
+    for (int preset = 0; preset < 2; preset++) begin
+      int    hits [LAST - FIRST + 1];
+      int    least;
+      int    offset;
+      string counts;
+      string flag;
+      flag = preset == 1 ? "set" : "clear";
+      foreach (hits[i])
+        hits[i] = 0;
+      least = 0;
+      for (int tries = 0; tries < 4 * (LAST - FIRST + 1) && hits[least] == 0; tries++) begin
+        stall_around_read(1'(preset), FIRST + least, offset);
+        if (offset >= FIRST && offset <= LAST)
+          hits[offset - FIRST]++;
+        foreach (hits[i])
+          if (hits[i] < hits[least])
+            least = i;
+      end
+
+      checked_scores++;
+      counts = "";
+      foreach (hits[i]) begin
+        counts = {counts, $sformatf(" %0d", hits[i])};
+        if (hits[i] == 0)
+          fail($sformatf("no stall fell %0d cycles from the cycle that applies a read of STALL, flag %s",
+                         FIRST + i, flag));
+      end
+      $display("stall_read: flag %s, reads met by a stall in cycles %0d to %0d from the one that applies them:%s",
+               flag, FIRST, LAST, counts);
+    end
+  endtask
+
+  function automatic string stall_place(int offset);
+    case (offset)
+      -1:      return "in the cycle before the one that applies the read (the set wins)";
+      0:       return "in the cycle that applies the read";
+      1:       return "in the cycle after the one that applies the read";
+      default: return $sformatf("%0d cycles from the one that applies the read", offset);
+    endcase
+  endfunction
+
+  // A reset of kind 0 (core), 1 (AHB) or 2 (both) with the flag set before, in a stream
+  // that the core reset meets under backpressure, so that the last cycle before it
+  // stalls. A read of STALL is issued in the first cycle after the reset and repeated
+  // while the bridge answers ERROR.
+  task automatic stall_reset(int kind, real length_ns);
+    result_t r;
+    bit      core_hit;
+    bit      ahb_hit;
+    bit      flag;
+    int      refused;
+    string   what;
+
+    core_hit = kind != 1;
+    ahb_hit  = kind != 0;
+    what     = kind == 0 ? "a core reset" : (kind == 1 ? "an AHB reset alone" : "both resets");
+    configure(default_setup());
+    hold_output(3);
+    scene.push_others(200);
+    send_scene();
+    core_cycles(LATENCY + int'($urandom_range(4, 40)));
+    if (core_hit) begin
+      ready_mode = READY_LOW;
+      core_cycles(int'($urandom_range(2, 6)));
+    end
+    pulse_resets(core_hit, ahb_hit, length_ns);
+    ready_mode = READY_ALWAYS;
+
+    refused = 0;
+    do begin
+      ahb_access(12'(STALL), 2, 1'b0, '0, r);
+      refused += r.error;
+    end while (r.done && r.error && refused < 20);
+    flag = !core_hit;
+    $display("stall_resets: %s of %0.3f ns, STALL read %0d after %0d ERROR responses", what, length_ns, r.rdata,
+             refused);
+    if (!r.done || r.error)
+      fail($sformatf("no read of STALL completed with OKAY after %s, %0d ERROR responses", what, refused));
+    else if (r.rdata !== 32'(flag))
+      fail($sformatf("STALL read %h after %s of %0.3f ns, expected %0d", r.rdata, what, length_ns, flag));
+    wait_idle();
+    if (!core_hit)
+      expect_stall(1'b0, "after the read that returned the flag kept over an AHB reset");
+  endtask
+
+  task automatic test_stall_resets();
+    real shortest;
+    int  cleared;
+    set_watchdog(200000.0);
+    shortest = shortest_reset();
+    for (int kind = 0; kind < 3; kind++) begin
+      stall_reset(kind, shortest);
+      stall_reset(kind, shortest + 0.001 * real'($urandom_range(30000)));
+    end
+
+    // An AHB reset during a read of STALL drops the read, which the core half may still
+    // have applied. The next read returns the flag if it did not.
+    cleared = 0;
+    for (int offset = 0; offset < 6; offset++) begin
+      transfer_t   t;
+      result_t     r;
+      logic [31:0] value;
+      configure(default_setup());
+      hold_output(2);
+      t = transfer(12'(STALL), 2, 1'b0, '0);
+      ahb_issue(t);
+      while (last_address_tag != t.tag)
+        @(posedge clk_ahb);
+      ahb_cycles(offset / 2);
+      #(0.2 + 1.0 * real'(offset % 2));
+      pulse_resets(1'b0, 1'b1, shortest);
+      ahb_await(t.tag, r);
+      wait_after_reset();
+      read_register(STALL, value);
+      if ((value & 32'hFFFF_FFFE) !== '0)
+        fail($sformatf("STALL read %h after an AHB reset during a read of it", value));
+      cleared += value == 32'd0;
+    end
+    $display("stall_resets: %0d of 6 reads of STALL dropped by an AHB reset had cleared the flag", cleared);
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload":      test_workload();
@@ -2691,6 +3092,9 @@
       "pair_resets":   test_pair_resets();
       "pair_mix":      test_pair_mix();
       "pair_control":  test_pair_control();
+      "stall_set":     test_stall_set();
+      "stall_read":    test_stall_read();
+      "stall_resets":  test_stall_resets();
       default:         fail($sformatf("no test named %s", name));
     endcase
   endtask
--- a/tb/dmap_tb_pkg.sv
+++ b/tb/dmap_tb_pkg.sv
@@ -24,7 +24,8 @@
   localparam int unsigned PRIOR         = 'h02C;
   localparam int unsigned LLR_SHIFT     = 'h030;
   localparam int unsigned ELEMENT_COUNT = 'h034;
-  localparam int unsigned REGISTER_END  = 'h038;
+  localparam int unsigned STALL         = 'h038;
+  localparam int unsigned REGISTER_END  = 'h03C;
 
   localparam int CRS_LENGTH  = 220;
   localparam int GOLD_LENGTH = 2 * CRS_LENGTH;
--- a/tb/dmap_tb_probe.sv
+++ b/tb/dmap_tb_probe.sv
@@ -29,4 +29,7 @@
   // Neighbor enables as the input decodes them
   assign dmap_tb.probe_enable = dmap_tb.dut.neighbor_enable;
 
+  // Register access of the bridge's core half
+  assign dmap_tb.probe_access = dmap_tb.dut.u_ahb_bridge.access;
+
 endmodule
