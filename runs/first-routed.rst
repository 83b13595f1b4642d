First routed database (run F2)
==============================

Run F2 is the first pass to GDS: commit ``b356191`` (WINDOW_DEPTH 192, the synthesis fixes of run F1, SRAM clock gates moved beside their macro pins), from synthesis through scan stitching, the clock tree, global and detailed routing, fill, extraction and the GDS. The fill and final report stage ran with the fixes of commit ``0f2dedc``. Two things were changed by hand during the run, and both are in the committed flow since: the clock trunk's non-default rule was set to the kit's minimum widths in the global-route database, and detailed routing was stopped after its fourth iteration (``DROUTE_END_ITERATION=3`` on make's command line) so that the full sign-off could run on it in this pass. The layout picture is ``routed.png``.

Detailed routing
----------------

The first detailed route, with the trunk rule at twice the minimum width, left 9,237 violations after its third iteration and fell by only 7% in that iteration. Its own table:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Rect Only            0      0      0      0      0    850      0    420      0     21      0      7
    eolKeepOut           0   3714      0    394      0    441      0     51      0      9      0      0
    Metal Spacing      301    190      0    924      0    168      0     38      0      7      0      2

The kit's width tables allow only 24 and 120 nm on M4 and M5 and 32 and 160 nm on M6 and M7, so the 48 and 64 nm trunk wires could never be legal, and the router kept ripping up everything beside them. With the trunk at minimum width and double spacing, the second route went 37,365, 8,163, 7,391 and then 200 violations in four iterations (40 minutes at 8 threads, 13.2 GB peak):

::

    Viol/Layer          M1     M2     M3     V3     M4
    CutSpcTbl            0      0      0      2      0
    EOL                  0     15      0      0      1
    Metal Spacing       10      5     37      0      4
    Short                0     13      9      0      2
    eolKeepOut           0     90      7      0      5

Those 200 violations are left in F2. The committed flow routes up to 64 iterations and stops on any violation left.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS worst (ps)
     - Setup SS total (ns)
     - Hold FF worst (ps)
     - Port registers from the mean, SS (ps)
     - Note
   * - tree, before repair
     - -246.2
     - -9.4
     - -85.8
     - 100.6
     - 
   * - tree, after repair
     - -395.9
     - -150.6
     - 8.6
     - 100.7
     - hold repair against late SRAM clocks cost setup
   * - global route, after repair
     - -254.6
     - -84.9
     - 2.7
     - 104.9
     - no overflow, 31% of tracks used
   * - final, extracted
     - -241.0
     - -94.8
     - -8.6
     - 96.4
     - 200 routing violations

The routed design has 75,601 cells and 8,362 um2 of cell area, with 116 um2 of taps and 7,161 um2 of macros, so utilization as sign-off counts it is 46.97% of the 148.932 x 223.560 um core. The worst setup path runs from an intake lane's ``head_is_old`` register into the write port of replay bank 1, whose clock came 150 ps after the register mean. The worst hold path is an LSU address input into its pin register at FF (-8.6 ps).

Diagnosis. The tree was the cause of most of the setup loss. ``repair_clock_nets`` ran after the tree was balanced and put weak buffers on 18 inner clock nets, the SRAM clock gates were hung by distance on some of those nets, and the other clock gates were clustered over up to 102 um. The register latency spread from 297 to 452 ps at SS, the SRAM clocks came up to 151 ps late, and hold repair then slowed the setup paths beside them.

Fix (commit ``b7c8de2``). The tree builder now repairs its own wires before it balances, the clock port wire gets one BUFx12 chain, the other clock gates are clustered over 30 um, each SRAM clock gate (ICGx8DC) is hung on the tree net whose measured latency puts its macro pin nearest the register mean, and port registers more than 25 ps off the mean move to a leaf of the right latency. On F2's stitched database that tree gives -113 ps after its own repair and port registers within 22.6 ps of the mean.

Run F3
------

Run F3 is commit ``0f2dedc`` from synthesis (its stages up to detailed routing are those of ``687230a``), with the latency-balanced tree and the minimum-width trunk rule, at 7 threads. No change was made by hand. Detailed routing went 37,022, 8,053, 7,157, 177, 1, 1 and 0 violations in seven iterations (51 minutes, 13.1 GB peak), so the router's own check is clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS worst (ps)
     - Setup SS total (ns)
     - Hold FF worst (ps)
     - Port registers from the mean, SS (ps)
   * - tree, before repair
     - -241.4
     - -5.4
     - 
     - 22.6
   * - tree, after repair
     - -113.1
     - -0.67
     - met
     - 
   * - global route, after repair
     - -107.6
     - -0.86
     - 2.6
     - 26.5
   * - final, extracted
     - -147.6
     - -1.8
     - 2.8
     - 31.8

Against F2 the tree takes 94 ps off the worst setup path and 93 ns off the total, and puts the port registers inside the limit. The worst path at the final stage now runs from a filter bank's copy of the retire pointer into the squash select's match register (``retire_ptr[0]_reg`` to ``u_squash_select.match_q[178]_reg``), which is RTL structure. The worst clock slew at SS is 75.8 ps, at the clock pin of a replay macro's write clock gate, with 28 clock-tree pins over 60 ps. The routed design has 74,816 cells and 8,288 um2 of cells, 46.75% of the core.

Sign-off of F3
--------------

``make -o gds signoff`` ran every step on F3's database and GDS. ``signoff``'s own lines:

::

    OPEN  slack        fail setup/func/SS: -0.14755 ns (at least 0), gen_bank[0].u_filter_bank.retire_ptr[0]_reg/QN to u_squash_select.match_q[178]_reg/D; 52 of 14682 endpoints miss, by 1.758 ns in all
    OPEN  electrical   fail slew/func/SS: 64 pins over; worst _087079_/B 0.3966 ns (at most 0.32)
    PASS  ir           drop/VDD 1.1974 % (at most 3); drop/VSS 1.421 % (at most 3)
    PASS  clocks       port_skew/func/SS/clk_core: 0.031764 ns (at most 0.05555); slew/func/TT 33.269 ps (at most 60)
    SIGNOFF FAIL load_order_checker (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: slack, electrical, record

Routing, DRC, LVS and clocks failed only on rows of the open list that F2 had needed and under which nothing failed in F3; the rows are removed. The project's scripts: the scan shift simulation passes on all 9 chains, the four-state simulation passes, the floorplan check passes (46.75% utilization, aspect 1.501, SLVT 2.6%), and the clock slew script fails with 7 clock-tree pins over 60 ps at TT (worst 67.9 ps at ``clkbuf_leaf_4_clk_core/A``). The figures are in ``signoff.csv``, written by ``scripts/signoff_table.py`` from this run.
