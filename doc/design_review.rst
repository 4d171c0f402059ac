Holbaek-SCH design review
=========================

The plan was checked before design work by working concrete cases through it
and recomputing its budgets against the specification's limits. Every finding
below came with a failing case, and the plan was changed as its row states.
Where the 5-byte packet header of *Holbaek-SCH interface* changes a figure of a
case, the figure is given for the header as it now stands.

Names in code font, such as ``workload``, are runs of the top-level
testbench. The result column gives the outcome of those runs and of the
flow's checks in the ``first_pass`` run (``runs/first_pass.rst``), where all
twelve bench runs passed in sign-off's bench check at both levels.

Plan findings
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The sequence counter was read at parse and written at select. Two
       back-to-back one-word packets of one stream both read n, so both
       carried n and none carried n + 1. A mask write followed at once by a
       packet of that stream raced in the same way.
     - serious
     - Counter and mask are read and written back in the select stage, where
       configuration writes also land.
     - ``back_to_back``
     - pass
   * - R2
     - Every ready input was to end at a flop, and the kit has no enable
       flop. A sender that learns tready a cycle late sends a beat twice when
       tready rises, or loses one when it falls.
     - serious
     - A tready input may drive the advance of its own output stage (the hold
       or load select and the read pointer), within its edge's port budget.
     - ``random_ready``, with random tready on the four frame ports and the
       status port and a scoreboard that counts every beat once
     - pass
   * - R3
     - F left out a frame's header and padding. A one-byte packet on an idle
       carrier closes a padded 8/9 frame of 890 beats, about 880 of them
       padding, while F reads 3 cycles. The next packets on other carriers
       then arrive hundreds of cycles ahead of it, past the reorder window.
     - serious
     - The partition reports each frame's header and padding bytes at its
       close. The top charges them to F through a short multiplier pipeline,
       and the carrier is not eligible until the charge lands. Credits count
       every byte sent.
     - ``sparse``, with short packets on carriers at very different ModCods
       and the receiver model checking the reorder window
     - pass
   * - R4
     - Charges counted words and credits counted bytes. A 13-byte packet was
       charged 5 words and credited 4.25, so F crept up by 0.75 word for each
       packet, and a carrier carrying only its own stream's traffic could stop
       all ingress.
     - serious
     - Both count bytes. The packet header's 5 bytes and the tkeep bytes are
       charged, ``credit`` returns the bytes of each beat, and the top keeps
       the outstanding bytes W[c] and clears F[c] when W[c] reaches zero.
     - ``odd_lengths``, with odd-length packets on one carrier over many
       frames and an assertion that F and W return to zero when it empties
     - pass
   * - R5
     - F was to be cleared from the partition's idle flag, which lags the
       charge by about six cycles, so F was wiped while the first words were
       still in the queue.
     - serious
     - The partition has no idle port for this. The top decides from its own
       W[c].
     - ``odd_lengths``, and an assertion that F[c] is zero only when W[c] is
       zero (with a cost above zero)
     - pass
   * - R6
     - Cost took effect at once while ModCod took effect at the next frame.
       After a fade from cost 3 to 6, credits took off 6 per word for words
       sent at the old rate, and the faded carrier looked empty about 1,800
       cycles early.
     - serious
     - ModCod and cost form one setting, applied at the carrier's next frame.
       The partition signals the switch with the bytes still in frames at the
       old setting, and the top rebuilds F from both parts at their own costs
       while the carrier is ineligible.
     - ``config_change``, with a ModCod and cost change on one carrier under
       full load and the receiver model checking the reorder window across it
     - pass
   * - R7
     - Eligibility was taken against the lowest F of all carriers. With
       carriers 2 and 3 idle, a stream masked to carriers 0 and 1 was held to
       a few words, which stalled every stream behind it.
     - serious
     - The lowest F is taken over the active carriers, those that some
       stream's mask holds. The specification states that a skew bound under
       two frame times throttles its carrier.
     - ``two_carriers``, with masks on two carriers only at full ingress rate
     - pass
   * - R8
     - The 256x16 tag log holds 128 tags, while one 8/9 frame can start 294
       one-byte packets.
     - serious
     - The log is a ring of the last 128 tags, with each frame's first slot
       and an overwrite flag in flops and a count of lost tags. It never
       stalls the packer, and read-back marks a frame whose tags were
       overwritten.
     - ``taglog``, reading the log back after frames of one-byte packets and
       after frames of long packets
     - pass
   * - R9
     - A 32-bit tag and the 80-bit header made one-word packets need 2.05
       words a cycle of drain, more than four 16-bit carriers give, and the
       drain margin was not derived.
     - serious
     - One word per cycle is claimed for packet mixes whose overhead the four
       carriers' drain covers, as derived in *Holbaek-SCH plan*, Throughput.
       With the 5-byte packet header that is every packet of 5 bytes or more
       at full modulator rate. The workload's drain rates are derived from its
       packet mix with 10% margin.
     - ``workload`` (figure ``ingress_words_per_cycle``) and
       ``full_rate_small``
     - pass
   * - R10
     - The skew split of 0.25 + 0.25 + 0.2 ns used the whole 0.7 ns before
       the allowed 0.25 ns port spread and an optional 0.2 ns early SRAM clock
       were counted, which gave up to 0.9 ns.
     - serious
     - There is no early SRAM clock, since the read path has slack without
       it. The skew is split as *Holbaek-SCH plan* gives (Clocking, Skew),
       with 0.2 ns kept as margin.
     - the flat clock arrival table at both corners after the first full
       pass (``scripts/clock_arrival.py``, run by ``make signoff``)
     - pass: skew 0.203 ns slow and 0.098 ns fast, port spread 0.002 ns
   * - R11
     - The descriptor FIFO was not part of tready, so a run of two-word
       packets could overflow it while the bank was nearly empty.
     - minor
     - A full descriptor FIFO lowers tready, and its 16 entries let 64-byte
       packets fill the bank.
     - ``stalled_carrier``, with back-to-back short packets into a stalled
       carrier
     - pass
   * - R12
     - The clock pin at the centre of the south edge lay under carrier 3, and
       the east edge had no top-owned room for the 104 frame port buffers and
       their antenna diodes.
     - minor
     - A 50 um top-owned strip along the south edge carries the clock root
       and trunk, and a 30 um strip along the east edge holds the port
       buffers.
     - the floorplan check in CI (``scripts/check_floorplan.py``, keep-outs
       and pin sides) and the early sign-off run in CI
     - pass: floorplan check and early sign-off in CI
   * - R13
     - The insertion figure of about 3.5 ns was not derived. A 5.4 mm path on
       thin metal with stock buffer spacing could reach 3.8 to 4.9 ns against
       the 5.1 ns limit.
     - minor
     - Insertion is split between the top and a partition as
       *Holbaek-SCH plan* gives (Clocking, Clock tree), with the top's trunk
       on Metal5 and TopMetal1 under a wide rule with repeaters, and a
       partition trunk from its west port to its centre.
     - the flat clock arrival table at both corners after the first full
       pass (``scripts/clock_arrival.py``, run by ``make signoff``)
     - pass: 3.02 ns slow, 1.30 ns fast

Hold into the SRAM inputs was noted and is not a fault. It takes one or two
delay cells per input, well inside the hold buffer limit (*Holbaek-SCH plan*,
Hold budget).

The runs ``bad_inputs`` and ``reset`` cover the specification's rules for
keep errors, dropped packets, configuration errors and reset in mid-traffic,
and answer no finding above.

Cases settled by the specification
----------------------------------

These cases are settled by *Holbaek-SCH interface* rather than by the plan.
Each row gives the outcome that the specification now fixes.

.. list-table::
   :header-rows: 1
   :widths: 24 32 20 12 12

   * - Case
     - Outcome in the specification
     - Covered by
     - Status
     - Result
   * - A receiver could not find packet boundaries inside a frame, because a
       tag held no length.
     - Every packet starts with the 5-byte packet header, whose segment field
       gives the packet's payload bytes in this frame and a more flag for a
       packet that continues in the next.
     - the receiver model in every bench run, and the model's test that two
       packet sequences collide without the segment field
     - the specification's fix
     - pass
   * - The modulator was not told which ModCod a frame uses.
     - ``m_frameC_tuser`` carries the frame's ModCod, constant over the frame.
     - ``config_change``
     - the specification's fix
     - pass
   * - After a ModCod change, credits for the old frame were taken off at the
       new cost.
     - ``credit_setting`` and ``overhead_setting`` carry the frame's setting
       bit, and the top keeps one cost for each setting bit.
     - ``config_change`` and the selector model
     - the specification's fix
     - pass
   * - An early close delayed packets that were chosen without counting its
       padding.
     - The ``close_request`` and ``close_ready`` handshake makes the carrier
       ineligible and lets every packet already chosen join the frame before
       it closes. The top holds the carrier from ``close_request`` until the
       frame's charge lands, since the request falls several cycles before
       the close (found by a probe after the first pass, fixed in 74f5714).
     - ``sparse`` and the message model
     - the specification's fix
     - pass
   * - The tag log needed two writes per tag, while tags can come every cycle.
     - Both entries of a slot are written in one cycle through the two ports,
       and read-back uses port B only in cycles without a tag write.
     - ``taglog``
     - the specification's fix
     - pass

Implementation review
---------------------

After both levels passed sign-off at the RTL freeze, the landed design was
reviewed against the specification in the same way: each fault below came
with its failing case or figure. The result column gives the outcome in the
release run (``runs/release_1_0.rst``), and the closure runs that led to it
are in ``runs/closure.rst`` and ``runs/correlation.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - I1
     - The die was 3,481.2 x 2,209.96 um, 1.575 : 1, where the specification
       asks for about 1.5 : 1, and the plan restated it as about 1.6.
     - serious
     - The partition is 140 rows (529.2 um) tall at the same 52% area, and
       the die 3,407.76 x 2,270.44 um (1.501 : 1). The plan derives it.
     - the floorplan check's ``floorplan:aspect`` (1.50 within 0.03), and
       sign-off's die area goals
     - pass
   * - I2
     - Flat timing missed setup by 0.005 ns on a top path that the final
       stage read at +0.29 ns and the top's sign-off at +0.102 ns. A fixed
       0.25 ns repair margin hid the gap.
     - serious
     - The stages time on OpenROAD's extraction, scaled to sign-off's RC
       corners, and the routed repair is judged on it each round. The
       remaining 0.1 ns is the kit's later Liberty revision, which the
       project keeps and sign-off does not read.
     - ``make correlation`` and flat timing in ``make signoff``
     - pass: flat +0.282 ns, the stage equal to sign-off's parasitics
   * - I3
     - One-drive gates drove long wires on the worst paths (an xnor2_1 at
       1.73 ns of slew, an a221oi_1 at 1.35 ns), and 770 top nets were over
       1.0 ns at the slow corner.
     - serious
     - Every SDC holds transitions to 1.0 ns. Repairs keep 15% of it in hand
       and buffer the scan enable's tree, which case analysis had hidden.
     - sign-off's electrical check
     - pass
   * - I4
     - The partition's timing views came from the router's nominal
       extraction, so the model read boundary setup up to 0.19 ns better
       than flat timing at the slow corner, and hold up to 0.08 ns better at
       the fast one.
     - serious
     - The views are written from OpenROAD's extraction at each corner's
       scale.
     - ``make boundary-timing`` (model against flat, by port group)
     - pass on the partition's own groups (within 2 ps); chip-port rows
       listed in the README
   * - I5
     - The bench measured the early close delay D as 15 cycles, against the
       14 that the interface states, and used the looser figure.
     - minor
     - The design takes 14 cycles. The bench counted from the pins, two
       cycles before the choice, and now checks 14 exactly.
     - ``back_to_back``, which fails on an RTL copy with one more flop in the
       ``close_ready`` path
     - pass for a lone one-word packet; a burst takes up to 15 (V2)
   * - I6
     - The selector model checked the rebuild of F off the shared
       multiplier, which the RTL shares with overhead charges.
     - serious
     - A finish-time model follows ``sch_finish`` cycle by cycle. It found a
       latent fault: a rebuild job that lands while the carrier's charge is
       in the product stage drops the deficit allowance. The partition's
       credit latency and least frame size keep it out of reach, and the
       interface states both as rules that the top relies on.
     - ``make model`` (the ``finish`` checks; ``finish_built`` keeps the
       counterexample) and ``config_change``
     - open in 1.0, fixed by the 1.1 ECO (E1 below)
   * - I7
     - Two mutants survived: ``q_sop`` stuck at 1 and bit 31 of a per-stream
       packet counter.
     - minor
     - The ``q_sop`` argument stands beside the mutants configuration. The
       counter's bit needs 2^31 packets, the counters have no write and the
       bench may not reach inside the design.
     - sign-off's mutants check
     - open, listed in the README
   * - I8
     - The integration notes' partition budgets (3.0, 5.0, 4.0, 3.95 and
       3.6 ns) did not match the partition's SDC, and a pending row called
       the locked cell count wrong although both levels pass it.
     - minor
     - One budget table that matches the SDC, with the flat slack of each
       group, and the plan gives the measured sizes. The row is gone.
     - review of the documents against ``constraints/``
     - pass

ECO review (release 1.1)
------------------------

Before the ECO's patch was written, the proposed rule was worked through the
requirements and the interface by a reviewer who had no part in it: the
finish-time model's counterexample, F carried below zero, the drop of a
rebuild, a second switch while a rebuild waits, two charges of one carrier
in flight, and the cases around them. That rule let F go below zero while an
overhead charge of the carrier is pending or in the multiplier's operand or
product stage. The cases were run on the frozen module and the proposed one
side by side, and on copies of the finish-time model (E1, E2). The unit
testbench of the finish-time loop then found E3, which widened the rule, and
the widened rule went to a second reviewer in the same way (E4 to E6). The
result column gives the outcome in the release 1.1 run
(``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - Four carriers, 6-byte frames, credits from the cycle after each
       report. Carrier 2 switches with W = 6 and F = 768 (cost 128), reports
       20 bytes of overhead in cycle 12 while its rebuild starts, and is
       credited 2 bytes a cycle from cycle 13. In cycle 16 the rebuild's
       second job lands with the charge in the operand stage, and the sum is
       -256. The 1.0 top stores 0, and at W = 2 it reads 512 where 256 is
       exact.
     - serious once the 4-cycle credit rule is dropped, latent in 1.0
     - The ECO: the deficit is kept while the charge is pending or in the
       operand or product stage, whatever lands. ``a_deficit_kept`` asserts
       that no negative sum is dropped while bytes remain.
     - ``deficit_rebuild`` of the finish-time unit testbench (fails on the
       1.0 RTL), ``make model`` (``finish``)
     - pass
   * - E2
     - A frame credited 2 bytes in the cycle of its own ``overhead_valid``,
       with W = 1 and F = 128. No charge is pending yet, so both the 1.0 top
       and the ECO store 0, and F reads 128 high until W drains.
     - none under the interface, which credits a frame only from the cycle
       after its report
     - The interface keeps that rule as the one the top relies on (Carrier
       choice). Adding ``overhead_valid`` to the allowance would cover it, at
       the cost of a partition input in the loop, and is not done.
     - ``a_deficit_kept``, which fails on such a credit
     - no fix needed
   * - E3
     - Carrier 0 switches to a cost 64 times higher while its rebuild waits
       for its own charge. The frame opened at the switch (6 data bytes) is
       credited at the new cost while the rebuild runs, after its charge has
       landed, and F as held, which still costs those bytes at the old cost,
       falls below zero in cycle 20 with no charge on its way. The rule of E1
       stores 0, and the rebuild, which adds back what F took after its
       snapshot, ends with F high by the lost part of the credit.
     - serious under the interface's own rules
     - The deficit is also kept while a live rebuild of the carrier runs,
       from the cycle of its snapshot. Keeping it while the rebuild still
       waits was tried first and failed, because the snapshot reads F clamped
       at zero.
     - ``deficit_during_rebuild`` of the unit testbench
     - pass
   * - E4
     - The unit testbench's random runs held back every credit that could
       take F below zero outside a charge's flight, so a rule without the
       snapshot cycle's term, and one that kept the deficit through a dropped
       rebuild, both passed all of its cases. Run without that guard, the
       first loses a deficit on carrier 3 in cycle 623 of seed 1 (F reads
       37,712 where 13,524 is exact), and the second takes a negative
       snapshot on carrier 1 and reads 64 where 512 is exact in cycle 17,863
       of seed 4.
     - serious for the bench, none for the patch, which has both terms
     - Eight random runs without the guard (``random_unguarded``), and the
       assertion ``a_snapshot_not_negative``, which fires on the second
       variant.
     - ``random_unguarded`` 1 to 8 of the unit testbench, which fail on both
       variants
     - pass
   * - E5
     - The interface said that F goes below zero only while a charge is on
       its way, and the finish-time model's invariant said the same, while
       the widened rule also allows it during a live rebuild.
     - minor, documents and model
     - The interface (Carrier choice) states the rebuild window, and the
       model's invariant allows a deficit while a charge is on its way or a
       rebuild runs, as the RTL's assertion does. The model does not reach a
       deficit during a rebuild, which the protocol models document says.
     - ``make model`` (``finish``)
     - pass
   * - E6
     - Carriers 0 and 1 report again while their first charges are still in
       the multiplier. Their second charges go ahead of carrier 3's, which
       lands at r+9, beyond the bound of 8 cycles that the interface gave
       for every charge.
     - minor, every carrier stays held until its own charge lands, and the
       partition's 40-cycle frame fill keeps one charge per carrier
     - The interface states that a carrier may have two charges in flight
       only if it reports again early, that they land in report order, and
       that a higher carrier's charge can then land after r+8.
     - ``two_charges`` of the unit testbench
     - pass

Hand-off review (release 1.2)
-----------------------------

The 1.1 hand-off was read as chip integration reads it, and a probe of the
partition's early close went beside it. Neither finding changes the
architecture or a layout: V1 is a constraint of the top, and V2 corrects a
figure of the interface to what the partition does. The result column gives
the outcome in the release 1.2 run (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - V1
     - While shifting, the partition's timing view read the reset group's
       recovery 1.817 ns more slack than flat timing at the slow corner
       (1.141 ns typical), and neither view timed removal. The top bounded
       ``rst_n`` with ``set_max_delay -ignore_clock_latency``, which drops
       the clock insertion that the view's recovery arc carries inside it.
     - serious, a view that is optimistic on one arc can't be handed off
     - The top's shift constraints time ``rst_n`` against the shift clock
       with the scan pins' 10 ns budget, as the partition's own constraints
       do, so recovery and removal are clocked checks in both views. The
       synchronizer's two flops, unread while ``test_mode`` bypasses them,
       leave the removal check, and the flat timing check fails if a path
       leaves them while shifting.
     - ``make boundary-timing`` on the ECO top, both modes, three corners;
       it fails under 1.1's shift constraints
     - pass
   * - V2
     - Bursts of back-to-back short packets into an idle carrier, with a
       header at lane 7 or lane 4 of the packer's word, offered their frame's
       first beat 15 cycles after the choice of the last word, one more than
       the D of 14 that the interface stated (for example 2, 11, 4 and 4
       bytes, and 7, 6, 4 and 4 bytes). The receiver sizes its buffer from
       T, which counts D.
     - serious, T was one cycle short
     - The sweep found no delay above 15 over 25,056 bursts, so the bound
       is fixed. The interface states D = 15 with the split header's cycle
       in its derivation, and the example's T counts it. The bench
       checks 15 as the bound of every burst and as the sweep's largest
       delay, and keeps 14 exactly for a lone one-word packet.
     - ``back_to_back`` (both patterns and the short sweep), the
       ``burst_sweep`` run of ``make bench`` (whole sweep)
     - pass

Power and hand-off review (release 1.3)
---------------------------------------

Release 1.3 puts clock gates in front of registers that loaded in every cycle
(``runs/power_1_3.rst``) and hands off plain constraints. Each change was
worked through the specification for a case in which an output could differ,
a timing check could be lost, or an integrator's tool could read the views
differently from sign-off. The result column gives the outcome in the release
1.3 run (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - The partition's input word now loads only with ``q_valid``, and the
       top's queue outputs hold while ``q_valid`` is low. If the partition
       read any ``q_`` input without ``q_valid``, or the head of its empty
       input FIFO without ``head_valid``, a frame would change.
     - serious if so
     - None needed: the lockstep run compares every output of the top and
       of each partition in every cycle of every bench run, and no output
       differs. The gate's enable comes from the ``q_valid`` port, so its
       timing is held by the port's 4.0 ns budget like the flop it replaced.
     - ``make lockstep``, sign-off's slack check (gating checks)
     - pass
   * - P2
     - The frame buffer, tag log and queue bank read captures now load only
       in the cycle after a read. They rely on the macro holding its output
       until its next read, which the kit's model does. A macro whose output
       moved after a write would leave a stale word in the capture flops.
     - serious if so
     - The wrappers drive REN low on every write, so no write moves the
       output in the model. The holding output is the kit model's and the
       datasheet's behaviour, and the lockstep run shows the captures equal
       in every cycle with that model.
     - ``make lockstep``
     - pass, on the kit's model only
   * - P3
     - The new gates add loads to ``scan_en``, whose tree is built at the
       scan stage and held constant by every later repair. Routed, it read
       1.183 ns at a gate's test enable against the 1.0 ns limit, and once
       built with margin, a tie net of reset pins read 1.29 ns.
     - serious, sign-off's electrical check failed
     - In release 1.3 the partition keeps the placement off its tie nets and
       then shares the tied pins out to tie cells by eight within 40 um
       squares, builds the scan enable tree with a 20% slew margin, and mends
       it once more on the routed layout with ``scan_en`` free. A tie cell
       for every pin was tried first and put the partition 0.99 points over
       its 52% utilization.
     - sign-off's electrical check at the partition
     - pass
   * - P4
     - The first 1.3 top was built with release 1.2's partition abstract,
       because the first make exported its partition views to the release's
       make. Sign-off found 662 nets open at the partition's pins and 324
       shorts against its obstruction, where the flow's own checks were
       clean.
     - serious, the layout did not fit its partition
     - The release's make names the release's partition views itself.
     - sign-off's routing check at the top, ``make boundary-timing``
     - pass
   * - V3
     - The hand-off constraints sourced sign-off's helper from an absolute
       path of the build machine and took every port budget from its
       ``at_mean_arrival``, which picks a different register clock pin at
       each corner. An integrator's timing tool can't read them, and where
       the helper happens to exist without the built clock tree it times
       from the ideal edge, up to 0.25 ns optimistic on the partition.
     - serious, the hand-off can't be timed as signed off
     - ``make handoff`` writes one plain SDC per level, mode and corner,
       with each budget's ``-reference_pin`` spelled out as sign-off's
       session found it on the final layout.
     - ``make handoff-timing``: OpenSTA from the hand-off folder alone, any
       ``source`` from outside it an error, every worst slack within 5 ps of
       sign-off's; the 1.2 constraints fail every session
       (``tests/test_handoff_sdc.py`` on a small case)
     - pass

Metal-only readiness review (release 1.4)
-----------------------------------------

Release 1.4 adds spare cells and revision cells to both levels, holds every
pin at its release 1.3 place, and makes the 1.4 top from the routed base top
by a metal-only change (*Holbaek-SCH plan*, Spare cells, Revision cells, Held
pins and Metal-only change of the base top). The plan was read once before
the layout work by working cases through it against release 1.3's layouts,
sign-off reports and the kit's views. The result column gives the outcome in
the release 1.4 run (``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - The top's grid of 5 columns at 168 um covered only 840 um of the top
       region and stopped short of the spine channel. In release 1.3's top,
       221 flops sit in the spine channel, up to x = 889 um, and 13 of them
       lay more than the 200 um spare distance from a group
       (``u_queue.g_bank[1].u_bank.output_meta[8]`` at 221 um).
     - serious
     - The grid spans the top region and its spine, 0 to 900 um, at about
       179 by 188 um, and the plan's farthest register is 184 um.
     - ``make release-1.4-check-spares`` on both final layouts
     - pass, 187 um at most in the top
   * - S2
     - The partition was planned with about 260 um2 of room under its 52%
       check. Its release 1.3 DEF reads 52.4844%, 200 um2 under 52.5%, and
       a spare set sized to the recovered area alone left about 340 um2,
       which a few hold cells would use up.
     - serious
     - The figure is corrected, the group count is set from the routed
       partition with its spares in place, and the partition keeps at least
       0.05 points (about 640 um2) under the check.
     - the utilization check of ``make signoff`` (``channels``),
       ``runs/area_1_4.rst``
     - pass, 52.23% with 14 groups
   * - S3
     - The spacing was timed against each level's worst setup path, which
       is an SRAM read into its capture flop that no detour ever joins. The
       top's finish-time loop has 0.511 ns, in which an inverter detour fits
       up to about 137 um, so the plan's "no detour at any distance" was
       wrong.
     - minor
     - Distances are set against the worst slack of the paths that a spare
       gate can join, with a distance for each gate kind in the finish-time
       loop.
     - the plan's spacing table; the 1.4 top's timing after the change
     - pass, new paths +1.17 ns
   * - S4
     - The change's gates as first listed (two AND and two NOR gates and an
       inverter) need more of two kinds than one group holds, while the
       plan called the change one group.
     - minor
     - The plan states the one-group form (a mux for the clock gate's
       enable, and an AND of an inverted NOR and a NAND for the flag), and
       the mapping may take a kind from a neighbouring group. The run record
       lists every spare used and its group.
     - ``runs/eco_1_4.rst``
     - one flop and six gates from three groups
   * - S5
     - The plan named the revision cells ``g_bit[i].u_high``, the RTL
       ``g_bit[i].g_cells.u_high``. Layout keep lists written from the plan
       would have missed them, and the top's tie repair would have replaced
       the revision ties.
     - minor
     - One name in the plan and the RTL. The layout keeps every instance
       under ``u_config.u_revision`` and stops unless it finds exactly 16.
     - the top's floorplan stage (kept cells), seen stopping on a count of 15
     - pass; stops at a count of 15
   * - S6
     - The plan described the held-pin check but no run that shows it
       failing.
     - minor
     - Sign-off's frozen check was run against a pins-only DEF with one
       signal pin moved by one track, and the project's pin table check
       against a supply strap shortened by one track. Both failed.
     - ``runs/held_pins_1_4.rst``
     - fail seen, as intended
   * - S7
     - A first RTL form of the per-packet count counted a packet twice when
       its first beat had a keep error, the select stage then sat empty for
       a cycle, and a later beat had another keep error. A formal probe
       found it in six steps, and the bench's runs never drove the case.
     - serious
     - The flag holds until a first beat reaches the select stage. The 1.4
       top's bench patch drives bad beats with idle cycles between them, in
       data, configuration and dropped packets, and two planted forms of the
       double count fail it.
     - ``bad_inputs`` in the 1.4 top's bench
     - pass on the 1.4 top; two planted forms fail

153.6 MHz grade review (release 2.0)
------------------------------------

Release 2.0 builds both levels for 6.51 ns (*Holbaek-SCH plan*, 153.6 MHz
grade). The grade's plan, its constraints and the layout scripts that carry
out its clock plan were read once by working cases through them against the
kit's Liberty and LEF views, before the top's layout work. The result column
gives the outcome in the grade's work runs (``runs/release_2_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The plan's targets summed to more than the 0.7 ns skew limit once the
       capture offset sat on top of the top's sinks (ports 1.1 to 1.2 ns,
       partition insertion 1.8 to 2.2 ns, capture flops 0.15 ns after their
       bank gave 0.85 ns), and the skew budget had no share for the offset.
     - serious
     - The skew table gains a 0.15 ns share for the offset and keeps 0.05 ns
       of margin. The partition's skew inside stays 0.2 ns. The top's final
       stage holds its sinks within 0.1 ns before and 0.25 ns after the
       partitions' window.
     - the top's final stage tree check and the flat clock arrival check
     - routed top 0.40 ns from the first to the last sink
   * - G2
     - The capture offset loop accepted any overshoot and passed silently
       when its rounds ran out with the offset still short.
     - minor
     - The offset must lie within 0.07 ns either way, and the stage stops on
       an overshoot or at the round limit.
     - the top's tree stage (``cts_offsets.txt``)
     - four banks within 0.05 ns
   * - G3
     - The partition had about 360 um2 of room under the utilization check
       at release 1.4, and the grade's netlist is larger (4.3 um of width at
       52%), so it could land over the check.
     - serious
     - The grade keeps 1.4's outline and measures the routed utilization in
       sign-off's placement check. Spare groups shrink before the check is
       traded.
     - sign-off's placement check of the partition
     - see ``runs/release_2_0.rst``
   * - G4
     - The multiplier group (``operand_cost`` to ``product``, -0.526 ns)
       starts at the operand register, which the planned fix does not
       touch.
     - serious
     - The multiplier meets 5.51 ns alone in synthesis, and missed at 1.4
       only because synthesis relaxed it against a 7.44 ns clock. The grade
       synthesizes at 6.51 ns and keeps the register set.
     - sign-off's slack and the flat timing check
     - see ``runs/release_2_0.rst``
   * - G5
     - The top's side of the loop ports and ``q_stall`` was not shown to fit
       the 4.2 ns budgets (5.2 to 5.35 ns used at 1.4 on ``credit``).
     - serious
     - The credit terms of F are built from registers and the credit selects
       late, and the partition's outputs keep their cells at size. The fit
       is shown by the flat boundary paths.
     - the flat timing check's boundary paths and ``make boundary-timing``
     - see ``runs/release_2_0.rst``
   * - G6
     - The pairwise eligibility test, read as signed, would let a carrier in
       deficit (F below zero) make another carrier ineligible.
     - minor
     - Not a fault of the RTL, which compares the finish-time registers as
       unsigned values, so a deficit orders above every F as at release 1.4.
       The plan now says so.
     - the equivalence proof of the grade's top against 1.4's RTL
     - see ``runs/release_2_0.rst``
   * - G7
     - The spares section took +0.48 ns as the partition's worst joinable
       slack, while the flat reading gives +0.13 ns, and said a 1.16 ns path
       takes a detour anywhere, while an XOR at 303 um costs 1.35 ns.
     - minor
     - A table of the distance at which each kind fits, by slack, and the
       limits restated from it.
     - the plan, Spares at 6.51 ns
     - text
   * - G8
     - The bank read section claimed a hold gain at the bank's inputs, which
       nothing moves, and left out the hold cost on the capture clock gate's
       enable.
     - minor
     - Text corrected, and hold repair pads the enable where needed.
     - the flat hold check
     - see ``runs/release_2_0.rst``
   * - G9
     - If a later tree build stacked on the one before, the partition's
       fallback forms would count the first form's area again and never
       succeed.
     - serious if so
     - A run on the placement where the first form comes out large showed
       the second build replacing the first (18,198 um2, then 14,842 um2).
       The stage also holds the tree's cell count to 900 to 1,150.
     - ``runs/clock_tree_2_0.rst``
     - pass
   * - G10
     - The partition constraints' queue comment and the integration notes
       still gave 7.44 ns figures.
     - minor
     - Comment rewritten for 6.51 ns, and the integration notes gain the
       grade's section.
     - review of the text
     - text

Normal-frame derivative review (release 3.0)
--------------------------------------------

The derivative's plan (*Holbaek-SCH plan*, Normal-frame derivative) and its
interface section were read against the requirements and the kit's SRAM
views, with concrete cases worked through them, after both were written and
before the RTL. The result column gives the outcome in the derivative's
first pass (``runs/first_pass_3_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - N1
     - The frame buffer's assertion "an access is never followed by another
       in the next cycle" fires on legal traffic: back-to-back one-word
       packets make the packer write on nearly every cycle, and a patch
       follows each packet's last word.
     - serious
     - The assertion holds only what the exception needs: a read at one
       edge is followed by no access at the next, and the capture load
       comes exactly two edges after each read edge. The kit's missing
       minimum cycle time is listed as a risk.
     - the assertions in ``car_buffer``, in every bench run
     - pass
   * - N2
     - The largest ``overhead_bytes`` is 7,273, not 7,268: a frame that
       opens with a 1-byte continuation and closes early behind the full
       frame ahead holds one data byte (4,835 at rate 3/5).
     - minor
     - Widths table and interface corrected; the 13-bit port holds it.
     - the bench's early-close cases
     - pass
   * - N3
     - The partition's trunk from the west edge's middle to the core's
       middle runs over buffer 0 for 784 um, where Metal1 to Metal4 are
       blocked and no repeater can stand, and the root falls where the
       buses between the buffers pass.
     - serious
     - A 120 um channel between the buffers at the core's middle, the
       clock port on the west edge below buffer 0, and the trunk straight
       east in that band to the root in the channel.
     - the floorplan check and the partition's clock report
     - pass
   * - N4
     - The cell-area basis (425,578 um2) was release 1.0's floorplan
       estimate, not a measured figure, so the core came out 0.3 to 0.6%
       small.
     - minor
     - Based on release 1.4's routed 428,565 um2 plus 1%; the floorplan
       derives the width from the derivative's own synthesis.
     - the partition's utilization at sign-off
     - 52.46%
   * - N5
     - W[c] left out the 20 bytes of the frame ahead that the per-setting
       count allows, and F was quoted as 1,014,216 cycles.
     - minor
     - W 15,868 bytes, F 1,015,490 cycles (96.8% of range), lowest F plus
       skew 1,081,025 cycles. The first RTL simulation then found a third
       uncredited frame (W 23,122 bytes), and F grew to 29 bits.
     - the widths table
     - text
   * - N6
     - The clock-to-output range (7.27 to 7.58 ns) left out the fall arcs
       from 7.165 ns, and a reset between a read and its capture was
       argued for one cycle only.
     - minor
     - Figures corrected; the enable and capture pipeline clear on reset
       in either cycle.
     - the bench's reset runs
     - pass
   * - N7
     - The skew limit was said to cover 16 SRAM clock pins, where the 16
       SRAMs have 24.
     - minor
     - Text corrected.
     - the clock check, which lists every SRAM clock pin
     - text
   * - N8
     - Two stacked buffers are 672.92 um without halos, the derivative's
       pin counts (157 west, 27 east, 108 on the top's east edge against the
       strip's 104) were not restated, and the trunk growth left out the
       south strip (+734 um in all).
     - minor
     - Figures added; the 0.3 ns allowance covers the longer trunk.
     - the floorplan check and the clock report
     - text

Throughput review (release 2.1)
-------------------------------

The selector's two throughput rules (*Holbaek-SCH plan*, Throughput) were
read against the requirements and the plan alone, with concrete cases worked
through them. This review came after the rules' first form was written and
simulated, not before. The result column gives the outcome in release 2.1's
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - Grants were held back only while a word waited at the select stage,
       so in a cycle without one all four carriers could be granted at
       once, and a word one cycle behind waited for the first charge.
     - serious
     - The wait also applies while a word is behind the select stage in the
       ingress register or skid buffer, and with ingress empty while another
       carrier is held or asks.
     - ``close_in_step``, ``back_to_back``
     - pass
   * - T2
     - Masks that split the carriers into groups ({0, 1} and {2, 3}) let
       both carriers of one group be held while the other group is free, and
       a word of the first group stops ingress.
     - serious
     - None. The claim is stated for masks that hold every active carrier,
       and the case is a known weakness.
     - none
     - open
   * - T3
     - A carrier that is free when another is granted can be held in the
       next cycle by a full frame's overhead report or a setting switch,
       so that all are held for up to 8 cycles.
     - minor
     - A frame that fills holds nothing, and a carrier with a pending
       setting does not count as the free one.
     - ``close_beside_full``
     - pass
   * - T4
     - The room order can take a carrier other than the lowest-F one, which
       the requirements' earliest-carrier choice does not name, and puts a
       packet up to the skew bound later than the lowest F would.
     - serious
     - The choice stays among eligible carriers, so the reorder window's
       skew term bounds it; the plan states the departure.
     - the bench's reorder checks in every run
     - pass
   * - T5
     - The room is up to five cycles old at a choice, and one-word packets
       in those cycles can follow it to one carrier.
     - minor
     - The long-packet margin holds five words (47 bytes); stated.
     - ``long_on_small_storage``
     - pass
   * - T6
     - The gate that the room order adds after F's comparators was not
       budgeted in the loop, which had missed by 0.67 ns at 6.51 ns before
       its restructure.
     - minor
     - The loop's slack is given from both grades' routed layouts.
     - flat timing at both grades
     - see runs
   * - T7
     - A carrier with room in its bank and descriptor FIFO counted as free
       where its partition held two closed frames and took no word, so its
       FIFO filled a few packets after the grant.
     - serious
     - A carrier counts only with at most one closed frame by the room's
       count.
     - ``close_beside_full``; the finish unit bench's ``grant_rules`` case
       and random runs
     - pass
   * - T8
     - The grant kept a free carrier but not one with room for a long
       packet, so a long packet went to a carrier whose bank it filled.
     - serious
     - The grant keeps a carrier with room for a long packet where any
       carrier has it.
     - ``long_after_held``
     - pass
   * - T9
     - A wait with ingress empty delays a burst's last frame behind the
       other carriers' holds, beyond D.
     - minor
     - D holds for a frame whose early close is granted at once, and G is
       at most 14 cycles for each other carrier with ingress empty.
     - ``back_to_back``
     - pass
   * - T10
     - Configuration words count as words in ingress, so a run of commands
       holds a waiting carrier's early close for its ingress time.
     - minor
     - None. G states it.
     - none
     - open

Noted and not a fault: with one active carrier no request waits. The plan states the longest wait, that the waiting
carrier's modulator can idle meanwhile, and that the most-room choice is
among the eligible carriers in the word's mask, ties to the lower carrier.

Grant wait review (after release 2.1)
-------------------------------------

Release 2.1's grant rules let an early close wait for a carrier that the
select stage could not choose, which simulation at the top's ports showed
(W1). The mended rule was then read against the requirements, the plan and
the interface alone, with concrete cases worked through it, before the
layouts were built again (W2 to W5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - W1
     - The waiting carrier was picked by bank, descriptor FIFO, closed
       frames and room alone. A carrier outside the masks of the streams
       that offered words, or above its skew bound, waited while nothing
       filled its frame, for as long as the source sent.
     - serious
     - A carrier waits only while it is eligible and the waiting word's
       stream holds it in its mask, and for at most L[c] counted cycles.
     - ``lone_beside_group``, ``above_skew_bound``; the finish unit
       bench's ``wait_selectable`` and ``wait_limit``
     - pass
   * - W2
     - A limit that counts every cycle runs out while the tail of a
       1,500-byte packet on another carrier passes (375 cycles against an
       L of 113 at ModCod 1). The grant then leaves no carrier with room
       for a long packet, and the next one fills a bank behind two closed
       frames while two modulators idle.
     - serious
     - The limit counts only cycles whose word the waiting carrier could
       take: a first word of a stream that holds it, or a word of its own
       packet.
     - ``wait_after_tail``; the finish unit bench's ``wait_limit``
     - pass
   * - W3
     - A dropped packet's word (mask zero) at the select stage could end a
       wait as a word of a stream that leaves the carrier out.
     - minor
     - Dropped words count as configuration words do, and the last data
       word that was not dropped stays in force (the RTL already did so,
       the interface now says it).
     - ``wait_after_tail``
     - pass
   * - W4
     - The interface did not say whether rules 2 and 4 pick the highest
       asking carrier before or after the test that the select stage can
       choose it, nor whether the wait can move to another carrier.
     - minor
     - The rules pick among carriers that pass the test, every cycle, and
       a carrier that stops waiting is granted at once.
     - the finish unit bench's ``grant_in_step`` and ``wait_limit``
       (hand-over)
     - pass
   * - W5
     - The plan applied the wait while any word was at the select stage,
       the interface only while a data word was there or any word behind
       it.
     - minor
     - The plan takes the interface's wording.
     - text
     - text
