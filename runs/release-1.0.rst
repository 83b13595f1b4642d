Release 1.0 (runs F11 and B5)
=============================

Release 1.0 is commit ``6573148``. The release run shows that the committed repository alone gives signed-off results for both revisions. It is a fresh clone of that commit with an empty build folder, running ``make release`` and then ``make views revb-views`` at 8 threads, pinned to cores 0 to 7 of the 15. CI ran on cores 8 to 14 at the same time, on a fresh clone of the same commit with an empty home folder, and passed in 15 minutes (``signoff-function`` 4.3, ``ci-flow`` 12.7 and ``signoff-early`` 1.1 minutes, the steps overlapping the flow's first stages).

``make release`` built rev A (run F11) and rev B (run B5, from F11's final database) to GDS, ran every project script and bad case, and then ran ``signoff run --release`` on each configuration. It ended with status 0 after 2 hours 36 minutes (9,369 s). ``make views revb-views`` then wrote both revisions' views in 11 minutes, and the whole run took 2 hours 47 minutes (10,043 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - Rev A (s)
     - Rev B (s)
   * - synthesis
     - 92
     - 
   * - floorplan, macros, grid, pins, scan swap
     - 15
     - 5 (pins)
   * - global and detailed placement
     - 457
     - 
   * - scan stitch
     - 32
     - 
   * - clock tree
     - 322
     - 
   * - global route
     - 391
     - 
   * - detailed route (rev B: reroute, then the routed-database pass)
     - 2,561
     - 871, 119
   * - routed-database stage
     - 483
     - 374
   * - final report and layout picture
     - 154
     - 144
   * - GDS
     - 81
     - 69
   * - project scripts and bad cases
     - 9.8 minutes
     - 8.2 minutes
   * - ``signoff run --release``
     - 16.7 minutes
     - 17.6 minutes

Verdicts
--------

::

    SIGNOFF PASS load_order_checker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS load_order_checker_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed
    PASS  record       23 of 23 items passed
    signoff_table: build/signoff-runs/release/report.json: load_order_checker, SIGNOFF PASS, 34 checks
    signoff_table: build/signoff-runs/revb-release/report.json: load_order_checker_revb, SIGNOFF PASS, 34 checks

Every project script passed on both revisions: the scan shift simulation (9 of 9 chains, 6,642 flops), the four-state simulation, the routed floorplan check, clock slew at every corner and mode, the rev B pin and macro check, and the scripts' bad cases, each of which failed as it must (for example the routed case with the first outline, at 46.66%).

Figures against the closure run
-------------------------------

The closure run (F10 and B4, commit ``e8b4abe``) recorded ``runs/signoff.csv``, and ``signoff``'s record check compared the release run with it, within 2% and a slack within 2% of the period. Beyond that check, every item line of both release reports was compared with those of the release bars on F10 and B4's databases (``runs/outline-48.rst``, section Release bars). They are the same, word for word and figure for figure, except for the two differences below. ``build/signoff-runs/release-checks.csv`` equals ``runs/project-checks.csv`` in every figure and verdict, and differs only in its commit column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure (F10, B4)
     - Release (F11, B5)
   * - setup slack, SS
     - +3.645 ps, +3.643 ps
     - +3.645 ps, +3.643 ps
   * - hold slack, FF
     - +4.248 ps, +4.199 ps
     - +4.248 ps, +4.199 ps
   * - placed cells, cell area
     - 74,316, 8,261.2 um2
     - 74,316, 8,261.2 um2
   * - die area, utilization
     - 34,084 um2, 47.84%
     - 34,084 um2, 47.84%
   * - wire, rev A and rev B
     - 706,551 um, 713,579 um
     - 706,551 um, 713,579 um
   * - detailed-route violations by pass, rev A
     - 37,946 to 0 in 6 passes
     - 37,946 to 0 in 6 passes
   * - reroute violations by pass, rev B
     - 84, 5, 2, 0
     - 84, 5, 2, 0
   * - power on the workload, TT
     - 28.35 mW
     - 28.35 mW
   * - static IR drop, VDD and VSS
     - 1.19%, 1.41%
     - 1.19%, 1.41%
   * - port registers from the mean, SS
     - 33.1 ps
     - 33.1 ps
   * - clock slew, script, SS, TT, FF
     - 56.8, 50.0, 48.8 ps
     - 56.8, 50.0, 48.8 ps
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The reports of the tree, global-route, detailed-route, routed-database and final stages of rev A, and of the reroute, routed-database and final stages of rev B, are the same files as F10's and B4's, and so are both final DEF files and layout pictures. The placement log ends with the same legalized wire length (548,197.5 um before and 543,012.3 um after mirroring). The GDS files differ in their bytes, which is expected of a new stream, and were not compared shape by shape.

What differed
-------------

- ``signoff``'s lock check was not applicable in the release run. It compares the limits with the locked copy that is kept outside the repository, and the fresh clone had none beside it, so the release run's verdicts count one check fewer than the release bars on F10 and B4 (29 and 30). ``signoff run --only lock`` on each configuration in the working checkout, whose ``signoff/`` equals the release commit's, passed (rev A 2 of 2 items, rev B 1 of 1).
- The RTL simulation time that ``signoff`` reports, which it does not record, was 5.1 s against 5.0 s (rev A) and 6.9 s against 5.8 s (rev B).
- Stage times differ by up to 25% from F10 and B4 (placement 457 s against 549 s, detailed route 2,561 s against 2,593 s, rev B's reroute 871 s against 1,065 s), because other work shared the machine in both runs. The results do not depend on them.

The release run confirms that F10 and B4, which ran in a build folder whose synthesis came from an earlier clone, repeat exactly from the committed repository at 8 threads.

Views
-----

Each revision's views folder (``build/flow/views``, ``build/revb/views``) holds the GDS, the abstract LEF, Liberty at SS, TT and FF, each written in a session of its own, the netlist, a SPEF file for each corner, and the SDC of the ``func`` and ``shift`` modes. The LEF, Liberty and netlist files are byte for byte those that ``make views revb-views`` wrote from F10's and B4's databases, and the SPEF files differ only in their date line. The SDC of each mode and the copy of the GDS are new at the release commit. Rev B's functional SDC carries its own budgets (722 ps on the LSU ports, 556 ps on the snoop ports).

Bench checks after the release
------------------------------

Release 1.0's mutant draw left five survivors, 3 of 30 and 2 of 20. Commits ``c08e7d3`` and ``2ccb193`` add two bench checks. The errors run now hands an intake error to each lane at the edge right after a legal element and checks that the performed slot is replayed with its own address, which catches mutant 110 (``rtl/intake_lane.sv``, ``new_due_q`` never set), whose lane lets the dropped element's address into the replay bank:

::

    bench: check failed at cycle 1910: replay of slot 12 carries address 180b998f62dc1, its last intake had 48faa7ba8de05

The replay SRAM model now reports a write clock edge without a write, outside reset and scan shift, because the specification gates each replay bank's write clock by its write. That catches mutant 13 (the test enable of replay bank 0's write clock gate inverted) in every run. The specification's section Clocks, resets and modes now also says that the SRAM clock gates are not forced on in reset.

The release clone was then brought to ``2ccb193`` and ran ``make release`` again, at 8 threads on cores 7 to 14. Every flow stage was up to date, because no input of any stage changed, so the run reused F11's and B5's databases and ran every project script and both ``signoff run --release`` again. Both passed, after 58 minutes (3,475 s):

::

    SIGNOFF PASS load_order_checker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS load_order_checker_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
      mutants/all: pass: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
      mutants/control: pass: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Every other item line of both reports is the same as in the release run, the gate-level runs of the new bench on both netlists among them, and the project scripts' figures and verdicts are those of ``runs/project-checks.csv``. CI passed on a fresh clone of ``d1a12c1``, which holds both checks. Three mutants survive, and no test answers them, because none changes an output that the specifications define:

- 93 (``rtl/replay_engine.sv``, ``|lane_offered`` stuck at 1) changes only the word bits of ``lsu_replay_slot`` in cycles in which no ``lsu_replay_valid`` bit is high. The interface specification gives no value for the slot then. A probe bench that compared every output in every cycle against the unmutated design over all 11 runs found no other difference, and was not committed.
- 8 (the reset value of the snoop port's compare-valid bit) adds one empty snoop compare after each core reset, which meets only idle entries. The same comparison found no output that differed.
- 2 (replay bank 3's write enable held high at the macro pin) matters only where the write clock runs without a write, which happens in scan shift alone. The specification gives no rule for the macros' contents in shift.

Not checked
-----------

- The snoop and ``lsu_replay_ready`` slacks of rev B in sessions of one corner each (+111.8 ps and +12.0 ps at SS, +26.5 ps hold at FF) were measured on B4's database and not again on B5's, whose DEF is the same.
- The second ``make release`` ran in the release clone, not in a fresh one, and wrote no views, which the bench checks do not change.
