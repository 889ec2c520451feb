R02 Bench, coverage and mutants
===============================

The twelve bench runs are run by ``signoff run signoff/ouzel_hmr.toml --only
lock,design,bench,coverage,mutants``. The partition is tested where it stands
(``dut.u_head0`` to ``dut.u_head3``), so its own configuration runs the same
bench.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - bench
     - profile_cycles
     - lines / branches
     - mutants (all / control)
   * - first RTL of both levels
     - d05672b
     - 16 of 16
     - 1,049
     - not run
     - pass, 6 survivors
   * - partition area rework
     - 54b4c48
     - 16 of 16
     - 1,088
     - 99.2% / 98.6%
     - 25 of 30 (fail) / pass
   * - stronger bench
     - 5b58df1
     - 16 of 16
     - 1,088
     - 99.2% / 98.6%
     - 28 of 30 / 19 of 20
   * - discard edge (top's draw)
     - 76c7747
     - 16 of 16
     - 1,088
     - 99.2% / 98.6%
     - 28 of 30 / 20 of 20

The first draw left the PLL bypass select, the reset synchronizer's test-mode
bypass, an event flop's reset and the flush's scan over heads 0 and 1 without
a test that failed. The bench now measures the core clock period from
``core_clk_out``, runs a test-mode segment in which ``rst_n`` must hold the
core at once with the PLL bypassed, lets heads 0 and 1 each set a flush
target, and plays a closed-row case in which the late cells are exact.

Three survivors remain:

* ``row_retire``: bit 5 of the oldest row's in-flight count stuck at 0. It acts
  only with 32 cells of that row in flight at the moment the row would retire,
  which is the limit of what the crossbar FIFOs and merge pipelines can hold.
  No bench run reaches it.
* ``row_retire``: the output FIFO still accepts a word during a discard. The
  extra word belongs to the row being cut off and carries its right data, and
  the interface specification does not say how many beats of a cut-off row may
  still leave, so there is nothing to count against.
* ``profile_in``: the ready register ignores a discard. A beat taken in the
  cycle of a discard is then dropped instead of refused. The discard pulse is
  internal to the top, and the beats that meet it are discarded either way, so
  no top-level port shows the difference.

Second round
------------

The discard-edge check at the end of ``test=startrow`` (``tb/README.rst``)
offers one header on every head so that it is taken one and then two cycles
before the head's ready falls after a ``START_ROW`` write. No counter may
move. It kills the ``profile_in`` survivor above (control draw now 20 of 20).
The two ``row_retire`` survivors stand, for these reasons:

* The in-flight count of one row can never reach 32. A cell counts from two
  cycles after it enters a crossbar FIFO until five cycles after it leaves,
  and a head can push only while its FIFO holds at most one cell, so each
  head has at most four cells counted and the four heads at most 16. A probe
  over all twelve runs saw 16 at most, 14 for the oldest row. The mutant
  cannot act, and the tool's proof did not finish within its time.
* The extra word is exactly what the correct design sends if the discard
  comes one cycle later. The interface specification gives no port-level
  bound on the words of a cut-off row (neither the output FIFO's depth nor its
  latency), so a check would have to invent one.

The partition's own draw (``signoff/head_raster.toml``), run on the same
bench, first caught 25 of 30 (83%, under the 85% bar) and 16 of 20. The bench
now also fails a workload above 1,100 cycles a profile, checks ``BAND_BASE``
at ``FLUSH_DONE`` (case ``flushhold``), and resets the core with every head's
cell queue full and no ``START_ROW`` write after it (case ``afterreset``).
That kills four more (27 of 30 and 18 of 20, commit bbb81d8). The five
survivors:

* 9: an inverted bit in edge 0's horizontal-edge test. Edge 0 is horizontal
  only in the second triangle of a pair, where setup makes it the top edge,
  which is never owned, so both versions agree.
* 22: ``lb_addr`` bit 5 stuck on the hold path of the address register. Every
  access loads the address in the cycle that drives ``lb_csb`` low, so the
  address changes only while the SRAM is deselected and ignores it.
* 23: a lane offset of 2, used only with ``LANES`` of 3 or more. The design
  has one lane.
* 98 and 100 (control): a pair without a triangle waits for room in the
  triangle buffer, and an end marker walks its box instead of taking one
  cycle. Both change only timing, and no port value differs in any run.
