R20 Partition area recovery: mapping and clock gates
=====================================================

Run R19 put 43% of the partition's synthesized area in operators and 19% in
multiplexers, and the flops and clock gates at 37%. Two causes stood out in
the netlist. ABC's delay mapping (``abc_area.script``, ``map -B 0.9``) built
the logic from many small, fast cells, with 11,278 ``nand2_1`` and 4,150
``inv_1`` in a netlist of 42,734 cells. And 2,094 of the 5,555 flops hold an
enable, which becomes a hold multiplexer in front of a plain flop, since the
only enable flop with a scan twin is the slow ``sedfxbp``.

We changed neither the RTL nor the microarchitecture. The recipe now maps each
unit's logic for area with ``amap`` and keeps the adders and accumulators of
each unit (``$alu``, ``$macc_v2``, ``$lcu``) in a submodule that ABC maps with
the platform's delay script, and Yosys's ``clockgate`` gives every group of at
least four enable flops an ``sdlclkp_1`` in place of its multiplexers. All
runs below are on the frozen RTL (f113b08).

Synthesis and placement
-----------------------

Each variant was synthesized, then placed by the flow's floorplan, power grid
and placement stages. Zero-wire slack is the synthesized netlist in OpenSTA
at ss with the functional SDC and no wires; placed slack is the flow's at ss
with ideal clocks. Release 1.1 placed at +0.738 ns.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - cell area, um2
     - zero-wire worst, ns
     - placed setup, ns
   * - release 1.1 recipe
     - 42,734
     - 300,710
     - +2.30
     - +0.738
   * - ``amap`` for all, no gates
     - 34,698
     - 258,303
     - +1.02
     - not placed
   * - ``amap`` for all, with gates
     - 30,412
     - 238,670
     - +1.02
     - -7.823
   * - gates, ``tri_setup`` with the delay script, the rest ``amap``
     - 33,683
     - 261,441
     - +2.31
     - +0.076
   * - gates, adders apart, ``amap`` with ABC's buffering
     - 33,693
     - 255,987
     - +1.64
     - -0.017 to +0.047 (four runs)
   * - the same with ``$fa`` among the adders
     - 41,334
     - 297,728
     - +1.17
     - not placed
   * - gates, adders apart, ``amap`` without buffering (the flow)
     - 32,258
     - 249,594
     - -12.59
     - +0.045
   * - the flow with gates only for 64 flops or more
     - 33,229
     - 254,169
     - -12.59
     - -0.053
   * - the flow without gates
     - 36,376
     - 268,797
     - -13.28
     - not placed

With ``amap`` everywhere, ABC turns the prefix carries into ripple chains
again. The placed worst path ran from ``seed`` through the stage 4 product to
``correction4_q``, 26 stages of ``a21oi``/``o21ai`` pairs at about 0.7 ns
each, and repair left it at -7.8 ns. With the adders apart, the same path is
at -0.02 to +0.05 ns, which is the partition's worst at placement. Taking the
compressor trees (``$fa``) into the delay mapping as well made them larger
and slower. The gates save 19,600 um2 and 4,300 cells. Placement removes
every synthesis buffer before it places (``remove_buffers``), so ABC's
buffering only added area that never reached the layout, 6,400 um2 here,
and the placed area of the two is the same (302,693 and 302,675 um2).

The flow's recipe gives 32,258 cells and 249,594 um2 at synthesis, 17.0%
below release 1.1's 300,710 um2 and under the specification's 34,000 cells.
At 50% the partition becomes a 718.08 um square (788.80 in release 1.1).
Placement runs of the same netlist differed by up to 0.08 ns of slack at 4
threads.

Clock tree
----------

The 28 gates that synthesis adds stand beside their enable logic all over
the block, while release 1.1's sixteen gates stood together near the centre
on one pin buffer. Release 1.1's tree put the registers 1.991 to 2.545 ns
behind the pin at ss (mean 2.264 ns) and needed 314 hold buffers. The
partition's latency adds to the top's tree, whose insertion already ends at
5.339 ns against the 5.5 ns limit, so the partition's tree must not get
later. Trials on the placement of the buffered variant:

.. list-table::
   :header-rows: 1

   * - first level of the tree
     - mean, ns
     - registers, ns
     - hold buffers
     - setup after the stage, ns
   * - release 1.1 (16 gates, one pin buffer)
     - 2.264
     - 1.991 to 2.545
     - 314
     - +0.124
   * - 44 gates on a net that the builder buffers
     - 3.103
     - 2.705 to 3.676
     - 640
     - -21.5
   * - 44 gates on one pin buffer
     - 2.719
     - 2.364 to 3.256
     - 467
     - -22.3
   * - one pin buffer per quadrant
     - 2.201
     - 1.881 to 2.714
     - 602
     - -22.2
   * - pin buffers of up to eight loads
     - 2.151
     - 1.847 to 2.575
     - 715
     - -23.4
   * - the same, without placement padding in the stage
     - 2.124
     - 1.814 to 2.538
     - 704
     - +0.039
   * - the flow (unbuffered recipe), the same tree
     - 2.088
     - 1.764 to 2.484
     - 530
     - +0.038

One pin buffer for 44 gates gave them their clock at 1.05 ns instead of 0.75.
A row of pin buffers beside the pin, each driving up to eight gates and
quadrant roots in one direction, brought that back to 0.60 to 0.85 ns. The
builder's own tree above the gates added two levels.

Every trial with the placement padding of one site a side then fell apart in
the stage's last legalization. The balance cells and 500 to 700 hold buffers
went into a block whose padded utilization was 0.79 after placement (0.78 in
release 1.1), legalization moved cells up to 395 um, and setup went from
about 0 to -22 ns. Without the padding in the stage the same repairs ended at
+0.04 ns. The route stage had already dropped the padding for its own repair
for the same reason.

Routing
-------

The buffered variant failed global routing in antenna repair (GRT-0232, met1
at 77% and met2 at 74% before the diodes). The flow's variant routed
globally at 60.5% with no overflow and detailed routing ended with no
violation.

The build of the flow's recipe through ``make head-finish`` (commit 418909d,
whose ECO repairs timing after the leaf split) gave:

.. list-table::
   :header-rows: 1

   * - stage
     - setup ss, ns
     - hold ff, ns
     - cell area, um2
   * - placement
     - -0.002
     - -0.204 (before the tree)
     - 302,599
   * - clock tree
     - +0.029
     - +0.093
     - 330,494
   * - global route, after repair
     - -0.350
     - +0.090
     - 
   * - global route, after antenna diodes
     - -2.604
     - +0.090
     - 338,906
   * - ECO, extracted, before repair
     - -2.161
     - +0.072
     - 
   * - final
     - -0.749 (TNS -5.53)
     - +0.068
     - 339,637

Release 1.1's partition ended at +0.443 ns and 369,003 um2, so the routed
partition is 8.0% smaller. Detailed routing ended with no violation and no
net over the antenna ratio. The tree put the registers 1.813 to 2.511 ns
behind the pin at ss (mean 2.138 ns, 523 hold buffers).

The antenna diodes of the route stage cost 2.25 ns of setup on the stage 4
path of ``tri_setup``, which the ECO's repair on extracted parasitics brought
back to +0.152 ns by its own estimate. After the ECO's routing the same path
is at -0.749 ns. It is launched from ``seed[8]_reg`` at 2.500 ns and captured
at ``correction4_q[5]_reg`` at 2.134 ns, so the gated stage 3 runs 0.37 ns
after stage 4 on the partition's tightest path. A trial of the same recipe
with the repair ahead of the leaf split and no margin ended at -0.141 ns.

A second round of the same ECO script on the routed database (a copy of
``5_2_eco.odb`` as its input) repaired the path to +0.170 ns by its estimate
and ended at -0.722 ns (TNS -5.36) once routed and extracted. The repair
resizes cells on this path against global-route estimates of the nets that
it changes, and the routed nets come out slower, so another round does not
close it. The stage 4 logic itself (the seed table and the product of
``mantissa3_q`` and ``seed``) is what the area mapping made slower, and the
ways on are to map it for delay or to balance the gates of stages 3 and 4 in
the tree.

Top on the smaller partition
----------------------------

``make top-finish`` was started on these views (the partition's timing view
from the final database at -0.749 ns). The floorplan derives the outline
from the abstracts as before, and the partition row still binds:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - on R20's partition
   * - partition side, um
     - 788.80
     - 718.08
   * - die, um
     - 3365.2 x 2692.2
     - 3082.32 x 2465.86
   * - die area, mm2
     - 9.060
     - 7.601
   * - utilization after placement (flow)
     - 57%
     - 62%
   * - top setup at ss after placement / after the tree, ns
     - +0.348 / +0.252
     - +0.781 / +0.990
   * - mean arrival at the top's registers at ss, ns
     - 4.741
     - 4.493
   * - top global route overflow
     - 76
     - 100

The release 1.1 column is the one-run build of ``v1.1`` made beside this
run. Pictures: the routed partition (``runs/images/head_raster_r20_final.png``)
and the placed top (``runs/images/ouzel_hmr_r20_place.png``). The gap under the partitions grows to 205.88 um, since the SRAM rows
keep their height.

The top then routed with no detailed-route violation. Its ECO's first pass
started at +0.452 ns setup at ss and +0.047 ns hold at ff, split 26 clock
buffers, added 304 slew cells and needed four antenna rounds (617 nets over
the ratio after its first route, 6 at the end). The second pass stopped in
detailed routing with DRT-0352 (input route guides are congested). The
narrower die leaves less room for the diodes and repair cells at the top,
where global routing already reported an overflow of 100 (release 1.1:
76), so the top's routing resources are the next item after the partition's
setup miss.

Area by unit and kind
---------------------

``make area-report`` (with ``--levels head_raster``) on the build above,
against run R19's figures of release 1.1. The kinds come from the analysis
synthesis, which now repeats the carry split and the clock gates and lies
4.7% above the flow's netlist (R19: 7.7%).

.. list-table:: head_raster, um2 (cells)
   :header-rows: 1

   * - unit
     - release 1.1, synthesis
     - R20, synthesis
     - release 1.1, routed
     - R20, routed
   * - ``u_tri_setup``
     - 129,624 (19,642)
     - 113,650 (17,654)
     - 144,582
     - 138,877
   * - ``u_cell_traverse``
     - 83,459 (13,614)
     - 62,765 (9,117)
     - 90,637
     - 76,782
   * - ``u_tri_fifo``
     - 40,857 (3,647)
     - 37,605 (2,703)
     - 53,909
     - 52,681
   * - ``u_profile_in``
     - 35,047 (4,317)
     - 26,707 (2,049)
     - 42,216
     - 40,116
   * - ``u_cell_out``
     - 9,078 (1,181)
     - 6,985 (597)
     - 11,116
     - 10,451
   * - ``u_height_interp``
     - 2,111 (288)
     - 1,356 (102)
     - 2,370
     - 2,167
   * - other and unattributed
     - 534
     - 526
     - 24,173
     - 18,563
   * - total
     - 300,710 (42,734)
     - 249,594 (32,258)
     - 369,003
     - 339,637

.. list-table:: head_raster by kind, um2
   :header-rows: 1

   * - kind
     - release 1.1, synthesis
     - R20, synthesis
     - release 1.1, routed
     - R20, routed
   * - flops and clock gates
     - 111,507
     - 112,032
     - 111,507
     - 112,032
   * - multipliers and adders
     - 129,389
     - 110,358
     - 124,125
     - 110,066
   * - multiplexers
     - 56,161
     - 24,110
     - 52,328
     - 24,057
   * - other logic
     - 3,652
     - 3,093
     - 3,430
     - 3,062
   * - scan replacement
     - 
     - 
     - 34,752
     - 34,752
   * - repair buffers and upsizing
     - 
     - 
     - 14,231
     - 24,144
   * - clock tree
     - 
     - 
     - 12,625
     - 18,962
   * - antenna diodes
     - 
     - 
     - 3,769
     - 2,250
   * - taps and end caps
     - 
     - 
     - 12,237
     - 10,311

The gates took 32,000 um2 of multiplexers out and the area mapping 19,000
um2 of operator logic. Routing gave back part of it: repair grew by 9,900
um2, most of it in ``tri_setup``, and the clock tree by 6,300 um2 with 44
more gated groups and their balance cells.

What was not done
-----------------

The partition misses setup at ss by 0.749 ns, so it does not sign off yet.
The top has not been built through its clock stages on the smaller
partition, so the top's timing, the flat checks, sign-off of both levels,
power at the workload and a release are open. Hold buffering grew from
314 to 530 cells at the tree stage, since the gated groups spread further.
The zero-wire figures of the three unbuffered netlists are set by fanout
that placement buffers (``l0_area_q`` in traversal) and say nothing of
their logic depth.
