Placement of the real design
============================

The slice was placed from its first complete RTL on 2026-12-21, with
PREFETCH_READS = 8, by ``make flow-place`` and ``make flow-eco``. Setup is
timed at SS with the specification's uncertainty and 5% derates, hold at FF,
both with ideal clocks and wires estimated from placement. The placed figures
per clock are the flow's own report ``build/flow/place/reports/clock_slacks.tsv``.
The RTL was changed for timing while these runs were made, so each run below
names the time of the RTL it saw. Only the last RTL is a commit.

A combinational loop
--------------------

The first placement (run A, run of 10:47 on the RTL synthesized at 10:47)
missed core_clk by 55.2 ps at 58 ends, all of them starting at
``u_allocator.cache_count[1]``:

::

    flow: core_clk setup slow -55.2 -734.6 58

The figure was not real. Synthesis reported a combinational loop through
``u_allocator.spill_want``: the page take (``alloc_take``, ``prefetch_take``)
depended on the allocator's valid and cache outputs again, through the reorder
engine and ingress, in the same cycle. The timer cuts such a loop at one gate
of its own choosing, and in run A it cut the worst path, which hid longer
ones. A loop cannot be constrained away in the SDC, because the cut falls on a
synthesized gate, and the early sign-off run failed its loop items in both
modes for the same reason. The equivalence check could give no verdict either.

Runs B and C (RTL of 11:02 and 11:10) show the effect. The logic was much the
same, but the timer cut the loop at another gate, and paths from the state
register file's read data through the engine's decision into the allocator
became visible. Every end worse than -100 ps started at
``u_engine.u_state_ram.u_macro/rdata_out[*]``. With the RTL of 11:14 (run D)
those paths were cut in the RTL and WNS came back to -83.0 ps, all of it in the
allocator's free count (``list_count + cache_count``, the compare, the page
take, ``spill_want`` and the link register file's arbitration). The loop also
moved during repair: run D's clock stage started at -875 ps and ended at
-270 ps, the cut landing on a different gate after each change.

The fix was in the RTL: the allocator's spill choice and ``alloc_valid`` now
come from registers, which breaks the loop and shortens the path into the link
register file's address. From the RTL of about 11:24 (run E) the loop was gone
and placed core_clk met. The change is part of commit bc83161 (2026-12-21
12:08).

Placed slack per clock
----------------------

.. list-table:: Placed setup WNS (SS) and TNS per clock, hold WNS (FF)
   :header-rows: 1

   * - Run
     - Run of, RTL of
     - core_clk WNS / TNS (ps)
     - Failing core_clk ends
     - mem_clk WNS (ps)
     - apb_clk WNS (ps)
     - Hold WNS (ps)
   * - A
     - 10:47, 10:47
     - -55.2 / -734.6
     - 58
     - +197.6
     - +4,166
     - -8.6
   * - B
     - RTL of 11:02
     - -447.2 / -102,068
     - 337
     - +161.3
     - +4,295
     - -4.0
   * - C
     - 11:12, 11:10
     - -451.7 / -105,139
     - 331
     - +165.5
     - +4,361
     - -3.9
   * - D
     - 11:16, 11:14
     - -83.0 / -2,850
     - 160
     - +168.9
     - +4,302
     - -4.1
   * - E
     - RTL of about 11:24
     - +3.5 / 0
     - 0
     - +144.5
     - +4,341
     - -6.2
   * - F
     - RTL of 11:32
     - +42.3 / 0
     - 0
     - +119.6
     - +4,385
     - -0.1
   * - G
     - 11:37, copy of 11:34
     - +21.7 / 0
     - 0
     - +109.9
     - +4,351
     - -2.2
   * - H
     - 11:53, 11:46
     - +40.0 / 0
     - 0
     - +161.7
     - +4,264
     - -1.8
   * - I
     - 12:10, 11:57
     - +46.9 / 0
     - 0
     - +150.4
     - +4,102
     - -2.3
   * - J
     - 12:32, 11:57 (commit 7eba50c)
     - +62.7 / 0
     - 0
     - +150.3
     - +4,107
     - -4.2
   * - K
     - 13:05, commit 7eba50c
     - +62.7 / 0
     - 0
     - +150.3
     - +4,107
     - -4.2

Run J is the main build. Its synthesis inputs are those of commit 7eba50c
(2026-12-21 12:50), which the flow's input hash confirms. Run K is a clean
rebuild of that commit in an empty build folder, and every stage from
synthesis to placement wrote the same database as run J. Its report lines
are these:

::

    flow: core_clk setup slow 62.7 0.0 0
    flow: core_clk hold fast -4.2 -4.4 2
    flow: mem_clk setup slow 150.3 0.0 0
    flow: apb_clk setup slow 4106.5 0.0 0
    flow: scan_clk hold fast -4.2 -4.2 1
    flow: Design area 17542 um^2 57% utilization.

The hold misses at placement (-0.1 to -8.6 ps over the runs) are with ideal
clocks. They are mended after the tree, and no run that went on to the GDS
kept one.

Since run G the worst core_clk paths start at the state register file's read
data (``u_engine.u_state_ram.u_macro/rdata_out[*]``) and run 19 to 24 stages
through the one-cycle flow-state update into ``u_engine.w_flags``,
``u_engine.w_word`` or the link register file's read address. In run I the
worst of them had 589 ps of cells and 10 ps of wire. The slack of one netlist
moves by some 15 ps between placements (runs I and J, +46.9 and +62.7 ps, after
a change to the scan stitching), and by some 20 ps or more from one synthesis
to the next (runs E and F).

Not checked
-----------

- Runs B to D gave no meaningful timing figure, because of the loop.
- Run F was not taken beyond placement. Its equivalence check failed only
  because the RTL changed between synthesis and the reference, and run G was
  made on a copy of the RTL for that reason.
- Equivalence of the placed netlist was proved for runs G, I, J and K (run
  K's ``make equiv`` at 13:22: EQUIVALENT, exit 0). Runs A to D ended without
  a verdict because of the loop, and E and H were not checked.
- The placed hold figures are with both corners in one session and ideal
  clocks. The sign-off command's own slack items were not run on a placed
  layout.
