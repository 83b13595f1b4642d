Repairs of events that meet at one edge
=======================================

The RTL frozen at ``c6c8ed1`` had six faults where two events meet at one edge, and one where the core reset crosses into ``clk_reg``. The reset-to-output bound of the integration notes was also not timed. Each fault now has a case in the bench run ``test=races``, which failed on the frozen RTL and passes on the mended one. The mended RTL was laid out once at the 950 MHz grade (run F15, rev A) and rev B was redone by its ECO on F15's database (run B7).

The faults and their cases
--------------------------

Each case of ``test=races`` runs alone with ``+case=N``. The failing lines are those of the bench, built with the frozen RTL and the new bench, at seed 1 and ``WINDOW_DEPTH`` 192. On the mended RTL every case passes alone and in the whole run.

====  ================================================  ==================================================  ==============================================
Case  Rule broken on the frozen RTL                     First failing line on the frozen RTL                Mend
====  ================================================  ==================================================  ==============================================
1     the replayed address is the last intake's         "replay of slot 0 carries address 1a902bea9b505,    ``intake_crossbar``: a lane head writes its
                                                        its last intake had e23ee70c28f49"                  replay word only while its sequence number is
                                                                                                            live against the retire pointer
2     an owed squash comes within 8 cycles              "snoop at cycle 437 owed a squash at or before      ``squash_select``: the flush range is judged
                                                        slot 6, none within 8 cycles"                       from the live retire pointer (the retire
                                                                                                            unit's flush mask), not the copy taken with
                                                                                                            the match vector
3     an early element in a full set is squashed        "full set: early slot 6 found its set full and      as case 2
                                                        was not squashed within 16 cycles of its intake" 
4     a snoop at ``T0`` judges early at ``T0``          "snoop at cycle 445 owed a squash at or before      ``element_window``: the oldest unperformed slot
                                                        slot 6, none within 8 cycles"                       given to the snoop port is also bounded by the
                                                                                                            squash that takes effect at the coming edge
5     a replay beat taken is replaced at once           "replay of slot 6, which is not squashed (state     ``replay_engine``: a retire moves the position
                                                        R_RI)", then "slot 6 taken 2 times for one          only when it passes the slot that the advance
                                                        squash"                                             moves to
6     an intake of a performed entry is an error        "intake: a second element for performed slot 9,     ``element_window``: each entry keeps
                                                        handed over at the edge at which a squash           ``was_open``, whether it could take an element
                                                        covering it took effect, left ERROR.INTAKE clear"   at the last edge that clocked it, and a late
                                                                                                            intake is judged by it
7     so is an intake of an entry squashed before       "intake: an element for slot 22, squashed since     as case 6
                                                        the accepting edge                                  an earlier squash, ... left ERROR.INTAKE clear``
8     ``FULL_SET_COUNT`` counts early elements          "FULL_SET_COUNT rose by 1 for slot 0, which         ``filter_bank`` and ``intake_crossbar``: the
                                                        retired 13 edges after its intake"                  full-set squash and both allocation counts
                                                                                                            need the window's keep
9     a core reset reaches ``clk_reg`` only through     "reg_ack rose at edge 74, expected at clk_reg       ``register_port``: one flop samples the core
      a synchronizer                                    edge 71 as in the reference write"                  reset on the falling edge of ``clk_reg``
====  ================================================  ==================================================  ==============================================

Case 5 shows the replay fault at ``WINDOW_DEPTH`` 192 with the retire pointer in lane 3 of a word, so that a retire of two slots ends inside the word being read. The same mechanism showed at 256 with the position at slot 48.

Cases 6 and 7 mend one cause. The window judged an intake one edge after accepting it, when a squash at the accepting edge had already made a performed entry squashed. The same cause let through an element handed over at the edge at which its squashed entry became replay issued, which the specification also makes an error, so the window keeps the last replay issue for one more cycle.

Case 9 asserts ``rst_core_n`` 50 ps after the falling edge of ``clk_reg`` in the cycle whose rising edge raises ``reg_ack``, and releases it after four ``clk_core`` edges, before that rising edge. In the frozen RTL the asynchronous assertion reached ``request_end`` and the acknowledge synchronizer's synchronous reset directly, so in zero-delay simulation the access was held and performed again after the reset. In silicon the same fall close to the edge could leave ``request_q``, ``ack_q`` and ``rdata_q`` resolving apart. Now the falling-edge flop ``u_register_port.u_core_reset_sample.capture_q_reg`` samples the reset, and every other ``clk_reg`` flop sees it half a period later. A reset asserted in the first half of the acknowledge's cycle still holds the request, which the resets run checks at every cycle of a register write. One asserted in the second half lets the acknowledge rise and the reset undo the access, which case 9 checks. The interface's Resets table states both.

Every other run of the bench passed before and after the mends with the same figures (2 allocations per cycle, latency 8 cycles with contention, 109 full-set squashes, 66 sweep edges). Coverage stayed at 100% of lines and 277 of 278 branches. ``signoff``'s mutants passed with the same three survivors as release 1.0.

The reset-to-output bound
-------------------------

The constraints bound ``rst_core_n`` and ``rst_reg_n`` at one period of their clocks. OpenSTA follows the clear arcs of the reset synchronizers only when ``sta_preset_clear_arcs_enabled`` is set, which no file did, so no run had timed the paths from the reset pins to the ready and valid outputs. ``constraints/common.sdc`` now sets it, so the flow, the views and ``signoff`` read it with the constraints.

Run P13 is the frozen RTL placed by the flow of ``0afef82`` in the working build folder at 8 threads, then timed with the variable set, on estimated wires, at rev B's 950 MHz budgets (368.2 ps left inside the block on the LSU outputs, 526.0 ps on the snoop outputs). Every output missed the bound, because its gate hung off two reset synchronizers in a chain behind the core reset's buffer tree:

.. code-block:: text

   rst_core_n -> core_rst_n_reg/QN (DFFASRHQNx1) -> reset tree, 4 buffers -> intake_port_rst_n_reg/QN -> NOR2 -> lsu_ld_ready[0]
                                                                                          790.1 arrival, 368.2 required, -421.9 slack
   ... -> output_port_rst_n_reg/QN -> BUFx6f -> NOR2 -> lsu_replay_valid[3]                941.4 arrival, -573.2 slack

The gates now take the reset pins themselves. The flops behind them are cleared within two edges of the assertion and stay clear until the synchronized release, so the two port reset copies were removed. Run P14, the RTL of ``f2ab403`` with that change, placed with its constraints in a build folder of its own at 8 threads, met the bound, and F15 keeps it to the routed database:

====================  ========  ========  ============
Output                P13       P14       F15, routed
====================  ========  ========  ============
``lsu_ld_ready``      -421.9    +28.9     +37.5
``snoop_l2_ready``    -401.3    +105.3    +122.2
``snoop_l1_ready``    -384.3    +146.2    +135.7
``lsu_squash_valid``  -536.9    +89.6     +69.2
``lsu_replay_valid``  -573.2    +69.2     +113.8
====================  ========  ========  ============

Each figure is the worst slack of that output against one period less its rev B budget at 950 MHz, on estimated wires for P13 and P14 and on F15's extracted wires in a timing session of its own at SS. F15's delays from the pin, with the required arrival of each of the four budgets, are:

======================  ==========  ===========  ===========  ===========  ===========
Output                  Delay (ps)  Rev A, 900   Rev A, 950   Rev B, 900   Rev B, 950
======================  ==========  ===========  ===========  ===========  ===========
``lsu_ld_ready``        330.7       500.0        473.4        389.0        368.2
``lsu_squash_valid``    299.0       500.0        473.4        389.0        368.2
``lsu_replay_valid``    254.4       500.0        473.4        389.0        368.2
``snoop_l2_ready``      403.8       611.0        578.6        555.0        526.0
``snoop_l1_ready``      390.3       611.0        578.6        555.0        526.0
``reg_ack``             109.5       6,000        6,000        6,000        6,000
======================  ==========  ===========  ===========  ===========  ===========

Through the clear arc of the core reset's synchronizer the bound also reaches the synchronous resets of the core's flops. The worst of them, a window entry's state, arrives at 751.7 ps against 1,018.5 ps required at 950 MHz. Rev B's own delays are in the section on B7.

T2: the mends of the window, squash, replay and register port
-------------------------------------------------------------

T2 laid out the RTL of ``ab65720``, which held every mend but those of the intake crossbar and the filter banks, in a build folder of its own. Global route gave -113.1 ps at SS and -2.95 ns in all at rev B's 950 MHz budgets, on the read enable of replay bank 1 from the replay position (the macro's read clock 40 ps ahead of the register mean), then the oldest-slot search (-71.9 ps) and the window's clock-gate enables (-56.4 ps). T2 was stopped in detailed routing, because the whole RTL was ready by then. With the same flow the merged RTL placed at +20.2 ps, against -12.5 ps for T2, so most of T2's miss was the variation of one synthesis and placement, not the mends.

F15: rev A from the mended RTL
------------------------------

F15 built rev A from the merged RTL of ``52554c3`` in the working build folder. Synthesis gave 61,851 cells (6,539.1 um2), 537 cells more than the frozen RTL, most of them the window's ``was_open`` flops. Placement met its target (+20.2 ps), global route gave -48.0 ps with no overflow, on the ``lsu_replay_ready`` enable of the replay output's clock gate, and detailed routing went from 40,118 violations to 0. The threshold-voltage stage left three kinds of miss that no flavor swap reaches:

.. code-block:: text

   eco          setup slow worst    -23.7 ps  total       -26.8 ps
   eco          max slew violations 15, max capacitance 0
   final        clock slew worst 67.3 ps at clkbuf_4_6__f_clk_reg/A, 8 of 8653 clock pins over 60 ps

The clock miss was on the net below ``clk_reg``'s root, which drives 16 ``BUFx16f`` clustered within 5 um of it, each with 4 to 13 registers. A faster flavor of the root or a ``BUFx24`` there still left 61.8 ps. The data miss was one ``BUFx6f`` driving 52 pins over 55 um, behind a ``NOR3xp33``. The setup miss was the ``lsu_replay_ready`` path, whose three cells were already SLVT.

The resize stage (``flow/resize.tcl``, ``flow/resize_apply.tcl``) now sizes these on the extracted wires and routes the touched nets again with the rev B route sessions. It shrank the 16 ``clk_reg`` buffers to ``BUFx4f`` (36.2 ps on the net above), gave a ``clk_core`` leaf buffer a ``BUFx24`` (65.0 to 50.4 ps), gave the data net's driver a ``BUFx24`` (328.6 to 314.5 ps) and the ``lsu_replay_ready`` port buffer a ``BUFx3`` (-22.4 to -12.9 ps on estimates). The first try wrote the database from the session that had extracted it, which left 185 wire cuts on pins against 2 in the final database, and the router went to 3.9 million violations and crashed. The sizes are now applied to the routed database in a session of their own. The second try routed 36 nets again, with 0 violations after two passes:

.. code-block:: text

   final        setup slow worst     -1.7 ps  total        -1.7 ps
   final        hold  fast worst      2.7 ps  total         0.0 ps
   final        max slew violations 0, max capacitance 0
   final        clock slew worst 53.6 ps at clkbuf_leaf_4_clk_core/A, 0 of 8653 clock pins over 60 ps
   utilization percent  48.71

The last setup miss is ``lsu_ld_valid[3]`` into its lane's ``accept_valid`` register at rev B's 950 MHz budget, which rev A does not carry.

=========================  ===============  =================
Figure (flow's reports)    F14              F15
=========================  ===============  =================
Synthesized cells          61,314           61,851
Placed cells               75,347           76,146
Cell area                  8,367 um2        8,542 um2
Utilization                48.17%           48.71%
Setup at SS, rev B 950     +4.4 ps          -1.7 ps
Hold at FF                 +4.0 ps          +2.7 ps
=========================  ===============  =================

B7: rev B on F15
----------------

B7 ran the rev B ECO on F15's final database. The search for pins that the router's first passes cannot reach found none, the reroute of the 96 snoop nets went from 109 violations to 0 in four passes, and the margin stage gave one hold cell on the ``lsu_ld_valid[3]`` path a faster flavor (-1.7 ps to +0.5 ps in the flow's report). Rev B's final stage stopped once with ORD-0007, because ``flow/final.tcl`` now reads the resize stage's database, which rev B does not have. Its recipe now links the ECO's database under that name.

The snoop ready outputs on the east edge are 420.4 ps and 437.6 ps from ``rst_core_n``, against 526.0 ps at rev B's 950 MHz budget and 555 ps at 900 MHz. Every other reset delay is rev A's.

Sign-off
--------

The steps of ``make signoff`` ran at commit ``6f091a3``, two at a time in the working build folder, with ``SIGNOFF_RECORD=--record``. ``flow/final.tcl`` and ``make/revb.mk`` changed in that commit after rev A's stages had run, and the stamps of every stage matched the committed files when the steps ran.

=========================  ============  ============  ============  ============
Figure                     Rev A, 900    Rev A, 950    Rev B, 900    Rev B, 950
=========================  ============  ============  ============  ============
Verdict                    PASS          PASS          PASS          OPEN (slack)
Checks passed              28            28            29            28 of 29
Setup at SS                +38.8 ps      +1.0 ps       +16.7 ps      -4.1 ps
Hold at FF                 +2.4 ps       +2.4 ps       +2.9 ps       +2.9 ps
Reset to lsu_ld_ready      +169.3 ps     +142.7 ps     +58.3 ps      +37.5 ps
Power, workload at TT      28.68 mW      30.04 mW      28.69 mW      30.04 mW
IR drop, VDD and VSS       1.19, 1.40%   1.25, 1.46%   1.20, 1.40%   1.25, 1.46%
Port skew at SS            42.2 ps       42.2 ps       42.2 ps       42.2 ps
ECO cells                                              3             3
=========================  ============  ============  ============  ============

The reset figures are ``signoff``'s own items (``output_setup``), which time ``rst_core_n`` to ``lsu_ld_ready[1]`` as the worst output path at rev B's budgets, and agree with the timing sessions above. The project's scripts passed on both revisions: scan shift through 9 chains of 6,884 flops, the four-state simulation, the routed floorplan check (48.71%, 4.8% SLVT), clock slew at every tree pin (53.6 ps at SS, 48.2 at TT, 46.3 at FF, in both modes), the rev B pin check, and every bad case.

Rev B at 950 MHz failed one item. With it in ``signoff/pending`` the configuration ran again and gave SIGNOFF OPEN, which ``runs/signoff.csv`` records:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.004075 ns (at least 0), lsu_replay_ready to u_replay_engine.u_out_clock_gate.u_cell/ENA; 1 of 15165 endpoints miss, by 0.004075 ns in all

The flow read this path at better than -1.7 ps after the resize stage, and ``signoff`` at -4.1 ps. The flow takes the port budgets' reference register nearest the mean at both corners in one session, and ``signoff`` one per corner.

The first run of the project's bad cases failed one case: the first frozen outline, which the utilization band must reject, read 47.51% with the mended RTL's area. The case now takes an outline 2% larger each way, which reads 46.82%, and ``make signoff-cases`` passed.

Not run
-------

``make release`` and its ``--release`` runs were not run, and no fresh clone built this layout. The resize stage was run once to completion on F15; its first try, which wrote the extracted session's database, crashed in routing and was replaced. The bench runs ``test=races`` at seed 1. Run by hand on the final RTL, it also passed at seeds 2 to 11 at 1.111 ns, and at seeds 1 to 3 at 1.052 ns.

CI from a fresh clone of ``608d794`` with an empty home folder passed in 13.5 minutes on 7 cores (3.4 for lock, design, bench, coverage and mutants, 8.6 for the flow through placement with its checks, 1.4 for the four early sign-offs), while rev B's 950 MHz sign-off ran on the other 8.
