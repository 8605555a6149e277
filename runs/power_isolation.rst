Power attempt: isolation of the symbol and sample inputs
========================================================

With the lighter clock tree (``power_clock_tree.rst``) idle still drew 2.28 mW
against 15% of 11.44 mW. The split of that run put 0.28 mW in the detector with
its gates closed, 0.11 mW in each band, and 0.09 mW in the hold buffers of the
symbol pins, all driven by the symbol and sample pins, which keep switching in
the idle run because the block cannot assume that the equalizer or the ADCs
hold them. The requirements' known risks name isolation controls from the
valids.

Change
------

``cdr_isolate`` ANDs a bus with its valid. The detector's 320 symbol bits are
ANDed with ``sym_valid`` ahead of the capture registers, and each band's 128
sample bits with the capture gate's own enable term ahead of the lane
multiplexer. A capture register loads only with that term high or in reset,
when it loads zero, so no result changes. The change was reviewed before its
RTL was written (design review, input isolation, I1 to I5). Bench, coverage
and mutants pass on it (sign-off ``--only lock,design,bench,coverage,mutants``),
and one drawn mutant of ``cdr_isolate`` was caught by ``test=axi``.

Synthesis
---------

The first synthesis with isolation (variant ``iso``) missed setup after
placement by 109 ps, against 3 ps for the second layout, on the running sums of
the histories:

::

    Startpoint: g_band[1].u_history.u_ram.u_macro
    Endpoint: g_band[1].u_history.sum_i[31]$_SDFF_PN0_
      239.8  239.8 ^ g_band[1].u_history.u_ram.u_macro/rd_out[7] (fakeram_256x64)
    ...  27 cells ...
                             -109.3   slack (VIOLATED)

The RTL wrote ``sum + new - oldest``, and synthesis chained two adders behind
the SRAM's read data. The second layout's synthesis had met that path with 9 ps
to spare, so the margin was luck. Without the kept net in ``cdr_isolate``
(variant ``iso_nokeep``) the path missed by 59 ps, and with the two early
operands added first on a kept net (``iso_hist``) by 77 ps. The RTL now takes
the three operands in one carry-save stage, with the subtraction's +1 in the
free low carry bit, so that one adder follows the read data (specification,
RTL freeze).

Hold buffers
------------

In ``iso`` the detector's isolation merged with the capture registers' reset
term into ``AND3x1`` gates, and hold repair placed 512 buffers between the
symbol pins' port buffers and those gates, where they switch with the pins in
idle (0.18 mW in the split's row ``hold buffers, symbol pins``). The hold step
now keeps the nets from each isolated pin to its first gate out of repair
(``ISOLATED_INPUTS``), and the delay goes behind the gate. On the same tree the
row's buffers fell from 512 on ``sym_soft`` to none, with 2,069 hold buffers in
all against 2,050.

Power at the tree stage
-----------------------

``check-power`` at the tree stage, estimated parasitics, activity of each run
on that stage's netlist, two-band symbols at half rate (estimates, typical-only
SRAM view):

==============================  ============  ============
tree stage, power tree          ``tpow``      ``iso``
==============================  ============  ============
full load, cells                11.440 mW     11.754 mW
detector in idle                0.283 mW      0.089 mW
each band in idle               0.11 mW       0.06 mW
hold buffers, symbol pins       0.094 mW      0.176 mW
input buffers, all pins         0.32 mW       0.31 mW
idle, cells                     2.281 mW      1.970 mW
idle share of full load         19.9%         16.8%
two-band load                   60.2%         59.0%
==============================  ============  ============

Isolation took the detector's idle power down by two thirds and the bands' by
about half. The port buffers ahead of the AND gates still switch, and in ``iso``
the hold buffers did too.

The variant ``fin`` has the carry-save history, the power tree and the hold
step that keeps the pin side free (commit of this record). At its first tree
stage:

==============================  ============  ============
tree stage                      ``iso``       ``fin``
==============================  ============  ============
full load, cells                11.754 mW     11.893 mW
hold buffers, symbol pins       0.176 mW      0.021 mW
detector in idle                0.089 mW      0.090 mW
clock root                      0.678 mW      0.696 mW
idle, cells                     1.970 mW      1.822 mW
idle share of full load         16.8%         15.3%
two-band load                   59.0%         58.7%
leakage, full load              0.123 mW      0.116 mW
==============================  ============  ============

Idle misses 15% by 0.04 mW there. The ECO stage's leakage pass
(``power_leakage.rst``) comes after routing.

Timing of ``fin``
-----------------

The carry-save stage left the history path at -48.7 ps after placement,
against -59 to -109 ps before, since synthesis still maps the single adder as a
carry chain of about 24 cells. The SRAM's clock was meant to lead its sums by
``SRAM_CLOCK_ADVANCE_PS`` (60 ps), but in band 0 it came 26 ps after them:

::

    band 0 sram clk 328.015778 sum reg clk 302.432068
    band 1 sram clk 281.693268 sum reg clk 331.235565

The balance moves gates only earlier and measures every group against the free
flops, so the sums' own gate stayed 43 ps early of them, and the SRAM's lead
over the free flops was none over its sums. ``clock_balance.tcl`` now moves
each SRAM's gate further up its branch until the SRAM leads the mean of its own
sums registers by the advance. The tree stage's setup after repair went from
-63.6 ps to -28.1 ps, with the CORDIC pairs (-31.9 ps), the bands and the lane
offset into the bands (-14.6 ps) left, 27 endpoints and -280 ps of TNS
(estimated parasitics).

The history path was the worst left after placement, because synthesis still
maps the single adder behind the carry-save stage as a carry chain of about 24
cells. ``cdr_prefix_adder`` writes it as a Sklansky prefix adder whose five
levels are kept nets, so synthesis cannot fold it back into a chain. With it
(variant ``pfx``, otherwise the settings of ``fin``) placement met within
0.3 ps and the tree stage ended at -8.6 ps after repair, the best tree stage of
any layout so far. ``fin`` itself was routed for its power figures (0 router
markers, -39.8 ps at global route), and ``pfx`` is the layout to close.

Routed ``fin``
--------------

``fin`` was routed (0 router markers) and went through the ECO stage, whose
leakage pass swapped 3,512 SLVT cells to LVT and 3,532 LVT cells to RVT. Its
setup stayed at -28.9 ps at SS on the history path, which ``pfx`` removes, so
it is not a layout to sign off. ``check-power`` on its final database with its
SPEF (estimates, typical-only SRAM view):

::

    PASS: two-band load standard-cell power is 58.5% of full load (6.839 of 11.697 mW), within 75%
    PASS: idle standard-cell power is 14.7% of full load (1.714 of 11.697 mW), within 15%
    PASS: power states, three runs at TT (568 s)

With the cases of ``--two-band-every-cycle`` the same database gave 81.7%
(9.561 of 11.697 mW) for two bands with symbols in every cycle. In idle the
clock root keeps 0.653 mW, the port buffers of the sample and symbol pins
0.297 mW, the register file 0.184 mW and the symbol pins' hold buffers
0.020 mW, and leakage is 0.110 mW of the 1.714 mW. Against the second layout,
idle fell from 2.970 to 1.714 mW and full load from 12.947 to 11.697 mW.
The margin on idle is 0.04 mW, so the figure must be measured again on the
layout that is signed off.
