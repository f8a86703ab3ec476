Protocol models
===============

The reorder engine's ordering and ownership rules were model-checked in Murphi before its RTL was written, and the link read port's
arbitration was added for functional ECO 1. There are three models in ``model/``, all run by ``make model`` with the rumur checker
(Debian package ``rumur``). Each runs at the smallest size at which requests collide and finishes within the 300 s limit.

* ``rbm_messages.m`` has the messages between ingress, the reorder engine, egress, the spill engine and memory, one step per message.
* ``rbm_pipeline.m`` has the flow-state pipeline cycle by cycle, with its arbiter, its LOOK, DECIDE and WRITE-BACK stages and the
  two-level bypass.
* ``rbm_link_port.m`` has the read port of the link RF cycle by cycle, with its readers, the refused-run count and the free-page
  cache.

The first two carry data as the segment's identity (flow and sequence), so every page holds the identity of the segment written
into it, and egress checks that it sends each segment's own data.

Messages model
--------------

The model holds the flow-state words (synced bit, expected sequence, pending gap mark), the held and evicted lists as one entry per
sequence, the descriptor table, the page owners, the egress release queue, the command FIFO to memory, the two response FIFOs and the
external memory. Its steps are:

* arrival of a segment, with the engine's decision on its first line (C1 flow start, in order, late, duplicate, held cap, quota);
* chained release of the held head, release of a lost sequence, timeout to the lowest listed sequence, and the C2 stale-head discard;
* eviction (victim choice, evict read, write command, write response done or failed) and prefetch (issue under the C3 reserve rule,
  read data done or failed);
* egress, which checks page owner, data and order and frees the pages;
* a reset of mem alone (FIFOs and memory controller drop everything, then a cancel ending for every spill operation in flight and a
  lost mark for every evicted segment) and a reset of core alone (core state lost, no response from before the reset arrives).

Any message that the receiving state does not expect (a write response or read data that no descriptor waits for, a cancel of a free
descriptor) is an error. The model evicts whenever a flow has a gap, not only at the quota, so it covers more interleavings than the
design makes.

A sequence is skipped as lost only when no copy of it waits on chip. When a prefetch fails or is cancelled, or a mem reset loses an
evicted copy, while an on-chip copy waits at the expected sequence, the on-chip copy is released in its place. The model checks this
where a lost release enters the release queue.

Pipeline model
--------------

One rule is one core clock edge. At each edge the update in DECIDE is decided, the update in WRITE-BACK writes its word into the
state RF and sends its releases to egress, LOOK moves into DECIDE with the state RF read, and the arbiter loads LOOK. An update's
word comes from the write-back register when the update directly ahead is of the same flow, from the word written at the last edge
when the update two ahead is, and from the read otherwise. The read of a word that is written at the same edge is marked X, as the
1R1W macro gives, and a decision on an X word is an error. A missing first level gives a stale word instead, which the order, data and
ownership checks catch.

The five update sources all go through this pipeline: ingress first lines, chained release, prefetch completion, eviction (victim
choice and write response) and timeout. Chained release, expiry and victim choice of one flow share that flow's request slot. Write
responses and prefetch endings share one slot in command order. Ingress wins the slot until another source has waited WAIT cycles,
then the pending slots take turns.

Each update drops one stale head of each list, does its own work, releases the held head if it now follows, tries the prefetch of the
evicted head and raises its flow's request again if work is left. The environment gives one event a cycle (a first line, a write
response, a read ending, a quota request or a gap expiry). Egress takes one release a cycle. Late first lines of one flow come without
limit, so ingress can take every slot.

Link read port model
--------------------

The link RF has one read port. Its readers are served in a fixed order, and a reader that loses waits and asks again. Release 1.0
serves them in the order of this table. The decide read steps back for one cycle once ``refused_run`` reaches 3, which happens after
readers 1 to 3 or the unhold walk were refused three cycles in a row.

.. list-table::
   :header-rows: 1

   * - Reader
     - Reads
     - In the model
   * - Decide read (``rd_req[0]``)
     - the held head's link entry, asked ahead of the decision. It keeps the port when a write to its word refuses it.
     - A first line waits in one of ingress's two slots and may reach DECIDE from the cycle after its page take. Any other update
       with a head read (a chain step, a scan or spill update) comes two cycles after the grant of the head read before it.
   * - Egress (``rd_req[1]``)
     - the next page of a frame, the release list
     - left out, since ``out_ready`` is low
   * - Engine walker port (``rd_req[2]``)
     - the head stage's retry of a refused decide read, the insertion walk
     - the retry, asked every cycle until granted, with ingress paused meanwhile. The insertion walk is left out.
   * - Spill core (``rd_req[3]``)
     - the next page of an eviction
     - one read, then at least six cycles before the next
   * - Unhold walk
     - the pages of a released held segment
     - read, data, next read. Any data may end the walk.
   * - Chain walker
     - the pages of a freed chain, into the cache, while it holds 5 or fewer
     - the same, from a queue of four chains. A chain can be freed in any cycle, and any data may end its walk.
   * - Refill
     - the free list's head, into the cache, while it holds 3 or fewer and the chain walker is idle or has its data due
     - the free list always holds pages above the reserve

Release 1.1 changes the port in four ways. The model follows the RTL of commit 397b9d3 from commit 4a66387 on, and the fourth
change, made in commit 6046b39, since then:

* The chain walker or the refill goes ahead of the unhold walk while the cache holds one page or none and neither has data due.
  So does the walker while three or four chains wait and the cache holds 5 pages or fewer (``fill_first``). Such a read that is
  refused counts two cycles toward the decide read's yield.
* The walker takes the queued chains in turn, a page each. In its data cycle it takes the next chain, and the rest of the walked
  chain queues again behind it (``chainq_left``).
* The refill also reads in the walker's wait cycles.
* The walker, when it reads ahead of the unhold walk, also goes ahead of the engine walker port and the spill core. So does the
  unhold walk in the refill's data cycle while the decide read yields. The head stage asks a yielded decide read again on the
  engine walker port, which would otherwise take back the yielded cycle one cycle later.

The constant ``FILL_FIRST`` selects the first and the fourth change and ``TURNS`` the other two. ``make model-faults`` runs release
1.0's port with both false.

Ingress takes a page in any cycle in which ``alloc_valid`` is high and it is not paused. ``alloc_valid`` is the allocator's register,
set from the cache count of the next cycle as in the RTL, and ``in_ready`` follows it through the two-line skid buffer of ingress.
The cache count runs from 0 to 8 as in the RTL, and pages carry no identity. The model checks:

* ``alloc_valid`` never stays low for 8 cycles in a row while pages are free, which is the bound of the RBM slice interface,
  section Ingress, with ``out_ready`` low;
* every read of the unhold walk is granted within 5 cycles, the worst wait of release 1.0, so the walk finishes no slower than
  before;
* with the cache empty, every read of the chain walker is granted within 5 cycles as well, so the walker refills the cache in time
  for the first check. With pages in the cache it may wait behind the unhold walk, and it finishes once that walk ends;
* at most one read is granted in a cycle, no reader is granted while its data is due, and no page is taken from an empty cache.

Release 1.1 keeps ``alloc_valid`` and the chain walker within their bounds, but fails the unhold check, and its unhold walk can
wait without bound behind the chain walker. This is an open finding, described under `Open finding, unhold walk starved`_.

Release 1.0 fails the first check. With a freed chain, its chain walker is starved in the same way as the refill of finding F13,
since its refusals are not counted either. A planned form that only counted the refill and served it ahead of both walks on an
empty cache failed the chain walker check in that way. The figures are in `Sizes and results`_.

Open finding, unhold walk starved
---------------------------------

The RBM slice interface, section Quota and reserve, lets the pages of a released segment stop counting as waiting at up to four
cycles a page. While the unhold walk gets no read, no page of the released segment leaves the quota, so first lines decided
meanwhile still count those pages and may be dropped for quota. ``in_ready`` is not affected, because ingress still takes a page
every other cycle.

The starvation needs first lines with a head release arriving one every two cycles. Once the refused unhold walk has driven
``refused_run`` to 3, the decide read yields in every cycle. Each such first line is then refused in DECIDE and asked again by the
head stage on the engine walker port in the next cycle. Ingress pauses for a cycle after each such read and takes a page in the
other, so the cache stays at one page and ``fill_first`` puts a cache fill ahead of the unhold walk in the cycle that the decide
read yields. The read asked again then takes the fill's data cycle, and the two cycles repeat.

Until the fourth change above, the fill was the refill, and ``make model`` on commit 4a66387 stopped on ``unhold walk read waited
past its bound`` after 6 cycles of waiting. The unhold walk now goes ahead of the engine walker port in the refill's data cycle,
which breaks that pattern. It does not do so in the chain walker's data cycle. In a trial build of the directed run that also gave
it those cycles, ``timeout_refill`` held ``in_ready`` low for 8 cycles, because the head reads asked again then waited behind both
walks with ingress paused. The same pattern therefore remains with the chain walker busy on a freed chain and the cache at one
page. Key cycles of the trace with the bound raised to 20 in a trial edit (cycle 1 starts the walk, counts are after the cycle):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Engine and ingress
     - Read granted
     - ``cache_count``
     - ``refused_run``
   * - 2 to 4
     - a chain step and two first lines ask head reads, ingress takes a page in two cycles
     - decide read
     - 3, 3, 2
     - 1, 2, 3
   * - 5
     - a first line with a head release asks its head read, which yields, and a chain is freed
     - spill core
     - 2
     - 3
   * - 6
     - the head stage asks again, ingress takes a page, the walker starts on the chain
     - engine walker port
     - 1
     - 3
   * - 7 to 17
     - as in cycles 5 and 6, with a spill core read in cycle 12
     - chain walker (``fill_first``) and engine walker port in turn
     - 1
     - 3
   * - 18 to 21
     - the chain ends, a second chain is freed and walked in the same way
     - engine walker port, spill core, engine walker port, chain walker
     - 1 or 2
     - 3

The model takes the engine's cadence of head reads from the RTL and does not check it. On the RTL, ingress takes a first line
with a head release only about every third cycle, since the skid buffer and the pause after each head read asked again are left
out of the model. The directed section ``walk_fills`` sends such first lines at line rate behind a 32-page release with
``out_ready`` low. It passes, and the walk is slowed but not stopped (32 reads in 127 cycles, one read waiting 6 cycles at most, in a
local build that logged the port's grants). No section frees a long chain during such a walk. A trial that held a second copy of
the 32-page segment for it found the copy dropped on arrival, which the interface allows, so the walker's pattern is not reached in
the testbench.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Messages model
     - Pipeline model
   * - One owner per page (free list, ingress, held list, eviction, prefetch, egress)
     - invariant, from the lists and queues
     - invariant, from the lists, queues and pipeline registers
   * - Descriptor and list entries agree
     - invariants
     - invariant
   * - Data at egress is the segment's own
     - assertion at egress
     - assertion at egress
   * - Sequence order at egress, skips only with out_gap
     - assertion at egress
     - assertion at egress
   * - A lost sequence is skipped only with no copy on chip
     - assertion at the release queue
     -
   * - State word heads match the lists
     -
     - invariant
   * - No deadlock
     - no state without an enabled rule except the quiet one
     - every state can drain to quiet (liveness)
   * - No starvation
     - every state can drain to quiet (liveness)
     - a pending slot waits at most (WAIT + 1) x SLOTS - 1 cycles

Every check has been seen to fail on a seeded fault. The faults marked kept are edits that ``make model-faults`` applies to a copy
of the model, and each passes only when its verifier stops on the error named.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Result
   * - Release of a segment under eviction without marking its descriptor released
     - both
     - one owner per page fails
   * - Timeout without the gap mark
     - messages
     - skip without out_gap
   * - No timeout rule
     - messages
     - liveness fails
   * - Mem reported up before the cancel sweep ends
     - messages
     - read data that no prefetch waits for
   * - No bypass from the word written at the last edge
     - pipeline
     - decision on a collided word, after two first lines of one flow
   * - No bypass from the write-back register
     - pipeline
     - sequence went back at egress, after 10 cycles
   * - Bound of 7 cycles with WAIT = 2
     - pipeline
     - a source waited past its bound (the worst wait is 8 cycles)
   * - Lost release without its guard against an on-chip copy, as the engine before commit a796722 (kept,
       ``messages_lost_skip``)
     - messages
     - lost sequence skipped while a copy of it waits on chip, after a duplicate held on chip, a timeout to its sequence and
       a mem reset that loses the evicted copy
   * - Arbitration of release 1.0, with no chain freed (kept, ``link_port_release_1_0``)
     - link port
     - ``alloc_valid`` low past its bound, the starved refill of finding F13
   * - Arbitration of release 1.0 (kept, ``link_port_walker``)
     - link port
     - chain walker read waited past its bound
   * - None, release 1.1 itself (``make model``)
     - link port
     - unhold walk read waited past its bound
   * - Unhold walk served on its own priority chain (kept, ``link_port_double_grant``)
     - link port
     - two reads granted in one cycle
   * - Refill asked while its data is due (kept, ``link_port_refill_twice``)
     - link port
     - refill read granted with its data due
   * - Page take without ``alloc_valid`` (kept, ``link_port_empty_take``)
     - link port
     - page taken from an empty cache

``make model-faults THREADS=2`` on commit 4a66387 stopped each of the six kept faults on its own error, in 17 s in all, and again
with the fourth change of release 1.1 in the model (RTL of commit 6046b39), in 24 s. The five
link port faults run release 1.0's port there, so no kept fault acts on the order of release 1.1, whose own run already stops on
the unhold check.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Messages model
     - Pipeline model
   * - Flows
     - 2 (symmetric)
     - 2
   * - Sequence numbers per flow
     - 3
     - 2
   * - Pages, one per segment
     - 4 (symmetric)
     - 4
   * - Descriptors
     - 2 (symmetric)
     - 1
   * - Reserve, quota, held cap, prefetch distance
     - 1, 2, 2, 1
     - 1, 2, 2, 1
   * - Release queue, command FIFO
     - 1, 1
     - 5 (every page and descriptor), none
   * - out_ready
     - any
     - always high
   * - Repeated arrivals, AXI errors, core resets, mem resets
     - 1, 1, 1, 1 per run
     - late repeats of one sequence only, any number, none, none
   * - WAIT, request slots
     -
     - 2, 3

Measured with four threads (``THREADS`` in the make call), then with two threads by ``make model THREADS=2`` on commit 6e9c5c4,
whose models and RTL are those of commit a796722, on commit e2c2e00, which adds the lost-skip check and the link port model in
its planned form, and on commit 4a66387, whose link port model has the port of release 1.1 (``make model`` took 232 s in all there
and failed on the link port model).
The messages and pipeline models found no error in any of these runs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, four threads
     - Time, two threads (6e9c5c4)
     - Time, two threads (e2c2e00)
     - Time, two threads (4a66387)
   * - ``rbm_messages.m``
     - 1,022,725
     - 8,365,447
     - 124 s
     - 129 s
     - 133 s
     - 126 s, passes
   * - ``rbm_pipeline.m``
     - 1,075,185
     - 4,188,140
     - 99 s
     - 87 s
     - 88 s
     - 89 s, passes
   * - ``rbm_link_port.m``
     - 14,596 to 39,805 at the error (4a66387)
     - 610,608 to 2,331,152 (4a66387)
     -
     -
     - 2 s to 3 s, fails (planned form)
     - 0 s to 4 s, fails (release 1.1)

More than half of each passing run is the liveness proof (exploration alone takes about 50 s and 26 s). Larger sizes were tried and
cut back. An earlier form of the messages model, with a release queue and a command FIFO of two and a separate AXI step, took 592 s.
The pipeline model with two descriptors had not finished exploring after 1.8 million states, with three sequence numbers per flow it
ran past 600 s, and with out_ready free it took 469 s.

With the fourth change of release 1.1 (RTL of commit 6046b39 and its model), ``make model THREADS=2`` took 257 s. The messages
model passed with 1,022,725 states in 139 s and the pipeline model with 1,075,185 states in 99 s. The link port model stopped on
``unhold walk read waited past its bound`` after 35,578 states and 1,898,528 rules in 3 s, with the chain walker's trace described
under `Open finding, unhold walk starved`_. With the unhold check turned into a count in a trial edit, the same model passed every
other check (46,734 states, 3,610,080 rules, 6 s with two threads).

On commit 4a66387 five runs of the link port model's verifier (one by ``make model``, four more of the same binary) stopped on
``unhold walk read waited past its bound`` after 14,596 to 39,805 states and 610,608 to 2,331,152 rules, in 0 s to 4 s, with
traces of 7 or 8 cycles of the kind described under `Open finding, unhold walk starved`_. The number of states at the stop depends
on the timing of the two threads. Earlier forms failed too. With the port of commit f861ca2 (model commit ef1e979) five runs
stopped on the same check after 20,840 to 24,984 states, and with the planned form (commit e2c2e00) nine runs stopped on the chain
walker check. ``make model`` fails until the unhold walk keeps its bound.

The worst runs and waits below come from trial edits of ``rbm_link_port.m``, each run to the end with the same checker and compiler
flags. In each, the checks not named were turned into counts, and the bound of the check named was raised one cycle at a time up to
20. The edits are not kept in ``model/``.

.. list-table::
   :header-rows: 1

   * - Form
     - ``alloc_valid`` low
     - Unhold read wait
     - Chain walker read wait, cache empty
   * - Release 1.0 (commit e2c2e00)
     - no bound up to 20, also with no chain freed
     - 5
     - no bound up to 20
   * - Planned form, refill only (commit e2c2e00)
     - no bound up to 20, 6 with no chain freed
     - 9
     - no bound up to 20
   * - Release 1.1 (commit ef1e979)
     - 5, also with no chain freed
     - no bound up to 20
     - 4
   * - Release 1.1 with insertion walks of any length on the engine walker port (commit ef1e979)
     - 16
     -
     -
   * - Release 1.0 (commit 4a66387)
     - no bound up to 20, also with no chain freed
     - 5
     - no bound up to 20
   * - Release 1.1, final RTL (commit 4a66387)
     - 5, also with no chain freed
     - no bound up to 20, also with no chain freed
     - 4
   * - Release 1.1 with a refused cache fill counted one cycle (commit 4a66387)
     - 6
     - no bound up to 20
     - 5
   * - Release 1.1 without the turns of chains and the refill in the walker's wait cycles (commit 4a66387)
     - 5
     -
     - 4
   * - Release 1.1 without the walker ahead of the unhold walk while three or four chains wait (commit 4a66387)
     - 5
     -
     - 4
   * - Release 1.1 with the fourth change (RTL of commit 6046b39)
     - within its bound of 7
     - no bound up to 20
     - within its bound of 5
   * - The same with the unhold walk also ahead of the engine walker port in the walker's data cycle (trial)
     - within its bound of 7
     - 6
     - within its bound of 5
   * - The fourth change's refill part alone, without the walker ahead of the engine walker port (trial)
     -
     - no bound up to 20
     -

In the trial that gave the unhold walk the walker's data cycles as well, every check passed with the unhold bound at 6, but the
same order in a local build of the directed run held ``in_ready`` low for 8 cycles in ``timeout_refill``, so it was not taken.

The interface document's four cycles a page for the unhold walk is a rate over the whole walk, which the model does not measure.
A single unhold read already waits 5 cycles in release 1.0. A wait without bound, as in release 1.1, misses any such rate.

The last two rows show a weakness of the model. Its checks give the same figures with or without the turns of chains and the
walker's place ahead of the unhold walk while chains queue, because it has no chain lengths and no dropped segments waiting behind a
long walk, which are what these parts of release 1.1 shorten. Those parts rest on the testbench. The double count of a refused cache
fill is seen in the model, and without it the worst run of ``alloc_valid`` low grows from 5 to 6 cycles, still within the bound.

Duplicate fixes of commit a796722
---------------------------------

Commit a796722 changed three things in the engine, findings F4, F5 and F6 of the design review:

* When a prefetch of the next segment ends and the held head at the sequence after it is also the next evicted entry, the head is
  left to the scan, whose release drops the evicted copy (F4).
* A chain step waits while a drop of its flow's evicted head is in flight (F5).
* A lost prefetch whose sequence has an on-chip copy at the expected sequence releases that copy in its place (F6).

The messages model already released the on-chip copy in place of a lost one, and it now checks that rule. The F6 case is reached at
its size, also through a mem reset that loses an evicted copy with no prefetch in flight, and the seeded fault
``messages_lost_skip`` shows that the check catches the engine's behaviour before the fix. F4 and F5 are faults of the state word,
which names the evicted head while a release moves past it, and of the head stage and chain step. The messages model keeps its lists
as sets without heads, and the pipeline model has no duplicates, no head stage and no chain step, so neither model covers F4 or F5.
Adding them to the pipeline model needs a third sequence number per flow, and that model already ran past 600 s with three. They
rest on the directed sections ``prefetch_duplicate``, ``lost_duplicate`` and ``chain_duplicates``.

What they leave out
-------------------

* In the messages model an arrival and the engine's decision on it are one step, so pages never rest with ingress there. The
  pipeline model has ingress as an owner from LOOK to the end of DECIDE.
* Segments are one page long. Chains of pages, lines, banks, the holding registers and the stitcher are not modelled.
* The held and evicted lists are sets of sequences. Node links, the insertion walk between two held segments and the walk that finds
  a new tail are left out, and so are the link RF and descriptor SRAM ports. The state word's head fields are checked against the
  sets, so a stale word is caught, but a wrong link is not.
* Sequence numbers do not wrap, so the 13-bit serial arithmetic, the 7-bit residues and the 127 window are not checked.
* The gap timer's ages are not modelled. A gap may expire at any time, and the scan raises a request for any flow with a gap.
* The pipeline model starts every flow synced at sequence 0 and has no repeated arrivals ahead of the expected sequence, no resets,
  one descriptor (an eviction and a prefetch are never in flight at once) and out_ready always high. The messages model covers those.
* The pipeline model releases the held head in the same update. The head stage, which sends that release one cycle after the
  write-back, and the chain step that follows it are left out, and so is the insertion walker. Its arbiter takes turns among one
  request slot per flow and one for spill endings, where the RTL has a fixed order of sources.
* The messages model merges the command FIFO, the AXI bursts and spill_axi's read reorder buffer into one in-order step. A core reset
  clears what is in flight, so the model does not show that write bursts issued before a core reset reach memory ahead of later
  writes (which AWID 0 ordering gives).
* The quota is checked on admission only. Eviction is allowed whenever a flow has a gap.
* Counters and registers are not modelled, apart from the effects of spill_enable being 1.
* At this size the next-to-release prefetch never needs the reserve: the messages model also passes without that privilege.
* The link port model leaves out egress reads and frees (``out_ready`` is low), the prefetch's page takes, the reserve compare,
  reads refused by a write to their word, the decide read's forward from ingress's write, the unhold walk's stop at the page that
  ingress fills, the insertion walk, and the lengths of the walks. Queued chains are counted and carry no page or
  ``chainq_left``, so the rest of a chain that queues again may end at any page. The free list never runs empty, so
  ``list_count`` and the refill's guard against the spill of a cache page are left out.
* The link port model leaves out the two other changes of release 1.1. The hold of releases at egress (``rq_still``) and the
  gap fill that goes alone beside a chain (``chain_hold``) change when head reads and unhold walks come, and the model lets both
  come in any cycle that its cadence allows, but it does not check that the engine gives that cadence. Its cadence of decide reads (an update with a head read two
  cycles after the grant of the one before, a first line from the cycle after its take) and of the spill core's reads is taken
  from the RTL and is not checked.
* In the link port model ``in_ready`` is judged by ``alloc_valid``. The skid buffer and the pause of ingress, which can keep
  ``in_ready`` low a cycle longer, are left out.

Running
-------

``make model`` builds each verifier in ``build/model`` of the checkout (``make -C model`` alone uses ``/var/cache/rbm/model``, and
``BUILD`` sets another folder), runs it with a limit of 300 s (``LIMIT``) and fails on any error, on a run past the limit and on a
log without the checker's summary. ``make model-faults`` runs the kept seeded faults the same way and fails unless each stops on its
own error. ``make -C model clean`` removes the generated models, C, verifiers and logs. The C is compiled with ``-O2 -mcx16`` and
the verifiers use four threads unless ``THREADS`` says otherwise.

Both targets install nothing and are not part of CI. They need ``rumur`` and a C compiler on the path, and fail when either is
missing. They create their build folder and do not read ``HOME``. Both were run on commit 065be91 with ``HOME`` unset, with it
empty and with it an empty folder, each time into a new build folder, and ``make model`` again on commit e2c2e00 with ``HOME``
empty.
