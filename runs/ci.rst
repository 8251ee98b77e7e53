Continuous integration time
===========================

CI ran its eight steps one after the other and took 23 minutes before line
and branch coverage joined the bench step, and 25 minutes (1,487 s) after.
The steps fall into four groups that share nothing: the top's bench run,
the partition's bench run, the partition's flow through placement with its
equivalence, early sign-off and floorplan checks, and the top's early run
with the model tests. ``make ci`` now runs the four groups side by side, each
at its pinned thread count (sign-off at 4 cores twice, the router at 4
threads), and prints each step's time.

A clean clone of commit b3922c5 with an empty HOME ran ``.ci/run`` in
806 s, beside a whole sign-off run of the top on the same machine:

===================================  ======
step                                 time
===================================  ======
bench-soldotna_ec                    802 s
bench-ec_port                        402 s
early-ec_port                        81 s
early-soldotna_ec                    59 s
build/ec_port/equiv/place/pass       18 s
place-ec_port                        15 s
model-test                           4 s
check-floorplan                      2 s
===================================  ======

::

    8 passed, 0 failed
    ci exit 0 after 806 s

The top's bench step (bench, mutants and coverage of the whole design) sets
the time; the other groups end within 7 minutes.

Release 1.1
-----------

CI now runs the benches of release 1.1 (the ECO configurations, on the
patched copy of the sources) in place of release 1.0's, and the top's early
group also synthesizes the changed partition and proves it equal to its RTL.
A clean clone of commit f13a599 with an empty HOME ran ``.ci/run`` in
1,254 s, beside the clean release build of the same commit, which held four
to eight cores throughout:

=====================================  ======
step                                   time
=====================================  ======
bench-soldotna_ec_eco                  1247 s
bench-ec_port_eco                      1073 s
early-ec_port                          132 s
early-soldotna_ec                      83 s
build/eco/ec_port/equiv/synth/pass     20 s
build/ec_port/equiv/place/pass         17 s
place-ec_port                          15 s
model-test                             5 s
check-floorplan                        4 s
=====================================  ======

::

    9 passed, 0 failed
    ci exit 0 after 1254 s

The two bench steps grew with the drops and wrap runs, which the mutant and
coverage checks repeat. The run missed the aim of 20 minutes by 54 s on the
loaded machine; no run on an idle machine was made.

Release 1.2
-----------

CI runs release 1.1's testbench (the locked bench and its patch) on release 1.2's RTL at both levels, in
place of the ECO configurations. A clean clone of commit 0792056 with an empty HOME ran ``.ci/run`` in
918 s, beside the clean release build of the same commit (its partition's whole sign-off run) and a
rebuild of the development layouts:

=====================================  ======
step                                   time
=====================================  ======
bench-soldotna_ec                      914 s
bench-ec_port                          814 s
early-ec_port                          68 s
early-soldotna_ec                      54 s
build/ec_port/equiv/place/pass         16 s
place-ec_port                          14 s
model-test                             3 s
check-floorplan                        3 s
=====================================  ======

::

    8 passed, 0 failed
    ci exit 0 after 918 s

The run is within the aim of 20 minutes on a loaded machine. The proof against release 1.1's
synthesized partition (``make build/ec_port/equiv/release-1.1/pass``) is not in CI, because it unpacks
release 1.1's commit from the repository's history, which a shallow checkout would not hold.

A second clean clone, of commit e1ad242 (release 1.2 with the survivors' proofs and the rebuild
recipe of earlier releases, neither of which CI runs), with an empty HOME ran ``.ci/run`` at a lower
scheduling priority (``nice -n 10``) beside two whole rebuilds of earlier releases (``make
signoff-1.0`` and ``make signoff-1.1``, load average 12 to 13 on 15 cores). It passed in 1,279 s, 79 s
over the aim, which this run does not meet on that load:

=====================================  ======
step                                   time
=====================================  ======
bench-soldotna_ec                      1,274 s
bench-ec_port                          1,151 s
early-ec_port                          101 s
early-soldotna_ec                      82 s
build/ec_port/equiv/place/pass         16 s
place-ec_port                          12 s
model-test                             4 s
check-floorplan                        2 s
=====================================  ======

::

    8 passed, 0 failed

Release 1.3
-----------

A clean clone of commit 90c3d0a failed both bench steps in 116 s: both bench groups made the testbench
copy in ``build/src`` at once, and one removed the folder while the other filled it. ``make ci`` now
makes the copy before the groups start (commit d524dce). A clean clone of that commit, with an empty
HOME, ran ``make ci`` at ``nice -n 10`` beside the release run of release 1.3 and a sign-off run of the
metal-only trial (load average about 14 on 15 cores). It passed in 1,138 s, within the aim:

=====================================  ======
step                                   time
=====================================  ======
bench-soldotna_ec                      1,136 s
bench-ec_port                          988 s
early-ec_port                          107 s
early-soldotna_ec                      102 s
build/ec_port/equiv/place/pass         27 s
place-ec_port                          19 s
model-test                             5 s
check-floorplan                        5 s
=====================================  ======

::

    8 passed, 0 failed

Release 1.3.1
-------------

Release 1.3.1's bench adds a run and work to two others, and a clean clone of commit aed078a, with an
empty HOME, ran ``make ci`` at ``nice -n 10`` beside the release run's top sign-off and ``--release``
runs: 8 passed in 1,575 s. A clean clone of commit 6ee3dcb at normal priority beside the top's
``--release`` run (load average about 9 on 15 cores) took 1,531 s. In both, each bench group's bench
check finished its compiles within 6 minutes and then waited 12 minutes for its runs, behind the coverage
build and the mutants in the sign-off's job pool of 4. CI's two bench groups now run the sign-off at 6
cores each (``CI_CORES``, commit 054dd91).

.. table:: CI from clean clones, release 1.3.1: 6ee3dcb at 4 cores, then 054dd91 at 6 cores beside
   the top's ``--release`` run and later

   =====================================  ============  ============  ============
   step                                   6ee3dcb       054dd91       054dd91,
                                                        beside        later
   =====================================  ============  ============  ============
   bench-soldotna_ec                      1,526 s       1,268 s       1,104 s
   bench-ec_port                          1,341 s       988 s         839 s
   early-ec_port                          77 s          101 s         106 s
   early-soldotna_ec                      62 s          64 s          68 s
   build/ec_port/equiv/place/pass         15 s          16 s          16 s
   place-ec_port                          12 s          13 s          10 s
   model-test                             3 s           4 s           8 s
   check-floorplan                        3 s           7 s           6 s
   whole run                              1,531 s       1,274 s       1,109 s
   =====================================  ============  ============  ============

::

    8 passed, 0 failed

The third run, of the same commit at normal priority, started while the top's ``--release`` run was in its
DRC check for about 13 more minutes and then had the machine alone (load average 1.2 at its end). It
passed in 1,109 s, within the aim of 20 minutes. The second, beside that run's earlier checks at a load
average of 10 to 13, took 1,274 s.

Release 1.4
-----------

CI runs the partition probe and its bad case in the group of the model's tests, and its bench groups now
take the testbench copy as made once before them (``TB_READY``). Two earlier runs failed: one of commit
1c7a5f2 in both bench steps, because the sign-off's design check allows at most 12 bench runs and the
bench had 15, and one of 06c1efd in the top's bench step after 1 s, because both bench groups wrote the
copy's stamp at once and one of them found the new stamp already moved. A clean clone of commit f63c32a
with an empty HOME then ran ``.ci/run`` at nice 10 beside the release run's sign-off of the partition
(load average 14 to 17):

=====================================  ============
step                                   f63c32a
=====================================  ============
bench-soldotna_ec                      1,457 s
bench-ec_port                          1,245 s
early-ec_port                          87 s
early-soldotna_ec                      57 s
build/ec_port/equiv/place/pass         18 s
place-ec_port                          14 s
port-probe                             6 s
model-test                             3 s
check-floorplan                        5 s
port-probe-bad                         2 s
whole run                              1,462 s
=====================================  ============

::

    10 passed, 0 failed
    ci exit 0 after 1462 s

It took 24.4 minutes, over the aim of 20, at lower priority beside a sign-off run. No run at normal
priority on an idle machine was made for release 1.4.

Release 1.5
-----------

CI runs the partition's pin-level bench inside the partition's bench step, whose mutant and coverage
checks count it. Three runs came before the last: one of commit 1a53f5e was stopped by hand once its
probe bad case was seen to fail at its patch (the head's flag had been renamed, fixed in 26bd25b); one of
26bd25b passed 9 steps and failed the partition's bench step on its mutant check (80%, 24 of 30); the
pin-level bench of cb9f7fb and 59cbdd2 answers that. A clean clone of commit 59cbdd2 with an empty HOME
then ran ``.ci/run`` at nice 10 beside three sign-off runs (load average up to 30):

=====================================  ============
step                                   59cbdd2
=====================================  ============
bench-soldotna_ec                      2,631 s
bench-ec_port                          2,402 s
early-ec_port                          414 s
early-soldotna_ec                      231 s
build/ec_port/equiv/place/pass         72 s
place-ec_port                          32 s
port-probe                             20 s
model-test                             18 s
check-floorplan                        17 s
port-probe-bad                         7 s
whole run                              2,638 s
=====================================  ============

::

    10 passed, 0 failed
    ci exit 0 after 2638 s

It took 44.0 minutes, over the aim of 20, at lower priority on an overloaded machine. No run on an idle
machine was made for release 1.5.

Release 1.6
===========

A clean clone of commit 8b20ad5 (the code of release 1.6's commit ecbd5c0, with later records) and an
empty HOME ran ``.ci/run`` at nice 10 from 07:15 UTC, beside the last minutes of the release run's top
sign-off and then on an idle machine. By 08:02 eight steps had passed (early-ec_port, early-soldotna_ec,
place-ec_port, build/ec_port/equiv/place/pass, model-test, port-probe, port-probe-bad, check-floorplan),
and both bench steps had passed their lock, design, bench and coverage checks; their mutant checks were
still running when the session stopped, so the run has no total and no time. On the release run's draws,
which these steps repeat, the mutant checks fail (partition 80.0%, top 83.3%, at least 85%), so the two
bench steps are expected to fail and CI with them until the survivors have better tests or proofs.

Release 1.8.1
=============

A clean clone of commit 2fcccd9 (the code of release 1.8.1, the CI change for KLayout's module among it)
ran ``.ci/run`` with an empty HOME and a bare environment (PATH, PYTHON_EXE, FLOW_HOME and PDK_ROOT) from
20:28 UTC on 2026-12-30, on a machine idle but for it. Both bench steps ended SIGNOFF PARTIAL with their
5 checks passed (the partition's mutants at 2,649 s, the top's at 2,702 s); the other nine steps, the via
enclosure check's bad case among them (2 s), passed::

    11 passed, 0 failed
    ci exit 0 after 2713 s

It took 45.2 minutes, over the aim of 20; the two bench steps' mutant checks take nearly all of it.
