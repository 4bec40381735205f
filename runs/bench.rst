===============================
First top-level bench runs
===============================

1. First run
============

The first run of the ten bench runs on the integrated RTL passed four
(link_errors, axi_errors, overlap, commit_race) and failed six. The sign-off
check printed, among others::

   fail run/test=latency,seed=7: ... OX_ID 0101 frame 0 in slot 0711, exchange in slot 00000701
   fail run/test=restart,seed=10: ... OK completion out tag=1001 slot=0901 ox_id=0100
        frames=8 status=0 before all its frames were sent
   fail run/test=resets,seed=2: BENCH FAIL watchdog ... traffic not done within 30000 core cycles

2. Causes and fixes
===================

- Resends of finished exchanges (workload, timeouts, latency). The pass of the
  retransmit unit that follows a link-up marked every open exchange, also
  those allocated before the first link-up, for a resend once their last
  frame was sent. Such a resend could still be queued when the final ACK
  freed the exchange's table entry, and the segmenter then read a reused
  entry and sent a frame of the old exchange with a new slot. The link-up
  pass now resends only exchanges whose frames were all sent, a queued job of
  an ended exchange is dropped, and an exchange whose job the segmenter holds
  keeps its entry until the job is reported sent (specification, sections 6.3
  and 6.5).
- Stale final ACKs after a core reset (restart). The reset engine reuses
  OX_IDs, and the partner's pending final ACK completed a new exchange. ACKs
  are now ignored until RESTART_ACK, and an engine answering RESTART drops
  its queued ACKs first (section 6.7).
- No recovery after a link reset alone (resets). Clearing both FIFO sides
  left the receive intake waiting in the middle of a frame with its buffer
  occupied, so the link never reset. The intake now abandons a frame cut
  short when the link goes down. A core reset also cut a frame in the
  transmit FIFO, which the transmitter took for an underrun and then dropped
  the RESTART frame as the rest of it. A frame cut by a FIFO reset now ends
  with EOFa without that (section 5.3).
- The register reset alone cleared ``LINK_ENABLE``, which now comes from the
  core's configuration copy with the other link settings (section 8.2).
- The bench counted DESC_ERROR records in ``CNT_OUT_DONE`` and allowed the
  register port three cycles after its reset; both now follow the interface
  document, section 5 and section 6.

3. Result
=========

The table below compares the two runs.

=============  ===================  ===================
Run            First run            After the fixes
=============  ===================  ===================
workload       fail                 pass
resets         fail                 pass
link_errors    pass                 pass
timeouts       fail                 pass
axi_errors     pass                 pass
overlap        pass                 pass
latency        fail                 pass
registers      fail                 pass
commit_race    pass                 pass
restart        fail                 pass
=============  ===================  ===================

After the fixes the workload gives ``FIGURE tx_frame_cycles 787.4`` and
``FIGURE rx_frame_cycles 787.4`` against the goal of 790, and the ten runs
take 33.5 s together in the simulator. The mutation check was then run once
and failed on control logic (10 of 20 caught, 14 needed), so the bench is
being sharpened on the survivors.
