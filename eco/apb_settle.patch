diff -ruN a/rtl/caf_apb_bridge.sv b/rtl/caf_apb_bridge.sv
--- a/rtl/caf_apb_bridge.sv
+++ b/rtl/caf_apb_bridge.sv
@@ -3,7 +3,9 @@
 // is up, and the core half answers with an acknowledge that holds the reply.
 // While the synchronized core reset level is active a transfer is answered at
 // once with an error, and a request still open when that level rises ends the
-// same way. Service mode is only chosen at the start of a transfer.
+// same way. Service mode is only chosen at the start of a transfer. After an
+// APB reset no transfer is decided until the core reset level has been
+// sampled since that reset ended (the settle register).
 module caf_apb_bridge (
   input  logic        clk_apb,
   input  logic        rst_apb_n,
@@ -52,11 +54,9 @@
     .q     (acknowledge_apb)
   );
 
-  // Starts from "alive" so that an access right after an APB reset is sent
-  // to the core, and a core that is in fact in reset ends it with an error.
-  caf_synchronizer #(
-    .RESET_VALUE (1'b1)
-  ) u_core_alive_sync (
+  // Starts from "in reset". The settle register below masks this value, so
+  // it only decides what a settle register that is too short would show.
+  caf_synchronizer u_core_alive_sync (
     .clk   (clk_apb),
     .rst_n (rst_apb_n),
     .d     (core_alive),
@@ -80,8 +80,25 @@
   logic          core_in_reset;
   logic          transfer_start;
 
+  // Settle register: cleared by the APB reset and filled with 1, it is full
+  // on the edge on which the core-alive synchronizer shows its first sample
+  // taken after the APB reset ended. Until then a transfer waits with
+  // apb_pready low, so the request never rises to a core that this side has
+  // not seen out of reset since its own reset.
+  logic [1:0]    settle;
+  logic          settled;
+
+  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
+    if (!rst_apb_n) begin
+      settle <= '0;
+    end else begin
+      settle <= {settle[0], 1'b1};
+    end
+  end
+
+  assign settled = settle[1];
   assign core_in_reset = !core_alive_apb;
-  assign transfer_start = (state == BRIDGE_IDLE) & apb_psel & !(apb_penable & apb_pready);
+  assign transfer_start = (state == BRIDGE_IDLE) & settled & apb_psel & !(apb_penable & apb_pready);
 
   always_ff @(posedge clk_apb or negedge rst_apb_n) begin
     if (!rst_apb_n) begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,10 +120,13 @@
                              register write, and in each core cycle of a       ``apb_pslverr``, registers read 0 and no
                              pair transfer                                     word is accepted afterwards
 ``apb_reset``                core resets released at each phase of             register reads match a model of two
-                             back-to-back transfers, APB resets released at    registers, a push happens once or not at
-                             each phase of a starting transfer and cut into    all, ``apb_irq`` returns after the reset,
-                             pushes and writes, and APB resets during a        and the capture and search are unaffected
-                             capture and a search
+                             back-to-back transfers, APB resets released at    registers, a push cut by an APB reset of
+                             each phase of a starting transfer and cut into    the master happens once or not at all, a
+                             pushes and writes, a push held through an APB     held push is queued once more after the
+                             reset, overlapping resets with the APB reset      reset, a transfer ended with
+                             released first, and APB resets during a capture   ``apb_pslverr`` has no effect, ``apb_irq``
+                             and a search                                      returns after the reset, and the capture
+                                                                               and search are unaffected
 ``min_resets`` (two seeds)   resets of exactly 200 ns, alone and together,     every register holds its reset value, the
                              from a random initial state, in each APB cycle    first transfer after a release completes
                              of a write and each core cycle of a pair or arm   once, the crossings serve a new arm, and
@@ -150,6 +153,46 @@
 
 The register map is given in Hongze-CAF interface, section Register map.
 
+The ``apb_reset`` run holds the bridge to the outcomes of Hongze-CAF
+specification, section Resets, and Hongze-CAF interface, section Outcomes
+where requests meet. In its overlap part both resets last 200 ns, and the
+core reset ends 20 to 75 ns after the APB reset in steps of 5 ns, and once
+more 150 ns after it so that the first transfers end inside it. A write of
+``DELAY_FRAC``, a push or a read starts in the first APB cycle after the APB
+reset, and reads of ``ID`` follow back to back until one is served. In the
+held part an APB reset starts at each third of an APB cycle from the setup
+phase of a push to past its end, and the master keeps ``apb_psel`` and
+``apb_penable`` high through it. That reset lasts at least 800 ns, so the
+record of a push that the core served before it has left by its end. Each
+check is named by the start of its message.
+
+==========================================  ========================================================
+Check                                       Fails when
+==========================================  ========================================================
+``overlap, served in the core reset``       a transfer ends without ``apb_pslverr`` before the core
+                                            reset has ended
+``overlap, stale read data``                the first ``ID`` read served after the core reset
+                                            returns other data
+``overlap, pslverr write took effect``      a write answered with ``apb_pslverr`` has changed
+                                            ``DELAY_FRAC`` (``served write lost`` for a served
+                                            write that has not)
+``overlap, pslverr push queued a search``   a push answered with ``apb_pslverr`` gives a record
+                                            (``served push lost`` for a served push that gives none)
+``held push ended with status``             a held push does not end normally after the reset
+``held push records``                       a push that ends after the reset does not add exactly
+                                            one record to those of the core's service before it, or
+                                            one that ends before the reset gives other than one
+``held push never queued twice``            no reset of the sweep falls between the core's service
+                                            and the end of the push
+==========================================  ========================================================
+
+The checks of stale data, writes and pushes fail on the bridge of release
+1.2. That bridge also answers a core in reset with ``apb_pslverr`` and takes
+a held transfer again, so the first overlap check and the held checks were
+seen to fail on two bad copies of the bridge instead: one that answers a
+core in reset without ``apb_pslverr``, and one that takes no transfer after
+an APB reset until ``apb_psel`` has been low.
+
 The half-speed capture in ``pairing`` runs the core clock at twice
 ``+period_ns`` (24 ns). The specification times the core at 12.0 ns but sets
 no lower limit on its clock, every crossing works at any ratio of the clocks,
@@ -248,7 +291,9 @@
 It passes on the RTL and on all three mutants (``make test-reset-window``), so
 none is killed, and it fails on two bad copies that a port must show: the
 capture-complete flag kept through a core reset, and a cut transfer that ends
-without ``apb_pslverr``.
+without ``apb_pslverr``. The bench reads the revision from ``CONFIG[27:24]``
+and, from revision 1, also expects the search-idle event after each arm and
+each search.
 
 ``make reset-proofs`` then asks the equivalence tool whether a mutant can
 change a port under the specification's rules, by comparing a wrapper around
@@ -269,6 +314,20 @@
 and stays argued as well. ``make test-reset-proofs`` sees both
 wrappers find a difference on a bad copy.
 
+Release 1.3 changes only the bridge among these units, and the targets
+``reset-window-eco3``, ``test-reset-window-eco3``, ``reset-proofs-eco3`` and
+``test-reset-proofs-eco3`` repeat the checks above on it. A mutant's patch
+must apply exactly at the line it was written for. The bridge's lines have
+moved down by 17 there, so the bridge mutant (sign-off's survivor at line
+125) and the bridge's bad copy have release 1.3 versions of their patches,
+which change the same statements. The bench gave the same trial counts and
+verdicts as on release 1.0: it passes on the RTL and on the three mutants and
+fails on both bad copies. The bridge mutant is proved equal again (exit 0, in
+under 30 s, twice), and both wrappers find a difference on their bad copies
+(exit 1). The bridge wrapper needed no change. The settle register runs on
+``clk_apb`` alone and is cleared by the wrapper's APB reset with the rest of
+that side, so none of the wrapper's rules is touched.
+
 Capture writer, ``b_address``
    The mutant loads ``b_address`` only in cycles that write no pair. When two
    pairs are written in consecutive core cycles, the second takes the
@@ -324,32 +383,62 @@
    ``acknowledge`` rises again only for a new request after the reset. The
    acknowledge of a new request takes three core cycles, which do not fit in
    one APB period at the specification's clocks, so the bridge cannot see it
-   high on the edge after it sees the core in reset. An earlier version of
-   this argument said that the bridge never sees the acknowledge of a
-   transfer it has cut. That does not hold after an APB reset, which makes
-   the bridge take the core as alive while it is still in reset (see Known
-   faults below). A master could tell the two apart only by starting a
-   transfer in the cycle of ``apb_pready``, which AMBA 3 APB does not allow.
-   The proof above holds for the clock ratio of the specification only.
+   high on the edge after it sees the core in reset. A master could tell the
+   two apart only by starting a transfer in the cycle of ``apb_pready``, which
+   AMBA 3 APB does not allow. The proof above holds for the clock ratio of the
+   specification only.
+
+   In releases 1.0 to 1.2 the bridge can still see the acknowledge of a
+   transfer it has cut, after an APB reset. It takes the core as alive for two
+   cycles after that reset, so it can send a transfer to a core still in
+   reset, cut it when the in-reset level arrives, and get the acknowledge
+   later, once the core has left its reset and served the transfer (see Known
+   faults below). That acknowledge comes at least three core cycles after the
+   core leaves its reset, which is after the sample that showed it in reset,
+   so it cannot reach the bridge on the edge after the cut, and the mutant and
+   the design act alike there too. The overlap test gave the same result on
+   both (the five listed misses, 49 errors in 93 trials).
+
+   From release 1.3 the core-alive synchronizer starts as in reset, and the
+   settle register holds every transfer decision until that synchronizer shows
+   a sample taken after the APB reset ended. A request then rises only to a
+   core that the bridge has seen out of reset since its own reset, and only a
+   core reset asserted after that sample can cut it. That reset clears
+   ``acknowledge`` together with ``core_alive``, so the argument above holds
+   after an APB reset as well, and the bridge never sees the acknowledge of a
+   transfer it has cut. The overlap test passes on the release 1.3 mutant with
+   no failing check, as on the release 1.3 RTL.
 
 Known faults
 ------------
 
-The overlap test of ``tests/unit/reset_window_tb.sv`` (``make
-reset-overlap``) found a fault of the APB bridge that this testbench does not
-reach, because its resets never overlap that way. With the APB reset first
-and the core reset ending 25 to 70 ns after it, both at 200 ns, the bridge's
-synchronized core level starts as out of reset after the APB reset, so the
-first transfer goes to a core that is still in reset. The core serves it
-when its reset ends, and the in-reset level that arrives behind the request
-then ends the same transfer with ``apb_pslverr``. The bridge leaves that
-transfer before the core's acknowledge reaches it, and the acknowledge
+The overlap test of ``tests/unit/reset_window_tb.sv`` (``make reset-overlap``)
+found a fault of the APB bridge in releases 1.0 to 1.2, which the overlap
+part of the ``apb_reset`` run of release 1.3 reaches as well. With the APB
+reset first and the core reset ending 25 to 70 ns after it, both at 200 ns,
+the bridge's synchronized core level starts as out of reset after the APB
+reset, so the first transfer goes to a core that is still in reset. The core
+serves it when its reset ends, and the in-reset level that arrives behind the
+request then ends the same transfer with ``apb_pslverr``. The bridge leaves
+that transfer before the core's acknowledge reaches it, and the acknowledge
 completes the next transfer with the earlier one's read data. A write or a
 command push answered with an error therefore takes effect, and a read
-answered without an error can return another register's value. The RTL
-departs from Hongze-CAF interface, section Outcomes where requests meet, and
-from the specification, section Resets. The five failing checks are listed
-in ``tests/unit/reset_overlap_known_misses.txt``, and the target passes only
-while exactly those fail. The fault is left for a later functional ECO. Every
-trial with the core reset released first, or with both together, passed.
+answered without an error can return another register's value. The RTL of
+those releases departs from Hongze-CAF interface, section Outcomes where
+requests meet, and from the specification, section Resets. The five failing
+checks are listed in ``tests/unit/reset_overlap_known_misses.txt``, and the
+target passes only while exactly those fail. Every trial with the core reset
+released first, or with both together, passed.
+
+Release 1.3 fixes the fault with the settle register described under the
+bridge mutant above. Its list of misses,
+``tests/unit/reset_overlap_known_misses_eco3.txt``, is empty, so ``make
+reset-overlap-eco3`` passes only when every check passes in all 93 trials.
+With seed 1 the run made 856 checks and 712 transfers (43 with
+``apb_pslverr``) without an error, and seeds 2 to 6 passed as well. ``make
+test-reset-overlap-eco3`` sees the target fail when the release 1.3 run is
+judged with the five listed misses (each reported as now passing), when it is
+cut before its summary, one trial short or timed out, and ``make
+test-reset-overlap`` sees it fail when the run of release 1.0 or 1.2 is judged
+with the empty list.
 
diff -ruN a/tb/hongze_caf_tb.sv b/tb/hongze_caf_tb.sv
--- a/tb/hongze_caf_tb.sv
+++ b/tb/hongze_caf_tb.sv
@@ -1379,6 +1379,166 @@
     traffic_idle = 1;
   endtask
 
+  // Overlapping resets with the APB reset released first. Transfers run back
+  // to back from the first APB cycle after it: the kind under test, then
+  // reads of ID until one is served. A transfer that ends before the core
+  // reset does must end with pslverr, and one that ends with pslverr must
+  // leave no trace.
+  localparam int OVERLAP_WRITE = 0;
+  localparam int OVERLAP_PUSH = 1;
+
+  function automatic string overlap_kind_name(input int kind);
+    case (kind)
+      OVERLAP_WRITE: return "write";
+      OVERLAP_PUSH: return "push";
+      default: return "read";
+    endcase
+  endfunction
+
+  task automatic overlap_status(input int status, input realtime finish, input realtime core_end,
+                                input string what);
+    if (status != DONE && status != SLVERR)
+      fail($sformatf("%s ended with status %0d", what, status));
+    else
+      check(status == SLVERR || finish >= core_end,
+            $sformatf("overlap, served in the core reset: %s ended without pslverr %0.1f ns before the core reset",
+                      what, core_end - finish));
+  endtask
+
+  task automatic overlap_trial(input realtime offset, input int kind, output int first_status);
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [319:0] got;
+    int status;
+    int count_before;
+    int records;
+    bit served;
+    realtime core_end;
+    string trial;
+
+    trial = $sformatf("%s, core reset ending %0.0f ns after the APB reset", overlap_kind_name(kind), offset);
+    value = 32'hA5A5_0000 + 32'($rtoi(offset));
+    apb.idle(4);
+    count_before = monitor.records.size();
+
+    // Both resets at the minimum length. The APB reset ends about 10 ns
+    // after an APB edge, so the offset alone moves the core's release
+    // against the first transfer.
+    @(posedge clk_apb);
+    #(10.0);
+    core_end = $realtime + offset + MIN_RESET;
+    fork
+      pulse_apb_reset(MIN_RESET);
+      begin
+        #(offset);
+        pulse_core_reset(MIN_RESET);
+      end
+    join_none
+    @(posedge rst_apb_n);
+    apb.last_end = -1.0;
+
+    case (kind)
+      OVERLAP_WRITE: apb.write(DELAY_FRAC, value, first_status);
+      OVERLAP_PUSH: apb.write(COMMAND, 1, first_status);
+      default: apb.read(DELAY_FRAC, data, first_status);
+    endcase
+    overlap_status(first_status, $realtime, core_end, trial);
+
+    // The first read served must not carry the reply to an earlier transfer
+    served = 0;
+    for (int n = 1; n <= 40 && !served; n++) begin
+      apb.read(ID, data, status);
+      overlap_status(status, $realtime, core_end, $sformatf("ID read %0d after the %s", n, trial));
+      if (status == DONE) begin
+        served = 1;
+        check(data == ID_VALUE, $sformatf("overlap, stale read data: first ID read served after the %s returned %08h",
+                                          trial, data));
+      end
+    end
+
+    // Effects, once the core has served and every record has left
+    while ($realtime < core_end)
+      @(posedge clk_core);
+    wait_core(200);
+    reg_read(DELAY_FRAC, data);
+    if (kind == OVERLAP_WRITE)
+      check(data == (first_status == DONE ? value : 0),
+            $sformatf("overlap, %s: DELAY_FRAC reads %08h after the %s, which ended with status %0d",
+                      pick(first_status == DONE, "served write lost", "pslverr write took effect"), data, trial,
+                      first_status));
+    if (kind == OVERLAP_PUSH) begin
+      records = monitor.records.size() - count_before;
+      got = '0;
+      while (monitor.records.size() > count_before)
+        got = monitor.records.pop_back();
+      check(records == (first_status == DONE) && (records == 0 || got == error_record('0)),
+            $sformatf("overlap, %s: %0d records after the %s, which ended with status %0d",
+                      pick(first_status == DONE, "served push lost", "pslverr push queued a search"), records, trial,
+                      first_status));
+    end
+  endtask
+
+  // A push that the master holds through an APB reset is taken as a new
+  // transfer afterwards, so the search is queued once more after the reset.
+  // The reset starts at each third of an APB cycle from the setup phase to
+  // past the end of the push, and is made long enough for the record of a
+  // push served before it to leave first.
+  task automatic held_push_sweep();
+    int held;
+    int doubled;
+    held = 0;
+    doubled = 0;
+    for (int step = 0; step < 27; step++) begin
+      logic [8:0][31:0] fields;
+      logic [319:0] got;
+      int status;
+      int count_before;
+      int before_release;
+      int records;
+      int expected;
+      bit matching;
+      realtime finish;
+      realtime release_time;
+      fields = '0;
+      fields[0] = 8'hE0 + step;
+      fields[2] = 12'h600 + step;
+      fields[5] = 32'h0D0B_0000 + step;
+      write_fields(fields);
+      apb.idle(1);
+      count_before = monitor.records.size();
+      fork
+        begin
+          apb.write(COMMAND, 1, status);
+          finish = $realtime;
+        end
+        begin
+          #(1.0 + step * apb_period / 3.0);
+          pulse_apb_reset(random_length() + 600.0);
+          release_time = $realtime;
+          before_release = monitor.records.size() - count_before;
+        end
+      join
+      wait_core(200);
+      records = monitor.records.size() - count_before;
+      matching = 1;
+      while (monitor.records.size() > count_before) begin
+        got = monitor.records.pop_back();
+        matching &= got == error_record(fields);
+      end
+      check(status == DONE, $sformatf("held push ended with status %0d at step %0d", status, step));
+
+      // A transfer that ends after the reset was taken again and adds exactly one record
+      expected = finish > release_time ? before_release + 1 : 1;
+      check(before_release <= 1 && records == expected && matching,
+            $sformatf("held push records: %0d before the APB reset ended, %0d in all, expected %0d of tag %02h, at step %0d",
+                      before_release, records, expected, fields[0][7:0], step));
+      held += finish > release_time;
+      doubled += records == 2;
+    end
+    check(doubled > 0, "held push never queued twice: no push was served both before and after the APB reset");
+    $display("apb_reset: pushes held through an APB reset: %0d of 27, %0d of them queued twice", held, doubled);
+  endtask
+
   // DR-05 and DR-07 for the APB reset
   task automatic test_apb_reset();
     int outcomes [4];
@@ -1505,6 +1665,22 @@
             $sformatf("DELAY_RATE %08h after a write cut at step %0d (status %0d)", data, step, status));
     end
     apb.abort_on_reset = 0;
+
+    // APB reset released first, the core reset ending 20 to 75 ns later, a
+    // write, a push and a read in turn. Each kind then goes once more with
+    // the core reset ending 150 ns later, so that the first transfers end
+    // inside it.
+    outcomes = '{0, 0, 0, 0};
+    for (int index = 0; index < 15; index++) begin
+      int status;
+      overlap_trial(index < 12 ? 20.0 + 5.0 * index : 150.0, index % 3, status);
+      outcomes[status]++;
+    end
+    $display("apb_reset: overlapping resets: %0d first transfers ended with pslverr, %0d served",
+             outcomes[SLVERR], outcomes[DONE]);
+
+    // APB reset at each point of a push that the master holds through it
+    held_push_sweep();
     checker_enabled = 1;
 
     // APB reset alone during a capture and during a search: no effect on either
