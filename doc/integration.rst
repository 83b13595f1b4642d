Load-order checker integration notes
====================================

The load-order checker is delivered as one hardened ASAP7 block, ``load_order_checker``, with its routed database, GDS and timing views. These notes tell you how to place it in the core's floorplan, connect its supplies and clocks, and time it at the top. Ports, handshakes and registers are in the Load-order checker interface specification, and the design behind them in the Load-order checker specification.

Views
-----

``make gds`` builds the routed database and the GDS from the repository, and ``make views`` writes the timing and abstract views from the final database. Every file lies under ``build/flow``.

======================================  ==========================================================
File                                    Contents
======================================  ==========================================================
``13_final.gds``                        layout, streamed by KLayout from the final DEF with the kit's cell GDS
``13_final.odb``, ``13_final.def``      routed and filled database
``views/load_order_checker.lef``        abstract: outline, pins and obstructions
``views/load_order_checker.v``          netlist of the final database, fill cells left out
``views/load_order_checker_SS.lib``     timing view at SS (0.63 V, 100 C), and likewise ``_TT`` and ``_FF``
``views/load_order_checker_*.spef``     parasitics extracted from the routes, the same for every corner
``views/load_order_checker.sdc``        the block's functional constraints as the views were written with them
======================================  ==========================================================

Each timing view is written in an OpenROAD session that has only its own corner loaded, because with several corners loaded the fast view took the slow clock-to-output delays. The views are written from constraints without port drivers, because the view writer counts the clock port's driving cell into every arc. Note that the SRAMs have typical Liberty only, so every figure that involves them rests on that view and is an estimate.

The views carry rev A's port budgets (``VIEW_BUDGET_REV`` = A). ``make revb-gds`` builds rev B's routed database and GDS under ``build/revb`` from rev A's final database, and ``make revb-views`` writes the same set of views there against rev B's budgets.

Outline and pins
----------------

The die is 151.362 um wide and 225.180 um tall (34,084 um2), with the core inset by 2.16 um on each side. The outline is fixed. Signal pins lie on the edges as follows.

=========  ========  ======================================================================
Edge       Layers    Pins
=========  ========  ======================================================================
west       M4, M6    vector LSU: intake in the upper 85 um, squash and replay in the lower 120 um
north      M5, M7    snoop channels (rev A)
east       M6        snoop channels in rev B, in the same order, over the filter SRAMs
south      M5, M7    retire and flush, register port, ``clk_core``, ``clk_reg``, resets, scan
=========  ========  ======================================================================

The block routes signals on M1 to M7, and M8 and M9 carry its supply grid.

Supplies
--------

The block has one supply pair, VDD and VSS. Its supply pins are the M9 straps, 1.6 um wide at a 21.6 um pitch. The static drop within the block was checked with the feed points on a 40 um bump pitch for each rail, the two rails offset by half a pitch, which is the grid that the top must provide over the block. The 3% drop limit of the requirements is shared between the block and the top, because the two drops add. The block's own static drop at those feed points is 1.19% on VDD and 1.41% on VSS (run F10, 28.4 mW on the sustained workload at TT, an estimate because the SRAMs have typical views only), so the top must hold its own drop to the rest.

Clocks and resets
-----------------

``clk_core`` runs at 1,111 ps and ``clk_reg`` at 10 ns, asynchronous to each other. Both enter on the south edge. The block's clock tree is built inside it and balanced to the mean arrival at its registers, and port budgets count from that mean. The block was timed with every input, the clocks included, driven by ``BUFx4_ASAP7_75t_R``. The timing views give the block's insertion delay in their clock-to-output and setup arcs. In run F10 the registers see the following arrivals from the clock pin.

==========  ======  ====================  ====================
Clock       Corner  Mean                  Spread
==========  ======  ====================  ====================
clk_core    SS      311.9 ps              260.5 to 337.0 ps
clk_core    FF      189.3 ps              161.1 to 208.7 ps
clk_reg     SS      77.5 ps               71.6 to 81.4 ps
clk_reg     FF      48.1 ps               41.7 to 52.3 ps
==========  ======  ====================  ====================


``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released through synchronizers inside the block. Their minimum lengths, and what a reset of one domain alone does, are in the specification. Keep the clock of each domain running while its reset is asserted.

Timing at the top
-----------------

Every port is constrained from the mean clock arrival inside the block. The budgets are the time that the top may use outside the block, input and output alike.

=================  ========  ========
Interface          Rev A     Rev B
=================  ========  ========
LSU (west)         611 ps    722 ps
snoop              500 ps    556 ps
retire and flush   444 ps    444 ps
register port      4.0 ns    4.0 ns
=================  ========  ========

Each output was timed with a load of 5 fF. ``lsu_replay_ready`` is the one LSU input that is not registered at its pin. It drives the enable of a clock gate in the same cycle, so its budget is tight, and the top must deliver it early in the cycle.

Scan
----

The block has 9 scan chains, 8 on ``clk_core`` and one on ``clk_reg``, with ``scan_in`` and ``scan_out`` bit ``n`` for chain ``n``. ``scan_en`` selects shift in every flop and forces every clock gate on. Shift runs at 100 MHz on both clocks. ``SDFHx1`` has only an inverted output, so each chain inverts the pattern at every flop. The chain order and lengths are written by the flow to ``build/flow/8_stitch_chains.json``.

Rev B
-----

Rev B moves the snoop pins from the north edge to the east edge and tightens the LSU and snoop budgets as in the table above. On the east edge the 96 snoop pins lie on M6 in the upper 38.4 um, at 0.4 um a pin, in rev A's order counted from the north-east corner: ``snoop_l2_valid`` nearest the corner, then ``snoop_l2_ready``, ``snoop_l2_line[0]`` to ``[45]`` and the L1 channel likewise. Every other pin, the outline, the supply pins, the RTL, the macros and the clock tree are those of rev A, so the two revisions can share one slot in the core's floorplan, and only the snoop wiring at the top differs. In rev B the snoop inputs reach their registers across the top filter macro. They keep 111.8 ps of setup slack at SS against rev B's 556 ps and 26.5 ps of hold slack at FF (run B4, each corner in a session of its own), so the top sees the same budget as before.
