Lane count
==========

The lane count is the main size parameter of the design. The plan asks
for the value of ``LANES`` whose cell count comes nearest 50,000, counted
first as the logic cells of synthesis and then as placed cells without
taps and fill. Each value was synthesized and placed with the same flow
(synthesis, floorplan, power grid, scan swap, global placement, scan
stitch, repair and detailed placement at the slow corner, ideal clocks)
on the RTL as it stood just before its first commit (e51b702), with only
the package value changed.

======= ================= ============= ================ ====================
LANES   Synthesis cells   Placed cells  core_clk WNS     Group interval
======= ================= ============= ================ ====================
4       59,455            66,078        +33.0 ps         32,768 cycles
8       66,870            73,895        +17.6 ps         16,391 cycles
16      83,598            90,467        +26.4 ps         8,203 cycles
======= ================= ============= ================ ====================

The 8-lane synthesis count moved between 66,870 and 70,640 cells while
the front end was still being written. The group intervals come from the
testbench's workload run at 8 and at 4 lanes. The 16-lane figure comes
from a unit bench of the engine that is not kept in the repository.

Every value is above the planned 50,000. The lanes and the softmax unit
came out near 26,000 and 11,000 cells at 8 lanes against the plan's
22,000 for both, mainly because each FP32 adder takes about 1,000 cells
and each FP32 multiplier about 1,700. 4 lanes comes nearest, so
``LANES`` is 4. Its group interval of 32,768 cycles meets the
requirement of 147,200 / 4 = 36,800 cycles.

Not done: a count of the size after clock tree and routing for each
value. Only the 4-lane design is taken further.
