Ouzel-HMR design review
=======================

The plan was reviewed against the project's requirements by working concrete
cases through it, and the plan was fixed before design work started. After the
fixes, the plan was reviewed a second time, and that review's six cases follow
as DR-12 to DR-17. Each row gives the failing case in the plan as first
written, its severity, the fix now in the design specification or the
Ouzel-HMR interface specification, and the test or run that covers it. A test
or run marked planned has not been run yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 16 30 8 24 16

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - merge forwards from one stage while three writes are in flight
     - Head 0 sends columns 100 and 101 of row 5 two cycles apart. Both hit
       word 332 of bank 2, the second read sees the word before the first
       write, and column 100 is lost.
     - serious
     - keep the merged word and address of all three writes in flight and
       forward the youngest match
     - ``samecells`` run and the ``grid_merge`` forwarding assertion, active
       in every bench run (pass, run R02)
   * - DR-2
     - banks are never cleared after power-up or reset
     - A bank word powers up as 0xA3F1_5C02, so an uncovered cell reads 41969
       instead of 0. After a core reset, rows 100 to 107 merge into rows 500
       to 507.
     - serious
     - 512-cycle clear of all banks after every core reset and every
       ``START_ROW`` write, with cells held off until it ends
     - ``corereset`` run (pass, run R02); random start contents come with
       gate-level simulation (planned)
   * - DR-3
     - Y wrap at 4096 rows breaks setup and the row tests
     - Y goes from 4095.5 to 0.5. Setup sees a step of -4095 rows, and a
       plain compare holds a cell of row 4094 against ``band_base`` 4092
       until the band deadlocks.
     - serious
     - setup on Y relative to the previous row, every row test a 12-bit
       modular difference with a stated split
     - ``wrap`` run (pass, run R02)
   * - DR-4
     - ``band_base`` moves before the retired row is cleared
     - Row 100 starts to retire and ``band_base`` moves to 101 at once.
       ``row_ready`` then drops in mid-row, a cell of row 108 is written into
       a word of row 100 before its clear, and the clear wipes it.
     - serious
     - ``band_base`` and the row's counter move only after the row's last
       word is written to 0
     - ``rowhold`` run (pass, run R02)
   * - DR-5
     - retirement is unbounded with no head enabled, and flush or disable
       loses cells
     - With no head enabled, rows of zeros stream out and ``band_base`` runs
       round the map. A head disabled in mid-stream loses the cells in its
       FIFOs.
     - serious
     - nothing retires with no head enabled, a disabled or flushed head
       releases rows only when idle, a flush retires up to the highest row
       reached
     - ``disable`` run and the flush that ends most runs (pass, run R02)
   * - DR-6
     - a one-domain reset corrupts the APB handshake
     - A core reset after an even number of toggles leaves request equal to
       acknowledge, so APB reads back values the core no longer holds. An
       access during a core reset hangs.
     - serious
     - configuration in the core domain, ``pslverr`` during a core reset,
       both handshake ends cleared by either reset
     - A core reset alone in mid-traffic is run by ``corereset`` and
       ``coretraffic``, an access in the first cycle after it by
       ``corerelease`` (APB) and ``coretraffic`` (head streams), and ports
       that take no transfer during it are checked by ``coretraffic``. An APB
       reset alone in mid-traffic is run by ``apbreset``, an access in the
       first cycle after it by ``apbreset`` and ``apbrelease``, and
       ``pready`` during it is checked by ``apbrelease``. ``corereset`` and
       ``apbreset`` pass in run R02, and all five pass in the bench check
       of run R12's top sign-off (16 of 16 items). The section "Resets and
       ports" below gives the run for each point.
   * - DR-7
     - turned SRAMs' supply rings miss the met5 straps
     - Turned R90, the met4 ring lines run parallel to the met5 straps, and a
       strap lands on a ring line in about 12% of placements, the same for
       every SRAM of a row.
     - serious
     - a macro grid lays met5 straps over each turned SRAM's ring lines
     - the top's supply check at placement (pass, run R04) and sign-off's
       grid check of the routed top (pass, run R07) and its IR drop check
       with the eight SRAMs in place (pass, runs R08 and R10)
   * - DR-8
     - bank pins face the PLL halo and the neighbouring bank
     - A bank beside the PLL has about 200 um of its west face inside the
       halo, with ``dout1`` pins there, and banks drawn touching leave no room
       for the read register.
     - serious
     - cell columns on both long faces of every bank and between the halo and
       ``u_bank0``, every macro's orientation stated
     - top floorplan check (pass, run R04); global route of the routed top
       with an overflow of 17, mended by detailed routing, and sign-off's
       routing, lvs and macros checks (run R07)
   * - DR-9
     - bank capacity runs out near 1.9 rows a profile
     - At 4 rows a profile the banks need 9,216 operations per 1,100 cycles
       against 4,400, while the strip rule accepts the step.
     - serious
     - workload at one row per profile, the bound stated, optional joining of
       a word's two cells
     - ``workload`` run, ``profile_cycles`` 1,088, and ``tworow`` run, 2,041
       cycles a profile (run R02)
   * - DR-10
     - the channel between SRAM rows is too narrow
     - Over ``u_bank2`` a 77 um channel must carry about 280 nets against
       about 271 usable met1 and met3 tracks, before clock, reset and scan.
     - minor
     - channel sized from a track count (about 115 um), outline about
       2.70 x 2.16 mm
     - global route of the top with an overflow of 17 after the read
       columns were cleared, mended by detailed routing (run R07)
   * - DR-11
     - a 10% derate understates the SRAM at ss and ff
     - The kit's flops are 2.1 times slower at ss than at tt, so the SRAM's
       typical view with 10% is about 0.5 ns optimistic at ss and too slow
       for hold at ff.
     - minor
     - SRAM arcs derated by 2.1 at ss and 0.62 at ff, SRAM path figures
       marked as estimates
     - SDC derates in the placement timing of both levels (run R03, R04)
       and in sign-off timing at ss, tt and ff (runs R06 and R10 pass)
   * - DR-12
     - the core clock never leaves the block
     - The profile-extraction and DMA blocks are specified as synchronous to
       the core clock, but no port carries it, so the 6.0 and 6.7 ns budgets
       have no edge to count from.
     - serious
     - ``core_clk_out`` port, a forwarded clock whose phase the interface
       specification states
     - every bench run clocks its sources from ``core_clk_out`` and checks
       its period (pass, run R02); the port's place in the clock tree and
       its timing after the tree (open: the routed top of run R07 carries
       it, and flat timing lists the port as an unconstrained endpoint)
   * - DR-13
     - ``low_row`` has no valid state
     - Heads are enabled before their first header. ``low_row`` still holds
       its reset value, looks past the band, and rows retire empty before the
       first cells arrive.
     - serious
     - ``low_row_valid``, low until the first accepted header, and a head
       without it holds every row
     - ``wrap`` run, which holds its heads enabled for 3,000 cycles before
       the first header at row 4090, and ``corereset`` run at row 2500 (pass,
       run R02; both fail on a design without the valid bit)
   * - DR-14
     - cells of a row already retiring are accepted
     - A head jumps back after a strip break while row 100 is being read
       out. Its cells of row 100 land behind the retirement reads and
       appear in row 108, which reuses the words.
     - serious
     - a row closes when its retirement starts, and a cell of a closed row is
       dropped and counted at the crossbar input
     - ``steps`` run with its ``closedrow`` case (pass, run R02)
   * - DR-15
     - no rule for a centre exactly on a triangle edge
     - Profiles at half-row Y put every centre of one row on the common
       horizontal edges. Both triangles, or neither, may write it, and the
       model and the RTL can disagree.
     - serious
     - half-open rule in the interface specification's section "Coverage
       rule", applied to the candidate box as well
     - ``halfrow`` run (pass, run R02)
   * - DR-16
     - writing the starting row lets cells of the old band into the new one
     - ``START_ROW`` is written in mid-traffic. A cell still in a crossbar
       FIFO is written after the clear and appears in the new band.
     - serious
     - discard everything in flight first, then clear, then publish
       ``band_base``
     - ``startrow`` run (pass, run R02)
   * - DR-17
     - an APB reset during a write can corrupt the core's configuration
     - ``apb_presetn`` falls while a ``STEP_LIMIT`` write waits for the core.
       The reset clears the write data before the core samples it, and the
       core takes 0.
     - serious
     - address, data and direction held in flops without reset, loaded only
       when both handshake ends are idle, so an interrupted write completes
       intact or has no effect
     - ``apbreset`` run, with a ``STEP_LIMIT`` write cut by the reset
       (pass, run R02)

Resets and ports
----------------

The interface specification has two resets, each of one clock domain. The
core reset comes from ``rst_n`` together with the synchronized PLL lock, and
the APB reset from ``apb_presetn``. The reference clock drives only the PLL
and has no reset of its own. Its lock releases the core reset at bring-up in
every run, and it cannot be taken away at the ports. For each reset the table
gives the bench run that applies it alone in mid-traffic, the run that makes
an access in the first cycle after it ends, and the run that checks that no
port takes a transfer while the logic behind it is in reset. Both sign-off
configurations, the partition's and the top's, run these.

.. list-table:: Resets and ports
   :header-rows: 1
   :widths: 10 16 14 48 12

   * - reset
     - case
     - port
     - run and what it checks
     - result
   * - core
     - alone in mid-traffic
     - head streams, row output
     - ``coretraffic`` lets ``rst_n`` fall 2 ns before a core edge at which
       head beats and a row beat are taken. ``corereset`` resets the core
       with every head stopped by a held band and a ``STATUS`` read pending.
     - pass
   * - core
     - first cycle after
     - APB
     - ``corerelease`` starts a ``STEP_LIMIT`` read or write in each of the
       12 APB cycles from the rise of ``rst_n``. Each one either ends with
       ``pslverr`` in its first access cycle or is served, and the first one
       served lies next to the first ``APB_STATUS`` read that shows
       ``CORE_RESET`` clear.
     - pass
   * - core
     - first cycle after
     - head streams, row output
     - ``coretraffic`` offers a header on every head from inside the reset.
       Each head must take it in its first ready cycle, which must come
       after the clear, and the rows that follow must match the case.
     - pass
   * - core
     - no transfer in reset
     - head streams, row output
     - ``coretraffic`` checks every ``headN_ready`` and ``row_valid`` 1 ns
       after ``rst_n`` falls and up to the end of the clear. ``corereset``
       does the same in test mode with no clock edge, and a monitor in every
       run checks them from the fifth core edge of a core reset.
     - pass
   * - core
     - no transfer in reset
     - APB, core registers
     - ``coreassert`` starts a ``STEP_LIMIT`` read or write in each APB cycle
       from four before to four after the fall of ``rst_n``. Every access
       that starts after the fall must end at once with ``pslverr`` and read
       data 0, and no cut write may reach ``STEP_LIMIT`` after the reset.
       ``corereset`` reads ``CTRL`` and writes ``STEP_LIMIT`` while
       ``CORE_RESET`` reads 1.
     - pass
   * - APB
     - alone in mid-traffic
     - APB, head streams, row output
     - ``apbreset`` resets the APB domain at a third and at two thirds of a
       four-head stream, the second time during a ``STEP_LIMIT`` write, and
       rows, counters and configuration must be unchanged. ``apbassert``
       cuts a ``STEP_LIMIT`` read or write in each of its access cycles.
     - pass
   * - APB
     - first cycle after
     - APB
     - ``apbreset`` reads ``CTRL`` in the first cycle after the reset.
       ``apbrelease`` starts an ``ID`` read, a ``STEP_LIMIT`` read or a write
       in each of the first 6 cycles, and ``apbassert`` a read or write in
       each of the first 3 cycles after a cut access. Each must complete
       without ``pslverr`` and with the expected data, and a cut write must
       never land after a later one.
     - pass
   * - APB
     - no transfer in reset
     - APB
     - ``apbrelease`` checks that ``apb_pready`` is low 1 ns after
       ``apb_presetn`` falls and that a ``STEP_LIMIT`` write knocking during
       the reset has no effect. A monitor in every run checks that
       ``apb_pready`` stays low while ``apb_presetn`` is low.
     - pass
