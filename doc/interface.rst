RBM slice interface
===================

The RBM slice reassembles bonded upstream segments for 32 channels of the
CMTS MAC. Segments of up to 128 service flows arrive on a 128-bit stream on
the west edge, possibly out of order. The slice puts the segments of every
flow back in sequence order and sends them as frames on a 128-bit stream on
the east edge. Segments that wait for a gap are kept in a 16 KB page buffer
on chip and, when that fills, in external memory through an AXI4 master. An
APB4 slave gives access to configuration, status and counters.

This document gives everything that can be seen at the ports and registers,
and it is the reference for the testbench. How the slice is built is given
in the RBM slice specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - Port
     - Dir
     - Period
     - Meaning
   * - ``core_clk``
     - in
     - 943 ps
     - Main clock. Ingress, egress, page buffer, reorder engine and
       registers.
   * - ``mem_clk``
     - in
     - 1250 ps
     - AXI4 master. Asynchronous to ``core_clk``.
   * - ``apb_clk``
     - in
     - 10 ns
     - APB4 slave. Asynchronous to both clocks above.
   * - ``scan_clk``
     - in
     - 10 ns
     - Scan shift only. It may be stopped in functional operation.
   * - ``core_rst_n``
     - in
     - async
     - Reset of the core domain, active low.
   * - ``mem_rst_n``
     - in
     - async
     - Reset of the mem domain, active low.
   * - ``apb_rst_n``
     - in
     - async
     - Reset of the apb domain, active low.

Every reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The clock of a domain must run while its
reset is asserted, because the flops behind the synchronizer reset
synchronously. A reset must stay asserted for at least four cycles of its
own clock. The three resets are independent and may be asserted in any
combination and order. What a reset of one domain alone does is given under
`Resets`_.

All data ports are registered at the block edge. Every input is sampled on
the rising edge of its clock, and every output changes only after that edge.

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - The source offers a line.
   * - ``in_ready``
     - out
     - 1
     - The slice can take a line. Driven from a flop.
   * - ``in_data``
     - in
     - 128
     - Line data. Byte i is ``in_data[8i+7:8i]``, and byte 0 comes first.
       Bytes at and above ``in_bytes`` are ignored.
   * - ``in_flow``
     - in
     - 7
     - Service flow of the segment, 0 to 127.
   * - ``in_seq``
     - in
     - 13
     - Sequence number of the segment within its flow.
   * - ``in_start``
     - in
     - 1
     - First line of a segment.
   * - ``in_end``
     - in
     - 1
     - Last line of a segment. A one-line segment has both ``in_start``
       and ``in_end`` set.
   * - ``in_bytes``
     - in
     - 5
     - Valid bytes of the line, 1 to 16, in the low bytes of ``in_data``.

All ingress ports are in the ``core_clk`` domain. A line is transferred at a
rising edge of ``core_clk`` at which ``in_valid`` and ``in_ready`` are both
high. Once the source raises ``in_valid``, it must hold it and every other
ingress input steady until the transfer. ``in_ready`` never depends on
``in_valid`` within a cycle, and the source must accept it falling at any
time, also in the middle of a segment. It is low during a core reset, during
the initialization that follows it (140 cycles, ``STATUS.init_done`` is 0,
see `Accesses right after a reset`_), and while the page buffer has no page
to spare (see `Quota and reserve`_). Beyond these, it falls while out-of-order traffic keeps the
reorder engine busy (see `Throughput and latency`_ and `Requests that
meet`_), while four released segments wait for egress and egress is taking
lines (see `Throughput and latency`_), and while a release list drains: once egress has taken
no line for 8 cycles, releases wait in a list in the link memory, and after
``out_ready`` rises again new releases wait until that list has drained, at
one segment every two cycles. While ``out_ready`` is low, ``in_ready``
therefore never stays low for 8 cycles or more before the free pages reach
the reserve, except while first lines wait for a walk or a chain of their own
flow's held list that they cannot join at once (see `Throughput and
latency`_ and `Quota and reserve`_).

Release 1.0 missed this bound when a gap fill released a 32-page segment
with 15 one-line segments chained behind it. ``in_ready`` stayed low for 21
cycles in a row with 197 pages free, because the walk that stops counting
the released pages as waiting (see `Quota and reserve`_) kept the page
cache from being refilled. In release 1.1 the cache is refilled ahead of
that walk once it is nearly empty, and the pages of dropped segments are
taken back ahead of it while they queue.

In release 1.1 the 8 cycles are counted from the last line transferred at
egress, whether or not four releases already waited when ``out_ready`` fell.
Release 1.0 counted them only from the cycle in which the fourth release
queued, and only once egress had also stopped reading lines into its output
stage, so releases that reached egress after it had stopped were held up to
8 cycles more. One-line segments on four flows then held ``in_ready`` low
for 8 cycles in a row with 240 pages free.

In release 1.1 the pages of dropped and evicted segments also come back in
turn, a page of each waiting segment at a time, so a dropped one-line
segment waits for one page of a long segment's return, not for all of it.
Release 1.0 returned one segment completely before the next, and the
eviction of a 32-page segment while late one-line segments were dropped held
``in_ready`` low for 97 cycles in a row with 185 pages free. It also held
``in_ready`` low for 35 cycles in a row when the gap timeout released a
32-page segment with 15 one-line segments chained behind it while late
segments were dropped. Release 1.1 returns the pages of the dropped segments
ahead of the engine's repeated head reads in that case.

The page of a dropped segment of one page goes straight back to the free
pages in release 1.1, with no turn among the returning chains. With turns
alone, four 32-page evictions amid dropped one-line segments held
``in_ready`` low for 8 cycles in a row with 89 pages free. While a prefetch
waits for a page, ingress takes a page at most every other cycle.

Segment format
~~~~~~~~~~~~~~

A segment is the run of lines from a line with ``in_start`` to the next line
with ``in_end``. It carries 1 to 2048 bytes, so it has 1 to 128 lines. Every
line but the last carries 16 bytes (``in_bytes`` = 16), and the last line
carries 1 to 16. The slice reads ``in_flow`` and ``in_seq`` on the first line.
The source must hold them at the same values on the other lines of the
segment. Lines of different segments never interleave at ingress, so
``in_start`` on a line that is not preceded by an ``in_end`` is illegal.
Other illegal inputs are ``in_bytes`` of 0 or above 16, ``in_bytes`` below
16 on a line without ``in_end``, and a segment of more than 128 lines. The
behaviour after an illegal input is not specified, and the testbench never
produces one.

Sequence numbers
~~~~~~~~~~~~~~~~

Every flow has its own expected sequence number E, which is the sequence
number of the next segment to be released on that flow. After a segment with
sequence s is released, E becomes s + 1 modulo 8192. Sequence numbers are
compared by 13-bit serial arithmetic. For an arriving segment with sequence
s, the distance is d = (s - E) mod 8192, and the segment is:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Distance d
     - Class
   * - 0
     - In order.
   * - 1 to 127
     - Ahead, within the window.
   * - 128 to 4095
     - Far ahead, beyond the window.
   * - 4096 to 8191
     - Behind (late).

Flows are independent of each other. Segments of different flows may arrive
in any mix, one line after the other, and a flow may start a segment while
another flow's segment is still waiting.

Release rules
-------------

A segment that is held on chip or kept in external memory is called waiting.
The first line of every segment is decided when the reorder engine takes
it, and the rest of the segment follows that decision. The engine normally
takes it two cycles after its ingress transfer, and later while one of these
holds:

* its flow's held list is being walked (see `Throughput and latency`_) or
  released in a chain (two cycles a segment) and it cannot be held at once
  (see `Quota and reserve`_), or its evicted list is being changed;
* it releases a segment while four releases wait for egress, until egress
  takes the next one or has taken no line for 8 cycles;
* it releases a held segment while another flow's chain runs, or while two
  released segments wait for their pages to stop counting (see `Quota and
  reserve`_).

First lines of one flow are decided in arrival order. A gap expiry that
falls due while a first line waits may act first.

In order
  The segment is released at once. It is sent on egress as its lines
  arrive (cut-through), so egress does not wait for ``in_end``. Every
  waiting segment of the flow whose sequence then follows in turn is
  released behind it, in sequence order.

Ahead, within the window
  The segment waits until the segments before it have been released or
  the flow's gap expires. It waits on chip or, after an eviction, in
  external memory. The flow's gap timer starts if it is not already
  running.

Behind
  The segment is dropped and counted in ``DROP_LATE``. Its lines are still
  accepted at ingress.

Far ahead
  If the flow has no waiting segment, E is set to s and the segment is
  released in order, in a frame with ``out_gap`` set, and ``TIMEOUTS``
  counts one. Otherwise the segment is dropped and counted in
  ``DROP_WINDOW``, and the flow's gap expires at once as for a timeout
  (see `Gap timeout`_). Far-ahead arrivals that keep coming therefore
  release the waiting segments and then resynchronize the flow.

A segment that is released leaves once, whole, and in sequence order within
its flow. A segment that is dropped or lost never leaves, and no byte of it
appears on egress.

Unsynchronized flows
~~~~~~~~~~~~~~~~~~~~

After a core reset every flow is unsynchronized, and its expected sequence
is unknown. The first segment accepted on an unsynchronized flow is in order
whatever its sequence number. It is released at once, E becomes its sequence
plus 1, and the flow is then synchronized. Its frame has ``out_gap`` clear.
A flow stays synchronized until the next core reset.

Held cap and window
~~~~~~~~~~~~~~~~~~~

A segment ahead within the window that arrives while 16 or more segments
of its flow wait on chip is dropped and counted in ``DROP_WINDOW``. The
segments that a chain of the flow is releasing do not count: an arrival
beyond the tail of a held list with no gap and no segment in external memory
joins it however many wait, up to 31 segments, because that chain releases
all of them. Segments
in external memory do not count against this cap. A prefetched segment that
comes back on chip before its turn joins the segments waiting there, and may
take their number beyond 16. Every waiting segment, on chip or not, lies within
127 of its flow's expected sequence, which the window guarantees.

Duplicates
~~~~~~~~~~

A segment whose sequence number equals that of a waiting segment of its flow
is a duplicate. Exactly one copy of every sequence number is released, and
every other copy is dropped and counted once in ``DROP_LATE``, or in ``LOST``
when it is lost in external memory. A duplicate
may be dropped on arrival or kept until its turn. The expected sequence never
moves backwards, because a waiting copy that falls behind E is dropped before
any release or expiry decision of its flow. Which copy is released is free,
so the testbench gives every copy of a segment the same bytes.

Quota and reserve
~~~~~~~~~~~~~~~~~

The page buffer has 256 pages of 64 bytes (four lines). A segment of n lines
takes ceil(n / 4) pages, from 1 to 32. Waiting segments on chip may take at
most ``QUOTA`` pages (reset 128, at most 192). A segment ahead within the
window is admitted on chip only if the pages of all waiting segments on chip
plus 32 do not exceed ``QUOTA``, because its length is not known at its
first line. Otherwise it is dropped and counted in ``DROP_QUOTA``. The pages
of a prefetch count as waiting from the cycle in which it passes its room
check (see `External memory`_), those it has still to take included. A
released segment's pages stop counting as waiting once its release has
entered the egress queue, the first page at once and the others one at a
time, up to four cycles a page, behind the pages of the segments released
before it. A held segment enters that queue only while three releases or
fewer wait there (five for one released in a chain), or once egress has
taken no line for 8 cycles, so behind a slow egress its pages count until
egress has taken the releases ahead of it. A first line decided meanwhile
may still see them, and its admission is then free. A segment that arrives
while its flow's chain runs and lands beyond the flow's last waiting segment
is held at once if the quota and the held cap admit it (see `Held cap and
window`_), and otherwise waits for the chain. It is then released in turn, by
that chain when no gap lies before it, and its pages count as waiting until
its release enters the egress queue.

To keep room, the slice evicts waiting segments to external memory before the
quota is reached. Once the waiting pages on chip plus 64 exceed ``QUOTA``,
counted as for admission, it starts an eviction, normally of the last waiting segment of the flow whose gap
is oldest. At most one eviction is in flight, and one starts at most every 128
cycles. Which segment is evicted is free. No eviction starts while
``CTRL.spill_enable`` is 0, while the mem domain is in reset, or while all 255
usable descriptors are in use. Out-of-order segments that arrive faster than
evictions free pages are dropped, so ``DROP_QUOTA`` can count with spilling
enabled too.

32 pages are kept back for the prefetch of the next segment to be released
from external memory. Ingress takes a new page only while the free pages,
less the pages reserved by prefetches in flight, exceed 32. Otherwise
``in_ready`` stays low until egress frees pages. In-order traffic therefore
always finds pages once egress drains, and a prefetch is never starved by
line-rate ingress. Lowering ``QUOTA`` takes effect at the next admission
decision, and evictions then follow as above.

Gap timeout
~~~~~~~~~~~

A flow has a gap while any of its segments waits. The gap timer of a flow
starts when its first segment starts to wait, and restarts whenever E moves
while segments still wait. A gap expires when its age reaches ``TIMEOUT``
ticks of 256 core cycles. The slice then sets E to the lowest sequence
number among the flow's waiting segments, and releases from there as for an
in-order arrival. The skipped sequence numbers are never released, even if
they arrive later (they are then behind). A flow whose next segment to
release is being prefetched has no gap, so a timeout never skips a sequence
whose prefetch is in flight. The frame that carries the first
segment after the skip has ``out_gap`` set, and ``TIMEOUTS`` counts one.

Expiry is checked by a scan that visits one flow a cycle and waits while
an expiry is pending. With ``out_ready`` high, a gap expires no earlier than
(``TIMEOUT`` - 1) x 256 cycles and no later than ``TIMEOUT`` x 256 + 512
cycles after its timer started. The margin covers 128 flows expiring in the
same tick. ``TIMEOUT`` = 0 disables expiry, and a gap then stays open until
it is filled or a far-ahead arrival expires it.

External memory
~~~~~~~~~~~~~~~

An evicted segment comes back on chip by a prefetch before it is released.
Only the first evicted segment of a flow is prefetched, once its distance d
from E is at most ``PREFETCH``, so ``PREFETCH`` = 0 prefetches only the next
segment to release. A prefetch of any other segment waits until the free
pages are at least its own pages plus 256 - ``QUOTA``, 64 pages more
while ``CTRL.spill_enable`` is 1, and the pages that the segment being
received may still take unless it is dropped or released (up to 31). The
waiting segments on chip, the prefetched one and the one arriving included,
then stay within ``QUOTA``, and the pages it brings back never start an
eviction. With spilling on and ``QUOTA`` at 64 or below, a segment
in external memory is therefore prefetched only once it is next to release.
One prefetch runs at a time in the slice. A release of an evicted segment waits for its
prefetch to end. Every eviction and prefetch ends in exactly one of three
ways:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ending
     - Eviction (AXI write)
     - Prefetch (AXI read)
   * - Done
     - The segment waits in external memory. ``EVICTS`` counts one.
     - The segment is back on chip and is released in turn.
       ``PREFETCHES`` counts one.
   * - Failed
     - A write response with ``BRESP[1]`` set. The segment stays on chip
       and waits there. ``EVICT_FAILS`` counts one.
     - A read beat with ``RRESP[1]`` set. The segment is lost.
       ``PREFETCH_FAILS`` and ``LOST`` count one each.
   * - Cancelled
     - A mem reset. The segment stays on chip. ``CANCELS`` counts one.
     - A mem reset. The segment is lost. ``CANCELS`` and ``LOST`` count
       one each.

A lost segment is never released. When a copy of the same sequence waits on
chip (see *Duplicates*), that copy is released in its place, in order and
without ``out_gap``. Otherwise a segment whose prefetch fails while it is
the next segment to release is skipped: E moves past that one sequence once
every read of that prefetch is back. Until then an arrival of the flow is
decided as if the prefetch still ran, so a copy of that sequence is dropped
as a duplicate. One whose prefetch a mem reset cancels while it is next is
skipped as well, unless the sweep after the reset reaches its flow
before the cancel does; it then becomes an ordinary gap, as below. Every
other lost segment leaves its sequence number as an ordinary gap, which ends
by the gap timeout or a far-ahead arrival. Either way the frame that carries
the next segment of the flow has ``out_gap`` set.

A mem reset also loses every segment that waits in external memory with no
prefetch in flight, and each such segment counts one in ``LOST`` but not in
``CANCELS``. It is not skipped at once, even when it is the next segment to
release. Its sequence number becomes an ordinary gap as above, and the
segments of the flow that wait behind it are released once that gap expires,
which ``TIMEOUTS`` counts.

Accounting
~~~~~~~~~~

Every accepted segment counts one in ``IN_SEGMENTS``. Unless a core reset
discards it, it later counts exactly once in one of ``OUT_SEGMENTS``,
``DROP_LATE``, ``DROP_QUOTA``, ``DROP_WINDOW`` and ``LOST``. When the slice is
idle (no segment waiting and no line in flight) the five counters add up to
``IN_SEGMENTS``.

Egress
------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``out_valid``
     - out
     - 1
     - The slice offers a line.
   * - ``out_ready``
     - in
     - 1
     - The sink can take a line.
   * - ``out_data``
     - out
     - 128
     - Line data. Byte i is ``out_data[8i+7:8i]``.
   * - ``out_flow``
     - out
     - 7
     - Flow of the frame, the same on every line of it.
   * - ``out_start``
     - out
     - 1
     - First line of a frame.
   * - ``out_end``
     - out
     - 1
     - Last line of a frame.
   * - ``out_bytes``
     - out
     - 5
     - Valid bytes of the line, 1 to 16, in the low bytes. The bytes above
       them are not specified.
   * - ``out_gap``
     - out
     - 1
     - With ``out_start``. The frame follows skipped sequence numbers on its
       flow. It is 0 on every line without ``out_start``.

All egress ports are in the ``core_clk`` domain. A line is transferred at a
rising edge at which ``out_valid`` and ``out_ready`` are both high. Once the
slice raises ``out_valid``, it holds it and every other egress output steady
until the transfer. ``out_ready`` may change at any time and is not required
to wait for ``out_valid``. ``out_valid`` may be low between lines of one
frame, for instance while the rest of a cut-through segment has not yet
arrived.

Frames
~~~~~~

A frame is a run of consecutive released segments of one flow, that is, a
segment and the segments that follow it in sequence order with no skip
between them. The segments of a frame are joined with no byte gap, so every
line of a frame carries 16 bytes except its last, which carries 1 to 16. The
rules that the testbench checks are these:

* A frame starts and ends at segment boundaries. Its first byte is the first
  byte of a segment, and its last byte is the last byte of a segment.
* Where a run of consecutive segments is split into frames is free. The
  slice may end a frame after any segment, for instance when the next
  segment of the flow is not yet released.
* Frames never interleave. Once a frame has started, every line up to its
  ``out_end`` belongs to it.
* A skip always starts a new frame, and that frame has ``out_gap`` set. A
  frame that does not follow a skip has ``out_gap`` clear.
* Within a flow, bytes leave in sequence order. The order of frames of
  different flows is free.

Since split points are free, the testbench compares the byte stream of every
flow with its reference model and checks the frame boundaries against the
segment boundaries, not against one particular framing.

Throughput and latency
----------------------

The slice takes one line a cycle at ingress and sends one line a cycle at
egress, without bank conflicts, for in-order segments of any length from one
line up, one-line segments back to back included. At 943 ps this is
16 bytes / 0.943 ns = 16.97 GB/s each way. The workload run of the testbench
measures it over a window that starts with the slice empty, in which the
source offers a line every cycle, ``out_ready`` is high and every line
carries 16 bytes. It prints
``FIGURE ingress_gbps`` and ``FIGURE egress_gbps``, each of which must be at
least 16.9. A segment whose last line is partial makes the frame shorter at
egress, and the slice may then lose at most one cycle per frame.

Once egress has fallen behind ingress (after ``out_ready`` was low for a
while), the lag stays as long as both sides run at line rate. Each released
segment then waits in the release queue until egress reaches it, and a new
release waits while four do. One-line segments that arrive meanwhile
therefore hold ``in_ready`` low, at most one cycle for each line by which
egress was behind, and line rate resumes once egress has caught up. The
workload run checks this bound after a phase with ``out_ready`` high 90% of
the time.

The latency of a segment is the number of ``core_clk`` cycles from the
ingress transfer of its first line to the egress transfer of the line that
carries its first byte. For an in-order segment on a flow with no gap, with
``out_ready`` high and no earlier line waiting at egress, it is at most 10
cycles (7 as designed). The latency run prints ``FIGURE latency_cycles``, the
largest latency it saw.

Out-of-order traffic costs extra cycles in the reorder engine. A waiting
one-line segment needs two link writes (its end entry and its insertion in
the held list) on one write port, and its page must be read from the free
list, because held pages do not come back to the free-page cache. That read
yields to the engine's own head reads, so one-line segments that join held
lists at their head or tail behind open gaps on eight flows enter at 0.42
line a cycle (7.1 GB/s). The chained release of a gap fill counts against
that rate. A chain releases one waiting segment every two cycles, one chain
runs at a time, and a first line of the chained flow waits for it unless it
lands beyond the tail. Head joins with a fill after every 15 therefore enter
at 0.26 line a cycle on one flow and 0.28 on eight, and tail joins with
their fills at 0.5 line a cycle on one flow. Swapped pairs (sequence 2, 1,
4, 3, and so on) cost less, because one update releases the arriving segment
together with the next waiting one, and they run at no less than 0.9 line a
cycle, on one flow or over many. An arrival that falls between two segments
already waiting on chip walks the held list, about two cycles a node, and
the next first line of the same flow waits until the walk ends, at most 40
cycles. Ingress keeps only two first lines waiting, so ``in_ready`` can stay
low for as long. The removal of an evicted segment from the held list walks
it in the same way. One-line segments of one flow that all land near the end
of 15 waiting ones are the slowest pattern, at about one line every 32
cycles. The reorder run measures these rates.

AXI4 master
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_awid``
     - out
     - ID
     - Always 0.
   * - ``axi_awaddr``
     - out
     - 40
     - Byte address of a 64-byte page, 64-byte aligned.
   * - ``axi_awlen``
     - out
     - 8
     - Always 3 (four beats).
   * - ``axi_awsize``
     - out
     - 3
     - Always 4 (16 bytes a beat).
   * - ``axi_awburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - Write address handshake.
   * - ``axi_wdata``
     - out
     - 128
     - Write data.
   * - ``axi_wstrb``
     - out
     - 16
     - All ones, or all zeros on a beat that carries no line of the
       segment.
   * - ``axi_wlast``
     - out
     - 1
     - Fourth beat of a burst.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - Write data handshake.
   * - ``axi_bid``
     - in
     - ID
     - Ignored.
   * - ``axi_bresp``
     - in
     - 2
     - Bit 1 set (SLVERR, DECERR) fails the write.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - Write response handshake.
   * - ``axi_arid``
     - out
     - ID
     - Read slot, 0 to ``PREFETCH_READS`` - 1.
   * - ``axi_araddr``
     - out
     - 40
     - Byte address of a 64-byte page, 64-byte aligned.
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - Always 3, 4 and 1, as for writes.
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - Read address handshake.
   * - ``axi_rid``
     - in
     - ID
     - Slot of the read that the beat belongs to.
   * - ``axi_rdata``
     - in
     - 128
     - Read data.
   * - ``axi_rresp``
     - in
     - 2
     - Bit 1 set on any beat fails the read.
   * - ``axi_rlast``
     - in
     - 1
     - Fourth beat of a burst.
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - Read data handshake.

All AXI ports are in the ``mem_clk`` domain. The ID width is
clog2(``PREFETCH_READS``), 3 bits at the chosen ``PREFETCH_READS`` of 8. The
slice follows AXI4 (AMBA AXI and ACE Protocol Specification, part A) with
these restrictions. It has no AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION or
user signals, and integration ties them to a normal, unlocked, non-secure
data access at the memory controller. Every burst is 64 bytes: AxLEN = 3,
AxSIZE = 4, AxBURST = INCR, at an address that is a multiple of 64.

Address layout
~~~~~~~~~~~~~~

External memory for the slice is a 512 KB region at the 40-bit base
``SPILL_BASE``, aligned to 512 KB. Descriptor d owns the 2 KB at
``SPILL_BASE`` + d x 2048, and page i (0 to 31) of its segment is at offset
i x 64. So bits 18:11 of the address give d, bits 10:6 give i, and bits 5:0
are 0. Descriptor 0 marks an empty list inside the slice and is never used,
so d runs from 1 to 255 and the first 2 KB of the region are never
accessed.

Writes
~~~~~~

An eviction writes the segment's pages, one burst a page. All write bursts
have AWID = 0, so their responses return in issue order. The four W beats of
a burst follow the order of the AW transfers, with ``axi_wlast`` on the
fourth. A W beat may be offered before, with or after the AW transfer of its
burst. Beats that hold lines of the segment have ``axi_wstrb`` all ones.
Beats of the last page past the segment's last line have ``axi_wstrb`` = 0,
and so has every beat queued after a release of the segment during its
eviction (see `Requests that meet`_).
An eviction is failed when any of its bursts gets a response with
``BRESP[1]`` set. At most 8 write bursts are outstanding. The slice may
hold ``axi_bready`` low, and the slave must then keep the response until it
is taken.

Reads
~~~~~

A prefetch reads the segment's pages, one burst a page. Every read takes a
free slot of a read buffer in the slice, and ARID is that slot, so at most
``PREFETCH_READS`` reads are outstanding and no two outstanding reads share
an ID. Responses to different IDs may return in any order, and their beats
may interleave. ``axi_rready`` is high whenever the mem domain is out of
reset. A prefetch is failed when any beat of any of its bursts has
``RRESP[1]`` set. Read data of beats past the segment's last line is
ignored.

Ordering
~~~~~~~~

A read of a descriptor's space is issued only after every write to that
space has its response, and a descriptor is written again only after every
read of its space has returned. The slave therefore never has to order reads
against writes, and a read always returns the data written by the last
completed write. The one exception follows a core reset alone. Reads and
writes issued before it may still be outstanding when new ones to the same
space are issued, and the slice discards whatever the old ones return.

Reset of the AXI port
~~~~~~~~~~~~~~~~~~~~~

When ``mem_rst_n`` asserts, every AXI valid and ready output of the slice
falls at once, without waiting for a clock edge, and stays low until the mem
domain leaves reset. Every transaction outstanding at that time is abandoned
by the slice, including write bursts with beats still to send. The system
must release ``mem_rst_n`` only after the memory controller has discarded
every outstanding transaction of this slice, partial write bursts included.
The testbench checks this rule with an assertion in its AXI model.

A core reset alone does not disturb the AXI protocol. The mem side completes
every transaction whose address valid it has already raised, pads the
remaining beats of a started write burst with ``axi_wstrb`` = 0, accepts
every response, and discards the responses. It issues no new transaction
until the core domain has left reset and finished its initialization.

APB4 slave
----------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_paddr``
     - in
     - 12
     - Byte address of a 32-bit register.
   * - ``apb_psel``
     - in
     - 1
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - Write when 1, read when 0.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_pstrb``
     - in
     - 4
     - Byte enables of a write.
   * - ``apb_pprot``
     - in
     - 3
     - Ignored.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready`` on a read.
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - Error, valid with ``apb_pready``.

All APB ports are in the ``apb_clk`` domain, and the protocol is APB4 (AMBA
APB Protocol Specification, version 2.0). The registers live in the core
domain, and every access crosses to it and back by a four-phase level
handshake. An access therefore has wait states, whose number is not fixed,
and the master must hold its inputs until ``apb_pready``.
A read returns the register's value at one core cycle during the access,
and a write takes effect at one core cycle during the access, before
``apb_pready`` rises. A model of the slice must therefore allow a new value
to act from the start of the access on.
``apb_pslverr`` is set for an address that is not in the table below (an
address with bits 1:0 not 0 included) and for a write to a read-only
register. Such an access changes nothing, and ``apb_prdata`` is 0 with it and
with every write. ``apb_pstrb``
selects the bytes that a write changes. Bits not named in the table read 0,
and writes to them are ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 63

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x000
     - ``ID``
     - RO
     - 0x5242_4D01.
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``spill_enable``, reset 1. When 0, no new eviction starts. Evictions
       in flight finish, and prefetches go on, so no evicted segment is
       stranded.
   * - 0x008
     - ``QUOTA``
     - RW
     - [7:0] pages that waiting segments may take on chip, reset 128. A
       write above 192 stores 192.
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - [11:0] gap timeout in ticks of 256 core cycles, reset 64
       (15.45 us). 0 disables expiry.
   * - 0x010
     - ``PREFETCH``
     - RW
     - [2:0] prefetch distance, the largest d at which an evicted segment is
       prefetched (see `External memory`_), reset 2.
   * - 0x014
     - ``SPILL_BASE_LO``
     - RW
     - [31:19] base address bits 31:19, reset 0. Bits 18:0 read 0.
   * - 0x018
     - ``SPILL_BASE_HI``
     - RW
     - [7:0] base address bits 39:32, reset 0.
   * - 0x01C
     - ``STATUS``
     - RO
     - [0] ``init_done``, 1 once initialization after a core reset has
       ended. [1] ``mem_in_reset``, 1 while the mem domain or the crossing
       to it is in reset.
   * - 0x020
     - ``PAGES``
     - RO
     - [8:0] free pages, [24:16] pages taken by waiting segments on chip.
       After initialization, 256 and 0.
   * - 0x024
     - ``DESCS``
     - RO
     - [8:0] descriptors in use, 0 to 255, 0 after initialization.
   * - 0x040
     - ``IN_SEGMENTS``
     - RW
     - Segments accepted at ingress.
   * - 0x044
     - ``OUT_SEGMENTS``
     - RW
     - Segments released to egress.
   * - 0x048
     - ``DROP_LATE``
     - RW
     - Segments dropped as behind or as a duplicate. A segment with more
       than one reason to be dropped (a duplicate beyond the cap or the
       quota, or one beyond both) is counted once, in the counter of any
       one of its reasons.
   * - 0x04C
     - ``DROP_QUOTA``
     - RW
     - Segments dropped because the waiting pages on chip plus 32 would
       exceed ``QUOTA``.
   * - 0x050
     - ``DROP_WINDOW``
     - RW
     - Segments dropped because 16 of their flow waited on chip, or
       because they were far ahead of a flow with waiting segments.
   * - 0x054
     - ``TIMEOUTS``
     - RW
     - Gaps expired by timeout or by a far-ahead arrival.
   * - 0x058
     - ``LOST``
     - RW
     - Segments lost after a failed or cancelled prefetch or a mem reset.
   * - 0x05C
     - ``EVICTS``
     - RW
     - Evictions done.
   * - 0x060
     - ``EVICT_FAILS``
     - RW
     - Evictions failed by a write error.
   * - 0x064
     - ``PREFETCHES``
     - RW
     - Prefetches done.
   * - 0x068
     - ``PREFETCH_FAILS``
     - RW
     - Prefetches failed by a read error.
   * - 0x06C
     - ``CANCELS``
     - RW
     - Evictions and prefetches cancelled by a mem reset.

Counters are 32 bits, reset to 0 and wrap. A write to a counter clears it,
whatever the write data and ``apb_pstrb``. A counter counts at most one
event a cycle. When an event and a clearing write meet in one cycle, the
counter reads 1 afterwards, so no event is lost.

``SPILL_BASE_LO`` and ``SPILL_BASE_HI`` must be changed only while
``DESCS`` reads 0 and ``CTRL.spill_enable`` is 0. The slice computes each
address when it issues the burst, so a change with segments in external
memory reads them back from the wrong place.

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every domain. 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the chains and opens every clock gate. 0 in functional
       operation.
   * - ``scan_in``
     - in
     - 8
     - Inputs of the eight scan chains.
   * - ``scan_out``
     - out
     - 8
     - Outputs of the eight scan chains. Not specified in functional
       operation.

``scan_mode`` changes only while every clock is stopped and every domain is
in reset.

Resets
------

No port accepts a transfer while the logic behind it is in reset. The
handshake outputs (``in_ready``, ``out_valid``, the AXI valids and readies,
``apb_pready``) are gated by their own domain's synchronized reset, which
asserts without a clock edge, so no transfer completes at the edge where a
reset asserts. A reset of one domain alone has these effects.

Core reset
  Every flow state, page, descriptor and register is lost. ``in_ready`` and
  ``out_valid`` fall at once. A frame that was being sent is cut without
  ``out_end``, and the testbench discards it. Segments waiting on chip or in
  external memory are gone and are not counted anywhere, and so is a
  segment of which only some lines were accepted. The source starts again
  with a new segment (``in_start``). After release the slice initializes
  its memories (every state word and link word is written once) and fills
  its free-page cache, with ``in_ready`` low and ``STATUS.init_done`` 0, for
  the cycles given under `Accesses right after a reset`_. It then takes
  segments, and every flow is unsynchronized. Registers hold their reset
  values, and counters read 0. The crossing to the mem domain is reset as
  well, and the mem side finishes its AXI transactions as given under
  `Reset of the AXI port`_.

Mem reset
  The AXI port stops at once, as given under `Reset of the AXI port`_. The
  core side starts no eviction or prefetch until the mem domain is out of
  reset, the crossing has come back up, and every spill operation from
  before the reset has ended. No descriptor written before the reset is
  read after it. Evictions in flight are
  cancelled and their segments stay on chip. Prefetches in flight are
  cancelled and their segments are lost. Every other segment in external
  memory is lost, and every descriptor is freed. ``STATUS.mem_in_reset`` is
  1 meanwhile. Ingress and egress go on, and out-of-order segments that
  find no room are dropped (``DROP_QUOTA``) while no eviction is possible.

APB reset
  Only the bridge is reset. The registers keep their values. An access in
  flight is abandoned. A write in flight takes effect once or not at all,
  and is never repeated. ``apb_pready`` stays low until the bridge is out
  of reset.

Each reset pulse is seen whole by every domain that it affects. The crossing
between core and mem leaves reset only after both sides have seen it enter
and leave reset, so no command, data or response from before a reset is
acted on after it.

Accesses right after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first transfer that each port can take after a reset of one domain alone
falls on a fixed edge. Edges are counted on the clock of the domain that was
reset, and edge 1 is the first rising edge after the reset pin rises, which
must happen clear of that edge's recovery and removal window. The
synchronizer takes two edges, so the logic of the domain leaves reset after
edge 2.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Port
     - First transfer
   * - ``core_rst_n``
     - ``in_ready``
     - Low through edge 140 and high after it, so a line offered from the
       first cycle is taken at edge 141. Edges 3 to 130 write every state
       word and link word, and the free-page cache then takes four pages at
       two cycles each.
   * - ``core_rst_n``
     - ``out_valid``
     - Low until the first released line reaches egress. A one-line segment
       taken at edge 141 is offered from edge 147 and, with ``out_ready``
       high, leaves at edge 148.
   * - ``core_rst_n``
     - ``apb_pready``
     - An access that waits for initialization completes at the seventh
       rising edge of ``apb_clk`` after core edge 140. The bridge sees the
       core ready after the second of these edges, starts the request at
       the third and completes it four edges later, as every access.
   * - ``mem_rst_n``
     - ``axi_rready``
     - High after edge 2, so an R beat can be taken from edge 3.
   * - ``mem_rst_n``
     - ``axi_bready``
     - High after edge 3, so a B response can be taken from edge 4.
   * - ``mem_rst_n``
     - ``axi_awvalid``, ``axi_arvalid``
     - Low through edge 9 at least, because the crossing must come back up
       first, so the first address transfer is at edge 10 or later. It then
       waits for the next eviction or prefetch that the core starts, which
       can be up to one scan pass (128 core cycles) later.
   * - ``apb_rst_n``
     - ``apb_pready``
     - An access with its setup phase at edge 1 completes at edge 9. The
       bridge leaves reset after edge 2 and sees the core ready after
       edge 4, so the request starts at edge 5. From the start of its
       request every access completes four edges later, so an access
       outside any reset with its setup phase at edge S completes at edge
       S + 5, or S + 6 when its setup phase directly follows the previous
       access's completion.
   * - ``mem_rst_n``, ``apb_rst_n``
     - ``in_ready``, ``out_valid``
     - Not affected. A line offered during either reset is taken at the
       next edge if the slice was ready for it before.
   * - ``mem_rst_n``
     - ``apb_pready``
     - Not affected. An access during a mem reset completes as one outside
       any reset.

The rows for ``apb_pready`` cross between clocks and hold for the periods
given under `Clocks and resets`_. In silicon, a synchronizer that samples a
level while it changes may add one edge. The testbench offers a transfer from
the first cycle after each release and checks the edge at which it is taken.

* An APB access that starts while the core domain is in reset or
  initializing waits, with ``apb_pready`` low, until initialization ends. A
  read returns the value after the reset, and a write takes effect after it.
* An APB access that the core performed just before a core reset asserts
  either completes with its response from before the reset, or is performed
  again after initialization. Which one is free. Every access is safe to
  repeat, since no read has a side effect and a counter write only
  clears.
* ``STATUS.mem_in_reset`` reads 1 until the crossing to the mem domain has
  come back up.
* The first AXI transaction after a mem reset starts the read IDs afresh.

Requests that meet
------------------

The slice resolves every case in which two requests can meet on one address
or resource. The cases, and what the ports show of them, are listed here.
"Free" means that the specification leaves the outcome open among the
choices given, and the testbench must accept every one of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Ingress write and egress read of one bank in one cycle
     - The read goes first and the write waits in the bank's holding
       register. Neither side waits two cycles in a row, so in-order
       traffic keeps line rate. Not visible at the ports.
   * - Egress read of a line still in a holding register
     - The held line is forwarded. A read always returns the data of
       every write accepted before it.
   * - Prefetch write or evict read against ingress and egress
     - Ingress and egress go first. Prefetch and eviction take the bank
       cycles left free, so they slow down under line-rate traffic but
       never stop, since each bank is busy at most two cycles in four.
   * - Two link entries that share a word (pages 2k and 2k+1)
     - The write goes first and the read follows or is forwarded. Not
       visible at the ports.
   * - Two state updates of one flow in consecutive cycles (one-line
       segments of one flow at line rate, or a chained release, timeout or
       eviction behind a first line)
     - Every update sees the one before it. Segments are decided exactly
       as if they were processed one at a time in arrival order.
   * - First line against a pending chained release, timeout or eviction
     - The first line goes first. Another update waits a bounded number of
       cycles and then takes a slot, and ``in_ready`` may then be low for a
       cycle.
   * - Two users of the descriptor memory in one cycle
     - Served one after the other. Order free. Only the timing of AXI
       transactions shows it.
   * - Release of a segment whose eviction is in flight
     - The segment is released from its pages on chip, once, with its own
       bytes. The eviction issues no new command. Bursts whose commands had
       crossed to the mem side before the release still go out, with the
       strobes that their beats had when queued, and every beat queued after
       the release has ``axi_wstrb`` = 0. Their responses only free the
       descriptor. The eviction stays in flight until the slice acts on its
       last write response, within 16 core cycles of it, or within 16 core
       cycles after a walk, chain or prefetch of its flow that runs then
       has ended. ``EVICTS`` never counts that
       eviction, and ``EVICT_FAILS`` counts it only if one of its write
       responses carried an error, so that a fault of the memory is
       reported even for a copy that is no longer needed.
   * - Release (in order or after a timeout) of a segment whose prefetch
       is in flight
     - The release waits for the prefetch to end. Done, the segment is
       released. Failed or cancelled, it is skipped as lost and the next
       frame of the flow has ``out_gap`` set.
   * - First lines of different flows against a full quota
     - Decided in the order that the engine takes them, which may differ
       from arrival order while a flow waits for its own update (see
       `Release rules`_). Which one is admitted is free.
   * - Eviction chosen for a flow whose first line is in the pipeline
     - Both go through the state pipeline one after the other. The victim
       stays listed until its eviction ends, so the decision on the first
       line is not affected, and a segment still arriving is never chosen.
       Every segment is released exactly once either way.
   * - Duplicate of a waiting segment, in any combination of on chip and
       external memory
     - Exactly one copy is released (see `Duplicates`_).
   * - Mem reset against the drop of an evicted copy whose other copy has
       just been released
     - The evicted copy is counted once, in ``DROP_LATE`` or in ``LOST``.
       Which one is free.
   * - Mem reset within 100 core cycles after the last read beat of a
       prefetch
     - Free. Either the prefetch is done and its segment is released in
       turn, or it is cancelled and its segment is lost. It is counted once
       either way.
   * - Gap expiry against an in-order arrival that fills the gap
     - Order free. Either the arrival is released and the waiting segments
       follow, or the gap expires first and the arrival is then behind and
       dropped.
   * - Counter event against a clearing write
     - The counter is cleared and counts that event, so it reads 1.
   * - APB access against a core, mem or APB reset
     - See `Resets`_ and `Accesses right after a reset`_.
