Integration notes
=================

These notes are for the chip team that places the eight copies of
``lafayette_cdr``. The ports and registers are in the interface note
(Lafayette-CDR interface), and the timing targets in the specification.

Clocking
--------

* Drive ``clk`` from the lane clock at 941 ps. It is the only clock source.
* Drive ``reg_clk_en`` high in every second core cycle, from the same phase that
  clocks the AXI master. The block's register clock then rises on the core edge
  after the one that sampled ``reg_clk_en`` high. ``reg_clk_en`` must never be
  high at two consecutive core edges.
* Keep ``reg_clk_en`` toggling while ``reg_rst_n`` is low, or the register
  domain never sees its reset.
* The block's port budgets count from the mean arrival of its own clock tree at
  its port registers. Budget the chip's paths to the block against the insertion
  delay that the block's timing view gives.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and each enters a two-stage
synchronizer. Either can be asserted alone. Hold each low for at least three
cycles of its own clock. After a core reset the block needs a window of
``2^window_log2`` counted cycles before the first delay update, and 256
windows before its running sums cover the full history.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high,
at 200 MHz. The scan flops have only an inverted output, so a chain inverts the
data at every flop. ``scan_en`` must be low in functional mode, and both reset
pins must be held high during shift.

Physical
--------

* The block is a rectangle of about 118 x 147 um. Band sample pins are on the
  west edge, symbol pins on the north edge, rotator codes on the east edge, and
  the register port, clock, resets and scan on the south edge.
* Signals use M2 to M7. The supplies VDD and VSS are M9 straps at a 21.6 um
  pitch, which the chip grid must join on M9 or above.
* The four SRAMs are ``fakeram_256x64`` views, which have only a typical timing
  view. Every figure that rests on them is an estimate.

Hand-off views
--------------

``make handoff`` writes the views of flow variant ``base`` to
``build/flow/results/asap7/lafayette_cdr/base``:

==========================  ================================================
file                        content
==========================  ================================================
``6_final.gds``             layout, with the SRAMs as their LEF abstracts
``6_final.v``               final netlist, physical-only cells left out
``6_final.spef``            parasitics extracted with ``rcx_patterns.rules``
``6_final.sdc``             the ``func`` constraints as the flow ends
``lafayette_cdr.lef``       abstract for placement and routing
``lafayette_cdr_slow.lib``  timing model at SS, written in an SS session
``lafayette_cdr_fast.lib``  timing model at FF, written in an FF session
==========================  ================================================

Each timing model is written with its corner alone, because with both corners
loaded the FF model takes the SS clock latency up to the register clock gate.
The SDC sets a driving cell on ``clk``, which ``write_timing_model`` counts into
every arc, so hold read from the models can be optimistic by that cell's delay
(not measured for this block). Their SRAM paths rest on the typical-only view,
so they are estimates. The block is not
signed off yet; the README lists what is open.
