.. ===========================================================================
.. interface.rst - ports and registers of the aggregation engine
.. ===========================================================================

=====================================================
Radio-link aggregation engine: interface
=====================================================

1. Ports
========

The ports of ``lag_top`` are listed below. Signals on a carrier are given for
carrier *k* (``car0_`` to ``car3_``).

=======================  ====  =====  ===========  ==============================================
Port                     Dir   Width  Clock        Description
=======================  ====  =====  ===========  ==============================================
``clk_core``             in    1                   core clock, 120 MHz
``rst_n``                in    1      async        reset of the divider and every domain
``rst_core_n``           in    1      clk_core     core domain reset
``rst_cfg_n``            in    1      clk_cfg      register domain reset
``rst_car_n``            in    1      clk_car      carrier domain reset
``s_axis_tdata``         in    64     clk_core     frame data, MAC to radio
``s_axis_tkeep``         in    8      clk_core     byte valid
``s_axis_tlast``         in    1      clk_core     last beat of a frame
``s_axis_tvalid``        in    1      clk_core     beat valid
``s_axis_tready``        out   1      clk_core     beat accepted
``m_axis_tdata``         out   64     clk_core     frame data, radio to MAC
``m_axis_tkeep``         out   8      clk_core     byte valid
``m_axis_tlast``         out   1      clk_core     last beat of a frame
``m_axis_tvalid``        out   1      clk_core     beat valid
``m_axis_tready``        in    1      clk_core     beat accepted by the MAC
``s_axil_awaddr``        in    12     clk_cfg      write address
``s_axil_awvalid``       in    1      clk_cfg
``s_axil_awready``       out   1      clk_cfg
``s_axil_wdata``         in    32     clk_cfg      write data
``s_axil_wstrb``         in    4      clk_cfg      write byte strobes
``s_axil_wvalid``        in    1      clk_cfg
``s_axil_wready``        out   1      clk_cfg
``s_axil_bresp``         out   2      clk_cfg      write response
``s_axil_bvalid``        out   1      clk_cfg
``s_axil_bready``        in    1      clk_cfg
``s_axil_araddr``        in    12     clk_cfg      read address
``s_axil_arvalid``       in    1      clk_cfg
``s_axil_arready``       out   1      clk_cfg
``s_axil_rdata``         out   32     clk_cfg      read data
``s_axil_rresp``         out   2      clk_cfg      read response
``s_axil_rvalid``        out   1      clk_cfg
``s_axil_rready``        in    1      clk_cfg
``clk_cfg_out``          out   1                   forwarded clk_cfg
``cark_tx_data``         out   32     clk_car      carrier TX word
``cark_tx_valid``        out   1      clk_car      TX word valid
``cark_tx_sof``          out   1      clk_car      TX word is a segment header
``cark_rx_data``         in    32     clk_car      carrier RX word
``cark_rx_valid``        in    1      clk_car      RX word valid
``cark_rx_sof``          in    1      clk_car      RX word is a segment header
``cark_cap``             in    8      clk_car      capacity code from the modem
``clk_car_out``          out   4      clk_car      forwarded clk_car, bit k for carrier k
``scan_clk``             in    1                   scan shift clock
``test_mode``            in    1      static       test mode
``scan_en``              in    1      scan_clk     scan shift enable
``scan_in``              in    8      scan_clk     scan chain inputs
``scan_out``             out   8      scan_clk     scan chain outputs, low until stitched
=======================  ====  =====  ===========  ==============================================

1.1 Ethernet ports
------------------

Both streams follow AXI4-Stream: a beat moves in a cycle with ``tvalid`` and
``tready`` both high, and the sender holds its beat until then. The block
never waits for ``tready`` before raising ``m_axis_tvalid``. Frames are 64 to
1,522 bytes and carry their FCS, which the block neither checks nor
regenerates (3.1 of the specification gives the lengths it carries).

1.2 Carrier ports
-----------------

A carrier word moves in each clk_car cycle with ``tx_valid`` (``rx_valid``)
high; there is no back pressure. A word with ``sof`` high is a segment header.
The block sends at most C words in every 255 clk_car cycles at capacity code
C, and the modem is expected to accept that rate. ``cap`` may change in any
cycle.

1.3 Register port
-----------------

The register port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit
data on clk_cfg. The protection signals are not used. The slave takes one
transaction at a time: a write needs ``awvalid`` and ``wvalid`` and is
accepted in one cycle with ``awready`` and ``wready`` together; a read is
accepted with ``arready``. When a write and a read are presented in the same
cycle, the write is taken first. Byte strobes apply to writable fields. An
address with no register returns SLVERR (``bresp`` or ``rresp`` 2'b10) and
reads as zero.

2. Registers
============

The registers are listed below. Offsets are in bytes; every register is 32
bits. RW fields return their value; bits not listed read as zero.

=======  ====================  ====  ==============  ===========================================
Offset   Name                  Type  Reset           Fields
=======  ====================  ====  ==============  ===========================================
0x000    ``ID``                RO    0x4C41_4701     block identifier and version
0x004    ``CONTROL``           RW    0x0000_0000     bit 0 SNAPSHOT (write 1: copy all counters;
                                                     reads 0)
0x008    ``STATUS``            RO    --              bits 3:0 carrier k active at the receiver;
                                                     bit 4 acquiring; bit 5 restart hold;
                                                     bit 6 TX table being cleared after a core
                                                     reset (specification, section 5.3), not
                                                     set by the refresh sweep
0x00C    ``MIN_CODE``          RW    0x0000_0010     bits 7:0 least effective code that takes
                                                     segments; 0 reads and acts as 1
0x010    ``TIMEOUT``           RW    0x0000_0474     bits 15:0 timeout in core cycles (1,140 is
                                                     9.5 us); values below the floor F of
                                                     ``MIN_CODE`` act as F (936 at the
                                                     default ``MIN_CODE``, 842 to 5,372);
                                                     at most 65,531
0x014    ``REFRESH_PERIOD``    RW    0x0000_2EE0     bits 23:0 core cycles between two refresh
                                                     sweep steps (12,000 is 100 us); 0 stops the
                                                     sweep
0x020    ``WEIGHT0`` to 3      RW    0x0000_00FF     bits 7:0 weight of carrier k
         (0x020 + 4k)
0x030    ``OVERRIDE0`` to 3    RW    0x0000_0000     bits 7:0 CODE, bit 8 EN: use CODE in place
         (0x030 + 4k)                                of ``cark_cap``
0x040    ``CODE0`` to 3        RO    --              bits 7:0 effective code C_k of carrier k
         (0x040 + 4k)
0x100    ``TX_FRAMES``         RO    0               frames accepted and stored
0x104    ``TX_INSTALLS``       RO    0               install frames
0x108    ``TX_COMPRESSED``     RO    0               compressed frames
0x10C    ``TX_DROPPED``        RO    0               frames discarded (oversize, or the tail of a
                                                     frame cut by a core reset)
0x110    ``TX_SEGMENTS``       RO    0               segments sent, idle ones excluded
0x114    ``RX_FRAMES``         RO    0               frames sent on m_axis, cut ones included
0x118    ``RX_SKIPPED``        RO    0               missing numbers skipped
0x11C    ``RX_DROPPED``        RO    0               data heads dropped as behind or as old
                                                     after a restart, idle heads not counted
0x120    ``RX_BAD``            RO    0               segments with a bad header, and truncated
                                                     segments
0x124    ``RX_CTX_MISS``       RO    0               compressed frames without a valid context
0x128    ``RX_RESTARTS``       RO    0               far-end restarts seen
=======  ====================  ====  ==============  ===========================================

Counters are 32 bits, count in the core domain, wrap at 2^32 and are cleared
by a core reset. A read returns the value copied at the last SNAPSHOT. A
SNAPSHOT copies every counter in the same core cycle; an event counted in that
cycle is not in the copy and is not lost. A snapshot requested while the core
domain is in reset copies zeros.

Settings are read by the core domain directly. A write to ``WEIGHTk``,
``OVERRIDEk`` or ``MIN_CODE`` during traffic applies to segment cuts and
pacing, and a segment already cut keeps its length. A carrier's last word at
the old value leaves at most four clk_car cycles after the write is
accepted, and at most five clk_car cycles after a change of ``cark_cap``. A
write to ``TIMEOUT`` takes effect for each carrier's activity count at that
carrier's next word, and for the timers at their next comparison. The order of
a setting write against a segment cut in the same cycle is free.

The slave registers its ready signals, so a transaction takes at least three
clk_cfg cycles. Address bits 1:0 are ignored. A write to a read-only register
is answered OKAY and changes nothing. SNAPSHOT is written with ``wstrb[0]``.
``MIN_CODE`` is clamped when written, so a written 0 reads back as 1.
``TIMEOUT`` reads back as written, and its use is the larger of ``TIMEOUT``
and the floor F(``MIN_CODE``) of the specification (section 4.5), which
the restart hold's renewal needs. A write of ``MIN_CODE`` therefore also
changes the timeout in use, with the same timing as a write of ``TIMEOUT``.
The resequencer takes a new timeout in use, from a write of ``TIMEOUT`` or
``MIN_CODE`` or from a cfg reset's defaults, only while no restart hold is
under way (``STATUS`` bit 5 clear). During a hold its timers, activity
counts and hold keep the value in use when the hold began, and the new
value applies within two core cycles after the hold. A write just before a
hold still reaches it, so the settings should be written while no restart
is expected. The scheduler's
restart window takes it at once. Up to release 1.2 the use was clamped
only at 64 core cycles.

The restart hold is renewed while a segment with RESTART arrives, waits in
the buffer or waits for its release (specification, section 4.5), so it
does not depend on the far end's ``MIN_CODE``. Other uses of the timeout,
such as the carriers' activity, were not run with unequal settings, so
both ends of a link should hold the same ``MIN_CODE`` and ``TIMEOUT``.
``STATUS`` bit 5 stays set while a segment with RESTART arrives or is
queued, for as long as ``m_axis_tready`` holds back the release of such a
segment, and 2 x the timeout in use after that. The outcome at the ports in
each case is as follows.

- One far-end restart is counted once in ``RX_RESTARTS``, also with the far
  end at ``MIN_CODE`` 2, a code fall on its last flagged segment, a flagged
  segment abandoned at code 0, or ``m_axis_tready`` held low during the
  hold.
- A second far-end restart, also inside an ``m_axis`` stall and with
  segments dropped for want of buffer space, is counted once more when its
  window reaches a carrier that carried the first window.
  The RX context table is then invalidated, so a compressed frame whose
  install was lost is counted in ``RX_CTX_MISS`` and never delivered with
  another flow's header.
- A restart seen late, behind an old segment that waits for a lost number,
  loses no segment of the new numbering.
- A cfg reset during a hold does not end the hold early, and a carrier that
  returns inside the far end's window starts no second restart.
- No number is skipped while the segment with that number is the next one
  of a carrier whose head is being dropped.

3. Shared resources
===================

Where requests meet on one resource, the outcome is as follows.

==============================  ================================================================
Resource and requests           Outcome
==============================  ================================================================
TX table: lookup, install,      Lookups and installs are served in frame order. An install
refresh sweep                   writes before the next frame's lookup reads, so a frame always
                                sees the install of the frame before it. The sweep writes only
                                when no lookup is in flight. If it clears an entry between a
                                lookup and that frame's transmission, the frame is still sent
                                compressed and the next frame of the flow installs again.
Frame store: write, four        The write port serves the compressor alone. The read port
gearbox reads                   serves one gearbox a cycle, round robin. A frame's words are
                                read only after the frame is complete.
Segment cut: several carriers   Round robin from the carrier after the last one served; the
ask in one cycle                served carrier gets the next number.
Reorder buffer: four deframer   The write port serves one deframer a cycle, round robin; each
writes, release read            deframer holds one payload word and one header word, and a
                                carrier brings at most one word in four core cycles. The read
                                port serves the release and head fetches.
RX table: install and lookup    In frame order; a compressed frame sees every install released
                                before it.
Counter: snapshot and           The snapshot takes the value before that cycle's increment.
increment
Register write during traffic   As above under Settings.
Resequencer: several heads      Only one head can equal E. Heads behind E are dropped in the
                                same cycle as a release.
==============================  ================================================================
