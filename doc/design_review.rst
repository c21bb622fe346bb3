Design review
=============

The architecture was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case. The architecture
was fixed as the table says, and the specification (*Keatite-SCU
specification*) describes the fixed design. A second round of cases on the
same architecture is entered as R-16 to R-20, and the review of the revised
floorplan, with the SRAMs along each lane's north edge, as FR-1 to FR-4. The
fail mask of release 1.1, a functional ECO on the released layouts, was
reviewed the same way before any ECO script was written, and its cases are
entered under Fail mask ECO as EC-1 to EC-10. The spare cell plan of release
1.2 was worked through on the routed layouts of release 1.1 before the spare
stage was written, and its cases are entered under Spare cells as SP-1 to
SP-9. The metal-only ECO plan of release 1.2.1 was worked through before its
stage ran, and its cases are entered under Metal-only ECO as MO-1 to MO-13.

The last column names the test or run that covers each finding, with its
result. The results are those of release 1.0.1, whose layouts are the lane of
run 023 and the top of run 026. The lane passed sign-off in run 023 and again
on its filled stream in run 026, the top passed in run 026 (SIGNOFF PASS each
time), and the own checks were run on the two layouts in run 026. Every
sign-off run repeats the bench, coverage, mutant and gate-level runs, so a
bench run named as passing in runs 023 and 026 passed in each of them, on the
RTL and on the synthesized and final netlists. An earlier failure is kept only
as history. Where nothing covers a finding, the table says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - A stagger of the five shift branches made with delay cells: the kit's
       delay cells are 2.31 to 2.45 times slower at the slow corner than at
       the fast one, so with 5% OCV no setting keeps all branch edges 4 ns
       apart at both corners (lane 2 to the top fell to 3.2 to 3.98 ns).
     - serious
     - The five branches are clock gates on ``clk``. The scan clock
       controller opens them one per ``clk`` cycle, 7.5 ns apart at every
       corner, paced by the synchronized ``scan_clk``.
     - The branch window check (``make branch-windows``) passes at both corners
       in run 026. No branch spreads more than 0.683 ns at slow (lane 3) or
       0.298 ns at fast (top) against 0.8 ns, and successive branches' closest
       edges are 6.722 ns apart at slow and 7.110 ns at fast against 4.0 ns,
       both from lane 2 to the top. The pulse order per branch is held by the
       scan shift simulation (see R-2). Earlier, the top branch failed on run
       012's layouts (2.28 ns at slow) and on run 018's (0.837 ns).
   * - R-2
     - Clock muxes switching on ``scan_en`` between a 40 ns branch and the
       free-running ``clk`` made runt or extra edges, and capture saw 5 or 6
       edges depending on phase.
     - serious
     - No mux in the core clock path. The gates open under the controller,
       capture gives exactly two pulses after the scan enable settles, and the
       APB side is switched by a glitch-free two-gate switch on
       ``test_mode``.
     - Bench run ``scan`` passes in runs 023 and 026 (outputs change only at
       their own branch's pulses and at the capture edges). The scan shift
       simulation on the final netlists of both levels (``make scan-shift``)
       passes in run 026. It holds one branch pulse a cycle in sequence order
       through shift, exactly two capture pulses on every branch, and the clock
       switch on its core side in test mode. It failed on run 012's netlists,
       where the second load differed in 7,162 flops.
   * - R-3
     - A 4-bit phase that wrapped from 15 to 0 moved every pin by a whole
       word, so all 32 fail flags rose and the slip detector could not see
       it. A non-circular search centred 3.5 samples off.
     - serious
     - Unwrapped 5-bit phase (0 to 31) with a window of W + 44 samples, a
       circular search, and saturation with a range event at 0 and 31.
     - Bench runs ``track`` (drift both ways to saturation at 31 and at 0, with
       the range event) and ``search`` (quiet run across bins 15 and 0) pass in
       runs 023 and 026.
   * - R-4
     - One slip detector for a whole lane: with pin 5 one bit late, shift 0
       scored 2 mismatches against 14 at +1, so no slip was declared, and
       shifting the lane vector mixed neighbouring pins.
     - serious
     - Slip is scored per pin at -1, 0 and +1, with the extra bit taken from
       the same pin's previous or next word. The per-pin status is ORed into
       ``evt_slip``.
     - Bench run ``slip`` (pin 5 one bit late, pin 12 one bit early, the rest
       aligned) passes in runs 023 and 026.
   * - R-5
     - The reset synchronizers and the lane reset pipeline are scan flops, so
       random fill shifted a 0 into a lane's reset and cleared it mid-shift.
     - serious
     - In test mode every internal reset is taken from its pin by a mux
       after the last register.
     - The scan shift simulation with random fill on the final netlists
       (``make scan-shift``) passes in run 026, and no register's reset pin
       moves while in test mode. Sign-off's crossings check passes with the
       test-mode reset entries (lane run 023, top run 026). The scan shift
       simulation failed on run 012's netlists, where the second load differed
       in 7,162 flops.
   * - R-6
     - With the delay-cell stagger, timing paired the crossings from the top
       to lane 2 and from lane 2 to lane 3 as hold checks of -6.3 and -2 ns
       at the fast corner.
     - serious
     - Closed by R-1. The sequence runs against the chain, and shift is timed
       at 7.5 ns with every gate open, which is harder than the real
       sequence, so no exception is needed.
     - Shift-mode setup and hold pass in sign-off at every corner (lane run
       023, top run 026). The top's worst slacks over all modes and corners are
       +0.091 ns setup at slow and +0.054 ns hold at fast, and the fill timing
       check of run 026 reads both in shift without the fill. Flat timing
       across the levels (``make flat-timing``) passes in shift at slow and
       fast in run 026, with +0.013 ns setup at slow and +0.054 ns hold at
       fast.
   * - R-7
     - Top utilization of 50% is out of reach if the corridor, channels and
       strips count: 0.26 mm2 of cells over 0.82 mm2 is 32%.
     - serious
     - Utilization is measured over the top centre alone. The corridor,
       channels and strips are blocked except reserved rows, and their cell
       area is reported apart.
     - The floorplan check of the final top (``make floorplan-final``) passes
       in run 026, with the top centre at 56.0% over its 184,760 um2 of rows
       against the 70% ceiling. It prints 31,360 um2 of cells outside the
       centre (corridor, north strip and channels). The centre was at 50.0% at
       the start (``make scu-check-floorplan``, run 016). CI checks the lane's
       floorplan only.
   * - R-8
     - Lanes and top centre add up to 4,850 um, which put lanes 0 and 3 on
       the die edge with no room for the ``scan_in`` and ``scan_out``
       buffers, and left 10 um in the north for 288 port buffers.
     - serious
     - End channels of 20 um and a north strip of 20 um, for a die of about
       4,890 x 810 um.
     - The floorplan check of the final top (``make floorplan-final``) passes
       in run 026, with end channels of 20.16 um, a north strip of 22.68 um and
       a die of 2.935 mm2 (4,313.28 x 680.40 um on the floorplan of FR-1 to
       FR-4). Sign-off's electrical check passes all 28 items in run 026, the
       one that looks for a buffer between every port and its logic among them.
       A clean rebuild of release 1.0 failed sign-off in run 021 (output setup
       -2.13 ns, VDD drop 1.159%), in part because the strip's two rows over
       lane 3's north pins were full and its port buffers spilled into the
       die's north-east corner. The strip now has four rows over each lane's
       north pins (run 022).
   * - R-9
     - With the SRAM block centred in the lane, the south band was 251 um
       tall, held two thirds of the logic and was about 78% full before the
       tree and repair.
     - serious
     - The SRAM block is moved north: the south band is about 330 um and
       the north band about 170 um.
     - No density map has been read (run 002). On the north-edge floorplan that
       replaced this fix (FR-1 to FR-4), the lane's global route has no
       overflow (run 013). The lane of run 023 was rebuilt from run 015's
       placement and routed database and passes routing and DRC in sign-off,
       and the final floorplan check holds it at 69.2% over its rows against
       the 70% ceiling (run 026).
   * - R-10
     - APB budgets of 9 ns against the 7.5 ns clock in capture gave -1.75 ns
       on every APB port path.
     - serious
     - The 9 ns budgets apply in func. In capture the APB pins are held idle
       and timed against ``clk`` with 2.0 ns each way.
     - Capture-mode timing passes in sign-off at every corner in run 026. The
       top's worst slacks over all modes and corners are +0.091 ns setup at
       slow and +0.054 ns hold at fast, and the fill timing check of run 026
       reads both in capture without the fill. The records of run 026 do not
       name the worst hold path. In run 020 it was an APB input (``pwdata[11]``
       into the bridge's held write data) at +0.007 ns. Flat timing passes in
       capture at slow and fast in run 026. ``make ci`` also checks both
       levels' constraints with ``signoff run --early``.
   * - R-11
     - The lanes leave reset some cycles after the top, so the top's trace
       pointers ran ahead and one frozen address named different cycles in
       different traces.
     - minor
     - The top's trace writers take their reset from the same depth of the
       reset pipeline as the lanes.
     - Bench run ``trace`` (address n holds the same cycle in every trace)
       passes in runs 023 and 026.
   * - R-12
     - 3.75 + 0.3 ns is 4.05 ns, not the 4.0 ns first given to the lane's
       capture outputs.
     - minor
     - The lane's capture output budget is 4.05 ns.
     - The lane constraints give ``capture_data`` and ``capture_fail`` 4.05 ns.
       Sign-off timing passes at both levels (lane run 023, top run 026), and
       flat timing across the levels passes in every mode in run 026.
   * - R-13
     - The lockup margin was written as the capture delay, but it is the
       shift delay less the capture delay.
     - minor
     - Moot after R-1. Every segment still ends in a lockup latch.
     - The scan shift simulation (``make scan-shift``) passes in run 026, and
       every chain flushes, loads and unloads intact through its lockup
       latches. It failed on run 012's netlists, where the second load differed
       in 7,162 flops. Sign-off of the top candidate failed in run 025 on the
       crossing entry for the scan path from the ``prdata`` registers into the
       lockup latches, which named the latches of run 020's stitching. The
       entry now names every lockup latch, and the top's crossings pass in run
       026.
   * - R-14
     - W changes the lane by only 30 to 50 cells a sample, so no W in 24 to
       48 may reach the lane's estimate.
     - minor
     - W is set nearest the estimate within its range. If the count is still
       off, the planned size is corrected and the floorplan follows the
       count.
     - Cell-count table of run 001. No W in range came near the estimate, so W
       is 48 (7,038 lane cells against about 16,000) and the planned size was
       corrected. The lane synthesizes to 7,057 cells in run 023.
   * - R-15
     - The cell bar of sign-off is 1.5 times the planned size, so a planned
       size of twice the estimate allows three times the estimate.
     - minor
     - Kept: the planned size is a ceiling only, because synthesis settings
       alone move the count by half. The size is tracked against the
       estimates by the project's own count.
     - The lane has 7,057 cells at synthesis and 10,132 final (run 023). The
       top's own logic has 4,724 cells at synthesis and 8,855 final, 134,823
       um2 (run 026).
       Sign-off's size check passes at both levels.
   * - R-16
     - A bit is four samples. A strobe that toggles every bit leaves four
       equal quiet runs (centres 3, 7, 11 and 15). A first search loads 19;
       in a second one jitter favours centre 11 and loads 11, so every pin
       captures two bits earlier, all pins fail, and no slip is declared.
     - serious
     - The search loads the phase that equals the centre modulo 4 and is
       nearest the present phase, or the nominal phase before any load.
     - Bench run ``search`` (repeated search with jitter keeps the bit) passes
       in runs 023 and 026.
   * - R-17
     - The tester lowers ``scan_en`` one ``scan_clk`` period after the last
       shift edge, while that edge's sequence is still running. Lane 0 and
       sometimes lane 1 then took their last pulse with scan enable low and
       loaded functional data.
     - serious
     - The internal scan enable is a controller register. It falls only when
       no sequence is running, waiting or still in the synchronizer, and the
       capture wait starts after that.
     - Bench run ``scan`` passes in runs 023 and 026. It lowers ``scan_en`` 11
       ns after the last edge, and outputs may change only at the pulses that
       the controller's model gives their branch, capture included. The scan
       shift simulation lowers ``scan_en`` only after the last sequence has
       ended, so it does not cover this case.
   * - R-18
     - An APB read of a lane trace is in flight on the core side when
       ``presetn`` is pulsed. The APB side forgets it, starts a new request,
       and takes the old answer for the new one.
     - serious
     - After ``presetn`` the APB side starts no request until a synchronized
       busy flag of the core side, which reads busy out of reset, shows the
       old access finished. Both resets have a stated minimum length.
     - Bench runs ``reset_apb`` and ``reset_both`` (reset in each cycle of a
       transfer) pass in runs 023 and 026.
   * - R-19
     - With ``pclk`` stopped, the two-gate clock switch can't release the
       ``pclk`` side, so ``test_mode`` never reaches the APB flops, and on
       return to func the first ``pclk`` edges are spent on the handshake.
     - serious
     - ``pclk`` must run with ``psel`` low for 8 cycles after each change of
       ``test_mode``. The core side of the switch runs on the free ``clk``.
     - Bench run ``scan`` (return to func and first access) passes in runs 023
       and 026.
   * - R-20
     - Lane traces write one word per two cycles and the loop trace splits
       even and odd cycles. A freeze after an even cycle left the lanes'
       word of that pair unwritten while the even loop SRAM had written it,
       so address a paired cycle t with lane data 512 cycles older.
     - serious
     - A pair is written only if the freeze request is low in its even
       cycle, and a started pair always completes, so all ten SRAMs stop
       after the same complete pair.
     - Bench run ``trace`` (triggers in both parities, post-trigger counts 0,
       6, 7, 13 and 20) passes in runs 023 and 026.
   * - FR-1
     - A side region of 60 um carries the upper lane SRAM's 140 functional
       nets and the 72 north port nets: 212 nets against 170 to 195 derated
       vertical tracks, 3.0 to 3.5 nets per um, where a 100 um channel at
       2.3 nets per um overflowed by 813 in the trial lane.
     - serious
     - The cells that serve only the upper SRAM sit in a fenced pin channel
       beside it, and the side region is 100 um (the lane is 904 x 605 um).
     - Run 013: stitching buffers 82 nets through the side region, and the
       lane's global route has no overflow at the flow's adjustments. The lane
       of run 023 was rebuilt from run 015's placement on the same floorplan
       and passes routing and DRC in sign-off. Its filled stream passes DRC
       with the kit's density rules in run 026.
   * - FR-2
     - With no rows in the pin channel, ``A_DOUT[0]`` of the upper SRAM runs
       at least 784 um to a row, 143 to 175 fF against the 64 fF pin limit
       (34 of 64 pins fail), adds about 0.9 mm to a read path that closed
       with +0.206 ns, and 206 tie cells are legalized into the band.
     - serious
     - The pin channel has six placement rows, counted in the lane's
       utilization, for the write pairing registers, pin buffers and tie
       cells. The read data joins the lower SRAM's in the band's read word
       register, and the upper SRAM's clock pin hangs a level earlier.
     - Lane sign-off passes in run 023, every electrical item within its limit
       and setup at +0.013 ns at slow, where the worst path is still the
       capture SRAM's read into ``trace_read_data``.
   * - FR-3
     - A top centre 510 um wide gives 43.8% over all its rows less SRAMs,
       58.7% over its logic block alone, and 50% only over the logic block
       and the loop band. Sizing by the logic block alone puts the die at the
       2.95 mm2 cap.
     - minor
     - The strips beside the SRAM stack have no rows and are routing strips.
       The centre's utilization is taken over its logic block and loop band,
       and the die is held at 3.0 mm2.
     - The floorplan check (``make scu-check-floorplan``) passes at floorplan
       and placement in run 016, at 50.0% and a die of 2.935 mm2. The final
       check (``make floorplan-final``) passes in run 026, with the centre at
       56.0% after placement and repair, the die at 2.935 mm2 against 3.0 mm2
       and no band beyond the planned ones.
   * - FR-4
     - The scan port buffers were planned in the 20 um end channels, whose
       rows the top's grid cannot reach (its strap pairs stand about 40 um
       apart).
     - minor
     - The scan port buffers sit in the corridor's reserved rows at each end.
     - Not covered. No check reads where the scan port buffers are placed. The
       top floorplan drops every row piece in the end channels, so the placer
       can put nothing there.

Fail mask ECO
-------------

The cases were worked through the specification of ``FAIL_MASK``
(*Keatite-SCU interface*, Fail mask) and the RTL patch, in a directed
testbench on the patched RTL, in the same testbench on the released top
netlist around the patched lane, and in timing of the released lane's final
database. E is the edge at which the lane samples the mask write. Cases that
hold are listed with the test that keeps them so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EC-1
     - The released top netlist around the patched lane answers PSLVERR at
       ``0x801C + 0x2000 n`` for every lane: reads return 0 and writes are
       lost, because the top's APB decode (``lane_target``) still ends the
       lane registers at word 6. An ECO of the lane alone leaves the register
       out of reach.
     - serious
     - The top gets a functional ECO as well: the decode's cone, which
       reaches ``pready``, ``pslverr``, ``requesting`` and the enable of the
       bridge's hold gate, is patched in the released top database. The
       lane's pins and outline do not change, so the lanes stay in place.
     - The top's ECO changes the decode's cone (run 028). The top's ECO
       sign-off passes ``equiv`` against the patched synthesis and
       ``gatesim`` with the fail mask sequence of the ``apb`` run, which
       writes and reads the mask at every lane's address.
   * - EC-2
     - The released bench fails on the patched RTL: ``apb`` expects PSLVERR
       at 0x801C and 0xA01C, the model decodes lane words only up to 6 and
       has no mask, and no test writes the mask, so a mutant of the mask logic
       would survive.
     - serious
     - The bench patch takes those addresses out of the unmapped list, adds
       the mask to the model and adds a test built from the interface's table
       of cases.
     - Bench, coverage and mutants pass in both ECO configurations (run 028),
       with the mask sequence in the ``apb`` run to keep 12 runs, and the
       mutant proofs hold on the patched design (``make eco-mutant-proofs``).
   * - EC-3
     - Copying the changed registers' whole fan-in cones places 211 gates and
       8 flops (``capture_fail`` 61, ``reg_rsp_rdata[7:0]`` 140,
       ``fail_mask`` 16), against the goal of 150 added cells, and 72 of the
       gates duplicate logic that unchanged registers keep using.
     - minor
     - The ECO takes from the released netlist every net whose function the
       new cone needs and copies only the rest, and proves the patched
       netlist equal to the new synthesis before it touches the layout.
     - The lane ECO adds 119 cells (goal at most 150), 109 of them from the
       patch, and removes 76 (run 028, ``frozen`` and ``goals`` pass).
   * - EC-4
     - The lane's chain file is written only by the scan stitching, which the
       ECO does not run, so the unit chain definitions and the scan shift
       simulation would read the released chains, one flop short in each.
     - serious
     - The ECO inserts each new flop ahead of its chain's lockup latch and
       writes the lane's chain file again. Each lane chain grows by one and
       each unit chain by four, so the chains stay balanced.
     - The unit chain definitions (902 or 901 flops) and the scan shift own
       check pass on the ECO netlists (run 028).
   * - EC-5
     - 143 of the lane's 255 clock leaves already drive 8 sinks, the fanout
       limit. Ungated leaves near the fail logic have 15 free places, with
       arrivals of 0.945 to 0.980 ns at fast inside the lane's 0.896 to
       0.993 ns.
     - minor
     - Each mask flop joins the nearest leaf of the free-running clock that
       has room, so that no leaf passes 8.
     - Five flops joined ``clknet_leaf_47_clk_regs`` and three
       ``clknet_leaf_121_clk_regs``, each then at 8 loads. Sign-off
       ``clocks`` and ``electrical``, branch windows (lanes 0.676 to 0.684 ns)
       and clock slew pass (run 028).
   * - EC-6
     - Hold at the new flops in shift at fast: the released scan inputs have
       +0.051 ns at worst and leaf arrivals differ by up to 0.097 ns, so an
       unrepaired path from a chain neighbour into a new flop can go negative.
     - minor
     - The ECO repairs hold with the scan enable free, as the released timing
       ECO does.
     - One delay cell was needed. Lane hold is +0.050 ns at fast in every
       mode in sign-off (run 028).
   * - EC-7
     - ``TRACE_STATUS`` [23:20] keeps the lane bits of the last trigger after
       a rearm, so a test that reads them without ``triggered`` set reads
       stale bits.
     - minor
     - Released behaviour, kept. The interface says that the bits hold the
       lanes of the last trigger.
     - The fail mask sequence of the ``apb`` run reads the bits only with
       ``triggered`` set (run 028).
   * - EC-8
     - The specification's section on expected data and fail flags still
       defines ``capture_fail`` without the mask, and the model is written
       from it.
     - minor
     - The specification names the mask there.
     - Not covered by a test. The specification was read against the
       interface.
   * - EC-9
     - Cases that hold on the patched RTL: a mismatch in the word of E+1 is
       reported and one in the word of E+2 masked (and the mirror when a bit
       is cleared), every word after ``pready`` uses the new mask,
       ``freeze_fail`` with every failing pin masked gives no trigger, a mask
       written during the post-trigger count leaves the freeze and the lane
       bits, ``presetn`` alone keeps the mask and ``rst_n`` clears it, a W1C
       clear on a masked pin wins, bits 31:8 read 0.
     - none
     - None needed.
     - The fail mask sequence of the ``apb`` run, and at the lane bus the
       lane's extra bench ``lane_mask_tb``, which fails on a mask that loads
       one edge late (run 028). The main bench alone passes that copy.
   * - EC-10
     - Setup of the changed paths: ``capture_fail`` leaves its flop through
       the released port buffer at +1.91 ns (func, slow), its D input has
       +4.97 ns and the read data +2.11 ns for one more gate and up to about
       500 um of wire from a mask flop.
     - none
     - None needed, as long as the ECO keeps the released flops and port
       buffers.
     - Lane setup is +0.016 ns at slow in sign-off, still on the capture SRAM
       path (run 028).

Spare cells
-----------

The cases were worked on the routed databases of release 1.1, with the plan's
group centres and a model of their legalization into the fill, and the
figures below come from those databases unless a run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SP-1
     - A fix that needs a new flip-flop at the lane's output registers. Of the
       40 ``capture_data`` and ``capture_fail`` registers, 37 sit in the
       band's north-east (x 579 to 889, y 172 to 304) and 3 in the side
       region. The group at (815, 240) has a clock leaf with 7 loads 23 um
       from its flip-flop, and the one at (880, 440) a leaf with 2 loads
       9 um away, so this fix can be metal-only. But reset and scan enable are
       buffered trees with about half their nets full, only 10 of the lane's
       163 free-running leaves have room, the nearest is over 100 um away for
       8 of the 15 groups, and a group had no delay cell for hold.
     - serious
     - The plan says which net each pin of a spare flip-flop joins (the
       nearest with fewer than 8 loads), that a full leaf may be split with
       the group's buffer, and each group gets a delay cell
       (``sg13g2_dlygate4sd3_1``).
     - The spare check holds every group to the plan's 18 cells, the delay
       cell included (run 030). No planted fix was run.
   * - SP-2
     - A fix in the top's APB bridge: the plan named only the free-running
       clock and the core reset, but an APB-side flip-flop needs the switched
       APB clock (``pclk`` in func, the top branch in the test modes), the
       synchronized ``presetn``, a top chain, and a crossing entry for a new
       signal from the core side. The two groups at the APB pins are 345 to
       417 um from an APB clock leaf with room.
     - serious
     - The plan gives the APB side's clock, reset and chain, and asks for a
       ``[[crossing]]`` entry for any new crossing. Bridge fixes take the
       centre's groups, whose flip-flop at (1950, 290) is 85 um from a leaf of
       the switched APB clock with room. The APB pin groups serve the port
       buffers there.
     - Not covered by a run: no planted fix was run. The plan was read against
       the clocks of the bridge's flip-flops.
   * - SP-3
     - A spare output left open, and an open input. The released layouts
       already have 36 (lane) and 32 (top) cells with an open output, and
       passed sign-off. An open input has no net, so LVS, antenna and the
       structure checks see nothing, while the gate would float in silicon.
       A tied spare flip-flop is unclocked in timing and a register that the
       synthesized netlist lacks.
     - moderate
     - Outputs stay open. The spare check fails on any input that is not on
       a tie cell of its group. Sign-off of the spare layouts shows whether
       the unclocked flip-flops and extra registers pass.
     - The spare check (run 030), and its selftest with an input left open
       (``tests/cases/spares_input_open.tcl``); sign-off of ``lane_spares``
       and ``scu_spares`` (run 030).
   * - SP-4
     - A spare that switches or loads a clock would move the shift-mode drop
       or the branch windows. Tied, none can, and the open outputs lower the
       shift power's annotated pins from 98.1% to at least 95.9%, over the
       95% bar. In use, a chain flip-flop on ``clk_regs``, ahead of the top's
       branch gates, would be clocked at every edge in shift and break the
       stagger.
     - serious
     - The plan puts a chain flip-flop on a leaf of its own branch, and only a
       register outside the chains on ``clk_regs`` or ``pclk_regs``.
     - The branch windows, shift drop and scan shift checks on the spare
       layouts (run 030). A fix that uses a spare is not covered.
   * - SP-5
     - The lane is placed four times: a lane fix is four identical edits and
       uses the same spare in every lane, the top needs the lane's new stream
       and views and a sign-off run, and a chain flip-flop lengthens the unit
       chains. The top's spare check sees only the top's own groups.
     - minor
     - The plan says so.
     - The top's sign-off on the spare lane's views and stream (run 030).
   * - SP-6
     - The register block's group had 13.3 um of fill near its centre and
       spread 58 um; the corridor centres at y = 45 lay between rows (the
       corridor's rows are at y 26.46 to 41.58); the floorplan check failed
       any lane above 70%.
     - moderate
     - The corridor centres are at y = 34. The stage reports each group's
       spread and stops at 100 um. The floorplan check holds the placed cells
       to 70% and the spare layout to 71%.
     - The spare stage's log and the floorplan check on the spare layouts,
       and ``make floorplan-spares-selftest`` (run 030).
   * - SP-7
     - The plan's distance did not hold in the lane: cells in the pin
       channel around x = 515 were 184 um from the channel groups at x = 330
       and 700.
     - serious
     - The channel groups are at x = 130, 390 and 630. Legalized, the lane's
       worst kind is the flip-flop in the south-west corner, so the lane's
       figure is 160 um. The top's worst place is the corridor, halfway
       between groups, not the north strip.
     - The spare check's distance item on the legalized places (run 030).
   * - SP-8
     - Tie nets on Metal1 and Metal2 alone: released Metal2 takes 22% of the
       tracks over the spares' sites, up to 53%, and 17 of 255 lane spares
       had at most one free track over their pins. Fill is written into the
       stream on every layer, which ``[frozen]`` does not see, and it moves
       with the near-critical nets.
     - serious
     - Spares are set where their pins have free Metal2 tracks. The tie nets
       route on Metal1 to Metal3, since Metal1 and Metal2 alone left 160
       markers after 19 rounds, with every released wire and router patch
       held, and the stage stops on any marker, with the spares beside a
       marker moved in the next round. Via3 and every layer
       above are held in ``[frozen]``, the fill takes release 1.1's
       near-critical nets, and a layer comparison of the filled streams
       from Via3 up must be empty.
     - Sign-off's ``frozen`` check and the layer comparison (run 030).
   * - SP-9
     - The plan said 13 spares a group where its table gave 12, and said that
       the synthesized netlists use ``sdfrbpq_1``, where they use
       ``dfrbpq_1``, which the scan stage swaps.
     - minor
     - Corrected, with the delay cell of SP-1 making 13.
     - Not covered by a test.

Metal-only ECO
--------------

The plan of release 1.2.1 (*Back end*, Metal-only ECO) was worked through
before its stage was run, while the stage script was being written, on the spare layouts and sign-off reports of
release 1.2 and on the ECO netlist step's dry run on those databases (its
edit list, report and cell centres). Timing figures marked as estimates come
from one session on the lane's spare layout at the slow corner with placement
parasitics, read once as released and once with the dry run's edits applied,
so that only the difference counts. Wire lengths are straight distances
between cell centres. The findings come from no routed or extracted ECO
layout. The fix and coverage columns give what the stage then did and the
run that covers each row (run 032).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MO-1
     - The plan says that the lane's thin path is untouched and that new
       wires only pass beside it. The +0.016 ns path ends at
       ``trace_read_data[25]_reg``, the trace read of the capture SRAM, and
       the next two are ``trace_read_data[26]`` (+0.047 ns) and
       ``trace_read_data[23]`` (+0.077 ns). No released net that the patch
       touches runs beside their wiring today. The spares chosen do.
       ``spare_g07_mux2_0`` (slip_direction[1]) sits at (275.5, 243.8),
       8.4 um from ``_10996_`` and 37 um from ``trace_read_data[25]_reg``,
       and its four nets run about 300 um east to the slip registers along
       the same span as ``channel_10_net``, whose 332 um of Metal3 at
       y = 249.06 carries the +0.077 ns path. Group 8's seven used spares
       are 1.5 to 12.8 um from that Metal3 run, and ``spare_g14_mux2_0``
       is 4.4 um under the same path's 343 um of Metal5 (``net3753``).
     - serious
     - A keep-out around the wiring of every path under 0.1 ns was tried and
       dropped: at 20 um it left out 120 of the lane's 270 spares, at 10 um
       around paths under 0.05 ns 72, and the OR of ``evt_slip`` then fell to
       -1.3 and -0.9 ns before routing, since the spares left were up to
       585 um away. The plan names the endpoint as the trace read data
       registers.
     - Lane sign-off, run 032: ``trace_read_data[25]`` +0.0164 ns (release
       1.2: +0.0162), ``[26]`` +0.0475 (+0.0473), ``[23]`` +0.0725 (+0.0770).
       The 4.5 ps lost on ``[23]`` is the coupling of the fix's wires.
   * - MO-2
     - Each group has one ``mux2_1``, and the eight slip_direction
       multiplexers are placed one at a time at the nearest free one. The
       slip and mask registers all sit within x 450 to 595 um and
       y 190 to 250 um, but four multiplexers land 204 to 334 um from their
       neighbours (groups 3, 7, 10 and 14), each with four wires of that
       length. Into 470 um of wire, 1.4 times 330 um, an X1 spare at the
       slow corner gives 0.70 ns of delay and 0.60 ns of slew (``mux2_1``),
       1.03 and 1.21 ns (``nor2_1``) and 1.21 and 1.42 ns (``o21ai_1``),
       from an input slew of 0.3 ns. The estimate loses
       1.13 ns at ``slip_direction[1]``, 1.02 ns at ``slip_direction[0]``
       and 1.14 ns at ``evt_slip``, whose new OR runs through five X1 spares
       from group 9 down to the register at y = 32. ``evt_slip`` has
       +1.627 ns in sign-off, so it would keep about 0.5 ns before any
       detour around Metal2 that is up to half taken.
     - moderate
     - Mapping without MUX2, and then without AOI21 and OAI21 as well, was
       tried in the step: 48 spare gates with the farthest 437 um, and no fit
       at all, so the full set stays (the back-end guide, Metal-only ECO). One
       spare ``buf_8`` on ``evt_slip``'s worst net mends its setup, and every
       new net over 200 um to a single load takes a ``buf_8`` near the load.
     - Run 032: the step's log lists each gate's distance; lane sign-off
       passes slack and electrical at every corner; on the extracted views
       ``evt_slip`` keeps +0.653 ns (release 1.2: +1.627),
       ``slip_direction[0]`` +0.949 ns (+3.137).
   * - MO-3
     - The restart flag's clock. By the nearest-leaf rule the flip-flop
       takes ``clknet_5_10__leaf_clock_top_registers_net``, whose
       ``buf_16`` is 74 um away with 6 sinks. That leaf is on the top's own
       branch, and its sinks arrive 3.33 to 3.68 ns at slow and 1.43 to
       1.58 ns at fast, inside the top branch window of 3.20 to 3.81 ns and
       1.34 to 1.64 ns (branch window check on the spare layouts). But the
       step hands the stage 146 candidate nets, among them the branch
       gate's output ``clk_top``, the four lanes' stage clocks, the trunks
       and ``clock_sram_net``, and the leaf that gains a sink is rerouted
       whole, which moves the arrivals of its six sinks, one of them the
       first stage of ``u_apb_bridge.u_sync_request``.
     - minor
     - The stage takes only a leaf whose every load is a register's clock pin
       (no clock gate, no lane), driven by a buffer with room, within 100 um.
       The leaf that gains the sink is rerouted whole. A branch net of its own
       was not built.
     - Run 032: ``clknet_5_10__leaf_clock_top_registers_net``, 73 um away;
       top sign-off ``clocks``, and the branch window and clock slew checks
       on the fix's layout.
   * - MO-4
     - The restart flag's chain place. By least added wire it goes into
       chain 7 between ``u_apb_bridge.held_wdata[14]_reg`` and
       ``u_apb_bridge.held_write_reg`` (7.6 um more chain). Both are on the
       bridge's hold clock. In shift at fast, ``held_wdata[14]`` is clocked
       from 1.347 ns and the flag's leaf up to 1.581 ns, so the new scan
       input sees up to 0.23 ns of late capture against the top's test-mode
       hold of +0.053 ns. Chain 7 happens to be one of the two 105-flop
       chains. Any of the six 106-flop chains would have grown to 107 and
       broken the equal-length rule.
     - moderate
     - Done as proposed: only the shortest chains, and a place between two
       flip-flops on the flag's own leaf first. The flag goes into chain 7
       between ``u_apb_bridge.u_sync_request.stage1_reg`` and
       ``u_apb_bridge.request_seen_reg``, 79 um more chain.
     - Run 032: top sign-off hold at fast in shift and capture, the scan shift
       check on the new chain file, and the unit chain lengths (902 and
       901).
   * - MO-5
     - The slip mask against the fail mask. The patch masks ``declare`` into
       ``reported`` and uses it for ``SLIP_STATUS``, the direction bits and
       ``evt_slip``, so a slip at E+1 is judged with the old mask and one at
       E+2 with the new, the same edge at which ``capture_fail`` changes.
       Every row of the interface's case table follows from the patch,
       because ``declare_plus`` is a subset of ``declare``. The status
       clock still opens on a masked slip, which changes nothing.
     - none
     - None needed.
     - The lane's extra bench with the slip mask cases at the lane bus, and
       the main bench on the patched RTL and in gate simulation of both
       levels, in run 032's sign-off (*Verification*, Release 1.2.1).
   * - MO-6
     - ID while the core is in reset. The new ``prdata[8]`` input reads
       ``answered``, ``requesting`` and ``core_ready`` (APB leaves),
       ``paddr``, ``pwrite`` and ``answer_data[8]``. The last is on the core
       side, but ``prdata[8]`` already read it under the qualified
       ``answer_data`` to ``prdata`` crossing, so no new crossing appears.
       Its gates are in centre group 17. The released gate that drove the
       old input is left with no load.
     - none
     - None needed. The stage reports the released nets left without a load
       (``_n814_`` at the top).
     - The bench's ID reads at both levels in run 032's sign-off (bench and
       gate simulation), and top sign-off ``crossings``.
   * - MO-7
     - Hold and antennas with no cell to add. The kit allows 200 times the
       gate area of metal on a gate before it joins a diffusion. For a spare
       input of 0.226 to 0.407 um2 that is about 215 to 390 um of
       minimum-width wire, and the lane's new nets run up to 330 um from a
       gate's neighbours. Without diodes the only repair is a jumper to a
       layer above the long run, which is Metal4 at either level, and no
       held net can take one. The top's release routed up to TopMetal1, but
       TopMetal1 is held. Each group has one delay cell, and EC-6 needed one
       delay cell for a single new scan input.
     - moderate
     - Jumpers on the global routes before detailed routing mended one of the
       lane's two Metal3 violations; the other ran on Metal3 in the detailed
       route where the global route did not. A new net over 200 um to a
       single load now takes a spare ``buf_8`` near the load, and a net whose
       antenna is left after routing goes first in a second pass. This
       departs from wiring-only repair (the back-end guide, Metal-only ECO).
       No hold repair was needed.
     - Run 032: the stage's antenna check clean after the lane's second pass
       and the top's first, and sign-off ``antenna`` and hold at fast in
       every mode at both levels.
   * - MO-8
     - A released net that gains a load is rerouted whole. At the lane, 15
       of the 35 released signal nets that the edit list names or unhooks
       use Metal4 or Metal5, so Via3, Metal4, Via4 and Metal5 become masks
       of the fix. At the top the clock leaf and the reset net ``net1532``
       are rerouted as well.
     - moderate
     - Not done. Branch nets merged into held wiring were not built, so
       released nets that gain a load are rerouted whole and Via3 to Metal5
       change at the lane.
     - Run 032: the layer comparison against release 1.2 lists 14 changed
       layers at the lane, Metal1 to Metal5 with their vias and fill.
   * - MO-9
     - The distance rule after use. Measured on the dry run's cells, the
       lane's worst distance to a free spare grows from 132.9 to 304.3 um
       for ``mux2_1``, from 126.8 to 232.3 um for ``nor2_1``, from 131.4 to
       217.7 um for ``inv_1`` and from 131.5 to 220.0 um for ``o21ai_1``,
       against 160 um in release 1.2. Groups 8, 9 and 11 keep no inverter,
       NOR2, multiplexer or OAI21.
     - moderate
     - The spare check judges the distance limit only for the kinds that no
       fix took, and reports the figure of each taken kind as the start of a
       later fix.
     - Run 032: the spare check at both levels.
   * - MO-10
     - Equivalence and the frozen exception. ``spare_g16_flop_0`` stands
       for ``u_scu_regs.search_restarted_reg``, which sign-off's ``equiv``
       handles as a renamed register. The ``[frozen]`` exception must match
       the name that the clock tree item prints, which may be the pin or
       the leaf rather than the instance. The goal for rerouted nets is
       whatever the stage reports, so it bars nothing.
     - minor
     - The exception names ``spare_g16_flop_0``; the goals for rerouted nets
       are the stage's counts (lane 93, top 31), set before the sign-off runs
       of the final layouts.
     - Run 032: sign-off ``frozen`` and ``goals`` at both levels.
   * - MO-11
     - The dry run's edit list joins ``evt_slip_reg/D`` and the other
       register inputs to ``eco_31`` and the like before the lines that
       create those nets. A stage that applies the list in order stops on
       its first line.
     - minor
     - Done: the step writes every new net and spare ahead of the pins.
     - Run 032: the stage applies the list.
   * - MO-12
     - The top's changed inputs have room, but the read of the flag goes far.
       On the release 1.2 extraction at slow, ``prdata[8]`` has +2.129 ns in
       capture mode, where the APB side runs on ``clk``, and the register
       read into ``answer_data[3]`` through ``_4427_/A`` has +2.186 ns. The
       flag's output must reach ``spare_g14_aoi_0``, 419 um from
       ``spare_g16_flop_0``, on the flip-flop's X1 output, and the AOI21
       drives 173 um back to ``_4427_``. ``prdata[8]``'s gates in group 17
       are about 245 um from the register.
     - minor
     - The read takes ``spare_g14_aoi_0`` as before; the stage's estimate gave
       ``answer_data[3]`` +0.566 ns before routing.
     - Run 032: top sign-off timing in func, shift and capture at slow.
   * - MO-13
     - The plan gives the restart flag's spare as 68 um from its drivers.
       The dry run gives 77.9 um.
     - minor
     - The flag now takes its place from the registers that its next state
       reads as well as from its input drivers, which gives
       ``spare_g16_flop_0`` at 124.8 um from that centre; from the reset
       driver alone it took ``spare_g13_flop_0``.
     - Run 032: the step's log.
