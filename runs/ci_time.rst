Time of continuous integration
==============================

CI (``make ci``) runs release 1.0's lock, design and bench checks, release
1.1's design, bench, coverage and mutant checks on the patched copy, the flow
through global placement with equivalence, the early run and the floorplan
check, and the bad-input cases. Before this change, release 1.1's four checks
were one sign-off run with ``-j 8``, and CI took 2,777 s on a clean checkout.
The aim is about 20 minutes.

Where the time goes
-------------------

Each sign-off check of the two function groups ran on its own, with its
own ``--out`` folder and two cores, and the early run on four, on commit
94065d7 on 2026-12-23. Runs T1 to T3 ran side by side from 05:51, and T4, T5
and T6 from 06:17, 06:24 and 06:47, while the machine carried other work
(load average 9 to 12 on 15 cores). Wall and CPU times come from the shell's
``time``, the phases from the dates of the files in each run's folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Wall (s)
     - CPU (s)
     - Front end (s)
     - C++ build (s)
     - After the build (s)
   * - T1
     - ``signoff run signoff/rbm_eco1.toml --only design,bench -j 2 --out build/signoff/time_eco1_bench``
     - 1,488
     - 2,131
     - 78
     - 1,405
     - 5 (twelve runs)
   * - T2
     - ``signoff run signoff/rbm_eco1.toml --only coverage -j 2 --out build/signoff/time_eco1_coverage``
     - 1,669
     - 2,390
     - 114
     - 1,550
     - 5 (twelve runs)
   * - T3
     - ``signoff run signoff/rbm.toml --only mutants -j 2 --out build/signoff/time_mutants``
     - 1,716
     - 3,066
     - 200
     - 834
     - 17 (baseline) and 656 (proofs and mutant runs)
   * - T4
     - ``signoff run signoff/rbm_eco1.toml --only mutants -j 2 --out build/signoff/time_eco1_mutants``
     - 1,712
     - 2,516
     - 235
     - 1,495
     - 6 (baseline, stopped)
   * - T5
     - ``signoff run signoff/rbm.toml --only lock,design,bench -j 2 --out build/signoff/time_release_bench``
     - 995
     - 1,682
     - 88
     - 899
     - 6 (twelve runs)
   * - T6
     - ``signoff run signoff/rbm.toml --early build/flow/place/rbm.def -j 4 --out build/signoff/time_early``
     - 231
     - 544
     -
     -
     - 231 (timing of both modes)

T3 is release 1.0's mutant check, in which every run of the bench passes, so
it gives the cost of a mutant check that is judged in full. T4 stops after
its baseline, because three runs of release 1.1's bench fail (findings F15
and F16), and T1 and T2 list the same three runs as open.

Every check builds its own bench, and the build is most of its time. Two
files of each build are far larger than the rest: one holds the directed
bench's sections and the other the main bench's tasks, each as one
coroutine of 160,000 to 173,000 lines. The larger of the two (13.9 MB in release
1.1's bench and mutant builds, 15.6 MB with line coverage, 11.3 MB in release
1.0's mutant build) sets the length of the build, on one core, so a run gains
nothing from more than two cores until its build is done. The sign-off
command sets the compiler's options and the split of the files, and the bench
is frozen in ``tb/`` and ``eco/eco1/tb.patch``, so CI cannot shorten this
step.

The change
----------

Release 1.1's checks are now three sign-off runs of their own
(``make eco1-bench``, ``make eco1-coverage`` and ``make eco1-mutants``), on
the same patched copy with the same options and bars. CI makes the copy once
before its groups start, and starts six groups side by side, longest first:
release 1.1's mutants, its coverage, its design and bench, release 1.0's lock,
design and bench, the flow group, and the bad-input cases. The bench and
coverage runs get two cores each. The mutant run gets the rest of the
machine's cores (11 of 15), because its proofs and mutant runs come after its
build, when the other builds are nearly done. The flow group keeps its own
thread counts, and the early run now takes four cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - Expected after (s)
   * - release 1.0 lock, design and bench
     - 948 (``-j 4``, under load)
     - 995 (T5)
   * - release 1.1 design, bench, coverage and mutants
     - most of 2,777 (one run, ``-j 8``)
     - 1,488 (T1), 1,669 (T2), 1,712 (T4)
   * - flow through global placement, equivalence, early run, floorplan check
     - 52 to 75, 16 to 19, 183 to 230, a few
     - the same, with 231 for the early run on four cores (T6)
   * - bad-input cases
     - a few seconds each
     - the same
   * - whole CI
     - 2,777
     - about 1,710 now, about 1,900 once release 1.1's mutants are judged

Whole runs
----------

``.ci/run`` on a clean clone of commit 1d6beee with an empty ``HOME`` (run
``ciG``, from 14:31 on 2026-12-23) took 1,822 s of wall time on 15 cores,
with a local bench build of 8 jobs beside it for part of the time. Release
1.1's mutant run took 1,727 s, its coverage 1,821 s, its bench 1,738 s and
release 1.0's bench 853 s. One step failed: the floorplan check's bad-input
case wrote its log into the flow's build folder, which a clean checkout
lacks until the flow group, running beside it, creates it. Which of the
two groups reaches its first step first decides the outcome, so earlier runs
passed. The case now
creates the folder itself (commit d90bc1c).

Run ``ciH``, the same on a clean clone of commit 66c54d3 (release 1.1 with
the fix of F18) from 16:20, passed all 16 steps in 2,058 s, while a whole
``make signoff`` ran beside it with ``SIGNOFF_JOBS=10`` (load average up to
25 on 15 cores). Release 1.1's coverage took 2,058 s, its mutants 1,980 s,
its bench 1,941 s (open only on ``spill`` and ``spill_errors``, F16) and
release 1.0's bench 1,112 s.
Run ``ciJ`` on commit 14d5cb4, with the machine otherwise idle from 18:51,
passed all 16 steps in 1,813 s.

Release 1.1's mutant check judged in full was not run, since the bench
still fails. Its phase after the build is taken from T3 (656 s on two cores),
scaled to eleven cores with the longest proof of about a minute left whole.

The aim of 20 minutes is not met. The floor is the build of the largest bench
file, 1,405 to 1,550 s in T1, T2 and T4, with the front end on top: about 28
minutes while release 1.1's mutants stop after their baseline (T4, 1,712 s),
and about 32 once they are judged in full (T4 plus about 180 s of proofs and
mutant runs on eleven cores). Only a smaller file can lower it, for example
the directed sections split so that the simulator emits them as separate
functions rather than one coroutine.

A trial of that split, on release 1.1's bench of commit 94065d7 with a
local bound of 9 cycles in the directed sections, ran each directed section
and each main test in a process of its own, started by an event. The largest
file fell from 13.9 MB to 2.8 MB, and the build took 117 s on four cores
(391 s of CPU) against 1,405 s. The runs changed, though: each process draws
from a random stream of its own, so ``workload``, ``line_rate`` and
``directed`` took other paths, and ``line_rate`` failed (0.424 lines a cycle
out in its first case). Seven runs came out unchanged. The split was not
taken into release 1.1's bench, since every run would first need its
stimulus seeded per process and judged again.
