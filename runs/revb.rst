Rev B ECO (runs R1, R2, B1 and B2)
==================================

Rev B moves the 96 snoop pins from the north edge to the east edge in the same order and tightens the LSU and snoop budgets to 722 ps and 556 ps. The flow has optimized for rev B's budgets from the start, so run F5's database already met them (+6.4 ps at SS in the final stage's report, the worst path inside the block). The ECO therefore had to move the pins and route their nets again without disturbing anything else. Two trials on copies of F5's database decided how, run B1 then ran the committed ECO in F5's clone and passed sign-off with 0.2 ps of setup, and run B2 added a stage that widened that margin to the block's own 6.4 ps.

Trials
------

Run R1 moved the pins with ``eco/revb_pins.py``, took the wires off their 96 nets and started the global router in incremental mode on the routed database. It rerouted none of them, whether the port or a cell pin of each net was disconnected and connected again:

::

    [INFO GRT-0009] rerouting 0 nets.
    [INFO GRT-0014] Routed nets: 0

It was stopped before detailed routing, which would have had only the old guides to the north pins.

Run R2 routed the 96 nets globally in a session of their own (``set_nets_to_route``, 7,378 um of wire, 4 s), copied their guides into the database with the moved pins, and routed in detail with every other net's wires and guides in place. Detailed routing read all 76,423 nets, left the routed ones alone and went from 112 violations to 1 and then 0 in three passes. A comparison of every net's wire with F5's by length and shape count found only the 96 snoop nets changed. 179 clock nets kept both figures but differ in their encoded form, which the DEF comparison of run B1 below traces to the ``TAPER`` keyword.

R2 also showed a fault of the first pin assignment, which gave each pin the free M6 track nearest its share of the span. Where a strap removed a track, two neighbours swapped, and ``scripts/check_revb.py`` failed on the database:

::

    check_revb: FAIL  snoop order: position 56 holds snoop_l1_line[7] where rev A has snoop_l1_line[6]

The fix hands the chosen tracks out from the corner down, so that the order holds across a skipped track. The routed-database stage then ran on R2's database at rev B's budgets and found nothing to swap.

Sign-off probes
---------------

The rev B sign-off configuration first listed rev B's port entries in ``signoff/load_order_checker_revb.budgets.toml``, ahead of the locked limits. To see that they bind, the ``sdc`` check was run on the rev B database with rev A's constraints (611 ps and 500 ps), which must fail. It passed in six probes, with the entries in the configuration itself, in a file included ahead of the locked limits, as 65% and 50% of the period, and in a file that includes the locked limits, and then twice with the committed configuration on run B2's database. The item stood in ``signoff/pending`` as a fault of the tool, and an own script held the constraints that ``signoff`` timed to 722 ps and 556 ps.

That was a fault of the configuration, not of ``signoff``. Its reader merges every included file whose name ends in ``.limits.toml`` ahead of the other included files, in the order of the include list, and for each port the first matching ``[[timing.port]]`` entry binds. The rev B entries stood in a file of another name, so they were merged after the locked limits wherever they stood in the list, and never bound. Commit ``8a7e777`` renames the file to ``signoff/load_order_checker_revb.limits.toml`` (unlocked, since it holds the late change's own targets) and lists it ahead of the locked limits, and removes the own script and its cases.

The check was then run as ``signoff run ... --only timing``, each with its own ``--out``, on run B3's rev B database at commit ``8a7e777``: once with the committed rev B configuration, and once with a copy in the build folder whose functional mode reads rev A's constraints (``budget_rev`` = A). Rev A's constraints now fail, and rev B's pass:

::

    rev B configuration, rev A's constraints (budget_rev = A)
    FAIL  sdc          19 of 21 items passed, 561 s
          fail input_delay/func: lsu_ld_addr[0], lsu_ld_addr[100], lsu_ld_addr[101] and 242 more: [0, 0.611] ns
            against the mean clock arrival at SS (min at most 0, max at least 0.722); snoop_l1_line[0], ... and 91 more:
            [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.556)
          fail output_delay/func: lsu_ld_ready[0], ... and 246 more: [0, 0.611] ns ... (max at least 0.722);
            snoop_l1_ready, snoop_l2_ready: [0, 0.5] ns ... (max at least 0.556)
    SIGNOFF FAIL revb_with_reva_constraints (not signed off): 7 passed; failed: sdc

    rev B configuration, rev B's constraints (budget_rev = B)
    PASS  sdc          21 of 21 items passed, 560 s
    PASS  slack        48 of 48 items passed, 301 s
    SIGNOFF PARTIAL load_order_checker_revb (not signed off): 8 passed

``signoff``'s own ``sdc`` check therefore holds rev B to 722 ps on the LSU ports and 556 ps on the snoop ports, and the rev B run of ``make signoff`` makes that check. The same pair was repeated on run B4's database on the 48% outline at commit ``e8b4abe``: the copy with rev A's constraints failed ``sdc`` with the same two items (563 s), and the rev B run of ``make signoff`` passed it, 21 of 21 (``outline-48.rst``).

Run B1
------

Run B1 is ``make revb-gds`` and then ``make signoff SIGNOFF_RECORD=--record`` at commit ``b62eb89``, in F5's clone. Every rev A stage was up to date by its stamp. The pin stage took 6 s, the guide and detailed route stage 1,039 s (pin access of all 620,021 instances, fill included, about 4 minutes of it, and 14.1 GB at its peak), with the same three passes as R2 (112, 1 and 0 violations). The routed-database stage swapped no cell, and the wire grew by 7,019 um to 712,781 um.

::

    revb_pins: moved to the east edge on M6, 187.32 to 225.72 um, 0.400 um a pin
    revb_route: 0 violations
    routed       setup slow worst      6.4 ps  total         0.0 ps
    routed       hold  fast worst      2.4 ps  total         0.0 ps
    cells swapped in threshold voltage: 0, other swaps undone: 1
    final        clock slew worst 58.8 ps at clkbuf_4_6__f_clk_reg/A, 0 of 8410 clock pins over 60 ps

The port paths at rev B's budgets, from the final stage's database and parasitics at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - Ports
     - Rev A database
     - Rev B database
   * - snoop inputs, setup
     - +175.3 ps
     - +119.3 ps
   * - snoop inputs, hold at FF
     - +8.0 ps
     - +15.0 ps
   * - snoop ready outputs, setup
     - +240.8 ps
     - +218.8 ps
   * - LSU inputs, setup
     - +9.4 ps
     - +9.4 ps
   * - LSU outputs, setup
     - +49.5 ps
     - +49.5 ps

The snoop inputs lose 56 ps to the longer wires over the filter macro and keep 119 ps. The LSU paths did not move.

``signoff``'s own lines for rev B:

::

    PASS  frozen       10 of 10 items passed
          ports, logic, clock_tree, pins, pin_order, outline, layer/M8, layer/V8, layer/M9: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 209
    PASS  equiv        6666 of 6666 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6754 of 6754 registers' next states proved equal to the RTL
    PASS  slack        48 of 48 items passed
          setup/func/SS 0.000161 ns, lsu_ld_slot[30] to gen_lane[3].u_intake_lane.accept_error_reg/D
          hold/func/FF 0.003139 ns, gen_bank[0].u_filter_bank.tail_line_q[28]_reg/QN to u_element_window.bankset[109]_reg/SI
    PASS  clocks       port_skew/func/SS/clk_core 0.038006 ns (at most 0.05555); slew/func/TT 42.545 ps
    PASS  routing      0 of 76423 signal nets open; 0 violations
    PASS  ir           1.1937 % (at most 3); 1.425 % (at most 3)
    PASS  goals        eco_cells 0 (at most 1500)
    SIGNOFF PASS load_order_checker_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same run signed off rev A again with the sign-off settings now shared between the two configurations (28 checks passed, the same figures as F5), and every script of the project passed for both revisions: 9 chains shift through rev B's netlist, the routed floorplan check reads 46.77% utilization and 1.88% SLVT, clock slew is 58.8 ps at SS, 53.0 ps at TT and 51.8 ps at FF at the worst tree pin in both modes, the own port budget check of that time read 722 ps and 556 ps in the constraints that ``signoff`` timed, and the snoop pin and macro check passed. Each bad case failed as it must: two swapped snoop pins, a snoop pin on M4, one left on the north edge, a filter macro moved by 1 um, a replay macro mirrored, and rev A's constraints against rev B's budgets. ``make revb-views`` then wrote rev B's views. The table of the project's figures carries the commit as ``b62eb89-modified``, because ``signoff --record`` had rewritten ``runs/signoff.csv`` in the clone before the table was written.

``signoff`` counts 209 nets as rerouted. A comparison of the two DEF files found 275 nets whose routing text differs: the 96 snoop nets, and 179 clock nets whose wires differ only in the ``TAPER`` keyword where they meet a pin.

Rev B's worst setup path is not the snoop move: ``lsu_ld_slot[30]`` into the intake lane's error flag keeps 0.2 ps at SS against the 722 ps budget. The ECO did not touch it: the flow's own timing reads it at +9.4 ps on both databases, 9.2 ps better than ``signoff`` does, and the routed-database stage, which repairs to a 10 ps margin by its own figures, found no threshold-voltage swap on it. The margin was thin, so run B2 widened it. The 9 ps came from the order in which the flow's stages read the constraints and the parasitics, which ``port-reference.rst`` traces and commit ``9532642`` fixes.

The picture of the final stage is ``routed-revb.png``, with the snoop pins at the top of the east edge.

Run B2
------

Run B1's worst path carries two ``HB4xp67_ASAP7_75t_R`` hold cells (104 ps and 111 ps at SS) on 70 ps of logic, and the flow's timing reads 43 ps of hold slack through them at FF. Hold repair put RVT delay cells on the input paths where the minimum input delay is 0, and RVT is the slowest flavor. Commit ``1a974ef`` added ``eco/revb_margin.tcl``, which runs on the rerouted database before the routed-database stage. It takes each hold cell on a setup path under 20 ps (by the flow's timing, which then read these paths about 9 ps better than ``signoff``) one flavor faster, keeps the swap only where the worst hold slack through the cell stays at 15 ps or more at both corners, and ``eco/revb_margin_apply.py`` applies the swaps to the rerouted database without the router. A first trial on B1's rerouted database crashed OpenSTA (an assertion in ``getProperty``) when it read a path found before a swap, so commit ``b162b19`` collects the candidates first.

Run B2 is ``make revb-gds`` and ``make signoff SIGNOFF_RECORD=--record`` at commit ``b162b19``, in the same clone. The pin and route stages ran again because their settings changed, and gave B1's routes (the same three passes, 1,078 s). The margin stage swapped 9 hold cells, 8 from RVT to LVT and one from LVT to SLVT, and every wire stayed:

::

    swapped hold28507 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L: hold 24.0 ps, path slack 9.4 ps before
    swapped hold28508 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L: hold 35.0 ps, path slack 9.4 ps before
    swapped wire29411 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL: hold 214.3 ps, path slack 12.0 ps before
    ...
    hold cells swapped: 9
    revb_margin_apply: 9 cells swapped, 76375 of 76375 routed nets keep their wires

The stage's hold figure for a cell is the worst hold path through its input pin, so the two cells of one path need not agree. ``hold28507`` sits right behind ``lsu_ld_slot[30]``, and its worst hold path ends at the slot's port register ``accept_slot[30]_reg`` (24.0 ps at FF on the rev B database), while ``hold28508`` drives only lane 3's error flag (35.0 ps). ``signoff``'s hold check passed with the same worst hold slack as before. The routed-database stage then found nothing to swap.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``, rev B)
     - B1
     - B2
   * - setup at SS
     - +0.2 ps (``lsu_ld_slot[30]``)
     - +6.4 ps (inside the block, as in rev A)
   * - hold at FF
     - +3.1 ps
     - +3.1 ps
   * - cells added, resized, moved
     - 0, 0, 0
     - 0, 9, 0
   * - nets rerouted
     - 209
     - 209

Rev A passed again in the same run, and rev B gave ``SIGNOFF PASS`` with 29 checks, the frozen check and the goal of 1,500 changed cells among them. Every script of the project passed for both revisions and every bad case failed as it must. ``make revb-views`` then wrote rev B's views from B2's database. The table of the project's figures again carries ``b162b19-modified``, for the same reason as in B1. The picture ``routed-revb.png`` is B2's.
