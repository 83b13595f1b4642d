Runs
====

Every run of the flow that decided something, newest last. Slack is setup at SS with 5% OCV and 33 ps uncertainty, against the rev B port budgets that the flow optimizes for. Placement runs (P) have ideal clocks and estimated wires. Routing runs (F) give the last stage reached, with extracted parasitics for a final database; their hold column is the worst hold slack at FF in ps, their overflow is that of global routing, and their DRC column counts detailed-routing violations. Trials at global route (G) and on a routed database (E) ran at 4 threads in build folders of their own, and their slack is that of global-route estimates (G) or of extracted routes (E). Rev B runs (R for trials, B for the ECO as committed) start from run F5's final database and ran at 8 threads; their DRC column counts the violations of the rerouting in each pass, and R2's slack is that of the routed-database stage's own report. Run C1 rebuilt both revisions from a fresh clone at 8 threads, and its figures are those of the runs before it. Runs F7, F8 and B3 ran in C1's clone with the constraints read after the parasitics, and B3 starts from F8's final database. Runs F9, F10 and B4 ran on the 48% outline at 8 threads, in a build folder whose synthesis was C1's, and B4 starts from F10's final database. Commit ``2ddae3a`` and a comment in ``flow/timing.tcl`` call F9 and F10 by the names G1 and G2, which this table had already given to earlier trials. Runs F11 and B5 are the release run, from a fresh clone of ``6573148`` with an empty build folder at 8 threads, and B5 starts from F11's final database. Runs F12 to F14 implement the 950 MHz grade against rev B's budgets at that grade (683.8 ps on the LSU ports and 526.0 ps on the snoop ports), in the working build folder at 8 threads. F12 and F13 give the slack of their last stage's report, and trial T1 that of global route. Runs P13 to F15 and B7 implement the RTL mended after freeze, in the working build folder at 8 threads, except P14 and T2, which ran in build folders of their own. P13's slack is that of the reset paths, which its constraints did not time during placement, and T2's that of global route. Runs F16 to F19 and B8 mend the replay ready path at rev B's 950 MHz budget, in the working build folder at 8 threads with the port budgets counted from each corner's own reference register, except trial T3 (6 threads, a build folder of its own), whose slack is that of the tree stage; F16's is that of global route, where it was stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core (um)
     - Cells
     - Cell area (um2)
     - Utilization
     - Record
   * - S1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 73,889
     - 9,021
     - 
     - `first-synthesis.rst`
   * - P1
     - detailed placement
     - -547
     - -805
     - not run
     - not run
     - not run
     - 150.2 x 225.7
     - 93,546
     - 9,503
     - 49.5%
     - `first-placement.rst`
   * - P2
     - detailed placement
     - -465
     - -615
     - not run
     - not run
     - not run
     - 157.5 x 236.5
     - 92,716
     - 9,412
     - 44.8%
     - `first-placement.rst`
   * - P3
     - detailed placement
     - -502
     - -730
     - not run
     - not run
     - not run
     - 157.5 x 236.5
     - 94,382
     - 9,459
     - 44.9%
     - `first-placement.rst`
   * - P4
     - detailed placement
     - -484
     - -450
     - not run
     - not run
     - not run
     - 157.5 x 236.5
     - 96,572
     - 9,680
     - 45.5%
     - `first-placement.rst`
   * - P5
     - detailed placement
     - -171
     - -39.0
     - not run
     - not run
     - not run
     - 157.5 x 236.5
     - 76,838
     - 7,920
     - 40.8%
     - `placement-192.rst`
   * - P6
     - detailed placement
     - -160
     - -10.2
     - not run
     - not run
     - not run
     - 157.5 x 236.5
     - 74,968
     - 7,747
     - 40.3%
     - `placement-192.rst`
   * - P7
     - detailed placement
     - -146
     - -9.9
     - not run
     - not run
     - not run
     - 157.5 x 236.5
     - 75,109
     - 7,754
     - 40.4%
     - `placement-192.rst`
   * - P8
     - detailed placement
     - -64
     - -0.86
     - not run
     - not run
     - not run
     - 157.5 x 236.5
     - 76,353
     - 7,780
     - 40.4%
     - `placement-192.rst`
   * - P9
     - detailed placement
     - -267
     - -19.0
     - not run
     - not run
     - not run
     - 148.9 x 223.6
     - 75,189
     - 7,809
     - 45.3%
     - `placement-192.rst`
   * - P10
     - detailed placement
     - -122
     - -0.90
     - not run
     - not run
     - not run
     - 148.9 x 223.6
     - 75,734
     - 7,772
     - 45.2%
     - `placement-192.rst`
   * - P11
     - detailed placement
     - -61
     - -0.59
     - not run
     - not run
     - not run
     - 148.9 x 223.6
     - 74,220
     - 7,666
     - 44.9%
     - `placement-192.rst`
   * - F1
     - global route (stopped)
     - -203
     - -1.2
     - -2.3 (FF)
     - 0
     - not run
     - 148.9 x 223.6
     - 
     - 
     - 
     - `first-route-trial.rst`
   * - F2
     - GDS and full sign-off
     - -241
     - -94.8
     - -8.6 (FF)
     - 0
     - 200
     - 148.9 x 223.6
     - 75,601
     - 8,362
     - 46.97%
     - `first-routed.rst`
   * - F3
     - GDS and full sign-off
     - -148
     - -1.8
     - 2.8 (FF)
     - 0
     - 0
     - 148.9 x 223.6
     - 74,816
     - 8,288
     - 46.75%
     - `first-routed.rst`
   * - P12
     - detailed placement
     - +15
     - 0
     - not run
     - not run
     - not run
     - 148.9 x 223.6
     - 75,840
     - 7,794
     - 45.3%
     - `placement-192.rst`
   * - G1
     - global route (trial, tree A)
     - -157
     - -0.37
     - 7.4 (FF)
     - 0
     - not run
     - 148.9 x 223.6
     - 
     - 
     - 
     - `closure.rst`
   * - G2
     - global route (trial, tree B)
     - -66
     - -0.48
     - -1.7 (FF)
     - 0
     - not run
     - 148.9 x 223.6
     - 
     - 
     - 
     - `closure.rst`
   * - E1
     - repair on F3's routes, detailed route again (stopped)
     - 
     - 
     - 
     - 
     - 1,410,458 at 30% of the first iteration
     - 148.9 x 223.6
     - 
     - 
     - 
     - `closure.rst`
   * - E2
     - threshold-voltage swaps on F3's routes
     - -80
     - -0.13
     - 2.8 (FF)
     - 
     - no new routes
     - 148.9 x 223.6
     - 74,816
     - 
     - 
     - `closure.rst`
   * - F4
     - GDS and full sign-off (repair session took wires off)
     - +6
     - 0
     - +2.4 (FF)
     - 0
     - 0 (331 nets open in sign-off)
     - 148.9 x 223.6
     - 74,735
     - 8,295
     - 46.77%
     - `closure.rst`
   * - F5
     - GDS and full sign-off, SIGNOFF PASS
     - +6.4
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 148.9 x 223.6
     - 74,735
     - 8,295
     - 46.77%
     - `closure.rst`
   * - F6
     - full sign-off again at ``ffcec40``, SIGNOFF PASS with the record check
     - +6.4
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 148.9 x 223.6
     - 74,735
     - 8,295
     - 46.77%
     - `closure.rst`
   * - R1
     - rev B pins moved, incremental global route; stopped
     - 
     - 
     - 
     - 0 nets rerouted
     - not run
     - 148.9 x 223.6
     - 74,735
     - 
     - 
     - `revb.rst`
   * - R2
     - rev B pins moved, 96 nets rerouted, routed-database stage
     - +6.4
     - 0
     - +2.4 (FF)
     - 
     - 112, 1, 0
     - 148.9 x 223.6
     - 74,735
     - 8,295
     - 
     - `revb.rst`
   * - B1
     - rev B ECO to GDS and sign-off
     - +6.4
     - 0
     - +3.1 (FF)
     - 
     - 112, 1, 0
     - 148.9 x 223.6
     - 74,735
     - 8,295
     - 46.77%
     - `revb.rst`
   * - B2
     - rev B ECO with the margin stage, to GDS and sign-off
     - +6.4
     - 0
     - +3.1 (FF)
     - 
     - 112, 1, 0
     - 148.9 x 223.6
     - 74,735
     - 8,295
     - 46.77%
     - `revb.rst`
   * - C1
     - both revisions from a fresh clone to GDS, sign-off and views, SIGNOFF PASS for each
     - +6.4
     - 0
     - +3.1 (FF)
     - 0
     - 0 (rev A); 112, 1, 0 (rev B)
     - 148.9 x 223.6
     - 74,735
     - 8,295
     - 46.77%
     - `rebuild.rst`
   * - F7
     - rev A to the final report at ``9532642``, two pins over the slew limit, stopped in rev B's reroute
     - +10.2
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 148.9 x 223.6
     - 74,659
     - 8,288
     - 46.75%
     - `port-reference.rst`
   * - F8
     - rev A at ``4ed8684`` to GDS and sign-off, SIGNOFF PASS
     - +10.5
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 148.9 x 223.6
     - 74,662
     - 8,288
     - 46.75%
     - `port-reference.rst`
   * - B3
     - rev B on F8 to GDS, sign-off and views, SIGNOFF PASS
     - +10.5
     - 0
     - +3.5 (FF)
     - 
     - 102, 0
     - 148.9 x 223.6
     - 74,662
     - 8,288
     - 46.75%
     - `port-reference.rst`
   * - F9
     - global route on the 48% outline at ``f99b680``
     - -72.8
     - -0.35
     - +8.2 (FF)
     - 0
     - not run
     - 147.0 x 220.9
     - 
     - 
     - 46.29% placed
     - `outline-48.rst`
   * - F10
     - rev A at ``2ddae3a`` to GDS, at ``e8b4abe`` to sign-off, SIGNOFF PASS
     - +3.6
     - 0
     - +4.2 (FF)
     - 0
     - 37,946, 0
     - 147.0 x 220.9
     - 74,316
     - 8,261
     - 47.84%
     - `outline-48.rst`
   * - B4
     - rev B on F10 at ``e8b4abe`` to GDS, sign-off and views, SIGNOFF PASS
     - +3.6
     - 0
     - +4.2 (FF)
     - 
     - 84, 0
     - 147.0 x 220.9
     - 74,316
     - 8,261
     - 47.84%
     - `outline-48.rst`
   * - F11
     - rev A at ``6573148`` from a fresh clone to GDS, release sign-off and views, SIGNOFF PASS
     - +3.6
     - 0
     - +4.2 (FF)
     - 0
     - 37,946, 0
     - 147.0 x 220.9
     - 74,316
     - 8,261
     - 47.84%
     - `release-1.0.rst`
   * - B5
     - rev B on F11 at ``6573148`` to GDS, release sign-off and views, SIGNOFF PASS
     - +3.6
     - 0
     - +4.2 (FF)
     - 
     - 84, 0
     - 147.0 x 220.9
     - 74,316
     - 8,261
     - 47.84%
     - `release-1.0.rst`
   * - F12
     - rev A at the 950 MHz grade, kit wire values, to the tree stage, which stopped on a script edited while it ran
     - +16.7
     - 0
     - not run
     - not run
     - not run
     - 147.0 x 220.9
     - 75,953
     - 7,817
     - 46.47%
     - `grade-950.rst`
   * - F13
     - rev A at the grade, tree stage with the widened SRAM gate search, 165 ps of clock slew at filter bank 0's gate
     - -43.5
     - -0.04
     - +0.1 (FF)
     - not run
     - not run
     - 147.0 x 220.9
     - 
     - 
     - 
     - `grade-950.rst`
   * - F14
     - rev A at the grade with the flow of ``cdea80c``, fitted wire values and repeated gate wires, to GDS; SIGNOFF PASS at 900 and 950 MHz at ``cbf6207``
     - +4.4
     - 0
     - +4.0 (FF)
     - 0
     - 38,081, 0
     - 147.0 x 220.9
     - 75,347
     - 8,367
     - 48.17%
     - `grade-950.rst`
   * - T1
     - F14's stitched database with the wide clock gates split, to global route, 4 threads
     - -18.7
     - -0.11
     - +5.8 (FF)
     - 0
     - not run
     - 147.0 x 220.9
     - 
     - 
     - 
     - `grade-950.rst`
   * - B6
     - rev B on F14 at ``4bdfd4f`` to GDS, two unreachable pins found by query; SIGNOFF PASS at 900 and 950 MHz at ``cbf6207``
     - +4.4
     - 0
     - +4.1 (FF)
     - 
     - 190, 0
     - 147.0 x 220.9
     - 75,347
     - 8,367
     - 48.17%
     - `grade-950.rst`
   * - P13
     - the frozen RTL placed by the flow of ``0afef82``, then its reset paths timed through clear arcs
     - -573.2
     - 
     - not run
     - not run
     - not run
     - 147.0 x 220.9
     - 
     - 
     - 
     - `race-repairs.rst`
   * - P14
     - the RTL of ``f2ab403``, reset gates on the reset pins, detailed placement in a folder of its own
     - -40.6
     - 
     - not run
     - not run
     - not run
     - 147.0 x 220.9
     - 
     - 
     - 
     - `race-repairs.rst`
   * - T2
     - the RTL of ``ab65720`` without the intake mends, to global route; stopped in detailed routing
     - -113.1
     - -2.95
     - -45.4 (FF)
     - 0
     - not run
     - 147.0 x 220.9
     - 
     - 
     - 
     - `race-repairs.rst`
   * - F15
     - rev A at the grade from the mended RTL of ``52554c3``, to GDS with the resize stage of ``44ad68e``
     - -1.7
     - -0.002
     - +2.7 (FF)
     - 0
     - 40,118, 0; resize 0
     - 147.0 x 220.9
     - 76,146
     - 8,542
     - 48.71%
     - `race-repairs.rst`
   * - B7
     - rev B on F15 to GDS, no unreachable pins, one hold cell faster; SIGNOFF PASS at 900 MHz, setup -4.1 ps at 950 MHz at ``6f091a3``
     - +0.5
     - 0
     - +3.1 (FF)
     - 
     - 109, 0
     - 147.0 x 220.9
     - 76,146
     - 8,542
     - 48.71%
     - `race-repairs.rst`
   * - F16
     - the RTL of ``4313952``, one output data clock gate a lane, from synthesis; stopped in detailed routing
     - -72.2
     - -3.23
     - +3.1 (FF)
     - 0
     - not run
     - 147.0 x 220.9
     - 
     - 
     - 
     - `replay-ready.rst`
   * - T3
     - the ready on the output data's hold mux, selected by the old enable, to the tree stage
     - -26.9
     - -3.69
     - 
     - not run
     - not run
     - 147.0 x 220.9
     - 
     - 
     - 
     - `replay-ready.rst`
   * - F17
     - the RTL of ``867360f``, the ready on the hold mux, from synthesis to GDS
     - -59.9
     - -0.83
     - -1.4 (FF)
     - 0
     - 0; resize 0
     - 147.0 x 220.9
     - 78,598
     - 8,784
     - 49.45%
     - `replay-ready.rst`
   * - F18
     - F17's placement, the branch buffer after the gate, repair of every endpoint at global route; stopped in the resize stage
     - -61.2
     - -0.12
     - +5.3 (FF)
     - 0
     - 0
     - 147.0 x 220.9
     - 78,568
     - 
     - 49.47%
     - `replay-ready.rst`
   * - F19
     - the RTL of ``6f091a3`` and F15's placement, the branch buffer on the gate's clock pin, to GDS with the resize stage of ``ff79982``
     - +4.8
     - 0
     - +4.6 (FF)
     - 0
     - 0; resize 0
     - 147.0 x 220.9
     - 76,273
     - 8,552
     - 48.74%
     - `replay-ready.rst`
   * - B8
     - rev B on F19 to GDS, no unreachable pins, two hold cells slower and one cell faster; SIGNOFF PASS at 900 and 950 MHz at ``ff79982``
     - +4.8
     - 0
     - +4.6 (FF)
     - 
     - 85, 0
     - 147.0 x 220.9
     - 76,273
     - 8,552
     - 48.74%
     - `replay-ready.rst`
