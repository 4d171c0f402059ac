Holbaek-SCH plan
================

Holbaek-SCH spreads up to 16 bonded packet streams over four DVB-S2 carriers.
Every packet takes a sequence number for its stream, goes to the carrier that
will finish sending it first, and is packed there into short-FECFRAME baseband
frames. The block is built in IHP SG13G2 with one functional clock of
134.4 MHz (7.44 ns). It has two levels, the top ``holbaek_sch`` and the
hardened carrier partition ``holbaek_carrier``, which is placed four times as
``u_carrier0`` to ``u_carrier3`` from one netlist and one layout, all in R0.

What is seen at the ports and in the registers is specified in *Holbaek-SCH
interface*. This plan gives the structure behind it, the clocking and the
floorplan, and derives the main sizes and margins. Figures marked *estimate*
rest on planned cell counts or on hand calculation from the kit's views, and
are replaced by measured figures (see Measured figures) as runs come in.

Units and sizes
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 28 12

   * - Level
     - Units
     - SRAMs
     - Cells at ``NUM_STREAMS`` 32
   * - ``holbaek_sch``
     - ingress parser, sequence tagger, carrier selector, packet queue,
       configuration decoder, reset synchronizer and scan control
     - 4 x RM_IHPSG13_2P_256x32_c2_bm_bist, one queue bank per carrier
     - 22,923
   * - ``holbaek_carrier``
     - input stage, packer, baseband header with CRC-8, frame store, drain,
       tag log, per-stream counters
     - 2 x RM_IHPSG13_1P_256x64_c2_bm_bist (frame buffers),
       1 x RM_IHPSG13_2P_256x16_c2_bm_bist (tag log)
     - 13,471 each

The block holds 16 SRAMs and 76,807 cells. The cell counts are those of
synthesis in the ``freeze`` run, with buffers and ties, and the top's count
leaves out the four partitions.

``NUM_STREAMS`` (planned 16, accepted 8 to 32) sets the per-stream state,
which is most of the size at both levels. It sizes the sequence counters,
masks and packet counters in the top and the packet and byte counters in every
carrier. We set it at the first synthesis, within its range, to the value that
brings the total nearest 74,000 cells. That is 32, which came out 3.5% over
there against 6.1% under at 24, and the frozen RTL lands 3.8% over.
Throughput does not depend on it.

The specification estimated 15,000 cells per partition and 14,000 in the top.
The top came out larger because it holds 64 descriptor entries, 16 for each
queue bank, in about 2,000 flops, and because the finish-time loop builds both
outcomes of every carrier's update in parallel so that it closes in one cycle.
Each partition came out under its estimate. Nothing was padded or cut to move
these figures.

SRAMs, clock gates and synchronizers sit behind the wrappers in
``rtl/common``. The wrappers tie every BIST input inactive, ``A_DLY`` and
``B_DLY`` to 1 as the kit's datasheets require, and the bit masks to all ones
where a port never writes part of a word.

Targets
~~~~~~~

These are the specification's limits, and the margins in this plan are taken
against them.

==========================================================  ===================
Target                                                      Limit
==========================================================  ===================
first word at the west pins to its first frame buffer       11 cycles
write, without contention
sustained ingress while the four carriers drain             1 word per cycle
insertion, clock pin to any flop or SRAM clock pin          5.1 ns
skew over all flops and all SRAM clock pins                 0.7 ns
spread of the four partition clock port arrivals, per       0.25 ns
corner
hold buffers, in each partition and in the top              under 10% of cell
                                                            area
partition utilization (cells and macros over the core)      52%
plain channels between partitions                           40 um
static IR drop, per rail                                    3%
setup and hold uncertainty                                  0.22 ns, 0.05 ns
on-chip variation derate, early and late                    5%
==========================================================  ===================

Setup is met at the slow corner (1.08 V, 125 C), and hold at the slow and the
fast corners. The skew limit covers the 24 functional clock pins of the 16
SRAMs, since each two-port macro has both ``A_CLK`` and ``B_CLK``.

Pipeline and latency
--------------------

Edges are counted from the one that captures a packet's first word at the west
pins.

====  =======  ==============================================================
Edge  Level    Stage
====  =======  ==============================================================
1     top      ingress register with a two-entry skid buffer, so that
               ``s_axis_tready`` comes from a flop
2     top      parse of the stream ID, the configuration flag and the byte
               count from tkeep
3     top      select, where the mask and sequence counter are read and
               written back, the carrier is chosen and its finish time charged
4     top      queue bank write on port A
5     top      queue bank read on port B (cut-through)
6     top      read data captured by flops at the bank's pins, which drive the
               partition's ``q_*`` inputs
7     carrier  input register at the partition's west edge
8     carrier  packer, which inserts the packet header and aligns bytes into
               64-bit words
9     carrier  first frame buffer write
====  =======  ==============================================================

The path uses 9 of the 11 cycles and keeps two for timing fixes. Configuration
writes land in the select stage too, so a packet sees every command that
arrived ahead of it, and two back-to-back packets of one stream take
consecutive sequence numbers.

Every SRAM output is registered by flops placed at its pins with no logic
between. The reason is the kit's clock-to-output at the slow corner, 5.03 to
5.32 ns of the 7.44 ns period for the three macros (kit datasheets, Timing
Characteristics).

Data path
---------

Queue
~~~~~

All streams share one queue of four banks, one per carrier. A bank holds 256
words of 4 bytes, so 1,024 bytes. The carrier chosen at a packet's first word
fixes the bank for the whole packet. Each bank has its own write and read
pointers and a descriptor FIFO in flops (stream, sequence number, end
position, bytes of the last word). The FIFO has 16 entries, so that 64-byte
packets can fill the whole bank (1,024 / 64 = 16). ``s_axis_tready`` falls when
the chosen bank or its descriptor FIFO is full, which holds every stream.

A word is written on port A and read on port B no earlier than the next
cycle. The macro has no conflict handling between its ports (kit datasheet for
RM_IHPSG13_2P_256x32_c2_bm_bist, Introduction), so a read of the address being
written in the same cycle is never started.

Each partition has an input FIFO of 16 words behind its input register. It
raises ``q_stall`` from a flop when fewer than 8 words are free. At most 3
words already started in the top still arrive after that, so 5 words of the
threshold are margin.

Packet headers and frames
~~~~~~~~~~~~~~~~~~~~~~~~~

The packer puts a 5-byte packet header (tag and segment field) ahead of every
packet and aligns bytes into 64-bit words. The segment field is written with a
byte-masked write when the packet ends or the frame closes, so a packet is
forwarded before its end has arrived. The layout of the header, the frame and
the baseband header is given in *Holbaek-SCH interface*, sections Sequence
tags and Frames.

The 80-bit baseband header with its CRC-8 is built in registers at the frame
close and sent ahead of the data field, so the frame buffers hold only data
fields. The largest data field is 1,769 bytes (ModCods with rate 8/9), which
takes 222 of a buffer's 256 words. One buffer fills while the other drains.
A packet that does not fit is fragmented, and its continuation opens the next
frame without a new header.

A frame closes when its data field is full, when the next packet cannot start
in it (fewer than 6 bytes left), or by an early close. The early close uses
the ``close_request`` and ``close_ready`` handshake (*Holbaek-SCH interface*,
Early close), so every packet chosen for the carrier joins the frame before
the padding is counted.

Tag log
~~~~~~~

The tag log is a ring of 128 slots in the 256x16 two-port macro. Slot k holds
entries 2k and 2k+1, which are written in the same cycle, one through each
port, so a tag can be logged every cycle. Read-back uses port B in a cycle
without a tag write. Each frame's first slot and an overwrite flag are kept in
flops for the last four frames. A ring is needed because one 8/9 frame can
start 294 one-byte packets (1,769 / 6), more than the 128 slots.

Drain and credits
~~~~~~~~~~~~~~~~~

A frame leaves in 16-bit beats. One cycle after each beat moves, the partition
returns the beat's bytes on ``credit`` with the frame's setting bit on
``credit_setting``. At every close it reports the frame's header and padding
bytes on ``overhead_bytes``. The only logic allowed between a port and a flop
is the advance of an output stage by its own tready, because a valid/ready
sender must see tready in the cycle of the transfer.

Finish-time loop
----------------

The selector keeps a finish time F[c] and the outstanding bytes W[c] for each
carrier, updated every cycle by the rules of *Holbaek-SCH interface*, section
Carrier choice. A packet whose first word is at the select stage takes, of the
eligible carriers in its stream's mask with room for a long packet, the one
with the lowest F from the previous cycle, so back-to-back one-word packets
each see the charge of the one before. Without such a carrier it takes the
one with the most room (see Throughput).

Units
~~~~~

The cost is kept as an unsigned u8.6 number of cycles per 32-bit word, and
we charge it by the byte at cost/4. One LSB of cost is 1/64 cycle per word,
which is 1/256 cycle per byte, so a byte charged or credited at cost c moves F
by exactly c LSBs of its u20.8 value. Overhead and the rebuild after a setting
switch are integer products of bytes and costs in the same unit. Charges and
credits are therefore exact, and F is the cost-weighted sum of the bytes still
to be sent, with no rounding at all. Clearing F when W reaches zero guards the
state against a fault and is never needed for drift.

The cost's own resolution is a rate error, not a drift. A modulator that takes
1.5 bytes per cycle has a true cost of 2.667 cycles per word, which is written
as 171/64 = 2.672 (0.2% high). Charges and credits use the same value, so F
stays consistent and only its estimate of time is 0.2% long.

Worked example. Carrier 1 runs at full modulator rate, 2 bytes per cycle, so
its cost is 2.0 cycles per word (0x0080, the reset value). A 13-byte packet is
charged 5 + 13 = 18 bytes, 18 x 128 = 2,304 LSBs, which is 9.0 cycles. It
leaves in 9 beats of 2 bytes, each credited 2 x 128 LSBs, and F is back where
it started. At a cost of 173/64, the same packet is charged 18 x 173 = 3,114
LSBs and credited 9 x 346 = 3,114.

Widths
~~~~~~

W is bounded by the bytes a carrier can hold between the select stage and the
modulator. Each figure counts payload bytes plus 5 per packet, and each closed
frame counts whole.

=====================================================  ========
Where                                                  Bytes
=====================================================  ========
queue bank, 1,024 payload bytes in up to 16 packets    1,104
word between select and bank write                     9
words in flight between bank and partition (3)         27
input FIFO, 16 one-word packets                        144
packer registers                                       16
two frame buffers, two 8/9 frames of 1,779 bytes       3,558
total, largest W[c]                                    4,858
=====================================================  ========

.. list-table::
   :header-rows: 1
   :widths: 34 36 12 18

   * - Quantity
     - Largest value
     - Bits needed
     - Width in the specification
   * - cost, u8.6 cycles per word
     - 16,383 / 64 = 255.98
     - 14
     - 14
   * - W[c], bytes
     - 4,858
     - 13
     - 16
   * - F[c], u20.8 cycles
     - 4,858 x 16,383 = 79.6 M LSBs, 310,893 cycles
     - 19 + 8
     - 20 + 8
   * - ``overhead_bytes``
     - 10 + 1,768 padding = 1,778
     - 11
     - 12
   * - ``switch_old_bytes``
     - 3,558 (two frames at the old setting)
     - 12
     - 13
   * - skew bound, cycles
     - 65,535
     - 16
     - 16
   * - charge in one cycle
     - 9 bytes x 16,383 = 147,447 LSBs
     - 18
     - internal
   * - credit in one cycle
     - 2 bytes x 16,383 = 32,766 LSBs
     - 15
     - internal
   * - overhead charge
     - 1,778 x 16,383 = 29.1 M LSBs
     - 25
     - internal
   * - lowest F plus skew, for the eligibility compare
     - 310,893 + 65,535 = 376,428 cycles
     - 19 + 8
     - internal

F cannot reach the top of its range, so it needs no upper clamp. It is
clipped at zero. In correct operation F never reaches the clip while W is
above zero, because every credited byte was charged earlier, with one timing
condition. A frame's overhead is charged through a short multiplier pipeline,
while its header leaves in the frame's first beats. A frame holds at least 6
charged data bytes, which cover its first three credits, so the overhead
charge must land no later than the frame's fourth credit. Verification holds
that F is never clipped while W is above zero.

The skew bound holds two frame times of the largest frame only for a cost up
to 65,535 x 4 / (2 x 1,779) = 73.7 cycles per word, which is a carrier at 1/37
of full modulator rate. A slower carrier is throttled even at the largest
bound, in the same way as any carrier whose bound is set below two of its
frame times.

Eligibility
~~~~~~~~~~~

A carrier is active when the mask of some stream below ``NUM_STREAMS`` holds
it, and the lowest F is taken over the active carriers only. Carrier c is
eligible when F[c] is at most that lowest F plus skew[c] and no setting
switch, rebuild or early close granted to it holds it. Eligibility is registered, so it lags
one cycle, while the choice always uses F from the previous cycle.

The loop from F through the four-way minimum, the comparison against the
eligible set, the choice, the charge select and the adders back to F is the
top's hardest path, and it must close in one cycle. Credits enter at the final
adders, late in it, and the eligibility compare sits outside it behind its own
register. The room for a long packet and its order are worked out behind
registers too, one carrier a cycle, and add one gate after F's comparators.

Configuration and the setting switch
------------------------------------

Configuration packets carry one command per beat, which takes effect in the
select stage (register map in *Holbaek-SCH interface*, Configuration). A
carrier's ModCod and cost form one setting. A ``COST`` write stages a cost,
and a ``MODCOD`` write makes the staged cost and the new ModCod the pending
setting, which the top passes on ``modcod_valid``.

The partition applies the pending setting when it opens its next frame,
provided every byte of frames older than the current setting has been
credited, and never within 8 cycles after an ``overhead_valid``. It then
toggles its setting bit and reports ``switch_old_bytes``. Because at most two
settings are in flight, the top keeps one cost per setting bit, and credits
and overhead are taken off at the cost of the bit they carry. The top then
rebuilds F[c] by the formula in *Holbaek-SCH interface*, Settings and ModCod
changes, and holds the carrier ineligible while it does.

Worked example. Carrier 2 fades from cost 2.0 (128) to cost 4.0 (256). At the
switch, W'[c] is 2,300 bytes, of which ``switch_old_bytes`` gives 2,000 in
frames built at the old ModCod. The other 300 are in the queue and will be
sent at the new ModCod. The rebuild gives 2,000 x 128 + 300 x 256 = 332,800
LSBs, so F[c] = 1,300 cycles. Before the fix, crediting the 2,000 old bytes at
the new cost would have taken off 1,000 cycles too many.

A mask write takes effect at the stream's next packet, and a skew write at
packets whose first word reaches the select stage two or more cycles after
it, because eligibility is registered.

Throughput
----------

Ingress sustains one word per cycle (32 bits at 134.4 MHz, 4.3 Gb/s) for any
mix of packets up to 1,500 bytes whose bytes, with their overhead, the four
carriers can drain. At full modulator rate each carrier takes 2 bytes per
cycle, so the four take 8.

A packet of L bytes enters in ceil(L/4) cycles and puts L + 5 bytes into a
frame. A frame that fills adds its 10-byte header and at most 5 bytes of
padding, because a new packet starts whenever 6 bytes are left. The overhead
factor is largest for the smallest frame, 384 / (384 - 15) = 1.041 at ModCod
1, and 1,779 / 1,764 = 1.009 at rate 8/9. A frame closes early, padded, only
when its carrier has sent everything ahead of it, so that padding takes drain
time that the mix left over at that moment.

=======  ======  ==============  ====================  ===================
L bytes  Cycles  Bytes a cycle   With ModCod 1 frames  With 8/9 frames
=======  ======  ==============  ====================  ===================
1        1       6.00            6.24                  6.05
2        1       7.00            7.29                  7.06
3        1       8.00            8.33 (too many)       8.07 (too many)
4        1       9.00            9.37 (too many)       9.08 (too many)
5        2       5.00            5.20                  5.04
8        2       6.50            6.76                  6.56
12       3       5.67            5.90                  5.72
64       16      4.31            4.49                  4.35
1,500    375     4.01            4.18                  4.05
=======  ======  ==============  ====================  ===================

Over L of 5 and more the worst case is L = 8, at 6.76 bytes per cycle, 15%
under the drain. Every packet of 5 bytes or more is therefore carried at one
word per cycle at full modulator rate, at any ModCod. Packets of 3 and 4 bytes
need more than 8 bytes a cycle and cannot be sustained alone, although a mix
that holds them can be, as long as its average stays under 8. Packets of 1
and 2 bytes happen to fit.

Drain to spare is not enough by itself, because the select stage takes one
word a cycle in ingress order and stops every stream when it cannot place
one. The selector therefore makes sure that the next first word always finds
a carrier that can take it, and one with room for a 1,500-byte packet
wherever a carrier has that room:

* A frame that fills holds nothing. Its header and padding, at most 15
  bytes, reach F a few cycles after its report, and the reorder window
  counts them (*Holbaek-SCH interface*, Reorder window). Only a granted
  early close, whose padding can be most of a data field, holds its carrier
  until its charge lands, and a setting switch holds it while F is rebuilt.
* Carriers that the lowest-F choice fills alike run dry alike and ask for
  early closes within a few cycles of each other. A grant never leaves the
  carriers without one that can take the next first word: one that is held
  by nothing, has room in its bank and descriptor FIFO and no pending
  setting, and has room for a long packet where any carrier has it. Where
  the grants would leave none, one asking carrier that could be that
  carrier waits (*Holbaek-SCH interface*, Early close). It stays eligible,
  and its frame takes the packets chosen for it meanwhile. A carrier with a
  pending setting does not count, since its next frame can open at the new
  setting and hold it for the rebuild.
* A carrier waits only while the select stage can choose it: it is
  eligible, and the stream of the data word at the select stage holds it in
  its mask. Keeping a carrier open that the waiting words cannot reach helps
  ingress no more than a grant does, and nothing would fill its frame. A
  wait also ends after L[c] cycles in which the word at the select stage is
  one that the carrier could take, L[c] being its data field in words plus
  20. The tail of a long packet on another carrier does not count, so it
  cannot end a wait that the next first word needs, and the delay that a
  wait adds to a frame has a bound for every mask and skew setting.
* A later word waits for its own queue bank, and with it every stream. A
  first word therefore prefers carriers with room for a long packet, worked
  out from W, the closed frames not yet sent and a lower bound of the
  carrier's rate, and without one takes the carrier with the most room
  (*Holbaek-SCH interface*, Room for a long packet). Because the grants
  keep such a carrier free, a packet of up to 1,500 bytes finds one
  whenever any carrier has that room.

The wait applies while a data word is at the select stage or any word is
behind it in ingress, and otherwise only while another carrier is held or asks,
so that the carriers that ask in step during a pause of the source are not
all held when it resumes. A wait with ingress empty ends when the other
holds do, so no frame stays open for good, and it adds at most 14 cycles for
each other carrier to the delay of the frame (*Holbaek-SCH interface*,
Reorder window). With one active carrier nothing
waits. The most-room choice is among the eligible carriers in the word's
mask whose bank has room, ties to the lower carrier. A choice by room can
take a carrier whose F is up to its skew bound above the lowest, which the
skew term of the reorder window covers, and so departs from a plain
earliest-finish choice. The room is up to five cycles old when a choice
reads it, which its margin of 47 bytes (five words) covers.

The claim assumes that every stream's mask holds every active carrier, that
no skew bound throttles a carrier and that each modulator takes data at the
rate its cost gives. Masks that split the carriers into groups can still see
every carrier of one group held while another group is free. A packet longer
than 1,500 bytes can still fill its bank when no carrier has room for it.
The workload's modulators take data at unequal rates, derived from its
packet mix so that their sum covers the offered bytes with overhead by at
least 10%. The run ``full_rate_small`` offers 5-byte packets with all four
modulators at full rate. The run ``close_in_step`` offers packets of 1, 2
and 7 bytes in every cycle with all four carriers at one ModCod (1, 5 or 10,
and at normal frames 4 or 9 with 5-byte packets in the derivative), and
``long_on_small_storage`` a mix of 5 to 1,500 bytes to carriers at unequal
rates and frame sizes. ``close_beside_full`` offers packets of 2 bytes, and
of 1 byte, in every cycle with all four modulators at full rate and the
carriers at unequal frame sizes: ModCods 1, 1, 10 and 27 in every order, and
five other mixes of short and long frames. ``long_after_held`` offers packets
of 1 and 2 bytes with 1.8% of 100 to 1,500 bytes, with every carrier at ModCod
1, 2, 5 or 10, or three carriers at ModCod 1 beside one at ModCod 2, and sends
a long packet while three carriers' early closes hold them. It times that
packet from the ports alone: a first trial finds the first beat of the
earliest closed frame on ``m_frameC_*``, and eight more repeat the traffic
with the packet at offsets from 18 to 4 cycles ahead of it. Each run prints its
words per cycle and fails below one.

Clocking
--------

Modes and reset
~~~~~~~~~~~~~~~

=====  =========  ====  ==============  ================================
Mode   SDC clock  Port  Period          Case analysis
=====  =========  ====  ==============  ================================
func   clk        clk   7.44 ns         scan_en = 0, test_mode = 0
shift  scan_clk   clk   40 ns (25 MHz)  scan_en = 1, test_mode = 1
=====  =========  ====  ==============  ================================

The functional clock is a quarter of the 537.6 MS/s DAC clock. The tester's
shift clock reaches the same pin through the chip's clock control, so the
block never sees both clocks at once and has no crossing between them. Both
modes use the same tree.

``rst_n`` asserts asynchronously and is released through the two-flop
synchronizer in the top, whose output also drives the partitions' ``rst_n``
ports. In test mode the synchronizer is bypassed. Full scan covers every flop
but the synchronizer's, and the clock gates (sg13g2_slgcp_1) take ``scan_en``
as their test enable.

Clock tree
~~~~~~~~~~

One tree starts at ``clk`` at the centre of the south edge. A root buffer
beside the pin drives a trunk west in the south strip on Metal5 and north in
the spine channel on TopMetal1, both with a double-width, double-spacing rule
and repeaters. The spine channel runs next to the partitions' west edges and
holds no SRAM, so the trunk does not cross the queue banks, which block Metal1
to Metal4. The trunk feeds the four partition clock ports, the top's flops
and the eight clock pins of the queue banks.

Each partition builds its own tree from its west clock port. It runs on a
trunk to the partition's centre and then branches, and its Liberty model
carries that insertion. The top balances each port's arrival plus the
partition's insertion against its own sinks. The kit's Liberty sets a fanout
limit of 8, which binds the tree too, so leaves drive at most 8 sinks.

The insertion estimate below uses sg13g2_buf_8 at the slow corner (0.18 ns
per 500 um stage on the double-width rule), the lengths of the floorplan (see
Floorplan) and about 3,000 flops in a partition (*estimate*).

============================================  ==========  ======  ===========
Segment                                       Length      Budget  Estimate
============================================  ==========  ======  ===========
pin, root buffer                                                  0.15 ns
south strip, pin to spine                     834 um              0.30 ns
spine, north to carrier 0's port              1,970 um            0.71 ns
balancing stage at the port                                       0.20 ns
**pin to any partition port**                             2.0 ns  **1.36 ns**
partition trunk, west port to centre          1,239 um            0.45 ns
four levels of fanout 8, with their spans                         0.90 ns
**partition port to any sink**                            2.4 ns  **1.35 ns**
**pin to any sink**                                       5.1 ns  **2.71 ns**
============================================  ==========  ======  ===========

The pin stands at the middle of the 3,407.76 um south edge, at 1,704 um, and
the spine's middle at 870 um, so the trunk runs 834 um west in the south
strip. Carrier 0's clock port is at the middle of its west edge, 1,996 um
above the die's south edge and 1,970 um above the middle of the strip. A
partition's centre lies 1,239 um east of its port, half of its 2,477.76 um
width.

The routed tree of this floorplan measured 3.02 ns from the pin to any sink
at the slow corner, with 0.91 ns to the partition ports and 1.94 to 2.07 ns
inside a partition. That is more than the estimate and inside the 3.5 ns that
we plan for. The top's trunk of sg13g2_buf_16 reaches the ports sooner than
estimated, while a partition has 4,586 clock sinks rather than about 3,000
and needs five levels of fanout 8.

The ports nearer the pin are delayed to carrier 0's arrival, and a tree
builder's detours add more, so we plan for about 3.5 ns. The two budgets add
up to 4.4 ns and leave 0.7 ns under the limit for the top's own sinks, which
sit within 0.1 ns of the partitions' window.

Skew
~~~~

The partitions' sinks lie in a window as wide as the port spread plus a
partition's own skew. The top's sinks lie within 0.1 ns of that window on
either side.

==============================================  =======
Share                                           Budget
==============================================  =======
inside a partition, flops and SRAM clock pins   0.2 ns
spread of the four port arrivals                0.1 ns
top sinks before the window                     0.1 ns
top sinks after the window                      0.1 ns
margin for corner tracking between the trees    0.2 ns
**total**                                       0.7 ns
==============================================  =======

The port spread is planned at 0.1 ns against its own limit of 0.25 ns. Skew is
measured flat, over both levels, in the clock arrival table (see *Holbaek-SCH
integration notes*, Hand-off views).

SRAM clocks
~~~~~~~~~~~

SRAM clock pins are ordinary sinks with no early offset. The read path has
enough slack without one.

===================================================================  ========
Read path, 2P 256x32 port B to its capture flop, slow corner         Time
===================================================================  ========
period                                                               7.44 ns
setup uncertainty                                                    -0.22 ns
clock to ``B_DOUT``, 5.34 ns at 0.19 ns clock slew and 10 fF, +5%    -5.61 ns
capture flop setup (sg13g2_sdfrbp_1)                                 -0.30 ns
wire from pin to flop                                                -0.02 ns
skew between the SRAM pin and its capture flop                       -0.05 ns
**slack** (*estimate*)                                               1.24 ns
===================================================================  ========

The frame buffer and the tag log are faster by 0.1 to 0.2 ns.

Partition boundary
~~~~~~~~~~~~~~~~~~

The queue words cross into a partition with no spare cycle, from the capture
flops at the bank's pins (edge 6) to the partition's input register (edge 7).
On these inputs an early partition clock costs setup and a late one costs
hold. On the partition's outputs (``credit``, ``overhead_*``, ``q_stall``) the
trade is reversed. Carrier 0, farthest from the pin, and carrier 3, nearest,
sit on opposite sides of it, which is why the port arrivals are balanced to
0.1 ns at each corner. The port budgets are given in *Holbaek-SCH integration
notes*, Port budgets.

Hold budget
-----------

The SRAMs need long hold times on their inputs, from the kit's Liberty views
at small slews.

==============================  ===============  ===============
Hold time of the SRAM input     Slow corner      Fast corner
==============================  ===============  ===============
data (``*_DIN``)                0.81 to 1.05 ns  0.32 to 0.41 ns
address (``*_ADDR``)            0.85 ns          0.34 ns
enables (``*_MEN`` and others)  0.37 to 0.41 ns  0.18 to 0.19 ns
==============================  ===============  ===============

A launching flop gives about 0.34 ns (slow) and 0.13 ns (fast) of
clock-to-output, so a data input needs about 0.8 ns more at the slow corner
and 0.3 ns at the fast one. One sg13g2_dlygate4sd3_1 gives 0.54 to 0.66 ns
slow and 0.24 to 0.32 ns fast, so each SRAM input needs one or two delay
cells. Inputs tied to a constant need none, and a byte enable that drives 8
mask pins needs cells only on its net.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Count (*estimate*)
     - Partition
     - Top
     - Limit
   * - SRAM input nets that switch
     - 218
     - 200
     -
   * - delay cells, one or two a net at 16.3 um2
     - 3,560 to 7,120 um2
     - 3,270 to 6,530 um2
     -
   * - cell area at 22 um2 a cell
     - 330,000 um2
     - 308,000 um2
     -
   * - SRAM hold cells, share of cell area
     - 1.1 to 2.2%
     - 1.1 to 2.1%
     - 10%
   * - with one more cell on each of about 100 inputs from the top
     - up to 2.7%
     -
     - 10%

The partition's inputs from the top are counted because a partition clock
that arrives late costs hold on them (see Partition boundary).

The fast corner pairs the standard cells' view at -40 C with the SRAMs' view
at -55 C, the only fast views that the kit has for them.

Floorplan
---------

The die is a rectangle about 1.5 wide to 1 tall, as the specification asks.
The four partitions stack north to south along the east side, carrier 0
northmost. Each takes its feeds from the top on its west side and drives its
frame stream straight out of the east edge. The top logic fills the region
west of the partitions, and its four queue banks are stacked in the
north-west corner.

Outline
~~~~~~~

The partition outline is set so that cells and macros fill 52% of the core
after routing. The partition is 140 rows (529.2 um) tall, which gives the die
its aspect (see Die), and its width follows from the area. The floorplan
script counts the synthesized cells at their scan flops' size, and adds the
12% that the first full pass grew from the scan netlist to the routed layout
(clock tree, hold cells, repair buffers and input diodes took 52.0% at the
floorplan to 55.8% routed).

=================================================  ===========================
Partition area                                     Value
=================================================  ===========================
macros, from the kit's LEF views                   2 x 93,180.5 + 57,520.6 =
                                                   243,882 um2
standard cells with scan flops, at the floorplan   379,981 um2
the same with 12% for layout growth                425,578 um2
core at 52%                                        1,287,423 um2
rows of 3.78 um in 529.2 um less margins           138 (521.64 um)
core width, whole sites of 0.48 um                 2,468.16 um
partition outline with margins                     2,477.76 x 529.2 um
                                                   (1,311,231 um2)
routed utilization at this outline, cells and      51.9%
macros over the core
=================================================  ===========================

The outline keeps the area fixed at RTL freeze, 1,311,521 um2, to within
0.03%, and the partition's sign-off holds it to 1%.

Die
~~~

The layout scripts place the partitions from their abstract, so the die width
follows the partition width.

==============  =======================  ====================================
Object          Size                     Place
==============  =======================  ====================================
die             900 + partition width    3,407.76 x 2,270.44 um (1.501 : 1)
                + 30 um by 2,270.44 um
partition       2,477.76 x 529.2 um      east side, carrier 0 northmost,
                                         140 rows of 3.78 um
channels        30.24 um                 between partitions, plain, no cells
east strip      30 um wide               top-owned, between the partitions
                                         and the east edge, for the 104
                                         ``m_frame*`` port buffers and their
                                         antenna diodes
south strip     52.92 um tall            top-owned, under carrier 3, kept at
                                         10% density for the clock root
                                         buffer and trunk
north margin    10 um                    above carrier 0, plain, no cells
top region      900 um wide              west of the partitions, full height
spine channel   60 um wide               east edge of the top region, full
                                         height, kept at 50% density for the
                                         clock trunk's repeaters and hold
                                         cells
==============  =======================  ====================================

The height is 52.92 + 4 x 529.2 + 3 x 30.24 + 10 = 2,270.44 um, where the
strip and the channels are 50 and 30 um rounded up to the 3.78 um row grid.
The width is 900 + 2,477.76 + 30 = 3,407.76 um, so the die is 3,407.76 /
2,270.44 = 1.501 wide to 1 tall. The floorplan check holds the aspect to 1.50
within 0.03 (``scripts/check_floorplan.py``, check ``floorplan:aspect``).

Two knobs set the aspect, the partition's height and the top region's width,
since the partition's area is fixed. The top region stays 900 um wide. It
must hold the 703 um queue banks with their 10 um halo and the 60 um spine
side by side, which takes about 780 um, and its banks and routed cells fill
about 50% of it (4 x 96,266.6 um2 of banks and 638,623 um2 of cells over
900 x 2,270 um). The height therefore does the work. Each row added to the
partition makes the die 15 um taller and 18 um narrower, so the aspect moves
by about 0.018 a row.

====  ===================  ======================  ======
Rows  Partition, um        Die, um                 Aspect
====  ===================  ======================  ======
139   2,495.52 x 525.42    3,425.52 x 2,255.32     1.519
140   2,477.76 x 529.2     3,407.76 x 2,270.44     1.501
141   2,460.0 x 532.98     3,390.0 x 2,285.56      1.483
====  ===================  ======================  ======

We take 140 rows, the nearest to 1.5. The outline fixed at RTL freeze was
514.08 um tall and gave a die of 1.575 : 1.

Macros
~~~~~~

Every macro has its signal pins on Metal2 along its south edge in R0, and its
supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) on upright Metal4 stripes. It
blocks Metal1 to Metal4. Orientations are chosen so that pins face the logic
that uses them.

.. list-table::
   :header-rows: 1
   :widths: 20 18 44 18

   * - Macro
     - Size (um)
     - Place
     - Orientation
   * - queue bank c (top)
     - 702.83 x 136.97
     - north-west corner of the top region, against the west side, stacked
       from the north edge in order 0 to 3. Banks 0 and 1 face each other
       across an 80 um channel that holds their capture flops and write
       logic, as do banks 2 and 3, with 20 um between the pairs.
     - banks 0 and 2 R0, pins south; banks 1 and 3 MX (DEF FS), pins north
   * - north frame buffer
     - 784.48 x 118.78
     - partition's north edge, east of the tag log
     - R0, pins south
   * - south frame buffer
     - 784.48 x 118.78
     - partition's south edge, under the north one
     - MX (DEF FS), pins north
   * - tag log
     - 419.95 x 136.97
     - partition's north edge, near the west end
     - R0, pins south

Stacking the frame buffers one above the other gives the packer and the drain
equal wires to both. The band between them is 284 um tall (521.64 - 2 x
118.78).

The queue banks block Metal1 to Metal4, so in bands across the top region,
with logic on both sides, they would leave hundreds of nets to cross them on
TopMetal1 alone. In the corner, each bank's pins face its capture flops, so
the SRAM read stays a short wire (see SRAM clocks). The long run to a
partition starts at those flops, which have the whole cycle up to the
partition's input register (see Partition boundary), about 2.0 mm for
carrier 3 (*estimate*). Each bank has a 10 um halo, and the 15 um of rows
beyond it on the pins' side are kept half free for the hold cells of the
bank's inputs.

Pins
~~~~

=====  ========================================  ==========================
Edge   Top pins                                  Partition pins
=====  ========================================  ==========================
west   ``s_axis_*``, ``m_status_*`` (56), from   ``clk`` near the middle,
       the foot of carrier 2 up to the lower     ``rst_n``, ``q_*``,
       banks' halo                               ``credit*``,
                                                 ``overhead_*``,
                                                 ``modcod_*``,
                                                 ``setting_switch``,
                                                 ``switch_old_bytes``,
                                                 ``close_*``, ``cfg_rd_*``,
                                                 scan (154 in all)
east   ``m_frame0_*`` to ``m_frame3_*``, each    ``m_frame_*`` (26)
       in line with its partition (104)
south  ``clk`` at the centre; ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` under the east half of the
       top region, west of the spine (24)
=====  ========================================  ==========================

The partitions route on Metal1 to Metal5 and TopMetal1. The top adds
TopMetal2, which it uses over the partitions for its supply straps only.

Power grid and IR drop
----------------------

A partition's grid has Metal1 rails, horizontal Metal5 straps that cross the
SRAMs' Metal4 supply stripes, and vertical TopMetal1 straps, which are its
supply pins. ``VDDARRAY!`` joins ``VDD``. The top has Metal1 rails, Metal5
straps over the queue banks and TopMetal1 straps in its own region, clear of
the spine channel. Its horizontal TopMetal2 straps run over the whole die and
tie down to the partitions' TopMetal1 pins. The grid stays
within the technology's DC current limits.

A cell in a partition sees the drop of the top's grid down to the partition's
pins plus the drop inside the partition, so the two levels share the limit.

==========================================  ========  ==========
Level                                       Share     At 1.2 V
==========================================  ========  ==========
top, from its pins to the partitions' pins  2.0%      24 mV
partition, from its pins to the cells       1.0%      12 mV
**total per rail**                          3.0%      36 mV
==========================================  ========  ==========

The top takes the larger share because it carries the current of all four
partitions over the long TopMetal2 spans. Each level is checked from its own
pins, at the power of the workload's activity.

Sizes and margins
-----------------

=================================  ==============  ==============  ==========
Figure                             Limit           Plan            Margin
=================================  ==============  ==============  ==========
latency, first word to first       11 cycles       9 cycles        2 cycles
write
drain needed, packets of 5 bytes   8 bytes a       6.76            15%
or more                            cycle
insertion (*estimate*)             5.1 ns          2.7 ns, plan    1.6 ns
                                                   3.5 ns
skew                               0.7 ns          0.5 ns          0.2 ns
port arrival spread                0.25 ns         0.1 ns          0.15 ns
SRAM read path slack (*estimate*)                  1.24 ns
hold cells, partition              10%             up to 2.7%      7.3%
(*estimate*)
partition utilization              52%             52%             set at RTL
                                                                   freeze
partition area                     1,311,521 um2   1,311,231 um2   0.02%
                                   within 1%                       under
die aspect                         1.50 within     1.501           0.029
                                   0.03
W[c]                               16 bits         4,858 bytes     13x
F[c]                               2^20 cycles     310,893 cycles  3.4x
IR drop per rail                   3%              1.0% + 2.0%     split in
                                                                   full
=================================  ==============  ==============  ==========

Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a later fix can be
made by a metal-only change of the routed layout. The spares are built with
the base layout, placed in groups on a grid over each level's placeable area,
and left idle with their inputs tied and their outputs open. A metal-only
change joins a spare's pins to the design's nets and leaves every base layer
as it is.

Group
~~~~~

Every group holds the same cells. The kinds follow from the fixes that a
metal-only change in this design has to make. The kit has no full or half
adder, so a counter bit is a flop, an XOR for its sum and an AND for its
carry. An equality compare takes an XNOR a bit and a NAND or NOR tree. The
change of ``KEEP_ERRORS`` from beats to packets, the first use of the spares,
needs one flop and five gates. Written with two AND and two NOR gates it
needs more of those kinds than a group holds, but the same function fits one
group's stock: the clock gate's enable as a mux that selects the tie-low
input once the packet is counted, and the flag's next state as an AND of an
inverted NOR and a NAND (see Metal-only change of the base top).

======================  ======================  =====  ==========  ================================
Kind                    Cell                    Count  Area, um2   Fixes it serves
======================  ======================  =====  ==========  ================================
flop                    sg13g2_sdfrbpq_1        1      63.50       register with reset and scan,
                                                                   counter bit
xor                     sg13g2_xor2_1           1      14.52       counter sum, inequality bit
xnor                    sg13g2_xnor2_1          1      14.52       equality bit
and                     sg13g2_and2_1           1      9.07        counter carry, enable
nand                    sg13g2_nand2_1          1      7.26        compare tree, general logic
nor                     sg13g2_nor2_1           1      7.26        compare tree, general logic
mux                     sg13g2_mux2_1           1      18.14       2:1 select
delay                   sg13g2_dlygate4sd3_1    1      16.33       hold or delay buffer
inverter                sg13g2_inv_1            1      5.44        polarity, and with nand an AND
diode                   sg13g2_antennanp        2      10.89       antenna repair of new nets
tie                     sg13g2_tielo            2      14.52       input ties of the group
**group**                                       13     **181.45**
======================  ======================  =====  ==========  ================================

The 16 tied inputs of a group (the flop's D and every gate input) share two
tie cells, eight pins each, because the kit's Liberty sets a fanout limit of 8.
A fix that needs more than one group's cells of a kind, such as a
compare of more than one bit, takes them from neighbouring groups.

Spare flops are ordinary sinks of the clock tree. A flop marked dont_touch
would stop the tree builder, and a leaf of this kit is full at 8 loads, so a
flop that joined the tree only in the metal-only change could break the
leaf's fanout or its skew with no buffer left to add. Each spare flop
therefore takes the level's clock, reset and scan enable when it is built, is
stitched into the scan chains like every other flop, and has only D tied. A
metal-only change joins only its D and Q. Q stays on its chain, so the new
logic must tolerate the flop's value in shift.

Spacing and timing
~~~~~~~~~~~~~~~~~~

Every register of a level must have each kind of spare within the level's
spare distance, measured as the Manhattan distance between cell centres.
Two kinds of path must time at that distance at the slow corner.

A new path, where the change's cone starts at a register within the
distance, runs through up to three gates of one group and ends at the
group's flop, takes about 2.6 ns at 400 um (*estimate*), against the 7.22 ns
of the cycle less the setup uncertainty. Every such path meets with the
level's slack to spare at either distance.

A detour, where a spare gate is put into an existing path, adds the gate
and up to twice the distance of wire. The added delay below was timed at the
slow corner from the kit's Liberty, for a sg13g2_nand2_1 driving the detour
into a spare gate whose output runs back to a sg13g2_sdfrbpq_1, with
0.2 fF/um for a Metal2 or Metal3 wire and its neighbours (*estimate*). The
wire's resistance adds under 0.01 ns at 400 um.

==========  ========  ========  ========  ========  ========
Spare gate  0 um      100 um    200 um    300 um    400 um
==========  ========  ========  ========  ========  ========
inv_1       0.06 ns   0.39 ns   0.71 ns   1.03 ns   1.34 ns
nand2_1     0.08 ns   0.43 ns   0.75 ns   1.07 ns   1.38 ns
and2_1      0.11 ns   0.41 ns   0.67 ns   0.92 ns   1.16 ns
mux2_1      0.24 ns   0.53 ns   0.81 ns   1.07 ns   1.32 ns
xor2_1      0.20 ns   0.57 ns   0.96 ns   1.35 ns   1.74 ns
==========  ========  ========  ========  ========  ========

The worst setup paths of both levels at release 1.3 are SRAM reads into
their capture flops at the SRAMs' pins, which no detour joins. The spares'
distance is therefore set per level against the worst slack of the paths
that a spare gate can join.

=================================  ======================  ======================
Figure                             Partition               Top
=================================  ======================  ======================
worst setup slack at release 1.3,  +1.313 ns, frame        +0.381 ns, queue bank
slow corner                        buffer read             read
worst slack of a path that a       +1.41 ns                +0.511 ns, finish-time
spare gate can join                                        loop
spare distance (check limit)       400 um                  200 um
groups                             14, by recovered area   52, on a grid of 179 x
                                                           188 um over the top
                                                           region and its spine
placement                          two rows of seven, on   5 columns, 12 rows,
                                   a grid of 352.6 x       points in a queue bank
                                   262.8 um                moved to its channel
farthest register, release 1.4     303 um                  187 um
detour at the distance             1.16 to 1.74 ns         0.67 to 0.96 ns
detour that fits the worst         every kind within       inv_1 137 um, nand2_1
joinable path                      400 um, except xor2_1   123 um, and2_1 134 um,
                                   (about 315 um)          mux2_1 93 um, xor2_1
                                                           84 um
=================================  ======================  ======================

In the partition a detour through one spare gate fits the worst joinable
path for every register within the distance, but for an XOR farther than
about 315 um. In the top the finish-time loop takes a detour only from a
group near it, at the distances in the table. The top's distance is set so
that a detour fits every path with 1.0 ns of slack or more, and a new path,
which starts and ends at registers, fits everywhere.

Share of cell area and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's outline stays as it is, and its utilization stays under the
52.5% that its check allows. At release 1.3 it reads 52.4844%, which leaves
200 um2. Its spares are paid for by the repair-buffer area that the
partition recovers in release 1.4 (``runs/area_1_4.rst``), so the partition
gets one group for each 181.45 um2 recovered, rounded down, and keeps at
least 0.05 points (about 640 um2) under the check, measured on the routed
partition with its spares in place. The recovery freed 2,701 um2, which
gives 14 groups.

======================================  ==============  ==============
Figure                                  Partition       Top
======================================  ==============  ==============
groups                                  14              52
spare area                              2,540 um2       9,435 um2
cell area at release 1.3                431,851 um2     668,055 um2
spare share of cell area                0.59%           1.41%
spare flops, all instances              56              52
spare flop power, at 8 uW a flop        0.45 mW         0.42 mW
======================================  ==============  ==============

A spare flop runs at the full clock rate, and with its share of the tree it
draws about 8 uW. The 108 spare flops of the block add about 0.86 mW to the
52.74 mW of release 1.3 at the workload, which stays under the 56.5 mW goal.
The tied gates and diodes draw leakage only.

The partition cannot take what the top's spacing would give it, about 28
groups (5,080 um2). Its smaller set cannot take:

- an XOR detour into a path within 0.45 ns of the partition's worst
  joinable slack for a register more than about 300 um from a group;
- a counter of more than one bit, or a compare of more than one bit, in one
  place, since the next group is 263 to 353 um away;
- a change that needs more than 14 flops, or more than 14 cells of any
  one kind, in the partition.

Place
~~~~~

Spares are placed after global placement, before the scan chains are
stitched, so that the chains and the clock tree find the spare flops as they
find any other. A group's cells sit side by side in two rows at the legal
place nearest its grid point, and are fixed there, so that the detailed
placer moves the base's cells around them. Groups stay out of the macros and
their halos, the hold cell bands, the partition's clock trunk strip, and in
the top the channels between partitions, the north margin, the east strip,
the spine channel, the south strip and the queue banks' halos. A grid point
that falls in such an area moves to the nearest legal place within one
pitch. A point whose place comes within half a pitch of another group is
dropped, which in the top leaves one group in each queue bank channel for
each column.

Ties and repair
~~~~~~~~~~~~~~~

Every gate input and every spare flop's D is tied low by the group's own tie
cells, and every output is left open. The tie cells, their nets and the
spare gates are dont_touch, so the tie clusters of the placement stage,
design repair, the clock tree builder and hold repair leave them alone. The
spare flops themselves are not dont_touch (see Group). The diodes are placed
unconnected. A metal-only change joins a diode to any new net that the
antenna check finds over its ratio, since no diode can be added later.

Hold cells
~~~~~~~~~~

The hold cell share counts only the cells that hold repair added. Idle
spares, whose inputs are on spare tie nets and whose outputs are open, are
left out of the share's cell area, and an idle spare delay cell is counted
apart from the hold cells. A spare delay cell that a metal-only change has
taken counts as a hold cell, and so does any delay cell that is not on a
spare tie net, whatever its name.

Hand-off
~~~~~~~~

The hand-off gives each level's spare list from its final layout, one row a
spare cell.

==========  ==========================================================
Column      Content
==========  ==========================================================
instance    instance name, ``spare_GROUP_KIND`` with an index where a
            kind appears twice in a group
group       group number
kind        kind of the Group table
master      kit cell
x_um, y_um  placement origin in the level's coordinates
orient      placement orientation
state       ``idle``, or ``used`` once a metal-only change has taken it
==========  ==========================================================

Revision cells
--------------

The low byte of ``ID`` becomes the block's revision field. It is drawn by a
new wrapper, ``hb_revision``, which holds one pair of kit cells per bit: a
tie-high (``sg13g2_tiehi``) and a tie-low (``sg13g2_tielo``), placed side by
side, with fixed instance names (``g_bit[i].g_cells.u_high`` and
``g_bit[i].g_cells.u_low`` under ``u_config.u_revision``). A parameter of the
wrapper chooses the cell that drives each bit, and the other cell's output is
left open. ``sch_config`` reads
``ID`` as ``{24'h484200, revision}``, and the base sets the revision to 0x01,
so the base reads 0x48420001 exactly as releases 1.0 to 1.3 do.

Both cells of every bit must survive synthesis and layout. Synthesis gets a
list of instance patterns that it must not touch (empty for the earlier
releases, so they synthesize as before), which keeps the unloaded cell and
stops the tie value from being folded into the read-back mux. The layout sets
``dont_touch`` on the same 16 instances and the nets they drive, so that
neither the tie-cell repair nor any other repair moves, shares or removes
them, and the stage stops when the pattern finds any other number of cells.
Because the cells are kit cells behind a wrapper, the read-back logic sees
eight ordinary nets and builds the same mux input for every bit.

A metal-only change of a bit moves its net from one cell's output to the
other's. Revision 0x02 swaps bits 0 and 1 (bit 0 from tie-high to tie-low,
bit 1 from tie-low to tie-high). In the RTL it is only the wrapper's parameter,
so the changed netlist differs from the base in the two bit nets alone.

New ``KEEP_ERRORS`` logic
~~~~~~~~~~~~~~~~~~~~~~~~~

``KEEP_ERRORS`` will count packets that hold at least one keep error, once per
packet, at the packet's first beat with a keep error. The change sits in
``sch_select``, where the per-beat event ``keep_error_seen`` (``beat_taken``
and ``beat_keep_error``) is formed, and it changes only the enable of the
counter's existing clock gate (``u_config.u_keep_error_gate``), not the
counter.

One register, ``keep_error_counted``, holds a counted keep error until a first
beat is at the select stage. A packet has already been counted when the flag
is set and the select stage does not hold a first beat (``beat_valid`` and
``beat_first``, both ingress registers). The gate's enable becomes the old
event without the already counted case, and the flag loads the old event or
the already counted case. The new logic therefore reads two ingress registers,
the old enable net and its own register, and needs no clear at a packet's last
beat, which would need ``beat_taken`` (an unnamed net in the netlist).

In spare cells that is one scan flop (D and Q only, clocked by ``clk``) and
four two-input gates (two NAND, one AND, one XNOR). Because a first beat
disregards the flag, the count is right from the first packet after reset
whatever the flag powers up as, but the spare flop should still have its reset
pin on the top's synchronized reset so that equivalence can pair it with the
RTL register.

Held pins
---------

From release 1.4 every pin of both levels keeps the shape, layer and place
that it has in release 1.3's final layout, so that a chip routed to the
block's pins can take any later release. Each level's pins stand in a pin
table, generated from release 1.3's final DEF and committed with its
generator. The table holds the die, and for every pin its direction, status
and shapes, the supply straps included.

A release that holds its pins names its level's table in its layout
settings. The floorplan then places every signal pin from the table in
place of the partition's pin placer and the top's computed pins, with the
status that release 1.3 gave it (PLACED for the partition's signal pins but
``clk``, FIXED for the rest). The stage stops when a terminal of the netlist
is missing from the table, when the table names a terminal that the netlist
lacks, when a direction differs, or when the die is not the table's. The
outlines of both levels therefore stay those of release 1.3, 2,477.76 x
529.2 um for the partition and 3,407.76 x 2,270.44 um for the top. The
supply pins are the power grid's straps, and stay in place as long as the
grid's settings and the outline do.

Sign-off's frozen check keeps every signal pin's shapes and the order of
pins along each edge against a pins-only DEF that the build writes from the
table, so it needs no release 1.3 layout. It does not look at supply pins,
so the project's own comparison of each final DEF with its table, supply
pins included, runs with the release's checks. A new or renamed port is an
interface change and needs a new table.

Metal-only change of the base top
---------------------------------

Release 1.4's top is made from the routed base top by changing wires only.
The base carries spare groups at both levels (a scan flop with reset, xor2,
xnor2, and2, nand2, nor2, mux2, an inverter, a delay cell and two antenna
diodes, each group with its own tie-low cells) and the revision cells
behind ``hb_revision``. Every cell of the base stays where it is, at its
size, and only Metal1 and the layers above it, with their vias, change. The
partition's layout is not touched, so the 1.4 top reads the base's
partition build and timing views.

Mapping the new logic
~~~~~~~~~~~~~~~~~~~~~

The change's RTL patch goes onto the base's RTL, and the patched RTL is
synthesized with the base synthesis's choices of operators and the same
kept revision cells. The mapping first checks that the routed base has the
base synthesis's function at every endpoint, with scan held off. A revision
bit is a scope with one tie-high and one tie-low cell, and its swap trades
the two cells' nets. The endpoints that still differ from the changed
netlist, and the new registers, define the new logic. Each such cone is
walked back until a net of the layout carries the same function, found by
structure or else by simulation signature and the same support. Reuse by
signature is no proof, so the equivalence checker proves the result.

The cone is expressed in the spare kinds twice, as synthesis built it and as
rebuilt from its truth table where it has six leaves or fewer, and the form
with fewer gates is kept. Only the free spares within a distance of the
change count at first, and the distance doubles until they suffice. Each
gate then takes the nearest free spare of its kind, and a new register a
free spare flop whose clock and reset carry the register's own. The edits
are written as connect and disconnect commands only, and the tool simulates
the edited netlist against the changed one before writing them. It reports
every spare used and the distance from each of its pins to the pins that it
joins.

For the keep-error change this takes one spare flop and about six gates
(and2, nand2 and inverters) from groups around ``sch_select`` and the
counter's clock gate, and no spare for the two revision bits.

Routing, antennas and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The edits are applied inside an incremental global route on the routed base,
and every net whose pins changed loses its wires. Detailed routing wires
those nets and may move other wires aside on any routing layer, but no cell
moves, so the front-end layers and the fill stay as they are. The router
cures antennas with metal bridges, which add no cell. A net still over the
ratio takes the free spare diode nearest its gates and is routed again. No
repair runs: an endpoint that misses hold after the change takes a free
spare delay cell in front of it, and a setup miss is mended only by another
choice of spares. The final stage extracts the layout, times it at both
corners and proves its netlist equal to the changed RTL with scan held off,
once with ``test_mode`` at 0 and once at 1. Sign-off's ``frozen`` check
compares the layout with the routed base's DEF, keeping ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline``. The change needs no
exception there.

Limits of the spares
~~~~~~~~~~~~~~~~~~~~

A group holds one cell of each kind and the groups stand about 180 um
apart, so a second cell of one kind comes from a neighbouring group, with a
wire of that length. Spare flops are sinks of the clock port's tree on the
block's common reset, so a new register behind a clock gate, on another
reset or resetting to 1 cannot be made. The groups have no tie-high cell
and no buffer but the delay cell. Logic inside the partition cannot change.
A cone whose structure the layout's repairs changed beyond what signatures
find is copied as synthesis built it, which can need more spares than lie
near the change.

Measured figures
----------------

The measured column comes from the release run (``release_1_0``, commit
d0c7af9), which rebuilt both levels from a clean checkout at the floorplan
above.

=====================================  ==========  ==============  ===========
Figure                                 Estimate    Measured        Run
=====================================  ==========  ==============  ===========
cells, partition                       15,000      13,471          release_1_0
cells, top                             14,000      22,923          release_1_0
partition outline at 52%               2,143 x     2,477.76 x      release_1_0
                                       515 um      529.2 um,
                                                   52.29% routed
die                                    about       3,407.76 x      release_1_0
                                       1.5 : 1     2,270.44 um,
                                                   1.501 : 1
insertion, slow corner                 2.7 ns      3.183 ns        release_1_0
skew, flat over both levels            0.5 ns      0.179 ns slow,  release_1_0
                                                   0.088 ns fast
port arrival spread, each corner       0.1 ns      0.002 ns        release_1_0
hold cell area, partition and top      up to 2.7%  1.59%, 1.00%    release_1_0
static IR drop, partition and top      1.0%, 2.0%  0.051%, 0.083%  release_1_0
``ingress_words_per_cycle``            1.0         1.0             release_1_0
SRAM read path slack, slow corner      1.24 ns     0.474 ns        release_1_0
=====================================  ==========  ==============  ===========

The queue banks' read path, from a bank's clock pin to the ``q_data``
capture flops, has 0.47 ns at the slow corner on sign-off's parasitics,
against the 1.24 ns estimate. It meets, and it is not the top's worst path.

153.6 MHz grade
---------------

Release 2.0 builds both levels again for a 6.51 ns clock, a quarter of the
614.4 MS/s DAC clock of the faster modulator back ends. It keeps release
1.4's outlines, pins, function and every cycle figure of the interface, so
that a chip can take either grade. The 0.93 ns comes from the clock plan,
from placement, and from logic restructured inside its own cycles. Every
limit but the period stays as it is, and the I/O budgets keep their absolute
values, so the time left inside shrinks to 3.29 ns on the west edge, 2.94 ns
for the ``m_frame*`` outputs and 2.59 ns for ``m_frame*_tready``.

Deficits
~~~~~~~~

Flat timing is the target. It reads the kit's own Liberty, about 0.16 ns
slower on the worst path than sign-off's copy. We timed release 1.4's routed
layouts flat with the grade's constraints (run ``grade-deficits`` in
*Holbaek-SCH runs*). The worst setup slack is -0.814 ns, and 25 groups of
paths miss. Each group below is named by its start and end registers.

========================================================  =========  ========  ============
Group (start to end)                                      Worst      Failing   Plan
========================================================  =========  ========  ============
bank ``write_pointer`` to ``u_finish.outstanding``        -0.814 ns  35        loop, accept
partition ``overhead_bytes`` to ``finish_time``           -0.667 ns  29        loop
partition ``credit`` to ``finish_time``                   -0.662 ns  29        loop
``finish_time`` to ``eligible``                           -0.661 ns  4         loop
``write_pointer`` to descriptor clock gates               -0.655 ns  51        accept
``outstanding`` to ``finish_time``                        -0.643 ns  44        loop
partition ``credit_setting`` to ``finish_time``,          -0.567 ns  62        loop
``old_bytes``
bank ``B_DOUT`` to ``q_data``                             -0.536 ns  70        bank read
``operand_cost`` to ``product``                           -0.526 ns  8         multiplier
``beat_table_index`` to descriptor ``entry_tag``          -0.457 ns  29        accept
``beat_data`` to ``u_config.reply_value``                 -0.455 ns  48        accept
``write_pointer`` to stream clock gates                   -0.440 ns  30        accept
``write_pointer`` to ``write_pointer``                    -0.420 ns  9         accept
``product_kind``, ``operand_valid`` to operands           -0.334 ns  19        multiplier
``rebuild_snapshot`` to ``adjust``                        -0.328 ns  8         multiplier
partition ``q_stall`` to ``read_pointer``                 -0.312 ns  3         accept
``beat_table_index`` to ``stream_packets``                -0.304 ns  95        accept
``write_pointer`` to ``descriptor_write``, ingress        -0.275 ns  35        accept
registers and ``s_axis_tready``
``finish_time`` to ``descriptor_write``, ``beat_data``    -0.032 ns  3         accept
to ``word_mask``
``u_config`` counters                                     -0.006 ns  1         placement
========================================================  =========  ========  ============

Three causes account for nearly all of it. The queue banks' capture flops
sit away from the pins behind a repair buffer, and their clock gate's branch
comes 0.38 ns before the macro's clock. The finish-time loop and the
partitions' loop ports carry about 4 ns of logic after their late inputs.
The bank's room test and the accept decision that it feeds reach every
enable of the select stage.

Queue bank read
~~~~~~~~~~~~~~~

The worst bank read of release 1.4 (bank 2, ``B_DOUT[24]``) breaks down as
follows at the slow corner with the 5% late derate.

=======================================================  ========  ========
Part                                                     1.4       Grade
=======================================================  ========  ========
period less setup uncertainty                            6.29 ns   6.29 ns
clock to ``B_DOUT`` (0.07 ns clock slew, 27 fF)          5.61 ns   5.61 ns
output load and wire (repair buffer sg13g2_buf_1)        0.52 ns   0.05 ns
capture setup (0.54 ns data slew, 0.30 ns at 0.13 ns)    0.48 ns   0.30 ns
macro clock after capture clock                          0.38 ns   -0.15 ns
clock reconvergence credit (not counted for the grade)   -0.26 ns  0 ns
**slack**                                                -0.45 ns  +0.48 ns
=======================================================  ========  ========

The read closes without a change of structure. The 32 capture flops of each
bank are placed in the row under the bank's ``B_DOUT`` pins, in pin order, so
that each pin drives one flop over less than 20 um with no buffer. The flops'
clock gate and its branch are held 0.15 ns after the macro's clock pins. The
bank's clock pins and input flops keep their arrival, so the bank's own
setup and hold are as in release 1.4. The capture flops' hold against the
macro's clock to output (1.87 ns at least at the fast corner) loses 0.15 ns,
which it has. The delay cells in front of the clock gate move its clock
later than its enable's launch, which costs the enable up to 0.1 ns of hold
for each cell at the fast corner, and hold repair pads it where needed.

Finish-time loop
~~~~~~~~~~~~~~~~

The loop's three one-cycle paths (F to F, F to eligibility, and the
partitions' credit and overhead ports into F) miss by up to 0.67 ns, and the
bank's room test enters them at the choice. Skew can't help the loop itself.
``sch_finish`` keeps its name, ports and registers and is restructured
inside the cycle.

- Every outcome of a carrier's update is built from registers in parallel,
  for no credit, one and two credited bytes at each setting's cost, with the
  overhead bytes, the clamp and the zero test of the outstanding count. The
  late inputs (``credit``, ``credit_setting``, ``overhead_valid``, the
  choice and the bank's room) only select among them.
- Eligibility compares each carrier with every active one directly,
  F[c] at most F[i] plus skew[c] for every active i, which is the same test as
  against the lowest active F and needs no selection of that F. Both sides
  are compared as unsigned values of the finish-time register, whose top bit
  marks a deficit, so a carrier in deficit orders above every other one and
  never limits another's eligibility, as in release 1.4.
- The overhead multiplier's operands are selected one stage earlier where
  the register set allows it.

The restructured unit is proved equal to release 1.4's by the equivalence
checker, and the unit testbench runs unchanged on it.

Accept and queue paths
~~~~~~~~~~~~~~~~~~~~~~

A bank's room for a first word and for a following word is derived from its
registered pointers by equality tests rather than a subtraction and compare.
Every consumer of the accept decision (descriptor FIFO clock gates, stream
counter clock gates, write pointers, skid buffer, ``s_axis_tready``) builds
both outcomes and takes the decision last. The ingress stage decodes the
stream index one-hot for the stream table and the descriptor tag, and the
configuration decoder decodes the read address ahead of the reply mux. The
registered ``q_stall`` from a partition selects the read pointer's next value
last.

Partition ports
~~~~~~~~~~~~~~~

The partition's port budgets were set from flat timing at 7.44 ns. At
release 1.4 the loop outputs left the partition 1.6 to 1.75 ns after its
mean clock arrival, and the top used the rest and more. The grade's budgets
come from that reading, with the top's side shortened by the late selects
above.

==========================================  ========  ========  ==========================
Ports                                       1.4       Grade     1.4 flat reading at 6.51 ns
==========================================  ========  ========  ==========================
``q_*``, settings, read requests,           4.0 ns    4.0 ns    top side 0.5 to 2.6 ns,
``close_ready`` (inputs)                                        slack +2.0 ns or more
``rst_n`` (input)                           3.0 ns    3.0 ns    top side 2.95 ns, slack
                                                                +0.46 ns
``credit``, ``overhead_*``,                 4.0 ns    4.2 ns    partition side 1.6 to
``credit_setting``, ``setting_switch``,                         1.75 ns, slack to -0.67 ns
``switch_old_bytes`` (outputs)
``q_stall`` (output)                        3.5 ns    4.2 ns    partition side 1.73 ns,
                                                                slack -0.31 ns
``close_request``, ``cfg_rd_*`` (outputs)   3.0 ns    3.0 ns    slack +1.0 ns or more
``m_frame_tready`` (input)                  3.9 ns    3.9 ns    chip budget plus the strip
``m_frame_*`` (outputs)                     3.55 ns   3.55 ns   chip budget plus the strip
==========================================  ========  ========  ==========================

The loop outputs keep their cells at size in the partition's area recovery,
as in release 1.4.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronizer's second stage drove the four partitions' ``rst_n`` ports
through a chain of eleven repair buffers (2.95 ns to carrier 0). A planned
distribution like the clock trunk, from the synchronizer in the south strip
up the spine with sg13g2_buf_16 repeaters and one driver beside each
partition's port, is the intended form, but release 2.0 does not build it:
the repair's buffer tree stays, and the grade's flat recovery slack from the
synchronizer into the partitions is +0.600 ns (release run). The block
still leaves reset on the second rising edge after ``rst_n`` rises, since
the synchronizer and its two stages are unchanged.

Groups within 1 ns
~~~~~~~~~~~~~~~~~~

These groups pass at 6.51 ns by less than 1 ns in the same reading. None
needs a change of logic.

==================================================  ========  ===============================
Group                                               Slack     Cause and plan
==================================================  ========  ===============================
partition read-back address to ``cfg_rd_data``      +0.134    32-stream counter mux; kept
                                                              at size
partition input stage to packer, store, tag log     +0.134    ``read_select`` fan-out of the
                                                              input FIFO; placement
partition counters                                  +0.208    29-bit increments; none
partition header CRC                                +0.268    none
partition packer to drain, tag log                  +0.297    none
``rst_n`` recovery, synchronizer to partitions      +0.463    planned distribution above
``m_status_tready`` to ``u_config``                 +0.469    west budget; none
partition settings to ``u_finish``                  +0.475    late select in the loop
``m_frame_tready`` to partition drain               +0.585    chip budget; none
``u_config`` to ``u_finish``                        +0.676    none
==================================================  ========  ===============================

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

Each level's tree is fixed by the plan, and the flow builds it with the tree
builder's choices held to the plan's cells and targets.

The top keeps release 1.4's trunk. A sg13g2_buf_16 root beside the pin drives
the south strip on Metal5 and the spine on TopMetal1 with sg13g2_buf_16
repeaters every 600 um on a double-width, double-spacing rule, to a hub wire
with one sg13g2_buf_16 driver beside each partition's clock port and one
beside the root of the top's leaves. The builder makes the leaves from
sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 in clusters of eight within
80 um, to a skew of 0.08 ns. Chains of sg13g2_buf_4 in front of the port
drivers or the leaf root then balance the top's mean arrival with the
partitions'. Last, delay cells go in front of each queue bank's read data
clock gate until its capture flops lie 0.15 ns after the bank's ``B_CLK``
(see Queue bank read).

The partition keeps its trunk of sg13g2_buf_8 every 300 um from the west
port to the centre. Its leaves are the builder's small form, sinks in
clusters of eight under sg13g2_inv_4 with inverters and buffers up to
sg13g2_buf_8 above them. On the same netlist the builder sometimes takes a
buffer form instead, about 6,000 um2 larger, which would put the partition
over its utilization. Which placement gives which form changes with the
option set and not in step between them, so the flow tries three option sets
in turn (the plan's cell list, then the sg13g2_inv_4 leaf driver with the
library's cells, then that driver with sg13g2_inv_8 in the tree) and keeps
the first tree whose cell area lies in the plan's range. The stage stops when
none does.

=====================================  =====================  ==================
Sinks                                  Target arrival, slow   Figure (1.4 flat)
=====================================  =====================  ==================
partition clock ports                  0.8 to 1.2 ns, spread  0.92 ns, spread
                                       under 0.1 ns           0.002 ns
partition flops, frame buffers and     port plus 1.8 to       3.27 ns latest
tag log                                2.2 ns
top flops and queue bank clock pins    within 0.1 ns of the   inside
                                       partitions' window
queue bank capture flops               bank ``B_CLK`` plus    0.38 ns before
                                       0.15 ns                ``B_CLK``
spare flops                            as ordinary flops      inside
=====================================  =====================  ==================

The partition's tree is held to 900 to 1,150 cells and 11,000 to 16,500 um2,
and its insertion is planned at 1.8 to 2.2 ns at the slow corner with 0.2 ns
of skew inside. Insertion from the pin stays under 3.5 ns against the 5.1 ns
limit. The skew budget of release 1.4 gains a share for the capture offset,
which sits on top of the top's sinks after the window.

==============================================  =======
Share                                           Budget
==============================================  =======
inside a partition, flops and SRAM clock pins   0.2 ns
spread of the four port arrivals                0.05 ns
top sinks before the window                     0.1 ns
top sinks after the window                      0.15 ns
capture offset of the queue banks               0.15 ns
margin for corner tracking between the trees    0.05 ns
**total**                                       0.7 ns
==============================================  =======

The four ports land within a few ps of each other in every layout, so half
of their share goes to the top's sinks after the window. The flow's final
stage holds the top's sinks within 0.1 ns before the partitions' window and
0.3 ns after it, and the flat clock arrival check
holds the whole to 0.7 ns. Hold is repaired to 0.1 ns in the top and to
0.03 ns in the partition (0.1 ns at its SRAM inputs) at both corners with
OCV, which at release 1.4 left +0.044 ns of flat hold at the fast corner.

Spares at 6.51 ns
~~~~~~~~~~~~~~~~~

Spare groups and their kinds stay as in release 1.4, 14 in the partition,
set by the area it can pay for, and 52 in the top. A detour through a spare
gate fits a path when the path's slack covers the gate and twice the wire to
it. From the detour table (see Spacing and timing) that gives the distance
at which each kind still fits.

========  =======  =======  =======  =======  =======
Slack     inv_1    nand2_1  and2_1   mux2_1   xor2_1
========  =======  =======  =======  =======  =======
0.25 ns   57 um    48 um    46 um    3 um     13 um
0.5 ns    134 um   121 um   134 um   89 um    81 um
0.75 ns   212 um   200 um   232 um   178 um   146 um
1.0 ns    290 um   278 um   333 um   273 um   210 um
1.35 ns   400 um   390 um   400 um   400 um   300 um
========  =======  =======  =======  =======  =======

The partition's farthest register is 303 um from a group, so a detour of
every kind fits anywhere only into a path with 1.35 ns of slack or more. In
the deficit reading the partition's paths within 1 ns of the period are the
read-back mux (+0.13 ns), the input FIFO's read select into the packer,
store and tag log (+0.13 to +0.15 ns), the stream counters (+0.21 ns), the
header CRC (+0.27 ns), the packer's and tag log's counters (+0.30 to
+0.32 ns) and the store's write path (+0.47 ns). A detour into them fits only
within the distances above, which at +0.13 ns is an inverter or gate within
about 20 um and no multiplexer or XOR at all. Such a change is made in all
layers. The about 75 groups that 100 um spacing would take do not fit the
partition's area. A new path from a register to a spare flop fits anywhere.
The top keeps its rule that a detour fits every path with 1.0 ns of slack or
more within its 200 um distance (0.96 ns for an XOR at 200 um).

No cycle is added. The latency stays at 9 of the 11 allowed cycles, D stays
15, and the charge, credit, close and reset timings stay as they are. Time
figures follow the clock: one word per cycle is 4.9 Gb/s.

Normal-frame derivative
-----------------------

Release 3.0 is a derivative of the block at 134.4 MHz in which every carrier
packs short or normal FECFRAMEs, as its setting says. A normal frame is
64,800 bits, and its data field holds up to 58,112 bits (Kbch 58,192 at rate
9/10 less the 80-bit header), which is 908 words of 64 bits. The 256-word
frame buffers hold 256, so the ping-pong pair moves to two single-port
1024x64 macros (RM_IHPSG13_1P_1024x64_c2_bm_bist). The tag log and the four
queue banks stay as they are, 16 SRAMs in all. The derivative starts from
release 2.0's RTL, timed at 7.44 ns, and its own source tree is
``normal/rtl``. Its sign-off configurations are ``holbaek_carrier_normal``
and ``holbaek_sch_normal``.

Frame type
~~~~~~~~~~

Each carrier's setting gains a frame type bit beside its ModCod, 0 for short
frames (the reset value) and 1 for normal frames. This is the inverse of the
TYPE bit of the PLS code. We chose it so that a write of a ModCod alone, as
every short-frame configuration makes, keeps short frames. The type is
written with the ModCod in one MODCOD write (bit 5), and it is part of the
pending setting, so it switches by the same rules. A frame takes its type
when it opens and keeps it to its last beat. The partition learns the type
on ``modcod_value[5]`` and the modulator on ``m_frameC_tuser[5]``, 1 for a
normal frame, constant for the frame.

A normal frame is Kbch/8 bytes of the normal-frame Kbch for its code rate
(*EN 302 307-1*, section 5.3.2). The ModCods at rate 9/10 (11, 17, 23 and
28) are valid in normal frames. In short frames they stay invalid, as in
release 2.0, and a MODCOD write of one with type 0 is ignored and counted in
``CONFIG_ERRORS``.

==========  ======  ======  ==========  =====
Code rate   Kbch    Kbch/8  max data    words
==========  ======  ======  ==========  =====
1/4         16008   2001    1991        249
1/3         21408   2676    2666        334
2/5         25728   3216    3206        401
1/2         32208   4026    4016        502
3/5         38688   4836    4826        604
2/3         43040   5380    5370        672
3/4         48408   6051    6041        756
4/5         51648   6456    6446        806
5/6         53840   6730    6720        840
8/9         57472   7184    7174        897
9/10        58192   7274    7264        908
==========  ======  ======  ==========  =====

The header, CRC-8, packet headers, fragmenting, padding, early close,
credits and read-back work for both types exactly as for short frames.
Two frame lengths are odd (2,001 and 6,051 bytes), so ``tkeep`` = 01 marks
their last beats as it does for the odd short frames.

Widths at normal frames
~~~~~~~~~~~~~~~~~~~~~~~

Every width of the table in Widths is derived again for 9/10 normal
frames. A buffer is freed for the packer once the drain has its last data
word, while the padding of an early-closed frame can still be draining. A
frame that filled the other buffer and a third frame in the freed buffer
can then both close behind it, so three whole frames can stand uncredited
on one carrier. A fourth cannot close, because the buffer of the second
frees only once the first has left. The largest W[c] therefore grows from
4,858 to 23,122 bytes.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 10 10

   * - Quantity
     - Largest value
     - Bits needed
     - Release 2.0
     - Derivative
   * - W[c], bytes
     - 1,104 + 9 + 27 + 144 + 16 + 3 x 7,274 = 23,122
     - 15
     - 16
     - 16
   * - F[c], cycles
     - 23,122 x 16,383 = 378.8 M LSBs, 1,479,718 cycles
     - 21 + 8
     - 20 + 8
     - 21 + 8
   * - ``overhead_bytes``
     - 10 + 7,263 padding = 7,273 (early close of a frame that holds a
       1-byte continuation, rate 9/10)
     - 13
     - 12
     - 13
   * - per-setting count of uncredited bytes (drain)
     - 3 x 7,274 = 21,822
     - 15
     - 13
     - 15
   * - ``switch_old_bytes``
     - 2 x 7,274 + 20 of the frame ahead = 14,568
     - 14
     - 13
     - 14
   * - beats still to send (``ahead_low``)
     - 3 x 3,637 = 10,911
     - 14
     - 12
     - 14
   * - data field bytes, frame bytes
     - 7,264 and 7,274
     - 13
     - 11
     - 13
   * - beats of a frame, frame buffer address
     - 3,637 and 908 words
     - 12 and 10
     - 10 and 8
     - 12 and 10
   * - segment ``length``, SYNCD, DFL
     - 7,259 bytes, 58,064 and 58,112 bits
     - 13, 16, 16
     - 15, 16, 16
     - 15, 16, 16
   * - tags in a frame (FRAMEB)
     - 7,264 / 6 = 1,210
     - 11
     - 16
     - 16
   * - overhead charge
     - 7,273 x 16,383 = 119.2 M LSBs
     - 27
     - internal
     - internal
   * - lowest F plus skew
     - 1,479,718 + 65,535 = 1,545,253 cycles
     - 21 + 8
     - internal
     - internal

F grows to 29 bits (u21.8). At 28 bits, three normal 9/10 frames and a full
queue would carry F to its saturation at 2^28 - 1 for any cost above 0x2D59
(181 cycles a word), after which F is no longer exact. The first simulation
of the derivative's RTL reached W = 22,087 bytes with two full frames held
behind a one-byte frame, which is how the third frame was found. At 29 bits
F stays below its limit at every cost, and the eligibility compare, two
bits wider than F, holds the lowest F plus the skew bound. The FINISH
register shows the 29 bits.

At a setting switch the new frame opens in a free buffer, so at most the
frame that is draining and one closed frame are uncredited, and
``switch_old_bytes`` keeps 14 bits. An assertion in the drain holds that
the count at a switch fits the port.

With an early close of a one-packet normal frame at rate 9/10, release
2.0's 12-bit ``overhead_bytes`` would carry 7,268 as 3,172, charge W[c]
4,096 bytes short and clear F while bytes are still owed. The 13-bit port
carries it exactly, and so does the rate 3/5 case (4,836 - 6 = 4,830). The
largest report comes from a frame that opens with a 1-byte continuation and
closes early behind the full frame ahead: 7,273 at rate 9/10 and 4,835 at
3/5.

The 16-bit skew bound covers two frame times of a normal 9/10 frame only
up to a cost of 65,535 x 4 / (2 x 7,274) = 18.0 cycles a word. A slower
carrier at normal frames is throttled by any bound, as a short-frame carrier
is above 73.7 cycles a word.

Tag log at normal frames
~~~~~~~~~~~~~~~~~~~~~~~~

The tag log keeps its 128-slot ring, its read-back addresses and its frame
table. A frame overwrites its own first tags from its 129th tag on, which
``LOGLOST`` counts. A normal 9/10 frame holds up to 1,210 tags (one-byte
packets of 6 charged bytes), so it wraps the ring nine times. A normal frame
keeps every one of its tags only when its packets average at least
7,264 / 128 - 5 = 51.75 payload bytes at rate 9/10, or 10.6 bytes at rate
1/4. The ring covers the last 128 tags of any mix, as before, and FRAMEA
marks a frame whose tags were overwritten.

Frame buffer reads
~~~~~~~~~~~~~~~~~~

The 1024x64 macro's clock-to-output at the slow corner is 7.16 to 7.58 ns
over its Liberty tables (the fall arcs start at 7.165 ns), about 7.5 to
8.0 ns with the 5% late derate, which is longer than the period. Every frame
buffer read therefore takes two cycles by design.

===================================  ==========================================
Edge (cycle t issues the read)       Frame buffer
===================================  ==========================================
end of t                             enable, write and address registers at the
                                     macro's pins load the request
end of t+1 (read edge)               the macro starts the read
end of t+2                           no access; the capture flops hold
end of t+3 (capture edge)            the capture flops load the word
t+4                                  the drain uses the word
===================================  ==========================================

The enable registers are loaded for the one request cycle and cleared in the
next, so the macro sees a one-cycle enable. An enable held into the second
cycle would start another access whose output (6.81 to 7.96 ns derated) can
move within 0.6 ns of the capture edge, which the exception would leave
untimed. The address registers load only with a request, so the address is
held between accesses. The macro keeps its output until its next access,
and the capture flops load on the capture edge alone, from a load enable
that the request's own pipeline gives two cycles later. They never sample
the output while it moves, and they hold the word until the next read's
capture.

The constraints declare a two-cycle setup on the paths from the macro's
clock pin through ``A_DOUT`` to the capture flops, with hold checked
against the read edge (``set_multicycle_path 2 -setup`` and ``1 -hold``),
at the slow and fast corners with OCV. The written reason is that no access
to the macro comes between the read edge and the capture edge. Assertions
in the buffer wrapper (``car_buffer``) hold it in every bench run: a read at
one edge is followed by no access at the next edge, and the capture load
comes exactly two edges after each read edge and at no other time. Writes
may follow each other and a read in consecutive cycles, as the packer's
words and patches do, and an access at the capture edge itself is safe,
because the output moves no sooner than about 2.5 ns after an edge at the
fast corner.

The kit's views give the macro no minimum cycle time. Its datasheet states
a one-cycle access, and back-to-back writes at 7.44 ns rest on that
statement, while a read takes longer than the period. This is listed as a
risk of the derivative.

The drain reads word w + 1 when word w comes into use, and a word gives four
beats. A read issued at a word's first beat is usable four cycles later,
exactly when the next word's first beat can be due, so the prefetch still
gives one beat per cycle with no spare cycle, and no stage may be added on
the read path. Word 0 is read when the drain takes the frame, and its five
header beats cover the four cycles. A buffer is free for the packer only
once the drain has its last word, and the packer's first write reaches the
macro one cycle after that, so a write never falls between a read edge and
its capture edge. No cycle figure of the interface moves: the latency stays
9 of the 11 allowed cycles, D stays 15 and the first beat comes 3 cycles
after ``overhead_valid`` at the earliest.

Read-back of frames, the packer's writes and patches, and the tag log are
unchanged. A reset in either cycle between a read edge and its capture edge
clears the enable and the capture pipeline at once, so the capture flops
keep their older word, the macro's own read completes unseen, and the idle
drain reads every word again after the reset.

Identification
~~~~~~~~~~~~~~

``ID`` splits its upper half into a block code, ``[31:24]`` 0x48, and a
frame-type variant, ``[23:16]`` 0x42 for the short-frame releases and 0x4E
for the normal-frame derivative. The grade byte ``[15:8]`` and the revision
byte ``[7:0]`` keep their meaning, so the derivative (134.4 MHz grade,
revision 0x01) reads 0x484E0001, and every release of either grade keeps
its value.

Differences from release 2.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's source tree ``normal/rtl`` starts from release 2.0's RTL as
built (release 1.0's files with release 1.4's patches and the grade's
``sch_config`` and ``sch_finish``). Module and instance names are kept, so the
layout scripts find ``u_carrier0`` to ``u_carrier3``, ``u_store``,
``u_buffer0`` and ``u_buffer1``, ``u_sram``, ``u_macro``, ``u_taglog``,
``u_finish`` and ``u_config`` as before. Every file not listed below is
release 2.0's file unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - Change
     - Reason
   * - ``common/holbaek_pkg.sv``
     - ``FORMAT_BITS`` (6, frame type over the ModCod), ``FRAME_BYTES_BITS``
       13, ``FRAME_BEAT_BITS`` 12, ``PENDING_BEAT_BITS`` 14,
       ``BUFFER_ADDRESS_BITS`` 10, ``OVERHEAD_BITS`` 13, ``OLD_BYTES_BITS`` 14,
       ``FINISH_BITS`` 29
     - widths at normal frames (Widths at normal frames)
   * - ``common/hb_sram_1p_1024x64.sv``
     - new wrapper of RM_IHPSG13_1P_1024x64_c2_bm_bist, BIST inputs tied
       inactive, ``A_DLY`` 1; ``hb_sram_1p_256x64.sv`` is removed
     - a 9/10 data field takes 908 words
   * - ``carrier/car_buffer.sv``
     - address register loads only with a request; capture flops clocked
       through their gate from a two-stage load pipeline, so they load two
       edges after the read edge; enable and pipeline reset asynchronously;
       four assertions on the read timing
     - the macro's clock-to-output exceeds the period; the assertions back
       the two-cycle path in the constraints
   * - ``carrier/car_store.sv``
     - 10-bit addresses
     - 1024-word buffers
   * - ``carrier/car_frame_size.sv``
     - input is type and ModCod; normal-frame Kbch/8 table; 13-bit frame
       bytes; the largest data field is listed beside each frame
     - normal frames; the table with a subtractor behind it took 28 cell
       levels, the partition's longest path in one synthesis run
   * - ``carrier/car_setting.sv``
     - pending and current settings hold the type; 13-bit largest data field
       taken from the table; reset setting short frames at ModCod 7
     - the type switches with the setting
   * - ``carrier/car_packer.sv``
     - 13-bit position, space, segment, SYNCD and patch positions; 10-bit
       word address; segment field ``{more, 00, length[12:0]}``; 13-bit
       ``overhead_bytes``
     - 7,264-byte data fields
   * - ``carrier/car_header.sv``
     - DFL from the 13-bit data field length
     - 7,264-byte data fields
   * - ``carrier/car_drain.sv``
     - 13-bit byte counts, 12-bit beat index, 10-bit word address; type in
       the descriptors, beat FIFO and ``m_frame_tuser``; per-setting
       uncredited counts of 15 bits inside, with 14 bits on
       ``switch_old_bytes``; 14-bit count of beats still to send; width
       assertions
     - normal frames; see the count below
   * - ``carrier/car_taglog.sv``, ``carrier/car_readback.sv``
     - the frame table keeps the type; FRAMEB ``[21]``
     - read-back of a frame's type
   * - ``carrier/holbaek_carrier.sv``
     - 6-bit ``modcod_value`` and ``m_frame_tuser``; 13-bit
       ``overhead_bytes``, 14-bit ``switch_old_bytes``
     - partition ports of the derivative
   * - ``top/holbaek_sch.sv``
     - 6-bit ``m_frameC_tuser`` and ``modcod_value``
     - top ports of the derivative
   * - ``top/sch_config.sv``
     - ``ID`` 0x484E0001 (variant 0x4E, grade 0x00, revision from the
       revision cells); MODCOD write takes ``[5:0]``, read shows ``[5]`` and
       ``[13]``; validity by type
     - frame type and identification
   * - ``top/sch_finish.sv``
     - no text change; F, ``overhead_bytes`` and ``switch_old_bytes`` widen
       through the package
     - the eligibility compare stays two bits wider than F

The drain's uncredited count and F are wider than the plan first had. A
directed simulation of the first version (a one-byte frame, then two full
9/10 frames with ``m_frame0_tready`` held low) wrapped a 14-bit count and,
at a cost of 0x3FFF, took F to its 28-bit saturation, after which the
finish unit's ``a_deficit_kept`` assertion failed. Both were widened, and
the widths table now counts three frames.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

The partition's outline follows from 52% utilization with the new macros,
and the die's from the four partitions stacked on the east side at 1.5 wide
to 1 tall.

=================================================  ===========================
Partition area                                     Value
=================================================  ===========================
macros, from the kit's LEF views                   2 x 263,946.1 + 57,520.6 =
                                                   585,413 um2
standard cells, release 1.4's routed 428,565       432,851 um2 (*estimate*,
um2 (release run) with 1% for the wider counts     set again from the
and capture enables                                derivative's synthesis)
core at 52%                                        1,958,202 um2
=================================================  ===========================

The frame buffers are 336.46 um tall, so two of them stacked (672.92 um
without halos) would make the partition taller than the die's aspect
allows. They sit side by side with a 120 um channel between them at the
core's middle: buffer 0 on the north edge west of the channel (R0) and
buffer 1 on the south edge east of it (MX), pins facing the middle. The
packer's write registers sit at both sets of pins. The input stage is at
the west edge and the drain east of the channel, so words flow from the
west pins through the packer into either buffer and out of the drain to the
east pins. Buffer 0's read bus and the write bus to buffer 1 cross in the
channel. The tag log stays on the north edge near the west end, by the
packer that writes it, west of buffer 0.

Each buffer covers the core's mid-height, so no straight line from the west
edge's middle reaches the core's middle. The partition's clock port
therefore sits on the west edge in the band below buffer 0, and its trunk
runs straight east in that band, 131.7 um above the core's south edge, to
the tree's root in the channel. The channel's 120 um carry buffer 0's read
word and the write bus to buffer 1 with one gcell of Metal5 to spare, once
Metal5 gives up 10% of its tracks to the grid as Metal4 does (at 15% one
edge over buffer 1 stayed a track over in the first placement).

The partition's height sets the die's aspect, and the west region must hold
a 702.83 um queue bank with its two 10 um halos and the 60 um clock spine,
782.83 um. We keep the west region 800 um wide. The height is
52.92 + 4 h + 3 x 30.24 + 10 um, and the width 800 + w + 30 um, for a
partition of h x w.

======  ======================  ======================  ======  ===========
Rows    Partition, um           Die, um                 Aspect  West region
                                                                density
======  ======================  ======================  ======  ===========
165     3,188.16 x 623.70       4,018.16 x 2,648.44     1.517   48.3%
166     3,168.48 x 627.48       3,998.48 x 2,663.56     1.501   48.0%
167     3,149.28 x 631.26       3,979.28 x 2,678.68     1.486   47.8%
======  ======================  ======================  ======  ===========

We take 166 rows (164 rows of core), the nearest to 1.5: a partition of
about 3,168.48 x 627.48 um (1.99 mm2) and a die of about 3,998.48 x
2,663.56 um (10.65 mm2). The west region holds release 1.4's top, 1.024 mm2
of banks and routed cells, at 48.0%, against 50.1% in release 1.4, since
its width is set by the bank and spine rather than by area. The exact core
width follows from the derivative's synthesized cells at the floorplan.
These outlines join the derivative's limits at its RTL freeze.

Pins keep the sides of the specification, from the derivative's own pin
tables: the partition's 157 feeds on its west edge in the order of release
2.0, spread over the taller edge, and its 27 frame-stream pins on the east
edge. The top's east edge takes 108 ``m_frame*`` pins (104 in release 2.0),
each carrier's in line with its partition. The
power grid and the IR split are release 2.0's (1% in the partition, 2% in
the top), with Metal1 to Metal5 and TopMetal1 in the partition and
TopMetal2 added at the top.

Derivative clocks and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees follow release 2.0's plan on the larger die. The top's
trunk runs from the root buffer in the south strip west and up the spine,
which is 2,664 um tall against 2,270 um, and the south strip grows from
834 to 1,225 um, 734 um more in all. The partition's trunk runs from its
west port to the root in the channel, about 1,590 um against 1,239 um. Each
adds about 0.3 ns at the slow corner, so we expect about 1.8 ns to the
partition ports and 2.3 ns inside the partition, 4.1 ns in all against the
5.1 ns limit. The skew limit of 0.7 ns covers every sink, the 24 clock pins
of the 16 SRAMs and the spare flops included, the partition ports stay within 0.25 ns of
each other at each corner, and hold is met at the slow and fast corners
with OCV, with hold buffers under 10% of each level's cell area.

The partition's tree is built with one option set, fixed at the cause of
release 2.0's two tree forms (see *Holbaek-SCH runs*, partition clock tree
cause). The retry list of release 2.0 stays only as a listed fallback.

The top's sinks are held within 0.1 ns of the partitions' window on both
sides, as in release 1.4's budget (see Skew), since the derivative has no
capture offset at its queue banks. Each bank's 32 read-data flops stand in
the row at the bank's pins, as in release 2.0. Left to the placer, a flop
can land across its bank from that row, and the clock branch that reaches
it then routes round the bank, which blocks Metal1 to Metal4, at about three
times its estimated length.

Reset leaves the synchronizer in the south strip and is distributed as
planned: a trunk of sg13g2_buf_16 repeaters up the spine, one driver beside
each partition's ``rst_n`` port, and a buffer tree over the top's own flops,
built by the flow before placement repair and kept out of it. The block
still leaves reset on the second rising edge after ``rst_n`` rises.

Spares, revision cells and the 52% check are release 1.4's in both levels.
Power at the derivative's workload is reported for the block and the
partition with the frame buffers' share (a 1024x64 read costs about 92 pJ
against 50 pJ for a 256x64 one at the typical corner). It has no goal.

Derivative RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL was frozen at commit 329f7dd (``normal/rtl``), after
its first full pass at both levels (*Holbaek-SCH runs*, first pass of the
normal-frame derivative). Release 2.1's selector rules (see Throughput)
change the top's ``sch_finish``, ``sch_config``, ``sch_ingress`` and wiring
at d847347, and leave the partition as it was. The partition synthesizes to
13,815 cells and the top to 27,932 at 7.44 ns (13,812 and 26,901 at the
freeze). The floorplan sets the partition's row length from the partition's
count: 6,589 sites between the 4.8 um margins, so the outlines stay as
below.

=================================  ==============================================
Outline                            At the freeze
=================================  ==============================================
partition                          3,172.32 x 627.48 um (1,990,577 um2), 166
                                   rows, 52.5% utilization after routing
die                                4,002.48 x 2,663.56 um (10,660,845 um2),
                                   1.503 : 1
=================================  ==============================================

These outlines are the goals that the derivative's closure holds its
layouts to: the partition's area within 1% and the die no larger.
