RBM slice specification
=======================

The RBM slice is the upstream bonded-segment reassembly buffer of the CMTS
MAC. One slice serves 32 bonded channels and up to 128 service flows. It takes
segments on a 128-bit stream, puts the segments of every flow back in
sequence order, and sends them as frames on a 128-bit stream. Segments that
wait for a gap are kept in a 16 KB page buffer on chip, and in external
memory when the buffer is short of room. The chip places the slice four
times, so every square micron costs four times.

The slice is one flat block, ``rbm``, in ASAP7, to close at 943 ps on
``core_clk``. It was planned at about 50,000 cells, took 56,000 at its first
synthesis, and has 11 SRAM macros. What the ports and registers show is given
in the RBM slice interface. This document gives how the slice is built and
derives its sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 26 8 46

   * - Unit
     - Modules
     - Clock
     - Job
   * - Ingress
     - ``ingress``
     - core
     - Edge registers and skid buffer, segment framing, page allocation,
       line writes.
   * - Reorder engine
     - ``reorder_engine``
     - core
     - Flow state, waiting lists, release decisions, gap timers, eviction
       and prefetch requests.
   * - Page allocator
     - ``page_allocator``
     - core
     - Free list, free-page cache and page links in the link RF.
   * - Page buffer
     - ``page_buffer``, ``page_bank``
     - core
     - Four banks, crossbar for four requesters, write holding registers.
   * - Egress
     - ``egress``, ``stitcher``
     - core
     - Release queue, page-chain reads, byte alignment, edge registers.
   * - Spill, core side
     - ``spill_core``
     - core
     - Eviction and prefetch scheduling, descriptor SRAM.
   * - Spill, memory side
     - ``spill_axi``
     - mem
     - AXI4 channels and the read buffer of ``PREFETCH_READS`` slots.
   * - Crossings
     - ``async_fifo`` (four), ``fifo_reset``
     - both
     - Commands and evict data to mem, read data and completions to core.
   * - Control
     - ``apb_bridge``, ``apb_core_end``, ``rbm_regs``
     - apb, core
     - APB4 slave, four-phase crossing, registers and counters.
   * - Wrappers
     - ``sram_sp_256x64``, ``sram_1r1w_128x64``, ``clock_gate``,
       ``clock_mux``, ``sync_cell``, ``reset_sync``
     -
     - The kit's macros and special cells, one module each.

Data flow
---------

A segment carries 1 to 2048 bytes of one flow, in lines of 16 bytes. Every
segment is written into pages as it arrives, four lines to a 64-byte page,
and the pages of a segment are chained through the link RF. The reorder engine
decides on the segment's first line what happens to it.

* In order: the segment is released to egress at once and is read out while
  it still arrives (cut-through). Waiting segments whose sequence follows are
  released behind it.
* Ahead of the expected sequence, within 127: the segment waits on chip in
  its flow's held list, sorted by sequence, and the flow's gap timer runs.
* Behind: the segment is dropped and counted.

Each flow has two sorted lists of waiting segments. The held list has its
nodes in the link RF, at each segment's first page. The evicted list has its
nodes in the descriptor SRAM. The flow-state word, one 64-bit word of the
state RF for each flow, holds:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - ``expected``
     - 13
     - Expected sequence.
   * - ``synced``
     - 1
     - The flow has taken its first segment since the last core reset.
   * - ``count``
     - 5
     - Segments in the held list, 0 to 16, or a little more after prefetched
       segments join it.
   * - ``head``, ``h_res``
     - 8, 7
     - First page and low sequence bits of the held head.
   * - ``tail``, ``t_res``
     - 8, 7
     - First page and low sequence bits of the held tail.
   * - ``e_head``, ``e_res``
     - 8, 7
     - Descriptor and low sequence bits of the evicted head (0 when empty).

The fields fill the 64 bits exactly. A release therefore needs no search,
and an insertion at the head or the tail needs no walk, which covers the
usual case of one late segment followed by in-order ones. Only an insertion
between two held segments walks the list, one node at a time in spare link
RF read slots. Insertions of one flow are serialized, and the walk is bounded
by the held cap.

Every page has exactly one owner at any time: the free list, ingress, a held
list, an eviction, a prefetch or egress. An eviction copies a segment to
external memory and returns its pages to the free list at the write
response. When the segment is released while its eviction is in flight, its
pages pass to egress, which frees them after the last read, and the write
response then frees only the descriptor. Every spill operation ends as done,
failed or cancelled, and each ending has one defined result, given in the
interface document.

Window, cap and timer
~~~~~~~~~~~~~~~~~~~~~

The window is 127 because the state word keeps 7 low bits of each cached
sequence. A waiting sequence lies 1 to 127 ahead of the expected one, so its
offset (residue minus the low 7 bits of ``expected``, modulo 128) is exact,
and offsets order the waiting segments without ambiguity. The architecture
plans 8-bit residues, and the plan keeps 7 because three 8-bit residues make the
word 67 bits, more than the RF holds. An arrival 128 or more ahead cannot be
placed this way, so it expires the flow's gap at once, or resynchronizes the
flow when nothing waits. Without this rule a loss of more than 4,095
segments would leave every later arrival behind the expected sequence under
13-bit serial arithmetic, and the flow would stay locked.

The held cap is 16 segments per flow on chip, checked at arrival. It
bounds an inner insertion walk to about 15 link RF reads. A prefetched
segment that comes back before its turn joins the held list even beyond the
cap, because dropping it would lose the only copy. An arrival beyond the
tail while the flow's chain runs over a list with no gap and nothing in
external memory joins it beyond the cap as well, up to the 31 that the
count holds, because the chain releases the whole list and the arrival would
otherwise wait for a chain that may queue behind other flows' chains. Segments in external
memory are bounded by the window and by the 255 descriptors instead. With
256 pages, a cap of 16 still lets many flows wait at once, since most
waiting segments are short.

The gap timer of a flow is a 12-bit timestamp in a flop array of 128
entries, in ticks of 256 core cycles. A scan reads one entry a cycle and
stops while an expiry waits for its pipeline slot, so every flow is visited
every 128 cycles, twice a tick, unless gaps expire. The largest
``TIMEOUT`` is 4095 ticks, 988 us at 943 ps, and the age of a timestamp is
taken modulo 4096, so a gap is always caught before its age wraps. The reset
value of 64 ticks is 15.45 us. The scan never uses the state RF read port. An
expiry is an update of the state pipeline like any other.

Quota and prefetch reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 256 pages are shared out as follows.

* 32 pages (``PREFETCH_RESERVE``) are kept for the prefetch of the next
  segment to release. Without them, line-rate in-order traffic takes every
  page that egress frees, and a prefetch that needs up to 32 pages never
  starts, so the flow waits for its timeout.
* 32 pages, the size of the largest segment, are always left to in-order
  traffic, so an in-order segment finds its pages once egress drains,
  however many segments wait.
* Waiting segments on chip may take the rest, at most ``QUOTA_MAX`` =
  256 - 32 - 32 = 192 pages. The ``QUOTA`` register (reset 128) sets the
  actual limit.

A waiting segment is admitted on chip only if the held pages plus 32 stay
within ``QUOTA``, because its length is not known at its first line, and is
dropped otherwise. The held pages in this compare and in the eviction
threshold include those that a running prefetch has still to take, from the
cycle of its room check, so that no admission misses them. Held pages
therefore never pass the quota. Evictions run
ahead of it: while the scan passes over the flows it keeps the flow with the
oldest gap, and at the end of each pass (128 cycles), if the held pages plus
64 exceed ``QUOTA``, it asks for an eviction of that flow's last held
segment, the one needed last. One eviction is in flight at a time, so the
spill engine frees at most one segment every 128 cycles, and bursts of
out-of-order arrivals beyond that rate are dropped. Ingress takes a page only
while the free pages, less the pages reserved by prefetches in flight,
exceed 32. A prefetch of the next segment to release may use the reserve.
Any other prefetch needs its own pages plus 256 - ``QUOTA`` free, 64
more while spilling is on, and the pages that the segment being received may
still take (31 less its page index) unless it is known to be dropped or
released, because that segment was admitted without counting the prefetch. What it brings back then never takes the held
pages over the eviction threshold, so a segment evicted to make room does not
come back before room is made, and the eviction may take any flow's last held
segment, one that came back by prefetch too.

Bank mapping
------------

The page buffer has four banks. Each bank is two ``sram_sp_256x64`` macros
side by side (low and high 64 bits of a line), and the row is the page
number. Line k of a segment goes to bank (s + k) mod 4, where s is ingress's
running line count modulo 4 at the segment's first line, stored with the
segment. Line k is in row p, where p is the page that holds it (page index
k / 4 in the segment's chain).

Ingress therefore steps one bank every cycle, across segment boundaries too,
and in-order egress follows it at a fixed distance. In steady state the write
and the read of a cycle are in different banks and two banks are idle, and
these idle slots serve prefetch writes, evict reads and holding-register
drains. The architecture's memory table still gives the first mapping (line
k in bank k), and the plan replaces it because it puts every segment's first line
in bank 0, which halves the rate of one-line segments (design review R1).

Each bank serves one access a cycle, with this priority:

#. A full holding register meeting a new ingress write to the bank drains to
   the SRAM, and the new write takes the register.
#. Egress read.
#. Evict read.
#. Ingress write straight to the SRAM when the holding register is empty,
   else the held write drains and the new write takes the register.
#. Prefetch write, only in a cycle that the bank would otherwise be idle.

A write that loses to a read waits in the holding register. Since ingress
steps to the next bank every line, a bank meets case 1 at most once in four
cycles, so neither ingress nor egress waits two cycles in a row and the
holding register never overflows. The arbiter does not rely on the stepping
for correctness, only for that bound. A read of the row in the holding
register takes the held data, and the SRAM then drains the held write in the
same cycle. A read returns the data of every write accepted before its
handshake, but not of a write accepted in the same cycle, so egress reads a
line no earlier than the cycle after it was written.

Read data is captured after the bank select, in one register for egress and
one for eviction (not one per bank), and is valid two cycles after the read
handshake. The SRAM's 240 ps (derated) leave about 650 ps for the crossbar
across the die.

Link RF port budget
-------------------

The link RF (``sram_1r1w_128x64``) holds one 32-bit entry for each page, two
entries a word, page p at word p / 2 and half p mod 2, written under the
mask. The entry of a page has these fields:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 7:0
     - Next page of the chain (or of the free list). In the last page of a
       segment, bits 7:6 give its lines minus 1 and bits 3:0 the bytes of
       the last line minus 1.
   * - 8
     - Last page of the chain.
   * - 10:9
     - Starting bank s of the segment (first page only).
   * - 18:11
     - First page of the next held segment of the flow (first page only).
   * - 25:19
     - Low 7 sequence bits of that segment.

Eight free pages wait in a cache of flops in front of the free list. Pages
freed by egress go into the cache, and ingress and prefetch take pages from
it. The free list in the RF is touched only when the cache runs low (a
refill read at 3 pages or fewer) or full (a write at 6 or more). One-line
segments at line rate therefore recycle their pages through the cache and
never reach the free list. The RF has one read and one write a cycle, shared
by these users:

.. list-table::
   :header-rows: 1
   :widths: 44 10 20 26

   * - User, in priority order
     - Port
     - Accesses
     - Rate at line rate
   * - Ingress, close a page (link to the next page)
     - write
     - 1 per page
     - one per 4 lines
   * - Ingress, end of segment (size of its last page)
     - write
     - 1 per segment
     - one a cycle for one-line segments
   * - Reorder engine, held list insertion
     - write
     - 1, or 2 after a walk
     - per waiting segment
   * - Spill core, chains of prefetched pages
     - write
     - 1 per page
     - spare cycles
   * - Free list, cache spill
     - write
     - 1 per page
     - spare cycles
   * - Reorder engine, next head on a release or discard
     - read
     - 1
     - per released waiting segment
   * - Egress, next page of a chain
     - read
     - 1 per page
     - one per 4 lines
   * - Reorder engine, insertion walk
     - read
     - 1 per node, up to 15
     - spare cycles
   * - Spill core, pages of an evicted segment
     - read
     - 1 per page
     - spare cycles
   * - Held pages, walk of a released segment
     - read
     - 1 per page
     - one per 4 cycles at least
   * - Chain walker, freeing a dropped or evicted segment
     - read
     - 1 per page
     - spare cycles
   * - Free list, cache refill
     - read
     - 1 per page
     - spare cycles
   * - Initialization, link the free list
     - write
     - 128
     - once, after a core reset

Ingress writes are never refused, because the line is already in flight.
The engine's held-field writes wait in a queue of four. A write refused for
a cycle pauses ingress in the next cycle, and so does a refused head-stage
read, so every other user waits two or three cycles at most.

The engine's next-head read is asked in DECIDE, ahead of the decision, and
keeps the port until another unit's reader or the release walk has been
refused for three cycles in a row. It then yields a cycle, and a head action
that found no grant reads again from the head stage.

In release 1.1 the chain walker or the refill goes ahead of the release walk
while the cache holds one page or none. So does the walker while three or
four chains wait, since ingress then soon cannot hand back the page of a
dropped segment. Each cycle in which that read is refused counts as two.
With a chained release, a walk of a released segment and an empty cache all
at once, the port then serves the next-head read in two cycles of four and
the cache and the release walk in one each. The cache thus gains a page at
least every four cycles, and the released segment still leaves the quota at
four cycles a page. Release 1.0 kept the chain walker and the refill below
the release walk and did not count them, so a chained release behind a
32-page released segment left the cache empty for the whole walk and held
``in_ready`` low for 21 cycles.

A head action whose next-head read yielded reads again on the engine walker
port, which stands above the release walk and the cache fills, so the cycle
that the read yields is taken back one cycle later. In release 1.1 two reads
therefore also go ahead of the engine walker port and the spill core:

* the chain walker, whenever it reads ahead of the release walk;
* the release walk, in the cycle in which the refill's data returns while
  the next-head read yields.

The first keeps the pages of dropped segments coming back behind a chained
release. Without it, a chained release
by the gap timeout with late segments dropped meanwhile gave the walker one
cycle in three, and ingress stopped for 8 cycles with five dropped pages
waiting. The second keeps the release walk going while refills and first
lines with a head release alternate. Without it, one read of the walk waited
11 cycles. The release walk does not go ahead of those ports in the walker's
data cycles, because the head reads asked again would then wait behind both
walks while ingress pauses. Release 1.0 had neither, and its cache fills were
below every reader.

The lower readers see only whether one of the two walks is ahead, a term made
from registers, and not the walks' own word checks. A cycle with a walk ahead
therefore stays with the walks even when the word that they read is being
written, and nothing reads in it. That keeps the two compares off the grant
and address paths of the lower readers, which the ECO on release 1.0's
routed database would otherwise have missed by 16 ps.

Dropped and evicted segments come back through the chain walker, which takes
its chains from a queue of four. Ingress stops taking lines once more than
four of its own dropped segments wait for that queue. In release 1.1 the
walker takes the queued chains in turn, one page each: after a page of a
longer chain, the rest goes back to the queue with its remaining page bound
(``chainq_left``, at most 31 pages after the first). The refill also reads
in the walker's wait cycles. Every page still enters the cache once, at the
read of its own link, which also unmarks it in the held-page bitmap. Release
1.0 walked each chain to its end and refilled only while the walker was
idle, so an evicted 32-page segment kept the pages of one-line segments
dropped meanwhile in the queue for about 100 cycles.

A dropped segment of four lines or fewer has one page, and ingress marks it
so in its chain-free queue. In release 1.1 (from the second form of its
patch) such a page needs no link read: the allocator puts it into the cache
on the egress free port when egress returns no page, or else on the
walker's port in a cycle that the walker and the refill leave free. It
neither waits for ingress's link writes nor takes a turn in the chain queue.
The head of ingress's queue is offered from registers, because the one-page
mark read through the queue pointer reached the free-page count and missed
setup by 191 ps in the ECO. With turns alone, four evicted 32-page chains
left a dropped one-line segment one walk step in five, and ``in_ready``
stayed low 8 cycles in a row (finding F18).

Ingress that takes a page every cycle would hold a prefetch's page take for
as long as lines arrive, once drops come back at that rate. While a
prefetch waits for a page, ingress's page availability drops every other
cycle.

The traffic of each kind of segment:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Traffic
     - Reads per segment
     - Writes per segment
   * - In order, one line, line rate
     - 0 (pages recycle through the cache)
     - 1 (end entry)
   * - In order, n lines
     - 0 while egress follows ingress, 1 per page when egress is behind
     - 1 per page
   * - Held one-line segment
     - 1 at its release (head link)
     - 1 (end entry) + 1 (insertion, none for a first node)
   * - Inner insertion
     - up to count - 1 walk reads
     - 2
   * - Freed chain (drop, eviction done)
     - 1 per page
     - 0 (pages go to the cache)
   * - Free-list refill
     - 1 per page, one outstanding
     - 0

Segments of four lines or more use at most half the write port. One-line
segments at line rate use all of it, and every other write then costs one
ingress cycle. Held one-line segments need two writes each, so traffic in
which every one-line segment waits runs at no more than half the line rate,
the same bound as the state pipeline gives.

Pages 2k and 2k+1 share a word, so a read and a write of different pages can
meet on one address, and the RF gives X read data then. The allocator
compares word addresses and refuses a read of the word written in the same
cycle, and the reader asks again in the next cycle. The one exception is the
engine's read of a head in DECIDE, which cannot move: a lower write to its
word waits a cycle instead.

State pipeline and latency
--------------------------

Every change of a flow's state goes through one pipeline: an ingress first
line, a chained release, a prefetch completion, an eviction (victim choice
and write response), a gap expiry, and the sweep that empties every evicted
list after a mem reset. The update itself takes one cycle: sequence
increment and compare, in-order decision, and the bypass of the state write
still pending. One update releases the arriving segment and, when the cached
sequence of the held head follows, that head too. The engine has four
stages:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - LOOK
     - One source a cycle, in this order: the chain step reserved after a
       head read, ingress, the end of an insertion walk, spill reports, the
       eviction choice, the scan, the sweep after a mem reset. A source other
       than ingress that has waited two cycles goes before ingress, and a
       first line refused for room in the release queue goes before the next
       chain step. State RF read.
   * - DECIDE
     - State word with bypass, decision, new word and flags.
   * - WRITE-BACK
     - State RF and flag writes. Releases, link write requests, walker and
       spill starts, events.
   * - HEAD
     - Link entry of a released or discarded held head. Its release entry
       goes to egress, and a chain step follows if the list is not empty.

The chain step takes the LOOK slot of the cycle after the head stage, because
its link data is valid only then, so a chain releases one held segment every
two cycles. A first line of a flow whose chain, walk or evicted list change
is still running is retried, except that an arrival beyond the tail is
appended while a chain runs if the quota and the held cap admit it. Updates of one flow therefore never overtake
each other.

The stages of an in-order segment on a flow with no gap, counted in
``core_clk`` edges from the ingress handshake of its first line:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Unit
     - Work finished at this edge
   * - 0
     - ingress
     - Line captured in the two-entry skid buffer.
   * - 1
     - ingress, LOOK
     - Page taken from the free-page cache, line written to its bank, first
       line offered to the engine in the same cycle, state RF read issued.
   * - 2
     - DECIDE
     - Decision from the state word with bypass. New word into the
       write-back register.
   * - 3
     - WRITE-BACK
     - State RF write. Release entry into egress, taken at once when egress
       is idle.
   * - 4
     - egress
     - Bank read of line 0.
   * - 5
     - page buffer
     - SRAM data (218 ps, 240 ps derated) captured after the bank select.
   * - 6
     - egress
     - Read data straight to the stitcher when its queue is empty.
   * - 7
     - stitcher
     - ``out_valid`` with the line, egress handshake with ``out_ready``
       high.

The latency is therefore 7 cycles against the architecture's 8 and the
limit of 10, measured in unit tests for in-order segments of 1 to 128 lines
with back-to-back segments at line rate. The cycles in hand cover one lost
bank cycle and the stitcher's bubble at the end of the run before. Line k of
a segment still arriving is read two cycles after its write, because
ingress publishes the lines it has written one cycle late, and the read must
not meet the write of the same line.

Release queue. Egress queues up to eight releases. The engine holds a new
release while four wait (six for a chain step), which costs a few cycles
while egress drains the queue. Once no line has left the egress port for 8
cycles, releases go to a list in the link RF instead, and only the list's
queue of eight link writes limits the engine. The steps of a long chain can
keep six of those writes queued, which refuses every new release, so in
release 1.1 a first line refused for that room goes before the chain's next
step. In release 1.1 the count of 8
(``rq_still``) restarts at every line transferred at the egress port.
Release 1.0 restarted it at every line that egress read and held it at 0
while fewer than four releases waited. With ``out_ready`` low, the output
stage still takes about five lines, so a queue that filled after the port
had stopped held first-line decisions, and with them ``in_ready``, for up to
8 more cycles.

Bypass. A state update of flow f writes the RF at the write-back edge, while
the next update of f may already have read the old word. DECIDE takes the
word from the write-back register when the previous update was the same
flow, from the second write-back register when the update two cycles back
was, and from the RF otherwise. The selects are compared in LOOK and
registered. The RF's read data is X for a read and a write of one word at one
edge, so the design never uses it then. The flag flops are written from the
write-back register and need one bypass level.

Timing. The decide loop is the longest path that the architecture fixes
at one cycle: RF data (218 ps, 240 ps derated), bypass mux, 7-bit residue
offsets and the 13-bit sequence compare, the decision, and a select among
precomputed candidates into the write-back register, 19 to 24 stages in all.
On the first placed netlist (SS, ideal clocks, estimated wires) it meets
with 16 to 34 ps of slack, an estimate that rests on the typical-only RF
view. No other path may be longer. The page allocator must therefore take
its free-page count and its decision to spill a cache page from registers,
not from the page takes of the same cycle, which also keeps the takes, the
cache and the link RF arbitration free of combinational loops.

Throughput. In-order segments take one slot each, so any length runs at line
rate. An out-of-order one-line segment needs one slot for its first line,
two link writes, a refill read of the free list for its page, and a chain
step every two cycles at its release. Held pages never come back through
egress, and the refill read, one outstanding, ranks below the engine's
decide read, which it gets only when that read yields or the cache is nearly
empty. Head or tail joins on eight flows therefore measured 0.42 line a
cycle, not the 0.5 that the writes alone allow. The chain step counts
against that rate. The head stage runs one chain at a time, and a first line
of the chained flow that does not land beyond the tail is retried until the
chain ends, so head joins with a fill after every 15 measured 0.26 line a
cycle on one flow and 0.28 on eight. Tail joins are appended while the chain
runs and measured 0.50 with their fills on one flow. Swapped pairs need one
slot a pair for the release and measured 0.91 line a cycle on one flow, 0.96
on two and 0.99 on 32. An inner insertion reads one node every two cycles,
so a walk over 14 nodes keeps its flow busy for about 30 cycles. Ingress
holds two first-line requests, and a third first line waits, so one-line
segments of one flow that all need long walks are the slowest pattern, at
about one line every 32 cycles. That pattern is not measured yet.

Spill engine
------------

Descriptor d owns 2 KB of external memory at ``SPILL_BASE`` + d x 2048, so
256 descriptors take 512 KB. Descriptor 0 marks an empty list in the state
word and is never used, which leaves 255. The address follows from d, so the
descriptor word keeps only what the segment needs to come back:

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - ``next``
     - 8
     - Next descriptor of the flow's evicted list, 0 at the end.
   * - ``tail``, ``tail_seq``
     - 8, 13
     - Tail of the evicted list and its sequence, kept in the head only.
   * - ``seq``
     - 13
     - Sequence of the segment.
   * - ``lines``, ``bytes``
     - 7, 4
     - Lines minus 1, and bytes of the last line minus 1.
   * - ``flow``
     - 7
     - Flow of the segment.

One eviction and one prefetch are in flight at a time. The victim stays in
its held list during the eviction, so a decision on a word already in the
pipeline is not affected, and a tail that is still arriving is never chosen.
When all write responses are in, the engine removes the victim from the held
list, joins its descriptor to the evicted list and frees its pages. Since the
head names the tail, the descriptor joins at the head or behind the tail
without a walk. A victim whose sequence falls between the evicted head and
tail would need a walk of the descriptor list, so it is refused before any
transfer, and its flow is passed over until the end of the next whole scan
pass.

Only the evicted head of a flow is prefetched, once it is within the
prefetch distance of the expected sequence. The next-to-release prefetch may
use the reserve, and any other waits for the room that *Quota and prefetch
reserve* gives. Read bursts go out for the whole segment, and a finished prefetch either releases
the segment at once (with ``out_gap`` if a skip is pending) or joins it to
the held list. Free descriptors
are kept in a bitmap whose scanner keeps one free descriptor ready. The
descriptor SRAM serves one access a cycle, eviction first, then prefetch,
then the discard of a duplicate evicted head. A prefetched segment is written
back with s = 0, line k in bank k mod 4.

Every burst is one page of 64 bytes (four beats of 16 bytes). An eviction
sends one write command per page and reads that page's lines from the banks in
their spare cycles for its four beats. When the segment is released during its
eviction, no new write command is sent, and the bursts already queued go out
as the interface document gives under Requests that meet. A mem reset frees
every descriptor and counts each listed evicted segment as lost, one a cycle.
From the reset on, the engine decides on every flow as if its evicted list
were empty, until an update or the sweep writes the flow's word with an empty
list, so no decision waits for the sweep to reach the flow. A gap that only
lost segments kept open starts again when a segment next waits. The flow of a
prefetch that still reports after the reset keeps its list until the report
is taken.

``spill_axi`` takes commands from ``spill_core`` in order. A write burst has
AWID 0, so its responses return in order, and one completion per response
goes back to the core. At most 8 write bursts are outstanding, and a
two-entry buffer behind a registered ``axi_bready`` holds their responses.
The read slots form a ring that is taken and returned in command order, and
ARID is the slot number. Every slot counts its own beats, so responses to
different IDs may return in any order with their beats interleaved, and
``axi_rready`` can stay high. One ``clock_gate`` per 16-byte row of a slot
loads it, so the buffer's 4,096 flops at 8 slots draw clock power only when
written.

While the core side is down (``core_up_mem`` low), ``spill_axi`` issues no
new address, pads the beats still owed to issued write bursts with
``axi_wstrb`` = 0, and counts the responses and read slots of those
transactions as stale, so it drops them instead of passing them to the
core.

``PREFETCH_READS`` sets the number of slots, and every slot holds 512 bits
in flops, so the parameter is the main lever on size. The requirements'
figure of about 2 GB/s at 16 slots is 16 x 64 B per 500 ns round trip, which
assumes that reads keep every slot busy. One prefetch runs at a time,
though, and a segment has at most 32 pages. A prefetch of N slots therefore
takes ceil(32 / N) round trips plus the transfer of its last group of
pages, at 5 ns a page (four beats at 800 MHz), and the refill of 32-page
segments is 2048 B over that time:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``PREFETCH_READS``
     - Round trips
     - Time of a 32-page prefetch (ns)
     - Refill (GB/s)
   * - 8 to 10
     - 4
     - 2,040 to 2,010
     - 1.00 to 1.02
   * - 11 to 15
     - 3
     - 1,550 to 1,510
     - 1.32 to 1.36
   * - 16 to 31
     - 2
     - 1,080 to 1,005
     - 1.90 to 2.04
   * - 32
     - 1
     - 660
     - 3.10

A shorter segment still pays a whole round trip, so its refill is lower
whatever the slot count. The AXI port itself would carry 12.8 GB/s. The
first synthesis set the slots to 8 (see `Size`_), which gives 1.00 GB/s.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 36

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_bank[0..3].u_lo``, ``.u_hi``
     - fakeram_256x64, single port
     - 16.72 x 42.0
     - Page data, one bank per pair. No bit mask, so lines are written
       whole.
   * - ``u_link_ram``
     - fakeregfile_128x64, 1R1W
     - 8.36 x 33.6
     - Page links, free list and held list nodes, under the bit mask.
   * - ``u_state_ram``
     - fakeregfile_128x64, 1R1W
     - 8.36 x 33.6
     - Flow state, one word per flow.
   * - ``u_desc_ram``
     - fakeram_256x64, single port
     - 16.72 x 42.0
     - Descriptors of up to 255 evicted segments.

The kit's fakeram and fakeregfile views have only a typical Liberty (218 ps
clock to output, 50 ps setup and hold on every input pin), so every figure
that rests on them is an estimate and takes the 10% derate for typical-only
views. Their simulation models cannot serve: the fakeram's ORs every write
into the old word, and the fakeregfile's has other ports. The project's own
models overwrite (under the bit mask on the register file), give X read data
after a cycle without a read and after a single-port write, and give X for a
read and a write of one word at one edge, detected from the times of the two
clock edges. An unknown enable or write address fills the whole array with
X. The register file's enables and mask are active high (a mask bit of 1
writes), following the fakeram generator, because the Liberty gives no
polarity. Both of its clock pins are tied to ``core_clk``.

SRAM contents are random after power-up. After every core reset the engine
writes all 128 state words to zero (clearing the synced bit of every flow)
while the allocator links all 256 pages into the free list, two a word, both
in 128 cycles. Ingress keeps ``in_ready`` low until both are done and the
free-page cache holds four pages. The descriptor SRAM needs no
initialization, because free descriptors are kept in flops. The
architecture's 256 cycles assumed one page a cycle, and two pages a word
halve it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 10 46

   * - Clock
     - Period
     - Source
     - Pin
     - Domain
   * - ``core_clk``
     - 943 ps
     - chip PLL
     - south
     - Everything not listed below.
   * - ``mem_clk``
     - 1250 ps
     - memory controller fabric
     - north
     - ``spill_axi``, the read sides of the cmd and wdata FIFOs and the
       write sides of the rdata and done FIFOs.
   * - ``apb_clk``
     - 10 ns
     - control fabric
     - south
     - ``apb_bridge``.
   * - ``scan_clk``
     - 10 ns
     - test controller
     - south
     - Every chain, in shift mode only.

The three functional clocks are asynchronous to each other. The
architecture places only the read sides of the core-to-mem FIFOs in the mem
domain, and the plan adds the write sides of the mem-to-core FIFOs, whose storage
flops are clocked by ``mem_clk``.

Every functional clock passes a ``clock_mux`` (an AO22 cell with an inverter
on the select) that selects ``scan_clk`` when ``scan_mode`` is 1. The mux is
free of glitches only while both of its clocks are stopped low, which is why
``scan_mode`` changes only with every clock stopped. Each mux stands at the
root of its own tree, moved before the tree is built to the centroid of the
registers that its clock reaches (for core near the die centre, for mem in the
spill region, for apb beside the bridge), so the functional insertion delay
takes no detour. Left to placement, all three muxes landed beside the south
pins, and ``mem_clk``, which enters on the north edge, ran down to its mux and
back up.

``scan_clk`` has no insertion limit, and its three legs to the muxes are
balanced instead, so the trees match in shift mode.

Clock gates are the kit's ICG cells behind ``clock_gate`` (ICGx1, LVT) with
``SE`` on ``scan_en``. They gate the read buffer rows, the bank holding
registers and the configuration registers, and their gating setup and hold
checks are timed in both modes. The gate of the configuration registers is
also enabled during reset, so that their synchronous reset loads.

* ``func``: ``scan_mode`` = 0 and ``scan_en`` = 0 by case analysis. Four
  asynchronous clocks.
* ``shift``: ``scan_mode`` = 1 and ``scan_en`` = 1 by case analysis. Only
  ``scan_clk`` runs, so every path that crosses a functional domain boundary
  is timed for hold.

``scan_mode`` changes only with every clock stopped and the block in reset.
The flow's own SDC leaves both pins free, so that repair sees both modes.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - From, to
     - What
     - Scheme
   * - core to mem
     - Evict and prefetch commands, evict data
     - ``async_fifo``, depth 8, Gray pointers
   * - mem to core
     - Prefetch data with slot tag, write completions and errors
     - ``async_fifo``, depth 8, Gray pointers
   * - apb to core
     - Request, address, write data
     - Four-phase request, held data
   * - core to apb
     - Acknowledge, read data, core ready
     - Four-phase acknowledge, held data
   * - core and mem, both ways
     - In-reset status of the other side
     - ``sync_cell``, two flops
   * - pins
     - Three resets
     - ``reset_sync``

Every crossing joins core to one of the other two domains, and mem and apb
never meet. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` at 943 ps, the period of the faster
clock, with
``set_false_path -hold`` on the same paths in ``func``, so a word settles
within one cycle of the receiving side. The three reset pins are bounded the
same way, because their release is sampled by a synchronizer. The held data
of the APB crossing is stable for at least two cycles of the receiving clock
before the request is seen there, and the FIFO storage is read only after
its pointer has passed two flops. No other exception exists in ``func``
without a written proof or a testbench assertion.

APB crossing
~~~~~~~~~~~~

An access crosses to the core domain and back over a four-phase level
handshake:

#. In the access phase, the bridge loads the address, direction, data and
   strobes into held registers and raises ``request``. It does so only when
   it sees the core ready (initialized) and ``acknowledge`` low.
#. Two core edges later the core sees ``request``. It performs the access in
   one cycle, loads the held response and raises ``acknowledge``.
#. When the bridge sees ``acknowledge``, it drops ``request`` and drives
   ``apb_pready`` for one cycle with ``apb_prdata`` and ``apb_pslverr``.
#. The core drops ``acknowledge`` when it sees ``request`` low, and the
   bridge starts no new request until it has seen ``acknowledge`` low.

The held registers on both sides are never reset, so a reset of one side
cannot change data that the other side may still be sampling. ``core_ready``
and ``acknowledge`` pass one two-bit ``sync_cell`` together, so after a reset
of the apb domain they appear at the same edge, and a late acknowledge is
never taken for an idle core. Every register access is idempotent, so the
one access that a core reset can leave ambiguous is safe either way.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released through
a ``reset_sync``, whose two flops are the only ones with an asynchronous
reset and stay off the chains. Every other flop resets synchronously because
no ASAP7 scan flop has an asynchronous reset. The handshake outputs
(``in_ready``, ``out_valid``, the AXI valids and readies, ``apb_pready``) are
gated by the synchronized reset, which asserts at once, so nothing is
accepted at the edge where a reset asserts. Datapath registers that carry
only line data have no reset.

``fifo_reset`` holds both sides of all four FIFOs in reset when either
domain resets, and neither side leaves until it has seen the other side
enter reset and leave it. Each side runs a small state machine and sends its
state to the other as two bits through a ``sync_cell``, changing one bit a
step, so a sample taken during a change is always a state that was held or
the one next to it.

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 30

   * - State
     - Bits
     - Meaning
     - Leaves for
   * - RUN
     - 00
     - FIFO side in use.
     - HELD, on the other side's request.
   * - HELD
     - 10
     - In reset, waiting to see the other side in reset. A domain reset
       enters here.
     - ACKED, on the other side's request.
   * - ACKED
     - 11
     - Both sides in reset. Pointers are cleared.
     - DROP, on the other side's acknowledge.
   * - DROP
     - 01
     - Both sides have seen both. Pointers stay cleared.
     - RUN, when the other side's request is gone.

Pointers are cleared only from ACKED on, once the other side is known to have
stopped. Clearing them at the domain reset itself lets the other side see
the write pointer jump back before it notices the reset, and read stale
entries (design review R6). The FIFO ports are therefore not blocked during
HELD, and every unit qualifies its FIFO handshakes with ``mem_up`` (core
side) or ``core_up_mem`` (mem side), which are RUN and out of reset.
``STATUS.mem_in_reset`` is the inverse of ``mem_up``. The other side sees a
reset within about 5 ns of its assertion, and both sides are up again about
10 ns after the later release. What a reset of each domain alone does at
the ports is given in the interface document.

Floorplan
---------

Size
~~~~

The first estimate, at 16 read slots, with the figures measured so far by
synthesis of single units at the slow corner (estimates, no layout):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Planned cells
     - Planned flops
     - Measured cells
   * - Read buffer (16 x 512 bits, read mux)
     - 16,000
     - 8,200
     - 16,843 with the AXI side
   * - Spill engine, rest
     - 4,000
     - 800
     -
   * - Four async FIFOs
     - 4,500
     - 2,600
     - about 8,400
   * - Page buffer crossbar and holding registers
     - 3,500
     - 1,100
     - 4,243
   * - Reorder engine with gap timestamps
     - 6,000
     - 2,300
     -
   * - Ingress, page allocator
     - 2,500
     - 600
     -
   * - Egress and stitcher
     - 3,000
     - 600
     -
   * - APB bridge and registers
     - 3,000
     - 800
     -
   * - Total
     - 42,500
     - 17,000
     -

The architecture's estimate of the four FIFOs is low. Their storage is 365
bits wide (command 57, write data 145, read data 146, completion 17) and 8
deep, and the read data FIFO alone took 3,344 cells, so the four take about
8,400 when scaled by width. ``spill_axi`` took 9,254 cells at 8 slots,
16,843 at 16 and 31,664 at 32, which is about 940 cells a slot.

The flops take 17,000 x 0.3645 = 6,200 um2 as scan flops (SDFHx1), and the
other 25,500 cells about 0.09 um2 each, 2,300 um2, so the standard cells
take about 8,500 um2. The macros take 9 x 702.2 + 2 x 280.9 = 6,882 um2.

Each read slot was planned at about 1,000 cells and 230 um2, so the
estimate reached 50,000 cells at about 23 slots.

The first synthesis of the whole slice (slow corner, LVT and SLVT, ideal
clocks) came out larger than that:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``PREFETCH_READS``
     - Cells
     - Registers
     - Area with macros, before scan (um2)
   * - 16
     - 61,258
     - 19,911
     - 17,176
   * - 8
     - 56,018
     - 15,777
     - 15,589

A slot costs about 655 cells, so even 8 slots leave the slice above
50,000, and ``PREFETCH_READS`` is set to 8, the lowest value allowed and the
one nearest the target. The rest of the slice takes about 50,800 cells
against the 27,000 planned, mainly because synthesis keeps every register
(about 5% more cells) and the reorder engine and spill core hold more flops
than planned. At 8 slots a 32-page prefetch takes four round trips, so the
refill is 1.00 GB/s over a 500 ns round trip (see `Spill engine`_), about
half the requirements' figure, and the AXI IDs are 3 bits wide.

At 8 slots the standard cells take 15,589 - 6,882 = 8,707 um2 before scan.
Scan flops (SDFHx1, 0.3645 um2) replace 15,777 flops of 0.2916 um2, which
adds 1,150 um2, so the standard cells take about 9,860 um2 with scan.

Outline
~~~~~~~

Utilization is the area of cells, taps and macros over the core area,
measured on the placed scan netlist before the clock tree. A tap cell
(0.029 um2) stands about every 12.5 um along each 0.27 um row, which adds
about 300 um2 at this size. At 56%:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Case
     - Cells, taps and macros (um2)
     - Core (um2)
     - Core at 1.2:1 (um)
   * - Estimate, 16 slots, 42,500 cells
     - 15,650
     - 27,950
     - 183 x 153
   * - Estimate, 23 slots, 50,000 cells
     - 17,290
     - 30,880
     - 193 x 160
   * - First synthesis, 8 slots, 56,018 cells
     - 17,040
     - 30,420
     - 191 x 159

The die adds a margin of 2.16 um on each side, so that rows stay on the
macros' grid. The outline is recomputed from the first scan netlist and
frozen at RTL freeze, wider than tall at about 1.2:1. It joins the
specification's limits then.

Placement
~~~~~~~~~

::

                         north: axi_*, mem_clk, mem_rst_n
   +-------------------------------------------------------------------+
   | [B0lo]ch[B0hi]   spill_axi, read buffer,      [desc] [B1lo]ch[B1hi] |
   |                  async FIFOs                                        |
   | ingress      crossbar, page allocator,     spill_core       egress  |
   | (west)       core clock mux at the centre                   (east)  |
   |              reorder engine                                         |
   | [B2lo]ch[B2hi]   apb_bridge, regs   [state]ch[link]   [B3lo]ch[B3hi] |
   +-------------------------------------------------------------------+
                  south: apb_p*, scan_*, core_clk, apb_clk, resets

* Each bank's two macros stand at a corner, upright, with their pin edges
  facing each other across a channel of about 10 um (left macro mirrored,
  right one R0). The channel holds the bank's holding register and the hold
  cells of its SRAM inputs. Macros are never turned by 90 degrees, so their
  M4 pins stay on track.
* Every macro whose pins face west stands 0.216 um (half an M5 pitch) west of
  the 0.432 um grid. On the grid its pin column lies exactly under an M5
  track, and the router then reaches the pins with V4 vias whose M4
  enclosure runs into the macro's supply bars. The bank channels are
  therefore 9.85 um wide.
* The descriptor SRAM stands on the north edge beside bank 1, pins facing
  west to ``spill_core``. The state and link RFs stand as a facing pair on
  the south edge between banks 2 and 3, under the reorder engine.
* Halos of 2 um keep cells off the macros' edges. The pin channels admit
  only the bank logic, and soft blockages 4 um deep keep the channel mouths
  free of unrelated logic. Channel rows are too short for the tap pass, so
  each gets one tap at its middle.
* Ingress pins (157) on the west edge, egress pins (145) on the east, AXI
  pins (about 410) on the north, APB, test, clocks and resets on the south.
  The pin placement script orders them bit by bit along each edge.

Power grid
~~~~~~~~~~

Signals route on M2 to M7 (M1 only inside the cells), and M8 and M9 carry
power only. The grid has:

* M1 and M2 rails, and an M5 and M6 mesh over the cells at 5.4 um pitch;
* M7 straps (0.544 um) every 21.6 um, which carry the via stacks from M6 to
  M8, because M6 and M8 run in the same direction;
* M8 and M9 straps of 1.6 um across the whole core, VDD and VSS alternating,
  every 5.4 um for each rail. The M9 straps are the block's supply pins;
* over each macro, M5 straps every 1.08 um on its M4 supply bars and M7
  straps every 5.4 um, which take the macro's current up to M8.

Macros stand on a 2.16 um grid in y (rows and M4 tracks) and in R0 or MY
only, because MX would put their M4 pins off the tracks.

The chip is flip-chip and places the slice four times, so the supply comes
from bumps over the block, which land on its M9 straps. The *RBM slice
integration notes* (section *Power*) give their places: a checkerboard of VDD
and VSS at 43.2 um pitch, 10 bumps for each rail, each with a pad of 16 um
that covers at least two M9 straps of its rail. Static IR drop is judged with
each rail fed only on its straps under those pads and with 3 mW on every SRAM
(33 mW for the 11), and must stay within 3% per rail. Feeding the straps at
their north and south ends instead would need the chip's own M9 around every
copy, and would carry the whole current along 162 um of strap.

The sizes follow from where the current flows:

* The workload draws 98 mW at TT, 140 mA per rail at 0.7 V. The macros take
  72 mW of it (39 mW by their Liberty views and 3 mW each on top), so a
  register file draws 12.6 mA and a page RAM 8.6 mA through its M4 bars.
* Each crossing of an M5 and an M6 strap has one pair of V5 cuts, about
  5.9 ohm. With M5 only every 5.4 um, a register file reached M6 through 14
  crossings, and one of them carrying 1.6 mA lost 9 mV. The macro grid gives
  a register file 49 crossings for each rail and a page RAM 120.
* At 0.4 ohm a square, 1.6 um of M8 or M9 every 5.4 um gives each rail about
  1.35 ohm a square across the block, a quarter of what straps every 21.6 um
  gave, and it spreads each bump's current before it goes down.

With these, the drop is 1.5% on VDD and 1.6% on VSS (run S). When the slice
sits in a hierarchy, the limit is shared with the levels above, since their
drops add, so about 1.3% is left for the package and the bumps.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, so
the insertion delay cancels. What is left is the spread of those registers
around the mean, which the clock tree keeps within 30 ps. The budgets here
subtract that spread because the architecture's budgets leave it out.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Budget at SS
   * - Ingress pin to first flop
     - 943 - 425 - 28 (uncertainty) - 30 (spread) = 460 ps, less setup
   * - Last flop to egress pin
     - 943 - 375 - 28 - 30 = 510 ps, less clock to Q
   * - AXI pin to flop, flop to pin
     - 1250 - 690 - 37.5 - 30 = 492 ps, less setup or clock to Q
   * - SRAM clock to flop
     - 943 - 28 - 240 (218 ps derated) - setup = about 650 ps
   * - Flop to SRAM pin
     - 943 - 28 - 55 (50 ps setup derated) - clock to Q = about 800 ps
   * - Crossing paths
     - faster period of the pair, without clock latency

Every data port is registered at the block edge, and the ready signals come
from flops (skid buffers), so each port path is one wire and a buffer or
two.

Clock trees: ``core_clk`` and ``mem_clk`` have at most 80 ps of skew and
350 ps of insertion delay. Each SRAM gets its own BUFx12 beside its clock
pins (25 fF each in the Liberty), fed from the branch whose arrival lies
about 60 ps before the registers' mean. The SRAMs then sample about 28 ps
before the mean register arrival, within the 80 ps of skew. This useful skew
is on purpose, because it gives the 50 ps hold of the SRAM inputs its margin
and costs only 28 ps of the 800 ps budget into the SRAM pins. Hung on the
nearest flop's leaf instead, the SRAMs were the latest sinks and every SRAM
input missed hold. In shift mode the core and mem trees are kept within
about 30 ps of each other by balancing ``scan_clk``'s legs to the three
muxes, because the FIFO storage bits (about 5,000 paths) all cross there.
The tree builder balances those legs against the trees behind the muxes. 350
ps of insertion leaves little margin on a 183 um die, so it is measured at
the first tree of every layout.

Hold budget
~~~~~~~~~~~

Cells added for hold must stay under 8% of the standard-cell area, about
790 um2 at the 9,860 um2 of the first synthesis with scan. The kit's hold
buffer (HB1xp67) takes 0.058 um2, so the budget is about 13,500 buffers. It
is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 42

   * - Use
     - Share
     - Area (um2)
     - Basis
   * - SRAM inputs
     - 2.5%
     - 246
     - 954 input pins (9 x 74 + 2 x 144) with 50 ps hold, about 4.4
       buffers a pin
   * - Scan shift hops
     - 3.5%
     - 345
     - 15,777 flops, about one buffer per 2.7 flops
   * - Port inputs and shift-mode crossings
     - 1%
     - 99
     - 357 data inputs and the crossing paths in shift mode
   * - Margin
     - 1%
     - 99
     -

The first routed layout of the whole slice had 10,727 um2 of standard cells
and used 1,513 hold cells (97.5 um2, 0.9%), so the split above has a wide
margin. Its timing was not yet meaningful, so this figure is an early one.

SRAM inputs need the most per pin because the Liberty's 50 ps of hold is
larger than a flop's clock to Q at FF, and the early SRAM clock above covers
part of it. A shift hop needs a buffer when its two flops hang on branches
of the tree that differ by more than clock to Q. Chains are first stitched
by location after placement, and stitched again after the clock tree in
depth-first order of the tree, nearest neighbour first within a branch, so
that nearly every hop joins two flops of one branch. Stitched by location
only, flops side by side often hang on different branches (the read
buffer's 64 clock gates interleave), and the hops took most of the hold
buffers. The final chain order is written by the clock stage, and the scan
shift simulation reads it from there. Eight chains of about 2,000 flops each
stay within one domain, except that the short APB segment joins a core chain
behind a lockup latch.

Vt policy
~~~~~~~~~

Flops, clock buffers and logic are LVT. SLVT is used only where timing
repair needs it, at most 32% of cells. Hold buffers may come from the RVT
library, which gives more delay per area.

Units
~~~~~

Times are in ps or ns, lengths in um and areas in um2. GB/s is 10^9 bytes a
second, and KB is 1,024 bytes. A line is 16 bytes and a page 64 bytes.

What the project measures itself
--------------------------------

The sign-off command does not give these figures, so short scripts of the
project measure them on the layout database. Each script was seen to fail on
a bad layout made for it, and a missing file or an empty result fails too.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - How
     - Limit
   * - Skew and insertion delay of the core and mem trees
     - Sinks found by walking from each clock port through its mux and the
       tree (clock gates passed), in both modes at SS and FF
     - 80 ps skew, 350 ps insertion (``func``, SS)
   * - Hold cells
     - Cells added by hold repair over standard-cell area, fill, decap and
       taps left out, on the routed database
     - 8%
   * - SLVT share
     - SLVT cells over all cells
     - 32%
   * - Utilization
     - Cells, taps and macros over the core, placed, before the tree
     - 56%, within 2 points
   * - Floorplan and scan
     - Keep-outs, pin sides, macro orientation, chains, routing layers, in
       CI on the placed design
     - as in `Floorplan`_
   * - Scan shift
     - Simulation of a shift through every chain, in the final chain order
     - every chain
   * - Reset
     - Four-state simulation, no control output unknown after reset
     - none unknown

The testbench measures throughput (``FIGURE ingress_gbps`` and
``FIGURE egress_gbps`` in the workload run, each at least 16.9) and
latency (``FIGURE latency_cycles`` in the latency run, at most 10). Its runs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it does
   * - workload
     - Sustained in-order traffic of mixed segment lengths on many flows,
       full lines, at line rate. Throughput figures and power activity.
   * - latency
     - Isolated in-order segments with ``out_ready`` high. Latency figure.
   * - reorder
     - Out-of-order arrivals within the window, swapped one-line pairs,
       reversed runs, duplicates, late segments, sequence wrap and the held
       cap. Measures the out-of-order ingress rate.
   * - timeout
     - Gaps that expire, far-ahead arrivals, ``TIMEOUT`` of 0 and 1.
   * - spill
     - Quota overflow with evictions and prefetches, releases during an
       eviction in flight with ``out_ready`` low.
   * - spill_errors
     - Write and read error responses, and a mem reset during prefetches.
   * - line_rate
     - Back-to-back one-line and two-line segments, in order and released
       from held chains, every page reused with complementary data.
   * - reset_core
     - Core reset in mid-traffic with all FIFOs busy, then an access in the
       first cycle after it ends.
   * - reset_mem
     - Mem reset in mid-traffic with evictions and prefetches in flight.
   * - reset_apb
     - APB reset with an access in flight, then an access right after it.
   * - apb
     - Every register, reset values, access types, errors and counters.

Model checking
~~~~~~~~~~~~~~

Page ownership, the endings of spill operations and the order of releases
were model-checked in Murphi before the reorder engine's RTL, in a message
model and a pipeline model at the smallest size at which requests collide.
Their sizes, checks and what they leave out are given in the document
Protocol models. A third model, of the link read port, checks the refill
arbitration of functional ECO 1. ``make model`` runs all three outside CI.

The models found one fault of the plan:

* A mem reset loses the external copies, but if the core honours the
  memory side's return before it has ended every spill operation of
  before the reset, it prefetches a descriptor whose data is gone and
  releases undefined data as a good segment. The core side must therefore
  start no spill command after a mem reset until every eviction in flight
  has ended as cancelled (the segment stays on chip), every prefetch in
  flight as cancelled (the sequence is lost), and every evicted segment is
  marked lost.

The decisions that the models had to take, and that the design follows:

* A segment under eviction keeps its place in the held list until the
  write response, so releases, stale checks and duplicate checks still
  see it. A release of it passes its pages to egress and marks the
  descriptor released, and the response then frees only the descriptor.
  The evict reads may run after the release, because what they write is
  never read back.
* A stale head whose spill is in flight leaves its list at once. Its
  descriptor is marked discard, and its pages stay with the spill operation
  until the ending, which frees pages and descriptor.
* A prefetch that completes behind the expected sequence, or for a sequence
  that also waits on chip, is discarded and counted in ``DROP_LATE``. An
  eviction that completes for a sequence already in the evicted list drops
  the second copy.
* A failed or cancelled prefetch of the next segment to release is skipped
  at once with ``out_gap``. One further ahead leaves the evicted list and
  becomes an ordinary gap, which expires later.
* A flow whose next segment to release is being prefetched has no gap, so
  no timeout skips a sequence with a prefetch in flight.
* No source of the state pipeline waits without bound. In the model a
  source waits at most (W + 1) x (n + 1) - 1 cycles, where ingress may win
  W slots in a row and n requests are ahead of it. Here W is 2, and the
  sources other than ingress are served in the order given under
  `State pipeline and latency`_.

Each counterexample and each decision above must have a directed case in
one of the testbench runs named in `What the project measures itself`_.
