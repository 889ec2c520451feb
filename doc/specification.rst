Ouzel-HMR design specification
==============================

Ouzel-HMR is the height-map rasterizer of the inline 3D inspection controller.
Four laser-line heads view the belt from different angles. The
profile-extraction block upstream sends each head's profiles as a valid/ready
stream, and Ouzel-HMR turns them into one height map of the belt, 512 columns
wide, which leaves row by row on a 64-bit stream to the DMA block downstream.
Both neighbours run on the core clock that Ouzel-HMR makes in its own PLL and
forwards to them.

The design has two levels. The partition ``head_raster`` is hardened once and
placed four times (``u_head0`` to ``u_head3``), one per head. Each partition
pairs every point of a profile with the matching point of the previous profile,
sets up the two triangles that the new point closes, drops the occluded ones,
and interpolates a height at every grid cell centre that a triangle covers. The
top ``ouzel_hmr`` holds the eight SRAMs, merges the four cell streams into an
8-row band of the map, keeping the highest height of each cell, and retires
finished rows. Everything seen at the ports and registers (formats, arithmetic,
ports, registers and their behaviour) is given in the Ouzel-HMR interface
specification, and this document does not repeat it.

The hardware setup from three subpixel vertices follows the Verite setup engine
described in the Microprocessor Report article on Rendition's Verite (volume
10, number 6), section "Setup Required for High 3D Performance". As there, the
source sends only the vertices, and the setup maps them onto the grid, so the
heads' streams stay at one beat per point. The read-compare-write before every
bank write is the per-pixel depth test of the same article's pixel engine
(sections "Full-Featured Graphics Accelerator" and "RISC Engine Handles 2D
Acceleration"), with a greater-than compare because the map keeps the
highest height.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - first estimate (cells)
     - corrected plan (cells)
   * - top
     - ``ouzel_hmr``
     - 1
     - 11,000 of its own
     - 17,000 of its own (``make top-synth``; 14,300 in run R04)
   * - partition
     - ``head_raster``
     - ``u_head0`` to ``u_head3``
     - 17,000 each at ``LANES = 2``
     - 33,500 each at ``LANES = 2`` (``make head-synth``; 42,700 in run R03)

The first estimates come from the requirements. The corrected plan is the
implemented size, and the reports measure against it. The partition counts
twice its estimate for two reasons. The plain Yosys recipe already gave
22,244 cells at ``LANES = 1`` after the area rework (run R01), because the
setup's reciprocal and gradient products need more pipeline registers than the
estimate allowed. The flow's delay-driven mapping then builds the multipliers
and adders from many small, fast cells, which nearly doubles the count
(42,734 cells and 300,710 um2 in run R03). The flow maps the logic for area,
with only the adders mapped for delay, and synthesis puts a clock gate in
place of the hold multiplexers of every enable group. With that recipe
``make head-synth`` gives 33,501 cells and 259,710 um2 at ``LANES = 2`` and
32,258 cells and 249,594 um2 at ``LANES = 1`` (run R20). The second lane
adds 576 cells to ``cell_traverse``, 591 to ``cell_out`` and 86 to
``height_interp``. The top's own logic synthesizes to 17,035 cells and
136,516 um2 (``make top-synth``). The count is not a measure of area on its
own, so the outline follows the partition's synthesized area (below).

Partition ``head_raster``
-------------------------

The partition is a straight pipeline with one stream in, one cell stream out
and a side port to its line buffer at the top. Every port is registered next
to its pin, and no path runs from an input to an output.

.. list-table:: Partition pipeline
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 1
     - ``profile_in``
     - skid buffer on the stream, header parse, strip test, point index, line
       buffer read of ``p[i]`` and write of ``c[i]`` on alternate cycles
   * - 2
     - ``tri_setup``
     - two triangles per point: edge deltas, determinant, reciprocal (seed
       table and one Newton step), edge coefficients, height gradients,
       candidate box
   * - 3
     - ``occlusion_mask``
     - drops a triangle with an invalid vertex, a height step over
       ``STEP_LIMIT`` or a zero determinant
   * - 4
     - ``tri_fifo``
     - 8 entries, decouples setup from traversal
   * - 5
     - ``cell_traverse``
     - ``LANES`` candidate centres per cycle, three edge tests each
   * - 6
     - ``height_interp``
     - plane evaluation per lane, rounding and clamping
   * - 7
     - ``cell_out``
     - lane merge into one cell stream, band window hold, watermark

``profile_in`` keeps only the previous profile's raw Y and the point index. The
previous profile's points live in the line buffer, so a point costs two cycles
of the buffer's port 0: one to read ``p[i]`` and one to write ``c[i]`` at the
same address. The strip rule, the vertex order and the base row are in the
interface specification, sections "Strips and triangles" and "Masking".

``tri_setup`` works on vertex Y counted from the previous profile's integer
row, which is at most 79 sixteenths (7 bits), so the wrap from row 4095 to
row 0 is an ordinary strip and the multipliers stay narrow. The determinant
fits in 22 bits and the reciprocal is formed as the interface specification's
section "Height interpolation" gives it. Every multiplier of setup and of
interpolation has a pipeline stage of its own, because the reciprocal and the
gradient products are the partition's longest paths.

``cell_traverse`` walks the candidate box of a triangle ``LANES`` centres at a
time and applies the half-open edge test of the interface specification's
section "Coverage rule". The box is half-open in the same way, so a centre on a
common edge is tested by both triangles and taken by exactly one.

``cell_out`` sends cells in traversal order. A cell more than 7 rows ahead of
``band_base`` is held in place and holds the cells behind it. The watermark
``low_row`` and its ``low_row_valid`` tell the top which rows this head can
still write (interface specification, sections "Band window" and
"Watermark").

Partition throughput
~~~~~~~~~~~~~~~~~~~~

A profile is one header and 512 points. The partition takes a beat every
second cycle, the header included, so a profile takes 2 x 513 = 1,026 cycles.
Points 1 to 511 close two triangles each, so setup sees 1,022 triangles in
those 1,026 cycles, which is the one triangle per cycle that setup is built
for. The reference workload sends a profile every 1,100 cycles per head, which
leaves 74 cycles (about 7%) of slack.

The partition is built with ``LANES = 2``, and the two lanes test two
neighbouring centres of one box row per cycle. At one row per profile a
triangle's candidate box is one row high. While each head's point ``i`` lies
within 8 sixteenths of a fixed position 16i + o, whatever the offset ``o``, a
triangle's three vertices span at most 24 sixteenths and its box holds one or
two centres, so traversal finishes every triangle in one cycle and keeps pace
with setup. A box of ``w`` columns and ``h`` rows takes ``h`` times ``w / 2``
cycles, rounded up, so larger steps between profiles give taller boxes that
take two or more cycles, and ``tri_fifo`` absorbs the difference until
traversal sets the limit (the bench's ``tworow`` run, at two rows per profile,
reports 1,906 cycles a profile). ``LANES`` may be set from 1 to 4, and it sets
most of the partition's size.

The rate is measured at the top's ports on the bench's ``angles`` case, in
which four heads see the belt from different angles. Each profile advances one
row (header Y = 16r + 8) and holds 512 points, one a column, every one valid,
with heights from the reference model's belt surface. Head ``n`` puts point
``i`` at X = 16i + o(n) + u, with offsets o(n) of 2, 7, 11 and 14 sixteenths
and ``u`` uniform in 0 to 8. The sources are always valid and ``row_ready``
is always high. The figure is the worst head's mean core cycles a profile
from its fourth header to its last point, over 24 profiles.

.. list-table:: Rate at the top's ports (sign-off bench, run R21)
   :header-rows: 1

   * - bench run
     - stream
     - cycles a profile
   * - ``angles``
     - four heads as above
     - 1,026
   * - ``anglesalone``
     - head 0 alone, the others disabled
     - 1,026
   * - ``workload``
     - the reference workload case, with 2% invalid points, from the first
       header to the last point
     - 1,026
   * - ``tworow``
     - two rows of advance a profile
     - 1,906

Each head thus runs at its input rate, with 74 cycles (6.7%) to spare against
1,100. Run R21 also gives a sweep over further streams of this kind.

Top ``ouzel_hmr``
-----------------

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - work
   * - ``u_line0`` to ``u_line3``
     - one head's previous profile each, on port 0 only, read data registered
       beside the macro
   * - ``cell_xbar``
     - per partition a band check, a pair register that joins the two cells of
       one word and a 4-entry FIFO of bank operations, then a round-robin
       arbiter per bank
   * - ``u_bank0`` to ``u_bank3`` with ``grid_merge``
     - one read-compare-write per cycle and bank: read on port 1, read data
       registered beside the macro, forwarding mux, one 16-bit compare for
       each half that the operation's mask names, merge select into the write
       register, write on port 0
   * - ``row_retire``
     - per-row in-flight counters, row closing, retirement reads that send a
       word and write 0 in its place, 64-bit output with a skid FIFO, the
       bank clear
   * - ``apb_regs``
     - APB slave in the APB domain, configuration and status in the core
       domain, a four-phase handshake between them
   * - ``clock_reset``
     - lock synchronizers, reset synchronizers, test-mode bypass

A cell goes to bank ``col[2:1]`` at address ``{row[2:0], col[8:3]}``, so the
consecutive columns of one head spread over all four banks in pairs. A bank
operation carries a 2-bit half mask and two heights, and writes one cell or
both cells of its word.

The pair register holds a head's latest operation. A cell of the other half of
the same word and row joins it, a cell of any other word pushes it into the
FIFO and takes its place, and it moves to the FIFO by itself when the FIFO is
empty. Cells are therefore joined only while the head's FIFO is busy, that is
while its bank is contended. An operation is counted in flight once, when its
first cell arrives, so the in-flight counters of ``row_retire`` count
operations and each bank write takes one off.

``cell_ready`` is registered at the top and again in the partition, so three
cells can still arrive after the cycle whose occupancy decides it. Each of
them can push the pair register into the FIFO, but the last one stays in the
pair register, so the crossbar holds ``cell_ready`` high while the FIFO and
the pair register together hold at most two operations.

Merge pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell takes at most 7 cycles from a partition's output register to its bank
write when there is no contention: pair register, crossbar FIFO, grant, SRAM
read, read register, merge register, write. The macro takes port 0's inputs at
a rising edge and writes the array at the following falling edge, so a word
that one operation reads can still be on its way into the array for the next
three operations. ``grid_merge`` keeps the merged word and address of each of
these three writes and forwards the youngest one whose address matches into the
compare.

For example, head 0 sends cells (100, 5) and (101, 5) two cycles apart while
its FIFO is empty, so the first leaves the pair register before the second
arrives. Both land in word 332 of bank 2, in the two halves, as two
operations. The second read returns the word from before the first write, and
only forwarding at distance 2 keeps column 100. A head at one cell per two
cycles makes this happen on almost every word, and four heads writing one cell
make it happen at distances 1 and 3 as well. Because the merge keeps the
maximum, neither the order in which the heads reach one cell nor whether two
cells share an operation changes the result.

Row retirement
~~~~~~~~~~~~~~

``band_base`` is the oldest row not yet cleared. A cell is counted into its
row's in-flight counter when it leaves its partition and out at its bank write.
Row ``band_base`` retires when at least one head is enabled, its counter is
zero and no head holds it (interface specification, section "Retirement").
Retirement does not rely on the 6-cycle figure above.

The row is closed when retirement starts. A cell of a closed row that reaches
the crossbar input is dropped and counted there, because writing it would put
it into the row 8 later that reuses the same words. Retiring reads each of the
row's 256 words, sends them out as 128 beats and writes 0 through the same
merge pipeline, so forwarding covers the clear too. ``band_base`` advances and
the counter is reused only after the last word has been written to 0, however
long ``row_ready`` stays low.

A flush is a busy flag, not a fixed target. While it is set, an idle head
releases every row, so the band passes the watermark of a head that stopped
early even while another head waits with cells beyond the band. As the band
moves, the waiting head sends its cells, goes idle and moves its own
watermark, and the flush follows it. The flush ends when every enabled head
is idle, no enabled watermark lies ahead of ``band_base``, no row is retiring,
and the output FIFO and the output register are empty. Ending on the last
zero write would leave up to 9 beats of the last row inside the block while
``row_ready`` is low.

Bank clear and start row
~~~~~~~~~~~~~~~~~~~~~~~~

The banks hold random data at power-up, and a reset leaves the old band
behind. After every core reset and every write of ``START_ROW``, ``row_retire``
first discards everything in flight (partitions, crossbar FIFOs, merge
pipelines and counters), then writes 0 to all 512 words of the four banks in
parallel in 512 cycles, and only then publishes the new ``band_base``. The
discard comes first because a cell of the old band that survived into the
clear would land in the new band with a valid row number.

APB registers
~~~~~~~~~~~~~

The APB slave runs on ``apb_pclk``. The configuration and status registers
live in the core domain, so a core reset restores them and an APB reset leaves
them alone. An access to a core register crosses by a four-phase request and
acknowledge handshake. Its address, direction and write data stand in flops
without reset, which are loaded only when both ends of the handshake are idle.
An access cut by either reset therefore completes with the values it started
with or has no effect, and never writes a half-loaded word into the core.

Each reset reaches the other domain through a catch pair and a synchronizer
in ``clock_reset``. The reset clears its catch pair at once, so even a reset
shorter than a cycle of the other clock is held until that clock has taken
it, and a two-stage synchronizer without reset samples the pair. The APB
flops that use ``CORE_RESET`` and the core flops that use the APB reset thus
see it change at an edge of their own clock, and a write cannot reach some
configuration flops and miss others. The two handshake synchronizers and the
lock status synchronizer have no reset either. Each side therefore sees the
other's true level through its own reset, and ``PLL_LOCK`` is right in the
first access after an APB reset.

The APB side holds the request high only while it waits for the
acknowledge and lowers it in every other state, so a request flop that
missed a clear is put right at the next edge. It drops the request when
``CORE_RESET`` rises. A core reset clears the acknowledge while the request
may still be up, so the core end takes a request only after it has seen the
request low since the reset. That flag is cleared at once by the reset,
because the core clock stops when the PLL loses lock and the synchronous
reset then arrives only after the clock restarts. An APB reset drops the
request, and the core end lowers its acknowledge as usual. No request is
performed twice, and none is left waiting for an acknowledge that will not
come.

Bank load
---------

Every profile adds about 512 cells per head for each row of belt advance, and
every retired row costs 256 bank operations. The crossbar joins a head's two
cells of one word into one operation while the head's FIFO is busy (see Top
units), so a head needs between 256 and 512 operations a row. At the
reference workload's one row per profile, four heads give::

   4 x 256 + 256 = 1,280 operations per profile, every word joined
   4 x 512 + 256 = 2,304 operations per profile, none joined
   4 banks x 1,100 cycles = 4,400 operations per profile
   29% to 52% busy

The average does not set the rate on its own. The four heads write the same
columns at about the same time, and with one cell per operation a head's FIFO
holds both cells of a word for the same bank. The heads then wait for one bank
together while the other three idle, and move on to the next bank together:
four heads at X = 16i + 8 + 3n took 1,340 cycles a profile with single-cell
operations, with 4-entry and with 16-entry FIFOs (run R21). Joined, a FIFO
holds one operation per bank in a row, so a head that is granted moves on to
the next bank at once, and the heads spread over the banks.

At ``k`` rows per profile the joined demand is ``1,280 k``, so the banks keep
up to ``k = 4,400 / 1,280 = 3.4`` rows per profile, or ``4,104 / 1,280 = 3.2``
if the heads run at their own maximum of one profile per 1,026 cycles.
Traversal sets the limit before that, at one cycle per box row (Partition
throughput). This holds while the heads' points lie at different sub-column
offsets. Heads whose points lie in the same columns write one bank at a time,
and at two rows a profile they take about 3,450 cycles a profile against
traversal's 2,045. The strip rule accepts steps of up to 4 rows, and larger steps
are served at a lower profile rate, with ``in_ready`` low while the partitions
wait.

The reference model's run of the workload case (20 profiles per head, seed 1)
gives 470 to 475 cells per head per profile and a bank load of 48.8% with one
operation per cell, a little below the arithmetic above, which counts every
column as written. The bench's ``workload`` run reports 1,026 cycles a
profile.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - mode
     - period
   * - ``core_clk``
     - ``u_pll/clk_out`` (top), port ``clk`` (partition)
     - func
     - 13.333 ns
   * - ``ref_clk``
     - port ``ref_clk``
     - func
     - 40 ns
   * - ``apb_clk``
     - port ``apb_pclk``
     - func, shift
     - 40 ns, 50 ns
   * - ``scan_clk``
     - port ``ref_clk`` through the PLL bypass (top), port ``clk`` (partition)
     - shift
     - 50 ns

The PLL ``ouzel_pll`` (180 x 180 um) multiplies the 25 MHz reference from the
oscillator pad by 3. Its output ``clk_out`` leaves at the macro's north-east
corner, and its jitter (150 ps) is part of the setup uncertainty. With
``bypass`` high it passes ``ref_clk`` through, which is how scan shifts at
20 MHz. We write its abstract, Liberty model and simulation model ourselves as
a black box from these figures. The simulation model raises ``lock`` after 32
reference cycles.

``clock_reset`` synchronizes ``lock`` into the core domain, where ``rst_n`` and
the synchronized lock together release the core reset synchronizer. The
synchronizer asserts at once and releases on the core clock, and the core
flops use its output as a synchronous reset. The partitions get it as their
``rst_n``. A loss of lock therefore resets the core like ``rst_n``. ``lock`` is
also synchronized into the APB domain for ``PLL_LOCK``, and ``apb_presetn``
has its own synchronizer there. In test mode both reset synchronizers are
bypassed, so the reset pins control the flops directly during scan.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - what it does
     - what it leaves alone
   * - core (``rst_n`` low or ``lock`` low)
     - every core register to its reset value, all data in flight discarded,
       ``headN_ready`` and ``row_valid`` low until the bank clear after it
       ends, core-register accesses end with ``pslverr``, a request raised
       before the reset not performed
     - the APB domain, so ``ID`` and ``APB_STATUS`` stay readable and
       ``CORE_RESET`` reads 1
   * - APB (``apb_presetn`` low)
     - the APB domain, ``apb_pready`` low and no transfer accepted, the
       request dropped and no core access performed until the core has seen
       the reset end
     - the core's configuration and the whole data path
   * - both
     - as a core reset, with the APB domain restarting on its own
     - nothing

The exact rules for accesses that meet a reset are in the interface
specification, sections "APB registers" and "Resets".

The core clock also leaves the block on ``core_clk_out`` as the clock of the
profile-extraction and DMA blocks. It is branched from the trunk near the PLL
and delayed so that its edge at the pin is in phase with the mean clock at the
port registers. The head and row port budgets count from that edge, so the
neighbours can time their side of the interface against a pin they can see.

Budgets
-------

Timing is signed off at ss, 1.60 V, 100 C with 5% OCV, and hold also at ff.
SRAM figures rest on the macro's typical-only view and are estimates until a
characterised view exists.

.. list-table:: Insertion delay from ``u_pll/clk_out`` to every flop and SRAM
   :header-rows: 1

   * - segment
     - budget at ss
   * - trunk from the PLL's corner to the die centre
     - 1.8 ns
   * - branch to a partition's ``clk`` pin
     - 1.1 ns
   * - tree inside a partition
     - 1.3 ns
   * - leaf buffers
     - 0.5 ns
   * - total, against the specification's 5.5 ns
     - 4.7 ns

The 0.8 ns left over is the margin for the tree from the PLL corner, which is
the longest route to any flop on the die. Skew over both levels must stay
within 0.8 ns, so the top's own leaves, which are close to the trunk, are
delayed to meet the partitions' flops at about 4.7 ns. ``core_clk_out`` is
matched to the same figure.

As built, the budget split came out otherwise (the floorplan document,
section "Clock tree", describes the tree). Routed and extracted, the top's
trunk reaches the partitions' ``clk`` pins at about 2.6 to 2.8 ns, and the
partition's own tree puts its registers 2.2 to 2.6 ns behind the pin. The
top's clock skew stage takes the window from the partitions and delays the
top's early leaves into it. In run R18e every flop and SRAM of both levels
lies between 4.668 and 5.339 ns, a skew of 0.671 ns against 0.8 (release 1.0
had 0.989 ns), and ``core_clk_out`` leaves its buffer at 5.033 ns, 0.116 ns
before the mean of all those clock pins.

For setup, a core path has 13.333 - 0.4 = 12.93 ns, less 5% OCV. The PLL's
150 ps jitter is inside the 0.4 ns. Hold uses 50 ps of uncertainty. The SRAM
arcs are derated from the typical view by the kit's own flop ratios rather than
a flat 10%, because a flat 10% is about 0.5 ns optimistic at ss and too slow
for hold at ff. The kit's ``dfxtp_1`` takes 2.1 times as long at ss as at tt
and 0.62 times as long at ff, and we apply those factors to the SRAM arcs.

The SRAM read is the tight path. The macro drives ``dout1`` after the falling
edge (0.38 to 0.53 ns at tt, so 0.80 to 1.11 ns at ss), which leaves the read
register about half a cycle::

   6.667 ns  (half period)
 - 1.11 ns   (dout1 at ss, estimate)
 - 0.4 ns    (uncertainty)
 = 5.2 ns    for the wire, OCV and the register's setup

``dout1`` drives at most 27.6 fF, about 120 um of met3, so the read register
must stand in the cell column beside the macro's read face (see the floorplan
document). Port 0's setup is 0.103 ns at tt, 0.22 ns at ss.

.. list-table:: Port budgets at the top
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - head streams
     - ``core_clk_out`` edge
     - 6.0 ns
   * - row output
     - ``core_clk_out`` edge
     - 6.7 ns
   * - APB
     - ``apb_pclk``
     - 16 ns
   * - scan (shift)
     - ``scan_clk``, ``apb_clk``
     - 20 ns

Port budgets are counted from the mean clock at the port registers, which is
the ``core_clk_out`` edge for the core ports. A head input therefore has
12.93 - 6.0 = 6.93 ns inside the die. The partitions sit right under their
head pins, so we give the top 2.0 ns of that for the route from the die pin to
the partition pin and budget every partition port at 8.0 ns outside the
partition, leaving 12.93 - 8.0 = 4.93 ns inside. The same 8.0 ns covers the
longest top route that a partition port has, the cell stream of ``u_head0``
or ``u_head3`` to the crossbar in the middle of the south row (about 2.3 mm,
an estimate of 2 to 3 ns buffered at ss). The flat timing run across both
levels is what decides, and the partition budgets only let each partition
close on its own.

The static IR-drop limit of 2% a rail is split between the levels because
their drops add: 0.5% inside a partition (8 mV at 1.60 V) and 1.5% at the top
(24 mV). ``VDDA`` does not enter a partition and is held to the top's 1.5%.
SRAMs are taken at 5 mW each and the PLL at 4 mW on ``VDDA``.

.. list-table:: Power (estimate, no power run yet)
   :header-rows: 1

   * - part
     - power
   * - four partitions
     - about 48 mW
   * - eight SRAMs at 5 mW
     - 40 mW
   * - top logic
     - about 8 mW
   * - PLL on ``VDDA``
     - 4 mW
   * - total
     - about 100 mW

The bench's ``workload`` run gives the activity for the power run that will
replace these figures.

Floorplan
---------

The die is laid out from north to south as the data flows: head pins on the
north edge above their partitions, the partitions, the line buffers, a bus
channel, and the banks with the crossbar, merge and retirement logic along the
south edge. The row output leaves on the east edge, APB and scan on the west
edge, and the PLL sits in the south-west corner beside the oscillator pad. The
floorplan document gives every coordinate, orientation, pin order and keep-out.

We size a partition at 50% utilization from its first synthesis. At about
10.5 um2 a cell, 17,000 cells take 178,500 um2, so the partition needs about
357,000 um2, which is a square of about 600 um.

The SRAM is 683.1 x 416.5 um. Turned R90, every macro stands 683 um tall, and
two rows of them plus the partitions set the die's height::

     20 um   south margin
    683 um   bank row, with the PLL
    115 um   bus channel
    683 um   line-buffer row
     30 um   gap
    600 um   partitions
     30 um   north margin
  2,161 um   about 2.16 mm

The specification's 1.25:1 outline then gives a width of 2.70 mm. Four
partitions and three 30 um channels take 2,490 um of it. Each line buffer sits
under its partition with a 180 um logic strip beside it (416.5 + 180 = 597 um),
and port 0's pins face that strip, which holds the head's line-buffer registers
and the first crossbar stage.

In the south row, every bank has a cell column of about 30 um on each long face
because its read data leave one face and its write data enter the other. The
banks of a pair are mirrored so that their read faces share a column, and a
column separates the PLL's halo from ``u_bank0``. The PLL with its 25 um halo
takes 230 um, four banks 1,666 um and six columns 180 um, which leaves about
620 um for the central logic and the row output at the east end.

The channel between the two SRAM rows carries the crossbar, band and
row-output buses past the macros on met1 and met3. Those layers give about 4.4
tracks per um (pitches 0.34 and 0.68 um), or about 3.5 usable at 80%, so the
115 um channel offers about 400 tracks. The floorplan document counts the nets
that must pass over ``u_bank2``, the busiest point.

The sizes above are the plan's. The implemented partition comes out at
33,626 cells and 260,148 um2 (run R22), so at 50% it is a 734.40 um square,
and the partition row, not the height of the rows, sets the outline: four
partitions, three 30 um channels and the core margins give 3,147.60 um, and
1.25:1 gives 2,518.08 um of height (run R22; release 1.1's partition of
788.8 um gave 3,365.2 by 2,692.2 um). The extra
height lies under the partitions. The floorplan scripts derive every place
from the partition's abstract, so the outline follows the partition when it
shrinks.

The top's own 11,000 cells need about 0.12 mm2, far less than the logic area
that the macros leave, because the outline is set by the eight SRAMs
(2.28 mm2 together) and the partitions, not by the top's logic.

Power and the PLL
~~~~~~~~~~~~~~~~~

Partitions route on met1 to met4. The top routes on met1 to met5 with power on
met4 and met5. The SRAM's supply pins are four met4 ring lines, which run east
to west once the macro is turned, parallel to the met5 straps, so a macro grid
lays met5 straps directly over each SRAM's ring lines. The PLL and its halo
carry a placement and routing blockage on every layer and no digital strap.
Only the PLL's own nets enter, through short gaps in front of its pins.
``VDDA`` runs on its own straps from the two south pins to the PLL and stays
a separate net in LVS.

Scan
----

Both levels use full scan with two modes, functional and scan shift. In shift
mode ``test_mode`` is 1, the PLL passes ``ref_clk`` through as ``scan_clk``,
the reset synchronizers are bypassed, and ``scan_en`` shifts the chains.

Each partition has 2 chains on its west edge. At the top each of the 8
partition chains is joined to a share of the top's core flops, giving 8 core
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The APB domain's flops shift
on ``apb_pclk`` on chain 8, so no chain crosses clocks. The top's core flops
are spread so that the 8 core chains are about equally long.

Clock gates are ``sky130_fd_sc_hd__sdlclkp``, behind the wrapper
``clock_gate`` where the RTL gates a pipeline stage or a buffer entry, and
added by synthesis for every group of at least four flops that share an
enable. Every gate's test enable is driven from ``scan_en``, so every gated
flop shifts.

Verification
------------

The reference model in ``model/`` implements the interface specification's
arithmetic bit for bit. It writes every directed
case and the reference workload into ``tests/cases/`` as head streams, the
expected rows and the expected counters.

The self-checking top-level testbench in ``tb/`` is written from the
specification, not from the RTL. It plays a case into the four head
streams on ``core_clk_out``, checks every row beat against the expected rows,
reads the counters back over APB and checks the protocol at every port. A run
is chosen with ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - the reference workload on four heads with a flush at the end, reports
       ``profile_cycles`` (worst head's mean core cycles per profile, at most
       1,100) and gives the activity for the power run
   * - ``stalls``
     - workload with random gaps on the head streams and random ``row_ready``
   * - ``steps``
     - masking with a small ``STEP_LIMIT``, holes, reversed X and every kind
       of strip break, then a backward jump that makes late cells
   * - ``wrap``
     - four heads crossing row 4095 to row 0
   * - ``rowhold``
     - ``row_ready`` held low in mid-row for long stretches
   * - ``disable``
     - no head enabled (nothing may retire), a head disabled in mid-stream,
       a flush, then every head disabled
   * - ``corereset``
     - core reset alone in mid-traffic, accesses during it, a core register
       read in the first cycle after it, then a case that must see clean
       banks
   * - ``apbreset``
     - APB reset alone in mid-traffic, on an idle bus and during a core
       register write, then an access in the first cycle after it
   * - ``samecells``
     - four heads writing the same cells, same-word operations at every
       forwarding distance
   * - ``tworow``
     - two rows per profile with saturated gradients, reports the rate
   * - ``halfrow``
     - profiles at half-row Y and points on column centres, so many centres
       lie exactly on edges
   * - ``startrow``
     - a ``START_ROW`` write in mid-traffic, then a case in the new band

A planned assertion in the testbench checks ``grid_merge``'s forwarding, so
that every merge compares against the youngest value of its word at every
distance. The
bench runs on the RTL and on the netlists of both levels, with mutants and,
from RTL freeze on, coverage, all under the sign-off command.

Our own scripts cover the rest.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - what it shows
   * - scan shift simulation
     - a pattern shifts through every chain of both levels, in and out
   * - four-state simulation (Icarus)
     - no control output is unknown after reset
   * - flat timing
     - setup and hold across both levels with extracted parasitics, through
       the partition boundaries
   * - insertion delay and skew
     - at most 5.5 ns from ``u_pll/clk_out`` and 0.8 ns skew over every flop
       and SRAM of both levels, and the phase of ``core_clk_out``
   * - floorplan check (in CI)
     - the placed design and the flow's settings against the floorplan and
       scan targets: utilization, keep-outs, pin sides, macro orientation,
       chains and routing layers

Each of these runs on the final databases of both levels; the release 1.1
record in ``runs/`` gives the results.
