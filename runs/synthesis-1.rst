Synthesis 1: cell count and LANES
=================================

The first synthesis of the full-size RTL at 870 ps, slow corner, LVT, RVT
and SLVT with the approved cell list, set the sizing parameter. The slice
was synthesized at each allowed value of ``LANES`` (RTL of commit 74d5f03
and shortly before):

.. list-table::
   :header-rows: 1

   * - LANES
     - slice cells
   * - 2
     - 26,288
   * - 3
     - 38,426
   * - 4
     - 48,838

The estimate for the slice was 65,000 cells, so ``LANES`` stays at 4, the
top of its range and the value nearest the estimate. The slice then had
47,772 cells (9,813 registers, 19,341 um2 with its 12 SRAMs) and the top
25,606 cells (5,779 registers) with the slices as black boxes, both well
inside the limits of 1.5 x 130,000 and 1.5 x 70,000. The cell report found
no instance outside the approved list at either level; SLVT was 9.7% of the
slice and 4.5% of the top.

The synthesis estimate met 870 ps at both levels with 0 and 1 ps to spare.
The raw reports, before buffering, showed -130 ps in the slice (a write-back
select with a fan-out of 130 into the SRAM addresses) and -213 ps at the top
(``west_sexp_ready`` into 129 register enables). The SRAM address is now
registered in the slice and the worst remaining slice paths are inside the
lane (alignment and the main product).

The cell count is below the estimate because the estimate counted about
11,000 scan flops at 0.36 um2 and 10,000 um2 of cells; synthesis gives 7,500
um2 after the scan swap. The slice width follows the area, so the slice is
140 um wide rather than 158 um (see the specification, Physical plan).
