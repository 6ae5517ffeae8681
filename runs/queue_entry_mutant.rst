Queue entry details: survivor 90 of the mutant check
====================================================

After the bank order (3fda094) and the burst choice (13fdf15), the sign-off's
mutant check still passed but left a fourth control mutant alive::

    PASS  mutants      2 of 2 items passed, 773 s
            note: survivor 90 (control): rtl/tfw_queue.sv:247: u_queue.gen_buffer[2].gen_place[0].gen_slice[0].u_gate.enable
            stuck at 1 in 'slot_load[b][PLACE] && slot_entry[b][PLACE] == 5'(e)', in the logic of
            u_queue.gen_buffer[2].gen_entry[16].u_gate.enable

The mutant drops ``slot_load`` from the clock gate enable of entry 16's
valid bits and skip in buffer 2. Those registers then load in every cycle in
which place 0 names entry 16, which happens whenever the write pointer
stands at 16, and at 15 when the collecting entry closes. The old details
are still needed then only when the queue is full or one entry short of it,
and the change is seen only when the entry being collected has other details
than the oldest one. The entry logic did not change in either commit, so the
mutant is new to the draw and was untested, not hidden by the change.

A probe in a copy of the queue counted the cycles in which the mutant
overwrites details still needed. They occur in ``test=rates``,
``test=stalls`` and ``test=pressure``, but their entries are whole blocks or
one vertex at the same place of every block, and the last value loaded
before the read equals the old one. Side by side with the design, the eleven
runs gave no difference in 37,166 cycles.

We added the bench run ``test=wrap,seed=12`` (3989d16). It moves buffer 2's
write pointer to 16 with one capture and then fills that queue with points of
four components at a 48-byte stride, whose entries take three masks in turn,
while AW and W are held. The RTL is unchanged.

=====================================  ===========================  ============================
Check                                  Before (13fdf15)             After (3989d16)
=====================================  ===========================  ============================
control mutants caught                 16 of 20 (at least 14)       17 of 20
survivors                              90, 93, 97, 101              93, 97, 101
``test=wrap,seed=12`` on the design    none                         ``BENCH PASS``, 512 cycles
same run on the mutant alone           none                         ``BENCH FAIL`` at cycle 423
same run side by side                  none                         differs at cycle 422
=====================================  ===========================  ============================

The mutant's failure is an unexpected write at ``0xd100020010``, dword 4 of
the second capture's first block, whose strobes came from the mask of a later
entry. The run gives the same outcome at seeds 112, 212 and 312. With it the
sign-off's design, bench and coverage checks passed (bench 193 s, coverage 200
s), the run passed in the four-state simulator as well, and the mutant check
passed in 746 s with survivor 90 caught by ``test=wrap,seed=12``. ``make
mutant-proofs`` passed with twelve bench runs in 653 s on one thread, and
``make mutant-proofs-bad`` failed in every expected way, now including the
side-by-side build of survivor 90.

Nothing here was synthesized, routed or run at gate level, because only the
bench changed. The gate-level simulation of the sign-off, which repeats
every bench run on the netlists, has not yet run with ``test=wrap``.
