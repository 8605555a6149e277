Power attempt: a clock tree sized for power
===========================================

The power split of the second layout put 1.11 mW of the idle run's 2.97 mW in
the root of the clock tree, the part from ``clk`` to the 73 clock gates and the
149 free flops (``power_states.rst``). The tree step's log shows why:

::

    [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
    [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_L.
    [INFO CTS-0052] The following clock buffers will be used for CTS:
                        BUFx24_ASAP7_75t_L

Left without a buffer list, the tree builder took the largest buffer for every
stage. The whole tree had 471 ``BUFx24``, 60 of them in the root, and the free
flops hang 9 buffer stages below ``clk`` because they are balanced against the
gates and their subtrees. A ``BUFx24`` drives far more than any leaf cluster
here needs, and its input and internal power come at every clock edge.

The tree builder was given a list of smaller LVT buffers (``CTS_BUF_LIST`` =
``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``). It chose ``BUFx8`` for root and
sinks, and built the tree from 461 ``BUFx8`` and 48 ``BUFx12f``. Everything else
was the second layout's placement (variant ``tpow`` from ``base``'s
``3_place.odb``), so the run differs from ``base`` in the tree alone.

Both trees were judged at the tree stage (``4_cts.odb``), with estimated
parasitics, by ``check-power`` (scripts of this commit, activity of each run on
the tree-stage netlist, with the two-band symbols at half rate as the
specification now settles). The figures are estimates, on the typical-only SRAM
view.

==============================  ===========  ===========
tree stage                      stock tree   power tree
==============================  ===========  ===========
clock buffers                   471 BUFx24   461 BUFx8,
                                             48 BUFx12f
free flops' mean arrival, SS    327.9 ps     344.3 ps
setup WNS at SS after repair    -13.9 ps     -9.7 ps
hold buffers (FF repair)        2,081        1,438
full load, cells                13.038 mW    11.440 mW
clock network                   3.806 mW     2.355 mW
clock root                      1.156 mW     0.664 mW
register clock gate's tree      0.143 mW     0.067 mW
hold buffers, symbol pins       0.197 mW     0.094 mW
two-band load                   61.7%        60.2%
idle, cells                     3.015 mW     2.281 mW
idle share of full load         23.1%        19.9%
==============================  ===========  ===========

The lighter tree saves 1.6 mW at full load and 0.73 mW in idle. The insertion
grew by 16 ps, but setup after the tree's repair improved, since the smaller
buffers left the repair less OCV to fight on the deeper branches. Hold needed
fewer buffers at the symbol pins. Idle still misses 15%, because the full-load
figure fell with it. The list is kept in ``flow/config.mk``.

Not done: the tree was not routed in this trial, and no other buffer list was
tried.
