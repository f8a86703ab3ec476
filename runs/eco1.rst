First functional ECO on release 1.0
===================================

Release 1.1 is release 1.0's routed database with the patch of ``eco/eco1`` brought in by the scripted
ECO stage (``make flow-eco1``, described in the note ``eco/eco1/README.rst``). This record gives the tests
that failed before, what the patch changed, what the stage touched and the sign-off figures before and
after.

The failing tests before
------------------------

The bench patch was written first and run on the released RTL (``signoff run signoff/rbm.toml --only
design,bench`` with ``tb.patch`` alone, run ``tb_before``). Each directed section judges the ingress bound
itself: with ``out_ready`` low and the free pages above the reserve, ``in_ready`` must not stay low 8
cycles in a row. The scoreboard's assertion judges the same bound in every main run, wherever the
reference model knows the free-page count. Lines from the run:

.. code-block:: text

   BENCH FAIL 347599.701 ns: chain_refill: in_ready low for 23 cycles in a row, cycles 1147 to 1169,
     with out_ready low and at least 191 pages free
   BENCH FAIL 350593.726 ns: stream_refill: in_ready low for 8 cycles in a row, cycles 679 to 686,
     with out_ready low and at least 240 pages free
   BENCH FAIL 361163.813 ns: timeout_refill: in_ready low for 35 cycles in a row, cycles 1585 to 1619,
     with out_ready low and at least 166 pages free
   %Error: rbm_scoreboard.sv:151: Assertion failed in rbm_tb.scoreboard.end_low_run: ingress: in_ready
     low for 11 cycles in a row, cycles 17759 to 17769, with out_ready low and at least 216 pages free

Section ``chain_refill`` is finding F13 of the design review. The other sections and the main runs found
three more causes, F14 to F16. Cycle numbers count core cycles from the section's start, or the
scoreboard's cycles in a main run.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Section or run
     - Release 1.0 (cycles low)
     - Release 1.1
     - Finding
   * - ``chain_refill``
     - 9, 23
     - 5
     - F13, F14
   * - ``expiry_refill``
     - 9, 23
     - 4
     - F13, F14
   * - ``copy_refill``
     - 9, 22
     - 5
     - F13, F14
   * - ``stream_refill``
     - 8
     - 2
     - F14
   * - ``late_refill``
     - 6 (passes)
     - 5
     -
   * - ``evict_refill``
     - 9, 97
     - 1
     - F15, F18
   * - ``prefetch_refill``
     - 9, 8, 8
     - 5
     - F15
   * - ``timeout_refill``
     - 35, 9, 9, 8
     - 5
     - F15
   * - ``walk_fills``
     - 7 (passes)
     - 5
     - F17
   * - ``evict_drops``
     - 9, 97, four times
     - 1
     - F15, F18
   * - main runs ``reorder``, ``reset_core``, ``reset_mem``
     - 8, 10, 12
     - pass
     - F14
   * - main runs ``spill``, ``spill_errors``
     - 11, 8
     - 11, 22 (fail)
     - F16, open

The release 1.1 figures are the longest judged runs printed by the directed run of the release run
``cleanG`` on the patched copy. The release 1.0 figures of ``walk_fills`` and ``evict_drops``, sections added
after the first release run, come from a local build of the directed run with release 1.0's RTL and
release 1.1's bench, in which the section ``chain_turns`` also passes.

The patch
---------

- Page allocator, link read arbitration: the chain walker or the refill reads ahead of the release walk
  while the free-page cache holds one page or none, or while three or four chains wait, and each refused
  cycle of that read counts twice toward the decide read's yield (F13).
- Page allocator, chain walker: the queued chains are walked in turn, a page of each, and the rest of a
  longer chain goes back into the queue with its own page bound (``chainq_left``, 20 new flops) (F15).
- Page allocator, link read arbitration: a walker read ahead of the release walk also goes ahead of the
  engine walker port and the spill core, and so does the release walk in the refill's data cycle while the
  decide read yields (F15 behind a timed-out chained release, F17). The lower readers see only these two
  terms, which come from registers.
- Egress: the release hold counts from the last line transferred at the egress port (F14).
- Ingress and page allocator: a dropped chain of one page is marked in ingress's chain-free queue, whose
  head is offered from registers, and its page goes straight into the free-page cache, on the egress port
  when egress returns no page or else on the walker's port in a cycle that the walker and the refill leave
  free, with no link read and no turn in the chain queue (F18, 19 new flops). While a prefetch waits for a
  page, ingress's page availability drops every other cycle, since drops freed at line rate otherwise let
  ingress take a page every cycle and hold the prefetch of section ``prefetch_refill``.

Three engine changes for F16 are not part of release 1.1. The first (a gap fill sends its own segment while
another flow's chain holds the head stage) passed the bench, but in the ECO it lengthened the decide stage's
sequence compare path into the ingress request slots and missed setup by 97 ps on 165 endpoints (run E2,
worst path ``u_engine.d_src[2]`` to ``u_ingress.slot_wait[1]``, 1,245 ps arrival against 1,148 ps
required). The second (the chain step after a refused first line of another flow yields the head stage)
met setup in a trial ECO (+17.4 ps) and fixed ``spill_errors``, but left ``spill`` at 8 cycles, and with the
allocator's new precedence it sent a frame with its bytes 4 places off in the directed section ``mix`` of
a local build. The third (the chain step gives up the head stage whenever egress has stopped, and a late
first line at a waiting head's sequence is dropped with the held copy released) passed every run, but in a
trial ECO synthesis restructured the engine so far that 949 endpoints changed, 3,048 cells were added, the
router left 22,030 violations and setup missed by 49.2 ps on 87 endpoints. Finding F16 of the design review
gives all three.

The precedence terms first had the walks' own word checks in front of the lower readers (run E4), which
missed setup by 16 ps at the ECO stage on the path from the ingress write queue count to the engine's walk
state. In release 1.1 a cycle with a walk ahead stays with the walks even when their word is being
written (run E5). The one-page drop frees first read the one-page mark through ingress's queue pointer
straight into the allocator, which missed setup by 191 ps at the ECO stage on the page availability
register ``alloc_ok`` (a run not numbered, at 15:45); the offer registers fixed it (run E6).

What the ECO stage touched
--------------------------

227 endpoints changed, 39 of them new registers. The stage added the 908 gates and 39 flops of the new
cones and one hold buffer, removed the 519 released gates that only the old fan-in used, and resized 67
cells in setup repair. Sign-off's frozen check counts the changes against release 1.0's routed DEF (clean
run ``cleanI`` on run E6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Goal
   * - Cells added
     - 949
     - at most 1,174
   * - Cells removed
     - 519
     - at most 721
   * - Cells resized
     - 67
     - at most 454
   * - Cells moved
     - 8 (resized cells moved by legalization)
     - at most 454
   * - Nets rerouted
     - 2,681
     - at most 12,606
   * - Ports, pins, pin order, outline, clock tree, placement
     - kept, with the 39 new flops and the removed and moved cells as listed exceptions
     -

The bounds are derived in the ECO note, section Bounds. The ECO stage counts 0 moved cells, because it
compares only unresized cells, and 1,979 rerouted nets, because it counts only the nets that it rips up;
sign-off counts every start cell and every net whose wiring differs. The patch's first form (run E5) had
500 cells added, 218 removed, 42 resized, 3 moved and 1,458 nets rerouted.

Timing before and after
-----------------------

Worst slack of each mode over all clocks, from sign-off's own extraction with 5% derates. Release 1.0 is
the release run ``cleanB``; release 1.1 is the clean run ``cleanI`` on run E6, and its first form the local
run ``e5_slack`` on run E5.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Release 1.0
     - Release 1.1, first form
     - Release 1.1
   * - Setup, func, SS / TT / FF
     - +31.5 / +181.9 / +255.1
     - +20.7 / +180.7 / +255.0
     - +21.3 / +180.7 / +254.5
   * - Hold, func, SS / TT / FF
     - +30.7 / +17.5 / +10.0
     - +30.7 / +17.5 / +10.0
     - +30.7 / +17.5 / +9.9
   * - Setup, shift, SS / TT / FF
     - +804.5 / +850.7 / +874.7
     - +804.8 / +850.9 / +874.9
     - +804.0 / +850.5 / +874.5
   * - Hold, shift, SS / TT / FF
     - +21.0 / +12.2 / +6.7
     - +21.5 / +12.6 / +6.9
     - +20.8 / +12.1 / +6.5

Right after the patch of run E6 the stage missed setup at ``core_clk``; setup repair, which sizes cells in
place, brought the stage's own figure to +6.3 ps and sign-off's to +21.3 ps.

Hold cells and the rest of sign-off
-----------------------------------

The stage's hold repair added one buffer, so release 1.1 has 1,603 hold cells, 0.94% of the standard-cell
area against the specification's 8% (``make eco1-hold-record`` in ``cleanI``, see
``runs/hold_closure.rst``). DRC, LVS, IR drop (1.86% on the worst rail) and every other layout check
passed in ``cleanI``.

The release runs
----------------

``cleanI`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 66c54d3 (run E6's patch),
with an empty ``HOME`` and ``SIGNOFF_JOBS=10``, started at 16:19 on 2026-12-23 and ended at 18:38, with CI
run ``ciH`` beside it for its first 34 minutes. It rebuilt release 1.0's routed ECO DEF byte-identical (MD5
01b172e4...) and release 1.1's to run E6's (MD5 f7c7f510...). Release 1.0 ended as before:

.. code-block:: text

   SIGNOFF OPEN rbm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1 ended SIGNOFF OPEN, open only on the rows of F16 in ``signoff/pending``. Its figures were
written to ``runs/signoff.csv``. The directed run passes, ``evict_drops`` included:

.. code-block:: text

   OPEN  bench        16 of 18 items passed, 4180 s
           fail run/test=spill: ... in_ready low for 11 cycles in a row, cycles 17759 to 17769, ...
           fail run/test=spill_errors: ... in_ready low for 22 cycles in a row, cycles 15844 to 15865, ...
   OPEN  gatesim      20 of 24 items passed, 4704 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN rbm_eco1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's own checks passed: skew and insertion (``core_clk`` 68.2 / 296.2 ps, 363.8 ps in shift),
hold cells (1,603, 0.94%), SLVT share (2.52%), the scan shift through all eight chains with the 39 new
flops, the four-state reset check, the views and the pin order, equal to release 1.0's. No run with
``--release`` was made on this commit.

The release runs of the first form follow.


``cleanG`` is ``make signoff SIGNOFF_FLAGS=--release`` and ``cleanH`` is ``make signoff
SIGNOFF_FLAGS=--record``, each on a clean clone of commit 8f96058 beside the shared lock, with an empty
``HOME`` and ``SIGNOFF_JOBS=5``, started side by side at 09:28 on 2026-12-23. Both rebuilt release 1.0 to
its routed ECO DEF (MD5 01b172e4...) and release 1.1 to run E5's (MD5 e66c76b0...). Release 1.1's own
checks passed in both: skew and insertion, hold cells (1,602, 0.95%), SLVT share (2.44%), the scan shift
through all eight chains, the four-state reset check, the views and the pin order, equal to release 1.0's.
While both release 1.0 runs were in their gate-level phase, ``cleanH`` was paused for 27 minutes
(10:24 to 10:51) to keep the machine's memory free, and then went on.

An earlier start of the same two runs at 09:16 was stopped after twelve minutes, because processes of a
run stopped before it were still writing into the new clones.

Release 1.0's runs ended:

.. code-block:: text

   cleanG  SIGNOFF OPEN rbm (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   cleanH  SIGNOFF OPEN rbm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1's release run in ``cleanG`` ended SIGNOFF FAIL. Every check passed but the four that judge
the bench, and each of those failed only on the open rows of ``signoff/pending`` (F16, F18, and coverage
and mutants, which need every run to pass), which a ``--release`` run does not accept:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  frozen       7 of 7 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  crossings    8 of 8 items passed, 5420 s
   PASS  parasitics   3 of 3 items passed, 5496 s
   PASS  electrical   13 of 13 items passed, 5496 s
   PASS  slack        42 of 42 items passed, 5499 s
   PASS  corners      11 of 11 items passed, 5499 s
   FAIL  bench        15 of 18 items passed, 5529 s
   PASS  macros       11 of 11 items passed, 5532 s
   ERROR coverage     1 of 2 items passed, 5651 s
   PASS  power        6 of 6 items passed, 5655 s
   PASS  routing      6 of 6 items passed, 5692 s
   ERROR mutants      0 of 1 items passed, 5762 s
   PASS  ir           2 of 2 items passed, 5894 s
   PASS  constrained  19 of 19 items passed, 6099 s
   PASS  exceptions   3 of 3 items passed, 6099 s
   PASS  clocks       16 of 16 items passed, 6099 s
   PASS  sdc          23 of 23 items passed, 6099 s
   FAIL  gatesim      18 of 24 items passed, 6196 s
   PASS  drc          3 of 3 items passed, 6250 s
   PASS  rtl          6 of 6 items passed, 6271 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL rbm_eco1 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   FAIL: the sign-off report names 2 layout DEFs, not one

The goals passed (500 cells added, 218 removed, 42 resized, 3 moved, 1,458 nets rerouted), and so did the
frozen check, DRC, LVS and IR drop (1.86% on the worst rail). The recipe's hold record of release 1.1 then
stopped, because the ECO's report names two DEFs (the frozen check's start as well); after the script was
changed to take the layout's own, ``make eco1-hold-record`` was run by hand in the same clone and wrote the
record (1,602 hold cells, 0.95%).

Release 1.1's run with ``--record`` in ``cleanH`` ended, with its figures written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN rbm_eco1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Its hold record stopped as in ``cleanG``, since that clone has the script from before the change.
