First full pass to GDS
======================

The full-size design went from synthesis to GDS in flow variant ``base``
with ``make gds``, in content-stamped stages, and the full sign-off ran on
the result. The RTL is unchanged since ``ef5abd2``. Figures are at the slow
corner unless marked, in the flow's view of ``func`` (``scan_en`` free with
its multicycle) up to global route and in sign-off's ``func`` from extraction
on.

Stages
------

=====================  ==========  =========  ==========  =========  ========  ======  =========
stage                  WNS (ps)    TNS (ps)   hold (ps)   overflow   DRC       cells   time
=====================  ==========  =========  ==========  =========  ========  ======  =========
synthesis              n/a         n/a        n/a         n/a        n/a       48,698  4 min
placement, repair      -3.4        -5.4       n/a         n/a        n/a       54,788  16 min
tree, setup repair     -65.0       n/a        n/a         n/a        n/a       55,536  11 min
hold repair (fast)     n/a         n/a        +14.9 (FF)  n/a        n/a       58,067  2 min
global route, repair   -70.4       -1,472     n/a         0          n/a       58,149  24 min
detailed route         -32.9       -124       -59.5       n/a        2         58,149  62 min
ECO (threshold swaps)  -30.3       -108       -59.5       n/a        2         58,149  6 min
finish and GDS         n/a         n/a        n/a         n/a        n/a       58,149  9 min
=====================  ==========  =========  ==========  =========  ========  ======  =========

Cells count every standard cell with taps. Detailed route and the ECO are
timed on extracted parasitics (``rcx_patterns.rules``) at the slow corner
alone; the hold figure there is the slow corner's.

What the stages found
---------------------

*Flow view of scan_en.* The first tree run repaired hold on the scan enables
of the ``reg_clk`` flops for 1.6 ns (``u_regfile.hist_q[7]/SE``, -1,579 ps).
The flow's multicycle on ``scan_en`` counted hold in launch cycles, which put
the check four ``clk`` periods after the launch edge. Both counts are now in
capture cycles (``-end``), and the same path then reads +46.6 ps at FF.

*Tree.* The balancing step moved 5 outer and 18 inner gates. Before hold
repair the gate groups' mean arrivals at SS spread from 301 to 373 ps around
330.7 ps for the free flops, and the SRAM clock pins came 50 to 65 ps ahead
as planned::

    Clock balance, gate level 0: free flops at 330.7 ps, 5 gates moved
    Clock balance, gate level 1: free flops at 330.7 ps, 18 gates moved

*Setup.* The misses left after routing are the loop filter's gain products,
from ``kp`` and ``ki`` in the register file to ``proportional_q`` and
``integral_q``. The launch clock runs through the register clock gate, the
loop gain gate and two buffers (353 ps), the capture clock through one gate
(277 ps early with derates), and 5% OCV on the 250 ps of tree that the two do
not share costs about 25 ps. A timing run of the tree database with the
register clock gate as ICGx4 and the register file's gates as ICGx2 moved
those paths from -52 ps to within the product logic itself (-34 ps from
``u_mm_detector.error`` to ``integral_q``), and left ``band_valid`` into the
tone gates of the correlators at -37 ps.

*Hold.* Hold was repaired at the fast corner alone, with 2,531 buffers. At
the slow corner the routed design still misses hold by up to 59.5 ps, mostly
on ports whose registers lie late in the tree.

*Detailed route.* It ended with two M4 spacing violations, each between an
SRAM of band 0 or 1 and the ``read_data[0]`` wire of band 2 or 3 passing its
pin::

    violation type: Metal Spacing
        srcs: inst:g_band\[0\].u_history.u_ram.u_macro net:g_band\[2\].u_history.read_data\[0\]
        bbox = (71.8600, 44.1600) - (71.8840, 44.2080) on Layer M4

*ECO.* Rerouting in an ECO session failed four ways on this release:
incremental global routing could not start (RSZ-0074), buffer removal and pin
swaps crashed in the global router (signal 11), and after a fresh global route
the detailed router took the whole design again (487,360 violations at 30% of
its first pass). The ECO stage therefore swaps cells on failing paths to the
SLVT cell of the same size, which leaves every wire as routed. It swapped 14
cells. A hold ECO needs new cells and so a working reroute, and is open.

The first ECO wrote its database after extracting parasitics, and
``extract_parasitics`` drops the router's patch wires from the database that
it reads. Sign-off of that layout found 14,062 M2 min-area markers, 14,303 V1
enclosure markers in the DRC deck and three wires missing from the GDS. The
ECO now chooses its swaps in one session and applies them to the routed
database in another (``flow/eco_apply.tcl``), and the second layout is clean
of all three.

Sign-off
--------

``signoff run signoff/lafayette_cdr.toml -D variant=base -j 10
--record`` ran on the layout of commit ``7b8db3c``. It took 14 minutes and ended
``SIGNOFF FAIL`` with 23 checks passed and five failed::

    FAIL  routing      5 of 6 items passed
    ERROR power        error run: the parasitics do not fit the layout (instance scan_out_buffer\[4\]:A not found)
    ERROR ir           (the same)
    FAIL  parasitics   32 of 56656 loaded nets have no or partial parasitics
    FAIL  slack        setup/func/SS: -0.030251 ns ... u_regfile.kp[1] to u_loop_filter.proportional_q[23]
                       hold/func/SS: -0.063692 ns ... scan_in[7] to g_band[3].u_correlator.result_q[10]/SI

=============  ===================================  ===================================
check          first layout (ECO wrote after RCX)   second layout (``7b8db3c``)
=============  ===================================  ===================================
routing        7 rule kinds, 14,062 M2 min-area     2 M4 spacing markers
drc            4 rules, 14,303 V1 enclosure, and    pass (36 of 180 windows)
               3 wires missing from the GDS
lvs            3 wires missing from the GDS         pass
slack          setup -30.3 ps, hold -63.7 ps        the same
power, ir      stopped at the SPEF                  the same
=============  ===================================  ===================================

With each miss listed in ``signoff/pending``, a second run on the same layout
(without ``--record``) ended ``SIGNOFF OPEN``: 24 checks passed, the five above
open, and ``record`` passed, with all 21 figures within 2% of
``runs/signoff.csv``.

Logic, bench, coverage, mutants, gate-level simulation, equivalence with the
synthesized netlist and with the RTL, crossings, structure, placement, grid,
macros, electrical, corners, clocks, constraints and exceptions pass. The
bench measures 32 symbols per cycle, a window latency of 24 cycles and a
symbol latency of 9 cycles, and the three goals pass.

Causes of what is left:

* Power, IR drop and 32 nets without parasitics share one cause. The scan port
  buffers were named ``scan_in_buffer[N]`` and ``scan_out_buffer[N]``, and the
  SPEF reader finds no instance whose own name holds brackets. They are renamed
  (``deab227``) for the next layout. The hold misses are on those same scan
  input nets, which are timed with no wire at all.
* Setup is the loop gain path described above.
* The two M4 markers are wires of bands 2 and 3 passing the pins of the SRAMs
  of bands 0 and 1 at the channel.

The sign-off ``clocks`` check passed while the clock gates on port paths sit
72 to 141 ps ahead of the mean at SS (``clock_report``). Sign-off therefore
does not count a clock gate's enable as a port register. Its ``sdc.tcl``
leaves clock gates out of the tree's sinks, and the gate enables are timed by
the clock gating checks instead.

Own checks
----------

The project's checks ran on the same ``6_final.odb``:

=======================  ==========================================  ======
check                    result                                      status
=======================  ==========================================  ======
``check-startup``        no control output unknown in 2,400 cycles   pass
``check-scan-shift``     8 chains, 3,541 flops, 1,338 shifts         pass
``check-floorplan``      core 113.94 x 142.56 um (1.2512), 55.93%    pass
                         at sizing, 60.60% placed, pins and chains
``check-cells``          SLVT 14.10% of 55,718 cells, 95.79% of      pass
                         3,541 flops gated
``check-clock``          clk at SS: mean 280.6 ps, flop skew 58.1    fail
                         ps; 4 scan and reset port registers 31.7
                         to 39.8 ps from the mean
``check-power``          two-band 83.4%, idle 23.7% of full-load     fail
                         standard-cell power (13.119 mW)
=======================  ==========================================  ======

Power at TT on the routed design, with each run's own activity. Every figure
rests on the typical-only SRAM view and is an estimate, and the multiplier
figure comes from zero-delay activity:

==========  =========  =========  =========  ==============  ========
run         total mW   cells mW   clock mW   multipliers mW  SRAM mW
==========  =========  =========  =========  ==============  ========
full load   13.657     13.119     3.786      0.990           0.538
two-band    11.470     10.943     3.182      0.489           0.527
idle        3.634      3.115      1.317      0.005           0.519
==========  =========  =========  =========  ==============  ========

A split of idle power on the tree database (``4_cts.odb``) by cell name
found the clock buffers at 0.91 mW, the tree's delay buffers at 0.38 mW, the
2,531 hold buffers at 0.43 mW and the input buffers at 0.33 mW, most of it
the same as at full load. The input pins keep switching while the valids are
low, which was not checked further. The
two ratios call for more gating, in the RTL and in the tree, and are open.

The flow's own final report ran a static drop analysis at SS with its default
activity, which gives 142 mW, about ten times the full-load run's 13.7 mW at
TT::

    Net              : VDD
    Total power      : 1.42e-01 W
    Worstcase IR drop: 5.09e-02 V
    Percentage drop  : 8.08 %

Scaled to the full-load power, that drop would be near 0.8% against the limit
of 2%. This is a scaling, not a measurement: sign-off's IR check did not run.

Not run or not checked: the IR drop and the sign-off power figures (stopped
at the SPEF), a hold ECO, and the DRC deck outside the 36 windows that
sign-off drew.
