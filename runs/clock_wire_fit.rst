Clock wire estimate fitted to the routed tree
=============================================

The tree stage builds and balances the clock tree on placement estimates. Up to
release 1.1's first routed tree (variant ``t11``), every stage before routing
estimated clock wires with M5's figures (19.3 ohm/um, 0.172 fF/um). Sign-off
extraction of ``t11`` showed the estimate wrong in two ways that the tree could
not see:

* it read the flops 21 ps late on average (mean ``clk`` insertion 292.1 ps at
  the tree stage, 266.7 ps extracted), and
* it did not read every branch alike. The loop-gain registers, led 30 ps on
  purpose, lost 10 ps of their lead after routing, and the detector capture
  registers, led 20 ps, gained 11 ps. 101 of the 616 ``clk`` port registers then
  lay 30.1 to 32.2 ps ahead of the mean at SS, beyond the 30 ps port bar, and
  the worst setup path at SS ran from ``ki`` into the loop filter (+0.31 ps
  after the ECO stage).

Fit
---

``make clock-wire-fit`` (``scripts/clock_arrivals.tcl`` and
``scripts/clock_wire_fit.py``) reads every clock pin's arrival at SS on one
routed database, once from its extracted SPEF and once from placement estimates
with each candidate clock wire figure, and compares them flop by flop. Run on
``t11``'s final database (``make clock-wire-fit FLOW_VARIANT=fit_t11`` with
``FIT_ODB`` and ``FIT_SPEF`` at copies of ``t11``'s ``6_final.odb`` and
``6_final.spef``), it gave, in ps, for the error extracted minus estimated over
3,541 flops, and for each group led on purpose its mean error against the free
flops' mean error:

============================  ======  =====  ======  ======  =========  ========
clock wires (kohm/um, fF/um)  mean    sd     least   most    loop gain  capture
============================  ======  =====  ======  ======  =========  ========
0.0193, 0.1716 (M5)           -21.3   5.81   -33.4   -7.2    +10.4      -11.0
0.0119, 0.1761 (M6)           -4.4    6.02   -23.4   +11.1   -1.2       -5.4
0.0193, 0.146                 -5.2    4.79   -14.6   +10.0   +3.6       -7.8
**0.0193, 0.135**             +1.9    4.70   -6.6    +18.0   +0.6       -6.3
0.0193, 0.12                  +11.5   4.96   +0.1    +28.8   -3.4       -4.2
0.0164, 0.146                 +1.5    4.92   -10.1   +17.7   -0.6       -5.7
0.0164, 0.135                 +8.1    5.18   -5.3    +25.2   -3.3       -4.3
0.0125, 0.146                 +10.5   6.34   -9.8    +27.8   -6.4       -2.9
0.014, 0.155                  +1.8    5.45   -14.0   +18.1   -2.1       -4.8
============================  ======  =====  ======  ======  =========  ========

M5's resistance with 0.135 fF/um has the smallest spread and moves the
loop-gain group least. Its capacitance is a fifth below M5's, as the clock nets'
double spacing leaves them less coupling than a signal wire. It is the
configuration's ``CLOCK_WIRE_RES`` and ``CLOCK_WIRE_CAP`` from here on, and
``flow/rc.tcl`` gives it to every stage before routing. About 5 ps of scatter
per flop remains, which no single figure removes. It follows each routed
net's detours and the share of its wire on M2 and M3, where the router reaches
the pins below the clock layers (M4 to M7, the platform's setting).

The script fails on a missing or unparsed arrival file and on a flop without an
arrival; fed a truncated estimate file by hand, it stopped with ``lacks 3538
flops``.

Trees built on the fitted figure
--------------------------------

The tree built on the fitted figure, from the same placement and otherwise as
``t11``, was routed twice: ``t13`` with the specification's leads (loop gain
30 ps, capture 20 ps) and ``t12`` with the capture lead cut to 15 ps. Both were
measured with ``check-clock`` at SS, at the tree stage (placement estimates)
and after routing (the ECO stage's first extraction, before any cell swap):

===============================  ============  =============  ============  ==============  ==============
figure at SS                     ``t11`` tree  ``t11`` final  ``t12`` tree  ``t12`` routed  ``t13`` routed
===============================  ============  =============  ============  ==============  ==============
mean ``clk`` insertion (ps)      292.1         266.7          270.0         272.2           269.5
flop skew, ``clk`` (ps)          33.2          36.9           22.1          39.1            35.1
capture group offset (ps)        -18.9         -27.4          -7.7          -11.5           -21.9
loop-gain group offset (ps)      -22.0         -16.1          -26.3         -22.8           -21.2
worst ``clk`` port register      22.2          32.2 (fail)    11.1          18.8            28.5
worst ``reg_clk`` port register  22.9          17.4           27.2          24.1            22.6
setup before the ECO stage       n/a           -11.8          n/a           -6.2            -8.3
===============================  ============  =============  ============  ==============  ==============

The fitted figure puts the tree stage's insertion within 2 ps of the routed one,
and keeps each led group's lead through routing within 4 ps. The per-flop
scatter still widens the flop skew after routing, from 22.1 to 39.1 ps in
``t12``.
