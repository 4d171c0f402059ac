Holbaek-SCH interface
=====================

Holbaek-SCH takes bonded packet streams on one 32-bit AXI4-Stream, gives every
packet a sequence number for its stream, sends it to the carrier that will
finish it first among those with room for a long packet, and packs it there
into DVB-S2 short-FECFRAME baseband frames.
This document specifies what is seen at the ports and in the registers of the
top level ``holbaek_sch`` and of the carrier partition ``holbaek_carrier``. The
testbench and the reference model are written from it.

All logic runs on ``clk``, 7.44 ns in the 134.4 MHz grade and 6.51 ns in the
153.6 MHz grade. Every figure below in cycles holds for both
grades, and a figure in time follows the clock. Every stream follows AXI4-Stream rules: a
beat moves on a rising edge where ``tvalid`` and ``tready`` are both high, and a
sender that raises ``tvalid`` keeps the beat unchanged until it moves. In every
multi-byte lane, ``tdata[7:0]`` is the earliest byte. Multi-byte fields inside
frames and replies are sent most significant byte first.

Sizes
-----

========================  =======  ==============================================
Name                      Value    Meaning
========================  =======  ==============================================
``NUM_STREAMS``           32       tracked streams (accepted range 8 to 32)
carriers                  4        ``u_carrier0`` to ``u_carrier3``
stream ID width           5        ``tuser[4:0]`` at every setting
sequence number width     16       per stream, wraps
cost                      u8.6     cycles per 32-bit word, 14 bits
finish time F             u20.8    cycles, 28 bits, saturates at 0
outstanding bytes W       16 bits  bytes charged and not yet credited
skew bound                16 bits  cycles
========================  =======  ==============================================

``NUM_STREAMS`` is a package constant (``holbaek_pkg``), so the top and all four
partitions always agree on it. At 32 every 5-bit stream ID is a tracked
stream, so the drop of an ID at or above ``NUM_STREAMS`` applies only to
smaller settings.

Top-level ports
---------------

===================  =====  =====  ==============================================
Port                 Dir    Width  Description
===================  =====  =====  ==============================================
clk                  in     1      functional clock, 134.4 or 153.6 MHz; scan shift clock
rst_n                in     1      asynchronous reset, active low
scan_en              in     1      scan shift enable, 0 in functional mode
test_mode            in     1      bypasses the reset synchronizer, 0 in
                                   functional mode
scan_in              in     10     scan chain inputs
scan_out             out    10     scan chain outputs
s_axis_tdata         in     32     ingress data
s_axis_tkeep         in     4      byte enables, bit i for ``tdata[8i+7:8i]``
s_axis_tuser         in     6      [4:0] stream ID, [5] configuration flag
s_axis_tlast         in     1      last beat of a packet
s_axis_tvalid        in     1
s_axis_tready        out    1      from a flop
m_status_tdata       out    8      read replies
m_status_tlast       out    1      last byte of a reply
m_status_tvalid      out    1
m_status_tready      in     1
m_frameC_tdata       out    16     frame bytes of carrier C (C = 0 to 3)
m_frameC_tkeep       out    2      11, or 01 on a last beat with one byte
m_frameC_tuser       out    5      ModCod of the frame, constant for the frame
m_frameC_tlast       out    1      last beat of a frame
m_frameC_tvalid      out    1
m_frameC_tready      in     1
===================  =====  =====  ==============================================

Scan chains 0 and 1 run through the top's own flops, and chains 2C+2 and 2C+3
through carrier C. The RTL connects the carriers' scan ports to the top's and
ties the top's own scan outputs low. Chains are stitched after placement.

Ingress
-------

A packet is the beats up to and including the one with ``tlast``. The first
beat's ``tuser`` decides the packet, and ``tuser`` is ignored on later beats.
With ``tuser[5]`` = 0 the packet is data for stream ``tuser[4:0]``. With
``tuser[5]`` = 1 it is a configuration packet (see Configuration).

Every beat but the last carries four bytes. The last beat carries the bytes of
lanes 0 to k, where k is the highest set bit of ``tkeep``. A beat whose
``tkeep`` is not 1111 (a beat before the last) or not one of 0001, 0011, 0111
and 1111 (the last beat) is a keep error. It is carried as the rule above says:
four bytes before the last beat, lanes 0 to k on the last beat (one byte when
``tkeep`` is 0000). Bytes in holes are carried as they arrive. A packet can
have any length from one byte.

``KEEP_ERRORS`` counts the packets that hold at least one keep error,
configuration and dropped packets included. A packet counts once, when its
first beat with a keep error is accepted, so a read later in the same
configuration packet sees the count. A packet with three bad beats adds 1.
Releases 1.0 to 1.3 and the release 1.4 base layout count beats instead, and
the same packet adds 3 there.

A data packet is dropped, whole and at full rate, when its stream ID is
``NUM_STREAMS`` or more or when its stream's carrier mask is zero. Dropped
packets are counted in ``DROPPED`` and take no sequence number.

``s_axis_tready`` comes from a flop and can fall in any cycle. It is low while
the block is in reset and while any of these holds for the packet at the select
stage: the packet's first word finds no eligible carrier with queue room in
its stream's mask, a later word's queue bank is full, or (a read command of a
configuration packet) the 4-reply FIFO is full. Every stream waits together.
An accepted beat is never lost.

Sequence tags
-------------

Every accepted data packet takes its stream's next sequence number, starting
from 0 after reset and wrapping at 65,536. The counter and the stream's mask
are read and written back in one cycle (the select stage), so back-to-back
packets of one stream take consecutive numbers, and a mask write takes effect
for the first packet of that stream whose first word reaches the select stage
after the write.

The 24-bit tag is ``{flags[2:0], stream[4:0], sequence[15:0]}``. The flags are
zero. In a frame the tag is followed by a 16-bit segment field, so every packet
starts with a 5-byte packet header:

====  =========================================================================
Byte  Content
====  =========================================================================
0     ``{flags[2:0], stream[4:0]}``
1     ``sequence[15:8]``
2     ``sequence[7:0]``
3     ``{more, length[14:8]}``
4     ``length[7:0]``
====  =========================================================================

``length`` is the number of the packet's payload bytes that follow in this
frame. ``more`` is 1 when the packet continues in the next frame of the same
carrier. The segment field is written when the packet ends or the frame
closes, whichever comes first, so a packet can be forwarded before its end has
arrived.

Carrier choice
--------------

The selector keeps, for every carrier c, a finish time F[c] and the
outstanding bytes W[c]. Each cycle:

* the bytes accepted for c are charged: 5 at a packet's first word plus the
  word's bytes, the word's bytes on later words;
* the bytes that c reports on ``credit`` are taken off;
* F[c] gains cost/4 for each byte charged and loses cost/4 for each byte
  credited, where each byte uses the cost of the setting it belongs to;
* F[c] is set to zero in every cycle where W[c] becomes zero.

Because charges and credits are exact multiples of 1/256 cycle, F[c] is the
cost-weighted sum of the bytes still to be sent. The top takes a frame's
credits from the cycle after its overhead report, so the frame's header can be
credited before its charge lands. F[c] is then carried negative inside the
selector for those few cycles and reads back as 0, so the sum stays exact. A
negative F[c] orders above every other F. It is never taken as the lowest F of
the active carriers unless all of them are negative, and while another carrier
is active its carrier is above its skew bound, so it is not chosen. F[c] also stops at 2^28 - 1,
which no W reaches at a cost below 0x1000.

At every frame close, the carrier reports the frame's header and padding bytes
on ``overhead_*``. W[c] takes them at once, and F[c] takes them at the frame's
cost through a multiplier pipeline. The four carriers share one multiplier
with the rebuild after a setting switch (see Settings and ModCod changes). It
starts one job a cycle, overhead charges ahead of rebuilds and the lower
carrier first. A charge reported in cycle r lands in F[c] at the end of cycle
r+4 when the multiplier is free, and at the end of cycle r+8 at the latest,
when the charges of the three lower carriers and the second job of a rebuild
go first. The bound of 8 cycles is part of this specification. It lands every
charge before the earliest ``setting_switch`` that can follow its report.
A frame that closes as usual holds nothing. Its carrier can be chosen on an
F[c] without the charge until the charge lands, which the reorder window
allows for (see Reorder window). A carrier whose early close is granted (see
Early close) is not eligible from the cycle after the grant until the charge
of that frame has landed, because ``close_request`` falls as soon as the
partition starts to close, several cycles before the report, and the padding
can be most of a data field.

When only two carriers report, a charge lands by the end of cycle r+6. The
protocol models check that form of the bound, and the bound for four carriers
follows from the same arbitration (see Protocol models, Finish-time model).
The top holds one report per carrier, so a carrier may report again only after
its previous charge has started. Its frames take over 40 cycles to fill, and a
frame behind a closed one cannot close early while the closed one has more
than 64 beats to send, so this holds.

A carrier that does report again while its first charge is still in the
multiplier has two charges in flight. They land in the order of the reports,
each at its own frame's cost. A carrier that the first one's early close holds
is not eligible until the later one has landed. The later charge goes ahead of the higher carriers' charges
like any other, so one of those can then land after cycle r+8.

The top keeps F[c] below zero while an overhead charge of carrier c is on its
way, that is while the charge is pending or in the multiplier's operand or
product stage. This holds in a cycle in which a rebuild job of c lands ahead
of the charge as well. F[c] may also go below zero while a live rebuild of c
runs, from the cycle of its snapshot until its second job lands, because the
rebuild adds back everything that F[c] took after the snapshot, credits at the
new cost included. In the first case the carrier is above its skew bound while
another carrier is active, and in the second the rebuild holds it. Outside them a clamp to
zero loses nothing, and the snapshot never reads a negative F[c]. The one rule that the top relies on here is that a
frame is credited only from the cycle after its ``overhead_valid`` (see
Credits). A credit in the report's own cycle would find no charge on its way,
and a negative F[c] would be set to zero.

Release 1.0 set a negative F[c] to zero in any cycle in which a multiplier job
of c landed, and relied on the partition's credit latency and least frame size
to keep that out of reach (see Protocol models, Deficit lost while a rebuild
job lands). Release 1.1 keeps the deficit in those cycles, so neither property
is needed. The partition still has both, and they remain as margin.

A carrier is active when the mask of some stream below ``NUM_STREAMS`` holds
it. Carrier c is eligible when it is active, when no setting switch, rebuild
or early close granted to it holds it, and when F[c] is at most the lowest F of the
active carriers plus skew[c]. Eligibility is registered, so it lags one cycle.

A data packet whose first word is at the select stage takes one of the
eligible carriers in its stream's mask whose queue bank and descriptor FIFO
both have room. Carriers with room for a long packet (below) come first, and
among them the one with the lowest F as updated in the previous cycle. When
none of them has that room, the one with the most room is taken. Ties go to
the lower carrier number. The choice holds for the whole packet. When no
carrier in the mask qualifies, the packet waits with ``s_axis_tready`` low.
Passing over a full bank keeps one stalled partition (both frame buffers
busy) from holding every stream: with 5-byte packets its 16 descriptors fill
in 32 cycles.

Room for a long packet
~~~~~~~~~~~~~~~~~~~~~~

A later word of a packet waits when its carrier's queue bank is full, and
with it every stream. A partition stops taking words while both of its frame
buffers hold closed frames, until the older one has been sent. The top
therefore works out, for each carrier, the bytes that it can still take
before the bank would fill, from these figures:

* Q[c], the bytes of closed frames not yet sent: each frame adds its Kbch/8
  bytes at its ``overhead_valid``, at the ModCod of the setting bit that
  ``overhead_setting`` gives, and credits take their bytes off;
* U[c] = W[c] - Q[c], what W[c] holds outside closed frames (0 if negative);
* D, the data field of the open frame, the smaller of those of the active
  and the pending setting;
* the bytes left in the frame being sent: Q[c], or with two closed frames
  Q[c] less the newest frame's Kbch/8;
* a rate bound from the active cost: with its leading one in bit k, the
  cost is below 3 x 2^(k-1) LSBs a word when bit k-1 is clear (k of 1 or
  more), and below 2^(k+1) otherwise, so the carrier sends at least 256
  over that bound bytes a cycle.

With two closed frames the base is 1,024 - U[c], and otherwise 1,024 + D -
U[c]. If the base is 0 or less, room[c] is 0. Otherwise room[c] is the base
plus D when no frame is closed, or when the bytes left in the frame being
sent are at most what the carrier sends at the bound while the bank fills at
one word a cycle, base / 4 cycles, and the base alone if not. That amount is
taken as floor(21 x base / 2^(k-1)) in the first case, 21 standing for 64/3,
and floor(64 x base / 2^(k+1)) in the second (64 x base at cost 0).

Carrier c has room for a long packet when room[c] is at least 1,585 bytes:
a 1,500-byte packet is charged 1,505 bytes, up to 5 bytes of end gap fall
in each of the 6 frames that it can touch, its last word has up to 3 spare
bytes, and up to five words are charged between the figures and the choice.
The most-room order compares room[c] in full. The top works the
room out for one carrier a cycle, in the order 0, 1, 2, 3, from W[c] and
Q[c] of that cycle. It applies to choices from two cycles later, and the
most-room order from three. A packet of up to 1,500 bytes placed on a
carrier with room for a long packet never waits for its bank while the
carrier's modulator takes data at its cost.

A skew bound shorter than two frame times of its carrier throttles that
carrier, because its F rises by a whole frame's overhead at each early close.
The 16-bit bound covers two frame times of the longest frame only up to a cost
of about 73 cycles a word, so slower carriers are always throttled by it.
A cost of 0 makes a carrier free: its F stays 0 while W counts its bytes.

Settings and ModCod changes
---------------------------

A carrier's ModCod and cost form one setting. Writing ``COST`` stages a cost.
Writing ``MODCOD`` makes the staged cost and the written ModCod the carrier's
pending setting, which replaces any earlier pending one. The top passes the
ModCod to the partition on ``modcod_valid``. A MODCOD read shows the new
pending setting from the next command on. A MODCOD write with an invalid
ModCod changes neither the staged cost nor the pending setting. A write of the
ModCod already active still makes a new setting, which switches as any other.

The partition applies a pending setting when it opens its next frame (places
the frame's first byte), provided that every byte of frames older than the
current setting has been credited. Otherwise it opens the frame at the
current setting and tries again at the next one. The partition never applies a
setting within 8 cycles after an ``overhead_valid``, and applies it only in a
cycle in which its frame-stream output register is empty, so that no credit
comes in the switch cycle. A frame that could take the pending setting waits
for both (at most 8 cycles and one beat), which leaves a gap of at least one
cycle on ``m_frame_*`` at every switch. The gap can fall between two beats of
the frame ahead. On applying it, the partition toggles its setting bit and
pulses ``setting_switch`` with ``switch_old_bytes``, the bytes of frames at
the previous setting that are not yet credited. After a switch,
MODCOD[12:8] keeps the last pending ModCod, and MODCOD[15] is clear
unless a later write is pending (see below).

The top then keeps the old cost for credits and overhead whose setting bit is
the old one, charges new bytes at the new cost, and rebuilds F[c]:

    F[c] = (old · cost_old + (W'[c] − old) · cost_new) / 4

where old is ``switch_old_bytes`` and W'[c] is W[c] after the charges and
credits of the switch cycle. Charges and credits of the cycles that the rebuild
takes are added to the result, each at its own cost. The carrier is not
eligible during the rebuild. Eligibility is registered, so the carrier can
still be chosen in cycle S itself. That word is charged at the old cost and
counts in W'[c], so the rebuild costs it again at the new one. The rebuild
takes two jobs on the shared multiplier and, when the multiplier is free, is
complete at the end of cycle S+5 for a ``setting_switch`` in cycle S. A
rebuild never starts while an overhead charge of its own carrier is on its
way, so that it counts the charge once. A charge is on its way from the cycle
after its ``overhead_valid`` until it lands, so a rebuild may start in the
cycle of its own carrier's ``overhead_valid``. It then reads W[c] before the
report's bytes are added, and the charge starts after the rebuild's second
job, so the charge is counted once.

A rebuild has no bound of its own. It waits while another carrier's rebuild
runs, in every cycle in which an overhead charge starts, and until the charges
of its own carrier have landed. Among waiting rebuilds the lower carrier goes
first. The carrier stays held until its rebuild ends, so a long wait delays
only that carrier's packets. With two carriers a rebuild ends within 16 cycles
of its switch (see Protocol models, Finish-time model). With four, the three
other rebuilds alone take 15 cycles, and no bound is stated.

A running rebuild is dropped when W[c] returns to zero, since F[c] is then
exact, or when the carrier switches again. A switch while the rebuild waits
replaces it, and one in the cycle in which it starts lets it land. After a
second switch the next rebuild sets F[c] from W[c], the old bytes and the
costs alone, and keeps only what F[c] took after it started. A held carrier
takes no new packet, so these cases need the frame opened at the switch to
fill during the rebuild with packets chosen before it, and W[c] holds that
frame's bytes meanwhile. Filling a frame takes over 40 cycles (at most 9 bytes
a cycle), so the cases are rare in the block. Only the unit testbench of the
finish-time loop reaches them, with frames that close and drain within a few
cycles.

When W[c] returns to zero while the rebuild still waits, F[c] is zero from
that cycle. It stays zero while the carrier is held and takes no bytes, and it
is exact once the rebuild has ended, whether the rebuild runs on a carrier
with nothing outstanding or is dropped.

A MODCOD write can cross a switch. The partition takes a ModCod as pending two
cycles after its ``modcod_valid``, so a ``setting_switch`` in cycle S applies
the last write whose ``modcod_valid`` came in cycle S-3 or earlier. The top
applies the same write, which is its own pending setting (ModCod and cost) as
it stood in cycle S-2. A write whose ``modcod_valid`` comes in cycle S-2, S-1
or S stays pending at both ends and applies at a later frame.

Early close
-----------

A frame also closes early, padded, when the drain would otherwise idle. The
partition raises ``close_request`` when its open frame holds at least one data
byte and the frames ahead of it have at most 64 beats left to send. Carriers
that the lowest-F choice fills alike run dry alike and ask in step, so the
top keeps one carrier that can take the next first word while words arrive.

A carrier can take a first word when it is active, when no setting switch,
rebuild or early close granted before holds it, when its queue bank and
descriptor FIFO have room, and when Q[c] is at most the Kbch/8 of its newest
closed frame (see Room for a long packet). A partition whose two frame
buffers both hold closed frames takes no word, so its FIFO fills within a few
packets. Its setting is pending from the cycle after its
``modcod_valid`` until the setting switch that applies it. While a data word
is at the select stage, or any word (configuration words included) is behind
it in the ingress register or skid buffer, and two or more carriers are
active, the top looks at the carriers that do not ask
and those that ask, in this order:

1. If a carrier that does not ask can take a first word, has room for a long
   packet (see Room for a long packet) and no pending setting, every request
   is granted.
2. Otherwise, if an asking carrier can take a first word and has room for a
   long packet, the highest of those waits.
3. Otherwise, if a carrier that does not ask can take a first word and has no
   pending setting, every request is granted.
4. Otherwise the highest asking carrier that can take a first word waits, if
   there is one.

Rules 2 and 4 take only asking carriers that the select stage can choose for
the words that wait. Such a carrier is eligible, and the stream of the data
word at the select stage holds it in its mask. While a configuration word or
a word of a dropped packet is at the select stage, or no word is, the stream
of the last data word that was not dropped counts. The rules are applied
every cycle, so the waiting carrier changes when a higher one starts to ask
and qualifies, and the one that stops waiting is granted at once.

A wait also ends after L[c] counted cycles, where L[c] is the data field of
the carrier's active setting in bytes, divided by 4 and rounded down, plus
20. A cycle counts when the word at the select stage is one that the waiting
carrier could take: a first word of a stream whose mask holds it, or a later
word of a packet on it. The later words of a packet on another carrier,
configuration words and dropped words do not count, so the tail of a long
packet on another carrier cannot use up the wait. L[c] is 113 at ModCod 1
(374 bytes), 237 at ModCod 4 (869 bytes) and 462 at rate 8/9 (1,769 bytes).
The count starts again when the waiting carrier changes.

Every other request is granted in the cycle in which the top sees it, and
with one carrier active every request is. With ingress empty the rules hold
a carrier only while another active carrier is held or asks, so that the
carriers that ask during a pause of the source are not all held when it
resumes, and no frame waits once the other holds have ended. The waiting
carrier is granted in the first cycle in which these rules no longer hold it.
It stays eligible meanwhile, and the packets chosen for it join its frame.

From the cycle after the grant the top makes the carrier ineligible, so no new
packet is chosen for it. The top raises ``close_ready`` once every word of
every packet chosen for the carrier has been presented on ``q_*``. The partition closes the
frame when ``close_ready`` is high and it has packed every word it received
and written every one of them to the frame buffer, the last partial word and
any patch of a segment field included, and drops ``close_request``. A frame that fills up before that closes as usual
and also drops ``close_request``. ``close_ready`` falls when ``close_request``
falls.

Frames
------

A frame is exactly Kbch/8 bytes for its ModCod: the 10-byte baseband header,
the data field and zero padding. It leaves on ``m_frameC_*`` in 16-bit beats,
two bytes a beat, with ``tlast`` on the last beat and ``tkeep`` = 01 there
when Kbch/8 is odd. ``tuser`` holds the frame's ModCod on every beat.

The ModCods and their Kbch, by code rate:

===========  =====================  ======  ======  ==========
Code rate    ModCods                Kbch    Kbch/8  max data
===========  =====================  ======  ======  ==========
1/4          1                      3072    384     374
1/3          2                      5232    654     644
2/5          3                      6312    789     779
1/2          4                      7032    879     869
3/5          5, 12                  9552    1194    1184
2/3          6, 13, 18              10632   1329    1319
3/4          7, 14, 19, 24          11712   1464    1454
4/5          8, 20, 25              12432   1554    1544
5/6          9, 15, 21, 26          13152   1644    1634
8/9          10, 16, 22, 27         14232   1779    1769
===========  =====================  ======  ======  ==========

ModCods 0, 11, 17, 23 and 28 to 31 have no short frame. A write of one is
ignored and counted in ``CONFIG_ERRORS``.

Baseband header
~~~~~~~~~~~~~~~

=====  ========  ===========================================================
Byte   Field     Value
=====  ========  ===========================================================
0      MATYPE-1  0x60: generic continuous, single input stream, ACM,
                 roll-off 0.35
1      MATYPE-2  0x00
2-3    UPL       0x0000
4-5    DFL       data field length in bits
6      SYNC      0x00
7-8    SYNCD     bits from the start of the data field to the first packet
                 header that starts in this frame, 0xFFFF if none
9      CRC-8     over bytes 0 to 8
=====  ========  ===========================================================

The CRC-8 uses the DVB-S2 polynomial x^8 + x^7 + x^6 + x^4 + x^2 + 1 (0xD5),
starts from 0, takes each byte most significant bit first, and has no final
inversion.

Data field
~~~~~~~~~~

The data field holds, in order:

1. when the previous frame of this carrier ended with ``more`` = 1, the rest of
   that packet, up to the byte before SYNCD (or up to DFL when SYNCD is
   0xFFFF);
2. packets, each a 5-byte packet header and ``length`` payload bytes.

A new packet starts in a frame only when at least 6 bytes of the data field
are left, so that its header and one payload byte fit. A frame therefore closes
as soon as a packet ends with fewer than 6 bytes left, and the rest is
padding. DFL counts the data field without the padding. A packet that does not fit takes every byte
that is left, gets ``more`` = 1, and continues at the start of the next frame.
A continuation that fills a whole data field gives SYNCD = 0xFFFF and
continues again. A continuation that ends exactly at the end of a data field
looks the same, so the receiver learns that the packet has ended only from the
next frame of that carrier, whose SYNCD is then 0.

A receiver restores packets from this alone. Example (ModCod 7, 1454 data
bytes): stream 3 sends a 1,600-byte packet with sequence number 9. The first
frame holds the header 03 00 09 85 A9 (``more`` = 1, length 1449) and 1,449
payload bytes; SYNCD is 0. The next frame starts with the other 151 bytes,
then the next packet's header, so its SYNCD is 151 x 8 = 1208.

Frame closes
~~~~~~~~~~~~

A frame closes when its data field is full, when the next packet cannot start
in it, or by an early close. At the close the partition pulses
``overhead_valid`` with ``overhead_bytes`` = 10 + padding and the frame's
setting bit. Closed frames are sent in order. A partition holds two frame
buffers: one fills while the other drains.

A frame holds at least 6 data bytes unless it starts with a continuation. A
frame that starts with a continuation follows a full frame, and it can close
early only once that frame has drained to 64 beats. Release 1.0 of the top
relied on both. Release 1.1 does not (see Carrier choice).

Credits
~~~~~~~

``credit`` gives, one cycle after each beat moves on ``m_frame_*``, the bytes
that the beat carried (2, or 1 on a last beat with ``tkeep`` = 01), and
``credit_setting`` gives that frame's setting bit. Every byte of the frame
(header, data and padding) is credited once. The first beat of a frame is
offered 3 cycles after its ``overhead_valid`` at the earliest, so its first
credit comes 4 cycles after it. The top relies only on the first credit coming
after the cycle of ``overhead_valid`` (see Carrier choice). Release 1.0 relied
on the 4 cycles.

Carrier partition ports
-----------------------

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
clk                    in     1      from the top's clock tree
rst_n                  in     1      synchronized reset from the top
scan_en                in     1
test_mode              in     1
scan_in                in     2
scan_out               out    2      tied low in the RTL
q_valid                in     1      a queue word is presented
q_data                 in     32     word bytes, lane 0 first
q_nbytes               in     3      bytes in the word, 1 to 4
q_sop                  in     1      first word of a packet
q_eop                  in     1      last word of a packet
q_tag                  in     24     the packet's tag, valid with ``q_sop``
q_stall                out    1      from a flop: launch no more queue reads
credit                 out    2      bytes sent, see Credits
credit_setting         out    1      setting bit of the credited bytes
overhead_valid         out    1      one cycle at each frame close
overhead_bytes         out    12     header and padding bytes of the frame
overhead_setting       out    1      setting bit of that frame
modcod_valid           in     1      one cycle: a new pending ModCod
modcod_value           in     5
setting_switch         out    1      one cycle: a pending setting took effect
switch_old_bytes       out    13     see Settings and ModCod changes
close_request          out    1      see Early close
close_ready            in     1
cfg_rd_valid           in     1      one cycle: a read-back request
cfg_rd_addr            in     10
cfg_rd_ack             out    1      one cycle: the answer
cfg_rd_data            out    32
m_frame_tdata          out    16
m_frame_tkeep          out    2
m_frame_tuser          out    5
m_frame_tlast          out    1
m_frame_tvalid         out    1
m_frame_tready         in     1
=====================  =====  =====  ============================================

There is one ``q_valid`` word per cycle at most. The partition reads the other
``q_`` inputs only in a cycle with ``q_valid``, and from release 1.3 the top
holds them between words. ``q_stall`` rises when the
partition's 16-word input FIFO has fewer than 8 free words. In a cycle where the top
sees ``q_stall`` high it starts no bank read. Words already started still
arrive, at most 3 of them, and are accepted. The top issues one read-back
request at a time to each partition, and the partition answers each exactly
once. A read-back of the tag log waits for a cycle in which no tag is written.

Configuration
-------------

Every beat of a configuration packet is one command:

========  ===================================================================
Bits      Field
========  ===================================================================
31:30     operation: 00 none, 01 write, 10 read, 11 reserved
29:16     register address
15:0      write data
========  ===================================================================

Commands take effect in order, in the select stage. A read sends a 6-byte
reply on ``m_status_*``: ``{10, address[13:8]}``, ``address[7:0]``, then the
32-bit value, most significant byte first, with ``tlast`` on the sixth byte.
A read of an address in the top's map that holds no register, or of 0x2000
and above, replies with first byte ``{11, address[13:8]}`` and value 0. The
stream registers (MASK, SEQ, PKTS) of a stream at or above ``NUM_STREAMS``
hold no register. Every address from 0x1000 to 0x1FFF is a carrier address
and replies with first byte ``{10, address[13:8]}``. Replies leave in command order. Writes
send no reply. A reserved operation, a write to an address that holds no
writable register, an invalid ModCod and a configuration beat whose ``tkeep``
is not 1111 are counted in ``CONFIG_ERRORS`` and otherwise ignored. A beat
counts once, however many of these it holds.

Top registers
~~~~~~~~~~~~~

============  ==============  ====  ======================================  ===========
Address       Name            Acc.  Fields                                  Reset
============  ==============  ====  ======================================  ===========
0x0000        ID              R     [31:16] 0x4842, [15:8] grade, [7:0]     0x48420103 (153.6 MHz),
                                    revision                                0x48420003 (134.4 MHz)
0x0001        STREAMS         R     ``NUM_STREAMS``                         32
0x0002        DROPPED         R     dropped data packets                    0
0x0003        KEEP_ERRORS     R     packets with a keep error               0
0x0004        CONFIG_ERRORS   R     configuration errors                    0
0x0010 + 4c   MODCOD          RW    write [4:0] ModCod (commits the         0x0707
                                    staged cost); read [4:0] active
                                    ModCod, [12:8] pending ModCod,
                                    [15] pending
0x0011 + 4c   COST            RW    write [13:0] staged cost; read          0x00800080
                                    [13:0] staged, [29:16] active
0x0012 + 4c   SKEW            RW    [15:0] skew bound in cycles             0xFFFF
0x0013 + 4c   FINISH          R     [27:0] F[c]                             0
0x0030 + c    OUTSTD          R     [15:0] W[c]                             0
0x0100 + s    MASK            RW    [3:0] carrier mask of stream s          0
0x0200 + s    SEQ             R     [15:0] next sequence number             0
0x0300 + s    PKTS            R     accepted packets of stream s            0
============  ==============  ====  ======================================  ===========

Counters are 32 bits and wrap. Bits outside the listed fields read 0. A SKEW
write applies to packets whose first word reaches the select stage two or
more cycles after the write, so the packet right behind it may be chosen on
the old bound. Reads of carrier registers (below) go to partition c and reply
when it answers. The value is the partition's when it answers, so it can
count packets accepted after the read command.

The second byte of ``ID`` is the clock grade, 0x00 for 134.4 MHz and 0x01
for 153.6 MHz, and the low byte is the block's revision field. A metal-only
revision of either grade changes only the low byte, so the two grades never
read alike. Release 2.1 reads 0x48420103 at 153.6 MHz and 0x48420003 at
134.4 MHz. Releases 1.0 to 1.3 and the release 1.4
base layout have revision 0x01 and read 0x48420001, and their ``KEEP_ERRORS``
counts beats (see Ingress).

Carrier registers
~~~~~~~~~~~~~~~~~

Top address 0x1000 + 0x400 c + a, where a is ``cfg_rd_addr``:

============  =========  ====================================================
a             Name       Fields
============  =========  ====================================================
0x000 + s     SPKTS      packets of stream s packed (a fragment counts once)
0x040 + s     SBYTES     payload bytes of stream s packed
0x080         FRAMES     frames closed
0x081         LOGLOST    tag writes that overwrote a tag of the same frame
0x100 + i     LOG        [15:0] tag log entry i
0x200 + 2f    FRAMEA     frame f ago (f = 0 to 3, 0 the newest closed):
                         [6:0] first tag slot, [30] valid, [31] overwritten
0x201 + 2f    FRAMEB     [15:0] tags in the frame, [20:16] ModCod
============  =========  ====================================================

The tag log is a ring of 128 tag slots. After reset the first tag takes
slot 0. Slot k holds entries 2k
(``tag[23:8]``) and 2k+1 (``{tag[7:0], frame[7:0]}``, the low byte of the
frame count). Both entries of a slot are written in the same cycle through the
two ports of the log memory, so a tag can be logged every cycle and the log
never stalls the packer. A frame is marked overwritten once any of its slots
has been taken by a later tag. A frame with no tags gives the slot that the
next tag will take and is never marked overwritten. Reset clears the frame
table, so FRAMEA and FRAMEB of frame f ago read 0 until f + 1 frames have
closed after reset. The frame byte of an entry is the number of the frame the
tag was packed in, counted from 0 after reset. An entry not written since
reset reads an undefined value. Carrier addresses that hold no register read
as 0. Counter read-back can miss an update still in the counter pipeline (up
to 3 cycles old).

Resets
------

The block has one clock domain and one reset. ``rst_n`` low clears every flop
at once: configuration returns to the reset values above, counters, F and W to
zero, queues and frames are emptied, and the partitions drop their frames
without finishing them. SRAM contents are not cleared and are never read before
they are written. ``rst_n`` is released through a two-flop synchronizer, so the
logic leaves reset on the second rising edge after ``rst_n`` rises.

While in reset, ``s_axis_tready``, ``m_status_tvalid`` and every
``m_frameC_tvalid`` are low, so no port accepts or offers a transfer. In the
first cycle after reset ends, ``s_axis_tready`` rises, and a beat offered
then is taken exactly as in any other cycle.

In test mode the synchronizer is bypassed and ``rst_n`` acts directly.

Ordering where requests meet
----------------------------

================================  ==============================================
Requests                          Outcome
================================  ==============================================
two configuration writes to one   the later command wins; commands never
register                          reorder
a write and a read of one         the read sees the write when it comes later
register                          in the packet, and the old value when earlier
a mask write and a packet of      the packet uses the new mask when its first
that stream                       word reaches the select stage after the
                                  write; the ingress order decides
a sequence read and a packet      a read after the packet's first word sees the
of that stream                    incremented value
a top counter read and the        the read sees all their updates
packets and commands ahead of it
a MODCOD write and a frame        the setting applies at the first frame that
close                             opens two or more cycles after
                                  ``modcod_valid``; a frame that is already
                                  open keeps its setting. At the top's ports,
                                  the first frame opened by a packet behind
                                  the write takes it when the switch's
                                  conditions hold, and so can the frame of a
                                  packet whose first word was accepted one or
                                  two cycles before the write
a MODCOD write and a              the switch applies the write only when
``setting_switch``                ``modcod_valid`` came three or more cycles
                                  before it
two MODCOD writes before the      only the later one is applied
switch
a queue write and a read of one   the read is started in the cycle after the
bank address                      write, never in the same cycle
an overhead charge and credits    both land; the charge adds in the cycle its
                                  pipeline ends, credits in their own cycle
a frame's credits and its         credits may come from the cycle after the
overhead charge                   report, and F[c] may be below zero until the
                                  charge lands
an overhead report and a          the rebuild may start in the report's cycle,
rebuild of the same carrier       and the charge starts after its second job
an overhead charge and the        the charge starts a cycle later
second job of a rebuild
a choice of a carrier and its     the word is charged at the old cost, and the
``setting_switch``                rebuild costs it again at the new one
a tag write and a tag-log read    the read waits for a cycle without a tag write
a counter update and its read     the read returns the value before the update
                                  of the same cycle
================================  ==============================================

Reorder window
--------------

Each stream's packets can leave on different carriers, so they reach the
receiver out of order. The skew bound limits how far a carrier's F may run
ahead of the others when it takes a packet, but the packet's own bytes then
take their time at that carrier's cost, and every shorter packet that a faster
carrier sends meanwhile overtakes it. No count of packets holds for every mix
of lengths and rates, so the window is given in time. A packet that is
overtaken by later packets of its stream reaches the receiver at most

    T = skew[c] + (B + 10 n + 9 + H) · cost[c]/4 + D + J + G

cycles after the first of those later packets, where:

* c is the packet's carrier, and cost[c] is in cycles per word;
* B is the packet's charged bytes, its payload plus 5;
* n is the number of frames that carry part of the packet, each adding its
  10-byte baseband header (1 unless the packet is fragmented);
* 9 bytes are one word's charge, by which F[c] can pass the skew bound because
  eligibility lags F by one cycle;
* H is the header and padding of the frame ahead of the packet on c, counted
  only when that frame's overhead charge had not landed at the packet's
  choice. Only a frame that closes as usual allows this, until its charge
  lands, so H is at most 15 bytes (10 of header and at most 5 of
  padding);
* D = 15 cycles is the delay from the choice of a packet's last word to the
  first beat of its frame on ``m_frameC_*`` when c was idle, so that the frame
  closes early, and its early close was granted at once. It is made up of 4 cycles to ``q_*``, 2 to pack the word and
  raise ``close_request``, 4 for the handshake up to the close, 1 for a packet
  header split across two words of the packer, and 4 from the close to the
  first beat (CRC-8, beat FIFO and output register). A lone one-word packet
  takes 14 cycles, and a lone packet of two or more words 1 to 3 cycles less
  after its last word. The split header's cycle comes with a burst of
  back-to-back packets, all chosen before the early close holds c. A header at
  lane 7 of the packer's 64-bit word takes a second cycle to place the tag of
  a packet of 4 bytes or more, and one at lane 4 puts its segment field across
  two words, so that a patch of the field takes two writes. Patches wait while
  whole words take the write port, and the frame closes only once they and the
  last partial word are written;
* J is the time from the choice of the packet's last word to the choice of
  the last word of the last packet that joins its frame before the early
  close holds c. The frame closes only after that word. J is at most the
  ingress time of the rest of a data field at 4 bytes a cycle, about 442
  cycles at rate 8/9 (1,769 bytes), plus any pause of the source inside those
  packets;
* G is the wait for the grant of that early close (see Early close). While
  ingress holds a word, G is at most L[c] counted cycles (462 at rate 8/9)
  plus the ingress time of the words that do not count: the rest of the
  packet in flight when c starts to wait (375 cycles for 1,500 bytes), the
  later words of packets that a carrier with a pending setting or with two
  closed frames takes ahead of c, configuration words and dropped words. A
  later word that waits at the select stage for its own carrier's bank adds
  its wait. This holds for every mask and skew setting. G ends sooner once another
  carrier qualifies, once c's frame fills and closes as usual, or once the
  select stage can no longer choose c, because c has left its skew bound or
  a word of a stream whose mask leaves c out has come. While c waits, every
  other carrier that can take a first word asks and is held, has a pending
  setting, or lacks the room that c has, so c takes the first words that
  wait unless a carrier with a pending setting or with two closed frames
  comes first. With ingress empty, c waits only while another carrier is
  held or asks. Each of them asks once at most, so G is then at most 14
  cycles for each other active carrier (5 from its grant to its close and 9
  from its report to the cycle after its charge lands), and the few cycles
  of a rebuild that holds one.

A packet reaches the receiver with the beat that carries its last byte, and T
counts from the earliest of the later packets to arrive. A setting switch on
c during the wait adds its gap on ``m_frameC_*``. The bound takes each cost as
the exact rate of its modulator. A modulator slower than its cost, or a faster
one on another carrier, lengthens the wait by the difference.

Example. Carriers 0 to 2 run at full rate (2.0 cycles a word) at rate 8/9
and carrier 3 at ModCod 1 and 16.0 cycles a word (0x0400), all with skew
bounds of 64 cycles, and one stream is masked to all four. A 1,500-byte
packet of that stream that opens a frame on the idle carrier 3 is charged
1,505 bytes and spans 5 frames of 374 data bytes (4 x 374 + 9). Packets that
join its last frame can fill the other 365 bytes of that data field, which
take about 91 cycles of ingress. If the other three carriers are all held
when that frame asks to close, and no configuration word or pending setting
comes meanwhile, its grant waits at most L[3] = 93 + 20 = 113 counted cycles
and the 375 cycles of a 1,500-byte packet in flight on another carrier, 488
in all. Its T is 64 + (1,505 + 50 + 9) x 4 + 15 + 91 + 488 = 6,914 cycles
(51 us).

The receiver must buffer, for each stream, every packet that the other
carriers in the stream's mask can deliver within T, taken for the slowest
carrier in the mask and the longest packet the stream sends. In the example,
the three full-rate carriers deliver up to 3 x 2 x 6,914 = 41,484 bytes in
that time, which can be as many as 6,914 one-byte packets (6 bytes each). The
receiver orders a stream by its 16-bit sequence numbers, so fewer than 32,768
of its packets may arrive within T, which limits the cost of a carrier that
takes long packets.

Normal-frame derivative
-----------------------

Release 3.0 is a derivative at 134.4 MHz whose carriers pack short or normal
FECFRAMEs (16,200 or 64,800 bits), as each carrier's setting says. Every
section above holds for it with the changes below. With every carrier at
short frames it behaves as release 2.1 does at 134.4 MHz, but for ``ID`` and
the width of ``m_frameC_tuser``.

Frame type
~~~~~~~~~~

Each carrier's setting holds a frame type beside its ModCod: 0 for short
frames, the reset value, and 1 for normal frames. Note that this is the
inverse of the TYPE bit of the DVB-S2 PLS code. The type is everywhere given
in this sense.

========================  ===================================================
Where                     Frame type
========================  ===================================================
MODCOD write              ``[5]``, written with ``[4:0]`` ModCod
MODCOD read               ``[5]`` active type, ``[13]`` pending type
``m_frameC_tuser[5]``     1 for a normal frame, constant for the frame
``modcod_value[5]``       partition port, with ``modcod_value[4:0]``
FRAMEB                    ``[21]`` type of the frame
========================  ===================================================

The MODCOD register of the derivative:

============  ==============  ====  ======================================  ===========
Address       Name            Acc.  Fields                                  Reset
============  ==============  ====  ======================================  ===========
0x0010 + 4c   MODCOD          RW    write [4:0] ModCod, [5] frame type      0x0707
                                    (commits the staged cost); read [4:0]
                                    active ModCod, [5] active type, [12:8]
                                    pending ModCod, [13] pending type,
                                    [15] pending
============  ==============  ====  ======================================  ===========

A type and a ModCod form one setting with the staged cost, so a type change
is a setting change and switches by the rules of Settings and ModCod
changes: it applies when the partition opens its next frame, never inside a
frame, and leaves a gap of at least one cycle on ``m_frameC_*``. A write
that changes only the type, or neither, still makes a new setting. The write
bits other than ``[5:0]`` are ignored, as before.

A MODCOD write is valid when its ModCod has a frame of its type. With type 0
the ModCods 1 to 10, 12 to 16, 18 to 22 and 24 to 27 are valid, as in release
2.0. With type 1 every ModCod from 1 to 28 is valid, rate 9/10 (11, 17, 23
and 28) included. An invalid write changes neither the staged cost nor the
pending setting and is counted in ``CONFIG_ERRORS``.

Normal frames
~~~~~~~~~~~~~

A normal frame is exactly Kbch/8 bytes of the normal-frame Kbch of its code
rate, laid out as in Frames: the 10-byte baseband header, the data field and
zero padding, in 16-bit beats with ``tkeep`` = 01 on the last beat when
Kbch/8 is odd. DFL, SYNCD, the packet headers, fragmenting, the 6-byte rule
for starting a packet and the early close are as for short frames.

===========  =====================  ======  ======  ==========
Code rate    ModCods                Kbch    Kbch/8  max data
===========  =====================  ======  ======  ==========
1/4          1                      16008   2001    1991
1/3          2                      21408   2676    2666
2/5          3                      25728   3216    3206
1/2          4                      32208   4026    4016
3/5          5, 12                  38688   4836    4826
2/3          6, 13, 18              43040   5380    5370
3/4          7, 14, 19, 24          48408   6051    6041
4/5          8, 20, 25              51648   6456    6446
5/6          9, 15, 21, 26          53840   6730    6720
8/9          10, 16, 22, 27         57472   7184    7174
9/10         11, 17, 23, 28         58192   7274    7264
===========  =====================  ======  ======  ==========

A packet continues across frames of different types as it does across
ModCods: the rest of a packet fragmented in a short frame opens the next
frame of its carrier whatever that frame's type is.

Ports of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ===============================================
Port                  Dir    Width  Description
====================  =====  =====  ===============================================
m_frameC_tuser        out    6      [4:0] ModCod, [5] frame type (1 normal),
                                    constant for the frame
m_frame_tuser         out    6      partition port, as ``m_frameC_tuser``
modcod_value          in     6      [4:0] ModCod, [5] frame type
overhead_bytes        out    13     header and padding bytes of the frame
switch_old_bytes      out    14     see Settings and ModCod changes
====================  =====  =====  ===============================================

Every other port keeps its width. An early close of a normal frame that
holds one 1-byte packet reports 7,274 - 6 = 7,268 on ``overhead_bytes`` at
rate 9/10, and 4,836 - 6 = 4,830 at rate 3/5. A frame that opens with a
1-byte continuation and closes early gives the largest report, 7,273 at
rate 9/10.

Registers and figures
~~~~~~~~~~~~~~~~~~~~~

``ID`` is ``[31:24]`` 0x48, ``[23:16]`` frame-type variant, ``[15:8]``
grade and ``[7:0]`` revision. The variant is 0x42 in every release of either
grade and 0x4E in the normal-frame derivative, which reads 0x484E0001
(134.4 MHz grade, revision 0x01).

F[c] is 29 bits in the derivative (u21.8), and FINISH reads it in
``[28:0]``. Three normal 9/10 frames can stand uncredited on one carrier,
since a buffer is freed while the padding of an early-closed frame still
drains, so W[c] reaches 23,122 bytes and F[c] 1,479,718 cycles at the
slowest cost, inside their 16 and 29 bits. F[c] never reaches its
saturation. The
16-bit skew bound covers two frame times of a normal 9/10 frame only up to a
cost of about 18 cycles a word, and a carrier at normal frames above that
cost is throttled by any bound.

The tag log keeps its ring of 128 slots. A frame overwrites its own first
tags from its 129th tag on, and ``LOGLOST`` counts each such write. A normal
9/10 frame of one-byte packets holds 1,210 tags. FRAMEB ``[15:0]`` counts a
frame's tags up to 65,535, which no frame reaches.

Ingress sustains one word per cycle at normal frames on the same terms as at
short ones, whatever the carriers' frame types and frame times (see
Throughput in *Holbaek-SCH plan*). The room for a long packet counts each
carrier's own data field, so a carrier with short frames is kept less full
than one with normal frames.

Every cycle figure stays: at most 11 cycles (9 used) from a packet's first
word to its first frame buffer write, D = 15 in the reorder window, and the
first beat of a frame 3 cycles after its ``overhead_valid`` at the earliest.
J in the reorder window grows with the data field, to about 1,816 cycles at
rate 9/10 in normal frames (7,264 bytes), and L[c] with the data field, to
1,836 cycles there.
The frame buffers are read in two cycles inside the partition, which no port
shows.
