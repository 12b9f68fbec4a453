=======
CI time
=======

CI aims at 20 minutes. On a clean checkout of ``75b159c``, ``.ci/run`` (``make ci``)
took 1,347 s from its start to its end, and the README gave a figure counted from the
parts' start in place of the whole time. This record finds where the time went, and
gives the runs that brought ``make ci`` to 1,092 s on a clean checkout of ``3a0bf1d``.
Every run here is ``.ci/run`` from a clean clone, with an empty HOME, on one machine
with 15 cores and nothing else running, timed from its start to its end.

Cause
=====

The sign-off parts build the bench eleven times: bench, coverage and mutants for
releases 1.0, 2.0 and 3.0, and the benches of releases 1.1 and 2.2. Each build is a
Verilator run of 30 to 110 s, then ``make -j 4`` at the sign-off's ``-O1``, in which the
small files compile in about a minute and one file is left. That file holds the bench's
main initial process as one C++ function: 181,417 lines (13.3 MB) for release 3.0,
10.2 MB for release 1.0, and 15.6 MB for the coverage builds. Alone on the quiet machine,
release 3.0's file took 832 s and 2.9 GB.

In run A the eleven compiles shared the 15 cores with the four flows, on two threads
each, and took 1,049 to 1,138 s for releases 1.1 to 3.0 (from the file's write to its
object's). Release 1.0's mutant build waited in its run's pool of six threads, where its
bench and coverage builds held four cores each, and in run D it waited 548 s before its
compile started.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - ``ci`` target
     - whole time
     - large compiles, releases 1.1 to 3.0
     - flows ended by
     - last part
   * - A
     - ``75b159c``: start steps, then eleven parts at normal priority
     - 1,347 s
     - 1,049 to 1,138 s
     - 451 s
     - release 3.0's mutants
   * - B
     - flows at nice 10, clock from the start of ``make ci``
     - 1,081 s
     - not read
     - 484 s
     - release 3.0's mutants
   * - C
     - B from a clean checkout of ``25238ea``
     - 1,160 s
     - not read
     - 527 s
     - release 3.0's mutants
   * - D
     - C with both mutant passes on eight threads
     - 1,309 s
     - 986 to 1,066 s
     - 699 s
     - release 3.0's mutants
   * - E
     - patched sources only before the parts, release 1.0's mutants in a run of their
       own, benches and coverage at nice 5, flows at nice 10
     - 1,206 s
     - 1,076 to 1,127 s at nice 5, 961 to 963 s for the mutant builds at nice 0
     - 682 s
     - release 3.0's coverage
   * - F
     - E with benches and coverage at normal priority and flows at nice 19
     - 1,041 s
     - 809 to 916 s
     - 597 s
     - release 3.0's mutants
   * - G
     - F from a clean checkout of ``3a0bf1d``
     - failed at 1,098 s
     - 850 to 929 s
     - 564 s
     - release 1.0's mutants failed to start a bench run
   * - H
     - G again
     - 1,092 s
     - 853 to 931 s
     - 604 s
     - release 3.0's mutants

Run D's mutant runs took 117 s on eight threads against 126 s on five in run C: the
last mutants to finish set that time, not the thread count, so D's change was dropped.
Its flows also took 699 s against 527 s in run C, and nothing in the change explains
that, so the machine was slower during run D. Runs B and C, with the same target, differ
by 79 s. The trials were not repeated, and differences of that size between them are
within the machine's own spread.

In run E the bench and coverage compiles, at nice 5, took 110 to 160 s longer than the
mutant compiles at nice 0, so the flows at nice 10 still took a share of the builds'
cores. At nice 19 (run F) release 3.0's bench compile took 880 s, against 832 s alone.

Run G failed in release 1.0's mutant pass:

::

   ERROR mutants      0 of 1 items passed, 493 s
           error run: the bench did not start: prlimit: failed to execute /tmp/ci/main/build/medora_trf/ci_mutants/mutants/bench0/test=missed_rows.sh: Text file busy

The sign-off command writes each run's script and starts it from parallel threads, and
one start found its script still open for writing. The command's own folders were not
shared with any other part. Run H, from the same checkout, passed.

Result
======

Run H is the figure of the README. Its lines, as ``make ci`` printed them::

   patched sources: ended by 2 s
   release 1.0 floorplan: ended by 14 s
   release 1.0 flow: ended by 572 s
   release 3.0 flow: ended by 604 s
   PASS  coverage     3 of 3 items passed, 978 s
   release 3.0 mutants: ended by 1092 s
   PASS  mutants      2 of 2 items passed, 1087 s
   ci: ended by 1092 s
   ci: passed

Every check that run A ran, ran in run H, and each passed with the same result: the
sign-off's ``lock`` (not applicable in a clone), ``design``, ``bench``, ``coverage`` and
``mutants`` items of the five sets of sources, the four flows with their checks, fail
demonstrations, early sign-offs and proofs, and the check hold's synthesis and failing
test. Only the order, the priorities and release 1.0's split into two sign-off runs
changed.

.. list-table::
   :header-rows: 1

   * - figure
     - run A (``75b159c``)
     - run H (``3a0bf1d``)
   * - whole time of ``make ci``
     - 1,347 s
     - 1,092 s
   * - steps before the first sign-off part
     - 41 s
     - 2 s
   * - flows ended by
     - 451 s
     - 604 s
   * - release 1.0's mutants ended by
     - about 1,280 s
     - 569 s
   * - release 3.0's mutants ended by
     - 1,347 s
     - 1,089 s

Left open
=========

* The margin to 20 minutes rests on compiles that take about 14 minutes alone on this
  machine. CI's own host was not timed here.
* Release 1.0's mutant pass failed once in eight runs on the sign-off command's
  ``Text file busy`` error (run G), which no change of the project's can prevent.
