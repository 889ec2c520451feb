Ouzel-HMR top floorplan
=======================

The top is laid out from north to south in the order the data flows. The
four partitions stand in a row under the north edge, each below its own head
stream pins. Under each partition sits its line buffer, with a logic strip to
its east that holds the head's line-buffer registers and the first crossbar
stage. A routing channel separates the line buffers from the south row, which
holds the PLL in the south-west corner, the four grid banks, the crossbar,
merge and retirement logic between the two bank pairs, and the row output
logic at the east edge.

.. code-block:: text

   north: head pins above their partitions, core_clk_out at the west end
   +----------------------------------------------------------------------+
   |  [ P0 734 ] 30 [ P1 734 ] 30 [ P2 734 ] 30 [ P3 734 ]                 |  y 1746.2-2480.6
   |             gap under the partitions                                  |
   |  [LB0] strip   [LB1] strip   [LB2] strip   [LB3] strip                |  y 821.9-1505.0
   |  ------------------- 117.3 um channel ------------------------------- |
   | [PLL] | B0 |rd| B1 |  crossbar, merge, retire  | B2 |rd| B3 | output   |  y 21.5-704.6
   +----------------------------------------------------------------------+
   west: APB, reset, scan            south: ref_clk, VDDA            east: row output

Outline
-------

Every size and place follows from the partition's abstract, the SRAM's
abstract and the settings in ``flow/ouzel_hmr/settings.tcl``. The floorplan
stage derives them anew on each run and writes the derivation to
``build/ouzel_hmr/reports/floorplan.txt``, so the top follows the partition
when its size changes. The figures in this document are those of the run
recorded as R22, with a partition of 734.40 um square.

Two sizes bound the die. The rows need a height, from the core's south edge
to the rows above the partitions. The partition row needs a width, four
partitions and three 30 um channels with 40 um of core on either side. The
die is the smallest 1.25:1 rectangle that holds both. When the partition row
binds, as it does now, the height beyond the rows goes to the gap between the
line buffers and the partitions, where the strips' logic and the partitions'
south pins meet.

.. list-table:: Bounds of the outline
   :header-rows: 1

   * - bound
     - size (um)
     - die at 1.25:1 (um)
   * - rows, south to north
     - 2310.72 high
     - 2888.40 x 2310.72
   * - partition row, 4 x 734.40 + 3 x 30 + 2 x (40 + 20)
     - 3147.60 wide
     - 3147.60 x 2518.08

The die is therefore 3147.60 um wide and 2518.08 um tall (7.93 mm2), against about
2.70 x 2.16 mm in the plan for 600 um partitions. A turned SRAM is 416.54 um
wide and 683.10 um tall.

SRAMs route cleanly when their top edge lies 0.8 um above a multiple of
6.9 um, so each SRAM row is raised to the next such edge. The bank row stands
on the core's south edge (rounded down to the site grid at 19.04 um), which
puts its top edge at 704.60 um. The core's north and east edges end on whole
rows and sites, at 2496.96 um and 3127.54 um, and the partitions hang from
the north edge.

.. list-table:: Rows from south to north
   :header-rows: 1

   * - item
     - height (um)
     - top edge (um)
   * - die edge to core
     - 19.04
     - 19.04
   * - bank row, lifted to the SRAM grid
     - 685.56
     - 704.60
   * - channel between the SRAM rows (115 um, lifted to the SRAM grid)
     - 117.30
     - 821.90
   * - line-buffer row
     - 683.10
     - 1505.00
   * - gap under the partitions (at least 35 um for their south pins)
     - 241.24
     - 1746.24
   * - partitions
     - 734.40
     - 2480.64
   * - rows for the gates on the head stream outputs
     - 16.32
     - 2496.96
   * - core to die edge
     - 21.12
     - 2518.08

The rows above the partitions hold the top's gates on ``headN_ready``, which
the core reset forces low, and their buffers. Without them such a gate lands
hundreds of microns from its pin, since the partitions fill the north edge.

.. list-table:: South row from west to east
   :header-rows: 1

   * - item
     - width (um)
     - from x (um)
   * - die edge to core
     - 19.78
     - 0
   * - PLL halo, PLL, halo
     - 25 + 180 + 25
     - 19.78
   * - column for ``u_bank0``'s write face
     - 30.00
     - 249.78
   * - ``u_bank0``
     - 416.54
     - 279.78
   * - read column between ``u_bank0`` and ``u_bank1``
     - 60.00
     - 696.32
   * - ``u_bank1``
     - 416.54
     - 756.32
   * - central region, with the write columns of ``u_bank1`` and ``u_bank2``
     - 911.60
     - 1172.86
   * - ``u_bank2``
     - 416.54
     - 2084.46
   * - read column between ``u_bank2`` and ``u_bank3``
     - 60.00
     - 2501.00
   * - ``u_bank3``
     - 416.54
     - 2561.00
   * - column for ``u_bank3``'s write face
     - 30.00
     - 2977.54
   * - row output region
     - 120.00
     - 3007.54
   * - core to die edge
     - 20.06
     - 3127.54

Macro orientations
------------------

The SRAM has port 0's pins on its south and west edges and port 1's on its
north and east edges. Turned by 90 degrees, the long south and north edges
become the long west and east faces, and the short west and east edges face
north and south.

The line buffers use port 0 only. ``MYR90`` turns port 0's data pins east,
towards the logic strip, and its address, select and clock pins north,
towards the partition's line-buffer pins. The unused port 1 is tied off at
the south face.

A bank reads on port 1 and writes on port 0, so it needs both long faces.
The banks of a pair are mirrored so that their read faces (``dout1``) share
the 60 um column between them, where each bank's read register stands next
to its pins, because ``dout1`` drives at most 27.6 fF. ``u_bank0`` and
``u_bank2`` use ``R270`` (read face east), and ``u_bank1`` and ``u_bank3``
use ``MYR90`` (read face west). Every bank therefore writes through its
outer face: ``u_bank0`` from the column beside the PLL halo, ``u_bank1`` and
``u_bank2`` from the central region, and ``u_bank3`` from the column next to
the row output region. Port 0's address, select and clock pins face the
channel, and port 1's address and select face the die's south edge, where the
19 um between core and die edge carries their few wires.

Every macro is placed fixed at its lower-left corner. The floorplan check
derives these places from the same rules and the views' sizes and holds the
placed database to them. It holds the database to this table as well while
the partition keeps the size stated above.

.. csv-table:: Macro places (lower-left corner in um)
   :header: "instance", "master", "orientation", "x", "y"

   "u_head0", "head_raster", "R0", "60.00", "1746.24"
   "u_head1", "head_raster", "R0", "824.40", "1746.24"
   "u_head2", "head_raster", "R0", "1588.80", "1746.24"
   "u_head3", "head_raster", "R0", "2353.20", "1746.24"
   "u_line0", "sky130_sram_2kbyte_1rw1r_32x512_8", "MYR90", "60.00", "821.90"
   "u_line1", "sky130_sram_2kbyte_1rw1r_32x512_8", "MYR90", "824.40", "821.90"
   "u_line2", "sky130_sram_2kbyte_1rw1r_32x512_8", "MYR90", "1588.80", "821.90"
   "u_line3", "sky130_sram_2kbyte_1rw1r_32x512_8", "MYR90", "2353.20", "821.90"
   "u_bank0", "sky130_sram_2kbyte_1rw1r_32x512_8", "R270", "279.78", "21.50"
   "u_bank1", "sky130_sram_2kbyte_1rw1r_32x512_8", "MYR90", "756.32", "21.50"
   "u_bank2", "sky130_sram_2kbyte_1rw1r_32x512_8", "R270", "2084.46", "21.50"
   "u_bank3", "sky130_sram_2kbyte_1rw1r_32x512_8", "MYR90", "2561.00", "21.50"
   "u_pll", "ouzel_pll", "R0", "44.78", "44.04"

The line buffers' strips are 317.86 um wide (from the line buffer's east face
to the partition's east edge), and 347.86 um separate neighbouring line
buffers. Between the banks of a pair stand 60 um, the least that SRAMs need
for routing.

Channel between the SRAM rows
-----------------------------

The channel is sized by the nets that must run east to west over the widest
stretch, which is over ``u_bank2``, between the central region and the
logic east of it. Head 2's signals come down the column west of its line
buffer, which opens into the channel above the central region, so they do not
cross ``u_bank2``. Head 3's come down the column between head 2's strip and
``u_line3``, which lies above ``u_bank2``, and then run west over it.

.. list-table:: Nets crossing the channel over ``u_bank2``
   :header-rows: 1

   * - group
     - nets
   * - head 3 cell stream (valid, ready, column, row, height)
     - 39
   * - head 3 watermark, idle, enable, discard and events
     - 20
   * - band base and valid, step limit (common to all heads)
     - 29
   * - ``u_bank3`` read data, from its read register to the merge
     - 32
   * - ``u_bank3`` read address and select
     - 10
   * - ``u_bank3`` write data, address, select, write enable and mask
     - 47
   * - ``u_bank2`` read data, from its read register to the merge
     - 32
   * - row output to the east region
     - 79
   * - ``u_line2``'s tied port 1 pins on the channel side
     - 6
   * - clock, core reset, scan enable, test mode and four scan chains
     - 8
   * - total
     - 302

The channel runs east to west on met1 and met3. A met1 track every 0.34 um
gives 2.94 tracks per um, of which we count 55% usable, because the rails and
the pins of cells placed in the channel take the rest. A met3 track every
0.68 um gives 1.47 per um, of which we count 80%. That is 2.79 usable tracks
per um, and met5, which mostly carries power, is left as reserve.

302 nets need 302 / 2.79 = 108 um. We add about 6% for the wires that turn
into the columns at the channel's mouths, which gives 115 um. Lifting the
line-buffer row to the SRAM grid makes it 117.3 um, or 327 usable tracks.

PLL corner
----------

The PLL stands 25 um inside the core's south-west corner, so that its halo
lies within the core. The halo box (19.78, 19.04) to (249.78, 249.04) carries
a hard placement blockage, its rows are removed, and every routing layer from
li1 to met5 is blocked over it. Each PLL pin gets a gap in the blockage of its
own layer, at least 4 um wide, from the pin straight out to the halo's edge.
A signal pin leaves through the edge it touches. No core strap enters the
box, since the grid generator keeps out of the blockages.

``ref_clk`` has its die pin straight below the PLL's ``ref_clk`` pin. The
PLL's ``VDDA`` line reaches its south edge, and a met4 strap of the line's
width runs from the die's south edge into it, with the two ``VDDA`` pins side
by side at the die edge. ``VDDA`` meets no other net. The PLL's ground pads
sit on its east edge on met4, and each continues east on met4 through its gap
to the first met4 strap past the halo. The met4 pitch is set so that this
strap is a ground strap, 1.6 um outside the halo.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place
   * - north
     - ``headN_*``
     - above ``u_headN``, 10 um in from its corners
   * - north
     - ``core_clk_out``
     - in the 40 um of core west of ``u_head0``
   * - east
     - ``row_*``
     - along the south row
   * - west
     - ``apb_*``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - from 50 um above the PLL halo to the top of the line buffers
   * - south
     - ``ref_clk``, two ``VDDA``
     - under the PLL

Signal pins are on met3 on the west and east edges and on met2 on the north
and south edges. The head stream inputs go from their pins straight into
the partitions' registers, with no buffer at the top.

Power grid
----------

The top uses the platform's ``VDD`` and ``VSS``, and the PLL's ``VDDA`` is a
third net.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - met1
     - rails on every cell row
     - 0.48
     - 2.72
   * - met4
     - vertical straps, ``VSS`` first
     - 1.60
     - 27.14
   * - met5
     - horizontal straps
     - 1.60
     - 27.20
   * - met5
     - one strap over each SRAM supply ring line
     - 1.60
     - ring lines
   * - met4
     - ``VDDA`` from the south pins to the PLL
     - PLL line width
     -

The SRAM's supply pins are four met4 ring lines, which run east to west once
the macro is turned, parallel to the met5 straps. A regular met5 strap would
land on them only by chance, so each ring line gets a met5 strap laid right
over it, with vias along its length. The strap runs 28.74 um past the macro
on both sides, enough to cross a met4 strap of its own net in the column
beside the SRAM. The partitions carry their supply pins on met4 and keep met4 to
themselves, so the top's met4 straps stop at their edges, and the top's met5
straps cross their pins with vias.

Placement
---------

Macros are fixed before placement. The channels between partitions have a
hard placement blockage and no rows, so no cell, tap or buffer can land
there. Cells are placed timing- and routability-driven at a target density
of 0.45, then repaired for slew, capacitance, fanout and setup, and
legalized. Electrical repair keeps 30% of slew and 20% of capacitance in
hand and splits wires over 600 um, because routed nets come out longer than
placement's estimate and long single wires break the antenna rules. Every
port has a buffer. Those of the head streams stand in the rows above the
partitions.

A partition output is driven from inside the partition, where the top's
repair cannot size or buffer it, so each output whose net spans more than
400 um gets a ``buf_8`` 12 um outside its pin. Inside the partition every
port buffer is moved beside its pin before repair. In R13 the placer had left
the buffer of ``in_ready`` 690 um from its pin, and the partition's timing
view lumped that wire on the pin as 0.115 pF, which gave each ``in_ready``
net 0.94 ns of slew at ss in the top.

Routed nets carry two to three times the wire capacitance that placement's
estimate gives them (R12), and a repair on routed parasitics times the
buffers it adds with no wire at all. So after global routing, and in each ECO
pass on extracted parasitics, the nets over the slew limit are listed and
repaired one by one on placement's estimate with the wire capacitance scaled
by 3. The ECO lists nets from 0.65 ns, short of the 0.75 ns limit, because
the antenna diodes added after its repair put up to 0.06 ns more on a net.
Diodes added in the ECO's last antenna rounds still took two ``lb_rdata[6]``
nets over the limit in R15, so a slew stage after the antenna stage lists
the nets over 0.65 ns on extracted parasitics again, takes their diodes off,
repairs them the same way, routes the touched nets again and repairs
antennas on the shorter segments; it left no pin over the limit in R16. The
same stage rebuilds the repeater chains from the west edge's ``scan_in``
ports to ``u_head2`` and ``u_head3`` on placement's unscaled estimate (6
buffers a net where three repairs had left 10 to 14, 4.7 ns from port
buffer to pin in R15), which brought those pins' setup figure from 10.246 to
7.601 ns against the partition's 10 ns budget (R16).

Each read column opens into the channel through a mouth 60 um deep, which
carries a soft placement blockage. Without it the placer put 128 flops of
``u_merge2`` and ``u_merge3`` into the ``u_bank2`` and ``u_bank3`` read
column and 104 of ``u_retire`` into its mouth, and global routing overflowed
there, where the read data of both banks turn from the column into the
channel.

Clock tree
----------

The core clock leaves ``u_pll/clk_out`` through two ``clkbuf_16`` root
buffers, which stand 8 um clear of the PLL's halo. One drives the top's
registers, the other the four partitions' ``clk`` pins. Both are built by
the tree stage itself rather than by the tree builder, whose own tree over
the whole die stacked three of its levels within 100 um and hung the east
end of the bank row on a 1.1 mm last hop (run R12).

The top's registers are split into 18 regions by k-means on their places,
starting from a 6 by 3 grid, and the clock gates within 400 um of each other
form two more groups (the 16 gates of ``u_regs`` and the four entry gates of
``u_retire.u_output``). Each region and each gate group gets a chain of
``clkbuf_16`` stages from the root, one stage every 1,200 um or less, every
chain with the same number of stages (four at this floorplan), less two for
a gate group, since the gate and the buffers below it stand for two. The
chains keep to the channels: north from the root to the channel between the
SRAM rows, along it, and for a point beyond the line-buffer row up the
nearest gap between line buffers and along the gap under the partitions. A stage costs
about 0.35 ns at ss almost whatever its wire, so the number of stages sets
the delay far more than the length. The region root at the end of a chain
drives leaf buffers (``clkbuf_16``), each at the centre of a cluster of
about 16 registers, which keeps the leaf's clock slew near 0.15 ns at ss.
The registers of each ``u_retire`` entry gate spread over 1.5 mm of the bank
row, so the gate drives a ``clkbuf_16`` beside it, which drives a
``clkbuf_16`` at the centre of each group of about 40 of them, and that
buffer drives their leaves.

The chains reach their ends at different times, and the gated groups come
1.2 to 2 ns after the ungated regions, since the gate and the buffers below
it add two stages. So the ungated regions first share ``clkbuf_16`` cells
ahead of all their chains at the root, until the latest of them is within a
cell's delay of the gated groups. Then each chain whose registers' mean
arrival is ahead of the latest chain's gets ``clkbuf_4`` cells in front of
its second stage, one short of the estimate in the first round and the
nearest count of measured steps after it, and last each region and each
group of gated registers is levelled the same way (a gated group in front of
its buffer). The partition chains are levelled to the latest pin. Then
whichever side is earlier, the top's registers or the partitions, is delayed
by ``clkbuf_16`` cells after its root until the top's mean arrival meets the
middle of the partitions' registers, which sit the internal latency of the
partition's view behind their ``clk`` pins. The levelling cells stand apart,
one pile a chain: put at the root, 180 clock cells within 400 um of the PLL
overflowed met3 and met4 there in global routing. The insertion delay limit
leaves the partition pins about 3 ns, since the partitions' registers sit
up to 2.44 ns behind them: four stages reach the farthest pin in about
2.8 ns, and five took 3.1 ns.

A register more than 120 um from its leaf, or with more than 0.20 ns of
clock slew at ss, moves to the nearest leaf, or gets a leaf buffer of its own
beside the driver of its old leaf, so that it stays at the same depth. Each
SRAM clock pin gets a ``clkbuf_8`` beside it, fed from the ungated leaf or
region root that, with an allowance for the wire and that buffer, brings it
closest to the registers' mean. ``core_clk_out`` is driven by a ``clkbuf_16``
beside the ungated buffer whose arrival, with both buffers and an allowance
for the wire, comes nearest the registers' mean, and by a ``clkbuf_8`` 8 um
inside the north pin. After the tree's own repairs, registers that repair
or legalization left far from their leaf are moved the same way. The ECO
moves no register. On extracted parasitics, a leaf with more than 24 sinks
or more than 0.21 ns of clock slew at ss gets a twin on the same input that
takes the farther half of its sinks, and a region buffer driving clock gates
is split on slew alone. In R13 the ECO still moved registers, 449 of them
onto neighbouring leaves, some of which grew to 63 registers. Since R15 the
ECO splits only region buffers that drive no buffer, and puts each twin
beside the buffer it splits: splitting trunk stages as well had cascaded up
the trunks and left the ECO's routing unconverged. After the ECO and the
antenna stage, the slew stage gives any clock driver whose sinks see more
than 0.75 ns of extracted slew at ss a twin beside it; in R16 that was
``region_15_core_clock_4``, whose registers then came 0.12 ns earlier at ff,
and the stage's hold step repaired the two paths that this left under the
ECO's hold margin.

As built in run R15, the tree stage reaches the partition pins at 2.813 to
2.950 ns at ss and the top's registers at 4.633 to 5.216 ns (mean 4.978),
for an insertion delay of 5.384 ns and a skew of 0.751 ns over both levels
(R13: 5.400 and 0.582 ns; R12: 5.765 and 1.158 ns). Routed, extracted and
flat (R16, ``make check-clock-insertion``), every register and SRAM clock
pin of both levels lies between 4.497 and 5.486 ns, a skew of 0.989 ns
against the 0.8 ns limit: the top's registers span 4.497 to 5.407 ns (mean
4.970), the partitions' 4.953 to 5.486 ns, and ``core_clk_out`` leaves its
buffer at 5.362 ns. The records of runs R12 to R16 give the attempts.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

Inside ``head_raster`` a ``clkbuf_16`` at the ``clk`` pin on the south edge
drives the sixteen clock gates, swapped to ``sdlclkp_4``, and one
``clkbuf_16`` root for the ungated registers of each quadrant, placed at
their centre. The tree builder makes trees only below these roots and gates,
with clusters of up to 50 registers within 100 um. In the partition's ECO,
each leaf with more than 30 registers or more than 0.21 ns of extracted
clock slew at ss gets a twin on the same input that takes the farther half.
The partition's view puts its registers 2.138 to 2.440 ns behind the pin at
ss (run R12).
