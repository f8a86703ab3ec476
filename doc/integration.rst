RBM slice integration notes
===========================

The slice is one flat hard block, ``rbm``, that the chip places four times.
Segments come in on the west edge and frames leave on the east edge. The AXI4
master to the memory controller is on the north edge, and the APB slave, the
test pins, ``core_clk``, ``apb_clk`` and the resets are on the south edge.
These notes give what the chip's top needs beyond the ports and registers of
the *RBM slice interface*.

Each figure names the run that made it. Run R6 is the layout of release 1.1,
the whole flow on its patched copy, and its figures come from that flow run,
its sign-off run, the project's checks and the hand-off views (*Release 1.1:
defects seen at the ports, and a whole run*, section *Fifth pass*). Rows
that name R5 come from run R5's sign-off run, because R6's had not ended
when they were written. The
figures stand in tables so that they can be renewed from the next run when the
layout is rebuilt, by the make targets named with them.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Item
     - Value
     - Run
   * - Die (outline)
     - 199.584 x 166.320 um, 33,194.8 um2, origin at its lower left corner
     - R6
   * - Core
     - 195.264 x 162.000 um, from (2.16, 2.16) to (197.424, 164.160)
     - R6
   * - Rows and sites
     - 616 rows of 0.27 um and 3,696 sites of 0.054 um across the die
     - R6
   * - Signal pins
     - 821: 157 on the west edge and 145 on the east on M4, 408 on the north
       edge and 111 on the south on M5
     - R6
   * - Supply pins
     - ``VDD`` and ``VSS``, 36 M9 straps each, and in the abstract also 30 M8
       straps each (see `Power`_)
     - R6

The outline was frozen at RTL freeze, and its area is a goal of the
specification's limits. Each signal pin is 0.024 um wide and reaches 0.2 um
into the block from the die edge. M4 pins are centred on y = 0.012 + 0.048 k
and M5 pins on x = 0.012 + 0.048 k, the kit's track grids counted from the
block's origin. The west and east pins lie between the bank macros of the
corners, from y = 48.4 to 116.8 um.

Orientation
~~~~~~~~~~~

Ingress must stay on the west and egress on the east, which leaves two
orientations:

* R0, as laid out;
* MX, mirrored about the horizontal axis. North and south swap, so the AXI
  pins and ``mem_clk`` face south, and the APB, test, ``core_clk``,
  ``apb_clk`` and reset pins face north. The memory controller is then
  south of that copy.

MY and R180 put ingress on the east, and R90 and R270 put it on a north or
south edge. An MX copy differs from an R0 copy in two more ways:

* Its west and east pins lie on y = 166.308 - 0.048 k from its origin, half
  an M4 pitch off the grid of an R0 copy placed a whole bump pitch away
  (43.2 um is 900 M4 pitches). The top either moves that copy by 0.024 um
  in y or reaches its pins off grid. The north and south pins keep their
  tracks.
* Its bumps change rails, as given under `Power`_.

No layout or check has been run on a mirrored copy.

Spacing between copies
~~~~~~~~~~~~~~~~~~~~~~

The block needs no halo. Its cells and supply grid stop about
2.15 um inside the outline, and its pins sit on the edge. The spacing
between copies follows from the bump array that they share and from the
routing that the top needs to the edge pins.

Copies share one bump array when their origins (the lower left corner of each
placed outline) lie a whole number of 43.2 um pitches apart in x and in y.
The sum of the two numbers must be even between copies of one orientation and
odd between an R0 and an MX copy, so that each place keeps its rail. The
closest spacings are then:

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Neighbour
     - Origins apart in x and y
     - Gap between outlines
     - Orientations
   * - East or west
     - 216.0 um, 0
     - 16.416 um
     - one R0, one MX
   * - East or west
     - 216.0 um, 43.2 um
     - 16.416 um
     - both the same
   * - East or west
     - 259.2 um, 0
     - 59.616 um
     - both the same
   * - North or south
     - 0, 172.8 um
     - 6.48 um
     - both the same
   * - North or south
     - 43.2 um, 172.8 um
     - 6.48 um
     - one R0, one MX
   * - North or south
     - 0, 216.0 um
     - 49.68 um
     - one R0, one MX

The pads of the west bump column reach 2.24 um past the west edge into the
gap. Note that a gap of 6.48 um holds 135 M4 tracks, far fewer than the 408
pins of a north edge.

Layers
------

Inside the block, signals use M2 to M7 (M1 only within the cells), and the
sign-off run of R5 found no signal net above M7. M8 and M9 carry only the supply straps, 1.6 um
wide, with VDD and VSS alternating every 2.7 um over the whole core. The top
routes nothing across the block on any metal layer, and the abstract LEF
holds the whole blockage, so the top draws none of its own:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Abstract
   * - M1 to M7
     - Obstructed over the whole outline. The signal pins on M4 and M5 lie
       under it at the edges.
   * - M8, M9
     - The straps are the ``VDD`` and ``VSS`` pins. The rest of the outline
       is obstructed, except a slit of 0.04 um along every strap.
   * - V9, Pad
     - Not obstructed.

What the top places over the block is the bump pads and their V9 cuts onto the
M9 straps (see `Power`_), and the abstract keeps both legal. The slit is the
kit's minimum spacing on M8 and M9, so a V9 array that fills a strap's width
stays at that spacing from the obstruction, and no wire of another net fits
beside a strap (it would need 0.12 um). The M8 straps are reached only through
the M9 straps of their rail, as inside the block.

Note that the kit asks for 1.0 um beside a shape wider than 1 um over a run of
1.8 um or more. The straps keep it among themselves (1.1 um apart), but a
checker that applies it between a pad's landing and the obstruction would
flag a landing that fills the strap's width. The router's DRC did not, in a
trial with V9 cuts flush with both edges of two straps (*Hand-off views of
run T*, section *Obstruction over M8 and M9*). No whole top has been routed
or checked with this abstract.

Power
-----

The chip is flip-chip, and the supply comes from bumps over the block. The
block's static drop is judged with each rail fed at those bumps and nowhere
else. Its M9 straps are its supply pins, and the abstract adds the M8 straps
(VDD at y = 6.21 + 5.4 k, VSS at y = 3.51 + 5.4 k, k = 0 to 29):

.. list-table::
   :header-rows: 1
   :widths: 12 44 16 28

   * - Rail
     - Strap centres (x, um)
     - Width
     - Extent in y
   * - VDD
     - 6.66 + 5.4 k, k = 0 to 35
     - 1.6 um
     - 2.151 to 164.169 um
   * - VSS
     - 3.96 + 5.4 k, k = 0 to 35
     - 1.6 um
     - 2.151 to 164.169 um

The bumps stand on a checkerboard at 43.2 um pitch, in columns at
x = 5.76 + 43.2 c (c = 0 to 4) and rows at y = 18.36 + 43.2 r (r = 0 to 3),
VDD where c + r is even. ``scripts/bump_sources.py`` holds this plan and
turns it into the sign-off run's feed points. The places, in the block's
coordinates (R0):

.. list-table::
   :header-rows: 1
   :widths: 12 88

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

At each place the chip must provide a pad of at least 16 x 16 um centred on
the bump, with V9 cuts over the whole width of each M9 strap of the bump's
rail under it, and no contact to the other rail. Each pad then covers two or
three straps of its rail wholly, 28 strap contacts for VDD and 24 for VSS.
The sign-off run holds each of these straps ideal over the 16 um under its
pad, in 1.6 um squares (280 points for VDD, 240 for VSS), and feeds the grid
nowhere else.

A copy placed MX keeps its straps in x, and its bump rows map onto each other
(y becomes 166.32 - y), but each place changes rail. Counted from the placed
outline's origin, an MX copy needs VSS where an R0 copy has VDD, and the
reverse. In the block's coordinates the places and rails are those of the
table above, and the drop below holds for both orientations.

Workload power
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Figure
     - Value
     - Run
   * - Total
     - 98.65 mW
     - R5
   * - SRAM macros
     - 71.93 mW, of which 33 mW is the 3 mW added for each of the 11
     - R5
   * - Registers
     - 15.81 mW
     - R5
   * - Clock tree
     - 6.91 mW
     - R5
   * - Other logic
     - 4.00 mW
     - R5
   * - Leakage, within the total
     - 1.53 mW
     - R5
   * - Current per rail
     - 141 mA
     - R5
   * - Four slices
     - 394.6 mW, four times the total
     - R5

Power is at TT (0.70 V, 25 C) in functional mode, on the activity of the
testbench's workload run on the final netlist. The window is the whole run,
15,417.7 ns or 16,349 cycles of ``core_clk`` at 943 ps, from reset through
initialization and sustained in-order traffic at 16.97 GB/s in and 16.95 GB/s
out. The spill port made no AXI transfer in that run, and evictions and
prefetches add power that is not counted here. The activity comes from a
simulation without cell delays, which leaves out glitch power. The SRAM power
rests on the SRAMs' typical-only views and on the 3 mW added to each, and
these figures are estimates.

Static IR drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 36 16

   * - Rail
     - Drop
     - Worst point (um)
     - Run
   * - VDD
     - 1.39% (9.7 mV)
     - ``sram_clock_buffer_4`` at (177.768, 162.810)
     - R5
   * - VSS
     - 1.93% (13.5 mV)
     - ``sram_clock_buffer_1`` at (97.308, 34.020)
     - R5
   * - Current of a VDD bump
     - 9.6 to 21.7 mA
     - most at (92.16, 18.36), over the state register file
     - R5

The drop is static, at the workload power above. The bump currents are
summed at the edges of each pad from the current map of the sign-off run, and
``make eco1-bumps`` lists them for every bump of both rails. The map gives the
current of each grid resistor without its direction, so the sum counts a
current that passes under a pad twice, and it leaves out what the cells under
a pad draw. The figures are therefore estimates. On run R5 the ten VDD bumps
sum to 136.7 mA and the ten VSS bumps to 139.2 mA, against 140.9 mA in each
rail.
The specification's 3% per rail is shared with the levels above, since their
drops add. This leaves 1.61% (11.3 mV) on VDD and 1.07% (7.5 mV) on VSS for
the package, the bumps and the chip. Current density was not judged, because
the kit gives no limit for it.

Clocks
------

Each functional clock enters on a pin of its own and passes a clock mux at the
root of its tree, which selects ``scan_clk`` when ``scan_mode`` is 1. The mux
is free of glitches only while both of its clocks are stopped low, so
``scan_mode`` changes only with all clocks stopped and the block in reset.
In functional operation the top holds ``scan_mode`` and ``scan_en`` at 0 and
``scan_clk`` low, as the functional constraints assume. In shift it holds
``core_clk``, ``mem_clk`` and ``apb_clk`` low.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 26 22 12

   * - Clock
     - Period
     - Edge
     - Pin centre (um)
     - Sinks
     - Run
   * - ``core_clk``
     - 943 ps
     - south
     - (160.188, 0)
     - 10,886
     - R6
   * - ``mem_clk``
     - 1250 ps
     - north
     - (100.476, 166.320)
     - 5,648
     - R5
   * - ``apb_clk``
     - 10 ns
     - south
     - (156.732, 0)
     - 84
     - R5
   * - ``scan_clk``
     - 10 ns
     - south
     - (163.644, 0)
     - all three trees
     - R5

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Latency runs from the clock pin to the clock pins of the flops, latches and
SRAMs, through the clock gates. It was taken with the sign-off constraints
(``BUFx4_ASAP7_75t_L`` driving the clock pin, 5% derates, extracted wires).
In shift mode ``scan_clk`` drives all three trees. All figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 12 16 12 12

   * - Tree
     - Mode
     - Corner
     - Earliest
     - Mean
     - Latest (insertion)
     - Skew
     - Run
   * - core
     - func
     - SS
     - 236.1
     - 273.2
     - 288.3
     - 52.1
     - R6
   * - core
     - func
     - FF
     - 144.0
     - 162.1
     - 172.2
     - 28.1
     - R6
   * - mem
     - func
     - SS
     - 237.1
     - 243.8
     - 253.5
     - 16.4
     - R6
   * - mem
     - func
     - FF
     - 134.8
     - 141.0
     - 149.0
     - 14.2
     - R6
   * - apb
     - func
     - SS
     - 150.6
     - 151.9
     - 153.3
     - 2.7
     - R6
   * - apb
     - func
     - FF
     - 88.6
     - 89.9
     - 92.1
     - 3.5
     - R6
   * - core
     - shift
     - SS
     - 303.1
     - 340.1
     - 355.3
     - 52.1
     - R6
   * - core
     - shift
     - FF
     - 179.2
     - 197.3
     - 207.4
     - 28.1
     - R6
   * - mem
     - shift
     - SS
     - 326.7
     - 333.4
     - 343.1
     - 16.4
     - R6
   * - mem
     - shift
     - FF
     - 186.0
     - 192.3
     - 200.2
     - 14.2
     - R6
   * - apb
     - shift
     - SS
     - 332.5
     - 333.8
     - 335.2
     - 2.7
     - R6
   * - apb
     - shift
     - FF
     - 191.3
     - 192.6
     - 194.8
     - 3.5
     - R6

The rows are from ``make measure`` on run R6's routed DEF, which ``make
eco1-checks`` runs on release 1.1. The specification's limits (80 ps of skew,
350 ps of insertion in ``func`` at SS) apply to core and mem. The apb tree is
measured and reported with them but has no limit, and ``scan_clk`` has no
insertion limit. The earliest core sinks are the SRAM
clock pins, which are clocked early on purpose (*RBM slice specification*,
section *Timing budgets*). In shift mode the means of the core and mem trees
lie 6.7 ps apart at SS and 5.0 ps at FF.

Balancing at the top
~~~~~~~~~~~~~~~~~~~~

Each port budget counts from the mean arrival of its clock at the block's
registers (SRAMs and clock gates left out, midway between early and late), and
the SDC names as reference the register nearest that mean. The top therefore
balances the registers that face the block against that mean, not against the
block's clock pin. The means of the sign-off run, in ps, with the largest
distance of a port register from the mean:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 22 12

   * - Clock
     - SS
     - TT
     - FF
     - Largest distance (SS)
     - Run
   * - ``core_clk``
     - 262.4
     - 194.1
     - 156.1
     - 12.2
     - R5
   * - ``mem_clk``
     - 234.8
     - 171.8
     - 136.2
     - 8.0
     - R5
   * - ``apb_clk``
     - 140.4
     - 103.9
     - 83.4
     - 1.0
     - R5
   * - ``scan_clk``, shift
     - 324.9
     - 236.8
     - 187.2
     - 14.3
     - R5

Latency in the views
~~~~~~~~~~~~~~~~~~~~

The Liberty views carry the latency of each clock pin as a minimum and a
maximum clock-tree path. The maximum is the arrival at the latest sink without
the driving cell and without the derates, which the top adds. ``make views``
measures both that way on the layout, in a session of each mode at each corner
with its own extraction, and compares the earliest and latest sink of each
clock pin with the model's minimum and maximum at 0 ps, within 2 ps or 1%. On
run R6 the latest ``core_clk`` sink arrives at 265.8 ps at SS, against the
model's 267.1 ps. The largest difference is 2.8 ps, at the latest ``scan_clk``
sink at SS (316.5 ps against 319.3 ps). The rising edge at an input transition
of 0 ps, in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Clock pin
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk``
     - 208.0 to 267.1
     - 157.8 to 197.8
     - 128.6 to 160.2
     - R6
   * - ``mem_clk``
     - 204.8 to 236.6
     - 149.4 to 173.4
     - 117.7 to 139.3
     - R6
   * - ``apb_clk``
     - 130.3 to 139.7
     - 96.7 to 103.9
     - 77.8 to 84.5
     - R6
   * - ``scan_clk``
     - 258.5 to 319.3
     - 194.7 to 235.9
     - 157.5 to 189.8
     - R6

Port budgets
------------

The constraints (``constraints/rbm_func.sdc`` and ``constraints/rbm_shift.sdc``
with ``constraints/rbm_environment.sdc``) give each interface its budget
against the mean arrival of its clock, as above. The minimum input and output
delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 16 14

   * - Interface
     - Clock
     - Ports
     - Input and output delay
     - Load
   * - Ingress
     - ``core_clk``
     - ``in_*`` in, ``in_ready`` out
     - 425 ps
     - 4 fF
   * - Egress
     - ``core_clk``
     - ``out_ready`` in, the other ``out_*`` out
     - 375 ps
     - 4 fF
   * - AXI4 master
     - ``mem_clk``
     - ``axi_*``
     - 690 ps
     - 10 fF
   * - APB4 slave
     - ``apb_clk``
     - ``apb_p*``
     - 5 ns
     - 4 fF
   * - Scan ends in ``func``
     - ``core_clk``
     - ``scan_in[4:0]``, ``scan_out[3:0]``
     - 471 ps
     - 4 fF
   * - Scan ends in ``func``
     - ``apb_clk``
     - ``scan_out[4]``
     - 471 ps
     - 4 fF
   * - Scan ends in ``func``
     - ``mem_clk``
     - ``scan_in[7:5]``, ``scan_out[7:5]``
     - 471 ps
     - 4 fF
   * - Every port in ``shift``
     - ``scan_clk``
     - all but the clocks, resets, ``scan_mode`` and ``scan_en``
     - 3 ns
     - as above

Setup uncertainty is 3% of each period (28.29 ps on ``core_clk``, 37.5 ps on
``mem_clk``, 300 ps on ``apb_clk`` and ``scan_clk``), and hold uncertainty is
8 ps. Cells and wires take a derate of 5%, the SRAMs 10%. The three reset pins
are bounded at 943 ps from the pin, without clock latency and without a hold
check. ``scan_mode`` and ``scan_en`` are constants in both modes.

The block's constraints drive each input with ``BUFx4_ASAP7_75t_L``.
The Liberty views were written from the same constraints with that driving cell
taken out, because the top gives the real drivers. The SDC of each mode, as
written for run R6, still names ``BUFx4_ASAP7_75t_L`` on all 372 inputs, the
four clock pins included, so the top replaces those lines with the real
drivers. The 10 fF load on ``axi_*`` also lands on the 144 AXI inputs.

Note that 45 signal pins have no arc in the Liberty views. Of these, 29 are
constant outputs (``axi_awid``, ``axi_awlen``, ``axi_awsize``,
``axi_awburst``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``), whose values
the *RBM slice interface* gives in section *AXI4 master*. The other 16 are
inputs that are not read (``in_bytes[4]``, ``apb_pprot``,
``apb_pwdata[18:12]``, ``axi_bid``, ``axi_bresp[0]``, ``axi_rresp[0]``).

Resets
------

``core_rst_n``, ``mem_rst_n`` and ``apb_rst_n`` are asynchronous, active low
and independent. Each is asserted without a clock edge and released through a
two-flop synchronizer in its own domain. It must stay low for at least four
cycles of its clock, with that clock running, because the flops behind the
synchronizer reset synchronously. A release close to a clock edge may cost one
more edge in the synchronizer.

At power-up ``scan_mode`` and ``scan_en`` are at 0 before any clock starts, and
the three resets are held low while the clocks run. They may then be released
in any order. The rules that bind the top:

* ``mem_rst_n`` is released only after the memory controller has discarded
  every outstanding transaction of this slice, partial write bursts included.
  When ``mem_rst_n`` asserts, the slice drops all AXI valids and readies at once,
  without a handshake, so the controller's port must be reset or drained with
  it. The testbench checks this rule with an assertion in its AXI model.
* A core reset alone leaves the AXI protocol intact. The memory side completes
  the bursts it has started, with zero strobes on the beats still owed, and
  drops the responses.
* An APB reset alone resets only the bridge, and the registers keep their
  values.
* After each core reset the registers return to their reset values, with
  ``SPILL_BASE_LO`` and ``SPILL_BASE_HI`` at 0 and ``CTRL.spill_enable`` at 1.
  Software therefore clears ``spill_enable``, writes the spill base and sets
  ``spill_enable`` again before traffic starts.
* An APB access that starts during a core reset or the initialization after
  it waits with ``apb_pready`` low until initialization ends. A time-out of
  the control fabric must allow for that wait.

The edge at which each port takes its first transfer after each reset is given
in the *RBM slice interface*, section *Accesses right after a reset*. What a
reset of one domain alone does at the ports is given in its section *Resets*.

Test
----

The test pins are on the south edge: ``scan_clk``, ``scan_mode``, ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched by location after placement and again
in the order of the clock tree, and the clock stage of release 1.1 writes the
final order to ``build/eco1/clock/reports/chains.tsv`` (chain, position, domain,
instance, kind). The scan shift simulation of run R6 shifted all eight chains
through its routed netlist in that order:

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 40 14

   * - Chain
     - Domain
     - Length
     - Contents
     - Run
   * - 0 to 3
     - core
     - 2,174 each
     - core flops
     - R6
   * - 4
     - core, apb
     - 2,256
     - 2,174 core flops, a lockup latch, 82 APB flops
     - R6
   * - 5 to 7
     - mem
     - 1,882 each
     - mem flops
     - R6

The chains hold 16,598 flops, all but the six of the reset synchronizers. The
kit's scan flops (``SDFHx1`` to ``SDFHx4``) have only an inverting output, so
the data inverts at every stage. On run R6 every chain has an even count of
inversions, so none inverts from end to end. The longest chain sets a load to
2,256 shifts, 22.6 us at ``scan_clk``'s 10 ns.

Shift mode is timed with ``scan_mode`` and ``scan_en`` at 1 and the functional
clocks held low. ``scan_clk`` runs at 10 ns with 300 ps of setup and 8 ps of
hold uncertainty, and all ports except the clocks, resets and mode pins have
3 ns of input and output delay against it. In functional mode the scan ends are
timed against the clock of the flops at each end, as in the port budgets above.
``scan_en`` reaches the flops and the clock gates over a buffer tree.

Hand-off views
--------------

``make views`` writes the views of release 1.1 from run R6's routed database
(``build/eco1/eco/rbm.odb``) into ``build/views/``. Run R6 kept every pin, the
outline and the pin order of release 1.0, which its sign-off run checks against
release 1.0's routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - What it is
   * - ``build/views/rbm.gds``
     - Layout of the routed block, with the kit's standard-cell layouts merged
       in. The SRAM macros stay empty cells, because the kit has no layout for
       them.
   * - ``build/views/rbm.lef``
     - Abstract: outline, signal pins on M4 and M5, supply pins on M8 and
       M9, and obstructions as given under `Layers`_.
   * - ``build/views/rbm_ss.lib``, ``rbm_tt.lib``, ``rbm_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), with the arcs of both modes and the latency of each clock pin.
   * - ``build/views/rbm.v``
     - Netlist of the routed block after the ECO, with fill, decap and tap
       cells.
   * - ``build/views/rbm_ss.spef``, ``rbm_tt.spef``, ``rbm_ff.spef``
     - Parasitics of the routed block. The kit has one extraction model, so
       the three files hold the same parasitics within rounding.
   * - ``build/views/rbm_func.sdc``, ``rbm_shift.sdc``
     - Constraints of each mode as read on the extracted block, with each port
       budget against the register at its clock's mean arrival.
   * - ``build/views/rbm_pins.tcl``
     - Pin placement script written by the floorplan.
   * - ``doc/pin_order.csv``
     - Pin order table for the top.

``make views`` reads every view back and checks the abstract and the timing
models against the layout. The abstract matched all 823 pins of the DEF in
layer and shape. Its check also fails on any part of M1 to M9 that is left
open outside the obstructions and pins, and the abstract of run R6 passed it.
Each Liberty view was compared with the block's own port timing at its corner, on the extracted layout under the same constraints, for
the setup and hold constraints of the inputs and the clock-to-output delays of
the outputs. The comparison below is that of the views of run R6:

.. list-table::
   :header-rows: 1
   :widths: 14 22 48 16

   * - Corner
     - Ports compared
     - Worst difference
     - Run
   * - SS
     - 768
     - 0.81 ps (``apb_prdata[25]``, late rise from ``scan_clk``)
     - R6
   * - TT
     - 768
     - 0.60 ps (``apb_prdata[31]``, late rise from ``scan_clk``)
     - R6
   * - FF
     - 768
     - 0.59 ps (``axi_rready``, late fall from ``scan_clk``)
     - R6

The four clock pins, the three resets and ``scan_mode`` are not compared,
because the constraints time them against no clock, and neither are the 45
pins without arcs.

Pin order
---------

The pin order table, ``doc/pin_order.csv``, is generated from the routed ECO
database by ``make pin-order``, so that the top can place its pins and buses
opposite the block's, edge by edge. Each row gives the port, its edge, its
order along the edge, its layer and its position in um. The order counts from
the south end of the west and east edges and from the west end of the north
and south edges, and the position is the pin's centre along its edge, from the
block's origin in R0. On run R6 the table holds 157 pins on the west edge and
145 on the east on M4, and 408 on the north edge and 111 on the south on M5.

The table is written for R0. In a copy placed MX, the west and east pins keep
their edge and move to y' = 166.320 - y, so their order along the edge
reverses (order' = n + 1 - order, where n is the number of pins on that edge).
The north and south pins swap edges at the same x and keep their order. No
pin changes layer.

Open items
----------

The layout of release 1.1 signed off last is run R5, whose sign-off run ended
SIGNOFF PASS with 29 checks passed. The sign-off run of R6 had not ended when
this was written. These points of the runs still matter to the chip:

* With ``out_ready`` low, a first line that waits for its own flow's chain
  can still hold ``in_ready`` low for 8 cycles or more while pages are free:
  a copy or fill inside a held list with a gap, or an arrival beyond the tail
  that the quota refuses, or that finds the list at the held cap with a gap
  or a segment in external memory. How long such a stall lasts was not
  measured, and the source must accept it.
* While a long chain runs with ``out_ready`` low, in-order first lines of other
  flows go before its steps. In simulation of that pattern on R6's RTL, over
  1,440 rounds, the longest run of ``in_ready`` low was 7 cycles, one inside
  the bound.
* All timing, power and IR figures rest on the SRAMs' typical-only views, and
  are estimates.
* Power was taken at TT only, on a workload without spill traffic and without
  glitches.
* The IR drop leaves out the package and the bumps. The bump currents count
  current that passes through a pad twice and miss what the cells under a pad
  draw (see `Static IR drop`_), so they are estimates, and the current of each
  VSS bump is not given here.
* The DRC deck ran on 68 of the die's 340 windows in the sign-off run of R5,
  and the sign-off command counts all its 55,484 markers, in 14 rules, as
  markers of rules that stock blocks break too. One of them, a single
  ``GATE.ACTIVE.S.4`` marker, lies in a rule that R4's run did not show. The
  kit has no LVS deck and no antenna rules, so LVS traced the metal to the
  cells' pins without devices, and antennas were not checked. The SRAMs are
  black boxes in the GDS.
* Hold margins inside the block are small. The worst hold slack of the
  sign-off run of R5, with 5% derates and 8 ps of hold uncertainty, in ps:

  .. list-table::
     :header-rows: 1
     :widths: 16 18 18 18 14

     * - Mode
       - SS
       - TT
       - FF
       - Run
     * - ``func``
       - +33.9
       - +18.8
       - +12.0
       - R5
     * - ``shift``
       - +26.2
       - +14.3
       - +6.6
       - R5

  A chip that signs off with larger margins needs a new hold pass on the block.
* Only shift mode is timed for test. Capture (``scan_mode`` at 1, ``scan_en``
  at 0) has no constraints, and the switching of ``scan_en`` is timed only
  during the layout, against ``scan_clk`` with 3 ns.
* The chain list is not among the hand-off views.
