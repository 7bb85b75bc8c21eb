Run final-7: M7 straps to the die edge, and the deck over the whole die
=======================================================================

Final-6's top GDS broke M7.AUX.3 (M7 may not bend) at y = 217.384 and
217.448 um, where the sign-off run's sampled DRC windows did not look. The
places came from the power grid stage: pdngen cuts each M7 strap at its last
via, and over the north row that via is a V6 array onto a partition's
topmost M6 wire, whose M7 cover reaches 11 nm past the cut::

  M7 strap  (109.552,1.833;109.968,217.448)
  V6 cover  (109.656,217.405;109.968,217.459)

A scratch top build showed four such notches at its power grid stage
(x = 109.656, 131.016, 316.056 and 337.416 um) and none once the M7 stripes
were given ``-extend_to_boundary`` (c33d92b); only the M7 strap ends differ
in the stage's DEF.

The same report said that the deck misses gaps at short edges. The design
rule manual sets the spacing of M1 to M3, and of M8 and M9, by the lengths
of the two facing edges, and the deck keeps a marker of such a class only if
it touches no edge of another length, which at a line end it nearly always
does. Two new own checks (ed72218) run the flow's deck over each level's
whole metal from M2 up (``make check-drc-metal``) and measure those gaps
(``make check-metal-spacing``).

How it ran
----------

Final-7 is the first run from an empty build folder to the end since the
machine was replaced: ``make abstract-antenna`` and then ``make
abstract-top`` at c33d92b, every OpenROAD stage at eight threads. The
partition's views, figures and sign-off are those of final-6 (setup
+11.83 ps, hold +8.09 ps, skew 64.4 ps, 20.4% SLVT), since none of its
inputs changed. The top's inputs differ from final-6's in the M7 strap ends
alone.

The partition
-------------

``make abstract-antenna`` rebuilt it in 92 minutes. Its final stage reported
the figures of final-6 to the hundredth of a picosecond::

  final: setup WNS 11.83 ps TNS 0.0 ps, hold WNS 8.09 ps TNS 0.0 ps
  final: core_clk at slow, 5766 registers, latency 215.5 to 279.9 ps (mean 240.6), skew 64.4 ps, port registers within 19.7 ps of the mean

and its sign-off (``signoff run --record``, at c33d92b) gave::

  SIGNOFF PASS rbf_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with figures equal to those already in runs/signoff.csv. Of the own checks,
``check-drc-antenna``, ``check-reset-x`` and ``check-skid-equivalence``
passed on this build, and the two new ones ran on its GDS:

* ``check-drc-metal``: the deck over the whole partition, M2 to M6, in 19
  minutes at three cores; 109,249 markers, all of the counted rules
  (M4.S.3 70, M4.S.4 34, M4.S.5 1,588, M5.S.5 76, V2.M3.AUX.2 72,788,
  V4.M5.AUX.2 9,372, V5.M6.AUX.2 23,001, and M4.W.3 2,320, each on a kit
  SRAM pin): pass;
* ``metal_spacing.py`` on M1 to M3: 16,572 gaps under the rule, below.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps), final-6
     - Setup WNS (ps), final-7
     - Hold (ps), final-7
     - Notes on final-7
   * - tree
     - +11.43
     - +11.43
     - +14.50
     - as final-6
   * - global route, after repair
     - -42.28
     - -61.67
     - +9.61
     - the M7 strap ends are the only changed input
   * - detailed routing
     - not timed
     - not timed
     - not timed
     - 1 marker (``scan_chain[20]``), routed again by the ECO
   * - ECO, before its repair (extracted)
     - -44.21
     - -35.77
     - -18.99
     - 113 repeaters on long wires, 22 registers clocked later
   * - ECO, its estimate after repair
     - +20.15
     - +26.46
     - +12.02
     - 481 cells added and 46 resized; routing 0 markers, so no marker step
   * - second round, before its repair (extracted)
     - -0.46
     - +3.37
     - +5.29
     -
   * - second round, its estimate after repair
     - +9.37
     - +10.69
     - +5.29
     - 14 cells added and 3 resized, 32 nets routed again
   * - second round, detailed routing
     - 0 markers
     - **78 markers**
     -
     - the stage failed

The second round's routing stopped once on a pin without an access point
(DRT-1231 on ``u_deframer/u_dispatch/word[3]``'s SE pin, whose net was then
routed again, as the ECO's procedure does) and ended with 78 metal spacing
markers on M1 and M2, every one between a clock net of the tree and a rail::

  violation type: Metal Spacing
        srcs: net:clknet_0_clknet_tap_channel_1 net:VDD
        bbox = (44.0820, 113.6790) - (44.1180, 113.6970) on Layer M1

The nets carry the tree's double-spacing rule (``CTS_NDR_3``), which the
router could not keep beside the rail at their pins. The second round now
routes once more the nets that hold markers, with the non-default rule
taken off a net whose marker is on M1 or M2 (33ede07). That step ran on the
stage's written database in a session of its own, with the same procedure:
28 nets were routed again and the routing ended with 0 markers (46
violations after its first pass, 0 after its last). The session then ended
before the top's final stage, so the top of final-7 has no final database,
GDS, sign-off or own checks, and its M7 bends are known to be gone only from
the power grid stage.

Gaps at short edges
-------------------

The partition's final GDS, measured by ``scripts/metal_spacing.py`` on M1
to M3 with the kit's cells split off on M1 (5 minutes on one core)::

  M1.S.2  25 nm  9734 gaps, smallest 18.0 nm
  M1.S.4  31 nm  3901 gaps, smallest 19.0 nm
  M1.S.5  31 nm  1866 gaps, smallest 18.0 nm
  M1.S.6  20 nm   656 gaps, smallest 19.2 nm
  M3.S.2  25 nm   415 gaps, smallest 21.0 nm
  metal_spacing: FAIL, 16572 gaps under the rule

The kit's cells alone show none. Of the M1 gaps, 15,474 touch one of the
router's V1 via pads on a cell pin and the rest lie beside one: the pad
reaches past the pin, and the technology LEF asks 18 nm on M1. The M3 gaps
are 21 nm from the ends of the 90 by 34 nm M3 pads of pdngen's M2 to M5 via
stacks, whose 34 nm ends count as short edges, while the router keeps the
LEF's 18 nm. A DEF-only stream of the routed partition had shown M2 gaps at
standalone V2 pads as well; in the GDS those pads merge with the cells' own
M2, and M2 has no gap.

A trial raised the router's end-of-line rule on M2 and M3 to the manual's
25 nm for edges up to 36 nm long (end-of-line width 37 nm, no within or
parallel-edge condition) on the partition's routed database of this run, and
routed it again with the ECO's procedure at four threads. The first pass
found 421 violations, about the 415 M3 gaps measured, and the second
mended 4 (417) in 16 minutes, so it was stopped without showing whether
more passes would mend them. It is not part of the flow.

What remains
------------

* The top of final-7: its final stage from the second round's database, now free of markers,
  GDS, sign-off and own checks, including the whole-die DRC that shows the
  M7 bends gone from the routed top.
* The gaps at short edges on M1 and M3, a row of ``signoff/pending``.
* The rows that final-6 left: the DRC deck's M4.W.3 ``tool:`` row and the
  surviving mutants.
