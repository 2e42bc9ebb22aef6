Guilin-RRX interface
====================

Guilin-RRX reads the vec4 register file of one shader SIMD and delivers, for
each of ``NUM_LANES`` lanes, twelve modified 32-bit operands per cycle to the
ALUs. This note gives what is seen at the ports and registers of ``rrx_top``
and of the hardened partition ``rrx_lane``, cycle by cycle, so that a
testbench or a reference model can be written from it alone.

Parameters
----------

================ ========= ===== ======================================
name             level     value range and meaning
================ ========= ===== ======================================
``NUM_LANES``    top       8     6 to 8 lanes
``ALU_LATENCY``  package   6     2 to 7 cycles, operand launch edge to
                                 result capture edge
================ ========= ===== ======================================

``ALU_LATENCY`` is a constant of the package ``rrx_pkg``, shared by both
levels, because the hardened lane is instantiated without parameters. Two
derived numbers follow from ``ALU_LATENCY`` (written L below). Both are
used in the rules on forwarding and waits.

============ ======================= ======== ========
name         definition              L = 2, 3 L = 4..7
============ ======================= ======== ========
``NEAR``     ceil((L + 1) / 4)       1        2
``WDELAY``   ceil((L + 5) / 4)       2        3
============ ======================= ======== ========

Conventions
-----------

* An edge is a rising edge of ``core_clk`` unless a control edge is named.
  ``ctrl_clk`` has half the frequency, and every control edge is also a core
  edge (an even core edge, counted from the edge at which the control domain
  leaves reset).
* A signal "at edge e" is its value just before e, which is what a register
  samples at e. A register "set at e" shows its new value after e.
* Buses are packed, little endian. Per-lane buses put lane n at bits
  ``[n*W +: W]``. Lane 0 is at the west end.

Top ports
---------

================== ===== ============================ ===============================
port               dir   width                        meaning
================== ===== ============================ ===============================
``core_clk``       in    1                            core clock, 1,066 MHz
``ctrl_clk``       in    1                            control clock, core clock / 2,
                                                      rising edges aligned
``core_rst_n``     in    1                            core domain reset, asynchronous,
                                                      active low
``ctrl_rst_n``     in    1                            control domain reset, asynchronous,
                                                      active low
``issue_valid``    in    1                            bundle offered
``issue_ready``    out   1                            bundle accepted when both are 1
``issue_bundle``   in    332                          bundle, format below
``opnd_valid``     out   NUM_LANES                    operand word valid, per lane
``opnd_wi``        out   2*NUM_LANES                  work-item index of the word
``opnd_data``      out   384*NUM_LANES                12 operands of 32 bits per lane
``rslt_valid``     in    NUM_LANES                    result word valid, per lane
``rslt_data``      in    128*NUM_LANES                4 slot results of 32 bits per lane,
                                                      slot s at ``[32*s +: 32]``
``ctl_awvalid``    in    1                            AXI4-Lite write address
``ctl_awready``    out   1
``ctl_awaddr``     in    8
``ctl_wvalid``     in    1                            AXI4-Lite write data
``ctl_wready``     out   1
``ctl_wdata``      in    32
``ctl_wstrb``      in    4
``ctl_bvalid``     out   1                            AXI4-Lite write response
``ctl_bready``     in    1
``ctl_bresp``      out   2
``ctl_arvalid``    in    1                            AXI4-Lite read address
``ctl_arready``    out   1
``ctl_araddr``     in    8
``ctl_rvalid``     out   1                            AXI4-Lite read data
``ctl_rready``     in    1
``ctl_rdata``      out   32
``ctl_rresp``      out   2
``ctl_irq``        out   1                            error interrupt, active high
``scan_en``        in    1                            scan shift enable
``scan_in``        in    3 + 5*NUM_LANES              scan chain inputs
``scan_out``       out   3 + 5*NUM_LANES              scan chain outputs
================== ===== ============================ ===============================

``issue_``, ``opnd_`` and ``rslt_`` belong to ``core_clk``, ``ctl_`` to
``ctrl_clk``. Scan chains 0 and 1 of the top are on ``core_clk``, chain 2 on
``ctrl_clk``, and chains ``3 + 5*n`` to ``7 + 5*n`` are those of lane n.

Bundle format
-------------

A bundle has twelve operands. Operand ``o = 3*slot + source`` with slots X, Y,
Z, W numbered 0 to 3 and sources 0 to 2. Each operand field is 14 bits at
``issue_bundle[14*o +: 14]``:

====== ====== ========================================================
bits   field  meaning
====== ====== ========================================================
1:0    kind   0 GPR, 1 PV (previous result), 2 literal, 3 reserved
9:2    reg    register number, for GPR only
11:10  comp   component X, Y, Z, W (0 to 3): GPR component, PV slot, or
              literal index
12     neg    negate
13     abs    absolute value
====== ====== ========================================================

Destination of slot s, 9 bits at ``issue_bundle[168 + 9*s +: 9]``: bits 7:0
the register number, bit 8 the write enable. Slot s always writes component s,
so its result goes to bank s.

Literal c, 32 bits at ``issue_bundle[204 + 32*c +: 32]``.

Function
--------

The register file holds 256 vec4 registers per lane, one 32-bit value per
work-item (0 to 3) and component. Component c of register n lives in bank c
at address n. The register file is not reset.

For each work-item i of a lane, operand o takes the value:

* GPR: register ``reg``, component ``comp``, work-item i, as left by every
  earlier bundle in issue order.
* PV: the result of slot ``comp`` for work-item i of the previous executed
  bundle (the last bundle accepted before this one that was not rejected),
  whether or not that slot wrote a register. With no executed bundle since the
  last core or soft reset, the value is not specified.
* literal: literal ``comp`` of this bundle, the same for every work-item.

Then ``abs`` clears bit 31, and after that ``neg`` inverts bit 31.

The ALU returns, for each work-item, the four slot results on ``rslt_``. Slot
s writes its result for work-item i to register ``dest[s].reg`` component s
when ``dest[s].we`` is 1. A bundle may read and write the same register: it
reads the old value.

Bank reads and reject
~~~~~~~~~~~~~~~~~~~~~

For each bank the bundle reads the distinct register numbers of its GPR
operands on that component. Operands with the same register and component
share one read. The distinct addresses of a bank get read cycles 0, 1, 2 in
the order in which they first appear in operand order. A bundle is rejected
when it needs a fourth address in any bank, or when any operand has kind 3.
The count does not depend on forwarding: a GPR operand that is served by
forwarding still has its bank read.

A rejected bundle does not execute, writes nothing and is not the previous
executed bundle for PV.

Timing
------

Window grid
~~~~~~~~~~~

The banks follow a four-cycle window common to all lanes. Each window w has a
command edge ``C(w)``, at which every lane captures the window's command,
then three read edges ``C(w)+1``, ``C(w)+2``, ``C(w)+3`` and a write edge
``C(w)+4 = C(w+1)``. Windows follow each other without gaps. A window carries
at most one bundle. ``C(w) = R + 4*w`` for w = 1, 2, ..., where R is the last
edge at which the core domain takes its reset values (see Resets). A soft
reset does not move the grid.

Bundle timeline
~~~~~~~~~~~~~~~

A bundle accepted at edge h (``issue_valid`` and ``issue_ready`` both 1 at h)
goes through these edges:

============== ===============================================================
edge           event
============== ===============================================================
h              bundle captured in the bundle queue
h + 1          swizzle stage 1: address compare, first appearance, hazard compare
h + 2          swizzle stage 2: read cycles, selects, reject decision; counters
C(w)           lanes capture the window command; w is the bundle's window
C(w) + 1..3    bank reads, cycles 0, 1, 2
C(w) + 4       read words and selects staged
T = C(w) + 5   operands of work-item 0 launched onto ``opnd_``
T + i          operands of work-item i launched, i = 0 to 3
T + i + L      results of work-item i captured from ``rslt_``
C(w+WDELAY+1)  bank write of the bundle's results (the write edge of window
               w + WDELAY)
============== ===============================================================

The bundle's window w is the first window with ``C(w) >= h + 3``, moved one
window later when the wait rule below applies. Latency, from h to T, is 8 to
11 cycles for a bundle that does not wait and at most 12 for one that does
(this follows from the admission rule).

Admission rule and ``issue_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``issue_ready`` comes straight from a register, which the core reset
synchronizer's asynchronous stage clears at once when ``core_rst_n`` falls
(see Resets). It is 1 during the cycle that ends at edge e + 1 exactly when, after
edge e:

* the block is running: RS was 1 at e, there is no error stop and no soft
  reset in progress, and the core domain is out of reset; and
* no accepted bundle is in the top, that is, in the queue or the swizzle
  stages. A bundle leaves the top at its command edge C(w); a rejected bundle
  at h + 2.

Before acceptance, ``issue_valid`` may fall and ``issue_bundle`` may change;
only the edge at which both are 1 takes the bundle.

So a bundle is accepted no earlier than the first read edge of the bundle
ahead of it. With ``issue_valid`` held at 1 and nothing waiting, bundles are
accepted at C(w) + 1 and take window w + 1, one bundle per window.

Error stop: the top stops issue at once when a bundle is rejected at its
stage 2 edge, or at edge E + 1 when a lane registers a result error at E.
``issue_ready`` is 0 after that edge. A bundle accepted at or before that edge
is executed unless it is itself rejected.

Forwarding and waits
~~~~~~~~~~~~~~~~~~~~

A bundle in window w reads a register from its bank unless an executed bundle
in one of the windows w-1 to w-WDELAY writes that register and component,
because that bank write comes after the read. In that case the operand takes
the result of the newest such bundle from the lane's result buffer
(forwarding). Write after write in the banks follows window order, so the
newest writer always wins.

Results of work-item i of a bundle launched at T are in its result buffer for
a bundle launched at T' only when ``T + i + L < T' + i``, that is, when the
windows are at least NEAR apart. A bundle that uses PV from, or forwards from,
the bundle in the window just before its first possible window is therefore
placed one window later when NEAR is 2 (L from 4 to 7). No other case waits.
With NEAR = 1 nothing waits. After the wait, forwarding is decided again for
the later window, so an older writer that has by then written its bank is
read from the bank.

Result buffers
~~~~~~~~~~~~~~

Each lane has two result buffers, used by executed bundles alternately from
the last core or soft reset (buffer 0 first). A bundle's results stay in its
buffer until the bundle after next overwrites them, which is always after
every read that the rules above make of them and after the bundle's bank
write.

Results and the result check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane expects ``rslt_valid`` at exactly the edges T + i + L of the
work-items that it launched. At such an edge the result is captured into the
bundle's buffer for work-item i. A lane registers a result error at edge E
when ``rslt_valid`` at E differs from what it expects: a missing result, an
early or late one, or one with nothing due. A result that is not due is not
captured. The lane error is sticky until a core or soft reset.

After a result error, the results of every bundle that was in flight at that
error, and so the registers that they write and the PV and forwarded values
taken from them, are not specified.

Lanes ignore ``rslt_`` during a core or soft reset of the lanes and for L + 4
edges after it (the edges R + 1 to R + L + 4 for a core reset), because those
results belong to dropped bundles. No result is checked or captured then.

Operand port
~~~~~~~~~~~~

The operand registers of a lane are set at the launch edges T + i of each
executed bundle, so ``opnd_valid`` is 1 in the four cycles that follow T to
T + 3, with ``opnd_wi`` equal to i and ``opnd_data`` holding the twelve
operands of work-item i, operand o at ``[32*o +: 32]``. The ALU samples them
at T + i + 1, and its result for work-item i must be sampled by the lane at
T + i + L. All lanes launch
together. While ``opnd_valid`` is 0, ``opnd_wi`` and ``opnd_data`` keep their
last values. ``opnd_valid`` is 0 from the reset edges on; ``opnd_wi`` and
``opnd_data`` are not specified before the first launch after a core reset.

Throughput: with independent bundles offered at every ready cycle, each lane
delivers 12 operands per cycle, 96 per cycle with eight lanes.

Bank writes and resets
~~~~~~~~~~~~~~~~~~~~~~

Bank writes of a bundle happen at its write edge in all lanes. A core reset
drops every bundle in flight. A bank write due at the first edge at which the
core domain takes its reset values still takes place, and later ones do not.
The register file otherwise keeps its contents through any reset.

Control registers
-----------------

The control port is an AXI4-Lite slave on ``ctrl_clk``. Its run/stop,
halted and idle, and error conventions follow the AXI DMA IP usage notes,
section 1 (register description), tables DMACR and DMASR. Addresses are byte
addresses of 32-bit registers. An address that is not in the table, or is not
a multiple of 4, is unmapped.

======= ============ ====== ================================================
address name         access content
======= ============ ====== ================================================
0x00    CTRL         R/W    control, after DMACR
0x04    STATUS       R/W1C  status, after DMASR
0x08    EXEC_COUNT   RO     bundles executed, 32 bits, wraps
0x0C    REJECT_COUNT RO     bundles rejected, 32 bits, wraps
0x10    CONFIG       RO     bits 3:0 NUM_LANES, bits 11:8 ALU_LATENCY
======= ============ ====== ================================================

CTRL:

===== ========== ====== ====== ===================================================
bit   name       access reset  meaning
===== ========== ====== ====== ===================================================
0     RS         R/W    0      run/stop: 1 run, 0 stop (DMACR bit 0)
2     Reset      R/W    0      soft reset: writing 1 starts it, it reads 1 until
                               done; writing 0 has no effect (DMACR bit 2)
14    Err_IrqEn  R/W    0      error interrupt enable (DMACR bit 14)
other            RO     0
===== ========== ====== ====== ===================================================

STATUS:

===== ========== ====== ====== ===================================================
bit   name       access reset  meaning
===== ========== ====== ====== ===================================================
0     Halted     RO     0      0 halted, 1 running, as the DMASR table gives it
1     Idle       RO     1      1 no bundle in flight, 0 bundles in flight
4     RejErr     RO     0      a bundle was rejected (sticky)
5     RsltErr    RO     0      a lane registered a result error (sticky)
14    Err_Irq    R/W1C  0      error interrupt, write 1 to clear (DMASR bit 14)
other            RO     0
===== ========== ====== ====== ===================================================

The cause bits RejErr and RsltErr live in the core domain with the error
stop. They are set at the edge at which the top stops issue (see Error stop)
and are cleared only by a core reset or a soft reset, together with the error
stop. Err_Irq lives in the control domain and is set at the control edge at
which a cause bit is seen to rise. ``ctl_irq`` is Err_Irq AND Err_IrqEn. When a
write of 1 to Err_Irq meets a cause rising at the same control edge, Err_Irq
stays 1.

Halted reads 1 (running) while the core domain is running in the sense of the
admission rule, and 0 otherwise: RS is 0, an error stop, a soft reset in
progress or a core reset (in a core reset, from the edge at which the core
logic takes its reset values). Idle reads 1 when no accepted bundle is in flight.
A bundle is in flight from its acceptance edge h through its bank write edge
C(w + WDELAY + 1), or through h + 2 if it is rejected.

EXEC_COUNT and REJECT_COUNT count at the stage 2 edge h + 2.

A control edge samples core-domain state as it is after the core edge just
before it. RS, Reset and the other control bits reach the core domain at the
first core edge after the control edge that writes them.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

* ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` are registers ANDed with
  the control reset synchronizer's first stage. ``ctl_awready`` and
  ``ctl_wready`` are each 1 when their channel holds nothing and no write
  response is pending. Address and data may
  come in either order or together. The register write takes effect at the
  edge that completes the second of the two handshakes, and ``ctl_bvalid``
  rises at that edge and stays 1 until ``ctl_bready``.
* ``ctl_arready`` is 1 when no read response is pending. ``ctl_rdata`` and
  ``ctl_rvalid`` are set at the read address handshake, from the state just
  before it, and stay until ``ctl_rready``.
* ``ctl_wstrb`` selects the bytes written. Bytes of CTRL and STATUS are
  written only when their strobe is 1.
* Responses are OKAY (0b00) for a register address and DECERR (0b11) for an
  unmapped one. Writes to read-only bits and unmapped addresses change
  nothing, and reads of unmapped addresses return 0.

Resets
------

Each domain has a reset synchronizer that asserts at once and releases on
its own clock, and the logic of the domain resets synchronously behind it.

* Each reset pin must stay low across at least four rising edges of its
  domain's clock.
* Let e1 be the first edge of a domain's clock that samples its reset pin
  high. The domain's logic takes its reset values at every edge up to and
  including e5, the fifth such edge; this is R. From R + 1 the logic runs.
* When the pin falls, the domain's ready outputs (``issue_ready``, or
  ``ctl_awready``, ``ctl_wready`` and ``ctl_arready``) and the control port's
  response valids (``ctl_bvalid`` and ``ctl_rvalid``) fall at once, without
  a clock. The logic keeps running for three more edges and takes its reset
  values from the fourth edge that samples the pin low, which is the same edge
  in the top and in every lane.
* After a core reset, ``issue_ready`` can first be 1 in the cycle after R + 1,
  so the first bundle can be accepted at R + 2. After a control reset, the AXI
  readies are 1 after R + 1 and the first handshake can be at R + 2.

A core reset alone drops every bundle in flight and clears the error stop,
the cause bits, the counters, the result buffers' order and the lanes' result
errors. The control registers keep their values, so with RS at 1 issue starts
again after R + 1.

A control reset alone returns CTRL, Err_Irq and the AXI channel state to their
reset values. RS falls, so issue stops and the bundles already accepted
finish. The core domain keeps its state, including the error stop and the
cause bits. Err_Irq is 0 after a control reset and is not set again by a
cause bit that the control domain samples as 1 at R; a cause bit first
sampled as 1 after R sets it.

Soft reset
~~~~~~~~~~

Writing 1 to CTRL.Reset starts a soft reset, which resets both domains
gracefully:

1. The core domain sees the bit at the next core edge and stops issue.
2. Bundles in flight finish, with their bank writes.
3. When no bundle is in flight, the top's core logic and every lane take
   their reset values at one edge. The window grid is kept.
4. The core domain then holds a done level, with issue stopped, until it
   sees Reset low. At the control edge at which Reset and that level are
   both 1, CTRL (RS, Reset, Err_IrqEn) and Err_Irq return to their reset
   values, and Reset reads 0. A CTRL or STATUS write completing at that edge
   still gets OKAY but is lost.

A soft reset completes within 30 core cycles of the write when nothing is in
flight, and at most 30 cycles after the last bundle's bank write otherwise.
A core reset during a soft reset completes it through the core reset, and
Reset then clears after R. A control reset during a soft reset clears the
bit; the core domain still completes the sequence.

Lane ports
----------

``rrx_lane`` is the hardened partition. Its ports:

=================== ===== ======= ===========================================
port                dir   width   meaning
=================== ===== ======= ===========================================
``core_clk``        in    1       core clock
``core_rst_n``      in    1       synchronous reset, active low, from the
                                  top's per-lane reset register
``bcast_load``      in    1       capture the command at the next edge
``bcast_valid``     in    1       the window carries a bundle
``bcast_rd_en``     in    12      read enable, bank c cycle k at bit 3*c + k
``bcast_rd_addr``   in    96      read address, bank c cycle k at
                                  ``[8*(3*c + k) +: 8]``
``bcast_sel``       in    60      operand source select, operand o at
                                  ``[5*o +: 5]``
``bcast_neg``       in    12      negate, per operand
``bcast_abs``       in    12      absolute value, per operand
``bcast_lit``       in    128     the four literals
``bcast_rbuf``      in    1       result buffer of this window's bundle
``bcast_we``        in    4       bank write enables for the write edge of this
                                  window, one per bank
``bcast_waddr``     in    32      bank write address, bank c at
                                  ``[8*c +: 8]``
``bcast_wbuf``      in    1       result buffer that holds the write data
``opnd_valid``      out   1
``opnd_wi``         out   2
``opnd_data``       out   384
``rslt_valid``      in    1
``rslt_data``       in    128
``stat_error``      out   1       result error, sticky until reset
``scan_en``         in    1
``scan_in``         in    5
``scan_out``        out   5
=================== ===== ======= ===========================================

The lane captures every ``bcast_`` field at each edge that ends a cycle in
which ``bcast_load`` is 1, which is C(w) for every window. The top drives a
command for every window, with enables at 0 when there is nothing to do.

Operand source select:

============= =================================================
``sel``       source
============= =================================================
0 to 11       read word of bank ``sel / 3``, read cycle ``sel % 3``,
              work-item i's 32 bits; not specified if that word was not
              read in the window
12 to 15      literal ``sel - 12``
16 to 23      result buffer ``(sel - 16) / 4``, slot ``(sel - 16) % 4``,
              work-item i
24 to 31      not used; the operand value is not specified
============= =================================================

The write command in window x's command is carried out at C(x) + 4, the
write edge of window x, from result buffer ``bcast_wbuf``, slot c to bank c.
A bundle in window w therefore has its write command in the command of window
w + WDELAY.

Cases where requests meet
-------------------------

============================================ ==================================================
case                                         outcome
============================================ ==================================================
RAW at window distance 1 to WDELAY           forwarded from the writer's result buffer; at
                                             distance 1 with NEAR = 2 the reader waits one window
RAW at window distance above WDELAY          read from the bank, which holds the new value
PV                                           previous executed bundle's result; waits one window
                                             when that bundle is in the window just before and
                                             NEAR = 2
write after write, same register             bank writes in window order, the later bundle wins;
                                             forwarding takes the newest writer
same register and component read twice       one bank read, both operands get the value
one bundle reads and writes a register       the read sees the old value
four addresses in one bank, or kind 3        bundle rejected: RejErr, error stop, REJECT_COUNT,
                                             no execution; later bundles are not accepted
late, early, missing or extra result         lane result error, RsltErr, error stop from the
                                             next edge; bundles in flight finish, their results
                                             are not specified
RS to 0 with bundles in flight               no more bundles accepted from the first core edge
                                             after the write; accepted bundles finish; Halted
                                             reads 0 from then on and Idle becomes 1 after the
                                             last bank write
core reset alone                             bundles in flight dropped, see Resets
control reset alone                          RS falls, accepted bundles finish, see Resets
soft reset                                   stop, drain, reset both domains, see Soft reset
W1C of Err_Irq at the edge a cause rises     Err_Irq stays 1
AXI read and write in the same cycle         independent; a read sees the state before any
                                             write at the same edge
first access after a reset                   issue at R + 2 after a core reset; AXI handshakes
                                             at R + 2 after a control reset
============================================ ==================================================
