Global route: the crossing into the queue columns
=================================================

These runs were made on the trial layout of the flow at commit 5056192,
before the layouts of the run table.

The first global route of the clock tree database ran with the platform's
reserve of 25% on every layer. It ended with 470 tracks over the reduced
capacity on 445 gcell edges, all of them horizontal::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              651262        157791           24.23%             1 /  0 / 34
    M4              837824        370144           44.18%             2 /  0 / 90
    M6              684860        331430           48.39%             2 /  0 / 346
    Total          4943509       1732780           35.05%             5 /  0 / 470

Binned by 10 um, the overflow forms a band from x = 110 to 160 um over nearly
the full height, with the most at (120, 110), inside the first pair of queue
columns. That band is where the pack's four 512-bit outputs cross into the
queue, whose registers fill the east half below and between the queue macros.
Over a macro M1 to M4 are blocked, so M6 is the only layer across it. The
congestion report showed M6 gcells over the queue macros with a capacity of
one or two tracks::

    violation type: Horizontal congestion
        comment: capacity:1 usage:2 congestion:1
        bbox = (119.7000, 107.1600) - (120.2700, 107.7300) on Layer -

These rows lie under the M8 straps. The macro grid's M5 straps, 2.16 um
apart, each rise to M8 through a stack of cuts as tall as the 1.6 um strap, and
the M6 piece of every stack closed all M6 tracks beneath the strap along the
macro. The same stacks of the core grid cost M6 about 7% of its tracks
everywhere, on top of the platform's reserve.

Two changes followed, each for its own cause:

- The macro grid's stacks to M8 are held to four rows of cuts, which leaves
  most M6 tracks under the strap open. Each macro keeps about twenty stacks a
  net for its 2 mW.
- The reserves are set by what each layer has to carry in detailed routing:
  25% on M2, where cell pins are reached, 20% on M3, 15% on M4 and M5, and 10%
  on M6 and M7, which serve only via landings.

==========================================  ==========  ============  =========
Global route of the clock tree database     Overflow    Edges over    M6 part
==========================================  ==========  ============  =========
platform reserves                           470         445           346
four-row macro stacks                       313         297           149
four-row stacks and layer reserves          3           3             2
after repair on routed wires                2           2             0
==========================================  ==========  ============  =========

The two edges left are over by one track each at (128.3, 63.3) and
(134.0, 68.1), where the pack meets the queue south of the first queue column,
and raw tracks remain free in both. Lowering the M6 reserve to 0 took the
overflow to one edge on M2 in the same place, which we did not keep, since it
left M6 nothing for via landings. The detailed router then closed with no
violation in 27 s. The router's own estimate of what detailed routing can fill
went from 105% at its tightest, in the lower window channel, to 119% over the
first queue column, because the smaller reserves let more wires into the
gcells over the macro.

Setup at global route after repair was +14.5 ps. A cure at the source would be
fewer wires across the boundary, for example the queue's collecting registers
moved west of the queue columns, which is a floorplan change.
