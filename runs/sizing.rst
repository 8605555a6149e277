Trial synthesis and the choice of PILOT_SAMPLES
===============================================

The first full synthesis ran at the plan's starting point of two taps per band
(flow variant ``base``), and a second at one tap (``ps1``). Both used the same
flow settings: synthesis at the SS corner with LVT, RVT and SLVT cells, no
full-adder map, and the flow's default ABC script.

=====================  =========  =========  ==========  ==============
taps per band          synthesis  flops      placed      placed WNS (ps)
=====================  =========  =========  ==========  ==============
2 (``base``)           54,875     3,905      60,775      -173.6
1 (``ps1``)            48,702     3,541      52,443      -89.2
=====================  =========  =========  ==========  ==============

From the synthesis report of ``base``::

    54875 9.41E+03 cells
    Chip area for module '\lafayette_cdr': 9406.531340

and of ``ps1``::

    48702  8.7E+03 cells
    Chip area for module '\lafayette_cdr': 8698.555700

Placed cells come from the detailed placement metrics less the 2,506 and 2,422
tap cells. The second tap of a band costs about 2,000 placed cells (two
multipliers, two sine tables, a lane multiplexer and a wider accumulator
input). One tap comes nearest the planned 49,000 placed cells, so
``PILOT_SAMPLES`` is 1 from commit ``ef5abd2`` on. The testbench was moved to one
tap in the same commit, since it cannot override parameters.

Not checked here: the two-tap design was placed but not verified at two taps
after that commit, and counts at three and four taps come only from unit
synthesis of the correlator (11,000 cells each against 4,200 at one tap).
