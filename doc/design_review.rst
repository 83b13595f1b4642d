Design review of the load-order checker plan
============================================

The plan was reviewed before design work by readers who had no part in it and got only the requirements and the plan. Each finding below is a failing case that they worked through the plan, with the fix that the specification carries and the test or run that covers it. A second round of cases, found by reading the plan and the requirements, follows the first. Changes made to the architecture after the review are listed last.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A snoop of line D reads the filter while the element of slot 11 (line D, already accepted) waits in a bank queue; the snoop misses and slot 11 keeps stale data.
     - serious
     - An element is performed at acceptance. Every snoop is compared in its cycle 2 with the lines of all accepted elements whose row is not yet written, and a match marks the pending entries of that set. The LSU re-reads an element whose line is invalidated or evicted before its acceptance.
     - pipeline model; bench run ``test=review`` (snoop racing a queued allocation)
   * - DR-2
     - The squash boundary is undefined for an element in the pin register, a late replay intake, and a replay held in the output buffer.
     - serious
     - The squash covers every element at or after its slot accepted up to and including its effect edge. Elements in flight carry it. The LSU cancels what it has not handed over, and the checker purges its replay read stage and output.
     - pipeline and message models; bench run ``test=review`` (squash in each cycle of an intake and of a replay, flush against both)
   * - DR-3
     - A full set squashes early slot 24, whose replay performs while an older slot is unperformed; it keeps no filter location and a later invalidation misses it.
     - serious
     - Every intake allocates. A full set with an early element squashes it again, and its replay is held until it is the oldest unperformed slot.
     - pipeline model; bench run ``test=review`` (set filled with younger pending lines)
   * - DR-4
     - A lane rule tied slots to lanes; slots 4 and 8 on lanes 0 and 1 dropped slot 8.
     - serious
     - Any slot on any lane. Replay-bank writes go through the crossbar by slot bits [1:0], and a lane that loses waits.
     - every random bench run (random lanes); ``test=review``
   * - DR-5
     - Ready stays high for one edge after a reset is asserted, and a transfer is taken into logic that is being cleared.
     - serious
     - Every ready and valid output is gated by its domain's reset input, so it falls as soon as the reset is asserted. Clock gates are forced on in reset. Each reset has a minimum length.
     - bench run ``test=resets`` (assertion in every cycle of a handshake)
   * - DR-6
     - An outline sized from synthesis area leaves the routed design above 48%.
     - serious
     - The outline is sized from the routed cell area. The first outline frozen with the RTL came from a projection of 8,800 um2 of routed cells and taps, and the routed runs held about 8,405 um2, so it was sized once more from that measured figure (core 147.042 x 220.860 um, die 34,084 um2 against the specification's limit of 34,100 um2).
     - routed floorplan check, band 47 to 49%: 48.74% in run F19; the routed case ``outline_two_percent_large``, an outline 2% larger each way, which reads 46.82%; ``signoff``'s die-area goal
   * - DR-7
     - A 9-bit youngest number makes retired ways look busy again, giving 4 to 7% full-set events.
     - moderate
     - 24-bit sequence numbers, a 16-bit epoch with the slot.
     - bench run ``test=fullset`` (full-set count against the reference model)
   * - DR-8
     - Parity is checked only on snoops, and an allocation rewrites a bad row with good parity.
     - moderate
     - Parity is checked on every read. A bad way is never freed or reused, is a hit for every snoop of its set, and is written back as read.
     - bench run ``test=review`` (way corrupted through ``CONTROL.PARITY_INJECT``)
   * - DR-9
     - Four replay macros (112 um) do not fit in the south half of the west band.
     - moderate
     - Replay column in the lower 120 um of the west band, intake in the upper 85 um.
     - floorplan check in CI
   * - DR-10
     - North and south pins were planned on horizontal layers.
     - moderate
     - West and east pins on M4 and M6, north and south pins on M5 and M7.
     - floorplan check in CI (pin sides and layers)
   * - DR-11
     - The macros' Liberty already counts their clock energy, so adding the stated bank power double-counts about 30 mW.
     - moderate
     - Macro clocks are gated by use. Each bank's Liberty power on the workload is compared with its stated figure, and ``power.macro_mw`` is set only for a shortfall.
     - full sign-off run on F2: Liberty power on the sustained workload is 2.11 mW for each filter macro and 1.09 mW for each replay macro, short of the stated 2.5 and 1.2 mW, so ``power.macro_mw`` adds 0.39 and 0.11 mW; static IR drop was 1.20% (VDD) and 1.23% (VSS) before that addition, at the 40 um feed points; with it, run F10 drops 1.19% (VDD) and 1.41% (VSS)
   * - Note
     - A snoop may wait for a bank whose allocation write is under way.
     - note
     - The write always follows its read in the next cycle, so the wait is one cycle at most.
     - bench run ``test=latency``; goal ``bench_max_squash_latency_cycles``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A snoop tests "early" in its cycle 3. Slot 10 is accepted right after the snoop, so slot 11 no longer counts as early and its stale value retires.
     - serious
     - Early is judged against a snapshot of the oldest unperformed slot taken when the snoop is accepted, which can only be older than the truth.
     - bench run ``test=review`` case 1; pipeline model
   * - R2-2
     - The oldest-match search starts from a live pointer that can move past a match, so the younger of two matches is squashed.
     - serious
     - The search starts from a copy of the retire pointer registered with the match vector. Candidates are early, so none can retire before the squash.
     - bench run ``test=review`` case 2
   * - R2-3
     - An allocation that finishes after its element retired marks the slot's next element as tracked, and a later snoop of the new line misses.
     - serious
     - Each element carries its full sequence number, and the window ignores a result whose number is no longer live or whose element was flushed.
     - bench run ``test=review`` case 3
   * - R2-4
     - The LSU's re-read rule named invalidations only, so an element held at intake across an L1 eviction retires stale.
     - serious
     - The LSU re-reads an element if its line is invalidated or evicted at any time between its L1 read and its acceptance.
     - interface specification; bench LSU model; ``test=review`` case 4
   * - R2-5
     - The squash boundary differs by one edge between checker and LSU, so a replay handed over at the LSU's boundary edge is never replayed and retire stops.
     - serious
     - The boundary is the edge that ends the cycle in which ``lsu_squash_valid`` is high, and the checker squashes elements accepted at that edge too.
     - bench run ``test=review`` case 5; pipeline model
   * - R2-6
     - After a parity error a snoop can hit two ways, but one location is broadcast.
     - serious
     - Each channel broadcasts bank, set and a 4-bit way mask, and an entry matches when its way's bit is set.
     - bench run ``test=review`` case 6

Changes to the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Case that led to the change
     - Severity
     - Change
     - Covered by
   * - A-1
     - With the plan's three-cycle allocation (read, compare, write), a snoop can wait 2 cycles for scheduled writes and 1 more for the other channel, 9 cycles in all, past the core's 8-cycle replay window.
     - serious
     - An allocation compares and writes in its second cycle, so its write always follows its read. A snoop waits one cycle at most for a write, and no row needs forwarding.
     - bench run ``test=latency``; pipeline model
   * - A-2
     - With two-entry snoop buffers and full-rate ready, a snoop queued behind another of its own channel that loses a bank collision reaches 9 or 10 cycles.
     - serious
     - Snoop ready is high only while the channel's buffer is empty, so a channel takes a snoop every two cycles at most and latency stays within 8 cycles.
     - bench run ``test=latency`` (contended cases)
   * - A-3
     - A direct match of in-flight elements by slot needs a slot decoder per in-flight element per channel, about 7,000 gates each.
     - moderate
     - Entries hold their bankset from intake with a pending bit. A snoop's line compare against in-flight elements gives one pending-match bit, which matches the pending entries of the set.
     - bench run ``test=review`` (DR-1 case)
   * - A-4
     - Nothing kept the ROB from retiring an element before a squash owed to it arrived.
     - serious
     - The interface states the ROB's retire rule: 8 cycles after the latest intake of the slot or an older one, and never while a squash names it.
     - bench ROB model; every bench run

Review of the specification
---------------------------

The specification, with the changes A-1 to A-4, was reviewed the same way, by a reader who had no part in it and got only the requirements and the two specification documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A flush at slot 10 takes effect while the window still presents 40 as the oldest unperformed slot. A snoop accepted then, and an element of slot 15 accepted with it, is not counted as early, and slot 15 retires stale.
     - serious
     - The window presents at once the effect of every flush and squash that has taken effect, until its own value catches up.
     - bench run ``test=review`` (snoop right after a flush); pipeline model
   * - S-2
     - The retire rule asked the ROB to react to ``lsu_squash_valid`` in the same cycle, which the 611 ps output and 444 ps input budgets leave no time for.
     - serious
     - The ROB reacts in the cycle after the squash is seen, and retires no slot earlier than 12 cycles after the latest intake of it or an older slot, which also covers squashes that are only allowed.
     - bench ROB model; every bench run
   * - S-3
     - A replay handed back at the effect edge of a squash that covers it found its entry already squashed and was counted as an intake error.
     - moderate
     - An entry squashed at the very edge that accepted its element is a legal intake and stays squashed.
     - bench run ``test=review`` case 5
   * - S-4
     - An old element read from its bank in the flush's effect cycle wrote its way into the new element of the same slot, clearing its pending bit before the new allocation.
     - moderate
     - A flush kills every element at or after its slot that a lane or bank holds at the effect edge, in a queue, a read or a compare.
     - bench run ``test=review`` (flush against allocations in flight)
   * - S-5
     - After reset every way's youngest number (0,0) is live, so every set looked full until slot 0 retired.
     - moderate
     - A way with its valid bit clear is free.
     - every bench run (no full-set squash at start in ``test=workload``)
   * - S-6
     - ``reg_ack`` could rise from an acknowledge already in its synchronizer while the core was in reset, and the write was then undone.
     - moderate
     - The core reset is synchronized into ``clk_reg`` and holds ``reg_ack`` low and clears the acknowledge synchronizer.
     - bench run ``test=resets``
   * - S-7
     - Snoops of both channels to one bank in every cycle starve its allocations, and intake and retire stop for as long as the stream lasts.
     - moderate
     - While an allocation has waited 4 cycles for its bank, both snoop ready outputs fall until it has read its row.
     - bench run ``test=latency`` (snoop stream to one bank)
   * - S-8
     - A squash that was only allowed could name a slot that had just retired.
     - moderate
     - The 12-cycle retire rule of S-2 rules it out, and a squash of a retired slot is dropped.
     - bench run ``test=random``
   * - S-9
     - A registered ``lsu_replay_ready`` lets the LSU take one beat twice.
     - moderate
     - ``lsu_replay_ready`` drives the output's load enable directly, the one port of the LSU interface that is not registered.
     - bench run ``test=random`` (replay ready stalls)
   * - S-10
     - 145 by 218 um is 31,610 um2, which gives 47.2%, not 48%.
     - moderate
     - The core is about 144 by 216 um.
     - floorplan check in CI
   * - S-11
     - The specification had no power plan against the stated macro power and the 3% limit.
     - moderate
     - The specification's section Power grid gives the grid, the feed points and the drop estimate.
     - full sign-off run on F2: Liberty power on the sustained workload is 2.11 mW for each filter macro and 1.09 mW for each replay macro, short of the stated 2.5 and 1.2 mW, so ``power.macro_mw`` adds 0.39 and 0.11 mW; static IR drop was 1.20% (VDD) and 1.23% (VSS) before that addition, at the 40 um feed points; with it, run F10 drops 1.19% (VDD) and 1.41% (VSS)
   * - S-12
     - A squashed entry whose intake still waited in a lane could be skipped by the replay position.
     - note
     - The presentation stops before such an entry and the position waits there.
     - bench run ``test=review`` case 5
   * - S-13
     - The owed and allowed definitions of early disagreed between the two documents.
     - note
     - Both now state that the squash is owed when an older slot was not performed at ``T0`` and allowed when one was performed at ``T0-2`` or later.
     - reference model in the testbench
   * - S-14
     - The reset release takes 66 or 67 edges, not exactly 66.
     - note
     - Stated as 66 or 67.
     - bench run ``test=resets``
   * - S-15
     - Two allocations per cycle is the ceiling, so the measurement must leave out fill and drain.
     - note
     - The workload run measures over a stated steady-state window.
     - bench run ``test=workload``
   * - S-16
     - The plan did not name the corners for setup and hold.
     - note
     - Setup at SS, hold at SS and FF.
     - sign-off configuration
