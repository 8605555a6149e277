Lafayette-CDR integration notes
===============================

``lafayette_cdr`` is the timing recovery and inter-band skew estimator of one
PAM4 receiver lane, hardened flat as an ASAP7 macro. The chip places eight
copies, one for each lane. A copy takes its lane's four band sample streams and
the equalizer's symbols, runs from the core clock ``clk`` at 941 ps, and drives
four 7-bit rotator codes. Its registers are reached through an AXI4-Lite slave
on the register clock. The function, ports and registers are given in the
specification (Lafayette-CDR specification) and the interface note
(Lafayette-CDR interface).

These notes describe release 1.2, whose layout was built and signed off by
``make signoff`` from a clean clone of commit ``c34f17d`` (SIGNOFF PASS). That
run also wrote the hand-off views and ran the project's checks on the final
database; of those, ``check-clock`` failed on the flop skew at SS (section
Clocks and port timing). Unless a table names another run, a figure comes
from it.

Outline and pins
----------------

The block is a rectangle of 118.26 x 146.88 um (17,370 um2). The core is
113.94 x 142.56 um inside a 2.16 um margin, with a height to width ratio of
1.2512 (``check-floorplan``).

Pins are 0.24 um deep at the die edge and sit on the block's routing tracks.
West and east pins are on M4, which runs horizontally, and north and south pins
are on M5, which runs vertically. The positions below are pin centres in um
from the south-west corner, as the abstract of the views gives them.

==========================================  =====  =====  =====  ====================================
ports                                       bits   edge   layer  position (um)
==========================================  =====  =====  =====  ====================================
band 0: ``band_sample[127:0]``,             129    west   M4     y 3.76 to 28.33
``band_valid[0]``
band 1                                      129    west   M4     y 31.55 to 56.12
band 2                                      129    west   M4     y 59.39 to 83.96
band 3                                      129    west   M4     y 87.18 to 111.76
``sym_soft``, ``sym_decision``,             321    north  M5     x 5.39 to 112.91
``sym_valid``
``rot_code``, ``rot_valid``                 29     east   M4     y 94.86 to 105.61
``scan_in``                                 8      south  M5     x 40.72 to 42.73
``scan_en``, ``rst_n``, ``reg_rst_n``,      4      south  M5     x 43.02 to 43.88
``reg_clk_en``
``s_axi_*``                                 106    south  M5     x 44.17 to 74.70
``clk``                                     1      south  M5     x 59.15
``scan_out``                                8      south  M5     x 74.99 to 77.00
==========================================  =====  =====  =====  ====================================

Each band's valid is the northmost pin of its group. The symbols run west to
east from symbol 0, each soft value beside its decision, with ``sym_valid`` in
the middle. The AXI pins lie on both sides of ``clk``. The netlist has 993
port bits (``make check-views``).

Inside the block, signals use M2 to M7 and the supplies M8 and M9. The
abstract obstructs M1 to M9 over the whole outline, so the chip routes nothing
across the block and reaches every signal pin at the edge.

Orientations
------------

The pin sides follow the lane's data flow. Band samples come from the ADCs on
the west, symbols from the equalizer on the north, and the codes leave to the
rotators on the east. A copy can be mirrored to face its lane's front end. A
mirror keeps M4 on the west and east edges and M5 on the north and south edges,
and the M9 straps stay vertical, so the pin layers and the grid stay valid. A
rotation by 90 degrees would not.

==============  ===========================================  =============================================  =========
orientation     pin edges                                    M9 supply straps                               use
==============  ===========================================  =============================================  =========
R0 (N)          as built                                     as built                                       allowed
MX (FS)         symbols on the south, register port, clock   unchanged, because the straps span 2.151 to    allowed
                and scan on the north, band 0 at the north   144.729 um, symmetric in the height
                end of the west edge
MY (FN)         bands on the east, codes on the west, north  mirrored to x' = 118.26 - x, with VDD west of   allowed
                and south pin order reversed                 VSS in each pair (first VDD strap at 2.10 um,
                                                             first VSS strap at 5.30 um)
R180 (S)        both of the above                            as for MY                                      allowed
R90, R270       M4 pins on the north and south edges, M5     horizontal, against the direction of M9        not
and mirrors     pins on the west and east edges                                                             allowed
==============  ===========================================  =============================================  =========

A mirrored copy changes its pin edges, so the chip must route its band, symbol
and code buses to the edges that the chosen orientation gives. Where the
chip's grid drops vias onto the block's straps at fixed positions, those
positions must follow the orientation. The abstract carries no ``SYMMETRY``
statement, so the chip's placement script sets each copy's orientation.

Sign-off, DRC and LVS ran on the block in R0 only. A mirrored copy keeps every
device and wire, and its timing and IR figures stand, but the chip's DRC must
cover the placed copies.

Supplies and IR drop
--------------------

The block's only supply pins are its M9 straps. The positions come from the
abstract of the views, and the pitch from the power grid script.

======  ======  =====  ======  =======  =======  ======================  ====================
pin     use     layer  straps  width    pitch    first strap, west edge  y span
======  ======  =====  ======  =======  =======  ======================  ====================
VDD     POWER   M9     6       1.6 um   21.6 um  6.56 um                 2.151 to 144.729 um
VSS     GROUND  M9     6       1.6 um   21.6 um  3.36 um                 2.151 to 144.729 um
======  ======  =====  ======  =======  =======  ======================  ====================

Inside, the grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7, M8 and
M9 straps at 21.6 um, and M5 straps at 2.7 um over the SRAMs. Because M9 is
obstructed between the straps, the chip's grid joins them from above through
V9.

The specification allows at most 2% static IR drop per rail, with each SRAM
counted at 3 mW. The drops of the block and of the chip's grid add, so the
limit is shared between them. The block's figures come from sign-off's ``ir``
check, with each rail held ideal at its six M9 pin shapes.

======  =====  ==================  ===============================
rail    limit  block (estimate)    left for the chip's grid
======  =====  ==================  ===============================
VDD     2%     0.71%               1.29%
VSS     2%     0.68%               1.32%
======  =====  ==================  ===============================

The chip's grid must therefore keep its own drop, from the supply to the M9
pins of every copy, within 1.29% on VDD and 1.32% on VSS. For that analysis a
copy draws 23.10 mW at TT with each SRAM at 3 mW (sign-off ``power``,
``test=workload`` activity, estimate).

Clocks and port timing
----------------------

``clk`` is the only clock. It enters at the middle of the south edge and feeds
one tree that carries both the core clock and the register clock. ``reg_clk``
is made inside the block by the register clock gate and has no pin.

Clock arrival at the sinks, from ``check-clock`` on the final database with
its extracted parasitics and the ``func`` constraints, one corner a session
(midway between early and late arrival):

=========================================  ======================  ======================  ======================
figure (ps)                                SS                      TT                      FF
=========================================  ======================  ======================  ======================
``clk`` at 3,229 flops, mean (min to max)  262.3 (239.5 to 297.1)  192.9 (171.3 to 218.6)  153.6 (133.2 to 175.6)
``clk`` flop skew, led and lagged groups   41.2                    35.2                    32.3
left out
``reg_clk`` at 312 flops, mean             266.2 (242.6 to 275.1)  186.0 (170.2 to 194.4)  142.5 (131.1 to 150.3)
(min to max)
SRAM clock pins, mean                      226.6                   166.8                   133.2
detector capture registers (350), mean     -0.9                    -2.5                    -3.0
offset
loop gain registers (16), mean offset      -22.6                   -14.8                   -10.3
lagged registers (26), mean offset         +29.2                   +21.7                   +17.3
``clk`` port registers (618), worst        22.1                    20.8                    20.3
offset from the mean
``reg_clk`` port registers (268), worst    23.5                    15.8                    11.3
offset from the mean
=========================================  ======================  ======================  ======================

The limit for the port registers is 30 ps from the mean at every corner
(specification, Timing), and the tree meets it. The SRAMs, the loop gain
registers and the detector's capture registers are clocked ahead on purpose,
and 26 capture registers of the loop filter and the CORDIC are clocked late on
purpose (specification, Clock tree). The flop skew at SS, 41.2 ps, is above
the specification's 40 ps; it does not enter the port budgets, which count
from the port registers' mean.

The Liberty views give the clock tree path from the ``clk`` pin as follows
(``write_timing_model`` in ``make handoff``):

======  =====================  =====================
corner  minimum, rise / fall   maximum, rise / fall
======  =====================  =====================
SS      207.3 / 204.9 ps       295.7 / 299.6 ps
TT      152.3 / 152.9 ps       217.9 / 225.7 ps
FF      121.4 / 122.9 ps       175.2 / 182.7 ps
======  =====================  =====================

``check-clock`` reads the ``func`` constraints, with a ``BUFx4_ASAP7_75t_R``
driving ``clk`` and 5% OCV. The views are written without that driving cell
and without derates, so the two tables are not directly comparable.

Port budgets
~~~~~~~~~~~~

The block's budgets count from the clock's mean arrival at its port
registers. The written SDC names one register at that arrival as the
reference (``-reference_pin``). When the chip clocks its own registers at
these ports at the same arrival, it has exactly the budget below. Every
minimum delay is 0, the inputs are driven by ``BUFx4_ASAP7_75t_R``, and the
uncertainty is 28 ps for setup and 8 ps for hold.

=============================================  ===========  ===============================================
ports                                          clock        maximum delay in ``func``
=============================================  ===========  ===============================================
``band_sample``, ``band_valid``                ``clk``      330 ps input
``sym_soft``, ``sym_decision``, ``sym_valid``  ``clk``      470 ps input
``rot_code``, ``rot_valid``                    ``clk``      500 ps output, 20 fF load
``s_axi_*``                                    ``reg_clk``  850 ps input and output, 10 fF load on outputs
``reg_clk_en``, ``scan_en``, ``scan_in``       ``clk``      470.5 ps input
``scan_out``                                   ``clk``      470.5 ps output, 10 fF load
``rst_n``, ``reg_rst_n``                       ``clk``      470.5 ps input, 941 ps to the first synchronizer
                                                            stage, no hold check
=============================================  ===========  ===============================================

In ``shift`` every port has 2,500 ps against the 5,000 ps period.

Port timing as built
~~~~~~~~~~~~~~~~~~~~

``make check-views`` compared every arc of the three Liberty views with the
block's own port timing on the final database. Each figure agreed within
0.01 ps. The worst figures over all ports, without OCV derates:

======  ==================================  =================================  ============================
corner  input setup                         input hold                         clock-to-output
======  ==================================  =================================  ============================
SS      558.59 ps (``s_axi_araddr[2]``)     180.04 ps (``s_axi_awaddr[2]``)    539.29 ps (``rot_code[4]``)
TT      380.35 ps (``s_axi_araddr[9]``)     133.75 ps (``sym_decision[44]``)   394.08 ps (``rot_code[4]``)
FF      282.46 ps (``s_axi_araddr[9]``)     112.92 ps (``sym_decision[44]``)   310.88 ps (``rot_code[4]``)
======  ==================================  =================================  ============================

The same check set the views against the ``func`` budgets, with the clock
arrival at the reference register taken from the block's own timing (257.7 ps
at SS, 151.3 ps at FF). The tightest ports:

======  ======  =====================  ==============================================  ========  ========
check   corner  port                   used                                            limit     spare
======  ======  =====================  ==============================================  ========  ========
setup   SS      ``sym_valid``          470 ps input delay + 257.7 ps arrival +         913 ps    43.2 ps
                                       142.1 ps setup = 869.8 ps
output  SS      ``rot_code[4]``        575.7 ps clock-to-output at 20 fF + 500 ps      913 ps    94.9 ps
                                       output delay - 257.7 ps arrival = 818.1 ps
hold    FF      ``sym_decision[44]``   112.9 ps hold + 8 ps = 120.9 ps                 151.3 ps  30.4 ps
======  ======  =====================  ==============================================  ========  ========

The limits are one core period less the setup uncertainty, and for hold the
arrival at the reference register.

Hold at the inputs
~~~~~~~~~~~~~~~~~~

Every input has 0 ps of minimum delay in the budgets, against about 150 ps of
clock insertion at FF. The block repairs that hold itself, with ``BUFx2``
delay on the input paths (``make hold-count`` on the final database):

================================  ==============  ==============
input group                       hold buffers    1.1
================================  ==============  ==============
symbol pins (behind the           651             689
isolation gates and before them)
register port (``s_axi_*``)       40              50
sample pins (``band_*``)          0               2
control pins                      4               4
scan pins                         19              19
================================  ==============  ==============

So a chip register at these ports that launches at the clock's mean arrival,
with 8 ps of hold uncertainty, needs no more than the 0 ps minimum delay: the
views give each input's hold figure, and the tightest, ``sym_decision[44]``
at FF, leaves 30.4 ps. A chip that clocks its launching registers earlier than the
mean by more than that margin must add its own delay. The detector's capture
registers are clocked 1 to 3 ps ahead of the mean (table above), which the
figures include. The AXI ports are set against two core
periods, as ``reg_clk`` gives them.

The chip must note three limits of the views:

* They carry only the maximum clock-to-output. A chip hold check on the
  outputs uses that figure and is slightly optimistic. The minimum
  clock-to-output was not measured.
* They have no OCV derates, no uncertainty and no driving cell on ``clk``. The
  chip applies its own.
* Arcs through the SRAMs rest on the typical-only SRAM view and are estimates.

Register clock and AXI port
---------------------------

The register clock is the core clock with every second pulse passed. The
chip's clock controller sets the phase with ``reg_clk_en``:

* Drive ``reg_clk_en`` high in every second core cycle, from the controller
  that clocks the AXI master. ``reg_clk`` rises at the ``clk`` edge after the
  one that sampled ``reg_clk_en`` high, and the master must be clocked on
  those same edges.
* ``reg_clk_en`` must never be high at two consecutive ``clk`` edges. The
  testbench flags it as an error.
* ``reg_clk_en`` is captured in ``reg_clk_en_q``, which has no reset, and the
  register clock gate has no reset term. A core reset therefore never changes
  the rate of ``reg_clk``.
* Keep ``reg_clk_en`` toggling while ``reg_rst_n`` is low, or the register
  domain never sees its reset.

At the boundary the AXI port gets ``clk`` and its phase ``reg_clk_en``, and no
clock of its own. Inputs are sampled and outputs change only at ``reg_clk``
edges. The block's constraints time the port against ``reg_clk`` with a period
of 1,882 ps and 850 ps in and out.

In the Liberty views ``reg_clk`` is not defined, because
``write_timing_model`` writes arcs only against a clock port. Every AXI arc is
against ``clk``. The chip must time the AXI port over two core periods
(1,882 ps), for example with a setup multicycle of 2 and a hold multicycle of
1 on every path between its AXI master and the ``s_axi_*`` pins. Timed in one
core period, these paths would be over-constrained.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are asynchronous and active low. Each enters a two-stage synchronizer clocked
in its own domain, whose output is that domain's synchronous reset. If edge
*k* is the first edge of the domain's clock that samples the pin high, the
reset is released after edge *k* + 1, and inputs captured at edge *k* + 2 and
later are accepted.

At power-up, the chip should follow the testbench's sequence:

#. Start ``clk`` and the ``reg_clk_en`` pattern with both resets low. The
   testbench holds them low for 16 core cycles.
#. Release ``reg_rst_n``. The AXI READY outputs rise one ``reg_clk`` cycle
   after the synchronized reset is released, and the master must wait for
   them.
#. Program the registers while ``rst_n`` is still low. The core loads its
   active configuration from the registers, tone words included, in every
   cycle of its reset, so the enabled bands are active from the release.
#. Release ``rst_n``. The first delay update follows a window of
   ``2^window_log2`` counted cycles, and the running sums cover the full
   history after 256 windows.

No control output is unknown in the 2,400 cycles after reset
(``check-startup``). ``rst_n`` must stay low for at least two ``clk``
cycles, and ``reg_rst_n`` for at least two ``reg_clk`` cycles (four ``clk``
cycles) while ``reg_clk_en`` toggles. The shortest resets that the testbench applies are 10 core cycles
on ``rst_n`` and 6 core cycles on ``reg_rst_n``.

Either reset can be asserted alone:

=========================  ===============================================================
reset                      effect
=========================  ===============================================================
``rst_n`` alone            The datapath, window timer, NCOs, histories, CORDIC, skews,
                           detector, loop filter and rotator codes are cleared, and the
                           registers keep their contents. Band samples and symbols are
                           ignored. AXI transfers complete normally, and a ``HIST_I`` read
                           ends with SLVERR and zero data. ``STATUS[6]`` reads 1.
``reg_rst_n`` alone        Every register returns to its reset value, which disables every
                           band from the next window close, and the core keeps running.
                           Every AXI READY and VALID output is held low, and a transfer in
                           progress is abandoned without a response.
=========================  ===============================================================

An abandoned transfer never gets a response, so the chip must reset its AXI
master or interconnect together with ``reg_rst_n``.

Scan
----

Every flop is an ``SDFH`` scan flop, 3,541 in all, swapped in as
``SDFHx1_ASAP7_75t_R`` and later resized or given another threshold voltage by
repair and the ECO stage. They lie in eight
chains from ``scan_in[i]`` to ``scan_out[i]``. The flow cuts the core into
eight vertical stripes of equal flop count, chain 0 in the west. Each chain
climbs the west half of its stripe from south to north and comes back down the
east half, so both ends lie near the scan pins on the south edge. No chain ends
on a synchronizer's first stage. Each scan pin has a ``BUFx2_ASAP7_75t_L``
port buffer.

The scan flop has only an inverted output, so a bit is inverted at every flop
that it passes. A chain of odd length inverts its data at ``scan_out``. The
table comes from ``check-scan-shift`` on the final database (1,338 shifts).

=====  =====  ===================  ======
chain  flops  data at scan_out     result
=====  =====  ===================  ======
0      442    true                 pass
1      443    inverted             pass
2      442    true                 pass
3      443    inverted             pass
4      443    inverted             pass
5      442    true                 pass
6      443    inverted             pass
7      443    inverted             pass
=====  =====  ===================  ======

Shift runs at 200 MHz (5 ns) under these conditions:

* ``scan_en`` is high for the whole shift. It selects the scan input of every
  flop and is the test enable of every clock gate, so every flop is clocked by
  ``clk`` and ``reg_clk`` follows every ``clk`` edge.
* ``scan_en`` changes only between shift and capture. The ``shift`` mode times
  it at 5 ns, setup and hold, to every flop and clock gate, so the tester must
  change it within the shift budget (2,500 ps after a ``clk`` edge). In
  functional mode it must be low.
* ``rst_n`` and ``reg_rst_n`` are held high and ``reg_clk_en`` low. The shift
  simulation ran with these levels only.

There is no Liberty view for the ``shift`` mode. The chip can time shift flat
with the netlist, the SPEF and ``lafayette_cdr_shift.sdc``. That file leaves
``scan_en`` free, so the flops behind the clock gates and the ``scan_en`` net
are timed. Holding ``scan_en`` at 1 instead would leave both untimed in
OpenSTA. The chain order is written by the flow to ``scan_chains_tree.tsv``
beside the final database, since the chains are stitched again along the clock
tree, and ``make handoff`` does not copy it. No test patterns were generated.

Hand-off views
--------------

``make handoff FLOW_VARIANT=VARIANT`` writes the views from the final database
of that variant, without rebuilding any stage (``make gds`` must run first),
into ``build/handoff/VARIANT/``:

===========================  =======================================================================
file                         content
===========================  =======================================================================
``lafayette_cdr.gds``        final layout with filler cells
``lafayette_cdr.lef``        abstract (``write_abstract_lef -bloat_occupied_layers``)
``lafayette_cdr.v``          final netlist, without physical-only cells
``lafayette_cdr.spef``       parasitics of the finish step, for every corner
``lafayette_cdr_func.sdc``   plain SDC of ``func``, written by ``write_sdc`` from the project's
                             constraints
``lafayette_cdr_shift.sdc``  plain SDC of ``shift``, written the same way
``lafayette_cdr_ss.lib``     timing model at SS, 0.63 V, 100 C
``lafayette_cdr_tt.lib``     timing model at TT, 0.70 V, 25 C
``lafayette_cdr_ff.lib``     timing model at FF, 0.77 V, 0 C
===========================  =======================================================================

Notes on the views:

* The GDS holds no metal fill. The platform gives no fill rules, so the flow's
  fill step copies the routed database. The SRAM instances refer to an empty
  ``fakeram_256x64`` cell.
* There is one SPEF, because the platform's extraction rules hold one model.
  It serves SS, TT and FF alike.
* The SDC files are plain. ``write_sdc`` resolves the project's variables and
  reference registers, so the chip's STA reads them without the project's
  procedures. Sign-off's ``func`` constraints have no ``scan_en`` multicycle,
  and neither does the written file.
* Each Liberty view is written in a session with its corner alone. With both
  corners loaded, OpenSTA mixes their clock latencies, and the FF model took
  the SS latency up to the register clock gate. The models are written against
  ``lafayette_cdr_views.sdc``, in which ``scan_en`` is 0, ``reg_clk`` is not
  defined and ``clk`` has no driving cell. Each file's comment marks it as an
  estimate.

``make check-views`` refuses the views unless all of these hold:

* The GDS and SPEF exist and are not empty, and the netlist declares the
  block's ports.
* Each SDC defines ``clk`` with its mode's period and ``reg_clk`` at the
  register clock gate (edges 1, 2 and 5 in ``func``, divided by 1 in
  ``shift``), both propagated, with 28 ps and 8 ps of uncertainty. ``scan_en``
  is held at 0 in ``func`` and free in ``shift``, the resets have their
  maximum delay and no hold check, there is no multicycle path, and every port
  has its mode's budget against the right clock. No Tcl variable is left.
* Each Liberty view is marked as an estimate, uses 1 ps, has its corner's
  voltage and one pin for every port. ``clk`` carries only clock tree paths,
  every other arc is a setup, hold or clock-to-output arc against ``clk``, and
  no path runs from an input through to an output. Every figure is within 2 ps
  of the block's own port timing, taken on the final database in a session of
  that corner.
* The SS view fits the ``func`` setup and output budgets, and the FF view the
  hold budgets.
* The abstract's size is the die, VDD and VSS are on M9 alone with the right
  use, and every pin lies on its edge and on that edge's layer in the pin
  script.

On the final layout the check ended clean. Its figures are in section Clocks
and port timing.

Power
-----

Power at TT on the final layout, each run with its own activity
(``check-power``). Standard-cell figures include leakage. The SRAMs are
counted at 3 mW each, as the specification counts them for IR drop.

==============  ============  ===========  =============  ==========  ==================
run             std cells     of which     SRAMs          total       std cells against
                              leakage      (4 x 3 mW)                 full load
==============  ============  ===========  =============  ==========  ==================
full load       10.554 mW     0.083 mW     12 mW          22.55 mW    100%
two-band load   6.129 mW      0.085 mW     12 mW          18.13 mW    58.1% (limit 75%)
idle            1.527 mW      0.111 mW     12 mW          13.53 mW    14.5% (limit 15%)
==============  ============  ===========  =============  ==========  ==================

All of these are estimates on the typical-only SRAM view. Multiplier power
(1.096 mW at full load) comes from activity without cell delays, so glitches in
the partial-product adders are not counted. In the two-band run symbols arrive
in half the cycles. With symbols in every cycle that run took 81.5% of full
load on release 1.0's layout; it was not measured again on 1.1 or 1.2.
Sign-off's own figure for the full-load workload is 23.10 mW.

SRAM view
---------

The four SRAMs are ``fakeram_256x64`` macros, one history for each band, in a
2x2 block in the south-east corner. Their view has these limits:

* It has only a typical timing view, which stands in at SS, TT and FF. The
  constraints derate it by 10%, twice the kit cells' margin. Every timing
  figure through an SRAM, in the block's sign-off and in the Liberty views, is
  an estimate.
* Its power is the assumed 3 mW for each SRAM, so the power and IR drop
  figures are estimates.
* It has no layout. The GDS cell is empty, and sign-off's DRC and LVS took the
  SRAMs as black boxes with their LEF pins.

What is not signed off
----------------------

One target of the specification is missed: the ``clk`` flops spread 41.2 ps
at SS against 40 ps (35.2 ps at TT and 32.3 ps at FF pass). It does not enter
the port budgets. These limits of the checks remain:

* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices. Its DRC ran on 36 of the die's 180
  windows, and left unjudged the 14,300 markers in 16 rules that stock blocks
  also break.
* The kit has no antenna rules, so no antenna check ran.
* Only R0 was checked. There is no shift-mode Liberty view and no minimum
  clock-to-output, and no test patterns were generated.
* Setup at SS passes with 3.2 ps and hold at FF with 5.5 ps, inside 28 ps and
  8 ps of uncertainty. Any change to the layout must be signed off again.
