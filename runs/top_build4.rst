The top's ECO on the extracted wires (top-4 to top-6)
=====================================================

Runs top-4, top-5 and top-6 start from top-3's routed database (its
placement, clock tree and both routing stages are unchanged) and differ only
in the ECO stage, which ``make abstract-top -o abstract-antenna`` ran at 7
threads. Each took the stage from the extraction of top-3's wires to a new
routed database, the final stage, the GDS and the three timing views.
Figures are from the flow's own reports unless a line names the sign-off.

Cause
-----

Top-3 missed setup by 37.2 ps at sign-off over 266 endpoints. Two thirds of
the total came from ``m_duc_tready`` to the output alignment's ``skid`` and
``m_duc_tdata`` registers, whose clock came 80 to 90 ps ahead of the port
budget's reference once the 5% derates were applied. On top-3's extracted
wires the mean arrival of each clock tap's registers was::

  clknet_tap_west_south_regs   441.1 ps    clknet_tap_channel_4        454.4 ps
  clknet_tap_west_north_regs   442.6 ps    clknet_tap_column_north     457.5 ps
  clknet_tap_channel_5         442.4 ps    clknet_tap_channel_3        472.2 ps
  clknet_tap_east_south        449.3 ps    clknet_tap_column_south     475.1 ps
  clknet_tap_east_north        450.5 ps    clknet_tap_channel_1        477.6 ps
                                           clknet_tap_channel_2        480.4 ps

The clock tree stage had balanced the taps to within 29 ps on placement
parasitics; routing spread them over 39 ps, with the side strips early.

Changes to the ECO stage
------------------------

Taps balanced again (``ECO_TAP_BALANCE``)
  Each tap a step or more before the latest gets a chain of BUFx16f at its
  input: 11 buffers over seven taps.

Slew repair, then sizing and hold buffers (``ECO_TIMING``)
  ``repair_design`` now runs before ``repair_timing`` on the extracted wires.

Every wire routed again (``ECO_REROUTE_ALL``)
  Routing around the kept wires had stopped at 87 markers on top-3. All
  21,310 signal and clock wires are destroyed and detailed routing starts
  again from the global routes. It took 54 to 68 minutes and ended with 0
  markers in all three runs.

M7 off the edges of the north-row partitions
  Top-3's one marker was an M6 via enclosure of ``net6718`` 11 nm inside the
  blockage over ``u_antenna1``, under an M7 wire on the track beside its
  west edge. The M7 tracks within two pitches of each edge of a partition
  whose M6 is blocked whole are now blocked. Routing ends with no marker.

Late clocks for short registers (``ECO_SKEW_TARGET``, top-5 and top-6)
  A register whose setup slack stays under the target after sizing gets
  its clock pin behind a chain of buffers, as far as the paths that it
  launches keep the target and its inputs keep the hold margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO settings
     - ECO estimate, setup / hold (ps)
     - Final, setup WNS / TNS, SS (ps)
     - Final, hold, FF (ps)
     - Sign-off
   * - top-3
     - off
     - n/a
     - -37.2 / -6,363
     - +0.1
     - setup -37.2 ps (266 endpoints), 1 router marker
   * - top-4
     - 8 ps hold margin, no late clocks
     - -5.9 / +8.3
     - -27.1 / -45
     - -2.1
     - setup -27.1 ps (8 endpoints, 81 ps in all), hold met, 0 markers;
       stopped early, see below
   * - top-5
     - 12 ps hold margin, late clocks under 30 ps with BUFx16f
     - +13.0 / -8.3
     - -16.7 / -73
     - -20.2
     - setup -15.4 ps (3 endpoints), hold -14.4 ps at TT on scan inputs,
       port skew 63.5 ps against 45.2 ps
   * - top-6
     - 12 ps hold margin, late clocks under 25 ps with BUFx4, hold held at
       every input
     - -6.1 / +12.0
     - -37.2 / -50
     - -3.8
     - setup -37.2 ps (6 endpoints, 71.4 ps in all), hold met, IR 1.42%,
       port skew met, 0 markers, DRC deck M4.W.3 x1,120 on the kit SRAM
       pins only

Top-4 named each new delay net like its buffer (``eco_tap_channel_4_delay_0``
for both), so the SPEF's internal nodes of those 11 nets (``name:8``) read
as pins of the buffer. Sign-off's parasitics check failed on them, and Yosys
refused the written netlist ("Cannot add cell ... because a signal with the
same name was already created"), which stopped equivalence, crossings, the
gate-level runs and the IR analysis. The run was stopped before its DRC. The
nets now take an ``eco_clknet_`` prefix. Its ECO session also ended on a Tcl
error after the database was written, because a comment in ``eco.tcl`` was
edited while the stage ran and OpenROAD reads its script as it goes; the
stage's hash was then written by hand. Top-5 and top-6 ran with their
scripts untouched.

Top-5 clocked 421 registers later, each through its own BUFx16f. The
estimate met setup, but the large buffers loaded their leaf nets and whole
leaves came late: the top's registers spread to 98.0 ps, 291 of 734 port
registers broke sign-off's port skew bound (63.5 ps at SS against
45.2 ps), and the hold check had read only each register's D input, so
scan inputs behind a late clock failed hold (``m_duc_tdata[62]`` to
``m_duc_tdata[69]/SI``, -14.4 ps at TT and -20.2 ps at FF). Top-6 uses BUFx4 for these chains,
holds every data input, scan input included, to the hold margin, and targets
25 ps; only 47 registers qualified.

Routed again, top-6 read the same worst path 37.2 ps short in the flow's
final report (``grp_data[71]`` -12.5 ps next), so the late clocks did not
reach it, and two input ports missed hold at FF by up to 3.8 ps there. Sign-off read setup -37.2 ps on 6 endpoints and
met hold in every mode and corner, as it had for top-4. Its IR drop came back
to 1.42% on VDD and 1.41% on VSS, port skew passed, and the flat skew across
the hierarchy fell to 96.6 ps (``make check-skew``, against 100 ps; top-3
108.4 ps). Its DRC deck found only the 1,120 M4.W.3 markers on the kit SRAM
pins (``make check-macro-pins`` passes), and the in-place IR check passes
at 1.28% (clock cells 1.28%). Its verdict was ``SIGNOFF FAIL rbf_tx (not
signed off): 25 passed; failed: ir, clocks, record; open: drc, slack,
electrical``, where ir, clocks and record failed only on pending rows and
recorded figures left from top-5, which now follow top-6. Top-6 is the
top's run of record, and its IR maps are these:

.. image:: ../doc/images/rbf_tx_ir_vdd_top6.png
   :width: 45%

.. image:: ../doc/images/rbf_tx_ir_vss_top6.png
   :width: 45%


Top-5's IR maps, drawn by ``scripts/ir_map.py`` from its sign-off run's pin
voltages (red at 2.4% and above), show the drop gathered in the east strip
around the output alignment's late-clock buffers (1.98% on VDD, against
1.41% for top-3):

.. image:: ../doc/images/rbf_tx_ir_vdd_top5.png
   :width: 45%

.. image:: ../doc/images/rbf_tx_ir_vss_top5.png
   :width: 45%

What is left
------------

The worst remaining path in every run is ``sample_lane[0]`` to
``grp_data[88]`` in the dispatch. Its net ``u_deframer/u_dispatch/net5403``
runs 186 um from a BUFx16f in the channel between the rows at x = 90 um to
``place3261`` in the column channel at y = 173 um, with 0.37 ns of slew at
its load. The ECO's estimate on top-3's wires read it at +24 ps and routed
again it came out at -15 to -37 ps, so neither sizing nor the late clock
reaches it. The same net and five others like it (``place3490/A``, 0.44 ns,
from an AND2x2 in the west strip 55 um away) make up the slew misses. A
repeater at the crossing of the two channels, or a wire length limit that
makes repair split such nets where rows are free, is the fix that the next
build needs; neither was tried here.

A rebuild from a clean clone (clean-1)
--------------------------------------

``make signoff THREADS=8`` ran in a fresh clone of commit c484f0b with an
empty HOME and its own build folder, beside the ECO runs. The partition's
synthesis, floorplan, power grid, placement, clock tree, global route,
detailed route and final DEF came out byte for byte as route-4's (equal
SHA-256 of ``1_synth.v``, ``5_1_grt.odb``, ``5_route.odb`` and
``final.def``; the GDS differs only in its time stamp), and its sign-off run
ended ``SIGNOFF PASS rbf_antenna: 28 passed``, 2 h 38 min after the target started. The top's
clock tree and global-route databases then equalled top-3's, and the run was
stopped in the top's detailed routing to free the machine for top-6, so the
top's half of the target has still not run to its end.

Not run: the own checks on top-4; top-4's DRC and the sign-off items after it
was stopped.
