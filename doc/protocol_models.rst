Protocol models
===============

Holbaek-SCH keeps each stream's packets in order across four carriers that run
at different rates. The selector charges every packet to the carrier with the
lowest finish time F, the partitions pack packets into frames and report
credits, overhead and setting switches back, and the receiver restores each
stream's order from the sequence numbers. We model-checked this protocol with
rumur in three small Murphi models. The first two were written from the
Holbaek-SCH interface specification before the selector's RTL was final, and
the third follows the top's finish-time loop as built.

``murphi/holbaek_messages.m`` holds the messages between the streams, the
selector, two carriers and the receiver. ``murphi/holbaek_selector.m`` holds
the selector pipeline cycle by cycle, with two carrier partitions as its
environment. ``murphi/holbaek_finish.m`` holds the finish-time loop of the RTL
cycle by cycle, with the multiplier that overhead charges and rebuilds share,
against the same kind of partitions. All three are checked at the smallest
size at which requests collide.

Running the models
------------------

``make model`` installs nothing. It needs the Debian package rumur and gcc,
runs every check below on 4 threads and fails when any check fails, crashes,
or runs past 300 seconds. Each check compiles a copy of a model with some
constants changed, in ``build/murphi/``, and writes its log and a line of
``build/murphi/summary.txt``. A check marked *pass* must end with no error.
A check marked *counterexample* runs the interface as written where we propose
a change, an earlier text of it, a latency beyond the chosen one, or the RTL as
built where we propose a change to it, and must end with the counterexample
recorded below. It fails when that counterexample
is no longer found, so a changed model cannot hide a fault that the
specification still has. The checks named ``fault_*`` inject a fault into the
finish-time model and must end with the error that the fault causes, so every
run shows again that the model's properties catch it. ``MODEL_CHECKS`` runs a
subset by name, for example ``make model MODEL_CHECKS="finish fault_dropped"``,
and ``MESSAGES_MODEL``, ``SELECTOR_MODEL`` and ``FINISH_MODEL`` point at other
model files.

The verifiers are generated with stuttering deadlock detection and compiled
with ``gcc -std=c11 -O2 -mcx16``. Fields that carry no information in a state
(empty queue entries, the payload of an invalid message, a closed frame's
segments) are undefined, so that such states are counted once.

Message model
-------------

Every rule of the message model is one tick, in which every unit takes the
messages that the others sent in the previous tick. A tick is one beat time
of the faster carrier. The source offers one word a tick, or pauses, or sends
a MODCOD write. Everything else is deterministic, so the interleavings come
from the source alone.

The model holds:

* Two streams that emit packets with sequence numbers, one word (1 byte) or two
  words (4 and 1 bytes) long.
* The select stage, which gives each packet its stream's next sequence number,
  charges 5 bytes plus the word's bytes to the carrier with the lowest F among
  the eligible carriers in the stream's mask whose queue bank has room, and
  keeps the choice for the whole packet.
* A queue bank per carrier and the partition's input FIFO, with ``q_stall``.
* The packer, which writes the 5-byte packet header with its segment length
  and ``more`` flag, fragments a packet that does not fit, closes a frame when
  it is full, when no packet can start in it, or early through the
  ``close_request`` and ``close_ready`` handshake.
* Two frame buffers per partition, one filling while the other drains.
* Credits, overhead reports with their setting bit, the overhead charge, the
  eligibility holds and the skew bound over the active carriers. F is carried
  below zero while a charge is pending and compared as zero.
* MODCOD writes, ``modcod_valid``, the switch at the next frame open, which
  waits for the hold after ``overhead_valid``, with ``switch_old_bytes``, and
  the rebuild of F with the cost per setting bit.
* A receiver per carrier that restores packets from the segment lengths and
  ``more`` flags alone, and a reorder stage per stream.

Every message is checked on arrival. A queue word that starts a packet inside
another, a word outside a packet, a word into a full FIFO, a credit for bytes
never charged, a credit at an old setting with none outstanding, an overhead
report while a charge is in the multiplier or at a setting other than the
current one, a setting switch without a pending setting, ``close_ready``
without a ``close_request``, and a continuation or a packet header that the
receiver does not expect are all errors.

=========================  =================================  ======================
Item                       Model                              Block
=========================  =================================  ======================
streams                    2                                  32
carriers                   2                                  4
packets per stream         3 (2 in the settings check)        any
MODCOD writes              0 (2 in the settings check)        any
baseband header            2 bytes                            10 bytes
data field                 12 bytes (ModCod A), 10 bytes (B)  374 to 1769 bytes
drain                      1 beat a tick (A), 1 beat in 2     up to 1 beat a cycle
                           ticks (B)
cost                       1 (A) and 2 (B) half ticks a byte  u8.6 a word
skew                       28 and 48, two frame times         16 bits, 64 cycles for
                                                              the 64-packet window
F, W                       7 bits, 6 bits                     28 bits, 16 bits
queue bank, input FIFO     2 words each                       256 words, 16 words
early close threshold      2 bytes ahead                      64 beats ahead
switch hold                2 ticks after ``overhead_valid``   8 cycles
=========================  =================================  ======================

Carrier 0 starts at ModCod A and carrier 1 at ModCod B. Stream 0 may use both
carriers. Stream 1 uses both in the ``order`` check and carrier 1 alone in
``order_mask``.

The message model checks:

* Data. Every packet reaches the receiver once, with its length, and an idle
  system has delivered every packet it accepted.
* Order. A packet held by the reorder stage waits less than 40 ticks for the
  earlier packets of its stream (see the first counterexample).
* Ownership. Every word of a packet goes to the carrier chosen at its first
  word, and an early close never cuts a packet.
* F is zero exactly when W is zero, outside an overhead charge.
* No deadlock. Every state either makes progress or is the finished state.

The source is bounded, and every counter in the model saturates, so a stuck
system reaches a state that every rule leaves unchanged, which rumur reports
as a deadlock. Only the finished state (every packet delivered, nothing in
flight) is exempt. The ``pauses`` check lets the source pause inside a packet
and drops the wait bound, which such a pause extends without limit (see the
second counterexample).

The message model leaves out the tag log and its read-back, the per-stream
counters, CRC-8, DFL and SYNCD (the receiver parses by the segment lengths),
sequence number wrap, dropped packets and keep errors, COST writes apart from
a MODCOD write (each ModCod has one cost), mask and skew writes at run time,
tready patterns on the frame ports, the gap on ``m_frame_*`` at a setting
switch, a continuation that fills a whole data field, and the exact pipeline
latencies, which are one tick per message. Carriers 2 and 3 and streams beyond
two are left out to keep each run inside the time limit, which the settings
check with two packets a stream already uses for over a minute.

Selector model
--------------

The selector model is the top's finish-time loop cycle by cycle. It holds
F, W and the cost per setting bit for each carrier, the choice at the select
stage from the previous cycle's F, eligibility registered one cycle late, the
overhead multiplier that the carriers share with its hold, the three-stage
rebuild after a setting switch with its hold, the early-close hold and
``close_ready``, the queue bank with its cut-through read, the read register
and the flops that drive ``q_*``, and ``q_stall``. F is carried below zero
while a charge is pending and reads back as zero. The model has only the
stalls and bypasses that the interface states. ``s_axis_tready`` falls when
no eligible carrier in the mask has queue room or a later word's bank is
full, and a queue word can be read in the cycle after it is written.

The partitions are the environment. Each packs one word a cycle into a
13-byte data field, fragments a packet that does not fit, closes a frame when
it is full, as soon as a packet ends with fewer than 6 bytes left, or early
through the handshake, and drains two frame buffers at a fixed rate. It
applies a pending setting at the next frame open, after the hold following
``overhead_valid`` and in a cycle without a beat, which leaves a one-cycle gap
in the drain.

=========================  =================================================
Item                       Model
=========================  =================================================
streams                    2 (stream 0 on both carriers, stream 1 on carrier 0)
carriers                   2, carrier 1 drains at half rate
packets                    3 in all, of one word (1 byte) or two (4 and 1)
MODCOD writes              2, cost 1 or 2 per byte
baseband header            10 bytes
data field                 13 bytes, so that frames are odd and end with a
                           1-byte credit
overhead multiplier        shared, 4 stages, one report a cycle, lands 4 or 5
                           cycles after the report
rebuild                    3 stages
switch hold                8 cycles
queue bank, input FIFO     2 words, 4 words
early close threshold      4 bytes ahead
skew                       12
F, W                       8 bits, 7 bits
=========================  =================================================

The selector model checks:

* F equals the cost-weighted outstanding bytes whenever no overhead charge
  and no rebuild is pending, where the weights are computed from the bytes
  in the partition's frames and credits and the top's cost table.
* F is zero exactly when W is zero whenever no overhead charge is pending.
* W never underflows, and a credit never exceeds W.
* Q, the top's count of the bytes of closed frames not yet credited, equals
  what the partition's closed frames hold, counting the credit and the
  report that the top takes in the current cycle, and a credit never
  exceeds Q.
* The stale-choice rule. A choice never uses an F that misses an overhead
  charge or a rebuild reported in an earlier cycle, and a carrier is never
  chosen in the cycle after ``close_request`` was seen. The grant rules
  change this rule (below).
* An early close happens only after every packet chosen for the carrier has
  reached the partition.
* The top costs a new setting exactly as the partition applied it.
* No deadlock, as in the message model.

The selector model leaves out frame contents, the receiver and sequence
numbers, random tready on the frame ports, mask and skew writes, the reply
FIFO, and carriers 2 and 3.

Early close grants
~~~~~~~~~~~~~~~~~~

The releases after 1.x grant an early close before they hold the carrier.
With ``EARLY_GRANT`` = 1, release 2.1's rules, a carrier asks while its
``close_request`` is up and not yet granted, and the top grants every carrier
that asks, except in one case. While a data word is at the select stage or a beat is behind it in
ingress, and neither carrier is free (free meaning neither asking nor held by
an overhead report or its charge, a setting switch or its rebuild, or an
earlier grant), the higher carrier that asks waits. With two carriers, a
request waits while a word is in ingress and the other carrier is held, and
of two requests in step carrier 0 is granted and carrier 1 waits. A grant
stands until the frame's overhead report. The carrier is held from its grant,
``close_ready`` follows the grant instead of the request, and a carrier whose
request waits can still be chosen, so its packets join the frame.

The model has no ingress register, so a beat behind the select stage is an
input of the cycle rule, free to be high in any cycle while the source has
more to send. Both carriers are always active in the model, so the case of a
lone active carrier does not arise.

The checks are those of the selector model, with the choice rule now "never
chosen in the cycle after its early close was granted". Four covers must be
hit, or the check fails: a request that waits, a request that waits with a
beat in ingress and no word at the select stage, two requests in step of
which carrier 1 waits, and a carrier chosen while its request waits. They are
what tell a grant that waits from one that is given at once, which no other
property of the model does: with two carriers, a grant at once only delays
the waiting word. The check ``grant_hold`` leaves the grant out of the hold
(``GRANT_FAULT`` = 1) and must end with a choice after the grant.

The preference for carriers with room for a long packet is left out. The room
is worked out from W, the bytes of closed frames and the data fields of
frames of over 1,000 bytes, and the model has neither bank sizes nor frames
long enough for it to mean anything. The unit testbench of the finish-time
loop and the Python model check it instead.

Grant rules after release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``EARLY_GRANT`` = 2 the model takes the rules of the RTL after release
2.1 (*Holbaek-SCH interface*, Finish times and Early close). A frame that
closes as usual holds nothing, so its carrier stays eligible, and can be
chosen, while its overhead charge is on its way. F then orders as in the
RTL: a negative F orders above every other one, where release 2.1's model
compares the read-back value, which is never below zero. A carrier whose early
close is granted is held from the grant until the charge of that frame has
landed, and until a later charge of the carrier has landed if one is reported
while that one is on its way. The grant follows the interface's four rules. A
carrier can take a first word when no setting switch, rebuild, earlier grant
or granted frame's charge holds it, its queue bank has room and Q is at most
the length of its newest closed frame, so that a partition whose two frame
buffers both hold closed frames does not count; the model has no descriptor
FIFO. Every frame of the model is one data field and header long, 23 bytes,
so that length is a constant once a frame has closed. Q is the top's register
as the cycle starts. Its setting is pending from the cycle after
``modcod_valid`` until the switch that applies it. Room for a long packet is
a second input of the cycle rule, one bit a carrier, free in every cycle, and
a first word takes the carriers that have it first, by F. The wait applies
while a word is in ingress, and with ingress empty only while the other
carrier is held or asks.

Since a84dbc3 a carrier waits by rules 2 and 4 only while the select stage
can choose it: it is eligible, by the registered eligibility, and the stream
of the data word at the select stage holds it in its mask, or, while a
configuration word or no word is there, the stream of the last data word.
The model keeps that stream in a register, and a packet's second word carries
its first word's stream, so the mask is the model's own (stream 0 on both
carriers, stream 1 on carrier 0) and no free input. A wait also ends after L
counted cycles. Since 6ea96f8 a cycle counts only when the word at the select
stage is one that the waiting carrier could take: a first word of a stream
whose mask holds it, or the second word of a packet on it. The second word of
a packet on the other carrier, configuration words and cycles without a word
do not count. The model's packets of one and two words give it all three. The
block's L is the data field in words plus 20, 23 at the model's 13 bytes. The
model takes ``WAIT_LIMIT`` = 2, because with two packets few words count and
at 3 no wait ends by its limit, so it leaves out waits of 3 to 23 counted
cycles, which the block allows and the model cuts short. It has no dropped
words, which the block counts as configuration words. In every cycle in which
a carrier asks and is not granted, an assertion checks from the registers that
it is eligible and that the stream at the select stage, or the last data
word's stream, holds it. An invariant holds each carrier's wait, counted from
its requests, its grants and the select stage apart from the rules' own count,
to at most L counted cycles, and an assertion checks that a wait which the
limit ends has counted L cycles by that same count.

The stale-choice rule becomes: never chosen in the cycle after its early
close was granted, and never while the charge of a granted early close is on
its way (a choice on an F without a full frame's charge is allowed, and the
reorder window counts that charge). Sixteen covers must be hit: the four of
release 2.1's rules, a grant by rule 1 and by rule 3, a wait by rule 2 and by
rule 4, a pending setting that keeps the free carrier from rule 1, the lower
asking carrier waiting where the higher one is outside the rule's set, a wait
with ingress empty, a grant with ingress empty that a word would have held,
a choice of a carrier while its full frame's charge is on its way, and a
request that rule 2 or 4 would have kept waiting but that is granted because
the mask of the words that wait leaves its carrier out, because its carrier
is not eligible, or because its wait has reached L, and a wait that goes on
through the second word of a packet on the other carrier. Of two requests in
step, the cover now needs both carriers in the rule's set and carrier 1
waiting.

The check ``selector_keep`` runs with 2 packets (758,882 states with the count
of 6ea96f8 and L = 2, 827,043 with the count of a84dbc3 and L = 3, 503,891
before the wait conditions, the same count with the two-closed-frames
condition as without it). At 3 packets and 2 MODCOD writes
the model, still without the two-closed-frames condition and the wait
conditions, was run once by hand and passed, every cover hit, with 8,886,728
states in 753 s on 4 threads, well past the limit of ``make model``. The checks ``keep_grant_hold``
(``GRANT_FAULT`` = 1) and ``keep_charge_hold`` (``GRANT_FAULT`` = 2, the
granted frame's charge left out of the hold) must end with a choice after the
grant and a choice while that charge is on its way. The covers were seen to
fail once each on a copy of the model with a fault planted by hand: every
charge holding its carrier (the choice during a full frame's charge is never
hit), no pending setting (the pending setting cover), every request granted
with ingress empty, as the interface's Early close reads in one sentence (the
wait with ingress empty), and the lowest carrier of the rule's set waiting
(the requests in step). The checks ``keep_mask`` (``GRANT_FAULT`` = 4, a
carrier waits that the mask leaves out), ``keep_eligible`` (``GRANT_FAULT`` =
5, one that is not eligible) and ``keep_limit`` (``GRANT_FAULT`` = 6, no
limit) run with 2 packets and must end with the assertion on the mask, the
assertion on eligibility and the invariant on the wait's length. The checks
``keep_count_every`` (``GRANT_FAULT`` = 7, every cycle of a wait counts, as in
a84dbc3) and ``keep_count_tail`` (``GRANT_FAULT`` = 8, every data word counts,
the other carrier's second words included) run with 2 packets and must end
with the assertion on a wait that the limit ends. The four covers of the wait
conditions were not each seen to fail on a planted fault.

Two closed frames on one carrier while the other asks take three packets, two
for the frames and one for the request, so the check ``selector_keep`` at 2
packets never meets the condition and does not require its cover. The check
``selector_frames`` runs with 3 packets and one MODCOD write (1,737,193
states, 152 s, with the count of 6ea96f8; 1,836,483 states with that of
a84dbc3; 1,166,128 states, 93 s, before the wait conditions)
and requires the seventeen covers, the sixteen above and a wait
that the condition causes: a free carrier without a pending setting, held by
nothing and with queue room, is kept out of rule 1 by two closed frames, or
out of rule 3 where rule 4 decides. The check ``keep_two_closed``
(``GRANT_FAULT`` = 3) counts such a carrier as one that can take a first word
and must end with that cover, and only that one, never hit. On the model
without the fault the same check was seen to fail, with the cover hit. Beyond
the count of Q, the model checks the condition through that cover alone. No
other property tells a grant beside a carrier with two closed frames from one
beside a free carrier, because the harm, a queue bank that fills while the
other carrier is held, needs more packets than the model holds. An asking
carrier with two closed frames does not arise either: such a partition has no
open frame, so it raises no ``close_request``. The unit testbench of the
finish-time loop and the Python model check the condition on asking carriers
as well. The invariant on Q was seen to fail on a copy of the model in which
the top adds the report's overhead bytes to Q instead of the frame's length.

A later charge reported while a granted frame's charge is on its way does not
arise in this model: a partition closes early only with no word behind the
frame, and the carrier takes none from its grant on. The unit testbench and
the Python model check that hold instead. The message model still holds a
carrier for every overhead charge, so its reorder window check does not cover
a packet chosen on an F without a full frame's charge (the H term of the
interface's Reorder window).

Finish-time model
-----------------

The finish-time model follows the top's RTL register by register where F and
W are kept. It holds F, W, the cost register of each setting bit and the
active bit of each carrier, the eligibility register and the close hold, and
one multiplier for both carriers with its three stages (operand, product and
adjustment), its request flags (``overhead_pending`` and ``rebuild_request``
per carrier), the old bytes that a waiting rebuild tracks against the
credits, and the rebuild state (active, second job, live, carrier, snapshot
of F). The job choice is the RTL's. Overhead charges go ahead of rebuilds,
the lower carrier first, and no job starts in the cycle of a rebuild's second
job. A rebuild starts only when no overhead charge of its carrier is open.
A job started in cycle s lands in F at the end of cycle s+3. A rebuild's
first job costs W minus the old bytes at the new cost, and its second job
costs the old bytes at the old cost and takes off the snapshot. F may be
below zero only while a charge of its carrier is on its way, and it is
compared as the RTL compares it, where a negative F orders above every other.
The pending cost follows the configuration block, two registers behind the
latest MODCOD write. The queue bank, ``close_ready`` and ``q_stall`` are as
in the selector model.

The partitions are those of the selector model with three changes, each
toward the RTL. ``close_request`` falls in the cycle after the partition
decides to close, and ``overhead_valid`` follows one cycle later, so the close
hold has a cycle to cover. A new frame opens only after the report. A ModCod
is registered at the partition's input and becomes pending in the cycle after
that, so a switch in cycle S applies the writes whose ``modcod_valid`` came
in cycle S-3 or earlier.

=========================  =================================================
Item                       Model
=========================  =================================================
streams                    2 (stream 0 on both carriers, stream 1 on carrier 0)
carriers                   2, carrier 1 drains at half rate
packets                    3 in all, of one word (1 byte) or two (4 and 1)
MODCOD writes              2, cost 1 or 2 per byte
baseband header            10 bytes
data field                 13 bytes
multiplier                 shared, one job a cycle, 3 stages, a charge
                           lands 4 to 6 cycles after its report
rebuild                    two jobs, complete 5 cycles after
                           ``setting_switch`` when the multiplier is free
switch hold                9 cycles from ``overhead_valid`` to
                           ``setting_switch``
close to report            1 cycle, first credit in the cycle after the report
queue bank, input FIFO     2 words, 4 words
early close threshold      4 bytes ahead
skew                       24
F, W                       8 bits with a deficit down to -127, 7 bits
=========================  =================================================

The skew bound is wider than in the selector model. At 12 the model never
chooses a carrier in the cycle of its own overhead report, and at 24 it does,
for 8 % more states.

The finish-time model checks:

* Data. Whenever no rebuild is pending, F plus the overhead charges in flight
  equals the cost-weighted outstanding bytes, computed from the partition's
  frames and credits and the top's cost table. A lost or doubled charge, or a
  rebuild at a wrong cost, breaks this in the cycle it happens. F is zero
  whenever W is zero, and F is below zero only while a charge is on its way.
  At a rebuild's start, the old bytes that the top tracked equal the bytes
  that the partition still holds at the old setting. The top costs a new
  setting exactly as the partition applied it, and W never underflows.
* Order. A first word never goes to a carrier whose overhead charge or
  rebuild was reported in an earlier cycle and has not landed, nor to a
  carrier between ``close_request`` and the landing of that frame's charge.
  Every carrier that competes for a first word has an F that includes every
  charge and rebuild reported in an earlier cycle. A carrier never reports
  an overhead while its previous charge waits for the multiplier. Every charge
  lands within 6 cycles of its report, and every rebuild ends within 16
  cycles of its ``setting_switch``.
* Ownership. The multiplier starts one job a cycle, and an early close
  happens only after every packet chosen for the carrier has reached the
  partition. A packet's later words go to the carrier of its first word by
  construction, as in the selector model.
* No deadlock, as in the other models.

The longest waits are tight. With the landing bound at 5 cycles the model
finds a charge that lands after 6 (``finish_landing``). Both carriers report
in the cycle in which carrier 1's rebuild starts, the rebuild's second job
holds both charges for a cycle, and carrier 0's charge goes first. With the
rebuild bound at 15 cycles the model finds a rebuild that ends after 16
(``finish_rebuild``). Carrier 1 switches while carrier 0's rebuild runs, and
then two of carrier 1's own 13-byte frames close and report in turn, and the
rebuild waits for each charge to land.

To see that the properties catch faults in the multiplier, six faults can be
injected with the constant ``FAULT``, and each has its own check.

==================  =====  ==================================================  ===========================
Check               FAULT  Fault                                               Caught by
==================  =====  ==================================================  ===========================
``fault_old_cost``  1      the rebuild's second job costs the old bytes at     data
                           the new cost
``fault_dropped``   2      an overhead charge that meets the rebuild's second  data
                           job is dropped
``fault_early``     3      a rebuild starts while its carrier's charge is      data
                           open
``fault_hold``      4      no close hold after ``close_request`` falls         order (close hold)
``fault_snapshot``  5      the snapshot of F is taken one cycle late           data
``fault_stuck``     6      the rebuild stays busy after its second job         deadlock
==================  =====  ==================================================  ===========================

The model reaches a deficit in F, a rebuild that starts in the cycle of its
carrier's overhead report, a charge held by a rebuild's second job, a rebuild
that waits for its own carrier's charge, a choice in the cycle of the chosen
carrier's report and in the cycle of its switch, and a rebuild of old bytes
whose cost differs from the new one. We confirmed each by a probe that fails
when it is reached. The model never reaches a rebuild that is dropped because
its carrier empties or switches again, a second switch of a carrier while its
rebuild waits or starts, or two charges of one carrier in flight at once. The
RTL's drop of a rebuild (``rebuild_live``) is therefore not checked, and the
model passes as well when a rebuild is never dropped. At the block's sizes a
carrier cannot empty during its rebuild, since it holds its open frame's bytes
until that frame closes, and the next frame of a carrier closes about 42
cycles after the previous one at the least (one-word packets fill a frame at
9 bytes a cycle). A second switch during a rebuild is not reachable either: a
held carrier takes no new packet, so after an early close it has no data to
open another frame, and a frame that opened at the switch fills only with
packets chosen before it, which takes over 40 cycles. We reviewed that path in
the RTL instead. A rebuild sets F from W, the old
bytes and the costs alone and keeps only what F took after its snapshot, so
the second rebuild makes up for whatever the first one left, and the carrier
stays held until the last rebuild ends.

The finish-time model leaves out carriers 2 and 3, a cost of zero, the upper
limit of F and the lower limit of its deficit, mask and skew writes, the
descriptor FIFO, the configuration's pending flag and read-back, reset, and
tready on the frame ports. Its partitions credit a frame from the cycle
after its report, where the RTL's partition sends the first beat 3 cycles
after ``overhead_valid`` and credits it one cycle later, and they close an
early-closed frame as soon as ``close_ready`` is seen, without the RTL's four
cycles of ``close_request``. Its frames are 23 bytes, so a carrier reports
every few cycles. This is what lets a rebuild wait 16 cycles for its own
carrier's charges, and what lets a frame close while its carrier's rebuild
runs (see the counterexample below).

With four carriers the worst landing follows from the same arbitration. A
rebuild that starts in the report cycle takes the multiplier for its second
job in the next cycle, the three lower carriers' charges go in the three
cycles after, and the charge starts in cycle r+5 and lands at the end of
cycle r+8. No rebuild can start while a charge waits, so this is the
interface's bound of 8 cycles exactly. The model checks the two-carrier form
of this argument (6 cycles), not the four-carrier one.

Decisions
---------

Where the interface leaves a choice open, the models decide as follows.

* The shared overhead multiplier has four stages and takes one report a
  cycle, the lower carrier first. A report in cycle r lands in F at the end of
  cycle r+4, or r+5 when the other carrier's report goes first. The carrier is
  ineligible from r+1 up to the landing cycle. Releasing it one cycle earlier
  breaks the stale-choice rule (``early_release``).
* The rebuild has three stages of its own and does not use the shared
  multiplier. Charges, credits and landed overhead charges of those cycles
  collect in a delta register that is added to the product at the end. The
  carrier is ineligible for the three cycles.
* F is compared with the skew bound and between carriers as read back, never
  below zero. Only the accumulator carries the negative value.
* The hold after ``overhead_valid`` must last until the charge has landed, or
  the rebuild counts it a second time. A hold of 2 cycles fails
  (``switch_hold``). The interface's 8 cycles are enough only while every
  charge lands within 8 cycles of its report.
* F is set to zero in every cycle in which W is zero after that cycle's
  charges and credits.
* ``close_ready`` rises only when every word chosen for the carrier was
  presented on ``q_*`` in an earlier cycle, so the partition already holds the
  last word when it sees ``close_ready``. The partition acts on
  ``close_ready`` only while its own ``close_request`` is high.
* The message model closes a frame in which no packet can start in the tick
  after the packet's last word, so that a frame never opens and closes in one
  tick, which the block's frame sizes also rule out. The selector model closes
  it at once, as the interface states.
* "Every byte of frames older than the current setting has been credited"
  counts bytes whose beat has moved. A frame can open only in a buffer whose
  previous frame has left, so this condition always holds when a frame opens,
  and the interface's fallback (open at the current setting and try again) is
  never taken. Both models assert this.
* ``q_stall`` is high while the input FIFO holds a word. At most three words
  arrive after it rises.
* A partition never closes a frame in the cycle it opens it, so an overhead
  report never reaches the top before the ``setting_switch`` of its frame.
* The wait bound of the order check is derived, not fitted. It is the larger
  carrier's skew (24 ticks), plus the longest charged packet at the slower
  cost (10 ticks), plus the baseband header at that cost (2 ticks), plus the
  choice-to-close delay of an idle carrier (4 ticks), which is 40 ticks. The
  longest wait found is 33 ticks.

The finish-time model follows the RTL where the interface is silent, and its
partitions decide as follows.

* A frame's header may be credited from the cycle after its overhead report.
  The interface allows header credits before the charge lands and sets no
  earliest cycle for them. The RTL's partition credits the first beat 4
  cycles after ``overhead_valid``.
* A rebuild may start in the cycle of its own carrier's ``overhead_valid``.
  That report is not yet "on its way" in the sense of Settings and ModCod
  changes, because W takes its bytes at the end of the cycle, after the
  rebuild's snapshot. The charge then lands after the rebuild and is counted
  once. The interface does not say which way this cycle goes.
* A carrier can be chosen in the cycle of its own ``setting_switch``, as in the
  cycle of its own overhead report. The word is charged at the old cost, and
  the rebuild costs it again at the new one. The interface states the
  exception for the overhead report only.
* A negative F orders above every other F in the comparisons, as the RTL's
  unsigned comparators see it, while the interface only said that it reads
  back as 0. The RTL leaves a negative F out of the lowest F of the active
  carriers. Comparing it as zero instead would pull the skew reference down
  to zero and could throttle the other carriers, so the interface now states
  the RTL's order.
* A rebuild has no bound of its own. It waits for the charges of its own
  carrier and for every other job, and it ends within 16 cycles of its switch
  in the model. At the block's sizes only the other carriers' jobs delay it.

Results
-------

The figures are from one ``make model`` run on 4 threads. A counterexample run
stops at its first error, and with 4 threads its state count varies from run
to run, so only its order of magnitude is given.

==================  ==============================================  ==============  ==========  ======
Check               Configuration                                   Result          States      Time
==================  ==============================================  ==============  ==========  ======
order               messages, stream 1 on both carriers             pass            6,259,359   34 s
order_mask          messages, stream 1 on carrier 1 only            pass            2,165,978   12 s
pauses              messages, source pauses inside packets          pass            9,501,911   59 s
settings            messages, 2 packets a stream, 2 MODCOD writes   pass            11,175,281  73 s
window              messages, 64-packet window as written           counterexample  about 10^5  1 s
switch_cost         messages, top's pending setting as written      counterexample  about 10^3  0 s
switch_open         messages, switch in the hold (earlier text)     counterexample  about 10^4  0 s
selector            selector                                        pass            2,451,653   21 s
selector_cost       selector, top's pending setting as written      counterexample  about 10^4  1 s
saturated           selector, F saturating at zero (earlier text)   counterexample  about 10^5  1 s
early_release       selector, overhead hold one cycle short         counterexample  about 10^4  0 s
switch_hold         selector, switch hold of 2 cycles               counterexample  about 10^5  1 s
selector_grant      selector with early close grants                pass            2,664,643   52 s
grant_hold          selector with grants, grant out of the hold     counterexample  about 10^4  0 s
selector_keep       selector, grant rules after 2.1, 2 packets      pass            758,882     77 s
keep_grant_hold     after 2.1, grant out of the hold                counterexample  about 10^4  3 s
keep_charge_hold    after 2.1, granted charge out of the hold       counterexample  about 10^5  7 s
keep_release        after 2.1, charge hold one cycle short          counterexample  about 10^6  88 s
selector_frames     after 2.1, 3 packets, 1 MODCOD write            pass            1,737,193   152 s
keep_two_closed     after 2.1, two closed frames not counted        cover unhit     1,737,346   157 s
keep_mask           after 2.1, a carrier outside the mask waits     counterexample  about 10^4  1 s
keep_eligible       after 2.1, a carrier not eligible waits         counterexample  about 10^4  1 s
keep_limit          after 2.1, no wait limit                        counterexample  about 10^4  2 s
keep_count_every    after 2.1, every cycle of a wait counts         counterexample  about 10^4  5 s
keep_count_tail     after 2.1, every data word counts               counterexample  about 10^4  5 s
==================  ==============================================  ==============  ==========  ======

The two grant checks came later than the others. Their figures are from a
later run of the whole set on 4 threads, in which every pass check above
found the same number of states as in the table. The four checks of the grant
rules after 2.1 came later still. Their figures are from a ``make model`` run
of all 28 checks but ``keep_release``, which ran alone, in 21 minutes on 4
threads, in which every other pass check, the finish-time checks below
included, found the same number of states as in the tables. The two checks of
the two-closed-frames condition came last, with the invariant on Q. Their
figures are from a ``make model`` run of all 30 checks in 29 minutes on 4
threads, in which every other pass check again found the same number of
states as in the tables. The wait conditions of a84dbc3 came after them, with
the three checks ``keep_mask``, ``keep_eligible`` and ``keep_limit``. The
rows of the checks with the grant rules after 2.1 are from a ``make model``
run of all 33 checks in 33 minutes on 4 threads, beside other jobs, in
which every other pass check again found the same number of states as in the
tables. The count of 6ea96f8 came last, with L = 2 and the checks
``keep_count_every`` and ``keep_count_tail``. The rows of the checks with the
grant rules after 2.1 are from a ``make model`` run of the 18 selector checks
alone (``MODEL_CHECKS`` naming them) in 18 minutes on 4 threads, on a machine
loaded by other jobs. In that run the pass checks ``selector`` and
``selector_grant`` found the same number of states as in the table, in up to
four times the time. The message and finish-time
checks were not run again, as their models did not change. The wait
conditions with the count of 6ea96f8 add 51 % to ``selector_keep`` and 49 %
to ``selector_frames``, which stays under the limit of 300 s.

Compiling these twelve verifiers takes most of the 8.5 minutes that they run,
and compiling the sixteen of the set as it now stands most of its 21 minutes.
The selector model with 4 packets was run once by hand and passed with
21,114,309 states in 218 s, which is too close to the limit on a loaded
machine to be part of ``make model``.

The table gives rumur's closing line of each finish-time check in the
release 1.1 run (``release_1_1``), in which a full ``make model`` of all 22
checks took 19 minutes on 4 threads, beside the release's layout and
sign-off jobs, and every check passed. Each check took under a minute.

==============  ===========================================  ==============  =========  ===========  ======
Check           Configuration                                Result          States     Rules fired  Time
==============  ===========================================  ==============  =========  ===========  ======
finish          landing within 6 cycles, rebuild within 16   pass            3,715,855  6,561,017    54 s
finish_built    as built in 1.0 (``FIX_DEFICIT`` = 0)        counterexample  1,858,379  3,192,032    25 s
finish_landing  landing within 5 cycles                      counterexample  514,304    832,299      5 s
finish_rebuild  rebuild within 15 cycles                     counterexample  1,717,915  2,941,794    22 s
fault_old_cost  ``FAULT`` = 1                                counterexample  1,577,655  2,538,502    20 s
fault_dropped   ``FAULT`` = 2                                counterexample  175,033    264,058      2 s
fault_early     ``FAULT`` = 3                                counterexample  85,293     119,732      1 s
fault_hold      ``FAULT`` = 4                                counterexample  108,981    148,061      1 s
fault_snapshot  ``FAULT`` = 5                                counterexample  156,845    225,856      2 s
fault_stuck     ``FAULT`` = 6                                counterexample  1,841,392  3,100,638    27 s
==============  ===========================================  ==============  =========  ===========  ======

The counterexamples end with these errors. ``finish_built``, ``fault_old_cost``
and ``fault_snapshot`` break "finish plus the charges in flight equals the
cost-weighted outstanding bytes", ``fault_dropped`` and ``fault_early`` break
"finish equals the cost-weighted outstanding bytes", ``finish_landing`` and
``finish_rebuild`` break their bounds, ``fault_hold`` is a choice between
``close_request`` and the landing of its frame's charge, and ``fault_stuck``
is a deadlock. The counts of a counterexample run vary from run to run, as
above.

To see ``make model`` fail on a bad input, we ran it on copies of both models
in which a credit is dropped: the message model sends no credit for the last
beat of a frame, and the selector model does not take a 1-byte credit off W.
``make model`` exited with an error. The ``order`` check reported a deadlock
(W never returns to zero, so the system never finishes), and the ``selector``
check reported that F no longer equals the cost-weighted outstanding bytes.
With a time limit of 3 seconds, the ``selector`` check was reported as a
time-out and ``make model`` failed as well.

The ``fault_*`` checks show in every run that the finish-time model's
properties catch its injected faults. To see ``make model`` itself fail on
that model, we ran the ``finish`` check on a copy of it with ``FAULT`` set to
2. It reported that F no longer equals the cost-weighted outstanding bytes
and ``make model`` exited with an error. With a time limit of 3 seconds the
``finish`` check was reported as a time-out, and with ``FINISH_MODEL``
pointing at a missing file ``make model`` stopped before any check. Both
failed as well.

Counterexamples
---------------

Traces are shortened to the events that matter. Ticks and cycles count from
the start state. The interface changed while the models were written, so some
counterexamples were found against an earlier text, and each section says
which.

Packets overtaken beyond the window (``window``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface (Reorder window) says that with every skew bound at most 64
cycles a packet reaches the receiver before packet n+64 of its stream. At the
model's scale this is a window of 2 packets with skew bounds of 2 ticks, the
time in which the source can send two one-word packets. One trace that the
model finds is this. Carrier 0 raises ``close_request`` in tick 11 and is held, so stream
0's packet 0 goes to the slow carrier 1 in tick 13, whose F equals carrier 0's
and is well inside the bound. Packets 1 and 2 go to carrier 0 in ticks 14 and
16. Both are 6 bytes, which carrier 0 sends in 3 ticks and carrier 1 in 6, and
both reach the receiver before packet 0.

An earlier text made the same claim for skew bounds of two frame times. The
model (skew bounds of 28 and 48) found stream 1's packet 0 on the idle carrier
1, packet 1 sent after it while carrier 0 was held for an early close, and
packet 2 on carrier 0 delivered in tick 16 before either.

This is a fault in the interface. The skew bound limits how far a carrier's F
may run ahead when it takes a packet, but not how long that packet's own bytes
take at its carrier's cost. A long packet on a slow carrier is overtaken by
every short packet that the faster carriers send while it drains, so the
number of packets that overtake is the time involved divided by the shortest
packet time, and no count holds for every mix of lengths and rates. At the
block's sizes a 1,500-byte packet on a carrier at 16 cycles a word takes about
6,000 cycles, in which a carrier at full rate sends over a thousand 4-byte
packets. The holds for an overhead charge or an early close add the skew
bound to that time, as the interface already notes.

We propose to state the window in time. A packet that is overtaken by later
packets of its stream reaches the receiver at most skew[c] + (B + 10) x
cost[c]/4 + D cycles after the first of them, where c is its carrier, B its
charged bytes and D the delay from a choice to the close of an early-closed
frame on an idle carrier. The receiver then sizes its per-stream buffer for
the packets that can arrive in that time. The model checks this bound
(``order``, ``order_mask``, ``settings``) and passes.

Bench case in ``back_to_back``: carriers at ModCod 1 and ModCod 10 with skew bounds of 64
cycles, one stream masked to both, a 1,500-byte packet followed by one-word
packets of the same stream, and an early close on the fast carrier just before
the long packet's choice. The receiver model records each packet's wait and
the largest overtaking count, and checks the wait against the bound above.

A pause inside a packet holds the early close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With pauses allowed, the wait check fails. Stream 1's packet 0 sits in
carrier 0's open frame, which has raised ``close_request``, and its packet 1
has gone to carrier 1 and arrived. In tick 21 packet 2 is chosen for carrier 0
and the source pauses after its first word. ``close_ready`` waits for every
word chosen for the carrier, so the frame stays open for as long as the
source pauses, and the receiver holds packet 1 for that long.

This is the handshake working as specified. The wait bound holds for sources
that send each packet without pauses, and a pause inside a packet adds its
length to the wait of every packet in the same open frame. The ``pauses``
check keeps pauses and checks data and deadlock without the wait bound.

Bench case in ``back_to_back``: one stream on two carriers, a packet left in the idle
carrier A's open frame, the next packet on carrier B, and then a two-word
packet chosen for A with a pause of 1,000 cycles after its first word. The
check is that nothing is lost, that A's early close follows the last word, and
that the receiver's wait for the first packet is the pause plus the usual
delay.

Top and partition disagree on the new setting (``switch_cost``, ``selector_cost``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A MODCOD write (ModCod A, cost 1) goes to carrier 0 in tick 1, and a packet
follows. In tick 4 the partition opens a frame and applies ModCod A. In tick 5
a second MODCOD write (ModCod B, cost 2) reaches the select stage, in the same
tick as ``setting_switch``. The top takes its pending setting, which is now
the second write, and rebuilds F at cost 2 for frames that run at cost 1. The
partition still holds ModCod B as pending and later reports a second switch
for which the top has nothing pending. The selector model finds the same race
at cycle level.

This is a fault in the interface, which does not say which pending setting
``setting_switch`` belongs to when a write crosses it, and clears MODCOD[15]
at every switch. Because both directions have fixed latencies, the top can
tell. We propose that the top keep the pending setting as the partition held
it, which is the top's own pending setting two cycles earlier, and use that
cost at ``setting_switch``. A write in those two cycles stays pending at both
ends. The fix needs no new port, and both models pass with it.

Bench case in ``config_change``: two MODCOD writes to one carrier in consecutive
configuration beats, with the carrier's next frame open timed on each of the
four cycles around the second write. The check compares COST, MODCOD and
FINISH with the reference model after each switch.

Setting applied late after a close (``switch_open``, earlier text)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier text let the partition open a frame at the current setting when
the hold after ``overhead_valid`` had not passed. The model found this trace.
Stream 1's two-word packet fills carrier 0's frame to 10 of 12 bytes, and
stream 0's packet 1 is chosen for carrier 0 in tick 4. The frame closes in
tick 5 because no packet can start, and a MODCOD write for carrier 0 is at the
select stage in the same tick. In tick 6 the partition opens a frame inside
the hold, at the old setting. This contradicted the table in Ordering where
requests meet, and under steady traffic in which every frame opens within 8
cycles of the previous close the setting was postponed at every frame.

The interface now has the frame wait for the hold, which both models follow,
and they pass. The check stays with the earlier behaviour to show that the
models catch it.

Bench case in ``two_carriers``: a MODCOD write to a carrier under full load with
1,449-byte packets, so that every frame ends with ``more`` = 1 and the next
frame opens at once. The check is that the frame opened after
``modcod_valid`` carries the new ModCod on ``m_frameC_tuser``.

Header credits before the overhead charge (``saturated``, earlier text)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier text had F saturate at zero. The selector model finds this trace.
A one-byte packet goes to the idle carrier 0, which charges 6 bytes. The frame
closes early in cycle 9 with 6 data bytes and 17 bytes of header and padding.
The drain starts at once, and the header's credits take F from 6 to 0 by
cycle 13 while the charge is still in the multiplier. The next credit takes F
below zero, where it saturated, so when the charge lands in cycle 14 F reads
17 against 15 cost-weighted bytes, and it stays 2 too high until W returns to
zero. With a charge that lands 4 to 8 cycles after its report, any frame with
fewer than about 16 data bytes does this.

The interface now carries F below zero for those cycles and reads it back as
zero, which the selector model follows, and it passes. The check stays with
saturation to show that the model catches it.

Bench case in ``sparse``: one-byte packets, each on an idle carrier, so that each
frame closes early with one packet. The reference model checks FINISH after
every charge, and an assertion in the bench checks that F is not zero while W
is nonzero once the charge has landed.

Overhead at the new setting with the switch (found while writing the model)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the message model closed a frame in which no packet
could start in the same tick as its packet. A one-byte packet then opened a
frame at a new setting and closed it at once, and the top took the frame's
overhead report, at the new setting bit, in the same tick as the
``setting_switch`` and before it. The model was changed to close such a frame
one tick later, because at the block's sizes a frame cannot open and close in
one cycle. The RTL relies on this ordering.

Check: ``overhead_valid`` for a frame never comes in or before the cycle of
that frame's ``setting_switch``. The partition's RTL assertion
``switch_clear_of_overhead`` holds it in every bench run, since the bench
does not reach inside the design.

Latency limits (``early_release``, ``switch_hold``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These two checks change a latency that the interface leaves open and confirm
that the properties see it. With the overhead hold released in the cycle
before the charge lands, a packet is chosen on an F that misses the charge.
With a switch hold of 2 cycles, the overhead charge lands during the rebuild
and is counted twice. The interface says that a charge lands "4 to about 8
cycles" after its report, while the switch hold is exactly 8 cycles, so the
text should bound the landing at 8 cycles and keep the rebuild off the shared
multiplier, or the same double count follows.

Bench case in ``sparse``: overhead reports from all four carriers in one cycle,
followed 8 cycles later by a frame open with a pending setting on the carrier
served last. The reference model checks FINISH after the rebuild.

The RTL as built differs from the selector model here. Its rebuild runs as two
jobs on the shared multiplier, complete 5 cycles after the switch when the
multiplier is free, and never starts while an overhead charge of its own
carrier is on its way, so a charge is counted once. Every charge lands within
8 cycles of its report. The interface states both rules as requirements. The
finish-time model checks this arrangement with two carriers, where the latest
landing is 6 cycles after the report (see Finish-time model).

Deficit lost while a rebuild job lands (``finish_built``, RTL as built)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top lets F go below zero while an overhead charge of the carrier is on
its way (``overhead_waiting``), but not in a cycle in which any job of the
carrier is in the multiplier's adjustment stage. That exception is meant for
the cycle in which the charge itself lands. It also covers a rebuild job that
lands while the charge is still behind it in the multiplier, and F is then
set to zero instead of going below it. The finish-time model finds this
trace, in which cycles count from the start state and each event is given in
the cycle in which the top sees it.

* A MODCOD write for carrier 1 (cost 1) is at the select stage in cycle 2,
  and one for carrier 0 (cost 1) in cycle 7. Carrier 0 takes 16 bytes in
  cycles 3 to 6, closes a full frame and reports it in cycle 10, and keeps
  3 bytes of the last packet for the next frame.
* Carrier 1 takes a one-byte packet in cycle 11, switches in cycle 16, and
  rebuilds in cycles 17 to 21. Its new frame closes early, and its charge,
  reported in cycle 19, starts in cycle 20.
* Carrier 0 switches in cycle 19 with 7 old bytes, and its new frame holds
  the 3-byte continuation and closes early. Its rebuild waits for carrier 1's
  charge and rebuild and starts in cycle 22, with F = 6, W = 6 and 3 old bytes.
  The jobs land in cycles 25 (+3) and 26 (-3).
* Carrier 0 reports the new frame in cycle 24 with 20 bytes of header and
  padding. The charge starts in cycle 25 and would land in cycle 28, and the
  frame's header is credited from cycle 25.
* In cycle 26, F = 4, the rebuild's second job adds -3 and a credit of 2
  bytes takes 2, so F should become -1 with 20 still to come. The second job
  is in the adjustment stage, so F is set to 0. From the landing on, F is 1
  above the cost-weighted outstanding bytes until W returns to zero.

The block does not reach this. A rebuild never starts while its carrier's
charge is open, so its jobs land at most 4 cycles after the report of any
frame that closes during it. F goes below zero only when more bytes of that
frame have been credited than it holds data, and the partition credits a
frame's first beat 4 cycles after ``overhead_valid``. A frame holds at least
6 data bytes (a packet header and one byte) unless it starts with a
continuation, which follows a full frame and cannot close early until that
frame has drained to 64 beats. Two bytes of credit by the fourth cycle never
exceed 6, so no bench run can show the fault, and the check keeps it instead.

This is a fault in the 1.0 RTL, latent at the block's sizes, which rests on
partition latencies and frame sizes that the 1.0 interface stated as rules.
The first correction allowed the deficit while an overhead charge of the
carrier stays on its way after the cycle, that is, while ``overhead_pending``
is set or an overhead job of the carrier is in the operand or product stage
(``FIX_DEFICIT`` = 1). The finish-time model passes with it.

The unit testbench of the finish-time loop (``tb/finish``) then showed a
second way to lose a deficit, which the model does not reach. While a rebuild
of carrier c runs, F[c] still costs the data of the frame opened at the
switch at the old cost, so a credit at a much higher new cost can take F[c]
below zero after that frame's charge has landed. The rebuild adds back what
F[c] took since its snapshot, so a clamp there leaves F[c] high by the lost
part of the credit once the rebuild ends (case ``deficit_during_rebuild``).
Release 1.1 therefore keeps the deficit also while a live rebuild of the
carrier runs, from the cycle of its snapshot (``FIX_DEFICIT`` = 2, the
default). The model does not tell this rule from the first. Both
give the same 3,715,855 states, because no frame of the model is credited at
a new cost while its carrier's rebuild runs. Outside that window a clamp loses nothing, since the next rebuild
takes F[c] anew from the bytes, and the snapshot, which is taken from the
read-back value, then never holds a negative F. Keeping the deficit while the
rebuild still waits was tried first and failed in the testbench, for that
reason. The ``finish_built`` check runs the 1.0 RTL (``FIX_DEFICIT`` = 0).

What was not run
----------------

The models were not run with three or four carriers, more than two streams,
random tready on the frame ports, or configuration writes to masks and skew
bounds at run time. The selector model with 4 packets was run once, not in
``make model``. The selector model checks the early close's wait limit at 2
counted cycles, not at the 23 that the block's rule gives its 13-byte data
field, nor at the 113 to 1,836 of the block's settings. It has no dropped
words, and no tail longer than one word. The unit testbench of the finish-time
loop runs the block's L at 1,454 and 374 bytes, behind a tail of 400 words of
another carrier's packet, and the Python model at every data field of the
interface's examples and behind a 375-word tail. After the count of 6ea96f8
only the 18 selector checks were run, not the message and finish-time checks,
whose models did not change. The message and selector models check the interface
specification with the changes above, not the RTL. The finish-time model
checks the top's finish-time loop of release 1.1, and that of 1.0 in
``finish_built``, against partitions that follow the interface, not the
partition's RTL. It does not reach a deficit during a rebuild, which only the
unit testbench covers.
It was not run with four carriers, so the bound of 8 cycles on a charge's
landing rests on the argument in Finish-time model. The bench cases above
were measured against the RTL, where the reorder wait of a 1,500-byte packet
on the slow carrier was 2,719 cycles against a bound of 3,867 with 300
packets overtaking it.
