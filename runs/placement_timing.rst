Placed timing and the ABC mapping script
========================================

The one-tap design placed with the flow's default ABC script (``ps1``) missed
setup by 89 ps, against the allowance of 47 ps (5% of 941 ps). Endpoints grouped
by register, worst slack first, from the project's own report on the placed database::

    tns max -15172.25
    wns max -89.18
    u_delay_estimator.u_cordic.g_pair[*].g_full.y_q[33]       6    -89.2
    u_loop_filter.proportional_q                              5    -89.0
    u_delay_estimator.u_cordic.g_pair[*].g_full.y_positive_q  6    -83.7
    u_delay_estimator.u_cordic.y_negative_q                   1    -78.6
    g_band[*].u_history.sum_i[31]                             4    -58.3

The worst path runs through 30 cells of AO21 and AO22 from one CORDIC stage's
y register to the next stage's sign flop. The Kogge-Stone carry tree that
synthesis builds had been remapped by the default script (``&if -K 6`` and
``&nf``, which map for area) into a near-ripple chain. The same happened to the
loop filter's 16x8 multiplier and the running-sum adders.

The next run took the flow's other script (``ABC_AREA = 1``), whose ``map -B 0.9``
maps for delay with area recovery, and placed again (``ps1abc``).

=========================  ===========  ============
figure                     ``ps1``      ``ps1abc``
=========================  ===========  ============
synthesized cells          48,702       53,716
standard-cell area (um2)   6,597        6,349
placed cells               52,443       54,054
WNS at placement (ps)      -89.2        +25.3
TNS at placement (ps)      -15,172      0
utilization                57.9%        56.1%
SLVT share of synthesis    17.6%        26.3%
=========================  ===========  ============

Placed timing now meets the period with ideal clocks, so the trial netlist is
within the 5% allowance.

The SLVT share after synthesis (14,123 of 53,712 cells) is above the 25% limit.
It falls as placement adds LVT and RVT buffers, but it is not yet measured on a
placed or routed database. The Vt swap by slack after routing is the planned
remedy and stays open.
