Hand-off views of run T
=======================

The hand-off views were built from run T's routed ECO database, the final
layout (see *Sign-off runs on the final layouts*), with ``make views`` on a
copy of that run's flow folder, on 2026-12-22 from 04:31 with 4 threads. This
is run V. Every layout stage was up to date by its input hash. Make
still ran synthesis and the GDS stream again, because both are also keyed on
the dates of their scripts, which a fresh checkout makes newer than the copied
outputs. The netlist came out identical, so no layout stage followed, and the
GDS differs from run T's only in its date fields.

Abstract
--------

The abstract of run T's own views blocked every layer in use over the whole
die, M8, M9 and the Vt layers included, and its supply pins were the M9 straps
alone. The new check of the abstract against the DEF of the same database
refused it with ten failures, among them::

    FAIL: LEF rbm.lef: pin VDD differs: 30 shapes missing and 0 extra, first M8 (3.976, 5.41, 196.46, 7.01)
    FAIL: LEF rbm.lef: supply pin VDD is on M9, not on M8 M9
    FAIL: LEF rbm.lef: layer M8 carries an obstruction
    FAIL: LEF rbm.lef: layer M9 carries an obstruction
    FAIL: LEF rbm.lef: layer LVTN carries an obstruction

The abstract step now gives the M8 straps of VDD and VSS to their pins, in its
own session only, and kept the obstructions on M1 to M7 in run V. The database
is not changed. M8 and M9 are obstructed since release 1.0 (see
`Obstruction over M8 and M9`_).

.. list-table::
   :header-rows: 1

   * - Abstract
     - Run T's views
     - Run V
   * - DEF pins matched in layer and shape
     - 821 of 823
     - 823 of 823
   * - Supply pin layers
     - M9
     - M8 and M9 (30 M8 and 36 M9 straps a rail)
   * - Layers with obstructions
     - M1 to M9, LVTN, LVTP, SLVTN, SLVTP
     - M1 to M7, each over the whole die
   * - Failures of the check
     - 10
     - 0

Timing models
-------------

The Liberty files of run V are the same files as run T's. Each corner's model
is compared with the layout's own timing at that corner, in a session of its
own that extracts the database again and reads the same constraints as the
model's session (both modes at once, no driving cell). Every port that the
constraints time against a clock is compared:

* inputs, the setup and hold constraints against each clock of the port's
  input delays, at zero slew on the port and on the clock, against the
  layout's required times with clock uncertainty left out and the derates kept;
* outputs, the early and late clock-to-output delay from each clock that
  launches a path to the port, at the constraints' load plus the pin's own
  capacitance, against the layout's arrival without derates.

A value passes within 2 ps or 1%, whichever is larger, which covers the
linear interpolation of the tables while a wrong arc, corner or load moves a
value by far more.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports compared
     - Values
     - Worst difference
     - At
   * - SS
     - 768 (348 inputs, 420 outputs)
     - 6,140
     - 0.81 ps
     - ``axi_wvalid``, late rise from scan_clk
   * - TT
     - 768
     - 6,140
     - 0.52 ps
     - ``apb_prdata[21]``, late rise from scan_clk
   * - FF
     - 768
     - 6,140
     - 0.55 ps
     - ``in_ready``, late rise from scan_clk

Two conventions of the model came out of the comparison. Its delays are
nominal, and the top derates them like any cell's, while its setup and hold
constraints carry the block's derates, which the top does not apply to a
check. Its load axis is the net's total capacitance, the pin's own included,
and the pin's capacitance is the block's wire to the pin (up to 3.7 fF on
``apb_prdata``). In a one-cell top the router's timer and OpenSTA both count
it into the load (7.73 fF on ``apb_prdata[10]`` under a load of 4 fF). Read
without it, the model would be up to 31 ps early at the outputs.

A real model with one setup value shifted by 10 ps failed the check
(``in_valid setup rise against core_clk: model 147.69 ps, layout 137.69 ps``),
and ``make views-bad`` refuses the small bad abstracts and models for their
own reasons.

Pin order
---------

``make pin-order`` wrote ``doc/pin_order.csv`` from run T's database: 157
pins on the west edge and 145 on the east (M4), 408 on the north and 111 on
the south (M5). Every position equals the pin's centre in the DEF.

Views of run U
--------------

Run U's views were written by ``make views`` inside checkU's ``make signoff``,
from run U's routed ECO database, and went through the same checks as run V's.
Every view was read back, the abstract passed its check against the DEF, and
each Liberty view passed the comparison with the layout's own port timing at
its corner::

    views: LEF rbm.lef: macro 199.584 x 166.32 um, 823 of 823 DEF pins matched in layer and shape, supplies VDD VSS with 132 straps
    views: LEF rbm.lef: obstructions on M1 M2 M3 M4 M5 M6 M7
    views: Liberty rbm_ss.lib: worst difference 0.79 ps (scan_out[1] clock-to-output late fall from scan_clk: model 577.22, layout 576.43)
    views: Liberty rbm_ss.lib: passed

.. list-table::
   :header-rows: 1

   * - Check
     - Run V
     - Run U
   * - Netlist read back
     - 163,780 cells, 821 ports
     - 164,062 cells, 821 ports
   * - DEF pins matched in layer and shape
     - 823 of 823
     - 823 of 823
   * - Supply straps in the abstract
     - 132 (30 M8 and 36 M9 a rail)
     - 132 (30 M8 and 36 M9 a rail)
   * - Layers with obstructions
     - M1 to M7
     - M1 to M7
   * - Liberty pins and arc sets, each corner
     - 821 and 3,106
     - 821 and 3,106
   * - Ports compared, each corner
     - 768, 6,140 values
     - 768, 6,140 values
   * - Worst difference at SS
     - 0.81 ps (``axi_wvalid``, late rise from scan_clk)
     - 0.79 ps (``scan_out[1]``, late fall from scan_clk)
   * - Worst difference at TT
     - 0.52 ps (``apb_prdata[21]``, late rise from scan_clk)
     - 0.57 ps (``scan_out[1]``, late fall from scan_clk)
   * - Worst difference at FF
     - 0.55 ps (``in_ready``, late rise from scan_clk)
     - 0.58 ps (``axi_rready``, late rise from scan_clk)

The same ports were left out as in run V: the four clock inputs, the three
resets and ``scan_mode``, the 45 ports with no timed path, and the six arcs of
``scan_en`` against the functional clocks. The pin order table written from
run U's database with the same script is identical to run T's.

Synthesis and the GDS stream are now keyed on the content of their inputs, as
the layout stages are, so a fresh checkout beside a copied build no longer
reruns them. Run U does not show this, because the engine fix changed the RTL
and synthesis had to run again.

Obstruction over M8 and M9
--------------------------

The abstracts of runs V and U left M8 and M9 open between the straps, so the
integration notes asked the top to draw its own routing blockage over the
block. The abstract now holds that blockage. The writer still blocks every
layer in use over the whole die, which would also cover the supply pins, so a
step after it (``flow/abstract_obstruction.py``) keeps the writer's
obstructions on M1 to M7 only and tiles M8 and M9 over the outline less each
supply strap grown by 0.04 um, the kit's minimum spacing on both layers. V9
and the pad layer stay free for the bumps and their cuts.

The check of the abstract now covers M1 to M9. A layer fails where any part
of the outline lies outside its obstructions and pins, with each supply pin
counting 0.04 um wider, and a supply layer fails where an obstruction comes
within 0.04 um of a strap. On the abstract of the release run cleanB it
reports::

    FAIL: LEF rbm.lef: layer M8 is open over 13916.3136 um2 outside the obstructions and pins, first piece (0.0, 0.0, 2.848, 2.67)
    FAIL: LEF rbm.lef: layer M9 is open over 13587.4368 um2 outside the obstructions and pins, first piece (0.0, 0.0, 3.12, 2.111)

The views were written again from release 1.0's routed ECO database (a copy of
cleanB's flow folder, DEF MD5 01b172e4e83bbef7d2743d556d765682) with
``make views`` and 2 threads. Every layout stage was up to date by its input
hash, so only the views ran, in 6 minutes, and the DEF is unchanged. Every
view was read back, and the abstract and the three Liberty views passed::

    views: abstract obstruction on M8 in 124 rectangles around 60 pin shapes
    views: abstract obstruction on M9 in 75 rectangles around 72 pin shapes
    views: LEF rbm.lef: macro 199.584 x 166.32 um, 823 of 823 DEF pins matched in layer and shape, supplies VDD VSS with 132 straps
    views: LEF rbm.lef: obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
    views: LEF rbm.lef: passed

.. list-table::
   :header-rows: 1

   * - Abstract of release 1.0
     - cleanB
     - With the M8 and M9 obstruction
   * - Layers with obstructions
     - M1 to M7
     - M1 to M9
   * - Obstruction rectangles on M8 and M9
     - none
     - 124 and 75
   * - Open on M8 outside the obstructions and pins
     - 13,916.3 um2
     - none
   * - Open on M9 outside the obstructions and pins
     - 13,587.4 um2
     - none
   * - DEF pins matched in layer and shape
     - 823 of 823
     - 823 of 823
   * - Size of the LEF
     - 134,953 bytes
     - 142,477 bytes
   * - Failures of the check
     - 2
     - 0

Every other view is byte for byte the same as cleanB's, and the Liberty views
kept run U's worst differences (0.79, 0.57 and 0.58 ps). ``make views-bad`` refuses three
new small abstracts: one with a strap gap left open on M9, one without an M8
obstruction, and one with an obstruction on V9. Its old case with M9 blocked
over the whole die now fails for the obstruction over the pins.

The block was also placed once in a small top in OpenROAD, drew V9 cuts as
wires onto the two VDD straps under the bump at (92.16, 18.36), nine across
each strap's width with the outer cuts flush with its edges, and ran the
router's DRC. These trial scripts were not kept. The cuts gave no violation on
M9 with the new abstract, and a cut moved 0.02 um past a strap's edge gave a
short against the obstruction. An M9 wire of another net in a strap gap gave
a short against the obstruction and spacing violations against both straps.
The pad itself was not drawn, so the trial says nothing about the pad layer.

Not checked
-----------

These points hold for the views of every run here.

* Ports left out of the comparison at every corner: the four clock inputs
  (pulse width, period and clock-tree arcs), the three resets and
  ``scan_mode``, which the constraints time against no clock while the model
  times them against every clock, and 45 ports with no timed path in the
  layout and no arc in the model (tied outputs and unused inputs). Six arcs of
  ``scan_en`` against core_clk, mem_clk and apb_clk are not compared either,
  since the constraints time that port against scan_clk alone.
* The models away from zero slew and the constraints' load, and their
  transition tables, pin capacitances and limits.
* The GDS against the DEF. It holds the kit's cell layouts, and the SRAM
  cells are empty, as the kit has no layout for them. The netlist, SPEF and
  the SDC of each mode are only read back.
* The pin order table against the abstract, by make. Both come from the same
  database.
* Routing of a top with the abstract. The router's DRC ran only on the V9 cuts
  and the wire of the trial above. The kit asks for 1.0 um beside a shape
  wider than 1 um over a run of 1.8 um or more, and a checker that applies it
  between a pad's landing and the obstruction would need more than the 0.04 um
  slit. The router's DRC did not.
* The SRAM views are typical only, so every model figure that rests on them
  is an estimate.

Views of release 1.1
--------------------

From release 1.1 on, ``make views`` writes the views from the first ECO's routed database
(``build/eco1/layout``), because that is the layout that integration takes. In the clean release run
``cleanI`` of commit 66c54d3 (``make signoff`` from a clean checkout, run E6's layout) every view was read back and passed
its check:

.. code-block:: text

   views: LEF rbm.lef: macro 199.584 x 166.32 um, 823 of 823 DEF pins matched in layer and shape, supplies VDD VSS with 132 straps
   views: LEF rbm.lef: obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   views: Liberty rbm_ss.lib: worst difference 0.80 ps (scan_out[1] clock-to-output late fall from scan_clk: model 578.86, layout 578.07)
   views: Liberty rbm_tt.lib: worst difference 0.57 ps (scan_out[1] clock-to-output late fall from scan_clk: model 427.29, layout 426.72)
   views: Liberty rbm_ff.lib: worst difference 0.58 ps (axi_rready clock-to-output late rise from scan_clk: model 327.18, layout 326.60)

The ECO moved no pin. The pin order table written from the ECO's database in the same run equals
``doc/pin_order.csv`` byte for byte (157 pins west, 408 north, 145 east, 111 south), which ``make
signoff`` checks with ``cmp``.
