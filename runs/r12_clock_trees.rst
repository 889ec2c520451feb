R12 Clock trees of both levels, port budgets and slew correlation
=================================================================

R12 rebuilt the partition's clock tree, split its crowded clock leaves in
the ECO, rebuilt the top's tree around the new partition view, and added two
measurements to the top: the port budgets between the levels and the
correlation of estimated and extracted slew. Every build ran with
``NUM_CORES=4`` and the eight routing and ECO threads that the settings pin.

The build folder of the first R12 runs was lost with its machine before the
top had finished. Both levels were then built again from the committed files
into an empty build folder (``make head-finish head-views``, ``make
top-finish top-abstract``, ``make signoff-head``, ``make signoff-top``); the
figures below come from that rebuild unless a line names an earlier trial.

Partition clock tree
--------------------

Cause. The clock pin of ``head_raster`` is on its south edge, and the sixteen
synthesized clock gates stand beside it, next to their enable logic. Left to
the tree builder, the gates were sinks of the register tree: the clock ran
about 350 um north to a root at the centre, came back south to the gates at
1.25 to 1.5 ns, and went north again through each gate's own subtree. Every
gate was an ``sdlclkp_1``, which gave the first buffer of its subtree half a
nanosecond of delay at ss. Registers were clocked 2.486 to 3.196 ns behind
the pin at ss after the tree (R11), against the plan's 1.8 ns.

Fix (commit cf8d16e). A ``clkbuf_16`` at the pin (``clock_pin``) drives the
sixteen gates directly, now ``sdlclkp_4``, and one ``clkbuf_16`` root for the
ungated registers of each quadrant (``clock_quadrant_0`` to ``_3``), placed
at the centre of its registers. The builder makes trees only below these
roots and gates (``clock_tree_synthesis -clk_nets``), with clusters of up to
50 registers within 100 um, which took one level out of the quadrant trees.

Trials on R11's placed partition, judged at the tree stage at ss with the
SDC's input drive: the builder's own tree gave a mean register arrival of
2.926 ns; the gates on the pin buffer, ``sdlclkp_4`` and the quadrant roots
gave 2.391 ns, with 90% of the registers inside 0.23 ns. In the flow, after
the tree stage's balancing and repair, the mean is 2.279 ns and the range
2.026 to 2.557 ns (R11: 2.802 ns, 2.486 to 3.196 ns).

Clock leaves. Leaves of up to 50 registers within 100 um gave 1,009 register
clock pins over the specification's 150 ps of clock slew at tt once routed,
which failed the partition's ``clocks`` check. The partition's ECO (commit
22ac69a) gives each leaf with more than 30 registers a twin on the same
input, placed at the centre of the farther half of its registers, which it
then drives. 60 leaves were split. The ``clocks`` check then passed.

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R11 (a834686)
     - R12 (22ac69a)
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup / hold at sign-off (ns)
     - +0.620 / +0.075
     - +0.799 / +0.063
   * - power at the workload (mW)
     - 38.077
     - 35.447
   * - clock tree paths in the ss view, ``clk`` to registers (ns)
     - 2.209 to 2.680
     - 2.138 to 2.440
   * - die area (um2)
     - 622,210
     - 622,210

The partition's sign-off summary is ``runs/signoff/head_raster_func_shift.txt``.

Top clock tree
--------------

The top's tree stage was rebuilt around the new partition view
(uncommitted trials first, then the flow of this run's commit):

* The four partition ``clk`` pins are levelled: a pin more than 0.10 ns
  ahead of the latest gets a ``clkbuf_8`` 6 um south of it, one a round, up
  to three rounds. The builder had reached them up to 0.21 ns apart (R11).
  A tolerance of 0.05 ns overshot, since one buffer adds 0.2 to 0.3 ns.
* ``core_clk_out`` is driven by a ``clkbuf_16`` beside the register tree's
  buffer whose arrival, with both buffers and an allowance for the wire,
  comes nearest the registers' mean, and by a ``clkbuf_8`` 8 um inside the
  pin. The tree stage chose ``clkbuf_1_0_0_core_clock``, 0.207 ns from the
  mean by that estimate.
* After the tree's repairs, registers that repair moved off their leaf
  are reconnected to the nearest leaf of the same clock root, and the ECO
  does the same on extracted parasitics before each of its repairs.

Tree-stage figures at ss (``clock balance`` lines of the tree stage's log):

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion, ns
     - skew, ns
     - kept
   * - R11's tree on R11's partition view
     - 5.678
     - 1.129
     - 
   * - (a) one tree, pins levelled to 0.05 ns
     - 5.809
     - 1.152
     - no: the levelling overshot
   * - (b) twelve regional roots (4 x 3), no pin levelling, on an earlier
       placement
     - 5.521
     - 1.335
     - no: skew
   * - (c) regional roots, pins levelled to the latest region
     - 6.039
     - 1.327
     - no
   * - (d) regional roots, pins levelled to the mean
     - 6.039
     - 1.544
     - no: the gated entry registers of ``u_retire.u_output`` on far-sink
       leaves came last, behind gates with 2.36 ns subtrees
   * - (e) one tree, pins levelled to 0.10 ns (the flow)
     - 5.765
     - 1.158
     - yes
   * - (f) (e) with branch levelling in rounds (below), on (e)'s placement
     - not reached
     - not reached
     - no: did not converge, stopped
   * - (g) (e) with branch levelling once from the root down
       (``flow/ouzel_hmr/trial_level_branches.tcl`` of commit 8d04357), on (e)'s placement
     - 6.313
     - 1.492
     - no: worse

In (e) the top's registers span 4.607 to 5.626 ns (mean 5.070), the
partitions' registers 4.773 to 5.174 ns, and the latest sinks are the read
ports of ``u_bank2`` and ``u_bank3`` (``clk1`` at 5.765 and 5.749 ns), 0.25
to 0.28 ns after their readers. A script that walks each leaf's path to the
root on (e)'s tree-stage database showed the cause of the spread:

* the latest leaves, at the east end of the bank row (about x 3,250 um,
  y 420 um, 5.58 to 5.63 ns), hang from ``clkbuf_5_21__f_core_clock``,
  1.1 mm east of its parent ``clkbuf_4_10_0_core_clock``, which stands with
  the two buffers above it (``clkbuf_3_5_0`` and ``clkbuf_2_2_0``) within
  100 um: three levels of 0.4 to 0.6 ns each that go nowhere, and two more
  (``clkbuf_1_1_0`` and ``clkbuf_1_1_1``) stand on one spot;
* the earliest, at 4.61 ns, are the gated entries of ``u_retire.u_output``:
  their gates hang on ``clkbuf_1_1_0_core_clock`` (2.38 ns), and their
  subtrees run 530 um east to their root and back.

Attempt (f) hung each branch whose registers all came more than 0.15 ns after
the top registers' mean from the buffer on its own path to the root (up to
four levels up) that lands them nearest the mean, and put a ``clkbuf_4``
ahead of each branch whose registers all came more than 0.15 ns before it,
one a round. Round 1 changed 40 branches (``clkbuf_5_21__f_core_clock``
moved up one level), round 2 changed 63 and round 3 78: hanging a branch one
level higher moves it by 0.4 to 0.6 ns, more than twice the tolerance, so
branches crossed the mean back and forth, and each round took about ten
minutes of parasitic estimates. The trial was stopped after round 3. 
Attempt (g) judged each branch once, from the root down, with timing
estimated again after each depth: a late branch was hung from the ancestor
whose input arrival predicted a landing nearest the mean without crossing it
by more than 0.15 ns, and an early one got as many ``clkbuf_4`` as its gap
needed at 0.20 ns each. It hung 40 branches and added 77 delay buffers
(depths 7 to 10), and the registers' mean rose from 5.056 to 5.180 ns. The
top's registers then spanned 4.821 to 6.313 ns: the prediction leaves out
the wire from a far ancestor to the branch and the load that each moved
branch adds to that ancestor, so some branches landed later than before.
Both levelling attempts work round the tree that the builder made. What the
paths show is that the builder's H-tree has stacked levels and a 1.1 mm last
hop; the next attempt builds the top's register tree from a planned trunk
(a few ``clkbuf_16`` roots along the bank row and the line-buffer row, each
at the centre of its registers, reached at equal times), as the partition's
tree now is, and lets the builder make only the trees below those roots.

Signal slew: estimates against extraction
-----------------------------------------

``make top-slew-correlation`` on R12's routed top (``6_route.odb``, before
the ECO) took the twelve nets with the worst extracted slew at ss and timed
each again on two estimates: from new global-route guides, and from
placement, which is what the placement stage's repair sees. Wire
capacitance in pF, slew in ns, span the half perimeter of the net's pins in
um:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - span
     - extracted cap / slew
     - global route cap / slew
     - placement cap / slew
   * - ``net7782``
     - ``sdfxtp_4``
     - 572
     - 0.2656 / 1.396
     - 0.2803 / 1.436
     - 0.0945 / 0.467
   * - ``net13011``
     - ``buf_4``
     - 351
     - 0.1938 / 1.263
     - 0.1659 / 1.052
     - 0.0692 / 0.459
   * - ``net12997``
     - ``buf_4``
     - 256
     - 0.2096 / 1.254
     - 0.1771 / 1.054
     - 0.0799 / 0.521
   * - ``net13014``
     - ``buf_4``
     - 378
     - 0.1922 / 1.243
     - 0.1601 / 1.014
     - 0.0727 / 0.479
   * - ``u_merge1.read_word[16]``
     - ``sdfxtp_4``
     - 473
     - 0.2227 / 1.159
     - 0.2184 / 1.098
     - 0.0778 / 0.405
   * - ``u_merge1.read_word[12]``
     - ``sdfxtp_4``
     - 500
     - 0.2435 / 1.151
     - 0.2145 / 1.010
     - 0.0823 / 0.410
   * - ``u_merge2.read_word[13]``
     - ``sdfxtp_4``
     - 593
     - 0.2206 / 1.112
     - 0.2066 / 1.004
     - 0.0975 / 0.469
   * - ``u_merge1.read_word[7]``
     - ``sdfxtp_4``
     - 487
     - 0.2286 / 1.099
     - 0.2055 / 0.988
     - 0.0801 / 0.413
   * - ``net13007``
     - ``buf_4``
     - 586
     - 0.2534 / 1.095
     - 0.1707 / 0.749
     - 0.0966 / 0.445
   * - ``net12991``
     - ``buf_4``
     - 370
     - 0.1810 / 1.087
     - 0.1604 / 0.961
     - 0.0798 / 0.521
   * - ``u_merge1.read_word[9]``
     - ``sdfxtp_4``
     - 519
     - 0.2265 / 1.078
     - 0.2136 / 1.010
     - 0.0854 / 0.423
   * - ``u_merge3.read_word[9]``
     - ``sdfxtp_4``
     - 549
     - 0.2282 / 1.078
     - 0.2068 / 0.975
     - 0.0904 / 0.446

The global-route estimate is within 20% of extraction, in capacitance and
in slew, on eleven of these twelve nets (1.436 against 1.396 ns on
``net7782``); on ``net13007`` it reads a third low (0.749 against
1.095 ns). The placement estimate gives 0.33 to 0.43 of the extracted wire
capacitance and under 0.53 ns of slew on all twelve, so the placement
stage's repair, the only electrical repair before the ECO, cannot see them.
The script reads the span and not the routed length, so it does not
separate how much of that factor is detour and how much is layer and
coupling. R11 found inside its ECO trial that the guides showed none of the
violations; on this database they show them. The drivers are ``buf_4``
cells and the ``sdfxtp_4`` read registers of the merge units, on one to
three loads and no antenna diodes.

What follows from it, not yet in the flow: electrical repair with
global-route parasitics at the global route stage (R11's attempt ran for
over 8 minutes without finishing its first pass, so it needs a bounded
form, such as repair on the nets over the limit only), and a placement
``max_wire`` derived for ss from the detour factor measured here instead of
600 um.

Top antenna stage
-----------------

The ECO's last antenna round left one net over the ratio, and the first top
sign-off of R12 failed ``antenna`` on it: ``net13508`` on met5 into
``u_head2/lb_rdata[5]``, ratio 16,209.60 against 12,867.56. It runs from a
``buf_4`` 420 um east of the pin, and its only gate is the partition pin,
with the 0.06 um2 that the run-time copy of the partition's abstract gives
it. A first form of the new antenna stage repeated the diode rounds with three
repair iterations a round: each iteration added 11 to 22 diodes beside the
pin, three rounds left the net over the ratio each time, and the stage was
stopped in its fourth. A second form
looked for a macro driver to buffer and found none, since the driver is a
top cell. The kept form (commit 9ae498c) gives each macro input on a net
still over the ratio a ``buf_4`` of its own at the pin, so the long wire ends
on the buffer's gate and the wire from the buffer to the pin is short; it
routed the two touched nets again and left no net over the ratio. The
sign-off's ``antenna`` check then passed.

Top sign-off
------------

``make signoff-top`` on R12's top after the antenna stage (flow at commit
9ae498c; summary in ``runs/signoff/ouzel_hmr_func_shift.txt``): SIGNOFF FAIL
on ``record`` alone, with ``electrical`` and ``clocks`` open. ``record``
failed on ``power_mw`` (246.30 against 256.66 recorded; the four partitions
now count 35.45 mW each instead of 38.08) and ``excepted_endpoints`` (552
against 572). Both follow from the new partition and its view, so the
figures were renewed with ``signoff run --only power,exceptions,constrained
--record`` and then ``--only slack,routing,placement,design,size --record``,
and ``runs/signoff.csv`` holds R12's figures. A first sign-off run of the
same top before the antenna stage failed ``antenna`` on ``net13508`` and was
stopped during ``drc``.

.. list-table::
   :header-rows: 1

   * - figure
     - R11 (a834686)
     - R12 (9ae498c)
   * - setup / hold at sign-off (ns)
     - +0.128 / +0.075
     - +0.080 / +0.088
   * - power at the workload (mW)
     - 256.66
     - 246.30
   * - slew pins over 0.75 ns at ss / tt
     - 217 / 2 (worst ``wire14675/A``, 1.278 ns)
     - 500 / 1 (worst ``wire14666/A``, 1.213 ns)
   * - clock pins over 150 ps at tt
     - 4 of 2,996
     - none
   * - port-register skew (limit 0.5 ns)
     - 0.486 ns
     - 0.870 ns (``u_bank3.csb1_reg`` at 5.567 ns, mean 4.697 ns)
   * - antenna nets
     - 0
     - 0 (after the antenna stage)
   * - top cell area (um2)
     - 215,779
     - 218,018
   * - global route overflow before / after repair
     - 46 (R09's)
     - 31 / 34

Worst slew at the SRAM inputs at ss on the final extracted top, which the
``[[timing.macro_pin]]`` entry holds to the SDC's 0.75 ns in place of the
view's 0.04 ns: ``addr0`` 0.820 ns (``u_bank3.u_macro/addr0[4]``), ``addr1``
0.649 ns, ``din0`` 1.104 ns (``u_bank0.u_macro/din0[26]``), ``csb0``
0.535 ns, ``csb1`` 0.455 ns, ``web0`` 0.469 ns; ``wmask0`` is tied
(0.001 ns). ``addr0`` and ``din0`` are among the ``electrical`` misses.

Project checks on the final databases
-------------------------------------

Summaries in ``runs/signoff/r12_project_checks.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - R12
   * - scan shift, partition final netlist
     - PASSED, 2 chains (2,777 and 2,778 flops)
   * - scan shift, top final netlist with its partitions
     - PASSED, 9 chains (8 of 3,143 flops, 1 of 69)
   * - flat timing
     - FAILED: func ss -0.114 ns on 7 row output registers from
       ``row_ready`` (R10: -0.221 ns on 27); shift and ff pass; hold met
   * - clock insertion and skew
     - FAILED: 5.888 ns on 164 of 25,177 sinks (R10: 9,624), skew 1.412 ns;
       partitions' registers 4.897 to 5.353 ns, top's 4.477 to 5.888 ns
   * - port budgets
     - FAILED: 26 of 96 rows over budget, each covered by the partition's
       slack in its group (least sum +0.081 ns)
   * - figures
     - DONE: die 9.060 mm2, partition 0.587 without taps and fill, channels
       30.00 um between partitions, 117.30 um between the SRAM rows
   * - four-state reset simulation
     - PASSED in the CI run on commit afe0450 (the RTL is unchanged since
       the freeze)

The route picture in ``runs/images/ouzel_hmr_final.png`` is of this run.
The bars down the middle of earlier pictures were the viewer's markers of
the supply pins: every met5 strap of the grid is a pin of ``VDD`` or
``VSS``, and the viewer marks each pin at its centre, so the markers of the
full-width straps stacked at the die's middle and those of the straps that
start east of the PLL a little east of it. The picture script now hides pin
shapes; the straps themselves are drawn as before.
