Power attempt: hold repair with delay cells
===========================================

Hold repair at FF put 2,081 ``BUFx2`` buffers into the second layout, about 2.6
on each symbol input, because the inputs have 0 ps of minimum input delay
against about 330 ps of clock insertion. The symbol pins keep switching in
every state, so these buffers switch with them: 0.197 mW at the tree stage,
the same in all three runs (``power_clock_tree.rst``). A delay cell gives the
delay of several buffers for one cell's input and internal power.

The platform bars the ``HB*xp67`` delay cells, and the resizer picks one cell
for all its hold buffers (``report_buffers``: "BUFx2_ASAP7_75t_R is the buffer
chosen for hold fixing"). ``flow/hold_repair.tcl`` therefore frees the cells
named in ``HOLD_DELAY_CELLS`` for the hold step alone. Two sets were tried on the
second layout's tree (``4_1_cts.odb`` of ``base``), each followed by its hold
step only (variants ``thold`` and ``thold1``):

* With ``HB1xp67`` to ``HB4xp67`` in LVT and RVT, the resizer chose
  ``HB4xp67_ASAP7_75t_R`` and placed 1,248 of them. The hold step runs with the
  fast corner alone, so it could not see what they cost at SS.
* With ``HB1xp67_ASAP7_75t_R`` alone, it placed 1,935.

Setup at SS on each result (estimated parasitics, ``CORNERS=slow``) and power at
TT (``check-power``, tree-stage netlist, estimates on the typical-only SRAM
view):

==============================  ===========  ============  ============
tree stage of ``base``          BUFx2        HB4xp67 RVT   HB1xp67 RVT
==============================  ===========  ============  ============
hold cells                      2,081        1,248         1,935
setup WNS at SS                 -17.5 ps     -102.8 ps     -30.8 ps
setup TNS at SS                 -64 ps       -8,454 ps     -188 ps
failing endpoints               9            199           16
full load, cells                13.038 mW    not run       12.874 mW
idle, cells                     3.015 mW     not run       2.873 mW
idle share of full load         23.1%        not run       22.3%
==============================  ===========  ============  ============

The hold step sees only the fast corner, so it cannot weigh a delay cell's
delay at SS. With ``HB4xp67`` the paths from ``band_valid`` into the bands,
from the tone words into the bands and from the symbol pins into
the detector lost up to 85 ps of setup. ``HB1xp67`` costs 13 ps of setup on the
first two groups and saves 0.14 mW in idle, 0.8 points of the ratio. With input
isolation (``power_isolation.rst``) the symbol pins' hold cells sit behind
the AND gates and stop switching in idle, which removes most of that gain. The hold buffers stay ``BUFx2``, so
``HOLD_DELAY_CELLS`` stays unset.

Not done: a hold step that sees setup at SS, which needs both corners in one
session and then pads every path into the register file (``hold_repair.tcl``).
