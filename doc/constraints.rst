Constraints
===========

Each level has one SDC that serves the three modes, ``flow/sdc/rbf_tx.sdc`` for
the top and ``flow/sdc/rbf_antenna.sdc`` for the antenna partition. The mode is
taken from ``SIGNOFF_MODE`` (``func``, ``shift`` or ``mbist``), as a Tcl or
environment variable, and is ``func`` when neither is set. Times are in ps and
capacitances in fF, as in the ASAP7 libraries. The limits that the constraints
must meet are locked in the sign-off limits of each level, and the sign-off
configuration adds the clock, reset, scan and partition ports that the lock
leaves out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` and ``mbist``
     - ``shift``
     - Level
   * - ``core_clk``
     - ``clk``
     - 904.22 ps
     - 10,000 ps
     - top and partition
   * - ``axil_clk``
     - ``axil_clk``
     - 1,808.44 ps
     - 10,000 ps
     - top
   * - ``tck``
     - ``tck``
     - 40,000 ps
     - 40,000 ps
     - top

``core_clk`` and ``axil_clk`` come from one source with their rising edges
aligned, so every path between them is timed as a synchronous path, and the
crossing check lists them as related clocks. ``tck`` is asynchronous to both.
Every clock has an uncertainty of 27 ps for setup and 8 ps for hold.

Cells and nets are derated by 5% early and late (0.95 and 1.05). The SRAM
macros (``fakeram*``) have only a typical view, so their cell delays are
derated by 10% instead, and their setup and hold times both grow by 10%
(``-cell_check`` at 1.10 early and late). Every input, clocks included, is driven by
``BUFx4_ASAP7_75t_R``, and every output carries 10 fF.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``scan_in``
     - ``scan_out``
   * - ``func``
     - 0
     - 0
     - 0
     - hold only
   * - ``shift``
     - 2,000 ps budget
     - 2,000 ps budget
     - 2,000 ps budget
     - 2,000 ps budget
   * - ``mbist``
     - 0
     - 0
     - 0
     - hold only

The values are set by case analysis. In ``shift`` no port is held, so
``scan_en`` is timed into the scan enable of every flip-flop, where it
switches between shift and capture. ``test_mode`` is high in ``shift``, but
with a constant on the test enable of a clock gate the timer stops the clock
at the gate, and every register behind it would go untimed. It is therefore
left free in ``shift``, the clock reaches every register, and the gates'
checks on ``test_mode`` are timed from its budget. Outside ``shift`` the scan ports have a
budget of 0 against the clock of their chain, and ``scan_out`` keeps only its
hold check. The ``mbist`` mode uses the same constraints as ``func``, because
the BIST controller and the SRAM collars run on ``core_clk``.

Top-level port budgets
----------------------

Input and output delays count from the mean clock arrival at the registers of
the level (``at_mean_arrival``). Before the clock tree is built they count
from the ideal clock. Every ``-min`` is 0. The time left inside is the period
less the budget, before uncertainty and derates.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func`` and ``mbist``
     - Left inside
   * - wideband input
     - ``s_wb_*``
     - ``core_clk``
     - 400 ps
     - 504.22 ps
   * - group input
     - ``s_grp_*``
     - ``core_clk``
     - 400 ps
     - 504.22 ps
   * - output
     - ``m_duc_*``
     - ``core_clk``
     - 450 ps
     - 454.22 ps
   * - control
     - ``s_axil_*``
     - ``axil_clk``
     - 720 ps
     - 1,088.44 ps
   * - test access
     - ``tap_*``
     - ``tck``
     - 16,000 ps
     - 24,000 ps in, 4,000 ps out

``tap_tdo`` and ``tap_tdo_en`` are launched on the falling edge of ``tck`` and
captured outside on the next rising edge, so the outputs of the TAP have
20,000 ps less the 16,000 ps budget. In ``shift`` every port other than the
TAP has 2,000 ps, against the clock of the logic behind it.

.. list-table::
   :header-rows: 1

   * - Ports in ``shift``
     - Clock
   * - ``s_wb_*``, ``s_grp_*``, ``m_duc_*``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
   * - ``s_axil_*``, ``scan_in[8]``, ``scan_out[8]``
     - ``axil_clk``
   * - ``tap_*``
     - ``tck`` (16,000 ps, as in the other modes)

The resets ``rst_n``, ``axil_rst_n`` and ``trst_n`` have no input delay in any
mode. Each enters its own synchronizer and is bounded by ``set_max_delay``.

Partition port budgets
----------------------

Every port of ``rbf_antenna`` is on ``core_clk`` and is registered inside the
partition beside its pin. The path from a top register to a partition register
therefore has one short end inside the partition and one long end at the top,
where the lanes of antennas 2 and 3 and the outputs of antennas 0 and 1 cross a
whole partition column on the reserved M6 tracks and on M7. The top gets the
larger share. Every input and output delay of the partition is 55% of the
period, so the partition keeps 45% for its pin-to-register and
register-to-pin paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Input and output delay (55%)
     - Left inside (45%)
   * - ``func``, ``mbist``
     - 904.22 ps
     - 497.32 ps
     - 406.90 ps
   * - ``shift``
     - 10,000 ps
     - 5,500 ps
     - 4,500 ps

``rst_n`` of the partition is a synchronous input. It leaves the top's reset
tree from a register, so it has the same budget as the data ports. The
sign-off configuration of the partition holds every port to these
percentages, so the budgets follow the period if it moves.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - case analysis 0 on ``test_mode``
     - ``func``, ``mbist``
     - It is static within a mode and low outside ``shift``.
   * - case analysis 0 on ``scan_en``
     - ``func``, ``mbist``
     - It is held low outside ``shift``.
   * - case analysis 0 on ``scan_in``
     - ``func``, ``mbist``
     - ``scan_in`` feeds only the scan multiplexers, which ``scan_en``
       holds closed.
   * - setup false path to ``scan_out``
     - ``func``, ``mbist``
     - Nothing samples ``scan_out`` outside ``shift``. Chains 0 to 7 end in
       antenna 3, far from the south pins, so a setup budget at the core
       period would serve no function. The hold check stays.
   * - ``set_max_delay -ignore_clock_latency 900`` and hold false path from
       ``rst_n``, ``axil_rst_n``, ``trst_n``
     - all
     - Asynchronous inputs into synchronizers. 900 ps is the longest bound
       that the specification allows.
   * - ``set_max_delay -ignore_clock_latency 900`` and hold false path
       between ``tck`` and ``core_clk``, both ways
     - all
     - The crossings below pass synchronizers or are qualified by a
       synchronized signal, so only their delay needs a bound.

The partition has only the case analysis. Every exception in the SDC has its
reason in a comment beside it.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Modes
   * - ``rst_n``
     - outside
     - ``core_clk``
     - synchronizer, three stages
     - ``func``, ``mbist``
   * - ``axil_rst_n``
     - outside
     - ``axil_clk``
     - synchronizer, three stages
     - ``func``, ``mbist``
   * - ``trst_n``
     - outside
     - ``tck``
     - reset, asynchronous assertion, two stages for the release
     - ``func``, ``mbist``
   * - the three resets
     - outside
     - as above
     - not verified by structure, because the later stages shift scan data
     - ``shift``
   * - BIST start request
     - ``tck``
     - ``core_clk``
     - synchronizer, three stages
     - all
   * - BIST start mirror, busy and done
     - ``core_clk``
     - ``tck``
     - synchronizer, two stages
     - all
   * - 26 BIST fail bits
     - ``core_clk``
     - ``tck``
     - qualified by the synchronized done
     - all
   * - BIST done mirror
     - ``tck``
     - ``core_clk``
     - synchronizer, three stages
     - all

The start request is a level that the TAP holds until the mirror of the
synchronized request comes back. The fail register is loaded only as the
done toward the TAP rises, and only while the TAP's synchronized done,
mirrored back, is low. No reset clears it, so it holds whenever the TAP
captures it under the synchronized done. Paths
between ``core_clk`` and ``axil_clk`` are not crossings, and no path joins
``tck`` and ``axil_clk``.

Flow constraints
----------------

The physical flow reads ``flow/sdc/rbf_tx_flow.sdc`` and
``flow/sdc/rbf_antenna_flow.sdc``. Each sets ``flow_timing`` and reads the
sign-off SDC of its level in ``func``, with ``scan_en`` and ``test_mode`` left
free, so that placement, clock tree synthesis and repair also fix hold on the
scan paths. ``scan_en``, ``test_mode`` and ``scan_in`` then have a budget of 0
against their clocks, and their hold is repaired like that of any other port.
The setup of ``scan_en`` and ``test_mode`` is cut in the flow, because they
switch only between modes or, for ``scan_en``, in ``shift``, where the
sign-off times it at the 10 ns shift clock. The flow SDC sources its sibling in
``flow/sdc``, and falls back to the folder of ``SDC_FILE`` when the flow reads
a copy of it.

The timing views of the partition are written with ``view_timing`` set to 1.
The clock port then has no driving cell, because ``write_timing_model`` would
add its delay to every arc of the view. The views are written in ``func``,
where ``scan_en`` is held, so they carry no check at the partition's
``scan_en`` pin. In ``shift``, ``scan_en`` is timed from that pin by the
partition's own sign-off and across the hierarchy by the flat timing check.

``write_timing_model`` gives each output one clock-to-output arc, from the
latest arrival, and the top times hold with that arc as well. The earliest
arrival comes sooner by the smaller pin capacitances of the min analysis, 10
to 12 ps at the partition's outputs at FF, so the top's hold through the views
read up to 8 ps better than flat timing. The fast view, where hold binds, is
therefore written with every clock-to-output arc moved back to the earliest
arrival, measured in the same session without derates or output loads
(``flow/scripts/timing_view.tcl``). The slow and typical views keep the
latest arrival, which setup needs.

Port budgets follow the clock tree, so the flow reads the SDC again after the
tree is built (with ``clock_tree_built`` set), and before timing repair.
