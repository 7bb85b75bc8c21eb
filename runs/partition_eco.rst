The partition's ECO on its routed database (route-3, failed)
============================================================

``make eco-antenna`` of commit 38941d1 (5 threads) ran the new ECO stage on
the routed database of route-2, to mend the two misses of route-2's whole
sign-off run: the TT clock slew at six flops of lane 3 and the port
``wb_valid`` without an input buffer.

Measure step (the routed wires extracted, typical corner alone): 5,738 clock
pins, the worst slew 69.58 ps, as the sign-off had it, at
``lane[3].u_lane/accumulator_i[26]``, all on one leaf net,
``clknet_leaf_37_lane[3].u_lane/gated_clk``. Its driver, a BUFx8, sat at
(152.7, 71.3) um among ten of its sixteen flops; the six others lay 21 to 28
um west. Sizing the driver alone did not reach the limit (in a trial session
on the final database: BUFx8 SLVT 67.6 ps, BUFx12f 64.5 ps, BUFx16f 63.3 ps).

Edit step: ``wb_valid`` got a BUFx4 beside its pin (9.2, 59.4) um, and the six
western flops a copy of the leaf's BUFx8 at (131.0, 67.2) um, fed from the
leaf's own input net. Five nets were routed again.

Detailed routing:

* Round 1 stopped ten to twelve minutes in with ``[ERROR DRT-1231] Pin
  pair[0].u_broadcast/taps[0][5]$_DFFE_PP_/SE does not have access point``, a
  scan-enable pin at (67.6, 20.3) um, far from both new cells and on a net
  that was not touched. The stage destroyed that net's wire (``net429``) and
  routed again in the same session.
* Round 2 passed, and left 5 markers from its fourth iteration to its
  sixty-fourth (51 minutes): an M4 spacing and M4 and M5 shorts of
  ``clknet_2_3_0_lane[3].u_lane/gated_clk`` with VDD and a signal net at
  (120.8, 75.8) um, beside the net's driver, and an M2 short between the
  split leaf net and the flop ``filtered_i[15]``. Antenna check: 0 nets.

The stage stopped on the markers, and the ECO is now off in the partition
(its settings are unset), which stays as routed in route-2. Its two misses
stay open. The markers lie beside the driver of the parent clock net, which
the split has to route again; why the router could not reach it cleanly was
not found.

With the ECO off, ``make abstract-antenna -o route-antenna`` of commit 45b0ceb
ran the stage as a pass-through ("nothing to mend") on route-2's routed
database, then final, GDS and the three views, in a checkout of its own. Its
netlist, DEF, both LEFs and the three Liberty views came out byte for byte
those of route-2, and its parasitics differ only in their date line, so
route-2's figures stand for the committed flow. (``-o route-antenna`` kept
make from routing again because the detailed-route script had changed for the
top alone; its change does nothing in a level without partitions.)
