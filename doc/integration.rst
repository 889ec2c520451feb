Ouzel-HMR integration notes
===========================

Ouzel-HMR sits between the profile-extraction block, which feeds its four head
streams on the north edge, and the DMA block, which takes the finished map rows
on the east edge. It makes the 75 MHz core clock for itself and both
neighbours from the 25 MHz oscillator reference, and software controls it over
APB on the west edge. These notes give what chip integration needs. The ports,
registers and their behaviour are in the Ouzel-HMR interface specification,
and the design, budgets and floorplan are in the Ouzel-HMR design
specification.

Hand-off
--------

A build from a clean checkout makes every view below with make, and
``make handoff`` collects them in ``build/handoff`` with a manifest of sizes
and checksums. None of them is kept in the repository.

The hand-off SDC files are plain SDC that any timer can read. Our own
constraints take the reference pin of each port budget from the sign-off
tool's helper, which picks the register clock pin nearest the clock's mean
arrival in the routed design, and the top's SRAM derate from the sign-off
corner. ``make handoff`` therefore loads each level's final database with the
Liberty and SPEF of one corner, reads the constraints there as sign-off does,
and writes ``LEVEL_MODE_CORNER.sdc`` with the reference pins named by
``get_pins``, the corner's derate values and propagated clocks. The first line
of each file names the constraint file and database it came from. The pin
nearest the mean is not the same at ss and ff, so every file must be read with
the SPEF of its own corner. The hand-off SPEF is the sign-off run's own
extraction of each level, and ``make handoff`` therefore follows the sign-off
runs. ``make handoff-sdc-check`` reads every file in a plain OpenSTA session
without the sign-off tool and holds its worst slacks to the sign-off figures
within 1 ps.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - ``ouzel_hmr``
     - ``head_raster``
     - notes
   * - GDS
     - yes
     - yes
     - the top's GDS holds the PLL as its abstract only, so the PLL's own
       layout is merged at chip level
   * - LEF
     - yes
     - yes
     - pins, obstructions and the supply pins ``VPWR``, ``VGND`` and, at the
       top, ``VDDA``
   * - Liberty
     - yes
     - yes
     - at ss, tt and ff, each written in a session with only its corner
       loaded, with SRAM arcs derated from the typical view (estimates);
       the top's view times the APB ports, and ``rst_n`` against
       ``ref_clk``, and gives the head and row ports no arcs, since the PLL
       makes their clock inside the block: time those with the port budgets
       below, or flat with the netlists, SPEF and SDC of both levels
   * - netlist
     - yes
     - yes
     - scan inserted; ``LEVEL.v`` without fill, decap and well taps, and
       ``LEVEL_lvs.v`` with every cell and its supply pins, as
       layout-versus-schematic reads it
   * - SPEF
     - yes
     - yes
     - the sign-off run's extraction of the routed layout, at ss and ff
   * - SDC
     - yes
     - yes
     - one per mode (``func`` and ``shift``) and sign-off corner (ss and ff),
       with the reference pins and the SRAM derate written out
   * - partition budgets
     - 
     - yes
     - port budgets of ``head_raster`` as used for its own closure
   * - PLL views
     - yes
     - 
     - abstract LEF, Liberty at ss, tt and ff with the bypass arc,
       behavioural simulation model, all written as a black box from the
       PLL's figures by ``make_views.py``, which is handed off with them

Clocks
------

.. list-table:: Clocks at the boundary
   :header-rows: 1

   * - port
     - direction
     - edge
     - frequency
     - use
   * - ``ref_clk``
     - in
     - south
     - 25 MHz
     - PLL reference from the oscillator pad, and the 20 MHz scan shift clock
       in test mode
   * - ``core_clk_out``
     - out
     - north
     - 75 MHz
     - core clock for the profile-extraction and DMA blocks
   * - ``apb_pclk``
     - in
     - west
     - 25 MHz (20 MHz in shift)
     - APB clock, asynchronous to the core clock

``core_clk_out`` is the only source of the core clock outside the block. Its
edge at the pin is in phase with the mean clock at our port registers, and
the head and row port budgets count from that edge. A neighbour's own clock
tree from ``core_clk_out`` to its registers delays its launch, so it counts
against the neighbour's side of our input budgets and in its favour for our
outputs. For hold it works the other way. The specification's insertion limit
of 5.5 ns from the PLL is meant to leave the profile-extraction block room to
balance its own tree against ours.

Measured on run R22 at ss (``make check-clock-insertion``, flat, extracted):
the core clock leaves ``core_clk_out``'s buffer 4.686 ns after
``u_pll/clk_out``, 0.102 ns after the mean of the top's own registers
(4.584 ns) and 0.103 ns before the mean of all 26,504 register and SRAM
clock pins of both levels (4.789 ns); the pins span 4.427 to 5.130 ns, a
skew of 0.702 ns. The route from the buffer to the pin is not counted. So
the profile-extraction block, whose tree starts at ``core_clk_out``, sees
our registers' clock about 0.10 ns after the edge at our pin on average, and
at most 0.26 ns before it or 0.44 ns after it. To balance against the 5.5 ns
insertion, its own tree from the pin should be short: every nanosecond of
it moves its registers that much after ours.

Port budgets
------------

Every figure is the time that the neighbour may use outside our pins, counted
from the ``core_clk_out`` edge (``apb_pclk`` for APB). Our 0.4 ns setup
uncertainty is taken on our side. The minimum is 0 ns for every port, so an
input must hold until the edge and an output may change right after it.

.. list-table:: Port budgets seen by the neighbours
   :header-rows: 1

   * - ports
     - period
     - inputs valid at our pin after the edge
     - outputs valid at our pin after the edge
   * - ``headN_*``
     - 13.333 ns
     - 6.0 ns
     - 6.93 ns, leaving the neighbour 6.0 ns to its register
   * - ``row_*``
     - 13.333 ns
     - 6.7 ns
     - 6.23 ns, leaving the neighbour 6.7 ns to its register
   * - ``apb_*``
     - 40 ns
     - 16 ns
     - 23.6 ns, leaving the master 16 ns to its register
   * - ``scan_*`` (shift)
     - 50 ns
     - 20 ns
     - 29.6 ns

Every port is timed with a ``sky130_fd_sc_hd__buf_4`` driving it and 10 fF of
load on it, so a neighbour should buffer close to our pins. ``rst_n`` and
``apb_presetn`` are asynchronous and are synchronized inside.

Reset and start-up
------------------

``rst_n`` and ``apb_presetn`` may be asserted at any time, together or alone.
The core stays in reset until ``rst_n`` is high and the PLL has locked, and
after a core reset it clears the banks for 512 core cycles before it takes any
cell. While the core is in reset, the heads' ``ready`` and ``row_valid`` are
low. The behaviour of a reset of one domain alone is given in the interface
specification, section "Resets".

Software starts the block as follows:

#. Release ``apb_presetn`` and ``rst_n`` with ``ref_clk`` and ``apb_pclk``
   running.
#. Poll ``APB_STATUS`` until ``PLL_LOCK`` reads 1 and ``CORE_RESET`` reads 0.
#. Write ``STEP_LIMIT`` for the part.
#. Write ``START_ROW`` with the first row of the part. This discards anything
   in flight and clears the banks again.
#. Poll ``STATUS`` until ``CLEARING`` reads 0.
#. Write ``HEAD_EN`` in ``CTRL`` for the heads in use, then let the
   profile-extraction block send.

At the end of a part, stop the sources, write 1 to ``FLUSH`` and poll
``STATUS`` until ``FLUSH_DONE`` reads 1. Every row before the furthest
watermark of the enabled heads has then left on the row output. For the next
part, write 0 to ``HEAD_EN`` and start again at step 3. Rows leave only while
at least one head is enabled.

An access to a core register takes several APB cycles, with ``apb_pready``
low meanwhile, and ends with ``pslverr`` while the core is in reset.

Supplies
--------

.. list-table:: Supplies
   :header-rows: 1

   * - net
     - pins
     - voltage
     - use
   * - ``VPWR``
     - top grid, met4 and met5
     - 1.8 V
     - all standard cells and SRAMs
   * - ``VGND``
     - top grid, met4 and met5
     - 0 V
     - common ground, the PLL's ``VSS`` pin included
   * - ``VDDA``
     - two pins on the south edge
     - 1.8 V
     - PLL only, about 4 mW (2.2 mA)

``VDDA`` is a separate net with its own straps from the two south pins to the
PLL, and it must stay separate from ``VPWR`` in the chip's LVS as well. No
digital strap or signal route crosses the PLL or its 25 um halo.

The static IR-drop limit is 2% a rail inside the block, counted from its
supply pins. It is split as 0.5% inside a partition and 1.5% in the top's
grid, and ``VDDA`` is held to 1.5%. The drop in the chip's grid up to our pins
is outside this budget.

.. list-table:: Static IR drop at sign-off, with the workload's activity
   :header-rows: 1

   * - rail
     - top grid (R16)
     - inside a partition (R15, as R14)
     - sum
     - limit of the sum
   * - ``VPWR``
     - 0.433% (7.79 mV, at ``u_bank2``)
     - 0.011%
     - 0.444%
     - 2%
   * - ``VGND``
     - 0.403% (7.25 mV, at ``u_bank0``)
     - 0.006%
     - 0.409%
     - 2%
   * - ``VDDA``
     - 0.094% (1.69 mV, at the PLL)
     -
     - 0.094%
     - 2%

.. list-table:: Power at the workload, tt corner, from sign-off
   :header-rows: 1

   * - part
     - power
     - run
   * - whole block, ``VPWR`` and ``VDDA``
     - 246.75 mW (about 137 mA at 1.8 V)
     - R16
   * - one ``head_raster``
     - 35.48 mW
     - R15
   * - SRAMs and PLL, as their views state
     - about 77 mW
     - R13
   * - the top's own logic and clock tree
     - about 27 mW
     - R13

Test
----

Scan uses two modes: functional and scan shift. With ``test_mode`` high the PLL
passes ``ref_clk`` through as the shift clock and the reset synchronizers are
bypassed, so ``rst_n`` and ``apb_presetn`` act directly. ``scan_en`` high
shifts every chain, including flops behind clock gates.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - ports
     - clock
     - contents
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``ref_clk`` (20 MHz)
     - one chain of a partition each, joined to a share of the top's core
       flops
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_pclk`` (20 MHz)
     - the APB domain's flops

No chain crosses clocks. The chain lengths and order come from scan insertion
and are reported with the netlists.

Partition budgets
-----------------

Each ``head_raster`` port group has a budget in the partition's SDC, counted
from the partition's mean register clock. The top-side figure is the
latest arrival (setup, ss) or the earliest (hold, ff) that the routed top
gives the group, from the partition instance with the least margin, and the
partition-side figure is the group's worst slack inside the partition. Both
come from ``make top-port-budgets`` on run R16 (top flow 8e789b8, partition
flow 9c18bb9). Every row is within its budget. In R15 the setup of
``scan_in`` into ``u_head2`` missed (10.246 ns, its top wire from
``scan_in[4]`` through 17 buffers); R16's slew stage rebuilt that chain
with 6 buffers (7.601 ns). Runs R18e and R22 give all 96 rows within
as well (``make top-port-budgets``); the table below keeps R16's figures.
The configuration inputs' hold budget is -0.15 ns since R14 (R13's top gave
them -0.047 ns against 0.0).

.. list-table:: head_raster port budgets (ns)
   :header-rows: 1

   * - group
     - check
     - budget
     - top side, worst of four
     - margin
     - inside slack
   * - ``in_*`` in
     - setup / hold
     - 8.3 / -0.25
     - 6.233 / -0.186
     - 2.067 / 0.064
     - 1.584 / 0.217
   * - ``in_ready`` out
     - setup / hold
     - 8.3 / 0
     - 8.016 / -0.317
     - 0.284 / 0.317
     - 3.096 / 0.401
   * - ``lb_rdata`` in
     - setup / hold
     - 6.667 / -0.1
     - 2.761 / -0.035
     - 3.906 / 0.065
     - 4.044 / 0.160
   * - ``lb_*`` out
     - setup / hold
     - 6.667 / 0.3
     - 2.956 / -0.168
     - 3.711 / 0.468
     - 3.626 / 0.319
   * - ``cell_ready`` in
     - setup / hold
     - 6.667 / -0.1
     - 2.632 / 0.139
     - 4.035 / 0.239
     - 3.936 / 0.246
   * - ``cell_*`` out
     - setup / hold
     - 9.9 / 0.3
     - 9.437 / -0.050
     - 0.463 / 0.350
     - 0.521 / 0.311
   * - ``band_*`` in
     - setup / hold
     - 6.667 / -0.1
     - 4.742 / 0.044
     - 1.924 / 0.144
     - 3.881 / 0.172
   * - ``low_row*`` out
     - setup / hold
     - 6.667 / 0.3
     - 3.480 / 0.012
     - 3.186 / 0.288
     - 3.742 / 0.348
   * - ``rst_n``, ``cfg_*`` in
     - setup / hold
     - 7 / -0.15
     - 5.425 / -0.069
     - 1.575 / 0.081
     - 3.335 / 0.121
   * - ``evt_*`` out
     - setup / hold
     - 9.9 / 0.3
     - 9.550 / -0.425
     - 0.350 / 0.725
     - 0.678 / 0.315
   * - ``scan_in`` in
     - setup / hold
     - 10 / 0
     - 8.253 / 0.212
     - 1.747 / 0.212
     - 1.386 / 0.150
   * - ``scan_out`` out
     - setup / hold
     - 6.667 / 0.3
     - 2.210 / -0.152
     - 4.456 / 0.452
     - 3.831 / 0.197

Open on main
------------

Run R22 builds both levels of main's RTL and signs them off; every project
check passes. The skew over both levels is 0.702 ns against 0.8 ns and the
insertion delay 4.427 to 5.130 ns at ss. The partitions' clock pins are not
quite level: the skew stage's estimate puts them at 2.830, 2.763, 2.773 and
2.860 ns (``u_head0`` to ``u_head3``). R22's build ran in two passes at two
commits; one run from an empty build folder at a single commit, the
hand-off files and ``signoff run --release`` are still to be done on it.
Release 1.1 (tag ``v1.1``) had 0.671 ns of skew and passes ``--release`` at
both levels (``runs/signoff/release_1.1_one_run.txt``).

Further caveats:

* The partition is a 734.40 um square where the plan had 600 um, so the
  outline is 3,147.60 x 2,518.08 um (7.93 mm2) instead of the plan's
  2.70 x 2.16 mm (run R22).
* SRAM timing rests on the typical view with derates (estimates), and the
  power figures of the SRAMs and the PLL are what their views state.
* The partition's comparison of its final netlist with the RTL is not a
  full proof. The sign-off ``rtl`` check passes, but notes that 367 of
  16,705 compare points, registers of ``u_cell_traverse`` (from
  ``l1_dx1_uy_q[10]`` on), rest on 20,000 random cycles of simulation
  rather than a proof (release 1.0's partition sign-off). The ``equiv``
  check, final netlist against the synthesized one, is a proof at both
  levels, and the top's ``rtl`` check gives no such note. Both checks
  compare with ``scan_en`` at 0 only and leave the scan outputs out; the
  scan shift simulations cover the chains.
