Ouzel-HMR interface specification
=================================

Ouzel-HMR turns the laser-line profiles of four heads into one height map of
the belt. Each head's profile stream enters its own partition ``head_raster``,
which forms a triangle strip between the current and the previous profile and
interpolates a height at every grid cell centre that a triangle covers. The top
``ouzel_hmr`` merges the four cell streams into an 8-row band of the map,
keeping the highest height of each cell, and sends finished rows out on a
64-bit stream. This document gives everything that is seen at the ports and
registers, with enough detail to verify the design from it. The reference
model in ``model/`` implements the arithmetic below bit for bit.

Data formats
------------

All row arithmetic is modulo 4096 rows.

.. list-table:: Point and header beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - point
     - 15:0
     - height, unsigned
   * - point
     - 28:16
     - X, 9.4 fixed point grid columns (0 to 511.9375)
   * - point
     - 30:29
     - zero
   * - point
     - 31
     - valid flag (1 = valid point)
   * - header
     - 15:0
     - Y, 12.4 fixed point rows, modulo 4096
   * - header
     - 31:16
     - ignored

A header beat has the ``header`` sideband high. A profile is one header beat
followed by exactly 512 point beats, point ``i`` for ``i = 0..511``.

A grid cell holds 16 bits. The value 0 means no data, so every interpolated
height is clamped to 1..65535. Cell ``(col, row)`` has its centre at
``(col + 0.5, row + 0.5)``.

Below, positions are integers in sixteenths of a cell: ``x = X * 16`` (the raw
13-bit field) and ``y`` as defined in the strip section. The centre of cell
column ``c`` is at ``x = 16c + 8``.

Strips and triangles
--------------------

Let ``Yp`` be the raw 16-bit Y of the previous profile and ``Yc`` that of the
current one, and ``dY = (Yc - Yp) mod 65536``. The current profile forms a
strip with the previous one when ``0 < dY <= 64`` (up to 4 rows). Any other
header, the first header after a reset, after the head is enabled and after a
discard, and a header that arrives before the 512th point of the previous
profile, start a new strip: that profile forms no triangles and is counted in
``STRIP_BREAKS``. Point beats after the 512th are accepted and dropped.

A reset, a discard or a cycle with ``cfg_enable`` low (as registered at the
pin) starts a restart, which lasts until the next header is transferred. Each
beat belongs to the restart state of the edge at which it is transferred.
Point beats transferred during a restart are accepted and dropped and write
no cell, so a profile cut by a low ``cfg_enable`` ends at the last point
transferred before ``in_ready`` fell. Beats transferred before that edge,
including one taken at the last edge with ``in_ready`` high, drain as usual.

Within a strip the base row is ``B = Yp >> 4`` (modulo 4096). Vertex
``y`` is counted from ``B`` in sixteenths of a row: previous-profile points
have ``y = Yp & 15`` and current-profile points ``y = (Yp & 15) + dY``
(0 to 79).

With ``p[i]`` the points of the previous profile and ``c[i]`` those of the
current one, point ``c[i]`` for ``i = 1..511`` closes two triangles, in this
order and with the vertices in this order:

* T1 = ``(v0, v1, v2) = (p[i-1], p[i], c[i-1])``
* T2 = ``(v0, v1, v2) = (p[i], c[i], c[i-1])``

Masking
-------

A triangle is dropped, and counted in ``TRIS_DROPPED``, when any vertex has its
valid flag clear, when ``|h_a - h_b| > STEP_LIMIT`` for any of its three
vertex pairs, or when ``det = 0`` (below). A dropped triangle writes no cell.

Coverage rule
-------------

With ``(x_k, y_k)`` the vertices, the edges are ``e0 = v1 -> v2``,
``e1 = v2 -> v0`` and ``e2 = v0 -> v1``. For an edge ``a -> b`` and a point
``P``::

   E(P) = (x_b - x_a) * (P_y - y_a) - (y_b - y_a) * (P_x - x_a)
   det  = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
   s    = sign(det)

The centre ``P = (16c + 8, 16r + 8)`` (``r`` counted from ``B``) is covered
when, for every edge, ``s * E(P) > 0``, or ``E(P) = 0`` and the edge owns it:
``s * (y_a - y_b) > 0``, or ``y_a = y_b`` and ``s * (x_b - x_a) > 0``.

This is the half-open rule: a centre on an edge is covered exactly when the
point moved by an infinitely small step right, and a still smaller step up,
lies inside the triangle. A centre on a lower horizontal edge or on a left
edge is inside, and one on an upper or right edge is outside. Two triangles
that share an edge never both cover a centre on it, and profiles at half-row Y
(10.5, 11.5, ...) write exactly one row per strip.

Only centres inside the half-open box ``xmin <= 16c + 8 < xmax`` and
``ymin <= 16r + 8 < ymax`` can be covered, which gives the candidate columns
``(xmin + 7) >> 4`` to ``((xmax + 7) >> 4) - 1`` and the candidate rows
``(ymin + 7) >> 4`` to ``((ymax + 7) >> 4) - 1``. A covered cell is written
at row ``(B + r) mod 4096`` and column ``c``.

Height interpolation
--------------------

Every quantity below is an exact integer; ``>>`` on a signed value rounds
towards minus infinity.

.. code-block:: text

   dx1 = x1 - x0   dy1 = y1 - y0   dh1 = h1 - h0
   dx2 = x2 - x0   dy2 = y2 - y0   dh2 = h2 - h0
   nx  = dh1 * dy2 - dh2 * dy1
   ny  = dh2 * dx1 - dh1 * dx2

   # reciprocal of a = |det|, 1 <= a < 2^21
   L   = floor(log2(a))                     # 0 .. 20
   m   = (a << (20 - L)) >> 5               # 2^15 <= m < 2^16
   idx = (m >> 9) & 63
   r0  = floor(2^31 / (32768 + 512 * idx + 256))    # seed table, 64 entries
   t   = (2^32 - m * r0) >> 14
   r1  = (r0 * t) >> 15                     # about 2^(18 + L) / a

   gx  = sat24((s * nx * r1) >> (10 + L))   # height per 1/16 column, 8 fraction bits
   gy  = sat24((s * ny * r1) >> (10 + L))   # height per 1/16 row, 8 fraction bits

   # at a covered centre (cx, cy) = (16c + 8, 16r + 8)
   acc = gx * (cx - x0) + gy * (cy - y0)
   h   = clamp(h0 + ((acc + 128) >> 8), 1, 65535)

``sat24`` clamps to ``-2^23 .. 2^23 - 1``. ``s * nx * r1`` is formed exactly
before the shift.

Partition ``head_raster``
-------------------------

Every port is registered inside the partition next to its pin, and no path
runs from an input to an output. The parameter ``LANES`` (1 to 4) sets the
number of candidate centres that traversal tests per cycle; the top uses the
default.

.. list-table:: Partition ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_header``
     - in, out, in, in
     - 1, 1, 32, 1
     - north
     - profile stream, valid/ready
   * - ``lb_csb``, ``lb_web``, ``lb_addr``, ``lb_wdata``
     - out
     - 1, 1, 9, 32
     - south
     - line buffer port 0: select and write enable (active low), address, data
   * - ``lb_rdata``
     - in
     - 32
     - south
     - line buffer read data
   * - ``cell_valid``, ``cell_col``, ``cell_row``, ``cell_height``
     - out
     - 1, 9, 12, 16
     - south
     - cell stream
   * - ``cell_ready``
     - in
     - 1
     - south
     - cell stream stop (see below)
   * - ``band_base``, ``band_valid``
     - in
     - 12, 1
     - south
     - oldest row of the band, and whether it is published
   * - ``low_row``, ``low_row_valid``
     - out
     - 12, 1
     - south
     - watermark
   * - ``idle``
     - out
     - 1
     - south
     - nothing inside the partition
   * - ``cfg_enable``
     - in
     - 1
     - south
     - head enable
   * - ``cfg_discard``
     - in
     - 1
     - south
     - one-cycle pulse: discard all state
   * - ``cfg_step_limit``
     - in
     - 16
     - south
     - masking limit
   * - ``evt_profile``, ``evt_strip_break``, ``evt_tri_dropped``, ``evt_cell_late``
     - out
     - 1 each
     - south
     - one-cycle event pulses for the counters
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - 1, 1, 2, 2
     - west
     - scan

Profile stream
~~~~~~~~~~~~~~

A beat is transferred at each rising edge at which ``in_valid`` and
``in_ready`` are both high. ``rst_n`` and ``cfg_enable`` are registered at the
pin, and ``in_ready`` is low from the second rising edge at which either is
sampled low. Beats transferred at the first two such edges drain after
``cfg_enable`` falls and are discarded after ``rst_n`` falls. Because
``cfg_discard`` is also registered at the pin, a beat transferred in the cycle
of the pulse or in the cycle after it is discarded with the rest, and
``in_ready`` is low in the cycle after that. A partition accepts one point every two cycles on average,
because the line buffer is read and written on alternate cycles.

Line buffer
~~~~~~~~~~~

The line buffer holds the previous profile's points at addresses 0 to 511.
``lb_*`` outputs come from registers and drive port 0 of the SRAM without
further registers, and the top registers the SRAM's read data once beside the
macro. If ``lb_addr`` is loaded at edge N with ``lb_csb`` low and ``lb_web``
high, the data are in the partition's own input register after edge N+3. A
write loaded at edge N is in the array before edge N+2.

Cell stream
~~~~~~~~~~~

Every cycle in which ``cell_valid`` is high carries one cell. ``cell_ready``
comes from a top register and is sampled by the partition. The partition sends
a cell only in a cycle that follows an edge at which its sampled
``cell_ready`` was high, so the top receives at most two cells after it lowers
``cell_ready``, and its input FIFO has room for them.

Band window
~~~~~~~~~~~

While ``band_valid`` is low the partition sends no cell. Otherwise, for a cell
of row ``R``, ``d = (R - band_base) mod 4096``: a cell with ``d`` from 0 to 7
can be sent, one with ``d`` from 8 to 2047 is held, and one with ``d`` from
2048 to 4095 is late. A late cell is dropped with an ``evt_cell_late`` pulse.
Cells leave in the order in which traversal produced them, so a held cell
holds the cells behind it.

Watermark
~~~~~~~~~

``low_row`` is the lowest row of any cell that the partition can still send.
The first accepted header with Y sets ``low_row = (Y + 7) >> 4`` (the first
row whose centre lies at or above Y) and raises ``low_row_valid``. When the
last cell of a profile has left the partition, ``low_row`` takes the value
``(Y + 7) >> 4`` of that profile. A profile cut short by a disable or an
early header ends when the next header is accepted. A later strip break can
therefore lower the watermark.
``low_row_valid`` is cleared by reset, by ``cfg_discard``, and when the
partition is idle with ``cfg_enable`` low. The watermark is past row ``r``
when ``(low_row - r) mod 4096`` lies in 1 to 2047.

``idle`` is high when the partition holds no beat, point pair, triangle or
cell, including a held cell, and no cell is being sent. A beat is held from
the edge at which it is transferred, so a beat that waits on the port with
``in_ready`` low does not keep ``idle`` low.

Control
~~~~~~~

``cfg_enable`` low stops the profile stream. What was accepted drains, and the
next profile after ``cfg_enable`` rises forms no strip. ``cfg_discard`` drops
every beat, triangle and cell inside the partition at once, without events,
and forgets the previous profile, so the next header starts a new strip.

Top ``ouzel_hmr``
-----------------

.. list-table:: Top ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``ref_clk``
     - in
     - 1
     - south
     - 25 MHz PLL reference; scan shift clock through the PLL bypass
   * - ``core_clk_out``
     - out
     - 1
     - north
     - 75 MHz core clock for the profile-extraction and DMA blocks
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous assertion
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - west
     - test controls
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9, 9
     - west
     - chains 0 to 7 in the core domain, chain 8 in the APB domain
   * - ``headN_valid``, ``headN_ready``, ``headN_data[31:0]``, ``headN_header``
     - in, out, in, in
     - 1, 1, 32, 1
     - north
     - profile stream of head N (0 to 3), above its partition
   * - ``row_valid``, ``row_ready``
     - out, in
     - 1, 1
     - east
     - row output, valid/ready
   * - ``row_data[63:0]``
     - out
     - 64
     - east
     - four cells, lowest column in bits 15:0
   * - ``row_number[11:0]``, ``row_last``
     - out
     - 12, 1
     - east
     - the row of the beat, and its last beat
   * - ``apb_*``
     - 
     - 
     - west
     - APB slave, 12-bit address, on ``apb_pclk`` and ``apb_presetn``
   * - ``VDDA`` (two pins)
     - supply
     - 
     - south
     - 1.8 V analog supply of the PLL

The head streams are the partitions' ``in_*`` ports. The row output follows
AMBA stream rules: ``row_data``, ``row_number`` and ``row_last`` hold while
``row_valid`` is high and ``row_ready`` low.

Grid banks
~~~~~~~~~~

Word ``k`` of a row holds columns ``2k`` (bits 15:0) and ``2k+1`` (bits 31:16).
A cell goes to bank ``col[2:1]`` at address ``{row[2:0], col[8:3]}``. A cell of
height ``h`` replaces the stored half-word ``old`` with ``max(old, h)``, so
the order in which heads write one cell does not change the result. One bank
operation writes one cell or both cells of a word from one head.

Retirement
~~~~~~~~~~

``band_base`` is the oldest row not yet cleared. Row ``r = band_base`` retires
when at least one head is enabled, its in-flight count is zero, and no head
holds it. A head holds row ``r`` unless it is disabled and idle, or its
``low_row_valid`` is high and its watermark is past ``r``. A cell is counted
in flight from the cycle it leaves its partition to its bank write.

When row ``r`` starts to retire it is closed: a cell of row ``r`` that reaches
the top afterwards is dropped and counted in ``CELLS_LATE`` of its head, as is
a cell whose ``d`` against the top's own ``band_base`` is 2048 or more.
Retiring reads each word of the row, sends it out, and writes 0 in its place.
The row leaves as 128 beats, beat ``k`` holding columns ``4k`` to ``4k+3``,
with ``row_last`` on beat 127. ``band_base`` advances after the last word of
the row has been written to 0, however long ``row_ready`` stays low.

Clear and start row
~~~~~~~~~~~~~~~~~~~

After every write of ``START_ROW``, the top first discards everything in
flight: it pulses ``cfg_discard`` to every partition, empties the crossbar
FIFOs and merge pipelines, and zeroes the in-flight counters. A core reset
has already emptied all of these, partitions included, so after a core reset
only the clear follows. A ``cfg_discard`` pulse that meets a partition's own
reset has no effect there. For the clear, the top writes 0 to all 512 words
of the four banks in parallel, which takes 512 cycles. During this time ``band_valid`` is low and no cell is
accepted. At the end ``band_base`` takes the value of ``START_ROW`` and
``band_valid`` rises. A write during the clear starts the discard and clear
again.

A row being retired when ``START_ROW`` is written is cut when the write
reaches the core, before its ``pready``. At most 9 of its beats (the output
FIFO's 8 and the output register's 1) are still sent, without ``row_last``
unless the row's last beat is among them, and before any beat of the new
band, whose first row comes no earlier than the end of the clear.

Flush
~~~~~

A write of 1 to ``FLUSH`` starts a flush, and the sources are expected to be
stopped while it runs. During the flush an idle head holds no row, and a busy
head holds rows as in section "Retirement". A watermark counts for the flush
when its head is enabled, its ``low_row_valid`` is high and
``(low_row - band_base) mod 4096`` lies in 1 to 2047. As long as a counting
watermark exists, row ``band_base`` retires when its in-flight count is zero
and no head holds it. A head that
stopped early therefore does not stop the band while another head still
holds cells beyond it.

The flush ends, and ``FLUSH_DONE`` is set, once every enabled head is idle,
no counting watermark is left, no row is retiring and the row output holds
no beat. Every row before the furthest watermark has then left, its last beat
taken by the sink. With no enabled head, or none with a counting watermark,
the flush ends as soon as the enabled heads are idle and the row output is
empty. A ``START_ROW`` write ends a running flush, which then does not set
``FLUSH_DONE``.

APB registers
-------------

Addresses are byte addresses; only word accesses are defined. Reads of an
undefined address return 0, writes to it are ignored, and neither sets
``pslverr``. Writes to RO registers are ignored and do not set ``pslverr``
either. A write to ``CTRL`` or ``STEP_LIMIT`` takes effect before its
``pready`` rises. Beats and triangles in flight at the write may be treated
with either value.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x4F48_0100
     - identification
   * - 0x004
     - ``APB_STATUS``
     - RO
     - APB
     - 
     - bit 0 ``CORE_RESET`` (core domain in reset), bit 1 ``PLL_LOCK``
   * - 0x010
     - ``CTRL``
     - RW
     - core
     - 0
     - bits 3:0 ``HEAD_EN``
   * - 0x014
     - ``START_ROW``
     - RW
     - core
     - 0
     - bits 11:0; a write starts a discard and clear
   * - 0x018
     - ``STEP_LIMIT``
     - RW
     - core
     - 0xFFFF
     - bits 15:0
   * - 0x01C
     - ``FLUSH``
     - RW
     - core
     - 0
     - write bit 0 = 1 to start; reads bit 0 ``FLUSH_BUSY``
   * - 0x020
     - ``STATUS``
     - RO
     - core
     - 
     - bit 0 ``CLEARING``, bit 1 ``FLUSH_BUSY``, bit 2 ``FLUSH_DONE``,
       bit 3 ``IDLE``, bits 7:4 ``HEAD_IDLE``, bits 11:8 ``LOW_ROW_VALID``,
       bits 27:16 ``BAND_BASE``
   * - 0x040 + 4N
     - ``PROFILES_N``
     - RO
     - core
     - 0
     - bits 15:0, headers accepted by head N
   * - 0x050 + 4N
     - ``STRIP_BREAKS_N``
     - RO
     - core
     - 0
     - bits 15:0, headers of head N that formed no strip
   * - 0x060 + 4N
     - ``TRIS_DROPPED_N``
     - RO
     - core
     - 0
     - bits 15:0, triangles masked in head N
   * - 0x070 + 4N
     - ``CELLS_LATE_N``
     - RO
     - core
     - 0
     - bits 15:0, cells of head N dropped as late

Counters wrap at 65536 and are cleared by a core reset. ``FLUSH_DONE`` is
cleared when a flush or a ``START_ROW`` write starts. ``IDLE`` is high when
every partition is idle, nothing is in flight, no row is retiring and no clear
runs.

An access to an APB-domain register completes in its first access cycle. An
access to a core register crosses by a four-phase request and acknowledge
handshake and takes several APB cycles, with ``pready`` low meanwhile. The
address, direction and write data are held in APB-side registers that have no
reset and are loaded only when both ends of the handshake are idle, so an
access interrupted by either reset is either performed intact or not at all,
whatever its response.

Resets
------

``rst_n`` and the synchronized PLL lock together release the core reset
synchronizer, whose output resets the core flops synchronously. During a core
reset, and until the bank clear after it ends, ``headN_ready`` and
``row_valid`` are low. A core reset restores every core register to its reset
value and discards all data in flight.

Each domain sees the other's reset at edges of its own clock only. The APB
domain takes the core reset through two stages after the reset has been
caught, so ``CORE_RESET`` reads 1 in every ``APB_STATUS`` read whose first
cycle starts at or after the third rising edge of ``apb_pclk`` after ``rst_n``
falls and before the core reset synchronizer releases. A loss of lock asserts
the core reset two or three ``ref_clk`` edges after ``lock`` falls, and the
same count then applies. ``CORE_RESET`` reads 0 again in every read whose
first cycle starts at or after the fifth rising edge of ``apb_pclk`` after the
core reset synchronizer releases. The lock synchronizer runs on ``ref_clk``
and restarts with ``rst_n``, so the core reset synchronizer releases at the
second ``core_clk`` edge after the second ``ref_clk`` edge after ``rst_n``
rises.

An APB access to a core register that starts while ``CORE_RESET`` reads 1
ends in its first access cycle with ``pslverr`` high and read data 0. One that
is pending when ``CORE_RESET`` rises ends in the same way one cycle later, so
its ``pready`` and ``pslverr`` rise at the latest at the fourth rising edge of
``apb_pclk`` after ``rst_n`` falls. A pending access whose acknowledge
arrives before ``CORE_RESET`` rises completes normally. After a core reset the
core performs no request that was raised before it, and it performs every
access at most once. A write that ends with ``pslverr`` because of a core reset
may still have been performed once, after the reset.

``apb_presetn`` resets the APB domain alone, through its own synchronizer.
While it is low ``apb_pready`` is low and no transfer is accepted. The APB
domain leaves reset at the second ``apb_pclk`` edge after ``apb_presetn``
rises, and an access begun before then waits for it with ``pready`` low. The
core's configuration and the data path are not affected. The core sees the APB reset
from the second or third ``core_clk`` edge after ``apb_presetn`` falls until
the fourth or fifth after the APB reset synchronizer releases, and performs no
access in that time. A cut access has been applied whole before it, or is not
applied at all, and the acknowledge of an applied one falls as the request
falls. ``PLL_LOCK`` and ``CORE_RESET`` are not reset by ``apb_presetn``, so
they read true values in the first access after an APB reset.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and the
PLL passes ``ref_clk`` through.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - mode
     - period
   * - ``core_clk``
     - ``u_pll/clk_out``, three times ``ref_clk``
     - func
     - 13.333 ns
   * - ``ref_clk``
     - port ``ref_clk``
     - func
     - 40 ns
   * - ``apb_clk``
     - port ``apb_pclk``
     - func, shift
     - 40 ns, 50 ns
   * - ``scan_clk``
     - port ``ref_clk`` through the PLL bypass
     - shift
     - 50 ns

``apb_pclk`` may stop while no access is in progress, and the core is not
affected.

``core_clk_out`` is the core clock, branched near the PLL and balanced so that
its edge leaves the block in phase with the mean clock at the port registers.
The head and row port budgets (6.0 ns and 6.7 ns) count from that edge.
