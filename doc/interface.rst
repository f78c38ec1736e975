Tenorite-CPF interface
======================

This is what an integrator and a testbench see of ``tenorite_cpf`` at its
ports and registers. Data formats (track, vertex, candidate and trailer
words) are defined in the specification, section Data formats.

Ports
-----

==============  ===  =====  ========  ==================================================
Port            Dir  Width  Clock     Function
==============  ===  =====  ========  ==================================================
clk             in   1                core clock, 1.0 GHz
rst_n           in   1                core reset, asynchronous, active low
cfg_clk         in   1                register port clock, 125 MHz, asynchronous to clk
cfg_rst_n       in   1                register port reset, asynchronous, active low
trk_valid       in   1      clk       track word valid
trk_ready       out  1      clk       track word accepted when both are high
trk_data        in   64     clk       track word
trk_sector      in   3      clk       phi sector 0 to 5; 6 is dropped; 7 carries no track
trk_eoe         in   1      clk       last word of the event
vtx_valid       in   1      clk       vertex word valid
vtx_ready       out  1      clk       vertex word accepted when both are high
vtx_z           in   12     clk       vertex z, z LSB; -2048 means no vertex
vtx_last        in   1      clk       last word of the event's vertex list
cand_valid      out  1      clk       candidate or trailer word valid
cand_ready      in   1      clk       word taken when both are high
cand_data       out  46     clk       candidate or trailer word
reg_req         in   1      cfg_clk   register request (four-phase)
reg_write       in   1      cfg_clk   1 for a write
reg_addr        in   16     cfg_clk   register address
reg_wdata       in   32     cfg_clk   write data
reg_ack         out  1      cfg_clk   acknowledge
reg_rdata       out  32     cfg_clk   read data, valid while reg_ack is high after a read
test_mode       in   1                1 in test: resets bypass their synchronizers
scan_en         in   1                scan shift enable, also the clock gates' test enable
scan_in         in   8                scan chain inputs (chains 0 to 6 on clk, 7 on cfg_clk)
scan_out        out  8                scan chain outputs; outside shift they follow each chain's last flop
==============  ===  =====  ========  ==================================================

Streams
-------

``trk``, ``vtx`` and ``cand`` are valid/ready streams: a word moves in every
cycle in which both are high, the sender holds the word and ``valid`` until
it moves, and ``ready`` may change in any cycle. The track and vertex streams
are independent; the block pairs the n-th track event with the n-th vertex
list. The block buffers four track events and two vertex lists. A source must
never wait for one stream's words to be taken before it offers the other's.

- An event with no tracks is one word with ``trk_sector = 7`` and ``trk_eoe``.
- An event with no vertex is one word with ``vtx_z = -2048`` and ``vtx_last``.
- A dropped word (tag 6, a 17th track in one sector, a ninth vertex) still
  ends its event or list when it carries ``trk_eoe`` or ``vtx_last``.
- Each event produces its candidates (in any order) and then one trailer. The
  trailer of event n comes before any word of event n + 1.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` (with ``reg_rdata`` valid on a read), the requester
lowers ``reg_req``, and the block lowers ``reg_ack``. The requester may
change address and data only while ``reg_req`` and ``reg_ack`` are both low.

The block accepts a request at the first ``cfg_clk`` rising edge at which
``reg_req`` is high, ``reg_ack`` is low and the core's acknowledge of the last
request has returned low. ``reg_ack`` rises at the third rising edge after the
accepting one, so a requester that raises ``reg_req`` after one edge sees
``reg_ack`` at the fourth edge after it. It waits longer only while the core
is in reset or ``cfg_rst_n`` is low, and after a port reset until the core's
acknowledge of a request cut short by it has returned low. ``reg_ack`` falls
at the first rising edge at which ``reg_req`` is low, and no earlier than the
third edge after it rose.

The block captures the request into ``cfg_clk`` registers when it accepts it,
so the core works on the captured copy and never on the pins. Registers have
no read side effects. Addresses are word addresses.

=======  ==========  ====  ==========  ==============================================
Address  Name        Mode  Reset       Contents
=======  ==========  ====  ==========  ==============================================
0x0000   ID          RO    0x43504601  block identifier
0x0001   CTRL        RW    0           bit 0 ACCEPT_ALL: every pair with D2 != 0 passes the tangency test
0x0002   TANG_TOL    RW    64          bits 15:0, tangency tolerance, unsigned, position LSB
0x0003   Z_WINDOW    RW    32          bits 11:0, vertex match window, unsigned, z LSB
0x0004   MISS_MAX    RW    256         bits 15:0, largest transverse miss distance, unsigned, position LSB
0x0005   EVENTS      RWC   0           trailers written into the candidate buffer since the core reset or the last clear
0x0006   CANDS       RWC   0           candidate words written into the candidate buffer since the core reset or the last clear
0x0007   TRK_DROPS   RWC   0           track words dropped since the core reset or the last clear
0x0008   VTX_DROPS   RWC   0           vertex words dropped since the core reset or the last clear
0x0009   SCRATCH     RW    0           32-bit scratch register
=======  ==========  ====  ==========  ==============================================

This is the register map of releases 1.3 and 1.4. Mode RWC marks the
statistics counters, which read as counters and are cleared by a write of any
data; in release 1.2 they were read-only, a write to them was ignored, and
only the core reset cleared them.

Unused bits read 0. A read of any other address returns 0, and a write to it,
or to ID, is acknowledged and ignored. The counters wrap at 2^32.

A clear is performed at the ``clk`` rising edge at which the core takes the
write, the edge that also sets its acknowledge. That is the third ``clk``
rising edge after the ``cfg_clk`` edge that accepts the request, the two
stages of the pending flag's synchronizer and the access itself, so it can
fall one cycle later in silicon. A dropped track or vertex word is counted at
the second ``clk`` rising edge after the edge that accepts it. An increment at
the clear's edge is kept: a clear that meets an increment leaves the counter
at 1. At the ports this
reads as follows. Events counted before ``reg_req`` rises are cleared, events
counted after ``reg_ack`` rises are kept, and those in between may be either.
A read that follows the clear's acknowledge returns the events counted since
the clear. A read taken at some edge returns the count before that edge, so a
read and a clear taken at the same edge see every increment exactly once
between them.

A read and the following clear are two requests, so the events counted
between them are in neither reading. Run control that needs exact totals
reads the counters at each run boundary without clearing them and takes the
differences modulo 2^32, which also works with release 1.2. Software written
for 1.2 that writes to these addresses now clears the counters.

The event number in the trailer word counts trailers from the core reset
alone, so a clear of EVENTS does not change it.

The cuts (``CTRL``, ``TANG_TOL``, ``Z_WINDOW``, ``MISS_MAX``) apply to an event
through its snapshot, as the specification's section Event start and
configuration snapshot describes.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port's
``cfg_clk`` logic. Each is asynchronous at the pin, passes a two-flop
synchronizer and then acts synchronously. The domains can be reset
separately or together, in any order, except at power-up: there
``cfg_rst_n`` must fall no later than ``rst_n`` rises, because until the port
reset has cleared the port's flops they can hold a request that was never
made. ``cfg_clk`` must run during the port reset and while a request is
outstanding. At other times it may stop.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

- Minimum length: 8 ``clk`` cycles low. Two cycles cross the synchronizer
  and one synchronous reset cycle clears every state bit. We require 8 for
  margin.
- It clears the writer's slots and counts, the vertex table, the event
  counter, the file's loaded state, the scheduler, every lane's valid bits,
  the lane FIFOs, the pointing unit, the candidate buffer's pointers and
  skid register, the stall, the cut registers (to their reset values), the
  statistics counters and ``SCRATCH`` (to 0). The contents of the macros are
  not cleared and are never read before they are written again.
- The synchronized reset takes effect at the second ``clk`` rising edge after
  ``rst_n`` falls and ends at the second after it rises. While it is in
  effect, ``trk_ready``, ``vtx_ready`` and ``cand_valid`` are low, so no word
  moves. A word that moves in the cycles between the fall of the pin and the
  start of the synchronized reset belongs to the traffic that the reset
  discards. The first cycle in which the three outputs can be high again is
  the third ``clk`` cycle after ``rst_n`` rises.
- After a core reset alone, both sources must restart at an event boundary
  (the first track word and the first vertex word after the reset begin a new
  event), and the consumer must discard any partial event it received.
- A register request waits without ``reg_ack`` while the core is in reset
  and is performed once the core is out of reset and ``cfg_rst_n`` is high. A request that the core
  had already acknowledged before the reset completes normally: the core's
  acknowledge and read-data registers are not cleared by the core reset, so
  ``reg_ack`` rises with the read value or after the write. A write performed
  before the reset is then cleared by the reset like every other write.

Register port reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Minimum length: 4 ``cfg_clk`` cycles (32 ns) low.
- It clears the request-pending and acknowledge flops. ``reg_ack`` is low
  while the synchronized reset is in effect (from the second ``cfg_clk``
  rising edge after ``cfg_rst_n`` falls to the second after it rises). The captured address,
  write flag and data are not cleared, so a request already seen by the core
  is finished on unchanged values without any effect on the port. Whether such
  a write is applied is free.
- After it ends, a new request is accepted only once the core's acknowledge
  has returned low, so two requests never overlap in the core. A ``reg_req``
  that stays high through the port reset is then accepted as a new request,
  so a write or a clear can act twice.
- It does not touch the core: events, candidates and cut registers continue.
  The core takes no register access from the port while ``cfg_rst_n`` is low,
  from the second ``clk`` rising edge after it falls to the second after it
  rises.

Test mode
~~~~~~~~~

With ``test_mode`` high the synchronizers pass their pins straight through,
so the tester controls reset. ``trk_ready``, ``vtx_ready`` and ``cand_valid``
are then low while ``rst_n`` is low, and ``reg_ack`` while ``cfg_rst_n`` is
low. ``scan_en`` enables every clock gate and selects the scan path of every
flip-flop.

Collisions
----------

===============================================  =========================================================
Case                                             Outcome
===============================================  =========================================================
Cut register written in the event's start cycle  applies to that event or to the next one (order free)
Cut register written before / after the start    whole event / from the next event
Read of a counter while it changes               returns the value before or after the change (order free)
Clear of a counter in the cycle it increments    the counter reads 1 afterwards: the increment is kept
Clear while the core is in reset                 request waits, then clears the counter after the reset
Clear as the first access after a reset ends     performed as any write, for either reset or both
Core reset while a clear is in flight            the counter reads 0 after the reset, whether or not the
                                                 clear was performed before it
Register reset while a clear is in flight        no reg_ack; the clear is performed if the core takes it
                                                 before the pending flag falls (order free)
Both resets while a clear is in flight           no reg_ack; the counter reads 0 after the resets
Both resets while a write is in flight           no reg_ack; the register reads its reset value after the
                                                 resets if cfg_rst_n falls before rst_n rises, else the
                                                 write may be applied after the core reset (order free)
Read after a clear's reg_ack                     the increments counted since the clear
Core reset during a register request             request waits, then is performed after the reset
Core reset after the core acknowledged           request completes with its data; the write is then cleared
Register reset during a request                  no reg_ack; the core may or may not apply the write
Stall during a sector load                       the loader freezes with the scheduler; nothing is lost
Stall at a sector end                            the next sector's load waits; no cross-sector pair
Dropped word with trk_eoe or vtx_last            the word is dropped and its event or list still ends
Tag 7 with trk_eoe                               closes the event; an event with no words stored is legal
A 17th track of one sector                       dropped and counted in the trailer and TRK_DROPS
===============================================  =========================================================
