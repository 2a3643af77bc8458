.. ============================================================================
.. interface.rst: ports, registers and ordering rules
.. ============================================================================

========================
Bergerac-TSI interface
========================

1 Port partition
================

tsi_port has one parameter, CLIENTS (default 32), which the top leaves at
its default. Every core_clk port is registered inside the partition, and
the top registers it again on its own side. Lane ports are timed against
their lane clock at the pin.

1.1 Clocks, resets and lanes
----------------------------

The clock, reset and lane ports are listed in the table below. L is the
lane number, 0 to 3.

=============  ===  =====  =========  ==========================================
Port           Dir  Width  Clock      Description
=============  ===  =====  =========  ==========================================
core_clk       in   1                 core clock
core_rst_n     in   1                 core reset, active low
rxL_clk        in   1                 recovered clock of rx lane L
rxL_rst_n      in   1                 reset of rx lane L, active low
rxL_data       in   64     rxL_clk    lane word from the SerDes, bit 63 first
rxL_slip       out  1      rxL_clk    bit slip request, one cycle, registered
tx_clk         in   1                 port transmit clock
tx_rst_n       in   1                 tx reset, active low
txL_data       out  64     tx_clk     lane word for logical lane L, registered
=============  ===  =====  =========  ==========================================

1.2 Bank write
--------------

The bank write ports carry the ingress data words to the port's bank. They
are listed in the table below, all on core_clk.

===========  ===  =====  =============================================
Port         Dir  Width  Description
===========  ===  =====  =============================================
bw_valid     out  1      one data word in this cycle
bw_client    out  6      ingress client, 0 to 31
bw_addr      out  9      bank address, region base + offset
bw_wptr      out  10     client's write pointer after this write
bw_data      out  128    data word
bw_down      out  1      level, the ingress is down and all its
                         clients with it
===========  ===  =====  =============================================

1.3 Read request and return
---------------------------

The egress reads a bank through the ports in the table below, all on
core_clk.

===========  ===  =====  =============================================
Port         Dir  Width  Description
===========  ===  =====  =============================================
rq_valid     out  1      read request
rq_data      out  1      1 reads a word, 0 queries the pointer only
rq_bank      out  3      source bank, the number of the ingress port
rq_client    out  6      source client, 0 to 31
rq_addr      out  9      bank address
rr_valid     in   1      return of the request made 4 cycles earlier
rr_error     in   1      the request lost a bank conflict
rr_down      in   1      source client's down flag
rr_wptr      in   10     source client's write pointer
rr_data      in   128    word, zero for a pointer query or an error
===========  ===  =====  =============================================

1.4 Egress timing, configuration and scan
-----------------------------------------

The remaining ports are listed in the table below. eg\_ and cfg\_ ports and
irq are on core_clk.

==============  ===  =====  =================================================
Port            Dir  Width  Description
==============  ===  =====  =================================================
eg_slot         in   1      one egress word slot, common to all ports
eg_frame        in   1      this slot is block 0 of a frame, only with
                            eg_slot
eg_mfas         in   8      MFAS of the frame, valid with eg_frame
eg_page         in   1      page of the MF that starts at this eg_frame,
                            sampled with eg_frame when eg_mfas[3:0] = 0
eg_next_page    in   1      NP bit of this frame, sampled with eg_frame
eg_tx_fill      out  7      fill of tx buffer 0 seen from the core side,
                            0 to 64, and 0 while the buffer is held
eg_tx_run       out  1      AND of the run flags of the four tx buffers,
                            each set once its fill reaches TX_START_FILL
                            and clear while its buffer is held
cfg_req         in   1      one-cycle config access
cfg_we          in   1      1 for a write
cfg_addr        in   12     byte address, bits [1:0] zero
cfg_wdata       in   32     write data
cfg_ack         out  1      acknowledge, one cycle
cfg_rdata       out  32     read data with cfg_ack, zero for writes and
                            unmapped addresses
irq             out  1      level, OR of the enabled port interrupt bits
scan_clk        in   1      scan shift clock
scan_en         in   1      scan enable
test_mode       in   1      test mode
scan_in         in   4      scan chain inputs
scan_out        out  4      scan chain outputs, 0 in RTL
==============  ===  =====  =================================================

2 Top
=====

tsi_top has no parameters. Its ports are listed in the table below. P is
the port number, 0 to 7, and L the lane number, 0 to 3. The partition's
lane ports appear at the top with the pP\_ prefix.

=================  ===  =====  ===========  =======================================
Port               Dir  Width  Clock        Description
=================  ===  =====  ===========  =======================================
core_clk           in   1                   core clock, 1.00 GHz
core_rst_n         in   1                   core reset, active low
ctl_clk            in   1                   core_clk / 2
ctl_rst_n          in   1                   control reset, active low
pP_rxL_clk         in   1                   recovered clock of port P, lane L
pP_rxL_rst_n       in   1                   reset of port P, rx lane L
pP_rxL_data        in   64     pP_rxL_clk   lane word
pP_rxL_slip        out  1      pP_rxL_clk   bit slip request
pP_tx_clk          in   1                   transmit clock of port P
pP_tx_rst_n        in   1                   tx reset of port P
pP_txL_data        out  64     pP_tx_clk    lane word for logical lane L
s_axi_awaddr       in   16     ctl_clk      write address
s_axi_awvalid      in   1      ctl_clk
s_axi_awready      out  1      ctl_clk
s_axi_wdata        in   32     ctl_clk      write data
s_axi_wstrb        in   4      ctl_clk      byte strobes, 4'hF only
s_axi_wvalid       in   1      ctl_clk
s_axi_wready       out  1      ctl_clk
s_axi_bresp        out  2      ctl_clk      write response
s_axi_bvalid       out  1      ctl_clk
s_axi_bready       in   1      ctl_clk
s_axi_araddr       in   16     ctl_clk      read address
s_axi_arvalid      in   1      ctl_clk
s_axi_arready      out  1      ctl_clk
s_axi_rdata        out  32     ctl_clk      read data
s_axi_rresp        out  2      ctl_clk      read response
s_axi_rvalid       out  1      ctl_clk
s_axi_rready       in   1      ctl_clk
irq                out  1      ctl_clk      level, enabled port interrupts
scan_clk           in   1                   scan shift clock
scan_en            in   1                   scan enable
test_mode          in   1                   test mode
scan_in            in   4                   scan chain inputs
scan_out           out  4                   scan chain outputs
=================  ===  =====  ===========  =======================================

The AXI4-Lite responses are OKAY (2'b00), SLVERR (2'b10) and DECERR (2'b11).
The AXI address map is given in the next table.

=================  ===========================================  ================
Address            Target                                       Response
=================  ===========================================  ================
0x0000 + P x 4096  registers of port P (cfg_addr = addr[11:0])  OKAY
0x8000 to 0x80FF   top registers                                OKAY
any other          none, nothing changes                        DECERR
=================  ===========================================  ================

Address bits [1:0] are ignored. Offsets that no register occupies read as
zero with OKAY, and writes to them change nothing. Register bits outside the
fields of sections 4 and 5 read as zero and ignore writes. An address outside
the map is answered DECERR whatever the write strobes, and a read answered
SLVERR or DECERR returns zero data. While the core side is in reset every
access is answered SLVERR, whatever its address (section 7).

The test ports have two modes. In the functional mode test_mode and
scan_en are 0 and scan_clk is held low. In the shift mode test_mode and
scan_en are 1, every clock mux of the top and of the partitions passes
scan_clk, and core_clk, ctl_clk and the lane and tx clocks are held low.
Chain k runs from scan_in[k] through chain k of u_port0, u_port1, u_port2,
u_port3, u_port7, u_port6, u_port5 and u_port4, in that order, and then
through the top's own flops to scan_out[k]. While scan_en is 1 every scan
flop loads its scan input on each rising edge of scan_clk.

3 Latencies at the pins
=======================

The latencies in the table below are exact and equal for every port and
bank. They are counted in core_clk cycles at the partition pins.

=====================================  =======================================
Event in cycle t                       Consequence
=====================================  =======================================
rq_valid                               rr_valid in cycle t + 4
bw_valid                               word and pointer written at the end of
                                       cycle t + 1
cfg_req                                cfg_ack in cycle t + 3
core_rst_n falls                       bw_valid, rq_valid and cfg_ack are 0
                                       from cycle t + 1 while the reset lasts
core_rst_n rises                       cfg_req in cycles t and t + 1 is
                                       ignored, and cfg_req from cycle t + 2
                                       on is answered
=====================================  =======================================

core_rst_n is asynchronous. For a change of it, cycle t is the cycle that
ends with the first rising edge of core_clk at which the partition's
registers take the change, and for a change near a clock edge that can be
either of two cycles.

The return of a request made in cycle t reflects every bank write
presented up to cycle t - 1 and none from cycle t on. The pointer read
thus sees the writes before t, and a word read returns the word of any
write before t. The AXI response time depends on the bridge handshake and
is not part of this interface.

4 Port registers
================

The port registers are 32 bits wide and are reached through the config bus
at the offsets in the table below. s is a sub-slot, c a client and page the
calendar page, and s and c run from 0 to 31. The offsets of entries 32 to
63 are kept free, and such entries read 0 and ignore writes.

=============================  ============  ========  ===================================
Offset                         Name          Access    Fields and reset value
=============================  ============  ========  ===================================
0x000                          ID            RO        32'h7451_0001
0x004                          CTRL          RW        [0] ingress_enable, [1]
                                                       egress_enable, both 1 after reset
0x008                          STATUS        RO        [3:0] lane in frame, bit L for
                                                       rx lane L (pins rxL_clk and
                                                       rxL_data), [4] deskew locked,
                                                       [5] MF aligned, [6] ingress
                                                       page, [7] eg_tx_run
0x00C                          IRQ_STATUS    W1C       [0] loss of frame, [1] Cm CRC
                                                       error, [2] region fill out of
                                                       range, [3] tx buffer error, a
                                                       word dropped because a tx
                                                       buffer was full
0x010                          IRQ_ENABLE    RW        same bits, 0 after reset
0x014                          CNT_CM_CRC    RC        Cm CRC errors
0x018                          CNT_CND_CRC   RC        ΣCnD CRC errors
0x01C                          CNT_LOF       RC        losses of frame
0x020                          CNT_REPLACE   RC        replacement words sent
0x024                          CNT_CONFLICT  RC        returns with rr_error
0x028                          CNT_OVERFLOW  RC        egress fills outside 0 to size - M
0x400 + page x 0x100 + s x 4   ICAL          RW        [6] valid, [5:0] client
0x600 + page x 0x100 + s x 4   ECAL          RW        [15] valid, [14:12] source bank,
                                                       [11:6] source client, [5:0]
                                                       egress client
0x800 + c x 4                  IREGION       RW        [8:0] base, [24:16] size of
                                                       ingress client c
0x900 + c x 4                  ICLIENT       RW        [6:0] n, sub-slots of ingress
                                                       client c
0xA00 + c x 4                  EREGION       RW        [8:0] base, [24:16] size of the
                                                       source region of egress client c
0xB00 + c x 4                  ECLIENT       RW        [6:0] n, [29:16] Cnom of egress
                                                       client c
0xC00 + c x 4                  ICM           RO        [13:0] Cm received for ingress
                                                       client c, [14] valid
=============================  ============  ========  ===================================

An underrun of a tx buffer and the words dropped during a tx reset do not
set IRQ_STATUS[3].

RC counters hold 16 bits in [15:0], saturate and clear when read. The port
irq is asserted while any bit is set in both IRQ_STATUS and IRQ_ENABLE.
Every calendar, region and client field is 0 after reset, so every
calendar entry starts invalid, and the fields must be written before a page
that uses them is put in use. Writing 0 to ingress_enable marks the port's
clients down and drops the deskew lock. This is not a loss of frame, so
CNT_LOF and IRQ_STATUS[0] do not count it. After ingress_enable returns to 1
the deskew locks again, and the ingress aligns and demapping restarts at the
first MF start after the lock (specification, section 5.2). Writing 0 to
egress_enable stops its read requests and zeroes its payload words. The
sigma-delta of each egress client still steps at its positions while the
egress is disabled, so the data positions keep to the Cm announced in the JC
records. Every egress client stops, and after egress_enable returns to 1 it
starts again as the specification describes in section 3.4, with
replacement words at its data positions until the fill of its region
reaches the set point.

The client fields of ICAL and ECAL are 6 bits wide, and values of 32 and
above are handled as follows. An ICAL entry that names such a client is
taken as invalid. An ECAL entry whose egress client is 32 or above issues
no request, and its words are sent as zero. The source client of an ECAL
entry is not checked, and the bank's pointer table of 32 entries is indexed
by its low five bits, so an entry must not name a source client of 32 or
above.

5 Top registers
===============

The top registers sit at 0x8000 plus the offsets in the table below and are
clocked by ctl_clk.

======  ===========  ======  ===================================================
Offset  Name         Access  Fields and reset value
======  ===========  ======  ===================================================
0x00    ID           RO      32'h7451_7000
0x04    PACE_NUM     RW      [15:0], 10,919 after reset
0x08    PACE_DEN     RW      [15:0], 12,500 after reset
0x0C    TRIM         RW      [2:0] selected port (0), [8] trim enable (1),
                             [22:16] target fill (32)
0x10    PAGE         RW      write [0] page and [31] arm, read [0] page in use,
                             [1] page sent in NP, [31] armed, all 0 after reset
0x14    CONFLICTS    RC      [31:0] bank conflicts
0x18    IRQ_STATUS   RO      [7:0] irq of each port
0x1C    IRQ_ENABLE   RW      [7:0], 0 after reset
0x20    TRIM_STATUS  RO      [2:0] port in use for the trim, [8] trim held,
                             [16:12] trim, two's complement, -8 to +8
======  ===========  ======  ===================================================

The top irq is asserted while any bit of IRQ_STATUS and IRQ_ENABLE is set
in both. A PAGE write with [31] = 0 changes nothing. PAGE[31] reads 1 from
the arming write until the MF start at which the page is announced, and
the page is put in use at the MF start after that. PAGE[1] shows the
announced page, and equals PAGE[0] while no switch is pending. An MF lasts
16,320 slots, which is 18,683 core cycles at the reset pace, so a page is
announced at most one MF after the arming write and put in use one MF
later. CONFLICTS counts 32 bits, wraps, and restarts from zero after a core
or a control reset.

With the trim disabled, the trim is zero. The egress timing issues at most
one slot per core cycle, so PACE_NUM plus the largest trim must not exceed
PACE_DEN, which means PACE_NUM + 8 <= PACE_DEN with the trim enabled.

6 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

.. list-table:: Outcome of requests that meet
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two or more egress requests to one bank in one cycle
     - The lowest-numbered port is served. Every other requester gets
       rr_valid and rr_error with rr_data, rr_wptr and rr_down zero, and
       each loser is counted in CONFLICTS and in its port's CNT_CONFLICT.
   * - Pointer read in the cycle of a write to the same client (rq\_ and
       bw\_ in one cycle at the pins)
     - The return carries the write pointer from before the write.
   * - Word read of the address that a bank write stores in the same
       cycle at the pins
     - The word returned is undefined. The mapper never issues such a read,
       because it reads only below a write pointer that it has received.
   * - Context read while an update of the same client is in flight
       (recurrence at 1 to 4 cycles)
     - The update uses the newest state, forwarded from the earlier result
       at a distance of 1 to 3 cycles and read from the context macro after
       its write at 4. The result is exactly that of updating the accesses
       one after another.
   * - Bank writes of two ports
     - No conflict, because each port writes its own bank.
   * - Config write to a calendar, region or client entry during traffic
     - The write takes effect at once. Every lookup after cfg_ack uses the
       new value, and a lookup between cfg_req and cfg_ack may use either.
       Software changes only entries that no active page refers to.
   * - Config write to CTRL (ingress_enable, egress_enable) during traffic
     - The write takes effect as a calendar write does. Every lookup after
       cfg_ack uses the new value, and a lookup between cfg_req and cfg_ack
       may use either. Clearing ingress_enable also drops the words still
       in the ingress pipeline (Bergerac-TSI specification, section 5.2).
   * - Config write to PACE_NUM, PACE_DEN or TRIM during traffic
     - The new value is in use by the time the write response is given,
       and the pace accumulator and the trim keep their values.
   * - Read of an RC counter in the cycle of one of its events
     - Every event is reported by exactly one read. An event in the cycle
       of the read is reported by that read or by the next, and the order
       is free.
   * - Write of 1 to an IRQ_STATUS bit in the cycle of its event
     - The bit stays set.
   * - Read of ICM in the cycle of a record update
     - The read returns the old or the new value, and the order is free.
   * - PAGE arm in the cycle of an egress MF start
     - An arm that reaches the egress timing in the cycle of an MF start is
       announced at the next MF start. Seen from AXI, an arm written near
       an MF start may be announced at either, and PAGE[1] shows which.
   * - PAGE arm while PAGE[31] reads 1
     - The later arm replaces the earlier one, and its page is announced.
   * - AXI write (AW and W valid) and read (AR valid) both pending
     - The write is served first, then the read.
   * - AXI read pending with only one of AW and W received
     - The read is served. AW, W and AR are each accepted when offered,
       and a write is served once both its AW and its W have been
       accepted.
   * - AXI write with s_axi_wstrb other than 4'hF
     - SLVERR within the address map and DECERR outside it, and nothing
       changes.

7 Accesses during resets
========================

No interface accepts a transfer while the logic behind it is in reset. The
behaviour at each interface is given in the table below.

.. list-table:: Accesses during and after resets
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour
   * - ctl_rst_n
     - While the slave is in reset, s_axi_awready, s_axi_wready,
       s_axi_arready, s_axi_bvalid and s_axi_rvalid are 0 and no transfer is
       accepted. An access in progress when the reset is asserted gets no
       response. An access presented in the first cycle after release waits
       with its ready low until the slave leaves reset, and is then served
       normally.
   * - core_rst_n
     - Every AXI access is answered SLVERR and changes nothing, top
       registers included. An access in progress when the reset is asserted
       is answered OKAY or SLVERR, and the order is free. After release an
       access answers either SLVERR with no effect or OKAY with its full
       effect, and every access accepted 8 ctl_clk cycles or more after the
       release is served normally. The rx lane inputs are dropped and
       txL_data is zero. PACE_NUM, PACE_DEN, TRIM and IRQ_ENABLE keep their
       values, because only ctl_rst_n resets them. A page switch that was
       armed or announced is dropped, so PAGE reads 0 after the release.
       The egress timing starts again at block 0 of MFAS 0 with page 0 in
       use, and the first slot after the release is an MF start.
   * - rxL_rst_n
     - rxL_data is ignored and rxL_slip is 0. The port's clients are marked
       down until the ingress is MF aligned again. AXI is not affected.
   * - tx_rst_n
     - txL_data of the port is zero and its egress words are dropped.
       eg_tx_fill and eg_tx_run are 0. AXI is not affected.
