Port skew in the skew step, and the north row's edges (top-13 to top-15)
========================================================================

Top-13 to top-15 take top-3's routed database through the ECO at 8
threads, under ``make abstract-top -o abstract-antenna``. Top-13's ECO is
that of commit e37f332. Top-14 and top-15 differ from it only in the
blockages that steer detailed routing (below); top-15's is the ECO as
committed after this record. Figures are from the sign-off unless a line
names the flow.

Cause
-----

Top-12 missed two sign-off items. The skew step had clocked the lane input
register ``u_wideband_ingress/wb_data[106]`` three buffers later, 58.9 ps
after the mean arrival, and the sign-off bounds a register on a port path to
5% of the period (45.2 ps) from that mean, since the port budgets count from
it. The step also planned with 15 ps a buffer, while the sign-off timed each
BUFx4 of those chains at 22.5 to 22.8 ps at SS, so every register got about
half as much delay again as planned::

  eco_clkbuf_skew_0_0/Y (BUFx4_ASAP7_75t_L)   22.5
  eco_clkbuf_skew_0_1/Y (BUFx4_ASAP7_75t_L)   22.8
  eco_clkbuf_skew_0_2/Y (BUFx4_ASAP7_75t_L)   22.7

The second miss was one M6 short on ``clknet_4_6__leaf_clknet_tap_channel_5``.
Its route climbs to M7 at x = 423.568 um, 0.37 um inside the east edge of
``u_antenna3``, runs north over the partition and comes down to M6 there, so
the via's M6 lies in the blockage over the north-row partition. The top's M7
supply straps stand 0.10 um outside that edge (VDD at 424.034 to 424.450 um)
and 0.11 um outside the west edge of ``u_antenna1`` (VSS at 22.615 to
23.031 um). No M7 track between a strap and the edge can come down to M6
legally: at the west edge the one track there puts its via's M6 into the
partition, and at the east edge the ECO's M7 edge blockage covered the
tracks. A route that reaches M7 over the partition and needs M6 just
outside its edge has no legal place to come down near it.

Changes
-------

Commit e37f332 limits each register on a port path to 5% of the period of
the mean arrival, less 6 ps, at every corner, and plans with 23 ps a
buffer. After the delays the ECO prints the port registers' spread::

  eco: 320 registers clocked later
  eco: core_clk at slow, mean 477.2 ps, port registers within 24.9 ps of it (u_wideband_ingress/wb_data[95]$_SDFF_PN0_/CLK)
  eco after timing repair: setup WNS 9.59 ps TNS 0.0 ps, hold WNS 12.01 ps TNS 0.0 ps

The same commit replaced the M7 edge blockages by a V6 blockage over each
north-row partition and two M7 pitches beyond its edges, removed again
before the database is written. Top-14 kept the V6 blockage and put the M7
edge blockages back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Blockages while routing
     - Setup WNS, SS (ps)
     - Hold, FF (ps)
     - Port skew, SS (ps, bound 45.2)
     - Router markers
   * - top-12
     - M7 along the edges
     - +6.4
     - +3.7
     - 58.9 (``wb_data[106]``)
     - 1 (M6, east edge of ``u_antenna3``)
   * - top-13
     - V6 over the north row
     - +4.1 (``m_duc_tready`` to ``u_output_align/credits[1]``)
     - +4.1 (``s_grp_tdata[45]`` to ``u_deframer/beat_data[45]``)
     - 40.3 (``u_output_align/skid[259]``)
     - 1 (M6, west edge of ``u_antenna1``), and 1 V6 marker against the temporary blockage
   * - top-14
     - both
     - not timed
     - not timed
     - not measured
     - 1 (M6, top-12's), and 1 V6 marker against the temporary blockage
   * - top-15
     - M7 from two pitches outside to 1.2 um inside each edge
     - +3.8 (``m_duc_tready`` to ``u_output_align/credits[1]``)
     - +3.4 (``s_grp_tdata[45]`` to ``u_deframer/beat_data[45]``)
     - 40.0 (``u_output_align/skid[259]``)
     - 0

The router treats the V6 blockage as a cost and not as a bar. In top-13 it
moved the descent to the track between the VSS strap and the west edge of
``u_antenna1``, whose via's M6 reaches 11 nm into the partition. In top-14,
with both blockages, it came down at x = 423.568 um inside ``u_antenna3``
again, through the V6 blockage, exactly as in top-12::

  violation type: Short
        srcs: obstruction:  obstruction:  net:u_deframer/u_dispatch/net6718
        bbox = (23.1360, 159.5520) - (23.1470, 159.5840) on Layer M6

Top-13's whole sign-off run passes every check but routing, whose one
short is this one, and slack, which failed only on the pending row of
clean-2's miss (since removed). Setup and hold are met in every mode and
corner, and no port register is over the bound::

  SIGNOFF FAIL rbf_tx (not signed off): 28 passed; failed: routing, slack; open: drc; not applicable: frozen, antenna, rebuilt
  FAIL  routing      5 of 6 items passed, 673 s
          fail rules/Short/M6: 1 in .../routing/violations.txt: obstruction: and u_deframer/u_dispatch/net6718 at 23.142 159.568 um
  FAIL  slack        72 of 73 items passed, 511 s
          fail pending/*: nothing fails under the pending row rbf_tx:slack: remove the row

The DRC deck gave the same 1,120 M4.W.3 markers on the kit SRAM pins, judged
as before by signoff 1.6d (the ``tool:`` row stands). IR drop was 1.43% on
VDD and 1.41% on VSS:

.. image:: ../doc/images/rbf_tx_ir_vdd_top13.png

.. image:: ../doc/images/rbf_tx_ir_vss_top13.png

The own checks on top-13 with route-4 all pass: flat timing in every mode and
corner (setup +7.3 ps at SS, hold +3.4 ps at FF; inside the partitions
+24.1 ps and +9.4 ps), skew 91.7 ps across the hierarchy and 78.9 ps inside
a partition, scan shift through every chain, reset X, SLVT (18.5% and
20.1%), in-place IR (1.28% at worst, clock cells 1.28%) and the SRAM pin
markers. Top-13 was the top's run of record until top-15.

M7 off the edges (top-15)
-------------------------

Without a legal place to come down beside the straps, a route over the
north row has to leave M7 before it reaches the edge. Top-15 blocks M7 from
two pitches outside each east and west edge of a north-row partition to
1.2 um inside it, which takes M7 out of the global router's cells (0.57 um)
that straddle the edge, and drops the V6 blockage. Its ECO edits are
top-13's to the cell (the same estimate, +9.59 ps), and detailed routing
reached no marker in its sixth iteration::

  eco: 4 M7 blockages along the edges of partitions with M6 blocked whole
  eco: 0 markers after detailed routing

Its whole sign-off passes every check but the DRC deck's ``tool:`` row and
routing, which failed only on the pending row of top-13's short (since
removed). The router's checker found no violation, open or short, and
setup and hold are met in every mode and corner::

  SIGNOFF FAIL rbf_tx (not signed off): 29 passed; failed: routing; open: drc; not applicable: frozen, antenna, rebuilt
  FAIL  routing      6 of 7 items passed, 629 s
          fail pending/*: nothing fails under the pending row rbf_tx:routing: remove the row

IR drop was 1.43% on VDD and 1.41% on VSS, as in top-13, and the DRC deck
gave the same 1,120 M4.W.3 markers on the kit SRAM pins:

.. image:: ../doc/images/rbf_tx_ir_vdd_top15.png

.. image:: ../doc/images/rbf_tx_ir_vss_top15.png

The own checks on top-15 with route-4 all pass: flat timing in every mode
and corner (setup +10.9 ps at SS, hold +4.9 ps at FF; inside the partitions
+24.1 ps and +9.4 ps), skew 91.8 ps across the hierarchy and 78.9 ps inside
a partition, scan shift through every chain, reset X, SLVT (18.5% and
20.1%), in-place IR (1.28% at worst, clock cells 1.28%) and the SRAM pin
markers.

Top-15 is the top's run of record. Its ECO ran from a separate checkout
whose eco.tcl and config.mk are those of commit 8f088cc byte for byte, and
its sign-off and own checks read the same build folder.

The flow's hold report
----------------------

The flow's final report read hold at -8.1 ps in clean-2 (top-13: -2.2 ps)
where the sign-off finds it met. The path is the same in both,
``s_grp_tdata[45]`` to ``u_deframer/beat_data[45]``, but the input delay
counts from a different reference pin. The SDC helper picks the register
nearest the mean arrival at every corner loaded in the session. The flow's
final stage loads the slow and fast corners together, and its pick arrives at
275.6 ps at FF, while the sign-off, one corner a session, takes
``u_deframer/u_dispatch/antenna[1].group[1].credit_return`` at 284.5 ps. The
flow's hold at input ports is therefore about 9 ps pessimistic at FF, and
the ECO's hold repair, which reads the same two-corner session, errs on the
safe side.

Unchecked and failed
--------------------

Top-14 stopped at its ECO stage's error and had no final stage or sign-off.
No whole ``make signoff`` had run on commit 8f088cc when this record was
written. Clean-4 ran it later, with the same results (make signoff on the
committed flow). Top-15's setup margin is 3.8 ps and its hold margin 3.4 ps,
so a change that routes differently can miss again. Clean-3, a ``make
abstract-top`` of commit e37f332 in the clean clone at 6 threads, was
stopped in its ECO once top-13 had shown the marker. Its partition ECO found
nothing to mend and left every partition result unchanged, and its top ECO
matched top-13's first routing iteration (9,667 markers).
