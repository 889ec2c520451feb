R18 Skew repair in the chain
============================

R18 puts the skew repair of run R17 into the top's chain as a stage of its
own, ``make top-skew`` (``flow/ouzel_hmr/skew.tcl``), between the slew stage
and finish, and takes each cause of release 1.0's skew miss where it arises.
Every run below rebuilt the top from its antenna stage in the development
build, on the partition of R15 (release 1.0's), with ``NUM_CORES=4`` and
eight router threads. The flat figures are ``make check-clock-insertion`` on
the finished top.

Causes
------

Release 1.0's flat check (R16's figures) gave 0.989 ns of skew: the top's
registers spread from 4.497 to 5.407 ns, its SRAM clock pins from 4.519 to
5.133 ns, and ``u_head2``'s registers reached 5.486 ns. Reading the clock
paths of R16's final top showed three things.

* The tree stage levels groups by estimate with delay cells named
  ``*_delay_<round>_<n>`` (``clkbuf_4``). Once routed, some of those groups
  are the latest: ``u_head2``'s chain carries one (0.33 ns), ``u_head1``'s
  two, and the gated ``u_retire.u_output`` entries one each behind a
  ``clkbuf_16`` that drives 65 loads at 0.67 ns of slew, where the cell
  takes 0.63 ns. The partitions' pins arrived at 2.688, 2.899, 2.903 and
  2.757 ns.
* ``region_11``'s leaves and the far-sink leaves are early (4.50 ns), and
  ``core_clk_out`` comes off one of ``region_11``'s leaves.
* The partitions' registers sit their view's clock tree latency behind
  their pins (2.131 to 2.434 ns), times the SDC's late derate of 1.05,
  which the flat check applies to the partition's cells too. On u_head2
  that estimate is 0.027 ns short of the flat figure.

The stage
---------

Each pass reads a routed database and parasitics extracted from it. The
window's late edge is the latest partition pin plus the derated view
latency, and the aim is 0.70 ns of skew, with 0.05 ns of margin at both
ends. In order, a pass

#. makes late partition chains faster by taking level cells out (or giving
   them faster sizes), sizes the cells left to bring the chain nearest the
   target (the latest chain that has no level cell, ``u_head3``), and gives
   a chain more than 0.15 ns early a delay cell in front of its last stage;
#. brings ``core_clk_out`` to the middle of the partitions' registers by
   the same means on the level cells above it;
#. does the same for top groups later than the window's ceiling;
#. puts a delay cell in front of each top clock driver with a sink before
   the floor (a driver that also drives another clock cell first gets a
   ``clkbuf_16`` of its own for its sinks);
#. repairs hold, legalizes only new and resized cells, routes their nets
   again and runs diode rounds, with a buffer at a macro input for a net
   still over the ratio.

Two passes run with an extraction after each, then a step that upsizes the
driver of any net over the slew limit. A connection change drops a net's
parasitics in the timer, so the extracted ones are read again after each
round of changes; the siblings of a delayed driver had read up to 0.15 ns
early before that.

Runs
----

.. list-table::
   :header-rows: 1

   * - run, commit
     - change
     - latest register of u_head0 to u_head3, flat (ns)
     - skew, latest sink (ns)
     - ``core_clk_out`` against all sinks' mean (ns)
   * - release 1.0 (R16)
     - none
     - 5.271 5.482 5.486 5.339
     - 0.989, 5.486
     - +0.128
   * - R18a, 692e232
     - the stage as above, without a cell in front of a chain's last stage
     - 5.322 5.150 5.285 5.339
     - 0.671, 5.339
     - -0.090
   * - R18c, b1c5c60
     - a delay cell may replace a chain's last stage
     - 5.354 5.377 5.293 5.339
     - 0.709, 5.377
     - -0.148
   * - R18e, df4264e
     - a delay cell in front of the last stage of a chain more than 0.15 ns
       early (none was, in either pass)
     - 5.323 5.324 5.211 5.339
     - 0.671, 5.339
     - -0.116

In R18a the second pass found ``u_head1`` 0.08 ns late (the first pass's
estimate after taking a level cell out had been 0.11 ns early) and took its
last level cell out, which left the pin 0.24 ns before the latest. R18b
(2fc5d84) let the last stage take a smaller clock buffer, which moved the
pin by 0.03 ns at most. In R18c the last stage took a delay cell, which
leveled the pins in the stage's estimate (2.741 2.709 2.721 2.756) but gave
the partition's clock pin 0.175 ns of slew at ss; the partition's
registers then came 0.08 ns later than its view has them, and the skew rose
over the aim. R18d put the delay cell in front of the last stage but did so
for chains only 0.03 ns early, and no cell is faster than about 0.2 ns at
ss; its first pass overshot two chains by 0.15 ns and was stopped.

R18e is the chain that release 1.1 builds. Its first pass took 11 level
cells out (one each on ``u_head1`` and ``u_head2``, one above
``core_clk_out`` and eight over the ``u_retire.u_output`` entries), resized
the rest, and put 23 delay cells in front of early drivers (15
``clkbuf_2``, 5 ``clkdlybuf4s15_1``, 2 ``clkdlybuf4s18_1``, one
``clkdlybuf4s25_1``), one of them behind a ``clkbuf_16`` of its own for the
registers of the leaf that also drives ``core_clk_out``. Hold repair added
64 cells, and one net into ``u_head0/lb_rdata[1]`` stayed over the antenna
ratio after four diode rounds and got a ``buf_4`` at the pin. The second
pass added 3 ``clkbuf_2`` and 33 hold cells, and the resize step found no
net over the slew limit. The stage took 1,600 s, beside another build. The stage's own estimate after the second pass was 4.668 to
5.312 ns. From the flat check on R18e:

::

   sinks                      count  min, ns  max, ns mean, ns   spread
   top registers               2941    4.668    5.237    4.953    0.569
   top srams                     16    4.693    5.133    4.898    0.440
   u_head0 registers           5555    5.005    5.323    5.198    0.318
   u_head1 registers           5555    5.007    5.324    5.200    0.318
   u_head2 registers           5555    4.894    5.211    5.086    0.318
   u_head3 registers           5555    5.022    5.339    5.214    0.318
   all sinks                  25177    4.668    5.339    5.149    0.671
   forwarded clock core_clk_out at core_clk_out_buffer/X: 5.033 ns, +0.080 ns against the
   top registers' mean (4.953), -0.116 ns against all sinks' mean (5.149)
   CLOCK INSERTION PASSED: 25177 sinks, latest 5.339 ns (limit 5.500), skew 0.671 ns (limit 0.800)

Skew (0.671 ns) and insertion (5.339 ns) meet the aims of 0.70 and
5.40 ns. Three partition pins lie within 0.016 ns of one another, but
``u_head2``'s is 0.128 ns early: its chain lost its only level cell, and a
delay cell in front of its last stage would add at least 0.2 ns, so the
0.05 ns that was aimed at is not met there. ``u_head3``'s chain has no level
cell and sets the late edge; nothing here makes a chain faster by its
drivers, layers or route.

Flat timing (``make check-flat-timing``) passes in all four sessions: func
ss setup +0.304 ns and hold +0.299 ns, ff hold +0.078 ns, shift ss setup
+6.293 ns. The worst setup path is still ``row_ready`` into
``row_data[61]_reg`` (R16 +0.232 ns), whose capture register now comes
later. ``make top-port-budgets`` gives 96 of 96 rows within.

Cell area
---------

The ``record`` figure of the top's cell area, 218,018 um2, dated from run
R12. R15 renewed only the figures of the checks that it ran with
``--only``, and its top already had 222,248 um2 (R16 222,178), inside the
2% band. So R17's 61 clock cells added 532 um2 and not 4,690; the rest had
been there since R15. R18e's top has 223,549 um2, 1,371 um2 more than
release 1.0: 27 delay cells, one ``clkbuf_16``, 97 hold cells and one
antenna buffer, less 11 ``clkbuf_4`` level cells taken out.
``signoff run --only placement,routing --record`` and
``--only size,exceptions --record`` on R18e renewed the area and wire length
(2.126 m); the exception counts did not move (530 excepted endpoints).

Other checks
------------

The refactor of the antenna and slew stages into shared procedures
(``top::legalize_changed``, ``top::route_changed``, ``top::close_eco``,
``top::write_parasitics``) reran both: the antenna stage's database is
byte-identical to release 1.0's, and every figure the slew stage prints is
the same, while its databases differ in 128 bytes. A clean checkout
building the same commit gave a skew stage log and a final netlist identical
to R18e's. The sign-off of R18e's top is that of release 1.1.
