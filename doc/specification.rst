Load-order checker specification
================================

The load-order checker watches the load elements that the vector LSU performs out of order. It records the cache line of every performed element in a snoop filter. When an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, the checker squashes that element and every younger one and replays their addresses to the LSU.

The rule that it protects is the producer/consumer property of "Verifying Transaction Ordering Properties in Unbounded Multi-Bus Networks" (Jones and Gopalakrishnan, FMCAD 2000, slide "Producer/Consumer property"). Once a load element observes a flag written after its data, a later-ordered element that reads that data must see the new value, however the elements were issued.

The block is hardened as one flat level, ``load_order_checker``, in ASAP7 at 900 MHz, and each layout is also signed off in a 950 MHz speed grade. Ports, handshakes and registers are specified in the Load-order checker interface specification. This document gives the behaviour behind them, the pipelines, the floorplan and the clocking, and every number that verification needs.

Parameters and sizes
--------------------

============================  ==============  ==============================================
Item                          Value           Note
============================  ==============  ==============================================
``WINDOW_DEPTH``              192             192 to 256 allowed; slots stay 8 bits wide
Intake lanes                  4               52-bit physical address, 8-bit slot
Cache line                    64 bytes        line address = address bits [51:6], 46 bits
Filter banks                  4               by line bits [1:0]; one ``fakeram7_64x256`` each
Filter sets per bank          64              by line bits [7:2]
Ways per set                  4               64 bits per way, 256 bits per row
Replay banks                  4               by slot bits [1:0]; one ``fakeregfile_64x64`` each
Replay words per bank         64              word = slot bits [7:2]
Snoop channels                2               L2 invalidation, L1 eviction; 46-bit line
Sequence number               24 bits         16-bit epoch and 8-bit slot
Event counters                8               32 bits each
============================  ==============  ==============================================

The depth is 192, the smallest allowed, because the window sets most of the size.

The requirements estimate about 50,000 placed cells. That estimate is corrected here from the units' own sizes. Each unit synthesized alone at depth 256 (run S1) gives 47,234 cells for the window, about 184 an entry (15 state flops, the two-channel location compare, the early qualification and the update logic), and about 29,900 for the rest: 12,600 in the four filter banks, 5,800 in the intake lanes and crossbar, 4,200 in the squash select, 3,400 in the replay engine, 2,500 in the register file and port, and 1,300 in the snoop port and retire unit. At depth 192 the window loses 64 x 184 = 11,800 cells, which leaves about 65,300 by units. Flat synthesis shares logic across units, 4% below their sum in run S1 and 8% after the RTL's last revision at depth 256 (70,596 cells), so the plan is about 61,000 synthesized cells (61,314 measured for the frozen RTL and 61,851 after its repairs). Scan, the clock tree, and hold and setup repair then add about 22%, so the plan is about 75,000 placed cells, taps aside, as ``signoff`` counts them (74,662 in run F8, 76,146 in run F15 and 76,273 in run F19). The locked ceiling of 100,000 cells stands. At depth 256 the design placed at 96,572 cells (run P4).

A slot outside ``0`` to ``WINDOW_DEPTH-1`` is never valid. With ``WINDOW_DEPTH`` below 256 the replay banks use words 0 to ``WINDOW_DEPTH/4-1``, and ``WINDOW_DEPTH`` must then be a multiple of 4.

Events and state
----------------

The window
^^^^^^^^^^

The element window holds one entry for every slot, in circular program order. The retire pointer names the oldest live slot, and every slot is live, from the retire pointer round to the slot before it. Slot order in this document is always this circular order: slot ``a`` is older than slot ``b`` when ``a`` comes first counting from the retire pointer.

Each entry holds the following state, 16 flops.

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
state       2      idle, performed, squashed or replay issued
hold        1      the entry was squashed because its filter set was full
tracked     1      the entry's way in the filter holds its line
pending     1      an intake of the entry has not finished its filter allocation
bankset     8      line bits [7:0] of its element (bank and set)
way         2      its way in the filter, valid while tracked
was_open    1      the entry could take an element at the last edge that clocked it
==========  =====  ============================================================

The state changes as follows.

==================  ==========================  =========================================================
Event               From                        To
==================  ==========================  =========================================================
intake              idle or replay issued       performed (squashed when a squash carries onto it)
squash at S         performed or replay issued  squashed, for every slot at or after S
replay presented    squashed                    replay issued
flush at F          any                         idle, for every slot at or after F; tracked, pending and hold clear
retire              any                         idle; tracked, pending and hold clear
==================  ==========================  =========================================================

An element is performed at the checker from the edge at which intake accepts it (valid and ready both high). An element is early while some older slot is not performed. An intake of an entry that is performed, or that was squashed before the edge that accepts the element, an intake of a slot outside the window, and the second of two lanes that carry one slot in one cycle are errors. Such an element is dropped, it does not enter the filter or the replay banks, and it sets the sticky error ``ERROR.INTAKE``. The testbench asserts that legal traffic never sets it.

Every intake writes the entry's bankset, sets pending and starts a filter allocation, whether it is the first intake of the slot or the intake of a replay. When the allocation finishes, the entry gets its way and tracked is set, or, when the set has no free way, tracked stays clear. Pending is then cleared. A replayed element whose entry is still tracked finds its line in the same way, because that way stays busy until the slot retires.

The snoop filter
^^^^^^^^^^^^^^^^

Each filter bank is one ``fakeram7_64x256`` macro of 64 rows of 256 bits. Row ``s`` of bank ``b`` is the set of the lines whose bits [1:0] are ``b`` and bits [7:2] are ``s``. The row holds 4 ways, way ``w`` in bits [64w+63:64w].

=========  =====  ==================================================================
Bits       Width  Field
=========  =====  ==================================================================
[37:0]     38     tag, line bits [45:8]
[38]       1      valid
[62:39]    24     youngest pending sequence number: epoch in [62:47], slot in [46:39]
[63]       1      parity: the exclusive OR of all 64 bits of the way is 0
=========  =====  ==================================================================

An all-zero way is invalid with good parity, so the clear sweep writes zeros.

The requirements name a pending-element count in each way. The way keeps the youngest pending sequence number instead. A count must be decremented at every retire, which costs a bank read and a write for every retired element and halves the allocation rate that the banks can carry. Retire is in program order, so the last element of a way to retire is its youngest. The way is therefore free exactly when the retire pointer passes its youngest sequence number, which is when a count would reach zero.

A sequence number is the slot with a 16-bit epoch that counts the window's turns. The retire pointer is kept in the same form, starting at epoch 0, slot 0, and its epoch increments when its slot wraps from ``WINDOW_DEPTH-1`` to 0. An element takes the retire pointer's epoch when its slot is at or after the retire pointer's slot, and the next epoch when it is below. A sequence number ``y`` is live against the retire pointer ``r`` when ``y.epoch = r.epoch`` and ``y.slot >= r.slot``, or ``y.epoch = r.epoch + 1`` (modulo 2^16) and ``y.slot < r.slot``. A way is free when its valid bit is clear or its youngest sequence number is not live, and busy otherwise. A stale number can make a way look busy for at most one turn of the window, and does so about once in 65,536 turns. A 9-bit number would make retired ways look busy again half of the time once the window has turned.

Allocation reads the set, chooses a way and writes the whole row back, because the macro has no write mask.

1. A way with bad parity is never a hit, never free and never changed. It is written back exactly as read, and the read sets ``ERROR.PARITY``.
2. A valid way with good parity whose tag equals the line's is a hit. Its youngest number becomes the younger of its own, while live, and the element's.
3. With no hit, the lowest free way with good parity is claimed: tag, valid set, youngest set to the element's number.
4. Every other way with good parity that is valid and free is written back with valid clear. Ways that are neither changed nor cleared are written back as read.
5. With no hit and no free way the set is full. An early element is then squashed at once, and its entry gets hold. An element that is not early is left untracked. The row is written back unchanged.

Early, for the full-set decision, is judged against the oldest unperformed slot that the window presents in the compare cycle. ``CONTROL.PARITY_INJECT`` makes the next allocation write the way that it hits or claims with inverted parity, then clears itself, so that a test can corrupt a way through the interface. The lowest bank with an allocation in its compare cycle takes it, and an allocation that finds its set full uses it up without corrupting a way.

A snoop reads the set of its line. Way ``w`` is in the snoop's way mask when it has bad parity, or when it is valid with good parity and its tag equals the line's. A bad way is therefore a hit for every snoop of its set, and every entry that points at it is matched. The read sets ``ERROR.PARITY``.

Snoop matching
^^^^^^^^^^^^^^

A snoop of line ``L`` accepted at edge ``T0`` matches the entries that are performed, early for this snoop, and either tracked at ``L``'s bankset in a way of the snoop's way mask, or pending at ``L``'s bankset while some element of line ``L`` is still on its way to the filter.

For the second case, every snoop is compared in its cycle 2 with the lines of all accepted elements whose filter row has not been written: the elements in the intake lanes and in the bank queue of the snoop's bank. Each stays in that set from the edge that accepts it until the edge that writes its row. An equal line sets the snoop's pending match. Pending entries of the same bankset are then matched, which can include an element of another line of the same set that is also in flight. That extra squash is allowed.

Early, for a snoop, is judged against a snapshot of the oldest unperformed slot taken when the snoop is accepted, and never against the live pointer. The window's value lags intake by up to three edges, so the snapshot can be older than the true oldest unperformed slot at ``T0``. It is never younger, because the window presents the effect of every flush and squash from the edge at which it takes effect, before its own state has caught up. A snoop accepted at the edge at which a squash and a flush take effect together is judged with both. An element accepted at or before ``T0`` is therefore always counted as early when some older slot was not performed at ``T0`` (the squash is owed), and may be counted when some older slot was performed only at ``T0-2`` or later (the squash is allowed).

Squash
^^^^^^

The matches of both channels and the full-set squashes of every bank form one match vector per cycle. The squash slot ``S`` is its oldest slot, searched from a copy of the retire pointer taken with the vector. A flush that takes effect while the search runs removes the candidates in its range, which is judged from the live retire pointer, because a slot that has retired since the copy may already be live again as the youngest slot and be flushed. ``lsu_squash_valid`` and ``lsu_squash_slot`` are registered at the end of snoop cycle 6, and the squash takes effect at the next edge, the one that ends the cycle in which ``lsu_squash_valid`` is high.

At that edge every performed or replay-issued entry at or after ``S`` becomes squashed. Every element at or after ``S`` accepted up to and including that edge is squashed too. Those still between the intake pins and the window carry the squash with them and reach their entries squashed. Such an element is a legal intake even though its entry is already squashed when it arrives, because the squash took effect at the edge that accepted it. A squash whose slot has retired before the squash is registered is dropped. After that edge the LSU cancels every element at or after ``S`` that it has not handed over. A first issue it executes again itself, and a replay that it holds it drops, because the checker replays it again. At the same edge the replay engine drops every slot at or after ``S`` from its read stage and its output.

Flush and retire
^^^^^^^^^^^^^^^^

A flush at slot ``F`` discards ``F`` and every younger slot, with no replay. It takes effect at the edge after the one that samples ``rob_flush_valid``. It covers every element at or after ``F`` accepted up to and including the sampling edge. Every such element that a lane or a bank holds at the effect edge, in a lane buffer, a bank queue, a row read or a compare, is killed and updates no entry. A squash that takes effect at the same edge as the flush applies only to slots older than ``F``, both in the window and for the elements accepted at that edge. From the cycle after the flush takes effect, no squash or replay is presented for an element that the flush discarded. A squash or replay at or after ``F`` that is presented in the cycle in which the flush takes effect is dropped by the LSU.

Retire frees ``rob_retire_count`` slots from the retire pointer, at the edge after the one that samples ``rob_retire_valid``. Retiring a slot that is not performed sets ``ERROR.RETIRE`` and frees it all the same. An allocation that finishes after its element has retired or been flushed updates no entry: every element carries its full sequence number, and the window ignores a result whose number is no longer live or whose element was flushed. Such a result neither squashes the element for a full set nor counts in ``FULL_SET_COUNT`` or ``UNTRACKED_COUNT``.

The vector ROB must not retire a slot earlier than 12 cycles after the latest intake of that slot or of any older slot, nor in the cycle after one in which ``lsu_squash_valid`` names that slot or an older one, unless a flush that takes effect at the end of that cycle covers the slot, nor later until that slot has been performed again. The ROB can therefore act on a registered copy of the squash. The 12 cycles cover the worst case: an element counted early because an older slot was performed at ``T0-2``, a squash registered 8 cycles after ``T0`` and seen in the next cycle, and the ROB's registered reaction one cycle later. No squash, owed or allowed, can then name a slot that retires before the squash has taken effect.

Replay
^^^^^^

Each intake writes its element's address into the replay bank of its slot (bank = slot bits [1:0], word = slot bits [7:2]). When two lanes in one cycle need one replay bank, one of them waits in its lane.

The replay engine keeps a replay position, a slot. It starts at the oldest squashed slot and moves forward. In each cycle in which its output can take a beat, it reads one word from all four banks and presents the squashed entries of that word from the position onwards, lane ``n`` carrying slot ``{word, n}``. The entries presented become replay issued one edge after the read, from the engine's read stage, which a squash or flush at the read edge has already trimmed. A squashed entry is not presented while its own intake is still waiting in an intake lane, because its address is not written yet. A slot whose element is still in an intake lane with a squash carried onto it is treated the same way, because its entry becomes squashed only when the element is checked, one edge after the squash. An entry with hold is presented only when it is the oldest unperformed slot, so that its next intake is not early. In these cases the presentation stops before the entry and the position waits there. A squash older than the position moves the position back to the squash slot. The engine is idle while no entry is squashed.

Because a full set squashes only an early element, and its replay waits until it is no longer early, the oldest unperformed element can always perform. A full set therefore cannot deadlock the window, and an untracked element is never early.

Pipelines
---------

Cycle ``n`` is the clock period that ends at edge ``n``. A value registered at edge ``n`` is seen in cycle ``n+1``.

Intake
^^^^^^

=========  ===================================================================================
Edge       Work
=========  ===================================================================================
A          element accepted into its lane's two-entry skid buffer at the pin
A+1        entry checked and written (performed, or squashed when a squash carries onto it)
A+2 on     element leaves its lane for its filter bank's queue and writes its replay word
=========  ===================================================================================

An element that is dropped as an error or by a flush leaves its lane at ``A+2`` without going further. An element that leaves its lane after its slot has retired writes no replay word, because the slot's next element may already have written it. It still goes to its filter bank, and the window drops its allocation result. The crossbar moves at most one element into each filter bank queue and one address into each replay bank per cycle. An element leaves its lane only when both its bank queue has room and its replay bank is free in that cycle, and lanes take turns.

Allocation
^^^^^^^^^^

=========  ===================================================================================
Cycle      Work
=========  ===================================================================================
1          bank granted; row read issued
2          tag compare, parity check, way choice and new row at the macro's pins; row written at the end of the cycle
3          entry update sent to the window; applied at the end of the cycle
=========  ===================================================================================

A bank performs one access per cycle, and an allocation's write always follows its read in the next cycle. An allocation therefore never reads a set that an earlier allocation has not yet written, and no row needs forwarding. Each bank carries one allocation every two cycles, so 4 banks carry 2 allocations per cycle with lines spread over the banks.

Snoop to squash
^^^^^^^^^^^^^^^

Counted from the edge ``T0`` at which a snoop is accepted.

=========  ===================================================================================
Cycle      Work
=========  ===================================================================================
1          bank select; row read issued (snoops go before allocations)
2          4-way tag compare and parity check at the bank's pins; line compare against every accepted element whose row is not yet written; way mask, bankset and pending match registered
3          bankset and way mask broadcast to every entry, compared with its location, qualified by performed and early; match vector registered with a copy of the retire pointer
4, 5       oldest candidate found in two steps (16 groups of 16, then the group), from the copied pointer
6          ``lsu_squash_valid`` and ``lsu_squash_slot`` registered
7          squash takes effect in the window and the replay engine
=========  ===================================================================================

Without contention the squash is registered 6 cycles after the snoop is accepted. A snoop waits at most one cycle for an allocation write that follows its read, and at most one more cycle when both channels need one bank, where L2 goes first. Snoop ``ready`` is high only while the channel's buffer is empty, so a channel takes at most one snoop every two cycles, no snoop waits behind another of its own channel, and an L1 snoop never loses two collisions in a row. The latency is therefore at most 8 cycles in every case. While a snoop waits for a bank, that bank starts no allocation. So that a stream of snoops to one bank cannot starve its allocations, both snoop ``ready`` outputs fall while an allocation has waited 4 cycles or more for its bank, until that allocation has read its row. Snoops already accepted finish within their bound, and the bank is then free for the allocation.

Clocks, resets and modes
------------------------

=============  ===========  =====================================================
Clock          Period       Domain
=============  ===========  =====================================================
``clk_core``   1,111 ps     everything but the request side of the register port
``clk_reg``    10,000 ps    the register port's request side; asynchronous to ``clk_core``
=============  ===========  =====================================================

In scan shift mode (``shift``) both clocks run at 10 ns with ``scan_en`` high. In functional mode (``func``) ``scan_en`` is low.

Each reset is active low, asserted asynchronously and released through a two-stage synchronizer in its own domain. The synchronized reset resets the logic synchronously, because ASAP7's scan flops have no asynchronous reset. Every ready and valid output is gated by its domain's reset input itself, so that it falls as soon as the reset is asserted, without passing a synchronizer or the core reset's buffer tree. The flops behind the gates are cleared within two edges of the assertion and stay clear until the synchronized reset is released, so the gates need no synchronized copy, and a release opens them while the flops are still cleared. The clock gates of flops are forced on while their domain's reset is asserted, so that every synchronous reset sees its clock. The SRAM clock gates follow their accesses alone, in reset too, because the macros have no reset.

==============  ============================  ==========================================================
Reset           Minimum length                Clears
==============  ============================  ==========================================================
``rst_core_n``  4 cycles of ``clk_core``      window, filter pipelines, squash and replay engines, retire pointer, register file and the acknowledge side of the register port
``rst_reg_n``   4 cycles of ``clk_reg``       request side of the register port
==============  ============================  ==========================================================

The clock of a domain must run while its reset is asserted. The minimum lengths leave two clock edges of margin beyond the synchronizer, so that every synchronously reset flop sees at least two edges with its reset asserted.

Both resets must be applied at power-up, each with its clock running. ``clk_reg`` may stop after that, and only the register port waits for it.

After ``rst_core_n`` is released, the synchronized reset is released two or three edges later, depending on where the release falls against the clock. The filter banks then write zeros to all 64 rows, one row per cycle in every bank, and the intake and snoop ``ready`` outputs stay low until this sweep ends, 64 cycles after the synchronized release. ``STATUS.READY`` is set at the same time. The retire pointer restarts at epoch 0, slot 0, with every entry idle. The LSU and the ROB must be reset with the core, since the window restarts empty.

A reset of ``clk_reg``'s domain alone leaves the core running and its registers unchanged. A reset of the core alone leaves a register request waiting, and it is performed after the core's reset ends. The register port samples the core reset on the falling edge of ``clk_reg``, so that no flop of ``clk_reg``'s domain takes the reset's asynchronous assertion at its data input, and a reset asserted in the first half of a ``clk_reg`` cycle holds off an acknowledge at the end of that cycle. The Load-order checker interface specification gives the outcomes cycle by cycle.

Scan and clock gating
---------------------

Every flop is a scan flop except the reset synchronizers and the first stage of each synchronizer. There are 9 chains, 8 on ``clk_core`` and 1 on ``clk_reg``, so that no chain crosses a clock. The scan ports stand in the RTL with ``scan_out`` tied low and are stitched by placement order in the flow.

The window is clock-gated in groups of four entries, and the event counters and the replay output in groups of their own. The replay output has three groups: the valid bits, the output data and the skid data. The filter macros' clock is gated by their access, and the replay macros' write clock by the write, because the macros' Liberty charges 1.345 pJ on every clock edge whatever the enables say. The replay macros' read clocks run in every cycle in which the replay engine may read. This is known one cycle ahead, because a read needs an entry that the last cycle's replay left squashed or that a squash at one of the last two edges reached. Every clock gate is the kit's ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with ``scan_en`` on its test enable.

Clock tree
----------

Both clocks enter on the south edge. The clock tree is built in the flow, and its figures for each run are in the run records.

* The ``clk_core`` port wire gets a chain of ``BUFx12_ASAP7_75t_L``, one every 40 um, up to the tree root. Every sink shares it, so it adds latency and no skew.
* The tree builder makes one tree for each gated net and balances the gated branches against the free ones with delay buffers. Leaf buffers take up to 16 sinks within 30 um, and the clock gates are clustered 4 within 30 um. The builder puts a buffer every 50 um along its branches.
* The SRAM clock gates (``ICGx8DC_ASAP7_75t_R``, because a macro clock pin takes 25 fF) are taken off the tree before it is built and hung on the register tree afterwards. Each gate gets a ``BUFx8_ASAP7_75t_L`` of its own beside the driver of the tree net whose arrival brings the macro pin nearest the mean arrival at the registers, and each macro clock pin is driven by a ``BUFx16f_ASAP7_75t_L`` beside it. The search starts within 60 um of the gate and widens to 120, 240 and 480 um until a net brings the pin within 15 ps of the mean. The delay from the tree net to the macro pin is measured at each choice and predicted for the next one from a line through the measured points, because it grows with the distance. The wire from the buffer to the gate gets a ``BUFx8_ASAP7_75t_L`` repeater every 50 um. In run F14 the eight macro clock pins arrive within 17.7 ps of the register mean at SS (filter bank 0 at 296.1 ps against a mean of 313.8 ps, the furthest).
* A clock gate whose registers include port registers gets a ``BUFx12_ASAP7_75t_L`` on its clock pin while its earliest register arrives more than 12.5 ps ahead of the mean, as long as its latest stays within 25 ps after it. The gate and its registers move later together, so the gate's enable gains the same time.
* A port register that arrives more than 25 ps from the mean is moved to a leaf near the mean, because port budgets count from the mean.
* Trunk nets keep the minimum width and are spaced at 72 nm. The kit's width tables allow only the minimum and five times the minimum on M4 to M7, so a double width is not used.

The slew at every pin of the tree, clock pins of buffers, gates, registers and macros alike, must stay within 60 ps at every corner and mode, and the tree is built to meet it at SS. After the tree the constraints are read again with propagated clocks, and setup and then hold are repaired at SS and FF. Hold repair may not break setup.

Floorplan
---------

The die is a rectangle about 3:2, taller than wide, at 48% utilization of the routed design, counted as sign-off counts it (cells, taps and macros over the core). The macros are fixed at 7,161 um2 (4 x 33.25 x 46.8 um plus 4 x 8.36 x 28 um), so every um2 of cell growth after synthesis moves the figure, and the outline is sized from the routed cell area. Every routed run at depth 192 holds about 8,405 um2 of cells and taps (8,288 um2 of cells and 116 um2 of taps in run F8), 15,566 um2 with the macros. At 48% that needs a core of 32,430 um2, about 147.0 um by 220.6 um at 3:2. The width is rounded up to whole sites and the height to an even number of rows:

==================  ========================  ============
Outline             Size                      Area
==================  ========================  ============
core                147.042 um x 220.860 um   32,476 um2
die                 151.362 um x 225.180 um   34,084 um2
==================  ========================  ============

The core margin is 2.16 um on every side. The specification's limits hold the die to at most 34,100 um2, and the project's floorplan check holds the routed design to 47 to 49%. The first outline frozen with the RTL was sized from a projection of 8,800 um2 of routed cells and taps, with a core of 148.932 um x 223.560 um, and the routed runs on it measured 46.75% (run F8). The outline was therefore fixed again once, from F8's measured area.

============================  ==============================================================
Region                        Contents
============================  ==============================================================
east column                   the four filter macros, north to south, R0, pins facing west
strip west of the column      each bank's scheduler, compare and row logic in front of its pins
north-east corner             snoop buffers, near the north pins of rev A and the east pins of rev B
center                        element window, match compare, squash select
west band, upper 85 um        intake lanes and crossbar
west band, lower 120 um       squash output, replay macros (a 112 um column), pins facing west
south                         retire unit, register file, register port, clock entry, scan ports
============================  ==============================================================

Pins on the west and east edges use the horizontal layers M4 and M6. Pins on the north and south edges use the vertical layers M5 and M7. The west edge carries 502 pins on two layers. The intake pins (248) share the upper 85 um, a pitch of about 0.69 um per layer, and the squash and replay pins (254) the lower 120 um, about 0.94 um per layer. Signals route on M1 to M7, and M8 and M9 carry power alone.

Power grid
----------

The block has one supply pair, VDD and VSS, at 0.7 V typical. M1 and M2 rails follow the cell rows. Straps run on M5 and M6 at a 5.4 um pitch (0.12 um and 0.288 um wide), on M7 at 10.8 um (0.544 um), and on M8 and M9 at 21.6 um (1.6 um), and the M9 straps are the block's supply pins. Both macro kinds bring VDD and VSS as M4 stripes across their width, so each macro gets its own M5 straps at a 2.7 um pitch, which cross every stripe and meet the core's M6 straps. The via arrays between M6 and M7 and between M8 and M9 use a wider cut pitch than the tool's default, because the default breaks the kit's via spacing rules.

The drop limit is 3% of the supply on each rail, 21 mV at TT. The requirements charge 2.5 mW to each filter macro and 1.2 mW to each replay macro, 14.8 mW in all, most of it in the east column. The macros' Liberty already counts their clock energy, so each macro's Liberty power on the sustained workload is compared with its stated figure, and ``power.macro_mw`` adds only the shortfall. The block is fed from M9 at bump sites on a 40 um pitch for each rail, the two rails offset by half a pitch, never from every strap. On the depth-192 outline that gives 24 VDD and 15 VSS feed points.

On the sustained workload at TT (run F2), the macros' Liberty gives the following, and ``power.macro_mw`` adds the shortfall to each instance:

==================  ============  ==============  =========
Macro               Liberty       Stated          Added
==================  ============  ==============  =========
fakeram7_64x256     2.11 mW       2.5 mW          0.39 mW
fakeregfile_64x64   1.09 mW       1.2 mW          0.11 mW
==================  ============  ==============  =========

The whole block drew 26.5 mW in that run, and the static drop was 1.20% on VDD and 1.23% on VSS, before the addition. These figures rest on the macros' typical-only Liberty and are estimates. The 950 MHz grade keeps the same additions. The macros' Liberty power grows with the clock there, so each macro is charged more than its stated power, which leaves the drop figures of that grade on the safe side (run F14: 29.8 mW, 1.25% on VDD and 1.46% on VSS, against 28.5 mW, 1.20% and 1.41% at 900 MHz).

Budgets
-------

Port budgets count from the mean clock arrival at the registers. Every port of the LSU interface is registered at its pin inside the block, because the clock tree gives no help. The one exception is ``lsu_replay_ready``, which the replay output uses in the same cycle, because a registered ready would let the LSU take a beat twice. It drives the enable of the clock gate of the output data, one gate from the pin, and the muxes of the eight valid flops. A clock gate's pin sits ahead of its registers by the depth of the tree below it, about 180 ps for this gate of 214 registers, and this enable path ends there. The flow therefore gives the gate's clock pin a buffer of its own wherever the tree clocks a gated branch of port registers well ahead of the register mean, which moves the gate and its registers later together (see Clock tree).

=================  ========  ========  ============================
Interface          Rev A     Rev B     Left inside the block, rev B
=================  ========  ========  ============================
LSU (west)         611 ps    722 ps    389 ps
snoop              500 ps    556 ps    555 ps
retire             444 ps    444 ps    667 ps
register port      4.0 ns    4.0 ns    6.0 ns
scan, and every
port in shift      40%       40%
=================  ========  ========  ============================

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with TT for power and IR drop. Setup uncertainty is 33 ps and hold uncertainty 8 ps in every mode, with 5% OCV on cells and nets and 10% on the macros, which have typical Liberty only. Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Timing closure aims at rev B's budgets on the LSU and snoop ports at the 950 MHz grade from the start (section Speed grades), so that the rev B ECO only moves the snoop pins and repairs what the move breaks, and each layout signs off at both grades. SLVT cells are held to 25% of all cells. ``signoff`` has no figure for the threshold-voltage share, so the project's floorplan check (``scripts/check_floorplan.py``) holds this limit.

Speed grades
------------

The core ships in two speed grades, 900 MHz and 950 MHz, and each revision has one layout that is signed off at both. The top floorplan therefore keeps one slot, one outline and one set of pins for both grades.

=========  ==========  ====================  ====================  =========  =============
Grade      Period      LSU, rev A / rev B    snoop, rev A / rev B  retire     register port
=========  ==========  ====================  ====================  =========  =============
900 MHz    1,111 ps    611 / 722 ps          500 / 556 ps          444 ps     4.0 ns
950 MHz    1,052 ps    578.6 / 683.8 ps      473.4 / 526.0 ps      420.8 ps   4.0 ns
=========  ==========  ====================  ====================  =========  =============

The 950 MHz grade keeps the 900 MHz budgets' shares of the period (LSU 55% and 65%, snoop 45% and 50%, retire 40%). ``clk_reg``, scan shift, the uncertainties, the corners and every other limit are those of the 900 MHz grade. The constraints select the grade with ``::speed_grade`` (900 by default, or 950) beside ``::budget_rev``.

The flow implements both revisions at 950 MHz with the rev B budgets, the tightest of the four sets. A path that meets 950 MHz keeps the following margin at 900 MHz:

==========================  ===================  ===================  ==========
Path                        Inside at 950 MHz    Inside at 900 MHz    Margin
==========================  ===================  ===================  ==========
register to register        1,052 ps             1,111 ps             59 ps
LSU port, rev B             368.2 ps             389 ps               20.8 ps
LSU port, rev A             473.4 ps             500 ps               26.6 ps
snoop port, rev B           526.0 ps             555 ps               29.0 ps
snoop port, rev A           578.6 ps             611 ps               32.4 ps
retire port                 631.2 ps             667 ps               35.8 ps
==========================  ===================  ===================  ==========

Hold does not depend on the period, so both grades share their hold margins. The sign-off of runs F19 and B8 shows these margins: the worst setup slack of both revisions at 950 MHz is +4.8 ps, on a register path to a replay macro's read enable. At 900 MHz rev A's worst is +42.6 ps, on the retire port path ``rob_flush_slot[5]``, and rev B's +36.0 ps, on its ``lsu_replay_ready`` port path, which keeps +15.2 ps at 950 MHz. The worst hold slack is +4.6 ps at FF in both revisions.

Rev B
-----

Rev B is an ECO on the signed-off rev A database. The snoop pins move from the north edge to the east edge, the LSU budget tightens to 722 ps and the snoop budget to 556 ps, and every other pin stays where it is. The RTL, the macros and the clock tree (its buffers, sizes, leaves and places) are frozen, and at most 1,500 cells may be added, resized or moved.

On the north edge the 96 snoop pins run westwards from the filter column at 0.4 um a pin, in this order: ``snoop_l2_valid``, ``snoop_l2_ready``, ``snoop_l2_line[0]`` to ``[45]``, then the same for the L1 channel. On the east edge they keep that order from the core's north-east corner southwards on M6, at the same 0.4 um a pin, so they take the upper 38.4 um of the edge. M6 passes over the top filter macro, whose obstructions end at M4, and the wires turn down to the snoop buffers in the north-east corner at the west side of the column. A track under an M6 strap is skipped, and the pins are then handed out from the corner down, so that the order holds across a skipped track. The longest snoop input net grows from about 2 um to about 76 um, which the 555 ps left inside the block covers many times over.

The ECO runs these steps, each on the database of the one before:

1. Move the snoop pins and take the wires off their 96 nets (``eco/revb_pins.py``).
2. Route those nets globally in a session of their own that writes no database, and copy their new guides into the database with the moved pins. Every other net keeps its wires and its guides.
3. Route in detail. The detailed router leaves routed nets alone in its first passes and routes the 96 nets along their guides (``eco/revb_route.tcl``).
4. Take each hold cell on a setup path with less than 20 ps of slack one flavor faster (RVT to LVT, LVT to SLVT), where hold keeps 15 ps at SS and FF, and apply the swaps without the router, so that every wire stays (``eco/revb_margin.tcl``). Hold repair puts RVT delay cells on the LSU input paths, whose minimum input delay is 0, and RVT is the slowest flavor.
5. Repair timing at the rev B budgets by threshold-voltage swaps only, fill, extract and report, with the flow's own routed-database, final and GDS scripts.

Rev B has its own sign-off configuration. Its port budgets stand in ``signoff/load_order_checker_revb.limits.toml``, which is included ahead of the locked limits. ``signoff`` merges every included limits file ahead of the other included files, in the order of the include list, and for each port the first matching entry binds, so the rev B entries bind on the LSU and snoop ports and the locked limits hold everything else. Its ``[frozen]`` table holds the ports, the logic, the clock tree, the pins, their edge and order, and the outline to rev A's final database, with the snoop pins left out of the pin items, and holds the M8 and M9 power grid as it is. A goal bounds the cells added, resized or moved at 1,500. The equivalence and RTL checks compare the rev B netlist with rev A's synthesized netlist and with the RTL. The project's own check holds the snoop pins to the east edge, M6, the upper 38.4 um and rev A's order, and every macro to its rev A place and orientation. Rev B changes no RTL and no test, so ``eco/`` holds its scripts and no patch.

Verification numbers
--------------------

=======================================  =========================================
Figure                                   Required
=======================================  =========================================
sustained allocations per cycle          2.0 or more, no snoops, lines spread over the banks (each lane's elements go to its own bank)
snoop-to-squash latency                  8 cycles or fewer without contention (6 by design)
clear sweep after core reset             64 cycles
intake error on legal traffic            never
=======================================  =========================================
