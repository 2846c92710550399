Runs r01 and r02: first synthesis of both levels
================================================

Both levels were synthesized at full size from the complete RTL, with
``OUTSTANDING_MISSES`` at 8, against the slow corner (LVT, RVT and SLVT cells,
flops LVT only) and the functional and scan constraints. The slice was built
first, and the top with the slice as a black box, before any slice view
existed (r02). Counts include the SRAMs and, at the top, not the slices.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2, SRAMs included)
     - SLVT share
     - clock by the synthesis estimate
   * - slice (r01)
     - 14,338
     - 4,285
     - 4,024
     - 4.4%
     - missed by 7 ps
   * - top (r02)
     - 21,759
     - 7,569
     - 3,614 without SRAMs
     - 
     - met

The architecture planned about 21,000 synthesized cells a slice and 11,000 at
the top. The slice came out at two thirds of that and the top at twice, so the
whole block synthesizes to about 79,000 cells against a plan of about 95,000.
The registers account for most of the difference at the top: return buffers
of five entries for each slice, miss FIFOs of eight per slice, eight
descriptors and eight 32-bit counters, about 7,600 flops against the planned
4,500. Run r03 shows how far the sizing parameter moves these counts.

The later runs synthesize the RTL as it stood then: 14,148 cells for the slice
(r09) and 22,834 for the top (r10, timed against the slice's slow view).
The estimate's latest path of the slice ran from a register to an output
port, which synthesis counts from the clock's source and so charges the tree's
depth to; after the tree the port delays count from the mean arrival at the
registers.
