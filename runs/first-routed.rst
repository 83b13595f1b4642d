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

Run F3 is commit ``687230a`` from synthesis, with that tree and the minimum-width trunk rule. Its global route, from the stage report:

::

    groute       setup slow worst   -107.6 ps  total      -863.5 ps
    groute       hold  fast worst      2.6 ps  total         0.0 ps
    groute       latency clk_core slow min  314.3 mean  352.0 max  387.6 ps, 6531 registers, 233 on ports within 26.5 ps of the mean
    groute       clock slew worst 89.9 ps at clkbuf_leaf_4_clk_core/A, 60 of 8352 clock pins over 60 ps

That is at SS; sign-off judges clock slew at TT. F3's detailed route was still running when this record was written, and F3 has no sign-off figures.

Not checked in this record: the sign-off figures, which are in ``signoff.csv`` and the run's own record in the runs table.
