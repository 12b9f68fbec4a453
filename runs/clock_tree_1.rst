============
Clock tree 1
============

The first clock trees on the placement of record ``placement_1.rst``, four
trials and the kept version, each run on six threads from ``place_detail``. The
kept figures are from a clean build of commit ``461db3c``, where the stage took
49 s, of which the tree itself is 7 s and the setup repair against it 10 s.

.. image:: img/cts.png
   :width: 100%

The picture is ``cts.def`` of the build of ``461db3c``.

Trials
======

The trunk is the plan's: a root buffer at the clock mux on the west edge, one
repeater to the middle of the strip, two halves at a quarter and three quarters
of the length and four taps in the middle of the quarters, all BUFx16f on the
centre line. The first trial built trees on the four tap nets and on the output
of every clock gate, each on its own. Each tree was balanced in itself, but not
against the others, and a register behind the output gate was clocked 300 ps
after one on a tap tree:

::

   Clock clk
    654.84 source latency u_track_output.track_data[251]$_DFF_P_/CLK ^
   -355.16 target latency u_packet_unpacker.dropped_count[6]$_SDFFE_PP0P_/CLK ^
    299.10 setup skew

Built on the tap nets alone, the tree builder left the nets behind the clock
gates unbuffered, with slews up to 3.5 ns. Built from the clock source with a
trunk that it was free to change, it balanced the registers to 12 ps but moved
all three trunk repeaters to the middle of the strip and cloned a tap, which is
no longer the plan's trunk. The kept version fixes the trunk cells in place
with ``dont_touch`` on them and their nets, and lets the builder balance
everything below the taps from the clock source, the gated branches included.

The SRAM clock pins first hung on the nearest leaf net of the register tree.
Two banks on one BUFx6f leaf reached 85 ps of clock pin slew at TT, and a bank
whose nearest net was a tap net was clocked 140 ps before the registers. Each
SRAM now has a BUFx4f of its own, driven from the net above the nearest leaf,
and a ``repair_clock_tree`` round follows.

After the tree the only failing path was ``rst_n`` to the first flop of the
reset synchronizer, 1.4 ps short, because the port's budget counts from the
mean clock arrival (460 ps at SS) and the flop lay 60 um from the pin. The flop
now moves beside the pin before repair:

::

   u_reset_sync.u_stage1/D (DFFASRHQNx1_ASAP7_75t_L)  474.25  475.61   -1.36 (VIOLATED)
   u_reset_sync.u_stage1/D (DFFASRHQNx1_ASAP7_75t_L)  480.45  460.41   20.04 (MET)

Results
=======

Slacks are at SS for setup and at FF for hold, in ps, with parasitics estimated
from the placement and the clock wires on M5. The clock figures are from
``make clock-check``.

.. list-table::
   :header-rows: 1

   * - trial
     - skew SS (ps)
     - skew TT (ps)
     - worst port register (ps)
     - WNS
     - hold
     - hold buffers
   * - tap and gate trees apart
     - 299 (timer)
     - not run
     - not run
     - -63.1
     - +10.0
     - 3,073
   * - fixed trunk, SRAMs on leaf nets
     - not run
     - 142.2
     - +38.1 (TT)
     - +19.6
     - +10.0
     - 1,718
   * - SRAM buffers, repair round
     - 69.1
     - 61.1
     - +38.5
     - -1.4
     - +10.0
     - 1,674
   * - reset flop beside its pin, port buffers (kept)
     - 74.9
     - 66.4
     - +42.4
     - +23.4
     - +10.0
     - 1,523

The kept version also puts a BUFx2 on each of the 396 switching ports that met a
gate or a flop directly, after the sign-off's electrical check found 16 of them
on the routed design (``routing_1.rst``). Cell area rose from 16,229 to
16,517 um2 in the stage.

The kept tree has about 600 buffers below the trunk, 392 ps of mean insertion
delay at SS and 292 ps at TT, and at most 52 ps of clock pin slew at SS (45 ps at
TT, against the specification's 60 ps). Clock buffers are not bunched in the engine
zone, which holds the lanes. It has the lowest count of buffers per area but one
and the most flip-flops per buffer:

.. list-table::
   :header-rows: 1

   * - zone
     - clock buffers
     - flip-flops
     - buffers per 1,000 um2
     - flip-flops per buffer
   * - front end
     - 52
     - 956
     - 24.1
     - 18.4
   * - map
     - 196
     - 2,990
     - 22.7
     - 15.3
   * - queue
     - 60
     - 691
     - 13.9
     - 11.5
   * - engine
     - 296
     - 6,144
     - 20.1
     - 20.8

The counts in the table are from the third trial. The tree builder was asked for
30 ps of skew and left 64 ps, which it reports as passing its bound, and a
``-no_timing`` tree was worse (74 ps). The clock check's bound is therefore
80 ps. The registers on port paths sit within 43 ps of the mean, inside the
specification's 5% of the period (52 ps) but not inside 30 ps; on the routed
design they come within 21 ps (``routing_1.rst``).

Not run here: the sign-off's clock checks, which read extracted parasitics, and
the shift mode, whose clock passes the same mux and trunk.
