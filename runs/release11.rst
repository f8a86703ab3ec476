Release 1.1: defects seen at the ports, and a whole run
=======================================================

Release 1.1 as of commit 305d354 (release 1.0 with the first form of the patch of ``eco/eco1``) was found
to lose or corrupt data, hang, or break its own rules at the ports in ten ways. A test for each
was written from the interface document and seen to fail on that release, the cause was mended in the patch, and the
result was laid out once. The ECO stage on release 1.0's routed database could not carry the change, so release 1.1
is now a whole run of the flow on its patched copy (run R1). This record gives the tests before and after,
the three changes tried for F16, the layout trials and the sign-off figures.

The failing tests before
------------------------

Each test ran in a local Verilator build of the bench on release 1.1 as of commit 305d354, seed 1. The
directed sections are in the default list of the run ``directed``; the reset cone check is ``make
eco1-reset-cones``.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Finding
     - Test
     - Failure on release 1.1 before
   * - F19
     - ``page_link_order``
     - ``frame on flow 71 ends inside a segment``, ``flow 71: 1 segments never left, first sequence 52``,
       ``PAGES at idle reads 000500fb, expected 00000100``
   * - F20
     - ``prefetch_length``
     - ``round 5: sequence 8159 of 124 bytes, prefetched and released by its gap expiry, has a line of 16
       bytes with out_end 0 at byte 128 of its frame, expected out_end on a 12-byte line at byte 124``
   * - F21
     - ``quiet_evictions``
     - ``127 pages taken and 126 waiting on chip after 30498 cycles without traffic, above QUOTA - 64 =
       64``, ``79 evictions and 79 read bursts in the 10000 cycles after``, ``EVICTS counted 316 for 120
       waiting segments``
   * - F22
     - ``prefetch_within_quota``
     - ``prefetched segments that are not next take up to 224 pages on chip (7 counted waiting) against
       QUOTA 192``, ``in-order traffic stops: sequence 302 of flow 80 is not taken in 3000 cycles``
   * - F23
     - ``prefetch_quota``
     - ``PAGES reads 248 free and 1 waiting with an 8-page segment prefetched back, expected 248 and 8``,
       ``DROP_QUOTA ... reads 00000000, expected 00000001``
   * - F24
     - reset cone check
     - ``reset cones: FAIL, 20 problems``, for example ``u_rdata_fifo: D (146 of 146 bits) of flop
       u_rdata_fifo.storage[0] has u_mem_reset_sync.rst_n_out in its fan-in``
   * - F25
     - ``prefetch_after_eviction``
     - ``sequence 102 of flow 10, 1 ahead of E with PREFETCH 2, is not prefetched 5114 cycles after its
       eviction ended (0 read bursts, DESCS 1)``, and the same in the other two rounds
   * - F26
     - ``eviction_end_reset``
     - ``mem reset 1 mem cycles after the last write response: 5 segments in against 4 out, ... 0 LOST``,
       and the same at 2 mem cycles
   * - F27
     - ``evict_page_counts`` and the ``PAGES`` check of every run
     - ``PAGES reads 000600fb, 251 free and 6 waiting, 257 pages in all against 256 in the buffer``
   * - F16
     - ``meeting_fills``, main runs ``spill`` and ``spill_errors``
     - ``in_ready low for 30 cycles in a row, cycles 3570 to 3599, with out_ready low and at least 209
       pages free`` (three runs of 8 or more); ``spill`` 11 and ``spill_errors`` 22 cycles

The directed run took 395 us of simulated time before the new sections and takes 514 us with them,
against its watchdog of 1,200 us. The reset
cone check was also seen to fail on its four bad inputs (``make reset-cones-bad``).

After the mends
---------------

In a local build of the final patch, every main run and every directed section passed at seed 1, and
``spill``, ``spill_errors``, ``reorder`` and ``timeout`` at seeds 2 and 3. The change for F16 alone, on the patch of commit 305d354, also
passed ``spill``, ``spill_errors``, ``reorder`` and ``timeout`` at seeds 2 to 5. The reset cone check
passes. ``meeting_fills`` now has its longest judged ``in_ready`` low run at 5 cycles, and a local probe
that printed the longest run of the main runs gave 2 cycles in ``spill`` and in ``spill_errors``. The
sign-off run below judged the same runs.

The three changes tried for F16
-------------------------------

Each was a separate commit on top of the others, judged by the longest judged ``in_ready`` low run at seed
1 in a local build. ``fill_meet``, ``fill_flood`` and ``fill_copies`` are local probe sections (fills of
two or three flows with copies of their own segments, fills of four to six flows with copies of flows
already filled, and the same with copies of any waiting sequence), not part of the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - 1: queue of two for head releases, late lines of a busy flow dropped
     - 2: queue of four, a younger slot passes a refused one
     - 3: a fill that finds the queue full releases only itself
   * - ``spill``
     - 11
     - 2
     - 2
     - 2
   * - ``spill_errors``
     - 22
     - 24
     - 10
     - 2
   * - ``fill_meet``
     - 24
     - 5
     - 5
     - 5
   * - ``fill_flood``
     - 36
     - not run
     - not run
     - 5
   * - ``fill_copies``
     - 46
     - not run
     - not run
     - 46

The third is in release 1.1. ``fill_copies`` still fails: a copy of a segment of a chain that has not been
released yet, arriving while the chain waits, is refused for the whole chain, and a copy of several pages
then stops ingress. This is listed under F16 in the design review. A held list that a full queue leaves to
the gap scan waits up to about 130 cycles with its pages counted as waiting; no test checks that case.

Layout
------

Run E7 was the ECO stage (``make flow-eco1`` as of commit 305d354) on the patch without its change for
F16. The netlist comparison and the cone search found 3,521 changed endpoints and 335 new ones, among them
the write side of the read-data FIFO (1,032 flops, whose enable changed), the page banks' write data and
the egress release queue. The stage's result:

.. code-block:: text

   flow: router violations: 210770
   flow: core_clk setup slow -348.9 -99749.3 1231

No repair of that database was tried. The same patch laid out by the whole flow on the frozen outline
(a trial run) met setup at +19.9 ps with no router violation, and its sign-off slack check gave +31.0 ps
setup and +7.3 ps hold. Run R1 is the whole flow on the final patch, the layout of release 1.1:

.. code-block:: text

   flow: scan flops swapped in: 16594
   flow: route
   flow: worst slack max 60.63
   flow: worst slack min -11.34
   flow: router violations: 0
   flow: eco
   flow: eco: 54 cells new or changed, 107 nets routed again
   flow: worst slack max 60.63
   flow: worst slack min 5.99
   flow: Design area 18347 um^2 58% utilization.
   flow: router violations: 0

Sign-off
--------

``signoff run signoff/rbm_eco1.toml --record -j 12`` on run R1's layout (commit d4632c1's files, started
11:09, ended about 13:10 on 2026-12-24) ended:

.. code-block:: text

   SIGNOFF PASS rbm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Bench, gate-level runs, coverage and mutants were judged and passed, in both modes at SS and FF. The
project's own checks on R1 passed (``make eco1-checks``, in the same run): core_clk skew 71.5 ps and
insertion 293.7 ps at SS (363.9 ps in shift), mem_clk skew 16.6 ps and insertion 263.0 ps, hold cells 1,179
(0.68%), SLVT 3.13%, utilization 57.10%, scan shift through all eight chains, the four-state reset check and
the reset cone check. CI run ``ciK`` on commit d4632c1 passed
all 18 steps in 4,045 s beside the sign-off run. Release 1.0 was not run again; its RTL, flow and sign-off
configuration are unchanged but for the reason text of one crossing entry.

Second pass: three defects at the ports
---------------------------------------

Release 1.1 as of commit e867503 (run R1) was checked again at its ports and three defects were found. A
directed section for each was written from the interface document and run on that release, seed 1, in a
local Verilator build of the bench, before and after the mends.

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - Finding
     - Test
     - Release 1.1 before
     - After
   * - F30
     - ``prefetch_join_quota``
     - 9 of 18 rounds fail: ``one-line arrival 4 ahead on flow 85 ... was dropped with at most 32 pages
       waiting on chip, expected it admitted since 32 + 32 does not exceed QUOTA 64``
     - 18 of 18 rounds pass
   * - F16
     - ``meeting_copies``
     - ``longest judged in_ready low run 28 cycles, 8 runs of 8 or more``
     - longest run 4 cycles, none of 8 or more
   * - F28
     - ``returned_room``
     - ``PAGES reads 64 pages waiting on chip against QUOTA 64 for 8218 cycles after the last arrival, with
       0 write and 0 read bursts meanwhile``
     - unchanged: not mended
   * - F28
     - ``quota_lowered``
     - ``160 waiting pages against QUOTA 128 after 30000 cycles, expected at most QUOTA - 64 = 64``
     - unchanged: not mended

F30: the engine adds the page marks of its last two decisions to the allocator's quota compare, which lags
by two cycles. The decision that joins a prefetched segment also marked its first page, which the
allocator had counted since the prefetch took it. That mark is now left out of the correction.

F16: a copy of a segment that its flow's chain still holds was refused for the whole chain, two cycles a
retry, and the chain itself waits while two released segments wait for the release walk, so a copy of five
lines or more held ingress for the chain's length. While the chain runs and the held segments fill every
sequence up to the tail, an arrival in that span is a copy and is now dropped at once (``DROP_LATE``). With
a gap in the held list a copy or fill inside the span still waits for the chain.

F28 is not mended. Two mends were tried on the release:

- The eviction scan took any flow with held segments, and a prefetch ahead of its turn on a flow that had a
  segment evicted within the prefetch distance waited until the waiting pages plus its own pages plus 64
  fitted ``QUOTA``. ``returned_room`` passed, but the refused prefetches were asked for again on every
  scan pass, and a probe with ``QUOTA`` lowered left a segment in external memory (F29, now the section
  ``quota_lowered``). With F29 mended as well, main run ``reset_mem`` still failed: ``only 24 eviction
  writes within 20000 cycles, 26 expected``. A trace showed the scan choosing flow 1 on every pass, whose
  tail lay inside its evicted list, so the spill core refused every eviction and no other flow was taken.
- Such segments were read back only at their turn while spilling is on, and a refused flow was left out of
  a whole scan pass. ``reset_mem`` then evicted, but failed ``no prefetch in flight to cancel``, and the
  directed run failed ``reset: in_ready 1 out_valid 0 during core reset`` at the start of section
  ``eviction_end_reset``. There was no time to trace either.

Both sections stay in the testbench, out of the directed run's default list, and are listed in
``signoff/pending``; ``+sections=returned_room,quota_lowered`` runs them.

The regression on the final patch passed: ``directed`` (default list), ``reset_mem``, ``spill``,
``spill_errors``, ``workload``, ``reorder``, ``timeout``, ``latency``, ``line_rate``, ``reset_core``,
``reset_apb`` and ``apb``, seed 1. Throughput and latency in the bench are unchanged: 16.97 and 16.95 GB/s,
7 cycles.

Layout of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~

Run R2 is ``make flow-eco1`` on the final patch (22:07 to 22:12): setup +21.4 ps and hold +5.2 ps in the
flow's own timing, no router violation. ``signoff run signoff/rbm_eco1.toml --only slack,electrical`` on it
passed the electrical check and missed one slack item:

.. code-block:: text

   fail hold/shift/FF: -0.000293 ns (at least 0), apb_paddr[7] to u_bridge.request_addr[7]$_DFFE_PP_/D;
        2 of 34103 endpoints miss, by 0.000526 ns in all

The flow's last repair kept a hold margin of 5 ps, and sign-off, one corner at a time, saw that input path
5.4 ps worse than the flow's session. The margin is now a setting of the flow (``ECO_HOLD_MARGIN``, 5 ps
for release 1.0 as before) and 8 ps for release 1.1. Run R3 is the ECO stage again on R2's routed database
with that margin: 194 cells new or changed, 388 nets routed again, no router violation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R1 (before)
     - R2
     - R3
   * - Setup, func, SS (sign-off, ps)
     - +72.0
     - not recorded
     - +29.2
   * - Hold, shift, FF (sign-off, ps)
     - +1.6
     - -0.3
     - +4.5
   * - Hold, func, FF (sign-off, ps)
     - +10.5
     - not recorded
     - +11.5
   * - Hold cells, share of cell area
     - 1,179, 0.68%
     - 921, 0.54%
     - 1,078, 0.62%
   * - SLVT share of cells
     - 3.13%
     - 1.47%
     - 1.47%
   * - core_clk skew / insertion at SS (ps)
     - 71.5 / 293.7
     - 70.3 / 303.3
     - 70.3 / 303.3

``make eco1-checks`` passed on R2 and R3 (clock trees, hold cells, SLVT, utilization 57.17%, scan shift
through all eight chains, the four-state reset check and the reset cone check), and ``make views`` wrote
and checked the views of R2 and R3. Setup at SS fell from +72.0 ps on R1 to +29.2 ps; the worst path was not
read. Not run on R2 or R3: the whole sign-off run (function, gate-level
runs, coverage, mutants, equivalence, crossings, power, IR drop, DRC and LVS among others), so release 1.1
as it stands is not signed off. The local regression above is the only run of the bench on this RTL.

With the margin as a setting, ``make flow-eco1`` rebuilt release 1.1 from its floorplan to the same ECO
DEF as run R3 (MD5 5d397370...).

A whole sign-off run on R3 (``signoff run signoff/rbm_eco1.toml --record -j 8``) started at 00:13 on
2026-12-25. It was stopped at 01:23, once its first 14 checks had passed (lock to crossings), because run
R4 below replaced R3 as the layout of release 1.1; it recorded nothing.

Third pass: room above the eviction threshold (F28)
---------------------------------------------------

F28, the defect that the second pass left open, is mended, with F29, which the mend would otherwise reach
on every scan pass. Both sections of F28 failed on release 1.1 as of commit 361efb9 and pass on the mend,
seed 1, in a local Verilator build of the bench:

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - Finding
     - Test
     - Release 1.1 before
     - After
   * - F28
     - ``returned_room``
     - ``PAGES reads 64 pages waiting on chip against QUOTA 64 for 8218 cycles after the last arrival, with
       0 write and 0 read bursts meanwhile``
     - each 32-page segment evicted 466 and 539 cycles after it arrived and none read back ahead of its
       turn (``PREFETCHES`` 0); the third is admitted with 0 pages waiting, and all three leave at the fill
   * - F28
     - ``quota_lowered``
     - ``160 waiting pages against QUOTA 128 after 30000 cycles, expected at most QUOTA - 64 = 64``
     - ``QUOTA 128: 192 free, 64 waiting, EVICTS 5 to 7, 0 read bursts``

The cause lay in two mends of the first pass. A prefetch ahead of its turn could take the waiting pages up
to ``QUOTA``, above the eviction threshold of ``QUOTA`` - 64, and a segment that came back by prefetch was
not evicted again before its flow took a new held segment. The mend:

- While spilling is on, a prefetch ahead of its turn also leaves free the 64 pages of the eviction
  threshold: it starts only while the free pages are at least its own plus 320 - ``QUOTA`` (256 -
  ``QUOTA`` with spilling off). What it brings back then never starts an eviction, and a segment evicted
  to make room cannot come back before room is made, which was the purpose of the guard (F21).
- The guard is gone: the eviction scan takes any flow's held tail again, a tail beyond the prefetch
  distance first.
- A flow whose eviction the spill core refused (a tail between its evicted head and tail) is passed over
  until the end of the next whole scan pass. The refusal can come after the scan has passed the flow,
  and the first trial showed such a flow chosen on every pass.
- A prefetch holds its flow only until its report is taken (F29). Refusals of prefetches ahead of their
  turn are now routine while room is short, and the first trial showed that window leaving a segment in
  external memory. No section of the bench reaches it on the release or on this mend.

With spilling on and ``QUOTA`` at 64 or below, a segment in external memory is now read back only at its
turn. Three directed sections that read a segment back ahead of its turn at ``QUOTA`` 64 already turn
spilling off for that step and pass unchanged. Two steps of the main runs did not, and their stimulus
changes so that they reach their scenario again; what they check does not change:

- ``spill``, step *held copy of a segment that is being prefetched early* (``QUOTA`` 40): spilling is off
  from the early read-back to the step's end. Before, the mend failed ``scenario not reached, no prefetch
  read offered``.
- ``reset_mem``, the wait for a prefetch to cancel (``QUOTA`` 48): ``QUOTA`` is 192 from the gap fills
  to the end of the mem reset. Before, the mend failed ``no prefetch in flight to cancel`` in the second
  round.

Both changed runs pass on release 1.1 as of commit 361efb9 too. ``returned_room`` and ``quota_lowered``
are back in the directed run's default list, and ``signoff/pending`` lost their rows. The regression on the
final patch passed all twelve bench runs at seed 1 (``directed`` with the default list, ``reset_mem``,
``spill``, ``spill_errors``, ``workload``, ``reorder``, ``timeout``, ``latency``, ``line_rate``,
``reset_core``, ``reset_apb`` and ``apb``). Throughput and latency in the bench are unchanged: 16.97 and
16.95 GB/s, 7 cycles. The longest judged ``in_ready`` low runs of ``meeting_fills`` and ``meeting_copies``
are 4 cycles each.

The same build ran every bench run again at seeds 2 and 3. All passed but ``reset_core``, which failed at
both: ``only 6 eviction writes within 20000 cycles, 8 expected`` (seed 2) and ``only 18 eviction writes
within 20000 cycles, 22 expected`` (seed 3), then ``AXI, ingress and egress never busy together``. Release
1.1 as of commit 361efb9 fails both seeds too (seed 3 identically), and release 1.0's bench fails seed 2. A
probe of seed 3 that printed the spill core's and the engine's state every 1,000 cycles saw, from cycle
12,000 of the wait on, no page waiting on chip, no descriptor in use, the eviction engine idle and eviction
possible: the run's out-of-order traffic at ``QUOTA`` 48, most of it dropped at the quota, had left less to
evict than the run waits for. The run stays as it is, and the miss is listed in the README.

Layout of the third pass
~~~~~~~~~~~~~~~~~~~~~~~~

Run R4 is ``make flow-eco1`` on the final patch, in a separate build folder from 01:07 to 01:11 on
2026-12-25 with 8 threads: placed core_clk +28.6 ps, setup +20.9 ps and hold +8.3 ps in the flow's own
timing after the ECO stage (245 cells new or changed, 481 nets routed again), no router violation, 84
gcell edges in the route stage's congestion report, 18,289 um2 (58%). On a clean ``build/eco1`` from the
committed files, ``make flow-eco1`` rebuilt it to the same ECO DEF (MD5 abbef0c8...), and ``make
eco1-checks`` and ``make views`` passed on it. ``signoff run signoff/rbm_eco1.toml --record -j 12``
ran from 01:27 to 04:05 and ended ``SIGNOFF PASS rbm_eco1: 29 passed``, with antenna, rebuilt, levels,
faults and record not applicable. The verdict lines of its log, in the order the checks ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  frozen       4 of 4 items passed, 206 s
   PASS  crossings    8 of 8 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 323 s
   PASS  slack        42 of 42 items passed, 326 s
   PASS  corners      11 of 11 items passed, 326 s
   PASS  macros       11 of 11 items passed, 4933 s
   PASS  constrained  19 of 19 items passed, 5654 s
   PASS  clocks       16 of 16 items passed, 5655 s
   PASS  exceptions   3 of 3 items passed, 5655 s
   PASS  sdc          23 of 23 items passed, 5655 s
   PASS  routing      6 of 6 items passed, 8678 s
   PASS  power        6 of 6 items passed, 8742 s
   PASS  rtl          6 of 6 items passed, 8759 s
   PASS  bench        18 of 18 items passed, 8905 s
   PASS  coverage     3 of 3 items passed, 8908 s
   PASS  ir           2 of 2 items passed, 8960 s
   PASS  drc          3 of 3 items passed, 8984 s
   PASS  gatesim      24 of 24 items passed, 9145 s
   PASS  mutants      2 of 2 items passed, 9162 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rbm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R1 (sign-off)
     - R3 (slack check)
     - R4 (sign-off)
   * - Setup, func, SS / TT / FF (ps)
     - +72.0 / not kept / not kept
     - +29.2 / +203.2 / +267.4
     - +33.3 / +213.2 / +279.2
   * - Hold, func, SS / TT / FF (ps)
     - not kept / not kept / +10.5
     - +33.9 / +19.0 / +11.5
     - +33.7 / +18.0 / +11.0
   * - Hold, shift, SS / TT / FF (ps)
     - not kept / not kept / +1.6
     - +28.6 / +15.5 / +4.5
     - +21.4 / +8.7 / +3.3
   * - Hold cells, share of cell area
     - 1,179, 0.68%
     - 1,078, 0.62%
     - 1,084, 0.64%
   * - SLVT share of cells
     - 3.13%
     - 1.47%
     - 1.84%
   * - core_clk skew / insertion at SS (ps)
     - 71.5 / 293.7
     - 70.3 / 303.3
     - 54.4 / 296.8
   * - Registers after synthesis
     - 16,600
     - not kept
     - 16,473
   * - Coverage, lines / branches
     - 97.5% / 95.7%
     - not run
     - 97.6% / 95.8%
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - not run
     - 26 of 30 / 19 of 20
   * - Workload power at TT
     - 98.8 mW
     - not run
     - 98.9 mW
   * - Static IR drop, VDD / VSS
     - 1.43% / 1.76%
     - not run
     - 1.36% / 1.84%

The worst setup path at SS runs from the state register file's read data to the engine's write-back word
(``u_engine.u_state_ram.u_macro/rdata_out[0]`` to ``u_engine.w_word[7]``), and the worst hold path in
shift mode at FF from ``apb_paddr[0]`` to the APB bridge's request register, both from the sign-off run's
slack check. Registers after synthesis fell from R1's 16,600 to 16,473. The chains hold 16,467 flops: chains
0 to 3 2,148 each, chain 4 2,229 (2,147 core flops, the lockup latch, 82 APB flops), chains 5 to 7 1,882
each, and the scan shift simulation passed all eight, chain 4 inverting from end to end.

Fourth pass: a prefetch in flight against admission (F31), and the held cap during a chain (F32)
------------------------------------------------------------------------------------------------

Two defects of release 1.1 as of commit 3686e3d (run R4) were mended. Three directed sections were written
from the interface document for them, and each failed before its mend and passes after it, seed 1, in local
Verilator builds of the bench, run in the order of the default list:

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - Finding
     - Test
     - Before
     - After
   * - F31
     - ``prefetch_reserve_quota``
     - 3686e3d: ``PAGES reads 224 pages waiting on chip against QUOTA 192 during the prefetch, with 32 free,
       and sequence 2 of flow 6 was admitted``, then ``in-order traffic stops: 0 of 24 segments on flows 10
       to 17 left in 40296 cycles, ingress took 2 lines``
     - flow 6's segment dropped at the quota, at most 192 pages waiting, every in-order segment delivered
   * - F31
     - ``prefetch_arriving_quota``
     - 3686e3d, and the first part of the mend alone (quota compares): ``PAGES reads up to 223 pages waiting
       on chip against QUOTA 192 (2767 cycles after PREFETCH 2, at 124 lines of sequence 2 of flow 6, 33
       free)``, the prefetch of sequence 3 of flow 0 started with one page of flow 6 taken
     - the prefetch waits (``PREFETCHES`` 0 before the gap fills), at most 191 pages waiting
   * - F32
     - ``held_cap_chain``
     - 3686e3d: longest judged ``in_ready`` low run 13, 19, 31 and 37 cycles with 3 to 6 segments waiting on
       the first flow
     - 5, 5, 5 and 3 cycles

F31. The quota compares in the page allocator counted held pages only. A prefetch's pages joined that count
as they were taken, so a segment ahead that arrived while a prefetch ran was admitted against a count that
left out up to 32 pages to come. With spilling off and ``QUOTA`` 192 the waiting pages reached 224, the
free pages the reserve of 32, and nothing waiting could be released, so in-order traffic stopped for good.
The same cause stood in the room check of a prefetch ahead of its turn, which took the pages that an
admitted segment still being received would take as free. The mend:

- The allocator's quota compares and eviction threshold add the pages that a running prefetch has still to
  take. A take moves a page from that count to the held count in the same cycle.
- The spill core counts those pages from the cycle of its room check, so that a first line decided in the
  next cycle already sees them. The reserve of the largest segment, which covers the descriptor read before
  the check, is left out of the compares, because a refused prefetch would otherwise raise them for a few
  cycles and start evictions.
- The room check of a prefetch ahead of its turn also needs the pages that the segment being received may
  still take, 31 less its page index, unless ingress knows it is dropped or released. An undecided segment
  counts, because its admission may not have seen the prefetch.

F32. While a flow's chain ran, an arrival beyond its tail was held only while fewer than 16 segments
waited. With the list at the cap, it was retried until the chain ran, and the flow's chain queued behind
another flow's chain in the head stage, whose steps wait for the release walk of its multi-page segments.
Two such first lines filled both ingress request slots. The mend lets such an arrival join the list
beyond the cap, up to the 31 that the count holds, while the held list has no gap and the flow has nothing
in external memory, because the chain then releases every segment in the list. A list with a gap or an
evicted segment still waits for the chain, as before.

The regression on the final patch passed all twelve bench runs at seed 1, the directed run with the three
new sections in its default list. The final RTL with the bench as it stood before the three sections ran
every bench run at seeds 2 and 3 too, and all passed but ``reset_core``, which failed as on
R4 (``only 6 eviction writes within 20000 cycles, 8 expected`` and ``only 18 eviction writes within 20000
cycles, 22 expected``). No section decides a first line in the cycle right after a room check, so that
part of F31's mend has no test of its own.

Layout of the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~

Run R5 is ``make flow-eco1`` on the final patch, from an empty ``build/eco1`` from 08:57 to 09:01 on
2026-12-25 with 8 threads: placed core_clk +24.8 ps, setup +20.0 ps and hold +8.0 ps in the flow's own
timing after the ECO stage (187 cells new or changed, 354 nets routed again), no router violation, 84
gcell edges in the route stage's congestion report, 18,309 um2 (58%). Synthesis counted 60,095 cells
(16,473 registers), 1,629 more than for R4, and the latest path of its estimate runs through the
engine's decide stage into the head stage's chain flag. A trial of the same patch with 4 threads in
another folder gave the same ECO DEF (MD5 6da81c98...). ``make eco1-checks``, ``make views`` (with the
new clock latency check) and the pin order check passed on R5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R4
     - R5
   * - core_clk skew / insertion at SS, func (ps)
     - 54.4 / 296.8
     - 64.1 / 294.0
   * - mem_clk skew / insertion at SS, func (ps)
     - 15.0 / 236.9
     - 15.8 / 262.9
   * - Hold cells, share of cell area
     - 1,084, 0.64%
     - 1,170, 0.66%
   * - SLVT share of cells
     - 1.84%
     - 1.91%
   * - Utilization, placed
     - 56.98%
     - 57.00%
   * - Views against the block's own timing, worst of SS / TT / FF (ps)
     - 0.78 / 0.58 / 0.60
     - 1.01 / 0.51 / 0.52

``signoff run signoff/rbm_eco1.toml --record -j 12`` ran from 09:42 to 13:11 and ended ``SIGNOFF PASS
rbm_eco1: 29 passed``, with antenna, rebuilt, levels, faults and record not applicable. The verdict lines
of its log, in the order the checks ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  frozen       4 of 4 items passed, 244 s
   PASS  crossings    8 of 8 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  parasitics   3 of 3 items passed, 434 s
   PASS  electrical   13 of 13 items passed, 435 s
   PASS  corners      11 of 11 items passed, 438 s
   PASS  slack        42 of 42 items passed, 440 s
   PASS  exceptions   3 of 3 items passed, 1576 s
   PASS  constrained  19 of 19 items passed, 1577 s
   PASS  clocks       16 of 16 items passed, 1577 s
   PASS  sdc          23 of 23 items passed, 1578 s
   PASS  routing      6 of 6 items passed, 12119 s
   PASS  coverage     3 of 3 items passed, 12165 s
   PASS  bench        18 of 18 items passed, 12175 s
   PASS  macros       11 of 11 items passed, 12198 s
   PASS  drc          3 of 3 items passed, 12203 s
   PASS  power        6 of 6 items passed, 12240 s
   PASS  gatesim      24 of 24 items passed, 12334 s
   PASS  ir           2 of 2 items passed, 12384 s
   PASS  rtl          6 of 6 items passed, 12438 s
   PASS  mutants      2 of 2 items passed, 12467 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rbm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures against R4's sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R4 (sign-off)
     - R5 (sign-off)
   * - Setup, func, SS / TT / FF
     - +33.3 / +213.2 / +279.2
     - +26.3 / +204.2 / +268.2
   * - Hold, func, SS / TT / FF
     - +33.7 / +18.0 / +11.0
     - +33.9 / +18.8 / +12.0
   * - Setup, shift, SS / TT / FF
     - +888.0 / +904.6 / +912.1
     - +803.0 / +846.0 / +868.4
   * - Hold, shift, SS / TT / FF
     - +21.4 / +8.7 / +3.3
     - +26.2 / +14.3 / +6.6
   * - Coverage, lines / branches
     - 97.6% / 95.8%
     - 97.6% / 95.8%
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - Workload power at TT
     - 98.9 mW
     - 98.7 mW
   * - Static IR drop, VDD / VSS
     - 1.36% / 1.84%
     - 1.39% / 1.93%
   * - Cells after synthesis
     - 58,455
     - 60,084

The timing rows are in ps. The mutant survivors are the same five as on R4 (21, 23, 25, 32 and, in
control logic, 94). The DRC deck's 55,484 markers lie in 14 rules, which the sign-off command counts as
rules that stock blocks break too; one ``GATE.ACTIVE.S.4`` marker is in a rule that R4's run did not show.
``make eco1-bumps`` on the sign-off run gave 9.6 to 21.7 mA on the VDD bumps.

Fifth pass: lists lost by a mem reset (F33), the last flow of the eviction scan (F34), and a long chain against other flows (F35)
----------------------------------------------------------------------------------------------------------------------------------

Three defects of release 1.1 as of commit 82c5136 (run R5) were mended. Three directed sections were
written from the interface document for them, and each fails on R5's RTL and passes on the mended RTL,
seed 1, in the default directed run with the final bench. The figures below are from local runs in the
simulator. Local Verilator builds gave the same failures on R5's RTL, with the same figures, and
``chain_other_flows`` and the whole directed run passed in a Verilator build of the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - Finding
     - Test
     - Before (R5's RTL)
     - After
   * - F33
     - ``mem_reset_losses``
     - flow 126: ``a copy dropped as late or duplicate, though the mem reset had lost the evicted 102
       before the new copy arrived`` (102 never left), ``700 dropped as far ahead, though the mem reset had
       lost 102 and nothing waited``, and ``103 left 1700 cycles after its arrival, earlier than (TIMEOUT -
       1) x 256 = 1792``
     - every case passes on flows 2, 126 and 127; 103 leaves 1,950, 2,161 and 1,838 cycles after its
       arrival (allowed 1,792 to 2,816 once evicted)
   * - F34
     - ``last_flow_eviction``
     - flow 127: ``no write burst within 4000 cycles of the last line of 102, with 24 pages waiting against
       QUOTA 64``; flows 0, 64 and 126 after 31, 136 and 12 cycles. The rounds of ``mem_reset_losses`` on
       flow 127 fail the same way (no eviction to lose)
     - first write burst after 18, 96, 34 and 98 cycles on flows 127, 0, 64 and 126 (bound 384)
   * - F35
     - ``chain_other_flows``
     - ``in_ready low for 9 cycles in a row ... with out_ready low and at least 196 pages free``, and 8
       cycles in a second round, both with two in-order segments of other flows between the fills
     - longest judged run 6 cycles over the twelve rounds

F33. A mem reset frees every descriptor, but the engine emptied a flow's evicted list only when the sweep
after the reset reached the flow, one flow a cycle and only when no other source wanted the state port.
Until then every decision on the flow read the lost list: an in-order copy of a lost segment was dropped
as coming back by prefetch, an arrival far ahead was dropped at the window because the flow still seemed
to have an evicted segment, and the flow's gap stayed open through the list, so a segment that started to
wait kept the lost segment's stamp. The mend marks every flow at the mem reset and clears the mark when
the flow's word is next written with an empty evicted list. While the mark stands, the decide stage takes
the list as empty, and a gap that only lost segments kept open gets a new stamp when a segment next waits.
The flow of a prefetch still running at the reset keeps its list until the prefetch's report is taken,
so that the report finds its segment listed, as before. The sweep still runs, and now only tidies the words that no update has written.

F34. The eviction scan judges each flow one cycle after it reads its flags, and flow 127 is judged in the
cycle in which the pass ends. The end of the pass cleared the best candidate and asked for the best of
flows 0 to 126, and the judgement of flow 127 written in the same cycle was lost. Flow 127 was never
chosen. The end of the pass now asks for flow 127 when it beats the best of the others.

F35. With ``out_ready`` low, every release goes to egress's release list, whose queue of eight link
writes drains one write at a time. A chain step may start while five of those writes wait, a new release
only while three do, and chain steps take the state port first. A chain of 19 one-line segments kept four
or five writes waiting until it ended, so in-order first lines of other flows in both ingress request
slots were refused. A first line refused for that room now goes before the chain's next step, which waits
with its link entry kept, so the queue drains to three and the first line is released.

The limits of ``mem_reset_losses``. On R5's RTL the defect reached every flow that the sweep had not yet
visited when the arrivals came, 20 cycles after the reset: a trial on flows 20, 40, 100, 120 and 125 failed
too, and flow 2 passes only because the sweep had passed it. Since flow 127 was never evicted on R5's RTL
(F34), its rounds stop before the reset there. The gap timer case judges 103's release against (TIMEOUT -
1) x 256 cycles from its arrival, and R5's RTL missed that bound by only 60 to 144 cycles over seeds 1 to
8, so a defect that delays the expiry a little more would pass. Its upper bound adds 256 cycles for a
prefetch of its own choosing, since the interface gives no figure for that wait. With ``QUOTA`` 64, 103 was
evicted in every run, so the case of 103 waiting on chip was not exercised. The mended RTL passed both
sections at seeds 1 to 8 in the simulator.

The stall of F35 is rare. With sizes drawn afresh, about 1% of rounds (23 of 2,400, over 200 seed bases)
held ``in_ready`` low 8 cycles or more on R5's RTL, so each round of ``chain_other_flows`` draws from a
fixed seed of its own, chosen because two of its twelve rounds stall there. The runs of 8 and 9 cycles
start 62 to 76 cycles after the fill of flow A, near the end of the in-order stream, with 60 to 65 pages
in use. On the mended RTL, 1,440 rounds with sizes drawn afresh all passed, but the longest run was 7
cycles (24 times), one cycle inside the bound. If the RTL's timing changes, the fixed rounds may no longer
reach the stall.

The regression on the final patch passed all twelve bench runs at seed 1 in the simulator. At seeds 2 to
5 every run passed except ``reset_core`` at seeds 2 and 3 (``only 6 eviction writes within 20000 cycles, 8
expected`` and ``only 18 ... 22 expected``, as on R5) and ``reset_mem`` at seed 4 (``no prefetch in flight
to cancel``). R5's RTL fails the same three runs with the same messages, so none of them comes from this
pass, and the failure of ``reset_mem`` at seed 4 was not looked into. In the default directed run the
longest judged runs of ``in_ready`` low are 3 cycles in ``meeting_copies``, 5 in ``meeting_fills``, 6 in
``chain_other_flows`` and 5, 5, 7 and 2 in the rounds of ``held_cap_chain``, where R5's RTL gave 5, 5, 5 and
3: letting first lines go before chain steps lengthened one round by two cycles, still inside the bound.

Layout of the fifth pass
~~~~~~~~~~~~~~~~~~~~~~~~

Run R6 is ``make flow-eco1`` on the final RTL patch, from an empty build folder from 21:45 to 21:48 on
2026-12-25 with 8 threads: placed core_clk +29.4 ps, setup +37.2 ps and hold +8.1 ps in the flow's own
timing after the ECO stage, no router violation, 35 gcell edges in the route stage's congestion report,
18,475 um2 (58%). Synthesis counted 59,815 cells (16,604 registers), 280 fewer cells and 131 more
registers than for R5; the 128 marks of F33 are most of the new registers. The bench patch was added
later, and ``make flow-eco1`` then only made the patched copy again: the ECO DEF stayed the same (MD5
40293de1...). ``make eco1-checks``, ``make views`` (with the clock latency check) and the pin order check
passed on R6:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R5
     - R6
   * - core_clk skew / insertion at SS, func (ps)
     - 64.1 / 294.0
     - 52.1 / 288.3
   * - mem_clk skew / insertion at SS, func (ps)
     - 15.8 / 262.9
     - 16.4 / 253.5
   * - Hold cells, share of cell area
     - 1,170, 0.66%
     - 1,519, 0.84%
   * - SLVT share of cells
     - 1.91%
     - 4.16%
   * - Utilization, placed
     - 57.00%
     - 57.36%
   * - Views against the block's own timing, worst of SS / TT / FF (ps)
     - 1.01 / 0.51 / 0.52
     - 0.81 / 0.60 / 0.59

Sign-off of the fifth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rbm_eco1.toml --record -j 12`` on R6 started at 22:55 on 2026-12-25. Its first three
bench builds took about two hours each, against about 90 minutes for R5's, with two local bench builds
running beside them for most of that time, and the run had not ended when this record was written. The verdict lines of its log so far, in the order the checks ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  frozen       4 of 4 items passed, 180 s
   PASS  crossings    8 of 8 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 269 s
   PASS  electrical   13 of 13 items passed, 270 s
   PASS  corners      11 of 11 items passed, 270 s
   PASS  slack        42 of 42 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  exceptions   3 of 3 items passed, 7901 s
   PASS  constrained  19 of 19 items passed, 7902 s
   PASS  clocks       16 of 16 items passed, 7902 s
   PASS  sdc          23 of 23 items passed, 7902 s
   PASS  routing      6 of 6 items passed, 13901 s
   PASS  macros       11 of 11 items passed, 14147 s
   PASS  power        6 of 6 items passed, 14182 s
   PASS  coverage     3 of 3 items passed, 14211 s
   PASS  drc          3 of 3 items passed, 14336 s

Its timing against R5's sign-off run, from its slack check, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R5 (sign-off)
     - R6 (sign-off)
   * - Setup, func, SS / TT / FF
     - +26.3 / +204.2 / +268.2
     - +45.4 / +214.4 / +274.9
   * - Hold, func, SS / TT / FF
     - +33.9 / +18.8 / +12.0
     - +33.6 / +19.2 / +12.2
   * - Setup, shift, SS / TT / FF
     - +803.0 / +846.0 / +868.4
     - +828.0 / +864.8 / +884.0
   * - Hold, shift, SS / TT / FF
     - +26.2 / +14.3 / +6.6
     - +19.1 / +9.6 / +3.9

Shift hold at FF is the smallest margin, 2.7 ps below R5's. The DRC deck ran on 68 of the die's 340 windows,
and the sign-off command counted 56,415 markers in 15 rules as rules that stock blocks break too (R5:
55,484 in 14); which rule is new was not looked into. Not known when this was written: the bench,
mutant, gate-level, IR, routing and rtl checks of R6, the figures of its power check, and the bump
currents that ``make eco1-bumps`` takes from the run.
