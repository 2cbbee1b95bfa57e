Placement of both levels
========================

Both levels were floorplanned from the specification, scan-swapped, placed globally, stitched by location
and legalized on the first trial netlists (slice 20,126 cells, top 31,743 with the slices as
blocks). Timing is at SS with 5% derates and 30 ps uncertainty, ideal clocks and wires estimated
from placement.

==========  =================  ============  ===========  =========  ================
Level       Die (um)           Cells placed  Utilization  Setup WNS  Global route
==========  =================  ============  ===========  =========  ================
dlc_slice   176.256 x 173.070  23,678        53.3%        +38.2 ps   0 overflow, 22%
dlc_top     539.136 x 358.830  43,265        68.1%        +111.5 ps  0 overflow, 15%
==========  =================  ============  ===========  =========  ================

The slice's worst paths start at ``rsp_ready`` and ``up_ready``, which drive the output registers'
load enables directly. The top's worst paths end at the response merge's grant registers.

Macro channels. The first slice run held the 12 um channels between facing data macros to 60%
placement density, to keep room for the wires that leave the macro rows on M6 (review finding
R10). The placer then left the channels empty and put the wrapper logic east of the macros, so
every macro pin had a long wire and 27% of the die was crowded at global route. With the
channels open, the wrappers' BIST muxes, analyzers and the first way-mux stage moved into them.
This comparison was made on the earlier slice netlist of that trial, before the figures of the
table above:

================  =============  ============  =========
Channels          Wire length    Crowded area  Setup WNS
================  =============  ============  =========
held to 60%       682,000 um     27%           +58 ps
open              505,000 um     12.3%         +53 ps
================  =============  ============  =========

The channels stay open. Global route of the slice has no overflow on M2 to M6.

Top channels. Repair put 7 to 23 buffers into the plain channels between slices each run,
because the channel blockages must be soft where the rows hold taps. The legalization stage
moves them back into the spine and fails if any remain.

Scan. The slice has four chains of 1,551 flops, the top sixteen of 2,254 (each runs through a
slice chain), with a lockup latch ahead of each slice ``scan_out`` and three where a top chain
changes clock.
