===============================================================================
Maitland-MLE Cache-Mirror Link Engine: Interface
===============================================================================

1. Overview
===========

The engine ``mle`` has six interfaces: the descriptor and completion channels
and the AXI4 manager on ``clk_core``, the AXI4-Lite register port on
``clk_reg``, and the link to the PCS on ``clk_link``. Port names carry the
prefix of their interface. The behaviour behind the ports is given in the
specification (Maitland-MLE Specification). This document gives what is seen
at the ports and registers, and the outcome wherever two requests can meet on
one address or resource.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. Every reset is active low and
asserted asynchronously.

==================  =====  =====  ==========  ===============================================
Port                Dir    Bits   Clock       Description
==================  =====  =====  ==========  ===============================================
``clk_core``        in     1                  core clock, 80 MHz
``rst_core_n``      in     1      async       core reset
``clk_reg``         in     1                  register clock, 40 MHz, ``clk_core`` divided by
                                              2 with rising edges aligned
``rst_reg_n``       in     1      async       register reset
``clk_link``        in     1                  link word clock, 53.125 MHz
``rst_link_n``      in     1      async       link reset
``test_mode``       in     1      static      scan test mode, 0 in functional use
``scan_en``         in     1      shift       scan shift enable, 0 in functional use
``scan_in``         in     8      shift       scan chain inputs
``scan_out``        out    8      shift       scan chain outputs
==================  =====  =====  ==========  ===============================================

2.2 Descriptor and completion
-----------------------------

Both channels use valid/ready handshakes on ``clk_core``. A transfer takes
place on a rising edge where valid and ready are both high. Valid, once
asserted, stays high with stable data until the transfer.

==================  =====  =====  ===============================================
Port                Dir    Bits   Description
==================  =====  =====  ===============================================
``desc_valid``      in     1      descriptor valid
``desc_ready``      out    1      descriptor queue can accept
``desc_data``       in     128    descriptor (section 3)
``cpl_valid``       out    1      completion valid
``cpl_ready``       in     1      completion accepted
``cpl_data``        out    64     completion record (section 4)
==================  =====  =====  ===============================================

2.3 AXI4 manager
----------------

The AXI4 manager has 64-bit data, 40-bit addresses and 4-bit IDs. The constant
outputs hold INCR bursts of 8-byte beats, normal non-secure data access and a
normal non-cacheable bufferable memory type.

==================  =====  =====  ===============================================
Port                Dir    Bits   Value or use
==================  =====  =====  ===============================================
``axi_arvalid``     out    1
``axi_arready``     in     1
``axi_arid``        out    4      0
``axi_araddr``      out    40     8-byte aligned
``axi_arlen``       out    8      0 to 15
``axi_arsize``      out    3      3 (8 bytes)
``axi_arburst``     out    2      1 (INCR)
``axi_arcache``     out    4      ``0011``
``axi_arprot``      out    3      ``000``
``axi_rvalid``      in     1
``axi_rready``      out    1
``axi_rid``         in     4      ignored
``axi_rdata``       in     64
``axi_rresp``       in     2      SLVERR or DECERR fails the exchange
``axi_rlast``       in     1
``axi_awvalid``     out    1
``axi_awready``     in     1
``axi_awid``        out    4      receive payload buffer number (0 to 3)
``axi_awaddr``      out    40     8-byte aligned
``axi_awlen``       out    8      0 to 15
``axi_awsize``      out    3      3 (8 bytes)
``axi_awburst``     out    2      1 (INCR)
``axi_awcache``     out    4      ``0011``
``axi_awprot``      out    3      ``000``
``axi_wvalid``      out    1
``axi_wready``      in     1
``axi_wdata``       out    64
``axi_wstrb``       out    8      all ones
``axi_wlast``       out    1
``axi_bvalid``      in     1
``axi_bready``      out    1
``axi_bid``         in     4      buffer number of the burst
``axi_bresp``       in     2      SLVERR or DECERR sets the exchange's error
==================  =====  =====  ===============================================

Read data must return in order. Write responses may return out of order
between IDs and must return in order within one ID. The engine's read latency
budget holds line rate for any first-beat latency up to 180 core cycles
(specification, section 10.2).

2.4 AXI4-Lite registers
-----------------------

The register port is an AXI4-Lite subordinate on ``clk_reg`` with 12-bit byte
addresses and 32-bit data. Each channel takes one transfer at a time.

==================  =====  =====  ===============================================
Port                Dir    Bits   Description
==================  =====  =====  ===============================================
``lite_awvalid``    in     1
``lite_awready``    out    1
``lite_awaddr``     in     12     bits [1:0] ignored
``lite_wvalid``     in     1
``lite_wready``     out    1
``lite_wdata``      in     32
``lite_wstrb``      in     4      byte enables
``lite_bvalid``     out    1
``lite_bready``     in     1
``lite_bresp``      out    2      always OKAY
``lite_arvalid``    in     1
``lite_arready``    out    1
``lite_araddr``     in     12     bits [1:0] ignored
``lite_rvalid``     out    1
``lite_rready``     in     1
``lite_rdata``      out    32     0 for an unmapped address
``lite_rresp``      out    2      always OKAY
``lite_irq``        out    1      level interrupt, high while
                                  ``IRQ_STATUS & IRQ_ENABLE`` is not zero
==================  =====  =====  ===============================================

2.5 Link
--------

The link ports carry one transmission word per ``clk_link`` cycle to and from
the PCS (specification, section 5.1).

==================  =====  =====  ===============================================
Port                Dir    Bits   Description
==================  =====  =====  ===============================================
``link_tx_data``    out    32     transmit word, bits [31:24] first
``link_tx_k``       out    4      control flags, bit 3 for bits [31:24]
``link_rx_data``    in     32     receive word
``link_rx_k``       in     4      control flags
``link_rx_sync``    in     1      PCS word sync; low drops the link to DOWN
==================  =====  =====  ===============================================

3. Descriptor
=============

The descriptor fields are given in the table below.

============  ==========  =======================================================
Bits          Field       Description
============  ==========  =======================================================
[15:0]        tag         returned in the completion
[31:16]       slot        cache slot of 64 KB
[47:32]       offset      byte offset in the slot, a multiple of 8
[63:48]       length      bytes, a multiple of 8, 0 means 65,536
[127:64]      reserved    must be zero
============  ==========  =======================================================

A descriptor is accepted whenever ``desc_ready`` is high, whatever its fields.
One that fails the field checks (specification, section 7.1) is completed with
status DESC_ERROR and takes no exchange.

4. Completion
=============

Completions report outgoing exchanges after their final ACK (or their failure)
and incoming exchanges on the event that makes their final ACK due. The record
is given in the table below.

============  ==========  =======================================================
Bits          Field       Description
============  ==========  =======================================================
[15:0]        tag         descriptor tag (outgoing), 0 (incoming)
[31:16]       slot        slot of the exchange, or of the descriptor with
                          DESC_ERROR
[47:32]       ox_id       OX_ID of the exchange: own (outgoing), partner's
                          (incoming); 0 with DESC_ERROR
[53:48]       frames      frame count of the exchange; 0 with DESC_ERROR
[59:54]       reserved    0
[62:60]       status      see below
[63]          incoming    0 outgoing, 1 incoming
============  ==========  =======================================================

The status codes are given in the table below.

======  ==============  =================================================
Code    Name            Meaning
======  ==============  =================================================
0       OK              the partner acknowledged every frame as written
                        (outgoing), or every frame is written (incoming)
1       DESC_ERROR      the descriptor failed its field checks
2       READ_ERROR      an AXI4 read returned SLVERR or DECERR
3       RETRY_LIMIT     the exchange used ``RETRY_LIMIT`` rounds
4       REMOTE_ERROR    the partner's write returned an error
5       WRITE_ERROR     a local write returned SLVERR or DECERR (incoming)
======  ==============  =================================================

5. Ordering rules
=================

The outcome of requests that meet on one address or resource is given below.

- Overlapping descriptors: a descriptor whose partner byte range overlaps an
  exchange in flight, or an older held descriptor, starts only after that one
  completes. Its writes therefore land after the older ones. Descriptors that
  overlap nothing may start, and complete, in any order, but an accepted
  descriptor starts within a bound that the descriptors after it do not
  lengthen (specification, section 3.2).
- Order of completions: the order of outgoing completions is free; the tag
  identifies each. Incoming completions follow the order of the events that
  make their final ACKs due. The order between the two kinds is free.
- Duplicate frames: a frame whose bitmap bit is set is dropped without a
  write. A frame of a generation that has completed is not written, and its
  final ACK is sent again. Neither gives a second completion.
- Frames of one exchange may be written to memory out of order after a resend,
  but every byte of an exchange is written before its incoming completion.
- Overlapping writes: the first AW burst of a received frame is issued only
  once every burst of an earlier frame that overlaps its byte range has been
  answered, whatever the exchange or index of that frame. Writes to one
  address therefore land in the order in which their frames were committed.
- ACKs of an older round, and ACKs of another generation, are ignored.
- An exchange index is reused only after its outgoing exchange has completed.
- A register written and read: a write takes effect at the ``clk_reg`` edge
  at which ``lite_bvalid`` rises. A read accepted at that edge or earlier
  returns the value before the write.
- A write to a read-only register or an unmapped address is ignored.
- A transfer in the first cycle after a reset: a reset ends inside the block
  two rising edges of its clock after the reset input is released, when its
  synchronizer releases. Until then no ready or valid output is high, so a
  transfer offered in the first cycle after the input rises waits, with its
  valid held, and is accepted once ready rises. ``lite_awready``,
  ``lite_wready`` and ``lite_arready`` rise one cycle after the register reset
  ends, so an access offered from the first cycle is accepted at the fourth
  rising edge of ``clk_reg`` after ``rst_reg_n`` is released. ``desc_ready`` rises only once the context SRAMs are cleared and the
  configuration copy is loaded (specification, section 8.2), and the AXI4
  manager starts no transfer until then.
- Counters: an event and a read of its counter in the same cycle give the
  count before the event.

6. Registers
============

Every register is 32 bits wide. Bits not listed read as 0 and ignore writes.
The registers are listed in the table below.

=======  ==================  ====  ============  ====================================================
Offset   Name                Type  Reset         Fields
=======  ==================  ====  ============  ====================================================
0x000    ``ID``              RO    0x4D4C4501    block identifier and revision
0x004    ``CTRL``            RW    0             [0] ``CFG_VALID``, [1] ``LINK_ENABLE``
0x008    ``STATUS``          RO    0             [0] link up, [1] core ready, [2] restart pending,
                                                 [13:8] outgoing exchanges in flight
0x00C    ``IRQ_STATUS``      W1C   0             [0] link down, [1] link up, [2] error completion,
                                                 [3] underrun
0x010    ``IRQ_ENABLE``      RW    0             as ``IRQ_STATUS``
0x020    ``REGION_BASE_LO``  RW    0             [31:12] mirror region base, bits [31:12]
0x024    ``REGION_BASE_HI``  RW    0             [7:0] mirror region base, bits [39:32]
0x028    ``CACHE_BASE_LO``   RW    0             [31:12] source cache base, bits [31:12]
0x02C    ``CACHE_BASE_HI``   RW    0             [7:0] source cache base, bits [39:32]
0x030    ``LOCAL_ID``        RW    0x000001      [23:0] own port address (``S_ID`` sent)
0x034    ``PARTNER_ID``      RW    0x000002      [23:0] partner port address (``D_ID`` sent)
0x040    ``XCHG_TIMEOUT``    RW    64            [6:0] exchange timeout in ticks of 1,024 core
                                                 cycles, 1 to 127
0x044    ``RETRY_LIMIT``     RW    8             [3:0] rounds before an exchange fails
0x048    ``CREDIT_TIMEOUT``  RW    256           [11:0] credit timeout in units of 64 link cycles
0x04C    ``BB_SC_N``         RW    3             [3:0] BB_SC interval exponent, 0 disables
0x050    ``MIN_GAP``         RW    2             [3:0] words between frames, 2 to 15
=======  ==================  ====  ============  ====================================================

Bit 0 of ``IRQ_STATUS`` is set whenever the link leaves UP, a core or link
reset included, and bit 1 whenever it enters UP, and after a register reset
alone while the link is up. Bit 2 is set when an error completion enters the
completion queue, which can be before the completion port takes it. Bit 3 is
set when ``CNT_UNDERRUNS`` advances.

The counters are read-only, 16 bits wide, wrap, and restart at zero when their
own domain is reset. A read accepted at either of the first two ``clk_reg``
edges after the reset of a counter's domain is asserted can return the count
from before that reset. They are listed in the table below.

=======  ===================  ======  ===================================================
Offset   Name                 Domain  Counts
=======  ===================  ======  ===================================================
0x100    ``CNT_TX_FRAMES``    link    frames sent (data, ACK and RESTART)
0x104    ``CNT_RX_FRAMES``    link    frames received with any status
0x108    ``CNT_CRC_ERRORS``   link    frames received while the link is up that end
                                      with EOFn or EOFt and fail the CRC check
0x10C    ``CNT_UNDERRUNS``    link    frames ended with EOFa on an empty FIFO
0x110    ``CNT_CREDIT_TMO``   link    credit timeouts
0x114    ``CNT_LINK_RESETS``  link    link resets completed (entries to UP)
0x118    ``CNT_LOST_FRAMES``  link    frames found lost by BB_SC_s
0x11C    ``CNT_LOST_RRDY``    link    R_RDYs found lost by BB_SC_r
0x120    ``CNT_RESENDS``      core    resend rounds started
0x124    ``CNT_TIMEOUTS``     core    exchange timeouts
0x128    ``CNT_DUPLICATES``   core    duplicate and completed-generation frames
0x12C    ``CNT_RD_ERRORS``    core    AXI4 read error responses
0x130    ``CNT_WR_ERRORS``    core    AXI4 write error responses
0x134    ``CNT_DESC_ERRORS``  core    descriptors failing their field checks
0x138    ``CNT_HDR_ERRORS``   core    frames with a good CRC dropped by the header check
                                      or as stale, and frames with no free buffer
0x13C    ``CNT_OUT_DONE``     core    outgoing exchanges ended, with any status
0x140    ``CNT_IN_DONE``      core    incoming completions
=======  ===================  ======  ===================================================

7. Integration rules
====================

- The AXI4 fabric port of the engine must be reset with ``rst_core_n``, so that
  a burst cut by a core reset is also dropped by the fabric.
- ``clk_reg`` must be ``clk_core`` divided by two, with rising edges aligned
  within the clock tree's skew.
- ``BB_SC_N``, ``MIN_GAP`` and ``CREDIT_TIMEOUT`` must be written only while
  ``CTRL.LINK_ENABLE`` is clear.
- After ``rst_reg_n`` software must write the configuration again and then set
  ``CTRL.CFG_VALID``. Until then the engine runs with its last configuration.
- ``rst_reg_n`` must be held low for at least one ``clk_reg`` period, with
  ``clk_reg`` running, because the registers are cleared at a ``clk_reg`` edge.
