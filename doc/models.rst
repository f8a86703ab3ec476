Protocol models
===============

The reorder engine's ordering and ownership rules were model-checked in Murphi before its RTL was written. There are two models
in ``model/``, both run by ``make model`` with the rumur checker (Debian package ``rumur``). Each runs at the smallest size at
which requests collide, and each finishes in a few minutes on four threads.

* ``rbm_messages.m`` has the messages between ingress, the reorder engine, egress, the spill engine and memory, one step per message.
* ``rbm_pipeline.m`` has the flow-state pipeline cycle by cycle, with its arbiter, its LOOK, DECIDE and WRITE-BACK stages and the
  two-level bypass.

Both models carry data as the segment's identity (flow and sequence), so every page holds the identity of the segment written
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
   * - State word heads match the lists
     -
     - invariant
   * - No deadlock
     - no state without an enabled rule except the quiet one
     - every state can drain to quiet (liveness)
   * - No starvation
     - every state can drain to quiet (liveness)
     - a pending slot waits at most (WAIT + 1) x SLOTS - 1 cycles

Every check has been seen to fail on a seeded fault:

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

Measured with four threads (``THREADS`` in the make call), and again with two threads by ``make model THREADS=2`` on commit
6e9c5c4, whose models and RTL are those of commit a796722. Both runs found no error.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, four threads
     - Time, two threads (6e9c5c4)
   * - ``rbm_messages.m``
     - 1,022,725
     - 8,365,447
     - 124 s
     - 129 s
   * - ``rbm_pipeline.m``
     - 1,075,185
     - 4,188,140
     - 99 s
     - 87 s

More than half of each run is the liveness proof (exploration alone takes about 50 s and 26 s). Larger sizes were tried and cut back. An
earlier form of the messages model, with a release queue and a command FIFO of two and a separate AXI step, took 592 s. The pipeline
model with two descriptors had not finished exploring after 1.8 million states, with three sequence numbers per flow it ran past
600 s, and with out_ready free it took 469 s.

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
* Neither model was changed for the engine's duplicate fixes of commit a796722. The run on commit 6e9c5c4 repeats the
  earlier figures exactly, but whether the messages model's rules for a sequence with both an on-chip and an evicted copy
  match the fixed engine was not checked, so those rules rest on the directed sections alone.

Running
-------

``make model`` builds each verifier in ``/var/cache/rbm/model`` (``BUILD`` sets another folder), runs it with a limit of 300 s
(``LIMIT``) and fails on any error, on a run past the limit and on a log without the checker's summary. ``make clean`` removes the
generated C, the verifiers and the logs. The C is compiled with ``-O2 -mcx16`` and the verifiers use four threads.
