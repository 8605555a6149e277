Clock tree designs for release 1.1
==================================

Release 1.0's tree came from the stock tree builder. It balanced each clock gate
against the free flops by moving the gate up its branch in whole buffer steps
after the tree was built, and an ECO pass swapped gates and leaf buffers between
threshold voltages after routing to bring the port registers within 30 ps. Three
tree designs were tried from 1.0's placed database (``base``'s
``3_place.odb``, commit ``0f30c0e``), each judged at the tree stage, after
its setup repair and the hold repair at FF, with the project's checks:
``check-clock`` at SS, TT and FF, ``check-power`` (activity of each run, TT,
estimated parasitics) and ``hold-count``. Every figure below is from placement
parasitics at the tree stage, so insertion reads about 35 ps higher than after
routing and extraction (1.0: 322.6 ps here against 287.5 ps signed off). The
power figures are estimates, on the typical-only SRAM view.

Design A: the stock builder with level balancing
------------------------------------------------

Variant ``t1`` kept 1.0's flow and gave the tree builder
``-balance_levels``, sink clusters of 16 within 30 um and ``BUFx4`` to
``BUFx8`` only, so that gated and free branches would get the same number of
levels and the leaves would be sized for this core. The builder still treats the
73 gates as macros with their own subtrees, built first with a root buffer and
an H-tree each, and the gate moves of 1.0 followed. The tree had 465 buffers,
the flops spread 78.6 ps at SS, and band 1's tap offset registers came 48.8 ps
late against the 30 ps port bar. The design gained 1 ps of insertion and
0.16 mW on 1.0 and was dropped.

Design B: every small gate drives its flops
-------------------------------------------

From here the tree is the project's own (``flow/clock_tree.tcl``). Flops are
clustered where they lie, at most 24 to a leaf buffer within 30 um, and a tree
from the port hangs each gate as many levels below the root as its own insertion
allows, in classes of 45 ps. Gates and leaves are then sized, moved a level or
delayed by a ``BUFx2`` until their flops lie within 8 ps of the mean. In
variant ``t5`` a gate whose flops fit one leaf drives them itself, which saves a
leaf buffer below 50 of the gates. Those gates then come a leaf delay late
against their loads, and only delay buffers at the root can hold the rest back:
the tree took 140 ``BUFx2`` there, the flops spread 66.6 ps at SS and 54.6 ps at
FF, and idle rose to 15.6%.

Design C: a leaf below every gate
---------------------------------

Variant ``t2`` puts every flop below a leaf buffer, so a gated flop sees a gate
and a leaf and a free flop a stand-in ``BUFx4`` and a leaf. The gates' own
insertions then differ only by their load and subtree, and the balance closes
them. This is the design that was kept, with five steps on it, each run through
the whole tree stage:

===========  =================================================================
variant      change
===========  =================================================================
``t2``       leaf below every gate, stand-ins for the free flops
``t4``       chains stitched again along the leaves (``flow/scan_restitch.tcl``)
``t6``       loop gain gate drives its 16 flops itself; the detector capture
             registers led by 20 ps, the leaves given the gates' leads
``t7``       the gates whose enables come from the valid pins drive their flops
             themselves
``t8``       balanced on the mean of the SS and FF arrivals (dropped)
``t10``      loop gain lead 20 ps in place of 30 ps (dropped)
``t11``      lead 30 ps again, the loop gain gate moved to the centre of its
             flops (kept)
===========  =================================================================

``t2`` met every clock target but doubled the hold buffers on the symbol
pins. At FF the detector's capture registers no longer came 25 ps early as in
1.0, and the inputs have no minimum delay. The scan links were the other half:
1,357 of 3,533 links ran between two gate branches, whose skew hold repair had
to cover. Stitching the chains again after the tree left 145 such links and cut
the flop-to-flop hold buffers from 915 to 353 (``t4``). Clocking the detector's
capture registers ahead, which the port bar allows, took the symbol pins' hold
buffers from 1,052 to about 700 (``t7``), and the leads needed the leaf balance
to count them (a leaf sized against the mean undid the gate's lead in ``t3``,
not kept).

The worst setup path after the tree repair of ``t2`` to ``t6`` was the loop
filter's integrator, launched from the loop gain registers. They sit below the
register clock gate and their own gate, and with a leaf below that gate they
came 5 ps late where 30 ps early was meant. Driving them from the gate itself
gave the lead (``t6``). The gates on the valid pins' paths drive their flops
themselves as well (``t7``): their enables are the critical paths named in the
specification, and without the leaf their clock comes one leaf later. Their
setup paths went from -0.1 ps to positive, and the tree-stage WNS from -16.8 to
-12.4 ps.

``t7`` put one loop gain register (``kp[4]``) 34.0 ps ahead of ``reg_clk``'s
mean at SS. It is a port register of the AXI write data, so it must stay
within 30 ps. ``t10`` asked for a 20 ps lead and lost 16 ps of setup on the
integrator (-28.7 ps after the tree repair), so it was dropped.

``t8`` balanced each load on the mean of its SS and FF arrivals instead of SS
alone, to even out the corners. The balance no longer converged (the worst
gate ended 49 ps off against 27 ps) and setup after repair fell to -28.1 ps, so
it was dropped. SS alone serves, because the tree is built of one kind of
stage: the flops' skew in ``t7`` is 27.2, 31.0 and 32.4 ps at SS, TT and FF.

Figures
-------

Tree stage, placement parasitics; power at TT with each run's activity (estimates):

==============================  ========  ========  ========  ========  ========  ========
figure                          1.0       A ``t1``  B ``t5``  C ``t2``  C ``t7``  C ``t11``
==============================  ========  ========  ========  ========  ========  ========
clk mean insertion, SS (ps)     322.6     321.6     302.2     300.4     295.3     292.1
clk flop skew, SS (ps)          87.4      78.6      66.6      20.9      27.2      33.2
clk flop skew, TT (ps)          59.5      56.3      56.1      26.1      31.0      34.4
clk flop skew, FF (ps)          43.2      43.1      54.6      30.1      32.4      36.9
port registers, worst (ps)      43.2      48.8      24.7      20.2      34.0      28.1
hold buffers                    1,564     1,907     1,601     2,159     985       1,176
setup WNS after tree repair     -7.9      -13.8     -23.6     -26.9     -12.4     -1.5
full load, cells (mW)           11.603    11.445    11.026    10.814    10.572    10.628
clock network (mW)              2.357     2.092     1.544     1.378     1.368     1.369
idle share of full load         15.3%     15.3%     15.6%     15.0%     14.9%     15.1%
two-band share of full load     58.6%     58.8%     58.5%     58.8%     58.3%     58.5%
==============================  ========  ========  ========  ========  ========  ========

The port-register row is the worst offset from the clock's mean over SS, TT and
FF and both clocks. ``t7`` fails it (``kp[4]``, 34.0 ps at SS), and ``t11``
moves the loop gain gate to the centre of its 16 flops, which evens them out
and gave the best setup after the tree repair. The flop skew of ``t1`` and
1.0 counts the loop gain registers, which ``check-clock`` now leaves out.

``t11`` was routed (``make gds FLOW_VARIANT=t11``): global route -20.9 ps
(1.0: -24.7 ps), no router marker, and after the ECO stage setup at SS
+0.31 ps and hold at FF +0.98 ps (ECO stage's own extraction). The setup pass
with a 5 ps margin left four paths between 0 and 5 ps with no cell left to swap.
The routed database was not yet measured by ``check-clock``, ``check-power`` or
sign-off at that point.

Routed trees
------------

``make signoff FLOW_VARIANT=t11`` then measured ``t11``'s final database. Power
met its target (10.411 mW full load, idle 14.4%, two-band 58.3%) and every
sign-off check passed except two of the clock tree's:

* ``check-clock`` at SS: 101 of the 616 ``clk`` port registers lay 30.1 to
  32.2 ps ahead of the mean, all of them the detector's capture registers. The
  group, led 20 ps on purpose, came 27.4 ps ahead after routing, where the tree
  stage had read 18.9 ps.
* sign-off ``clocks``: 170 of 3,541 flops had more than 60 ps of clock slew at
  TT, up to 78.1 ps. All sat below the gates that drive their flops themselves
  (the bands' configuration, tone and capture gates) and below one leaf that
  the leaf balance had cut to ``BUFx2``.

The setup path of +0.31 ps ran from ``ki`` into the loop filter's integrator:
the loop gain registers, led 22 ps at the tree stage, came only 16 ps ahead
after routing.

Both the led groups' drift and the mean insertion (292.1 ps at the tree stage,
266.7 ps extracted) came from the clock wire estimate, which
``runs/clock_wire_fit.rst`` fits to the extracted arrivals of ``t11``. The
trees that followed were all built from the same placement and judged on their
routed database, at the ECO stage's first extraction, before any cell swap:

===========  ==================================================================
variant      change, and result after routing
===========  ==================================================================
``t13``      fitted clock wires (19.3 ohm/um, 0.135 fF/um): insertion 269.5 ps,
             flop skew 35.1 ps at SS, worst port register 28.5 ps, setup
             -8.3 ps before the ECO stage
``t12``      ``t13`` with the capture lead at 15 ps: worst port register
             18.8 ps, flop skew 39.1 ps, setup -6.2 ps
``t14``      M5 wires, slew limit, leads of 36 and 12 ps: stopped at the tree
             stage, once ``t12`` and ``t13`` showed the fitted wires keep the
             leads through routing
``t15``      ``t12`` with the slew limit at 66 ps (SS): 8 gates drive their
             flops through a ``BUFx12f``; flop skew 41.0 ps at SS (limit 40),
             31.5 ps at TT, 32.8 ps at FF; four flops at 60.5 ps of slew at TT;
             setup +7.79 ps after the ECO stage; 10.361 mW, idle 13.9%
``t16``      ``t15`` with the slew limit at 58 ps, balance to 5 ps and 8 leaf
             rounds: the balance no longer converged (flop skew 40.0 ps at the
             tree stage), stopped
``t17``      ``t15`` with the slew limit at 58 ps: 11 gates drive their flops
             through a ``BUFx12f``; no flop above 60 ps of slew at TT (worst
             clock pin 47.8 ps, an SRAM's); flop skew 42.1 ps at SS (limit
             40), 34.8 ps at TT, 35.0 ps at FF; worst port registers 18.3 ps
             (``clk``) and 25.7 ps (``reg_clk``); setup +6.39 ps and hold at FF
             +5.67 ps after the ECO stage; 10.399 mW, idle 13.9%, two-band
             58.1% (kept)
``t19``      ``t17`` with the slew sizing also run ahead of the leaf balance, and
             a load at its smallest size delayed in the sizing rounds: the tree
             stage came out as ``t17``'s, and the flop skew at SS after routing
             was 42.5 ps (dropped)
``t18``      ``t17`` with clock nets held to M4 to M7 in global routing:
             stopped, because the platform's ``fastroute.tcl`` already sets
             those layers (``MIN_CLK_ROUTING_LAYER`` = M4); the clock wire on
             M2 and M3 is pin access below M4
===========  ==================================================================

The fitted estimate keeps each led group within 4 ps of its tree-stage lead,
but it leaves about 5 ps of scatter per flop, systematic per gate branch and
the same from one tree to the next on this placement: the detector's term
flops and the band 0 history sums come 8 to 15 ps later than estimated, the
delay estimator's product flops about 9 ps earlier. The flop skew, 22 to 30 ps
at the tree stage, grows by 6 to 17 ps through routing, so the 40 ps limit is
met with a few ps to spare at best. In ``t17`` and ``t19`` the earliest flops,
the delay estimator's product registers, already sat 16 ps ahead of the mean
at the tree stage: their gate is an ``ICGx1`` and their leaves ``BUFx3``, and
the balance did not delay them. Why is not settled. The latest are the
detector's term registers, 4 ps late at the tree stage and 13 ps late after
routing. ``t17`` is kept with its 42.1 ps of flop skew at SS, which misses the
40 ps target and is listed in ``signoff/pending``.

Pictures of the trees (``make tree-picture``; gates red, clock buffers purple,
root nets dark blue, nets below gates light blue, gated flops green, free flops
orange): ``tree_release_1_0.png``, ``tree_stock_levels.png`` (A),
``tree_gates_drive_flops.png`` (B), ``tree_leaves.png`` (C, ``t11``) and
``tree_release_1_1.png`` (release 1.1, ``t17``).

Not done
--------

* Gates stay where placement put them, next to their enable logic. Several
  drive leaves 40 to 60 um away (``tree_leaves.png``), and moving a gate to its
  leaves would shorten its clock net but lengthen its enable, which is a
  critical path for many of them.
* The balance works at SS on placement estimates. Routing and extraction move
  the figures, and ``check-clock`` judges the final database.
