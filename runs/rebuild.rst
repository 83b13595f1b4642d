Clean rebuild of both revisions (run C1)
========================================

Rev A's signed-off database was made by stages of two commits (synthesis to detailed routing at ``f67ba70`` in run F4, the routed-database stage, fill and GDS at ``c6dc832`` in run F5), and rev B's by later commits in the same build folder, each stage reused where its stamp found the same inputs. Run C1 checks that the committed repository alone gives the signed-off result. It is a fresh clone of commit ``2e1f0c3`` with an empty build folder, running ``make signoff`` and then ``make views revb-views`` at 8 threads, pinned to 8 of the 15 cores. CI ran on the other cores at the same time, on a fresh clone of ``1099adb`` with an empty home folder, and passed in 19.4 minutes.

``make signoff`` took 2 hours 56 minutes from synthesis to the last script:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rev A (s)
     - Rev B (s)
   * - synthesis
     - 107
     - 
   * - global and detailed placement
     - 499
     - 
   * - scan stitch
     - 34
     - 
   * - clock tree and repair
     - 339
     - 
   * - global route and repair
     - 243
     - 
   * - detailed route (rev B: the 96 snoop nets)
     - 2,477
     - 988
   * - rev B margin stage
     - 
     - 676
   * - routed-database stage
     - 570
     - 411
   * - final report and fill
     - 160
     - 176
   * - GDS
     - 84
     - 109
   * - ``signoff run``
     - 1,224
     - 1,146

Every stage printed the figures of the runs that made the signed-off databases again: run F4's up to detailed routing, run F6's for the routed-database stage and the final report (F5's own last report came before the fix of commit ``5fb9e1a``), and run B2's for every rev B stage, for example:

::

    groute       setup slow worst    -41.4 ps  total      -116.4 ps
    final        setup slow worst      6.4 ps  total         0.0 ps
    final        hold  fast worst      2.4 ps  total         0.0 ps
    hold cells swapped: 9
    SIGNOFF PASS load_order_checker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS load_order_checker_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Detailed routing of rev A went 36,809, 8,372, 7,445, 192, 5 and 0 violations, as in run F4, and the rerouting of rev B 112, 1 and 0, as in run B2. Both ``signoff`` runs passed their ``record`` check against ``runs/signoff.csv`` (22 of 22 items for rev A, 23 of 23 for rev B), and every project script passed. The outputs were then compared with those of run B2:

.. list-table::
   :header-rows: 1

   * - Output
     - Against run B2
   * - synthesized netlist, scan chain list
     - identical
   * - final DEF and netlist, rev A and rev B
     - identical
   * - GDS, rev A and rev B
     - the same size, and only the date fields of the library and structure headers differ
   * - ``signoff`` figures (109 for rev A, 115 for rev B)
     - identical, except the RTL simulation's run time
   * - ``runs/project-checks.csv``
     - identical figures and verdicts (C1's file is the committed one, with the commit column ``2e1f0c3``)

So ``make`` rebuilds both signed-off revisions from the committed files, and the flow repeats exactly at 8 threads on this machine.

``make views revb-views`` then wrote both revisions' views in 9 minutes, three sessions a revision. Against the views of runs F5 and B2, the Liberty at SS, TT and FF, the abstract LEF, the netlist and the SDC are identical for both revisions, and the SPEF files differ only in their ``*DATE`` line.

The run does not show what another thread count or another machine gives.
