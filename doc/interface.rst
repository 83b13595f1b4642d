Load-order checker interface specification
==========================================

This document specifies what you see at the ports and registers of ``load_order_checker``, fully enough to build a testbench from. The behaviour behind the ports is in the Load-order checker specification. Cycle ``n`` is the clock period that ends at edge ``n``, and a value registered at edge ``n`` is seen in cycle ``n+1``. Every output comes from a flop, and every ready and valid output is also gated by its domain's reset input.

Ports
-----

Vectors are flat: lane ``n`` of ``lsu_ld_addr`` is bits [52n+51:52n], and lane ``n`` of ``lsu_ld_slot`` is bits [8n+7:8n]. The replay vectors are laid out alike.

=======================  =====  =====  ==========  ==============================================
Port                     Dir    Width  Clock       Meaning
=======================  =====  =====  ==========  ==============================================
``clk_core``             in     1                  core clock, 1,111 ps
``rst_core_n``           in     1      async       core reset, active low
``clk_reg``              in     1                  register port clock, 10 ns
``rst_reg_n``            in     1      async       register port reset, active low
``lsu_ld_valid``         in     4      clk_core    lane holds a performed element
``lsu_ld_ready``         out    4      clk_core    lane can take an element
``lsu_ld_addr``          in     4x52   clk_core    element's physical address
``lsu_ld_slot``          in     4x8    clk_core    element's window slot
``lsu_squash_valid``     out    1      clk_core    squash command
``lsu_squash_slot``      out    8      clk_core    oldest squashed slot
``lsu_replay_valid``     out    4      clk_core    lane ``n`` replays slot ``{word, n}``
``lsu_replay_ready``     in     1      clk_core    LSU takes the replay beat
``lsu_replay_addr``      out    4x52   clk_core    replayed element's address
``lsu_replay_slot``      out    4x8    clk_core    replayed element's slot
``snoop_l2_valid``       in     1      clk_core    L2 invalidation
``snoop_l2_ready``       out    1      clk_core    checker takes an L2 invalidation
``snoop_l2_line``        in     46     clk_core    line address, physical address bits [51:6]
``snoop_l1_valid``       in     1      clk_core    L1 eviction
``snoop_l1_ready``       out    1      clk_core    checker takes an L1 eviction
``snoop_l1_line``        in     46     clk_core    line address
``rob_retire_valid``     in     1      clk_core    retire
``rob_retire_count``     in     3      clk_core    slots retired, 1 to 7
``rob_flush_valid``      in     1      clk_core    flush
``rob_flush_slot``       in     8      clk_core    oldest flushed slot
``reg_req``              in     1      clk_reg     register request
``reg_write``            in     1      clk_reg     1 for a write
``reg_addr``             in     8      clk_reg     register address
``reg_wdata``            in     32     clk_reg     write data
``reg_ack``              out    1      clk_reg     register acknowledge
``reg_rdata``            out    32     clk_reg     read data, valid while ``reg_ack`` is high
``scan_en``              in     1                  scan shift enable; 0 in functional mode
``scan_in``              in     9                  scan chain inputs
``scan_out``             out    9                  scan chain outputs; 0 until the chains are stitched
=======================  =====  =====  ==========  ==============================================

Intake
------

A lane transfers an element at an edge at which ``lsu_ld_valid[n]`` and ``lsu_ld_ready[n]`` are both high. The element is performed at the checker from that edge. ``lsu_ld_ready`` is registered, so an element offered while ready is low waits, and the LSU must keep it stable until it is taken or until the LSU cancels it because of a squash or a flush. Any slot may arrive on any lane, in any order.

Before handing an element over, the LSU must read it again if its line is invalidated or evicted at any time between its L1 read and the edge at which the checker accepts it. A snoop that the checker accepts at the same edge as an element of its line covers that element.

An element of a slot may be handed over when the slot's entry is idle (a first issue) or replay issued (after its replay has been taken on the replay port). It stays legal when a squash that takes effect at the very edge of the handover covers it. Every other intake is an error, counted in ``ERROR.INTAKE`` and dropped. A slot's entry is idle from the edge at which a retire or flush of it takes effect, so a first issue may be handed over at that edge.

===========================================================  ==============================================================
Requests that meet                                           Outcome
===========================================================  ==============================================================
two lanes, one cycle, one filter set                         both are accepted; the bank takes them one after the other, in an order that is free, and the second sees the first's way
two lanes, one cycle, one replay bank                        both are accepted; one waits in its lane one cycle longer, and its lane's ready may fall
two lanes, one cycle, one slot                               the lower lane's element is taken; the other is an intake error
an intake of slot ``s`` at the edge at which a squash at     the element is squashed and replayed later
``S`` at or before ``s`` takes effect
an intake of slot ``s`` at the sampling edge of a flush at   the element is discarded
``F`` at or before ``s``
===========================================================  ==============================================================

``lsu_ld_ready`` is low while ``rst_core_n`` is asserted, and until the clear sweep ends, 64 cycles after the synchronized release (66 or 67 edges after ``rst_core_n`` rises).

Snoop
-----

Each channel transfers a snoop at an edge at which its ``valid`` and ``ready`` are both high. ``ready`` is high only while the channel's buffer is empty, so a channel takes at most one snoop every two cycles. A snoop of line ``L`` accepted at edge ``T0`` covers every element of line ``L`` accepted at or before ``T0``. If such an element was early, the checker squashes it or an older slot, and ``lsu_squash_valid`` is registered within 8 cycles of ``T0``, 6 without contention. Elements of line ``L`` accepted after ``T0`` may be squashed too, and elements of other lines in the same filter set that are still in flight at the snoop's compare may be squashed.

"Early" here means that some slot older than the element had not been performed at ``T0``. The checker may also count an element as early when an older slot was performed only at ``T0-2`` or later. While an allocation has waited 4 cycles or more for its bank, both snoop ``ready`` outputs are low until it has read its row.

===========================================================  ==============================================================
Requests that meet                                           Outcome
===========================================================  ==============================================================
L2 and L1 snoops, one cycle, different banks                 both are looked up in the same cycle
L2 and L1 snoops, one cycle, one bank                        L2 reads first, L1 one cycle later
a snoop and an allocation on one bank                        the snoop reads first; it waits one cycle at most for an allocation write already under way
a snoop and an accepted element of its line whose filter     the element is matched from its line in flight, as if it were in the filter
row is not yet written
===========================================================  ==============================================================

The edge at which the checker accepts a snoop is the core's acknowledgement of it. The L2 must not complete an invalidating write, nor make a later write visible to the core, before that edge. The L1 must keep a line counted as held, so that invalidations of it are still sent, until the checker has accepted its eviction.

Both ``ready`` outputs are low while ``rst_core_n`` is asserted and during the clear sweep.

Squash
------

``lsu_squash_valid`` high in a cycle commands a squash at ``lsu_squash_slot``, ``S``. The LSU cannot refuse it. The squash takes effect at the edge that ends that cycle, ``Q``.

* Every element at or after ``S`` accepted at intake up to and including ``Q`` is squashed, and the checker will replay it. This includes an element handed over at ``Q`` itself.
* After ``Q`` the LSU cancels every element at or after ``S`` that it has not handed over. A first issue it executes again and hands over later. A replay taken at or before ``Q`` it drops.
* At ``Q`` the checker drops every slot at or after ``S`` from its replay read stage and replay output, so a replay beat taken after ``Q`` carries no slot at or after ``S`` unless it comes from the restarted replay.

Squashes can come in consecutive cycles, in any slot order. A later squash of an older slot restarts the replay there.

Replay
------

A replay beat is transferred at an edge at which some bit of ``lsu_replay_valid`` and ``lsu_replay_ready`` are both high. Lane ``n`` of a beat carries slot ``{word, n}`` of one word, and only the lanes whose entries are squashed are valid, so a beat can have gaps (valid 1011). Beats come in replay order from the oldest squashed slot. The LSU executes each replayed element again and hands it over on any intake lane. The replayed address is the one taken at the element's last intake. A beat that is presented is held until it is taken, except that a squash or flush removes lanes at or after its slot at the edge at which it takes effect. ``lsu_replay_ready`` is not registered: a beat taken at an edge is replaced by the next beat, or by no valid lane, from that edge on, so the LSU may hold ``lsu_replay_ready`` high.

A replay of a slot squashed because its filter set was full is presented only once every older slot has been performed.

Retire and flush
----------------

``rob_retire_valid`` high at an edge retires ``rob_retire_count`` slots, 1 to 7, from the oldest. The retire takes effect at the next edge. The ROB must not retire a slot earlier than 12 cycles after the latest intake of that slot or of any older slot (a retire sampled at edge ``R`` needs every such intake at or before ``R-12``), nor in the cycle after one in which ``lsu_squash_valid`` names that slot or an older one, unless a flush that takes effect at the end of that cycle covers the slot, nor later until that slot has been performed again. Retiring a slot that is not performed sets ``ERROR.RETIRE``.

``rob_flush_valid`` high at an edge ``Fe`` discards ``rob_flush_slot``, ``F``, and every younger slot. The flush takes effect at ``Fe+1``.

* Every element at or after ``F`` accepted up to and including ``Fe`` is discarded, and none of them is replayed.
* A squash that takes effect at ``Fe+1`` applies only to slots older than ``F``. Elements at or after ``F`` accepted at ``Fe+1`` are not squashed by it.
* A squash or replay lane at or after ``F`` presented in cycle ``Fe+1`` is dropped by the LSU. From cycle ``Fe+2`` on, no squash or replay names a discarded element.
* A flush and a retire at the same edge are both applied. The flush must not name a retired slot.

Register port
-------------

The port uses a four-phase handshake on ``clk_reg``. The requester drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``, holding all four stable until ``reg_ack`` is high. ``reg_rdata`` is then valid for a read. The requester lowers ``reg_req``, and the checker lowers ``reg_ack``. A new request may start once ``reg_ack`` has been seen low. ``reg_ack`` rises within 8 ``clk_reg`` cycles of ``reg_req`` while the core is out of reset, because the request and the acknowledge each cross through a two-stage synchronizer. ``reg_rdata`` is 0 for a write.

=======  ================  ======  =======  =====================================================
Address  Register          Access  Reset    Fields
=======  ================  ======  =======  =====================================================
0x00     CONTROL           RW      0x1      [0] COUNT_EN: event counters count; [1] PARITY_INJECT: the next filter allocation writes the way that it hits or claims with inverted parity, then the bit clears itself
0x01     ERROR             RW1C    0x0      [0] INTAKE; [1] PARITY; [2] RETIRE; sticky, a write of 1 clears
0x02     STATUS            RO               [0] READY: the clear sweep has ended; [15:8] retire pointer slot; [31:16] retire pointer epoch
0x03     PARAMETERS        RO               [8:0] ``WINDOW_DEPTH``
0x10     INTAKE_COUNT      RW      0        elements accepted at intake (errors included)
0x11     SNOOP_COUNT       RW      0        snoops accepted, both channels
0x12     SQUASH_COUNT      RW      0        cycles with ``lsu_squash_valid`` high
0x13     REPLAY_COUNT      RW      0        replay lanes taken by the LSU
0x14     FULL_SET_COUNT    RW      0        early elements squashed for a full set
0x15     UNTRACKED_COUNT   RW      0        elements left untracked for a full set
0x16     RETIRE_COUNT      RW      0        slots retired
0x17     FLUSH_COUNT       RW      0        flushes
=======  ================  ======  =======  =====================================================

Every other address reads 0 and ignores writes. Bits not listed read 0. The counters count modulo 2^32 while ``COUNT_EN`` is set. A write to a counter loads it, and wins over any count in the same cycle. A write of 1 to an ``ERROR`` bit in the cycle in which the same error occurs again leaves the bit set. A write to ``CONTROL`` in the cycle in which ``PARITY_INJECT`` clears itself leaves the written value.

Resets
------

==================================================  ==============================================================
Case                                                Outcome
==================================================  ==============================================================
``rst_core_n`` asserted                             ``lsu_ld_ready``, snoop ``ready``, ``lsu_squash_valid`` and ``lsu_replay_valid`` fall at once. Retire and flush are ignored. The window, filter pipelines and registers return to their reset values.
``rst_core_n`` released                             the synchronized reset is released 2 edges later; the clear sweep runs 64 cycles; then the ready outputs rise and ``STATUS.READY`` is set. An intake or snoop offered in the first cycle after the release waits until then.
``rst_reg_n`` asserted                              ``reg_ack`` falls at once. A request in progress is abandoned; a write whose request had reached ``clk_core`` may or may not be performed. The core keeps running and its registers keep their values.
``rst_reg_n`` released                              the port takes a new request once its own reset is released (2 ``clk_reg`` edges) and the core side has lowered its acknowledge of any abandoned request.
``rst_core_n`` asserted during a register access    the port samples the core reset on the falling edge of ``clk_reg``. If ``rst_core_n`` is asserted before the falling edge of the cycle in which ``reg_ack`` would rise, ``reg_ack`` stays low while the core is in reset, and the request is held and is performed after the core's reset ends, on the reset register values. If it is asserted after that falling edge, ``reg_ack`` rises at the end of the cycle as usual, and the access, which the core performed before the reset, is undone by it and not performed again. An acknowledge that is already high when the core reset is asserted ends its four-phase handshake as usual, and its access is undone too.
both resets together                                both sides start from their reset values.
==================================================  ==============================================================

Each reset's minimum length is 4 cycles of its own clock, with that clock running.
