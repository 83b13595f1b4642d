Placement at WINDOW_DEPTH 192 (runs P5 to P8)
=============================================

Run P4 placed the depth-256 design at 96,572 cells with a worst setup slack of -484 ps at SS. Two decisions followed: the depth went to 192, the lowest that the requirements accept, and the long paths named by P4 were moved in the RTL. Every run below is ``make place`` at 4 threads on the trial outline (core 157.5 x 236.5 um), rev B port budgets, scan flops and clock gates in, 5% OCV and 33 ps uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Synthesized cells
     - Placed cells (with 4,180 taps)
     - Placed cell area (um2)
   * - P4
     - depth 256, commit ``ccb9f6c``
     - -484
     - -450
     - 
     - 70,596
     - 96,572
     - 9,680
   * - P5
     - depth 192, retire and squash ranges registered, flush bound after the search register, lane-local keep, replay issue from the read stage
     - -171.2
     - -39.0
     - 1,204
     - 60,876
     - 76,838
     - 7,920
   * - P6
     - plus alloc_keep in the filter banks, flush kill off the crossbar grant, next replay position from flops
     - -160.4
     - -10.2
     - 326
     - 60,914
     - 74,968
     - 7,747
   * - P7
     - plus a retire pointer copy one cycle ahead, chained reset copies for the port gating
     - -146.2
     - -9.9
     - 376
     - 61,382
     - 75,109
     - 7,754
   * - P8
     - retire range formed from registered bits (commit ``f9c0d75``)
     - -64.2
     - -0.86
     - 74
     - 61,765
     - 76,353
     - 7,780

Cause and fix
-------------

In P5 the flush kill of an intake lane ran through the crossbar grant into the replay macros' write data and the bank queues (-171 ps), so the crossbar now drops a killed lane's push itself. The allocation results' liveness compares ran into every window entry (-125 ps), so each filter bank registers its verdict with the result. In P6 the replay position was worst (-160 ps) and is now chosen from precomputed candidates. The port gating reset shared the core reset's buffer tree (-74 ps on ``lsu_ld_ready``), and a second synchronizer of the same input was merged into the first by synthesis, so the copies are chained. In P7 the retire mask formed from the ROB pins was worst (-146 ps), and P8 forms it from registered bits with only the 3-bit count from the pins.

P8's worst endpoints:

::

    -64.2 ps  u_replay_engine...read_word[0]_reg/QN -> ...read_word[3]_reg/D   (replay position)
    -35.2 ps  gen_bank[0].u_filter_bank.alloc_tracked_reg/QN -> u_register_file.counter[95]_reg/D
    -19.6 ps  u_replay_engine...read_word[0]_reg/QN -> gen_replay_bank[3]...u_macro/ren_in
    -13.0 ps  lsu_replay_ready -> lsu_replay_addr[21]_reg/D

The LSU intake inputs meet rev B's 722 ps with 88 ps to spare, the LSU outputs with 64 ps, the ROB inputs with 34 ps and the snoop outputs with 215 ps. ``lsu_replay_ready`` misses by 13 ps through a tree of about 230 loads.

Size
----

At depth 192 the design synthesizes to 61,765 cells (6,634 flops, 69 clock gates, 6,400 um2) and places at 76,353 cells (72,173 without taps, 7,780 um2). This is the lowest depth that the requirements allow, and it is still about 44% above the planned 50,000 placed cells. The window's entries, with their location compare for two snoop channels and their update logic for four lanes, four allocation results, squash, flush, retire and replay, set most of that.

Not run: the clock tree, routing, and any sign-off check beyond the testbench (design and bench passed on P8's RTL, all 9 runs, with figures unchanged).
