Trial placements (runs P1 to P3)
================================

The flow placed the full-size RTL on the planned floorplan: filter macros in the east column facing west, replay macros in the lower west band, intake pins on the west edge on M4 and M6, snoop pins on the north edge on M5 and M7. The layout picture is ``placed.png``.

P1 used the plan's outline (core sized from 7,750 um2 of routed cells). The placed cell area was 9,503 um2, and utilization reached 49.5% before clock tree and routing, so the outline was resized from a projected routed cell area of 10,700 um2 (P2, P3), giving a core of 157.5 by 236.5 um at 44.9% placed.

P4 is the first run made from a clean clone of a commit (``ccb9f6c``, the CI flow at 8 threads, 11.7 minutes from synthesis to the placed report). Setup slack after placement is far from the target of -56 ps. The worst paths, from P3's report:

::

    -501.9 ps  rob_flush_slot[0] -> gen_bank[0].u_filter_bank.oldest_unperformed[0]_reg/D
    -490.4 ps  gen_bank[0].u_filter_bank.retire_ptr[2]_reg/QN -> error_intake_reg/D

P4's worst path is the same flush path at -484 ps, followed by the replay engine's issued word driving the enables of the window's clock gates at -423 ps.

Diagnosis. The oldest-unperformed register takes the flush slot straight from its pin, so that a flush bounds the value in the next cycle, and a 256-entry circular mask and reduction lie behind a 444 ps input budget. The intake legality check depends on a retire applied in the same cycle through the retire pointer's circular compare. Both are RTL structure, not placement: the flush bound can move after the register (the registered flush is known one cycle later, and the older-of compare is a few gates), and the retire pointer's decoded masks can be kept in registers. These RTL changes are the next work. Synthesis also maps 99% of the cells to LVT, so SLVT is still free for the critical paths (0% used against the 25% limit).

Not run: clock tree, routing, hold repair, and any sign-off check beyond ``signoff run --early``, which passed on the databases of P3 and P4 (lock, placement taps, constrained, exceptions, sdc).
