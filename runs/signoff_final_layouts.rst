Sign-off runs on the final layouts
==================================

The first three whole runs of ``signoff run signoff/rbm.toml`` were made on saved
copies of routed ECO databases, each with ``-j 8`` and its own output folder,
both modes at SS, TT and FF.

- ``fullA``: the layout of run O (commit 98481c8, the derived outline of
  197.856 x 166.320 um), started 15:35 on 2026-12-21, 89 minutes. The bench
  was that of commit 98481c8.
- ``fullB``: the layout of run Q (RTL of commit 4555954 on the frozen outline
  of 199.584 x 166.320 um), started 17:43 with ``--record``, 83 minutes. The
  bench was that of commit 20a0c40.
- ``fullC``: the layout of run R (RTL of commit 3915294 on the frozen outline),
  started 19:03 with ``--record``, 81 minutes. The benches were those of commit
  fdaccdb.

Two runs of the function checks alone (``--only
lock,design,bench,coverage,mutants``, as ``make function`` runs them in CI)
went beside them: ``funcD`` on commit fdaccdb (19:05, ``-j 4``, 51 minutes)
and ``funcE`` on commit 79ebe2a with the two tests for surviving mutants
(20:22, ``-j 7``, 33 minutes). Both ended SIGNOFF PARTIAL with lock, design,
bench and coverage passed and mutants open: 22 of 30 over all modules in
funcD, 24 of 30 in funcE, and 19 of 20 in control logic in both.

Run fullA
---------

The verdict was SIGNOFF OPEN with 24 checks passed. Every check of logic,
timing, layout and decks passed, and only the function group and the record
stayed open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 18 items: reorder (both seeds), line_rate, reset_core,
       reset_mem and spill_errors failed as ``signoff/pending`` listed
   * - gatesim
     - 12 of 24 items: both netlists failed the same six runs as the RTL,
       with the same messages, from every start
   * - coverage, mutants
     - not judged while a bench run fails
   * - record
     - no row in ``runs/signoff.csv``

Figures of run fullA:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +41.3
     - +222.6
     - +285.4
   * - Hold slack, func (ps)
     - +29.4
     - +16.7
     - +9.8
   * - Hold slack, shift (ps)
     - +21.2
     - +10.4
     - +3.8

Static IR drop was 2.69% on VDD and 2.42% on VSS, power 98.0 mW on the
workload run at TT, clock slew 27.7 ps, port skew 11.9 ps, DRC 0 markers
beyond the stock blocks' rules, LVS clean and 0 router violations. The worst
shift-mode hold path still runs from the APB address inputs into the bridge's
request registers::

    hold/shift/FF: 0.00378 ns (at least 0), apb_paddr[7] to u_bridge.request_addr[7]$_DFFE_PP_/D

Run fullB
---------

The verdict was SIGNOFF FAIL with 24 checks passed. Every check of logic,
timing, layout and decks passed again on the frozen outline. The bench failed
spill (DROP_LATE 3 against 4) and spill_errors (1 failed eviction in the
model against the 3 that the run needs), both listed; gate simulation failed
the same two runs from every start, and coverage and mutants were not judged.
The record check failed only because its pending row was still in place while
the run wrote the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +48.3
     - +221.3
     - +285.8
   * - Hold slack, func (ps)
     - +30.3
     - +17.8
     - +10.5
   * - Hold slack, shift (ps)
     - +25.7
     - +12.3
     - +5.7

Static IR drop was 2.51%, power 97.8 mW, clock slew 27.9 ps, port skew
10.0 ps, DRC 0 markers beyond the stock blocks' rules, LVS clean, 0 router
violations, 56,778 cells after synthesis and a die of 33,194.8 um2.

Run fullC
---------

This is the sign-off run of the final layout, and ``runs/signoff.csv`` holds
its figures. Its verdict was SIGNOFF FAIL with 25 checks passed, open:
mutants, failed: coverage, gatesim and record. The three failures are all of
one kind::

    fail pending/*: nothing fails under the pending row rbm:coverage: remove the row

The rows for coverage, gate simulation and the record were removed from
``signoff/pending`` after the run had read it. Under them every item passed:
coverage 95.4% of lines and 92.9% of branches over both benches (93.6% and
90.5% by the main bench alone), all 24 gate-level runs on the synthesized and
the final netlist from every start, and the record written. The one real miss
is the mutant bar over all modules::

    fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +64.0
     - +223.1
     - +292.9
   * - Hold slack, func (ps)
     - +31.5
     - +17.0
     - +10.1
   * - Setup slack, shift (ns)
     - +4.520
     - +4.571
     - +4.600
   * - Hold slack, shift (ps)
     - +21.4
     - +10.0
     - +2.2

Worst paths::

    setup/func/SS: 0.063969 ns (at least 0), u_engine.u_state_ram.u_macro/rdata_out[57] to u_engine.w_word[5]$_SDFF_PP0_/D
    hold/func/FF: 0.010108 ns (at least 0), u_egress.fd1_page[1][5]$_DFFE_PP_/QN to u_egress.fd1_page[1][4]$_DFFE_PP_/SI
    hold/shift/FF: 0.002159 ns (at least 0), apb_paddr[7] to u_bridge.request_addr[7]$_DFFE_PP_/D

Static IR drop was 2.51% on VDD (17.5 mV at the link register file) and 2.24%
on VSS, power 98.0 mW on the workload run at TT, clock slew 24.6 ps, port
skew 17.3 ps, DRC 0 markers beyond the stock blocks' rules, LVS clean, 0
router violations, 56,665 cells after synthesis, 64,021 placed, and a die of
33,194.8 um2.

Run funcE, on the same RTL with the two new directed tests, caught 24 of 30
over all modules; the survivors are listed in ``signoff/pending`` with the
reason each is not caught.

Not checked by these runs: the hand-off views (``make views``) of the final
layout, and IR drop with the supply fed at the chip's bumps rather than over
the block's M9 pins. Shift-mode hold at the APB address inputs, at +2.2 ps at
FF, is the smallest margin of the design.

Run cleanA, from a clean checkout
---------------------------------

``make signoff`` ran on a fresh clone of commit 2d6cb0d with an empty build
folder, from 01:57 to about 03:00 on 2026-12-22: the flow to GDS (run T), then
``make measure``, ``make scan-shift``, ``make reset-x`` and ``make views``,
then the whole sign-off run without ``-j``. The project's own checks all
passed. The sign-off verdict was SIGNOFF FAIL with 27 checks passed, the
mutant bar open under its pending row, and ``record`` failed, because
``runs/signoff.csv`` still held run fullC's figures::

    fail bench_cycles: 16350, recorded as 13243 (within 265)
    fail synth_cells: 58631, recorded as 56665 (within 1.13e+03)
    fail wire_length_um: 6.5243e+05, recorded as 6.3434e+05 (within 1.27e+04)

The workload run is longer since it measures line rate from an empty slice,
synthesis of the RTL of commit 9fedc0b gives 58,631 cells (area 15,905 um2
against 15,834), and the denser grid of run S moved the routing. The run
``rec1`` (``--only bench,size,routing,record --record`` on run T's layout)
renewed those three figures (and the bench's others) in ``runs/signoff.csv``; its
other rows still hold run fullC's figures, which lie within 2% of cleanA's.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +49.9
     - +199.8
     - +265.8
   * - Hold slack, func (ps)
     - +31.5
     - +17.6
     - +10.0
   * - Setup slack, shift (ns)
     - +4.488
     - +4.542
     - +4.572
   * - Hold slack, shift (ps)
     - +28.0
     - +17.2
     - +6.9

Worst paths::

    setup/func/SS: 0.049928 ns (at least 0), u_regs.counter[3][0]$_SDFFE_PP0P_/QN to u_regs.counter[3][31]$_SDFFE_PP0P_/D
    hold/func/FF: 0.009963 ns (at least 0), u_spill_axi.g_slot[5].g_row[0].row_data[35]$_DFF_P_/QN to u_spill_axi.g_slot[5].g_row[0].row_data[76]$_DFF_P_/SI
    hold/shift/FF: 0.006932 ns (at least 0), u_regs.u_core_end.response_rdata[8]$_DFFE_PP_/QN to u_bridge.prdata[8]$_DFF_P_/D
    drop/VDD: 1.3939 % (at most 3), 9.76 mV at sram_clock_buffer_4 (177.768, 162.81)
    drop/VSS: 1.8796 % (at most 3), 13.2 mV at sram_clock_buffer_0 (102.168, 34.02)

IR drop was judged at the bumps of the integration notes, power 98.1 mW on the
workload run at TT. Coverage was 96.8% of lines and 94.7% of branches, all
from the main testbench. Clock slew 28.3 ps, core_clk port skew 15.3 ps at
SS, DRC 0 markers beyond the stock blocks' rules (68 of 340 windows), LVS
clean, 0 router violations, gate simulation passed on both netlists.
Mutants: 23 of 30 over all modules and 19 of 20 in control logic, on the
bench of commit 2d6cb0d.

Run func4 (``--only lock,design,bench,coverage,mutants``, ``-j 7``) ran the
function checks again on commit 16b0c59, whose three new directed sections
were written for surviving mutants 0, 8 and 32. Lock, design, bench and
coverage passed (96.8% of lines, 94.7% of branches), and the mutant bar was
met: 26 of 30 over all modules and 19 of 20 in control logic.

The sign-off command refuses ``--record`` beside ``--release``, so a second
run on the same clone, ``make signoff SIGNOFF_FLAGS=--record`` (35 minutes),
renewed ``runs/signoff.csv``. It ended::

    SIGNOFF OPEN rbm (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote the same 19 figures that the file already held. Its only
failed item was the pending row for mutants, which had nothing left under
it, and the row was removed. The four survivors are a link write data bit
that both write masks keep out of the RAM (21), a reset constant of the
engine flags memory that the first state write after reset overwrites before
any read (31), and the page allocator's refused-run count (23) and
free-page cache count (25), which change only in_ready timing that the
interface document leaves open.

Not checked by cleanA: the tests added after commit 2d6cb0d (they change
only the bench), and DRC outside the 68 windows drawn.


Runs checkU, checkV and cleanB on run U
---------------------------------------

Run U is the final layout: the RTL of commit a796722, with the engine's
duplicate fixes, on the frozen outline. Three whole runs were made on it.

- ``checkU``: ``make signoff SIGNOFF_FLAGS=--record`` on commit a796722, in a
  developer's build, on 2026-12-22. It wrote ``runs/signoff.csv``.
- ``checkV``: ``make signoff`` on commit db23832 (the bench's section
  ``unhold_load`` added) on a replaced build machine with an empty build
  folder. The flow rebuilt run U's ECO DEF to the byte (MD5
  01b172e4e83bbef7d2743d556d765682), and the sign-off run took 41 minutes.
- ``cleanB``: the release run, ``make signoff SIGNOFF_FLAGS=--release`` on a
  fresh clone of commit 1faa480, whose directed bench drives the slice's inputs
  just after the clock edges (``runs/simulators.rst``). The flow from an empty
  build folder to the views took 11 minutes, and it rebuilt the same ECO DEF.

The release run cleanB took 34 minutes after the views and ended::

    SIGNOFF FAIL rbm (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its only miss is the mutant bar over all modules, the row that
``signoff/pending`` lists and that a release run does not allow. The lock
check had nothing to compare in the clone's folder, and passed in checkV. The
record check passed on all 21 figures of ``runs/signoff.csv``. The bench's new
input timing left the mutant results as they were: the same five survivors
over all modules and 19 of 20 in control logic.

The three runs gave the same timing, IR, power, routing and coverage figures.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +31.5
     - +181.9
     - +255.1
   * - Hold slack, func (ps)
     - +30.7
     - +17.5
     - +10.0
   * - Setup slack, shift (ns)
     - +4.526
     - +4.573
     - +4.599
   * - Hold slack, shift (ps)
     - +21.0
     - +12.2
     - +6.7

Worst paths, from checkV's report::

    setup/func/SS: 0.031479 ns (at least 0), u_engine.u_state_ram.u_macro/rdata_out[0] to u_ingress.cur_drop$_SDFFE_PP0P_/D
    hold/func/FF: 0.010005 ns (at least 0), u_page_buffer.g_bank[3].u_bank.hold_data[50]$_DFF_P_/QN to u_page_buffer.g_bank[3].u_bank.hold_data[80]$_DFF_P_/SI
    hold/shift/FF: 0.006692 ns (at least 0), u_regs.u_core_end.response_rdata[10]$_DFFE_PP_/QN to u_bridge.prdata[10]$_DFF_P_/D
    drop/VDD: 1.448 % (at most 3), 10.1 mV at sram_clock_buffer_5 (173.07, 162.81)
    drop/VSS: 1.8629 % (at most 3), 13 mV at sram_clock_buffer_1 (97.308, 34.02)
    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Power was 98.22 mW on the workload run at TT, coverage 97.2% of lines and
95.4% of branches from the main testbench, 0 router violations, 0 opens and
0 shorts in 66,129 signal nets, DRC 0 markers beyond the stock blocks' rules
(68 of 340 windows), LVS clean by tracing the metal to the cells' pins, gate
simulation passed on both netlists from every start, and equivalence passed
with scan held off. ``make measure`` gave 68.2 ps of core_clk skew and
294.8 ps of insertion at SS in func, 1,602 hold cells (0.95% of cell area),
2.29% SLVT cells and 55.96% utilization. The scan shift, the four-state reset
check and the view checks passed (Liberty within 0.79 ps of the layout at
every corner).

Not checked by these runs: DRC outside the 68 windows drawn, and antennas
(the kit has no rules).
