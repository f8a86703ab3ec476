Runs of the real design
=======================

Every run is the project's own flow on the RTL of the time given, all on
2026-12-21, with PREFETCH_READS = 8 and 8 threads. Setup is at SS with the
specification's uncertainty and 5% derates, hold at FF. Placed figures are
per clock with ideal clocks (core_clk shown). Figures after the ECO are the
flow's overall worst slack, extracted, both modes and both corners in one
session. Overflow is the global route's overflow after the route stage's
repair, with the number of gcell edges over the adjusted capacity (each with
free tracks left) in parentheses where it was recorded. DRC is the router's
violation count after the ECO. The runs are described in the records
*Placement of the real design* and *Clock tree, hold and routing of the real
design*.

.. list-table::
   :header-rows: 1

   * - Run
     - Run of
     - RTL
     - Stage reached
     - Placed core_clk WNS / TNS (ps)
     - Final WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - A
     - 10:47
     - of 10:47, with the loop
     - GDS
     - -55.2 / -734.6
     - +25.8 / 0
     - +4.6
     - 0
     - 0
     - 17,738, 58%
   * - B
     - after 11:02
     - of 11:02, with the loop
     - placement
     - -447.2 / -102,068
     -
     - -4.0 (placed)
     -
     -
     - 17,399, 57%
   * - C
     - 11:12
     - of 11:10, with the loop
     - placement
     - -451.7 / -105,139
     -
     - -3.9 (placed)
     -
     -
     - 17,388, 57%
   * - D
     - 11:16
     - of 11:14, with the loop
     - GDS
     - -83.0 / -2,850
     - -254.4 / not recorded
     - +5.7
     - 0
     - 0
     - 17,790, 58%
   * - E
     - after 11:24
     - of about 11:24
     - GDS
     - +3.5 / 0
     - +45.0 / 0
     - +8.3
     - 0 (48)
     - 0
     - 17,571, 57%
   * - F
     - after 11:32
     - of 11:32
     - placement
     - +42.3 / 0
     -
     - -0.1 (placed)
     -
     -
     - 17,519, 57%
   * - G
     - 11:37
     - copy of 11:34
     - GDS
     - +21.7 / 0
     - +6.1 / 0
     - +4.6
     - 0 (73)
     - 3
     - 17,810, 58%
   * - H
     - 11:53
     - of 11:46
     - GDS
     - +40.0 / 0
     - +50.6 / 0
     - +6.0
     - 0 (42)
     - 0
     - 17,794, 58%
   * - I
     - 12:10
     - of 11:57
     - GDS
     - +46.9 / 0
     - +59.1 / 0
     - +3.2
     - 0 (25)
     - 0
     - 17,820, 58%
   * - J
     - 12:32 to 12:38
     - of 11:57, as in commit 7eba50c
     - GDS
     - +62.7 / 0
     - +67.8 / 0
     - +3.1
     - 0 (44)
     - 0
     - 17,869, 58%
   * - K
     - 13:04 to 13:12
     - commit 7eba50c, clean build
     - GDS and views
     - +62.7 / 0
     - +67.8 / 0
     - +3.1
     - 0 (44)
     - 0
     - 17,869, 58%

   * - L
     - 13:29 to 13:32
     - commit 87ab9e2
     - placement
     - +46.9 / 0
     -
     - -8.2 (placed, ideal clocks)
     -
     -
     - 17,735, 57%
   * - M
     - 14:24 to 14:27
     - commit 357410f, clean clone
     - placement
     - +0.9 / 0
     -
     - -6.6 (placed, ideal clocks)
     -
     -
     - 17,686, 57%
   * - N
     - 14:45 to 14:47
     - commit ba821fc, clean clone
     - placement
     - +52.1 / 0
     -
     - -5.3 (placed, ideal clocks)
     -
     -
     - 17,717, 57%
   * - O
     - 15:22 to 15:31
     - commit 98481c8
     - GDS
     - +52.1 / 0
     - +39.6 / 0
     - +5.1
     - 0 (78)
     - 0
     - 18,021, 57%
   * - P
     - 17:05 to 17:12
     - commit 4555954
     - clock tree, stopped
     - +24.0 / 0
     -
     - -3.3 (placed, ideal clocks)
     -
     -
     - 17,721, 57%
   * - Q
     - 17:13 to 17:22
     - commit 4555954, frozen outline (commit cd5f7ee)
     - GDS
     - +33.2 / 0
     - +41.0 / 0
     - +5.7
     - 0 (34)
     - 0
     - 17,980, 57%
   * - R
     - 18:53 to 19:03
     - commit 3915294, frozen outline
     - GDS
     - +20.4 / 0
     - +59.3 / 0
     - +5.2
     - 0 (59)
     - 0
     - 17,969, 57%
   * - S
     - 22:42 to 22:47
     - commit 6f11f40, grid for the chip's bumps, 4 threads
     - GDS
     - +20.4 / 0
     - +24.6 / 0
     - +5.0
     - 0 (51)
     - 0
     - 17,975, 57%
   * - T
     - 01:57 to 02:04, on 2026-12-22
     - commit 2d6cb0d (RTL of 9fedc0b), from a clean checkout
     - GDS
     - +34.8 / 0
     - +43.8 / 0
     - +5.3
     - 0 (60)
     - 0
     - 18,006, 57%
   * - U
     - 06:35 to 06:39, on 2026-12-22
     - commit a796722 (the engine's duplicate fixes), by ``make signoff``
     - GDS
     - +21.6 / 0
     - +27.5 / 0
     - +5.1
     - 0 (77)
     - 0
     - 18,016, 57%
   * - E1
     - ended 23:55 on 2026-12-22
     - release 1.0 with the refill patch alone (F13), ECO stage on run U
     - GDS
     - run U's
     - +7.7 / 0
     - +5.0
     - none (incremental)
     - 0
     - 18,024, 57%
   * - E2
     - ended 01:34 on 2026-12-23
     - E1's patch with the egress hold, the chain walker's turns and the engine's gap fill (F13 to F16)
     - GDS, missed setup
     - run U's
     - -97.5 / -3,986.6
     - +4.5
     - none (incremental)
     - 0
     - 18,098, 57%
   * - E3
     - ended 01:38 on 2026-12-23
     - E2 without the engine's gap fill (F13 to F15): release 1.1
     - GDS
     - run U's
     - +9.2 / 0
     - +5.1
     - none (incremental)
     - 0
     - 18,041, 57%
   * - E4
     - ended 07:39 on 2026-12-23
     - E3 with the walker and the release walk ahead of the engine's repeated head reads (F15, F17)
     - GDS, missed setup
     - run U's
     - -16.1 / -121.0
     - +5.1
     - none (incremental)
     - 0
     - 18,047, 57%
   * - E5
     - ended 07:56 on 2026-12-23
     - E4 with the walks' word checks kept off the lower readers' grants: release 1.1
     - GDS
     - run U's
     - +4.8 / 0
     - +5.0
     - none (incremental)
     - 0
     - 18,048, 57%
   * - E6
     - ended 16:04 on 2026-12-23
     - E5 with the one-page drop frees and the prefetch's page share (F18): release 1.1
     - GDS
     - run U's
     - +6.3 / 0
     - +4.8
     - none (incremental)
     - 0
     - 18,067, 57%
   * - E7
     - ended 09:50 on 2026-12-24
     - E6's patch with the ten mends of release 1.1, without the change for F16, ECO stage on run U
     - GDS, missed setup
     - run U's
     - -348.9 / -99,749.3
     - -3.8
     - none (incremental)
     - 210,770
     - 18,723, 59%
   * - R1
     - 10:58 to 11:03 on 2026-12-24
     - release 1.1 with the ten mends and the change for F16 (commit ecbfd5e), whole flow on the frozen outline
     - GDS
     - +36.6 / 0
     - +60.6 / 0
     - +6.0
     - 0 (33)
     - 0
     - 18,347, 58%
   * - R2
     - 22:07 to 22:12 on 2026-12-24
     - R1's patch with the mends of F16's copy case and F30, whole flow on the frozen outline
     - GDS
     - +16.3 / 0
     - +21.4 / 0
     - +5.2
     - 0 (81)
     - 0
     - 18,340, 58%
   * - R3
     - 22:23 to 22:25 on 2026-12-24
     - R2 again from its routed database, with the last repair's hold margin at 8 ps
     - GDS
     - R2's
     - +21.4 / 0
     - +8.3
     - R2's
     - 0
     - 18,349, 58%
   * - R4
     - 01:07 to 01:11 on 2026-12-25
     - R3's patch with the mends of F28 and F29, whole flow on the frozen outline, last repair's hold margin
       at 8 ps
     - GDS
     - +28.6 / 0
     - +20.9 / 0
     - +8.3
     - 0 (84)
     - 0
     - 18,289, 58%
   * - R5
     - 08:57 to 09:01 on 2026-12-25
     - R4's patch with the mends of F31 and F32, whole flow on the frozen outline, last repair's hold margin
       at 8 ps
     - GDS
     - +24.8 / 0
     - +20.0 / 0
     - +8.0
     - 0 (84)
     - 0
     - 18,309, 58%
   * - R6
     - 21:45 to 21:48 on 2026-12-25
     - R5's patch with the mends of F33, F34 and F35, whole flow on the frozen outline, last repair's hold
       margin at 8 ps
     - GDS
     - +29.4 / 0
     - +37.2 / 0
     - +8.1
     - 0 (35)
     - 0
     - 18,475, 58%

Runs E1 to E6 are the first functional ECO (``make flow-eco1``) on run U's
routed database; the record *First functional ECO on release 1.0* describes
them. Final figures are the ECO stage's own, both corners in one session.
Run E2 brought 1,265 cells into the layout, and 165 endpoints missed setup on
the decide stage's path into the ingress request slots, so the engine change
was left out. Run E3 was release 1.1 in the first release run ``cleanF``.
Run E4 missed setup by 16 ps at the stage on the path from the ingress write
queue count to the engine's walk state, through the new terms' word checks.
Run E5 was release 1.1 in the release runs ``cleanG`` and ``cleanH``. Run E6
added the fix of F18. Run E7 brought the ten mends of the record *Release 1.1,
ten mends and a whole layout* into run U's database by the same stage, and
failed (3,521 changed endpoints). Run R1 laid the same patch, with the change
for F16, out by the whole flow on the frozen outline (``make flow-eco1`` since
commit ecbfd5e), and its placed figure is its own.

Run N has the RTL of run L (the change of run M was taken back) and the
flow's port buffers, both modes' port budgets and the fixed chain split.
Runs L and M differ in the RTL by one constant in egress (the release list
threshold), yet placed core_clk slack fell from +46.9 to +0.9 ps. Most of that
is the spread between placements that the earlier runs I and J also showed, on
top of the retimed state update of commit 87ab9e2. Neither run went past
placement.

Run O laid out the final commit of the trial netlist on the derived outline,
and the whole sign-off run ``fullA`` was made on a copy of it (see
*Sign-off runs on the final layouts*). Run P placed the RTL of commit 4555954,
which fixed the reorder and line-rate misses, and its placed scan netlist gave
the frozen outline: 17,721 um2 of cells, taps and macros at 56% and 1.2:1 make
a core of 195.264 x 162.000 um and a die of 199.584 x 166.320 um. Run P was
stopped once the outline was known. Run Q is the same RTL on the frozen
outline, placed at 55.97%; the whole run ``fullB`` was made on a copy of it.
Run R is the RTL of commit 3915294, which counts a dropped copy of an evicted
segment, on the frozen outline. It is the final layout: the whole run
``fullC`` was made on a copy of it, and ``make measure``, ``make
scan-shift``, ``make reset-x`` and ``make equiv`` ran on it.

Notes on the runs:

- A to D: the RTL had a combinational loop, so their timing is not
  meaningful (*Placement of the real design*, section *A combinational
  loop*). Run D's clock stage ended at -270.2 / -51,076 ps.
- F: the main build's placement. Its equivalence check failed only because
  the RTL changed between synthesis and the reference.
- G: made on a copy of the RTL, before the M5 obstruction over the register
  files' pin strips. Route and ECO again from its clock database with the
  obstruction gave 0 violations, +5.6 ps setup and +4.8 ps hold.
- J: the main build. Its synthesis inputs are those of commit 7eba50c
  (2026-12-21 12:50), by the flow's input hash.
- K: a fresh clone of commit 7eba50c with an empty build folder, with the
  hand-off views added (``make flow-eco measure views``). Every database,
  netlist, DEF and report of the flow and of ``make measure`` is the same file
  as run J's, but for the CPU time and memory in the synthesis record. The GDS
  differs only in the date fields of its library and cell headers.

Wall time of run K by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 57 s
   * - Floorplan and scan flops
     - 3 s
   * - Power grid
     - 2 s
   * - Placement and scan stitch
     - 33 s
   * - Clock tree
     - 126 s
   * - Route
     - 129 s
   * - ECO
     - 84 s
   * - GDS
     - 16 s
   * - Measurements
     - 83 s
   * - Hand-off views
     - 313 s
   * - Total
     - 845 s (14 min)

Run K's own checks from the clean build passed as well: ``make equiv`` on the
placed netlist (EQUIVALENT, exit 0), ``make scan-shift`` on the ECO netlist
(all 8 chains), ``make reset-x``, ``make check-floorplan`` (18,645 passed, 0
failed) and the bad-input cases of the floorplan, flow, measurement, scan shift
and reset checks. The measurements' bad-input target failed at first, on the
committed files: ``flow/checks.mk`` defines a macro ``refuse`` of its own,
which replaced the one of ``flow/measure.mk``, so ``make measure-bad`` ran the
netlist checks' comparison and stopped. The macro of ``flow/measure.mk`` is
now ``refuse_layout``, and the target passes.

Run T is ``make signoff`` from a clean checkout of commit 2d6cb0d: the RTL
of commit 9fedc0b (the two mem reset hazards fixed in the spill core), the
grid of run S, and port buffers that keep their port's net. It is the final
layout of that RTL, and the whole run ``cleanA`` was made on it (see
*Sign-off runs on the final layouts*).

Run U is ``make signoff`` on commit a796722, whose reorder engine leaves a
duplicate's release to the scan and releases the on-chip copy of a lost
sequence. Nothing else changed but the router's extraction, now called
through a hook with the same commands, which rebuilt run T's layout
unchanged (identical routed and ECO DEF). The fix adds logic behind the
state RAM's read: the worst path after the ECO runs from
``u_engine.u_state_ram`` to ``u_engine.h_chain`` at +27.5 ps, against +43.8
ps in run T, and the placed core_clk slack fell from +34.8 to +21.6 ps. Hold
and routing did not change in kind. Run U is the final layout. The flow
rebuilt it to the same ECO DEF from an empty build folder on a replaced
machine (checkV) and from a fresh clone (cleanB), 11 minutes from synthesis
to the views.
Not checked: the sign-off command's full run was made on none of runs A
to N, and ``make early`` was not run on run K. Equivalence of the placed
netlist was proved for runs G, I, J and K.

Power grid for the chip's bumps
-------------------------------

The whole runs fed the grid over the full length of every M9 strap, which is
the sign-off command's default and which no chip does. The chip is flip-chip,
so the IR check now takes the supply only where the bumps of the integration
notes land (*RBM slice integration notes*, section *Power*): 10 bumps for each
rail in a checkerboard at 43.2 um pitch, with 16 um pads. The sources in
``signoff/rbm.toml`` are one point per strap width on every M9 strap of the
rail under a pad, written by ``scripts/bump_sources.py`` from the routed DEF.
Each run below is ``--only power,ir`` with its own output folder, on the
layout of the main build at commit 6f11f40 (the same RTL and flow as run R),
or on run S. The runs ``signoff_ir_pins`` and ``signoff_ir_ends`` read a copy
of the configuration with no sources, and with one point at each end of every
M9 strap.

On the old grid (M8 and M9 straps of 1.6 um every 21.6 um, M5 only every
5.4 um over the macros) the bumps gave::

    fail drop/VDD: 7.2377 % (at most 3), 50.7 mV at u_allocator.u_link_ram.u_macro (108.94, 19.104)
    fail drop/VSS: 6.1196 % (at most 3), 42.8 mV at u_page_buffer.g_bank[3].u_bank.u_hi.u_macro (188.72, 22.944)

The voltage maps showed two causes:

- Below M9 (the default feed, which holds M9 ideal) the logic dropped 3 to
  4 mV and the macros 9 to 18 mV. The macros draw 72 of the 98 mW. In
  ``ir/VDD.current.csv`` the link register file's 12.6 mA reached M6 through
  14 crossings of an M5 and an M6 strap, each with one pair of V5 cuts, up to
  1.6 mA in one, and M6 then carried it up to 8 um sideways to the one M7
  strap at x = 113 um.
- Above M9, the straps every 21.6 um gave each rail about 5.4 ohm a square,
  and M8 and M9 ended at x = 181 um, so the high RAMs of banks 1 and 3 on the
  east edge had none over them but at their west edge. Fed at the strap ends
  instead, the same grid dropped 5.4% and 6.1%, worst at bank 1's high RAM.

The fix in ``flow/power.tcl``, run S:

- M8 and M9 straps of 1.6 um every 5.4 um for each rail across the whole core
  (power only, so no routing track is lost), so every bump pad covers two or
  three straps of its rail;
- a macro grid with M5 straps every 1.08 um and M7 straps every 5.4 um over
  each macro, joined to the core's M6 and M8. A register file now has 49 V5
  crossings for each rail and a page RAM 120;
- the core's M7 straps centred in the core (offset 10.8 um), so the east edge
  has one too, and no halo on the macro grid, because with one the core's M5
  straps stopped short of the rails beside the macros (a grid warning on six
  rails).

.. list-table::
   :header-rows: 1

   * - Run (output folder)
     - Grid
     - Feed
     - VDD
     - VSS
   * - ``signoff_ir_pins``
     - old
     - all of every M9 strap (default)
     - 2.51%, 17.5 mV at the link register file
     - 2.24%, 15.7 mV at bank 1's high RAM
   * - ``signoff_ir_ends``
     - old
     - north and south ends of the M9 straps
     - 5.42%, 37.9 mV at bank 1's high RAM
     - 6.14%, 43.0 mV at bank 1's high RAM
   * - ``signoff_ir_before``
     - old
     - bumps
     - 7.24%, 50.7 mV at the link register file
     - 6.12%, 42.8 mV at bank 3's high RAM
   * - ``signoff_ir_after``
     - run S
     - bumps
     - 1.48%, 10.4 mV at a port buffer on the north edge
     - 1.64%, 11.5 mV at the state register file

Power was 98.0 mW in every run. The VDD bumps carry 9 to 27 mA each, 140 mA
in all, the most at (92.16, 18.36) over the state register file.

Signal routing hardly changed: 634,233 um of wire against 634,309, and over
the macros 6.1 mm of M5 (7.8 before) and 3.5 mm of M7 (4.6). The run
``signoff_check`` (``--only slack,electrical,routing,drc``) on run S passed
every item, and so did ``signoff_check2`` (``--only grid,macros,lvs,drc``
with ``--seed 2``, so that the deck ran on other windows). Each DRC run covers
68 of the die's 340 windows, and its markers lie only in the rules that stock
blocks break too.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +29.1
     - +218.5
     - +287.4
   * - Hold slack, func (ps)
     - +32.1
     - +17.9
     - +10.4
   * - Hold slack, shift (ps)
     - +21.1
     - +10.4
     - +2.4

Setup at SS is 35 ps below run R's +64.0 (fullC). The worst path is now in
the APB counters (``u_regs.counter[1][0]`` to ``u_regs.counter[1][31]``);
run S placed exactly as run R did, so the loss comes from the tree and the
routes. Shift-mode hold at the APB address inputs stays the smallest margin
(+2.4 ps at FF, +2.2 in fullC).

Not checked: the whole sign-off run on run S (function, logic, antenna,
clocks and the record among others), the hand-off views, the drop in the
package and the bumps, which the chip owns, and current density, for which
the kit gives no limit. The drop is at TT on the workload's activity and rests
on the macros' Liberty power and 3 mW each, so it is an estimate.
