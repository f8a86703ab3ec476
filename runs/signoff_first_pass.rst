First whole sign-off run
========================

Run ``full1216``: ``signoff run signoff/rbm.toml -D layout=build/snap1216``,
started 12:25 on 2026-12-21, on a saved copy of the routed ECO database of
12:16 (RTL and testbench of commit 25967ee, the layout flow of that time), both
modes at SS, TT and FF. It took 66 minutes on 8 cores. The verdict was SIGNOFF
FAIL with 20 checks passed. This run shows every class of miss at once, so that
closure can work by cause.

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Failed or not judged
   * - Function
     - design
     - bench (10 of 18 items), coverage and mutants (not judged: a run fails
       with no mutant on), gatesim (9 of 24)
   * - Logic
     - size, equiv, rtl
     - structure (lockup latch, fixed AXI fields and unread inputs not listed),
       crossings (13,354 crossings with no entry)
   * - Timing
     - corners, parasitics, clocks, sdc, constrained, exceptions
     - slack (hold in shift mode), electrical (port buffers)
   * - Layout and decks
     - placement, macros, grid, routing, power, ir, drc, lvs
     - antenna (N/A: the kit has no antenna rules)
   * - Project
     - lock, goals
     - record (no runs/signoff.csv yet)

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +53.3 / +160.7 / +219.6 ps
   * - Hold slack, func, SS / TT / FF
     - +20.1 / +13.5 / +7.3 ps
   * - Hold slack, shift, SS / TT / FF
     - -0.9 / -2.7 / -5.4 ps
   * - Clock skew, insertion (worst clock)
     - 34.3 ps, 308.8 ps (scan_clk in shift); core_clk 250.4 ps at SS
   * - Clock slew at the registers, TT
     - 28.1 ps
   * - Port skew
     - 22.1 ps
   * - Power, static IR drop
     - 97.6 mW (71.9 mW of it the SRAMs at 3 mW each and their Liberty), 2.51%
   * - Die, core
     - 196.992 x 164.160 um (32,338 um2), core 30,797 um2
   * - Cells
     - 55,868 after synthesis, 63,983 placed with taps, fill aside
   * - DRC, LVS, router violations
     - 0 markers beyond the 13 rules that stock blocks break too, LVS clean, 0

The misses, by cause:

- Hold in shift mode missed by 5.4 ps at FF on 16 paths from APB data inputs
  into the bridge's request registers::

      fail hold/shift/FF: -0.005405 ns (at least 0), apb_pwdata[6] to
      u_bridge.request_wdata[6]$_DFFE_PP_/D; 16 of 33069 endpoints miss

  The flow's own SDC gave repair no shift-mode budget on the functional inputs,
  so hold repair never saw these paths.
- 169 ports meet logic with no buffer between (``electrical/port_buffers``).
- The crossing check needs the project's list of schemes; with the list
  written after this run, a run of ``--only structure,crossings`` left the scan
  outputs, whose chains end in the mem and APB domains while the functional SDC
  times them against core_clk, and ``in_bytes[4]``, which the design never
  reads.
- The bench, and with it coverage, mutants and gate simulation, failed on the
  runs listed in ``signoff/pending``. The testbench and the RTL changed while
  the run went on, so those items are from mixed versions.

What was not checked by this run: the hand-off views, and IR drop with the
supply fed at the ends of the M9 straps (the run fed it over the block's M9
pins).

After the run
-------------

The flow then buffered every port, gave repair the shift-mode budget of every
functional port, and fixed the chain split at five core and three mem chains
with each chain end timed against its own domain's clock (commit ba821fc). The
main build was laid out again (run B of that change, RTL of commit 87ab9e2),
and ``--only`` runs of the affected checks gave:

.. list-table::
   :header-rows: 1

   * - Item
     - full1216
     - Run B
   * - electrical/port_buffers
     - 169 ports without a buffer
     - 0
   * - slack
     - 39 of 42 items
     - 42 of 42 items
   * - Hold, shift, FF / TT / SS
     - -5.4 / -2.7 / -0.9 ps
     - +3.8 / +10.4 / +21.2 ps
   * - Setup, func, SS
     - +53.3 ps
     - +41.3 ps
   * - Crossings with no entry
     - 13,354
     - 0

No whole run has been made on that layout yet. Shift hold is still tight at
the APB inputs, whose registers are clocked 27 ps after the mean scan_clk
arrival because their tree hangs from a deeper branch.
