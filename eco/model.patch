diff --git a/model/Makefile.model b/model/Makefile.model
index bdaeee9..116f891 100644
--- a/model/Makefile.model
+++ b/model/Makefile.model
@@ -42,6 +42,44 @@ core_reset.set   := EXCHANGES_A=1 EARLY_TIMER_BUDGET=0 CORE_RESET_BUDGET=1 RESTA
 gen_wrap.model   := protocol
 gen_wrap.set     := INDICES=1 GENERATIONS=2 EXCHANGES_A=3 LINK_RESET_BUDGET=1
 
+# The link-up runs cut the last frame sent before a link reset and make the
+# segmenter's report a step of its own. The exchange timeout resends nothing
+# there and only ends an exchange in its last allowed round, so an exchange
+# that waits for its timeout to be resent is a deadlock. The runs named r11
+# keep the rules of release 1.1 and must stop: linkup_r11 on the exchange
+# whose cut last frame leaves no gap, the other two on an exchange that ends
+# at the report of its own job. linkup_r11_report keeps the timeout resends of
+# release 1.1, so that the deadlock cannot come first.
+LINKUP_SET := TIMEOUT_RESENDS=false REPORT_STEP=true EXCHANGES_A=1 \
+              EARLY_TIMER_BUDGET=0 LINK_RESET_BUDGET=1 CUT_BUDGET=1
+
+LINKUP_RUNS := linkup_r11 linkup_r11_report linkup_r11_restart \
+               linkup linkup_twice linkup_single linkup_retry2 linkup_restart
+
+linkup_r11.model          := protocol
+linkup_r11.set            := $(LINKUP_SET) RELEASE_1_2=false
+linkup_r11.expect         := deadlock
+linkup_r11_report.model   := protocol
+linkup_r11_report.set     := $(LINKUP_SET) RELEASE_1_2=false TIMEOUT_RESENDS=true \
+                             LINK_RESET_BUDGET=2
+linkup_r11_report.expect  := exchange ended at its own report
+linkup_r11_restart.model  := protocol
+linkup_r11_restart.set    := $(LINKUP_SET) RELEASE_1_2=false LINK_RESET_BUDGET=0 \
+                             CUT_BUDGET=0 CORE_RESET_BUDGET=1
+linkup_r11_restart.expect := exchange ended at its own report
+linkup.model              := protocol
+linkup.set                := $(LINKUP_SET)
+linkup_twice.model        := protocol
+linkup_twice.set          := $(LINKUP_SET) LINK_RESET_BUDGET=2
+linkup_single.model       := protocol
+linkup_single.set         := $(LINKUP_SET) LINK_RESET_BUDGET=2 RETRY_LIMIT=0
+linkup_retry2.model       := protocol
+linkup_retry2.set         := $(LINKUP_SET) EXCHANGES_A=2 EXCHANGES_B=0 \
+                             LINK_RESET_BUDGET=2 RETRY_LIMIT=2
+linkup_restart.model      := protocol
+linkup_restart.set        := $(LINKUP_SET) LINK_RESET_BUDGET=0 CUT_BUDGET=0 \
+                             CORE_RESET_BUDGET=1 RESTART_BUDGET=1
+
 # The full commit state space runs past the limit, so the passing commit run
 # stops at a depth of 48 rules, which is 8 clock cycles of 6 phases.
 COMMIT_RUNS := commit_main commit_hot3 commit_dr04
@@ -57,7 +95,7 @@ commit_dr04.set    := FIELD_ENABLES=false
 commit_dr04.flags  := --bound 48
 commit_dr04.expect := no update is lost
 
-RUNS := $(PROTOCOL_RUNS) $(COMMIT_RUNS)
+RUNS := $(PROTOCOL_RUNS) $(LINKUP_RUNS) $(COMMIT_RUNS)
 
 # ------------------------------------------------------------------------------
 # Rules
@@ -105,7 +143,7 @@ $(MODEL_OUT)/%.result: $(MODEL_OUT)/%.bin
 	else \
 	  verdict="FAIL (exit $$status, see $(MODEL_OUT)/$*.log)"; \
 	fi; \
-	printf '%-12s %-48s %8s s  %s\n' $* "$$states" "$$seconds" "$$verdict" > $@; \
+	printf '%-20s %-48s %8s s  %s\n' $* "$$states" "$$seconds" "$$verdict" > $@; \
 	cat $@; \
 	case "$$verdict" in PASS*) ;; *) rm -f $@; exit 1 ;; esac
 
diff --git a/model/README.rst b/model/README.rst
index 8cd49b5..87ce7f7 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,6 +23,18 @@ generation of an index opens only when the writes of the old one have all
 answered, and its frames are dropped until then. A message that a state does
 not expect stops the run as an error.
 
+The link-up pass follows the rule of release 1.2 (section 6.5 of the
+specification): it resends every waiting exchange, and marks ``o_gap`` on an
+open exchange that is still being sent when the link reset began after the
+engine's RESTART was answered and the exchange has a retry left. An early ACK
+and a RESTART answer also mark the gap only with a retry left. The constant
+``RELEASE_1_2`` set to false gives the rules of release 1.1. With
+``REPORT_STEP`` set, the segmenter's report of a job is a rule of its own,
+which may fire before or after a link reset, and before or after link-up. The
+rule "frame cut by the link reset" drops the last frame that an engine sent
+before its own credit timeout, and ``TIMEOUT_RESENDS`` set to false keeps the
+exchange timeout only where it ends an exchange in its last allowed round.
+
 ``commit.m`` holds the hot context lines in front of the context store cycle
 by cycle: two receive slots (one per payload buffer), the frame being sent and
 one sweep action as pinners, fills and write-backs through port 0, the sweep
@@ -54,6 +66,8 @@ protocol   Outside a link reset, credit + frames on the wire + busy buffers +
 protocol   No stuck state: a state in which no rule can fire must have every
            exchange closed, both links up, no restart pending and empty
            wires.
+protocol   No exchange ends at the report of its own job, because its table
+           entry would then wait for a report that has already come.
 commit     No update is lost: the live copy of each line (hot entry or store)
            equals the sum of the updates applied to it.
 commit     No line is evicted while pinned, no two hot entries hold one
@@ -77,45 +91,83 @@ generation of the first. It keeps one resend and one early timeout, because
 the frames of a new generation that are dropped while old writes are
 outstanding must be resent.
 
+The link-up runs check the resend rule of release 1.2 with A 1, B 1, one
+credit timeout and one cut, the report as a rule of its own, and no resend by
+the exchange timeout, which the table calls the link-up set. The model's
+``RETRY_LIMIT`` counts the resends that an
+exchange may make, so a model value *n* stands for a register value *n* + 1.
+The three runs named ``r11`` keep the rules of release 1.1 and must stop:
+``linkup_r11`` on the deadlock of an exchange whose cut last frame leaves the
+partner no gap, and the other two on an exchange that ends at the report of
+its own job, once after an early ACK and once after a RESTART answer.
+``linkup_r11_report`` keeps the timeout resends, so that it cannot stop on the
+deadlock first.
+
 The commit runs use 2 hot entries, 3 indices and 4 pinners (two receive
 slots, the frame being sent and one sweep action). With fewer entries than
 pinners a fill may find no victim, so in ``commit_main`` the fill waits for an
 unpin instead. Its full state space runs past the limit, and the run stops at
 a depth of 48 rules, which is 8 clock cycles.
 
-============  ===================================  ==========  =====  ========
-Run           Faults and sizes                     States      Time   Result
-============  ===================================  ==========  =====  ========
-normal        A 3, B 1, one early timeout          4,451,878   119 s  pass
-wire_loss     A 1, B 1, one frame lost             458,961     10 s   pass
-wire_crc      A 1, B 1, one CRC error              142,341     3 s    pass
-rrdy_loss     A 2, B 1, one R_RDY lost             212,476     5 s    pass
-link_reset    A 1, B 1, one credit timeout,        5,553,917   90 s   pass
-              one frame lost
-core_reset    A 1, B 1, one core reset of either   2,921,070   64 s   pass
-              engine, one early RESTART timer
-gen_wrap      A 3, B 1, 1 index, generations       5,252,691   90 s   pass
-              modulo 2, one credit timeout, one
-              early timeout
-commit_main   2 entries, 8 cycles                  41,620,679  198 s  pass
-commit_hot3   3 entries, 4 indices, no victim      1,347,978   6 s    stops
-              is an error
-commit_dr04   as commit_main, one line write per   106,088     0 s    stops
-              cycle (DR-04)
-============  ===================================  ==========  =====  ========
-
-``commit_hot3`` and ``commit_dr04`` must stop on their property (no victim,
-and a lost update), which shows that those checks can fail. Every other run
-passes, so ``make model`` passes. ``commit_main`` took 198 s here and 283 s
-on a more loaded machine, so it stays close to the limit. The whole set takes
-about 14 minutes, compilation included. The counterexamples and their fixes are
+==================  ===================================  ==========  =====  ========
+Run                 Faults and sizes                     States      Time   Result
+==================  ===================================  ==========  =====  ========
+normal              A 3, B 1, one early timeout          4,451,878   124 s  pass
+wire_loss           A 1, B 1, one frame lost             415,033     10 s   pass
+wire_crc            A 1, B 1, one CRC error              142,341     4 s    pass
+rrdy_loss           A 2, B 1, one R_RDY lost             212,476     6 s    pass
+link_reset          A 1, B 1, one credit timeout,        6,829,238   143 s  pass
+                    one frame lost
+core_reset          A 1, B 1, one core reset of either   2,804,331   68 s   pass
+                    engine, one early RESTART timer
+gen_wrap            A 3, B 1, 1 index, generations       7,672,988   178 s  pass
+                    modulo 2, one credit timeout, one
+                    early timeout
+linkup_r11          link-up set, release 1.1             88,814      2 s    stops
+linkup_r11_report   link-up set, release 1.1 with        374,185     7 s    stops
+                    timeout resends, two link resets
+linkup_r11_restart  link-up set, release 1.1, one core   8,972       0 s    stops
+                    reset and no credit timeout
+linkup              link-up set                          970,724     24 s   pass
+linkup_twice        link-up set, two link resets         8,985,299   154 s  pass
+linkup_single       link-up set, two link resets,        360,388     6 s    pass
+                    ``RETRY_LIMIT`` = 0
+linkup_retry2       link-up set, A 2, B 0, two link      4,931,235   90 s   pass
+                    resets, ``RETRY_LIMIT`` = 2
+linkup_restart      link-up set, one core reset and no   4,661,230   125 s  pass
+                    credit timeout, one early RESTART
+                    timer
+commit_main         2 entries, 8 cycles                  42,047,480  245 s  pass
+commit_hot3         3 entries, 4 indices, no victim      1,858,067   10 s   stops
+                    is an error
+commit_dr04         as commit_main, one line write per   19,182      0 s    stops
+                    cycle (DR-04)
+==================  ===================================  ==========  =====  ========
+
+``commit_hot3``, ``commit_dr04`` and the three ``r11`` runs must stop on
+their property, which shows that those checks can fail. Every other run
+passes, so ``make model`` passes. ``commit_main`` took between 198 s and 283 s
+on a loaded machine, so it stays close to the limit, and ``gen_wrap`` and
+``linkup_twice`` take more than half of it. The whole set takes about 32
+minutes, compilation included. The counterexamples and their fixes are
 kept in the run record, Protocol and Commit Pipeline Models.
 
 4. What the models leave out
 ============================
 
 - Several fault classes in one run. Loss of a frame together with a lost
-  R_RDY is not explored. A credit timeout together with a core reset did not
+  R_RDY is not explored. In the link-up runs a core reset together with a
+  credit timeout did not finish within five minutes (13,180,000 states, no
+  error), so the link-up pass after a link reset that began while a RESTART
+  was pending is not checked. Since no exchange starts before RESTART_ACK,
+  the ``link_cut`` condition of the pass changes no result here.
+- Two link resets at ``RETRY_LIMIT`` = 2 with exchanges from both engines
+  (15,411,949 states in 291 s, pass), which is too close to the limit for
+  ``make model``.
+- The job queue of ``mle_rtx`` and the job register. A job is issued to the
+  segmenter at once, so the link-up pass also marks a job that has written no
+  frame yet, and the exchange is resent once more than in the RTL. The pass
+  is one step at the entry to UP. A credit timeout together with a core reset did not
   finish within five minutes (21,150,000 states, no error), so the link reset
   from IDLE_WAIT and the repeated RESTART after a link reset are reached but
   not checked to the end.
diff --git a/model/protocol.m b/model/protocol.m
index 4ae94aa..5af1cd9 100644
--- a/model/protocol.m
+++ b/model/protocol.m
@@ -19,6 +19,16 @@ const
   EXCHANGES_B        : 1;
   MAX_SERIAL         : 3;
 
+  -- false gives the rules of release 1.1
+  RELEASE_1_2        : true;
+
+  -- false keeps the exchange timeout only where it ends an exchange in its
+  -- last allowed round
+  TIMEOUT_RESENDS    : true;
+
+  -- true makes the segmenter's report of a job a rule of its own
+  REPORT_STEP        : false;
+
   -- fault budgets, set per run
   LOSS_BUDGET        : 0;
   CRC_BUDGET         : 0;
@@ -27,6 +37,7 @@ const
   CORE_RESET_BUDGET  : 0;
   RESTART_BUDGET     : 0;
   EARLY_TIMER_BUDGET : 1;
+  CUT_BUDGET         : 0;
 
 --------------------------------------------------------------------------------
 -- Types
@@ -86,6 +97,7 @@ type
     o_acked : count_t;
     o_round : round_t;
     o_gap   : boolean;
+    o_held  : boolean;
     serial  : serial_t;
   end;
 
@@ -100,6 +112,7 @@ type
     i_round  : round_t;
     i_esent  : boolean;
     ack      : ack_t;
+    ack_round: round_t;
     serial   : serial_t;
   end;
 
@@ -127,6 +140,7 @@ type
     restart_held    : boolean;
     restart_new     : boolean;
     restart_data    : boolean;
+    link_cut        : boolean;
     started         : serial_t;
     next_index      : index_t;
     next_gen        : array [index_t] of generation_t;
@@ -156,6 +170,7 @@ var
   core_reset_left : 0..CORE_RESET_BUDGET;
   restart_left    : 0..RESTART_BUDGET;
   early_timer_left: 0..EARLY_TIMER_BUDGET;
+  cut_left        : 0..CUT_BUDGET;
 
 --------------------------------------------------------------------------------
 -- Helpers
@@ -193,6 +208,21 @@ begin
          endexists;
 end;
 
+-- every frame handed to the link and the job reported sent
+function waiting(e : engine_t; i : index_t) : boolean;
+begin
+  return engine[e].outgoing[i].o_open &
+         engine[e].outgoing[i].o_next = FRAMES &
+         !engine[e].outgoing[i].o_held;
+end;
+
+-- Since release 1.2 no gap is marked in the last allowed round, because the
+-- resend at the report would end the exchange while its job is still held.
+function may_mark(e : engine_t; i : index_t) : boolean;
+begin
+  return !RELEASE_1_2 | engine[e].outgoing[i].o_round < RETRY_LIMIT;
+end;
+
 function primitive_in_flight() : boolean;
 begin
   return exists s : engine_t do exists n : slot_t do
@@ -409,9 +439,24 @@ begin
     if pointer > o.o_acked then
       o.o_acked := pointer;
     end;
-    if o.o_next < FRAMES then
+    if waiting(e, i) then
+      resend(e, i);
+    elsif may_mark(e, i) then
       o.o_gap := true;
-    else
+    end;
+  end;
+end;
+
+-- The segmenter holds the job until this report. An exchange that ended at
+-- the report would keep its entry, and its completion would never issue.
+procedure report(e : engine_t; i : index_t);
+begin
+  alias o : engine[e].outgoing[i] do
+    o.o_held := false;
+    if o.o_gap then
+      if o.o_round = RETRY_LIMIT then
+        error "exchange ended at its own report";
+      end;
       resend(e, i);
     end;
   end;
@@ -422,7 +467,11 @@ begin
   for i : index_t do
     if engine[e].outgoing[i].o_open then
       engine[e].outgoing[i].o_acked := 0;
-      resend(e, i);
+      if waiting(e, i) then
+        resend(e, i);
+      elsif may_mark(e, i) then
+        engine[e].outgoing[i].o_gap := true;
+      end;
     end;
   end;
 end;
@@ -439,6 +488,7 @@ begin
     if c.i_valid & !c.i_done & c.i_frames = FRAMES & c.i_commit = FRAMES & c.i_wout = 0 then
       c.i_done := true;
       c.ack := FINAL_ACK;
+      undefine c.ack_round;
       for f : frame_t do
         if memory[p][i][f] != c.serial then
           error "incoming completion before the memory holds the data";
@@ -515,6 +565,7 @@ begin
 
     if c.i_done then
       c.ack := FINAL_ACK;
+      undefine c.ack_round;
       send_rrdy(e);
       return;
     end;
@@ -538,12 +589,16 @@ begin
       engine[e].buffer[b].serial     := it.serial;
     end;
 
-    -- early ACK, one per gap and round
+    -- Early ACK, one per gap and round. It keeps the round of its frame,
+    -- and one of a newer round replaces it in the queue.
     if it.number > c.i_commit & !c.i_esent then
       c.i_esent := true;
       if c.ack = NO_ACK then
         c.ack := EARLY_ACK;
       end;
+      if c.ack = EARLY_ACK then
+        c.ack_round := c.i_round;
+      end;
     end;
   end;
 end;
@@ -562,6 +617,9 @@ end;
 
 procedure begin_reset(e : engine_t; next : link_t);
 begin
+  if engine[e].link = UP then
+    engine[e].link_cut := engine[e].restart = RUNNING;
+  end;
   engine[e].link := next;
   engine[e].restart_repeat := false;
   for b : buffer_t do
@@ -581,10 +639,13 @@ begin
   engine[e].rrdy_sent       := 0;
   lost[e] := 0;
 
-  -- an exchange still being sent goes on, and its gap brings an early ACK
+  -- link-up pass
   for i : index_t do
-    if engine[e].outgoing[i].o_open & engine[e].outgoing[i].o_next = FRAMES then
+    if waiting(e, i) then
       resend(e, i);
+    elsif engine[e].outgoing[i].o_open & RELEASE_1_2 &
+          engine[e].link_cut & engine[e].outgoing[i].o_round < RETRY_LIMIT then
+      engine[e].outgoing[i].o_gap := true;
     end;
   end;
 end;
@@ -688,6 +749,7 @@ begin
         alias c : engine[e].incoming[i] do
           if c.i_valid & !c.i_done & c.ack = NO_ACK then
             c.ack := EARLY_ACK;
+            c.ack_round := c.i_round;
           end;
         end;
       end;
@@ -772,6 +834,7 @@ begin
     engine[e].restart_held    := false;
     engine[e].restart_new     := false;
     engine[e].restart_data    := false;
+    engine[e].link_cut        := false;
     engine[e].started         := 0;
     engine[e].next_index      := 0;
     for i : index_t do
@@ -806,6 +869,7 @@ begin
   core_reset_left := CORE_RESET_BUDGET;
   restart_left    := RESTART_BUDGET;
   early_timer_left:= EARLY_TIMER_BUDGET;
+  cut_left        := CUT_BUDGET;
 end;
 
 --------------------------------------------------------------------------------
@@ -833,14 +897,15 @@ ruleset e : engine_t; i : index_t do
       o.o_acked := 0;
       o.o_round := 0;
       o.o_gap   := false;
+      o.o_held  := false;
       o.serial  := engine[e].started;
     end;
     engine[e].next_gen[i] := (engine[e].next_gen[i] + 1) % GENERATIONS;
   end;
 
   rule "exchange timeout"
-    engine[e].outgoing[i].o_open &
-    engine[e].outgoing[i].o_next = FRAMES &
+    waiting(e, i) &
+    (TIMEOUT_RESENDS | engine[e].outgoing[i].o_round = RETRY_LIMIT) &
     exchange_quiet(e, i)
   ==>
   begin
@@ -849,8 +914,7 @@ ruleset e : engine_t; i : index_t do
 
   -- a timer that expires while the exchange is still moving
   rule "early exchange timeout"
-    engine[e].outgoing[i].o_open &
-    engine[e].outgoing[i].o_next = FRAMES &
+    waiting(e, i) &
     !exchange_quiet(e, i) &
     early_timer_left > 0
   ==>
@@ -892,8 +956,12 @@ ruleset e : engine_t; i : index_t; a : choice_t do
       end;
       o.o_next := o.o_next + 1;
       send_frame(e, it);
-      if o.o_next = FRAMES & o.o_gap then
-        resend(e, i);
+      if o.o_next = FRAMES then
+        if REPORT_STEP then
+          o.o_held := true;
+        else
+          report(e, i);
+        end;
       end;
     end;
   end;
@@ -902,6 +970,14 @@ end;
 
 ruleset e : engine_t; i : index_t do
 
+  rule "job reported"
+    engine[e].outgoing[i].o_open &
+    engine[e].outgoing[i].o_held
+  ==>
+  begin
+    report(e, i);
+  end;
+
   rule "send ACK frame"
     engine[e].link = UP &
     engine[e].credit > 0 &
@@ -917,9 +993,14 @@ ruleset e : engine_t; i : index_t do
       it.generation := c.i_gen;
       it.index      := i;
       it.number     := c.i_commit;
-      it.round      := c.i_round;
       it.final      := c.ack = FINAL_ACK;
+      if it.final then
+        it.round := c.i_round;
+      else
+        it.round := c.ack_round;
+      end;
       c.ack := NO_ACK;
+      undefine c.ack_round;
     end;
     send_frame(e, it);
   end;
@@ -1035,6 +1116,21 @@ ruleset e : engine_t do
     push_kind(e, PRIM_IDLE);
   end;
 
+  -- The last frame sent before the link left UP ends with EOFa, whether or
+  -- not its job was reported. Only the engine that began the reset needs
+  -- this rule, since a partner that sent LR drops every frame anyway.
+  rule "frame cut by the link reset"
+    engine[e].link = DRAIN_LR &
+    wire[e].count > 0 &
+    is_frame(wire[e].item[wire[e].count - 1].kind) &
+    cut_left > 0
+  ==>
+  begin
+    cut_left := cut_left - 1;
+    wire[e].count := wire[e].count - 1;
+    undefine wire[e].item[wire[e].count];
+  end;
+
 end;
 
 --------------------------------------------------------------------------------
@@ -1168,6 +1264,7 @@ ruleset e : engine_t do
     engine[e].restart_held := false;
     engine[e].restart_new := false;
     engine[e].restart_data := false;
+    engine[e].link_cut := false;
     engine[e].link := LR_SENT;
     push_kind(e, PRIM_LR);
   end;
