Clock tree: clock gates at the leaves
=====================================

These figures come from the trial layout of the flow at commit 5056192,
before the layouts of the run table.

==============================  =================  ===============
Slow corner, placement wires    Builder's gates    Leaf gates
==============================  =================  ===============
register latency                375 to 456 ps      276 to 297 ps
gate lead over its registers    up to 239 ps       52 ps (mean)
tree levels                     8 to 11            8 to 9
clock buffers                   3,203              2,932
setup WNS after repair          not repaired       +10.8 ps
hold WNS (fast corner)          -54.7 ps           +9.9 ps
==============================  =================  ===============

The copies share their gate's enable, so each enable net now has up to 18
gate pins instead of one. Repair buffers these nets, and the enable paths still
close with the gate only one gate delay ahead.

The trial's latency was measured with ``report_clock_latency`` over both
corners at first, which mixed the fast corner's early end with the slow
corner's late one and read 254 ps of skew. Every figure above is of one
corner.
