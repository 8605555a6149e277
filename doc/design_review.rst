Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding was worked as a concrete failing case. The table
keeps the case, its severity, the fix now in the specification, and the
testbench run or flow run that covers it. No requirement was eased. A run named
here is a run of the project's testbench (``tb/lafayette_cdr_tb.sv``) unless it
is marked as a flow run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` asserted for 10 cycles with valids low and the loop frozen: the
       closed gates keep stale (X at power-up) operands, sums and loop state,
       and the first close adds them for good. A register reset with an idle
       port leaves ``band_enable`` unknown.
     - serious
     - Every clock gate's enable includes its domain's synchronous reset,
       except the register clock gate (see S2).
     - ``test=core_reset``, ``test=reg_reset``; four-state start-up simulation
   * - R2
     - Full load, two bands for 1,000 cycles, then four: the NCOs of bands 2
       and 3 lag by 16,000 tone words and their delays stay wrong.
     - serious
     - NCOs run in every cycle from core reset, enables apply at a window close,
       and a newly active band starts from a cleared history.
     - ``test=band_return``
   * - R3
     - Symbols in cycle 0 and none after: the detector and loop stay gated and
       the codes never update; a valid drop after a window's last sample holds
       the close.
     - serious
     - A valid bit travels beside every stage and gates it, and the close
       travels down a free-running delay line.
     - ``test=valid_gaps``, latency figures of ``test=workload``
   * - R4
     - Band 1's valid drops for 24 cycles while band 0 accumulates 1,048
       cycles against 1,024.
     - minor
     - Every band accumulates exactly the counted cycles, through a count flag
       carried down its pipeline.
     - ``test=valid_gaps``
   * - R5
     - Four taps, a 23 LSB pilot at 45 degrees: the sums reach 2^30 and the
       CORDIC's first iteration wraps 32 bits.
     - serious
     - CORDIC x and y are 34 bits wide.
     - ``test=saturation``
   * - R6
     - Code 127 with the target moving 0, 1, 2: a plain compare steps down for
       64 updates.
     - serious
     - The step's sign comes from the target minus the code modulo 128.
     - ``test=code_wrap``
   * - R7
     - SRAM clocked on ``reg_clk``: the close's read and write in consecutive
       core cycles cannot both happen, and from window 257 the sums subtract
       words never written.
     - serious
     - The SRAMs are clocked by ``clk`` through the history gate and sit on
       the core flop tree; a readback takes a cycle with no close access.
     - ``test=history_wrap``; the clock tree half is a miss until the first
       clock tree is built
   * - R8
     - Idle with bands enabled: the sine tables and tap adders switch every
       cycle, about 11% of full load, and idle comes to 16 to 17%.
     - serious
     - Only the phase accumulators run free; the table address is registered
       in the valid-gated capture group.
     - power of the ``test=workload`` and ``test=idle`` activity
       (``check-power``): the bands' tables and adders are quiet in idle
       (0.15 to 0.17 mW a band), and idle still misses at 23.7% for the clock
       root and the input pins (``runs/power_states.rst``)
   * - R9
     - West capture at 260 ps, north at 320 ps, east outputs at 250 ps: each
       edge is balanced on its own, but against the clock's single mean the
       north flops are 58 ps off.
     - serious
     - Every port register of a clock is balanced against one mean within
       30 ps; ``reg_clk_en`` is captured in a port register; capture gates
       drive their flops directly.
     - sign-off's clock check after the first clock tree; a miss until then
       (``reg_clk_en_q`` and the capture gates are in the RTL)
   * - R10
     - The core sized before the scan swap starts placement at 58.3%.
     - minor
     - The core is sized from the area after the scan swap, with taps and
       macros.
     - ``check_floorplan`` in CI (55.96% at sizing, 56.14% placed)
   * - R11
     - Symbol 31 of one cycle and symbol 0 of the next are about 21 symbols
       apart, and their term is noise.
     - minor
     - Only adjacent symbols within a cycle are paired, with
       ``d[-1] = d[32] = 0``.
     - ``test=workload`` (detector against the model on random symbols),
       ``test=core_reset``
   * - R12
     - Two taps and ``lane_offset`` 12 put tap 1 on lane 20.
     - minor
     - ``lane_offset`` is limited so that the last tap reads lane 15 at most,
       and an illegal write is refused with SLVERR.
     - ``test=lanes``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Band 3's valid stops while it is enabled. The window counts only
       cycles in which every enabled band is valid, so it never closes, and
       clearing ``band_enable[3]`` waits for that close. The other bands get no
       more delay updates until a core reset.
     - serious
     - A cycle counts when every band that is active and still enabled is
       valid, and a band removed this way has its partial result discarded.
     - ``test=valid_gaps``
   * - S2
     - The reset term in every gate also opens the register clock gate during
       a core reset, so ``reg_clk`` runs at the core rate and the slave samples
       each master cycle twice.
     - serious
     - The register clock gate and ``reg_clk_en_q`` have no reset; only the
       captured ``reg_clk_en`` opens the gate in functional mode.
     - ``test=core_reset`` (AXI traffic through a core reset)
   * - S3
     - Four tone-word writes straddle a window close, so band 0 retunes one
       window before the others and its NCO gains half a turn against them for
       good.
     - serious
     - Tone words apply only through a commit, all four at one close, which
       restarts every NCO and clears every history.
     - ``test=band_return``
   * - S4
     - Bands valid and ``sym_valid`` low: the coder is clocked only by the
       symbol valid, so new skews never reach the codes.
     - serious
     - A coder update starts on a new joint phase, on a skew update, or on
       both as one update.
     - ``test=code_wrap``
   * - S5
     - Band 0 disabled while bands 1 to 3 run: a phase shift common to all
       pilots shows as a false skew, or the skews jump, depending on the
       implementation.
     - serious
     - Every skew holds while band 0 is disabled or has not stored since it was
       enabled, and the status register shows it.
     - ``test=code_wrap``

Input isolation review
----------------------

After RTL freeze, the idle power split called for AND isolation of the symbol
and sample inputs (specification, RTL freeze). The change was reviewed before
its RTL was written, by a reviewer who had only the requirements and the
changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The plan change named the band enable after its synchronizer as the
       isolation control, while the capture gate opens on ``band_valid[b]`` and
       the band's active bit of the current window. With band 3's enable
       cleared and set again inside one window, or a register reset alone in
       mid-window, the gate opens with the AND closed and the band adds zeros.
     - serious
     - The AND gates take the gate's own enable term, ``capture_valid``, so
       the two cannot differ in any cycle.
     - ``test=band_return`` (band 3's enable cleared and set inside one window
       with its valid high), ``test=reg_reset``, ``test=core_reset``
   * - I2
     - Synthesis may move the AND gates behind the 16:1 lane multiplexer,
       which is the same function with 8 gates instead of 128, and hold repair
       may put its buffers between the pin and the AND gate. Equivalence passes
       either way, and only power would show it.
     - moderate
     - The AND gates are in a wrapper, ``cdr_isolate``, whose output net is
       kept through synthesis. The power split gives hold buffers between a pin
       and its first logic a row of their own per pin group.
     - ``check-power`` rows ``hold buffers, symbol pins`` and ``hold buffers,
       sample pins`` on the routed database
   * - I3
     - An isolation control tied high is invisible at every port, so its
       mutant survives, and its stuck-at-1 faults are redundant for scan.
     - moderate
     - Sign-off's mutant check replaces a mutant that a proof shows to change
       no output. The redundant faults are left, since the project has no ATPG
       figure that they would lower.
     - sign-off ``mutants`` (a drawn mutant of ``cdr_isolate`` was caught by
       ``test=axi``)
   * - I4
     - The change covers 1.31 mW of idle power at most, while idle must lose
       1.03 mW, and the input buffers and the free NCO accumulators keep
       switching. The change alone may not reach the limit.
     - moderate
     - The change is judged with the power split at the tree stage, beside the
       clock tree and hold repair attempts, and the idle figure stands in the
       run records with what is left.
     - ``runs/power_isolation.rst``
   * - I5
     - The size, floorplan and RTL freeze sections go stale: about 830 AND
       gates raise the cell count and the utilization inside the locked
       outline.
     - minor
     - The outline is held at the freeze's core width (``CORE_WIDTH_UM``), the
       floorplan check reports the starting utilization that results, and the
       specification lists the change.
     - ``check-floorplan``
