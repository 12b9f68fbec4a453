=============
Design review
=============

The plan was reviewed twice, and the speed grade's plan once, by reviewers who
had no part in it and were given only the requirements and the plan. Each finding below gives the failing case
they showed, its severity, the fix now in the specification and the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With one cluster a cycle arriving, about twelve clusters are accepted
       before a registered ``cluster_ready`` falls, and find no queue entry.
     - serious
     - Each packet reserves its entries when it is accepted, and
       ``cluster_ready`` falls while the held packet has no room.
     - ``test=queue_full``: no cluster lost or duplicated
   * - 2
     - A push and a pop need the same single-port queue RAM in one cycle.
     - serious
     - The pop wins and the push waits in a four-entry write buffer that the
       reservations keep from overflowing.
     - ``test=queue_full`` and ``test=random``; RTL assertion on the write
       buffer in ``pending_queue``
   * - 3
     - The gate compared a corrected cluster with a prediction taken into
       measured coordinates, giving a false residual of 20 mm in a distorted
       region.
     - serious
     - The queue holds the measured cluster. Lookup A corrects it at its
       measured position for the gate, and lookup B gives the displacement at
       the predicted position for the measurement.
     - every bench run is bit-exact against the model on a map with large
       displacements, outlier count included
   * - 4
     - A cluster on row 43 after row 41 was updated against a prediction for
       row 42, a 2 mm error at slope 0.2.
     - serious
     - Each update predicts from the stored row to the cluster's own row.
     - ``test=missed_rows``, bit-exact
   * - 5
     - In-order issue gave one cluster per 30 cycles for one track, and a seed
       waiting for read-out stopped every track.
     - serious
     - 64 per-track FIFOs of eight entries, round-robin issue among ready
       tracks, and a seed blocks only its own track.
     - ``test=workload``, which fails if the block falls behind one cluster
       every eight cycles; ``test=queue_full`` fails unless 60
       clusters of two other tracks enter while twelve seeds wait for
       read-out
   * - 6
     - A registered ``cluster_ready`` stays high for up to three edges after
       reset arrives, so transfers complete into logic about to be reset.
     - serious
     - Superseded by finding R1 of the second review. The ports are gated by
       the synchronized reset, and a beat accepted before it takes effect is
       discarded with the rest of the traffic, as the interface document
       states.
     - ``test=reset``
   * - 7
     - Functional outputs in ``shift``, scan outputs in ``func`` and ``rst_n``
       in both modes were unconstrained.
     - serious
     - Every port is constrained in both modes, and ``rst_n`` is bounded by a
       maximum delay with its hold check removed.
     - early sign-off in both modes in CI
   * - 8
     - A seed overtook the last cluster of the previous track of its number
       and deadlocked the queue. A map write one beat after a cluster reached
       the grant first.
     - serious
     - Seeds and clusters enter their track's FIFO from one in-order front
       end. Map writes against queued clusters are order-free, and
       configuration writes apply to clusters converted after them.
     - ``test=seeds``; the interface document's map-write rule
   * - 9
     - After a reset, or when the cluster finder never sends a last cluster,
       the track table and track store disagree or a seed waits forever.
     - serious
     - Clusters for tracks that are not open are dropped and counted. A seed
       for an open track closes it, and it is sent out with complete = 0.
     - ``test=reset``, ``test=seeds``, ``test=errors``
   * - 10
     - A general update needs 38 products, so six lanes give II = 7.
     - serious
     - Products by the row distance run on narrow scalers. The lanes carry 29
       full-width products, listed in the specification.
     - the lane-conflict assertion in ``kalman_engine``; ``test=workload``
   * - 11
     - The engine zone held two thirds of the cells at 62% of its free area
       before scan and repair.
     - serious
     - Zones reset from the unit areas, none above 65% before scan and repair.
     - the floorplan check in CI (zone densities after placement)
   * - 12
     - With one bump row, IR drop depends on the bump phase: 1.4% at one
       phase and 4.0% 2 um away, against 2.4%.
     - serious
     - Superseded by finding R2 of the second review.
     - see R2
   * - 13
     - The loop undercounted the prediction and the map bin of the predicted
       position.
     - minor
     - The loop table holds 31 cycles, and at least seven tracks interleave.
     - RTL assertion on every update's loop length (40 cycles) in
       ``kalman_engine``
   * - 14
     - A map write used the grant but wrote one bank, so banks were not busy
       every cycle in the power virus.
     - minor
     - A map write writes up to three nodes in different banks at once.
     - ``test=virus``, which fails below 99% of bank cycles taken, three
       banks a write; every run loads its map three nodes a packet and reads
       it back bit-exact; ``test=errors`` for two nodes in one bank
   * - 15
     - Configuration writes applied at decode reached the engine before
       clusters already in the pipeline.
     - minor
     - A conversion register applies to clusters converted after the write.
       Registers 5 to 19 are order-free for clusters already queued or in the
       engine.
     - ``test=config_after_cluster``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An asynchronous reset assertion reaches the bank address and
       write-enable registers at different times around one edge, so a map
       write can capture the enable but not the address and write a wrong
       node. The same edge reaches the port gates at any point in the cycle.
     - serious
     - The reset synchronizer samples both assertion and release, and only
       its last flip-flop drives the functional resets and the port gates, as
       timed ``clk`` paths. The minimum reset length is four cycles.
     - ``test=reset``; the sign-off crossing check on ``rst_n``
   * - R2
     - The drop is met only at one bump phase, which the package, not the
       block, decides. The same layout is used 36 times.
     - serious
     - The M8 and M9 grid is sized for the worst phase of each rail, and IR is
       run at the worst phases, not at one chosen map.
     - the IR estimate at placement and the sign-off ir check
   * - R3
     - Seeds took cluster issue slots, so 151 issues for a track of 150
       clusters give 5.03 cycles per cluster against 5.0.
     - serious
     - Seeds are written in free track-store cycles and take no issue slot.
     - ``test=workload`` with continuous seeding, which fails if the block
       falls behind one cluster every eight cycles
   * - R4
     - An empty queue does not make a map update safe, because clusters are
       still in the engine.
     - serious
     - The safe point is queue and engine both empty, which the user sees when
       every seeded track has had its last cluster and its word has been
       received.
     - the specification's Reset section and the interface document's
       map-bank rule; the bench writes maps that change results only at that
       point, and ``test=order`` writes the map while a cluster is in the
       engine and accepts any of the four mixtures of old and new nodes in
       lookups A and B

Review of the 1002 MHz speed grade
==================================

The speed grade (release 2.0) was reviewed before its work began by one
reviewer who had no part in its plan, against the requirements, the plan, both
limits files and the work order, for ordinary operation, limits and mode
changes, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Built in release 1.1's patched copy, with a change of its own as a
       second patch there, the grade would make 1.1's equivalence and RTL
       checks compare 1.1's netlist with changed RTL, or apply the clamp patch
       twice and have it rejected.
     - serious
     - The grade has its own copy of release 1.0's sources in its own build
       folder (``build/medora_trf_1002``), with the clamp patch applied and any
       patch of its own after it (``speed/speed.mk``).
     - ``make signoff``, which builds the grade first and then rebuilds
       releases 1.0 and 1.1 byte-identical and signs both off (sign-off 8,
       runs/speed_signoff.rst)
   * - 17
     - The plan let the power grid change, but release 1.0's abstract gives the
       M8 and M9 straps as the VDD and VSS pins, so an extra top strap gives a
       part that does not drop in while every check passes.
     - serious
     - M8, V8 and M9 stay as in release 1.0, and the grid may change only on
       M7 and below. The grade's LEF is held against release 1.0's committed
       abstract by ``[[rebuilt]]``, and ``[frozen]`` keeps ports, pins, pin
       order, outline and the layers M8, V8 and M9. At about 43.4 mW the drop
       rises only to about 1.6%.
     - the grade's ``rebuilt``, ``frozen`` and ``ir`` checks (run record
       "Sign-off 10")
   * - 18
     - The locked pending list had not been written with the bench and patch
       it belongs to, so the bench would not have been locked.
     - serious
     - The bench, the clamp patch and a pending list of one row ``*`` are
       locked, and a trial list with rows under both names passes the lock.
     - the ``lock`` check of every run
   * - 19
     - The start was taken from release 1.0's +32.3 ps, about -9 ps at 998 ps,
       where release 1.1's +30.0 ps gives about -11 ps. On ASAP7 the gap
       between global-route and routed slack is larger than the gap to close,
       so trials judged at global route alone cannot be ranked.
     - minor
     - The first trial is carried through routing and extraction to measure
       that offset, later trials are judged at global route with it, and the
       chosen one is confirmed routed.
     - runs/speed_plan.rst and runs/speed_trial_1.rst
   * - 20
     - CI, near 20 minutes with one flow and one proof, gains a second flow,
       proof, early run and mutant pass, about 35 to 40 minutes in series.
     - minor
     - The two flows and proofs run side by side on their own share of the
       cores, and CI is measured on a clean checkout at the first landing with
       the split recorded. The grade's mutant pass runs as a sign-off run of
       its own, since in one run's core pool its bench build waited for two
       others (``022e5e2``).
     - CI time and split in the README
   * - 21
     - The limits called ``cells`` a ceiling, where the size check allows 1.5
       times it. The 962 MHz limits have the same wording.
     - minor
     - The grade's limits are corrected. The released limits cannot change, so
       the documents give the real ceiling, 150,000 cells for every release.
     - the size check's figure in runs/speed_signoff.rst

Found in sign-off
=================

This case was not found by a review but by a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - ``make grade-signoff`` built the grade's layout but not release 1.0's
       final DEF, which the grade's ``[frozen]`` table compares with. On a clean
       checkout the frozen check could not start, and sign-off 9 (``478ac7d``)
       ended with that check in error while its other 28 checks passed.
     - serious
     - ``grade-signoff-inputs`` depends on release 1.0's final layout
       (``f3999f6``), so that every target that signs off the grade builds the
       DEF first.
     - sign-off 10 (run record "Sign-off 10"), a ``make signoff`` from an empty
       build folder, in which the grade's frozen check runs with the other checks

Review of the spare-cell base and the metal-only ECO
====================================================

The plan for releases 2.1 and 2.2 (the architecture's section "Spare cells and a
metal-only ECO") was reviewed before its work began.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - Spare flip-flops placed before scan stitching are scan flops, so the
       stitch puts them in the chains while their scan enable stays tied low.
       In shift they load their tied data input, and every chain that crosses
       a spare loses the bits above it.
     - serious
     - The spare stage connects each spare flop's scan enable to ``scan_en``
       and its clock to ``clk``'s tree, and leaves its scan input to the
       stitching (``flow/spare.tcl``).
     - ``make spare-ci`` runs the scan shift simulation through all 16 chains
       of release 2.1's stitched netlist, with the 41 spare flops in them, and
       ``spare-scan-fails``, which ties ``spare_07_sdfh_0``'s scan enable low
       and must see chain 2 fail (it does: "15 passed, 1 failed"); on the routed
       netlists of releases 2.1 and 2.2, 16 of 16 chains shift in sign-off 11.
   * - 24
     - The refusal written as address decode and bit 23 counts without
       acceptance (a stalled write counts each cycle, an idle head counts to
       63), ORing it into the increment net after saturation wraps 63 to 0, and
       gating the enable net that holds ``~rst_n`` keeps reset from clearing
       the gate.
     - serious
     - The RTL follows the plan: ``refused`` is the accepted write of address
       11 with bit 23 set, the gate's clock-gate enable is ``(write &
       ~head[23]) | ~rst_n`` and the increment is ``(is_unknown | refused) &
       ~&unknown_count`` (``eco/negative_gate.patch``).
     - the bench test ``negative_gate`` at seeds 1 and 2: a refused write held
       by a stall, an idle stream after two refused writes, refused writes at a
       count of 63 beside unknown packets, writes of +, - and + back to back, a
       reset with the head slot's bit 23 set and a refused write in the first
       cycle after reset; it fails on release 2.1's RTL (``make
       eco2-test-fails``), and passes on the final netlist in sign-off 11's
       ``gatesim``.
   * - 25
     - Release 2.0's recovery step took paths down to 25 ps, a spare gate 25
       um from its load costs 60 to 90 ps at SS, and the recovery would also
       shrink the spare gates.
     - serious
     - The recovery skips every cell that is kept from repair, the spare gates
       among them, and keeps 100 ps on the fan-in of the front end, the
       scheduler and the output (``spare/settings/repair.tcl``). The ECO is
       timed on the global routes, and a miss stays listed.
     - run record "Release 2.1: spare-cell base", section Control units'
       slack; run record "Release 2.2: metal-only ECO", which gives the ECO's
       slack at global route and after extraction
   * - 26
     - CI ends near 20 minutes, and release 2.2's patched bench adds a compile
       beside the others.
     - minor
     - Release 2.1 shares release 2.0's bench. Release 2.2's test reuses the
       bench's tasks and runs in a process of its own. Called from the main
       process, it grew that process's C++ file from about 180,000 to 238,009
       lines, and CI's release 2.2 part ended by 2,142 s (``0e4dac0``). In its
       own process the largest file is 181,408 lines, and the sign-off's compile
       took 958 s on three jobs beside other runs.
     - CI time and split in the README

Found in release 2.2's tries
============================

This case was not found by a review but by release 2.2's timing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - Release 2.2's metal fix was taken from a resynthesis of the patched RTL,
       which rebuilt the unknown count's whole next state: 48 spare gates in
       chains of 10 to 12 across about 120 um, and -357.8 ps of setup at SS on
       ``unknown_count[5]`` with nine spare inputs over the slew limit (try 4).
     - serious
     - The change is cut by hand at the existing enables: the gate clock gate's
       enable and the count's enable, found by query from named objects, with
       five spare gates (``eco/negative_gate_cut.tcl``). The same sign-off probe
       then reads +71.5 ps at the worst count bit.
     - sign-off 11's ``slack`` and ``equiv`` on release 2.2 (run record
       "Sign-off 11"), and ``make eco2-equivalence`` with its failing case
       ``make eco2-equivalence-fails``

Review of the low-power base
============================

The plan for release 3.0 (the architecture's section "Low-power base") was
reviewed before its work began.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - The levers' aims added up to about 1.17 mW against the 1.58 mW asked, and
       the largest pool, about 1,800 per-track flops clocked every cycle in the
       pending queue, the unpacker and the scheduler, was not among them.
     - serious
     - Each track's state in the three units gets a clock gate of its own
       (``lowpower/track_clock_gates.patch``, 192 gates over 1,664 flops), and
       the aims were set again from release 2.2's measurement before the first
       trial, 2.34 mW in all.
     - run record "Release 3.0: power of release 2.2, before any change"
       (``make register-groups``, ``make power-groups``, the closed-gate
       evidence and the expected savings); the sign-off's ``power_mw`` goal on
       release 3.0 (run record "Release 3.0: low-power base trials")
   * - 29
     - Operand isolation was a lever, but the lanes' operands are already held
       when a lane has no product, and both the virus and the workload fill
       every issue slot.
     - serious
     - Dropped. The workload's aim is the same 8% as the virus's, from the
       gating and tree levers.
     - ``make lp-workload-power`` against ``make eco2-workload-power`` (run
       record "Release 3.0: low-power base trials")
   * - 30
     - An enable built from a register or one level of logic shuts out the
       per-track enable, a six-bit compare and a valid bit.
     - minor
     - Each enable is timed to its own gate's clock arrival and must keep 100
       ps of setup slack at SS.
     - ``make lp-gate-slack``, which fails below 100 ps
       (``lp-gate-slack-fails`` shows it), on release 3.0's routed database
   * - 31
     - The 23.26 mW called fixed SRAM power holds about 0.35 mW of read-bus
       switching, which follows placement.
     - minor
     - The fixed part is the SRAMs' specified power, 22.915 mW, and the read
       buses are a movable group of their own.
     - the SRAM rows of ``make power-groups`` for releases 2.2 and 3.0

Finding on the test procedure
=============================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - The shift procedure of the integration notes (section Test), entered with
       clusters in the engine, stopped an RTL simulation on the engine's
       issue-order assertion, during the shift and again in the first ``clk``
       edges after it, before the synchronized reset had acted. The other
       functional assertions were enabled by the synchronized reset alone.
     - minor
     - Every functional assertion is held off from power-up, and from any cycle
       with ``scan_en`` or ``test_mode`` at 1, until the synchronized reset has
       acted (``eco/check_hold.patch``, applied first to every release's
       sources). No synthesized netlist changes.
     - ``test=reset``, which ends with the procedure and fails without the hold
       (``make check-hold-fails``); ``make check-hold-synth``; sign-off 12

Finding on continuous integration
=================================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - ``make ci`` took 1,347 s on a clean checkout of ``75b159c``, over the
       20-minute aim, and the README gave a time counted from the parts' start
       with another limit in the aim's place. The four flows shared the cores
       with the eleven bench builds, whose last compile sets the time, and
       release 1.0's mutant build waited in its run's core pool.
     - minor
     - The flows run at nice 19, the sign-off parts start as soon as the
       patched sources are written, and release 1.0's mutant pass is a sign-off
       run of its own (``make ci-mutants``). ``make ci`` prints each part's end
       and its whole time, counted from its start.
     - CI time and split in the README; run record "CI time"

Coverage of the findings
========================

Each row was checked against the committed bench (``0aeefb8``), the RTL
assertions and the sign-off configuration, and every named run is one of the
twelve runs of ``design.json``. Every run compares each track word with the
model, counts included.

The workload run sends one cluster every eight cycles after its first burst,
so its figure ``cycles_per_cluster`` reads that pace. What shows that the block
keeps the pace is the run's own failure on a cluster accepted after the next
one is due, or on a lag from last cluster to word that grows by more than 96
cycles across the window.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - rows
     - what was read
   * - 1, 2, 5
     - ``test_queue_full`` (held packets with the merger stalled, clusters of
       tracks 20 and 21 entering while twelve seeds wait, a seed one entry short
       in every queue), ``test_random``, the write-buffer assertion in
       ``pending_queue`` and ``test_workload``
   * - 3, 4, 15
     - ``setup`` and ``smooth_node`` (y and z displacements up to 511 pu),
       ``check_word``, ``test_missed_rows`` (row steps up to five) and
       ``test_config_after_cluster``
   * - 6, 9, R1
     - ``test_reset``, ``stale_and_restart``, the reset checks of the port
       monitor, ``test_seeds``, the stray clusters of ``test_errors`` and the
       item ``synchroniser/rst_n`` of the sign-off's crossings check
   * - 7
     - the ``ci`` target (early sign-off on the ``scan_stitch`` layout) and the
       modes ``func`` and ``shift`` of the sign-off configuration
   * - 8
     - ``test_seeds``, which plays ``test_seed_after_last`` and then
       ``test_seed_live``
   * - 10, 13
     - the lane-claim and loop-length assertions in ``kalman_engine``
       (``LOOP_BOUND`` = 40), ``test_workload`` and ``test_virus``
   * - 11
     - the zone-density item of the floorplan check (limit 65%), run by the
       ``ci`` target at ``scan_stitch``
   * - 12, R2
     - the ``ir-estimate`` target and the sign-off's ir check
   * - 14
     - ``test_virus``, ``write_map`` and the map-write passes of
       ``test_errors``
   * - R3
     - ``workload_stream`` and ``workload_refill`` (a new seed as each track
       ends) and the pace and lag checks of ``test_workload``
   * - R4
     - ``map_write_round``, the mixture check in ``check_word``, the waits
       for a safe point before the other map writes, and the checks that the
       lookups of ``test_workload`` and ``test_virus`` never touch the nodes
       those runs rewrite
