Lane and fetch paths after the first synthesis (r01 to r04)
===========================================================

The first synthesis of the full RTL (r01, RTL at c1ddfbc) counted 46,382 cells and missed
909 ps by 15 ps by the synthesis tool's layout estimate. With ideal clocks and unbuffered wires
the 200 worst endpoints fell into a few groups::

   stencil  cfg_kernel (fanout 65, all four lanes) -> multiplier product_high   151 endpoints  -332 ps
   stencil  cfg_kernel -> multiplier product_low                               44 endpoints  -227 ps
   fetch    m_axi_rvalid -> word_address / beat_index (enable fanout 136)        4 endpoints  -249 ps

Placed at SS with scan flops (r02), the same netlist read -13 ps, on a path from a kernel
configuration register into a lane multiplier.

The cause was fanout, not logic depth. One shadow kernel register fed 36 multipliers across the
lane array, and the lane added three 26-bit operands in one stage. We gave each lane its own
registered copy of the kernel, loaded with the pre-add stage so that a new frame's kernel is in
place before its first window, split the adder tree into four two-input stages (lane latency 6
to 8), and registered the AXI R channel so that RVALID feeds two flops.

.. csv-table::
   :header-rows: 1

   "run", "RTL", "cells", "registers", "estimate", "placed WNS at SS"
   "r01 / r02", "c1ddfbc", "46,382", "11,308", "-15 ps", "-13 ps"
   "r03 / r04", "cccb517", "48,612", "12,659", "-40 ps", "+21.3 ps"

The synthesis estimate got worse while the placed figure improved by 34 ps, so we judge
changes at placement. The worst placed path is now a 14 x 6 bit partial product inside a lane
(a carry chain of MAJ cells), which meets with 21 ps to spare. The bench still measures 512
cycles per tile.
