950 MHz grade
=============

Runs F12 to F14 implement rev A at the 950 MHz grade (1,052 ps) with the rev B budgets at that grade (LSU 683.8 ps, snoop 526.0 ps, retire 420.8 ps), from the frozen RTL and synthesis, on release 1.0's outline, macros and pins. Every run used 8 threads on cores 0 to 7, and trial T1 4 threads in a build folder of its own. Slack is setup at SS and hold at FF in ps, as the flow's stage reports give them.

The grade's configurations, shown to fail
-----------------------------------------

Before the grade's layout existed, each grade configuration ran its ``sdc`` and ``slack`` checks twice. With its modes' ``speed_grade`` set to 900, so that it read the 900 MHz constraints on release 1.0's layouts (F10 and B4, which equal F11 and B5), the sdc check failed on the period of both configurations, and slack passed, since those constraints are met:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed
           fail period/func: clk_core: 1.111 ns (at most 1.052, [[timing.clock]] period_ns)

The port budget items passed there, because every 900 MHz budget is longer than its share at 950 MHz. With the grade's own constraints on the same layouts, the sdc check passed and the slack check failed for both:

.. code-block:: text

   FAIL  slack        47 of 48 items passed
           fail setup/func/SS: -0.055355 ns (at least 0), alloc_seq[29]_reg/QN to u_element_window.gen_group[25].u_clock_gate.u_cell/ENA; 340 of 14682 endpoints miss, by 4.906 ns in all

Release 1.0 thus misses the grade by 55.4 ps on 340 endpoints, rev B by 55.4 ps on the same 340.

To show that the rev B grade's budgets bind ahead of the locked ones and rev A's, the rev B configuration at the grade also ran its sdc check with rev A's constraints at 950 MHz on the B6 database. It failed on the LSU and snoop ports (lines shortened):

.. code-block:: text

   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: lsu_ld_addr[0], lsu_ld_addr[100], lsu_ld_addr[101] and 242 more: [0, 0.5786] ns against the mean clock arrival at SS (min at most 0, max at least 0.6838); snoop_l1_line[0], ... [0, 0.4734] ns ...
           fail output_delay/func: lsu_ld_ready[0], lsu_ld_ready[1], lsu_ld_ready[2] and 246 more: [0, 0.5786] ns ...

F12: placement at the grade
---------------------------

Synthesis at a 1,052 ps target gave the same netlist as at 1,111 ps (61,314 cells), so every stage up to scan insertion was reused. Placement met the grade on estimated wires and ideal clocks with +16.7 ps and 0.4% SLVT, against +25.5 ps at 900 MHz in F10. The worst endpoints were the oldest-slot search (``pointer_above`` into ``oldest_found``) and the retire epoch into filter bank 0's write data, 72 um from the register to the macro pins. The tree stage stopped, because ``flow/cts.tcl`` was edited while it ran and OpenROAD reads a script as it goes (``Ambiguous command name "up"``). No flow file is now edited while a stage that reads it is running.

F13: the tree, and filter bank 0's clock
----------------------------------------

Release 1.0 clocked filter bank 0's macro at 417.8 ps at SS against a register mean of 311.9 ps (F11's final report). Its clock gate took the best tree net within 60 um, and every net there was a late leaf, so the three passes of the choice never left it (``+110.3 ps from the register mean`` in each). F13 widened the search to 120, 240 and 480 um until a net lands within 15 ps of the mean, and predicted the gate's delay from a line through the delays measured at each choice, because the wire from the gate's buffer grows with the distance. The pin then came within 12.5 ps of the mean, on a net 164 um away, but that wire on one ``BUFx8_ASAP7_75t_L`` gave 165 ps of slew at the gate (``clock slew worst 165.2 ps at gen_bank[0]...u_clock_gate.u_cell/CLK``). The wire now gets a repeater every 50 um, the tree's own buffer distance.

F14: fitted wire values and repeaters
-------------------------------------

F14 ran from placement with the layer values fitted from extraction (see the record on global route against the routed database) and the repeaters. Filter bank 0's pin stayed within 14.4 ps of the mean through the tree stage, and the clock slew came back to the figures of release 1.0.

=================  ==================  ==================  ==========================================================
Stage              F10 (900 MHz)       F14 (950 MHz)       Worst endpoint of F14
=================  ==================  ==================  ==========================================================
placement          +25.5               +13.7               ``oldest_found[0]_reg/D`` from ``retire_valid_q_reg``
tree stage         -28.5, 1 endpoint   -40.0, 1 endpoint
global route       -19.1 / -27.8       -29.9 / -31.9       enable of ``u_replay_engine.u_out_clock_gate``
routed, no swaps   -89.3 / -646.5      -8.1 / -14.6
final              +3.6, hold +4.2     +4.4, hold +4.0     enable of ``u_element_window.gen_group[23].u_clock_gate``
=================  ==================  ==================  ==========================================================

Worst and total negative slack are in ps. Global route now reads 22 ps worse than the routed database, where F10 read 70 ps better, so the repair before detailed routing saw the routed delays and left 49 threshold-voltage swaps for the routed database, against 173 in F10. Filter bank 0's macro pin arrives at 296.1 ps at SS in F14's final report, 17.7 ps before the register mean of 313.8 ps, and the other seven macro pins within 16.1 ps of the mean. F14's figures at the end of the flow:

============================  =============  ==============
Figure                        F11, 900 MHz   F14, 950 MHz
============================  =============  ==============
setup, SS                     +3.6 ps        +4.4 ps
hold, FF                      +4.2 ps        +4.0 ps
clock slew, worst             56.8 ps        55.6 ps
port registers from the mean  33.1 ps        37.8 ps
placed cells                  74,316         75,347
cell area                     8,289 um2      8,367 um2
utilization                   47.84%         48.17%
SLVT share                    2.48%          4.26%
============================  =============  ==============

The worst path of global route runs from ``lsu_replay_ready`` through four SLVT gates to the enable of the replay output's clock gate. That gate clocks 214 registers through three buffer levels, so its clock pin arrives 193 ps ahead of the register mean, from which the port budget counts. At the grade's 683.8 ps rev B budget the path leaves 92 ps for logic that takes 117 ps. After routing it met, and the final report's worst path lies elsewhere, so the fitted values read pessimistic on it.

T1: split clock gates
---------------------

Trial T1 started from F14's scan-stitched database and copied every clock gate with more than 64 registers, so that each copy clocks about 54 registers in one band of height (the replay output and skid gates, 214 registers each). The copies' clock pins came later, and at global route the replay output gate's enable improved from -29.9 ps to -6.2 ps. Global route read -18.7 ps worst and -107.6 ps total, because the element window's clock gate enables became the worst paths (-18.7 ps on ``gen_group[8]``), and the changed tree left a leaf buffer of the free branch at 111.8 ps of slew. F14 met after routing without the split, so the split was not taken into the flow.

B6: rev B on F14
----------------

Rev B ran its ECO scripts unchanged on F14's final database, with the pins that the router's first pass cannot reach now found by query (``eco/revb_route.tcl``). On this database the query found two pins, neither of them the one that release 1.0's settings named:

.. code-block:: text

   revb_route: 2 wire cuts on pins in 76891 routed nets, 2 pins unreachable
   revb_route: u_register_file.counter\[50\]_reg/SE unreachable, its M2 wire is cut on the pin at (64.980 25.965), and the worker (60.990 25.080) (64.980 29.070) of grid offset -5 holds none of its access points, at (64.989 25.965) (65.961 25.965)
   revb_route: gen_bank\[2\].u_filter_bank.new_way\[61\]_reg/SE unreachable, its M2 wire is cut on the pin at (107.160 94.455), and the worker (107.160 91.200) (111.150 95.190) of grid offset -1 holds none of its access points, at (106.173 94.383) (107.145 94.455)

The reroute of the 96 snoop nets and those two scan-enable nets went from 190 violations to 0 in three passes (1,014 s), and no hold cell needed a faster flavor. The routed-database stage found nothing to swap: setup +4.4 ps at SS and hold +4.1 ps at FF at the grade's rev B budgets, as in F14. A first attempt of the reroute was stopped by the kernel's out-of-memory killer at 12.8 GB, while two sign-off runs shared the machine, and was run again alone.

Closure run
-----------

``make signoff SIGNOFF_RECORD=--record`` ran at commit ``cbf6207`` on F14 and B6, in the working build folder, with every flow stage up to date. It gave SIGNOFF PASS on all four configurations, recorded ``runs/signoff.csv``, and every project script and bad case passed (``runs/project-checks.csv``).

.. code-block:: text

   SIGNOFF PASS load_order_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS load_order_checker_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS load_order_checker_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS load_order_checker_revb_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The workload of each 950 MHz configuration ran at the grade's clock (``the workload test=workload +period_ns=1.052 runs clk_core at 1.052 ns, and the mode func signs it off at 1.052 ns``).

====================================  ============  ============  ============  ============  ============
Figure                                Release 1.0   Rev A, 900    Rev A, 950    Rev B, 900    Rev B, 950
====================================  ============  ============  ============  ============  ============
setup at SS                           +3.6 ps       +63.4 ps      +4.4 ps       +24.4 ps      +3.6 ps
hold at FF                            +4.2 ps       +2.3 ps       +2.3 ps       +2.1 ps       +2.1 ps
power, workload at TT                 28.35 mW      28.45 mW      29.79 mW      28.45 mW      29.79 mW
static drop, VSS                      1.41%         1.41%         1.46%         1.41%         1.46%
port registers from the mean, SS      33.1 ps       37.8 ps       37.8 ps       37.8 ps       37.8 ps
worst data slew, SS                   315 ps        295.7 ps      295.7 ps      295.7 ps      295.7 ps
clock slew, SS (project script)       56.8 ps       55.6 ps       55.6 ps       55.6 ps       55.6 ps
placed cells                          74,316        75,347        75,347        75,347        75,347
SLVT share                            2.48%         4.26%         4.26%         4.26%         4.26%
utilization                           47.84%        48.17%        48.17%        48.17%        48.17%
====================================  ============  ============  ============  ============  ============

Release 1.0's column is F11 and B5, which read the same in both revisions. Rev B's worst setup path at both grades is the enable of the replay output's clock gate from ``lsu_replay_ready``, and rev A's at 950 MHz the enable of window group 23's clock gate. The worst hold path is ``lsu_ld_addr[137]`` into its pin register in both revisions.

CI from a fresh clone of ``7a1c2fd`` with an empty home folder passed in 20.4 minutes on 7 cores (3.9 for lock, design, bench, coverage and mutants, 13.9 for the flow through placement with its checks, 2.6 for the four early sign-offs side by side), while a release build ran on the other 8 cores.
