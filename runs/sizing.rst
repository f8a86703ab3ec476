Sizing of the read reorder buffer
=================================

The first synthesis of the complete RTL (commit ab00064, PREFETCH_READS = 16,
``make flow-synth`` at the slow corner, LVT and SLVT) gave 61,258 cells, of
which 19,911 are registers. The specification plans about 50,000 cells and lets
PREFETCH_READS lie between 8 and 32, so synthesis ran again at the bottom of
that range.

.. list-table::
   :header-rows: 1

   * - PREFETCH_READS
     - Cells
     - Registers
     - Area (um2)
     - Worst slack, estimate (ps)
   * - 16
     - 61,258
     - 19,911
     - 17,176
     - -38.6
   * - 8
     - 56,018
     - 15,777
     - 15,589
     - -27.7

Each slot costs about 655 cells (64 bytes of flops with their write enables and
the read mux), so 50,000 cells would need fewer than 8 slots. PREFETCH_READS
is set to 8, the value whose count lies nearest 50,000. The rest of the
design is larger than the plan's estimate of 27,000 cells outside the buffer,
mainly because synthesis keeps every register (about 5% more cells) and the
link and state handling of the reorder engine and the spill core hold more
flops than planned.

At 8 slots over a 500 ns round trip the refill bandwidth is about 1 GB/s
(eight 64-byte reads in flight), half the plan's figure at 16. The slack figures
are synthesis estimates with ideal clocks, not placed timing.
