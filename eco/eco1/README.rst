First functional ECO
====================

Release 1.1 changes the read arbitration of the link register file in the page allocator, so that the
free-page cache gets its refill while the chain's decide reads and the unhold walk keep the port busy
(finding F13 of the design review). The chain walker takes the queued chains in turn, a page of each, so
that the page of a dropped segment does not wait for a long chain, and goes ahead of the engine's repeated
head reads whenever it reads ahead of the release walk (F15). The release walk goes ahead of those reads in
the refill's data cycle while the decide read yields (F17), and egress counts its release hold from the
last line at its port (F14). The page of a dropped one-page segment goes straight into the free-page cache,
with no link read and no turn among the chains, and a prefetch that waits for a page gets every other cycle
from ingress (F18). The RTL and the bench of release 1.0 stay as they are. The change is
two patches in this folder, ``rtl.patch`` and ``tb.patch``, and the layout is release 1.0's routed
database with the patched logic brought in by a scripted stage.

Build
-----

``make flow-eco1`` builds everything under ``build/eco1``, each step again only when the content of its
inputs changes:

- ``rtl/`` and ``tb/`` are copied and both patches applied with ``patch -p1 --fuzz=0``. A missing patch,
  or one that does not apply exactly, stops make.
- The copy is synthesized with the flow's own synthesis recipe and settings, so registers keep their
  names (``build/eco1/synth/rbm.v``).
- The changed endpoints are found, and the cells that the routed database lacks are listed
  (``build/eco1/cones``, see `Changed endpoints`_).
- The ECO stage edits release 1.0's routed database (``build/flow/eco/rbm.odb``) and writes the database,
  DEF, netlist, GDS and reports to ``build/eco1/layout``.

``make eco1-equiv`` proves the ECO's netlist equal to the patched synthesized netlist, with scan held off.
The sign-off configuration is ``signoff/rbm_eco1.toml``.

Changed endpoints
-----------------

An endpoint is a register's data pin, an input pin of an SRAM or clock gate, or an output port.
Registers are matched by name between release 1.0's synthesized netlist, the patched one and the routed
database, whose scan flops were swapped in under the same names. ``flow/eco_cones.py`` gives each net a
key that names its function as built from gates, read through buffers, inverter pairs, drive strength and
Vt. Then, for each endpoint:

- equal keys in both netlists prove the fan-in unchanged;
- otherwise both cones are simulated on 8,192 random vectors with the same values at the shared leaves,
  in blocks where each leaf has its own bias, and a difference proves a change;
- the rest is logic that synthesis restructured, and the equivalence checker, run on the two synthesized
  netlists with registers paired by name, decides it.

The script stops if the checker misses a change that the simulation proved, or finds one where the keys
are equal. The checker ends at the first difference that it finds and lists the differing points from a
diagnosis, which on this patch left 33,735 of 33,923 points undecided in most runs and marked its list as
cut short. The comparison then holds the listed points at input ports of their own in both netlists and
runs the checker again, which proved every other point equal. Synthesis restructured about 11,300 cones that did not change, and random vectors missed five
changed endpoints that need a rare condition, so the checker's list is what makes the set exact.

A register that the patch adds has no partner in release 1.0's netlist, and the checker then used its
whole budget (770 s) without an answer. Its output is made an input of both netlists for the comparison
instead, so that what reads it shows as a difference.

For the patch of this folder, 227 endpoints changed, 39 of them new registers:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Endpoint
     - Found by
   * - ``u_allocator.u_link_ram.u_macro`` ``raddr_in[0]`` to ``[6]`` and ``ren_in``
     - simulation and checker
   * - ``u_allocator.chainq`` (32 bits), ``chainq_count``, ``chainq_rd``, ``chainq_wr``
     - simulation and checker
   * - ``u_allocator.chainq_left[0]`` to ``[3]``, 5 bits each (new)
     - names
   * - ``u_ingress.fq_one`` (8 bits), ``dec_drop_one_q``, ``offer_valid``, ``offer_one``, ``offer_page``
       (8 bits) (new)
     - names
   * - ``u_allocator.cache`` (64 bits), ``cache_count``, ``cache_wr``, ``clear_valid[0]`` and ``[1]``,
       ``clear_page[0]`` and ``[1]``
     - simulation and checker, 23 bits of ``cache`` checker alone
   * - ``u_allocator.alloc_ok``
     - checker
   * - ``u_ingress.fq_count``, ``fq_rd``, ``u_engine.fq_count``, ``fq_rd``, ``u_spill_core.pf_state``
       (2 bits)
     - simulation and checker
   * - ``u_allocator.walk_busy``, ``walk_page``, ``walk_left``
     - simulation and checker
   * - ``u_allocator.walk_wait``
     - checker
   * - ``u_allocator.refill_page``, ``refill_wait``, ``unhold_wait``, ``read_half``, ``refused_run``
     - simulation and checker
   * - ``u_engine.walk_state`` (2 bits), ``u_engine.h_granted``, ``u_spill_core.ev_state`` (1 bit)
     - simulation and checker
   * - ``u_egress.rq_still[0]`` to ``[3]``
     - simulation and checker

Synthesis mapped ``chainq_wr`` to a flop without enable in the patched netlist, so its instance name has
another type suffix. The comparison gives it the released name, since the checker pairs registers by
name.

The new fan-in of each changed endpoint is copied from the patched netlist, from the endpoint back to the
first net that the routed database already has. A net is taken from the database where its key matches.
It is also taken where its random values and its support match, the values are neither almost all 0 nor
almost all 1, and a SAT solver (z3, on a miter of the two cones) finds no input on which they differ. The
proof is needed: on this patch, matching by random values alone took a net that differed in a rare case,
and the equivalence check of the ECO's netlist failed at ``raddr_in[4]`` 305 cycles after power-up. With
the proof, 88 matches were taken and 11 refused on that first patch. On the patch of this folder, 755 nets
of the layout are reused (500 by key, 255 by their values and the proof), none is refused, and the new
cones hold 908 cells and the 39 registers.

ECO stage
---------

``flow/eco1.tcl`` runs on the router with OpenROAD's commands:

- Fill is removed and every placed cell is locked. The new cells are created and connected, and each
  changed endpoint moves to its new source. For a scan flop that is the ``D`` pin, since the scan mux is
  inside the flop.
- Gates left without a load are removed, and so are the gates that fed only them. Clock tree cells, taps,
  ties, registers, port buffers and scan cells stay.
- A register that the patch adds is the scan twin of its synthesized cell. It takes the clock net and scan
  enable of the released register beside it in the patched netlist (one on the same clock net, with the
  longest common start of its name) and joins that register's chain right behind it. The stage writes the
  chain list with it, for the scan shift check. A register that the patch drops stays, with its old
  fan-in, because it is on a chain.
- Each new cell starts at the mean of the pins that it connects to and is legalized with everything else
  locked.
- The nets of new cells, and the nets that lost a pin, lose their wires and are routed again
  (incremental global route, then detailed route). Where the detailed route leaves violations, the nets
  that its report names are routed once more.
- Setup and hold are repaired on the extracted wires, in up to two rounds. Setup repair sizes cells in
  place and moves none. Hold repair runs with every cell and net that was in the database before held
  (dont_touch), because it would otherwise pad ends elsewhere that meet hold narrowly. The nets that repair
  changed are routed again.
- Fill, supply connections, the database, DEF, netlist and GDS follow, with ``reports/changes.tsv`` (every
  cell added, removed, resized or moved) and the slack of each clock before and after.

Results
-------

The figures of the patch come from the ECO stage of run E6 and from the clean run ``cleanI`` of the same
layout (``make signoff SIGNOFF_FLAGS=--record``), against release 1.0's release run ``cleanB``. The record
``runs/eco1.rst`` gives the timing of each mode and corner, the figures of the patch's first form (run E5)
and the release runs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Stage, 1.0
     - Stage, ECO
     - Sign-off, 1.0
     - Sign-off, ECO
   * - Setup slack, ``core_clk`` or functional mode (ps)
     - 27.5
     - 6.3
     - 31.5
     - 21.3
   * - Hold slack, ``core_clk`` or functional mode (ps)
     - 10.3
     - 10.3
     - 10.0
     - 9.9
   * - Hold slack, ``scan_clk`` or shift mode (ps)
     - 5.1
     - 4.8
     - 6.7
     - 6.5
   * - Cells added
     -
     - 949
     -
     - 949
   * - Cells removed
     -
     - 519
     -
     - 519
   * - Cells resized
     -
     - 67
     -
     - 67
   * - Cells moved
     -
     - 0
     -
     - 8
   * - Nets rerouted
     -
     - 1,979
     -
     - 2,681
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Before repair, the patch's first draft of the drop frees missed setup by 191 ps on the allocator's page
availability register, through the one-page mark read by ingress's queue pointer; offering the queue's
head from registers removed that path. Setup repair (67 cells sized in place) brought the stage's figure
to +6.3 ps, and sign-off, with its own extraction, finds +21.3 ps. Hold repair added one buffer. The stage
counts as moved only cells that it did not resize, while sign-off counts the eight resized cells that
legalization moved. The stage counts the nets of changed cells and of pins that left, and sign-off counts
every net whose wiring differs from the start, which includes neighbours that the router moved aside.

The project's own checks of the result (``make eco1-checks``: skew and insertion, hold cells, SLVT share,
the scan shift through all eight chains with the 39 new flops, the four-state reset check; the views and
their checks; the pin order against release 1.0's) run in ``make signoff`` and are recorded in
``runs/eco1.rst``.

Earlier drafts of the patch, recorded in ``runs/eco1.rst``:

- run E2 also changed the reorder engine so that a gap fill sent its segment alone, brought 1,265 cells
  into the layout and missed setup by 97 ps on the decide stage's path into the ingress request slots;
- run E3 was the patch of the first release run ``cleanF``, without the precedence of F15 and F17
  (382 cells added, +18.6 ps);
- run E4 had the two precedence terms with their word checks in front of the lower readers and missed
  setup by 16 ps at the stage, from the ingress write queue count to the engine's walk state.
- run E5 was the patch of the release runs ``cleanG`` and ``cleanH``, without the one-page drop frees
  (500 cells added, +20.7 ps at sign-off), where section ``evict_drops`` failed (F18).

Bounds
------

The goals of ``signoff/rbm_eco1.toml`` bound the ECO by what the patch needs, from the counts that the cone
search prints (``build/eco1/cones/cones.log``):

- Cells added: the 908 cells and 39 registers of the new cones, and at most one repair cell per changed
  endpoint (227), so 1,174.
- Cells removed: the released gates whose every load lies in the fan-in of the changed endpoints, which is
  all that the patch can leave without a load. The cone search counts 721.
- Cells resized: setup repair sizes cells on the late paths into the changed endpoints. We allow two per
  changed endpoint, so 454.
- Cells moved: a resized cell is wider and may be moved by legalization, while every other cell is locked,
  so at most the 454 cells that may be resized.
- Nets rerouted: each signal pin of an added, removed or resized cell joins at most one net, so the sum of
  those pins bounds the nets that the patch touches. The new cells and registers have 4,522 (a register
  counted with its clock and scan pins), the repair cells at most 2 each (454), the gates that feed nothing
  else 3,544, and a resized gate at most 9 (the most on a gate of the fan-in or a new cell, so 4,086): 12,606.

The bounds of the patch's first form (run E5) were 604, 377, 208, 42 and 3,588.

Trials not in the release
-------------------------

``trials/f16_head_yield.patch`` is the third change tried for finding F16, against the patched copy
(``patch -p1 -d build/eco1 < eco/eco1/trials/f16_head_yield.patch``). With it every bench run
passes in a local build, but its trial ECO missed setup and left router violations, as the design review
gives under F16. It is kept so that a later ECO can start from it; ``make`` never applies it.
