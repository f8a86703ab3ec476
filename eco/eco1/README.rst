First functional change
=======================

Release 1.1 is release 1.0's RTL and bench with the two patches of this folder, ``rtl.patch`` and
``tb.patch``, laid out by a whole run of the flow. The RTL and the bench of release 1.0 stay as they are,
and so do its pins, pin order and outline, which release 1.1's sign-off configuration holds frozen against
release 1.0's routed database.

The patch changes the following, each with the finding of the design review that it answers:

- The link read arbitration of the page allocator gives the free-page cache its refill while the decide
  reads and the unhold walk keep the port busy (F13), the chain walker takes the queued chains in turn and
  goes ahead of the engine's repeated head reads when it reads ahead of the release walk (F15), and the
  release walk goes ahead of those reads in the refill's data cycle (F17).
- Egress counts its release hold from the last line at its port (F14).
- The page of a dropped one-page segment goes straight into the free-page cache, and a prefetch that waits
  for a page gets every other cycle from ingress (F18).
- Head releases decided while the head stage is taken wait in a queue of four, a gap fill that finds it
  full releases its own segment and leaves its held list to the gap scan, a late copy of a busy flow is
  dropped at once, ingress lets a younger request slot of another flow pass a refused one, and a copy that
  arrives while its flow's chain runs is dropped at once when the held segments leave no gap (F16).
- Egress reads the fourth line of a later page of a segment still being received only once ingress has
  left that page (F19).
- Ingress drops its segment-end record once a prefetch takes the record's first page (F20).
- The eviction scan prefers held tails beyond the prefetch distance (F21) and passes over a flow whose
  eviction was refused until the end of the next whole pass (F28), and the update that joins an evicted
  segment to its list keeps the flow's prefetch request (F25).
- A prefetch ahead of its turn starts only while its pages leave 256 - QUOTA pages free (F22), and
  320 - QUOTA while spilling is on, so that what it brings back never starts an eviction (F21, F28). A
  prefetch holds its flow only until its report is taken (F29).
- Prefetch page takes count as waiting pages until the segment's release (F23), the quota compare leaves
  a prefetch join's mark out of its correction (F30), and the free count in ``PAGES`` is registered in
  step with the waiting count (F27).
- The quota compares and the eviction threshold count the pages that a running prefetch has still to
  take, from the cycle of its room check, and a prefetch ahead of its turn also leaves free the pages that
  the segment being received may still take (F31).
- While a chain runs over a held list with no gap and nothing in external memory, an arrival beyond the
  tail joins the list beyond the held cap (F32).
- After a mem reset the engine decides on each flow as if its evicted list were empty until the flow's word
  is written with an empty list, and a gap that only lost segments kept open starts again (F33).
- The eviction scan judges the last flow of a pass in the cycle that ends the pass (F34).
- A first line refused for room in the release queue goes before the next chain step (F35).
- The FIFO enables on the mem side come from the registered crossing state alone (F24).
- A done report of an eviction that the engine has not taken when the mem domain falls reads cancelled
  (F26).

Build
-----

``make flow-eco1`` builds release 1.1 under ``build/eco1``, each step again only when the content of its
inputs changes:

- ``rtl/`` and ``tb/`` are copied and both patches applied with ``patch -p1 --fuzz=0``. A missing patch,
  or one that does not apply exactly, stops make.
- A second make runs the whole flow on the copy, with the flow's own recipes and settings and the frozen
  die, from synthesis to the routed and repaired database in ``build/eco1/eco``.

``make eco1-equiv`` proves the last netlist equal to the patched RTL, ``make eco1-checks`` runs the
project's own checks on it, and the sign-off configuration is ``signoff/rbm_eco1.toml``.

The earlier ECO stage
---------------------

The first forms of the patch were brought into release 1.0's routed database by a scripted stage that
found the changed endpoints (``flow/eco_cones.py``), built their new fan-in in place and kept the
placement and clock tree of every other cell (``flow/eco1.tcl``). That stage, its netlist comparison and
its except-list script (``scripts/eco_except.py``) stay in the tree but are no longer part of the build.
They ran at commit 305d354, where ``make flow-eco1`` rebuilt run E6 (ECO DEF MD5 f7c7f510...).

The patch without its change for F16 already changed 3,521 endpoints against release 1.0, among them the write side of the
read-data FIFO, the page banks' write data and the egress release queue, and the stage cannot carry it:
its trial (run E7, in the record *Release 1.1: defects seen at the ports, and a whole run*) left 210,770 router violations and missed setup by 349 ps. A whole
run on the same outline met timing with no violation, so release 1.1 is laid out that way.

``trials/f16_head_yield.patch`` is an earlier change tried for F16, against the patched copy of commit
305d354 (``patch -p1 -d build/eco1 < eco/eco1/trials/f16_head_yield.patch``). It is kept for reference;
``make`` never applies it, and it does not apply to the patch as it stands.

``trials/f28_turn_only.patch`` is the second of two mends tried for F28 before the one in the patch, with
the fix of F29, against the patched copy of commit 361efb9 (``patch -p1 -d build/eco1 <
eco/eco1/trials/f28_turn_only.patch`` at that commit). It passed the sections ``returned_room`` and a first
form of ``quota_lowered`` and failed main run ``reset_mem`` (no prefetch in flight to cancel) and the
directed run (``in_ready`` high at the start of a core reset in ``eviction_end_reset``). It is kept for
reference; ``make`` never applies it, and it does not apply to the patch as it stands.
