Replay ready at rev B's 950 MHz budget
======================================

The sign-off of ``6f091a3`` (runs F15 and B7) gave SIGNOFF OPEN for rev B at 950 MHz: setup missed by 4.1 ps at SS on one endpoint, ``lsu_replay_ready`` to the enable of the replay output's clock gate, at rev B's 683.8 ps budget. Runs F16 to F19 and B8 mend that path, and the flow now reads port budgets from the reference register that ``signoff`` takes at each corner. Every run used 8 threads on cores 0 to 7 in the working build folder, except trial T3 (6 threads, a build folder of its own). Slack is setup at SS and hold at FF in ps, from the flow's stage reports unless a line names ``signoff``.

Cause
-----

``lsu_replay_ready`` is not registered, because a registered ready would let the LSU take a beat twice. It drove the enable of the clock gate of the 214 output data registers, which the tree builder clocked through three buffer levels, so the gate's clock pin arrived well ahead of the registers:

.. code-block:: text

   B7, signoff setup.rpt at SS (rev B, 950 MHz)
                                        1.0290 v input external delay      (reference u_element_window.bankset[742]_reg/CLK, 345.2 ps)
     0.0273    1.0580 v input32166/Y (BUFx3_ASAP7_75t_SL)
     0.0354    1.0933 ^ _103738_/Y (NOR2x1p5_ASAP7_75t_SL)
     0.0436    1.1369 v _106536_/Y (AOI31xp67_ASAP7_75t_SL)
               1.1408 v u_replay_engine.u_out_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_SL)
     ...       1.2161 ^ u_replay_engine.u_out_clock_gate.u_cell/CLK    (164.1 ps after the edge)
    -0.0464    1.1367   library setup time
              -0.0041   slack (VIOLATED)

The gate's clock pin sat 181 ps ahead of the reference register. A probe of every input port into every clock gate enable on B7 found this path alone at risk: the other enables that a port reaches are the window groups' from ``rst_core_n``, which has 254 ps or more.

The flow had read +0.5 ps on the same path. OpenSTA takes one reference pin for each port delay, and ``at_mean_arrival``, given a session with the slow and fast corners, picks the register nearest the mean at both, while ``signoff`` times each corner in a session of its own against the register nearest that corner's mean.

Port reference at each corner
-----------------------------

``constraints/common.sdc`` now counts the maximum delays from the register nearest the slow corner's mean and the minimum delays from the one nearest the fast corner's mean when a session holds both corners, and calls ``at_mean_arrival`` as before in a session of one corner. On B7's database the flow's session took ``signoff``'s reference register at SS:

=========================================  ==============  ==============  ==============
B7, ``lsu_replay_ready`` to the gate       flow, before    flow, after     ``signoff``
=========================================  ==============  ==============  ==============
reference register at SS                   another         bankset[742]    bankset[742]
required time                                              1,136.72 ps     1,136.72 ps
setup slack at SS                          +0.5 ps         -1.4 ps         -4.1 ps
hold slack at FF (whole design)                            +2.9 ps         +2.9 ps
=========================================  ==============  ==============  ==============

The 2.7 ps left between the flow and ``signoff`` on that path come from the two extractions, since the required times agree.

F16: one clock gate a lane
--------------------------

Commit ``4313952`` split the gate into one for each lane (52 registers, 58 with the slot word), so that each would sit nearer its registers. The tree builder hung lane 0's gate as far ahead of the reference as the single gate had been (206 ps against 388 ps at the tree stage), and the lane branches came out 1 to 39 ps ahead of the mean. Global route read -51.0 ps on lane 0's enable and -72.2 ps worst, -3.23 ns in all, against -48.0 ps and -0.34 ns in F15, so the run was stopped in detailed routing.

T3 and F17: the ready at a hold mux
-----------------------------------

The output data's gate now opens whenever the output stage holds a beat or a beat waits, and the ready selects the registers' hold mux, so the port path ends at register data pins near the mean. Trial T3 selected the mux on the old enable expression and read -26.9 ps and -3.69 ns after the tree stage: the 214 endpoints missed by up to 35 ps, because synthesis had put two gates between the ready and its fanout tree. Commit ``867360f`` selects on ``output_free`` instead, the signal that already steers the valid flops; the value that the mux gives while the gate is shut is never loaded, so the registers load exactly when the old enable was high. The testbench passed unchanged, with coverage and the same three surviving mutants.

Run F17 laid that RTL out from synthesis:

==================  ==================  ==================================================
Stage               F17                 Worst endpoint
==================  ==================  ==================================================
tree stage          -12.9 / -0.50 ns
global route        -46.8 / -5.61 ns    window group 42's enable, then the output data pins
routed, no swaps    -48.3 / -1.46 ns
flavor stage        -27.2 / -0.76 ns    ``error_retire_reg``, then ``lsu_replay_addr[197]_reg``
resize stage        -17.7 / -0.42 ns    ``lsu_replay_addr[197]_reg``, no larger size gains
final               -59.9 / -0.83 ns    window group 42's enable
==================  ==================  ==================================================

The ready path on the routed database took 243 ps from the port to the data pin, against a reference register 77 ps later than the capturing register's early arrival, because the tree clocked the output data branch 5 to 27 ps ahead of the mean. 35 pins were over the 320 ps slew limit after routing, and the resize stage, which gave only buffers a larger size, left 22. F17 also placed 78,598 cells at 49.45% utilization, above the band's 49%: synthesis of the new RTL gave 62 um2 more than F15's and placement ended 25.9 ps short on the oldest-slot search where F15's had met, so the later stages inserted more buffers.

F18: the branch delayed
-----------------------

F18 started from F17's placement, with three changes to the flow:

* The tree stage put a buffer between a clock gate and its tree while the gate's registers included port registers and the earliest was more than half the port tolerance (12.5 ps) ahead of the mean, as long as the latest stayed within the tolerance after it. Two buffers moved the output data branch from -27.1 to -11.1 ps to +1.0 to +17.1 ps from the mean, because the first one also took the tree's load off the gate and gained only 6.6 ps.
* Global route repaired setup on every failing endpoint, where the tree stage repairs only the worst.
* The resize stage gave a logic or register driver of a net over the slew limit the next larger size of its family, as it does for buffers.

The ready paths left the list of failing endpoints, and no pin was over the slew limit after routing, but the netlist of the new RTL missed elsewhere:

==================  ==================  ==================================================
Stage               F18                 Worst endpoint
==================  ==================  ==================================================
tree stage          -8.1 / -0.04 ns
global route        -66.6 / -0.88 ns    ``u_squash_select.match_q[114]_reg``
routed, no swaps    -77.8 / -0.48 ns    ``error_retire_reg``
flavor stage        -77.7 / -0.13 ns    ``error_retire_reg``
resize stage        -61.2 / -0.12 ns    ``error_retire_reg``, no larger size gains
==================  ==================  ==================================================

``error_retire_reg`` takes the OR of 192 entries' retire errors, and its path crossed the window through 12 repair buffers and weak cells (``NOR5xp2`` at 121.7 ps). F15's netlist met it. Global route also counted 78,568 cells at 49.47% utilization, against 76,146 and 48.72% in F15, of which 1,295 cells and 155 um2 were repair buffers and 921 cells and 67 um2 the synthesized netlist. The run was stopped in the resize stage.

F19: the RTL of F15, the gate's clock pin delayed
-------------------------------------------------

Commit ``8c7688d`` returns to the RTL of ``6f091a3``, so synthesis gives F15's netlist (61,851 cells, 6,539.1 um2) and the placement is F15's. The replay output's clock gate keeps ``lsu_replay_ready`` on its enable. The tree stage's branch step now puts its buffer on the gate's clock pin, where the gate and its registers move later together and the gate's enable gains the same time, and global route repairs the worst endpoint again. The resize stage keeps the sizing of any slew driver.

The tree stage gave the gate's clock pin one ``BUFx12_ASAP7_75t_L``, which moved the output data branch from -14.9 to -3.4 ps to +6.2 to +17.7 ps from the mean, and the port registers came within 15.2 ps of the mean, against 35.3 ps in F15. The enable path of the gate gained the same:

.. code-block:: text

   9_cts.rpt
   branch u_replay_engine.out_clock: 214 registers, -14.9 to -3.4 ps from the mean, gate clock pin delayed by a buffer
   port branch u_replay_engine.out_clock: 214 registers, +6.2 to +17.7 ps from the mean

F19's routed database first read -67.3 ps and 37 pins over the slew limit, all on one net: a ``BUFx6f`` stood 30 to 55 um from its 52 loads, and its far pins read 381 ps. A ``BUFx24`` there still read 366 ps, and moved next to the loads as a ``BUFx24`` it put the long wire on the ``NOR3xp33`` that drives it (493 ps at its input, -41.9 ps of setup in the final report). The resize stage now keeps such a buffer at its size and moves it halfway from its driver to its loads (commit ``2eabd89``), and the stage and the final report were run again:

==================  ==================  ==================================================
Stage               F19                 Worst endpoint
==================  ==================  ==================================================
tree stage          -41.6 / -0.05 ns
global route        -34.0 / -0.17 ns    window group 46's enable; the replay output gate's -21.3 ps
routed, no swaps    -67.3 / -0.74 ns    window group 44's enable, through the slow net
flavor stage        -60.2 / -0.19 ns    the same
resize stage        -1.9 / -0.004 ns    ``flush_mask[79]_reg`` (estimate before the move and the new routes)
final               +0.5 / 0            hold +4.6 ps at FF, no pin over the slew limit
==================  ==================  ==================================================

``signoff`` read that database 4.7 ps short at rev A's 950 MHz grade, on ``rob_flush_slot[5]`` into ``flush_mask[79]_reg`` (7 of 15,165 endpoints, 12.3 ps in all), where the flow's extraction read +0.5 ps and the path's last cell was still LVT. The resize stage's setup rounds now work on every path under a margin of 8 ps, try the SLVT flavor of a cell at its size as well as its next size, and run up to 30 rounds (commit ``ff79982``). Run again, they reached +3.2 ps on their estimate in 30 rounds, mostly flavor swaps on the flush mask's decode, and one hold buffer on ``u_squash_select.match_q[25]_reg`` became SLVT. F19's final report then read +4.8 ps of setup at SS and +4.6 ps of hold at FF, with no pin over the slew limit.

A timing session like the final report's, with each corner's reference register, read +27.6 ps on ``lsu_replay_ready`` to the gate's enable at rev B's 950 MHz budget on that first final database, where B7's database read -1.4 ps in the same session. F19 places 76,273 cells at 48.74% utilization, against 76,146 and 48.71% in F15.

B8 and the sign-off
-------------------

B8 is rev B's ECO on F19's final database: the 96 snoop nets were routed again (85 violations after the first pass, none after the last), no pin was unreachable, the margin stage gave two hold buffers a slower flavor and the routed-database stage one cell a faster one, 3 cells in all. The flow read +4.8 ps of setup at SS and +4.6 ps of hold at FF at the grade's rev B budgets. A first attempt of B8's reroute was stopped by the kernel's out-of-memory killer while two sign-off runs shared the machine, and was run again with one.

The steps of ``make signoff`` ran on F19 and B8 at commit ``ff79982`` in the working build folder, up to two ``signoff`` runs at a time, with ``--record``. Rev B at 950 MHz first failed its slack check only on the pending row, which no longer had a failure under it; the row was removed and the run repeated.

.. code-block:: text

   SIGNOFF PASS load_order_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS load_order_checker_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS load_order_checker_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS load_order_checker_revb_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

====================================  ============  ============  ============  ============  ============
Figure                                F15 and B7    Rev A, 900    Rev A, 950    Rev B, 900    Rev B, 950
====================================  ============  ============  ============  ============  ============
setup at SS                           see below     +42.6 ps      +4.8 ps       +36.0 ps      +4.8 ps
hold at FF                            +2.4, +2.9    +4.6 ps       +4.6 ps       +4.6 ps       +4.6 ps
``lsu_replay_ready`` to the gate                                                +36.0 ps      +15.2 ps
port registers from the mean, SS      42.2 ps       25.4 ps       25.4 ps       25.6 ps       25.6 ps
power, workload at TT                 28.68 mW      28.71 mW      30.06 mW      28.71 mW      30.06 mW
static drop, VSS                      1.40%         1.40%         1.46%         1.40%         1.46%
placed cells                          76,146        76,273        76,273        76,273        76,273
SLVT share                            4.8%          5.5%          5.5%          5.5%          5.5%
utilization                           48.71%        48.74%        48.74%        48.74%        48.74%
====================================  ============  ============  ============  ============  ============

F15 and B7 gave +38.8 ps, +1.0 ps, +16.7 ps and -4.1 ps of setup in the same order. Rev B's worst path at 900 MHz is now ``lsu_replay_ready`` to the gate's enable, and at 950 MHz replay bank 0's read enable, as in rev A; the ready path's +15.2 ps at 950 MHz comes from a timing session with ``signoff``'s parasitics and constraints of B8. The worst hold path is a scan link of the window in every configuration. Every project script and bad case passed (``runs/project-checks.csv``).
