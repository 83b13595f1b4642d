950 MHz grade
=============

Runs F12 to F14 implement rev A at the 950 MHz grade (1,052 ps) with the rev B budgets at that grade (LSU 683.8 ps, snoop 526.0 ps, retire 420.8 ps), from the frozen RTL and synthesis, on release 1.0's outline, macros and pins. Every run used 8 threads on cores 0 to 7, and trial T1 4 threads in a build folder of its own. Slack is setup at SS and hold at FF in ps, as the flow's stage reports give them.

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
