Runs
====

Each row is a flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup uncertainty, ideal
clocks before the tree and placement parasitics. Cells are placed standard
cells without the tap cells. Area is the standard-cell area.

=====================  ==============  ==============  =========  ===========  =========  ========  ======  ===========  ========
run                    variant         stage           WNS (ps)   TNS (ps)     hold (ps)  overflow  DRC     area (um2)   cells
=====================  ==============  ==============  =========  ===========  =========  ========  ======  ===========  ========
two taps, speed map    ``base``        placement       -173.6     n/a          1.5        n/a       n/a     7,505        60,775
one tap, speed map     ``ps1``         placement       -89.2      -15,172      -0.6       n/a       n/a     6,597        52,443
one tap, delay map     ``ps1abc``      placement       +25.3      0            -1.2       n/a       n/a     6,349        54,054
one tap, stock tree    ``route1``      tree, repair    -596.8     -95,906      -836.9     n/a       n/a     6,592        54,767
one tap, stock tree    ``route1``      global route    n/a        n/a          n/a        0         n/a     n/a          n/a
first full pass        ``base``        tree, repairs   -65.0      n/a          +14.9 FF   n/a       n/a     n/a          55,636
first full pass        ``base``        global route    -70.4      -1,472       n/a        0         n/a     7,034        55,718
first full pass        ``base``        ECO, extracted  -30.3      -108         -63.7      n/a       2       6,964        55,718
clean checkout         ``base``        ECO, extracted  -30.3      -108         -8.5       n/a       2       6,964        55,718
sized register gates   ``base``        tree, repairs   -24.5      n/a          n/a        n/a       n/a     n/a          n/a
sized register gates   ``base``        global route    -40.9      -156         n/a        0         n/a     7,029        55,630
SRAM rows apart        ``base``        placement       -2.9       -3.5         n/a        n/a       n/a     n/a          n/a
SRAM rows apart        ``base``        tree, repairs   -13.9      n/a          n/a        n/a       n/a     n/a          n/a
SRAM rows apart        ``base``        global route    -28.1      -89          n/a        0         n/a     7,009        n/a
SRAM rows apart        ``base``        ECO, extracted  +1.5       0            +0.3       n/a       0       6,938        55,327
power tree             ``tpow``        tree, repairs   -9.7       n/a          n/a        n/a       n/a     n/a          n/a
isolation              ``iso``         placement       -109.3     n/a          n/a        n/a       n/a     n/a          n/a
isolation, no keep     ``iso_nokeep``  placement       -58.7      n/a          n/a        n/a       n/a     n/a          n/a
isolation, early sum   ``iso_hist``    placement       -76.7      n/a          n/a        n/a       n/a     n/a          n/a
history carry-save     ``fin``         placement       -48.7      n/a          n/a        n/a       n/a     n/a          n/a
history carry-save     ``fin``         tree, repairs   -28.1      n/a          n/a        n/a       n/a     n/a          n/a
history carry-save     ``fin``         global route    -39.8      -439         n/a        0         n/a     n/a          n/a
history carry-save     ``fin``         ECO, routed     -28.9      n/a          n/a        n/a       0       n/a          n/a
prefix adder           ``pfx``         placement       -0.3       n/a          n/a        n/a       n/a     n/a          n/a
prefix adder           ``pfx``         tree, repairs   -8.6       n/a          n/a        n/a       n/a     n/a          n/a
prefix adder           ``pfx``         global route    -24.7      -67          n/a        0         n/a     n/a          n/a
clean build            ``base``        ECO, extracted  -3.3       -3           +0.01      n/a       0       6,809        55,262
final layout           ``base``        ECO, extracted  +1.1       0            +0.01      n/a       0       6,809        55,262
own tree               ``t11``         global route    -20.9      n/a          n/a        0         n/a     n/a          n/a
own tree               ``t11``         ECO, extracted  +0.31      0            +0.98      n/a       0       n/a          n/a
fitted clock wires     ``t12``         route, extr.    -6.2       n/a          n/a        n/a       0       n/a          n/a
clock slew 66 ps       ``t15``         global route    -1.7       -1.7         n/a        0         n/a     n/a          n/a
clock slew 66 ps       ``t15``         ECO, extracted  +7.79      0            +5.64      n/a       0       n/a          n/a
clock slew 58 ps       ``t17``         global route    -7.7       -15.9        n/a        0         n/a     n/a          n/a
clock slew 58 ps       ``t17``         ECO, extracted  +6.39      0            +5.67      n/a       0       n/a          n/a
release 1.1            ``base``        ECO, extracted  +6.4       0            +5.7       n/a       0       6,696        54,423
mended RTL             ``base``        placement       -27.9      n/a          n/a        n/a       n/a     n/a          n/a
mended RTL             ``base``        tree, repairs   -47.3      n/a          n/a        n/a       n/a     n/a          n/a
mended RTL             ``base``        global route    -51.3      -1,018       n/a        0         n/a     n/a          n/a
mended RTL             ``base``        ECO, extracted  -24.0      -98          +5.5       n/a       0       6,754        n/a
loop gains at loads    ``p1``          placement       -71.0      n/a          n/a        n/a       n/a     n/a          n/a
loop gain lead 70 ps   ``t20``         tree, repairs   -35.0      n/a          n/a        n/a       n/a     n/a          n/a
lagged captures        ``t21``         global route    -26.5      n/a          n/a        0         n/a     n/a          n/a
lagged captures        ``t21``         ECO, extracted  -2.6       n/a          -0.8 SS    n/a       0       n/a          n/a
lagged captures        ``t24``         ECO, extracted  -5.6       n/a          -3.0 SS    n/a       0       n/a          n/a
lagged, scan_en hold   ``t25``         ECO, extracted  -0.77      n/a          +7.1 FF    n/a       0       n/a          n/a
lag buffer RVT         ``t25e``        ECO, extracted  +3.2       0            +5.5       n/a       0       6,731        54,799
release 1.2            ``base``        ECO, extracted  +3.2       0            +5.5       n/a       0       6,731        54,799
=====================  ==============  ==============  =========  ===========  =========  ========  ======  ===========  ========

The CI test (``.ci/run`` with an empty ``HOME``) from a clean clone of commit
``a0663de`` passed every step in 26.6 minutes, with the renamed scan port
buffers stitched into 8 chains of 3,541 flops. The clean clone of
``aefb19d`` before it stopped in global placement on the old buffer names, and
``a0663de`` fixed that.

Overflow and DRC are counted from global routing on, so placement rows have
none. The ECO rows are sign-off's: extracted parasitics, worst hold over every
corner, and the router's markers. The first full pass is commit ``7b8db3c``,
the clean checkout ``3751600`` with the same layout, the sized register gates
``baa3fe6`` on the clean checkout's placement, and the SRAM rows apart
``f38fddb`` from the floorplan on, with the hold ECO of ``f5b6743``. The ECO row of ``fin`` is the ECO stage's own setup pass (extracted parasitics
at SS), since that layout was not signed off. The clean build is ``make
signoff`` from a clean clone of ``c388790``, whose placement, tree and global
route gave the figures of ``pfx``, and the final layout the same from a clean
clone of ``0f30c0e``, with the ECO stage's clock pass and capture flop swap
(``final_signoff.rst``). The release 1.1 row is ``make signoff`` from a clean
clone of ``4e03e83``, identical stage by stage to ``t17``
(``release_1_1.rst``); the rows from ``t11`` on come from the project's own
tree and their records are ``clock_tree_designs.rst`` and
``clock_wire_fit.rst``. The rows from the mended RTL on are release 1.2's
(``release_1_2.rst``): ``base`` there is the first layout of the mended RTL,
``p1`` and ``t20`` to ``t25e`` start from its placement, and the release row
is ``make signoff`` from a clean clone of ``c34f17d``, identical stage by
stage to ``t25e``. The ECO rows of ``t21`` to ``t25`` are the ECO stage's own
figures at SS and FF, since those layouts were not signed off. Hold before the
tree is not meaningful and
is repaired after it. Tree rows are the repair log's WNS after the setup
repair of ``cts_repair.tcl``.

The CI test (``.ci/run`` with an empty ``HOME``) passed from a clean clone of
``baa3fe6`` in 32.6 minutes, with other runs sharing the machine, and in 20.1
minutes from a clean clone of ``bcb8673``. From a clean clone of ``8f76af1``
(isolation and prefix adder) it passed in about 33 minutes beside a routing run. From a clean clone of the release commit ``9b0ec90`` it
passed in about 14 minutes, beside the release sign-off run.

Records:

* Trial synthesis and the choice of ``PILOT_SAMPLES`` (``sizing.rst``)
* The ABC mapping script and placed timing (``placement_timing.rst``)
* Trial clock tree and global route (``clock_tree_trial.rst``)
* First full pass to GDS and sign-off (``full_pass.rst``)
* Power states split by unit (``power_states.rst``)
* ``make signoff`` from a clean checkout (``clean_checkout.rst``)
* Second layout: sized register gates, SRAM rows apart, hold ECO, and its
  sign-off (``closure_pass.rst``)
* Power attempts after the second layout: a clock tree sized for power
  (``power_clock_tree.rst``), hold repair with delay cells
  (``power_hold_delay_cells.rst``), input isolation and the history's
  carry-save stage (``power_isolation.rst``), leakage recovery by threshold
  swaps (``power_leakage.rst``)
* Clock tree designs for 1.1, judged at the tree stage, and the routed kept
  tree (``clock_tree_designs.rst``)
* Release 1.2: the mended RTL laid out again, the lagged captures and the
  hold passes, and its clean-checkout sign-off (``release_1_2.rst``)
