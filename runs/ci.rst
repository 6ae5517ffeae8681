CI
==

Every landing runs ``.ci/run``. It checks the 1.5 GHz grade from its function
to its routed layout, and it builds A0's layout again to hold it to the
layout of record. The grade's steps all pass ``PART=tfw_1g5``.

Steps
-----

The grade's steps, in order:

- ``make test``: holds each part's file list and design file to the same
  sources and defines, runs the sign-off's lock, design, bench, coverage and
  mutant checks on the part's design file (the grade's two extra benches
  among them), proves the grade's ``tfw_pack_lanes`` equal to A0's, runs the
  ports bench and the rate runs that the rate table is held to, and runs the
  failing cases of the project's own checks.
- ``make place``: the grade's layout at full size through placement.
- ``make check-floorplan``: the placed design against the floorplan.
- ``make scan-placed``: shift through every scan chain of the placed netlist.
- ``make signoff-early``: the sign-off's early constraint check.
- ``make final``: detailed routing and GDS.
- ``make check-route``: fails on a router violation, negative slack or an
  unrouted net that ``signoff/pending`` does not list.
- ``make scan-final``: shift through every chain of the routed netlist.
- ``make equiv-final``: the routed netlist proved equal to the grade's RTL.

A0's layout is then built again (``make final``), and ``make
check-release-def`` fails unless its routed DEF has the sha256 of layout L19.

A0's own function checks do not run in CI. A routed DEF with L19's digest was
built from the RTL of A0's whole run S17, so they would only repeat that run.
``make signoff`` runs them with the rest of A0's sign-off.
The protocol models, the mutant proofs and their failing cases (``make
model``, ``make mutant-proofs`` and ``make mutant-proofs-bad``) also run
outside CI.

Lanes and threads
-----------------

The steps run in two lanes, so that a run asks for at most 12 of the
machine's 15 cores. Two layouts of 8 threads side by side would oversubscribe
the machine, so the layout lane builds the grade and then A0, while the check
lane runs everything else at 4 threads. Layout stages always run at 8
threads, because the thread count is part of each stage's stamp.

A run needs about 10 GB of free disk for its two layouts and the sign-off's
function checks. The run on 50bb327 stopped when the disk was full.

Run on 4c6072d
--------------

One run of ``.ci/run`` on a clean clone of commit 4c6072d, after the bursts
by kilobyte, deadline and age and the port buffers after the tree (layouts
L19 and G14), with an empty environment and HOME and nothing else running,
took 1,116 s (18 minutes 36 seconds), and all 11 steps passed. The test
step's function checks end SIGNOFF PARTIAL with lock, design, bench,
coverage and mutants passing, and the grade's floorplan step reads OPEN for
its listed row (73.6% against 72%). A0's rebuilt DEF equals L19's. The test
step now also runs the ports bench's split sweeps at 16 and 8 lanes and the
case ``burst_shapes``. The commits after 4c6072d change only the README and
this record. An earlier run on df20d27, with sign-off run SG11 beside it,
failed the test step on the failing case of the release digest check, which
still expected L17's digest, and passed the other 10 steps in 1,439 s; A0's
rebuilt DEF equalled L19's there too. Start and length of each step, in
seconds from the start of the run:

==================  ==============================  ======  =======  =====  =======
Step                Target                          Lane    Threads  Start  Seconds
==================  ==============================  ======  =======  =====  =======
grade-place         ``make place``                  layout  8        0      78
test                ``make test``                   check   4        0      635
grade-route         ``make final``                  layout  8        78     332
a0-route            ``make final`` (A0)             layout  8        410    309
grade-floorplan     ``make check-floorplan``        check   1        635    4
grade-scan-placed   ``make scan-placed``            check   4        639    6
grade-early         ``make signoff-early``          check   4        645    240
a0-release-def      ``make check-release-def``      layout  1        719    0
grade-route-check   ``make check-route``            check   1        885    0
grade-scan-final    ``make scan-final``             check   4        885    8
grade-equivalence   ``make equiv-final``            check   4        893    223
==================  ==============================  ======  =======  =====  =======

Run on bae8a5b
--------------

One run of ``.ci/run`` on a clean clone of commit bae8a5b, after the half
bursts, the grade's two-slot W output and the row end straps (layouts L17 and
G12), with an empty environment and HOME and nothing else running, took
1,090 s (18 minutes 10 seconds), and all 11 steps passed. The test step's
function checks end SIGNOFF PARTIAL with lock, design, bench, coverage and
mutants passing, and the grade's floorplan step reads OPEN for its listed
row (73.4% against 72%). A0's rebuilt DEF equals L17's. The test step ran
513 s against 201 s before, for the ports bench at 16 and 8 lanes, the
coverage and mutant checks that now run, and the extra bench. Start and
length of each step, in seconds from the start of the run:

==================  ==============================  ======  =======  =====  =======
Step                Target                          Lane    Threads  Start  Seconds
==================  ==============================  ======  =======  =====  =======
grade-place         ``make place``                  layout  8        0      91
test                ``make test``                   check   4        0      513
grade-route         ``make final``                  layout  8        91     301
a0-route            ``make final`` (A0)             layout  8        392    261
grade-floorplan     ``make check-floorplan``        check   1        513    4
grade-scan-placed   ``make scan-placed``            check   4        517    4
grade-early         ``make signoff-early``          check   4        521    210
a0-release-def      ``make check-release-def``      layout  1        653    1
grade-route-check   ``make check-route``            check   1        731    1
grade-scan-final    ``make scan-final``             check   4        732    5
grade-equivalence   ``make equiv-final``            check   4        737    353
==================  ==============================  ======  =======  =====  =======

Run on 29e5823
--------------

One run of ``.ci/run`` on a clean clone of commit 29e5823, after the port
faults' mends and the layouts L14 and G8, with an empty environment and
HOME and nothing else running, took 742 s (12 minutes 22 seconds), and all 11
steps passed. The test step's function checks end SIGNOFF PARTIAL with bench,
coverage and mutants open on their listed rows, and the grade's floorplan
step reads OPEN for its listed row (72.9% against 72%). Start and length of
each step, in seconds from the start of the run:

==================  ==============================  ======  =======  =====  =======
Step                Target                          Lane    Threads  Start  Seconds
==================  ==============================  ======  =======  =====  =======
grade-place         ``make place``                  layout  8        0      91
test                ``make test``                   check   4        0      201
grade-route         ``make final``                  layout  8        91     345
grade-floorplan     ``make check-floorplan``        check   1        201    6
grade-scan-placed   ``make scan-placed``            check   4        207    7
grade-early         ``make signoff-early``          check   4        214    258
a0-route            ``make final`` (A0)             layout  8        436    304
grade-route-check   ``make check-route``            check   1        472    1
grade-scan-final    ``make scan-final``             check   4        473    8
grade-equivalence   ``make equiv-final``            check   4        481    223
a0-release-def      ``make check-release-def``      layout  1        740    2
==================  ==============================  ======  =======  =====  =======

Run on 38b5e51
--------------

One run of ``.ci/run`` on a clean clone of commit 38b5e51, the commit of
release 1.4's whole sign-off run (release 1.4 record), with an empty HOME
and nothing else running, took 1,343 s (22 minutes 23 seconds), and all 11
steps passed. The grade's floorplan step reads OPEN for its listed row
(72.7% against 72%). Start and length of each step, in seconds from the
start of the run:

==================  ==============================  ======  =======  =====  =======
Step                Target                          Lane    Threads  Start  Seconds
==================  ==============================  ======  =======  =====  =======
grade-place         ``make place``                  layout  8        0      203
test                ``make test``                   check   4        0      683
grade-route         ``make final``                  layout  8        203    543
grade-floorplan     ``make check-floorplan``        check   1        683    7
grade-scan-placed   ``make scan-placed``            check   4        690    8
grade-early         ``make signoff-early``          check   4        698    360
a0-route            ``make final`` (A0)             layout  8        746    468
grade-route-check   ``make check-route``            check   1        1058   1
grade-scan-final    ``make scan-final``             check   4        1059   10
grade-equivalence   ``make equiv-final``            check   4        1069   274
a0-release-def      ``make check-release-def``      layout  1        1214   1
==================  ==============================  ======  =======  =====  =======

The run on 9fa6de2 below shared its first 17 minutes with a sign-off run,
which is most of the difference between the two.

Run on 9fa6de2
--------------

One run of ``.ci/run`` on a clean clone of commit 9fa6de2, with an empty HOME,
took 1,529 s (25 minutes 29 seconds), and all 11 steps passed. It ran beside
the last 17 minutes of the grade's sign-off run SG7, so its first steps shared
the machine. ``make test`` now holds the grade's two extra benches and the
lanes proof, and took 729 s where it took 545 s on 0053a0a. The grade is
placed with its scan enable tree built at placement (area recovery record).
The CI of the landing of 51ea1c9 reported 1,687 s. Start and length of each
step, in seconds from the start of the run:

==================  ==============================  ======  =======  =====  =======
Step                Target                          Lane    Threads  Start  Seconds
==================  ==============================  ======  =======  =====  =======
grade-place         ``make place``                  layout  8        0      188
test                ``make test``                   check   4        0      729
grade-route         ``make final``                  layout  8        188    640
grade-floorplan     ``make check-floorplan``        check   1        729    9
grade-scan-placed   ``make scan-placed``            check   4        738    15
grade-early         ``make signoff-early``          check   4        753    425
a0-route            ``make final`` (A0)             layout  8        828    546
grade-route-check   ``make check-route``            check   1        1178   1
grade-scan-final    ``make scan-final``             check   4        1179   14
grade-equivalence   ``make equiv-final``            check   4        1193   336
a0-release-def      ``make check-release-def``      layout  1        1374   2
==================  ==============================  ======  =======  =====  =======

The commits after 9fa6de2 in the same landing change documents, the
pending list and the recorded sign-off figures only.

Run on 0053a0a
--------------

One run of ``.ci/run`` on a clean clone of commit 0053a0a, with an empty HOME
and nothing else running, took 1,583 s (26 minutes 23 seconds), and every step
passed. The CI of the landing of the same commit reported 1,728 s. Start and
length of each step, in seconds from the start of the run:

==================  ==============================  ======  =======  =====  =======
Step                Target                          Lane    Threads  Start  Seconds
==================  ==============================  ======  =======  =====  =======
test                ``make test``                   check   4        0      545
grade-place         ``make place``                  layout  8        0      169
grade-route         ``make final``                  layout  8        169    544
grade-floorplan     ``make check-floorplan``        check   1        545    10
grade-scan-placed   ``make scan-placed``            check   4        555    14
grade-early         ``make signoff-early``          check   4        569    491
a0-route            ``make final`` (A0)             layout  8        713    718
grade-route-check   ``make check-route``            check   1        1060   3
grade-scan-final    ``make scan-final``             check   4        1063   18
grade-equivalence   ``make equiv-final``            check   4        1081   502
a0-release-def      ``make check-release-def``      layout  1        1431   3
==================  ==============================  ======  =======  =====  =======

The grade's function checks ran beside its layout, the early check beside its
routing and A0's synthesis and placement, and the proof beside A0's routing.
The proof ends the run, 152 s after A0's layout. A0's routed DEF had release
1.1's digest, and the grade's floorplan check passed with its utilization miss
listed in ``signoff/pending``.

Against the run on 609b97a (1,360 s), A0's routing took 200 s longer with the
proof beside it, and the proof 118 s longer.
