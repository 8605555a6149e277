Second layout: tree, SRAM rows and hold ECO
===========================================

The clean-checkout sign-off (``clean_checkout.rst``) left setup at -30.3 ps on
the loop gain paths, hold at -8.5 ps on scan and shift paths, and two M4
spacing markers at the SRAMs. Three things changed in the flow, and the
design went from the floorplan to sign-off again in variant ``base``. The RTL is
unchanged (frozen at ``ef5abd2``).

* Commit ``baa3fe6``: the register clock gate becomes ICGx4 and the register
  file's gates ICGx2 before the tree is built, and the balancing step clocks
  the loop gain gate 30 ps ahead (``GATE_CLOCK_ADVANCE``). Judged on the clean
  checkout's placement, the tree's repair ended at -24.5 ps against -65.0 ps,
  and global route at -40.9 ps (TNS -156 ps) against -70.4 ps (TNS -372 ps).
  The launch clock of ``kp`` had reached 340 ps through both gates and two
  buffer levels, 62 ps after the capture clock of the products.
* Commit ``f38fddb``: the north SRAM row stands 0.96 um above the south row.
  Abutted, the lowest pins of the north SRAMs lay 24 nm above the M4
  obstruction of the SRAMs below.
* Commit ``f5b6743``: the ECO stage repairs hold at FF and SS by swapping cells
  to the next slower threshold voltage of the same footprint, where their
  setup slack at that corner is above 250 ps, and then repairs setup at SS.

Stages
------

==========================  ==========  =========  ==========  =========  ====  =========
stage                       WNS (ps)    TNS (ps)   hold (ps)   overflow   DRC   time
==========================  ==========  =========  ==========  =========  ====  =========
placement, repair           -2.9        -3.5       n/a         n/a        n/a   19 min
tree, setup repair          -13.9       n/a        n/a         n/a        n/a   19 min
hold repair (fast)          n/a         n/a        +14.9 (FF)  n/a        n/a   3 min
global route, repair        -28.1       -89        n/a         0          n/a   25 min
detailed route              n/a         n/a        -1.5 (FF)   n/a        0     60 min
ECO, hold then setup        +1.5        0          +0.7 (FF)   n/a        0     about 15 min
==========================  ==========  =========  ==========  =========  ====  =========

Detailed route and the ECO are timed with extracted parasitics in sessions of
one corner each. Setup at SS was first read after the FF hold swaps, so the
detailed route row has no setup figure of its own. Hold repair after the tree took 2,081 buffers, against 2,531
in the first pass. The router ended with no marker. The hold ECO swapped two
flops from SLVT to LVT (``g_band[2].u_correlator.tone_active_q[3]`` and
``u_delay_estimator.u_cordic.g_pair[1].g_full.y_q[17]``), and the SS hold and
setup passes found nothing to swap.

Sign-off
--------

``signoff run signoff/lafayette_cdr.toml -D variant=base -j 8 --record`` on
the final database of ``f5b6743`` passed every check it measures. It ended
``SIGNOFF FAIL`` only because three rows of ``signoff/pending`` (setup, hold,
M4 spacing) no longer covered a miss::

    FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row
    FAIL  routing      fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
    SIGNOFF FAIL lafayette_cdr (not signed off): 26 passed; failed: routing, slack

Those rows are removed, and ``runs/signoff.csv`` holds this run's figures. A
second run on the same database, with the updated ``signoff/pending`` and
without ``--record``, ended::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS lafayette_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rows left in ``signoff/pending`` are the project's own: the power ratios
and the looser cell count of the locked limits.

==============================  ====================================  ===================================
item                            first layout (clean checkout)         second layout (``f5b6743``)
==============================  ====================================  ===================================
setup at SS                     -30.3 ps, 5 endpoints                 +1.5 ps
hold at SS, TT, FF              -6.9, -7.3, -8.5 ps                   +5.3, +4.1, +0.3 ps
setup at TT                     +187.3 ps                             +183.7 ps
router markers                  2 (M4 spacing)                        0
DRC, LVS                        pass                                  pass
IR drop, VDD and VSS            0.79%, 0.90% (estimates)              0.79%, 0.92% (estimates)
power at TT, ``test=workload``  25.68 mW (estimate)                   25.51 mW (estimate)
placed cells, cell area         55,718, 6,964 um2                     55,327, 6,938 um2
utilization, routed             60.60%                                60.44%
clock skew, port skew (SS)      58.1 ps, 31.7 ps                      50.0 ps, 27.1 ps
==============================  ====================================  ===================================

Power and IR drop rest on the typical-only SRAM view and on 3 mW for each
SRAM, so they are estimates. Setup and hold at FF pass with little margin
(1.5 ps and 0.3 ps), so a change to the layout must be signed off again.

Own checks
----------

The hand-off views and the own checks ran with the same arguments that
``make signoff`` gives them, beside the sign-off run, on the same database:

=======================  ==================================================  ======
check                    result                                              status
=======================  ==================================================  ======
``check-startup``        no control output unknown in 2,400 cycles           pass
``check-scan-shift``     8 chains of 3,541 flops, 1,338 shifts               pass
``check-floorplan``      1.2512, 55.93% at sizing, clean                     pass
``check-cells``          SLVT 14.30% of 55,327, gated flops 95.79%           pass
``check-clock``          port registers within 27.1 ps of the mean at SS     pass
                         (scan and reset within 13.8 ps), 17.0 ps at FF
``check-power``          two-band 83.3%, idle 22.9% of 12.947 mW (TT,        fail
                         estimates)
=======================  ==================================================  ======

The sized register clock gate brought the ``reg_clk`` port registers to the
core clock's mean (280.6 ps against 280.9 ps at SS, where the first layout
had 293.3 ps), which closed the port-register skew of the reset synchronizer
and the AXI handshake flops.

Power split of this layout (``check-power``, TT, estimates):

=======================  =========  =========  ========
unit (mW)                full load  two-band   idle
=======================  =========  =========  ========
bands 0 to 3             4.916      2.782      0.636
symbol detector          4.989      4.996      0.665
loop filter              1.208      1.204      0.029
clock root               1.114      1.114      1.114
other units              0.720      0.694      0.526
standard cells           12.947     10.790     2.970
=======================  =========  =========  ========

The ratios are as in ``power_states.rst``: the symbol loop takes 48% of full
load in both states, and the clock root alone is 8.6% of full load in idle.

Not run: ``make signoff`` as one command on this layout (its steps ran as
above), the own checks' bad cases on this database, and a clean clone of
``f5b6743``.
