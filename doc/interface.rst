Lafayette-CDR interface
=======================

This note gives what is seen at the ports and registers of ``lafayette_cdr``.
Numbers and rules that the specification (Lafayette-CDR specification) already
gives are not repeated here.

Ports
-----

=================  ====  =====  =====  ===========  =============================================
port               dir   width  edge   clock        function
=================  ====  =====  =====  ===========  =============================================
``clk``            in    1      south               core clock, 941 ps
``rst_n``          in    1      south  async        core reset, active low
``reg_rst_n``      in    1      south  async        register reset, active low
``reg_clk_en``     in    1      south  ``clk``      register clock phase, high every second cycle
``band_sample``    in    512    west   ``clk``      band *b*, lane *k* at ``[128*b + 8*k +: 8]``
``band_valid``     in    4      west   ``clk``      one valid per band
``sym_soft``       in    256    north  ``clk``      symbol *n* at ``[8*n +: 8]``, n = 0 oldest
``sym_decision``   in    64     north  ``clk``      symbol *n* at ``[2*n +: 2]``
``sym_valid``      in    1      north  ``clk``      all 32 symbols valid
``rot_code``       out   28     east   ``clk``      code *b* at ``[7*b +: 7]``
``rot_valid``      out   1      east   ``clk``      codes updated in this cycle
``s_axi_*``        both  106    south  ``reg_clk``  AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``        in    1      south  ``clk``      scan shift enable, low in functional mode
``scan_in``        in    8      south  ``clk``      scan chain inputs
``scan_out``       out   8      south  ``clk``      scan chain outputs
=================  ====  =====  =====  ===========  =============================================

The AXI4-Lite port has ``awaddr``, ``awvalid``, ``awready``, ``wdata``,
``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``,
``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and
``rready``, each with the prefix ``s_axi_``. There is no ``PROT`` signal.
Inputs are sampled and outputs change only at ``reg_clk`` edges, which are the
``clk`` edges that follow a ``clk`` edge at which ``reg_clk_en`` was high.

Every output is driven by a register. Between updates ``rot_code`` holds its
value with ``rot_valid`` low. ``s_axi_rdata``, ``s_axi_rresp`` and
``s_axi_bresp`` hold the last response's values while their VALID is low, and
a register reset sets them to zero and OKAY.

Band and symbol inputs
----------------------

A band sample word is taken in every core cycle in which its ``band_valid`` bit
is high and the band is active. The window counts a cycle only when every band
that is active and still enabled is valid, so the front ends of the enabled
bands must present their valids together. Symbols are taken in every core cycle
with ``sym_valid`` high. Nothing else limits the rate, and there is no
back-pressure.

AXI4-Lite transfers
-------------------

The slave handles one write and one read at a time, independently of each
other.

* Write. ``awready`` and ``wready`` are high while the slave has no address or
  no data for the current write. The address and the data can come in either
  order or together. The write takes effect at the ``reg_clk`` edge at which
  the later of the two handshakes completes, and ``bvalid`` rises after that
  edge. A new write is accepted once ``bvalid`` and ``bready`` have met.
* Read. ``arready`` is high while no read is under way. The read data is the
  value held before the edge of the address handshake. For registers
  ``rvalid`` rises after that edge. A history read (``HIST_I``) waits for the
  SRAM, which can take several core cycles, and then returns its data. A new
  read is accepted once ``rvalid`` and ``rready`` have met.
* ``wstrb`` selects the bytes written. A write with no strobe to a writable
  register changes nothing and answers OKAY. Byte 3 of ``wdata`` holds no
  register field, so ``wdata[31:24]`` and ``wstrb[3]`` are not read.
* After a register reset the READY outputs rise one ``reg_clk`` cycle after the
  synchronized reset is released. A master must wait for READY, as AXI
  requires.

Responses:

==========  =============================================================
response    when
==========  =============================================================
OKAY        a read of any register, a legal write
SLVERR      a write to a read-only register, a write of an illegal value
            (the register keeps its old value), a ``HIST_I`` read while
            the core is in reset (data zero)
DECERR      any address not in the map, unaligned ones included (a read
            returns zero)
==========  =============================================================

Registers
---------

Addresses are byte addresses of 32-bit words. Unlisted bits read zero and
ignore writes.

========  ================  ====  =======  ============================================================
address   name              type  reset    fields
========  ================  ====  =======  ============================================================
0x000     ``CONTROL``       RW    0        [3:0] ``band_enable``, [8] ``loop_freeze``
0x004     ``WINDOW``        RW    10       [3:0] ``window_log2``, 4 to 10
0x008     ``LANE_OFFSET``   RW    0        [3:0] ``lane_offset``, 0 to the largest legal value
0x00C     ``TONE_COMMIT``   RW    0        [0] commit pending; writing 1 requests a commit
0x010     ``TONE_WORD0``    RW    0        [23:0] tone word of band 0; 0x014, 0x018, 0x01C for bands 1 to 3
0x020     ``LOOP_GAIN``     RW    0x0110   [7:0] ``kp``, [15:8] ``ki``
0x024     ``SKEW_SCALE1``   RW    0x1000   [15:0] signed, 12 fraction bits; 0x028, 0x02C for bands 2 and 3
0x040     ``STATUS``        RO             [3:0] active bands, [4] band 0 gave the reference at the last
                                           close, [5] tone commit pending, [6] core in reset,
                                           [31:16] window closes since core reset, modulo 2^16
0x050     ``BAND_STATUS0``  RO             [8:0] fill count, [16] last stored window saturated;
                                           0x054, 0x058, 0x05C for bands 1 to 3
0x060     ``PHASE0``        RO             [15:0] phase of band 0's running sums; 0x064 to 0x06C for bands 1 to 3
0x074     ``SKEW1``         RO             [15:0] skew of band 1; 0x078, 0x07C for bands 2 and 3
0x080     ``JOINT_PHASE``   RO             [15:0]
0x084     ``ROT_CODE``      RO             [27:0] the four codes as at the ``rot_code`` port
0x090     ``HIST_SELECT``   RW    0        [7:0] age (0 is the newest result), [9:8] band
0x094     ``HIST_I``        RO             I of the selected result; the read also latches Q
0x098     ``HIST_Q``        RO             Q latched by the last ``HIST_I`` read; zero after a register reset
                                           and after a ``HIST_I`` read that ends with SLVERR
========  ================  ====  =======  ============================================================

``band_enable``, ``window_log2`` and ``lane_offset`` are loaded into the core at
the next window close. Tone words are loaded only by a commit. Writing 1 to
``TONE_COMMIT`` sets the pending bit, and the core takes the request at the next
window close, where it loads all four tone words. The bit clears at the first
``reg_clk`` edge from the end of that close's cycle *L* on, and a write of 1
that lands at that edge is a new request for the following close. A core reset
also loads them and clears the bit. A request that lands up to and including
edge *k* of the release (the first ``clk`` edge that samples ``rst_n`` high) is
taken by the reset, and a later one waits for the first close. Writing 0 has no
effect. ``LOOP_GAIN`` and ``loop_freeze`` act in the next core cycle.

``PHASE``, ``SKEW``, ``BAND_STATUS`` and the reference bit are final 24 core
cycles after the last sample of a window. A ``HIST_I`` read of an age at or
beyond the band's fill count returns zero for I and Q without an SRAM access.

Requests that meet
------------------

==============================================  ==========================================================
case                                            outcome
==============================================  ==========================================================
AXI read and write of one register completing   the read returns the value from before the write
at the same ``reg_clk`` edge
history readback meeting a window close         the readback waits for a core cycle with no close access,
                                                and returns the word as it stands in that cycle; a close
                                                write at the same address is either before or after it,
                                                and the order is free
readback of an age while a close stores         the age counts from the newest result at the moment of
                                                the SRAM read, so the same age can name the next word
write to ``band_enable``, ``window_log2``,      no effect on the current window; the value loaded is the
``lane_offset`` in mid-window                   one held at the close, and earlier writes are lost
write to a tone word in mid-window              no effect until a commit; a commit applies all four at
                                                the next close and restarts every history
write of an illegal ``lane_offset`` or          SLVERR, the register keeps its old value
``window_log2``
``band_enable`` cleared for a band whose valid  the band is ignored by the window count at once and made
has stopped                                     inactive at the next close, its partial result discarded
``band_enable`` set for a band that is not      the band becomes active at the next close, where every
active                                          band's result is discarded and every history restarts
                                                (all fill counts 0), so the skews from the following
                                                close on compare the same windows
band 0 disabled                                 every skew holds, ``STATUS[4]`` reads 0
skew update and symbol update in one cycle      one coder update, at most one step per code
register reset during a transfer                the transfer is abandoned with no response
core reset during a transfer                    register transfers complete; a ``HIST_I`` read ends with
                                                SLVERR and zero data if ``STATUS[6]`` is set at its
                                                address handshake or at the ``reg_clk`` edge that loads
                                                its response; a response already given stays
``HIST_SELECT`` written while a ``HIST_I``      the read uses the value held before its address
read is under way                               handshake edge
``reg_clk_en`` high in two consecutive cycles   not allowed; the testbench flags it as an error
==============================================  ==========================================================

When register effects are seen
-------------------------------

Cycles are core cycles. *L* is the cycle in which the last counted sample of a
window is at the pins, as in the specification's pipeline table, and a write
"lands" at the ``reg_clk`` edge at which it takes effect.

* ``band_enable``, ``window_log2``, ``lane_offset``, the commit request and the
  tone words that a commit loads are read in cycle *L*, so a write that lands
  at the end of *L* - 1 or earlier applies at that close. A cleared
  ``band_enable`` bit leaves the window count from the cycle after it lands.
* ``STATUS[3:0]`` and the close count change at the end of cycle *L*. The core
  is reset and loads the active configuration (``band_enable`` included) in
  every cycle while ``STATUS[6]`` is set, so enabled bands are active from the
  release. The NCOs are zero in the first cycle after a reset and in the first
  cycle after a commit close.
* ``PHASE`` of a band changes only at a close at which that band stores.
  ``SKEW`` registers change together, and a skew update reaches the coder,
  whenever band 0 and at least one other band store at the same close, even if
  no value changes. ``BAND_STATUS[16]`` changes only when the band stores, and a
  core reset clears it.
* ``kp`` and ``ki`` are read by the first loop filter stage, in cycle *t* + 4
  for symbols at the pins in cycle *t*. ``loop_freeze`` is read by the
  integrator in cycle *t* + 5 and by the joint phase in cycle *t* + 6. A valid
  symbol cycle while the loop is frozen still makes a coder update.
* ``SKEW_SCALE`` is read by the scale stage between cycles *L* + 16 and
  *L* + 21. A write that lands at the end of *L* + 15 or earlier applies to this
  update, one that lands at the end of *L* + 21 or later to the next, and one in
  between to either.
* A register read or write gets its response in the ``reg_clk`` cycle after its
  last handshake. A ``HIST_I`` read gets its response within ten ``reg_clk``
  cycles. ``JOINT_PHASE`` and ``ROT_CODE`` read the value of the core cycle
  before the address handshake edge.
