Final layout: clean-checkout sign-off
=====================================

The final layout carries the present RTL (input isolation, carry-save stage
and kept prefix adder in the history sums) and the flow of the power work:
the smaller clock tree buffers, hold repair behind the isolation gates, each
SRAM led against its own sums, and the ECO stage's leakage pass. It was built
three times from a clean clone with ``make signoff SIGNOFF_ARGS=--record``.
The first build found two misses that the ECO stage now repairs, and the
third is the one that is signed off.

===========  ===============================================  ==========================================
commit       change                                           result of ``make signoff``
===========  ===============================================  ==========================================
``c388790``  flow and RTL of the routed trial ``pfx``         setup -3.3 ps at SS, ``check-clock``
                                                              fails at SS, everything else passes
``2d84486``  ECO setup pass may swap the capture flop         stopped, the clock miss was found first
``0f30c0e``  ECO clock pass, LVT and SLVT gate models         see Sign-off below
===========  ===============================================  ==========================================

Every stage up to the ECO gave the same figures in each build at the same
thread counts, so the fixes were judged on the routed database of the first
build and then rebuilt from the clean clone.

Stages
------

====================================  =========  ========  =========  ========  ====  =======
stage                                 WNS (ps)   TNS (ps)  hold (ps)  overflow  DRC   time
====================================  =========  ========  =========  ========  ====  =======
placement, repair                     -0.3       -0.3      n/a        n/a       n/a   9 min
tree, setup repair                    -8.6       n/a       n/a        n/a       n/a   6 min
hold repair (fast)                    n/a        n/a       +15.0 FF   n/a       n/a   1 min
global route, repair                  -24.7      -67       n/a        0         n/a   10 min
detailed route, extracted             -3.5       -3.5      +9.0 SS    n/a       0     32 min
ECO, clock, leakage, hold and setup   +1.1       0         +0.01 FF   n/a       0     10 min
====================================  =========  ========  =========  ========  ====  =======

Placement and the tree stage gave exactly the figures of ``pfx`` (runs
``README.rst``). The times are those of the clean build of ``0f30c0e``, whose
router needed 32 minutes at 8 threads and ended with no marker. The leakage
pass swapped 3,528 SLVT cells to LVT and 3,425 LVT cells to RVT, and the hold
passes found nothing to swap.

Setup at SS
-----------

After routing, one endpoint missed by 3.3 ps: the CORDIC's pair 0, from
``g_pair[0].y[32]`` to ``g_pair[0].g_full.x_q[32]``, with 771 ps of logic in
23 levels, all SLVT already. The launch flop is clocked through
``rotate_clk`` and the capture flop through ``pair_clk``, and the rotate branch
arrives 73 ps after the pair branch at SS with OCV (331.5 against 258.4 ps).
The tree stage balances each gate against the free flops in steps of a whole
tree buffer, and on placement estimates the rotate group was only 26 ps late.

The ECO setup pass swapped only logic cells, so it found nothing to do. It now
also swaps the capture flop of a failing path to its SLVT twin, whose setup
time at SS is 20.5 ps against 31.7 ps for ``SDFHx2_ASAP7_75t_R``:

::

    ECO setup at slow, round 0: 4 failing paths, 1 cells swapped
    ECO setup at slow, after repair
    worst slack max 1.08

The capture flop's hold slack at FF fell from 32.0 to 26.4 ps. The next path,
into ``x_q[33]``, is the worst at +1.1 ps. Launch flops are left alone, because
a faster clock-to-output would shorten hold paths after the hold passes ran.
The cause, the rotate branch's lateness, would need the tree stage to balance
gates against the groups that they feed, which was not attempted.

Port-register skew
------------------

``check-clock`` on the first build failed at SS. Forty of the 611 ``clk``
port registers lay beyond 30 ps of the mean: band 1's per-tap offset registers
39.0 ps late, behind a gate that sits after two delay buffers, and twenty of
the detector's capture registers 30.7 ps early.

::

    FAIL: clk port register g_band[1].u_correlator.tap_offset_q[0][22]$_DFF_P_ arrives at 326.5 ps, +39.0 ps from the mean of 287.4 ps
    FAIL: clk port registers beyond 30 ps of the mean at slow: 40 of 611, worst 39.0 ps

The tree stage moves a gate up its branch in steps of 40 to 55 ps at SS, and
judges on placement estimates, so a group can be left up to half a step off.
Sign-off's own ``clocks`` check passed, since its bar is looser than the
specification's 30 ps.

The ECO stage now starts with a clock pass at SS. It finds the port
registers as ``check-clock`` does (with ``scan_en`` held low) and swaps the
gate of a late register, or the buffers below it, to a faster threshold
voltage, and the clock buffer of an early register to a slower one, one step
a round, until each lies within ``ECO_PORT_SKEW_PS`` (29 ps) of its clock's
mean. A first try with 25 ps swapped 40 cells, slowed most of the detector's
capture tree, and left setup at -14.4 ps, so the margin is 1 ps. With 29 ps
the pass swapped band 1's config gate to ``ICGx1_ASAP7_75t_L`` and five of
the detector's leaf buffers to RVT:

=========================================  ===================  ===================
``check-clock``                            first build          with the clock pass
=========================================  ===================  ===================
``clk`` port registers at SS, offsets      -30.7 to +39.0 ps    -28.6 to +28.3 ps
``clk`` port registers at FF, worst        22.0 ps              18.0 ps
``reg_clk`` port registers, SS and FF      28.6 and 16.3 ps     28.6 and 16.3 ps
``clk`` flops at SS, mean and skew         287.4 ps, 81.7 ps    287.5 ps, 79.6 ps
verdict                                    FAIL at SS           PASS
=========================================  ===================  ===================

The power and scan shift simulations model every clock gate with one Verilog
model. The LVT gate stopped ``check-power`` on the kit's statetable until the
model covered every threshold of the three gate sizes (``0f30c0e``).

Hold at FF
----------

Hold at FF is +0.01 ps, on a scan link from ``g_band[1].u_correlator.tone_active_q[2]``
straight into the SI pin of ``nco_q[6]``, with no cell between them. The
capture flop's gate branch arrives 26 ps after the launch flop's, and the
8 ps of hold uncertainty in the constraints is already inside the figure.

Power
-----

``check-power`` on the final database with its SPEF, at TT (estimates, on
the typical-only SRAM view, with multiplier power from zero-delay activity):

=============================  ==========  =========  ========  =============
run                            std cells   leakage    share     limit
=============================  ==========  =========  ========  =============
full load                      11.384 mW   0.067 mW   100%      n/a
two-band load                  6.635 mW    0.069 mW   58.3%     75%
idle                           1.655 mW    0.091 mW   14.5%     15%
two-band, symbols each cycle   9.276 mW    0.069 mW   81.5%     for reference
=============================  ==========  =========  ========  =============

The every-cycle row comes from the cases of ``model/generate_cases.py
--two-band-every-cycle``, simulated on the ECO trial's final database, whose
netlist is byte for byte that of the clean build. The idle margin is 0.05 mW.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``0f30c0e``
(beside the project's locked limits, so that ``lock`` ran) took 99 min 41 s on
this machine with nothing else running: 76 minutes of flow to GDS, 9 minutes
of hand-off views and their check, 13 minutes of project checks and 9 minutes
of sign-off. Every project check passed (``check-views``, ``check-startup``,
``check-scan-shift``, ``check-floorplan``, ``check-clock``, ``check-cells``
and ``check-power``), and the sign-off run ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lafayette_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable because ``--record`` wrote this run's figures
to ``runs/signoff.csv``. The final netlist is byte for byte the one that the
ECO trial on the first build's routed database gave.

================================  ====================================  ===================================
item                              second layout (``f5b6743``)           final layout (``0f30c0e``)
================================  ====================================  ===================================
setup at SS, TT, FF               +1.5, +183.7 ps, n/a                  +1.1, +106.9, +159.0 ps
hold at SS, TT, FF                +5.3, +4.1, +0.3 ps                   +20.6, +10.1, +0.01 ps
router markers                    0                                     0
DRC, LVS                          pass                                  pass
IR drop, VDD and VSS              0.79%, 0.92% (estimates)              0.72%, 0.73% (estimates)
power at TT, ``test=workload``    25.51 mW (estimate)                   23.93 mW (estimate)
placed cells, cell area           55,327, 6,938 um2                     55,262, 6,809 um2
synthesized cells                 48,698                                51,394
utilization, routed               60.44%                                59.65%
clock skew, port skew (SS)        50.0 ps, 27.1 ps                      79.6 ps, 28.6 ps
idle, two-band (TT)               22.9%, 83.3% (estimates)              14.5%, 58.3% (estimates)
================================  ====================================  ===================================

TT setup is set by the input path from ``sym_valid`` through the isolation
gates to the detector's capture registers (+106.9 ps), which the second layout
did not have.

Release run
-----------

The release commit ``9b0ec90`` changes only documents and ``runs/signoff.csv``
after ``0f30c0e``. ``make signoff SIGNOFF_ARGS=--release`` from a clean clone
of it took 103 min 11 s, with the CI test sharing the machine for its first
14 minutes, and gave the same figures. With the release bars applied and the
record compared::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS lafayette_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commit is tagged ``v1.0``.

Not checked, or left alone
--------------------------

* The tree stage still balances gates against the free flops in whole buffer
  steps. The flop skew at SS grew from 50.0 to 79.6 ps with the smaller tree
  buffers, and the ECO clock pass repairs only the port registers.
* ``check-clock`` runs at SS and FF only. Sign-off's ``clocks`` check measured
  the port registers at TT too (21.4 ps for ``clk``).
* DRC ran on 36 of 180 windows, and 14,300 markers in 16 rules that stock
  blocks also break were not judged. The kit has no LVS deck and no antenna
  rules.
* The views carry one SPEF, because the platform's extraction rules hold one
  model.
