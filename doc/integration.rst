Load-order checker integration notes
====================================

The load-order checker is delivered as one hardened ASAP7 block, ``load_order_checker``, in two revisions that share one outline. Rev A is closed to the current port budgets. Rev B is an ECO on rev A's routed database that moves the snoop pins from the north edge to the east edge and is closed to the revised LSU and snoop budgets. Everything else is common to both, so you can reserve one slot in the core's floorplan and choose the revision when the top floorplan is approved. Each revision is one layout signed off in two speed grades, 900 MHz and 950 MHz, and you choose the grade by the timing views and constraints that you time it with. These notes tell you how to place the block, connect its supplies and clocks, and time it at the top. Ports, handshakes and registers are in the Load-order checker interface specification, and the design behind them in the Load-order checker specification.

Unless a figure names another run, it comes from the sign-off of commit ``ff79982``: run F19 for rev A and B8 for rev B (Run records, Replay ready at rev B's 950 MHz budget). The pin positions are those of every run since the outline was fixed, because the pins and the outline did not change.

Views
-----

``make views`` builds rev A's routed database from the repository and writes its hand-off views, and ``make revb-views`` does the same for rev B, starting from rev A's final database. Each revision's views land in one folder.

======================================  ==========================================================
File                                    Contents
======================================  ==========================================================
``load_order_checker.gds``              layout, streamed by KLayout from the final DEF with the kit's cell GDS
``load_order_checker.lef``              abstract: outline, pins and obstructions on every layer
``load_order_checker.v``                netlist of the final database, fill cells left out
``load_order_checker_900_SS.lib``       timing view of the 900 MHz grade at SS (0.63 V, 100 C), and likewise ``_TT`` and ``_FF``
``load_order_checker_950_SS.lib``       timing view of the 950 MHz grade at SS, and likewise ``_TT`` and ``_FF``
``load_order_checker_SS.spef``          parasitics extracted from the routes, and likewise ``_TT`` and ``_FF``
``load_order_checker_900_func.sdc``     the functional constraints of the 900 MHz grade as sign-off reads them
``load_order_checker_950_func.sdc``     the functional constraints of the 950 MHz grade as sign-off reads them
``load_order_checker_shift.sdc``        the scan shift constraints as sign-off reads them, the same for both grades
======================================  ==========================================================

===========  ==================================  =====================  ====================
Revision     Command                             Views                  Routed database
===========  ==================================  =====================  ====================
rev A        ``make views``                      ``build/flow/views``   ``build/flow/13_final.odb``
rev B        ``make revb-views``                 ``build/revb/views``   ``build/revb/13_final.odb``
===========  ==================================  =====================  ====================

The routed databases are built by make and are not kept in the repository. The kit has one set of extraction rules, so the three SPEF files of a revision hold the same parasitics.

Each timing view is written in an OpenROAD session that has only its own corner loaded, because with several corners loaded the fast view takes the slow clock-to-output delays and hides hold misses at the top. The timing views are written from constraints without port drivers, because the view writer counts the clock port's driving cell into every arc. The SDC files keep the drivers (``BUFx4_ASAP7_75t_R`` on every input) and the 5 fF output load with which the block was signed off. They are written by the timer and do not carry ``sta_preset_clear_arcs_enabled``, which ``constraints/common.sdc`` sets so that the reset bounds reach the flops that the reset synchronizers clear. Set it before you read them if you time the block's netlist and SPEF at the top.

Outline
-------

The die is 151.362 um wide and 225.180 um tall (34,084 um2), with the core inset by 2.160 um on each side (147.042 x 220.860 um). The outline, the macros and every pin but rev B's snoop pins are the same in both revisions.

The four filter SRAMs stand in a column against the east edge of the core, and the four replay SRAMs in a column in the lower part of the west band. Signals route on M1 to M7, and M8 and M9 carry the supply grid. The abstract obstructs every layer from M1 to M9 over the bounding box of the block's shapes, so the top cannot route across the block. That box stops 2.16 um short of the die edge on the one edge without pins, the east edge in rev A and the north edge in rev B, because the core margin there holds no shape. If your router must keep out of the whole outline, add a placement and routing blockage over that strip at the top.

Pins
----

Every signal pin is 0.5 um deep from the die edge and as wide as its layer's minimum width. Pins on the west and east edges use the horizontal layers M4 and M6, and pins on the north and south edges the vertical layers M5 and M7. Within a group the pins alternate between the two layers, so two neighbours on different layers can stand in the reverse of the bit order by one track (``lsu_ld_valid[3]`` and ``lsu_ld_slot[23]`` below).

The table lists rev A's pins in order along each edge, the west edge from north to south and the north and south edges from west to east. Positions are the pin centres in um from the die's lower-left corner, y on the west and east edges and x on the north and south edges. ``scripts/pin_table.py`` printed the table from run F11's final database, and prints the same table from F14's.

=====  =============================  =====  ======  ==========  =========
Edge   Pins, in order                 Count  Layers  First (um)  Last (um)
=====  =============================  =====  ======  ==========  =========
west   lsu_ld_valid[0]                1      M4      222.828     222.828
west   lsu_ld_ready[0]                1      M6      222.480     222.480
west   lsu_ld_addr[0] to [51]         52     M4/M6   222.156     204.688
west   lsu_ld_slot[0] to [7]          8      M4/M6   204.348     201.936
west   lsu_ld_valid[1]                1      M4      201.612     201.612
west   lsu_ld_ready[1]                1      M6      201.232     201.232
west   lsu_ld_addr[52] to [103]       52     M4/M6   200.892     183.440
west   lsu_ld_slot[8] to [15]         8      M4/M6   183.084     180.624
west   lsu_ld_valid[2]                1      M4      180.348     180.348
west   lsu_ld_ready[2]                1      M6      179.984     179.984
west   lsu_ld_addr[104] to [155]      52     M4/M6   179.676     162.192
west   lsu_ld_slot[16] to [22]        7      M4/M6   161.820     159.804
west   lsu_ld_valid[3]                1      M4      159.084     159.084
west   lsu_ld_slot[23]                1      M6      159.056     159.056
west   lsu_ld_ready[3]                1      M6      158.736     158.736
west   lsu_ld_addr[156] to [207]      52     M4/M6   158.412     140.944
west   lsu_ld_slot[24] to [31]        8      M4/M6   140.604     138.256
west   lsu_squash_valid               1      M4      121.932     121.932
west   lsu_squash_slot[0] to [7]      8      M4/M6   121.232     118.140
west   lsu_replay_ready               1      M6      117.648     117.648
west   lsu_replay_valid[0]            1      M4      117.180     117.180
west   lsu_replay_addr[0] to [51]     52     M4/M6   116.752     92.652
west   lsu_replay_slot[0] to [7]      8      M4/M6   92.176      88.860
west   lsu_replay_valid[1]            1      M6      88.400      88.400
west   lsu_replay_addr[52] to [103]   52     M4/M6   87.900      63.824
west   lsu_replay_slot[8] to [15]     8      M4/M6   63.324      60.048
west   lsu_replay_valid[2]            1      M4      59.580      59.580
west   lsu_replay_addr[104] to [155]  52     M4/M6   59.088      35.004
west   lsu_replay_slot[16] to [23]    8      M4/M6   34.512      31.212
west   lsu_replay_valid[3]            1      M6      30.736      30.736
west   lsu_replay_addr[156] to [207]  52     M4/M6   30.252      6.160
west   lsu_replay_slot[24] to [31]    8      M4/M6   5.724       2.384
north  snoop_l1_line[45] to [0]       46     M5/M7   75.600      93.612
north  snoop_l1_ready                 1      M7      93.968      93.968
north  snoop_l1_valid                 1      M5      94.572      94.572
north  snoop_l2_line[45] to [0]       46     M5/M7   94.800      112.812
north  snoop_l2_ready                 1      M7      113.168     113.168
north  snoop_l2_valid                 1      M5      113.580     113.580
south  rob_retire_valid               1      M5      29.340      29.340
south  rob_retire_count[0] to [2]     3      M5/M7   29.904      30.928
south  rob_flush_valid                1      M5      31.452      31.452
south  rob_flush_slot[0] to [7]       8      M5/M7   31.952      35.436
south  reg_req                        1      M7      35.920      35.920
south  reg_write                      1      M5      36.444      36.444
south  reg_addr[0] to [7]             8      M5/M7   36.880      40.572
south  reg_wdata[0] to [31]           32     M5/M7   40.912      56.364
south  reg_ack                        1      M7      56.912      56.912
south  reg_rdata[0] to [31]           32     M5/M7   57.420      72.912
south  clk_reg                        1      M5      73.452      73.452
south  rst_reg_n                      1      M7      73.936      73.936
south  clk_core                       1      M7      75.152      75.152
south  rst_core_n                     1      M5      76.188      76.188
south  scan_en                        1      M5      77.436      77.436
south  scan_in[0] to [8]              9      M5/M7   77.904      81.936
south  scan_out[0] to [8]             9      M5/M7   82.428      86.460
=====  =============================  =====  ======  ==========  =========

The west edge carries 502 pins. Intake takes the upper 85 um, beside the intake lanes, and squash and replay the lower 120 um, beside the replay SRAMs. The snoop pins start one macro halo (2.16 um) west of the filter column, so that the snoop skid buffers sit below them in the north-east corner. The south edge carries the clocks in its middle, with the retire, flush and register ports to the west and the scan ports to the east.

In rev B the 96 snoop pins move to the east edge on M6, in the same order counted from the north-east corner. They run southwards from the top of the core over the top filter SRAM, whose obstructions stop at M4. Every other pin stays where it is in rev A, which the project's rev B check and ``signoff``'s frozen check both hold. ``scripts/pin_table.py`` printed these rows from run B5's final database, whose other rows equal rev A's, and prints the same table from B6's.

=====  =============================  =====  ======  ==========  =========
Edge   Pins, in order                 Count  Layers  First (um)  Last (um)
=====  =============================  =====  ======  ==========  =========
east   snoop_l2_valid                 1      M6      222.800     222.800
east   snoop_l2_ready                 1      M6      222.416     222.416
east   snoop_l2_line[0] to [45]       46     M6      222.032     204.048
east   snoop_l1_valid                 1      M6      203.600     203.600
east   snoop_l1_ready                 1      M6      203.216     203.216
east   snoop_l1_line[0] to [45]       46     M6      203.088     184.848
=====  =============================  =====  ======  ==========  =========

Supplies
--------

The block has one supply pair, VDD and VSS. Its supply pins are its M9 straps, which run north to south over the whole core, 1.6 um wide. There are seven of each net, VDD centred at x = 8.16 + 21.6 n um and VSS 2 um west of each VDD strap (n = 0 to 6). M8 straps run east to west under them at the same pitch, and the grid reaches down through M7 (10.8 um pitch), M6 and M5 (5.4 um) to the M1 and M2 rails. Each SRAM is reached by M5 straps at 2.7 um over its own M4 supply stripes.

The top must feed the M9 straps at bump sites, not along their length. The block's static drop was computed with feed points on a 40 um bump pitch for each rail, the two rails offset by half a pitch.

======  =================================================  ======
Rail    Feed points on M9 (x, y in um)                      Count
======  =================================================  ======
VDD     x = 8.16, 51.36, 94.56, 137.76; y = 12.16 + 40 m    24 (m = 0 to 5)
VSS     x = 27.76, 70.96, 114.16; y = 32.16 + 40 m          15 (m = 0 to 4)
======  =================================================  ======

``scripts/feed_points.py`` wrote these points from the power grid database, and they stand under ``[power]`` in the sign-off settings. If your bumps fall elsewhere, the drop below no longer holds.

The static drop was computed at TT with the power of the sustained workload. The SRAMs' Liberty gives each bank's own power on that workload, and sign-off adds only what it falls short of the stated bank power. The block's total is therefore an estimate.

===================  ==============  ===============  ===============
Macro                Stated power    Liberty, run F2  Added
===================  ==============  ===============  ===============
fakeram7_64x256      2.5 mW a bank   2.11 mW a bank   0.39 mW a bank
fakeregfile_64x64    1.2 mW a bank   1.09 mW a bank   0.11 mW a bank
===================  ==============  ===============  ===============

========================  ============================  ============================
Figure                    900 MHz grade                 950 MHz grade
========================  ============================  ============================
Power, workload at TT     28.71 mW, 14.81 mW of it in   30.06 mW, 15.33 mW of it in
                          the macros                    the macros
Static drop, VDD          1.23% (8.62 mV)               1.29% (9.04 mV)
Static drop, VSS          1.40% (9.83 mV), at the       1.46% (10.2 mV), at the
                          bottom filter SRAM            bottom filter SRAM
========================  ============================  ============================

Each grade's power comes from the sustained workload run at that grade's clock. The figures are rev A's (F19), and rev B's are the same within 0.01 mW, since the two differ only in the snoop wires.

The specification's limit of 3% per rail holds for the block and the top together, because the two drops add. The top may therefore use about 1.7% on VDD and 1.5% on VSS at these feed points at the 950 MHz grade.

Clocks and resets
-----------------

``clk_core`` runs at 1,111 ps in the 900 MHz grade and at 1,052 ps in the 950 MHz grade, and ``clk_reg`` at 10 ns, asynchronous to it. Both enter on the south edge. Each clock has its own tree inside the block, balanced to the mean arrival at its registers, and the port budgets count from that mean. The timing views include the insertion delay in their clock-to-output and setup arcs, so you time the block from its clock pins.

==========  ======  ==========  ====================  ============================
Clock       Corner  Mean        Spread                Port registers from the mean
==========  ======  ==========  ====================  ============================
clk_core    SS      302.2 ps    260.7 to 330.3 ps     25.4 ps at most
clk_core    TT      230.1 ps                          21.2 ps
clk_core    FF      190.4 ps    168.5 to 209.3 ps     18.9 ps
clk_reg     SS      70.9 ps     64.5 to 76.6 ps       6.4 ps
clk_reg     TT      52.4 ps                           5.8 ps
clk_reg     FF      42.5 ps     36.8 to 46.9 ps       5.6 ps
==========  ======  ==========  ====================  ============================

The means and the port registers' distance from them are ``signoff``'s figures. The spread over all registers is the flow's final report, which times SS and FF only. ``signoff`` allows a port register at most 5% of the period from the mean (55.6 ps on ``clk_core`` at 900 MHz and 52.6 ps at 950 MHz in the functional mode), and 818 port registers on ``clk_core`` and 75 on ``clk_reg`` were held to it. The clock arrivals do not depend on the grade. The clock tree is frozen in rev B, so these figures hold for both revisions.

Each SRAM clock pin hangs on the register tree through its own clock gate, and the tree is built so that the pin arrives near the register mean. The flow's final report of run F19 gives these arrivals at SS, against a register mean of 302.1 ps:

=================================================  ==================  ================
Macro clock pin                                    SS                  From the mean
=================================================  ==================  ================
filter bank 0 (``gen_bank[0]...u_macro/clk``)      301.1 ps            -1.0 ps
filter bank 1                                      303.2 ps            +1.1 ps
filter bank 2                                      314.3 ps            +12.2 ps
filter bank 3                                      291.2 ps            -10.9 ps
replay banks 0 to 3, read clock                    278.3 to 305.7 ps   -23.8 to +3.6 ps
=================================================  ==================  ================

In release 1.0 filter bank 0's pin arrived at 417.8 ps against a mean of 311.9 ps, because its gate took a late leaf near it. The clock tree is frozen in rev B, so these figures hold for both revisions.

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released through synchronizers inside the block. Their minimum lengths, and what a reset of one domain alone does, are in the Load-order checker specification, section Clocks, resets and modes. Keep the clock of each domain running while its reset is asserted.

Timing at the top
-----------------

Every port is constrained from the mean clock arrival inside the block. A budget is the time that the top may use outside the block, the same for inputs and outputs. Each revision was closed to its budgets at both speed grades, in ``constraints/common.sdc`` selected by the budget revision (``::budget_rev``) and the grade (``::speed_grade``). The 950 MHz budgets keep the 900 MHz budgets' shares of the period.

=================  ============  ============  ============  ============  =====================================
Interface          Rev A, 900    Rev B, 900    Rev A, 950    Rev B, 950    Ports
=================  ============  ============  ============  ============  =====================================
``clk_core``       1,111 ps      1,111 ps      1,052 ps      1,052 ps
LSU (west)         611 ps        722 ps        578.6 ps      683.8 ps      ``lsu_*``
snoop              500 ps        556 ps        473.4 ps      526.0 ps      ``snoop_*``
retire and flush   444 ps        444 ps        420.8 ps      420.8 ps      ``rob_*``
register port      4.0 ns        4.0 ns        4.0 ns        4.0 ns        ``reg_*``, on ``clk_reg``
scan               4.0 ns        4.0 ns        4.0 ns        4.0 ns        ``scan_*``, 40% of the shift period
=================  ============  ============  ============  ============  =====================================

Both grades of a revision are one layout, so you reserve one slot for the block and choose the grade by the views and constraints that you time it with.

Each output was timed with a load of 5 fF, and each input driven by ``BUFx4_ASAP7_75t_R``. In scan shift every port gets 40% of the 10 ns period. Every LSU and snoop input is registered at its pin, except ``lsu_replay_ready``, and every output comes from a register, through a reset gate for the ready and valid outputs. ``lsu_replay_ready`` drives the enable of the replay output's clock gate in the same cycle, so it has the least room inside the block, and the top must deliver it early in the cycle. The gate's clock pin has a buffer of its own, which sets the gate and its registers after the register mean. Its setup slack at SS is +36.0 ps at rev B's 900 MHz budget and +15.2 ps at rev B's 950 MHz budget, and rev A's budgets leave it 111 ps (900 MHz) and 105.2 ps (950 MHz) more. The rev B snoop inputs reach their registers across the top filter SRAM.

The reset gates take ``rst_core_n`` and ``rst_reg_n`` directly, so those inputs reach the ready and valid outputs and ``reg_ack`` through combinational arcs, which the views' Liberty carries. Their bound of one period less each output's budget leaves the least room on ``lsu_ld_ready[1]``, 338.7 ps from the pin against 368.2 ps at rev B's 950 MHz budget, and on the rev B snoop ready outputs 442.3 ps against 526.0 ps (``signoff``'s setup paths, and a timing session on its parasitics of B8, at SS).

The block's worst setup slack at SS is +4.8 ps in both revisions at 950 MHz, on replay bank 0's read enable. At 900 MHz it is +42.6 ps in rev A and +36.0 ps in rev B, on the ``lsu_replay_ready`` path above. The worst hold slack at FF is +4.6 ps in both revisions at both grades. The README lists these thin margins as weaknesses.

The constraints hold these timing exceptions, all in ``constraints/common.sdc``, and no others.

============================================  =====================  ==============================================================
Exception                                     Bound                  Reason
============================================  =====================  ==============================================================
max delay, ``clk_reg`` to ``clk_core``        one period             the held address and data change only at the ``clk_reg`` edge
                                                                     that raises the request, which takes two ``clk_core`` edges
                                                                     through its synchronizer before they are sampled
no hold check, ``clk_reg`` to ``clk_core``                           the synchronized request sets the capture edge
max delay, ``clk_core`` to ``clk_reg``        10 ns                  the held read data change only at the edge that raises the
                                                                     acknowledge, which takes two ``clk_reg`` edges to return
no hold check, ``clk_core`` to ``clk_reg``                           the synchronized acknowledge sets the capture edge
max delay from ``rst_core_n``                 one period             a reset one period ahead of an edge stops every transfer at
                                                                     that edge, because it closes the gates of ready and valid
no hold check from ``rst_core_n``                                    its release is retimed by the synchronizer
max delay from ``rst_reg_n``                  10 ns                  as for ``rst_core_n``, on ``reg_ack``
no hold check from ``rst_reg_n``                                     as for ``rst_core_n``
============================================  =====================  ==============================================================

The max delays ignore clock latency. There is no multicycle path and no false path for setup. Inside the block the clocks cross only in the register port, and ``signoff`` found these crossings in the functional mode, each listed with its scheme.

=================================================  ==============  =========  =====================================================
From                                               Scheme          Paths      Reason
=================================================  ==============  =========  =====================================================
``rst_core_n``, ``rst_reg_n``                      reset           6          released through a two-stage synchronizer in each
                                                                              domain that they clear
request and core acknowledge                       synchronizer    2          a four-phase handshake, each direction through a
                                                                              two-stage synchronizer
held write, address and write data                 qualified       41         loaded at the edge that raises the request, captured
                                                                              once the synchronized request arrives
read data                                          qualified       32         loaded at the edge that raises the acknowledge, taken
                                                                              at the end of the request
=================================================  ==============  =========  =====================================================

Every crossing lies inside the block. At the top the two clocks need no relation, and the register port's four-phase handshake (Load-order checker interface specification, section Register port) is the only protocol between them.

Scan and modes
--------------

The block has two modes. In the functional mode (``func``) ``scan_en`` is 0, every flop takes its functional input and each clock gate follows its enable. In scan shift (``shift``) ``scan_en`` is 1, both clocks run at 10 ns, every chain shifts and every clock gate is forced on. Capture is timed by the functional mode.

There are 9 chains, with ``scan_in[n]`` and ``scan_out[n]`` for chain ``n``. The table gives run F19's chains, which are F15's, since F19 starts from F15's placement. The flow stitches them by placement order and writes their order to ``build/flow/8_stitch_chains.json``, which rev B keeps unchanged.

=======  ============  ======  ============================================
Chain    Clock         Flops   First flop
=======  ============  ======  ============================================
0        ``clk_core``  845     ``lsu_replay_addr[205]_reg``
1        ``clk_core``  846     ``u_element_window.bankset[84]_reg``
2        ``clk_core``  846     ``event_replay[0]_reg``
3        ``clk_core``  845     ``u_register_port.read_data_q[13]_reg``
4        ``clk_core``  846     ``access_wdata[18]_reg``
5        ``clk_core``  846     ``u_snoop_port.accepted_q[1]_reg``
6        ``clk_core``  846     ``u_element_window.bankset[788]_reg``
7        ``clk_core``  846     ``gen_bank[3].u_filter_bank.tail_line_q[27]_reg``
8        ``clk_reg``   118     ``u_register_port.addr_pin_q[6]_reg``
=======  ============  ======  ============================================

No chain crosses a clock. ``SDFHx1`` has only an inverted output, so each flop inverts the pattern, and a chain of odd length delivers it inverted. Every flop is a scan flop except the reset synchronizers and the first stage of each synchronizer. The scan shift simulation shifted a pattern through all 9 chains (6,884 flops) of each revision's final netlist.

Estimates
---------

The SRAMs have one Liberty view, at typical conditions, which is used at every corner with a 10% derate on their cell delays (faster by 10% for hold, slower by 10% for setup). These figures rest on it and are estimates:

- every timing arc of the views that starts or ends at an SRAM pin, and the setup and hold slack of the paths into and out of the SRAMs;
- the clock arrival at the SRAM clock pins, which the tree balances against the SRAMs' own clock-to-output;
- the power on the workload and the static IR drop, which take the SRAMs' power from their Liberty and the stated bank power.

The kit has no layout for the SRAMs, so the GDS holds them as their LEF abstracts (outline and pins), and DRC and LVS do not look inside them.
