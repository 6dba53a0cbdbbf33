Partition outlines from the first netlists
==========================================

The first synthesis of the base RTL came out far from the plan's cell
estimates: the lane has 10,632 cells (1,925 um2 without its SRAMs) against
19,000, and the editor 33,305 cells (5,179 um2) against 22,000 and 4,000 um2.
At the planned 48 x 190 um the editor would start at 57 % before the scan
swap and above 64 % after it, against a target of 52 % with the final RTL.

The outlines were therefore resized from these areas, with the planned
allowance of 15 % for taps, hold buffers, the clock tree and repair, and 8 %
for the final RTL. Heights, the die and the plain channels stay as planned.

==========  ===================  ==================  =========================
level       planned (um)         now (um)            placed utilization, base
==========  ===================  ==================  =========================
lane        194 x 104            181.98 x 104.22     51.7 %
editor      48 x 190             73.98 x 190.08      46.7 %
==========  ===================  ==================  =========================

The die stays 480 x 240 um: 16 um west band, two lanes, two 10 um channels,
the editor and a 6 um east band. Both placements meet the clock at the slow
corner (lane +35.3 ps, editor +118.9 ps, before the clock tree). These are
estimates on placement parasitics, and the SRAM figures rest on the typical
view with its 10 % derate. Clock tree, routing and hold were not run.
