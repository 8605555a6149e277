Lafayette-CDR specification
===========================

Lafayette-CDR recovers the symbol timing of one 112 Gb/s PAM4 receiver lane and
estimates the skew between the lane's four frequency bands. Each band comes from
its own ADC and carries a pilot tone. The block correlates every band against its
tone, keeps a history of 256 window results per band, turns the running sums into
phase with one shared CORDIC, and converts the phase differences against band 0
into skews. A Mueller-Muller detector and a proportional-integral loop filter
track the joint phase of the lane from the equalizer's symbols. The rotator coder
adds each band's skew to the joint phase and drives four 7-bit phase rotator
codes.

The block is a hard macro on ASAP7, closed at 1.0625 GHz (941 ps) at SS, 0.63 V,
100 C, and the chip places eight copies. Ports and registers are specified in
the interface document (Lafayette-CDR interface). The reference model
(``model/``) is the executable form of this document and produces every value
that the testbench checks.

Names
-----

=============================  ==============================================
item                           name
=============================  ==============================================
top module and sign-off level  ``lafayette_cdr``, hardened flat
clocks (SDC)                   ``clk`` (core), ``reg_clk`` (register clock)
modes                          ``func``, ``shift``
sizing parameter               ``PILOT_SAMPLES``, taps per band, 1 to 4, set to 1
=============================  ==============================================

The block is hardened as one level. The only traffic between units at full rate is inside the
datapath, and a partition would add boundary budgets and a split IR budget.

Clocks and resets
-----------------

``clk`` is the only clock source. It enters at the middle of the south edge.

The register clock ``reg_clk`` is ``clk`` passed through an integrated clock
gate (``ICGx1_ASAP7_75t_R`` behind ``cdr_clock_gate``, sized for its load at
the tree step and never below ICGx4). The pin ``reg_clk_en``
is captured in the core register ``reg_clk_en_q``, and that register alone
enables the gate in functional mode. The chip's clock controller drives
``reg_clk_en`` high in every second core cycle, so a rising edge of ``reg_clk``
coincides with the core edge after the one that sampled ``reg_clk_en`` high.
The controller clocks its AXI master on the same edges. ``reg_clk_en`` must
never be high at two consecutive core edges, and the testbench asserts this.

The SDC defines ``reg_clk`` on the gate output as a generated clock of ``clk``
with edges 1, 2 and 5 (1,882 ps). Both clocks share one tree and one source,
so every transfer between them is an ordinary timed path of one core period.
There are no asynchronous clocks.

The register clock gate has no reset term, and ``reg_clk_en_q`` has no reset.
A core reset therefore never changes the rate of ``reg_clk``, and the register
port keeps its timing through a core reset.

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each
pin is asynchronous and passes a two-stage synchronizer (``cdr_sync``) clocked
in its own domain, whose output is that domain's synchronous reset. No flop has
an asynchronous reset, because no ASAP7 scan flop has one. Every other clock
gate's enable includes its domain's synchronous reset, so a reset reaches flops
whose group is idle.

If edge *k* is the first ``clk`` edge at which ``rst_n`` is sampled high, the
synchronized reset is released after edge *k*\ +1, and inputs captured at edge
*k*\ +2 and later are accepted. The register domain behaves alike on
``reg_clk`` edges. ``reg_clk_en`` must keep toggling while ``reg_rst_n`` is low,
or the register domain cannot see its reset.

What each reset does:

* Core reset alone. The datapath, the window timer, the NCO phase accumulators,
  the history write pointers and fill counts, the running sums, the CORDIC and
  delay pipeline, the skews and phases, the detector, the loop filter state, the
  joint phase and the rotator codes are cleared. While the reset is asserted the
  core loads its active configuration from the registers, tone words included.
  Register contents are kept. Band samples and symbols are ignored until the
  reset is released. Register accesses complete normally, and a history
  readback made while the core is in reset ends with SLVERR and zero data.
* Register reset alone. Every register returns to its reset value, which
  disables every band from the next window close, while the core keeps running.
  The AXI port holds every READY and VALID output low while the reset is
  asserted, and a transfer in progress is abandoned without a response.

Formats
-------

============================  ========================================================
quantity                      format
============================  ========================================================
band sample                   8-bit two's complement
tone reference                8-bit two's complement, from the sine table
product                       16-bit two's complement, exact
window accumulator            24-bit two's complement, saturating in every cycle
running sum                   32-bit two's complement, exact
CORDIC x and y                34-bit two's complement
phase, joint phase, skew      16 bits, one full turn is 2^16
detector error                16-bit two's complement
loop integrator               24-bit two's complement, saturating
rotator code                  7 bits, modulo 128
============================  ========================================================

Rounding is truncation (arithmetic shift) inside the CORDIC and round-half-up
everywhere else. Round-half-up of *v* over 2^n is ``(v + 2^(n-1)) >> n`` with an
arithmetic shift.

Pilot correlator
----------------

Each band has ``PILOT_SAMPLES`` taps. With the tap step
``step = floor(16 / PILOT_SAMPLES)``, tap *s* reads lane
``lane_offset + s * step`` of its band. The largest legal ``lane_offset`` is
``15 - (PILOT_SAMPLES - 1) * step`` (15 at one tap, 7 at two), so the last tap
never reads past lane 15. Band *b*, lane *k* is ``band_sample[128*b + 8*k +: 8]``.

Each band has a 24-bit NCO phase accumulator that advances by
``16 * tone_word`` in every core cycle, whatever the band's enable or valid.
The reference phase of tap *s* in the cycle in which the sample is at the pins
is ``nco + lane * tone_word``, where ``nco`` is the accumulator's value in that
cycle, and the table address is that phase rounded to 8 bits:
``address = ((nco + lane * tone_word + 2^15) mod 2^24) >> 16``. The
``lane * tone_word + 2^15`` term is a per-tap offset register, recomputed from
the next configuration at every window close.

The sine table holds ``table[j] = floor(127 * sin(2*pi*j/256) + 0.5)`` for the
quarter wave *j* = 0 to 64, and the rest follows by symmetry:
``sin(a) = table[a mod 64]`` in the first quadrant, ``table[64 - a mod 64]`` in
the second, and the negatives of those in the third and fourth. The two
references are ``ref_i = sin(address + 64)`` (the cosine) and
``ref_q = -sin(address)``. The products are ``sample * ref_i`` and
``sample * ref_q``.

The band's 128 sample bits are ANDed with the capture gate's own enable term
(``band_valid[b]`` and the band active in the current window) ahead of the lane
multiplexer, so the multiplexer holds still while the band is idle or disabled
and its ADC keeps the pins switching. The capture register loads only when that
term is high or in reset, when it loads zero, so the isolation changes no
result.

In every counted cycle the accumulator adds the sum of the band's tap products,
``acc = sat24(acc + sum of products)``, where ``sat24`` clamps to
[-2^23, 2^23 - 1]. A window is saturated if any clamp happened in it. At the
window close the accumulators become the window result (I, Q and the saturated
flag), and the next window starts from zero.

Window
------

A window is ``2^window_log2`` counted cycles (``window_log2`` from 4 to 10,
1,024 after reset). A core cycle is counted when every band that is active and
still enabled in ``band_enable`` has its ``band_valid`` high. A band is active
from the window close after its enable bit was set until the window close after
the bit was cleared. With no band active and enabled every cycle counts, so an
idle block still closes windows and can pick up new settings.

Each band accumulates exactly the counted cycles. Its input capture opens when
``band_valid`` is high and the band is active, and a count flag is captured with
the samples and carried down its pipeline.

At each window close, which follows the last counted cycle, for each band:

* The band's result is stored when the band was active in the window, is still
  enabled, no band becomes active at this close, and no tone commit happens at
  this close. Otherwise the result is discarded and the band's history is
  cleared (fill count, write pointer and running sums to zero). A band that
  becomes active therefore starts from cleared accumulators, fill count and
  running sums, every other history restarts with it, and a band whose valid
  has stopped can be disabled without a core reset. A band whose enable bit is
  cleared and set again within one window stores at the close, with the
  counted cycles in which its valid was high.
* ``band_enable``, ``window_log2`` and ``lane_offset`` are loaded into the active
  configuration, and the per-tap offsets are recomputed.
* If a tone commit is pending, all four tone words are loaded together, all four
  NCO accumulators restart from zero, and every band's result of this close is
  discarded, so every history restarts from empty. Without a commit, tone words
  written to the registers have no effect.

The first sample of the next window sees the new configuration.

History
-------

Each band has a 256x64 SRAM (``fakeram_256x64`` behind ``cdr_history_ram``), a
write pointer, a fill count from 0 to 256 and two 32-bit running sums. A stored
result is the word ``{sign-extended Q, sign-extended I}`` (I in bits 31 to 0).
At a close that stores, the band reads its oldest word at the write pointer,
writes the new one at the same address in the next core cycle, and updates
``sum = sum + new - (fill == 256 ? oldest : 0)`` for I and Q. The write pointer
then advances and the fill count grows to at most 256. Since each result is
within 24 bits, 256 of them fit in 32 bits and the sums never overflow.

The SRAM is clocked by ``clk`` through the history's own clock gate, which
opens for a close access, a readback or the core reset. A history readback uses
a core cycle in which no close access is made, so it waits at most two cycles
for a close.

Delay estimator
---------------

The running sums of the four bands enter one pipelined vectoring CORDIC in four
consecutive cycles, band 0 first. The CORDIC works on 34-bit x and y, two guard
bits over the 32-bit sums, because the vectoring gain of 1.647 would overflow 32
bits at large unsaturated pilots. It starts with ``x = sum_i``, ``y = sum_q`` and
``z = 0``. If ``x < 0`` it first negates x and y and sets ``z = 2^15``. Then
for *i* = 0 to 15, with the old x and y on the right:

* if ``y >= 0``: ``x = x + (y >>> i)``, ``y = y - (x >>> i)``, ``z = z + atan[i]``
* else: ``x = x - (y >>> i)``, ``y = y + (x >>> i)``, ``z = z - atan[i]``

``z`` is kept modulo 2^16 and is the band's phase. The angle constants are
``atan[i] = floor(atan(2^-i) * 2^16 / (2*pi) + 0.5)``: 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. Two iterations are done in each
pipeline stage.

For bands 1 to 3 the phase difference ``diff = phase_b - phase_0``, taken
modulo 2^16 as a signed 16-bit value, is scaled by the band's
``skew_scale`` (signed, 12 fraction bits) and rounded:
``skew_b = sat16((diff * skew_scale + 2^11) >> 12)``. The scale is the ratio
that turns a pilot phase difference into rotator phase, set by software from
the tone spacing. Band 0's skew is zero.

Skew ``b`` is updated at a close only if both band 0 and band ``b`` stored a
result at that close. Because a band that becomes active restarts every history
(section Window), the running sums of all bands that store cover the same
windows, so a phase shift common to all pilots cancels in every difference and
never appears as a false skew. While band 0 is disabled, or has not yet stored a
result since it was enabled, every skew holds its last value. After a band
returns, no skew moves at the close at which it becomes active, and at the next
close every skew of a storing band is taken from the windows since then. The
status register shows whether band 0 gave the reference at the last close. All
updated skews change together, once per window. Lafayette-CDR interface,
section When register effects are seen, gives when a skew update reaches the
coder.

Mueller-Muller detector and loop filter
---------------------------------------

Symbol *n* (n = 0 is the oldest) has soft value ``y[n]`` (8-bit signed) and
decision ``d[n] = 2 * sym_decision[2n +: 2] - 3``, one of -3, -1, +1, +3. The
detector pairs adjacent symbols within a cycle only, since the 32 delivered
symbols are not contiguous with the previous cycle's (the lane carries about
52.7 symbols per core cycle). The 31 Mueller-Muller terms
``y[n]*d[n-1] - y[n-1]*d[n]`` are summed as one product per symbol:

``error = sum over n = 0..31 of y[n] * (d[n-1] - d[n+1])``, with
``d[-1] = d[32] = 0``.

The error fits 16 bits (at most 32 * 128 * 6). The detector takes all 32
symbols in every cycle, with no stall. The 320 symbol bits are ANDed with
``sym_valid`` ahead of the capture registers, which load only with
``sym_valid`` high or in reset, so the pins' input and hold buffers downstream
of the AND gates stay still while the equalizer idles.

The loop filter runs once for each valid symbol cycle, with the gains ``kp`` and
``ki`` (8-bit unsigned):

* ``integrator = sat24(integrator + error * ki)``, unless ``loop_freeze`` is set
* ``step = (error * kp + integrator + 2^9) >> 10``, using the new integrator
* ``joint_phase = joint_phase + step`` modulo 2^16, unless ``loop_freeze`` is
  set

``loop_freeze`` acts only on the integrator and the joint phase. The step is
within 16 bits.

Rotator coder
-------------

A coder update happens in a cycle with a new joint phase from a valid symbol
cycle, with a skew update, or with both, and both together make one update.
For each band the target is the joint phase plus the band's skew, rounded to
7 bits: ``target = ((joint_phase + skew_b + 2^8) mod 2^16) >> 9``. With
``d = (target - code) mod 128``, the code steps up by one for ``d`` from 1 to
64, down by one for ``d`` from 65 to 127, and holds for 0. Codes wrap modulo
128, so the code takes the short way across the seam. Code *b* is
``rot_code[7*b +: 7]``. ``rot_valid`` is high in each cycle whose codes come
from an update, including an update that moved no code.

Pipeline and latency
--------------------

Latencies are counted in core cycles from the cycle in which an input is at the
pins to the cycle in which the result is at the pins, so they equal the number
of register stages between them. The sums below are fixed, and the reference
model uses them.

============================  ====================================================================  ======  =====
path                          stages                                                                cycles  limit
============================  ====================================================================  ======  =====
symbols to codes              capture, terms, sum tree 2, loop filter 2, joint phase, target, code  9       12
last window sample to codes   capture, operands, products, accumulate, close, running sums,         24      32
                              CORDIC 10 and 3 for band 3, difference, scale 2, target, code
============================  ====================================================================  ======  =====

In detail, with the last counted sample at the pins in cycle *L*, its capture
register is loaded at the end of cycle *L*. The accumulators hold the full
window in cycle *L*\ +4, when the window result is registered and the SRAM read
is made. The write and the running sums follow in cycle *L*\ +5. Band *b*
enters the CORDIC in cycle *L*\ +6+\ *b* and its phase leaves it ten stages
later. The skews of all bands are loaded at the end of cycle *L*\ +21, the
targets at the end of *L*\ +22 and the codes at the end of *L*\ +23, so the
updated codes are at the pins in cycle *L*\ +24.

A symbol cycle at the pins in cycle *t* gives a new joint phase at the end of
cycle *t*\ +6. The targets take the joint phase and the skews as they stand in
cycle *t*\ +7, and the codes are at the pins with ``rot_valid`` in cycle *t*\ +9.

A valid bit travels beside every stage of the correlators, the delay estimator,
the detector, the loop filter and the coder, and each stage's clock gate
follows the valid of the data entering it. A pipeline therefore drains after
the last valid input and then holds. The window close travels down a free
running delay line of its own, so it follows the last counted cycle whatever
the valids do later.

Clock gating and power states
-----------------------------

Every register group is behind a ``cdr_clock_gate``. Only the valid bits, the
synchronizers, the NCO phase accumulators, the AXI handshake state, the window
timer with its close delay line, ``reg_clk_en_q`` and ``rot_valid`` run free.

================================  ===================================================
gate                              enable
================================  ===================================================
band *b* input capture            ``band_valid[b]`` and band *b* active, or reset
correlator operands, products     valid bit of the entering data, or reset
correlator accumulator            counted data entering, window close, or reset
history running sums              window close, or reset
history SRAM                      close access, readback, or reset
CORDIC, difference, scale stages  valid bit of the entering data, or reset
symbol capture                    ``sym_valid``, or reset
detector, loop filter, coder      valid bit of the entering data, or reset
configuration registers           their write strobes, or register reset
register clock                    ``reg_clk_en_q`` (test enable ``scan_en``)
================================  ===================================================

The test enable of every gate is ``scan_en``, so in ``shift`` mode every flop is
clocked by ``clk`` at 200 MHz.

The three power states are measured at TT, each with its own testbench run's
activity:

* Full load (``test=workload``). All four bands enabled and valid, symbols in
  every cycle.
* Two-band load (``test=two_band``). Bands 2 and 3 disabled, so their capture
  gates stay closed and their multiplier operands are held. Symbols arrive in
  half the cycles, at random (``sym_valid`` high in 128 of 256 cycles on
  average).
* Idle (``test=idle``). All valids low and the loop frozen, with AXI reads
  continuing.

The limits are idle standard-cell power at most 15% of full load, two-band load
at most 75% of full load, and at least 90% of flops behind clock gates.

The symbol rate of the two-band state follows from how the lane runs with two
of its four bands switched off. Each band carries a quarter of the lane's
spectrum, so with two bands the lane carries half the bandwidth and runs at
half its symbol rate, about 26 symbols per core cycle instead of 52.7. The
equalizer hands the detector the same share of the lane's symbols as at full
rate, so a group of 32 arrives in half the cycles. The two-band ratio with
symbols in every cycle, the bound for an equalizer that keeps delivering full
groups, is measured by the same check on cases generated with
``--two-band-every-cycle`` (``scripts/power_states.py --cases``), and the run
records give it beside the settled figure.

The two-band limit holds only if the four bands carry at least half of the
full-load power, because two of them must save a quarter. The detector and the
loop filter run at the symbol rate in both states, so they must take less than
half. The idle limit has to cover the root of the clock tree, which reaches
every gate and free flop, the free NCO accumulators, and the input buffers and
hold buffers at the sample and symbol pins, which keep switching whenever the
pins do. The power check splits each state by unit, and ``runs/power_states.rst``
gives the measured split against these needs.

Timing
------

==========================  ====================================================
item                        target
==========================  ====================================================
core clock                  941 ps at SS, 0.63 V, 100 C, with 5% OCV
register clock              1,882 ps, divided synchronously from ``clk``
uncertainty                 28 ps setup, 8 ps hold
band sample inputs          330 ps input delay
symbol inputs               470 ps input delay
rotator code outputs        500 ps output delay
AXI4-Lite                   850 ps input and output delay, against ``reg_clk``
``reg_clk_en``              half the core period
scan                        ``shift`` mode at 200 MHz, half the period at ports
hold                        met at FF as well
==========================  ====================================================

Every register on a port path of one clock (the band and symbol capture
registers, the rotator code outputs and ``reg_clk_en_q``) is balanced against
that clock's single mean arrival within 30 ps at every corner. The input
capture gates drive their flops directly, with no buffer below the gate
(section Clock tree).

Timing exceptions are few, and each has its reason beside it in the constraints:

* ``rst_n`` and ``reg_rst_n`` are asynchronous and enter two-stage
  synchronizers. Each has a maximum delay of one period to the first stage and
  no hold check.
* ``scan_en`` is held at 0 by case analysis in ``func``. In ``shift`` it is
  free, with the 2,500 ps input delay of the other scan ports, and is timed for
  setup and hold to the test enable of every flop and clock gate of both clocks.
  It must not be held at 1 there, because OpenSTA starts no path at a constant
  and passes no clock edge through a gate whose test enable is held at 1.
* The flow's view of ``func`` leaves ``scan_en`` free, so that the scan paths
  get hold repair, and gives it a setup multicycle of three core periods from
  the launch edge to the flops and gates of both clocks, with its hold check at
  the launch edge. After its 470.5 ps input delay, 2,352.5 ps are left, less
  than the 2,500 ps that ``shift`` allows. This is safe because ``scan_en`` is
  constant in functional operation and changes only between shift and capture.
  The same view takes ``scan_en`` 25 ps early for hold, so that hold repair
  leaves that margin at the test enables next to its port buffer, where routing
  moved some clocks 25 ps later at SS than the tree stage had estimated. Sign-off
  reads the ``func`` constraints without these settings.

Hold is repaired after the clock tree at FF with a 15 ps margin, and then at SS
with a 5 ps margin, each corner in a session of its own. At SS the tree's skew
grows faster than a short path's delay.

The critical paths are the valid pins into the input capture gates, the 8x8
multipliers, the two stages of the 32-term detector sum, the CORDIC stages of two
34-bit add-subtract iterations, and the clock gate enables, which include the
domain reset and reach most flops.

Size
----

``PILOT_SAMPLES`` sets the size, because it sets the number of multipliers,
tables and lane multiplexers. Trial synthesis and placement of the full design
gave these counts (flow variants ``ps1`` and ``base``, synthesis at the SS
corner, placement with timing repair):

==============  =================  ==============  ====================
taps per band   synthesized cells  flops           placed cells
==============  =================  ==============  ====================
1               48,702             3,541           about 52,400
2               54,875             3,905           about 60,800
==============  =================  ==============  ====================

Placed cells exclude the 2,400 tap cells. One tap per band is the smallest
design that keeps the full function, so ``PILOT_SAMPLES`` is 1. Each window then
carries half the pilot samples of the two-tap plan, which the requirements
accept.

The plan's first estimate was about 49,000 placed cells, which is close to
the synthesized count alone. The clock tree, the timing repair and the hold
buffers on the 832 input bits add about 6,600 cells after synthesis, so the
planned size is about 55,000 placed cells. The second layout has 55,327 (flow
variant ``base``, commit ``f5b6743``, sign-off ``size``). The locked cell
limit is a ceiling, since synthesis settings alone move the count by half.

Floorplan
---------

The core is sized at 56% utilization with a height to width ratio of 1.25,
from the area after the scan swap, with tap cells and the four SRAMs included.
At one tap per band (synthesis of the ``ps1`` variant):

==========================  ===========
item                        area (um2)
==========================  ===========
standard cells              5,946.7
scan swap, 3,541 flops      258.1
tap cells, estimated        70.6
four SRAMs                  2,809.0
core at 56%                 16,243.3
==========================  ===========

The core is therefore 113.9 um wide and 142.6 um tall, inside a die of
118.3 x 146.9 um with a 2.16 um margin (17,370 um2).

The outline was locked at RTL freeze, so later RTL changes fill the same core
(``CORE_WIDTH_UM`` in the flow settings). The input isolation and the history's
carry-save stage (section RTL freeze) brought the standard cells to 6,009.1 um2
after synthesis, and the starting utilization to 56.31% (flow variant ``fin``).
The kept prefix adders add 141.5 um2, for 6,150.6 um2 and 57.18% by the
sizing estimate, which counts the scan swap and the taps ahead of time (variant
``pfx``). ``check-floorplan`` measures 56.08% on that floorplan database. Since
the outline is locked, the check fails only a core sized below 56%.

.. code-block:: text

                      north: sym_soft, sym_decision, sym_valid
       +---------------------------------------------------------+
       |  symbol capture, MM detector, loop filter, joint phase   |
     w +------------------------+--------------+-----------------+ east:
     e |  band 3 correlator     |              |  rotator coder  | rot_code,
     s +------------------------+  history and |-----------------+ rot_valid
     t |  band 2 correlator     |  delay       |  SRAM 2  SRAM 3 |
       +------------------------+  estimator   |                 |
       |  band 1 correlator     |  (CORDIC)    |  SRAM 0  SRAM 1 |
       +------------------------+--------------+                 |
       |  band 0 correlator     |  register file                 |
       +---------------------------------------------------------+
            south: s_axi_*, clk, reg_clk_en, resets, scan

* The band pins take the lower 78% of the west edge in band order, band 0 at the
  south, on M4. The symbol pins spread over the whole north edge on M5, each
  soft value beside its decision. The rotator codes leave the east edge above
  the SRAM block on M4. The register port, clock, resets and scan are on the
  south edge, with ``clk`` in the middle.
* The four SRAMs stand as a 2x2 block in the south-east corner in R0, flush
  with the core's east and south edges, bands 0 and 2 in the west column. Their
  pins are on their west edges, so a 10.8 um channel between the columns gives
  the east column's pins room for hold buffers. The north row stands 0.96 um
  (20 M4 tracks) above the south row, because the lowest pins of an SRAM lie
  24 nm from its edge, too close to the M4 obstruction of an SRAM abutted below. Soft blockages keep placed logic
  out of the channel and out of a 3.24 um strip along the west column's pins.
* The power grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7,
  M8 and M9 straps at 21.6 um. The M9 shapes are the block's supply pins. M5
  straps at 2.7 um cross the SRAMs' M4 rails in a macro grid. Signals use M2 to
  M7.
* The clock tree is the project's own (section Clock tree).

Clock tree
----------

The tree is built bottom-up by ``flow/clock_tree.tcl`` from the placed
database, and no tree builder runs. Clock wires are estimated at 19.3 ohm/um
and 0.135 fF/um in every stage before routing: M5's resistance, with the
capacitance that brought the estimated flop arrivals of a routed tree nearest
its extracted ones (``make clock-wire-fit``, runs/clock_wire_fit.rst). With
M5's own capacitance the tree stage read the flops 21 ps late on average, and
routing moved the led groups by 10 to 11 ps against the other flops. The tree
has five parts.

* Leaves. The flops of each gate, and the free flops, are cut into clusters of
  at most 24 flops within 30 um, each driven by a leaf buffer at its centre. A
  cluster loads its leaf with about 11 fF of clock pins and 8 fF of wire, a
  load sized for a ``BUFx4``. A gate with more
  than eight leaves (the detector's capture and term gates, 350 and 322 flops)
  drives them through one level of branch buffers.
* Gates. Each gate drives its own leaves, so a gated flop sees a gate and a
  leaf below the tree. The free flops' leaves are driven in groups of eight by
  a ``BUFx4`` that stands in for a gate. Each gate is sized for its load, from
  ICGx1 to ICGx5. The gates whose enables come from the valid pins (the bands'
  capture, tone and configuration gates and the window's configuration gate)
  drive their flops themselves, because those enables are critical paths and
  their clock then arrives one leaf later.
* Root. ``clk`` drives a ``BUFx12f`` beside its pin. Each gate and stand-in is
  put in a class by its own insertion delay down to its flops, in steps of
  45 ps (one level of ``BUFx8`` at SS). The latest class is clustered first in
  groups of up to eight within 80 um, and each level of buffers joins the
  next earlier class, so that a gate with a deep subtree hangs nearer the
  root. The register clock gate drives its 18 gates and one stand-in itself.
* Balance. Each gate and stand-in is then moved a level up or down in the first
  two rounds where it is more than 0.6 of a level off, delayed by a ``BUFx2``
  ahead of its input where it is early, and sized one step a round, until its
  flops lie within 8 ps of the mean of every flop. The leaves and branch buffers are sized in the same
  way last, which evens out the flops below one gate.
* Slew. Sign-off holds every flop's clock pin to 60 ps of slew at TT, which
  is about 77 ps at SS. Every driver of flops is held to 58 ps at SS on the
  estimates: a gate that drives its flops itself is sized up, and where
  ``ICGx5`` is not enough (the bands' configuration and tone gates, with 24
  flops each) it drives them through one ``BUFx12f`` at their centre, which
  costs its enable about 20 ps instead of a leaf's 45. A leaf near the limit
  is delayed rather than made smaller, and any driver still beyond it is sized
  up last.

Every clock buffer is LVT and every gate RVT. The ECO stage swaps no clock
cell but a lag buffer (below), so the threshold of every other clock cell is the
one that the tree step chose.

Three groups are clocked ahead of the mean on purpose. The tree gives them the
lead, and ``check-clock`` leaves them out of the flop skew and reports each
group's offset:

=================================  =======  ==================================================
group                              lead     reason
=================================  =======  ==================================================
SRAM clock pins                    60 ps    The read data reaches the running-sum adders after
                                            240 ps of clock-to-output at SS, while the SRAM's
                                            own inputs come from flops with slack to spare.
loop gain registers (``kp``,       30 ps    They sit below the register clock gate and their
``ki``)                                     own gate, the deepest branch, and feed the loop
                                            filter's multipliers in one core period.
detector capture registers         15 ps    The 320 symbol bits have no minimum input delay,
                                            so at FF hold repair puts delay on every bit.
                                            Clocking the capture early saves about one hold
                                            buffer a bit. At 20 ps, some lay 28.5 ps ahead
                                            after routing (run ``t13``), close to the 30 ps
                                            that port registers may lie from the mean, so
                                            the lead is 15 ps.
=================================  =======  ==================================================

A few flops are clocked late on purpose, through one ``BUFx2`` below their leaf
(``CLOCK_LAG_FLOPS``), where setup repair cannot close the path into them and
every path out of them has time to spare. ``check-clock`` leaves them out of
the flop skew as well and reports their offset as the group ``lagged``:

====================================  ==================================================
flops                                 reason
====================================  ==================================================
loop filter ``proportional_q[12]``    The path from ``kp`` through the 16x8 multiplier
to ``proportional_q[23]``             missed by 24 ps at SS after routing in the first
                                      layout of this RTL, with every cell on it already
                                      SLVT, while every path out of these registers had
                                      173 ps or more to spare. The lower bits have short
                                      paths in, which a lag would turn into hold misses.
CORDIC ``x_q[29]`` to ``x_q[33]`` of  The two add-subtract iterations into these bits,
pairs 1 and 2, ``x_q[31]`` to         behind the previous pair's sign register, missed
``x_q[33]`` of pair 4                 by up to 12.4 ps at SS in the same layout, with
                                      26 ps or more to spare on every path out of them.
====================================  ==================================================

Where a path into a lagged flop still fails after the ECO stage's setup swaps,
that pass makes the flop's lag buffer RVT, which clocks the flops on it a few
ps later, as long as every path out of them keeps 10 ps (``ECO_LAG_MARGIN_PS``).

The other flops of each clock lie within 40 ps of each other at SS and FF, and
every port register within 30 ps of its clock's mean at SS, TT and FF.
``check-clock`` measures both on the final database, one corner a session.

Scan
----

Full scan has eight chains balanced in length, 443 flops or fewer each,
stitched in placement order after global placement and stitched again once the
clock tree is built (``flow/scan_restitch.tcl``). The second stitch keeps the
flops of one leaf together and changes gate branch as seldom as placement
allows, because a link between branches is a hold path across their skew. The
final chain order is ``scan_chains_tree.tsv``. Flops are swapped to
``SDFHx1_ASAP7_75t_R`` after the floorplan by an odb script, because
``scan_replace`` does not work on ASAP7. The scan flop has only an inverted
output, which the swap accounts for. No chain ends on a synchronizer's first
stage. ``scan_en`` is free in the flow's constraints, so shift paths get hold
repair, and free in the ``shift`` mode's constraints, which time it.

RTL freeze
----------

The RTL was frozen at commit ``ef5abd2``. The first full pass and its sign-off run found no functional fault:
bench, coverage, mutants, gate-level simulation and equivalence pass. Its
timing misses are left to the flow and the ECO stage. Its power misses come
from how the power divides between the symbol loop, the bands and the clock
root, not from a register group without a gate, so they do not call for an RTL
change either (``runs/power_states.rst``).

After freeze, an RTL change needs a reason from a report, a review or a failing
test, and it is listed here with that reason.

======================  ==============================================================
change                  reason
======================  ==============================================================
input isolation         The power split of the idle run showed the symbol and sample
(``cdr_isolate``)       pins driving the detector's hold buffers and capture inputs
                        and the bands' lane multiplexers while every valid was low
                        (``runs/power_isolation.rst``). The change was reviewed
                        before its RTL was written (design review, input isolation).
history carry-save      With the isolation in place, synthesis chained two adders
stage                   behind the SRAM read data in the running sums, and placement
                        missed setup by 59 to 109 ps on that path in three
                        syntheses (``runs/power_isolation.rst``). One carry-save
                        stage ahead of a single adder takes the read data last.
history prefix adder    Synthesis still mapped that single adder as a carry chain of
(``cdr_prefix_adder``)  about 24 cells, and placement missed by 48.7 ps. A Sklansky
                        prefix adder on kept nets holds the tree to five levels, and
                        placement then met within 0.3 ps (flow variant ``pfx``).
tone commit served at   A second ``TONE_COMMIT`` write that landed at the edge ending
its close               the close cycle *L* was merged into the request that the core
(``commit_taken``)      had just taken, and was cleared with it. The pending bit read
                        0 and the next close did not commit (testbench run
                        ``core_reset``). The request is now served at the edge that
                        ends the cycle in which the core takes it.
every history restarts  A band that became active restarted only its own history, so
when a band becomes     its running sums covered fewer windows than the other bands'.
active                  A phase shift common to all pilots while it was away then
                        appeared as a skew for up to 256 windows (testbench run
                        ``band_return``).
======================  ==============================================================

The outline stays at the freeze's size (``CORE_WIDTH_UM``), and the cells that
a change adds raise the starting utilization (section Floorplan).
