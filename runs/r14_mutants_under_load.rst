r14: the mutant bar under load
==============================

One sign-off run of the 1.1 configuration on a loaded machine, before r12,
reported 25 of 30 mutants over all modules where every other run reported 26.
Three configurations are now signed off side by side, so we ran sign-off's
mutant check of ``signoff/counter_clear.toml`` alone (``--only mutants
-j 7``) under four conditions on the build of commit 1bef1d1's working tree,
with the 1.1 sources of dd31850, and compared each ``mutants.csv`` with
r12's.

================================================  =======  ===============  ===========
condition                                         time     all modules      control
================================================  =======  ===============  ===========
beside the grade's flow (8 threads), 15 in all    2 m 20   26 of 30         19 of 20
the same and 24 busy loops, about 39 runnable     5 m 11   26 of 30         19 of 20
sign-off pinned to two cores (``taskset``)        5 m 32   26 of 30         19 of 20
``patience = 0.2`` in a scratch configuration     2 m 01   26 of 30         19 of 20
r12, whole sign-off run, nothing else running     14 m 06  26 of 30         19 of 20
================================================  =======  ===============  ===========

Every run drew the same mutants and gave every one the same verdict: the
same four survivors over all modules (0, 7, 18 and 19), three proved
equivalent (14, 21, 28) and one set aside by rule (25). The proofs run under
a CPU-time limit (``prlimit --cpu=15`` and ``--cpu=20`` in each proof's
command file), which the patience setting did not change, so a loaded machine
makes them slower by the clock but gives them the same CPU time. The strict
proof of mutant 25 reached frame 30 and was stopped by that limit in every
run, r12 included (12.4 to 24.8 s by ABC's clock), and the mutant was set
aside by rule each time. Under the heaviest load the proof steps took up to
31 s of wall time against 15 s alone.

The earlier run's 25 is therefore not explained by load on the mutant check.
Its report was not kept, so the mutant that it lost is not known. That run
came while the 1.1 patches were still being written, and a source or bench
state of that time is the remaining explanation. This is not shown.

For the three configurations side by side, ``make signoff`` gives each run
five threads, fifteen in all on this machine, and the grade's configuration
sets ``patience = 2`` so that its tools' time-outs allow for the sharing.
The released configurations are unchanged, and their mutant verdicts did not
move under any of the four conditions above.

In r17 the three configurations were signed off side by side at five threads
each. Their mutant checks took 1,978 to 2,551 s, against 846 s in r12, and
each gave 26 of 30 and 19 of 20 with the verdicts above.
