Repeaters clear of the halos (top-11 and clean-2)
=================================================

Top-11 and clean-2 take top-3's routed database through the ECO of commit
912d368 or of its trial version. Top-11 ran under ``make abstract-top -o
abstract-antenna`` at 5 threads. Clean-2 is the ``make signoff`` run from a
clean clone at 10 threads, whose own detailed routing of the top gave the
same database as top-3 (the ECO's first estimate, setup -47.91 ps and hold
-7.17 ps, matched to the hundredth). Figures are from the flow's own reports
at SS unless a line names the sign-off.

Cause
-----

Top-8's worst path, from ``u_bist_controller/destination_enable[4]`` to the
staging buffer's ``wd_in[80]``, ran through ``eco_repeater_62``. The ECO had
asked for it at (22.1, 142.7) um, 2.1 um beside the staging buffer and so
inside the buffer's 2.16 um halo, where no site is free. Legalizing put it
at (21.7, 9.7) um, 133 um away in the south strip::

  eco: net u_deframer/u_staging_buffer/net7342 (load u_deframer/u_staging_buffer/_244_/A1 at 320 ps) split by eco_repeater_62 at (22.1, 142.7) um
  max displacement          132.9 u
  eco: eco_repeater_62 at 21.654 9.72

Eleven more of top-8's 84 repeaters were legalized 12 to 30 um from their
points, all beside the staging buffer or in the crowded west end of the row
channel. The ECO's estimate was made before legalizing, so it read the path
with the repeater where it had been asked for (-6.1 ps over the design),
and the path came back 13 ps short after routing.

Changes
-------

The halfway point keeps the macro's halo and the repeater's own width clear
of every macro and partition, and a point moved past a macro's edge must
stay inside the core. (The first try of this change moved three points past
the north edge of the partitions to y = 221.8 um, outside the die, and
legalizing stopped with DPL-0036.) The repeaters are then legalized with
every other cell locked, before timing repair, and their nets are estimated
again where they stand.

A repeater that legalizing takes away from its point is taken out again
when it lengthens the wire too much. Top-11 used the distance from the point
(over 20 um), which took out 5 of 86. Commit 912d368 uses the growth of the
path from driver to farthest load over the path through the point (over 20
um, ``ECO_REPEATER_DETOUR``), since some points already lie off the straight
path where it crosses a partition, and a first version that measured the
detour from the straight path took out 15, among them the scan repeaters of
``u_antenna2``, whose points lie in the row channel by design. Both versions
took out 5, and the repeater of the staging buffer's wire is among them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Estimate after repair (ps)
     - Setup WNS / TNS, SS (ps)
     - Hold (ps)
     - Slew over 320 ps
     - Router markers
   * - top-8
     - 90d1c6e
     - -6.1
     - -13.0 / -17.9 (sign-off, 4 endpoints)
     - +3.1 (sign-off)
     - 1 pin (``wire6966/A``, 368 ps)
     - 0
   * - top-11
     - trial, displacement over 20 um
     - -13.0
     - +8.3 / 0 (flow report)
     - -8.7 (flow report)
     - not measured
     - 0
   * - clean-2
     - 912d368
     - -12.3
     - -5.2 / -11.9 (sign-off, 3 endpoints)
     - +0.8 (sign-off, FF)
     - none
     - 0

The staging buffer's write data now meets setup: its repeater was one of the
five taken out, and timing repair sized the path on the estimate of where
the remaining repeaters stand. The port repeater of commit 89f4014 split
``s_wb_tdata[101]`` 26 um from the port, and no pin is over the slew limit
at any corner, so the ``electrical`` check fails only on its stale pending
row::

  FAIL  electrical   19 of 20 items passed, 125 s
          fail pending/*: nothing fails under the pending row rbf_tx:electrical: remove the row

The row is removed. The miss that is left is at the output port's ready
signal. ``m_duc_tready`` selects, through eight cells, the write of the
three 128-bit output skid registers, and those registers are clocked at
440 ps, 74 ps before the mean arrival (515 ps, ``grp_data[12]``) to which
the port budget of 450 ps refers::

  OPEN  slack        70 of 72 items passed, 129 s
          fail setup/func/SS: -0.005152 ns (at least 0), m_duc_tready to u_output_align/skid[232]$_SDFFE_PN0P_/D; 3 of 6775 endpoints miss, by 0.01187 ns in all

The ECO's estimate already had these registers 2 to 8 ps short, and its
skew step left their clocks alone: their data inputs hold 41 to 48 ps, but
the scan input, fed by the next skid register in the chain, holds as
little as 22 ps (measured on clean-2's wires at FF), under the 12 ps margin
plus one 15 ps buffer. The flow's final report read +5.6 ps over the
design, so the sign-off found the path worse than the flow did.

``make signoff``
----------------

Clean-2 is ``make signoff`` at 10 threads in a clean clone of commit
8d986bf, pulled to 912d368 before the top's ECO stage began (the stages
before it read files that the two commits share), with the build folder of
the earlier clean runs. It ran to its end in 190 minutes and failed on
``rbf_tx`` and ``check-flat-timing`` alone::

  SIGNOFF PASS rbf_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL rbf_tx (not signed off): 27 passed; failed: electrical; open: drc, slack; not applicable: lock, frozen, antenna, rebuilt
  make signoff: failed: rbf_tx check-flat-timing

Every partition stage, and the top through global routing, was found up to
date by content; the top's detailed routing ran again and gave top-3's
database (the ECO's first estimate matched it to the hundredth), and the
ECO, final stage, GDS, views, both sign-off runs and every own check ran.
The own checks gave: scan shift through every chain, pass; reset X, pass;
SLVT 20.1% and 18.8%, pass; skew 79.6 ps in the partition, 90.3 ps across
the hierarchy and 78.9 ps inside a partition in place, pass; in-place IR
1.28% at worst (VDD, ``u_antenna2``), clock cells 1.28%, pass; SRAM pin
markers, pass; flat timing, fail on the same -5.1 ps (TNS -11.7 ps), with
hold met in every mode and corner (+4.7 ps, shift at SS). IR drop in the
top's sign-off was 1.42% on VDD and 1.41% on VSS against its 1.6% share:

.. image:: ../doc/images/rbf_tx_ir_vdd_clean2.png

.. image:: ../doc/images/rbf_tx_ir_vss_clean2.png

Clean-2 is the top's run of record.

The skew step without the scan inputs (top-12)
----------------------------------------------

Top-12 runs clean-2's ECO on top-3's routed database at 8 threads with one
change to the skew step: a register's scan input no longer limits how much
later it is clocked, and hold repair runs again after the delays and
buffers any input left short. The ECO's estimate after repair rose from
-12.3 to +22.4 ps, with 321 registers clocked later (clean-2: 44) and 711
cells added (343)::

  eco: 321 registers clocked later
  eco after timing repair: setup WNS 22.36 ps TNS 0.0 ps, hold WNS 12.01 ps TNS 0.0 ps

Its whole sign-off run closed setup and hold in every mode and corner,
+6.4 ps and +3.7 ps, and slew at every pin; ``slack`` failed only on the
pending row of clean-2's miss. IR drop was 1.43% and the DRC deck gave the
same 1,120 M4.W.3 markers as before::

  SIGNOFF FAIL rbf_tx (not signed off): 27 passed; failed: routing, slack, clocks; open: drc; not applicable: frozen, antenna, rebuilt

Two new misses keep it from being the run of record:

* Detailed routing ended its 64 iterations with one marker, an M6 short
  between ``clknet_4_6__leaf_clknet_tap_channel_5`` and the blockage at
  (423.7, 165.3) um, which the ECO stage reports as an error after writing
  its database. The final stage and views were made with ``make -o
  eco-top``::

    FAIL  routing      5 of 6 items passed, 941 s
            fail rules/Short/M6: 1 in .../routing/violations.txt: clknet_4_6__leaf_clknet_tap_channel_5 and obstruction: and obstruction: at 423.738 165.328 um

* The skew step delayed the lane input register ``wb_data[106]``, which
  the sign-off bounds as a port register (5% of the period from the mean
  arrival)::

    FAIL  clocks       31 of 33 items passed, 1262 s
            fail port_skew/func/SS/core_clk: 0.058879 ns (at most 0.045211), u_wideband_ingress/wb_data[106]$_SDFF_PN0_/CLK at 0.5419, mean 0.4831; 1 of 734 port registers over

The own checks on top-12 with route-4 pass: flat timing (setup +12.0 ps,
hold +0.9 ps at FF), skew 99.1 ps across the hierarchy (clean-2: 90.3 ps)
and 78.9 ps inside a partition, scan shift, reset X, SLVT (18.5%), in-place
IR (1.28% at worst) and the SRAM pin markers. The
skew across the hierarchy is within 1 ps of its target. The skew step must
next keep every port register within the port skew bound, and the last
marker needs routing of its net alone on the routed database. A probe that
destroyed that net's wire and ran detailed routing again on top-12's
database, at 4 threads, ended its first iteration with 81 markers and was
stopped in the second, so routing among the kept wires does not settle
quickly here either. The probe's outcome is not part of any run.

Unchecked and failed
--------------------

Top-11's ECO stage ended with an error after it had written its database.
Its script was edited while it ran, and OpenROAD reads a script as it goes,
so the last 493 bytes of the edited file ran after the end of the old one
(``eco: detailed routing still stopped after 3 rounds``). The database was
complete, and top-11's final stage and views were made with ``make -o
eco-top``. Top-11 had no sign-off run. Its ECO differs from commit 912d368
only in the rule that takes repeaters out.

The flow's final report reads hold at -8.1 ps (clean-2) and -8.7 ps
(top-11) where the sign-off finds hold met in every mode and corner. The
difference was not traced.
