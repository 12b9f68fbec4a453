==============================
Medora-TRF block specification
==============================

Medora-TRF refits the tracks of one TPC sector. It receives a 128-bit packet
stream from the cluster finder, corrects every cluster for space-charge
distortion with a trilinear lookup in a 2,048-node displacement map, refits
each track with a fixed-point Kalman filter, and sends each fitted track to the
track merger as one 256-bit word. The block is flat, runs at 962 MHz in ASAP7,
and holds about 50,000 cells and 12 SRAM macros. The heavy-ion reconstruction
processor carries 36 copies, one for each sector.

The ports, handshakes and every place where requests can meet are specified in
the Medora-TRF interface document. This document gives the function, the number
formats, the pipeline, the floorplan and the clocking. The bit-exact reference
model (``model/trf_model.sv``) implements the arithmetic of this document.

Function
========

The stream carries four packet types. A seed opens a track, a cluster adds a
measurement to it, a configuration packet writes one register, and a map write
sets up to three nodes of the displacement map.

The packet unpacker decodes each packet in stream order. Seeds and clusters are
converted to sector-local coordinates and written into their track's FIFO in
the pending queue, a seed as two entries and a cluster as one. The refit
scheduler issues the head of one ready track every II cycles to the Kalman
engine. For each cluster the engine reads the track's state and covariance from
the track store, predicts them to the cluster's pad row, takes the measured
position through the map (lookup A) and the predicted position through the map
(lookup B), gates the cluster, updates the track and writes it back. A cluster
with the last flag finishes its track, and the track output unit reads the
track out to the merger and frees its number.

Tracks are numbered 0 to 63. Entries of one track are processed in stream
order. Tracks are independent, so the order in which different tracks are
updated or sent out is free.

Packet formats
==============

Bits [127:125] of every packet give its type. Fields not listed are ignored.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - packet
     - entries used
   * - 0
     - seed
     - 2
   * - 1
     - cluster
     - 1
   * - 2
     - configuration register write
     - 0
   * - 3
     - map write
     - 0
   * - 4 to 7
     - unknown: dropped and counted
     - 0

.. list-table:: Seed packet (type 0)
   :header-rows: 1

   * - bits
     - field
     - format
   * - [124:119]
     - track number
     - 6-bit unsigned
   * - [117:111]
     - pad row
     - 7-bit unsigned, 0 to 127
   * - [110:99]
     - pad
     - 12-bit unsigned, LSB 1/16 pad
   * - [98:85]
     - time
     - 14-bit unsigned, LSB 1/16 time bin
   * - [84:61]
     - slope s (dy per row)
     - 24-bit signed, LSB 2^-16 mm per row
   * - [60:37]
     - slope t (dz per row)
     - 24-bit signed, LSB 2^-16 mm per row
   * - [36:13]
     - curvature c (d2y per row squared)
     - 24-bit signed, LSB 2^-24 mm per row squared

.. list-table:: Cluster packet (type 1)
   :header-rows: 1

   * - bits
     - field
     - format
   * - [124:119]
     - track number
     - 6-bit unsigned
   * - [118]
     - last flag
     - 1 on the track's last cluster
   * - [117:111]
     - pad row
     - 7-bit unsigned
   * - [110:99]
     - pad
     - 12-bit unsigned, LSB 1/16 pad
   * - [98:85]
     - time
     - 14-bit unsigned, LSB 1/16 time bin
   * - [84:69]
     - charge
     - 16-bit unsigned ADC counts

.. list-table:: Configuration packet (type 2)
   :header-rows: 1

   * - bits
     - field
   * - [124:117]
     - register address
   * - [23:0]
     - data; a register of width W takes bits [W-1:0]

.. list-table:: Map write packet (type 3)
   :header-rows: 1

   * - bits
     - field
   * - [124:123]
     - node count n, 0 to 3; nodes 0 to n-1 are written
   * - [122:82]
     - node 0: index [122:112], dx [111:102], dy [101:92], dz [91:82]
   * - [81:41]
     - node 1, same layout
   * - [40:0]
     - node 2, same layout

The nodes of one map write are written in the same cycle. Nodes in different
banks are the intended use. Where two written nodes of one packet fall in the
same bank, the node with the higher number is written and the other is lost. A
count of 0 writes nothing.

Configuration registers
=======================

Every register is cleared by reset. Writes to other addresses are ignored. The
conversion registers (0 to 4) are read by the packet unpacker and apply to every
packet converted after the write. The others are read by the engine once for a
cluster, each at its own step after issue, and the seed variances by the
scheduler when it writes a seed, so a cluster or seed already queued or in the
engine when one of them is written can see either value, for each register on
its own.

The variance and noise registers (r_y, r_z, q_ms, q_s0, q_c and p0_y to p0_t,
addresses 9, 10 and 12 to 19) never hold a negative value. A write whose data
has bit 23 set stores zero in them, and every later fit uses zero. A write of
zero or of a positive value, up to 2^23 - 1, is stored as written. This holds
from release 1.1 (ECO 1). Release 1.0 stores the value as written in every
register, so a negative variance or noise term reaches the fit there. The
conversion and map registers store a negative value as written, because they
are positions and offsets, which are negative in normal use.

The gate (address 11) is a bound on the chi-square and never holds a negative
value from release 2.2 on. A write to it whose data has bit 23 set is refused.
The packet is accepted and dropped, the gate keeps its value, and the
unknown-packet count goes up by one, as for a packet of an unknown type. A write
with bit 23 clear is stored as written, and reset clears the gate as it clears
every register. Releases 1.0 to 2.1 store a negative gate as written. It makes
every cluster after the first an outlier, which writes back the prediction P''
without a gain, so it cannot turn a variance negative.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - use
   * - 0
     - pad_pitch
     - 12 unsigned, LSB 2^-8 mm
     - pad to y
   * - 1
     - y0_base
     - 24 signed, pu
     - y of pad 0 on row 0
   * - 2
     - y0_step
     - 16 signed, LSB 2^-4 pu per row
     - change of that origin per row
   * - 3
     - v_drift
     - 16 unsigned, LSB 2^-12 mm per time bin
     - time to z
   * - 4
     - z0
     - 24 signed, pu
     - z at time 0
   * - 5
     - ymap_min
     - 24 signed, pu
     - y of map bin 0
   * - 6
     - ymap_scale
     - 16 unsigned
     - map y bins per pu, times 2^24
   * - 7
     - zmap_min
     - 24 signed, pu
     - z of map bin 0
   * - 8
     - zmap_scale
     - 16 unsigned
     - map z bins per pu, times 2^24
   * - 9
     - r_y
     - 24 signed, LSB 2^-16 mm2
     - measurement variance in y, a negative write stores 0
   * - 10
     - r_z
     - 24 signed, LSB 2^-16 mm2
     - measurement variance in z, a negative write stores 0
   * - 11
     - gate
     - 24 signed, LSB 2^-4
     - chi-square bound of the gate, a write with bit 23 set is refused from
       release 2.2
   * - 12
     - q_ms
     - 24 signed
     - scattering noise per unit of curvature squared, a negative write stores 0
   * - 13
     - q_s0
     - 24 signed, P_ss units per row
     - slope noise floor, a negative write stores 0
   * - 14
     - q_c
     - 24 signed, P_cc units per row
     - curvature noise, a negative write stores 0
   * - 15 to 19
     - p0_y, p0_s, p0_c, p0_z, p0_t
     - 24 signed, covariance units
     - seed variances, a negative write stores 0

Number formats
==============

The position unit (pu) is 2^-5 mm. Every value that passes through a lane is a
24-bit two's-complement integer.

.. list-table:: Track parameters
   :header-rows: 1

   * - name
     - meaning
     - LSB
   * - y, z
     - position on the track's current pad row
     - 2^-5 mm (1 pu)
   * - s, t
     - dy and dz per pad row
     - 2^-16 mm per row
   * - c
     - d2y per pad row squared
     - 2^-24 mm per row squared

The covariance of the y block (y, s, c) and of the z block (z, t) is stored as
nine elements. Element P_ab has the LSB 2^(F_a + F_b), with F_y = F_z = -8,
F_s = F_t = -14 and F_c = -18, so P_yy has LSB 2^-16 mm2.

The operators below are used throughout.

.. list-table::
   :header-rows: 1

   * - operator
     - definition
   * - sat24(v)
     - v clamped to [-2^23, 2^23 - 1]
   * - rnd(v, n)
     - (v + 2^(n-1)) >> n for n > 0, arithmetic shift; v for n = 0
   * - lane(a, b, c, n)
     - sat24(c + rnd(a * b, n)), a full-width lane product
   * - lanesub(a, b, c, n)
     - sat24(c - rnd(a * b, n)), a full-width lane product
   * - nar(a, k, n)
     - sat24(rnd(a * k, n)), a narrow product where k is a row distance, its
       square, or a displacement
   * - sum
     - a sum of several terms is formed exactly and saturated once with sat24

Coordinate conversion
=====================

The packet unpacker converts the pad and time of seeds and clusters with the
conversion registers. Shifts are arithmetic and round toward minus infinity.

::

   y = sat18( ((pad * pad_pitch) >> 7) + y0_base + ((row * y0_step) >> 4) )
   z = sat18( ((time * v_drift) >> 11) + z0 )

sat18 clamps to [-2^17, 2^17 - 1]. The engine sign-extends y and z to 24 bits.

Pending queue entries
=====================

.. list-table:: Cluster entry
   :header-rows: 1

   * - bits
     - field
   * - [63]
     - 0 (cluster)
   * - [62]
     - last flag
   * - [61:56]
     - track number
   * - [55:49]
     - pad row
   * - [48:31]
     - y, 18-bit signed pu
   * - [30:13]
     - z, 18-bit signed pu
   * - [12:0]
     - charge[15:3]

.. list-table:: Seed entries
   :header-rows: 1

   * - entry
     - bits
     - field
   * - first
     - [63], [62]
     - 1, 0
   * - first
     - [61:56], [55:49]
     - track number, pad row
   * - first
     - [48:31], [30:13]
     - y, z as for a cluster
   * - first
     - [12:0]
     - s[12:0]
   * - second
     - [63], [62]
     - 1, 1
   * - second
     - [61:51]
     - s[23:13]
   * - second
     - [50:27]
     - t
   * - second
     - [26:3]
     - c

Displacement map
================

The map holds 2,048 nodes, 16 row bins by 16 y bins by 8 z bins. Node index
n = {r[3:0], y[3:0], z[2:0]}. The node lies in bank {r[0], y[0], z[0]} at
address {r[3:1], y[3:1], z[2:1]}, so the eight corners of any cell lie in eight
different banks. Each bank is one 256x32 SRAM. A word holds dx in [9:0], dy in
[19:10] and dz in [29:20], each 10-bit signed. dy and dz have the LSB 1 pu. dx
is the radial displacement in pad rows, with the LSB 2^-10 row. Bits [31:30] are
written as 0. The map is defined on undistorted positions: a cluster produced at
the true position p is measured at p + d(p).

Map coordinates
---------------

A position (row, y, z) has the map coordinates

::

   u_r = min(row * 32, 3839)
   u_y = clamp(((y - ymap_min) * ymap_scale) >> 16, 0, 3839)
   u_z = clamp(((z - zmap_min) * zmap_scale) >> 16, 0, 1791)

with y, z and the minima as 24-bit signed values, and an arithmetic shift. The
cell is u >> 8 and the fraction is u & 255 on each axis, so the cell is at most
14 in r and y and 6 in z.

Interpolation
-------------

For each of the three components, the corner values are widened to 14 bits as
v = d * 16, and seven interpolations are made:

::

   lerp(a, b, f) = a + (((b - a) * f + 128) >> 8)
   four along z: V(i,j) = lerp(v(i,j,0), v(i,j,1), f_z)
   two along y:  W(i)   = lerp(V(i,0), V(i,1), f_y)
   one along r:  X      = lerp(W(0), W(1), f_r)
   result:       D      = (X + 8) >> 4

v(i,j,k) is the corner at cell + (i, j, k) in (r, y, z). Every lerp stays within
its two inputs, so no saturation is needed. D has the same format as the stored
component.

Correction
----------

A measured cluster (y_m, z_m) is corrected with a displacement D = (Dx, Dy, Dz)
and the predicted slopes s' and t':

::

   corr_y = sat24(y_m - Dy + nar(s', Dx, 21))
   corr_z = sat24(z_m - Dz + nar(t', Dx, 21))

The last term moves the cluster back along the track from its displaced radius
to the pad row.

Refit update
============

A cluster on row r1 updates a track stored at row r0. Let d = r1 - r0 (signed,
-127 to 127), d2 = d * d and a = abs(d).

Prediction
----------

State, with narrow products by d and d2:

::

   y' = sat24(y + nar(s, d, 11) + nar(c, d2, 20))
   s' = sat24(s + nar(c, d, 8))
   c' = c
   z' = sat24(z + nar(t, d, 11))
   t' = t

Covariance, first F P and then (F P) F^T, with the conversion shifts 6 (s to y),
11 (c to y, including the factor 1/2 of d2) and 4 (c to s):

::

   A_yy = sat24(P_yy + nar(P_ys, d, 6) + nar(P_yc, d2, 11))
   A_ys = sat24(P_ys + nar(P_ss, d, 6) + nar(P_sc, d2, 11))
   A_yc = sat24(P_yc + nar(P_sc, d, 6) + nar(P_cc, d2, 11))
   A_ss = sat24(P_ss + nar(P_sc, d, 4))
   A_sc = sat24(P_sc + nar(P_cc, d, 4))
   P'_yy = sat24(A_yy + nar(A_ys, d, 6) + nar(A_yc, d2, 11))
   P'_ys = sat24(A_ys + nar(A_yc, d, 4))
   P'_yc = A_yc
   P'_ss = sat24(A_ss + nar(A_sc, d, 4))
   P'_sc = A_sc
   P'_cc = P_cc
   A_zz  = sat24(P_zz + nar(P_zt, d, 6))
   A_zt  = sat24(P_zt + nar(P_tt, d, 6))
   P'_zz = sat24(A_zz + nar(A_zt, d, 6))
   P'_zt = A_zt
   P'_tt = P_tt

Process noise, with two lane products:

::

   m  = lane(c', c', 0, 22)
   q  = lane(m, q_ms, 0, 6)
   w  = sat24(q + q_s0)
   P''_ss = sat24(P'_ss + nar(w, a, 0))
   P''_tt = sat24(P'_tt + nar(w, a, 0))
   P''_cc = sat24(P'_cc + nar(q_c, a, 0))

Every other element of P'' equals that of P'.

Gate and measurement
--------------------

Lookup A takes the measured position (r1, y_m, z_m) through the map and gives
D_A. Lookup B takes the predicted position (r1, y', z') and gives D_B.

::

   S_y = sat24(P''_yy + r_y)          S_z = sat24(P''_zz + r_z)
   yA  = corr_y with D_A              zA  = corr_z with D_A
   ray = sat24(yA - y')               raz = sat24(zA - z')
   gy  = lane(ray, ray, 0, 0)         gz  = lane(raz, raz, 0, 0)
   hy  = lane(gate, S_y, 0, 10)       hz  = lane(gate, S_z, 0, 10)
   outlier = (gy > hy) or (gz > hz)

The first cluster after a seed has no prediction to trust: it is never an
outlier, and its measurement is (yA, zA). Every other cluster is measured as
(corr_y, corr_z) with D_B.

::

   ry = sat24(ym - y')                rz = sat24(zm - z')

Reciprocal
----------

iy = recip(S_y) and iz = recip(S_z), with the LSB 2^-14 mm^-2. For S <= 0 the
result is 2^23 - 1. Otherwise:

::

   k  = position of the most significant 1 of S (0 to 22)
   m  = S << (22 - k)                     (bit 22 set)
   y0 = T[m[21:15]], T[i] = floor(2^24 / (257 + 2i))
   p  = m * y0
   e  = (2^39 - p) >> 20
   r  = (y0 * e) >> 10
   v  = r << (6 - k)                      for k < 6
   v  = r >> (k - 6)                      for k >= 6
   recip(S) = min(v, 2^23 - 1)

The shifts truncate. A Newton step never lands above the reciprocal of its
operand, whatever the seed, so recip(S) never exceeds the exact reciprocal.

Reciprocal accuracy
-------------------

With S in its LSB of 2^-16 mm2 and the result in 2^-14 mm^-2, the exact
reciprocal is 2^30 / S, and the relative error of recip is
recip(S) * S / 2^30 - 1. The table gives its worst value for every position k
of the most significant 1 of S, taken over every positive S. It also gives by
how many LSB the result can fall below the best result that does not exceed
2^30 / S, which is min(floor(2^30 / S), 2^23 - 1). The table was made by
``make recip-accuracy``, which runs the reference model's recip on all
2^23 - 1 positive codes (bench ``tb/recip_accuracy.sv``). The run fails when an
error exceeds the value in this table or when any result exceeds 2^30 / S.

Below k = 7 the exact reciprocal lies above 2^23 - 1 and the result is held
there, so the error is that of the clamp. Every error is zero or negative. From
k = 7 to 12 the single Newton step sets it. Above that the truncation to the
result's LSB takes over, because at k = 22 the result is only 128 to 256 LSB.
The best result would err by up to 7752 ppm at k = 22 and 122 ppm at k = 16,
and from k = 15 up the result is never more than one LSB below it. The values
are rounded away from zero to 0.1 ppm (or 0.01%), and these are the bounds the
run checks.

.. list-table::
   :header-rows: 1

   * - k
     - S
     - worst relative error
     - at S
     - LSB below the best
   * - 0
     - 1
     - -99.22%
     - 1
     - 0
   * - 1
     - 2 to 3
     - -98.44%
     - 2
     - 0
   * - 2
     - 4 to 7
     - -96.88%
     - 4
     - 0
   * - 3
     - 8 to 15
     - -93.76%
     - 8
     - 0
   * - 4
     - 16 to 31
     - -87.51%
     - 16
     - 0
   * - 5
     - 32 to 63
     - -75.01%
     - 32
     - 0
   * - 6
     - 64 to 127
     - -50.01%
     - 64
     - 0
   * - 7
     - 128 to 255
     - -18.0 ppm
     - 129
     - 149
   * - 8
     - 256 to 511
     - -18.1 ppm
     - 258
     - 75
   * - 9
     - 512 to 1023
     - -18.3 ppm
     - 516
     - 38
   * - 10
     - 1024 to 2047
     - -18.8 ppm
     - 1032
     - 19
   * - 11
     - 2048 to 4095
     - -18.8 ppm
     - 2064
     - 9
   * - 12
     - 4096 to 8191
     - -19.7 ppm
     - 4256
     - 5
   * - 13
     - 8192 to 16383
     - -23.5 ppm
     - 8897
     - 2
   * - 14
     - 16384 to 32767
     - -36.0 ppm
     - 31102
     - 2
   * - 15
     - 32768 to 65535
     - -66.2 ppm
     - 63497
     - 1
   * - 16
     - 65536 to 131071
     - -129.2 ppm
     - 130561
     - 1
   * - 17
     - 131072 to 262143
     - -250.8 ppm
     - 261122
     - 1
   * - 18
     - 262144 to 524287
     - -494.0 ppm
     - 522244
     - 1
   * - 19
     - 524288 to 1048575
     - -980.4 ppm
     - 1044488
     - 1
   * - 20
     - 1048576 to 2097151
     - -1956.5 ppm
     - 2097145
     - 1
   * - 21
     - 2097152 to 4194303
     - -3909.9 ppm
     - 4194289
     - 1
   * - 22
     - 4194304 to 8388607
     - -7816.2 ppm
     - 8388577
     - 1

Because recip(S) never exceeds 2^30 / S and S_y is at least P''_yy when r_y is
not negative, the gain Ky is at most one (2^22), and P+_yy = P''_yy (1 - Ky) is
never negative when P''_yy is not. The same holds for Kz and P+_zz. A negative
r_y or r_z would give a gain above one with any reciprocal, because S would then
be below P''. From release 1.1 the registers cannot hold a negative value (see
Configuration registers). Release 1.0 stores a negative write as written, so
there a non-negative r_y and r_z is a rule of the configuration, which the block
does not enforce. ``make recip-posterior`` checks P+_yy and P+_zz, as the reference model
computes them, for every code of P'' with r = 0, 1, 655, 9,600, 32,768 and
2^23 - 1. None is negative where P'' is not, and none exceeds P''.

Gains, update and chi-square
----------------------------

::

   Ky = lane(P''_yy, iy, 0, 8)        Kz = lane(P''_zz, iz, 0, 8)
   Ks = lane(P''_ys, iy, 0, 14)       Kt = lane(P''_zt, iz, 0, 14)
   Kc = lane(P''_yc, iy, 0, 14)

   y+ = lane(Ky, ry, y', 22)          z+ = lane(Kz, rz, z', 22)
   s+ = lane(Ks, ry, s', 11)          t+ = lane(Kt, rz, t', 11)
   c+ = lane(Kc, ry, c', 7)

   P+_yy = lanesub(Ky, P''_yy, P''_yy, 22)
   P+_ys = lanesub(Ky, P''_ys, P''_ys, 22)
   P+_yc = lanesub(Ky, P''_yc, P''_yc, 22)
   P+_ss = lanesub(Ks, P''_ys, P''_ss, 16)
   P+_sc = lanesub(Ks, P''_yc, P''_sc, 16)
   P+_cc = lanesub(Kc, P''_yc, P''_cc, 16)
   P+_zz = lanesub(Kz, P''_zz, P''_zz, 22)
   P+_zt = lanesub(Kz, P''_zt, P''_zt, 22)
   P+_tt = lanesub(Kt, P''_zt, P''_tt, 16)

   uy = lane(ry, ry, 0, 0)            uz = lane(rz, rz, 0, 0)
   cy = lane(uy, iy, 0, 16)           cz = lane(uz, iz, 0, 16)

chi-square has the LSB 2^-8.

Write-back
----------

.. list-table::
   :header-rows: 1

   * - field
     - outlier
     - otherwise
   * - state
     - y', s', c', z', t'
     - y+, s+, c+, z+, t+
   * - covariance
     - P''
     - P+
   * - row
     - r1
     - r1
   * - clusters used
     - unchanged
     - plus 1, saturating at 255
   * - outliers
     - plus 1, saturating at 255
     - unchanged
   * - chi-square sum
     - unchanged
     - plus cy + cz, saturating at 2^24 - 1
   * - charge sum
     - unchanged
     - plus the entry's charge, saturating at 2^20 - 1
   * - first
     - 0
     - 0
   * - complete
     - the cluster's last flag
     - the cluster's last flag

A seed writes y and z from its conversion (sign-extended), s, t and c from the
packet, its row, the diagonal covariance (p0_y, p0_s, p0_c, p0_z, p0_t) with
zero off-diagonal elements, first = 1, complete = 0 and zero counts.

Lane operations
===============

One update issues 29 full-width products to the lanes, so II = ceil(30 / LANES)
leaves one spare slot at six lanes.

.. list-table::
   :header-rows: 1

   * - group
     - products
     - count
   * - process noise
     - m, q
     - 2
   * - gate
     - gy, gz, hy, hz
     - 4
   * - gains
     - Ky, Ks, Kc, Kz, Kt
     - 5
   * - state update
     - y+, s+, c+, z+, t+
     - 5
   * - covariance update
     - the nine P+ elements
     - 9
   * - chi-square
     - uy, cy, uz, cz
     - 4
   * - total
     -
     - 29

The narrow products run on row-distance scalers beside the lanes: four in the
state prediction (by d and d2), fifteen in the covariance prediction, three in
the process noise (by a), and four in the two corrections (by Dx). A narrow
operand is at most 14 bits wide (d2), against 24 for a lane.

.. include:: schedule.rst

Refit loop
==========

The loop runs from the cycle in which the scheduler issues a cluster to the
first cycle in which the track's updated words can be read from the track
store. It starts when the engine takes the cluster at issue. The time that the
cluster spends in the front end and the pending queue before that is outside
it. Its bound is 40 cycles. The plan's budget is below; the engine's own
cycle count for each LANES is in the section Modulo schedule.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - issue, queue and track-store read
     - 2
   * - prediction to the cluster's row, with the map coordinates of the
       predicted position
     - 5
   * - lookup B: hop to map fetch, grant, bank read, gather
     - 4
   * - interpolation
     - 5
   * - hop back, measurement, residuals
     - 2
   * - reciprocals
     - 5
   * - gains
     - 3
   * - state and covariance update
     - 3
   * - merge and write
     - 2
   * - total
     - 31

S does not depend on the measurement, so the reciprocals and gains can run in
the shadow of lookup B, and lookup A runs in the shadow of the prediction.

Scheduling
==========

Each track has a FIFO of eight entries in the pending queue. An issue slot
comes every II cycles. At a slot the scheduler issues, round-robin from the
track after the one last issued, the head of a track whose head is a cluster
entry, whose previous update has been written back, and whose seed has been
written. A slot with no such track is lost.

The candidates of a slot are the tracks that qualify a fixed number of cycles
before it. A cluster for an idle track becomes a candidate a fixed number of
cycles after it is accepted, the same for every track, as long as no entry is
popped in between. Of two clusters accepted in turn for two idle tracks, the
second therefore never becomes a candidate before the first, and the issue
order between them follows from the round-robin rule alone.

Seeds take no issue slot, because they use no lane and no map lookup. When a
track's head is a seed with both entries present, the scheduler waits until the
merger has taken the word of the previous track of that number, then pops both
entries and writes the seed into the track store in a free track-store cycle. One
seed is handled at a time: from one seed's write into the track store to the
next takes at least six cycles (the candidate's check, the pop of both entries,
the queue read and the write request), and more where the launch meets an issue
pick or the write waits for a free track-store cycle. The output reads out one
track at a time, at least seven cycles a word with the merger ready (pick,
track-store request, two read cycles, offer, free and settle). At five to eight
lanes, where II is six to four, the rates of the table below therefore need
tracks of two or more clusters.

Throughput
----------

A track can issue again at the first slot that the scheduler can fill after its
update is written back. The scheduler needs four cycles from the completion to
the next issue (arbitration in two stages, the queue read and the registered
issue), so each track issues at most once every P = II * ceil((L + 4) / II)
cycles, where L = 31 is the loop length. With n ready tracks interleaved the
block takes max(II, P / n) cycles per cluster.

.. list-table::
   :header-rows: 1

   * - LANES
     - II
     - P
     - tracks for full rate
     - clusters per second at 962 MHz
   * - 4
     - 8
     - 40
     - 5
     - 120 M
   * - 5
     - 6
     - 36
     - 6
     - 160 M
   * - 6, 7
     - 5
     - 35
     - 7
     - 192 M
   * - 8
     - 4
     - 36
     - 9
     - 240 M

One track alone gets one cluster every P cycles.

The 1002 MHz speed grade (release 2.0) has the same RTL, four lanes and the
same cycle counts, so it takes one cluster every eight cycles, 125 M clusters
per second, and its refit loop is the same 31 cycles (30.9 ns against 32.2 ns at
962 MHz).

Track store and output
======================

The track store holds two 64x256 macros, the state word and the covariance
word of each track number.

.. list-table:: State word
   :header-rows: 1

   * - bits
     - field
   * - [23:0], [47:24], [71:48]
     - y, s, c
   * - [95:72], [119:96]
     - z, t
   * - [126:120]
     - row
   * - [128]
     - first
   * - [129]
     - complete
   * - [137:130]
     - clusters used
   * - [145:138]
     - outliers
   * - [169:146]
     - chi-square sum
   * - [189:170]
     - charge sum
   * - other
     - 0

.. list-table:: Covariance word
   :header-rows: 1

   * - bits
     - element
   * - [23:0], [47:24], [71:48]
     - P_yy, P_ys, P_yc
   * - [95:72], [119:96], [143:120]
     - P_ss, P_sc, P_cc
   * - [167:144], [191:168], [215:192]
     - P_zz, P_zt, P_tt
   * - other
     - 0

The output word is defined in the interface document. A finished track is read
out in a free track-store cycle and its number is freed when the merger accepts
the word.

Errors
======

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - cluster for a track number with no open track
     - dropped at the front end and counted in the dropped-cluster count
   * - seed for an open track
     - accepted. When it reaches the head of the FIFO, the previous track of
       that number is closed and sent out with complete = 0, then the seed is
       applied
   * - unknown packet type
     - dropped and counted in the unknown-packet count
   * - write to the gate (address 11) with data bit 23 set
     - from release 2.2, dropped and counted in the unknown-packet count, and
       the gate keeps its value. Releases 1.0 to 2.1 store the value
   * - map write with two nodes in one bank
     - the higher node is written

A track is open at the front end from the acceptance of its seed to the
acceptance of its cluster with the last flag. The dropped-cluster count
saturates at 255 and the unknown-packet count at 63. Both are cleared only by
reset. A refused gate write counts once, when it is accepted, however long a
stall holds it in the input register.

Reset
=====

``rst_n`` is asynchronous and active low. The reset synchronizer samples it with
two flip-flops on ``clk``, so both assertion and release are synchronous, and
its output alone resets the functional registers (synchronously) and gates
``cluster_ready`` and ``track_valid``. All reset paths are timed ``clk`` paths.
The assertion is synchronized as well as the release, because an asynchronous
assertion reaching the map banks' address and write-enable registers at
different times around one edge could write a wrong node.

The reset takes effect two or three ``clk`` edges after ``rst_n`` falls. A beat
accepted in that time is discarded with everything else in flight. ``rst_n``
must stay low for at least 4 ``clk`` cycles: one cycle for a late sample, two
for the synchronizer, and one edge with the synchronized reset asserted. The
ports accept and offer nothing while the synchronized reset is asserted, and
``cluster_ready`` rises at the earliest in the second cycle after it is
released.

A reset clears the track tables, the queue pointers, the counts, the
configuration registers and every valid bit. The map, queue and track-store
macros keep their contents. After a reset the configuration registers must be
written again. The map need not be, except after power-up or a scan shift. A
cluster for a track seeded before the reset is dropped and counted.

A map update applies to a known set of clusters only when no cluster is queued
or in the engine. The user sees that point when every seeded track has had its
last cluster and its word has been received on the track port.

Clocking and test
=================

``clk`` runs every register and macro. In test mode the ``clock_mux`` at the
root selects ``scan_clk`` (100 MHz, asynchronous to ``clk``), so each mode has
exactly one live clock.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clock
   * - func
     - 0
     - 0
     - clk, 1039 ps (998 ps in the 1002 MHz speed grade)
   * - shift
     - 1
     - 1
     - scan_clk, 10 ns

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. They gate pipeline stages by their valid bit,
configuration registers by their write and the output register by its load.
Full scan is inserted after the floorplan: every flip-flop except the two of
the reset synchronizer lies in one of 16 chains, stitched by placement and
ending at the west edge. ASAP7's scan flip-flop has only an inverted output, so
chains invert.

Per-track clock gates
---------------------

From release 3.0 on, the per-track state of the pending queue, the unpacker and
the scheduler is gated track by track. Each track has one gate in each of the
three units, 192 gates in all, and each gate opens in the cycle in which its
track's state can change and in every cycle of reset, since the registers
behind it clear synchronously. A gate that is open in a cycle in which nothing
changes is harmless, because the registers then load their own value, so an
enable may be wider than the exact condition where that keeps it off a slow
path. Like every other gate, each has its test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - gate
     - registers of track t
     - flops
     - enable
   * - ``u_pending_queue.g_track[t].u_track_gate``
     - ``write_pointer[t]``, ``read_pointer[t]``, ``stored_count[t]``,
       ``seed_slots[t]``
     - 18
     - a push, pop or store of track t, or reset
   * - ``u_packet_unpacker.g_reserve[t].u_reserve_gate``
     - ``reserved_count[t]``, ``open_tracks[t]``
     - 5
     - a seed or cluster packet of track t at the head (accepted or not), a pop
       of track t, or reset
   * - ``u_refit_scheduler.g_table[t].u_table_gate``
     - ``busy[t]``, ``live[t]``, ``finished_tracks[t]``
     - 3
     - bit t of the issue, done, seed, free, complete or close mask, or reset

The queue's head flags ``head_cluster[t]`` and ``head_seed[t]`` stay on the free
clock, since they follow the track's state one cycle late and a gate for them
would need an enable from the cycle before. The gates change no register's
value in any cycle, so the function, the refit loop and the bank grant are
those of release 2.2.

Units
=====

Every unit is one module in one file. Inside the block, ``rst_n`` of a unit is
the synchronized reset (active low, synchronous), and ``scan_en`` goes to the
test enable of every clock gate.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - front end
     - ``packet_unpacker``
     - input register, decode, configuration registers, conversion, track
       open table, counts, queue reservation, map-write hand-over
   * - pending queue
     - ``pending_queue``
     - 64 FIFOs of 8 entries on two ``sram_256x64``, write buffer
   * - scheduler
     - ``refit_scheduler``
     - issue slots, round-robin, track table, seed writes, read-out requests
   * - Kalman engine
     - ``kalman_engine``
     - slot registers, modulo schedule, narrow scalers, operand routing,
       write-back
   * - lanes
     - ``multiply_lane`` x LANES
     - lane(a, b, c, n) and lanesub in three stages
   * - reciprocal
     - ``reciprocal_unit`` x 2
     - recip(S) in five stages
   * - map fetch
     - ``map_fetch``
     - hop register, bank addresses, three-way grant, map writes, gather
   * - map banks
     - ``sram_256x32`` x 8
     - one node parity each
   * - interpolator
     - ``trilinear_interpolator``
     - 21 lerps, one lookup a cycle, five stages
   * - track store
     - ``track_store``
     - two ``sram_64x256``, engine slots, seed writes and read-out in free
       cycles
   * - output
     - ``track_output``
     - read-out of finished tracks, output register
   * - wrappers
     - ``clock_gate``, ``clock_mux``, ``reset_sync``, ``sram_256x32``,
       ``sram_256x64``, ``sram_64x256``
     - kit cells and macros

Unit boundaries
---------------

All signals are registered at their source unless stated. A transfer with valid
and ready takes place on the rising edge at which both are 1.

.. list-table:: Configuration bus
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``cfg[479:0]``
     - front end to engine, scheduler
     - register i at ``cfg[24*i +: 24]``, zero- or sign-extended to 24 bits
       by its format

.. list-table:: Map write
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``map_write_valid``, ``map_write_ready``
     - front end to map fetch
     - handshake; map fetch holds one write until a cycle with no lookup
   * - ``map_write_packet[124:0]``
     - front end to map fetch
     - bits [124:0] of the map-write packet

.. list-table:: Issue and completion
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``issue_valid``
     - scheduler to engine
     - one cycle; only in cycles whose distance from the previous issue is a
       multiple of II
   * - ``issue_track[5:0]``, ``issue_entry[63:0]``
     - scheduler to engine
     - the track and its cluster entry, with ``issue_valid``
   * - ``done_valid``, ``done_track[5:0]``, ``done_complete``
     - engine to scheduler
     - one cycle, in the cycle after the write-back was presented to the track
       store; a read presented from this cycle on sees it.
       ``done_complete`` is the cluster's last flag

.. list-table:: Lookups
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``lookup_valid``, ``lookup_u_r[11:0]``, ``lookup_u_y[11:0]``,
       ``lookup_u_z[10:0]``
     - engine to map fetch
     - map coordinates; at most one lookup a cycle, by the engine's fixed
       slots
   * - ``displacement_valid``, ``displacement[29:0]``
     - interpolator to engine
     - D in the map-word layout (dx [9:0], dy [19:10], dz [29:20]), exactly 9
       cycles after the lookup's cycle

.. list-table:: Track store ports
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``engine_read_valid``, ``engine_read_track[5:0]``
     - engine to track store
     - read both words; ``engine_state[255:0]`` and ``engine_cov[255:0]``
       are valid exactly 2 cycles later
   * - ``engine_write_valid``, ``engine_write_track[5:0]``,
       ``engine_write_state[255:0]``, ``engine_write_cov[255:0]``
     - engine to track store
     - write both words; never in the same cycle as an engine read
   * - ``seed_write_valid``, ``seed_write_ready``, ``seed_write_track[5:0]``,
       ``seed_write_state[255:0]``, ``seed_write_cov[255:0]``
     - scheduler to track store
     - handshake; taken in a cycle with no engine access; a read presented
       after the transfer's cycle sees it
   * - ``readout_valid``, ``readout_ready``, ``readout_track[5:0]``
     - output to track store
     - handshake; taken in a cycle with no engine access or seed write
   * - ``readout_data_valid``, ``readout_state[255:0]``, ``readout_cov[255:0]``
     - track store to output
     - one cycle, exactly 2 cycles after the transfer

The track store gives the engine priority; the seed write comes next, then the
read-out. ``seed_write_ready`` and ``readout_ready`` may depend on the engine's
valid signals in the same cycle.

.. list-table:: Wrappers
   :header-rows: 1

   * - module
     - ports
     - behaviour
   * - ``clock_gate``
     - clk, enable, test_enable, gated_clk
     - ICG: gated_clk pulses when enable or test_enable was 1 while clk was low
   * - ``clock_mux``
     - func_clk, test_clk, select_test, clk_out
     - static select
   * - ``reset_sync``
     - clk, rst_in_n, rst_out_n
     - two flip-flops; rst_out_n follows rst_in_n after two edges
   * - ``sram_256x32``, ``sram_256x64``, ``sram_64x256``
     - clk, chip_enable, write_enable, address, write_data, read_data
     - one read-write port; read_data is valid only in the cycle after an
       access with chip_enable, and is unknown after a cycle without one; a
       write returns the old word

Floorplan
=========

The block is a strip under one bump row, between the cluster finder to the north
and the track merger to the south. Units are placed west to east in the order of
the data flow.

The outline was derived from the first synthesis at four lanes. After the scan
flip-flops are swapped in, the standard cells take 8,501 um2 and the twelve
macros 7,326 um2. At 53% utilization that needs 29,862 um2 of core, and a 4:1
rectangle of that area, rounded to whole sites (0.054 um) and rows (0.27 um), is
6,400 sites by 320 rows.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - core
     - 345.6 x 86.4 um (29,860 um2)
   * - die
     - 347.76 x 88.56 um, a margin of four rows all round
   * - utilization
     - 53.0% after scan swap; placement and repair bring it to about 54%

.. list-table:: Zones
   :header-rows: 1

   * - zone
     - x (um)
     - contents
   * - front end
     - 0 to 25
     - unpacker and configuration; cluster pins on the north edge above it;
       clock, reset and test pins on the west edge
   * - map
     - 25 to 125
     - eight 256x32 banks along the south edge in mirrored pairs whose pin
       edges face a shared channel; map fetch and interpolator above them
   * - queue
     - 125 to 175
     - two 256x64 RAMs on the south edge, pins facing each other; queue
       control and scheduler above
   * - engine
     - 175 to 345.6
     - the two 64x256 track-store RAMs on the north edge, back to back with
       pins facing out; lanes in the band below them; output register and
       track pins on the south edge

The zones were set from the unit areas of the first synthesis. The queue zone
is 50 um wide, because the queue and the scheduler (1,270 um2 of cells) would
fill 62% of the free area of a 40 um zone before scan. No zone may exceed 65%
before scan and repair. Every macro is flush with the core edge and on the site
grid, and rows are cut 1.08 um from its edges, so that each map channel keeps
about 6 um of rows for hold buffers at the SRAM inputs.

Spare cells
-----------

From release 2.1 on, the base layers carry spare-cell groups, so that a fix found
after the masks are made can be done in metal alone. The groups are placed and
fixed after the power grid and before global placement, and every repair,
resizing and recovery step leaves them as they are. Their names start with
``spare_``. Every spare input is tied and every output is open. The spare
flip-flop is clocked by ``clk``'s tree and stitched into a scan chain with its
scan enable on ``scan_en``, so that the scan shift simulation covers it and a fix
that uses it changes only its data input and functional output.

.. list-table:: Spare group
   :header-rows: 1

   * - cell
     - count
     - reason
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 1
     - the gates of any small fix, and an AND or OR with an inverter
   * - ``INVx1``
     - 2
     - polarity and single-input fixes
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way select or a gated enable in one gate
   * - ``XOR2x1``
     - 1
     - a compare or a parity bit
   * - ``BUFx2``
     - 1
     - a long wire or a fanout split
   * - ``SDFHx1``
     - 1
     - one register, of the design's scan flop type
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's own constants, which also hold the spare inputs

All gates are LVT at drive x1 or more, so that each can drive 25 um of wire. A
group is 4.97 um wide in one row and takes 1.34 um2.

Groups lie in three bands, 14.4, 43.2 and 72.0 um above the core's south edge,
so that no row is more than 14.4 um from a band. No point of the rows may be
more than 25 um from a group, which leaves sqrt(25^2 - 14.4^2) = 20.4 um each
side of a column, so the column pitch is at most 40.8 um. The pitch is 40 um in
the map zone and in the engine's middle and north bands, over the lanes. The
front end (12.5 um), the queue zone with the scheduler (25 um) and the engine's
south band, where the output register sits (20 um), get two to three times that
density, because control fixes land there. Each grid point takes the nearest
free stretch of row, found by query from the rows, which are cut around the
macros and their halos. A row point that is then still more than 25 um from a
group gets a group of its own. This gives 40 grid groups and one more beside the
map banks, 41 in all, or 55.0 um2, which is 0.59% of the cell area against a
limit of 0.7%.

Power grid and bump map
=======================

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2
rails along the rows, M5, M6 and M7 straps, and wide M8 (along the strip) and
M9 (across it) straps. The widths and pitches are set in the flow's power-grid
settings and derived in the run records of the IR estimate and of the IR at the
power virus.

The package places one bump row along the block's centre line, VDD and VSS
alternating on a 50 um pitch, so each rail has a bump every 100 um. The block
does not fix the phase of that row along the strip, because the same layout is
used 36 times and the package decides where the row falls. The grid is therefore
sized for the worst phase of each rail, where the east or west end of the strip
lies up to 100 um from the nearest bump of that rail, and the IR analysis is run
at that phase.

The block places these requirements on the package:

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - bump row
     - one row on the block's centre line (y = 44.28 um in the die)
   * - pitch and order
     - 50 um, VDD and VSS alternating
   * - pad
     - 16 um square, over the M9 straps of its rail
   * - phase along the strip
     - any; the sign-off runs at the worst one, with VDD pads centred at
       x = 97, 197 and 297 um and VSS pads at x = 94, 194 and 294 um

The static drop must stay within 3% per rail at 1.25 times the power-virus
power, which is 2.4% (16.8 mV at 0.7 V) at the power virus's own power, because
static drop is linear in current. The power virus is the testbench run
``virus``, and the analysis takes the activity of its window. The limit covers
the block's grid from the bump pads down. The drop in the package and in the
bumps is the chip's share.

SRAM power for the analysis is 1.5 mW per 256x32, 2.0 mW per 256x64 and 3.0 mW
per 64x256, at one access a cycle, and these figures are the whole internal and
leakage power of each SRAM. The kit's SRAM views give every size the same
placeholder (1.345 pJ a clock edge and 128.9 uW of leakage), so the power
analysis reads copies of them without their power data and with their timing
unchanged. The switching power of the nets that an SRAM drives is counted as
for any other driver.

Verification
============

The testbench (``tb/medora_trf_tb.sv``) drives and watches the ports only. Every
output word is checked bit-exactly against the reference model, which takes the
packets in the order in which the block accepted them. The counts of dropped and
unknown packets are checked against the bounds given in the interface document.
Each run is selected by the plusarg ``+test=NAME``. A run can name several tests,
separated by commas, which then run one after the other.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
   * - ``basic``
     - a few tracks, one and then three at a time
   * - ``random``
     - random gaps, merger stalls, skipped rows, stray clusters, unknown packets,
       configuration changes and seeds for open tracks; then registers and tracks
       at the ends of their ranges (seeds 1 and 2)
   * - ``queue_full``
     - finished tracks held by the merger, seeds that must wait, and a queue held
       full at one packet a cycle
   * - ``missed_rows``
     - tracks that skip up to four rows in both directions
   * - ``seeds``
     - a seed right after the last cluster of the previous track of its number,
       then seeds for open tracks with and without clusters, among other tracks
   * - ``config_after_cluster``
     - conversion registers written between the clusters of live tracks
   * - ``config_after_cluster,noise_clamp``
     - release 1.1 only, in place of the run above: after it, the variance and
       noise registers written with -2^23, -1, other negative values, zero,
       small positive values and values up to 2^23 - 1, all together and one at
       a time, and negative values in y0_base, y0_step, z0, ymap_min, zmap_min
       and the gate, with tracks fitted after each write. Last, with a flat map,
       tracks whose clusters meet the prediction exactly, which are outliers only
       while the gate is below zero
   * - ``random,negative_gate``
     - release 2.2 only, in place of ``random`` at seeds 1 and 2. After it, gate
       writes of -1, -2^23 and other negative values, each after a positive
       one, with tracks fitted after each and with a flat map as above. Then
       refused gate writes among seeds at the port's rate until a stall holds
       one in the input register, two before an idle stream, refused writes and
       unknown packets up to the count's limit and past it, positive, negative
       and positive writes back to back and the reverse, a reset while the input
       register holds refused writes, and a refused write in the first cycle
       after it
   * - ``errors``
     - full-range registers, stray clusters, unknown packets, map writes with two
       nodes in one bank, and saturated counts and sums
   * - ``reset``
     - resets of 4 and 9.5 cycles at three phases in live traffic; then, in the bench
       that every release builds (check hold patch), the shift procedure of the
       Medora-TRF integration notes (section Test) entered with eight tracks'
       clusters queued and in the engine, every assertion on, a reset, the
       registers and the map written again, and traffic
   * - ``workload``
     - the sustained workload, which measures throughput
   * - ``virus``
     - the power virus
   * - ``order``
     - issue order through the read-out order, and map writes during a refit

Sustained workload
------------------

The run ``workload`` measures throughput over a window of 20,000 cycles, which
starts 600 cycles after the 300th cluster. Twelve tracks of 20 to 40 clusters
are open at all times. A new track is seeded as soon as another has had its last
cluster, so seeds arrive among the clusters all through the window. Each cluster
is followed by three map writes to y bins that no lookup reaches. A first burst
at the port's rate leaves a backlog of clusters spread over the open tracks.
From then on the stream sends one cluster every II cycles (8), one for each
issue slot, and each cluster must be accepted before the next one is due, so no
cluster waits for queue room.

The figure ``cycles_per_cluster`` is the number of cycles in the window divided
by the clusters accepted in it. Because the stream's pace bounds that figure,
the run also checks that the block keeps the pace. The mean time from a track's
last cluster to its output word, over the last quarter of the tracks that finish
in the window, may exceed that over the first quarter by at most one round of
the twelve tracks (96 cycles). A block that fell behind the stream by 1% would
build a backlog of about two clusters a track over the window and fail this
check. The window's bounds are printed as ``workload_from_ns`` and
``workload_to_ns`` for the power analysis.

Power virus
-----------

The run ``virus`` keeps the lanes, the map banks and the track store busy for a
window of 4,000 cycles, whose activity the IR analysis takes. Twelve tracks are
open through the window, each with a backlog of clusters in its FIFO, so every
issue slot is filled. Even-numbered tracks lie above the centre of the map in y
and z, run up the rows, and have positive slopes and curvature. Odd-numbered
tracks mirror them below the centre and run down the rows. Round-robin issue
then alternates the two sets, so consecutive updates present state, slope and
off-diagonal covariance operands of opposite sign. The clusters lean 150 pu to
alternate sides of the track, and the gate is at its maximum, so no cluster is
an outlier. Between two clusters the stream carries six map writes, each of
three nodes in three banks, in y bins that no lookup of the run reaches. Each
write complements the banks, the node addresses and the data of the one before.

The run computes its figures from the ports and the model over the window, and
fails if any is below its bound.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - ``virus_lanes_busy``
     - updates x 29 products / (LANES x cycles)
     - at least 0.90 (29/32 at every slot)
   * - ``virus_bank_busy``
     - (2 lookups x updates + accepted map writes) / cycles
     - at least 0.99
   * - ``virus_store_writes_per_update``
     - track-store words whose contents an update changes, from the model
     - at least 2.0
   * - ``virus_from_ns``, ``virus_to_ns``
     - the window, for the power analysis
     - 4,000 cycles

An update is counted when the block accepts its cluster. The two lookups of an
update and a map write each take one bank cycle, as the interface document's
bank rules give. No run checks the toggling of the operands at the ports, which
only the power analysis of the netlist shows.
