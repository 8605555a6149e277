Release 1.1: clean-checkout sign-off
====================================

Release 1.1 is commit ``4e03e83``. It keeps 1.0's RTL, constraints and
floorplan, and replaces the clock tree (``clock_tree_designs.rst``,
``clock_wire_fit.rst``):

* the project's own bottom-up tree (``flow/clock_tree.tcl``) in place of the
  stock tree builder and 1.0's gate moves, with clock buffers all LVT and gates
  all RVT;
* clock wires estimated at 19.3 ohm/um and 0.135 fF/um before routing, fitted
  to the extracted arrivals of a routed tree;
* clock slew held to 58 ps at SS in the tree stage, with the bands'
  configuration and tone gates driving their flops through one ``BUFx12f``;
* the detector's capture registers led 15 ps (1.0: 20 ps);
* the scan chains stitched again along the tree (``scan_chains_tree.tsv``);
* no clock pass in the ECO stage, so no clock cell changes after routing.

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of ``4e03e83``
placed beside the locked limits, so that ``lock`` ran. It took about 94
minutes, in one piece, and every stage gave exactly the figures of flow variant
``t17``, built from the same placement (``3_place.odb``, the final netlist
and the final DEF byte for byte the same). The layout and tree pictures
(``final.png``, ``tree_release_1_1.png``) were drawn from ``t17``. The sign-off run ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS lafayette_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable because ``--record`` wrote the run's figures to
``runs/signoff.csv``. Of the project's checks, ``check-views``,
``check-startup``, ``check-scan-shift``, ``check-floorplan``, ``check-cells``
and ``check-power`` passed, and ``check-clock`` failed at SS::

    FAIL: clk flop skew at slow from u_delay_estimator.product_sum_q[28]$_SDFF_PN0_ at 244.6 ps to u_mm_detector.term_q[0][47]$_SDFF_PN0_ at 286.7 ps is 42.1 ps, above 40 ps

``make signoff`` then ended with ``failed: check-clock``. The miss is listed
in ``signoff/pending``, so the release run with ``--release`` was not made.

Stages
------

======================================  =========  =========  ========  ====  =======
stage                                   WNS (ps)   hold (ps)  overflow  DRC   time
======================================  =========  =========  ========  ====  =======
placement, repair                       -0.34      n/a        n/a       n/a   n/a
tree, setup repair                      +0.08      n/a        n/a       n/a   4 min
hold repair (fast)                      n/a        +15.02 FF  n/a       n/a   2 min
global route, repair                    -7.7       n/a        0         n/a   12 min
detailed route, extracted               +3.03      n/a        n/a       0     12 min
ECO, leakage, hold and setup passes     +6.39      +5.67 FF   n/a       0     n/a
======================================  =========  =========  ========  ====  =======

The leakage pass swapped 3,583 SLVT cells to LVT and 3,483 LVT cells to RVT,
the hold passes one cell, and the setup pass one.

1.0 against 1.1
---------------

Both from a clean clone with ``make signoff``; power at TT with each run's
activity, on the typical-only SRAM view (estimates).

===========================================  ==================  ==================
figure                                       1.0 (``0f30c0e``)   1.1 (``4e03e83``)
===========================================  ==================  ==================
full-load standard-cell power                11.384 mW           10.399 mW
of which the clock network                   2.283 mW            1.294 mW
two-band share of full load                  58.3%               58.1%
idle share of full load                      14.5%               13.9%
idle clock network                           0.736 mW            0.524 mW
sign-off ``power_mw`` (SRAMs at 3 mW)        23.93 mW            22.95 mW
``clk`` flop skew, SS                        79.6 ps             42.1 ps
``clk`` flop skew, TT                        not measured        34.8 ps
``clk`` flop skew, FF                        42.7 ps             35.0 ps
port registers, worst offset, SS             28.6 ps             25.7 ps
port registers, worst offset, TT             not measured        15.8 ps
port registers, worst offset, FF             18.0 ps             20.7 ps
``clk`` mean insertion, SS                   287.5 ps            269.0 ps
``reg_clk`` mean insertion, SS               294.9 ps            269.9 ps
worst flop clock-pin slew, TT                within 60 ps        43.5 ps
setup at SS, TT, FF                          +1.1, +106.9,       +6.4, +107.3,
                                             +159.0 ps           +153.9 ps
hold at SS, TT, FF                           +20.6, +10.1,       +7.8, +11.4,
                                             +0.01 ps            +5.7 ps
placed cells, cell area                      55,262, 6,809 um2   54,423, 6,696 um2
static IR drop, VDD and VSS                  0.72%, 0.73%        0.71%, 0.69%
===========================================  ==================  ==================

The flop skew leaves out the groups led on purpose (SRAMs, loop gain
registers, detector capture registers), in both columns as ``check-clock``
now measures it. Port registers are the worst over both clocks.

Hold buffers by input pin group (``make hold-count`` on each final database;
the ECO stage adds none, so the tree stage's count stands):

========================================  =======  =======
source                                    1.0      1.1
========================================  =======  =======
symbol pins, behind the isolation gates   516      650
symbol pins, other                        11       39
register port                             48       50
sample pins                               2        2
control pins                              5        4
scan pins                                 30       19
flop to flop (scan links and registers)   952      358
total                                     1,564    1,122
========================================  =======  =======

The scan links between gate branches fell with the second stitch, which took
most of the flop-to-flop buffers. The symbol pins gained 162, because the
detector's capture registers are led 15 ps instead of 20 ps and lie about 14
ps ahead of the mean after routing, where 1.0's lay up to 30 ps ahead.

Worst paths
-----------

* Setup at SS, +6.4 ps: from ``u_regfile.g_tone[3].word_q[2]`` (``reg_clk``) to
  ``g_band[3].u_correlator.tap_offset_q[0][22]`` (``clk``), a band's tone
  configuration into its tap offset. The launch register sits below the
  register clock gate and its own ``ICGx1`` gate; the capture register below
  the band's configuration gate, which drives its flops through the
  ``BUFx12f`` that holds their slew. The next is a CORDIC stage between pairs 1
  and 2 (+6.8 ps).
* Hold at FF, +5.7 ps: a scan link from
  ``u_delay_estimator.u_cordic.g_pair[4].g_full.x_q[17]`` to the SI pin of
  ``g_band[2].u_correlator.accumulator_q[0][40]``, with nothing between them.
  The two flops lie below different gates (pair 4's and band 2's accumulator
  gate), so the link is one of those that the second stitch could not keep
  within a branch. 8 ps of hold uncertainty is inside the figure.
* Flop skew at SS, 42.1 ps: from the delay estimator's product registers
  (244.6 ps) to the detector's term registers (286.7 ps). The first sat 16 ps
  ahead of the mean already at the tree stage; the second came 13 ps later
  than the tree stage's estimate after routing (``clock_tree_designs.rst``).

Targets
-------

===  ===============================================  =========================================
#    target                                           1.1
===  ===============================================  =========================================
1    full-load power at most 10.4 mW                  met, 10.399 mW (estimate)
2    idle at most 15%, two-band at most 75%           met, 13.9% and 58.1%
3    flop skew at most 40 ps at SS and FF             **missed at SS, 42.1 ps**; FF 35.0 ps
4    port registers within 30 ps at SS, TT, FF by     met, 25.7 / 15.8 / 20.7 ps; no clock cell
     the tree; one threshold for clock buffers        changed after routing; all LVT
5    mean ``clk`` insertion at SS below 287.5 ps      met, 269.0 ps; hold buffers counted above
6    setup at SS and hold at FF no thinner than       met, +6.4 and +5.7 ps
     1.0's
7    everything else as at 1.0                        met but ``check-clock``; SIGNOFF PASS
===  ===============================================  =========================================

The two-band share with symbols in every cycle (81.5% on 1.0's layout) was
not measured again.

Not checked, or left alone
--------------------------

* The flop skew at SS. The tree stage's balance leaves some gates a few ps
  beyond its 8 ps tolerance and did not delay the delay estimator's product
  gate, and routing adds about 5 ps of scatter per flop that the fitted wire
  estimate cannot predict. A balance on global-route parasitics, before
  detailed routing, was not tried.
* The kept bad cases of the clock, cell, view, power and scan shift checks
  ran on 1.1's final layout in the same clean clone after the sign-off run
  (``make test-check-clock`` and the others), and each check refused its case.
* Gates stay where placement put them, next to their enable logic.
* The slew limit of the tree stage (58 ps at SS) was set from two routed runs,
  not derived; it left 16 ps to spare at TT on this layout.
