R08 Top rebuilt with bus ports and a stricter ECO
================================================

Run R07 left gatesim, power and IR drop unrun, because the top's synthesis
split its ports into bits, and its ECO stage lost 2 ns of setup to a
``clkbuf_1`` repeater that drove 1 mm of wire over the banks. On commit
d011e8f the top's synthesis keeps bus ports, and the ECO stage bars
``clkbuf_1`` and ``buf_1`` and repairs setup after its electrical repair.
The chain (``make top-finish``) ran from synthesis on the partition's views
of R06, with the same floorplan and stages as R07.

.. list-table::
   :header-rows: 1

   * - figure
     - R07
     - R08
   * - final setup at ss, flow's extraction (ns)
     - -1.680
     - -0.128
   * - sign-off setup, worst (ns)
     - -1.792 (21 endpoints)
     - -0.223 (2 endpoints)
   * - sign-off hold, worst (ns)
     - +0.017
     - -0.008 at tt (1 endpoint)
   * - slew / capacitance pins at ss
     - 1,026 / 87
     - 961 / 37
   * - antenna nets
     - 4
     - 8
   * - flat timing, func ss setup (ns)
     - -2.166 (23 endpoints)
     - -0.641 (8 endpoints)
   * - insertion delay, skew (ns)
     - 5.851, 1.500
     - 5.899, 1.561
   * - power at the workload
     - not run
     - 256.2 mW
   * - sign-off checks passed
     - 19
     - 21, and gatesim, power and ir pass but for their old pending rows

``signoff run signoff/ouzel_hmr.toml --record`` on this database reads
SIGNOFF FAIL: 21 checks pass, lvs and the gate-level runs among them.
Gatesim, power and ir failed only because ``signoff/pending`` still held
their R07 rows, which are now removed. Six checks are open, each with its
R08 figure in ``signoff/pending``: routing (the three markers at the PLL
halo), antenna, drc (the m4.1 marker at ``u_head3``), slack, clocks and
electrical. The summary is in ``runs/signoff/ouzel_hmr_func_shift.txt`` and
the figures in ``runs/signoff.csv``.

The electrical misses are mostly long top nets and the antenna diodes on
them: the worst slew pin is a diode at 2.86 ns, and ``wire15163`` drives
348 fF against 181. The ECO's setup repair found no violation, because it
timed new nets without parasitics, so two row output paths still miss by
0.22 ns.

The top's netlist now has bus ports, so the scan bench connects each bus
once (``scripts/scan_shift_top.tcl``). ``make check-scan-top-final`` then
reads SCAN SHIFT PASSED: 9 chains on this run's ``final.odb`` with the
partition's. Flat timing and clock insertion were run on the same
databases (figures above).
