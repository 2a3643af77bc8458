.. ============================================================================
.. specification.rst: design specification of the ODUflex switch
.. ============================================================================

===========================
Bergerac-TSI specification
===========================

1 Design
========

Bergerac-TSI is the fine-grain ODUflex switch of an 800G OTN line card. It
connects eight OTU4 ports, each carried without FEC on four 27.95 Gb/s lanes
in each direction, and runs on a 1.00 GHz core clock in ASAP7. Each port
terminates its lanes, descrambles the frame, demaps up to 32 GMP clients and
writes their words into its own bank. Any egress port reads any bank through
a 128-bit 8x8 crossbar, maps its own clients with GMP and sends the frame on
its four lanes. The ODUflex payload, which carries GFP-F, is opaque to the
switch.

The design has two levels. The port partition is hardened once and placed
eight times in the top, as shown in the table below.

============  ==========  ========================  ======================
Level         Module      Instances                 Macros
============  ==========  ========================  ======================
partition     tsi_port    u_port0 to u_port7        10 fakeregfile_64x64
top           tsi_top     none                      48 fakeregfile_128x64
============  ==========  ========================  ======================

Port P writes bank P. The design holds 128 macros in all (8 x 10 + 48).

The sizing parameter and the main widths are listed in the next table.

===============  ==========  ===============================================
Name             Value       Note
===============  ==========  ===============================================
CLIENTS          32          sub-slots per multiframe (S) and clients per
                             port, set by the size rule of section 13
client id        6 bits      0 to 31 in use, 32 to 63 unused
word             128 bits    one 16-byte block
lane word        64 bits     one lane clock
BANK_WORDS       384         bank address of 9 bits
pointer          10 bits     {lap, offset[8:0]}
RR_LATENCY       4 cycles    read request to read return at the pins
CFG_LATENCY      3 cycles    config request to acknowledge at the pins
TX_START_FILL    32 words    tx buffer fill at which reading starts
===============  ==========  ===============================================

Every port moves at most one word per core cycle in each direction. Four
lanes of 64 bits at 436.76 MHz carry 873.52 million words a second, so a
port is busy in 87.35% of core cycles (873.52 words per 1000 cycles).

2 Frame format
==============

2.1 Frame and multiframe
------------------------

The frame is the project's own, modeled on OTU4 with OPU4 GMP, and is the
same at ingress and egress. A frame holds 4 rows of 255 words. Block index
b = 255 row + word runs from 0 to 1019. Word 0 of each row is an overhead
(OH) word. Words 1 to 238 are payload and words 239 to 254 are the FEC area,
which is zero before scrambling. A frame carries 952 payload words.

A multiframe (MF) is 16 frames and is also the GMP period. MFAS is an 8-bit
frame counter, the frame in the MF is MFAS[3:0], and an MF starts at
MFAS[3:0] = 0. The payload words of an MF are numbered k = 0 to 15,231, and
word k lies in sub-slot k mod CLIENTS. The sub-slot counter is cleared at
each MF start and steps once per payload word. Every sub-slot occurs
15,232 / CLIENTS = 476 times per MF.

2.2 Overhead word
-----------------

The OH word has the layout in the table below. Bit 127 is sent first.

==========  ===================================  =====================
Bits        Field                                Rows
==========  ===================================  =====================
[127:96]    FAS, 32'hF6F6_2828                   all
[95:88]     MFAS                                 all
[87:86]     row number (0 to 3)                  all
[85]        CP, calendar page in use in this MF  row 0, else 0
[84]        NP, page announced for the next MF   row 0, else 0
[83:70]     JC Cm                                all
[69:62]     CRC-8 of Cm                          all
[61:54]     JC ΣCnD                              all
[53:49]     CRC-5 of ΣCnD                        all
[48:0]      zero                                 all
==========  ===================================  =====================

2.3 Scrambling
--------------

Every word of the frame except the four OH words is XORed with a keystream.
The keystream comes from a 16-bit Fibonacci LFSR with the polynomial
x^16 + x^12 + x^3 + x + 1. Its state s is set to 16'hFFFF at block 0 of
every frame. Each keystream bit is s[15], after which the state becomes
{s[14:0], s[15] ^ s[11] ^ s[2] ^ s[0]}. A block uses 128 bits, the first of
them on bit 127. The keystream also runs over the OH blocks, whose 128 bits
are generated and discarded. Stuff, replacement and FEC words are zero
before scrambling and therefore not zero on the line.

2.4 Lanes and lane markers
--------------------------

Block b of the frame with MFAS m is sent on logical lane (b + m) mod 4 as
two lane words, block[127:64] first. Bit 63 of a lane word is first on the
wire. Each lane thus carries 255 blocks of every frame, exactly one of them
an OH block. The OH block of row r lies on lane (m - r) mod 4 at lane block
0, 63, 127 or 191 for rows 0 to 3. The pair (MFAS, row) in that block is the
lane marker, and the logical lane is (MFAS - row) mod 4. From one OH block
to the next on the same lane there are 318, 319, 319 and 64 lane blocks
after rows 0, 1, 2 and 3.

A port sends logical lane L on txL_data. The rx lanes can arrive permuted
and skewed, and the deskew restores the order.

3 GMP mapping
=============

3.1 Sigma-delta rule
--------------------

A client owns n sub-slots, spread evenly over the calendar by software. Its
server size is P = n x 15,232 / CLIENTS = n x 476 words per period, of
which Cm carry data. The context stores D = P - Cm beside Cm. The
client's words of an MF are taken in order with acc = 0 at the first word:

* if acc >= D, the word is data and acc becomes acc - D
* otherwise the word is stuff and acc becomes acc + Cm

Exactly Cm words of the MF are data, and Cm = 0 gives an MF of stuff. Both
results stay below P, which is at most 15,232, so every operand fits in 14
bits. Because the data test is a compare with D, the add no longer sits in
series with the compare.

3.2 Justification control records
---------------------------------

Record j = 4 frame_in_MF + row (0 to 63) belongs to client j and carries the
Cm that client j uses in the next MF, with the CRC-8 of Cm and a ΣCnD with
its CRC-5. Records 32 to 63, which fill frames 8 to 15 of the MF, are all
zero, CRCs included, and the ingress ignores them. The switch keeps no
sub-word phase, so the egress sends in ΣCnD the fill of the client's source
region at the record slot, saturated at 255, and the ingress only checks
its CRC-5.

Both CRCs start from zero, have no final XOR and run over their field from
the most significant bit. For each input bit d, fb = crc[msb] ^ d and crc
becomes (crc << 1) ^ (fb ? poly : 0), kept to its width.

=======  ==========  ===================  ==========================
CRC      Polynomial  Covers               On failure at the ingress
=======  ==========  ===================  ==========================
CRC-8    0x07        14 bits of Cm        record ignored, counted
CRC-5    0x05        8 bits of ΣCnD       counted only
=======  ==========  ===================  ==========================

When the CRC-8 of a record fails, the client keeps its present Cm in the
next MF. A client whose Cm has not been received since MF alignment
(ICM valid = 0), or whose Cm exceeds P, carries only stuff.

3.3 Egress Cm
-------------

The mapper sets each egress client's Cm from the fill of its source region.
At the client's JC record slot it computes the fill from the last write
pointer returned by the bank and its own read pointer, with the lap bit
taken into account, and the Cm of the next MF::

    fill    = last_wp - rp
    set     = (size - M) >> 1
    Cm_next = clamp(Cnom + ((fill - set - (Cm - Cnom)) >>> 1), 0, P - 1)

The set point lies in the middle of the fills from 0 to size - M, which
take no lap (M is the lap margin of section 3.4). Cm is the client's Cm in
the MF of the record. It still moves words until Cm_next applies at the
next MF start, so its offset from Cnom is taken off the fill error. The
loop thus settles without overshoot after a start or a recentring, and a
far end half a word above Cnom holds the fill at the record about two words
above the set point.

last_wp was returned for an earlier request of the client, so this fill
can be short of the bank's by the words written since, at most M. Cm_next
is sent in the record and used in the next MF. A client with n = 0 sends
Cm = 0. The cap at P - 1 lets a client cross from a +20 ppm ingress to an
egress pace one trim unit (92 ppm, section 6.4) slow. Such a client must
carry at most P - 3 words per nominal period, because the 112 ppm between
the two is 1.71 words of the largest period (P = 15,232).

3.4 Replacement words
---------------------

At a data position the mapper reads the next word of the source region. When
the source client is down or its region is empty, it sends a replacement
word (128'h0) in the data position and its read pointer stays where it is.
Every occurrence of a valid calendar entry issues a request, with
rq_data = 0 at stuff positions, so that last_wp stays current. A return
with rr_error set leaves last_wp and the down flag unchanged.

The last_wp that an access sees was returned for a request of the client
at least 9 cycles earlier, and the writer may have written more words
since, most of all after the row gaps of overhead and FEC, in which the
client makes no request. The mapper therefore takes a fill above size - M
as a lap, with the lap margin M = (P >> 9) + 2. The table below gives M and
the largest age of last_wp at a read, in words written since the bank
returned it, that the region-size run of section 6.2 finds with spread
allocations.

=====  =====  ===========  ===========================
n      P      M, words     Largest age of last_wp
=====  =====  ===========  ===========================
1      476    2            2
2      952    3            3
4      1904   5            4
8      3808   9            7
16     7616   16           14
32     15232  31           27
=====  =====  ===========  ===========================

The fill of a running client is checked at every access: its data and
stuff positions and its JC record slot. When it lies outside 0 to size - M,
because the writer has lapped the reader or comes within M words of it, or
because the reader has passed the writer, the read pointer moves to the set
point behind last_wp and an overflow event is counted (CNT_OVERFLOW,
IRQ_STATUS bit 2) at any of them, and only a data position gets a
replacement word. At the record slot the recentring comes first, so the
record computes Cm_next from a fill at the set point and carries that fill
as ΣCnD. A word that the writer has overwritten is thus never sent as data.

A client starts after a reset, after egress_enable returns to 1, and after
an MF in which it had no position, which its JC record slot detects. It is
held from its first position until the position at which it starts, and
that position is held as well. Each held position issues a request with
rq_data = 0 so that last_wp becomes current, and a held data position gets
a replacement word. The client starts at a position after its first 12,
with the source up, at which its previous access found the fill at or above
the set point. If the fill has just risen to the set point, at the previous
access and not at the one before it, the read pointer stays where it is, so
that after a reset, where the fill rises past the set point once the client
has been held for 12 positions, the first word written is the first word
sent.
A fill that stood at or above the set point longer, or one outside 0 to
size - M, makes the start move the read pointer to the set point behind
last_wp, which passes over the words written before it. A source that
writes while the client is held, as when its far end switches to a new
page before the egress does (integration notes, section 9.1), laps the held
read pointer, so the fill found at the start can lie anywhere from 0 to
size. The client reads from the position after its start. Until then its
JC record carries Cnom and a ΣCnD of the set point.

A client thus starts at the set point of its Cm loop, with Cnom in use, and
the loop does not overshoot. Its words are carried without loss from its
first word in a region of R(n) (section 6.2): once it runs, no lap is taken
and no data position gets a replacement word.

4 Calendars and page switch
===========================

Each port has an ingress and an egress calendar of two pages with one entry
per sub-slot, 32 entries a page. An ingress entry names the client whose
word occupies the sub-slot. An egress entry names the egress client, its
source bank and its source client, so a change of source moves with the
page.

Client IDs 0 to 31 are in use. An ingress entry that names a client of 32
or above is taken as invalid. An egress entry whose egress client is 32 or
above issues no request, and its words are sent as zero. The source client
is not checked, so an entry must not name a source client of 32 or above
(section 6.2).

The egress pages switch on the common egress timing of the top. Software
writes PAGE with arm set. At the next egress MF start the armed page is
announced, and NP carries it in all 16 frames of that MF. At the MF start
after that the announced page is put in use, and CP carries it. When no
switch is armed, NP equals the page in use.

The ingress counts the NP copies of each received MF. Nine or more ones
select page 1 and seven or fewer select page 0, while eight keep the
present page. The result is used from the next received MF start, so both
ends of a link switch at the same MF boundary, and a single line bit error
in an NP bit changes nothing. CP is not used by the ingress.

5 Port partition
================

5.1 Units
---------

The partition contains the units in the table below.

=====================  ================  ====================================
Unit                   Clock             Function
=====================  ================  ====================================
lane_align (x4)        rxL_clk           input register, FAS search, slip,
                                         frame states, marker capture
lane_rx_buffer (x4)    rxL_clk, core     64-word macro, Gray pointers
deskew                 core_clk          lane order and skew, 128-bit blocks
descrambler            core_clk          frame-synchronous keystream
ingress_framer         core_clk          row and word counts, MF alignment,
                                         JC records, NP majority
ingress_calendar       core_clk          2 pages x CLIENTS {valid, client}
demapper               core_clk          context RMW with the sigma-delta
bank_writer            core_clk          region address, write pointer
egress_calendar        core_clk          2 pages x CLIENTS {valid, egress
                                         client, source bank, source client}
mapper                 core_clk          context RMW, Cm from fill, requests
egress_framer          core_clk          OH, JC records, stuff and FEC
scrambler              core_clk          frame-synchronous keystream
lane_distributor       core_clk          blocks to four tx buffers
lane_tx_buffer (x4)    core, tx_clk      64-word macro, Gray pointers
port_regs              core_clk          config slave, status, counters
=====================  ================  ====================================

5.2 Ingress
-----------

The lane aligner searches for the FAS at all 64 bit offsets of the 128-bit
window of two consecutive lane words. Offset k means that the FAS starts k
bits after the first bit of a lane word. In hunt, a hit at k > 0 issues k
slip pulses on rxL_slip, one every 2 lane cycles, waits 8 cycles and
searches again. A slip pulse asks the SerDes to move its word boundary one
bit later, which it does within 4 lane clocks. A hit at offset 0 (FAS in
[63:32]) enters pre-sync, and the next OH block is then expected after the
lane block distance of section 2.4. A good FAS is one found there with the
expected row number. Two consecutive good FAS make the lane in frame, and
four consecutive misses return it to hunt. A miss in pre-sync also returns
to hunt. A lane in frame writes every lane word into its rx buffer, starting
with the first half of an OH block.

The rx buffer holds 64 lane words, which is 146 ns of one lane. A skew of
100 ns takes 44 of them and leaves 20 for pointer synchronization and read
pacing. The deskew starts reading once every lane has delivered its first
OH block. It checks that the four markers name four different logical
lanes, drops the words before the first frame whose blocks are present on
all lanes, and then reads the lanes in frame order, one block per cycle at
most. It loses lock and raises a loss of frame event when a lane leaves
frame, when the OH blocks of one lane miss the FAS four times in a row, or
when the lane due next delivers no block for 31 cycles. While the ingress
is disabled (ingress_enable at 0) the deskew is held out of lock, and this
raises no event.

The descrambler and framer count rows and words from block 0 and take the
frame in the MF from MFAS. The ingress becomes MF aligned, and demapping
starts, at the first MF start after the deskew locks. The NP vote of a
partly received MF is not used, so the first aligned MF keeps the page
held before (page 0 after a core reset). While the ingress is not MF
aligned, is disabled or is in reset, bw_down is asserted and the bank marks
all the port's clients down.

Each payload word is looked up in the ingress page in use by its sub-slot.
A word whose entry is valid goes to the demapper, and a data word is
written to the bank at base + offset of the client's region, after which
the write pointer advances. The offset counts 0 to size - 1, and the lap
bit toggles at each wrap. A client's write pointer starts at 0 after a
core reset and otherwise continues from its last value, also across a loss
of alignment, a lane reset and an ingress disable. The words that are
still in the demapper when the ingress stops are dropped and do not
advance it.

5.3 Sigma-delta loop
--------------------

The demapper and the mapper update a client in one cycle, because a client
may own consecutive sub-slots. The context macro output is registered before
the loop stage, which holds the compare with D and both results, acc - D
and acc + Cm, with the compare selecting one.

The result of an update is written into the macro at the end of the cycle
after the loop stage. A client that recurs at a distance of 1, 2 or 3
cycles, with or without idle cycles between, therefore reads a context that
is either not yet written or written on the edge of its own read, which the
macro leaves undefined. These distances are served by forwarding from the
results of the last three cycles, each tagged with its client and a valid
bit, and the newest matching result wins. At a distance of 4 cycles the
read comes after the write, and the macro returns the newest state. Every
forwarding select is decoded one stage early from the client IDs.

The two units place the select differently. In the demapper the results two
and three cycles old are merged into the staged context one stage early.
The loop stage then builds the step both on the staged context and on the
result of the previous cycle, and the select between them comes last, which
keeps its fanout out of the loop. In the mapper a one-hot select picks one
of four sources ahead of the compare (the results one, two and three cycles
old and the staged context).

The first access of a client in an MF takes acc = 0 and loads Cm and
D = P - Cm from Cm_next. The demapper marks the clients already loaded in
the MF with a per-client seen flag, which is cleared at each MF start. It
has no epoch bit, because an MF parity would miss the reload of a client
that left the calendar for an even number of MFs. Its context bit 42 tells
instead whether the client is active (Cm received and at most P). The mapper
keeps the MF parity of its last update as an epoch in context bit 42, and an
access whose parity differs from the epoch is the first of its MF. The
mapper also reads every client's context at its JC record slot, which
refreshes the epoch in every MF, so a client left out of the calendar for
whole MFs never meets a stale epoch. A context whose valid flop is clear
reads as zero and is taken as a first access. The valid flops are cleared
by reset.

5.4 Context words
-----------------

Each context macro holds one 64-bit word per client, laid out as in the
table below. Unused bits are written as zero.

========  ======================  =============================================
Bits      Demapper                Mapper
========  ======================  =============================================
[13:0]    acc                     acc
[27:14]   D                       D
[41:28]   Cm                      Cm
[42]      active                  epoch
[52:43]   wp {lap, offset}        rp {lap, offset}
[53]      unused                  running
[57:54]   unused                  held positions before a start
[58]      unused                  fill outside 0 to size - M at the last access
[59]      unused                  position since the last JC record
[60]      unused                  fill at or above the set point at the last
                                  access
[61]      unused                  fill at or above the set point at the last
                                  access and below it at the one before
[63:62]   unused                  unused
========  ======================  =============================================

Beside the macros, per-client flops hold Cm_next and its valid bit at both
ends, and last_wp with the down flag of the last return at the egress.

5.5 Egress
----------

The egress runs on the common egress timing of the top, so all eight ports
step through the same sub-slot in the same cycle. Each eg_slot is one word
slot, and eg_frame marks block 0 of a frame. The egress calendar is read by
sub-slot, the mapper updates the client's context, and a read request is
issued a fixed lead ahead of the word slot. The return arrives exactly
RR_LATENCY cycles after the request at the pins. The framer inserts the OH
words with FAS, MFAS, row, CP, NP and record j, fills stuff and FEC words
with zero, and the scrambler and lane distributor write each block as two
64-bit words into tx buffer (b + m) mod 4. A payload word whose entry is
not valid is sent as zero. With egress_enable at 0 the mapper issues no
requests and every payload word is sent as zero, while OH words go on. The
sigma-delta of each client still steps at its positions, and each client
starts again after the re-enable as section 3.4 describes.

6 Top
=====

6.1 Units
---------

The top contains the units in the table below.

==================  ==============  =========================================
Unit                Clock           Function
==================  ==============  =========================================
axi_lite_slave      ctl_clk         AXI4-Lite slave, 16-bit address
top_regs            ctl_clk         top registers
cfg_bridge          ctl, core       toggle handshake to the config bus
egress_timing       core_clk        slot pace, trim, frame, MF and page
bank (x8)           core_clk        six 128x64 macros, pointer table
request_crossbar    core_clk        bank arbitration of read requests
data_crossbar       core_clk        8 x 8:1 of 141 bits to the columns
==================  ==============  =========================================

6.2 Banks
---------

A bank contains three pairs of fakeregfile_128x64. Pair k holds addresses
128k to 128k + 127, its left macro bits [127:64] and its right macro bits
[63:0]. Both clocks of every bank macro are core_clk. Beside the macros a
pointer table in flops holds {wptr[9:0], down} for each of the 32 clients,
reset to {0, 1}. A bank write stores the word, sets wptr[client] to bw_wptr
and clears down[client]. While bw_down is asserted every down flag of the
bank is set and writes are ignored. The table is indexed by the low five
bits of the client ID, so a request for a source client of 32 or above
returns the entry of that ID less 32.

Each client owns a region of its ingress port's bank, with base and size
set by software. The ingress and egress frame phases are unrelated, so a
region must hold the worst swing between the client's writes and reads,
and above it the lap margin M of section 3.4. The swing comes from the
spread of its sub-slots over the calendar, the row gaps of overhead and FEC
(about n/2 words), Cm dither and the age of last_wp, the offset of the Cm
loop that a line at 20 ppm and an egress pace one trim unit off need, and
the start of a client. The region size R(n) is derived by the region-size
run of the reference model.

The regions of a bank must obey these rules:

* every region lies within addresses 0 to 383 (base + size <= 384)
* the regions of active clients do not overlap
* the size of a client with n sub-slots is at least R(n), and a client
  whose n lies between two rows of the table below takes the larger row
* the sum of R(n) over a port's active clients is at most 384

A bank of one macro pair (128 words) would hold only 11 clients of one
sub-slot each, while a port must carry 32. The bank is therefore three
times the macro depth, 384 words, at a cost of 32 macros more than one pair
per bank.

The region sizes below come from the region-size run of the reference model
at CLIENTS = 32 (python3 model/region_size.py --check). It sweeps 32
relative frame phases, +20 and -20 ppm at the ingress, Cnom = P - 4 with a
far-end rate half a word above and below it and Cnom = P - 3 with a far
end half a word below it, an egress pace one trim unit fast, one unit slow
and alternating every four MF, and spread and consecutive allocations at
both ends. The Cm loop of section 3.3 starts at its set point and takes its
fill from last_wp as the mapper sees it at every access. The run then
starts a client as section 3.4 describes, at 16 of these frame phases, from
an empty region, from half the set point, from one and a half times the
set point (between the set point and size - M, as when the source writes
before the client starts) and from a fill above size - M, at two points of
an MF. R(n) is the smallest region in which the mapper
never sees a fill above size - M at an access or an empty region at a data
position once the client runs, and the writer never reaches an unread
word, with spread allocations at both ends. The last column is the smaller
of 32 / n and 384 / R(n), rounded down.

=====  =====  ==============  ===================  ==========================
n      P      R(n), words     R(n), any placement  Clients that one bank holds
=====  =====  ==============  ===================  ==========================
1      476    11              11                   32
2      952    14              17                   16
4      1904   18              27                   8
8      3808   26              45                   4
16     7616   43              68                   2
32     15232  80              80                   1
=====  =====  ==============  ===================  ==========================

32 clients of one sub-slot need 352 words, which fit in a bank. Among the
mixes of these client sizes that fill the calendar, the same run finds none
that needs more words, with spread or any placement. At CLIENTS = 64 the
same run gives R(1) = 11 words, so 64 clients of one sub-slot would need 704
words and would not fit. The bank depth of 384 words thus holds every
allocation only together with the choice of 32 clients in section 13.

6.3 Crossbar
------------

Each egress request carries its source bank, source client, address and a
data flag. The bank returns the word, that client's write pointer and its
down flag. The round trip is exactly 4 cycles from rq\_ to rr\_ at the
partition pins, equal for every port and bank. Software programs the egress
calendars so that no two ports read one bank in the same sub-slot.

When requests of two or more ports meet at one bank in one cycle, the
lowest-numbered port is served. Every other requester gets a return with
rr_valid and rr_error set and rr_data, rr_wptr and rr_down zero, and each
loser is counted in CONFLICTS and in its port's CNT_CONFLICT. The losing
port has already advanced its read pointer, so that word of the client is
lost.

A request and a bank write for the same client in the same cycle at the
pins return the write pointer from before the write. The return of a
request at the pins in cycle t reflects every bank write presented up to
cycle t - 1 and none from cycle t on. The mapper reads only below a write
pointer that it has received, so it never reads a word in the cycle of its
write. That pointer can be as many as M words behind the bank's, so the
mapper also takes a fill above size - M as a lap (section 3.4), and never
reads a word after the writer has reached its address again.

6.4 Egress pace and trim
------------------------

The egress timing adds PACE_NUM plus the trim to an accumulator in every
core cycle. When the sum reaches PACE_DEN, PACE_DEN is subtracted and
eg_slot is asserted. The reset values 10,919 / 12,500 = 0.87352 give one
slot per line word at 436.76 MHz. A block counter from 0 to 1019 runs over
the slots, eg_frame marks block 0 and MFAS steps once per frame.

The exact OTU4 lane rate (436.7577 MHz) is 5.3 ppm below the nominal one,
which would fill every tx buffer by about 2,300 lane words a second with an
open loop. The trim therefore follows the fill of one selected tx buffer,
taken as the lowest eg_tx_fill of the selected port over each TRIM_INTERVAL
of 4096 cycles. A single sample spreads over about four words, because
words reach a tx buffer in pairs and its read pointer crosses a
synchronizer, whereas the lowest fill of an interval varies by about one
word. At the end of the interval the trim is set to half the difference
between the target (32) and that lowest fill, rounded down and clamped to
the range -8 to +8. The table below gives the trim at the reset target.

==================  ==========
Lowest fill         Trim
==================  ==========
16 or less          +8
29, 30              +1
31, 32              0
33, 34              -1
47 or more          -8
==================  ==========

One unit moves the slot rate by 1/12,500 of the core rate, which is 92 ppm
of the line rate, and moves the fill of a tx buffer by 0.16 words per
interval. The trim is proportional to the fill error, so the fill
approaches its set point without overshoot, with a time constant of about
12 intervals, and a pace error of u units is held with the lowest fill
about 2u words from the target. The full range of 8 units thus keeps the
lowest fill within 16 words of the target. In steady state the trim is
within one unit of the value that the clocks need. With every clock nominal
it settles at 0, and with the tx clocks at the exact OTU4 lane rate it
dithers between 0 and -1. After the resets the selected buffer starts
running at a lowest fill of about 35, so the trim is within one unit of 0
from the second interval end on and reaches 0 within about 14 intervals.

While the selected port's eg_tx_run is low, the trim follows the lowest-
numbered running port instead, and it returns to the selected port when that
port runs again. The lowest fill is taken only over cycles in which the
port in use runs, and an interval without such a cycle leaves the trim
unchanged. A held tx buffer shows a fill of 0 and a low run flag from the
first core cycle of its hold, before its pointers clear, so a tx reset of
the selected port never drives the common pace from a stopped buffer. After
its release that port clears both pointers of its tx buffers and starts
reading when the fill reaches TX_START_FILL, which is also the trim target.
TRIM_STATUS shows the port in use, the hold and the trim.

6.5 Config bridge
-----------------

The AXI4-Lite slave takes one access at a time. The ctl half of the bridge
toggles a request, the core half sees it through a two-flop synchronizer,
issues cfg_req to the addressed port, takes cfg_ack exactly CFG_LATENCY
cycles later and toggles the acknowledge back. Both halves are reset
together when either ctl_rst_n or core_rst_n is asserted. The top registers
live in the ctl domain, and the fields that core logic uses cross as static
configuration, because the two clocks are synchronous.

7 Clocks
========

Every clock is an input port, and the SDC clock name equals the port name.
The clocks are listed in the table below. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps.

=================  ==========  ===============================  ============
Clock              Period      Source                           Setup unc.
=================  ==========  ===============================  ============
core_clk           1.000 ns    chip core PLL, west edge         30 ps
ctl_clk            2.000 ns    core_clk/2, clock controller     60 ps
pP_rxL_clk         2.2895 ns   lane CDR, partition outer edge   68.7 ps
pP_tx_clk          2.2895 ns   port tx PLL, outer edge          68.7 ps
scan_clk           10.0 ns     tester, west edge                300 ps
=================  ==========  ===============================  ============

The lane and port period is that of 436.76 MHz at +20 ppm. ctl_clk rises
with every second rising edge of core_clk, so paths between the two are
timed as synchronous and the two trees are balanced. The 32 lane clocks and
8 port clocks are asynchronous to every other clock. The tx clocks must be
frequency-locked to the core PLL's reference with free phase, which lets
all eight egress ports share one egress timing. The ±20 ppm of an incoming
line is absorbed by GMP through Cm and the bank fill.

Each of the eight lane buffers of a port passes a 7-bit Gray pointer in
each direction, so the design has 128 Gray pointer buses.

8 Resets
========

8.1 Reset behaviour
-------------------

Every reset is active low and asynchronous to its clock at the pin. Each
raw reset drives only a tsi_reset_sync in its own domain, and every other
flop uses the synchronized reset synchronously or has none, because ASAP7
has no scan flop with an asynchronous reset. A two-clock buffer whose one
side is in reset holds its other side empty (read side) or full (write
side) through a synchronized peer-reset flag until both sides are out of
reset. The context macros are not reset. The effect of each reset alone is
given in the table below.

.. list-table:: Behaviour of each reset asserted alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Behaviour
   * - rxL_rst_n
     - Lane L's aligner and the write side of its rx buffer are reset, and
       rxL_slip is low. The core side sees the peer-reset flag and reads the
       buffer as empty, the deskew loses lock, the ingress leaves MF
       alignment and the port's clients are marked down. After release the
       lane realigns and the ingress recovers by itself. Other lanes and
       ports keep running.
   * - tx_rst_n
     - The read sides of the port's tx buffers are reset and txL_data is
       zero. The core side drops writes, and eg_tx_fill reads 0 and
       eg_tx_run is low. After release both pointers are cleared and
       reading starts at a fill of TX_START_FILL. The trim moves to a
       running port as in section 6.4.
   * - core_rst_n
     - All core logic of every port and of the top is reset, including the
       pointer tables, crossbars, egress timing and the core half of the
       bridge, and the ctl half of the bridge with it. The rx buffers' write
       sides hold full and drop words, and the tx read sides hold empty and
       send zeros. The AXI slave answers SLVERR to every access. The top
       registers of the ctl domain keep their values, while PAGE and
       CONFLICTS, which read core state, start again from zero.
   * - ctl_rst_n
     - The AXI slave, the top registers and both halves of the bridge are
       reset. Traffic continues with the top registers at their reset
       values, so the pace returns to its reset ratio and the page in use
       stays. A switch that was armed but not yet announced may or may not
       take place.

8.2 Reset length
----------------

Every reset must be held for at least 50 ns. A reset must last 20 cycles of
the slowest clock that it touches, which covers the crossing of every
peer-reset flag, the reaction on the other side and the flushing of every
pipeline that carries a valid bit. To this are added the two stages of the
core synchronizer that every reset crosses and the 0.8 ns bound on raw reset
paths. The derivation is shown in the table below.

===========  ========================  ========  =========  ========
Reset        Slowest clock touched     20 T      Sum        Minimum
===========  ========================  ========  =========  ========
rxL_rst_n    rxL_clk, 2.2895 ns        45.8 ns   48.6 ns    50 ns
tx_rst_n     tx_clk, 2.2895 ns         45.8 ns   48.6 ns    50 ns
core_rst_n   lane clocks, 2.2895 ns    45.8 ns   48.6 ns    50 ns
ctl_rst_n    ctl_clk, 2.0 ns           40.0 ns   42.8 ns    50 ns
===========  ========================  ========  =========  ========

Resets may be asserted and released in any order and together.

9 Modes
=======

The design has two modes. In func, test_mode and scan_en are 0. In shift,
both are 1, every clock root selects scan_clk through a tsi_clock_mux and
the synchronized resets are held inactive by test_mode.

The design is full scan with four chains. The RTL carries scan_in[3:0] and
scan_out[3:0], with scan_out tied to 0, and the chains are stitched after
synthesis. In the top, chain k runs through u_port0, u_port1, u_port2,
u_port3, u_port7, u_port6, u_port5 and u_port4, so that no hop crosses the
die, and then through the top's own segment. A chain that crosses from one clock
domain to another does so through a lockup latch, and no chain ends on the
first stage of a synchronizer. Clock gates are tsi_clock_gate instances of
the kit's ICG cell, with the test enable on scan_en. They gate the wide
datapath registers, the per-client tables and the calendar and context
pipelines.

10 Memories
===========

Both memories are the ASAP7 platform's two-clock 1R1W register-file
abstracts, used through tsi_ram_64x64 and tsi_ram_128x64. Their LEF and
Liberty are taken as the kit ships them. The shipped Verilog models have
the wrong ports, so the project has its own models with the LEF's pins
(wclk, wen_in, waddr_in, wdata_in, wmask_in, rclk, ren_in, raddr_in,
rdata_out). A write takes place on the rising wclk edge with wen_in set.
A read on the rising rclk edge with ren_in set presents the word until the
next read. A read of an address written on the same edge is undefined, and
the design never relies on it. The macros are listed in the table below.

===================  =========  ===============  =====  ===================
Macro                Words      Size (um)        Count  Use
===================  =========  ===============  =====  ===================
fakeregfile_64x64    64 x 64    8.36 x 28.0      80     lane buffers and
                                                        contexts, 10 a port
fakeregfile_128x64   128 x 64   8.36 x 33.6      48     banks, 6 each
===================  =========  ===============  =====  ===================

All pins lie on the west edge on M4, and the macros block M1 to M4. The
Liberty is typical only (218 ps clock to output, 50 ps setup and hold), so
the macro instances carry a 10% derate, and every figure that rests on them
is an estimate. Power is taken as 1.5 mW per 64x64 and 2 mW per 128x64
macro, which is 15 mW per partition and 96 mW in the top's banks. The
macros have no GDS, so DRC and LVS treat them as black boxes.

11 Floorplan and clocking
=========================

11.1 Partition
--------------

The partition outline follows from its area at 52% utilization. The
estimates behind it are given in the table below.

=======================================  ==============
Item                                     Area
=======================================  ==============
23,000 cells at 0.187 um2 (estimate)     4,300 um2
10 macros of 8.36 x 28.0 um              2,341 um2
total                                    6,641 um2
outline at 52%                           12,770 um2
=======================================  ==============

The height is 370 rows of 0.27 um (99.9 um), an even number, and the width
is then 128 um. The outline is taken as 130 x 99.9 um until RTL freeze,
when it is fixed from the synthesized cell area by the same rule.

The lane pins, lane clocks and resets lie on the outer edge, lanes 0 to 3
from west to east, with the rx and tx pins of a lane side by side. The
eight lane buffers stand in a row about 10 um inside the outer edge, their
pins facing a channel that holds the lane clock logic and the core-side
pointer logic. The bw\_, rq\_, rr\_, eg\_ and cfg\_ pins lie on the inner edge,
with core_clk at its middle. The ingress context macro is placed near the
inner edge on the west half and the egress one on the east half.

11.2 Top
--------

Ports 0 to 3 are placed in the north row (R0) and ports 4 to 7 in the south
row (MX), with 10 um channels between columns and 5 um to the die edge.
Four columns of 130 um and three channels give a width of 560 um, and two
rows of 100 um, the band of 80 um and the two edge margins give a height of
290 um.

The middle band holds the banks and the top logic. Bank i runs along the
band's north edge below port i and bank i + 4 along its south edge above
port i + 4. Each bank is a row of six macros. The two banks of a column are
offset in x, so that no vertical cut crosses two macros. Such a cut then
crosses 33.6 um of macro and 46.4 um of open band. M4 (48 nm pitch) offers
about 960 tracks over the open part and M6 (64 nm pitch) about 1,250 over
the whole band, before power straps, against about 1,320 crossbar, request
and control wires. The pointer tables and muxes stand beside the banks, the
long crossbar spans run on M6 and the AXI slave and registers sit at the
west end. AXI4-Lite and core_clk enter on the west edge.

A 40 x 40 um keep-out at the middle of the east edge holds the chip's
process monitor. It blocks placement and routing on M1 to M7, and the banks
of column 3 sit west of it. The partitions route on M1 to M6 and the top on
M1 to M7.

11.3 Clock tree
---------------

core_clk enters at the middle of the west edge. A trunk runs along the
band's centre line with one tap per column, which feeds both partitions'
core_clk pins and the banks. The insertion delay budget is 330 ps from the
top pin to the partition pin and 250 ps inside the partition, 580 ps
against the limit of 600 ps. The longest trunk path runs about 490 um along
the band and 40 um up a tap. Skew is at most 100 ps over every register of
the top and of all eight partitions, and the top is balanced to the
latency that the partition's views give. SRAM clock pins hang on the
register tree. Each lane and tx clock drives a small tree from its pin, at
most 350 ps long with at most 80 ps of skew.

11.4 Power grid
---------------

The partition grid has M1 and M2 rails, M5 and M6 straps with the M5 straps
across the macros' M4 power pins, and its supply pins on M6. The top has M7
straps onto the partition pins and an M8 and M9 mesh fed at bump sites on a
40 um pitch. The partition drop adds to the top drop, so the static IR
limit of 2.5% per rail is split as 1.0% for the partition and 1.5% for the
top.

11.5 Outline at RTL freeze
--------------------------

The RTL is frozen at commit 6e5afc1. Later RTL changes need a reason from a
report, a review or a failing test. The outlines below follow from the
netlist of that commit by the rules of sections 11.1 and 11.2.

The partition's synthesized cells with scan flops take 6,995 um2 and its
ten macros 2,341 um2. At 52% utilization this gives a core of 152.928 x
117.720 um (51.9%) inside a die of 155.088 x 119.880 um. The core height is
436 rows of 0.27 um.

The top places the eight partitions in two rows with 10 um channels between
columns and 5 um to the die edge, which meets the 12 um channel limit. The
band between the rows is 120 um high rather than the planned 80 um. The
first global routes of the top overflowed there by 25,482, almost all of it
on the horizontal layers M4 and M6 (design review R10), and a taller band
adds horizontal tracks where the overflow lay. The die is then 660.528 x
369.900 um.

12 Timing budgets
=================

Timing closes at SS, 0.63 V, 100 C, with 5% OCV, and hold also closes at
FF. The budgets are derived in the table below.

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 28 22 50

   * - Path
     - Budget
     - Derivation
   * - core_clk register to register
     - 970 ps
     - 1000 ps less 30 ps uncertainty
   * - partition core ports
     - 450 ps outside, 520 ps inside
     - every core port is registered on both sides, and 450 + 520 + 30 =
       1000 ps
   * - macro to first register
     - 240 ps clock to output
     - 218 ps typical with the 10% derate, leaving 730 ps
   * - sigma-delta stage
     - one cycle, about 12 gate levels
     - one mux level, a 14-bit compare with both results in parallel, a
       final select
   * - crossbar hop
     - about 610 to 700 ps (estimate)
     - up to 450 um on M6 from the register after the bank, which is a
       hop from the macro (800 to 890 ps) without the macro's 240 ps clock
       to output and with about 50 ps of register
   * - rx lane data
     - 1.19 ns plus clock insertion
     - 2289.5 ps less 68.7 ps and the 1.03 ns input delay at the pin
   * - tx lane data and slip
     - 1.30 ns including insertion
     - 2289.5 ps less 68.7 ps and the 0.92 ns output delay, leaving
       950 ps after a 350 ps tree
   * - AXI4-Lite
     - 840 ps inside each way
     - 2000 ps less 60 ps and the 1.10 ns outside
   * - Gray pointer buses
     - 800 ps, 150 ps spread
     - set_max_delay with -ignore_clock_latency and no hold check,
       spread measured in flat timing
   * - other crossings, raw resets
     - 800 ps
     - below the 1 ns core period

The rx input delay of 1.03 ns at the pin leaves about 670 ps of hold
margin under a 350 ps lane tree. The planned critical paths are the two
sigma-delta loops, macro clock to output into logic, the 64:1 calendar read
in two stages, the deskew lane selection and the crossbar hops. The band's
routing and the hops are judged by the runs 'tsi_top placement and global
route' and 'tsi_top placed timing at SS' before the outline is frozen.

13 Size
=======

13.1 Choice of CLIENTS
----------------------

CLIENTS sets the sub-slot count, the calendar depths and the per-client
state of a partition. It must divide 15,232 and is at most 64, because each
client has one word in a 64-word context macro. Of the values 32, 34, 56
and 64 it takes the one at which the synthesized partition comes nearest
24,000 cells. The counts are given in the table below, from the run 'first
synthesis of tsi_port, flow synth.tcl'.

=======  ==============
CLIENTS  tsi_port cells
=======  ==============
64       58,354
34       41,618
32       40,540
=======  ==============

The value 56 was not run. It lies between 34 and 64, and the count rises
with CLIENTS, so it cannot come nearer than 32. CLIENTS is therefore 32.
The partition stays above the 24,000 cells of the requirements and within
their limit of 48,000. It is also above the 23,000 cells behind the outline
of section 11.1, which is recomputed from the synthesized area at RTL
freeze.

13.2 Per-client state
---------------------

The per-client state is the part of a partition that scales with CLIENTS.
At CLIENTS = 32 it is counted in flops in the table below.

============================================  ======  ======  ======
State                                         Bits    Copies  Flops
============================================  ======  ======  ======
ingress calendar {valid, client}              7       64      448
egress calendar {valid, client, bank,         16      64      1,024
source client}
ingress client {base, size, n, Cm_next,       42      32      1,344
valid, seen, context valid}
egress client {base, size, n, Cnom, Cm_next,  65      32      2,080
last_wp, down, context valid}
total                                                         4,896
============================================  ======  ======  ======

The table counts entries 0 to 31 only. Entries 32 to 63 exist as register
addresses, and their calendar, region and client fields are tied to
constants in the RTL.
