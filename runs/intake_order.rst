Intake order: beats that wait only for the words that name their slot
=====================================================================

The bench at 3ce8a77 met the workload's rate but missed the rate goal of
every topology that brings new vertices each word: points, lists, line strips
and short strips. Each miss had the same cause. A varying beat waited in the
intake until assembly had finished every older topology word, whether or not
that word named the beat's slot. The beats of the next word and the
primitives of the last one then took turns, about 8 cycles each a word::

    MISS rate_list_n16 7.90 cycles against the goal of 6.00
    MISS rate_points_n8 2.17 cycles against the goal of 1.00

The window ownership rules only need the beat to wait for an older word that
names its slot. We changed the intake to that rule (b812932):

- Assembly decodes the slots of each accepted index word into a 32-bit mask
  (``word_slots``), and the intake keeps the masks of up to three unfinished
  words in order. A beat is held while one of the words ahead of it, as many
  as its tag, names its slot.
- The held slots of the last cycle are checked as well as those of this
  cycle. A step that puts a held vertex into a primitive drops it from
  ``held_slot`` on the edge that sends its use, and the use reaches the idle
  test one edge later, so without the extra check a strip vertex could be
  written under the triangle that reads it.

The message model took both rules first, each with a failure run that must
fail (``head_compare`` and ``held_check``); ``make model`` passed with 3.9
million states in 98 s. The bench, coverage and mutant checks passed.

===================  =========  ==========  ======
Bench run ``rates``  Before     After       Goal
===================  =========  ==========  ======
strip, n = 4         2.01       1.01        1
points, n = 8        2.17       1.06        1
line strip, n = 24   4.00       3.00        3
list, n = 16         7.90       5.35        6
strip, n = 16, gaps  5.12       5.12        4.69
workload             2.99       2.99        3
===================  =========  ==========  ======

Synthesis at b812932 gives 88,628 cells (87,031 at the first synthesis,
8760e07), and its estimate still meets 709 ps with 5 ps to spare. Three
misses stay listed in ``signoff/pending``. The points figure is a matter of
where the measurement window falls: the port takes a beat on every cycle, and
the window starts and ends part way through 16-beat bursts.
