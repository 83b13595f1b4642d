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

Commit ``2ddae3a`` swaps, after the first setup repair of the tree and global-route stages, every clock gate that still misses its enable setup to SLVT, and repairs once more. The commit and a comment in ``flow/timing.tcl`` call runs F9 and F10 by the names G1 and G2, which this table had already given to earlier trials. The same commit raises the routed-database stage's setup margin from 10 to 20 ps, because F8 signed off at +10.5 ps with 2% of its cells in SLVT against the 25% allowed, and adds the 40 worst endpoints to the global-route log.

Run F10
-------

Run F10 is ``make signoff SIGNOFF_RECORD=--record`` at commit ``2ddae3a``, from the tree stage on, at 8 threads. In the tree stage the swap took two gates to SLVT and the second repair closed the paths behind them:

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
