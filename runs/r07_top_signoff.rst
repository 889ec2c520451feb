R07 Top level to GDS and its sign-off run
=========================================

The top goes from its netlist to GDS with ``make top-finish top-abstract``,
on the partition's final views and layout of R06: synthesis, floorplan,
power grid, placement with scan, clock tree, global route, detailed route,
an ECO stage on the routed database, the finish stage, and one timing view
a corner. Figures are from that chain on commit 75e6f95, four threads up to
detailed routing and eight in the ECO stage.

Scan
----

The top's own flops become scan flops at the floorplan, except the two flops
of the lock synchronizer in the reference-clock domain, which test mode does
not need. After global placement the chains are stitched by location: chain
k runs from ``scan_in[k]`` through partition chain k mod 2 of
``u_head(k/2)`` and then through an eighth of the top's 2,925 core flops to
``scan_out[k]`` (3,142 to 3,144 flops a chain), and the 69 APB flops form
chain 8. Each share is walked one gap between macros at a time, so that a
chain crosses an SRAM once. A synchronizer's first stage is always followed
by its second, so no chain ends on a first stage. ``make check-scan-top``
flushes a pattern through all nine chains of the final netlist, with the
partitions as their own final netlists.

Placement and routing
---------------------

R04's overflow over ``u_bank2`` was in gcells of zero capacity over the
SRAMs, where only met5 passes: the placer had packed about 600 cells of the
merge logic and the write registers into the read column of ``u_bank2`` and
``u_bank3``, and their nets crossed the banks. The read registers of each
bank pair are now moved into their read column after placement with a soft
blockage over it. The first chain order added one bank crossing per band
(2,694 overflow) before the zone order.

Clock tree
----------

The tree builder stopped in its latency balancer (signal 11) and skipped the
PLL's net (CTS-0122), so the tree is built in steps. The SRAM and partition
clock pins leave the net, root buffers are placed beside the PLL, and the
builder makes the register tree without insertion delay. The clock gates
(``sdlclkp_4``) hang from the tree buffer whose arrival brings their
registers nearest the ungated mean. The partitions get a branch of their
own, delayed until their registers, by the view's internal latency, meet
the top's registers. Each SRAM clock pin gets a ``clkbuf_8`` of its own,
fed from the ungated leaf whose arrival comes nearest its readers' mean. A
first version took gated leaves too, which put ``u_bank3``'s port 0 on the
clock of an output FIFO entry, and drove distant pins straight from the
leaf.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ss (ns)
     - hold ss / ff (ns)
     - other
   * - placement (ideal clocks)
     - +0.602
     - +0.463 / -1.085
     - 
   * - clock tree, after repair
     - +0.153
     - +0.398 / +0.092
     - 151 hold buffers
   * - global route, after repair
     - +0.039
     - +0.038 / +0.013
     - overflow 17
   * - detailed route (extracted, ECO stage's first read)
     - +0.341
     - +0.060 / +0.005
     - 6 router violations, 873 antenna nets
   * - final, after the ECO stage
     - -1.680
     - +0.187 / +0.028
     - 4 antenna nets

The ECO stage repaired 214 slew and 4 capacitance violations (125 cells
resized, 103 buffers), routed the signal nets again and put in 4,395 diodes
over four rounds (866, 81, 23 and 12 nets, then 4 left). It cost 2 ns of
setup. Its repair put weak repeaters (``clkbuf_1``) on long nets, and the
legalizer, which held every routed cell, could only place them at the edge
of the banks: ``wire15139`` sits at the west edge of ``u_bank2`` and drives
1 mm of wire over the banks to the row output register, with 5.1 ns of slew.
The worst path:

.. code-block:: text

     1    0.022    0.065    0.198   13.618 ^ place10621/X (sky130_fd_sc_hd__buf_12)
     1    0.282    5.132    3.850   17.468 ^ wire15139/X (sky130_fd_sc_hd__clkbuf_1)
     1    0.004    0.154    1.383   18.851 ^ place10620/X (sky130_fd_sc_hd__buf_4)
                                    -1.680   slack (VIOLATED)

Sign-off
--------

``signoff run signoff/ouzel_hmr.toml --record`` on this database reads
SIGNOFF FAIL. Its summary and figures were replaced by run R08's in
``runs/signoff/`` and ``runs/signoff.csv``. Nineteen checks pass, among them lvs
with the partition's layout in place, equiv, rtl, bench, coverage (99.224%
of lines, 98.63% of branches), mutants (28 of 30, 20 of 20), placement,
grid, macros, levels, constrained, sdc and exceptions.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure, crossings
     - failed on 16 unread ``apb_pwdata`` bits and on crossing entries
       that named RTL signals; both pass on the same database after the
       configuration lists the bits and names the launching flops
       (``--only crossings,structure``)
   * - gatesim, power, ir
     - not run: the top's netlists have bit-level ports
   * - slack
     - setup -1.792 ns at ss (21 endpoints), output setup -1.086 ns; hold
       +0.017 ns worst
   * - electrical
     - 1,026 slew and 87 capacitance pins at ss; 80 ``head*_data`` ports
       without a port buffer
   * - clocks
     - port-register skew 0.773 ns (0.5), clock pin slew 1,095 ps at tt on
       118 pins
   * - antenna
     - 4 nets
   * - routing
     - 3 met1 spacing markers at the PLL halo's edge
   * - drc
     - one m4.1 width marker on the east edge of ``u_head3``

Own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make check-flat-timing``)
     - func ss setup -2.166 ns (23 endpoints); func ff, shift ss and shift
       ff pass; hold met in every session (worst +0.019 ns, shift ff)
   * - clock insertion (``make check-clock-insertion``)
     - 4.351 to 5.851 ns at ss over 25,177 sinks; 9,712 sinks over 5.5 ns,
       skew 1.500 ns against 0.8
   * - scan shift (``make check-scan-top-final``)
     - SCAN SHIFT PASSED: 9 chains, on this run's ``final.odb`` with the
       partition's ``final.odb``

Each miss stood in ``signoff/pending`` until run R08 replaced the rows with its own figures.

Floorplan figures
-----------------

``make figures-final`` measures the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top die
     - 3365.20 x 2692.16 um, 9.060 mm2 (core 8.819 mm2)
   * - partition die
     - 788.80 x 788.80 um, 0.622 mm2
   * - partition utilization, without taps and fill
     - 0.599 in each of ``u_head0`` to ``u_head3`` (0.497 at floorplan)
   * - top utilization of the core less macros, without taps and fill
     - 0.052
   * - channels between partitions
     - 30.00 um
   * - channel between the bank and line-buffer SRAM rows
     - 117.30 um
   * - read columns between bank pairs
     - 60.00 um
   * - gap under the partitions
     - 360.92 um

Open
----

* Synthesis of the top now keeps bus ports, as the partition's does, for
  gatesim, power and ir, and the ECO stage bars weak repeaters. Run R08 is
  that build.
* Clock insertion and skew: the top's own tree is long (registers at 4.35 to
  5.88 ns at ss) because it is balanced to the partitions' registers, which
  sit 2.2 to 2.7 ns behind their clk pin. Meeting 5.5 ns needs a faster
  trunk to the partitions, on met4 and met5.
* Read-column registers are far from their clock leaf (clock slew).
* Head stream ports: the rows above the partitions could take port buffers.
* PLL halo: the root buffers need a keep-out of a few um from the halo.
