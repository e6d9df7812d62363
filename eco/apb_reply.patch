--- a/rtl/caf_apb_bridge.sv
+++ b/rtl/caf_apb_bridge.sv
@@ -182,7 +182,6 @@
       reg_access <= 1'b0;
       reg_write <= 1'b0;
       acknowledge <= 1'b0;
-      response_error <= 1'b0;
     end else begin
       core_alive <= 1'b1;
       reg_access <= accept;
@@ -191,13 +190,15 @@
       end
       if (reg_access) begin
         acknowledge <= 1'b1;
-        response_error <= reg_error;
       end else if (!request_core) begin
         acknowledge <= 1'b0;
       end
     end
   end
 
+  // The reply has no reset: a core reset can come while the acknowledge
+  // that qualifies it is still in the APB side's synchronizer, and the
+  // bridge then completes the transfer with this reply.
   always_ff @(posedge clk_core) begin
     if (accept) begin
       reg_address <= held_address;
@@ -205,6 +206,7 @@
     end
     if (reg_access) begin
       response_data <= reg_read_data;
+      response_error <= reg_error;
     end
   end
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -124,9 +124,10 @@
                              each phase of a starting transfer and cut into    the master happens once or not at all, a
                              pushes and writes, a push held through an APB     held push is queued once more after the
                              reset, overlapping resets with the APB reset      reset, a transfer ended with
-                             released first, and APB resets during a capture   ``apb_pslverr`` has no effect, ``apb_irq``
-                             and a search                                      returns after the reset, and the capture
-                                                                               and search are unaffected
+                             released first, APB resets during a capture and   ``apb_pslverr`` has no effect, ``apb_irq``
+                             a search, and core resets swept across refused    returns after the reset, the capture and
+                             accesses                                          search are unaffected, and every refused
+                                                                               access completes once with ``apb_pslverr``
 ``min_resets`` (two seeds)   resets of exactly 200 ns, alone and together,     every register holds its reset value, the
                              from a random initial state, in each APB cycle    first transfer after a release completes
                              of a write and each core cycle of a pair or arm   once, the crossings serve a new arm, and
@@ -166,6 +167,24 @@
 record of a push that the core served before it has left by its end. Each
 check is named by the start of its message.
 
+The refused part sends four accesses that the register map refuses: a write
+to ``ID``, a ``COMMAND`` write of 3, a read of 0x018, which is outside the
+map, and a push to a full queue. Each meets a core reset of 200 ns asserted
+0 to 200 ns after the drive point of its setup phase, in steps of 4 ns, and
+all four kinds go at each delay in turn. The core answers such an access with
+``apb_pslverr``, and so does the bridge once it sees the core in reset, so
+the transfer must complete exactly once with ``apb_pslverr`` wherever the
+reset falls. The queue is filled by an arm with no samples on offer and two
+searches behind it. The arm runs until the core reset, so neither search
+starts. Each transfer follows one to three idle APB cycles, which puts its
+setup phase at each of the three phases of the 12 ns core clock against the
+20 ns APB clock. Without a reset these transfers complete 160 to 180 ns after
+their setup phase, so the sweep covers the crossing of the acknowledge at
+every phase, and its last delay must find the transfer already complete.
+Completions are counted at the port on every APB edge from the setup phase
+to four cycles after the reset ends. The run prints the trials of each kind
+and how many of them completed before their reset.
+
 ==========================================  ========================================================
 Check                                       Fails when
 ==========================================  ========================================================
@@ -184,6 +203,11 @@
                                             one that ends before the reset gives other than one
 ``held push never queued twice``            no reset of the sweep falls between the core's service
                                             and the end of the push
+``refused ... met by a core reset``         a refused access completes without ``apb_pslverr``,
+                                            ends as hung, completes other than once, returns read
+                                            data other than 0, or is still open at the last delay
+``STATUS ...: queue not full``              ``STATUS[5:4]`` does not read 2 with the arm and two
+                                            searches pushed
 ==========================================  ========================================================
 
 The checks of stale data, writes and pushes fail on the bridge of release
@@ -193,6 +217,15 @@
 core in reset without ``apb_pslverr``, and one that takes no transfer after
 an APB reset until ``apb_psel`` has been low.
 
+The bridge of release 1.3 as released, and of release 2.0, clears its reply
+with the core reset. A refused access whose acknowledge is still in the APB
+side's synchronizer when the reset asserts then completes without
+``apb_pslverr``, and the refused checks fail on it. The rest of them were
+seen to fail on bad copies: a bridge that raises ``apb_pready`` a second time
+after an error, one that returns data on the reset path, one that never ends a
+read of 0x018 cut by the reset, a register block that masks ``STATUS[5:4]``,
+and the sweep cut short at 120 ns.
+
 The half-speed capture in ``pairing`` runs the core clock at twice
 ``+period_ns`` (24 ns). The specification times the core at 12.0 ns but sets
 no lower limit on its clock, every crossing works at any ratio of the clocks,
--- a/tb/hongze_caf_tb.sv
+++ b/tb/hongze_caf_tb.sv
@@ -1539,6 +1539,126 @@
     $display("apb_reset: pushes held through an APB reset: %0d of 27, %0d of them queued twice", held, doubled);
   endtask
 
+  // Refused accesses met by a core reset. The core answers each with
+  // pslverr, and so does the bridge once the reset level has crossed, so it
+  // must complete exactly once with pslverr wherever the reset falls. The
+  // reset is asserted a set delay after the drive point of the setup phase.
+  // Such a transfer completes 160 to 180 ns after that point, so the last
+  // delay must find it complete.
+  localparam int REFUSED_KINDS = 4;
+  localparam int REFUSED_PUSH = 3;
+  localparam realtime REFUSED_STEP = 4.0;
+  localparam realtime REFUSED_LAST = 200.0;
+
+  // Completions at the port while the watch is open, counted on the edges
+  // where the master samples apb_pready. The counter runs as a thread of the
+  // sweep, so the other runs keep their processes and random streams.
+  bit completion_watch = 0;
+  int unsigned completion_count = 0;
+
+  task automatic watch_completions();
+    completion_count = 0;
+    completion_watch = 1;
+    fork
+      while (completion_watch) begin
+        @(posedge clk_apb);
+        if (completion_watch && rst_apb_n && apb_pready)
+          completion_count++;
+      end
+    join_none
+  endtask
+
+  function automatic string refused_name(input int kind);
+    case (kind)
+      0: return "refused write to ID";
+      1: return "refused COMMAND write of 3";
+      2: return "refused read of 0x018";
+      default: return "refused push to a full queue";
+    endcase
+  endfunction
+
+  // An arm with no samples on offer runs until the next core reset, so the
+  // two searches pushed behind it stay in the queue
+  task automatic fill_queue();
+    logic [31:0] status;
+    reg_write(COMMAND, 2);
+    reg_write(COMMAND, 1);
+    reg_write(COMMAND, 1);
+    reg_read(STATUS, status);
+    check(status[5:4] == 2 && status[1], $sformatf("STATUS %08h: queue not full behind a filling capture", status));
+  endtask
+
+  task automatic refused_trial(input int kind, input realtime delay, output bit answered_first);
+    logic [31:0] data;
+    int status;
+    realtime finish;
+    string what;
+
+    what = $sformatf("%s met by a core reset at %0.0f ns", refused_name(kind), delay);
+    if (kind == REFUSED_PUSH)
+      fill_queue();
+
+    // One to three idle cycles, so that the core clock meets the setup phase
+    // at each of its three phases against clk_apb
+    apb.idle(1 + $urandom_range(2));
+    watch_completions();
+    fork
+      begin
+        case (kind)
+          0: apb.transfer(1, ID, 32'h0000_0001, data, status);
+          1: apb.transfer(1, COMMAND, 3, data, status);
+          2: apb.transfer(0, 12'h018, 0, data, status);
+          default: apb.transfer(1, COMMAND, 1, data, status);
+        endcase
+        finish = $realtime;
+      end
+      begin
+        #(delay);
+        pulse_core_reset(MIN_RESET);
+      end
+    join
+
+    // A second completion would show here, with the bus idle to the end of the reset
+    apb.idle(4);
+    completion_watch = 0;
+
+    // The master ends a transfer 1 ns after the edge that completed it
+    answered_first = finish - 1.0 < core_reset_assert;
+    check(status != DONE, $sformatf("%s: completed without pslverr", what));
+    check(status == DONE || status == SLVERR, $sformatf("%s: ended with status %0d", what, status));
+    check(completion_count == 1 || (status != DONE && status != SLVERR),
+          $sformatf("%s: completed %0d times", what, completion_count));
+    check(kind != 2 || data == 0, $sformatf("%s: read data %08h", what, data));
+    check(delay < REFUSED_LAST || answered_first,
+          $sformatf("%s: still open, so the sweep ends inside the crossing", what));
+
+    apb.last_end = -1.0;
+    reg_write_retry(IRQ_ENABLE, 0);
+  endtask
+
+  // Every kind at each delay in turn, so that all four meet the same phases
+  task automatic refused_sweep();
+    int trials [REFUSED_KINDS];
+    int answered [REFUSED_KINDS];
+    string counts;
+    new_epoch();
+    for (int kind = 0; kind < REFUSED_KINDS; kind++) begin
+      trials[kind] = 0;
+      answered[kind] = 0;
+    end
+    for (realtime delay = 0.0; delay <= REFUSED_LAST; delay += REFUSED_STEP)
+      for (int kind = 0; kind < REFUSED_KINDS; kind++) begin
+        bit first;
+        refused_trial(kind, delay, first);
+        trials[kind]++;
+        answered[kind] += first;
+      end
+    counts = $sformatf("%0d writes to ID, %0d COMMAND writes of 3, %0d reads of 0x018, %0d pushes to a full queue",
+                       trials[0], trials[1], trials[2], trials[3]);
+    $display("apb_reset: refused accesses met by a core reset: %s; %0d, %0d, %0d and %0d completed before the reset",
+             counts, answered[0], answered[1], answered[2], answered[3]);
+  endtask
+
   // DR-05 and DR-07 for the APB reset
   task automatic test_apb_reset();
     int outcomes [4];
@@ -1702,6 +1822,9 @@
       pulse_apb_reset(random_length());
       wait_records(500.0);
     end
+
+    // Refused accesses with a core reset swept across their crossing
+    refused_sweep();
   endtask
 
   // Resets at their minimum length, alone and together, from the random
