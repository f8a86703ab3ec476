RBM slice integration notes
===========================

The slice is one flat hard block, ``rbm``, placed four times on the chip. These
notes give what the chip's top needs beyond the ports and registers of the
interface document.

Outline and pins
----------------

The die is 196.992 um wide and 164.160 um high (1.2:1), as laid out by the
flow at the commit named in the README. It is not frozen yet: the outline is
derived again at RTL freeze and then held.

Pins sit on the die edge by interface, so that each neighbour sees its bus in
bit order along one edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - West
     - M4
     - ``in_valid``, ``in_ready``, ``in_start``, ``in_end``, ``in_flow``, ``in_seq``, ``in_bytes``, ``in_data``
   * - East
     - M4
     - ``out_valid``, ``out_ready``, ``out_start``, ``out_end``, ``out_gap``, ``out_flow``, ``out_bytes``, ``out_data``
   * - North
     - M5
     - AXI write address and data, ``mem_clk``, ``mem_rst_n``, write response, read address, read data
   * - South
     - M5
     - APB, ``apb_clk``, ``apb_rst_n``, ``core_clk``, ``core_rst_n``, then the test pins

The flow writes the exact pin placement as a script
(``build/flow/floorplan/reports/pins.tcl``), which the top can source to place
its own pins opposite the block's.

Signal routing uses M1 to M7. M8 and M9 carry only the supply straps, which the
chip's grid joins from above; static IR drop is judged with the supply fed at
the ends of the M9 straps on the north and south edges.

Clocks and modes
----------------

Each functional clock enters on its own pin and passes a clock mux at the root
of its own tree, which selects ``scan_clk`` when ``scan_mode`` is 1. The top
must hold ``scan_mode`` and ``scan_en`` at 0 and ``scan_clk`` low in functional
operation, and may change ``scan_mode`` only with every clock stopped and the
block in reset. The block's port budgets count from the mean arrival of each
clock at its registers, so the top need not know the insertion delay of the
block's trees to meet them. The insertion delays measured on the routed block are
in the README's table.

Resets
------

``core_rst_n``, ``mem_rst_n`` and ``apb_rst_n`` are asynchronous, active low and
independent. Each must stay low for at least four cycles of its own clock, with
that clock running. A reset of one domain alone is allowed at any time, with the
outcome that the interface document gives.

The memory controller must discard every outstanding transaction of this slice,
partial write bursts included, before it releases ``mem_rst_n``. The block cannot
tell a late response to a transaction from before the reset from a new one.

Test
----

Eight scan chains are stitched by location in the layout: five in the core
domain and three in the mem domain. The last core chain carries the APB flops
behind a lockup latch. ``SDFHx1`` has only an inverting output, so every stage
of a chain inverts; the chain list that the flow writes gives each chain's
length, order and inversion. ``scan_en`` reaches the flops and the clock gates
over a buffer tree.

Hand-off views
--------------

``make views`` writes the GDS, the abstract LEF, Liberty timing views at SS, TT
and FF (each written in a session with that corner alone, from an SDC without the
driving cells), the final netlist, SPEF at each corner, the SDC of both modes and
the pin placement script under ``build/views/``. The SRAM macros have only a
typical Liberty in the kit, so every figure that rests on them is an estimate.
