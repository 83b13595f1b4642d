The 48% outline (runs F9, F10 and B4)
=====================================

The outline frozen with the RTL was sized from a projection of 8,800 um2 of routed cells and taps. Every routed run since then held about 8,405 um2, so the die was 2.6% larger than 48% utilization gives, and run F8 measured 46.75% against the floorplan check's band of 46 to 50%. The specification's limits now hold the die to at most 34,100 um2, and the floorplan check's routed band is 47 to 49%.

Outline
-------

Commit ``f99b680`` sizes the core from F8's measured area (``FLOORPLAN_ROUTED_CELL_AREA`` = 8405) and narrows the band. The floorplan stage prints:

::

    floorplan: macros 7160.7 um2, routed cells and taps 8405.0 um2, core 147.042 x 220.860 um
    floorplan: projected utilization 47.93%

.. list-table::
   :header-rows: 1

   * - Outline
     - Before (runs F2 to F8)
     - After (runs F9 on)
   * - core
     - 148.932 x 223.560 um, 33,295 um2
     - 147.042 x 220.860 um, 32,476 um2
   * - die
     - 153.252 x 227.880 um, 34,923 um2
     - 151.362 x 225.180 um, 34,084 um2

Both bands still fit: the intake pins in the upper 85 um and the replay column in the lower 120 um of the 220.9 um west edge. The M9 feed points were written again from the new power grid (``scripts/feed_points.py``) and came out the same, because the 40 um bump grid starts at the core's corner and every point still lies inside. The routed floorplan check on F8's database now fails, as it must:

::

    utilization              FAIL  46.75% routed (cells, taps and macros over the core), band 47 to 49%

The case ``outline_of_the_first_freeze`` (``tests/cases/floorplan/routed_cases.json``) gives the final database the first outline and must fail the same item. ``make signoff`` runs it.

Run F9
------

Run F9 is ``make groute`` at commit ``f99b680`` with synthesis reused by its stamp, at 8 threads. Placement took 549 s and reached +25.5 ps at SS against its 20 ps margin, at 46.29% utilization before the tree. The tree stage took 301 s and global route 319 s, with no overflow. Setup at global route was clearly worse than on the old outline:

::

    groute       setup slow worst    -72.8 ps  total      -346.7 ps     (F9)
    groute       setup slow worst    -47.7 ps  total       -77.1 ps     (F8)

The worst path is the one that also led F8's global route and the earlier runs on the same tree: ``lsu_replay_ready`` through three cells into the enable of the replay output's clock gate, whose clock pin sits about 160 ps before the register mean and whose RVT cell wants 80 ps of enable setup. Setup repair may not touch clock gates, so the routed-database stage has always swapped such gates to SLVT after routing. Until then the tree and global-route repairs stall on this path: they work on the worst endpoint first, and they ended at -78.7 ps on it in the tree stage and -68.8 ps at global route, leaving the paths behind it unrepaired. On the denser core the input buffer stayed a ``BUFx2`` and the NOR a ``NOR2x1p5`` (156 ps of logic, against 126 ps in F8).

Commit ``2ddae3a`` swaps, after the first setup repair of the tree and global-route stages, every clock gate that still misses its enable setup to SLVT, and repairs once more. The commit and a comment in ``flow/timing.tcl`` call runs F9 and F10 by the names G1 and G2, which the runs table had already given to earlier trials. The same commit raises the routed-database stage's setup margin from 10 to 20 ps, because F8 signed off at +10.5 ps with 2% of its cells in SLVT against the 25% allowed, and adds the 40 worst endpoints to the global-route log.

Run F10
-------

Run F10 ran the stages from the tree on at commit ``2ddae3a``, at 8 threads: the tree and global route in ``make groute``, detailed routing to GDS in ``make signoff SIGNOFF_RECORD=--record``. Its sign-off ran at ``e8b4abe``, after the rev B fix below, with every rev A stage up to date by its stamp. In the tree stage the swap took two gates to SLVT and the second repair closed the paths behind them:

::

    setup repair setup slow worst    -78.7 ps  total       -97.4 ps
    clock gate u_replay_engine.gen_replay_bank[3].u_replay_sram.u_write_clock_gate.u_cell from ICGx8DC_ASAP7_75t_R to ICGx8DC_ASAP7_75t_SL, enable slack -14.2 ps
    clock gate u_replay_engine.u_out_clock_gate.u_cell from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL, enable slack -78.7 ps
    gate repair  setup slow worst      5.9 ps  total         0.0 ps

Global route (312 s, the tree stage 282 s) left no overflow, with the centre the most used as before (``congestion-g2.png``, the stage's heat map at half size), and setup within reach of the routed-database stage:

::

    groute       setup slow worst    -19.1 ps  total       -27.8 ps
    groute       hold  fast worst      7.5 ps  total         0.0 ps
    groute       latency clk_core slow min  275.4 mean  335.8 max  367.6 ps, 6531 registers, 233 on ports within 29.6 ps of the mean

.. image:: congestion-g2.png

Detailed routing went 37,946, 8,652, 7,556, 243, 3 and 0 violations (2,593 s, against 2,241 s for F8 on the larger core). On the extracted wires setup read far worse than at global route, as it did in F8, and the routed-database stage closed it by threshold voltage alone:

::

    routed       setup slow worst    -89.3 ps  total      -646.5 ps     (F8: -63.0 ps, -881.3 ps)
    clock gate u_element_window.gen_group[0].u_clock_gate.u_cell from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL, enable slack -6.7 ps
    clock gate u_element_window.gen_group[38].u_clock_gate.u_cell from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL, enable slack -5.1 ps
    cells swapped in threshold voltage: 173, other swaps undone: 0
    slew round 1: 6 drivers, 6 made faster, 0 violations left
    hold round 1: 2 paths under 3 ps, 2 cells made slower
    final        setup slow worst      3.6 ps  total         0.0 ps
    final        hold  fast worst      4.2 ps  total         0.0 ps
    final        clock slew worst 56.8 ps at clkbuf_4_5__f_clk_reg/A, 0 of 8404 clock pins over 60 ps
    placed cells         74316
    utilization percent  47.84

The 20 ps margin was not reached. The stage stopped at +3.6 ps on the enable of the clock gate of window group 25, from ``alloc_seq[29]_reg`` through 15 cells, every one of them, the gate included, already SLVT:

::

    u_element_window.gen_group[25].u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_SL)   3.64 (MET)
    u_replay_engine.u_out_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_SL)            12.19 (MET)
    u_element_window.gen_group[26].u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  19.69 (MET)
    u_element_window.gen_group[16].u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  20.59 (MET)
    oldest_found[1]_reg/D (SDFHx1_ASAP7_75t_L)                                  21.17 (MET)

The gate's clock pin arrives 142 ps before the register mean, and the path carries two ``xp33`` cells that drive long wires (``NAND2xp33`` 134 ps, ``NOR2xp33`` 82 ps at SS). Only sizing or buffering can shorten it, and on the routed database that needs new routes, which this stage avoids. Every data endpoint keeps 21 ps or more. The margin is therefore thinner than F8's +10.5 ps, and the paths that set it are clock-gate enables.

Run B4
------

Run B4 is the rev B ECO on F10's final database. The pin stage moved the 96 snoop pins to the east edge in 6 s. The reroute then stopped in its first pass, with the same message in every try but the last:

::

    [ERROR DRT-1231] Pin gen_bank\[0\].u_filter_bank.new_way\[52\]_reg/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Result
   * - as committed for B3
     - ``2ddae3a``
     - stopped after 466 s
   * - the 517,599 fill cells taken out for the route and put back after it
     - ``54a361b``
     - stopped after 419 s
   * - fill taken out, and rev A's stored access points reused (``-no_pin_access``)
     - not committed
     - crashed after 20 s in the guide processing
   * - the access points that rev A stored cleared, so that pin access ran afresh
     - not committed
     - stopped after 441 s
   * - the stored access points cleared and the fill taken out
     - not committed
     - stopped after 434 s
   * - the wires of this pin's net taken off, so that it is routed again along rev A's guides
     - ``e8b4abe``
     - 84, 5, 2 and 0 violations, 1,065 s

Taking out the fill or the stored access points did not change it. The pin has a stored access point and a routed wire in rev A's database, and the cells within 3 um of it are the same in rev A's routed and final databases. The message comes from the router's worker setup, read in its source: the first pass of a route over existing wires finds each net's pins from its wires, and stops when a pin that a wire reaches inside a worker has none of its access points inside that worker's route box. Where the worker boundaries fall against the pins of a placement then decides it, which is the likely reason that runs B1 to B3 never met it on the old outline. That was not shown. Rev A routed this net from its guides, and that is how the ECO now routes it (``REVB_UNREACHED_PINS`` in ``make/revb.mk``), so the net is among those that ``signoff`` counts as rerouted, and no cell changes.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` then ran at commit ``e8b4abe``, with every rev A stage and rev B's reroute up to date by their stamps, and rev B's margin, routed-database, final and GDS stages run in it. ``signoff`` gave ``SIGNOFF PASS`` for rev A in 20.0 minutes:

::

    PASS  slack        48 of 48 items passed
          setup/func/SS 0.003645 ns, alloc_seq[29]_reg/QN to u_element_window.gen_group[25].u_clock_gate.u_cell/ENA
    PASS  clocks       port_skew/func/SS/clk_core 0.03306 ns (at most 0.05555); slew/func/TT 37.263 ps (at most 60)
    PASS  electrical   slew/func/SS 0 pins over; worst _100958_/A2 0.3153 ns (at most 0.32)
    PASS  ir           drop/VDD 1.1877 % (at most 3); drop/VSS 1.408 % (at most 3)
    PASS  power        total 28.35 mW on the run test=workload, mode func, corner TT
    PASS  goals        die_area_um2 34084 (at most 34100)
    SIGNOFF PASS load_order_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff``'s setup and hold figures equal the flow's final report (+3.6 ps at SS, +4.2 ps at FF). The worst slew, 315 ps against the 320 ps limit at SS, is 8 ps closer to the limit than in F8.

The project's routed floorplan check reads 47.84% on F10's database, inside the 47 to 49% band, with the macros, the filter column's channels, the replay band and every pin side as before, and the bad case with the first outline fails the band:

::

    utilization              PASS  47.84% routed (cells, taps and macros over the core), band 47 to 49%
    SLVT share               PASS  2.5% of 74316 cells, taps aside (LVT 70080, RVT 2394, SLVT 1842), limit 25%
    [outline_of_the_first_freeze] ok, the check failed as it must: utilization  FAIL  46.66% routed (cells, taps and macros over the core), band 47 to 49%

Rev B's stages then ran on the rerouted database. The margin stage (127 s) found no hold cell on a setup path under 20 ps whose hold allowed a faster flavor, and the routed-database stage (395 s) found nothing to swap, so rev B keeps rev A's timing inside the block. ``signoff`` gave ``SIGNOFF PASS`` for rev B in 18.1 minutes:

::

    PASS  frozen       ports, logic, clock_tree, pins, pin_order, outline, layer/M8, layer/V8, layer/M9: 0 changes
    PASS  slack        setup/func/SS 0.003643 ns, alloc_seq[29]_reg/QN to u_element_window.gen_group[25].u_clock_gate.u_cell/ENA
    PASS  sdc          21 of 21 items passed
    PASS  goals        eco_cells 0 (at most 1500); die_area_um2 34084 (at most 34100)
    SIGNOFF PASS load_order_checker_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rev B configuration holds the LSU and snoop ports to 722 ps and 556 ps: a copy of it whose functional mode reads rev A's constraints, run with ``--only timing`` on its own ``--out`` on B4's database, failed ``sdc`` on ``input_delay/func`` and ``output_delay/func`` (min at most 0, max at least 0.722 and 0.556 ns), while the committed configuration passed 21 of 21 items. ``signoff`` counts no cell added, removed, resized or moved, and 213 nets rerouted (209 in run B1), which were not compared one by one. The wire grew from 706,551 um to 713,579 um. Sessions of one corner each on rev B's final database give the snoop inputs +111.8 ps of setup at SS and +26.5 ps of hold at FF, and the worst LSU input path, ``lsu_replay_ready`` into the replay output's gate, +12.0 ps at SS. Every script of the project passed for both revisions, and each bad case failed as it must. The whole ``make signoff`` took 68 minutes, most of it the two ``signoff`` runs. ``make views revb-views`` then wrote both revisions' views in 9 minutes, a session a corner. The picture of rev B's final stage is ``routed-b4.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - F8 and B3 (first outline)
     - F10 and B4 (48% outline)
   * - die
     - 34,923 um2
     - 34,084 um2
   * - utilization, routed
     - 46.75%
     - 47.84%
   * - placed cells, taps aside
     - 74,662
     - 74,316
   * - setup at SS
     - +10.5 ps
     - +3.6 ps
   * - hold at FF
     - +3.5 ps
     - +4.2 ps
   * - worst slew at SS (limit 320 ps)
     - 307 ps
     - 315 ps
   * - port registers from the mean, SS
     - 40.6 ps
     - 33.1 ps
   * - SLVT share
     - 2.02%
     - 2.48%
   * - static IR drop, VDD and VSS
     - 1.19%, 1.42%
     - 1.19%, 1.41%
   * - power on the workload, TT
     - 28.4 mW
     - 28.4 mW
   * - wire, rev B
     - 713,247 um
     - 713,579 um
   * - detailed route
     - 2,241 s
     - 2,593 s

Release bars
------------

Commit ``521a257`` plus the ``make release`` target of the next commit ran ``signoff run --release`` on both configurations, each on its own ``--out``, on F10's and B4's databases in the same build folder (rev A at cores 0 to 7, rev B at 8 to 14, side by side). Both passed, and the record check compared every recorded figure with ``runs/signoff.csv``:

::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS load_order_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed
    SIGNOFF PASS load_order_checker_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is not the release run, which starts from a fresh clone with an empty build folder. That run was made at commit ``6573148`` as runs F11 and B5 (``release-1.0.rst``).

