R13 Port budgets, the top's planned clock tree and slew repair at global route
==============================================================================

R13 gave the partition a budget for each port group from what the top
needed in R12, built the top's core clock tree from planned trunks instead
of the tree builder's H-tree, and added a bounded slew repair to the top's
global-route stage. Every build ran with ``NUM_CORES=4``.

Partition port budgets
----------------------

R12's port budgets found 26 of 96 group rows over at the top, each covered
by the partition's own slack. The partition's SDC (commit 8d6bf4d) now gives
each group the top's R12 figure and about 0.3 ns more where that exceeded
the old half period: 8.3 ns for ``in_*`` and ``in_ready`` (top side up to
7.84 ns), 9.9 ns for the cell and event outputs (up to 9.57 ns), 10.0 ns for
``scan_in`` (up to 9.82 ns) and 7.0 ns for ``rst_n`` and the configuration
(6.37 ns). Inputs whose earliest arrival came within 0.1 ns of the mean
clock at ff are held 0.1 to 0.25 ns before it, and every output holds 0.3 ns
after it (``low_row`` needed 0.11 ns).

The first partition build with these budgets (R13a) missed setup at sign-off
by 0.002 ns, ``scan_in[0]`` to ``step_limit_q[15]_reg/SCD`` through a
1.18 ns ``dlygate4sd3_1`` that hold repair had put there for a ``scan_in``
hold budget of 0.1 ns. The top's figure for that hold was 0.30 ns after the
mean clock, so ``scan_in`` was given 0.0 and 10.0 ns (R13b).

R13b then failed ``clocks`` at sign-off: 26 of 5,555 register clock pins over
150 ps at tt, all on one leaf of 26 registers in ``u_tri_setup``
(``clkbuf_leaf_3_u_tri_setup/stage_clk[7]``, 162.5 ps; 257 ps at ss). The
ECO split only leaves of more than 30 registers. It now also splits a leaf
whose extracted clock slew at ss is over 0.21 ns (commit 5ccffb7), which
split 57 leaves instead of 54 (R13c). R13c was built from R13b's routed
database by the ECO and finish stages of that commit.

.. list-table::
   :header-rows: 1

   * - figure, partition sign-off
     - R12 (22ac69a)
     - R13c (5ccffb7)
   * - checks
     - SIGNOFF PASS, 29
     - 28 pass; ``record`` fails on setup slack alone, renewed after
   * - setup / hold (ns)
     - +0.799 / +0.063
     - +0.419 / +0.069
   * - clock pins over 150 ps at tt
     - 0
     - 0 (R13b: 26)
   * - power at the workload (mW)
     - 35.447
     - 35.469

The setup slack fell with the tighter budgets, as intended: the partition's
paths to and from those ports had over 3.9 ns of slack before.

Top clock tree
--------------

Cause (run R12's record). The builder's tree over the whole die stacked
levels within 100 um, hung the east end of the bank row on a 1.1 mm last
hop, and clocked the gated ``u_retire.u_output`` entries from high in the
tree, so the top's registers spread over 1.0 ns at the tree stage.

Fix (commit 1c4f563, then the commits below). The tree stage builds the
top's core clock tree itself: k-means regions of the registers, a chain of
``clkbuf_16`` stages from the root to each region, gate group and partition
pin, leaf buffers at the centres of clusters of about 16 registers, and
levelling cells. The floorplan document describes it as it now stands.

Each attempt below ran the tree stage alone on R12's placed top
(``4_place.odb``) with R12's partition view, and is judged by the
``clock balance`` lines at the end of the stage (ss, placement parasitics):

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion, ns
     - skew, ns
     - top registers, ns
     - what it showed
   * - R12 flow (e)
     - 5.765
     - 1.158
     - 4.607 to 5.626
     -
   * - (a) 8 regions, chains of nine stages 500 um apart, builder trees below
     - not reached
     - not reached
     - 11.46 mean
     - a ``clkbuf_16`` stage takes 0.33 to 0.38 ns at ss whatever its wire;
       levelling towards a moving target with a guessed step overshot, stopped
   * - (b) chains of four stages 1,200 um apart, fixed target
     - 5.592
     - 0.907
     - 4.685 to 5.592
     - the four equal chains reached the partition pins 2.07 to 2.81 ns,
       since the stage delay still follows the segment length
   * - (c) 18 regions, gate groups split by place, partition chains levelled
     - 5.994
     - 0.939
     - 5.120 to 5.994
     - registers that the far-sink step moved to another region's leaf
       kept counting with their old region
   * - (d) groups counted by their tree after that step, target no earlier
       than the partitions' middle
     - 5.792
     - 0.892
     - 5.143 to 5.792
     - builder trees below the regions hung some registers a level above
       the rest; buffers added for far registers put them a level below
   * - (e) first round one step short, far registers beside their old leaf
     - 6.759
     - 2.221
     - 4.538 to 6.759
     - a ``clkbuf_4`` put at a gate, ahead of a group buffer 800 um away,
       took on that wire and moved its group by 0.7 ns
   * - (f) own leaves of 24 registers, group delay cells at the group buffer
     - 5.783
     - 0.967
     - 4.816 to 5.403
     - 0.767 ns before repair; leaves of 24 had 0.16 to 0.23 ns of clock
       slew at ss, and 913 registers left them
   * - (g) leaves of 16 registers
     - 5.509
     - 0.700
     - 4.809 to 5.316
     - the latest sinks were the read ports of ``u_bank0`` and ``u_bank1``
       (``clk1`` 5.509 ns)
   * - (h) SRAM allowance 0.45 ns
     - 5.521
     - 0.689
     - 4.831 to 5.317
     - every leaf arrives near the mean, so a later choice of leaf cannot
       make the pin earlier
   * - (i) SRAM clock pins may hang on a region root (commit 1c4f563)
     - 5.359
     - 0.517
     - 4.841 to 5.359
     -

The first tree attempts (a) to (i) ran on R12's placement. The flow of
commit 1c4f563 then ran on R13's own placement, and global routing
overflowed (limit 100), so each fix below was judged at the global-route
stage:

.. list-table::
   :header-rows: 1

   * - tree stage
     - insertion / skew at the tree stage, ns
     - global-route overflow
     - what it showed
   * - commit 1c4f563
     - 5.398 / 0.630
     - 282
     - met3 and met4 over capacity round the root: 279 levelling cells,
       137 clock cells within 200 um of it; all regions were levelled to
       the gated groups, which come 1.2 to 2 ns after the ungated regions
   * - ungated regions share four ``clkbuf_16`` at the root first
     - 5.335 / 0.667
     - 150
     - 186 levelling cells; a second pile of 112 round the ``u_regs`` gates,
       each of whose 16 groups was levelled alone
   * - chains levelled first, a gate group once for all its gates
     - 5.231 / 0.580
     - 190
     - the chains' own stages: straight chains put stages on the SRAMs'
       edges and in the read column of ``u_bank0`` and ``u_bank1``
       (met4 48 over at x 600 to 800 um, y 600 to 800 um)
   * - levelling cells ahead of each chain's second stage, chains along
       the channels (R13c's views)
     - 5.400 / 0.558
     - 88 before repair, 59 after
     - passed; but the slew repair put ``buf_6`` cells on the nets of the
       four retire entry gates (1.5 ns of slew at ss), and hold fell to
       -1.037 ns at ss
   * - the repair leaves clock nets alone, one stage every 900 um
     - 5.607 / 0.553
     - not run (stopped)
     - five stages brought the partition pins to 3.1 ns, and the top was
       delayed to meet them
   * - gate chains two stages shorter, a ``clkbuf_16`` after each retire
       gate, 1,200 um again (commit 0a4899a, the flow)
     - 5.400 / 0.582
     - 66 before repair
     - top registers 4.818 to 5.215 ns, partition pins 2.812 to 2.950 ns

Slew repair at global route
---------------------------

R12's correlation found that global-route parasitics track extraction on
long top nets while placement's estimate gives them a third to under half
of their wire capacitance. Repair on global-route parasitics routes the
whole design again after each buffer (about 7 s a net; an earlier plain
``repair_design`` there ran over 8 minutes without finishing). The stage now
lists the nets over the slew limit on global-route parasitics and repairs
only those, with ``rsz::repair_net_cmd`` on placement's estimate with the
signal wire capacitance scaled by 3. Trials on R12's tree-stage database
(commit 1c4f563's stage, before the clock nets were left out):

.. list-table::
   :header-rows: 1

   * - global-route stage
     - slew pins over at ss
     - worst slew (ns)
     - setup / hold at ss (ns)
     - overflow
   * - R12 (no electrical repair)
     - 188
     - 1.44
     - -0.250 / +0.247
     - 31 / 34
   * - repair with a 200 um wire limit, no scaling
     - 118
     - 1.80
     - -0.633 / +0.243
     - 31 / 45
   * - repair with capacitance scaled by 3 (kept)
     - 29
     - 1.30
     - -0.163 / +0.206
     - 31 / 66

Four of the 29 left were the partitions' ``in_ready`` outputs, which the top
cannot resize.

Top results
-----------

The top of R13 (flow of commit 454e2af, R13c's partition) was routed to GDS
and signed off; every figure below is from that run.

.. list-table::
   :header-rows: 1

   * - figure
     - R12 (9ae498c)
     - R13 (454e2af)
   * - sign-off
     - FAIL on ``record``; ``electrical``, ``clocks`` open
     - FAIL on ``record`` (excepted endpoints 538 against 552); 28 pass; ``electrical``, ``clocks`` open
   * - setup / hold at sign-off (ns)
     - +0.080 / +0.088
     - +0.333 / +0.058
   * - slew pins over 0.75 ns at ss
     - 500 (worst 1.213 ns)
     - 180 (worst ``u_bank0.u_macro/din0[27]``, 1.082 ns)
   * - register clock pins over 150 ps at tt
     - 0
     - 348 of 2,996 (worst ``u_bank0.din0[6]_reg``, 250.5 ps)
   * - insertion delay / skew, both levels (own check)
     - 5.888 / 1.412 ns
     - 5.548 / 0.985 ns (655 sinks over 5.5 ns, earliest the ``lb_rdata`` registers at 4.563 ns)
   * - flat timing (own check)
     - func ss -0.114 ns
     - passes in all four sessions
   * - port budgets (own check)
     - 26 of 96 rows over
     - 2 of 96 over: hold of ``rst_n`` and ``cfg_step_limit`` at ff, -0.026 and -0.047 ns
   * - scan shift, 9 chains (own check)
     - passes
     - passes
   * - power at the workload
     - 246.3 mW
     - 245.75 mW

Cause of what is left, as far as read: the ECO moved 449 registers onto
other leaves on extracted slew, and the leaves of 16 registers come out
slower once routed than at the tree stage, so clock pin slew at tt now
fails and the spread grew from 0.582 ns at the tree stage to 0.985 ns.
Leaves of fewer registers, or split in the ECO as the partition's are, are
the next step. The clock pin slew and the ``rst_n`` hold budget were not
analysed further in this run.
