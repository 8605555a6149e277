Trial clock tree and global route
=================================

The placed database of ``ps1abc`` went through the stock clock tree and its
timing repair, with the flow's SRAM pin handling but without the gated-branch
balancing step (``route1``: ``POST_CTS_TCL`` set to a copy of
``flow/cts_repair.tcl`` less ``clock_balance.tcl``). The aim was a first look
at the tree and at routing congestion, not a database to sign off.

The tree builder split the root into a tree for what it takes as macros and a
tree for registers, and built each clock gate's subtree on its own::

    [INFO CTS-0011]  Clock net "clk" for macros has 73 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 137 sinks.
    [INFO CTS-0010]  Clock net "u_mm_detector.capture_clk" has 350 sinks.

The metrics after the tree and repair:

=========================  ===============  ===================
figure                     before the tree  after tree, repair
=========================  ===============  ===================
setup WNS (ps)             +25.3            -596.8
setup TNS (ps)             0                -95,906
hold WNS (ps)              -1.2             -836.9
setup skew (ps)            n/a              221.5
hold skew (ps)             n/a              695.9
standard cells             56,476           57,189
=========================  ===============  ===================

Repair after the tree did not converge, so the run was judged a failure for
timing. Setup repair ended at -263.6 ps on the loop filter's integrator after
3,500 iterations, and hold repair stopped at -591 ps on scan inputs of register
file flops, whose ``reg_clk`` branch arrives far from the core flops that shift
into them::

    final |  1 | 3805 | 282 | 28 | 384 | +0.6% | -263.580 | -26799.6 | ... | u_loop_filter.integral_q[23]/D
    final |  0 |   31 |   0 |    |     | +3.1% | -591.251 | -250918.594 | u_regfile.wdata_q[18]/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing of the same database had no overflow on any
layer (17.3% of the resources used, 303,856 um of wire).

Cause: the gated branches arrive far from the free ones. The gates sit on their
own tree level and each gate's flops come late by the gate and its subtree, so
paths between registers behind different gates see up to 700 ps of skew. This
is what ``flow/clock_balance.tcl`` is meant to correct by moving each gate up
its branch, and that step still stops the tree stage with an error
(``STA-2201`` from ``get_property`` at its line 36). The next runs fix that step
and then judge the tree by the skew at the flops before any repair.

Not checked: detailed routing, DRC and sign-off timing of this database.
