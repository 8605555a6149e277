Power states by unit
====================

The first full pass measured two-band load at 83.4% and idle at 23.7% of
full-load standard-cell power, against limits of 75% and 15%
(``full_pass.rst``). Each
state's power was split by unit to see whether more clock gating in the RTL
could reach the limits of 75% and 15%. The split is part of ``check-power``
(``scripts/power_split.tcl``). Flops, clock gates and SRAMs keep their unit's
name, logic and buffers count to the unit of the first flop, gate or SRAM that
they feed, and clock buffers to the gate or port at the root of their tree.

The run was ``scripts/power_states.py`` on the routed database of the first
pass (layout of ``7b8db3c``, scripts of ``c60e8be``), at TT with each state's
own Verilator activity. Every figure rests on the typical-only SRAM view and
is an estimate. The 32 scan port nets had no parasitics in that layout
(99.53% of nets annotated).

=======================  =========  =========  ========
unit (mW)                full load  two-band   idle
=======================  =========  =========  ========
band 0                   1.172      1.174      0.151
band 1                   1.275      1.273      0.158
band 2                   1.193      0.167      0.166
band 3                   1.306      0.173      0.172
symbol detector          5.129      5.137      0.790
loop filter              1.215      1.212      0.030
rotator coder            0.189      0.187      0.004
delay estimator          0.133      0.109      0.107
register file            0.181      0.181      0.221
register clock gate      0.116      0.116      0.116
window timer, resets     0.054      0.054      0.039
clock root               1.150      1.150      1.150
other                    0.007      0.008      0.012
standard cells           13.119     10.943     3.115
share of full load       100%       83.4%      23.7%
=======================  =========  =========  ========

Two-band load
-------------

Disabling a band takes its power from about 1.2 mW to 0.17 mW, so the
gating of the bands works as planned. The limit, however, needs the four bands
to carry at least half of full load, because two of them must save a quarter.
They carry 37.7% (4.95 mW). The symbol detector and loop filter carry 48.4%
(6.34 mW), and they run at the symbol rate in both states. With the bands as
they are, the limit would need 4.4 mW less in the parts that both states
share, which leaves the symbol loop at most 1.9 mW, under a third of its
present power. No further gate reaches that, since the detector's flops and
logic are busy in every cycle with symbols.

Idle
----

Idle keeps 3.12 mW against a limit of 1.97 mW. Of that:

* The root of the clock tree takes 1.15 mW (8.8% of full load). It reaches
  every clock gate and every free flop, and it runs in every state.
* The detector keeps 0.79 mW with its gates closed. Its 320 symbol inputs keep
  switching while ``sym_valid`` is low in the testbench, and they drive the
  input buffers and 833 hold buffers at the north pins (hold repair at FF
  places about 2.6 buffers on each symbol input).
* Each band keeps about 0.16 mW in its free NCO accumulator and in the lane
  multiplexers ahead of the capture registers, whose sample pins also keep
  switching.
* The register file takes 0.22 mW, as the AXI reads continue.

Without the clock root, idle would still be 1.97 mW, at the limit. Gating in
the RTL does not reach the clock root or the pins, so the RTL is frozen
without a change for power (specification, RTL freeze). What could still
lower idle lies in the flow and in the testbench's idle stimulus: a lighter
root tree, delay cells instead of buffers for the symbol inputs' hold repair,
and symbol and sample pins that hold still while their valid is low, which
the specification does not state.

The second layout (``closure_pass.rst``) gives the same picture: 83.3% and
22.9%, the symbol loop at 48% of full load and the clock root at 1.11 mW.

Split with leakage and pin buffers
----------------------------------

``check-power`` now gives each unit's leakage beside its power, and puts the
port buffers (``input*``) and the hold buffers (``hold*``) that lie between an
input pin and its first logic in rows of their own, by pin group. On the second
layout (its SPEF and the activity of that layout's run, with symbols in every
cycle of the two-band run) it gave, in mW:

=============================  =========  =========  ========  ============
row                            full load  two-band   idle      idle leakage
=============================  =========  =========  ========  ============
bands 0 to 3                   4.727      2.595      0.449     0.044
symbol detector                4.665      4.671      0.341     0.003
loop filter                    1.208      1.204      0.029     0.023
clock root                     1.114      1.114      1.114     0.001
input buffers, sample pins     0.188      0.188      0.188     0.000
input buffers, symbol pins     0.131      0.131      0.131     0.000
hold buffers, symbol pins      0.194      0.194      0.194     0.000
delay estimator                0.142      0.113      0.113     0.086
register file and its gate     0.299      0.301      0.331     0.005
other rows                     0.279      0.279      0.080     0.002
standard cells                 12.947     10.790     2.970     0.166
share of full load             100%       83.3%      22.9%
=============================  =========  =========  ========  ============

The pins cost 0.51 mW in every state through their port and hold buffers. The
attempts that followed are in ``power_clock_tree.rst``,
``power_hold_delay_cells.rst``, ``power_isolation.rst`` and
``power_leakage.rst``.
