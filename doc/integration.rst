RBM slice integration notes
===========================

The slice is one flat hard block, ``rbm``, placed four times on the chip. These
notes give what the chip's top needs beyond the ports and registers of the
interface document.

Outline and pins
----------------

The die is 199.584 um wide and 166.320 um high (1.2:1), frozen at RTL freeze.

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

Signal routing uses M1 to M7. M8 and M9 carry only the supply straps.

Power
-----

The chip feeds the block from flip-chip bumps over it, and the block's drop
is judged with its supply fed there and nowhere else. Its M9 straps are the
supply pins: upright, 1.6 um wide and 162 um long (y = 2.151 to 164.169 um),
VDD and VSS alternating every 2.7 um, so that each rail has a strap every
5.4 um. The first VSS strap is centred at x = 3.96 um and the first VDD strap
at x = 6.66 um. Positions count from the block's origin with the block in R0.

The chip must provide:

* a bump over the block at every place in the table below, in a checkerboard
  at 43.2 um pitch in x and in y (columns at x = 5.76 + 43.2 c, c = 0 to 4,
  rows at y = 18.36 + 43.2 r, r = 0 to 3, VDD where c + r is even);
* a pad under each bump that contacts the M9 straps of its own rail over at
  least 16 x 16 um centred on the bump, with V9 cuts along the whole width of
  every such strap. Each pad then covers two or three straps of its rail;
* 140 mA per rail at the workload's 98 mW (TT, 0.7 V), up to about 30 mA on
  the bumps next to the register files on the south edge.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps (x, y in um)
   * - VDD
     - (5.76, 18.36), (5.76, 104.76), (48.96, 61.56), (48.96, 147.96),
       (92.16, 18.36), (92.16, 104.76), (135.36, 61.56), (135.36, 147.96),
       (178.56, 18.36), (178.56, 104.76)
   * - VSS
     - (5.76, 61.56), (5.76, 147.96), (48.96, 18.36), (48.96, 104.76),
       (92.16, 61.56), (92.16, 147.96), (135.36, 18.36), (135.36, 104.76),
       (178.56, 61.56), (178.56, 147.96)

With these, static drop within the block is 1.5% on VDD and 1.6% on VSS
(run S), of a limit of 3% per rail that the block shares with the package and the bumps.
One array of bumps serves all four copies if each copy's origin lies on it
at the same offset, that is, if the copies stand a whole number of 43.2 um
pitches apart in x and in y, with an even sum of the two numbers. A copy
placed mirrored (MY) needs the bump places mirrored with it (x becomes
199.584 - x). The west column stands 5.76 um inside the west edge, so its
pads reach 2.24 um past that edge.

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
