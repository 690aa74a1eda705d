Run 01: first synthesis and placement at full size
==================================================

The whole RTL (commit ab58946 with the scheduler changes then in progress, CTX_ENTRIES = 8) was synthesized at SS and taken through
floorplan, power grid, scan swap, placement, scan stitching and repair.

============================  ======================================
Figure                        Value
============================  ======================================
Synthesized cells             76,349 (16,442 flops)
Cell area after scan swap     12,345 um2, macros 11,842 um2
Core and die                  259.20 x 172.80 um, 265.68 x 177.12 um
Utilization                   54.00% at the floorplan, 55.25% after repair
Setup slack at SS (ideal)     +33.4 ps, TNS 0
Hold slack at SS              -10.8 ps (not repaired before the tree)
============================  ======================================

The synthesized count is 59% above the 48,000-cell estimate. The compression loop alone
is about 28,700 cells when synthesized for speed, and 22,400 at the default area trade-off,
where every stage stretched to fill the full period (982 to 987 ps of arrival). The
speed setting was kept, because the plan's stage budget of about 800 ps must leave room
for scan flops, the tree and wires. The context file is 11,200 cells at 8 entries (2,048
flops and four 256-bit read ports), and the row packer about 15,600 (its 512-bit word
rotate and merge). Neither padding nor removal of function was considered.

The placed worst paths were in the loop and the packer, all met. A static IR estimate
without workload activity gave 3.4% worst drop in the dense loop region, above the 3%
target; the real figure needs the workload's power and is open.
