Tenorite-CPF specification
==========================

Tenorite-CPF finds photon conversions in one phi nonant of the Level-1 track
trigger. Every 450 core cycles it receives one event of up to 96 tracks in six
phi sectors and up to eight primary-vertex positions. It tests every
opposite-charge track pair inside a sector for a conversion (two transverse
circles that touch), computes the conversion point and the photon direction,
points the photon back to the beamline, matches it against the vertices and
sends one 46-bit candidate word for each conversion found, followed by one
trailer word per event.

The block is one flat ASAP7 design, closed at 1.0 GHz at SS (0.63 V, 100 C),
with seven register-file macros. The top module, the sign-off level and the
configuration are all named ``tenorite_cpf``. Ports, registers, resets and
the outcome of colliding requests are given in the interface specification.
This document fixes the data formats, the arithmetic,
the units and their pipeline, the clocking and the floorplan.

Data formats
------------

All arithmetic is two's-complement fixed point. Positions (d0 and the
transverse coordinates) share one position LSB. The z LSB is 64 position
LSBs. Products truncate, which means an arithmetic shift right (rounding
towards minus infinity). Outputs round to nearest with ties away from zero and
then saturate.

Track word
~~~~~~~~~~

==========  =====  ======  ==========================================
Field       Bits   Width   Format
==========  =====  ======  ==========================================
curv        63:49  15      signed, curvature code; its sign is the charge
phi0        48:37  12      signed, LSB 2^-13 rad, relative to the sector centre
d0          36:24  13      signed, position LSB
z0          23:12  12      signed, z LSB
tanl        11:0   12      signed, LSB 2^-9
==========  =====  ======  ==========================================

A track is positive when bit 63 is 0 (``curv`` of zero counts as positive).

Vertex word
~~~~~~~~~~~

``vtx_z`` is signed, at the z LSB. The code -2048 is reserved and means "no
vertex": it is never stored.

Candidate word
~~~~~~~~~~~~~~

=========  =====  ==========================================================================
Field      Bits   Meaning
=========  =====  ==========================================================================
type       45     0
nonpoint   44     1 when the photon matches no vertex or misses the beamline
vertex     43:41  index of the first matching vertex, 0 when none
sector     40:38  phi sector 0 to 5
pos_rank   37:34  arrival rank, from 0, among the sector's stored positive tracks
neg_rank   33:30  arrival rank, from 0, among the sector's stored negative tracks
zconv      29:18  z of the conversion, z LSB, ``sat(rnd(zsum, 1), 12)``
xconv      17:9   x of the conversion, ``sat(rnd(xs, 9), 9)``, LSB 512 position LSBs
yconv      8:0    y of the conversion, ``sat(rnd(ys, 9), 9)``
=========  =====  ==========================================================================

Trailer word
~~~~~~~~~~~~

===========  =====  ==================================================
Field        Bits   Meaning
===========  =====  ==================================================
type         45     1
event        44:29  event number, counted from 0 after a core reset, modulo 2^16
count        28:20  candidates of this event
trk_drops    19:12  track words of this event dropped (tag 6 or a 17th track), saturates at 255
vtx_drops    11:8   vertex words of this event dropped (a ninth or later), saturates at 15
no_vertex    7      the event stored no vertex
tracks       6:0    tracks stored for this event (0 to 96)
===========  =====  ==================================================

Arithmetic
----------

The arithmetic is given as exact integer steps. ``>>`` is an arithmetic shift
right (floor), ``<<`` a shift left, ``bitlen(v)`` the number of bits of an
unsigned value (``bitlen(1) = 1``), ``isqrt`` the integer square root.
``rnd(v, n)`` is ``(v + 2^(n-1)) >> n`` for ``v >= 0`` and
``-((-v + 2^(n-1)) >> n)`` otherwise. ``sat(v, w)`` clamps ``v`` to the
signed ``w``-bit range. Intermediate values are exact; the RTL may split a
product over stages or partial products in any way that gives the same
integer. The reference model is written from these steps.

Radius
~~~~~~

The radius is ``R = 2^26 / |curv|`` position LSBs, with ``|curv| = 0``
taken as 1. By the integer steps below, every legal code has a radius from
4095 (code -16384) to 67,092,480 (codes 0, 1 and -1), with 14 to 15
significant bits, which covers the
high-momentum tracks that an 18-bit radius would lose. The reciprocal comes
from a normalised mantissa, a seed table and one Newton step:

.. code-block:: text

   a   = |curv|, or 1 when curv = 0          (1 .. 16384)
   s   = shift that puts a << s in [2^14, 2^15)   (0 .. 14)
   m   = a << s
   i   = (m >> 9) & 31
   r0  = floor(2^21 / (65 + 2 i))           (seed table, 32 entries)
   e   = (m * r0) >> 14
   r1  = (r0 * (2^16 - e)) >> 15             (1/M in Q1.15, at most 2^15)
   R   = (r1 << s) >> 3                      (unsigned, 27 bits)

Sine and cosine
~~~~~~~~~~~~~~~

With ``|phi0|`` at most 0.25 rad, fourth-order polynomials are exact to
better than 2^-16, so no table is needed. ``p`` is ``phi0`` (Q.13):

.. code-block:: text

   x2   = (p * p) >> 11                      (phi^2, Q.15)
   x3   = (x2 * p) >> 13                     (phi^3, Q.15, signed)
   x4   = (x2 * x2) >> 15                    (phi^4, Q.15)
   sinq = (p << 2) - ((x3 * 10923) >> 16)    (Q.15, signed)
   cosq = 32768 - (x2 >> 1) + ((x4 * 2731) >> 16)

Circle centre
~~~~~~~~~~~~~

The signed radius is ``rho = +R`` for a positive track and ``-R`` for a
negative one, and the centre is ``(rho + d0) (-sin phi0, cos phi0)``:

.. code-block:: text

   Rs = (r1 * sinq) >> (18 - s)
   Rc = (r1 * cosq) >> (18 - s)
   if curv < 0: Rs = -Rs ; Rc = -Rc
   Ds = (d0 * sinq) >> 15
   Dc = (d0 * cosq) >> 15
   X  = -(Rs + Ds)                           (28-bit signed)
   Y  = Rc + Dc

Tangency test
~~~~~~~~~~~~~

Track A is always the positive track of the pair and track B the negative one.

.. code-block:: text

   dx = XB - XA ;  dy = YB - YA               (29-bit signed)
   D2 = dx^2 + dy^2                           (58-bit unsigned)
   S  = RA + RB ;  S2 = S^2
   pass = (D2 != 0) and (accept_all or |D2 - S2| <= 2 * S * tol)

``tol`` and ``accept_all`` come from the event's configuration snapshot.
Because ``D2 - S2 = (D - S)(D + S)``, the test keeps pairs whose circle
separation is within about ``tol`` position LSBs of the sum of the radii.
A pair that fails produces nothing.

Conversion point
~~~~~~~~~~~~~~~~

The reciprocal square root of D2 uses an even normalisation, a seed table and
exactly three Newton steps of three products each:

.. code-block:: text

   L  = bitlen(D2)
   q  = floor((L - 17) / 2)                   (may be negative)
   md = D2 >> 2q, or D2 << -2q when q < 0     (in [2^16, 2^18))
   i  = md >> 13                              (8 .. 31)
   y  = isqrt(floor(2^38 / (2 i + 1)))        (seed table, Q1.17)
   repeat 3 times:
       t1 = (y * y) >> 17
       t2 = (md * t1) >> 16
       y  = (y * (393216 - t2)) >> 18
   dxs = dx >> (q - 8), or dx << (8 - q) when q < 8     (18-bit signed)
   dys = dy >> (q - 8), or dy << (8 - q) when q < 8
   ux  = (dxs * y) >> 17                      (unit vector, Q1.16)
   uy  = (dys * y) >> 17
   xv  = XA + ((r1A * ux) >> (19 - sA))
   yv  = YA + ((r1A * uy) >> (19 - sA))
   xs  = sat(xv, 18) ;  ys = sat(yv, 18)
   wx  = -uy ;  wy = ux                       (photon direction, Q1.16)

The conversion point lies on the line of centres at ``RA`` from A's centre.
Both tracks move along ``(wx, wy)`` there.

Pointing
~~~~~~~~

The pointing unit takes ``xs``, ``ys``, ``wx``, ``wy``, both radii, both
``z0``, ``tanl`` and both ``sinq``, ``cosq``, and the event's vertex list:

.. code-block:: text

   Lp_k  = sat((xs * cosq_k + ys * sinq_k) >> 15, 18)     (k = A, B)
   zc_k  = z0_k + ((tanl_k * Lp_k) >> 15)
   zsum  = zc_A + zc_B                        (twice the conversion z)
   Lb    = sat((xs * wx + ys * wy) >> 16, 18) (path back to the beamline)
   miss  = (xs * wy - ys * wx) >> 16          (transverse miss distance)
   n     = bitlen(max(RA, RB)) ;  k = max(0, n - 15)
   WA    = RA >> k ;  WB = RB >> k
   pt    = WA + WB                            (momentum sum, transverse)
   pz    = WA * tanl_A + WB * tanl_B          (momentum sum, longitudinal)
   Q     = (pz >> 10) * Lb
   for each stored vertex v_j, in arrival order:
       E_j   = (((zsum - 2 v_j) * pt) << 4) - Q
       hit_j = |E_j| <= (zwin * pt) << 5
   vertex   = first j with hit_j, else 0
   nonpoint = (no hit) or (|miss| > miss_max)

``E_j`` is the photon's z at the beamline minus ``v_j``, cross-multiplied by
``pt`` so that no division is needed. ``zwin`` and ``miss_max`` come from the
event's configuration snapshot.

Units and pipeline
------------------

The sizing parameter is ``LANES``, the number of pair lanes (2 or 3). The
trial synthesis sets it (see Sizes).

Sector writer
~~~~~~~~~~~~~

The writer holds four event slots and stores each track in the bank of its
sector at address ``{slot[1:0], entry[3:0]}``. In each sector of each slot,
positive tracks go upwards from entry 0 and negative tracks downwards from
entry 15, in arrival order, so a sector's ``npos + nneg`` is at most 16. A
word with sector tag 7 carries no track and is neither stored nor counted. A
word with tag 6, or a 17th track of one sector in one event, is dropped and
counted. Every accepted word ends the event when ``trk_eoe`` is set, whether
its track was stored, dropped or absent. ``trk_ready`` is low while the slot
that the next event will use still holds an event that has not been fully
loaded into the file.

Vertex table
~~~~~~~~~~~~

Two event slots of eight z positions. Vertices are stored in arrival order; a
ninth or later vertex is dropped and counted, and the reserved code is never
stored. A reserved word is not counted as a drop either and takes none of the
eight places, wherever it stands in the list. ``vtx_last`` ends the list, also
on a dropped or reserved word.
``vtx_ready`` is low while the slot that the next list will use still belongs
to an event whose trailer has not left the pointing unit.

Event start and configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Event ``n`` starts in the first cycle in which its track slot is closed, its
vertex list is closed and the previous event has issued its end marker. At
the start the block copies the cut registers (``TANG_TOL``, ``ACCEPT_ALL``,
``Z_WINDOW``, ``MISS_MAX``) into snapshot slot ``n mod 2``. The event bit
``n mod 2`` travels with every pair, end marker and candidate, so the lanes
and the pointing unit read the cuts of their own event while two events share
the pipeline. A write that the core performs before the start cycle applies
to the whole event, one performed after it applies from the next event, and
one performed in the start cycle applies to exactly one of the two (order
free).

File loader
~~~~~~~~~~~

The loader takes sectors 0 to 5 in order and skips a sector that has no
opposite-charge pair (``npos = 0`` or ``nneg = 0``). It reads the sector's
bank once a cycle in alternating charge: P0, N0, P1, N1 and so on, where Pk is
entry k and Nk is entry 15 - k, and continues with the remaining tracks of the
larger charge once the smaller is exhausted. The bank read is followed by the
6:1 read mux and two register stages, after which the word is written into the
track file at its bank entry. A sector's first write happens no earlier than
the cycle after the previous sector's last pair was issued, so no pair of the
previous sector can read a new word through the bypass. The loader launches
the next sector's first read once the scheduler holds every track of the
current sector and has at most ``3 x LANES`` of its pairs left, so the first
write follows the last pair at once.

Track register file
~~~~~~~~~~~~~~~~~~~

Sixteen 64-bit entries in flip-flops, one write port and ``2 x LANES`` read
ports. A read port registers its entry into the lane's input register in one
cycle; when the write port writes that entry in the same cycle, the read
returns the new word (bypass). Each entry's flops are clocked through their
own clock gate, enabled by the write to that entry.

Pair scheduler
~~~~~~~~~~~~~~

The scheduler follows the load order. When track ``t`` is written, its pairs
with every opposite-charge track written before it become due, and the
scheduler issues them in load order of ``t``, then in load order of the
partner, up to ``LANES`` pairs a cycle. A pair may issue in the cycle its
later track is written, because the read bypasses the write. Every pair is
issued exactly once: the pairs of a sector are all ``(Pa, Nb)`` with
``a < npos`` and ``b < nneg``. After the last pair of the event's last
sector, or at once for an event without pairs, the scheduler issues one end
marker into every lane in the same cycle.

Pair lanes
~~~~~~~~~~

A lane takes one pair or one end marker a cycle and has a fixed latency. Its
stages follow the Arithmetic section: circle build of both tracks, the
separation and the squares, the tangency test (which clears the pair's valid
bit), the reciprocal square root, the conversion point and the photon
direction. Each stage's data registers have their own clock gate, opened
only when the stage that feeds it holds a pair or an end marker and the block
is not stalled; the labels (event, sector, ranks) load behind a pair or a
marker, and the valid and marker bits load on every cycle without a stall.
The pointing unit gates its stages in the same way, behind a candidate or a
trailer. Lanes never stall on their own; the block's stall freezes every
stage.

Candidate merge
~~~~~~~~~~~~~~~

Each lane ends in a four-entry FIFO of passing pairs and end markers. The
merge passes one entry a cycle to the pointing unit, round-robin over the
lanes whose head is a candidate. When the head of every lane FIFO is an end
marker, it removes all of them and passes one trailer token instead. An empty
FIFO offers its lane's output as its head in the same cycle. The merge passes
a token only while the candidate buffer has more free entries than there are
tokens between the merge and the buffer, so every token in the pointing unit
already owns an entry.

Pointing unit and candidate buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One pointing unit behind the merge takes one token a cycle with a fixed
latency and builds the candidate word. The candidate buffer counts the
event's candidates and builds the trailer word from a trailer token. The
words go into the 32-entry candidate buffer (one 32 x 46 macro used as a
FIFO) and out through an output register with two skid registers behind
``cand_valid`` and ``cand_ready``. A word skips the macro while nothing older
waits in it. ``cand_ready`` reaches only the output control and clock-gate
enables, never a macro pin. After a trailer is written, the event's vertex
slot is freed.

Stall
~~~~~

A registered stall is raised in the cycle after any lane FIFO holds three or
more of its four entries, because the lanes deliver one more word before a
raised stall takes effect. It freezes the loader (read launch, both stages and
the file write), the scheduler and every lane stage. The merge keeps moving
while the buffer has room. So no candidate is lost and no sector is half
loaded past the scheduler.

Order
~~~~~

Candidates of one event leave in any order; the trailer always follows its
event's last candidate, and events leave in order.

Throughput
----------

The worst-case event has six sectors of eight positive and eight negative
tracks, 384 pair tests. With alternating load, a sector's first pair is due
at its second write. From the fifth write on, more pairs are due than two
lanes can take, so at two lanes the 64 pairs issue in 33 cycles, from the
second write to the last pair. The next sector's first write follows that
pair at once, so a sector takes 34 cycles. The first pair issues 7 cycles
after the event's last input, and the last pair about 209 cycles after it.
The end marker, the lane input registers, the merge and the output
registers add 4 cycles, and the lanes and the pointing unit add their
latencies. An event without candidates therefore completes
``213 + LANE_LATENCY + POINT_LATENCY`` cycles after its last input, 239 at
the present latencies of 19 and 7, inside the 300-cycle bound. The bench measures the
figure ``event_cycles`` from the acceptance of the later of the event's
``trk_eoe`` and ``vtx_last`` words to the acceptance of its trailer.

The output carries one word a cycle. Candidates that appear late in the
event are bound by the port: with ``N`` conversions among the last-issued
pairs, the event takes about ``N / 2`` cycles more at two lanes, because the
lanes deliver two a cycle and the port takes one. With all 64 pairs of the
last sector passing (the worst placement) the event takes about 32 cycles
more, 271 at the present latencies. The 300-cycle bound therefore covers
about 120 candidates placed in the last-issued pairs, and the bench's
clustered run (up to 72 candidates there) measures 273 cycles. Candidates
spread evenly over the event's pairs cost much less, because the port keeps
up with them until the last sector. Events with more
candidates are checked for no loss and for the 450-cycle cadence instead.

Clocks and resets
-----------------

- ``clk`` is the 1.0 GHz core clock. ``cfg_clk`` is 125 MHz, asynchronous to
  ``clk``, and clocks only the register port's own logic.
- In mode ``shift`` both clock ports carry the 100 MHz shift clock, with
  ``scan_en`` and ``test_mode`` at 1.
- Each reset pin enters its domain through a two-flop synchronizer and then
  resets flip-flops synchronously. In ``test_mode`` the synchronizer passes
  the pin straight through. What each reset clears, and its minimum length,
  are in the interface specification.

Power and sign-off
------------------

- The supply is fed from the chip's bumps. Until the chip fixes its bump map,
  we assume one VDD and one VSS site every 50 um on the M9 straps, over the L
  only, and the static drop on each rail must stay within 3% at the
  workload's power, counting 1.2 mW for each sector bank and 0.8 mW for the
  candidate buffer. The grid and the sites are derived in the power notes.
- The block is flat, so the timing that the sign-off command reports on the
  routed layout is the flat timing of the block. No timing model of a part
  stands between its registers.

Sizes
-----

``LANES`` is 2. The trial synthesis (``runs/``) gives about 87,600 cells with
16,200 registers at two lanes, of which each lane takes about 28,000 and the
pointing unit about 14,300. Two lanes therefore already exceed the 51,000
cells first planned for the whole block, as the lane's multiply list had
predicted, so ``LANES`` stays at its minimum and the planned size is
corrected to about 88,000 synthesized and 95,000 placed cells, inside the
specification's ceiling of 102,000. About a quarter of the cells are
inverters, because the only flops with a scan twin have a QN output and
synthesis keeps every register's polarity for the equivalence checks.

The outline is a 1.5:1 bounding box whose north-east quarter belongs to the
vertex finder, sized at 54% utilization over the L with every flop counted
at the scan flop's area (SDFHx1, 0.3645 um2). The floorplan and its
derivation are in the floorplan notes.
