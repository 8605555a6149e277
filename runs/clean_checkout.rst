Sign-off from a clean checkout
==============================

Commit ``3751600`` was cloned into an empty folder outside the working tree,
and ``make signoff SIGNOFF_ARGS=--record`` ran there, with no build results
carried over. The run went from synthesis to GDS, wrote the hand-off views,
ran the project's own checks and then the full sign-off, all from the one
command. It took 3 h 29 min, with other runs sharing the machine (detailed
routing took 90 min against 62 min in the first pass).

The layout is the first pass's layout. The only change since then is the
names of the scan port buffers (``scan_in_buffer_N``, ``scan_out_buffer_N``),
and every stage gave the same figures at the same thread counts: placement
WNS -3.4 ps, 290,254 um of global route without overflow, 2 router markers, and
the ECO's 14 threshold swaps to -30.3 ps.

Sign-off
--------

``SIGNOFF FAIL``, 22 checks passed::

    FAIL  power        3 of 4 items passed
          fail pending/*: nothing fails under the pending row lafayette_cdr:power: remove the row
    FAIL  ir           2 of 3 items passed
    FAIL  parasitics   3 of 4 items passed
    OPEN  slack        29 of 36 items passed
    OPEN  routing      5 of 6 items passed

Power, IR drop and parasitics now pass, and fail only because their rows in
``signoff/pending`` no longer cover a miss. The rows are removed. With the
renamed buffers every net has parasitics, and the hold misses at the scan
inputs shrank from -63.7 ps to -6.9 ps.

==============================  ============================================  =========
item                            figure                                        status
==============================  ============================================  =========
power at TT, ``test=workload``  25.68 mW, of which SRAMs 12.61 mW (estimate)  measured
IR drop, VDD and VSS            0.79% and 0.90% (estimate)                    pass
setup at SS                     -30.3 ps, 5 endpoints, ``kp`` and ``ki`` to   open
                                the loop filter
hold at SS                      -6.9 ps, 2 endpoints, ``scan_in[7]`` to a     open
                                chain's first SI
hold at TT and FF               -7.3 and -8.5 ps, 2 and 7 endpoints, shift    open
                                paths between register file tone words
routing                         2 M4 spacing markers at the SRAMs of bands    open
                                0 and 1
DRC, LVS, clocks, equivalence   pass                                          pass
==============================  ============================================  =========

The power and IR figures rest on the typical-only SRAM view and on 3 mW for
each SRAM, so they are estimates. The worst points of both rails are at the
detector's capture clock buffers near the north edge.

Own checks
----------

``make signoff`` ran every own check on the final database and ended with
``failed: check-clock check-power signoff``:

=======================  ==================================================  ======
check                    result                                              status
=======================  ==================================================  ======
``check-startup``        no control output unknown in 2,400 cycles           pass
``check-scan-shift``     8 chains of 3,541 flops, 1,338 shifts               pass
``check-floorplan``      1.2512, 55.93% at sizing, 60.60% routed             pass
``check-cells``          SLVT 14.10% of 55,718, gated flops 95.79%           pass
``check-clock``          4 scan and reset port registers 31.7 to 39.8 ps     fail
                         from the mean of 280.6 ps at SS
``check-power``          two-band 83.4%, idle 23.7% of 13.119 mW (TT,        fail
                         estimates)
=======================  ==================================================  ======

``runs/signoff.csv`` holds the run's recorded figures.

Not run: the ``test-`` targets of the own checks, which ``make signoff`` does
not call (each refused its bad case on the first pass's database).
