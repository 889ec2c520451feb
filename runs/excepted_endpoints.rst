Excepted endpoints of the top
=============================

The top's ``excepted_endpoints`` figure moved between builds of the same RTL
and constraints (534 in R07 and R08, 572 in R10 and R11, 552 in R12, 538 in
R13, 530 since R15), and the ``record`` check failed on it in R12, R13 and
R15. Nothing in the project was changed for this trace, and the sign-off tool
was not run again.

How the figure is formed
------------------------

The ``exceptions`` check of the sign-off tool times each mode at its slow
corner (ss_100C_1v60) in an audit session. There the path exceptions are
read but not applied, the set_max_delay bounds are put in force, and for each
exception the timer is asked for every path end, min and max, that matches
the exception's ``-from``, ``-to`` and ``-through`` filter. The figure is the
number of distinct endpoint pins of each exception, added over all
exceptions of both modes. An endpoint under a set_max_delay and under its
set_false_path ``-hold`` partner is therefore counted twice, and the figure
is not a number of distinct pins. The fast and typical corners do not enter
it. On release 1.0 the counts are:

.. list-table::
   :header-rows: 1

   * - exceptions (bound and hold false path)
     - func
     - shift
   * - from ``rst_n``
     - 5 + 5
     - 14 + 14
   * - from ``apb_presetn``
     - 3 + 3
     - 48 + 48
   * - ``ref_clk`` to ``core_clk`` and ``apb_clk``
     - 3 + 3
     -
   * - ``apb_clk`` to the core clock (``core_clk``, ``scan_clk``)
     - 65 + 65
     - 63 + 63
   * - core clock to ``apb_clk``
     - 31 + 31
     - 30 + 30
   * - ``rst_n`` and ``apb_presetn`` to the outputs (false path only)
     -
     - 6
   * - total
     - 214
     - 316

A separate OpenROAD session (see Commands) repeated every one of these 21 counts on the
release database, 530 in all, and also repeated ``timed_endpoints`` (6,925
in func and 6,923 in shift, 13,848).

What moves it
-------------

To OpenSTA an endpoint is any pin that has fan-in and no enabled fan-out,
and not only a register's data pin. The DIODE pin of an antenna diode is
such a pin. In func, 5,248 of the release top's 5,256 diodes are endpoints,
as are ``_22337_/B`` and ``_11987_/A``, two NAND inputs whose outputs the
case analysis holds constant. A clock-to-clock exception matches only
endpoints that the named clock captures, so such a pin never counts there.
The two reset bounds have no ``-to``, however::

   set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
   set_false_path -hold -from [get_ports rst_n]

Every dead-end pin that ``rst_n`` or ``apb_presetn`` reaches then becomes a
path-delay endpoint with a required time, as the timer reports it::

   Startpoint: rst_n (input port)
   Endpoint: _22337_/B (internal path endpoint)
   Path Group: path delay

Each such pin adds 1 to ``timed_endpoints`` and 2 to ``excepted_endpoints``
in every mode that reaches it. The reset fan-out is 3 nets for each port in
func, but 37 nets for ``rst_n`` and 71 for ``apb_presetn`` in shift, where
test mode takes the resets straight to the flops across the die. The
antenna stage places diodes where the routing needs them, so the number on
those nets can change with every build while the constraints and the
registers stay the same. On the release top none of these 108 nets carries a
diode.

To show the effect, four diodes were added to the release database inside
one session (nothing was written to a file): one on ``net14240``, the output
of the ``rst_n`` input buffer, one on ``net11779`` in the shift fan-out of
``apb_presetn``, one on the crossing net from ``u_regs.hold_word[2]_reg/Q``
and one on the core net from ``u_regs.read_data_q[0]_reg/Q``. The lists of
excepted endpoints by exception then differ from the release's in exactly
these rows::

   func   set_max_delay:98    trace_diode_reset_port_func_shift/DIODE  max setup from rst_n
   func   set_false_path:100  trace_diode_reset_port_func_shift/DIODE  max setup from rst_n
   shift  set_max_delay:80    trace_diode_reset_port_func_shift/DIODE  max setup from rst_n
   shift  set_false_path:82   trace_diode_reset_port_func_shift/DIODE  max setup from rst_n
   shift  set_max_delay:84    trace_diode_reset_port_shift/DIODE       max setup from apb_presetn
   shift  set_false_path:86   trace_diode_reset_port_shift/DIODE       max setup from apb_presetn

The count went from 530 to 536 and ``timed_endpoints`` from 13,848 to
13,851. The diodes on the crossing and on the core net added nothing.

Builds compared
---------------

The builds whose sign-off output still exists all give 530. The other counts
survive only in the committed sign-off summaries of their runs.

.. list-table::
   :header-rows: 1

   * - build
     - excepted
     - timed
     - source
   * - R07
     - 534
     - 13,850
     - sign-off summary of R07
   * - R08
     - 534
     - 13,850
     - sign-off summary of R08
   * - R10, repeated by R11
     - 572
     - 13,869
     - sign-off summary of R11
   * - R12
     - 552
     - 13,859
     - sign-off summary of R12
   * - R13
     - 538
     - not kept
     - run record R13
   * - R15, record run
     - 530
     - 13,848
     - ``/var/cache/ouzel-build/signoff_record_top``
   * - R16
     - 530
     - 13,848
     - ``/var/cache/ouzel-build/signoff/ouzel_hmr``
   * - clean checkout of 8316b59
     - 530
     - 13,848
     - ``/var/cache/ouzel-clean/build/signoff/ouzel_hmr``
   * - release 1.0
     - 530
     - 13,848
     - ``/var/cache/ouzel-release/build/signoff/ouzel_hmr``
   * - R17 skew trial, first run
     - 530
     - 13,848
     - ``/var/cache/skew/signoff_top``
   * - R17 skew trial, 61 clock cells added
     - 530
     - 13,848
     - ``/var/cache/skew/signoff_top3``

The partition's figure is 0 in every build. In every pair of top builds
with both figures, the change of ``excepted_endpoints`` is exactly twice the
change of ``timed_endpoints`` (R08 to R10: +38 and +19, R10 to R12: -20 and
-10, R12 to R15: -22 and -11). That is what dead-end pins on the reset
fan-out give. Crossing registers would give the same ratio, but they are set
by the RTL, which has not changed since R07, and the equivalence check
matches every register of the final netlist to the synthesized one. The
databases of R07 to R13 no longer exist, so their diodes on the reset nets
could not be counted. For those builds the cause is inferred and not shown.

Ruled out
---------

* The constraints. Neither top SDC has changed since commit 6418ff3, before
  R07, and the checkout's SDC equals release 1.0's.
* Cells that the flow adds after placement (clock tree, hold and ECO
  buffers). The lists by exception are identical, pin for pin, on the
  release build's ``5_cts``, ``6_route``, ``6_2_eco``, ``6_5_hold`` and
  final databases, on R15's and on the skew trial with 61 added clock
  cells.
* Parasitics. The release database gives the same lists with and without
  its SPEF.
* Scan. No scan input or enable pin is in any list, and every chain stays
  in one clock domain.
* Names that depend on the flow. Every exception names ports or clocks, and
  none uses a wildcard or ``-through``.
* The partition's timing view. No ``head_raster`` pin is in any list, and
  the pins and arcs of an earlier trial view, written before R15 and kept
  in ``/var/cache/ouzel-build/trial_head``, equal those of the release view.
  Views of R07 to R13 were not available.

Fix
---

No fix was tried. Giving the two reset bounds and their hold false paths a
``-to`` list of the register pins and ports they are meant to reach would
keep diodes and other dead-end pins out of the count. The count would then
change once and must be recorded again. Otherwise, the figure should be
renewed whenever the antenna stage puts diodes on the reset nets, and a
count of those diodes beside each build would show when that happens.

Commands
--------

The scripts and their outputs are in ``/var/cache/excepted-trace``. Every
session used OpenROAD with one thread, at most four at a time, and read the
Liberty files that the sign-off sessions read (kit cells, SRAM and PLL at
ss_100C_1v60, and the partition's ss view of the release build).

* ``run.sh NAME DB SPEF VIEW`` runs ``count.tcl`` for each mode. It reads
  the database and SPEF, sources the mode's SDC from the project's root with
  ``SIGNOFF_ROLE=slow``, propagates the clocks, enables recovery, removal
  and gating checks, records the path exceptions without applying them,
  applies the set_max_delay bounds, and lists the endpoints of each
  exception with ``sta::find_timing_paths -path_delay min_max``. It then
  applies the rest and counts the timed endpoints.
* It was run on the release top's final database with and without SPEF, on
  its stage databases, on ``/var/cache/ouzel-build/top_trial/5_cts.odb``,
  on R15's record database and on that of the skew trial with 61 added
  clock cells, and with
  ``TRACE_EDIT=diodes.tcl`` for the added diodes.
* ``inspect.tcl`` and ``inspect2.tcl`` list the pins of the two NAND
  endpoints, their paths and the kinds of endpoint pins, and ``cones.tcl``
  lists the nets and diodes of the reset fan-out in each mode.
* The figures of the older builds were read with ``git show`` from the
  commits of runs R07, R08, R11, R12 and R15.

Not run: the sign-off tool itself on any database, a rebuild of an older
top, and the ``-to`` variant of the reset exceptions.
