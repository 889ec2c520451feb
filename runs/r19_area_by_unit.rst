R19 Cell area by unit and kind
==============================

R19 splits the cell area of release 1.1 (commit 49de33c) by unit and by kind
of cell, for the partition ``head_raster`` and for the top's own cells, at
synthesis and after routing. All figures come from the release's build
folder: each level's ``synth.v``, ``synth_stat.txt`` and ``final.odb``.
``scripts/area_report.py`` writes the tables as text and CSV.

Method
------

At synthesis a cell keeps the unit of its hierarchical name in ``synth.v``.
In the routed database an instance whose name is in the synthesized netlist
keeps that unit, and a new instance takes the unit of the instance that
drives its inputs, through chains of new cells. New instances driven only by
ports or blocks are listed as unattributed. A new instance whose name fits no
known origin (tree builder, clock stage, hold, placement, slew and wire
repair, port buffers, tie cells, diodes, taps, end caps, fill and so on) stops
the report.

Kinds come from the master and from where a cell sits. A new cell that drives
a clock net belongs to the clock tree. The clock nets traced from the clock
ports through buffers and clock gates are the same set as those the database
marks ``CLOCK`` (535 in the partition, 590 in the top). When a synthesized
flop became a scan flop, the area of the scan twin at the same drive over the
plain flop is scan replacement, and any growth beyond that counts as
upsizing. Growth of a clock gate or of a cell on a clock net is counted under
the clock tree, and growth of any other cell under repair.

The flow's ``Design area`` counts taps, end caps and diodes but not fill
(369,003 um2 in the partition against 369,002.7 um2 of instances less
fill), so the routed totals below include taps and end caps on a row of their
own. Fill is given apart. The totals equal ``Chip area for top module`` of
``synth_stat.txt`` and the instance area of ``final.odb`` to 0.001 um2.

Operators are gone from the netlist after ABC, so multipliers and adders and
multiplexers are measured with an analysis synthesis, not the flow's
netlist. ``scripts/area_report_synth.tcl`` repeats the flow's synthesis with
the same settings, Liberty, ABC script and constraints. After the coarse step
it moves each unit's operator cells (``$alu``, ``$macc_v2``, ``$fa`` and the
cells that ``booth`` names) and its multiplexer cells (``$mux``, ``$bmux``,
``$shl``, ``$sshr``, memory read muxes) into submodules of that unit. Before
the flops are mapped, the enable muxes of the enable flops go into a third
submodule. Each unit's logic area in the flow's netlist is then split in the
shares that the analysis gives. The analysis netlist is 7.7% larger than the
flow's for the partition (323,848 against 300,710 um2) and 23.8% larger for the
top (140,069 against 113,159 um2), since no logic is shared across the
submodule edges. Two runs of the top's analysis gave 140,163 and 140,069
um2, which moves its scaled kinds by less than 20 um2. The partition's gave
the same figure both times.

Partition
---------

.. list-table:: head_raster by unit
   :header-rows: 1

   * - unit
     - cells, synthesis
     - um2, synthesis
     - share
     - cells, routed
     - um2, routed
     - share
   * - ``u_tri_setup``
     - 19,642
     - 129,624.3
     - 43.1%
     - 19,829
     - 144,582.4
     - 39.2%
   * - ``u_cell_traverse``
     - 13,614
     - 83,458.8
     - 27.8%
     - 13,706
     - 90,636.9
     - 24.6%
   * - ``u_tri_fifo``
     - 3,647
     - 40,856.7
     - 13.6%
     - 3,709
     - 53,909.2
     - 14.6%
   * - ``u_profile_in``
     - 4,317
     - 35,047.4
     - 11.7%
     - 4,394
     - 42,215.5
     - 11.4%
   * - ``u_cell_out``
     - 1,181
     - 9,077.5
     - 3.0%
     - 1,240
     - 11,115.7
     - 3.0%
   * - ``u_height_interp``
     - 288
     - 2,110.8
     - 0.7%
     - 280
     - 2,369.8
     - 0.6%
   * - ``u_occlusion_mask``
     - 10
     - 61.3
     - 0.0%
     - 12
     - 82.6
     - 0.0%
   * - partition's own cells
     - 35
     - 473.0
     - 0.2%
     - 39
     - 620.6
     - 0.2%
   * - unattributed
     - 
     - 
     - 
     - 1,300
     - 11,233.3
     - 3.0%
   * - taps and end caps
     - 
     - 
     - 
     - 8,636
     - 12,236.7
     - 3.3%
   * - total
     - 42,734
     - 300,709.7
     - 
     - 53,145
     - 369,002.7
     - 

Fill adds 70,282 cells and 235,752.4 um2 that no total counts.

.. list-table:: head_raster by kind (um2)
   :header-rows: 1

   * - kind
     - synthesis
     - share
     - routed
     - share
   * - flops and clock gates
     - 111,506.9
     - 37.1%
     - 111,506.9
     - 30.2%
   * - multipliers and adders
     - 129,389.2
     - 43.0%
     - 124,124.9
     - 33.6%
   * - multiplexers
     - 56,161.2
     - 18.7%
     - 52,327.5
     - 14.2%
   * - other logic
     - 3,652.3
     - 1.2%
     - 3,430.1
     - 0.9%
   * - scan replacement
     - 
     - 
     - 34,752.1
     - 9.4%
   * - repair buffers and upsizing
     - 
     - 
     - 14,231.1
     - 3.9%
   * - clock tree
     - 
     - 
     - 12,624.6
     - 3.4%
   * - antenna diodes
     - 
     - 
     - 3,768.6
     - 1.0%
   * - taps and end caps
     - 
     - 
     - 12,236.7
     - 3.3%
   * - total
     - 300,709.7
     - 
     - 369,002.7
     - 

The routed logic rows are lower than at synthesis because the flow removed
1,743 synthesized buffers (9,320.2 um2) before placement. Unit by kind after
routing (um2):

.. code-block:: text

   unit              flops  mul/add    muxes  other    scan  repair  clock  diodes    total
   u_cell_out      4,504.3    673.1  3,317.6  264.6  1,407.6   930.9      0    17.5  11,115.7
   u_cell_traverse 23,002.1 39,872.4 17,128.3 589.5  7,188.1 1,940.6      0   915.9  90,636.9
   u_height_interp 1,041.0      0    757.5  234.7    325.3    11.3      0       0   2,369.8
   u_occlusion_mask   20.0      0        0   41.3      6.3    15.0      0       0      82.6
   u_profile_in   19,979.2  1,297.3 11,819.2 830.6  6,243.5 1,800.5      0   245.2  42,215.5
   u_tri_fifo     28,217.1    195.9 10,820.3 172.0  8,770.9   590.6 5,034.8  107.6  53,909.2
   u_tri_setup    34,342.9 82,086.2  8,484.5 1,243.6 10,685.2 3,420.8 3,836.2 483.0 144,582.4
   own cells         400.4      0        0   53.8    125.1    41.3      0       0     620.6
   unattributed          0      0        0      0        0 5,480.3 3,753.6 1,999.4  11,233.3

The synthesis matrix has the same first four columns before the removed
buffers are taken out, for example ``u_tri_setup`` 34,342.9, 85,186.0,
8,804.9 and 1,290.5 um2. The full matrices of both levels are in the report.

The partition's area is mostly arithmetic. ``u_tri_setup``'s products take
85,186 um2, two thirds of that unit, and ``u_cell_traverse``'s adders take
another 41,857 um2. Multiplexers are the next largest kind, and in the
analysis 29,014 of their 67,954 um2 (unscaled) are the enable muxes in front
of the flops, which the flow maps to muxes and plain flops
because the enable flops have no usable scan twin. Routing adds 22.7%, of
which scan replacement is the largest part (34,752 um2). The clock tree's
gated branches belong to ``u_tri_fifo`` and ``u_tri_setup`` through their
clock gates, while the trunk under ``clk`` is unattributed.

Top
---

The top's own cells go to its units ``u_xbar``, ``u_merge0`` to
``u_merge3``, ``u_retire``, ``u_regs``, ``u_clock_reset`` and the SRAM
wrappers. ``u_line0`` to ``u_line3`` contain nothing but their macro. The
top's synthesis is flat, so the 11,240 cells that ABC named by number get the
unit of the named cells that they feed, or else of those that feed them. The
1,809 cells that reach several units both ways are listed as shared.

.. list-table:: ouzel_hmr own cells by unit
   :header-rows: 1

   * - unit
     - cells, synthesis
     - um2, synthesis
     - cells, routed
     - um2, routed
   * - ``u_retire``
     - 2,193
     - 21,943.5
     - 3,053
     - 34,339.2
   * - ``u_xbar``
     - 2,143
     - 17,556.8
     - 2,306
     - 21,764.6
   * - ``u_regs``
     - 1,905
     - 13,882.1
     - 2,224
     - 19,152.1
   * - ``u_merge0`` to ``u_merge3``
     - 1,445
     - 18,257.5
     - 3,024
     - 37,514.7
   * - ``u_bank0`` to ``u_bank3``
     - 1,427
     - 9,421.6
     - 2,218
     - 19,065.8
   * - ``u_clock_reset``
     - 19
     - 311.5
     - 48
     - 765.7
   * - top's own cells
     - 3,315
     - 23,321.1
     - 7,599
     - 52,120.0
   * - shared
     - 1,809
     - 8,464.4
     - 1,882
     - 11,033.1
   * - unattributed
     - 
     - 
     - 3,550
     - 27,794.2
   * - taps
     - 
     - 
     - 51,045
     - 63,867.5
   * - total
     - 14,256
     - 113,158.5
     - 76,949
     - 287,416.9

Without taps the routed own cells come to 223,549.4 um2, the cell area that
the release record gives for the top. The blocks are kept apart: four
``head_raster`` (2,488,821.8 um2), eight SRAM macros (2,276,307.8 um2) and
the PLL (32,400.0 um2). Fill is 3,575,409.1 um2.

.. list-table:: ouzel_hmr own cells by kind (um2)
   :header-rows: 1

   * - kind
     - synthesis
     - routed
   * - flops and clock gates
     - 60,433.0
     - 60,433.0
   * - multipliers and adders
     - 7,691.1
     - 7,325.1
   * - multiplexers
     - 13,758.9
     - 12,876.7
   * - other logic
     - 31,275.6
     - 29,037.9
   * - scan replacement
     - 
     - 18,730.5
   * - repair buffers and upsizing
     - 
     - 69,728.1
   * - clock tree
     - 
     - 11,972.7
   * - antenna diodes
     - 
     - 13,445.4
   * - taps
     - 
     - 63,867.5
   * - total
     - 113,158.5
     - 287,416.9

At the top, routing more than doubles the own cells. Repair is the largest
addition: placement repair buffers (27,140 um2), wire repair buffers
(20,781 um2) and resized cells (12,720 um2).
Taps over a die of this size come next.

What the figures rest on
------------------------

The unit and kind split at the top is the weakest part. A flop of the
flattened netlist takes the name of the net it drives, and that can be the
port of the unit it feeds. ``u_bankN`` holds no register in the RTL, yet
780.7 um2 of flops each carry its name. In the analysis synthesis, which
keeps the RTL hierarchy, the merges come to 10,594 um2 each and the top's own
cells to 2,705 um2, against 4,500 and 23,321 um2 by name. The top's rows
follow the netlist's names, not the RTL's hierarchy. Where the analysis has
no logic for a unit (the SRAM wrappers), that unit's logic counts as other
logic.

The operator split is an analysis synthesis scaled to the flow's netlist. We
did not check how ABC shares logic between an operator and its neighbours in
the flow's netlist. Other logic is small in the partition (1.2%), since
only comparators, reductions and glue remain once operators and muxes are
out. Repair instances are given the unit of their
driver even where a buffer mostly serves loads in another unit. Diodes take
the unit of the net's driver.

A run on a build folder that lacks ``head_raster/final.odb`` stops before
any table with exit status 1 (folder name shortened here to ``BUILD``):

::

   AREA REPORT FAILED: missing input file BUILD/head_raster/final.odb

A file that is not a database stops it in the same way, with OpenROAD's
message that the file is not an OpenDB database.

Commands
--------

The tables come from a checkout of ``v1.1`` whose build folder holds the
release's databases:

::

   make area-report AREA_BUILD=build AREA_OUT=build/reports/area

which runs ``python3 scripts/area_report.py --build build --out
build/reports/area --rtl-synth`` and writes ``area_report.txt`` and
``area_report.csv``. ``PDK_ROOT`` and ``FLOW_HOME`` are taken from the
environment, as in synthesis. The analysis synthesis reads the checkout's
flow settings and RTL, so it matches a build folder only on the commit that
built it (here the flow and RTL files of 49de33c). The run takes about two
and a half minutes, most of it in the two analysis syntheses, and runs one
tool at a time. ``make area-report-selftest`` runs it on an empty build
folder and expects it to stop.
