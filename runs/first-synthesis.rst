First synthesis of the full-size RTL (run S1)
=============================================

The first synthesis of the complete RTL at ``WINDOW_DEPTH`` 256 (Yosys, flat, ASAP7 SS, LVT first, logic mapped for delay at 1,111 ps) gave 73,889 standard cells, 7,123 flops and 85 clock gates, with 9,021 um2 of cell area. A later synthesis of the revised RTL gave 70,596 cells and 7,229 um2.

Synthesizing each unit alone at the same settings shows where the cells are:

=======================  ========
Unit                     Cells
=======================  ========
``element_window``       47,234
``squash_select``         4,244
``replay_engine``         3,423
``filter_bank`` (x4)      3,153 each
``register_file``         1,913
``intake_crossbar``       1,338
``intake_lane`` (x4)      1,119 each
``snoop_port``            1,113
``register_port``           585
``retire_unit``             154
=======================  ========

The window is about 184 cells an entry: 15 state flops, the two-channel location compare, the early qualification, and the update logic for four intake lanes, four allocation results, squash, flush, retire and replay. The design is therefore well above the planned 50,000 placed cells at 256 entries. At 192 entries, the lowest that the requirements accept, the window alone would shrink by about 12,000 cells, which still leaves about 60,000 synthesized cells and more after placement. ``WINDOW_DEPTH`` stays at 256 for now, because the trial placement has not yet closed timing and the figure at 192 has not been measured in a run. The choice between 192 and 256 is open and listed in ``signoff/pending``.
