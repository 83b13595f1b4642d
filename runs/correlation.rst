Global route against the routed database
========================================

In the closure run F10 and the release run F11, which gave the same databases, global route read -19.1 ps worst and -27.8 ps total setup slack at SS, and the routed database read -89.3 ps and -646.5 ps before its threshold-voltage swaps. Repair before detailed routing therefore worked on delays that were 70 ps too short on the worst path, and 173 swaps on the routed database closed the rest. This record gives the cause and the correction.

Method
------

Both of F10's databases were timed in the same way at SS in func mode with the rev B budgets at 900 MHz, the constraints read after the parasitics. The routed database (``11_droute.odb``, before the swaps) was extracted with the kit's rules and reproduced the stage report, -89.3 ps and -646.5 ps. Global route cannot be timed from stored guides (``GRT-0008 The read_guides command does not allow parasitics estimation from the guides file``), so ``10_groute.odb`` was routed globally again with the flow's layers and adjustments. That reads -25.6 ps and -53.9 ps, a little off the stage report because a fresh route differs from the stage's incremental routes. The slack of each of about 15,000 endpoints was then compared, and the resistance and capacitance of each net.

Cause
-----

Wire length and layer assignment match. For signal nets over 30 um the routed length is 0.88 of the global-route length at the median and 0.99 at the 90th percentile, and the length on M4 to M7 agrees within 1 to 7%. Resistance agrees too. The difference is capacitance on the upper layers, where coupling dominates and the kit's values are low:

=====  ================  ======================  ================  ======================
Layer  Kit C (fF/um)     Fitted C (fF/um)        Kit R (ohm/um)    Fitted R (ohm/um)
=====  ================  ======================  ================  ======================
M2     0.185             0.194                   46.2              32.0
M3     0.154             0.151                   36.3              31.7
M4     0.189             0.228                   20.3              18.7
M5     0.172             0.181                   19.3              19.1
M6     0.176             0.216                   11.9              12.0
M7     0.147             0.198                   12.5              12.6
=====  ================  ======================  ================  ======================

The fit is a least-squares fit of extracted capacitance and wire resistance against the routed length on each layer, over the 9,150 signal nets of at least 20 um. Nets routed at least 90% on one layer agree with it (median 0.222 fF/um on M6 and 0.199 on M7). Long nets, which carry the critical paths, are under-estimated (extracted over estimated capacitance 1.28 at the median for nets over 30 um mostly on M6 and M7), and short nets over-estimated (0.63 under 10 um, where global routing counts M2 pin access at 1.8 times its routed length). The two effects cancel in the mean, so the totals looked close while the worst paths did not. On the worst path one gate (``_084165_``, O2A1O1Ixp5) went from 106.7 ps to 139.5 ps, because its 29 um net on M5 to M7 carries 4.83 fF estimated and 7.08 fF extracted, 5.49 fF of it coupling.

The clock is the other way round. The tree's wider spacing leaves routed clock capacitance at 0.80 of the estimate, and the register latency came out 31 ps shorter after routing (standard deviation 6.6 ps). The mean offset cancels on register paths and in the port budgets, which count from the mean.

Correction
----------

``scripts/fit_layer_rc.py`` fits the layer values from a routed database and writes ``flow/layer_rc.tcl``, which placement, the tree stage and global route source after the kit's values (``PLACE_LAYER_RC``). The via resistances stay the kit's. The committed file was fitted from F10's ``11_droute.odb``, and the script must be run again if the floorplan or the layer settings change.

Re-timing F10's global-route database with the fitted values:

============================================  ================  ================  ========
Figure                                        Kit values        Fitted values     Routed
============================================  ================  ================  ========
worst setup slack                             -25.6 ps          -50.8 ps          -89.3 ps
total negative slack                          -53.9 ps          -731.7 ps         -646.5 ps
failing endpoints                             8                 65                25
routed failures also failing at global route  5 of 25           19 of 25
routed minus global route, worst 3,000        -2.9 +- 23.9 ps   +16.2 +- 19.5 ps
correlation over the worst 3,000              0.78              0.84
============================================  ================  ================  ========

With the fit, global route is pessimistic by about 16 ps on average, which makes repair before detailed routing over-fix slightly. Per-layer values are averages, so local density remains: dense parts of the window still read optimistic (``squash_mask[169]`` by 70 ps, ``match_q[130]`` by 39 ps), and sparse parts pessimistic (filter bank 3's clock gate enable by up to 107 ps). Hold and the fast corner were not compared, and the fit rests on one routed database.

In the flow
-----------

Run F14 was the first to use the fitted values, at the 950 MHz grade with the rev B budgets. Its repair before detailed routing worked on the fitted estimates, and the routed database then read better than global route, where F10's read 70 ps worse:

==========================  =====================  =====================
Figure at SS                F10, kit values        F14, fitted values
==========================  =====================  =====================
global route, after repair  -19.1 / -27.8 ps       -29.9 / -31.9 ps
routed, before the swaps    -89.3 / -646.5 ps      -8.1 / -14.6 ps
routed minus global route   -70.2 ps               +21.8 ps
swaps on the routed design  173                    49
final                       +3.6 ps                +4.4 ps
==========================  =====================  =====================

Each pair is the worst and the total negative slack. F10 was closed at 1,111 ps and F14 at 1,052 ps, so F14's repair had 59 ps less room and still left fewer failing paths to the routed database.
