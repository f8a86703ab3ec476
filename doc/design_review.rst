Design review
=============

The architecture was reviewed before any design work, and its control
decisions a second time before the RTL. Every finding comes with a failing
case. R1 to
R15 come from the first review and C1 to C6 from the second. The fixes are
part of the RBM slice specification and the RBM slice interface.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With line k of every page in bank k, back-to-back one-line segments
       make ingress and egress both use bank 0 every cycle, so both run at
       half rate.
     - Serious
     - Line k of a segment goes to bank (s + k) mod 4, s being the running
       line count at its first line. A full holding register with a write
       waiting wins over a read.
     - line_rate, workload
   * - R2
     - One late segment followed by in-order segments makes every insertion
       walk the whole held list on the link RF's single read port, about 23%
       of line rate.
     - Serious
     - The state word keeps the held tail too, so head and tail insertions
       need no walk. A free-page cache serves one-line segments. The
       specification gives the link RF port budget.
     - reorder, line_rate
   * - R3
     - An eviction that changes a flow's state outside the state pipeline is
       overwritten by a first line of that flow in DECIDE, and the held head
       then points at reused pages.
     - Serious
     - Eviction (victim choice and write response) is a source of the state
       pipeline with a bounded wait.
     - Murphi pipeline model; spill
   * - R4
     - The kit's fakeram model ORs each write into the old word, so a reused
       page reads back wrong data, and the fakeregfile model has other ports.
     - Serious
     - The project writes its own models with plain overwrite and X where the
       macro gives no data.
     - line_rate
   * - R5
     - A segment released while its eviction is in flight is freed by the
       write response while egress still reads it, and another flow's bytes
       leave under its sequence.
     - Serious
     - Every page has exactly one owner. A release during eviction passes the
       pages to egress, and the write response frees only the descriptor.
     - Murphi message model; spill
   * - R6
     - A reset of core or mem alone leaves the FIFOs' Gray pointers
       disagreeing, and the other side replays stale commands.
     - Serious
     - A reset of either domain holds both sides of all four FIFOs in reset
       until each side has seen the other enter and leave it. Responses to
       transactions from before the reset are discarded.
     - reset_core, reset_mem
   * - R7
     - A prefetch cancelled by a mem reset or failed by an error response
       leaves its release waiting forever, and an open frame blocks every
       flow.
     - Serious
     - Every spill operation ends as done, failed or cancelled. A failed or
       cancelled prefetch ends the release as a lost segment with
       ``out_gap``. A failed write leaves the segment on chip.
     - Murphi message model; spill_errors, reset_mem
   * - R8
     - Swapped one-line segments need more state updates than cycles, and
       chained releases starve behind ingress while held pages fill.
     - Serious
     - One update releases the arriving segment and the next waiting one.
       Other sources take a slot after a bounded wait, and the specification
       states the worst ingress rate.
     - Murphi pipeline model; reorder
   * - R9
     - After a reset of core or apb alone, the APB toggle handshake loses its
       phase and an access is replayed or invented.
     - Serious
     - A four-phase level handshake whose ends reset to 0, with
       ``apb_pready`` low while core is in reset or initializing.
     - reset_core, reset_apb, apb
   * - R10
     - Pages 2k and 2k+1 share a link RF word, so a read and a write of
       different pages collide and the read returns X.
     - Minor
     - Word addresses are compared. The write goes first, and a read of the
       word written in that cycle is refused and asked again.
     - line_rate (traffic only: counting the collisions needs a probe inside the design, which the bench rules bar)
   * - R11
     - The quota was checked before the segment's length is known, and a
       prefetch found no pages.
     - Minor
     - A waiting segment is admitted only if held pages plus 32 fit the
       quota, and pages are reserved for every prefetch in flight.
     - spill
   * - R12
     - A synchronously reset ready stays high until the first edge in reset,
       so one transfer is accepted in reset.
     - Minor
     - Handshake outputs are gated with the synchronized reset, which asserts
       at once.
     - reset_core, reset_mem, reset_apb
   * - R13
     - A loss of more than 4,095 segments on one flow puts every later
       arrival behind the expected sequence, and the flow is locked out.
     - Minor
     - Waiting sequences lie within 127 of the expected one, and an arrival
       further ahead expires the gap at once.
     - reorder, timeout
   * - R14
     - The crossings were bounded with ``-datapath_only``, which the timer
       does not accept.
     - Minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - sign-off early run
   * - R15
     - Clock muxes at the die centre cost ``mem_clk`` a detour of 100 to
       120 ps against its 350 ps insertion limit.
     - Minor
     - Each mux stands at its own tree's root, and ``scan_clk``'s legs are
       balanced instead.
     - clock tree script
   * - C1
     - After a core reset every flow expects sequence 0, so a flow that
       resumes at 5,000 has its segments dropped as late or held until they
       time out.
     - Serious
     - The flow-state word has a synced bit, cleared at initialization. The
       first segment of an unsynchronized flow sets the expected sequence and
       is released in order.
     - Murphi message model; reset_core
   * - C2
     - A duplicate of an evicted segment waits on chip while the original is
       released, and its later release moves the expected sequence backwards.
     - Serious
     - Before every release or expiry decision, a waiting head behind the
       expected sequence is dropped as late and its pages or descriptor
       freed. Of two heads with one sequence, the one on chip is released.
     - Murphi message model; reorder, spill
   * - C3
     - Line-rate in-order traffic takes every page that egress frees, so the
       prefetch of the next segment to release never finds its pages.
     - Serious
     - 32 pages are reserved for the prefetch of the next segment to release,
       held pages never pass ``QUOTA``, and ``QUOTA`` is limited to 192.
     - Murphi message model, Murphi pipeline model; spill
   * - C4
     - A mem reset abandons AXI transactions, and the memory controller then
       returns their responses or waits for the rest of a write burst after
       the reset.
     - Serious
     - Port rule: ``mem_rst_n`` is released only after the memory controller
       has discarded every outstanding transaction of the slice, partial
       write bursts included.
     - reset_mem (assertion in the AXI model)
   * - C5
     - Where egress ends a frame depends on when the next segment of the flow
       is released, so no testbench can predict the framing.
     - Minor
     - A frame is a run of consecutive segments of one flow, split points are
       free and frames never interleave. The testbench compares bytes per flow
       and checks boundaries against segment boundaries.
     - workload, reorder, timeout
   * - C6
     - The port budgets leave out up to 350 ps of clock insertion delay.
     - None
     - No fix, because budgets count from the mean clock arrival at the port
       registers, where insertion cancels. The budgets keep 30 ps for the
       spread of those registers around the mean.
     - sign-off early run, clock tree script

The names in the last column are the testbench's runs, and every run passes
at the commit named in the README. The directed run's sections add R3, R7
and R12 corners that the traffic of these runs does not reach: evicted lists built at
head and tail, a mem reset with evicted segments and operations in flight, a
core reset with write beats owed and double reset pulses. R14 is
covered by the sign-off command's early run, which reads the SDC of both modes
and passes, and R15 by the clock tree script in both modes.

Findings after the freeze
-------------------------

The RTL was frozen once every run passed. The findings below came later, from
hazards traced by reasoning, from mutants that survived the testbench and from
the layout's own checks. Each one has a test or a run, and each change to the
RTL since the freeze names its failing test in its commit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - With a held copy and an evicted copy of one sequence, the prefetch's
       report released the held copy and freed the prefetched pages without
       a count.
     - Minor
     - Both prefetch-report branches that free a copy count it in
       ``DROP_LATE`` (commit 3915294).
     - directed ``duplicates``
   * - F2
     - A mem reset in the two cycles between the engine reading a discard
       report and taking it counts the copy in both ``LOST`` and
       ``DROP_LATE``.
     - Minor
     - A discard that starts before the reset is marked as a ``DROP_LATE``
       copy, and the reset's sweep leaves it out (commit 9fedc0b).
     - directed ``discard_reset``
   * - F3
     - A prefetch that ends OK after a mem reset cleared its flow's evicted
       list frees its pages without a count.
     - Serious
     - The reset's sweep waits until a prefetch whose reads have all
       returned has reported (commit 9fedc0b).
     - directed ``prefetch_reset``
   * - F4
     - When a prefetch completes for the next segment of a flow, a waiting
       on-chip copy of the sequence after it is released without dropping its
       evicted copy, which is later released a second time.
     - Serious
     - The engine leaves that release to the scan, whose duplicate check
       drops the evicted copy (commit a796722).
     - directed ``prefetch_duplicate``, ``lost_duplicate``
   * - F5
     - Two evicted segments in a row each have an on-chip copy. The release
       walk judges the second against the evicted head that the first
       release is still dropping, and releases its copy without dropping the
       evicted one, which leaves later a second time.
     - Serious
     - A chain step waits while a drop of its flow's evicted head is in
       flight (commit a796722).
     - directed ``chain_duplicates``
   * - F6
     - The prefetch of an evicted copy fails, or a mem reset cancels it,
       while its on-chip copy waits at the expected sequence. The sequence is
       skipped and the on-chip copy stays behind the expected sequence, to
       leave later out of order.
     - Serious
     - The on-chip copy is released in place of the lost one (commit
       a796722), as the sections *Duplicates* and *External memory* of the
       RBM slice interface now state.
     - directed ``failed_duplicate``, ``cancelled_duplicate``
   * - F7
     - A segment that a mem reset loses with no prefetch in flight, while it
       is the next to release, waits for the gap timeout, where the
       interface document read as if it were skipped at once. A cancelled
       prefetch of the next segment is skipped at once only when the cancel
       reaches the engine before the sweep after the reset.
     - Minor
     - No change to the RTL. The section *External memory* of the RBM slice
       interface states both outcomes.
     - directed ``resets``
   * - F8
     - The testbench's reference model counted a write error in
       ``EVICT_FAILS`` only while its segment was released but not yet sent,
       where the interface document counts every write response with an
       error.
     - Minor
     - The model counts every write error; the bench run reaches a write
       error after its segment has left, with an exact count.
     - spill_errors
   * - F9
     - The duplicates test depended on the order of descriptors after a
       reset and caught a fault only by a hang.
     - Minor
     - The test checks the outcome that the section *Duplicates* of the
       RBM slice interface fixes.
     - directed ``duplicates``
   * - F10
     - The two simulators gave different port traces on the spill run, since
       every draw came from the simulator's own random generator.
     - Minor
     - Each drawing process of the testbench owns a SplitMix64 generator
       seeded from ``+seed``. Three faults of Verilator 5.046 are avoided in
       the testbench and recorded with their evidence in
       ``runs/simulators.rst``.
     - every run, in both simulators
   * - F11
     - The cycle at which each port first takes a transfer after its reset
       was left open, so a reset released one edge early survived as a
       mutant.
     - Minor
     - The section *Accesses right after a reset* of the RBM slice interface
       gives that edge for each port and reset.
     - directed ``starts``
   * - F12
     - The static IR drop was judged with the supply fed over the whole
       length of the M9 straps, which no chip gives.
     - Serious
     - Judged at flip-chip bumps on a 43.2 um checkerboard, which the
       integration notes require of the chip; M8 and M9 straps every 5.4 um
       per rail and a macro grid over each SRAM bring the drop to under 2%.
     - sign-off ``ir``, power grid record in ``runs/runs.rst``
   * - F13
     - With ``out_ready`` low, filling a gap that releases a 32-page waiting
       segment with a chain of 15 one-line segments behind it held
       ``in_ready`` low for 21 cycles in a row while 197 pages were free.
       The chain's decide reads and the release walk take every cycle of the
       link read port, so the free-page cache gets no refill. The ingress
       bound of the interface document governs this case.
     - Minor
     - Fixed in release 1.1 in the link read arbitration of the page
       allocator. The chain walker or the refill reads ahead of the release
       walk while the cache holds one page or none, and each refused cycle
       of that read counts twice toward the decide read's yield.
     - directed ``chain_refill`` (23 cycles on release 1.0, 5 on 1.1),
       ``expiry_refill`` (23, 4), ``copy_refill`` (22, 5), and the
       scoreboard's assertion of the ingress bound in every main run
   * - F14
     - With egress stopped, releases that filled the egress queue of four
       were held for 8 more cycles before the release list took over,
       because the hold was counted from the cycle the queue filled, not
       from the last line at the egress port. One-line segments on four
       flows then held ``in_ready`` low for 8 cycles with 240 pages free.
     - Minor
     - Fixed in release 1.1: the hold counts from the last line transferred
       at egress.
     - directed ``stream_refill`` (8 cycles on release 1.0, 2 on 1.1), main
       runs ``reorder``, ``reset_core`` and ``reset_mem``
   * - F15
     - Ingress hands back the page of a dropped segment through the chain
       queue of four, which waited while the chain walker freed a long chain
       at about three cycles a page. After the eviction of a 32-page
       segment, with late segments arriving, ``in_ready`` stayed low for 97
       cycles with 185 pages free. Behind a chained release released by the
       gap timeout, the head reads that the engine asked again on its walker
       port took one cycle in three and the release walk another, so the
       walker returned a dropped page every third cycle, ingress stopped
       with five dropped pages waiting and ``in_ready`` stayed low for 8
       cycles (cycles 1582 to 1589 of the section, 155 pages free).
     - Minor
     - Fixed in release 1.1: the walker takes the queued chains in turn, a
       page of each, and reads ahead of the release walk while three or four
       chains wait. A walker read ahead of the release walk also goes ahead
       of the engine walker port and the spill core.
     - directed ``evict_refill`` (97 cycles on release 1.0, 7 on 1.1),
       ``prefetch_refill`` (9, 5), ``timeout_refill`` (35, 5)
   * - F16
     - A first line that fills a gap needs the head stage to release the
       segments behind it, and a chain of another flow holds that stage for
       its whole length. Refused gap fills and late copies of the chaining
       flow then fill both ingress request slots, and with ``out_ready`` low
       ``in_ready`` stayed low up to 30 cycles where the fills of two or three
       flows met (22 in main run ``spill_errors``, 11 in ``spill``). A late
       copy of a segment that another flow's fill had just released, arriving
       while that flow's chain ran, then held ``in_ready`` low up to 28
       cycles.
     - Minor
     - Fixed in release 1.1: head releases decided while the stage is taken
       wait in a queue of four in front of it, a gap fill that finds that
       queue full releases its own segment and leaves the held list to the
       gap scan, a late copy of a busy flow is dropped at once, ingress lets a
       younger request slot of another flow pass a refused one, and a copy
       that arrives while its flow's chain runs is dropped at once when the
       held segments fill every sequence up to the tail. Open: when the held
       list has a gap, a copy or a fill inside its span still waits for the
       whole chain (not measured; by reasoning up to about four cycles a page
       of the segments released ahead of it). A list left to the scan waits
       up to about 130 cycles with its pages counted as waiting.
     - directed ``meeting_fills`` (30 cycles before, 5 after) and
       ``meeting_copies`` (28 before, 4 after), main runs ``spill`` and
       ``spill_errors`` (11 and 22 before, 2 and 2 after)

   * - F17
     - In release 1.1 the refill and the chain walker read ahead of the
       release walk, which stops counting a released segment's pages as
       waiting. The link read port model finds a cycle-by-cycle pattern in
       which first lines that release held segments keep the decide read
       yielding and the refill takes the other cycles, so the release walk
       waits without bound. The interface document lets released pages leave
       the quota within four cycles a page. On the RTL, gap fills behind a
       32-page release with ``out_ready`` low held one read of the walk for
       11 cycles, and the walk of 32 reads took 132 cycles.
     - Minor
     - Fixed in release 1.1 for the refill: in the refill's data cycle,
       while the decide read yields, the release walk goes ahead of the
       engine walker port and the spill core. The walk then took 127 cycles
       and waited 6 at most. Open in the model for the chain walker, whose
       data cycles the walk does not take, because giving them to it held
       ``in_ready`` low for 8 cycles in ``timeout_refill``. The model's trace
       needs a gap fill taken every two cycles, and ingress takes one about
       every third cycle after the head reads that the engine asks again.
     - directed ``walk_fills`` (passes on release 1.1 before and after),
       Murphi link read port model (``make model``, failing on the walker's
       pattern)
   * - F18
     - Four 32-page segments evicted one after another while late one-line
       segments are dropped and egress is stopped: the walker returns the
       freed chains in turns with the pages of the drops, and ``in_ready``
       stays low for 8 cycles in a row seven times (cycles 2707 to 2714 of
       the section and every 20 cycles after, 89 pages free) on release 1.1's
       RTL. Found by a variant of the section written for the chain walker's
       surviving mutant.
     - Minor
     - Fixed in release 1.1. Traced in a local build of the directed run
       that logged ingress and the allocator each cycle: ingress stopped at
       more than four queued drops, and the walker, turning among three or
       four evicted chains, took a dropped one-line segment's page once in
       about eight cycles. Such a page now goes straight into the free-page
       cache with no link read and no turn, and the head of ingress's queue
       is offered from registers. Freeing drops at line rate then let
       ingress take a page every cycle, which held the prefetch of section
       ``prefetch_refill``; a prefetch waiting for a page now gets every
       other cycle.
     - directed ``evict_drops`` (97 cycles on release 1.0, 8 on the first
       form of release 1.1, 1 now in a local build; ``evict_refill`` 7 to 1)
   * - F19
     - A cut-through segment whose source idles before the first line of a
       later page: egress returned the page after reading its fourth line,
       before ingress wrote the page's link entry, and the late write handed
       a page of the segment out a second time. A waiting segment of another
       flow then left with 64 of its 402 bytes.
     - Critical
     - Fixed in release 1.1: egress reads the fourth line of a later page only
       once ingress has left the page.
     - directed ``page_link_order``
   * - F20
     - A segment prefetched back before its turn into the page where the last
       segment to end at ingress had started took that segment's length, and
       its frame ran on past its end.
     - Critical
     - Fixed in release 1.1: ingress drops its segment-end record once a
       prefetch takes that page again.
     - directed ``prefetch_length``
   * - F21
     - With a gap open and no traffic, the tail within the prefetch distance
       was evicted and prefetched back at once, about 300 times in 40,000
       cycles, while 87 pages stayed on chip against a QUOTA of 128.
     - Serious
     - Fixed in release 1.1: the eviction scan takes a held tail beyond the
       prefetch distance first, and while spilling is on a prefetch ahead of
       its turn also leaves free the 64 pages of the eviction threshold, so
       an evicted segment does not come back before room is made (the mend
       of F28, which replaced a guard on segments that came back by
       prefetch).
     - directed ``quiet_evictions``
   * - F22
     - Seven 32-page segments prefetched back before their turn took 224
       pages against a QUOTA of 192, and in-order traffic stopped for good.
     - Critical
     - Fixed in release 1.1: a prefetch ahead of its turn starts only while its
       pages leave 256 - QUOTA pages free, and 320 - QUOTA while spilling is
       on (F28).
     - directed ``prefetch_within_quota``
   * - F23
     - A segment prefetched back before its turn counted as one waiting page
       in ``PAGES`` and against QUOTA.
     - Serious
     - Fixed in release 1.1: prefetch page takes are marked held, and the
       release of such a segment clears them.
     - directed ``prefetch_quota``
   * - F24
     - The mem reset synchronizer's output, which asserts between edges,
       qualified the push of the mem-to-core FIFOs and the pop of the
       core-to-mem ones, so a Gray pointer could publish a word whose storage
       kept an older beat.
     - Serious
     - Fixed in release 1.1: those enables come from the registered crossing
       state alone. Release 1.0 keeps the fault, and its crossing entry for
       the reset pins says so.
     - ``make eco1-reset-cones`` (the reset cone check on release 1.1's RTL)
   * - F25
     - A segment evicted alone within the prefetch distance was not
       prefetched until E moved or ``PREFETCH`` was written.
     - Minor
     - Fixed in release 1.1 with F21: the update that joins an evicted
       segment to its list, or meets a change of that list, keeps the flow's
       prefetch request.
     - directed ``prefetch_after_eviction``
   * - F26
     - A mem reset 1 or 2 mem cycles after an eviction's last write response
       left the segment counted in ``EVICTS`` but in no fate counter.
     - Serious
     - Fixed in release 1.1: a done report that the engine has not taken when
       the mem domain falls reads cancelled, and one taken just before joins
       and counts in ``LOST``.
     - directed ``eviction_end_reset``
   * - F27
     - ``PAGES`` read a page as free and waiting in one cycle (257 pages in
       all) while an evicted segment's pages came back.
     - Minor
     - Fixed in release 1.1: the free count in ``PAGES`` is registered, in
       step with the waiting count.
     - directed ``evict_page_counts``, and a check of every ``PAGES`` read in
       every run
   * - F28
     - Segments prefetched back within ``PREFETCH`` of E took the waiting
       pages to ``QUOTA`` (64 of 64). A segment that came back by prefetch is
       not evicted again before its flow takes a new held segment, so no
       eviction starts, and every segment ahead is dropped at the quota for
       as long as the gaps stay open.
     - Serious
     - Fixed in release 1.1: while spilling is on, a prefetch ahead of its
       turn also leaves free the 64 pages of the eviction threshold, so what
       it brings back never starts an eviction by itself; the eviction scan
       takes any flow's held tail again, one that came back by prefetch too;
       and a flow whose eviction was refused is passed over until the end of
       the next whole scan pass, since a refusal reported after the scan had
       passed the flow let it be chosen again on every pass. With spilling on
       and ``QUOTA`` at 64 or below, segments in external memory are read
       back only at their turn, so main runs ``spill`` and ``reset_mem``,
       which read segments back ahead of their turn at ``QUOTA`` 40 and 48,
       now turn spilling off or raise ``QUOTA`` to 192 for that step. Two
       earlier mends, which let the scan take any flow or read such segments
       back only at their turn, failed main run ``reset_mem`` and are not in
       the release.
     - directed ``returned_room`` (before: 64 pages waiting against
       ``QUOTA`` 64 for 8,218 cycles with no eviction; after: each segment
       is evicted and none comes back early, 0 waiting) and
       ``quota_lowered`` (before: 160 waiting against ``QUOTA`` 128; after:
       64)
   * - F29
     - An update decided in the cycle in which a prefetch report is taken
       still sees that prefetch busy on its flow and clears the flow's
       prefetch request. When the report is a refusal and the update makes
       the evicted head next to release, the segment stays in external memory
       with its descriptor. Seen with the first mend tried for F28, which
       refused prefetches ahead of their turn on every scan pass; on the
       release the window is one cycle and no test reaches it.
     - Critical
     - Fixed in release 1.1 with F28, whose mend refuses prefetches ahead of
       their turn on every scan pass while room is short: the spill core
       reports a prefetch as active only until its report is taken.
     - directed ``quota_lowered`` reached it on the first trial for F28. No
       section reaches it on the release or on the mend as it stands, so no
       test has been seen to fail on it there
   * - F30
     - In the two cycles after a prefetched segment joined its held list, the
       quota compare counted its first page twice, and a one-page segment
       ahead that fitted (32 + 32 = 64) was dropped at the quota.
     - Serious
     - Fixed in release 1.1: the engine's correction of the allocator's
       lagging compare leaves out the mark of a prefetch join, whose pages the
       allocator counts from their take.
     - directed ``prefetch_join_quota``
   * - F31
     - Admission and the eviction threshold counted a prefetch's pages only
       as they were taken, and the room check of a prefetch ahead of its
       turn left out the pages that the segment being received could still
       take. With spilling off and ``QUOTA`` 192, a 32-page segment ahead
       that arrived as a prefetch started was admitted, 224 pages then
       waited, and with 32 free and nothing to release in-order traffic
       stopped for good.
     - Serious
     - Fixed in release 1.1: the quota compares add the pages that a running
       prefetch has still to take, from the cycle of its room check, and a
       prefetch ahead of its turn also leaves free the pages that the segment
       being received may still take until it is dropped or released.
     - directed ``prefetch_reserve_quota`` (before: 224 pages waiting against
       ``QUOTA`` 192, and 2 lines taken in 40,000 cycles; after: at most 192)
       and ``prefetch_arriving_quota`` (a prefetch ahead of its turn that
       starts after one page of an admitted 32-page segment; before: 223
       pages waiting against 192; after: at most 191, the prefetch waits).
       No section decides a first line in the cycle after a room check, so
       the count from that cycle has no test of its own
   * - F32
     - A flow at the held cap whose chain queued behind another flow's chain
       refused every later first line of its own beyond the tail until its
       chain ran, and two of them filled both ingress request slots. With
       ``out_ready`` low, fills of a flow with 3 to 6 segments of 3 or 4
       pages waiting and of a flow with 16 one-page segments waiting, then
       three more one-line segments of the second flow, held ``in_ready``
       low up to 37 cycles.
     - Minor
     - Fixed in release 1.1: while a chain runs over a held list with no gap
       and nothing in external memory, an arrival beyond the tail joins the
       list whatever the count, up to 31, since the chain releases the whole
       list.
     - directed ``held_cap_chain`` (before: 13, 19, 31 and 37 cycles with 3
       to 6 segments waiting on the first flow; after: 5, 5, 5 and 3, and
       5, 5, 7 and 2 with F35's mend)
   * - F33
     - After a mem reset, a flow's evicted list was emptied only when the
       sweep reached the flow, one flow at a time at the lowest priority.
       Until then every decision on the flow read the lost list. On flow
       126, with 102 evicted and lost, a new copy of 102 was dropped as a
       duplicate and never left, a far-ahead 700 was dropped at the window
       instead of leaving with ``out_gap``, and a segment that started to
       wait kept the lost gap's stamp, so its gap expired 1,700 cycles after
       its arrival against at least 1,792.
     - Serious
     - Fixed in release 1.1: from the reset on, the engine decides on each
       flow as if its evicted list were empty until the flow's word is
       written with an empty list, and a gap that only lost segments kept
       open starts again when a segment next waits. The flow of a prefetch
       that reports after the reset keeps its list until the report.
     - directed ``mem_reset_losses`` (flows 2, 126 and 127, a fill, a
       far-ahead arrival and the gap timer)
   * - F34
     - The eviction scan judged flow 127 in the cycle that ended its pass,
       and the end of the pass overwrote that judgement, so a segment
       waiting on flow 127 alone was never evicted (none within 4,000
       cycles, with 24 pages waiting against ``QUOTA`` 64).
     - Serious
     - Fixed in release 1.1: the end of the pass asks for flow 127 when it
       beats the best of the other flows.
     - directed ``last_flow_eviction`` (flows 127, 0, 64 and 126)
   * - F35
     - With ``out_ready`` low, each step of a long chain took a place in the
       queue of link writes of egress's release list. The steps go first to
       the state port and need at most five places taken, a new release
       three, so in-order first lines of other flows were refused until the
       chain ended: ``in_ready`` low 9 cycles in a row with 196 pages free.
     - Minor
     - Fixed in release 1.1: a first line refused for room in the release
       queue goes before the chain's next step. The margin is one cycle:
       over 1,440 rounds with sizes drawn afresh the longest run was 7
       cycles.
     - directed ``chain_other_flows`` (fixed seeds per round; before: 9 and
       8 cycles in two of twelve rounds; after: at most 6)

The cycle counts of F13 to F16 are the longest judged runs of ``in_ready``
low at seed 1, from the bench runs (``--only design,bench``) of release 1.0
and of release 1.1's patched copy, and from local builds of the directed run
for the trials of F15 and F17 and of the main runs for the trial of F16. The
walk times of F17 come from a local build of the directed run that logged the
link read port's grants. Findings F14 to F16 were found by the sections and the
assertion written for F13.

Surviving mutants with an effect at the ports were answered by directed
sections: ``releases`` (the release walk's link-word collision), ``mix``,
``page_chains`` (egress losing its look-ahead of the next page's link entry),
``head_reads`` (the engine reading a held head for every first line) and
``bank_slots`` (a page bank granting an eviction the cycle that egress took).
Five mutants survive them at the RTL of commit a796722, against the four that
the bar allows. Each was traced:

- A link write-data bit that both write masks keep out of the RAM (21), and
  the reset value of an ingress slot's wait flag, which is written whenever
  its slot becomes busy and read only with it (5), cannot reach a port.
- A reset constant of the engine's flags memory (31) sets the prefetch want
  of flow 34 after a core reset. The prefetch distance register resets to 2
  while the engine's copy of it resets to 0, so the change that the engine
  sees in the second cycle clears every want before the gap scan reads any
  flow. A directed section that streams one-line segments from the first
  transfer after a core reset, with ``PREFETCH`` written 0 first, showed no
  difference at the ports, and was not kept.
- The allocator's refused-run count (23) and the free-page cache count (25)
  change only the timing of ``in_ready``. With 23, the decide read no longer
  yields to the unhold walk, but every decide read that wins either takes a
  cache page or is a chain step, which comes at most every other cycle, so a
  walk of P pages still ends within about 3P + 8 cycles, inside the
  interface document's four cycles a page. The section ``unhold_load`` and
  four further scenarios (load on flows with held segments, late one-line
  load, three 32-page releases, a chain behind a 32-page release) gave walk
  times within two cycles of the original's. 25 acts only when the cache
  holds eight pages, which needs the chain walker, so a drop, eviction or
  duplicate, for which the document already lets ``in_ready`` fall. Over the
  whole directed run the case arose once, and ``in_ready`` was the same in
  every cycle.

The mutant bar over all modules therefore stays open (25 of 30 against 26),
listed in ``signoff/pending``.

Release 1.1's mutants were judged by the sign-off run on run R5, the RTL of
its fourth pass, and passed the bar: 26 of 30 caught, 19 of 20 in control
logic. The survivors are 21 (a bit of the link word that the spill core
writes when it closes a prefetched chain), 23 (the allocator's unhold request
stuck at 0 in its refused-run count), 25 (a bit of the free-page cache count),
32 (a constant bit written into the engine's flags memory) and, in control
logic, 94 (the reset value of the spill core's ``sweep_seen``), the same five
as on run R4. They were not traced on release 1.1, so whether each can reach a port is not known, and
none has a test of its own.
The section ``chain_turns`` answers a survivor of an earlier trial draw,
which wrote the full page bound of a newly queued chain two entries away in
the chain walker's queue: it evicts four 32-page segments one after another
amid in-order one-line segments, and then two more with the walker idle, so
that with the mutant 59 pages stay out of the free list, which the idle
check finds.
