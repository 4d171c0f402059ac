Ingress throughput with drain to spare
=====================================

Two legal inputs held ``s_axis_tready`` low while the four carriers still had
drain to spare, in both clock grades and in the normal-frame derivative. Both
come from the selector (``sch_finish``), which takes one word a cycle at the
select stage and stops every stream when it cannot place one.

Carriers held in step
---------------------

Four carriers at ModCod 1 and cost 0x0080, modulators always ready, masks
0xF, one one-beat packet offered in every cycle. ``s_axis_tready`` was low
for 8 cycles once every 192 cycles, the frame time of ModCod 1 at 2 bytes a
cycle. The lowest-F choice fills equal carriers alike, so they run dry alike
and raise ``close_request`` within a few cycles of each other. Each was held
from its request until its overhead charge had landed, and the four charges
left the one multiplier a cycle apart, so no carrier was eligible from n+1 to
n+8. The stall did not separate the carriers, so it came back every frame.

The selector now grants an early close at once unless a word is in ingress,
two or more carriers are active and the grants would leave all of them
held. Then the highest active carrier among those asking waits, eligible,
until another one is free. The queue banks take the grant in place of the
request, so ``close_ready`` rises only after it.

A first form gated the grants only while a word waited at the select stage,
with one grant a cycle. The plan's review (*Holbaek-SCH design review*, T1)
showed four grants in a cycle without a word, so the gate was applied in
every cycle. ``back_to_back`` then failed: a burst's frame on carrier 3 gave
its first beat 21 cycles after the choice of its last word against D = 15,
because the other carriers were held when it asked with ingress empty. The
gate now applies while a word is at the select stage or behind it in the
ingress register or skid buffer.

A long packet on the carrier with the least storage in time
-----------------------------------------------------------

Carriers at ModCods 10, 10, 1, 10 and costs 241, 178, 195, 235, modulators
at exactly 256/cost bytes a cycle, packets of 5 to 1,500 bytes back to back
(4.05 bytes a cycle against 4.90 of drain). Ingress stalled in runs of about
200 cycles at carrier 2's frame time, always on a later word of a packet on
carrier 2 whose bank was full. The lowest-F choice levels the carriers in
time, and carrier 2's two 384-byte buffers and 1,024-byte bank hold about
1,400 cycles of its traffic, against about 3,000 to 4,300 for the others.

The selector now prefers carriers with room for a 1,500-byte packet
(*Holbaek-SCH interface*, Room for a long packet). Its forms, each tried on
a throwaway drive of the reported inputs and of random settings of the same
mix (40 to 48 settings, costs for 4.9 bytes a cycle in all, ModCods 1 to 10),
which is not part of the project:

=====================================================  ===================================
Form                                                   Result
=====================================================  ===================================
W at most bank + two data fields less the packet       fails: carrier 1 at ModCod 10 filled
                                                       its bank at W = 2,949 bytes, with
                                                       two closed frames ahead
closed frames counted, no drain, F order otherwise     0.955 to 0.993 at 6 of 7 settings:
                                                       ModCod 1 carriers never had room
one frame more where the frame being sent ends in      1 miss in 16 (0.9965)
time, F order otherwise
same, most room otherwise                              16 of 16, and 24 more
same, room worked out one carrier a cycle              16 of 16; the top's sch_finish
                                                       synthesized to 12,300 cells
                                                       against 14,743 with four copies
cost's two leading bits, full-precision room order     48 of 48; the bench's seed 7 case
                                                       (0.9890 with 32-byte steps) passes
=====================================================  ===================================

The room needs the top to count the bytes of closed frames not yet sent,
which it takes from the overhead reports at each frame's full length and the
credits. An assertion holds that count to at most W in every bench run.

Runs
----

The bench's two runs (``close_in_step`` and ``long_on_small_storage``) on the
selector before 188f30d and on d847347, seed 1:

=============================================  ===========  ===========
Case                                           Before       After
=============================================  ===========  ===========
one byte, ModCod 1                             0.9583       1.0000
seven bytes, ModCod 1                          0.9948       1.0000
two bytes, ModCod 10                           0.9933       1.0000
two bytes, ModCod 5                            0.9908       1.0000
five bytes, normal ModCod 4 (derivative)       0.9994       1.0000
five bytes, normal ModCod 9 (derivative)       0.9997       1.0000
ModCods 10, 10, 1, 10                          0.8033       1.0000
ModCods 4, 9, 2, 3                             1.0000       1.0000
=============================================  ===========  ===========

The second long-packet case missed before the change only at seeds 4 and 6
(0.9986). After it both runs pass at seeds 1 to 8 on the derivative and the
153.6 MHz grade. The derivative's ``normal_unequal_frames`` (frame times of
3,959 to 6,175 cycles), a listed miss at 0.9975, gives 1.0000.

Not covered
-----------

* Masks that split the carriers into groups, a carrier held by a full
  frame's report or a setting switch in the cycle after another's grant, and
  a pause of the source of three cycles or more (*Holbaek-SCH plan*,
  Throughput) have no run.
* The random settings above ran outside the project. The project's runs are
  the two bench runs, the workloads and ``normal_unequal_frames``.
* The bench's reorder checks and the model take T without J and G.
