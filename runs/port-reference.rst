Port budget reference in the flow
=================================

The flow's own timing read the LSU input paths about 9 ps better than ``signoff`` did on the same database, and the rev B margin stage was written with a 20 ps threshold to allow for it (``revb.rst``). The cause is the order in which the stages after the tree read their inputs.

Cause
-----

The constraints count every port budget from ``at_mean_arrival``, which ranks the registers by their clock arrival at the moment the SDC is read and puts the one nearest the mean into ``-reference_pin``. ``signoff`` annotates the extracted parasitics before it reads the SDC. The tree, global route, routed-database and final stages, and the rev B margin stage, read the SDC right after the database and annotated the wires afterwards, so the reference was picked from clock delays without wires. The views stage already read the SPEF first.

The worst LSU input path of run C1's rev B database was timed in OpenROAD sessions that differ in one thing at a time, against ``signoff``'s own report of the same path (``lsu_ld_addr[74]`` to ``gen_lane[1].u_intake_lane.new_addr_q[22]_reg/D``, setup at SS, 722 ps budget):

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Its arrival at SS
     - Slack
   * - final stage's order (SDC, then SPEF), slow and fast corners
     - ``alloc_seq[1]_reg``
     - 334.5 ps
     - +20.5 ps
   * - the same with the slow corner alone
     - ``alloc_seq[1]_reg``
     - 334.5 ps
     - +20.5 ps
   * - the same with ``signoff``'s Liberty copies
     - ``alloc_seq[1]_reg``
     - 334.5 ps
     - +20.5 ps
   * - final stage's order with ``signoff``'s SS parasitics, or with via resistances set before extraction
     - ``alloc_seq[1]_reg``
     - 334.5 ps
     - +20.5 ps
   * - SPEF first, then SDC, slow corner alone
     - ``flush_mask[16]_reg``
     - 343.8 ps
     - +11.2 ps
   * - ``signoff``, rev B run of C1
     - ``flush_mask[16]_reg``
     - 343.8 ps
     - +11.2 ps

The data path and the capture clock were the same in every session, to 0.1 ps. Only the reference moved, by 9.3 ps, and it moves every port path of the block by that amount, inputs one way and outputs the other. ``signoff`` picks a reference in each corner's session of its own (``gen_bank[0].u_filter_bank.stage_line_q[0]_reg`` at FF in the same run), and the flow, with both corners loaded, picks the register nearest the mean at both.

Fix
---

Commit ``9532642`` estimates or extracts the wires before each stage after the tree reads the SDC. The tree and global-route stages read it on their estimates, and the routed-database, final and margin stages on the extracted wires. The tree itself is built before that read and does not change.

Run F7
------

Run F7 is ``make signoff SIGNOFF_RECORD=--record`` at commit ``9532642``, in run C1's clone at 8 threads. Synthesis, placement and scan stitching were up to date by their stamps. The tree stage's repair saw the port paths on the new reference, and its figures moved by less than a picosecond (setup -68.7 ps after repair against -68.3 ps in C1). Global routing and its repair gave other routes, and the repair left two pins over the slew limit:

::

    groute       setup slow worst    -47.7 ps  total       -77.1 ps
    groute       hold  fast worst     -0.7 ps  total        -0.9 ps
    groute       max slew violations 2, max capacitance 0

Detailed routing went from 37,094 violations to 0 in 8 passes (2,230 s), and the final report read +10.2 ps of setup at SS and +3.2 ps of hold at FF, with the same two pins over the limit:

::

    place25466/A                          320.00  369.58  -49.58 (VIOLATED)
    place25462/A                          320.00  368.24  -48.24 (VIOLATED)

Both lie on one net, from ``hit_ways[2]_reg`` (``SDFHx4_ASAP7_75t_L``) through 240 um of wire to 11 loads. The routed-database stage gives a driver over the limit a faster flavor, but never a register, so it left them. The run was stopped in rev B's reroute, because ``signoff`` holds every pin to the Liberty limit.

The global-route stage repairs slew before setup and hold, and the nets that those repairs touch get new routes only at the end of the incremental route, after every repair has run. A second ``repair_design`` inside the incremental route (commit ``c55f3a3``) found nothing and left the database as it was. Commit ``4ed8684`` instead reads slew on the routes after the incremental route and buffers in another incremental round while a pin is over the limit. On F7's tree database one round inserted 3 buffers in 2 nets, and the global-route slack stayed as it was.

Run F8
------

Run F8 is the same command at commit ``4ed8684`` in the same clone. The tree stage was up to date, and the global-route stage took 248 s:

::

    slew round 1: 2 pins over the limit
    slew round 2: 0 pins over the limit
    groute       setup slow worst    -47.7 ps  total       -77.1 ps
    groute       hold  fast worst     -0.7 ps  total        -0.9 ps
    groute       max slew violations 0, max capacitance 0

Detailed routing went 37,508, 8,469, 7,523, 230, 1 and 0 violations (2,241 s). On the extracted wires two pins were again over the limit, and the routed-database stage took their driver, a logic cell, one flavor faster:

::

    routed       setup slow worst    -63.0 ps  total      -881.3 ps
    routed       max slew violations 2, max capacitance 0
    cells swapped in threshold voltage: 201, other swaps undone: 0
    slew round 1: 1 drivers, 1 made faster, 0 violations left
    final        setup slow worst     10.5 ps  total         0.0 ps
    final        hold  fast worst      3.5 ps  total         0.0 ps
    final        max slew violations 0, max capacitance 0
    final        clock slew worst 56.9 ps at u_element_window.gen_group[38].u_clock_gate.u_cell/CLK, 0 of 8410 clock pins over 60 ps
    placed cells         74662
    utilization percent  46.75

The routed-database stage took 382 s. ``signoff`` then gave ``SIGNOFF PASS`` for rev A (28 checks, 16.2 minutes), with +10.5 ps of setup at SS and +3.5 ps of hold at FF, the figures of the flow's final report.

Run B3
------

Run B3 is the rev B ECO on F8's final database, in the same ``make signoff``. The pin stage took 4 s and the reroute 812 s (102 violations, then 0). The margin stage took 281 s and swapped 3 hold cells one flavor faster, against 9 in run B2. Rev A's repair works at rev B's budgets and now reads the LSU paths as ``signoff`` does, which is the likely reason, but the paths were not compared one by one:

::

    swapped wire29411 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL: hold 218.0 ps, path slack 16.9 ps before
    swapped wire29410 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL: hold 215.0 ps, path slack 16.9 ps before
    swapped wire29408 HB1xp67_ASAP7_75t_L to HB1xp67_ASAP7_75t_SL: hold 212.4 ps, path slack 16.9 ps before
    hold cells swapped: 3
    final        setup slow worst     10.5 ps  total         0.0 ps
    final        hold  fast worst      3.5 ps  total         0.0 ps
    SIGNOFF PASS load_order_checker_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed-database stage found nothing to swap. Every script of the project passed for both revisions, and each bad case failed as it must. ``make signoff`` took 2 hours 9 minutes from the tree's reused database, and ``make views revb-views`` then wrote both revisions' views in 9 minutes, a session a corner. ``signoff`` counts 3 changed cells against the goal of 1,500, and the wire is 713,250 um. The worst LSU input path of rev B, ``lsu_replay_ready`` into the replay output's clock gate, reads +18.2 ps in the flow's two-corner session and +18.5 ps in a session of the slow corner alone in ``signoff``'s order, whose reference is the register that ``signoff`` picks (``u_squash_select.match_q[144]_reg``). The flow's reference with both corners loaded arrives 0.04 ps later at SS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C1 (commit ``2e1f0c3``)
     - Runs F8 and B3 (commit ``4ed8684``)
   * - worst LSU input path of rev B at SS, the flow's slack against sign-off's reading
     - +20.5 ps against +11.2 ps (``lsu_ld_addr[74]``, ``signoff``'s report)
     - +18.2 ps against +18.5 ps (``lsu_replay_ready``, slow corner alone in ``signoff``'s order)
   * - setup at SS (``signoff``), rev A and rev B
     - +6.4 ps, +6.4 ps
     - +10.5 ps, +10.5 ps
   * - hold at FF (``signoff``)
     - +3.1 ps
     - +3.5 ps
   * - routed cells, rev A
     - 74,735
     - 74,662
   * - utilization (``scripts/check_floorplan.py``)
     - 46.77%
     - 46.75%
   * - rev B hold cells made faster, cells changed
     - 9
     - 3
   * - port registers from the mean arrival at SS
     - 38.0 ps
     - 40.6 ps
   * - static IR drop, VDD and VSS
     - 1.19%, 1.43%
     - 1.19%, 1.42%

Runs F8 and B3 were made in a clone whose stages up to scan stitching were built from an empty build folder in run C1, at 8 threads, and were not repeated from a fresh clone at commit ``4ed8684``.
