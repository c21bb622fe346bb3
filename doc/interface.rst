Keatite-SCU interface
=====================

This is what you see at the ports and registers of Keatite-SCU. The behaviour
behind them (pipeline, loop, search, traces, clocking and resets) is in the
specification (*Keatite-SCU specification*), which this document follows.

Top-level ports
---------------

===================  ====  =====  ======  ==========================================
Port                 Dir   Width  Clock   Description
===================  ====  =====  ======  ==========================================
``clk``              in    1      \-      core clock, 7.5 ns, runs in every mode
``rst_n``            in    1      async   core reset, active low
``sample_word``      in    512    clk     16 samples of each data pin, pin p in
                                          bits 16p+15:16p, sample 0 earliest
``strobe_word``      in    16     clk     16 samples of the strobe
``expect_data``      in    128    clk     expected bits, pin p in 4p+3:4p
``expect_valid``     in    1      clk     ``expect_data`` is valid
``capture_data``     out   128    clk     captured bits, pin p in 4p+3:4p
``capture_fail``     out   32     clk     per-pin fail flag
``capture_valid``    out   1      clk     ``capture_data`` is valid
``pclk``             in    1      \-      APB clock, 20 ns, asynchronous
``presetn``          in    1      async   APB reset, active low
``psel``             in    1      pclk    APB3 select
``penable``          in    1      pclk    APB3 enable
``pwrite``           in    1      pclk    APB3 direction, 1 for write
``paddr``            in    16     pclk    APB3 byte address
``pwdata``           in    32     pclk    APB3 write data
``prdata``           out   32     pclk    APB3 read data
``pready``           out   1      pclk    APB3 ready
``pslverr``          out   1      pclk    APB3 error
``scan_clk``         in    1      async   shift pacing, 25 MHz from a test pad
``scan_en``          in    1      async   scan enable request
``test_mode``        in    1      static  test mode
``scan_in``          in    8      \-      chain inputs
``scan_out``         out   8      \-      chain outputs
===================  ====  =====  ======  ==========================================

The timing of the data ports is in the specification: ``capture_data``,
``capture_fail`` and ``capture_valid`` of cycle ``c`` belong to the
``expect_data`` and ``expect_valid`` presented in cycle ``c-3``, and the
phase follows ``strobe_word`` with the latency given there.

Lane ports
----------

=====================  ====  =====  ======  ===================================
Port                   Dir   Width  Edge    From or to
=====================  ====  =====  ======  ===================================
``clk``                in    1      south   branch gate of the lane
``rst_n``              in    1      south   reset pipeline (corridor register)
``sample_word``        in    128    south   die pins, local pin q in 16q+15:16q
``phase``              in    5      south   corridor register (stage 5)
``expect_valid``       in    1      south   top, one cycle after the die pin
``expect_data``        in    32     north   die pins, local pin q in 4q+3:4q
``capture_data``       out   32     north   die pins
``capture_fail``       out   8      north   die pins
``reg_req_valid``      in    1      south   lane bus master, own per lane
``reg_req_write``      in    1      south   lane bus master, shared per half
``reg_req_addr``       in    11     south   lane bus master, shared per half
``reg_req_wdata``      in    32     south   lane bus master, shared per half
``reg_rsp_valid``      out   1      south   lane bus master
``reg_rsp_rdata``      out   32     south   lane bus master
``evt_slip``           out   1      south   top freeze logic
``evt_fail``           out   1      south   top freeze logic
``trace_freeze``       in    1      south   top freeze logic
``scan_en``            in    1      south   internal scan enable of the top
``test_mode``          in    1      south   top
``scan_in``            in    8      west    chain neighbour
``scan_out``           out   8      east    chain neighbour
=====================  ====  =====  ======  ===================================

Lanes 0 and 1 (the west half) share one set of ``reg_req_write``,
``reg_req_addr`` and ``reg_req_wdata``, and lanes 2 and 3 (the east half)
another. Each lane has its own ``reg_req_valid`` and response.

Lane bus
~~~~~~~~

A request is one cycle of ``reg_req_valid`` with the direction, the word
address and the write data. The lane answers every request, read or write,
with exactly one cycle of ``reg_rsp_valid``, at most 8 cycles later, with the
read data (0 for a write). The master sends the next request only after the
response. A lane in reset ignores requests; the master never sends one then,
because the lanes leave reset before the core is ready.

APB3 behaviour
--------------

The port follows APB3. Every transfer has at least one wait state. Accesses to
``ID`` complete in the second cycle of the access phase, except the first
access after ``presetn``, which is held as below and may show the core not
ready. Accesses to any other register cross to the core clock and complete
when the answer is back, after a number of wait states that depends on the
clock ratio and on the target. Byte addresses whose bits 1:0 are not 0 are
unmapped.

``pslverr`` is 1 in the last cycle of a transfer (with ``pready``) when:

* the address is unmapped;
* the register is a core register and the core is in reset (not ready); the
  answer comes without waiting for the core, except for the hold after
  ``presetn`` described below.

A write with an error changes nothing, and a read with an error returns 0.
Writes to read-only registers and to reserved bits are ignored without an
error. Reads of reserved bits return 0. Reads of write-only registers return
0. No register has a side effect on read.

While ``presetn`` is low, ``pready`` and ``pslverr`` are 0 and ``prdata`` is 0.
After ``presetn`` rises the first access may start in the next cycle.
``presetn`` closes the gate of the APB clock switch, which reopens a few
``pclk`` cycles later, and the access is held with wait states until then.
An access to ``ID`` that starts in the cycle after ``presetn`` rises
therefore completes in about the sixth cycle of its access phase, and it can
read bit 0 (core ready) as 0 with the core ready, because the ready status
refills only after the gate reopens. An access to a core register is held
further until the core side of the bridge is seen idle, and then answered as
an access that starts at that time, with PSLVERR if the core is still in
reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================  ========================================
Case                                       Outcome
=========================================  ========================================
APB read of a trace while it is written    returns the word in that address in the
                                           read slot; whether it is the old or the
                                           new pair is free
Freeze while a trace read is in flight     the read completes unchanged
APB write to ``PHASE`` in the cycle of a   the write wins; the search still
search load                                finishes and reports its result
Search start while a search runs           the running search is abandoned and a
                                           new one starts
Write to ``PIN_OFFSET[q]`` in the cycle    the write wins, and a step that would
of a tracking step                         pass a limit sets no ``OFFSET_LIMIT``
                                           bit
APB write to ``PHASE`` or search load in   the load wins, and the clamp sets no
the cycle of a tracking step that clamps   ``LOOP_STATUS.range``
the accumulator
``rst_n`` asserted during an APB access    the access ends with PSLVERR once the
to a core register                         reset is seen on the APB side; a write
                                           may or may not have taken effect. From
                                           release 1.2.2 on, a read whose answer
                                           reaches the APB side no later than the
                                           reset ends without error and returns
                                           that answer (releases up to 1.2.1 can
                                           return 0 without an error in that case)
``presetn`` asserted during an access      the APB side forgets it; the core side
                                           finishes it and the answer is
                                           discarded; a write may or may not have
                                           taken effect
Lane bus request while lanes are in reset  cannot happen: the core is not ready
                                           until the lanes are out of reset
Trigger in the same cycle as ``rearm``     the rearm wins and the event is lost
W1C clear in the cycle of a new event      the event wins and the bit stays set
=========================================  ========================================

Address map
-----------

=====================  ===================================================
Byte address           Contents
=====================  ===================================================
0x0000 to 0x007C       top registers
0x1000 to 0x17FC       loop trace: entry ``a`` even word at
                       ``0x1000 + 8a``, odd word at ``0x1004 + 8a``
0x8000 + 0x2000 n      lane ``n`` (0 to 3); the lane word address is
                       ``paddr[12:2]``
=====================  ===================================================

Everything else is unmapped, including holes inside these ranges that no
register below names.

Top registers
~~~~~~~~~~~~~

All are on ``clk`` except ``ID``. "W1C" bits are cleared by writing 1.

========  ===================  ======  ==========  ============================================
Address   Name                 Access  Reset       Fields
========  ===================  ======  ==========  ============================================
0x0000    ``ID``               RO      0x4B530101  [31:16] 0x4B53, [15:12] 0, [11:8]
                                                   revision, [7:1] 0, [0] core ready
0x0004    ``CTRL``             RW      0x00000001  [0] track, [1] freeze_slip,
                                                   [2] freeze_fail
0x0008    ``LOOP_GAIN``        RW      0x00000014  [2:0] KP, [6:4] KI
0x000C    ``NOMINAL_PHASE``    RW      0x00000010  [4:0] nominal phase
0x0010    ``SEARCH_COUNT``     RW      0x00000100  [15:0] transitions to collect
0x0014    ``SEARCH_QUIET``     RW      0x00000000  [15:0] largest count of a quiet bin
0x0018    ``SEARCH_CTRL``      WO      \-          [0] start (write 1)
0x001C    ``SEARCH_STATUS``    RO      0           [0] busy, [1] done, [2] failed,
                                                   [3] restarted, [7:4] centre,
                                                   [12:8] loaded phase,
                                                   [20:16] run length
0x0020    ``PHASE``            RW      0x00001080  [12:0] phase accumulator; a write
                                                   loads ``{wdata[4:0], 8'h80}``
0x0024    ``INTEGRATOR``       RO      0           [11:0] integrator
0x0028    ``LOOP_STATUS``      W1C     0           [0] range event
0x002C    ``TRACE_CTRL``       WO      \-          [0] rearm (write 1)
0x0030    ``POST_TRIGGER``     RW      0x00000100  [15:0] cycles after the trigger
0x0034    ``TRACE_STATUS``     RO      0           [0] triggered, [1] frozen,
                                                   [15:8] write pointer,
                                                   [19:16] lanes with slip at the trigger,
                                                   [23:20] lanes with fail at the trigger,
                                                   each with every lane that raised the event
                                                   in the trigger's cycle, whether ``CTRL``
                                                   selects that kind or not
0x0038    ``SEARCH_TOTAL``     RO      0           [16:0] transitions counted
0x0040    ``SEARCH_BIN[j]``    RO      0           [15:0] count of bin j, at
                                                   0x0040 + 4j, j = 0 to 15
========  ===================  ======  ==========  ============================================

``SEARCH_STATUS.done`` and ``failed`` are cleared by the next start. While
``busy`` is 1 the centre, loaded phase and run length hold the previous
result. ``PHASE`` and ``INTEGRATOR`` read the live values. ``ID`` is answered
on the APB side, even while the core is in reset.

Release 1.2.1 added ``ID`` [11:8] and ``SEARCH_STATUS`` [3]. In earlier
releases both read 0, so ``ID`` read 0x4B530001.

Lane registers
~~~~~~~~~~~~~~

Word addresses on the lane bus; the byte address is
``0x8000 + 0x2000 n + 4 * word``.

========  =====================  ======  =========  ==========================================
Word      Name                   Access  Reset      Fields
========  =====================  ======  =========  ==========================================
0x000     ``LANE_CTRL``          RW      0x3        [0] track, [1] slip
0x001     ``DESKEW_THRESHOLD``   RW      0x10       [6:0] threshold
0x002     ``SLIP_RUN``           RW      0x08       [7:0] words in a run
0x003     ``SLIP_STATUS``        W1C     0          [7:0] slip seen, pin q in bit q
                                                    (W1C); [15:8] direction of the
                                                    last slip, 1 for +1 (RO)
0x004     ``FAIL_STATUS``        W1C     0          [7:0] fail seen, pin q in bit q
0x005     ``OFFSET_LIMIT``       W1C     0          [7:0] offset saturated, pin q in bit q
0x006     ``TRACE_POINTER``      RO      0          [7:0] write pointer, [8] frozen
0x007     ``FAIL_MASK``          RW      0          [7:0] mask of local pin q in bit q
                                                    (release 1.1 on); it masks slips
                                                    too from release 1.2.1
0x010     ``PIN_OFFSET[q]``      RW      W/2        [5:0] offset of local pin q at
                                                    0x010 + q; a write loads it
0x400     ``CAPTURE_TRACE``      RO      \-         entry a: bits 31:0 at 0x400 + 2a,
                                                    bits 63:32 at 0x401 + 2a
0x600     ``EDGE_TRACE``         RO      \-         entry a: bits 31:0 at 0x600 + 2a,
                                                    bits 63:32 at 0x601 + 2a
========  =====================  ======  =========  ==========================================

``SLIP_STATUS`` direction bits are written when a slip is declared and are not
cleared by W1C. The trace contents have no reset value: read only entries that
were written since reset.

Fail mask
~~~~~~~~~

``FAIL_MASK`` lets a channel compare with unused or known-bad pins left out.
While bit q is 1, local pin q of the lane reports no fail: its
``capture_fail`` bit is 0, it sets no ``FAIL_STATUS`` bit, its mismatches do
not raise ``evt_fail``, so they neither trigger a freeze through
``CTRL.freeze_fail`` nor count the lane in ``TRACE_STATUS`` [23:20].
``capture_data``, ``capture_valid``, the latency, slip detection, deskew
tracking and the phase loop do not depend on the mask. The register resets to
0 with the core reset (``rst_n``), and ``presetn`` alone leaves it as it is.
Its APB byte address is ``0x801C + 0x2000 n``, which release 1.0.1 answered as
unmapped.

The timing is given at the lane bus. Let the lane sample the write request
(``reg_req_valid`` with ``reg_req_write`` at word 0x007) at rising edge ``E``.
The register loads at edge ``E+1``, the edge at which the lane also asserts
``reg_rsp_valid`` for the write. The ``capture_fail`` word that the lane drives
from edge ``E+1`` is still judged with the old mask, and every word from edge
``E+2`` on with the new one. At the APB port this means that every
``capture_fail`` word driven after the write's ``pready`` uses the new mask,
because the answer crosses back to ``pclk`` through a synchronizer.

``FAIL_STATUS`` and ``evt_fail`` follow ``capture_fail`` one cycle later, so
they follow the same edges. ``TRACE_STATUS`` [23:20] holds the lanes of the
last trigger, and a rearm leaves them, so read them only while ``triggered``
is 1. The cases where the mask meets other events are:

=========================================  ========================================
Case                                       Outcome
=========================================  ========================================
Mask write, and a mismatch on the same     the fail is reported: the word of edge
pin in the word of edge ``E+1``            ``E+1`` has its ``capture_fail`` bit,
                                           ``FAIL_STATUS`` sets at ``E+2`` and the
                                           lane counts at the trigger
Mask write, and a mismatch on the same     the fail is masked
pin in the word of edge ``E+2``
Write that clears a mask bit               the pin reports again from the word of
                                           edge ``E+2``; the word of ``E+1`` is
                                           still masked
Mask write while the pin's                 the status bit stays set; only a W1C
``FAIL_STATUS`` bit is set                 write clears it
W1C clear of ``FAIL_STATUS`` on a masked   the clear wins, since a masked pin
pin                                        raises no event
Mask written after a fail has triggered    the post-trigger count and the freeze
the trace                                  go on, and ``TRACE_STATUS`` keeps its
                                           lane bits
``CTRL.freeze_fail`` with every failing    no trigger: ``TRACE_STATUS.triggered``
pin masked                                 stays 0
Lane trace frozen                          the mask still applies and can still be
                                           written and read
=========================================  ========================================

The lane bus carries one request at a time, so a mask write never meets a
``FAIL_STATUS`` clear of the same lane in the same cycle.

Slip mask
~~~~~~~~~

From release 1.2.1 the mask also leaves out the slips of a masked pin. While
``FAIL_MASK`` bit q is 1, local pin q sets no ``SLIP_STATUS`` bit, writes no
direction bit and raises no ``evt_slip``. Its slips therefore neither freeze
the traces through ``CTRL.freeze_slip`` nor count the lane in
``TRACE_STATUS`` [19:16]. Slip detection itself does not change: the run
counters of a masked pin count and restart at each slip as before, and the
other pins, ``capture_data``, the ``capture_fail`` bits of unmasked pins and
the latency are unaffected. In release 1.2 and earlier a masked pin still
declared slips.

A slip is reported at the rising edge at which its ``SLIP_STATUS`` bit sets,
and ``evt_slip`` is high in the cycle after that edge. With the mask write
sampled at edge ``E`` and the register loaded at ``E+1``, as above, a slip
reported at edge ``E+1`` is judged with the old mask and every slip from edge
``E+2`` on with the new one. The slip mask thus acts at the same edge as the
fail mask acts on ``capture_fail``, one cycle ahead of ``FAIL_STATUS``,
because a slip needs no captured word between the mask and the status.

=========================================  ========================================
Case                                       Outcome
=========================================  ========================================
Mask write, and a slip of the same pin     the slip is reported: its
at edge ``E+1``                            ``SLIP_STATUS`` and direction bits are
                                           written and ``evt_slip`` follows
Mask write, and a slip of the same pin     the slip is masked: no status bit, no
at edge ``E+2``                            direction bit and no ``evt_slip``
Write that clears a mask bit               slips of the pin are reported again
                                           from edge ``E+2``; a slip at ``E+1`` is
                                           still masked
Slips of a masked and an unmasked pin at   only the unmasked pin's status and
the same edge                              direction bits are written, and
                                           ``evt_slip`` is raised
Mask write while the pin's                 the status bit and the direction bit
``SLIP_STATUS`` bit is set                 keep their values; only a W1C write
                                           clears the status bit
W1C clear of ``SLIP_STATUS`` on a masked   the clear wins, since a masked pin
pin that slips in the same cycle           sets nothing
Masked pin unmasked in the middle of a     the run goes on, and the pin reports
run of a better shift                      when that run reaches ``SLIP_RUN``
``CTRL.freeze_slip`` with every slipping   no trigger: ``TRACE_STATUS.triggered``
pin masked                                 stays 0
Mask written after a slip has triggered    the post-trigger count and the freeze
the trace                                  go on, and ``TRACE_STATUS`` keeps its
                                           lane bits
``LANE_CTRL.slip`` at 0                    no pin declares a slip, masked or not
=========================================  ========================================

Search restart flag
~~~~~~~~~~~~~~~~~~~

``SEARCH_STATUS`` [3] tells whether the last start abandoned a running search.
Every start (a write of ``SEARCH_CTRL`` with bit 0 set) writes it: 1 when a
search was running, 0 when none was. The flag is written at the same ``clk``
edge at which the start clears ``done`` and ``failed``, so a read of
``SEARCH_STATUS`` issued after the start's ``pready`` returns it. It resets to
0 with the core reset (``rst_n``), and ``presetn`` alone leaves it as it is.

=========================================  ========================================
Case                                       Outcome
=========================================  ========================================
Start while ``busy`` is 1                  the running search is abandoned, a new
                                           one starts and the flag is 1
Start while ``busy`` is 0                  a search starts and the flag is 0
Start in the last cycle of a search,       the search reports no result:
while ``busy`` is still 1                  ``done`` and ``failed`` stay 0, the
                                           result fields keep their values and
                                           the flag is 1. If that search found a
                                           window, ``PHASE`` is still loaded with
                                           its phase in that cycle, as in earlier
                                           releases
Write of ``SEARCH_CTRL`` with bit 0 at 0   not a start: the flag keeps its value
Read while a search runs                   the flag of the start that began it;
                                           it is not held like the result fields
Core reset                                 the flag is 0, as are ``busy``,
                                           ``done`` and ``failed``
=========================================  ========================================

Revision
~~~~~~~~

``ID`` [11:8] gives the revision of the design: 1 from release 1.2.1 on, 0
before. ``ID`` reads 0x4B530101 with the core ready and 0x4B530100 while the
core is in reset, since it is answered on the APB side.
