R17 Skew repair of the routed top, a trial beside the chain
==========================================================

R17 is a trial on run R16's routed top (``6_5_hold.odb`` and its extracted
parasitics, top flow 8e789b8, partition as R15 at 9c18bb9). It does not
change the chain: release 1.0 is built without it. Every session ran with
``NUM_CORES=4`` and eight threads in the routers, as the settings pin.

Plan
----

``make top-clock-leaves LATEST_NS=5.486`` on R16's final top
(``runs/r16_clock_leaves.txt``) lists 32 of the top's 260 clock drivers,
with 381 sinks, before 4.686 ns, the floor of a 0.8 ns window that ends at
R16's latest sink (``u_head2``'s registers, 5.486 ns, from the flat check).
The partitions' own trees are left as they are: the window's late edge
stays where R16 has it, and the top's early leaves are delayed into the
window.

Stage
-----

``flow/ouzel_hmr/skew.tcl`` (``make top-skew-trial``, commits a9e5432 and
72ce895) reads a routed database and parasitics extracted from it. Each
clock driver of the top with a register or SRAM clock pin earlier than the
floor plus a margin of 0.05 ns (4.736 ns) gets a delay cell in front of its
input, at its place, so that it still drives its sinks as routed. The cell
is the first of ``clkbuf_2``, ``clkbuf_1``, ``clkdlybuf4s15_1``,
``clkdlybuf4s18_1``, ``clkdlybuf4s25_1`` and ``clkdlybuf4s50_1`` that brings
the driver's earliest sink over the floor in the stage's own timing. A
driver that also drives another clock cell gets the cell on its sinks'
side instead, from ``clkbuf_16``, ``clkbuf_8`` and ``clkbuf_4``, so that the
other cell is not delayed. Hold is repaired to the flow's margin, only new
and resized cells move in legalization, their nets are routed again, and
diode rounds follow.

First attempt: the forwarded clock moved
----------------------------------------

The first pass put a cell in front of all 49 drivers below 4.736 ns. Filled
and extracted, the flat check (``make check-clock-insertion`` on its
netlist and parasitics) read 0.803 ns of skew (4.683 to 5.486 ns), and
``core_clk_out`` left its buffer at 5.727 ns, 0.719 ns after the top
registers' mean (R16: 5.362 ns, +0.392). ``clkbuf_leaf_2_region_11_core_clock``
drives ``core_clk_out_driver`` beside 11 registers, so the delay cell in
front of it delayed the forwarded clock too. That attempt was set aside,
and the rule for drivers of other clock cells above was added.

Passes
------

.. list-table::
   :header-rows: 1

   * - step (``make`` target, database)
     - what it did
     - ss setup / ff hold after (ns)
   * - pass 1 (``top-skew-trial``, 6_6_skew.odb)
     - 49 drivers below 4.736 ns; 48 delay cells in front (9 ``clkdlybuf4s15_1``,
       35 ``clkbuf_2``, 4 ``clkbuf_1``) and one ``clkbuf_4`` behind
       ``clkbuf_leaf_2_region_11_core_clock`` on its 11 registers (4.714 ns in the stage's
       estimate, short of its floor); hold repair 1 cell; 72 nets routed again, detailed
       route 0 violations; 5 nets over the antenna ratio, 0 after one round
     - +0.297 / +0.081 (finish)
   * - flat check on pass 1
     - skew 0.807 ns (4.679 to 5.486 ns); ``core_clk_out`` 5.217 ns, +0.210 ns on the
       top registers' mean; 11 drivers of ``region_15_core_clock`` came in below the floor
     -
   * - pass 2 (``top-skew-trial`` with ``INPUT_DB=6_6_skew.odb``, the finished pass 1's
       parasitics, 6_7_skew2.odb)
     - 11 ``clkbuf_2``; no hold cell; 21 nets routed again, 0 violations; antenna rounds
       left 0 nets over, after 11 diodes on ``net12341`` (``place12341``, a ``buf_2``
       driving ``u_retire.low_row_early[44]_reg/D``)
     - +0.400 / +0.081 (finish)
   * - sign-off of pass 2 (``signoff run``, beside the chain)
     - ``electrical`` failed: 13 pins of ``net12341`` at 0.7531 ns against 0.75 at ss
     -
   * - resize (``top-skew-trial`` with ``STEP=resize``, 6_8_resize.odb)
     - ``place12341`` ``buf_2`` to ``buf_4``; 2 nets routed again, 0 violations, 0 nets over
       the antenna ratio
     - +0.400 / +0.081 (finish, ``top-skew-trial-finish``)

In all, 60 clock cells were added (9 ``clkdlybuf4s15_1``, 46 ``clkbuf_2``,
4 ``clkbuf_1``, 1 ``clkbuf_4``), one hold cell, and one buffer resized. The first pass's
finish and pass 2's ran ``flow/ouzel_hmr/finish.tcl`` with the trial's
folder as ``OUT_DIR`` and the pass's database linked as ``6_5_hold.odb``,
which ``make top-skew-trial-finish`` does by name since 72ce895; the
resize's finish ran through that target.

Project checks on the resized top
---------------------------------

* Clock insertion and skew (``make check-clock-insertion``, flat, ss):
  **passes**, skew 0.759 ns (4.727 to 5.486 ns) against 0.8, insertion at
  most 5.486 ns against 5.5. Top registers 4.727 to 5.407 ns (mean 5.015),
  top SRAMs 4.734 to 5.133 ns, partitions as R16. ``core_clk_out`` at
  5.221 ns: +0.206 ns on the top registers' mean, -0.018 ns on all sinks'
  mean (R16: +0.392 and +0.128).
* Flat timing (``make check-flat-timing``), on the resized top and on pass 2
  alike: passes in all four
  sessions, func ss +0.226 / +0.223 ns, func ff hold +0.078 ns, shift ss
  +6.291 ns (R16: +0.232 / +0.223, +0.070, +6.298).
* Port budgets (``make top-port-budgets``), on pass 2: 96 of 96 rows
  within.
* Scan shift at the top (``make check-scan-top-final``), on pass 2: 9
  chains flushed without error.

Sign-off of the resized top
---------------------------

``signoff run signoff/ouzel_hmr.toml`` on the resized top, beside the chain
(a checkout of a9e5432 whose ``build/ouzel_hmr/final.*`` are the trial's,
with R16's other files and the partition of R15 and its sign-off; summary in
``runs/signoff/r17_ouzel_hmr_trial.txt``): SIGNOFF FAIL on ``record`` alone,
30 checks pass, ``drc``, ``lvs``, ``antenna``, ``electrical`` (0 pins over),
``clocks`` and ``slack`` among them. Setup +0.442 ns, hold +0.075 ns,
246.9 mW at the workload. ``record`` fails on the cell area, 222,710 um2
against the recorded 218,020 um2 (within 4,360): the 61 cells added. The
record is the chain's, and was not renewed for a trial.

A sign-off of pass 2 before the resize failed ``electrical`` on 13 pins of
``net12341`` (0.7531 ns at ss against 0.75) and ``record``; its ``levels``,
``lvs`` and power read the partition as unsigned, since its sign-off was not
yet linked into the trial's build folder.

Not done
--------

The stage is not in the chain, and the release was built without it. To
take it in, the chain needs the two passes and the resize with an
extraction between each, as the slew stage has, and the record of the
top's sign-off renewed for its cell area. The window's late edge comes
from the flat check of the run before (``LATEST_NS``); in the chain it
would have to come from the partition's own tree and the top's arrivals at
the partition pins.
