Agreement of the two simulators
===============================

The sign-off bench runs in Verilator 5.046, and the team's four-state
simulator was used beside it (see ``tools/README.rst``). Until commit
4b4c569 the two disagreed on the spill run. It was traced with a port trace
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

Directed run
------------

The directed run (``+test=directed``) still passed in Verilator and failed
in the four-state simulator, with 17,262 errors starting in the sections
spill, resets, corners and releases. The spill section alone failed on one
count::

   BENCH FAIL 4407.700 ns: spill: DROP_LATE reads 00000001, expected 00000000

The slice ports were traced at the falling edge of each clock in both
simulators, with a print of every ingress push from a probe copy of the RTL,
on commit db23832. In the spill section the traces first differ at core
cycle 2889, where sequence 2000 of flow 21 leaves one cycle earlier in the
four-state simulator. The cause is seven cycles before. ``send_segment(21,
2000, 16)`` followed ``repeat (600) @(posedge core_clk)`` and set
``in_valid`` and the line with blocking assignments on that core edge. The
slice clocks its flops through the scan clock multiplexer, so whether they
saw the line at that edge depended on event order. The four-state simulator
pushed it at cycles 2882 and 2883 and Verilator only at 2883, where the bench
counted it as taken. The second copy was dropped as late.

A watch on the slice inputs then found 118 changes of an input on a rising
edge of its own domain's clock over the whole directed run. All came from
the directed agents:

* the three resets released on an ``apb_clk`` edge in ``power_up``
* first lines and ``out_ready`` set right after ``drain``, which returns on
  a core edge, or after other waits for a core edge
* the core reset pulses of the resets section

The watch ran in the four-state simulator only. No difference led back to
the RTL.

The fix is in the bench (commit a9d8a7a). The directed agents now drive
every slice input with nonblocking assignments, as the main agents do, so a
change on an edge reaches the slice and the bench's monitors after that edge.
That alone was not enough, because ``send_segment`` waits for the next core
edge after its first line to see whether it was taken. A call after an APB
access comes 1 ns after an ``apb_clk`` edge, and once in 10,000 core cycles
that time is a core edge too (245,937.700 ns in prefetch_reset). The
four-state simulator then counted the line as taken at that edge, which the
slice had not seen, and lost it. ``send_segment`` therefore sends its first
line 50 ps after a core edge, waiting for the next one when ``core_clk`` is
low. A call in the low half of a core cycle now starts one cycle later than
before, in both simulators, so the sections start at other times (resets at
23,587.7 ns instead of 23,947.7 ns).

With the ingress in step, the traces showed two more differences, neither of
which had failed a check:

* ``clear_counters`` passed two ``draw.next()`` calls as arguments of one
  call. Verilator evaluates them right to left and the four-state simulator
  left to right, so the counter writes carried other data and strobes. The
  values are now drawn into variables first, in Verilator's order.
* The AXI memory of the directed agents answered a read of an unwritten
  address with ``memory.exists(address) ? memory[address] : ...``, the
  second Verilator fault in the table above, so Verilator returned 0 instead
  of ``BAD0_0BAD``. It is an ``if`` now.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator before
     - Four-state simulator before
     - Verilator after
     - Four-state simulator after
   * - directed, spill section only
     - pass
     - fail, 1 error
     - pass
     - pass
   * - directed, all 19 sections
     - pass
     - fail, 17,262 errors
     - pass
     - pass
   * - the other eleven runs
     - pass
     - pass
     - pass
     - pass

After the fix both simulators push the same 52,614 lines at the same edges,
and their port traces of the directed run (367,357 core, 277,133 mem and
34,641 APB cycles) are equal with two exceptions in the probe itself. At mem
cycle 20,558 the release of ``mem_rst_n``, 0.1 ns after an APB access,
falls on the falling ``mem_clk`` edge at which the trace samples. From
79,447.750 ns, where a ``send_segment`` call stepped onto a falling core
edge, the Verilator trace lacks that one edge, and its cycle numbers run one
behind. The cause of the missing edge was not found. A ten-line case of a
delay and a nonblocking assignment on a falling edge did not show it.

Not checked: other seeds and core periods, and changes of ``mem_rst_n``
from core-timed code that may fall on a ``mem_clk`` edge (asynchronous
assertion, with the same end state either way).
