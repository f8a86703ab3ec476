Hold closure of the final layout
================================

Hold is closed by the router's repair in three steps, at the clock stage, the
route stage and the ECO, as the record *Clock tree, hold and routing of the
real design* describes. This record shows where the cells it added went, what
they serve, and how much hold margin is left in each mode at SS and FF.

The figures below are those of the final layout, run U, and of the whole
sign-off run on it, checkU. Everything under `Figures`_ is written by
``make hold-record`` from the routed ECO database and the sign-off report
folder (``HOLD_LAYOUT`` and ``HOLD_SIGNOFF``, by default the ones under
``build/``), in a few seconds. When the layout is rebuilt, the target writes
the tables and the picture again, and only the run names here and the two
figures of `Thinnest margin`_ need an edit.

How the cells are counted
-------------------------

A hold cell is an instance named ``hold<N>``, the name that hold repair gives
every cell it adds. Fill, decap and tap cells are left out of the
standard-cell area, as in ``make measure-hold-cells``, so the share here is
the share that target checks against the 8% limit.

Hold cells joined output to input form a chain, and each chain is classed as a
whole. Its endpoints are found by walking forward through combinational logic
to register pins, SRAM pins and output ports, and its fan-in by walking back
from its first cells to registers, SRAMs and input ports. The classes are
tried in this order, and a chain takes the first one whose rule it meets:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Class
     - Rule
   * - SRAM inputs
     - An endpoint is a pin of an SRAM macro.
   * - Clock-gate enables
     - An endpoint is the ``ENA`` pin of one of the kit's integrated clock gates.
   * - Port inputs
     - The fan-in holds an input port with a minimum input delay in either mode.
       Clocks, resets, ``scan_mode`` and ``scan_en`` have none.
   * - Scan hops
     - An endpoint is the ``SI`` pin of a scan flop.
   * - Crossings and synchronizers
     - An endpoint is a flop of ``sync_cell`` or ``reset_sync``, or the fan-in
       holds a register whose functional clock differs from an endpoint's.
   * - Other
     - None of the above.

The functional clock of each register is its clock in the ``func`` timing of
the sign-off run. The budget groups of the specification (section Hold
budget) are charged as follows: SRAM inputs 2.5%, scan hops 3.5%, port inputs
and crossings together 1%, and clock-gate enables and other cells the 1%
margin. Each share is taken of the present standard-cell area, not of the
9,860 um2 of the first synthesis that the specification used.

The timing figures come from the sign-off run's timing check. The worst paths
are read from its hold report of each mode and corner, which lists the five
worst paths of each clock group, and the worst of them must equal the run's
own ``hold`` item. The classes of endpoints are read from its table of
endpoint slacks, which keeps the worst path of every endpoint. The kit's clock
gates carry their gating checks as setup and hold checks at ``ENA``, so those
are taken from the same table at the gates' enable pins. ``SE`` is held by
case analysis in both modes and has no check.

The generator stops with an error when a file, a report section or a gating
check is missing, when a line that it reads does not parse, and when the
sign-off report names a different DEF from the one beside the database. CI
runs ``make hold-record-bad``, which checks the classes on a small layout
with one chain of each class and sees the generator refuse three bad report
folders: one without shift hold paths at FF, one with a slack row that does
not parse, and one made on another layout.

Figures
-------

.. include:: hold_closure_tables.rst

.. image:: hold_closure_cells.png
   :width: 600
   :alt: Hold cells of run U on the die, coloured by class: port inputs along the west and north
         edges, SRAM inputs beside the descriptor RAM and bank 1, crossings near the die centre

The picture shows the die with north up, the macros in grey and one dot for
each hold cell, coloured as in the table of classes.

Where the cells are
-------------------

Port inputs take most of the cells. They sit along the west edge at the
ingress data, along the north edge beside the descriptor RAM and bank 1 at the
AXI read data, and along the south edge at the APB pins. The SRAM inputs are
mostly on the write data of the descriptor RAM and of the low half of bank 1,
both on the north edge. The crossing cells lie near the die centre, beside the
FIFOs' pointer synchronizers. Scan hops are few, because the chains are
stitched in tree order after the clock tree. No clock-gate enable needed a
cell, and the gating hold checks keep more than 100 ps at FF.

All classes lie well inside their budget groups. Port inputs and crossings use
the largest share of their group, which is also the smallest group, so that is
where a rebuild would show a squeeze first.

Thinnest margin
---------------

In run R (sign-off run fullC) the smallest margin of the design was shift-mode
hold at the APB address inputs, +2.2 ps at FF. In run U the APB inputs have
+9.4 ps there (table of input ports by interface). The thinnest margin of run
U is now the APB read data crossing from the core (``response_rdata`` to the
bridge's ``prdata``), +6.7 ps in shift mode at FF (+6.9 ps in run T). Both are timed only in shift
mode, where ``scan_clk`` clocks both sides of the crossing. Functional hold is
thinnest at scan hops.

Hold cells of run T against run U
---------------------------------

Run U has 1,602 hold cells (0.95%) where run T had 898 (0.53%), although the
flow did not change between them and only the reorder engine's RTL did. Run T
was rebuilt in a clone of commit 2d6cb0d with ``make flow-eco
TOOL_THREADS=4`` and timed it with ``signoff run signoff/rbm.toml --only
slack -j 4`` (run slackT, which is enough for the record). The rebuild gave
run T's recorded figures: 898 hold cells, +43.8 ps setup and +5.3 ps hold
after the ECO, 18,006 um2, and the same sign-off slacks as cleanA (+49.9 ps
setup at SS, +10.0 and +6.9 ps hold at FF in func and shift). Run U is
cleanB's build of release 1.0, with the report folder of the last whole run
in that build (``--record``, on the ECO DEF that checkU timed). ``make
hold-record`` wrote both records into ``build/``, and ``make hold-compare``
split them:

.. list-table:: Hold cells of run T and run U
   :header-rows: 1

   * - Class
     - T, clock
     - U, clock
     - T, route
     - U, route
     - T, ECO
     - U, ECO
     - T, all
     - U, all
   * - SRAM inputs
     - 83
     - 238
     - 50
     - 131
     - 14
     - 41
     - 147
     - 410
   * - Port inputs
     - 292
     - 303
     - 320
     - 785
     - 29
     - 10
     - 641
     - 1,098
   * - Scan hops
     - 2
     - 4
     - 16
     - 9
     - 10
     - 7
     - 28
     - 20
   * - Crossings and synchronizers
     - 39
     - 31
     - 33
     - 10
     - 1
     - 6
     - 73
     - 47
   * - Other
     - 0
     - 10
     - 8
     - 17
     - 1
     - 0
     - 9
     - 27
   * - All
     - 416
     - 586
     - 427
     - 952
     - 55
     - 64
     - 898
     - 1,602

A cell counts for the stage whose layout first holds it. No clock-gate
enable has a cell in either run. The rise lies in four groups of endpoints,
which hold 670 cells in run T and 1,405 in run U, while all other endpoints
together went from 228 cells to 197:

.. list-table:: Endpoints that gained hold cells
   :header-rows: 1

   * - Endpoints
     - Run T
     - Run U
   * - Ingress inputs to ``u_ingress.skid``
     - 326
     - 628
   * - ``axi_rdata`` to ``u_spill_axi.r_data_q``
     - 262
     - 431
   * - Write data of the page banks (``wd_in``)
     - 82
     - 333
   * - Write data of the state RAM (``wdata_in``)
     - 0
     - 13

By place the rise is spread over the die's north half (north-west 216 to
502, north-east 430 to 672) and the west edge (south-west 231 to 391), that
is along the ingress pins, beside bank 0 (3 to 157 cells within 10 um),
bank 1 (208 to 365) and the descriptor RAM (135 to 221). By clock, core_clk
endpoints went from 408 to 685, mem_clk from 290 to 476, and SRAM pins from
147 to 410.

The cause is in the netlist and the clock tree that the new RTL was built
into, not in the flow. Synthesis of the fixed RTL gave 56,150 cells against
58,631, so placement and the trees were built anew, and the macros stayed
where they were. Both runs ran the same stage scripts with the same margins.
The only flow change, the extraction hook, left run T's routed and ECO DEF
unchanged. ``make hold-trial`` replays a stage from its input database up to
its hold repair and counts the endpoints by hold slack at FF. Its replays
gave each run's own count exactly (clock stage 417 and 599, route stage 426
and 909), so the figures below are those that repair saw.

- Route stage, port inputs (+465 cells). This stage mends the endpoints that
  miss hold and also pads those that meet it narrowly. In both runs it lifted
  nearly every ingress and AXI read endpoint past 20 ps. On global-route
  wires, before any repair of the stage, run U had 257 endpoints of the
  ingress inputs under 5 ps and 485 under 10 ps (run T: 0 and 79), and 95 of
  the AXI inputs under 5 ps and 203 under 10 ps (run T: 0 and 21). Run T's
  repair found no miss and added 426 cells, all padding. Run U's found three
  endpoints 0.08 ps short and added 909. A replay that first repaired at a
  margin of -0.01 ps (``TRIAL_FIRST_MARGIN=-0.01``), where nothing is
  padded, added 98 cells there and 741 in the stage's own repair, 839 in
  all, so the three misses are not what doubled the count.
- The ingress margin was lost in the tree. On ``in_data[2]`` to
  ``u_ingress.skid[1][29]`` the budget's reference register is clocked at
  151.5 ps in run T and 148.4 ps in run U, and the skid register at 175.8 ps
  and 188.8 ps, through a slower branch. The data path is 10.7 ps longer in
  run U (cells of the clock stage), and the slack still falls from +11.6 to
  +6.1 ps (+9.4 to -0.08 ps in the shift view). In the sign-off timing of
  the final layouts at FF, the 308 skid registers are clocked on average
  1.4 ps before the functional reference in run T and 4.3 ps after it in run
  U (+0.9 and +6.0 ps against the shift reference). On ``axi_rdata[103]``
  the read-data register is clocked 23.5 ps after its reference in run T and
  30.5 ps in run U, in the route stage's timing. The sign-off timing shows no
  such change there (+3.4 and +2.9 ps on average), so that part comes from
  the reference register that the route stage takes at its mean.
- Clock stage, SRAM write data (+155 cells, and +81 and +27 later). Before
  this stage's repair the 128 write-data endpoints of bank 0 kept 25.2 and
  26.4 ps on average (high and low half) in run T and 6.2 and 5.4 ps in run
  U, with 114 of them under 10 ps (none in run T). The logic from
  ``hold_data`` to ``wd_in`` is 24 to 28 ps shorter in run U's netlist (71
  ps on average in run T, 47 and 44 ps in run U), ``hold_data`` is clocked
  7 ps earlier, and the RAMs 4 ps later. At bank 1 the shift-mode paths
  from the AXI read-data FIFO took the lead, with 22 endpoints under 10 ps
  against 4. ``u_rdata_fifo.storage[4][110]`` to the high half's
  ``wd_in[28]`` kept +40.2 ps in run T and +1.0 ps in run U, with three
  cells on the data path instead of four (89.9 ps against 120.5), the FIFO
  register clocked 7.4 ps later and the RAM 15.9 ps later.
- The trees as a whole barely moved. ``make measure-clocks`` gives at FF a
  core_clk skew of 40.8 ps (run T) and 43.6 ps (run U), insertion 175.5 and
  178.5 ps, and a mem_clk skew of 14.2 and 13.9 ps. Placement did not move
  the register groups against their RAMs either: the ``hold_data`` registers
  of banks 0 and 1 sit within 2 um of where they were, and the skid registers
  5 um further west.

In short, the engine fix changed the synthesized netlist as a whole. The new
placement and trees put the ingress skid registers on a later branch of the
core_clk tree and made the page banks' write-data logic shallower, so wide
buses that had 10 to 30 ps of hold slack came close to zero. Hold repair then
bought that margin back with cells, most of them as the route stage's
padding. The count stays far under the 8% limit, but any change that
rebuilds the netlist can move it this much without a change to these paths.

The records, the split and the trials are rerun as follows, where ``<run>``
is the build folder of run T's clone or the copy of cleanB's build::

    make hold-record HOLD_LAYOUT=<run>/flow/eco/rbm.odb HOLD_SIGNOFF=<sign-off folder> \
      HOLD_DIR=build/hold_<run> HOLD_TABLES=build/hold_<run>/tables.rst HOLD_PICTURE=build/hold_<run>/cells.png
    make hold-compare HOLD_BASE_LABEL=T HOLD_BASE_DIR=build/hold_T HOLD_BASE_STAGE_LAYOUTS="clock=... route=... eco=..." \
      HOLD_LABEL=U HOLD_DIR=build/hold_U HOLD_STAGE_LAYOUTS="clock=... route=... eco=..."
    make hold-trial TRIAL_STAGE=route TRIAL_IN=<run>/flow/clock/rbm.odb TRIAL_DIR=build/trial/<run>_route
    make hold-trial TRIAL_STAGE=clock TRIAL_IN=<run>/flow/place/rbm.odb TRIAL_DIR=build/trial/<run>_clock

A layout built on top of this one, such as a functional ECO on its routed
database, is split the same way with its own layout as one more stage after
``eco`` in ``HOLD_STAGE_LAYOUTS``, so that the cells it adds form a row of
their own.

Not checked here: the trials ran with 4 threads where runs T and U had 8
(their counts still matched), and the rebuilt run T has 84 gcell edges over
capacity after the route stage's repair against the 60 recorded for run T.
The route stage was not tried with a hold margin just under zero, which
would drop the padding and leave more to the ECO stage.

Hold cells of the first ECO
---------------------------

In its first form (run E5) release 1.1 added no hold cell and removed none. The ECO stage repairs hold
with every cell and net that release 1.0 had held fixed, so that repair can pad only the new logic, and it
found no hold miss there: sign-off's worst hold slack was +10.0 ps in functional mode and +6.9 ps in shift
mode at FF (local run ``e5_slack``, against +10.0 and +6.7 ps for release 1.0).

With the one-page drop frees (run E6) the stage's hold repair inserted one buffer, which the hold record
classes as a scan hop, and warned that it could not repair every hold check within its margin; sign-off's worst hold slack
is +9.9 ps in functional mode and +6.5 ps in shift mode at FF (clean run ``cleanI``). ``make
eco1-hold-record`` in the same run classes 1,603 hold cells, 0.94% of the standard-cell area: 410 at SRAM
inputs, 1,098 at port inputs, 21 scan hops (20 in release 1.0), 47 at crossings and synchronizers and 27
others. The 39 new flops of the chain queue and of ingress's queue of dropped chains sit on the same
``core_clk`` leaf nets as their released neighbours.

Not checked
-----------

- Only SS and FF are tabulated. The sign-off run also timed TT, and its hold
  passed there.
- The worst paths table holds the five worst paths of each clock group, as the
  hold report lists them, not the overall worst paths of a mode. The class
  table covers every endpoint, but only by its worst path, so an endpoint is
  classed by that path's startpoint.
- A chain is classed by what it reaches, not by the path that repair inserted
  it for, which the layout does not keep. A chain that reaches several kinds
  of endpoint counts only in the first class. For example, a chain from a
  ``scan_in`` pin to the first flop of a chain counts as a port input.
- SRAM macros have no functional clock in the timing table, so a path from an
  SRAM output is never counted as a crossing.
- The figures are those of run U and checkU. Run T's own record (run slackT)
  was written into the build folder only, and `Hold cells of run T against
  run U`_ gives its split.
