Clock tree, hold and routing of the real design
===============================================

Each run below went from the placed database through ``make flow-eco``: the
clock stage builds the trees, clocks the SRAMs, lays the scan chains again and
repairs on placement parasitics; the route stage repairs on global routes and
routes; the ECO stage repairs once more on extracted wires and streams the GDS.
The clock figures come from ``make measure`` on the ECO layout, extracted, in
one session per mode and corner. Slacks after the ECO are the flow's own
reports, both modes in one SDC and both corners in one session, setup at SS
and hold at FF. All runs were made on 2026-12-21 with 8 threads.

Clock muxes and trees
---------------------

Placement leaves the three clock muxes beside the south pins, far from their
registers. The clock stage moves each mux to the centroid of the registers
that its functional clock reaches before the trees are built, so that each
tree grows from its middle. In run K (13:05, commit 7eba50c):

::

    flow: core_clk mux u_core_clock_mux.u_mux at 90.7 70.8 um, 10364 registers
    flow: mem_clk mux u_mem_clock_mux.u_mux at 120.8 123.3 um, 5648 registers
    flow: apb_clk mux u_apb_clock_mux.u_mux at 87.8 45.4 um, 84 registers

scan_clk reaches the same trees through the muxes. Its legs to the three muxes
are built by the tree builder, which balances them against the trees behind
the muxes, so that in shift mode the core and mem trees' means lie within a few
picoseconds of each other (2.4 ps at SS in runs J and K). No hand-built legs
were needed.

SRAM clock lead
---------------

The tree builder would give the eleven macros a tree of their own, clocked
well apart from the flops, and a macro clock pin hung on a flop's leaf net
loads it with 25 fF per pin (the macros' Liberty). The clock stage therefore
takes the macro clock pins off the net for the build and then gives each SRAM
a BUFx12 beside its clock pins. The buffer is fed from the first branch above
the nearest flop's leaf whose arrival lies at least 30 ps (the lead) plus 30
ps (the buffer) before the mean arrival, at SS, of the flops that share the
macro's clock net. The SRAM then samples its inputs early, which covers most
of their hold, and its read data gains the same time for setup. In run K every SRAM was clocked
between 228 and 234 ps, against targets of 274 to 286 ps:

::

    flow: u_engine.u_state_ram.u_macro clocked from clknet_2_2_0__016787_ (231 ps, target 275 ps)
    flow: u_page_buffer.g_bank\[2\].u_bank.u_hi.u_macro clocked from clknet_2_0__f__016787_ (234 ps, target 280 ps)

That lead is most of the core_clk skew. In run J the earliest core_clk sink at
SS is a bank macro's clock pin at 214.0 ps, against a mean of 265.6 ps, and
the skew of 68.1 ps is the span from that pin to the latest register
(``u_spill_core.ev_head_info[7]``, 282.1 ps). At 68 to 72 ps (runs I and J) the
skew lies 8 to 12 ps under the specification's 80 ps, so the lead must not
grow.

Scan chains in tree order
-------------------------

The chains are first cut from a serpentine by location, but neighbouring
flops often hang on different branches of the tree, and each such hop is a
short shift path with the whole skew between its branches against hold. After the tree the clock stage
lays each domain's flops again in depth-first order of its tree, nearest
neighbour first within a branch. It keeps the chain count per domain and the
APB segment behind its lockup latch, ends no chain on a synchronizer's first
stage, and removes the buffers that fed only the old scan inputs:

::

    flow: scan chains restitched in tree order, 26 dead buffers removed

The final order is ``build/flow/clock/reports/chains.tsv``, which the scan
shift simulation must read (not the placement's). Run A removed 44 buffers.

Hold
----

Hold is repaired in three steps: at the clock stage to a margin of 3 ps on
placement parasitics, at the route stage only where it misses (margin 0) on
global routes, and in the ECO to 3 ps on extracted wires. The route stage and
the ECO read the SDC with the tree built, so that every port budget counts
from the registers' mean clock arrival and not from an ideal edge. In run J
the clock stage added 709 hold buffers, the route stage 915 and the ECO 29,
1,653 in all, which is exactly the count that ``make measure`` finds in the
routed layout. Of the route stage's buffers, 824 came from its hold repair,
which had found only 3 failing ends. The margin of 0 still pads ends that
meet narrowly. A margin just under 0 was not tried.

Routing
-------

Every router violation seen so far lay at a macro's pin column. Two measures
keep the router's vias out of the macros:

- The floorplan moves every west-facing macro 0.216 um west, half an M5 pitch
  off the 0.432 um grid, so that no M5 track runs over a pin column.
- The route stage puts an M5 obstruction over each register file's pin strip,
  from 0.024 to 0.1 um inside its pin edge (the M4 opening of its LEF).

The second came from run G (11:37, RTL copied at 11:34), which ended with 3
violations at one pin of the link register file (``wmask_in[40]``, net
``_052821_``, x = 103.51 to 103.56 um): an M4 end-of-line and two M4 spacings
against the macro and its VSS bar.

::

    violation type: Metal Spacing
        srcs: net:_052821_ net:VSS
        bbox = (103.5120, 29.7840) - (103.5480, 29.8080) on Layer M4

The router had taken the M5 track 0.036 um inside the macro, dropped a V4 via
there and run M4 back to the pin. Routing that net again in the ECO gave the
same three markers. With the obstruction, run G's route and ECO stages, run
again from its clock database, ended with 0 violations (setup +5.6 ps, hold
+4.8 ps after the ECO). Runs I, J and K, made with it, ended with 0
violations too. Run H, made without it, had none either.

Global routing runs with layer adjustments of 0.5 on M2, 0.4 on M3 and 0.2 on
M4 to M7. In runs J and K, 48 gcell edges exceeded the adjusted capacity after
the first global route and 44 after the route stage's repair, all with free
tracks left.

Results
-------

.. list-table:: ECO layout, ``make measure`` and the flow's reports
   :header-rows: 1

   * - Figure
     - Run E (RTL of about 11:24)
     - Run G (11:37, RTL of 11:34)
     - Run H (11:53, RTL of 11:46)
     - Run I (12:10, RTL of 11:57)
     - Run J (12:32 to 12:38, RTL of commit 7eba50c)
     - Run K (13:04 to 13:12, commit 7eba50c)
     - Limit
   * - core_clk skew, func, SS / FF
     - 62.6 / 39.9 ps
     - 71.1 / 45.2 ps
     - 60.4 / 38.9 ps
     - 72.0 / 46.9 ps
     - 68.1 / 45.2 ps
     - 68.1 / 45.2 ps
     - 80 ps
   * - core_clk insertion, func, SS
     - 286.0 ps
     - 289.1 ps
     - 276.0 ps
     - 288.7 ps
     - 282.1 ps
     - 282.1 ps
     - 350 ps
   * - mem_clk skew, func, SS / FF
     - 18.0 / 12.5 ps
     - 18.7 / 17.3 ps
     - 21.8 / 18.8 ps
     - 16.5 / 18.7 ps
     - 16.6 / 14.8 ps
     - 16.6 / 14.8 ps
     - 80 ps
   * - mem_clk insertion, func, SS
     - 254.7 ps
     - 255.9 ps
     - 255.5 ps
     - 255.0 ps
     - 256.2 ps
     - 256.2 ps
     - 350 ps
   * - core and mem means apart in shift, SS / FF
     - 13.3 / 11.1 ps
     - 6.4 / 6.0 ps
     - 7.7 / 6.0 ps
     - 5.9 / 4.4 ps
     - 2.4 / 1.2 ps
     - 2.4 / 1.2 ps
     - about 30 ps
   * - Hold cells
     - 1,063, 0.68%
     - 1,397, 0.85%
     - 1,450, 0.89%
     - 1,299, 0.79%
     - 1,653, 0.98%
     - 1,653, 0.98%
     - 8%
   * - SLVT share
     - 2.41%
     - 2.91%
     - 2.13%
     - 5.95%
     - 4.34%
     - 4.34%
     - 32%
   * - Utilization, placed
     - 56.55%
     - 57.02%
     - 57.05%
     - 56.95%
     - 56.96%
     - 56.96%
     - 56% within 2 points
   * - Router violations after the ECO
     - 0
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Setup WNS after the ECO
     - +45.0 ps
     - +6.1 ps
     - +50.6 ps
     - +59.1 ps
     - +67.8 ps
     - +67.8 ps
     -
   * - Hold WNS after the ECO
     - +8.3 ps
     - +4.6 ps
     - +6.0 ps
     - +3.2 ps
     - +3.1 ps
     - +3.1 ps
     -

Run G's layout was made before the pin strip obstruction; its figures are
those of the first route. Run J is the main build, and run K the clean rebuild
of the same commit, every stage of which wrote the same database as run J's.

Not done or not checked
-----------------------

- The sign-off command's slack, layout, drc and lvs items were not run on
  these layouts. Hold was judged by the flow's own reports, both corners and
  both modes in one session, not in each mode and corner alone.
- The sessions that write the hand-off views read the layout's constraints
  without the inputs' driving cell, so every port, the clock ports too, sees
  an ideal edge. In run K they gave hold WNS of -6.65 ps at SS, -2.53 ps at TT
  and -0.16 ps at FF. The worst at SS is a shift path of scan_clk
  (``u_spill_axi.g_slot[3].g_row[1].row_data[7]/SI``). With the driving cell, in
  a session with SS alone and the SDC read after the extracted parasitics,
  the same end met by +4.73 ps, the worst hold of that session, and setup WNS
  was +60.8 ps against the flow's +67.8 ps. Hold at FF alone and each mode
  alone were not measured so.
- The bank pin channels hold no logic: in run I the channel of bank 0 held 318
  taps, 26 buffers and 4 other cells, and the bank holding and capture
  registers sit outside it. Timing and routing do not suffer from it now, but
  it is not the floorplan of the plan.
- The router found one place where metal lies too near the die's edge for
  a block that abuts another: net ``axi_rdata[126]`` on M5 at (176.652,
  164.149) um, 11 nm inside the top edge (runs J and K). Whether the top
  needs a spacing there was not checked.
- Pin access was mended for the M5 track and the register files' strips only.
  A macro with another pin pitch must be checked the same way in the
  violation report.
