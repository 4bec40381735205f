diff --git a/model/Makefile.model b/model/Makefile.model
index 116f891..a7f6aaa 100644
--- a/model/Makefile.model
+++ b/model/Makefile.model
@@ -80,6 +80,69 @@ linkup_restart.model      := protocol
 linkup_restart.set        := $(LINKUP_SET) LINK_RESET_BUDGET=0 CUT_BUDGET=0 \
                              CORE_RESET_BUDGET=1 RESTART_BUDGET=1
 
+# The restart runs have a core reset of engine A and a loss of sync while
+# its restart is pending, which may cut the RESTART or RESTART_ACK being sent
+# or leave it waiting whole in the transmit FIFO. Neither the exchange timeout
+# nor the RESTART timeout resends anything there, so a restart that only its
+# timeout could end is a deadlock. restart_r13 keeps the rule of release 1.3
+# and must stop on that deadlock. With an exchange from B, the runs with two
+# link resets, two core resets or the link-up pass as a rule of its own run
+# past the time limit, and RETRY_LIMIT = 2 comes too close to it, so B starts
+# none there.
+RESTART_SET := TIMEOUT_RESENDS=false RESTART_TIMEOUT=false EXCHANGES_A=1 \
+               EARLY_TIMER_BUDGET=0 CORE_RESET_BUDGET=1 CORE_RESET_ANY=false \
+               LINK_LOSS_BUDGET=1
+
+RESTART_RUNS := restart_r13 restart restart_wait restart_twice restart_core \
+                restart_pass restart_single restart_retry2 \
+                restart_twice_single restart_core_single \
+                restart_queue restart_queue_late
+
+restart_r13.model           := protocol
+restart_r13.set             := $(RESTART_SET) CONTROL_CUT_BUDGET=1 RELEASE_1_4=false
+restart_r13.expect          := deadlock
+restart.model               := protocol
+restart.set                 := $(RESTART_SET) CONTROL_CUT_BUDGET=1
+restart_wait.model          := protocol
+restart_wait.set            := $(RESTART_SET) CONTROL_WAIT_BUDGET=1
+restart_twice.model         := protocol
+restart_twice.set           := $(RESTART_SET) EXCHANGES_B=0 LINK_LOSS_BUDGET=2 \
+                               CONTROL_CUT_BUDGET=1 CONTROL_WAIT_BUDGET=1
+restart_core.model          := protocol
+restart_core.set            := $(RESTART_SET) EXCHANGES_B=0 CORE_RESET_BUDGET=2 \
+                               CORE_RESET_IN_UP=true CONTROL_CUT_BUDGET=1
+restart_pass.model          := protocol
+restart_pass.set            := $(RESTART_SET) EXCHANGES_B=0 PASS_STEP=true \
+                               CONTROL_WAIT_BUDGET=1
+restart_single.model        := protocol
+restart_single.set          := $(RESTART_SET) CONTROL_CUT_BUDGET=1 RETRY_LIMIT=0
+restart_retry2.model        := protocol
+restart_retry2.set          := $(RESTART_SET) EXCHANGES_B=0 CONTROL_CUT_BUDGET=1 \
+                               CONTROL_WAIT_BUDGET=1 RETRY_LIMIT=2
+restart_twice_single.model  := protocol
+restart_twice_single.set    := $(RESTART_SET) LINK_LOSS_BUDGET=2 CONTROL_CUT_BUDGET=1 \
+                               CONTROL_WAIT_BUDGET=1 RETRY_LIMIT=0
+restart_core_single.model   := protocol
+restart_core_single.set     := $(RESTART_SET) CORE_RESET_BUDGET=2 CORE_RESET_IN_UP=true \
+                               CONTROL_CUT_BUDGET=1 RETRY_LIMIT=0
+
+# mle_rtx opens the partner's repeat window when it issues RESTART_ACK, and a
+# link reset before that frame leaves closes it again. restart_queue delivers
+# such a RESTART_ACK before the engine's link-up pass step, where the hold of
+# the repeat covers it, and must pass.
+restart_queue.model         := protocol
+restart_queue.set           := $(RESTART_SET) EXCHANGES_B=0 CONTROL_WAIT_BUDGET=1 \
+                               REPEAT_AT_QUEUE=true PASS_STEP=true \
+                               ANSWER_BEFORE_PASS=true
+
+# restart_queue_late lets that RESTART_ACK arrive after the pass step, behind
+# the repeat. It stands for the open finding R7-1 of the design review and
+# must stop on the deadlock until the partner's judgement is changed.
+restart_queue_late.model    := protocol
+restart_queue_late.set      := $(RESTART_SET) EXCHANGES_B=0 CONTROL_WAIT_BUDGET=1 \
+                               REPEAT_AT_QUEUE=true PASS_STEP=true
+restart_queue_late.expect   := deadlock
+
 # The full commit state space runs past the limit, so the passing commit run
 # stops at a depth of 48 rules, which is 8 clock cycles of 6 phases.
 COMMIT_RUNS := commit_main commit_hot3 commit_dr04
@@ -95,7 +158,7 @@ commit_dr04.set    := FIELD_ENABLES=false
 commit_dr04.flags  := --bound 48
 commit_dr04.expect := no update is lost
 
-RUNS := $(PROTOCOL_RUNS) $(LINKUP_RUNS) $(COMMIT_RUNS)
+RUNS := $(PROTOCOL_RUNS) $(LINKUP_RUNS) $(RESTART_RUNS) $(COMMIT_RUNS)
 
 # ------------------------------------------------------------------------------
 # Rules
diff --git a/model/README.rst b/model/README.rst
index 87ce7f7..f06268c 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -35,6 +35,31 @@ rule "frame cut by the link reset" drops the last frame that an engine sent
 before its own credit timeout, and ``TIMEOUT_RESENDS`` set to false keeps the
 exchange timeout only where it ends an exchange in its last allowed round.
 
+The restart follows the rule of release 1.4 (section 6.7 of the
+specification). A link reset that begins while the engine's RESTART is
+unanswered makes RESTART due again and sets ``restart_relink``. The repeat is
+then held until the engine's link-up pass has ended, and a RESTART_ACK that
+arrives before that ends the restart with no repeat. The first RESTART after
+a core reset is not held. ``RELEASE_1_4`` set to false gives the rule of
+release 1.3, in which only the RESTART timeout sends it again, and
+``RESTART_TIMEOUT`` set to false leaves that timeout out. The rule "link lost"
+starts a link reset at either engine while a restart is pending. The RESTART
+or RESTART_ACK last sent before the link left UP may then be cut (lost), or
+wait whole in the transmit FIFO and leave after link-up. ``REPEAT_AT_QUEUE``
+opens the partner's repeat window when RESTART_ACK is issued, as ``mle_rtx``
+does, and by default it opens when the frame leaves on the link. A RESTART
+that arrives while one is held joins it. ``CORE_RESET_ANY`` and
+``CORE_RESET_IN_UP`` limit core resets to engine A and to an engine whose
+link is UP.
+
+``PASS_STEP`` makes the link-up pass a rule of its own. Without it the pass
+ends at the entry to UP, and the hold delays nothing. With
+``ANSWER_BEFORE_PASS`` set, a RESTART_ACK that waits in the partner's
+transmit FIFO or is on the wire reaches a restarting engine before its pass
+step, which stands for an answer that arrives within the 259 + 12 *N* cycles
+of the pass. Cleared, the answer may come at any time, also behind the
+repeat.
+
 ``commit.m`` holds the hot context lines in front of the context store cycle
 by cycle: two receive slots (one per payload buffer), the frame being sent and
 one sweep action as pinners, fills and write-backs through port 0, the sweep
@@ -103,54 +128,94 @@ its own job, once after an early ACK and once after a RESTART answer.
 ``linkup_r11_report`` keeps the timeout resends, so that it cannot stop on the
 deadlock first.
 
+The restart runs check the rule of release 1.4 with A 1, B 1, one core reset
+of A, one loss of sync while a restart is pending, and neither the exchange
+timeout nor the RESTART timeout as a resend, which the table calls the
+restart set. ``restart_r13`` keeps the rule of release 1.3 and must stop on
+the deadlock of a restart that only its timeout could end. The two
+``restart_queue`` runs keep the repeat window of ``mle_rtx`` and the pass as a
+step of its own. ``restart_queue`` delivers the waiting RESTART_ACK within the
+pass, which the hold covers, and passes. ``restart_queue_late`` lets it come
+after the repeat and must stop on the deadlock of the open case of
+section 6.7 of the specification (design review, section 7, R7-1).
+
 The commit runs use 2 hot entries, 3 indices and 4 pinners (two receive
 slots, the frame being sent and one sweep action). With fewer entries than
 pinners a fill may find no victim, so in ``commit_main`` the fill waits for an
 unpin instead. Its full state space runs past the limit, and the run stops at
 a depth of 48 rules, which is 8 clock cycles.
 
-==================  ===================================  ==========  =====  ========
-Run                 Faults and sizes                     States      Time   Result
-==================  ===================================  ==========  =====  ========
-normal              A 3, B 1, one early timeout          4,451,878   124 s  pass
-wire_loss           A 1, B 1, one frame lost             415,033     10 s   pass
-wire_crc            A 1, B 1, one CRC error              142,341     4 s    pass
-rrdy_loss           A 2, B 1, one R_RDY lost             212,476     6 s    pass
-link_reset          A 1, B 1, one credit timeout,        6,829,238   143 s  pass
-                    one frame lost
-core_reset          A 1, B 1, one core reset of either   2,804,331   68 s   pass
-                    engine, one early RESTART timer
-gen_wrap            A 3, B 1, 1 index, generations       7,672,988   178 s  pass
-                    modulo 2, one credit timeout, one
-                    early timeout
-linkup_r11          link-up set, release 1.1             88,814      2 s    stops
-linkup_r11_report   link-up set, release 1.1 with        374,185     7 s    stops
-                    timeout resends, two link resets
-linkup_r11_restart  link-up set, release 1.1, one core   8,972       0 s    stops
-                    reset and no credit timeout
-linkup              link-up set                          970,724     24 s   pass
-linkup_twice        link-up set, two link resets         8,985,299   154 s  pass
-linkup_single       link-up set, two link resets,        360,388     6 s    pass
-                    ``RETRY_LIMIT`` = 0
-linkup_retry2       link-up set, A 2, B 0, two link      4,931,235   90 s   pass
-                    resets, ``RETRY_LIMIT`` = 2
-linkup_restart      link-up set, one core reset and no   4,661,230   125 s  pass
-                    credit timeout, one early RESTART
-                    timer
-commit_main         2 entries, 8 cycles                  42,047,480  245 s  pass
-commit_hot3         3 entries, 4 indices, no victim      1,858,067   10 s   stops
-                    is an error
-commit_dr04         as commit_main, one line write per   19,182      0 s    stops
-                    cycle (DR-04)
-==================  ===================================  ==========  =====  ========
-
-``commit_hot3``, ``commit_dr04`` and the three ``r11`` runs must stop on
-their property, which shows that those checks can fail. Every other run
-passes, so ``make model`` passes. ``commit_main`` took between 198 s and 283 s
-on a loaded machine, so it stays close to the limit, and ``gen_wrap`` and
-``linkup_twice`` take more than half of it. The whole set takes about 32
-minutes, compilation included. The counterexamples and their fixes are
-kept in the run record, Protocol and Commit Pipeline Models.
+====================  ===================================  ==========  =====  ========
+Run                   Faults and sizes                     States      Time   Result
+====================  ===================================  ==========  =====  ========
+normal                A 3, B 1, one early timeout          4,451,878   124 s  pass
+wire_loss             A 1, B 1, one frame lost             415,033     10 s   pass
+wire_crc              A 1, B 1, one CRC error              142,341     4 s    pass
+rrdy_loss             A 2, B 1, one R_RDY lost             212,476     6 s    pass
+link_reset            A 1, B 1, one credit timeout,        6,829,238   143 s  pass
+                      one frame lost
+core_reset            A 1, B 1, one core reset of either   2,804,331   68 s   pass
+                      engine, one early RESTART timer
+gen_wrap              A 3, B 1, 1 index, generations       7,672,988   178 s  pass
+                      modulo 2, one credit timeout, one
+                      early timeout
+linkup_r11            link-up set, release 1.1             88,814      2 s    stops
+linkup_r11_report     link-up set, release 1.1 with        374,185     7 s    stops
+                      timeout resends, two link resets
+linkup_r11_restart    link-up set, release 1.1, one core   8,972       0 s    stops
+                      reset and no credit timeout
+linkup                link-up set                          970,724     24 s   pass
+linkup_twice          link-up set, two link resets         8,985,299   154 s  pass
+linkup_single         link-up set, two link resets,        360,388     6 s    pass
+                      ``RETRY_LIMIT`` = 0
+linkup_retry2         link-up set, A 2, B 0, two link      4,931,235   90 s   pass
+                      resets, ``RETRY_LIMIT`` = 2
+linkup_restart        link-up set, one core reset and no   4,661,230   125 s  pass
+                      credit timeout, one early RESTART
+                      timer
+restart_r13           restart set, release 1.3, one cut    107,722     1 s    stops
+restart               restart set, one cut                 5,406,160   128 s  pass
+restart_wait          restart set, one control frame       7,924,111   186 s  pass
+                      waiting in the FIFO
+restart_twice         restart set, B 0, two link           75,506      1 s    pass
+                      resets, one cut, one wait
+restart_core          restart set, B 0, two core resets,   41,252      1 s    pass
+                      one cut
+restart_pass          restart set, B 0, link-up pass as    29,372      1 s    pass
+                      a rule, one wait
+restart_single        restart set, one cut,                784,920     16 s   pass
+                      ``RETRY_LIMIT`` = 0
+restart_retry2        restart set, B 0, one cut, one       8,597       0 s    pass
+                      wait, ``RETRY_LIMIT`` = 2
+restart_twice_single  restart set, two link resets, one    8,749,364   176 s  pass
+                      cut, one wait, ``RETRY_LIMIT`` = 0
+restart_core_single   restart set, two core resets, one    4,839,151   91 s   pass
+                      cut, ``RETRY_LIMIT`` = 0
+restart_queue         restart set, B 0, one wait, window   27,138      1 s    pass
+                      at issue, pass as a rule, answer
+                      before the pass
+restart_queue_late    restart set, B 0, one wait, window   19,822      0 s    stops
+                      at issue, pass as a rule, answer
+                      at any time
+commit_main           2 entries, 8 cycles                  42,047,480  245 s  pass
+commit_hot3           3 entries, 4 indices, no victim      1,858,067   10 s   stops
+                      is an error
+commit_dr04           as commit_main, one line write per   19,182      0 s    stops
+                      cycle (DR-04)
+====================  ===================================  ==========  =====  ========
+
+``commit_hot3``, ``commit_dr04``, the three ``r11`` runs, ``restart_r13`` and
+``restart_queue_late`` must stop on their property. The first five show that
+those checks can fail, and ``restart_queue_late`` keeps the open case of the
+late RESTART_ACK in sight. Every other run passes, so ``make model`` passes.
+``commit_main`` took between 198 s and 283 s on a loaded machine, so it stays
+close to the limit, and ``gen_wrap``, ``linkup_twice``, ``restart_wait`` and
+``restart_twice_single`` take more than half of it. ``restart_wait`` took
+290 s at a load average of 30 before the hold was added. The restart rows
+give the times of one ``make -j2 eco_model`` at a load average of about 25,
+which took 28 minutes, compilation included. The counterexamples
+and their fixes are kept in the run record, Protocol and Commit Pipeline
+Models.
 
 4. What the models leave out
 ============================
@@ -171,6 +236,27 @@ kept in the run record, Protocol and Commit Pipeline Models.
   finish within five minutes (21,150,000 states, no error), so the link reset
   from IDLE_WAIT and the repeated RESTART after a link reset are reached but
   not checked to the end.
+- In the restart runs, an exchange from B together with two link resets,
+  two core resets or the link-up pass as a rule of its own, which ran past
+  five minutes, and with ``RETRY_LIMIT`` = 2, which passed in 232 s on a
+  lightly loaded machine and ran past five minutes on a loaded one. These
+  runs have an exchange from A alone, and ``restart_twice_single`` and
+  ``restart_core_single`` keep B's exchange at ``RETRY_LIMIT`` = 0. The two
+  ``restart_queue`` runs have the pass as a rule and keep B idle as well.
+  ``restart_queue`` with an exchange from B was stopped unfinished after
+  106 s at 2,480,000 states.
+- A core reset in the middle of a link reset in the restart runs. LR, LRR
+  and IDLE are single messages, so stale ones would stay on the wire, and a
+  second core reset is taken only while the link is UP.
+- The RESTART timer and ``restart_stamp``. The restart runs leave the timer
+  out, so the restart of the count at a repeated RESTART is not checked.
+- The time that the pass and the partner's transmitter take. The model
+  counts no words, so whether a waiting RESTART_ACK arrives within the pass
+  is set per run (``ANSWER_BEFORE_PASS``). ``restart_queue_late`` shows the
+  fault of one that arrives later, which is open.
+- ``restart_relink`` after the restart has ended. ``mle_rtx`` keeps it set
+  until the next core reset, where it has no effect, and the model clears it
+  at the RESTART_ACK.
 - A timer that expires early more than once, any second early RESTART
   timer, and an exchange timeout shorter than the write latency.
 - Loss or corruption of BB_SC, LR, LRR and IDLE. A primitive sequence is
diff --git a/model/protocol.m b/model/protocol.m
index 5af1cd9..b28c34b 100644
--- a/model/protocol.m
+++ b/model/protocol.m
@@ -29,6 +29,29 @@ const
   -- true makes the segmenter's report of a job a rule of its own
   REPORT_STEP        : false;
 
+  -- false gives the restart rule of release 1.3
+  RELEASE_1_4        : true;
+
+  -- false leaves out the RESTART timeout as a means of recovery
+  RESTART_TIMEOUT    : true;
+
+  -- true opens the repeat window when RESTART_ACK is queued, as mle_rtx
+  -- does, and false when it leaves on the link
+  REPEAT_AT_QUEUE    : false;
+
+  -- false limits core resets to engine A
+  CORE_RESET_ANY     : true;
+
+  -- true takes a core reset only while the engine's link is UP
+  CORE_RESET_IN_UP   : false;
+
+  -- true makes the link-up pass a rule of its own after entry to UP
+  PASS_STEP          : false;
+
+  -- true delivers a RESTART_ACK that is under way at link-up before the
+  -- restarting engine's link-up pass step, false lets it come at any time
+  ANSWER_BEFORE_PASS : false;
+
   -- fault budgets, set per run
   LOSS_BUDGET        : 0;
   CRC_BUDGET         : 0;
@@ -38,6 +61,9 @@ const
   RESTART_BUDGET     : 0;
   EARLY_TIMER_BUDGET : 1;
   CUT_BUDGET         : 0;
+  LINK_LOSS_BUDGET   : 0;
+  CONTROL_CUT_BUDGET : 0;
+  CONTROL_WAIT_BUDGET: 0;
 
 --------------------------------------------------------------------------------
 -- Types
@@ -141,6 +167,10 @@ type
     restart_new     : boolean;
     restart_data    : boolean;
     link_cut        : boolean;
+    restart_relink  : boolean;
+    pass_due        : boolean;
+    control_held    : boolean;
+    control_kind    : kind_t;
     started         : serial_t;
     next_index      : index_t;
     next_gen        : array [index_t] of generation_t;
@@ -171,6 +201,9 @@ var
   restart_left    : 0..RESTART_BUDGET;
   early_timer_left: 0..EARLY_TIMER_BUDGET;
   cut_left        : 0..CUT_BUDGET;
+  link_loss_left  : 0..LINK_LOSS_BUDGET;
+  control_cut_left: 0..CONTROL_CUT_BUDGET;
+  control_wait_left: 0..CONTROL_WAIT_BUDGET;
 
 --------------------------------------------------------------------------------
 -- Helpers
@@ -316,7 +349,32 @@ begin
              n < wire[p].count & wire[p].item[n].kind = RESTART_ACK
            endexists) &
          !engine[p].restart_seen & !engine[p].restart_ack_due &
-         !engine[p].restart_held;
+         !engine[p].restart_held &
+         !(engine[e].control_held & engine[e].control_kind = RESTART) &
+         !(engine[p].control_held & engine[p].control_kind = RESTART_ACK);
+end;
+
+function is_control(k : kind_t) : boolean;
+begin
+  return k = RESTART | k = RESTART_ACK;
+end;
+
+function restart_pending() : boolean;
+begin
+  return exists s : engine_t do engine[s].restart != RUNNING endexists;
+end;
+
+-- a RESTART_ACK for a restarting engine e waits in the partner's FIFO or is
+-- on the wire
+function answer_under_way(e : engine_t) : boolean;
+var p : engine_t;
+begin
+  p := partner(e);
+  return engine[e].restart != RUNNING &
+         ((engine[p].control_held & engine[p].control_kind = RESTART_ACK) |
+          exists n : slot_t do
+            n < wire[p].count & wire[p].item[n].kind = RESTART_ACK
+          endexists);
 end;
 
 procedure push(s : engine_t; it : item_t);
@@ -619,6 +677,12 @@ procedure begin_reset(e : engine_t; next : link_t);
 begin
   if engine[e].link = UP then
     engine[e].link_cut := engine[e].restart = RUNNING;
+
+    -- release 1.4: RESTART due again after the link-up pass
+    if RELEASE_1_4 & engine[e].restart = RESTART_WAIT then
+      engine[e].restart := RESTART_DUE;
+      engine[e].restart_relink := true;
+    end;
   end;
   engine[e].link := next;
   engine[e].restart_repeat := false;
@@ -629,7 +693,20 @@ begin
   end;
 end;
 
+procedure link_up_pass(e : engine_t);
+begin
+  for i : index_t do
+    if waiting(e, i) then
+      resend(e, i);
+    elsif engine[e].outgoing[i].o_open & RELEASE_1_2 &
+          engine[e].link_cut & engine[e].outgoing[i].o_round < RETRY_LIMIT then
+      engine[e].outgoing[i].o_gap := true;
+    end;
+  end;
+end;
+
 procedure enter_up(e : engine_t);
+var it : item_t;
 begin
   engine[e].link            := UP;
   engine[e].credit          := CREDITS;
@@ -639,14 +716,23 @@ begin
   engine[e].rrdy_sent       := 0;
   lost[e] := 0;
 
-  -- link-up pass
-  for i : index_t do
-    if waiting(e, i) then
-      resend(e, i);
-    elsif engine[e].outgoing[i].o_open & RELEASE_1_2 &
-          engine[e].link_cut & engine[e].outgoing[i].o_round < RETRY_LIMIT then
-      engine[e].outgoing[i].o_gap := true;
+  -- A control frame that waited whole in the transmit FIFO leaves first.
+  -- Its RESTART_ACK is sent only now, after the link reset.
+  if engine[e].control_held then
+    undefine it;
+    it.kind := engine[e].control_kind;
+    send_frame(e, it);
+    if it.kind = RESTART_ACK & !REPEAT_AT_QUEUE then
+      engine[e].restart_repeat := true;
     end;
+    engine[e].control_held := false;
+    undefine engine[e].control_kind;
+  end;
+
+  if PASS_STEP then
+    engine[e].pass_due := true;
+  else
+    link_up_pass(e);
   end;
 end;
 
@@ -793,8 +879,10 @@ begin
       -- A RESTART that arrives while an earlier one is still pending is
       -- held and judged when RESTART_ACK goes out. It is new only if a data
       -- frame came between the two, so a link reset between them is no cause.
+      -- Since release 1.4 each link reset can bring one more RESTART, and a
+      -- third one joins the held one, as mle_rtx keeps one held RESTART.
       if engine[e].restart_held then
-        error "third RESTART before the first is answered";
+        engine[e].restart_new := engine[e].restart_new | engine[e].restart_data;
       elsif engine[e].restart_seen | engine[e].restart_ack_due then
         engine[e].restart_held := true;
         engine[e].restart_new := engine[e].restart_data;
@@ -805,9 +893,12 @@ begin
       end;
       engine[e].restart_data := false;
     case RESTART_ACK:
-      -- the first answer ends the restart, later ones are dropped
+      -- The first answer ends the restart, later ones are dropped.
+      -- restart_relink is cleared here to keep the state count down. In
+      -- mle_rtx it stays set until the next core reset and has no effect.
       send_rrdy(e);
       engine[e].restart := RUNNING;
+      engine[e].restart_relink := false;
     end;
   end;
 end;
@@ -835,6 +926,9 @@ begin
     engine[e].restart_new     := false;
     engine[e].restart_data    := false;
     engine[e].link_cut        := false;
+    engine[e].restart_relink  := false;
+    engine[e].pass_due        := false;
+    engine[e].control_held    := false;
     engine[e].started         := 0;
     engine[e].next_index      := 0;
     for i : index_t do
@@ -870,6 +964,9 @@ begin
   restart_left    := RESTART_BUDGET;
   early_timer_left:= EARLY_TIMER_BUDGET;
   cut_left        := CUT_BUDGET;
+  link_loss_left  := LINK_LOSS_BUDGET;
+  control_cut_left:= CONTROL_CUT_BUDGET;
+  control_wait_left:= CONTROL_WAIT_BUDGET;
 end;
 
 --------------------------------------------------------------------------------
@@ -1009,10 +1106,13 @@ end;
 
 ruleset e : engine_t do
 
+  -- A repeat after a link reset is held until the link-up pass has ended.
+  -- restart_relink clears once a RESTART is sent, as in mle_rtx.
   rule "send RESTART"
     engine[e].link = UP &
     engine[e].credit > 0 &
-    engine[e].restart = RESTART_DUE
+    engine[e].restart = RESTART_DUE &
+    !(engine[e].restart_relink & engine[e].pass_due)
   ==>
   var it : item_t;
   begin
@@ -1020,9 +1120,11 @@ ruleset e : engine_t do
     it.kind := RESTART;
     send_frame(e, it);
     engine[e].restart := RESTART_WAIT;
+    engine[e].restart_relink := false;
   end;
 
   rule "restart timeout"
+    RESTART_TIMEOUT &
     engine[e].restart = RESTART_WAIT &
     restart_quiet(e)
   ==>
@@ -1090,6 +1192,56 @@ ruleset e : engine_t do
     begin_reset(e, DRAIN_LR);
   end;
 
+  rule "link-up pass"
+    engine[e].pass_due &
+    !(ANSWER_BEFORE_PASS & answer_under_way(e))
+  ==>
+  begin
+    engine[e].pass_due := false;
+    link_up_pass(e);
+  end;
+
+  rule "link lost"
+    engine[e].link = UP &
+    restart_pending() &
+    link_loss_left > 0
+  ==>
+  begin
+    link_loss_left := link_loss_left - 1;
+    begin_reset(e, DRAIN_LR);
+  end;
+
+  -- The RESTART or RESTART_ACK that was being sent when the link left UP
+  -- ends with EOFa. The partner drops a frame of an engine that answered
+  -- the reset, so only the engine that began it needs this rule.
+  rule "control frame cut by the link reset"
+    engine[e].link = DRAIN_LR &
+    wire[e].count > 0 &
+    is_control(wire[e].item[wire[e].count - 1].kind) &
+    control_cut_left > 0
+  ==>
+  begin
+    control_cut_left := control_cut_left - 1;
+    wire[e].count := wire[e].count - 1;
+    undefine wire[e].item[wire[e].count];
+  end;
+
+  -- A control frame that had not started when the link left UP waits whole
+  -- in the transmit FIFO and leaves after link-up.
+  rule "control frame waits out the link reset"
+    (engine[e].link = DRAIN_LR | engine[e].link = DRAIN_LRR) &
+    wire[e].count > 0 &
+    is_control(wire[e].item[wire[e].count - 1].kind) &
+    control_wait_left > 0
+  ==>
+  begin
+    control_wait_left := control_wait_left - 1;
+    wire[e].count := wire[e].count - 1;
+    engine[e].control_held := true;
+    engine[e].control_kind := wire[e].item[wire[e].count].kind;
+    undefine wire[e].item[wire[e].count];
+  end;
+
   rule "send LR"
     engine[e].link = DRAIN_LR & buffers_empty(e)
   ==>
@@ -1224,6 +1376,8 @@ ruleset e : engine_t do
   -- Writes accepted by the fabric before the reset still land. The fabric
   -- port is reset with the core, so none is left to land later.
   rule "core reset"
+    (CORE_RESET_ANY | e = 0) &
+    (!CORE_RESET_IN_UP | engine[e].link = UP) &
     core_reset_left > 0
   ==>
   var p : engine_t;
@@ -1265,6 +1419,10 @@ ruleset e : engine_t do
     engine[e].restart_new := false;
     engine[e].restart_data := false;
     engine[e].link_cut := false;
+    engine[e].restart_relink := false;
+    engine[e].pass_due := false;
+    engine[e].control_held := false;
+    undefine engine[e].control_kind;
     engine[e].link := LR_SENT;
     push_kind(e, PRIM_LR);
   end;
