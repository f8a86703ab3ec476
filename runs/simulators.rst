Agreement of the two simulators
===============================

The sign-off bench runs in Verilator 5.046, and the team's four-state
simulator was used beside it (see ``tools/README.rst``). Until commit
4b4c569 the two disagreed on the spill run. We traced it with a port trace
of every cycle of each clock from both, on commit 6f11f40.

The first difference was the filler ``apb_pwdata`` of the first APB read
(APB cycle 13), and the first one that mattered was at core cycle 995
(``in_seq`` 0459 against 0bb2). Every random value came from ``$urandom``,
whose algorithm and seeding differ between simulators. In Verilator one
generator serves every process and ``$urandom(seed)`` reseeds it, so each
value also depended on the order in which processes ran. The stimulus could
never match. No valid-qualified port field and no control output was X in
the four-state run at any time, so the RTL played no part.

The fix is in the bench: each drawing process owns a SplitMix64 generator
seeded from ``+seed`` (``tb/rbm_random.svh``), and no ``$urandom`` is left.
Since then both simulators give the same port trace on every run of the main
bench (the spill run: 98,449 core, 74,269 mem and 9,283 APB cycles).

Three faults of Verilator 5.046 showed up on the way. The bench avoids each,
and each has a reproducer of a few lines, run in both simulators:

.. list-table::
   :header-rows: 1

   * - Construct
     - Verilator
     - Four-state simulator
   * - A class function that counts in a local variable inside a loop that
       also calls another method of the class
     - returns the starting value (0 of 4)
     - returns 4
   * - ``aa.exists(k) ? aa[k] : d`` on an associative array of 128-bit
       elements
     - reads ``aa[k]`` first, which creates the entry and returns 0
     - returns ``d`` and creates nothing
   * - A function call as the argument of ``new``
     - passes 0
     - passes the function's value

The first of these meant that the model's resend of segments it had given
up on (``resolve_stuck``) never worked in Verilator before commit 4b4c569:
no bench log of a sign-off run had printed a resend.

Not checked: the directed sections added after commit 4b4c569 were run in
Verilator only.
