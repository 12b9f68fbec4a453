==========================
Medora-TRF interface
==========================

This document gives what is seen at the ports of ``medora_trf`` and what a
testbench can check there. The function and the number formats are in the
Medora-TRF block specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - clock and timing
   * - clk
     - in
     - 1
     - west
     - 962 MHz (1039 ps in the constraints); 1002 MHz (998 ps) in release 2.0
   * - rst_n
     - in
     - 1
     - west
     - asynchronous, active low, at least 4 clk cycles
   * - cluster_valid, cluster_data
     - in
     - 1, 128
     - north
     - clk, 470 ps input delay
   * - cluster_ready
     - out
     - 1
     - north
     - clk, 470 ps output delay
   * - track_valid, track_data
     - out
     - 1, 256
     - south
     - clk, 420 ps output delay
   * - track_ready
     - in
     - 1
     - south
     - clk, 420 ps input delay
   * - scan_clk
     - in
     - 1
     - west
     - 100 MHz, asynchronous to clk
   * - scan_en, test_mode
     - in
     - 1, 1
     - west
     - static in each mode; 0 in functional operation
   * - scan_in
     - in
     - 16
     - west
     - scan_clk, 4 ns
   * - scan_out
     - out
     - 16
     - west
     - scan_clk, 4 ns; 0 in the RTL, chain outputs after scan insertion

Every input goes straight into a register and every output comes from a
register, except that ``cluster_ready`` and ``track_valid`` are also gated by
the synchronized reset.

Handshakes
==========

Both streams transfer a beat on a rising edge of ``clk`` at which valid and
ready are both 1.

The cluster stream is driven by the cluster finder. Once it raises
``cluster_valid`` it must hold the beat until the beat is taken. ``cluster_ready``
may fall in any cycle, and falls while the packet held in the input register
has no room in its track's FIFO. The input register holds two packets, so the
port takes one more beat behind a packet that has no room before
``cluster_ready`` falls. The block accepts at most one packet per cycle.

The track stream is driven by the block. A word, once offered, stays on
``track_data`` with ``track_valid`` at 1 until the merger takes it. The only
exception is a reset, which withdraws it. ``track_ready`` may change in any
cycle.

While the synchronized reset is asserted, ``cluster_ready`` and ``track_valid``
are 0. They are 0 from the second or third ``clk`` edge after ``rst_n`` falls
until after the release, and ``cluster_ready`` rises at the earliest in the
second cycle after the synchronized reset is released. A beat accepted between
the fall of ``rst_n`` and the synchronized reset is discarded.

Output word
===========

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [23:0]
     - y
     - 24-bit signed, 1 pu (2^-5 mm)
   * - [47:24]
     - s
     - 24-bit signed, 2^-16 mm per row
   * - [71:48]
     - c
     - 24-bit signed, 2^-24 mm per row squared
   * - [95:72]
     - z
     - 24-bit signed, 1 pu
   * - [119:96]
     - t
     - 24-bit signed, 2^-16 mm per row
   * - [143:120]
     - P_yy
     - 24-bit signed, 2^-16 mm2
   * - [167:144]
     - P_zz
     - 24-bit signed, 2^-16 mm2
   * - [191:168]
     - chi-square sum
     - 24-bit unsigned, 2^-8
   * - [211:192]
     - charge sum
     - 20-bit unsigned, 8 ADC counts
   * - [219:212]
     - clusters used
     - 8-bit unsigned
   * - [227:220]
     - outliers
     - 8-bit unsigned
   * - [234:228]
     - last row
     - 7-bit unsigned
   * - [235]
     - complete
     - 1 if the track ended on its last cluster, 0 if a new seed closed it
   * - [241:236]
     - track number
     - 6-bit unsigned
   * - [249:242]
     - dropped clusters
     - 8-bit unsigned, saturating
   * - [255:250]
     - unknown packets
     - 6-bit unsigned, saturating

The state, covariance and counts are those of the last update written for the
track, as the block specification defines them. A track that received no
cluster reports its seed. The two counts are those at the cycle in which the
word is loaded into the output register. They include every packet accepted
before the cluster with the last flag (or the closing seed) was accepted, and
no packet accepted at or after the edge that loads the word.

A configuration packet that writes a negative value to a variance or noise
register is accepted like any other configuration packet. Nothing else is seen
at the ports, because no flag, count or output word reports the clamp. It shows
only in the fits that follow, which use zero in place of the written value. This
is the behaviour from release 1.1 on. Release 1.0 stores the value as written.
Release 2.0 runs ``clk`` at 998 ps and behaves at the ports exactly as release
1.1, cycle for cycle.

From release 2.2, a configuration packet that writes the gate (address 11) with
data bit 23 set is accepted and dropped. The gate keeps its value, and the
unknown-packet count in the words that follow goes up by one, saturating at 63,
as for a packet of an unknown type. The count goes up once for each such packet,
in the cycle it is accepted, however long a stall holds it in the input
register. A write with bit 23 clear is stored, and reset clears the gate.
Releases 1.0 to 2.1 store the negative value as written.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - map banks
     - lookup A, lookup B, map write
     - One grant a cycle, decided in that cycle. Lookups A and B have fixed
       slots of the modulo schedule and always win. A map write waits for the
       first cycle with no lookup, then writes all its nodes at once. A lookup
       in the same cycle as a write never occurs. A cluster that is queued or
       in the engine when a map write is accepted can see the old or the new
       nodes, in any mixture of lookups A and B, so that order is free. Every
       lookup of a cluster accepted after the map write sees the new nodes. A
       map write is applied to a known set of clusters only when no cluster is
       queued or in the engine: every seeded track has had its last cluster
       and its word has been taken on the track port.
   * - track store
     - engine read, engine write-back, seed write, output read
     - The engine's read and write-back take fixed slots of the modulo
       schedule. Seed writes and output reads take the other cycles. A track's
       read-out follows its last write-back, and a seed is written only after
       the merger has taken the word of the previous track of its number, so
       no two requesters ever use one track number out of order.
   * - track number
     - seed, clusters, read-out
     - Entries of one track issue in stream order. A seed waits at the head of
       its FIFO until the merger has taken the word of the previous track of
       its number, while other tracks go on issuing. Read-out order among
       tracks is free.
   * - pending queue RAMs
     - push from the front end, pop at issue
     - Entries alternate between the two RAMs. In a cycle where a push and a
       pop need the same RAM, the pop wins and the push waits in a four-entry
       write buffer, which the reservations keep from overflowing. An entry
       can issue only once it is in its RAM.
   * - configuration registers
     - front end writes, engine and scheduler reads
     - Conversion registers (addresses 0 to 4) apply exactly to the packets
       converted after the write. The engine reads each of registers 5 to 14
       once for a cluster, at its own step after issue (the four map registers
       together, for both lookups), and the scheduler reads registers 15 to 19
       when it writes a seed. A cluster or seed that is queued or in the
       engine when one of them is written can see either value, for each
       register on its own. One accepted after the write, once the write's
       own cycle has passed, sees the new value. From release 1.1 a negative write to a variance or noise
       register (addresses 9, 10 and 12 to 19) stores zero, and the clusters
       that see the write use zero. From release 2.2 a write to the gate with
       bit 23 set is refused, so no cluster sees it.
   * - output register
     - finished tracks
     - Round-robin among finished tracks, from the track after the one last
       read out. While the output register is empty, a track is picked two
       cycles after its last write-back, so a track whose last update is
       written back at least II cycles before any other's is read out first.
       Among tracks that finish closer together the order is free. While a
       word waits on the port no track is picked. After the merger takes it,
       the next is picked round-robin among the tracks finished by then.

Throughput
==========

The block is built with four lanes (``LANES = 4``). It takes one cluster every
eight cycles (II = 8) while five or more tracks are ready at each slot. A stream
keeps them ready when its tracks send their clusters in turn, with about twelve
tracks open as in the sustained workload of the testbench. Fewer tracks,
clusters out of turn and seeds that reuse the number of a track still in flight
lose slots, because the port holds a packet whose FIFO is full while other FIFOs
run empty, and a seed waits for the previous word of its number. With six lanes the same holds at one cluster every
five cycles with seven tracks, as the specification's throughput table gives for
every lane count. The sustained workload of the testbench measures the figure
``cycles_per_cluster`` in steady state.
