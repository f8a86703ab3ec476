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
- The figures are those of run U and checkU. Run T had 898 hold cells
  (0.53%); the engine fix of run U moved placement, and its hold repair added
  1,602 (0.95%). The cause of that rise was not traced.
