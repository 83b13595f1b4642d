Port budget reference in the flow
=================================

The flow's own timing read the LSU input paths about 9 ps better than ``signoff`` did on the same database, and the rev B margin stage was written with a 20 ps threshold to allow for it (``revb.rst``). The cause is the order in which the stages after the tree read their inputs.

Cause
-----

The constraints count every port budget from ``at_mean_arrival``, which ranks the registers by their clock arrival at the moment the SDC is read and puts the one nearest the mean into ``-reference_pin``. ``signoff`` annotates the extracted parasitics before it reads the SDC. The tree, global route, routed-database and final stages, and the rev B margin stage, read the SDC right after the database and annotated the wires afterwards, so the reference was picked from clock delays without wires. The views stage already read the SPEF first.

The worst LSU input path of run C1's rev B database was timed in OpenROAD sessions that differ in one thing at a time, against ``signoff``'s own report of the same path (``lsu_ld_addr[74]`` to ``gen_lane[1].u_intake_lane.new_addr_q[22]_reg/D``, setup at SS, 722 ps budget):

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Its arrival at SS
     - Slack
   * - final stage's order (SDC, then SPEF), slow and fast corners
     - ``alloc_seq[1]_reg``
     - 334.5 ps
     - +20.5 ps
   * - the same with the slow corner alone
     - ``alloc_seq[1]_reg``
     - 334.5 ps
     - +20.5 ps
   * - the same with ``signoff``'s Liberty copies
     - ``alloc_seq[1]_reg``
     - 334.5 ps
     - +20.5 ps
   * - final stage's order with ``signoff``'s SS parasitics, or with via resistances set before extraction
     - ``alloc_seq[1]_reg``
     - 334.5 ps
     - +20.5 ps
   * - SPEF first, then SDC, slow corner alone
     - ``flush_mask[16]_reg``
     - 343.8 ps
     - +11.2 ps
   * - ``signoff``, rev B run of C1
     - ``flush_mask[16]_reg``
     - 343.8 ps
     - +11.2 ps

The data path and the capture clock were the same in every session, to 0.1 ps. Only the reference moved, by 9.3 ps, and it moves every port path of the block by that amount, inputs one way and outputs the other. ``signoff`` picks a reference in each corner's session of its own (``gen_bank[0].u_filter_bank.stage_line_q[0]_reg`` at FF in the same run), and the flow, with both corners loaded, picks the register nearest the mean at both.

Fix
---

Commit ``9532642`` estimates or extracts the wires before each stage after the tree reads the SDC. The tree and global-route stages read it on their estimates, and the routed-database, final and margin stages on the extracted wires. The tree itself is built before that read and does not change.
