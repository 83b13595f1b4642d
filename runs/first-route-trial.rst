First clock tree and global route (run F1)
==========================================

Run F1 took the depth-192 RTL of commit ``573f64f`` through the new stages after placement: scan stitching, the clock tree with repair at SS and FF and hold repair in shift mode, and global route with repair on the routed wires. It was stopped before detailed routing, because an early run of ``signoff``'s logic checks on its clock-tree database found three faults of the synthesis script.

Early logic checks
------------------

``signoff run`` with ``--only size,gatesim,equiv,rtl,structure,crossings`` was pointed at F1's clock-tree database through a run-time copy of the configuration. Its own lines:

::

    FAIL  structure    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_061223_, place14310)
                       fail drivers: 1 nets with drivers that can fight not listed ...: lsu_replay_slot[12]
    ERROR gatesim      error synth/build: the synth netlist lacks the RTL's ports lsu_ld_valid, lsu_ld_ready, ...
    FAIL  rtl          fail registers: 181 of 6729 registers' next states differ from the RTL: entry_hold[125], ...
                       note: 17 registers of the RTL have no partner: u_element_window.gen_group[31].state_q[2][0], ...

Diagnosis. Yosys's ``memory_share`` had merged neighbouring words of the state arrays of four window groups into two 4-bit words (``created 2 $dff cells ... of width 4`` in the synthesis log), so those entries' flops no longer had the RTL's names, and every register that reads them could not be matched. ``splitnets -ports`` had turned every port vector into escaped bit names, which the gate-level bench cannot bind. The four replay lanes present one word, so several output ports were driven from one net, written as assigns, which placement read as one net with several ports and buffered into a loop.

Fix (commits ``d067f25`` and ``ff37723``). Register arrays are mapped to flops word by word before ``synth``, ports stay vectors, and ``insbuf`` buffers outputs that share a net. The same checks on the new netlist (run-time copy pointed at the pin-placement database): size, equiv, rtl (6 of 6) and gatesim (22 of 22) pass. Structure then lists only the replay lanes' constant slot bits, now allowed with a reason, and the unconnected scan ports of a netlist that is not yet stitched.

Clock tree and global route
---------------------------

Tool lines from the stage reports:

::

    tree         setup slow worst   -185.9 ps  total    -16318.2 ps
    tree         hold  slow worst   -124.2 ps  total    -12957.5 ps
    tree         latency clk_core slow min  330.6 mean  379.2 max  470.0 ps, 6531 registers, 233 on ports within 87.1 ps of the mean
    func repair  setup slow worst   -357.7 ps  total    -28705.2 ps
    groute       setup slow worst   -203.3 ps  total     -1215.8 ps
    groute       hold  fast worst     -2.3 ps  total         -3.6 ps
    groute       clock slew worst 127.4 ps at u_replay_engine.gen_replay_bank[3].u_replay_sram.u_read_clock_gate.u_cell/GCLK, 84 of 8404 clock pins over 60 ps

Global routing ended with no overflow. The tree is the weak part. Its latency at SS spreads from 326 to 473 ps, and one port register (``retire_count_q[1]``) sits 92.7 ps after the mean, against the 5% of the period that sign-off allows. The SRAM clock gates, hung on leaves up to 52 um away, drive long wires to the macro pins with up to 127 ps of slew. The macros are clocked 25 to 100 ps after the register mean, so every register-to-SRAM path needs hold buffers, and hold repair at both corners cost setup on the same paths.

Not run: detailed routing and every later stage of F1. Its figures are not carried into the sign-off records.
