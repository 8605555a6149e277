Release 1.2: the mended RTL laid out again
==========================================

Release 1.2 carries three repairs against 1.1 (design of ``4e03e83``):

* A ``TONE_COMMIT`` write that lands at the ``reg_clk`` edge ending the close
  cycle *L* is a new request for the next close. It used to be merged into the
  request that the core had just taken and cleared with it (``cdr_regfile``,
  ``cdr_window_timer``: ``commit_taken``).
* A close at which a band becomes active restarts every history, so the
  running sums of all storing bands cover the same windows and a phase shift
  common to all pilots no longer appears as a skew after a band returns
  (``cdr_window_timer``: ``band_join``; model and specification follow).
* The ``shift`` mode leaves ``scan_en`` free, so sign-off times it, setup and
  hold, to every test enable, and times the flops behind the clock gates. The
  flow's view of ``func`` gives ``scan_en`` three core periods instead of five.

Both RTL changes alter synthesis, so the block was laid out again from
synthesis. The new netlist has 50,824 cells (1.1: 51,394) and the same
floorplan.

First layout
------------

The first layout of the mended RTL (variant ``base``, the 1.1 flow unchanged)
passed every sign-off check but ``slack``, ``crossings`` and ``record``:

::

    FAIL  slack        35 of 36 items passed
    setup/func/SS | -0.023997 ns (at least 0), u_regfile.kp[5]$_SDFFE_PN0P_/QN to
        u_loop_filter.proportional_q[23]$_SDFF_PN0_/D; 10 of 7468 endpoints miss
    FAIL  crossings    4 of 5 items passed
    unlisted/shift | 2 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
        u_reg_reset_sync.stage1_q (clk), rst_n (asynchronous) to u_core_reset_sync.stage1_q (clk)

* Setup at SS missed by 24.0 ps on ten endpoints: ``kp`` through the 16x8
  multiplier into ``proportional_q[20..23]`` (-24.0 to -9.2 ps), and the
  CORDIC's add-subtract iterations into ``x_q[31..33]`` of pairs 1, 2 and 4
  (-12.4 to -0.9 ps). Every cell on those paths was SLVT after the ECO stage,
  and the tree stage's repair had stopped at -47.3 ps. The same RTL blocks
  met setup on 1.1's netlist (whose worst path was a tone register into a tap
  offset, +6.4 ps), which points to how synthesis mapped them this time. The
  two netlists were not compared. The clock adds to it: the worst CORDIC path
  launched from a pair's sign register about 28 ps after the next pair's
  capture registers.
* Every path out of those capture registers had 26 to 173 ps to spare.
* The crossings check found the reset synchronizers' inputs searched in
  ``shift``, where ``scan_en`` is now free. The reset entry of the sign-off
  configuration covered ``func`` only.
* Full-load cell power was 10.628 mW (1.1: 10.399 mW), idle 14.6% and two-band
  58.3% of it (estimates).

Attempts
--------

All were built from the placement of ``base`` and judged after routing.

==========  ======================================================  ===========  ===========  ==================
variant     change                                                  setup SS     hold SS      result
==========  ======================================================  ===========  ===========  ==================
``base``    1.1's flow                                              -24.0 ps     +5.5 ps      10 endpoints miss
``p1``      loop gain registers moved to the median of their        -71.0 ps at  n/a          stopped
            loads after global placement                            placement
``t20``     loop gain lead 70 ps instead of 30                      -35.0 ps at  n/a          stopped: ``kp``
                                                                    the tree                  47.5 ps from the
                                                                                              ``reg_clk`` mean
``t21``     ``proportional_q`` and six CORDIC registers clocked     -2.6 ps      -0.8 ps      ``scan_en`` hold
            late through one ``BUFx2``                                                        at SS
``t22``     as ``t21``, one more CORDIC register                    -8.3 ps      -4.3 ps      dropped
``t23``     CORDIC ``x_q[29..33]`` of pairs 1 and 2 clocked late    -8.0 ps      -4.2 ps      dropped
                                                                    (routed)     (routed)
``t24``     ``proportional_q[12..23]`` only, and a hold pass at SS  -5.6 ps      -3.0 ps      dropped
``t25``     ``x_q[30]`` of pair 4 added, ``scan_en`` taken 25 ps    -0.77 ps     +19.1 ps     one endpoint
            early for hold in the flow's view                                                 misses
``t25e``    ``t25``'s routed database, lag buffer made RVT by the   +3.2 ps      +19.1 ps     kept; sign-off
            ECO stage where a lagged flop still fails                                         28 of 28 but
                                                                                              ``record``
==========  ======================================================  ===========  ===========  ==================

Setup and hold are the ECO stage's own figures at SS with extracted
parasitics, except for ``base`` and ``t25e``, whose figures are sign-off's
(hold of ``base`` at FF).

* ``p1`` put each loop gain register at the median of its loads. The loads
  spread over the multiplier, so each register still drove long wires, and
  placement repair ended at -71.0 ps against -27.9 ps. The script was not kept.
* ``t20`` moved the loop gain registers 47 ps ahead of the ``reg_clk`` mean.
  They take ``s_axi_wdata`` directly, so they are port registers, and the
  specification holds those within 30 ps of the mean.
* ``t21`` to ``t25`` clock the capture registers of the failing paths late,
  through one ``BUFx2`` below their leaf (``CLOCK_LAG_FLOPS``). The
  ``proportional_q`` path went from -24.0 to +3.2 ps. The CORDIC's worst
  endpoint moved between pairs from run to run, because each rebuilt tree
  routes its clock a little differently.
* ``t21`` to ``t24`` missed hold at SS by up to 4.2 ps at the test enable of a
  band accumulator register next to the ``scan_en`` port buffer. The tree
  stage's estimate had given that path 20 ps. The hold pass at SS found
  nothing to repair, and the flow's view of ``func`` now takes ``scan_en``
  25 ps early for hold, which cleared it in ``t25`` with one more buffer.
* ``t25``'s one miss, -0.77 ps into ``x_q[32]`` of pair 4, had 26.4 ps to
  spare on its outputs. The ECO stage's setup pass now makes a failing lagged
  flop's lag buffer RVT while every path out of the flops on it keeps 10 ps
  (``ECO_LAG_MARGIN_PS``). On ``t25``'s routed database (``t25e``, ECO stage
  and finish only) it swapped one buffer, and setup at SS rose to +3.2 ps.
  ``make signoff FLOW_VARIANT=t25e`` passed 28 of 28 sign-off checks and failed
  only ``record``, against 1.1's ``signoff.csv``.

Clean-checkout sign-off
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of ``c34f17d``
placed beside the locked limits, so that ``lock`` ran. It took 88 minutes,
in one piece, and every stage gave the figures of ``t25e``, built from the same
placement (``3_place.odb`` and ``4_cts.odb``, the final netlist and the final
DEF byte for byte the same). The layout and tree pictures (``final.png``,
``tree_release_1_2.png``) were drawn from ``t25e``. The sign-off run ended::

    PASS  slack        36 of 36 items passed
    PASS  crossings    6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS lafayette_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable because ``--record`` wrote the run's figures to
``runs/signoff.csv``. Against 1.1's figures there, the timed endpoints rose
from 15,092 to 18,724 and the counted exceptions fell from 6 to 5, since the
``shift`` mode holds ``scan_en`` no longer. Of the project's checks,
``check-views``, ``check-startup``, ``check-scan-shift``, ``check-floorplan``,
``check-cells`` and ``check-power`` passed, and ``check-clock`` failed at SS::

    FAIL: clk flop skew at slow from g_band[0].u_correlator.result_i[15]$_SDFF_PN0_ at 239.5 ps to g_band[0].u_history.sum_q[0]$_SDFF_PN0_ at 280.7 ps is 41.2 ps, above 40 ps

``make signoff`` then ended with ``failed: check-clock``. The miss is listed
in ``signoff/pending``, so the release run with ``--release`` was not made.

In the same clone after the sign-off run, the kept bad cases of the clock,
cell, view, power and scan shift checks ran on 1.2's final layout
(``make test-check-clock`` and the others), and each check refused its case.
The view check's case now also holds ``scan_en`` at 1 in the written
``shift`` SDC, which the check named.

A clean clone of ``07d9dc2``, the settings of ``t25`` without the lag buffer
swap, gave ``t25``'s figures stage by stage and ended SIGNOFF FAIL on
``slack`` alone (-0.771 ps), in 89 minutes.

1.1 against 1.2
---------------

Both from a clean clone with ``make signoff``; power at TT with each run's
activity, on the typical-only SRAM view (estimates).

===========================================  ==================  ==================
figure                                       1.1 (``4e03e83``)   1.2 (``c34f17d``)
===========================================  ==================  ==================
full-load standard-cell power                10.399 mW           10.554 mW
of which the clock network                   1.294 mW            1.359 mW
two-band share of full load                  58.1%               58.1%
idle share of full load                      13.9%               14.5%
idle clock network                           0.524 mW            0.574 mW
sign-off ``power_mw`` (SRAMs at 3 mW)        22.95 mW            23.10 mW
``clk`` flop skew, SS / TT / FF              42.1 / 34.8 /       41.2 / 35.2 /
                                             35.0 ps             32.3 ps
port registers, worst offset, SS / TT / FF   25.7 / 15.8 /       23.5 / 20.8 /
                                             20.7 ps             20.3 ps
``clk`` mean insertion, SS                   269.0 ps            262.3 ps
``reg_clk`` mean insertion, SS               269.9 ps            266.2 ps
worst flop clock-pin slew, TT                43.5 ps             46.6 ps
setup at SS, TT, FF                          +6.4, +107.3,       +3.2, +113.1,
                                             +153.9 ps           +164.0 ps
hold at SS, TT, FF                           +7.8, +11.4,        +19.1, +13.7,
                                             +5.7 ps             +5.5 ps
endpoints timed by sign-off                  15,092              18,724
synthesized cells                            51,394              50,824
placed cells, cell area                      54,423, 6,696 um2   54,799, 6,731 um2
SLVT share of cells                          6.54%               8.38%
hold buffers                                 1,122               1,169
static IR drop, VDD and VSS                  0.71%, 0.69%        0.71%, 0.68%
===========================================  ==================  ==================

The flop skew leaves out the groups led and lagged on purpose (SRAMs, loop
gain registers, detector capture registers, the 26 lagged registers). The
endpoints timed by sign-off rose by 3,632 because the ``shift`` mode now times
the flops behind the clock gates and the test enables.

Worst paths
-----------

* Setup at SS, +3.2 ps: ``u_regfile.kp[4]`` through the multiplier into
  ``u_loop_filter.proportional_q[23]``, one of the lagged registers (29.2 ps
  after the mean on average at SS).
* Hold at FF, +5.5 ps: ``sym_decision[44]`` into a detector weight register,
  an input path with 0 ps of minimum delay.
* Hold at SS, +19.1 ps: a scan link into a detector term register, in
  ``func`` and ``shift`` alike.
* ``scan_en`` in ``shift``: setup +1,367.6 ps at SS into the test enable of a
  band's operand gate. Its hold is at least the mode's worst, +19.1 ps at SS
  and +5.5 ps at FF.
* Flop skew at SS, 41.2 ps: from ``g_band[0].u_correlator.result_i[15]``
  (239.5 ps) to ``g_band[0].u_history.sum_q[0]`` (280.7 ps).

The repairs
-----------

Each new test failed on 1.1's RTL and passes on 1.2's. The testbench checks
them itself, apart from the model's values:

* ``core_reset`` run, tone commit: a second ``TONE_COMMIT`` write lands at the
  edge that ends *L*, in both ``reg_clk_en`` phases, with landings at *L* - 1
  and *L* + 1 beside it, short core resets while a request waits, and landings
  around the release of a core reset. On 1.1's RTL: ``read of 040: 000a000f
  under mask 00000020, required 00000020`` (the pending bit read 0 after *L*).
* ``band_return`` run, common shift: a quarter turn on every pilot while
  band 0 is away, and again while bands 2 and 3 are away. The skews after the
  return must lie within 0 ps of the kept values at the return close, 1,024
  units at the first storing close and 300 eight windows later. On 1.1's RTL,
  with the testbench's error limit raised so that the run reached this part
  past the model's changed values: ``read of 074: -9682 is -16238 from the
  kept 6556, beyond 1024``.
* ``scan_en``: ``check_place`` (``make test-check-place``, in CI) now refuses
  a ``shift`` SDC that leaves a test enable or a scan input untimed. On 1.1's
  ``shift`` constraints it reported all 3,541 flop test enables, all 91 gate
  test enables and 3,492 of 3,541 scan inputs without a setup or hold check.

The workload, two-band and idle runs kept their stimulus byte for byte, so the
power figures compare with 1.1's. Coverage is 99.74% of lines and 99.44% of
branches, and 30 of 30 and 20 of 20 mutants are caught.

Not checked, or left alone
--------------------------

* The flop skew at SS, 41.2 ps. The lagged registers are outside it, and what
  remains comes from routing's scatter per gate branch, as in 1.1.
* Full-load power is 10.554 mW, above the 10.4 mW that 1.1 was built to meet.
  The new layout has 47 more hold buffers, a higher SLVT share (8.38%
  against 6.54%) and 0.065 mW more in the clock network. The split was not
  studied further, and no power work was done here.
* The two-band share with symbols in every cycle was not measured again.
* The lagged registers and the ``scan_en`` hold margin were set from the
  routed figures of this placement. A new synthesis can move the worst paths
  elsewhere, as the first layout showed, and would need them set again.
* Only ``PILOT_SAMPLES`` = 1 was run by the testbench, since the bench cannot
  override the RTL's parameters.
