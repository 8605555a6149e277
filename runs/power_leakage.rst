Power attempt: leakage recovery by threshold swaps
==================================================

Timing repair leaves SLVT cells wherever a path once needed them, and an SLVT
cell leaks about ten times its LVT twin. The split with leakage
(``power_states.rst``) gave the second layout 0.126 mW of leakage at full load
and 0.166 mW in idle, a third of it in the delay estimator (0.08 mW of its
0.11 mW in idle), whose CORDIC stages were repaired with SLVT cells.

The ECO stage gained a leakage pass (``flow/eco.tcl``, ``ECO_PASSES`` now starts
with ``leakage:slow``), first with its SLVT step alone and then with both
steps (variant ``tleak``). At SS with extracted parasitics it swaps each SLVT cell
to the LVT cell of the same size while the cell's worst setup slack stays above
``ECO_LEAKAGE_SETUP_MARGIN_PS`` (30 ps). Slack is asked for again after each
swap, so a path that several swaps share keeps the margin. Like the other ECO
passes it changes masters only, so no net is routed again. The hold and setup
passes follow it.

The pass ran on the second layout's routed database (``5_3_fillcell.odb`` of
``base``, variant ``tleak``) and ``check-power`` measured the
result, with the second layout's SPEF and the activity of this commit's runs
(estimates, typical-only SRAM view):

::

    ECO leakage at slow, before repair
    worst slack max 1.54
    ECO leakage at slow: 16696 SLVT cells, 3866 swapped to LVT
    ECO leakage at slow, after repair
    worst slack max 1.39

The 16,696 SLVT masters include the fill and tap cells, which have no timing
arc and are left as they are.

================================  ============  ============  ============
routed second layout              as built      SLVT to LVT   and LVT to
                                                              RVT
================================  ============  ============  ============
cells swapped                     none          3,866         3,866 and
                                                              3,228
setup WNS at SS                   +1.54 ps      +1.39 ps      +1.23 ps
full load, cells                  12.947 mW     12.832 mW     12.809 mW
leakage at full load              0.126 mW      0.079 mW      0.076 mW
idle, cells                       2.970 mW      2.908 mW      2.891 mW
leakage in idle                   0.166 mW      0.106 mW      0.102 mW
idle share of full load           22.9%         22.7%         22.6%
================================  ============  ============  ============

Leakage fell by 37% with the first step, and the swapped cells' internal power
fell with it, so full load lost 0.115 mW. A second step swaps LVT cells to RVT
where their setup slack at SS stays above ``ECO_LEAKAGE_RVT_MARGIN_PS``
(150 ps), since an RVT cell is much slower there. Of 27,926 LVT cells, 3,228
had that slack (``ECO leakage at slow: 27926 cells of L, 3228 swapped to R
above 150 ps``), and they saved another 0.02 mW. At TT leakage is about 1% of
full load, so the swaps move the idle ratio by 0.3 points in all. The pass
stays in the ECO stage, since it also brings the SLVT share down. Clock
buffers and gates are left out, so the tree's arrivals do not move.
